=========================
Liard-CSM Specification
=========================

.. sectnum::
   :suffix: .


Overview
========

Function
--------

Liard-CSM is the downlink cell-search and pilot-power measurement engine of
the DAS remote-unit chip. It takes four operator bands from the fronthaul
deframer as 12-bit I/Q at 30.72 Msps, finds NR cells in each band, measures
SS-RSRP and wideband RSSI per cell and SSB index, and runs a level-control
loop per carrier that sets the transmit combiner's gain words. It is built
on IHP SG13G2 and runs at 115.2 MHz.

Each of the four identical partitions serves one band. It mixes the
configured SSB raster point to DC, decimates to 1.92 Msps, correlates the
three NR primary synchronization sequences at every frequency hypothesis,
resolves the cell identity from the secondary synchronization signal (SSS),
and accumulates per-cell, per-SSB-index sums over each burst. The top level
forms each carrier's load, updates its gain, and queues the partitions'
reports for software, which reads them over APB.

Levels and Names
----------------

The design has two levels. The names below are used by every file, limit
and script.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module and sign-off level)
     - ``liard_csm``
   * - Partition (hardened once, placed four times)
     - ``csm_band``, instances ``u_band0`` to ``u_band3`` from west to east
   * - Core clock, 115.2 MHz (8.68 ns)
     - ``clk_core``
   * - APB clock, any frequency up to 50 MHz (20 ns), asynchronous to
       ``clk_core``
     - ``pclk``
   * - Core reset, active low, asynchronous assertion
     - ``rst_core_n``
   * - APB reset, active low, asynchronous assertion
     - ``presetn``
   * - Timing modes
     - ``func`` (functional) and ``shift`` (scan shift, both clocks at 25 MHz)
   * - Sizing parameter
     - ``NUM_HYP``, frequency hypotheses per partition, 1 to 5 (default 3)

Rates and the Slot
------------------

No clock is divided. The input rate of 30.72 Msps, the intermediate rate of
3.84 Msps and the decimated rate of 1.92 Msps are enables on ``clk_core``.
There are 115.2 / 1.92 = 60 clocks per decimated sample, and this period is
called a slot. Because input strobes may come as close as 3 clocks apart,
two decimated samples can be as close as 48 clocks, so all work of one slot
is scheduled within 48 clocks (Section 3.11).

Operating Conditions
--------------------

The design is closed for the conditions in the following table. The port
budgets are given with the ports in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Value
   * - Slow corner (setup and hold)
     - 1.08 V, 125 C
   * - Fast corner (setup and hold)
     - 1.32 V, -40 C for the cells and -55 C for the SRAMs, as the kit
       characterizes them
   * - ``clk_core`` uncertainty
     - setup 0.26 ns, hold 0.05 ns
   * - Scan shift
     - both clocks at 25 MHz (40 ns)


Number Format and Arithmetic
============================

pfloat
------

Power figures are kept in a 24-bit mantissa-exponent format called pfloat.
Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 23
     - s
     - sign
   * - 22:16
     - E
     - exponent, 7 bits, bias 63
   * - 15:0
     - M
     - significand with an explicit leading one (M[15] = 1 when nonzero)

The value is (-1)^s x M x 2^(E - 78). The largest magnitude is E = 127,
M = 0xFFFF (about 3.7 x 10^19) and the smallest nonzero one is E = 0,
M = 0x8000, which is 2^-63. The value 1.0 is 0x3F8000.

A pfloat with M = 0 is zero whatever its other bits. Every unit writes zero
as all 24 bits 0. A commit copies the shadow set, and PRESET into G, bit
for bit. There is no infinity or NaN. Every result is rounded to
nearest, ties to even, on the 16-bit significand. A result whose rounded
magnitude would need E > 127 saturates to E = 127, M = 0xFFFF with the exact
result's sign and sets the operation's overflow flag. A nonzero exact result
whose rounded magnitude is below 2^-63 (tininess after rounding) becomes zero
and sets the underflow flag. An exact zero result is zero with no flag. In a
32-bit register or report word a pfloat sits in bits 23:0 and bits 31:24
read 0.

Integer to pfloat
-----------------

``pfloat(X)`` of an unsigned integer X of any width is X normalized by a
leading-zero count and rounded to 16 significant bits, with the overflow
rule above. ``pfloat(X) x 2^-n`` subtracts n from E after rounding, with the
underflow rule above. The conversion is done by ``csm_pfloat_convert``
(input widths 16 to 48 bits, shift 0 to 63), which has a latency of 2
clocks and accepts one value per clock. Every unit that turns an integer
into a pfloat uses it.

Multiply-Add
------------

``csm_maf`` computes round(A x B + C) on pfloat operands with a single
rounding, in the manner of the multiply-add-fused unit described in
"Second-Generation RISC Floating Point with Multiply-Add Fused", Sections II
and III. The product is never rounded on its own. The addend is aligned
while the significands are multiplied, the exact sum is formed in one
adder, and the result is normalized and rounded once. The same module serves
as the pfloat adder (B = 1.0) in the partitions' cell tables and as the
loop update in the top.

The unit has three register stages and accepts one operation per clock. An
operation entered in cycle t gives its result and flags in cycle t + 3. The
data registers of stages 1 and 2 are clocked through clock gates that open
only for a valid operation, since both users leave the unit idle for most
clocks. The result register keeps the last result until the next operation
reaches it. The work of each stage is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - 16 x 16 significand product reduced to two carry-save rows, product
       exponent, exponent difference to the addend, and alignment of the
       addend into a 52-bit sum window. Product bits sit in window bits
       32:1. An addend 34 or more places above the product is kept whole in
       bits 50:35, and addend bits shifted below the product are ORed into
       the sticky bit 0. The aligned addend, inverted for an effective
       subtraction, is merged with the two product rows by one row of 3:2
       carry-save adders.
   * - 2
     - Addition of the two rows with an end-around carry, giving the
       magnitude of the sum, and in parallel a leading-zero anticipator that
       predicts the normalization shift from the same two rows. The first
       two shifter levels (16 and 32 places) follow the adder in this stage.
   * - 3
     - The rest of the predicted shift, rounding to nearest even on 16 bits
       both for a leading one in the top bit and for one a place lower,
       selection by the top bit, exponent adjustment, overflow and
       underflow, output register.

As in the reference unit, the leading-zero count is anticipated from the
adder's operands instead of counted on the finished sum. The prediction is
the exact count or one short of it, and the one-place correction in stage 3
makes the normalization exact, so the result is the same as with a count on
the sum. The indicator is formed twice, once for the rows as they are (a sum
or a negative difference, whose magnitude is the complement of the rows'
sum) and once with one added in the free carry bit 0 (a positive
difference, whose magnitude takes the end-around carry), and the adder's
carry out selects between the two counts.

Gain Word
---------

The gain word is G in unsigned fixed point with 4 integer and 12 fraction
bits. The word is floor(G x 4096), saturated to 0xFFFF. A zero or negative
G gives 0.


Partition ``csm_band``
======================

Data Flow
---------

Each partition serves one band. Samples flow through the units in the
following table, in data-flow order. All units run on ``clk_core`` or a
gated copy of it, and on the partition's own synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Latency (clocks)
   * - ``band_input``
     - Registers I/Q and valid at the north edge, passes samples only while
       the partition is enabled, and counts strobes that break the 3-clock
       minimum spacing.
     - 1
   * - ``nco_mixer``
     - Mixes the configured raster point to DC (Section 3.2).
     - 7
   * - ``cic_decimator``
     - Decimates by 8 to 3.84 Msps.
     - 16 (from the 8th mixed sample)
   * - ``halfband_decimator``
     - Decimates by 2 to 1.92 Msps with CIC droop compensation.
     - 29 (from every second CIC output)
   * - ``input_power``
     - Sums I^2 + Q^2 of input samples over the burst window and over the
       RSSI window (Section 3.3).
     - fixed close delay
   * - ``burst_timer``
     - Half-frame timer, SSB index lookup, burst open (Section 3.4).
     - 1 (start after the decimated sample), 2 (open)
   * - ``history_ctrl``
     - Writes decimated samples to the history banks, streams the newest
       128 samples once per slot, keeps the window energy, serves the SSS
       copy (Sections 3.5 and 3.11).
     - 2 (SRAM read)
   * - ``pss_correlator``
     - 3 x ``NUM_HYP`` complex correlations per slot (Section 3.6).
     - results in slot cycle 39
   * - ``pss_detector``
     - Threshold against the window energy, peak search, detection list
       (Section 3.6).
     - within 4 slots of the detection window's end
   * - ``sss_detector``
     - SSS capture, derotation, FFT, NID1 search, SS-RSRP (Section 3.7).
     - copy from S + 128, then one search per detection
   * - ``cell_table``
     - Per-cell, per-SSB-index sums in two banks, drain of the closed bank
       to the report port (Section 3.8).
     - one update per cell, cells at least 24 clocks apart
   * - ``band_regs``
     - Configuration and status registers behind the configuration port.
     - 2 (request to acknowledge)

The latency of the decimator chain is stated from the band port.
Decimated sample j is on ``decimated_valid`` exactly 53 clocks after the
clock in which input strobe 16 j is at the band port. The delays that make
up this figure are given in the following table. Every step is a fixed
number of clocks, because each unit works on a fixed schedule after its
input strobe.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clocks
     - Total
   * - Band port to ``sample_valid``
     - 1
     - 1
   * - ``sample_valid`` to ``mixed_valid``
     - 7
     - 8
   * - 8th mixed sample to ``cic_valid``
     - 16
     - 24
   * - Even CIC output to ``decimated_valid``
     - 29
     - 53

``burst_timer`` raises its internal start pulse 1 clock after
``decimated_valid``, and ``burst_open`` is at the partition port 2 clocks
after ``decimated_valid``.

Front End
---------

The front end is bit exact, and the reference model repeats its arithmetic.
Its constants (NCO table, half-band coefficients) and the PSS references are
generated by the scripts in ``tools/`` into packages that the RTL and the
model both import.

The NCO has a 32-bit phase accumulator phi, cleared when the partition is
enabled. Input sample n (n = 0 first after enable) uses phi_n, and
phi_(n+1) = phi_n + FREQUENCY (mod 2^32). With p = phi_n[31:22], the table
gives C = round(8191 cos(2 pi p / 1024)) and S = round(8191 sin(2 pi p /
1024)) from a quarter wave. The mixer computes the following, with
arithmetic shifts::

   mixed_i = (i C + q S + 4096) >>> 13
   mixed_q = (q C - i S + 4096) >>> 13

This multiplies the input by exp(-j 2 pi phi / 2^32), so a tone at +f
moves to DC for FREQUENCY = round(f / 30.72 MHz x 2^32).

The table holds a quarter wave of 256 entries, entry r being
round(8191 sin(2 pi r / 1024)) for r = 0 to 255. The value for r = 256
(8191) is supplied by logic, and the other quadrants follow from symmetry.
The complex product is formed in the Gauss form on one 13 x 15 bit
multiplier, as three real multiplies, one per clock in the three clocks
after each strobe. This is why strobes must be at least 3 clocks apart.

The CIC decimator has 5 integrator and 5 comb stages, decimation 8 and
differential delay 1, in 28-bit two's complement arithmetic that wraps
(13 + 15 bits). Its state is cleared at enable. It produces outputs after
the 8th, 16th, 24th and following mixed samples, each as
(comb_out + 2^14) >>> 15 taken to 13 bits, which removes the CIC gain of
8^5 = 2^15.

The half-band decimator compensates the CIC droop and decimates by 2. Its
23 coefficients h[0] to h[22] are symmetric 16-bit signed values with a
scale of 2^15, and their sum is exactly 2^15, so the gain at DC is one.
Each output is saturate12((sum h[k] x cic[n-k] + 2^14) >>> 15), taken at
every second CIC output (the 2nd, 4th and so on). Decimated sample j
(j = 1, 2, ...) is therefore made from input strobes up to 16 j after
enable.

The coefficients are a weighted least-squares fit to the inverse of the
CIC droop up to 0.95 MHz. ``tools/gen_front_constants.py`` writes them and
prints the figures in the following table, which are those of the
committed coefficients.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Passband ripple of CIC and half-band together, over +-0.95 MHz
     - 0.448 dB
   * - Half-band rejection from 1.44 MHz
     - 55.0 dB
   * - Worst alias from the CIC alias bands (near multiples of 3.84 MHz),
       reached at the band edge
     - -47.8 dB
   * - Group delay of the chain
     - 105.5 input samples (CIC 17.5, half-band 88)

Input Power and RSSI
--------------------

``input_power`` squares the 12-bit band inputs i and q of every input
sample. It keeps two sums.

The burst sum runs over the burst window, which is input strobes 16 j + 1
to 16 j + 2^k, counted from enable, where j is the decimated sample that
opened the burst (Section 3.4) and k is the window length set in BURST_CTRL
(10 to 17). The close comes a fixed number of clocks after the window's
last strobe (CLOSE_DELAY, given with the partition ports in the interface
specification), with ``burst_power`` = pfloat(sum of i^2 + q^2 over the
window). The longest window, 2^17 input samples, is 4.27 ms and ends before
the next half-frame's open.

The RSSI sum is armed by ``sss_detector`` with a start strobe number. It
runs over the 2048 input strobes from that strobe, and
``rssi_power`` = pfloat(sum) x 2^-11, the mean input power over one SSS
symbol. For an SSS symbol whose first useful decimated sample is S, the
start strobe is 16 S - RSSI_ADVANCE, where RSSI_ADVANCE is the decimator
chain's group delay in input samples, rounded up. The group delay is
105.5 input samples, so RSSI_ADVANCE = 106.

Half-Frame Timer and SSB Index
------------------------------

``burst_timer`` counts decimated samples from 0 to 9,599 over each
half-frame. The first decimated sample after enable takes the value of
TIMER_PHASE. A write to TIMER_PHASE while the partition is enabled loads the
timer for the next decimated sample. The timer value is that of the newest
decimated sample.

A burst opens at the decimated sample j whose timer value equals the burst
offset in BURST_CTRL. The internal start pulse comes 1 clock after that
sample's ``decimated_valid``, and ``burst_open`` pulses at the port in the
clock after the start pulse. An open that comes while a window is
still running is ignored. With one open per half-frame this can only happen
after TIMER_PHASE has been rewritten.

TIMER_PHASE and the burst offset are 14-bit fields and keep any value
written. The timer wraps to 0 after 9,599 and after 16,383 only, so a phase
above 9,599 starts one pass up to 16,383, shorter than a half-frame, after
which the timer runs over the half-frame again. No half-frame is made longer
than 9,600 samples and the timer cannot stop, so the design keeps this
behaviour. Its outcomes at the registers, at the burst open and for
detections are given in the interface specification, Section 4.5.

The SSB index of a detection follows case A. With L = 4 the SSB start
symbols are 2, 8, 16 and 22, and with L = 8 (CTRL.ssb_l8 set) also 30, 36,
44 and 50. Symbol s of the half-frame starts at decimated sample
960 (s div 7) + c(s), where c(s) = 0 for s mod 7 = 0 and
c(s) = 138 + 137 ((s mod 7) - 1) otherwise. Its useful part starts after a
cyclic prefix of 10 samples (s mod 7 = 0) or 9. The PSS peak of SSB i, which
is the index of the last useful PSS sample, is at timer value
pos_i = start(s_i) + 136. The positions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - SSB index i
     - Start symbol
     - Symbol start (samples)
     - pos_i (timer value)
   * - 0
     - 2
     - 275
     - 411
   * - 1
     - 8
     - 1,098
     - 1,234
   * - 2
     - 16
     - 2,195
     - 2,331
   * - 3
     - 22
     - 3,018
     - 3,154
   * - 4
     - 30
     - 4,115
     - 4,251
   * - 5
     - 36
     - 4,938
     - 5,074
   * - 6
     - 44
     - 6,035
     - 6,171
   * - 7
     - 50
     - 6,858
     - 6,994

A peak whose timer value is within plus or minus SSB_TOLERANCE of pos_i
gets index i. Any other peak is not an SSB. It is ignored and counted with
the capture drops. SSB_TOLERANCE is an 8-bit field, so a cell up to 255
decimated samples off a case A position still gets its index. The positions
are at least 823 samples apart, so two tolerance windows never overlap.

Sample History
--------------

``history_ctrl`` writes each decimated sample into two interleaved history
banks that hold the newest 256 samples. Sample s (mod 256) is in bank
(s / 2) mod 2, word s / 4, half s mod 2, so that one read of the same word
in both banks gives four consecutive samples. A new sample is written as one
half word with the bit mask. Each 32-bit half holds I in bits 11:0 and Q
in bits 23:12. Bits 31:24 are written as zero and never read.

Once per slot the unit streams the newest 128 samples, oldest first, four
per clock, to the correlators. It keeps the window energy, the sum of
I^2 + Q^2 over those 128 samples, exactly as a 31-bit integer, adding the
new sample and subtracting the one that leaves the window. The leaving
sample is taken from the first sample of the previous slot's stream, so it
costs no extra read. The schedule of the banks within a slot is given in
Section 3.11.

A fill counter, cleared by reset and by enable, makes samples not yet
written since then read as zero. Detection stays off until 128 new samples
are in. A reset therefore never leaves stale SRAM contents in the window
energy.

PSS Correlation and Detection
-----------------------------

``pss_correlator`` computes the following for decimated index n, NID2 u
and hypothesis h::

   c = sum over m = 0 to 127 of x[n - 127 + m] x conj(r_(u,h)[m])

Here r_(u,h)[m] = sgn(Re t_(u,h)[m]) + j sgn(Im t_(u,h)[m]) with
sgn(0) = +1, and t_(u,h)[m] = p_u[m] exp(j 2 pi f_h m / 1.92 MHz). The
sequence p_u is the 128-sample useful part of the time-domain PSS
(subcarriers -64 to 62 as mapped in 3GPP TS 38.211, clause 7.4.3.1.1, bin k
at index k mod 128, inverse FFT), and f_h = (h - (NUM_HYP - 1) / 2) x 7.5 kHz. With ``NUM_HYP``
= 3 the hypotheses are -7.5, 0 and +7.5 kHz. Because the reference is
sign-quantized, each term is an addition or subtraction. Results are exact
20-bit signed values, and correlation index u x ``NUM_HYP`` + h carries
NID2 u at hypothesis h.

``pss_detector`` forms the metric ``pfloat(|c|^2)`` (the exact square rounded
once) and compares it with the product of PSS_THRESHOLD and pfloat(E), where
E is the window energy (the product rounded once, the comparison in
pfloat). A correlation above it is a candidate. The default PSS_THRESHOLD
of 16 sits between the metric that noise gives (about 2) and that of a
matched PSS (about 256). The first candidate opens a detection window of
PEAK_WINDOW decimated samples (1 to 120, held to that range when the
register is written).

During the window the detector keeps, for each NID2, a strongest peak and a
runner-up over all hypotheses and times. Candidates are taken in time
order, and the rule for each is given in the following table. A
candidate that is not larger than a peak never replaces it, so an earlier
peak wins a tie. The kept peaks of one NID2 are always at least 2 samples
apart.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Candidate
     - Outcome
   * - No peak kept yet
     - Becomes the strongest peak.
   * - Within 1 sample of the strongest peak
     - Replaces the strongest peak if larger, and is otherwise discarded.
   * - Elsewhere, larger than the strongest peak
     - Becomes the strongest peak, and the old strongest peak becomes the
       runner-up.
   * - Elsewhere, not larger than the strongest peak but larger than the
       runner-up, or with no runner-up kept
     - Replaces the runner-up.
   * - Any other
     - Discarded.

At the window's end the kept peaks leave as detections, strongest first
within each NID2 and NID2 in ascending order, all within 4 slots of the
window's end.

The decision for a peak therefore comes at most 124 decimated samples after
it. The SSS symbol's useful part starts 147 samples after the peak, so the
decision is always 23 samples (368 input samples) ahead of the SSS symbol.
This is what allows the RSSI sum to be armed before the symbol begins,
provided RSSI_ADVANCE and the arming latency stay below 368 input samples.

SSS Detection and Measurement
-----------------------------

The SSS symbol begins two symbols after the PSS symbol, so its useful part
starts at S = peak + 147. It is complete in the history at S + 127 and is
overwritten at S + 256. The copy therefore runs between S + 127 and S + 255,
in the history cycles that the slot schedule leaves free.

One capture runs at a time. Detections of one window that have the same
hypothesis and timings within 4 samples of each other (inside the 9-sample
cyclic prefix) share one capture, taken at their earliest timing T0. Any
other detection is captured only if the capture is free. Otherwise it is
dropped, counted, and recorded with its timing and SSB index.

Each SSB index keeps the hypothesis, the latest timing, the timing span and
the member peaks of the last group whose capture ran to its end there, its
served group. A peak is named by its NID2 and its rank in the window,
strongest or runner-up, which the detector sends with each detection. The
served group is written when the capture resolves its last member, never by
an abandoned capture or a group dropped for lateness, and is cleared by
CTRL.enable. A detection's turn at its SSB index is the served key less its
own key, modulo 2^17, where a key is the 14-bit timing followed by the 3-bit
hypothesis, and the served key holds the served group's latest timing. The
timing next after the served group therefore has the largest turn, and the
timings before it follow in cyclic order. A detection that was one of the
served group's peaks, with the served hypothesis and a timing within 4
samples of every timing of the served group, has turn 0, so that a served
cell whose peak moves by a few samples is not captured again ahead of its
turn. Every detection at an SSB index with no served group has turn 0 too.
A timing within 4 samples of the served group that was not in its capture
keeps its turn. A group's priority is the largest turn among its members.

A detection at the gathering group's SSB index whose turn exceeds the
group's priority replaces that group. The replaced members are dropped and
counted, and their first timing is recorded. A detection at the busy
capture's SSB index whose turn exceeds the capture's priority opens a
group, and when that group closes, the capture is abandoned in whatever
phase it has reached. The abandoned group's unresolved members are dropped
and counted, the timing of its first detection is recorded, no further cell
of it is reported, and the RSSI window restarts at the new group's S. Equal
priorities never pre-empt, so the earlier group keeps its place, and groups
at different SSB indices never pre-empt each other. N timings that collide
in every burst at one SSB index are therefore captured in turn in timing
order, each at least once in every N bursts and exactly once when no two
share a capture, for any N and at every SSB index independently. This
holds whatever the order in which a window's detections arrive and replace
one another. A timing within 4 samples of a shared capture that it cannot
join, or within 4 samples of two timings that cannot share a capture, is
served in its turn in the same way. A served cell whose peak changes rank
between bursts, when another peak of its NID2 passes it, is not known as
served in that burst and takes the turn of its timing. The recorded timing is the newest dropped detection,
replaced group or abandoned group, with its SSB index and hypothesis.

The capture copies samples S to S + 127 (S taken from T0) into the capture
SRAM, derotates them by exp(-j 2 pi h' n / 256), where h' = h - (NUM_HYP -
1) / 2 is the hypothesis offset in steps of 7.5 kHz (7.5 kHz / 1.92 MHz =
1/256), and runs an in-place radix-2 128-point FFT. The residual frequency
offset after derotation is at most 3.75 kHz, a quarter of a subcarrier. The
FFT result is Y[k] = sum x[n] exp(-j 2 pi k n / 128).

The copy waits until S + 128 and is made in four passes, one per sample
position of the history's four-sample beats. Each pass is 33 word-pair
reads in slot cycles 34 to 47, so it takes 3 slots, and the whole copy
ends well before S + 255. A capture whose copy cannot start by S + 240 is
dropped with its detections. The copy writes each sample at its
bit-reversed position, so the decimation-in-time FFT leaves bin k at
position k. The derotation, the FFT stages and the per-detection phase
ramps are passes over the capture SRAM that share one pipelined 16 x 16
multiplier. The FFT's stages 1 to 3 are unscaled and stages 4 to 7 halve
their outputs, so the stored bins are Y / 16. The metric and SS-RSRP
below are stated for the unscaled Y, and the scaling is compensated in
the exponent of the pfloat conversion.

Each detection sharing the capture is scored at its own timing. With
d = timing - T0 it uses Y_d[k] = Y[k] exp(+j 2 pi k d / 128), which removes
the phase ramp of its timing offset. SSS symbol m (0 to 126) is at bin
k = m - 64. For each NID1 from 0 to 335 the metric is the following::

   metric(NID1) = sum over segments s = 0 to 7 of
                  |sum over m in segment s of Y_d[m - 64] d_SSS(m)|^2

Segment s covers m = 16 s to min(16 s + 15, 126), and d_SSS follows
3GPP TS 38.211, clause 7.4.2.3.1. The sum is coherent within a segment and
in power over the segments, which tolerates the residual offset and the
channel's slope across the band. The search tests four NID1 values per
pass over the capture, so the 336 values take 84 passes. The best NID1
wins. Among the detections of one capture with the same NID2, an NID1
already assigned is excluded, so two cells with the same NID2 never
resolve to the same PCI.

The PCI is 3 NID1 + NID2. The cell's SS-RSRP is metric(best) x 2^-25 as a
pfloat, taken from its own correlation, so cells that share a capture get
their own figures. The cell's RSSI is ``rssi_power`` of the SSS symbol
(Section 3.3).

The metric normalizer is the sum of all 336 metrics of the detection times
2^-8, as a pfloat. A detection is discarded when its SS-RSRP is not above
the limit SSS_THRESHOLD x normalizer x 2^-25. The limit is formed from the
upper 15 bits of each significand (bit 0 dropped) and the product is
truncated to 16 bits. Its sign is that of SSS_THRESHOLD, and it saturates
and flushes as a pfloat does. The comparison is made in pfloat. The ratio
of SS-RSRP to normalizer x 2^-25 is 9 to 12 for a clean cell and about 1.6
for a noise-only capture, so the default SSS_THRESHOLD is 1.75.

Members of one capture are searched in descending order of their PSS
metric, and members of equal metric in their order of arrival. A resolved
member is cancelled from the capture before the next member is searched.
With n and u its NID1 and NID2 and d its delay, its eight segment sums S_s
(s = 0 to 7, in its own frame Y_d) give h_s = S_s x 2^-4. Every SSS bin m
(0 to 126) of segment s is then replaced, in that member's frame, by
Y_d[m - 64] - h_s d_SSS(n, u)(m). Segment 7 has 15 subcarriers and takes
the same shift, which is a deliberate under-cancellation of 15/16 there.
The next member's phase ramp is applied to the bins as they stand, from
the delay already in them to its own. A member discarded by the threshold
is not cancelled. Without the cancellation a cell 10 dB below another that
shares its capture with a different NID2 loses its NID1 to the stronger
cell's SSS cross-correlation.

The integer arithmetic of the path is given in the following table. Every
value is an integer, ``>> n`` is an arithmetic shift right (a floor), and
a value that is held is limited to -32768 to 32767. The reference model
computes the same steps, so the design's metrics, NID1 decisions,
threshold decisions and SS-RSRP must equal the model's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Arithmetic
   * - Copy
     - Sample n (0 to 127) goes to position r(n), its 7-bit bit-reversed
       index, with I and Q sign-extended to 16 bits.
   * - Rotation by phase p (in 1/512 turn)
     - With T(p) = round(16384 sin(2 pi p / 512)) from the 129-entry
       quarter-wave table, signed by the half turn, c = T(p + 128) and
       s = T(p). The result is re = (I c + Q s + 2^13) >> 14 and
       im = (Q c - I s + 2^13) >> 14, so each part is rounded half up.
       This is x exp(-j 2 pi p / 512).
   * - Derotation
     - Only for h' other than 0. Position q is rotated by p = 2 h' r(q)
       mod 512 and held.
   * - FFT stage 1
     - Positions 2 w and 2 w + 1 give A + B and A - B, held.
   * - FFT stages t = 2 to 7
     - Positions 2^(t-1) apart are paired. With i the lower position's
       place in its group of 2^t, B is rotated by
       p = 4 ((i 2^(7-t)) mod 64), and the outputs are A + W B and
       A - W B. Stages 2 and 3 keep the sums, stages 4 to 7 take
       (sum + 1) >> 1. Every output is held.
   * - Ramp of a member
     - From the delay a already in the bins to the member's delay d, bin k
       is rotated by p = 4 ((a - d) k mod 128) and held.
   * - Segment sum and metric
     - S_s is the exact sum of d_SSS(m) Y_d[m - 64] over the segment. Each
       part of S_s is held before it is squared, and the metric is the sum
       of the eight squares.
   * - Best NID1
     - The first largest metric in ascending NID1 order, outside the
       exclusion.
   * - SS-RSRP and normalizer
     - pfloat(metric) x 2^-17 and pfloat(sum of the 336 metrics) x 2^-25,
       each rounded once. The stored bins are Y / 16, so these are the
       2^-25 and 2^-33 of the metrics of Y.
   * - Cancellation
     - c_s = ((S_s + 8) >> 4) per part, limited to -32767 to 32767. Bin m
       (0 to 126) of segment s becomes Y_d[m - 64] - c_s d_SSS(m), held.
       Symbol 127 is kept.

Against exact arithmetic, which the double-precision part of the reference
model gives with the same members resolved, a member's SS-RSRP differs by
these roundings alone. Their largest errors and the spread that each
leaves in one part of a segment sum are given in the following table, in
LSB of the stored bins. The rotations in stages 1 and 2 turn by 0 or -90
degrees and are exact.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Rounding
     - Largest error
     - Spread at the bins, per part
   * - Rotation in FFT stage 3, half of the butterflies
     - 1/2
     - variance 1/12, reduced to 1/192 by the four halving stages after it
   * - Rotation in FFT stages 4 to 7, then halved
     - 1/4
     - variance 1/48 at the stage's output
   * - Halving in FFT stages 4 to 7
     - 1/2 (0 or +1/2)
     - variance 1/16 at the stage's output, mean +1/4
   * - Each ramp, every bin
     - 1/2
     - variance 1/12
   * - Each cancellation value, every segment
     - 1/2
     - 16 bins with the resolved member's signs, variance 16/12 in the
       segment sum, the same as 1/12 per bin
   * - Sine table entry
     - 2^-15 relative
     - below 0.003 dB over the whole path, neglected

Each stage after the one where an error arises adds two errors and halves
them, which halves their variance, so the FFT leaves at most
(1/48 + 1/16) (1 + 1/2 + 1/4 + 1/8) + 1/192 = 0.161 per part, a spread of
0.40 LSB. A spread of sigma per bin part gives 4 sigma in each part of a
segment sum of 16 bins. SS-RSRP is ``R = sum |S_s|^2``, which changes by
``2 sum Re(conj(S_s) dS_s)``, so its relative spread is 8 sigma / sqrt(R).

The weakest member of any case is PCI 915 of the crowd case, about 17.4 dB
(R = 7.2 x 10^6 in the stored units, sqrt(R) = 2,680), searched fourth
after three ramps and three cancellations. Its spread is built up as
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Bin spread per part (LSB)
     - SS-RSRP spread (dB)
   * - FFT
     - 0.40
     - 0.0052
   * - Each of three ramps
     - 0.29
     - 0.0037
   * - Each of three cancellations
     - 0.29
     - 0.0037
   * - All seven, as independent errors
     -
     - 0.0105

The SS-RSRP of every member must be within 0.05 dB of the double-precision
model, which is 4.8 times this spread. Every other member of the cases has
a larger R or fewer steps, so a smaller spread. The bound rests on the
errors being independent. With every rounding at its limit and aligned
with the member's sequence in every segment, which no signal gives, one
segment sum would be off by 147 LSB (79 from the FFT, 34 from the ramps and
34 from the cancellations) against about 950, and SS-RSRP by +1.3 dB to
-1.6 dB. Over the 64 NCO phases of the crowd round PCI 915 has a spread of
0.0105 dB and a largest error of 0.032 dB (sss-bitexact-1).

The time to a cell is dominated by the search, which reads the capture
once per pass, 84 passes per member. The first member of a capture reaches
the cell table 451 decimated samples after its PSS peak, or 470 when the
capture is derotated, as measured by the SSS unit testbench. Each further
member of a shared capture, with the cancellation before it, adds about
114 samples, so six members end about 1,018 samples after the peak. The
figures for shared captures are provisional until the cancellation is
final in the RTL. In every case the capture is free again before the next
SSB's copy must start.

Cell Table and Report Drain
---------------------------

``cell_table`` keeps 16 cells per bank in two banks. A lookup of the PCI in
the open bank finds the cell. A new PCI takes the next free cell, and with
16 cells in use the detection is dropped and counted as a table-full drop.
Each (cell, SSB index) entry holds an RSRP sum, an RSSI sum and a count. The
sums are formed by ``csm_maf`` with B = 1.0.

At each burst close the banks swap and the closed bank drains to the report
port. For each cell in use, in cell order, and each SSB index with a count
above zero, in index order, three words leave (head, RSRP sum, RSSI sum),
and the drain ends with one burst summary word. Drained entries are
cleared. Updates of the open bank have priority over the drain on the
SRAM's single port. The report word formats are in the interface
specification.

If a burst closes before the drain of the previous close has finished (the
report queue held full for a whole half-frame), the close waits. The open
bank keeps accumulating, and the banks swap as soon as the drain has ended
and no update is in progress. Further closes while one waits are taken as
the same close, and nothing already in a bank is lost. Whether a bench run
closes a burst during a drain, and so tests this case, was not checked.

Configuration and Status
------------------------

``band_regs`` holds the partition's configuration and status registers
behind the configuration port. It keeps the slot high-water mark, the
largest ``slot_cycles`` that ``history_ctrl`` has reported (Section 3.11).
The registers and the effect of each write are in the interface
specification.

Memories
--------

Each partition holds four single-port SRAMs, each behind its own wrapper.
The wrapper registers the read data next to the SRAM's pins, so a read of
the address presented in cycle t gives data in cycle t + 2. A_DLY is tied
high and the BIST inputs are tied inactive. The SRAMs and their word layouts
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instance
     - Macro
     - Word layout
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Two samples per word. Half 0 (even sample) in bits 31:0, half 1 in
       bits 63:32. Each half holds I in bits 11:0 and Q in bits 23:12, and
       bits 31:24 are 0.
   * - ``u_sss_capture``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 128 complex values, two per word. Word w holds position 2 w in bits
       31:0 and position 2 w + 1 in bits 63:32. Each half holds I in bits
       15:0 and Q in bits 31:16, two's complement. Samples are written at
       bit-reversed positions, and after the FFT position k mod 128 holds
       bin k as Y[k] / 16.
   * - ``u_cell_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Address {bank, cell[3:0], ssb[2:0]}. Bits 63:40 RSRP sum (pfloat),
       39:16 RSSI sum (pfloat), 15:0 count.

Slot Schedule
-------------

A slot starts on each decimated sample, and every resource's work for one
slot must fit in 48 clocks, the shortest legal slot. Slot cycle 0 is the
clock in which the new sample's write is at the history SRAM pins, one
clock after ``decimated_valid``. The history banks and the correlators
follow the schedule in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Slot cycle
     - Work
   * - 0
     - The new sample is written.
   * - 1 to 33
     - 33 word-pair reads give the newest 128 samples in order after a
       4-way realignment.
   * - 4 to 35
     - 32 stream beats of four samples each reach the correlators.
   * - 34 to 47
     - Free for the SSS copy, 14 reads per slot.
   * - 39
     - ``correlation_valid`` with the 3 x ``NUM_HYP`` results.
   * - 48 to 59
     - Unused when the slot is longer than the minimum. The SSS copy
       never reads here, so its timing does not depend on the strobe
       pattern.

Squaring and comparison of the 3 x ``NUM_HYP`` correlations run on their own
hardware, overlapping the next slot's stream, in at most 48 clocks per slot.
The SSS copy uses no cycle that the stream needs, so a copy never delays
detection.

At the end of each slot ``history_ctrl`` reports ``slot_cycles``, the
number of clocks in which the history banks were used in that slot: the
write, the 33 pass reads and any copy reads. This is 34 in a slot without a
copy and 48 in a slot with one. If a new sample arrives before a pass has
finished its reads, the pass is cut short and the slot reports 63, which is
an overrun. The slot high-water mark in SLOT_HWM keeps the largest value.
The specification's limit for it is 60, and the design holds it to 48.


Top Level ``liard_csm``
=======================

Units
-----

The top holds the four partitions and a strip along the south edge with the
units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``apb_slave``
     - APB4 slave on ``pclk``. Decodes the static address map and answers
       unmapped addresses, writes to read-only registers and any access
       while the core is in reset with PSLVERR.
   * - ``apb_bridge``
     - Four-phase request and acknowledge crossing to ``clk_core``, with
       the core-in-reset flag (Section 5.3).
   * - ``core_regs``
     - Global registers, interrupt status, report queue pop, loop-state
       window reads, and forwarding to the configuration chain.
   * - ``cfg_chain``
     - Configuration chain from the west end to the partitions and slices,
       one register stage per slice each way, one transaction at a time.
   * - ``report_chain``
     - Report words from the partitions, merged westwards through the
       slices and tagged with the partition number.
   * - ``report_queue``
     - 512-word FIFO in one SRAM for software.
   * - ``loop_slice`` x 4
     - One per carrier, under its partition. Loop parameters and gain in
       registers, load at close, update on its own ``csm_maf``, clamp, gain
       word, state records.
   * - ``loop_state``
     - Writes the slices' state records into the loop-state SRAM and serves
       APB reads of the loop-state window.
   * - Wrappers
     - Reset synchronizers, clock gates and test-mode multiplexers.

Configuration Chain
-------------------

``core_regs`` forwards every access to a partition or slice register to
``cfg_chain`` with a target, which is p for partition p and p + 4 for
slice p.
The chain has one register stage per slice going east and one per slice
returning west, so no wire between two registers is longer than about
1.4 mm. Partition p sees the request on its configuration port after p + 1
stages and answers 2 clocks later. The answer returns west through p + 1
stages. Only one transaction is in the chain at a time, since the APB bridge
carries one access at a time.

Report Chain and Queue
----------------------

Each slice has a stage of the report chain with a FIFO for its partition's
link and one for the link from the stage east of it. The stage merges the
two round-robin, one word at a time, and ORs the partition number into bits
28:27. When both have a word, the stage alternates between them. Every
link uses credit flow control, so no word is lost or repeated however long
a link backs up. The credits of each link are given in the following
table. Words of one partition keep their order. Words of different
partitions may interleave at the queue.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Link
     - Credits
   * - Partition p to slice stage p
     - 4
   * - Slice stage p + 1 to slice stage p
     - 2
   * - Slice stage 0 to ``report_queue``
     - 4

``report_queue`` is a FIFO of 512 words in one SRAM with one access per
clock, writes first. The read data is registered at the SRAM's pins and then
fills a one-word read-ahead register, from which an APB pop of RPT_DATA is
answered. A read of the SRAM is issued only in a clock with no push, and a
pop in cycle t gives the next word in the read-ahead register in cycle
t + 4 when no push intervenes. The queue returns a credit only while the
words that the chain may still send fit in the free space, and no credit
while a read waits for a free clock, so the chain stops and a read always
gets its clock. When the queue is full, the partitions hold their drains.

Level-Control Loop
------------------

A carrier is one partition's band, so there are four carriers and four gain
words. Each slice holds its carrier's parameters in shadow registers written
by software (enable, preset, T, K, Gmin, Gmax, PRESET and the window length
k) and an active copy used by the loop. Software requests a change by
setting the commit bit. At the first burst open after that, the slice copies
the whole shadow set to the active set in one clock and, if the preset bit
is set, replaces G by PRESET. The commit bit then clears. Without a commit
the active set never changes, so a burst open during setup can never load a
mixed parameter set. A commit whose enable bit is 0 sets G to 0. The preset
bit is a shadow bit like the others and stays set after a commit, so every
commit applies PRESET while it is set. An open that comes while an update
is in flight applies the commit in the clock after the update writes G.

At each burst close with the active enable set, the slice computes the
following::

   L  = burst_power x 2^-k      (an exponent shift)
   e  = round(T - G x L)
   G' = round(G + K x e)

Each of e and G' is one ``csm_maf`` operation with one rounding. G' is
clamped as max(Gmin, min(Gmax, G')), so Gmin wins if Gmin > Gmax.
LOOP_STATUS flag 3 is set when G' > Gmax, and flag 2 when
min(Gmax, G') < Gmin. G takes the clamped value, and the gain word
(Section 2.4) is sent with a one-clock valid pulse. With the active enable
clear there is no update, G and the gain word are zero, and the valid pulse
never comes. Software writes the same k to the slice and to the partition's
BURST_CTRL. A close that comes while the previous update is in flight, 1 to
7 clocks after the previous close, is ignored. This cannot happen with one
close per half-frame.

Gain Path
---------

A gain word reaches the south edge at most 12 clocks after its partition
closes a burst measurement, with all four partitions closing in the same
clock. The close is the clock in which the partition drives
``burst_close`` with the final power sum, cycle c. The steps are given in
the following table. The figure of 10 clocks is also measured by the
top-level testbench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - Close captured in the slice, L formed and registered with T and -G
     - c + 1
   * - First ``csm_maf`` operation (e = T - G x L) issued
     - c + 2
   * - Second ``csm_maf`` operation (G' = G + K x e) issued with e
     - c + 5
   * - G' clamped and written to G
     - c + 8
   * - Gain word formed
     - c + 9
   * - ``gain<p>_valid`` and ``gain<p>_word`` at the top's port
     - c + 10

Every operand is in the slice's own registers and every slice has its own
``csm_maf``, so no step waits for a shared resource. The two spare clocks
are kept for wire pipelining.

Loop State
----------

After each update the slice sends a state record of 9 words for the
loop-state SRAM (256 x 32), which software reads through the loop-state
window. Record slot r of the ring is (update number from 0) mod 28, and
word 3 holds the update count after the update. The records travel west
through one record stage per slice, each with 2 credits on its output
link. Stage p takes its own word after 3 - p words from the east, so the
four slices get equal shares of the link into the SRAM. ``loop_state``
writes every word on arrival, one per clock. A window read waits for a
clock with no arriving record word and is answered 3 clocks later. The
SRAM is read only by software, so its port is never on the gain path.
Core reset does not clear it. Its layout is in the interface
specification.

Strip SRAMs
-----------

The top holds two SRAMs in the strip, each behind its own wrapper with the
read data registered next to its pins, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Instance
     - Macro
     - Contents
   * - ``u_report_queue``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - One report word per entry.
   * - ``u_loop_state``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 64 words per carrier at word 64 p.


Clocks, Resets and Test
=======================

Clocks
------

``clk_core`` enters at the west edge within the strip's height. The top's
register tree and a partition trunk both start at the port. The trunk runs
east along the strip's top rows and feeds each partition's clock pin,
which it drives early by that partition's insertion delay, so that the
partition's registers and the slice's registers meet within 150 ps. ``pclk`` stays at the west end. The
only clock-domain crossings are in ``apb_bridge`` and in the synchronizers
of ``irq`` and of the core-in-reset level, all through ``csm_sync``.

Clock gates are explicit ``csm_clock_gate`` instances of sg13g2_slgcp_1. They
are placed on the decimator stages, the correlators, the SSS detector, the
cell-table logic, the register banks and the first two stages of every
``csm_maf``, including the loop slices' at the top. In shift mode each gate
is forced on through its test enable.

SRAM Clocks
-----------

Each SRAM's clock pin is clocked about 0.7 ns ahead of the registers around
it, as planned skew built by the clock-tree script. The kit's Liberty files
for the slow corner (1.08 V, 125 C) give the figures in the following table,
read at the sharpest table point (8 ps clock edge, 0.8 fF load) and at the
table's largest entry.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - A_CLK to A_DOUT (ns)
     - A_DIN, A_BM hold (ns)
     - A_ADDR hold (ns)
   * - 64x64, 256x64
     - 5.15 to 5.46
     - 1.05 to 1.22
     - 0.85 to 1.38
   * - 512x32
     - 6.38 to 6.69
     - 0.91 to 1.08
     - 0.85 to 1.38
   * - 256x32
     - 5.13 to 5.44
     - 0.91 to 1.08
     - 0.85 to 1.38

The larger hold figures apply only at clock edges much slower than the
clock tree gives. At a 0.11 ns clock edge the data and mask hold of the
64x64 and 256x64 is 1.03 to 1.08 ns. At the fast corner the clock to output is 1.85 to 2.01 ns
(64x64) and 2.30 to 2.46 ns (512x32). The setup requirement of every input
is at most 0.97 ns (A_MEN and A_WEN at the slowest edges), and that of A_DIN
and A_ADDR is negative.

The early clock does two things. It takes 0.7 ns of the 1.05 ns data and
mask hold, which removes most hold padding, and it gives every read path
0.7 ns more. With a 0.11 ns clock edge and 5 fF of load the clock to output
is 5.20 ns (64x64 and 256x64) and 6.43 ns (512x32), so the path to the read
register has 8.68 + 0.7 - 5.20 = 4.18 ns and 2.95 ns, before the 0.26 ns
uncertainty and the register's setup. The delay cells that remain, up to
one per SRAM input, are in the area budget.

The lead that the routed paths allow was measured by
``scripts/sram_lead.sh`` on band-route-9 and top-route-10 (run
sram-lead-1). For each SRAM it times the paths into the SRAM (address,
data, mask, write enable, read enable and chip select to A_CLK) for setup
and hold, and the paths from A_DOUT into the read registers, in the
functional and shift modes at the slow and fast corners, on the routed
database with the flow's corner extraction. A lead L moves these slacks by
L - L0 from the routed lead L0. Paths into the SRAM lose it on setup and
gain it on hold, and paths out of it gain it on setup and lose it on hold.
A change of the slow-corner lead reaches the fast corner scaled as the
register tree's mean arrival is, by 0.40 at both levels, so every bound is
given as a slow-corner lead. The windows are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - SRAM
     - Routed lead, slow (fast), ns
     - Lowest lead, ns, and the path that sets it
     - Highest lead, ns, and the path that sets it
   * - ``u_cell_table`` (256x64)
     - 0.512 (0.215)
     - 0.404, A_DIN hold at fast
     - 3.726, A_DIN setup at slow
   * - ``u_hist0`` (64x64)
     - 0.543 (0.214)
     - 0.351, A_DIN hold at fast
     - 4.246, read register hold at fast
   * - ``u_hist1`` (64x64)
     - 0.558 (0.218)
     - 0.311, A_BM hold at fast
     - 4.244, read register hold at fast
   * - ``u_sss_capture`` (64x64)
     - 0.703 (0.285)
     - 0.604, A_DIN hold at fast
     - 3.210, A_DIN setup at slow
   * - ``u_loop_state`` (256x32)
     - 0.737 (0.299)
     - 0.581, A_ADDR hold at fast
     - 4.382, read register hold at fast
   * - ``u_report_queue`` (512x32)
     - 0.683 (0.277)
     - 0.520, A_DIN hold at fast
     - 5.572, read register hold at fast

Every routed lead lies inside its own window, so no SRAM path needs more
lead than the taps give, and the tap target of 0.70 ns stays. A lead common
to all four partition SRAMs must lie within 0.604 to 3.210 ns, which the
cell table's 0.512 ns does not, but its own hold padding suits its own
lead. The lower edges come from hold at the fast corner with the hold
buffers that the flow placed for the routed leads, so they follow any
change of lead at the next build. The read paths set no lower edge. Their
setup slack at the slow corner (1.589 ns on the 512x32, 2.637 ns and more
elsewhere) exceeds the lead. The slack changes are first-order. With each
tap's last clock cell swapped for a delay cell, the clock pins moved 0.45 ns
later at slow and 0.20 ns at fast, and the slacks moved by that amount
within 0.040 ns (partition) and 0.074 ns (top), mostly from the slower clock
edge, which changes the SRAM's own setup and hold requirements. The
window's edges are therefore known to about 16% of their distance from the
routed lead. The typical corner was not timed.

The same script on the rebuilt layouts band-route-10 and top-route-11 (run
sram-lead-2, ``runs/sram_lead_2.txt``) gives the windows in the following
table. Every lead again lies inside its window, the closest the cell
table's, 0.097 ns above its lower edge. A lead common to the four
partition SRAMs now lies within 0.513 to 3.013 ns, which every partition
lead meets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - Routed lead, slow, ns
     - Lowest lead, ns
     - Highest lead, ns
   * - ``u_cell_table`` (256x64)
     - 0.527
     - 0.430
     - 3.756
   * - ``u_hist0`` (64x64)
     - 0.553
     - 0.336
     - 4.257
   * - ``u_hist1`` (64x64)
     - 0.567
     - 0.373
     - 4.254
   * - ``u_sss_capture`` (64x64)
     - 0.683
     - 0.513
     - 3.013
   * - ``u_loop_state`` (256x32)
     - 0.640
     - 0.468
     - 4.273
   * - ``u_report_queue`` (512x32)
     - 0.462
     - 0.295
     - 5.575

Clock Trees
-----------

Each level builds its tree in the clock-tree stage of the flow
(``flow/cts.tcl``). The steps and their settings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Setting
   * - Macro clock pins
     - Taken off the tree before it is built, and hung on an earlier tap
       once it is built
   * - Tree
     - sg13g2_buf_8 at the root and buffers every 200 um along the trunk;
       leaf clusters of at most 8 sinks and 60 um across
   * - Gated branches
     - A clock gate whose registers lead the registers' mean arrival by
       more than 55 ps gets sg13g2_buf_4 delay buffers ahead of its clock
       pin (0.11 ns each, at most 4 a round). A gate whose registers lag
       by more than 0.12 ns is hung through an sg13g2_buf_8 on the
       register-tree net near it whose driver arrives earlier by the lag,
       within 0.12 ns and 1,500 um, and the buffers of the gates' own tree
       left without a load are removed. Up to four measured rounds
   * - Fanout
     - A clock net with more than 8 sinks is split by position into groups
       of at most 8, one sg13g2_buf_8 each
   * - Far sinks
     - A register more than 150 um from its clock net's driver gets an
       sg13g2_buf_4 beside it
   * - SRAM taps
     - An sg13g2_buf_8 on the tree net whose driver arrives nearest the
       mean minus 0.70 ns minus the buffer's 0.15 ns, within 0.12 ns,
       nearest the SRAM; taps lie within 1,500 um of the pin, and a tap
       net longer than 400 um gets repeaters
   * - Clock wire repeaters
     - Every tree wire longer than 400 um is repeated with buffers no
       weaker than sg13g2_buf_4; sg13g2_buf_1 and sg13g2_buf_2 are barred
       while the repeaters go in
   * - Partition trunk
     - At the top only: sg13g2_buf_16 every 600 um along the strip's top
       rows from the clock port, and one sg13g2_buf_16 under each
       partition's clock pin
   * - Root delay
     - While a partition pin arrives later than the registers' mean minus
       its lead, sg13g2_buf_8 buffers go between the port and the register
       tree's root, 0.10 ns each
   * - Partition pads
     - sg13g2_buf_4 pads between the trunk's buffer and the pin, 0.13 ns
       each, added or removed in two measured rounds until the pin leads
       the registers' mean by the partition's own registers' mean arrival
       from its clock pin at the slow corner, which the partition's
       abstract gives

The tree builder takes each clock gate for a sink of a tree of its own
and sets the gate's clock pin ahead of the free registers by delay buffers
on that tree, as far as its balancer estimates the gate's own branch. That
estimate is where the gated registers' offsets come from. Right after the
builder they sat -0.32 to +0.19 ns from the free registers' mean on the
partition and -0.11 to +0.48 ns on the top (cts-trial-1). The gated-branch
step therefore corrects both signs, and both levels run it. On the same
placements it leaves the gated registers -0.055 to +0.113 ns from the mean
on the partition and -0.073 to +0.194 ns on the top. A gate that still lags
after four rounds has no register-tree net early enough within 1,500 um,
since the tree's upper levels are few and far apart along the strip.

The tree is mended again on the routed database by the eco stage, which
sets the partition pads again on the extracted routes, splits fanout and
buffers far sinks and any register over 0.16 ns of clock slew at the slow
corner before its timing repair. The hold stage that follows extracts the
slow and fast corners with sign-off's capacitance scaling, each in a
session of its own, sets the partition pads again on those wires, repairs
capacitance and slew with 5% margins, then hold to 0.03 ns at the fast
corner, and reroutes the nets it touched. Each setup round repairs
capacitance and slew the same way on its own extraction. The eco stage
repairs them before its new nets are routed, and on top-route-11 its port
buffer for apb_prdata[25] was left driving 759.4 fF of routed wire, which
sign-off failed (top-signoff-14).

On the routed database the eco and hold stages set the partitions'
registers against the top's registers at the slow and fast corners
together. The trunk is mostly wire, whose delay falls less than the
cells' from slow to fast, so feeds set at the slow corner alone left the
east partition 0.154 ns late at the fast corner on top-route-6. Each
stage measures every partition's offset at both corners and the delay of
a pad and of a root delay buffer at both, and adds the root delay buffers
(at most 12) and pads (at most 8 per pin) that give the smallest worst
offset, when that gains at least 0.01 ns. Pads are only added there,
since removing one on a routed database stopped the incremental global
route. At placement the pads are set at the slow corner only: the
placement estimate read the fast corner's offsets at -0.25 to +0.34 ns
(cts-trial-1), and a pad added there could not be removed later.

Both levels run the same stages; neither has a step of its own.

The clock arrival at each partition's registers against the top's
registers is measured by ``scripts/clock_interfaces.py`` and is held to
the 150 ps of Section 5.1.

Antennas at Partition Edges
---------------------------

A partition's abstract carries no antenna areas. Before global route the
top therefore places an sg13g2_antennanp beside each partition input pin
and beside each top gate input that a partition output drives. The
partition's own nets are repaired in its route and eco stages, where every
net within 30% of the antenna limit gets a diode.

Resets
------

``rst_core_n`` is synchronized by five ``csm_reset_sync`` instances, each
fed by the raw ``rst_core_n``. The one at the west end resets
``apb_bridge`` (its core half), ``core_regs``, ``report_queue`` and
``loop_state``. Each slice has its own, which resets the slice, its stages
of the configuration, report and record chains, and its partition. Each
partition synchronizes that reset again, so it leaves reset 2 clocks after
its slice. Because the synchronizers are separate, slices may leave reset
one clock apart. Nothing is in flight on any chain at release, so this
cannot lose or invent a word. ``presetn`` is synchronized to ``pclk``. No
port accepts a transfer while the logic behind it is in reset.

A core reset alone clears the partitions, the slices, the report queue
pointers and the core registers, and it stops no ``pclk`` logic. On the APB
side a core-in-reset flag is set at once by ``rst_core_n`` and released
through two ``pclk`` flops from the west-end synchronized reset, so it
clears only after the core is out of reset. The flag drives only the clear
of the bridge's request flop. The APB response logic uses a copy of it
synchronized by two ``pclk`` flops. A transfer waiting for the core ends
with PSLVERR within 2 ``pclk`` wait states of the fall (3 if the
synchronizer goes metastable), and every new transfer is answered with
PSLVERR until the copy clears, which is about 2 core clocks plus 4
``pclk`` cycles after ``rst_core_n`` rises.

A transfer whose normal completion reaches the APB side before the
synchronized copy of the flag is answered OKAY. It was performed before
the fall, and the reset then clears its effect. Every other transfer that
overlaps the fall is answered with PSLVERR and is never performed. The
core half of the bridge starts an access only on a request edge seen after
its own reset, because its request synchronizer resets to the requested
state. The core's acknowledge, a busy level, resets to busy. The first
transfer after the flag clears is performed exactly once.

An APB reset alone clears the APB slave but not the bridge's request
fields, which are held until the core is seen idle. The core's acknowledge
is a busy level, raised when it accepts a request and held until the access
is done and the request is low, and the APB side's copy of it resets to
busy. The ``presetn`` synchronizer holds the request low for at least 2
``pclk`` cycles, longer than the core's synchronizer, so the core always
sees the fall. A write cut by ``presetn`` may or may not be performed and
is never answered. The next transfer waits for the core to be idle and is
performed exactly once with its own data. The core keeps running
throughout, and the loop, the partitions and the report queue are not
affected.

Clearing CTRL.enable of a partition is not a reset. It stops sample intake
at once and abandons an open burst without a close. A drain already running
completes. Setting CTRL.enable again restarts the partition's front end,
timer, detectors and capture from their initial state.

Scan
----

Scan is mux-D with full replacement. Each partition has 4 chains on
``clk_core``. The top has 3 chains on ``clk_core`` and 1 on ``pclk``.
Chains never mix clocks, so no lockup latches are needed. The chains are
connected to the test ports as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Chain
   * - ``scan_in[4p + k]``, ``scan_out[4p + k]``
     - chain k (0 to 3) of partition p (0 to 3), on ``clk_core``
   * - ``scan_in[16]`` to ``scan_in[18]``, ``scan_out[16]`` to ``scan_out[18]``
     - the top's three ``clk_core`` chains
   * - ``scan_in[19]``, ``scan_out[19]``
     - the top's ``pclk`` chain

In shift mode ``test_mode`` and ``scan_en`` are 1, clock gates are forced on
through their test enable, and reset synchronizers are bypassed, so both
resets come straight from their ports. The SRAMs are not in the chains.
Their wrappers' registers are. The chains are stitched by the flow after
global placement. The scan insertion balances the lengths of the chains
within each level.


Floorplan
=========

Outline
-------

The outline is long and narrow. The fronthaul deframer on the north edge
drives the band inputs, and the transmit combiner on the south edge takes
the gain words. The four partitions sit in a row against a band along the
north edge, and the top's logic and SRAMs fill a strip along the south
edge. APB, clocks, resets and test pins enter at the west end. The outline
is the sum of the parts in the following table. Figures are on the
placement grid (site 0.48 um by row 3.78 um, tracks 0.42 um).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Width (um)
     - Height (um)
   * - West margin
     - 60.00
     -
   * - Four partitions
     - 4 x 1,762.08
     - 1,243.62
   * - Three channels
     - 3 x 20.16
     -
   * - East margin
     - 30.24
     -
   * - South strip
     -
     - 328.86
   * - North band
     -
     - 30.24
   * - Outline
     - 7,199.04
     - 1,602.72

The outline is 4.49 to 1. Partition p starts at x = 60 + 1,782.24 p um, so
at 60.00, 1,842.24, 3,624.48 and 5,406.72 um, with its south edge on the
strip at y = 328.86 um. The plan's partition of about 1,300 by 910 um
could not hold the first synthesis (its cells and SRAMs filled 94% of that
core before scan replacement), so the partition was grown in both
dimensions, keeping its shape, to the size in the table; the run records
in runs/ give the counts.

The west margin is set by the west-edge pins. Their 135 signals (88 APB,
``irq``, 4 clocks and resets, 42 test) are spread along the west edge and
run south to the strip in this margin, which gives 125 tracks on each of
Metal2 and Metal4. The channels between
partitions are plain, carry no signals and hold no cells, since each
partition connects only at its own north and south edges. They are 20.16 um
wide, within the specification's 30 um. The north band keeps its placement
rows and holds the buffers of the band inputs between the die's north edge
and the partitions' north pins; with rows only in the strip, those buffers
were legalized into the strip 1.3 mm from the pins that they drive (run
top-grt-3). The east margin is what remains of the outline.

The strip's height is set by its tallest SRAM, the 512x32 report queue,
191.34 um high. Every net along the strip's west end passes the two SRAMs,
and with a 240.24 um strip they had a 45 um corridor above the queue or
Metal5 over it: global route overflowed by 515 and 908 there (runs
top-grt-1 and top-grt-2). The 328.86 um strip leaves 135 um above the
queue.

Partition Size and Utilization
------------------------------

The SRAM sizes are taken from the kit's LEF files and are given in the
following table. Every macro has its signal pins on the bottom edge in R0
and blocks Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Width (um)
     - Height (um)
     - Used for
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48
     - 64.36
     - history, capture
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48
     - 118.78
     - cell table
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64
     - 191.34
     - report queue
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64
     - 118.78
     - loop state

The partition is 1,762.08 by 1,243.62 um, with core margins of 10.08 um
on the east and west and 11.34 um on the north and south, so its core is
1,741.92 by 1,220.94 um, or 2,126,780 um^2. Utilization counts the placed
standard cells after scan insertion and the SRAMs over the core area. The
partition's area is set at RTL freeze for 52% utilization. The plan's
figures and the placement of run band-place-5 are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - band-place-5
   * - Core area (um^2)
     - 1,140,392
     - 2,126,780
   * - SRAMs (um^2)
     - 244,648
     - 244,648
   * - Placed standard cells
     - 18,000
     - 56,243
   * - Standard-cell area (um^2)
     - 348,356
     - 879,086
   * - Utilization
     - 52%
     - 52.8%

The plan assumed an average cell of 19.4 um^2 and 18,000 cells. The kit has
no full-adder cell and every flip-flop has a reset pin (a scan flip-flop is
63.5 um^2), so the partition at one hypothesis places about 56,000 cells,
7,000 of them scan flip-flops. ``NUM_HYP`` is 1, the value that brings the
placed partition nearest 18,000 cells. Clock-tree synthesis and hold
repair will add cells, so the outline is set again at RTL freeze for 52%,
with width and height scaled together.

Planned Size by Unit
--------------------

The planned size of each level is the count of its flow synthesis with
the hierarchy kept (``scripts/hierarchy_stat.sh``), before scan, tree and
repair buffers. The specification's cell limit is twice the estimate:
36,000 for the partition, from its 18,000-cell plan, and 74,000 for the
top, from the 37,000 cells that the top maps to. The top's first estimate
of 10,000 cells did not hold, since its four loop slices each carry a
multiply-add unit of their own. These counts are estimates, not targets:
the design is neither padded nor cut for them.

The partition's cells by unit are given in the following table
(``runs/band_size_1.txt``). Sign-off counts 48,591 logic cells on the
routed partition (band-signoff-11 and band-signoff-12), where synthesis of the flattened
design shares logic across the unit boundaries that this count keeps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Share
   * - ``u_band_input``
     - 127
     - 0.2%
   * - ``u_band_regs``
     - 1,168
     - 2.1%
   * - ``u_burst_timer``
     - 639
     - 1.2%
   * - ``u_cell_table``
     - 7,569
     - 13.9%
   * - ``u_cic_decimator``
     - 2,149
     - 3.9%
   * - ``u_reset_sync``
     - 7
     - 0.0%
   * - ``u_halfband_decimator``
     - 3,593
     - 6.6%
   * - ``u_history_ctrl``
     - 3,032
     - 5.6%
   * - ``u_input_power``
     - 3,409
     - 6.3%
   * - ``u_nco_mixer``
     - 2,828
     - 5.2%
   * - ``u_pss_correlator``
     - 4,222
     - 7.8%
   * - ``u_pss_detector``
     - 5,012
     - 9.2%
   * - ``u_sss_detector``
     - 20,699
     - 38.0%
   * - csm_band own cells
     - 1
     - 0.0%
   * - Total
     - 54,455
     - 100%

The top's cells by unit are given in the following table
(``runs/top_size_1.txt``). Each loop slice holds about 7,600 cells, of
which its ``csm_maf`` takes about 4,470. One shared ``csm_maf`` would put
the eight operations of four closes in one clock in series and bring
every slice's operands along the strip, so a gain word would not reach
the south edge within the specification's 12 clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Share
   * - ``u_apb_bridge``
     - 530
     - 1.3%
   * - ``u_apb_slave``
     - 206
     - 0.5%
   * - ``u_cfg_chain``
     - 923
     - 2.3%
   * - ``u_core_regs``
     - 552
     - 1.4%
   * - ``u_apb_reset_sync``
     - 7
     - 0.0%
   * - ``u_core_reset_sync``
     - 7
     - 0.0%
   * - ``u_slice0_reset_sync``
     - 7
     - 0.0%
   * - ``u_slice1_reset_sync``
     - 7
     - 0.0%
   * - ``u_slice2_reset_sync``
     - 7
     - 0.0%
   * - ``u_slice3_reset_sync``
     - 7
     - 0.0%
   * - ``u_irq_sync``
     - 2
     - 0.0%
   * - ``u_slice0``
     - 7,635
     - 19.2%
   * - ``u_slice1``
     - 7,586
     - 19.1%
   * - ``u_slice2``
     - 7,610
     - 19.2%
   * - ``u_slice3``
     - 7,637
     - 19.2%
   * - ``u_loop_state``
     - 178
     - 0.4%
   * - ``u_record_chain``
     - 2,014
     - 5.1%
   * - ``u_report_chain``
     - 4,428
     - 11.1%
   * - ``u_report_queue``
     - 385
     - 1.0%
   * - liard_csm own cells
     - 5
     - 0.0%
   * - Total
     - 39,733
     - 100%

Inside a Partition
------------------

The SRAMs lie in a column along the partition's east side and the logic
fills a column on its west side. The SRAMs are placed in R0 or MX, never
rotated. Each SRAM has all its signal pins on one long edge, on Metal2,
which faces south in R0 and north in MX. The placement is given in the
following table, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Instance
     - Orientation
     - Position
   * - ``u_hist0``
     - R0
     - against the core's north edge, pins facing south
   * - ``u_hist1``
     - MX
     - 98.28 um (26 rows) below ``u_hist0``, pins facing north
   * - ``u_sss_capture``
     - MX
     - 98.28 um above ``u_cell_table``, pins facing north into the logic
   * - ``u_cell_table``
     - MX
     - against the core's south edge, pins facing north

The two history banks face each other across a shared band of 98.28 um
where ``history_ctrl`` and the wrappers' read registers sit. The cell table
faces north across a band of the same height, and the SSS capture above it
faces north into the standard cells between the pairs, where the SSS
detector sits. Each SRAM has a 5.04 um placement keep-out on every side, so
each band keeps 88.2 um for cells. The rest of the column between the
pairs, about 350 um high, takes standard cells as well.

The plan had the capture and the cell table face each other across one
band. Every net between a band's SRAM pins and the logic column leaves by
the band's west mouth, and with the pins of both south SRAMs in one band
global route overflowed there: 59 overflows with a 60.48 um band and 847
with a 98.28 um band held at half density (runs band-grt-1 and band-grt-3
in the run records). With the capture facing north the same placement
routed globally with no overflow (run band-route-1).

Samples flow from the north pins down the logic column, which is about
490 um wide (from the core's west edge to the keep-out of the SRAM column).
The front end sits at its north end next to the history banks, the
correlators and the detector in the middle, and the SSS detector and cell
table at its south end next to their SRAMs and the report port. Every pin of
the partition, the clock and reset pins included, is in the span of the
logic column, 20 um in from its ends, on Metal4. The band inputs are on the
north edge and all other pins on the south edge, so no signal pin is above
an SRAM.

South Strip
-----------

The report queue and the loop-state SRAM sit at the west end of the strip
on the core's south edge, in MX with their pins facing north, the queue
300 um in from the core's west edge and the loop-state SRAM 5.04 um east of
it, so that their grid halos overlap. The 300 um column west of them holds
the APB bridge and slave, between the west pins and the SRAMs. Each loop slice sits under its partition, so its gain word leaves
the south edge directly below the partition, and the slice's stages of the
configuration and report chains sit with it. The band inputs of partition
p enter the north edge, and its gain word leaves the south edge, within the
partition's span 20 um in from its ends. The top's pins are on Metal4 on the
north and south edges and on Metal3 on the west edge. ``clk_core`` and the
ports of the top's own scan chains stand on the west edge within the
strip's height.


Power Grid
==========

Layers
------

Signals route on Metal1 to TopMetal1, and TopMetal2 carries power only. In
the kit Metal1, Metal3, Metal5 and TopMetal2 run horizontally, and Metal2,
Metal4 and TopMetal1 vertically. Because Metal1 and Metal5 are parallel,
Metal5 straps would meet only the rail beneath them, so the cell rails are
tied by via stacks to vertical TopMetal1 straps instead. Metal5 is used only
in the macro grid over the SRAMs.

Partition Grid
--------------

In a partition the standard-cell rails (Metal1, 0.44 um) are tied by via
stacks to vertical TopMetal1 straps, which are also the partition's supply
pins. Over each SRAM a macro grid of horizontal Metal5 straps crosses the
SRAM's vertical Metal4 VDD!, VDDARRAY! and VSS! pins and is tied up to the
TopMetal1 straps. VDDARRAY! is connected to VDD. The grid's dimensions are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Straps
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - Metal1 rails, on every row
     - 0.44
     - 3.78
     -
   * - TopMetal1, VDD and VSS pairs
     - 2.20
     - 75.44
     - 20.00
   * - Metal5 over SRAMs, 5 um halo
     - 2.00
     - 12.00
     - 6.00

Top Grid
--------

The top runs the same Metal1 and TopMetal1 grid in the strip and the north
band. Horizontal TopMetal2 straps, 5.00 um wide at a pitch of 60 um with an
offset of 15 um, cross the whole die and join the strip's TopMetal1 straps
and the partitions' TopMetal1 pins. The strip's SRAMs get the same Metal5
macro grid as those in the partitions.

IR-Drop Budget
--------------

The specification's static IR-drop limit is 3% per rail. Since the drops of
the two levels add, it is shared as 1.5% per level, which is 16.2 mV at the
slow corner's 1.08 V. The partition's share covers the path from its
TopMetal1 pins down to the cells and SRAMs, and the top's share covers the
TopMetal2 straps and the strip's own grid.

The planned currents are 25 mA per partition and 20 mA for the strip, about
twice an estimate from the cell counts, so 120 mA in all. These are plans,
not measurements. The sign-off figure comes from the IR analysis with the
workload run's activity. The drop of each part of the grid, worked from
these currents, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Part
     - Drop (mV)
     - Level
   * - Metal1 rail between TopMetal1 straps of one net, 75.44 um apart, at
       three times the mean current density
     - below 0.1
     - partition
   * - TopMetal1 strap between TopMetal2 straps of one net, 60 um apart
     - below 0.1
     - partition
   * - TopMetal2 strap, 7,199 um long, fed from both ends
     - 13
     - top

The rail drop is i r P^2 / 8, with i the current per um of rail, r the
rail's resistance per um (0.135 ohm per square over 0.44 um) and P the
strap pitch. The TopMetal2 drop is I rho L / (8 N W), with I the total
current, rho = 0.0145 ohm per square, L the strap length, N = 25 straps per
net and W = 5 um. The TopMetal2 straps dominate, because the chip can feed
the block's horizontal straps only at its west and east edges, since
TopMetal1 over the block belongs to the block. The partition's straps are
far inside its share, and their pitch is set instead by the routing tracks
that the via stacks block, about 7% of Metal2 and Metal4.

Current Density
---------------

The grid must stay within the technology LEF's DC current limits. A project
script reads the segment currents from the IR report and checks them
against the limits in the following table, as read from the technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Average limit
     - Unit
   * - Metal1
     - 1
     - mA per um of width
   * - Metal2 to Metal5
     - 2
     - mA per um of width
   * - TopMetal1
     - 15
     - mA per um of width
   * - TopMetal2
     - 16
     - mA per um of width
   * - Via1 to Via4
     - 0.4
     - mA per cut
   * - TopVia1
     - 1.4
     - mA per cut
   * - TopVia2
     - 10
     - mA per cut

At the planned currents a TopMetal2 strap carries at most about 3 mA at its
ends against a limit of 80 mA.


Verification
============

Unit Testbenches
----------------

Each group of units has its own self-checking testbench in ``tb/unit/``,
built with Verilator by the script beside it. The benches are listed in the
following table. Each compares the units with a model written from this
specification, and the front-end and model benches also run once with a
deliberate error that must be seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Script
     - Units
     - Content
   * - ``run_maf.sh``
     - ``csm_maf``
     - Random and directed operands against an exact model: ties, sticky
       bits, cancellation, zeros with other fields set, overflow and
       underflow at both ends of the range.
   * - ``run_front_end.sh`` (``front_end_tb``)
     - ``band_input``, ``nco_mixer``, ``cic_decimator``,
       ``halfband_decimator``, ``burst_timer``, ``input_power``
     - Bit-exact outputs against the arithmetic of Section 3.2, strobes at
       the 3-clock minimum and at the average rate, a tone mixed to DC,
       burst windows and a timer reload, an RSSI window, spacing errors and
       their clear, and a constant chain latency, printed as a figure.
   * - ``run_detect.sh`` (``detect_tb``)
     - ``history_ctrl``, ``pss_correlator``, ``pss_detector``
     - Correlations, window energy and detections against a model at
       60-clock and 48-clock slots and peak windows of 1, 64 and 120, a
       restart with stale banks, two cells of one NID2, and a timer phase
       of 16,100 whose detections lie on both sides of the timer's wrap at
       16,384. Prints the largest ``slot_cycles`` as a figure.
   * - ``run_timer.sh`` (``timer_tb``)
     - ``band_regs``, ``burst_timer``
     - TIMER_PHASE of 9,600, 12,992 and 16,383 written while enabled and
       before enable, and burst offsets of the same values, at one strobe
       every 60 clocks. The timer after every strobe, its wrap intervals
       (16,384 - v, then 9,600) and every ``burst_open`` against a model,
       register reads of both fields.
   * - ``run_regs.sh`` (``regs_tb``)
     - ``band_input``, ``band_regs``, ``cell_table``
     - STATUS at 171 spacing errors, SLOT_HWM at 34, DROPS at 2 table-full
       and 3 capture drops and DETECT_COUNT at 18 cells, each kept
       through writes whose strobes cover none of its bytes and cleared
       by a write that strobes one of them. The two halves of DROPS clear
       apart. A STATUS clear in the clock of a spacing error restarts the
       count at 1.
   * - ``run_sss.sh`` (``sss_tb``)
     - ``sss_detector``, ``cell_table``
     - Cells at hypothesis centres and midpoints, a busy capture, a
       collision with a recorded timing, noise only, a late decision,
       repeated bursts, a restart, a full table, and the report drain
       against a table model. Pre-emption of a capture in each of its
       phases. N timings 9 samples apart at SSB 3, one window per burst,
       each case from a restart over 2N bursts: N = 3 (PCI 165, 31 and
       236) and N = 6 (PCI 165, 12, 31, 421, 236 and 578, two to a NID2).
       The captures rotate in timing order, each timing is reported
       with its own sums at least once in every N bursts, DROPS rises by
       N - 1 a burst, and RECORDED holds timing N - 1, or timing 0 in the
       burst that captures timing N - 1. Timings colliding at several SSB
       indices: two 8 samples apart at each of the 8 indices over 4
       bursts, three at each of SSB 1, 2, 5 and 6 over 6 bursts, and nine
       at SSB 4 in two windows (six, then three) over 18 bursts. At every
       index each timing is reported exactly once in every N bursts in
       cyclic timing order, and RECORDED and the rise of DROPS after every
       window follow a model of the turn rule. Three timings at one SSB
       index, the first to arrive (NID2 0) at T and the others at T - a and
       T + b, with a from 2 to 4, b from 1 to 4 and a + b > 4, each (a, b)
       once with NID2 1 before T and once with NID2 2 before it, 18 scenes
       over 6 bursts each: each timing is reported with count 1 at least
       once in every 3 bursts, and the captured members, capture start,
       drops and RECORDED follow the rule model, which shares captures.
       Four timings at one SSB index, T1 to T4, with T2 2 to 4 samples
       after T1, T3 at most 4 after T2 and at least 5 after T1, and T4 5
       to 12 after T3, at SSB 0 to 3, 16 scenes with NID2 2, 0, 1 and 0 and
       16 with other NID2 orders, over 8 bursts each: each timing is
       reported with its own sums at least once in every 4 bursts, and
       the captures, drops and RECORDED follow the rule model.
       SS-RSRP within 0.1 dB of a floating-point model.
   * - ``run_loop.sh`` (``loop_tb``)
     - ``loop_slice`` with ``csm_maf``
     - Register reset values and byte strobes, commit and preset at an
       open, a shadow write in the clock of an open, updates against an
       exact model, zero and underflowing power, clamps to a Gmax and a
       Gmin with M = 0, state records with random back-pressure.
   * - ``run_record.sh`` (``record_tb``)
     - ``record_chain``, ``loop_state``
     - Records of four slices at once, staggered and back to back, equal
       shares, window reads answered 3 clocks after a free clock, core
       reset in mid-traffic and slices released one clock apart.
   * - ``run_report.sh`` (``report_tb``)
     - ``report_chain``, ``report_queue``
     - Four partitions in bursts, the queue filled to 512 and held,
       pushes and pops in one clock, empty pops, every word once and in
       order per partition.
   * - ``run_apb.sh`` (``apb_tb``)
     - ``apb_slave``, ``apb_bridge``, ``core_regs``, ``cfg_chain``
     - Address map, reset values, access types and byte strobes, W1C and
       sticky interrupt bits, queue threshold, core reset and APB reset
       swept across every phase of a transfer to each region, with random
       clock phases, and the wait states of a transfer cut by a core
       reset.
   * - ``run_model.sh`` (``model_selftest``)
     - reference model
     - The model's arithmetic against second formulations (pfloat, loop,
       front end, PSS references, SSB lookup, the integer SSS path against
       double precision), hand-worked SSS roundings, and two corrupted
       inputs that must fail.
   * - ``run_crowd.sh`` (``liard_csm_tb``)
     - ``liard_csm``
     - Run crowd_phases of the top-level testbench: the crowd round at all
       64 phases of band 2's NCO.

Top-Level Testbench Runs
------------------------

The self-checking top-level testbench ``liard_csm_tb`` is written from this
specification and the interface specification, and compares the design at
its ports with the reference model. It tests the partitions where they
stand. Band strobes come at the full rate of 8 strobes in 30 clocks unless
a run says otherwise, and a burst window is 1,024 strobes. In every run the
bench checks each gain word at the ports against the loop model, with its
latency from the burst close, and every report word against the model, and
it reads every report out of the queue before the run ends. Whenever the
strobes are held, WINDOW_ENERGY must equal the model's pfloat of the newest
128 decimated samples. At the end of every run each loop-state word written
since power-up, each carrier's ring included, must hold its newest record,
which a core reset leaves in place as the SRAM does.

The expected cells of a round are formed as the partition forms them. From
the model's samples the bench follows the PSS detection windows (candidates
against PSS_THRESHOLD, PEAK_WINDOW and the kept peaks of Section 3.6),
passes each window's detections through the grouping, drop and record
rules of Section 3.7, with the served groups, turns, priorities and abandoned
captures, and scores the members of each capture in search order with the
model's integer SSS path, threshold decision included. Every run but
crowd_phases and the timings rounds of collisions also requires these
cells to be the cells that the run lists for the round. The chain is followed to the end of the round's case samples and
not through the noise after it, while the captures are searched, so the
runs keep SSB positions out of that noise.

Some runs also play the same samples, settings and cells on two
partitions, strobe for strobe. Every report word and gain word of the copy
must then equal its source's, and so must STATUS, SLOT_HWM, DROPS,
RECORDED and DETECT_COUNT.

The twelve runs are selected with ``+test=NAME`` and are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Four bands with the loop armed on every carrier. The cells of SSB 0
       and SSB 1 are played at SSB indices 2 and 3, and two bursts follow.
       At SSB_TOLERANCE 2, partition 2 takes its cell 2 samples late and
       not its cell 3 samples early. SSS_THRESHOLD 2^34 on partition 0 and
       2^64 on partition 3 discard their cells, and SSS_THRESHOLD 0 on
       partition 1 passes its cell as the reset value does. Partition 1
       takes both rounds with TIMER_PHASE 9,600 above the others', in the
       timer's pass up to 16,383, so its detections report their timer
       less 9,600 (interface specification, Section 4.5). No partition
       counts a table-full drop, SLOT_HWM is exactly 48 on every
       partition, and the loop state matches the model. The run prints
       the figures below and gives the activity for power.
   * - core_reset
     - Ten core resets, each falling at a different point of a transfer
       to SCRATCH, to a slice or partition register or to the loop-state
       window, while tones play on all four bands. A transfer still
       waiting when the reset falls ends within 3 wait states, with
       PSLVERR unless the core had performed it just before. An access
       during the reset is refused, and the first access accepted after
       the reset, tried from the first ``pclk`` cycle, is performed
       exactly once. A write that met the reset is never performed later,
       the registers read their reset values, and the reset clears the
       spacing errors counted before it.
       The partitions restart after each reset, and the loop is armed only
       on the last restart. After it, weak noise follows the strong
       tones, and the window energy starts from zero as the model's does.
       Every partition is then disabled and enabled while its capture is
       being copied, and the cells played at SSB index 6 with L = 8, with
       the timer 2 samples late so that most peaks come ahead of their
       positions, are resolved. Partition 3 repeats partition 2's same-NID2 pair 3
       samples apart, and partition 0 repeats partition 1's cell.
   * - apb_reset
     - Twelve APB resets in mid-transfer, two to each of six targets
       (SCRATCH write, ID read, slice register write, loop-state read,
       partition register write and read). A write and a read-back from
       the first ``pclk`` cycle after each reset must succeed. Bursts with
       reports and gain words follow, since the core keeps running. A
       burst of constant I and Q then brings the burst power exactly onto
       a rounding tie with every sticky bit clear on partitions 0, 2 and
       3, and one sticky bit above a tie on partition 1, and the loop state
       is read right after it. WINDOW_ENERGY is also checked 40 decimated
       samples after an enable, while the decimators' first outputs are
       still in the window.
   * - collisions
     - One burst holds two rounds of SSB 0 cells, so every cell captured
       in both rounds is reported with sums of two detections, SS-RSRP
       and RSSI alike. Partition 0 has two cells of different NID2 2
       samples apart, and partition 2 two cells of one NID2 3 samples
       apart and 6 dB apart, each pair sharing a capture. Partition 3 has
       two cells 10 dB apart and 1 sample (16 strobes) apart sharing a
       capture, detected at a PSS_THRESHOLD of 8. Partition 1, at
       SSB_TOLERANCE 128, has a pair that shares a capture, one of them
       added from the hypotheses case at -7.5 kHz, and a third cell 96
       samples (50 us) later. The pair takes the capture in the first
       round, the later cell, next in turn, abandons it in the second,
       and every one of the three is reported. In each round partition 1
       counts a capture drop, RECORDED holds the dropped timing within 2
       samples, and DROPS[31:16] is 0. The second round scales the lines
       of each RSSI window by 0.93, so that the two RSSI values of every
       sum differ. The timings case then puts three cells 9 samples apart
       on partition 0 (PCI 165, 31 and 236, NID2 0, 1 and 2, 20 LSB per
       RE in noise of 0 dB of LSB^2), played as SSB index 3 with the peaks
       at timer 3154, 3163 and 3172, at SSB_TOLERANCE 21, PSS_THRESHOLD 40
       and SSS_THRESHOLD 1.75. In six rounds with a burst each, the
       detection chain model decides every capture, every report is
       checked against it, and each PCI must be reported at least once in
       every three bursts. DROPS rises by 2 a burst, and DROPS and
       RECORDED equal the model's.
   * - hypotheses
     - Cells at 0, +-3.75 and +-7.5 kHz from the raster point, one on
       each partition at SSB index 4 and one more at index 5 (L = 8), are
       resolved with the right PCI. On partition 1 an echo 4 samples
       after the cell, of odd NID1 and weaker in the PSS symbol but
       stronger from the PBCH symbol on, shares the cell's capture; with
       the cell's NID1 excluded after its cancellation, the echo falls
       below SSS_THRESHOLD and is discarded. On partition 2, PCI 327 of
       the case's band 3 is added 185 samples after the cell, at
       SSB_TOLERANCE 255 and a peak window of 120 samples. Its group
       closes after the first capture's RSSI is in and while that capture
       is still busy, waits, and is taken when the capture frees. Its
       priority does not exceed the capture's, so it never abandons the
       capture. Both cells are reported, each with a count of 1 and its own
       SS-RSRP and RSSI, and DROPS does not rise. The strobes come at the
       3-clock minimum spacing: two slots of 48 clocks (16 strobes 3 clocks apart)
       and one of 84 clocks. A burst window across the start of the first
       SSS symbol runs the burst and RSSI sums together, and the burst
       power stays exact. SLOT_HWM is exactly 48 and no spacing error is
       counted. One strobe 2 clocks after the previous counts one spacing
       error, which a write clears, and 40 strobes one clock apart count
       40 spacing errors. DETECT_COUNT keeps its count through writes
       whose strobes miss bytes 1 and 0, and a write of byte 0 clears it.
   * - loop_params
     - Noise with strobes 3 to 5 clocks apart at random. The gain word
       stays zero with the loop disabled, and after an enable without a
       preset the first update starts from zero. Shadow writes in
       mid-burst and 3, 9 and 16 strobes before a close change nothing
       active. A preset with a commit is applied at the next open, and a
       commit written just before a burst open is applied at that open or
       the next, as one set. GAIN with Gmin above Gmax takes Gmin,
       LOOP_STATUS bits clear on a write of one, and a preset of 18 with
       a Gmax of 20 gives the saturated word 0xFFFF. A disable returns the
       word to zero and a new enable starts from zero. With a constant
       input, an update clamped to a Gmax of 0x610000 or a Gmin of
       0xD50000 (both M = 0) sets GAIN and loop-state word 0 to 0x000000.
       SLOT_HWM is exactly 34.
   * - queue_full
     - With no reads, 122 noise bursts of 1,024 strobes leave 488 words in the
       report queue, 4 more after each burst. Each burst's offset is moved to
       the window's last sample, so that the next burst opens at the close, and
       the last 8 bursts run through the crowd round's lead-in. The fill runs at
       PSS_THRESHOLD 2^64, so that noise leaves no drop record at an SSB
       position. The cells of SSB 0 at SSB index 1 then drain into the queue,
       fill it, and every partition holds the rest of its 19 to 22 words on
       credits. More of each partition's words must be read after the first 512
       than the FIFOs between the partition and the queue can hold (4, 6, 8 and
       10 for partitions 0 to 3). RPT_LEVEL stays at 512 with IRQ_STATUS bit 0
       set. When the queue is read out, every record arrives once and in order
       per partition, and the empty queue then reads 0. The strobes are not held
       during the fill, so the window energy is checked 40 decimated samples
       after the enable and at the holds around the fill and the rounds. Before
       the burst, two identical rounds of the collisions case are played, 2
       samples early against their SSB positions, so that every SS-RSRP and RSSI
       is a sum of two detections. Partitions 0 and 3 have the pair 10 dB apart,
       and partitions 1 and 2 the same-NID2 pair 3 samples apart, each partition
       the copy of the other. Ahead of the pairs in the same burst, the crowd
       case puts four members in one capture on partitions 2 and 3, at a
       PSS_THRESHOLD of 8, where the member searched last arrives second, ahead
       of two stronger members of other NID2s. The crowd round starts 752
       strobes into a period of 1,024 from the enable, band 2's NCO period.
       The cells of the mixed band's SSB 0 join partition 2's pair, so that
       partition 2 holds seven cells, and the second round's RSSI windows are
       scaled so that each RSSI sum of two detections is a rounding tie half a
       unit below a power of two, which must round up into the next exponent.
       After the queue is read out, the crowd round is played again at SSB
       index 3, 352 strobes into the NCO period, where PCI 915 is 0.032 dB
       below the double-precision model.
   * - registers
     - Every register's reset value and access type, the limits that
       LOOP_WINDOW, BURST_CTRL and PEAK_WINDOW hold, and PSLVERR for
       writes to read-only registers and for unmapped addresses. Byte
       strobes on SCRATCH, TARGET, FREQUENCY, PSS_THRESHOLD,
       SSS_THRESHOLD and BURST_CTRL. With traffic, the queue level and
       burst-closed and saturation bits of IRQ_STATUS, their clear, and
       ``irq``. SLOT_HWM is exactly 34 before its clear. Across the
       wrap of the timer, after 9,599 on partitions 0 to 2 and after
       16,383 on partition 3, PSS_THRESHOLD 0 gives capture drops only and
       no detection. PSS_THRESHOLD 2^64 then runs for 8 samples, and
       TIMER_PHASE reads the timer of the newest sample. SLOT_HWM,
       DROPS[15:0] and STATUS (171 strobes one clock apart) keep their
       values through writes whose strobes cover none of their bytes and
       clear under a write that strobes one of them. Partition 1
       repeats partition 0 throughout. At the end, SSB 0 is played twice
       after a restart with its peak off every SSB position: at the
       largest PSS_THRESHOLD that the model's strongest correlation
       passes, a capture drop is counted, and at one code higher none
       is.
   * - peak_window
     - The cells of SSB 0 at SSB index 7 (L = 8) with a peak window of
       120 samples. A lone strong cell opens its own window, so it is
       decided at the latest allowed slot, and still resolves its cell
       and its RSSI. On partition 0 an echo 5 samples later and 3.5 dB
       stronger takes the capture, and the earlier peak is counted as the
       one capture drop and recorded with its timing. On partition 2 a
       weak peak off every SSB position is counted as a capture drop. A
       second cell (PCI 190 of the hypotheses case), 6 dB up and one sample
       after partition 0's echo, joins the echo's capture, so that the
       dropped runner-up is not the window's last detection. The same
       samples are then played again: the earlier peak is next in turn
       after the echo's served group and replaces the echo's group, with
       DROPS 2, RECORDED at PCI 190's timing, and PCI 264 reported at the earlier peak's level. Every
       partition is then restarted at FREQUENCY 0 for the sss_edge case.
       Its cell on each band (NID1 a) has a partner NID1 b whose SSS
       differs in sign on 14 or 15 bins of one segment. Tones on that
       segment put the imaginary segment sums of a and b, in units of the
       stored bins Y / 16, at about -32807 and +32783, beyond the 16-bit
       range, so that a's exact metric is 0.15% above b's. The model must
       show both sums beyond 32776 in magnitude, and every partition must
       resolve a with its RSRP and RSSI.
   * - turns
     - Timings that collide in every burst at several SSB indices, from
       the turns case. Partition 0 holds PCI 30 and 394 (NID2 0 and 1) at
       all 8 SSB indices (L = 8, SSB_TOLERANCE 11, PSS_THRESHOLD 40), and
       partition 1 PCI 918, 97 and 449 (NID2 0, 1 and 2) at SSB indices 0
       to 3 (L = 4, SSB_TOLERANCE 19, PSS_THRESHOLD 24), each cell 8
       samples after the one before, 20 LSB per RE in noise of 1 LSB, and
       SSS_THRESHOLD 1.75. The case's SSB 0 is played once at every index
       of a half-frame, and a burst closes it: 4 bursts on partition 0 and
       8 on partition 1. The detection chain model decides every capture.
       In half-frame h each partition must report cell h mod N at every
       index, once and with its own sums, DROPS must rise by N - 1 at
       every index, and RECORDED must equal the model's.
   * - beside
     - Three timings at one SSB index, the outer two more than 4 samples
       apart, from the beside case. Partition 0 holds PCI 539, 897 and 85
       (NID2 2, 0 and 1) with their peaks at timer 411, 414 and 418 (SSB
       index 0, SSB_TOLERANCE 10, PSS_THRESHOLD 26), and partition 1 PCI
       595, 306 and 818 (NID2 1, 0 and 2) at 3154, 3158 and 3159 (the
       case's SSB 0 played at index 3, SSB_TOLERANCE 8, PSS_THRESHOLD 24),
       both at L = 4, 20 LSB per RE in noise of 1 LSB, and SSS_THRESHOLD
       1.75. The middle timing arrives first and opens the group, one outer
       timing joins it and the other cannot. Six rounds with a burst each,
       the detection chain model deciding every capture. Each PCI must be
       reported, with a count of 1, at least once in every 3 bursts, DROPS
       must rise in every burst, and DROPS and RECORDED must equal the
       model's.
   * - chain
     - Four timings at one SSB index, the middle one of the first three
       within 4 samples of the other two, which are more than 4 samples
       apart, and the fourth beyond them, from the chain case. Partition 0
       holds PCI 944, 39, 298 and 309 (NID2 2, 0, 1 and 0) with their peaks
       at timer 1234, 1237, 1240 and 1252 (the case's SSB 0 played at index
       1, SSB_TOLERANCE 21, PSS_THRESHOLD 19), and partition 1 PCI 917,
       888, 871 and 864 (NID2 2, 0, 1 and 0) at 3154, 3158, 3160 and 3170
       (played at index 3, SSB_TOLERANCE 19, PSS_THRESHOLD 22), both at
       L = 4, 25 LSB per RE in noise of 1 LSB, and the reset SSS_THRESHOLD
       and PEAK_WINDOW. Eight rounds with a burst each, the detection chain
       model deciding every capture. Each PCI must be reported, with a
       count of 1, at least once in every 4 bursts, and DROPS and RECORDED
       must equal the model's after every burst.

SS-RSRP, alone or summed, must equal the model's integer SSS path exactly,
and must be within 0.05 dB of the double-precision model (Section 3.7). The
runs measure at most 0.0320 dB (PCI 915 in queue_full's second crowd round)
and 0.0107 dB for the sss_edge cells, whose imaginary segment sum the
search holds at -32768. RSSI, alone or summed, must equal the model's
exactly. All other results (burst power, gain words, PCIs, counts, report
words) must match the model exactly.

A thirteenth run, crowd_phases, plays queue_full's crowd round at every phase
of band 2's NCO, 0 to 1,008 strobes in steps of 16, each round reported by
the burst after it. It takes about 4,250,000 cycles, beyond the aim of
40 s, so it is not one of the sign-off runs. ``tb/unit/run_crowd.sh`` runs
it in three parts side by side. The detection chain decides its captures,
and at 8 of the 64 phases partitions 0 and 3 report two of their four
cells, as the chain gives. At 96, 192, 720 and 800 strobes a window ends
inside the crowd. At 48, 128, 688 and 752 strobes a runner-up peak of NID2
1, 3 samples ahead of the crowd and more than 4 samples from the latest
timing served in the phase before, takes the capture in its turn with the
crowd's NID2 2 cell, and resolves to the crowd's NID2 1 cell.

The bench has known limits, each found by a mutant that survives it. They
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Limit
     - What the bench cannot see
   * - Detection chain after a round
     - The bench follows the detection chain to the end of a round's case
       samples. A detection in the noise after it, while the captures are
       searched, would form a group that the bench does not expect, so the
       runs keep SSB positions out of that noise. Where a run does not,
       a noise cell at the next SSB position fails the run.
   * - Timer wrap
     - A detection whose window crosses the half-frame wrap takes a timing
       below 120, off every SSB position, so it is counted but never
       recorded. Only workload's pass above 9,599 brings the PSS
       detector's subtraction of 9,600 onto SSB positions.
   * - Cell-table additions
     - The cell table's ``csm_maf`` only adds nonnegative values with
       B = 1.0, where a rounding carry always comes with the leading-one
       prediction one place high and the leading one never lies below
       window bit 31. The upper rounding path's exponent range and the low
       indicator marks are reached only by the loop slices at the top.
   * - Faults with no effect
     - input_power's square_tag[0] (tag bit 1 implies bit 0), the history
       squarer's row-11 constant (added to the squares entering and
       leaving the window alike) and sss_transform's table_index[0]
       (every rotation phase is even) change no output. All three are
       proved to change no output of their modules, the last two with
       lemmas on the squarer and on the phases that the SSS detector gives
       the transform (Project Checks, Mutant Proofs).
   * - Test-mode reset bypass
     - The reset synchronizers' bypass acts only with test_mode at 1. The
       bench holds test_mode at 0, and the scan flush simulation holds
       both resets inactive.

The twelve runs simulate about 3,666,000 ``clk_core`` cycles in all, of
which turns takes 1,284,000, queue_full 701,000, chain 372,000 and beside
286,000.
Sign-off's bench check timed the top's twelve at 173 s (top-signoff-21)
and the partition's nine, all but turns, beside and chain, at 69 s
(band-signoff-16), each beside other layout or check runs, over the aim of
40 s for all runs together, which gate-level
simulation and mutation testing need because they repeat the runs many
times. Clock gating of the data
stages of ``csm_maf`` (Multiply-Add) keeps the eight units from evaluating
both stages in every cycle while they idle. A run's time follows its cycle
count, and workload's timer pass on partition 1 adds no cycles.

queue_full fills the queue with the summaries of 122 bursts, 4 words at
the end of each window of at least 1,024 strobes, which is 468,480 cycles
at the full strobe rate. Only the last 8 windows can run beside a round, in
the crowd round's lead-in. A close after the crowd's first cell would split
the cells that the check of seven cells and the sums of two detections need
in one burst, and these take about 125,000 cycles of rounds. Cells are no
cheaper source of words, since a round with six cells on every partition
gives 72 words in about 70,000 cycles, as many per cycle as the summaries.
The other runs are mostly
SSB rounds, each about 37,000 to 60,000 cycles from the lead-in to the cell
table, which the design's detection latency fixes.

Figures
-------

The workload run prints two figures. ``FIGURE slot_cycles N`` is the largest
slot high-water mark read from the four partitions, held to the limit of
Section 3.11. ``FIGURE gain_latency N`` is the largest number of clocks from
a burst close (the last window strobe plus CLOSE_DELAY) to its gain word at
the port, held to the limit of Section 4.5.

Project Checks
--------------

Short project scripts measure what the sign-off command does not measure.
They cover partition utilization and channel widths, skew and insertion
delay at the partition interfaces, flat timing across the levels, a scan
shift simulation through every chain, a four-state reset simulation in
which no control output is unknown after reset, grid current density
against the technology LEF, pre-route wire R and C against extraction, and
WNS drift from each stage to sign-off. A script in CI holds the placed
design and the flow's settings to the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains, routing
layers).
