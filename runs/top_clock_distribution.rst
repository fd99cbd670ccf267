.. =====================================================================
.. top_clock_distribution.rst   designed clk distribution of the top
.. =====================================================================

==========================================
Top clock distribution
==========================================

Release 1.1 replaces the top's stock ``clk`` tree with a designed
distribution: the pin on the west edge in the channel between the rows, a
buffered trunk along that channel, a rib in each vertical channel and band,
and taps, under which the tree builder builds only the leaf level. Delay pads
in front of the taps bring every group of registers to one arrival. The
structure and its derivation are in the floorplan description, section 4.
Runs t40 to t48 were trials on the working tree between ``8ceb93b`` and
``966cd44``, each with 8 threads, on the partition of run p12. Runs t49
(with p13), t50 (with p14) and t51 (with p15) are the clean ``make signoff``
of ``966cd44``, of ``58be4a8`` and of release 1.1, ``2bd1fea``. Flat figures come from
``make clock-report`` (midpoint of early and late arrival, ``func``), hold
buffers from ``make hold-report``.

1 Cause
=======

The stock tree of release 1.0 (run t39) rose from a ``clk`` pin on the south
edge through 13 to 21 stages. It reached the partitions' clock pins at
531.1 ps and the whole die at a mean of 736.0 ps at SS. The 5 % derates on
that length set the hold spread that the input port registers pay, since
the timer gives no common-path credit between a port's reference register
and its capture register. The hold buffers of t39, traced by
``flow/hold_report.tcl`` to the ends that they serve, are listed below.

.. code-block:: text

   group                               ends  buffers  per end   ends > 2
   input port to register               711     5102     7.18        708
   partition output to register         127      277     2.18         59
   register to output port              491     1527     3.11        412
   register to register                 924     2424     2.62        466
   shift path (SE)                      173      284     1.64         10
   shift path (SI)                       78      154     1.97         19
   hold buffers                                 8956

The hold repair ran twice on estimates (after the tree and on the global
routes), against a tree that the global routes time 20 to 25 % slow
(record *Top clock tree and hold buffers*, section 2.2).

2 Trials
========

The trials that decided the structure are listed below. Figures are at SS
unless the column says FF. Two dots mark a figure that the run did not give.

====  ============================================  =========  =========  =========  ==============  ========  ==========
Run   Change                                        Die mean   Die skew   Pins mean  Die mean, skew  Hold      Setup,
                                                    (ps)       (ps)       (ps)       at FF (ps)      buffers   final (ps)
====  ============================================  =========  =========  =========  ==============  ========  ==========
t39   release 1.0, stock tree, south pin            736.0      43.5       531.1      450.9, 30.1     8,956     +40.8
t40   south pin, hub in the middle channel, trunk   ..         ..         ..         ..              ..        ..
      to the north band, routed and timed against
      its estimate only
t41   west pin, trunk along the middle channel,     544.2      77.4       338.6      336.7, 74.9     ..        ..
      rule of twice the width, balance on
      estimates
t42   rule of 0.160 um on M6 and M7                 529.2      69.3       324.6      313.3, 47.5     10,479    ..
t43   balance on extracted wires, hold only in the  ..         ..         ..         ..              ..        ..
      ECO stage; failed in the ECO stage, where
      resized pads held in place overlapped their
      neighbours (DPL-0033)
t44   t43 with resized pads legalized               537.9      40.0       334.7      318.0, 27.2     6,587     ..
t45   gates moved, more taps in the north band;     ..         ..         ..         ..              ..        ..
      failed in routing with one short left by the
      router's first call (DRT-9910), after which
      a second call now follows
t46   input port registers on taps of their own,    564.0      60.0       361.7      332.2, 46.3     5,717     ..
      40 ps early
t47   no port offset, pads of BUFx3 trimmed after   540.6      27.2       337.9      318.8, 26.0     5,866     +8.8
      the route
t48   hold repaired before setup in the ECO stage,  553.8      39.9       352.7      326.5, 33.8     6,193     +16.6
      partition insertion 195 ps
t49   clean run of ``966cd44`` (partition           534.0      41.2       329.3      315.4, 26.4     6,130     +19.6
      insertion 220 ps); sign-off could not read
      the netlist
t50   clean run of ``58be4a8``, nets named apart    534.0      41.2       329.3      315.4, 26.4     6,130     +19.6
      from their buffers; sign-off hold missed by
      4.7 ps at FF
t51   release 1.1, ``2bd1fea``, hold repaired to    533.7      40.1       329.1      315.2, 26.0     8,057     +21.0
      15 ps in the ECO stage
====  ============================================  =========  =========  =========  ==============  ========  ==========

Trial t40 showed the limit of the plan's first form. A ``BUFx16f`` stage
takes 40 to 45 ps at SS for 107 um of default-width wire, and the stock
estimate then matched the extraction within 5 %. From the south pin the north
band, which holds 10,200 of the top's 12,015 registers and all 22 clock
gates, could not be reached in less than about 340 ps, and the gates' trees
add 150 to 250 ps. Moving the pin to the west edge at the channel between
the rows saves the 322 um rise to that channel, which every rib needs.

In t41 the router took none of a rule of twice the width, since the width is
not in M6's and M7's table of widths (0.032, 0.160, 0.288 um), and wrote the
wires as tapers (DRT-9973). With 0.160 um (t42) the trunk and ribs were 13 to
49 ps faster than their estimate, and the partitions' registers spread over
44 ps. The balance on estimated wires cannot see that, so t44 balanced again
on the extracted wires of the routed layout and moved the hold repair there.
That removed the clock spread that t33 had seen: all cells of the tree are
held in place once balanced, so no later legalization moves them.

3 Input port registers
======================

Trial t46 put the input port registers on taps of their own, one rib stage
upstream of their twins, and aimed them 40 ps early, inside the 55.5 ps
window of the port registers. The hold buffers fell from 5,866 to 5,717
against t47 (t44: 6,587), but the soft-symbol port registers, which sit
behind their port clock gate in the north band, set the latest group with
their lead, so every other group was padded later. The die's mean moved to
564.0 ps and the pins to 361.7 ps, over both targets. The offset is not kept.
A port clock gate of its own, fed ahead of the north band, would be needed to
lead the soft-symbol ports without delaying the rest.

4 Release run
=============

Sign-off of run t49 stopped at the top's netlist: every designed clock
buffer and pad shared its name with its output net, which Verilog forbids,
so the netlist reader refused it (``Cannot add cell
`\clock_branch_rib0_north_0' because a signal with the same name was already
created``), and the checks that read it ended in errors. The nets now take
the buffer's name with ``_out``. Run t50 rebuilt the same layout under the
new names, with router figures, clock report and hold report equal to
t49's. Its sign-off passed every check but hold at FF:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 560 s
         fail hold/func/FF: -0.004702 ns (at least 0), u_soft_port.g_carrier[0].port_data_q[80]$_DFF_P_/QN
              to u_soft_port.fanout_data[176]$_DFF_P_/D; 20 of 26483 endpoints miss, by 0.02554 ns in all

The router's final report read +8.2 ps of hold on the same layout. The
failing paths join the soft-symbol port registers, behind carrier 0's port
clock gate, to their fan-out copies behind the partitions' fan-out gates,
so sign-off and the router time these gated groups' clocks at least 13 ps
apart. Run t51 repaired hold to 15 ps in the ECO stage, in case the router
had read these paths between 5 and 15 ps, and its sign-off missed the same
check on the same paths and a few more between gated groups (the inverse's
reciprocals into the broadcast queue):

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 588 s
         fail hold/func/FF: -0.00458 ns (at least 0), u_soft_port.g_carrier[0].port_data_q[80]$_DFF_P_/QN
              to u_soft_port.fanout_data[176]$_DFF_P_/D; 23 of 26483 endpoints miss, by 0.03072 ns in all

So the router reads these paths above 15 ps where sign-off reads them below
zero, and more hold repair on the router's reading cannot reach them. The
cause of the difference was not traced: the ECO stage extracts once for all
corners and sign-off once for each, and the trim sizes pads after the hold
repair, but neither was shown to move these paths. Both rows stand in
``signoff/pending``. Run t51 is the release run of release 1.1, whose top
is therefore not signed off. It met the three clock targets of the release,
as listed below (SS unless noted).

=============================================  ========  ===========  ===========
Figure                                         Target    t39          t51
=============================================  ========  ===========  ===========
``clk``, partitions' clock pins, mean          330 ps    531.1 ps     329.1 ps
``clk``, whole die, mean                       550 ps    736.0 ps     533.7 ps
``clk``, whole die, skew                       45 ps     43.5 ps      40.1 ps
``clk``, whole die, mean and skew at FF        ..        450.9, 30.1  315.2, 26.0
``clk``, port registers, skew                  ..        36.9 ps      6.2 ps
hold buffers in the top's final netlist        4,500     8,956        8,057
flat ``func``, setup at SS, hold at FF (ps)    ..        +22.9, +8.0  +17.8, +7.6
router's final setup and hold (ps)             ..        +40.8, +8.4  +21.0, +8.8
SIGNOFF_ROWS
=============================================  ========  ===========  ===========

The ECO stage's balance on the extracted wires set the aim at 573.0 ps
(late, SS) and took 12 pads off, leaving 438. Its trim after the route sized
93 pads. Of the 63 groups, half ended within 0.6 ps of their aim and nine in
ten within 1.1 ps, three between 3.6 and 5.4 ps early, and the tap of
partition 3, which has no pad, 17.8 ps early, which no trim reaches. The ECO
stage repaired hold first to 15 ps (8,040 buffers), then setup to +40.0 ps,
and its route left no marker. The partitions' pins stand within 18.8 ps of
each other and their registers' mean within 3 ps of the top's.

5 Hold buffers by group
=======================

The hold buffers of t51, traced by ``make hold-report``, are listed below.
The register-to-output buffers of t39 are gone: the output registers and
their neighbours now share taps whose groups land within a few ps of each
other. The input port registers still take 6.9 buffers an end. Their hold
spread is set by the 5 % derates on a 530 ps tree, which the timer gives no
common-path credit against the port's reference register, and it stays the
main cause of the missed target of 4,500. The 15 ps margin that sign-off's
reading of the gated groups asks for added 1,927 buffers against t50, most
of them on register and shift paths.

.. code-block:: text

   group                               ends  buffers  per end   ends > 2
   input port to register               708     4849     6.85        708
   partition output to register          69      229     3.32         69
   register to register                1012     2555     2.52        629
   shift path (SE)                       77      223     2.90         66
   shift path (SI)                      681      889     1.31         60
   hold buffers                                 8057

The shift-enable ends are the clock gates' test enables and the registers
behind them, whose clock stands behind the gates' trees. The target stands
in ``signoff/pending`` with its figure. The attempts made were the hold
repair on extracted wires alone (t44, 6,587), the input port registers
clocked 40 ps early (t46, 5,717, not kept) and the hold repair ahead of the
setup repair (t48 to t50, 6,130), each under the 5 ps margin that sign-off
then refused.

6 Power
=======

Sign-off's power check of run t50 (whose layout equals t49's) put the top's
own cells at 41.71 mW against 39.98 mW in release 1.0, the instances of
sign-off's ``power/instances.tsv`` grouped by name as listed below (mW, TT,
the sustained workload).

=====================================  =========  =========  =========
Group                                  t39        t50        Change
=====================================  =========  =========  =========
setup and design repair buffers        18.22      18.47      +0.25
registers                              9.86       9.96       +0.10
tree builder's buffers (all of t39's)  4.66       4.76       +0.10
designed trunk and ribs                ..         0.89       +0.89
pads                                   ..         0.86       +0.86
taps                                   ..         0.31       +0.31
hold buffers                           2.10       1.50       -0.60
clock gates and the rest               5.14       4.97       -0.17
top's own cells                        39.98      41.71      +1.73
=====================================  =========  =========  =========

The designed levels cost 2.1 mW: 117 large buffers that drive the wide
trunk and rib wires, and 438 pads, which toggle every cycle. The shorter
tree gave back less in hold buffers than that, so both power targets of the
release are missed, and the rows stand in ``signoff/pending``. The release
run t51 adds 1,927 hold buffers to t50 (about 0.5 mW by their mean power).
Padding each rib's driver in place of each tap (review finding K4) would
take about 70 pads off, about 0.14 mW.

7 Extraction
============

Sign-off's failing paths of t51 were traced once its layout had been
rebuilt from ``2bd1fea`` in a clean build (the rebuild equals t51: the
router's final report, the clock report and sign-off's slack check gave the
same figures). On the path from ``u_soft_port.g_carrier[0].port_data_q[80]``
to ``u_soft_port.fanout_data[176]``, sign-off read -4.6 ps at FF and the
router's timer, with the router's extraction and FF alone, +20.9 ps. With
sign-off's own SPEF of FF read into the same session, the router's timer
read -4.55 ps: the timers agree and the extractions differ. The launch
register's clock came 29 ps later in sign-off's reading and the capture
register's 53 ps later.

Sign-off extracts with OpenRCX and the kit's rules file, whose tables hold
one width a layer, 0.032 um on M6 and M7. The designed nets are drawn
0.160 um wide. The router's extraction reads them at that width; OpenRCX
gives every wire the resistance of the rule's width. The trunk net
``clock_trunk_1_1_out`` read as below.

.. code-block:: text

   extraction          total C (fF)   sum of R (ohm)   longest segment
   router's own        31.3             676            ..
   OpenRCX, sign-off   21.2           1,971            1,375.7 ohm, about 110 um of M7 (12.5 ohm/um)

Every stage of the trunk and ribs is therefore 3 to 14 ps slower at FF in
sign-off's reading, and more where a stage drives a longer wire, so the
groups behind different clock gates, padded to one arrival on the router's
extraction, stand apart at sign-off. Extracted again by OpenRCX, the layout
of t51 puts the partitions' pins at a mean of 337.9 ps and the whole die at
544.5 ps with 68.3 ps of skew at SS (``make clock-report`` on that SPEF),
where the router's extraction had read 329.1, 533.7 and 40.1 ps.

The routed top is now extracted by OpenRCX as sign-off does
(``flow/extract.tcl``, from a DEF, with the kit's rules and the cut
resistances of the kit's RC settings), and the ECO stage's balance, trim,
hold repair and the final views read that extraction. The partition, which
has no wide wires, keeps the router's extraction. The SPEF written by
``flow/extract.tcl`` for the rebuilt t51 equals sign-off's byte for byte
but for its date line. The rule of 0.160 um stays for its spacing, which
keeps the neighbours' coupling off the trunk; its width gives no timing
credit in sign-off's extraction.

With the clock timed as sign-off times it, the setup margin of the routed
top falls from 40 to 10 ps and the hold margin from 15 to 6 ps. The last
route is extracted once more after the clock trim and, under 3 ps of hold,
repaired again.

8 Hold cells and power
======================

The trials below restarted the ECO stage from the routed layout of the
rebuilt t51 (``7_route.odb``), on the working trees after ``e175ee0``. The
hold buffers are those that the ECO stage's first repair inserted.

====  ===============================================  ========  ========  ==================================
Run   Change                                           Hold      Top's     Result
                                                       buffers   power
                                                                 (mW)
====  ===============================================  ========  ========  ==================================
t52   OpenRCX in the ECO stage, margins 10 and 8 ps    6,940     ..        one marker left by the router on a
                                                                           designed tee net after the trim
t53   t52 and the kit's delay cells for hold repair    4,807     ..        stopped for t54 once its first
                                                                           route was clean
t54   t53, hold margin 6 ps, marked nets routed anew   4,396     40.52     sign-off slack passed: setup +18.9,
                                                                           hold +10.5 ps
t55   t54 and repair buffers with 40 ps of slack one   4,396     ..        every cell back: the database's
      size smaller, on the last extraction                                 swaps left nets without wires in
                                                                           the timer; layout equals t54's
t56   t55 with the swaps made through the timer        4,396     ..        every cell back: the worst path
                                                                           fell from +4.6 to +0.2 ps with no
                                                                           smaller cell on it; = t54
t58   t56, the worst path allowed to lose 5 ps         4,396     ..        21,065 cells kept; after their
                                                                           route of 27,286 nets setup read
                                                                           -47.9 ps (TNS -203.7 ps); not kept
====  ===============================================  ========  ========  ==================================

The tee net of t52 met itself on M6 near the north edge after the trim
resized a pad on it, and routed again with its wide rule it did so again;
without the rule it routed clean. The ECO stage therefore routes the nets
that the router's markers name once more from new guides, and a designed
net among them without its wide rule.

Hold repair may now use the kit's delay cells HB1xp67 to HB4xp67, which the
bar on the kit's narrow cells keeps out of every other step. At FF the
largest takes 34 ps for 0.102 um2, where ``BUFx2`` takes 13 ps for
0.073 um2. In t54's final netlist the 4,412 hold buffers were 2,916 HB1xp67, 335 HB2xp67,
449 HB3xp67, 696 HB4xp67 and 16 buffers, routed without a marker, and they
draw 0.28 mW against 1.50 to 2.10 mW before. The top's own power of t54 is
grouped as in section 6 below (mW, sign-off's power check on the top alone).

=====================================  =========  =========  =========
Group                                  t39        t50        t54
=====================================  =========  =========  =========
setup and design repair buffers        18.22      18.47      18.46
registers                              9.86       9.96       9.94
tree builder's buffers (all of t39's)  4.66       4.76       4.76
designed trunk and ribs                ..         0.89       0.89
pads                                   ..         0.86       0.99
taps                                   ..         0.31       0.31
hold buffers                           2.10       1.50       0.28
clock gates and the rest               5.14       4.97       4.89
top's own cells                        39.98      41.71      40.52
=====================================  =========  =========  =========

The 501 pads of t54 (438 in t51) bring every group to the latest, the tap of
partition 3, on sign-off's slower trunk. The block's 353.82 mW stays
0.54 mW over release 1.0's.

The power recovery of t55, t56 and t58 (``flow/power_recovery.tcl`` of
``6ca4610``) gave each repair buffer or inverter whose output had 40 ps of
setup slack the next smaller cell, on the extraction of the last route,
and sent a cell back where a path through it fell under the margin or a
slew or capacitance limit broke. A master swapped in the database alone
left the nets of the swapped cells without their extracted wires in the
timer: with every cell back, hold read -4.0 ps where it had read +9.9 ps
(t55). The timer's own cell replacement keeps them (a test on 10,815
buffers, down and back, gave the same slacks), but the worst path then fell
by 4.4 ps with no smaller cell on it, through neighbours whose edges
changed, and the margin sent every cell back (t56). Allowed to lose 5 ps,
t58 kept 21,065 smaller cells; their legalization moved neighbours, the
route of 27,286 nets changed the wires, and the last extraction read setup
at -43.4 ps, which the stage does not repair there. The recovery was taken
out again. Made before the ECO stage's setup repair, on the extraction of
the first route, it could be repaired with the rest; that is left for a
later release.

9 Release run t57
=================

Runs p16 and t57 are the clean ``make signoff`` of ``8d76068`` in a fresh
clone with an empty build folder. The top's layout equals t54's byte for
byte, and the partition's p12's. The figures are listed below against t39
and the first release run t51 (SS unless noted; clock figures of t57 on
OpenRCX's extraction, of t39 and t51 on the router's).

=============================================  ========  ===========  ===========  ===========
Figure                                         Target    t39          t51          t57
=============================================  ========  ===========  ===========  ===========
``clk``, partitions' clock pins, mean          330 ps    531.1 ps     329.1 ps     366.0 ps
``clk``, whole die, mean                       550 ps    736.0 ps     533.7 ps     570.2 ps
``clk``, whole die, skew                       45 ps     43.5 ps      40.1 ps      27.1 ps
``clk``, whole die, mean and skew at FF        ..        450.9, 30.1  315.2, 26.0  354.3, 47.6
``clk``, port registers, skew                  ..        36.9 ps      6.2 ps       6.4 ps
hold buffers in the top's final netlist        4,500     8,956        8,057        4,412
the top's own power (mW)                       36.0      39.98        41.92        40.52
the block's power (mW)                         < 353.28  353.28       355.22       353.82
placed cells of the top                        < 86,511  86,511       85,881       82,299
flat ``func``, setup at SS, hold at FF (ps)    ..        +22.9, +8.0  +17.8, +7.6  -2.9, +8.0
router's final setup and hold (ps)             ..        +40.8, +8.4  +21.0, +8.8  -3.2, +4.4
sign-off setup and hold, top (ps)              ..        +32.7, +8.5  +47.9, -4.6  +18.9, +10.5
=============================================  ========  ===========  ===========  ===========

Sign-off of the top passed 26 checks and ended in SIGNOFF FAIL, failed:
electrical, open: goals. Setup read +18.9 ps and hold +10.5 ps, the drop
1.38 % and the port registers stood within 30.1 ps of their mean at FF. The
electrical check found one pin over the slew limit, ``rebuffer54653/A`` at
201.9 ps against 200 ps at SS in both modes; the router's timer reads the
same pin on the same extraction, but the ECO stage repaired no slew after
its last route. The goals check found the block at 353.82 mW against
353.27 mW, which stands in ``signoff/pending``. Hold at FF, which t51
missed, passed in both modes. Of the project's own checks, flat timing
missed setup in ``func`` mode at SS by 2.9 ps on ``scan_out[15]`` and
``scan_out[14]``, from partition 0's last scan flops through the top's
repeaters; the layout of t51 read +2.3 ps there on OpenRCX's extraction.
The other seven checks passed; the hold report is below.

.. code-block:: text

   group                               ends  buffers  per end   ends > 2
   input port to register                99       99     1.00          0
   partition output to register          53       53     1.00          0
   register to output port              111      111     1.00          0
   register to register                5050     5057     1.00          2
   shift path (SE)                       77      120     1.56          0
   shift path (SI)                      140      140     1.00          0
   all ends                            5530     5580
   hold buffers                                 4412

A buffer that serves several ends counts once for each. The input port
registers, which took 6.85 buffers an end in t51, take one: the hold margin
is 6 ps where it was 15, and a delay cell gives up to 34 ps at FF.

The ECO stage now repairs slew and capacitance limits too when it checks
the last route (``381d779``). Trial t60 ran that stage from t57's routed
layout: it put one buffer in front of the pin and resized one cell, routed
three nets again, and sign-off's electrical and slack checks then passed
(19 of 19 and 42 of 42 items). No clean run of that commit was made.

10 Delay-cell pads and the scan outputs
=======================================

Runs t61 to t64 were made on the working trees between ``5e7a2fa`` and
``d570f44``, each with 8 threads, on the partition of run p16. Run t61 (with
p18) was the clean ``make signoff`` of ``5e7a2fa``, stopped after the
partition's layout for the change below. Trials t62 to t64 restarted the top
from the placed layout of t57, which the tree stage's inputs leave as it is.

10.1 Pads
---------

The pads of t57 drew 0.99 mW of the top's 40.52 mW: 501 ``BUFx3`` of 16 ps
each at SS, which toggle every cycle, and up to 16 in front of one group.
Each candidate cell was timed inside a chain of its own kind at SS and FF,
and its power read at TT, in the timer on the kit's Liberty views with no
wire (the difference between chains of 12 and of 4, a bench of the working
tree, not kept):

=====================  =========  =========  =========  ====================
Cell (LVT)             SS (ps)    FF (ps)    SS / FF    TT power per ps of
                                                        SS delay, relative
=====================  =========  =========  =========  ====================
``BUFx3``              16.2       9.1        1.78       1
``BUFx2``              17.5       9.7        1.80       0.66
``HB1xp67``            19.0       10.0       1.90       0.29
``HB2xp67``            31.9       17.1       1.87       0.21
``HB3xp67``            45.9       24.9       1.84       0.17
``HB4xp67``            61.1       33.3       1.83       0.15
=====================  =========  =========  =========  ====================

The delay cells give a ps of delay for a sixth of the power of ``BUFx3``,
and scale from SS to FF nearly as the buffers do. The pads are therefore
whole ``HB3xp67`` cells, and ``flow/clock_balance.tcl`` changed with them:

* a group early by more than 12 ps takes whole pads until it stands no more
  than 12 ps early, up to a pad late, and a group with none that is early by
  more than 34 ps takes two at the least;
* the trim sizes the two pads nearest the load together, over every pair of
  13 sizes (``BUFx2`` to ``BUFx6f`` and ``HB1xp67`` to ``HB4xp67`` in LVT and
  RVT), and then the third alone. The delay cells of one flavour differ by
  13 to 15 ps and pairs of them cannot split that step; the RVT cells' delays
  fall between. A new size goes through the timer (``replace_cell``), which
  keeps the nets' wires, where the database's swap of t55 did not;
* the trim now also runs after the tree's rounds on estimated wires, and in
  the ECO stage right after whole pads are added or taken off, on the new
  pads' unwired nets, so that no repair sees a group a pad late;
* a pad whose removal would leave its group early by more than 12 ps stays,
  for the trim to size, which ended a pad that partition 7's tap gained and
  lost in turn.

================================================  ========  ========  ==============  ==========================
Run                                               Pads      Pads      Worst group     Result
                                                            (mW)      from its aim
================================================  ========  ========  ==============  ==========================
t57, ``BUFx3`` pads                               501       0.99      ..              release run of ``8d76068``
t62, one ``HB3xp67`` a step, greedy trim          149       ..        23 ps (tree)    stopped after its route
t63, pairs, LVT and RVT sizes, trim at once       223       0.31      3.6 ps          sign-off slack, electrical,
                                                                                      clocks and power passed
================================================  ========  ========  ==============  ==========================

In t62, whole pads of 48 ps left groups up to half a pad from the aim and
the greedy trim of one pad at a time could not split the delay cells' step,
so the tree stage's repairs saw up to 30 ps of skew. In the ECO stage of the
first form of t63, new pads were left unsized until the route after the
repairs, and setup read -66.7 ps after the balance, which the repair then
chased with buffers; with the trim at once it read -36.8 ps there and
+0.3 ps after the route.

10.2 Scan outputs
-----------------

Flat timing missed ``scan_out[15]`` and ``scan_out[14]`` in t57 by 2.9 ps in
``func`` mode at SS. The scan outputs' budget counts from the register
nearest the mean clock arrival, which the constraints choose when they are
read (``at_mean_arrival``). Traced on t57's layout:

* the flat session read the constraints before the wires, and so chose its
  reference on unwired arrivals. It now reads the wires first, as sign-off
  does; the reference becomes a register of partition 6 and the miss
  -4.1 ps;
* a session of the top with the partitions' views chose a top register whose
  clock path shares more with partition 0's than partition 6's does, and
  read +8.4 ps: the common-path credit, not the path, makes the difference;
* sign-off read +69.3 ps on the same output with its reference
  ``u_inv_bcast.g_carrier[0].g_entry[1].factors[117]``. With that reference
  set by hand, the layout tool's timer reads -5.0 ps: it takes the reference
  register's early arrival at the capture edge (528.0 ps) with 9.9 ps of
  common-path credit, where sign-off's timer takes its late arrival
  (611.9 ps) and no credit. Sign-off therefore reads an output budget with a
  reference pin up to the clock's early-to-late spread optimistic. This is
  listed in ``signoff/pending`` as a tool row; flat timing, which takes the
  early arrival, stands in.

The tool row was tried again with sign-off 1.6d on t65's routed layout, in
a run of the timing check alone with its own output folder, and the
output's path was reported from sign-off's own timing script of ``func`` at
SS. Sign-off read ``scan_out[15]`` at +88.6 ps, its reference
``u_out_port.est_out_data[196]`` clocked 612.4 ps after the edge on the
same late delays as the launch path, with no common-path credit; flat
timing of the same layout reads that output at +11.2 ps. The reading is
unchanged, and the row stays.

The ECO stage now repairs the scan outputs against a budget 20 ps tighter
(``eco_scan_out_margin``); the final views read the constraints as written.
Flat ``func`` setup at SS read +7.5 ps in t63 and +5.9 ps in t64.

10.3 Hold margin
----------------

Trial t63 ended with 4,710 hold buffers against the release's 4,500
(t57: 4,412). Trial t64 repaired hold to 4 ps in place of 6 ps on t63's
routed layout, to take off the ends within 2 ps of the margin; it ended with
4,760. The count follows the ends that miss outright, not the margin. Those
come from the spread at FF: the pads scale from SS to FF by 1.84 (RVT 2.0),
the trunk's long wires by 1.3 to 1.8, so the heavily padded groups near the
pin stand earlier at FF than with buffer pads, and the whole die's skew at FF
rose from 47.6 to 59.3 ps (the port registers stay within 37.4 ps of their
mean, against 55.5 ps). The margin of 4 ps is in the release commit; sign-off
read +9.7 ps of hold on t64 (+10.3 ps on t63).

=========================================  ========  ========  ========  ========
Figure                                     t57       t63       t64       t65
=========================================  ========  ========  ========  ========
pads                                       501       223       223       223
hold buffers                               4,412     4,710     4,760     4,760
sign-off setup, top (ps)                   +18.9     +9.2      +7.8      +7.8
sign-off hold, top (ps)                    +10.5     +10.3     +9.7      +9.7
flat ``func`` setup at SS (ps)             -2.9      +7.5      +5.9      +5.9
``clk`` die skew, SS / FF (ps)             27.1,     26.9,     ..        26.9,
                                           47.6      59.3                59.3
top's own power (mW)                       40.52     39.61     ..        39.62
=========================================  ========  ========  ========  ========

10.4 Release run t65
--------------------

Runs p19 and t65 are the clean ``make signoff`` of ``d570f44`` in a fresh
clone with an empty build folder, with 8 threads for the layouts. The top's
layout equals t64's byte for byte, and the partition's p12's. The layouts
took 154 s and 2,517 s, the partition's sign-off 2,292 s and the top's
7,712 s, the DRC deck's check ending at 7,689 s; the driver ended after 211 min.
The partition passed sign-off (27 checks). The top passed 27 checks and
failed the goals check on one item: the block stood at 352.92 mW against
its goal of 353.27 mW, and the pending row of that goal, kept from t57,
then had nothing under it. The project's own checks passed 8 of 8; the
hold report of t65 is below.

.. code-block:: text

   group                               ends  buffers  per end   ends > 2
   input port to register               116      116     1.00          0
   partition output to register          60       60     1.00          0
   register to output port               36       36     1.00          0
   register to register                5248     5264     1.00          5
   shift path (SE)                      145      188     1.30          0
   shift path (SI)                      137      137     1.00          0
   all ends                            5742     5801
   hold buffers                                 4760

Sign-off of t65 read setup +7.8 ps and hold +9.7 ps at the top, the drop
1.37 %, the port registers within 41.9 ps of their mean at FF (window
55.5 ps), 82,096 placed cells and the top's own cells at 39.62 mW, of which
the 223 pads draw 0.31 mW, the 4,760 hold buffers 0.37 mW and the setup and
design repair buffers 18.17 mW (t57: 18.46 mW).

Commit ``f403702`` takes the power goal's row off the pending list. Sign-off
of the top was started again on t65's build from that commit, beside a run
of the partition with its own output folder; the machine's memory limit
ended the top's run after 11 minutes, in its bench check, and the
partition's run was then stopped.

10.5 Release run t66
--------------------

Runs p20 and t66 are the clean ``make signoff`` of ``b98ef95``, whose
layout inputs are those of ``f403702``, in a fresh clone with an empty build
folder beside the locked copy of the limits, so that the lock was compared;
the top's sign-off ran alone on the machine. The layouts equal those of p19
and t65 byte for byte (the final databases have the same checksums), and the
project's own checks printed the same flat timing, clock and hold reports.
The layouts took 182 s and 3,453 s, the top's for its first quarter hour
beside a timing run on t65's build; the partition's sign-off took
2,806 s and the top's 7,464 s, the DRC deck's check ending at 7,444 s; the
driver ended after 232 minutes. The verdicts and some of the items, their
texts shortened, from the runs' reports:

.. code-block:: text

   SIGNOFF PASS dace_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dace_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   lock   files             0 of 4 locked files are missing or changed
   slack  setup/func/SS     0.007772 ns (at least 0)
   slack  hold/func/FF      0.009714 ns (at least 0)
   clocks port_skew/func/FF/clk  0.041898 ns (at most 0.05555); 0 of 1916 port registers over
   ir     drop/VDD          1.3713 % (at most 2), 9.6 mV
   ir     drop/VSS          1.0921 % (at most 2), 7.64 mV
   goals  power_mw          352.92 (at most 353.27)
   levels dace_part         build/signoff/dace_part/report.json says PASS

``make handoff`` on t66's build wrote 1,005,118,623 bytes with a manifest
that names ``b98ef95`` and a clean tree, and ``make liberty-check`` printed
the same table as on t65 (hand-off description, sections 4.2 and 5).

11 Not done
===========

The rib drivers carry no pads of their own (review finding K4); with the
delay-cell pads the west ribs' taps carry up to six. The soft-symbol port
clock gates take no lead (section 3). The trim balances at SS alone: it
cannot read the FF arrival in the layout tool's session of all corners, and
among sizes of nearly the same delay at SS it does not choose the one that
tracks the trunk at FF, which would take back part of the FF spread that now
costs about 300 hold buffers (section 10.3). The clock arrival targets are
missed on sign-off's extraction: the trunk to partition 3 would need shorter
stages or a pin nearer the middle of the die. The power recovery of section
8 would have to run before the ECO stage's setup repair.
