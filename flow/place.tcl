# ============================================================================
# place.tcl
# Repair and detailed placement of one level
# ============================================================================

read_db $::env(OUTPUT_DIR)/3_scan.odb
source flow/platform.tcl
read_constraints $sdc_func

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(OUTPUT_DIR)/3_place.timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SLVT share of the standard cells
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(OUTPUT_DIR)/3_place.odb
