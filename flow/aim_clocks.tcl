# ============================================================================
# aim_clocks.tcl
# SRAM clocks aimed on the global route
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/5_1_grt.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The routes are read back from the database
global_route -start_incremental
global_route -end_incremental -allow_congestion

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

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

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# The SRAM clock nets climb the bank channels, where placement estimates
# missed their delay by up to 100 ps. Each buffer tries the likeliest taps
# of the ungated tree, each routed and measured.
# Each foot buffer drives its channel-top repeater, which drives the SRAMs.
proc sram_of {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      return [$iterm getInst]
    }
    if {[string match sram_clktop_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [sram_of [$iterm getInst]]
    }
  }
  return ""
}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clkbuf_* [$inst getName]]} {
    set sram [sram_of $inst]
    if {$sram eq ""} {
      error "[$inst getName] reaches no SRAM clock pin"
    }
    lappend sram_buffers $inst $sram
  }
}

if {[llength $sram_buffers] > 0} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
  puts [format "SRAM clocks: target %.1f ps" $target]

  set root [[$block findBTerm clk] getNet]
  set taps {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match sram_clk* [$inst getName]]} continue
    if {![ungated [$output getNet] $root]} continue
    lappend taps [list [$output getNet] [arrival [$inst getName]/Y] $inst]
  }

  # A tap is ranked by its arrival plus the wire to the buffer, at the rate
  # per micron of the buffer's present input wire
  proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
  }
  set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # A buffer's new tap loads the taps upstream of the others, so a second
  # round corrects what the first one moved.
  for {set round 0} {$round < 2} {incr round} {
    foreach {buffer sram} $sram_buffers {
      estimate_parasitics -global_routing
      set input [$buffer findITerm A]
      set clock_pin [$sram getName]/clk
      set best [$input getNet]
      set best_error [expr {abs([arrival $clock_pin] - $target)}]
      set driver [[$best getFirstOutput] getInst]
      set input_arrival [arrival [$buffer getName]/A]
      set rate [expr {max(0.05, ($input_arrival - [arrival [$driver getName]/Y]) / max(5.0, [distance $driver $buffer]))}]
      set wanted [expr {$input_arrival - [arrival $clock_pin] + $target}]
      set ranked [lsort -real -index 0 [lmap tap $taps {
        lassign $tap net tap_arrival tap_driver
        list [expr {abs($tap_arrival + $rate * [distance $tap_driver $buffer] - $wanted)}] $net
      }]]
      foreach candidate [lrange $ranked 0 [expr {$sram_clock_trials - 1}]] {
        global_route -start_incremental
        $input disconnect
        $input connect [lindex $candidate 1]
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        set error [expr {abs([arrival $clock_pin] - $target)}]
        puts [format "SRAM clocks: %s on %s misses by %.1f ps" [$buffer getName] [[lindex $candidate 1] getName] $error]
        if {$error < $best_error} {
          set best_error $error
          set best [lindex $candidate 1]
        }
      }
      global_route -start_incremental
      $input disconnect
      $input connect $best
      global_route -end_incremental -allow_congestion
    }
  }

  estimate_parasitics -global_routing
  # The fast corner's arrivals show whether the SRAMs still clock late
  # against the registers there, which sets hold at the SRAM inputs.
  set early {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    lappend early [get_property $pin arrival_min_rise]
  }
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "SRAM clocks: register clock arrival mean at the fast corner %.1f ps" $early_mean]
  foreach {buffer sram} $sram_buffers {
    set pin [get_pins [$sram getName]/clk]
    puts [format "SRAM clocks: %s at the fast corner %.1f ps, %+.1f ps from the registers' mean" \
      [$sram getName] [get_property $pin arrival_min_rise] \
      [expr {[get_property $pin arrival_min_rise] - $early_mean}]]
  }
  foreach {buffer sram} $sram_buffers {
    set pin [get_pins [$sram getName]/clk]
    puts [format "SRAM clocks: %s at %.1f ps, slew %.1f ps, from %s" [$sram getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
      [[[$buffer findITerm A] getNet] getName]]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow \
  -fields {slew cap fanout} > $::env(OUTPUT_DIR)/5_2_aim.timing
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast \
  -fields {slew cap fanout} >> $::env(OUTPUT_DIR)/5_2_aim.timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUTPUT_DIR)/5_2_aim.odb
