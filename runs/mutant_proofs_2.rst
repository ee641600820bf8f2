=========================================================
mutant-proofs-2: Three Partition Survivors Proved by Lemmas
=========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

In mutant-proofs-1, survivor 17 (bit 20 of the history squarer's row-11
constant inverted) was not proved: its induction step held in 1,916 s, but
the bounded base case, ``sat -seq 9`` over a miter that held two copies of
the 12-row squarer, ran over the script's limit of an hour. Survivor 24
(the sine table's address bit 0 stuck at 0 in sss_transform) was not tried,
since its module alone does not hold the fact that it rests on.

The squarer is now taken out of the sequential proof. A function lemma
compares the squarer's RTL text with its mutated text for every 12-bit
input: the mutant gives the square plus 2^20, and no square of a magnitude
up to 2,048 exceeds 2^22, so the sum never wraps at 23 bits. An invariant
lemma shows that the squarer's operand, the magnitude of a 12-bit sample,
never exceeds 2,048, and a cone lemma shows that the operand's fan-in over
any number of cycles holds no square, delta or energy register. The miter
then takes the square as a free input X, held to 2^22, with X in the gold
copy and X + 2^20 in the gate copy. The miter has no multiplier left, and
both its induction step and its base case end in seconds.

For survivor 24 the rotation phases decide. A derotation's phase is the
job's step times an index, and every other phase is a multiple of 4, so
the phases are even when the step of each derotation is even. An invariant
lemma of sss_detector, with its submodules cut out as free inputs, shows
that transform_step is even whenever transform_mode is 0. A second
invariant lemma of sss_transform, with that condition applied to its inputs
at a job's start, shows that both phases are even and that the table
address bit 0 is 0 in every state reached from a start of zeros. The stuck
bit then changes nothing, and no miter is needed.

``scripts/mutant_proofs.py`` gained the three lemma kinds, edits for one
copy or both, and instances cut out by their headers. The self-test now
holds five planted cases. The full proofs end in about 95 s, so CI runs
them beside the self-test. Nothing in the RTL, the bench or the draw
changed.

Report Lines
============

``python3 scripts/mutant_proofs.py`` at the tree of this record::

    miter of input_power: induction proved, base case 9 steps passed
    band-10   EQUIVALENT: rtl/input_power.sv:84: u_input_power.square_tag[0] stuck at 1 in 'square_tag[0] & square_tag[1]'
    lemma holds, function square_magnitude: (gate(value) == 23'(gold(value) + 23'h100000)) && ((value > 12'd2048) || (gold(value) <= 23'h400000))
    lemma holds, invariant of history_ctrl: step_magnitude <= 12'd2048
    lemma holds, fan-in of history_ctrl.step_magnitude apart from square_value, energy_delta, energy
    miter of history_ctrl: induction proved, base case 9 steps passed
    band-17   EQUIVALENT: rtl/history_ctrl.sv:46: bit 20 of a constant inverted in 'total = total' (square_value, $add pin B)
    lemma holds, invariant of sss_detector: (transform_mode != 2'd0) || !transform_step[0]
    lemma holds, invariant of sss_transform: !phase[0][0] && !phase[1][0] && ((job_mode != MODE_DEROTATE) || !job_step[0]) && !table_index[0]
    band-24   EQUIVALENT: rtl/csm_sss_constants_pkg.sv:11: u_sss_detector.u_transform.table_index[0] stuck at 0 in 'case (q)'
    mutant_proofs: 3 of 3 proved equivalent
    mutant_proofs: PASS

Survivor 17's base case before and after the squarer was taken out::

    mutant-proofs-1: Solving problem with 389888 variables and 1039303 clauses..  (over 3,600 s)
    mutant-proofs-2: Solving problem with 263758 variables ..  SUCCESS, 19.7 s

``python3 scripts/mutant_proofs.py --self-test``::

    planted   NOT PROVED: rtl/input_power.sv:84: square_tag[1] stuck at 1 in 'square_tag[0] & square_tag[1]' (caught by the bench)
    lemma FAILS, function square_magnitude: gate(value) == 23'(gold(value) + 23'h200000)
    lemma FAILS, invariant of history_ctrl: step_magnitude <= 12'd2047
    lemma FAILS, fan-in of history_ctrl.window_energy apart from square_value
    lemma FAILS, invariant of sss_transform: !job_step[0]
    mutant_proofs: self-test PASS

Before and After
================

The partition's share of caught mutants is given in the following table.
Sign-off's own figure is unchanged, since it does not read this script.

.. list-table::
   :header-rows: 1

   * - Count
     - band-mutants-7
     - mutant-proofs-1
     - mutant-proofs-2
   * - Drawn
     - 30
     - 30
     - 30
   * - Proved to change no output
     - 0
     - 1 (survivor 10)
     - 3 (survivors 10, 17, 24)
   * - Caught
     - 24
     - 24
     - 24
   * - Caught of those not proved equivalent
     - 24 of 30 (80%)
     - 24 of 29 (82.8%)
     - 24 of 27 (88.9%)
   * - Time of the full proofs
     - n/a
     - over 3,600 s (stopped)
     - about 95 s

What Failed or Went Unchecked
=============================

Sign-off's check stays open at 80%, and its figure is the one that counts.
Where sign-off proves a mutant equivalent it draws another in its place,
which this script cannot do. With three replacements the share would lie
between 24 of 30 and 27 of 30, and the bar of 26 needs two of the three to
be caught; they were not drawn or run.

The other three survivors (0 and 27 in the cell table's ``csm_maf``, 8 in
the PSS detector's timer wrap) depend on the values that other units give
their module, and were not proved. They remain argued in the
specification's list of the bench's limits.

The proofs take the RTL as Yosys reads it with the project's behavioural
clock-gate model, and start from zeros as sign-off's own proof does; they
were not made on the netlist. The composition of the lemmas with the miter
is argued in the script's comments and in the project checks document, and
is not itself checked by a tool. The full project checks were not run again
for this record.
