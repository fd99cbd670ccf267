.. =====================================================================
.. top_outline.rst   top outline and the pipelined Gram paths
.. =====================================================================

==========================================
Top outline and shorter Gram paths
==========================================

1 Cause
=======

The partition grew to 98.928 um by 297.000 um (Partition outline at 54 %
utilization), so the top grew with it. The floorplan description derives the
new outline: 495.072 um by 659.880 um, with the west and east bands at
25.920 um and 43.632 um, the north band at 36.096 um and the south band at
19.968 um. The top was synthesized against the partition's new views and
placed (run t7). The long paths of ``gram_acc`` and ``inv_bcast`` were then
shortened in the RTL (run t8), and those of ``gram_inv`` after them
(run t10). Each time the top was synthesized and placed again.

2 Runs
======

Run t7 missed the clock by 548.1 ps, on the same paths as in the first
outline (Top placement, section 3):

.. code-block:: text

   u_inv_bcast.status_late[12]$_DFF_P_/D                 -548.10 (VIOLATED)
   g_carrier[1].u_gram_acc.term[0][14][11]$_DFF_P_/D     -294.88 (VIOLATED)
   g_carrier[0].u_gram_acc.acc[11][21]$_DFFE_PP_/D       -210.11 (VIOLATED)

With all three units changed, run t10 ended with these lines and endpoints:

.. code-block:: text

   wns max -164.7
   tns max -12820.0
   worst slack min -3.2
   [INFO GRT-9011] Tightest area (428.6, 326.0) (430.9, 328.3) um: 153% of what detailed routing can fill; 1.6% of the die is above 100%.

   g_carrier[0].u_gram_acc.term[9][12]$_DFF_P_/D         -164.67 (VIOLATED)
   u_part3/cfg_addr[3] (dace_part)                       -161.96 (VIOLATED)
   g_carrier[1].u_gram_acc.term[12][12]$_DFF_P_/D        -157.75 (VIOLATED)
   u_inv_bcast.dropped_event[0]$_DFF_P_/D                -132.90 (VIOLATED)

The figures before and after the RTL changes are listed below.

================================  ===============  ===============  ===============
Figure                            Run t7           Run t8           Run t10
================================  ===============  ===============  ===============
Units changed                     none             ``gram_acc``,    all three
                                                   ``inv_bcast``
Top netlist (cells)               42,124           41,302           42,436
Registers                         9,746            9,618            9,806
WNS, placement estimate           -548.1 ps        -380.9 ps        -164.7 ps
TNS, placement estimate           -51.5 ns         -4.1 ns          -12.8 ns
WNS, global-route layers          -572.5 ps        -253.7 ps        -200.3 ps
TNS, global-route layers          -44.4 ns         -4.1 ns          -14.9 ns
Worst hold slack, ideal           -6.9 ps          -4.2 ps          -3.2 ps
Global route overflow (tracks)    554              4,471            5,092
Die above routing capacity        1.6 %            1.7 %            1.6 %
Placed cells with taps (um2)      9,846            9,757            9,899
================================  ===============  ===============  ===============

The shared status counters, the ``gram_inv`` products and the Gram
accumulate no longer appear among the worst paths. What remains has four
causes, which the paths, the picture and the placed positions show:

* ``gram_acc``: the term stage now sums both lanes' products, 1,124 ps of
  adders from ``in_data`` to ``term`` in one cycle with no long wire (48 of
  the worst 50 endpoints). Synthesis had estimated it met by 3 ps.
  Its TNS share is why run t10 ends above run t8 in TNS.
* ``cfg_bus``: the configuration registers stand in the south band (x 240
  to 255 um, y 10 to 15 um), and ``cfg_addr`` and ``cfg_wdata`` reach the
  west pins of the north row's partitions about 640 um away through about
  20 buffers (-381 ps in run t8, -162 ps in run t10).
* ``inv_bcast``: the placer puts the new event registers beside the shared
  counters in the south band, up to 623 um from the slot logic in the north
  band, so the register stage carries the whole distance in the logic's
  cycle (``late_event[0]`` at -358 ps in run t8, ``dropped_event[0]`` at
  -133 ps in run t10).
* The placer puts carrier 1's Gram, inverse and broadcast units in the east
  band at the height of the channel between the rows, next to the south row's
  north pins, and carrier 1's port registers follow them, 317 um below their
  pins (``port_valid[1]`` at -156 ps in run t8). The channel between the
  rows then carries the broadcast and soft symbols west to four partitions,
  which is where the router's overflow lies (x 340 to 450 um).

Run t9, on the netlist of run t8, put a soft blockage over the east band,
less a 10 um strip along the die's edge, to push carrier 1's units into the
north band. Carrier 1's broadcast control was then split apart
(``u_inv_bcast.g_carrier[1].count`` at -1,374.2 ps, TNS -224.5 ns), and the
blockage was dropped.

3 Changes proposed
==================

* ``gram_acc``: the lane sum in a stage of its own after the products.
* ``cfg_bus``: a register stage for the configuration bus near each row of
  partitions or, if a write is held stable for a second cycle, a two-cycle
  path in the top's constraints for ``cfg_addr``, ``cfg_wdata`` and
  ``cfg_wr``.
* ``inv_bcast``: a second register on the late and dropped events, so that
  one stage can stand at each end of the path to the shared counters.
* Layout: carrier 1's units belong in the north band, with the broadcast and
  soft symbols crossing the north row on M7. A fence for them needs cell
  names that keep their unit, which the top's flat netlist lacks for its
  logic.

4 Not checked
=============

No top run reached the clock tree or routing, so the partitions' latency,
hold and the scan-enable tree are untimed at the top, and the overflow in the
channel between the rows is not known to route. The floorplan check of the
top finds four cells in the channels that are not buffers (an ``AND3x1``, a
remapped ``OR2x2``, the ``sop[1]`` register of ``grid_port`` and the clock
gate of carrier 1's soft port registers), which the detailed placer put
there.
