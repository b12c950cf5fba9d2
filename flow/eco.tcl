# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/5_3_route.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

set output $::env(OUTPUT_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/5_4_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $output/5_4_eco_before.spef
}

puts "ECO before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's master and place, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
# Hold repair that reaches the resizer's buffer limit keeps what it inserted,
# and the misses left stand in the reports.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 40} message]} {
  puts "ECO: hold repair stopped: $message"
}

# Unchanged cells are locked while the new and resized ones are legalised,
# so that few routed nets move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rerouting only the touched nets left pins without access on this kit, so
# once anything changes every signal wire is taken up and the whole block is
# routed again from the updated guides.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
puts "ECO: $changed cells new, resized or moved"
global_route -end_incremental -allow_congestion

# A wide SRAM clock wire on the SRAM's own pin layer merges with the pin into
# a shape that is not a rectangle, so there the rule keeps the layer's width.
set narrowed 0
set rule [$block findNonDefaultRule sram_clock]
if {$rule ne "NULL"} {
  foreach macro $late_clock_macros {
    foreach pin [[[ord::get_db] findMaster $macro] findMTerm clk] {
      foreach shape [[lindex [$pin getMPins] 0] getGeometry] {
        set layer [$shape getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
          $layer_rule setWidth [$layer getWidth]
          incr narrowed
        }
      }
    }
  }
}

# The route runs in a session of its own (eco_route.tcl), as the main
# route does. The ECO route of tile-route-3 left none of the router's patch
# shapes in the database, routed in this session or in its own; what was
# tested is in runs/tile-route-3, sections 6 and 7, and the cause is open.
set reroute [expr {$changed > 0 || $narrowed > 0}]
if {$reroute} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
odb::dbBoolProperty_create $block eco_reroute $reroute
file delete $output/5_4_eco_before.spef
write_db $output/5_4_eco_grt.odb
