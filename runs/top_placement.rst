.. =====================================================================
.. top_placement.rst   top placement, bands, fences and worst paths
.. =====================================================================

==========================================
Top placement
==========================================

1 Cause
=======

The first placement of the top (run t1) missed the clock by 372.5 ps. Its
worst paths fell into three groups: the shared ``STATUS.LATE`` counter of
``inv_bcast``, the output registers of ``out_port``, which the placer had
left halfway between partition 0 and the east pins, and the Gram
accumulators and LDL columns in ``gram_acc`` and ``gram_inv``.

2 Trials
========

Fences were tried first, to hold each unit's registers in its band. With
every band fenced the global placer stopped (GPL-0301), because it keeps
other cells out of a fence and the top's logic, whose cells keep no module
name, had only the channels left. Fences on the west and east bands alone
(t3) held the port registers there but crowded their wires into the bands:
21 % of the die went over the router's capacity and the worst slack fell to
-1,106 ps. A partial blockage of 20 % in the channels (t4) left the
legalizer unable to keep the taps in their rows. A fence on the broadcast
registers in the middle of the north band (t6) gave -1,533 ps and 8.9 % of
the die over capacity. Run t5 keeps soft blockages in the channels and no
fence. Its worst slack was -874.2 ps on placement estimates and -762.8 ps
on the global routes' layers.

The runs are compared below.

=====  ==============================  ==========  ==========  ====================
Run    Fences and channels             WNS (ps)    TNS (ns)    Over capacity
=====  ==============================  ==========  ==========  ====================
t1     none, soft channels             -372.5      -33.3       2.7 % of die
t3     west and east bands             -1,106.4    -497.2      21.3 % of die
t5     none, soft channels             -874.2      -93.6       3.8 % of die
t6     broadcast in north band         -1,533.5    -125.7      8.9 % of die
=====  ==============================  ==========  ==========  ====================

Runs t1 and t5 differ in the partition views (t5 took the views of the
partition's second placement) and in a core inset of 0.864 um and 1.080 um,
which t5 added to keep the rails inside the die. Their gap shows how far the
top's result turns on the placement of a few wide cones.

3 Worst paths and the RTL changes they call for
===============================================

The worst endpoints of run t5 are these:

.. code-block:: text

   u_inv_bcast.status_late[13]$_DFF_P_/D              -874.24 (VIOLATED)
   u_inv_bcast.g_carrier[1].send_index[1]$_DFFE_PP_/D -757.50 (VIOLATED)
   g_carrier[1].u_gram_acc.pivot_tag[12]$_DFFE_PP_/D  -375.55 (VIOLATED)
   g_carrier[0].u_gram_acc.acc[6][21]$_DFFE_PP_/D     -320.52 (VIOLATED)
   g_carrier[1].u_gram_inv.pp0_high[25]$_DFF_P_/D     -303.30 (VIOLATED)

The path to ``status_late`` runs from the slot counter ``offset`` of carrier
0 through the slot compare, the queue match and the ``late`` flag (1,000 ps
of logic), then 650 ps of repeaters to the shared counter, which also takes
carrier 1's flag. No placement serves both carriers' logic and the counter
in one cycle. ``inv_bcast`` should register ``late[c]`` and ``drop[c]`` of
each carrier before the shared saturating counters, and take the slot match
from a compare made one cycle ahead (``offset == SLOT_OFFSET - 1``,
registered). The counts then lag by a cycle, which no reader can see.

The Gram accumulator adds a term and the running sum in one cycle (about
1,300 ps of adders), and ``gram_inv`` forms its products and the column
update in one cycle (about 1,400 ps). Both should split over two stages: the
Gram closes 4 cycles after the window's last sample and the factorization
has 100 cycles, so a stage more costs no schedule.

4 Not checked
=============

No top run reached the clock tree, so the partitions' latency, hold and the
scan-enable tree are untimed at the top. The top's results use the
partition's placed views, whose inner paths carry no clock tree.
