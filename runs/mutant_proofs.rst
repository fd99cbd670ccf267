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
top 91     schedule                  PDR, multiclock           **miss**  > 1,800 s
top 91     solve                     bounded, free start       **miss**  > 1,800 s
top 107    skew                      k-induction (z3), depth   proved    8 s
                                     8, multiclock
top 107    same_data                 not written               **miss**  0 s
top 107    unset_tag_unused          not written               **miss**  0 s
top 108    reset_two_edges           PDR, multiclock           proved    0 s
top 108    first_after_reset         PDR                       proved    3 s
top 108    fir                       k-induction, depth 4      proved    21 s
=========  ========================  ========================  ========  ===========

Five survivors are proved equivalent. Top mutants 91 and 107 are not, and
stay survivors. Steps ``schedule`` and ``solve`` ran for 30 minutes
without an answer, and ``prove.py`` now stops them at 900 s and fails
them. Step ``skew`` used to be a miss of the same kind (PDR) and now
proves. The two unwritten steps of top mutant 107 fail at once.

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

3.6 Top mutant 91 (miss)
------------------------

With ``step_active`` read as 1, the solve clock runs on every cycle, and
after its 37 steps the step counter keeps counting. At step 64 it wraps
and repeats the schedule, which reloads factor words from the idle
broadcast register and rewrites ``js_data`` and ``js_ok`` from about 89
cycles after the fire. The estimate bank reads them once a window, 38
cycles after the fire (specification, section 5.2), and the next fire
restarts the schedule, so the ports are not expected to show a
difference.

The planned proof has three steps.

* ``shared`` (proved): the registers of the ungated clock (broadcast port,
  slots, amplitudes) stay equal in the two copies from a common start.
* ``schedule`` (miss): ingress, joint solve and estimate bank as wired in
  the partition, every input free. In every cycle in which the bank takes
  ``js_ok`` and ``js_data``, the last fire was 38 cycles before, with no
  other fire or reset in between. PDR gave no answer in 30 minutes. The
  invariant ties the ingress position in the pass, the three slot
  counters and the bank's window, offset and start counter together,
  across two passes that overlap in the bank. A k-induction with those
  invariants written out was not attempted.
* ``solve`` (miss): a bounded check from a free start (84 steps, two per
  cycle) that 38 cycles after a fire ``js_ok`` agrees, and ``js_data`` on
  every layer with its ``js_ok`` bit set. With two copies of the solve's
  multipliers unrolled, yices had not finished in 30 minutes, and z3 took
  more than a minute a step from step 5 on.

A cheaper form of ``solve`` was tried and is not finished. It splits the
38 cycles into one check per cycle. A property lists what is known of
the two copies at each cycle after the fire: the step counters, the
factor words loaded so far, the valid bit and the fields of each
pipeline stage, the operand, product and sum registers, each work
register from the first write of the new solve, and each layer of
``js_data`` from its estimate. One check starts from any state with a
fire, and check K starts from any state K cycles after a fire that
satisfies the property, and shows it one cycle later. The solve clock
gate is held open in both copies, which is exact inside the window
because the design's gate is open from the fire to the load of
``js_ok``. The fire check and checks 0, 2 and 4 passed in 2 to 8 s. Every
check in which a pipeline stage holds an operation of the new solve
(for example check 1) ran more than 5 minutes without an answer, even
with the cycle and ``solve_ran`` fixed in each check. z3 does not merge
the two copies' multipliers there. The harness was not added to
``prove.py``, and the mutant stays a survivor.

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

Two steps are still not written, and ``prove.py`` lists them as failing
steps: ``same_data`` (SRAMs written 32 words apart return equal data for
every word written since the reset) and ``unset_tag_unused`` (a pass
reading from a tag unset since the reset gets no broadcast at the top).
The mutant stays a survivor.

4 Self-tests
============

Each harness was run with a mutant that the partition's testbench catches
(release run, ``mutants.csv``) added to the proof's own mutation, and each
was refuted. The results are listed below.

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
top 91     94, slot count loads off ``ig_sow``           shared               step 1
top 107    1, ``in_pass`` held in reset                  skew                 step 3
top 108    101, ``product_valid`` stuck at 1             fir                  base case
=========  ============================================  ===================  ==========

The two new self-tests took 1.9 s (part 110) and 1.3 s (top 107) of
wall time, each run on its own.

Mutant 6 (``grid_out_sop`` stuck at 0), tried first on part 107, only
shows 348 cycles after a ``sop``, past the induction depth, so it gave an
induction failure and not a counterexample. The same holds for mutant 100
(``read_index[2]`` stuck at 0), tried first on part 110: a read sequence
starts 342 cycles after ``ig_sop``.

Mutants 97 and 100 are taken as caught by the partition's testbench
because the release run's control draw ran them before mutant 110 and
neither is among its survivors. Neither can be equivalent: mutant 97
never lets the window schedule start, and mutant 100 never ends a read
sequence. The harness of the
``solve`` step has no refuted self-test: the run with mutant 17 added was
stopped in the ``schedule`` step, which does not finish either. The
lemma steps reset_two_edges, first_after_reset and schedule have
none of their own. The PDR and k-induction styles are refuted in the
other harnesses. The other tool's self-test (mutant 107 with 31 added)
ended not equivalent.

5 Open items
============

* Top mutants 91 and 107 are not proved and stay survivors. Top 91
  needs ``schedule`` and a finished per-cycle form of ``solve``. Top 107
  needs ``same_data`` and ``unset_tag_unused``.
* The proof of top mutant 108 leaves ``f_data`` to an argument, and the
  proof of partition mutant 110 leaves the SRAM contents to an argument.
* Every harness but the free-start check starts from zeros: a power-up
  state other than zeros, before the first reset, is not covered.
* The self-test mutants of part 110 are taken as caught from the draw
  order, not read from the release run's ``mutants.csv``.
