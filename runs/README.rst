.. =====================================================================
.. README.rst   layout runs of the partition and the top
.. =====================================================================

==========================================
Layout runs
==========================================

The layout runs are listed below in the order in which they were made. Slacks
are at the SS corner with the scan flops, clock gates, 5 % derates and the
locked uncertainty, on estimated wires after detailed placement and with
``scan_en`` held low, unless a note says otherwise. Hold is read on ideal
clocks before the tree and only shows that no path is far off. The target
is a worst setup slack no worse than -56 ps at both levels. Utilization
counts cells, taps and macros (the partitions, at the top) over the core,
and DRC is the detailed router's violation count where a run was routed.

===  =====  ==================  ========  ========  =========  ==================  ===  =============  =========  ==========================
Run  Level  Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Global route        DRC  Die (um)       Util. (%)  Note
===  =====  ==================  ========  ========  =========  ==================  ===  =============  =========  ==========================
p1   part   detailed placement  0         0         -9.5       no overflow         ..   85.1 x 237.6   85.5       ``scan_en`` timed
p2   part   trial: routed       -3.8      ..        +10.0      0 violations        0    85.1 x 237.6   87         Partition density trial
p3   part   detailed placement  0         0         -9.3       no overflow         ..   85.1 x 237.6   85.3       worst +38.5
t1   top    detailed placement  -372.5    -33.3     -7.2       15 tracks over      ..   398.3 x 533.3  81         ``scan_en`` timed
t2   top    global placement    ..        ..        ..         ..                  ..   398.3 x 533.3  ..         fences in all bands
t3   top    detailed placement  -1106.4   -497.2    -7.2       21 % of die > 100   ..   398.3 x 533.3  82         fences west, east
t4   top    detailed placement  ..        ..        ..         ..                  ..   398.3 x 533.3  ..         partial channels
t5   top    detailed placement  -874.2    -93.6     -7.2       3.8 % of die > 100  ..   398.3 x 533.3  82         Top placement
t6   top    detailed placement  -1533.5   -125.7    -7.2       8.9 % of die > 100  ..   398.3 x 533.3  82         broadcast fence
p4   part   detailed placement  0         0         -5.5       no overflow         ..   98.9 x 295.7   54.4       trial outline, worst +35.8
p5   part   detailed placement  0         0         -6.4       no overflow         ..   98.9 x 297.0   53.9       Partition outline, +31.1
t7   top    detailed placement  -548.1    -51.5     -6.9       554 over, 1.6 %     ..   495.1 x 659.9  75.5       Top outline, before
t8   top    detailed placement  -380.9    -4.1      -4.2       4,471 over, 1.7 %   ..   495.1 x 659.9  75.5       Top outline, two units
t9   top    detailed placement  -1374.2   -224.5    -5.5       0 over, 2.6 %       ..   495.1 x 659.9  75.6       east band blocked
t10  top    detailed placement  -164.7    -12.8     -3.2       5,092 over, 1.6 %   ..   495.1 x 659.9  75.5       all three units shorter
t11  top    detailed placement  -188.4    -1.0      -4.3       1,297 over, 1.8 %   ..   495.1 x 659.9  75.5       lane sum, bus stage
t12  top    detailed placement  ..        ..        ..         19,767 over, ..     ..   495.1 x 659.9  ..         all port registers held
t13  top    detailed placement  ..        ..        ..         11,550 over, ..     ..   495.1 x 659.9  ..         reset copies, APB anchors
t14  top    detailed placement  +15.5     0         ..         11,404 over, ..     ..   495.1 x 659.9  ..         ``scan_en`` low in repair
t15  top    detailed placement  ..        ..        ..         502,601 over        ..   495.1 x 659.9  ..         Gram fences
t16  top    detailed placement  -325.5    -8.7      -7.1       52 over, 0.9 %      ..   495.1 x 659.9  ..         channel for wires alone
t17  top    detailed placement  ..        ..        ..         3,524 over, 2.0 %   ..   495.1 x 659.9  ..         repeaters at crossings
t18  top    detailed placement  +22.9     0         -7.1       10,477 over, 1.4 %  ..   495.1 x 659.9  ..         output registers free
t19  top    detailed placement  -136.4    -0.9      -7.1       550 over, 1.6 %     ..   495.1 x 659.9  ..         south-row soft from north
t20  top    detailed placement  +20.2     0         -7.1       2,078 over, 1.7 %   ..   495.1 x 659.9  75.7       Top port registers
t21  top    detailed placement  -259.6    -2.5      -5.2       2,111 over, 1.5 %   ..   495.1 x 659.9  ..         grid registers free
p6   part   GDS                 +30.6     0         +9.1       no overflow         0    98.9 x 297.0   55         First pass, extracted
p7   part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         M5 pitch 2.7 um
t22  top    global route        -64.3     ..        +5.5       1,006 edges over    ..   495.1 x 659.9  ..         First pass, placed WNS
t23  top    global route        -60.8     -0.5      -7.1       64 edges over       ..   495.1 x 659.9  ..         soft copies per partition
t24  top    global route        -68.7     -0.8      -7.1       over after repair   ..   495.1 x 659.9  ..         outputs at north-east
t25  top    detailed placement  -221.0    -2.7      -11.1      9,379 over          ..   495.1 x 659.9  ..         south copies in channel
t26  top    detailed route      -30.7     -0.2      -11.6      no overflow         147  495.1 x 659.9  ..         noise cures off
t27  top    GDS                 -37.6     -2.6      +9.2       no overflow         0    495.1 x 659.9  76         M6 halo, extracted
t28  top    GDS                 +25.7     0         +3.4       no overflow         0    495.1 x 659.9  76         grid copies, extracted
t29  top    GDS                 -9.2      0         +8.5       no overflow         0    495.1 x 659.9  76         M9 over the channels
t30  top    GDS                 +10.0     0         +9.5       no overflow         0    495.1 x 659.9  76         Top power grid, ECO
t31  top    GDS                 +10.3     0         +9.5       no overflow         0    495.1 x 659.9  76         M9 pitch 6.804 um
p8   part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         ECO stage, clean run
t32  top    GDS                 +21.6     0         +9.5       no overflow         0    495.1 x 659.9  76         ECO margin 10 ps
t33  top    trial: GDS          +24.9     0         +6.5       no overflow         0    495.1 x 659.9  76         hold repair in ECO only
t34  top    GDS                 +21.6     0         ..         no overflow         0    495.1 x 659.9  76         ECO margin 40 ps
p9   part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         clean run
t35  top    GDS                 +39.9     0         +7.7       no overflow         0    495.1 x 659.9  76         ECO hold where missed
p10  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         Release run
t36  top    GDS                 +39.9     0         +7.7       no overflow         0    495.1 x 659.9  76         Release run
p11  part   trial: GDS          +19.2     0         +8.1       no overflow         0    98.9 x 297.0   55         chains by clock gate
t37  top    trial: GDS          +40.2     0         +8.9       no overflow         0    495.1 x 659.9  76         chains by clock gate
t38  top    trial: GDS          +40.8     0         +8.4       no overflow         0    495.1 x 659.9  76         Top clock tree
p12  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         Release 1.0
t39  top    GDS                 +40.8     0         +8.4       no overflow         0    495.1 x 659.9  76         Release 1.0
t40  top    trial: GDS          ..        ..        ..         no overflow         0    495.1 x 659.9  76         south pin, hub, estimate
t41  top    trial: GDS          ..        ..        ..         no overflow         0    495.1 x 659.9  76         west pin, trunk and ribs
t42  top    trial: GDS          ..        ..        ..         no overflow         0    495.1 x 659.9  76         0.160 um clock rule
t43  top    trial: ECO          ..        ..        ..         no overflow         ..   495.1 x 659.9  ..         failed: pads overlapped
t44  top    trial: GDS          ..        ..        ..         no overflow         0    495.1 x 659.9  76         balance on extraction
t45  top    trial: route        ..        ..        ..         76 over, rerouted   1    495.1 x 659.9  ..         failed: one short
t46  top    trial: GDS          ..        ..        ..         no overflow         0    495.1 x 659.9  76         port offset 40 ps
t47  top    trial: GDS          +8.8      0         +10.4      no overflow         0    495.1 x 659.9  76         pads trimmed after route
t48  top    trial: GDS          +16.6     0         +9.7       no overflow         0    495.1 x 659.9  76         hold before setup
p13  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         clean run, 966cd44
t49  top    GDS                 +19.6     0         +8.2       no overflow         0    495.1 x 659.9  76         failed: netlist names
p14  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         clean run, 58be4a8
t50  top    GDS                 +19.6     0         +8.2       no overflow         0    495.1 x 659.9  76         sign-off hold -4.7 ps
p15  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         Release 1.1
t51  top    GDS                 +21.0     0         +8.8       no overflow         0    495.1 x 659.9  76         Release 1.1
t52  top    ECO trial           ..        ..        ..         no overflow         1    495.1 x 659.9  76         OpenRCX; tee net marker
t53  top    ECO trial           ..        ..        ..         no overflow         ..   495.1 x 659.9  76         delay cells; stopped
t54  top    final views         -3.2      -0.006    +4.4       no overflow         0    495.1 x 659.9  76         sign-off slack passed
t55  top    final views         -3.2      -0.006    +4.4       no overflow         0    495.1 x 659.9  76         recovery undone, = t54
t56  top    final views         -3.2      -0.006    +4.4       no overflow         0    495.1 x 659.9  76         recovery undone, = t54
p16  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         Release 1.1
t57  top    GDS                 -3.2      -0.006    +4.4       no overflow         0    495.1 x 659.9  76         Release 1.1
t58  top    final views         -47.9     -0.2      +10.6      no overflow         0    495.1 x 659.9  76         power recovery, not kept
p17  part   layout              ..        ..        ..         ..                  ..   98.9 x 297.0   ..         stopped with t58
t59  top    layout              ..        ..        ..         ..                  ..   495.1 x 659.9  ..         stopped with t58
t60  top    ECO trial           ..        ..        ..         no overflow         0    495.1 x 659.9  76         slew repair on t57
p18  part   layout              ..        ..        ..         ..                  ..   98.9 x 297.0   ..         clean run, stopped
t61  top    layout              ..        ..        ..         ..                  ..   495.1 x 659.9  ..         stopped with p18
t62  top    global route        +16.5     ..        ..         no overflow         ..   495.1 x 659.9  76         delay-cell pads, stopped
t63  top    final views         +7.5      0         +10.3      no overflow         0    495.1 x 659.9  76         pairs, scan outputs
t64  top    final views         +5.9      0         +9.0       no overflow         0    495.1 x 659.9  76         hold margin 4 ps
p19  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         clean run, d570f44
t65  top    GDS                 +5.9      0         +9.0       no overflow         0    495.1 x 659.9  76         clean run, d570f44
p20  part   GDS                 +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         Release 1.1
t66  top    GDS                 +5.9      0         +9.0       no overflow         0    495.1 x 659.9  76         Release 1.1
p21  part   trial: GDS          +22.9     0         +8.0       no overflow         0    98.9 x 297.0   55         rebuild of ``03280f5``
p22  part   trial: GDS          ..        ..        ..         no overflow         0    98.9 x 297.0   55         SRAM load enable
p23  part   trial: GDS          +18.9     0         +8.7       no overflow         0    98.9 x 297.0   55         SRAM output gates
p24  part   GDS                 +18.9     0         +8.7       no overflow         0    98.9 x 297.0   55         Release 1.2
t67  top    GDS                 -14.3     -0.04     +10.1      no overflow         0    495.1 x 659.9  76         flat setup -7.1 ps
t68  top    GDS                 +7.3      0         +10.1      no overflow         0    495.1 x 659.9  76         Release 1.2
t69  top    final views         +5.9      0         +9.0       no overflow         0    495.1 x 659.9  76         rebuild of ``b98ef95``
t70  top    tree stage          ..        ..        ..         ..                  ..   495.1 x 659.9  76         gates a rib stage up
t71  top    ECO trial           -55.0     ..        +6.1       no overflow         ..   495.1 x 659.9  76         gates on row nets, stopped
t72  top    tree stage          ..        ..        ..         ..                  ..   495.1 x 659.9  76         gated trees apart
t73  top    final views         +11.2     0         +5.6       no overflow         0    495.1 x 659.9  76         Gram gates ICGx2
t74  top    final views         +10.9     0         +9.9       no overflow         0    495.1 x 659.9  76         trim takes pads off
t75  top    final views         +9.4      0         +9.2       no overflow         0    495.1 x 659.9  76         threshold-voltage recovery
p25  part   GDS                 +18.9     0         +8.7       no overflow         0    98.9 x 297.0   55         Release 1.3
t76  top    GDS                 +9.4      0         +9.2       no overflow         0    495.1 x 659.9  76         Release 1.3
===  =====  ==================  ========  ========  =========  ==================  ===  =============  =========  ==========================

Run t2 stopped in global placement (GPL-0301), and run t4 in the placement
check, with taps outside their rows. Runs p1 to p3 used the partition netlist
of 53,600 cells, and runs t1 to t6 the top netlist of 41,851 cells with the
partition views of the run before.

Runs p4 to t7 were made on the working tree after ``5e9f1dc``, whose layout
settings they changed, with the partition netlist of 47,223 cells and, at the
top, 42,124 cells and the views of run p5. Runs t8 and t9 were made on the
working tree after ``8fc57c6``, with the top netlist of 41,302 cells, and run
t10 on the working tree after ``e2a9895``, with 42,436 cells. For the
top, the global route column gives the router's overflow in tracks and the
share of the die above what detailed routing can fill.

Run t11 was made on commit ``dd6831a``'s RTL (the lane-sum stage in the Gram
accumulator, the registered configuration bus and the status events), with
the top netlist of 43,748 cells and 10,689 registers. On global-route
parasitics it reads -74.5 ps and -0.48 ns. Its worst paths now run from the
configuration bus into the north-east partition's pins, from the east
output registers to their ports, and from the soft valid port to a clock
gate's enable, so the next step is placement of those registers near their
pins rather than more RTL stages.

Runs t12 to t21 were made on the working tree between ``be56067`` and
``0fef07b`` (run t20 is that commit) and are described in the record *Top
port registers and channel load*. From run t14 on, setup repair runs with
``scan_en`` held low.

Runs p6 to t28 are the first pass to GDS, described in the record *First
pass to GDS*. For the runs that reached GDS the slacks are those of the
extracted layout, setup at SS and hold at FF; the others give the placed
figures and, for hold, ideal clocks. The DRC column counts the detailed
router's violations. Run p6 was made on the working tree after ``0fef07b``,
runs t22 to t27 on the working trees between ``0fef07b`` and ``4a85ad7``,
runs p7 and t28 on ``4a85ad7`` and run t29 on the M9 pitch that follows
it.

Runs t30 and t31 are described in the record *Top power grid*. They were
made on ``c22c757`` and ``b17140e`` with the partition of run p7, and their
slacks are those of the extracted layout after the ECO stage, which both
runs reached from -4.8 and -4.9 ps on the routed layout.

Runs p8 to t36 are clean ``make signoff`` runs and one trial, described in
the record *Clean sign-off runs*. The clean runs were each made in a fresh
clone with an empty build folder: p8 and t32 on ``b7c2832``, t34 on ``3a578ae``, p9 and t35
on ``f22097b`` and p10 and t36 on ``6513cd6``. Run t33 was a trial on the
working tree after ``3a578ae`` with four threads, in which the hold repair
was left to the ECO stage on the extracted wires. Their slacks are those of
the router's final report on the extracted layout. The hold slack of run t34
was not recorded.

Runs p11 to t38 were trials on the working tree after ``6513cd6`` with 8
threads, in which the scan chains keep each clock gate's flops together (the
record *Top clock tree and hold buffers*, section 6.3). Run p11 is the
partition of run t37, and run t38 used the partition of run p10.

Runs p12 and t39 are the clean ``make signoff`` of commit ``81571f3``, which
turns the top's stitch by clock gate on. Their layouts equal those of p10
and t38 byte for byte (record *Clean sign-off runs*, section 4).

Runs t40 to t48 were trials of the top's designed clock distribution on the
working tree between ``8ceb93b`` and ``966cd44``, with 8 threads and the
partition of run p12, and are described in the record *Top clock
distribution*. Their slacks are those of the router's final report on the
extracted layout, where it was read. Run t45 stopped with one short left by
the router's first call in the north band, after which a second call follows
such a call. Two more trials were stopped by hand and are not listed: one
after the tree stage, whose input port taps hung on their twins' nets raised
every group's aim, and one whose port groups were never found because of a
fault in the balance script, since mended.

Runs p13 and t49 are the clean ``make signoff`` of commit ``966cd44``. The
partition passed sign-off, and the top's layout met the clock targets, but
sign-off could not read the top's final netlist: each designed clock buffer
and its output net had one name, which Verilog forbids. Commit ``58be4a8``
names the nets apart. Runs p14 and t50 are its clean ``make signoff``, with
the same figures as p13 and t49 from the router and the project's own
checks; sign-off of the top missed hold at FF by 4.7 ps on 20 paths between
gated groups. Commit ``2bd1fea`` repairs hold to 15 ps on the routed top,
and runs p15 and t51, its clean ``make signoff``, are the release run of
release 1.1. Sign-off of t51 missed the same check by 4.6 ps on 23 paths
(record *Top clock distribution*, section 4). The partition's layout equals
that of p12 byte for byte in all four runs.

Runs t52 to t56 and t58 restarted the top's ECO stage from the routed layout
of a clean rebuild of ``2bd1fea``, whose figures equal t51's, on the working
tree after ``e175ee0`` (record *Top clock distribution*, sections 7 and 8).
Their slacks are those of the router's final report on OpenRCX's
extraction, with all three corners in one session, which reads setup about
20 ps and hold about 6 ps below sign-off's single-corner sessions. Run t52
stopped on one marker on a designed net after the clock trim, and t53 was
stopped once t54 had taken its change. Runs t55 and t56 tried the
power recovery, whose cells all went back to their size: in t55 the
database's swaps left nets without their extracted wires in the timer, and
in t56 the worst path moved without a smaller cell on it; their layouts
equal t54's byte for byte. A first try of t55, stopped during its route, is
not listed. Runs p16 and t57 are the clean ``make signoff`` of ``8d76068`` (OpenRCX,
delay cells for hold), the release run of release 1.1. Run t58 added the
power recovery of ``6ca4610``: 21,065 repair buffers one size smaller, whose
route of 27,286 nets left setup at -47.9 ps in the router's final report,
so it was taken out again (``ef5036e``). Runs p17 and t59, the clean ``make
signoff`` of ``b90e1e7`` with that recovery, were stopped during the top's
layout once t58 had shown it. The partition's layout equals that of p12
byte for byte in p16.

Run t60 ran the ECO stage of ``381d779`` on the routed layout of t57, which
then also repairs slew and capacitance limits on its last extraction; it
cleared the pin that t57 failed (record *Top clock distribution*, section 9).
Runs p18 and t61, the clean ``make signoff`` of ``5e7a2fa``, were stopped in
the top's layout for the delay-cell pads. Trials t62 to t64 restarted the top
from the placed layout of t57 on the working trees between ``5e7a2fa`` and
``d570f44`` (record *Top clock distribution*, section 10): t62 with one delay
cell a pad step, stopped after its route, whose slack is the route stage's
after repair; t63 with pairs of pads, the trim after each balance and the
scan outputs' margin; t64 with hold repaired to 4 ps. Their slacks are those
of the router's final report. Runs p19 and t65 are the clean ``make
signoff`` of ``d570f44``; the top's layout of t65 equals t64's byte for
byte, and the partition's that of p12. Runs p20 and t66 are the clean ``make
signoff`` of ``b98ef95``, the release run of release 1.1, which differs from
``d570f44`` in the open items and the documents only; their layouts equal
those of p19 and t65 byte for byte.

Runs p21 to p23 took the partition alone from synthesis to GDS on the
working trees of this release (record *SRAM read port after a deselected
edge*): p21 rebuilt release 1.1's partition at ``03280f5`` as the
reference, p22 the load-enable version of the SRAM wrappers (``74093ad``),
whose slacks were not read from the final report, and p23 the clock-gated
version, whose RTL ``b99a730`` holds. Runs p24 and t67 are the clean ``make
signoff`` of ``b99a730``; p24's layout equals p23's byte for byte, and t67's
flat timing missed setup by 7.1 ps on an input port register after the
ECO's clock trim, so the run was stopped before the top's sign-off. Run
t68 carried the same build on at ``f93ab82``, whose ECO repairs setup
after the trim; the partition's stages came out unchanged, and the top was
laid out again from its floorplan. The partition's GDS, written again in
that build with new dates, was signed off once more before the top's
sign-off. Runs p24 and t68 are the release run of release 1.2.

Run t69 built release 1.1's top again from ``b98ef95`` in a build of its
own, on that commit's partition layout, to the final views; its synthesis,
router figures and flat clock report equal t66's. Runs t70 to t75 were
trials on the working trees between ``bcf66dd`` and ``4131f4c``, each with 8
threads, restarted from the placed top of t68 (record *Top clock
distribution*, section 11): t70 and t72 stopped after the tree stage, t71
after the ECO stage's setup repair (-55.0 ps), and t73 to t75 ran to the
final views, t74 and t75 from t73's routed layout. Runs p25 and t76 carried
the build of p24 and t68 on at ``4131f4c`` in a fresh clone: the
partition's stages ran again and gave p24's layout byte for byte, and the
top was laid out again from its floorplan, with t68's placement byte for
byte and t75's final netlist. Runs p25 and t76 are the release run of
release 1.3.
