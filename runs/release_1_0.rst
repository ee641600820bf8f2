=====================================================
release-1-0: Release 1.0 from a Clean Checkout
=====================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Release 1.0 is commit e70b3ca, tagged ``v1.0``. It was built from a fresh
clone of that commit, beside the workspace so that sign-off's lock check
compares the locked limits, with an empty build folder, by these commands
in order::

    make -j 2 THREADS=8 signoff
    make THREADS=8 handoff
    make THREADS=8 handoff-check

``make signoff`` builds both levels from RTL to GDS, runs the sign-off
command on the partition beside the top's flow and then on the top, each
with ``-j 8 --record``, and runs ``scripts/project_checks.sh``. The
layouts are named band-route-11 and top-route-12, their sign-off runs
band-signoff-12 and top-signoff-15, the project checks project-checks-14
and the read-back of the hand-off views handoff-check-3.

Three changes went into the release after top-signoff-14. The hold stage
and each setup round now repair capacitance and slew on their own
extracted wires (commit e605e2e), since the eco stage's port buffer for
apb_prdata[25] had been left driving 759.4 fF of routed wire on
top-route-11. The top's ten electrical pending rows were then removed
(commit e70b3ca), because sign-off fails a pending row under which
nothing fails, as its check on a workspace build of the same flow showed
(top-electrical-1). The workload run of ``liard_csm_tb`` plays partition 1
in a timer pass above 9,599 (timer-pass-1), which catches the PSS
detector's timer-wrap mutant.

A first release run from commit 3157ebe was stopped during the
partition's eco stage, before any sign-off, when top-electrical-1 showed
that its ten electrical pending rows would fail the top.

The workspace build of the same flow (commit e605e2e) and the release
build gave identical logs for every stage compared: the partition's
synthesis netlist and tree database byte for byte, and the stage
summaries of the partition's placement, tree and global route and of the
top's route, eco and hold stages.


Report Lines
============

Sign-off verdicts (``runs/band_signoff_12.txt``, ``runs/top_signoff_15.txt``)::

    SIGNOFF OPEN csm_band (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN liard_csm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's open item::

    OPEN  mutants      1 of 2 items passed, 1823 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The hold stage's repair on extracted wires::

    csm_band   hold: 16 slew violations, 9 instances resized, 3 buffers in 13 nets
    liard_csm  hold: 23 slew violations, 1 fanout violation, 22 instances resized, 2 buffers in 5 nets
    csm_band   setup_eco: round 1 from 7_3_hold, setup 0.180 ns, hold 0.039 ns
    liard_csm  setup_eco: round 1 from 7_3_hold, setup 0.111 ns, hold 0.060 ns

Project checks (``runs/project_checks_14.txt``), after which ``make
signoff`` stopped with exit status 2 on the two failed steps; both levels'
sign-off runs exited 0::

    9 passed, 2 failed: rc_correlation_csm_band rc_correlation_liard_csm
    rc_correlation csm_band:  R within 10% on 16.3%, C on 44.9% of 6,423 nets (target 90%)
    rc_correlation liard_csm: R within 10% on 11.3%, C on 37.4% of 6,274 nets (target 90%)

Flat timing across the levels (``scripts/flat_timing.sh``)::

    mode   corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_hd  unann
    func   slow      0.111      0.000     0.176      0.000     1.317     0.238      0
    func   fast      3.527      0.000     0.054      0.000     3.527     0.059      0
    flat_timing: PASS

Clock interfaces: partition registers -0.098 to +0.051 ns from the top's
mean at slow and +0.063 to +0.112 ns at fast (limit 0.15 ns). WNS drift
passes at both levels, the strict antenna deck finds no marker in the
top's GDS, the grid's worst current density is 0.149 (partition) and
0.228 (top) of the technology LEF's limit, and the mutant proofs prove
all three equivalent.

Hand-off read-back (``runs/handoff_check_3.txt``): every planted fault
of the self-test is caught; the LEF, GDS and SDC checks pass at both
levels and the partition's Liberty views are within 0.030 ns; the top's
are not::

    handoff_compare: liard_csm slow Liberty view: 449 faults: FAIL
    handoff_compare: liard_csm fast Liberty view: 138 faults: FAIL
    handoff_check: FAIL


Before and After
================

The release's figures against the last sign-off runs before it are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - band-signoff-11, top-signoff-14
     - band-signoff-12, top-signoff-15 (release)
   * - Verdicts
     - OPEN (mutants), FAIL (electrical) and OPEN (levels)
     - OPEN (mutants), OPEN (levels)
   * - Partition setup, hold (ns)
     - +0.504, +0.067
     - +0.509, +0.067
   * - Top setup, hold (ns)
     - +0.504, +0.093
     - +0.518, +0.090
   * - Top electrical
     - one pin over, 759.4 fF and 4.752 ns at slow
     - 19 of 19 items pass
   * - Partition, top placed cells
     - 64,159, 49,490
     - 64,162, 49,370
   * - Partition, top power (mW)
     - 56.03, 265.01
     - 56.03, 265.30
   * - Partition, top static IR drop
     - 0.082%, 0.119%
     - 0.081%, 0.169%
   * - Top clock skew, port skew, mean latency (ns)
     - 0.869, 0.482, 5.786
     - 0.782, 0.362, 5.502
   * - Partition mutants
     - 25 of 30
     - 25 of 30
   * - Bench runs as sign-off timed them (s)
     - 39.3, 38.2
     - 51.2, 51.6
   * - Partition flow, top flow (s)
     - 2,718 from the tree stage, 2,934 from the floorplan
     - 3,783, 3,242 from RTL
   * - Partition sign-off, top sign-off (s, longest check)
     - not recorded
     - 1,971 (drc), 1,246 (mutants)

The release run's commands took the times in the following table, as
the wrapper that ran them logged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Command
     - Exit status
     - Time (s)
   * - ``make -j 2 THREADS=8 signoff``
     - 2 (project checks)
     - 9,639
   * - ``make THREADS=8 handoff``
     - 0
     - 137
   * - ``make THREADS=8 handoff-check``
     - 2 (top Liberty views)
     - 230

CI (``.ci/run``) passed on a fresh clone of commit e70b3ca with an empty
home folder, 18 of 18 steps in 1,571 s, run beside the release's
partition flow.


What Failed or Went Unchecked
=============================

Neither level is signed off, so ``signoff run --release`` was not run.
The partition is OPEN on its mutants check, a tool row: sign-off's proof
that input_power's square_tag[0] mutant changes no output did not end
under its fixed 20 s CPU limit in this run, in band-mutants-12 and -13 or
in CI, though it ended in band-mutants-10 and -11 on the earlier machine,
so the check reads 25 of 30 (83.3%, bar 85%); proved, with its
replacement caught, it would read 26 of 30. The cause was not traced.
The top is OPEN only on the levels check, which follows the partition.

The bench's nine runs took 51.2 s and 51.6 s as sign-off timed them,
over the 40 s aim, each run beside other jobs; no run was timed on an
idle machine.

The top's static IR drop rose from 0.119% to 0.169% with no change to
its grid, and was not traced; it stays far below the 1.5% per level.

The pre-route RC target is missed at both levels, as before. The top's
Liberty views miss their 0.030 ns bound against the flat netlist at 449
port checks at the slow corner and 138 at the fast corner; the cause is
traced in liberty-slew-trial-1 and not fixed. The GDS and SPEF files
carry their write date and were not compared byte for byte with the
workspace build. ``make gate-sims`` was not run in the release clone;
sign-off's gatesim check ran at both levels and passed.
