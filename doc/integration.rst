.. =====================================================================
.. integration.rst   datasheet for chip integration
.. =====================================================================

==============================
Antigorite-DACE integration
==============================

1 The block
===========

Antigorite-DACE is delivered as one hard block, ``dace_top``, of 495.072 um
by 659.880 um on ASAP7 (RVT and LVT cells only). It holds eight copies of the
hardened partition ``dace_part``, one per antenna of each of two carriers, and
its own logic in four bands around them. The core clock ``clk`` runs at
900 MHz (1.111 ns) and the APB clock ``pclk`` at 150 MHz (6.666 ns). The block
is not signed off yet. The items that touch integration are listed in
section 11, and every figure below names the run that made it. The ports,
registers and protocols are defined in the interface description.

2 Placement and abutment
========================

2.1 Neighbours
--------------

Each edge of the top faces one neighbour of the modem, as listed below. The
pin spans are given along the edge from the die origin, and the order of
every pin within them is in *Antigorite-DACE pin order*.

======  ===============================  =========================================  =====  ==================
Edge    Neighbour                        Ports                                      Layer  Span (um)
======  ===============================  =========================================  =====  ==================
west    grid buffer, abutting            ``grid_in_*`` of carrier 0                 M4     y 615.0 to 335.0
west    grid buffer, abutting            ``grid_in_*`` of carrier 1                 M4     y 308.0 to 28.0
east    MIMO detector, abutting          ``grid_out_*``, ``est_out_*``, partitions  M4     y 650.0 to 10.0
                                         0 to 7 from north to south
north   remodulator, across the modem    ``soft_in_*`` of carrier 0                 M5     x 30.0 to 230.0
north   remodulator, across the modem    ``soft_in_*`` of carrier 1                 M5     x 246.0 to 446.0
south   APB master, clock and reset      ``apb_*``, ``clk``, ``pclk``, ``rst_n``,   M5     x 30.0 to 465.0
        sources, scan access             ``presetn``, ``scan_*``
======  ===============================  =========================================  =====  ==================

The top has 882 input and 1,288 output pins. The remodulator's wires cross
the modem, so the soft-symbol inputs have the longest external budget of the
core-clock ports (section 5.1).

2.2 Outlines
------------

The outlines of both levels are listed below, from ``die_area`` and
``core_area`` of ``flow/dace_top.cfg.tcl`` and ``flow/dace_part.cfg.tcl``.

=========  ======================  ======================================  =============
Level      Die (um)                Core (um), lower left to upper right    Orientation
=========  ======================  ======================================  =============
top        495.072 x 659.880       0.864, 1.080 to 494.208, 658.800        R0
partition  98.928 x 297.000        0.864, 2.160 to 98.064, 294.840         R0 in the top
=========  ======================  ======================================  =============

The top is 1.333 times as tall as it is wide, and its die area is
326,688 um2 (``runs/signoff.csv``).

2.3 Partitions inside the top
-----------------------------

The partitions stand in two rows of four, carrier 0 in the north row and
carrier 1 in the south row, antennas 0 to 3 from west to east. Their origins
are listed below.

=========  =======  =======  ===================
Partition  Carrier  Antenna  Origin (um)
=========  =======  =======  ===================
0          0        0        25.920, 326.784
1          0        1        134.784, 326.784
2          0        2        243.648, 326.784
3          0        3        352.512, 326.784
4          1        0        25.920, 19.968
5          1        1        134.784, 19.968
6          1        2        243.648, 19.968
7          1        3        352.512, 19.968
=========  =======  =======  ===================

The bands around the array are 25.920 um (west), 43.632 um (east),
36.096 um (north) and 19.968 um (south) wide. The channels are 9.936 um
between columns and 9.816 um between rows (floorplan description, section
2.1).

3 Layers
========

The layers that each level uses are listed below. The top uses every layer
from M1 to M9 over its area, with its supply grid on M8 and M9 and the
micro-bumps on M9, so no chip wire can cross it. Its LEF closes M1 to M7
over the whole die (*Antigorite-DACE hand-off views*, section 3.2).

=========  ==================  ==========  ===================================  ===========================
Level      Signal routing      Clock tree  Supply                               Pins
=========  ==================  ==========  ===================================  ===========================
partition  M2 to M6            M4 to M6    rails M1, M2, straps M5, M6          signals M4 (west), M5
                                                                                (north), M6 (east), supply
                                                                                on its M6 straps
top        M2 to M7            M4 to M7    rails M1, M2 and straps M5, M6 in    signals M4 (west, east),
                                           the bands, straps M8, M9 over the    M5 (north, south), supply
                                           whole die                            on its M8 and M9 straps
=========  ==================  ==========  ===================================  ===========================

Each partition's abstract closes M1 to M6 over its outline, so the top's
signals cross a partition on M7 alone, north to south, and meet it only at
its pins. The top's M8 and M9 supply straps run over the partitions and
reach their M6 supply straps through via stacks.

4 Clocks
========

4.1 Clocks and modes
--------------------

The block has two clock ports and two modes, as listed below. In shift mode
the same two ports carry the shift clock, and no third clock exists.

=========  ==================  =================  ======================================
Port       ``func``            ``shift``          Loads
=========  ==================  =================  ======================================
``clk``    1.111 ns (900 MHz)  10.0 ns (100 MHz)  the top's core registers and the eight
                                                  partitions' ``clk`` pins
``pclk``   6.666 ns (150 MHz)  10.0 ns (100 MHz)  the APB slave, its side of the
                                                  configuration crossing and the APB
                                                  reset synchronizer
=========  ==================  =================  ======================================

``clk`` and ``pclk`` are asynchronous to each other in ``func`` and need no
phase relation. The configuration crossing passes request, acknowledge and
error through two-flop synchronizers and holds the address, data and answer
stable meanwhile, and every path between the clocks is bounded to one core
period in the constraints. In ``shift`` the chains never mix clocks, so one
tester clock can drive both ports. ``scan_en`` selects the mode, 0 for
``func`` and 1 for ``shift``.

4.2 Insertion delay and skew
----------------------------

The clock figures recorded so far are listed below, at the slow corner.

=======================================  ==============================  ==================================
Figure                                   Value                           Run
=======================================  ==============================  ==================================
``clk`` port to the partitions' pins     633 ps                          t28
``clk`` port to the top's registers      599 to 786 ps                   t28
clock-pin slew at a register, top        55.3 ps                         t28
partition ``clk`` pin to its registers   269.4 to 284.9 ps, skew 15.5    p2, a trial on the earlier outline
                                         ps                              of 85.1 um by 237.6 um
clock-pin slew at a register, partition  49.1 ps                         p7
``pclk`` port to its registers           not recorded                    next top run
=======================================  ==============================  ==================================

The partition's insertion delay in its final outline has not been recorded,
and the next partition run will record it from its clock-tree stage, as the
next top run will for ``pclk``. The record of run t29 gives no clock
figures. The top's tree balances the partitions against its own registers
through the partitions' timing views, which carry their internal latency.
The port budgets of section 5 count from the mean clock arrival at the
block's registers, so the neighbours' registers should be clocked at about
that arrival.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets of the top are listed below, from
``constraints/dace_top.sdc`` and the ``[[timing.port]]`` entries of
``signoff/dace_top.limits.toml`` and ``signoff/dace_top.toml``. An input
delay is the time that the neighbour takes after the clock edge, and an
output delay the time that it needs before the next one. Every delay counts
from the mean clock arrival at the block's registers and holds in both
modes with ``clk`` at its functional period.

=============================  ========  ==========  ===========  ====================================
Ports                          Clock     Input max   Output max   Environment
=============================  ========  ==========  ===========  ====================================
``grid_in_*``                  ``clk``   445 ps      ..           driven by ``BUFx2_ASAP7_75t_R``
``soft_in_*``                  ``clk``   610 ps      ..           driven by ``BUFx2_ASAP7_75t_R``
``grid_out_*``, ``est_out_*``  ``clk``   ..          500 ps       load of 3 fF
``apb_*``                      ``pclk``  3,000 ps    3,000 ps     ``BUFx2_ASAP7_75t_R``, 3 fF
``scan_in``, ``scan_out``      chain's   20 % of     20 % of      ``BUFx2_ASAP7_75t_R``, 3 fF
                               clock     period      period
``scan_en``                    ``clk``   20 % of     ..           ``BUFx2_ASAP7_75t_R``
                                         period
``rst_n``, ``presetn``         async     one period  ..           bounded to the synchronizer in the
                                         of its                   period of the clock that it reaches,
                                         clock                    no hold check
=============================  ========  ==========  ===========  ====================================

The minimum delays are 0 at every port, so the block holds its own inputs
and outputs against a neighbour clocked at the mean arrival. The margins are
35 ps of setup and 8 ps of hold uncertainty and a 5 % derate on cells and
wires. Scan port 13 counts from ``pclk``, every other scan port from ``clk``.

5.2 Results
-----------

The timing results at the ports and inside the block are listed below. Setup
is read at the slow corner and hold at the fast corner, on extracted
parasitics.

==================================  ==============================================  =================
Check                               Result                                          Run
==================================  ==============================================  =================
top, setup                          -9.2 ps by the flow, -9.8 ps at sign-off, at    t29
                                    one end only (``soft_in_pass`` to
                                    ``u_soft_port.g_carrier[1].port_pass_q[1]``)
top, setup, before the M9 change    +25.7 ps by the flow, +33.3 ps at sign-off      t28
top, hold                           +8.5 ps                                         t29
partition, setup                    +22.9 ps by the flow, +29.9 ps at sign-off      p7
partition, hold                     +8.0 ps by the flow, +7.4 ps at sign-off        p7
flat, ``func`` setup                -2.6 ps at ``scan_out[15]``, whose 20 %         t28, flat timing
                                    budget is also timed in ``func``
flat, ``func`` hold                 +8.6 ps (slow), +2.0 ps (fast)                  t28, flat timing
flat, ``shift``                     met                                             t28, flat timing
==================================  ==============================================  =================

In run t29 the top's only failing end is carrier 1's ``soft_in_pass``
input, which misses the 610 ps budget by 9.8 ps. The partitions' own port
budgets (720 ps west, 630 ps north, 610 ps east, constraints description
section 4.3) are met in run p7. The top's setup slack excludes paths inside
the partitions, which flat timing covers.

6 Resets
========

6.1 Power-up sequence
---------------------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own clock, so neither needs timing to the clocks beyond
the one-period bound of section 5.1. The power-up sequence is as follows.

#. Start ``clk`` and ``pclk``.
#. Assert ``rst_n`` and ``presetn``, in either order.
#. Hold both low for at least eight ``pclk`` cycles with both clocks
   running. The flops of the configuration crossing have no reset and settle
   only through both clocks, within about three edges of each after
   ``presetn`` falls.
#. Release both, in either order.
#. The core leaves reset at ``clk`` edge ``K + 4``, where ``K`` is the first
   edge that samples ``rst_n`` high. A start of pass is accepted from that
   edge on.
#. The APB slave captures transfers from ``pclk`` edge ``Kp + 3``, where
   ``Kp`` is the first edge that samples ``presetn`` high. A transfer
   captured before ``clk`` edge ``K + 32`` is refused with ``apb_pslverr``,
   so configuration starts after that edge.
#. Write the configuration, then start the streams. Each pass takes the
   configuration at its own start.

``rst_n`` and ``presetn`` must be free of glitches, since any low pulse
gives a full reset of its domain. Every ``clk`` flop of both levels is in
reset from edge ``A + 2``, ``A`` being the first edge after ``rst_n`` falls.

6.2 Reset of one domain
-----------------------

Either domain can be reset alone while the other runs. The effects are
listed below, and the interface description (section 6) gives them edge by
edge.

=============================  ===========================================================
Reset                          Effect
=============================  ===========================================================
core (``rst_n``) alone         Both streams are dropped until their next start of pass,
                               the east outputs read 0 in every valid bit from edge
                               ``A + 2``, the configuration returns to its reset values
                               and ``STATUS`` to 0. The APB slave keeps running and
                               refuses with ``apb_pslverr`` every transfer captured
                               before ``clk`` edge ``K + 32``.
APB (``presetn``) alone        The APB slave and its side of the crossing restart. The
                               configuration, ``STATUS`` and both streams are untouched. A
                               transfer in flight gets no answer, and takes effect in the
                               core only if the slave had captured it before the reset.
=============================  ===========================================================

7 Power
=======

7.1 Bumps
---------

Supply enters through micro-bumps with 16 um pads, 130 for VDD and 130 for
VSS, at a pitch of 50 um for each rail. The VSS array is offset from the VDD
array by 25 um in x and y. The positions are listed below, from
``signoff/dace_top.bumps.toml``, which ``make bumps`` writes from the top's
power grid.

=====  ==========================  ==========  ===========  ================================
Rail   Bump centre (um)            Columns     Rows         Extent (um)
=====  ==========================  ==========  ===========  ================================
VDD    (12.5 + 50 i, 12.5 + 50 j)  i 0 to 9    j 0 to 12    x 12.5 to 462.5, y 12.5 to 612.5
VSS    (37.5 + 50 i, 37.5 + 50 j)  i 0 to 9    j 0 to 12    x 37.5 to 487.5, y 37.5 to 637.5
=====  ==========================  ==========  ===========  ================================

A bump feeds the M9 straps of its net that its pad covers, at the bump's
height. The chip's bump plan must place its VDD and VSS bumps at these
points.

7.2 Straps
----------

The grid that carries the supply from the bumps to the cells is listed
below. Offsets count from the core's lower left corner to the centre of
the first strap of a pair, and over a partition from its origin.

=======  =========  =========  ========  =========  ========  ===================================
Layer    Level      Width um   Gap um    Pitch um   Offset    Joined to
=======  =========  =========  ========  =========  ========  ===================================
M9       top        1.600      1.600     13.608     4.880     the bumps, M8, M6 of bands and
                                                              partitions
M8       top        1.600      3.800     10.800     3.892     M9 (6.052 from a partition's origin)
M6       partition  0.288      0.096     5.400      1.000     M5, and the partition's supply pins
M5       partition  0.120      0.072     2.700      1.000     M2 rails, M6, the SRAMs' M4 pins
=======  =========  =========  ========  =========  ========  ===================================

Every crossing of an M9 strap with an M6 strap of its net carries a via
stack (V6 to V8). The M9 pitch is an eighth of the column pitch of the
partitions, so a VDD and VSS pair of M9 straps stands over the middle of
each channel between columns. The bands have their own M1, M2, M5 and M6
grid (floorplan description, section 3.2).

7.3 Static drop
---------------

The block's static drop limit of 3 % of the 0.7 V supply (21 mV) is shared
as 1.0 % inside each partition (7 mV, from its M6 pins down) and 2.0 % at the
top (14 mV, from the bumps to the partitions' pins and the bands' cells).
The results are listed below. They rest on the power of section 7.4 and are
estimates.

=========  =====================  ======================================  ======
Level      Share                  Result                                  Run
=========  =====================  ======================================  ======
partition  1.0 %                  0.40 % (2.8 mV)                         p7
top        2.0 %                  4.8 % on VSS (west band), 3.6 % on VDD  t29
                                  (channel between columns 1 and 2)
=========  =====================  ======================================  ======

Over most of the die the top's drop stays under 0.3 %. The misses lie where
the bands' grid joins M9 through few stacks. With bumps 40 um apart the
figures were 4.6 % and 3.3 %, so the bump pitch is not the cause (First pass
to GDS, section 4).

7.4 Power
---------

The power figures come from sign-off's power check of each level, on the
final netlist with extracted parasitics, running the testbench's sustained
workload (``+test=workload``, three passes on both carriers with a soft lead
of 500 cycles) at 1.111 ns. They are listed below, from ``runs/signoff.csv``.

=====================================  ==========  =====================================
Item                                   Power       Run
=====================================  ==========  =====================================
one partition (``u_part0`` measured)   39.2 mW     p7, whole sign-off run
the top's own cells                    41.2 mW     t28, whole sign-off run
the block, 8 partitions and the top    354 mW      sum of the two rows above
=====================================  ==========  =====================================

The top's figure covers its own cells. The partitions are not in it, since
the partition's run had not been given to the top's run (``signoff/pending``,
levels). The block's figure is the sum of the two runs, about 0.51 A at
0.7 V. Each partition's five SRAMs are
counted at the fixed figures of ``signoff/dace_part.limits.toml`` (2.0 mW for
each ``fakeram_256x128`` and 1.2 mW for each ``fakeram7_64x256``, 8.4 mW a
partition), not from their views, so all three figures are estimates.

8 Scan
======

Every flop is a scan flop except the four flops of the two reset
synchronizers, which are on no chain. The chains are stitched by location
after global placement (``flow/scan_stitch.tcl``) and never mix clocks. The
110 chain ports are listed below, with the lengths of runs p7 and t28.

=========================  ====================================  ========  ===========
``scan_in``, ``scan_out``  Chain                                 Clock     Flops
=========================  ====================================  ========  ===========
0 to 12                    the top's own                         ``clk``   924 or 925
13                         the top's own                         ``pclk``  86
``14 + 12p + i``           chain ``i`` of partition ``p``        ``clk``   780 or 781
=========================  ====================================  ========  ===========

In shift mode ``scan_en`` is 1 and both clocks run at 10.0 ns. ``scan_en``
also holds every clock gate open, through the gates' test enable. The scan
ports are timed at 20 % of the chain's clock period (2.0 ns in shift) and
``scan_en`` at 20 % of the ``clk`` period.

The ASAP7 scan flops have an inverted output only, so a chain inverts once
for each flop. A chain of odd length delivers its input inverted and one of
even length delivers it as it went in. The placement step writes each
level's chain list (``scan_chains.txt``, with each chain's clock, length and
inversions) beside its layout, and the scan shift simulation reads it. The
resets should be held at a constant level during test. The shift itself
works with either level, and the reset synchronizers' outputs reach the
chained flops only in capture.

9 Hand-off views
================

The views for chip integration (GDS, LEF, Liberty and parasitics at three
corners, netlists, constraints by mode, pin table and pin order) are written
from the signed-off layouts of both levels. They are listed, with the
``make handoff`` command that rebuilds them, in *Antigorite-DACE hand-off
views*.

10 Figures on the SRAMs' typical views
======================================

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have a typical view
only, which the partition's constraints derate by 0.90 early and 1.10 late at
every corner. The figures that rest on them are estimates, as listed below.

==========================================  ============================================
Figure                                      Why it is an estimate
==========================================  ============================================
partition setup and hold                    paths to and from the SRAMs use the derated
                                            typical view at every corner
flat timing across both levels              includes the same SRAM paths
partition and block power                   the SRAMs are counted at fixed figures
static drop at both levels                  computed at that power
==========================================  ============================================

Every data and control pin of a partition meets a register inside it, so
the arcs of the partition's Liberty views and the top's own paths start and
end at registers and pass through no SRAM.

11 Open items
=============

The items below are open at the time of writing and bear on integration.
Each stands in ``signoff/pending`` with its figure.

* The top's static drop exceeds its 2.0 % share (section 7.3).
* The top misses setup by 9.8 ps at carrier 1's ``soft_in_pass`` (run t29),
  and flat timing misses by 2.6 ps at ``scan_out[15]`` in ``func`` (run t28).
  Both need an ECO stage on the routed layout, which has not been written.
* The deck found 21,478 V6 spacing and 1,906 M7 width markers in the top's
  M6 to M9 via stacks (run t28), so the top's GDS is not clean.
* The top's RTL check has not been run on the layout of run t29, and the
  partition's passing run has not been given to the top's run.
