
=====================================
Liard-CSM Reference Model
=====================================

1. Overview
===========

The reference model is a set of SystemVerilog packages in ``model/`` that the
testbench imports. It works at transaction level: the testbench hands it the
samples and register values it drives, and the model returns the figures the
design must produce at its ports. It uses no DPI and writes no files, so it
runs inside the ``verilator --binary --timing`` testbench. Constants come from
the same generated packages as the RTL (``csm_front_constants_pkg`` and
``csm_pss_reference_pkg``).

The packages are listed below in compile order.

============================ ==================================================
Package                      Contents
============================ ==================================================
``csm_model_pkg``            pfloat rounding, integer and real conversion,
                             multiply-add, exponent shift, gain word,
                             ``power_sum`` accumulator
``csm_loop_model_pkg``       ``loop_model``: shadow and active loop registers,
                             commit, update, clamp, status and state records
``csm_front_model_pkg``      ``front_model``: NCO mixer, CIC and half-band
                             decimator
``csm_detect_model_pkg``     ``band_model``: stored samples, window energy,
                             PSS correlations, burst power, RSSI, SSS metric,
                             shared captures with successive cancellation,
                             expected cells, SSB lookup, test-case metadata
                             decoding
============================ ==================================================

2. Accuracy
===========

Every figure the design defines exactly is modelled bit for bit, the SSS
path included. The model also computes each member's SS-RSRP in double
precision with the same members resolved, as the reference for the
accuracy of the design's arithmetic. The figures and their tolerances are
given in the following table.

=================================== ============= =============================
Figure                              Model         Design against model
=================================== ============= =============================
pfloat conversion, multiply-add     exact         bit exact, flags included
Loop: L, e, G', gain word, status   exact         bit exact
Decimated samples                   exact         bit exact
Window energy, correlations         exact         bit exact
Burst power                         exact         bit exact
RSSI                                exact         bit exact
SSS metrics, NID1, threshold        exact         equal
SS-RSRP, successive cancellation    exact         bit exact
SS-RSRP against exact arithmetic    double        within 0.05 dB
PCI, SSB index, peak timer          per cell      equal
=================================== ============= =============================

The 0.05 dB bound is derived in the specification (SSS Detection and
Measurement) from the roundings of the FFT, the ramps and the
cancellation, for the weakest member of the cases, PCI 915 of the crowd
case. Its spread there is 0.0105 dB, and over the 64 NCO phases of the
crowd round its largest error is 0.032 dB (sss-bitexact-1). The model
package keeps 1.0 dB as its own RSRP_TOLERANCE_DB constant for its
self-test.

3. Arithmetic
=============

3.1 pfloat
----------

``pfloat_round`` takes a sign, an unsigned magnitude of up to 256 bits and a
power-of-two scale, and rounds once to nearest even on 16 significant bits.
Tininess is judged after rounding, so a result that rounds up to 2^-63 is kept
without the underflow flag. Every other function is built on it, so the
multiply-add forms the exact product and sum before the one rounding. An
operand with a zero significand is zero whatever its sign and exponent. An
operand with a nonzero significand below 0x8000 is taken at its face value.

``pfloat_shift_down`` subtracts from the exponent after rounding, as the
``x 2^-n`` of the integer conversion requires. A nonzero result below 2^-63
gives canonical zero with the underflow flag.

3.2 Loop
--------

``loop_model`` follows the slice registers. ``burst_open`` applies a pending
commit, and ``burst_close`` runs one update and returns 1 when a gain word is
sent. The model takes the following choices where the register description
leaves room.

* The underflow of the load shift (L = burst power x 2^-k) sets the underflow
  status bit, as an underflow of either multiply-add does.
* The clamp flags are set by the comparison that changes the value. When Gmin
  is above Gmax and G' is above Gmax, both flags are set.
* A commit that clears the enable sets G and the gain word to 0. A preset
  changes G at the open but not the word, which changes only at an update.
* Update number u (from 0) writes the ring pair at words 8 + 2 r and 9 + 2 r
  with r = u mod 28. Word 3 holds the count after the update.

4. Front End
============

``front_model.push`` takes one input strobe and returns 1 with a decimated
sample. The formulation is the direct one, and the RTL must give the same
numbers at the decimator output whatever its internal pipeline.

* The NCO phase of strobe n is (n - 1) times the frequency word. The cosine
  and sine values are computed from their definition and checked against the
  quarter-wave table of the constants package.
* The CIC output at mixed sample 8 m is the 36-tap filter
  (1 + z^-1 + ... + z^-7)^5 applied to the mixed samples from enable, with
  zero before the first. The integrators therefore add the new value of the
  stage before in the same strobe.
* The half-band output is taken at every second CIC output, with zero CIC
  samples before the first.

The group delay of the chain is 105.5 input samples (17.5 in the CIC and 88
in the 23-tap half-band). ``timer_phase_for`` and ``rssi_advance_default`` are
derived from it. The RSSI start strobe uses the front end's own RSSI_ADVANCE
and defaults to 106.

5. Detection Figures
====================

``band_model`` stores every input and decimated sample since enable. Decimated
sample j (from 1) is the one produced by input strobes up to 16 j.

* ``window_energy(n)`` and ``correlation(n, nid2, hypothesis)`` are exact over
  samples n - 127 to n, with unwritten samples read as zero.
* ``burst_power(j, k)`` is the pfloat sum over strobes 16 j + 1 to 16 j + 2^k.
* ``find_peak`` finds a cell's PSS peak as the largest ``|c|^2`` of its NID2
  over every hypothesis and the three decimated samples nearest its nominal
  position, and gives the timer and SSB index of the peak.
* ``expect_cell`` takes a cell alone in its capture. It adds the SSS metric
  of every NID1 at S = peak + 147 with the peak's hypothesis removed, the best
  NID1 (one NID1 can be excluded), the RSRP as the metric of the cell's own
  NID1 x 2^-25, and the RSSI over 2048 strobes from 16 S - RSSI_ADVANCE.
* ``expect_capture`` takes the members of one shared capture as returned by
  ``find_peak`` and evaluates them as section 5.2 describes.
* ``expect_member`` evaluates one member of a shared capture, given the
  capture's earliest peak and the members resolved before it in search order.
  A testbench that sees the design discard a member by the SSS threshold
  calls it directly and leaves that member out of the resolved list.
* ``expect_group_exact`` takes the members of one capture in the design's
  search order and evaluates them with the integer SSS path of section
  5.3, threshold decision included, and each in double precision with the
  same members resolved before it.

5.1 SSB Index
-------------

``ssb_index_of`` gives index i when the peak timer lies within
+-SSB_TOLERANCE of position i, and -1 otherwise. SSB_TOLERANCE is an 8-bit
field (0 to 255, reset 4), and the model takes the tolerance modulo 256 as
the field does. The positions of case A lie at least 823 samples apart, from
411 to 6994, so no two windows overlap and no window reaches past either end
of the half frame.

``timer_after(v, n)`` gives the timer n decimated samples after v was
loaded. A value of 9,600 to 16,383 counts on to 16,383 before the timer
wraps to 0 (interface specification, Section 4.5). ``detection_timing``
gives the timing that a detection reports for a peak timer, which is the
timer less 9,600 above 9,599. ``timer_of`` and ``find_peak`` take the phase
modulo 9,600, so they hold within such a pass but not across its end.

5.2 Shared Capture
------------------

Members of one capture share its hypothesis, and the capture is taken at the
earliest member peak T0. The model transforms samples S..S+127 (S = T0 + 147)
after the derotation, and a member at delay d = peak - T0 is scored in its
own frame Y_d[k] = Y[k] exp(+j 2 pi k d / 128). Members are searched in
descending order of their PSS metric ``|c|^2``, with ties kept in the given
order.

After a member is resolved with NID1 n and NID2 u, it is cancelled before the
next member is searched. In the resolved member's frame, the coherent sum S_s
of each segment s (0 to 7) against d_SSS(n, u) gives h_s = S_s / 16, and
every bin m of segment s loses h_s d_SSS(n, u)(m). Segment 7 has 15 bins and
uses the same divisor, so it is slightly under-cancelled. The capture then
returns to the frame of T0, and the next member's ramp is applied as usual.
The model computes this in double precision.

Among members with the same NID2, an NID1 already assigned is excluded. The
model treats every member of ``expect_capture`` as resolved, because the SSS
threshold's normalizer is the design's. RSSI is measured once per capture,
over 2048 strobes from 16 S - RSSI_ADVANCE with S of T0.

For a capture of one member, ``expect_capture`` and ``expect_cell`` give the
same figures, and the self-test checks that they do.

5.3 Integer SSS Path
--------------------

The integer path follows the table of arithmetic in the specification
(SSS Detection and Measurement) step for step. ``sss_transform_exact``
copies the samples to bit-reversed positions, derotates them when h' is not
0, and runs the seven FFT stages, giving the stored bins Y / 16.
``sss_ramp_exact`` rotates the bins from one delay to the next, as the
design does, without a return to the frame of the earliest peak.
``sss_search_exact`` forms every metric from segment sums held in 16 bits
and picks the first largest, and ``sss_cancel_exact`` subtracts
c_s = (S_s + 8) >> 4 per segment. The rotation, the butterfly output, the
cancellation value and the threshold limit are package functions, and the
sine table is computed from its definition and checked against the
constants package by the self-test.

``expect_group_exact`` keeps one exclusion per NID2, the NID1 of the last
passing member of that NID2, as the design does. The cancellation before a
member follows the integer path's threshold decisions, so the double-
precision figures of the same call differ from the integer ones by the
roundings alone.

6. Test Signals
===============

``tools/gen_test_signals.py`` writes the cases in ``tests/cases/``. Its
docstring defines the file formats and the signal. Each case has four bands,
and every cell sends one SSB. The cases are listed below.

============== ====================================================================
Case           Content
============== ====================================================================
workload       2 or 3 cells per band with different NID2 and power, SSB indices 0
               and 1, one pair 2 samples apart sharing a capture
hypotheses     cells at each hypothesis centre, at the midpoints, 3.75 kHz beyond
               the outer centres and at +-7.5 kHz, for the NUM_HYP in
               ``csm_pkg`` (with NUM_HYP = 1: 0, +-3.75 and +-7.5 kHz)
collisions     two cells 2 samples apart (different NID2), 50 us apart, 3 samples
               apart with the same NID2 and 6 dB between them, and sharing a
               capture 10 dB apart
peak_early     strong single cells, a weak non-SSB peak 100 samples ahead of a
               strong cell, and a noise-only band
noise_only     white noise at 0, 10, 20 and 30 dB of LSB^2
timings        three cells 9 samples apart (NID2 0, 1 and 2), 20 LSB per RE, in
               white noise at 0 dB of LSB^2
turns          band 0: PCI 30 and 394 (NID2 0 and 1), band 1: PCI 918, 97 and
               449 (NID2 0, 1 and 2), each cell 8 samples after the one before,
               20 LSB per RE, in white noise at 0 dB of LSB^2
beside         band 0: PCI 539, 897 and 85 (NID2 2, 0 and 1) 0, 3 and 7 samples
               after the SSB 0 position, band 1: PCI 595, 306 and 818 (NID2 1, 0
               and 2) 0, 4 and 5 samples after it, 20 LSB per RE, in white noise
               at 0 dB of LSB^2
chain          band 0: PCI 944, 39, 298 and 309 (NID2 2, 0, 1 and 0) 0, 3, 6 and
               18 samples after the SSB 0 position, band 1: PCI 917, 888, 871 and
               864 (NID2 2, 0, 1 and 0) 0, 4, 6 and 16 samples after it, 25 LSB
               per RE, in white noise at 0 dB of LSB^2
============== ====================================================================

The generator reads NUM_HYP from ``rtl/csm_pkg.sv``, so the cases must be
regenerated when it changes. The self-test checks the NUM_HYP word of every
case against the package.

Each cell's metadata gives the least SSB_TOLERANCE at which the cell is an
SSB, ``ceil(|timing| / 16) + 1``, because the peak lies within one decimated
sample of its nominal position. The on-position flag is set when that value
is at most the reset value of 4. The field takes a word that was reserved
before, so the metadata format version stays 1. The least tolerances above
the reset value are listed below.

========== ======================================== =================
Case       Cell                                     Least tolerance
========== ======================================== =================
collisions PCI 231, 96 samples (50 us) after PCI 38  97
peak_early PCI 601, 100 samples before PCI 603       101
timings    PCI 31, 9 samples after PCI 165          10
timings    PCI 236, 18 samples after PCI 165        19
turns      PCI 394, 8 samples after PCI 30          9
turns      PCI 97, 8 samples after PCI 918          9
turns      PCI 449, 16 samples after PCI 918        17
beside     PCI 85, 7 samples after PCI 539          8
beside     PCI 306, 4 samples after PCI 595         5
beside     PCI 818, 5 samples after PCI 595         6
chain      PCI 298, 6 samples after PCI 944         7
chain      PCI 309, 18 samples after PCI 944        19
chain      PCI 888, 4 samples after PCI 917         5
chain      PCI 871, 6 samples after PCI 917         7
chain      PCI 864, 16 samples after PCI 917        17
========== ======================================== =================

The model gives these results on the cases, with every cell that shares a
capture evaluated through ``expect_capture``. Every expected cell of
workload, hypotheses, collisions and peak_early is placed on its SSB position
and resolved, with its own NID1 at least 4.9 dB above the next at
NUM_HYP = 3. At NUM_HYP = 1 the smallest margin is 2.3 dB (PCI 397 of
hypotheses, 3.75 kHz off the single centre). In collisions at
SSB_TOLERANCE 128, PCI 231 gets SSB index 0 and is resolved.

Successive cancellation decides collisions band 3, where PCI 905 shares a
capture with PCI 135 at 10 dB more. The results for PCI 905 are listed below.

================== ============= ================= =================
Cancellation       Best NID1     Own NID1 margin   RSRP
================== ============= ================= =================
off                281           -1.0 dB           17.58 dB
on                 301 (its own) 6.7 dB            16.17 dB
================== ============= ================= =================

Without cancellation the segmented metric of a wrong NID1, built from the
stronger cell's SSS, stays above the weaker cell's own. With it, the RSRP of
PCI 905 is 10.0 dB below that of PCI 135 (26.17 dB), as the signal has it.
Cancellation also raises the margin of the second cell of the same NID2 in
collisions band 2 from 3.3 dB to 7.4 dB.

7. Limits of the Model
======================

The model does not cover the following, which the testbench checks against
the interface specification instead.

* The PSS decision: threshold comparison, peak window, the two kept peaks per
  NID2 and their order, and which detections share a capture, with drops,
  recorded timings and their priority. The testbench follows this detection
  chain itself from the model's correlations and window energy, and hands
  each capture's members to ``expect_group_exact`` in search order.
* Cell-table order, report words, the drain and the report chain.
* The register map, APB, resets and clock-domain crossings.
* Cycle timing of any figure.

8. Self-Test
============

``tb/unit/run_model.sh`` builds ``tb/unit/model_selftest.sv`` with Verilator
and runs it three times. The second run corrupts one expected value
(``+break=9``) and the third corrupts the PCI of the first cell of every case
(``+break=70``). Both must fail. The script ends with the closing line of the
correct run. The self-test checks the following.

* Hand-worked corners of the multiply-add, the integer conversion and the gain
  word: ties to even in both directions, sticky bits 30 and 46 places below a
  tie, cancellation to zero and to one unit, overflow by size and by rounding,
  underflow, and a result that rounds up to 2^-63.
* The multiply-add against a second formulation in double precision, on
  200,000 random operand sets whose exact sum fits 52 bits, and the integer
  conversion on 100,000 random values.
* A short loop sequence with commit, preset, clamp and a load underflow.
* The NCO against the quarter-wave table, and the front end against a direct
  convolution on 40,000 strobes at two frequency words.
* The PSS sign references against a double-precision evaluation.
* The SSB lookup at tolerances 4, 128 and 255, at 255 and 256 samples off,
  and at index 7 with and without L = 8.
* The timer's wrap after 9,599 and after 16,383, the period that follows
  a pass, and the detection timing in and below the pass. ``+break=120`` to
  ``+break=125`` corrupt these one at a time.
* Cases workload, hypotheses and peak_early at SSB_TOLERANCE 4, and
  collisions at 4 and 128: the format version and NUM_HYP words, every cell
  on its position or off every position as its least tolerance says, every
  expected cell resolved, and every capture of one member equal to
  ``expect_cell``. On the same captures the integer path resolves and passes
  every cell at SSS_THRESHOLD 1.75, its stored bins are within 6.2 LSB of
  the double-precision Y / 16 (the largest error that the FFT's roundings
  allow, 4.95 LSB, with the sine table's), and its SS-RSRP is within
  0.05 dB of double precision.
* The SSS sine table against the constants package, and hand-worked
  roundings of the integer path: a rotation by 45 degrees rounded half up,
  a rotation by 0, halvings of 7, -3 and -7, a saturated output, the
  cancellation values of 24, -24, -25 and 2^19 - 1, and the threshold limit
  of 1.75 and 2.0. ``+break=100`` to ``+break=111`` corrupt these one at a
  time.
* Collisions at SSB_TOLERANCE 4 with cancellation off: exactly one cell, PCI
  905, is unresolved.

The last run gave ``143 passed, 0 failed``, with the stored bins within 2.42
LSB and SS-RSRP within 0.0215 dB of double precision (collisions). The
corrupted runs failed 1 and 17 checks, ``+break=100``, ``+break=107``
and ``+break=111`` each failed 1, and so did each of ``+break=120`` to
``+break=125``. The NUM_HYP = 1 and NUM_HYP = 3 checks
below were made before the integer SSS path was added. With ``NUM_HYP = 1`` in a copy of ``csm_pkg`` and the cases
regenerated for it, the self-test also gave ``109 passed, 0 failed``, and with
those cases against ``NUM_HYP = 3`` it failed. A model copy with the
cancellation divisor at 256 instead of 16 failed 3 checks, and one with the
capture's RSSI start one strobe late failed 5.
