=======================================================
turns-tests-1: Colliding Timings at Several SSB Indices
=======================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The RTL of commit 72b4b46 kept 6 records of dropped timings, each with a
miss count, shared by every SSB index of a burst. A burst that dropped more
timings than there were free records wrote the newer ones over the oldest
in rotation. Two timings 8 samples apart at each of the 8 SSB indices drop
8 timings a burst, so in the next burst each dropped timing found its
record overwritten, its count was 0, and the first timing at every index
held the capture in every burst. Three timings at each of 4 indices, or 8
timings at one index, starve in the same way.

Commit 3fba434 replaces the records by a served timing per SSB index,
written when a capture runs to its end. A detection's turn at its index is
the served timing and hypothesis less its own, modulo 2^17, so the timing
next after the served one comes first and the others follow in cyclic
order. A group's priority is its members' largest turn, and a group
pre-empts only at the capture's own SSB index (``rtl/sss_intake.sv``,
``rtl/sss_detector.sv``). N timings that collide in every burst at one
index are then served in turn for any N, and every index keeps its own
turn. The bench's detection chain model follows the same rule
(``tb/liard_csm_tb_steps.svh``).

The turn first went through a 17-bit subtraction behind the SSB index,
which comes late from the position lookup, and the partition's tree stage
read -0.250 ns on that path. Commit 63cf857 forms the turn against all 8
served timings and then selects it by the index; the function is the same
and the SSS unit bench gave the same 1,402 passes.

The same commit split history_ctrl's window energy sum, which
relayout-1's flat timing had failed by 0.225 ns (see relayout-2). That
change was proved equal to the plain 31-bit sum by a SAT proof in Yosys
(``sat -prove``) on the two expressions alone.

The new checks are the top-level bench's turns run, with the turns case
of ``tools/gen_test_signals.py``, and three scenes of the SSS unit bench.
Each was run on the benches of commit a54b365 twice: once with the RTL of
72b4b46 and once with the new RTL. The top-level bench was built with
``BENCH_RTL`` set to the old RTL folder; the unit bench from a scratch
copy of the tree with the old RTL folder.

The turns run departs from the scene that the defect was found with in
two values. Every resource element is 20 LSB, as in the timings case,
since at 40 LSB the generator stops on 9 clipped samples of band 0. Case B
runs at PSS_THRESHOLD 24, since three PSS symbols share each window's
energy and two of the three peaks stay below 40 times it in this case.
Case B runs on partition 1 beside case A on partition 0, over 8 bursts.


Report Lines
============

Old RTL, top-level bench, turns run (116 errors, 41.0 s)::

    ERROR 2747817.3 ns [turns] partition 1 burst 1: unexpected cell PCI 918 SSB 0 count 1
    ERROR 2754057.3 ns [turns] partition 1 burst 1: PCI 97 SSB 0 missing
    ERROR 2757357.3 ns [turns] turns partition 1 half-frame 1: reports PCI 918 SSB 0 count 1, expected PCI 97, count 1 at each index
    ERROR 4126817.3 ns [turns] turns partition 1 half-frame 2: RECORDED 80030c62, expected 80030c52 (PCI 918 at SSB 3)
    ERROR 5492857.3 ns [turns] partition 0 burst 1: unexpected cell PCI 30 SSB 0 count 1
    ERROR 5501597.3 ns [turns] turns partition 0 half-frame 1: RECORDED 80071b5a, expected 80071b52 (PCI 30 at SSB 7)

Old RTL, SSS unit bench (3,043 passed, 410 failed, all in the new
scenes: 127 pairs, 120 triples, 163 nine)::

    FAIL 126554118000: pairs 1 SSB 0       : recorded timing 419 SSB 0, expected 411 SSB 0
    FAIL 126763132000: pairs 1 SSB 0        member 1: PCI 33, model 145
    FAIL 138241894000: pairs: SSB 0 timing 1 reported 0 times in bursts 0 to 1
    FAIL 141534062000: triples 1 SSB 1        member 1: PCI 969, model 73
    FAIL 157290866000: nine 1 SSB 4        member 4: PCI 0, model 113

New RTL, top-level bench (all ten runs, build 266 s)::

    turns        PASS   46.5 s
    10 passed, 0 failed

New RTL, unit benches: ``sss_tb`` 3,453 passed, 0 failed; the other twelve
unit benches pass, ``crowd_phases`` at all 64 phases with the new chain
model.


Results
=======

The checks on both RTLs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - RTL of 72b4b46
     - RTL of 3fba434
   * - turns run, partition 0 (two timings at 8 indices, 4 bursts)
     - PCI 394 never reported
     - each cell once in every 2 bursts
   * - turns run, partition 1 (three timings at 4 indices, 8 bursts)
     - PCI 97 and 449 never reported
     - each cell once in every 3 bursts
   * - SSS unit bench, pairs, triples and nine
     - 410 checks fail
     - 3,453 pass

The old RTL drops as many detections a burst as the new, so the DROPS
checks of the new scenes were seen to fail only on two planted RTL faults
in scratch copies, an abandon counted as no drop and a replaced member not
counted. The hypothesis part of the turn is always 0 in these scenes,
since the build has one hypothesis. The wrap of the 14-bit timer within
one SSB index, ties of equal turn, and abandons in the copy, transform and
search phases by a turn are not simulated by the new scenes; the existing
pre-emption scenes of the unit bench cover abandons in each phase.
