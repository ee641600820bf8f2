// ============================================================================
// loop_slice.sv
// Per-carrier level-control loop and its registers
// ============================================================================

module loop_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // configuration port
  input  logic        cfg_req,
  input  logic        cfg_write,
  // bits 7:6 select the slice in the chain, bits 1:0 the byte
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_strb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // burst measurement from the partition
  input  logic        burst_open,
  input  logic        burst_close,
  // bit 23, the sign, is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] burst_power,
  /* verilator lint_on UNUSEDSIGNAL */

  // gain word to the south edge
  output logic [15:0] gain_word,
  output logic        gain_valid,

  // state record to the loop-state SRAM
  output logic        record_valid,
  output logic [5:0]  record_address,
  output logic [31:0] record_data,
  input  logic        record_ready,

  output logic        saturated
);

  import csm_pkg::PFLOAT_ZERO;
  import csm_pkg::pfloat_is_zero;
  import csm_pkg::pfloat_greater;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [3:0] INDEX_CTRL        = 4'd0;
  localparam logic [3:0] INDEX_TARGET      = 4'd1;
  localparam logic [3:0] INDEX_LOOP_GAIN   = 4'd2;
  localparam logic [3:0] INDEX_GAIN_MIN    = 4'd3;
  localparam logic [3:0] INDEX_GAIN_MAX    = 4'd4;
  localparam logic [3:0] INDEX_PRESET      = 4'd5;
  localparam logic [3:0] INDEX_GAIN        = 4'd6;
  localparam logic [3:0] INDEX_STATUS      = 4'd7;
  localparam logic [3:0] INDEX_ACTIVE_T    = 4'd8;
  localparam logic [3:0] INDEX_ACTIVE_K    = 4'd9;
  localparam logic [3:0] INDEX_ACTIVE_MIN  = 4'd10;
  localparam logic [3:0] INDEX_ACTIVE_MAX  = 4'd11;
  localparam logic [3:0] INDEX_WINDOW      = 4'd12;

  localparam logic [4:0] WINDOW_RESET      = 5'd14;

  function automatic logic [23:0] merge_pfloat(input logic [23:0] old_value,
                                               input logic [31:0] data,
                                               input logic [3:0]  strobes);
    logic [23:0] value;
    value = old_value;
    for (int lane = 0; lane < 3; lane++) begin
      if (strobes[lane]) begin
        value[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration request, one register stage
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_data;
  logic [3:0]  request_strobes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request       <= cfg_req;
      request_write <= cfg_req & cfg_write;
    end
  end

  // offsets are taken from address bits 5:2 of the slice's 64-byte window
  always_ff @(posedge clk) begin
    request_index   <= cfg_addr[5:2];
    request_data    <= cfg_wdata;
    request_strobes <= cfg_strb;
  end

  logic write_ctrl;
  logic write_target;
  logic write_loop_gain;
  logic write_gain_min;
  logic write_gain_max;
  logic write_preset;
  logic write_status;
  logic write_window;

  assign write_ctrl      = request_write & (request_index == INDEX_CTRL);
  assign write_target    = request_write & (request_index == INDEX_TARGET);
  assign write_loop_gain = request_write & (request_index == INDEX_LOOP_GAIN);
  assign write_gain_min  = request_write & (request_index == INDEX_GAIN_MIN);
  assign write_gain_max  = request_write & (request_index == INDEX_GAIN_MAX);
  assign write_preset    = request_write & (request_index == INDEX_PRESET);
  assign write_status    = request_write & (request_index == INDEX_STATUS);
  assign write_window    = request_write & (request_index == INDEX_WINDOW);

  // --------------------------------------------------------------------------
  // Shadow set
  // --------------------------------------------------------------------------

  logic        shadow_enable;
  logic        shadow_preset;
  logic [23:0] shadow_target;
  logic [23:0] shadow_loop_gain;
  logic [23:0] shadow_gain_min;
  logic [23:0] shadow_gain_max;
  logic [23:0] shadow_preset_gain;
  logic [4:0]  shadow_window;
  logic [4:0]  window_clamped;

  // held to 10..17 as the partition holds its burst k
  always_comb begin
    if (request_data[4:0] < 5'd10)
      window_clamped = 5'd10;
    else if (request_data[4:0] > 5'd17)
      window_clamped = 5'd17;
    else
      window_clamped = request_data[4:0];
  end
  logic        commit_pending;
  logic        commit_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable      <= 1'b0;
      shadow_preset      <= 1'b0;
      shadow_target      <= 24'd0;
      shadow_loop_gain   <= 24'd0;
      shadow_gain_min    <= 24'd0;
      shadow_gain_max    <= 24'd0;
      shadow_preset_gain <= 24'd0;
      shadow_window      <= WINDOW_RESET;
    end else begin
      if (write_ctrl && request_strobes[0]) begin
        shadow_enable <= request_data[0];
        shadow_preset <= request_data[1];
      end
      if (write_target) begin
        shadow_target <= merge_pfloat(shadow_target, request_data, request_strobes);
      end
      if (write_loop_gain) begin
        shadow_loop_gain <= merge_pfloat(shadow_loop_gain, request_data, request_strobes);
      end
      if (write_gain_min) begin
        shadow_gain_min <= merge_pfloat(shadow_gain_min, request_data, request_strobes);
      end
      if (write_gain_max) begin
        shadow_gain_max <= merge_pfloat(shadow_gain_max, request_data, request_strobes);
      end
      if (write_preset) begin
        shadow_preset_gain <= merge_pfloat(shadow_preset_gain, request_data, request_strobes);
      end
      if (write_window && request_strobes[0]) begin
        shadow_window <= window_clamped;
      end
    end
  end

  // A commit request written in the clock that applies the previous one
  // stays pending for the next open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write_ctrl && request_strobes[1] && request_data[8]) begin
      commit_pending <= 1'b1;
    end else if (commit_apply) begin
      commit_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Burst inputs
  // --------------------------------------------------------------------------

  logic        open_seen;
  logic        open_waiting;
  logic        close_seen;
  logic [23:0] close_power;
  logic        update_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_seen  <= 1'b0;
      close_seen <= 1'b0;
    end else begin
      open_seen  <= burst_open;
      close_seen <= burst_close;
    end
  end

  // A power is never negative. The partition drives its sign bit constant,
  // so the slice takes it as zero and no register waits on an untimed pin.
  always_ff @(posedge clk) begin
    close_power <= {1'b0, burst_power[22:0]};
  end

  // An open that meets an update in flight is applied when the update ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_waiting <= 1'b0;
    end else if (commit_apply) begin
      open_waiting <= 1'b0;
    end else if (open_seen && update_busy && commit_pending) begin
      open_waiting <= 1'b1;
    end
  end

  assign commit_apply = (open_seen | open_waiting) & commit_pending & ~update_busy;

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  logic        active_enable;
  logic [23:0] active_target;
  logic [23:0] active_loop_gain;
  logic [23:0] active_gain_min;
  logic [23:0] active_gain_max;
  logic [4:0]  active_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable    <= 1'b0;
      active_target    <= 24'd0;
      active_loop_gain <= 24'd0;
      active_gain_min  <= 24'd0;
      active_gain_max  <= 24'd0;
      active_window    <= WINDOW_RESET;
    end else if (commit_apply) begin
      active_enable    <= shadow_enable;
      active_target    <= shadow_target;
      active_loop_gain <= shadow_loop_gain;
      active_gain_min  <= shadow_gain_min;
      active_gain_max  <= shadow_gain_max;
      active_window    <= shadow_window;
    end
  end

  // --------------------------------------------------------------------------
  // Update: e = T - G x L, then G' = G + K x e on the slice's own maf
  // --------------------------------------------------------------------------

  logic [23:0] gain;
  logic [23:0] load_next;
  logic [23:0] load;
  logic [23:0] error;
  logic [7:0]  load_exponent;
  logic        load_underflow;
  logic        capture;
  logic        first_issue;
  logic        second_issue;
  logic        second_pending;
  logic        third_pending;
  logic        update_done;

  // L = burst_power x 2^-k, flushed to zero below the smallest normal
  assign load_exponent  = {1'b0, close_power[22:16]} - {3'd0, active_window};
  assign load_underflow = ~pfloat_is_zero(close_power) & load_exponent[7];
  assign load_next      = (pfloat_is_zero(close_power) || load_exponent[7])
                        ? PFLOAT_ZERO
                        : {close_power[23], load_exponent[6:0], close_power[15:0]};

  // --------------------------------------------------------------------------
  // Operand capture
  // --------------------------------------------------------------------------

  // The first operation's operands are registered in the clock after the
  // close and issued one clock later. T and -G are copied too, so that a
  // commit applied in the capture clock does not reach the first operation.
  // One clock before the second issue the same registers take K and G,
  // which cannot change while the update is in flight.
  logic        operand_wait;
  logic        second_prepare;
  logic [23:0] issue_first;
  logic [23:0] issue_addend;

  assign capture = close_seen & active_enable & ~update_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_issue    <= 1'b0;
      operand_wait   <= 1'b0;
      second_prepare <= 1'b0;
    end else begin
      first_issue    <= capture;
      operand_wait   <= first_issue;
      second_prepare <= operand_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      issue_first  <= {~gain[23], gain[22:0]};
      issue_addend <= active_target;
    end else if (second_prepare) begin
      issue_first  <= active_loop_gain;
      issue_addend <= gain;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-add
  // --------------------------------------------------------------------------

  logic        maf_in_valid;
  logic [23:0] maf_a;
  logic [23:0] maf_b;
  logic [23:0] maf_c;
  logic        maf_out_valid;
  logic [23:0] maf_result;
  logic        maf_overflow;
  logic        maf_underflow;

  assign second_issue = maf_out_valid & second_pending;
  assign update_done  = maf_out_valid & third_pending;

  assign maf_in_valid = first_issue | second_issue;
  assign maf_a        = issue_first;
  assign maf_b        = second_issue ? maf_result : load;
  assign maf_c        = issue_addend;

  csm_maf u_maf (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (maf_in_valid),
    .a           (maf_a),
    .b           (maf_b),
    .c           (maf_c),
    .out_valid   (maf_out_valid),
    .result      (maf_result),
    .overflow    (maf_overflow),
    .underflow   (maf_underflow)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy    <= 1'b0;
      second_pending <= 1'b0;
      third_pending  <= 1'b0;
    end else begin
      if (capture) begin
        update_busy <= 1'b1;
      end else if (update_done) begin
        update_busy <= 1'b0;
      end
      if (first_issue) begin
        second_pending <= 1'b1;
      end else if (second_issue) begin
        second_pending <= 1'b0;
      end
      if (second_issue) begin
        third_pending <= 1'b1;
      end else if (update_done) begin
        third_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load  <= 24'd0;
      error <= 24'd0;
    end else begin
      if (capture) begin
        load  <= load_next;
      end
      if (second_issue) begin
        error <= maf_result;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clamp to [Gmin, Gmax], Gmin first
  // --------------------------------------------------------------------------

  logic        above_max;
  logic        below_min;
  logic        limits_crossed;
  logic        clamp_min;
  logic        clamp_max;
  logic [23:0] clamped;

  assign above_max      = pfloat_greater(maf_result, active_gain_max);
  assign below_min      = pfloat_greater(active_gain_min, maf_result);
  assign limits_crossed = pfloat_greater(active_gain_min, active_gain_max);

  assign clamp_max = above_max;
  assign clamp_min = limits_crossed | (~above_max & below_min);

  // A limit with M = 0 is zero and is written as all 24 bits 0.
  logic [23:0] gain_min_value;
  logic [23:0] gain_max_value;

  assign gain_min_value = pfloat_is_zero(active_gain_min) ? PFLOAT_ZERO : active_gain_min;
  assign gain_max_value = pfloat_is_zero(active_gain_max) ? PFLOAT_ZERO : active_gain_max;

  always_comb begin
    if (clamp_min) begin
      clamped = gain_min_value;
    end else if (clamp_max) begin
      clamped = gain_max_value;
    end else begin
      clamped = maf_result;
    end
  end

  // --------------------------------------------------------------------------
  // Gain register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 24'd0;
    end else if (update_done) begin
      gain <= clamped;
    end else if (commit_apply && !shadow_enable) begin
      gain <= 24'd0;
    end else if (commit_apply && shadow_preset) begin
      gain <= shadow_preset_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Gain word: floor(G x 4096), saturated
  // --------------------------------------------------------------------------

  logic        word_pending;
  logic [15:0] word_next;
  logic [3:0]  word_shift;

  // G x 4096 = M x 2^(E - 66)
  assign word_shift = 4'(7'd66 - gain[22:16]);

  always_comb begin
    if (gain[23] || pfloat_is_zero(gain) || gain[22:16] < 7'd51) begin
      word_next = 16'd0;
    end else if (gain[22:16] > 7'd66) begin
      word_next = 16'hFFFF;
    end else begin
      word_next = gain[15:0] >> word_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      gain_valid   <= 1'b0;
      gain_word    <= 16'd0;
    end else begin
      word_pending <= update_done;
      gain_valid   <= word_pending;
      if (word_pending) begin
        gain_word <= word_next;
      end else if (!active_enable) begin
        gain_word <= 16'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [15:0] update_count;
  logic [4:0]  ring_next;

  assign status_set[0] = maf_out_valid & maf_overflow;
  assign status_set[1] = (maf_out_valid & maf_underflow) | (capture & load_underflow);
  assign status_set[2] = update_done & clamp_min;
  assign status_set[3] = update_done & clamp_max;

  // an event in the clock of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else if (write_status && request_strobes[0]) begin
      status <= (status & ~request_data[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= 16'd0;
      ring_next    <= 5'd0;
    end else if (update_done) begin
      update_count <= update_count + 16'd1;
      ring_next    <= (ring_next == 5'd27) ? 5'd0 : ring_next + 5'd1;
    end
  end

  // One clock per update that overflows or clamps; the interrupt status
  // keeps it sticky, so clearing IRQ_STATUS needs no LOOP_STATUS write.
  logic saturation_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= status_set[0] | status_set[2] | status_set[3];
    end
  end

  assign saturated = saturation_event;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (request_index)
      INDEX_CTRL:       read_data = {23'd0, commit_pending, 6'd0, shadow_preset, shadow_enable};
      INDEX_TARGET:     read_data = {8'd0, shadow_target};
      INDEX_LOOP_GAIN:  read_data = {8'd0, shadow_loop_gain};
      INDEX_GAIN_MIN:   read_data = {8'd0, shadow_gain_min};
      INDEX_GAIN_MAX:   read_data = {8'd0, shadow_gain_max};
      INDEX_PRESET:     read_data = {8'd0, shadow_preset_gain};
      INDEX_GAIN:       read_data = {8'd0, gain};
      INDEX_STATUS:     read_data = {update_count, 11'd0, active_enable, status};
      INDEX_ACTIVE_T:   read_data = {8'd0, active_target};
      INDEX_ACTIVE_K:   read_data = {8'd0, active_loop_gain};
      INDEX_ACTIVE_MIN: read_data = {8'd0, active_gain_min};
      INDEX_ACTIVE_MAX: read_data = {8'd0, active_gain_max};
      INDEX_WINDOW:     read_data = {27'd0, shadow_window};
      default:          read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= request;
      cfg_rdata <= (request && !request_write) ? read_data : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // State record: words 0 to 6, then the ring pair of this update
  // --------------------------------------------------------------------------

  logic       record_start;
  logic       record_active;
  logic [3:0] record_index;
  logic [4:0] ring_last;
  logic [5:0] ring_address;
  logic [5:0] word_address;
  logic [31:0] word_data;

  assign ring_last    = (ring_next == 5'd0) ? 5'd27 : ring_next - 5'd1;
  assign ring_address = 6'd8 + {ring_last, 1'b0};

  always_comb begin
    case (record_index)
      4'd0:    word_data = {8'd0, gain};
      4'd1:    word_data = {8'd0, load};
      4'd2:    word_data = {8'd0, error};
      4'd3:    word_data = {16'd0, update_count};
      4'd4:    word_data = {28'd0, status};
      4'd5:    word_data = {8'd0, active_target};
      4'd6:    word_data = {8'd0, active_loop_gain};
      4'd7:    word_data = {8'd0, load};
      default: word_data = {8'd0, gain};
    endcase
  end

  always_comb begin
    case (record_index)
      4'd7:    word_address = ring_address;
      4'd8:    word_address = ring_address + 6'd1;
      default: word_address = {2'd0, record_index};
    endcase
  end

  logic record_advance;

  assign record_advance = ~record_valid | record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start  <= 1'b0;
      record_active <= 1'b0;
      record_index  <= 4'd0;
      record_valid  <= 1'b0;
    end else begin
      record_start <= update_done;
      if (record_start) begin
        record_active <= 1'b1;
        record_index  <= 4'd0;
      end else if (record_active && record_advance) begin
        record_active <= (record_index != 4'd8);
        record_index  <= record_index + 4'd1;
      end
      if (record_advance) begin
        record_valid <= record_active & ~record_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_advance) begin
      record_address <= word_address;
      record_data    <= word_data;
    end
  end

endmodule
