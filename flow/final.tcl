# ============================================================================
# final.tcl
# Fill, extraction and final views of one level
# ============================================================================

set corners {slow fast}
read_db $::env(OUTPUT_DIR)/5_4_eco.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# SLVT cells sit in rows of their own implant, which take the SLVT twins of
# the fill cells
set fill_masters $fill_cells
foreach cell $fill_cells {
  set twin [regsub {_L$} $cell _SL]
  if {$twin ne $cell && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fill_masters $twin
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set output $::env(OUTPUT_DIR)
write_db      $output/6_final.odb
write_def     $output/6_final.def
write_verilog $output/6_final.v
write_verilog -include_pwr_gnd $output/6_final_pg.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $output/6_final.spef
}
# Port budgets count from the extracted tree's mean arrival, as at sign-off
read_constraints $sdc_func

report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow \
  -fields {slew cap fanout} > $output/6_final.timing
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast \
  -fields {slew cap fanout} >> $output/6_final.timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
