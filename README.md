# Liard-CSM

Liard-CSM is the downlink cell-search and pilot-power measurement engine of a DAS remote-unit chip, on IHP SG13G2 at
115.2 MHz. Four identical `csm_band` partitions each take one operator band as 12-bit I/Q at 30.72 Msps, mix the SSB
raster point to DC, decimate to 1.92 Msps, detect the NR PSS and SSS, and accumulate SS-RSRP and wideband RSSI per cell and
SSB index. The `liard_csm` top forms each carrier's load, runs the per-carrier level-control loop that drives the transmit
combiner's gain words, queues the partitions' reports, and is controlled over APB4.

![Routed top level: four partitions in a row, the strip with its SRAMs and loop slices (purple) below](runs/liard_csm_final.png)

The specification is in [doc/](doc/index.rst): [the specification](doc/specification.rst), [the interface
datasheet](doc/interface.rst), [the design review](doc/design_review.rst), [the reference model](doc/model.rst), [the
project checks](doc/project_checks.rst) and [the integration notes](doc/integration.rst).

## Targets and results

The table below holds the specification's targets against what has been measured. Every figure is from relayout-1
(`runs/relayout_1.rst`): both levels laid out again from synthesis in the workspace with an empty build folder and run
through sign-off by `make -j 2 THREADS=8 signoff` at commit 3e9d38d, whose RTL is that of commit d57b542, unless another
run is named: partition figures from sign-off run band-signoff-13 on layout band-route-13, top figures from
top-signoff-16 on top-route-13, project-check figures from `scripts/project_checks.sh` in the same run
(project-checks-15, `runs/project_checks_15.txt`). Timing is sign-off's:
slow corner with maximum RC for setup and fast corner with minimum RC for hold, 5% OCV, 0.26 ns setup uncertainty,
propagated clocks. Bench figures are from the workload run of `liard_csm_tb`. Nothing here is signed off: see Status.

| Target | Specification | Measured | Where |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C | 115.2 MHz (8.68 ns) | partition setup +0.188 ns, hold +0.088 ns; top setup +0.650 ns, hold +0.084 ns with the partition's views, every corner and both modes met. Flat across the levels with the installed kit's newer cell Liberty: setup -0.225 ns at slow, which fails the project check and equals the partition flow's last setup round on history_ctrl's energy sum (the check prints only crossing paths), hold +0.048 ns at fast, partition boundaries at least +1.376 ns setup and +0.048 ns hold | band-signoff-13, top-signoff-16, `scripts/flat_timing.sh` in `runs/flat_timing_11.txt` |
| Setup and hold uncertainty | 0.26 ns, 50 ps | in both levels' SDC; sign-off's sdc check passes | band-signoff-13, top-signoff-16 |
| APB clock | 50 MHz, asynchronous | pclk paths met; crossings listed and passing | top-signoff-16 |
| Modes | functional and scan shift at 25 MHz | both modes timed at three corners at both levels | band-signoff-13, top-signoff-16 |
| Full scan, clock gating | every register scanned | every register a scan flop; 4 chains per partition and 4 at the top (20 in all), each flushed end to end in the final netlists that sign-off read, after both scripts' self-tests found their planted faults; clock gates as wrapper cells | project-checks-15 (`scripts/scan_flush.sh`, `scripts/reset_sim.sh`) |
| Port budgets | 3.5 ns band in, 3.9 ns gain out, 10 ns APB | in the SDC; met | band-signoff-13, top-signoff-16 |
| Slot cycles (FIGURE slot_cycles) | at most 60 | 48 | bench workload run, band-signoff-13 |
| Gain latency (FIGURE gain_latency) | at most 12 clocks | 10 | bench workload run, band-signoff-13 |
| Partition utilization | 52% at RTL freeze | 51.59% after placement with the synthesis of commit 8b7e7f9 (placed cells and SRAMs over a 1,813.44 x 1,270.08 um core, band-route-5), 54.36% at sign-off after the tree and repair | band-route-5, band-signoff-13 |
| Channels between partitions | at most 30 um | 20.16 um | `scripts/check_channels.sh`, project-checks-15 |
| Outline | about 4.5 to 1; die area at most 2,371,000 um2 (partition) and 12,365,000 um2 (top) | partition 1,833.60 x 1,292.76 um (2,370,400 um2), top 7,485.12 x 1,651.86 um (4.53 to 1, 12,364,370 um2); sign-off's goals pass at both levels | band-signoff-13, top-signoff-16 |
| Top clock port skew | 0.5 ns (sign-off's clocks check) | 0.215 ns, clock skew 0.826 ns, mean latency 5.315 ns | top-signoff-16 |
| Clock arrival, partition against top registers | within 150 ps | slow -0.092 to +0.034 ns, fast +0.051 to +0.097 ns, set at both corners by the shared eco and hold stages | `scripts/clock_interfaces.py` on top-route-13 |
| SRAM clock lead (plan) | about 0.7 ns | partition 0.527 to 0.683 ns, strip 0.462 and 0.640 ns, routed, slow corner; each inside the window that its routed paths allow, at least 0.097 ns above the lower edge | sram-lead-2 on band-route-10, top-route-11 |
| Layers | Metal1 to TopMetal2, TopMetal2 power only | signals end at TopMetal1 | band-signoff-13 routing |
| Cells | planned size by unit in the specification; limits 36,000 (partition) and 74,000 (top) | 64,846 placed per partition (49,214 logic cells; 54,455 in a synthesis of commit ff444ea with the hierarchy kept); 49,513 at the top (36,983 logic cells; 39,733 with the hierarchy kept at ff444ea); sign-off's size check passes at both levels | band-signoff-13, top-signoff-16, `runs/band_size_1.txt`, `runs/top_size_1.txt` |
| Static IR drop | 3% per rail (1.5% per level) | partition 0.090%, top 0.110% | band-signoff-13, top-signoff-16 |
| Grid current density | within the technology LEF's DC limits | partition worst 0.156 of the limit, top 0.233 (both Metal1) | `scripts/current_density.py` on band-signoff-13, top-signoff-16 |
| Pre-route RC against extraction | within 10% on 90% of nets over 100 um | not met after three attempts. The guide estimate that the grt stage times with puts R within 10% on 76.7% and C on 60.9% of the partition's 7,100 nets, R on 76.3% and C on 51.0% of the top's 7,464 (rc-estimate-2; fitted on band-route-9 only). The placement estimate with fitted layer RC, which the project check judges, R 16.8% and 10.4%, C 42.1% and 37.2% (project-checks-15) | `scripts/rc_correlation.sh --guides` (`runs/rc_estimate_2.txt`) and `scripts/rc_correlation.sh` on band-signoff-13, top-signoff-16 |
| WNS drift to sign-off | within each stage's margin | passes at both levels: every judged stage within its margin or pessimistic (global route after repair +0.024 and +0.311 ns against sign-off's +0.188 and +0.650 ns) | `scripts/wns_drift.py` on band-route-13, top-route-13 |
| Antennas across partition edges | kit's antenna rules | top: 8 markers with the stricter deck, none over a ratio of 220 (the check's bar); passes | `scripts/strict_antenna.sh` on top-signoff-16's GDS |
| Power | | partition 56.40 mW, top 266.59 mW on the workload | band-signoff-13, top-signoff-16 |
| Coverage | at least 90% of lines and branches | partition bench 98.18% of lines, 96.37% of branches; top 98.23% and 96.77% | band-signoff-13, top-signoff-16 |
| Bench time | nine runs under 40 s together | 81.7 s (partition, beside the top's layout run) and 70.4 s (top) as sign-off timed them; not met | sign-off's bench check, band-signoff-13, top-signoff-16 |
| DRC, LVS | clean | both levels clean with the kit's KLayout decks; the top's run leaves out the kit's extra rules, which the partition's run keeps | band-signoff-13, top-signoff-16 |
| Electrical rules | slew, capacitance and fanout limits | both levels pass | band-signoff-13, top-signoff-16 |

## Status

The design is not signed off. In relayout-1, at commit 3e9d38d, band-signoff-13 is SIGNOFF OPEN on the mutants check
alone, a tool row, and top-signoff-16 is SIGNOFF OPEN on the levels check alone, which follows the partition's
verdict. Every other check of sign-off passes at both levels. Release 1.0 is commit e70b3ca (tag `v1.0`); its record
is `runs/release_1_0.rst`. The figures of this section come from the runs in `runs/runs.rst`, each with its commit.

### Mended RTL and relayout-1

Four defects of the RTL of 788e7b7 are mended, each with a test that fails on that RTL (rtl-mends-1,
`runs/rtl_mends_1.rst`): WC fields and the two halves of DROPS clear only under the strobes of their own bytes; a STATUS
clear in the clock of a spacing error keeps it; timings that collide in every burst are captured in turn, longest
waiting first, with 6 records; a clamp to a zero limit writes G as all 24 bits 0. A bench scene in the hypotheses run,
a group that waits for a busy capture of equal priority, catches the pre-emption mutant that sign-off drew on the new
intake. `make signoff` now also runs the scan flush and the four-state reset simulation on the final netlists that
sign-off reads, and the kit setup lists sg13g2_buf_16 as the top's clock trunk buffer with its reason.

Both levels were laid out again from synthesis in the workspace, with an empty build folder, by
`make -j 2 THREADS=8 signoff`, then `make THREADS=4 handoff` and `make THREADS=4 handoff-check`. A first partition
layout (band-route-12) left 76 nets open after its setup rounds' pin swaps; the reroute now takes every net that a
repair moves between pins, and the partition was run again from its eco stage at commit 3e9d38d
(`runs/relayout_1.rst`). `make signoff` took about 3.4 hours from the partition's eco stage and exited 1 on the
project checks; both sign-off runs exited 0. Commits after 3e9d38d change only documents, run records, layout pictures,
the pending list's text and the default run names of `scripts/integration_tables.py`. The results are given in the
following table.

| Item | Result |
|---|---|
| Partition sign-off, band-signoff-13 | SIGNOFF OPEN: 28 passed; open: mutants (25 of 30, tool row) |
| Top sign-off, top-signoff-16 | SIGNOFF OPEN: 29 passed; open: levels |
| `signoff run --release` | not run, since neither level gives SIGNOFF PASS |
| Project checks, project-checks-15 | 12 of 15; flat_timing fails (setup -0.225 ns at slow) and rc_correlation at both levels; the scan flush and reset simulation of both final netlists pass after their self-tests |
| Flat timing across the levels | setup -0.225 ns at slow (fails), hold +0.048 ns at fast, with the installed kit's newer cell Liberty |
| `make handoff-check`, handoff-check-4 | self-test catches every planted fault; LEF, GDS and SDC pass at both levels and the partition's Liberty views within 0.030 ns; the top's Liberty views fail (409 port checks at slow, 31 at fast) |
| CI | `.ci/run` with an empty HOME in a fresh clone: 18 of 18 steps at commit d57b542 (1,510 s) and at commit f24a06c, whose flow, RTL and bench are those of relayout-1 (1,398 s) |

### Release 1.0

A fresh clone of commit e70b3ca, with an empty build folder, ran `make -j 2 THREADS=8 signoff` (9,639 s, both levels
from RTL to GDS, both sign-off runs and the project checks), then `make THREADS=8 handoff` (137 s) and
`make THREADS=8 handoff-check` (230 s). The results are given in the following table.

| Item | Result |
|---|---|
| Partition sign-off, band-signoff-12 | SIGNOFF OPEN: 28 passed; open: mutants (25 of 30, tool row) |
| Top sign-off, top-signoff-15 | SIGNOFF OPEN: 29 passed; open: levels |
| `signoff run --release` | not run, since neither level gives SIGNOFF PASS |
| Project checks, project-checks-14 | 9 of 11; rc_correlation fails at both levels |
| Flat timing across the levels | setup +0.111 ns at slow, hold +0.054 ns at fast |
| `make handoff-check`, handoff-check-3 | self-test catches every planted fault; LEF, GDS and SDC pass at both levels and the partition's Liberty views within 0.030 ns; the top's Liberty views fail (449 port checks at slow, 138 at fast) |
| CI at the release commit | `.ci/run` with an empty HOME in a fresh clone: 18 of 18 steps in 1,571 s |

The RTL and flow have changed since the release; the figures above and in the targets table are those of
relayout-1.

### Done

- The specification in `doc/`, the interface datasheet, the integration notes, the review table, the reference model,
  the test-signal generator, all RTL of both levels, the top-level testbench (nine runs, all passing) and thirteen unit
  benches, one of them the top-level bench's crowd round at all 64 NCO phases.
- The reference model has the design's integer SSS path, and every SS-RSRP must equal it; the bound of 0.05 dB to
  double precision is derived from the specified roundings (sss-bitexact-1). The bench's expected cells follow the
  detection window chain.
- Writes of 9,600 to 16,383 to TIMER_PHASE and the BURST_CTRL offset are specified as the RTL gives them. The timer
  unit bench, a detection run at phase 16,100 and the top-level bench's workload run, which plays partition 1 in the
  timer's pass above 9,599, test them (timer-pass-1); the last catches the PSS detector's timer-wrap mutant.
- Constraints by mode for both levels, the kit setup, and the flow from synthesis to GDS as make stages: synthesis,
  floorplan, scan, power grid, placement, clock tree, global route timed with an RC estimate from its own guides,
  detailed route, ECO on the routed database, hold repair on extraction at sign-off's corners, setup rounds on the
  routed database until its extraction meets timing, finish (fill, GDS and SPEF) and the abstract (LEF, one Liberty
  view per corner written in its own session, clock latency). Both levels run the same stages (clock-flow-1). The hold
  stage and each setup round repair capacitance and slew on their own extracted wires, which cleared the top's one
  electrical pin of top-signoff-14 (top-electrical-1, top-signoff-15).
- Both levels were built and run through sign-off from a clean checkout (release-1-0), and again in the workspace from
  an empty build folder with the mended RTL (relayout-1).
- The four RTL defects of rtl-mends-1 are mended, each test failing on the RTL of 788e7b7 and passing now. Up to six
  timings that collide in every burst are captured in turn (collisions run, SSS unit bench).
- Scan flush and four-state reset simulation of both final netlists, run by `make signoff` after their self-tests
  (project-checks-15).
- The SRAM clock lead that the routed paths need is derived at both corners (sram-lead-1, sram-lead-2); every SRAM's
  lead lies inside its window.
- Flow timing against sign-off: sign-off times cells with the flow platform's Liberty revision 0.1.3, the flow and the
  project's scripts with the installed kit's revision 0.1.4, whose cells are 1 to 3% slower
  (`runs/liberty_revision.rst`), so sign-off reads every slack at least as large as the flow does.
- The project checks of `doc/project_checks.rst`, each seen to fail on a planted fault; WNS drift, current density,
  strict antennas, channels, clock interfaces, mutant proofs and the gate-level simulations pass (project-checks-15).
- The hand-off views of both levels and the integration notes (`doc/integration.rst`), with their tables generated from
  the release build by `scripts/integration_tables.py`.

### Open

Each item stands with its figure in `signoff/pending` where the sign-off command judges it.
- Partition mutants: 25 of 30 caught in band-signoff-13, against 26 (85%). This is a tool row: sign-off proves each
  survivor on the whole partition under a fixed 20 s CPU limit. The proof does not end on two mutants that change no
  output, which `scripts/mutant_proofs.py` proves equivalent on their own modules (mutant-proofs-2, project-checks-14).
  It did not end on a third, input_power's square_tag[0], in band-signoff-13, in the release run, in band-mutants-12
  and -13 or in CI, though it did in band-mutants-10 and -11 on an earlier machine; why was not traced. Had it ended, with its
  replacement caught, the check would read 26 of 30. The cell table's two `csm_maf` survivors cannot reach a partition
  output within the specification. The mutant that the new intake brought, a pre-emption whatever the priorities, is
  caught by the hypotheses run's waiting round. The top's levels check stays open while the partition's run is open.
- Bench time: the nine runs took 81.7 s and 70.4 s as sign-off timed them in relayout-1, the partition's beside the
  top's layout run, over the 40 s aim; no run was timed on an idle machine. The runs simulate about 1,724,000 cycles.
- Pre-route RC against extraction (`scripts/rc_correlation.sh`) fails at both levels after three attempts, each with
  its best share of nets within 10% (partition, then top):
  - the placement estimate with layer RC fitted on the partition (`runs/layer_rc_fit.rst`): R 16.8% and 10.4%, C 42.1%
    and 37.2% (project-checks-15). It follows a Steiner tree, while the routed net detours and changes layers.
  - the global route's estimate (`runs/rc_bound_1.rst`): R 20.0% and 23.9%, C 39.9% and 36.4%. It misses the vias that
    detailed routing adds, and it has one capacitance per um for each layer, while extracted C follows each wire's
    neighbours.
  - the estimate from the global route's guides, which the grt stage times with: R 76.7% and 76.3%, C 60.9% and 51.0%
    (rc-estimate-2). R is limited by the Via2 jogs that detailed routing adds at pins, C by which tracks beside a wire
    are taken, which a GCell's track usage gives only on average.
- The top's Liberty views differ from the flat top by more than the 0.030 ns bound at 409 port checks at the slow
  corner and 31 at the fast corner, up to 0.143 ns in setup and 0.440 ns in hold per port group (handoff-check-4;
  449 and 138 in handoff-check-3). Their scalar arcs
  are characterised at an ideal edge on each port, while the hand-off SDC's sg13g2_buf_2 drives the top's long port
  wires; a view written at those port slews still misses at 131 checks, mostly output hold (liberty-slew-trial-1).
  The integration notes tell the chip to time the top flat.
- The top's static IR drop reads 0.110% in top-signoff-16, 0.169% in top-signoff-15 and 0.119% before, with no change
  to its grid; the spread was not traced, and each is far below 1.5%.
- One top clock gate, u_slice1's first stage, lagged the register mean by 0.225 ns at placement in top-route-11; not
  measured again since.
- Flat timing across the levels misses setup by 0.225 ns at slow with the installed kit's Liberty revision 0.1.4
  (flat-timing-11). The partition's setup rounds end at the same -0.225 ns on their own extraction (band-route-13): a
  30-bit carry chain in history_ctrl's energy sum, launched from energy_delta behind the delta clock gate at 2.247 ns
  and captured at 1.832 ns. Sign-off, with the flow platform's revision 0.1.3, reads +0.188 ns for the partition. The
  release's first setup round had read +0.180 ns on the same RTL of that unit; the fix, a later capture clock or an
  earlier gated branch for that sum, needs a layout run that did not fit this session.
- Seven timings that collide in every burst need more than one detection window in a burst and are not simulated.
  Records left by earlier drops can change the order of the turn in its first bursts after enable.
- Partition utilization is 54.36% at sign-off with every register kept apart, above the 52% that the outline was sized
  for; after placement it is 51.59%.
- Area: the partition holds about 49,200 logic cells against the 18,000 estimate (the kit has no full-adder cell and
  every flop has a reset pin).

## RTL freeze

The RTL is frozen at commit a73b7b0. Two changes were made after it, each with its reason from a report: commit d45d2d5
makes the loop slice take the burst power's sign bit as 0, since top-signoff-1's constrained check found the slices'
close_power[23] fed by a constant partition pin; commit fb7bfaa clock-gates `csm_maf`'s data stages, since sign-off's
bench check timed the runs at 60 s against 40 s and a profile put 29% of that time in the idle units (maf-gating-1). From here on an RTL change needs a reason from a report, a review or a
failing test, and coverage (at least 90% of lines and branches) runs in CI. Commits 848cd0c, 4d35ada, 23fd8ed, c37765b,
2bef690 and 0e3d442 mend four defects, each with a test that fails on the RTL of 788e7b7 (rtl-mends-1,
`runs/rtl_mends_1.rst`): WC fields of the partition registers clear only under the strobes of their own bytes, and the
two halves of DROPS clear apart; a STATUS clear in the clock of a spacing error keeps that error; timings that collide
in every burst are captured in turn, longest waiting first, with 6 records; a clamp to a zero limit writes G as all
24 bits 0.

The outline that places the frozen RTL at 52% is a 1,813.44 x 1,270.08 um core in a 1,833.60 x 1,292.76 um partition.
With the synthesis of commit 8b7e7f9, placed standard cells after scan insertion plus SRAMs cover 1,188,201 um2 of its
2,303,214 um2 core after placement, or 51.59% (band-route-5). The top die is 7,485.12 x 1,651.86 um (12,364,370 um2,
4.53 to 1) with 20.16 um channels.

## Building and testing

The project needs the installed tools of the chip image: `signoff` (the sign-off command, which judges what the flow
builds; only its SIGNOFF PASS is sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: sign-off function checks with coverage and mutants on both levels, the partition flow through global placement with its checks, early sign-off of both levels, the floorplan check and its self-test, the project checks' self-tests, the mutant proofs, lint and the unit benches. It ends with `N passed, N failed`. |
| `make csm_band-finish` | The partition from RTL to GDS (3,783 s on 8 threads in release-1-0, beside a CI run; the top another 3,242 s from its synthesis, beside the partition's sign-off). |
| `make liard_csm-finish` | The partition, its abstract, then the top to GDS. |
| `make -j 2 signoff` | Both levels to GDS, the sign-off command on each level (the partition's beside the top's flow), then `scripts/project_checks.sh`, whose steps include the scan flush and the four-state reset simulation of both final netlists; fails if a project check fails or a level's sign-off exits non-zero (it exited 0 on SIGNOFF OPEN in release-1-0). |
| `make handoff` | The hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and a stand-alone SDC per mode and corner (`scripts/handoff_sdc.tcl`). |
| `make handoff-check` | The hand-off views read back in OpenROAD, KLayout and OpenSTA, each check first seen to fail on a planted fault (`doc/integration.rst`). |
| `make bench` | The top-level testbench's runs in Verilator. |
| `make unit-tests` | The unit benches under `tb/unit/`. |
| `make gate-sims` | Scan flush and four-state reset simulation of both final netlists (`build/<level>/final.v`), each first seen to fail on a planted fault. `make signoff` runs the same on sign-off's copies. |
| `python3 tools/gen_test_signals.py` | Regenerates the test waveforms in `tests/cases/`. |

Stages write checkpoints under `build/<level>/` and rerun only when the content of their inputs changes.

The trial and analysis scripts in the following table are run by hand on a build, and no make target or CI step runs
them. Each ran at the commit or on the layouts that its record names; none was run on the layouts of relayout-1.

| Script | Record | Ran on |
|---|---|---|
| `scripts/gate_lag_trial.tcl` | `runs/clock_flow_1.rst` | top-route-9 and top-route-10 |
| `scripts/liberty_slew_trial.sh` | `runs/liberty_slew_trial_1.txt` | top-route-12, flow commit e605e2e |
| `scripts/run_backend_trial.sh` | `runs/band_route_trial.rst` | the partition trial layouts of that record |
| `scripts/sram_lead.sh` | `runs/sram_lead_2.txt` | band-route-10 and top-route-11, commit a94f386 |
| `scripts/liberty_revision.tcl` | `runs/liberty_revision.rst` | band-route-3 and band-signoff-5 |
| `scripts/hierarchy_stat.sh` | `runs/band_size_1.txt`, `runs/top_size_1.txt` | commit ff444ea |
| `scripts/run_excerpt.sh` | `runs/top_place_6.txt`, `runs/band_place_5.txt` | commit a73b7b0 |
| `scripts/lef_macro.py` | none | reads one LEF macro's size, pins and obstructions |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; generated constant packages come from `tools/`. |
| `model/` | The SystemVerilog reference model. |
| `tb/` | The top-level testbench `liard_csm_tb`, unit benches in `tb/unit/`, and a clock-gate model for the project's own simulations. |
| `tests/cases/` | NR SSB test waveforms written by `tools/gen_test_signals.py`. |
| `constraints/` | SDC by level and mode (`func`, `shift`). |
| `flow/` | Kit setup and the Tcl stages of the flow. |
| `signoff/` | Sign-off configurations, the locked limits of both levels and the pending list. |
| `designs/` | The partition's design description (`design.json` is the top's). |
| `scripts/` | CI, lint, unit-bench, flow, floorplan and project checks. |
| `runs/` | The table of runs, their records, layout pictures and report excerpts. |
| `doc/` | The specification. |
