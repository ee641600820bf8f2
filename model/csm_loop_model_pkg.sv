// ============================================================================
// csm_loop_model_pkg.sv
// Reference level-control loop of one carrier
// ============================================================================

package csm_loop_model_pkg;

  import csm_model_pkg::*;

  localparam int RING_PAIRS     = 28;
  localparam int RECORD_WORDS   = 9;
  localparam int WINDOW_DEFAULT = 14;

  // one word of a loop-state record
  typedef struct packed {
    logic [5:0]  address;
    logic [31:0] data;
  } record_word_t;

  class loop_model;

    // shadow registers
    logic        shadow_enable;
    logic        shadow_preset;
    logic        commit_pending;
    logic [23:0] shadow_target;
    logic [23:0] shadow_loop_gain;
    logic [23:0] shadow_gain_min;
    logic [23:0] shadow_gain_max;
    logic [23:0] shadow_preset_gain;
    int          shadow_window;

    // active set
    logic        active_enable;
    logic [23:0] target;
    logic [23:0] loop_gain;
    logic [23:0] gain_min;
    logic [23:0] gain_max;
    int          window;

    // state
    logic [23:0] gain;
    logic [15:0] word;
    logic [23:0] load;
    logic [23:0] error;
    logic [15:0] update_count;
    logic        overflow_flag;
    logic        underflow_flag;
    logic        clamp_min_flag;
    logic        clamp_max_flag;
    record_word_t record[RECORD_WORDS];

    function new();
      reset();
    endfunction

    // core reset
    function void reset();
      shadow_enable      = 1'b0;
      shadow_preset      = 1'b0;
      commit_pending     = 1'b0;
      shadow_target      = '0;
      shadow_loop_gain   = '0;
      shadow_gain_min    = '0;
      shadow_gain_max    = '0;
      shadow_preset_gain = '0;
      shadow_window      = WINDOW_DEFAULT;
      active_enable      = 1'b0;
      target             = '0;
      loop_gain          = '0;
      gain_min           = '0;
      gain_max           = '0;
      window             = WINDOW_DEFAULT;
      gain               = '0;
      word               = '0;
      load               = '0;
      error              = '0;
      update_count       = '0;
      overflow_flag      = 1'b0;
      underflow_flag     = 1'b0;
      clamp_min_flag     = 1'b0;
      clamp_max_flag     = 1'b0;
      foreach (record[n])
        record[n] = '0;
    endfunction

    // LOOP_CTRL write
    function void write_control(input logic enable, input logic preset, input logic commit);
      shadow_enable = enable;
      shadow_preset = preset;
      if (commit)
        commit_pending = 1'b1;
    endfunction

    // LOOP_STATUS bits 3:0 written with ones
    function void clear_status(input logic [3:0] mask);
      if (mask[0]) overflow_flag  = 1'b0;
      if (mask[1]) underflow_flag = 1'b0;
      if (mask[2]) clamp_min_flag = 1'b0;
      if (mask[3]) clamp_max_flag = 1'b0;
    endfunction

    function logic [31:0] status_word();
      return {update_count, 11'd0, active_enable, clamp_max_flag, clamp_min_flag, underflow_flag, overflow_flag};
    endfunction

    // burst open: the pending commit copies the shadow set
    function void burst_open();
      if (!commit_pending)
        return;
      active_enable = shadow_enable;
      target        = shadow_target;
      loop_gain     = shadow_loop_gain;
      gain_min      = shadow_gain_min;
      gain_max      = shadow_gain_max;
      window        = shadow_window;
      if (shadow_preset)
        gain = shadow_preset_gain;
      if (!active_enable) begin
        gain = '0;
        word = '0;
      end
      commit_pending = 1'b0;
    endfunction

    // burst close; returns 1 when a gain word is sent
    function logic burst_close(input logic [23:0] burst_power);
      pfloat_result_t load_result;
      pfloat_result_t error_result;
      pfloat_result_t gain_result;
      logic [23:0]    clamped;
      logic [23:0]    negative_gain;

      if (!active_enable)
        return 1'b0;

      // L = burst power x 2^-k
      load_result = pfloat_shift_down(burst_power, window);
      load = load_result.value;

      // e = T - G x L
      negative_gain = {~gain[23], gain[22:0]};
      error_result = pfloat_maf(negative_gain, load, target);
      error = error_result.value;

      // G' = G + K x e
      gain_result = pfloat_maf(loop_gain, error, gain);

      // clamp, Gmin wins, a zero limit written as all bits 0
      clamped = gain_result.value;
      if (csm_pkg::pfloat_greater(clamped, gain_max)) begin
        clamped = csm_pkg::pfloat_is_zero(gain_max) ? csm_pkg::PFLOAT_ZERO : gain_max;
        clamp_max_flag = 1'b1;
      end
      if (csm_pkg::pfloat_greater(gain_min, clamped)) begin
        clamped = csm_pkg::pfloat_is_zero(gain_min) ? csm_pkg::PFLOAT_ZERO : gain_min;
        clamp_min_flag = 1'b1;
      end

      // flags and state
      overflow_flag  |= error_result.overflow | gain_result.overflow;
      underflow_flag |= load_result.underflow | error_result.underflow | gain_result.underflow;
      gain = clamped;
      word = gain_word(gain);
      make_record();
      update_count++;
      return 1'b1;
    endfunction

    // loop-state words of the update just made, ring slot from the count before it
    function void make_record();
      int slot;
      slot = int'(update_count) % RING_PAIRS;
      record[0] = '{6'd0, {8'd0, gain}};
      record[1] = '{6'd1, {8'd0, load}};
      record[2] = '{6'd2, {8'd0, error}};
      record[3] = '{6'd3, {16'd0, update_count + 16'd1}};
      record[4] = '{6'd4, {28'd0, clamp_max_flag, clamp_min_flag, underflow_flag, overflow_flag}};
      record[5] = '{6'd5, {8'd0, target}};
      record[6] = '{6'd6, {8'd0, loop_gain}};
      record[7] = '{6'(8 + 2 * slot), {8'd0, load}};
      record[8] = '{6'(9 + 2 * slot), {8'd0, gain}};
    endfunction

  endclass

endpackage
