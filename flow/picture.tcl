# ============================================================================
# picture.tcl
# Layout picture of a placed or routed level
# ============================================================================

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(OUTPUT_DIR)/$stage.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
# A window in microns, "x0 y0 x1 y1", instead of the whole level
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $stage}]

# Cells, macros and pins without the supply grid
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible [expr {$stage ne "3_place"}]
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 1000 $::env(OUTPUT_DIR)/$name.png

exit
