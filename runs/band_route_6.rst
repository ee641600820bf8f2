==================================================================
band-route-6: Partition Setup Rounds under Make, Seventh Sign-off
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

On band-route-5 the hold stage's own extraction read -0.155 ns of setup at
the slow corner with the installed kit's cell Liberty, on the cell table
multiply-add's path from ``u_cell_table.u_maf.stage1_sum[29]`` to
``stage2_magnitude[47]``. Sign-off, which times with the flow platform's
older revision, read +0.136 ns there, so flat timing across the levels
failed (``runs/flat_timing_4.txt``, ``runs/liberty_revision.rst``).

The flow of commit ``3fc1f66`` adds the setup_eco stage between hold and
finish. Each round runs in its own session: it reads the previous
database with its slow and fast extraction, repairs setup with sizing, pin
swaps and buffering, legalizes only the changed cells, reroutes their nets
and extracts again. The stage repeats until its own extraction meets
setup, at most four rounds. This run copied band-route-5's build up to
its hold stage to ``/var/cache/band6-build`` and ran ``make
csm_band-abstract`` on 8 threads in a checkout of ``2190f60``, which ran
setup_eco, finish and the three abstract views.

Report Lines
============

Rounds of the setup_eco stage (``logs/setup_eco.log``; each round's
starting slack is on the previous round's extraction)::

    setup_eco: round 1 from 7_3_hold, setup -0.018 ns, hold 0.060 ns
    setup_eco: round 2 from 7_4_setup_eco, setup 0.037 ns, hold 0.060 ns

Repair inside each round (``logs/setup_eco_1.log``, ``setup_eco_2.log``;
the repair's estimate, before the reroute)::

    round 1    0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -0.155 | 42 endpoints
    round 1 final | 0 | 26 | 1 | 0 | 32 | +0.0% |  0.128
    round 2    0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -0.018 | 23 endpoints
    round 2 final | 0 | 12 | 0 | 0 | 30 | +0.0% |  0.192
    setup_eco: 0 router violations   (both rounds)

Stage summary after the last round (the flow's constraints leave
``scan_en`` free)::

    Design area 1242345 um^2 54% utilization.
    worst slack max 0.036
    worst slack min 0.060
    Instances 64250

SRAM clock leads and register arrivals (``reports/7_4_setup_eco.sram``)::

    clk_core  slow  earliest 1.613  mean 1.934  latest 2.454
    clk_core  fast  earliest 0.645  mean 0.768  latest 0.985
    u_cell_table.u_cell_table.u_macro/A_CLK   slow lead 0.544   fast 0.239
    u_history_ctrl.u_hist0.u_macro/A_CLK      slow lead 0.511   fast 0.230
    u_history_ctrl.u_hist1.u_macro/A_CLK      slow lead 0.505

The abstract's clock latency (``abstract/csm_band_clock_*.txt``) is slow
1.861, typ 1.159 and fast 0.750 ns, as in band-route-5. It is written
without the clock port's driving cell, which accounts for the 0.073 ns
between it and the mean arrival above.

Stage times on 8 threads: setup_eco 2,275 s, finish 75 s, abstract 124 s.

Sign-off
========

Sign-off run band-signoff-7 (``signoff run signoff/csm_band.toml -j 6
--record``, from a checkout of ``2190f60``) passed 27 checks; only mutants
is open, with its pending row (``runs/band_signoff_7.txt``)::

    PASS  slack        42 of 42 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 1594 s
    PASS  lvs          11 of 11 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 4374 s
    OPEN  mutants      1 of 2 items passed, 4411 s
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF OPEN csm_band (not signed off): 27 passed; open: mutants

Before and After
================

The sign-off figures of the partition before and after the setup rounds
are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - band-signoff-6 (band-route-5)
     - band-signoff-7 (band-route-6)
   * - Setup at slow, sign-off
     - +0.136 ns
     - +0.306 ns
   * - Setup at slow, flow with the kit's Liberty
     - -0.155 ns
     - +0.037 ns
   * - Hold at fast
     - +0.066 ns
     - +0.066 ns
   * - Utilization
     - 53.93%
     - 53.94%
   * - Placed cells
     - 64,245
     - 64,246
   * - Mutants caught (the run's bench)
     - 23 of 30
     - 24 of 30
   * - Power on the workload
     - 57.08 mW
     - 57.10 mW
   * - IR drop
     - 0.091%
     - 0.0905%
   * - Wire length
     - 2,726,434 um
     - 2,726,390 um

What Failed or Went Unchecked
=============================

Mutants stay open at 24 of 30 against 26; the six survivors are those of
band-mutants-7 (``runs/band_mutants_7.txt``). The SRAM pins still lead the
registers by 0.41 to 0.54 ns at slow, short of the plan's 0.7 ns; sign-off
timing passes with them. The rounds repaired setup only: they do not
touch hold, which stayed at +0.060 ns on the flow's extraction. The stage
count of rounds (two) depends on the first round's reroute, so another
layout may need up to the four that the stage allows; a layout that
still misses after four goes on to finish, with the miss printed in the
stage's log only.
