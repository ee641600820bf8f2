==================================================================
liberty-revision-1: Flow Timing against Sign-off Timing
==================================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

On band-route-3 the partition's sign-off run band-signoff-5 read its worst
setup slack as +0.275 ns, on the path from ``u_pss_detector.low_rows[32]``
to ``u_cell_table.u_maf.stage2_magnitude[37]``. The flow's hold stage and
flat timing across the levels (``runs/flat_timing_3.txt``) read +0.040 ns
on the same path, and the cause had not been found.

Both tools read the same netlist, the same SDC and sign-off's own
parasitics, and both apply clock reconvergence pessimism removal. The
path reports differ in every cell by 1 to 3%, and the difference lies in
the cell Liberty. Sign-off reads the flow platform's copy of the standard
cells' Liberty, revision 0.1.3. The flow, its project scripts and flat
timing read the installed kit's ``libs.ref`` views, revision 0.1.4, whose
cells are slower at both corners. The SRAM views are the same in both.

``scripts/liberty_revision.tcl`` times the partition of band-signoff-5 in
OpenSTA with either cell Liberty, sign-off's netlist and parasitics, and
the functional SDC. With revision 0.1.3 it gives sign-off's slacks to the
picosecond; with revision 0.1.4 it gives the flow's. Nothing in the flow
changes: it times with the slower revision, so every slack that sign-off
reports is at least as large as the flow's.

Report Lines
============

The runs were made with this command, once for each Liberty folder and
corner::

    SIGNOFF_DIR=build/signoff/band_signoff_5 CELL_LIB=FOLDER/sg13g2_stdcell_CORNER.lib CORNER=CORNER \
      sta -no_splash -exit scripts/liberty_revision.tcl

The first cells of the worst setup path at the slow corner, sign-off
(revision 0.1.3) and then revision 0.1.4::

    0.3788    2.4317 v u_pss_detector.low_rows[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.1784    2.6101 v place19438/X (sg13g2_buf_8)
    0.2152    2.8253 v place19437/X (sg13g2_buf_4)
              9.7993   data arrival time
              0.2747   slack (MET)

    0.3828    2.4522 v u_pss_detector.low_rows[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.1806    2.6328 v place19438/X (sg13g2_buf_8)
    0.2206    2.8535 v place19437/X (sg13g2_buf_4)
             10.0241   data arrival time
              0.0403   slack (MET)

Results
=======

The worst slacks of the functional mode are compared in the following
table, in ns.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Sign-off, band-signoff-5
     - Revision 0.1.3
     - Revision 0.1.4
   * - Slow, setup
     - +0.2747
     - +0.2747
     - +0.0403
   * - Slow, hold
     - +0.2467
     - +0.2467
     - +0.2193
   * - Fast, setup
     - +3.8366
     - +3.8367
     - +3.8143
   * - Fast, hold
     - +0.0812
     - +0.0812
     - +0.0662

The same script on band-signoff-6 (band-route-5) at the slow corner is
compared in the following table, in ns. There the kit's revision fails
setup on ``u_cell_table.u_maf.stage1_sum[29]`` to ``stage2_magnitude[47]``.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off, band-signoff-6
     - Revision 0.1.3
     - Revision 0.1.4
   * - Slow, setup
     - +0.1357
     - +0.1357
     - -0.1551
   * - Slow, hold
     - +0.2085
     - +0.2085
     - +0.1904

What Went Unchecked
===================

The comparison was run on the partition alone in the functional mode, and
not on the top, the typical corner or the shift mode. Which revision is
nearer to silicon is not known here; the flow keeps the installed kit's.
