=========================================================
rebuild-2: Both Levels Rebuilt on a Replaced Machine
=========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The machine was replaced again, and its build folder was gone. The new
machine runs Debian 13 with Verilator 5.046, Yosys 0.69, OpenROAD 26Q2 and
the sign-off command 1.6d. Both levels were built from commit 874e3b6 in
the project's workspace with an empty build folder, and signed off at
commit d6d8677, which changed only the mutant proofs and documents::

    make THREADS=8 liard_csm-abstract
    signoff run signoff/csm_band.toml  -j 5 --record      (band-signoff-9)
    signoff run signoff/liard_csm.toml -j 8 --record      (top-signoff-12)
    scripts/project_checks.sh                            (project-checks-11)

The layouts are named band-route-8 and top-route-8. Every stage summary,
the setup rounds, the top's clock repeater and feed steps, and every
sign-off figure equal those of band-route-7, top-route-7, band-signoff-8
and top-signoff-10 to the last printed digit. The project checks give
the same figures as project-checks-10, and the mutant proofs, added since,
pass (``runs/project_checks_11.txt``). The lock check passes in both runs, since they ran in the workspace.

The machine is faster: the partition took 2,816 s and the top 3,248 s on
8 threads, against 3,503 s and 3,544 s in rebuild-1, and sign-off's bench
check timed the nine runs at 67 s and 64 s, each beside other jobs,
against 99 s and 88 s.

Report Lines
============

Partition stage summaries (slow corner with the installed kit's cell
Liberty)::

    5_place          61,386 instances  52%   setup +0.223   hold -0.514
    6_cts            63,949 instances  54%   setup +0.211   hold +0.070
    7_1_grt          overflow 0                setup -1.327   hold -0.061
    7_1_grt_repair   64,086 instances          setup -0.153   hold +0.079
    7_route          0 router violations       setup -0.593   hold +0.013
    7_3_hold         64,249 instances          setup -0.155   hold +0.060
    7_4_setup_eco    64,250 instances, 1,242,345 um2, setup +0.036, hold +0.060

Top stage summaries and clock steps::

    5_place          46,083 instances          setup +0.418   hold -0.520
    6_cts            47,835 instances          setup +0.178   hold +0.080
    7_1_grt          overflow 0                setup -0.285   hold -0.252
    7_route          0 router violations       setup +0.239   hold +0.036
    setup_eco: round 1 from 7_3_hold, setup 0.316 ns, hold 0.064 ns
    clock_eco: 3 clock repeaters sized up
    feed_balance: worst offset 0.154 ns now, 0.109 ns expected with 1 root delay buffers and pads 1 1 0 0
    clock_eco: functional slack on its own extraction
    worst slack max 0.210
    worst slack min 0.064

Sign-off verdicts (``runs/band_signoff_9.txt``, ``runs/top_signoff_12.txt``)::

    SIGNOFF OPEN csm_band (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN liard_csm (not signed off): 28 passed; open: size, levels; not applicable: frozen, rebuilt, faults, record

Before and After
================

The figures of the two rebuilds are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rebuild-1 (band-signoff-8, top-signoff-10)
     - rebuild-2 (band-signoff-9, top-signoff-12)
   * - Partition setup, hold (ns)
     - +0.306, +0.066
     - +0.306, +0.066
   * - Top setup, hold (ns)
     - +0.652, +0.086
     - +0.652, +0.086
   * - Partition placed cells, power
     - 64,246, 57.10 mW
     - 64,246, 57.10 mW
   * - Top placed cells, power
     - 48,895, 273.24 mW
     - 48,895, 273.24 mW
   * - Partition mutants (all, control)
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20
   * - Bench runs as sign-off timed them
     - 99 s, 88 s
     - 67 s, 64 s
   * - Partition flow, top flow (8 threads)
     - 3,503 s, 3,544 s
     - 2,816 s, 3,248 s

What Failed or Went Unchecked
=============================

The partition's mutants check stays open on its tool row, and the top's
size and levels checks stay open on theirs. The GDS and SPEF files carry
the date they were written and were not compared byte for byte with the
earlier ones, which are gone with the old machine. ``make handoff`` was
not run again.
