# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/3_place.odb
source flow/platform.tcl
read_constraints $sdc_func

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 500 ps after the registers. Their clock pins are taken off for the build
# and hung on the nearest leaf of the ungated tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $late_clock_macros} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis \
  -buf_list              $clock_buffers \
  -root_buf              $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size  $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -obstruction_aware \
  -repair_clock_nets

# A leaf is ungated when its input traces back through buffers to the root
proc ungated_leaf {inst root} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 1e12
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![string match clknet*leaf* [[$output getNet] getName]] || ![ungated_leaf $inst $root]} continue
    set box [$inst getBBox]
    set here [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $inst
    }
  }
  $iterm connect [[$nearest findITerm Y] getNet]
}

# Tree buffers that land over an SRAM may need to travel past the default
# displacement to the nearest row.
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {2000 400}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(OUTPUT_DIR)/4_cts.latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold  -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow \
  -fields {slew cap fanout} > $::env(OUTPUT_DIR)/4_cts.timing
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast \
  -fields {slew cap fanout} >> $::env(OUTPUT_DIR)/4_cts.timing
foreach corner $corners {
  puts "Corner $corner"
  report_worst_slack -max -digits 1 -corner $corner
  report_worst_slack -min -digits 1 -corner $corner
  report_tns -digits 1 -corner $corner
}
report_design_area

write_db $::env(OUTPUT_DIR)/4_cts.odb
