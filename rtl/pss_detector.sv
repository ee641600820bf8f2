// ============================================================================
// pss_detector.sv
// PSS metric, threshold test and peak window
// ============================================================================

module pss_detector
  import csm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             enable_start,
  input  logic                             correlation_valid,
  input  logic [NUM_CORRELATORS-1:0][19:0] correlation_re,
  input  logic [NUM_CORRELATORS-1:0][19:0] correlation_im,
  input  logic [30:0]                      window_energy,
  input  logic                             energy_valid,
  input  logic                             detect_ready,
  input  logic [13:0]                      timer,
  input  logic [15:0]                      decimated_index,
  input  logic [23:0]                      pss_threshold,
  input  logic [6:0]                       peak_window,
  output logic                             detect_valid,
  output logic [1:0]                       detect_nid2,
  output logic                             detect_second,
  output logic [2:0]                       detect_hyp,
  output logic [15:0]                      detect_index,
  output logic [13:0]                      detect_timer,
  output logic [23:0]                      detect_metric,
  output logic                             detect_last,
  output logic                             energy_pfloat_valid,
  output logic [23:0]                      energy_pfloat
);

  localparam int ELEMENTS     = 2 * NUM_CORRELATORS;
  localparam int PEAKS        = 2 * NUM_NID2;
  localparam int MAX_WINDOW   = 120;
  localparam int SQUARE_WIDTH = 40;

  // folded partial-product rows FIRST_ROW to FIRST_ROW + 9 of a 20-bit square
  function automatic logic [SQUARE_WIDTH-1:0] square_rows(input logic [19:0] magnitude,
                                                          input int first_row);
    logic [SQUARE_WIDTH-1:0] total;
    total = '0;
    for (int row = first_row; row < first_row + 10; row++) begin
      total = total
            + ((SQUARE_WIDTH'(magnitude[row]) << (2 * row))
            | (((SQUARE_WIDTH'(magnitude) >> (row + 1)) << (2 * row + 2))
              & {SQUARE_WIDTH{magnitude[row]}}));
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Batch capture
  // --------------------------------------------------------------------------

  // index and timer still describe the pass's newest sample when its
  // correlations arrive, since the next sample is at least 48 clocks away
  logic        issue_active;
  logic [4:0]  issue_count;
  logic [15:0] batch_index;
  logic [13:0] batch_timer;
  logic        batch_ready;
  logic [23:0] limit;
  logic [23:0] compare_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active  <= 1'b0;
      issue_count   <= '0;
      batch_ready   <= 1'b0;
      compare_limit <= '0;
    end else if (enable_start) begin
      issue_active  <= 1'b0;
      issue_count   <= '0;
      batch_ready   <= 1'b0;
    end else if (correlation_valid) begin
      issue_active  <= 1'b1;
      issue_count   <= '0;
      batch_ready   <= detect_ready;
      compare_limit <= limit;
    end else if (issue_active) begin
      issue_active <= issue_count != 5'(ELEMENTS - 1);
      issue_count  <= issue_count + 5'd1;
    end
  end

  logic clk_batch;

  csm_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (correlation_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_batch)
  );

  always_ff @(posedge clk_batch) begin
    batch_index <= decimated_index;
    batch_timer <= timer;
  end

  // --------------------------------------------------------------------------
  // Magnitude squared, real then imaginary part
  // --------------------------------------------------------------------------

  logic [19:0] element;
  logic [19:0] magnitude;
  logic        magnitude_valid;
  logic        magnitude_imag;
  logic [SQUARE_WIDTH-1:0] low_rows;
  logic [SQUARE_WIDTH-1:0] high_rows;
  logic        rows_valid;
  logic        rows_imag;
  logic [SQUARE_WIDTH-1:0] metric_sum;
  logic        metric_ready;

  assign element = issue_count[0] ? correlation_im[issue_count[4:1]] : correlation_re[issue_count[4:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_imag  <= 1'b0;
      rows_valid      <= 1'b0;
      rows_imag       <= 1'b0;
      metric_ready    <= 1'b0;
    end else begin
      magnitude_valid <= issue_active && !enable_start;
      magnitude_imag  <= issue_count[0];
      rows_valid      <= magnitude_valid && !enable_start;
      rows_imag       <= magnitude_imag;
      metric_ready    <= rows_valid && rows_imag && !enable_start;
    end
  end

  logic clk_metric;

  csm_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (rows_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_metric)
  );

  always_ff @(posedge clk) begin
    magnitude <= element[19] ? 20'(-element) : element;
    low_rows  <= square_rows(magnitude, 0);
    high_rows <= square_rows(magnitude, 10);
  end

  always_ff @(posedge clk_metric) begin
    metric_sum <= (rows_imag ? metric_sum : '0) + low_rows + high_rows;
  end

  // --------------------------------------------------------------------------
  // Shared integer to pfloat conversion
  // --------------------------------------------------------------------------

  // metrics come every second clock, so the slot's energy takes a free one
  logic        energy_pending;
  logic        energy_issue;
  logic [1:0]  convert_energy;
  logic        convert_valid;
  logic [23:0] convert_result;

  assign energy_issue = energy_pending && !metric_ready;

  // the window energy as pfloat also serves the WINDOW_ENERGY register
  assign energy_pfloat_valid = convert_valid && convert_energy[1];
  assign energy_pfloat       = convert_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pending <= 1'b0;
      convert_energy <= '0;
    end else begin
      if (enable_start) begin
        energy_pending <= 1'b0;
      end else if (energy_valid) begin
        energy_pending <= 1'b1;
      end else if (energy_issue) begin
        energy_pending <= 1'b0;
      end
      convert_energy <= {convert_energy[0], energy_issue};
    end
  end

  // a 40-bit integer can neither overflow nor underflow a pfloat
  // verilator lint_off PINCONNECTEMPTY
  csm_pfloat_convert #(
    .WIDTH (SQUARE_WIDTH)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (metric_ready || energy_issue),
    .value     (metric_ready ? metric_sum : SQUARE_WIDTH'(window_energy)),
    .shift     (6'd0),
    .out_valid (convert_valid),
    .result    (convert_result),
    .overflow  (),
    .underflow ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Threshold x energy, serial significand product
  // --------------------------------------------------------------------------

  logic        multiply_busy;
  logic        multiply_round;
  logic [3:0]  multiply_step;
  logic [15:0] multiplicand;
  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [7:0]  exponent_sum;
  logic        product_sign;
  logic        product_zero;
  logic [16:0] partial_sum;

  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy  <= 1'b0;
      multiply_round <= 1'b0;
      multiply_step  <= '0;
    end else if (enable_start) begin
      multiply_busy  <= 1'b0;
      multiply_round <= 1'b0;
    end else if (energy_pfloat_valid) begin
      multiply_busy  <= 1'b1;
      multiply_round <= 1'b0;
      multiply_step  <= '0;
    end else begin
      multiply_round <= multiply_busy && (multiply_step == 4'd15);
      if (multiply_busy) begin
        multiply_busy <= multiply_step != 4'd15;
        multiply_step <= multiply_step + 4'd1;
      end
    end
  end

  logic clk_operand;
  logic clk_product;

  csm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (energy_pfloat_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_operand)
  );

  csm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (energy_pfloat_valid || multiply_busy),
    .test_enable (test_enable),
    .clk_gated   (clk_product)
  );

  always_ff @(posedge clk_operand) begin
    multiplicand <= pss_threshold[15:0];
    exponent_sum <= {1'b0, pss_threshold[22:16]} + {1'b0, convert_result[22:16]};
    product_sign <= pss_threshold[23];
    product_zero <= pfloat_is_zero(pss_threshold) || pfloat_is_zero(convert_result);
  end

  always_ff @(posedge clk_product) begin
    if (energy_pfloat_valid) begin
      product_high <= '0;
      product_low  <= convert_result[15:0];
    end else begin
      product_high <= partial_sum[16:1];
      product_low  <= {partial_sum[0], product_low[15:1]};
    end
  end

  // round to nearest even on 16 bits, saturate or flush as pfloat does
  logic [16:0] rounded;
  logic [15:0] kept;
  logic        guard;
  logic        sticky;
  logic signed [9:0] limit_exponent;

  always_comb begin
    if (product_high[15]) begin
      kept   = product_high;
      guard  = product_low[15];
      sticky = |product_low[14:0];
    end else begin
      kept   = {product_high[14:0], product_low[15]};
      guard  = product_low[14];
      sticky = |product_low[13:0];
    end
    rounded = {1'b0, kept} + 17'(guard && (sticky || kept[0]));
    limit_exponent = $signed({2'b00, exponent_sum}) - 10'sd63
                   + $signed({9'd0, product_high[15]}) + $signed({9'd0, rounded[16]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= PFLOAT_MAX;
    end else if (multiply_round) begin
      if (product_zero || limit_exponent < 0) begin
        limit <= PFLOAT_ZERO;
      end else if (limit_exponent > 10'sd127) begin
        limit <= {product_sign, 23'h7FFFFF};
      end else if (rounded[16]) begin
        limit <= {product_sign, limit_exponent[6:0], 16'h8000};
      end else begin
        limit <= {product_sign, limit_exponent[6:0], rounded[15:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate test
  // --------------------------------------------------------------------------

  logic        metric_valid;
  logic [1:0]  metric_nid2;
  logic [2:0]  metric_hyp;
  logic        metric_batch_last;
  logic        candidate;

  assign metric_valid      = convert_valid && !convert_energy[1];
  assign metric_batch_last = (metric_nid2 == 2'(NUM_NID2 - 1)) && (metric_hyp == 3'(NUM_HYP - 1));
  assign candidate         = metric_valid && batch_ready && pfloat_greater(convert_result, compare_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_nid2 <= '0;
      metric_hyp  <= '0;
    end else if (enable_start || correlation_valid) begin
      metric_nid2 <= '0;
      metric_hyp  <= '0;
    end else if (metric_valid) begin
      if (metric_hyp == 3'(NUM_HYP - 1)) begin
        metric_hyp  <= '0;
        metric_nid2 <= metric_nid2 + 2'd1;
      end else begin
        metric_hyp <= metric_hyp + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peak window
  // --------------------------------------------------------------------------

  // peak 2u is the strongest of NID2 u, peak 2u+1 the runner-up; both hold
  // their slot offset from the window start
  logic              window_open;
  logic [15:0]       window_index;
  logic [13:0]       window_timer;
  logic [6:0]        window_length;
  logic [PEAKS-1:0]  peak_valid;
  logic [22:0]       peak_metric [PEAKS];
  logic [2:0]        peak_hyp    [PEAKS];
  logic [6:0]        peak_offset [PEAKS];
  logic [15:0]       batch_offset;
  logic [6:0]        candidate_offset;
  logic              batch_end;
  logic              emit_active;
  logic [2:0]        emit_slot;

  assign batch_offset     = batch_index - window_index;
  assign candidate_offset = window_open ? batch_offset[6:0] : 7'd0;

  // greedy update: a candidate within one slot of a kept peak can only
  // replace that peak, so kept peaks stay at least two slots apart
  logic [2:0] slot_first;
  logic [2:0] slot_second;
  logic       near_first;
  logic       near_second;
  logic       above_first;
  logic       above_second;
  logic       take_first;
  logic       take_second;
  logic       demote_first;

  assign slot_first   = {metric_nid2, 1'b0};
  assign slot_second  = {metric_nid2, 1'b1};
  assign near_first   = peak_valid[slot_first] && ((candidate_offset - peak_offset[slot_first]) <= 7'd1);
  assign near_second  = peak_valid[slot_second] && ((candidate_offset - peak_offset[slot_second]) <= 7'd1);
  assign above_first  = convert_result[22:0] > peak_metric[slot_first];
  assign above_second = !peak_valid[slot_second] || (convert_result[22:0] > peak_metric[slot_second]);

  always_comb begin
    take_first   = 1'b0;
    take_second  = 1'b0;
    demote_first = 1'b0;
    if (!peak_valid[slot_first]) begin
      take_first = 1'b1;
    end else if (near_first) begin
      take_first = above_first;
    end else if (near_second) begin
      take_first   = above_first;
      demote_first = above_first;
      take_second  = above_second && !above_first;
    end else begin
      take_first   = above_first;
      demote_first = above_first;
      take_second  = above_second && !above_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      peak_valid  <= '0;
      batch_end   <= 1'b0;
    end else if (enable_start) begin
      window_open <= 1'b0;
      peak_valid  <= '0;
      batch_end   <= 1'b0;
    end else begin
      batch_end <= metric_valid && metric_batch_last;
      if (candidate) begin
        window_open <= 1'b1;
        if (take_first) begin
          peak_valid[slot_first] <= 1'b1;
        end
        if (demote_first || take_second) begin
          peak_valid[slot_second] <= 1'b1;
        end
      end
      if (emit_active && (emit_slot == 3'(PEAKS - 1))) begin
        window_open <= 1'b0;
        peak_valid  <= '0;
      end
    end
  end

  logic clk_window;

  csm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (candidate && !window_open),
    .test_enable (test_enable),
    .clk_gated   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window_index  <= batch_index;
    window_timer  <= batch_timer;
    window_length <= (peak_window == 7'd0) ? 7'd1
                   : (peak_window > 7'(MAX_WINDOW)) ? 7'(MAX_WINDOW) : peak_window;
  end

  // one gated bank per peak; a runner-up takes the demoted strongest or the candidate
  for (genvar nid2 = 0; nid2 < NUM_NID2; nid2++) begin : g_peak
    logic clk_first;
    logic clk_second;

    csm_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (candidate && take_first && (metric_nid2 == 2'(nid2))),
      .test_enable (test_enable),
      .clk_gated   (clk_first)
    );

    csm_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (candidate && (demote_first || take_second) && (metric_nid2 == 2'(nid2))),
      .test_enable (test_enable),
      .clk_gated   (clk_second)
    );

    logic [22:0] first_metric;
    logic [2:0]  first_hyp;
    logic [6:0]  first_offset;
    logic [22:0] second_metric;
    logic [2:0]  second_hyp;
    logic [6:0]  second_offset;

    always_ff @(posedge clk_first) begin
      first_metric <= convert_result[22:0];
      first_hyp    <= metric_hyp;
      first_offset <= candidate_offset;
    end

    always_ff @(posedge clk_second) begin
      if (demote_first) begin
        second_metric <= first_metric;
        second_hyp    <= first_hyp;
        second_offset <= first_offset;
      end else begin
        second_metric <= convert_result[22:0];
        second_hyp    <= metric_hyp;
        second_offset <= candidate_offset;
      end
    end

    assign peak_metric[2 * nid2]     = first_metric;
    assign peak_hyp[2 * nid2]        = first_hyp;
    assign peak_offset[2 * nid2]     = first_offset;
    assign peak_metric[2 * nid2 + 1] = second_metric;
    assign peak_hyp[2 * nid2 + 1]    = second_hyp;
    assign peak_offset[2 * nid2 + 1] = second_offset;
  end

  // --------------------------------------------------------------------------
  // Detection list
  // --------------------------------------------------------------------------

  logic [PEAKS-1:0] later_valid;
  logic [13:0]      timer_sum;

  always_comb begin
    later_valid = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      for (int later = slot + 1; later < PEAKS; later++) begin
        later_valid[slot] = later_valid[slot] | peak_valid[later];
      end
    end
  end

  assign timer_sum = window_timer + 14'(peak_offset[emit_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active  <= 1'b0;
      emit_slot    <= '0;
      detect_valid <= 1'b0;
      detect_last  <= 1'b0;
    end else if (enable_start) begin
      emit_active  <= 1'b0;
      emit_slot    <= '0;
      detect_valid <= 1'b0;
      detect_last  <= 1'b0;
    end else begin
      if (batch_end && window_open && (batch_offset >= 16'(window_length - 7'd1))) begin
        emit_active <= 1'b1;
        emit_slot   <= '0;
      end else if (emit_active) begin
        emit_active <= emit_slot != 3'(PEAKS - 1);
        emit_slot   <= emit_slot + 3'd1;
      end
      detect_valid <= emit_active && peak_valid[emit_slot];
      detect_last  <= emit_active && peak_valid[emit_slot] && !later_valid[emit_slot];
    end
  end

  logic clk_emit;

  csm_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_active),
    .test_enable (test_enable),
    .clk_gated   (clk_emit)
  );

  always_ff @(posedge clk_emit) begin
    detect_nid2   <= emit_slot[2:1];
    detect_second <= emit_slot[0];
    detect_hyp    <= peak_hyp[emit_slot];
    detect_index  <= window_index + 16'(peak_offset[emit_slot]);
    detect_timer  <= (timer_sum >= 14'(HALF_FRAME_SAMPLES)) ? timer_sum - 14'(HALF_FRAME_SAMPLES) : timer_sum;
    detect_metric <= {1'b0, peak_metric[emit_slot]};
  end

endmodule
