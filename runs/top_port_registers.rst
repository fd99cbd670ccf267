.. =====================================================================
.. top_port_registers.rst   top port registers, copies and channel load
.. =====================================================================

==========================================
Top port registers and channel load
==========================================

1 Cause
=======

Run t11 missed the clock by 188.4 ps after placement. Its worst paths ran
from the configuration bus to the north-east partition's pins, from the east
output registers to their ports and from ``soft_in_valid`` to a clock gate.
The placer had left each of these registers near its many loads rather than
near its pin:

.. code-block:: text

   u_soft_port.port_valid[1]           at (457.4, 333.7), pin at (246.0, 659.6)
   u_out_port.est_out_data[285]        at (249.4,  15.7), pin at (494.8, 269.2)
   u_cfg_bus.cfg_wdata[4]              at (243.9,  12.4), drives all eight partitions

2 Changes
=========

Placement now fixes the register behind each input port at its pin before
global placement, with the inverter that restores its output polarity beside
it, and places the configuration, APB and status registers at the APB pins.
The RTL gives each partition its own last stage of the configuration bus and
its own copy of the grid control registers, and each top unit its own copy
of the second core-reset stage, so that no register drives loads across the
whole core. Setup repair runs with ``scan_en`` held low: with it free, the
shift paths to every partition pin were the worst ends, and the repair
stopped after its first steps (RSZ-9960).

Holding the output registers at the east pins as well (t14) met timing after
placement but drew every partition's outputs through the channel between the
rows: the global router's overflow rose from 1,297 to 11,404 tracks, all of
it at the east end of that channel. The channel carries the outputs of the
north row's three western partitions and, with the south row's soft symbols
and broadcast coming from carrier 1's units in the east band, about 600
wires where about 525 tracks exist. The output registers are therefore left
to the placer, and the south row's soft-symbol and broadcast registers are
placed in the north band, from where their wires drop to the partitions on
M7 over the north row.

3 Trials
========

The runs below were made on the working tree between ``be56067`` and
``0fef07b``. WNS is after detailed placement and, in the second column, on
the global routes' parasitics.

=====  =================================================  ===========  ===========  ==========
Run    Change                                             Placed WNS   Routed est.  Overflow
=====  =================================================  ===========  ===========  ==========
t12    all port registers held at their pins              ..           -645.8       19,767
t13    reset copies, APB anchors, no copy enable          ..           -188.7       11,550
t14    setup repair with ``scan_en`` held low             +15.5        -138.6       11,404
t15    Gram registers fenced in the north band            ..           -1,068.0     502,601
t16    channel between the rows kept for wires alone      -325.5       -294.7       52
t17    as t16, repeaters at the crossings only            ..           -1,881.7     3,524
t18    output registers free                              +22.9        -265.6       10,477
t19    t18 and south-row soft symbols from the north      -136.4       -68.7        550
t20    t19 and the grid control copies                    +20.2        -105.4       2,078
t21    t20 with the grid registers free                   -259.6       -168.2       2,111
=====  =================================================  ===========  ===========  ==========

Fencing the Gram units' registers (t15) failed as the fences of runs t3 and
t6 did: their logic, whose cells keep no module name, stayed outside. A
channel free of cells (t16) cleared the overflow but moved the channel's
repeaters to its ends, and the outputs of the north row then ran 800 um
around it.

Run t20 is kept (commit ``0fef07b``). After detailed placement every end
meets. On the global routes' parasitics its worst ends are the grid data of
the partitions farthest from the west pins, the outputs of the west column
and the broadcast to the south row:

.. code-block:: text

   u_part3/grid_in_data[11] (dace_part)          -105.45 (VIOLATED)
   u_out_port.est_out_data[1]$_DFF_P_/D           -96.53 (VIOLATED)
   u_part4/bcast_data[52] (dace_part)             -53.18 (VIOLATED)

A run with the grid registers free as well (t21) lost 280 ps after placement,
on the outputs of the west column, and was not kept.

4 Not checked
=============

The results move by up to 100 ps between runs that differ little, so a
single run ranks none of these changes. The overflow of run t20 has not yet
been routed.
