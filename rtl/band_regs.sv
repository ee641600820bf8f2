// ============================================================================
// band_regs.sv
// Partition configuration and status registers
// ============================================================================

module band_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cfg_req,
  input  logic        cfg_write,
  // byte offset bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_strb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic [13:0] timer,
  input  logic [15:0] spacing_errors,
  input  logic [5:0]  slot_cycles,
  input  logic        slot_done,
  input  logic [15:0] drop_count,
  input  logic [15:0] table_full_drops,
  input  logic        energy_pfloat_valid,
  input  logic [23:0] energy_pfloat,
  input  logic [13:0] recorded_timing,
  input  logic [2:0]  recorded_ssb,
  input  logic [2:0]  recorded_hyp,
  input  logic        recorded_valid,
  input  logic        cell_valid,

  output logic        enable,
  output logic        enable_start,
  output logic        ssb_l8,
  output logic [31:0] frequency_word,
  output logic [23:0] pss_threshold,
  output logic [6:0]  peak_window,
  output logic [13:0] timer_phase,
  output logic        timer_load,
  output logic [4:0]  burst_log2,
  output logic [13:0] burst_offset,
  output logic [23:0] sss_threshold,
  output logic [7:0]  ssb_tolerance,
  output logic        spacing_clear,
  output logic        capture_drops_clear,
  output logic        table_full_clear
);

  // --------------------------------------------------------------------------
  // Register offsets (word index) and reset values
  // --------------------------------------------------------------------------

  localparam logic [5:0] CTRL           = 6'h00;
  localparam logic [5:0] FREQUENCY      = 6'h01;
  localparam logic [5:0] PSS_THRESHOLD  = 6'h02;
  localparam logic [5:0] PEAK_WINDOW    = 6'h03;
  localparam logic [5:0] TIMER_PHASE    = 6'h04;
  localparam logic [5:0] BURST_CTRL     = 6'h05;
  localparam logic [5:0] SSS_THRESHOLD  = 6'h06;
  localparam logic [5:0] SSB_TOLERANCE  = 6'h07;
  localparam logic [5:0] STATUS         = 6'h08;
  localparam logic [5:0] SLOT_HWM       = 6'h09;
  localparam logic [5:0] DROPS          = 6'h0A;
  localparam logic [5:0] WINDOW_ENERGY  = 6'h0B;
  localparam logic [5:0] RECORDED       = 6'h0C;
  localparam logic [5:0] DETECT_COUNT   = 6'h0D;

  localparam logic [23:0] PSS_THRESHOLD_RESET = 24'h438000;
  localparam logic [23:0] SSS_THRESHOLD_RESET = 24'h3FE000;
  localparam logic [6:0]  PEAK_WINDOW_RESET   = 7'd64;
  localparam logic [4:0]  BURST_LOG2_RESET    = 5'd14;
  localparam logic [7:0]  SSB_TOLERANCE_RESET = 8'd4;

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request       <= cfg_req;
      request_write <= cfg_req & cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_word   <= cfg_addr[7:2];
      request_data   <= cfg_wdata;
      request_strobe <= cfg_strb;
    end
  end

  logic select_ctrl;
  logic select_frequency;
  logic select_pss_threshold;
  logic select_peak_window;
  logic select_timer_phase;
  logic select_burst_ctrl;
  logic select_sss_threshold;
  logic select_ssb_tolerance;

  assign select_ctrl          = request_write && request_word == CTRL;
  assign select_frequency     = request_write && request_word == FREQUENCY;
  assign select_pss_threshold = request_write && request_word == PSS_THRESHOLD;
  assign select_peak_window   = request_write && request_word == PEAK_WINDOW;
  assign select_timer_phase   = request_write && request_word == TIMER_PHASE;
  assign select_burst_ctrl    = request_write && request_word == BURST_CTRL;
  assign select_sss_threshold = request_write && request_word == SSS_THRESHOLD;
  assign select_ssb_tolerance = request_write && request_word == SSB_TOLERANCE;

  // --------------------------------------------------------------------------
  // Configuration registers, one clock gate per written byte group
  // --------------------------------------------------------------------------

  // the gates also run during reset, so that the reset acts in simulations
  // that hold rst_n low from time zero
  logic reset_active;

  assign reset_active = ~rst_n;

  logic clk_ctrl;
  logic clk_frequency;
  logic clk_pss_threshold;
  logic clk_peak_window;
  logic clk_timer_phase;
  logic clk_burst_log2;
  logic clk_burst_offset;
  logic clk_sss_threshold;
  logic clk_ssb_tolerance;

  csm_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (reset_active | (select_ctrl & request_strobe[0])),
    .test_enable (test_enable),
    .clk_gated   (clk_ctrl)
  );

  csm_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (reset_active | (select_frequency & (|request_strobe))),
    .test_enable (test_enable),
    .clk_gated   (clk_frequency)
  );

  csm_clock_gate u_pss_threshold_gate (
    .clk         (clk),
    .enable      (reset_active | (select_pss_threshold & (|request_strobe[2:0]))),
    .test_enable (test_enable),
    .clk_gated   (clk_pss_threshold)
  );

  csm_clock_gate u_peak_window_gate (
    .clk         (clk),
    .enable      (reset_active | (select_peak_window & request_strobe[0])),
    .test_enable (test_enable),
    .clk_gated   (clk_peak_window)
  );

  csm_clock_gate u_timer_phase_gate (
    .clk         (clk),
    .enable      (reset_active | (select_timer_phase & (|request_strobe[1:0]))),
    .test_enable (test_enable),
    .clk_gated   (clk_timer_phase)
  );

  csm_clock_gate u_burst_log2_gate (
    .clk         (clk),
    .enable      (reset_active | (select_burst_ctrl & request_strobe[0])),
    .test_enable (test_enable),
    .clk_gated   (clk_burst_log2)
  );

  csm_clock_gate u_burst_offset_gate (
    .clk         (clk),
    .enable      (reset_active | (select_burst_ctrl & (|request_strobe[3:2]))),
    .test_enable (test_enable),
    .clk_gated   (clk_burst_offset)
  );

  csm_clock_gate u_sss_threshold_gate (
    .clk         (clk),
    .enable      (reset_active | (select_sss_threshold & (|request_strobe[2:0]))),
    .test_enable (test_enable),
    .clk_gated   (clk_sss_threshold)
  );

  csm_clock_gate u_ssb_tolerance_gate (
    .clk         (clk),
    .enable      (reset_active | (select_ssb_tolerance & request_strobe[0])),
    .test_enable (test_enable),
    .clk_gated   (clk_ssb_tolerance)
  );

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ssb_l8 <= 1'b0;
    end else begin
      enable <= request_data[0];
      ssb_l8 <= request_data[1];
    end
  end

  always_ff @(posedge clk_frequency or negedge rst_n) begin
    if (!rst_n) begin
      frequency_word <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (select_frequency & request_strobe[lane]) begin
          frequency_word[8*lane +: 8] <= request_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_pss_threshold or negedge rst_n) begin
    if (!rst_n) begin
      pss_threshold <= PSS_THRESHOLD_RESET;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (select_pss_threshold & request_strobe[lane]) begin
          pss_threshold[8*lane +: 8] <= request_data[8*lane +: 8];
        end
      end
    end
  end

  // the window is held to 1..120 when written
  always_ff @(posedge clk_peak_window or negedge rst_n) begin
    if (!rst_n) begin
      peak_window <= PEAK_WINDOW_RESET;
    end else if (request_data[6:0] == 7'd0) begin
      peak_window <= 7'd1;
    end else if (request_data[6:0] > 7'd120) begin
      peak_window <= 7'd120;
    end else begin
      peak_window <= request_data[6:0];
    end
  end

  always_ff @(posedge clk_timer_phase or negedge rst_n) begin
    if (!rst_n) begin
      timer_phase <= 14'd0;
    end else begin
      if (select_timer_phase & request_strobe[0]) begin
        timer_phase[7:0] <= request_data[7:0];
      end
      if (select_timer_phase & request_strobe[1]) begin
        timer_phase[13:8] <= request_data[13:8];
      end
    end
  end

  // k is held to 10..17 when written
  always_ff @(posedge clk_burst_log2 or negedge rst_n) begin
    if (!rst_n) begin
      burst_log2 <= BURST_LOG2_RESET;
    end else if (request_data[4:0] < 5'd10) begin
      burst_log2 <= 5'd10;
    end else if (request_data[4:0] > 5'd17) begin
      burst_log2 <= 5'd17;
    end else begin
      burst_log2 <= request_data[4:0];
    end
  end

  always_ff @(posedge clk_burst_offset or negedge rst_n) begin
    if (!rst_n) begin
      burst_offset <= 14'd0;
    end else begin
      if (select_burst_ctrl & request_strobe[2]) begin
        burst_offset[7:0] <= request_data[23:16];
      end
      if (select_burst_ctrl & request_strobe[3]) begin
        burst_offset[13:8] <= request_data[29:24];
      end
    end
  end

  always_ff @(posedge clk_sss_threshold or negedge rst_n) begin
    if (!rst_n) begin
      sss_threshold <= SSS_THRESHOLD_RESET;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (select_sss_threshold & request_strobe[lane]) begin
          sss_threshold[8*lane +: 8] <= request_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_ssb_tolerance or negedge rst_n) begin
    if (!rst_n) begin
      ssb_tolerance <= SSB_TOLERANCE_RESET;
    end else begin
      ssb_tolerance <= request_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Pulses from writes
  // --------------------------------------------------------------------------

  logic clear_slot_hwm;
  logic clear_detect_count;

  // a WC field clears only when a strobe of its own bytes is set
  logic select_status;
  logic select_slot_hwm;
  logic select_drops;
  logic select_detect_count;

  assign select_status       = request_write && request_word == STATUS;
  assign select_slot_hwm     = request_write && request_word == SLOT_HWM;
  assign select_drops        = request_write && request_word == DROPS;
  assign select_detect_count = request_write && request_word == DETECT_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_start        <= 1'b0;
      timer_load          <= 1'b0;
      spacing_clear       <= 1'b0;
      clear_slot_hwm      <= 1'b0;
      capture_drops_clear <= 1'b0;
      table_full_clear    <= 1'b0;
      clear_detect_count  <= 1'b0;
    end else begin
      enable_start        <= select_ctrl & request_strobe[0] & request_data[0] & ~enable;
      timer_load          <= select_timer_phase & (|request_strobe[1:0]);
      spacing_clear       <= select_status & (|request_strobe[1:0]);
      clear_slot_hwm      <= select_slot_hwm & request_strobe[0];
      capture_drops_clear <= select_drops & (|request_strobe[1:0]);
      table_full_clear    <= select_drops & (|request_strobe[3:2]);
      clear_detect_count  <= select_detect_count & (|request_strobe[1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Status counters; an event in the clock of a clear is kept
  // --------------------------------------------------------------------------

  logic [5:0]  slot_hwm;
  logic [15:0] detect_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hwm     <= 6'd0;
      detect_count <= 16'd0;
    end else begin

      if (clear_slot_hwm) begin
        slot_hwm <= slot_done ? slot_cycles : 6'd0;
      end else if (slot_done && slot_cycles > slot_hwm) begin
        slot_hwm <= slot_cycles;
      end

      if (clear_detect_count) begin
        detect_count <= 16'(cell_valid);
      end else if (cell_valid && detect_count != 16'hFFFF) begin
        detect_count <= detect_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window energy as pfloat
  // --------------------------------------------------------------------------

  // converted by the PSS detector once per slot
  logic [23:0] window_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_energy <= 24'd0;
    end else if (energy_pfloat_valid) begin
      window_energy <= energy_pfloat;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and acknowledge, two clocks after the request
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (request_word)
      CTRL          : read_value = {30'd0, ssb_l8, enable};
      FREQUENCY     : read_value = frequency_word;
      PSS_THRESHOLD : read_value = {8'd0, pss_threshold};
      PEAK_WINDOW   : read_value = {25'd0, peak_window};
      TIMER_PHASE   : read_value = {18'd0, timer};
      BURST_CTRL    : read_value = {2'd0, burst_offset, 11'd0, burst_log2};
      SSS_THRESHOLD : read_value = {8'd0, sss_threshold};
      SSB_TOLERANCE : read_value = {24'd0, ssb_tolerance};
      STATUS        : read_value = {16'd0, spacing_errors};
      SLOT_HWM      : read_value = {26'd0, slot_hwm};
      DROPS         : read_value = {table_full_drops, drop_count};
      WINDOW_ENERGY : read_value = {8'd0, window_energy};
      RECORDED      : read_value = {recorded_valid, 8'd0, recorded_hyp, 1'b0, recorded_ssb, 2'd0, recorded_timing};
      DETECT_COUNT  : read_value = {16'd0, detect_count};
      default       : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= request;
      cfg_rdata <= (request && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
