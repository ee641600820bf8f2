// ============================================================================
// liard_csm_tb_steps.svh
// Configuration, timeline and reset steps shared by the runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Register writes that the bench models follow
  // --------------------------------------------------------------------------

  function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] new_value,
                                               input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] slice_model_value(input int p, input logic [7:0] offset);
    case (offset)
      LOOP_CTRL:   return {23'h0, loop[p].commit_pending, 6'h0, loop[p].shadow_preset, loop[p].shadow_enable};
      TARGET:      return {8'h0, loop[p].shadow_target};
      LOOP_GAIN:   return {8'h0, loop[p].shadow_loop_gain};
      GAIN_MIN:    return {8'h0, loop[p].shadow_gain_min};
      GAIN_MAX:    return {8'h0, loop[p].shadow_gain_max};
      PRESET:      return {8'h0, loop[p].shadow_preset_gain};
      LOOP_WINDOW: return 32'(loop[p].shadow_window);
      default:     return 32'h0;
    endcase
  endfunction

  // LOOP_WINDOW and BURST_CTRL k are held to 10..17 when written
  function automatic int window_held(input int k);
    return k < 10 ? 10 : (k > 17 ? 17 : k);
  endfunction

  function automatic void slice_model_write(input int p, input logic [7:0] offset, input logic [31:0] value,
                                            input logic [3:0] strobe);
    logic [31:0] merged;
    merged = merge_strobe(slice_model_value(p, offset), value, strobe);
    case (offset)
      LOOP_CTRL:   loop[p].write_control(merged[0], merged[1], strobe[1] && value[8]);
      TARGET:      loop[p].shadow_target = merged[23:0];
      LOOP_GAIN:   loop[p].shadow_loop_gain = merged[23:0];
      GAIN_MIN:    loop[p].shadow_gain_min = merged[23:0];
      GAIN_MAX:    loop[p].shadow_gain_max = merged[23:0];
      PRESET:      loop[p].shadow_preset_gain = merged[23:0];
      LOOP_WINDOW: loop[p].shadow_window = window_held(int'(merged[4:0]));
      default: ;
    endcase
  endfunction

  task automatic slice_write(input int p, input logic [7:0] offset, input logic [31:0] value);
    reg_write(slice_address(p, offset), value);
    slice_model_write(p, offset, value, 4'hF);
  endtask

  task automatic band_write(input int p, input logic [7:0] offset, input logic [31:0] value);
    reg_write(band_address(p, offset), value);
    case (offset)
      SSB_TOLERANCE: band_tolerance[p] = int'(value[7:0]);
      SSS_THRESHOLD: band_sss_threshold[p] = value[23:0];
      PSS_THRESHOLD: begin
        band_pss_written[p] = value[23:0];
        setting_written(threshold_history[p], p, int'(value[23:0]));
      end
      PEAK_WINDOW: begin
        band_peak_window[p] = value[6:0] == 0 ? 1 : (value[6:0] > 120 ? 120 : int'(value[6:0]));
        setting_written(window_history[p], p, band_peak_window[p]);
      end
      BURST_CTRL: begin
        burst_offset_reg[p] = int'(value[29:16]);
        burst_log2_next[p] = window_held(int'(value[4:0]));
      end
      TIMER_PHASE: begin
        timer_load_value[p] = int'(value[13:0]);
        setting_written(timer_history[p], p, timer_load_value[p]);
        if (band_enabled[p])
          timer_load_pending[p] = 1'b1;
      end
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Loop settings of one carrier, applied at the next burst open
  // --------------------------------------------------------------------------

  task automatic loop_configure(input int p, input real target, input real loop_gain, input real gain_min,
                                input real gain_max, input real preset, input bit enable,
                                input bit use_preset);
    slice_write(p, TARGET, {8'h0, pfloat_of_real(target)});
    slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(loop_gain)});
    slice_write(p, GAIN_MIN, {8'h0, pfloat_of_real(gain_min)});
    slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(gain_max)});
    slice_write(p, PRESET, {8'h0, pfloat_of_real(preset)});
    slice_write(p, LOOP_WINDOW, 32'(BURST_LOG2));
    slice_write(p, LOOP_CTRL, {23'h0, 1'b1, 6'h0, use_preset, enable});
  endtask

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // Timer of the decimated sample that starts at case line 'line'. The chain
  // delays a peak by its group delay, so the timer is set back by it, as
  // the model's timer_phase_for does for line 0.
  function automatic int timer_of_line(input int p, input int line);
    int lead;
    int timer;
    lead = int'($floor((real'(band_half_frame[p] + 1) + csm_front_model_pkg::GROUP_DELAY) / 16.0 + 0.5));
    timer = 1 - lead + line / 16;
    return ((timer % HALF_FRAME) + HALF_FRAME) % HALF_FRAME;
  endfunction

  // first case line of a round: 'lead' decimated samples before the PSS
  // symbol of SSB index 'ssb' of the earliest cell
  function automatic int round_start_line(input int ssb, input int lead);
    int earliest;
    int line;
    earliest = 0;
    for (int c = 0; c < case_cells; c++)
      if (cell_timing[c] < earliest && cell_on(c))
        earliest = cell_timing[c];
    line = band_half_frame[0] + earliest + 16 * (symbol_start(ssb_start_symbol(ssb)) - lead);
    line = line - (line % 16 + 16) % 16;
    return line < 0 ? 0 : line;
  endfunction

  // case line by which the SSS symbol of SSB index 'ssb' has been copied
  function automatic int round_end_line(input int ssb);
    int latest;
    latest = 0;
    for (int c = 0; c < case_cells; c++)
      if (cell_timing[c] > latest && cell_on(c))
        latest = cell_timing[c];
    return band_half_frame[0] + latest + 16 * (pss_peak_position(ssb) + 147 + 260);
  endfunction

  task automatic configure_bands(input int peak_window);
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_write(p, FREQUENCY, 32'(band_frequency[p]));
      band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
      band_write(p, PEAK_WINDOW, 32'(peak_window));
      band_write(p, BURST_CTRL, {2'b00, 14'(BURST_OFFSET), 11'h0, 5'(BURST_LOG2)});
    end
  endtask

  // all four together, with the bands held, so that strobe counts agree
  task automatic enable_bands();
    if (!held)
      fail("enable_bands called while the bands are running");
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_write(band_address(p, CTRL), {30'h0, band_l8[p], 1'b1});
      detect_model[p].restart(32'(band_frequency[p]));
      band_enabled[p] = 1'b1;
      chain_reset(p);
      first_sample[p] = 1'b1;
      timer_load_pending[p] = 1'b0;
      window_left[p] = 0;
      burst_sequence[p] = 0;
      pending_entries[p].delete();
      spacing_violated[p] = 1'b0;
    end
    strobe_total = 0;
  endtask

  task automatic disable_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_write(band_address(p, CTRL), 32'h0);
      band_enabled[p] = 1'b0;
      window_left[p] = 0;
    end
  endtask

  // one burst window on every enabled partition, closed in the same clock
  task automatic run_burst();
    run_burst_on('1);
  endtask

  // one burst window on each enabled partition of 'partitions'
  task automatic run_burst_on(input bit [NUM_BANDS-1:0] partitions);
    int     earlier [NUM_BANDS];
    longint deadline;
    bit     waiting;
    for (int p = 0; p < NUM_BANDS; p++)
      earlier[p] = closes_seen[p];
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++)
      if (band_enabled[p] && partitions[p])
        band_write(p, TIMER_PHASE, 32'(BURST_OFFSET));
    release_bands();
    deadline = cycle + 200 + 6 * (longint'(1) << BURST_LOG2) + 6 * 16;
    forever begin
      waiting = 1'b0;
      for (int p = 0; p < NUM_BANDS; p++)
        if (band_enabled[p] && partitions[p] && closes_seen[p] == earlier[p])
          waiting = 1'b1;
      if (!waiting)
        break;
      if (cycle > deadline) begin
        fail("bench timeline: burst window never closed");
        break;
      end
      wait_close();
    end
    wait_cycles(CLOSE_DELAY + GAIN_LATENCY_MAX + 4);
  endtask

  // to the last strobe of the longest open window, else one clock
  task automatic wait_close();
    int left;
    left = 0;
    for (int p = 0; p < NUM_BANDS; p++)
      if (band_enabled[p] && window_left[p] > left)
        left = window_left[p];
    if (left > 2)
      wait_strobes(left - 1);
    else
      @(posedge clk_core);
  endtask

  task automatic set_noise_db(input real level_db);
    for (int p = 0; p < NUM_BANDS; p++)
      noise_power[p] = $pow(10.0, level_db / 10.0);
  endtask

  // --------------------------------------------------------------------------
  // Case rounds
  // --------------------------------------------------------------------------

  // ssb is the cell's SSB in the case file, index the SSB index that the
  // round's timer gives it
  typedef struct {
    int band;
    int pci;
    int ssb;
    int index;
    int timing;
    int half_frame;
    int choice;
  } round_cell_t;

  // With round_chain set, the round's first decimated sample opens a burst
  // window, and chain_next can chain further windows from there. With
  // round_thresholds set, PSS_THRESHOLD is written while the bands are held,
  // so that mirrored partitions change it in the same sample.
  bit          round_chain = 1'b0;
  bit          round_thresholds = 1'b0;
  int          chained_offset    [NUM_BANDS] = '{default: BURST_OFFSET};
  band_model   detect_model      [NUM_BANDS];
  round_cell_t round_cells       [$];
  int          round_line_base   [NUM_BANDS];
  int          round_timer_phase [NUM_BANDS];
  int          round_index_forced = -1;
  int          round_timer_offset = 0;
  bit          round_timer_pass  [NUM_BANDS] = '{default: 1'b0};
  int          round_rssi_strobe [NUM_BANDS];
  int          round_index_map   [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  bit          band_discard      [NUM_BANDS];
  int          band_tolerance    [NUM_BANDS];
  bit          band_l8           [NUM_BANDS];
  logic [23:0] band_pss_threshold [NUM_BANDS];
  logic [23:0] band_sss_threshold [NUM_BANDS];
  int          band_peak_window  [NUM_BANDS];

  initial begin
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_pss_threshold[p] = PSS_THRESHOLD_SETTING;
      band_sss_threshold[p] = SSS_THRESHOLD_RESET;
      band_peak_window[p] = 64;
      detect_model[p] = new();
      band_tolerance[p] = 4;
      band_l8[p] = 1'b0;
      band_discard[p] = 1'b0;
    end
  end

  // a case cell that its band's SSB_TOLERANCE and L place on an SSB position
  // The case's least tolerance is one above the distance of the peak that
  // the model finds for most cells, so a cell up to two beyond SSB_TOLERANCE
  // is kept until the model places it.
  function automatic bit cell_on(input int c);
    return cell_tolerance[c] <= band_tolerance[cell_band[c]] + 2 && (cell_ssb[c] < 4 || band_l8[cell_band[c]]);
  endfunction

  int edge_inside = 0;
  int edge_outside = 0;

  // Cells at the edge of SSB_TOLERANCE stay in the round only when the
  // model's peak timer is within it; every other cell must be on position.
  function automatic void round_positions();
    expected_cell_t peak;
    int             distance;
    int             least;
    int             b;
    for (int k = round_cells.size() - 1; k >= 0; k--) begin
      b = round_cells[k].band;
      least = 0;
      for (int c = 0; c < case_cells; c++)
        if (cell_band[c] == b && cell_pci[c] == round_cells[k].pci)
          least = cell_tolerance[c];
      if (least < band_tolerance[b])
        continue;
      peak = detect_model[b].find_peak(round_cells[k].pci, round_cells[k].ssb,
                                       round_cells[k].half_frame + round_line_base[b], round_cells[k].timing,
                                       round_timer_phase[b], band_l8[b], band_tolerance[b]);
      distance = peak.peak_timer - pss_peak_position(round_cells[k].index);
      $display("note [%s] model: partition %0d PCI %0d peak %0d samples from SSB %0d, SSB_TOLERANCE %0d", test_name, b,
               round_cells[k].pci, distance, round_cells[k].index, band_tolerance[b]);
      if (distance == band_tolerance[b] || distance == -band_tolerance[b])
        edge_inside++;
      if (distance == band_tolerance[b] + 1 || distance == -band_tolerance[b] - 1)
        edge_outside++;
      if (peak.ssb_index != round_cells[k].index)
        round_cells.delete(k);
    end
  endfunction

  function automatic void round_cells_from_case(input bit [7:0] ssbs);
    round_cell_t entrant;
    round_cells.delete();
    for (int c = 0; c < case_cells; c++) begin
      if (!cell_on(c) || !ssbs[cell_ssb[c]] || band_discard[cell_band[c]])
        continue;
      entrant = '{cell_band[c], cell_pci[c], cell_ssb[c],
                  round_index_forced >= 0 ? round_index_forced :
                  (round_index_map[cell_ssb[c]] >= 0 ? round_index_map[cell_ssb[c]] : cell_ssb[c]),
                  cell_timing[c], band_half_frame[cell_band[c]], 0};
      round_cells.push_back(entrant);
    end
  endfunction

  // cells passed to each table: every cell of choice 0, one per other choice
  function automatic void round_detections(output int detections[NUM_BANDS]);
    bit [7:0] choices [NUM_BANDS];
    for (int p = 0; p < NUM_BANDS; p++) begin
      detections[p] = 0;
      choices[p] = '0;
    end
    foreach (round_cells[k]) begin
      if (round_cells[k].choice == 0) begin
        detections[round_cells[k].band]++;
      end else if (!choices[round_cells[k].band][round_cells[k].choice]) begin
        choices[round_cells[k].band][round_cells[k].choice] = 1'b1;
        detections[round_cells[k].band]++;
      end
    end
  endfunction

  // metric > PSS_THRESHOLD x pfloat(E), the product rounded once
  function automatic bit pss_candidate(input int p, input int n, input int nid2, input int hypothesis);
    logic [23:0] metric;
    logic [23:0] limit;
    metric = csm_model_pkg::pfloat_from_unsigned(128'(detect_model[p].correlation_power(n, nid2, hypothesis)), 0).value;
    limit = csm_model_pkg::pfloat_maf(band_pss_threshold[p], detect_model[p].window_energy_pfloat(n), 24'h0).value;
    note($sformatf("model: band %0d NID2 %0d at %0d: metric %0.1f, threshold x energy %0.1f", p, nid2, n,
                   pfloat_to_real(metric), pfloat_to_real(limit)));
    return csm_pkg::pfloat_greater(metric, limit);
  endfunction

  // Peaks kept by the detection window that opens at the first candidate
  // from decimated sample 'first_n' on, by the rule of the specification:
  // the strongest of NID2 u in entry 2u and its runner-up in 2u + 1, the
  // order in which they leave as detections.
  typedef struct {
    bit          valid;
    int          index;
    int          hypothesis;
    logic [23:0] metric;
  } kept_peak_t;

  function automatic void window_peaks(input int p, input int first_n, output kept_peak_t kept[6],
                                       output int window_start);
    logic [23:0] metric;
    logic [23:0] limit;
    int          strongest;
    int          runner_up;
    bit          larger;
    kept = '{default: '{1'b0, 0, 0, 24'h0}};
    window_start = -1;
    for (int n = first_n; n < first_n + 400; n++) begin
      if (window_start >= 0 && n >= window_start + band_peak_window[p])
        break;
      limit = csm_model_pkg::pfloat_maf(band_pss_threshold[p], detect_model[p].window_energy_pfloat(n), 24'h0).value;
      for (int u = 0; u < 3; u++)
        for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
          metric = csm_model_pkg::pfloat_from_unsigned(128'(detect_model[p].correlation_power(n, u, h)), 0).value;
          if (!csm_pkg::pfloat_greater(metric, limit))
            continue;
          if (window_start < 0)
            window_start = n;
          strongest = 2 * u;
          runner_up = 2 * u + 1;
          larger = metric[22:0] > kept[strongest].metric[22:0];
          if (!kept[strongest].valid) begin
            kept[strongest] = '{1'b1, n, h, metric};
          end else if (n - kept[strongest].index <= 1) begin
            if (larger)
              kept[strongest] = '{1'b1, n, h, metric};
          end else if (larger) begin
            kept[runner_up] = kept[strongest];
            kept[strongest] = '{1'b1, n, h, metric};
          end else if (!kept[runner_up].valid || metric[22:0] > kept[runner_up].metric[22:0]) begin
            kept[runner_up] = '{1'b1, n, h, metric};
          end
        end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Detection chain
  // --------------------------------------------------------------------------

  // Settings as they apply from a decimated sample on, since the enable
  typedef struct {
    int from_index;
    int value;
  } setting_t;

  setting_t timer_history     [NUM_BANDS][$];
  setting_t threshold_history [NUM_BANDS][$];
  setting_t window_history    [NUM_BANDS][$];
  logic [23:0] band_pss_written [NUM_BANDS] = '{default: PSS_THRESHOLD_SETTING};

  function automatic int setting_at(input setting_t history[$], input int n, output int from_index);
    from_index = 1;
    for (int k = history.size() - 1; k >= 0; k--)
      if (history[k].from_index <= n) begin
        from_index = history[k].from_index;
        return history[k].value;
      end
    return history.size() > 0 ? history[0].value : 0;
  endfunction

  // timing that a detection at sample n reports
  function automatic int timer_at(input int p, input int n);
    int from_index;
    int value;
    value = setting_at(timer_history[p], n, from_index);
    return csm_detect_model_pkg::detection_timing(csm_detect_model_pkg::timer_after(value, n - from_index));
  endfunction

  // a setting written while the bands are held applies from the next sample
  function automatic void setting_written(inout setting_t history[$], input int p, input int value);
    if (band_enabled[p])
      history.push_back('{detect_model[p].decimated_count() + 1, value});
  endfunction

  // A detection as the PSS detector sends it. Its peak is the window's
  // kept slot, 2 NID2 + 1 for a runner-up.
  typedef struct {
    int          index;
    int          nid2;
    int          peak;
    int          hypothesis;
    logic [23:0] metric;
    int          timer;
    int          ssb;
    bit          last;
  } detection_t;

  // One capture as the intake and the detector form it. The group's SSB
  // index, timing and hypothesis are its opening detection's, and its
  // priority is the largest turn of its members.
  typedef struct {
    detection_t members[$];
    int         offsets[$];
    bit [5:0]   peaks;
    int         anchor;
    int         anchor_timer;
    int         latest_timer;
    int         ssb;
    int         hypothesis;
    int         low;
    int         high;
    int         largest_turn;
    int         taken;
    int         abandoned;
  } group_t;

  // last capture that ran to its end at an SSB index: its latest timing,
  // 4 less its timing span, its hypothesis and its member peaks
  typedef struct {
    bit       valid;
    int       timer;
    int       limit;
    int       hypothesis;
    bit [5:0] peaks;
  } served_t;

  // RECORDED as the intake writes it
  typedef struct {
    bit valid;
    int timer;
    int ssb;
    int hypothesis;
  } recorded_t;

  // Intake and capture state of each partition, cleared at enable.
  // chain_drops counts DROPS' capture drops since the enable.
  served_t   chain_served         [NUM_BANDS][8];
  recorded_t chain_recorded       [NUM_BANDS];
  int        chain_drops          [NUM_BANDS];
  int        chain_resume         [NUM_BANDS];
  int        chain_rssi_due       [NUM_BANDS];
  bit        chain_busy           [NUM_BANDS];
  group_t    chain_capture        [NUM_BANDS];
  bit        chain_waiting        [NUM_BANDS];
  group_t    chain_closed         [NUM_BANDS];
  group_t    chain_captures       [NUM_BANDS][$];
  bit        round_chain_decides  = 1'b0;

  function automatic void chain_reset(input int p);
    for (int index = 0; index < 8; index++)
      chain_served[p][index] = '{1'b0, 0, 0, 0, 6'h0};
    chain_recorded[p] = '{1'b0, 0, 0, 0};
    chain_drops[p] = 0;
    chain_resume[p] = 0;
    chain_rssi_due[p] = 0;
    chain_busy[p] = 1'b0;
    chain_waiting[p] = 1'b0;
    chain_captures[p].delete();
    timer_history[p].delete();
    threshold_history[p].delete();
    window_history[p].delete();
    timer_history[p].push_back('{1, timer_load_value[p]});
    threshold_history[p].push_back('{1, int'(band_pss_written[p])});
    window_history[p].push_back('{1, band_peak_window[p]});
  endfunction

  // Candidates of sample n, metric > PSS_THRESHOLD x pfloat(E). A metric
  // well below the limit in double precision is passed over without the
  // exact pfloat test, and a threshold of 256 or more leaves no candidate,
  // since |c|^2 is at most 256 E.
  function automatic void chain_candidates(input int p, input int n, output bit candidate[3][csm_pkg::NUM_HYP],
                                           output logic [23:0] metric[3][csm_pkg::NUM_HYP]);
    logic [23:0] threshold;
    logic [23:0] limit;
    real         limit_real;
    longint      power[3][csm_pkg::NUM_HYP];
    longint      energy;
    int          from_index;
    bit          near;
    for (int u = 0; u < 3; u++)
      for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
        candidate[u][h] = 1'b0;
        metric[u][h] = 24'h0;
      end
    threshold = 24'(setting_at(threshold_history[p], n, from_index));
    if (n < 128 || (!threshold[23] && threshold[15:0] != 0 && pfloat_to_real(threshold) >= 256.0))
      return;
    detect_model[p].detection_powers(n, power, energy);
    limit_real = pfloat_to_real(threshold) * real'(energy);
    near = 1'b0;
    for (int u = 0; u < 3; u++)
      for (int h = 0; h < csm_pkg::NUM_HYP; h++)
        if (threshold[23] || threshold[15:0] == 0 || real'(power[u][h]) >= 0.999 * limit_real)
          near = 1'b1;
    if (!near)
      return;
    limit = csm_model_pkg::pfloat_maf(threshold, csm_model_pkg::pfloat_from_unsigned(128'(energy), 0).value,
                                      24'h0).value;
    for (int u = 0; u < 3; u++)
      for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
        metric[u][h] = csm_model_pkg::pfloat_from_unsigned(128'(power[u][h]), 0).value;
        candidate[u][h] = csm_pkg::pfloat_greater(metric[u][h], limit);
      end
  endfunction

  // The window that opens at the first candidate from 'first_n' on. Its
  // kept peaks leave as detections, NID2 ascending and strongest first.
  // Returns the window's first sample, or -1 when no candidate comes by
  // 'last_n' or the window has not ended by then.
  function automatic int chain_window(input int p, input int first_n, input int last_n, output detection_t window[$]);
    kept_peak_t  kept[6];
    bit          candidate[3][csm_pkg::NUM_HYP];
    logic [23:0] metrics[3][csm_pkg::NUM_HYP];
    logic [23:0] metric;
    int          start;
    int          length;
    int          from_index;
    int          strongest;
    int          runner_up;
    bit          larger;
    int          last;
    kept = '{default: '{1'b0, 0, 0, 24'h0}};
    window.delete();
    start = -1;
    length = 1;
    for (int n = first_n; n <= last_n; n++) begin
      if (start >= 0 && n >= start + length)
        break;
      chain_candidates(p, n, candidate, metrics);
      for (int u = 0; u < 3; u++)
        for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
          if (!candidate[u][h])
            continue;
          metric = metrics[u][h];
          if (start < 0) begin
            start = n;
            length = setting_at(window_history[p], n, from_index);
          end
          strongest = 2 * u;
          runner_up = 2 * u + 1;
          larger = metric[22:0] > kept[strongest].metric[22:0];
          if (!kept[strongest].valid) begin
            kept[strongest] = '{1'b1, n, h, metric};
          end else if (n - kept[strongest].index <= 1) begin
            if (larger)
              kept[strongest] = '{1'b1, n, h, metric};
          end else if (larger) begin
            kept[runner_up] = kept[strongest];
            kept[strongest] = '{1'b1, n, h, metric};
          end else if (!kept[runner_up].valid || metric[22:0] > kept[runner_up].metric[22:0]) begin
            kept[runner_up] = '{1'b1, n, h, metric};
          end
        end
    end
    if (start < 0 || start + length - 1 > last_n)
      return -1;
    last = -1;
    foreach (kept[k])
      if (kept[k].valid) begin
        window.push_back('{kept[k].index, k / 2, k, kept[k].hypothesis, kept[k].metric, timer_at(p, kept[k].index),
                           csm_detect_model_pkg::ssb_index_of(timer_at(p, kept[k].index), band_l8[p],
                                                              band_tolerance[p]), 1'b0});
        last = window.size() - 1;
      end
    window[last].last = 1'b1;
    return start;
  endfunction

  // Turn of a detection at its SSB index: the served timing and hypothesis
  // less its own, as one 17-bit number with the hypothesis in the low 3
  // bits. A detection whose peak was a member of the served group, with its
  // hypothesis and a timing within 4 samples of every timing of the group,
  // or one at an index with none served, has turn 0. A timing beside the
  // served group that was not in its capture keeps its turn.
  function automatic int chain_turn(input int p, input detection_t detection);
    served_t     served;
    logic [13:0] distance;
    logic [16:0] turn;
    served = chain_served[p][detection.ssb];
    distance = 14'(detection.timer - served.timer);
    if (!served.valid)
      return 0;
    if (served.hypothesis == detection.hypothesis && served.peaks[detection.peak] &&
        (distance <= 14'(served.limit) || distance >= 14'h3FFC))
      return 0;
    turn = 17'(8 * served.timer + served.hypothesis) - 17'(8 * detection.timer + detection.hypothesis);
    return int'(turn);
  endfunction

  function automatic void chain_record(input int p, input int timer, input int ssb, input int hypothesis);
    chain_recorded[p] = '{1'b1, timer, ssb, hypothesis};
  endfunction

  function automatic void chain_drop(input int p, input detection_t detection);
    chain_drops[p]++;
    chain_record(p, detection.timer, detection.ssb, detection.hypothesis);
  endfunction

  function automatic group_t group_open(input detection_t detection, input int turn);
    group_t group;
    group.members = '{detection};
    group.offsets = '{0};
    group.peaks = 6'(1 << detection.peak);
    group.anchor = detection.index;
    group.anchor_timer = detection.timer;
    group.latest_timer = detection.timer;
    group.ssb = detection.ssb;
    group.hypothesis = detection.hypothesis;
    group.low = 0;
    group.high = 0;
    group.largest_turn = turn;
    group.taken = 0;
    group.abandoned = -1;
    return group;
  endfunction

  // Member k of a capture reaches the table about 451 + 114 k samples after
  // the earliest peak, counted from a copy that starts at S + 128.
  function automatic int member_due(input group_t capture, input int k);
    int copy_start;
    copy_start = capture.anchor + capture.low + csm_detect_model_pkg::SSS_OFFSET + 128;
    if (capture.taken > copy_start)
      copy_start = capture.taken;
    return copy_start + 176 + 114 * k;
  endfunction

  // a group taken too late for its SSS copy is dropped without a record
  function automatic bit capture_late(input group_t group, input int t);
    return t - (group.anchor + group.low + csm_detect_model_pkg::SSS_OFFSET) > 240;
  endfunction

  function automatic void capture_take(input int p, input group_t group, input int t);
    if (capture_late(group, t)) begin
      chain_drops[p] += group.members.size();
      return;
    end
    chain_capture[p] = group;
    chain_capture[p].taken = t;
    chain_capture[p].abandoned = -1;
    chain_busy[p] = 1'b1;
    chain_captures[p].push_back(chain_capture[p]);
  endfunction

  // The capture frees after its last member and serves its SSB index then.
  // A waiting group is taken as it frees.
  function automatic void capture_advance(input int p, input int t);
    int free;
    free = t;
    if (chain_busy[p]) begin
      free = member_due(chain_capture[p], chain_capture[p].members.size() - 1) + 4;
      if (t >= free) begin
        chain_busy[p] = 1'b0;
        chain_served[p][chain_capture[p].ssb] = '{1'b1, chain_capture[p].latest_timer,
                                                  4 - (chain_capture[p].high - chain_capture[p].low),
                                                  chain_capture[p].hypothesis, chain_capture[p].peaks};
      end
    end
    if (!chain_busy[p] && chain_waiting[p]) begin
      chain_waiting[p] = 1'b0;
      capture_take(p, chain_closed[p], free);
    end
  endfunction

  // A closed group abandons a busy capture at its own SSB index when its
  // priority is higher. The members not yet resolved are dropped, and the
  // capture is recorded by its first timing.
  function automatic void capture_abandon(input int p, input group_t group, input int t);
    int unresolved;
    unresolved = 0;
    foreach (chain_capture[p].members[m])
      if (member_due(chain_capture[p], m) > t)
        unresolved++;
    chain_drops[p] += unresolved;
    chain_record(p, chain_capture[p].anchor_timer, chain_capture[p].ssb, chain_capture[p].hypothesis);
    chain_captures[p][chain_captures[p].size() - 1].abandoned = t;
    capture_take(p, group, t);
  endfunction

  // One window's detections through the intake's group, turn and drop
  // rules, decided at sample t after the window's end.
  function automatic void chain_intake(input int p, input detection_t window[$], input int t);
    typedef enum {INTAKE_IDLE, INTAKE_GATHER, INTAKE_CLOSED} intake_t;
    intake_t state;
    group_t  group;
    int      turn;
    int      holding;
    bit      accept;
    bit      fits;
    int      offset;
    int      rank;
    int      low;
    int      high;

    capture_advance(p, t);
    state = chain_waiting[p] ? INTAKE_CLOSED : INTAKE_IDLE;
    foreach (window[k]) begin

      // off every SSB position: counted, never recorded
      if (window[k].ssb < 0) begin
        chain_drops[p]++;
      end else begin
        turn = chain_turn(p, window[k]);
        case (state)
          INTAKE_IDLE: begin
            accept = t >= chain_rssi_due[p];
            holding = chain_busy[p] ? chain_capture[p].largest_turn : 0;
            if (accept || (window[k].ssb == chain_capture[p].ssb && turn > holding)) begin
              group = group_open(window[k], turn);
              state = INTAKE_GATHER;
            end else begin
              chain_drop(p, window[k]);
            end
          end
          INTAKE_GATHER: begin
            offset = window[k].index - group.anchor;
            low = offset < group.low ? offset : group.low;
            high = offset > group.high ? offset : group.high;
            fits = window[k].hypothesis == group.hypothesis && offset >= -4 && offset <= 4 &&
                   high - low <= 4 && group.members.size() < 6;
            if (fits) begin
              rank = 0;
              foreach (group.members[m])
                if (group.members[m].metric[22:0] >= window[k].metric[22:0])
                  rank++;
              group.members.insert(rank, window[k]);
              group.offsets.insert(rank, offset);
              group.peaks[window[k].peak] = 1'b1;
              if (offset > group.high)
                group.latest_timer = window[k].timer;
              group.low = low;
              group.high = high;
              if (turn > group.largest_turn)
                group.largest_turn = turn;
            end else if (window[k].ssb == group.ssb && turn > group.largest_turn) begin
              chain_drops[p] += group.members.size();
              chain_record(p, group.anchor_timer, group.ssb, group.hypothesis);
              group = group_open(window[k], turn);
            end else begin
              chain_drop(p, window[k]);
            end
          end
          default: chain_drop(p, window[k]);
        endcase
      end

      // the group closes with the window's last detection
      if (window[k].last && state == INTAKE_GATHER) begin
        state = INTAKE_CLOSED;
        chain_rssi_due[p] = group.anchor + group.low + csm_detect_model_pkg::SSS_OFFSET + 122;
        if (!chain_busy[p]) begin
          capture_take(p, group, t);
        end else if (group.ssb == chain_capture[p].ssb && group.largest_turn > chain_capture[p].largest_turn &&
                     !capture_late(group, t) &&
                     t < member_due(chain_capture[p], chain_capture[p].members.size() - 1)) begin
          capture_abandon(p, group, t);
        end else begin
          chain_waiting[p] = 1'b1;
          chain_closed[p] = group;
        end
      end
    end
  endfunction

  // Runs the chain of partition p up to its newest sample, from where the
  // last run stopped or, after a gap, from a sample with no candidate in the
  // window before it, so that no window is open there.
  localparam int CHAIN_GAP = 4096;

  function automatic void chain_run(input int p, input int round_first);
    detection_t window[$];
    bit          candidate[3][csm_pkg::NUM_HYP];
    logic [23:0] metrics[3][csm_pkg::NUM_HYP];
    int          first;
    int          last;
    int          start;
    int          length;
    int          from_index;
    bit          clean;
    last = detect_model[p].decimated_count();
    first = round_first;
    for (int back = 0; back < 8 && first > 128; back++) begin
      length = setting_at(window_history[p], first, from_index);
      clean = 1'b1;
      for (int n = first - length + 1; n < first && clean; n++) begin
        chain_candidates(p, n, candidate, metrics);
        for (int u = 0; u < 3; u++)
          for (int h = 0; h < csm_pkg::NUM_HYP; h++)
            if (candidate[u][h])
              clean = 1'b0;
      end
      if (clean)
        break;
      first = first - length;
    end
    if (chain_resume[p] > 0 && chain_resume[p] <= first && first - chain_resume[p] < CHAIN_GAP)
      first = chain_resume[p];
    while (first <= last) begin
      start = chain_window(p, first, last, window);
      if (start < 0)
        break;
      length = setting_at(window_history[p], start, from_index);
      chain_intake(p, window, start + length);
      first = start + length;
    end
    chain_resume[p] = first;
    capture_advance(p, last);
  endfunction

  // DROPS' capture drops since the chain counted 'drops_base', and RECORDED,
  // as the detection chain gives them
  task automatic chain_registers_check(input int p, input int drops_base, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(band_address(p, DROPS), data);
    if (int'(data[15:0]) != chain_drops[p] - drops_base)
      fail($sformatf("%s: partition %0d DROPS %08h, the detection chain counts %0d capture drops", what, p, data,
                     chain_drops[p] - drops_base));
    expected = {chain_recorded[p].valid, 8'h00, 3'(chain_recorded[p].hypothesis), 1'b0, 3'(chain_recorded[p].ssb),
                2'b00, 14'(chain_recorded[p].timer)};
    reg_read(band_address(p, RECORDED), data);
    if (!chain_recorded[p].valid || data != expected)
      fail($sformatf("%s: partition %0d RECORDED %08h, the detection chain's last record %08h (timing %0d, SSB %0d)",
                     what, p, data, expected, chain_recorded[p].timer, chain_recorded[p].ssb));
  endtask

  // Expected cells of the round, from the captures that the detection chain
  // forms on every enabled partition. Each member is scored by the bit-exact
  // model, and the double-precision model gives the accuracy figure. A
  // member that a round cell explains takes the cell's PCI and choice.
  typedef struct {
    expected_cell_t entrant;
    int             band;
    int             choice;
    bit             later;
  } round_result_t;

  round_result_t round_results [$];
  int            round_discards [NUM_BANDS];

  function automatic void expect_round_chain(input int start_line, output int detections[NUM_BANDS]);
    expected_cell_t peaks[$];
    expected_cell_t members[$];
    expected_cell_t member;
    int             member_cell[$];
    int             first_capture;
    int             capture_peak;
    int             known;
    bit             unknown;
    bit             found;
    round_result_t  result;

    round_results.delete();
    foreach (round_cells[n])
      peaks.push_back(detect_model[round_cells[n].band].find_peak(round_cells[n].pci, round_cells[n].ssb,
                                                                  round_cells[n].half_frame + round_line_base[round_cells[n].band],
                                                                  round_cells[n].timing,
                                                                  round_timer_phase[round_cells[n].band],
                                                                  band_l8[round_cells[n].band],
                                                                  band_tolerance[round_cells[n].band]));
    for (int p = 0; p < NUM_BANDS; p++) begin
      detections[p] = 0;
      round_discards[p] = 0;
      if (!band_enabled[p])
        continue;
      first_capture = chain_captures[p].size();
      chain_run(p, (round_line_base[p] + start_line) / 16 + 1);
      for (int c = first_capture; c < chain_captures[p].size(); c++) begin
        members.delete();
        member_cell.delete();
        capture_peak = chain_captures[p][c].anchor + chain_captures[p][c].low;
        foreach (chain_captures[p][c].members[m]) begin
          member = '{default: 0};
          member.pci = chain_captures[p][c].members[m].nid2;
          member.ssb_index = chain_captures[p][c].members[m].ssb;
          known = -1;
          foreach (round_cells[n])
            if (round_cells[n].band == p && round_cells[n].pci % 3 == member.pci &&
                peaks[n].peak_index - chain_captures[p][c].members[m].index <= 1 &&
                chain_captures[p][c].members[m].index - peaks[n].peak_index <= 1 && known < 0)
              known = n;
          if (known >= 0)
            member = peaks[known];
          member.peak_index = chain_captures[p][c].members[m].index;
          member.peak_timer = chain_captures[p][c].members[m].timer;
          member.hypothesis = chain_captures[p][c].members[m].hypothesis;
          member.ssb_index = chain_captures[p][c].members[m].ssb;
          members.push_back(member);
          member_cell.push_back(known);
        end
        detect_model[p].expect_group_exact(members, capture_peak, band_sss_threshold[p], RSSI_ADVANCE);

        // A detection that matches no cell of the round, such as a runner-up
        // peak, takes the NID1 that the search finds, and the group is scored
        // again so that its double-precision figures are of that PCI. The
        // exact figures do not depend on the NID1 given.
        unknown = 1'b0;
        foreach (members[m])
          if (member_cell[m] < 0) begin
            members[m].pci = 3 * members[m].exact_nid1 + members[m].pci % 3;
            unknown = 1'b1;
          end
        if (unknown)
          detect_model[p].expect_group_exact(members, capture_peak, band_sss_threshold[p], RSSI_ADVANCE);
        foreach (members[m]) begin
          if (chain_captures[p][c].abandoned >= 0 && member_due(chain_captures[p][c], m) > chain_captures[p][c].abandoned)
            continue;
          if (!members[m].exact_passes) begin
            round_discards[p]++;
            continue;
          end
          result.entrant = members[m];
          result.entrant.pci = 3 * members[m].exact_nid1 + members[m].pci % 3;
          result.band = p;
          result.choice = member_cell[m] >= 0 ? round_cells[member_cell[m]].choice : 0;
          result.later = m > 0;
          round_results.push_back(result);
          detections[p]++;
          $display("note [%s] model: partition %0d PCI %0d SSB %0d peak %0d capture of %0d at %0d, member %0d, RSRP %06h (%0.3f dB, double %0.3f dB), SSS ratio %0.2f%s",
                   test_name, p, result.entrant.pci, result.entrant.ssb_index, members[m].peak_index, members.size(),
                   capture_peak, m, members[m].exact_rsrp, pfloat_db(members[m].exact_rsrp),
                   10.0 * $log10(members[m].rsrp), members[m].sss_ratio,
                   chain_captures[p][c].abandoned >= 0 ? ", capture abandoned later" : "");
        end
      end
    end

    // the round's own list against the chain
    foreach (round_cells[n]) begin
      if (round_cells[n].choice != 0)
        continue;
      found = 1'b0;
      foreach (round_results[r])
        if (round_results[r].band == round_cells[n].band && round_results[r].entrant.pci == round_cells[n].pci &&
            round_results[r].entrant.ssb_index == round_cells[n].index)
          found = 1'b1;
      if (!found && !round_chain_decides)
        fail($sformatf("bench: the detection chain of band %0d does not report PCI %0d SSB %0d of the round",
                       round_cells[n].band, round_cells[n].pci, round_cells[n].index));
      if (!found && round_chain_decides)
        $display("note [%s] model: partition %0d PCI %0d of the round is not reported, as the detection chain forms its captures",
                 test_name, round_cells[n].band, round_cells[n].pci);
    end
    foreach (round_results[r]) begin
      found = 1'b0;
      foreach (round_cells[n])
        if (round_results[r].band == round_cells[n].band && round_results[r].entrant.pci == round_cells[n].pci)
          found = 1'b1;
      if (!found && !round_chain_decides)
        fail($sformatf("bench: the detection chain of band %0d reports PCI %0d, which the round does not list",
                       round_results[r].band, round_results[r].entrant.pci));
    end
  endfunction

  function automatic void expect_round();
    foreach (round_results[r])
      expect_entry(round_results[r].band, round_results[r].entrant, round_results[r].choice, round_results[r].later);
    round_rssi_last();
  endfunction

  // RSSI start of the last capture of each partition, for window_gain
  function automatic void round_rssi_last();
    foreach (round_results[r])
      round_rssi_strobe[round_results[r].band] = round_results[r].entrant.rssi_start_strobe;
  endfunction

  // Plays the case from 'start_line' to 'end_line' on every band, then noise,
  // until each partition has passed its cells of the round to its table or
  // the limit runs out. The model's figures of the round join the next burst.
  task automatic play_round(input int start_line, input int end_line, input int limit_cycles);
    int          detections [NUM_BANDS];
    int          timer [NUM_BANDS];
    logic [31:0] count;
    longint      deadline;
    longint      start_cycle;
    int          timer_shift [NUM_BANDS];
    bit          done;

    done = 1'b1;

    // Each partition's timer puts the case's SSB on the index that its first
    // cell of the round expects, or the round's first cell where it has none.
    for (int p = 0; p < NUM_BANDS; p++) begin
      timer_shift[p] = 0;
      if (round_cells.size() > 0)
        timer_shift[p] = pss_peak_position(round_cells[0].index) - pss_peak_position(round_cells[0].ssb);
      for (int k = round_cells.size() - 1; k >= 0; k--)
        if (round_cells[k].band == p)
          timer_shift[p] = pss_peak_position(round_cells[k].index) - pss_peak_position(round_cells[k].ssb);
    end
    hold_bands();
    hold_period = 16;
    hold_phase = 0;
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_CASE;
      source_index[p] = start_line;
      if (round_thresholds)
        band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
      noise_power[p] = $pow(10.0, real'(band_noise_cdb[p]) / 1000.0);
      timer[p] = (timer_of_line(p, start_line) + timer_shift[p] + round_timer_offset + HALF_FRAME) % HALF_FRAME;

      // A partition with round_timer_pass set takes its timer 9,600 higher,
      // so that the round runs in the pass up to 16,383 and every detection
      // reports its timer less 9,600. The pass must outlast the round and
      // its wait, since round_timer_phase below holds only while it runs.
      if (round_timer_pass[p]) begin
        timer[p] += HALF_FRAME;
        if (csm_detect_model_pkg::TIMER_RANGE - timer[p] < (end_line - start_line) / 16 + (limit_cycles + 3600) / 60)
          fail($sformatf("bench timeline: partition %0d timer %0d leaves its pass within the round", p, timer[p]));
      end

      reg_write(band_address(p, DETECT_COUNT), 32'h0);
      band_write(p, TIMER_PHASE, 32'(timer[p]));
      if (round_chain) begin
        chained_offset[p] = timer[p];
        band_write(p, BURST_CTRL, {2'b00, 14'(timer[p]), 11'h0, 5'(BURST_LOG2)});
      end
    end
    if (!band_enabled[0])
      enable_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      round_line_base[p] = int'(strobe_total) - start_line;
      round_timer_phase[p] = ((timer[p] - int'(strobe_total / 16)) % HALF_FRAME + HALF_FRAME) % HALF_FRAME;
    end
    start_cycle = cycle;
    release_bands();

    while (source_index[0] < end_line)
      wait_cycles(500);
    round_positions();
    expect_round_chain(start_line, detections);

    // a discarded detection is decided about as late as a passed one
    for (int p = 0; p < NUM_BANDS; p++)
      if (band_discard[p] || round_discards[p] > 0)
        done = 1'b0;
    if (!done)
      wait_cycles(60 * 60);

    deadline = cycle + limit_cycles;
    forever begin
      done = 1'b1;
      for (int p = 0; p < NUM_BANDS; p++) begin
        reg_read(band_address(p, DETECT_COUNT), count);
        if (int'(count[15:0]) < detections[p])
          done = 1'b0;
      end
      if (done || cycle > deadline)
        break;
      wait_cycles(400);
    end
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, DETECT_COUNT), count);
      if (int'(count[15:0]) != detections[p])
        fail($sformatf("partition %0d DETECT_COUNT after the case: expected %0d, seen %0d", p, detections[p],
                       count[15:0]));
    end
    note($sformatf("round from line %0d, strobe %0d after enable: %0d clocks", start_line,
                   round_line_base[0] + start_line, cycle - start_cycle));
    expect_round();
  endtask

  // Decimated samples of case data ahead of a round's PSS symbol. The peak
  // is then 160 samples in, past the 128 that detection waits for after
  // enable, so the first round after enable needs no longer lead.
  function automatic int round_lead();
    int lead;
    lead = 24;
    void'($value$plusargs("round_lead=%d", lead));
    return lead;
  endfunction

  // the SSB indices of 'ssbs' in turn, one round each
  task automatic play_ssbs(input bit [7:0] ssbs);
    for (int ssb = 0; ssb < 8; ssb++) begin
      if (!ssbs[ssb])
        continue;
      round_cells_from_case(8'(1 << ssb));
      play_round(round_start_line(ssb, round_lead()), round_end_line(ssb), 40000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic void bench_core_reset();
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_sss_threshold[p] = SSS_THRESHOLD_RESET;
      band_pss_written[p] = PSS_THRESHOLD_SETTING;
      band_peak_window[p] = 64;
      band_enabled[p] = 1'b0;
      window_left[p] = 0;
      timer_load_pending[p] = 1'b0;
    end
    loop_reset();
    report_reset();
  endfunction

  // repeats a read until the core side answers without PSLVERR
  task automatic wait_core_ready(input int tries);
    logic [31:0] data;
    bit          error;
    apb_status_t status;
    apb_acquire();
    for (int n = 0; n < tries; n++) begin
      @(posedge pclk);
      apb_transfer(1'b0, ID, 32'h0, 4'h0, data, error, status);
      if (status == APB_DONE && !error) begin
        apb_release();
        return;
      end
    end
    apb_release();
    fail($sformatf("APB still answers PSLVERR %0d transfers after the core reset ended", tries));
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    bench_core_reset();
    repeat (8)
      @(posedge pclk);
    #(real'($urandom_range(100, 9000)) * 0.001ns);
    presetn = 1'b1;
    #(real'($urandom_range(100, 7000)) * 0.001ns);
    rst_core_n = 1'b1;
    wait_core_ready(40);
  endtask

  // --------------------------------------------------------------------------
  // Mirrored partitions at the end of a run
  // --------------------------------------------------------------------------

  task automatic mirror_finish();
    logic [31:0] value;
    logic [31:0] source_value;
    logic [7:0]  offsets[5] = '{STATUS, SLOT_HWM, DROPS, RECORDED, DETECT_COUNT};
    bit          mirrored;
    mirrored = 1'b0;
    for (int p = 0; p < NUM_BANDS; p++) begin
      if (mirror_of[p] < 0)
        continue;
      mirrored = 1'b1;
      foreach (offsets[k]) begin
        reg_read(band_address(p, offsets[k]), value);
        reg_read(band_address(mirror_of[p], offsets[k]), source_value);
        if (value != source_value)
          fail($sformatf("partition %0d register 0x%02h reads %08h, partition %0d with the same samples %08h", p,
                         offsets[k], value, mirror_of[p], source_value));
      end
    end
    if (!mirrored)
      return;
    mirror_compare();
    if (mirror_words_compared == 0)
      fail("bench: mirrored partitions reported no words to compare");
    $display("summary [%s]: %0d report words of mirrored partitions equal to their sources'", test_name,
             mirror_words_compared);
  endtask

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    wait_cycles(CLOSE_DELAY + GAIN_LATENCY_MAX + 4);
    drain_reports(2000);
    reader_stop();
    mirror_finish();
    loop_image_check();
    for (int p = 0; p < NUM_BANDS; p++) begin
      if (pending_entries[p].size() > 0)
        fail($sformatf("partition %0d: %0d expected cells left without a burst close (bench)", p,
                       pending_entries[p].size()));
    end
    $display("simulated [%s]: %0.3f ms, %0d clk_core cycles", test_name, $realtime / 1.0e6, cycle);
    $display("summary [%s]: %0d window energy checks, largest RSRP error %0.4f dB (single or first member), %0.4f dB (later members)",
             test_name, energy_checks, rsrp_error_max[0], rsrp_error_max[1]);
    $display("summary [%s]: %0d report words, bursts checked %0d/%0d/%0d/%0d, gain updates %0d/%0d/%0d/%0d",
             test_name, report_words_total, bursts_checked[0], bursts_checked[1], bursts_checked[2],
             bursts_checked[3], gain_updates[0], gain_updates[1], gain_updates[2], gain_updates[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask
