.. =====================================================================
.. handoff.rst   hand-off views of the partition and the top
.. =====================================================================

================================
Antigorite-DACE hand-off views
================================

1 Views
=======

Antigorite-DACE is handed off as the top ``dace_top`` with eight copies of
the hardened partition ``dace_part`` inside it. Both levels are delivered
with the same set of views, written by ``make handoff`` from the signed-off
layouts ``build/LEVEL/final.{odb,def,gds}`` into ``build/handoff/LEVEL/``.
The views of one level are listed below.

===========  =======================================================  =============================
View         File                                                     Written from
===========  =======================================================  =============================
GDS          ``LEVEL.gds``                                            copy of ``final.gds``
LEF          ``LEVEL.lef``                                            ``final.odb``
Liberty      ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``     ``final.odb``, SPEF and SDC
netlist      ``LEVEL.v`` (logic cells only)                           ``final.odb``
netlist      ``LEVEL_physical.v`` (with fill, decap, taps)            ``final.odb``
parasitics   ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``  ``final.odb``
constraints  ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``                  ``final.odb`` and project SDC
pin table    ``LEVEL_pins.csv``                                       ``final.def``
pin order    ``LEVEL.pins``                                           ``flow/pins/LEVEL.pins``
===========  =======================================================  =============================

Two files serve both levels. ``build/handoff/libraries.tcl`` is a copy of
``flow/handoff_libraries.tcl``, which loads the cell libraries from the
installed kit (section 3.8). ``build/handoff/MANIFEST.txt`` gives the size and
SHA-256 of every file in the folder, with the commit of the work tree and its
local changes (section 3.9). The logs of the router sessions are kept in
``build/handoff/logs/`` and are listed in the manifest too.

2 Rebuilding
============

``make handoff`` writes every view and then the manifest. Each view is a make
rule of its own in ``flow/handoff.mk``, which depends on the level's signed-off
database, the scripts and the constraints it reads, so a view is written again
when any of them changes. The signed-off files are named by their absolute
paths, which no layout rule makes, so the hand-off never rebuilds a layout.
It must therefore run after sign-off, and stops with "No rule to make target"
when a layout is missing. ``make handoff-part`` and ``make handoff-top`` write
the views of one level.

The router runs one session for each view and corner, at 4 threads
(``HANDOFF_THREADS``). The hand-off of release 1.3's release run wrote every
view in 326 s while the top's sign-off ran beside it, and the Liberty check
took another 27 s (release 1.2: 258 s and 28 s). The folder occupies
about 1.0 GB, most of it in the top's GDS and SPEF files. The manifest is
written on every call, and fails on a file that no rule writes any more, so
a view left over from an earlier hand-off must be deleted by hand.

3 View details
==============

3.1 GDS
-------

The GDS files are byte copies of the merged layouts. The top's GDS holds the
partition's own layout as cell ``dace_part``, placed eight times. This was
read back once by hand with KLayout, which found 8 instances and shapes on 36
layers in ``dace_part``. The make target does not repeat that reading.

3.2 LEF
-------

Each LEF is an abstract of the die with ``write_abstract_lef
-bloat_occupied_layers``. Every layer that the level uses up to its last signal
layer is closed over the whole die, and the signal pins stand on their layers
at the die edge. The layers and supply pins are given below.

=============  ==================  ============  ================
Level          Size (um)           Obstructions  Supply pins
=============  ==================  ============  ================
``dace_part``  98.928 x 297.000    M1 to M6      M6 straps
``dace_top``   495.072 x 659.880   M1 to M7      M8 and M9 straps
=============  ==================  ============  ================

The top's grid reaches above its last signal layer (M7). Its M9 straps are the
supply pins of the layout, and the M8 straps under them are added to the same
pins in the session, so that no supply metal is left undeclared. The
partition's LEF is identical to ``build/dace_part/abstract/dace_part.lef``, on
which the top was laid out.

3.3 Liberty
-----------

Each corner's timing model is written in a session of its own, because with
several corners loaded the fast model would take the slow clock-to-output.
The session reads the level's SDC with the settings of the layout
(``MODE`` func, ``SCAN_EN_FREE`` 1) and ``PORT_DRIVERS`` at 0, so no driving
cell is counted into the arcs. A call of ``set_driving_cell`` stops the
session. The clocks are propagated and the corner's own SPEF is read.

The partition's three models are identical to the views in
``build/dace_part/abstract/``, with which the top was laid out. The
top's models leave out the exceptions that the SDC gives with ``-to``, the
bounds and hold waivers of the crossing between ``clk`` and ``pclk``, as the
router warns. The model can therefore be tighter than the top's own timing
there. Paths through an SRAM rest on its typical-only view with the 10 %
derate of the partition's constraints, so the SS and FF models of both levels
are estimates for such paths.

3.4 Netlists
------------

``LEVEL_physical.v`` holds every instance of the layout and is identical to
``build/LEVEL/final.v``. ``LEVEL.v`` leaves out the cells whose masters have
supply pins alone, which are the fill, decap and tap cells. Neither netlist
has supply connections. Both are scan stitched, and the top's netlists
instantiate ``dace_part`` eight times.

3.5 Parasitics
--------------

Each corner is extracted in a session that holds its own libraries alone, with
the kit's extraction rules and the wire settings of the platform, as in the
final step of the layout. The kit's rules have one model for every corner,
but the result moves slightly with the libraries loaded. The FF files
equal the layouts' ``final.spef``, which the final step extracts with all
three corners loaded and FF read last, the top's apart from its date line.
The SS and TT files of the partition differ from them in the node values of
a few nets, with the same total capacitance on every net. The top's three
files, which OpenRCX extracts, differ only in their date line. The counts
of the release run's views (runs p25 and t76) are given below, read by
comparing each net of the SS and TT files with the FF file.

=============  ======  =====================  =====================
Level          Nets    Nets that differ, SS   Nets that differ, TT
=============  ======  =====================  =====================
``dace_part``  59,710  51                     40
``dace_top``   87,207  0                      0
=============  ======  =====================  =====================

Release 1.0's views (runs p12 and t39) held 59,633 nets in the partition,
of which 35 (SS) and 27 (TT) differed, and 92,092 at the top, of which 30
and 24 differed.

The top's files hold the top's own wires. The partition's wires are in its own
files, which a flat analysis reads once for each instance with
``read_spef -path``.

3.6 Constraints
---------------

The constraints are written by ``write_sdc`` from a session that reads the
project SDC (``constraints/LEVEL.sdc``) on the final layout, with ``MODE`` set
to ``func`` or ``shift`` and the other settings at the SDC's defaults. Scan
enable is then held by case analysis for the mode, and the inputs carry their
driving cell. The clocks are propagated, and the SS libraries and SPEF are
loaded. The files need neither the project's Tcl variables nor the sign-off
procedure ``at_mean_arrival`` that the project SDC sources, because the port
budgets are written out with the reference pins that it chose at SS.

3.7 Pin tables and pin order
----------------------------

``LEVEL_pins.csv`` lists every signal pin of the final DEF with the columns
``port``, ``direction``, ``edge``, ``layer``, ``x_um`` and ``y_um``, the last
two being the centre of the pin shape. Rows run west, north, east and south,
west and east edges from north to south and north and south edges from west to
east, which is the order of the pin sources. The supply pins are in the LEF.
``LEVEL.pins`` is a copy of the committed pin source ``flow/pins/LEVEL.pins``
(Antigorite-DACE pin order, section 1). Only files that git tracks are copied.

3.8 Library set-up
------------------

``flow/handoff_libraries.tcl`` reads the ASAP7 RVT and LVT libraries (AO,
INVBUF, OA, SIMPLE and SEQ) and the two SRAM views from
``$FLOW_HOME/platforms/asap7/lib/NLDM``, compressed files included. Nothing of
the kit is copied. It is sourced in the timer with ``handoff_corners`` set to
one corner, or to a list, for which each corner is defined and read with
``-corner``. With ``handoff_dir`` set to the hand-off folder, it also reads the
partition's model of each corner. For a single-corner session of the top the
lines are as follows.

.. code-block:: tcl

   set handoff_corners SS
   set handoff_dir     build/handoff
   source build/handoff/libraries.tcl
   read_verilog build/handoff/dace_top/dace_top.v
   link_design dace_top

The hand-off's own sessions load their libraries this way, and stop unless the
files read are exactly those of the layout's kit lists for the corner.

3.9 Manifest
------------

``MANIFEST.txt`` starts with the commit (``git rev-parse HEAD``) and, for a
dirty tree, the output of ``git status --porcelain``, followed by one line a
file with its path, size in bytes and SHA-256. ``scripts/handoff_manifest.py``
writes it and fails on an expected view that is missing or empty and on any
other file outside ``logs/``.

4 Liberty check
===============

4.1 Method
----------

``make liberty-check`` times the top in func mode twice, once with the
partition's hand-off Liberty and once flat, with the partition's hand-off
netlist and SPEF read for each of the eight instances (``read_spef -path``).
Both runs read the top's hand-off netlist, SPEF and ``dace_top.func.sdc``, and
the flat run adds the SRAM derate that the partition's own constraints give.
Setup is timed at SS and hold at FF, one corner a session. For each group of
partition pins the worst path through any pin of the group, over all eight
instances, is reported.

The resolved SDC is read in both runs on purpose. With the project SDC, the
port budgets follow the mean clock arrival over all registers, which the flat
run counts over the partitions' registers too. In a first run this moved the
scan group by 21.0 ps at setup and 5.1 ps at hold, while every other group
agreed within 1 ps.

The check fails when the Liberty view reads more than 5 ps better than flat
timing at any group, setup or hold (``LIBERTY_CHECK_LIMIT``), when one of the
two views times a group that the other does not, and when a run lacks a
group. The limit is the top's hold margin
(``hold_margin`` in ``flow/dace_top.cfg.tcl``).

4.2 Results
-----------

The slacks below come from ``make handoff liberty-check`` on the release
run of release 1.3 (p25 and t76, commit ``4131f4c``). A positive difference
means that the Liberty view reads better than flat timing.

=========  ===========  ===========  ==========  ==========  ==========  ==========
Group      Setup, view  Setup, flat  Difference  Hold, view  Hold, flat  Difference
           SS (ps)      SS (ps)      (ps)        FF (ps)     FF (ps)     (ps)
=========  ===========  ===========  ==========  ==========  ==========  ==========
grid_in    16.8         16.8         0.0         33.6        33.6        0.0
soft_in    13.4         13.4         0.0         61.3        61.4        -0.1
bcast      20.6         20.6         0.0         51.6        51.6        0.0
cfg        114.2        114.1        0.1         97.7        97.7        0.0
rst_n      45.3         45.3         0.0         202.7       202.7       0.0
grid_out   16.6         16.6         0.0         25.8        25.5        0.3
est_out    9.4          9.7          -0.3        26.5        26.5        0.0
scan       13.1         13.5         -0.4        77.5        77.7        -0.2
=========  ===========  ===========  ==========  ==========  ==========  ==========

The view and the flat netlist agree within 0.4 ps at every group. The view
reads better than flat timing by 0.1 ps at the setup of cfg and by 0.3 ps
at the hold of grid_out, both far inside the limit of 5 ps. The setup
slacks through the partitions' pins are smaller than release 1.2's (t68:
103.8 ps at grid_in, 169.8 ps at bcast), since the top's threshold-voltage
recovery spends the top's share of those paths down to its floor of 15 ps
(record *Top clock distribution*, section 11.3). The release run of
release 1.2 (p24 and t68) agreed within 0.9 ps, that of release 1.1 (p20
and t66) within 0.6 ps and was never optimistic, the run before the
delay-cell pads (p16 and t57) within 0.8 ps, the first release run of
release 1.1 (p15 and t51, on the router's extraction of the top) within
0.5 ps and release 1.0's run (p12 and t39) within 0.7 ps. In t57 the scan
group missed setup by 3.2 ps in the view and 2.6 ps flat, on the paths from
partition 0's last scan flops to ``scan_out[14]`` and ``scan_out[15]``. The
top's ECO stage now repairs the scan outputs against a tighter budget, and
the group meets by 13.1 ps in the view and 13.5 ps flat. This check counts
the scan outputs' budget from a register chosen in its own session, as the
flat timing does, and sign-off reads the same outputs with a reference pin
at its late clock arrival (design review, finding K10). The scan group
holds ``scan_in`` and ``scan_out``, whose paths run between the top's scan
ports and the partition's first and last scan flops. ``scan_en`` is held at
0 in func mode and has no paths.

The check was seen to fail once. A copy of the FF model whose hold checks at
``grid_in_sop`` were made 20 ps looser read the grid_in group 7.4 ps better
than flat timing (the next-worst pin of the group then bound), and the
target stopped with an error.

4.3 Not checked
---------------

TT and shift mode were not compared, and the shift SDC was not read back
into a timer. No other tool read the LEF, Liberty or SPEF files. The SRAM
arcs rest on the typical-only views, so the slacks of paths through an SRAM
are estimates at both corners.

5 Release 1.3 views
===================

``make handoff`` on the release database of release 1.3 (runs p25 and t76,
commit ``4131f4c``) wrote 1,046,619,631 bytes under ``build/handoff``
besides the manifest, against release 1.2's 1,017,683,266 bytes. The top's
SPEF is OpenRCX's extraction of the final DEF, as sign-off's is. The
partition's views equal release 1.2's but for the GDS's header dates; its
GDS is the file that run p25 wrote again from p24's final database, and
the partition's sign-off of p25 judged that file. The manifest, written on
a clean checkout of that commit, opens with the commit and a clean tree and
lists the views below (bytes).

.. code-block:: text

   commit 4131f4c970f321c5a35d3637a0f9f4b52da7ab28

   dace_part/dace_part.func.sdc           200,873
   dace_part/dace_part.gds             72,989,944
   dace_part/dace_part.lef                 78,243
   dace_part/dace_part.pins                 3,244
   dace_part/dace_part.shift.sdc          200,899
   dace_part/dace_part.v                6,980,017
   dace_part/dace_part_FF.lib           1,221,715
   dace_part/dace_part_FF.spef         57,143,046
   dace_part/dace_part_SS.lib           1,209,818
   dace_part/dace_part_SS.spef         57,142,993
   dace_part/dace_part_TT.lib           1,217,535
   dace_part/dace_part_TT.spef         57,143,043
   dace_part/dace_part_physical.v      10,432,534
   dace_part/dace_part_pins.csv            20,743
   dace_top/dace_top.func.sdc             952,381
   dace_top/dace_top.gds              228,632,582
   dace_top/dace_top.lef                  368,450
   dace_top/dace_top.pins                   7,479
   dace_top/dace_top.shift.sdc            952,567
   dace_top/dace_top.v                  9,683,987
   dace_top/dace_top_FF.lib             5,399,805
   dace_top/dace_top_FF.spef          166,537,096
   dace_top/dace_top_SS.lib             5,343,395
   dace_top/dace_top_SS.spef          166,537,096
   dace_top/dace_top_TT.lib             5,391,405
   dace_top/dace_top_TT.spef          166,537,096
   dace_top/dace_top_physical.v        24,155,605
   dace_top/dace_top_pins.csv             102,511
   libraries.tcl                            2,055
