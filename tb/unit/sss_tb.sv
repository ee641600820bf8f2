// ============================================================================
// sss_tb.sv
// Unit testbench of the SSS detector and cell table
// ============================================================================

`timescale 1ns / 1ps

module sss_tb;
  import csm_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real PI            = 3.14159265358979323846;
  localparam int  SLOT_CLOCKS   = 60;
  localparam int  HALF_FRAME    = 9600;
  localparam int  RECORD_LENGTH = 418 * 9600;
  localparam int  RSSI_ADVANCE  = 106;
  localparam int  SSS_OFFSET    = 147;
  // the specification allows 0.5 dB; the datapath stays within 0.02 dB, and
  // the tighter figure also catches a capture one sample off
  localparam real RSRP_TOLERANCE_DB = 0.1;

  localparam logic [23:0] THRESHOLD_LOW  = 24'h3E8000;
  localparam logic [23:0] THRESHOLD_HIGH = 24'h428000;

  int passed = 0;
  int failed = 0;
  int fault  = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Devices
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  logic             enable_start = 1'b0;
  logic             detect_valid = 1'b0;
  logic [1:0]       detect_nid2 = '0;
  logic             detect_second = 1'b0;
  logic [2:0]       detect_hyp = '0;
  logic [15:0]      detect_index = '0;
  logic [13:0]      detect_timer = '0;
  logic [23:0]      detect_metric = '0;
  logic             detect_last = 1'b0;
  logic [13:0]      peak_timer;
  logic [2:0]       peak_ssb_index;
  logic             peak_ssb_hit;
  logic             copy_request;
  logic [7:0]       copy_start_sample;
  logic             copy_valid = 1'b0;
  logic [3:0][11:0] copy_data_i = '0;
  logic [3:0][11:0] copy_data_q = '0;
  logic             copy_done = 1'b0;
  logic             rssi_arm;
  logic [19:0]      rssi_start_strobe;
  logic             rssi_valid = 1'b0;
  logic [23:0]      rssi_power = '0;
  logic [19:0]      strobe_count;
  logic [15:0]      decimated_index = '0;
  logic [23:0]      sss_threshold = THRESHOLD_LOW;
  logic             drops_clear = 1'b0;
  logic             cell_valid;
  logic [9:0]       cell_pci;
  logic [2:0]       cell_ssb_index;
  logic [23:0]      cell_rsrp;
  logic [23:0]      cell_rssi;
  logic [15:0]      drop_count;
  logic [2:0]       drop_increment;
  logic [13:0]      recorded_timing;
  logic [2:0]       recorded_ssb;
  logic [2:0]       recorded_hyp;
  logic             recorded_valid;
  logic             burst_close = 1'b0;
  logic             rpt_valid;
  logic [31:0]      rpt_data;
  logic             rpt_credit = 1'b0;
  logic [15:0]      table_full_drops;

  assign strobe_count = {decimated_index, 4'd0};

  sss_detector dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable_start      (enable_start),
    .detect_valid      (detect_valid),
    .detect_nid2       (detect_nid2),
    .detect_second     (detect_second),
    .detect_hyp        (detect_hyp),
    .detect_index      (detect_index),
    .detect_timer      (detect_timer),
    .detect_metric     (detect_metric),
    .detect_last       (detect_last),
    .peak_timer        (peak_timer),
    .peak_ssb_index    (peak_ssb_index),
    .peak_ssb_hit      (peak_ssb_hit),
    .copy_request      (copy_request),
    .copy_start_sample (copy_start_sample),
    .copy_valid        (copy_valid),
    .copy_data_i       (copy_data_i),
    .copy_data_q       (copy_data_q),
    .copy_done         (copy_done),
    .rssi_arm          (rssi_arm),
    .rssi_start_strobe (rssi_start_strobe),
    .rssi_valid        (rssi_valid),
    .rssi_power        (rssi_power),
    .strobe_count      (strobe_count),
    .decimated_index   (decimated_index),
    .sss_threshold     (sss_threshold),
    .drops_clear       (drops_clear),
    .cell_valid        (cell_valid),
    .cell_pci          (cell_pci),
    .cell_ssb_index    (cell_ssb_index),
    .cell_rsrp         (cell_rsrp),
    .cell_rssi         (cell_rssi),
    .drop_count        (drop_count),
    .drop_increment    (drop_increment),
    .recorded_timing   (recorded_timing),
    .recorded_ssb      (recorded_ssb),
    .recorded_hyp      (recorded_hyp),
    .recorded_valid    (recorded_valid)
  );

  cell_table table_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .enable_start     (enable_start),
    .cell_valid       (cell_valid),
    .cell_pci         (cell_pci),
    .cell_ssb_index   (cell_ssb_index),
    .cell_rsrp        (cell_rsrp),
    .cell_rssi        (cell_rssi),
    .drop_increment   (drop_increment),
    .burst_close      (burst_close),
    .drops_clear      (drops_clear),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_credit       (rpt_credit),
    .table_full_drops (table_full_drops)
  );

  // --------------------------------------------------------------------------
  // SSB positions, case A with L = 8 (burst_timer lookup)
  // --------------------------------------------------------------------------

  // tolerance 4, and 128 from the fifth half frame on, where cells 96
  // samples apart share an SSB index
  localparam int WIDE_START = 5 * HALF_FRAME;

  int slot_cycle = 0;
  int index_now = 0;
  int ssb_tolerance = 4;

  function automatic int tolerance_at(input int index);
    return (index >= WIDE_START) ? 128 : 4;
  endfunction

  function automatic int symbol_start(input int symbol);
    int start;
    start = 960 * (symbol / 7);
    if ((symbol % 7) != 0) begin
      start += 138 + 137 * ((symbol % 7) - 1);
    end
    return start;
  endfunction

  function automatic int ssb_peak(input int ssb);
    int symbols [8] = '{2, 8, 16, 22, 30, 36, 44, 50};
    return symbol_start(symbols[ssb]) + 9 + 127;
  endfunction

  always_comb begin
    peak_ssb_hit   = 1'b0;
    peak_ssb_index = 3'd0;
    for (int ssb = 0; ssb < 8; ssb++) begin
      if ((int'(peak_timer) >= ssb_peak(ssb) - ssb_tolerance) && (int'(peak_timer) <= ssb_peak(ssb) + ssb_tolerance)) begin
        peak_ssb_hit   = 1'b1;
        peak_ssb_index = 3'(ssb);
      end
    end
  end

  // --------------------------------------------------------------------------
  // NR sequences (TS 38.211 Sections 7.4.2.2 and 7.4.2.3)
  // --------------------------------------------------------------------------

  int pss_x [127];
  int sss_x0 [127];
  int sss_x1 [127];

  function automatic void make_sequences();
    int x [134];
    x[0:6] = '{0, 1, 1, 0, 1, 1, 1};
    for (int i = 0; i < 127; i++) x[i + 7] = (x[i + 4] + x[i]) % 2;
    for (int i = 0; i < 127; i++) pss_x[i] = x[i];
    x[0:6] = '{1, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 127; i++) x[i + 7] = (x[i + 4] + x[i]) % 2;
    for (int i = 0; i < 127; i++) sss_x0[i] = x[i];
    x[0:6] = '{1, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 127; i++) x[i + 7] = (x[i + 1] + x[i]) % 2;
    for (int i = 0; i < 127; i++) sss_x1[i] = x[i];
  endfunction

  function automatic int pss_symbol(input int nid2, input int m);
    return 1 - 2 * pss_x[(m + 43 * nid2) % 127];
  endfunction

  function automatic int sss_symbol(input int nid1, input int nid2, input int m);
    int m0;
    int m1;
    m0 = 15 * (nid1 / 112) + 5 * nid2;
    m1 = nid1 % 112;
    return (1 - 2 * sss_x0[(m + m0) % 127]) * (1 - 2 * sss_x1[(m + m1) % 127]);
  endfunction

  // --------------------------------------------------------------------------
  // Decimated signal: cells, noise, 12-bit quantization
  // --------------------------------------------------------------------------

  real signal_re [RECORD_LENGTH];
  real signal_im [RECORD_LENGTH];
  int  sample_i [RECORD_LENGTH];
  int  sample_q [RECORD_LENGTH];
  int unsigned noise_state = 32'h1234_5678;

  function automatic real uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state) + 1.0) / 4294967297.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // one OFDM symbol with cyclic prefix, sequence on bins m - 64
  function automatic void add_symbol(input int useful_start, input int prefix, input real amplitude,
                                     input real frequency_hz, input bit primary, input int nid1,
                                     input int nid2);
    real bin [127];
    for (int m = 0; m < 127; m++) begin
      bin[m] = primary ? real'(pss_symbol(nid2, m)) : real'(sss_symbol(nid1, nid2, m));
    end
    for (int n = -prefix; n < 128; n++) begin
      real re;
      real im;
      real angle;
      int  index;
      re = 0.0;
      im = 0.0;
      for (int m = 0; m < 127; m++) begin
        angle = 2.0 * PI * real'((m - 64) * n) / 128.0;
        re += bin[m] * $cos(angle);
        im += bin[m] * $sin(angle);
      end
      index = useful_start + n;
      angle = 2.0 * PI * frequency_hz * real'(index) / 1.92e6;
      signal_re[index] += amplitude / $sqrt(128.0) * (re * $cos(angle) - im * $sin(angle));
      signal_im[index] += amplitude / $sqrt(128.0) * (re * $sin(angle) + im * $cos(angle));
    end
  endfunction

  // PSS useful part ends at the peak; SSS useful part starts 147 samples later
  function automatic void add_cell(input int peak, input real amplitude, input real frequency_hz,
                                   input int nid1, input int nid2);
    add_symbol(peak - 127, 9, amplitude, frequency_hz, 1'b1, nid1, nid2);
    add_symbol(peak + SSS_OFFSET, 9, amplitude, frequency_hz, 1'b0, nid1, nid2);
  endfunction

  function automatic void quantize(input real noise_rms);
    for (int index = 0; index < RECORD_LENGTH; index++) begin
      real re;
      real im;
      re = signal_re[index] + noise_rms * gaussian();
      im = signal_im[index] + noise_rms * gaussian();
      sample_i[index] = int'(re);
      sample_q[index] = int'(im);
      if (sample_i[index] > 2047) sample_i[index] = 2047;
      if (sample_i[index] < -2048) sample_i[index] = -2048;
      if (sample_q[index] > 2047) sample_q[index] = 2047;
      if (sample_q[index] < -2048) sample_q[index] = -2048;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Floating-point model of the SSS search
  // --------------------------------------------------------------------------

  typedef struct {
    int  nid1;
    real metric;
    real normalizer;
  } search_t;

  real bins_re [128];
  real bins_im [128];

  // derotated, unscaled 128-point FFT of the capture at S
  function automatic void model_capture(input int sss_start, input int hyp);
    real x_re [128];
    real x_im [128];
    real offset;
    offset = real'(hyp) - real'(NUM_HYP - 1) / 2.0;
    for (int n = 0; n < 128; n++) begin
      real angle;
      angle = -2.0 * PI * offset * real'(n) / 256.0;
      x_re[n] = real'(sample_i[sss_start + n]) * $cos(angle) - real'(sample_q[sss_start + n]) * $sin(angle);
      x_im[n] = real'(sample_i[sss_start + n]) * $sin(angle) + real'(sample_q[sss_start + n]) * $cos(angle);
    end
    for (int k = 0; k < 128; k++) begin
      bins_re[k] = 0.0;
      bins_im[k] = 0.0;
      for (int n = 0; n < 128; n++) begin
        real angle;
        angle = -2.0 * PI * real'((k * n) % 128) / 128.0;
        bins_re[k] += x_re[n] * $cos(angle) - x_im[n] * $sin(angle);
        bins_im[k] += x_re[n] * $sin(angle) + x_im[n] * $cos(angle);
      end
    end
  endfunction

  function automatic search_t model_search(input int nid2, input int delay, input int excluded);
    real     y_re [128];
    real     y_im [128];
    real     total;
    search_t best;
    for (int k = 0; k < 128; k++) begin
      real angle;
      angle = 2.0 * PI * real'((k * delay) % 128) / 128.0;
      y_re[k] = bins_re[k] * $cos(angle) - bins_im[k] * $sin(angle);
      y_im[k] = bins_re[k] * $sin(angle) + bins_im[k] * $cos(angle);
    end
    total = 0.0;
    best.nid1 = -1;
    best.metric = -1.0;
    for (int nid1 = 0; nid1 < 336; nid1++) begin
      real metric;
      metric = 0.0;
      for (int segment = 0; segment < 8; segment++) begin
        real sum_re;
        real sum_im;
        sum_re = 0.0;
        sum_im = 0.0;
        for (int m = 16 * segment; (m < 16 * segment + 16) && (m < 127); m++) begin
          sum_re += y_re[(m + 64) % 128] * real'(sss_symbol(nid1, nid2, m));
          sum_im += y_im[(m + 64) % 128] * real'(sss_symbol(nid1, nid2, m));
        end
        metric += sum_re * sum_re + sum_im * sum_im;
      end
      total += metric;
      if ((nid1 != excluded) && (metric > best.metric)) begin
        best.nid1 = nid1;
        best.metric = metric;
      end
    end
    best.normalizer = total / 256.0;
    return best;
  endfunction

  // successive cancellation of a resolved member, in its own frame
  function automatic void model_cancel(input int nid1, input int nid2, input int delay);
    real y_re [128];
    real y_im [128];
    for (int k = 0; k < 128; k++) begin
      real angle;
      angle = 2.0 * PI * real'((k * delay) % 128) / 128.0;
      y_re[k] = bins_re[k] * $cos(angle) - bins_im[k] * $sin(angle);
      y_im[k] = bins_re[k] * $sin(angle) + bins_im[k] * $cos(angle);
    end
    for (int segment = 0; segment < 8; segment++) begin
      real sum_re;
      real sum_im;
      sum_re = 0.0;
      sum_im = 0.0;
      for (int m = 16 * segment; (m < 16 * segment + 16) && (m < 127); m++) begin
        sum_re += y_re[(m + 64) % 128] * real'(sss_symbol(nid1, nid2, m));
        sum_im += y_im[(m + 64) % 128] * real'(sss_symbol(nid1, nid2, m));
      end
      for (int m = 16 * segment; (m < 16 * segment + 16) && (m < 127); m++) begin
        y_re[(m + 64) % 128] -= sum_re / 16.0 * real'(sss_symbol(nid1, nid2, m));
        y_im[(m + 64) % 128] -= sum_im / 16.0 * real'(sss_symbol(nid1, nid2, m));
      end
    end
    for (int k = 0; k < 128; k++) begin
      real angle;
      angle = -2.0 * PI * real'((k * delay) % 128) / 128.0;
      bins_re[k] = y_re[k] * $cos(angle) - y_im[k] * $sin(angle);
      bins_im[k] = y_re[k] * $sin(angle) + y_im[k] * $cos(angle);
    end
  endfunction

  function automatic real pfloat_value(input logic [23:0] value);
    real magnitude;
    magnitude = real'(value[15:0]) * (2.0 ** (real'(value[22:16]) - 78.0));
    return value[23] ? -magnitude : magnitude;
  endfunction

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real pfloat_decibels(input real value);
    return 10.0 * $log10(value);
  endfunction

  // exact sum of two non-negative pfloats, rounded to nearest even
  function automatic logic [23:0] pfloat_add(input logic [23:0] a, input logic [23:0] b);
    real sum;
    real scaled;
    real low;
    int  exponent;
    longint significand;
    sum = pfloat_value(a) + pfloat_value(b);
    if (sum == 0.0) return 24'd0;
    exponent = 0;
    while (sum >= 2.0 ** real'(exponent - 62)) exponent++;
    while (sum < 2.0 ** real'(exponent - 63)) exponent--;
    scaled = sum / (2.0 ** real'(exponent - 78));
    significand = longint'($floor(scaled));
    low = scaled - real'(significand);
    if ((low > 0.5) || ((low == 0.5) && (significand[0] == 1'b1))) significand++;
    if (significand == 65536) begin
      significand = 32768;
      exponent++;
    end
    return {1'b0, 7'(exponent), 16'(significand)};
  endfunction

  // --------------------------------------------------------------------------
  // Scenario: captures, detections and expected cells
  // --------------------------------------------------------------------------

  typedef struct {
    int          nid2;
    int          hyp;
    int          index;
    bit          captured;
    int          truth_pci;
    logic [23:0] metric;
  } detection_t;

  typedef struct {
    int          deliver_index;
    detection_t  detections [$];
    int          capture_start;
    int          capture_hyp;
    int          deadline;
    bit          aborted;
    logic [23:0] threshold;
    string       name;
    int          ssb;
    int          drops;
    int          recorded;
  } window_t;

  typedef struct {
    int          pci;
    int          truth_pci;
    int          ssb;
    real         rsrp;
    bit          passes;
    int          capture;
    int          peak;
    int          deadline;
    string       name;
  } expected_t;

  window_t   windows [$];
  expected_t expected [$];
  int        capture_count = 0;

  function automatic int timer_of(input int index);
    return index % HALF_FRAME;
  endfunction

  // the model members of one capture, in descending PSS metric and then
  // arrival order, with exclusion and successive cancellation
  function automatic void expect_capture(input window_t window, input logic [23:0] threshold);
    int assigned [3] = '{-1, -1, -1};
    int order [$];
    model_capture(window.capture_start + SSS_OFFSET, window.capture_hyp);
    foreach (window.detections[member]) begin
      int place;
      if (!window.detections[member].captured) continue;
      place = order.size();
      foreach (order[index]) begin
        if ((place == order.size()) && (window.detections[member].metric[22:0] > window.detections[order[index]].metric[22:0])) begin
          place = index;
        end
      end
      order.insert(place, member);
    end
    foreach (order[position]) begin
      detection_t detection;
      search_t    result;
      expected_t  outcome;
      real        limit;
      int         member;
      member = order[position];
      detection = window.detections[member];
      result = model_search(detection.nid2, detection.index - window.capture_start, assigned[detection.nid2]);
      limit = pfloat_value(threshold) * result.normalizer;
      outcome.pci = 3 * result.nid1 + detection.nid2;
      outcome.truth_pci = detection.truth_pci;
      outcome.ssb = -1;
      for (int ssb = 0; ssb < 8; ssb++) begin
        if ((timer_of(detection.index) >= ssb_peak(ssb) - tolerance_at(detection.index))
            && (timer_of(detection.index) <= ssb_peak(ssb) + tolerance_at(detection.index))) outcome.ssb = ssb;
      end
      outcome.rsrp = result.metric * (2.0 ** -25.0);
      outcome.passes = result.metric > limit;
      outcome.capture = capture_count;
      outcome.peak = window.capture_start;
      outcome.deadline = window.deadline;
      outcome.name = $sformatf("%s member %0d", window.name, member);
      if ((result.metric > 0.99 * limit) && (result.metric < 1.01 * limit)) begin
        $display("NOTE %s is within 1%% of the threshold", outcome.name);
      end
      if (outcome.passes) begin
        assigned[detection.nid2] = result.nid1;
        expected.push_back(outcome);
        if (fault != 3) begin
          model_cancel(result.nid1, detection.nid2, detection.index - window.capture_start);
        end
      end
    end
    capture_count++;
  endfunction

  function automatic int cells_before(input int index);
    int count;
    count = 0;
    foreach (expected[entry]) count += (expected[entry].peak < index);
    return count;
  endfunction

  function automatic void model_window(input window_t window);
    bit any;
    any = 1'b0;
    foreach (window.detections[member]) any |= window.detections[member].captured;
    if (window.aborted) begin
      capture_count++;
    end else if (any) begin
      expect_capture(window, window.threshold);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample clock and history copy model
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_cycle == SLOT_CLOCKS - 1) begin
        slot_cycle <= 0;
        index_now  <= index_now + 1;
        decimated_index <= 16'(index_now + 1);
      end else begin
        slot_cycle <= slot_cycle + 1;
      end
    end
  end

  int copy_base = -1;
  int copy_beat = 0;
  int copy_count = 0;
  int copy_first = -1;
  int armed_start = -1;

  // beats in slot cycles 34 to 47, back to back, as the history controller
  always @(posedge clk) begin
    copy_valid <= 1'b0;
    copy_done  <= 1'b0;
    // history position p holds decimated index p + 1 (mod 256)
    if (copy_request) begin
      int back;
      back = (index_now - 1 - int'(copy_start_sample)) & 255;
      copy_base = index_now - back;
      copy_first = copy_base;
      copy_beat = 0;
      copy_count++;
      check(back >= 127, $sformatf("copy requested %0d samples after S, before S + 127 was written", back));
      check(armed_start == ((16 * copy_base - RSSI_ADVANCE) & 20'hFFFFF),
            $sformatf("RSSI start %0d for a copy at S = %0d", armed_start, copy_base));
    end else if ((copy_base >= 0) && (slot_cycle >= 33) && (slot_cycle <= 46)) begin
      for (int lane = 0; lane < 4; lane++) begin
        copy_data_i[lane] <= ((fault == 2) && (lane == 0)) ? 12'd0 : 12'(sample_i[copy_base + 4 * copy_beat + lane]);
        copy_data_q[lane] <= ((fault == 2) && (lane == 0)) ? 12'd0 : 12'(sample_q[copy_base + 4 * copy_beat + lane]);
      end
      if (index_now - (copy_base + 4 * copy_beat) > 255) begin
        check(1'b0, $sformatf("copy of sample %0d after it was overwritten", copy_base + 4 * copy_beat));
      end
      copy_valid <= 1'b1;
      if (copy_beat == 31) begin
        copy_done <= 1'b1;
        copy_base = -1;
      end
      copy_beat++;
    end
  end

  // --------------------------------------------------------------------------
  // RSSI model of input_power: a distinct value per arming
  // --------------------------------------------------------------------------

  int          rssi_count = 0;
  bit          rssi_pending = 1'b0;
  logic [23:0] rssi_values [$];

  function automatic logic [23:0] rssi_of(input int arming);
    return {1'b0, 7'(50 + arming), 16'h8000 | 16'(arming * 16'h0123)};
  endfunction

  always @(posedge clk) begin
    rssi_valid <= 1'b0;
    if (rssi_arm) begin
      armed_start = int'(rssi_start_strobe);
      rssi_count++;
      rssi_pending = 1'b1;
    end
    // strobe numbers wrap at 2^20 in the last half frame
    if (rssi_pending && ((20'(int'(strobe_count) - armed_start)) >= 20'd2048)
        && ((20'(int'(strobe_count) - armed_start)) < 20'h80000) && (slot_cycle == 5)) begin
      rssi_pending = 1'b0;
      rssi_valid <= 1'b1;
      rssi_power <= rssi_of(rssi_count);
      rssi_values.push_back(rssi_of(rssi_count));
    end
  end

  // --------------------------------------------------------------------------
  // Cell monitor and table model
  // --------------------------------------------------------------------------

  typedef struct {
    int          pci;
    int          ssb;
    int          count;
    logic [23:0] rsrp_sum;
    logic [23:0] rssi_sum;
  } entry_t;

  entry_t table_model [$];
  int     cells_seen = 0;

  function automatic void model_add(inout entry_t model [$], input int pci, input int ssb,
                                    input logic [23:0] rsrp, input logic [23:0] rssi);
    int found;
    found = -1;
    foreach (model[entry]) begin
      if ((model[entry].pci == pci) && (model[entry].ssb == ssb)) found = entry;
    end
    if (found < 0) begin
      entry_t entry;
      entry.pci = pci;
      entry.ssb = ssb;
      entry.count = 1;
      entry.rsrp_sum = rsrp;
      entry.rssi_sum = rssi;
      model.push_back(entry);
    end else begin
      model[found].count++;
      model[found].rsrp_sum = pfloat_add(model[found].rsrp_sum, rsrp);
      model[found].rssi_sum = pfloat_add(model[found].rssi_sum, rssi);
    end
  endfunction

  always @(posedge clk) begin
    if (cell_valid) begin
      expected_t want;
      if (cells_seen >= expected.size()) begin
        check(1'b0, $sformatf("unexpected cell PCI %0d", cell_pci));
      end else begin
        want = expected[cells_seen];
        check(int'(cell_pci) == want.pci,
              $sformatf("%s: PCI %0d, model %0d", want.name, cell_pci, want.pci));
        check((want.truth_pci < 0) || (int'(cell_pci) == want.truth_pci),
              $sformatf("%s: PCI %0d, transmitted %0d", want.name, cell_pci, want.truth_pci));
        check(int'(cell_ssb_index) == want.ssb,
              $sformatf("%s: SSB index %0d, expected %0d", want.name, cell_ssb_index, want.ssb));
        check(absolute(pfloat_decibels(pfloat_value(cell_rsrp)) - pfloat_decibels(want.rsrp)) <= RSRP_TOLERANCE_DB,
              $sformatf("%s: RSRP %.3f dB, model %.3f dB", want.name,
                        pfloat_decibels(pfloat_value(cell_rsrp)), pfloat_decibels(want.rsrp)));
        check((want.capture < rssi_values.size()) && (cell_rssi == rssi_values[want.capture]),
              $sformatf("%s: RSSI %06h", want.name, cell_rssi));
        // the capture must be free before the next SSB's PSS can arrive
        check(index_now - want.peak < want.deadline,
              $sformatf("%s: result %0d samples after the PSS peak", want.name, index_now - want.peak));
        $display("cell %-22s PCI %4d SSB %0d RSRP %8.3f dB (model %8.3f dB), %0d samples after the peak",
                 want.name, cell_pci, cell_ssb_index, pfloat_decibels(pfloat_value(cell_rsrp)),
                 pfloat_decibels(want.rsrp), index_now - want.peak);
      end
      cells_seen++;
      model_add(table_model, int'(cell_pci), int'(cell_ssb_index), cell_rsrp, cell_rssi);
    end
  end

  // --------------------------------------------------------------------------
  // Report port: credits returned after a varying delay
  // --------------------------------------------------------------------------

  logic [31:0] words [$];
  int          outstanding = 0;
  int          credit_delay [$];

  always @(posedge clk) begin
    rpt_credit <= 1'b0;
    if (rpt_valid) begin
      words.push_back(rpt_data);
      outstanding++;
      credit_delay.push_back(1 + (words.size() * 7) % 23);
    end
    if (rpt_valid) begin
      check(outstanding <= REPORT_CREDITS, "more report words than credits");
    end
    foreach (credit_delay[index]) credit_delay[index]--;
    if ((credit_delay.size() != 0) && (credit_delay[0] <= 0)) begin
      void'(credit_delay.pop_front());
      rpt_credit <= 1'b1;
      outstanding--;
    end
  end

  // expected drain of one burst: cells in first-seen order, SSB ascending
  function automatic void drain_words(input entry_t model [$], input int sequence_number, input int drops,
                                      output int words_expected [$], output int heads);
    int pcis [$];
    foreach (model[entry]) begin
      bit seen;
      seen = 1'b0;
      foreach (pcis[index]) if (pcis[index] == model[entry].pci) seen = 1'b1;
      if (!seen) pcis.push_back(model[entry].pci);
    end
    heads = 0;
    foreach (pcis[index]) begin
      for (int ssb = 0; ssb < 8; ssb++) begin
        foreach (model[entry]) begin
          if ((model[entry].pci == pcis[index]) && (model[entry].ssb == ssb)) begin
            words_expected.push_back({REPORT_HEAD, 2'b00, 10'(pcis[index]), 3'(ssb), 14'(model[entry].count)});
            words_expected.push_back({REPORT_RSRP, 5'd0, model[entry].rsrp_sum});
            words_expected.push_back({REPORT_RSSI, 5'd0, model[entry].rssi_sum});
            heads++;
          end
        end
      end
    end
    words_expected.push_back({REPORT_SUMMARY, 2'b00, 12'(sequence_number), 7'(heads), 8'(drops)});
  endfunction

  task automatic check_drain(input int sequence_number, input int drops, input string name);
    int words_expected [$];
    int heads;
    drain_words(table_model, sequence_number, drops, words_expected, heads);
    check(words.size() == words_expected.size(),
          $sformatf("%s: %0d report words, expected %0d", name, words.size(), words_expected.size()));
    foreach (words_expected[index]) begin
      if (index < words.size()) begin
        check(words[index] == 32'(words_expected[index]),
              $sformatf("%s: word %0d is %08h, expected %08h", name, index, words[index], words_expected[index]));
      end
    end
    $display("drain %-8s %0d words, %0d cell heads", name, words.size(), heads);
    words.delete();
    table_model.delete();
  endtask

  // --------------------------------------------------------------------------
  // Detection driver
  // --------------------------------------------------------------------------

  task automatic wait_index(input int index);
    while (index_now < index) @(posedge clk);
  endtask

  // The detector keeps no time while it is idle, so the idle part of a
  // burst can be skipped.
  task automatic skip_to(input int index);
    if (index_now >= index) return;
    while (slot_cycle != SLOT_CLOCKS / 2) @(posedge clk);
    index_now <= index;
    decimated_index <= 16'(index);
    @(posedge clk);
  endtask

  // A window lists its detections as the PSS detector sends them, NID2
  // ascending and the strongest peak of a NID2 ahead of its runner-up.
  function automatic bit second_of(input window_t window, input int member);
    for (int earlier = 0; earlier < member; earlier++) begin
      if (window.detections[earlier].nid2 == window.detections[member].nid2) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic send_window(input window_t window);
    wait_index(window.deliver_index);
    @(posedge clk);
    foreach (window.detections[member]) begin
      detect_valid <= 1'b1;
      detect_nid2  <= 2'(window.detections[member].nid2);
      detect_second <= second_of(window, member);
      detect_hyp   <= 3'(window.detections[member].hyp);
      detect_index <= 16'(window.detections[member].index);
      detect_timer <= 14'(timer_of(window.detections[member].index));
      detect_metric <= window.detections[member].metric;
      detect_last  <= (member == window.detections.size() - 1);
      @(posedge clk);
    end
    detect_valid <= 1'b0;
    detect_last  <= 1'b0;
  endtask

  function automatic detection_t detection(input int nid2, input int hyp, input int index, input bit captured,
                                           input int truth_pci);
    detection_t value;
    value.truth_pci = truth_pci;
    value.nid2 = nid2;
    value.hyp = hyp;
    value.index = index;
    value.captured = captured;
    value.metric = 24'd0;
    return value;
  endfunction

  function automatic window_t window_of(input string name, input int deliver_index, input int capture_start,
                                        input int capture_hyp);
    window_t value;
    value.name = name;
    value.deliver_index = deliver_index;
    value.capture_start = capture_start;
    value.capture_hyp = capture_hyp;
    value.deadline = 822;
    value.aborted = 1'b0;
    value.threshold = THRESHOLD_LOW;
    value.ssb = -1;
    value.drops = 0;
    value.recorded = -1;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  localparam real STRONG = 300.0;
  localparam real WEAK   = 300.0 / 3.1623;
  localparam real HYP    = 7500.0;

  // hypotheses that exist at this NUM_HYP; with one hypothesis the upper
  // cell sits at the +3.75 kHz midpoint instead of a second centre
  localparam int CENTRE_HYP = (NUM_HYP - 1) / 2;
  localparam int TOP_HYP    = NUM_HYP - 1;

  function automatic real hyp_frequency(input int hyp);
    return (real'(hyp) - real'(NUM_HYP - 1) / 2.0) * HYP;
  endfunction

  int drops_expected [3] = '{0, 0, 0};

  // pre-emption: a group with the larger turn abandons a capture held by a
  // group with a smaller one. Per SSB, the cell B, the cell A whose capture
  // it abandons, and a decoy C that is served one burst before, so that B's
  // turn after C exceeds A's.
  // Measured from A's peak, A's capture copies at 275 to 284, runs its FFT
  // at 284 to 361 and its search at 361 to 451, and B's group closes a few
  // clocks after its delivery.
  localparam int PREEMPT_CASES = 4;
  localparam string PREEMPT_PHASE [PREEMPT_CASES] = '{"wait", "copy", "FFT", "search"};
  localparam int PREEMPT_A [PREEMPT_CASES]       = '{0, -100, -110, -126};
  localparam int PREEMPT_B [PREEMPT_CASES]       = '{96, 115, 110, 126};
  localparam int PREEMPT_DELIVER [PREEMPT_CASES] = '{64, 64, 100, 124};
  localparam int PREEMPT_A_PCI [PREEMPT_CASES]   = '{38, 430, 611, 805};
  localparam int PREEMPT_B_PCI [PREEMPT_CASES]   = '{231, 157, 72, 946};
  localparam int PREEMPT_C_PCI [PREEMPT_CASES]   = '{-1, 520, 293, 1000};

  window_t preempt_windows [$];
  int      preempt_drops [3] = '{0, 0, 0};

  // Timings that collide in every burst: N timings 9 samples apart at SSB
  // 3, one window per burst for 2 N bursts from a restart. Detections come
  // in NID2 order, two to a NID2 when N > 3. The captures rotate in
  // detection order, and each burst drops the other N - 1.
  localparam int TURN_CASES   = 2;
  localparam int TURN_SPACING = 9;
  localparam int TURN_COUNT [TURN_CASES] = '{3, 6};
  localparam int TURN_FIRST [TURN_CASES] = '{8, 14};
  localparam int TURN_PCI [TURN_CASES][6] = '{'{165, 31, 236, 0, 0, 0}, '{165, 12, 31, 421, 236, 578}};

  window_t turn_windows [TURN_CASES][$];

  // Timings that collide in every burst at several SSB indices, 8 samples
  // apart so that none share a capture, each scene from a restart. A window
  // brings its detections in NID2 order, as the PSS detector sends them, and
  // a NID2 carries two only in a window of six, the earlier timing first.
  // Since a window holds at most six detections, nine timings at one index
  // come in two peak windows of 48 samples, six and then three.
  localparam int    COLLIDE_SCENES  = 3;
  localparam int    COLLIDE_SPACING = 8;
  localparam int    COLLIDE_WINDOW  = 48;
  localparam string COLLIDE_NAME [COLLIDE_SCENES]   = '{"pairs", "triples", "nine"};
  localparam int    COLLIDE_FIRST [COLLIDE_SCENES]  = '{26, 30, 36};
  localparam int    COLLIDE_BURSTS [COLLIDE_SCENES] = '{4, 6, 18};
  localparam int    COLLIDE_COUNT [COLLIDE_SCENES]  = '{2, 3, 9};
  localparam int    COLLIDE_SPLIT [COLLIDE_SCENES]  = '{2, 3, 6};
  localparam int    COLLIDE_SETS [COLLIDE_SCENES]   = '{8, 4, 1};
  localparam int    COLLIDE_SSB [COLLIDE_SCENES][8] = '{'{0, 1, 2, 3, 4, 5, 6, 7},
                                                       '{1, 2, 5, 6, 0, 0, 0, 0},
                                                       '{4, 0, 0, 0, 0, 0, 0, 0}};

  // arrival order of the timings at each SSB index
  localparam string COLLIDE_ORDER [COLLIDE_SCENES][8] = '{'{"01", "10", "10", "01", "01", "10", "10", "01"},
                                                         '{"012", "210", "201", "120", "", "", "", ""},
                                                         '{"130425786", "", "", "", "", "", "", ""}};

  window_t collide_windows [$];

  function automatic int arrival(input int scene, input int set, input int place);
    string order;
    order = COLLIDE_ORDER[scene][set];
    return int'(order.getc(place)) - int'("0");
  endfunction

  // NID2 from the place in the window, NID1 distinct over all scenes
  function automatic int collide_pci(input int scene, input int set, input int timing);
    int place;
    int size;
    place = 0;
    for (int position = 0; position < COLLIDE_COUNT[scene]; position++) begin
      if (arrival(scene, set, position) == timing) place = position;
    end
    size = COLLIDE_SPLIT[scene];
    if (place >= COLLIDE_SPLIT[scene]) begin
      place -= COLLIDE_SPLIT[scene];
      size = COLLIDE_COUNT[scene] - COLLIDE_SPLIT[scene];
    end
    return 3 * ((11 + 37 * (72 * scene + 9 * set + timing)) % 336) + (NUM_NID2 * place) / size;
  endfunction

  // Three timings at one SSB index in every burst: the first to arrive
  // (NID2 0) at T, the others at T - a and T + b with a + b > 4, so that
  // only one of them can share T's capture. One window per burst for 6
  // bursts, each scene from a restart, NID2 1 before T and NID2 2 after it
  // in the first scene of each pair and the other way round in the second.
  localparam int BESIDE_PAIRS  = 9;
  localparam int BESIDE_SCENES = 2 * BESIDE_PAIRS;
  localparam int BESIDE_BURSTS = 6;
  localparam int BESIDE_FIRST  = 54;
  localparam int BESIDE_BEFORE [BESIDE_PAIRS] = '{2, 2, 3, 3, 3, 4, 4, 4, 4};
  localparam int BESIDE_AFTER [BESIDE_PAIRS]  = '{3, 4, 2, 3, 4, 1, 2, 3, 4};

  window_t beside_windows [$];

  // timing order: T - a, T, T + b
  function automatic int beside_nid2(input int scene, input int timing);
    if (timing == 1) return 0;
    return ((timing == 0) == (scene % 2 == 0)) ? 1 : 2;
  endfunction

  function automatic int beside_offset(input int scene, input int timing);
    if (timing == 0) return -BESIDE_BEFORE[scene / 2];
    return (timing == 1) ? 0 : BESIDE_AFTER[scene / 2];
  endfunction

  function automatic string beside_name(input int scene);
    return $sformatf("beside -%0d NID2 %0d +%0d NID2 %0d", BESIDE_BEFORE[scene / 2], beside_nid2(scene, 0),
                     BESIDE_AFTER[scene / 2], beside_nid2(scene, 2));
  endfunction

  // NID1 distinct over the scenes
  function automatic int beside_pci(input int scene, input int timing);
    return 3 * ((29 + 41 * (3 * scene + timing)) % 336) + beside_nid2(scene, timing);
  endfunction

  // Four timings T1 < T2 < T3 < T4 at one SSB index in every burst: T2 can
  // share a capture with T1 or with T3 but T1 and T3 cannot share one, and
  // T4 stands alone after T3. Two of the four have one NID2, the weaker
  // 0.5 dB down and sent second. Sixteen timings at SSB indices 0 to 3 with
  // NID2 2, 0, 1, 0, T4 the weaker; then the same timings with other NID2
  // or with T2 the weaker. One window per burst for 8 bursts, each scene
  // from a restart.
  localparam int CHAIN_TIMINGS  = 16;
  localparam int CHAIN_SCENES   = 2 * CHAIN_TIMINGS;
  localparam int CHAIN_BURSTS   = 8;
  localparam int CHAIN_FIRST    = BESIDE_FIRST + BESIDE_BURSTS * BESIDE_SCENES;
  localparam int CHAIN_SECOND [CHAIN_TIMINGS] = '{2, 3, 3, 4, 2, 4, 3, 4, 4, 2, 4, 3, 3, 2, 4, 3};
  localparam int CHAIN_THIRD [CHAIN_TIMINGS]  = '{3, 3, 2, 2, 4, 1, 4, 3, 4, 3, 1, 2, 3, 4, 4, 4};
  localparam int CHAIN_FOURTH [CHAIN_TIMINGS] = '{5, 12, 6, 10, 7, 8, 9, 11, 12, 8, 5, 12, 6, 10, 5, 7};
  localparam int CHAIN_VARIANTS = 5;
  localparam int CHAIN_NID2 [CHAIN_VARIANTS][4] = '{'{2, 0, 1, 0}, '{0, 1, 2, 0}, '{1, 2, 0, 0}, '{2, 0, 1, 0},
                                                    '{1, 0, 0, 2}};
  localparam int CHAIN_WEAKER [CHAIN_VARIANTS]  = '{3, 3, 3, 1, 2};

  // scenes 1 and 3 take the PCIs, SSB indices and timers of two known
  // cases of four colliding cells
  localparam int CHAIN_CASE_PCI [2][4] = '{'{944, 39, 298, 309}, '{917, 888, 871, 864}};

  localparam real         CHAIN_WEAKER_AMPLITUDE = STRONG / 1.0593;
  localparam logic [23:0] CHAIN_METRIC           = 24'h4A8000;
  localparam logic [23:0] CHAIN_WEAKER_METRIC    = 24'h49E429;

  window_t chain_windows [$];

  function automatic int chain_variant(input int scene);
    return (scene < CHAIN_TIMINGS) ? 0 : 1 + (scene / 4) % 4;
  endfunction

  function automatic int chain_offset(input int scene, input int timing);
    int set;
    set = scene % CHAIN_TIMINGS;
    case (timing)
      0:       return 0;
      1:       return CHAIN_SECOND[set];
      2:       return CHAIN_SECOND[set] + CHAIN_THIRD[set];
      default: return CHAIN_SECOND[set] + CHAIN_THIRD[set] + CHAIN_FOURTH[set];
    endcase
  endfunction

  function automatic int chain_nid2(input int scene, input int timing);
    return CHAIN_NID2[chain_variant(scene)][timing];
  endfunction

  function automatic bit chain_weaker(input int scene, input int timing);
    return timing == CHAIN_WEAKER[chain_variant(scene)];
  endfunction

  function automatic string chain_name(input int scene);
    return $sformatf("chain 0 %0d %0d %0d NID2 %0d%0d%0d%0d weaker T%0d", chain_offset(scene, 1),
                     chain_offset(scene, 2), chain_offset(scene, 3), chain_nid2(scene, 0), chain_nid2(scene, 1),
                     chain_nid2(scene, 2), chain_nid2(scene, 3), CHAIN_WEAKER[chain_variant(scene)] + 1);
  endfunction

  // NID1 distinct over the scenes but for the two known cases
  function automatic int chain_pci(input int scene, input int timing);
    if (scene == 1) return CHAIN_CASE_PCI[0][timing];
    if (scene == 3) return CHAIN_CASE_PCI[1][timing];
    return 3 * ((31 + 53 * (4 * scene + timing)) % 336) + chain_nid2(scene, timing);
  endfunction

  // served latest timing, limit, hypothesis and member peaks per SSB index,
  // timer -1 when none; a peak's bit is 2 NID2 + second
  int         rule_served_timer [8];
  int         rule_served_limit [8];
  int         rule_served_hyp [8];
  logic [5:0] rule_served_peaks [8];

  // turn 0 only for a peak of the served group near every served timing
  function automatic int rule_turn(input int ssb, input int index, input int hyp, input int peak);
    int distance;
    if (rule_served_timer[ssb] < 0) return 0;
    distance = (timer_of(index) - rule_served_timer[ssb]) & 32'h3FFF;
    if ((hyp == rule_served_hyp[ssb]) && rule_served_peaks[ssb][peak]
        && ((distance <= rule_served_limit[ssb]) || (distance >= 32'h3FFC))) return 0;
    return ((8 * rule_served_timer[ssb] + rule_served_hyp[ssb]) - (8 * timer_of(index) + hyp)) & 32'h1FFFF;
  endfunction

  typedef struct {
    int         part;
    int         members [2 * NUM_NID2];
    int         count;
    int         anchor;
    int         hyp;
    int         low;
    int         high;
    int         largest_turn;
    logic [5:0] peaks;
  } rule_group_t;

  function automatic rule_group_t rule_open(input int part, input int member, input detection_t detection,
                                            input int turn, input int peak);
    rule_group_t group;
    group.peaks = 6'(1) << peak;
    group.part = part;
    group.members[0] = member;
    group.count = 1;
    group.anchor = detection.index;
    group.hyp = detection.hyp;
    group.low = detection.index;
    group.high = detection.index;
    group.largest_turn = turn;
    return group;
  endfunction

  function automatic bit rule_fits(input rule_group_t group, input detection_t detection);
    int low;
    int high;
    low = (detection.index < group.low) ? detection.index : group.low;
    high = (detection.index > group.high) ? detection.index : group.high;
    return (detection.hyp == group.hyp) && (high - low <= 4) && (group.count < 2 * NUM_NID2);
  endfunction

  // The windows of one SSB index in one burst under the intake's rule: the
  // members captured, the capture start, and the drops and last record of
  // each window. The scenes are timed so that the first window finds the
  // capture free and its RSSI in, and a later one comes while the capture
  // waits for its copy and its RSSI.
  function automatic void rule_windows(inout window_t list [$], input int ssb);
    rule_group_t capture;
    bit          busy;
    busy = 1'b0;
    foreach (list[part]) begin
      rule_group_t group;
      bit          gathering;
      gathering = 1'b0;
      list[part].ssb = ssb;
      foreach (list[part].detections[member]) begin
        detection_t detection;
        int         turn;
        int         peak;
        detection = list[part].detections[member];
        peak = 2 * detection.nid2 + int'(second_of(list[part], member));
        turn = rule_turn(ssb, detection.index, detection.hyp, peak);
        if (!gathering && (!busy || (turn > capture.largest_turn))) begin
          gathering = 1'b1;
          group = rule_open(part, member, detection, turn, peak);
        end else if (gathering && rule_fits(group, detection)) begin
          group.members[group.count] = member;
          group.count++;
          group.peaks[peak] = 1'b1;
          if (detection.index < group.low) group.low = detection.index;
          if (detection.index > group.high) group.high = detection.index;
          if (turn > group.largest_turn) group.largest_turn = turn;
        end else if (gathering && (turn > group.largest_turn)) begin
          list[part].drops += group.count;
          list[part].recorded = group.anchor;
          group = rule_open(part, member, detection, turn, peak);
        end else begin
          list[part].drops++;
          list[part].recorded = detection.index;
        end
      end

      // the closed group abandons a waiting capture of lower priority
      if (gathering) begin
        if (busy) begin
          list[part].drops += capture.count;
          list[part].recorded = capture.anchor;
        end
        busy = 1'b1;
        capture = group;
      end
    end

    if (busy) begin
      for (int place = 0; place < capture.count; place++) begin
        list[capture.part].detections[capture.members[place]].captured = 1'b1;
      end
      list[capture.part].capture_start = capture.low;
      list[capture.part].capture_hyp = capture.hyp;
      rule_served_timer[ssb] = timer_of(capture.high);
      rule_served_limit[ssb] = 4 - (capture.high - capture.low);
      rule_served_hyp[ssb] = capture.hyp;
      rule_served_peaks[ssb] = capture.peaks;
    end
  endfunction

  initial begin
    int frame [4];
    int next;
    window_t window;
    real     centre_hz;
    real     midpoint_hz;
    real     upper_hz;
    real     lower_hz;
    void'($value$plusargs("fault=%d", fault));
    centre_hz   = hyp_frequency(CENTRE_HYP);
    midpoint_hz = hyp_frequency(TOP_HYP) - 0.5 * HYP;
    upper_hz    = (NUM_HYP > 1) ? hyp_frequency(TOP_HYP) : 0.5 * HYP;
    lower_hz    = hyp_frequency(0);
    make_sequences();
    for (int index = 0; index < RECORD_LENGTH; index++) begin
      signal_re[index] = 0.0;
      signal_im[index] = 0.0;
    end
    frame[0] = HALF_FRAME;
    frame[1] = 2 * HALF_FRAME;
    frame[2] = 3 * HALF_FRAME;
    frame[3] = 4 * HALF_FRAME;

    // half frame 1 (burst 0)
    add_cell(frame[0] + ssb_peak(0), STRONG, centre_hz, 17, 0);
    add_cell(frame[0] + ssb_peak(1), STRONG, midpoint_hz, 250, 1);
    add_cell(frame[0] + ssb_peak(2), STRONG, centre_hz, 100, 2);
    add_cell(frame[0] + ssb_peak(2) + 3, WEAK, centre_hz, 201, 2);
    add_cell(frame[0] + ssb_peak(3), STRONG, centre_hz, 5, 0);
    add_cell(frame[0] + ssb_peak(3) + 2, 0.5 * STRONG, centre_hz, 330, 1);
    add_cell(frame[0] + ssb_peak(4), STRONG, upper_hz, 77, 1);
    add_cell(frame[0] + ssb_peak(5), STRONG, lower_hz, 300, 2);
    add_cell(frame[0] + ssb_peak(6) - 2, STRONG, centre_hz, 40, 0);
    add_cell(frame[0] + ssb_peak(6) + 4, STRONG, centre_hz, 41, 1);

    // half frame 2: a strong cell under the largest threshold
    add_cell(frame[1] + ssb_peak(3), STRONG, centre_hz, 5, 0);

    // half frame 2: two NID2 sharing a capture 10, 6 and 3 dB apart; the
    // weaker cell needs the stronger one cancelled
    add_cell(frame[1] + ssb_peak(1), STRONG, centre_hz, 158, 1);
    add_cell(frame[1] + ssb_peak(1) + 2, STRONG / 3.1623, centre_hz, 171, 0);
    add_cell(frame[1] + ssb_peak(2), STRONG, centre_hz, 11, 0);
    add_cell(frame[1] + ssb_peak(2) + 2, STRONG / 1.9953, centre_hz, 48, 1);
    add_cell(frame[1] + ssb_peak(4), STRONG, centre_hz, 83, 1);
    add_cell(frame[1] + ssb_peak(4) + 2, STRONG / 1.4125, centre_hz, 104, 0);

    // half frames 2 and 3 (burst 1): repeated cell, collision with a served timing
    for (int repeat_frame = 1; repeat_frame < 3; repeat_frame++) begin
      add_cell(frame[repeat_frame] + ssb_peak(0), STRONG, centre_hz, 17, 0);
      add_cell(frame[repeat_frame] + ssb_peak(6) - 2, STRONG, centre_hz, 40, 0);
      add_cell(frame[repeat_frame] + ssb_peak(6) + 4, STRONG, centre_hz, 41, 1);
    end
    // six cells sharing one capture: three sectors and a weaker echo of each,
    // then a cell at the next SSB
    add_cell(frame[2] + ssb_peak(2), STRONG, centre_hz, 10, 0);
    add_cell(frame[2] + ssb_peak(2) + 2, 0.5 * STRONG, centre_hz, 200, 0);
    add_cell(frame[2] + ssb_peak(2), 0.8 * STRONG, centre_hz, 60, 1);
    add_cell(frame[2] + ssb_peak(2) + 2, 0.4 * STRONG, centre_hz, 260, 1);
    add_cell(frame[2] + ssb_peak(2), 0.7 * STRONG, centre_hz, 110, 2);
    add_cell(frame[2] + ssb_peak(2) + 2, 0.35 * STRONG, centre_hz, 310, 2);
    add_cell(frame[2] + ssb_peak(3), STRONG, upper_hz, 77, 1);

    // half frames 2 and 3: the same timing at the lowest and highest
    // hypotheses, so the record must carry the hypothesis to alternate; the
    // PCIs are already in the table, which holds 16 cells in this burst
    if (NUM_HYP > 1) begin
      for (int repeat_frame = 1; repeat_frame < 3; repeat_frame++) begin
        add_cell(frame[repeat_frame] + ssb_peak(7), STRONG, lower_hz, 17, 0);
        add_cell(frame[repeat_frame] + ssb_peak(7) + 2, STRONG, hyp_frequency(TOP_HYP), 41, 1);
      end
    end

    // restart: one capture cut by enable_start, one after it
    add_cell(frame[3] + ssb_peak(0), STRONG, centre_hz, 17, 0);
    add_cell(frame[3] + ssb_peak(1), STRONG, centre_hz, 250, 1);

    // half frames 5 to 7 (bursts 1 to 3 after the restart): pre-emption in
    // each capture phase; at SSB 0, cells 96 samples apart alternate
    for (int burst = 0; burst < 3; burst++) begin
      int base;
      base = WIDE_START + burst * HALF_FRAME;
      for (int case_index = 0; case_index < PREEMPT_CASES; case_index++) begin
        int peak;
        detection_t b_detection;
        if ((burst == 2) && (case_index != 0)) continue;
        peak = base + ssb_peak(case_index);
        b_detection = detection(PREEMPT_B_PCI[case_index] % 3, CENTRE_HYP, peak + PREEMPT_B[case_index],
                                (burst == 1), PREEMPT_B_PCI[case_index]);
        add_cell(peak + PREEMPT_B[case_index], STRONG, centre_hz, PREEMPT_B_PCI[case_index] / 3,
                 PREEMPT_B_PCI[case_index] % 3);
        if ((case_index == 0) || (burst == 1)) begin
          int a_peak;
          a_peak = peak + PREEMPT_A[case_index];
          add_cell(a_peak, STRONG, centre_hz, PREEMPT_A_PCI[case_index] / 3, PREEMPT_A_PCI[case_index] % 3);
          window = window_of($sformatf("A %s %0d", PREEMPT_PHASE[case_index], burst), a_peak + 64, a_peak,
                             CENTRE_HYP);
          // abandoned before its RSSI came in at SSB 0, after it elsewhere
          window.aborted = (burst == 1) && (case_index != 0);
          window.detections.push_back(detection(PREEMPT_A_PCI[case_index] % 3, CENTRE_HYP, a_peak,
                                                (burst != 1), PREEMPT_A_PCI[case_index]));
          preempt_windows.push_back(window);
          if (burst == 1) preempt_drops[burst]++;
        end else begin
          int c_peak;
          c_peak = peak + PREEMPT_B[case_index] - 96;
          add_cell(c_peak, STRONG, centre_hz, PREEMPT_C_PCI[case_index] / 3, PREEMPT_C_PCI[case_index] % 3);
          window = window_of($sformatf("C %s %0d", PREEMPT_PHASE[case_index], burst), c_peak + 64, c_peak,
                             CENTRE_HYP);
          window.detections.push_back(detection(PREEMPT_C_PCI[case_index] % 3, CENTRE_HYP, c_peak, 1'b1,
                                                PREEMPT_C_PCI[case_index]));
          preempt_windows.push_back(window);
        end
        window = window_of($sformatf("B %s %0d", PREEMPT_PHASE[case_index], burst),
                           peak + PREEMPT_B[case_index] + ((burst == 1) ? PREEMPT_DELIVER[case_index] : 64),
                           peak + PREEMPT_B[case_index], CENTRE_HYP);
        window.detections.push_back(b_detection);
        preempt_windows.push_back(window);
        if (burst != 1) preempt_drops[burst]++;
      end
    end
    for (int turn_case = 0; turn_case < TURN_CASES; turn_case++) begin
      int count;
      count = TURN_COUNT[turn_case];
      for (int burst = 0; burst < 2 * count; burst++) begin
        int peak;
        peak = (TURN_FIRST[turn_case] + burst) * HALF_FRAME + ssb_peak(3);
        window = window_of($sformatf("turn %0d/%0d", count, burst), peak + (count - 1) * TURN_SPACING + 64,
                           peak + TURN_SPACING * (burst % count), CENTRE_HYP);
        for (int timing = 0; timing < count; timing++) begin
          int pci;
          pci = TURN_PCI[turn_case][timing];
          add_cell(peak + TURN_SPACING * timing, STRONG, centre_hz, pci / 3, pci % 3);
          window.detections.push_back(detection(pci % 3, CENTRE_HYP, peak + TURN_SPACING * timing,
                                                timing == burst % count, pci));
        end
        turn_windows[turn_case].push_back(window);
      end
    end
    for (int scene = 0; scene < COLLIDE_SCENES; scene++) begin
      int count;
      int split;
      count = COLLIDE_COUNT[scene];
      split = COLLIDE_SPLIT[scene];
      foreach (rule_served_timer[ssb]) rule_served_timer[ssb] = -1;
      for (int burst = 0; burst < COLLIDE_BURSTS[scene]; burst++) begin
        for (int set = 0; set < COLLIDE_SETS[scene]; set++) begin
          int      ssb;
          int      peak;
          window_t list [$];
          ssb = COLLIDE_SSB[scene][set];
          peak = (COLLIDE_FIRST[scene] + burst) * HALF_FRAME + ssb_peak(ssb);
          list.delete();
          for (int timing = 0; timing < count; timing++) begin
            int pci;
            pci = collide_pci(scene, set, timing);
            add_cell(peak + COLLIDE_SPACING * timing, STRONG, centre_hz, pci / 3, pci % 3);
          end
          for (int part = 0; part * split < count; part++) begin
            int earliest;
            window = window_of($sformatf("%s %0d SSB %0d%s", COLLIDE_NAME[scene], burst, ssb,
                                         (part == 0) ? "" : " second"), 0, 0, CENTRE_HYP);
            earliest = -1;
            for (int place = part * split; (place < part * split + split) && (place < count); place++) begin
              int index;
              int pci;
              index = peak + COLLIDE_SPACING * arrival(scene, set, place);
              pci = collide_pci(scene, set, arrival(scene, set, place));
              window.detections.push_back(detection(pci % 3, CENTRE_HYP, index, 1'b0, pci));
              if ((earliest < 0) || (index < earliest)) earliest = index;
            end
            // emitted just after the peak window ends
            window.deliver_index = earliest + COLLIDE_WINDOW + 2;
            list.push_back(window);
          end
          rule_windows(list, ssb);
          foreach (list[part]) collide_windows.push_back(list[part]);
        end
      end
    end
    for (int scene = 0; scene < BESIDE_SCENES; scene++) begin
      int ssb;
      // SSB indices in turn
      ssb = scene % 8;
      foreach (rule_served_timer[index]) rule_served_timer[index] = -1;
      for (int burst = 0; burst < BESIDE_BURSTS; burst++) begin
        int      peak;
        window_t list [$];
        peak = (BESIDE_FIRST + BESIDE_BURSTS * scene + burst) * HALF_FRAME + ssb_peak(ssb);
        // emitted just after the peak window ends
        window = window_of($sformatf("%s, %0d", beside_name(scene), burst),
                           peak - BESIDE_BEFORE[scene / 2] + COLLIDE_WINDOW + 2, 0, CENTRE_HYP);
        for (int timing = 0; timing < 3; timing++) begin
          int pci;
          pci = beside_pci(scene, timing);
          add_cell(peak + beside_offset(scene, timing), STRONG, centre_hz, pci / 3, pci % 3);
        end

        // NID2 in ascending order
        for (int nid2 = 0; nid2 < 3; nid2++) begin
          for (int timing = 0; timing < 3; timing++) begin
            if (beside_nid2(scene, timing) == nid2) begin
              window.detections.push_back(detection(nid2, CENTRE_HYP, peak + beside_offset(scene, timing), 1'b0,
                                                    beside_pci(scene, timing)));
            end
          end
        end
        list.delete();
        list.push_back(window);
        rule_windows(list, ssb);
        beside_windows.push_back(list[0]);
      end
    end
    for (int scene = 0; scene < CHAIN_SCENES; scene++) begin
      int ssb;
      ssb = scene % 4;
      foreach (rule_served_timer[index]) rule_served_timer[index] = -1;
      for (int burst = 0; burst < CHAIN_BURSTS; burst++) begin
        int      peak;
        window_t list [$];
        peak = (CHAIN_FIRST + CHAIN_BURSTS * scene + burst) * HALF_FRAME + ssb_peak(ssb);
        window = window_of($sformatf("%s, %0d", chain_name(scene), burst), peak + COLLIDE_WINDOW + 2, 0,
                           CENTRE_HYP);
        for (int timing = 0; timing < 4; timing++) begin
          int pci;
          pci = chain_pci(scene, timing);
          add_cell(peak + chain_offset(scene, timing), chain_weaker(scene, timing) ? CHAIN_WEAKER_AMPLITUDE : STRONG,
                   centre_hz, pci / 3, pci % 3);
        end

        // NID2 in ascending order, the stronger of a NID2 first
        for (int nid2 = 0; nid2 < 3; nid2++) begin
          for (int rank = 0; rank < 2; rank++) begin
            for (int timing = 0; timing < 4; timing++) begin
              if ((chain_nid2(scene, timing) == nid2) && (chain_weaker(scene, timing) == (rank == 1))) begin
                detection_t entry;
                entry = detection(nid2, CENTRE_HYP, peak + chain_offset(scene, timing), 1'b0,
                                  chain_pci(scene, timing));
                entry.metric = chain_weaker(scene, timing) ? CHAIN_WEAKER_METRIC : CHAIN_METRIC;
                window.detections.push_back(entry);
              end
            end
          end
        end
        list.delete();
        list.push_back(window);
        rule_windows(list, ssb);
        chain_windows.push_back(list[0]);
      end
    end
    quantize(8.0);

    // windows of half frame 1
    window = window_of("centre", frame[0] + ssb_peak(0) + 64, frame[0] + ssb_peak(0), CENTRE_HYP);
    window.threshold = PFLOAT_ZERO;
    window.detections.push_back(detection(fault == 1 ? 1 : 0, CENTRE_HYP, frame[0] + ssb_peak(0), 1'b1, 51));
    windows.push_back(window);
    window = window_of("not SSB", frame[0] + ssb_peak(0) + 300, 0, CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[0] + ssb_peak(0) + 200, 1'b0, -1));
    windows.push_back(window);
    drops_expected[0]++;
    window = window_of("midpoint", frame[0] + ssb_peak(1) + 64, frame[0] + ssb_peak(1), TOP_HYP);
    window.detections.push_back(detection(1, TOP_HYP, frame[0] + ssb_peak(1), 1'b1, 751));
    windows.push_back(window);
    window = window_of("same NID2", frame[0] + ssb_peak(2) + 64, frame[0] + ssb_peak(2), CENTRE_HYP);
    window.detections.push_back(detection(2, CENTRE_HYP, frame[0] + ssb_peak(2), 1'b1, 302));
    window.detections.push_back(detection(2, CENTRE_HYP, frame[0] + ssb_peak(2) + 3, 1'b1, 605));
    windows.push_back(window);
    window = window_of("two NID2", frame[0] + ssb_peak(3) + 64, frame[0] + ssb_peak(3), CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[0] + ssb_peak(3), 1'b1, 15));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[0] + ssb_peak(3) + 2, 1'b1, 991));
    windows.push_back(window);
    // decided at the latest slot the detector allows
    window = window_of("upper", frame[0] + ssb_peak(4) + 128, frame[0] + ssb_peak(4), TOP_HYP);
    window.detections.push_back(detection(1, TOP_HYP, frame[0] + ssb_peak(4), 1'b1, 232));
    windows.push_back(window);
    window = window_of("lower", frame[0] + ssb_peak(5) + 64, frame[0] + ssb_peak(5), 0);
    window.detections.push_back(detection(2, 0, frame[0] + ssb_peak(5), 1'b1, 902));
    windows.push_back(window);
    window = window_of("busy", frame[0] + ssb_peak(5) + 80, 0, 0);
    window.detections.push_back(detection(2, 0, frame[0] + ssb_peak(5), 1'b0, -1));
    windows.push_back(window);
    drops_expected[0]++;
    window = window_of("collision", frame[0] + ssb_peak(6) + 64, frame[0] + ssb_peak(6) - 2, CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[0] + ssb_peak(6) - 2, 1'b1, 120));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[0] + ssb_peak(6) + 4, 1'b0, -1));
    windows.push_back(window);
    drops_expected[0]++;
    window = window_of("noise", frame[0] + ssb_peak(7) + 64, frame[0] + ssb_peak(7), CENTRE_HYP);
    window.threshold = THRESHOLD_HIGH;
    window.detections.push_back(detection(0, CENTRE_HYP, frame[0] + ssb_peak(7), 1'b1, -1));
    windows.push_back(window);
    // a group that waits past S + 240 for the capture is dropped unrecorded
    window = window_of("late", frame[0] + ssb_peak(7) + 420, frame[0] + ssb_peak(7), CENTRE_HYP);
    window.aborted = 1'b1;
    window.threshold = THRESHOLD_HIGH;
    window.detections.push_back(detection(0, CENTRE_HYP, frame[0] + ssb_peak(7), 1'b1, -1));
    windows.push_back(window);
    drops_expected[0]++;

    // half frames 2 and 3: the recorded timing wins, then the other one
    for (int repeat_frame = 1; repeat_frame < 3; repeat_frame++) begin
      window = window_of("repeat", frame[repeat_frame] + ssb_peak(0) + 64, frame[repeat_frame] + ssb_peak(0), CENTRE_HYP);
      window.detections.push_back(detection(0, CENTRE_HYP, frame[repeat_frame] + ssb_peak(0), 1'b1, 51));
      windows.push_back(window);
      window = window_of(repeat_frame == 1 ? "recorded B" : "recorded A",
                         frame[repeat_frame] + ssb_peak(6) + 64,
                         frame[repeat_frame] + ssb_peak(6) + (repeat_frame == 1 ? 4 : -2), CENTRE_HYP);
      window.detections.push_back(detection(0, CENTRE_HYP, frame[repeat_frame] + ssb_peak(6) - 2, repeat_frame == 2, 120));
      window.detections.push_back(detection(1, CENTRE_HYP, frame[repeat_frame] + ssb_peak(6) + 4, repeat_frame == 1, 124));
      windows.push_back(window);
      drops_expected[1]++;
    end

    if (NUM_HYP > 1) begin
      for (int repeat_frame = 1; repeat_frame < 3; repeat_frame++) begin
        window = window_of(repeat_frame == 1 ? "hypothesis A" : "hypothesis B",
                           frame[repeat_frame] + ssb_peak(7) + 64,
                           frame[repeat_frame] + ssb_peak(7) + (repeat_frame == 1 ? 0 : 2),
                           repeat_frame == 1 ? 0 : TOP_HYP);
        window.detections.push_back(detection(0, 0, frame[repeat_frame] + ssb_peak(7), repeat_frame == 1, 51));
        window.detections.push_back(detection(1, TOP_HYP, frame[repeat_frame] + ssb_peak(7) + 2, repeat_frame == 2,
                                              124));
        windows.push_back(window);
        drops_expected[1]++;
      end
    end

    // the weaker detection, of the lower NID2, arrives first and is
    // searched second
    window = window_of("10 dB", frame[1] + ssb_peak(1) + 64, frame[1] + ssb_peak(1), CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[1] + ssb_peak(1) + 2, 1'b1, 513));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[1] + ssb_peak(1), 1'b1, 475));
    window.detections[0].metric = 24'h478000;
    window.detections[1].metric = 24'h4A8000;
    windows.push_back(window);
    window = window_of("6 dB", frame[1] + ssb_peak(2) + 64, frame[1] + ssb_peak(2), CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[1] + ssb_peak(2), 1'b1, 33));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[1] + ssb_peak(2) + 2, 1'b1, 145));
    window.detections[0].metric = 24'h4A8000;
    window.detections[1].metric = 24'h48C000;
    windows.push_back(window);
    window = window_of("3 dB", frame[1] + ssb_peak(4) + 64, frame[1] + ssb_peak(4), CENTRE_HYP);
    window.detections.push_back(detection(0, CENTRE_HYP, frame[1] + ssb_peak(4) + 2, 1'b1, 312));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[1] + ssb_peak(4), 1'b1, 250));
    window.detections[0].metric = 24'h498000;
    window.detections[1].metric = 24'h4A8000;
    windows.push_back(window);

    window = window_of("saturated limit", frame[1] + ssb_peak(3) + 64, frame[1] + ssb_peak(3), CENTRE_HYP);
    window.threshold = PFLOAT_MAX;
    window.detections.push_back(detection(0, CENTRE_HYP, frame[1] + ssb_peak(3), 1'b1, -1));
    windows.push_back(window);

    // a seventh detection finds no member place; the echoes 6 dB down
    // resolve once the cells searched before them are cancelled. The
    // seventh, beyond the six the PSS detector sends, is the one detection
    // out of the detector's order.
    window = window_of("six members", frame[2] + ssb_peak(2) + 64, frame[2] + ssb_peak(2), CENTRE_HYP);
    window.deadline = 1200;
    window.detections.push_back(detection(0, CENTRE_HYP, frame[2] + ssb_peak(2), 1'b1, 30));
    window.detections.push_back(detection(0, CENTRE_HYP, frame[2] + ssb_peak(2) + 2, 1'b1, 600));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[2] + ssb_peak(2), 1'b1, 181));
    window.detections.push_back(detection(1, CENTRE_HYP, frame[2] + ssb_peak(2) + 2, 1'b1, 781));
    window.detections.push_back(detection(2, CENTRE_HYP, frame[2] + ssb_peak(2), 1'b1, 332));
    window.detections.push_back(detection(2, CENTRE_HYP, frame[2] + ssb_peak(2) + 2, 1'b1, 932));
    window.detections.push_back(detection(0, CENTRE_HYP, frame[2] + ssb_peak(2) + 1, 1'b0, -1));
    windows.push_back(window);
    drops_expected[1]++;

    // the next SSB's group waits while the six-member capture finishes
    window = window_of("waiting", frame[2] + ssb_peak(3) + 64, frame[2] + ssb_peak(3), TOP_HYP);
    window.detections.push_back(detection(1, TOP_HYP, frame[2] + ssb_peak(3), 1'b1, 232));
    windows.push_back(window);

    window = window_of("aborted", frame[3] + ssb_peak(0) + 64, frame[3] + ssb_peak(0), CENTRE_HYP);
    window.aborted = 1'b1;
    window.detections.push_back(detection(0, CENTRE_HYP, frame[3] + ssb_peak(0), 1'b1, 51));
    windows.push_back(window);
    window = window_of("restarted", frame[3] + ssb_peak(1) + 64, frame[3] + ssb_peak(1), CENTRE_HYP);
    window.detections.push_back(detection(1, CENTRE_HYP, frame[3] + ssb_peak(1), 1'b1, 751));
    windows.push_back(window);

    windows.sort(entry) with (entry.deliver_index);

    // model results of every capture
    preempt_windows.sort(entry) with (entry.deliver_index);
    foreach (windows[index]) model_window(windows[index]);
    foreach (preempt_windows[index]) model_window(preempt_windows[index]);
    for (int turn_case = 0; turn_case < TURN_CASES; turn_case++) begin
      foreach (turn_windows[turn_case][index]) model_window(turn_windows[turn_case][index]);
    end
    foreach (collide_windows[index]) model_window(collide_windows[index]);
    foreach (beside_windows[index]) model_window(beside_windows[index]);
    foreach (chain_windows[index]) model_window(chain_windows[index]);

    // reset and start
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    enable_start <= 1'b1;
    @(posedge clk);
    enable_start <= 1'b0;
    index_now <= frame[0];
    decimated_index <= 16'(frame[0]);
    @(posedge clk);

    foreach (windows[index]) begin
      if (windows[index].deliver_index >= frame[3]) break;
      // the threshold changes only once the previous capture is done
      wait_index(windows[index].deliver_index);
      sss_threshold <= windows[index].threshold;
      send_window(windows[index]);
      if (windows[index].name == "collision") begin
        repeat (2) @(posedge clk);
        check(recorded_valid && (int'(recorded_timing) == ssb_peak(6) + 4) && (recorded_ssb == 3'd6),
              $sformatf("recorded timing %0d SSB %0d after the collision", recorded_timing, recorded_ssb));
      end
      if (windows[index].name == "hypothesis A") begin
        repeat (2) @(posedge clk);
        check(recorded_valid && (int'(recorded_timing) == ssb_peak(7) + 2) && (recorded_ssb == 3'd7),
              $sformatf("recorded timing %0d SSB %0d after hypothesis A", recorded_timing, recorded_ssb));
      end
      if (windows[index].name == "hypothesis B") begin
        repeat (2) @(posedge clk);
        check(recorded_valid && (int'(recorded_timing) == ssb_peak(7)) && (recorded_ssb == 3'd7),
              $sformatf("recorded timing %0d SSB %0d after hypothesis B", recorded_timing, recorded_ssb));
      end
      if (windows[index].name == "late") begin
        wait_index(frame[0] + HALF_FRAME - 100);
        burst_close <= 1'b1;
        @(posedge clk);
        burst_close <= 1'b0;
        repeat (4000) @(posedge clk);
        check_drain(0, drops_expected[0], "burst 0");
        check(drop_count == 16'(drops_expected[0]), $sformatf("drop count %0d", drop_count));
      end
    end

    wait_index(frame[2] + HALF_FRAME - 100);
    check(cells_seen == cells_before(frame[3]), $sformatf("%0d cells seen, %0d expected", cells_seen,
                                                         cells_before(frame[3])));
    burst_close <= 1'b1;
    @(posedge clk);
    burst_close <= 1'b0;
    repeat (4000) @(posedge clk);
    check_drain(1, drops_expected[1], "burst 1");

    // an empty burst still sends its summary
    burst_close <= 1'b1;
    @(posedge clk);
    burst_close <= 1'b0;
    repeat (100) @(posedge clk);
    check_drain(2, 0, "burst 2");
    check(drop_count == 16'(drops_expected[0] + drops_expected[1]), $sformatf("drop count %0d", drop_count));
    check(table_full_drops == 16'd0, "table-full drops");

    // enable_start during a capture's FFT: no cell, and the next capture works
    send_window(windows[windows.size() - 2]);
    wait_index(frame[3] + ssb_peak(0) + 300);
    enable_start <= 1'b1;
    @(posedge clk);
    enable_start <= 1'b0;
    check(drop_count == 16'(drops_expected[0] + drops_expected[1]), "drop count kept by enable_start");
    drops_clear <= 1'b1;
    @(posedge clk);
    drops_clear <= 1'b0;
    @(posedge clk);
    check(drop_count == 16'd0, $sformatf("drop count %0d after the clear", drop_count));
    send_window(windows[windows.size() - 1]);
    wait_index(frame[3] + ssb_peak(1) + 700);
    check(cells_seen == cells_before(WIDE_START), $sformatf("%0d cells seen after the restart, %0d expected",
                                                            cells_seen, cells_before(WIDE_START)));
    burst_close <= 1'b1;
    @(posedge clk);
    burst_close <= 1'b0;
    repeat (1000) @(posedge clk);
    check_drain(0, 0, "restart");

    // bursts 1 to 3 after the restart: pre-emption
    ssb_tolerance = tolerance_at(WIDE_START);
    for (int burst = 0; burst < 3; burst++) begin
      int base;
      int dropped_before;
      int a_start;
      int cells_due;
      base = WIDE_START + burst * HALF_FRAME;
      dropped_before = int'(drop_count);
      a_start = -1;
      foreach (preempt_windows[index]) begin
        window_t current;
        int      timing;
        int      ssb;
        current = preempt_windows[index];
        if ((current.deliver_index < base) || (current.deliver_index >= base + HALF_FRAME)) continue;
        timing = current.detections[0].index;
        ssb = -1;
        for (int position = 0; position < 8; position++) begin
          if ((timer_of(timing) >= ssb_peak(position) - 128) && (timer_of(timing) <= ssb_peak(position) + 128)) begin
            ssb = position;
          end
        end
        if (current.name.substr(0, 0) == "A") a_start = timing + SSS_OFFSET;
        wait_index(current.deliver_index);
        // the abandoned capture is in the phase the case names
        if ((burst == 1) && (current.name.substr(0, 0) == "B")) begin
          if (current.name.substr(2, 5) == "wait") begin
            check(copy_first != a_start, $sformatf("%s: capture copied before the abandon", current.name));
          end else if (current.name.substr(2, 5) == "copy") begin
            check((copy_first == a_start) && (copy_base >= 0),
                  $sformatf("%s: copy of S = %0d not running at the abandon", current.name, a_start));
          end else begin
            check((copy_first == a_start) && (copy_base < 0),
                  $sformatf("%s: copy of S = %0d not done at the abandon", current.name, a_start));
          end
        end
        sss_threshold <= current.threshold;
        send_window(current);
        repeat (12) @(posedge clk);
        if (current.name.substr(0, 0) == "B") begin
          // a dropped B is recorded; a B that abandons a capture records A
          if (burst == 1) begin
            timing = a_start - SSS_OFFSET;
          end
          check(recorded_valid && (int'(recorded_timing) == timer_of(timing)) && (int'(recorded_ssb) == ssb),
                $sformatf("%s: recorded timing %0d SSB %0d, expected %0d SSB %0d", current.name, recorded_timing,
                          recorded_ssb, timer_of(timing), ssb));
        end
      end
      wait_index(base + 5000);
      cells_due = cells_before(base + HALF_FRAME);
      check(cells_seen == cells_due, $sformatf("burst %0d: %0d cells seen, %0d expected", burst + 1, cells_seen,
                                               cells_due));
      check(int'(drop_count) == dropped_before + preempt_drops[burst],
            $sformatf("burst %0d: drop count %0d, expected %0d", burst + 1, drop_count,
                      dropped_before + preempt_drops[burst]));
      burst_close <= 1'b1;
      @(posedge clk);
      burst_close <= 1'b0;
      repeat (2000) @(posedge clk);
      check_drain(burst + 1, preempt_drops[burst], $sformatf("pre-emption burst %0d", burst + 1));
    end

    // timings in turn, each case from a restart: the last record written in
    // a burst is timing N - 1's, or timing 0's in the burst where N - 1 wins
    for (int turn_case = 0; turn_case < TURN_CASES; turn_case++) begin
      int count;
      int failed_before;
      bit reported [12][6];
      count = TURN_COUNT[turn_case];
      failed_before = failed;
      enable_start <= 1'b1;
      @(posedge clk);
      enable_start <= 1'b0;
      for (int burst = 0; burst < 2 * count; burst++) begin
        window_t current;
        int      base;
        int      dropped_before;
        int      cells_due;
        int      peak;
        int      timing;
        current = turn_windows[turn_case][burst];
        base = (TURN_FIRST[turn_case] + burst) * HALF_FRAME;
        peak = base + ssb_peak(3);
        dropped_before = int'(drop_count);
        send_window(current);
        repeat (12) @(posedge clk);
        timing = timer_of(peak + ((burst % count == count - 1) ? 0 : (count - 1) * TURN_SPACING));
        check(recorded_valid && (int'(recorded_timing) == timing) && (recorded_ssb == 3'd3),
              $sformatf("%s: recorded timing %0d SSB %0d, expected %0d SSB 3", current.name, recorded_timing,
                        recorded_ssb, timing));
        wait_index(base + 5000);
        cells_due = cells_before(base + HALF_FRAME);
        check(cells_seen == cells_due, $sformatf("%s: %0d cells seen, %0d expected", current.name, cells_seen,
                                                 cells_due));
        check(int'(drop_count) == dropped_before + count - 1,
              $sformatf("%s: drop count %0d, expected %0d", current.name, drop_count,
                        dropped_before + count - 1));
        for (int member = 0; member < count; member++) begin
          reported[burst][member] = 1'b0;
          foreach (table_model[entry]) begin
            if ((table_model[entry].pci == TURN_PCI[turn_case][member]) && (table_model[entry].ssb == 3)
                && (table_model[entry].count == 1)) begin
              reported[burst][member] = 1'b1;
            end
          end
        end
        burst_close <= 1'b1;
        @(posedge clk);
        burst_close <= 1'b0;
        repeat (2000) @(posedge clk);
        check_drain(burst, count - 1, current.name);
      end

      // every timing is reported in every N bursts
      for (int start = 0; start + count <= 2 * count; start++) begin
        for (int member = 0; member < count; member++) begin
          bit seen;
          seen = 1'b0;
          for (int burst = start; burst < start + count; burst++) seen |= reported[burst][member];
          check(seen, $sformatf("PCI %0d not reported in bursts %0d to %0d of %0d timings",
                                TURN_PCI[turn_case][member], start, start + count - 1, count));
        end
      end
      $display("turn %0d timings over %0d bursts: %0d checks failed", count, 2 * count, failed - failed_before);
    end

    // collisions at several SSB indices, each scene from a restart
    next = 0;
    for (int scene = 0; scene < COLLIDE_SCENES; scene++) begin
      int count;
      int failed_before;
      int reported [20][8];
      count = COLLIDE_COUNT[scene];
      failed_before = failed;
      enable_start <= 1'b1;
      @(posedge clk);
      enable_start <= 1'b0;
      for (int burst = 0; burst < COLLIDE_BURSTS[scene]; burst++) begin
        int    base;
        int    burst_dropped;
        int    burst_drops;
        int    finish;
        int    cells_due;
        string name;
        base = (COLLIDE_FIRST[scene] + burst) * HALF_FRAME;
        name = $sformatf("%s %0d", COLLIDE_NAME[scene], burst);
        burst_dropped = int'(drop_count);
        burst_drops = 0;
        finish = 0;
        skip_to(collide_windows[next].deliver_index - COLLIDE_WINDOW - 16);

        // record and drops of every window
        while ((next < collide_windows.size()) && (collide_windows[next].deliver_index < base + HALF_FRAME)) begin
          window_t current;
          int      dropped_before;
          current = collide_windows[next];
          dropped_before = int'(drop_count);
          send_window(current);
          repeat (20) @(posedge clk);
          if (current.recorded >= 0) begin
            check(recorded_valid && (int'(recorded_timing) == timer_of(current.recorded))
                  && (int'(recorded_ssb) == current.ssb) && (int'(recorded_hyp) == CENTRE_HYP),
                  $sformatf("%s: recorded timing %0d SSB %0d, expected %0d SSB %0d", current.name, recorded_timing,
                            recorded_ssb, timer_of(current.recorded), current.ssb));
          end
          check(int'(drop_count) == dropped_before + current.drops,
                $sformatf("%s: drop count %0d, expected %0d", current.name, drop_count,
                          dropped_before + current.drops));
          burst_drops += current.drops;
          finish = current.deliver_index + current.deadline;
          next++;
        end

        wait_index(finish);
        cells_due = cells_before(base + HALF_FRAME);
        check(cells_seen == cells_due, $sformatf("%s: %0d cells seen, %0d expected", name, cells_seen, cells_due));
        check(int'(drop_count) == burst_dropped + burst_drops,
              $sformatf("%s: drop count %0d, expected %0d", name, drop_count, burst_dropped + burst_drops));
        for (int set = 0; set < COLLIDE_SETS[scene]; set++) begin
          reported[burst][set] = -1;
          for (int timing = 0; timing < count; timing++) begin
            foreach (table_model[entry]) begin
              if ((table_model[entry].pci == collide_pci(scene, set, timing))
                  && (table_model[entry].ssb == COLLIDE_SSB[scene][set]) && (table_model[entry].count == 1)) begin
                reported[burst][set] = timing;
              end
            end
          end
        end
        burst_close <= 1'b1;
        @(posedge clk);
        burst_close <= 1'b0;
        repeat (2000) @(posedge clk);
        check_drain(burst, burst_drops, name);
      end

      // every timing once in every N bursts, in cyclic timing order
      for (int set = 0; set < COLLIDE_SETS[scene]; set++) begin
        for (int burst = 1; burst < COLLIDE_BURSTS[scene]; burst++) begin
          if (reported[burst - 1][set] >= 0) begin
            check(reported[burst][set] == (reported[burst - 1][set] + 1) % count,
                  $sformatf("%s: SSB %0d reports timing %0d in burst %0d after timing %0d", COLLIDE_NAME[scene],
                            COLLIDE_SSB[scene][set], reported[burst][set], burst, reported[burst - 1][set]));
          end
        end
        for (int start = 0; start + count <= COLLIDE_BURSTS[scene]; start++) begin
          for (int timing = 0; timing < count; timing++) begin
            int captures;
            captures = 0;
            for (int burst = start; burst < start + count; burst++) captures += int'(reported[burst][set] == timing);
            check(captures == 1, $sformatf("%s: SSB %0d timing %0d reported %0d times in bursts %0d to %0d",
                                           COLLIDE_NAME[scene], COLLIDE_SSB[scene][set], timing, captures, start,
                                           start + count - 1));
          end
        end
      end
      $display("%s: %0d timings at %0d SSB indices over %0d bursts: %0d checks failed", COLLIDE_NAME[scene], count,
               COLLIDE_SETS[scene], COLLIDE_BURSTS[scene], failed - failed_before);
    end

    // three timings at one SSB index, each scene from a restart
    next = 0;
    for (int scene = 0; scene < BESIDE_SCENES; scene++) begin
      int failed_before;
      bit reported [BESIDE_BURSTS][3];
      failed_before = failed;
      enable_start <= 1'b1;
      @(posedge clk);
      enable_start <= 1'b0;
      for (int burst = 0; burst < BESIDE_BURSTS; burst++) begin
        window_t current;
        int      base;
        int      dropped_before;
        int      cells_due;
        current = beside_windows[next];
        base = (BESIDE_FIRST + BESIDE_BURSTS * scene + burst) * HALF_FRAME;
        dropped_before = int'(drop_count);
        skip_to(current.deliver_index - COLLIDE_WINDOW - 16);
        send_window(current);
        repeat (20) @(posedge clk);
        check(recorded_valid && (int'(recorded_timing) == timer_of(current.recorded))
              && (int'(recorded_ssb) == current.ssb) && (int'(recorded_hyp) == CENTRE_HYP),
              $sformatf("%s: recorded timing %0d SSB %0d, expected %0d SSB %0d", current.name, recorded_timing,
                        recorded_ssb, timer_of(current.recorded), current.ssb));
        check(int'(drop_count) == dropped_before + current.drops,
              $sformatf("%s: drop count %0d, expected %0d", current.name, drop_count,
                        dropped_before + current.drops));

        wait_index(current.deliver_index + current.deadline);
        check(copy_first == current.capture_start + SSS_OFFSET,
              $sformatf("%s: capture at S = %0d, expected %0d", current.name, copy_first,
                        current.capture_start + SSS_OFFSET));
        cells_due = cells_before(base + HALF_FRAME);
        check(cells_seen == cells_due, $sformatf("%s: %0d cells seen, %0d expected", current.name, cells_seen,
                                                 cells_due));

        // timings in the table
        for (int timing = 0; timing < 3; timing++) begin
          reported[burst][timing] = 1'b0;
          foreach (table_model[entry]) begin
            if ((table_model[entry].pci == beside_pci(scene, timing)) && (table_model[entry].ssb == current.ssb)
                && (table_model[entry].count == 1)) begin
              reported[burst][timing] = 1'b1;
            end
          end
        end

        burst_close <= 1'b1;
        @(posedge clk);
        burst_close <= 1'b0;
        repeat (2000) @(posedge clk);
        check_drain(burst, current.drops, current.name);
        next++;
      end

      // every timing in every 3 bursts
      for (int start = 0; start + 3 <= BESIDE_BURSTS; start++) begin
        for (int timing = 0; timing < 3; timing++) begin
          bit seen;
          seen = 1'b0;
          for (int burst = start; burst < start + 3; burst++) seen |= reported[burst][timing];
          check(seen, $sformatf("%s: PCI %0d not reported in bursts %0d to %0d", beside_name(scene),
                                beside_pci(scene, timing), start, start + 2));
        end
      end
      $display("%s over %0d bursts: %0d checks failed", beside_name(scene), BESIDE_BURSTS, failed - failed_before);
    end

    // four timings at one SSB index, each scene from a restart
    next = 0;
    for (int scene = 0; scene < CHAIN_SCENES; scene++) begin
      int failed_before;
      bit reported [CHAIN_BURSTS][4];
      failed_before = failed;
      enable_start <= 1'b1;
      @(posedge clk);
      enable_start <= 1'b0;
      for (int burst = 0; burst < CHAIN_BURSTS; burst++) begin
        window_t current;
        int      base;
        int      dropped_before;
        int      cells_due;
        current = chain_windows[next];
        base = (CHAIN_FIRST + CHAIN_BURSTS * scene + burst) * HALF_FRAME;
        dropped_before = int'(drop_count);
        skip_to(current.deliver_index - COLLIDE_WINDOW - 16);
        send_window(current);
        repeat (20) @(posedge clk);
        check(recorded_valid && (int'(recorded_timing) == timer_of(current.recorded))
              && (int'(recorded_ssb) == current.ssb) && (int'(recorded_hyp) == CENTRE_HYP),
              $sformatf("%s: recorded timing %0d SSB %0d, expected %0d SSB %0d", current.name, recorded_timing,
                        recorded_ssb, timer_of(current.recorded), current.ssb));
        check(int'(drop_count) == dropped_before + current.drops,
              $sformatf("%s: drop count %0d, expected %0d", current.name, drop_count,
                        dropped_before + current.drops));

        wait_index(current.deliver_index + current.deadline);
        check(copy_first == current.capture_start + SSS_OFFSET,
              $sformatf("%s: capture at S = %0d, expected %0d", current.name, copy_first,
                        current.capture_start + SSS_OFFSET));
        cells_due = cells_before(base + HALF_FRAME);
        check(cells_seen == cells_due, $sformatf("%s: %0d cells seen, %0d expected", current.name, cells_seen,
                                                 cells_due));
        // a missed or extra cell is not carried into the next burst
        cells_seen = cells_due;

        // timings in the table, each with its own sums
        for (int timing = 0; timing < 4; timing++) begin
          reported[burst][timing] = 1'b0;
          foreach (table_model[entry]) begin
            if ((table_model[entry].pci == chain_pci(scene, timing)) && (table_model[entry].ssb == current.ssb)
                && (table_model[entry].count == 1)) begin
              reported[burst][timing] = 1'b1;
            end
          end
        end

        burst_close <= 1'b1;
        @(posedge clk);
        burst_close <= 1'b0;
        repeat (2000) @(posedge clk);
        check_drain(burst, current.drops, current.name);
        next++;
      end

      // every timing in every 4 bursts
      for (int start = 0; start + 4 <= CHAIN_BURSTS; start++) begin
        for (int timing = 0; timing < 4; timing++) begin
          bit seen;
          seen = 1'b0;
          for (int burst = start; burst < start + 4; burst++) seen |= reported[burst][timing];
          check(seen, $sformatf("%s: PCI %0d not reported in bursts %0d to %0d", chain_name(scene),
                                chain_pci(scene, timing), start, start + 3));
        end
      end
      $display("%s SSB %0d over %0d bursts: %0d checks failed", chain_name(scene), scene % 4, CHAIN_BURSTS,
               failed - failed_before);
    end

    check(cells_seen == expected.size(), $sformatf("%0d cells seen, %0d expected", cells_seen, expected.size()));

    check(full_done, "second table finished");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Second cell table: table full, close during an update and a drain
  // --------------------------------------------------------------------------

  logic        full_cell_valid = 1'b0;
  logic [9:0]  full_cell_pci = '0;
  logic [2:0]  full_cell_ssb = '0;
  logic [23:0] full_cell_rsrp = '0;
  logic [23:0] full_cell_rssi = '0;
  logic [2:0]  full_drop_increment = '0;
  logic        full_close = 1'b0;
  logic        full_drops_clear = 1'b0;
  logic        full_rpt_valid;
  logic [31:0] full_rpt_data;
  logic        full_rpt_credit = 1'b0;
  logic [15:0] full_table_drops;
  bit          full_done = 1'b0;

  cell_table full_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .enable_start     (1'b0),
    .cell_valid       (full_cell_valid),
    .cell_pci         (full_cell_pci),
    .cell_ssb_index   (full_cell_ssb),
    .cell_rsrp        (full_cell_rsrp),
    .cell_rssi        (full_cell_rssi),
    .drop_increment   (full_drop_increment),
    .burst_close      (full_close),
    .drops_clear      (full_drops_clear),
    .rpt_valid        (full_rpt_valid),
    .rpt_data         (full_rpt_data),
    .rpt_credit       (full_rpt_credit),
    .table_full_drops (full_table_drops)
  );

  // credits come back slowly, so the drain waits on them
  logic [31:0] full_words [$];
  int          full_outstanding = 0;
  int          full_credit_wait [$];

  always @(posedge clk) begin
    full_rpt_credit <= 1'b0;
    if (full_rpt_valid) begin
      full_words.push_back(full_rpt_data);
      full_outstanding++;
      full_credit_wait.push_back(15);
      check(full_outstanding <= REPORT_CREDITS, "second table: more report words than credits");
    end
    foreach (full_credit_wait[index]) full_credit_wait[index]--;
    if ((full_credit_wait.size() != 0) && (full_credit_wait[0] <= 0)) begin
      void'(full_credit_wait.pop_front());
      full_rpt_credit <= 1'b1;
      full_outstanding--;
    end
  end

  task automatic full_send(input int pci, input int ssb, input logic [23:0] rsrp, input logic [23:0] rssi);
    full_cell_valid <= 1'b1;
    full_cell_pci   <= 10'(pci);
    full_cell_ssb   <= 3'(ssb);
    full_cell_rsrp  <= rsrp;
    full_cell_rssi  <= rssi;
    @(posedge clk);
    full_cell_valid <= 1'b0;
  endtask

  function automatic logic [23:0] random_pfloat(input int unsigned seed);
    return {1'b0, 7'(40 + seed % 40), 1'b1, 15'(seed * 2654435761)};
  endfunction

  task automatic full_compare(input int words_expected [$], input string name);
    check(full_words.size() == words_expected.size(),
          $sformatf("%s: %0d report words, expected %0d", name, full_words.size(), words_expected.size()));
    foreach (words_expected[index]) begin
      if (index < full_words.size()) begin
        check(full_words[index] == 32'(words_expected[index]),
              $sformatf("%s: word %0d is %08h, expected %08h", name, index, full_words[index], words_expected[index]));
      end
    end
    $display("drain %-8s %0d words", name, full_words.size());
  endtask

  initial begin
    entry_t      first [$];
    entry_t      second [$];
    int          allocated [$];
    int          words_expected [$];
    int          heads;
    int          full_drops;
    int          burst_drops;
    logic [23:0] rsrp;
    logic [23:0] rssi;
    wait (rst_n);
    repeat (10) @(posedge clk);

    // twenty PCIs and five repeats: the last four PCIs find no cell
    full_drops = 0;
    for (int turn = 0; turn < 25; turn++) begin
      int pci;
      int ssb;
      bit known;
      pci = 3 * (turn % 20) + 1;
      ssb = (turn < 20) ? (turn % 8) : ((turn % 2 == 0) ? (turn % 8) : 5);
      rsrp = random_pfloat(turn + 1);
      rssi = random_pfloat(turn + 101);
      known = 1'b0;
      foreach (allocated[index]) if (allocated[index] == pci) known = 1'b1;
      if (!known && (allocated.size() < 16)) begin
        allocated.push_back(pci);
        known = 1'b1;
      end
      if (known) begin
        model_add(first, pci, ssb, rsrp, rssi);
      end else begin
        full_drops++;
      end
      full_send(pci, ssb, rsrp, rssi);
      repeat (29) @(posedge clk);
    end

    full_drop_increment <= 3'd3;
    repeat (2) @(posedge clk);
    full_drop_increment <= 3'd0;
    burst_drops = full_drops + 6;

    // the close comes while the last cell of the burst is being added
    rsrp = random_pfloat(900);
    rssi = random_pfloat(901);
    model_add(first, 1, 0, rsrp, rssi);
    full_send(1, 0, rsrp, rssi);
    full_close <= 1'b1;
    @(posedge clk);
    full_close <= 1'b0;

    // while the drain waits on credits: new cells and a second close
    repeat (40) @(posedge clk);
    for (int turn = 0; turn < 3; turn++) begin
      rsrp = random_pfloat(500 + turn);
      rssi = random_pfloat(600 + turn);
      model_add(second, 700 + turn, 7 - turn, rsrp, rssi);
      full_send(700 + turn, 7 - turn, rsrp, rssi);
      repeat (29) @(posedge clk);
    end
    full_close <= 1'b1;
    @(posedge clk);
    full_close <= 1'b0;
    check(full_words.size() < 20, $sformatf("second table: drain not held by credits (%0d words)", full_words.size()));
    repeat (3000) @(posedge clk);

    drain_words(first, 0, burst_drops, words_expected, heads);
    begin
      int more [$];
      drain_words(second, 1, 0, more, heads);
      foreach (more[index]) words_expected.push_back(more[index]);
    end
    full_compare(words_expected, "full");
    check(full_table_drops == 16'(full_drops), $sformatf("table-full drops %0d, expected %0d", full_table_drops, full_drops));
    full_drops_clear <= 1'b1;
    @(posedge clk);
    full_drops_clear <= 1'b0;
    @(posedge clk);
    check(full_table_drops == 16'd0, "table-full drops after the clear");
    full_done = 1'b1;
  end

  // watchdog
  initial begin
    #400ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
