==============================================================
maf-gating-1: Clock Gates on the Multiply-Add Data Stages
==============================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Sign-off's bench check timed the nine runs of the top-level testbench at
60 s in band-mutants-9 (commit 442170d), against the 40 s that the runs
may take together. A profile of the workload run, built with sign-off's
Verilator flags and ``--prof-cfuncs`` and sampled with ``perf``, put 29.4%
of the run's time in ``csm_maf``. Eight units are in the design: one in
each partition's cell table and one in each loop slice. The loop slices'
units work only for the two operations that follow a burst close, once a
half-frame, and the cell tables' only while a detection updates the
table. Their data registers in stages 1 and 2 loaded every clock all the
same, so the simulator evaluated both stages' logic, the 52-bit prefix
adder and the leading-zero anticipator among it, in every clock. In the
design the same registers, 116 and 67 flops a unit, toggled whenever the
unit's idle inputs changed.

Commit fb7bfaa puts a ``csm_clock_gate`` on each of the two data stages.
Stage 1 is clocked when ``in_valid`` is set, stage 2 when stage 1 holds a
valid operation, and the result register keeps the last result. The valid
flags and the result register stay on the free clock with their reset.
``cell_table`` and ``loop_slice`` take a test enable, driven by
``scan_en`` as in the partitions' other gates. The specification's
multiply-add and clock-gating sections say so. With the gates, the nine
runs took 36.8 s in sign-off's bench check at the partition and 36.4 s at
the top, and ``csm_maf`` fell to 1.0% of the profile.

Both levels were then built again from synthesis. The partition
(band-route-9) closed at the first attempt. The first top build
(top-route-9) stopped in its setup round: the tree builder had given the
top's eight new gates a tree of their own from the clock port, balanced at
the gates' clock pins, so their registers came 0.25 to 0.59 ns after the
register mean at placement and 1.6 ns after it once extracted. The path
from stage 2 to the result register then missed setup by 0.129 ns after
hold repair, and ``repair_timing`` stopped on it with RSZ-0074. Commit
0fcd92d adds the top's own step after the tree
(``flow/liard_csm_cts.tcl``). It hangs each gate through a buffer of its
own on the register-tree net near it whose driver arrives earlier by the
gate's lag, moves the buffer's input again in up to three measured rounds
while the lag exceeds 0.12 ns, and removes the gates' own tree. The
partition's gates lag by 0.22 ns at most on the tree builder's own
balance, and the partition does not run this step. The second top build
(top-route-10) went through.

Report Lines
============

Profile of the workload run, share of samples by source module, before
and after the gates (43,000 and 29,000 samples)::

    before   csm_maf 29.39%   scheduler and triggers 24.16%   sss_intake 5.63%   sss_search 4.33%
    after    csm_maf  1.02%   scheduler and triggers 36.98%   sss_intake 8.05%   sss_search 6.12%

Sign-off's bench check (``rtl_simulation_s``)::

    band-mutants-9    note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    band-mutants-10   36.8 s, no note
    top-mutants-1     36.4 s, no note

The top's gates after its own step on top-route-10's tree::

    gate_taps: round 1 moved 8 gates
    gate_taps: round 2 moved 4 gates
    gate_taps: round 3 moved 4 gates
    gate_taps: round 4 moved 3 gates
    gate_taps: u_slice0.u_maf.u_stage1_gate.u_cell registers lag the register mean by 0.310 ns
    gate_taps: u_slice1.u_maf.u_stage2_gate.u_cell registers lag the register mean by 0.295 ns
    gate_taps: u_slice3.u_maf.u_stage2_gate.u_cell registers lag the register mean by -0.208 ns

Partition stage summaries of band-route-9 (slow corner with the installed
kit's cell Liberty)::

    5_place          61,322 instances  52%   setup +0.324   hold -0.485
    6_cts            63,940 instances  54%   setup +0.286   hold +0.079
    7_1_grt          overflow 0                setup -0.357   hold +0.033
    7_1_grt_repair   64,029 instances          setup +0.058   hold +0.080
    7_route          0 router violations       setup -0.586   hold +0.057
    7_3_hold         64,171 instances          setup +0.087   hold +0.040
    7_4_setup_eco    64,171 instances, 1,241,487 um2, setup +0.255, hold +0.040

Top stage summaries and clock steps of top-route-10::

    5_place          45,996 instances          setup +0.241   hold -0.518
    6_cts            48,463 instances          setup -0.303   hold +0.080
    7_1_grt          overflow 0                setup -0.425   hold -0.274
    7_1_grt_repair   49,266 instances          setup +0.073   hold +0.080
    7_route          0 router violations       setup -0.093   hold +0.042
    7_3_hold         49,567 instances          setup +0.062   hold +0.062
    setup_eco: round 1 from 7_3_hold, setup 0.083 ns, hold 0.062 ns
    clock_eco: 6 clock repeaters sized up
    feed_balance: worst offset 0.031 ns now, 0.031 ns expected with 0 root delay buffers and pads 0 0 0 0
    worst slack max 0.083
    worst slack min 0.062

The tree step's setup figure (-0.303 ns) is on the gates' test-enable
pins, which the flow times from ``scan_en`` with a 3 ns budget and
sign-off holds at 0 in the functional mode; the repair at global route
mends them. top-route-9's setup round, for comparison::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_64475_/Y' and net '_25024_' at grid (3358800, 298800): found route to 1 pins, expected 3
    7_3_hold         49,334 instances          setup -0.129   hold +0.061

Before and After
================

The figures before the change (band-signoff-9, top-signoff-12) and after
it are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Bench runs as sign-off timed them
     - 60 s (band-mutants-9)
     - 36.8 s, 36.4 s (band-mutants-10, top-mutants-1)
   * - Partition setup, hold (ns)
     - +0.306, +0.066
     - +0.436, +0.064 (band-signoff-10)
   * - Partition logic cells, power
     - 48,764, 57.10 mW
     - 48,591, 55.74 mW
   * - Partition mutants (all, control)
     - 24 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - Top setup, hold (ns)
     - +0.652, +0.086
     - +0.415, +0.086 (top-signoff-13)
   * - Top logic cells, power
     - 36,918, 273.24 mW
     - 36,903, 263.29 mW
   * - Top clock port skew, clock skew, mean latency (ns)
     - 0.340, 0.653, 5.307
     - 0.261, 1.080, 5.943
   * - Top mutants (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Partition flow, top flow (8 threads)
     - 2,816 s, 3,248 s
     - 2,411 s, 3,126 s

What Failed or Went Unchecked
=============================

The first top build, top-route-9, failed in its setup round as described
above and is not signed off. The top's clock skew rose from 0.653 to
1.080 ns, since the gated branches now sit on register-tree taps with
lags of -0.21 to +0.31 ns and the tap rounds came no closer; sign-off's
port skew and slack checks pass with it. The partition's mutants check stays open on
its tool row: sign-off now proves the input_power survivor equivalent but
still not the history squarer's or the SSS transform's. The profile was
taken on the workload run only. The gates' lags after the top's step are
measured with placement parasitics; the routed figures are in the sign-off
run's clock checks.
