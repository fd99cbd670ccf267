.. =====================================================================
.. fir_taps.rst   partition size against the FIR tap count
.. =====================================================================

==================================
FIR tap count of the partition
==================================

1 Run
=====

The full partition RTL was synthesized once for each allowed tap count
(``make fir-taps``), with the package constant ``FIR_TAPS`` changed in a copy
of the package under ``build/``. The base was commit ``d4ead9d``, with the
partition units that were not yet committed (``dace_part``,
``part_ingress``, ``part_cfg``, ``dmrs_gen``, ``dmrs_descramble``,
``occ_despread``, ``est_fir``, ``grid_delay``, ``est_bank``, ``part_egress``)
and the edits to ``joint_solve`` and ``soft_skew`` taken from the working
tree. Synthesis ran at the SS corner with the RVT and LVT libraries, the
partition constraints in ``func`` mode and the registers kept as written.

2 Results
=========

The cells figure below is counted as sign-off counts it, with the SRAMs,
buffers, delay cells and ties aside. Sign-off's size check gave the same
53,600 cells on the six-tap netlist.

==========  ===========  =========  =============  =============================
FIR_TAPS    Cells        Registers  Area (um2)     Synthesis estimate at 1,111 ps
==========  ===========  =========  =============  =============================
4           50,458       9,778      14,653         met, 1 ps to spare
6           53,600       10,313     15,147         met, 2 ps to spare
8           57,270       10,723     15,602         met, 32 ps to spare
10          59,457       11,322     16,014         met, 2 ps to spare
==========  ===========  =========  =============  =============================

Each pair of taps adds 2,200 to 3,700 cells. Four taps gives the partition
nearest the planned 28,000 cells, but no tap count reaches it: the partition
stays at least 22,000 cells over the plan.

3 Where the cells are
=====================

Two causes account for most of the excess. The ASAP7 flops have only an
inverted output, and synthesis keeps every register's polarity for the
equivalence check, so each of the 10,313 registers brings an inverter
(11,698 inverters at six taps). The registers themselves are far above the
plan in some units, as the count by unit at six taps shows.

=====================  ==========  ==========================
Unit                   Registers   Planned cells of the unit
=====================  ==========  ==========================
``est_bank``           3,110       1,200
``est_fir``            2,083       8,000
``joint_solve``        1,625       3,000
``corr``               1,143       8,000
``soft_skew``          836         1,500
other units            1,514       6,300
=====================  ==========  ==========================

4 Second run, after the area changes
====================================

The FIR was changed to share its tap multipliers between I and Q, and the
estimate bank to combine each beat as it is read (commit ``a137801``). The
same sweep was then made again on that commit. The counts are listed below.

==========  ===========  =========  =============  =============================
FIR_TAPS    Cells        Registers  Area (um2)     Synthesis estimate at 1,111 ps
==========  ===========  =========  =============  =============================
4           46,901       9,364      13,972         met, 0 ps to spare
6           48,415       9,747      14,232         met, 3 ps to spare
8           50,415       10,064     14,509         met, 3 ps to spare
10          52,409       10,479     14,822         met, 5 ps to spare
==========  ===========  =========  =============  =============================

Each pair of taps now adds about 1,000 cells. ``FIR_TAPS`` is set to 4, the
count nearest the planned 28,000 cells, which the partition still exceeds by
about 19,000.

5 Not checked
=============

The areas and slacks are synthesis estimates before layout. The tap count
changes neither throughput nor latency, so no simulation was run for this
trial.
