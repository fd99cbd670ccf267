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
``scan_in``, ``scan_out`` 6        ``pclk``   20% of period    20% of period
other ``scan_in``, ``scan_out``    ``clk``    20% of period    20% of period
``scan_en``                        both       20% of period
=================================  =========  ===============  ==================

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

The top is about 398 um by 534 um, with the partitions in two rows of four
(85 um by 238 um), 10 um channels between them, a west band of 12 um, an east
band of 16 um, a north band of 28 um and a south band of 20 um. Grid and output
wires of the inner columns run along the bands and the middle channel and drop
to the pins in the vertical channels. The soft symbols and the broadcast reach
the south row on M7 over the north row. The longest route of each interface is
listed below.

==================================  ================================================  ======
Interface                           Longest route                                     Length
==================================  ================================================  ======
West, configuration and reset       south band to the east column of the north row    600 um
West, grid                          west band to the east column                      410 um
North, soft symbols and broadcast   north band over the north row to the south row    350 um
East, grid and estimates            west column to the east band                      410 um
==================================  ================================================  ======

The north route is 262 um on M7 and 85 um along the band. Every other route is
on M4 and M5.

4.3 Budgets
-----------

The top's share is the launch or capture register, the route, the derate and
the skew. The partition's share is its port buffer, the wire to the port
register, any decode and the setup (for an output, the egress register and the
wire over the macros to the east pins). The budget splits the time left over
about evenly between the two levels.

==============  ==========  ==========  ===============  ========  ==========  ===============
Interface       Direction   Top needs   Partition needs  Budget    Top slack   Partition slack
==============  ==========  ==========  ===============  ========  ==========  ===============
West            input       590 ps      195 ps           720 ps    130 ps      160 ps
North           input       350 ps      165 ps           630 ps    280 ps      280 ps
East            output      360 ps      190 ps           610 ps    250 ps      275 ps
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
