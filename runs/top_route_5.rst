==================================================================
top-route-5: Top on band-route-6, Clock Repeater Step
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

band-route-6 gave the partition a new layout and abstract after the setup
rounds (``runs/band_route_6.rst``), so the top was built again on it. The
top's synthesis reads the partition as a black box and was up to date;
``make liard_csm-finish`` on 8 threads ran every later stage, in the
checkout ``/var/cache/ci_clone`` at commit ``2190f60``.

Sign-off run top-signoff-7 on that layout passed every check but one
(``runs/top_signoff_7.txt``)::

    FAIL  clocks       15 of 16 items passed, 687 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.50222 ns (at most 0.5),
            u_slice2.gain_word[11]$_DFF_PN0_/CLK at 5.691, mean 5.189; 1 of 68 port registers over

The register's clock came from a leaf buffer through a wire repeater, a
sg13g2_buf_2 that the tree stage's ``repair_clock_nets -max_wire_length
400`` had inserted, and a far-sink buffer beside the register. With its
0.232 ns and 0.178 ns of output slew at the slow corner, the sg13g2_buf_2
made the register the latest of the design. Two more sg13g2_buf_2 stood
on clock nets; every other clock buffer was sg13g2_buf_4 or larger.

The fix is a step of the top's own after the setup rounds
(``flow/liard_csm_setup_eco.tcl``, commits ``b7269de`` and ``0ea5be6``),
run by ``flow/run_stage.sh`` in a session of its own at the end of the
setup_eco stage. It sizes every buffer on a clock net that is weaker than
sg13g2_buf_4 up to the tree root's sg13g2_buf_8, legalizes the changed
cells with the others locked, reroutes their nets, extracts both corners
again and reports the latest registers against the mean. The partition's
stages do not read the file, so its layout and sign-off stand. The fix
could equally be made in the tree stage itself; that would rebuild both
levels from the tree on, and is left for the next rebuild.

The stage hashes changed with commit ``3ce8117``. The existing build was
taken over by recomputing each stage's hash both ways from the same
inputs and keeping a stage where the old value matched the stored one. A
first start of make, before that, rebuilt the partition's floorplan, scan
and power-grid checkpoints from unchanged inputs and was stopped in its
global placement; no later partition checkpoint and none of its finished
views were written.

Report Lines
============

Stage summaries of the flow (slow corner with the installed kit's cell
Liberty; the flow's constraints leave ``scan_en`` free, so the summaries
from eco on show a shift path from ``scan_en`` at the functional period)::

    5_place         46,083 instances      setup +0.418   hold -0.520
    6_cts           47,835 instances      setup +0.178   hold +0.080
    7_1_grt         overflow 0            setup -0.285   hold -0.252   724 antenna diodes at partition edges
    7_1_grt_repair  48,658 instances      setup +0.058   hold +0.081
    7_route         0 router violations   setup +0.239   hold +0.036   48,693 instances
    7_3_hold        0 router violations   hold +0.064                   48,898 instances
    setup_eco: round 1 from 7_3_hold, setup 0.316 ns, hold 0.064 ns

Tree stage and partition feed::

    cts: u_report_queue.u_sram.u_macro/A_CLK late by 0.639 ns, tap moved from clknet_3_3_1_clk_core to clknet_1_0_5_clk_core
    cts: u_loop_state.u_memory.u_macro/A_CLK late by 0.473 ns, tap moved from clknet_3_3_1_clk_core to clknet_1_0_6_clk_core
    cts: partition clock trunk of 11 buffers
    cts: u_band0/clk_core leads the registers by 1.909 ns, 1.861 ns wanted
    cts: u_band3/clk_core leads the registers by 1.844 ns, 1.861 ns wanted

Clock repeater step (``logs/liard_csm_setup_eco.log``)::

    clock_eco: wire21457 sg13g2_buf_2 to sg13g2_buf_8
    clock_eco: wire21455 sg13g2_buf_2 to sg13g2_buf_8
    clock_eco: wire21459 sg13g2_buf_2 to sg13g2_buf_8
    clock_eco: 6 nets of changed cells rerouted
    clock_eco: 0 router violations
    clock_eco: u_report_queue.u_sram.read_data_reg[5]$_DFF_P_/CLK  slow 5.631 ns, 0.443 ns after the mean
    clock_eco: functional slack on its own extraction
    worst slack max 0.316
    worst slack min 0.064

Clock arrivals after the step (``reports/7_4_setup_eco.sram``)::

    clk_core                              slow  earliest 4.977  mean 5.188  latest 5.631
    clk_core                              fast  earliest 1.987  mean 2.072  latest 2.248
    u_band0/clk_core                      slow  lead 1.895   fast 0.714
    u_band3/clk_core                      slow  lead 1.854   fast 0.596
    u_loop_state.u_memory.u_macro/A_CLK   slow  lead 0.675   fast 0.272
    u_report_queue.u_sram.u_macro/A_CLK   slow  lead 0.661   fast 0.271

Stage times on 8 threads: gplace 506 s, cts 470 s, grt 332 s, route
2,008 s, eco 1,424 s, hold 1,007 s, setup_eco with the clock repeater
step 1,931 s, finish 84 s, abstract 162 s.

Sign-off
========

Sign-off run top-signoff-7 read the layout before the clock repeater step
(checkout of commit ``80cd401``, 8 cores, 41 minutes). It failed the
clocks check on one port register, as quoted above, and passed every
other check, DRC and LVS included; the size check is open as listed.

Sign-off run top-signoff-8 read the layout after the step (checkout of
commit ``b5e1675``, 8 cores, ``--record``, 2,576 s). Its verdict was
SIGNOFF OPEN with 28 checks passed. The two open checks were size (36,918
top cells against 30,000, listed as pending) and levels, which reports
the partition's own verdict, open on its mutants. The figures below were
read from the run's output in the session that made it. The machine was
replaced before its log, its report and its ``signoff.csv`` row were
copied into the repository, so no excerpt of it is committed; the rebuild
from a clean checkout in ``runs/rebuild_1.rst`` runs it again.

The run's figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - top-signoff-8
   * - Worst setup slack, functional, slow
     - +0.652 ns
   * - Worst hold slack, fast
     - +0.086 ns
   * - Port skew, ``clk_core``, slow
     - 0.340 ns
   * - Clock skew
     - 0.653 ns
   * - Mean clock latency, slow
     - 5.189 ns
   * - Top cells, buffers and ties aside
     - 36,918
   * - Placed cells
     - 48,892
   * - Registers
     - 5,195
   * - Power
     - 273.22 mW
   * - Worst static drop
     - 0.1485%
   * - DRC violations
     - 0
   * - LVS
     - 12 of 12 items passed
   * - Mutants caught
     - 29 of 30 (96.7%)
   * - Line and branch coverage
     - 98.54% and 97.31%
   * - Wire length
     - 2,983,013 um

Before and After
================

The clock repeater step changed the port register's clock and nothing
that the other checks judge, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - top-signoff-7
     - top-signoff-8
   * - Port skew, ``clk_core``, slow
     - 0.502 ns
     - 0.340 ns
   * - Clocks check
     - FAIL
     - PASS
   * - Clock skew
     - 0.713 ns
     - 0.653 ns
   * - Worst setup slack
     - +0.652 ns
     - +0.652 ns
   * - Worst hold slack
     - +0.086 ns
     - +0.086 ns
   * - DRC violations
     - 0
     - 0
   * - Verdict
     - FAIL
     - OPEN (size, levels)

What Failed or Went Unchecked
=============================

- The fix in the tree stage itself was not made. The step after the setup
  rounds stands in for it, and the tree stage still inserts sg13g2_buf_2
  wire repeaters that the step then sizes up.
- The size check stays open: 36,918 top cells against 30,000.
- The levels check stays open while the partition's sign-off is open on
  its mutants (24 of 30, ``runs/band_route_6.rst``).
- The top's configuration leaves out the extra DRC rules
  (``extra_rules = false``); the kit's main deck and the strict antenna
  deck of ``scripts/`` were run on the top's GDS, the extra rules only at
  the partition.
- The log, report and ``signoff.csv`` row of top-signoff-8 were not kept,
  as said above.
