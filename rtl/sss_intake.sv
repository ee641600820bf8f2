// ============================================================================
// sss_intake.sv
// Detection grouping, drops and recorded timings
// ============================================================================

// The first detection of a window that hits an SSB position opens a group,
// when the detector accepts one. Later ones join when they have the group's
// hypothesis, keep the group's timing span within 4 samples and a member
// place is free. Members are kept in descending order of PSS metric, a
// joining member going behind every member of equal metric.
//
// Each SSB index keeps the hypothesis, latest timing, timing span and
// member peaks of the last group whose capture ran to its end there. A
// peak is the NID2 and its rank in the window, strongest or runner-up. A
// detection's turn at its index is that timing and hypothesis less its own,
// as one 17-bit number modulo 2^17 with the hypothesis in the low bits, so
// the timing next after the served group has the largest turn. A detection
// that was one of the served group's peaks, with the served hypothesis and
// a timing within 4 samples of every timing of the served group, or one at
// an index with none served, has turn 0. A timing within 4 samples of the
// served group that was not in its capture keeps its turn.
// A group's priority is the largest turn of its members. A detection whose
// turn exceeds the gathering group's priority at the group's SSB index
// replaces the group. It also opens a group while the capture is held by a
// group of lower priority at its index, which the capture then abandons.
// Equal priorities never pre-empt. The group closes with the window's last
// detection and waits until the capture takes it, so every detection that
// arrives in that time is dropped.

module sss_intake
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        detect_valid,
  input  logic [1:0]  detect_nid2,
  input  logic        detect_second,
  input  logic [2:0]  detect_hyp,
  input  logic [15:0] detect_index,
  input  logic [13:0] detect_timer,
  input  logic [23:0] detect_metric,
  input  logic        detect_last,

  output logic [13:0] peak_timer,
  input  logic [2:0]  peak_ssb_index,
  input  logic        peak_ssb_hit,

  input  logic        accept,
  input  logic [16:0] capture_priority,
  input  logic        capture_done,
  output logic        group_ready,
  output logic        group_closed,
  output logic [16:0] group_priority,
  output logic        group_same_index,
  input  logic        group_take,
  input  logic        group_late,
  input  logic [2:0]  abandon_count,
  output logic [2:0]  group_hyp,
  output logic [15:0] group_sss_start,
  output logic [2:0]  member_count,
  output logic [1:0]  member_nid2 [2 * NUM_NID2],
  output logic [2:0]  member_delay [2 * NUM_NID2],
  output logic [2:0]  member_ssb [2 * NUM_NID2],

  input  logic        drops_clear,
  output logic [15:0] drop_count,
  output logic [2:0]  drop_increment,
  output logic [13:0] recorded_timing,
  output logic [2:0]  recorded_ssb,
  output logic [2:0]  recorded_hyp,
  output logic        recorded_valid
);

  localparam int MEMBERS     = 2 * NUM_NID2;
  localparam int SSB_INDICES = 8;

  // SSS useful part after the PSS peak
  localparam int SSS_OFFSET = 147;

  // --------------------------------------------------------------------------
  // Detection register; its timer drives the SSB lookup
  // --------------------------------------------------------------------------

  logic        lookup_valid;
  logic [1:0]  lookup_nid2;
  logic        lookup_second;
  logic [2:0]  lookup_hyp;
  logic [15:0] lookup_index;
  logic [22:0] lookup_metric;
  logic        lookup_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      peak_timer   <= 14'd0;
    end else begin
      lookup_valid <= detect_valid & ~clear;
      if (detect_valid) begin
        peak_timer <= detect_timer;
      end
    end
  end

  // the metric is a square, so its sign bit is always clear
  logic unused;
  assign unused = detect_metric[23];

  always_ff @(posedge clk) begin
    if (detect_valid) begin
      lookup_nid2   <= detect_nid2;
      lookup_second <= detect_second;
      lookup_hyp    <= detect_hyp;
      lookup_index  <= detect_index;
      lookup_metric <= detect_metric[22:0];
      lookup_last   <= detect_last;
    end
  end

  // the lookup result is registered before the group decision
  logic        incoming_valid;
  logic [1:0]  incoming_nid2;
  logic        incoming_second;
  logic [2:0]  incoming_hyp;
  logic [15:0] incoming_index;
  logic [22:0] incoming_metric;
  logic        incoming_last;
  logic [13:0] incoming_timer;
  logic        incoming_hit;
  logic [2:0]  incoming_ssb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= lookup_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      incoming_nid2   <= lookup_nid2;
      incoming_second <= lookup_second;
      incoming_hyp    <= lookup_hyp;
      incoming_index  <= lookup_index;
      incoming_metric <= lookup_metric;
      incoming_last   <= lookup_last;
      incoming_timer  <= peak_timer;
      incoming_hit    <= peak_ssb_hit;
      incoming_ssb    <= peak_ssb_index;
    end
  end

  // Offsets to the anchor are formed a stage ahead, against the anchor and
  // against the detection now deciding, which becomes the anchor if it opens
  // a group.
  logic [15:0] anchor_index;
  logic [13:0] anchor_timer;
  logic [13:0] latest_timer;
  logic        anchor_moved;
  logic [15:0] anchor_distance;
  logic [15:0] previous_distance;
  logic [3:0]  anchor_offset;
  logic [3:0]  previous_offset;

  assign anchor_distance   = lookup_index - anchor_index;
  assign previous_distance = lookup_index - incoming_index;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      anchor_offset   <= anchor_distance[3:0];
      previous_offset <= previous_distance[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Served timings and turns
  // --------------------------------------------------------------------------

  // The turn of a detection is formed while it waits in the lookup
  // register. It is formed against every SSB index's served timing and
  // then selected, since the SSB index comes late from the position lookup.
  // The served timing is the group's latest, and the limit is 4 less the
  // group's span, so a near timing lies within 4 samples of all members.
  // Only a peak that was a member counts as served.
  logic [13:0]            served_timer [SSB_INDICES];
  logic [2:0]             served_limit [SSB_INDICES];
  logic [2:0]             served_hyp [SSB_INDICES];
  logic [MEMBERS-1:0]     served_peaks [SSB_INDICES];
  logic [SSB_INDICES-1:0] served_valid;
  logic [16:0]            index_turn [SSB_INDICES];
  logic [16:0]            turn_next;
  logic [16:0]            turn;

  for (genvar index = 0; index < SSB_INDICES; index++) begin : g_turn
    logic [13:0] distance;
    logic        near;
    assign distance          = peak_timer - served_timer[index];
    assign near              = (lookup_hyp == served_hyp[index])
                             && served_peaks[index][{lookup_nid2, lookup_second}]
                             && ((distance <= 14'(served_limit[index])) || (distance >= 14'h3FFC));
    assign index_turn[index] = (served_valid[index] && !near)
                             ? {served_timer[index], served_hyp[index]} - {peak_timer, lookup_hyp}
                             : 17'd0;
  end

  assign turn_next = index_turn[peak_ssb_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 17'd0;
    end else if (lookup_valid) begin
      turn <= turn_next;
    end
  end

  // --------------------------------------------------------------------------
  // Group decision
  // --------------------------------------------------------------------------

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_GATHER = 2'd1;
  localparam logic [1:0] STATE_CLOSED = 2'd2;

  logic [1:0]         state;
  logic [2:0]         anchor_ssb;
  logic signed [3:0]  offset_low;
  logic signed [3:0]  offset_high;
  logic [MEMBERS-1:0] group_peaks;
  logic [MEMBERS-1:0] incoming_peak;
  logic signed [3:0]  member_offset [MEMBERS];
  logic [22:0]        member_metric [MEMBERS];
  logic [1:0]         slot_nid2 [MEMBERS];
  logic [2:0]         slot_ssb [MEMBERS];

  logic signed [3:0]  offset;
  logic signed [3:0]  span_low;
  logic signed [3:0]  span_high;
  logic               joins;
  logic               opens;
  logic               replaces;
  logic               drops;
  logic               incoming_capture_index;

  assign offset        = anchor_moved ? previous_offset : anchor_offset;
  assign incoming_peak = MEMBERS'(1) << {incoming_nid2, incoming_second};
  assign span_low      = (offset < offset_low) ? offset : offset_low;
  assign span_high     = (offset > offset_high) ? offset : offset_high;

  // The fit of a detection to the group is also formed a stage ahead, for
  // the group as the detection now deciding leaves it.
  function automatic logic span_fits(input logic signed [3:0] position,
                                     input logic signed [3:0] low,
                                     input logic signed [3:0] high);
    logic signed [3:0] new_low;
    logic signed [3:0] new_high;
    new_low   = (position < low) ? position : low;
    new_high  = (position > high) ? position : high;
    span_fits = 5'(new_high - new_low) <= 5'd4;
  endfunction

  logic              lookup_anchor_near;
  logic              lookup_previous_near;
  logic signed [3:0] lookup_anchor_offset;
  logic signed [3:0] lookup_previous_offset;
  logic              fits_opened;
  logic              fits_joined;
  logic              fits_kept;
  logic              fits;

  assign lookup_anchor_near     = (anchor_distance <= 16'd4) || (anchor_distance >= 16'hFFFC);
  assign lookup_previous_near   = (previous_distance <= 16'd4) || (previous_distance >= 16'hFFFC);
  assign lookup_anchor_offset   = anchor_distance[3:0];
  assign lookup_previous_offset = previous_distance[3:0];

  assign fits_opened = (lookup_hyp == incoming_hyp) && lookup_previous_near
                     && span_fits(lookup_previous_offset, 4'sd0, 4'sd0);
  assign fits_joined = (lookup_hyp == group_hyp) && lookup_anchor_near
                     && span_fits(lookup_anchor_offset, span_low, span_high);
  assign fits_kept   = (lookup_hyp == group_hyp) && lookup_anchor_near
                     && span_fits(lookup_anchor_offset, offset_low, offset_high);

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      if (opens || replaces) begin
        fits <= fits_opened;
      end else if (joins) begin
        fits <= fits_joined;
      end else begin
        fits <= fits_kept;
      end
    end
  end

  always_comb begin
    opens    = 1'b0;
    joins    = 1'b0;
    replaces = 1'b0;
    drops    = 1'b0;
    if (incoming_valid && incoming_hit) begin
      case (state)
        STATE_IDLE: begin
          opens = accept | (incoming_capture_index && (turn > capture_priority));
          drops = ~opens;
        end
        STATE_GATHER: begin
          if (fits && (member_count != 3'(MEMBERS))) begin
            joins = 1'b1;
          end else if ((incoming_ssb == anchor_ssb) && (turn > group_priority)) begin
            replaces = 1'b1;
          end else begin
            drops = 1'b1;
          end
        end
        default: drops = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      member_count   <= 3'd0;
      group_priority <= 17'd0;
    end else if (clear) begin
      state          <= STATE_IDLE;
      member_count   <= 3'd0;
      group_priority <= 17'd0;
    end else begin
      if (opens || replaces) begin
        member_count   <= 3'd1;
        group_priority <= turn;
      end else if (joins) begin
        member_count   <= member_count + 3'd1;
        if (turn > group_priority) begin
          group_priority <= turn;
        end
      end

      if (opens) begin
        state <= STATE_GATHER;
      end

      if (incoming_valid && incoming_last && ((state == STATE_GATHER) || opens)) begin
        state <= STATE_CLOSED;
      end

      if ((state == STATE_CLOSED) && group_take) begin
        state        <= STATE_IDLE;
        member_count <= 3'd0;
      end
    end
  end

  // Members stay in the slot of their arrival and carry their rank in the
  // metric order, so a join writes one slot and the ranks alone move. A
  // joining member goes behind the members of equal or larger metric.
  logic [MEMBERS-1:0] slot_used;
  logic [MEMBERS-1:0] slot_ahead;
  logic [2:0]         slot_rank [MEMBERS];
  logic [2:0]         join_rank;

  for (genvar slot = 0; slot < MEMBERS; slot++) begin : g_order
    assign slot_used[slot]  = 3'(slot) < member_count;
    assign slot_ahead[slot] = slot_used[slot] && (member_metric[slot] >= incoming_metric);
  end

  always_comb begin
    join_rank = 3'd0;
    for (int slot = 0; slot < MEMBERS; slot++) begin
      join_rank = join_rank + 3'(slot_ahead[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_moved <= 1'b0;
    end else begin
      anchor_moved <= opens | replaces;
    end
  end

  always_ff @(posedge clk) begin
    if (opens || replaces) begin
      anchor_index <= incoming_index;
      anchor_timer <= incoming_timer;
      anchor_ssb   <= incoming_ssb;
      latest_timer <= incoming_timer;
      group_hyp    <= incoming_hyp;
      group_peaks  <= incoming_peak;
      offset_low   <= 4'sd0;
      offset_high  <= 4'sd0;
    end else if (joins) begin
      group_peaks <= group_peaks | incoming_peak;
      offset_low  <= span_low;
      offset_high <= span_high;
      if (offset > offset_high) begin
        latest_timer <= incoming_timer;
      end
    end
  end

  // Every valid detection is written to the next free slot, or to the first
  // slot when it replaces the group, so that the slot enables do not wait
  // for the decision. The slot counts as a member only when the count moves.
  logic [MEMBERS-1:0] slot_write;

  for (genvar slot = 0; slot < MEMBERS; slot++) begin : g_slot
    if (slot == 0) begin : g_first
      assign slot_write[slot] = incoming_valid && ((member_count == 3'd0) || replaces);
    end else begin : g_next
      assign slot_write[slot] = incoming_valid && (member_count == 3'(slot));
    end

    always_ff @(posedge clk) begin
      if (slot_write[slot]) begin
        member_offset[slot] <= (slot == 0) ? 4'sd0 : offset;
        member_metric[slot] <= incoming_metric;
        slot_nid2[slot]     <= incoming_nid2;
        slot_ssb[slot]      <= incoming_ssb;
        slot_rank[slot]     <= (slot == 0) ? 3'd0 : join_rank;
      end else if (joins && slot_used[slot] && !slot_ahead[slot]) begin
        slot_rank[slot] <= slot_rank[slot] + 3'd1;
      end
    end
  end

  // members in metric order
  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      member_nid2[member]  = 2'd0;
      member_ssb[member]   = 3'd0;
      member_delay[member] = 3'd0;
      for (int slot = 0; slot < MEMBERS; slot++) begin
        if (slot_used[slot] && (slot_rank[slot] == 3'(member))) begin
          member_nid2[member]  = slot_nid2[slot];
          member_ssb[member]   = slot_ssb[slot];
          member_delay[member] = 3'(member_offset[slot] - offset_low);
        end
      end
    end
  end

  // The close and the start index are registered once more, so that the
  // start index holds the last member's offset when the detector sees them.
  logic closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing      <= 1'b0;
      group_closed <= 1'b0;
      group_ready  <= 1'b0;
    end else begin
      closing      <= ~clear & incoming_valid & incoming_last & ((state == STATE_GATHER) | opens);
      group_closed <= closing & ~clear;
      group_ready  <= (state == STATE_CLOSED) & ~group_take & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    group_sss_start <= anchor_index + 16'(offset_low) + 16'(SSS_OFFSET);
  end

  // --------------------------------------------------------------------------
  // Drops, recorded timing and served timings
  // --------------------------------------------------------------------------

  logic [2:0]  dropped;
  logic        record_write;
  logic [13:0] record_write_timer;
  logic [2:0]  record_write_hyp;
  logic [2:0]  record_write_ssb;

  // A group taken too late for its copy is dropped without a record. The
  // capture counts the members of a group it abandons.
  logic [2:0] taken_dropped;

  assign taken_dropped = (group_take && group_late) ? member_count : abandon_count;

  always_comb begin
    dropped = taken_dropped;
    if (incoming_valid && !incoming_hit) begin
      dropped = taken_dropped + 3'd1;
    end else if (drops) begin
      dropped = taken_dropped + 3'd1;
    end else if (replaces) begin
      dropped = member_count;
    end
  end

  // The anchor of the group in the capture is kept from its take. An
  // abandoned group's record waits for a clock with no other record write.
  logic [13:0]        held_timer;
  logic [13:0]        held_latest;
  logic [2:0]         held_limit;
  logic [MEMBERS-1:0] held_peaks;
  logic [2:0]         held_ssb;
  logic [2:0]         held_hyp;
  logic [13:0]        abandon_timer;
  logic [2:0]         abandon_ssb;
  logic [2:0]         abandon_hyp;
  logic               abandon_pending;
  logic               abandon_write;

  always_ff @(posedge clk) begin
    if (group_take) begin
      held_timer  <= anchor_timer;
      held_latest <= latest_timer;
      held_limit  <= 3'(4'sd4 - (offset_high - offset_low));
      held_peaks  <= group_peaks;
      held_ssb    <= anchor_ssb;
      held_hyp    <= group_hyp;
    end
    if (group_take && (abandon_count != 3'd0)) begin
      abandon_timer <= held_timer;
      abandon_ssb   <= held_ssb;
      abandon_hyp   <= held_hyp;
    end
  end

  // pre-emption only at the capture's own index
  assign incoming_capture_index = incoming_ssb == held_ssb;
  assign group_same_index       = anchor_ssb == held_ssb;

  assign abandon_write = abandon_pending && !drops && !replaces;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_pending <= 1'b0;
    end else if (clear) begin
      abandon_pending <= 1'b0;
    end else if (group_take && (abandon_count != 3'd0)) begin
      abandon_pending <= 1'b1;
    end else if (abandon_write) begin
      abandon_pending <= 1'b0;
    end
  end

  assign record_write = drops || replaces || abandon_write;

  always_comb begin
    if (replaces) begin
      record_write_timer = anchor_timer;
      record_write_ssb   = anchor_ssb;
      record_write_hyp   = group_hyp;
    end else if (abandon_write) begin
      record_write_timer = abandon_timer;
      record_write_ssb   = abandon_ssb;
      record_write_hyp   = abandon_hyp;
    end else begin
      record_write_timer = incoming_timer;
      record_write_ssb   = incoming_ssb;
      record_write_hyp   = incoming_hyp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_valid  <= 1'b0;
      recorded_timing <= 14'd0;
      recorded_ssb    <= 3'd0;
      recorded_hyp    <= 3'd0;
    end else if (clear) begin
      recorded_valid  <= 1'b0;
    end else if (record_write) begin
      recorded_valid  <= 1'b1;
      recorded_timing <= record_write_timer;
      recorded_ssb    <= record_write_ssb;
      recorded_hyp    <= record_write_hyp;
    end
  end

  // a capture that runs to its end serves its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_valid <= '0;
    end else if (clear) begin
      served_valid <= '0;
    end else if (capture_done) begin
      served_valid[held_ssb] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_done) begin
      served_timer[held_ssb] <= held_latest;
      served_limit[held_ssb] <= held_limit;
      served_hyp[held_ssb]   <= held_hyp;
      served_peaks[held_ssb] <= held_peaks;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count     <= 16'd0;
      drop_increment <= 3'd0;
    end else begin
      drop_increment <= dropped;
      // the count follows the registered increment one clock later
      if (drops_clear) begin
        drop_count <= 16'(drop_increment);
      end else if (17'(drop_count) + 17'(drop_increment) > 17'hFFFF) begin
        drop_count <= 16'hFFFF;
      end else begin
        drop_count <= drop_count + 16'(drop_increment);
      end
    end
  end

endmodule
