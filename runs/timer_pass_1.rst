=============================================================
timer-pass-1: Top-Level Bench Through the Timer's Pass
=============================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Sign-off's mutants check of the partition listed the PSS detector's
``timer_sum[4]`` mutant as a survivor. The mutant inverts bit 4 of the
subtraction's A input in ``detect_timer``, which takes 9,600 from a peak's
timer of 9,600 or more. With TIMER_PHASE within 0 to 9,599 that path only
gives timings below 120, off every SSB position, and ``liard_csm_tb`` played
no other phase. A TIMER_PHASE write of 9,600 to 16,383 is specified: the
timer counts on to 16,383, wraps to 0 and then runs over the half-frame,
and a detection in the pass reports its timer less 9,600 (interface
specification, Section 4.5). The detection unit bench's run at phase
16,100 already failed on the mutant.

The model gained ``timer_after`` and ``detection_timing``, which give that
rule, and the bench's timeline and detection chain use them. In the
workload run, partition 1 takes the timer of both rounds 9,600 higher than
the other partitions (11,762 and 12,585), so the round runs inside
the pass and every detection of partition 1 comes through the subtraction.
A round fails as a bench timeline error if the pass would end before the
round and its wait are over, since the model's peak timer takes the phase
modulo 9,600. In the registers run, partition 3 wraps after 16,383 instead
of 9,599 and TIMER_PHASE is then read against the timeline. The expected
cells, counts and timings of the runs are unchanged.

The runs' cycle counts are the same as before, and Valgrind counts
11,788,656,972 instructions for workload before the change and
11,788,770,301 after (registers 9,077,351,561 and 9,077,409,498). Wall
times on this machine were taken while another physical build ran, and
scatter by up to 20% between repeats of one binary.

Report Lines
============

Scratch copy of ``rtl/`` with the mutant applied by hand
(``(timer_sum ^ 14'd16) - 14'(HALF_FRAME_SAMPLES)`` on the subtraction
only), ``BENCH_RTL`` set to it::

    workload     FAIL    6.5 s
    8 passed, 1 failed
    ERROR 697757.3 ns [workload] partition 1 DETECT_COUNT after the case: expected 1, seen 0
    ERROR 1382937.3 ns [workload] partition 1 DETECT_COUNT after the case: expected 2, seen 0
    ERROR 1423257.3 ns [workload] partition 1 burst 0: PCI 301 SSB 2 missing
    ERROR 1423257.3 ns [workload] partition 1 burst 0: PCI 122 SSB 3 missing

The new bench checks, each seen to fail once on a scratch copy of the
bench (the pass required to last 5,000 samples longer, and the timeline's
timer stepped modulo 9,600)::

    ERROR 17297.3 ns [workload] bench timeline: partition 1 timer 11762 leaves its pass within the round
    ERROR 457257.3 ns [registers] partition 3 TIMER_PHASE reads 90, newest sample has timer 6874

Sign-off's mutants check (``runs/band_mutants_12.txt``)::

    OPEN  mutants      1 of 2 items passed, 1169 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 10 (all): rtl/input_power.sv:84: u_input_power.square_tag[0] stuck at 1 in 'square_tag[0] & square_tag[1]', in the logic of u_input_power.accumulate_q

Before and After
================

The figures before and after the change are given in the following table.
Each run's time was taken with the two binaries one after the other,
single-threaded, under the same load.

============================== ============== ==============
Figure                         Before         After
============================== ============== ==============
Cycles, all nine runs          1,439,316      1,439,316
workload run                   3.3 s          3.1 s
core_reset run                 4.7 s          4.2 s
apb_reset run                  1.3 s          2.1 s
collisions run                 4.8 s          3.9 s
hypotheses run                 3.2 s          3.0 s
loop_params run                2.6 s          2.7 s
queue_full run                 24.3 s         28.7 s
registers run                  3.2 s          2.6 s
peak_window run                7.2 s          6.0 s
All nine runs                  54.6 s         56.3 s
queue_full, six repeats        24.3 to 32.7 s 25.0 to 33.9 s
timer_sum[4] mutant            survives       caught (workload)
Mutants, all draw              25 of 30       25 of 30
============================== ============== ==============

Failed or Unchecked
===================

The mutants check still reads 25 of 30 (83.3%, bar 85%) in band-mutants-12
and again in band-mutants-13. The ``timer_sum[4]`` mutant is now caught by
workload, but sign-off's proof that input_power's ``square_tag[0]`` mutant
changes no output did not end in either run, so it stands as a survivor
and no replacement was drawn. That proof ended in band-mutants-10,
band-mutants-11, band-signoff-10 and band-signoff-11 on the same RTL. Both
runs here were made while another physical build loaded the machine (load
average 3 to 9), and the proof's limit is 20 s of CPU time. The proof's
log is empty in both runs, and whether the load is the cause was not
traced. With that proof the check would read 26 of 30 (86.7%) if its
replacement is caught, as it was before.

Sign-off's bench check timed the runs at 60 s (band-mutants-12) and 67 s
(band-mutants-13) under that load, above the aim of 40 s. The binary of
the previous commit took 54.6 s run by run in the same conditions. No run
was timed on an idle machine. The lock check found no lock folder next to
this workspace and was not applicable.
