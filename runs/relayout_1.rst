=====================================================
relayout-1: Both Levels Laid Out with the Mended RTL
=====================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

The RTL of commit d57b542 mends four defects of the RTL of 788e7b7: WC
fields cleared whatever the byte strobes, a STATUS clear that lost a
spacing error in its own clock, colliding timings beyond two that were
never captured in turn, and a clamp to a zero limit that kept the limit's
other bits (rtl-mends-1). Each is an RTL change inside the partition, so
both levels were laid out again from synthesis in the workspace, with an
empty build folder, by ``make -j 2 THREADS=8 signoff``. The layouts are
named band-route-13 and top-route-13, their sign-off runs band-signoff-13
and top-signoff-16, and the project checks project-checks-15.

Two flow changes came with the RTL. ``make signoff`` now runs the scan
flush and the four-state reset simulation, each after its self-test, on
the final netlists that sign-off reads at both levels (project checks 12
to 15). The kit setup names sg13g2_buf_16 as the top's clock trunk buffer,
which the tree stage places past the don't-use list; the trunk itself is
unchanged.

A first layout of d57b542, band-route-12, reached the partition's sign-off
with 76 open nets, which its lvs and parasitics checks failed. The partition's setup
rounds had started from -0.358 ns on extraction, where the release's had
started from +0.180 ns, and their repair swapped the pins of 64, 43 and 38
cells. The reroute after a round took only the nets of added, resized or
moved cells, so a net moved between the inputs of a cell that kept its
master and place kept its old wire. ``flow/reroute.tcl`` now also reroutes
every net that gained or lost a pin of such a cell; on that layout's hold
database a swapped nand2 then rerouted both of its nets. The partition was
run again from its eco stage at commit 3e9d38d, and the top from
synthesis. The tree, global route and route stages of the first layout
were kept: ``flow/run_stage.sh`` had listed ``flow/reroute.tcl`` as their
input though they do not read it, and after the list was narrowed their
results were marked up to date (``RUN_STAGE_MARK_ONLY``).
