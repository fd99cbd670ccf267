# =====================================================================
# dace_top.cfg.tcl   top layout settings
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

set die_area        {0.000 0.000 495.072 659.880}
set core_area       {0.864 1.080 494.208 658.800}
set site            asap7sc7p5t
set signal_layers   M2-M7
set clock_layers    M4-M7
set block_lefs      [list $::env(PART_DIR)/abstract/dace_part.lef]
set block_libs_ss   [list $::env(PART_DIR)/abstract/dace_part_SS.lib]
set block_libs_tt   [list $::env(PART_DIR)/abstract/dace_part_TT.lib]
set block_libs_ff   [list $::env(PART_DIR)/abstract/dace_part_FF.lib]

# Partitions in two rows of four, carrier 0 north and carrier 1 south,
# antennas west to east. Origins sit on 0.432 um in x and 0.192 um in
# y, so the partitions' pins fall on the top's tracks.
set macro_places {
  {{^u_part0$}  dace_part   25.920 326.784  R0}
  {{^u_part1$}  dace_part  134.784 326.784  R0}
  {{^u_part2$}  dace_part  243.648 326.784  R0}
  {{^u_part3$}  dace_part  352.512 326.784  R0}
  {{^u_part4$}  dace_part   25.920  19.968  R0}
  {{^u_part5$}  dace_part  134.784  19.968  R0}
  {{^u_part6$}  dace_part  243.648  19.968  R0}
  {{^u_part7$}  dace_part  352.512  19.968  R0}
}
set macro_orient    R0

set macro_halo      {1.080 1.080}
set row_min_width   6.0

# Channels between partitions carry wires and repeaters. Their soft
# blockages steer the placer's first spread only; a partial blockage
# left the legalizer unable to keep the taps in their rows.
set channel_blockages {
  {124.848  19.968 134.784 623.784}
  {233.712  19.968 243.648 623.784}
  {342.576  19.968 352.512 623.784}
  { 25.920 316.968 451.440 326.784}
}
set channel_density 0

# Fences kept the port registers in the west and east bands but tripled
# the congestion there, so the placer is left free.
set fences          {}

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Edge, layer, span and order of every port bit
source $::env(FLOW_DIR)/pins/read_pins.tcl
set pin_source      $::env(FLOW_DIR)/pins/dace_top.pins
set pin_edges       [read_pins $pin_source]
set pin_depth       0.240
set pin_clearance   0.100

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS
set pin_layers      {M9}

# M5 and M6 serve the bands, M7 to M9 the whole die. The M9 pitch is a
# sixteenth of the partitions' column pitch (108.864 um), so a VSS and
# VDD pair stands over the middle of each channel between the columns,
# and two or three straps of each net lie under every bump's pad. Each
# M9 strap has an M7 strap under it, so that the bands' and partitions'
# M6 reach M9 through single vias on each layer: stacked vias from M6 to
# M9 leave M7 landings wider than the deck's 0.64 um. M8 runs unbroken
# over the partitions and joins the bands and channels to the M9 straps
# that carry bumps.
set rail_width      0.018
set straps {
  {M5  0.120  0.072   5.400  1.000}
  {M6  0.288  0.096   5.400  1.000}
  {M7  0.544  2.656  13.608  5.408}
  {M8  1.600  3.800  10.800  3.892}
  {M9  1.600  1.600   6.804  4.880}
}
set strap_options(M5) {}
set strap_options(M6) {}
set strap_options(M7) {}
set strap_options(M8) {}
set strap_options(M9) {}

# Cut pitches that keep the deck's V6 spacing of 45 nm and the V8 cut
# arrays of the kit
set core_connects {
  {M1  M2  {}}
  {M2  M5  {}}
  {M5  M6  {}}
  {M6  M7  {0.340 0.080}}
  {M7  M8  {}}
  {M8  M9  {0.114 0.114}}
}

# Each partition's M6 supply pins meet the M7 straps that cross them.
# The bands' M6 straps stop 1.08 um short of a partition's west and east
# edges, where its M4 and M6 signal pins stand.
set macro_grids {
  {partition  {dace_part}  {1.08 0 1.08 0}
   {}
   {{M6 M7 {0.340 0.080}}}}
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

set sdc_variables   {MODE func SCAN_EN_FREE 1 PORT_DRIVERS 1}
set layout_dont_use [lsearch -all -inline -not -regexp $kit_dont_use {^(SDF|ICG)}]

set place_density   0.60
set place_seed      1

# Registers of these ports and partition pins are placed at the pins.
# The registers that feed each partition's soft-symbol and broadcast pins
# stand in the north band above those pins, so that their wires drop to
# the south row over the north row. The registers that take the outputs of
# the north row's three western partitions stand in the north-east corner,
# so that those outputs cross to the east in the north band and the
# channel between the rows is left to the drops.
set port_register_ports {grid_in_* soft_in_*}
set port_register_pins {
  {u_part*/cfg_*        pin}
  {u_part*/grid_in_valid pin}
  {u_part*/grid_in_sop  pin}
  {u_part*/grid_in_pass* pin}
  {u_part*/soft_in_*    north}
  {u_part*/bcast_*      north}
  {u_part0/grid_out_*   northeast}
  {u_part0/est_out_*    northeast}
  {u_part1/grid_out_*   northeast}
  {u_part1/est_out_*    northeast}
  {u_part2/grid_out_*   northeast}
  {u_part2/est_out_*    northeast}
}
set port_register_depth 2.0
set port_register_limit 4

# Registers of units that serve a group of ports, placed at its middle
set unit_anchors {
  {^u_cfg_bus[./](?!g_part)}     {apb_*}
  {^u_cfg_cdc[./]}               {apb_*}
  {^u_apb_regs[./]}              {apb_*}
  {^u_inv_bcast[./]status_}      {apb_*}
}
set setup_margin    0
set utilization_limit 88

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

set scan_stitch       $::env(FLOW_DIR)/scan_stitch.tcl
set scan_chain_count  14
set scan_chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11 12} pclk {13}}
set scan_chain_limit  1000
set scan_chain_by_gate 1
set keep_flops        {{^u_core_reset[./]} {^u_apb_reset[./]}}
set sync_first_stages {{^u_cfg_cdc[./]u_\w+_sync[./]stage1}}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# Clock wires are estimated at about the resistance of the designed
# nets' 0.160 um wires on M6 and M7, rather than the platform's average,
# which is 15 times as resistive. The leaf nets read fast by it, which
# the balance on extracted wires after routing makes good.
set clock_wire_layer     M6
set clock_wire_rc        {3.5e-03 1.9e-01}
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_max_skew         30

# Sign-off holds port registers within 55 ps of the mean clock arrival,
# so the tree spends no skew on timing.
set cts_useful_skew      0
set cts_max_slew         50
set cts_cluster_size     30
set cts_cluster_diameter 40
# Designed distribution of clk: trunk, spine, ribs and taps
set clock_distribution_clock clk
set clock_other_nets     {pclk}
set clock_partition_master dace_part
set clock_partition_pin  clk
set clock_gate_masters   {^ICG}
set clock_gate_input     CLK
set clock_gate_output    GCLK
set clock_gate_large_sinks 1000
set clock_gate_large_cell  ICGx2_ASAP7_75t_R
set clock_trunk_cell     BUFx16f_ASAP7_75t_L
set clock_rib_cell       BUFx16f_ASAP7_75t_L
set clock_tap_cell       BUFx12f_ASAP7_75t_L
set clock_trunk_pitch    112
set clock_band_pitch     110
set clock_gate_tie       5.0
set clock_rib_pitch      95
set clock_ndr_width      {M6:M7 0.160}
set clock_ndr_spacing    {M6:M7 0.064}
set clock_route_layers   M6-M7

# A partition counts as its clock pin plus this late insertion delay at
# SS. Its own tree takes 203.7 ps to the mean of its registers (213.9 ps
# late), but the flat report put the partitions' registers 7 to 11 ps
# after the top's with that figure, since the top's session sees the pin
# through the partition's timing view alone. The figure is set so that
# both land together.
set clock_partition_insertion 220.0

# The pads delay the early groups by up to 290 ps at SS, and they toggle
# every cycle. The kit's delay cell HB3xp67 takes 46 ps at SS in a chain
# (61 ps in front of a tap) and draws about a sixth of the power per ps
# of delay of BUFx3, which takes 16 ps. Its delay scales from SS to FF as
# the buffers' does (1.84 against 1.77 in a chain of each), so a group
# padded at SS lands within a few ps of the buffers' arrival at FF.
# Whole pads are one LVT HB3xp67 each, added to a group early by more
# than the threshold, and two at the least to a group early by more than
# the pair floor. The trim sizes the last pads from BUFx2 to HB4xp67 in
# both flavours: in front of a tap a pad then takes 22 to 99 ps at SS,
# and a group may stand up to 48 ps late with one pad and 28 ps more for
# each further pad (the trim's reach). The sizes of one flavour differ
# by 13 to 15 ps, which pairs of them cannot split; the RVT cells' delays
# fall between the LVT cells' and give pairs a step of a few ps. The RVT
# delay cells scale from SS to FF by about 2.0, so a trimmed pad of
# 50 ps moves about 2 ps against the LVT tree at FF.
set clock_pad_cell       HB3xp67_ASAP7_75t_L
set clock_pad_step       48
set clock_pad_threshold  12
set clock_pad_pair_floor 34
set clock_trim_reach     {48 28}
set clock_pad_limit      16
set clock_balance_rounds 4
set clock_port_offset    0.0
set clock_trim_depth     3
set clock_pad_sizes      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                          HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold is repaired once, on the extracted wires of the routed layout
set tree_hold_repair     0
set route_hold_repair    0
set sram_masters         {^fakeram}
set sram_clock_pin       clk
set sram_clock_buffer    BUFx12f_ASAP7_75t_L
set hold_margin          5

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

set route_adjustments    {}
set antenna_diode        {}
set antenna_margin       10

# ---------------------------------------------------------------------
# Repair on the routed layout
# ---------------------------------------------------------------------

# The routed top is extracted by OpenRCX with the kit's rules, as at
# sign-off. The layout tool's own extraction reads the designed clock
# nets' 0.160 um wires at their width, and the kit's rules hold only the
# layers' 0.032 um width, so sign-off read those wires three times as
# resistive: its clock arrivals came up to 50 ps later at FF, and hold
# between groups behind different clock gates 13 to 25 ps worse, than the
# layout tool's extraction did (runs t50, t51; record Top clock
# distribution, section 8). On OpenRCX's extraction, the timer reads
# sign-off's slack within 0.1 ps.
set routed_extraction    openrcx

# Setup is repaired to 10 ps on the routed top, for the fill and the
# router's last changes; 40 ps were kept while the two extractions
# disagreed.
set eco_setup_margin     10

# The scan outputs are repaired against a budget 20 ps tighter, since the
# flat timing's reference register shares less of the clock path with
# the partitions' scan flops (eco.tcl).
set eco_scan_out_margin  20

# Hold is repaired to 4 ps, and the last route is checked once more:
# under 3 ps, or with a pin over a slew or capacitance limit (one pin at
# 201.9 ps against 200 ps in run t57), it is repaired again, at most twice.
# On OpenRCX's extraction the timer reads sign-off's hold within 0.1 ps;
# a margin of 6 ps ended at +10.3 ps at sign-off with 4,710 hold buffers
# (run t63), over the release's 4,500.
set eco_hold_margin      4
set eco_hold_floor       3
set eco_hold_rounds      2

# Hold repair may use the kit's delay cells, which the bar on its narrow
# cells keeps out of every other step. At FF the largest takes 34 ps for
# 0.102 um2, where BUFx2 takes 13 ps for 0.073 um2, so an end that needs
# 30 ps takes one cell in place of two or three.
set eco_hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# After the repairs, data-path cells in LVT whose outputs keep slack are
# given their RVT twins (eco.tcl), in steps of 80 to 25 ps of setup slack
# at SS, each swap keeping at least 15 ps, 5 ps over the setup margin.
set eco_vt_from          {_ASAP7_75t_L$}
set eco_vt_to            _ASAP7_75t_R
set eco_vt_steps         {80 60 45 35 25}
set eco_vt_floor         15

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
