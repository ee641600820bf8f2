// ============================================================================
// cell_table.sv
// Per-cell, per-SSB-index sums in two report banks
// ============================================================================

// Entry {bank, cell, ssb} holds the RSRP sum (63:40), the RSSI sum (39:16)
// and the count (15:0). A cell's eight entries are cleared when the cell is
// allocated in a bank, so the SRAM needs no clearing after reset. Cells must
// arrive at least 24 clocks apart, and the cell fields must hold from
// cell_valid until the next cell, because the update works on the sender's
// registers. The SSS detector's search time and port registers guarantee
// both.

module cell_table
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable_start,

  input  logic        cell_valid,
  input  logic [9:0]  cell_pci,
  input  logic [2:0]  cell_ssb_index,
  input  logic [23:0] cell_rsrp,
  input  logic [23:0] cell_rssi,
  input  logic [2:0]  drop_increment,

  input  logic        burst_close,
  input  logic        drops_clear,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_credit,

  output logic [15:0] table_full_drops
);

  localparam int CELLS = 16;

  // --------------------------------------------------------------------------
  // Cell register and PCI lists
  // --------------------------------------------------------------------------

  logic        cell_pending;

  // the open bank's list is looked up, the closed bank's list is drained
  logic             open_bank;
  logic [9:0]       open_pci [CELLS];
  logic [4:0]       open_used;
  logic [9:0]       closed_pci [CELLS];
  logic [4:0]       closed_used;
  logic [CELLS-1:0] list_hit;
  logic [3:0]       hit_cell;

  for (genvar slot = 0; slot < CELLS; slot++) begin : g_lookup
    assign list_hit[slot] = (5'(slot) < open_used) && (open_pci[slot] == cell_pci);
  end

  always_comb begin
    hit_cell = 4'd0;
    for (int slot = 0; slot < CELLS; slot++) begin
      if (list_hit[slot]) begin
        hit_cell = 4'(slot);
      end
    end
  end

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_CHECK,
    DRAIN_WORDS,
    DRAIN_SUMMARY
  } drain_t;

  drain_t      drain_state;
  logic        close_pending;
  logic        drain_bank;
  logic [3:0]  drain_cell;
  logic [2:0]  drain_ssb;
  logic [1:0]  drain_wait;
  logic [1:0]  drain_word;
  logic [63:0] drain_entry;
  logic [11:0] sequence_number;
  logic [11:0] drain_sequence;
  logic [7:0]  drain_drops;
  logic [6:0]  drain_heads;
  logic        drain_finished;
  logic        drain_last_entry;
  logic        port_free;
  logic        word_ready;
  logic        word_send;
  logic [31:0] word_data;
  logic [2:0]  credits;

  // --------------------------------------------------------------------------
  // Update: lookup, clear on allocation, read, two additions, write
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_LOOKUP,
    UPDATE_DECIDE,
    UPDATE_CLEAR,
    UPDATE_READ,
    UPDATE_ADD,
    UPDATE_WRITE
  } update_t;

  update_t     update_state;
  logic [3:0]  update_cell;
  logic [2:0]  update_step;
  logic [2:0]  clear_ssb;
  logic        table_full;
  logic        update_bank;
  logic [15:0] count_next;

  assign table_full = (open_used == 5'(CELLS));

  logic        maf_valid;
  logic [23:0] maf_a;
  logic [23:0] maf_c;
  logic        maf_out_valid;
  logic [23:0] maf_result;
  logic [23:0] rsrp_sum;
  logic        maf_overflow;
  logic        maf_underflow;

  logic        swap;
  logic        drain_read;
  logic        full_drop;
  logic [63:0] table_read_data;

  // the lookup is registered before the table acts on it
  logic       lookup_hit;
  logic [3:0] lookup_cell;
  logic       lookup_full;

  always_ff @(posedge clk) begin
    if (update_state == UPDATE_LOOKUP) begin
      lookup_hit  <= (list_hit != '0);
      lookup_cell <= hit_cell;
      lookup_full <= table_full;
    end
  end

  assign full_drop = (update_state == UPDATE_DECIDE) && !lookup_hit && lookup_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_pending <= 1'b0;
      update_state <= UPDATE_IDLE;
      update_step  <= 3'd0;
      clear_ssb    <= 3'd0;
    end else if (enable_start) begin
      cell_pending <= 1'b0;
      update_state <= UPDATE_IDLE;
    end else begin
      if (cell_valid) begin
        cell_pending <= 1'b1;
      end

      case (update_state)
        UPDATE_IDLE: begin
          if (cell_pending && !swap) begin
            update_state <= UPDATE_LOOKUP;
          end
        end
        UPDATE_LOOKUP: begin
          cell_pending <= cell_valid;
          update_state <= UPDATE_DECIDE;
        end
        UPDATE_DECIDE: begin
          if (lookup_hit) begin
            update_state <= UPDATE_READ;
          end else if (lookup_full) begin
            update_state <= UPDATE_IDLE;
          end else begin
            update_state <= UPDATE_CLEAR;
            clear_ssb    <= 3'd0;
          end
        end
        UPDATE_CLEAR: begin
          clear_ssb <= clear_ssb + 3'd1;
          if (clear_ssb == 3'd7) begin
            update_state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          update_state <= UPDATE_ADD;
          update_step  <= 3'd0;
        end
        UPDATE_ADD: begin
          update_step <= update_step + 3'd1;
          if (update_step == 3'd4) begin
            update_state <= UPDATE_WRITE;
          end
        end
        default: begin
          update_state <= UPDATE_IDLE;
        end
      endcase
    end
  end

  logic allocate;

  assign allocate = (update_state == UPDATE_DECIDE) && !lookup_hit && !lookup_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_used   <= 5'd0;
      closed_used <= 5'd0;
    end else begin
      if (swap) begin
        closed_used <= open_used;
      end else if (drain_finished) begin
        closed_used <= 5'd0;
      end
      if (swap || enable_start) begin
        open_used <= 5'd0;
      end else if (allocate) begin
        open_used <= open_used + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_state == UPDATE_DECIDE) begin
      update_bank <= open_bank;
      if (lookup_hit) begin
        update_cell <= lookup_cell;
      end else begin
        update_cell <= open_used[3:0];
      end
    end
    if (allocate) begin
      open_pci[open_used[3:0]] <= cell_pci;
    end
    if (swap) begin
      closed_pci <= open_pci;
    end
  end

  // Step 1: RSRP sum in; 2: RSSI sum in; 4: RSRP out; write: RSSI out. The
  // read word stays at the SRAM output until the write, as no other read is
  // made in between.
  always_ff @(posedge clk) begin
    if ((update_state == UPDATE_ADD) && (update_step == 3'd4)) begin
      rsrp_sum <= maf_result;
    end
  end

  assign count_next = (table_read_data[15:0] == 16'hFFFF) ? 16'hFFFF : (table_read_data[15:0] + 16'd1);

  assign maf_valid = (update_state == UPDATE_ADD) && ((update_step == 3'd1) || (update_step == 3'd2));
  assign maf_a     = (update_step == 3'd1) ? table_read_data[63:40] : table_read_data[39:16];
  assign maf_c     = (update_step == 3'd1) ? cell_rsrp : cell_rssi;

  csm_maf u_maf (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (maf_valid),
    .a           (maf_a),
    .b           (PFLOAT_ONE),
    .c           (maf_c),
    .out_valid   (maf_out_valid),
    .result      (maf_result),
    .overflow    (maf_overflow),
    .underflow   (maf_underflow)
  );

  // the RSSI sum leaves the adder in the write cycle
  logic [63:0] update_data;

  assign update_data = {rsrp_sum, maf_result, count_next};

  // --------------------------------------------------------------------------
  // Drops
  // --------------------------------------------------------------------------

  logic [7:0] burst_drops;
  logic [8:0] burst_drops_next;

  assign burst_drops_next = 9'(burst_drops) + 9'(drop_increment) + 9'(full_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_full_drops <= 16'd0;
      burst_drops      <= 8'd0;
    end else begin
      if (drops_clear) begin
        table_full_drops <= 16'(full_drop);
      end else if (full_drop && (table_full_drops != 16'hFFFF)) begin
        table_full_drops <= table_full_drops + 16'd1;
      end

      if (swap || enable_start) begin
        burst_drops <= 8'd0;
      end else if (burst_drops_next[8]) begin
        burst_drops <= 8'hFF;
      end else begin
        burst_drops <= burst_drops_next[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank swap and drain
  // --------------------------------------------------------------------------


  // A close waits for the update in progress and for the previous drain, and
  // then swaps the banks. Drain reads use the port only when no update needs it.
  assign port_free        = (update_state == UPDATE_IDLE) && !cell_pending;
  assign swap             = close_pending && (update_state == UPDATE_IDLE) && (drain_state == DRAIN_IDLE);
  assign drain_read       = (drain_state == DRAIN_READ) && port_free;
  assign drain_last_entry = (drain_ssb == 3'd7) && (5'(drain_cell) + 5'd1 == closed_used);
  assign word_ready       = (credits != 3'd0);
  assign drain_finished   = (drain_state == DRAIN_SUMMARY) && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending   <= 1'b0;
      open_bank       <= 1'b0;
      drain_bank      <= 1'b1;
      drain_state     <= DRAIN_IDLE;
      drain_cell      <= 4'd0;
      drain_ssb       <= 3'd0;
      drain_wait      <= 2'd0;
      drain_word      <= 2'd0;
      drain_heads     <= 7'd0;
      sequence_number <= 12'd0;
    end else begin
      if (burst_close) begin
        close_pending <= 1'b1;
      end else if (swap || enable_start) begin
        close_pending <= 1'b0;
      end

      if (enable_start) begin
        sequence_number <= 12'd0;
      end else if (swap) begin
        sequence_number <= sequence_number + 12'd1;
      end

      if (swap) begin
        open_bank   <= ~open_bank;
        drain_bank  <= open_bank;
        drain_cell  <= 4'd0;
        drain_ssb   <= 3'd0;
        drain_heads <= 7'd0;
        drain_state <= (open_used == 5'd0) ? DRAIN_SUMMARY : DRAIN_READ;
      end else begin
        case (drain_state)
          DRAIN_READ: begin
            if (port_free) begin
              drain_state <= DRAIN_WAIT;
              drain_wait  <= 2'd0;
            end
          end
          DRAIN_WAIT: begin
            drain_wait <= drain_wait + 2'd1;
            if (drain_wait == 2'd1) begin
              drain_state <= DRAIN_CHECK;
            end
          end
          DRAIN_CHECK: begin
            drain_word <= 2'd0;
            if (drain_entry[15:0] != 16'd0) begin
              drain_state <= DRAIN_WORDS;
              if (drain_heads != 7'h7F) begin
                drain_heads <= drain_heads + 7'd1;
              end
            end else begin
              drain_state <= drain_last_entry ? DRAIN_SUMMARY : DRAIN_READ;
              {drain_cell, drain_ssb} <= {drain_cell, drain_ssb} + 7'd1;
            end
          end
          DRAIN_WORDS: begin
            if (word_ready) begin
              drain_word <= drain_word + 2'd1;
              if (drain_word == 2'd2) begin
                drain_state <= drain_last_entry ? DRAIN_SUMMARY : DRAIN_READ;
                {drain_cell, drain_ssb} <= {drain_cell, drain_ssb} + 7'd1;
              end
            end
          end
          DRAIN_SUMMARY: begin
            if (word_ready) begin
              drain_state <= DRAIN_IDLE;
            end
          end
          default: begin
            drain_state <= DRAIN_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      drain_sequence <= sequence_number;
      drain_drops    <= burst_drops_next[8] ? 8'hFF : burst_drops_next[7:0];
    end
    if ((drain_state == DRAIN_WAIT) && (drain_wait == 2'd1)) begin
      drain_entry <= table_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Report words and credits
  // --------------------------------------------------------------------------

  logic [9:0]  drain_pci;
  logic [13:0] head_count;

  assign drain_pci  = closed_pci[drain_cell];
  assign head_count = (drain_entry[15:14] != 2'd0) ? 14'h3FFF : drain_entry[13:0];

  always_comb begin
    word_send = 1'b0;
    word_data = {REPORT_SUMMARY, 2'b00, drain_sequence, drain_heads, drain_drops};
    if ((drain_state == DRAIN_WORDS) && word_ready) begin
      word_send = 1'b1;
      case (drain_word)
        2'd0:    word_data = {REPORT_HEAD, 2'b00, drain_pci, drain_ssb, head_count};
        2'd1:    word_data = {REPORT_RSRP, 5'd0, drain_entry[63:40]};
        default: word_data = {REPORT_RSSI, 5'd0, drain_entry[39:16]};
      endcase
    end else if (drain_finished) begin
      word_send = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= 32'd0;
      credits   <= 3'(REPORT_CREDITS);
    end else begin
      rpt_valid <= word_send;
      if (word_send) begin
        rpt_data <= word_data;
      end
      credits <= credits - 3'(word_send) + 3'(rpt_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Cell-table SRAM: updates first, drain reads when the port is free
  // --------------------------------------------------------------------------

  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;

  always_comb begin
    table_enable     = 1'b0;
    table_write      = 1'b0;
    table_address    = {update_bank, update_cell, cell_ssb_index};
    table_write_data = update_data;
    case (update_state)
      UPDATE_CLEAR: begin
        table_enable     = 1'b1;
        table_write      = 1'b1;
        table_address    = {update_bank, update_cell, clear_ssb};
        table_write_data = 64'd0;
      end
      UPDATE_READ: begin
        table_enable = 1'b1;
      end
      UPDATE_WRITE: begin
        table_enable = 1'b1;
        table_write  = 1'b1;
      end
      default: begin
        if (drain_read) begin
          table_enable  = 1'b1;
          table_address = {drain_bank, drain_cell, drain_ssb};
        end
      end
    endcase
  end

  csm_sram_256x64 u_cell_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (table_read_data)
  );

  logic unused;
  assign unused = ^{maf_out_valid, maf_overflow, maf_underflow};

endmodule
