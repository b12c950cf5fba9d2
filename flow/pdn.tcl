# ============================================================================
# pdn.tcl
# Power grid and pins of one level
# ============================================================================

read_db $::env(OUTPUT_DIR)/2_floorplan.odb
source flow/platform.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins

foreach {layer strap} $core_straps {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset] \
    {*}[dict get $strap options]
}

# A stack can be held to a number of cut rows, which bounds the height of
# its pads on the layers between
foreach {lower upper cut_pitch} $core_connects {
  set options {}
  if {$cut_pitch ne {}} {
    lappend options -cut_pitch $cut_pitch
  }
  if {[info exists connect_rows] && [dict exists $connect_rows "$lower $upper"]} {
    lappend options -max_rows [dict get $connect_rows "$lower $upper"]
  }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro's own supply pins are joined from the straps above it
# The tile's rows are already cut around its SRAMs by the tap cells' keep-out,
# so a halo here would only keep the rails off the channel-top rows (see the
# floorplan), which then have no strap to connect to. Without it the tile's
# grid differs from the one with it only by those rows' rails, their vias
# and the channel straps that now reach them.
set macro_grid_halo [expr {$design eq "sbuf_tile" ? {0 0} : $macro_keepout}]

# A level may also lay straps of its own over a macro, in the macro's grid
set macro_grids {}
foreach {cells lower upper cut_pitch} $macro_connects {
  set grid_name [lindex $cells 0]
  if {$grid_name ni $macro_grids} {
    lappend macro_grids $grid_name
    define_pdn_grid -name $grid_name -voltage_domains CORE -macro -cells $cells \
      -orient {R0 MY} -halo $macro_grid_halo
    if {[info exists macro_straps] && [dict exists $macro_straps $grid_name]} {
      foreach {layer strap} [dict get $macro_straps $grid_name] {
        add_pdn_stripe -grid $grid_name -layer $layer \
          -width   [dict get $strap width] \
          -spacing [dict get $strap spacing] \
          -pitch   [dict get $strap pitch] \
          -offset  [dict get $strap offset]
      }
    }
  }
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid $grid_name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid_name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# The channel-top rows leave with their rails drawn (floorplan)
foreach row [$block getRows] {
  if {[string match channel_top_* [$row getName]]} {
    odb::dbRow_destroy $row
  }
}

# The rails end on the die edge, where pdngen makes pins of them too. Only
# the strap layers stay pins, so the level above sees no rail stubs.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $supply_pin_layers} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set strap_pin [odb::dbBPin_create $bterm]
    foreach box $kept {
      odb::dbBox_create $strap_pin {*}$box
    }
    $strap_pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed once the grid stands, so that they keep clear of its
# straps. Slots lie on every track or every other track of each pin layer,
# and a pin on a track stays on one when the level is mirrored.
proc pin_slots {layer_name low high} {
  global pin_track_step
  set layer  [$::tech findLayer $layer_name]
  set grid   [$::block findTrackGrid $layer]
  set slots  {}
  set is_horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$is_horizontal ? [$grid getGridY] : [$grid getGridX]}]
  foreach position $tracks {
    set position [microns $position]
    if {$position < $low || $position > $high} continue
    if {[llength $slots] > 0 && $position - [lindex $slots end] < ($pin_track_step - 0.1) * [microns [$layer getPitch]]} continue
    set blocked 0
    foreach {strap_low strap_high} [dict get $::strap_windows $layer_name] {
      if {$position > $strap_low && $position < $strap_high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend slots $position
    }
  }
  return $slots
}

proc ordered_pins {groups} {
  set names {}
  foreach group $groups {
    set bits [get_ports $group]
    set sorted [lsort -dictionary [lmap bit $bits {get_full_name $bit}]]
    lappend names {*}$sorted
  }
  return $names
}

# Supply straps on the pin layers as built, with clearance: the spacing
# that the layer's table asks beside a strap of that width, plus half a
# pin. A plain 0.08 um from the strap to the pin's centre left 0.064 um
# where 0.072 is asked, and the slice's router drew its wires to those pins
# 8 spacing misses beside the straps (runs/slice-route-1).
set strap_windows [dict create M4 {} M5 {} M6 {} M7 {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {![dict exists $strap_windows [$layer getName]]} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      set strap_width [expr {min([$box getDX], [$box getDY])}]
      set strap_length [expr {max([$box getDX], [$box getDY])}]
      set clearance [expr {[microns [$layer getSpacing $strap_width $strap_length]] +
                           [microns [$layer getWidth]] / 2.0}]
      dict lappend strap_windows [$layer getName] \
        [expr {[microns $low] - $clearance}] [expr {[microns $high] + $clearance}]
    }
  }
}

foreach {edge groups layers low high} $pin_edges {
  set names [ordered_pins $groups]
  set slots {}
  foreach layer_name $layers {
    foreach position [pin_slots $layer_name $low $high] {
      lappend slots [list $position $layer_name]
    }
  }

  # Side edges list their pins from north to south, the others from west
  # to east.
  set slots [lsort -real -index 0 $slots]
  if {$edge in {east west}} {
    set slots [lreverse $slots]
  }
  if {[llength $slots] < [llength $names]} {
    error "$edge edge holds [llength $slots] pin slots for [llength $names] pins"
  }

  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slots [expr {int($index * [llength $slots] / $count)}]]
    lassign $slot position layer_name
    set width [microns [[$tech findLayer $layer_name] getWidth]]
    switch $edge {
      east  { set location [list $die_width $position]; set size [list 0.24 $width] }
      west  { set location [list 0 $position];          set size [list 0.24 $width] }
      south { set location [list $position 0];          set size [list $width 0.24] }
      north { set location [list $position $die_height]; set size [list $width 0.24] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name \
      -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

check_supplies

write_db $::env(OUTPUT_DIR)/2_pdn.odb
