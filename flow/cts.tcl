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
# and driven afterwards by a buffer of their own from the ungated tree.
set block [ord::get_db_block]
set ::db  [ord::get_db]
set ::dbu [[$::db getTech] getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $late_clock_macros} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# A level with hardened blocks feeds their clock pins from a trunk of its
# own, so they are left out of the tree.
if {[info exists block_clock_cells]} {
  source flow/clock_blocks.tcl
  set block_clocks [take_block_clocks $block_clock_cells]
}

clock_tree_synthesis {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}] \
  -buf_list              $clock_buffers \
  -root_buf              $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size  $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -obstruction_aware \
  -repair_clock_nets

# A tree net is ungated when its driver traces back through buffers to the
# root
proc ungated {net root} {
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

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

if {[llength $sram_clocks] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # The SRAMs are aimed at the registers' mean clock arrival
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "SRAM clocks: register clock arrival mean %.1f ps" $target]

  set root [lindex $sram_clocks 1]
  set taps {}
  set sram_buffers {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![ungated [$output getNet] $root]} continue
    lappend taps [list [$output getNet] [arrival [$inst getName]/Y]]
  }

  # SRAMs whose clock pins face each other across a channel share one
  # buffer, which stands at the channel's foot below the SRAM row.
  set groups {}
  foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set foot [[[$iterm getInst] getBBox] yMin]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($group_x - $x) < $sram_clock_reach * $::dbu} {
        lset groups $index 0 [expr {($group_x + $x) / 2}]
        lset groups $index 2 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $foot [list $iterm]]
    }
  }

  # The foot buffer's net climbs the channel to a repeater in the
  # channel-top row (floorplan), which drives the two clock pins beside it.
  # The climb is drawn wide. Its load is one buffer input, so its delay is
  # small at every corner; the pins' 50 fF hang on the repeater's short
  # net, whose delay is a cell's and scales with the registers' tree.
  create_ndr -name sram_clock -width $sram_clock_widths -spacing $sram_clock_spacing
  set sram_rule [$block findNonDefaultRule sram_clock]

  # A wide wire on the SRAM's own pin layer would merge with the pin into a
  # shape that is not a rectangle, so there the rule keeps the layer's width.
  foreach macro $late_clock_macros {
    foreach pin [[$::db findMaster $macro] findMTerm clk] {
      foreach shape [[lindex [$pin getMPins] 0] getGeometry] {
        set layer [$shape getTechLayer]
        set layer_rule [$sram_rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          $layer_rule setWidth [$layer getWidth]
        }
      }
    }
  }

  # The channel-top rows come back from the floorplan's record, each cut to
  # a tap cell, the repeater and a tap cell in the middle of its span, so
  # that no other cell can take a site there. The placement blockage that
  # kept the placer out goes, as the row check counts a blocked site as no
  # row at all.
  set record [odb::dbStringProperty_find $block channel_top_rows]
  if {$record eq "NULL"} {
    error "the floorplan recorded no channel-top rows"
  }
  set site         [[lindex [$block getRows] 0] getSite]
  set site_width   [$site getWidth]
  set tap_master   [$::db findMaster TAPCELL_ASAP7_75t_L]
  set buffer_master [$::db findMaster $sram_clock_buffer]
  set tap_sites    [expr {[$tap_master getWidth] / $site_width}]
  set buffer_sites [expr {[$buffer_master getWidth] / $site_width}]
  set top_rows {}
  foreach entry [$record getValue] {
    lassign $entry name x0 y0 orient sites
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x0 && [$box yMin] == $y0} {
        odb::dbBlockage_destroy $blockage
      }
    }
    set used [expr {2 * $tap_sites + $buffer_sites}]
    set start [expr {$x0 + (($sites - $used) / 2) * $site_width}]
    set row [odb::dbRow_create $block $name $site $start $y0 $orient HORIZONTAL $used $site_width]
    lappend top_rows $row
    foreach {side x} [list west $start east [expr {$start + ($tap_sites + $buffer_sites) * $site_width}]] {
      set tap [odb::dbInst_create $block $tap_master ${name}_tap_$side]
      $tap setOrient $orient
      $tap setLocation $x $y0
      $tap setPlacementStatus FIRM
    }
  }

  set buffer_master [$::db findMaster $sram_clock_buffer]
  set taps [lsort -real -index 1 $taps]
  set count 0
  foreach group $groups {
    lassign $group x y members
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$count]
    set climb [odb::dbNet_create $block sram_climb_$count]
    $climb setSigType CLOCK
    $climb setNonDefaultRule $sram_rule
    [$buffer findITerm Y] connect $climb
    [$buffer findITerm A] connect [lindex $taps 0 0]
    $buffer setLocation [expr {round($x)}] [expr {$y - 2 * $::dbu}]
    $buffer setPlacementStatus PLACED

    set top_row ""
    foreach row $top_rows {
      set box [$row getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) < $sram_clock_reach * $::dbu} {
        set top_row $row
      }
    }
    if {$top_row eq ""} {
      error "no channel-top row over the SRAM clock pins at x [expr {$x / $::dbu}] um"
    }
    set box        [$top_row getBBox]
    set top_x      [expr {[$box xMin] + $tap_sites * $site_width}]
    set repeater [odb::dbInst_create $block $buffer_master sram_clktop_$count]
    set net [odb::dbNet_create $block sram_clknet_$count]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $climb
    [$repeater findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    $repeater setOrient [$top_row getOrient]
    $repeater setLocation $top_x [$box yMin]
    $repeater setPlacementStatus FIRM
    lappend sram_buffers $buffer [[lindex $members 0] getInst]
    incr count
  }
  detailed_placement -max_displacement {2000 400}

  # Each buffer takes the tap that brings its SRAMs nearest the target. The
  # wire from the tap counts, so the likeliest taps are each tried and
  # measured.
  estimate_parasitics -placement
  foreach {buffer sram} $sram_buffers {
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set late [expr {[arrival [$sram getName]/clk] - [arrival [[$driver getInst] getName]/Y]}]
    set wanted [expr {$target - $sram_clock_lead - $late}]
    set ranked [lsort -real -index 0 [lmap tap $taps {
      list [expr {abs([lindex $tap 1] - $wanted)}] [lindex $tap 0]
    }]]
    set best ""
    set best_error 1e12
    foreach candidate [lrange $ranked 0 [expr {$sram_clock_trials - 1}]] {
      $input disconnect
      $input connect [lindex $candidate 1]
      estimate_parasitics -placement
      set error [expr {abs([arrival [$sram getName]/clk] - $target + $sram_clock_lead)}]
      if {$error < $best_error} {
        set best_error $error
        set best [lindex $candidate 1]
      }
    }
    $input disconnect
    $input connect $best
  }
  estimate_parasitics -placement
  foreach {buffer sram} $sram_buffers {
    puts [format "SRAM clocks: %s at %.1f ps from %s" [$sram getName] [arrival [$sram getName]/clk] \
      [[[$buffer findITerm A] getNet] getName]]
  }
  puts "SRAM clocks: [expr {[llength $sram_clocks] / 2}] pins on $count buffers"
}

if {[info exists block_clock_cells]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [balance_registers clk $clock_balance_buffer $clock_balance_step $clock_balance_percentile]
  drive_block_clocks $block_clocks $register_mean $block_clock_trunk $block_clock_driver \
    $clock_balance_buffer $clock_balance_step
}

# A hardened block's clock port drives one buffer beside it, which drives
# the tree. The tile's port drove its tree's root buffer 78 um away and the
# tile's view gave the pin 23.3 fF; the view holds the tree as one latency
# taken with an ideal edge at the pin, and flat timing found the capture
# clock of a tile's input registers up to 33 ps later than the view gives,
# behind the slice's driver and that wire (runs/slice-route-4, section 9).
if {[info exists clock_entry_buffer]} {
  set die [$block getDieArea]
  set inset [expr {4.0 * $::dbu}]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $port]]
      if {$bterm eq "NULL"} continue
      set box [$bterm getBBox]
      set x [expr {min(max([$box xCenter], [$die xMin] + $inset), [$die xMax] - $inset) / double($::dbu)}]
      set y [expr {min(max([$box yCenter], [$die yMin] + $inset), [$die yMax] - $inset) / double($::dbu)}]
      insert_buffer -net [get_nets [[$bterm getNet] getName]] \
        -buffer_cell [lindex [get_lib_cells */$clock_entry_buffer] 0] \
        -location [list $x $y] -buffer_name clkentry -net_name clkentry_net
      puts [format "Clock entry: %s drives a %s at %.1f %.1f" [get_name $port] $clock_entry_buffer $x $y]
    }
  }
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
# Delay cells give hold repair more delay a cell than buffers, where
# thousands of port and block inputs need it.
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# One call of hold repair can stop with thousands of endpoints left, and a
# second carries on from there.
for {set pass 0} {$pass < [expr {[info exists hold_passes] ? $hold_passes : 1}]} {incr pass} {
  repair_timing -hold  -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
}

if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}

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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DIR)/4_cts.odb
