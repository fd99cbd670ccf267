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
top 107    skew                      k-induction (z3), depth   proved    7 s
                                     8, multiclock
top 107    same_data                 k-induction (z3), depth   proved    22 to 30 s
                                     8, multiclock
top 107    bcast_needs_inverse       k-induction, depth 16,    proved    1 s
                                     multiclock
top 107    unran_solve_clears_ok     k-induction, depth 4,     proved    1 s
                                     multiclock
top 107    unset_tag_unused          not written               **miss**  0 s
top 108    reset_two_edges           PDR, multiclock           proved    0 s
top 108    first_after_reset         PDR                       proved    3 s
top 108    fir                       k-induction, depth 4      proved    21 s
=========  ========================  ========================  ========  ===========

Six survivors are proved equivalent. Top mutant 107 is not, and stays a
survivor with one step missing: ``unset_tag_unused`` is not written and
fails at once. The steps of each mutant run in the order of the table, so the
solve checks of top mutant 91 run before ``schedule``.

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

3.7 Top mutant 107 (miss)
-------------------------

With the ring position reset to 32, the mutant writes every word 32 words
further on and records every pass tag set since the reset 32 words
further on, so it reads back the same samples. Only a grid refinement
pass that reads from a tag no soft pass has set since the reset reads
other (stale) words. Such a pass gets no broadcast and keeps the DMRS
estimate (specification, section 3.2), so the soft symbols it reads are
not used.

Step ``skew`` (proved) states the address relation on ``soft_skew`` with
the SRAM data cut out: from the first reset on, write addresses and
recorded tags differ by 32, reads from such tags too, and every other
register and SRAM pin agrees. PDR gave no answer in 30 minutes, and
k-induction at depth 3 failed on unreachable states. Two strengthening
invariants make it inductive: before the first reset the two copies
agree in every register (the mutation changes only a reset value, and
``hold_low``, ``hold_high``, ``port_data`` and ``late_phase`` have no
reset), and a late write (``pending``) never falls on a read slot. With
z3 at depth 8 (four cycles, multiclock) it proves in seconds. Depth 8
rather than 3 lets the self-test reach its counterexample.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Step ``same_data`` (proved) carries the relation over to the data. The
harness holds both copies of ``soft_skew`` with every input free, as in
step ``skew``, and its relations are asserted again there because the
induction needs them. Each SRAM macro is replaced by a model that keeps
one word (``skew_ram_watch.sv``). The harness places the watched word of
the design at a free address ``X`` and that of the mutant at ``X + 32``,
and a read of any other word returns a free value, different in each
copy. ``X`` is a free input held from the first edge on, because the
front end ignores the ``anyconst`` attribute. The step proves that once the design has
written ``X`` since the last reset, the two watched words are equal, and
that a read of ``X`` from a tag set since the reset returns the same data
to both copies. The same holds of the SRAM output register, of the read
holding register and of ``soft_x`` wherever their word came from such a
read, through ghost bits that follow the word down the pipeline. As
``X`` is free, this covers every word of the ring. z3 proves it at depth
8 (four cycles, multiclock) in 22 to 30 s.

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Step ``bcast_needs_inverse`` (proved) is a lemma on ``inv_bcast`` as
written, with every input free. Per carrier, a ghost records each pass
number whose inverse was taken into the queue since the last reset. A
broadcast starts only at a slot (``slot & match``) whose pass has such an
inverse, and every valid queue entry carries such a pass. yices proves it
by k-induction at depth 16 in 1 s.

Step ``unset_tag_unused`` stays a miss and fails at once. It must still
show three links that no harness covers yet.

* An inverse of pass ``p`` at the top since the reset needs a soft ``sop``
  of pass ``p`` at the partition's ``soft_skew`` since its reset
  (``soft_port``, ``gram_acc`` and ``gram_inv``, with the two reset paths).
* A window of a grid pass without a broadcast leaves ``soft_x`` unused,
  so the estimate bank keeps the DMRS estimate (``corr``, ``joint_solve``
  and ``est_bank``).
* A pass that reads from a tag set since the reset reads only words
  written since the reset. This holds only under the lead of 7 to 499
  cycles at the partition's pins (specification, sections 2.2 and 6.2),
  which ``same_data`` does not assume. A read of a set tag's word before
  its soft sample is written returns stale data in both copies, from
  different words.

The mutant stays a survivor.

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
top 108    101, ``product_valid`` stuck at 1             fir                  base case
=========  ============================================  ===================  ==========

Each self-test of top mutants 91 and 107 reruns the steps before the
one it refutes. On their own, the refuted steps took 1 s (solve, mutant
17), 40 s (same_data, mutant 15) and 2 s (bcast_needs_inverse, mutant
24) of wall time.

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

* Top mutant 107 is not proved and stays a survivor. It needs
  ``unset_tag_unused`` (section 3.7). Step ``unran_solve_clears_ok``
  shows that a solve without a broadcast leaves ``js_ok`` at 0 from 37
  cycles after its fire until the next fire. A two-copy proof that the
  bank never reads ``js_data`` of a layer with its ``js_ok`` bit clear
  gave no induction answer in 900 s and is not in the proof.
* The proof of top mutant 107 does not assume the soft lead. A read of a
  set tag's word before that word is written since the reset is left to
  ``unset_tag_unused``.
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
  ``unran_solve_clears_ok`` (partition mutants 108 and 17).
