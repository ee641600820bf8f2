==================================================================
top-route-7: Partition Feeds Set at Both Corners
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The project checks on the rebuild (``runs/rebuild_1.rst``) failed
``scripts/clock_interfaces.py`` on top-route-6. The registers of u_band3
were clocked 0.154 ns after the top's registers at the fast corner,
against the limit of 0.15 ns, while at the slow corner they were 0.007 ns
after. Every feed stage (tree, eco and hold) sets the partition pins by
their arrival at the slow corner only. The offsets of the four partitions
grow from west to east at the fast corner (+0.036, +0.072, +0.134 and
+0.154 ns) but not at the slow corner. The trunk along the strip has
eleven sg13g2_buf_16 600 um apart and is mostly wire, whose delay falls
less from slow to fast than a cell's does. The east partition has the
longest trunk and the fewest pads.

The fix is part of the top's own step after the setup rounds
(``flow/liard_csm_setup_eco.tcl``, commit ``ff4e81b``). After the clock
repeaters are sized, the step measures each partition's offset at both
corners, with the partition's latency at each corner from its abstract.
It measures the mean delay of the existing pads and root delay buffers at
both corners, and tries one to three root delay buffers with zero to four
added pads on each partition. It keeps the choice with the smallest worst
offset when that gains at least 0.01 ns. Pads are only added, since
removing one on a routed database stopped the incremental global route
before. The new cells are legalized with the others locked, their nets
rerouted and both corners extracted again. The partition's stages do not
read the file, so its layout and sign-off stand.

The run copied the build of the rebuild (band-route-7 and top-route-6) to
a folder of its own and ran ``make THREADS=8 liard_csm-abstract`` in a
checkout of ``b5e1675`` with the step's file as committed in ``ff4e81b``
less its new banner line. Only the top's setup_eco stage and the later
stages ran.

Report Lines
============

The step's choice (``logs/liard_csm_setup_eco.log``)::

    feed_balance: pad 0.135 / 0.055 ns over 51, root delay 0.109 / 0.045 ns over 6 (slow / fast)
    feed_balance: u_band0 offset slow -0.034 fast +0.036 ns
    feed_balance: u_band1 offset slow -0.030 fast +0.072 ns
    feed_balance: u_band2 offset slow +0.053 fast +0.134 ns
    feed_balance: u_band3 offset slow +0.007 fast +0.154 ns
    feed_balance: worst offset 0.154 ns now, 0.109 ns expected with 1 root delay buffers and pads 1 1 0 0
    clock_eco: 12 nets of changed cells rerouted
    clock_eco: 0 router violations
    clock_eco: functional slack on its own extraction
    worst slack max 0.210
    worst slack min 0.064

Offsets after the step (``scripts/clock_interfaces.py``)::

    u_band0/clk_core     fast      1.417      0.750         2.167        2.121      0.046  PASS
    u_band0/clk_core     slow      3.437      1.861         5.298        5.306     -0.008  PASS
    u_band1/clk_core     fast      1.453      0.750         2.203        2.121      0.082  PASS
    u_band1/clk_core     slow      3.442      1.861         5.303        5.306     -0.003  PASS
    u_band2/clk_core     fast      1.463      0.750         2.213        2.121      0.092  PASS
    u_band2/clk_core     slow      3.399      1.861         5.260        5.306     -0.046  PASS
    u_band3/clk_core     fast      1.482      0.750         2.232        2.121      0.111  PASS
    u_band3/clk_core     slow      3.354      1.861         5.215        5.306     -0.091  PASS

Sign-off run top-signoff-10 on this layout (``runs/top_signoff_10.txt``)::

    SIGNOFF OPEN liard_csm (not signed off): 27 passed; open: size, levels; not applicable: lock, frozen, rebuilt, faults, record

Flat timing across the levels on band-signoff-8 and top-signoff-10
(``runs/flat_timing_7.txt``)::

    func   slow      0.037      0.000     0.192      0.000     0.807     0.491      0
    func   fast      3.294      0.000     0.056      0.000     3.294     0.101      0

The project checks on band-signoff-8 and top-signoff-10 passed 8 of 10
steps (``runs/project_checks_10.txt``); only rc_correlation fails, at
both levels, as before.

The run's step file lacked the banner line of commit ``ff4e81b``, so the
setup_eco, finish and abstract stages were run once more from commit
``9798b33``, whose flow equals ``ff4e81b``. The netlist and the three
Liberty views came out byte for byte the same; the GDS and the SPEF carry
the date they were written, so they were not compared byte for byte. Its
sign-off, top-signoff-11 (``runs/top_signoff_11.txt``), gave the same
verdict, the same checks and the same recorded figures in
``signoff.csv``. ``make handoff`` then wrote the views of both levels.

Stage times on 8 threads: setup_eco with the step 803 s, finish 41 s,
abstract 57 s; sign-off 1,246 s on 8 cores.

Before and After
================

The step moved the partitions against the top's registers and changed
little else, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - top-route-6 / top-signoff-9
     - top-route-7 / top-signoff-10
   * - Worst partition offset, fast
     - 0.154 ns (u_band3), FAIL
     - 0.111 ns (u_band3)
   * - Worst partition offset, slow
     - 0.053 ns (u_band2)
     - 0.091 ns (u_band3)
   * - Top register mean latency, slow
     - 5.188 ns
     - 5.306 ns
   * - Step's own slack, setup and hold
     - +0.316, +0.064 ns
     - +0.210, +0.064 ns
   * - Sign-off setup and hold slack
     - +0.652, +0.086 ns
     - +0.652, +0.086 ns
   * - Port skew, ``clk_core``, slow
     - 0.340 ns
     - 0.340 ns
   * - Flat timing, worst crossing setup and hold
     - +0.879, +0.117 ns
     - +0.807, +0.101 ns
   * - Placed cells
     - 48,892
     - 48,895
   * - Power
     - 273.22 mW
     - 273.24 mW
   * - Verdict
     - OPEN (size, levels)
     - OPEN (size, levels)

What Failed or Went Unchecked
=============================

- The feed stages themselves still set the pins at the slow corner only;
  the step after the setup rounds corrects them. Setting them at both
  corners in the shared tree, eco and hold stages would rebuild the
  partition as well, and was not done.
- The worst crossing's hold slack at the fast corner fell by 16 ps, to
  +0.101 ns, since u_band1's new pad clocks its registers later.
- Size and levels stay open as before.
