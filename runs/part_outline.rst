.. =====================================================================
.. part_outline.rst   partition outline at the planned utilization
.. =====================================================================

==========================================
Partition outline at 54 % utilization
==========================================

1 Cause
=======

The partition is planned at 54 % utilization. The outline of 85.104 um by
237.600 um held the netlist of 53,600 cells at 85.3 % (run p3), and the
density trial kept it there (Partition density trial). With four FIR taps
the netlist has 47,223 cells and 9,364 registers, and the outline had to be
sized afresh for the planned utilization.

2 Runs
======

Run p4 placed the new netlist in an outline of 98.928 um by 295.650 um,
chosen from the synthesis area and the growth of the earlier runs. Its
placed cells, taps and SRAMs came to 15,360 um2, from which the floorplan
description derives a core of 28,444 um2 and the outline of run p5, 98.928 um
by 297.000 um. The SRAMs keep their places relative to the core's east and
south edges, the grid delay line stays in the middle of the east edge, and
the pin spans move with the outline. Run p5 ended with these lines:

.. code-block:: text

   [INFO DPL-0009] Utilization: 54.1%
   worst slack max 31.1
   wns max 0.0
   tns max 0.0
   worst slack min -6.4
   [INFO GRT-9011] Tightest area (25.1, 25.1) (27.4, 27.4) um: 121% of what detailed routing can fill; 1.4% of the die is above 100%.

The floorplan check counts 53.9 % (8,020 um2 of cells and taps, 7,326 um2 of
SRAMs, 28,448 um2 of core). The figures before and after are listed below.

=============================  ==================  ==================  ==================
Figure                         Run p3              Run p4              Run p5
=============================  ==================  ==================  ==================
Netlist (cells)                53,600              47,223              47,223
Die (um)                       85.104 x 237.600    98.928 x 295.650    98.928 x 297.000
Utilization                    85.3 %              54.2 %              53.9 %
Density in the free rows       87 %                ..                  40 %
Worst setup slack (SS)         +38.5 ps            +35.8 ps            +31.1 ps
TNS, ``scan_en`` low           0                   0                   0
Worst hold slack, ideal        -9.3 ps             -5.5 ps             -6.4 ps
Global route overflow          none                none                none
Tightest global route area     119 %               120 %               121 %
=============================  ==================  ==================  ==================

The tightest area lies at the west edge of the western estimate bank, whose
pins all stand on that edge, and is the same in every run. The picture shows
the logic in the west part of the core, the egress between the banks and the
grid delay line, and no cell in the channels between the SRAM pairs.

3 Decision
==========

The outline is 98.928 um by 297.000 um, and the floorplan check allows 57 %.
The partition passes the floorplan check and the early sign-off run (lock,
sdc, constrained, exceptions and taps). Its views were written again for the
top, whose outline grows with it.

4 Not checked
=============

The partition was not taken through the tree, hold repair or routing at the
new outline. Two drivers exceed the slew limit after repair (279 ps and
270 ps against 200 ps, in the placement's limit report). The scan chains are not
stitched, so the views give the scan outputs no arcs.
