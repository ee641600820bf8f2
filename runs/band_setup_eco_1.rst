==================================================================
band-setup-eco-1: Setup Rounds on the Routed Partition (Trial)
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

With the installed kit's cell Liberty (revision 0.1.4) the finished
partition of band-route-5 misses setup at the slow corner by 0.155 ns, on
the cell table multiply-add's path from ``u_cell_table.u_maf.stage1_sum[29]``
to ``stage2_magnitude[47]``, on the hold stage's own extraction and on
sign-off's alike (``runs/liberty_revision.rst``). The hold stage had
repaired that path to +0.007 ns on the eco stage's extraction; the nets of
its 14 resized cells were then rerouted, and the final extraction read
-0.155 ns.

``flow/setup_eco.tcl`` is one more round on the routed database: it reads
the hold stage's result and its corner extraction, repairs setup with scan
shift and test mode held off (sizing, pin swaps, buffers and load
splitting), repairs hold, legalizes only the changed cells, reroutes their
nets and extracts again in a session of its own. It was run on a copy of
band-route-5's build folder, outside the flow's stages, on 4 and then 6
threads. Between rounds the copy's hold-stage database and extraction were
replaced by the round's result. The first round used a setup margin of
0.10 ns; after it, repair's estimate proved 0.18 ns better than the
extraction, since repair estimates the wires of the resized cells' nets
from placement, and later rounds used 0.25 ns.

Report Lines
============

Each round's functional setup slack at the slow corner, on the
extraction it starts from, repair's own estimate, and the extraction
after it::

    round 1   start -0.155   repair estimate +0.095   4 resized, 14 pin swaps, 14 nets rerouted      extracted -0.086
    round 2   start -0.086   repair estimate +0.118   24 resized, 1 buffer, 33 pin swaps, 79 nets    extracted -0.039
    round 3   start -0.039   repair estimate +0.184   5 resized, 25 pin swaps, 13 nets rerouted     extracted +0.045

Router and hold after each round::

    setup_eco: 0 router violations
    worst slack min 0.060

Results
=======

The trial's figures are compared with the hold stage's in the following
table (slow corner, functional mode, the kit's Liberty revision 0.1.4).

.. list-table::
   :header-rows: 1

   * - Item
     - band-route-5 hold stage
     - Round 1
     - Round 2
     - Round 3
   * - Worst setup slack, extracted
     - -0.155 ns
     - -0.086 ns
     - -0.039 ns
     - +0.045 ns
   * - Setup TNS, extracted
     - -0.285 ns
     - -0.114 ns
     - -0.039 ns
     - 0
   * - Worst hold slack, extracted
     - +0.060 ns
     - +0.060 ns
     - +0.060 ns
     - +0.060 ns
   * - Cell and SRAM area
     - 1,242,205 um2
     - 1,242,216 um2
     - 1,242,312 um2
     - 1,242,327 um2

Stage Trial
===========

The round then became ``flow/setup_round.tcl``, and ``flow/setup_eco.tcl``
runs it, each round in a session of its own, until the round's extraction
meets setup and hold, at most four times. It is the flow's setup_eco stage
between hold and finish. On the same copy, restored to band-route-5's hold
stage, the stage's first round (margin 0.25 ns from the start) and a
second round run with the round script alone gave::

    round 1   start -0.155   repair estimate +0.128   26 resized, 1 buffer, 32 pin swaps, 82 nets   extracted -0.018
    round 2   start -0.018   12 resized, 37 nets rerouted                                            extracted +0.037
    setup_eco: 0 router violations
    worst slack min 0.060

The stage's first run read its round result in seconds rather than ns and
stopped after one round; the second round was therefore run by hand with
the corrected script. With the correction (commit ``3fc1f66``) the stage
then ran whole under ``make csm_band-abstract`` on 8 threads, in a build
folder copied from band-route-5, with every earlier stage up to date, and
repeated the same rounds exactly (band-route-6)::

    setup_eco: round 1 from 7_3_hold, setup -0.018 ns, hold 0.060 ns
    setup_eco: round 2 from 7_4_setup_eco, setup 0.037 ns, hold 0.060 ns
    run_stage: csm_band setup_eco done in 2275 s
    run_stage: csm_band finish done in 75 s
    run_stage: csm_band abstract done in 124 s

Its summary reads 1,242,345 um2 (54%) and 64,250 instances, and the
abstract's partition clock latency is unchanged (slow 1.861 ns, fast
0.750 ns). Sign-off has not been run on band-route-6, and the top has not
been rebuilt on its abstract.

What Failed or Went Unchecked
=============================

Three rounds closed the gap: the third read +0.045 ns of setup and
+0.060 ns of hold at the slow corner on its own extraction, with no router
violation. The SRAM clock leads did not change. Each round takes about 30
minutes, most of it reading the extraction, the router's first passes and
the extraction itself. The partition's layout, its sign-off and the top
are still those of band-route-5 and top-route-4. Sign-off was not
run on the trial's databases, and neither was the fast corner's setup.
