// ============================================================================
// csm_maf.sv
// Pipelined pfloat multiply-add with single rounding
// ============================================================================

// Data flow after "Second-Generation RISC Floating Point with Multiply-Add
// Fused", Sections II and III. Stage 1 reduces the partial products to carry-
// save form while the addend is aligned, and merges the aligned addend in one
// carry-save row. Stage 2 adds the two rows with an end-around carry while a
// leading-zero anticipator predicts the normalization shift from the same
// rows. Stage 3 shifts, corrects the prediction by one place and rounds.

module csm_maf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic [23:0] c,
  output logic        out_valid,
  output logic [23:0] result,
  output logic        overflow,
  output logic        underflow
);

  // The sum window has 52 bits. Bit 0 is the sticky bit of addend bits
  // aligned below the product, bits 32:1 take the product, and bits 50:35
  // take the addend when it is 34 or more places above the product.
  localparam int WINDOW = 52;

  // ==========================================================================
  // Stage 1: carry-save product, addend alignment, 3:2 merge
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Exponents
  // --------------------------------------------------------------------------

  logic        product_sign;
  logic        product_zero;
  logic        addend_zero;
  logic        subtract;
  logic [9:0]  product_exponent;
  logic [9:0]  addend_exponent;
  logic [9:0]  difference;
  logic        addend_above;
  logic        addend_below;
  logic        addend_only;

  assign product_sign = a[23] ^ b[23];
  assign product_zero = (a[15:0] == 16'd0) | (b[15:0] == 16'd0);
  assign addend_zero  = (c[15:0] == 16'd0);
  assign subtract     = product_sign ^ c[23];

  assign product_exponent = 10'(a[22:16]) + 10'(b[22:16]) - 10'd78;
  assign addend_exponent  = 10'(c[22:16]) - 10'd34;

  // right shift of the addend from its leftmost place
  assign difference   = 10'(a[22:16]) + 10'(b[22:16]) - 10'(c[22:16]) - 10'd44;
  assign addend_above = difference[9];
  assign addend_below = ~difference[9] & (difference[8:6] != 3'd0);

  // A zero product leaves the addend alone in its leftmost place.
  assign addend_only = product_zero | (~addend_zero & addend_above);

  // --------------------------------------------------------------------------
  // Addend alignment
  // --------------------------------------------------------------------------

  // The shifter takes the low difference bits at once; the range cases
  // replace its output afterwards, so they do not wait in front of it.
  logic [49:0]       shifted;
  logic [15:0]       below_mask;
  logic              shifted_sticky;
  logic [WINDOW-1:0] aligned;
  logic [WINDOW-1:0] addend_row;

  assign shifted = {c[15:0], 34'd0} >> difference[5:0];

  // addend bit j falls below the window when j < difference - 34
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      below_mask[index] = (difference[5:0] > 6'(index + 34));
    end
  end

  assign shifted_sticky = |(c[15:0] & below_mask);

  always_comb begin
    if (addend_only) begin
      aligned = {1'b0, c[15:0], 35'd0};
    end else if (addend_zero || addend_below) begin
      aligned = {51'd0, ~addend_zero};
    end else begin
      aligned = {1'b0, shifted, shifted_sticky};
    end
  end

  assign addend_row = subtract ? ~aligned : aligned;

  // --------------------------------------------------------------------------
  // Partial product reduction
  // --------------------------------------------------------------------------

  // Sixteen partial products reduced by rows of carry-save adders
  // (16, 11, 8, 6, 4, 3, 2 rows). Every row is nonnegative and the rows
  // sum to the product, so no row carries out of 32 bits.
  localparam int ROW_COUNT [7] = '{16, 11, 8, 6, 4, 3, 2};

  function automatic logic [63:0] reduce(input logic [15:0] left, input logic [15:0] right);
    logic [31:0] rows      [16];
    logic [31:0] next_rows [16];
    for (int row = 0; row < 16; row++) begin
      rows[row] = {16'd0, left & {16{right[row]}}} << row;
    end
    for (int level = 0; level < 6; level++) begin
      for (int row = 0; row < 16; row++) begin
        next_rows[row] = 32'd0;
      end
      for (int group = 0; group < ROW_COUNT[level] / 3; group++) begin
        next_rows[2 * group]     = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next_rows[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                  | (rows[3 * group] & rows[3 * group + 2])
                                  | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
      for (int row = (ROW_COUNT[level] / 3) * 3; row < ROW_COUNT[level]; row++) begin
        next_rows[row - ROW_COUNT[level] / 3] = rows[row];
      end
      rows = next_rows;
    end
    return {rows[1], rows[0]};
  endfunction

  logic [63:0]       product_rows;
  logic [WINDOW-1:0] product_first;
  logic [WINDOW-1:0] product_second;
  logic [WINDOW-1:0] merged_sum;
  logic [WINDOW-2:0] merged_carry;

  assign product_rows   = reduce(a[15:0], b[15:0]);
  assign product_first  = {19'd0, product_rows[31:0], 1'b0};
  assign product_second = {19'd0, product_rows[63:32], 1'b0};

  // --------------------------------------------------------------------------
  // 3:2 merge of the addend row
  // --------------------------------------------------------------------------

  // Window bit 51 is zero in both product rows and in the aligned addend, so
  // the carry out of bit 51 is always zero and is not kept.
  assign merged_sum   = product_first ^ product_second ^ addend_row;
  assign merged_carry = (product_first[WINDOW-2:0] & product_second[WINDOW-2:0])
                      | (product_first[WINDOW-2:0] & addend_row[WINDOW-2:0])
                      | (product_second[WINDOW-2:0] & addend_row[WINDOW-2:0]);

  logic              stage1_valid;
  logic [WINDOW-1:0] stage1_sum;
  logic [WINDOW-1:1] stage1_carry;
  logic              stage1_subtract;
  logic              stage1_product_sign;
  logic              stage1_addend_sign;
  logic [9:0]        stage1_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // The data stages clock only behind a valid operation. The loop slices'
  // units idle between bursts and the cell tables' between detections.
  logic clk_stage1;

  csm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_sum          <= merged_sum;
    stage1_carry        <= merged_carry;
    stage1_subtract     <= subtract;
    stage1_product_sign <= product_sign;
    stage1_addend_sign  <= c[23];
    stage1_exponent     <= addend_only ? addend_exponent : product_exponent;
  end

  // ==========================================================================
  // Stage 2: end-around-carry add, leading-zero anticipation
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Adder
  // --------------------------------------------------------------------------

  // Sum with end-around carry: for a subtraction the rows hold
  // product + ~addend, the carry out is added back at the bottom when the
  // product is larger, and the bits are inverted when the addend is larger,
  // so a single adder gives the magnitude.
  function automatic logic [WINDOW:0] end_around_add(input logic [WINDOW-1:0] left,
                                                    input logic [WINDOW-1:0] right,
                                                    input logic              end_around);
    logic [WINDOW-1:0] generate_bits;
    logic [WINDOW-1:0] propagate_bits;
    logic [WINDOW-1:0] half_sum;
    logic [WINDOW-1:0] carries;
    logic              carry_out;
    generate_bits  = left & right;
    propagate_bits = left ^ right;
    half_sum       = propagate_bits;
    for (int distance = 1; distance < WINDOW; distance = distance * 2) begin
      for (int index = WINDOW - 1; index >= distance; index--) begin
        generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
    end
    carry_out = generate_bits[WINDOW-1];
    carries   = {generate_bits[WINDOW-2:0], 1'b0}
              | ({propagate_bits[WINDOW-2:0], 1'b1} & {WINDOW{end_around & carry_out}});
    return {carry_out, half_sum ^ carries};
  endfunction

  logic [WINDOW-1:0] carry_row;
  logic [WINDOW:0]   sum;
  logic              negative;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  assign carry_row   = {stage1_carry, 1'b0};
  assign sum         = end_around_add(stage1_sum, carry_row, stage1_subtract);
  assign negative    = stage1_subtract & ~sum[WINDOW];
  assign magnitude   = sum[WINDOW-1:0] ^ {WINDOW{negative}};
  assign result_sign = negative ? stage1_addend_sign : stage1_product_sign;

  // --------------------------------------------------------------------------
  // Leading-zero anticipation
  // --------------------------------------------------------------------------

  // Each bit of the indicator marks a place where the two's complement sum
  // of the rows can first differ from its sign, from the generate, propagate
  // and zero tokens of the bit, its upper neighbour and its lower neighbour.
  // The first marked place is the leading digit or one place above it.
  function automatic logic [WINDOW-1:0] indicator(input logic [WINDOW-1:0] left,
                                                 input logic [WINDOW-1:0] right);
    logic [WINDOW:0]   propagate_bits;
    logic [WINDOW-1:0] generate_bits;
    logic [WINDOW-1:0] zero_bits;
    logic [WINDOW:0]   generate_below;
    logic [WINDOW:0]   zero_below;
    logic [WINDOW-1:0] marks;
    propagate_bits = {left[WINDOW-1] ^ right[WINDOW-1], left ^ right};
    generate_bits  = left & right;
    zero_bits      = ~left & ~right;
    generate_below = {generate_bits, 1'b0};
    zero_below     = {zero_bits, 1'b1};
    for (int index = 0; index < WINDOW; index++) begin
      if (propagate_bits[index + 1]) begin
        marks[index] = (generate_bits[index] & ~zero_below[index])
                     | (zero_bits[index] & ~generate_below[index]);
      end else begin
        marks[index] = (zero_bits[index] & ~zero_below[index])
                     | (generate_bits[index] & ~generate_below[index]);
      end
    end
    return marks;
  endfunction

  // leading-zero count as a tree of group merges on 64 bits
  function automatic logic [5:0] leading_zero_count(input logic [63:0] bits);
    logic       group_zero  [64];
    logic [5:0] group_count [64];
    for (int index = 0; index < 64; index++) begin
      group_zero[index]  = ~bits[index];
      group_count[index] = 6'd0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int group = 0; group < (64 >> level); group++) begin
        if (group_zero[2 * group + 1]) begin
          group_count[group] = 6'(1 << (level - 1)) | group_count[2 * group];
        end else begin
          group_count[group] = group_count[2 * group + 1];
        end
        group_zero[group] = group_zero[2 * group + 1] & group_zero[2 * group];
      end
    end
    return group_count[0];
  endfunction

  // Two predictions: the rows as they are, which suit a sum and a negative
  // difference (the magnitude is the complement of the rows' sum), and the
  // rows plus one in the free carry bit 0, which suit a positive difference
  // (the magnitude is the rows' sum plus the end-around carry). They differ
  // only in indicator bits 1:0, so synthesis shares the upper count tree.
  logic [WINDOW-1:0] marks_plain;
  logic [WINDOW-1:0] marks_plus;
  logic [5:0]        estimate_plain;
  logic [5:0]        estimate_plus;
  logic [5:0]        estimate;

  assign marks_plain = indicator(stage1_sum, carry_row);
  assign marks_plus  = indicator(stage1_sum, {stage1_carry, 1'b1});

  assign estimate_plain = leading_zero_count({marks_plain, 12'd0});
  assign estimate_plus  = leading_zero_count({marks_plus, 12'd0});
  assign estimate       = (stage1_subtract & sum[WINDOW]) ? estimate_plus : estimate_plain;

  // --------------------------------------------------------------------------
  // Coarse normalization by 16 and 32 places
  // --------------------------------------------------------------------------

  // Both predictions differ only in counts 50, 51 and 63, whose upper two
  // bits are equal, so the first two shifter levels need not wait for the
  // adder's carry out and the shift ends just after the magnitude.
  logic [WINDOW-1:0] shifted_coarse;

  assign shifted_coarse = magnitude << {estimate_plain[5:4], 4'd0};

  logic              stage2_valid;
  logic [WINDOW-1:0] stage2_magnitude;
  logic [3:0]        stage2_shift;
  logic              stage2_sign;
  logic [9:0]        stage2_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic clk_stage2;

  csm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_stage2)
  );

  // leading one at window bit 51 - count, so E = exponent + 35 - count
  always_ff @(posedge clk_stage2) begin
    stage2_magnitude <= shifted_coarse;
    stage2_shift     <= estimate[3:0];
    stage2_sign      <= result_sign;
    stage2_exponent  <= stage1_exponent + 10'd35 - 10'(estimate);
  end

  // ==========================================================================
  // Stage 3: fine normalization, rounding for both leading-one places, limits
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fine normalization
  // --------------------------------------------------------------------------

  // After the predicted shift the leading one is at bit 51 (upper) or at
  // bit 50, when the prediction was one place short. Both cases are rounded
  // in parallel and the upper bit selects the result.
  logic [WINDOW-1:0] normalized;
  logic              upper;
  logic              nonzero;

  assign normalized = stage2_magnitude << stage2_shift;
  assign upper      = normalized[WINDOW-1];
  assign nonzero    = normalized[WINDOW-1] | normalized[WINDOW-2];

  // Bits below the guard bit are magnitude bits 34 - shift down to 0, so
  // both sticky bits are taken from the magnitude beside the shifter.
  logic [5:0]        mask_shift;
  logic [WINDOW-1:0] sticky_mask;
  logic              sticky_upper;
  logic              sticky_lower;

  assign mask_shift   = 6'd17 + 6'(stage2_shift);
  assign sticky_mask  = {WINDOW{1'b1}} >> mask_shift;
  assign sticky_upper = |(stage2_magnitude & sticky_mask);
  assign sticky_lower = |(stage2_magnitude & {1'b0, sticky_mask[WINDOW-1:1]});

  // --------------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------------

  // A carry out of the significand leaves zeros below it, so bit 15 of the
  // rounded significand is the carry or bit 15.
  logic        round_up_upper;
  logic        round_up_lower;
  logic [16:0] rounded_upper;
  logic [16:0] rounded_lower;
  logic [15:0] mantissa_upper;
  logic [15:0] mantissa_lower;
  logic [15:0] mantissa;

  assign round_up_upper = normalized[WINDOW-17] & (sticky_upper | normalized[WINDOW-16]);
  assign round_up_lower = normalized[WINDOW-18] & (sticky_lower | normalized[WINDOW-17]);

  assign rounded_upper = {1'b0, normalized[WINDOW-1 -: 16]} + {16'd0, round_up_upper};
  assign rounded_lower = {1'b0, normalized[WINDOW-2 -: 16]} + {16'd0, round_up_lower};

  assign mantissa_upper = {rounded_upper[16] | rounded_upper[15], rounded_upper[14:0]};
  assign mantissa_lower = {rounded_lower[16] | rounded_lower[15], rounded_lower[14:0]};
  assign mantissa       = upper ? mantissa_upper : mantissa_lower;

  // --------------------------------------------------------------------------
  // Exponent and limits
  // --------------------------------------------------------------------------

  // Exponent candidates and their range flags are ready before the rounding
  // carry: one place down for the lower case, one up for a carry.
  logic [9:0]  exponent_down;
  logic [9:0]  exponent_up;
  logic        low_down;
  logic        low_middle;
  logic        low_up;
  logic        high_down;
  logic        high_middle;
  logic        high_up;

  assign exponent_down = stage2_exponent - 10'd1;
  assign exponent_up   = stage2_exponent + 10'd1;

  assign low_down    = exponent_down[9];
  assign low_middle  = stage2_exponent[9];
  assign low_up      = exponent_up[9];
  assign high_down   = ~exponent_down[9] & (exponent_down[8:7] != 2'b00);
  assign high_middle = ~stage2_exponent[9] & (stage2_exponent[8:7] != 2'b00);
  assign high_up     = ~exponent_up[9] & (exponent_up[8:7] != 2'b00);

  logic [6:0]  exponent;
  logic        exponent_low;
  logic        exponent_high;

  always_comb begin
    if (upper && rounded_upper[16]) begin
      exponent      = exponent_up[6:0];
      exponent_low  = low_up;
      exponent_high = high_up;
    end else if (upper || rounded_lower[16]) begin
      exponent      = stage2_exponent[6:0];
      exponent_low  = low_middle;
      exponent_high = high_middle;
    end else begin
      exponent      = exponent_down[6:0];
      exponent_low  = low_down;
      exponent_high = high_down;
    end
  end

  logic        in_range;
  logic        saturate;
  logic [23:0] result_next;

  assign in_range    = nonzero & ~exponent_low & ~exponent_high;
  assign saturate    = nonzero & exponent_high;
  assign result_next = ({24{in_range}} & {stage2_sign, exponent, mantissa})
                     | ({24{saturate}} & {stage2_sign, 23'h7FFFFF});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result    <= 24'd0;
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      result    <= result_next;
      overflow  <= stage2_valid & saturate;
      underflow <= stage2_valid & nonzero & exponent_low;
    end
  end

endmodule
