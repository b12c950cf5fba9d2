# ============================================================================
# sbuf_tile.tcl
# Flow settings of the bank tile
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period      1111
set synth_driver      BUFx2_ASAP7_75t_L
set synth_load        3.9
set blackbox_modules  {}
set blackbox_liberty  [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]

# DFFHQx4 and the negative-edge flops have no scan twin, and the clock gates
# come only from the RTL's own wrapper.
set synth_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*  SDF*  ICG*  DFFHQx4*  DFFLQ*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func          constraints/sbuf_tile.func.sdc
set sdc_shift         constraints/sbuf_tile.shift.sdc

# ----------------------------------------------------------------------------
# Views of this level
# ----------------------------------------------------------------------------

set level_lefs        {}
set level_liberty     {slow {} fast {} typical {}}
set extra_dont_use    {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width is the SRAM row and the port strip, a multiple of 0.432 um so that a
# mirrored copy keeps sites and tracks. Height gives 53% utilization of the
# core from the first synthesis (13,746 um2 of cells and SRAMs as drawn).
set die_width         180.144
set die_height        146.88
set core_margin       1.08
set port_strip        18.384
set bank_channel      7.0
set macro_keepout     {4.32 4.32}

set pin_edges {
  east
  {wr_data* wr_valid* wr_bank* rd_valid* rd_bank* rd_addr*
   clk rst_n scan_en test_mode scan_in* scan_out*
   rdata_valid* rdata_data* alloc_valid* alloc_addr*}
  {M4 M6}
  0.5 110.0
}

# Pins stand in the southern 110 um of the edge, next to the logic region,
# where they need every track of M4 and M6
set pin_track_step    1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set supply_pin_layers {M6}

set core_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4 offset 0.300 options {}}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513 options {}}
}
set core_connects {
  M1 M2 {}
  M2 M5 {}
  M5 M6 {}
}
set macro_connects {
  fakeram_256x128 M4 M5 {}
}


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4
set routing_adjustment 0.25
set layer_adjustments {
  M2 0.30
  M3 0.25
  M4 0.20
  M5 0.15
  M6 0.15
}
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density 0.45
set placement_padding 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains              {clk {0 1 2 3 4 5}}
set scan_sweep               east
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
# The clock port drives one buffer beside it (cts.tcl), so that the
# slice's timing on the tile's view sees a buffer's input at the pin
set clock_entry_buffer     BUFx24_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 50
set hold_margin            8
set eco_hold_margin        8
set late_clock_macros      {fakeram_256x128}
set sram_clock_buffer      BUFx12f_ASAP7_75t_L
set sram_clock_reach       8.0
set sram_clock_lead        20
set sram_clock_trials      8
set sram_clock_widths      {M3 0.09  M4 0.12  M5 0.12  M6 0.16}
set sram_clock_spacing     {M3 0.072 M4 0.072 M5 0.072 M6 0.072}
