=======================================================
relayout-2: Both Levels Laid Out with the Turn Intake
=======================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The intake of commit 3fba434 serves colliding timings in turn at each SSB
index (turns-tests-1), and the same commit splits history_ctrl's window
energy sum. Both are RTL changes inside the partition, so both levels were
laid out again from synthesis in a fresh clone with an empty build
folder. The layouts are named band-route-14 and top-route-14, their
sign-off runs band-signoff-14 and top-signoff-17, the project checks
project-checks-16 and the hand-off read-back handoff-check-5.

Relayout-1's flat timing (flat-timing-11) missed setup by 0.225 ns at the
slow corner with the installed kit's cell Liberty, on history_ctrl's energy
sum: energy_delta is clocked behind the delta clock gate, 0.415 ns after
the capturing register, and the 31-bit sum was mapped as a ripple of
about 20 nand3 levels (7.4 ns). The partition's setup rounds cannot mend a
path of that depth by sizing. The sum is now split at bit 16, and both
upper sums, with and without the carry, are formed beside the lower one
(``rtl/history_ctrl.sv``), so that the carry chain is 16 bits long. Its
function is unchanged (a SAT proof of the two expressions in Yosys).
The change leaves two wires that ``scripts/mutant_proofs.py`` matched by
name, which CI at commit e8b5376 failed on; the proof now leaves them
unmatched with energy_delta, from which alone they are formed (commit
9000c20).

The first partition run, at 3fba434, read -0.250 ns at the tree stage on
the new turn: a 17-bit subtraction behind the SSB index, which comes from
the position lookup about 4 ns into the cycle. It was stopped there.
Commit 63cf857 forms the turn against every index's served timing and
then selects it, and the partition was run again from synthesis. The top
was started once more after the bench's run list in ``design.json``,
which its synthesis hashes, had changed, so that the top's stages match
the committed file.

The top's eco stage took 1,891 s, against 707 s in relayout-1, since the
first detailed route after its repair began with 1,983 violations, against
430, and the stage ran four detailed routes, against three; each ended
with no violation. The
cause was not traced. At the tree stage u_slice1's first clock gate lags
the register mean by 0.240 ns, which the top's setup rounds absorb.

The partition ran to its abstract beside bench and unit-bench runs of up
to six processes, then its sign-off beside the top's flow; the top's sign-off ran beside a CI run and the hand-off
build, and the project checks after it, each with 8 threads.


Report Lines
============

Tree stage of the first partition run at 3fba434
(``build/csm_band/reports/6_cts.units``, setup at slow with the kit's
Liberty)::

    group                      wns_ns   failing  worst_endpoint
    u_sss_detector             -0.250        17  u_sss_detector.u_intake.turn[16]$_DFF_PN0_/D
    u_history_ctrl              0.190         0  u_history_ctrl.square_value[20]$_DFF_P_/D

Worst setup slack of band-route-14 by stage, from the stage summaries
(``build/csm_band/reports/*.summary``) and the setup round log::

    6_cts           worst slack max 0.262
    7_1_grt_repair  worst slack max 0.074
    7_3_hold        worst slack max -0.037
    setup_eco: round 1 from 7_3_hold, setup 0.100 ns, hold 0.044 ns

The same for top-route-14, whose misses after the tree and the hold stage
are scan_en paths to scan-enable pins, which the flow's SDC leaves free::

    6_cts           worst slack max -0.306
    7_1_grt_repair  worst slack max 0.193
    7_3_hold        worst slack max -0.211
    setup_eco: round 1 from 7_3_hold, setup 0.083 ns, hold 0.060 ns
    run_stage: liard_csm eco done in 1891 s
    cts: u_slice1.u_maf.u_stage1_gate.u_cell registers lag the register mean by 0.240 ns

Sign-off verdicts (``runs/band_signoff_14.txt``, ``runs/top_signoff_17.txt``)::

    OPEN  mutants      1 of 2 items passed, 2171 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN csm_band (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN liard_csm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Hand-off read-back (``runs/handoff_check_5.txt``)::

    handoff_compare: cfg_req setup: model +2.822 ns against flat +2.786 ns
    handoff_compare: csm_band slow Liberty view: 1 faults: FAIL
    handoff_compare: liard_csm slow Liberty view: 424 faults: FAIL
    handoff_compare: liard_csm fast Liberty view: 142 faults: FAIL

Project checks (``runs/project_checks_16.txt``, ``runs/flat_timing_12.txt``)::

    func   slow      0.083      0.000     0.227      0.000     1.341     0.298      0
    func   fast      3.550      0.000     0.061      0.000     3.550     0.071      0
    flat_timing: PASS
    R all       6140   18.1%  +42.9%  -12.5% +202.8% +359.5%  FAIL
    C all       6140   45.4%   +2.0%  -24.8%  +44.2% +100.6%  FAIL
    R all       6315   11.1%  +77.8%  -10.0% +282.9% +415.2%  FAIL
    C all       6315   35.9%   -8.1%  -32.9%  +43.0% +270.5%  FAIL
    13 passed, 2 failed: rc_correlation_csm_band rc_correlation_liard_csm


Results
=======

The figures of relayout-1 and relayout-2 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - relayout-1 (band-signoff-13, top-signoff-16)
     - relayout-2 (band-signoff-14, top-signoff-17)
   * - Partition setup, hold (ns)
     - +0.188, +0.088
     - +0.382, +0.072
   * - Top setup, hold (ns)
     - +0.650, +0.084
     - +0.507, +0.088
   * - Flat setup, hold (ns), kit Liberty
     - -0.225, +0.048
     - +0.083, +0.061
   * - Placed cells, partition and top
     - 64,846 and 49,513
     - 65,764 and 49,424
   * - Partition logic cells
     - 49,214
     - 50,292
   * - Partition utilization at sign-off
     - 54.36%
     - 54.78%
   * - Power, partition and top (mW)
     - 56.40 and 266.59
     - 56.76 and 267.92
   * - Static IR drop, partition and top
     - 0.090% and 0.110%
     - 0.073% and 0.141%
   * - Top clock skew, port skew (ns)
     - 0.826, 0.215
     - 1.080, 0.262
   * - Partition mutants caught
     - 25 of 30
     - 25 of 30
   * - Bench time, partition and top (s)
     - 81.7 and 70.4 (nine runs)
     - 60.7 and 110.8 (ten runs)
   * - Coverage, partition (lines, branches)
     - 98.18%, 96.37%
     - 98.48%, 96.96%
   * - Project checks passed
     - 12 of 15
     - 13 of 15
   * - Liberty faults, top slow and fast, partition
     - 409 and 31, none
     - 424 and 142, 1 (slow)


Failed or Unchecked
===================

Neither level is signed off: the partition's mutants check is a tool row
(sign-off's proof of input_power's square_tag[0] did not end under its CPU
limit again), and the top's levels check follows it. The RC correlation
misses at both levels (R 18.1% and 11.1%, C 45.4% and 35.9% within 10%),
and both stand in ``signoff/pending``. The top's Liberty views miss their
0.030 ns bound at 424 and 142 port checks, and the partition's slow view
now misses at one, cfg_req setup by 0.036 ns, where relayout-1's met it;
the cause of that one was not traced. The bench time is over its 40 s
aim, and both sign-off runs timed it beside other jobs. The top's eco
stage and its clock skew grew, untraced. The SRAM clock leads were not
derived again. The levels were run as separate make targets and sign-off
commands in one fresh clone, not as one ``make -j 2 signoff``, and the
clone was moved to later commits between the steps. Those commits touch
no input of the partition's stages; the one input of the top's that
changed, ``design.json``, changed before the top's run that was kept, so
every stage's inputs are those of commit 9000c20. ``signoff run --release`` was not run.
CI passed 18 of 18 steps at commit 9000c20 (1,729 s) and at e8c890a
(1,499 s); at e8b5376 it had failed the mutant proofs, which commit
9000c20 mends.
