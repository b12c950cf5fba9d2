# ============================================================================
# eco_route.tcl
# Detailed route of the ECO stage, in a session of its own, from the
# database and guides that eco.tcl writes
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/5_4_eco_grt.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set output $::env(OUTPUT_DIR)
set block  [ord::get_db_block]
set flag   [odb::dbBoolProperty_find $block eco_reroute]
if {$flag eq "NULL"} {
  error "eco_route: the ECO database carries no eco_reroute flag"
}

if {[$flag getValue]} {
  detailed_route \
    -output_drc  $output/5_4_eco_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
} else {
  close [open $output/5_4_eco_drc.rpt w]
}
odb::dbProperty_destroy $flag

check_antennas -report_file $output/5_4_eco_antennas.rpt
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/5_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $output/5_4_eco.spef
}
puts "ECO after:"
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow \
  -fields {slew cap fanout} > $output/5_4_eco.timing
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast \
  -fields {slew cap fanout} >> $output/5_4_eco.timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

file delete $output/5_4_eco.spef $output/5_4_eco_grt.odb
write_db $output/5_4_eco.odb
