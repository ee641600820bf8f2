// ============================================================================
// sss_detector.sv
// SSS capture, FFT, NID1 search and SS-RSRP
// ============================================================================

module sss_detector
  import csm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable_start,

  // detections
  input  logic               detect_valid,
  input  logic [1:0]         detect_nid2,
  input  logic               detect_second,
  input  logic [2:0]         detect_hyp,
  input  logic [15:0]        detect_index,
  input  logic [13:0]        detect_timer,
  input  logic [23:0]        detect_metric,
  input  logic               detect_last,

  // SSB index lookup in burst_timer
  output logic [13:0]        peak_timer,
  input  logic [2:0]         peak_ssb_index,
  input  logic               peak_ssb_hit,

  // history copy port
  output logic               copy_request,
  output logic [7:0]         copy_start_sample,
  input  logic               copy_valid,
  input  logic [3:0][11:0]   copy_data_i,
  input  logic [3:0][11:0]   copy_data_q,
  input  logic               copy_done,

  // RSSI window of input_power
  output logic               rssi_arm,
  output logic [19:0]        rssi_start_strobe,
  input  logic               rssi_valid,
  input  logic [23:0]        rssi_power,

  input  logic [19:0]        strobe_count,
  input  logic [15:0]        decimated_index,
  input  logic [23:0]        sss_threshold,
  input  logic               drops_clear,

  // cells to cell_table
  output logic               cell_valid,
  output logic [9:0]         cell_pci,
  output logic [2:0]         cell_ssb_index,
  output logic [23:0]        cell_rsrp,
  output logic [23:0]        cell_rssi,

  // status
  output logic [15:0]        drop_count,
  output logic [2:0]         drop_increment,
  output logic [13:0]        recorded_timing,
  output logic [2:0]         recorded_ssb,
  output logic [2:0]         recorded_hyp,
  output logic               recorded_valid
);

  // input strobes from a band sample to the decimated sample it dominates
  localparam int RSSI_ADVANCE = 106;

  // copy start after the SSS useful part starts
  localparam int COPY_MARGIN = 128;

  // metric scale: stored bins are Y / 16, so RSRP = metric x 2^-17 and the
  // normalizer (sum of all 336 metrics x 2^-8) is taken in the same units
  localparam logic [5:0] RSRP_SHIFT       = 6'd17;
  localparam logic [5:0] NORMALIZER_SHIFT = 6'd25;

  localparam int MEMBERS = 2 * NUM_NID2;

  // --------------------------------------------------------------------------
  // Detection intake
  // --------------------------------------------------------------------------

  logic        accept;
  logic        group_ready;
  logic        group_closed;
  logic        group_take;
  logic        group_late;
  logic [16:0] group_priority;
  logic [16:0] busy_priority;
  logic        group_same_index;
  logic        capture_done;
  logic [2:0]  abandon_count;
  logic [2:0]  group_hyp;
  logic [15:0] group_sss_start;
  logic [2:0]  group_count;
  logic [1:0]  group_nid2 [MEMBERS];
  logic [2:0]  group_delay [MEMBERS];
  logic [2:0]  group_ssb [MEMBERS];

  sss_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (enable_start),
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
    .accept            (accept),
    .capture_priority  (busy_priority),
    .capture_done      (capture_done),
    .group_ready       (group_ready),
    .group_closed      (group_closed),
    .group_priority    (group_priority),
    .group_same_index  (group_same_index),
    .group_take        (group_take),
    .group_late        (group_late),
    .abandon_count     (abandon_count),
    .group_hyp         (group_hyp),
    .group_sss_start   (group_sss_start),
    .member_count      (group_count),
    .member_nid2       (group_nid2),
    .member_delay      (group_delay),
    .member_ssb        (group_ssb),
    .drops_clear       (drops_clear),
    .drop_count        (drop_count),
    .drop_increment    (drop_increment),
    .recorded_timing   (recorded_timing),
    .recorded_ssb      (recorded_ssb),
    .recorded_hyp      (recorded_hyp),
    .recorded_valid    (recorded_valid)
  );

  // --------------------------------------------------------------------------
  // RSSI window, armed when a group closes
  // --------------------------------------------------------------------------

  // A new group is accepted only once the previous group's RSSI is in, so
  // every arming gets its own result. The result is kept per arming, because
  // a group can close while the capture still works on the one before. An
  // RSSI that has not come by S + 255 is given up.
  //
  // A group of higher priority may arm while the RSSI of the capture it
  // abandons is still due. The new arming restarts the window, and a result
  // that comes before the new S belongs to the old arming, so it is ignored.
  logic        rssi_outstanding;
  logic        rssi_tag;
  logic        rssi_current;
  logic [15:0] armed_start;
  logic [15:0] armed_age;
  logic [23:0] rssi_value [2];

  assign accept       = ~rssi_outstanding;
  assign armed_age    = decimated_index - armed_start;
  assign rssi_current = rssi_valid & rssi_outstanding & ~armed_age[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_arm          <= 1'b0;
      rssi_outstanding  <= 1'b0;
      rssi_tag          <= 1'b0;
      armed_start       <= 16'd0;
      rssi_start_strobe <= 20'd0;
    end else if (enable_start) begin
      rssi_arm         <= 1'b0;
      rssi_outstanding <= 1'b0;
    end else begin
      rssi_arm <= group_closed;
      if (group_closed) begin
        rssi_outstanding  <= 1'b1;
        rssi_tag          <= ~rssi_tag;
        armed_start       <= group_sss_start;
        rssi_start_strobe <= {group_sss_start, 4'd0} - 20'(RSSI_ADVANCE);
      end else if (rssi_current || (!armed_age[15] && (armed_age > 16'd255))) begin
        rssi_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rssi_current) begin
      rssi_value[rssi_tag] <= rssi_power;
    end
  end

  // --------------------------------------------------------------------------
  // Capture sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_COPY,
    STATE_DEROTATE,
    STATE_FFT,
    STATE_MEMBER,
    STATE_RAMP,
    STATE_SEARCH,
    STATE_RESULT,
    STATE_CANCEL
  } state_t;

  state_t      state;
  logic        take;
  logic        preempt;
  logic        abandon;
  logic [2:0]  remaining;
  logic [16:0] capture_priority;
  logic [2:0]  capture_hyp;
  logic [2:0]  member_count;
  logic [1:0]  member_nid2 [MEMBERS];
  logic [2:0]  member_delay [MEMBERS];
  logic [2:0]  member_ssb [MEMBERS];
  logic        capture_tag;
  logic [15:0] group_age;
  logic [15:0] sss_start;
  logic [15:0] sss_age;
  logic [1:0]  copy_pass;
  logic [4:0]  copy_beat;
  logic        copy_pass_done;
  logic [2:0]  member;
  logic [2:0]  applied_delay;
  logic [3:0]  result_cycle;
  logic        transform_start;
  logic [1:0]  transform_mode;
  logic signed [3:0] transform_step;
  logic        transform_done;
  logic        search_start;
  logic        search_done;
  logic        cancel_start;
  logic        cancel_done;
  logic        passes;
  logic signed [3:0] derotate_step;
  logic [2:0]  current_delay;

  // step of 2 h' in 1/512 turn per sample, h' = hyp - (NUM_HYP - 1) / 2
  assign derotate_step = 4'({1'b0, capture_hyp, 1'b0} - 5'(NUM_HYP - 1));
  assign sss_age       = decimated_index - sss_start;
  assign group_age     = decimated_index - group_sss_start;

  // a group whose copy cannot start by S + 240 is dropped when taken
  assign group_late    = !group_age[15] && (group_age > 16'd240);
  assign current_delay = member_delay[member];

  // members of the capture not yet resolved
  always_comb begin
    case (state)
      STATE_MEMBER,
      STATE_RAMP,
      STATE_SEARCH,
      STATE_RESULT: remaining = member_count - member;
      STATE_CANCEL: remaining = member_count - member - 3'd1;
      default:      remaining = member_count;
    endcase
  end

  // A closed group abandons a capture of lower priority at its SSB index. A
  // member's last result clock is let through, so no cell of the abandoned
  // group follows the abandon.
  assign preempt = group_ready && !group_take && group_same_index && (group_priority > capture_priority)
                && !group_late
                && (state != STATE_IDLE) && (remaining != 3'd0)
                && !((state == STATE_RESULT) && (result_cycle == 4'd9));
  assign take    = group_ready && !group_take && ((state == STATE_IDLE) || preempt);

  // a free capture has priority 0 for the intake
  assign busy_priority = (state == STATE_IDLE) ? 17'd0 : capture_priority;

  // the last member resolved, with no abandon possible in that clock
  assign capture_done  = (state == STATE_MEMBER) && (member == member_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      copy_request    <= 1'b0;
      copy_pass       <= 2'd0;
      copy_pass_done  <= 1'b0;
      member          <= 3'd0;
      applied_delay   <= 3'd0;
      result_cycle    <= 4'd0;
      transform_start <= 1'b0;
      transform_mode  <= 2'd0;
      transform_step  <= 4'sd0;
      search_start    <= 1'b0;
      cancel_start    <= 1'b0;
      group_take      <= 1'b0;
      abandon         <= 1'b0;
      abandon_count   <= 3'd0;
    end else if (enable_start) begin
      state           <= STATE_IDLE;
      copy_request    <= 1'b0;
      copy_pass_done  <= 1'b0;
      transform_start <= 1'b0;
      search_start    <= 1'b0;
      cancel_start    <= 1'b0;
      group_take      <= 1'b0;
      abandon         <= 1'b0;
      abandon_count   <= 3'd0;
    end else begin
      copy_request    <= 1'b0;
      transform_start <= 1'b0;
      search_start    <= 1'b0;
      cancel_start    <= 1'b0;
      group_take      <= 1'b0;
      abandon         <= preempt;
      abandon_count   <= preempt ? remaining : 3'd0;
      copy_pass_done  <= copy_done && (state == STATE_COPY);

      // abandon: the engines are cleared in the next clock, and the new copy
      // overwrites the capture SRAM
      if (preempt) begin
        state        <= STATE_WAIT;
        group_take   <= 1'b1;
        result_cycle <= 4'd10;
      end else case (state)
        STATE_IDLE: begin
          if (group_ready && !group_take) begin
            group_take <= 1'b1;
            if (!group_late) begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (!sss_age[15] && (sss_age >= 16'(COPY_MARGIN))) begin
            state        <= STATE_COPY;
            copy_request <= 1'b1;
            copy_pass    <= 2'd0;
          end
        end
        STATE_COPY: begin
          if (copy_pass_done) begin
            copy_pass <= copy_pass + 2'd1;
            if (copy_pass != 2'd3) begin
              copy_request <= 1'b1;
            end else if (derotate_step != 4'sd0) begin
              state           <= STATE_DEROTATE;
              transform_start <= 1'b1;
              transform_mode  <= 2'd0;
              transform_step  <= derotate_step;
            end else begin
              state           <= STATE_FFT;
              transform_start <= 1'b1;
              transform_mode  <= 2'd1;
            end
          end
        end
        STATE_DEROTATE: begin
          if (transform_done) begin
            state           <= STATE_FFT;
            transform_start <= 1'b1;
            transform_mode  <= 2'd1;
          end
        end
        STATE_FFT: begin
          if (transform_done) begin
            state         <= STATE_MEMBER;
            member        <= 3'd0;
            applied_delay <= 3'd0;
          end
        end
        STATE_MEMBER: begin
          if (member == member_count) begin
            state <= STATE_IDLE;
          end else if (current_delay != applied_delay) begin
            // the ramp is applied relative to the one already in the bins
            state           <= STATE_RAMP;
            transform_start <= 1'b1;
            transform_mode  <= 2'd2;
            transform_step  <= 4'(signed'({1'b0, applied_delay})) - 4'(signed'({1'b0, current_delay}));
            applied_delay   <= current_delay;
          end else begin
            state        <= STATE_SEARCH;
            search_start <= 1'b1;
          end
        end
        STATE_RAMP: begin
          if (transform_done) begin
            state        <= STATE_SEARCH;
            search_start <= 1'b1;
          end
        end
        STATE_SEARCH: begin
          if (search_done) begin
            state        <= STATE_RESULT;
            result_cycle <= 4'd0;
          end
        end
        STATE_RESULT: begin
          result_cycle <= result_cycle + 4'd1;
          if (result_cycle == 4'd9) begin
            // a resolved member is cancelled when another member follows
            if (passes && (member + 3'd1 != member_count)) begin
              state        <= STATE_CANCEL;
              cancel_start <= 1'b1;
            end else begin
              state  <= STATE_MEMBER;
              member <= member + 3'd1;
            end
          end
        end
        STATE_CANCEL: begin
          if (cancel_done) begin
            state  <= STATE_MEMBER;
            member <= member + 3'd1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // the capture keeps its own copy of the group, so the next one can gather
  // decimated indices count from 1, history positions from 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_start         <= 16'd0;
      copy_start_sample <= 8'd0;
      capture_priority  <= 17'd0;
    end else if (take) begin
      sss_start         <= group_sss_start;
      capture_priority  <= group_priority;
      copy_start_sample <= group_sss_start[7:0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      capture_hyp  <= group_hyp;
      member_count <= group_count;
      member_nid2  <= group_nid2;
      member_delay <= group_delay;
      member_ssb   <= group_ssb;
      // the tag turns over in the clock after the close
      capture_tag  <= rssi_tag ^ group_closed;
    end
  end


  // --------------------------------------------------------------------------
  // Copy into the capture, one pass per sample lane
  // --------------------------------------------------------------------------

  // Beats arrive on consecutive clocks, so each pass keeps one of the four
  // samples of a beat and writes one half word per clock. Sample n = 4 beat
  // + pass goes to bit-reversed position r(n) for the decimation-in-time FFT.
  logic        copy_write;
  logic [5:0]  copy_address;
  logic        copy_half;
  logic [31:0] copy_sample;
  logic [11:0] lane_i;
  logic [11:0] lane_q;

  assign lane_i = copy_data_i[copy_pass];
  assign lane_q = copy_data_q[copy_pass];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_write <= 1'b0;
      copy_beat  <= 5'd0;
    end else begin
      copy_write <= copy_valid && (state == STATE_COPY);
      if (copy_request) begin
        copy_beat <= 5'd0;
      end else if (copy_valid) begin
        copy_beat <= copy_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_address <= {copy_pass[0], copy_pass[1], copy_beat[0], copy_beat[1], copy_beat[2], copy_beat[3]};
    copy_half    <= copy_beat[4];
    copy_sample  <= {{4{lane_q[11]}}, lane_q, {4{lane_i[11]}}, lane_i};
  end

  // --------------------------------------------------------------------------
  // Transform and search engines
  // --------------------------------------------------------------------------

  logic               transform_enable;
  logic               transform_write;
  logic [5:0]         transform_address;
  logic [63:0]        transform_write_data;
  logic               search_enable;
  logic               search_write;
  logic [5:0]         search_address;
  logic [63:0]        search_write_data;
  logic [63:0]        capture_read_data;
  logic signed [15:0] transform_a;
  logic signed [15:0] transform_b;
  logic signed [15:0] search_a;
  logic signed [15:0] search_b;
  logic signed [31:0] product;

  sss_transform u_transform (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (enable_start | abandon),
    .start          (transform_start),
    .mode           (transform_mode),
    .step           (transform_step),
    .done           (transform_done),
    .mem_enable     (transform_enable),
    .mem_write      (transform_write),
    .mem_address    (transform_address),
    .mem_write_data (transform_write_data),
    .mem_read_data  (capture_read_data),
    .multiplier_a   (transform_a),
    .multiplier_b   (transform_b),
    .product        (product)
  );

  logic              exclude_valid [NUM_NID2];
  logic [8:0]        exclude_nid1 [NUM_NID2];
  logic [1:0]        search_nid2;
  logic              search_exclude_valid;
  logic [8:0]        search_exclude_nid1;
  logic              best_valid;
  logic [34:0]       best_metric;
  logic [8:0]        best_nid1;
  logic [43:0]       total_metric;

  // the member's NID2 and exclusion are registered ahead of its search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_exclude_valid <= 1'b0;
    end else begin
      search_exclude_valid <= exclude_valid[member_nid2[member]];
    end
  end

  always_ff @(posedge clk) begin
    search_nid2         <= member_nid2[member];
    search_exclude_nid1 <= exclude_nid1[member_nid2[member]];
  end

  sss_search u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (enable_start | abandon),
    .start         (search_start),
    .cancel_start  (cancel_start),
    .nid2          (search_nid2),
    .exclude_valid (search_exclude_valid),
    .exclude_nid1  (search_exclude_nid1),
    .done          (search_done),
    .cancel_done   (cancel_done),
    .best_valid    (best_valid),
    .best_metric   (best_metric),
    .best_nid1     (best_nid1),
    .total_metric  (total_metric),
    .mem_enable     (search_enable),
    .mem_write      (search_write),
    .mem_address    (search_address),
    .mem_write_data (search_write_data),
    .mem_read_data (capture_read_data),
    .multiplier_a  (search_a),
    .multiplier_b  (search_b),
    .product       (product)
  );

  // --------------------------------------------------------------------------
  // Capture SRAM and shared multiplier
  // --------------------------------------------------------------------------

  logic        capture_enable;
  logic        capture_write;
  logic [5:0]  capture_address;
  logic [63:0] capture_write_data;
  logic [63:0] capture_write_mask;

  always_comb begin
    if (state == STATE_COPY) begin
      capture_enable     = copy_write;
      capture_write      = 1'b1;
      capture_address    = copy_address;
      capture_write_data = {copy_sample, copy_sample};
      capture_write_mask = {{32{copy_half}}, {32{~copy_half}}};
    end else if ((state == STATE_SEARCH) || (state == STATE_CANCEL)) begin
      capture_enable     = search_enable;
      capture_write      = search_write;
      capture_address    = search_address;
      capture_write_data = search_write_data;
      capture_write_mask = '1;
    end else begin
      capture_enable     = transform_enable;
      capture_write      = transform_write;
      capture_address    = transform_address;
      capture_write_data = transform_write_data;
      capture_write_mask = '1;
    end
  end

  csm_sram_64x64 u_sss_capture (
    .clk        (clk),
    .enable     (capture_enable),
    .write      (capture_write),
    .address    (capture_address),
    .write_data (capture_write_data),
    .write_mask (capture_write_mask),
    .read_data  (capture_read_data)
  );

  logic [23:0]        normalizer;
  logic signed [15:0] multiplier_a;
  logic signed [15:0] multiplier_b;

  always_comb begin
    case (state)
      STATE_SEARCH: begin
        multiplier_a = search_a;
        multiplier_b = search_b;
      end
      // threshold x normalizer from 15-bit significands, truncated
      STATE_RESULT: begin
        multiplier_a = $signed({1'b0, sss_threshold[15:1]});
        multiplier_b = $signed({1'b0, normalizer[15:1]});
      end
      default: begin
        multiplier_a = transform_a;
        multiplier_b = transform_b;
      end
    endcase
  end

  sss_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (multiplier_a),
    .operand_b (multiplier_b),
    .product   (product)
  );

  // --------------------------------------------------------------------------
  // RSRP, normalizer and threshold
  // --------------------------------------------------------------------------

  // result cycle 0: normalizer operand, 1: normalizer in and best metric
  // operand, 2: best metric in, 3: normalizer out, 4: RSRP out and
  // significand product operands, 7: product and limit, 8: compare,
  // 9: cell out
  logic        operand_valid;
  logic [43:0] operand;
  logic        operand_high;
  logic [5:0]  operand_shift;
  logic        convert_valid;
  logic [31:0] convert_value;
  logic [5:0]  convert_shift;
  logic        converted_valid;
  logic [23:0] converted;
  logic        convert_overflow;
  logic        convert_underflow;

  assign operand_valid = (state == STATE_RESULT) && (result_cycle <= 4'd1);
  assign operand       = result_cycle[0] ? 44'(best_metric) : total_metric;
  assign operand_shift = result_cycle[0] ? RSRP_SHIFT : NORMALIZER_SHIFT;
  assign operand_high  = |operand[43:32];

  // An operand above 32 bits is taken 12 bits down with the dropped bits
  // folded into bit 0, and its shift lowered by 12. The leading one is then
  // at bit 20 or above, so bit 0 only adds to the sticky bit and the rounded
  // result is exact. The narrower converter has one normalizing level fewer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_high) begin
      convert_value <= {operand[43:13], |operand[12:0]};
      convert_shift <= operand_shift - 6'd12;
    end else begin
      convert_value <= operand[31:0];
      convert_shift <= operand_shift;
    end
  end

  csm_pfloat_convert #(
    .WIDTH (32)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (convert_valid),
    .value     (convert_value),
    .shift     (convert_shift),
    .out_valid (converted_valid),
    .result    (converted),
    .overflow  (convert_overflow),
    .underflow (convert_underflow)
  );

  always_ff @(posedge clk) begin
    if (converted_valid && (result_cycle == 4'd3)) begin
      normalizer <= converted;
    end
  end

  // the RSRP goes to its port register at once and is held there until the
  // next member's result, long after the cell table has taken it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_rsrp <= PFLOAT_ZERO;
    end else if (converted_valid && (result_cycle == 4'd4)) begin
      cell_rsrp <= converted;
    end
  end

  logic [8:0]  limit_exponent;
  logic [23:0] limit;
  logic        limit_zero;

  assign limit_zero     = pfloat_is_zero(sss_threshold) || pfloat_is_zero(normalizer);
  assign limit_exponent = 9'(sss_threshold[22:16]) + 9'(normalizer[22:16])
                        - (product[29] ? 9'd62 : 9'd63);

  always_ff @(posedge clk) begin
    if (result_cycle == 4'd7) begin
      if (limit_zero || limit_exponent[8]) begin
        limit <= PFLOAT_ZERO;
      end else if (limit_exponent[7]) begin
        limit <= {sss_threshold[23], PFLOAT_MAX[22:0]};
      end else if (product[29]) begin
        limit <= {sss_threshold[23], limit_exponent[6:0], product[29:14]};
      end else begin
        limit <= {sss_threshold[23], limit_exponent[6:0], product[28:13]};
      end
    end
    if (result_cycle == 4'd8) begin
      passes <= best_valid && pfloat_greater(cell_rsrp, limit);
    end
  end

  // --------------------------------------------------------------------------
  // Cell output and exclusions
  // --------------------------------------------------------------------------

  logic [23:0] rssi_held;

  assign rssi_held = rssi_value[capture_tag];

  logic emit;

  assign emit = (state == STATE_RESULT) && (result_cycle == 4'd9) && passes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      for (int nid2 = 0; nid2 < NUM_NID2; nid2++) begin
        exclude_valid[nid2] <= 1'b0;
      end
    end else begin
      cell_valid <= emit & ~enable_start;
      if (enable_start || (state == STATE_FFT)) begin
        for (int nid2 = 0; nid2 < NUM_NID2; nid2++) begin
          exclude_valid[nid2] <= 1'b0;
        end
      end else if (emit) begin
        exclude_valid[search_nid2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      exclude_nid1[search_nid2] <= best_nid1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_pci       <= 10'd0;
      cell_ssb_index <= 3'd0;
      cell_rssi      <= PFLOAT_ZERO;
    end else if (emit) begin
      cell_pci       <= {best_nid1, 1'b0} + 10'(best_nid1) + 10'(search_nid2);
      cell_ssb_index <= member_ssb[member];
      cell_rssi      <= rssi_held;
    end
  end

  logic unused;
  assign unused = ^{strobe_count, converted_valid, convert_overflow, convert_underflow};

endmodule
