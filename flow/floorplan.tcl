# ============================================================================
# floorplan.tcl
# Outline, macros and tap cells of one level
# ============================================================================

set netlist $::env(OUTPUT_DIR)/1_synth.v
source flow/platform.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Rails would sit on the die edge without the margin above and below
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {$design eq "sbuf_tile"} {
  # Banks run west from the spine-facing edge, bank 0 nearest the spine. A
  # bank's low SRAM stands west of its channel at MY and the high one east at
  # R0, so both face the channel with their pins. The row stands on an M4
  # track so that the SRAM pins do too.
  set sram_width  16.72
  set sram_height 84.0
  set m4_pitch    [microns [[$tech findLayer M4] getPitch]]
  set core_top    [expr {$die_height - $core_margin}]
  set row_y       [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
  set row_east    [expr {$die_width - $port_strip}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(lo|hi)} [$inst getName] -> bank half]} {
      dict set srams $bank $half [$inst getName]
    }
  }

  foreach bank [lsort -integer [dict keys $srams]] {
    set bank_east [expr {$row_east - $bank * (2 * $sram_width + $bank_channel)}]
    set high_x    [expr {$bank_east - $sram_width}]
    set low_x     [expr {$high_x - $bank_channel - $sram_width}]
    place_macro -macro_name [dict get $srams $bank lo]  -location [list $low_x  $row_y] -orientation MY -exact
    place_macro -macro_name [dict get $srams $bank hi] -location [list $high_x $row_y] -orientation R0 -exact
  }
}

if {$design eq "sbuf_slice"} {
  # The south pair sits on the south band, the north pair one channel above
  # it. West tiles stand at R0 and east tiles at MY, all facing the spine.
  set tile_master  [[$block findInst [lindex $tile_instances 0]] getMaster]
  set tile_width   [microns [$tile_master getWidth]]
  set tile_height  [microns [$tile_master getHeight]]
  set spine_west   [expr {($die_width - $spine_width) / 2 - $tile_width}]
  set spine_east   [expr {($die_width + $spine_width) / 2}]
  set north_y      [expr {$south_band + $tile_height + $tile_channel}]

  foreach {name x y orientation} [list \
      [lindex $tile_instances 0] $spine_west $south_band R0 \
      [lindex $tile_instances 1] $spine_east $south_band MY \
      [lindex $tile_instances 2] $spine_west $north_y    R0 \
      [lindex $tile_instances 3] $spine_east $north_y    MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# ----------------------------------------------------------------------------
# Macro checks
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_errors 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ERROR: macro $name is not fixed"
    incr macro_errors
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "ERROR: macro $name stands at [$inst getOrient]"
    incr macro_errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: macro $name lies outside the core"
    incr macro_errors
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ERROR: macros $name and [$other getName] overlap"
      incr macro_errors
    }
  }
}
if {$macro_errors > 0} {
  error "$macro_errors macro placement errors"
}

# ----------------------------------------------------------------------------
# Tap cells and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut around every macro by the keep-out, which also clears the
# bank channels of rows.
lassign $macro_keepout keepout_x keepout_y
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $keepout_x \
  -halo_width_y   $keepout_y

# ----------------------------------------------------------------------------
# Channel-top rows
# ----------------------------------------------------------------------------

# Each SRAM clock pin stands at the top of its bank channel, 88 um above the
# logic. A wire that long to two clock pins is slow at every corner alike,
# so the SRAMs clock late against the registers at the fast corner. A row
# at the channel's top takes a repeater next to the pins. The rows stand
# here for the power grid to draw their rails; the grid stage takes them out
# again so that placement sees the rows it always had, and the clock tree
# stage puts them back with tap cells at their ends (channel_top_rows).
if {$design eq "sbuf_tile"} {
  set site       [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set top_y      [expr {round(($core_top - [microns $row_height]) * $dbu)}]
  set orient     ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $top_y} {
      set orient [$row getOrient]
      break
    }
  }
  if {$orient eq ""} {
    error "no row at the core's top to take the channel-top rows' orientation from"
  }
  set channel_rows {}
  set clearance  [expr {8 * $site_width}]
  foreach bank [lsort -integer [dict keys $srams]] {
    set west [[[$block findInst [dict get $srams $bank lo]] getBBox] xMax]
    set east [[[$block findInst [dict get $srams $bank hi]] getBBox] xMin]
    set x0   [expr {(($west + $clearance + $site_width - 1) / $site_width) * $site_width}]
    set x1   [expr {(($east - $clearance) / $site_width) * $site_width}]
    set sites [expr {($x1 - $x0) / $site_width}]
    odb::dbRow_create $block channel_top_$bank $site $x0 $top_y $orient HORIZONTAL $sites $site_width
    odb::dbBlockage_create $block $x0 $top_y $x1 [expr {$top_y + $row_height}]
    lappend channel_rows [list channel_top_$bank $x0 $top_y $orient $sites]
    puts [format "Channel-top row of bank %d: %.3f to %.3f um at %.3f um, %s" \
      $bank [microns $x0] [microns $x1] [microns $top_y] $orient]
  }
  odb::dbStringProperty_create $block channel_top_rows $channel_rows
}

report_design_area

write_db $output/2_floorplan.odb
