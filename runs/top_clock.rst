.. =====================================================================
.. top_clock.rst   top clock arrivals, hold buffers and a tree plan
.. =====================================================================

==========================================
Top clock tree and hold buffers
==========================================

The top's ``clk`` tree feeds 12,015 registers in the bands and the
``clk`` pins of the eight partitions, and it is balanced so that each
partition's own tree (185 to 239 ps at SS, from its timing view) ends
with the top's registers. All figures below come from the layouts of run
t29, built from commit ``718e418``: the final netlists and extracted
parasitics of both levels, func mode, with propagated clocks. Flat
figures come from ``make clock-report`` and from sessions built like
``make flat-timing``. Figures of the top alone come from a session on
``final.odb`` with the partitions' timing views and the three corners of
the flow. Arrivals are the midpoint of the early and late arrival, as the
port budgets take them, unless a column says otherwise.

1 Clock arrivals
================

Run t28 was recorded with the partitions' clock pins at 633 ps and the
top's registers at 599 to 786 ps (First pass to GDS, section 2). Run t29
does not show this. The pins are reached about 204 ps ahead of the
registers, which is the partitions' own insertion delay, and the top's
registers stand within 41 ps of each other. The 596 to 725 ps span is
that of ``report_clock_latency``, the earliest early against the latest
late arrival of the rising edge (779 ps on the falling edge), and so it
holds the derates. The sections of ``build/flat/clock_report.txt`` are
listed below, in ps.

====================================  ======  =====  =====  =====  =====  =====  ======
Section, clk                          Pins    Early  Min    Mean   Max    Late   Skew
====================================  ======  =====  =====  =====  =====  =====  ======
SS, top registers                     12,015  595.9  637.8  661.5  678.9  725.4  41.1
SS, port registers                    1,856   595.9  637.8  656.3  677.5  723.6  39.8
SS, per-partition copies              2,193   600.5  642.6  664.3  678.9  725.4  36.3
SS, registers of all partitions       74,912  598.6  642.8  657.5  668.9  716.6  26.2
SS, partitions' clock pins            8       419.1  448.9  453.6  458.1  488.7  9.2
SS, whole die                         86,927  595.9  637.8  658.0  678.9  725.4  41.1
FF, top registers                     12,015  375.5  400.5  416.5  430.2  458.5  29.7
FF, port registers                    1,856   379.8  406.0  415.6  430.2  458.4  24.2
FF, per-partition copies              2,193   375.8  401.2  418.0  429.7  458.5  28.4
FF, registers of all partitions       74,912  379.3  406.0  415.8  425.6  454.5  19.6
FF, partitions' clock pins            8       272.7  291.1  294.1  296.7  315.7  5.6
FF, whole die                         86,927  375.5  400.5  415.9  430.2  458.5  29.7
====================================  ======  =====  =====  =====  =====  =====  ======

Each partition's 9,364 registers have a mean of 653.1 to 661.4 ps and a
skew of 17.8 ps at SS. ``pclk`` reaches 88 registers at 69.6 to 70.8 ps
(SS), with a skew of 1.2 ps. The tree of ``clk`` is 13 to 21 stages
deep, against 6 to 8 in a partition. Its trunk alone takes 190 ps at SS
from the south pin to the first branch, and 239 of its 1,055 buffers
drive a single load.

2 Hold buffers
==============

2.1 Count
---------

The top's final netlist holds 12,584 hold buffers (``hold*``): 6,896 were
placed after the tree (6,570 in run t28) and 5,688 on the global routes.
The partition's holds 1,974, of which 1,309 were placed after its tree. Each top buffer
was traced forward to the ends that it feeds and back to the starts, with
the groups listed below. The hold slack is read at FF, the corner that
binds at every one of these ends, on the flat view.

========================================  ======  =======  ========  =================
Group                                     Ends    Buffers  Per end   FF slack, min/med
========================================  ======  =======  ========  =================
Input ports to port registers             721     5,189    7         16.8 / 46.8
Shift paths (``SI``, ``SE``)              2,325   4,416    1         15.8 / 31.9
Output registers to output ports          415     1,467    4         60.6 / 92.7
Top register to top register              622     980      1         24.7 / 54.7
Partition outputs to top registers        211     532      3         32.3 / 79.1
Top registers to partition pins           0       0        ..        ..
========================================  ======  =======  ========  =================

No buffer stands on a path into a partition pin. The copies are clocked
about 204 ps after the pins, and the partitions' views ask for at most
122 ps of hold after the pin (SS), so the least hold slack there is
+59.9 ps at FF without any buffer. The partition's own 1,974 split into 1,002 on its
input ports, 417 on shift paths and 555 elsewhere.

2.2 Cause
---------

The 5 % derates act on the whole tree, which is three times as long as
a partition's. Each top register is therefore reached about 55 ps (FF)
and 91 ps (SS) later on the late side than on the early side, and the
common path takes back only the share of that which two registers have
in common.

* Input ports. The minimum input delay of 0 counts from the early arrival
  of the reference register, and the port register captures on its late
  arrival. The timer gives no common-path credit between the two, so the
  whole spread is paid. For ``soft_in_pass[3]`` this is 392.1 against
  457.3 ps at FF, which with 8 ps of uncertainty, 5 ps of library hold
  and the 5 ps margin asks for about 68 ps of delay, five or six buffers.
  The partition, whose tree is 190 to 240 ps long at SS, pays 1,002
  buffers on 275 input ports for the same budget, about four each.
* Shift and register paths. 98 % of the shift-path buffers (4,312 of
  4,390) and 975 of the 980 register-path buffers join registers under
  different branches of the 22 clock gates, whose common path ends at or
  above the gate. The gates stand two or three stages above their
  registers (64 to 100 ps at SS on the paths traced). The shift pairs
  are listed below.

==========================  ======  =======  ==============  ===============
Shift pair                  Pairs   Buffers  Per pair        Distance, med
==========================  ======  =======  ==============  ===============
same leaf buffer            5,743   0        0               1.4 um
same tree, other leaf       3,229   83       0.03            2.9 um
across a clock gate         3,113   4,307    1.38            2.3 um
==========================  ======  =======  ==============  ===============

* Padding beyond the need. At the final extraction the padded ends keep a
  median FF hold slack of 32 to 93 ps. At 15 ps a buffer, about 7,900 of
  the 12,584 buffers are more than this extraction needs. The repair ran
  on estimated wires, and on the global routes of ``7_route.odb`` the
  tree reads 20 to 25 % slower than extracted: the mean arrival is 797
  against 661 ps at SS and 522 against 416 ps at FF. The early and late
  arrivals then lie further apart (97 against 65 ps on the path of
  ``soft_in_pass[3]`` at FF).

3 Worst setup path
==================

The worst setup path of the top at SS, func, with ``scan_en`` held low,
misses by 9.2 ps in the view of the top alone (sign-off read -9.8 ps,
First pass to GDS, section 4) and meets by 6.0 ps in the flat view,
whose session picks another reference register. Its figures are listed
below.

==============================================  ======================================
Item                                            Value
==============================================  ======================================
Start, end                                      ``soft_in_pass[3]``,
                                                ``u_soft_port.g_carrier[1].port_pass_q[1]``
Pin, register                                   (252.0, 659.8), (251.0, 658.5) um,
                                                2.3 um apart
Fan-out of the pin                              1 (the port buffer), then 10 hold
                                                buffers of fan-out 1, all within 6 um
Reference of the input delay                    ``u_inv_bcast.g_carrier[1].g_entry[2]``
                                                ``.factors[101]`` at (318.8, 631.3) um
Reference arrival, early / late (SS)            616.6 / 708.6 ps (mean of all: 661.5)
Register arrival, early / late (SS)             627.7 / 719.0 ps
Hold buffers, delay at SS / FF                  337.0 / 137.6 ps
Hold slack, FF / TT / SS                        +74.7 / +122.3 / +204.1 ps
==============================================  ======================================

The input delay counts from the reference's late arrival (708.6 + 610 ps),
and the register captures on its own early arrival, 80.9 ps sooner. The
register stands at its pin and 12 ps after the mean of the tree, so
neither the placement nor the tree is at fault. The miss comes from the
ten hold buffers:

.. code-block:: text

   1318.6 v input external delay
   1356.0 v input58631/Y (BUFx2_ASAP7_75t_R)
   1693.0 v hold81388/Y (BUFx4_ASAP7_75t_R)       10 hold buffers
   1683.9   data required time (1111 + 627.7 - 35.0 - 19.8)
     -9.2   slack (VIOLATED)

Without them the FF hold slack would be -62.9 ps, so six buffers would
do. With six, at 33.7 ps each at SS, the setup slack would be about
+125 ps.

4 Proposal
==========

4.1 Targets
-----------

The targets below keep the balance between the partitions' pins and the
top's registers, and move only the input port registers. Sign-off holds
every register on a port path within 5 % of the period (55.5 ps) of the
mean at every corner, which bounds that move.

=======================  =====  ==============  ===================  ==================================
Group                    Count  Today, SS (ps)  Target, SS (ps)      Bound (ps)
=======================  =====  ==============  ===================  ==================================
Partitions' clock pins   8      449 to 458      as today             ..
Per-partition copies     2,193  pin + 189       pin + 204, never     hold at the pins +59.9 (FF),
                                to 225          before pin + 150     setup into them +184.8 (SS)
Input port registers     712    mean - 13       mean - 45 within     port window 55.5, their outgoing
                                to + 20         10 (- 28 at FF)      hold +26.9 (FF)
Output registers         1,144  mean - 20       as today             hold without buffers +10.3 in
                                to + 12                              and +9.1 out (FF)
=======================  =====  ==============  ===================  ==================================

The output registers get no offset, because their input from the
partitions and their output to the ports pull in opposite directions and
both meet hold at FF without any buffer.

4.2 Expected effect
-------------------

The estimates below count the buffers that the final extraction needs at
FF with a 5 ps margin and 13 to 15 ps a buffer. They were made from the
slacks of run t29, not from a new layout, and they overlap, so they do
not add up.

====================================================  ===========  ============
Step                                                  Buffers now  Estimate
====================================================  ===========  ============
Hold padded for the extracted tree (2)                12,584       about 4,700
Shift chains kept within one clock gate's tree        4,416        about 100
Input port registers at mean -45 ps (SS)              3,588 (1)    1,986, and 4
                                                                   after them
====================================================  ===========  ============

(1) The number that the port paths need at the final extraction, of the
5,189 that they hold.

(2) Either by clock-layer wire values that make the global routes give
the extracted mean arrival, or by a hold pass on extracted wires after
the detailed route.

The setup path of section 3 then needs six buffers and has about
+125 ps, or three to four with the port register 45 ps sooner, and +150
to +180 ps. On every input port path the least setup slack would be
+134 ps, and +89 ps with the offset.

4.3 Trials
----------

Two ways of building the offset were tried on ``5_dplace.odb`` in a
scratch folder, with the tree stage of the flow and its own repair, and
compared with the same stage run unchanged (6,896 hold buffers, 4,779 of
them before the input port registers).

* A latency of -45 ps set on the port registers' clock pins and built
  into the tree as skew: the 196 soft-symbol registers behind their port
  clock gate stayed timed as ideal, the tree grew 95 ps later (598.7 to
  825.0 against 503.8 to 735.3 ps), and hold repair placed 20,595
  buffers. Not usable.
* The port registers moved, after the tree, to 63 new leaf buffers fed
  one stage higher, as ``flow/cts.tcl`` does for the SRAMs: they moved
  16 ps sooner at SS (10 ps at FF) and the hold buffers before them fell
  from 4,779 to 4,638. Feeding them two stages higher left 28 clock slew
  misses.

The offset therefore needs the tree builder to aim at it, and is worth
about 1,600 buffers. The first two steps of section 4.2 need no change to
the tree and are the larger part.

5 Not checked
=============

The estimates of section 4.2 rest on slacks of run t29, so no buffer was
removed and no layout was timed again. The buffers of the setup repair
(7,948 placed and 8,824 removed after the tree) were not traced by end.
Why the repair on the global routes padded more than those routes ask
for (the path of section 3 keeps +41.6 ps at FF there) was not traced.
``make clock-report`` covers func mode at SS and FF, and TT and the shift
mode are not reported. Its check was seen to fail on a top netlist with
``u_part3/clk`` left open (``clk u_part3: no clock pin in this section``).
The check for an arrival that can't be computed was not triggered by any
input tried. The SRAMs' views are typical only, so the partitions'
figures that pass through them are estimates.

6 Outcome
=========

6.1 Setup at the soft-symbol port
---------------------------------

The setup miss of section 3 comes from hold buffers that the repair on
global routes placed against a tree that those routes time slower than
the extraction does, on an input path that gets no common-clock credit.
It is mended on the routed layout by the ECO stage (``flow/eco.tcl``), which
times the extracted wires and repairs setup, and hold where it misses its
margin. At a margin of 10 ps the stage took the top from -4.9 ps to
+10.3 ps (run t32), with flat timing at +17.0 ps setup (SS) and +8.0 ps hold
(FF) and ``scan_out[15]`` met, but sign-off's own extraction then read
-0.26 ps at ``grid_in_valid[1]`` (record *Clean sign-off runs*). With a
margin of 40 ps and no hold padding of ends that meet hold, the stage
reaches +39.9 ps and +7.7 ps (run t35).

6.2 Hold repair on extracted wires (run t33)
--------------------------------------------

Run t33 tried the first step of section 4.2 on the layout of run t32:
no hold repair in the tree and route stages, and all of it in the ECO stage
on extracted wires. It was made with 4 threads, so its placement and tree
differ from t32's, and it has had no sign-off run. Its figures are listed
below beside t32's.

=========================================  ============  ============
Figure                                     t32           t33
=========================================  ============  ============
Hold buffers in the final netlist          14,618        9,719
Setup, extracted, after the ECO (ps)       +10.3         +24.9
Hold, extracted, after the ECO (ps)        +9.5          +6.5
Nets rerouted by the ECO stage             1,880         8,563
Router violations after the ECO            0             0
Flat ``func`` setup at SS (ps)             +17.0         +22.3
Flat ``func`` hold at FF (ps)              +8.0          +6.5
Mean ``clk`` arrival, whole die, SS (ps)   734.1         645.1
Skew, whole die, SS (ps)                   43.2          75.0
=========================================  ============  ============

A third of the hold buffers go, and setup gains 15 ps, so the hold margin
of the route stage was spent on a tree that the global routes time too
slow. The tree of t33 came out with more skew, which its different
placement may explain and which was not traced. The change stays out of
release 1.0 until it has a whole sign-off run.

6.3 Shift chains kept within a clock gate (runs t37 and t38)
------------------------------------------------------------

The second step of section 4.2 was built into the scan stitch. With
``scan_chain_by_gate`` set, the flops of each band that hang from one clock
gate (or from none) follow each other in the chain, each group in a
serpentine of its own and the groups in order along the band. The stitch
now reports the links that join flops of different gates. Run t37 set it at
both levels, and run t38 at the top alone, with the partition of run p10.
Both were trials on the working tree after ``6513cd6`` with 8 threads, like
run t36. The figures are listed below. Run t37's top was built twice, since the flat
timing step found it out of date after the first build, and its figures
are those of the second build, on which the flat checks ran.

=========================================  ============  ============  ============
Figure                                     t36           t37           t38
=========================================  ============  ============  ============
Chain links across clock gates, top        3,081         ..            74
Hold buffers of the top, after the tree    7,631         4,700         5,088
Hold buffers of the top, on global routes  6,166         3,299         3,868
Hold buffers of the top, in all            13,797        7,999         8,956
Hold buffers of the partition              1,972         2,294         1,972
Partition setup, extracted (ps)            +22.9         +19.2         +22.9
Top setup before the ECO (ps)              -4.9          +26.8         -3.9
Top setup, extracted, final (ps)           +39.9         +40.2         +40.8
Top hold, extracted, final (ps)            +7.7          +8.9          +8.4
Flat ``func`` setup at SS (ps)             +22.9         +19.2         +22.9
Flat ``func`` hold at FF (ps)              +7.7          +8.1          +8.0
Mean ``clk`` arrival, whole die, SS (ps)   734.1         642.3         736.0
Skew, whole die, SS / FF (ps)              43.2 / 35.1   42.6 / 39.2   43.5 / 30.1
Clock pin slew, top (ps)                   45.3          55.4          54.7
=========================================  ============  ============  ============

At the top the links across gates fall from 3,081 to 74 and the hold
buffers by 4,841 in t38, a third, close to the estimate of section 4.2. Setup,
hold, flat timing and the tree's balance are unchanged within a few ps,
and the shift through all 110 chains of t38's final netlists passes. In the
partition (487 links across its five gates) the change cost 322 hold
buffers and 3.7 ps of setup in run t37, for reasons that were not traced,
so the partition keeps the stitch by location alone.

With the setting off, the stitch gives the layout of run t36 exactly (the
final DEFs of both levels match byte for byte). Commit ``81571f3`` then
turned it on at the top, and its clean run t39, whose layout equals t38's,
passed sign-off at both levels with +32.7 ps of setup and +8.5 ps of hold
at the top (record *Clean sign-off runs*, section 4). It is part of
release 1.0.

6.4 Still open
--------------

The port-register offset of section 4.1 is not built: both ways tried
failed (section 4.3), and the tree builder has no setting that aims a group
of sinks at an offset. The hold repair on extracted wires of run t33 is not
in the release.
