// ============================================================================
// regs_tb.sv
// Partition status counters cleared under byte strobes
// ============================================================================

`timescale 1ns / 1ps

module regs_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and counters
  // --------------------------------------------------------------------------

  localparam logic [7:0] CTRL         = 8'h00;
  localparam logic [7:0] STATUS       = 8'h20;
  localparam logic [7:0] SLOT_HWM     = 8'h24;
  localparam logic [7:0] DROPS        = 8'h28;
  localparam logic [7:0] DETECT_COUNT = 8'h34;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.34 clk = ~clk;

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_strb = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        band_valid = 1'b0;
  logic [5:0]  slot_cycles = '0;
  logic        slot_done = 1'b0;
  logic        cell_valid = 1'b0;
  logic [9:0]  cell_pci = '0;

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
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic [15:0] spacing_errors;
  logic [15:0] drop_count;
  logic [15:0] table_full_drops;
  logic        rpt_valid;
  logic [31:0] rpt_data;

  band_input u_band_input (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .band_i (12'd0), .band_q (12'd0), .band_valid (band_valid),
    .enable (enable), .spacing_clear (spacing_clear),
    .sample_i (sample_i), .sample_q (sample_q), .sample_valid (sample_valid),
    .spacing_errors (spacing_errors)
  );

  band_regs u_band_regs (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata), .cfg_strb (cfg_strb), .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
    .timer (14'd0), .spacing_errors (spacing_errors), .slot_cycles (slot_cycles), .slot_done (slot_done),
    .drop_count (drop_count), .table_full_drops (table_full_drops),
    .energy_pfloat_valid (1'b0), .energy_pfloat (24'd0),
    .recorded_timing (14'd0), .recorded_ssb (3'd0), .recorded_hyp (3'd0), .recorded_valid (1'b0),
    .cell_valid (cell_valid),
    .enable (enable), .enable_start (enable_start), .ssb_l8 (ssb_l8),
    .frequency_word (frequency_word), .pss_threshold (pss_threshold), .peak_window (peak_window),
    .timer_phase (timer_phase), .timer_load (timer_load),
    .burst_log2 (burst_log2), .burst_offset (burst_offset),
    .sss_threshold (sss_threshold), .ssb_tolerance (ssb_tolerance),
    .spacing_clear (spacing_clear), .capture_drops_clear (capture_drops_clear), .table_full_clear (table_full_clear)
  );

  cell_table u_cell_table (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .enable_start (enable_start),
    .cell_valid (cell_valid), .cell_pci (cell_pci), .cell_ssb_index (3'd3),
    .cell_rsrp (24'h3F8000), .cell_rssi (24'h3F8000), .drop_increment (3'd0),
    .burst_close (1'b0), .drops_clear (table_full_clear),
    .rpt_valid (rpt_valid), .rpt_data (rpt_data), .rpt_credit (1'b0),
    .table_full_drops (table_full_drops)
  );

  // Capture drops counted as sss_intake counts them, so that DROPS[15:0]
  // follows its own clear. The registers run of the top-level testbench
  // covers the intake's count itself.
  logic capture_drop = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (capture_drops_clear) begin
      drop_count <= 16'(capture_drop);
    end else if (capture_drop) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data);
    @(posedge clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_strb  <= strobe;
    @(posedge clk);
    cfg_req <= 1'b0;
    do @(posedge clk); while (!cfg_ack);
    read_data = cfg_rdata;
  endtask

  task automatic write_strobe(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    access(1'b1, address, data, strobe, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, 32'd0, 4'h0, data);
    check(data == expected, $sformatf("%s: reads 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  // Strobes 1, 3, 2, 4 and 4 clocks apart in turn, until 'errors' of them
  // came closer than 3 clocks.
  task automatic spacing_pattern(input int errors);
    int gaps[5] = '{1, 3, 2, 4, 4};
    int counted;
    int turn;
    counted = 0;
    turn = 0;
    @(posedge clk);
    band_valid <= 1'b1;
    @(posedge clk);
    band_valid <= 1'b0;
    while (counted < errors) begin
      repeat (gaps[turn % 5] - 1) @(posedge clk);
      band_valid <= 1'b1;
      @(posedge clk);
      band_valid <= 1'b0;
      if (gaps[turn % 5] < 3)
        counted++;
      turn++;
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic slot_report(input int cycles);
    @(posedge clk);
    slot_done   <= 1'b1;
    slot_cycles <= 6'(cycles);
    @(posedge clk);
    slot_done <= 1'b0;
  endtask

  // cells 40 clocks apart, with the PCI held until the next
  task automatic send_cell(input int pci);
    @(posedge clk);
    cell_valid <= 1'b1;
    cell_pci   <= 10'(pci);
    @(posedge clk);
    cell_valid <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // spacing errors as band_input counts them, from the clock of each clear;
  // the strobe is registered at the port
  logic strobe = 1'b0;
  logic strobe_delay1 = 1'b0;
  logic strobe_delay2 = 1'b0;
  logic violation;
  bit   counting = 1'b0;
  bit   cleared_on_error = 1'b0;
  int   errors_since_clear = 0;

  assign violation = strobe & (strobe_delay1 | strobe_delay2) & enable;

  always @(posedge clk) begin
    strobe        <= band_valid;
    strobe_delay1 <= strobe;
    strobe_delay2 <= strobe_delay1;
    if (counting) begin
      if (spacing_clear) begin
        errors_since_clear = int'(violation);
        cleared_on_error |= violation;
      end else if (violation) begin
        errors_since_clear++;
      end
    end
  end

  task automatic drop_capture();
    @(posedge clk);
    capture_drop <= 1'b1;
    @(posedge clk);
    capture_drop <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // partition enabled, 171 spacing errors, a slot high-water mark of 34,
    // 18 cells of which the table drops 2, and 3 capture drops
    write_strobe(CTRL, 32'd1, 4'b0001);
    spacing_pattern(171);
    slot_report(30);
    slot_report(34);
    slot_report(33);
    for (int k = 0; k < 18; k++)
      send_cell(100 + 3 * k);
    repeat (3) drop_capture();
    repeat (10) @(posedge clk);
    expect_register(STATUS, 32'd171, "STATUS after the strobe pattern");
    expect_register(SLOT_HWM, 32'd34, "SLOT_HWM after slots of 30, 34 and 33 clocks");
    expect_register(DROPS, 32'h0002_0003, "DROPS after 2 table-full and 3 capture drops");
    expect_register(DETECT_COUNT, 32'd18, "DETECT_COUNT after 18 cells");

    // writes whose strobes cover no byte of a field leave it
    write_strobe(STATUS, 32'hFFFF_FFFF, 4'b0000);
    expect_register(STATUS, 32'd171, "STATUS after a write with PSTRB 0000");
    write_strobe(STATUS, 32'hFFFF_FFFF, 4'b0100);
    expect_register(STATUS, 32'd171, "STATUS after a write with PSTRB 0100");
    write_strobe(STATUS, 32'hFFFF_FFFF, 4'b1000);
    expect_register(STATUS, 32'd171, "STATUS after a write with PSTRB 1000");
    write_strobe(SLOT_HWM, 32'hFFFF_FFFF, 4'b0010);
    expect_register(SLOT_HWM, 32'd34, "SLOT_HWM after a write with PSTRB 0010");
    write_strobe(SLOT_HWM, 32'hFFFF_FFFF, 4'b0100);
    expect_register(SLOT_HWM, 32'd34, "SLOT_HWM after a write with PSTRB 0100");
    write_strobe(SLOT_HWM, 32'hFFFF_FFFF, 4'b1000);
    expect_register(SLOT_HWM, 32'd34, "SLOT_HWM after a write with PSTRB 1000");
    write_strobe(DETECT_COUNT, 32'hFFFF_FFFF, 4'b0000);
    expect_register(DETECT_COUNT, 32'd18, "DETECT_COUNT after a write with PSTRB 0000");
    write_strobe(DETECT_COUNT, 32'hFFFF_FFFF, 4'b0100);
    expect_register(DETECT_COUNT, 32'd18, "DETECT_COUNT after a write with PSTRB 0100");
    write_strobe(DETECT_COUNT, 32'hFFFF_FFFF, 4'b1000);
    expect_register(DETECT_COUNT, 32'd18, "DETECT_COUNT after a write with PSTRB 1000");
    write_strobe(DROPS, 32'hFFFF_FFFF, 4'b0000);
    expect_register(DROPS, 32'h0002_0003, "DROPS after a write with PSTRB 0000");

    // the two halves of DROPS clear apart
    write_strobe(DROPS, 32'h0, 4'b0011);
    expect_register(DROPS, 32'h0002_0000, "DROPS after a write of 0 with PSTRB 0011");
    repeat (3) drop_capture();
    repeat (4) @(posedge clk);
    write_strobe(DROPS, 32'h0, 4'b1000);
    expect_register(DROPS, 32'h0000_0003, "DROPS after a write of 0 with PSTRB 1000");

    // one strobed byte of a field clears it
    write_strobe(STATUS, 32'hFFFF_FFFF, 4'b0010);
    expect_register(STATUS, 32'd0, "STATUS after a write with PSTRB 0010");
    write_strobe(SLOT_HWM, 32'hFFFF_FFFF, 4'b0001);
    expect_register(SLOT_HWM, 32'd0, "SLOT_HWM after a write with PSTRB 0001");
    write_strobe(DETECT_COUNT, 32'hFFFF_FFFF, 4'b0001);
    expect_register(DETECT_COUNT, 32'd0, "DETECT_COUNT after a write with PSTRB 0001");
    write_strobe(DROPS, 32'hFFFF_FFFF, 4'b0010);
    expect_register(DROPS, 32'd0, "DROPS after a write with PSTRB 0010");

    // a STATUS clear in the clock of a spacing error restarts the count at 1
    counting = 1'b1;
    @(posedge clk);
    band_valid <= 1'b1;
    repeat (8) @(posedge clk);
    write_strobe(STATUS, 32'h0, 4'b0001);
    repeat (20) @(posedge clk);
    band_valid <= 1'b0;
    repeat (10) @(posedge clk);
    counting = 1'b0;
    check(cleared_on_error, "STATUS cleared in the clock of a spacing error");
    expect_register(STATUS, 32'(errors_since_clear), "STATUS after a clear in the clock of a spacing error");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000.0);
    $display("BENCH FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
