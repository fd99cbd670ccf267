.. =====================================================================
.. mutant_proofs.rst   proofs of the sign-off's surviving mutants
.. =====================================================================

=======================================
Proofs of the surviving mutants
=======================================

1 Survivors and method
======================

The release run's mutants check (seed 0) left four survivors at the
partition level and three at the top. The seven are listed below with
their descriptions from the sign-off's ``mutants.csv``, which the draw
reproduces exactly.

=========  ====  =====================================================================
Level      No.   Mutation
=========  ====  =====================================================================
dace_part  8     ``part_cfg.sv:35``, rst stuck at 0 as the condition of
                 ``bus_wr <= 1'b0``: ``bus_wr`` is never reset
dace_part  102   ``occ_despread.sv:44``, ``take_odd`` inverted as the load condition
                 of ``ls_last``: it loads on the cycles without an odd pair
dace_part  107   ``part_egress.sv:65``, ``sample[1]`` inverted at the register output
dace_part  110   ``est_bank.sv:283``, bit 3 of the reset value of ``read_index``
                 inverted: the read position resets to 8
dace_top   91    ``joint_solve.sv:155``, ``u_part6.u_joint_solve.step_active`` stuck at
                 1 at the register output, for every reader
dace_top   107   ``soft_skew.sv:104``, bit 5 of the reset value of ``write_word`` in
                 ``u_part3`` inverted: the ring position resets to 32
dace_top   108   ``est_fir.sv:121``, ``u_part4.rst`` stuck at 0 as the condition of the
                 reset of ``flush_left``: ``flush_left`` is never reset
=========  ====  =====================================================================

Each proof compares the module as written with a mutated copy in a
harness (``tests/mutants/harness``). ``python3 tests/mutants/prove.py
--all`` runs every proof and every self-test, and exits non-zero when a
proof is not proved or a self-test is not refuted. A step passes only on
a proof: a pass of k-induction or PDR, a Yosys ``equiv_induct`` with no
unproven cell, or a bounded check whose start is free. A timeout or an
undecided engine fails the step, and so does a step that is planned but
not written yet.

The k-induction steps use z3 where yices stalls. Two copies of a data
path with equal registers are cheap for z3, which substitutes the
equalities before it solves. With yices the induction of partition
mutant 110 gave no answer in 900 s, and with z3 it took 2 s.

Unless a step says otherwise, the harnesses start from a state of zeros,
as the sign-off's own prover does, and leave every input free except
``scan_en``, which is 0 in functional operation (Antigorite-DACE
interface, section 9). Free inputs include every protocol error, so the
input assumptions are weaker than the protocol.

2 Results
=========

The proofs are listed below with the wall time of each step on this
machine (one core each).

=========  ========================  ========================  ========  ===========
Mutant     Step                      Engine                    Result    Wall time
=========  ========================  ========================  ========  ===========
part 8     cfg_in_top                PDR, multiclock           proved    4 s
part 102   ls_stream                 PDR                       proved    6 s
part 102   fir_reads_ls_last\_...    Yosys equiv_induct        proved    14 s
part 107   egress                    k-induction, depth 3      proved    1 s
part 110   bank                      k-induction (z3), depth   proved    2.5 s
                                     2
top 91     shared                    k-induction, depth 2      proved    1 s
top 91     solve_fire_ran to         78 bounded checks, free   proved    1 to 6 s
           solve_37_idle             start, 1 cycle each                 each, 148 s
                                                                         in all
top 91     schedule                  k-induction, depth 4,     proved    8 s
                                     multiclock
top 107    skew                      k-induction (z3), depth   proved    6 s
                                     8, multiclock
top 107    same_data                 k-induction (z3), depth   proved    26 s
                                     8, multiclock
top 107    lead_reads_written        k-induction, depth 4,     proved    30 s
                                     multiclock
top 107    corr_window_agrees        k-induction (z3), depth   proved    15 s
                                     4, multiclock
top 107    solve_reads_own_window    k-induction, depth 4,     proved    42 s
                                     multiclock
top 107    solve_corr_agrees\_...    k-induction, depth 4,     proved    84 s and
           (running, reads)          multiclock                          53 s
top 107    bank_ignores_unset\_...   k-induction (z3), depth   proved    54 s
                                     2
top 107    unran_solve_clears_ok     k-induction, depth 4,     proved    1 s
                                     multiclock
top 107    soft_starts_agree         k-induction, depth 8,     proved    1 s
                                     multiclock
top 107    bcast_needs_early_soft    k-induction, depth 4,     proved    64 s
                                     multiclock
top 107    fire_takes_own_slot       k-induction, depth 2,     proved    140 s
                                     multiclock
top 107    bcast_needs_inverse       k-induction, depth 16,    proved    2 s
                                     multiclock
top 108    reset_two_edges           PDR, multiclock           proved    0 s
top 108    first_after_reset         PDR                       proved    3 s
top 108    fir                       k-induction, depth 4      proved    21 s
=========  ========================  ========================  ========  ===========

All seven survivors are proved equivalent, top mutant 107 under the soft
lead of the specification (section 3.7). The steps of each mutant run in
the order of the table, so the solve checks of top mutant 91 run before
``schedule``. The wall times of top mutant 107 are those of one run of its
proof beside other jobs, 520 s in all. Alone, in a run of ``prove.py
--all`` that took 11.6 minutes with every self-test, it took 398 s.

3 Proofs
========

3.1 Partition mutant 8
----------------------

The mutant differs only when ``cfg_wr`` is high at the last edge of a
partition reset. The top's ``cfg_bus`` resets ``cfg_wr`` on the same edges
as the partition's ``rst`` (both two registers behind the synchronizer),
and every reset lasts two edges, so ``cfg_wr`` is always low there.

The harness holds the top's reset synchronizer and second stage, the
top's ``cfg_bus`` with its access inputs free, the partition's two reset
registers and both copies of ``part_cfg``. ``rst_n`` is free and
asynchronous (multiclock). Every output of the two copies agrees. The
harness takes the partition's inputs as the top drives them (interface,
section 8.2), and a partition driven otherwise can tell the mutant.

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

3.2 Partition mutant 102
------------------------

``ls_last`` is read only by ``est_fir``, and there only on a cycle with
``ls_valid``. At those cycles the mutant's ``ls_last`` holds ``dd_last`` of
the even pair, which the descrambler gives the same value as the odd
pair's.

Step ``ls_stream`` wires ingress, configuration and descrambler as in the
partition (grid, configuration, reference bits and ``rst`` free) into both
copies of ``occ_despread``, and proves ``ls_valid``, ``ls_first`` and
``ls_data`` equal, and ``ls_last`` equal wherever ``ls_valid`` is high. Step
``fir_reads_ls_last_with_valid`` proves ``est_fir`` equal to a copy that
takes ``ls_last & ls_valid`` into its queue, by Yosys induction from any
common state.

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   Of those cells 1619 are proven and 0 are unproven.
   Equivalence successfully proven!

3.3 Partition mutant 107
------------------------

The mutant's count reads 2, 1, 0, 3, 6, 5, 4, 7 and so on, a permutation of
each group of four that fixes the values ending in 3. It therefore reaches
the last sample (22,931) on the same cycle, and no other output reads it.
The harness has every input free. Its induction invariant states the
relation of the two counts.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

The same mutant was also proved by the equivalence checker in its reset
mode, from a netlist of the mutated module against the RTL, in 1.9 s. The
job, the command and the log excerpt are in ``tools/`` (``tools/logs/``).
The checker takes no assumption on the inputs beyond constants, so it
could not be used for the other five.

3.4 Partition mutant 110
------------------------

The mutant's read position resets to 8 where the design's resets to 0.
The read sequence always starts by loading 0 (offset 18 of a window),
and it leaves the position at 0 when it ends, so the two positions
differ only from a reset to the next read start. In that time the
position reaches two places. It gives the bank address, but a request
is enabled only by a write, which takes the write address, or by a
read start, which needs ``read_active``. It also gives the first-beat
tag, which is only taken with a valid beat.

The harness holds both copies of ``est_bank`` with every input and
``rst`` free, and proves by k-induction (depth 2) that every output
agrees, that ``ram_ce``, ``ram_we`` and the write data agree, and that
``ram_addr`` agrees on every cycle with a request enabled. Further
invariants state that every other register agrees, that the first-beat
tags agree wherever their beat is valid, and that the read positions are
equal or are 0 and 8 with no read sequence running. The SRAM macros are
replaced by a stub, so their contents are not compared. The model of
the macro reads its address only under ``ce_in``, so macros driven with
these pins hold and return the same words. That last step is an
argument.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

3.5 Top mutant 108
------------------

Without its reset, ``flush_left`` can be left at 1 by the first edge of a
reset and spent by the second, which shifts the tap lines once more while
the rest of ``est_fir`` is reset. The taps have no reset, and the first LS
position after a reset is the first of a pass, which overwrites every tap
before any is read.

Two lemmas are proved on the design as written: the partition's ``rst``,
as the top drives it, is never high on one edge alone (reset_two_edges),
and after any reset edge the first LS position carries ``ls_first``
(first_after_reset, front end with free inputs). Step ``fir`` assumes both
and proves, by k-induction with helper invariants, that the two copies of
``est_fir`` agree on ``f_valid``, ``f_first`` and ``f_port``, on every
operand register and on the clock gate enable. Behind the operand
registers the data path is the same in both copies, so ``f_data`` agrees
too. That last step is an argument, because the products are not compared
in the proof.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

3.6 Top mutant 91
------------------------

With ``step_active`` read as 1, the solve clock runs on every cycle, and
after its 37 steps the step counter keeps counting. At step 64 it wraps
and repeats the schedule, which reloads factor words from the idle
broadcast register and rewrites ``js_data`` and ``js_ok`` from about 89
cycles after the fire. The estimate bank reads them once a window, 38
cycles after the fire (specification, section 5.2), and the next fire
restarts the schedule, so the ports are not expected to show a
difference.

The proof has three parts.

* ``shared`` (proved): the registers of the ungated clock (broadcast port,
  slots, amplitudes) stay equal in the two copies from a common start.
* The solve checks (proved): 38 cycles after a fire, with neither another
  fire nor a reset in between, ``js_ok`` agrees, and ``js_data`` agrees on
  every layer whose ``js_ok`` bit is set.
* ``schedule`` (proved, k-induction with yices at depth 4, multiclock):
  ingress, joint solve and estimate bank as wired in
  the partition, every input free. In every cycle in which the bank takes
  ``js_ok`` and ``js_data``, the last fire was 38 cycles before, with no
  other fire or reset in between. PDR gave no answer in 900 s. Ghost
  registers hold the age and window number of the last four window
  starts since the reset, and assertions tie the ingress position, the
  three slots (busy up to age 287, count equal to age plus 1), the last
  fire (age 288 on) and the bank (start count 325 minus the age of
  window 0, offset equal to the age minus 325) to them. These make the
  property inductive. The
  invariant ties the ingress position in the pass, the three slot
  counters and the bank's window, offset and start counter together,
  across two passes that overlap in the bank. A k-induction with those
  invariants written out has not been attempted. Within one pass they
  follow from the delays: a window fires 287 cycles and starts in the
  bank 325 cycles after its ``ig_sow``. At offset ``o`` of a full bank
  window, ``since`` is ``o + 37`` up to offset 89, 127 (its saturated
  value) up to offset 130 and ``o - 131`` after. The slot of the next
  window is busy with count ``o + 158`` up to offset 130, and that of the
  window after it with count ``o - 10`` from offset 12. In the half
  window ``since`` is ``o + 37``, and before window 0 it is
  ``37 - start_count`` from a start count of 37 down. These relations
  follow from the constants of the RTL and are not yet checked by a tool.
  The start of the next pass, which may follow the last sample with any
  gap and restarts the bank's start counter during its last windows, is
  not covered by them.

The solve is split into one check per cycle (``top91_window.sv``). A
property lists what is known of the two copies at each cycle after the
fire: the step counters, the factor words loaded so far, the valid bit
and the fields of each pipeline stage, the operand, product and sum
registers, each work register from the first write of the new solve,
each layer of ``js_data`` from its estimate, and ``js_ok`` from its load.
The check for the fire starts from any state with a fire, and check K
starts from any state K cycles after a fire that satisfies the property
and shows it one cycle later. Each runs once with a solve that runs and
once with one that does not, 78 checks in all. Every register of the
solve clock starts free, and those of the ungated clock start equal
(``shared``).

Two abstractions make each check close in seconds.

* The eight partial products of stage 1 are cut in both copies and taken
  from free inputs. A product of one copy equals that of the other
  whenever their operands are equal, which real multipliers satisfy, so
  the cut only adds behaviour. Without the cut, every check in which a
  pipeline stage holds an operation of the new solve ran for more than 5
  minutes, because the solver did not merge the two copies' multipliers.
* The solve clock gate is held open in both copies. The mutant's gate is
  always open. That of the design is shown open from the fire to the
  load of ``js_ok`` (36 cycles after the fire), and on the edge after it
  the property shows ``step_active`` low and no estimate in stage 5, so
  the design's ``js_ok`` and ``js_data`` hold as they do behind a closed
  gate.

The property as first written gave three layers of ``js_data`` one cycle
too early and had no term for ``js_ok``. Checks 28, 32, 35 and 37
refuted it. The estimates of steps 19, 24, 28 and 31 reach ``js_data``
25, 30, 34 and 37 cycles after the fire, and ``js_ok`` 37 cycles after.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass
   DONE (PASS, rc=0)

Top mutant 91 is equivalent.

3.7 Top mutant 107
------------------

With the ring position reset to 32, the mutant writes every word 32 words
further on and records every pass tag set since the reset 32 words
further on, so it reads back the same samples. Only two kinds of read
return other (stale) words: a grid refinement pass that reads from a tag
that no soft pass has set since the reset, and a read of a word that has
not been written since the reset. A pass of the first kind gets no
broadcast and keeps the DMRS estimate (specification, section 3.2), and
the soft lead rules out the second kind.

This proof therefore assumes the soft lead, which no other proof needs.
The specification (section 2.2) requires the soft samples of each window
to reach the north ports 8 to 500 cycles ahead of the grid samples of the
same window and pass. Both streams pass three registers before
``u_part3`` uses them, so a soft ``sop`` at the pins on cycle ``s`` starts a
pass in ``soft_skew`` on cycle ``s + 3``, and a grid ``sop`` on cycle ``g``
shows as ``ig_sop`` on cycle ``g + 3``. Between two core resets, a grid
refinement pass of number ``p`` whose ``ig_sop`` falls on cycle ``g`` then
sees no start of a soft pass ``p`` in ``soft_skew`` on cycles ``g - 7`` to
``g + 22,431``. Its own soft pass starts at least 8 cycles ahead, and the
soft pass of the next grid pass of that number starts at most 500 cycles
ahead of that grid pass, which comes 22,932 cycles after ``g`` at the
earliest. Step ``lead_reads_written`` assumes the first part of this
(cycles ``g - 7`` to ``g``), and the combination below uses the rest. The
translation from the pins is an argument.

The steps are listed below. Each has every other input free and starts
from zeros (section 1).

==========================  ================================================================
Step                        Claim
==========================  ================================================================
skew                        After the first reset, ``b`` writes every word and records every
                            tag set since the reset 32 words further on than ``a``, and reads
                            32 words further on wherever it reads from such a tag.
same_data                   A word written since the reset holds the same data in both
                            copies, and a read of it from a tag set since the reset gives
                            both copies the same ``soft_x``.
lead_reads_written          With the lead, a refinement pass whose tag is set since the reset
                            reads only words written since the reset, and every sample it
                            gives ``corr`` comes from its own reads.
corr_window_agrees          When every sample of a window agrees in two copies of ``corr``,
                            the correlation loaded at the window's close agrees until the
                            next load.
solve_reads_own_window      A solve reads the correlation loaded at the close of the window
                            that fired it, accumulated over exactly that window's samples.
solve_corr_agrees_running,  Two copies of ``joint_solve`` that read equal correlations agree
solve_corr_agrees_reads     on ``js_ok``, and on ``js_data`` in every layer with ``js_ok`` set,
                            38 cycles after a fire.
schedule (top mutant 91)    The bank takes ``js_ok`` and ``js_data`` 38 cycles after the last
                            fire, with no fire or reset in between.
bank_ignores_unset_layers   Two copies of ``est_bank`` whose ``js_data`` agree on the layers
                            with ``js_ok`` set when they sample it have equal outputs.
unran_solve_clears_ok       A solve without a broadcast leaves ``js_ok`` at 0 from 37 cycles
                            after its fire until the next fire.
fire_takes_own_slot         A solve that runs in ``u_part3`` on cycle ``f`` takes the broadcast
                            that started on cycle ``f - 5`` for its own window and pass, and
                            the broadcaster started that pass 2 cycles before its ``ig_sop``.
bcast_needs_early_soft      A broadcast of carrier 0 needs a start of a Gram pass of its
                            number since the reset, no later than 114 cycles after the
                            broadcaster started the grid pass.
soft_starts_agree           ``u_part3``'s skew buffer starts a soft pass one cycle after carrier
                            0's Gram accumulator starts it, outside reset, and both levels are
                            in reset on the same cycles.
bcast_needs_inverse         A broadcast needs an inverse of its pass since the reset.
==========================  ================================================================

The steps combine as follows. Take a window of a grid pass of number
``p`` in ``u_part3`` whose ``ig_sop`` falls on cycle ``g`` and no reset
between that and the bank's sample of the window's solve.

* Pass 0: the fire is not a refinement fire, so no solve runs and
  ``js_ok`` is 0 in both copies at the bank's sample (unran and schedule).
* Tag of ``p`` set since the reset at ``g``: by the lead every sample of
  the pass comes from a word written since the reset (lead_reads_written)
  and agrees in both copies (same_data). The correlation that a solve of
  the window reads therefore agrees (corr_window_agrees and
  solve_reads_own_window), so ``js_ok`` and ``js_data`` on its set layers
  agree 38 cycles after the fire (solve_corr_agrees), when the bank takes
  them (schedule).
* Tag of ``p`` not set since the reset at ``g``: suppose a solve of the
  window runs. Its broadcast is for pass ``p``, and the broadcaster started
  the pass on cycle ``g - 2`` (fire_takes_own_slot), so carrier 0's Gram
  accumulator started a pass ``p`` since the reset on a cycle no later
  than ``g + 112`` (bcast_needs_early_soft), and the skew buffer one
  cycle later (soft_starts_agree). As the tag is not set at ``g``, that
  start falls between ``g`` and ``g + 113``, which the lead rules out.
  So no solve of the window runs, and ``js_ok`` is 0 in both copies at the
  bank's sample.

In each case ``js_ok`` agrees, and ``js_data`` agrees on its set layers,
whenever the bank samples them, so every output of the two banks agrees
(bank_ignores_unset_layers). Before the first reset both copies are equal
in every register (skew). In ``u_part3``, ``soft_x`` reaches only ``corr``,
whose results reach only ``joint_solve``, whose results reach only
``est_bank``, so the partition's and the top's outputs agree too. Top
mutant 107 is equivalent under the soft lead.

The proof of each step, in the order of the table:

* ``lead_reads_written`` holds both copies of ``soft_skew`` with the
  watched words of ``same_data``, and takes the grid pass from a
  ``part_ingress`` with free grid inputs. A ghost count of the words written
  since the reset (saturating at 256) and the distance between the write
  position and the pass's read position (``2 read_word + 8`` at most
  ``sample`` on a read slot) make it inductive. Without the 8-cycle lead a
  bounded check finds a read of word 0 before it is written, 7 cycles in.
  Samples on a reset cycle or up to 3 cycles before one are not claimed,
  and ``corr`` drops every window that a reset cuts.
* ``corr_window_agrees`` and ``solve_corr_agrees`` cut the products of both
  copies (edits ``corr-cut`` and ``solve-cut``): each product is a free
  input, equal in the two copies whenever its operands are. A solve reads
  the correlations into an operation's base at 14 of its steps, and only
  the reads at steps 0, 2, 5 and 6 reach a result
  (``solve_corr_agrees_reads`` assumes agreement at those four alone).
* ``solve_reads_own_window`` names each window by a ghost count of window
  starts, follows the name through the slots and through ``corr``'s close
  pipelines, and shows that a running solve reads the register loaded 114
  cycles (full window) or 198 cycles (half window) before its fire, from
  an accumulation that starts at the window's first sample and ends at its
  last. A full window's solve ends 17 cycles before the next load of
  ``corr_full``.
* ``bank_ignores_unset_layers`` feeds the bank macros of both copies one
  free word for each bank and cycle, and proves their pins equal in every
  cycle. That equal pins then give equal words is an argument.
* ``soft_starts_agree`` holds ``soft_port``, carrier 0's ``gram_acc``, the skew
  buffer of ``u_part3`` and both reset paths register for register. A Gram
  start on the first reset cycle loads the pass tag but produces no Gram
  window, and no skew start follows it.
* ``bcast_needs_early_soft`` holds ``gram_acc``, ``gram_inv`` and ``inv_bcast``
  of carrier 0 with the Gram and inverse data cut (no data steers their
  control). Its invariants bound the age of the first start of each pass
  number from below at every stage that holds a window. The bound of 114
  cycles is tight: the half window 136 closes 84 cycles early, and with 113
  the induction fails on the claim at that window. For windows 0 to 135 the
  bound is 30 cycles.
* ``fire_takes_own_slot`` holds ``grid_port``, ``inv_bcast``, both reset
  paths, ``part_ingress`` and ``joint_solve`` of ``u_part3``. It also shows
  that ``bcast_valid_q`` is high exactly 5 to 8 cycles after a broadcast
  starts, so a solve never takes beat 1, 2 or 3 as its beat 0.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

4 Self-tests
============

Each harness was run with a mutant that the testbench catches
(release run, ``mutants.csv``, unless noted) added to the proof's own
mutation, and each was refuted. The results are listed below.

=========  ============================================  ===================  ==========
Proof      Mutant added                                  Step refuted         Evidence
=========  ============================================  ===================  ==========
part 8     76, ``reg_nid`` never written (drawn, not     cfg_in_top           step 17
           run by the sign-off: no ``part_cfg`` mutant
           was caught)
part 102   0, ``ls_valid`` stuck at 0                    ls_stream            step 29
part 102   22, ``beat[1]`` stuck at 0 in ``advance``     fir_reads\_...       1 unproven
part 107   31, ``est_out_sow`` stuck at 1                egress               base case
part 110   97, ``start_count[8]`` stuck at 1 where it    bank                 step 1
           counts down
top 91     108 of the partition, ``start`` at a start    schedule             step 1
           count of 0
top 107    17, ``step`` starts at 16 at a fire           unran_solve\_...     step 1
top 91     94, slot count loads off ``ig_sow``           shared               step 1
top 91     17, ``step`` starts at 16 at a fire           solve_fire_ran       step 1
top 107    1, ``in_pass`` held in reset                  skew                 step 3
top 107    15, ``rdata[57]`` of the lane 0 SRAM stuck    same_data            step 11
           at 1
top 107    24 of the top, the clock pin of one queue     bcast_needs\_...     step 7
           entry's gate stuck at 1
top 107    106 of the top, ``write_now`` stuck at 0      lead_reads\_...      step 5
top 107    9, layer 2 of ``acc_q`` adds at a window      corr_window\_...     step 1
           start and holds after
top 107    9, as above                                   solve_reads\_...     step 1
top 107    32 of the top, a slot fires at count 32       solve_reads\_...     step 1
top 107    106, ``base_q1`` loads without an issue       solve_corr\_...      step 3
                                                         (both steps)
top 107    5, ``tag_layer[2]`` bit 0 stuck at 0 in one   bank_ignores\_...    step 1
           read of ``data_term_i``
top 107    93 of the top, ``~in_pass`` inverted in the   soft_starts\_...     step 5
           skew buffer's start
top 107    98 of the top, ``inv_valid`` on every step    bcast_needs_early\_  step 1
           but the last
top 107    6 of the top, ``ig_sop``'s reset condition    fire_takes\_...      step 7
           inverted
top 107    101 of the top, carrier 0's window offset     fire_takes\_...      step 9
           stops advancing
top 108    101, ``product_valid`` stuck at 1             fir                  base case
=========  ============================================  ===================  ==========

Each self-test runs only the step that it is expected to refute, with
the mutant added to every copy of the mutated module in that step. The
refuted steps took 1 s (solve, mutant 17), 40 s (same_data, mutant 15)
and 2 s (bcast_needs_inverse, mutant 24) of wall time, and each new step
of top mutant 107 under 30 s.

Most self-tests of the new steps of top mutant 107 are bounded checks
from a free start that satisfies the step's invariants (``refute_free``),
or from zeros for ``lead_reads_written`` (16 steps),
``fire_takes_own_slot`` (24 steps) and ``solve_corr_agrees`` (8 steps from
a free start). Each refutes one of the step's strengthening invariants
rather than its claim, because a counterexample to the claim itself lies
hundreds of cycles deep (about 23,000 for mutant 98). Where such a claim
was also checked against a hand-made change, the change was refuted:
``bcast_needs_early_soft`` fails on its claim at window 136 with a bound
of 113 cycles in place of 114, and ``lead_reads_written`` fails on its
claim with a lead of 1 cycle in place of 8. Those runs are not part of
``prove.py``.

The counterexample of mutant 15 needs a reset, a soft ``sop``, a write
and a read from the tag, which is deeper than the induction of
``same_data``. Its self-test therefore runs the harness as a bounded
check from the zero state (``refute_depth``, 24 steps, yices), and only a
counterexample counts. Mutant 15 lies in ``sram_256x128.sv`` and mutant
24 in ``clock_gate.sv``. Each is written as an edit of the module that
holds the instance (``soft_skew`` of the mutated copy, and
``inv_bcast``), so that only the sign-off's instance changes. Mutant 24
is a mutant of the top, which its testbench catches, because
``inv_bcast`` is not in the partition. The verdicts of mutants 15 and 24
are read from the ``mutants.csv`` files of runs p12 and t39, whose draw
gives the same numbers as that of runs p10 and t36.

Mutant 6 (``grid_out_sop`` stuck at 0), tried first on part 107, only
shows 348 cycles after a ``sop``, past the induction depth, so it gave an
induction failure and not a counterexample. The same holds for mutant 100
(``read_index[2]`` stuck at 0), tried first on part 110: a read sequence
starts 342 cycles after ``ig_sop``.

Mutants 97 and 100 are taken as caught by the partition's testbench
because the release run's control draw ran them before mutant 110 and
neither is among its survivors. Neither can be equivalent: mutant 97
never lets the window schedule start, and mutant 100 never ends a read
sequence. The lemma steps reset_two_edges, first_after_reset and
schedule have none of their own. The PDR and k-induction styles are
refuted in the other harnesses. Of the 78 solve checks only the first
is refuted. Each later check starts from the property that the check
before it shows. The other tool's self-test (mutant 107 with 31 added)
ended not equivalent.

5 Open items
============

* Top mutant 107 is proved equivalent only under the soft lead of the
  specification (section 2.2). Its translation from the pins to the
  signals of ``soft_skew`` (three registers on each stream) is an
  argument, as is the combination of its steps (section 3.7).
* The proof of top mutant 107 covers carrier 0 and ``u_part3``, the only
  partition that holds the mutant. Its product cuts, the shared bank
  words of ``bank_ignores_unset_layers`` and the data cuts of
  ``bcast_needs_early_soft`` rest on written arguments (section 3.7).
* The solve checks of top mutant 91 leave one edge of the design's
  closed clock gate to an argument (section 3.6).
* The proof of top mutant 108 leaves ``f_data`` to an argument, and the
  proof of partition mutant 110 leaves the SRAM contents to an argument.
* Every harness but the solve checks of top mutant 91 starts from zeros:
  a power-up state other than zeros, before the first reset, is not
  covered.
* The self-test mutants of part 110 are taken as caught from the draw
  order, and those of ``same_data`` and ``bcast_needs_inverse`` from
  runs p12 and t39, as are those of ``schedule`` and
  ``unran_solve_clears_ok`` (partition mutants 108 and 17) and every
  self-test mutant of the new steps of top mutant 107.
