// ============================================================================
// history_ctrl.sv
// Sample history banks, correlator stream and window energy
// ============================================================================

module history_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [11:0]      decimated_i,
  input  logic [11:0]      decimated_q,
  input  logic             decimated_valid,
  input  logic             enable_start,
  input  logic             copy_request,
  input  logic [7:0]       copy_start_sample,
  output logic             stream_valid,
  output logic             stream_first,
  output logic             stream_last,
  output logic [3:0][11:0] stream_i,
  output logic [3:0][11:0] stream_q,
  output logic [30:0]      window_energy,
  output logic             energy_valid,
  output logic             detect_ready,
  output logic [5:0]       slot_cycles,
  output logic             slot_done,
  output logic             copy_valid,
  output logic [3:0][11:0] copy_data_i,
  output logic [3:0][11:0] copy_data_q,
  output logic             copy_done
);

  // --------------------------------------------------------------------------
  // Slot constants
  // --------------------------------------------------------------------------

  localparam int READS_PER_PASS   = 33;
  localparam int COPY_FIRST_CYCLE = 34;
  localparam int COPY_LAST_CYCLE  = 47;
  localparam int WINDOW_SAMPLES   = 128;

  // a 12-bit magnitude squared, summed as folded partial-product rows
  function automatic logic [22:0] square_magnitude(input logic [11:0] magnitude);
    logic [23:0] total;
    total = '0;
    for (int row = 0; row < 12; row++) begin
      total = total
            + ((24'(magnitude[row]) << (2 * row))
            | (((24'(magnitude) >> (row + 1)) << (2 * row + 2)) & {24{magnitude[row]}}));
    end
    return total[22:0];
  endfunction

  // --------------------------------------------------------------------------
  // Write pointer, fill counter and new sample
  // --------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic [7:0]  fill_count;
  logic [11:0] new_i;
  logic [11:0] new_q;
  logic        leaving_valid;
  logic [6:0]  zero_taps;

  // fill saturates at 128, so bit 7 alone marks a full window
  assign detect_ready = fill_count[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill_count    <= '0;
      leaving_valid <= 1'b0;
      zero_taps     <= 7'd127;
    end else if (enable_start) begin
      write_pointer <= '0;
      fill_count    <= '0;
      leaving_valid <= 1'b0;
      zero_taps     <= 7'd127;
    end else if (decimated_valid) begin
      write_pointer <= write_pointer + 8'd1;
      leaving_valid <= fill_count[7];
      if (!fill_count[7]) begin
        fill_count <= fill_count + 8'd1;
        zero_taps  <= 7'(WINDOW_SAMPLES - 1) - fill_count[6:0];
      end
    end
  end

  logic clk_new;

  csm_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (decimated_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_new)
  );

  always_ff @(posedge clk_new) begin
    new_i <= decimated_i;
    new_q <= decimated_q;
  end

  // --------------------------------------------------------------------------
  // Slot cycle counter
  // --------------------------------------------------------------------------

  // slot cycle 0 is the clock in which the write is at the bank pins
  logic [5:0] slot_cycle;
  logic       copy_window_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '1;
    end else if (enable_start) begin
      slot_cycle <= '1;
    end else if (decimated_valid) begin
      slot_cycle <= '0;
    end else if (slot_cycle != 6'h3F) begin
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  assign copy_window_next = (slot_cycle >= 6'(COPY_FIRST_CYCLE - 1))
                          && (slot_cycle <= 6'(COPY_LAST_CYCLE - 1));

  // --------------------------------------------------------------------------
  // Pass and copy read sequencing
  // --------------------------------------------------------------------------

  // read r of a window starting at sample s0 reads word W + r - 2 in the bank
  // that holds the window's first pair (plus one when s0 is not word aligned)
  logic [5:0] pass_reads;
  logic [5:0] pass_base;
  logic [1:0] pass_offset;
  logic [7:0] pass_start;
  logic       pass_read;

  assign pass_start = write_pointer + 8'(256 - (WINDOW_SAMPLES - 1));
  assign pass_read  = !decimated_valid && (pass_reads != 6'(READS_PER_PASS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_reads <= 6'(READS_PER_PASS);
    end else if (enable_start) begin
      pass_reads <= 6'(READS_PER_PASS);
    end else if (decimated_valid) begin
      pass_reads <= '0;
    end else if (pass_read) begin
      pass_reads <= pass_reads + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decimated_valid) begin
      pass_base   <= pass_start[7:2] - 6'd1;
      pass_offset <= pass_start[1:0];
    end else if (pass_read) begin
      pass_base <= pass_base + 6'd1;
    end
  end

  logic       copy_busy;
  logic       copy_started;
  logic [5:0] copy_reads;
  logic [5:0] copy_base;
  logic [1:0] copy_offset;
  logic       copy_read;

  assign copy_read = !decimated_valid && !pass_read && copy_busy && copy_window_next
                   && (copy_started || (slot_cycle == 6'(COPY_FIRST_CYCLE - 1)))
                   && (copy_reads != 6'(READS_PER_PASS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy    <= 1'b0;
      copy_started <= 1'b0;
      copy_reads   <= '0;
    end else if (enable_start) begin
      copy_busy    <= 1'b0;
      copy_started <= 1'b0;
      copy_reads   <= '0;
    end else if (copy_request && !copy_busy) begin
      copy_busy    <= 1'b1;
      copy_started <= 1'b0;
      copy_reads   <= '0;
    end else if (copy_read) begin
      copy_started <= 1'b1;
      copy_reads   <= copy_reads + 6'd1;
    end else if (copy_done) begin
      copy_busy    <= 1'b0;
      copy_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_request && !copy_busy) begin
      copy_base   <= copy_start_sample[7:2] - 6'd1;
      copy_offset <= copy_start_sample[1:0];
    end else if (copy_read) begin
      copy_base <= copy_base + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------

  logic [5:0] read_base;
  logic [1:0] read_offset;
  logic [1:0] bank_enable;
  logic       bank_write;
  logic       bank_half;
  logic [5:0] bank_address [2];
  logic [63:0] bank_data;
  logic [63:0] bank_mask;
  logic [63:0] read_data [2];

  assign read_base   = pass_read ? pass_base : copy_base;
  assign read_offset = pass_read ? pass_offset : copy_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable[0] <= pass_read || copy_read || (decimated_valid && !write_pointer[1]);
      bank_enable[1] <= pass_read || copy_read || (decimated_valid && write_pointer[1]);
      bank_write     <= decimated_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decimated_valid) begin
      bank_address[0] <= write_pointer[7:2];
      bank_address[1] <= write_pointer[7:2];
      bank_half       <= write_pointer[0];
    end else begin
      bank_address[0] <= read_base + 6'(read_offset != 2'd0);
      bank_address[1] <= read_base + 6'(read_offset == 2'd3);
    end
  end

  // each 32-bit half holds I in 11:0 and Q in 23:12
  assign bank_data = {8'd0, new_q, new_i, 8'd0, new_q, new_i};
  assign bank_mask = {{32{bank_half}}, {32{~bank_half}}};

  csm_sram_64x64 u_hist0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address[0]),
    .write_data (bank_data),
    .write_mask (bank_mask),
    .read_data  (read_data[0])
  );

  csm_sram_64x64 u_hist1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address[1]),
    .write_data (bank_data),
    .write_mask (bank_mask),
    .read_data  (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Read tags, aligned with the read data
  // --------------------------------------------------------------------------

  logic [2:0] tag_pass;
  logic [2:0] tag_copy;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [2:0] tag_emit;
  logic       pass_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pass  <= '0;
      tag_copy  <= '0;
      tag_first <= '0;
      tag_last  <= '0;
      tag_emit  <= '0;
    end else if (enable_start) begin
      tag_pass  <= '0;
      tag_copy  <= '0;
      tag_first <= '0;
      tag_last  <= '0;
      tag_emit  <= '0;
    end else begin
      tag_pass  <= {tag_pass[1:0], pass_read};
      tag_copy  <= {tag_copy[1:0], copy_read};
      tag_first <= {tag_first[1:0], (pass_read && pass_reads == 6'd1) || (copy_read && copy_reads == 6'd1)};
      tag_last  <= {tag_last[1:0], (pass_read && pass_reads == 6'(READS_PER_PASS - 1))
                                 || (copy_read && copy_reads == 6'(READS_PER_PASS - 1))};
      tag_emit  <= {tag_emit[1:0], (pass_read && pass_reads != 6'd0) || (copy_read && copy_reads != 6'd0)};
    end
  end

  assign pass_busy = tag_pass[2];

  // --------------------------------------------------------------------------
  // Four-way realignment
  // --------------------------------------------------------------------------

  // X is the bank holding the beat's first pair, Y the other one; an odd
  // start takes its first sample from the previous read of X
  logic [1:0]  data_offset;
  // bits 31:24 of each half are written as zero and never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] first_bank;
  logic [63:0] other_bank;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] hold_pass;
  logic [23:0] hold_copy;
  logic [23:0] hold_sample;
  logic [23:0] lane [4];

  assign data_offset = pass_busy ? pass_offset : copy_offset;
  assign first_bank  = data_offset[1] ? read_data[1] : read_data[0];
  assign other_bank  = data_offset[1] ? read_data[0] : read_data[1];
  assign hold_sample = pass_busy ? hold_pass : hold_copy;

  logic clk_hold_pass;
  logic clk_hold_copy;

  csm_clock_gate u_hold_pass_gate (
    .clk         (clk),
    .enable      (tag_pass[2]),
    .test_enable (test_enable),
    .clk_gated   (clk_hold_pass)
  );

  csm_clock_gate u_hold_copy_gate (
    .clk         (clk),
    .enable      (tag_copy[2]),
    .test_enable (test_enable),
    .clk_gated   (clk_hold_copy)
  );

  always_ff @(posedge clk_hold_pass) begin
    hold_pass <= first_bank[55:32];
  end

  always_ff @(posedge clk_hold_copy) begin
    hold_copy <= first_bank[55:32];
  end

  always_comb begin
    if (data_offset[0]) begin
      lane[0] = hold_sample;
      lane[1] = other_bank[23:0];
      lane[2] = other_bank[55:32];
      lane[3] = first_bank[23:0];
    end else begin
      lane[0] = first_bank[23:0];
      lane[1] = first_bank[55:32];
      lane[2] = other_bank[23:0];
      lane[3] = other_bank[55:32];
    end
  end

  // --------------------------------------------------------------------------
  // Correlator stream with fill mask
  // --------------------------------------------------------------------------

  logic [4:0] stream_beat;
  logic [4:0] beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (stream_valid) begin
      beat_count <= stream_beat + 5'd1;
    end
  end

  assign stream_valid = tag_pass[2] && tag_emit[2];
  assign stream_first = tag_pass[2] && tag_first[2];
  assign stream_last  = tag_pass[2] && tag_last[2];
  assign stream_beat  = stream_first ? 5'd0 : beat_count;

  // tap 4j+k is zero until the fill counter says it was written
  for (genvar k = 0; k < 4; k++) begin : g_stream_lane
    logic unwritten;
    assign unwritten   = {stream_beat, 2'(k)} < zero_taps;
    assign stream_i[k] = unwritten ? 12'd0 : lane[k][11:0];
    assign stream_q[k] = unwritten ? 12'd0 : lane[k][23:12];
    assign copy_data_i[k] = lane[k][11:0];
    assign copy_data_q[k] = lane[k][23:12];
  end

  assign copy_valid = tag_copy[2] && tag_emit[2];
  assign copy_done  = tag_copy[2] && tag_last[2];

  // --------------------------------------------------------------------------
  // Window energy
  // --------------------------------------------------------------------------

  // the sample that leaves is the first tap of the previous pass
  logic [11:0] leaving_i;
  logic [11:0] leaving_q;

  logic clk_leaving;

  csm_clock_gate u_leaving_gate (
    .clk         (clk),
    .enable      (stream_first),
    .test_enable (test_enable),
    .clk_gated   (clk_leaving)
  );

  always_ff @(posedge clk_leaving) begin
    leaving_i <= stream_i[0];
    leaving_q <= stream_q[0];
  end

  // four steps from the write cycle: +I^2, +Q^2 new, -I^2, -Q^2 leaving
  logic [2:0]  energy_step;
  logic        step_active;
  logic [11:0] step_operand;
  logic [11:0] step_magnitude;
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        square_subtract;
  logic [22:0] square_value;
  logic        delta_done;
  logic [24:0] energy_delta;
  logic [30:0] energy;

  assign step_active = energy_step != 3'd4;

  always_comb begin
    case (energy_step[1:0])
      2'd0:    step_operand = new_i;
      2'd1:    step_operand = new_q;
      2'd2:    step_operand = leaving_valid ? leaving_i : 12'd0;
      default: step_operand = leaving_valid ? leaving_q : 12'd0;
    endcase
  end

  assign step_magnitude = step_operand[11] ? 12'(-step_operand) : step_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_step     <= 3'd4;
      square_valid    <= 1'b0;
      square_first    <= 1'b0;
      square_last     <= 1'b0;
      square_subtract <= 1'b0;
      delta_done      <= 1'b0;
      energy_valid    <= 1'b0;
    end else begin
      if (enable_start) begin
        energy_step <= 3'd4;
      end else if (decimated_valid) begin
        energy_step <= 3'd0;
      end else if (step_active) begin
        energy_step <= energy_step + 3'd1;
      end
      square_valid    <= step_active && !enable_start;
      square_first    <= energy_step == 3'd0;
      square_last     <= energy_step == 3'd3;
      square_subtract <= energy_step[1];
      delta_done      <= square_valid && square_last && !enable_start;
      energy_valid    <= delta_done && !enable_start;
    end
  end

  always_ff @(posedge clk) begin
    square_value <= square_magnitude(step_magnitude);
  end

  logic clk_delta;

  csm_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_delta)
  );

  always_ff @(posedge clk_delta) begin
    if (square_subtract) begin
      energy_delta <= energy_delta - 25'(square_value);
    end else if (square_first) begin
      energy_delta <= 25'(square_value);
    end else begin
      energy_delta <= energy_delta + 25'(square_value);
    end
  end

  // The sum is split at bit 16 and both upper sums are formed beside the
  // lower one, since the delta register is clocked late behind its gate.
  logic [16:0] energy_low_sum;
  logic [14:0] energy_high_sum;
  logic [14:0] energy_high_carry;
  logic [14:0] delta_high;

  assign delta_high        = {{6{energy_delta[24]}}, energy_delta[24:16]};
  assign energy_low_sum    = {1'b0, energy[15:0]} + {1'b0, energy_delta[15:0]};
  assign energy_high_sum   = energy[30:16] + delta_high;
  assign energy_high_carry = energy[30:16] + delta_high + 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (enable_start) begin
      energy <= '0;
    end else if (delta_done) begin
      energy <= {energy_low_sum[16] ? energy_high_carry : energy_high_sum, energy_low_sum[15:0]};
    end
  end

  assign window_energy = energy;

  // --------------------------------------------------------------------------
  // Slot high-water figure
  // --------------------------------------------------------------------------

  // bank clocks used by the slot: write, pass reads and copy reads
  logic [5:0] busy_cycles;
  logic       slot_short;

  assign slot_short = decimated_valid && (slot_cycle < 6'(COPY_LAST_CYCLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_cycles <= '0;
      slot_cycles <= '0;
      slot_done   <= 1'b0;
    end else begin
      if (decimated_valid) begin
        busy_cycles <= 6'd1;
      end else if (pass_read || copy_read) begin
        busy_cycles <= busy_cycles + 6'd1;
      end
      slot_done <= (slot_cycle == 6'(COPY_LAST_CYCLE)) || slot_short;
      if (slot_short && (pass_reads != 6'(READS_PER_PASS))) begin
        slot_cycles <= '1;
      end else if ((slot_cycle == 6'(COPY_LAST_CYCLE)) || slot_short) begin
        slot_cycles <= busy_cycles;
      end
    end
  end

endmodule
