.. =====================================================================
.. integration.rst   notes for chip integration
.. =====================================================================

==========================
Integration notes
==========================

1 Hand-off views
================

Antigorite-DACE is delivered as one top, ``dace_top``, with eight copies of the
hardened partition ``dace_part`` inside it. The views of both levels are
listed in the following table. They come from the routed layouts, which the
first full pass to GDS builds; until then only the partition's LEF and
Liberty views of its placed layout exist (``build/dace_part/abstract/``).

==============  ====================================================  ======
View            File                                                  Levels
==============  ====================================================  ======
GDS             ``LEVEL.gds`` (partitions merged into the top) both
LEF             ``LEVEL.lef``                                         both
Liberty         ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``  both
netlist         ``LEVEL.v`` (scan stitched)                           both
parasitics      ``LEVEL.spef``                                        both
constraints     ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``               both
library set-up  ``flow/kit_setup.tcl``                                both
pin orders      the pin tables of the floorplan description           both
==============  ====================================================  ======

2 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous and have no phase requirement. Both
resets may be asserted asynchronously. At power-up both resets must be held
while both clocks run for at least eight cycles of the slower clock, because
the core side of the configuration crossing clears its acknowledge only on
its own clock. After that either reset may be asserted alone.

The streams need no handshake with the block. The grid buffer and the
remodulator start a pass with ``sop`` on the first cycle of the pass, keep
``valid`` high for its 22,932 cycles, and keep the soft lead within 8 to 500
cycles for every window (specification 2.2).

3 Power
=======

The partitions' supply pins are their M6 straps. The top's grid on M8 and M9
covers the die and lands on them by via stacks, and is fed from bumps on a
50 um pitch for each rail. The static drop limit of 3% per rail is shared as
1.0% inside a partition and 2.0% at the top.

4 Test
======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain ``i`` of
partition ``p`` is reached at top chain ``14 + 12p + i``; chains 0 to 12 are the
top's own ``clk`` chains and chain 13 its ``pclk`` chain. Every chain inverts
the data, because the ASAP7 scan flop has only an inverted output.
