.. =====================================================================
.. interface.rst   ports, registers and transfer rules
.. =====================================================================

==============================
Antigorite-DACE interface
==============================

1 The block
===========

Antigorite-DACE takes the received grid of two carriers on its west edge and
the remodulator's soft symbols on its north edge, and gives the delayed grid
and the channel estimates on its east edge. It is configured over APB on its
south edge. Partition ``p = 4c + a`` serves antenna ``a`` of carrier ``c``, so
carrier ``c`` owns partitions ``4c`` to ``4c + 3``.

Every port except the two resets is sampled on the rising edge of its clock,
and edge ``n`` is the ``n``-th rising edge of that clock. An input is sampled
at edge ``n`` when it is driven in the cycle that ends with that edge. An
output given at edge ``n`` is the value that its register takes at edge ``n``
and holds until edge ``n + 1``. A delay of ``d`` cycles therefore takes an
input sampled at edge ``E`` to an output given at edge ``E + d``.

Complex values carry I in the low half of their field and Q in the high
half, and every number is two's complement (specification, section 2.3).
The values of the estimates are defined bit-exactly by section 4 of the
specification and by the reference model (``model/dace_model.py``).
Rules counted in ``clk`` edges hold at any ratio of the two clocks. The few
that depend on the ratio say so, and hold at the functional periods (``clk``
1.111 ns, ``pclk`` 6.666 ns). Where an edge of one clock is counted from an
edge of the other, the figure is that of RTL simulation, in which an edge
that coincides with the other clock's edge samples the old value. On silicon
such a figure can move by one edge either way.

2 Ports
=======

2.1 Top
-------

The ports of ``dace_top`` are listed below. In a field that holds one slice
per carrier or per partition, carrier ``c`` owns slice ``c`` and partition
``p`` slice ``p``, so partition ``p``'s grid is ``grid_in_data[64p +: 64]`` and
carrier ``c``'s soft symbols are ``soft_in_data[96c +: 96]``.

=====================  =====  ===  ==========  ==============================================================
Port                   Width  Dir  Clock       Description
=====================  =====  ===  ==========  ==============================================================
``clk``                1      in   ..          core clock
``rst_n``              1      in   async       core reset, active low
``pclk``               1      in   ..          APB clock, asynchronous to ``clk``
``presetn``            1      in   async       APB reset, active low
``grid_in_valid``      2      in   ``clk``     grid sample valid, one bit per carrier
``grid_in_sop``        2      in   ``clk``     grid start of pass, one bit per carrier
``grid_in_pass``       4      in   ``clk``     grid pass number, 2 bits per carrier
``grid_in_data``       512    in   ``clk``     RE pair of each partition, lane 0 in bits 31:0 and lane 1 in
                                               bits 63:32 of its slice
``soft_in_valid``      2      in   ``clk``     soft sample valid, one bit per carrier
``soft_in_sop``        2      in   ``clk``     soft start of pass, one bit per carrier
``soft_in_pass``       4      in   ``clk``     soft pass number, 2 bits per carrier
``soft_in_data``       192    in   ``clk``     soft symbols of each carrier, lane 0 in bits 47:0 and lane 1 in
                                               bits 95:48 of its slice, layer ``l`` of a lane in bits
                                               ``12l +: 12`` (I in 5:0, Q in 11:6)
``grid_out_valid``     8      out  ``clk``     delayed grid valid, one bit per partition
``grid_out_sop``       8      out  ``clk``     delayed start of pass
``grid_out_pass``      16     out  ``clk``     delayed pass number, 2 bits per partition
``grid_out_data``      512    out  ``clk``     delayed RE pair, laid out as ``grid_in_data``
``est_out_valid``      8      out  ``clk``     estimate beat valid, one bit per partition
``est_out_sow``        8      out  ``clk``     first beat of a window
``est_out_window``     64     out  ``clk``     window index, 8 bits per partition
``est_out_dmrs_only``  8      out  ``clk``     the beat's layer carries the DMRS estimate alone
``est_out_data``       512    out  ``clk``     two estimates per partition, the lower subcarrier in bits 31:0
                                               and the next in bits 63:32 of its slice
``apb_psel``           1      in   ``pclk``    APB select
``apb_penable``        1      in   ``pclk``    APB enable, not read by the slave (section 4.1)
``apb_pwrite``         1      in   ``pclk``    APB write
``apb_paddr``          12     in   ``pclk``    APB byte address
``apb_pwdata``         32     in   ``pclk``    APB write data
``apb_prdata``         32     out  ``pclk``    APB read data
``apb_pready``         1      out  ``pclk``    APB ready
``apb_pslverr``        1      out  ``pclk``    APB error
``scan_en``            1      in   static      0 in functional operation, 1 in scan shift
``scan_in``            110    in   ``clk``     chain inputs (bit 13 in ``pclk``), section 9
``scan_out``           110    out  ``clk``     chain outputs (bit 13 in ``pclk``), section 9
=====================  =====  ===  ==========  ==============================================================

The block has no byte strobes and no protection input. In the RTL the
chains are not yet stitched, so ``scan_in`` is not read, ``scan_out`` is 0
and ``scan_en`` only opens the clock gates (section 9).

2.2 Partition
-------------

The ports of ``dace_part`` are listed below. A partition has ``clk`` only, and
its ``rst_n`` comes from the top's core reset synchronizer, so it is
synchronous to ``clk``. The partition's own rules are in section 8.

=====================  =====  ===  =======  ==============================================================
Port                   Width  Dir  Clock    Description
=====================  =====  ===  =======  ==============================================================
``clk``                1      in   ..       core clock
``rst_n``              1      in   ``clk``  synchronized core reset, active low
``grid_in_valid``      1      in   ``clk``  grid sample valid
``grid_in_sop``        1      in   ``clk``  grid start of pass
``grid_in_pass``       2      in   ``clk``  grid pass number
``grid_in_data``       64     in   ``clk``  RE pair, lane 0 in bits 31:0
``soft_in_valid``      1      in   ``clk``  soft sample valid
``soft_in_sop``        1      in   ``clk``  soft start of pass
``soft_in_pass``       2      in   ``clk``  soft pass number
``soft_in_data``       96     in   ``clk``  soft symbols of both lanes, as one carrier's slice at the top
``bcast_valid``        1      in   ``clk``  broadcast beat valid
``bcast_data``         80     in   ``clk``  broadcast beat
``cfg_wr``             1      in   ``clk``  configuration write strobe
``cfg_addr``           8      in   ``clk``  configuration word address (byte address divided by 4)
``cfg_wdata``          32     in   ``clk``  configuration write data, bits 31:16 not read
``grid_out_valid``     1      out  ``clk``  delayed grid valid
``grid_out_sop``       1      out  ``clk``  delayed start of pass
``grid_out_pass``      2      out  ``clk``  delayed pass number
``grid_out_data``      64     out  ``clk``  delayed RE pair
``est_out_valid``      1      out  ``clk``  estimate beat valid
``est_out_sow``        1      out  ``clk``  first beat of a window
``est_out_window``     8      out  ``clk``  window index
``est_out_dmrs_only``  1      out  ``clk``  the beat's layer carries the DMRS estimate alone
``est_out_data``       64     out  ``clk``  two estimates
``scan_en``            1      in   static   0 in functional operation, 1 in scan shift
``scan_in``            12     in   ``clk``  chain inputs
``scan_out``           12     out  ``clk``  chain outputs
=====================  =====  ===  =======  ==============================================================

3 Streams
=========

3.1 Passes
----------

Both input streams of a carrier are cut into passes of 22,932 samples, two
REs a sample. A pass starts at an edge that samples ``valid`` and ``sop``
both high while no pass of that stream and carrier is running. The pass
number is sampled at that edge only, and the pass takes exactly the 22,932
edges that begin with it. ``valid``, ``sop`` and ``pass`` are not looked at
again until the pass has ended. The edge after the last sample of a pass can
start the next pass, and any number of idle edges may lie between passes. An
edge that samples ``valid`` without a starting ``sop`` outside a pass is
ignored.

The grid data is sampled at every edge of a pass. The soft data is sampled
only at edges with ``soft_in_valid`` high, because the north registers load
on a valid sample alone. An edge inside a soft pass with ``soft_in_valid``
low therefore repeats the soft sample of the last edge with ``valid`` high,
in the Gram matrix and in the partitions alike (specification, section 12).

Sample ``n`` of a pass (``n`` from 0) falls into a window, symbol and RE pair
as listed below. Lane 0 carries subcarrier ``k0`` and lane 1 ``k0 + 1``.

============================  ================  ===========================
Quantity                      Windows 0 to 135  Window 136 (half window)
============================  ================  ===========================
window ``w``                  ``n div 168``     136 for ``n >= 22,848``
offset ``u`` in the window    ``n - 168 w``     ``n - 22,848``
samples a symbol              12                6
symbol                        ``u div 12``      ``u div 6``
RE pair ``j``                 ``u mod 12``      ``u mod 6``
subcarrier of lane 0, ``k0``  ``24 w + 2 j``    ``24 w + 2 j``
============================  ================  ===========================

A grid pass with pass number 0 uses the DMRS alone. Pass numbers 1, 2 and 3
are refinement passes, for which the carrier's soft stream brings a pass of
the same number. The soft stream carries refinement passes only, and a soft
``sop`` with pass number 0 starts nothing.

The two carriers are independent. Every partition of a carrier takes the
carrier's ``valid``, ``sop`` and ``pass`` on the same edge, so the four
partitions of a carrier always run the same pass at the same time.

3.2 Grid
--------

The grid of partition ``p`` enters on ``grid_in_data[64p +: 64]`` under its
carrier's control bits. The DMRS lies on symbol 2 of every window, or on
symbol 3 when ``DMRS_CFG.POS3`` is set.

3.3 Soft symbols
----------------

A soft sample carries the soft symbols of all four layers for both lanes of
the grid sample with the same index. Each soft symbol is 6-bit complex, so a
lane holds four 12-bit fields. The lead ``L`` of a window is the number of
edges from the edge that samples the window's first soft sample at the north
ports to the edge that samples its first grid sample at the west ports. Every
window of a refinement pass must have ``8 <= L <= 500``. Since both passes
run without gaps, this is the distance between the two ``sop`` edges. A soft
pass that starts less than 8 edges before its grid pass, or after it, is
outside the protocol (section 7).

A grid refinement pass is paired with a soft pass by the pass number alone.
The partitions read the soft samples of the last soft pass of that number
whose ``sop`` they took before the grid ``sop``. At each window's slot the top
sends the factored inverse at the head of the carrier's queue when its pass
number and window match (section 5.3). An inverse carries no other mark of the
soft pass that it came from, so inverses left queued by an earlier soft pass
of the same number are taken as the new pass's own (section 7).

3.4 Delayed grid
----------------

Every RE pair sampled at the west ports at edge ``E`` leaves partition ``p``'s
east ports at edge ``E + 352``. The delay counts cycles, not samples, so
``grid_out_data`` carries the west data of 352 edges before on every edge,
whether or not it belonged to a pass. The control bits are rebuilt from the
accepted passes, as listed below.

=====================  ================================================================
Output                 Value at edge ``E + 352``
=====================  ================================================================
``grid_out_valid``     1 when edge ``E`` took a sample of an accepted pass, else 0
``grid_out_sop``       1 on the first sample of an accepted pass, else 0
``grid_out_pass``      the pass number while ``grid_out_valid`` is 1, else 0
``grid_out_data``      ``grid_in_data`` sampled at edge ``E``
=====================  ================================================================

``grid_out_valid`` is therefore high for exactly 22,932 consecutive edges a
pass, and stays high across passes that follow each other without a gap.
``grid_out_data`` is defined from edge ``K + 356`` after a core reset
(section 6.1).

3.5 Estimates
-------------

The estimates of window ``w`` leave on the edges of the delayed grid of the
window's first four symbols, two subcarriers of one layer a beat, as listed
below.

==============================  ===========================  ==========================
Field                           Windows 0 to 135 (48 beats)  Window 136 (24 beats)
==============================  ===========================  ==========================
delayed grid sample of beat b   ``168 w + b``                ``22,848 + b``
layer                           ``b div 12``                 ``b div 6``
subcarrier in bits 31:0         ``24 w + 2 (b mod 12)``      ``24 w + 2 (b mod 6)``
subcarrier in bits 63:32        the next one                 the next one
==============================  ===========================  ==========================

The beats of a window follow each other on consecutive edges, and
``est_out_valid`` is low between windows. The fields of a beat are listed
below. While ``est_out_valid`` is low, all four of them are 0, except at one
edge after a very short core reset (section 6.1).

=====================  =====================================================================
Field                  Value on a beat
=====================  =====================================================================
``est_out_sow``        1 on beat 0 of the window, else 0
``est_out_window``     ``w``
``est_out_dmrs_only``  1 when the beat's layer keeps its interpolated DMRS estimate
``est_out_data``       two 32-bit estimates ``E_l(k)`` (specification, section 4.10)
=====================  =====================================================================

A layer keeps the DMRS estimate, and its beats carry ``est_out_dmrs_only``
= 1, on every window of a pass with pass number 0, on a refinement window
whose factored inverse did not reach the partitions in its slot (section
5.3), and on a refinement window whose broadcast flags the layer. A layer is
flagged when its pivot ``d_l`` is not positive or is below
``INV_PIVOT_MIN``, so a zero pivot is flagged even with ``INV_PIVOT_MIN`` = 0
(specification, section 4.8). Otherwise the beat carries the combination with
``wgt = min(COMB.WEIGHT, 8)``. With ``WEIGHT`` = 0 the value equals the DMRS
estimate while the flag stays 0, and with ``WEIGHT`` of 8 or more it equals
the data estimate.

4 APB slave
===========

4.1 Transfers
-------------

The slave follows AMBA APB with wait states, one transfer at a time. Every
transfer crosses into the core domain by request and acknowledge, and the
register file lives there. The cycle rules are listed below, with ``C`` the
``pclk`` edge at which the slave captures a transfer and ``X`` the ``clk``
edge at which the core performs it.

=========================================  ============================================================
Event                                      Rule
=========================================  ============================================================
capture, edge ``C``                        first edge that samples ``apb_psel`` high, at or after edge
                                           ``C + 8`` of the previous transfer and edge ``Kp + 3`` of an
                                           APB reset, and once the acknowledge of a transfer cut by
                                           that reset has cleared (section 6.2). The direction, address
                                           and data are taken there.
core performs the access, edge ``X``       third ``clk`` edge after ``C``
``apb_pready``                             1 at edge ``C + 4`` for one cycle, 0 at every other edge
``apb_pslverr``                            with ``apb_pready`` when the access is refused, else 0
``apb_prdata``                             with ``apb_pready`` on a read without error, else 0
transfer complete                          edge ``C + 5``, the edge that samples ``apb_pready`` high
=========================================  ============================================================

The ``C + 4`` and ``C + 8`` figures depend on the clock ratio. They hold when
three ``clk`` periods fit in one ``pclk`` period with room for the flop
delays, as at the functional periods. The core then performs and
acknowledges the access within the cycle after ``C``, the acknowledge passes
a two-flop synchronizer at edges ``C + 1`` and ``C + 2``, and the slave
takes the answer at ``C + 3`` and gives it at ``C + 4``. The withdrawal of
the request takes the same path, which is why the next capture waits until
``C + 8``. A transfer whose setup phase is sampled at ``C`` on an idle slave
therefore has four wait states. One whose setup phase follows a completion
at once (sampled at ``C + 6`` of the previous transfer) is captured at
``C + 8`` and has six. At other ratios the handshake still performs and
answers every transfer once and in order, and with a slower ``clk``
``apb_pready`` comes whole ``pclk`` cycles later. ``X`` stays the third
``clk`` edge after ``C`` at any ratio.

The slave starts on ``apb_psel`` and never reads ``apb_penable``, because the
answer cannot come before the access phase. ``apb_penable`` must still follow
APB, and the RTL asserts that ``apb_pready`` is given only while ``apb_psel``
and ``apb_penable`` are both high. The master must keep ``apb_psel`` high and
the address, direction and data stable until the transfer completes, as APB
requires. A read returns the value that the register held just before edge
``X``. ``pclk`` may stop between transfers.

4.2 Errors
----------

A transfer completes with ``apb_pslverr`` = 1 and changes nothing in the
following cases.

* ``apb_paddr[1:0]`` is not 0, or ``apb_paddr[11:10]`` is not 0 (no address
  from 0x400 up is decoded).
* The word is not in the register map. This covers the ``FIR_COEF`` words
  from ``FIR_TAPS`` up.
* A write to a read-only register (``ID``, ``PARAM``, ``STATUS``).
* The core is in reset at edge ``X``, or ``X`` comes no more than 30 edges
  after the end of reset (section 6.3).

``apb_prdata`` is 0 on every error and on every write.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below for the build with ``FIR_TAPS`` = 4. All are
32 bits at word addresses. Bits that are not named read 0 and ignore writes.
Numbers in the table are unsigned unless marked signed.

======  =================  ======  ==================================================  ==============
Offset  Name               Access  Fields                                              Reset
======  =================  ======  ==================================================  ==============
0x000   ``ID``             RO      identification ``0x44414345`` (``DACE``)            ``0x44414345``
0x004   ``PARAM``          RO      ``FIR_TAPS`` in 3:0                                 ``0x00000004``
0x010   ``DMRS_NID``       RW      ``N_ID`` in 15:0                                    0
0x014   ``DMRS_SLOT``      RW      ``n_s`` in 4:0                                      0
0x018   ``DMRS_CFG``       RW      ``n_SCID`` in 0, ``POS3`` in 4 (DMRS on symbol 3    0
                                   instead of 2)
0x020   ``FIR_COEF0``      RW      coefficient ``h_0``, signed, in 11:0                724
0x024   ``FIR_COEF1``      RW      ``h_1``, as above                                   724
0x028   ``FIR_COEF2``      RW      ``h_2``, as above                                   724
0x02C   ``FIR_COEF3``      RW      ``h_3``, as above                                   724
0x050   ``COMB``           RW      ``WEIGHT`` in 3:0                                   4
0x054   ``SOFT_AMP``       RW      ``AMP`` in 7:0                                      23
0x058   ``INV_PIVOT_MIN``  RW      minimum pivot in 14:0                               64
0x060   ``STATUS``         RO      ``LATE`` in 15:0, ``DROPPED`` in 31:16              0
======  =================  ======  ==================================================  ==============

``FIR_TAPS`` is fixed when the RTL is built, from 4 to 10, and ``PARAM``
reads it. In general ``FIR_COEFt`` stands at ``0x020 + 4t`` for
``t < FIR_TAPS`` and resets to ``2896 / FIR_TAPS`` rounded to the nearest
integer, which meets no tie in that range. A coefficient reads back as its
12 bits with bits 31:12 at 0, without sign extension. Addresses 0x008,
0x00C, 0x01C, ``0x020 + 4 FIR_TAPS`` to 0x04C, 0x05C and 0x064 to 0x3FC are
not mapped (0x030 to 0x04C in this build).

5.2 When a value takes effect
-----------------------------

A write changes the register file at edge ``X``, so a read captured after
the write completed returns the new value at once. The units that use the
values take them at the start of each pass, as listed below, so a pass keeps
one configuration from its first sample to its last estimate.

=================================================  =============================  ==========================
Registers                                          Taken by                       A write applies to a pass
                                                                                  whose ``sop`` is sampled at
=================================================  =============================  ==========================
``DMRS_NID``, ``DMRS_SLOT``, ``DMRS_CFG``,         each partition, at each        edge ``E`` when
``FIR_COEFt``, ``COMB``, ``SOFT_AMP``              accepted grid ``sop`` of its   ``X <= E - 1``
                                                   carrier
``INV_PIVOT_MIN``                                  the top, at each accepted      edge ``N`` when
                                                   soft ``sop`` of a carrier      ``X <= N``
=================================================  =============================  ==========================

The rule for the partitions' registers is that of section 8.2 at their
pins, since a write performed at ``X`` reaches them at ``Y = X + 2``. The
top takes ``INV_PIVOT_MIN`` for every window of a soft pass at its ``sop``,
so the grid pass uses the value of its soft pass. The top uses no other
register for the inverses, and ``SOFT_AMP`` and ``DMRS_CFG`` act in the
partitions only.

Seen from the APB port, a write that has completed before the edge that
samples a ``sop`` applies to that pass, and a write captured after that edge
applies from the next pass on. A write in flight across the ``sop`` applies
to one of the two by the rule in the table. Every accepted write reaches all
eight partitions on the same edge, so the four partitions of a carrier
always agree. The two carriers take their values at their own ``sop``, so
their passes can run with different values when a write falls between
their ``sop`` edges.

5.3 Status
----------

``STATUS`` counts two events of the inverse broadcast. Each counter sums the
events of both carriers.

* ``LATE`` counts the refinement windows whose factored inverse was not in
  the carrier's queue at the window's broadcast slot, 284 edges after the
  west ports sampled the window's first grid sample. Such a window keeps the
  DMRS estimate on every layer. A refinement grid pass that finds no inverse
  of its number adds 137.
* ``DROPPED`` counts the factored inverses that found the carrier's queue of
  four entries full. The window of a dropped inverse counts in ``LATE`` too,
  unless an older inverse with its pass number and window stands in the
  queue (section 7).

The factored inverse of a window enters the queue 88 edges after the north
ports sample the window's last soft sample, which is 255 edges after its
first soft sample for a full window and 171 for the half window. At a lead
``L`` a full window's inverse is therefore queued ``L + 29`` edges before its
slot, 37 edges at ``L = 8``. With ``8 <= L <= 500`` no inverse is late and
the queue never holds more than four, so legal traffic leaves both counters
at 0, across pass boundaries too. Inverses are dropped from ``L = 552``,
first the half window's, and from ``L = 636`` within the full windows.

A queue entry is tagged with its pass number and window only. At each slot
the queue first drops its oldest entries as long as they have the slot's
pass number and an earlier window, and then sends the oldest remaining entry
if its pass number and window match. At the slot of window 0 it first drops
every entry of another pass number. Every grid pass has slots, pass 0
included, so the window 0 slot of a DMRS-only pass empties the queue, while
the slots of pass 0 never count ``LATE``. At any other slot an entry of
another pass number at the head of the queue is kept, and the window counts
``LATE``. Dropping at a slot is never counted.

Each counter saturates at 65,535, also when both carriers add an event on one
edge, is cleared only by a core reset and ignores writes. Events of both
carriers on one edge count twice. An event reaches the register on the third
edge after the slot, or after the edge at which the inverse is produced (87
edges after the window's last soft sample), so a read sees it when its edge
``X`` comes four edges or more after that edge. A read returns both fields as
they stood just before its edge ``X``.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` clears the two-flop reset synchronizer in ``clk`` at once, and is
released through it. Every other flop has a synchronous reset or none, so the
reset acts on ``clk`` edges only. ``A`` is the first ``clk`` edge after
``rst_n`` falls and ``K`` the first edge at which the synchronizer's first
stage samples ``rst_n`` high. Every ``clk`` flop of both levels runs normally
at edges ``A`` and ``A + 1``, is in reset from edge ``A + 2`` and leaves it at
edge ``K + 4``, the end of reset. Any low pulse of ``rst_n`` gives a full
reset, also one that spans no ``clk`` edge (``K = A``). The effects are
listed below.

==========================================  ======================================================
Item                                        After a core reset
==========================================  ======================================================
east outputs                                valid, start of pass, pass number, window, flag and
                                            estimate data are 0 from edge ``A + 2``
estimate fields after a pulse with          ``est_out_sow``, ``est_out_window``,
``K = A``                                   ``est_out_dmrs_only`` and ``est_out_data`` can show
                                            one beat of the cut pass at edge ``K + 4`` while
                                            ``est_out_valid`` is 0, and are 0 again from
                                            ``K + 5``
``grid_out_data``                           not defined from edge ``A + 2`` until edge ``K + 356``
passes in progress on either stream         dropped as a whole, no later output from them
first ``sop`` taken                         at edge ``K + 4``. One sampled at ``K + 3`` is lost,
                                            because the top's port registers are still in reset.
configuration registers                     reset values
``STATUS``                                  0
inverse queues, soft pass tags, counters    cleared
APB side                                    keeps running and refuses accesses (section 6.3)
==========================================  ======================================================

A grid pass accepted after the reset leaves 352 edges after its ``sop`` as
usual. A refinement pass needs its soft pass to start after the reset too.

6.2 APB reset
-------------

``presetn`` clears the two-flop reset synchronizer in ``pclk`` at once, and
is released through it. The slave's flops take the reset on ``pclk`` edges.
``P`` is the first ``pclk`` edge after ``presetn`` falls and ``Kp`` the first
edge at which the synchronizer's first stage samples ``presetn`` high. The
slave is in reset from edge ``P`` and runs normally from edge ``Kp + 2``.

``apb_pready`` and ``apb_pslverr`` are 0 from edge ``P``, so a transfer whose
``apb_pready`` was given at ``P - 1`` completes at ``P`` as usual. A transfer
whose answer was due at ``P`` or later is cut and gets no answer.
``apb_prdata`` has no reset. It is 0 from edge ``P + 1``, and at edge ``P`` it
shows the data of a read whose answer was due at ``P``, while ``apb_pready``
is 0.

After the reset the slave first waits until it has seen the acknowledge of a
cut transfer return low. The first capture is at the first edge from
``Kp + 3`` on that samples ``apb_psel`` high with that acknowledge clear. At
the functional periods this is ``Kp + 3``, or ``Kp + 4`` when the reset
spanned no ``pclk`` edge (``Kp = P``) and cut a transfer captured at
``P - 4`` to ``P - 1``. A transfer whose setup phase is sampled at ``Kp + 2``
therefore has five or six wait states.

An APB reset alone leaves the register file, ``STATUS`` and both streams as
they are. A cut transfer is performed in the core exactly when the slave had
captured it before edge ``P``, subject to the core reset rules of section
6.3. Its request then stays up for at least one ``pclk`` cycle, which the
core always sees at the functional periods. A transfer not captured before
``P`` has no effect. A master that keeps ``apb_psel`` high through the reset
has its transfer captured again after the reset, performed a second time and
answered once.

6.3 APB transfers around a core reset
-------------------------------------

The request and acknowledge keep running while the core is in reset, so
every transfer is answered. The outcomes are listed below by the edge ``X``
at which the core meets the access.

====================================================  =============================================
Edge ``X``                                            Outcome
====================================================  =============================================
``X <= A + 1``                                        performed, then undone by the reset, and
                                                      answered with ``apb_pslverr`` = 1 when ``clk``
                                                      edge ``A + 2`` comes before the ``pclk`` edge
                                                      two before ``apb_pready`` (``C + 2`` at the
                                                      functional periods), else answered normally
``A + 2 <= X <= K + 34``                              refused with ``apb_pslverr`` = 1
``X >= K + 35``                                       performed normally
====================================================  =============================================

The error of the first row is taken by a two-flop synchronizer whose first
stage samples at the ``pclk`` edge two before ``apb_pready`` (``C + 2`` at
the functional periods), so a transfer performed a few cycles before the
reset can still be answered with an error. In terms of the
capture edge, a transfer captured after ``clk`` edge ``A - 1`` and before
``clk`` edge ``K + 32``, 28 cycles after the end of reset, is refused, and
one captured after edge ``K + 32`` is performed. The limits are counted in
``clk`` edges at any clock ratio. They refuse every transfer whose setup
phase is sampled while the core is in reset as long as the slave captures it
before edge ``K + 32``, which holds at the functional periods. With a much
slower ``pclk`` such a transfer can be performed. After any core reset every
register reads its reset value, whatever answer a transfer around it got.

7 Concurrent events
===================

The outcome of every case in which two events meet on one port, register or
resource is listed below.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
grid ``sop`` while that carrier's grid pass     Ignored on every edge of the pass, its last included. The edge
runs                                            after the last sample can start a pass.
soft ``sop`` while that carrier's soft pass     Ignored, as for the grid.
runs
``valid`` low inside a grid pass                Not detected. The pass goes on and takes the data of that edge.
``valid`` low inside a soft pass                Not detected. The pass goes on and repeats the soft sample of
                                                the last edge with ``valid`` high (section 3.1).
soft ``sop`` with pass number 0                 Ignored.
grid and soft passes of both carriers on one    Independent, so the order is free.
edge
soft and grid ``sop`` of one carrier on one     Outside the protocol. ``est_out_data`` and
edge, a soft pass after its grid pass, or any   ``est_out_dmrs_only`` of that refinement pass are not defined,
lead under 8                                    and every valid, ``sop``, window and grid output keeps its
                                                timing. For leads from -29 to 7 ``STATUS`` does not count.
                                                Below -29 every full window counts in ``LATE``, and below -113
                                                the half window too. Later passes with a legal lead are
                                                correct, except that after a lead below -113 the next grid pass
                                                of the same number counts ``LATE`` on every window before that
                                                of the first stale inverse (windows 0 to 135 with one stale
                                                inverse, 0 to 134 with two) and ``DROPPED`` on each of its own
                                                inverses that finds the queue full. Until the window 0 slot of
                                                a grid pass of another number, the one or two stale inverses
                                                hold queue entries, so a refinement pass of another number
                                                loses window ``j`` for every ``j >= 4 - n`` with
                                                ``168 j <= L + 30``, ``n`` being the number of stale inverses,
                                                with the DMRS estimate and counted in ``LATE`` and ``DROPPED``.
lead over 500                                   Outside the protocol, as above. ``DROPPED`` counts from a lead
                                                of 552, and each window whose inverse was dropped also counts
                                                in ``LATE``.
refinement grid pass with no inverse of its     No broadcast, every beat flagged ``est_out_dmrs_only``, and
number queued                                   ``LATE`` adds 137. This is the case of a grid pass without a
                                                soft pass of its number since the reset or since the previous
                                                grid pass of that number.
soft pass with no grid pass of its number       The inverses of windows 0 to 3 stay queued and the other 133
                                                count in ``DROPPED``, fewer when the window 0 slot of another
                                                grid pass of the carrier empties the queue meanwhile. The
                                                queued ones are dropped without count at the window 0 slot of
                                                the carrier's next grid pass of another number, pass 0
                                                included. If that pass is a refinement pass, its own inverse of
                                                window ``j`` is dropped while they fill the queue, for every
                                                ``j`` with ``168 j <= L + 30`` (window 0 always, up to window 3
                                                at a lead of 500), and each such window counts in ``DROPPED``
                                                and ``LATE`` and keeps the DMRS estimate.
soft pass with no grid pass, then a grid pass   The grid pass takes the four queued inverses for its windows 0
of the same number                              to 3, whose estimates are then wrong with ``est_out_dmrs_only``
                                                = 0 and no ``LATE``. With a new soft pass of that number its
                                                own inverses of those windows are dropped, 1 to 4 of them in
                                                ``DROPPED``, and windows 4 to 136 are correct. Without one,
                                                windows 4 to 136 count in ``LATE``.
APB write during a pass                         The register file and read-back change at edge ``X``. The pass
                                                keeps its values and the next pass takes the new ones (section
                                                5.2).
write between a refinement pass's soft ``sop``  ``INV_PIVOT_MIN`` applies from the next soft pass, every other
and its grid ``sop``                            register to this grid pass.
write in flight across a ``sop``                This pass or the next, by the edge rule of section 5.2.
write between the ``sop`` edges of the two      The two carriers' passes use different values.
carriers
two APB transfers                               Never overlap, and each is performed in APB order.
read of ``STATUS`` while it counts              Both fields come from one edge and are never torn. Events of
                                                the last three edges before ``X`` are not yet in.
write to a read-only or unmapped address        ``apb_pslverr`` = 1, and nothing changes.
APB transfer while the core is in reset         ``apb_pslverr`` = 1, and nothing changes (section 6.3).
core reset during a transfer                    Answered. The register file holds its reset values afterwards,
                                                and a transfer performed just before the reset can be answered
                                                with ``apb_pslverr`` = 1 (section 6.3).
APB reset during a transfer                     Answered when its ``apb_pready`` was given before ``P``, else
                                                no answer. Performed exactly when captured before ``P``
                                                (section 6.2).
core reset alone                                Streams, configuration and ``STATUS`` reset. The APB side runs
                                                on.
APB reset alone                                 Configuration, ``STATUS`` and streams unchanged.
core reset in the tail of a pass                Estimates still in the pipeline are lost, and the outputs are 0
                                                from ``A + 2``.
both resets together                            Every register at reset. Transfers are refused until
                                                ``X >= K + 35``.
==============================================  ===============================================================

8 Partition interface
=====================

8.1 Reset and streams
---------------------

The partition registers ``rst_n`` twice. If its pins sample ``rst_n`` low at
edge ``S``, the partition is in reset from edge ``S + 2``. If they first
sample it high at edge ``R``, the partition leaves reset at edge ``R + 2``,
which is the first edge at which a ``sop`` at its pins is taken. Inside the
top ``S = A`` and ``R = K + 2``, so both levels enter reset at edge ``A + 2``
and leave it at edge ``K + 4``.

Of its estimate outputs the partition resets ``est_out_valid`` only.
``est_out_sow``, ``est_out_window``, ``est_out_dmrs_only`` and
``est_out_data`` can still carry a beat of the cut pass at edges ``S + 2``
and ``S + 3`` while ``est_out_valid`` is 0, and are 0 from edge ``S + 4``.
The top's east registers are in reset over those edges unless the pulse
spanned no ``clk`` edge (section 6.1).

``T0`` is the edge at which the partition's pins sample the first grid sample
of window ``w``, one edge after the top's west ports did. The top has one
register stage on the grid path and two on the soft path (a port register
and a fan-out register), so the soft lead at the partition's pins is one
edge shorter than ``L``. The partition's fixed points are listed below.

=============================================  ============================
Event at the partition's pins                  Edge
=============================================  ============================
first grid sample of window ``w`` sampled      ``T0``
soft lead of every window                      7 to 499 edges before
broadcast beats 0 to 3 sampled                 ``T0 + 288`` to ``T0 + 291``
first delayed grid sample and estimate beat    ``T0 + 350``
=============================================  ============================

The partition's delayed grid and estimates follow sections 3.4 and 3.5 with a
delay of 350 edges from its own pins.

8.2 Configuration bus
---------------------

The top turns every accepted write into one ``cfg_wr`` strobe of one cycle,
with ``cfg_addr`` and ``cfg_wdata`` on the same edge, in all eight partitions
at once. A write performed at edge ``X`` of the top is sampled at the
partition's pins at edge ``Y = X + 2``. ``cfg_wdata`` carries ``apb_pwdata``
as written, without masking. Between writes ``cfg_addr`` and ``cfg_wdata``
hold the last write, and before the first write after a reset they are not
defined. Refused writes and reads give no strobe, and writes to
``INV_PIVOT_MIN`` are sent too. The partition takes the words listed below
and ignores every other address. It has no read-back.

========  =================  ================================
Word      Register           Bits taken
========  =================  ================================
0x04      ``DMRS_NID``       15:0
0x05      ``DMRS_SLOT``      4:0
0x06      ``DMRS_CFG``       0 and 4
0x08 up   ``FIR_COEFt``      11:0, for ``t < FIR_TAPS``
0x14      ``COMB``           3:0
0x15      ``SOFT_AMP``       7:0
========  =================  ================================

In reset the partition sets its copy of these registers and the working copy
that a pass uses to the reset values of section 5.1, so a pass before any
write runs on them. A strobe sampled at edge ``Y`` applies to a pass whose
first sample is sampled at ``T0`` when ``Y <= T0``, and otherwise from the
next pass. The partition takes a strobe on every edge, so back-to-back writes
are allowed.

8.3 Broadcast
-------------

For each window of a refinement pass whose factored inverse is ready, the top
sends four beats of 80 bits on four consecutive edges. Beat ``i`` carries bits
``80i +: 80`` of the 320-bit vector ``V`` listed below. Every ``L`` entry is
laid out as ``L_10``, with I and Q signed in Q14. ``r_j``, ``e_j`` and ``s``
are unsigned, and ``ok_j`` is 1 when the layer's pivot passes
(specification, section 4.8).

=========  ================================================
Bits of V  Field (specification, section 4.8)
=========  ================================================
35:0       ``L_10`` (I in 17:0, Q in 35:18)
71:36      ``L_20``
107:72     ``L_30``
143:108    ``L_21``
179:144    ``L_31``
215:180    ``L_32``
279:216    ``r_j`` in ``216 + 16j +: 16``, ``j`` 0 to 3
295:280    ``e_j`` in ``280 + 4j +: 4``, ``j`` 0 to 3
300:296    ``s`` in 298:296, bits 300:299 at 0
304:301    ``ok_j`` in ``301 + j``, ``j`` 0 to 3
319:305    0
=========  ================================================

A flagged layer (``ok_j`` = 0) has ``r_j``, ``e_j`` and every ``L`` entry of
its column at 0. The partition takes bits 64:0 of beat 3 only, so bits
319:305 are never read.

The partition looks at ``bcast_valid`` at edge ``T0 + 288`` of a refinement
window only. When it is 1 there, the window is solved with the beats
sampled at ``T0 + 288`` to ``T0 + 291``, whatever ``bcast_valid`` is on the
last three. When it is 0, every layer of the window keeps the DMRS estimate.
``bcast_valid`` at any other edge is ignored.

9 Scan
======

``scan_en`` must be 0 in functional operation. In the netlist, 1 opens every
clock gate and selects the shift path of every scan flop. In the RTL, whose
chains are not stitched, it only opens the clock gates, so every gated
register then loads on every edge. In shift mode both clocks run at 10 ns,
and chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``.

Every scan flop has an inverted output only, so a chain inverts once for
each flop. A chain of odd length gives its input inverted, and one of even
length gives it as it went in. The chains of the layouts of both levels are
listed below. Their lengths follow from the flop counts and the order of the
scan ports, and each level writes them to its chain list
(``scan_chains.txt``).

==================  ====================================  ========  ======  =============
Top port bit        Chain                                 Clock     Length  Output
==================  ====================================  ========  ======  =============
0 to 11             the top's own                         ``clk``   924     as shifted in
12                  the top's own                         ``clk``   925     inverted
13                  the top's own                         ``pclk``  86      as shifted in
``14 + 12p + i``    chain ``i`` of partition ``p``, for   ``clk``   781     inverted
                    ``i`` = 0, 3, 6 and 9
``14 + 12p + i``    chain ``i`` of partition ``p``, for   ``clk``   780     as shifted in
                    every other ``i``
==================  ====================================  ========  ======  =============

The four flops of the two reset synchronizers are on no chain. Every other
flop is, the reset registers of both levels included.
