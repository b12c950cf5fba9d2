# ============================================================================
# sbuf_slice.toml
# Sign-off configuration of the slice
# ============================================================================

include  = "signoff/sbuf_slice.limits.toml"
design   = "designs/sbuf_slice.json"
patience = 4

[files]
synth = "build/sbuf_slice/1_synth.v"
odb   = "build/sbuf_slice/6_final.odb"
gds   = "build/sbuf_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sbuf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbuf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Budgets of ports that are idle in a mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.500]

# Scan shift runs every functional port at half the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each bump's 16 um pad feeds the three M9 straps of its rail beneath it,
# at three points along each
[power]
sources.VDD = [
  ["M9",  38.636,  16.140], ["M9",  38.636,  22.140], ["M9",  38.636,  28.140],
  ["M9",  44.036,  16.140], ["M9",  44.036,  22.140], ["M9",  44.036,  28.140],
  ["M9",  49.436,  16.140], ["M9",  49.436,  22.140], ["M9",  49.436,  28.140],
  ["M9", 114.236,  16.140], ["M9", 114.236,  22.140], ["M9", 114.236,  28.140],
  ["M9", 119.636,  16.140], ["M9", 119.636,  22.140], ["M9", 119.636,  28.140],
  ["M9", 125.036,  16.140], ["M9", 125.036,  22.140], ["M9", 125.036,  28.140],
  ["M9", 189.836,  16.140], ["M9", 189.836,  22.140], ["M9", 189.836,  28.140],
  ["M9", 195.236,  16.140], ["M9", 195.236,  22.140], ["M9", 195.236,  28.140],
  ["M9", 200.636,  16.140], ["M9", 200.636,  22.140], ["M9", 200.636,  28.140],
  ["M9", 265.436,  16.140], ["M9", 265.436,  22.140], ["M9", 265.436,  28.140],
  ["M9", 270.836,  16.140], ["M9", 270.836,  22.140], ["M9", 270.836,  28.140],
  ["M9", 276.236,  16.140], ["M9", 276.236,  22.140], ["M9", 276.236,  28.140],
  ["M9", 341.036,  16.140], ["M9", 341.036,  22.140], ["M9", 341.036,  28.140],
  ["M9", 346.436,  16.140], ["M9", 346.436,  22.140], ["M9", 346.436,  28.140],
  ["M9", 351.836,  16.140], ["M9", 351.836,  22.140], ["M9", 351.836,  28.140],
  ["M9",  38.636,  91.740], ["M9",  38.636,  97.740], ["M9",  38.636, 103.740],
  ["M9",  44.036,  91.740], ["M9",  44.036,  97.740], ["M9",  44.036, 103.740],
  ["M9",  49.436,  91.740], ["M9",  49.436,  97.740], ["M9",  49.436, 103.740],
  ["M9", 114.236,  91.740], ["M9", 114.236,  97.740], ["M9", 114.236, 103.740],
  ["M9", 119.636,  91.740], ["M9", 119.636,  97.740], ["M9", 119.636, 103.740],
  ["M9", 125.036,  91.740], ["M9", 125.036,  97.740], ["M9", 125.036, 103.740],
  ["M9", 189.836,  91.740], ["M9", 189.836,  97.740], ["M9", 189.836, 103.740],
  ["M9", 195.236,  91.740], ["M9", 195.236,  97.740], ["M9", 195.236, 103.740],
  ["M9", 200.636,  91.740], ["M9", 200.636,  97.740], ["M9", 200.636, 103.740],
  ["M9", 265.436,  91.740], ["M9", 265.436,  97.740], ["M9", 265.436, 103.740],
  ["M9", 270.836,  91.740], ["M9", 270.836,  97.740], ["M9", 270.836, 103.740],
  ["M9", 276.236,  91.740], ["M9", 276.236,  97.740], ["M9", 276.236, 103.740],
  ["M9", 341.036,  91.740], ["M9", 341.036,  97.740], ["M9", 341.036, 103.740],
  ["M9", 346.436,  91.740], ["M9", 346.436,  97.740], ["M9", 346.436, 103.740],
  ["M9", 351.836,  91.740], ["M9", 351.836,  97.740], ["M9", 351.836, 103.740],
  ["M9",  38.636, 167.340], ["M9",  38.636, 173.340], ["M9",  38.636, 179.340],
  ["M9",  44.036, 167.340], ["M9",  44.036, 173.340], ["M9",  44.036, 179.340],
  ["M9",  49.436, 167.340], ["M9",  49.436, 173.340], ["M9",  49.436, 179.340],
  ["M9", 114.236, 167.340], ["M9", 114.236, 173.340], ["M9", 114.236, 179.340],
  ["M9", 119.636, 167.340], ["M9", 119.636, 173.340], ["M9", 119.636, 179.340],
  ["M9", 125.036, 167.340], ["M9", 125.036, 173.340], ["M9", 125.036, 179.340],
  ["M9", 189.836, 167.340], ["M9", 189.836, 173.340], ["M9", 189.836, 179.340],
  ["M9", 195.236, 167.340], ["M9", 195.236, 173.340], ["M9", 195.236, 179.340],
  ["M9", 200.636, 167.340], ["M9", 200.636, 173.340], ["M9", 200.636, 179.340],
  ["M9", 265.436, 167.340], ["M9", 265.436, 173.340], ["M9", 265.436, 179.340],
  ["M9", 270.836, 167.340], ["M9", 270.836, 173.340], ["M9", 270.836, 179.340],
  ["M9", 276.236, 167.340], ["M9", 276.236, 173.340], ["M9", 276.236, 179.340],
  ["M9", 341.036, 167.340], ["M9", 341.036, 173.340], ["M9", 341.036, 179.340],
  ["M9", 346.436, 167.340], ["M9", 346.436, 173.340], ["M9", 346.436, 179.340],
  ["M9", 351.836, 167.340], ["M9", 351.836, 173.340], ["M9", 351.836, 179.340],
  ["M9",  38.636, 242.940], ["M9",  38.636, 248.940], ["M9",  38.636, 254.940],
  ["M9",  44.036, 242.940], ["M9",  44.036, 248.940], ["M9",  44.036, 254.940],
  ["M9",  49.436, 242.940], ["M9",  49.436, 248.940], ["M9",  49.436, 254.940],
  ["M9", 114.236, 242.940], ["M9", 114.236, 248.940], ["M9", 114.236, 254.940],
  ["M9", 119.636, 242.940], ["M9", 119.636, 248.940], ["M9", 119.636, 254.940],
  ["M9", 125.036, 242.940], ["M9", 125.036, 248.940], ["M9", 125.036, 254.940],
  ["M9", 189.836, 242.940], ["M9", 189.836, 248.940], ["M9", 189.836, 254.940],
  ["M9", 195.236, 242.940], ["M9", 195.236, 248.940], ["M9", 195.236, 254.940],
  ["M9", 200.636, 242.940], ["M9", 200.636, 248.940], ["M9", 200.636, 254.940],
  ["M9", 265.436, 242.940], ["M9", 265.436, 248.940], ["M9", 265.436, 254.940],
  ["M9", 270.836, 242.940], ["M9", 270.836, 248.940], ["M9", 270.836, 254.940],
  ["M9", 276.236, 242.940], ["M9", 276.236, 248.940], ["M9", 276.236, 254.940],
  ["M9", 341.036, 242.940], ["M9", 341.036, 248.940], ["M9", 341.036, 254.940],
  ["M9", 346.436, 242.940], ["M9", 346.436, 248.940], ["M9", 346.436, 254.940],
  ["M9", 351.836, 242.940], ["M9", 351.836, 248.940], ["M9", 351.836, 254.940],
  ["M9",  38.636, 318.540], ["M9",  38.636, 324.540], ["M9",  38.636, 330.540],
  ["M9",  44.036, 318.540], ["M9",  44.036, 324.540], ["M9",  44.036, 330.540],
  ["M9",  49.436, 318.540], ["M9",  49.436, 324.540], ["M9",  49.436, 330.540],
  ["M9", 114.236, 318.540], ["M9", 114.236, 324.540], ["M9", 114.236, 330.540],
  ["M9", 119.636, 318.540], ["M9", 119.636, 324.540], ["M9", 119.636, 330.540],
  ["M9", 125.036, 318.540], ["M9", 125.036, 324.540], ["M9", 125.036, 330.540],
  ["M9", 189.836, 318.540], ["M9", 189.836, 324.540], ["M9", 189.836, 330.540],
  ["M9", 195.236, 318.540], ["M9", 195.236, 324.540], ["M9", 195.236, 330.540],
  ["M9", 200.636, 318.540], ["M9", 200.636, 324.540], ["M9", 200.636, 330.540],
  ["M9", 265.436, 318.540], ["M9", 265.436, 324.540], ["M9", 265.436, 330.540],
  ["M9", 270.836, 318.540], ["M9", 270.836, 324.540], ["M9", 270.836, 330.540],
  ["M9", 276.236, 318.540], ["M9", 276.236, 324.540], ["M9", 276.236, 330.540],
  ["M9", 341.036, 318.540], ["M9", 341.036, 324.540], ["M9", 341.036, 330.540],
  ["M9", 346.436, 318.540], ["M9", 346.436, 324.540], ["M9", 346.436, 330.540],
  ["M9", 351.836, 318.540], ["M9", 351.836, 324.540], ["M9", 351.836, 330.540],
]
sources.VSS = [
  ["M9",  79.136,  53.940], ["M9",  79.136,  59.940], ["M9",  79.136,  65.940],
  ["M9",  84.536,  53.940], ["M9",  84.536,  59.940], ["M9",  84.536,  65.940],
  ["M9",  89.936,  53.940], ["M9",  89.936,  59.940], ["M9",  89.936,  65.940],
  ["M9", 154.736,  53.940], ["M9", 154.736,  59.940], ["M9", 154.736,  65.940],
  ["M9", 160.136,  53.940], ["M9", 160.136,  59.940], ["M9", 160.136,  65.940],
  ["M9", 165.536,  53.940], ["M9", 165.536,  59.940], ["M9", 165.536,  65.940],
  ["M9", 230.336,  53.940], ["M9", 230.336,  59.940], ["M9", 230.336,  65.940],
  ["M9", 235.736,  53.940], ["M9", 235.736,  59.940], ["M9", 235.736,  65.940],
  ["M9", 241.136,  53.940], ["M9", 241.136,  59.940], ["M9", 241.136,  65.940],
  ["M9", 305.936,  53.940], ["M9", 305.936,  59.940], ["M9", 305.936,  65.940],
  ["M9", 311.336,  53.940], ["M9", 311.336,  59.940], ["M9", 311.336,  65.940],
  ["M9", 316.736,  53.940], ["M9", 316.736,  59.940], ["M9", 316.736,  65.940],
  ["M9", 381.536,  53.940], ["M9", 381.536,  59.940], ["M9", 381.536,  65.940],
  ["M9", 386.936,  53.940], ["M9", 386.936,  59.940], ["M9", 386.936,  65.940],
  ["M9", 392.336,  53.940], ["M9", 392.336,  59.940], ["M9", 392.336,  65.940],
  ["M9",  79.136, 129.540], ["M9",  79.136, 135.540], ["M9",  79.136, 141.540],
  ["M9",  84.536, 129.540], ["M9",  84.536, 135.540], ["M9",  84.536, 141.540],
  ["M9",  89.936, 129.540], ["M9",  89.936, 135.540], ["M9",  89.936, 141.540],
  ["M9", 154.736, 129.540], ["M9", 154.736, 135.540], ["M9", 154.736, 141.540],
  ["M9", 160.136, 129.540], ["M9", 160.136, 135.540], ["M9", 160.136, 141.540],
  ["M9", 165.536, 129.540], ["M9", 165.536, 135.540], ["M9", 165.536, 141.540],
  ["M9", 230.336, 129.540], ["M9", 230.336, 135.540], ["M9", 230.336, 141.540],
  ["M9", 235.736, 129.540], ["M9", 235.736, 135.540], ["M9", 235.736, 141.540],
  ["M9", 241.136, 129.540], ["M9", 241.136, 135.540], ["M9", 241.136, 141.540],
  ["M9", 305.936, 129.540], ["M9", 305.936, 135.540], ["M9", 305.936, 141.540],
  ["M9", 311.336, 129.540], ["M9", 311.336, 135.540], ["M9", 311.336, 141.540],
  ["M9", 316.736, 129.540], ["M9", 316.736, 135.540], ["M9", 316.736, 141.540],
  ["M9", 381.536, 129.540], ["M9", 381.536, 135.540], ["M9", 381.536, 141.540],
  ["M9", 386.936, 129.540], ["M9", 386.936, 135.540], ["M9", 386.936, 141.540],
  ["M9", 392.336, 129.540], ["M9", 392.336, 135.540], ["M9", 392.336, 141.540],
  ["M9",  79.136, 205.140], ["M9",  79.136, 211.140], ["M9",  79.136, 217.140],
  ["M9",  84.536, 205.140], ["M9",  84.536, 211.140], ["M9",  84.536, 217.140],
  ["M9",  89.936, 205.140], ["M9",  89.936, 211.140], ["M9",  89.936, 217.140],
  ["M9", 154.736, 205.140], ["M9", 154.736, 211.140], ["M9", 154.736, 217.140],
  ["M9", 160.136, 205.140], ["M9", 160.136, 211.140], ["M9", 160.136, 217.140],
  ["M9", 165.536, 205.140], ["M9", 165.536, 211.140], ["M9", 165.536, 217.140],
  ["M9", 230.336, 205.140], ["M9", 230.336, 211.140], ["M9", 230.336, 217.140],
  ["M9", 235.736, 205.140], ["M9", 235.736, 211.140], ["M9", 235.736, 217.140],
  ["M9", 241.136, 205.140], ["M9", 241.136, 211.140], ["M9", 241.136, 217.140],
  ["M9", 305.936, 205.140], ["M9", 305.936, 211.140], ["M9", 305.936, 217.140],
  ["M9", 311.336, 205.140], ["M9", 311.336, 211.140], ["M9", 311.336, 217.140],
  ["M9", 316.736, 205.140], ["M9", 316.736, 211.140], ["M9", 316.736, 217.140],
  ["M9", 381.536, 205.140], ["M9", 381.536, 211.140], ["M9", 381.536, 217.140],
  ["M9", 386.936, 205.140], ["M9", 386.936, 211.140], ["M9", 386.936, 217.140],
  ["M9", 392.336, 205.140], ["M9", 392.336, 211.140], ["M9", 392.336, 217.140],
  ["M9",  79.136, 280.740], ["M9",  79.136, 286.740], ["M9",  79.136, 292.740],
  ["M9",  84.536, 280.740], ["M9",  84.536, 286.740], ["M9",  84.536, 292.740],
  ["M9",  89.936, 280.740], ["M9",  89.936, 286.740], ["M9",  89.936, 292.740],
  ["M9", 154.736, 280.740], ["M9", 154.736, 286.740], ["M9", 154.736, 292.740],
  ["M9", 160.136, 280.740], ["M9", 160.136, 286.740], ["M9", 160.136, 292.740],
  ["M9", 165.536, 280.740], ["M9", 165.536, 286.740], ["M9", 165.536, 292.740],
  ["M9", 230.336, 280.740], ["M9", 230.336, 286.740], ["M9", 230.336, 292.740],
  ["M9", 235.736, 280.740], ["M9", 235.736, 286.740], ["M9", 235.736, 292.740],
  ["M9", 241.136, 280.740], ["M9", 241.136, 286.740], ["M9", 241.136, 292.740],
  ["M9", 305.936, 280.740], ["M9", 305.936, 286.740], ["M9", 305.936, 292.740],
  ["M9", 311.336, 280.740], ["M9", 311.336, 286.740], ["M9", 311.336, 292.740],
  ["M9", 316.736, 280.740], ["M9", 316.736, 286.740], ["M9", 316.736, 292.740],
  ["M9", 381.536, 280.740], ["M9", 381.536, 286.740], ["M9", 381.536, 292.740],
  ["M9", 386.936, 280.740], ["M9", 386.936, 286.740], ["M9", 386.936, 292.740],
  ["M9", 392.336, 280.740], ["M9", 392.336, 286.740], ["M9", 392.336, 292.740],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sbuf_tile"
lef  = "build/sbuf_tile/views/sbuf_tile.lef"
gds  = "build/sbuf_tile/6_final.gds"
lib  = { slow = "build/sbuf_tile/views/sbuf_tile_slow.lib", typical = "build/sbuf_tile/views/sbuf_tile_typical.lib", fast = "build/sbuf_tile/views/sbuf_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each released through a reset synchronizer in every domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle*", "u_ring_node.ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write*", "u_ring_node.request_addr*", "u_ring_node.request_wdata*", "u_ring_node.core_reply_error*", "u_ring_node.core_reply_data*"]
reason = "request and reply held stable while their toggle crosses, and captured only after the synchronized toggle changes"
