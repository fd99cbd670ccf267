.. =====================================================================
.. floorplan.rst   floorplan, power grid and clock structure
.. =====================================================================

==========================================
Antigorite-DACE floorplan
==========================================

1 Partition
===========

1.1 Data flow and outline
-------------------------

The grid enters ``dace_part`` on the west edge and leaves on the east edge
350 cycles later. Between the two edges it passes the ingress, the grid delay
line and the egress, while the DMRS path (descrambling, despreading, FIR) and
the refinement path (skew buffers, correlator, joint solve) meet in the
estimate banks, which the egress reads. The soft symbols and the broadcast
come from the top's north band, so they enter on the north edge. The
floorplan follows this flow: the logic fills the west part of the outline,
and the five SRAMs stand in a column along the east edge with their pins
(left edge, M4) facing it.

The outline is 85.104 um by 237.600 um. The width is 197 steps of 0.432 um,
the least common multiple of the site width (0.054 um) and the M1, M3 and M5
track pitches (0.036 and 0.048 um), and the height is 880 rows of 0.27 um.
The core is inset by 0.864 um (16 sites) on the west and east and by 2.160 um
(8 rows) on the south and north, which leaves 83.376 um by 233.280 um
(19,450 um2). The south inset is a multiple of the M4 pitch, so the SRAMs
that stand on the core's south edge have their M4 pins on tracks.

1.2 Macros
----------

The SRAMs are found by their master and a pattern on their instance name,
and are placed as listed below. All face R0, so their pins face west.

=====================================  ================  ===============  ==================  ======
Instance                               Master            Size (um)        Lower left (um)     Orient
=====================================  ================  ===============  ==================  ======
``u_soft_skew/u_soft_ram0/u_macro``    fakeram_256x128   16.72 x 84.00    44.320, 151.440     R0
``u_soft_skew/u_soft_ram1/u_macro``    fakeram_256x128   16.72 x 84.00    67.520, 151.440     R0
``u_grid_delay/u_grid_ram/u_macro``    fakeram_256x128   16.72 x 84.00    67.520, 58.176      R0
``u_est_bank/u_est_ram0/u_macro``      fakeram7_64x256   33.25 x 46.80    11.260, 2.160       R0
``u_est_bank/u_est_ram1/u_macro``      fakeram7_64x256   33.25 x 46.80    50.990, 2.160       R0
=====================================  ================  ===============  ==================  ======

The skew buffers hold the north-east corner beside the correlator, the grid
delay line holds the middle of the east edge and the estimate banks stand side
by side on the south edge, each flush with the core's east edge. Along the
east edge the column adds up to the core height: 46.800 (banks), 9.216,
84.000 (grid delay line), 9.264 and 84.000 (skew buffers) make 233.280 um.
The grid delay line's origin is a multiple of 0.048 um, so its pins too sit
on M4 tracks. The two banks with their channel need 72.98 um, so the west
bank reaches into the west half of the partition. The macros cover
7,325.6 um2, 37.7 % of the core.

1.3 Keep-outs
-------------

Rows are cut 2.160 um from a macro's west and east edges and 1.080 um from its
south and north edges. The west margin keeps the M4 pins reachable and leaves
room for the hold buffers that the SRAM inputs need. Row pieces shorter than
6 um are dropped, so the two 6.480 um channels between the paired macros
(x 61.040 to 67.520 at the skew buffers, x 44.510 to 50.990 at the banks)
hold no cells. They carry the wires of the eastern macro's pins, which leave
on M4 and climb to M5 and M6 over the western macro. Each channel also
carries a soft placement blockage.

1.4 Pins
--------

Every pin is placed by the floorplan in a fixed order, spread evenly over the
free tracks of its span and held 0.1 um clear of the supply straps of its
layer. Pins are 0.24 um deep. The order is kept simple: each bus runs from
bit 0 up, and the groups follow the interface description. The spans are
listed below.

======  =====  ==================  ==========================================================  =====
Edge    Layer  Span (um)           Ports, first to last                                        Pins
======  =====  ==================  ==========================================================  =====
west    M4     y 180.0 to 60.0     ``cfg_wr cfg_addr cfg_wdata clk rst_n grid_in_valid``       128
                                   ``grid_in_sop grid_in_pass grid_in_data scan_en``
                                   ``scan_in scan_out``
north   M5     x 2.0 to 58.0       ``bcast_valid bcast_data soft_in_valid soft_in_sop``        181
                                   ``soft_in_pass soft_in_data``
east    M6     y 120.0 to 30.0     ``grid_out_valid grid_out_sop grid_out_pass``               143
                                   ``grid_out_data est_out_valid est_out_sow est_out_window``
                                   ``est_out_dmrs_only est_out_data``
======  =====  ==================  ==========================================================  =====

The east pins therefore run north to south in the order in which the
detector reads them: the delayed grid first, then the estimates. They stand
beside the egress, which the placer puts between the grid delay line and the
estimate banks, and are reached over the SRAMs on M6. The broadcast pins
(x 2 to 27 um) lie over the joint solve and the soft-symbol pins (x 27 to
58 um) over the skew buffers' logic. ``clk`` stands at y = 141.2 um on the
west edge.

1.5 Utilization
---------------

The partition was planned for 28,000 cells at 54 % utilization. The first
synthesis gave about twice that, as the following table shows, and the
outline was kept: a trial of the placed partition through the clock tree,
hold repair and routing ended with no routing violation (Partition density
trial, section 2).

=======================================  ==========  ============
Figure                                   Plan        Placed
=======================================  ==========  ============
Cells of the netlist                     28,000      53,600
Registers (all scan after the swap)      ..          10,313
Cell area with taps (um2)                ..          9,271
Utilization, cells and macros (%)        54          85.3
Density in the rows left free (%)        ..          87
=======================================  ==========  ============

The check of the placed partition allows 88 %. A larger netlist needs a
larger outline, and with it a larger top.

2 Top
=====

2.1 Outline and bands
---------------------

The top holds the eight partitions in two rows of four, carrier 0 (``u_part0``
to ``u_part3``) in the north row and carrier 1 in the south row, antenna 0
to 3 from west to east, all R0. Its own logic stands in four bands around
them, each meant for the units of the side that it faces. No fence holds the
units there, since fences crowded the bands (Top placement, section 2). The
sizes are listed below.

===============================  ==========  ===================================================
Item                             Size (um)   Holds
===============================  ==========  ===================================================
Die                              398.304 x   ..
                                 533.250
West band                        12.096      grid port registers
East band                        15.984      output registers
North band                       28.194      soft registers, Gram and inverse units, broadcast
South band                       19.968      APB, configuration, reset synchronizers
Channel between columns          9.936       wires and repeaters
Channel between rows             9.888       wires and repeaters
===============================  ==========  ===================================================

The partitions' origins stand on multiples of 0.432 um in x and 0.192 um in y.
The second figure is the least common multiple of the M4 and M6 pitches (0.048
and 0.064 um), so the partitions' west and east pins fall on the top's
tracks, and the first does the same for their north pins on M5. The
columns are 95.040 um apart (220 steps of 0.432 um), which leaves the 9.936 um
channels. The rows stand at y = 19.968 um and y = 267.456 um, which leaves
9.888 um between them. The core is inset by 0.864 um and 1.080 um, so that
the supply rails stay inside the die.

Rows are cut 1.080 um around each partition. The channels carry soft
placement blockages and keep their rows, so that repair can place repeaters
along the long wires that run in them.

2.2 Routing
-----------

Inside its own area the top routes on M2 to M7. Each partition's abstract
closes M1 to M6 over its whole outline, so that only M7, which runs north
to south, crosses a partition. The traffic between the bands and the
partitions goes through the channels and the bands, whose track counts are
listed below.

=============================  =====================  =======  ============================
Resource                       Layers                 Tracks   Traffic
=============================  =====================  =======  ============================
Channel between columns        M3, M5, M7             638      143 outputs of the western
                                                               and 128 inputs of the
                                                               eastern partition, each row
Channel between rows           M2, M4, M6             616      repeaters of the above
North band                     M2, M4, M6             1,700    soft symbols, broadcast, the
                                                               north row's grid and outputs
M7 over one partition          M7                     1,330    181 north pins of the
                                                               partition below it
=============================  =====================  =======  ============================

The outputs of the three western columns (858 signals) and the west inputs of
the three eastern ones (768) must cross the die from west to east in the bands
and the channel between the rows, which is where the top's congestion lies
(Top placement, section 2).

2.3 Pins
--------

The top's pins are listed below, spread evenly over their spans in the order
given.

======  =====  ==================  =====================================================  =====
Edge    Layer  Span (um)           Ports, first to last                                   Pins
======  =====  ==================  =====================================================  =====
west    M4     y 500.0 to 272.0    carrier 0: ``grid_in_valid[0]``, ``grid_in_sop[0]``,   260
                                   ``grid_in_pass[1:0]``, ``grid_in_data[255:0]``
west    M4     y 252.0 to 24.0     carrier 1, likewise                                    260
north   M5     x 20.0 to 190.0     ``soft_in_*`` bits of carrier 0                        100
north   M5     x 208.0 to 378.0    ``soft_in_*`` bits of carrier 1                        100
east    M4     y 528.0 to 5.0      partitions 0 to 7, each as the partition's east edge   1,144
south   M5     x 20.0 to 378.0     ``scan_in``, APB inputs, ``pclk presetn clk rst_n``,   228
                                   ``scan_en``, APB outputs, ``scan_out``
======  =====  ==================  =====================================================  =====

3 Power grid
============

3.1 Partition
-------------

The partition's grid is listed below. Strap offsets count from the core's
south-west corner to the centre of the first strap of a pair.

=======  ====================  ========  ========  ========  ==============================
Layer    Use                   Width     Pitch     Offset    Joined to
=======  ====================  ========  ========  ========  ==============================
M1, M2   rails on the rows     0.018     0.540     rows      each other, M5
M5       straps, north-south   0.120     5.400     1.000     M2, M6, the SRAMs' M4 pins
M6       straps, east-west     0.288     5.400     1.000     M5, supply pins
=======  ====================  ========  ========  ========  ==============================

The two straps of a pair stand 0.072 um (M5) and 0.096 um (M6) apart. The
M5 and M6 straps run over the SRAMs, which close M1 to M4 only, and M5 picks
up the SRAMs' M4 supply stripes. The M6 straps are the partition's supply
pins.

3.2 Top
-------

The top's grid is listed below. M8 and M9 cover the whole die, and the bands
have a grid of their own on M1, M2, M5 and M6.

=======  ====================  ========  ========  ========  ==============================
Layer    Use                   Width     Pitch     Offset    Joined to
=======  ====================  ========  ========  ========  ==============================
M1, M2   rails in the bands    0.018     0.540     rows      each other, M5
M5       straps in the bands   0.120     5.400     1.000     M2, M6
M6       straps in the bands   0.288     5.400     1.000     M5, M9
M8       straps                1.600     10.800    3.892     M9
M9       straps, supply pins   1.600     12.800    2.000     M8, M6 of bands and partitions
=======  ====================  ========  ========  ========  ==============================

Over a partition the M8 straps belong to the partition's own grid, at an
offset of 6.052 um from its origin. In both places M8 runs in the 4.728 um
gaps between the M6 pairs below it, 1.56 um from each, so that no M8 strap of
the other net stands over an M6 strap. Every crossing of an M9 strap with an
M6 strap of its net therefore carries a via stack (V6, V7, V8), and the grid
builder reports no failed via. The stacks and the M8 to M9 vias use a cut
pitch of 0.114 um, which keeps the V6 and V8 cut spacing of the deck.

The kit gives M8 and M9 no resistance, which stops the flow's drop analysis,
so that step must first set their layer resistance to the values of the
extraction rules (8.4e-3 and 8.9e-3).

4 Clock structure
=================

``clk`` enters the top on the south edge at x = 209.2 um, beside ``pclk``,
``rst_n`` and ``scan_en``. Its loads are the registers of the four bands and
the ``clk`` pins of the eight partitions, which stand on each partition's west
edge 141.2 um above its origin, at y = 161.2 um in the south row and y =
408.7 um in the north row. The tree therefore rises from the south band
through the west band and the three channels between the columns, and
reaches the two partition taps of a column at the same distance from the
south edge as the other columns' taps. The tree builder places it after
placement, so the partitions' latency, taken from their timing views, is
balanced against the band registers there.

Inside a partition the clock enters at the middle of the west edge and spreads
east. The SRAMs take it at the north-west corner of each macro, on the side
that faces the logic. The partition holds five clock gates (FIR, correlator,
skew-buffer writes and reads, joint solve) and the top sixteen.

5 Scan
======

The flops are swapped for scan flops after the floorplan: every plain flop
(``DFFHQN``, ``DFFLQN``) becomes the scan flop of the same drive (``SDFH``,
``SDFL``), whose output is inverted like the plain flop's, so the logic keeps
its sense and each chain inverts at every stage. The reset synchronizers'
flops have an asynchronous reset and no scan twin, and stay as they are. Until
the chains are stitched by location after global placement, each scan flop
takes its shift input from its own output.

The chain counts are sized from the synthesized flop counts, with room for
growth below the limit of 1,000 flops, as the following table shows.

=========  =============  ======================  ==================
Level      Scan flops     Chains                  Flops per chain
=========  =============  ======================  ==================
Partition  9,364          12                      about 780
Top        about 9,760    12 in clk, 1 in pclk    about 800 in clk
=========  =============  ======================  ==================
