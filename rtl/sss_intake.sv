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
// There are 6 records, each with a timing, a hypothesis and a miss count
// from 1 to 7. A detection matches a record when it has the record's
// hypothesis and a timing within 4 samples, and its count is the largest
// count it matches (0 for none). A group's priority is the largest count
// that its members used up. A detection whose count exceeds the gathering
// group's priority replaces the group, and the replaced group's anchor
// timing is recorded with its priority + 1. It also opens a group while the
// capture is held by a group of lower priority, which the capture then
// abandons and records in the same way. Equal priorities never pre-empt. A
// dropped detection renews the records it matches with its count + 1, or
// writes a record of count 1. A new record takes the first free place, or
// the places in turn when every place is taken. The group closes with the
// window's last detection and waits until the capture takes it, so every
// detection that arrives in that time is dropped.

module sss_intake
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        detect_valid,
  input  logic [1:0]  detect_nid2,
  input  logic [2:0]  detect_hyp,
  input  logic [15:0] detect_index,
  input  logic [13:0] detect_timer,
  input  logic [23:0] detect_metric,
  input  logic        detect_last,

  output logic [13:0] peak_timer,
  input  logic [2:0]  peak_ssb_index,
  input  logic        peak_ssb_hit,

  input  logic        accept,
  input  logic [2:0]  capture_priority,
  output logic        group_ready,
  output logic        group_closed,
  output logic [2:0]  group_priority,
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

  localparam int MEMBERS = 2 * NUM_NID2;
  localparam int RECORDS = MEMBERS;

  // SSS useful part after the PSS peak
  localparam int SSS_OFFSET = 147;

  // --------------------------------------------------------------------------
  // Detection register; its timer drives the SSB lookup
  // --------------------------------------------------------------------------

  logic        lookup_valid;
  logic [1:0]  lookup_nid2;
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
      lookup_hyp    <= detect_hyp;
      lookup_index  <= detect_index;
      lookup_metric <= detect_metric[22:0];
      lookup_last   <= detect_last;
    end
  end

  // the lookup result is registered before the group decision
  logic        incoming_valid;
  logic [1:0]  incoming_nid2;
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
  // Recorded timings
  // --------------------------------------------------------------------------

  // The match of a detection against the records, and its count, are formed
  // while it waits in the lookup register. A record written or consumed by
  // the detection now deciding is forwarded, so the registered match sees
  // the records as they stand when the detection decides.
  logic [13:0]        record_timer [RECORDS];
  logic [2:0]         record_hyp [RECORDS];
  logic [2:0]         record_count [RECORDS];
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_match;
  logic [2:0]         match_count;
  logic               recorded_hit;
  logic [RECORDS-1:0] stored_match;
  logic               incoming_record_match;
  logic               anchor_record_match;
  logic [RECORDS-1:0] record_match_next;
  logic [2:0]         match_count_next;
  logic [13:0]        anchor_timer;
  logic [13:0]        abandon_timer;
  logic [2:0]         abandon_ssb;
  logic [2:0]         abandon_hyp;
  logic [2:0]         abandon_priority;

  for (genvar record = 0; record < RECORDS; record++) begin : g_match
    logic [13:0] distance;
    assign distance             = peak_timer - record_timer[record];
    assign stored_match[record] = record_valid[record]
                                && (lookup_hyp == record_hyp[record])
                                && ((distance <= 14'd4) || (distance >= 14'h3FFC));
  end

  logic [13:0] incoming_timer_distance;
  logic [13:0] anchor_timer_distance;
  logic [13:0] abandon_timer_distance;
  logic        abandon_record_match;

  assign incoming_timer_distance = peak_timer - incoming_timer;
  assign anchor_timer_distance   = peak_timer - anchor_timer;
  assign abandon_timer_distance  = peak_timer - abandon_timer;
  assign abandon_record_match    = (lookup_hyp == abandon_hyp)
                                 && ((abandon_timer_distance <= 14'd4)
                                  || (abandon_timer_distance >= 14'h3FFC));
  assign incoming_record_match   = (lookup_hyp == incoming_hyp)
                                 && ((incoming_timer_distance <= 14'd4)
                                  || (incoming_timer_distance >= 14'h3FFC));
  assign anchor_record_match     = (lookup_hyp == group_hyp)
                                 && ((anchor_timer_distance <= 14'd4)
                                  || (anchor_timer_distance >= 14'h3FFC));

  assign recorded_hit = |record_match;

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

  assign offset      = anchor_moved ? previous_offset : anchor_offset;
  assign span_low    = (offset < offset_low) ? offset : offset_low;
  assign span_high   = (offset > offset_high) ? offset : offset_high;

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
          opens = accept | (match_count > capture_priority);
          drops = ~opens;
        end
        STATE_GATHER: begin
          if (fits && (member_count != 3'(MEMBERS))) begin
            joins = 1'b1;
          end else if (match_count > group_priority) begin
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
      group_priority <= 3'd0;
    end else if (clear) begin
      state          <= STATE_IDLE;
      member_count   <= 3'd0;
      group_priority <= 3'd0;
    end else begin
      if (opens || replaces) begin
        member_count   <= 3'd1;
        group_priority <= match_count;
      end else if (joins) begin
        member_count   <= member_count + 3'd1;
        if (match_count > group_priority) begin
          group_priority <= match_count;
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
      group_hyp    <= incoming_hyp;
      offset_low   <= 4'sd0;
      offset_high  <= 4'sd0;
    end else if (joins) begin
      offset_low  <= span_low;
      offset_high <= span_high;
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
  // Drops and records
  // --------------------------------------------------------------------------

  logic [2:0]         dropped;
  logic               record_write;
  logic [13:0]        record_write_timer;
  logic [2:0]         record_write_hyp;
  logic [2:0]         record_write_ssb;
  logic [2:0]         missed_priority;
  logic [2:0]         record_write_count;
  logic [2:0]         record_pointer;
  logic [RECORDS-1:0] record_slot;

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
  logic [13:0] held_timer;
  logic [2:0]  held_ssb;
  logic [2:0]  held_hyp;
  logic [2:0]  held_priority;
  logic        abandon_pending;
  logic        abandon_write;

  always_ff @(posedge clk) begin
    if (group_take) begin
      held_timer    <= anchor_timer;
      held_ssb      <= anchor_ssb;
      held_hyp      <= group_hyp;
      held_priority <= group_priority;
    end
    if (group_take && (abandon_count != 3'd0)) begin
      abandon_timer    <= held_timer;
      abandon_ssb      <= held_ssb;
      abandon_hyp      <= held_hyp;
      abandon_priority <= held_priority;
    end
  end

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
      missed_priority    = group_priority;
    end else if (abandon_write) begin
      record_write_timer = abandon_timer;
      record_write_ssb   = abandon_ssb;
      record_write_hyp   = abandon_hyp;
      missed_priority    = abandon_priority;
    end else begin
      record_write_timer = incoming_timer;
      record_write_ssb   = incoming_ssb;
      record_write_hyp   = incoming_hyp;
      missed_priority    = match_count;
    end
  end

  // miss count, saturating at 7
  assign record_write_count = (missed_priority == 3'd7) ? 3'd7 : missed_priority + 3'd1;

  // The first free place is found both for the records as they stand and
  // for the records less those matched, which a detection that opens, joins
  // or replaces uses up in the clock of the write.
  logic               consumes;
  logic [RECORDS-1:0] free_kept;
  logic [RECORDS-1:0] free_used;
  logic [RECORDS-1:0] first_free_kept;
  logic [RECORDS-1:0] first_free_used;
  logic [RECORDS-1:0] first_free;
  logic               any_free;

  assign consumes  = opens || joins || replaces;
  assign free_kept = ~record_valid;
  assign free_used = ~record_valid | record_match;

  always_comb begin
    first_free_kept = '0;
    first_free_used = '0;
    for (int record = RECORDS - 1; record >= 0; record--) begin
      if (free_kept[record]) begin
        first_free_kept = '0;
        first_free_kept[record] = 1'b1;
      end
      if (free_used[record]) begin
        first_free_used = '0;
        first_free_used[record] = 1'b1;
      end
    end
  end

  assign first_free = consumes ? first_free_used : first_free_kept;
  assign any_free   = consumes ? (|free_used) : (|free_kept);

  // a drop that matches a record renews it
  always_comb begin
    record_slot = '0;
    if (drops && recorded_hit) begin
      record_slot = record_match;
    end else if (any_free) begin
      record_slot = first_free;
    end else begin
      record_slot[record_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid    <= '0;
      record_pointer  <= 3'd0;
      recorded_valid  <= 1'b0;
      recorded_timing <= 14'd0;
      recorded_ssb    <= 3'd0;
      recorded_hyp    <= 3'd0;
    end else if (clear) begin
      record_valid    <= '0;
      record_pointer  <= 3'd0;
      recorded_valid  <= 1'b0;
    end else begin
      if (opens || joins || replaces) begin
        record_valid <= record_valid & ~record_match;
      end
      if (record_write) begin
        for (int record = 0; record < RECORDS; record++) begin
          if (record_slot[record]) begin
            record_valid[record] <= 1'b1;
          end
        end
        // the pointer moves only when every place is taken
        if (!(drops && recorded_hit) && !any_free) begin
          record_pointer <= (record_pointer == 3'(RECORDS - 1)) ? 3'd0 : record_pointer + 3'd1;
        end
        recorded_valid  <= 1'b1;
        recorded_timing <= record_write_timer;
        recorded_ssb    <= record_write_ssb;
        recorded_hyp    <= record_write_hyp;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (record_write && record_slot[record]) begin
        record_timer[record] <= record_write_timer;
        record_hyp[record]   <= record_write_hyp;
        record_count[record] <= record_write_count;
      end
    end
  end

  // match forwarding
  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      if (record_write && record_slot[record]) begin
        if (replaces) begin
          record_match_next[record] = anchor_record_match;
        end else if (abandon_write) begin
          record_match_next[record] = abandon_record_match;
        end else begin
          record_match_next[record] = incoming_record_match;
        end
      end else if ((opens || joins || replaces) && record_match[record]) begin
        record_match_next[record] = 1'b0;
      end else begin
        record_match_next[record] = stored_match[record];
      end
    end
  end

  // count forwarding, the largest count as a tree of two levels
  logic [2:0] count_next [RECORDS];
  logic [2:0] matched_count [RECORDS];
  logic [2:0] pair_count [RECORDS / 2];

  function automatic logic [2:0] larger(input logic [2:0] first, input logic [2:0] second);
    larger = (first > second) ? first : second;
  endfunction

  // the three comparisons run side by side
  function automatic logic [2:0] largest(input logic [2:0] first, input logic [2:0] second,
                                         input logic [2:0] third);
    if ((first >= second) && (first >= third)) begin
      largest = first;
    end else if (second >= third) begin
      largest = second;
    end else begin
      largest = third;
    end
  endfunction

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      count_next[record]    = (record_write && record_slot[record]) ? record_write_count : record_count[record];
      matched_count[record] = record_match_next[record] ? count_next[record] : 3'd0;
    end
  end

  for (genvar pair = 0; pair < RECORDS / 2; pair++) begin : g_pair
    assign pair_count[pair] = larger(matched_count[2 * pair], matched_count[2 * pair + 1]);
  end

  assign match_count_next = largest(pair_count[0], pair_count[1], pair_count[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_match <= '0;
      match_count  <= 3'd0;
    end else begin
      record_match <= record_match_next & {RECORDS{~clear}};
      match_count  <= clear ? 3'd0 : match_count_next;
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
