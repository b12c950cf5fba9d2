# ============================================================================
# scan_reorder.tcl
# Scan chains ordered by clock-tree leaf after the tree, then hold repair
# ============================================================================

# The chains are stitched by location before the tree exists, so most hops
# join flip-flops on different leaves of the tree, and each such hop needs
# hold cells for the skew between its leaves. At the slice that was 12,282
# of 15,912 hops and about 11,000 hold cells, in the lane block at the
# spine's east edge, where global route then overflowed (runs/slice-place-5).
# Here each chain keeps its first and last flip-flop, and its inner members
# are grouped by the net at their clock pin: groups follow in the order of
# their first member, members in their old order. Chain lengths and the
# ports stay as the scan stage made them. Hold repair follows, so it sees
# the new hops.

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/4_cts.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc plain_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [string match BUF* $master]}
}
proc leaf {name} {
  [[[ord::get_db_block] findInst $name] findITerm CLK] getNet
}

# ----------------------------------------------------------------------------
# Chains as the scan stage left them
# ----------------------------------------------------------------------------

# Each scan input is traced back through plain buffers to the flip-flop or
# the port that feeds it.
set source   [dict create]
set buffers  [dict create]
set untraced 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set from ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        set from PORT
      }
      break
    }
    set up [$driver getInst]
    if {[scan_flop $up]} {
      set from [$up getName]
      break
    }
    if {![plain_buffer $up]} break
    dict set buffers [$up getName] 1
    set net [[$up findITerm A] getNet]
  }
  if {$from eq ""} {
    incr untraced
    continue
  }
  dict set source [$inst getName] $from
}

set next  [dict create]
set heads {}
dict for {name from} $source {
  if {$from eq "PORT"} {
    lappend heads $name
  } elseif {[dict exists $next $from]} {
    error "scan_reorder: $from feeds two scan inputs"
  } else {
    dict set next $from $name
  }
}

set chains {}
set members 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  lappend chains $chain
  incr members [llength $chain]
}
if {$members != [dict size $source]} {
  error "scan_reorder: [dict size $source] traced scan inputs, $members in chains from ports"
}
puts "Scan reorder: [llength $chains] chains, $members flip-flops, $untraced scan inputs fed from elsewhere"

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

proc cross_leaf {chain} {
  set count 0
  for {set k 1} {$k < [llength $chain]} {incr k} {
    if {[leaf [lindex $chain $k]] ne [leaf [lindex $chain [expr {$k - 1}]]]} {
      incr count
    }
  }
  return $count
}

set before   0
set after    0
set relinked 0
foreach chain $chains {
  incr before [cross_leaf $chain]
  set count [llength $chain]
  if {$count < 4} {
    incr after [cross_leaf $chain]
    continue
  }
  set groups [dict create]
  foreach name [lrange $chain 1 end-1] {
    dict lappend groups [leaf $name] $name
  }
  set order [list [lindex $chain 0]]
  dict for {net names} $groups {
    lappend order {*}$names
  }
  lappend order [lindex $chain end]
  if {[lsort $order] ne [lsort $chain]} {
    error "scan_reorder: a chain lost or gained members"
  }
  incr after [cross_leaf $order]

  for {set k 1} {$k < $count} {incr k} {
    set previous [$block findInst [lindex $order [expr {$k - 1}]]]
    set current  [$block findInst [lindex $order $k]]
    set input    [$current findITerm SI]
    set net      [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr relinked
    }
  }
  # The chain's last flip-flop still drives the scan output
}
puts "Scan reorder: $relinked scan inputs relinked; hops across clock leaves $before before, $after after"

# Buffers of the old scan paths that now drive nothing are removed
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    dict unset buffers $name
    incr removed
    set changed 1
  }
}
puts "Scan reorder: $removed buffers of the old scan paths removed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
set count_before [llength [$block getInsts]]
for {set pass 0} {$pass < $chain_hold_passes} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
}
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
puts "Scan reorder: repair after the new order added [expr {[llength [$block getInsts]] - $count_before}] cells in hold repair"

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
