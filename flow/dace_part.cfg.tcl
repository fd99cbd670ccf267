# =====================================================================
# dace_part.cfg.tcl   partition layout settings
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

set die_area        {0.000 0.000 98.928 297.000}
set core_area       {0.864 2.160 98.064 294.840}
set site            asap7sc7p5t
set signal_layers   M2-M6
set clock_layers    M4-M6
set block_lefs      {}
set block_libs_ss   {}
set block_libs_tt   {}
set block_libs_ff   {}

# Instance pattern, master, lower-left corner and orientation. Every
# macro faces its pins (left edge, M4) west toward the logic.
set macro_places {
  {{u_soft_ram0[./]u_macro$}   fakeram_256x128  58.144 210.816  R0}
  {{u_soft_ram1[./]u_macro$}   fakeram_256x128  81.344 210.816  R0}
  {{u_grid_ram[./]u_macro$}    fakeram_256x128  81.344 106.512  R0}
  {{u_est_ram0[./]u_macro$}    fakeram7_64x256  25.084   2.160  R0}
  {{u_est_ram1[./]u_macro$}    fakeram7_64x256  64.814   2.160  R0}
}
set macro_orient    R0

# Rows are cut this far around each macro (x, y), and shorter pieces dropped
set macro_halo      {2.160 1.080}
set row_min_width   6.0

# Narrow channels between macros, kept for wires to the pins that face
# them; the rows there are dropped too, so repair cannot reach them
set channel_blockages {
  {74.864 210.816 81.344 294.840}
  {58.334   2.160 64.814  48.960}
}
set channel_density 0
set fences          {}

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Edge, layer, span and order of every port bit
source $::env(FLOW_DIR)/pins/read_pins.tcl
set pin_source      $::env(FLOW_DIR)/pins/dace_part.pins
set pin_edges       [read_pins $pin_source]
set pin_depth       0.240
set pin_clearance   0.100

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS
set pin_layers      {M6}

# Layer, width, spacing, pitch and offset (um) of each strap pair
set rail_width      0.018
set straps {
  {M5  0.120  0.072  2.700  1.000}
  {M6  0.288  0.096  5.400  1.000}
}
set strap_options(M5) {}
set strap_options(M6) {}

# Lower layer, upper layer and cut pitch of each via connection
set core_connects {
  {M1  M2  {}}
  {M2  M5  {}}
  {M5  M6  {}}
}

# Name, cells, halo, straps and via connections of each macro grid
set macro_grids {
  {sram  {fakeram.*}  {0.5 0.5 0.5 0.5}  {}  {{M4 M5 {}}}}
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

set sdc_variables   {MODE func SCAN_EN_FREE 1 PORT_DRIVERS 1}

# Scan flops and clock gates are placed, so only the rest of the kit's
# list stays barred
set layout_dont_use [lsearch -all -inline -not -regexp $kit_dont_use {^(SDF|ICG)}]

set place_density   0.60
set place_seed      1

# Registers of these ports and partition pins are placed at the pins
set port_register_ports {}
set port_register_pins {}
set port_register_depth 2.0
set port_register_limit 4

# Registers of units that serve a group of ports, placed at its middle
set unit_anchors {}
set setup_margin    0
set utilization_limit 57

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

set scan_stitch       $::env(FLOW_DIR)/scan_stitch.tcl
set scan_chain_count  12
set scan_chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_chain_limit  1000
set scan_chain_by_gate 0
set keep_flops        {}
set sync_first_stages {}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# Clock wires are estimated on their own layer rather than the
# platform's average, which is nearly three times as resistive.
set clock_wire_layer     M5
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_max_skew         30

# Sign-off holds port registers within 55 ps of the mean clock arrival,
# so the tree spends no skew on timing.
set cts_useful_skew      0
set cts_max_slew         50
set cts_cluster_size     30
set cts_cluster_diameter 40
set sram_masters         {^fakeram}
set sram_clock_pin       clk
set sram_clock_buffer    BUFx12f_ASAP7_75t_L

# Hold inside a partition reads a few ps worse in flat timing of the
# top than alone, so the partition keeps that much more in hand.
set hold_margin          8

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

set route_adjustments    {}
set antenna_diode        {}
set antenna_margin       10

# ---------------------------------------------------------------------
# Repair on the routed layout
# ---------------------------------------------------------------------

set eco_setup_margin     10
set eco_hold_margin      6

# ---------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------

# Each implant needs its own fillers, and the decap cells keep the
# count of fill instances down.
set fill_cells {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
