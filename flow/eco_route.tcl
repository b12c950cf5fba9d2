# ============================================================================
# eco_route.tcl
# Detailed route of the ECO stage, in a session of its own, from the
# database and guides that eco.tcl writes
# ============================================================================

set corners {slow fast}
if {![file exists $::env(OUTPUT_DIR)/5_4_eco_grt.odb]} {
  puts "ECO route: no repair in this round"
  exit
}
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

# The router can stop with DRT-1231 (a pin without an access point) on
# nets that the repair did not touch. Their names are then kept in
# 5_4_eco_route.retry and the session ends with status 3; the stage starts
# a new session, which reads the ECO's database again and takes up those
# nets' wires as well, at most six sessions in all. (The slice's ECO route
# in runs/slice-route-3 stopped twice, each time at the scan enable pin of
# a flip-flop that no repair had moved, and its third attempt, made in the
# same session, ended with 10,276 markers that no later pass worked on.)
set retry_file $output/5_4_eco_route.retry
if {[$flag getValue]} {
  set retried {}
  if {[file exists $retry_file]} {
    set handle [open $retry_file]
    set retried [split [string trim [read $handle]] \n]
    close $handle
  }
  foreach line $retried {
    foreach name $line {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: $retry_file names $name, which is not a net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc  $output/5_4_eco_drc.rpt \
      -droute_end_iter 40 \
      -or_seed 1 \
      -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $retried] >= 5 || [llength $pins] == 0} {
      error "eco_route: detailed route failed: $message"
    }
    set freed {}
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: DRT-1231 names $pin, which is not a connected pin"
      }
      lappend freed [[$iterm getNet] getName]
    }
    set handle [open $retry_file a]
    puts $handle [lsort -unique $freed]
    close $handle
    puts "ECO route: attempt [expr {[llength $retried] + 1}] stopped at DRT-1231;\
      the next session takes up the wires of [join $freed {, }] as well"
    exit 3
  }
  file delete $retry_file
} else {
  close [open $output/5_4_eco_drc.rpt w]
}
odb::dbProperty_destroy $flag

check_antennas -report_file $output/5_4_eco_antennas.rpt
global_connect
check_placement -verbose
check_supplies

# The database is written before extraction, which drops the router's patch
# shapes from the wires it reads (see extract.tcl)
file delete $output/5_4_eco_grt.odb
write_db $output/5_4_eco.odb

# The router keeps a non-default rule's spacing only while it routes the
# rule's net, so a net routed here beside a wide SRAM clock wire that stayed
# in place can sit at a plain wire's spacing (tile-route-7: three M5 markers
# at sign-off, none from the router). ndr_spacing.py lists such nets, with
# the nets of their rule, in 5_4_eco_ndr.nets; each counts as a router
# marker, and the next round takes them all up.
set ndr_file $output/5_4_eco_ndr.nets
file delete $ndr_file
puts [exec -ignorestderr openroad -python -exit -no_init flow/ndr_spacing.py $output/5_4_eco.odb $ndr_file]
set handle [open $ndr_file]
set ndr_nets [split [string trim [read $handle]] \n]
close $handle
set near 0
foreach name $ndr_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    incr near
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/5_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $output/5_4_eco.spef
}
# Port budgets count from the extracted tree's mean arrival, as at sign-off
read_constraints $sdc_func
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

# A miss or a router marker left here calls for another round (eco.tcl),
# which reads this extraction and takes up the nets at the markers; the
# markers count the nets that ndr_spacing.py found
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set handle [open $output/5_4_eco_drc.rpt]
set markers [expr {[regexp -all -line {^violation type:} [read $handle]] + $near}]
close $handle
file delete $output/5_4_eco.misses $output/5_4_eco_before.spef
if {$setup < 0 || $hold < 0 || [string match *VIOLATED* $limits] || $markers > 0} {
  set handle [open $output/5_4_eco.misses w]
  puts $handle [format "setup %.1f ps, hold %.1f ps, %d limit misses, %d router markers" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [regexp -all VIOLATED $limits] $markers]
  close $handle
  file rename $output/5_4_eco.spef $output/5_4_eco_before.spef
  puts "ECO route: misses left, see 5_4_eco.misses"
} else {
  file delete $output/5_4_eco.spef
}
