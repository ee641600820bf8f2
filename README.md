# Liard-CSM

Liard-CSM is the downlink cell-search and pilot-power measurement engine of a DAS remote-unit chip, on IHP SG13G2 at
115.2 MHz. Four identical `csm_band` partitions each take one operator band as 12-bit I/Q at 30.72 Msps, mix the SSB
raster point to DC, decimate to 1.92 Msps, detect the NR PSS and SSS, and accumulate SS-RSRP and wideband RSSI per cell and
SSB index. The `liard_csm` top forms each carrier's load, runs the per-carrier level-control loop that drives the transmit
combiner's gain words, queues the partitions' reports, and is controlled over APB4.

![Routed top level: four partitions in a row, the strip with its SRAMs and loop slices (purple) below](runs/liard_csm_final.png)

The specification is in [doc/](doc/index.rst): [the specification](doc/specification.rst), [the interface
datasheet](doc/interface.rst), [the design review](doc/design_review.rst), [the reference model](doc/model.rst) and [the
project checks](doc/project_checks.rst).

## Targets and results

The table below holds the specification's targets against what has been measured. Partition figures are from sign-off
run band-signoff-9 on the partition of run band-route-8, top figures from sign-off run top-signoff-12 on run
top-route-8. Both layouts were built from commit 874e3b6 with an empty build folder (RTL of commit d45d2d5) and signed
off at commit d6d8677 (rebuild-2, `runs/rebuild_2.rst`); every figure equals that of the earlier runs band-signoff-8 and
top-signoff-10. Project-check figures are from `scripts/project_checks.sh` on those two sign-off runs
(`runs/project_checks_11.txt`).
Timing is sign-off's:
slow corner with maximum RC for setup and fast corner with minimum RC for hold, 5% OCV, 0.26 ns setup uncertainty,
propagated clocks. Bench figures are from the workload run of `liard_csm_tb`. Nothing here is signed off: see Status.

| Target | Specification | Measured | Where |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C | 115.2 MHz (8.68 ns) | partition setup +0.306 ns, hold +0.066 ns; top setup +0.652 ns, hold +0.086 ns with the partition's views, every corner and both modes met. Flat across the levels with the installed kit's newer cell Liberty: setup +0.037 ns at slow, hold +0.056 ns at fast, partition boundaries at least +0.807 ns setup and +0.101 ns hold | band-signoff-9, top-signoff-12, `scripts/flat_timing.sh` in `runs/flat_timing_7.txt` |
| Setup and hold uncertainty | 0.26 ns, 50 ps | in both levels' SDC; sign-off's sdc check passes | band-signoff-9, top-signoff-12 |
| APB clock | 50 MHz, asynchronous | pclk paths met; crossings listed and passing | top-signoff-12 |
| Modes | functional and scan shift at 25 MHz | both modes timed at three corners at both levels | band-signoff-9, top-signoff-12 |
| Full scan, clock gating | every register scanned | every register a scan flop; 4 chains per partition and 4 at the top (20 in all), flushed end to end; clock gates as wrapper cells | `make gate-sims` |
| Port budgets | 3.5 ns band in, 3.9 ns gain out, 10 ns APB | in the SDC; met | band-signoff-9, top-signoff-12 |
| Slot cycles (FIGURE slot_cycles) | at most 60 | 48 | bench workload run, band-signoff-9 |
| Gain latency (FIGURE gain_latency) | at most 12 clocks | 10 | bench workload run, band-signoff-9 |
| Partition utilization | 52% at RTL freeze | 51.59% after placement (placed cells and SRAMs over a 1,813.44 x 1,270.08 um core, band-route-5), 53.94% at sign-off after the tree and repair | band-route-5, band-signoff-9 |
| Channels between partitions | at most 30 um | 20.16 um | `scripts/check_channels.sh` |
| Outline | about 4.5 to 1 | 7,485.12 x 1,651.86 um (4.53 to 1), 12,364,370 um2 | top-route-8 |
| Top clock port skew | 0.5 ns (sign-off's clocks check) | 0.340 ns, clock skew 0.653 ns, mean latency 5.307 ns | top-signoff-12 |
| Clock arrival, partition against top registers | within 150 ps | slow -0.091 to -0.003 ns, fast +0.046 to +0.111 ns (top-route-6 before the step that sets both corners: +0.154 ns at fast, failed) | `scripts/clock_interfaces.py` on top-route-8 |
| SRAM clock lead (plan) | about 0.7 ns | partition 0.505 to 0.544 ns, strip 0.661 and 0.675 ns, routed, slow corner | band-route-8, top-route-8 |
| Layers | Metal1 to TopMetal2, TopMetal2 power only | signals end at TopMetal1 | band-signoff-9 routing |
| Cells | about 82,000 placed; 18,000 per partition, 10,000 top | 64,246 placed per partition (48,764 logic cells); 48,895 at the top (36,918 logic cells) | band-signoff-9, top-signoff-12 |
| Static IR drop | 3% per rail (1.5% per level) | partition 0.091%, top 0.149% | band-signoff-9, top-signoff-12 |
| Grid current density | within the technology LEF's DC limits | partition worst 0.133 of the limit, top 0.189 (both Metal1) | `scripts/current_density.py` |
| Pre-route RC against extraction | within 10% on 90% of nets over 100 um | partition R within 10% on 15.9%, C on 43.5% of 6,387 nets; top R on 10.8%, C on 36.7% of 6,339 nets: not met. The global route's estimate does no better (C 39.9% and 36.4%), and fitted layer values on the true routed lengths put only 48.3% and 39.2% of nets within 10% in C | `scripts/rc_correlation.sh`, rc-bound-1 (`runs/rc_bound_1.rst`) |
| WNS drift to sign-off | within each stage's margin | partition: placement -0.083 ns (margin 0.35), tree -0.095 ns (0.30), global route after repair pessimistic; top: placement -0.234 ns, tree and global route pessimistic | `scripts/wns_drift.py` |
| Antennas across partition edges | kit's antenna rules | top: 4 markers on TopMetal1 and TopMetal2 at (49.98, 318 to 321) um, inside u_band0, at a cumulative ratio of 200.4 against 200; none over the 220 allowed | `scripts/strict_antenna.sh` on top-signoff-12's GDS |
| Power | | partition 57.10 mW, top 273.24 mW on the workload | band-signoff-9, top-signoff-12 |
| Coverage | at least 90% of lines and branches | partition bench 98.58% of lines, 97.07% of branches; top 98.54% and 97.31% | band-signoff-9, top-signoff-12 |
| DRC, LVS | clean | both levels clean with the kit's KLayout decks; the top's run leaves out the kit's extra rules, which the partition's run keeps | band-signoff-9, top-signoff-12 |

## Status

The figures of this section come from the runs in `runs/runs.rst`, each with its commit.

Done:
- The specification in `doc/`, the interface datasheet, the review table, the reference model, the test-signal
  generator, all RTL of both levels, the top-level testbench (nine runs, all passing) and ten unit benches.
- Constraints by mode for both levels, the kit setup, and the flow from synthesis to GDS as make stages: synthesis,
  floorplan, scan, power grid, placement, clock tree, global route, detailed route, ECO on the routed database, hold
  repair on extraction at sign-off's corners, setup rounds on the routed database until its extraction meets timing
  (with the top's own step after them, which sizes weak clock repeaters and sets the partition feeds at both
  corners), finish (fill, GDS and SPEF) and the abstract (LEF, one Liberty view per corner written in its own session,
  clock latency).
- Both levels rebuilt on a replaced machine from commit 874e3b6 with an empty build folder (band-route-8, top-route-8,
  `runs/rebuild_2.rst`), as they were before from commit b5e1675 (`runs/rebuild_1.rst`): every stage summary and
  sign-off figure equals the earlier runs. Both routed to GDS at the 52% partition outline with no router violation.
- The partition's sign-off (band-signoff-9) passes 27 checks, rtl, DRC and LVS among them; only mutants is open, on a
  tool row. The top's sign-off (top-signoff-12) passes 28 checks; size and levels are open. Both ran in the workspace
  at commit d6d8677, so the lock check passes in both. `make handoff` wrote the views of both levels from top-route-7's
  build (top-signoff-11) and was not run again on this machine.
- Flat timing across the levels passes at both corners in both modes (`runs/flat_timing_7.txt`).
- Flow timing against sign-off: sign-off times cells with the flow platform's Liberty revision 0.1.3, the flow and the
  project's scripts with the installed kit's revision 0.1.4, whose cells are 1 to 3% slower
  (`runs/liberty_revision.rst`). The flow keeps the kit's revision, so sign-off reads every slack at least as large as
  the flow does.
- The project checks of `doc/project_checks.rst`, each seen to fail on a planted fault: 9 of 11 pass on band-signoff-9
  and top-signoff-12 (`runs/project_checks_11.txt`); only rc_correlation fails, at both levels. The mutant proofs run
  in CI too. Coverage is in CI. CI runs the test command in three lanes side by side; `.ci/run` with an empty HOME in
  a fresh clone of commit 97ef417 passed 18 of 18 steps in 810 s (later commits change only the README).

Open, each with its figure in `signoff/pending` where the sign-off command judges it:
- Partition mutants: 24 of 30 caught with the bench of commit b999c25 (band-mutants-7, band-signoff-8, band-signoff-9) and with that of c4a1f24
  (band-mutants-8), against 26. This
  row is a tool row: sign-off's proof of each survivor runs on the whole partition under a 20 s CPU limit and does not
  end, so three mutants that change no output stay survivors. `scripts/mutant_proofs.py` stands in and proves all three
  equivalent on their own modules, two of them with lemmas (mutant-proofs-2, `runs/mutant_proofs_2.rst`): 24 of the 27
  others are caught (88.9%). The three replacements that sign-off would draw were not drawn or run. The other three
  survivors cannot reach a partition output within the specification; the reasons are in `signoff/pending` and in the
  specification's list of the bench's limits. The top's levels check stays open while the partition's run is open.
- The testbench's nine runs simulate 1,372,000 clocks and took 61 s as sign-off's partition bench check timed them
  on the bench of commit c4a1f24 (band-mutants-8), against the 40 s aim. The runs before that commit simulated
  1,424,000 clocks and took 67 s and 64 s in band-signoff-9 and top-signoff-12; on the machine before this one they took
  99 s and 88 s. About 22,900 clocks simulate per second, set by the design's evaluation, and queue_full alone needs
  634,000 clocks: its 122 filling bursts take 468,480 clocks at the full strobe rate, and the rounds that must fall in
  one burst another 125,000 (specification, testbench section). No way was found to meet the aim without dropping
  checks. Gate-level simulation of the nine runs passes at both levels with the bench of commit 64b5874 (sign-off's
  gatesim check on band-route-8 and top-route-8).
- SS-RSRP of a later member of a shared capture: the model computes SS-RSRP in double precision, and the design's
  FFT, ramps and cancellation each round as specified. For the weakest of four members the errors spread with a
  standard deviation of 0.011 dB over the NCO phase, up to 0.032 dB, so the bench's 0.02 dB bound holds only at the
  phases that the runs play; a bit-exact model of the SSS path was not written. The bench's expected cells for a round
  group the peaks alone and do not follow the detection window chain, so a round in which a window boundary falls inside
  a cluster of cells (6 of 64 trial phases of the crowd round) is scored wrongly, though design and model agree there
  (sss-rounding-1, `runs/sss_rounding_1.rst`).
- Top: its size, 36,918 cells against 30,000.
- The top's own step after the setup rounds stands in for fixes in the shared tree, eco and hold stages: their wire
  repeaters are still sg13g2_buf_2, and they set the partition feeds at the slow corner only. Changing those stages
  rebuilds the partition too.
- Pre-route RC against extraction (`scripts/rc_correlation.sh`) fails at both levels, before and after the layer RC fit
  (`runs/layer_rc_fit.rst`). rc-bound-1 (`runs/rc_bound_1.rst`, commit 4a55304) shows that no estimate with one
  capacitance per um for each layer can meet it on these layouts: with the true routed lengths the best fit puts 48.3%
  of the partition's nets and 39.2% of the top's within 10% in C, since extracted C follows each wire's neighbours.
- Partition utilization is 53.94% at sign-off with every register kept apart, above the 52% that the outline was sized
  for; after placement it is 51.59%.
- The partition's SRAM pins lead the registers by 0.505 to 0.544 ns after routing, short of the plan's 0.7 ns.
- Area: the partition holds about 48,800 logic cells against the 18,000 estimate (the kit has no full-adder cell and
  every flop has a reset pin).
- The rebuild was compared with the earlier runs by reports and sign-off figures only, since their files were lost. The
  repeat of top-route-7's last stages gave a byte-identical netlist and Liberty views; GDS and SPEF files carry the
  date they were written and were not compared byte for byte.

## RTL freeze

The RTL is frozen at commit a73b7b0. One change was made after it, with its reason from a report: commit d45d2d5 makes
the loop slice take the burst power's sign bit as 0, since top-signoff-1's constrained check found the slices'
close_power[23] fed by a constant partition pin. From here on an RTL change needs a reason from a report, a review or a
failing test, and coverage (at least 90% of lines and branches) runs in CI.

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
| `make csm_band-finish` | The partition from RTL to GDS (2,816 s on 8 threads in band-route-8; the top took another 3,248 s). |
| `make liard_csm-finish` | The partition, its abstract, then the top to GDS. |
| `make signoff` | Both levels to GDS, the sign-off command on each level, then `scripts/project_checks.sh`. |
| `make handoff` | The hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and SDC. |
| `make bench` | The top-level testbench's runs in Verilator. |
| `make unit-tests` | The unit benches under `tb/unit/`. |
| `make gate-sims` | Scan flush and four-state reset simulation of both placed netlists, each first seen to fail on a planted fault. |
| `python3 tools/gen_test_signals.py` | Regenerates the test waveforms in `tests/cases/`. |

Stages write checkpoints under `build/<level>/` and rerun only when the content of their inputs changes.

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
