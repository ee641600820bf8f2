// ============================================================================
// csm_detect_model_pkg.sv
// Reference correlations, window energy and expected cells
// ============================================================================

package csm_detect_model_pkg;

  import csm_model_pkg::*;
  import csm_front_model_pkg::*;

  localparam int    NUM_HYP          = csm_pkg::NUM_HYP;
  localparam int    HISTORY_SIZE     = 256;
  localparam int    WINDOW           = 128;
  localparam int    HALF_FRAME       = csm_pkg::HALF_FRAME_SAMPLES;
  localparam int    TIMER_RANGE      = 16384;
  localparam int    SSS_OFFSET       = 147;
  localparam int    RSSI_STROBES     = 2048;
  localparam int    RSRP_SHIFT       = 25;

  // the stored bins are Y / 16, so their metric takes 8 bits less of shift
  localparam int    STORED_RSRP_SHIFT       = 17;
  localparam int    STORED_NORMALIZER_SHIFT = 25;
  localparam real   PI               = 3.14159265358979323846;

  // tolerances of the reported figures against this model
  localparam real   RSRP_TOLERANCE_DB = 1.0;
  localparam real   RSSI_TOLERANCE_DB = 0.25;

  localparam int    SSB_START_SYMBOL[8] = '{2, 8, 16, 22, 30, 36, 44, 50};
  localparam int    SSB_TOLERANCE_MASK  = 255;
  localparam int    SSB_TOLERANCE_RESET = 4;
  localparam int    CAPTURE_SPAN        = 4;
  localparam int    SEGMENTS            = 8;
  localparam int    CANCEL_SHIFT        = 4;

  // ==========================================================================
  // Frame positions
  // ==========================================================================

  function automatic int symbol_start(input int symbol);
    int slot_in_half;
    slot_in_half = symbol % 7;
    return 960 * (symbol / 7) + (slot_in_half == 0 ? 0 : 138 + 137 * (slot_in_half - 1));
  endfunction

  // timer value of the last useful PSS sample of SSB index
  function automatic int ssb_position(input int ssb_index);
    return symbol_start(SSB_START_SYMBOL[ssb_index]) + 9 + 127;
  endfunction

  // SSB index of a peak timer, -1 when off every position. SSB_TOLERANCE is
  // an 8-bit field, and positions are at least 823 samples apart, so no two
  // windows overlap and none reaches past either end of the half frame.
  function automatic int ssb_index_of(input int timer, input logic l8, input int tolerance);
    int count;
    int distance;
    tolerance = tolerance & SSB_TOLERANCE_MASK;
    count = l8 ? 8 : 4;
    for (int index = 0; index < count; index++) begin
      distance = timer - ssb_position(index);
      if (distance >= -tolerance && distance <= tolerance)
        return index;
    end
    return -1;
  endfunction

  // decimated index (first sample after enable is 1) of a cell's PSS peak
  function automatic real nominal_peak(input int half_frame_start, input int timing, input int ssb_index);
    return real'(ssb_position(ssb_index))
         + (real'(half_frame_start + timing + 1) + GROUP_DELAY) / real'(TOTAL_DECIMATION);
  endfunction

  // TIMER_PHASE that puts the peak of a cell with timing 0 on its SSB position
  function automatic int timer_phase_for(input int half_frame_start);
    int lead;
    lead = int'($floor((real'(half_frame_start + 1) + GROUP_DELAY) / real'(TOTAL_DECIMATION) + 0.5));
    return ((1 - lead) % HALF_FRAME + HALF_FRAME) % HALF_FRAME;
  endfunction

  function automatic int timer_of(input int timer_phase, input int decimated_index);
    return (timer_phase + decimated_index - 1) % HALF_FRAME;
  endfunction

  // Timer value 'samples' decimated samples after 'loaded' was loaded. A
  // value of 9,600 or more counts on to 16,383 before the timer wraps to 0.
  function automatic int timer_after(input int loaded, input int samples);
    if (loaded < HALF_FRAME)
      return ((loaded + samples) % HALF_FRAME + HALF_FRAME) % HALF_FRAME;
    if (samples < TIMER_RANGE - loaded)
      return loaded + samples;
    return (samples - (TIMER_RANGE - loaded)) % HALF_FRAME;
  endfunction

  // timing that a detection reports for its peak's timer value
  function automatic int detection_timing(input int timer);
    return timer >= HALF_FRAME ? timer - HALF_FRAME : timer;
  endfunction

  // RSSI_ADVANCE: the group delay rounded
  function automatic int rssi_advance_default();
    return int'($floor(GROUP_DELAY + 0.5));
  endfunction

  // ==========================================================================
  // Sequences of TS 38.211 7.4.2.3
  // ==========================================================================

  function automatic int sss_symbol(input int nid1, input int nid2, input int n);
    int x0[127];
    int x1[127];
    int m0;
    int m1;
    x0 = '{default: 0};
    x1 = '{default: 0};
    x0[0] = 1;
    x1[0] = 1;
    for (int k = 0; k < 120; k++) begin
      x0[k + 7] = (x0[k + 4] + x0[k]) % 2;
      x1[k + 7] = (x1[k + 1] + x1[k]) % 2;
    end
    m0 = 15 * (nid1 / 112) + 5 * nid2;
    m1 = nid1 % 112;
    return (1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]);
  endfunction

  // sign reference r = sgn(Re t) + j sgn(Im t) from the constants package
  function automatic int reference_real(input int nid2, input int hypothesis, input int m);
    return csm_pss_reference_pkg::PSS_SIGN_REAL[NUM_HYP][nid2][hypothesis][m] ? -1 : 1;
  endfunction

  function automatic int reference_imag(input int nid2, input int hypothesis, input int m);
    return csm_pss_reference_pkg::PSS_SIGN_IMAG[NUM_HYP][nid2][hypothesis][m] ? -1 : 1;
  endfunction

  function automatic real hypothesis_offset(input int hypothesis);
    return real'(hypothesis) - real'(NUM_HYP - 1) / 2.0;
  endfunction

  // ==========================================================================
  // Test case metadata, as read from <case>_meta.hex
  // ==========================================================================

  localparam int MAX_CASE_CELLS = 16;

  typedef struct {
    int   band;
    int   pci;
    int   ssb_index;
    int   power_cdb;
    int   frequency_hz;
    int   timing;
    logic on_position;
    int   least_tolerance;
  } case_cell_t;

  typedef struct {
    int          samples;
    int          num_hyp;
    int          cell_count;
    int          raster_hz[4];
    logic [31:0] frequency_word[4];
    int          half_frame_start[4];
    int          noise_cdb[4];
    case_cell_t  cells[MAX_CASE_CELLS];
  } case_meta_t;

  function automatic case_meta_t decode_meta(input logic [31:0] words[256]);
    case_meta_t meta;
    int         base;
    meta.samples    = int'(words[1]);
    meta.num_hyp    = int'(words[2]);
    meta.cell_count = int'(words[3]);
    for (int p = 0; p < 4; p++) begin
      meta.raster_hz[p]        = int'(words[4 + 4 * p]);
      meta.frequency_word[p]   = words[5 + 4 * p];
      meta.half_frame_start[p] = int'(words[6 + 4 * p]);
      meta.noise_cdb[p]        = int'(words[7 + 4 * p]);
    end
    for (int c = 0; c < MAX_CASE_CELLS; c++) begin
      base = 20 + 8 * c;
      meta.cells[c].band         = int'(words[base]);
      meta.cells[c].pci          = int'(words[base + 1]);
      meta.cells[c].ssb_index    = int'(words[base + 2]);
      meta.cells[c].power_cdb    = int'(words[base + 3]);
      meta.cells[c].frequency_hz = int'(words[base + 4]);
      meta.cells[c].timing       = int'(words[base + 5]);
      meta.cells[c].on_position  = words[base + 6][0];
      meta.cells[c].least_tolerance = int'(words[base + 7]);
    end
    return meta;
  endfunction

  // decimated index of the burst open for BURST_OFFSET
  function automatic int open_index(input int timer_phase, input int burst_offset);
    return ((burst_offset - timer_phase) % HALF_FRAME + HALF_FRAME) % HALF_FRAME + 1;
  endfunction

  // ==========================================================================
  // Expected cell
  // ==========================================================================

  typedef struct {
    int          pci;
    int          timing;
    int          ssb_index;
    logic        expected;
    int          peak_index;
    int          peak_timer;
    int          hypothesis;
    longint      peak_metric;
    int          best_nid1;
    logic        resolved;
    real         nid1_margin_db;
    real         sss_ratio;
    real         rsrp;
    logic [23:0] rsrp_pfloat;
    int          rssi_start_strobe;
    logic [23:0] rssi_pfloat;
    int          delay;
    int          exact_nid1;
    longint      exact_metric;
    longint      exact_total;
    logic [23:0] exact_rsrp;
    logic [23:0] exact_limit;
    logic        exact_passes;
  } expected_cell_t;

  // ==========================================================================
  // Integer arithmetic of the SSS path
  // ==========================================================================

  localparam int ROTATE_SHIFT = 14;
  localparam int ROTATE_HALF  = 1 << (ROTATE_SHIFT - 1);

  // two's complement value of the low 'bits' bits
  function automatic longint wrap_signed(input longint value, input int bits);
    longint modulus;
    longint low;
    modulus = longint'(1) << bits;
    low = value & (modulus - 1);
    return low >= (modulus >> 1) ? low - modulus : low;
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bit_reverse7(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 7; b++)
      result |= ((value >> b) & 1) << (6 - b);
    return result;
  endfunction

  // round(16384 sin(2 pi q / 512)), q = 0..128
  function automatic int sine_entry(input int q);
    return int'($floor(16384.0 * $sin(2.0 * PI * real'(q) / 512.0) + 0.5));
  endfunction

  // base + term or base - term, halved as (sum + 1) >> 1 when asked, held in 16 bits
  function automatic int butterfly_output(input int base, input int term, input logic negate, input logic halve);
    longint sum;
    sum = negate ? longint'(base) - longint'(term) : longint'(base) + longint'(term);
    if (halve)
      sum = (sum + 1) >>> 1;
    return saturate16(sum);
  endfunction

  // cancellation value of a segment sum, (S + 8) >> 4 held to +-32767
  function automatic longint cancel_value(input longint sum);
    longint value;
    value = (sum + 8) >>> CANCEL_SHIFT;
    return value > 32767 ? 32767 : (value < -32767 ? -32767 : value);
  endfunction

  // SSS_THRESHOLD x normalizer from the upper 15 bits of each significand,
  // truncated to 16 bits, saturated or flushed as a pfloat
  function automatic logic [23:0] sss_limit(input logic [23:0] threshold, input logic [23:0] normalizer);
    longint product;
    int     exponent;
    if (threshold[15:0] == 16'h0000 || normalizer[15:0] == 16'h0000)
      return 24'h000000;
    product = longint'(threshold[15:1]) * longint'(normalizer[15:1]);
    exponent = int'(threshold[22:16]) + int'(normalizer[22:16]) - (product[29] ? 62 : 63);
    if (exponent < 0)
      return 24'h000000;
    if (exponent > 127)
      return {threshold[23], 23'h7FFFFF};
    return product[29] ? {threshold[23], 7'(exponent), product[29:14]} : {threshold[23], 7'(exponent), product[28:13]};
  endfunction

  // ==========================================================================
  // One band: front end, history, correlations, stored samples
  // ==========================================================================

  class band_model;

    front_model        front;

    // every sample since enable, input strobe n at index n - 1, decimated j at j - 1
    logic signed [11:0] input_i[$];
    logic signed [11:0] input_q[$];
    logic signed [11:0] decimated_i[$];
    logic signed [11:0] decimated_q[$];

    // references [nid2][hypothesis][m]
    int                reference_re[3][NUM_HYP][WINDOW];
    int                reference_im[3][NUM_HYP][WINDOW];

    // DFT twiddles and SSS generator sequences
    real               twiddle_re[WINDOW];
    real               twiddle_im[WINDOW];
    int                sss_x0[127];
    int                sss_x1[127];

    // quarter-wave sine of the SSS rotations, SSS signs [NID2][NID1][m]
    int                sine_table[129];
    byte               sss_signs[3][336][127];

    function new();
      front = new();
      for (int u = 0; u < 3; u++)
        for (int h = 0; h < NUM_HYP; h++)
          for (int m = 0; m < WINDOW; m++) begin
            reference_re[u][h][m] = reference_real(u, h, m);
            reference_im[u][h][m] = reference_imag(u, h, m);
          end
      for (int k = 0; k < WINDOW; k++) begin
        twiddle_re[k] = $cos(2.0 * PI * real'(k) / real'(WINDOW));
        twiddle_im[k] = -$sin(2.0 * PI * real'(k) / real'(WINDOW));
      end
      sss_x0 = '{default: 0};
      sss_x1 = '{default: 0};
      sss_x0[0] = 1;
      sss_x1[0] = 1;
      for (int k = 0; k < 120; k++) begin
        sss_x0[k + 7] = (sss_x0[k + 4] + sss_x0[k]) % 2;
        sss_x1[k + 7] = (sss_x1[k + 1] + sss_x1[k]) % 2;
      end
      for (int q = 0; q < 129; q++)
        sine_table[q] = sine_entry(q);
      for (int u = 0; u < 3; u++)
        for (int nid1 = 0; nid1 < 336; nid1++)
          for (int m = 0; m < 127; m++)
            sss_signs[u][nid1][m] = byte'((1 - 2 * sss_x0[(m + 15 * (nid1 / 112) + 5 * u) % 127])
                                          * (1 - 2 * sss_x1[(m + nid1 % 112) % 127]));
    endfunction

    // enable_start with a frequency word
    function void restart(input logic [31:0] frequency_word);
      front.frequency_word = frequency_word;
      front.restart();
      input_i.delete();
      input_q.delete();
      decimated_i.delete();
      decimated_q.delete();
    endfunction

    // FREQUENCY write while enabled
    function void set_frequency(input logic [31:0] frequency_word);
      front.frequency_word = frequency_word;
    endfunction

    // one input strobe; returns 1 with a new decimated sample
    function logic push(input logic signed [11:0] i, input logic signed [11:0] q);
      logic signed [11:0] out_i;
      logic signed [11:0] out_q;
      input_i.push_back(i);
      input_q.push_back(q);
      if (!front.push(i, q, out_i, out_q))
        return 1'b0;
      decimated_i.push_back(out_i);
      decimated_q.push_back(out_q);
      return 1'b1;
    endfunction

    function int decimated_count();
      return decimated_i.size();
    endfunction

    // decimated sample j (1-based); zero before the first
    function void sample(input int j, output int i, output int q);
      if (j < 1 || j > decimated_i.size()) begin
        i = 0;
        q = 0;
      end else begin
        i = int'(decimated_i[j - 1]);
        q = int'(decimated_q[j - 1]);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Exact figures at decimated index n
    // --------------------------------------------------------------------------

    // energy of samples n-127..n, unwritten samples zero
    function longint window_energy(input int n);
      longint energy;
      int     i;
      int     q;
      energy = 0;
      for (int j = n - WINDOW + 1; j <= n; j++) begin
        sample(j, i, q);
        energy += longint'(i * i + q * q);
      end
      return energy;
    endfunction

    function logic [23:0] window_energy_pfloat(input int n);
      return pfloat_from_unsigned(128'(window_energy(n)), 0).value;
    endfunction

    // c = sum x[n-127+m] conj(r[m])
    function void correlation(input int n, input int nid2, input int hypothesis, output int re, output int im);
      int i;
      int q;
      re = 0;
      im = 0;
      for (int m = 0; m < WINDOW; m++) begin
        sample(n - WINDOW + 1 + m, i, q);
        re += i * reference_re[nid2][hypothesis][m] + q * reference_im[nid2][hypothesis][m];
        im += q * reference_re[nid2][hypothesis][m] - i * reference_im[nid2][hypothesis][m];
      end
    endfunction

    // all 3 x NUM_HYP correlations, index nid2 x NUM_HYP + hypothesis
    function void correlations(input int n, output int re[3 * NUM_HYP], output int im[3 * NUM_HYP]);
      for (int u = 0; u < 3; u++)
        for (int h = 0; h < NUM_HYP; h++)
          correlation(n, u, h, re[u * NUM_HYP + h], im[u * NUM_HYP + h]);
    endfunction

    // every |c|^2 and the window energy of sample n from one pass over the window
    function void detection_powers(input int n, output longint power[3][NUM_HYP], output longint energy);
      int i[WINDOW];
      int q[WINDOW];
      int re;
      int im;
      energy = 0;
      for (int m = 0; m < WINDOW; m++) begin
        sample(n - WINDOW + 1 + m, i[m], q[m]);
        energy += longint'(i[m] * i[m] + q[m] * q[m]);
      end
      for (int u = 0; u < 3; u++)
        for (int h = 0; h < NUM_HYP; h++) begin
          re = 0;
          im = 0;
          for (int m = 0; m < WINDOW; m++) begin
            re += i[m] * reference_re[u][h][m] + q[m] * reference_im[u][h][m];
            im += q[m] * reference_re[u][h][m] - i[m] * reference_im[u][h][m];
          end
          power[u][h] = longint'(re) * longint'(re) + longint'(im) * longint'(im);
        end
    endfunction

    function longint correlation_power(input int n, input int nid2, input int hypothesis);
      int re;
      int im;
      correlation(n, nid2, hypothesis, re, im);
      return longint'(re) * longint'(re) + longint'(im) * longint'(im);
    endfunction

    // pfloat of i^2 + q^2 over input strobes first..first+count-1, x 2^-shift
    function logic [23:0] input_power(input int first_strobe, input int count, input int shift);
      logic [63:0]    total;
      pfloat_result_t result;
      total = '0;
      for (int n = first_strobe; n < first_strobe + count; n++)
        if (n >= 1 && n <= input_i.size())
          total += 64'(longint'(input_i[n - 1]) * longint'(input_i[n - 1])
                     + longint'(input_q[n - 1]) * longint'(input_q[n - 1]));
      result = pfloat_from_unsigned(128'(total), shift);
      return result.value;
    endfunction

    // burst opened at decimated sample j: strobes 16 j + 1 .. 16 j + 2^k
    function logic [23:0] burst_power(input int open_sample, input int k);
      return input_power(TOTAL_DECIMATION * open_sample + 1, 1 << k, 0);
    endfunction

    // --------------------------------------------------------------------------
    // SSS metric in floating point
    // --------------------------------------------------------------------------

    // d_SSS(nid1, nid2)(m), m = 0..126
    function int sss_sign(input int nid1, input int nid2, input int m);
      return int'(sss_signs[nid2][nid1][m]);
    endfunction

    // unscaled DFT of samples S..S+127 derotated by the hypothesis
    function void sss_transform(input int start, input int hypothesis, output real y_re[WINDOW],
                                output real y_im[WINDOW]);
      real x_re[WINDOW];
      real x_im[WINDOW];
      real angle;
      int  i;
      int  q;

      for (int n = 0; n < WINDOW; n++) begin
        sample(start + n, i, q);
        angle = -2.0 * PI * hypothesis_offset(hypothesis) * real'(n) / 256.0;
        x_re[n] = real'(i) * $cos(angle) - real'(q) * $sin(angle);
        x_im[n] = real'(i) * $sin(angle) + real'(q) * $cos(angle);
      end

      for (int k = 0; k < WINDOW; k++) begin
        y_re[k] = 0.0;
        y_im[k] = 0.0;
        for (int n = 0; n < WINDOW; n++) begin
          y_re[k] += x_re[n] * twiddle_re[(k * n) % WINDOW] - x_im[n] * twiddle_im[(k * n) % WINDOW];
          y_im[k] += x_re[n] * twiddle_im[(k * n) % WINDOW] + x_im[n] * twiddle_re[(k * n) % WINDOW];
        end
      end
    endfunction

    // Y_d[k] = Y[k] exp(+j 2 pi k d / 128); a negative d returns to the capture frame
    function void sss_ramp(input real y_re[WINDOW], input real y_im[WINDOW], input int delay,
                           output real out_re[WINDOW], output real out_im[WINDOW]);
      int index;
      for (int k = 0; k < WINDOW; k++) begin
        index = ((k * delay) % WINDOW + WINDOW) % WINDOW;
        out_re[k] = y_re[k] * twiddle_re[index] + y_im[k] * twiddle_im[index];
        out_im[k] = y_im[k] * twiddle_re[index] - y_re[k] * twiddle_im[index];
      end
    endfunction

    // coherent sum of segment s (m = 16 s .. min(16 s + 15, 126)) in one frame
    function void sss_segment(input real y_re[WINDOW], input real y_im[WINDOW], input int nid1, input int nid2,
                              input int segment, output real sum_re, output real sum_im);
      int bin;
      int sign;
      sum_re = 0.0;
      sum_im = 0.0;
      for (int m = 16 * segment; m <= 16 * segment + 15 && m <= 126; m++) begin
        bin  = (m - 64 + WINDOW) % WINDOW;
        sign = sss_sign(nid1, nid2, m);
        sum_re += real'(sign) * y_re[bin];
        sum_im += real'(sign) * y_im[bin];
      end
    endfunction

    // metric of every NID1 in one frame, segments summed in power
    function void sss_frame_metrics(input real y_re[WINDOW], input real y_im[WINDOW], input int nid2,
                                    output real metric[336]);
      real segment_re;
      real segment_im;
      for (int nid1 = 0; nid1 < 336; nid1++) begin
        metric[nid1] = 0.0;
        for (int s = 0; s < SEGMENTS; s++) begin
          sss_segment(y_re, y_im, nid1, nid2, s, segment_re, segment_im);
          metric[nid1] += segment_re * segment_re + segment_im * segment_im;
        end
      end
    endfunction

    // metric of every NID1 from a capture at S with hypothesis derotation
    function void sss_metrics(input int start, input int nid2, input int hypothesis, output real metric[336]);
      real y_re[WINDOW];
      real y_im[WINDOW];
      sss_transform(start, hypothesis, y_re, y_im);
      sss_frame_metrics(y_re, y_im, nid2, metric);
    endfunction

    // Successive cancellation of a resolved member at delay d, in its own
    // frame: every bin m of segment s loses h_s d_SSS(m) with h_s = S_s / 16.
    // Segment 7 has 15 bins and keeps the same shift.
    function void sss_cancel(inout real y_re[WINDOW], inout real y_im[WINDOW], input int delay,
                             input int nid1, input int nid2);
      real frame_re[WINDOW];
      real frame_im[WINDOW];
      real h_re;
      real h_im;
      int  bin;
      int  sign;

      sss_ramp(y_re, y_im, delay, frame_re, frame_im);
      for (int s = 0; s < SEGMENTS; s++) begin
        sss_segment(frame_re, frame_im, nid1, nid2, s, h_re, h_im);
        h_re = h_re / real'(1 << CANCEL_SHIFT);
        h_im = h_im / real'(1 << CANCEL_SHIFT);
        for (int m = 16 * s; m <= 16 * s + 15 && m <= 126; m++) begin
          bin  = (m - 64 + WINDOW) % WINDOW;
          sign = sss_sign(nid1, nid2, m);
          frame_re[bin] -= real'(sign) * h_re;
          frame_im[bin] -= real'(sign) * h_im;
        end
      end
      sss_ramp(frame_re, frame_im, -delay, y_re, y_im);
    endfunction

    // --------------------------------------------------------------------------
    // SSS path in the design's integer arithmetic
    // --------------------------------------------------------------------------

    // sin of a phase in 1/512 turn from the quarter-wave table
    function int rotation_coefficient(input int phase);
      int p;
      int value;
      p = phase & 511;
      value = sine_table[(p & 128) != 0 ? 128 - (p & 127) : (p & 127)];
      return (p & 256) != 0 ? -value : value;
    endfunction

    // x exp(-j 2 pi phase / 512): each part rounded half up on 14 bits, kept in 18
    function void rotate_exact(input int re, input int im, input int phase, output int out_re, output int out_im);
      longint cosine;
      longint sine;
      cosine = longint'(rotation_coefficient(phase + 128));
      sine   = longint'(rotation_coefficient(phase));
      out_re = int'(wrap_signed((longint'(re) * cosine + ROTATE_HALF + longint'(im) * sine) >>> ROTATE_SHIFT, 18));
      out_im = int'(wrap_signed((longint'(im) * cosine + ROTATE_HALF - longint'(re) * sine) >>> ROTATE_SHIFT, 18));
    endfunction

    // Stored bins Y / 16 of samples S..S+127: copy to bit-reversed positions,
    // derotation, stage 1 with its zero rotation, stages 2 to 7 with the
    // halving in stages 4 to 7. Bin k is at position k.
    function void sss_transform_exact(input int start, input int hypothesis, output int y_re[WINDOW],
                                      output int y_im[WINDOW]);
      int step;
      int i;
      int q;
      int term_re;
      int term_im;
      int base_re;
      int base_im;
      int in_group;
      int word_a;
      int word_b;
      int exponent;
      int position_a;
      int position_b;

      for (int n = 0; n < WINDOW; n++) begin
        sample(start + n, i, q);
        y_re[bit_reverse7(n)] = i;
        y_im[bit_reverse7(n)] = q;
      end

      // derotation by 2 h' / 512 turn per sample
      step = 2 * hypothesis - (NUM_HYP - 1);
      if (step != 0)
        for (int position = 0; position < WINDOW; position++) begin
          rotate_exact(y_re[position], y_im[position], step * bit_reverse7(position), term_re, term_im);
          y_re[position] = butterfly_output(0, term_re, 1'b0, 1'b0);
          y_im[position] = butterfly_output(0, term_im, 1'b0, 1'b0);
        end

      // stage 1: the pair of one word
      for (int word = 0; word < WINDOW / 2; word++) begin
        rotate_exact(y_re[2 * word + 1], y_im[2 * word + 1], 0, term_re, term_im);
        base_re = y_re[2 * word];
        base_im = y_im[2 * word];
        y_re[2 * word]     = butterfly_output(base_re, term_re, 1'b0, 1'b0);
        y_im[2 * word]     = butterfly_output(base_im, term_im, 1'b0, 1'b0);
        y_re[2 * word + 1] = butterfly_output(base_re, term_re, 1'b1, 1'b0);
        y_im[2 * word + 1] = butterfly_output(base_im, term_im, 1'b1, 1'b0);
      end

      // stages 2 to 7: words A and B 2^(stage - 1) apart, one pair per half
      for (int stage = 1; stage < 7; stage++)
        for (int job = 0; job < WINDOW / 4; job++) begin
          in_group = job & ((1 << (stage - 1)) - 1);
          word_a = ((job >> (stage - 1)) << stage) | in_group;
          word_b = word_a + (1 << (stage - 1));
          for (int half = 0; half < 2; half++) begin
            position_a = 2 * word_a + half;
            position_b = 2 * word_b + half;
            exponent = (((2 * in_group) | half) << (6 - stage)) & 63;
            rotate_exact(y_re[position_b], y_im[position_b], 4 * exponent, term_re, term_im);
            base_re = y_re[position_a];
            base_im = y_im[position_a];
            y_re[position_a] = butterfly_output(base_re, term_re, 1'b0, stage >= 3);
            y_im[position_a] = butterfly_output(base_im, term_im, 1'b0, stage >= 3);
            y_re[position_b] = butterfly_output(base_re, term_re, 1'b1, stage >= 3);
            y_im[position_b] = butterfly_output(base_im, term_im, 1'b1, stage >= 3);
          end
        end
    endfunction

    // bin k times exp(-j 2 pi step k / 128), rounded as a rotation
    function void sss_ramp_exact(inout int y_re[WINDOW], inout int y_im[WINDOW], input int step);
      int term_re;
      int term_im;
      for (int k = 0; k < WINDOW; k++) begin
        rotate_exact(y_re[k], y_im[k], 4 * ((step * k) & 127), term_re, term_im);
        y_re[k] = butterfly_output(0, term_re, 1'b0, 1'b0);
        y_im[k] = butterfly_output(0, term_im, 1'b0, 1'b0);
      end
    endfunction

    // integer segment sum of the stored bins, in 20 bits as the lanes keep it
    function void sss_segment_exact(input int y_re[WINDOW], input int y_im[WINDOW], input int nid1, input int nid2,
                                    input int segment, output longint sum_re, output longint sum_im);
      int bin;
      int sign;
      sum_re = 0;
      sum_im = 0;
      for (int m = 16 * segment; m <= 16 * segment + 15 && m <= 126; m++) begin
        bin  = (m - 64 + WINDOW) % WINDOW;
        sign = sss_sign(nid1, nid2, m);
        sum_re += longint'(sign * y_re[bin]);
        sum_im += longint'(sign * y_im[bin]);
      end
      sum_re = wrap_signed(sum_re, 20);
      sum_im = wrap_signed(sum_im, 20);
    endfunction

    // Every metric, each segment sum held in 16 bits before it is squared.
    // The best is the first largest outside the exclusion.
    function void sss_search_exact(input int y_re[WINDOW], input int y_im[WINDOW], input int nid2,
                                   input int excluded_nid1, output longint metric[336], output int best_nid1,
                                   output longint total);
      longint sum_re;
      longint sum_im;
      longint held_re;
      longint held_im;
      best_nid1 = -1;
      total = 0;
      for (int nid1 = 0; nid1 < 336; nid1++) begin
        metric[nid1] = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
          sss_segment_exact(y_re, y_im, nid1, nid2, s, sum_re, sum_im);
          held_re = longint'(saturate16(sum_re));
          held_im = longint'(saturate16(sum_im));
          metric[nid1] += held_re * held_re + held_im * held_im;
        end
        total += metric[nid1];
        if (nid1 != excluded_nid1 && (best_nid1 < 0 || metric[nid1] > metric[best_nid1]))
          best_nid1 = nid1;
      end
    endfunction

    // Cancellation in the member's frame: c = (S + 8) >> 4 held to +-32767
    // per segment, and every SSS bin of the segment loses c d(m), held in
    // 16 bits. Symbol 127 is kept.
    function void sss_cancel_exact(inout int y_re[WINDOW], inout int y_im[WINDOW], input int nid1, input int nid2);
      longint sum_re;
      longint sum_im;
      longint cancel_re;
      longint cancel_im;
      int     bin;
      int     sign;
      for (int s = 0; s < SEGMENTS; s++) begin
        sss_segment_exact(y_re, y_im, nid1, nid2, s, sum_re, sum_im);
        cancel_re = cancel_value(sum_re);
        cancel_im = cancel_value(sum_im);
        for (int m = 16 * s; m <= 16 * s + 15 && m <= 126; m++) begin
          bin  = (m - 64 + WINDOW) % WINDOW;
          sign = sss_sign(nid1, nid2, m);
          y_re[bin] = saturate16(longint'(y_re[bin]) - longint'(sign) * cancel_re);
          y_im[bin] = saturate16(longint'(y_im[bin]) - longint'(sign) * cancel_im);
        end
      end
    endfunction

    // The members of one capture as the design searches them, in the given
    // order with their delays from the capture's earliest peak: each ramp
    // relative to the one already in the bins, the exclusion of the last
    // passing member of the same NID2, the threshold decision and the
    // cancellation of a passing member that another follows. The figures
    // go to the exact_ fields. The cancellation before each member follows
    // the exact passes, and the double-precision figures take the same
    // resolved members, so the two differ by the roundings alone.
    function void expect_group_exact(inout expected_cell_t members[$], input int capture_peak,
                                     input logic [23:0] threshold, input int rssi_advance);
      int             y_re[WINDOW];
      int             y_im[WINDOW];
      longint         metric[336];
      longint         total;
      int             best;
      int             applied;
      int             exclude[3];
      logic [23:0]    normalizer;
      expected_cell_t resolved[$];
      expected_cell_t double_result;

      if (members.size() == 0)
        return;
      sss_transform_exact(capture_peak + SSS_OFFSET, members[0].hypothesis, y_re, y_im);
      applied = 0;
      exclude = '{-1, -1, -1};
      foreach (members[k]) begin
        members[k].delay = members[k].peak_index - capture_peak;
        if (members[k].delay != applied) begin
          sss_ramp_exact(y_re, y_im, applied - members[k].delay);
          applied = members[k].delay;
        end
        sss_search_exact(y_re, y_im, members[k].pci % 3, exclude[members[k].pci % 3], metric, best, total);
        normalizer = pfloat_from_unsigned(128'(total), STORED_NORMALIZER_SHIFT).value;
        members[k].exact_nid1   = best;
        members[k].exact_metric = metric[best];
        members[k].exact_total  = total;
        members[k].exact_rsrp   = pfloat_from_unsigned(128'(metric[best]), STORED_RSRP_SHIFT).value;
        members[k].exact_limit  = sss_limit(threshold, normalizer);
        members[k].exact_passes = csm_pkg::pfloat_greater(members[k].exact_rsrp, members[k].exact_limit);

        // the double-precision figures with the same members resolved before it
        double_result = expect_member(members[k], capture_peak, resolved, 1'b1, rssi_advance);
        members[k].best_nid1         = double_result.best_nid1;
        members[k].resolved          = double_result.resolved;
        members[k].nid1_margin_db    = double_result.nid1_margin_db;
        members[k].sss_ratio         = double_result.sss_ratio;
        members[k].rsrp              = double_result.rsrp;
        members[k].rsrp_pfloat       = double_result.rsrp_pfloat;
        members[k].rssi_start_strobe = double_result.rssi_start_strobe;
        members[k].rssi_pfloat       = double_result.rssi_pfloat;

        if (members[k].exact_passes) begin
          exclude[members[k].pci % 3] = best;
          resolved.push_back(members[k]);
          resolved[resolved.size() - 1].best_nid1 = best;
          if (k + 1 < members.size())
            sss_cancel_exact(y_re, y_im, best, members[k].pci % 3);
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Expected detection of one cell
    // --------------------------------------------------------------------------

    // The peak is the largest |c|^2 of the cell's NID2 over the hypotheses and
    // the decimated samples next to the nominal position.
    function expected_cell_t find_peak(input int pci, input int ssb_index, input int half_frame_start,
                                       input int timing, input int timer_phase, input logic l8,
                                       input int tolerance);
      expected_cell_t result;
      int             nominal;
      int             nid2;
      longint         power;

      nid2 = pci % 3;
      nominal = int'($floor(nominal_peak(half_frame_start, timing, ssb_index) + 0.5));
      result = '{default: 0};
      result.pci         = pci;
      result.timing      = timing;
      result.peak_metric = -1;
      result.hypothesis  = 0;
      result.peak_index  = nominal;
      result.best_nid1   = -1;
      for (int n = nominal - 1; n <= nominal + 1; n++)
        for (int h = 0; h < NUM_HYP; h++) begin
          power = correlation_power(n, nid2, h);
          if (power > result.peak_metric) begin
            result.peak_metric = power;
            result.peak_index  = n;
            result.hypothesis  = h;
          end
        end
      result.peak_timer = timer_of(timer_phase, result.peak_index);
      result.ssb_index  = ssb_index_of(result.peak_timer, l8, tolerance);
      result.expected   = result.ssb_index == ssb_index && ssb_index >= 0;
      return result;
    endfunction

    // best NID1 outside the excluded set, margin and RSRP
    function void score(inout expected_cell_t result, input real metric[336], input int excluded[$]);
      real  runner_up;
      real  total;
      logic skip;
      runner_up = -1.0;
      total = 0.0;
      result.best_nid1 = -1;
      for (int nid1 = 0; nid1 < 336; nid1++) begin
        skip = 1'b0;
        foreach (excluded[e])
          if (excluded[e] == nid1)
            skip = 1'b1;
        total += metric[nid1];
        if (skip)
          continue;
        if (result.best_nid1 < 0 || metric[nid1] > metric[result.best_nid1])
          result.best_nid1 = nid1;
        if (nid1 != result.pci / 3 && metric[nid1] > runner_up)
          runner_up = metric[nid1];
      end
      result.resolved = result.best_nid1 == result.pci / 3;

      // best metric over the normalizer, the sum of all 336 metrics x 2^-8
      result.sss_ratio = total > 0.0 ? metric[result.best_nid1] * 256.0 / total : 0.0;
      result.nid1_margin_db = 10.0 * $log10(metric[result.pci / 3] / runner_up);
      result.rsrp        = metric[result.pci / 3] / real'(1 << RSRP_SHIFT);
      result.rsrp_pfloat = pfloat_from_real(result.rsrp).value;
    endfunction

    // a cell alone in its capture, SSS at its own timing
    function expected_cell_t expect_cell(input int pci, input int ssb_index, input int half_frame_start,
                                         input int timing, input int timer_phase, input logic l8,
                                         input int tolerance, input int rssi_advance,
                                         input int excluded_nid1 = -1);
      expected_cell_t result;
      real            metric[336];
      int             excluded[$];

      result = find_peak(pci, ssb_index, half_frame_start, timing, timer_phase, l8, tolerance);
      sss_metrics(result.peak_index + SSS_OFFSET, pci % 3, result.hypothesis, metric);
      if (excluded_nid1 >= 0)
        excluded.push_back(excluded_nid1);
      score(result, metric, excluded);

      // RSSI over the SSS symbol
      result.rssi_start_strobe = TOTAL_DECIMATION * (result.peak_index + SSS_OFFSET) - rssi_advance;
      result.rssi_pfloat = input_power(result.rssi_start_strobe, RSSI_STROBES, 11);
      return result;
    endfunction

    // --------------------------------------------------------------------------
    // Members of a shared capture
    // --------------------------------------------------------------------------

    // One member (from find_peak) of the capture taken at capture_peak with
    // the member's hypothesis. The resolved members before it, in search
    // order, are cancelled when cancel is set, and the NID1 of each with the
    // same NID2 is excluded. RSSI is measured once per capture, from the
    // capture's start.
    function expected_cell_t expect_member(input expected_cell_t member, input int capture_peak,
                                           input expected_cell_t resolved[$], input logic cancel,
                                           input int rssi_advance);
      expected_cell_t result;
      real            metric[336];
      int             excluded[$];

      result = member;
      member_metrics(member, capture_peak, resolved, cancel, metric);
      foreach (resolved[r])
        if (resolved[r].best_nid1 >= 0 && resolved[r].pci % 3 == member.pci % 3)
          excluded.push_back(resolved[r].best_nid1);
      score(result, metric, excluded);

      result.rssi_start_strobe = TOTAL_DECIMATION * (capture_peak + SSS_OFFSET) - rssi_advance;
      result.rssi_pfloat = input_power(result.rssi_start_strobe, RSSI_STROBES, 11);
      return result;
    endfunction

    // Metric of every NID1 for one member of the capture taken at
    // capture_peak, after the cancellation of the resolved members before it.
    function void member_metrics(input expected_cell_t member, input int capture_peak,
                                 input expected_cell_t resolved[$], input logic cancel, output real metric[336]);
      real y_re[WINDOW];
      real y_im[WINDOW];
      real frame_re[WINDOW];
      real frame_im[WINDOW];

      sss_transform(capture_peak + SSS_OFFSET, member.hypothesis, y_re, y_im);
      foreach (resolved[r])
        if (resolved[r].best_nid1 >= 0 && cancel)
          sss_cancel(y_re, y_im, resolved[r].peak_index - capture_peak, resolved[r].best_nid1, resolved[r].pci % 3);
      sss_ramp(y_re, y_im, member.peak_index - capture_peak, frame_re, frame_im);
      sss_frame_metrics(frame_re, frame_im, member.pci % 3, metric);
    endfunction

    // Members (from find_peak) sharing one capture, searched in descending
    // PSS metric order (ties in the given order) from the earliest peak.
    // Every member with a best NID1 counts as resolved: a caller that knows
    // a member was discarded by the SSS threshold calls expect_member itself.
    function void expect_capture(inout expected_cell_t members[$], input logic cancel, input int rssi_advance);
      expected_cell_t ordered[$];
      expected_cell_t resolved[$];
      int             capture_peak;
      int             position;

      foreach (members[c]) begin
        position = 0;
        while (position < ordered.size() && ordered[position].peak_metric >= members[c].peak_metric)
          position++;
        ordered.insert(position, members[c]);
      end

      capture_peak = ordered[0].peak_index;
      foreach (ordered[c])
        if (ordered[c].peak_index < capture_peak)
          capture_peak = ordered[c].peak_index;

      members.delete();
      foreach (ordered[c]) begin
        members.push_back(expect_member(ordered[c], capture_peak, resolved, cancel, rssi_advance));
        resolved.push_back(members[c]);
      end
    endfunction

  endclass

endpackage
