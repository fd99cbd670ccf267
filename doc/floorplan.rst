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

The outline is sized for 54 % utilization, counted as the placed cells
(scan flops and repair buffers included), the taps and the five SRAMs over
the core. A placement of the 47,223-cell netlist in a first outline near
that size gave the areas listed below, from which the core area follows.

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Cells after the scan swap and repair        7,936
Taps                                        98
SRAMs                                       7,326
Total                                       15,360
Core at 54 %                                28,444
==========================================  ==========

A core three times as tall as it is wide would be 97.4 um by 292.1 um. The
die width is a whole number of 0.432 um steps, the least common multiple of
the site width (0.054 um) and the M1, M3 and M5 track pitches (0.036 and
0.048 um), and the die height a whole number of 0.27 um rows. The core is
inset by 0.864 um (16 sites) on the west and east and by 2.160 um (8 rows) on
the south and north. The die is 229 steps wide (98.928 um), which leaves a
core width of 97.200 um. The core height that the area then needs, 292.63 um,
rounds up to 1,084 rows (292.680 um), so the die is 1,100 rows (297.000 um)
tall. The core is 28,448 um2, and the die is 3.00 times as tall as it is
wide. The south inset is a multiple of the M4 pitch, so the SRAMs that stand
on the core's south edge have their M4 pins on tracks.

1.2 Macros
----------

The SRAMs are found by their master and a pattern on their instance name,
and are placed as listed below. All face R0, so their pins face west.

=====================================  ================  ===============  ==================  ======
Instance                               Master            Size (um)        Lower left (um)     Orient
=====================================  ================  ===============  ==================  ======
``u_soft_skew/u_soft_ram0/u_macro``    fakeram_256x128   16.72 x 84.00    58.144, 210.816     R0
``u_soft_skew/u_soft_ram1/u_macro``    fakeram_256x128   16.72 x 84.00    81.344, 210.816     R0
``u_grid_delay/u_grid_ram/u_macro``    fakeram_256x128   16.72 x 84.00    81.344, 106.512     R0
``u_est_bank/u_est_ram0/u_macro``      fakeram7_64x256   33.25 x 46.80    25.084, 2.160       R0
``u_est_bank/u_est_ram1/u_macro``      fakeram7_64x256   33.25 x 46.80    64.814, 2.160       R0
=====================================  ================  ===============  ==================  ======

The skew buffers hold the north-east corner beside the correlator, the grid
delay line holds the middle of the east edge and the estimate banks stand side
by side on the south edge, each pair flush with the core's east edge. Along
the east edge the column adds up to the core height: 46.800 (banks), 57.552,
84.000 (grid delay line), 20.304, 84.000 (skew buffers) and 0.024 make
292.680 um. Every SRAM origin is a multiple of 0.048 um in y, which puts
its pins on M4 tracks. The grid delay line is centred on the core's middle
to within that step, and the skew buffers stand as high as it allows. The
two banks with their channel need 72.98 um of the 97.2 um core width. The
macros cover 7,325.6 um2, 25.8 % of the core.

1.3 Keep-outs
-------------

Rows are cut 2.160 um from a macro's west and east edges and 1.080 um from its
south and north edges. The west margin keeps the M4 pins reachable and leaves
room for the hold buffers that the SRAM inputs need. Row pieces shorter than
6 um are dropped, so the two 6.480 um channels between the paired macros
(x 74.864 to 81.344 at the skew buffers, x 58.334 to 64.814 at the banks)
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
west    M4     y 225.0 to 75.0     ``cfg_wr cfg_addr cfg_wdata clk rst_n grid_in_valid``       136
                                   ``grid_in_sop grid_in_pass grid_in_data scan_en``
                                   ``scan_in scan_out``
north   M5     x 4.0 to 56.0       ``bcast_valid bcast_data soft_in_valid soft_in_sop``        181
                                   ``soft_in_pass soft_in_data``
east    M6     y 115.0 to 35.0     ``grid_out_valid grid_out_sop grid_out_pass``               143
                                   ``grid_out_data est_out_valid est_out_sow est_out_window``
                                   ``est_out_dmrs_only est_out_data``
======  =====  ==================  ==========================================================  =====

The east pins therefore run north to south in the order in which the
detector reads them: the delayed grid first, then the estimates. They stand
beside the egress, which the placer puts between the grid delay line and the
estimate banks, and are reached over the SRAMs on M6. The broadcast pins
(x 4 to 27 um) lie over the joint solve and the soft-symbol pins (x 27 to
56 um) over the skew buffers' logic. ``clk`` stands at y = 179.4 um on the
west edge, and the 24 scan pins at the south end of the west span.

1.5 Utilization
---------------

The partition of release 1.2 (run p24) is placed at the planned 54 %
utilization, as the following table shows from the check of its placed
layout and the placer's log. The first outline (85.104 um by 237.600 um)
held it at 85 % (Partition outline at 54 % utilization, section 1).

=======================================  ==========  ============
Figure                                   Plan        Placed
=======================================  ==========  ============
Cells of the netlist                     28,000      47,042
Registers (all scan after the swap)      ..          9,369
Cell area with taps (um2)                ..          8,076
Utilization, cells and macros (%)        54          54.1
Density in the rows left free (%)        ..          40
=======================================  ==========  ============

The check of the placed partition allows 57 %, which leaves room for the
repair of a later netlist but not for a return to the dense outline.

1.6 Routed layout
-----------------

The routed partition of release 1.2 (run p24) is shown below, drawn from
its final DEF by ``make pictures``. The five SRAMs stand along the east side,
the estimate banks in the south, the grid delay line in the middle and the
skew buffers in the north. The M5 and M6 straps cross the whole core, and
the logic fills the west of the core and the rows around the macros.

.. image:: images/dace_part_routed.png
   :width: 300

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
Die                              495.072 x   ..
                                 659.880
West band                        25.920      grid port registers
East band                        43.632      output registers
North band                       36.096      soft registers, Gram and inverse units, broadcast
South band                       19.968      APB, configuration, reset synchronizers
Channel between columns          9.936       wires and repeaters
Channel between rows             9.816       wires and repeaters
===============================  ==========  ===================================================

The partitions' origins stand on multiples of 0.432 um in x and 0.192 um in y.
The second figure is the least common multiple of the M4 and M6 pitches (0.048
and 0.064 um), so the partitions' west and east pins fall on the top's
tracks, and the first does the same for their north pins on M5. The columns
are 108.864 um apart (252 steps of 0.432 um), which leaves 9.936 um channels.
The rows stand at y = 19.968 um and y = 326.784 um (104 and 1,702 steps of
0.192 um), which leaves 9.816 um between them, the widest gap below 10 um on
that grid. The array of partitions is therefore 425.520 um wide and
603.816 um tall.

The die is sized from the north band and the shape. The north band holds the
soft port and the Gram, inverse and broadcast units of both carriers, which
have 7,870 of the top's 9,806 registers and most of its logic, about 7,000 um2
of the 9,100 um2 of placed cells. At 36.096 um the band offers 17,870 um2, so
these units fill about 40 % of it. With the south band kept at 19.968 um, the
die is 659.880 um (2,444 rows) tall. Three quarters of that, 494.9 um, rounds
to 1,146 steps of 0.432 um (495.072 um), so the die is 1.333 times as tall as
it is wide. The 69.552 um that the array leaves across the die go to the west
band (60 steps) and the east band (101 steps). The east band takes the larger
share because it holds 1,144 output registers against the west band's 520, and
because the placer puts carrier 1's Gram, inverse and broadcast units there,
beside the channel that leads to the south row's north pins (Top outline and
shorter Gram paths, section 2). The core is inset by 0.864 um and 1.080 um, so
that the supply rails stay inside the die.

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
                                                               and 136 inputs of the
                                                               eastern partition, each row
Channel between rows           M2, M4, M6             612      repeaters of the above
North band                     M2, M4, M6             2,250    soft symbols, broadcast, the
                                                               north row's grid and outputs
M7 over one partition          M7                     1,545    181 north pins of the
                                                               partition below it
=============================  =====================  =======  ============================

The outputs of the three western columns (858 signals) and the west inputs of
the three eastern ones (816) must cross the die from west to east in the bands
and the channel between the rows. The channel between the rows holds about
525 tracks, fewer than the north row's outputs and the south row's soft
symbols and broadcast together need (Top port registers and channel load,
section 2), so the registers at the ends of these wires are placed to share
the traffic out:

* The register behind each grid and soft-symbol input stands at its pin.
* Every register stage that drives partition pins has a copy for each
  partition. Each partition's copy of the configuration bus stands at that
  partition's own ``cfg_*`` pins on its west edge, in the channel or band
  to its west. The copies of the soft symbols and the broadcast stand in the
  north band above the partition's north pins, from where the south row's
  wires cross the north row.
* The registers that take the outputs of partitions 0 to 2 stand in the
  north-east corner, so that those outputs cross the die in the north band.
  The south row's outputs leave low on the partitions' east edges and cross
  in the south band.
* The configuration, APB and status registers stand at the APB pins.

The placer holds these registers fixed while it places the rest and frees
them for the repair and the legalizer.

2.3 Pins
--------

The top's pins are listed below, spread evenly over their spans in the order
given.

======  =====  ==================  =====================================================  =====
Edge    Layer  Span (um)           Ports, first to last                                   Pins
======  =====  ==================  =====================================================  =====
west    M4     y 615.0 to 335.0    carrier 0: ``grid_in_valid[0]``, ``grid_in_sop[0]``,   260
                                   ``grid_in_pass[1:0]``, ``grid_in_data[255:0]``
west    M4     y 322.2 to 321.6    ``clk``, in the channel between the rows (section 4)   1
west    M4     y 308.0 to 28.0     carrier 1, likewise                                    260
north   M5     x 30.0 to 230.0     ``soft_in_*`` bits of carrier 0                        100
north   M5     x 246.0 to 446.0    ``soft_in_*`` bits of carrier 1                        100
east    M4     y 650.0 to 10.0     partitions 0 to 7, each as the partition's east edge   1,144
south   M5     x 30.0 to 465.0     ``scan_in``, APB inputs, ``pclk presetn rst_n``,       305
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
M5       straps, north-south   0.120     2.700     1.000     M2, M6, the SRAMs' M4 pins
M6       straps, east-west     0.288     5.400     1.000     M5, supply pins
=======  ====================  ========  ========  ========  ==============================

The two straps of a pair stand 0.072 um (M5) and 0.096 um (M6) apart. The
M5 pitch of 2.700 um keeps the static drop at 0.52 % (3.6 mV at 38.3 mW in
run p24, sign-off's drop analysis, an estimate on the SRAMs' typical views),
where release 1.1 read 0.40 %. At 5.400 um it was 1.12 %, over the
partition's 1.0 % share, at a clock buffer beside the north-west skew
buffer. The M5 and M6 straps run over the SRAMs, which close M1 to M4 only,
and M5 picks up the SRAMs' M4 supply stripes. The M6 straps are the
partition's supply pins.

3.2 Top
-------

The top's grid is listed below. M7 to M9 cover the whole die, and the bands
and channels have a grid of their own on M1, M2, M5 and M6.

=======  ====================  ========  ========  ========  ==============================
Layer    Use                   Width     Pitch     Offset    Joined to
=======  ====================  ========  ========  ========  ==============================
M1, M2   rails in the bands    0.018     0.540     rows      each other, M5
M5       straps in the bands   0.120     5.400     1.000     M2, M6
M6       straps in the bands   0.288     5.400     1.000     M5, M7
M7       straps, north-south   0.544     13.608    5.408     M6 of bands and partitions, M8
M8       straps, east-west     1.600     10.800    3.892     M7, M9
M9       straps, supply pins   1.600     6.804     4.880     M8
=======  ====================  ========  ========  ========  ==============================

The two straps of a pair stand 1.6 um (M9), 3.8 um (M8) and 2.656 um (M7)
apart, and every M7 strap stands under the middle of an M9 strap of its net.
The M9 pitch is a sixteenth of the partitions' column pitch (108.864 um), so
a pair of M9 straps stands over the middle of each channel between the
columns.

Each layer joins the next by a via array of its own. A stack of vias from M6
straight to M9 draws its M7 landing as wide as the M9 strap, which breaks the
deck's largest M7 width of 0.64 um (M7.W.2), and its V6 cuts stood 34 nm
apart against the deck's 45 nm (V6.S.1-2-3). The first whole sign-off of the
top found 21,478 and 1,906 such markers (run t28). The M7 straps take those
landings, and the M6-to-M7 arrays use a cut pitch of 0.340 by 0.080 um, which
leaves 52 nm and 48 nm between cuts. The M8-to-M9 arrays keep a cut pitch of
0.114 um. The grid script gives these pitches to every connection, the
partitions' macro grid included, and the grid builder reports no failed via.
On clips of the west band, a channel, a partition and the north-east corner
of run t31, the deck's rules for M5 to M9 found only the classes that the
kit's stock blocks also break.

3.3 Top supply current and strap pitch
--------------------------------------

The static drop is shared out as 2.0 % of the 0.7 V supply (14 mV) at the top
and 1.0 % inside a partition, which is fed over its M6 supply pins. The
current that each region draws, from sign-off's power analysis of run t30 on
the sustained workload, is listed below. The partitions count with the
39.2 mW of their own sign-off run.

========================  ==========  ==========  ====================
Region                    Power (mW)  Current     Current density
                                      (mA)        (uA/um2)
========================  ==========  ==========  ====================
Each partition            39.2        55.9        1.90
North band                14.4        20.6        1.38
East band                 7.9         11.2        0.40
West band                 7.6         10.8        0.65
South band                3.6         5.2         0.64
Each channel of columns   2.0         2.9         0.49
Channel between rows      1.9         2.7         0.69
========================  ==========  ==========  ====================

The partitions draw 88 % of the current, at 1.9 uA/um2, and set the pitch.
A bump of each rail stands every 50 um in x and y, so it feeds a 50 x 50 um
cell, 4.75 mA over a partition. The bump's 16 um pad reaches only the M9
straps that it covers, and these straps carry its current north and south,
up to 25 um, to the M8 straps, which spread it east and west. On sign-off's
resistance of 0.4 ohm a square, a 1.6 um strap has 0.25 ohm/um, so a strap
that carries a current I falling evenly to zero over 25 um drops
0.25 x I x 25 / 2 mV (I in mA). With one strap of each net under a pad (a
pitch of 13.608 um) and half the bump's current each way, that is 7.4 mV, or
1.1 %, before M8, M7 and the vias add theirs. Along the die's north and east
edges the last bumps stand up to 47 um from the edge, so the strap carries
the current of nearly twice that length one way, and the drop grows with the
square of it.

At a pitch of 13.608 um the top read 1.95 % on VDD at a clock buffer in the
north-east corner and 1.55 % on VSS over partition 4 (run t30), within the
2.0 % share with no margin for the next layout. Halving the M9 pitch to
6.804 um puts two or three straps of each net under every pad and doubles the
M9 that carries current along the die. M8 is left at 10.8 um, since it
carries current over at most 25 um between the columns of bumps, and M7 at
13.608 um, since it serves only the joins from M6. Run t31 then read
1.32 % on VDD, at the same north-east buffer, and 1.09 % on VSS over
partition 7, both sign-off's drop analysis on the SRAMs' typical views and
so estimates. The drop maps of the worst rail of both runs are in the run
record (Top power grid).

Supply enters through micro-bumps with 16 um pads. Each rail has a bump
every 50 um in x and y, and the VSS array is offset from the VDD array by
25 um in both directions, so that a VDD bump stands at (12.5 + 50 i,
12.5 + 50 j) um and a VSS bump at (37.5 + 50 i, 37.5 + 50 j) um. A bump
feeds the M9 straps of its net that its pad covers, at the bump's height.
Sign-off's drop analysis takes these points from ``signoff/dace_top.bumps.toml``,
which ``make bumps`` writes from the top's power grid.

The kit gives M8 and M9 no resistance, which stops the flow's drop analysis,
so that step must first set their layer resistance to the values of the
extraction rules (8.4e-3 and 8.9e-3).

4 Clock structure
=================

4.1 Plan
--------

``clk`` reaches the eight partitions' clock pins and about 12,000 registers
of the top. The pins stand on each partition's west edge 179.4 um above its
origin, at y = 199.4 um in the south row and y = 506.2 um in the north row,
so they line the vertical channels and the west band. Of the top's
registers, 10,200 and all 22 clock gates are in the north band (soft-symbol
ports, both Gram accumulators, both inverses, the broadcast queue), and the
rest are the port registers of the west and east bands, the per-partition
copies at the partitions' pins and the south band's configuration. A
partition's own tree takes 203.7 ps at SS (121.7 ps at FF) from its pin to
the mean of its registers, so the top must reach the pins that much ahead
of its own registers. In release 1.3 the flat clock report of run t76 puts
the partitions' registers 199 ps at SS and 121 ps at FF after their pins.

The distribution is a trunk with ribs, built by ``flow/clock_distribution.tcl``
after placement. It finds the partitions, their clock pins, the channels
and the bands by query, and is listed below.

==============  ============================================================  ======================
Level           Route                                                         Cells
==============  ============================================================  ======================
pin             west edge, y = 322.2 um, the middle of the channel between    ..
                the rows, between the two carriers' grid pin spans
trunk           east along the channel between the rows on M6, from the root  root and 6 repeaters,
                2 um inside the pin to the east band, with a buffer at each   ``BUFx16f`` LVT
                rib
ribs            at x = 13.0 (west band), 129.8, 238.7, 347.5 (channels, at    2 drivers a rib and
                the partitions' west edges) and 473.3 um (east band), north   repeaters at most 95
                and south on M7 from a driver of their own                    um apart, ``BUFx16f``
                                                                              LVT
partition taps  one at each clock pin, on the rib, driving that pin alone     8, ``BUFx12f`` LVT
channel taps    beside each partition tap, for the registers of the channel,  ``BUFx12f`` LVT
                and at every rib buffer in the west and east bands
band taps       south band at each rib's end; north band at each rib's end    ``BUFx12f`` LVT
                and at both ends of a tee 55 um to either side
clock gates     moved to the middle of their registers' box, hung on the      22 ICG, the four
                nearest north band net; between two meeting tee ends, on the  with over 1,000
                rib nearer the pin                                            registers ``ICGx2``
leaf level      built by the tree builder under each tap, and in a call of    ``BUFx4``, ``BUFx8``,
                its own behind each gate, at most 30 sinks and 40 um a        ``BUFx12f`` LVT
                cluster
pads            in front of early taps and gates, to one arrival              ``HB3xp67`` LVT, sized
                                                                              from ``BUFx2`` to
                                                                              ``HB4xp67``, LVT or
                                                                              RVT
==============  ============================================================  ======================

The pin moved from the south edge because the channel between the rows is
the one line that meets all five ribs. From the south edge every rib is
reached only after a rise of 322 um to that channel, about 120 ps at SS.
The trunk and ribs are routed with a rule of 0.160 um wires on M6 and M7,
the first width of those layers' table above the default 0.032 um; the
kit's spacing table then keeps 0.072 um to other wires. A wider rule of
twice the default width is not in the table, and the router wrote it as
default-width tapers.

The kit's extraction rules, which sign-off uses through OpenRCX, hold one
width a layer, 0.032 um on M6 and M7, and give every wire of those layers
that width's resistance, 11.9 and 12.5 ohm/um; the router's own extraction
reads the 0.160 um wires at their width, about a fifth of that. The plan was
first derived and balanced on the router's reading, and sign-off then timed
the trunk and ribs up to 50 ps later at FF and failed hold between groups
behind different clock gates (release run t51; record *Top clock
distribution*, section 7). The routed top is therefore extracted by OpenRCX
as at sign-off, and the stages, balance and arrivals below are those of that
extraction. The rule's width gives no timing credit there; it is kept for
its spacing, which keeps the neighbours' coupling off the trunk.

4.2 Stages
----------

The stages and their delays are listed below for the release run of
release 1.3 (t76) and of release 1.2 (t68), read by the timer on sign-off's
extraction with one corner loaded (late arrival, rising edge). A stage is a
buffer and the wire that it drives, from the buffer's input to the latest
input that it drives; a range runs over the stages of that kind. The taps
count only those that drive a load.

=================================  =========  =====  ==============  ==============  ==============  ==============
Stage                              Cell       Wire   t76 SS (ps)     t76 FF (ps)     t68 SS (ps)     t68 FF (ps)
                                              (um)
=================================  =========  =====  ==============  ==============  ==============  ==============
root                               BUFx16f    11     25.1            14.5            25.2            14.5
trunk, between ribs (4)            BUFx16f    109    40.3 to 58.8    26.2 to 43.3    40.0 to 57.6    26.2 to 42.6
trunk, east band (2)               BUFx16f    63     24.8, 31.6      15.9, 20.7      24.9, 32.0      15.9, 21.0
rib driver (10)                    BUFx16f    ..     26.8 to 42.0    17.7 to 29.1    26.9 to 40.7    17.7 to 28.3
rib repeater (40)                  BUFx16f    up to  25.1 to 47.6    15.9 to 34.2    25.4 to 46.5    16.1 to 33.6
                                              95
tee (21)                           BUFx16f    55     20.8 to 31.5    12.6 to 19.9    22.7 to 32.3    13.9 to 21.1
tap (34)                           BUFx12f    ..     18.3 to 32.0    11.1 to 18.1    17.9 to 32.4    10.7 to 17.9
pad, in a chain                    HB3xp67    ..     16.1 to 90.9,   9.1 to 45.9,    17.4 to 91.6,   9.9 to 45.5,
                                   and sizes         mean 40.9       mean 21.7       mean 44.0       mean 23.3
pad, before its load               HB3xp67    ..     17.3 to 98.5,   9.9 to 49.5,    18.8 to 104.3,  10.7 to 51.7,
                                   and sizes         mean 45.0       mean 24.0       mean 45.1       mean 23.8
=================================  =========  =====  ==============  ==============  ==============  ==============

The trunk's buffers bring the clock to their loads at 35.0, 78.6, 137.4,
190.9, 231.2, 262.8 and 287.6 ps at SS on t76 (19.7 to 195.4 ps at FF), from
the root to the east band; t68's trunk stood within 5.1 ps of that, and the
rebuilt top of release 1.1 (run t69) within 2.1 ps. The trunk and ribs
were not what made release 1.2's clock later (record *Top clock
distribution*, section 11). The latest group without a pad is the tree
behind carrier 1's Gram accumulator gate, which hangs on rib 3's band net,
and every other group is padded to it; on t76 the routed extraction put
it at 603.8 ps (late, SS), against 642.1 ps on t68 and 613.5 ps on t66.
The partitions' taps therefore stand at about 355.8 ps at SS (midpoint of
early and late), so that their registers, 199 ps later, land with the
top's. Wire delays scale from SS to FF less than the pads do, so a balance
made at SS leaves the far partitions' pins up to 37.5 ps after the near
ones at FF.

4.3 Balance
-----------

Each tap and each clock gate on a designed net is a load, and its group is
the registers behind it (a partition counts as its pin plus its insertion
delay). ``flow/clock_balance.tcl`` times every group at SS and pads the
early ones to the latest group that has no pad. The pads are the kit's delay
cell ``HB3xp67``, which gives a ps of delay for about a sixth of the power of
``BUFx3`` and scales from SS to FF by 1.84 against the buffers' 1.78 (record
*Top clock distribution*, section 10). A group early by more than 12 ps
takes whole pads until it stands no more than 12 ps early, and a group with
none that is early by more than 34 ps takes two at the least. The trim then
sizes the two pads nearest the load together, over every pair of 13 sizes
(``BUFx2`` to ``BUFx6f``, ``HB1xp67`` to ``HB4xp67`` in LVT and RVT, whose
delays fall between the LVT cells'), and the third alone; a group may stand
up to 48 ps late with one pad, and 28 ps more for each further pad, for the
trim to take back. A new size goes through the timer, which keeps the nets'
wires. The balance runs three times:

* after the tree builder, on estimated wires, in rounds with a
  legalization of the new pads between them, and a trim at the end;
* in the ECO stage on the extracted wires of the routed layout (OpenRCX,
  as at sign-off), adding or removing whole pads and trimming every group
  at once, a new pad on its unwired nets;
* after the ECO stage's route, on its extraction, trimming again; a group
  that its smallest pads still leave more than 12 ps late loses the pad
  nearest its load, and the nets that change are routed again.

Every cell of the tree is held in place once balanced, so later
legalizations move only the logic. The partitions' insertion in the balance
is 220 ps (late, SS) rather than their own 213.9 ps, because the flat report
put their registers 7 to 11 ps after the top's otherwise: the top's session
sees a partition only through its timing view.

4.4 Arrivals
------------

The arrivals measured flat across both levels by ``make clock-report`` are
listed below for the release runs of the four releases, in ps (midpoint of
early and late arrival, ``func``). Release 1.1's release run t66 has the
layout of t65 byte for byte, and ``make clock-report`` on it printed the
same report, so the t65 columns are those of release 1.1. Runs t65, t68
and t76 read the top on OpenRCX's extraction, as sign-off does. Run t39 and
the first release run t51 were read on the router's extraction, which put
t51's partitions' pins at 329.1 ps and the whole die at 533.7 ps with
40.1 ps of skew, and OpenRCX's extraction of the same layout at 337.9, 544.5
and 68.3 ps.

====================================  ============  ============  ============  ============  ============  ============  ============  ============
Group, ``clk``                        t39 SS mean   t39 SS skew   t65 SS mean   t65 SS skew   t68 SS mean   t68 SS skew   t76 SS mean   t76 SS skew
====================================  ============  ============  ============  ============  ============  ============  ============  ============
top registers                         743.4         37.3          569.0         20.4          591.9         18.6          560.7         23.1
port registers                        739.4         36.9          569.6         8.4           591.9         10.3          560.5         14.0
per-partition copies                  744.8         29.0          568.7         16.1          591.3         13.9          560.3         20.6
registers of all partitions           734.8         39.1          569.3         22.0          586.7         27.0          555.1         28.0
partitions' clock pins                531.1         20.1          365.1         4.4           387.4         4.5           355.8         6.2
whole die                             736.0         43.5          569.3         26.9          587.4         27.7          555.9         31.4
====================================  ============  ============  ============  ============  ============  ============  ============  ============

At FF the whole die of run t76 has a mean of 343.8 ps and a skew of 63.7 ps
(t68: 359.3 and 64.7 ps, t65: 349.0 and 59.3 ps, t39: 450.9 and 30.1 ps),
and the partitions' pins a mean of 221.4 ps. Each partition's registers keep
their own skew of 22.6 ps at SS, and the partitions' means lie within 5.3 ps
of each other. The balance is made at SS, and at FF the far partitions come
up to 37.5 ps later than the near ones (t68: 40.3 ps, t65: 38.6 ps), since
the long trunk stages scale less from SS to FF than the pads do (record
*Top clock distribution*, section 10.3). The port registers stand within
14.0 ps of each other at SS and 58.4 ps at FF, at most 37.7 ps from their
mean, against the 55.5 ps window of sign-off's clocks check; carrier 1's
soft-symbol port gate ends 2.5 ps after the aim, behind one pad fewer than
the balance gave it. ``pclk`` reaches its 88 registers at 63.0 ps with
0.9 ps of skew. The distribution has 7 trunk, 66 branch and 44 tap buffers.
The balance after the tree builder left 161 pads, and the ECO stage's
balance on the routed layout brought them to 210, and its trim took one off, leaving 209 (235 in t68, 223 in
t65). The targets of 330 ps at the pins and 550 ps for the die are missed
on this extraction (``signoff/pending``), and the skew target of 45 ps is
met.

4.5 Routed clock distribution
-----------------------------

The picture below is drawn from the routed DEF of run t76, the top of
release 1.3, by ``scripts/clock_picture.py`` (``make picture-clock``). The
trunk, ribs and taps are drawn by level over the partitions, the leaf level
fainter, and the gated nets apart.

.. image:: images/dace_top_clock.png
   :width: 600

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
growth below the limit of 1,000 flops. The partition's settings give it 12
chains in ``clk``, and the top's give it 14, chains 0 to 12 in ``clk`` and
chain 13 in ``pclk`` (``scan_chain_count`` and ``scan_chain_clocks``). The
stitch cuts each clock's flops into bands of nearly equal size, which gives
the chains listed below.

=========  ========================  ======================  ========================
Level      Scan flops                Chains                  Flops per chain
=========  ========================  ======================  ========================
Partition  9,369                     12 in clk               780 or 781
Top        12,099 (12,013 in clk,    13 in clk, 1 in pclk    924 or 925 in clk, 86
           86 in pclk)                                       in pclk
=========  ========================  ======================  ========================
