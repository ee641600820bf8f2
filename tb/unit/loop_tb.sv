// ============================================================================
// loop_tb.sv
// Unit testbench of loop_slice
// ============================================================================

`timescale 1ns/1ps

module loop_tb;

  localparam int GAIN_LATENCY = 10;
  localparam int EXACT_WIDTH  = 320;

  typedef logic [EXACT_WIDTH-1:0] exact_t;

  // register offsets
  localparam logic [7:0] LOOP_CTRL        = 8'h00;
  localparam logic [7:0] TARGET           = 8'h04;
  localparam logic [7:0] LOOP_GAIN        = 8'h08;
  localparam logic [7:0] GAIN_MIN         = 8'h0C;
  localparam logic [7:0] GAIN_MAX         = 8'h10;
  localparam logic [7:0] PRESET           = 8'h14;
  localparam logic [7:0] GAIN             = 8'h18;
  localparam logic [7:0] LOOP_STATUS      = 8'h1C;
  localparam logic [7:0] ACTIVE_TARGET    = 8'h20;
  localparam logic [7:0] ACTIVE_LOOP_GAIN = 8'h24;
  localparam logic [7:0] ACTIVE_GAIN_MIN  = 8'h28;
  localparam logic [7:0] ACTIVE_GAIN_MAX  = 8'h2C;
  localparam logic [7:0] LOOP_WINDOW      = 8'h30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_strb;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        burst_open;
  logic        burst_close;
  logic [23:0] burst_power;
  logic [15:0] gain_word;
  logic        gain_valid;
  logic        record_valid;
  logic [5:0]  record_address;
  logic [31:0] record_data;
  logic        record_ready;
  logic        saturated;

  loop_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_strb       (cfg_strb),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .burst_open     (burst_open),
    .burst_close    (burst_close),
    .burst_power    (burst_power),
    .gain_word      (gain_word),
    .gain_valid     (gain_valid),
    .record_valid   (record_valid),
    .record_address (record_address),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .saturated      (saturated)
  );

  // --------------------------------------------------------------------------
  // pfloat reference: round(a x b + c), exact integers in units of 2^-156
  // --------------------------------------------------------------------------

  function automatic int top_bit(input exact_t v);
    for (int i = EXACT_WIDTH - 1; i >= 0; i--)
      if (v[i])
        return i;
    return -1;
  endfunction

  // returns {overflow, underflow, result}
  function automatic logic [25:0] multiply_add(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    exact_t product;
    exact_t addend;
    exact_t sum;
    exact_t remainder;
    exact_t half;
    exact_t significand;
    logic   sign;
    int     position;
    int     exponent;
    product = (exact_t'(x[15:0]) * exact_t'(y[15:0])) << (int'(x[22:16]) + int'(y[22:16]));
    addend  = exact_t'(z[15:0]) << (int'(z[22:16]) + 78);
    if ((x[23] ^ y[23]) == z[23]) begin
      sum  = product + addend;
      sign = z[23];
    end else if (product >= addend) begin
      sum  = product - addend;
      sign = x[23] ^ y[23];
    end else begin
      sum  = addend - product;
      sign = z[23];
    end
    if (sum == 0)
      return 26'd0;
    position = top_bit(sum);
    if (position <= 15) begin
      significand = sum << (15 - position);
    end else begin
      significand = sum >> (position - 15);
      remainder   = sum & ((exact_t'(1) << (position - 15)) - 1);
      half        = exact_t'(1) << (position - 16);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 1;
      if (significand == exact_t'(32'h10000)) begin
        significand = exact_t'(32'h8000);
        position++;
      end
    end
    exponent = position - 93;
    if (exponent > 127)
      return {2'b10, sign, 23'h7FFFFF};
    if (exponent < 0)
      return {2'b01, 24'd0};
    return {2'b00, sign, 7'(exponent), significand[15:0]};
  endfunction

  // signed compare, any zero equal to zero
  function automatic real pfloat_value(input logic [23:0] v);
    real magnitude;
    int  exponent;
    if (v[15:0] == 16'd0)
      return 0.0;
    magnitude = $itor(v[15:0]);
    exponent  = int'(v[22:16]) - 78;
    for (int i = 0; i < exponent; i++)
      magnitude = magnitude * 2.0;
    for (int i = 0; i > exponent; i--)
      magnitude = magnitude / 2.0;
    return v[23] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] gain_word_of(input logic [23:0] g);
    real scaled;
    scaled = pfloat_value(g) * 4096.0;
    if (scaled <= 0.0)
      return 16'd0;
    if (scaled >= 65535.0)
      return 16'hFFFF;
    return 16'($floor(scaled));
  endfunction

  // --------------------------------------------------------------------------
  // Reference state of the slice
  // --------------------------------------------------------------------------

  logic        model_shadow_enable = 1'b0;
  logic        model_shadow_preset = 1'b0;
  logic [23:0] model_shadow [6];
  logic [4:0]  model_shadow_window = 5'd14;
  logic        model_commit = 1'b0;
  logic        model_enable = 1'b0;
  logic [23:0] model_active [4];
  logic [4:0]  model_window = 5'd14;
  logic [23:0] model_gain = 24'd0;
  logic [15:0] model_word = 16'd0;
  logic [3:0]  model_status = 4'd0;
  logic        model_saturation_seen = 1'b0;
  logic        slice_saturation_seen = 1'b0;
  int          model_updates = 0;
  logic [23:0] model_load;

  // shadow order: target, loop gain, min, max, preset
  localparam int T = 0;
  localparam int K = 1;
  localparam int LOW = 2;
  localparam int HIGH = 3;
  localparam int PRE = 4;

  task automatic model_open();
    if (model_commit) begin
      model_enable = model_shadow_enable;
      for (int i = 0; i < 4; i++)
        model_active[i] = model_shadow[i];
      model_window = model_shadow_window;
      if (!model_shadow_enable) begin
        model_gain = 24'd0;
        model_word = 16'd0;
      end else if (model_shadow_preset) begin
        model_gain = model_shadow[PRE];
      end
      model_commit = 1'b0;
    end
  endtask

  function automatic logic greater(input logic [23:0] x, input logic [23:0] y);
    return pfloat_value(x) > pfloat_value(y);
  endfunction

  // a limit with M = 0 is zero, written as all 24 bits 0
  function automatic logic [23:0] limit_value(input logic [23:0] limit);
    return (limit[15:0] == 16'd0) ? 24'd0 : limit;
  endfunction

  // returns 1 when an update runs
  function automatic logic model_close(input logic [23:0] power);
    logic [25:0] step;
    logic [23:0] error;
    logic [23:0] next_gain;
    logic        clamp_event;
    int          exponent;
    clamp_event = 1'b0;
    if (!model_enable)
      return 1'b0;
    exponent = int'(power[22:16]) - int'(model_window);
    if (power[15:0] == 16'd0) begin
      model_load = 24'd0;
    end else if (exponent < 0) begin
      model_load = 24'd0;
      model_status[1] = 1'b1;
    end else begin
      model_load = {1'b0, 7'(exponent), power[15:0]};
    end
    step  = multiply_add({~model_gain[23], model_gain[22:0]}, model_load, model_active[T]);
    error = step[23:0];
    model_saturation_seen |= step[25];
    model_status[0] |= step[25];
    model_status[1] |= step[24];
    step = multiply_add(model_active[K], error, model_gain);
    next_gain = step[23:0];
    model_status[0] |= step[25];
    model_status[1] |= step[24];
    if (greater(model_active[LOW], model_active[HIGH])) begin
      model_status[2] = 1'b1;
      if (greater(next_gain, model_active[HIGH]))
        model_status[3] = 1'b1;
      next_gain = limit_value(model_active[LOW]);
      clamp_event = 1'b1;
    end else if (greater(next_gain, model_active[HIGH])) begin
      model_status[3] = 1'b1;
      next_gain = limit_value(model_active[HIGH]);
      clamp_event = 1'b1;
    end else if (greater(model_active[LOW], next_gain)) begin
      model_status[2] = 1'b1;
      next_gain = limit_value(model_active[LOW]);
      clamp_event = 1'b1;
    end
    model_saturation_seen |= step[25] | clamp_event;
    model_gain = next_gain;
    model_word = gain_word_of(next_gain);
    model_updates++;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h (cycle %0d)", name, got, want, cycle);
    end
  endtask

  // expected gain words with the clock they are due in
  longint      due_cycle [$];
  logic [15:0] due_word [$];

  always @(negedge clk) begin
    if (rst_n && gain_valid) begin
      if (due_cycle.size() == 0) begin
        check("unexpected gain_valid", 32'(gain_word), 32'hXXXX);
      end else begin
        check("gain latency", 32'(cycle), 32'(due_cycle[0]));
        check("gain word", 32'(gain_word), 32'(due_word[0]));
        void'(due_cycle.pop_front());
        void'(due_word.pop_front());
      end
    end
    if (rst_n && due_cycle.size() != 0 && cycle > due_cycle[0]) begin
      check("gain_valid missing", 32'(cycle), 32'(due_cycle[0]));
      void'(due_cycle.pop_front());
      void'(due_word.pop_front());
    end
  end

  // state records: words 0 to 6 then the ring pair, ready at random
  int          record_words = 0;
  logic [5:0]  record_expected_address;
  int          record_position = 0;
  logic [31:0] record_gain = 32'd0;

  always @(negedge clk) begin
    if (rst_n && record_valid && record_ready) begin
      record_words++;
      if (record_position < 7)
        record_expected_address = 6'(record_position);
      else
        record_expected_address = 6'(8 + 2 * ((model_updates - 1) % 28) + record_position - 7);
      check("record address", 32'(record_address), 32'(record_expected_address));
      if (record_position == 0) begin
        check("record gain", record_data, {8'd0, model_gain});
        record_gain = record_data;
      end
      if (record_position == 3)
        check("record count", record_data, 32'(model_updates));
      record_position = (record_position == 8) ? 0 : record_position + 1;
    end
  end

  always @(posedge clk)
    if (saturated)
      slice_saturation_seen = 1'b1;

  always @(posedge clk) begin
    #1;
    record_ready <= ($urandom_range(0, 3) != 0);
  end

  // --------------------------------------------------------------------------
  // Bus and burst tasks
  // --------------------------------------------------------------------------

  task automatic step_clock();
    @(posedge clk);
    #1;
    cfg_req     = 1'b0;
    burst_open  = 1'b0;
    burst_close = 1'b0;
  endtask

  // request in the current clock, optionally with an open or a close
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output logic [31:0] read_value,
                        input logic with_open = 1'b0, input logic with_close = 1'b0,
                        input logic [23:0] power = 24'd0);
    cfg_req     = 1'b1;
    cfg_write   = write;
    cfg_addr    = address;
    cfg_wdata   = data;
    cfg_strb    = strobes;
    burst_open  = with_open;
    burst_close = with_close;
    burst_power = power;
    step_clock();
    if (cfg_ack)
      check("early ack", 32'(cfg_ack), 32'd0);
    step_clock();
    check("ack after 2 clocks", 32'(cfg_ack), 32'd1);
    read_value = cfg_rdata;
    step_clock();
    if (cfg_ack)
      check("late ack", 32'(cfg_ack), 32'd0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [31:0] unused;
    access(1'b1, address, data, strobes, unused);
    check("write data reads 0", unused, 32'd0);
    model_write(address, data, strobes);
  endtask

  task automatic model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index;
    index = -1;
    case (address)
      TARGET:    index = T;
      LOOP_GAIN: index = K;
      GAIN_MIN:  index = LOW;
      GAIN_MAX:  index = HIGH;
      PRESET:    index = PRE;
      default:   index = -1;
    endcase
    if (index >= 0)
      for (int lane = 0; lane < 3; lane++)
        if (strobes[lane])
          model_shadow[index][8 * lane +: 8] = data[8 * lane +: 8];
    if (address == LOOP_CTRL && strobes[0]) begin
      model_shadow_enable = data[0];
      model_shadow_preset = data[1];
    end
    if (address == LOOP_CTRL && strobes[1] && data[8])
      model_commit = 1'b1;
    if (address == LOOP_WINDOW && strobes[0])
      model_shadow_window = (data[4:0] < 5'd10) ? 5'd10 : (data[4:0] > 5'd17) ? 5'd17 : data[4:0];
    if (address == LOOP_STATUS && strobes[0])
      model_status = model_status & ~data[3:0];
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] value;
    access(1'b0, address, 32'($urandom()), 4'($urandom()), value);
    check($sformatf("read %h", address), value, want);
  endtask

  task automatic check_registers();
    read_check(LOOP_CTRL, {23'd0, model_commit, 6'd0, model_shadow_preset, model_shadow_enable});
    read_check(TARGET, {8'd0, model_shadow[T]});
    read_check(LOOP_GAIN, {8'd0, model_shadow[K]});
    read_check(GAIN_MIN, {8'd0, model_shadow[LOW]});
    read_check(GAIN_MAX, {8'd0, model_shadow[HIGH]});
    read_check(PRESET, {8'd0, model_shadow[PRE]});
    read_check(GAIN, {8'd0, model_gain});
    read_check(LOOP_STATUS, {16'(model_updates), 11'd0, model_enable, model_status});
    read_check(ACTIVE_TARGET, {8'd0, model_active[T]});
    read_check(ACTIVE_LOOP_GAIN, {8'd0, model_active[K]});
    read_check(ACTIVE_GAIN_MIN, {8'd0, model_active[LOW]});
    read_check(ACTIVE_GAIN_MAX, {8'd0, model_active[HIGH]});
    read_check(LOOP_WINDOW, {27'd0, model_shadow_window});
    read_check(8'h34, 32'd0);
    read_check(8'h3C, 32'd0);
    check("saturation event seen", 32'(slice_saturation_seen), 32'(model_saturation_seen));
    slice_saturation_seen = 1'b0;
    model_saturation_seen = 1'b0;
  endtask

  task automatic open_burst();
    burst_open = 1'b1;
    model_open();
    step_clock();
    repeat (2) step_clock();
  endtask

  task automatic close_burst(input logic [23:0] power);
    burst_close = 1'b1;
    burst_power = power;
    if (model_close(power)) begin
      due_cycle.push_back(cycle + GAIN_LATENCY);
      due_word.push_back(model_word);
    end
    step_clock();
    burst_power = 24'($urandom());
    repeat (GAIN_LATENCY + 40) step_clock();
    check("gain word holds", 32'(gain_word), 32'(model_word));
  endtask

  function automatic logic [23:0] pfloat(input logic sign, input int exponent, input logic [15:0] significand);
    return {sign, 7'(exponent), significand};
  endfunction

  // a power near the target after the window shift
  function automatic logic [23:0] random_power();
    return {1'b0, 7'($urandom_range(60, 90)), 1'b1, 15'($urandom())};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [23:0] ONE = 24'h3F8000;

  logic [31:0] value;

  initial begin
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    cfg_strb     = '0;
    burst_open   = 1'b0;
    burst_close  = 1'b0;
    burst_power  = '0;
    record_ready = 1'b0;
    for (int i = 0; i < 6; i++)
      model_shadow[i] = 24'd0;
    for (int i = 0; i < 4; i++)
      model_active[i] = 24'd0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step_clock();

    // reset values
    check_registers();

    // a close with the loop disabled gives no word
    close_burst(random_power());

    // parameters and a commit with preset: nothing moves before the open
    write_register(TARGET, {8'hFF, 1'b0, 7'd63, 16'h8000});
    write_register(LOOP_GAIN, pfloat(0, 61, 16'h8000));
    write_register(GAIN_MIN, pfloat(0, 58, 16'h8000));
    write_register(GAIN_MAX, pfloat(0, 66, 16'h8000));
    write_register(PRESET, ONE);
    write_register(LOOP_WINDOW, 32'd3);
    read_check(LOOP_WINDOW, 32'd10);
    write_register(LOOP_WINDOW, 32'd31);
    read_check(LOOP_WINDOW, 32'd17);
    write_register(LOOP_WINDOW, 32'd12);
    write_register(LOOP_CTRL, 32'h0000_0103);
    check_registers();
    close_burst(random_power());
    check_registers();

    // the open applies the commit and the preset
    open_burst();
    check_registers();

    // updates
    for (int burst = 0; burst < 12; burst++) begin
      close_burst(random_power());
      check_registers();
    end

    // a zero power and a power below the smallest load
    close_burst(24'h000000);
    close_burst(pfloat(0, 5, 16'h9000));
    check_registers();

    // byte strobes: only the middle byte of the target
    write_register(TARGET, 32'hAAAA_0000 | {8'd0, pfloat(0, 65, 16'hC000)}, 4'b0010);
    check_registers();

    // shadow write in the clock of an open: the open takes the old value
    write_register(LOOP_CTRL, 32'h0000_0101);
    access(1'b1, TARGET, {8'd0, pfloat(0, 64, 16'h8000)}, 4'hF, value, 1'b1);
    model_open();
    model_write(TARGET, {8'd0, pfloat(0, 64, 16'h8000)}, 4'hF);
    check_registers();
    close_burst(random_power());

    // shadow write in the clock of a close: the update uses the active value
    burst_close = 1'b1;
    burst_power = random_power();
    if (model_close(burst_power)) begin
      due_cycle.push_back(cycle + GAIN_LATENCY);
      due_word.push_back(model_word);
    end
    access(1'b1, TARGET, {8'd0, pfloat(0, 62, 16'h8000)}, 4'hF, value, 1'b0, 1'b1, burst_power);
    model_write(TARGET, {8'd0, pfloat(0, 62, 16'h8000)}, 4'hF);
    repeat (GAIN_LATENCY + 10) step_clock();
    check_registers();

    // commit written in the clock of an open stays pending
    access(1'b1, LOOP_CTRL, 32'h0000_0101, 4'hF, value, 1'b1);
    model_open();
    model_write(LOOP_CTRL, 32'h0000_0101, 4'hF);
    check_registers();
    open_burst();
    check_registers();

    // Gmin above Gmax: Gmin wins and the loop reports saturation
    write_register(GAIN_MIN, pfloat(0, 64, 16'hC000));
    write_register(GAIN_MAX, pfloat(0, 63, 16'h8000));
    write_register(LOOP_CTRL, 32'h0000_0101);
    open_burst();
    close_burst(random_power());
    check_registers();
    write_register(LOOP_GAIN, 24'd0);
    write_register(PRESET, pfloat(0, 64, 16'h8000));
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(random_power());
    check_registers();
    write_register(LOOP_STATUS, 32'h0000_000F, 4'b0001);
    check_registers();

    // gain word saturates above 16
    write_register(GAIN_MIN, pfloat(0, 58, 16'h8000));
    write_register(GAIN_MAX, pfloat(0, 80, 16'h8000));
    write_register(LOOP_GAIN, 24'd0);
    write_register(PRESET, pfloat(0, 67, 16'hA000));
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(random_power());
    check("saturated word", 32'(gain_word), 32'hFFFF);
    write_register(PRESET, pfloat(0, 66, 16'hFFFF));
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(random_power());
    check_registers();

    // a negative gain gives a zero word
    write_register(GAIN_MIN, pfloat(1, 70, 16'h8000));
    write_register(PRESET, pfloat(1, 63, 16'h8000));
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(random_power());
    check("negative gain word", 32'(gain_word), 32'd0);

    // A clamp to a limit with M = 0 gives G = 0x000000. The constant input
    // I = 1000, Q = 0 over 2^10 strobes gives a burst power of 1.024e9.
    write_register(TARGET, pfloat(0, 92, 16'hEE6B));
    write_register(LOOP_GAIN, ONE);
    write_register(GAIN_MIN, 24'hFFFFFF);
    write_register(GAIN_MAX, 24'h610000);
    write_register(PRESET, ONE);
    write_register(LOOP_WINDOW, 32'd10);
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(pfloat(0, 92, 16'hF424));
    check_registers();
    read_check(GAIN, 32'h0000_0000);
    check("record word 0 at a zero Gmax", record_gain, 32'h0000_0000);
    write_register(TARGET, pfloat(1, 92, 16'hEE6B));
    write_register(GAIN_MIN, 24'hD50000);
    write_register(GAIN_MAX, 24'h7FFFFF);
    write_register(LOOP_CTRL, 32'h0000_0103);
    open_burst();
    close_burst(pfloat(0, 92, 16'hF424));
    check_registers();
    read_check(GAIN, 32'h0000_0000);
    check("record word 0 at a zero Gmin", record_gain, 32'h0000_0000);
    write_register(LOOP_WINDOW, 32'd12);

    // disable: gain and word go to zero, no more words
    write_register(LOOP_CTRL, 32'h0000_0100);
    open_burst();
    repeat (2) step_clock();
    check("disabled word", 32'(gain_word), 32'd0);
    close_burst(random_power());
    check_registers();

    // enable again from zero gain, random parameters
    write_register(GAIN_MIN, pfloat(0, 50, 16'h8000));
    write_register(GAIN_MAX, pfloat(0, 66, 16'hF000));
    write_register(TARGET, pfloat(0, 63, 16'h8000));
    write_register(LOOP_GAIN, pfloat(0, 62, 16'h8000));
    write_register(LOOP_CTRL, 32'h0000_0101);
    open_burst();
    for (int burst = 0; burst < 30; burst++) begin
      if (burst % 10 == 5) begin
        write_register(LOOP_GAIN, {1'b0, 7'($urandom_range(55, 66)), 1'b1, 15'($urandom())});
        write_register(TARGET, {1'b0, 7'($urandom_range(55, 70)), 1'b1, 15'($urandom())});
        write_register(LOOP_CTRL, 32'h0000_0101);
        open_burst();
      end
      close_burst(random_power());
    end
    check_registers();

    repeat (60) step_clock();
    check("record words", 32'(record_words), 32'(9 * model_updates));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
