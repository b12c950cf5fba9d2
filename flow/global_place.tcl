# ============================================================================
# global_place.tcl
# Timing-driven global placement of one level
# ============================================================================

read_db $::env(OUTPUT_DIR)/2_pdn.odb
source flow/platform.tcl
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis buffers are taken out, so that repair buffers by placed wires
remove_buffers

global_placement -timing_driven -routability_driven \
  -density    $placement_density \
  -pad_left   $placement_padding \
  -pad_right  $placement_padding

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DIR)/3_global_place.odb
