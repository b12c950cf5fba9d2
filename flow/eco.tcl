# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

# Round 1 repairs the main route. Each later round runs only where the
# level's settings allow it and the round before left a timing or limit miss
# or a router marker after its route (eco_route.tcl writes 5_4_eco.misses),
# and repairs the ECO's own layout.
set corners {slow fast}
set output  $::env(OUTPUT_DIR)
set round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  file delete $output/5_4_eco.misses
  read_db $output/5_3_route.odb
} else {
  source flow/settings/$::env(DESIGN).tcl
  # Three rounds unless the level's settings say otherwise: the tile's
  # rebuild left 5 markers after its second round, whose nets only a later
  # round takes up (runs/tile-route-6, section 4)
  if {![info exists eco_rounds]} {
    set eco_rounds 3
  }
  if {$round > $eco_rounds || ![file exists $output/5_4_eco.misses]} {
    puts "ECO round $round: not needed"
    exit
  }
  read_db $output/5_4_eco.odb
}
source flow/platform.tcl
# The ECO's own settings (flow/settings/DESIGN.eco.tcl), which no earlier
# stage reads
source flow/settings/$::env(DESIGN).eco.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# From extract.tcl on 5_3_route.odb in round 1, and from the previous
# round's route in round 2; either ran in a session that wrote no database.
# They are read before the constraints, so that the port budgets count from
# the routed tree's mean arrival, as sign-off counts them: read the other way
# round, the tile's reference register sat 16.7 ps earlier at SS than
# sign-off's, and an input path that read +15.7 ps here failed sign-off by
# 1.1 ps (runs/tile-route-6, section 5).
foreach corner $corners {
  read_spef -corner $corner $output/5_4_eco_before.spef
}

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}


puts "ECO round $round, before:"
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

# Sign-off judges clock slew at TT. Where a level sets a target for it at
# SS, each clock net that drives a register's clock pin over the target is
# mended here, before the timing repair, so that the repair times the
# registers on their new clock. Where the slowest pin reads more than half
# the target above the driver's own output slew, the slew is mostly the
# wire's, which sizing the driver up hardly reaches, so the pins over the
# target are taken to a new buffer of the driver's size at their centre
# (two buffers, for more than twelve pins).
# Where the driver's own slew is more than half the target, or the wire's
# share is less, the driver is sized up one step. On slice-route-4, sizing
# BUFx8 up to BUFx12f took a wire-bound net's far pins only from 105.1 to
# 97.0 ps at SS (92.6 ps at TT), and a net whose driver read 58.0 ps from
# 91.1 to 79.3 ps (74.1 ps at TT), both over sign-off's 60 ps at TT
# (runs/slice-route-4, section 8).
if {[info exists eco_clock_slew]} {
  set clock_larger {
    BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  }
  set slow_nets [dict create]
  foreach pin [get_pins -quiet */CLK] {
    if {[get_property $pin slew_max] <= $eco_clock_slew} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict lappend slow_nets [$net getName] $pin
    }
  }
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set sized 0
  dict for {name pins} $slow_nets {
    set net    [$block findNet $name]
    set inst   [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set out    [get_property [sta::find_pin "[$inst getName]/[[[$net getFirstOutput] getMTerm] getName]"] slew_max]
    set worst  0
    set placed {}
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend placed [list $pin {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation]]
    }
    set wire_bound [expr {$worst - $out > $eco_clock_slew / 2.0}]
    if {$wire_bound} {
      # More than twelve pins go to two buffers, halved along their longer
      # spread, so that neither new buffer drives the whole spread again
      set groups [list $placed]
      if {[llength $placed] > 12} {
        set xs [lmap entry $placed {lindex $entry 1}]
        set ys [lmap entry $placed {lindex $entry 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $placed]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      }
      foreach group $groups {
        set x 0
        set y 0
        foreach entry $group {
          set x [expr {$x + [lindex $entry 1]}]
          set y [expr {$y + [lindex $entry 2]}]
        }
        set x [expr {double($x) / [llength $group] / $dbu}]
        set y [expr {double($y) / [llength $group] / $dbu}]
        set loads [lmap entry $group {lindex $entry 0}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
          -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -location [list $x $y] \
          -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
        set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        $new_net setSigType CLOCK
        puts [format "ECO: %d clock pins up to %.1f ps behind %s (%.1f ps out) taken to %s (%s) at %.1f %.1f" \
                [llength $loads] $worst [$inst getName] $out \
                [[[$new_net getFirstOutput] getInst] getName] $master $x $y]
        incr split
      }
    }
    if {!$wire_bound || $out > $eco_clock_slew / 2.0} {
      if {[dict exists $clock_larger $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $clock_larger $master]]
        incr sized
      } else {
        puts "ECO: clock slew over $eco_clock_slew ps behind [$inst getName] ($master), not sized"
      }
    }
  }
  puts "ECO: $split clock buffers added and $sized sized up for clock slew"
}

# Small margins: sign-off read one input path 2.4 ps worse than this
# session and one slew 0.02 ps worse (runs/tile-route-4, section 5).
repair_design -slew_margin 2 -cap_margin 2
# The setup margin is the level's (3 ps unless set): at the slice, an input
# path that the repair left at +3.5 ps read -4.0 ps after the ECO's route
# and -5.1 ps at sign-off (runs/slice-route-4).
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 3
}
# The repair times the routed wires from the SPEF read above, which the
# resizer cannot estimate again: a net that a move rewires keeps its old
# parasitic network, and a pin that joins a net has no node in it, so its
# wire counts nothing. On slice-route-6's ECO database one pin swap on a
# NAND2 of an input path read setup from -10.2 to +6.6 ps in one move,
# with both of its input nets then partly unannotated at the swapped pins;
# in that run round 1 (2 pin swaps) read +7.8 ps before its route and
# -5.6 ps after, and round 2 (1 pin swap, 1 clone) +12.2 ps before and
# -10.2 ps after.
# Sizing and threshold swaps keep every net as routed, and alone took the
# same layout from -10.2 to +6.6 ps with every driver still annotated
# (runs/slice-route-6, section 7). So setup repair only sizes and swaps
# threshold voltage.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
puts "ECO: parasitic annotation after setup repair:"
report_parasitic_annotation -report_unannotated
# Hold repair that reaches the resizer's buffer limit keeps what it inserted,
# and the misses left stand in the reports.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 40} message]} {
  puts "ECO: hold repair stopped: $message"
}
# Each hold buffer's own net has no parasitics until the route
puts "ECO: parasitic annotation after hold repair:"
report_parasitic_annotation

# A slew miss on a long wire from a small buffer (place5349/A) stayed
# through the repair of two ECO runs (runs/tile-route-3 and tile-route-4),
# so each buffer or inverter that still drives a slew miss after
# repair_design is sized up here, up to three steps. (An inverter, _37813_,
# kept a miss in the slice's ECO on slice-route-2, and the tile's rdata_data
# scan flip-flops, SDFHx1, drove long wires to their ports over the limit
# in every ECO round of tile-route-6.)
set larger {
  BUFx2_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  INVx1_ASAP7_75t_L  INVx2_ASAP7_75t_L
  INVx2_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx3_ASAP7_75t_L  INVx4_ASAP7_75t_L
  INVx4_ASAP7_75t_L  INVx5_ASAP7_75t_L
  INVx5_ASAP7_75t_L  INVx6_ASAP7_75t_L
  INVx6_ASAP7_75t_L  INVx8_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
}
for {set step 0} {$step < 3} {incr step} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set sized 0
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr sized
    } else {
      puts "ECO: slew miss at $name, driven by [$inst getName] ($master), not sized"
    }
  }
  puts "ECO: $sized drivers sized up for slew"
  if {$sized == 0} break
}

# A scan input that is still under the hold margin after hold repair gets
# a delay cell in front of it, on that input alone. (The scan input that
# missed hold after the route in runs/tile-route-4 read +22.4 ps here
# before the route, so this step did not catch it; the next round's hold
# repair did.)
set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set delayed 0
foreach pin [get_pins -quiet */SI] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $eco_hold_margin} {
    insert_buffer -buffer_cell $hold_cell -net $net -load_pins [list $pin] \
      -buffer_name eco_hold_si_$delayed -net_name eco_hold_si_net_$delayed
    incr delayed
  }
}
puts "ECO: $delayed delay cells in front of scan inputs"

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

# Nets whose pins were added, resized or moved lose their wires and are
# routed again; every other wire stays, with the router's patches, as the
# main route left it.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO: $changed cells new, resized or moved"

# A cell beside a changed one can lose the access point that its wires use,
# and the router then stops with DRT-1231 on a pin whose net the repair did
# not touch (a scan enable pin, twice, in runs/tile-route-4). So the signal
# nets of every standard cell within a row and a micron of a changed cell
# are taken up as well. Clock nets stay, unless the repair touched them.
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set reach  [expr {round(1.0 * $dbu)}]
set rise   [expr {round(0.27 * $dbu)}]
set bucket [expr {5 * $dbu}]
set cells  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend cells $bx,$by $inst
    }
  }
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  set box  [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $rise}]
  set y1 [expr {[$box yMax] + $rise}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $cells $bx,$by]} continue
      foreach other [dict get $cells $bx,$by] {
        set ob [$other getBBox]
        if {[$ob xMax] < $x0 || [$ob xMin] > $x1 || [$ob yMax] < $y0 || [$ob yMin] > $y1} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set beside 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr beside
    }
  }
}
puts "ECO: [dict size $neighbours] cells beside the changed ones, $beside more nets"

# The nets taken up are routed again from new guides. Where the level's
# settings give eco_critical_nets (a percentage), the most critical nets
# get resistance-aware layer assignment, which keeps long nets on the
# upper layers (see the setting's comment in the slice's ECO settings).
set route_options {}
if {[info exists eco_critical_nets] && $eco_critical_nets > 0} {
  set route_options [list -resistance_aware -critical_nets_percentage $eco_critical_nets]
}
puts "ECO: incremental global route [join [concat -allow_congestion $route_options]]"
global_route -end_incremental -allow_congestion {*}$route_options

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

# The SRAM clock nets whose rule was narrowed are routed again as well, and
# in round 1 whenever a cell changed: left in place, their wide wires got
# new neighbours at a plain wire's spacing (19 M5 spacing misses in
# runs/tile-route-4, section 5). Round 2 leaves them, since taking them up
# there too stopped its route at 5,112 violations (the same, section 6).
if {$rule ne "NULL" && ($narrowed > 0 || ($round == 1 && $changed > 0))} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      dict set touched [$net getName] $net
    }
  }
}

# The signal nets of every marker that the last route left are taken up as
# well, so that the ECO's route gets another try at them. A port's net there
# also loses the tree's double spacing, which a pin on the next track can
# never give: the main route of the tile's rebuild held one M4 spacing
# marker between the clk pin's wire and the rd_addr[31] pin, one track
# away, from its 28th pass on. Sign-off asks for no such rule.
set route_report [expr {$round == 1 ? "$output/5_3_route_drc.rpt" : "$output/5_4_eco_drc.rpt"}]
set marked 0
set relaxed 0
if {[file exists $route_report]} {
  set handle [open $route_report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getNonDefaultRule] ne "NULL" && [llength [$net getBTerms]] > 0} {
        $net setNonDefaultRule NULL
        incr relaxed
      }
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr marked
      }
    }
  }
  close $handle
}
puts "ECO: $marked more nets at the last route's markers, $relaxed ports' nets on the default rule"

# Nets that the last ECO route laid closer to a wide SRAM clock wire than
# its rule's spacing are taken up with every net on that rule, whose route
# then keeps the spacing against them (eco_route.tcl, ndr_spacing.py). A
# probe on tile-route-7's ECO database took up its four climbs and the
# three nets at sign-off's M5 markers, and routed them to 0 violations,
# with no marker at sign-off's routing check.
set ndr_file $output/5_4_eco_ndr.nets
set near 0
if {$round > 1 && [file exists $ndr_file]} {
  set handle [open $ndr_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $ndr_file names $name, which is not a net"
    }
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr near
    }
  }
  close $handle
}
file delete $ndr_file
puts "ECO: $near more nets beside wide rule wires or on their rule"

# The route runs in a session of its own (eco_route.tcl), and only the
# touched nets are taken up: a full reroute of the block took 51 minutes
# and ended at 2 violations (runs/tile-route-3, sections 6 and 7).
set reroute [expr {[dict size $touched] > 0}]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
odb::dbBoolProperty_create $block eco_reroute $reroute
file delete $output/5_4_eco_before.spef $output/5_4_eco_route.retry
write_db $output/5_4_eco_grt.odb
