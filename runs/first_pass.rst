.. =====================================================================
.. first_pass.rst   first pass of both levels to GDS
.. =====================================================================

==========================================
First pass to GDS
==========================================

1 Partition
===========

The partition reached GDS at the first attempt (p6) and again with the final
grid (p7). Its figures after each stage of run p7 are listed below, at the
slow corner for setup and the fast corner for hold, on estimated wires up to
the clock tree, on global routes after it and on extracted parasitics at the
end.

=====================  ==========  =========  ==========================================
Stage                  Setup (ps)  Hold (ps)  Note
=====================  ==========  =========  ==========================================
detailed placement     +37.3       -6.8       ideal clocks, 54 % utilization
clock tree             +31.8       +8.2       1,287 hold and 688 repair buffers
global routes          +16.2       +8.3       no overflow, 659 hold buffers more
final, extracted       +22.9       +8.0       0 router violations, clock-pin slew 49.1 ps
=====================  ==========  =========  ==========================================

Its 12 chains hold 780 or 781 flops each. The final layout holds 54,845
cells besides 82,047 fill and 3,376 tap cells.

The first whole sign-off run of p6 read a static drop of 1.12 % on VDD, over
the partition's 1.0 % share, at a clock buffer beside the north-west skew
buffer (``drop/VDD: 1.1233 % (at most 1), 7.86 mV``). The M5 straps, which
carry the rails' current up to the M6 supply pins, were halved in pitch to
2.7 um, and the drop fell to 0.40 % (2.8 mV at 39.2 mW; an estimate, since
the SRAMs have typical views only).

2 Top
=====

The top took seven runs to reach GDS. Its first route (t22) stopped with
1,006 gcell edges over capacity in the channel between the partition rows,
where repeater chains ran east to the south row's soft-symbol and broadcast
pins. The runs that followed moved that traffic out of the channel:

=====  ==========================================  ==========  ==========  ===============================
Run    Change                                      Placed      Final       Stopped at, or result
=====  ==========================================  ==========  ==========  ===============================
t22    soft and broadcast registers in the north   -64.3       ..          global route, 1,006 edges over
       band, one per carrier
t23    one copy per partition, above its pins      -60.8       ..          global route, 64 edges over
t24    north row's outputs taken in the north-     -68.7       ..          repair on global routes: about
       east corner                                                         100,000 buffers, then overflow
t25    south row's copies in the channel           -221.0      ..          placement, 9,379 tracks over
t26    the router's noise cures off                -30.7       ..          detailed route, 147 violations
t27    M6 straps kept 1.08 um off the partitions   -261.8      -37.6       GDS, 0 violations
t28    grid control copies at their pins           -33.9       +25.7       GDS, 0 violations
=====  ==========================================  ==========  ==========  ===============================

The 147 violations of run t26 were spacing and shorts on M6 at x = 233.8 um
and x = 451.4 um, the east edges of two partition columns, between the
wires to the partitions' M6 output pins and the bands' M6 supply straps,
which ran up to the partitions' edges. Run t27 keeps the straps 1.08 um off
the west and east edges.

Run t27's one failing end after placement was the grid valid copy of
partition 7, which the placer had left near that partition, 350 um from its
west pin. Run t28 places every grid control copy at its partition's pins.

The figures of run t28 after each stage are listed below, as for the
partition.

=====================  ==========  =========  ==========================================
Stage                  Setup (ps)  Hold (ps)  Note
=====================  ==========  =========  ==========================================
detailed placement     -33.9       -11.1      ideal clocks; -78.0 ps on global routes
clock tree             -59.9       +6.6       6,570 hold and 2,939 repair buffers
global routes          +5.8        +9.2       no overflow
final, extracted       +25.7       +3.4       0 router violations, clock-pin slew 55.3 ps
=====================  ==========  =========  ==========================================

The clock reaches the partitions' pins at 633 ps and the top's registers at
599 to 786 ps at the slow corner. The final layout holds 89,297 cells besides
305,484 fill and 25,853 tap cells, at 76 % utilization with the partitions.

3 Flat timing
=============

The top was timed with the eight partitions flattened (``make flat-timing``,
final netlists and parasitics of both levels):

=============  ==========  ==========  ===========  ==========
Mode, corner   Setup WNS   Setup TNS   Hold WNS     Hold TNS
=============  ==========  ==========  ===========  ==========
func, SS       -2.6        -2.6        +8.6         0
func, FF       +244.9      0           +2.0         0
=============  ==========  ==========  ===========  ==========

The one miss is ``scan_out[15]``, partition 0's chain 1 on its way to the
south pins, whose port budget of 20 % of the period is timed in the
functional mode too.

4 Sign-off runs
===============

The partition's first whole run on p7 failed nothing but pending rows that
no longer had a failure under them, so those rows were removed. Its figures
are in ``runs/signoff.csv``: setup +29.9 ps, hold +7.4 ps, 39.2 mW and a
drop of 0.40 %, with mutants at both bars (survivors 8, 102 and 107). The
second whole run, with the pending rows removed, ended in SIGNOFF PASS. It
was made outside the checkout, so the lock was not compared (CI compares
it), and the deck checked 60 of the die's 300 windows. Its summary lines:

.. code-block:: text

   N/A   lock         (no lock beside this copy)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 650 s
   PASS  parasitics   3 of 3 items passed, 651 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  corners      11 of 11 items passed, 652 s
   PASS  coverage     4 of 4 items passed, 973 s
   PASS  crossings    2 of 2 items passed, 1003 s
   PASS  routing      6 of 6 items passed, 1058 s
   PASS  macros       11 of 11 items passed, 1474 s
   PASS  exceptions   3 of 3 items passed, 1499 s
   PASS  constrained  19 of 19 items passed, 1500 s
   PASS  clocks       10 of 10 items passed, 1500 s
   PASS  sdc          20 of 20 items passed, 1500 s
   PASS  bench        8 of 8 items passed, 1581 s
   PASS  power        3 of 3 items passed, 1660 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  gatesim      10 of 10 items passed, 1879 s
   PASS  rtl          7 of 7 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  mutants      2 of 2 items passed, 2266 s
   N/A   levels       (no hardened block inside)
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dace_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's whole run on t28 found the following, besides rows that no
longer failed:

=========================  ===============================================  ======================================
Check                      Finding                                          Action
=========================  ===============================================  ======================================
ir                         26.8 % on VSS and 4.8 % on VDD in the channels   M9 over every channel (run t29)
crossings                  resets, the request and acknowledge and the      ``[[crossing]]`` entries
                           held words of the configuration crossing
structure                  ``apb_penable`` unread                           ``[[allow]]`` with its reason
rtl                        832 lane-term registers named by two indices     ``[[retimed]]``; not run again
=========================  ===============================================  ======================================

Run t29 moves the M9 straps over the channels. Its drop is 4.8 % on VSS
and 3.6 % on VDD against the top's 2.0 % share, and under 0.3 % over most of
the die: 70,748 of 419,753 VSS pins lie above 14 mV, nearly all in the west
band, and the VDD maximum stands in the channel between columns 1 and 2.
With the bumps 40 um apart the figures were 4.6 % and 3.3 %, so the bump
pitch is not the cause; the joins of the bands' grid to M9 are the next to
look at. Crossings and structure pass on t29 after the entries above.
Run t29's setup misses by 9.8 ps on the functional view, from
``soft_in_pass`` to ``u_soft_port.g_carrier[1].port_pass_q[1]``.

5 Not checked
=============

The tables of sections 1 to 3 give the flow's own figures. The top's RTL
check has not been run on t29, and the partition's drop figures rest on the
SRAMs' typical views and are estimates.
