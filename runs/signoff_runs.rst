.. =====================================================================
.. signoff_runs.rst   clean make signoff runs of both levels
.. =====================================================================

==========================================
Clean sign-off runs
==========================================

Each run below is one ``make signoff`` in a fresh clone of the named commit,
with an empty build folder, the lock beside the clone and the machine's
sign-off command 1.6d. The script lays out both levels to GDS, signs off the
partition and then the top, which finds the partition's whole run beside its
own, and runs the project's own checks beside them.

1 Runs
======

The runs are listed below in order.

=====  ===========  ==============================================  =================================
Run    Commit       Outcome                                         Next step
=====  ===========  ==============================================  =================================
none   ``092e2ac``  partition SIGNOFF PASS, but the lock check      clone placed beside the lock
                    was not applicable: the sign-off command found
                    no locked limits beside the clone
p8,    ``b7c2832``  partition SIGNOFF PASS with the lock (28        ECO margin of the top from 10 to
t32                 checks); the top failed ``slack`` by 0.26 ps,   40 ps; run stopped after the
                    and passed the 17 checks that had ended         checks listed in section 2
t34    ``3a578ae``  ECO reached +40 ps, but its hold repair padded  hold repaired only where it misses
                    766 ends that met hold and gave the setup back  its margin; run stopped after the
                    (+21.6 ps)                                      top's layout
p9,    ``f22097b``  partition SIGNOFF PASS with the lock (28        the same commit's layout again,
t35                 checks) and every own check passed; the top's   with a later documentation
                    sign-off run did not end, because the machine   commit
                    stopped during it
p10,   ``6513cd6``  SIGNOFF PASS at both levels with the lock       scan chains by clock gate at the
t36                 compared, and all 11 own checks passed          top (trial t38)
p12,   ``81571f3``  SIGNOFF PASS at both levels with the lock       release 1.0
t39                 compared, and all 11 own checks passed
=====  ===========  ==============================================  =================================

The partition's layout is the same in all of them (its ECO stage finds
+23.1 ps setup and +7.9 ps hold and changes nothing), so p8 and p9 differ
only in their commit.

2 The setup miss of run t32
===========================

Sign-off timed the top with its own extraction and found one end short:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 501 s
         fail setup/func/SS: -0.000263 ns (at least 0), grid_in_valid[1] to
         u_grid_port.valid[1]$_DFF_P_/D; 1 of 26486 endpoints miss

The router's timing of the same layout gives that path +21.6 ps. The
difference lies in the extraction, which sign-off makes afresh: its clock
tree and wires read about 5 % slower, so the register at the mean arrival,
from which the input budget counts, moved from 786.1 to 824.8 ps, the
capture register from 683.9 to 719.8 ps and the data path from 474.1 to
492.1 ps. Input ports therefore lose about 22 ps between the two tools.
The ECO margin of the top was raised to 40 ps, which 104 ends of that layout
lay under.

The checks of the top that ended before the run was stopped all passed:
lock, size, structure, placement, crossings, design, equiv, bench, grid,
parasitics, electrical, corners, coverage, macros, gatesim, power and lvs.

3 Run p10 and t36
=================

Commit ``6513cd6`` differs from ``f22097b`` only in a document, and its
layouts equal run p9's and t35's. ``make signoff`` took 86 minutes: 68 s
and 260 s for the layouts, 18 minutes for the partition's sign-off and 61
for the top's, of which the DRC deck took all but a few. The closing lines
of the two sign-off runs and of the driver are listed below.

.. code-block:: text

   SIGNOFF PASS dace_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dace_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff checks: 11 passed, 0 failed

The figures that the two runs recorded (``runs/signoff.csv``) are listed
below with the figures of the project's own checks.

=====================================  ===============  ===============
Figure                                 ``dace_part``    ``dace_top``
=====================================  ===============  ===============
Setup slack, worst corner and mode     +29.9 ps         +42.1 ps
Hold slack, worst corner and mode      +7.4 ps          +7.7 ps
Static IR drop (estimate)              0.40 %, 2.8 mV   1.32 %, 9.3 mV
Power, sustained workload (estimate)   39.16 mW         354.64 mW
Lines and branches covered             100 %, 100 %     100 %, 99.7 %
Mutants killed, all and control        96.7 %, 85 %     100 %, 85 %
DRC, judged rules                      0                0
Clock latency and skew, SS             213.8, 15.5 ps   773.8, 44.4 ps
Clock pin slew                         32.8 ps          37.7 ps
Utilization                            54.8 %           76.5 %
SLVT instances                         0                0
=====================================  ===============  ===============

Flat timing across both levels met in ``func`` mode with +22.9 ps of setup
at SS and +7.7 ps of hold at FF, and in ``shift`` mode with +6,455.8 ps and
+7.7 ps. The scan shift passed through the 12 chains of the partition's
final netlist and the 110 chains of the top's with the partitions inside,
with no wrong bit.

The top's DRC deck ran on 660 of the die's 3,300 windows, as the sign-off
configuration draws them, and 384,097 markers in the 16 rules that stock
ASAP7 blocks also break were not judged. The IR drop and the power rest on
the SRAMs' typical-only views, so they are estimates. The survivors of the
mutation check are described in the record *Proofs of the surviving
mutants*.

4 Release run p12 and t39
=========================

Commit ``81571f3`` turns on the top's scan stitch by clock gate (record *Top
clock tree and hold buffers*, section 6.3). Its partition is byte for byte
that of p10, and its top that of trial t38. ``make signoff`` took 93
minutes: 79 s and 345 s for the layouts, 18 minutes for the partition's
sign-off and 67 for the top's, of which the DRC deck took all but a few. The
closing lines are listed below.

.. code-block:: text

   SIGNOFF PASS dace_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4027 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dace_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff checks: 11 passed, 0 failed

The partition's figures equal those of p10 (section 3). The top's are
listed below beside t36's.

=====================================  ===============  ===============
Figure of ``dace_top``                 t36              t39
=====================================  ===============  ===============
Setup slack, worst corner and mode     +42.1 ps         +32.7 ps
Hold slack, worst corner and mode      +7.7 ps          +8.5 ps
Static IR drop (estimate)              1.32 %, 9.3 mV   1.32 %, 9.3 mV
Power, sustained workload (estimate)   354.64 mW        353.28 mW
Cell area of the top's own cells       12,469 um2       11,836 um2
Placed cells of the top                92,684           86,511
Hold buffers placed by the flow        13,797           8,956
Clock latency and skew, SS             773.8, 44.4 ps   773.8, 45.3 ps
Clock pin slew                         37.7 ps          36.3 ps
Utilization                            76.5 %           76.3 %
Flat ``func``, SS setup / FF hold      +22.9 / +7.7 ps  +22.9 / +8.0 ps
Flat ``shift``, SS setup / FF hold     +6,455.8 / +7.7  +6,458.5 / +8.0
=====================================  ===============  ===============

The top loses 9.4 ps of sign-off setup against t36 and stays 32.7 ps clear.
Its DRC deck ran on the same 660 windows and left 389,377 markers in the 16
rules that stock blocks break, none judged. The scan shift passed through
all 110 chains of the final netlists, whose lengths are those of t36.

