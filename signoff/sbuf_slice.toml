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
from   = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata", "u_ring_node.core_reply_error", "u_ring_node.core_reply_data"]
reason = "request and reply held stable while their toggle crosses, and captured only after the synchronized toggle changes"
