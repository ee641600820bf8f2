==================================================================
band-route-5: Partition with Unmerged Registers, Finished
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

band-route-4 took the partition through the flow of commit ``8b7e7f9``,
whose synthesis keeps every register and keeps registers from merging,
and had reached the eco stage when its session ended
(``runs/band_route_4.rst``). This run carries on from its eco database, in
the same build folder, on 8 threads: ``make csm_band-abstract`` found every
stage up to eco up to date by the content of its inputs and ran the hold
stage, finish and the three abstract views. The flow scripts are those of
``8b7e7f9``; later commits up to ``947318a`` change no flow input of the
partition.

The aim was a finished layout whose registers all match the RTL, so that
sign-off's rtl check passes on both levels, and a new abstract for the top
(top-route-4).

Report Lines
============

Stage summaries of the flow (slow corner with the installed kit's cell
Liberty; placement and tree on estimated wires, route and eco on the
flow's nominal extraction; the flow's constraints leave ``scan_en``
free)::

    5_place         area 1,188,201 um2 (52%)   setup +0.223   hold -0.514   61,386 instances
    6_cts           area 1,238,083 um2 (54%)   setup +0.211   hold +0.070   63,949 instances
    7_1_grt_repair  area 1,240,507 um2 (54%)   setup -0.153   hold +0.079   64,086 instances
    7_route         0 router violations        setup -0.593   hold +0.013
    7_2_eco         0 router violations        setup +0.067   hold +0.044   64,249 instances
    7_3_hold        0 router violations        setup -0.155   hold +0.060   64,249 instances

Hold stage, setup repair on the slow corner's extraction with scan shift
and test mode held off::

    worst slack max -0.272
    worst slack min 0.060
       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.272 | -17.7 | -1.1 | 14 | u_cell_table.u_maf.stage2_magnitude[47]
    final |  0 | 14 |  0 |  0 | 12 | +0.0% |  0.007 | -14.8 |  0.0 |  1 | u_cell_table.u_maf.stage2_magnitude[47]
    [INFO RSZ-0033] No hold violations found.
    hold: 0 router violations

The repair reached +0.007 ns on the eco stage's extraction, but the hold
stage's own final extraction reads -0.155 ns on the same multiply-add path
(``u_cell_table.u_maf.stage1_sum[29]`` to ``stage2_magnitude[47]``), with
the installed kit's Liberty. The 14 resized cells were legalized, up to
26.5 um away, and their 55 nets rerouted, which took the gain back.

SRAM clock leads after the hold stage (``reports/7_3_hold.sram``)::

    u_cell_table.u_cell_table.u_macro/A_CLK      slow  0.542   fast 0.238
    u_history_ctrl.u_hist0.u_macro/A_CLK         slow  0.511   fast 0.230
    u_history_ctrl.u_hist1.u_macro/A_CLK         slow  0.505   fast 0.228
    u_sss_detector.u_sss_capture.u_macro/A_CLK   slow  0.413   fast 0.186

Partition clock latency in the abstract (``abstract/csm_band_clock_*.txt``)::

    slow 1.861   typ 1.159   fast 0.750

Stage times on 6 threads (band-route-4) and 8 threads (this run)::

    synth 117 s   gplace 860 s   cts 536 s   grt 931 s   route 4,003 s   eco 1,753 s
    hold 1,251 s   finish 77 s   abstract 198 s

Sign-off
========

Sign-off run band-signoff-6 (``signoff run signoff/csm_band.toml -j 4
--record``, from a checkout of commit ``947318a``) passed 27 checks, rtl,
DRC and LVS among them; only mutants is open (``runs/band_signoff_6.txt``)::

    PASS  rtl          7 of 7 items passed, 2578 s
    PASS  lvs          11 of 11 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 6591 s
    OPEN  mutants      1 of 2 items passed, 7143 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF OPEN csm_band (not signed off): 27 passed; open: mutants

A first start of this sign-off run, on commit ``3a63b49`` with its
``csm_band:rtl`` pending row still in place, failed its rtl check only
because nothing failed under that row any more; it was stopped, the row
was removed (``947318a``), and the run was started again.

The bench of this run is the one of ``947318a``. The bench of commit
``b999c25`` adds the sss_edge cells to the peak_window run and catches 24
of 30 (band-mutants-7, ``runs/band_mutants_7.txt``).

Before and After
================

The sign-off figures of both partition layouts are compared in the
following table.

.. list-table::
   :header-rows: 1

   * - Item
     - band-signoff-5 (band-route-3)
     - band-signoff-6 (band-route-5)
   * - Setup, hold (worst corner)
     - +0.275 ns, +0.081 ns
     - +0.136 ns, +0.066 ns
   * - Utilization
     - 52.87%
     - 53.93%
   * - Logic cells, placed cells, registers
     - 47,713, 62,878, 6,954
     - 48,764, 64,245, 7,261
   * - Registers differing from the RTL
     - 742 of 7,042
     - none
   * - Mutants caught
     - 19 of 30 (its bench)
     - 23 of 30 (its bench)
   * - Line and branch coverage
     - 97.93%, 96.36%
     - 98.58%, 97.07%
   * - Power on the workload
     - 54.98 mW
     - 57.08 mW
   * - IR drop
     - 0.087%
     - 0.091%
   * - Wire length
     - 2,636,320 um
     - 2,726,434 um

What Failed or Went Unchecked
=============================

Mutants stay open (23 of 30 with this run's bench, 24 of 30 with the
bench of ``b999c25``, against 26). Keeping every register apart puts the
partition at 53.93% of its core at sign-off; after placement, before the
tree, it is 1,188,201 um2 of 2,303,214 um2, or 51.59%, so the outline
still places the frozen RTL at 52% as the specification defines it. The
SRAM pins lead the registers by 0.41 to 0.54 ns at slow after routing,
less than in band-route-3 and short of the plan's 0.7 ns; sign-off's
timing passes with them. Setup at sign-off is 0.139 ns less than on
band-route-3. The flow reads every slack against the kit's Liberty
revision 0.1.4, which is 0.1 to 0.29 ns more pessimistic than sign-off's
revision 0.1.3 on this block (``runs/liberty_revision.rst``): with it, on
sign-off's own parasitics, the partition misses setup by 0.155 ns on the
multiply-add path above, where sign-off reads +0.136 ns. Flat timing
across the levels therefore fails at the slow corner
(``runs/flat_timing_4.txt``). Three setup rounds on a copy of this
layout, with ``flow/setup_eco.tcl``, reached +0.045 ns
(``runs/band_setup_eco_1.rst``); this layout and its sign-off predate
them.
