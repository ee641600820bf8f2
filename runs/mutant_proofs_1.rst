===========================================================
mutant-proofs-1: Partition Survivors Proved at Module Level
===========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Sign-off's mutants check caught 24 of the partition's 30 drawn mutants in
band-mutants-7 and band-signoff-8, against a bar of 26. It replaces a mutant
that its proof shows to change no output, but on the partition none of the
six survivors was decided. The command lines that it left for those proofs
(``mutants/proofs/proof10.log.cmd`` and the others of band-signoff-8) run
ABC's ``dprove`` on the whole partition under ``prlimit --cpu=20``, and
their logs are empty. A trial with ``patience = 10`` in a copy of the
partition's configuration gave the same 20 s limit, so that setting does
not reach the proofs; the trial was stopped and the copy not kept.

Two of the survivors change nothing inside a small part of their own
module, and ``scripts/mutant_proofs.py`` (Project Checks, Mutant Proofs)
tries to prove them there. Survivor 10 sets ``square_tag[0]`` to 1 in
``square_tag[0] & square_tag[1]``; since ``partial_tag`` is
``{square_q_step, sample_valid | square_q_step}``, bit 1 of the tag is
never set without bit 0. Survivor 17 inverts a constant bit of the history
squarer's partial-product sum, which adds 2^20 to every square, both to the
squares of the samples that enter the energy window and to those that leave
it, so that the window energy is unchanged. A proof covers every input of
the module, so it also holds at the partition's ports.

Survivor 10 is proved: induction and base case both hold, in about two
minutes. For survivor 17, ``equiv_induct`` proved the induction step at a
depth of 6 steps in 1,916 s, but the bounded base case (``sat -seq 9`` on
the miter of every matched signal, 389,888 variables) ran over the
script's limit of an hour, so survivor 17 is not proved and the script
stops with CANNOT RUN.

The other four survivors depend on what the rest of the partition feeds
their module, and were not proved: the cell table's ``csm_maf`` only adds
nonnegative values with B = 1.0 (survivors 0 and 27), the PSS detector's
wrap yields timer values that lie off every SSB position (survivor 8), and
the SSS transform's rotation phases are all even (survivor 24).

Nothing in the RTL, the bench or the draw changed.

Report Lines
============

``python3 scripts/mutant_proofs.py`` at the tree of this record, survivor
10 and the induction log of survivor 17::

    band-10   EQUIVALENT  induction proved, base case 9 steps passed: rtl/input_power.sv:84: u_input_power.square_tag[0] stuck at 1 in 'square_tag[0] & square_tag[1]'
    Proving induction step 6. (635310 clauses over 238233 variables)
    Proof for induction step holds. Entire workset of 127 cells proven!
    Of those cells 619 are proven and 0 are unproven.
    Equivalence successfully proven!
    End of script. Logfile hash: 5293044351, time: 1916.16s, user: 1912.61s, system: 3.20s, MEM: 330.15 MB peak

Survivor 17's base case, its log's last line and the script's verdict::

    Solving problem with 389888 variables and 1039303 clauses..
    mutant_proofs: CANNOT RUN: base ran over 3600 s

``python3 scripts/mutant_proofs.py --self-test``::

    planted   NOT PROVED  induction failed, base case 9 steps failed: rtl/input_power.sv:84: square_tag[1] stuck at 1 in 'square_tag[0] & square_tag[1]' (caught by the bench)
    mutant_proofs: self-test PASS

Before and After
================

The partition's share of caught mutants is given in the following table.
Sign-off's own figure is unchanged, since it does not read this script.

.. list-table::
   :header-rows: 1

   * - Count
     - band-mutants-7
     - With the module-level proofs
   * - Drawn
     - 30
     - 30
   * - Proved to change no output
     - 0
     - 1 (survivor 10)
   * - Caught
     - 24
     - 24
   * - Caught of those not proved equivalent
     - 24 of 30 (80%)
     - 24 of 29 (82.8%)

What Failed or Went Unchecked
=============================

Sign-off's check stays open at 80%, and its figure is the one that counts.
Even with survivor 10 set aside, 24 of 29 (82.8%) is under the bar of 85%.
Survivor 17's proof is undecided, which counts as not proved, and the
project check fails on it until its base case ends within the script's
limit of an hour.
Where sign-off proves a mutant equivalent it draws another in its place,
which this script cannot do, so the share in the last row is not the share
that sign-off would report with these proofs; the two replacements could
be caught or survive. The proofs take the RTL as Yosys reads it with the
project's behavioural clock-gate model, and cut the SRAM wrappers out; they
were not made on the netlist. The induction for survivor 17 took 1,916 s,
which is why the proofs run with the project checks and not in CI, where
only the self-test runs. The full project checks were not run again for
this record.
