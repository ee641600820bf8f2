==================
Liard-CSM Runs
==================

.. sectnum::
   :suffix: .


Table of Runs
=============

The runs that decided something are listed in the following table, in the
order in which they were made. Timing is at the slow corner with the 5%
derate and 0.26 ns of setup uncertainty, on ideal clocks and estimated
wires; the top is timed with the partition's abstract. Area is standard
cells and SRAMs of the level itself. Overflow and DRC counts apply only
from global routing and detailed routing. The flow commit is given where
it differs from the RTL commit.

.. list-table::
   :header-rows: 1
   :widths: 12 11 7 7 7 7 6 12 9 9 9

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - RTL commit
     - Uncommitted changes
   * - band-synth-1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,245,997 (cells only)
     - 107,905
     - afc5a0f
     - yes
   * - band-place-1
     - placement
     - -1.277
     - -92.5
     - not reported
     - n/a
     - n/a
     - 1,228,329
     - 66,808
     - afc5a0f
     - yes
   * - band-place-2
     - placement
     - -0.114
     - -0.500
     - -0.516
     - n/a
     - n/a
     - 1,225,783
     - 63,345
     - b0f3e9a
     - not recorded
   * - top-place-0
     - placement
     - -7.222
     - -117.8
     - -0.160
     - n/a
     - n/a
     - 777,889
     - 45,433
     - 4a332dc
     - yes
   * - band-place-3
     - placement
     - +0.015
     - 0.000
     - -0.520
     - n/a
     - n/a
     - 1,125,292
     - 56,955 (98,049 synthesized)
     - fd7b0d5
     - yes
   * - top-place-1
     - placement
     - -1.412
     - -67.8
     - -0.176
     - n/a
     - n/a
     - 780,342
     - 45,503 (43,603 synthesized)
     - fd7b0d5
     - yes
   * - top-place-2
     - failed in global placement (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fd7b0d5
     - yes
   * - top-place-3
     - placement
     - -0.769
     - -17.5
     - -0.206
     - n/a
     - n/a
     - 768,862
     - 44,616
     - fd7b0d5
     - yes
   * - top-place-4
     - placement
     - -2.872
     - -376.7
     - -0.247
     - n/a
     - n/a
     - 740,867
     - 40,320
     - fd7b0d5
     - yes
   * - band-place-4
     - placement
     - -0.187
     - -3.402
     - -0.512
     - n/a
     - n/a
     - 1,118,666
     - 55,831 (94,238 synthesized)
     - 68ff137
     - no
   * - top-place-5
     - placement
     - -1.089
     - -28.2
     - -0.219
     - n/a
     - n/a
     - 768,838
     - 44,554 (43,603 synthesized)
     - 68ff137
     - no

   * - band-place-5
     - placement
     - +0.012
     - 0.000
     - -0.515
     - n/a
     - n/a
     - 1,123,734
     - 56,243 (94,741 synthesized)
     - a73b7b0
     - no
   * - top-place-6
     - placement
     - +0.379
     - 0.000
     - -0.304
     - n/a
     - n/a
     - 754,033
     - 41,537 (44,388 synthesized)
     - a73b7b0
     - no
   * - band-route-trial
     - global route (detailed route stopped)
     - -1.036
     - -52.5
     - +0.013
     - 0
     - n/a
     - 1,176,558 (after the tree)
     - 59,517
     - fd7b0d5 (band-place-3's database)
     - yes
   * - band-grt-1
     - global route failed (overflow)
     - -0.079 (tree)
     - -0.324
     - +0.080
     - 59
     - n/a
     - 1,182,368 (after the tree)
     - 60,187
     - a73b7b0 (flow 263fa14)
     - yes
   * - band-grt-2
     - global route failed (overflow)
     - -0.079 (tree)
     - -0.324
     - +0.080
     - 45
     - n/a
     - 1,182,368 (after the tree)
     - 60,187
     - a73b7b0 (flow 263fa14)
     - no
   * - band-grt-3
     - global route failed (overflow)
     - -2.950 (tree)
     - -67.0
     - n/a
     - 847
     - n/a
     - 1,182,125 (after the tree)
     - 60,500
     - a73b7b0 (flow 263fa14)
     - yes
   * - band-route-1
     - detailed route, extracted
     - -0.594
     - -2.15
     - +0.010
     - 0
     - 0
     - 1,196,377
     - 61,347 (96,930 synthesized)
     - a73b7b0 (flow 6051d4b)
     - no
   * - band-signoff-1
     - sign-off on band-route-1
     - -0.863
     - -4.59
     - passes
     - 0
     - routing passes
     - 1,196,377
     - 61,347
     - a73b7b0 (flow 6051d4b)
     - no
   * - band-eco-1
     - eco on band-route-1, extracted
     - +0.006
     - 0
     - +0.059
     - 0
     - 0
     - 1,198,502
     - 61,485
     - a73b7b0 (flow 5f53420)
     - no
   * - band-signoff-2
     - sign-off on band-eco-1
     - -0.021
     - -0.021
     - +0.063
     - 0
     - 0 (KLayout deck)
     - 1,198,502 (56.35%)
     - 61,481 (47,031 logic)
     - a73b7b0 (flow 5f53420)
     - no
   * - top-grt-1
     - global route failed (overflow)
     - -0.957 (tree)
     - -57.0
     - +0.080
     - 515
     - n/a
     - n/a
     - 44,928
     - a73b7b0 (flow 5f53420)
     - yes
   * - top-grt-2
     - global route failed (overflow)
     - +0.074 (tree)
     - 0
     - +0.080
     - 908
     - n/a
     - n/a
     - 45,594
     - a73b7b0 (flow a440b3d)
     - yes
   * - top-grt-3
     - global route, stopped at -1.13 ns
     - -1.129
     - -4.71
     - +0.071
     - 0
     - n/a
     - n/a
     - 46,271
     - a73b7b0 (flow 2d5afd7)
     - yes
   * - top-route-1
     - eco on the routed top, GDS
     - -0.025
     - -0.025
     - +0.053
     - 0
     - 0
     - n/a
     - 46,117
     - a73b7b0 (flow b72e4fb; eco stage 409382e)
     - no
   * - top-signoff-1
     - sign-off on top-route-1
     - passes
     - 0
     - passes
     - 0
     - routing passes
     - n/a
     - 35,338 logic cells
     - a73b7b0 (flow b72e4fb)
     - no
   * - band-route-2
     - eco on the routed partition, GDS
     - +0.140
     - 0
     - +0.076
     - 0
     - 0
     - 52.13% of the core
     - 61,632
     - a73b7b0 and d45d2d5 (flow d45d2d5; eco a6a0dd6)
     - no
   * - band-signoff-3
     - sign-off on band-route-2's first eco, stopped after 21 checks
     - passes
     - 0
     - passes
     - 0
     - not reached
     - n/a
     - n/a
     - d45d2d5
     - no
   * - band-signoff-4
     - sign-off on band-route-2, OPEN on rtl and mutants
     - +0.254
     - 0
     - +0.066
     - 0
     - 0
     - 52.13% of the core
     - 47,042 logic cells
     - d45d2d5 (flow a6a0dd6)
     - no
   * - top-route-2
     - hold stage on the routed top, GDS
     - -0.313 (scan ports free)
     - n/a
     - -0.004
     - 0
     - 0
     - n/a
     - 47,195
     - d45d2d5 (flow b46b9a8; eco a6a0dd6; hold 6194d01)
     - no
   * - top-signoff-2
     - sign-off on top-route-2's eco, stopped at the netlist reader
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d45d2d5 (flow a6a0dd6)
     - no
   * - top-signoff-3
     - sign-off on top-route-2's eco, stopped after 14 checks
     - n/a
     - n/a
     - -0.045 (fast)
     - 0
     - n/a
     - n/a
     - n/a
     - d45d2d5 (flow 7388536)
     - no
   * - top-signoff-4
     - sign-off on top-route-2, lost with the machine after 23 checks
     - passes
     - 0
     - passes
     - 0
     - not reached
     - n/a
     - 35,921 logic cells
     - d45d2d5 (flow 6194d01)
     - no
   * - band-route-3
     - hold stage on the routed partition, GDS
     - +0.040
     - 0
     - +0.054
     - 0
     - 0
     - 53% (1,217,790 um2)
     - 62,882
     - d45d2d5 (flow 1816436; hold stage c40a5cd)
     - no
   * - band-signoff-5
     - sign-off on band-route-3, OPEN on rtl and mutants
     - passes
     - 0
     - passes
     - 0
     - 0
     - 53%
     - n/a
     - d45d2d5 (flow c40a5cd)
     - no
   * - band-mutants-6
     - bench and mutants only, bench of 6a869d2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d45d2d5 (bench 6a869d2)
     - no
   * - top-route-3
     - hold stage on the routed top, GDS
     - +0.050
     - 0
     - +0.030
     - 0
     - 0
     - n/a
     - 48,098
     - d45d2d5 (flow 1816436; from route c40a5cd)
     - no
   * - top-signoff-5
     - sign-off on top-route-3
     - passes
     - 0
     - passes
     - 0
     - see record
     - n/a
     - 36,488 logic cells
     - d45d2d5 (flow c40a5cd)
     - no
   * - band-route-4
     - global route, then eco (not finished); rtl and equiv trial passes
     - -0.153 (scan ports free)
     - -0.295
     - +0.079
     - 0
     - n/a
     - 54% (1,240,507 um2)
     - 64,086
     - d45d2d5 (flow 8b7e7f9)
     - no
   * - band-route-5
     - band-route-4 carried on: hold stage, GDS, abstract
     - +0.007 (functional, after repair)
     - 0
     - +0.060
     - 0
     - 0
     - 54% (1,242,205 um2)
     - 64,249
     - d45d2d5 (flow 8b7e7f9)
     - no
   * - band-signoff-6
     - sign-off on band-route-5, OPEN on mutants
     - +0.136
     - 0
     - +0.066
     - 0
     - 0
     - 53.93%
     - 48,764 logic cells
     - d45d2d5 (flow 8b7e7f9)
     - no
   * - band-mutants-7
     - bench and mutants only, bench of b999c25
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d45d2d5 (bench b999c25)
     - no
   * - top-route-4
     - hold stage on the routed top, GDS
     - +0.054 (functional, after repair)
     - 0
     - +0.059
     - 0
     - 0
     - n/a
     - 48,891
     - d45d2d5 (flow 8b7e7f9)
     - no
   * - top-signoff-6
     - sign-off on top-route-4
     - +0.444
     - 0
     - +0.088
     - 0
     - see record
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow 8b7e7f9)
     - no
   * - band-setup-eco-1
     - three setup rounds on a copy of band-route-5 (trial)
     - +0.045
     - 0
     - +0.060
     - 0
     - 0
     - 54% (1,242,327 um2)
     - 64,250
     - d45d2d5 (flow 8b7e7f9, flow/setup_eco.tcl)
     - yes
   * - band-route-6
     - setup_eco stage, finish and abstract on band-route-5's hold stage
     - +0.037
     - 0
     - +0.060
     - 0
     - 0
     - 54% (1,242,345 um2)
     - 64,250
     - d45d2d5 (flow 3fc1f66)
     - no
   * - band-signoff-7
     - sign-off on band-route-6, OPEN on mutants
     - +0.306
     - 0
     - +0.066
     - 0
     - 0
     - 53.94%
     - 48,764 logic cells
     - d45d2d5 (flow 3fc1f66)
     - no
   * - top-route-5
     - top on band-route-6 to GDS, clock repeater step
     - +0.316 (functional, setup_eco)
     - 0
     - +0.064
     - 0
     - 0
     - n/a
     - 48,898
     - d45d2d5 (flow 0ea5be6)
     - no
   * - top-signoff-7
     - sign-off on top-route-5 before the clock repeater step, FAIL on port skew
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow 2190f60)
     - no
   * - top-signoff-8
     - sign-off on top-route-5
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow 0ea5be6)
     - no
   * - band-route-7
     - rebuild of band-route-6 from a clean checkout, same layout
     - +0.037
     - 0
     - +0.060
     - 0
     - 0
     - 54% (1,242,345 um2)
     - 64,250
     - d45d2d5 (flow b5e1675)
     - no
   * - band-signoff-8
     - sign-off on band-route-7, OPEN on mutants
     - +0.306
     - 0
     - +0.066
     - 0
     - 0
     - 53.94%
     - 48,764 logic cells
     - d45d2d5 (flow b5e1675)
     - no
   * - top-route-6
     - rebuild of top-route-5 on band-route-7, same layout
     - +0.316 (functional, setup_eco)
     - 0
     - +0.064
     - 0
     - 0
     - n/a
     - 48,898
     - d45d2d5 (flow b5e1675)
     - no
   * - top-signoff-9
     - sign-off on top-route-6, OPEN on size and levels
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow b5e1675)
     - no
   * - top-route-7
     - top-route-6's setup_eco stage again, partition feeds set at both corners
     - +0.210 (functional, setup_eco)
     - 0
     - +0.064
     - 0
     - 0
     - n/a
     - 48,901
     - d45d2d5 (flow ff4e81b)
     - no
   * - top-signoff-10
     - sign-off on top-route-7, OPEN on size and levels
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow ff4e81b)
     - no
   * - top-signoff-11
     - sign-off on top-route-7's last stages built again from 9798b33, same figures
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (flow 9798b33)
     - no
   * - band-route-8
     - rebuild of band-route-7 on a replaced machine, same layout
     - +0.036
     - 0
     - +0.060
     - 0
     - 0
     - 54% (1,242,345 um2)
     - 64,250
     - d45d2d5 (flow 874e3b6)
     - no
   * - band-signoff-9
     - sign-off on band-route-8, OPEN on mutants (tool row)
     - +0.306
     - 0
     - +0.066
     - 0
     - 0
     - 53.94%
     - 48,764 logic cells
     - d45d2d5 (checks d6d8677)
     - no
   * - top-route-8
     - rebuild of top-route-7 on band-route-8, same layout
     - +0.210 (functional, setup_eco)
     - 0
     - +0.064
     - 0
     - 0
     - n/a
     - 48,901
     - d45d2d5 (flow 874e3b6)
     - no
   * - top-signoff-12
     - sign-off on top-route-8, OPEN on size and levels
     - +0.652
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,918 logic cells
     - d45d2d5 (checks d6d8677)
     - no
   * - band-mutants-8
     - bench, coverage and mutants only, bench of c4a1f24 (queue_full shortened)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d45d2d5 (bench c4a1f24)
     - no
   * - band-mutants-9
     - bench, coverage and mutants only, the tool row tried again (24 of 30, unchanged)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d45d2d5 (bench 64b5874, at 442170d)
     - no
   * - band-mutants-10
     - bench, coverage and mutants only, csm_maf with gated data stages: bench 36.8 s, 25 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa
     - no
   * - top-mutants-1
     - bench, coverage and mutants only at the top, csm_maf with gated data stages: bench 36.4 s, passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa
     - no
   * - band-route-9
     - partition to GDS with the gated csm_maf
     - +0.255
     - 0
     - +0.040
     - 0
     - 0
     - 54% (1,241,487 um2)
     - 64,171
     - fb7bfaa
     - no
   * - band-signoff-10
     - sign-off on band-route-9, OPEN on mutants (tool row)
     - +0.436
     - 0
     - +0.064
     - 0
     - 0
     - see project-checks-12
     - 48,591 logic cells
     - fb7bfaa
     - documents only
   * - top-route-9
     - top with the gated csm_maf, failed in the setup round (RSZ-0074) on gated branches 1.6 ns late
     - -0.129 (hold stage)
     - -0.157
     - +0.061
     - 0
     - 0
     - n/a
     - 49,334
     - fb7bfaa
     - no
   * - top-route-10
     - top to GDS with its gates hung on register-tree taps
     - +0.083 (functional, setup_eco)
     - 0
     - +0.062
     - 0
     - 0
     - n/a
     - 49,567
     - fb7bfaa (flow 0fcd92d)
     - no
   * - top-signoff-13
     - sign-off on top-route-10, OPEN on size and levels
     - +0.415
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 36,903 logic cells
     - fb7bfaa (flow 0fcd92d, checks fa2753c)
     - no
   * - rc-estimate-1
     - partition global route from band-route-9's tree, guide RC estimate
     - +0.240
     - 0
     - +0.079
     - 0
     - n/a
     - 54% (1,240,070 um2)
     - 64,032
     - fb7bfaa (flow 974edff)
     - no
   * - sram-lead-1
     - SRAM lead windows on the routed databases of band-route-9 and
       top-route-10, every lead inside its window, no flow change
     - n/a
     - n/a
     - +0.040 (SSS capture input hold, fast)
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (script c8a7923)
     - no
   * - sss-bitexact-1
     - bench only: sign-off's bench check at both levels (39.3 s, 38.6 s), unit benches with the crowd round at 64 phases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (bench 0483b81)
     - no
   * - handoff-check-1
     - hand-off views of band-route-9 and top-route-10 read back: LEF, GDS and SDC pass at both levels, the partition's Liberty within 27 ps, the top's Liberty fails (up to 0.738 ns)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (flow 0fcd92d)
     - no
   * - cts-trial-1
     - tree stage alone on the placements of band-route-9 and top-route-10: builder gate lags -0.321 to +0.186 ns and -0.112 to +0.478 ns; new gated-branch step -0.055 to +0.113 ns and -0.073 to +0.194 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (flow 9cdc0c2)
     - yes
   * - band-route-10
     - partition to GDS with one clock flow and the guide RC estimate
     - +0.177
     - 0
     - +0.039
     - 0
     - 0
     - 53.90% (band-signoff-11)
     - 64,159
     - fb7bfaa (flow 3ad0c77)
     - no
   * - band-signoff-11
     - sign-off on band-route-10, OPEN on mutants (tool row)
     - +0.504
     - 0
     - +0.067
     - 0
     - 0
     - see project-checks-13
     - 48,591 logic cells
     - fb7bfaa (checks 3d10afd)
     - no
   * - band-mutants-11
     - bench, coverage and mutants with the bit-exact SSS bench: 25 of 30, bench 39.3 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (bench ff444ea)
     - no
   * - top-route-11
     - top to GDS with one clock flow; setup round went on without buffer moves after RSZ-0074
     - +0.147
     - 0
     - +0.061
     - 0
     - 0
     - 85.12% (top-signoff-14)
     - 49,490
     - fb7bfaa (flow 3b6f1f3)
     - no
   * - top-signoff-14
     - sign-off on top-route-11, FAIL on electrical (apb_prdata[25] output buffer, 759.4 fF), OPEN on levels
     - +0.504
     - 0
     - +0.093
     - 0
     - 0
     - see project-checks-13
     - 36,903 logic cells
     - fb7bfaa (checks 85f135c)
     - no
   * - sram-lead-2
     - SRAM lead windows on band-route-10 and top-route-11, every lead inside, closest 0.097 ns above its lower edge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (script 85f135c)
     - no
   * - handoff-check-2
     - hand-off views of band-route-10 and top-route-11 read back: the top's Liberty views still fail (462 ports at slow, 177 at fast)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (flow 3b6f1f3)
     - no
   * - band-mutants-12
     - bench, coverage and mutants with workload's timer pass: timer_sum[4] caught, square_tag[0] proof did not end, 25 of 30, bench 60 s under load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (bench 41867ea)
     - no
   * - band-mutants-13
     - band-mutants-12 repeated: 25 of 30 again, square_tag[0] proof did not end, bench 67 s under load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (bench df0a92f)
     - specification text
   * - top-electrical-1
     - electrical check on a workspace build of the flow of e605e2e: no pin over its limits; the ten pending rows fail as stale
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (flow e605e2e)
     - pending of 3157ebe
   * - liberty-slew-trial-1
     - top's slow view written at the hand-off SDC's port slews: 131 faults against 449
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (script a3c2f12)
     - no
   * - band-route-11
     - partition to GDS from a clean checkout (release-1-0), hold and setup rounds repairing slew on extracted wires
     - +0.180
     - 0
     - +0.039
     - 0
     - 0
     - 53.90% (band-signoff-12)
     - 64,162
     - fb7bfaa (release e70b3ca)
     - no
   * - top-route-12
     - top to GDS from a clean checkout (release-1-0)
     - +0.111
     - 0
     - +0.060
     - 0
     - 0
     - 85.10% (top-signoff-15)
     - 49,370
     - fb7bfaa (release e70b3ca)
     - no
   * - band-signoff-12
     - sign-off on band-route-11, OPEN on mutants (tool row, 25 of 30)
     - +0.509
     - 0
     - +0.067
     - 0
     - 0
     - see project-checks-14
     - 48,591 logic cells
     - fb7bfaa (release e70b3ca)
     - no
   * - top-signoff-15
     - sign-off on top-route-12, OPEN on levels alone; electrical passes
     - +0.518
     - 0
     - +0.090
     - 0
     - 0
     - see project-checks-14
     - 36,903 logic cells
     - fb7bfaa (release e70b3ca)
     - no
   * - project-checks-14
     - project checks on the release: 9 of 11, rc_correlation at both levels; flat setup +0.111, hold +0.054
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (release e70b3ca)
     - no
   * - handoff-check-3
     - hand-off views of the release read back: LEF, GDS, SDC pass; top Liberty 449 and 138 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fb7bfaa (release e70b3ca)
     - no
   * - rtl-mends-1
     - tests of the four RTL mends on the RTL of 788e7b7: top bench 4 runs fail, regs_tb, loop_tb and sss_tb fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d57b542
     - no
   * - band-route-12
     - partition to GDS in the workspace with the mended RTL; 76 nets left open by the setup rounds' pin swaps (sign-off lvs and parasitics failed, run stopped)
     - -0.225
     - n/a
     - +0.062
     - 0
     - 0
     - n/a
     - n/a
     - d57b542
     - no
   * - band-route-13
     - partition again from its eco stage with the reroute of swapped pins (relayout-1)
     - -0.225
     - n/a
     - +0.062
     - 0
     - 0
     - 54.36% (band-signoff-13)
     - 64,846
     - d57b542 (flow 3e9d38d)
     - no
   * - top-route-13
     - top to GDS on band-route-13 (relayout-1)
     - +0.211
     - 0
     - +0.061
     - 0
     - 0
     - 85.11% (top-signoff-16)
     - 49,513
     - d57b542 (flow 3e9d38d)
     - no
   * - band-signoff-13
     - sign-off on band-route-13, OPEN on mutants (tool row, 25 of 30; the pre-emption mutant caught)
     - +0.188
     - 0
     - +0.088
     - 0
     - 0
     - see project-checks-15
     - 49,214 logic cells
     - d57b542 (flow 3e9d38d)
     - no
   * - top-signoff-16
     - sign-off on top-route-13, OPEN on levels alone
     - +0.650
     - 0
     - +0.084
     - 0
     - 0
     - see project-checks-15
     - 36,983 logic cells
     - d57b542 (flow 3e9d38d)
     - no
   * - project-checks-15
     - project checks on relayout-1, with the scan flush and reset simulation of both final netlists: 12 of 15; flat_timing (setup -0.225 ns at slow) and rc_correlation at both levels fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d57b542 (flow 3e9d38d)
     - no
   * - handoff-check-4
     - hand-off views of relayout-1 read back: LEF, GDS, SDC pass; top Liberty 409 and 31 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d57b542 (flow 3e9d38d)
     - no
   * - turns-tests-1
     - tests of the turn intake on the RTL of 72b4b46: the turns run (116 errors) and the SSS unit bench's new scenes (410 checks) fail; all pass on the new RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3fba434 (benches a54b365)
     - no
   * - band-route-14
     - partition to GDS in a fresh clone (relayout-2); a first run at 3fba434 was stopped at the tree stage, where the turn read -0.250 ns
     - +0.100
     - 0
     - +0.044
     - 0
     - 0
     - 54.78% (band-signoff-14)
     - 65,764
     - 63cf857
     - no
   * - top-route-14
     - top to GDS on band-route-14 (relayout-2)
     - +0.083
     - 0
     - +0.060
     - 0
     - 0
     - 85.09% (top-signoff-17)
     - 49,424
     - 63cf857
     - no
   * - band-signoff-14
     - sign-off on band-route-14, OPEN on mutants (tool row, 25 of 30)
     - +0.382
     - 0
     - +0.072
     - 0
     - 0
     - see project-checks-16
     - 50,292 logic cells
     - 63cf857 (checkout f3bacf2)
     - no
   * - top-signoff-17
     - sign-off on top-route-14, OPEN on levels alone
     - +0.507
     - 0
     - +0.088
     - 0
     - 0
     - see project-checks-16
     - 36,983 logic cells
     - 63cf857 (checkout 9000c20)
     - no
   * - project-checks-16
     - project checks on relayout-2: 13 of 15; rc_correlation fails at both levels; flat timing passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63cf857 (checkout 9000c20)
     - no
   * - handoff-check-5
     - hand-off views of relayout-2 read back: LEF, GDS, SDC pass; top Liberty 424 and 142 faults, partition slow view 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63cf857 (checkout 9000c20)
     - no

   * - beside-tests-1
     - tests of the served-group intake on the RTL of 7d186fe: the beside run (43 errors) and the SSS unit bench's 18 beside scenes (1,200 checks) fail; all pass on the new RTL, crowd_phases after the bench's NID1 fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4ae2959 (benches 880d575)
     - no
   * - band-route-15
     - partition to GDS in a fresh clone by make -j 2 signoff (relayout-3)
     - +0.029
     - 0
     - +0.056
     - 0
     - 0
     - 55.17% (band-signoff-15)
     - 66,116
     - 4ae2959 (checkout 089862b)
     - no
   * - top-route-15
     - top to GDS on band-route-15 (relayout-3)
     - +0.234
     - 0
     - +0.062
     - 0
     - 0
     - see top-route-16
     - see top-route-16
     - 4ae2959 (checkout 089862b)
     - no
   * - band-signoff-15
     - sign-off on band-route-15, OPEN on mutants (tool row, 25 of 30)
     - +0.396
     - 0
     - +0.082
     - 0
     - 0
     - see project-checks-17
     - 50,289 logic cells
     - 4ae2959 (checkout 089862b)
     - no
   * - top-signoff-18
     - sign-off on top-route-15, FAIL on clocks (port skew 0.653 ns against 0.5), OPEN on levels
     - +0.579
     - 0
     - +0.090
     - 0
     - 0
     - n/a
     - n/a
     - 4ae2959 (checkout 089862b)
     - no
   * - top-route-16
     - top-route-15's setup, finish and abstract stages again with the port-skew step: 5 far-sink buffers removed, 10 delay buffers added, port registers -0.141 to +0.197 ns about their mean
     - +0.234
     - 0
     - +0.062
     - 0
     - 0
     - 85.12% (top-signoff-19)
     - 49,520
     - 4ae2959 (flow feec6a5)
     - no
   * - top-signoff-19
     - sign-off on top-route-16, OPEN on levels alone; port skew 0.484 ns against 0.5
     - +0.579
     - 0
     - +0.079
     - 0
     - 0
     - see project-checks-17
     - 36,983 logic cells
     - 4ae2959 (flow feec6a5)
     - no
   * - project-checks-17
     - project checks on relayout-3: 13 of 15; rc_correlation fails at both levels; flat timing passes (+0.029 ns setup, +0.060 ns hold)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4ae2959 (flow feec6a5)
     - no
   * - handoff-check-6
     - hand-off views of relayout-3 read back: LEF, GDS, SDC pass; partition views within bound; top Liberty 386 and 107 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4ae2959 (flow feec6a5)
     - no

   * - chain-tests-1
     - tests of the served-peak intake on the RTL of 3b1bd47: the chain run (38 errors) and the SSS unit bench's chain scenes (344 checks) fail; all pass on the new RTL, crowd_phases 64 of 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24d01e0 (benches 3a3b795)
     - no
   * - band-route-16
     - partition to GDS in a fresh clone on a replaced machine by make csm_band-abstract (relayout-4)
     - +0.016
     - 0
     - +0.061
     - 0
     - 0
     - 55.49% (band-signoff-16)
     - 66,530
     - 24d01e0
     - no
   * - band-signoff-16
     - sign-off on band-route-16, OPEN on mutants (tool row, 25 of 30)
     - +0.347
     - 0
     - +0.089
     - 0
     - 0
     - see project-checks-18
     - 50,471 logic cells
     - 24d01e0 (checkout 8edcd70)
     - no
   * - top-route-17
     - top to GDS on band-route-16 (relayout-4); port-skew step against every clk_core register's mean, no buffer removed
     - +0.016
     - 0
     - +0.054
     - 0
     - 0
     - see top-route-19
     - see top-route-19
     - 24d01e0 (flow 471b8da, checkout 8edcd70)
     - no
   * - top-signoff-20
     - sign-off on top-route-17, stopped after FAIL on electrical (apb_pwdata[8] 727 fF, routed over 5,810 um)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - 24d01e0 (flow 471b8da)
     - no
   * - top-route-18
     - top-route-17's setup, finish and abstract stages again with the detoured net routed again: same 5,821 um path, not signed off
     - +0.016
     - 0
     - +0.054
     - 0
     - 0
     - n/a
     - n/a
     - 24d01e0 (flow 1b192f4)
     - no
   * - top-route-19
     - the same with the stacked input buffer taken out first: apb_pwdata[8] 704 um
     - +0.016
     - 0
     - +0.054
     - 0
     - 0
     - 85.08% (top-signoff-21)
     - 49,365
     - 24d01e0 (flow dc9770f)
     - no
   * - top-signoff-21
     - sign-off on top-route-19, OPEN on levels alone; port skew 0.256 ns against 0.5
     - +0.406
     - 0
     - +0.085
     - 0
     - 0
     - see project-checks-18
     - 36,983 logic cells
     - 24d01e0 (flow dc9770f)
     - no
   * - project-checks-18
     - project checks on relayout-4: 13 of 15; rc_correlation fails at both levels; flat timing passes (+0.016 ns setup, +0.064 ns hold)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24d01e0 (flow dc9770f)
     - no
   * - handoff-check-7
     - hand-off views of relayout-4 read back: LEF, GDS, SDC pass; partition slow view 1 fault (cfg_req, 0.033 ns); top Liberty 464 and 177 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24d01e0 (flow dc9770f)
     - no

Records
=======

Each run that decided something has a short record, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Subject
   * - `band_synth_1.rst <band_synth_1.rst>`_
     - First partition synthesis, at three hypotheses
   * - `band_outline_1.rst <band_outline_1.rst>`_
     - Partition outline grown from the planned size
   * - `band_place_1.rst <band_place_1.rst>`_
     - First partition placement, at three hypotheses
   * - `band_place_3.rst <band_place_3.rst>`_
     - Partition placement at one hypothesis
   * - `top_place.rst <top_place.rst>`_
     - Top placement: scan paths, pins and loop slice placement
   * - `band_route_trial.rst <band_route_trial.rst>`_
     - Clock tree and global route tried on a copy of the partition
   * - `top_place_6.rst <top_place_6.rst>`_
     - Both levels placed within the target after the csm_maf rebalance
   * - `band_route_1.rst <band_route_1.rst>`_
     - Partition to GDS: the south band's mouth, Kogge-Stone adders, first
       sign-off
   * - `band_eco_1.rst <band_eco_1.rst>`_
     - Partition ECO on the routed database and its second sign-off
   * - `layer_rc_fit.rst <layer_rc_fit.rst>`_
     - Layer RC fitted on the partition's first extraction
   * - `top_route_1.rst <top_route_1.rst>`_
     - Top to global route: the strip's west end, north-band rows,
       partition clock taps
   * - `band_route_2.rst <band_route_2.rst>`_
     - Partition at the 52% outline, clock sink slew fix, fourth sign-off
   * - `top_route_2.rst <top_route_2.rst>`_
     - Top with the partition clock trunk and the hold stage
   * - `band_route_3.rst <band_route_3.rst>`_
     - Partition with every register kept, setup repair on the corner
       extraction, fifth sign-off
   * - `top_route_3.rst <top_route_3.rst>`_
     - Top rebuilt on band-route-3, fifth sign-off
   * - `band_route_4.rst <band_route_4.rst>`_
     - Partition synthesized with unmerged registers, rtl check on its
       global-route database
   * - `band_route_5.rst <band_route_5.rst>`_
     - Partition with unmerged registers finished, sixth sign-off
   * - `top_route_4.rst <top_route_4.rst>`_
     - Top on band-route-5, sixth sign-off
   * - `liberty_revision.rst <liberty_revision.rst>`_
     - Flow timing against sign-off timing: cell Liberty revisions
   * - `band_setup_eco_1.rst <band_setup_eco_1.rst>`_
     - Setup rounds on a copy of the routed partition (trial)
   * - `band_route_6.rst <band_route_6.rst>`_
     - Partition setup rounds under make, seventh sign-off
   * - `top_route_5.rst <top_route_5.rst>`_
     - Top on band-route-6, clock repeater step, seventh and eighth
       sign-off
   * - `rebuild_1.rst <rebuild_1.rst>`_
     - Both levels from a clean checkout, eighth and ninth sign-off
   * - `top_route_7.rst <top_route_7.rst>`_
     - Partition feeds set at both corners, tenth top sign-off
   * - `rc_bound_1.rst <rc_bound_1.rst>`_
     - Global-route estimate and the routed-length bound on RC
       correlation
   * - `mutant_proofs_1.rst <mutant_proofs_1.rst>`_
     - Partition survivors proved at module level
   * - `mutant_proofs_2.rst <mutant_proofs_2.rst>`_
     - Three partition survivors proved by lemmas
   * - `rebuild_2.rst <rebuild_2.rst>`_
     - Both levels rebuilt on a replaced machine, ninth partition and
       twelfth top sign-off
   * - `sss_rounding_1.rst <sss_rounding_1.rst>`_
     - SS-RSRP of later members of a shared capture against the model
   * - `clock_flow_1.rst <clock_flow_1.rst>`_
     - One clock flow for both levels, the eleventh partition and fourteenth
       top sign-off
   * - `maf_gating_1.rst <maf_gating_1.rst>`_
     - Clock gates on the multiply-add data stages, top gates on
       register-tree taps, tenth partition and thirteenth top sign-off
   * - `rc_estimate_1.rst <rc_estimate_1.rst>`_
     - RC estimate from the global route's guides, timed with at the grt
       stage
   * - `sram_lead_1.rst <sram_lead_1.rst>`_
     - SRAM clock leads against the windows that the routed SRAM paths
       allow
   * - `sss_bitexact_1.rst <sss_bitexact_1.rst>`_
     - SS-RSRP held to a bit-exact model, expected cells from the
       detection chain, the crowd round at all 64 NCO phases
   * - `handoff_check_1.rst <handoff_check_1.rst>`_
     - Hand-off views read back, stand-alone SDC, the top's Liberty views
       against the flat netlist
   * - `timer_pass_1.rst <timer_pass_1.rst>`_
     - Top-level bench through the timer's pass above 9,599, the
       timer_sum[4] mutant caught
   * - `release_1_0.rst <release_1_0.rst>`_
     - Release 1.0 from a clean checkout: both sign-off verdicts, the
       project checks, the hand-off read-back and run times
   * - `rtl_mends_1.rst <rtl_mends_1.rst>`_
     - The four RTL mends, each test failing on the RTL of 788e7b7
   * - `relayout_1.rst <relayout_1.rst>`_
     - Both levels laid out again with the mended RTL, the pin-swap opens
       and their mend
   * - `turns_tests_1.rst <turns_tests_1.rst>`_
     - Colliding timings served in turn at every SSB index, and the tests
       that fail on the old intake
   * - `relayout_2.rst <relayout_2.rst>`_
     - Both levels laid out again with the turn intake and the split
       energy sum
   * - `beside_tests_1.rst <beside_tests_1.rst>`_
     - A timing beside a shared capture served in turn, and the tests
       that fail on the old intake
   * - `relayout_3.rst <relayout_3.rst>`_
     - Both levels laid out again with the served-group intake, and the
       top's port-skew step
   * - `chain_tests_1.rst <chain_tests_1.rst>`_
     - The middle timing of a chain of three served in turn, and the
       tests that fail on the old intake
   * - `relayout_4.rst <relayout_4.rst>`_
     - Both levels laid out again with the served-peak intake, the
       port-skew step against sign-off's reference, and a detoured port
       net routed again

The sign-off logs of the last runs, those of relayout-4, are excerpted
in ``band_signoff_16.txt`` and ``top_signoff_21.txt`` (earlier
``top_signoff_20.txt`` on top-route-17, ``band_signoff_15.txt`` and
``top_signoff_19.txt`` of relayout-3, ``top_signoff_18.txt`` on
top-route-15, ``band_signoff_14.txt`` and
``top_signoff_17.txt`` of relayout-2, ``band_signoff_13.txt`` and ``top_signoff_16.txt`` of relayout-1,
``band_signoff_12.txt`` and ``top_signoff_15.txt`` of release 1.0,
``band_signoff_11.txt``, ``top_signoff_14.txt``, ``band_signoff_10.txt``,
``top_signoff_13.txt``, ``band_signoff_9.txt``,
``top_signoff_12.txt``, ``band_signoff_8.txt``,
``top_signoff_11.txt``, ``top_signoff_10.txt``,
``top_signoff_9.txt``,
``band_signoff_7.txt``, ``top_signoff_7.txt``,
``band_signoff_6.txt``, ``top_signoff_6.txt``, ``band_signoff_5.txt``,
``top_signoff_5.txt``, ``band_signoff_4.txt``, ``band_signoff_2.txt`` and
``top_signoff_1.txt``), and flat timing across the levels in
``flat_timing_14.txt`` (earlier ``flat_timing_13.txt`` to
``flat_timing_1.txt``); the project checks on the last runs are in
``project_checks_18.txt`` (earlier ``project_checks_17.txt`` to
``project_checks_9.txt``); the mutants of the current RTL and bench are
in ``band_signoff_16.txt`` and ``top_signoff_21.txt``, those of release
1.0's RTL in ``band_mutants_12.txt`` and ``band_mutants_13.txt`` (workload's timer
pass), earlier ``band_signoff_11.txt``, ``top_signoff_14.txt`` and, for the
bit-exact SSS bench, band-mutants-11 (figures in ``runs/clock_flow_1.rst``),
and before them ``band_mutants_10.txt`` and ``top_mutants_1.txt`` (earlier
``band_mutants_9.txt`` to ``band_mutants_7.txt``); the cells by unit
are in ``band_size_1.txt`` and ``top_size_1.txt``; the SRAM lead windows are in
``sram_lead_2.txt`` (earlier ``sram_lead_1.txt``); the guide RC estimate on the
rebuilt layouts is in ``rc_estimate_2.txt``; the hand-off read-back of the rebuilt
layouts is in ``handoff_check_7.txt`` (earlier ``handoff_check_6.txt``, ``handoff_check_5.txt``, ``handoff_check_4.txt``, ``handoff_check_3.txt`` and ``handoff_check_2.txt``),
the top's electrical check on the workspace build in ``top_electrical_1.txt``
and the top view's port-slew trial in ``liberty_slew_trial_1.txt``; placement excerpts are in ``band_place_5.txt``
and ``top_place_6.txt`` (written by ``scripts/run_excerpt.sh``), earlier
ones in ``band_place_4.txt`` and ``top_place_5.txt``. Sign-off runs made
with ``--record`` write their figures to ``signoff.csv``, one row per
level and figure, so that it holds the last recorded run of each level
(now band-signoff-16 and top-signoff-21). The pictures of the finished layouts are ``csm_band_final.png``
(band-route-16) and ``liard_csm_final.png`` (top-route-19), and of the
placements ``csm_band_placed.png`` (band-route-5) and
``liard_csm_placed.png`` (top-route-5). In the pictures, registers are red, loop-slice
registers purple, buffers and inverters orange, other logic grey, SRAMs
blue and clock gates green.
