# ============================================================================
# sbuf_tile.toml
# Sign-off configuration of the bank tile
# ============================================================================

include = "signoff/sbuf_tile.limits.toml"
design  = "designs/sbuf_tile.json"

[files]
synth = "build/sbuf_tile/1_synth.v"
odb   = "build/sbuf_tile/6_final.odb"
gds   = "build/sbuf_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sbuf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbuf_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Tile port budgets, from the top floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.060, 0.650]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.060, 0.650]

[[timing.port]]
name      = "rdata_*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "alloc_*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.060, 0.550]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.500]

# Scan shift runs every port at half the shift period, and the top holds
# its commands and reset as in functional mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "wr_*"
modes     = ["shift"]
input_ns  = [0.060, 5.0]

[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
input_ns  = [0.060, 5.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.060, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"
