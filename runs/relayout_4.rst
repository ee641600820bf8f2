==========================================================
relayout-4: Both Levels Laid Out with the Served-Peak Rule
==========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Commit 24d01e0 changes the intake inside the partition: each SSB index
keeps the served group's member peaks, and the PSS detector sends each
detection's rank (chain-tests-1). Both levels were therefore laid out
again from synthesis on a replaced machine, in a fresh clone with an empty
build folder: the partition to its abstract by ``make csm_band-abstract``
at commit 24d01e0 (band-route-16), then the top by ``make
liard_csm-abstract`` at commit 8edcd70 (top-route-17), with the port-skew
step of commit 471b8da. The partition's sign-off, band-signoff-16, ran
beside the top's flow.

The port-skew step now measures each port register against the mean
clock arrival of every clk_core register, which is sign-off's reference,
where before it took the port registers' own mean. On top-route-17 it read
a mean of 5.527 ns and port registers from -0.137 to +0.259 ns about it,
removed no buffer, and sign-off read 5.53 ns and 0.258 ns.

top-signoff-20 on top-route-17 failed the electrical check on one net.
The eco stage's ``buffer_ports`` had put a second input buffer,
input22886, in front of the port buffer of apb_pwdata[8]. The pin is on
the west edge, where no free site was left, and legalization moved the
buffer 737 um to the APB bridge. The incremental route then laid the
port net over 5,810 um for pins 736 um apart: 727 fF on the port against
the 600 fF limit, and 3.19 ns of slew at the buffer against 2.51 ns. No
other signal net is routed longer than twice its pins' span by more than
3 um.

The top's step after the setup rounds now lists nets routed longer than
twice their pins' span plus 200 um (``flow/liard_csm_setup_eco_detours.py``)
and routes them again (commit 1b192f4). Routed again to the same buffer,
the net took the same 5,821 um path (top-route-18, not signed off). Commit
dc9770f takes the stacked buffer out of such an input port net first, so
the port drives the buffer that the route stage had reached: the net now
runs 704 um, mostly on Metal4 (top-route-19). The top's setup, finish and
abstract stages ran again each time; the stages before them and the whole
partition kept their hashes. top-signoff-21, the project checks
(project-checks-18) and the hand-off read-back (handoff-check-7) ran on
the result.


Report Lines
============

Worst slack by stage on the flow's extraction and the kit's Liberty, from
the stage logs and reports::

    band-route-16  6_cts worst slack max 0.309
    band-route-16  7_1_grt_repair worst slack max 0.048, min 0.080
    setup_eco: round 1 from 7_3_hold, setup 0.016 ns, hold 0.061 ns
    top-route-17   6_cts worst slack max -0.085 (scan_en paths, free in the flow)
    top-route-17   7_1_grt_repair worst slack max 0.222, min 0.055
    setup_eco: round 1 from 7_3_hold, setup 0.016 ns, hold 0.054 ns

The top's step on top-route-17 and top-route-19
(``build/liard_csm/logs/setup_eco_liard_csm.log``)::

    port_skew: 68 port registers, 68 with an arrival, mean 5.460 ns; mean of all clk_core registers 5.527 ns
    port_skew: 0 far-sink buffers removed ()
    detour: apb_pwdata[8] routed 5810.5 um for pins 736.0 um apart
    detour: input22886 taken out of apb_pwdata[8], which now drives input21555
    detour: 1 nets routed again, 1 stacked input buffers taken out
    port_skew: 0 router violations
    port_skew: port registers from -0.135 to +0.258 ns about the registers' mean on the new extraction
    worst slack max 0.016
    worst slack min 0.054

top-signoff-20 (``runs/top_signoff_20.txt``)::

    FAIL  electrical   13 of 19 items passed, 102 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst input22886/A 3.186 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst apb_pwdata[8] 727.3 fF (at most 600)

Sign-off verdicts (``runs/band_signoff_16.txt``, ``runs/top_signoff_21.txt``)::

    OPEN  mutants      1 of 2 items passed, 3053 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN csm_band (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 121 s
    clocks: port_skew/func/slow_1p08V_125C/clk_core 0.25599 ns (at most 0.5), u_slice0.gain_word[11]$_DFF_PN0_/CLK at 5.784, mean 5.528; 0 of 68 port registers over
    SIGNOFF OPEN liard_csm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Flat timing (``runs/flat_timing_14.txt``)::

    func   slow      0.016      0.000     0.249      0.000     1.346     0.257      0
    func   fast      3.534      0.000     0.064      0.000     3.534     0.064      0
    flat_timing: PASS

Project checks (``runs/project_checks_18.txt``)::

    strict_antenna: PASS, 0 markers, none over a ratio of 220
    R all       6219   17.8%  +43.4%  -13.1% +201.2% +360.0%  FAIL
    C all       6219   46.0%   +1.7%  -24.8%  +43.0% +135.5%  FAIL
    R all       6323   11.2%  +79.6%  -10.2% +281.1% +920.0%  FAIL
    C all       6323   35.6%   -8.0%  -32.1%  +44.8% +181.3%  FAIL
    13 passed, 2 failed: rc_correlation_csm_band rc_correlation_liard_csm

Hand-off read-back (``runs/handoff_check_7.txt``)::

    handoff_compare: csm_band slow Liberty view: 1 faults: FAIL
    handoff_compare: csm_band fast Liberty view within 0.030 ns: PASS
    handoff_compare: liard_csm slow Liberty view: 464 faults: FAIL
    handoff_compare: liard_csm fast Liberty view: 177 faults: FAIL


Results
=======

The figures of relayout-3 and relayout-4 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - relayout-3 (band-signoff-15, top-signoff-19)
     - relayout-4 (band-signoff-16, top-signoff-21)
   * - Partition setup, hold (ns)
     - +0.396, +0.082
     - +0.347, +0.089
   * - Top setup, hold (ns)
     - +0.579, +0.079
     - +0.406, +0.085
   * - Flat setup, hold (ns), kit Liberty
     - +0.029, +0.060
     - +0.016, +0.064
   * - Placed cells, partition and top
     - 66,116 and 49,520
     - 66,530 and 49,365
   * - Logic cells, partition and top
     - 50,289 and 36,983
     - 50,471 and 36,983
   * - Partition utilization at sign-off
     - 55.17%
     - 55.49%
   * - Power, partition and top (mW)
     - 57.30 and 269.67
     - 57.87 and 272.25
   * - Static IR drop, partition and top
     - 0.089% and 0.124%
     - 0.067% and 0.172%
   * - Top clock skew, port skew (ns)
     - 1.034, 0.484
     - 0.667, 0.256
   * - Partition mutants caught
     - 25 of 30
     - 25 of 30
   * - Bench time, partition and top (s)
     - 50 and 124 (nine and eleven runs)
     - 69 and 173 (nine and twelve runs)
   * - Coverage, partition (lines, branches)
     - 98.48%, 96.96%
     - 98.49%, 96.96%
   * - Coverage, top (lines, branches)
     - 98.54%, 97.31%
     - 98.54%, 97.31%
   * - Project checks passed
     - 13 of 15
     - 13 of 15
   * - Liberty faults, top slow and fast, partition
     - 386 and 107, none
     - 464 and 177, 1 (slow, cfg_req setup by 0.033 ns)
   * - Flow time, synthesis to abstract (s)
     - partition 3,343, top 3,887
     - partition 3,983, top 4,294, then the top's setup, finish and
       abstract stages 1,139 and 1,230 again


Failed or Unchecked
===================

Neither level is signed off: the partition's mutants check is a tool row
(sign-off's proof of input_power's square_tag[0] did not end under its CPU
limit again, beside the top's flow), and the top's levels check follows
it. The RC correlation misses at both levels (R 17.8% and 11.2%, C 46.0%
and 35.6% within 10%), and both stand in ``signoff/pending``. The top's
Liberty views miss their 0.030 ns bound at 464 and 177 port checks, more
than on relayout-3, and the partition's slow view misses it by 0.003 ns at
cfg_req setup, where relayout-3 met it; the hand-off row in
``signoff/pending`` carries both. The bench time is over its 40 s aim; both sign-off runs
timed it beside other jobs.

The stacked buffer is taken out only where its net detours. The eco
stage's ``buffer_ports`` put 31 input buffers in front of existing port
buffers on top-route-17; the other 30 stay, and each of their port nets
is routed within twice its pins' span. The step that finds detours is the
top's own; the partition's nets were not searched for them, and its
electrical check passes. The top's clock skew fell from 1.034 to 0.667 ns
with the new layout and was not traced.

The SRAM clock leads were not derived again. ``signoff run --release`` was
not run. The top's layout is top-route-17 up to its hold stage and
top-route-19 from its setup stage on; the clone moved from commit 8edcd70
to 1b192f4 and dc9770f between them, and the commits in between touch no
input of the earlier stages, which ``flow/run_stage.sh`` confirmed by their
hashes. CI passed 18 of 18 steps at commit ce98b0d (2,078 s, beside the
partition's flow) and at 17cb715 (2,305 s, beside the project checks for
its first 9 minutes); later commits change only documents and the
default run names of ``scripts/integration_tables.py``.
