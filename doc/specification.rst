.. =====================================================================
.. specification.rst   Antigorite-DACE block specification
.. =====================================================================

=====================================
Antigorite-DACE channel estimator
=====================================

1 The design
============

Antigorite-DACE is the decision-aided DMRS channel estimator of the handset
modem. It serves two 100 MHz carriers with four receive antennas each and up to
four layers (DMRS ports 0 to 3, configuration type 1, one front-loaded symbol).
The block has two levels. The top, ``dace_top``, holds eight instances of one
hardened partition, ``dace_part``, and its own logic. Partition ``u_part<p>``
serves antenna ``a`` of carrier ``c``, with ``p = 4c + a``.

Every partition descrambles the DMRS of its antenna, despreads the frequency
cover into least-squares (LS) estimates per port, smooths them with a
real-coefficient FIR over frequency and interpolates them to every subcarrier.
On refinement passes it also correlates the received grid with the soft symbols
that the remodulator returns. The top accumulates each carrier's 4x4 Gram
matrix of the soft symbols, factors it once per window and broadcasts the
factored inverse to the carrier's four partitions, which solve for a
data-aided estimate and combine it with the DMRS estimate. Estimates leave on
the east edge beside the delayed grid, at a latency of exactly 352 cycles.

The kit is ASAP7 with the RVT and LVT libraries only. The SRAMs are the kit's
``fakeram_256x128`` and ``fakeram7_64x256``, which have a typical view only, so
every timing figure that involves them is an estimate.

The bit-exact reference model (``model/dace_model.py``) is part of this
specification. Where the text below leaves an order of operations open, the
model decides.

2 Stream format
===============

2.1 Slot, pass and window
-------------------------

A carrier has 273 PRBs (3,276 subcarriers at 30 kHz) and a slot has 14
symbols. The grid buffer sends a slot as three passes. Pass 0 uses the DMRS
alone. Passes 1 and 2 are refinement passes, on which soft symbols also arrive.

A pass is 22,932 consecutive cycles, numbered by the sample index ``n`` from
0. Each cycle carries two resource elements (REs), on lane 0 and lane 1. The
pass is cut into windows of 2 PRBs by 14 symbols, sent symbol by symbol. The
window, symbol and RE pair of sample ``n`` are given in the following table.

============================  ================  ===========================
Quantity                      Windows 0 to 135  Window 136 (half window)
============================  ================  ===========================
window ``w``                  ``n div 168``     ``136`` for ``n >= 22,848``
offset ``u`` in the window    ``n - 168 w``     ``n - 22,848``
cycles a symbol               12                6
symbol ``l``                  ``u div 12``      ``u div 6``
RE pair ``j``                 ``u mod 12``      ``u mod 6``
subcarrier of lane 0, ``k0``  ``24 w + 2 j``    ``24 w + 2 j``
subcarrier of lane 1          ``k0 + 1``        ``k0 + 1``
============================  ================  ===========================

A full window takes 168 cycles and the half window 84. The three passes and
one latency take 3 x 22,932 + 352 = 69,148 cycles of the slot's 69,300
(77 us at 900 MHz), which leaves 152 cycles for gaps between passes.

2.2 Start of pass
-----------------

Both input streams carry a start-of-pass flag (``sop``) and the pass number
(``pass``) beside ``valid``. A pass starts on a cycle with ``valid`` and
``sop`` both high, and the block then takes exactly the next 22,932 cycles,
that one included, as the pass. ``valid`` and ``sop`` are not looked at again
until the pass ends, so a gap inside a pass is a protocol error that the block
does not detect. On the soft stream such a cycle repeats the previous soft
sample (section 12). The cycle after the last sample of a pass can start the
next pass, and gaps of any length are allowed between passes.

A grid pass with ``pass = 0`` is a DMRS-only pass, and any other value is a
refinement pass. The soft stream carries refinement passes only; a soft ``sop``
with ``pass = 0`` is ignored. The soft samples of window ``w`` of pass ``p``
must arrive at the north ports between 8 and 500 cycles (the lead) before the
grid samples of the same window and pass arrive at the west ports.

After a core reset the block ignores both streams until their next ``sop``,
so a pass that was cut by the reset is dropped as a whole and the stream
counters stay aligned (section 3.2).

2.3 Number formats
------------------

Every quantity is a two's-complement integer. A complex value has its real
part (I) in the low half of its field and the imaginary part (Q) in the high
half. The following operators are used below.

=============  ==================================================================
Operator       Meaning
=============  ==================================================================
``rnd(x, s)``  ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``; ``x`` for ``s = 0``
``asr(x, s)``  ``floor(x / 2^s)``
``sat(x, b)``  ``x`` clamped to ``[-2^(b-1), 2^(b-1) - 1]``
``bitlen(x)``  number of bits of ``x >= 0`` (``bitlen(0) = 0``)
``conj(z)``    complex conjugate
=============  ==================================================================

A complex operator applies to I and Q alike. Grid REs are 16-bit complex.
Soft symbols are 6-bit complex (I in bits 5:0, Q in bits 11:6).

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, listed in the following table.

==========  ===========  ===============================================================================
Item        Name         Value
==========  ===========  ===============================================================================
Core clock  ``clk``      1.111 ns (900 MHz) in ``func``, 10.0 ns in ``shift``
APB clock   ``pclk``     6.666 ns (150 MHz) in ``func``, 10.0 ns in ``shift``, asynchronous to ``clk``
Core reset  ``rst_n``    active low, asserted asynchronously, released through a synchronizer
APB reset   ``presetn``  active low, as above, in the ``pclk`` domain
Functional  ``func``     ``scan_en`` = 0
Scan shift  ``shift``    ``scan_en`` = 1, both clocks at 100 MHz
==========  ===========  ===============================================================================

Partitions have ``clk`` only. The APB slave and its crossing into ``clk`` stay
at the top. Only the reset synchronizers hold flops with an asynchronous reset.
Every other flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset.

3.2 Core reset
--------------

The core reset is synchronized at the top by two flops and then registered
twice more before use: inside each partition, and at the top for the top's
own logic, where each unit has its own copy of the second register. Every
``clk`` flop of both levels therefore leaves reset on one edge. Call ``K`` the first rising edge of ``clk`` at which the
synchronizer's first stage samples ``rst_n`` high. The end of reset is edge
``K + 4``: it is the first edge at which a port register takes a sample, so a
``sop`` at the west or north ports is accepted at ``K + 4`` and ignored at
``K + 3``.

The assertion of ``rst_n`` takes the same path. Call ``A`` the first rising
edge of ``clk`` after ``rst_n`` falls; every ``clk`` flop is in reset from edge
``A + 2``. A core reset alone has the following effects.

* Both streams are dropped until their next ``sop``. Outputs on the east ports
  are low in ``valid`` from edge ``A + 2`` until the first sample of the next
  accepted pass leaves, 352 cycles after it arrived.
* The configuration returns to its defaults (section 8).
* The inverse queue, the skew buffers' pass tags and every counter are
  cleared. SRAM contents are left as they are. The grid delay line reads
  words written before the reset for its first 352 cycles, so
  ``grid_out_data`` is not defined until edge ``K + 356``, while
  ``grid_out_valid`` is low. The estimate banks are written before they are
  read. The skew buffers can be read before they are written only by a
  refinement pass without a soft pass of its number since the reset, which
  gets no broadcast and keeps the DMRS estimate.
* The APB side keeps running and answers every access. Accesses that reach
  the core from edge ``A + 2`` to edge ``K + 34`` are refused with an error,
  which covers every access that the slave captures before edge ``K + 32``,
  28 cycles after the end of reset (Antigorite-DACE interface, section 6.3).
  An access performed shortly before, at edge ``A + 1`` or earlier, can still
  be answered with an error, and a write performed then is undone by the
  reset.
* Every clock gate is held open while reset is asserted, so that every flop
  behind it sees the edges that its synchronous reset needs.

3.3 APB reset
-------------

``presetn`` is synchronized in the ``pclk`` domain in the same way. An APB
reset alone resets the APB slave and its side of the crossing only. The
configuration, which lives in the core domain, keeps its values. An access
that was crossing into the core when the APB reset began either takes effect
in full or not at all. With ``P`` the first rising edge of ``pclk`` after
``presetn`` falls, it takes effect exactly when the slave captured it before
edge ``P``, unless the core refuses it because of a core reset. The access
itself gets no response. A master that keeps ``apb_psel`` high through the
reset has it captured again after the reset, performed a second time and
answered. The APB reset has the two synchronizer flops only. The APB slave
is in reset from edge ``P`` and ``apb_pready`` is low from that edge.
``apb_prdata`` has no reset, so at edge ``P`` it can still carry the data of a
read whose answer was due there, with ``apb_pready`` low. With ``Kp`` the first
rising edge at which the synchronizer's first stage samples ``presetn`` high,
the slave leaves reset at edge ``Kp + 2`` and captures accesses from edge
``Kp + 3``. At the functional periods, after a reset that spans no ``pclk``
edge and cuts an access, the first capture waits one edge more, until the cut
access's acknowledge has cleared.

4 Signal processing
===================

This section defines every result bit-exactly. Indices ``q`` count LS positions
within a pass, and ``P = 819`` is their number (136 x 6 + 3).

4.1 DMRS reference
------------------

The reference is the type-1 DMRS of 3GPP TS 38.211, section 7.4.1.1, on symbol
``l0`` of every window: ``l0 = 2``, or 3 when ``DMRS_CFG.POS3`` is set (the
type A position). The first DMRS pair of a pass is therefore at least 24 cycles
after its ``sop``. The Gold sequence ``c(i)``
of TS 38.211, section 5.2.1, is initialized at every accepted grid ``sop`` with

``c_init = (2^17 (14 n_s + l0 + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31``

from the configuration in force for that pass. The first subcarrier of the
carrier is common resource block 0, subcarrier 0. RE pair ``j`` of window
``w`` uses the QPSK symbol ``m = 12 w + j`` for both lanes, that is the bits
``a = c(2m)`` and ``b = c(2m + 1)``.

4.2 Descrambling
----------------

On symbol ``l0`` each lane's RE ``y`` is multiplied by the conjugate reference
scaled by the square root of two. With ``sa = 1 - 2a`` and ``sb = 1 - 2b``:

``zI = sa yI + sb yQ``,  ``zQ = sa yQ - sb yI``  (18 bits, since ``-2^15 - 2^15`` needs one more).

4.3 Frequency cover despreading
-------------------------------

Lane 0 carries CDM group 0 (ports 0 and 1) and lane 1 carries CDM group 1
(ports 2 and 3). Pairs ``j = 2i`` and ``j = 2i + 1`` of window ``w`` form LS
position ``q = 6 w + i``. With ``zg0`` and ``zg1`` the descrambled values of lane
``g`` at ``j = 2i`` and ``j = 2i + 1``:

``LS_2g[q] = sat(rnd(zg0 + zg1, 2), 16)``,  ``LS_2g+1[q] = sat(rnd(zg0 - zg1, 2), 16)``.

4.4 FIR smoothing
-----------------

With ``T = FIR_TAPS`` taps, ``o = T div 2`` and the signed 12-bit
coefficients ``h_t`` of ``FIR_COEF``:

``F_p[q] = sat(rnd(sum_t h_t LS_p[clamp(q + t - o, 0, P - 1)], 11), 16)``.

Positions beyond either end of the pass repeat the edge estimate, so the gain
holds at the band edges, and no pass takes values from another. The FIR looks
``T - 1 - o`` positions ahead (2 at six taps), all of which lie in the first
pairs of the next window's DMRS symbol. Coefficients that sum to 2,896
(2^11 times the square root of two) give unit gain.

4.5 Interpolation
-----------------

The estimate of port ``p`` on subcarrier ``k`` of the pass weighs the two
nearest positions (indices clamped to ``[0, P - 1]``) as listed in the
following table, with ``q = k div 4`` and ``f = k mod 4`` for an odd tap count.
An even tap count centres ``F_p[q]`` half a position early, so it uses
``q = (k + 2) div 4`` and ``f = (k + 2) mod 4``.

=====  =================================
``f``  ``I_p(k)``
=====  =================================
0      ``rnd(3 F_p[q-1] + 5 F_p[q], 3)``
1      ``rnd(1 F_p[q-1] + 7 F_p[q], 3)``
2      ``rnd(7 F_p[q] + 1 F_p[q+1], 3)``
3      ``rnd(5 F_p[q] + 3 F_p[q+1], 3)``
=====  =================================

4.6 Correlation
---------------

On a refinement pass, for each window ``w`` and layer ``l``, with ``x_l`` the
soft symbol of that layer on the same sample and lane as the RE ``y``:

``t = y conj(x_l)``:  ``tI = yI xI + yQ xQ``,  ``tQ = yQ xI - yI xQ``,

``C_l[w] = sum over the window's samples and both lanes of rnd(t, 3)``.

Each term is at most 2^18 in magnitude after rounding, so 168 cycles of two
lanes stay under 2^27 and the 28-bit accumulator cannot wrap. Every sample of
the window counts, the DMRS symbol included.

4.7 Gram matrix
---------------

For each carrier and window, over both lanes of every sample:

``G_ab[w] = sum conj(x_a) x_b`` for ``a <= b``,

exactly (diagonal at most 688,128; every part fits 21 bits). ``G_ba`` is
``conj(G_ab)``.

4.8 Factored inverse
--------------------

Per window the top computes the LDL factors of the normalized Gram matrix.

1. ``s = max(0, bitlen(max_a G_aa) - 15)``, and ``A_ab = asr(G_ab, s)`` for
   every part, so that every diagonal entry is below 2^15. ``A_ab`` for
   ``a > b`` is ``conj(A_ba)``.
2. For ``j = 0`` to 3, with ``L`` in Q14 (18 bits) and ``W`` the unscaled
   column (17 bits):

   * ``d_j = A_jj - rnd(sum_(k<j) (W_jkI L_jkI + W_jkQ L_jkQ), 14)``
   * ``ok_j = (d_j >= PIVOT_MIN and d_j > 0)``, with ``PIVOT_MIN`` from
     ``INV_PIVOT_MIN`` (default 64). A zero pivot is flagged even at a zero
     minimum.
   * If ``ok_j``: ``e_j = bitlen(d_j)``, ``dn = d_j 2^(16 - e_j)`` and
     ``r_j = min(floor(2^31 / dn), 65,535)``. Otherwise ``e_j = r_j = 0``.
   * For ``i > j``: ``W_ij = sat(A_ij - rnd(sum_(k<j) W_ik conj(L_jk), 14), 17)``
     and ``L_ij = sat(rnd(W_ij r_j, e_j + 1), 18)`` if ``ok_j``, else 0.

   The complex product is ``W conj(L) = (WI LI + WQ LQ) + j (WQ LI - WI LQ)``.
   ``r_j 2^(-15 - e_j)`` approximates ``1 / d_j``.

The broadcast carries ``L_10, L_20, L_30, L_21, L_31, L_32``, ``r_0..3``,
``e_0..3``, ``s`` and ``ok_0..3``. A layer whose pivot is under the minimum (a
layer that is absent in a two-layer slot, or one whose soft symbols all round
to zero) is flagged, gets a zero reciprocal and a zero column of ``L``, and
the other layers are solved without it.

4.9 Joint solve
---------------

For each window of a refinement pass with a valid broadcast, and for each
partition (``C`` is its own correlation):

1. ``c_l = rnd(C_l, 8)``.
2. Forward: ``u_0 = c_0``, ``u_i = sat(c_i - rnd(sum_(k<i) L_ik u_k, 14), 24)``.
3. Scale: ``v_i = sat(rnd(u_i r_i, 4 + e_i), 24)`` if ``ok_i``, else 0. The
   shift also undoes the correlator's 3-bit rounding, so ``D`` has the grid's
   scale.
4. Back: ``h_3 = v_3``, ``h_i = sat(v_i - rnd(sum_(k>i) conj(L_ki) h_k, 14), 24)``
   for ``i = 2, 1, 0``.
5. Data estimate: ``D_i = sat(rnd(h_i AMP, s), 16)``, with ``AMP`` from
   ``SOFT_AMP`` (the soft symbol's amplitude, default 23).

The complex products are ``L u = (LI uI - LQ uQ) + j (LI uQ + LQ uI)`` and
``conj(L) h = (LI hI + LQ hQ) + j (LI hQ - LQ hI)``.

4.10 Combination
----------------

The estimate of layer ``l`` on subcarrier ``k`` is

* ``E_l(k) = sat(rnd((8 - wgt) I_l(k) + wgt D_l, 3), 16)`` on a refinement
  pass when the window's broadcast was received with ``ok_l`` set, with
  ``wgt = min(COMB.WEIGHT, 8)``;
* ``E_l(k) = I_l(k)`` otherwise, and the beat is then flagged
  ``est_out_dmrs_only``.

5 Partition
===========

5.1 Units
---------

The partition pipeline is listed below in data-flow order. Cell figures are
planning estimates that the first synthesis replaces (runs/).

===================  ============================================================  =====
Unit                 Function                                                      Cells
===================  ============================================================  =====
``part_ingress``     west port registers, pass, window, symbol and pair counters   1,200
``dmrs_gen``         Gold sequence with the 1,600-step advance as a fixed XOR map  900
``dmrs_descramble``  multiply the DMRS REs by the conjugate reference              600
``occ_despread``     frequency cover despreading into LS estimates                 900
``est_fir``          ``FIR_TAPS``-tap FIR over frequency, taps shared by I and Q   8,000
``grid_delay``       grid delay line on one 256x128 SRAM                           1,500
``soft_skew``        soft-symbol skew buffers on two 256x128 SRAMs                 1,500
``corr``             two-lane correlator, 32 multipliers of 16 x 6 bits            8,000
``joint_solve``      forward and back substitution with the broadcast factors      3,000
``est_bank``         interpolation, the two 64x256 banks, combination at read      1,200
``part_egress``      east port registers, grid and estimate stream alignment       700
``part_cfg``         configuration registers and their per-pass copy               500
===================  ============================================================  =====

5.2 Schedule
------------

Every step after the ingress runs at a fixed cycle relative to ``T0``, the
edge at which the partition's ingress register takes the first sample of
window ``w``. This keeps the latency identical in every pass, window and
partition. The fixed points are listed below.

====================================================  ============================
Event                                                 Cycle
====================================================  ============================
first sample of window ``w`` taken by the ingress     ``T0``
broadcast beats 0 to 3 taken at the partition's pins  ``T0 + 288`` to ``T0 + 291``
data estimate sampled by the estimate bank            ``T0 + 328``
estimate words of window ``w`` written (12 cycles)    ``T0 + 330`` to ``T0 + 341``
first grid and estimate beat taken by the egress      ``T0 + 350``
====================================================  ============================

The grid leaves the egress exactly 350 cycles after the ingress took it, and
the top adds one register on each side, so the latency from the west ports
to the east ports is 352 cycles.

5.3 Skew buffers
----------------

The soft samples are written in arrival order into a ring of 512 samples per
lane, and the write position carries on across passes. At each soft ``sop``
the partition records the pass number and the ring position in a tag. At a
grid ``sop`` of a refinement pass the correlator reads from the ring position
of the tag with the same pass number. With a lead of at most 500 cycles a
sample is read before the ring comes round to it again.

A single-port SRAM cannot read and write in one cycle, so each word holds two
samples (96 bits) and write and read cycles alternate on a free-running
parity. A completed word waits in a 96-bit holding register for the next write
cycle.

5.4 Grid delay line
-------------------

The grid delay line delays the RE pairs by a fixed number of cycles, not
samples: every cycle is written, valid or not, two cycles to a word, on a
free-running parity. The egress rebuilds ``valid``, ``sop`` and ``pass`` from the
ingress's record of each accepted ``sop``. Gaps between passes, of odd or even
length, therefore change neither the delay nor the port schedule of the SRAM.

5.5 Estimate banks
------------------

The banks hold the interpolated DMRS estimates ``I_l(k)`` (section 4.5). The
combination with the data estimate (section 4.10) is applied to each beat as
it leaves the bank, with the data estimate and flags sampled at ``T0 + 328``.

Window ``w`` is written to bank ``b = N mod 2``, where ``N`` counts every window
that the partition has processed since reset, across passes, so that the half
window and the next pass's window 0 fall in different banks. Within a bank the
window takes 12 words at ``12 ((N div 2) mod 5)``. Word ``3 l + t`` holds layer
``l``, subcarriers ``8 t`` to ``8 t + 7`` of the window, eight 32-bit values from
the lowest subcarrier up. The half window uses words ``3 l`` and the low half
of ``3 l + 1``.

A bank is written at ``T0 + 330`` to ``T0 + 341`` of its window and read from
``T0 + 346`` to ``T0 + 391``, one word every four beats. Window ``w`` is read
while window ``w + 1`` is written in the other bank. The next write to the
same bank, of window ``w + 2``, starts at least 84 + 168 + 328 cycles after
``T0``, after the last read, so the two never meet on one port.

The SRAM's read port is defined only after an edge that takes a read, as the
kit defines the macro family. Each SRAM's output register therefore loads only
in the cycle after a read, behind a clock gate of its own (section 9), and
holds the word until the next read, so the four beats of a bank word come from
that register, never from the deselected macro. The grid delay line and the
skew buffers take their words from the same kind of register.

6 Top
=====

6.1 Units
---------

The top's own logic is listed below.

=================  ==================================================================  =====
Unit               Function                                                            Cells
=================  ==================================================================  =====
``grid_port``      west port registers for eight partitions                            1,500
``out_port``       east port registers for eight partitions                            3,000
``soft_port``      north port registers and fan-out of soft symbols to each partition  1,800
``gram_acc`` (x2)  Gram accumulation of one carrier, two lanes a cycle                 2,500
``gram_inv`` (x2)  normalization, LDL and reciprocal of one carrier, one Gram holding  3,200
                   register
``inv_bcast``      queue of four factored inverses per carrier and the broadcast       3,000
``apb_regs``       APB slave in ``pclk``, holding no configuration                     500
``cfg_cdc``        request and acknowledge crossing of every access                    400
``cfg_bus``        core-domain register file and configuration bus to the partitions   400
=================  ==================================================================  =====

6.2 Port registers
------------------

The grid path has one register stage at the top (``grid_port``), and the soft
path two (``soft_port``: the port register and a fan-out register), so at a
partition's pins the soft lead is 7 to 499 cycles. Every east output has one
register stage at the top (``out_port``). The broadcast leaves ``inv_bcast``'s
output register, beat 0 at edge ``E + 288``, where ``E`` is the edge at which
``grid_port`` takes the window's first sample, and the partition takes it at
``E + 289``, which is its ``T0 + 288``.

Every register stage that drives partition pins has one copy for each
partition: the grid's valid, start of pass and pass number, the soft
symbols' fan-out register, the broadcast register and the last stage of the
configuration bus. Each copy stands beside the pins that it drives, so no
wire to a partition crosses the core in the cycle that reaches it. The
copies take the same inputs on the same edge, so the timing above holds
for every partition. Each unit of the top also takes its own copy of the
second stage of the core reset (section 3.2).

6.3 Inverse timing and queue depth
----------------------------------

A Gram matrix closes 4 cycles after the north ports take the last soft
sample of its window. The factorization starts 2 cycles after the close and
gives the inverse 83 cycles after the close, and the inverse enters the queue
on the next cycle, 88 cycles after the last soft sample. The half window's Gram
closes 84 cycles after window 135's, when that factorization has just ended,
so no Gram waits in the holding register at the stream's pace.

The inverse of window ``w`` is sent at its slot, 284 cycles after the first
grid sample of the window was taken by the west port register. With a lead of
500 cycles the inverse of window 133 waits from ``H - 749`` until its slot at
``H - 220``, where ``H`` is the first grid sample of the half window, while those
of windows 134, 135 and 136 are queued at ``H - 581``, ``H - 413`` and
``H - 329``. Four inverses are then held at once, so the queue has four entries
per carrier. It first overflows at a lead of 552 cycles.

Each entry is tagged with the 2-bit pass number and the window only. At each
slot the queue's head is sent when its pass number and window match the grid
window. A head from an earlier window of the same pass number is dropped
first. At the slot of window 0 every entry of another pass number is dropped
before the head is examined. (Dropping them at the grid ``sop`` itself would
lose windows 135 and 136 of the previous pass, whose slots come after the next
``sop`` when the gap is short.) The entry being sent counts as held until its
last beat has left. When no entry matches, the partitions get no broadcast and
keep the DMRS estimate, and ``STATUS.LATE`` counts the event on a refinement
pass. A new inverse that finds the queue full is dropped and counted in
``STATUS.DROPPED``. ``STATUS`` takes an event on the third edge after it, the
slot edge or the edge at which the inverse is produced.

7 Latency budget
================

The budget below covers the refinement path, which is the longest. Cycles
count from the edge at which the top's west register takes the first RE of
window ``w``.

=====================================================  ======  =======
Step                                                   Cycles  Ends at
=====================================================  ======  =======
top west register, partition ingress                   1       1
window streamed                                        168     169
correlator close (adder drain)                         4       173
inverse, queued for its slot                           111     284
broadcast (register, M7 flight, register, four beats)  8       292
joint solve                                            35      327
estimate bank write (12 words)                         13      340
bank read, egress                                      11      351
top east register                                      1       352
=====================================================  ======  =======

8 Configuration
===============

The configuration has one copy, in the core domain (``cfg_bus`` holds the
readable registers and ``part_cfg`` in each partition a copy that the same
write updates). Each partition takes the values that a pass uses into a
working copy at the pass's grid ``sop``, so a write during a pass applies from
the next pass on. ``INV_PIVOT_MIN`` is the exception. The top takes it at each
soft ``sop`` for every inverse of that soft pass, so a write between a
refinement pass's soft ``sop`` and its grid ``sop`` splits that pass's
configuration, with the inverses on the old ``INV_PIVOT_MIN`` and the
partitions on the new values of the other registers. The register map is in
the interface description.

9 Test and clock gating
=======================

Every flop except the reset synchronizers is a scan flop, in chains of at most
1,000 flops that never mix clocks. Each partition has about 9,400 flops in 12
chains, and the top about 12,000 ``clk`` flops in 13 chains and its 86
``pclk`` flops in one more. Clock gates are ASAP7 ICG cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``.

The gates and their enables are listed below. Every gate is also held open
while the core reset is asserted.

================================  ===========================================================
Gated logic                       Enable
================================  ===========================================================
soft symbols' north port and      the soft ``valid`` of the sample that the stage takes,
fan-out registers                 whether or not a pass is in progress
soft path (skew buffer writes,    soft ``valid`` or a pass in progress, and until the holding
Gram, inverse)                    registers, Gram units and inverters are empty
correlator, skew-buffer reads     grid refinement pass in progress, and the adder drain
                                  (each with its own gate)
joint solve                       from the broadcast slot until its results are loaded
FIR                               grid pass in progress, and until its pipeline is empty
inverse queue entries (one gate   a write to that entry
each)
SRAM output registers (one gate   a read taken by that SRAM at the last edge
each)
================================  ===========================================================

10 Sizes
========

10.1 Plan
---------

The first estimates were about 28,000 cells for a partition and 18,000 for
the top's own logic, about 242,000 for the block. Synthesis measured far
more, and ``FIR_TAPS`` already stands at its minimum of 4, the tap count
nearest the estimate (FIR tap count of the partition, section 4). The plan is
therefore corrected to the measured counts, with no margin added and no logic
removed. The first estimates and the corrected plan are listed below.

==========================================  ==============  =======  =========
Level                                       First estimate  Plan     Registers
==========================================  ==============  =======  =========
``dace_part``                               28,000          47,223   9,364
``dace_top``, own logic                     18,000          47,377   12,103
block, 8 x ``dace_part`` and ``dace_top``   242,000         425,161  87,015
==========================================  ==============  =======  =========

Cells are counted as synthesis and sign-off count them. Inverters and clock
gates are counted, and the SRAMs, the partitions, buffers, delay cells and
ties are left out. The counts are those of the synthesis of the RTL at
commit ``f7b88b5``, which is the netlist of layout runs p7 and t29. The first
estimates by unit stand in sections 5.1 and 6.1.

The partition holds five SRAMs of 7,326 um2 in all, so at 54% utilization it
needs a core of about 28,400 um2 (Antigorite-DACE floorplan, section 1.1).

10.2 Cells by unit
------------------

The tables of this section were generated by ``scripts/unit_sizes.py``
(``make unit-sizes``) from the synthesized netlists of commit ``f7b88b5`` and
the layout netlists of runs p7 (partition) and t29 (top).

The netlists are flat. Registers, clock gates and SRAMs keep their
hierarchical names and are given to a unit by the prefix of the instance name
(``u_est_fir.`` for ``est_fir``). Synthesis names every other cell by a number
alone (``_052372_``), so such a cell takes the unit whose registers its
fan-out reaches. When the fan-out reaches several units, the unit that its
fan-in comes from decides. Logic between two units that has no register of
its own is therefore counted with the unit that registers its result. The
select of the grid delay line's read word, for example, is counted in
``part_egress``. A cell whose fan-out and fan-in both reach several units is
listed as shared. The script fails on a register, clock gate or SRAM whose
name matches no unit, and on any cell that neither its name nor its
connections place (``make unit-sizes-selftest``).

In both tables, Inverters counts the inverters on register outputs (section
10.3) and Logic every other cell of the cells figure. Cells is the sum of
registers, logic and inverters. The last two columns count the output
inverters again in the layout, after the scan swap (``3_scan``) and after
detailed placement and its repair (``5_dplace``).

The partition's units are listed below in the order of section 5.1. The
reset stages are the partition's two registers of the core reset. Outside
the cells figure, each partition also holds 5 SRAM macros, 534 buffers and 2
ties.

=======================  =========  ======  =========  ======  ======  ========
Unit                     Registers  Logic   Inverters  Cells   3_scan  5_dplace
=======================  =========  ======  =========  ======  ======  ========
``part_ingress``               157      66        152     375     152       160
``dmrs_gen``                   122     381        112     615     112       113
``dmrs_descramble``             76     522         75     673      75        76
``occ_despread``               203     843        202   1,248     202       202
``est_fir``                  1,421   4,478        919   6,818     919       944
``grid_delay``                 401     303        144     848     144       144
``soft_skew``                  836     884        420   2,140     420       418
``corr``                     1,143   8,155        629   9,927     629       627
``joint_solve``              1,625   7,235        888   9,748     888       891
``est_bank``                 3,018   8,556      2,194  13,768   2,194     2,249
``part_egress``                169     142        158     469     158       159
``part_cfg``                   191     210        182     583     182       184
reset stages                     2       0          1       3       1         1
shared by several units          0       8          0       8       0         0
-----------------------  ---------  ------  ---------  ------  ------  --------
total                        9,364  31,783      6,076  47,223   6,076     6,168
=======================  =========  ======  =========  ======  ======  ========

The top's own logic is listed below in the order of section 6.1. The two
instances of ``gram_acc`` and of ``gram_inv``, one for each carrier, are
counted together. The register copies of section 6.2 that drive partition
pins (grid control, soft-symbol fan-out with its clock gates, broadcast and
the last stage of the configuration bus) form a row of their own with their
output inverters, and the logic in front of them stays with their unit. The
reset stages are the two synchronizers, the second stage of the core reset
and its ten copies. Outside the cells figure, the top holds the eight
partitions, 387 buffers and 2 ties.

=================  =========  ======  =========  ======  ======  ========
Unit               Registers  Logic   Inverters  Cells   3_scan  5_dplace
=================  =========  ======  =========  ======  ======  ========
``grid_port``            520       4        512   1,036     512       512
``out_port``           1,144     632      1,144   2,920   1,144     1,146
``soft_port``            200      14        198     412     198       321
``gram_acc`` (x2)      2,362  12,719      1,002  16,083   1,002     1,039
``gram_inv`` (x2)      3,118  11,137      2,342  16,597   2,342     2,396
``inv_bcast``          2,670   2,977        108   5,755     108       122
``apb_regs``              34      37         34     105      34        34
``cfg_cdc``               93     219         77     389      77        80
``cfg_bus``              139     174        115     428     115       120
reset stages              15       0         13      28      13        19
partition copies       1,808       8      1,808   3,624   1,808     2,028
-----------------  ---------  ------  ---------  ------  ------  --------
total                 12,103  27,921      7,353  47,377   7,353     7,817
=================  =========  ======  =========  ======  ======  ========

The unit figures of logic rest on the rule of connectivity above, but the
totals of both levels do not, and they equal the synthesis counts of section
10.1.

10.3 Output inverters
---------------------

Every ASAP7 flop that the design uses has an inverted output only (``QN``),
the plain ``DFFHQN`` of synthesis as well as the scan flop ``SDFH`` that
replaces it. Synthesis keeps the polarity of every register, so it places an
inverter behind a register's output unless the logic can take the inverted
value. An inverter is counted for a register when the register's output
reaches it directly or through buffers. In a partition, 5,969 of the 9,364
registers drive such an inverter and 3,395 feed the logic directly. At the
top the figures are 7,298 and 4,805 of 12,103. A few registers drive two
inverters.

The scan swap exchanges each flop for its scan twin pin for pin, so it brings
no inverter of its own. The layout netlist after the swap has the same count
in every unit. The repair after placement rebuilds some output nets with
inverters, which adds 92 in a partition and 464 at the top. Every register
except the four flops of the top's reset synchronizers is a scan flop after
the swap. The routed netlists (``final.v``) are not in the tables.

11 RTL freeze
=============

The RTL is frozen at commit ``f7b88b5``, the RTL of the first pass of both
levels to GDS (runs p7 and t28). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, which its commit message names,
and the same review as the plan where it changes the architecture.

12 Known limitations
====================

The frozen RTL keeps the functional weaknesses listed below. The first four
arise only outside the protocol of section 2.2 or when a soft pass is sent
without its grid pass, and the last needs a core reset pulse shorter than
one ``clk`` cycle. The table gives the effect of each, the conditions under
which it appears and how a user avoids it.

========================  ====================================  ============================  ==========================
Limitation                Effect                                Conditions                    How a user avoids it
========================  ====================================  ============================  ==========================
Inverses tagged by pass   A grid pass takes any queued inverse  A soft pass without its grid  Send the grid pass of
number only               of its number and window, also one    pass, then a grid pass of     every soft pass, or run a
                          left by an earlier soft pass of that  the same number before any    grid pass of another
                          number. Its windows 0 to 3 then       grid pass of another number.  number (pass 0 will do) or
                          carry wrong estimates with                                          a core reset before the
                          ``est_out_dmrs_only`` = 0 and no                                    number is used again.
                          ``LATE``, and one to four of its own
                          inverses count in ``DROPPED``.
A soft pass without its   Its inverses of windows 0 to 3 stay   A soft pass without its grid  Drop a soft pass only
grid pass costs the next  queued and the other 133 count in     pass, when the carrier's      together with its grid
pass windows              ``DROPPED``. The next refinement      next grid pass is a           pass, or let a pass-0 grid
                          pass of another number loses window   refinement pass of another    pass or a core reset come
                          ``j`` for every ``j`` with            number.                       first.
                          ``168 j <= L + 30``, one to four
                          windows at legal leads, each with
                          the DMRS estimate and counted in
                          ``LATE`` and ``DROPPED``.
Late half-window inverse  The inverse of the half window, and   A soft pass that starts more  Keep every lead within 8
stays queued              at still later soft starts that of    than 113 cycles after its     to 500 cycles.
                          window 135 too, arrives after its     grid pass, with a refinement
                          slot and stays queued. The passes     pass as the carrier's next
                          that follow lose windows, as section  grid pass.
                          7 of the interface description
                          gives for leads below -113.
Soft ``valid`` low        The north registers load on soft      ``soft_in_valid`` low on a    Keep ``soft_in_valid``
inside a soft pass        ``valid`` alone, so on such a cycle   cycle inside a soft pass.     high on all 22,932 cycles
repeats the previous      the Gram matrix and the partitions'                                 of a soft pass.
sample                    skew buffers take the soft sample of
                          the last cycle with ``valid`` high,
                          and the estimates differ from the
                          model.
Estimate fields not       ``est_out_sow``, ``est_out_window``,  A ``rst_n`` pulse that spans  Take the estimate fields
cleared by a very short   ``est_out_dmrs_only`` and             no ``clk`` edge, during a     only with
core reset                ``est_out_data`` can show one beat    burst of estimate beats.      ``est_out_valid``, or hold
                          at edge ``K + 4`` while                                             ``rst_n`` low across a
                          ``est_out_valid`` is 0. At a                                        ``clk`` edge.
                          partition's own pins they can do so
                          two and three edges after its reset
                          begins.
========================  ====================================  ============================  ==========================

The project's own checks have a known weakness of their own. The
four-state reset simulation releases the resets with every register
unknown and checks that each output is known after reset. A register
that lacks its reset but whose unknown reset input selects a branch that
loads a known value still comes out known, so that simulation cannot find
the missing reset there. Sign-off's lost-reset mutants cover such
registers only where a testbench run shows the difference. The reset write
simulation checks one of them at the ports: the top's write strobe of the
configuration bus, which must not carry a write that the core met at edge
``A + 1`` into the partitions after the reset (section 3.2).
