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

Release 1.3 is commit ``4131f4c``. Its release run carried the build of
release 1.2's run on at that commit in a fresh clone: run p25 for the
partition, whose layout equals release 1.2's (run p24) byte for byte, and
run t76 for the top, laid out again from its floorplan. The partition's
sign-off gave SIGNOFF PASS (28 checks), the top's SIGNOFF PASS
(29 checks), with the lock compared at both levels, and the
project's own checks passed 8 of 8. The release figures are those of p25
(equal to p24's) for the partition and t76 for the top.

Release 1.3 differs from release 1.2 (runs p24 and t68, commit ``f93ab82``)
in the top's layout flow only: the trees behind the top's clock gates are
built apart from the taps' trees, the four large gates are ``ICGx2``, a gate
between two meeting tee ends hangs on the rib nearer the pin, the trim after
the ECO route may take a pad off a late group, and the ECO stage gives LVT
cells of the data paths with setup slack to spare their RVT twins. Its
``clk`` reaches the partitions' pins 31.6 ps sooner at SS than release
1.2's and 9.3 ps sooner than release 1.1's. Release 1.2 changed the SRAM
wrappers (section 10) and the top's ECO stage against release 1.1 (runs
p20 and t66, commit ``b98ef95``). Release 1.0 is commit ``81571f3`` (runs
p12 and t39). Every figure below names its run, which is the release run
unless the text says otherwise. The items that remain open at the release
are listed in section 11.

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
across both levels by ``make clock-report`` on run t76 with the partition of
run p25, in ``func`` mode, on OpenRCX's extraction of the top as sign-off
reads it. A register's arrival is the midpoint of its early
and late arrival, the mean is taken over the group, and the skew is the
spread between the earliest and the latest midpoint, all in ps.

=========================================  ======  =======  =======  =======  =======
Group                                      Pins    SS mean  SS skew  FF mean  FF skew
=========================================  ======  =======  =======  =======  =======
``clk``, the top's registers               12,015  560.7    23.1     353.4    59.2
``clk``, the top's port registers          1,856   560.5    14.0     349.9    58.4
``clk``, per-partition copies              2,193   560.3    20.6     342.2    59.2
``clk``, registers of all partitions       74,952  555.1    28.0     342.2    59.1
``clk``, partitions' clock pins            8       355.8    6.2      221.4    37.5
``clk``, whole die                         86,967  555.9    31.4     343.8    63.7
``pclk``, its registers                    88      63.0     0.9      35.8     1.2
``pclk``, its port registers               79      63.0     0.9      35.7     1.2
=========================================  ======  =======  =======  =======  =======

The partitions' clock pins lead their registers by the partition's own
insertion delay, 199 ps at SS and 121 ps at FF. The top pads its taps so
that the partitions' registers land with its own, and the two means agree
within 5.6 ps at SS and 11.2 ps at FF, where the far partitions' pins come
up to 37.5 ps later than the near ones. Release 1.2 (run t68) reached the
partitions' pins at 387.4 ps and the whole die at 587.4 ps at SS, with
27.7 ps of skew at SS and 64.7 ps at FF, and release 1.1 (runs t65 and t66)
at 365.1 and 569.3 ps, with 26.9 and 59.3 ps. On both, the latest group
without a pad, to which every other group is padded, was the tree behind
carrier 1's Gram accumulator gate; release 1.3 builds the gated trees apart
from the taps' trees and sizes that gate up (floorplan description,
section 4.2). Release 1.0 (run t39) reached the pins at 531.1 ps and the
whole die at 736.0 ps at SS. The first release run of release 1.1 (t51)
read 329.1 and 533.7 ps on the router's extraction and 337.9 and 544.5 ps on
OpenRCX's.

Sign-off times each level on its own extraction. The port budgets of
section 5 count from the mean arrival at the port registers in sign-off's
timing, so the neighbours' registers should be clocked at about that
arrival. The partition's figures are listed below from its sign-off run.
For the top, sign-off of run t76 puts that mean arrival at 560.6 ps at SS,
428.5 ps at TT and 353.4 ps at FF, and the port registers' largest offset
from it at 41.3 ps (FF), within the window of 55.6 ps (its clocks check
passed, 16 of 16 items). The flat figures of the table above read 560.5 and
349.9 ps. Sign-off of release 1.2 (run t68) had read 591.9 ps at SS and
370.8 ps at FF, with 43.3 ps, and that of release 1.1 (run t65) 569.0 and
358.1 ps, with 41.9 ps.

=============================================  ==========  ==============
Figure                                         Partition   Limit
=============================================  ==========  ==============
``clk``, mean arrival at port registers, SS    208.2 ps    ..
``clk``, mean arrival at port registers, TT    154.7 ps    ..
``clk``, mean arrival at port registers, FF    124.9 ps    ..
``clk``, largest offset from that mean, SS     14.6 ps     55.6 ps in
                                                           ``func``
``clk``, skew over all registers, SS           23.0 ps     ..
clock-pin slew at a register, TT               33.4 ps     60 ps
Run                                            p25         ..
=============================================  ==========  ==============

The partition of release 1.1 (run p19) read 213.8, 158.3 and 127.0 ps, with
8.5 ps of offset and 15.5 ps of skew. Release 1.2 (run t68) clocked the
top's registers 31.3 ps later at SS than release 1.3, and release 1.1 (run
t65) 8.4 ps later, so a neighbour balanced to an earlier release must
clock its registers about that much sooner. Release 1.0 (run t39) clocked
them at 773.8 ps (SS) and 482.2 ps (FF) in sign-off's timing.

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
top, setup                          +9.6 ps at sign-off, +9.4 ps by the router      t76
                                    (three corners in one session)
top, hold                           +9.1 ps at sign-off, +9.2 ps by the router      t76
partition, setup                    +26.6 ps at sign-off, +18.9 ps by the router    p25
partition, hold                     +3.6 ps at sign-off (``scan_in[11]``), +8.7 ps  p25
                                    by the router
flat, ``func``                      +6.1 ps setup (SS), +8.7 ps hold (FF)           t76, flat timing
flat, ``shift``                     +6,482.7 ps setup (SS), +8.7 ps hold (FF)       t76, flat timing
==================================  ==============================================  =================

The top's setup slack excludes paths inside the partitions, which flat
timing covers; the worst flat path of t76 ends at ``scan_out[26]``.
Release 1.2 read +9.8 ps of setup and +10.2 ps of hold at the top at
sign-off and +10.3 ps of setup flat (run t68). Release 1.1 read +7.8 ps of
setup and +9.7 ps of hold at the top and +29.9 ps and +7.4 ps in the
partition at sign-off (runs t65 and p19), and +5.9 ps of setup flat. The first top of release 1.2 (run t67)
missed setup flat by 7.1 ps at an input port register of carrier 1's soft
symbols. Its ECO stage had repaired setup before the clock trim, which then
moved the groups' arrivals, and the ECO stage now repairs setup once more
after that trim (record *SRAM read port after a deselected edge*,
section 3). The setup miss of run t29 at carrier 1's ``soft_in_pass`` input
(-9.8 ps) was closed by the ECO stage on the routed layout (record *Top
clock tree and hold buffers*, section 6.1).

The worst slack at each group of the top's ports is listed below, from
sign-off's timing of release 1.0's run t39 in ``func`` mode. These figures
were not read again for release 1.1 or release 1.2. The clock of release
1.2 reaches the top's registers about 182 ps sooner at SS than that of
release 1.0, and the worst port paths are covered by the rows above.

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
in ``func`` mode, whose layout releases 1.0 and 1.1 share. The partition of
release 1.2 (run p24, equal to p25 of release 1.3) is a new layout, and
these figures by group were not read again for it. Its sign-off read the worst output path at +250.2 ps of
setup at SS (``est_out_data[61]``) and +53.0 ps of hold at FF
(``grid_out_data[30]``), and its worst hold of all paths, +3.6 ps at FF, on
the path from ``scan_in[11]``.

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
judged marker at either level (runs p25 and t76). At the top it ran on 660
of the die's 3,300 windows, as the sign-off configuration draws them, and
the 395,063 markers in the 16 rules that the kit's stock blocks also break
were not judged (35,651 markers in 10 such rules on 60 of 300 windows in
the partition). Release 1.2 (runs p24 and t68) left 386,067 and 35,651
such markers, release 1.1 (runs p19 and t65) 380,140 and 32,852.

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
partition  1.0 %   VDD   0.52 % (3.62 mV)  a hold buffer at the north edge               p25
partition  1.0 %   VSS   0.17 % (1.21 mV)  an SRAM clock buffer at the north edge        p25
top        2.0 %   VDD   1.34 % (9.35 mV)  a clock buffer at the north-east corner       t76
top        2.0 %   VSS   1.07 % (7.47 mV)  partition 7, at (402.0, 168.9) um             t76
=========  ======  ====  ================  ============================================  =====

Both levels are within their shares. The top's rails are read from the
items of sign-off's drop check in run t76, which counts each partition at
the 38.26 mW of its own run. Release 1.2 read 1.37 % (VDD) and 1.07 % (VSS)
at the top (run t68). Release 1.1 read
0.40 % (VDD) and 0.19 % (VSS) in the partition (run p19) and 1.37 % and
1.09 % at the top (run t66). Run t57 read 1.38 % on VDD at the top, the
first release run t51 1.39 % (VDD) and 1.09 % (VSS), and release 1.0 (run
t39) 1.32 % and 1.09 %. Run t29 read 4.8 % on VSS and 3.6 % on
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

=====================================  ==========  ================
Item                                   Power       Run
=====================================  ==========  ================
one partition (``u_part0`` measured)   38.26 mW    p25
the five SRAMs of a partition          21.28 mW    p25
the top's own cells                    39.49 mW    t76
the block, 8 partitions and the top    345.55 mW   t76
=====================================  ==========  ================

The top's own cells draw 39.49 mW, of which the setup and design repair
takes 18.18 mW (``make power-breakdown``). The 209 pads of the clock
distribution draw 0.30 mW, from the instance table of the top's power
check. Release 1.2 (run t68) drew 346.83 mW, 40.77 mW in the top's own
cells, of which 19.15 mW in the repair. Release 1.1 (run t65) drew 352.92 mW at sign-off, of which 39.16 mW
in each partition and 39.62 mW in the top's own cells, with 0.31 mW in its
223 pads. Run t57 drew 353.82 mW, 40.52 mW in the top's own cells and
0.99 mW in its 501 buffer pads, and release 1.0 (run t39) 353.28 mW,
39.98 mW in the top's own cells. The block's sum is about 0.50 A at 0.7 V.
The SRAMs count with the power of their typical views (12.88 mW for a
partition's five) plus the fixed figures of
``signoff/dace_part.limits.toml`` (2.0 mW for each ``fakeram_256x128`` and
1.2 mW for each ``fakeram7_64x256``, 8.4 mW a partition), so all figures
are estimates. The clock gates of the SRAM output registers save about
0.9 mW a partition against release 1.1 (record *SRAM read port after a
deselected edge*, section 2).

8 Scan
======

Every flop is a scan flop except the four flops of the two reset
synchronizers, which are on no chain. The chains are stitched by location
after global placement (``flow/scan_stitch.tcl``) and never mix clocks. At
the top the stitch also keeps the flops of each clock gate together
(``scan_chain_by_gate``), and 71 links of its chains join flops of
different gates in runs t68 and t76, whose placements are equal (70 in
runs t51, t57 and t65 of release 1.1, 74 in t39). The 110 chain ports are
listed below, with the lengths of the release run (p25 and t76). The partition's 9,369 flops make nine chains of
781 and three of 780, where release 1.1's 9,364 made four of 781 and eight
of 780. The top's chains are as long as in release 1.1.

=========================  ====================================  ========  ===================
``scan_in``, ``scan_out``  Chain                                 Clock     Flops
=========================  ====================================  ========  ===================
0 to 11                    the top's own                         ``clk``   924
12                         the top's own                         ``clk``   925
13                         the top's own                         ``pclk``  86
``14 + 12p + i``           chain ``i`` of partition ``p``        ``clk``   780 for ``i`` = 3,
                                                                           7 and 11, 781
                                                                           for the others
=========================  ====================================  ========  ===================

The scan shift simulation of the release netlists (own checks of run t76)
passed through the 12 chains of the partition (909 shifts) and the 110
chains of the top with the partitions inside (1,053 shifts), with no wrong
bit.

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
bytes, from the hand-off manifest of release 1.3 (runs p25 and t76), which
names the release commit ``4131f4c``.

==========================================  ===============  ===============
View                                        ``dace_part``    ``dace_top``
==========================================  ===============  ===============
GDS (``LEVEL.gds``)                         72,989,944       228,632,582
LEF (``LEVEL.lef``)                         78,243           368,450
Liberty, SS                                 1,209,818        5,343,395
Liberty, TT                                 1,217,535        5,391,405
Liberty, FF                                 1,221,715        5,399,805
parasitics, SS                              57,142,993       166,537,096
parasitics, TT                              57,143,043       166,537,096
parasitics, FF                              57,143,046       166,537,096
netlist, logic cells (``LEVEL.v``)          6,980,017        9,683,987
netlist, physical (``LEVEL_physical.v``)    10,432,534       24,155,605
constraints, ``func``                       200,873          952,381
constraints, ``shift``                      200,899          952,567
pin table (``LEVEL_pins.csv``)              20,743           102,511
pin order (``LEVEL.pins``)                  3,244            7,479
total                                       265,984,647      780,601,455
==========================================  ===============  ===============

With the library set-up script (2,055 bytes) and the router's logs
(31,474 bytes), the files other than the manifest add up to
1,046,619,631 bytes. The partition's LEF and Liberty views are the ones on
which the top was laid out and timed at sign-off. The partition's GDS is the
one that run p25 wrote again from p24's final database, which the
partition's sign-off of p25 judged.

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
grid_in    16.8            16.8         0.0         33.6            33.6        0.0
soft_in    13.4            13.4         0.0         61.3            61.4        -0.1
bcast      20.6            20.6         0.0         51.6            51.6        0.0
cfg        114.2           114.1        0.1         97.7            97.7        0.0
rst_n      45.3            45.3         0.0         202.7           202.7       0.0
grid_out   16.6            16.6         0.0         25.8            25.5        0.3
est_out    9.4             9.7          -0.3        26.5            26.5        0.0
scan       13.1            13.5         -0.4        77.5            77.7        -0.2
=========  ==============  ===========  ==========  ==============  ==========  ==========

The Liberty view and flat timing agree within 0.4 ps at every group (release
runs p25 and t76). The view reads better than flat timing at two points, by
0.1 ps at the setup of cfg and by 0.3 ps at the hold of grid_out, well
inside the check's limit of 5 ps. The setup slacks through the partitions'
pins are smaller than release 1.2's (103.8 ps at grid_in, 169.8 ps at
bcast), since the top's threshold-voltage recovery spends the top's share of
those paths down to 15 ps; the partition's own share is unchanged. Release
1.2 (runs p24 and t68) agreed within 0.9 ps, release 1.1 (runs p19 and t65)
within 0.6 ps. The scan group, which missed setup by 3.2 ps in the view and
2.6 ps flat in run t57, meets by 13.1 ps. TT and
the ``shift`` mode are not compared.

10 SRAMs and their typical views
================================

The partition takes an SRAM's read port only in the cycle after an edge
that takes a read (``ce_in`` high, ``we_in`` low), as the kit defines the
macro family, and holds the word in its own register until the next read.
Each SRAM wrapper clocks that register through a clock gate of its own,
open only in the cycle after a read edge and while the core reset is
asserted (record *SRAM read port after a deselected edge*).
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

``signoff/pending`` holds three rows at the release. Two are targets of the
top that release 1.3 misses (``top_own_power`` and ``top_clock_arrival``),
and one is a limitation of the sign-off tool (``output_reference_clock``).
The items below remain open and bear on integration.

* Power of the top's own cells. They draw 39.49 mW against the target of
  36.0 mW (run t76; release 1.2: 40.77 mW, release 1.1: 39.62 mW).
* Clock arrival of the top. The partitions' clock pins are reached at a mean
  of 355.8 ps and the whole die at 555.9 ps at SS, against targets of 330
  and 550 ps (run t76, section 4.2). The skew target of 45 ps is met.
* Output budgets at sign-off. Sign-off's timer counts the reference pin of
  an output budget at its late clock arrival, so it reads an output up to
  the clock's early-to-late spread optimistic. Flat timing, which counts the
  early arrival, stands in (design review, finding K10).
* Surviving mutants. The nine survivors of the sign-off mutants check on
  commit ``b99a730`` (partition 8, 14, 15, 102 and 108, top 22, 91, 107 and
  108) are proved equivalent (record *Proofs of the surviving mutants*).
  Top mutant 107 is proved only for inputs that keep the soft lead of 8 to
  500 cycles (specification, section 2.2).
* Four-state reset simulation. A register that lacks its reset, but whose
  unknown reset input selects a branch that loads a known value, still
  comes out known, so that simulation cannot find the missing reset there
  (specification, section 12).
* SRAM views. The figures that rest on the SRAMs' typical-only views are
  estimates (section 10).
