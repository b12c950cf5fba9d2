# ============================================================================
# clock_blocks.tcl
# Balanced register tree and spine trunk to hardened blocks
# ============================================================================

# Clock pins of the hardened blocks, taken off before the tree is built
proc take_block_clocks {cells} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $cells} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      lappend taken $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  return $taken
}

# Register clock pins of one clock, from the database pin to its arrival
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Output net of a tree buffer or clock gate, or NULL for a sink
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Least delay that can be added in front of a load without taking any
# register below it past the target
proc load_margin {iterm target arrivals} {
  if {[dict exists $arrivals $iterm]} {
    return [expr {$target - [dict get $arrivals $iterm]}]
  }
  set net [tree_output $iterm]
  if {$net eq "NULL"} {
    return 1e9
  }
  set margin 1e9
  foreach load [clock_loads $net] {
    set margin [expr {min($margin, [load_margin $load $target $arrivals])}]
  }
  return $margin
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# The last buffer of a chain drives the loads, so a group of registers gets
# the tree's leaf buffer there to keep the clock's slew.
proc insert_chain {iterms count cell} {
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  for {set index 0} {$index < $count} {incr index} {
    set master $cell
    if {$index == $count - 1 && [llength $iterms] > 1} {
      set master $::clock_balance_leaf
    }
    # Nets never share a buffer's name. Such a net is read back from SPEF
    # as the buffer's pin (STA-1652), and Yosys refuses the netlist
    # (runs/slice-route-2).
    insert_buffer -load_pins $pins -buffer_cell $master -location [centre $iterms] \
      -buffer_name clkdelay -net_name clkdelay_net
  }
  return $count
}

# The tree builder gives every branch behind a clock gate the depth of the
# gate and its own tree, so the free registers arrive earlier. Going down
# from the root one level a round, each group of loads that can take at
# least one buffer's delay without passing the target gets a chain of
# buffers in front of it, as high in the tree as the margins allow.
proc balance_registers {clock cell step percentile} {
  set root [[[ord::get_db_block] findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
  set arrivals [register_arrivals $clock]
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {int([llength $sorted] * $percentile / 100)}]]
  puts [format "Clock %s: registers from %.1f to %.1f ps, target %.1f ps" \
    $clock [lindex $sorted 0] [lindex $sorted end] $target]

  # A second pass takes up what the first left short
  set inserted 0
  foreach pass {1 2} {
    set frontier [list $root]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        set groups {}
        foreach load [clock_loads $net] {
          set count [expr {int([load_margin $load $target $arrivals] / $step)}]
          if {$count >= 1} {
            dict lappend groups $count $load
          }
          set output [tree_output $load]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
        dict for {count loads} $groups {
          incr inserted [insert_chain $loads $count $cell]
        }
      }
      estimate_parasitics -placement
      set arrivals [register_arrivals $clock]
      set frontier $next
    }
  }

  set sorted [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts [format "Clock %s: %d delay buffers, registers from %.1f to %.1f ps, mean %.1f ps" \
    $clock $inserted [lindex $sorted 0] [lindex $sorted end] $mean]
  return $mean
}

# Each block's clock pin gets a driver of its own beside it, fed from a
# trunk of buffers that climbs the spine from the clock port to each row of
# pins; each driver is fed from the trunk through as many delay buffers as
# bring its pin to the registers' mean less the block's insertion delay.
# A block's timing view holds its clock tree as one figure, taken with an
# ideal edge at its clock pin. With one driver at the spine's centre for
# both blocks of a row, the west tiles' pins read 89 ps of slew at FF, and
# flat timing found hold at a north-west tile's input registers 15.9 ps
# worse than the slice's own timing on the view (runs/slice-route-4,
# section 9).
proc drive_block_clocks {taken mean trunk_cell driver_cell delay_cell step} {
  set block [ord::get_db_block]
  set insertions [block_insertion]
  set rows {}
  foreach {iterm net} $taken {
    lassign [$iterm getAvgXY] found x y
    dict lappend rows $y $iterm
    set root $net
  }

  # The trunk starts beside the clock port, on the die's south edge
  set x_spine [lindex [centre [concat {*}[dict values $rows]]] 0]
  set trunk_x [expr {[[[lindex [$root getBTerms] 0] getBBox] xCenter] / $::dbu}]
  set trunk_y 4.0
  set driver_width [expr {[[[ord::get_db] findMaster $driver_cell] getWidth] / double($::dbu)}]

  set feed $root
  set drivers {}
  set count 0
  set row 0
  foreach y [lsort -integer [dict keys $rows]] {
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clktrunk_$row]
    set trunk_net [odb::dbNet_create $block clktrunk_net_$row]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $feed
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation [expr {round($trunk_x * $::dbu)}] [expr {round($trunk_y * $::dbu)}]
    $trunk setPlacementStatus PLACED

    # A driver stands 2 um off its pin, on the spine's side
    foreach iterm [dict get $rows $y] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pin_x [expr {double($pin_x) / $::dbu}]
      set x [expr {$pin_x < $x_spine ? $pin_x + 2.0 : $pin_x - 2.0 - $driver_width}]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] clkblock_$count]
      set driver_net [odb::dbNet_create $block clkblock_net_$count]
      $driver_net setSigType CLOCK
      [$driver findITerm A] connect $trunk_net
      [$driver findITerm Y] connect $driver_net
      $iterm connect $driver_net
      $driver setLocation [expr {round($x * $::dbu)}] $pin_y
      $driver setPlacementStatus PLACED
      lappend drivers $driver [list $iterm]
      incr count
    }

    set feed $trunk_net
    set trunk_x $x_spine
    set trunk_y [expr {double($y) / $::dbu}]
    incr row
  }

  foreach {iterm net} $taken {
    unset_clock_latency [sta_pin $iterm]
  }

  # Delay ahead of each driver, twice, the second round on measured arrivals
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach {driver pins} $drivers {
      set cell [[[lindex $pins 0] getInst] getMaster]
      set wanted [expr {$mean - [dict get $insertions [$cell getName]]}]
      set arrival [get_property [sta_pin [lindex $pins 0]] arrival_max_rise]
      set added [expr {int(round(($wanted - $arrival) / $step))}]
      if {$added > 0} {
        insert_chain [list [$driver findITerm A]] $added $delay_cell
      }
    }
  }

  estimate_parasitics -placement
  foreach {driver pins} $drivers {
    foreach iterm $pins {
      set name [[$iterm getInst] getName]
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      set insertion [dict get $insertions [[[$iterm getInst] getMaster] getName]]
      puts [format "Block clock: %s at %.1f ps, registers inside at %.1f ps, %+.1f ps from the top's mean" \
        $name $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
  }
}
