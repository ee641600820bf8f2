// ============================================================================
// liard_csm.sv
// Liard-CSM top level: partitions and south strip
// ============================================================================

module liard_csm (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        presetn,
  input  logic [11:0] band0_i,
  input  logic [11:0] band0_q,
  input  logic        band0_valid,
  input  logic [11:0] band1_i,
  input  logic [11:0] band1_q,
  input  logic        band1_valid,
  input  logic [11:0] band2_i,
  input  logic [11:0] band2_q,
  input  logic        band2_valid,
  input  logic [11:0] band3_i,
  input  logic [11:0] band3_q,
  input  logic        band3_valid,
  output logic [15:0] gain0_word,
  output logic        gain0_valid,
  output logic [15:0] gain1_word,
  output logic        gain1_valid,
  output logic [15:0] gain2_word,
  output logic        gain2_valid,
  output logic [15:0] gain3_word,
  output logic        gain3_valid,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // PPROT is accepted and ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains (16 to 19) are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // ==========================================================================
  // resets
  // ==========================================================================

  // West-end core reset for the bridge, core registers, report queue and
  // loop state. It is also the data input of the APB side's core-in-reset
  // flag.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic pclk_rst_n;

  csm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  csm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  // Each slice synchronizes the raw core reset under its own partition, so
  // no released reset runs along the strip. Slices may leave reset one clock
  // apart. Every chain stage was held in reset until then, so no link holds
  // a word at release.
  logic [3:0] slice_rst_n;

  csm_reset_sync u_slice0_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n[0])
  );

  csm_reset_sync u_slice1_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n[1])
  );

  csm_reset_sync u_slice2_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n[2])
  );

  csm_reset_sync u_slice3_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n[3])
  );

  // ==========================================================================
  // APB and core registers
  // ==========================================================================

  logic        access_start;
  logic        access_abort;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        core_ready;

  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_strb;
  logic        core_done;
  logic [31:0] core_rdata;

  logic        cfg_req;
  logic [2:0]  cfg_target;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_strb;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        window_read_req;
  logic [7:0]  window_read_address;
  logic        window_read_ack;
  logic [31:0] window_read_data;

  logic        queue_pop;
  logic [31:0] queue_pop_data;
  logic        queue_head_valid;
  logic [9:0]  queue_level;
  logic        push_valid;
  logic [31:0] push_data;
  logic        push_credit;

  logic [3:0]  burst_closed;
  logic [3:0]  saturated_seen;
  logic        irq_core;

  apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .access_start   (access_start),
    .access_abort   (access_abort),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .core_ready     (core_ready)
  );

  apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .access_start   (access_start),
    .access_abort   (access_abort),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .core_ready     (core_ready),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_strb      (core_strb),
    .core_done      (core_done),
    .core_rdata     (core_rdata)
  );

  core_regs u_core_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .core_req            (core_req),
    .core_write          (core_write),
    .core_addr           (core_addr),
    .core_wdata          (core_wdata),
    .core_strb           (core_strb),
    .core_done           (core_done),
    .core_rdata          (core_rdata),
    .cfg_req             (cfg_req),
    .cfg_target          (cfg_target),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_strb            (cfg_strb),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .window_read_req     (window_read_req),
    .window_read_address (window_read_address),
    .window_read_ack     (window_read_ack),
    .window_read_data    (window_read_data),
    .queue_pop           (queue_pop),
    .queue_pop_data      (queue_pop_data),
    .queue_head_valid    (queue_head_valid),
    .queue_level         (queue_level),
    .burst_closed        (burst_closed),
    .loop_saturated      (saturated_seen),
    .irq                 (irq_core)
  );

  // interrupt line, driven from the synchronizer's pclk register
  csm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  // ==========================================================================
  // configuration chain
  // ==========================================================================

  logic [3:0]       partition_req;
  logic [3:0]       slice_req;
  logic [3:0]       local_write;
  logic [3:0][7:0]  local_addr;
  logic [3:0][31:0] local_wdata;
  logic [3:0][3:0]  local_strb;
  logic [3:0]       partition_ack;
  logic [3:0][31:0] partition_rdata;
  logic [3:0]       slice_ack;
  logic [3:0][31:0] slice_rdata;
  logic [3:0]       burst_open;
  logic [3:0]       burst_close;
  logic [3:0][23:0] burst_power;
  logic [3:0]       loop_saturated;

  // Stage p of each chain takes slice p's reset.
  cfg_chain u_cfg_chain (
    .clk             (clk_core),
    .rst_n           (slice_rst_n),
    .cfg_req         (cfg_req),
    .cfg_target      (cfg_target),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_strb        (cfg_strb),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .partition_req   (partition_req),
    .slice_req       (slice_req),
    .local_write     (local_write),
    .local_addr      (local_addr),
    .local_wdata     (local_wdata),
    .local_strb      (local_strb),
    .partition_ack   (partition_ack),
    .partition_rdata (partition_rdata),
    .slice_ack       (slice_ack),
    .slice_rdata     (slice_rdata),
    .burst_close     (burst_close),
    .loop_saturated  (loop_saturated),
    .burst_closed    (burst_closed),
    .saturated_seen  (saturated_seen)
  );

  // ==========================================================================
  // report chain and queue
  // ==========================================================================

  logic [3:0]       rpt_valid;
  logic [3:0][31:0] rpt_data;
  logic [3:0]       rpt_credit;

  report_chain u_report_chain (
    .clk         (clk_core),
    .rst_n       (slice_rst_n),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_credit  (rpt_credit),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_credit (push_credit)
  );

  report_queue u_report_queue (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_credit (push_credit),
    .pop         (queue_pop),
    .pop_data    (queue_pop_data),
    .head_valid  (queue_head_valid),
    .level       (queue_level)
  );

  // ==========================================================================
  // record chain and loop state
  // ==========================================================================

  logic [3:0]       record_valid;
  logic [3:0][5:0]  record_address;
  logic [3:0][31:0] record_data;
  logic [3:0]       record_ready;
  logic             state_write_valid;
  logic [7:0]       state_write_address;
  logic [31:0]      state_write_data;
  logic             state_write_credit;

  record_chain u_record_chain (
    .clk            (clk_core),
    .rst_n          (slice_rst_n),
    .record_valid   (record_valid),
    .record_address (record_address),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .write_valid    (state_write_valid),
    .write_address  (state_write_address),
    .write_data     (state_write_data),
    .write_credit   (state_write_credit)
  );

  loop_state u_loop_state (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .record_valid   (state_write_valid),
    .record_address (state_write_address),
    .record_data    (state_write_data),
    .record_credit  (state_write_credit),
    .read_req       (window_read_req),
    .read_address   (window_read_address),
    .read_ack       (window_read_ack),
    .read_data      (window_read_data)
  );

  // ==========================================================================
  // partitions and loop slices, west to east
  // ==========================================================================

  csm_band u_band0 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[0]),
    .band_i      (band0_i),
    .band_q      (band0_q),
    .band_valid  (band0_valid),
    .cfg_req     (partition_req[0]),
    .cfg_write   (local_write[0]),
    .cfg_addr    (local_addr[0]),
    .cfg_wdata   (local_wdata[0]),
    .cfg_strb    (local_strb[0]),
    .cfg_ack     (partition_ack[0]),
    .cfg_rdata   (partition_rdata[0]),
    .burst_open  (burst_open[0]),
    .burst_close (burst_close[0]),
    .burst_power (burst_power[0]),
    .rpt_valid   (rpt_valid[0]),
    .rpt_data    (rpt_data[0]),
    .rpt_credit  (rpt_credit[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  loop_slice u_slice0 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[0]),
    .test_enable    (scan_en),
    .cfg_req        (slice_req[0]),
    .cfg_write      (local_write[0]),
    .cfg_addr       (local_addr[0]),
    .cfg_wdata      (local_wdata[0]),
    .cfg_strb       (local_strb[0]),
    .cfg_ack        (slice_ack[0]),
    .cfg_rdata      (slice_rdata[0]),
    .burst_open     (burst_open[0]),
    .burst_close    (burst_close[0]),
    .burst_power    (burst_power[0]),
    .gain_word      (gain0_word),
    .gain_valid     (gain0_valid),
    .saturated      (loop_saturated[0]),
    .record_valid   (record_valid[0]),
    .record_address (record_address[0]),
    .record_data    (record_data[0]),
    .record_ready   (record_ready[0])
  );

  csm_band u_band1 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[1]),
    .band_i      (band1_i),
    .band_q      (band1_q),
    .band_valid  (band1_valid),
    .cfg_req     (partition_req[1]),
    .cfg_write   (local_write[1]),
    .cfg_addr    (local_addr[1]),
    .cfg_wdata   (local_wdata[1]),
    .cfg_strb    (local_strb[1]),
    .cfg_ack     (partition_ack[1]),
    .cfg_rdata   (partition_rdata[1]),
    .burst_open  (burst_open[1]),
    .burst_close (burst_close[1]),
    .burst_power (burst_power[1]),
    .rpt_valid   (rpt_valid[1]),
    .rpt_data    (rpt_data[1]),
    .rpt_credit  (rpt_credit[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  loop_slice u_slice1 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[1]),
    .test_enable    (scan_en),
    .cfg_req        (slice_req[1]),
    .cfg_write      (local_write[1]),
    .cfg_addr       (local_addr[1]),
    .cfg_wdata      (local_wdata[1]),
    .cfg_strb       (local_strb[1]),
    .cfg_ack        (slice_ack[1]),
    .cfg_rdata      (slice_rdata[1]),
    .burst_open     (burst_open[1]),
    .burst_close    (burst_close[1]),
    .burst_power    (burst_power[1]),
    .gain_word      (gain1_word),
    .gain_valid     (gain1_valid),
    .saturated      (loop_saturated[1]),
    .record_valid   (record_valid[1]),
    .record_address (record_address[1]),
    .record_data    (record_data[1]),
    .record_ready   (record_ready[1])
  );

  csm_band u_band2 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[2]),
    .band_i      (band2_i),
    .band_q      (band2_q),
    .band_valid  (band2_valid),
    .cfg_req     (partition_req[2]),
    .cfg_write   (local_write[2]),
    .cfg_addr    (local_addr[2]),
    .cfg_wdata   (local_wdata[2]),
    .cfg_strb    (local_strb[2]),
    .cfg_ack     (partition_ack[2]),
    .cfg_rdata   (partition_rdata[2]),
    .burst_open  (burst_open[2]),
    .burst_close (burst_close[2]),
    .burst_power (burst_power[2]),
    .rpt_valid   (rpt_valid[2]),
    .rpt_data    (rpt_data[2]),
    .rpt_credit  (rpt_credit[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  loop_slice u_slice2 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[2]),
    .test_enable    (scan_en),
    .cfg_req        (slice_req[2]),
    .cfg_write      (local_write[2]),
    .cfg_addr       (local_addr[2]),
    .cfg_wdata      (local_wdata[2]),
    .cfg_strb       (local_strb[2]),
    .cfg_ack        (slice_ack[2]),
    .cfg_rdata      (slice_rdata[2]),
    .burst_open     (burst_open[2]),
    .burst_close    (burst_close[2]),
    .burst_power    (burst_power[2]),
    .gain_word      (gain2_word),
    .gain_valid     (gain2_valid),
    .saturated      (loop_saturated[2]),
    .record_valid   (record_valid[2]),
    .record_address (record_address[2]),
    .record_data    (record_data[2]),
    .record_ready   (record_ready[2])
  );

  csm_band u_band3 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[3]),
    .band_i      (band3_i),
    .band_q      (band3_q),
    .band_valid  (band3_valid),
    .cfg_req     (partition_req[3]),
    .cfg_write   (local_write[3]),
    .cfg_addr    (local_addr[3]),
    .cfg_wdata   (local_wdata[3]),
    .cfg_strb    (local_strb[3]),
    .cfg_ack     (partition_ack[3]),
    .cfg_rdata   (partition_rdata[3]),
    .burst_open  (burst_open[3]),
    .burst_close (burst_close[3]),
    .burst_power (burst_power[3]),
    .rpt_valid   (rpt_valid[3]),
    .rpt_data    (rpt_data[3]),
    .rpt_credit  (rpt_credit[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  loop_slice u_slice3 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[3]),
    .test_enable    (scan_en),
    .cfg_req        (slice_req[3]),
    .cfg_write      (local_write[3]),
    .cfg_addr       (local_addr[3]),
    .cfg_wdata      (local_wdata[3]),
    .cfg_strb       (local_strb[3]),
    .cfg_ack        (slice_ack[3]),
    .cfg_rdata      (slice_rdata[3]),
    .burst_open     (burst_open[3]),
    .burst_close    (burst_close[3]),
    .burst_power    (burst_power[3]),
    .gain_word      (gain3_word),
    .gain_valid     (gain3_valid),
    .saturated      (loop_saturated[3]),
    .record_valid   (record_valid[3]),
    .record_address (record_address[3]),
    .record_data    (record_data[3]),
    .record_ready   (record_ready[3])
  );

  // top chains, tied low until the flow stitches them
  assign scan_out[19:16] = 4'd0;

endmodule
