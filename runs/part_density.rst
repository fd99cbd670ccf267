.. =====================================================================
.. part_density.rst   partition outline kept at 85 % utilization
.. =====================================================================

==========================================
Partition density trial
==========================================

1 Cause
=======

The partition was planned at 28,000 cells and 54 % utilization in an outline
of 85 um by 238 um. The first synthesis of the full RTL gave 53,600 cells
and 10,313 registers (``FIR_TAPS`` = 6). Placed in the planned outline, with
the scan flops swapped in, it filled 85.3 % of the core, 87 % of the rows
that the SRAMs and their keep-outs leave free. Such a density fails to route
on many blocks, and growing the outline would also grow the top.

2 Trial
=======

The placed partition (``5_dplace.odb``) was taken in a scratch folder through
a clock tree, hold repair at the slow corner with a 10 ps margin, global
routing and detailed routing, with the flow's kit and constraints. The log
gave these lines:

.. code-block:: text

   [INFO CTS-0901]  Latency 269.4 - 284.9 ps, skew 15.5 ps, largest slew at a register 81.4 ps
   [INFO RSZ-0032] Inserted 2860 hold buffers.
   Design area 16876 um^2 87% utilization.
   [INFO GRT-9011] Tightest area (41.0, 22.8) (43.3, 25.1) um: 119% of what detailed routing can fill; 2.7% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The figures before and after the trial's steps are listed below.

=============================  ==============  ==============================
Figure                         Placed          Tree, hold repair and routes
=============================  ==============  ==============================
Utilization                    85.5 %          87 %
Worst setup slack (SS)         +47.6 ps        -3.8 ps (global routes)
Worst hold slack (SS)          ideal clocks    +10.0 ps
Routing violations             ..              0
Wire length                    431 mm (est.)   324 mm
=============================  ==============  ==============================

3 Decision
==========

The outline stays at 85.104 um by 237.600 um, and the floorplan check allows
88 %. The trial's hold buffers took 1.7 % of area, so little room is left for
RTL growth. The trial held no scan chains, no clock gate detail beyond the
stock tree, and no fast corner, and it did not check the routed layout
against the deck.
