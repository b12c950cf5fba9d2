# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

read_db $::env(OUTPUT_DIR)/2_floorplan.odb
source flow/platform.tcl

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

foreach {lower upper cut_pitch} $core_connects {
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro's own supply pins are joined from the straps above it
foreach {cells lower upper cut_pitch} $macro_connects {
  set grid_name [lindex $cells 0]
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -cells $cells \
    -orient {R0 MY} -halo $macro_keepout
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid $grid_name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid_name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# The rails end on the die edge, where pdngen makes pins of them too. Only
# the strap layers stay pins, so the level above sees no rail stubs.
set block [ord::get_db_block]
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
# Supply checks
# ----------------------------------------------------------------------------

check_supplies

write_db $::env(OUTPUT_DIR)/2_pdn.odb
