=====================================================
relayout-1: Both Levels Laid Out with the Mended RTL
=====================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The RTL of commit d57b542 mends four defects of the RTL of 788e7b7: WC
fields cleared whatever the byte strobes, a STATUS clear that lost a
spacing error in its own clock, colliding timings beyond two that were
never captured in turn, and a clamp to a zero limit that kept the limit's
other bits (rtl-mends-1). Each is an RTL change inside the partition, so
both levels were laid out again from synthesis in the workspace, with an
empty build folder, by ``make -j 2 THREADS=8 signoff``. The layouts are
named band-route-13 and top-route-13, their sign-off runs band-signoff-13
and top-signoff-16, and the project checks project-checks-15.

Two flow changes came with the RTL. ``make signoff`` now runs the scan
flush and the four-state reset simulation, each after its self-test, on
the final netlists that sign-off reads at both levels (project checks 12
to 15). The kit setup names sg13g2_buf_16 as the top's clock trunk buffer,
which the tree stage places past the don't-use list; the trunk itself is
unchanged.

A first layout of d57b542, band-route-12, reached the partition's sign-off
with 76 open nets, which its lvs and parasitics checks failed. Its first
setup round read -0.358 ns on its own extraction, where the release's had
read +0.180 ns and stopped, so three rounds ran, and their repair swapped
the pins of 64, 43 and 38 cells. The reroute after a round took only the nets of added, resized or
moved cells, so a net moved between the inputs of a cell that kept its
master and place kept its old wire. ``flow/reroute.tcl`` now also reroutes
every net that gained or lost a pin of such a cell; on that layout's hold
database a swapped nand2 then rerouted both of its nets. The partition was
run again from its eco stage at commit 3e9d38d, and the top from
synthesis. The tree, global route and route stages of the first layout
were kept: ``flow/run_stage.sh`` had listed ``flow/reroute.tcl`` as their
input though they do not read it, and after the list was narrowed their
results were marked up to date (``RUN_STAGE_MARK_ONLY``).

The partition's setup rounds still end at -0.225 ns on their own
extraction with the installed kit's Liberty, on history_ctrl's energy sum:
a 30-bit carry chain launched from energy_delta behind the delta clock
gate, whose clock arrives at 2.247 ns, and captured at energy[30] at
1.832 ns (``build/csm_band/reports/7_4_setup_eco.paths``). Sign-off, with
the flow platform's Liberty revision, reads +0.188 ns for the partition.


Report Lines
============

Setup rounds of band-route-13 (``build/csm_band/logs/setup_eco.log`` and
the round logs)::

    setup_eco: round 1 from 7_3_hold, setup -0.358 ns, hold 0.062 ns
    setup_eco: round 2 from 7_4_setup_eco, setup -0.253 ns, hold 0.062 ns
    setup_eco: round 3 from 7_4_setup_eco, setup -0.310 ns, hold 0.062 ns
    setup_eco: round 4 from 7_4_setup_eco, setup -0.225 ns, hold 0.062 ns
    setup_eco: timing still missed after 4 rounds
    setup_eco: 217 nets of 0 added and changed cells rerouted
    setup_eco: 95 nets of 0 added and changed cells rerouted
    setup_eco: 62 nets of 0 added and changed cells rerouted
    setup_eco: 58 nets of 0 added and changed cells rerouted

On band-route-12 the same rounds rerouted 217, 7 and 0 nets, and its
sign-off read::

    FAIL  parasitics   0 of 3 items passed, 455 s
            fail slow_1p08V_125C: 76 of 64578 loaded nets have no or partial parasitics (unrouted or open?): net21142, net19220, _011098_, _011245_, _011333_ and 71 more
    FAIL  lvs          10 of 11 items passed, 647 s
            fail opens: 76 opens: _011098_ is in 6 pieces, the smallest with _094307_/Y (1184.64, 946.89), ...

Sign-off verdicts (``runs/band_signoff_13.txt``, ``runs/top_signoff_16.txt``)::

    OPEN  mutants      1 of 2 items passed, 2188 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN csm_band (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
            fail csm_band: build/signoff/csm_band/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN liard_csm (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Project checks (``runs/project_checks_15.txt``)::

    12 passed, 3 failed: flat_timing rc_correlation_csm_band rc_correlation_liard_csm
    func   slow     -0.225     -1.378     0.224      0.000     1.376     0.251      0
    scan_flush: self-test PASS, liard_csm: chain 16 cut and chain 17 held were both found
    scan_flush: PASS, liard_csm
    reset_sim: self-test PASS, liard_csm: gain0_valid found unknown
    reset_sim: PASS, liard_csm

Hand-off read-back (``runs/handoff_check_4.txt``)::

    handoff_compare: liard_csm slow Liberty view: 409 faults: FAIL
    handoff_compare: liard_csm fast Liberty view: 31 faults: FAIL
    handoff_check: FAIL


Results
=======

The figures of release 1.0 and of relayout-1 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (band-signoff-12, top-signoff-15)
     - relayout-1 (band-signoff-13, top-signoff-16)
   * - Partition setup, hold (ns)
     - +0.509, +0.067
     - +0.188, +0.088
   * - Top setup, hold (ns)
     - +0.518, +0.090
     - +0.650, +0.084
   * - Flat setup, hold (ns)
     - +0.111, +0.054
     - -0.225, +0.048
   * - Placed cells, partition and top
     - 64,162 and 49,370
     - 64,846 and 49,513
   * - Partition utilization at sign-off
     - 53.90%
     - 54.36%
   * - Power, partition and top (mW)
     - 56.03 and 265.30
     - 56.40 and 266.59
   * - Static IR drop, partition and top
     - 0.081% and 0.169%
     - 0.090% and 0.110%
   * - Top clock skew, port skew (ns)
     - 0.782, 0.362
     - 0.826, 0.215
   * - Partition mutants caught
     - 25 of 30
     - 25 of 30
   * - Bench time, partition and top (s)
     - 51.2 and 51.6
     - 81.7 and 70.4
   * - Project checks passed
     - 9 of 11
     - 12 of 15
   * - Top Liberty faults, slow and fast
     - 449 and 138
     - 409 and 31


Failed or Unchecked
===================

Neither level is signed off: the partition's mutants check is a tool row
(sign-off's proof of input_power's square_tag[0] did not end under its CPU
limit), and the top's levels check follows it. Flat timing with the installed kit's newer cell Liberty misses setup by 0.225 ns inside the partition (history_ctrl's energy sum; the check prints only crossing paths, so the path is named from the partition's own setup rounds, which end at the same figure), and the RC correlation misses at both levels (R 16.8% and 10.4%, C 42.1% and 37.2% within 10%). The top's Liberty
views miss their 0.030 ns bound, as before. The bench time is over its
40 s aim, and both sign-off runs timed it beside other jobs. The run was
made in the workspace, not a fresh clone; CI ran on fresh clones of
commits d57b542 (18 of 18 in 1,510 s) and f24a06c (18 of 18 in 1,398 s). ``signoff run --release`` was not run.
