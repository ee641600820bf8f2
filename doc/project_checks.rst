==========================
Liard-CSM Project Checks
==========================

.. sectnum::
   :suffix: .

The sign-off command judges most targets of Liard-CSM. Five short scripts in
``scripts/`` measure the targets that it does not: flat timing across the
partition boundaries, partition utilization and channel widths, current
density in the supply grid, pre-route wire R and C against extraction, and
WNS drift from each flow stage to sign-off. A sixth script fits the flow's
layer RC and a seventh the values of the guide RC estimate from the same
data as the correlation, an eighth checks antennas on nets that cross a
partition's edge, and a ninth proves at module level that chosen surviving
mutants change no output. Two gate-level simulations, a scan flush and a
four-state reset simulation, run on each level's final netlist.

Conventions
===========

Every script prints a banner line, its measurements and a last line with
its verdict. The exit codes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Exit
     - Meaning
   * - 0
     - Every target is met.
   * - 1
     - A target is missed. The failing items are printed with ``FAIL``.
   * - 2
     - The check cannot run: an input, a report section or a tool is
       missing, or a line cannot be read. This never counts as a pass.

Every script takes ``--self-test``. It plants a bad input and passes only
when the script fails on it with the expected exit code. The shell scripts
write their files under ``build/checks/`` unless ``--out`` names a folder.

Flat Timing
===========

``scripts/flat_timing.sh`` times the top with its four partitions linked
flat in OpenSTA (``scripts/flat_timing.tcl``). The partition's netlist is
read once and instantiated as ``u_band0`` to ``u_band3``. The top's SPEF is
read at the top, and the partition's SPEF once for each instance with
``-path``. Each mode is timed at the slow and the fast corner in a session
of its own, up to four sessions at a time, with clocks propagated. The
inputs are given on the command line.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Option
     - Input
   * - ``--top-netlist``, ``--block-netlist``
     - Final netlists, ``layout/final.v`` of each level's sign-off run
   * - ``--top-spef CORNER=FILE``, ``--block-spef CORNER=FILE``
     - Extracted SPEF for ``slow`` and ``fast``, ``parasitics/*.spef`` of
       each level's sign-off run
   * - ``--sdc MODE=FILE``
     - Top-level constraints of each mode
   * - ``--no-spef TOP_ODB BLOCK_ODB``
     - Estimate mode, in place of the SPEF options

For each mode and corner the script prints setup and hold WNS and TNS, the
worst slack of a path through the input or output pins of any partition, and
the number of drivers without parasitics. It then lists the worst crossing
path of each check with its start and end points, and the full path report
is kept in ``MODE_CORNER.txt``. A driver whose net reaches no load, such
as an unread input port or a clock tree's dummy load, needs no parasitics:
it is counted apart and not judged. The check fails on negative setup or
hold slack at any corner, and with extracted SPEF also on any driver with a
load and without parasitics, or on a listed driver that the netlists lack. It cannot run when a SPEF names an instance or a net that the
netlists lack, since the SPEF then belongs to another layout.

Estimate mode is for placed databases before extraction. Each level's SPEF
is then estimated from its placement with the flow's layer RC
(``scripts/estimate_spef.tcl``), the same at both corners, and clocks stay
ideal because a placed netlist has no tree. Every verdict in this mode is
labelled as an estimate and is not a sign-off result.

The self-test plants a ``clk_core`` period of 3 ns in the first mode's SDC,
which must fail on slack, and a missing partition SPEF, which must stop the
run with exit 2.

Utilization and Channels
========================

``scripts/check_channels.sh`` reads the partition's database and the top's
database in OpenROAD (``scripts/check_channels.tcl``).

Partition utilization counts placed standard cells, scan flops included, and
SRAMs over the partition's core area. Fill and decap cells are left out. The
target is about 52% at RTL freeze and is reported, not judged.

From each side of each partition the script measures the open space up to
the nearest partition or the top's core edge across the partition's span.
A space between two partitions is a partition channel, and each must be at
most 30 um wide, the specification's limit on plain channels between
partitions. A gap between a partition and the core edge, such as the pin
margin at the west end, and a space that holds the top's own cells or SRAMs,
such as the south strip or the north band, are reported and not judged. The
die's aspect ratio is reported against the planned 4.5 to 1.

Clock Arrival at Partition Pins
===============================

``scripts/clock_interfaces.py`` reads the top's clock report of its eco
stage (``build/liard_csm/reports/7_2_eco.sram``), which gives the top
registers' mean clock arrival and each partition clock pin's arrival per
corner, and the partition's abstract, which gives its own registers' mean
arrival from its clock pin per corner. A partition's registers then arrive
at the sum of the two. The offset from the top registers' mean must be at
most 150 ps at every corner, the figure of the specification's clock
section. A missing file, a corner without a mean, an untimed pin, a view
written without a clock tree or an unread line stops the check. The
self-test plants a pin 0.8 ns late, which must fail, and an unread line,
which must stop it.

The check cannot run when a database has no core area, no standard cells,
an unplaced instance, or fewer than two partitions. The self-test moves
``u_band1`` 20 um east in its session, which must fail on the channel
between ``u_band0`` and ``u_band1``, and gives the partition's database as
the top, which must stop the check.

Grid Current Density
====================

``scripts/current_density.py`` compares the currents of the static IR
analysis with the technology LEF's ``DCCURRENTDENSITY AVERAGE`` limits. Its
inputs are the technology LEF, the database that the analysis ran on and
one ``NET.current.csv`` per supply net from the sign-off run's ``ir/``
folder. Each row of that file is a segment between two nodes with its
current in amperes.

A row on one layer is a wire segment. Its width is that of the widest
supply shape of the net that holds both nodes and runs along the segment
(special wires, block pins, macro pins and cell supply pins). A row between
two layers is a via. Its cut count comes from the via of that layer pair at
either node, or the nearest one within 3 um, because the solver may place a
via's nodes on a strap beside it. The limits are read as mA per um of width
on routing layers and mA per cut on cut layers.

The script prints, for each layer, the number of segments, the worst ratio
of current to limit with its place, and the number of segments over the
limit. It fails where any ratio exceeds 1.0. It cannot run on a missing
file, a header other than the analysis's, an unreadable row, a layer that
the LEF does not define, a limit given as a table, or a segment with
current that lies on no shape of the database. The self-test builds a
two-strap grid with one via and plants an overcurrent strap, an overcurrent
via, an unreadable current, a segment on no shape and an unknown layer.

Until a sign-off run has written its ``ir/`` folder, the script has been
run on the currents of ``analyze_power_grid -enable_em`` on the placed
partition, at the typical corner with default activity. Those figures are
estimates.

Pre-Route RC against Extraction
===============================

``scripts/rc_correlation.sh`` takes the level, the placed database, the
routed DEF and the extracted SPEF. It writes the placement estimate of the
placed database as the flow's stages make it (``estimate_parasitics
-placement`` after ``flow/layer_rc.tcl``) and passes both SPEF files to
``scripts/rc_correlation.py``.

For every net with more than 100 um of routed wire in the DEF, the script
compares the sum of the net's resistors and its total capacitance in the
two files. Nets whose pin count changed after placement, through clock tree
or repair buffers, are left out and counted. It prints, for R and for C over
all nets and over clock nets, the share within 10%, the median, the 5th and
95th percentiles and the worst error of the estimate. It fails unless 90% of
the nets are within 10% for R and for C. The nominal extraction (the sign-off
run's typical corner) is the reference, since the flow uses one set of layer
RC at both corners.

With ``--global-route``, the script takes a database after global route
(``build/LEVEL/7_1_grt.odb``), routes it globally again with the layer
adjustments of ``flow/grt.tcl``, and compares the global route's estimate
instead. With ``--guides``, it takes the same database and compares the
estimate that the grt stage times with: ``write_rc_spef`` of
``flow/rc_estimate.tcl`` on the database's own guides, without routing it
again, and it writes the guide features of each net beside the pairs. A
database without guides stops the check. The project check judges the
placement estimate; the global-route and guide comparisons are
measurements for the run records.

The specification's target is missed after three attempts, each with its
best share within 10% (partition, then top). They are listed in the
following table with what limits each.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Estimate
     - R and C within 10%
     - Limit
   * - Placement, fitted layer RC (layer-rc-fit)
     - R 16.1%, 11.0%; C 43.6%, 37.3%
     - A Steiner tree misses the routed detours, layer changes and vias.
   * - Global route's estimate (rc-bound-1)
     - R 20.0%, 23.9%; C 39.9%, 36.4%
     - Pin wire added and detailed-route vias missed; one capacitance
       per um for each layer, which reaches at most 48.3% and 39.2% in C
       even on routed lengths.
   * - Guide estimate (rc-estimate-1)
     - R 76.5%, 74.9%; C 61.3%, 51.0%
     - The Via2 jogs that detailed routing adds at pins, and which
       tracks beside a wire are taken, which a GCell's track usage gives
       only on average.

The self-test uses twenty synthetic routed nets of 150 um. All within 5%
passes, three nets 25% to 30% off fails, and an unreadable unit line or no
net over the length threshold stops the check.

Guide RC Fit
============

``scripts/fit_rc_estimate.py`` reads the guide features that
``rc_correlation.sh --guides`` writes, the pairs of the same run and
``flow/layer_rc.tcl``, and prints ``flow/rc_estimate_values.tcl`` on
standard output. The wire and via resistance are those of
``flow/layer_rc.tcl``. The via count and the capacitance values are fitted
by least squares on relative error. The pairs' extracted values and net set
do not depend on the values file in use, so any earlier values serve for a
new fit. The values are fitted on the partition only, so that the top is a
held-out test. The script cannot run on fewer than 20 nets or on an
unreadable line. Its self-test recovers known values from sixty synthetic
nets and puts every net within 10%.

Layer RC Fit
============

``scripts/fit_layer_rc.py`` reads the per-net pairs that
``rc_correlation.py --pairs`` writes and the current ``flow/layer_rc.tcl``,
and prints a candidate file of the same form on standard output. The signal
and clock wire RC of the placement estimate are scaled by the factor that
brings the most nets within 10% of extraction. Per-layer R and C are fitted
by least squares on relative error against each net's routed length on each
layer. The resistance fit also takes one mean resistance per via, because
extraction counts every cut, and that mean is given to Via1 to Via4. Layers
that hold less than 2% of the wire keep their values, and so do the TopVia
resistances. The candidate's header gives the number of nets and the share
within 10% before and after the fit. It also applies the fitted per-layer values to each
net's routed length on each layer, and the via resistance to its via count,
and gives the share within 10%. Since no estimate before routing knows the
routed lengths, this share bounds what one value per layer can reach. The script cannot run on fewer
than 20 nets or on an unreadable line. Its self-test recovers known
per-layer values from an estimate planted 20% low, and finds 100% of those
nets within 10% on their routed lengths.

WNS Drift
=========

``scripts/wns_drift.py`` reads the ``*.summary`` reports that each flow
stage writes in ``build/LEVEL/reports/`` (``worst slack max`` and
``worst slack min`` over both corners of the functional mode) and the
sign-off run's ``report.json``. The sign-off setup slack is the worst
``setup_slack_func_CORNER_ns`` figure, or ``setup_slack_ns`` where those
are absent.

The drift of a stage is its setup WNS less the sign-off setup WNS. A stage
fails where its drift exceeds its margin, since the stage was then more
optimistic than its margin covers. A stage that is more pessimistic than its
margin passes and is marked ``pessimistic``.

A stage's margin is the setup margin that the flow repairs to at that stage,
``::flow(setup_margin_WORD)`` in ``flow/settings.tcl``, where WORD is the
stage's report name without its number (``5_place`` takes
``setup_margin_place``). A stage whose repair is reported apart is judged on
the report after the repair (``7_1_grt_repair`` takes ``setup_margin_grt``),
and its report before the repair is listed but not judged. A stage that the
settings give no margin can be given one as ``--margin STAGE=NS`` or
``--margin default=NS``; otherwise it is listed as not judged. The command
line never overrides a margin of the settings.

The check cannot run on a stage report without a setup slack line, a
sign-off report in which the slack check did not run, or when no stage has
a margin. The self-test plants a stage 0.40 ns over sign-off against a
0.2 ns margin, a summary without setup slack, an unreadable slack and a
sign-off report without timing.

Antennas across Partition Edges
===============================

``scripts/strict_antenna.sh GDS TOPCELL`` runs the kit's KLayout antenna
deck on a merged GDS, rewritten at run time so that a net counts no metal
area when its own gates have a diode of over 0.16 um2 and all of it
otherwise. The kit's deck credits a diode that only a higher metal joins,
so a net from the top into a partition's gate can pass it while the
partition's abstract carries no antenna values. The script prints each
marker with its largest cumulative ratio and the markers of each rule. It
fails on a marker over a ratio of 220, 10% above the rule's 200; markers
up to 220 are listed and pass, since the rewritten deck counts a net's
whole area where the kit's deck would credit a distant diode. It cannot run when the kit's deck no
longer has the text that it rewrites, or when KLayout writes no report.
Its self-test draws one gate on a 100 x 100 um Metal1 plate with no diode,
and passes only when the deck reports it.


Gate-Level Simulations
======================

``scripts/scan_flush.sh LEVEL NETLIST [PARTITION_NETLIST]`` traces each
scan chain of a netlist from its ``scan_in`` bit through SCD pins, buffers
and inverters to its ``scan_out`` bit (``scripts/netlist_bench.py``), then
shifts a pattern through every chain in Verilator with two-state cell
models written from the kit's Liberty functions
(``scripts/cell_models.py``). Each chain must pass its length and data.
``scripts/reset_sim.sh`` simulates the same netlist in Icarus with
four-state cell models, asserts and releases each reset, and fails when a
control output is unknown at the end: ``cfg_ack``, ``burst_open``,
``burst_close`` and ``rpt_valid`` of the partition, and ``apb_pready``,
``apb_pslverr``, ``irq`` and the gain words of the top. The top reads the
partition's netlist too, so that its chains and resets run through all four
partitions.

``scripts/project_checks.sh`` runs both on the final netlists that the
sign-off runs read (``layout/final.v`` of each level), after the tree,
repair, ECO and hold stages have edited the chain links, and ``make
gate-sims`` runs them on ``build/LEVEL/final.v``. The self-test of the scan
flush cuts one chain and holds one flop of another, and must find both. The
self-test of the reset simulation takes the reset off one control output's
register, and must find that output unknown.

Mutant Proofs
=============

Sign-off's mutants check replaces a mutant that a proof shows to change no
output, and it counts a mutant whose proof does not end within its time
limit as a survivor. On the 48,000-cell partition, its proofs of the
partition's survivors do not end. ``scripts/mutant_proofs.py`` proves
chosen survivors on their own modules instead, where the proofs are small.

Each survivor is written in the script as an edit of one RTL line that
makes the change which sign-off's ``mutants.csv`` describes. Yosys
elaborates each module with SRAM wrappers and other named instances cut
out, so that their outputs become free inputs, and the registers behind
each clock gate take the gate's enable on the free clock, so that every
time step is one clock cycle. Each survivor is proved in one or both of
two ways.

* A miter compares the module as it stands with a copy that carries the
  mutant. ``equiv_make`` matches every signal of the two copies by name,
  leaving out only the registers that the mutant is expected to change
  inside the module. ``equiv_struct``, ``equiv_simple`` and
  ``equiv_induct`` then prove, over a window of 8 steps, that no matched
  signal differs in the last step when none differed in the steps before
  it, and a bounded proof (``sat``) shows that none differs in the first 9
  steps from a start of zeros.
* A lemma proves a fact that the miter or the verdict rests on. A function
  lemma compares a function's RTL text with its mutated text for every
  input. An invariant lemma holds a condition in every state reached from a
  start of zeros, by temporal induction (``sat -tempinduct``, at most 12
  steps). A cone lemma shows that a signal's fan-in, over any number of
  cycles, holds none of a given set of registers.

The three survivors and their proofs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Survivor
     - Proof
   * - input_power, ``square_tag[0]`` stuck at 1
     - Miter of input_power.
   * - history_ctrl, bit 20 of the squarer's row-11 constant inverted
     - A function lemma shows that the mutated squarer gives the square
       plus 2^20, and that no square of a magnitude up to 2,048 exceeds
       2^22. An invariant lemma holds the squarer's operand to 2,048, and a
       cone lemma shows that the operand depends on no square, delta or
       energy register. The miter then takes the square as a free input X
       held to 2^22, X in one copy and X + 2^20 in the other, so that X
       covers every square that the module forms.
   * - sss_transform, sine table address bit 0 stuck at 0
     - An invariant lemma of sss_detector shows that a transform step given
       with mode 0 (derotation) is even. An invariant lemma of
       sss_transform, with that condition on its inputs at a job's start,
       shows that both rotation phases are even and the table address bit 0
       is 0 in every state. The stuck bit then changes nothing.

The script prints each lemma and miter with its result, then
``EQUIVALENT`` or ``NOT PROVED`` for each survivor, and fails unless all
are proved. It cannot run when Yosys is missing, a module does not
elaborate, an edited line no longer holds its text, a cut instance's
header gives no outputs, a register behind a clock gate is of a kind that
it cannot convert, a proof prints neither result, or a proof runs over an
hour. Its self-test passes only when five planted cases are all refused: a
mutant that the bench catches (``square_tag[1]`` stuck at 1 in
input_power), the squarer lemma with an offset of 2^21, the operand bound
at 2,047 (a sample of -2,048 gives 2,048), the window energy taken as
apart from the squares, and a transform step taken as even with no
condition on the mode.
