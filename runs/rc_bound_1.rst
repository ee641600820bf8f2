========================================================
rc-bound-1: What an Estimate Before Extraction Can Reach
========================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The specification asks for wire R and C before routing within 10% of
extraction on 90% of the nets over 100 um. The placement estimate misses it
at both levels (project checks on band-signoff-8 and top-signoff-10), and
the layer RC fit of layer-rc-fit moved the medians but not the spread. This
run measured two things on the same layouts, to find whether any estimate
that the flow can make before detailed routing could meet the target.

First, the global route's estimate. ``scripts/rc_correlation.sh
--global-route`` loads the database after global route and its repair
(``build/LEVEL/7_1_grt.odb``), routes it globally again with the layer
adjustments of ``flow/grt.tcl``, and writes ``estimate_parasitics
-global_routing``, which follows the routed layers and vias of each net. It
compares that estimate with the nominal extraction of the sign-off run, as
the project check does for the placement estimate.

Second, a bound. ``scripts/fit_layer_rc.py`` now also applies its fitted
per-layer values to each net's routed length on each layer, and its via
resistance to the net's via count, and reports the share of nets within 10%.
No estimate made before routing knows the routed lengths, so no such
estimate with one value per layer can do better than this share.

The bound settles the question for capacitance. With the true routed
lengths, the best per-layer values put 48.3% of the partition's nets and
39.2% of the top's within 10% of extracted C. Extracted capacitance depends
on the neighbouring wires on each side and on the layers above and below,
which differ from net to net by about 25% either way. Resistance follows
the routed lengths and via counts within 10% on 99% of the nets, so R could
meet the target only if the estimate knew the routes.

Nothing in the flow changed. The target stays unmet at both levels, and the
project check keeps judging the placement estimate as before.

Report Lines
============

Global-route estimate against extraction, partition (band-route-7 against
band-signoff-8)::

    nets over 100 um in both: 7066; 4 left out (missing from a SPEF); 13 left out (pins changed after placement)
    R all       7066   20.0%  +19.2%   +0.4%  +40.5% +235.1%  FAIL
    C all       7066   39.9%   +7.3%  -26.3%  +40.9% +735.0%  FAIL

Global-route estimate against extraction, top (top-route-7 against
top-signoff-10)::

    nets over 100 um in both: 7611; 9 left out (missing from a SPEF); 19 left out (pins changed after placement)
    R all       7611   23.9%  +16.5%   -5.5%  +39.7%  +96.5%  FAIL
    C all       7611   36.4%   -6.8%  -42.8%  +33.1% +102.7%  FAIL

Fits on the pairs (``fit_layer_rc.py --pairs``), placement estimate of the
project checks, partition then top::

    fit_layer_rc: signal nets within 10%: R 15.9% to 19.7%, C 43.5% to 44.0%
    fit_layer_rc: fitted values on the routed lengths, within 10%: R 99.3%, C 48.3%
    fit_layer_rc: signal nets within 10%: R 10.8% to 15.6%, C 36.7% to 45.1%
    fit_layer_rc: fitted values on the routed lengths, within 10%: R 100.0%, C 39.2%

Fits on the pairs of the global-route estimate, partition then top::

    fit_layer_rc: signal nets within 10%: R 21.2% to 68.4%, C 40.4% to 45.0%
    fit_layer_rc: fitted values on the routed lengths, within 10%: R 99.2%, C 48.7%
    fit_layer_rc: signal nets within 10%: R 26.6% to 67.1%, C 35.3% to 36.5%
    fit_layer_rc: fitted values on the routed lengths, within 10%: R 99.9%, C 39.2%

Before and After
================

The share of nets over 100 um within 10% of extraction is given in the
following table for each estimate. The target is 90% for R and for C.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Partition R
     - Partition C
     - Top R
     - Top C
   * - Placement, as the flow uses it
     - 15.9%
     - 43.5%
     - 10.8%
     - 36.7%
   * - Global route, as the flow uses it
     - 20.0%
     - 39.9%
     - 23.9%
     - 36.4%
   * - Global route, best scale on signal nets
     - 68.4%
     - 45.0%
     - 67.1%
     - 36.5%
   * - Routed lengths with fitted layer values (bound)
     - 99.3%
     - 48.3%
     - 100.0%
     - 39.2%

What Failed or Went Unchecked
=============================

The target is not met by any estimate tried, and the capacitance bound
shows that no estimate with one capacitance per um for each layer can meet
it on these layouts. An estimate that models the neighbours of each wire
was not tried, since OpenROAD offers none before detailed routing. The
global-route estimate was made by routing the saved database again, which
gives the same routes only where global route is deterministic for a
reloaded database; this was not compared with the guides of the flow's own
run. The scaled global-route figures come from ``fit_layer_rc.py``'s
candidate file, which was not used by any flow run.
