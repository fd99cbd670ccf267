.. =====================================================================
.. interface.rst   ports, registers and transfer rules
.. =====================================================================

==============================
Antigorite-DACE interface
==============================

1 Top ports
===========

The top's ports are listed below by interface. All stream ports are in the
``clk`` domain. Carrier ``c`` owns bit ``c`` of a per-carrier field and
partition ``p`` bit ``p`` of a per-partition field; a wider field is indexed the
same way (partition ``p`` of ``grid_in_data`` is ``grid_in_data[64p +: 64]``).

=====================  ===  =====  =====  ===========================================================
Port                   Dir  Width  Edge   Description
=====================  ===  =====  =====  ===========================================================
``clk``                in   1      south  core clock
``rst_n``              in   1      south  core reset, active low, asynchronous assertion
``pclk``               in   1      south  APB clock
``presetn``            in   1      south  APB reset, active low, asynchronous assertion
``grid_in_valid``      in   2      west   grid sample valid, per carrier
``grid_in_sop``        in   2      west   start of pass, per carrier
``grid_in_pass``       in   4      west   pass number, 2 bits per carrier
``grid_in_data``       in   512    west   RE pair per partition: lane 0 in bits 31:0, lane 1 in 63:32
``soft_in_valid``      in   2      north  soft sample valid, per carrier
``soft_in_sop``        in   2      north  start of soft pass, per carrier
``soft_in_pass``       in   4      north  pass number, 2 bits per carrier
``soft_in_data``       in   192    north  96 bits per carrier: lane 0 in 47:0, lane 1 in 95:48;
                                          layer ``l`` of a lane in bits ``12l +: 12``
``grid_out_valid``     out  8      east   delayed grid valid, per partition
``grid_out_sop``       out  8      east   delayed start of pass
``grid_out_pass``      out  16     east   delayed pass number, 2 bits per partition
``grid_out_data``      out  512    east   delayed RE pair, as ``grid_in_data``
``est_out_valid``      out  8      east   estimate beat valid, per partition
``est_out_sow``        out  8      east   first beat of a window
``est_out_window``     out  64     east   window index, 8 bits per partition
``est_out_dmrs_only``  out  8      east   the beat's layer keeps the DMRS-only estimate
``est_out_data``       out  512    east   two estimates per partition: lower subcarrier in bits 31:0
``apb_psel``           in   1      south  APB select
``apb_penable``        in   1      south  APB enable
``apb_pwrite``         in   1      south  APB write
``apb_paddr``          in   12     south  APB byte address
``apb_pwdata``         in   32     south  APB write data
``apb_prdata``         out  32     south  APB read data
``apb_pready``         out  1      south  APB ready
``apb_pslverr``        out  1      south  APB error
``scan_en``            in   1      south  scan enable, 1 in shift mode
``scan_in``            in   110    south  chain inputs: 0 to 12 top ``clk``, 13 top ``pclk``,
                                          ``14 + 12p + i`` chain ``i`` of partition ``p``
``scan_out``           out  110    south  chain outputs, numbered as ``scan_in``
=====================  ===  =====  =====  ===========================================================

2 Partition ports
=================

The partition's ports are listed below. The top drives ``rst_n`` of every
partition from its reset synchronizer, and each partition registers it twice.

=====================  ===  =====  =====  =============================================
Port                   Dir  Width  Edge   Description
=====================  ===  =====  =====  =============================================
``clk``                in   1      west   core clock
``rst_n``              in   1      west   synchronized core reset, active low
``grid_in_valid``      in   1      west   grid sample valid
``grid_in_sop``        in   1      west   start of pass
``grid_in_pass``       in   2      west   pass number
``grid_in_data``       in   64     west   RE pair
``cfg_wr``             in   1      west   configuration write strobe
``cfg_addr``           in   8      west   configuration word address (byte address / 4)
``cfg_wdata``          in   32     west   configuration write data
``scan_en``            in   1      west   scan enable
``scan_in``            in   12     west   chain inputs
``scan_out``           out  12     west   chain outputs
``soft_in_valid``      in   1      north  soft sample valid
``soft_in_sop``        in   1      north  start of soft pass
``soft_in_pass``       in   2      north  pass number
``soft_in_data``       in   96     north  soft sample, both lanes
``bcast_valid``        in   1      north  broadcast beat valid (four consecutive beats)
``bcast_data``         in   80     north  broadcast beat
``grid_out_valid``     out  1      east   delayed grid valid
``grid_out_sop``       out  1      east   delayed start of pass
``grid_out_pass``      out  2      east   delayed pass number
``grid_out_data``      out  64     east   delayed RE pair
``est_out_valid``      out  1      east   estimate beat valid
``est_out_sow``        out  1      east   first beat of a window
``est_out_window``     out  8      east   window index
``est_out_dmrs_only``  out  1      east   the beat's layer keeps the DMRS-only estimate
``est_out_data``       out  64     east   two estimates
=====================  ===  =====  =====  =============================================

3 Streams
=========

3.1 Grid
--------

The grid stream follows section 2 of the specification. Each accepted pass
leaves the east ports as 22,932 consecutive cycles with ``grid_out_valid``
high, ``grid_out_sop`` high on the first, ``grid_out_pass`` equal to the input
pass, and each RE pair exactly 352 cycles after it was sampled at the west
ports. Cycles that belong to no accepted pass leave with ``grid_out_valid`` low.
The delay is counted in cycles, so from 352 cycles after the end of a core
reset ``grid_out_data`` carries the ``grid_in_data`` of 352 cycles before on
every cycle, valid or not. ``grid_out_sop`` and ``grid_out_pass`` are 0 while
``grid_out_valid`` is low.

3.2 Estimates
-------------

The estimates of window ``w`` leave beside the grid of its first four symbols,
two subcarriers of one layer a beat, as listed below.

=========================  ===========================  ==========================
Field                      Windows 0 to 135 (48 beats)  Window 136 (24 beats)
=========================  ===========================  ==========================
beat ``b`` on grid sample  ``168 w + b``                ``22,848 + b``
layer                      ``b div 12``                 ``b div 6``
subcarriers                ``24 w + 2 (b mod 12)`` and  ``24 w + 2 (b mod 6)`` and
                           the next                     the next
=========================  ===========================  ==========================

``est_out_sow`` is high on beat 0 and ``est_out_window`` holds ``w`` on every
beat. ``est_out_dmrs_only`` is high when the beat's layer carries the
interpolated DMRS estimate alone (pass 0, no broadcast for the window, or the
layer's pivot under the minimum). ``est_out_data``, ``est_out_sow``,
``est_out_window`` and ``est_out_dmrs_only`` are 0 while ``est_out_valid`` is
low.

3.3 Soft symbols
----------------

Soft samples follow the same pass format. The samples of a window must reach
the north ports 8 to 500 cycles before the grid samples of that window reach
the west ports. Both streams are push only.

3.4 Broadcast (partition only)
------------------------------

For window ``w`` of a refinement pass the top sends four beats of 80 bits.
Beat ``i`` carries bits ``80i +: 80`` of the 320-bit vector ``V`` below; unused
bits are 0. The partition takes beat 0 at ``T0 + 288`` (specification, 5.2).

=========  ================================
Bits of V  Field
=========  ================================
35:0       ``L_10`` (I in 17:0, Q in 35:18)
71:36      ``L_20``
107:72     ``L_30``
143:108    ``L_21``
179:144    ``L_31``
215:180    ``L_32``
279:216    ``r_0`` to ``r_3``, 16 bits each
295:280    ``e_0`` to ``e_3``, 4 bits each
300:296    ``s``
304:301    ``ok_0`` to ``ok_3``
=========  ================================

4 Resets and the first transfer
===============================

The core's end of reset is edge ``K + 4`` (specification, 3.2). A ``sop`` on
either stream is accepted from that edge on and ignored before it. An APB
access follows the rules in section 5.

======================================  =========================================================================
Event                                   Outcome
======================================  =========================================================================
core reset alone, mid-pass              east ``valid`` low from edge ``A + 2`` (specification 3.2); passes resume
                                        at the next ``sop`` after reset ends; configuration to defaults
APB reset alone                         configuration unchanged; an access in flight is abandoned and
                                        takes effect only if the core had sampled it
access raised while the core is in      answered with ``apb_pslverr``, nothing changes
reset
access still pending when the core      answered with ``apb_pslverr``, nothing changes
leaves reset
access raised within 32 ``clk`` cycles  answered either way (the request's crossing decides)
after the core's end of reset
access raised later                     performed normally
======================================  =========================================================================

5 APB and registers
===================

5.1 Transfers
-------------

The APB slave follows AMBA APB with wait states. Every access crosses into the
core by request and acknowledge, so it takes several ``pclk`` cycles. A read or
write of an address that is not in the map, or a write to a read-only
register, completes with ``apb_pslverr`` and changes nothing. Only one access
is in flight at a time, so two accesses to one register take effect in their
APB order. ``apb_prdata`` is 0 on an error.

5.2 Register map
----------------

The registers are listed below. All are 32 bits at word-aligned byte
addresses; bits not named read 0 and ignore writes.

======  =================  ====  ==============================================  ==========================
Offset  Name               Type  Fields                                          Reset
======  =================  ====  ==============================================  ==========================
0x000   ``ID``             RO    identification, ``0x44414345``                  ``0x44414345``
0x004   ``PARAM``          RO    ``FIR_TAPS`` in 3:0                             ``FIR_TAPS``
0x010   ``DMRS_NID``       RW    ``N_ID`` in 15:0                                0
0x014   ``DMRS_SLOT``      RW    ``n_s`` in 4:0                                  0
0x018   ``DMRS_CFG``       RW    ``n_SCID`` in 0, ``POS3`` in 4 (DMRS on symbol  0
                                 3 instead of 2)
0x020   ``FIR_COEF0``      RW    coefficient ``h_0``, signed, in 11:0            ``round(2896 / FIR_TAPS)``
...     ``FIR_COEFt``      RW    one word each, up to ``t = FIR_TAPS - 1``       as above
0x050   ``COMB``           RW    ``WEIGHT`` in 3:0                               4
0x054   ``SOFT_AMP``       RW    ``AMP`` in 7:0                                  23
0x058   ``INV_PIVOT_MIN``  RW    minimum pivot in 14:0                           64
0x060   ``STATUS``         RO    ``LATE`` in 15:0, ``DROPPED`` in 31:16, each    0
                                 saturating, both carriers together
======  =================  ====  ==============================================  ==========================

Writes to the ``FIR_COEF`` words beyond ``FIR_TAPS - 1`` complete with
``apb_pslverr``. The partitions use the values captured at each grid ``sop``;
the top uses ``INV_PIVOT_MIN`` as captured at each soft ``sop``.

5.3 Configuration bus
---------------------

``cfg_bus`` writes every accepted write to the partitions with a one-cycle
``cfg_wr`` strobe, ``cfg_addr`` (byte address divided by 4) and ``cfg_wdata``,
on the same cycle in all eight partitions. Reads are answered from the
``cfg_bus`` register file.
