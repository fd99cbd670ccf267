.. =====================================================================
.. power_breakdown.rst   power of both levels by group, releases 1.0 and 1.1
.. =====================================================================

==========================================
Power breakdown of release 1.0
==========================================

The figures below break down sign-off's power of release run t39 / p12,
rebuilt from commit ``81571f3``'s inputs. The layouts were rebuilt in a
clean checkout of commit ``8ceb93b``, whose ``make signoff`` inputs equal
release 1.0's and whose ``make clock-report`` gave the release run's figures
exactly. Power is sign-off's: the workload ``test=workload`` on the final
netlist, func mode, TT corner, sign-off's own extraction, 76,969.7 ns long.
The SRAMs have typical-only views and sign-off adds a fixed
``power.macro_mw`` to each, so every figure that holds the SRAMs is an
estimate: the partition's total and SRAM row, the top's partition row and
the whole block's total.

1 Runs
======

1.1 Sign-off runs
-----------------

Four runs of sign-off 1.6d were made from the checkout's root, each with 6
cores, one after the other, while other layout runs went on beside them.
Their closing lines are listed below.

.. code-block:: text

   signoff run signoff/dace_part.toml --only power -j 6 --out build/signoff_power/dace_part
   PASS  power        3 of 3 items passed, 644 s
   figures: power_mw=39.162

   signoff run signoff/dace_top.toml --only power -j 6 --out build/signoff_power/dace_top
   PASS  power        4 of 4 items passed, 383 s
           note: the power of dace_part is only what Liberty and power.macro_mw state, if anything, ...
   figures: power_mw=39.982

   signoff run signoff/dace_part.toml --only power,lvs -j 6 --out build/signoff/dace_part
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  power        3 of 3 items passed, 706 s
   figures: power_mw=39.162

   signoff run signoff/dace_top.toml --only power -j 6 --out build/signoff_power/dace_top
   PASS  power        4 of 4 items passed, 409 s
           note: each dace_part counts with the 39.16 mW of its own run
   figures: power_mw=353.28

The wall times were 10:46, 6:25, 11:49 and 6:52 (min:s), at most 4.4 GB
resident. The first top run was moved to ``build/signoff_power/dace_top_alone``
before the second.

The top counts each partition with the ``power_mw`` of the partition's own
run, which it looks for beside its own ``--out`` folder and under
``build/signoff``. It takes only a run whose inputs hold the digest of the
partition's GDS, which the help text calls "its own run's". A run of ``power`` alone does not read the
GDS, so the first top run, with the partition's power-only run beside it,
left the partitions at their Liberty's power, which is none, and gave the
top's own 39.98 mW. A run in ``build/signoff/dace_part`` with ``power``
alone would not have served either, for the same reason, so the
partition's power check was run there with ``lvs``, which reads the GDS.
The second top run then found it.

The figures reproduce those of t39 and p12, listed below in mW.

==========================  =============  ==========  =============  ==========
Figure (mW)                 t39, recorded  Top, here   p12, recorded  Part, here
==========================  =============  ==========  =============  ==========
power_mw                    353.28         353.279     39.16          39.162
top's own cells             39.98          39.982      ..             ..
clock_power_mw              4.73           4.734       3.47           3.473
sequential_power_mw         9.86           9.862       9.25           9.247
combinational_power_mw      25.39          25.386      5.18           5.181
macro_power_mw              ..             313.297     21.26          21.260
==========================  =============  ==========  =============  ==========

1.2 Sessions
------------

``flow/power_breakdown.tcl`` ran in OpenSTA (``sta``), in two steps for
each level. The power step reads what sign-off's power session read: the
netlist that sign-off exported (``OUT/layout/final.v``), its extraction
(``OUT/parasitics/TT.spef``), the ports' drivers and loads
(``OUT/power/ports.sdc``), the workload's activity
(``OUT/activity/activity.tcl``) and the Liberty files of
``OUT/power/power.tcl``, and lists each instance's power. Every instance's
total equals sign-off's ``instances.tsv`` within 2.3e-13 W. The groups
step links the final netlists flat at SS with the kit's libraries and
``constraints/LEVEL.sdc``, as ``flow/clock_report.tcl`` does, and lists the
port registers and copies by that script's definitions: 1,856 ``clk`` and
79 ``pclk`` port registers and 2,193 copies at the top, as in
``build/flat/clock_report.txt``, and 417 port registers in the partition.
The steps are those of ``make power-breakdown`` (``flow/power.mk``), which
reads the sign-off runs of both levels under ``build/signoff`` and writes
the tables under ``build/power``. For release 1.0 it was run with the
folders of the runs above. The power step took 168 s (partition) and 220 s
(top) in 1.1 and 1.5 GB, the groups step 12 s and 109 s in 0.6 and 4.0 GB,
and the generator 5 s and 11 s.

2 Method
========

Each instance falls into the first group that takes it:

* the partitions and the SRAMs, each with the power that sign-off adds;
* sign-off's clock group (every instance with a clock on an output), split
  into the clock gates (``ICG*``) and the tree buffers;
* hold buffers (``hold*``), input and output port buffers (``input*``,
  ``output*``), and the buffers and gates of setup and design repair
  (``rebuffer*`` and ``remap*`` of ``repair_timing``, ``load_slew*`` of
  ``repair_design``; no ``split*`` is left);
* flip-flops: their clock pin's internal power to the clock network, the
  rest to the port registers, the copies or their unit. The 512 registers
  that are both port registers and copies count as port registers, so 1,681
  copies remain;
* all other cells to their unit by name, and logic with a synthesis name to
  the unit that its fan-out reaches alone, else to that of its fan-in, as
  ``scripts/unit_sizes.py`` attributes it. Buffers of the layout are
  passed through but keep their own group.

Two splits are not in sign-off's table and were measured in the session:

* Clock pins of the flip-flops. The timer weights a flip-flop's output
  energy by its clock pin's activity, so setting the clock pin's activity
  to zero alone also takes the outputs' internal power: in the partition
  that gave 8.487 mW, the outputs' activity at zero alone 1.366 mW and
  both 9.003 mW, which do not add up. The session therefore sets the
  outputs' activity to zero first and then the clock pin's, and the
  difference of the two totals is the clock pin's internal power, the only
  part left that depends on the clock pin. Duties are kept, so the
  energies' conditions keep their weights. This is exact within the
  timer's model.
* Clock wires. A net's switching power is half its capacitance times the
  square of the supply and its toggle rate, counted at its driver, so a
  tree buffer's switching power is split by the wire and pin capacitance
  of its net, which the session reads from the extraction and Liberty.
  This is exact within the same model; the pin share holds the clock pins
  of the flip-flops, clock gates, SRAMs and partitions.

The generator fails, and writes no table, when sign-off's total or its
clock, sequential, combinational and macro groups are not reproduced from
``instances.tsv`` and ``clocks.log`` within 0.001 mW, when an instance's
power in the session differs from sign-off's, when an instance falls into
no group, or when the groups do not add up to the total; it fails with exit
2 on a missing file or a line that it does not understand. On the small
inputs of ``tests/cases/power_breakdown`` it gives a table, and fails as
below on an instance line with a field left out and on a report whose
total is 2 uW higher:

.. code-block:: text

   power breakdown: tests/cases/power_breakdown/instances_unparsed.tsv:3: unparsed line:
       hold1  BUFx2_ASAP7_75t_R  2e-07  1e-07  3.01e-07            (exit 2)
   power breakdown: power_mw: 0.0046 mW from the instances, 0.0066 in the report
   power breakdown: the figures do not reconcile, so no table is written   (exit 1)

3 Top
=====

3.1 Groups
----------

The top's groups are listed below. Added is the power that sign-off adds
to each partition from the partition's own run, and the register clock pins
are pins of flip-flops that are counted in their own rows. Shares are of
the whole block's 353.28 mW. Row 1 and the total hold the SRAMs' power and
are estimates. Nothing is unassigned.

====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========
No.   Group                                          Instances  Internal (mW)  Switching (mW)  Leakage (mW)  Added (mW)  Total (mW)  Share (%)
====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========
1     Partitions (8 x 39.16 mW, own run)                     8          0.000           0.000         0.000     313.297     313.297       88.7
2     Clock network                                     13,028          8.440           2.747         0.003       0.000      11.190        3.2
2.1   tree buffers (internal, leakage)                     925          1.910           0.000         0.003       0.000       1.913        0.5
2.2   clock wires (switching)                               ..          0.000           1.093         0.000       0.000       1.093        0.3
2.3   clock pins of loads (switching)                       ..          0.000           1.654         0.000       0.000       1.654        0.5
2.4   register clock pins (internal)                    12,103          6.530           0.000         0.000       0.000       6.530        1.8
3     Clock gates (ICG)                                     22          0.035           0.038         0.000       0.000       0.073        0.0
4     Hold buffers (hold*)                               8,956          1.613           0.485         0.001       0.000       2.099        0.6
5     Setup and design repair                           29,122          3.468          14.727         0.025       0.000      18.220        5.2
5.1   rebuffer* (repair_timing)                         26,545          2.989          13.263         0.023       0.000      16.275        4.6
5.2   load_slew* (repair_design)                         2,178          0.462           1.442         0.002       0.000       1.906        0.5
5.3   remap* gates (repair_timing)                         399          0.016           0.023         0.000       0.000       0.039        0.0
6     Input port buffers (input*)                          837          0.145           0.047         0.000       0.000       0.192        0.1
7     Output port buffers (output*)                      1,288          0.151           0.153         0.000       0.000       0.304        0.1
8     Port registers                                     1,935          0.823           0.467         0.002       0.000       1.291        0.4
9     Per-partition register copies                      1,681          0.350           0.223         0.001       0.000       0.575        0.2
10    Gram accumulators (g_carrier*.u_gram_acc)         15,676          2.070           2.298         0.005       0.000       4.373        1.2
10.1  registers                                          2,362          0.823           0.506         0.001       0.000       1.331        0.4
10.2  logic                                             13,314          1.246           1.792         0.003       0.000       3.042        0.9
11    Inverses (g_carrier*.u_gram_inv)                  16,352          0.193           0.191         0.004       0.000       0.388        0.1
11.1  registers                                          3,118          0.079           0.042         0.001       0.000       0.122        0.0
11.2  logic                                             13,234          0.114           0.149         0.003       0.000       0.266        0.1
12    Broadcast (u_inv_bcast)                            6,034          0.021           0.023         0.002       0.000       0.046        0.0
12.1  registers                                          2,670          0.009           0.003         0.001       0.000       0.013        0.0
12.2  logic                                              3,364          0.012           0.020         0.001       0.000       0.034        0.0
13    Rest of the top                                    3,683          0.172           1.057         0.001       0.000       1.230        0.3
13.1  grid_port                                            385          0.062           0.384         0.000       0.000       0.446        0.1
13.2  soft_port                                            789          0.047           0.355         0.000       0.000       0.403        0.1
13.3  out_port                                           1,460          0.063           0.318         0.000       0.000       0.381        0.1
13.4  cfg_bus                                              619          0.000           0.000         0.000       0.000       0.000        0.0
13.5  cfg_cdc                                              343          0.000           0.000         0.000       0.000       0.000        0.0
13.6  reset stages                                          28          0.000           0.000         0.000       0.000       0.000        0.0
13.7  apb_regs                                              58          0.000           0.000         0.000       0.000       0.000        0.0
13.8  no unit reached                                        1          0.000           0.000         0.000       0.000       0.000        0.0
14    Taps, fill and decaps                            331,550          0.000           0.000         0.000       0.000       0.000        0.0
----  ---------------------------------------------  ---------  -------------  --------------  ------------  ----------  ----------  ---------
..    Unassigned (sign-off's total less the groups)                                                                           0.000        0.0
..    Total, sign-off's power_mw                       418,069                                                              353.279      100.0
====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========

Sign-off's clock group (4.734 mW) is rows 2.1 to 2.3 and 3. Its sequential
group (9.862 mW) is row 2.4 with rows 8 and 9 and the registers of rows 10
to 13. The top's own cells take 39.982 mW, of which the repair buffers
take 18.2 mW (46 %), and most of that is the switching of the wires that
they drive (14.7 mW).

3.2 Clock pins, hold buffers and tree stages
--------------------------------------------

The register clock pins are listed below by the group of their flip-flop.
A pin whose clock runs in every cycle takes about 0.95 to 1.1 uW, so the
port registers, copies and configuration bus run ungated.

====================================================  ======  ==========  =========  =========
Group of the flip-flop                                Pins    Power (mW)  Each (uW)  Share (%)
====================================================  ======  ==========  =========  =========
Port registers                                         1,935       1.845      0.954       28.3
Gram accumulators (g_carrier*.u_gram_acc): registers   2,362       1.601      0.678       24.5
Per-partition register copies                          1,681       1.466      0.872       22.5
Inverses (g_carrier*.u_gram_inv): registers            3,118       1.091      0.350       16.7
Rest of the top: cfg_bus                                 267       0.293      1.096        4.5
Broadcast (u_inv_bcast): registers                     2,670       0.165      0.062        2.5
Rest of the top: cfg_cdc                                  48       0.046      0.954        0.7
Rest of the top: reset stages                             14       0.014      1.006        0.2
Rest of the top: grid_port                                 8       0.008      1.048        0.1
----------------------------------------------------  ------  ----------  ---------  ---------
Total                                                 12,103       6.530                 100.0
====================================================  ======  ==========  =========  =========

The hold buffers are listed below by the end that they pad, traced
through the buffers after them.

===============================  =======  ==========  =========  =========
End                              Buffers  Power (mW)  Each (uW)  Share (%)
===============================  =======  ==========  =========  =========
data inputs of port registers      5,502       1.670      0.304       79.6
output ports                       1,530       0.408      0.266       19.4
data inputs of partition copies       42       0.009      0.208        0.4
scan inputs (SI) of registers        148       0.008      0.052        0.4
logic gates                        1,151       0.004      0.003        0.2
data inputs of other registers       545       0.001      0.002        0.0
several kinds                         10       0.000      0.001        0.0
scan enables                          28       0.000      0.000        0.0
-------------------------------  -------  ----------  ---------  ---------
Total                              8,956       2.099                 100.0
===============================  =======  ==========  =========  =========

Of the clock group, the 191 cells of stages 1 to 16 from the clock ports
take 1.081 mW and the 756 of stages 17 to 20, which drive the registers,
3.651 mW.

4 Partition
===========

4.1 Groups
----------

The partition's groups are listed below. Added is the ``power.macro_mw``
that sign-off adds to each SRAM (2.0 mW for each of three
``fakeram_256x128`` and 1.2 mW for each of two ``fakeram7_64x256``).
Shares are of the partition's 39.16 mW. Row 1 and the total are estimates.
Nothing is unassigned.

====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========
No.   Group                                          Instances  Internal (mW)  Switching (mW)  Leakage (mW)  Added (mW)  Total (mW)  Share (%)
====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========
1     SRAMs (estimate: typical-only views)                   5         12.136           0.080         0.644       8.400      21.260       54.3
1.1   Liberty                                                5         12.136           0.080         0.644       0.000      12.860       32.8
1.2   power.macro_mw                                        ..          0.000           0.000         0.000       8.400       8.400       21.4
2     Clock network                                      9,836          8.688           2.412         0.001       0.000      11.101       28.3
2.1   tree buffers (internal, leakage)                     472          1.050           0.000         0.001       0.000       1.051        2.7
2.2   clock wires (switching)                               ..          0.000           0.611         0.000       0.000       0.611        1.6
2.3   clock pins of loads (switching)                       ..          0.000           1.801         0.000       0.000       1.801        4.6
2.4   register clock pins (internal)                     9,364          7.638           0.000         0.000       0.000       7.638       19.5
3     Clock gates (ICG)                                      5          0.006           0.004         0.000       0.000       0.010        0.0
4     Hold buffers (hold*)                               1,974          0.225           0.102         0.000       0.000       0.327        0.8
5     Setup and design repair                            5,113          0.219           1.108         0.002       0.000       1.329        3.4
5.1   rebuffer* (repair_timing)                          5,074          0.217           1.104         0.002       0.000       1.323        3.4
5.2   load_slew* (repair_design)                            39          0.002           0.005         0.000       0.000       0.006        0.0
6     Input port buffers (input*)                          281          0.037           0.032         0.000       0.000       0.069        0.2
7     Output port buffers (output*)                        155          0.018           0.030         0.000       0.000       0.048        0.1
8     Port registers                                       417          0.131           0.044         0.000       0.000       0.175        0.4
9     Units                                             46,423          2.335           2.496         0.012       0.000       4.842       12.4
9.1   corr                                               9,845          1.221           1.457         0.003       0.000       2.681        6.8
9.2   soft_skew                                          2,042          0.300           0.262         0.001       0.000       0.563        1.4
9.3   est_fir                                            6,792          0.185           0.187         0.001       0.000       0.374        1.0
9.4   grid_delay                                           847          0.198           0.138         0.000       0.000       0.336        0.9
9.5   est_bank                                          13,618          0.154           0.151         0.003       0.000       0.307        0.8
9.6   joint_solve                                        9,586          0.122           0.121         0.003       0.000       0.246        0.6
9.7   dmrs_descramble                                      674          0.069           0.073         0.000       0.000       0.142        0.4
9.8   part_ingress                                         274          0.050           0.056         0.000       0.000       0.105        0.3
9.9   part_egress                                          326          0.018           0.035         0.000       0.000       0.052        0.1
9.10  occ_despread                                       1,242          0.014           0.014         0.000       0.000       0.029        0.1
9.11  dmrs_gen                                             615          0.004           0.002         0.000       0.000       0.006        0.0
9.12  shared by several units                                8          0.000           0.000         0.000       0.000       0.000        0.0
9.13  part_cfg                                             549          0.000           0.000         0.000       0.000       0.000        0.0
9.14  reset stages                                           4          0.000           0.000         0.000       0.000       0.000        0.0
9.15  no unit reached                                        1          0.000           0.000         0.000       0.000       0.000        0.0
10    Taps, fill and decaps                             85,423          0.000           0.000         0.000       0.000       0.000        0.0
----  ---------------------------------------------  ---------  -------------  --------------  ------------  ----------  ----------  ---------
..    Unassigned (sign-off's total less the groups)                                                                           0.000        0.0
..    Total, sign-off's power_mw                       140,268                                                               39.162      100.0
====  =============================================  =========  =============  ==============  ============  ==========  ==========  =========

Sign-off's clock group (3.473 mW) is rows 2.1 to 2.3 and 3, and its
sequential group (9.247 mW) is row 2.4 with row 8 and the units' registers.
The clock network takes 11.1 mW (28 %), and 7.64 mW of it are the
flip-flops' clock pins.

4.2 Clock pins, hold buffers and tree stages
--------------------------------------------

The register clock pins are listed below by unit. ``est_bank``,
``est_fir``, ``grid_delay``, ``occ_despread`` and the port registers run
at about 1 uW a pin, so ungated; ``joint_solve`` (0.26 uW) and ``corr``
(0.67 uW) are gated for part of the workload.

======================  =====  ==========  =========  =========
Group of the flip-flop  Pins   Power (mW)  Each (uW)  Share (%)
======================  =====  ==========  =========  =========
Units: est_bank         3,018       3.020      1.001       39.5
Units: est_fir          1,421       1.407      0.990       18.4
Units: corr             1,143       0.765      0.669       10.0
Units: soft_skew          736       0.557      0.757        7.3
Units: joint_solve      1,544       0.399      0.258        5.2
Units: grid_delay         401       0.396      0.989        5.2
Port registers            417       0.390      0.934        5.1
Units: occ_despread       203       0.202      0.994        2.6
Units: part_cfg           166       0.181      1.088        2.4
Units: dmrs_gen           122       0.127      1.043        1.7
Units: part_ingress        89       0.089      0.999        1.2
Units: dmrs_descramble     76       0.076      1.001        1.0
Units: part_egress         26       0.027      1.024        0.3
Units: reset stages         2       0.002      1.088        0.0
----------------------  -----  ----------  ---------  ---------
Total                   9,364       7.638                 100.0
======================  =====  ==========  =========  =========

The hold buffers are listed below by the end that they pad.

==============================  =======  ==========  =========  =========
End                             Buffers  Power (mW)  Each (uW)  Share (%)
==============================  =======  ==========  =========  =========
data inputs of port registers       998       0.171      0.171       52.1
SRAM pins                           234       0.076      0.326       23.3
logic gates                         313       0.052      0.165       15.7
scan inputs (SI) of registers       416       0.027      0.065        8.2
data inputs of other registers       11       0.002      0.179        0.6
several kinds                         2       0.000      0.010        0.0
------------------------------  -------  ----------  ---------  ---------
Total                             1,974       0.327                 100.0
==============================  =======  ==========  =========  =========

The tree is 8 stages deep. Stages 1 to 5 (39 cells) take 0.355 mW and
stages 6 to 8 (438 cells) 3.119 mW.

5 Release 1.1
=============

The steps below are judged from the figures above alone, with no new
layout. They overlap, so they do not add up. The block's total is 353.28 mW
and the top's own cells take 39.98 mW.

=========================================  ==================================  ===================
Step                                       Power that it can touch             Estimate
=========================================  ==================================  ===================
(a) designed top clock distribution,       tree buffers and clock wires,       at most 1.1 mW from
    partitions' clock pins 531 -> 330 ps,  3.01 mW (rows 2.1, 2.2); stages 1   the tree, about 0.4
    whole die 736 -> 550 ps (SS)           to 16, 1.08 mW; hold buffers        mW from hold
                                           before port registers, 1.67 mW
(b) hold buffers 8,956 -> 4,500 at most    2.10 mW (row 4), 0.234 uW a buffer  1.0 to 1.4 mW
(c) clock offset of the input port         hold buffers before port            about 0.5 mW
    registers                              registers, 5,502, 0.304 uW each
=========================================  ==================================  ===================

* (a) The clock pins of the loads (1.65 mW) and of the flip-flops (6.53
  mW) stay whatever the tree. A tree with a shorter insertion delay takes
  stages out of the trunk, whose cells and wires take 1.08 mW, so even a
  trunk with no power at all saves no more than that; a real one keeps most
  of its wires. The hold padding before the input port registers pays the
  spread between early and late arrival, which grows with the insertion
  delay, so 25 % less delay would save about a quarter of its 1.67 mW,
  about 0.4 mW, part of (b).
* (b) Taking out 4,456 buffers saves 1.04 mW at the mean of all hold
  buffers and 1.35 mW if they are buffers before port registers, which
  take 0.304 uW each. That is 2.6 to 3.4 % of the top's own power and 0.3
  to 0.4 % of the block's.
* (c) The record *Top clock tree and hold buffers*, section 4.2, puts the
  offset at about 1,600 buffers before the input port registers, 0.49 mW
  at 0.304 uW each, all of it inside (b).

Together the three steps give back at most about 2.5 mW, 6 % of the top's
own power and 0.7 % of the block's: their worth is in timing and area.
The largest parts of the top's own power are the repair buffers (18.2 mW,
of which 13.3 mW is the switching of ``rebuffer*`` nets) and the
flip-flops' clock pins (6.53 mW).

6 Partition, later release
==========================

The partition's figures, each for one partition and, in brackets, for the
eight, are listed below.

=====================================  ==================  ================
Item                                   Power (mW)          Share of block
=====================================  ==================  ================
tree buffers and clock wires           1.66 (13.3)         3.8 %
of which stages 1 to 5                 0.36 (2.8)          0.8 %
clock pins of the loads (switching)    1.80 (14.4)         4.1 %
flip-flops' clock pins                 7.64 (61.1)         17.3 %
of which ``est_bank``                  3.02 (24.2)         6.8 %
hold buffers, 1,974                    0.33 (2.6)          0.7 %
=====================================  ==================  ================

A change of the partition's tree can reach only its buffers and wires,
3.8 % of the block, and its trunk 0.8 %. Its hold repair is worth 0.7 % of
the block in all, half of it before the port registers. The flip-flops'
clock pins take 17 % of the block, and 24.2 mW of the eight partitions'
61.1 mW are the ``est_bank`` registers at about 1 uW a pin, against 0.26
uW for the gated ``joint_solve``: clock gating there would give back more
than any change of tree or hold repair.

7 Release 1.1 (run t66)
=======================

``make power-breakdown`` on the release run of release 1.1 (runs p20 and
t66, commit ``b98ef95``) first failed at the top, with no table written,
for three reasons of the generator, not of the layout: three taps of the
designed distribution (``clock_tap_rib4_north_band_1``,
``clock_tap_rib4_north_row_2``, ``clock_tap_rib4_tee_west``) drive nets with
no load, so their nets' capacitances were zero and the split of their
switching power failed; one buffer that repair_design adds (``fanout47400``)
has a name prefix that no row held; and the hold buffers by end, summed
from each instance's total, differed from their row, summed from each
instance's parts, by 1.2 pW over 4,760 instances, where the check allowed
1 pW. The generator now puts a clock driver whose nets carry no capacitance
in a row of its own and fails when such a driver has switching power (a
new failing case, ``tests/cases/power_breakdown/session_unloaded.tsv``,
fails with exit 1: ``clkbuf_0_clk: switching power on a clock net without
capacitance``), adds a row for ``fanout*`` buffers, and allows the detail
sums the rounding of 1 ppm that it allows each instance line. With these
changes it reproduced sign-off's figures of t66 and wrote the table; the
top's rows are listed below against release 1.0 (t39), in mW (TT, the
sustained workload; the total holds the SRAMs' estimates).

=============================================  =========  =========  =========
Group                                          t39        t66        Change
=============================================  =========  =========  =========
tree buffers, pads and taps (internal)         1.913      3.175      +1.262
clock wires (switching)                        1.093      1.091      -0.002
clock pins of loads (switching)                1.654      1.978      +0.324
register clock pins (internal)                 6.530      6.565      +0.035
three taps without loads                       ..         0.015      +0.015
clock gates (ICG)                              0.073      0.024      -0.049
hold buffers                                   2.099      0.372      -1.727
setup and design repair                        18.220     18.166     -0.054
input and output port buffers                  0.496      0.505      +0.009
port registers and per-partition copies        1.866      1.890      +0.024
Gram, inverse and broadcast units              4.807      4.762      -0.045
rest of the top                                1.230      1.079      -0.151
the top's own cells                            39.982     39.622     -0.360
the block (sign-off's power_mw)                353.279    352.919    -0.360
=============================================  =========  =========  =========

The designed distribution's buffers and delay-cell pads cost 1.26 mW more
than release 1.0's tree, and its load pins 0.32 mW more, since the taps and
pads add clock pins of their own; the hold buffers give back 1.73 mW. The
setup and design repair, 18.17 mW, is unchanged and is what keeps the top's
own cells over the release's 36.0 mW (``signoff/pending``). The three taps
without loads were given no sinks when the tree stage hung the registers on
the taps (its log lists them with 0 sinks); they and their branch buffers
stay in the layout, the taps drawing 15 uW, and were not taken out in this
release. The partition's groups of t66's run (rows 1 to 9) equal those of
section 4.

8 Release 1.2 (runs p24 and t68)
================================

``make power-breakdown`` on the release run of release 1.2 (runs p24 and
t68, commit ``f93ab82``) reproduced sign-off's figures at both levels. The
main rows of one partition and of the top's own cells are listed below
against release 1.1 (p20 and t66), in mW (TT, the sustained workload).

=============================================  =========  =========  =========
Group                                          p20, t66   p24, t68   Change
=============================================  =========  =========  =========
partition: SRAMs (estimate)                    21.260     21.275     +0.015
partition: register clock pins                 7.638      6.968      -0.670
partition: of which ``est_bank``               3.02       2.534      -0.49
partition: clock network in all                11.101     10.226     -0.875
partition: clock gates (ICG)                   0.010      0.034      +0.024
partition: setup and design repair             1.329      1.390      +0.061
partition: units                               4.842      4.739      -0.103
one partition (sign-off's power_mw)            39.16      38.258     -0.90
top: clock network                             12.824     12.829     +0.005
top: hold buffers                              0.372      0.440      +0.068
top: setup and design repair                   18.166     19.152     +0.986
the top's own cells                            39.622     40.769     +1.147
the block (sign-off's power_mw)                352.919    346.831    -6.088
=============================================  =========  =========  =========

The clock gates of the SRAM output registers take 0.67 mW a partition off
the register clock pins and 0.2 mW off the tree and load pins, as section 6
foresaw for the estimate banks. The top of t68 is a new layout, and its
setup and design repair draws 0.99 mW more than t66's, which keeps the
top's own cells over the release's 36.0 mW (``signoff/pending``).

9 Release 1.3 (runs p25 and t76)
================================

``make power-breakdown`` on the release run of release 1.3 (runs p25 and
t76, commit ``4131f4c``) reproduced sign-off's figures at both levels. The
partition of p25 equals p24's layout and gave the same figures. The main
rows of the top's own cells are listed below against release 1.2 (t68) and
release 1.1 (t66), in mW (TT, the sustained workload).

=============================================  =========  =========  =========
Group                                          t66        t68        t76
=============================================  =========  =========  =========
top: clock network                             12.824     12.829     12.792
top: hold buffers                              0.372      0.440      0.416
top: setup and design repair                   18.166     19.152     18.175
the top's own cells                            39.622     40.769     39.493
the block (sign-off's power_mw)                352.919    346.831    345.555
=============================================  =========  =========  =========

The top of t76 holds t68's synthesis and placement. Its repair draws
0.977 mW less than t68's: about 0.46 mW came with the mended clock
(estimates of trials t73 and t74), and the rest after the ECO stage gave
18,335 LVT cells of the data paths their RVT twins (record *Top clock
distribution*, section 11.3). The top's own cells draw 0.129 mW less than
t66's.

10 Not checked
==============

Glitch power is not counted, since the workload runs without cell delays,
and TT is the only corner. The SRAMs' power is their typical view and a
fixed addition, so the figures that hold it are estimates. The clock-pin
and wire splits are exact within the timer's model, but were not compared
with any other power tool. The estimates of sections 5 and 6 rest on mean
powers per buffer and were not checked by a new layout. Which setup repair
buffers could go was not traced. The full sign-off of either level was not
run again: only ``power`` (and ``lvs`` for the partition, which the top's
power check needs), so the verdicts are PARTIAL. The first sessions of the
clock-pin step were stopped, one after 53 minutes by hand, since reading
each pin's activity after a change repropagated all activities, and one
failed on the activity file's namespace; the runs above come from the
mended script.
