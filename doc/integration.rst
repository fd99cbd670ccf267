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
900 MHz (1.111 ns) and the APB clock ``pclk`` at 150 MHz (6.666 ns). The
ports, registers and protocols are defined in the interface description.

The release run of release 1.1 is the clean ``make signoff`` of commit
``b98ef95``, run p20 for the partition and run t66 for the top; its
sign-off results are listed in the README, section 1. Its layouts equal
those of runs p19 and t65 (the clean ``make signoff`` of ``d570f44``) byte
for byte, and its own checks printed the same reports, so figures below that
name p19 or t65 are those of the release as well. It differs
from release 1.0 (p12 and t39 of commit ``81571f3``) in the top's clock
distribution, its delay pads and its hold repair (floorplan description,
section 4). The
partition's layout is the same as that of p12. Every figure below names
its run, which is the release run unless the text says otherwise. The items
that remain open at the release are listed in section 11.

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
west    core clock source                ``clk``, between the two carriers          M4     y 322.2 to 321.6
west    grid buffer, abutting            ``grid_in_*`` of carrier 1                 M4     y 308.0 to 28.0
east    MIMO detector, abutting          ``grid_out_*``, ``est_out_*``, partitions  M4     y 650.0 to 10.0
                                         0 to 7 from north to south
north   remodulator, across the modem    ``soft_in_*`` of carrier 0                 M5     x 30.0 to 230.0
north   remodulator, across the modem    ``soft_in_*`` of carrier 1                 M5     x 246.0 to 446.0
south   APB master, clock and reset      ``apb_*``, ``pclk``, ``rst_n``,            M5     x 30.0 to 465.0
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
326,688 um2 (run t39, ``runs/signoff.csv``).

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
from M1 to M9 over its area, with its supply grid on M7 to M9 and the
micro-bumps on M9, so no chip wire can cross it. Its LEF closes M1 to M7
over the whole die (*Antigorite-DACE hand-off views*, section 3.2).

=========  ==================  ==========  ===================================  ===========================
Level      Signal routing      Clock tree  Supply                               Pins
=========  ==================  ==========  ===================================  ===========================
partition  M2 to M6            M4 to M6    rails M1, M2, straps M5, M6          signals M4 (west), M5
                                                                                (north), M6 (east), supply
                                                                                on its M6 straps
top        M2 to M7            M4 to M7    rails M1, M2 and straps M5, M6 in    signals M4 (west, east),
                                           the bands, straps M7, M8, M9 over    M5 (north, south), supply
                                           the whole die                        on its M8 and M9 straps
=========  ==================  ==========  ===================================  ===========================

Each partition's abstract closes M1 to M6 over its outline, so the top's
signals cross a partition on M7 alone, north to south between the M7 supply
straps, and meet it only at its pins. The top's M7 straps run over the
partitions and join their M6 supply straps through via arrays, with M8 and
M9 above them.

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

``clk`` enters on the west edge at y = 322.2 um, between the two carriers'
grid pins, and the modem's clock must be brought there. The top distributes
it over a designed trunk, ribs and taps (floorplan description, section 4).
The clock arrivals of the release layout are listed below, measured flat
across both levels by ``make clock-report`` on run t65 with the partition of
run p19, in ``func`` mode, on OpenRCX's extraction of the top as sign-off
reads it. A register's arrival is the midpoint of its early
and late arrival, the mean is taken over the group, and the skew is the
spread between the earliest and the latest midpoint, all in ps.

=========================================  ======  =======  =======  =======  =======
Group                                      Pins    SS mean  SS skew  FF mean  FF skew
=========================================  ======  =======  =======  =======  =======
``clk``, the top's registers               12,015  569.0    20.4     358.1    59.3
``clk``, the top's port registers          1,856   569.6    8.4      353.6    59.3
``clk``, per-partition copies              2,193   568.7    16.1     346.9    58.4
``clk``, registers of all partitions       74,912  569.3    22.0     347.5    52.8
``clk``, partitions' clock pins            8       365.1    4.4      225.2    38.8
``clk``, whole die                         86,927  569.3    26.9     349.0    59.3
``pclk``, its registers                    88      66.6     1.5      37.5     1.7
``pclk``, its port registers               79      66.5     1.4      37.5     1.7
=========================================  ======  =======  =======  =======  =======

The partitions' clock pins lead their registers by the partition's own
insertion delay, 204 ps at SS and 122 ps at FF. The top pads its taps so
that the partitions' registers land with its own, and the two means agree
within 0.3 ps at SS and 11 ps at FF, where the far partitions come up to
38.6 ps later than the near ones. Release 1.0 (run t39) reached the
partitions' pins at 531.1 ps and the whole die at 736.0 ps at SS; the first
release run of release 1.1 (t51) read 329.1 and 533.7 ps on the router's
extraction, 337.9 and 544.5 ps on OpenRCX's, and run t57, before the
delay-cell pads, 366.0 and 570.2 ps with 27.1 ps of skew at SS and 47.6 ps
at FF.

Sign-off times each level on its own extraction. The port budgets of
section 5 count from the mean arrival at the port registers in sign-off's
timing, so the neighbours' registers should be clocked at about that
arrival. The partition's figures are listed below from its sign-off run.
For the top, sign-off of run t65 puts the port registers' mean arrival at
569.0 ps at SS, 434.5 ps at TT and 358.1 ps at FF, and their largest offset
from it at 41.9 ps (FF), within the window of 55.6 ps (its clocks check
passed, 16 of 16 items). The flat figures of the table above read 569.6 and
353.6 ps. Sign-off of t57 had read 570.0 and 362.0 ps, with 30.1 ps.

=============================================  ==========  ==============
Figure                                         Partition   Limit
=============================================  ==========  ==============
``clk``, mean arrival at port registers, SS    213.8 ps    ..
``clk``, mean arrival at port registers, TT    158.3 ps    ..
``clk``, mean arrival at port registers, FF    127.0 ps    ..
``clk``, largest offset from that mean, SS     8.5 ps      55.6 ps in
                                                           ``func``
``clk``, skew over all registers, SS           15.5 ps     ..
clock-pin slew at a register, TT               32.8 ps     60 ps
Run                                            p19         ..
=============================================  ==========  ==============

Release 1.0 (run t39) clocked the top's port registers at 773.8 ps (SS) and
482.2 ps (FF) in sign-off's timing, so a neighbour balanced to it must move
its clock by about 204 ps at SS.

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

The timing results of both levels are listed below. Setup is read at the
slow corner and hold at the fast corner, on extracted parasitics, and each
figure is the worst of the two modes.

==================================  ==============================================  =================
Check                               Result                                          Run
==================================  ==============================================  =================
top, setup                          +7.8 ps at sign-off, +5.9 ps by the router      t65
                                    (three corners in one session)
top, hold                           +9.7 ps at sign-off, +9.0 ps by the router      t65
partition, setup                    +29.9 ps at sign-off, +22.9 ps by the router    p19
partition, hold                     +7.4 ps at sign-off (``scan_in[4]``), +8.0 ps   p19
                                    by the router
flat, ``func``                      +5.9 ps setup (SS), +8.0 ps hold (FF)           t65, flat timing
flat, ``shift``                     +6,478.2 ps setup (SS), +8.0 ps hold (FF)       t65, flat timing
==================================  ==============================================  =================

The top's setup slack excludes paths inside the partitions, which flat timing
covers. The setup miss of run t29 at carrier 1's ``soft_in_pass`` input
(-9.8 ps) was closed by the ECO stage on the routed layout (record *Top
clock tree and hold buffers*, section 6.1).

The worst slack at each group of the top's ports is listed below, from
sign-off's timing of release 1.0's run t39 in ``func`` mode. These figures
were not read again for release 1.1, whose clock reaches the port registers
about 214 ps sooner at SS and whose worst port paths are covered by the
rows above.

=============================  ==========  ============  ==========
Ports                          Budget      Setup (SS)    Hold (FF)
=============================  ==========  ============  ==========
``grid_in_*``                  445 ps      +125.4 ps     +8.5 ps
``soft_in_*``                  610 ps      +32.7 ps      +17.7 ps
``grid_out_*``                 500 ps      +189.9 ps     +72.4 ps
``est_out_*``                  500 ps      +147.3 ps     +76.3 ps
``apb_*`` inputs               3,000 ps    +3,140.1 ps   +9.7 ps
``apb_*`` outputs              3,000 ps    +3,341.3 ps   +65.4 ps
``scan_in``                    222 ps      +160.5 ps     +44.9 ps
``scan_out``                   222 ps      +102.4 ps     +106.4 ps
=============================  ==========  ============  ==========

In ``shift`` mode the scan ports keep at least +7,213.6 ps of setup at SS
and the same hold as in ``func``. The resets meet their one-period bound
with +1,098.2 ps (``rst_n``) and +6,656.2 ps (``presetn``) at SS.

The partition's ports are listed below against its own budgets
(constraints description, section 4.3), from sign-off's timing of run p12
in ``func`` mode. The layouts of runs p15, p16 and p19 are the same.

=========  ================  ========  ============  ==========
Edge       Ports             Budget    Setup (SS)    Hold (FF)
=========  ================  ========  ============  ==========
west       ``grid_in_*``     720 ps    +139.4 ps     +15.7 ps
west       ``cfg_*``         720 ps    +139.8 ps     +21.1 ps
west       ``rst_n``         720 ps    +145.4 ps     +33.1 ps
north      ``soft_in_*``     630 ps    +184.9 ps     +32.2 ps
north      ``bcast_*``       630 ps    +194.1 ps     +34.1 ps
east       ``grid_out_*``    610 ps    +273.1 ps     +51.9 ps
east       ``est_out_*``     610 ps    +277.9 ps     +54.3 ps
scan       ``scan_in``       222 ps    +642.8 ps     +7.4 ps
scan       ``scan_out``      222 ps    +509.9 ps     +69.5 ps
=========  ================  ========  ============  ==========

The top's side of each partition route is covered by section 9.2, which
compares the partition's Liberty with flat timing at these pins.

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
the first strap of a pair, and in a partition from its core's corner.

=======  =========  =========  ========  =========  ========  ===================================
Layer    Level      Width um   Gap um    Pitch um   Offset    Joined to
=======  =========  =========  ========  =========  ========  ===================================
M9       top        1.600      1.600     6.804      4.880     the bumps, M8
M8       top        1.600      3.800     10.800     3.892     M7, M9
M7       top        0.544      2.656     13.608     5.408     M6 of bands and partitions, M8
M6       partition  0.288      0.096     5.400      1.000     M5, the top's M7, the partition's
                                                              supply pins
M5       partition  0.120      0.072     2.700      1.000     M2 rails, M6, the SRAMs' M4 pins
=======  =========  =========  ========  =========  ========  ===================================

Every M7 strap stands under the middle of an M9 strap of its net, and each
layer joins the next through a via array of its own. The M9 pitch is a
sixteenth of the partitions' column pitch (108.864 um), so a VDD and VSS
pair of M9 straps stands over the middle of each channel between columns,
and two or three straps of each net lie under every bump pad. M8 runs
unbroken across the partitions. The bands have their own M1, M2, M5 and M6
grid (floorplan description, section 3.2).

The M6-to-M7 arrays use a cut pitch of 0.340 by 0.080 um and the M8-to-M9
arrays one of 0.114 um, and the M7 straps take the landings, so the via
stacks meet the deck's V6 spacing and M7 width rules. The DRC deck found no
judged marker at either level (runs p19 and t65). At the top it ran on 660
of the die's 3,300 windows, as the sign-off configuration draws them, and
the 380,140 markers in the 16 rules that the kit's stock blocks also break
were not judged (32,852 markers in 10 such rules on 60 of 300 windows in
the partition).

7.3 Static drop
---------------

The block's static drop limit of 3 % of the 0.7 V supply (21 mV) is shared
as 1.0 % inside each partition (7 mV, from its M6 pins down) and 2.0 % at the
top (14 mV, from the bumps to the partitions' pins and the bands' cells).
The worst drop on each rail is listed below, from sign-off's static analysis
with ideal supplies at the partition's M6 pins or at the bumps' 299 feed
points on M9 for each rail. The results rest on the power of section 7.4 and
are estimates.

=========  ======  ====  ================  ============================================  =====
Level      Share   Rail  Result            Worst point                                   Run
=========  ======  ====  ================  ============================================  =====
partition  1.0 %   VDD   0.40 % (2.83 mV)  an SRAM clock buffer at the north edge        p19
partition  1.0 %   VSS   0.19 % (1.36 mV)  an SRAM clock buffer at the north edge        p19
top        2.0 %   VDD   1.37 % (9.60 mV)  a leaf clock buffer at the north-east corner  t66
top        2.0 %   VSS   1.09 % (7.64 mV)  partition 7, at (402.0, 168.9) um             t66
=========  ======  ====  ================  ============================================  =====

Both levels are within their shares. The top's rails are read from the
items of sign-off's drop check in run t66; run t65, whose layout is the
same, gave the same worse rail. Run t57 read 1.38 %, the first release run t51 1.39 % (VDD) and 1.09 % (VSS)
at the top, release 1.0 (run t39) 1.32 % and 1.09 %. Run t29 read 4.8 % on VSS and 3.6 % on
VDD at the top, where the bands' grid joined M9 through few stacks. The M7
straps, the unbroken M8 and the halved M9 pitch closed this (record *Top
power grid*).

7.4 Power
---------

The power figures come from sign-off's power check of each level at TT, on
the final netlist with extracted parasitics, running the testbench's
sustained workload (``+test=workload``, three passes on both carriers with a
soft lead of 500 cycles) at 1.111 ns. The activity comes from a simulation
without cell delays, so glitch power is left out. The figures are listed
below, from ``runs/signoff.csv`` and the power reports of the two runs.

=====================================  ==========  =====
Item                                   Power       Run
=====================================  ==========  =====
one partition (``u_part0`` measured)   39.16 mW    p19
the five SRAMs of a partition          21.26 mW    p19
the top's own cells                    39.62 mW    t65
the block, 8 partitions and the top    352.92 mW   t65
=====================================  ==========  =====

The top's sign-off figure of 352.92 mW is the whole block. It counts each of
the eight partitions at the 39.16 mW of run p19 and adds the top's own
cells, 39.62 mW (16.97 mW internal, 22.61 mW switching and 0.04 mW
leakage). The 223 delay-cell pads draw 0.31 mW of it, where the 501 buffer
pads of run t57 drew 0.99 mW (t57: 40.52 mW for the top, 353.82 mW for the
block). Release 1.0 (run t39) drew 353.28 mW, of which 39.98 mW in
the top's own cells. That is about
0.50 A at 0.7 V. The SRAMs count with the power of their typical views
(12.86 mW for a partition's five) plus the fixed figures of
``signoff/dace_part.limits.toml`` (2.0 mW for each ``fakeram_256x128`` and
1.2 mW for each ``fakeram7_64x256``, 8.4 mW a partition), so all figures
are estimates.

8 Scan
======

Every flop is a scan flop except the four flops of the two reset
synchronizers, which are on no chain. The chains are stitched by location
after global placement (``flow/scan_stitch.tcl``) and never mix clocks. At
the top the stitch also keeps the flops of each clock gate together
(``scan_chain_by_gate``), and 70 links of its chains join flops of different
gates in runs t51, t57 and t65 (74 in t39). The 110 chain ports are listed below, with the
lengths of the release run (p19 and t65), which release 1.1 did not change.

=========================  ====================================  ========  ===================
``scan_in``, ``scan_out``  Chain                                 Clock     Flops
=========================  ====================================  ========  ===================
0 to 11                    the top's own                         ``clk``   924
12                         the top's own                         ``clk``   925
13                         the top's own                         ``pclk``  86
``14 + 12p + i``           chain ``i`` of partition ``p``        ``clk``   781 for ``i`` = 0,
                                                                           3, 6 and 9, 780
                                                                           for the others
=========================  ====================================  ========  ===================

The scan shift simulation of the release netlists passed through the 12
chains of the partition (909 shifts) and the 110 chains of the top with the
partitions inside (1,053 shifts), with no wrong bit.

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

9.1 Views
---------

The views for chip integration (GDS, LEF, Liberty and parasitics at three
corners, netlists, constraints by mode, pin table and pin order) are written
by ``make handoff`` from the signed-off layouts of both levels. They are
described, with the command that rebuilds them, in *Antigorite-DACE hand-off
views*. The views of the release run are listed below with their sizes in
bytes, from the hand-off manifest of release 1.1 (runs p20 and t66), which
names the release commit ``b98ef95`` and a clean tree.

==========================================  ===============  ===============
View                                        ``dace_part``    ``dace_top``   
==========================================  ===============  ===============
GDS (``LEVEL.gds``)                         71,739,922       220,387,180    
LEF (``LEVEL.lef``)                         78,243           368,450        
Liberty, SS                                 1,129,843        5,346,708      
Liberty, TT                                 1,144,137        5,435,288      
Liberty, FF                                 1,158,194        5,431,690      
parasitics, SS                              57,254,233       155,818,494    
parasitics, TT                              57,254,232       155,818,494    
parasitics, FF                              57,254,237       155,818,494    
netlist, logic cells (``LEVEL.v``)          6,973,929        9,681,564      
netlist, physical (``LEVEL_physical.v``)    10,496,847       24,036,657     
constraints, ``func``                       202,709          956,547        
constraints, ``shift``                      202,735          956,733        
pin table (``LEVEL_pins.csv``)              20,743           102,511        
pin order (``LEVEL.pins``)                  3,244            7,479          
total                                       264,913,248      740,166,289    
==========================================  ===============  ===============

With the library set-up script (2,055 bytes), the router's logs
(31,477 bytes) and the manifest itself (5,554 bytes), the files add up to
1,005,118,623 bytes. The partition's LEF
and Liberty views are the ones on which the top was laid out and signed off.

9.2 The partition's Liberty against flat timing
-----------------------------------------------

``make liberty-check`` times the top in ``func`` mode twice, once with the
partition's hand-off Liberty and once flat with its hand-off netlist and
parasitics, and reports the worst slack through each group of partition
pins over all eight instances (*Antigorite-DACE hand-off views*, section 4).
The results for the release views are listed below, setup at SS and hold
at FF, in ps. A positive difference means that the Liberty view reads
better than flat timing.

=========  ==============  ===========  ==========  ==============  ==========  ==========
Group      Setup, Liberty  Setup, flat  Difference  Hold, Liberty   Hold, flat  Difference
=========  ==============  ===========  ==========  ==============  ==========  ==========
grid_in    87.5            87.5         0.0         38.0            38.0        0.0
soft_in    150.2           150.2        0.0         68.4            68.5        -0.1
bcast      151.7           151.7        0.0         75.7            75.7        0.0
cfg        180.3           180.3        0.0         107.4           107.4       0.0
rst_n      209.0           209.0        0.0         199.1           199.1       0.0
grid_out   104.5           104.8        -0.3        30.1            30.1        0.0
est_out    102.9           103.2        -0.3        30.7            30.7        0.0
scan       11.2            11.8         -0.6        61.3            61.3        0.0
=========  ==============  ===========  ==========  ==============  ==========  ==========

The Liberty view and flat timing agree within 0.6 ps at every group, and the
view is never optimistic, against the check's limit of 5 ps (release runs
p19 and t65). The scan group, which missed setup by 3.2 ps in the view and
2.6 ps flat in run t57, meets by 11.2 ps. TT and the ``shift`` mode are not
compared.

10 SRAMs and their typical views
================================

The partition takes an SRAM's read port only in the cycle after an edge
that takes a read (``ce_in`` high, ``we_in`` low), as the kit defines the
macro family, and holds the word in its own register until the next read.
A memory put in place of the kit's macros may therefore leave its read port
undefined after an edge without a read. The project's simulation models of
both SRAMs make the read port unknown after such an edge.

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have a typical view
only, which the partition's constraints derate by 0.90 early and 1.10 late at
every corner. The figures that rest on them are estimates, as listed below.

==========================================  ============================================
Figure                                      Why it is an estimate
==========================================  ============================================
partition setup and hold                    paths to and from the SRAMs use the derated
                                            typical view at every corner
flat timing across both levels              includes the same SRAM paths
partition and block power                   the SRAMs count with their typical views and
                                            fixed figures
static drop at both levels                  computed at that power
==========================================  ============================================

Every data and control pin of a partition meets a register inside it, so
the arcs of the partition's Liberty views and the top's own paths start and
end at registers and pass through no SRAM.

11 Open items
=============

``signoff/pending`` is empty at the release. The items below remain open
and bear on integration.

* Hold buffers and clock structure of the top. The port-register offset of
  the clock tree is not built, and the release holds 8,956 hold buffers at
  the top, 5,088 after the tree and 3,868 on the global routes (record *Top
  clock tree and hold buffers*, sections 4 and 6). The scan chains kept
  within each clock gate brought this down from the 13,797 of run t36.
* Surviving mutants. The seven survivors of the release run (partition
  8, 102, 107 and 110, top 91, 107 and 108) are proved equivalent (record
  *Proofs of the surviving mutants*). Top mutant 107 is proved only for
  inputs that keep the soft lead of 8 to 500 cycles (specification,
  section 2.2).
* Four-state reset simulation. A register that lacks its reset, but whose
  unknown reset input selects a branch that loads a known value, still
  comes out known, so that simulation cannot find the missing reset there
  (specification, section 12).
* SRAM views. The figures that rest on the SRAMs' typical-only views are
  estimates (section 10).
