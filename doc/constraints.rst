.. =====================================================================
.. constraints.rst   timing constraints, port budgets and margins
.. =====================================================================

==========================================
Antigorite-DACE timing constraints
==========================================

1 Constraint files
==================

Each level has one constraint file that serves both modes, in ps and fF (the
units of the ASAP7 libraries): ``constraints/dace_part.sdc`` for the
partition and ``constraints/dace_top.sdc`` for the top. The file reads the
settings below from a Tcl global of the same name or, failing that, from the
environment.

==================  =========  =============================================================
Setting             Default    Effect
==================  =========  =============================================================
``MODE``            ``func``   ``func`` or ``shift``: clock periods and the value of ``scan_en``
``SCAN_EN_FREE``    0          1 leaves ``scan_en`` without case analysis, so that the layout
                               flow also repairs hold on the shift paths
``PORT_DRIVERS``    1          0 leaves out ``set_driving_cell``, for writing the partition's
                               timing views
==================  =========  =============================================================

Synthesis runs with ``MODE = func`` and ``SCAN_EN_FREE = 1``. Sign-off reads
each mode with ``scan_en`` held by case analysis.

2 Clocks and margins
====================

The clocks of the specification (section 3.1) are listed below. The two clocks
of the top are asynchronous to each other.

=========  ===========  ============  ==========  =========================
Clock      ``func``     ``shift``     Level       Source
=========  ===========  ============  ==========  =========================
``clk``    1,111 ps     10,000 ps     both        port ``clk``
``pclk``   6,666 ps     10,000 ps     top         port ``pclk``
=========  ===========  ============  ==========  =========================

The margins below apply to every clock in every mode.

==============================  ============================================
Margin                          Value
==============================  ============================================
Setup uncertainty               35 ps
Hold uncertainty                8 ps
Derate on cells and nets        0.95 early, 1.05 late
Derate on the SRAM macros       0.90 early, 1.10 late (typical view only)
Maximum transition, data        200 ps
Maximum transition, clocks      100 ps
Maximum fanout                  32
Maximum capacitance             the Liberty limit of each pin
==============================  ============================================

The data transition limit stays under the 227 ps input limit of the SRAM views
and the 320 ps of the cell libraries. The clock limit at the slow corner
corresponds to the 60 ps clock-pin slew that sign-off asks for at the typical
corner. The partitions have timing views at every corner, so at the top only
the design-wide derate applies.

3 Top port budgets
==================

The top's budgets are the specification's limits. Every input is driven by
``BUFx2_ASAP7_75t_R``, every output has a load of 3 fF, and every delay counts
from the mean clock arrival at the registers (``at_mean_arrival``). The
minimum delays are 0.

=================================  =========  ===============  ==================
Ports                              Clock      Input delay      Output delay
=================================  =========  ===============  ==================
``grid_in_*``                      ``clk``    445 ps
``soft_in_*``                      ``clk``    610 ps
``grid_out_*``, ``est_out_*``      ``clk``                     500 ps
``apb_*``                          ``pclk``   3,000 ps         3,000 ps
``scan_in``, ``scan_out`` 13       ``pclk``   20% of period    20% of period
other ``scan_in``, ``scan_out``    ``clk``    20% of period    20% of period
``scan_en``                        ``clk``    20% of period
=================================  =========  ===============  ==================

``scan_en`` is timed only where case analysis leaves it free. Its delay
counts from ``clk``, and its paths into the ``pclk`` flops fall under the
bound of the crossing (section 5).

The resets ``rst_n`` and ``presetn`` have no input delay. They assert
asynchronously, so each is bounded by ``set_max_delay -ignore_clock_latency``
to one period of the clock that it reaches, and its hold check is removed.

4 Partition port budgets
========================

4.1 Figures used
----------------

A partition input is launched by a top register and an output is captured by
one, so each budget is the top's share of the 1,076 ps that remain of the core
period after the setup uncertainty. The figures below are taken at the slow
corner from the kit's Liberty and the platform's wire resistance and
capacitance.

==========================================  ===============
Figure                                      Value
==========================================  ===============
Register clock to output (DFFHQNx2, 6 fF)   115 ps
Register setup                              25 ps
Repeated wire on M4 and M5                  70 ps per 100 um
Repeated wire on M7                         50 ps per 100 um
Skew between top and partition registers    30 ps
Derate on every delay                       5%
==========================================  ===============

The repeated wire figures use BUFx8 to BUFx12f at 100 to 190 um spacing.

4.2 Routes
----------

The top is 495.072 um by 659.880 um, with the partitions (98.928 um by
297.000 um) in two rows of four, channels of 9.936 um between the columns and
9.816 um between the rows, a west band of 25.920 um, an east band of
43.632 um, a north band of 36.096 um and a south band of 19.968 um
(Antigorite-DACE floorplan, section 2.1). The grid data registers stand at
the top's west pins and the grid control copies at the partitions' west pins.
The configuration copies stand in the channels between the columns, below
the west pins that they drive. The soft-symbol and broadcast copies stand
in the north band above each column's north pins, the core reset comes from
its synchronizer in the south band, and the output registers of the north
row stand in the north-east corner. The longest route of each interface is
listed below, as the distance along x and y from the placed register to the
partition pin in the top's routed layout.

==================================  ================================================  ======
Interface                           Longest route                                     Length
==================================  ================================================  ======
West, reset                         south band to the north row's west column         730 um
West, grid                          top's west pins to the south row's east column    450 um
West, configuration                 channel to the north row's west column            380 um
North, soft symbols and broadcast   north band over the north row to the south row    340 um
East, grid and estimates            north row's west column to the north-east corner  650 um
==================================  ================================================  ======

The north route runs on M7 across the north row, since each copy stands
above its pins. Every other route is on M4 and M5.

The budgets of section 4.3, which the constraint files hold, were set on the
first outline, a top of about 398 um by 534 um with partitions of 85 um by
238 um. Its longest routes were 600 um on the west, 350 um on the north and
410 um on the east, and section 4.3 gives the top's needs on those routes.
The budgets have not been changed for the current outline. By the figures of
section 4.1 the routes above need about 690 ps of the top on the west,
330 ps on the north and 540 ps on the east, each still within its budget.

4.3 Budgets
-----------

The top's share is the launch or capture register, the route, the derate and
the skew. The partition's share is its port buffer, the wire to the port
register, any decode and the setup (for an output, the egress register and the
wire over the macros to the east pins). The budget splits the time left over
about evenly between the two levels. The top's needs below are estimated
from the routes of section 4.2 on the current outline, and the budgets are
those set on the first outline, which the longer west and east routes of the
current one leave with less slack at the top.

==============  ==========  ==========  ===============  ========  ==========  ===============
Interface       Direction   Top needs   Partition needs  Budget    Top slack   Partition slack
==============  ==========  ==========  ===============  ========  ==========  ===============
West            input       690 ps      195 ps           720 ps    30 ps       160 ps
North           input       330 ps      165 ps           630 ps    300 ps      280 ps
East            output      540 ps      190 ps           610 ps    70 ps       275 ps
Scan            both                                     20%
==============  ==========  ==========  ===============  ========  ==========  ===============

The budgets apply in both modes, with ``clk`` at its ``func`` period, and are
the same for every bit of an interface. All minimum delays are 0, so each
partition holds its own inputs and outputs for the hold uncertainty and the
top repairs hold on its side of the pins.

5 Exceptions
============

Every exception in the constraint files has its reason in a comment right
above it. They are listed below.

======================================  =====================  ==================================================
Exception                               Level                  Reason
======================================  =====================  ==================================================
``set_case_analysis`` on ``scan_en``    both                   0 in ``func``, 1 in ``shift``
``set_max_delay`` and hold false path   top                    ``rst_n`` and ``presetn`` assert asynchronously
from the resets
``set_max_delay`` and hold false path   top                    request and acknowledge crossing with two-flop
between ``pclk`` and ``clk``                                   synchronizers, data held stable
======================================  =====================  ==================================================

The crossing is bounded to one core period in each direction, with
``-ignore_clock_latency``. The crossing has no clock groups and no false path
for setup, so every path between the clocks stays bounded.
