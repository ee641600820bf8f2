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

The table below holds the specification's targets against what has been measured. Partition figures are from sign-off
run band-signoff-11 on the partition of run band-route-10; top figures are from sign-off run top-signoff-14 on run
top-route-11. Both were built with one clock flow for both levels (commits 9cdc0c2, 3ad0c77, 3b6f1f3; clock-flow-1,
`runs/clock_flow_1.rst`) on the RTL of commit fb7bfaa, and signed off at commits 3d10afd and 85f135c. Project-check
figures are from `scripts/project_checks.sh` on those two sign-off runs (`runs/project_checks_13.txt`).
Timing is sign-off's:
slow corner with maximum RC for setup and fast corner with minimum RC for hold, 5% OCV, 0.26 ns setup uncertainty,
propagated clocks. Bench figures are from the workload run of `liard_csm_tb`. Nothing here is signed off: see Status.

| Target | Specification | Measured | Where |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C | 115.2 MHz (8.68 ns) | partition setup +0.504 ns, hold +0.067 ns; top setup +0.504 ns, hold +0.093 ns with the partition's views, every corner and both modes met. Flat across the levels with the installed kit's newer cell Liberty: setup +0.147 ns at slow, hold +0.054 ns at fast, partition boundaries at least +1.317 ns setup and +0.058 ns hold | band-signoff-11, top-signoff-14, `scripts/flat_timing.sh` in `runs/flat_timing_9.txt` |
| Setup and hold uncertainty | 0.26 ns, 50 ps | in both levels' SDC; sign-off's sdc check passes | band-signoff-11, top-signoff-14 |
| APB clock | 50 MHz, asynchronous | pclk paths met; crossings listed and passing | top-signoff-14 |
| Modes | functional and scan shift at 25 MHz | both modes timed at three corners at both levels | band-signoff-11, top-signoff-14 |
| Full scan, clock gating | every register scanned | every register a scan flop; 4 chains per partition and 4 at the top (20 in all), flushed end to end; clock gates as wrapper cells | `make gate-sims` |
| Port budgets | 3.5 ns band in, 3.9 ns gain out, 10 ns APB | in the SDC; met | band-signoff-11, top-signoff-14 |
| Slot cycles (FIGURE slot_cycles) | at most 60 | 48 | bench workload run, band-signoff-11 |
| Gain latency (FIGURE gain_latency) | at most 12 clocks | 10 | bench workload run, band-signoff-11 |
| Partition utilization | 52% at RTL freeze | 51.59% after placement (placed cells and SRAMs over a 1,813.44 x 1,270.08 um core, band-route-5), 53.90% at sign-off after the tree and repair | band-route-5, band-signoff-11 |
| Channels between partitions | at most 30 um | 20.16 um | `scripts/check_channels.sh` |
| Outline | about 4.5 to 1; die area at most 2,371,000 um2 (partition) and 12,365,000 um2 (top) | partition 1,833.60 x 1,292.76 um (2,370,400 um2), top 7,485.12 x 1,651.86 um (4.53 to 1, 12,364,370 um2); sign-off's goals pass at both levels | band-signoff-11, top-signoff-14 |
| Top clock port skew | 0.5 ns (sign-off's clocks check) | 0.482 ns (0.261 ns in top-signoff-13), clock skew 0.869 ns, mean latency 5.786 ns | top-signoff-14 |
| Clock arrival, partition against top registers | within 150 ps | slow -0.087 to +0.055 ns, fast +0.026 to +0.102 ns, set at both corners by the shared eco and hold stages | `scripts/clock_interfaces.py` on top-route-11 |
| SRAM clock lead (plan) | about 0.7 ns | partition 0.527 to 0.683 ns, strip 0.462 and 0.640 ns, routed, slow corner; each inside the window that its routed paths allow, at least 0.097 ns above the lower edge | sram-lead-2 on band-route-10, top-route-11 |
| Layers | Metal1 to TopMetal2, TopMetal2 power only | signals end at TopMetal1 | band-signoff-11 routing |
| Cells | planned size by unit in the specification; limits 36,000 (partition) and 74,000 (top) | 64,159 placed per partition (48,591 logic cells; 54,455 in a synthesis with the hierarchy kept); 49,490 at the top (36,903 logic cells; 39,733 with the hierarchy kept); sign-off's size check passes at both levels | band-signoff-11, top-signoff-14, `runs/band_size_1.txt`, `runs/top_size_1.txt` |
| Static IR drop | 3% per rail (1.5% per level) | partition 0.082%, top 0.119% | band-signoff-11, top-signoff-14 |
| Grid current density | within the technology LEF's DC limits | partition worst 0.151 of the limit, top 0.275 (both Metal1) | `scripts/current_density.py` on band-signoff-11, top-signoff-14 |
| Pre-route RC against extraction | within 10% on 90% of nets over 100 um | not met after three attempts. The guide estimate that the grt stage times with puts R within 10% on 76.7% and C on 60.9% of the partition's 7,100 nets, R on 76.3% and C on 51.0% of the top's 7,464 (rc-estimate-2; fitted on band-route-9 only). The placement estimate with fitted layer RC, which the project check judges, R 16.3% and 10.7%, C 44.8% and 36.5% | `scripts/rc_correlation.sh --guides` (`runs/rc_estimate_2.txt`) and `scripts/rc_correlation.sh` on band-signoff-11, top-signoff-14 |
| WNS drift to sign-off | within each stage's margin | passes at both levels: every judged stage within its margin or pessimistic (global route after repair +0.116 and +0.091 ns against sign-off's +0.504 ns) | `scripts/wns_drift.py` on band-route-10, top-route-11 |
| Antennas across partition edges | kit's antenna rules | top: no marker with the stricter deck | `scripts/strict_antenna.sh` on top-signoff-14's GDS |
| Power | | partition 56.03 mW, top 265.01 mW on the workload | band-signoff-11, top-signoff-14 |
| Coverage | at least 90% of lines and branches | partition bench 98.58% of lines, 97.07% of branches; top 98.54% and 97.31% | band-signoff-11, top-signoff-14 |
| Bench time | nine runs under 40 s together | 39.3 s (partition, band-mutants-11, with the bit-exact SSS bench), 38.2 s (top-signoff-14) | sign-off's bench check |
| DRC, LVS | clean | both levels clean with the kit's KLayout decks; the top's run leaves out the kit's extra rules, which the partition's run keeps | band-signoff-11, top-signoff-14 |
| Electrical rules | slew, capacitance and fanout limits | partition passes; top fails on one pin, the apb_prdata[25] output buffer, 759.4 fF and 4.752 ns at slow against 300 fF and 2.507 ns | band-signoff-11, top-signoff-14 |

## Status

The figures of this section come from the runs in `runs/runs.rst`, each with its commit. Neither level is signed off:
band-signoff-11 is SIGNOFF OPEN on the mutants tool row alone, and top-signoff-14 is SIGNOFF FAIL on one electrical pin
and OPEN on levels, which follows the partition's verdict.

Done:
- The specification in `doc/`, the interface datasheet, the integration notes, the review table, the reference model,
  the test-signal generator, all RTL of both levels, the top-level testbench (nine runs, all passing) and twelve unit
  benches, one of them the top-level bench's crowd round at all 64 NCO phases.
- The reference model has the design's integer SSS path, and every SS-RSRP must equal it; the bound of 0.05 dB to
  double precision is derived from the specified roundings. The bench's expected cells follow the detection window
  chain. queue_full plays the crowd round again at the phase that once read PCI 915 0.032 dB below double precision,
  and the crowd round passes at all 64 phases (sss-bitexact-1, `runs/sss_bitexact_1.rst`). No RTL was changed.
- Writes of 9,600 to 16,383 to TIMER_PHASE and the BURST_CTRL offset are specified as the RTL gives them and tested by
  the timer unit bench and a detection run at phase 16,100; the RTL is unchanged, since the timer recovers within one
  pass.
- Constraints by mode for both levels, the kit setup, and the flow from synthesis to GDS as make stages: synthesis,
  floorplan, scan, power grid, placement, clock tree, global route timed with an RC estimate from its own guides,
  detailed route, ECO on the routed database, hold repair on extraction at sign-off's corners, setup rounds on the
  routed database until its extraction meets timing, finish (fill, GDS and SPEF) and the abstract (LEF, one Liberty
  view per corner written in its own session, clock latency). Both levels run the same stages; neither has a step of
  its own (clock-flow-1). The tree stage repeats clock wires with nothing weaker than sg13g2_buf_4 and corrects clock
  gates that lead or lag, since the tree builder's own balance left them -0.32 to +0.48 ns off (cts-trial-1); the eco
  and hold stages set the partition feeds at the slow and fast corners together.
- Both levels were built again with these stages (band-route-10 from the tree stage, top-route-11 from its floorplan)
  and routed to GDS with no router violation. A setup round of the top stopped once on RSZ-0074 in a buffer move; the
  round now goes on with sizing and pin swaps when that happens.
- The partition's sign-off (band-signoff-11) passes 28 checks; only mutants is open, on its tool row. The top's
  sign-off (top-signoff-14) passes 28 checks, size against the corrected lock among them; electrical fails and levels
  is open. `make handoff` wrote the views of both levels from band-route-10 and top-route-11.
- The SRAM clock lead that the routed paths need is derived at both corners (sram-lead-1, sram-lead-2): every SRAM's
  lead lies inside its window, so the tap target of 0.70 ns stays.
- Flat timing across the levels passes at both corners in both modes (`runs/flat_timing_9.txt`).
- Flow timing against sign-off: sign-off times cells with the flow platform's Liberty revision 0.1.3, the flow and the
  project's scripts with the installed kit's revision 0.1.4, whose cells are 1 to 3% slower
  (`runs/liberty_revision.rst`). The flow keeps the kit's revision, so sign-off reads every slack at least as large as
  the flow does.
- The project checks of `doc/project_checks.rst`, each seen to fail on a planted fault: 9 of 11 pass on
  band-signoff-11 and top-signoff-14; only rc_correlation fails, at both levels (`runs/project_checks_13.txt`). WNS
  drift passes at both levels on the rebuilt databases.
- CI: `.ci/run` with an empty HOME in a fresh clone of commit 85f135c passed 18 of 18 steps in 1,061 s, beside the
  project checks' run (later commits change documents, run records and the pending list).

Open, each with its figure in `signoff/pending` where the sign-off command judges it:
- Top electrical rules: one pin fails at sign-off (top-signoff-14). The output buffer of apb_prdata[25], an
  sg13g2_buf_1 that the eco stage's `buffer_ports` placed 576 um south of its port, drives 759.4 fF with 4.752 ns of
  slew at the slow corner, against 300 fF and 2.507 ns. The eco stage repairs capacitance before that wire is routed,
  and no later stage repairs it again. Why the buffer sits so far from its port was not traced. The fix lies in the
  shared stages and rebuilds both levels. With its pending rows, `signoff run signoff/liard_csm.toml --only lock,design,electrical`
  on the same layout reads the check OPEN on those rows (commit cbef6b3).
- Partition mutants: 25 of 30 caught (band-mutants-11, with the bit-exact SSS bench; band-signoff-11), against 26.
  This row is a tool row: sign-off's proof of each survivor runs on the whole partition under a 20 s CPU limit, and it
  does not end on two mutants that change no output. `scripts/mutant_proofs.py` stands in and proves both equivalent on
  their own modules with lemmas (mutant-proofs-2): 25 of the 28 others are caught (89.3%). The cell table's two
  `csm_maf` survivors cannot reach a partition output within the specification. The timer-wrap survivor can, now that
  writes above 9,599 are specified: the detection unit bench's run at phase 16,100 fails on it, but `liard_csm_tb`,
  which the mutants check runs, plays no such phase. The top's levels check stays open while the partition's run is
  open.
- Bench time: the nine runs took 39.3 s and 38.2 s in sign-off's bench check, close to the 40 s aim, and 42.9 s once
  for the top under a heavier load (sss-bitexact-1). A run that would catch the timer-wrap survivor does not fit.
- Pre-route RC against extraction (`scripts/rc_correlation.sh`) fails at both levels after three attempts, each with
  its best share of nets within 10% (partition, then top):
  - the placement estimate with layer RC fitted on the partition (`runs/layer_rc_fit.rst`): R 16.1% and 11.0%, C 43.6%
    and 37.3%. It follows a Steiner tree, while the routed net detours and changes layers.
  - the global route's estimate (`runs/rc_bound_1.rst`): R 20.0% and 23.9%, C 39.9% and 36.4%. It misses the vias that
    detailed routing adds, and it has one capacitance per um for each layer, while extracted C follows each wire's
    neighbours.
  - the estimate from the global route's guides (rc-estimate-1, `runs/rc_estimate_1.rst`), which the grt stage now
    times with: R 76.5% and 74.9%, C 61.3% and 51.0%; on the rebuilt layouts R 76.7% and 76.3%, C 60.9% and 51.0%
    (rc-estimate-2). R is limited by the Via2 jogs that detailed routing adds at pins, C by which tracks beside a wire
    are taken, which a GCell's track usage gives only on average.
- Hand-off views: the LEF, GDS and SDC of both levels and the partition's Liberty views pass `make handoff-check`. The
  top's Liberty views differ from the flat top by more than the 0.030 ns bound at 462 ports at the slow corner and 177
  at the fast corner, up to 0.137 ns among the ports printed (handoff-check-2), after its abstract was written without
  driving cells; before that, up to 0.738 ns (handoff-check-1).
- The top's port skew is 0.482 ns against sign-off's 0.5 ns, up from 0.261 ns; its cause was not traced.
- One top clock gate, u_slice1's first stage, lags the register mean by 0.225 ns at placement, since no register-tree
  net near it is early enough; the others lie within -0.050 to +0.072 ns.
- Partition utilization is 53.90% at sign-off with every register kept apart, above the 52% that the outline was sized
  for; after placement it is 51.59%.
- Area: the partition holds about 48,600 logic cells against the 18,000 estimate (the kit has no full-adder cell and
  every flop has a reset pin).
- The partition's setup stage, finish and abstract were run a second time in another build folder after
  band-signoff-11 had started, for the setup-round workaround. Netlist, DEF, database, views and LEF were
  byte-identical; GDS and SPEF differ only in the date they carry, and the signed-off GDS and SPEF were kept.
- The integration notes (`doc/integration.rst`) still give the figures of band-route-9, top-route-10,
  band-signoff-10 and top-signoff-13; `scripts/integration_tables.py` refreshes their tables from a build, and their
  text is to follow the release build.
- Release 1.0 from a clean checkout has not been made.

## RTL freeze

The RTL is frozen at commit a73b7b0. Two changes were made after it, each with its reason from a report: commit d45d2d5
makes the loop slice take the burst power's sign bit as 0, since top-signoff-1's constrained check found the slices'
close_power[23] fed by a constant partition pin; commit fb7bfaa clock-gates `csm_maf`'s data stages, since sign-off's
bench check timed the runs at 60 s against 40 s and a profile put 29% of that time in the idle units (maf-gating-1). From here on an RTL change needs a reason from a report, a review or a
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
| `make csm_band-finish` | The partition from RTL to GDS (2,411 s on 8 threads in band-route-9; from the tree stage 2,718 s in band-route-10, and the top another 2,934 s from its floorplan in top-route-11). |
| `make liard_csm-finish` | The partition, its abstract, then the top to GDS. |
| `make -j 2 signoff` | Both levels to GDS, the sign-off command on each level (the partition's beside the top's flow), then `scripts/project_checks.sh`; fails unless both levels exit 0. |
| `make handoff` | The hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and a stand-alone SDC per mode and corner (`scripts/handoff_sdc.tcl`). |
| `make handoff-check` | The hand-off views read back in OpenROAD, KLayout and OpenSTA, each check first seen to fail on a planted fault (`doc/integration.rst`). |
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
