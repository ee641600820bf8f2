==================================================================
top-route-4: Top on band-route-5 with Unmerged Registers
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Sign-off's rtl check failed on top-route-3 (2,763 of 4,918 registers in
top-signoff-5), because Yosys had merged equal registers across units.
This run rebuilds the top from synthesis with the flow of commit
``8b7e7f9``, which keeps registers from merging, on the abstract of
band-route-5 (``runs/band_route_5.rst``), on the same 7,485.12 x
1,651.86 um die and 8 threads (``make liard_csm-finish``). The top's hold
stage repairs with the 0.06 ns margin of commit ``479d88e``, which
top-route-3 predates.

Before the sign-off run, sign-off's rtl check was run on this run's
global-route database with the top's configuration copied outside the
repository and ``files.synth`` and ``files.odb`` pointed at this run's
synthesis netlist and ``7_1_grt.odb``. It passed (6 of 6 items, 59 s), and
the ``liard_csm:rtl`` pending row was removed (``1a4b5f9``).

Report Lines
============

Stage summaries of the flow (slow corner with the installed kit's cell
Liberty; the flow's constraints leave ``scan_en`` free, so the summaries of
eco and hold show a shift path from ``scan_en``)::

    5_place         46,097 instances      setup +0.348   hold -0.528
    6_cts           47,852 instances      setup +0.076   hold +0.080
    7_1_grt         overflow 0            setup -0.267   hold -0.269   718 antenna diodes at partition edges
    7_1_grt_repair  48,664 instances      setup +0.066   hold +0.081
    7_route         0 router violations   setup +0.241   hold +0.057
    7_2_eco         0 router violations   hold +0.076                   48,877 instances
    7_3_hold        0 router violations   functional setup +0.054   hold +0.059   48,891 instances

Tree stage, SRAM taps and partition feed::

    cts: u_loop_state.u_memory.u_macro/A_CLK late by 0.479 ns, tap moved from clknet_3_3_1_clk_core to clknet_1_0_6_clk_core
    cts: u_report_queue.u_sram.u_macro/A_CLK late by 0.598 ns, tap moved from clknet_3_3_1_clk_core to clknet_1_0_5_clk_core
    cts: partition clock trunk of 11 buffers
    cts: 4 root delay buffers, register mean 4.669 to 5.050 ns
    cts: u_band0/clk_core leads the registers by 1.905 ns, 1.861 ns wanted
    cts: u_band3/clk_core leads the registers by 1.838 ns, 1.861 ns wanted

Hold stage::

    clock feed: u_band0/clk_core arrives 3.156 ns, target 3.353 ns, 18 pads, +2
    clock feed: u_band3/clk_core arrives 3.259 ns, target 3.353 ns, 6 pads, +1
    [INFO ANT-0002] Found 0 net violations.
    hold: 0 router violations

Strip SRAM clock leads after the hold stage::

    u_loop_state.u_memory.u_macro/A_CLK          slow  0.743   fast 0.298
    u_report_queue.u_sram.u_macro/A_CLK          slow  0.629   fast 0.263

Stage times on 8 threads::

    synth 77 s   gplace 878 s   place 76 s   cts 608 s   grt 351 s   route 2,070 s
    eco 1,141 s   hold 1,053 s   finish 74 s

Sign-off
========

Sign-off run top-signoff-6 (``signoff run signoff/liard_csm.toml -j 8
--record``, from a checkout of commit ``1a4b5f9``) was started once the top
was finished, while the partition's run band-signoff-6 was still going.
Its results are in ``runs/top_signoff_6.txt``. The rtl check passes on
this layout, as do timing at every corner in both modes, size aside every
physical check reported so far, the bench, coverage, gate-level simulation
and mutants::

    PASS  rtl          6 of 6 items passed, 1044 s
    PASS  slack        39 of 39 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 2571 s
    OPEN  size         1 of 2 items passed, 12 s
            fail cells: 36918 cells (at most 30000), buffers and ties aside; 20000 planned

Two checks failed for reasons outside the layout:

* crossings (7 of 9): with every register kept apart, the core's
  synchronized reset ``u_core_reset_sync.stage2_reg`` now reaches the APB
  side's core-in-reset flag under its own name. In earlier netlists Yosys
  had merged the five identical reset synchronizers, and the one flop left
  was named after a slice's, so the configuration's entry for the slices'
  resets had matched this crossing. Commit ``9aadc8c`` lists the crossing
  as a synchroniser and removes the slice entry, which matches nothing
  now; ``--only crossings`` on the same layout then passes 9 of 9.
* lvs (ERROR, 12 of 13): the check needs the partition's sign-off run to
  have ended, and band-signoff-6 ended at 23:20, after the top's LVS
  check had run. ``--only lvs`` run afterwards on the same layout is in
  ``runs/top_signoff_6.txt``.

Before and After
================

The figures of both top runs are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-3, top-signoff-5
     - top-route-4, top-signoff-6
   * - Instances after the hold stage
     - 48,098
     - 48,891
   * - Top cells, buffers and ties aside
     - 36,488
     - 36,918
   * - Setup, slow corner, functional mode
     - +0.360 ns
     - +0.444 ns
   * - Hold, fast corner, functional mode
     - +0.067 ns
     - +0.088 ns
   * - Registers differing from the RTL
     - 2,763 of 4,918
     - none
   * - Partition clock latency balanced to (slow)
     - 1.908 ns
     - 1.861 ns

What Failed or Went Unchecked
=============================

The full run's verdict carries the two failures above; each was met again
by a partial run on the same layout, which is not a sign-off. The top's
DRC decks run for hours on the 7.5 x 1.7 mm GDS; where they had not ended
when this record was written, ``runs/top_signoff_6.txt`` says so. The
stricter antenna deck for nets across a partition's edge is reported in
``runs/top_signoff_6.txt`` where it was run. The top's cell count stays
over its limit.
