===============================================================
beside-tests-1: A Timing Beside a Shared Capture Served in Turn
===============================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

A window's detections leave the PSS detector in ascending NID2. With three
timings at one SSB index whose middle one has NID2 0, the middle timing
opens the group and becomes its anchor, the timing on one side joins it,
and the timing on the other side cannot, since the group's span would
exceed 4 samples. The RTL of commit 7d186fe kept the anchor's timing alone
as the served timing of the index, and gave turn 0 to any detection with
the served hypothesis within 4 samples of it. The dropped timing was within
4 samples of the anchor, so its turn was 0, equal to the group's priority,
and equal priorities never pre-empt: the same group took the capture in
every burst and the third timing was never captured.

Commit 4ae2959 keeps the served group's latest timing and 4 less its span
at each SSB index (``rtl/sss_intake.sv``). A detection has turn 0 only when
it lies within 4 samples of every timing of the served group, which is
when it could have shared that capture, and its turn counts from the
group's latest timing. The timing beside the capture then has a turn
above the group's priority in the next burst and replaces the group, and
the group has the larger turn in the burst after. The chain model of the
top-level bench (``tb/liard_csm_tb_steps.svh``) and the rule model of the
SSS unit bench follow the same rule.

The new checks are the top-level bench's beside run, with the beside case
of ``tools/gen_test_signals.py``, and 18 scenes of the SSS unit bench. Each
was run twice on the benches of this commit: with the intake of 7d186fe
(``BENCH_RTL`` pointing at 7d186fe's RTL folder, and a scratch copy of the
tree for the unit bench) and with the new intake.

The beside run departs from the scene that the defect was found with in
two values. Every resource element is 20 LSB, since at 40 LSB the
generator stops on a back-off below 12 dB. Partition 1 runs at
PSS_THRESHOLD 24 instead of 39: with this case's waveforms two of its
three peaks stay below 39 times the shared window energy, so only PCI 818
was detected in a first run at 39.

The full crowd_phases run then failed 8 checks at 3 phases on the new
RTL. Under the new rule a runner-up peak of NID2 1, 3 samples ahead of the
crowd and 5 samples from the latest timing served in the phase before,
takes the capture in its turn with the crowd's NID2 2 cell. The design and
the exact model resolve it to PCI 367 at 21.69 dB, but the bench gave a
member that matches no cell NID1 0, so its double-precision figure was of
PCI 1 (14.91 dB). The bench now scores such a group again with the NID1
that the search finds (commit 880d575), and crowd_phases passes at all 64
phases. Partitions 0 and 3 now report two of four cells at 8 phases, 4 of
them from such a runner-up.


Report Lines
============

Intake of 7d186fe, top-level bench, beside run (43 errors)::

    ERROR 836757.3 ns [beside] partition 0 burst 1: unexpected cell PCI 897 SSB 0 count 1
    ERROR 838337.3 ns [beside] partition 0 burst 1: PCI 539 SSB 0 missing
    ERROR 839857.3 ns [beside] beside partition 0 burst 1: partition 0 RECORDED 8000019b, the detection chain's last record 8000019e (timing 414, SSB 0)
    ERROR 2309417.3 ns [beside] partition 0: PCI 539 not reported in bursts 0 to 2
    ERROR 2309417.3 ns [beside] partition 1: PCI 818 not reported in bursts 0 to 2

Intake of 7d186fe, SSS unit bench (6,411 passed, 1,200 failed, all in the
18 new scenes, each failing)::

    FAIL 166117740000: beside -2 NID2 1 +3 NID2 2, 1: recorded timing 414 SSB 0, expected 411 SSB 0
    FAIL 166117740000: beside -2 NID2 1 +3 NID2 2, 1: drop count 307, expected 308
    FAIL 168477459000: beside -2 NID2 1 +3 NID2 2: PCI 335 not reported in bursts 0 to 2

New intake, top-level bench, beside run::

    summary [beside]: partition 0, PCIs 539, 897 and 85, 9 reports in 6 bursts, DROPS 9
    summary [beside]: partition 1, PCIs 595, 306 and 818, 9 reports in 6 bursts, DROPS 9
    BENCH PASS

New intake: all eleven top-level runs pass, ``sss_tb`` 7,233 passed and 0
failed, the other twelve unit benches pass, ``crowd_phases`` at all 64
phases after commit 880d575.


Results
=======

The checks on both intakes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Intake of 7d186fe
     - Intake of 4ae2959
   * - beside run, partition 0 (411, 414, 418 at SSB 0, 6 bursts)
     - PCI 539 never reported, DROPS +1 a burst, RECORDED 0x8000019B
     - PCI 539 in every other burst, the pair in the others, DROPS 9
   * - beside run, partition 1 (3154, 3158, 3159 at SSB 3, 6 bursts)
     - PCI 818 never reported, RECORDED 0x80030C57
     - PCI 818 in every other burst, the pair in the others, DROPS 9
   * - SSS unit bench, 18 beside scenes
     - 1,200 checks fail
     - 7,233 pass
   * - SSS unit bench, earlier scenes
     - 3,453 pass
     - 3,453 pass

The SSS unit bench was also built once from a scratch copy of the package
at NUM_HYP = 5: the 18 new scenes pass there, and 8 checks of the earlier
hypothesis A and B windows fail, with or without the new scenes. Their
expected captures were written for one hypothesis and do not follow the
turn rule at five; the design is built at NUM_HYP = 1, where those windows
pass. This remains a known limit of the unit bench. The wrap of the 14-bit
timer within one SSB index is not simulated by the new scenes, and the
hypothesis part of the turn is 0 in the default build.
