=============================================================
chain-tests-1: The Middle Timing of a Chain Served in Turn
=============================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Four timings collide in every burst at one SSB index: T1, T2 2 to 4
samples after it, T3 at most 4 samples after T2 and at least 5 after T1,
and T4 beyond them. The RTL of commit 3b1bd47 gave turn 0 to every
detection with the served hypothesis and a timing within 4 samples of every
timing of the served group, on the ground that it could have shared that
capture. T2 lies within 4 samples of T1 and of T3, so whenever T1 or T3 was
served alone, T2 had turn 0 although it had not been in that capture. A
window's detections leave the detector in ascending NID2; with T2 at NID2 0
it arrived first, opened a group, and was dropped when a detection with a
larger turn replaced that group. T2 was never captured after the first
burst, in every order of its neighbours.

Commit 24d01e0 keeps the served group's member peaks at each SSB index, a
6-bit mask of NID2 and rank in the window, strongest or runner-up
(``rtl/sss_intake.sv``). The PSS detector sends each detection's rank
(``detect_second``). A detection has turn 0 only when it was one of those
peaks, with the served hypothesis and a timing within 4 samples of every
timing of the served group, so that a served cell whose peak moves by a few
samples is still not captured again ahead of its turn. T2 now keeps its
turn when a neighbour was served alone, and is captured with T3 in one
burst of every three. The chain model of the top-level bench and the rule
model of the SSS unit bench follow the same rule (commit 3a3b795).

The new checks are the top-level bench's chain run, with the chain case of
``tools/gen_test_signals.py``, 32 scenes of the SSS unit bench, and a check
of ``detect_second`` against the model's rank in the PSS unit bench. Each
was run on the benches of commit 3a3b795 with the RTL of 3b1bd47
(``BENCH_RTL`` pointing at its RTL folder for the top-level bench; for the
unit bench, a scratch copy in which ``sss_detector`` and ``sss_intake``
gain an unused ``detect_second`` input so that the bench compiles) and
with the RTL of 24d01e0.

The chain run departs from the scene that the defect was found with in
three values. Every resource element is 25 LSB, not 40: at 35 to 40 LSB the
generator stops on a back-off below 12 dB, and at 26 to 34 LSB the four
overlapping SSBs clip. Partition 0 runs at PSS_THRESHOLD 19 instead of 24
and partition 1 at 22 instead of 27: with this case's waveforms PCI 298 is
not detected from 20 up, and PCI 864 not from 23 up. In case B the old RTL
differs from the scene in the first burst only: PCI 888 is the strongest
NID2 0 peak of the window, so it opens the group that PCI 871 joins and is
reported once, then never again.

In the SSS unit bench two older windows listed a NID2's weaker cell first,
which the detector never does; their cells' NID2 were swapped (PCI 474 and
514 became 475 and 513, 249 and 313 became 250 and 312), so the weaker
detection still arrives first. The six-member window keeps its seventh
detection, which the detector cannot send, as the test of a full group.
The fourth timing of each chain scene is 0.5 dB below the others: at 1 and
3 dB below, one or two scenes decoded it as another PCI beside three strong
neighbours, with the RTL and the model agreeing on the capture.


Report Lines
============

RTL of 3b1bd47, top-level bench, chain run (38 errors)::

    summary [chain]: partition 0 burst 2, PCIs reported: 944, DROPS 8, RECORDED 800104d5
    summary [chain]: partition 0 burst 3, PCIs reported: 298, DROPS 11, RECORDED 800104d2
    ERROR 1909077.3 ns [chain] partition 0 burst 3: PCI 39 SSB 1 missing
    ERROR 1910197.3 ns [chain] chain partition 0 burst 3: partition 0 DROPS 0000000b, the detection chain counts 10 capture drops
    ERROR 3756077.3 ns [chain] partition 0: PCI 39 not reported in bursts 1 to 4
    ERROR 3756077.3 ns [chain] partition 1: PCI 888 not reported in bursts 1 to 4

RTL of 3b1bd47, SSS unit bench (15,161 passed, 344 failed, all in the chain
scenes)::

    FAIL 218765421000: chain 0 2 5 10 NID2 2010 weaker T4, 3: drop count 478, expected 477
    FAIL 221125131000: chain 0 2 5 10 NID2 2010 weaker T4: PCI 252 not reported in bursts 1 to 4

RTL of 24d01e0, top-level bench, chain run::

    summary [chain]: partition 0 burst 3, PCIs reported: 39 298, DROPS 10, RECORDED 800104d2
    summary [chain]: partition 1 burst 3, PCIs reported: 888 871, DROPS 10, RECORDED 80030c52
    summary [chain]: partition 0, PCIs 944, 39, 298 and 309, 11 reports in 8 bursts
    summary [chain]: partition 1, PCIs 917, 888, 871 and 864, 11 reports in 8 bursts
    BENCH PASS


Results
=======

The checks on both RTL versions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - RTL of 3b1bd47
     - RTL of 24d01e0
   * - chain run, partition 0 (1234, 1237, 1240, 1252 at SSB 1, 8 bursts)
     - {39, 298}, 309, 944, then 298, 309, 944; PCI 39 never after burst 0;
       DROPS 2, then +3 a burst
     - {39, 298}, 309, 944 in turn; every PCI within 3 bursts; DROPS 2, 5,
       8, 10, 13, 16, 18, 21
   * - chain run, partition 1 (3154, 3158, 3160, 3170 at SSB 3, 8 bursts)
     - {888, 871}, 864, 917, then 871, 864, 917; PCI 888 never after burst
       0; DROPS +3 a burst
     - {888, 871}, 864, 917 in turn; DROPS as partition 0
   * - chain run, errors
     - 38: 8 PCIs not reported within 4 bursts, 10 DROPS, 4 DETECT_COUNT,
       4 missing cells, 12 sums of PCI 298 and 871 captured alone
     - 0
   * - top-level bench, all runs
     - chain and beside run; beside passes
     - 12 of 12 pass
   * - SSS unit bench
     - 344 checks fail, in all 16 main chain scenes and 4 of the 16 others
     - 15,985 pass
   * - PSS unit bench, ``detect_second``
     - not built (no such port)
     - 5 of 5 runs pass; a copy with ``detect_second`` tied to 0 fails runs
       1, 2, 4 and 5

RECORDED agreed with the chain model in every burst on both RTL versions,
so it does not tell them apart. Twelve of the 16 chain scenes with other
NID2 orders pass on both RTL versions; they cover the new rule but do not
discriminate. The SSS unit bench was also built at NUM_HYP = 5 from a
scratch copy of the package: all 32 chain scenes pass there, and the 8
known checks of the hypothesis A and B windows fail, as before. The
crowd_phases run passes at all 64 phases on the new RTL, with two of four
cells reported at the same 8 phases as before. The PSS unit bench's run
with PEAK_WINDOW 1 has no runner-up peak, so it cannot see a fault in
``detect_second``. A served cell whose peak changes rank between bursts,
when another peak of its NID2 passes it, takes the turn of its timing;
no bench holds such a scene. The wrap of the 14-bit timer within one SSB
index is not simulated.
