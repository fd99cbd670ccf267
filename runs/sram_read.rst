.. =====================================================================
.. sram_read.rst   SRAM read port after a deselected edge
.. =====================================================================

==========================================
SRAM read port after a deselected edge
==========================================

1 Cause
=======

The kit defines a read of its fakeram macros only on an edge with
``ce_in`` high. The models that the kit ships make ``rd_out`` unknown after
an edge with ``ce_in`` low, and for ``fakeram7_64x256`` it ships an empty
stub. The project's own models held ``rd_out`` instead, and the SRAM
wrappers loaded their output register from the macro on every edge.

The estimate bank reads one 256-bit word every four beats and takes beats
1 to 3 from the wrapper's register on the three cycles after the read, when
the macro is deselected. With the kit's read behaviour those beats carry
whatever the read port shows. With both models made to follow the kit, the
partition's bench at the sign-off command's bench check failed all five of
its tests at beat 1 of window 0 (release 1.1's RTL, commit ``03280f5``):

.. code-block:: text

   FAIL  bench        0 of 5 items passed, 84 s
   fail run/test=workload: BENCH FAIL, after: MISMATCH test=workload cycle=420 part=0
     pass=0 window=0 beat=1 est_out_data expected=e31d173fdeb615ce got=9ea4bbafcce75ec8

A four-state run of the top's workload test in the simulator gave
``xxxxxxxxxxxxxxxx`` on the same beat in every partition. The grid delay
line and the skew buffers take their SRAMs' words only two cycles after a
read, so they were right either way.

2 Mend
======

Each wrapper registers ``ce & ~we`` and clocks its output register through
a clock gate of its own, open in the cycle after a read edge and while the
core reset is asserted. The register holds the word until the next read,
and no logic takes a macro's read port after an edge without a read. A first
version used a load enable on the register instead. The partitions built
from both versions are compared below with release 1.1's, each taken
through the partition's flow from synthesis to GDS on this machine with 8
threads. Power is the sign-off command's power check alone on each layout,
and the slacks are the router's final report (SS setup with ``scan_en`` low,
hold over all corners).

=====  ==================================  ============  ============  =========  ========  ========
Run    RTL                                 Logic cells   Registers     Power      Setup     Hold
=====  ==================================  ============  ============  =========  ========  ========
p21    release 1.1 (``03280f5``)           47,223        9,364         39.16 mW   +22.9 ps  +8.0 ps
p22    load enable (``74093ad``)           48,625        9,369         39.34 mW   ..        ..
p23    clock gate (``b99a730``)            47,042        9,369         38.26 mW   +18.9 ps  +8.7 ps
=====  ==================================  ============  ============  =========  ========  ========

The load enable put a multiplexer in front of 896 output flops a partition
and clocked them on every cycle, which costs 1.4 mW over the block against
release 1.1's goal of staying below 353.28 mW. The clock gate saves about
0.9 mW a partition instead, since the output flops run only after reads.
In both versions the paths from the macros to their output registers keep
more than 650 ps of slack at SS, read on the routed partition of p22. The
slacks of p22 were not read from the same report and are left out.

With the mend the sign-off bench check passed 8 of 8 items at the
partition and 15 of 15 at the top, coverage 4 of 4 at the partition, and
the four-state runs of the top's eleven bench tests passed all eleven.

3 Release runs
==============

Runs p24 and t67 are the clean ``make signoff`` of ``b99a730``. The
partition's layout equals p23's byte for byte, and its sign-off passed (28
checks). The top's layout took 1,091 s, and the router's final report read
-14.3 ps of setup on one input port register, behind three hold cells:

.. code-block:: text

   u_soft_port.g_carrier[1].port_data_q[18]$_DFF_P_/D   -14.27 (VIOLATED)   setup, SS
   u_soft_port.g_carrier[1].port_data_q[18]$_DFF_P_/D    76.0 (MET)         hold, FF

Flat timing read -7.1 ps on the same end and failed the own check. The
ECO's setup repair had come before the clock trim, which then moved the
groups' arrivals. Commit ``f93ab82`` makes the first check after the trim
repair setup where it is short. A trial of that repair on a copy of t67's
ECO database sized the hold cells down and left the end at +55.4 ps of
setup and +52.6 ps of hold at FF, with the worst hold unchanged at
10.1 ps. Run t68 carried the build of p24 and t67 on at ``f93ab82``. The
partition's stages came out equal to p24's, and the top was laid out again
from its floorplan, since the partition's views had been written again. Its
ECO log reads:

.. code-block:: text

   eco checked (1): setup -17.2 ps, hold 10.1 ps
   eco setup repaired (1): setup -7.4 ps, hold 10.1 ps
   eco checked (2): setup -0.0 ps, hold 10.1 ps

The ECO's setup figures hold the scan outputs' budget 20 ps tighter than
written. The router's final report read +7.3 ps of setup and +10.1 ps of
hold, and flat timing +10.3 ps of setup at SS and +8.7 ps of hold at FF.
The own checks passed 8 of 8.

The same step had written the partition's GDS again from the same DEF,
equal to p24's in every shape but with new dates in its header, and the
top's first sign-off of t68 failed its levels check, with 28 checks passed,
because no run of the partition had judged that file. It read +9.8 ps of
setup and +10.2 ps of hold, but without the partitions it counted only the
top's own 40.77 mW and drop. The partition's sign-off was run again on the
new file, with the same figures as p24's first (28 checks), and then the
top's (29 checks), which gave SIGNOFF PASS with +9.8 ps of
setup, +10.2 ps of hold, a block power of 346.83 mW and a drop of
1.37 % (VDD) and 1.07 % (VSS).

4 Not checked
=============

The full sign-off was not run on the load-enable version (p22), whose
slacks were not read from the router's final report. The top was not laid
out with the load-enable partition. The estimates of the SRAM paths rest on
the macros' typical views, as before.
The GDS that t68's build wrote again was compared with p24's record by
record with the header dates set aside, not by a geometric comparison.
