# ============================================================================
# detail_route.tcl
# Detailed route of one level
# ============================================================================

read_db $::env(OUTPUT_DIR)/5_2_aim.odb
source flow/platform.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# The router's seed is fixed, so that a rerun at the same thread count
# repeats exactly. It stops after 40 passes, and the ECO stage takes up the
# nets of any marker left: the tile's rebuild held one marker from its 28th
# pass and then hung in its 55th, and slice-route-2 held its last 8 from
# the 14th.
detailed_route \
  -output_drc  $::env(OUTPUT_DIR)/5_3_route_drc.rpt \
  -output_maze $::env(OUTPUT_DIR)/5_3_maze.log \
  -droute_end_iter 40 \
  -or_seed 1 \
  -verbose 1

check_antennas -report_file $::env(OUTPUT_DIR)/5_3_antennas.rpt

write_db $::env(OUTPUT_DIR)/5_3_route.odb
