# ============================================================================
# sbuf_slice.tcl
# Flow settings of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period      1111
set synth_driver      BUFx2_ASAP7_75t_L
set synth_load        3.9
set blackbox_modules  {sbuf_tile}
set blackbox_liberty  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]

# DFFHQx4 and the negative-edge flops have no scan twin, and the clock gates
# come only from the RTL's own wrapper.
set synth_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*  SDF*  ICG*  DFFHQx4*  DFFLQ*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func          constraints/sbuf_slice.func.sdc
set sdc_shift         constraints/sbuf_slice.shift.sdc

# ----------------------------------------------------------------------------
# Views of this level
# ----------------------------------------------------------------------------

set tile_views        build/sbuf_tile/views
set level_lefs        [list $tile_views/sbuf_tile.lef]
set level_liberty     [list slow    [list $tile_views/sbuf_tile_slow.lib] \
                            fast    [list $tile_views/sbuf_tile_fast.lib] \
                            typical [list $tile_views/sbuf_tile_typical.lib]]
set extra_dont_use    {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two tile widths and the spine, and two tile heights over the south band
# with one channel. Tiles stand on multiples of 8.64 um in y, the north pair
# flush with the core, and the spine keeps mirrored tiles on the tracks of
# every layer.
set die_width         430.272
set die_height        346.68
set core_margin       1.08
set spine_width       69.984
set south_band        43.2
set tile_channel      8.64
set tile_instances    {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set macro_keepout     {1.08 4.32}

set pin_edges {
  south
  {ig0_data* ig0_tag* ig0_valid ig0_credit eg0_data* eg0_valid
   ig1_data* ig1_tag* ig1_valid ig1_credit eg1_data* eg1_valid
   clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out*
   ig2_data* ig2_tag* ig2_valid ig2_credit eg2_data* eg2_valid
   ig3_data* ig3_tag* ig3_valid ig3_credit eg3_data* eg3_valid
   rd0_* rd1_* rd2_* rd3_* pr0_* pr1_* pr2_* pr3_*}
  {M5 M7}
  1.0 429.27
  north
  {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  {M5 M7}
  190.0 240.27
}
set pin_track_step    2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 serves the top's own rows and stops at the tiles. M8 and M9 carry VDD
# and VSS interleaved at 5.4 um over the whole slice, with M9 placed so that
# each bump's pad covers three straps of its own rail. M8 reaches down to
# the top's M5 straps, and over the tiles to M7 pairs that cross the tiles'
# M6 straps, so no via stack over a tile crosses a strap of the other rail.
# The M5 to M8 stacks keep six cut rows, which holds their M6 and M7 pads
# under the deck's 0.64 um maximum width (M6.W.2, M7.W.2); with a stack
# across the full 2.0 um of M8 they were 1.93 um tall. Cut pitches keep the
# vias at the deck's spacing.
# The analysis of static drop ties each of a tile's M6 straps at its centre,
# so every M7 pair stands astride a tile's centre line (x = 90.072 um in the
# tile), one pair every 10.8 um from there.
# The M5 offset puts the spine's edges (x = 180.144 and 250.128 um) halfway
# between two pairs: at offset 1.5 a pair with its M2-M5 via stacks at every
# row stood on each edge, and the one at the east edge overflowed the south
# band's crossing into the spine (runs/slice-place-4 section 2).
set rail_width        0.018
set supply_pin_layers {M9}

set core_straps {
  M5 {width 0.216 spacing 0.072 pitch 5.4  offset 4.200 options {}}
  M8 {width 1.7   spacing 1.0   pitch 5.4  offset 4.000 options {}}
  M9 {width 1.7   spacing 1.0   pitch 5.4  offset 3.536 options {-starts_with GROUND}}
}
set core_connects {
  M1 M2 {}
  M2 M5 {}
  M5 M8 0.078
  M8 M9 0.114
}
set connect_rows {
  {M5 M8} 6
}
set macro_connects {
  sbuf_tile M6 M7 {0.34 0.08}
  sbuf_tile M7 M8 0.114
  sbuf_tile M8 M9 0.114
}
set macro_straps {
  sbuf_tile {
    M7 {width 0.544 spacing 0.4 pitch 10.8 offset 3.200}
    M8 {width 1.7   spacing 1.0 pitch 5.4  offset 4.000}
  }
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# A tile draws its logic's 24.3 mW at the typical corner with the cell data
# toggling in half the cycles, and its eight SRAMs at 4 mW each.
set ir_supply         0.70
set ir_budget         2.5
set ir_input_activity 0.5
set ir_macro_power    {sbuf_tile 0.0563}
set ir_pin_piece      5.4
set ir_source_size    0.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4
set routing_adjustment 0.25
# The tile's set, with which the tile routes clean, in place of 0.25 on
# every layer: with 0.25, global route overflowed only horizontally, in the
# south band at the spine's east edge (x = 240 to 260 um), at 38% of the
# capacity used over the whole level (runs/slice-place-5).
set layer_adjustments {
  M2 0.30
  M3 0.25
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density 0.60
set placement_padding 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 27 to 50 belong to the tiles and pass through them
set scan_chains              {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25} ring_clk {26}}
set scan_sweep               south
set scan_band                10.0
set synchronizer_first_stage *.meta_reg

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffers             1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 50
# Hold repair waits for the chains to be ordered by clock-tree leaf
# (scan_reorder.tcl, in the tree's stage), so the tree's own step repairs
# none. Its margin is the tile's. Scratch probes that reordered the chains
# after a tree stage with its own hold repair (15 ps) added 7,332 more hold
# cells at 15 ps and 623 at 6 ps, and global route overflowed by 108 and 39
# edges (runs/slice-place-5); with all hold repair after the reorder at
# 8 ps, the stage added 4,250 in all and global route had no overflow
# (runs/slice-route-1). The ECO stage repairs hold again on extracted wires.
set hold_margin            8
set hold_passes            0
set chain_hold_passes      2
# The ECO's hold margin is 5 ps: sign-off read the tile's hold within
# 0.2 ps of the flow (runs/tile-route-4), and at 10 ps the slice's ECO
# added 2,956 hold cells (runs/slice-route-2)
set eco_hold_margin        5
# Two ECO rounds at the slice; the second runs only where the first leaves
# a miss after its route. With one round, slice-route-4 kept an input path
# at -4.0 ps after the ECO's route, and two clock nets whose drivers the ECO
# had sized up still held pins over the slew limit (runs/slice-route-4,
# section 8). In slice-eco-1 the first round's route left a scan output
# path at -6.4 ps and 8 clock pins over the limit, which its second round
# repaired before its route. An ECO route there took 51 minutes at 14
# threads.
set eco_rounds             2
# Clock slew target at SS for the ECO. The six clock pins over sign-off's
# 60 ps at TT in slice-route-2 read 75.4 to 92.4 ps at SS, and the next one
# 73.9 ps. On slice-route-4, a pin at 60.3 ps at TT read 70.7 ps at SS
# behind its driver, and pins at 63.4 to 74.1 ps at TT read 69.7 to 79.3 ps
# along their wire (runs/slice-route-4, section 8), so the target is 66 ps.
set eco_clock_slew         66
# Setup margin of the ECO's repair: on slice-route-4 the repair left an
# input path at +3.5 ps, which read -4.0 ps after the ECO's route and
# -5.1 ps at sign-off. At 12 ps, those paths read +9.9 ps and more after
# the route in slice-eco-1.
set eco_setup_margin       12
set hold_cells             {HB*xp67_ASAP7_75t_L}
set late_clock_macros      {}
set clock_tree_options     {-no_insertion_delay}

# Tiles take their clock from a trunk up the spine, and free branches of the
# register tree are delayed to meet the gated ones.
set block_clock_cells        {sbuf_tile}
set block_clock_trunk        BUFx24_ASAP7_75t_L
set block_clock_driver       BUFx12f_ASAP7_75t_L
set clock_balance_buffer     BUFx2_ASAP7_75t_L
set clock_balance_leaf       BUFx8_ASAP7_75t_L
set clock_balance_step       20
set clock_balance_percentile 90
set sram_clock_buffer      BUFx12f_ASAP7_75t_L
set sram_clock_reach       8.0
set sram_clock_lead        20
set sram_clock_trials      8
