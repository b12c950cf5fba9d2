# ============================================================================
# global_route.tcl
# Global route and timing repair of one level
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/4_cts.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
set congestion_report $::env(OUTPUT_DIR)/5_1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion_report

# An overflowing route is kept for its congestion map, then stops the run
set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  foreach {match edges} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $edges
  }
  close $handle
}
if {$overflow > 0} {
  write_db $::env(OUTPUT_DIR)/5_1_grt_failed.odb
  error "global route overflows by $overflow"
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow \
  -fields {slew cap fanout} > $::env(OUTPUT_DIR)/5_1_grt.timing
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast \
  -fields {slew cap fanout} >> $::env(OUTPUT_DIR)/5_1_grt.timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DIR)/5_1_grt.odb
