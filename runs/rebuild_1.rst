==================================================================
rebuild-1: Both Levels from a Clean Checkout
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The build folder of band-route-6 and top-route-5 was lost with the
machine, together with the log, report and ``signoff.csv`` row of
top-signoff-8. Both levels were therefore built again from a clean
checkout of commit ``b5e1675`` in a folder of its own, with an empty build
folder, by these commands on 8 threads::

    make THREADS=8 csm_band-abstract
    signoff run signoff/csm_band.toml -j 6 --record      (beside the top's flow)
    make THREADS=8 liard_csm-abstract
    signoff run signoff/liard_csm.toml -j 8 --record
    scripts/project_checks.sh

The runs are named band-route-7 and band-signoff-8 for the partition,
top-route-6 and top-signoff-9 for the top. The flow, RTL and constraints
are those of band-route-6 and top-route-5; the commits between them
changed only the top's clock repeater step, the top's DRC setting, CI and
the stage hashes. The rebuild checks that the committed files alone give
the signed-off layouts again.

Both levels came out the same as before, stage by stage. The stage
summaries, the setup rounds, the clock arrivals and every sign-off figure
equal those of band-route-6, band-signoff-7, top-route-5 and
top-signoff-8 to the last printed digit. The flow pins its thread count,
and no stage depends on the time or the folder.

The lock check reads N/A in both runs, since the checkout stood outside
the project's workspace and had no locked limits beside it to compare.
The run in the workspace compares them.

Report Lines
============

Partition stage summaries (slow corner with the installed kit's cell
Liberty; from the eco stage on, the flow's constraints leave ``scan_en``
free)::

    5_place          61,386 instances  52%   setup +0.223   hold -0.514
    6_cts            63,949 instances  54%   setup +0.211   hold +0.070
    7_1_grt          overflow 0                setup -1.327   hold -0.061
    7_1_grt_repair   64,086 instances          setup -0.153   hold +0.079
    7_route          0 router violations       setup -0.593   hold +0.013
    7_3_hold         64,249 instances          setup -0.155   hold +0.060
    setup_eco: round 1 from 7_3_hold, setup -0.018 ns, hold 0.060 ns
    setup_eco: round 2 from 7_4_setup_eco, setup 0.037 ns, hold 0.060 ns
    7_4_setup_eco    64,250 instances, 1,242,345 um2

Top stage summaries and clock steps::

    5_place          46,083 instances          setup +0.418   hold -0.520
    6_cts            47,835 instances          setup +0.178   hold +0.080
    7_1_grt          overflow 0                setup -0.285   hold -0.252
    7_route          0 router violations       setup +0.239   hold +0.036
    7_3_hold         48,898 instances          hold +0.064
    setup_eco: round 1 from 7_3_hold, setup 0.316 ns, hold 0.064 ns
    clock_eco: 3 clock repeaters sized up
    clock_eco: 6 nets of changed cells rerouted
    clock_eco: 0 router violations

Sign-off verdicts (``runs/band_signoff_8.txt``, ``runs/top_signoff_9.txt``)::

    SIGNOFF OPEN csm_band (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN liard_csm (not signed off): 27 passed; open: size, levels; not applicable: lock, frozen, rebuilt, faults, record

Stage times on 8 threads, in seconds, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12

   * - Stage
     - csm_band
     - liard_csm
   * - synth
     - 42
     - 40
   * - floorplan, scan, pdn
     - 11
     - 11
   * - gplace, place
     - 159
     - 306
   * - cts
     - 138
     - 241
   * - grt
     - 197
     - 138
   * - route
     - 908
     - 826
   * - eco
     - 453
     - 696
   * - hold
     - 517
     - 417
   * - setup_eco
     - 968
     - 779
   * - finish, abstract
     - 110
     - 90
   * - Total
     - 3,503
     - 3,544

The partition's sign-off took 2,496 s on 6 cores while the top's flow
ran, the top's 1,190 s on 8 cores.

Before and After
================

The rebuild's figures are set against the earlier runs in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - band-signoff-7
     - band-signoff-8
     - top-signoff-8
     - top-signoff-9
   * - Setup slack, slow
     - +0.306 ns
     - +0.306 ns
     - +0.652 ns
     - +0.652 ns
   * - Hold slack, fast
     - +0.066 ns
     - +0.066 ns
     - +0.086 ns
     - +0.086 ns
   * - Port skew, ``clk_core``
     - not kept
     - 0.311 ns
     - 0.340 ns
     - 0.340 ns
   * - Placed cells
     - 64,246
     - 64,246
     - 48,892
     - 48,892
   * - Logic cells
     - 48,764
     - 48,764
     - 36,918
     - 36,918
   * - Utilization
     - 53.94%
     - 53.94%
     - n/a
     - n/a
   * - Power
     - 57.10 mW
     - 57.10 mW
     - 273.22 mW
     - 273.22 mW
   * - Worst static drop
     - 0.0905%
     - 0.0905%
     - 0.1485%
     - 0.1485%
   * - Mutants caught
     - 24 of 30
     - 24 of 30
     - 29 of 30
     - 29 of 30
   * - Lines and branches
     - 98.58%, 97.07%
     - 98.58%, 97.07%
     - 98.54%, 97.31%
     - 98.54%, 97.31%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - Bench runs, as sign-off times them
     - not kept
     - 99 s
     - not kept
     - 88 s

Project Checks
==============

``scripts/project_checks.sh`` on the two sign-off runs passed 7 of its 10
steps (``runs/project_checks_9.txt``). Flat timing passes, with the
top's layout now after its clock repeater step (``runs/flat_timing_6.txt``);
it equals ``runs/flat_timing_5.txt`` except for 4 ps more setup slack on
the worst crossing. The three failures are listed in the next section.

What Failed or Went Unchecked
=============================

- The partition's mutants check stays open at 24 of 30, and so does the
  top's levels check that reports it.
- The top's size check stays open at 36,918 cells against 30,000.
- The bench's nine runs took 99 s and 88 s as the two sign-off runs timed
  them, each beside other work, against the aim of 40 s.
- ``scripts/clock_interfaces.py`` fails on top-route-6: u_band3's
  registers are clocked 0.154 ns after the top's mean at the fast corner,
  over the limit of 0.15 ns, while they meet at the slow corner
  (+0.007 ns). The same layout was built as top-route-5, so top-signoff-8's
  layout missed it too; that session's project checks were lost with the
  machine before they were read. The fix is in ``runs/top_route_7.rst``.
- ``scripts/rc_correlation.sh`` fails at both levels as before: R within
  10% on 15.9% (partition) and 10.8% (top) of the nets over 100 um, C on
  43.5% and 36.6%, against 90%.
- GDS files were not compared byte for byte with the earlier runs, whose
  files were lost; the comparison rests on the reports and the sign-off
  figures above.
