// ============================================================================
// timer_tb.sv
// Half-frame timer and burst offset register ranges
// ============================================================================

`timescale 1ns / 1ps

module timer_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and counters
  // --------------------------------------------------------------------------

  localparam int HALF_FRAME    = 9600;
  localparam int TIMER_RANGE   = 16384;
  localparam int STROBE_CYCLES = 60;

  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] TIMER_PHASE = 8'h10;
  localparam logic [7:0] BURST_CTRL  = 8'h14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.34 clk = ~clk;

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_strb = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        decimated_valid = 1'b0;

  logic        enable;
  logic        enable_start;
  logic        ssb_l8;
  logic [31:0] frequency_word;
  logic [23:0] pss_threshold;
  logic [6:0]  peak_window;
  logic [13:0] timer_phase;
  logic        timer_load;
  logic [4:0]  burst_log2;
  logic [13:0] burst_offset;
  logic [23:0] sss_threshold;
  logic [7:0]  ssb_tolerance;
  logic        spacing_clear;
  logic        capture_drops_clear;
  logic        table_full_clear;
  logic [13:0] timer;
  logic        burst_start;
  logic        burst_open;
  logic [2:0]  peak_ssb_index;
  logic        peak_ssb_hit;
  logic [15:0] decimated_index;

  band_regs u_band_regs (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata), .cfg_strb (cfg_strb), .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
    .timer (timer), .spacing_errors (16'd0), .slot_cycles (6'd0), .slot_done (1'b0),
    .drop_count (16'd0), .table_full_drops (16'd0),
    .energy_pfloat_valid (1'b0), .energy_pfloat (24'd0),
    .recorded_timing (14'd0), .recorded_ssb (3'd0), .recorded_hyp (3'd0), .recorded_valid (1'b0),
    .cell_valid (1'b0),
    .enable (enable), .enable_start (enable_start), .ssb_l8 (ssb_l8),
    .frequency_word (frequency_word), .pss_threshold (pss_threshold), .peak_window (peak_window),
    .timer_phase (timer_phase), .timer_load (timer_load),
    .burst_log2 (burst_log2), .burst_offset (burst_offset),
    .sss_threshold (sss_threshold), .ssb_tolerance (ssb_tolerance),
    .spacing_clear (spacing_clear), .capture_drops_clear (capture_drops_clear), .table_full_clear (table_full_clear)
  );

  // No burst window runs here, so every offset match opens a burst.
  burst_timer u_burst_timer (
    .clk (clk), .rst_n (rst_n),
    .decimated_valid (decimated_valid), .enable_start (enable_start),
    .timer_phase (timer_phase), .timer_load (timer_load),
    .burst_offset (burst_offset), .burst_busy (1'b0),
    .ssb_l8 (ssb_l8), .ssb_tolerance (ssb_tolerance), .peak_timer (14'd0),
    .timer (timer), .burst_start (burst_start), .burst_open (burst_open),
    .peak_ssb_index (peak_ssb_index), .peak_ssb_hit (peak_ssb_hit),
    .decimated_index (decimated_index)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data);
    @(posedge clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_strb  <= strobe;
    @(posedge clk);
    cfg_req <= 1'b0;
    do @(posedge clk); while (!cfg_ack);
    read_data = cfg_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, 4'hF, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, 4'h0, data);
  endtask

  // --------------------------------------------------------------------------
  // Reference model, from the specification's timer rules
  // --------------------------------------------------------------------------

  // A sample's timer is the last one's plus 1, from 9,599 to 0 and from
  // 16,383 to 0, or the loaded phase after a load.
  int  model_timer = 0;
  int  model_phase = 0;
  int  model_offset = 0;
  bit  model_load = 1'b1;
  bit  model_enabled = 1'b0;
  bit  strobes_on = 1'b0;
  int  strobe_total = 0;
  bit  loaded = 1'b0;
  int  design_since_wrap = 0;
  int  design_intervals [$];
  int  opens_expected = 0;
  int  opens_seen = 0;
  int  open_due [$];

  function automatic int next_timer(input int value);
    if (value == HALF_FRAME - 1) return 0;
    return (value + 1) % TIMER_RANGE;
  endfunction

  // one strobe every 60 clocks while enabled, as the decimator gives them
  initial begin
    forever begin
      @(posedge clk);
      if (strobes_on) begin
        repeat (STROBE_CYCLES - 1) @(posedge clk);
        decimated_valid <= 1'b1;
        @(posedge clk);
        decimated_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (decimated_valid) begin
      strobe_total++;
      if (model_load) begin
        model_timer = model_phase;
        model_load  = 1'b0;
        loaded      = 1'b1;
      end else begin
        model_timer = next_timer(model_timer);
      end
      if (model_timer == model_offset) begin
        opens_expected++;
        open_due.push_back(int'(cycle) + 2);
      end
    end
  end

  // timer after each strobe, burst_open 2 clocks after its strobe
  logic decimated_valid_delayed = 1'b0;
  always @(posedge clk) begin
    decimated_valid_delayed <= decimated_valid;
    if (decimated_valid_delayed) begin
      check(int'(timer) == model_timer,
            $sformatf("timer %0d, expected %0d", timer, model_timer));
      if (loaded) begin
        loaded = 1'b0;
        design_intervals.delete();
        design_since_wrap = 0;
      end else begin
        design_since_wrap++;
        if (timer == 14'd0) begin
          design_intervals.push_back(design_since_wrap);
          design_since_wrap = 0;
        end
      end
    end
    if (burst_open) begin
      opens_seen++;
      check(open_due.size() > 0 && open_due[0] == int'(cycle),
            $sformatf("burst_open with timer %0d, none expected here", timer));
      if (open_due.size() > 0 && open_due[0] == int'(cycle)) void'(open_due.pop_front());
    end
    while (open_due.size() > 0 && open_due[0] < int'(cycle)) begin
      check(1'b0, $sformatf("burst_open missing at cycle %0d", open_due[0]));
      void'(open_due.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // Writes are made just after a strobe, so that each reaches the timer
  // well before the next one.
  task automatic after_strobe();
    @(posedge clk iff decimated_valid);
  endtask

  task automatic run_strobes(input int count);
    int target;
    target = strobe_total + count;
    while (strobe_total < target) @(posedge clk);
  endtask

  task automatic set_phase(input int value);
    write_register(TIMER_PHASE, 32'(value));
    model_phase = value & (TIMER_RANGE - 1);
    if (model_enabled) model_load = 1'b1;
  endtask

  task automatic set_offset(input int value);
    logic [31:0] read_data;
    write_register(BURST_CTRL, (32'(value) << 16) | 32'd14);
    model_offset = value & (TIMER_RANGE - 1);
    read_register(BURST_CTRL, read_data);
    check(read_data == ((32'(value) << 16) | 32'd14),
          $sformatf("BURST_CTRL reads 0x%08x after offset %0d", read_data, value));
  endtask

  task automatic start(input int phase);
    set_phase(phase);
    write_register(CTRL, 32'd1);
    model_enabled = 1'b1;
    model_load    = 1'b1;
    strobes_on    = 1'b1;
  endtask

  task automatic stop();
    strobes_on = 1'b0;
    repeat (STROBE_CYCLES + 4) @(posedge clk);
    write_register(CTRL, 32'd0);
    model_enabled = 1'b0;
  endtask

  // The design's wrap intervals since the last load, in strobes from the
  // loaded sample: the first is the rest of the pass that the phase began,
  // then whole half-frames.
  task automatic check_wraps(input int first, input int whole, input string label);
    check(design_intervals.size() >= whole + 1,
          $sformatf("%s: %0d wraps, expected at least %0d", label, design_intervals.size(), whole + 1));
    if (design_intervals.size() >= 1) begin
      check(design_intervals[0] == first,
            $sformatf("%s: first wrap after %0d strobes, expected %0d", label, design_intervals[0], first));
    end
    for (int index = 1; index <= whole && index < design_intervals.size(); index++) begin
      check(design_intervals[index] == HALF_FRAME,
            $sformatf("%s: wrap %0d after %0d strobes, expected %0d", label, index, design_intervals[index],
                      HALF_FRAME));
    end
    $display("%s: timer wraps after %0d strobes, then after %0d (expected %0d, then %0d)", label,
             (design_intervals.size() > 0) ? design_intervals[0] : 0,
             (design_intervals.size() > 1) ? design_intervals[1] : 0, first, HALF_FRAME);
  endtask

  int          values [3] = '{9600, 12992, 16383};
  logic [31:0] read_data;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // in-range reference: phase 0 and offset 100
    set_offset(100);
    start(0);
    run_strobes(2 * HALF_FRAME + 10);
    check_wraps(HALF_FRAME, 1, "phase 0");
    check(opens_expected == 2, $sformatf("phase 0: %0d opens expected, 2 wanted", opens_expected));

    // TIMER_PHASE above 9,599 while enabled
    foreach (values[index]) begin
      int value;
      int opens_before;
      value = values[index];
      after_strobe();
      set_phase(value);
      opens_before = opens_expected;
      run_strobes(1);
      read_register(TIMER_PHASE, read_data);
      check(read_data == 32'(value), $sformatf("TIMER_PHASE reads %0d after a load of %0d", read_data, value));
      run_strobes(TIMER_RANGE - value + 2 * HALF_FRAME + 10);
      check_wraps(TIMER_RANGE - value, 2, $sformatf("phase %0d while enabled", value));
      check(opens_expected - opens_before == 2,
            $sformatf("phase %0d: %0d opens, 2 expected", value, opens_expected - opens_before));
    end
    stop();

    // TIMER_PHASE above 9,599 taken at enable
    foreach (values[index]) begin
      start(values[index]);
      run_strobes(TIMER_RANGE - values[index] + HALF_FRAME + 10);
      check_wraps(TIMER_RANGE - values[index], 1, $sformatf("phase %0d at enable", values[index]));
      stop();
    end

    // BURST_CTRL offset above 9,599: no open while the timer stays in range,
    // one where a load's pass reaches it
    foreach (values[index]) begin
      int opens_before;
      set_offset(values[index]);
      start(0);
      opens_before = opens_expected;
      run_strobes(2 * HALF_FRAME + 10);
      check(opens_expected == opens_before,
            $sformatf("offset %0d: model opened a burst in range", values[index]));
      after_strobe();
      set_phase(HALF_FRAME);
      run_strobes(TIMER_RANGE - HALF_FRAME + HALF_FRAME + 10);
      check(opens_expected - opens_before == 1,
            $sformatf("offset %0d: %0d opens after a load of 9,600, 1 expected", values[index],
                      opens_expected - opens_before));
      stop();
    end

    repeat (10) @(posedge clk);
    check(opens_seen == opens_expected,
          $sformatf("%0d burst opens seen, %0d expected", opens_seen, opens_expected));
    $display("FIGURE strobes %0d", strobe_total);
    $display("FIGURE burst_opens %0d", opens_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000_000.0);
    $display("BENCH FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
