// ============================================================================
// maf_tb.sv
// Unit testbench of csm_maf against an exact model
// ============================================================================

`timescale 1ns/1ps

module maf_tb;

  localparam int NUM_RANDOM = 240000;
  localparam int LATENCY    = 3;

  // exact values are integers in units of 2^-156
  localparam int EXACT_WIDTH = 320;

  typedef logic [EXACT_WIDTH-1:0] exact_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] c;
  logic        out_valid;
  logic [23:0] result;
  logic        overflow;
  logic        underflow;

  csm_maf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .a           (a),
    .b           (b),
    .c           (c),
    .out_valid   (out_valid),
    .result      (result),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  // --------------------------------------------------------------------------
  // Exact model
  // --------------------------------------------------------------------------

  // Outcome classes, counted so that every corner is seen to be reached
  typedef enum int {
    CLASS_EXACT,
    CLASS_STICKY,
    CLASS_TIE_DOWN,
    CLASS_TIE_UP,
    CLASS_CARRY,
    CLASS_OVERFLOW,
    CLASS_UNDERFLOW,
    CLASS_MIN_NORMAL,
    CLASS_CANCEL_ZERO,
    CLASS_CANCEL_NEAR,
    CLASS_ZERO_OPERAND,
    CLASS_NEGATIVE,
    NUM_CLASSES
  } class_t;

  typedef struct {
    logic [23:0] result;
    logic        overflow;
    logic        underflow;
    logic [NUM_CLASSES-1:0] classes;
  } outcome_t;

  // value = (-1)^s x M x 2^(E - 78) = (-1)^s x (M << (E + 78)) units
  function automatic exact_t magnitude_of_addend(input logic [23:0] v);
    return exact_t'(v[15:0]) << (int'(v[22:16]) + 78);
  endfunction

  function automatic exact_t magnitude_of_product(input logic [23:0] x, input logic [23:0] y);
    exact_t product;
    product = exact_t'(x[15:0]) * exact_t'(y[15:0]);
    return product << (int'(x[22:16]) + int'(y[22:16]));
  endfunction

  function automatic int top_bit(input exact_t v);
    for (int i = EXACT_WIDTH - 1; i >= 0; i--)
      if (v[i])
        return i;
    return -1;
  endfunction

  function automatic outcome_t model(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    outcome_t out;
    exact_t   product;
    exact_t   addend;
    exact_t   sum;
    exact_t   remainder;
    exact_t   half;
    exact_t   significand;
    logic     product_sign;
    logic     sign;
    int       position;
    int       drop;
    int       exponent;
    int       largest;

    out.result    = 24'd0;
    out.overflow  = 1'b0;
    out.underflow = 1'b0;
    out.classes   = '0;

    product      = magnitude_of_product(x, y);
    addend       = magnitude_of_addend(z);
    product_sign = x[23] ^ y[23];
    if (product == 0 || addend == 0)
      out.classes[CLASS_ZERO_OPERAND] = 1'b1;

    if (product_sign == z[23]) begin
      sum  = product + addend;
      sign = product_sign;
    end else if (product >= addend) begin
      sum  = product - addend;
      sign = product_sign;
    end else begin
      sum  = addend - product;
      sign = z[23];
    end

    if (sum == 0) begin
      if (product != 0 && addend != 0)
        out.classes[CLASS_CANCEL_ZERO] = 1'b1;
      return out;
    end

    position = top_bit(sum);
    largest  = (top_bit(product) > top_bit(addend)) ? top_bit(product) : top_bit(addend);
    if (product != 0 && addend != 0 && largest - position >= 8)
      out.classes[CLASS_CANCEL_NEAR] = 1'b1;
    if (sign)
      out.classes[CLASS_NEGATIVE] = 1'b1;

    // round to 16 significant bits, nearest even
    if (position <= 15) begin
      significand = sum << (15 - position);
      out.classes[CLASS_EXACT] = 1'b1;
    end else begin
      drop        = position - 15;
      significand = sum >> drop;
      remainder   = sum & ((exact_t'(1) << drop) - 1);
      half        = exact_t'(1) << (drop - 1);
      if (remainder == 0)
        out.classes[CLASS_EXACT] = 1'b1;
      else if (remainder == half && significand[0])
        out.classes[CLASS_TIE_UP] = 1'b1;
      else if (remainder == half)
        out.classes[CLASS_TIE_DOWN] = 1'b1;
      else
        out.classes[CLASS_STICKY] = 1'b1;
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 1;
      if (significand == exact_t'(32'h10000)) begin
        significand = exact_t'(32'h8000);
        position++;
        out.classes[CLASS_CARRY] = 1'b1;
      end
    end

    // units of 2^-156 and the leading one at bit 15 give E = position - 93
    exponent = position - 93;
    if (exponent > 127) begin
      out.result   = {sign, 7'h7F, 16'hFFFF};
      out.overflow = 1'b1;
      out.classes[CLASS_OVERFLOW] = 1'b1;
    end else if (exponent < 0) begin
      out.underflow = 1'b1;
      out.classes[CLASS_UNDERFLOW] = 1'b1;
    end else begin
      out.result = {sign, 7'(exponent), significand[15:0]};
      if (exponent == 0 && out.classes[CLASS_CARRY])
        out.classes[CLASS_MIN_NORMAL] = 1'b1;
    end
    return out;
  endfunction

  // --------------------------------------------------------------------------
  // Operand generators
  // --------------------------------------------------------------------------

  function automatic logic [23:0] pfloat(input logic sign, input int exponent, input logic [15:0] significand);
    return {sign, 7'(exponent), significand};
  endfunction

  function automatic logic [23:0] random_normal();
    return {1'($urandom()), 7'($urandom()), 1'b1, 15'($urandom())};
  endfunction

  // exponent clamped to the format
  function automatic int clamp_exponent(input int exponent);
    if (exponent < 0)
      return 0;
    if (exponent > 127)
      return 127;
    return exponent;
  endfunction

  // significand with a random number of low zero bits
  function automatic logic [15:0] random_significand();
    logic [15:0] value;
    value = {1'b1, 15'($urandom())};
    return value & (16'hFFFF << $urandom_range(0, 15));
  endfunction

  logic [23:0] next_a;
  logic [23:0] next_b;
  logic [23:0] next_c;

  task automatic make_random(input int kind);
    outcome_t    rounded_product;
    logic [15:0] tweak;
    next_a = random_normal();
    next_b = random_normal();
    next_c = random_normal();
    case (kind)
      // full range
      0: begin
      end
      // addend near the product
      1: begin
        next_c[22:16] = 7'(clamp_exponent(int'(next_a[22:16]) + int'(next_b[22:16]) - 63 + $urandom_range(0, 40) - 20));
      end
      // cancellation: addend is minus the rounded product, moved a few units
      2: begin
        next_a[15:0]    = random_significand();
        next_b[15:0]    = random_significand();
        next_a[22:16]   = 7'($urandom_range(32, 95));
        next_b[22:16]   = 7'($urandom_range(32, 95));
        rounded_product = model(next_a, next_b, 24'd0);
        next_c          = rounded_product.result;
        next_c[23]      = ~next_c[23];
        tweak           = 16'($urandom_range(0, 6));
        if (next_c[15:0] != 16'd0 && $urandom_range(0, 1) == 1 && tweak < 3)
          next_c[15:0] = next_c[15:0] - tweak;
        else if (next_c[15:0] != 16'd0 && next_c[15:0] < 16'hFFF0 && tweak < 3)
          next_c[15:0] = next_c[15:0] + tweak;
      end
      // ties and sticky bits: a short product and an addend at its rounding place
      3: begin
        next_b[15:0]  = 16'h8000;
        next_c[15:0]  = ($urandom_range(0, 1) == 1) ? 16'h8000 : {1'b1, 15'($urandom_range(0, 3))};
        next_a[22:16] = 7'($urandom_range(16, 100));
        next_b[22:16] = 7'($urandom_range(16, 100));
        next_c[22:16] = 7'(clamp_exponent(int'(next_a[22:16]) + int'(next_b[22:16]) - 63 - 16 - $urandom_range(0, 1)));
      end
      // zero operands with any exponent and sign bits
      4: begin
        case ($urandom_range(0, 2))
          0: next_a[15:0] = 16'd0;
          1: next_b[15:0] = 16'd0;
          default: next_c[15:0] = 16'd0;
        endcase
      end
      // bottom of the range
      5: begin
        next_a[22:16] = 7'($urandom_range(0, 40));
        next_b[22:16] = 7'($urandom_range(0, 40));
        next_c[22:16] = 7'($urandom_range(0, 4));
        if ($urandom_range(0, 1) == 1)
          next_c[15:0] = 16'd0;
      end
      // top of the range
      default: begin
        next_a[22:16] = 7'($urandom_range(90, 127));
        next_b[22:16] = 7'($urandom_range(90, 127));
        next_c[22:16] = 7'($urandom_range(110, 127));
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    longint      issue_cycle;
  } request_t;

  request_t sent [$];
  longint   cycle = 0;
  int       passed = 0;
  int       failed = 0;
  int       class_count [NUM_CLASSES];

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic report_failure(input string text);
    failed++;
    if (failed <= 20)
      $display("FAIL %s", text);
  endtask

  always @(negedge clk) begin
    request_t request;
    outcome_t want;
    if (rst_n && out_valid) begin
      if (sent.size() == 0) begin
        report_failure("out_valid with nothing issued");
      end else begin
        request = sent.pop_front();
        want    = model(request.a, request.b, request.c);
        for (int k = 0; k < NUM_CLASSES; k++)
          if (want.classes[k])
            class_count[k]++;
        if (cycle - request.issue_cycle != LATENCY)
          report_failure($sformatf("latency %0d", cycle - request.issue_cycle));
        else if (result !== want.result || overflow !== want.overflow || underflow !== want.underflow)
          report_failure($sformatf("a %h b %h c %h: got %h o%b u%b, expected %h o%b u%b",
                                   request.a, request.b, request.c, result, overflow, underflow,
                                   want.result, want.overflow, want.underflow));
        else
          passed++;
      end
    end
    if (rst_n && !out_valid && (overflow || underflow))
      report_failure("flag without out_valid");
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic issue(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    request_t request;
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    a        = x;
    b        = y;
    c        = z;
    request.a           = x;
    request.b           = y;
    request.c           = z;
    request.issue_cycle = cycle;
    sent.push_back(request);
  endtask

  task automatic idle();
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    a        = 24'($urandom());
    b        = 24'($urandom());
    c        = 24'($urandom());
  endtask

  localparam logic [23:0] ONE       = 24'h3F8000;

  class_t outcome_class;
  localparam logic [23:0] MINUS_ONE = 24'hBF8000;

  initial begin
    in_valid = 1'b0;
    a        = '0;
    b        = '0;
    c        = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // directed corners
    issue(ONE, ONE, 24'd0);
    issue(ONE, ONE, MINUS_ONE);
    issue(MINUS_ONE, ONE, ONE);
    issue(24'h3F8000, 24'h3F8001, 24'hBF8001);
    // 1 + 2^-16: tie, stays even
    issue(ONE, ONE, pfloat(0, 63 - 16, 16'h8000));
    // (1 + 2^-15) + 2^-16: tie, rounds up to even
    issue(pfloat(0, 63, 16'h8001), ONE, pfloat(0, 63 - 16, 16'h8000));
    // just above and below the tie
    issue(ONE, ONE, pfloat(0, 63 - 16, 16'h8001));
    issue(ONE, ONE, pfloat(1, 63 - 17, 16'hFFFF));
    // 1 - 2^-17 rounds back to 1
    issue(ONE, ONE, pfloat(1, 63 - 17, 16'h8000));
    // overflow to saturation, both signs
    issue(24'h7FFFFF, 24'h7FFFFF, 24'd0);
    issue(24'hFFFFFF, 24'h7FFFFF, 24'h7FFFFF);
    issue(24'h7FFFFF, ONE, 24'h7F8000);
    // largest value plus half an ulp: rounds up and overflows
    issue(24'h7FFFFF, ONE, pfloat(0, 127 - 16, 16'h8000));
    // underflow to zero
    issue(24'h008000, 24'h008000, 24'd0);
    issue(24'h808000, 24'h3E8000, 24'd0);
    // product 0x7FFFFFFE at E = -1 rounds up to the smallest normal
    issue(pfloat(0, 0, 16'h8001), pfloat(0, 62, 16'hFFFE), 24'd0);
    issue(pfloat(1, 0, 16'h8001), pfloat(0, 62, 16'hFFFE), 24'd0);
    issue(pfloat(0, 0, 16'h8001), pfloat(0, 62, 16'hFFFD), 24'd0);
    issue(pfloat(0, 0, 16'hFFFF), pfloat(0, 62, 16'h8000), pfloat(0, 0, 16'h8000));
    // zero operands with stray exponent and sign bits
    issue(24'hFF0000, ONE, ONE);
    issue(ONE, 24'h7F0000, MINUS_ONE);
    issue(24'h850000, 24'h7F0000, 24'hFF0000);
    issue(ONE, ONE, 24'hFF0000);
    issue(24'h7FFFFF, 24'h7FFFFF, 24'hFF0000);
    // addend far above and far below the product
    issue(24'h008000, 24'h008000, 24'h7F8000);
    issue(24'h008000, 24'h008001, 24'hFF8000);
    issue(24'h7F8000, 24'h7F8000, 24'h008000);
    issue(24'h7F8000, 24'h408000, 24'h80FFFF);
    idle();

    // random operations, idle clocks between some of them
    for (int op = 0; op < NUM_RANDOM; op++) begin
      make_random($urandom_range(0, 6));
      if ($urandom_range(0, 15) == 0)
        idle();
      issue(next_a, next_b, next_c);
    end
    idle();
    repeat (LATENCY + 2) @(posedge clk);

    if (sent.size() != 0)
      report_failure($sformatf("%0d results missing", sent.size()));
    for (int k = 0; k < NUM_CLASSES; k++) begin
      outcome_class = class_t'(k);
      $display("%-18s %0d", outcome_class.name(), class_count[k]);
      if (class_count[k] == 0)
        report_failure($sformatf("%s never reached", outcome_class.name()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
