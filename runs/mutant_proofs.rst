.. =====================================================================
.. mutant_proofs.rst   proofs of the sign-off's surviving mutants
.. =====================================================================

=======================================
Proofs of the surviving mutants
=======================================

1 Survivors and method
======================

The sign-off mutants check on commit b99a730, seed 0, left five survivors
at the partition level and four at the top. They are listed below with
their descriptions from the check's ``mutants.csv``, which the draw
reproduces exactly.

=========  ====  =====================================================================
Level      No.   Mutation
=========  ====  =====================================================================
dace_part  8     ``part_cfg.sv:35``, rst stuck at 0 as the condition of
                 ``bus_wr <= 1'b0``: ``bus_wr`` is never reset
dace_part  14    ``clock_gate.sv:12``, ``scan_en`` stuck at 1 at pin SE of
                 ``u_soft_skew.u_soft_ram1.u_rdata_gate.u_icg`` alone, so the gate
                 of soft RAM 1's output register is always open
dace_part  15    ``sram_256x128.sv:43``, ``rst`` inverted in ``read_taken | rst`` of
                 ``u_soft_skew.u_soft_ram1``, so that gate is open on every cycle
                 outside a reset
dace_part  102   ``occ_despread.sv:44``, ``take_odd`` inverted as the load condition
                 of ``ls_last``: it loads on the cycles without an odd pair
dace_part  108   ``part_egress.sv:65``, ``sample[1]`` inverted at the register output
dace_top   22    ``sram_64x256.sv:38``, ``we`` stuck at 0 in ``ce & ~we`` of
                 ``u_part4.u_est_bank.u_est_ram1``, so bank 1's output register
                 also loads after a write edge
dace_top   91    ``joint_solve.sv:155``, ``u_part6.u_joint_solve.step_active`` stuck at
                 1 at the register output, for every reader
dace_top   107   ``soft_skew.sv:104``, bit 5 of the reset value of ``write_word`` in
                 ``u_part3`` inverted: the ring position resets to 32
dace_top   108   ``est_fir.sv:121``, ``u_part4.rst`` stuck at 0 as the condition of the
                 reset of ``flush_left``: ``flush_left`` is never reset
=========  ====  =====================================================================

Partition mutants 8 and 102 and top mutants 91, 107 and 108 are the
mutations of the release run under the same numbers. Partition mutant
108 is the release run's mutant 107, which this draw numbers one higher.
The release run's partition mutant 110 (reset value of ``read_index``) is
no longer a survivor, and its proof is withdrawn. Partition mutants 14
and 15 and top mutant 22 are new. They lie in the clock gates of the SRAM
output registers, which commit b99a730 adds.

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
equalities before it solves.

Unless a step says otherwise, the harnesses start from a state of zeros,
as the sign-off's own prover does, and leave every input free except
``scan_en``, which is 0 in functional operation (Antigorite-DACE
interface, section 9). Free inputs include every protocol error, so the
input assumptions are weaker than the protocol.

The SRAM macros define their read port only after an edge with ``ce``
high. No harness holds the port after an edge without one. The macro
models of the harnesses leave it free there, each copy on its own. Every
step whose files include an SRAM wrapper also reads ``clock_gate.sv`` and
the clock gate cell's model, and runs in the prover's multiclock mode,
so that the gated output register loads as in the RTL. The one exception
is ``bank_ignores_unset_layers`` (section 3.8).

2 Results
=========

The proofs are listed below with the wall time of each step. The figures
come from one run of ``python3 tests/mutants/prove.py --all --work DIR``
on commit cd37c1d, which ran the steps one at a time beside a sign-off
run on the same machine. The run exited 0 after 29.5 minutes, with 9
of 9 proofs passed and 27 of 27 self-tests refuted as expected.

=========  ========================  ========================  ========  ===========
Mutant     Step                      Engine                    Result    Wall time
=========  ========================  ========================  ========  ===========
part 8     cfg_in_top                PDR, multiclock           proved    4 s
part 14    skew_rdata                k-induction, depth 4,     proved    13 s
                                     multiclock
part 14    corr_window_agrees        k-induction (z3), depth   proved    17 s
                                     4, multiclock
part 15    skew_rdata                k-induction, depth 4,     proved    17 s
                                     multiclock
part 15    corr_window_agrees        k-induction (z3), depth   proved    16 s
                                     4, multiclock
part 102   ls_stream                 PDR                       proved    6 s
part 102   fir_reads_ls_last\_...    Yosys equiv_induct        proved    15 s
part 108   egress                    k-induction, depth 3      proved    0.6 s
top 22     bank1_beats               k-induction, depth 4,     proved    8 s
                                     multiclock
top 91     shared                    k-induction, depth 2      proved    0.9 s
top 91     solve_fire_ran to         78 bounded checks, free   proved    1 to 6 s
           solve_37_idle             start, 1 cycle each                 each, 197 s
                                                                         in all
top 91     schedule                  k-induction, depth 4,     proved    16 s
                                     multiclock
top 107    skew                      k-induction (z3), depth   proved    10 s
                                     8, multiclock
top 107    same_data                 k-induction (z3), depth   proved    42 s
                                     8, multiclock
top 107    lead_reads_written        k-induction, depth 4,     proved    32 s
                                     multiclock
top 107    corr_window_agrees        k-induction (z3), depth   proved    12 s
                                     4, multiclock
top 107    solve_reads_own_window    k-induction, depth 4,     proved    40 s
                                     multiclock
top 107    solve_corr_agrees\_...    k-induction, depth 4,     proved    120 s and
           (running, reads)          multiclock                          68 s
top 107    bank_ignores_unset\_...   k-induction (z3), depth   proved    83 s
                                     2, gates open
top 107    unran_solve_clears_ok     k-induction, depth 4,     proved    0.7 s
                                     multiclock
top 107    soft_starts_agree         k-induction, depth 8,     proved    1 s
                                     multiclock
top 107    bcast_needs_early_soft    k-induction, depth 4,     proved    108 s
                                     multiclock
top 107    fire_takes_own_slot       k-induction, depth 2,     proved    230 s
                                     multiclock
top 107    bcast_needs_inverse       k-induction, depth 16,    proved    2 s
                                     multiclock
top 108    reset_two_edges           PDR, multiclock           proved    0.5 s
top 108    first_after_reset         PDR                       proved    3 s
top 108    fir                       k-induction, depth 4      proved    28 s
=========  ========================  ========================  ========  ===========

Every survivor is proved equivalent, top mutant 107 under the soft lead
(section 3.8). The steps of each mutant run in the order of the table,
so the solve checks of top mutant 91 run before ``schedule``. The proofs
of top mutants 91 and 107 took 215 s and 750 s in all. The release
run's record gave 148 s for the solve checks and 398 s for top mutant
107, in a run of ``prove.py --all`` that took 11.6 minutes. The
self-tests of ``skew_rdata`` add about 8 minutes, because their
counterexample lies 13 steps deep.

Three steps changed with the gated output registers of commit b99a730,
and each keeps its claim. ``same_data`` and ``lead_reads_written`` take a
macro model whose port is free after an edge without ``ce``, and their
ghosts of the output register follow its gated loads.
``lead_reads_written`` also states that its read ghost equals
``read_taken``, which the induction needs. ``bank_ignores_unset_layers``
holds the output register gates open and keeps one clock (section 3.8).
Every other step runs with the engine, depth and clocking of the release
run.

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

3.3 Partition mutant 108
------------------------

The mutant's count reads 2, 1, 0, 3, 6, 5, 4, 7 and so on, a permutation of
each group of four that fixes the values ending in 3. It therefore reaches
the last sample (22,931) on the same cycle, and no other output reads it.
The harness has every input free. Its induction invariant states the
relation of the two counts.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

The same mutant is also proved by the equivalence checker in its reset
mode, from a netlist of the mutated module against the RTL. ``sh
tools/mutant_eqcheck.sh KIT_TCL WORK part-108``, with the kit set up in a
scratch folder, gave equivalent in 1.7 s, and with mutant 31 added
(``part-108 part-31``) not equivalent in 1.2 s, as the log excerpt in
``tools/logs/`` shows. The checker takes no assumption on the inputs beyond
constants, so it cannot be used for the other survivors.

3.4 Partition mutants 14 and 15
-------------------------------

Both mutations act on the output register of soft RAM 1 (lane 1 of the
skew buffer) alone. With mutant 14 its gate is open on every edge. With
mutant 15 it is open on every edge outside a reset, and in a reset only
after a read, where the design's is open on every reset edge. The
wrapper's ``scan_en`` and ``rst`` reach nothing but that gate, so each
mutation is applied at the port of ``u_soft_ram1`` in ``soft_skew`` (edits
``part-14`` and ``part-15``).

The skew buffer takes ``ram_rdata`` only on read slots while its read
clock runs, into the read holding register, and in a pass that started
on a write slot straight into ``soft_x``. Within a refinement pass every
read slot has a read two cycles before it, so the design's register and
the mutant's hold the same word there. They differ where the read clock
runs without such a read, which happens at the first read slot of a
pass, in the three drain cycles after it and in a reset. What ``soft_x``
takes then shows only on cycles that no refinement sample meets, so
``corr`` never accumulates it into a window.

The proof has two steps, the same for both mutants.

* ``skew_rdata`` (``part14_skew.sv``) holds both copies of ``soft_skew``
  behind a ``part_ingress`` with free grid inputs, with the soft stream and
  ``rst`` free. Each macro is replaced by ``skew_ram_free.sv``. A read
  returns a free word, the same for the same lane of both copies, and
  after any other edge the port takes a free value in each copy. That is
  weaker than the kit, whose macro returns the old word on a write edge.
  The step proves the macro pins equal in every cycle, which makes the
  shared words sound, and ``soft_x`` equal in both lanes on cycle
  ``t + 4`` of every refinement sample ``t`` with no reset from ``t`` to
  ``t + 3``. Ghost flags record whether each lane's output register,
  holding register and ``soft_x`` agree, and are updated from the two
  copies' gate enables. The read pipeline invariants are those of
  ``lead_reads_written`` (section 3.8).
* ``corr_window_agrees`` is the lemma of top mutant 107 (section 3.8). Two
  copies of ``corr`` whose ``soft_x`` agree on every sample of a window,
  on the same cycles, load the same result at its close.

By the first step every window that ``corr`` closes has agreeing samples,
so by the second both copies load the same ``corr_full`` and ``corr_half``.
Both start at zero and load only at a close, so they agree on every
cycle. ``soft_x`` reaches only ``corr``, whose results reach only
``joint_solve`` and then ``est_bank``, so every output of the partition
agrees. This combination is an argument. Partition mutants 14 and 15 are
equivalent.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

3.5 Top mutant 22
-----------------

In bank 1 of ``u_part4``'s estimate bank, ``read_taken`` follows ``ce``
alone, so the output register also loads after an edge that writes bank
1. Both banks share ``ram_we``. A beat leaves ``est_bank`` only through
``beat_value``, taken from ``ram_rdata[tag_bank[2]]`` on a cycle with
``tag_valid[2]``, and ``eb_data`` is the only output that it reaches. A
window writes its bank at offsets 2 to 13 (2 to 9 in the half window)
and reads it at offsets 19 to 66 (19 to 42). Each word's beats are taken
in the four cycles after its read loads the register, and the next read
of the bank loads it only after the last of them. No write of a bank
falls between a read of it and the beats of that read, so the extra
loads never reach a beat.

Step ``bank1_beats`` (``top22_bank.sv``) holds ``part_ingress`` and
``est_bank`` as written, wired as in the partition with every input and
``rst`` free, and a copy of the mutated wrapper (edit ``top-22``) beside
``u_est_ram1`` on the same pins. Each macro is replaced by
``bank_ram_free.sv``, which returns the same free word to both macros of
bank 1 on a read and a free value of its own after any other edge,
writes included. The step proves that the copy's ``rdata`` equals that of
``u_est_ram1`` on every cycle on which the bank takes a beat of bank 1.
The window start ghosts and the schedule relations are those of step
``schedule`` of top mutant 91 (section 3.7). Further invariants tie the
word and read sequences to the window offset, and each beat tag to the
request of its word.

The mutated ``est_bank`` differs from the design only in that wrapper,
and reads its ``rdata`` only in ``beat_value``, so every output of the
bank, and of the partition and the top, agrees. That last step is an
argument. Top mutant 22 is equivalent.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

3.6 Top mutant 108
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
and proves, by k-induction with auxiliary invariants, that the two copies of
``est_fir`` agree on ``f_valid``, ``f_first`` and ``f_port``, on every
operand register and on the clock gate enable. Behind the operand
registers the data path is the same in both copies, so ``f_data`` agrees
too. That last step is an argument, because the products are not compared
in the proof.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

3.7 Top mutant 91
-----------------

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
  property inductive, across two passes that overlap in the bank.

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

3.8 Top mutant 107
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

* ``same_data`` and ``lead_reads_written`` replace each macro by one
  watched word (``skew_ram_watch.sv``). After an edge without ``ce`` the
  port takes a free value, and the ghosts of the output register follow
  its gated loads, after a read edge or in a reset.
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
  cycle. That equal pins then give equal words is an argument. The
  output register gates of the SRAM wrappers are held open in both
  copies (``clock_gate_open.sv``), so the step runs on one clock as
  before. Each register behind them then loads on every edge a free word
  that is the same in both copies, which covers every word that the gated
  register can hold. With the gates and multiclock the induction gave no
  answer in 900 s with z3, and none in 3 minutes with yices, when that
  run was stopped.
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

Each harness was run with a mutant that a testbench catches, or with a
change that is not equivalent, added to the proof's own mutation, and
each was refuted. Unless noted, the mutant and
its verdict are those of this run's ``mutants.csv`` at the same level.
The results are listed below.

=========  ============================================  ===================  ==========
Proof      Mutant added                                  Step refuted         Evidence
=========  ============================================  ===================  ==========
part 8     76 of the release run's draw,                 cfg_in_top           step 17
           ``reg_nid`` never written
part 102   0, ``ls_valid`` stuck at 0                    ls_stream            step 29
part 102   22, ``beat[1]`` stuck at 0 in ``advance``     fir_reads\_...       1 unproven
part 14    ``skew-hold-always``, not a mutant            skew_rdata           step 13
           of the sign-off
part 14    106 of the top, ``write_now`` stuck at 0      skew_rdata           step 3
part 15    ``skew-hold-always``, not a mutant            skew_rdata           step 13
           of the sign-off
part 108   31, ``est_out_sow`` stuck at 1                egress               base case
top 22     104, bank 1's ``read_taken`` with ``ce``      bank1_beats          step 1
           stuck at 1
top 91     17, ``step`` starts at 16 at a fire           solve_fire_ran       step 1
top 91     94, slot count loads off ``ig_sow``           shared               step 1
top 91     109, ``start`` at a start count of 0          schedule             step 1
top 107    1, ``in_pass`` held in reset                  skew                 step 3
top 107    15 of the release run, ``rdata[57]`` of       same_data            step 11
           the lane 0 SRAM stuck at 1
top 107    24 of the top in the release run, the         bcast_needs\_...     step 7
           clock pin of one queue entry's gate
           stuck at 1
top 107    106 of the top, ``write_now`` stuck at 0      lead_reads\_...      step 5
top 107    10, layer 2 of ``acc_q`` adds at a window     corr_window\_...     step 1
           start and holds after
top 107    10, layer 2 of ``acc_q`` adds at a window     solve_reads\_...     step 1
           start and holds after
top 107    32 of the top, a slot fires at count 32       solve_reads\_...     step 1
top 107    107, ``base_q1`` loads without an issue       solve_corr\_...      step 3
top 107    107, ``base_q1`` loads without an issue       solve_corr\_...      step 3
top 107    5, ``tag_layer[2]`` bit 0 stuck at 0 in one   bank_ignores\_...    step 1
           read of ``data_term_i``
top 107    17, ``step`` starts at 16 at a fire           unran_solve\_...     step 1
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
the mutant added to every copy of the mutated module in that step.
``skew-hold-always`` is not a mutant of the sign-off. With it the read
holding register of the skew buffer loads on every cycle of the read clock, so
it also takes ``rdata`` one cycle after a read slot, where the design's
output register still holds the word of the read. Added to mutant 14 or
15 it hands ``soft_x`` a word from a free port, and a bounded check from
zeros (24 steps) finds it. The first assertion to fail is that of the
ghost flags of ``skew_rdata``. The same check for mutant 14 with those
flags left out, run once by hand, fails on the claim itself at step 15.
Mutant 106 of the top stops every write of the skew buffer, and the
step's check of the macro pins refutes it at once.

Mutant 104 of the partition loads bank 1's output register after every
edge. Its self-test starts from any state that satisfies the relations of
``bank1_beats`` (``refute_free``) and refutes the relations of the beat
tags one edge in.

Most self-tests of the steps of top mutant 107 are bounded checks from a
free start that satisfies the step's invariants (``refute_free``), or
from zeros for ``same_data`` (24 steps), ``lead_reads_written`` (16
steps), ``fire_takes_own_slot`` (24 steps) and ``solve_corr_agrees`` (8
steps from a free start). Each refutes one of the step's strengthening
invariants rather than its claim, because a counterexample to the claim
itself lies hundreds of cycles deep (about 23,000 for mutant 98). Where
such a claim was also checked against a hand-made change, the change was
refuted: ``bcast_needs_early_soft`` fails on its claim at window 136 with
a bound of 113 cycles in place of 114, and ``lead_reads_written`` fails on
its claim with a lead of 1 cycle in place of 8. Those runs and the hand
run of ``skew_rdata`` are not part of ``prove.py``.

Three self-test mutants are not in this run's draw. Partition mutant 15
of the release run (``rdata[57]`` of the lane 0 SRAM stuck at 1) and top
mutant 24 of the release run are taken as caught from runs p12 and t39.
Partition mutant 76 of the release run's draw was drawn but not run,
since the sign-off has no ``part_cfg`` mutant that the testbench catches.
Each of the first two is written as an edit of the module that holds the
instance (``soft_skew`` of the mutated copy, and ``inv_bcast``), so that
only the sign-off's instance changes. Mutant 24 is a mutant of the top,
which its testbench catches, because ``inv_bcast`` is not in the
partition.

Mutant 6 (``grid_out_sop`` stuck at 0), tried first on partition mutant
108, only shows 348 cycles after a ``sop``, past the induction depth, so it
gave an induction failure and not a counterexample. The lemma steps
reset_two_edges, first_after_reset and schedule, and the lemma
``corr_window_agrees`` where partition mutants 14 and 15 take it, have no
self-test of their own. The PDR and k-induction styles are refuted in the
other harnesses. Of the 78 solve checks only the first is refuted. Each
later check starts from the property that the check before it shows.
The equivalence checker's self-test (partition mutant 108 with 31 added)
ended not equivalent.

5 Open items
============

* Top mutant 107 is proved equivalent only under the soft lead of the
  specification (section 2.2). Its translation from the pins to the
  signals of ``soft_skew`` (three registers on each stream) is an
  argument, as is the combination of its steps (section 3.8).
* The proof of top mutant 107 covers carrier 0 and ``u_part3``, the only
  partition that holds the mutant. Its product cuts, the shared bank
  words and open output register gates of ``bank_ignores_unset_layers``
  and the data cuts of ``bcast_needs_early_soft`` rest on written
  arguments (section 3.8).
* The proofs of partition mutants 14 and 15 end at ``soft_x`` and take the
  rest of the partition from the lemma ``corr_window_agrees`` and a
  written argument (section 3.4). The proof of top mutant 22 ends at the
  beats of bank 1, and the outputs follow from a written argument
  (section 3.5).
* The solve checks of top mutant 91 leave one edge of the design's
  closed clock gate to an argument (section 3.7).
* The proof of top mutant 108 leaves ``f_data`` to an argument.
* Every harness but the solve checks of top mutant 91 starts from zeros:
  a power-up state other than zeros, before the first reset, is not
  covered.
* Three self-test mutants are not in this run's draw and are taken as
  caught from earlier runs (section 4). The self-tests of partition
  mutants 14 and 15 add a change that is not a mutant of the sign-off,
  and several self-tests refute a strengthening invariant rather than
  the claim.
