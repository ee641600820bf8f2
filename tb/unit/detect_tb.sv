// ============================================================================
// detect_tb.sv
// Unit testbench of history, correlator and PSS detector
// ============================================================================

`timescale 1ns / 1ps

module detect_tb;
  import csm_pkg::*;
  import csm_pss_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam logic [23:0] THRESHOLD   = 24'h438000;
  localparam int          TIMER_RANGE = 16384;

  int spacing      = 60;
  int seed         = 1;
  int corrupt      = 0;
  int peak_window  = 64;
  int timer_phase  = 9500;
  int passed       = 0;
  int failed       = 0;
  int fail_prints  = 0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  logic             decimated_valid = 1'b0;
  logic [11:0]      decimated_i = '0;
  logic [11:0]      decimated_q = '0;
  logic             enable_start = 1'b0;
  logic             copy_request = 1'b0;
  logic [7:0]       copy_start_sample = '0;
  logic [13:0]      timer = '0;
  logic [15:0]      decimated_index = '0;

  logic             stream_valid;
  logic             stream_first;
  logic             stream_last;
  logic [3:0][11:0] stream_i;
  logic [3:0][11:0] stream_q;
  logic [30:0]      window_energy;
  logic             energy_valid;
  logic             detect_ready;
  logic [5:0]       slot_cycles;
  logic             slot_done;
  logic             copy_valid;
  logic [3:0][11:0] copy_data_i;
  logic [3:0][11:0] copy_data_q;
  logic             copy_done;
  logic             correlation_valid;
  logic [NUM_CORRELATORS-1:0][19:0] correlation_re;
  logic [NUM_CORRELATORS-1:0][19:0] correlation_im;
  logic             detect_valid;
  logic [1:0]       detect_nid2;
  logic             detect_second;
  logic [2:0]       detect_hyp;
  logic [15:0]      detect_index;
  logic [13:0]      detect_timer;
  logic [23:0]      detect_metric;
  logic             detect_last;

  history_ctrl u_history (
    .test_enable       (1'b0),
    .clk               (clk),
    .rst_n             (rst_n),
    .decimated_i       (decimated_i),
    .decimated_q       (decimated_q),
    .decimated_valid   (decimated_valid),
    .enable_start      (enable_start),
    .copy_request      (copy_request),
    .copy_start_sample (copy_start_sample),
    .stream_valid      (stream_valid),
    .stream_first      (stream_first),
    .stream_last       (stream_last),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .window_energy     (window_energy),
    .energy_valid      (energy_valid),
    .detect_ready      (detect_ready),
    .slot_cycles       (slot_cycles),
    .slot_done         (slot_done),
    .copy_valid        (copy_valid),
    .copy_data_i       (copy_data_i),
    .copy_data_q       (copy_data_q),
    .copy_done         (copy_done)
  );

  pss_correlator u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .stream_valid      (stream_valid),
    .stream_first      (stream_first),
    .stream_last       (stream_last),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .correlation_valid (correlation_valid),
    .correlation_re    (correlation_re),
    .correlation_im    (correlation_im)
  );

  pss_detector u_detector (
    .test_enable       (1'b0),
    .clk               (clk),
    .rst_n             (rst_n),
    .enable_start      (enable_start),
    .correlation_valid (correlation_valid),
    .correlation_re    (correlation_re),
    .correlation_im    (correlation_im),
    .window_energy     (window_energy),
    .energy_valid      (energy_valid),
    .detect_ready      (detect_ready),
    .timer             (timer),
    .decimated_index   (decimated_index),
    .pss_threshold     (THRESHOLD),
    .peak_window       (7'(peak_window)),
    .detect_valid      (detect_valid),
    .detect_nid2       (detect_nid2),
    .detect_second     (detect_second),
    .detect_hyp        (detect_hyp),
    .detect_index      (detect_index),
    .detect_timer      (detect_timer),
    .detect_metric     (detect_metric),
    .detect_last       (detect_last)
  );

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 20) begin
        $display("FAIL %0t: %s", $time, message);
        fail_prints++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // pfloat model
  // --------------------------------------------------------------------------

  // value x 2^scale, rounded to nearest even on 16 bits
  function automatic logic [23:0] pfloat_scaled(input logic [63:0] value, input int scale);
    int top;
    int exponent;
    logic [63:0] mantissa;
    logic [63:0] remainder;
    logic [63:0] half;
    top = -1;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) top = bit_index;
    end
    if (top < 0) return 24'd0;
    if (top <= 15) begin
      mantissa = value << (15 - top);
    end else begin
      mantissa  = value >> (top - 15);
      remainder = value & ((64'd1 << (top - 15)) - 1);
      half      = 64'd1 << (top - 16);
      if (remainder > half || (remainder == half && mantissa[0])) mantissa = mantissa + 1;
    end
    exponent = top + 63 + scale;
    if (mantissa[16]) begin
      mantissa = 64'h8000;
      exponent = exponent + 1;
    end
    if (exponent < 0) return 24'd0;
    if (exponent > 127) return 24'h7FFFFF;
    return {1'b0, 7'(exponent), mantissa[15:0]};
  endfunction

  function automatic logic [23:0] pfloat_product(input logic [23:0] a, input logic [23:0] b);
    logic [63:0] significands;
    logic [23:0] magnitude;
    if (pfloat_is_zero(a) || pfloat_is_zero(b)) return 24'd0;
    significands = 64'(a[15:0]) * 64'(b[15:0]);
    magnitude = pfloat_scaled(significands, int'(a[22:16]) + int'(b[22:16]) - 156);
    if (pfloat_is_zero(magnitude)) return 24'd0;
    return {a[23] ^ b[23], magnitude[22:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Sample model
  // --------------------------------------------------------------------------

  int model_i [$];
  int model_q [$];
  int newest = -1;

  function automatic int sample_i(input int index);
    if (index < 0 || index > newest) return 0;
    return model_i[index];
  endfunction

  function automatic int sample_q(input int index);
    if (index < 0 || index > newest) return 0;
    return model_q[index];
  endfunction

  function automatic longint model_energy(input int index);
    longint total;
    total = 0;
    for (int m = index - 127; m <= index; m++) begin
      total += longint'(sample_i(m)) * sample_i(m) + longint'(sample_q(m)) * sample_q(m);
    end
    return total;
  endfunction

  function automatic void model_correlation(input int index, input int nid2, input int hyp,
                                            output int real_part, output int imag_part);
    int a;
    int b;
    real_part = 0;
    imag_part = 0;
    for (int m = 0; m < 128; m++) begin
      a = PSS_SIGN_REAL[NUM_HYP][nid2][hyp][m] ? -1 : 1;
      b = PSS_SIGN_IMAG[NUM_HYP][nid2][hyp][m] ? -1 : 1;
      real_part += a * sample_i(index - 127 + m) + b * sample_q(index - 127 + m);
      imag_part += a * sample_q(index - 127 + m) - b * sample_i(index - 127 + m);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Detector model
  // --------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [23:0] metric;
    int          index;
    int          hyp;
  } peak_t;

  typedef struct {
    int          nid2;
    int          second;
    int          hyp;
    int          index;
    logic [23:0] metric;
    bit          last;
    int          end_index;
  } detection_t;

  peak_t      peaks [3][2];
  bit         window_open = 0;
  int         window_start;
  int         window_length;
  detection_t expected [$];
  int         detections_seen = 0;
  int         runner_ups_seen = 0;

  function automatic void model_reset_window();
    window_open = 0;
    foreach (peaks[u, p]) peaks[u][p].valid = 0;
  endfunction

  function automatic void model_candidate(input int nid2, input int hyp, input int index,
                                          input logic [23:0] metric);
    peak_t c;
    bit near_first;
    bit near_second;
    c.valid  = 1;
    c.metric = metric;
    c.index  = index;
    c.hyp    = hyp;
    near_first  = peaks[nid2][0].valid && (index - peaks[nid2][0].index <= 1);
    near_second = peaks[nid2][1].valid && (index - peaks[nid2][1].index <= 1);
    if (!peaks[nid2][0].valid) begin
      peaks[nid2][0] = c;
    end else if (near_first) begin
      if (metric > peaks[nid2][0].metric) peaks[nid2][0] = c;
    end else if (near_second) begin
      if (metric > peaks[nid2][0].metric) begin
        peaks[nid2][1] = peaks[nid2][0];
        peaks[nid2][0] = c;
      end else if (metric > peaks[nid2][1].metric) begin
        peaks[nid2][1] = c;
      end
    end else begin
      if (metric > peaks[nid2][0].metric) begin
        peaks[nid2][1] = peaks[nid2][0];
        peaks[nid2][0] = c;
      end else if (!peaks[nid2][1].valid || metric > peaks[nid2][1].metric) begin
        peaks[nid2][1] = c;
      end
    end
  endfunction

  // every slot once 128 samples are in: all correlations, then the window
  function automatic void model_slot(input int index);
    logic [23:0] limit;
    logic [23:0] metric;
    int real_part;
    int imag_part;
    longint power;
    detection_t entry;
    int count;
    limit = pfloat_product(THRESHOLD, pfloat_scaled(64'(model_energy(index)), 0));
    for (int nid2 = 0; nid2 < 3; nid2++) begin
      for (int hyp = 0; hyp < NUM_HYP; hyp++) begin
        model_correlation(index, nid2, hyp, real_part, imag_part);
        power  = longint'(real_part) * real_part + longint'(imag_part) * imag_part;
        metric = pfloat_scaled(64'(power), 0);
        if (pfloat_greater(metric, limit)) begin
          if (!window_open) begin
            window_open   = 1;
            window_start  = index;
            window_length = (peak_window == 0) ? 1 : (peak_window > 120) ? 120 : peak_window;
          end
          model_candidate(nid2, hyp, index, metric);
        end
      end
    end
    if (window_open && index - window_start >= window_length - 1) begin
      count = 0;
      for (int nid2 = 0; nid2 < 3; nid2++) begin
        for (int p = 0; p < 2; p++) begin
          if (peaks[nid2][p].valid) begin
            entry.nid2      = nid2;
            entry.second    = p;
            entry.hyp       = peaks[nid2][p].hyp;
            entry.index     = peaks[nid2][p].index;
            entry.metric    = peaks[nid2][p].metric;
            entry.last      = 0;
            entry.end_index = index;
            expected.push_back(entry);
            count++;
          end
        end
      end
      expected[$].last = 1;
      model_reset_window();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Signal source
  // --------------------------------------------------------------------------

  typedef struct {
    int index;
    int nid2;
    int hyp;
    int amplitude;
  } burst_t;

  burst_t bursts [$];
  burst_t required [$];
  burst_t found [$];
  int     noise_amplitude = 300;
  int     sent = 0;

  function automatic int saturate(input int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // a burst ending at index n puts tap m of its reference at n - 127 + m
  function automatic void next_sample(input int index, output int value_i, output int value_q);
    int m;
    value_i = $signed($urandom_range(2 * noise_amplitude)) - noise_amplitude;
    value_q = $signed($urandom_range(2 * noise_amplitude)) - noise_amplitude;
    foreach (bursts[b]) begin
      m = index - bursts[b].index + 127;
      if (m >= 0 && m < 128) begin
        value_i += PSS_SIGN_REAL[NUM_HYP][bursts[b].nid2][bursts[b].hyp][m] ? -bursts[b].amplitude : bursts[b].amplitude;
        value_q += PSS_SIGN_IMAG[NUM_HYP][bursts[b].nid2][bursts[b].hyp][m] ? -bursts[b].amplitude : bursts[b].amplitude;
      end
    end
    value_i = saturate(value_i);
    value_q = saturate(value_q);
  endfunction

  task automatic send_sample(input int gap = 0);
    int value_i;
    int value_q;
    next_sample(newest + 1, value_i, value_q);
    @(negedge clk);
    decimated_valid = 1'b1;
    decimated_i = 12'(value_i);
    decimated_q = 12'(value_q);
    // one sample reaches the design altered, the model keeps the true one
    if (corrupt != 0 && sent == 340) decimated_i = decimated_i ^ 12'h001;
    model_i.push_back(value_i);
    model_q.push_back(value_q);
    newest++;
    sent++;
    @(negedge clk);
    decimated_valid = 1'b0;
    decimated_index = 16'(newest);
    timer = 14'(timer_of(newest));
    repeat ((gap > 0 ? gap : spacing) - 2) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  bit checking = 0;
  int pass_index;
  int pass_beat;
  int max_slot_cycles = 0;
  int copy_start;
  int copy_beat = -1;
  int copy_request_index;
  int copies_done = 0;
  int stream_checks = 0;
  int energy_checks = 0;
  int correlation_checks = 0;

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (stream_valid) begin
        if (stream_first) begin
          pass_index = newest;
          pass_beat  = 0;
        end
        for (int k = 0; k < 4; k++) begin
          int position;
          position = pass_index - 127 + 4 * pass_beat + k;
          check($signed(stream_i[k]) == sample_i(position) && $signed(stream_q[k]) == sample_q(position),
                $sformatf("stream sample %0d of pass %0d", 4 * pass_beat + k, pass_index));
        end
        check(stream_last == (pass_beat == 31), "stream last flag");
        pass_beat++;
        stream_checks++;
      end
      if (energy_valid) begin
        check(longint'(window_energy) == model_energy(newest),
              $sformatf("energy at %0d: %0d, model %0d", newest, window_energy, model_energy(newest)));
        check(detect_ready == (newest >= 127), "detect_ready");
        energy_checks++;
      end
      if (correlation_valid) begin
        for (int nid2 = 0; nid2 < 3; nid2++) begin
          for (int hyp = 0; hyp < NUM_HYP; hyp++) begin
            int real_part;
            int imag_part;
            model_correlation(newest, nid2, hyp, real_part, imag_part);
            check($signed(correlation_re[nid2 * NUM_HYP + hyp]) == real_part
                  && $signed(correlation_im[nid2 * NUM_HYP + hyp]) == imag_part,
                  $sformatf("correlation %0d/%0d at %0d", nid2, hyp, newest));
          end
        end
        correlation_checks++;
        if (newest >= 127) model_slot(newest);
      end
      if (slot_done) begin
        check(slot_cycles <= 6'd48, $sformatf("slot cycles %0d", slot_cycles));
        if (int'(slot_cycles) > max_slot_cycles) max_slot_cycles = slot_cycles;
      end
      if (detect_valid) begin
        if (expected.size() == 0) begin
          check(0, $sformatf("unexpected detection nid2 %0d index %0d", detect_nid2, detect_index));
        end else begin
          detection_t entry;
          entry = expected.pop_front();
          check(detect_nid2 == 2'(entry.nid2) && detect_hyp == 3'(entry.hyp)
                && detect_index == 16'(entry.index) && detect_metric == entry.metric
                && detect_last == entry.last
                && detect_timer == 14'(detection_timing(entry.index)),
                $sformatf("detection nid2 %0d hyp %0d index %0d, model %0d %0d %0d",
                          detect_nid2, detect_hyp, detect_index, entry.nid2, entry.hyp, entry.index));
          // the rank of the peak within its NID2
          check(detect_second == 1'(entry.second),
                $sformatf("detection nid2 %0d index %0d: second %0d, model %0d", detect_nid2, detect_index,
                          detect_second, entry.second));
          runner_ups_seen += entry.second;
          check(newest - entry.end_index <= 4, "detection within 4 slots of the window end");
          begin
            burst_t seen;
            seen.index = detect_index;
            seen.nid2 = detect_nid2;
            seen.hyp = detect_hyp;
            seen.amplitude = 0;
            found.push_back(seen);
          end
          check(entry.index + 124 >= newest, "detection by peak + 124");
          detections_seen++;
        end
      end
      if (copy_valid) begin
        if (copy_beat < 0) copy_beat = 0;
        for (int k = 0; k < 4; k++) begin
          int position;
          position = copy_start + 4 * copy_beat + k;
          check($signed(copy_data_i[k]) == sample_i(position) && $signed(copy_data_q[k]) == sample_q(position),
                $sformatf("copy sample %0d", 4 * copy_beat + k));
        end
        check(copy_done == (copy_beat == 31), "copy done flag");
        if (copy_done) begin
          check(newest - copy_request_index <= 4, "copy within 4 slots of the request");
          copy_beat = -1;
          copies_done++;
        end else begin
          copy_beat++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic check_required();
    foreach (required[r]) begin
      bit hit;
      hit = 0;
      foreach (found[f]) begin
        if (found[f].index == required[r].index && found[f].nid2 == required[r].nid2
            && found[f].hyp == required[r].hyp) hit = 1;
      end
      check(hit, $sformatf("cell NID2 %0d hypothesis %0d at %0d detected", required[r].nid2,
                           required[r].hyp, required[r].index));
    end
  endtask

  // Timer of sample n after the phase was loaded at sample 0. A phase of
  // 9,600 or more counts on to 16,383 before the timer wraps to 0.
  function automatic int timer_of(input int n);
    if (timer_phase < HALF_FRAME_SAMPLES) return (timer_phase + n) % HALF_FRAME_SAMPLES;
    if (n < TIMER_RANGE - timer_phase) return timer_phase + n;
    return (n - (TIMER_RANGE - timer_phase)) % HALF_FRAME_SAMPLES;
  endfunction

  // A detection's timing is its peak's timer, less 9,600 above 9,599.
  function automatic int detection_timing(input int index);
    int value;
    value = timer_of(index);
    return (value >= HALF_FRAME_SAMPLES) ? value - HALF_FRAME_SAMPLES : value;
  endfunction

  task automatic restart();
    @(negedge clk);
    enable_start = 1'b1;
    @(negedge clk);
    enable_start = 1'b0;
    model_i.delete();
    model_q.delete();
    newest = -1;
    bursts.delete();
    required.delete();
    found.delete();
    model_reset_window();
    expected.delete();
  endtask

  task automatic request_copy(input int start);
    @(negedge clk);
    copy_request = 1'b1;
    copy_start_sample = 8'(start);
    copy_start = start;
    copy_request_index = newest;
    @(negedge clk);
    copy_request = 1'b0;
  endtask

  task automatic add_burst(input int index, input int nid2, input int hyp, input int amplitude);
    burst_t b;
    b.index = index;
    b.nid2 = nid2;
    b.hyp = hyp;
    b.amplitude = amplitude;
    bursts.push_back(b);
    required.push_back(b);
  endtask

  initial begin
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("window=%d", peak_window));
    void'($value$plusargs("phase=%d", timer_phase));
    void'($urandom(seed));
    $display("detect_tb: NUM_HYP %0d, spacing %0d, seed %0d, corrupt %0d, phase %0d", NUM_HYP, spacing, seed,
             corrupt, timer_phase);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    restart();
    checking = 1;

    // strong phase, then a restart during a pass with stale banks
    noise_amplitude = 1500;
    add_burst(150, 1, NUM_HYP - 1, 400);
    repeat (299) send_sample();
    send_sample(12);
    check_required();
    checking = 0;
    restart();
    checking = 1;
    repeat (spacing) @(negedge clk);

    // weak phase: single cells, two cells of one NID2, copies
    noise_amplitude = 60;
    add_burst(180, 0, 0, 120);
    add_burst(300, 2, NUM_HYP / 2, 100);
    add_burst(340, 2, NUM_HYP - 1, 140);
    add_burst(345, 1, 0, 120);
    for (int n = 0; n < 480; n++) begin
      send_sample();
      if (n == 200 || n == 330 || n == 420) begin
        fork
          request_copy(n - 127 - 3);
        join_none
      end
    end
    repeat (200) @(negedge clk);

    check(stream_checks > 0 && energy_checks > 0 && correlation_checks > 0, "monitors saw traffic");
    check(copies_done == 3, $sformatf("copies completed: %0d", copies_done));
    check(expected.size() == 0, $sformatf("%0d model detections not seen", expected.size()));
    check_required();
    $display("FIGURE slot_cycles %0d", max_slot_cycles);
    $display("checks: %0d stream beats, %0d energies, %0d correlation sets, %0d detections, %0d runner-ups",
             stream_checks, energy_checks, correlation_checks, detections_seen, runner_ups_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
