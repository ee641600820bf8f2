// ============================================================================
// csm_band.sv
// One operator-band partition of Liard-CSM
// ============================================================================

module csm_band
  import csm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [11:0] band_i,
  input  logic [11:0] band_q,
  input  logic        band_valid,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_strb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        burst_open,
  output logic        burst_close,
  output logic [23:0] burst_power,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_credit,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains are stitched by the scan insertion step
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset and test
  // --------------------------------------------------------------------------

  logic rst_sync_n;
  logic test_enable;

  csm_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  assign test_enable = scan_en;
  assign scan_out    = 4'd0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic [15:0] spacing_errors;

  band_input u_band_input (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_enable    (test_enable),
    .band_i         (band_i),
    .band_q         (band_q),
    .band_valid     (band_valid),
    .enable         (enable),
    .spacing_clear  (spacing_clear),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid),
    .spacing_errors (spacing_errors)
  );

  logic [12:0] mixed_i;
  logic [12:0] mixed_q;
  logic        mixed_valid;

  nco_mixer u_nco_mixer (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_enable    (test_enable),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid),
    .frequency_word (frequency_word),
    .enable_start   (enable_start),
    .mixed_i        (mixed_i),
    .mixed_q        (mixed_q),
    .mixed_valid    (mixed_valid)
  );

  logic [12:0] cic_i;
  logic [12:0] cic_q;
  logic        cic_valid;

  cic_decimator u_cic_decimator (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .test_enable  (test_enable),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q),
    .mixed_valid  (mixed_valid),
    .enable_start (enable_start),
    .cic_i        (cic_i),
    .cic_q        (cic_q),
    .cic_valid    (cic_valid)
  );

  logic [11:0] decimated_i;
  logic [11:0] decimated_q;
  logic        decimated_valid;

  halfband_decimator u_halfband_decimator (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .test_enable     (test_enable),
    .cic_i           (cic_i),
    .cic_q           (cic_q),
    .cic_valid       (cic_valid),
    .enable_start    (enable_start),
    .decimated_i     (decimated_i),
    .decimated_q     (decimated_q),
    .decimated_valid (decimated_valid)
  );

  // --------------------------------------------------------------------------
  // Timer and input power
  // --------------------------------------------------------------------------

  logic [13:0] timer;
  logic        burst_start;
  logic        burst_busy;
  logic [13:0] peak_timer;
  logic [2:0]  peak_ssb_index;
  logic        peak_ssb_hit;
  logic [15:0] decimated_index;

  burst_timer u_burst_timer (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .decimated_valid (decimated_valid),
    .enable_start    (enable_start),
    .timer_phase     (timer_phase),
    .timer_load      (timer_load),
    .burst_offset    (burst_offset),
    .burst_busy      (burst_busy),
    .ssb_l8          (ssb_l8),
    .ssb_tolerance   (ssb_tolerance),
    .peak_timer      (peak_timer),
    .timer           (timer),
    .burst_start     (burst_start),
    .burst_open      (burst_open),
    .peak_ssb_index  (peak_ssb_index),
    .peak_ssb_hit    (peak_ssb_hit),
    .decimated_index (decimated_index)
  );

  logic        rssi_arm;
  logic [19:0] rssi_start_strobe;
  logic        rssi_valid;
  logic [23:0] rssi_power;
  logic [19:0] strobe_count;

  input_power u_input_power (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .test_enable       (test_enable),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_valid      (sample_valid),
    .enable_start      (enable_start),
    .burst_start       (burst_start),
    .burst_log2        (burst_log2),
    .decimated_index   (decimated_index),
    .rssi_arm          (rssi_arm),
    .rssi_start_strobe (rssi_start_strobe),
    .burst_busy        (burst_busy),
    .burst_close       (burst_close),
    .burst_power       (burst_power),
    .rssi_valid        (rssi_valid),
    .rssi_power        (rssi_power),
    .strobe_count      (strobe_count)
  );

  // --------------------------------------------------------------------------
  // History and PSS detection
  // --------------------------------------------------------------------------

  logic             copy_request;
  logic [7:0]       copy_start_sample;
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

  history_ctrl u_history_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .test_enable       (test_enable),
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

  logic                             correlation_valid;
  logic [NUM_CORRELATORS-1:0][19:0] correlation_re;
  logic [NUM_CORRELATORS-1:0][19:0] correlation_im;

  pss_correlator u_pss_correlator (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .test_enable       (test_enable),
    .stream_valid      (stream_valid),
    .stream_first      (stream_first),
    .stream_last       (stream_last),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .correlation_valid (correlation_valid),
    .correlation_re    (correlation_re),
    .correlation_im    (correlation_im)
  );

  logic        detect_valid;
  logic [1:0]  detect_nid2;
  logic        detect_second;
  logic [2:0]  detect_hyp;
  logic [15:0] detect_index;
  logic [13:0] detect_timer;
  logic [23:0] detect_metric;
  logic        detect_last;

  logic        energy_pfloat_valid;
  logic [23:0] energy_pfloat;

  pss_detector u_pss_detector (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .test_enable       (test_enable),
    .enable_start      (enable_start),
    .correlation_valid (correlation_valid),
    .correlation_re    (correlation_re),
    .correlation_im    (correlation_im),
    .window_energy     (window_energy),
    .energy_valid      (energy_valid),
    .detect_ready      (detect_ready),
    .timer             (timer),
    .decimated_index   (decimated_index),
    .pss_threshold     (pss_threshold),
    .peak_window       (peak_window),
    .detect_valid      (detect_valid),
    .detect_nid2       (detect_nid2),
    .detect_second     (detect_second),
    .detect_hyp        (detect_hyp),
    .detect_index      (detect_index),
    .detect_timer      (detect_timer),
    .detect_metric     (detect_metric),
    .detect_last       (detect_last),
    .energy_pfloat_valid (energy_pfloat_valid),
    .energy_pfloat       (energy_pfloat)
  );

  // --------------------------------------------------------------------------
  // SSS detection and cell table
  // --------------------------------------------------------------------------

  logic        cell_valid;
  logic [9:0]  cell_pci;
  logic [2:0]  cell_ssb_index;
  logic [23:0] cell_rsrp;
  logic [23:0] cell_rssi;
  logic [15:0] drop_count;
  logic [2:0]  drop_increment;
  logic [13:0] recorded_timing;
  logic [2:0]  recorded_ssb;
  logic [2:0]  recorded_hyp;
  logic        recorded_valid;

  sss_detector u_sss_detector (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .enable_start      (enable_start),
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
    .copy_request      (copy_request),
    .copy_start_sample (copy_start_sample),
    .copy_valid        (copy_valid),
    .copy_data_i       (copy_data_i),
    .copy_data_q       (copy_data_q),
    .copy_done         (copy_done),
    .rssi_arm          (rssi_arm),
    .rssi_start_strobe (rssi_start_strobe),
    .rssi_valid        (rssi_valid),
    .rssi_power        (rssi_power),
    .strobe_count      (strobe_count),
    .decimated_index   (decimated_index),
    .sss_threshold     (sss_threshold),
    .drops_clear       (capture_drops_clear),
    .cell_valid        (cell_valid),
    .cell_pci          (cell_pci),
    .cell_ssb_index    (cell_ssb_index),
    .cell_rsrp         (cell_rsrp),
    .cell_rssi         (cell_rssi),
    .drop_count        (drop_count),
    .drop_increment    (drop_increment),
    .recorded_timing   (recorded_timing),
    .recorded_ssb      (recorded_ssb),
    .recorded_hyp      (recorded_hyp),
    .recorded_valid    (recorded_valid)
  );

  logic [15:0] table_full_drops;

  cell_table u_cell_table (
    .clk              (clk_core),
    .rst_n            (rst_sync_n),
    .test_enable      (test_enable),
    .enable_start     (enable_start),
    .cell_valid       (cell_valid),
    .cell_pci         (cell_pci),
    .cell_ssb_index   (cell_ssb_index),
    .cell_rsrp        (cell_rsrp),
    .cell_rssi        (cell_rssi),
    .drop_increment   (drop_increment),
    .burst_close      (burst_close),
    .rpt_credit       (rpt_credit),
    .drops_clear      (table_full_clear),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .table_full_drops (table_full_drops)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  band_regs u_band_regs (
    .clk              (clk_core),
    .rst_n            (rst_sync_n),
    .test_enable      (test_enable),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_strb         (cfg_strb),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .timer            (timer),
    .spacing_errors   (spacing_errors),
    .slot_cycles      (slot_cycles),
    .slot_done        (slot_done),
    .drop_count       (drop_count),
    .table_full_drops (table_full_drops),
    .energy_pfloat_valid (energy_pfloat_valid),
    .energy_pfloat       (energy_pfloat),
    .recorded_timing  (recorded_timing),
    .recorded_ssb     (recorded_ssb),
    .recorded_hyp     (recorded_hyp),
    .recorded_valid   (recorded_valid),
    .cell_valid       (cell_valid),
    .enable           (enable),
    .enable_start     (enable_start),
    .ssb_l8           (ssb_l8),
    .frequency_word   (frequency_word),
    .pss_threshold    (pss_threshold),
    .peak_window      (peak_window),
    .timer_phase      (timer_phase),
    .timer_load       (timer_load),
    .burst_log2       (burst_log2),
    .burst_offset     (burst_offset),
    .sss_threshold    (sss_threshold),
    .ssb_tolerance    (ssb_tolerance),
    .spacing_clear       (spacing_clear),
    .capture_drops_clear (capture_drops_clear),
    .table_full_clear    (table_full_clear)
  );

endmodule
