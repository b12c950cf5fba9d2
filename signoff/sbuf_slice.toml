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

# Each bump feeds its M9 strap at three points under its 16 um pad
[power]
sources.VDD = [
  ["M9",  45.036,  16.140], ["M9",  45.036,  22.140], ["M9",  45.036,  28.140],
  ["M9", 120.636,  16.140], ["M9", 120.636,  22.140], ["M9", 120.636,  28.140],
  ["M9", 196.236,  16.140], ["M9", 196.236,  22.140], ["M9", 196.236,  28.140],
  ["M9", 271.836,  16.140], ["M9", 271.836,  22.140], ["M9", 271.836,  28.140],
  ["M9", 347.436,  16.140], ["M9", 347.436,  22.140], ["M9", 347.436,  28.140],
  ["M9",  45.036,  91.740], ["M9",  45.036,  97.740], ["M9",  45.036, 103.740],
  ["M9", 120.636,  91.740], ["M9", 120.636,  97.740], ["M9", 120.636, 103.740],
  ["M9", 196.236,  91.740], ["M9", 196.236,  97.740], ["M9", 196.236, 103.740],
  ["M9", 271.836,  91.740], ["M9", 271.836,  97.740], ["M9", 271.836, 103.740],
  ["M9", 347.436,  91.740], ["M9", 347.436,  97.740], ["M9", 347.436, 103.740],
  ["M9",  45.036, 167.340], ["M9",  45.036, 173.340], ["M9",  45.036, 179.340],
  ["M9", 120.636, 167.340], ["M9", 120.636, 173.340], ["M9", 120.636, 179.340],
  ["M9", 196.236, 167.340], ["M9", 196.236, 173.340], ["M9", 196.236, 179.340],
  ["M9", 271.836, 167.340], ["M9", 271.836, 173.340], ["M9", 271.836, 179.340],
  ["M9", 347.436, 167.340], ["M9", 347.436, 173.340], ["M9", 347.436, 179.340],
  ["M9",  45.036, 242.940], ["M9",  45.036, 248.940], ["M9",  45.036, 254.940],
  ["M9", 120.636, 242.940], ["M9", 120.636, 248.940], ["M9", 120.636, 254.940],
  ["M9", 196.236, 242.940], ["M9", 196.236, 248.940], ["M9", 196.236, 254.940],
  ["M9", 271.836, 242.940], ["M9", 271.836, 248.940], ["M9", 271.836, 254.940],
  ["M9", 347.436, 242.940], ["M9", 347.436, 248.940], ["M9", 347.436, 254.940],
  ["M9",  45.036, 318.540], ["M9",  45.036, 324.540], ["M9",  45.036, 330.540],
  ["M9", 120.636, 318.540], ["M9", 120.636, 324.540], ["M9", 120.636, 330.540],
  ["M9", 196.236, 318.540], ["M9", 196.236, 324.540], ["M9", 196.236, 330.540],
  ["M9", 271.836, 318.540], ["M9", 271.836, 324.540], ["M9", 271.836, 330.540],
  ["M9", 347.436, 318.540], ["M9", 347.436, 324.540], ["M9", 347.436, 330.540],
]
sources.VSS = [
  ["M9",  82.836,  53.940], ["M9",  82.836,  59.940], ["M9",  82.836,  65.940],
  ["M9", 158.436,  53.940], ["M9", 158.436,  59.940], ["M9", 158.436,  65.940],
  ["M9", 234.036,  53.940], ["M9", 234.036,  59.940], ["M9", 234.036,  65.940],
  ["M9", 309.636,  53.940], ["M9", 309.636,  59.940], ["M9", 309.636,  65.940],
  ["M9", 385.236,  53.940], ["M9", 385.236,  59.940], ["M9", 385.236,  65.940],
  ["M9",  82.836, 129.540], ["M9",  82.836, 135.540], ["M9",  82.836, 141.540],
  ["M9", 158.436, 129.540], ["M9", 158.436, 135.540], ["M9", 158.436, 141.540],
  ["M9", 234.036, 129.540], ["M9", 234.036, 135.540], ["M9", 234.036, 141.540],
  ["M9", 309.636, 129.540], ["M9", 309.636, 135.540], ["M9", 309.636, 141.540],
  ["M9", 385.236, 129.540], ["M9", 385.236, 135.540], ["M9", 385.236, 141.540],
  ["M9",  82.836, 205.140], ["M9",  82.836, 211.140], ["M9",  82.836, 217.140],
  ["M9", 158.436, 205.140], ["M9", 158.436, 211.140], ["M9", 158.436, 217.140],
  ["M9", 234.036, 205.140], ["M9", 234.036, 211.140], ["M9", 234.036, 217.140],
  ["M9", 309.636, 205.140], ["M9", 309.636, 211.140], ["M9", 309.636, 217.140],
  ["M9", 385.236, 205.140], ["M9", 385.236, 211.140], ["M9", 385.236, 217.140],
  ["M9",  82.836, 280.740], ["M9",  82.836, 286.740], ["M9",  82.836, 292.740],
  ["M9", 158.436, 280.740], ["M9", 158.436, 286.740], ["M9", 158.436, 292.740],
  ["M9", 234.036, 280.740], ["M9", 234.036, 286.740], ["M9", 234.036, 292.740],
  ["M9", 309.636, 280.740], ["M9", 309.636, 286.740], ["M9", 309.636, 292.740],
  ["M9", 385.236, 280.740], ["M9", 385.236, 286.740], ["M9", 385.236, 292.740],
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
