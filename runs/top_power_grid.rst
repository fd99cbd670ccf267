.. =====================================================================
.. top_power_grid.rst   via stacks, DRC and static drop of the top
.. =====================================================================

==========================================
Top power grid
==========================================

Runs t30 and t31 rebuilt the top's grid above M6. Both were made on the
commits that carry them (``c22c757`` and ``b17140e``), from the partition of
run p7 and the top netlist of ``f7b88b5``, and were judged by sign-off's
``power`` and ``ir`` checks with each partition counted at the 39.2 mW of its
own run. The drop figures rest on the SRAMs' typical-only views and are
estimates.

1 Cause
=======

The whole sign-off run of t28 found two classes of DRC marker that a stock
ASAP7 block does not have, all in the grid's via stacks from M6 to M9:

.. code-block:: text

   V6.S.1-2-3 : Min. spacing between V6 : 45nm           21,478
   M7.W.2 : Max. horizontal width of M7 : 640nm           1,906

The stack's M6-to-M7 array took the kit's wide-cut rule (``M7_M6widePWR1p152``,
cuts 288 x 32 nm at a pitch of 322 nm, so 34 nm apart), and its M7 landing
was as wide as the 1.6 um M9 strap. The cut pitch given to the stack did not
reach the intermediate layers.

The drop had a cause of its own. The bands and channels reached M8 and M9
only through the stacks under the M9 straps above them, and their M8 straps
were cut at the partitions, whose macro grid drew its own M8 at another
offset. The west band has no VSS bump (the first column stands at
x = 32.96 um, over partition 0), and the channel between columns 1 and 2 no
VDD bump, so their current had no short way to a bump: run t29 read 4.8 % on
VSS and 3.6 % on VDD there, without the partitions' power.

2 Fix
=====

Run t30 (``c22c757``) put a 0.544 um M7 strap under every M9 strap, joined M6
to M7 at a cut pitch of 0.340 x 0.080 um, M7 to M8, and M8 to M9 at 0.114 um,
and ran M8 unbroken across the partitions. The partitions' macro grid keeps
only the join from their M6 pins to M7. Run t31 (``b17140e``) halved the M9
pitch to 6.804 um, so that two or three straps of each net lie under every
16 um pad, as the floorplan description derives from the current of each
region (Antigorite-DACE floorplan, section 3.3).

The DRC was checked between runs on clips of 40 x 40 um (west band, channel
between columns 1 and 2, inside partition 4, south-west and north-east
corners), streamed with the partitions' GDS and run through the kit deck's
rules for M5 to M9. Markers within 0.6 um of a clip's edge were left out.
The same check on the grid of t29 found both classes in every clip, so it
does see them. The whole deck over the die runs in the clean sign-off run.

3 Results
=========

The figures of the three grids are listed below. Run t29's drop was read
again with the partitions' power for this table.

=====  ======================  ============  ============  ==========================  =============
Run    Grid above M6           VDD drop (%)  VSS drop (%)  Upper-layer DRC on clips    Setup / hold
=====  ======================  ============  ============  ==========================  =============
t29    stacks M6 to M9         4.17          5.13          V6.S.1-2-3, M7.W.2           -9.2 / +8.5
t30    M7 straps, M9 13.608    1.95          1.55          stock classes only           +10.0 / +9.5
t31    M7 straps, M9 6.804     1.32          1.09          stock classes only           +10.3 / +9.5
=====  ======================  ============  ============  ==========================  =============

With the partitions' power, the old grid of t29 read 5.13 % on VSS at a clock
buffer in the west band (1.3, 425.5) um, the band without a VSS bump, and
4.17 % on VDD at a clock buffer over the channel between columns 1 and 2.
The worst VDD point of t30 and t31 is a clock buffer at (474.0, 658.0) um,
on the north edge, 45 um beyond the last row of VDD bumps. The worst VSS
point moved from partition 4 to partition 7, where the partitions' current
enters the top at their M6 pins. The maps of VDD below, for t29, t30 and
t31, run from blue (no drop) to red (2.0 %), 2 um a pixel, with the
partitions in grey; they are drawn by ``scripts/drop_map.py`` from
sign-off's ``ir/VDD.voltage.csv``. The last map is t29's VSS, the worst rail
of that run, with red at 5.0 %.

.. image:: images/drop_t29_vdd.png
   :width: 248

.. image:: images/drop_t30_vdd.png
   :width: 248

.. image:: images/drop_t31_vdd.png
   :width: 248

.. image:: images/drop_t29_vss.png
   :width: 248

4 Not checked
=============

The clips cover five places of the die, not the whole of it, and the
bumps' own metal was not drawn. Current density in the vias and straps was
not judged, since ASAP7's technology LEF has no limits.
