# ============================================================================
# sbuf_slice.func.sdc
# Slice constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# clk: ingress neighbor
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set ingress_in [get_ports {ig*_valid ig*_data[*] ig*_tag[*]}]
set_input_delay  {*}$core -max 440 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in

set_output_delay {*}$core -max 500 [get_ports ig*_credit]
set_output_delay {*}$core -min 0   [get_ports ig*_credit]

# ----------------------------------------------------------------------------
# clk: egress neighbor
# ----------------------------------------------------------------------------

set egress_out [get_ports {eg*_valid eg*_data[*]}]
set_output_delay {*}$core -max 500 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# ----------------------------------------------------------------------------
# clk: queue manager
# ----------------------------------------------------------------------------

set read_in [get_ports {rd*_valid rd*_ptr[*]}]
set_input_delay  {*}$core -max 610 $read_in
set_input_delay  {*}$core -min 0   $read_in

set return_out [get_ports {pr*_valid pr*_ptr[*] pr*_tag[*]}]
set_output_delay {*}$core -max 560 $return_out
set_output_delay {*}$core -min 0   $return_out

# ----------------------------------------------------------------------------
# ring_clk: control ring
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -max 2000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in

set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Scan ports, idle in this mode
# ----------------------------------------------------------------------------

# Chain 26 is the ring domain's own chain
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 51} {incr chain} {
  if {$chain == 26} continue
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[26]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[26]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[26]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[26]}]

# ----------------------------------------------------------------------------
# Asynchronous resets and clock crossings
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously into their synchronizers. The bound
# keeps the assertion within one core cycle, and the release is timed by the
# synchronizer itself, so no hold check applies.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring handshake crosses through two-flop synchronizers, with its request
# and reply held stable until the toggle has crossed. One core cycle bounds
# each crossing so that the held data settles before the toggle is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
