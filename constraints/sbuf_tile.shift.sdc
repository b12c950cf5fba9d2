# ============================================================================
# sbuf_tile.shift.sdc
# Bank tile constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds both test inputs high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM view is typical only, so it takes the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views for the top are written without a driving cell, because the
# top's own drivers are counted there and would count twice.
if {![info exists ::sbuf_views] || !$::sbuf_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: commands from the spine stations
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set command_in [get_ports {wr_valid[*] wr_bank[*] wr_data[*] rd_valid[*] rd_bank[*] rd_addr[*]}]
# The top's spine holds these 60 ps in every mode, as in functional mode
set_input_delay  {*}$core -max 5000 $command_in
set_input_delay  {*}$core -min 60  $command_in

set_input_delay  {*}$core -max 5000 [get_ports rst_n]
set_input_delay  {*}$core -min 60  [get_ports rst_n]

# ----------------------------------------------------------------------------
# clk: results to the return stations
# ----------------------------------------------------------------------------

set result_out [get_ports {rdata_valid[*] rdata_data[*] alloc_valid[*] alloc_addr[*]}]
set_output_delay {*}$core -max 5000 $result_out
set_output_delay {*}$core -min 0   $result_out

# ----------------------------------------------------------------------------
# clk: scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 5000 [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0   [get_ports scan_in[*]]
set_output_delay {*}$core -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]
