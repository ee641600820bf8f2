===========================================================
relayout-3: Both Levels Laid Out with the Served-Group Rule
===========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Commit 4ae2959 changes the intake inside the partition: each SSB index
keeps the served group's latest timing and span (beside-tests-1). Both
levels were therefore laid out again from synthesis, in a fresh clone with
an empty build folder, at commit 089862b: the partition to its abstract by
``make csm_band-abstract``, then ``make -j 2 signoff``, which ran the
partition's sign-off beside the top's flow and then the top's sign-off.
Its project-check step was stopped once the top's sign-off had failed. The layouts are band-route-15 and top-route-15, the
sign-off runs band-signoff-15 and top-signoff-18.

The partition met timing at every stage (+0.241 ns at the tree stage,
+0.029 ns on the flow's extraction after the setup rounds) and signed off
as before, open on the mutants check alone. The top's sign-off,
top-signoff-18, failed the clocks check: the gain_word registers, the
top's clk_core port registers, spread 0.653 ns after their mean at the
slow corner, against the specification's 0.5 ns, u_slice2.gain_word[8]
arriving at 5.951 ns against a mean of 5.298 ns, 4 of 68 over. Each of the
four was clocked through a far-sink buffer (``buffer_far_clock_sinks``,
for a register more than 150 um from its leaf buffer) placed 4.7 to 6.2 um
from the register, which added 0.10 to 0.20 ns to u_slice2's leaves, the
latest of the four slices.

The fix is a step of the top's own after its setup rounds,
``flow/liard_csm_setup_eco.tcl`` (commits f418305 and feec6a5). It takes
the 68 registers that drive a functional output port through buffers
alone, removes a far-sink buffer behind any of them more than 0.30 ns
after their mean on the setup stage's extraction, puts two sg13g2_buf_4
in front of those more than 0.15 ns before the mean, reroutes the changed
nets and extracts again. ``flow/run_stage.sh`` runs a level's own script
for a stage after that stage, in a session of its own and hashed with it,
so the partition's stages kept their hashes and only the top's setup,
finish and abstract stages ran again; the result is top-route-16 and its
sign-off top-signoff-19. A first form of the step counted every register
that reaches an output, the partitions' clock pins and the scan chains'
last flops among them, and was corrected on a copy of the setup stage's
database before the stage ran. The project checks, the hand-off read-back
handoff-check-6 and CI ran on the result.

The step is top-only, as the tree stage's far-sink buffers are shared
with the partition. Folding the port-register rule into the shared stage
would have laid out the partition and the top once more.


Report Lines
============

Worst setup slack by stage on the flow's extraction and the kit's
Liberty, from the stage logs::

    band-route-15  6_cts worst slack max 0.241, hold 0.080
    setup_eco: round 1 from 7_3_hold, setup 0.029 ns, hold 0.056 ns
    top-route-15   6_cts worst slack max -0.229 (scan_en paths, free in the flow)
    setup_eco: round 1 from 7_3_hold, setup 0.234 ns, hold 0.062 ns

top-signoff-18 (``runs/top_signoff_18.txt``)::

    FAIL  clocks       15 of 16 items passed, 365 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.65281 ns (at most 0.5), u_slice2.gain_word[8]$_DFF_PN0_/CLK at 5.951, mean 5.298; 4 of 68 port registers over

The top's port-skew step on top-route-16
(``build/liard_csm/logs/setup_eco_liard_csm.log``)::

    port_skew: 68 port registers, 68 with an arrival, mean 5.464 ns
    port_skew: u_slice2.gain_word[8]$_DFF_PN0_/CLK at +0.486 ns, clocked by clock_far_4921994
    port_skew: 5 far-sink buffers removed (clock_far_1421959 clock_far_821953 clock_far_621951 clock_far_721952 clock_far_4921994)
    port_skew: 10 delay buffers added, 18 nets rerouted
    port_skew: 0 router violations
    port_skew: port registers from -0.141 to +0.197 ns about the mean on the new extraction
    worst slack max 0.234
    worst slack min 0.062

Sign-off verdicts (``runs/band_signoff_15.txt``, ``runs/top_signoff_19.txt``)::

    OPEN  mutants      1 of 2 items passed, 1643 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN csm_band (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 412 s
    clocks: port_skew/func/slow_1p08V_125C/clk_core 0.48374 ns (at most 0.5), u_slice2.gain_word[8]$_DFF_PN0_/CLK at 5.784, mean 5.3; 0 of 68 port registers over
    SIGNOFF OPEN liard_csm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Hand-off read-back (``runs/handoff_check_6.txt``)::

    handoff_compare: csm_band slow Liberty view within 0.030 ns: PASS
    handoff_compare: csm_band fast Liberty view within 0.030 ns: PASS
    handoff_compare: liard_csm slow Liberty view: 386 faults: FAIL
    handoff_compare: liard_csm fast Liberty view: 107 faults: FAIL

Project checks (``runs/project_checks_17.txt``, ``runs/flat_timing_13.txt``)::

    func   slow      0.029      0.000     0.227      0.000     1.048     0.319      0
    func   fast      3.398      0.000     0.060      0.000     3.398     0.078      0
    flat_timing: PASS
    R all       6246   17.3%  +42.6%  -13.5% +201.1% +366.9%  FAIL
    C all       6246   45.4%   +1.5%  -24.2%  +45.6% +136.1%  FAIL
    R all       6313   10.9%  +79.7%   -9.7% +284.9% +832.5%  FAIL
    C all       6313   36.5%   -7.8%  -32.9%  +44.1% +127.1%  FAIL
    13 passed, 2 failed: rc_correlation_csm_band rc_correlation_liard_csm


Results
=======

The figures of relayout-2 and relayout-3 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - relayout-2 (band-signoff-14, top-signoff-17)
     - relayout-3 (band-signoff-15, top-signoff-19)
   * - Partition setup, hold (ns)
     - +0.382, +0.072
     - +0.396, +0.082
   * - Top setup, hold (ns)
     - +0.507, +0.088
     - +0.579, +0.079
   * - Flat setup, hold (ns), kit Liberty
     - +0.083, +0.061
     - +0.029, +0.060
   * - Placed cells, partition and top
     - 65,764 and 49,424
     - 66,116 and 49,520
   * - Partition logic cells
     - 50,292
     - 50,289
   * - Partition utilization at sign-off
     - 54.78%
     - 55.17%
   * - Power, partition and top (mW)
     - 56.76 and 267.92
     - 57.30 and 269.67
   * - Static IR drop, partition and top
     - 0.073% and 0.141%
     - 0.089% and 0.124%
   * - Top clock skew, port skew (ns)
     - 1.080, 0.262
     - 1.034, 0.484
   * - Partition mutants caught
     - 25 of 30
     - 25 of 30
   * - Bench time, partition and top (s)
     - 60.7 and 110.8 (nine and ten runs)
     - 50 and 124 (nine and eleven runs)
   * - Coverage, partition (lines, branches)
     - 98.48%, 96.96%
     - 98.48%, 96.96%
   * - Project checks passed
     - 13 of 15
     - 13 of 15
   * - Liberty faults, top slow and fast, partition
     - 424 and 142, 1 (slow)
     - 386 and 107, none
   * - Top flow time, synthesis to abstract (s)
     - 5,292, beside other runs
     - 3,887, of which the setup stage with the port-skew step 1,153


Failed or Unchecked
===================

Neither level is signed off: the partition's mutants check is a tool row
(sign-off's proof of input_power's square_tag[0] did not end under its CPU
limit again), and the top's levels check follows it. The RC correlation misses at both levels (R 17.3% and 10.9%, C 45.4% and 36.5% within 10%), and both stand in ``signoff/pending``. The top's
Liberty views miss their 0.030 ns bound at 386 and 107 port checks; both
of the partition's views now meet it. The bench time is over its 40 s aim,
and both sign-off runs timed it beside other jobs.

The top's port skew passes by 0.016 ns. The port-skew step measures
against the port registers' own mean, while sign-off measures against the
mean of every clk_core register; the step read +0.197 ns after it where
sign-off reads 0.484 ns, and its ten delay buffers in front of the early
port registers, which do not move sign-off's mean, did not change
sign-off's reading. The removal of the five far-sink buffers gained 0.169
ns at u_slice2.gain_word[8] (5.951 to 5.784 ns). Commit 69a3d4c corrects
the step's comments; its commands are those of feec6a5.

The top's layout is top-route-15 up to its hold stage and top-route-16
from its setup stage on: the clone moved from commit 089862b to feec6a5
between them, and the commits in between touch no input of the earlier
stages, which ``flow/run_stage.sh`` confirmed as up to date by their
hashes. The partition's sign-off ran beside the top's flow, the top's
sign-off beside the hand-off build and read-back, and the project checks
alone. The SRAM clock leads were not derived again. ``signoff run
--release`` was not run. CI passed 18 of 18 steps at commit 3b70887
(1,581 s) and at feec6a5 (1,981 s), each beside layout and sign-off runs,
and at 1c83ec5 (1,607 s) alone; later commits change only documents.
