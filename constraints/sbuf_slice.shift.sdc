# ============================================================================
# sbuf_slice.shift.sdc
# Slice constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: scan chains and idle functional ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 51} {incr chain} {
  if {$chain == 26} continue
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set core_in  [get_ports {ig*_valid ig*_data[*] ig*_tag[*] rd*_valid rd*_ptr[*]}]
set core_out [get_ports {ig*_credit eg*_valid eg*_data[*] pr*_valid pr*_ptr[*] pr*_tag[*]}]
set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# ring_clk: ring chain and idle ring ports
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5000 [get_ports {scan_in[26]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[26]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[26]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[26]}]

set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Asynchronous resets and clock crossings
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously into their synchronizers. The bound keeps
# the assertion within one core cycle, and the release is timed by the
# synchronizer itself, so no hold check applies.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring handshake crosses through two-flop synchronizers with held data.
# The two shift clocks never share a chain, so only these crossings remain.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
