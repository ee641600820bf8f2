==================================
Liard-CSM Integration Notes
==================================

.. sectnum::
   :suffix: .


Liard-CSM is delivered as one hardened block, ``liard_csm``, which holds
four hardened ``csm_band`` partitions and the south strip. The chip places
it between the fronthaul deframer on its north edge and the transmit
combiner on its south edge, with APB, clocks, resets and test pins at its
west end. These notes give what the chip needs to place, power, clock,
time and test the block. The views are written by ``make handoff`` into
``build/handoff/<level>/`` and read back by ``make handoff-check``
(Section 8).

The tables marked as generated are written by
``scripts/integration_tables.py`` from the build (hand-off views, flow
logs and sign-off reports) into ``doc/integration/``. Each names the runs
that made its figures, and a rebuild refreshes them by running the script
again. The views come from band-route-16 and top-route-19, built in a
fresh clone from an empty build folder with the RTL of commit 24d01e0 and
the flow of commit dc9770f, and the sign-off figures from band-signoff-16
and top-signoff-21 of the same run (relayout-4, ``runs/relayout_4.rst``).
Neither level is signed off (Section 9).


Outline and Pins
================

Outline
-------

The outlines of both levels, as the abstract LEF gives them, are listed in
the following generated table. The LEF obstructs every layer that the
level routes or powers over its whole height, so the chip routes nothing
over the block.

.. include:: integration/outline.rst

The obstruction of ``liard_csm`` leaves a strip of 10.08 um along its east
edge open. That strip is the core margin and holds no pin. Whether the GDS
has shapes in it was not checked.

Pin Map
-------

Every signal pin of ``liard_csm`` is a 0.20 um by 0.72 um shape on the
die edge, on Metal4 on the north and south edges and on Metal3 on the
west edge. The pins of each interface are listed in the following
generated table, from south to north on the west edge and from west to
east on the others. Within an interface the bits are not in index order,
and the LEF gives each pin's place. The unread inputs ``apb_pprot`` and ``apb_penable`` stand
apart at the north end of the west edge.

.. include:: integration/pins_liard_csm.rst

Partition p (``u_band0`` to ``u_band3`` from west to east) takes band p
directly below the top's ``band<p>_*`` pins and drives gain word p from
its slice directly below it. The partition's own pins, which concern only
the top, are listed in the following generated table.

.. include:: integration/pins_csm_band.rst


Power
=====

Supply Pins
-----------

The block has one supply, VDD and VSS, with no power domains. Its supply
pins are listed in the following generated table.

.. include:: integration/power_pins.rst

The top's pins are its horizontal TopMetal2 straps, 5.00 um wide at a
60 um pitch with a 15 um offset, and one 2.50 um strap of each net at the
north end,
as ``flow/liard_csm_pdn.tcl`` builds them. They run the full width of the
core, cross every partition and join the partitions' vertical TopMetal1
straps (2.20 um wide at a 75.44 um pitch, ``flow/csm_band_pdn.tcl``) and
the strip's own TopMetal1 grid. The chip connects to the TopMetal2 straps
only. TopMetal1 over the block belongs to the block, so the chip can feed
the straps along their length from above (pads or bumps) or at their west
and east ends.

IR Drop
-------

The specification's static IR-drop limit is 3% per rail, split as 1.5%
per level because the drops of the two levels add. Sign-off's results at
both levels are listed in the following generated table, with the other
layout results of Section 7.

.. include:: integration/signoff.rst

Both figures are static drops with ideal supplies on every pin shape, so
the top's figure holds the supply along the whole length of each
TopMetal2 strap. The two levels' worst drops add to 2.86 mV, or 0.26% of
1.08 V (band-signoff-16 and top-signoff-21). The chip must
therefore hold VDD and VSS at the block's TopMetal2 straps, everywhere
along them, within 29.5 mV (2.74%) of the slow corner's 1.08 V, counting its own grid and package. A chip that feeds
the straps only at their ends adds the drop along the straps, which the
specification plans at 13 mV at 120 mA and which was not measured.


Clocks
======

``clk_core`` (115.2 MHz) and ``pclk`` (any frequency up to 50 MHz,
asynchronous) enter on the west edge. The block's port budgets count from
the mean clock arrival at its registers, so the chip's clock tree must
treat each clock pin as a sink with an insertion delay equal to that mean
and balance its own registers that talk to the block against it. The means
of each corner are listed in the following generated table. The
``clk_core`` figures come from the abstract's clock files, with the spread
of the Liberty view's clock-tree arcs in parentheses. The ``pclk`` figures
come from the headers of the hand-off SDC (Section 4.3).

.. include:: integration/clocks.rst

Inside the block the top's tree drives each partition's clock pin early
by the partition's own mean (the ``csm_band`` row), so that the
partitions' registers and the slices' registers meet within 150 ps. The
top's register skew is 0.667 ns and the skew at its port registers
0.256 ns (top-signoff-21). The clock files and views of both levels are
written with an ideal edge at the clock pin, with no driving cell. A chip
whose tree gives the pin a slower edge sees the registers later than the
table says: the hand-off SDC's sg13g2_buf_2 on the top's clock pins, for
example, gives 0.29 ns (``clk_core``) and 0.34 ns (``pclk``) edges there
(liberty-slew-trial-1, Section 9).


Timing Views
============

Liberty Views
-------------

Each level has one Liberty view per corner, listed in the following
table. Each is written by ``flow/abstract.tcl`` in an OpenROAD run of its own
with OpenSTA's ``write_timing_model``, from the finished database and the
extraction of that corner, with the functional constraints. The views
carry setup and hold arcs at the inputs, clock-to-output tables at the
outputs, and the clock-tree arcs. Only the functional mode is modelled,
with ``scan_en`` and ``test_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Conditions
     - Extraction
   * - ``<level>_slow.lib``
     - 1.08 V, 125 C
     - last setup round, capacitance scaled by 1.12
   * - ``<level>_typ.lib``
     - 1.20 V, 25 C
     - finish stage, nominal
   * - ``<level>_fast.lib``
     - 1.32 V, -40 C (SRAMs -55 C)
     - last setup round, capacitance scaled by 0.88

OpenSTA writes a view with the constraints' port delays, loads and
derates set aside, so the arcs carry no OCV derate and no clock
uncertainty. The integrator's own constraints apply both. The
constraints set a 5% derate early and late (``set_timing_derate -early
0.95 -late 1.05``), 0.26 ns of setup and 0.05 ns of hold uncertainty and a
0.15 ns clock edge. A derate applies to the views' clock-to-output tables
but not to their check arcs, so a chip that times the block by its view
with a 5% derate reads the block's input checks more optimistic than the
netlist does (Section 8.2). Both levels' constraints leave out their
driving cells when the views are written (``::abstract_view``), so every
arc is characterised at an ideal edge on its port. OpenSTA writes the
check and clock-tree arcs as scalars, which take no account of the edge
that the chip's driver gives the pin. At the top, whose port wires are
long, that is the cause of the miss in Section 8.2.

The views were written with the installed kit's cell Liberty (revision
0.1.4), and sign-off times with the flow platform's revision 0.1.3, whose
cells are 1 to 3% faster (``runs/liberty_revision.rst``). The SRAMs'
timing enters a view only where a port path passes an SRAM. Every port of
the partition meets a register (Liard-CSM Interface Specification,
section 2.1), so the partition's arcs rest on no SRAM model. The top's
port paths were not traced for SRAMs.

Netlist and Parasitics
----------------------

``<level>.v`` is the finished netlist with fill, and ``<level>_slow.spef``,
``<level>_typ.spef`` and ``<level>_fast.spef`` are the extractions that
the views were written from. The slow and fast ones are the last setup
round's, whose nets are those of the finished netlist, since the finish
stage adds only fill. The top's netlist instantiates ``csm_band`` four
times. A flat analysis reads ``csm_band.v`` too and each partition's SPEF
with ``read_spef -path u_band<p>``.

Hand-off SDC
------------

The hand-off SDC of each level, mode and corner,
``<level>_<mode>_<corner>.sdc``, stands alone. It sources no file of the sign-off command and
uses no flow variable, and every port delay is a number that counts from
the clock edge at the clock port. ``scripts/handoff_sdc.tcl`` writes it in
two OpenROAD runs on the finished database and the corner's
extraction. The first reads the source constraints as the abstract reads
them and measures each clock's mean register arrival, which for
``clk_core`` in functional mode must equal the view's clock file within
1.5 ps. The second reads the source constraints as sign-off reads them,
writes them with ``write_sdc``, and replaces each delay that counts from a
reference register by the budget plus the mean (inputs) or the budget
minus the mean (outputs). The file's header gives the means.

The source constraints count each budget from one register near the mean
at its derated arrival, late for ``-max`` and early for ``-min``. The
hand-off SDC counts from the mean that the views assume. On the netlist,
sign-off therefore reads the input checks tighter and the output checks
looser than the hand-off SDC, by the amounts in the following generated
table (handoff-check-7, from the reference registers' arrivals).

.. include:: integration/reference.rst

Port Budgets
------------

The deframer and the combiner must meet the budgets in the following
table, which the interface specification gives. Each counts from the
block's register mean, that is from the clock at the block's pin plus the
mean of Section 3.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 46

   * - Ports
     - Clock
     - Period (ns)
     - Budget
   * - ``band<p>_*`` inputs (deframer)
     - ``clk_core``
     - 8.68
     - data valid at most 3.5 ns after the edge, held at least until the
       edge (input delay 3.5 ns max, 0 ns min)
   * - ``gain<p>_*`` outputs (combiner)
     - ``clk_core``
     - 8.68
     - the combiner's setup and wire take at most 3.9 ns, and its hold
       requirement is at most 0 ns after the edge (output delay 3.9 ns max,
       0 ns min)
   * - ``apb_*`` and ``irq``
     - ``pclk``
     - 20
     - 10 ns in and out
   * - ``scan_in``, ``scan_out``
     - ``clk_core``, ``pclk`` (port 19)
     - 40 (shift)
     - 10 ns in and out; 3 ns in functional mode, where they are false paths
   * - ``rst_core_n``, ``presetn``
     - none
     - 8.68
     - at most 8.68 ns from the pin to every synchronizer, no hold check
       (40 ns in shift)

Every input is driven by an sg13g2_buf_2 and every output loads 20 fF in
the constraints. The band inputs reach the partitions' north pins through
buffers only (Liard-CSM Interface Specification, section 1.3).


Resets
======

Both resets are active low with asynchronous assertion, and both clocks
must run for a reset to end. ``rst_core_n`` is released through five
two-flop synchronizers, one at the west end and one in each slice, and
each partition synchronizes its slice's reset again, so a partition leaves
reset 2 clocks after its slice and slices may leave reset one clock apart.
``presetn`` is released through a two-flop synchronizer on ``pclk``. The
Liard-CSM Specification, section 5.5, gives each reset in full.

The effect of each reset and of both together is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect at the ports
   * - ``rst_core_n`` alone
     - Clears the partitions, slices, report queue pointers and core
       registers; the loop-state SRAM keeps its contents. The gain outputs
       are 0 and the band inputs are ignored. The APB side keeps running. A
       transfer waiting for the core ends with PSLVERR within 2 ``pclk`` wait
       states of the fall (3 if the synchronizer goes metastable), unless
       the core completed it just before, and every transfer is answered
       with PSLVERR until about 2 ``clk_core`` plus 4 ``pclk`` cycles after
       the release. The first transfer after that is
       performed exactly once.
   * - ``presetn`` alone
     - Clears the APB slave and the ``irq`` synchronizer. ``apb_pready``
       and ``apb_pslverr`` are 0 and no transfer completes. The core keeps
       running. A cut write may or may not be performed, and the first
       transfer after the release waits for the core to be idle and is then
       performed exactly once.
   * - Both
     - Everything above. Neither release order is required. The
       testbench's power-on sequence holds both low for at least 8 ``pclk``
       cycles with both clocks running, releases ``presetn`` and then
       ``rst_core_n`` at random offsets, and reads the ID register until it
       is answered without PSLVERR. The opposite order was not simulated.

In shift mode ``test_mode`` takes both resets round their synchronizers,
and the tester must hold both high while the chains shift.


Scan
====

The block has full mux-D scan: every register is a scan flip-flop. Its 20
chains are listed in the following generated table. Partition p's chain k
is at ``scan_in[4p + k]`` and ``scan_out[4p + k]``. Chains never mix
clocks, so they need no lockup latches.

.. include:: integration/scan.rst

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
forced on and both clocks run at 25 MHz. The longest chain, 1,874
flip-flops, takes 74.96 us to load at 25 MHz. In functional mode both
pins must be held at 0. ``test_mode`` is static in every mode. The shift
SDC gives every port 10 ns of the 40 ns period. The Liberty views do not
model shift mode, so shift timing at the chip needs the netlist and SPEF
with ``<level>_shift_<corner>.sdc``. Sign-off timed shift mode at three
corners at both levels, with 24.362 ns of setup and 0.085 ns of hold slack
at the top (top-signoff-21). ``make signoff`` shifts a pattern through
every chain of both final netlists (project-checks-18), as ``make
gate-sims`` does.


Layout
======

Antennas
--------

The LEF carries no antenna areas, so the chip's router cannot check the
antenna rule on nets into the block. Inside, the top places an
sg13g2_antennanp beside each partition input and beside each gate that a
partition output drives (740 diodes in the top's netlist), and repairs its
own nets in its route and eco stages. Whether the top's own input ports
have diodes was not checked, so a chip net into the block should be
repaired as if it met a plain gate input. Sign-off's antenna check passes at
both levels but leaves out the partitions' inputs at the top, and
``scripts/strict_antenna.sh`` found no marker in top-signoff-15's GDS with
the stricter deck of the sign-off command's notes.

Keep-Out and Fill
-----------------

The block defines no halo. Its cells keep a core margin of 10.08 um on
the west and east and 11.34 um on the north and south inside the outline.
Its pins lie on the outline, so the chip must leave room to reach them on Metal3 at the west
edge and on Metal4 at the north and south edges.

The GDS holds standard-cell fill only (sg13g2_fill_1 to sg13g2_fill_8,
no decap cells, which break rule M1.b beside routed Metal1). It has no
metal or active fill, and sign-off checked no density rule. The chip's
fill must cover the block.

DRC and LVS
-----------

Sign-off runs the kit's KLayout DRC and LVS decks on each level's GDS.
The partition's DRC runs the kit's extra rules too; the top's leaves them
out (``signoff/liard_csm.toml``, ``[decks] extra_rules = false``), as a
release run of a block of over 10,000 cells does, since on top-signoff-6
one extra deck on the flat GDS was still running after five hours. The
partition's own run covers its GDS with the extra rules. The top's run
treats the partitions and SRAMs as black boxes in DRC and checks their
edges in LVS.


Hand-off Views and Their Checks
===============================

Views
-----

``make handoff`` (``scripts/handoff.sh``) writes the files in the
following table for each level. It copies the views that the flow wrote
and generates the SDC.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``<level>.gds``, ``<level>.lef``
     - layout, with the SRAMs' and partitions' cells merged; abstract
   * - ``<level>.v``
     - finished netlist
   * - ``<level>_{slow,typ,fast}.spef``
     - extraction of each corner (Section 4.2)
   * - ``<level>_{slow,typ,fast}.lib``
     - Liberty view of each corner
   * - ``<level>_clock_{slow,typ,fast}.txt``
     - registers' mean ``clk_core`` arrival from the clock pin
   * - ``<level>_{func,shift}_{slow,typ,fast}.sdc``
     - stand-alone constraints (Section 4.3)

Read-Back Checks
----------------

``make handoff-check`` (``scripts/handoff_check.sh``) reads each view with
the tool that consumes it and fails on any mismatch. Its self-test plants
a fault for each check on the partition's views and must see each check
fail. The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it compares
     - Planted fault
   * - LEF in OpenROAD
     - The LEF's macro placed in a test design: size, and every pin's
       direction, use, layer and shapes, against the routed database
     - a pin moved 2.4 um; the outline 0.48 um wider
   * - GDS in KLayout
     - One top cell of the level's name, its bounding box against the LEF
       size, a pin shape and a label on each LEF pin, no label without a pin
     - the outline 0.48 um wider; a pin renamed
   * - Liberty in OpenSTA
     - Each port's setup and hold slack through the view against the flat
       netlist with SPEF, slow and fast corners, with the hand-off SDC and no
       derate; bound 30 ps
     - a setup arc 0.5 ns larger
   * - SDC in OpenSTA
     - Each port's slack with the hand-off SDC against the source
       constraints on the same netlist, which must differ by exactly the
       reference register's offset from the mean (2 ps)
     - one input delay 0.5 ns larger

The 30 ps bound of the Liberty check covers the drive of the clock port
in the hand-off SDC, which the views leave out, and the views' scalar
check arcs, which take no account of the input's slew, on the
partition's short port wires. The comparison is made with no
derate, as the views are written. Reset inputs of the top are shown but
not judged, since their ``set_max_delay -ignore_clock_latency`` bound has
no equivalent in a Liberty view.

The results of handoff-check-7 are listed in the following generated
table, as the largest difference of model slack minus flat slack over the
judged ports.

.. include:: integration/liberty.rst

The partition's fast view agrees with its netlist within the bound, and
its slow view misses at one port check, cfg_req setup, by 0.033 ns. The
top's views miss at many ports (Section 9). With the 5% derate, the
views read input checks more optimistic than the netlist by the derated
columns of the table, because the derate does not act on check arcs. An integrator who times the block by its views must keep that
margin or time the block flat.


Open Items
==========

The items in the following table are open and concern the chip. Each stands in ``signoff/pending`` or in the README's open list with
its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What the chip must know
   * - Sign-off
     - Neither level is signed off. band-signoff-16 is OPEN on the
       mutants check, a tool row: sign-off's proof of one equivalent
       mutant did not end under its CPU limit, so the check reads 25 of
       30 against 26 needed. top-signoff-21 is OPEN only on the levels
       check, which follows the partition. Every other check passes at
       both levels.
   * - Liberty views
     - They disagree with the flat netlist beyond the 30 ps bound at 464
       port checks at the slow corner and 177 at the fast corner, by up to
       0.138 ns in setup and 0.288 ns in hold per port group at slow, both
       on the APB ports (Section 8.2).
       The views' scalar arcs are characterised at an ideal edge on each
       port, while the top's inputs drive long port wires. Written at the
       hand-off SDC's port slews, the view still missed at 131 checks,
       mostly output hold (liberty-slew-trial-1). Time the top flat, with
       its netlist and SPEF, until this is closed. The partition's fast
       view meets the bound, and its slow view misses it by 0.003 ns at
       cfg_req setup.
   * - Pre-route RC against extraction
     - Not met at either level. It concerns the next block's flow, not
       the views, which come from extraction.
   * - Bench time
     - The bench's twelve runs took 173 s as sign-off timed them in
       relayout-4, beside other jobs, over its 40 s aim. It changes no
       view.
   * - SS-RSRP of a later member of a common capture
     - Up to 0.032 dB from the double-precision model at some NCO
       phases, within the design's specified roundings.
   * - Rebuilds
     - GDS and SPEF files carry their write date, so rebuilds were
       compared by reports and sign-off figures, not byte for byte.


Flow for the Next Block
=======================

The flow is the Makefile's stages, one Tcl script each under ``flow/``,
run by ``flow/run_stage.sh``, which reruns a stage only when the content of
its inputs changes.

Kit Setup
---------

``flow/kit_setup.tcl`` builds ``build/kit/`` from the installed kit at
each build: the views, the site, rows and tracks (0.48 um in x and 0.42 um
in y on Metal1 to Metal5, on the cells' grid), the layer directions, the
pin layers (Metal3 horizontal, Metal4 vertical), the signal layers (Metal2
to TopMetal1) and the cell lists. It only removes cells from use or
tightens settings, and never copies or edits a kit file. Its cell lists
are given in the following table, each exclusion with its reason as the
script gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - List
     - Cells and reason
   * - Clock gate
     - sg13g2_slgcp_1, placed only through the ``csm_clock_gate`` wrapper;
       sg13g2_lgcp_1 is never used
   * - Registers kept out
     - sg13g2_dfrbp_1, sg13g2_dfrbp_2, sg13g2_sdfrbp_1, sg13g2_sdfrbp_2
       (complementary output unused), sg13g2_sdfbbp_1 (set and reset scan
       flop, no such register)
   * - Scan flops, out of synthesis only
     - sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2 come only from scan
       replacement
   * - Latches, tri-state, bus holder
     - every latch, sg13g2_ebufn_*, sg13g2_einvn_* and sg13g2_sighold:
       none in this design
   * - Largest drives
     - sg13g2_buf_16 and sg13g2_inv_16: drive far above any logic or tree
       net here, and the buffer's input loads its driver four times an
       sg13g2_buf_4. sg13g2_buf_16 is placed only as the top's clock trunk
       buffer
   * - Placed by their own steps
     - sg13g2_antennanp (antenna repair), sg13g2_tiehi and sg13g2_tielo
       (tie mapping), fill and decap cells
   * - Fill
     - sg13g2_fill_8, _4, _2, _1, no decap, since decap beside routed
       Metal1 breaks M1.b
   * - Clock tree
     - sg13g2_buf_2, _4 and _8, root sg13g2_buf_8; hold cells
       sg13g2_dlygate4sd1_1 to sd3_1
   * - Clock trunk
     - sg13g2_buf_16 every 600 um on the top's 6.3 mm trunk to the
       partition pins, placed by the tree stage past the don't-use list:
       it arrives 1.1 ns earlier than sg13g2_buf_8 every 250 um

Layer RC and Stage Margins
--------------------------

``flow/layer_rc.tcl`` holds per-layer resistance and capacitance and via
resistance fitted on this block's first extraction by
``scripts/fit_layer_rc.py`` (``runs/layer_rc_fit.rst``). The kit flow's
layer resistances were five to six times the fitted ones. The fit does
not meet the specification's RC correlation target, and no estimate with
one capacitance per um for each layer can (``runs/rc_bound_1.rst``).

``flow/settings.tcl`` holds the settings by stage. Its repair margins
were fitted on band-signoff-2, where the worst path drifted 0.32 ns from
placement and 0.28 ns from the tree to sign-off, and are given in the
following table. Their drift on the final runs is in the README
(``scripts/wns_drift.py`` on band-route-16 and top-route-19).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Setting
     - Value
     - Unit
   * - Setup margin at placement
     - 0.35
     - ns
   * - Setup margin after the tree
     - 0.30
     - ns
   * - Setup margin at global route
     - 0.05
     - ns
   * - Hold margin
     - 0.08
     - ns
   * - Maximum transition
     - 1.00
     - ns

What a New Level Provides
-------------------------

A new level needs the files in the following table, named by its level
``<name>``. A hardened block below it is listed in the level's
``HARDENED`` set (``flow/run_stage.sh``) and read by its abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``designs/<name>.json`` (``design.json`` for the top)
     - top module, RTL files, clocks and resets, bench, macros and the
       sign-off goals, as the sign-off command reads it
   * - ``constraints/<name>_func.sdc``, ``<name>_shift.sdc``
     - constraints by mode, port budgets from ``at_mean_arrival``, driving
       cells guarded by ``::abstract_view``
   * - ``flow/<name>_floorplan.tcl``, ``flow/<name>_pdn.tcl``
     - outline, macro and pin placement by query, and the power grid
   * - ``flow/settings.tcl`` entries
     - outline, macro, utilization, repair and scan settings
   * - ``signoff/<name>.toml`` and its limits
     - the sign-off configuration
