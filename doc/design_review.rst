.. =====================================================================
.. design_review.rst   review findings, fixes and their tests
.. =====================================================================

======================
Design review results
======================

1 Findings on the plan
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. The
findings below are fixed in the specification. Each names the testbench run
(``+test=NAME`` of the top-level testbench), assertion or flow run that covers
it.

==  ================================================  ========  ==========================================================  ===================================
ID  Failing case                                      Severity  Fix                                                         Covered by
==  ================================================  ========  ==========================================================  ===================================
R1  top logic left core reset two cycles before the   high      every ``clk`` flop of both levels leaves reset on edge      ``core_reset`` (sop on ``K + 3``
    partitions, so the first RE pair was lost and               ``K + 4`` (specification 3.2)                               ignored, on ``K + 4`` accepted,
    the latency of that pass broke                                                                                          latency 352 on the next pass)
R2  one Gram and one inverse per carrier could not    high      one-entry Gram holding register, queue of inverses with     ``soft_leads`` (leads 8, 157, 158,
    serve a 500-cycle soft lead, and the half                   their slot, two correlator results                          500 across the half window and the
    window's inverse collided with window 135's                                                                             pass boundary)
R3  clock gates keyed to the grid pass dropped pass   high      soft path enabled by the soft stream, the FIR gate closes   ``workload`` (lead 500, pass 2's
    1's early soft symbols and cut the FIR's last               only when its pipeline is empty                             last window checked)
    estimate
R4  the 28-bit correlator accumulator wrapped within  medium    each lane's term rounded by 3 bits before the sum           ``corner_data`` (full-scale rank-1
    one window                                                                                                              window, bit-exact)
R5  configuration kept in both clock domains          medium    one copy in the core domain, every access crosses with an   ``apb_reset``, ``cfg``,
    diverged after a reset of one domain                        error answer (interface 4)                                  ``core_reset``
R6  skew-buffer writes met reads on the single port   medium    96-bit holding register per lane, writes on a free-running  ``soft_leads`` (leads 8 and 9)
    for half of the allowed leads                               parity
R7  estimate bank write and east transfer were        low       12 write cycles, 48 beats beside the window's first four    every run checks each beat's window
    under-budgeted                                              symbols (interface 3.2)                                     and position
R8  four top scan chains could not hold about 5,000   low       14 top chains, one of them in ``pclk``, and 12 in each      chain count and length in the
    top flops                                                   partition, sized from the synthesized flop counts           floorplan and scan check
==  ================================================  ========  ==========================================================  ===================================

2 Findings of the second review
===============================

A second reading of the plan found the cases below. Each was checked against
the specification as written and settled there.

==  ===============================================  ========  ==========================================================================================  ===================================
ID  Failing case                                     Severity  Fix                                                                                         Covered by
==  ===============================================  ========  ==========================================================================================  ===================================
S1  with a soft lead of about 446 cycles or more,    high      four queue entries per carrier, derived in specification ``soft_leads`` (leads 420 and 500
    four inverses wait for their slots at the half             6.3                                                                                         across the half window and the
    window, one more than a three-entry queue holds                                                                                                        boundary between passes 1 and 2)
S2  clock gates driven by valid blocked the          high      every gate held open while the core reset is asserted, ``core_reset``; random-start gate
    synchronous reset, and the last inversions of              and the soft path kept clocked until its pipeline is                                        simulations; ``workload`` (pass 2's
    pass 2 stopped when soft valid fell                        empty (specification 9)                                                                     last windows refined)
S3  a core reset in mid-pass left the stream         high      start of pass and pass number on both streams, and both ``core_reset``
    counters shifted for every later slot                      streams ignored until their next start of pass
                                                               (specification 2.2)
S4  an odd gap between passes made grid delay-line   medium    the delay line counts cycles, not samples, on a free- ``corner_data`` (gaps of 1, 2 and
    reads and writes meet on the single port                   running parity (specification 5.4)                                                          151 cycles)
S5  a singular Gram matrix had no defined result,    medium    minimum pivot, zero reciprocal and a per-layer flag in the                                  ``corner_data`` (two-layer slot);
    so an absent layer got a false zero channel                broadcast; the flagged layer keeps its DMRS estimate                                        model test of the two-layer case
S6  the FIR had no rule at the band edges and mixed  medium    positions beyond either end of a pass repeat the edge                                       ``corner_data`` (flat channel);
    passes when the next one followed at once                  estimate, and the FIR restarts at every pass                                                model test of the edge gain
==  ===============================================  ========  ==========================================================================================  ===================================

3 Changes to the plan
=====================

The changes below were made while the specification was written, and were
checked against the same cases.

==  ================================================  ====================================================================  ================================
ID  Change                                            Reason and check                                                      Covered by
==  ================================================  ====================================================================  ================================
C1  the broadcast carries the inverse in factored     the factors need about half the multiplications of the                ``workload``, ``vectors``;
    form (L and the reciprocals of D), and each       explicit inverse, so the inverter fits 100 cycles; the                inverter cycle count in its unit
    partition solves by substitution                  partition's solve takes 20 complex products; the                      test
                                                      beats and the latency budget (specification 7) hold
C2  estimates are interpolated between LS positions   the detector gets a distinct value on every subcarrier                ``workload``, ``vectors``
    (specification 4.5)                               at the same bank size and beat count
C3  the grid delay line counts cycles and the egress  covers S4 without a second holding register, and the ``corner_data``
    rebuilds the stream's control                     SRAM word holds four REs exactly
==  ================================================  ====================================================================  ================================

4 Review of the top's clock distribution
========================================

The plan of the top's ``clk`` distribution for release 1.1 (floorplan,
section 4) was reviewed before its release build by a reviewer who had no
part in it, working cases through the plan, its scripts and the logs of the
trial layouts. The findings and their fixes are listed below. The run that
covers each is the clean run p15 and t51 of release 1.1 (record *Top clock
distribution*), unless the row says otherwise.

==  ================================================  ========  ==========================================================  ===================================
ID  Failing case                                      Severity  Fix                                                         Covered by
==  ================================================  ========  ==========================================================  ===================================
K1  the balance follows its latest group, so the      medium    the partitions' insertion delay in the balance is set so    ``make clock-report``: partitions'
    partitions' pins came out at 334.7 ps (SS), over            that their registers land with the top's (floorplan 4.3);   pins and whole die, SS and FF
    the 330 ps aim, in trial t44                                the aim itself is not capped, because no pad can make the
                                                                latest group earlier
K2  pads added on the routed layout were never        medium    the ECO stage extracts its route once more and sizes the    ECO log, lines ``clock trim``
    timed: their nets had no extracted wire when                last three pads of every padded group to its aim; each
    they were chosen                                            group's residual is reported
K3  the pad cell was the slowest of the sizes that    medium    the pad is BUFx3 (20 ps at SS), sized among BUFx2, BUFx3,   ECO log, lines ``clock trim``
    trim it, so a trim could only make a group                  BUFx4, BUFx5 and BUFx6f, which move it both ways; whole
    earlier, and groups up to 12 ps early stayed                pads are counted down, so the residual is trimmed later
K4  with the pin on the west edge, the west ribs'     medium    not changed in this release: the pads stay in front of      open: record *Top clock
    taps carry chains of up to 13 pads outside any              each tap, and hold is repaired on the extracted wires that  distribution*, section 6; ``make
    common path, which costs OCV on paths between               include them; padding each rib's driver first would save    hold-report``
    them                                                        about 70 pads
K5  the tree stage's balance was not timed again      low       the balance on extracted wires after routing and the trim   ECO log; ``make clock-report``
    after its last round, and two rounds undid each             are the ones that count; the tree stage's rounds now add a
    other                                                       pad only below the aim by half a pad and take one off only
                                                                above it by a whole one
K6  the designed nets keep to M6 and M7 only through  low       the route and ECO stages stop when the layers are asked     route and ECO stages
    the layout tool's hook; without it they could               for and no hook keeps them
    fall to M4 and M5 unnoticed
K7  figures of the plan and comments of the scripts   low       corrected: one repeater between the first two ribs (116.9   floorplan 4.1 and 4.2
    disagreed with the scripts and the kit: rib                 um, within 5 % of the pitch), tee reach 55 um, the rule's
    spacing, tee reach, the rule's spacing, the wire            spacing is the kit's 0.072 um for a 0.160 um wire, not the
    estimate's comment                                          0.064 um asked
==  ================================================  ========  ==========================================================  ===================================

Finding K8 came after the review, from tracing the paths that sign-off of
the release run t51 failed (record *Top clock distribution*, section 7). It
is covered by the clean run t57.

==  ================================================  ========  ==========================================================  ===================================
ID  Failing case                                      Severity  Fix                                                         Covered by
==  ================================================  ========  ==========================================================  ===================================
K8  the plan timed the trunk and ribs with the        high      the routed top is extracted by OpenRCX with the kit's       sign-off's slack check; ``make
    resistance of a 0.160 um wire, and the layout               rules, as at sign-off, and the balance, trim, hold repair   clock-report`` on the same
    was balanced and repaired on the router's                   and final views read that extraction; the stage delays and  extraction
    extraction, which reads that width; sign-off's              arrivals of the floorplan description are those of sign-
    extraction gives every M6 and M7 wire the                   off's extraction
    0.032 um rule's 12.5 ohm/um, so hold between
    differently gated groups failed by 4.6 ps at FF
    (t51)
==  ================================================  ========  ==========================================================  ===================================

Findings K9 to K11 came from the power recovery of the pads and the flat
timing miss of run t57 (record *Top clock distribution*, section 10). K9 and
K10  are covered by the clean run t65; K11 is not fixed.

===  ================================================  ========  ==========================================================  ===================================
ID   Failing case                                      Severity  Fix                                                         Covered by
===  ================================================  ========  ==========================================================  ===================================
K9   the flat timing chose the scan outputs'           medium    the flat timing reads the wires before the constraints;     ``make flat-timing``
     reference register before it read the wires,                the ECO stage repairs the scan outputs against a budget
     and the top's own session, which sees only the              20 ps tighter, since a partition register as reference
     top's registers, credits more common clock                  shares less clock path with partition 0's scan flops
     path than the flat one: ``scan_out[15]`` missed
     by 2.9 ps at SS in ``func`` (t57), and by
     4.1 ps once the wires were read first
K10  sign-off's timer counts an output budget's        medium    listed in ``signoff/pending`` as a tool row; flat timing,   ``make flat-timing``
     reference pin at the register's late clock                  which counts the early arrival with common-path credit,
     arrival, with no common-path credit:                        stands in
     ``scan_out[15]`` read +69.3 ps at sign-off and
     -5.0 ps in the layout tool's timer with the
     same reference (t57); tried again on t65:
     +88.6 ps at sign-off, +11.2 ps flat, on t68:
     ``scan_out[41]`` +87.6 ps, +10.3 ps flat, and on
     t76: ``scan_out[26]`` +78.1 ps, +6.1 ps flat
K11  the delay-cell pads scale from SS to FF by 1.84   low       none: the trim balances at SS alone; the hold buffers of    ``make hold-report``
     (RVT 2.0), the trunk's wires by 1.3 to 1.8, so                release 1.3 (4,052, t76) are within the target of 4,500
     the padded groups near the pin stand earlier at
     FF: the die's FF skew rose from 47.6 to 59.3 ps
     and the hold buffers from 4,412 to 4,710 (t63)
===  ================================================  ========  ==========================================================  ===================================

Findings K12 and K13 came from release 1.2 (record *SRAM read port after a
deselected edge*). Both are covered by its release run, p24 and t68.

===  ================================================  ========  ==========================================================  ===================================
ID   Failing case                                      Severity  Fix                                                         Covered by
===  ================================================  ========  ==========================================================  ===================================
K12  the estimate banks took beats 1 to 3 of every     high      each SRAM wrapper clocks its output register through a      the sign-off bench check with the
     bank word from the 64x256 SRAM's read port on               clock gate open only in the cycle after a read edge, so     project's SRAM models, which make
     the cycles after the read, while the macro was              the register holds the word until the next read; the        the read port unknown after an
     deselected; with models that follow the kit's               project's SRAM models follow the kit's read behaviour       edge without a read
     read behaviour every partition test failed at
     beat 1 (release 1.1's RTL)
K13  the ECO's clock trim, after its setup repair,     medium    the first check after the trim repairs setup where it is    ``make flat-timing``; the router's
     left an input port register at -14.3 ps behind              short, then hold where needed                               final report
     three hold cells with 76 ps of hold slack at FF
     (t67); flat timing read -7.1 ps
===  ================================================  ========  ==========================================================  ===================================

Findings K14 to K17 came from release 1.3 (record *Top clock distribution*,
section 11). All are covered by its release run, p25 and t76.

===  ================================================  ========  ==========================================================  ===================================
ID   Failing case                                      Severity  Fix                                                         Covered by
===  ================================================  ========  ==========================================================  ===================================
K14  the balance's aim is the latest group without a   medium    the trees behind the clock gates are built in a call of     ``make clock-report``; the tree
     pad, the tree behind carrier 1's Gram                       their own (151 ps for that tree on t68's placement); the    stage's log, lines ``clock balance``
     accumulator gate, whose depth the tree builder              four gates with over 1,000 registers are ``ICGx2``, about
     chooses: on t68 it took a fifth level and every             10 ps sooner with the same tree
     group came 29 ps later on the routed extraction
K15  a gate between two meeting tee ends hung on the   medium    such a gate hangs on the rib nearer the pin unless the      the tree stage's log, lines ``clock
     later rib, nearer by 1.2 um: carrier 1's four               other end is nearer by more than 5 um                       tap`` and ``clock balance``
     broadcast gates came 50 to 63 ps later (t68)
K16  the trim after the ECO route only sizes pads: a   low       the trim takes off the pad nearest the load of a group      ECO log, lines ``clock trim``
     group behind two pads of the smallest size                  that its smallest pads leave more than 12 ps late, and
     ended 18.6 ps late (trial t73)                              routes the changed nets again
K17  the repairs leave LVT cells on paths with far     medium    the ECO stage gives each LVT cell of the data paths its     sign-off's power check; ``make
     more setup slack than they need; on a new                   RVT twin where at least 15 ps of setup slack stays, with    power-breakdown``
     placement of the same RTL the top's own power               no cell moved or wire changed
     rose by 1.15 mW (t68)
===  ================================================  ========  ==========================================================  ===================================

The reviewer also checked the port-register windows (14.5 ps from the mean
at SS against 55.5 ps), the drift between SS and FF (up to 21 ps at FF from
a balance made at SS), the shift mode, clock slew (at most 43.3 ps), the
legalization of the pads, the clock gates' enable timing after their move
(about 770 ps to spare) and the falling-edge skew, which no register uses,
and found them sound on trial t44.
