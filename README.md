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

The table below holds the specification's targets against what has been measured. Every figure is from relayout-4
(`runs/relayout_4.rst`) unless another run is named: both levels laid out from synthesis in a fresh clone with an empty
build folder, the partition by `make csm_band-abstract` with the RTL of commit 24d01e0, the top by
`make liard_csm-abstract` at commit 8edcd70, and the top's setup, finish and abstract stages run again with the step of
commit dc9770f, which routes a detoured port net again. Partition figures are from sign-off run band-signoff-16 on
layout band-route-16, top figures from top-signoff-21 on top-route-19, and project-check figures from
`scripts/project_checks.sh` on both (project-checks-18 at commit dc9770f, `runs/project_checks_18.txt`). Timing is
sign-off's: slow corner with maximum RC for setup and fast corner with minimum RC for hold, 5% OCV, 0.26 ns setup
uncertainty, propagated clocks. Bench figures are from the workload run of `liard_csm_tb`. Nothing here is signed off:
see Status.

| Target | Specification | Measured | Where |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C | 115.2 MHz (8.68 ns) | partition setup +0.347 ns, hold +0.089 ns; top setup +0.406 ns, hold +0.085 ns with the partition's views, every corner and both modes met. Flat across the levels with the installed kit's newer cell Liberty: setup +0.016 ns at slow, hold +0.064 ns at fast, partition boundaries at least +1.346 ns setup and +0.064 ns hold | band-signoff-16, top-signoff-21, `scripts/flat_timing.sh` in `runs/flat_timing_14.txt` |
| Setup and hold uncertainty | 0.26 ns, 50 ps | in both levels' SDC; sign-off's sdc check passes | band-signoff-16, top-signoff-21 |
| APB clock | 50 MHz, asynchronous | pclk paths met; crossings listed and passing | top-signoff-21 |
| Modes | functional and scan shift at 25 MHz | both modes timed at three corners at both levels | band-signoff-16, top-signoff-21 |
| Full scan, clock gating | every register scanned | every register a scan flop; 4 chains per partition and 4 at the top (20 in all), each flushed end to end in the final netlists that sign-off read, after both scripts' self-tests found their planted faults; clock gates as wrapper cells | project-checks-18 (`scripts/scan_flush.sh`, `scripts/reset_sim.sh`) |
| Port budgets | 3.5 ns band in, 3.9 ns gain out, 10 ns APB | in the SDC; met | band-signoff-16, top-signoff-21 |
| Slot cycles (FIGURE slot_cycles) | at most 60 | 48 | bench workload run, band-signoff-16 |
| Gain latency (FIGURE gain_latency) | at most 12 clocks | 10 | bench workload run, band-signoff-16 |
| Partition utilization | 52% at RTL freeze | 51.59% after placement with the synthesis of commit 8b7e7f9 (placed cells and SRAMs over a 1,813.44 x 1,270.08 um core, band-route-5), 55.49% at sign-off after the tree and repair | band-route-5, band-signoff-16 |
| Channels between partitions | at most 30 um | 20.16 um | `scripts/check_channels.sh`, project-checks-18 |
| Outline | about 4.5 to 1; die area at most 2,371,000 um2 (partition) and 12,365,000 um2 (top) | partition 1,833.60 x 1,292.76 um (2,370,400 um2), top 7,485.12 x 1,651.86 um (4.53 to 1, 12,364,370 um2); sign-off's goals pass at both levels | band-signoff-16, top-signoff-21 |
| Top clock port skew | 0.5 ns (sign-off's clocks check) | 0.256 ns, clock skew 0.667 ns, mean latency 5.528 ns | top-signoff-21 |
| Clock arrival, partition against top registers | within 150 ps | slow -0.101 to +0.032 ns, fast +0.051 to +0.109 ns | `scripts/clock_interfaces.py`, project-checks-18 |
| SRAM clock lead (plan) | about 0.7 ns | partition 0.527 to 0.683 ns, strip 0.462 and 0.640 ns, routed, slow corner; each inside the window that its routed paths allow, at least 0.097 ns above the lower edge; not measured on relayout-2 or relayout-3 | sram-lead-2 on band-route-10, top-route-11 |
| Layers | Metal1 to TopMetal2, TopMetal2 power only | signals end at TopMetal1 | band-signoff-16 routing |
| Cells | planned size by unit in the specification; limits 36,000 (partition) and 74,000 (top) | 66,530 placed per partition (50,471 logic cells); 49,365 at the top (36,983 logic cells); sign-off's size check passes at both levels | band-signoff-16, top-signoff-21 |
| Static IR drop | 3% per rail (1.5% per level) | partition 0.067%, top 0.172% | band-signoff-16, top-signoff-21 |
| Grid current density | within the technology LEF's DC limits | partition worst 0.178 of the limit, top 0.285 (both Metal1) | `scripts/current_density.py`, project-checks-18 |
| Pre-route RC against extraction | within 10% on 90% of nets over 100 um | not met after three attempts. The placement estimate with fitted layer RC, which the project check judges, puts R within 10% on 17.8% and 11.2% of the nets and C on 46.0% and 35.6% (partition, top). The guide estimate that the grt stage times with put R on 76.7% and 76.3%, C on 60.9% and 51.0% (rc-estimate-2, on band-route-10 and top-route-11) | `scripts/rc_correlation.sh`, project-checks-18; `scripts/rc_correlation.sh --guides` (`runs/rc_estimate_2.txt`) |
| WNS drift to sign-off | within each stage's margin | passes at both levels: every judged stage within its margin or pessimistic (global route after repair +0.048 and +0.222 ns against sign-off's +0.347 and +0.406 ns) | `scripts/wns_drift.py`, project-checks-18 |
| Antennas across partition edges | kit's antenna rules | top: no marker with the stricter deck; passes | `scripts/strict_antenna.sh` on top-signoff-21's GDS, project-checks-18 |
| Power | | partition 57.87 mW, top 272.25 mW on the workload | band-signoff-16, top-signoff-21 |
| Coverage | at least 90% of lines and branches | partition bench 98.49% of lines, 96.96% of branches; top 98.54% and 97.31% | band-signoff-16, top-signoff-21 |
| Bench time | all runs under 40 s together (sign-off's aim) | nine partition runs 69 s, twelve top runs 173 s as sign-off timed them, each beside another job; not met | sign-off's bench check, band-signoff-16, top-signoff-21 |
| DRC, LVS | clean | both levels clean with the kit's KLayout decks; the top's run leaves out the kit's extra rules, which the partition's run keeps | band-signoff-16, top-signoff-21 |
| Electrical rules | slew, capacitance and fanout limits | both levels pass; top-signoff-20 on the first top layout failed on one detoured port net, mended by the top's step | band-signoff-16, top-signoff-20, top-signoff-21 |

## Status

The design is not signed off. band-signoff-16 is SIGNOFF OPEN on the mutants check alone, a tool row, and
top-signoff-21 is SIGNOFF OPEN on the levels check alone, which follows the partition's verdict. Every other check of
sign-off passes at both levels. `signoff run --release` was not run, since neither level gives SIGNOFF PASS. Release
1.0 is commit e70b3ca (tag `v1.0`, `runs/release_1_0.rst`); the RTL and flow have changed since. Every run is listed
with its commit in `runs/runs.rst`.

The results of relayout-4 are given in the following table.

| Item | Result |
|---|---|
| Partition sign-off, band-signoff-16 | SIGNOFF OPEN: 28 passed; open: mutants (25 of 30, tool row) |
| Top sign-off, top-signoff-20 on top-route-17 | stopped after the electrical check failed on apb_pwdata[8] (727 fF against 600 fF, routed over 5,810 um); the checks before it passed |
| Top sign-off, top-signoff-21 on top-route-19 | SIGNOFF OPEN: 29 passed; open: levels; port skew 0.256 ns against 0.5 |
| Project checks, project-checks-18 | 13 of 15; rc_correlation fails at both levels; flat timing (setup +0.016 ns, hold +0.064 ns), and the scan flush and reset simulation of both final netlists after their self-tests, pass |
| `make handoff-check`, handoff-check-7 | self-test catches every planted fault; LEF, GDS and SDC pass at both levels; the partition's fast Liberty view is within 0.030 ns and its slow view misses by 0.003 ns at cfg_req setup; the top's miss at 464 port checks at slow and 177 at fast |
| CI | `.ci/run` with an empty HOME in fresh clones: 18 of 18 steps at commit ce98b0d (2,078 s, beside the partition's flow) and at commit 17cb715 (2,305 s, beside the project checks for its first 9 minutes); later commits change only documents and the default run names of `scripts/integration_tables.py` |

### Done

- The specification in `doc/`, the interface datasheet, the integration notes, the review table, the reference model,
  the test-signal generator, all RTL of both levels, the top-level testbench (twelve runs, all passing) and thirteen unit
  benches, one of them the top-level bench's crowd round at all 64 NCO phases.
- Timings that collide in every burst are served in turn at every SSB index, each at least once in every N bursts for
  any N. Only a served group's own peaks (NID2 and rank in the window) count as served, so a timing within 4 samples of
  a shared capture that it cannot join, or of two timings that cannot share one, is served too. The turns run (two
  timings at each of 8 indices, three at each of 4), the beside run (three timings at one index whose outer two are 7
  and 5 samples apart, at 20 LSB per RE and on partition 1 at PSS_THRESHOLD 24), the chain run (four timings at one
  index, the middle of the first three within 4 samples of both others, at 25 LSB per RE and PSS_THRESHOLD 19 and 22)
  and the SSS unit bench (up to nine at one index, 18 scenes of three beside a shared capture, 32 scenes of a chain of
  four) pass. The chain run and scenes fail on the RTL of 3b1bd47 (chain-tests-1), the beside run and scenes on that of
  7d186fe (beside-tests-1), the turns run on that of 72b4b46 (turns-tests-1).
- The reference model has the design's integer SSS path, and every SS-RSRP must equal it; the bound of 0.05 dB to
  double precision is derived from the specified roundings (sss-bitexact-1). The bench's expected cells follow the
  detection window chain, which models the intake's turns.
- Constraints by mode for both levels, the kit setup, and the flow from synthesis to GDS as make stages: synthesis,
  floorplan, scan, power grid, placement, clock tree, global route timed with an RC estimate from its own guides,
  detailed route, ECO on the routed database, hold repair on extraction at sign-off's corners, setup rounds on the
  routed database until its extraction meets timing, at the top a step after them for port skew and detoured nets,
  finish (fill, GDS and SPEF) and the abstract (LEF, one Liberty view per corner written in its own session, clock
  latency).
- Both levels built and run through sign-off from a fresh clone with an empty build folder on a replaced machine
  (relayout-4), and the release before (release-1-0).
- Flow timing against sign-off: sign-off times cells with the flow platform's Liberty revision 0.1.3, the flow and the
  project's scripts with the installed kit's revision 0.1.4, whose cells are 1 to 3% slower
  (`runs/liberty_revision.rst`), so sign-off reads every slack at least as large as the flow does.
- The project checks of `doc/project_checks.rst`, each seen to fail on a planted fault, among them the scan flush and
  four-state reset simulation of both final netlists, run by `make signoff`.
- The hand-off views of both levels and the integration notes (`doc/integration.rst`), with their tables generated from
  relayout-4 by `scripts/integration_tables.py`.

### Open

Each item stands with its figure in `signoff/pending`, where the sign-off command or a project check judges it.
- Partition mutants: 25 of 30 caught in band-signoff-16, against 26 (85%). This is a tool row: sign-off proves each
  survivor on the whole partition under a fixed 20 s CPU limit. The proof does not end on two mutants that change no
  output, and it did not end on a third, input_power's square_tag[0], in band-signoff-13 to band-signoff-16 or the
  release run, though it did on an earlier machine. `scripts/mutant_proofs.py` proves all three equivalent on their own
  modules (project-checks-18). The cell table's two `csm_maf` survivors cannot reach a partition output within the
  specification. The top's levels check stays open while the partition's run is open.
- Pre-route RC against extraction (`scripts/rc_correlation.sh`) fails at both levels after three attempts, each with
  its best share of nets within 10% (partition, then top): the placement estimate with layer RC fitted on the
  partition, R 17.8% and 11.2%, C 46.0% and 35.6% (project-checks-18); the global route's estimate, R 20.0% and 23.9%,
  C 39.9% and 36.4% (`runs/rc_bound_1.rst`); the estimate from the global route's guides, R 76.7% and 76.3%, C 60.9%
  and 51.0% (rc-estimate-2). The placement estimate follows a Steiner tree while the routed net detours and changes
  layers, and extracted C follows each wire's neighbours.
- CI took 2,305 s at commit 17cb715, against the 20-minute aim. The unit benches and the top-level bench grew with the
  chain scenes and run.
- The top's Liberty views differ from the flat top by more than the 0.030 ns bound at 464 port checks at the slow corner
  and 177 at the fast corner, up to 0.138 ns in setup and 0.288 ns in hold per port group, both on the APB ports
  (handoff-check-7). The views' scalar arcs are characterised at an ideal edge on each port; a view written at the
  hand-off SDC's port slews still missed at 131 checks (liberty-slew-trial-1). The integration notes tell the chip to
  time the top flat. The partition's slow view misses the bound by 0.003 ns at cfg_req setup; its fast view meets it.
- Bench time: the twelve top runs took 173 s as sign-off timed them, beside another job, over the 40 s aim. They
  simulate about 3,666,000 cycles; the turns run takes 1,284,000, the chain run 372,000 and the beside run 286,000.
- Partition utilization is 55.49% at sign-off with every register kept apart, above the 52% that the outline was sized
  for. The partition holds about 50,500 logic cells against the 18,000 estimate (the kit has no full-adder cell and
  every flop has a reset pin).
- The top's step after the setup rounds (`flow/liard_csm_setup_eco.tcl`) is the top's own: the far-sink clock buffers
  behind late port registers and the stacked input buffers that it takes out come from the tree and eco stages, which
  the partition shares. It now measures port skew against sign-off's reference, and read 0.258 ns where sign-off read
  0.256 ns; it removed no buffer on relayout-4. It takes a stacked buffer out only where a port net detours (one of the
  31 that the eco stage added); folding either rule into the shared stages would lay out both levels again.
- The top's clock skew reads 0.667 ns in top-signoff-21 and was not traced.
- The SRAM clock leads were last derived on band-route-10 and top-route-11 (sram-lead-2), not on relayout-2 to
  relayout-4.
- The turn rule is not simulated across the 14-bit timer's wrap within one SSB index, a served timing that moves by
  more than 4 samples between bursts counts as a new timing, and a served peak that changes rank between bursts, when
  another peak of its NID2 passes it, is not known as served and takes the turn of its timing. The SSS unit bench fails 8 checks of its hypothesis A
  and B windows when built at NUM_HYP = 5, whose expected captures were written for one hypothesis; the design is built
  at NUM_HYP = 1.
- At 4 of the 64 NCO phases of crowd_phases a runner-up peak 3 samples ahead of the crowd takes the capture in its turn,
  as the rule gives, and the crowd's two other cells wait for the next burst.

## RTL freeze

The RTL is frozen at commit a73b7b0. Changes since then each have a reason from a report, a review or a failing test,
and coverage (at least 90% of lines and branches) runs in CI. They are listed in the following table.

| Commits | Change | Record |
|---|---|---|
| d45d2d5 | The loop slice takes the burst power's sign bit as 0 | top-signoff-1 |
| fb7bfaa | `csm_maf`'s data stages are clock-gated | maf-gating-1 |
| 848cd0c, 4d35ada, 23fd8ed | WC fields clear only under their own byte strobes, a STATUS clear keeps an error of its clock, a clamp to a zero limit writes 0 | rtl-mends-1 |
| c37765b, 2bef690, 0e3d442, 3fba434, 63cf857 | Timings that collide in every burst are served in turn, now from a served timing at each SSB index | rtl-mends-1, turns-tests-1 |
| 3fba434 | history_ctrl's window energy sum is split at bit 16 | relayout-2 |
| 4ae2959 | The served state of each SSB index holds the served group's latest timing and span, so a timing beside a shared capture is served in turn | beside-tests-1 |
| 24d01e0 | The served state also holds the served group's peaks, and the PSS detector sends each peak's rank, so a timing beside the served group that was not in its capture keeps its turn | chain-tests-1 |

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
| `make csm_band-finish` | The partition from RTL to GDS (3,983 s on 8 threads to its abstract in relayout-4, beside the bench and a CI run; the top another 4,294 s from its synthesis to its abstract, beside the partition's sign-off, and 1,230 s for its setup, finish and abstract stages run again with the step of commit dc9770f). |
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
them. Each ran at the commit or on the layouts that its record names; none was run on the layouts of relayout-4.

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
