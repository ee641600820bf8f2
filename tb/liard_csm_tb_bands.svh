// ============================================================================
// liard_csm_tb_bands.svh
// Band sources, strobe timing and burst windows
// ============================================================================

  // --------------------------------------------------------------------------
  // Test case waveforms
  // --------------------------------------------------------------------------

  logic [23:0] case_band0 [MAX_SAMPLES];
  logic [23:0] case_band1 [MAX_SAMPLES];
  logic [23:0] case_band2 [MAX_SAMPLES];
  logic [23:0] case_band3 [MAX_SAMPLES];
  logic [23:0] mix_samples [MAX_SAMPLES];
  logic [31:0] case_meta [256];
  logic [31:0] mix_meta [256];

  // a case holds 16 cells, and twice that with every one mirrored
  localparam int CASE_CELLS  = 16;
  localparam int BENCH_CELLS = 32;

  string case_name = "";
  int    case_samples = 0;
  int    case_cells = 0;
  int    band_raster_hz     [NUM_BANDS];
  int    band_frequency     [NUM_BANDS];
  int    band_half_frame    [NUM_BANDS];
  int    band_noise_cdb     [NUM_BANDS];
  int    cell_band          [BENCH_CELLS];
  int    cell_pci           [BENCH_CELLS];
  int    cell_ssb           [BENCH_CELLS];
  int    cell_power_cdb     [BENCH_CELLS];
  int    cell_frequency_hz  [BENCH_CELLS];
  int    cell_timing        [BENCH_CELLS];
  int    cell_tolerance     [BENCH_CELLS];

  bit    mix_enable   [NUM_BANDS];
  real   line_gain    [NUM_BANDS];
  int    gain_first   [NUM_BANDS];
  int    gain_last    [NUM_BANDS];
  int    echo_delay   [NUM_BANDS];
  real   echo_gain    [NUM_BANDS];
  real   echo_gain_late [NUM_BANDS];
  int    echo_split   [NUM_BANDS];
  real   mix_shift_hz [NUM_BANDS];
  int    mix_delay    [NUM_BANDS];
  real   mix_gain     [NUM_BANDS];
  int    mix_samples_count = 0;

  task automatic load_case(input string name);
    string path;
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      case_band0[n] = '0;
      case_band1[n] = '0;
      case_band2[n] = '0;
      case_band3[n] = '0;
    end
    for (int w = 0; w < 256; w++)
      case_meta[w] = '0;
    path = {"tests/cases/", name, "_meta.hex"};
    $readmemh(path, case_meta);
    $readmemh({"tests/cases/", name, "_band0.hex"}, case_band0);
    $readmemh({"tests/cases/", name, "_band1.hex"}, case_band1);
    $readmemh({"tests/cases/", name, "_band2.hex"}, case_band2);
    $readmemh({"tests/cases/", name, "_band3.hex"}, case_band3);

    if (case_meta[0] != 32'd1)
      fail($sformatf("case %s: metadata format %0d, expected 1", name, case_meta[0]));
    if (int'(case_meta[2]) != csm_pkg::NUM_HYP)
      fail($sformatf("case %s written for NUM_HYP %0d, design has %0d", name, case_meta[2],
                     csm_pkg::NUM_HYP));
    case_name = name;
    case_samples = int'(case_meta[1]);
    case_cells = int'(case_meta[3]);
    if (case_samples > MAX_SAMPLES || case_samples <= 0)
      fail($sformatf("case %s: %0d samples do not fit the bench", name, case_samples));
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_raster_hz[p]  = int'(case_meta[4 + 4 * p]);
      band_frequency[p]  = int'(case_meta[5 + 4 * p]);
      band_half_frame[p] = int'(case_meta[6 + 4 * p]);
      band_noise_cdb[p]  = int'(case_meta[7 + 4 * p]);
      mix_enable[p] = 1'b0;
      if (band_half_frame[p] % 16 != 0)
        fail($sformatf("case %s band %0d: half-frame start %0d is not on a decimated sample", name, p,
                       band_half_frame[p]));
    end
    for (int c = 0; c < BENCH_CELLS; c++) begin
      cell_band[c]         = c < CASE_CELLS ? int'(case_meta[20 + 8 * c]) : 0;
      cell_pci[c]          = c < CASE_CELLS ? int'(case_meta[21 + 8 * c]) : 0;
      cell_ssb[c]          = c < CASE_CELLS ? int'(case_meta[22 + 8 * c]) : 0;
      cell_power_cdb[c]    = c < CASE_CELLS ? int'(case_meta[23 + 8 * c]) : 0;
      cell_frequency_hz[c] = c < CASE_CELLS ? int'(case_meta[24 + 8 * c]) : 0;
      cell_timing[c]       = c < CASE_CELLS ? int'(case_meta[25 + 8 * c]) : 0;
      cell_tolerance[c]    = c < CASE_CELLS ? int'(case_meta[27 + 8 * c]) : 0;
    end
    note($sformatf("case %s: %0d samples, %0d cells", name, case_samples, case_cells));
  endtask

  // band 'from' of another case, shifted in frequency, added to band p
  task automatic load_mix(input string name, input int from, input int p);
    for (int n = 0; n < MAX_SAMPLES; n++)
      mix_samples[n] = '0;
    for (int w = 0; w < 256; w++)
      mix_meta[w] = '0;
    $readmemh({"tests/cases/", name, "_meta.hex"}, mix_meta);
    $readmemh({"tests/cases/", name, "_band", $sformatf("%0d", from), ".hex"}, mix_samples);
    mix_samples_count = int'(mix_meta[1]);
    mix_enable[p] = 1'b1;
    mix_shift_hz[p] = real'(band_raster_hz[p]) - real'(int'(mix_meta[4 + 4 * from]));
  endtask

  // --------------------------------------------------------------------------
  // Mirrored partitions
  // --------------------------------------------------------------------------

  // Partition p with mirror_of[p] = s gets the samples, band settings and
  // cells of partition s, strobe for strobe. Both must then report the same
  // words, so a fault in one partition's arithmetic shows against the other
  // even where the model is not bit exact.
  int mirror_of [NUM_BANDS] = '{default: -1};

  task automatic apply_mirror();
    int kept;
    int cells[BENCH_CELLS][8];
    int count;
    for (int p = 0; p < NUM_BANDS; p++) begin
      int s;
      s = mirror_of[p];
      if (s < 0)
        continue;
      if (mirror_of[s] >= 0 || s == p)
        fail($sformatf("bench: partition %0d mirrors %0d, which is no source", p, s));
      band_raster_hz[p]  = band_raster_hz[s];
      band_frequency[p]  = band_frequency[s];
      band_half_frame[p] = band_half_frame[s];
      band_noise_cdb[p]  = band_noise_cdb[s];
      for (int n = 0; n < MAX_SAMPLES; n++)
        case (p)
          0:       case_band0[n] = case_word(s, n);
          1:       case_band1[n] = case_word(s, n);
          2:       case_band2[n] = case_word(s, n);
          default: case_band3[n] = case_word(s, n);
        endcase
    end

    // cells of every source band again for each band that mirrors it
    count = 0;
    for (int c = 0; c < case_cells; c++) begin
      if (mirror_of[cell_band[c]] >= 0)
        continue;
      cells[count] = '{cell_band[c], cell_pci[c], cell_ssb[c], cell_power_cdb[c], cell_frequency_hz[c],
                       cell_timing[c], cell_tolerance[c], 0};
      count++;
    end
    kept = count;
    for (int c = 0; c < kept; c++)
      for (int p = 0; p < NUM_BANDS; p++)
        if (mirror_of[p] == cells[c][0]) begin
          if (count >= BENCH_CELLS)
            fail($sformatf("bench: mirrored cells do not fit %0d entries", BENCH_CELLS));
          else begin
            cells[count] = cells[c];
            cells[count][0] = p;
            count++;
          end
        end
    case_cells = count;
    for (int c = 0; c < BENCH_CELLS; c++) begin
      cell_band[c]         = c < count ? cells[c][0] : 0;
      cell_pci[c]          = c < count ? cells[c][1] : 0;
      cell_ssb[c]          = c < count ? cells[c][2] : 0;
      cell_power_cdb[c]    = c < count ? cells[c][3] : 0;
      cell_frequency_hz[c] = c < count ? cells[c][4] : 0;
      cell_timing[c]       = c < count ? cells[c][5] : 0;
      cell_tolerance[c]    = c < count ? cells[c][6] : 0;
    end
    note($sformatf("case %s mirrored: %0d cells", case_name, case_cells));
  endtask

  function automatic logic [23:0] case_word(input int p, input int index);
    case (p)
      0:       return case_band0[index];
      1:       return case_band1[index];
      2:       return case_band2[index];
      default: return case_band3[index];
    endcase
  endfunction

  function automatic int saturate12(input int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic void case_sample(input int p, input int index, output int i, output int q);
    logic [23:0] word;
    logic [23:0] extra;
    int          extra_i;
    int          extra_q;
    real         angle;
    real         gain;
    int          mixed;
    word = case_word(p, index);
    i = int'(signed'(word[23:12]));
    q = int'(signed'(word[11:0]));
    if (echo_delay[p] > 0 && index >= echo_delay[p]) begin
      word = case_word(p, index - echo_delay[p]);
      gain = index >= echo_split[p] ? echo_gain_late[p] : echo_gain[p];
      i = saturate12(i + int'(gain * real'(signed'(word[23:12]))));
      q = saturate12(q + int'(gain * real'(signed'(word[11:0]))));
    end
    mixed = index - mix_delay[p];
    if (mix_enable[p] && mixed >= 0 && mixed < mix_samples_count) begin
      extra = mix_samples[mixed];
      extra_i = int'(signed'(extra[23:12]));
      extra_q = int'(signed'(extra[11:0]));
      angle = 2.0 * 3.14159265358979 * mix_shift_hz[p] * real'(mixed) / 30.72e6;
      i = saturate12(i + int'(mix_gain[p] * (real'(extra_i) * $cos(angle) - real'(extra_q) * $sin(angle))));
      q = saturate12(q + int'(mix_gain[p] * (real'(extra_i) * $sin(angle) + real'(extra_q) * $cos(angle))));
    end
    if (index >= gain_first[p] && index <= gain_last[p]) begin
      i = saturate12(int'(line_gain[p] * real'(i)));
      q = saturate12(int'(line_gain[p] * real'(q)));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Band sources
  // --------------------------------------------------------------------------

  typedef enum int {
    SOURCE_NOISE = 0,
    SOURCE_CASE  = 1,
    SOURCE_TONE  = 2,
    SOURCE_FIXED = 3
  } source_t;

  source_t source          [NUM_BANDS];
  int      source_index    [NUM_BANDS];
  real     noise_power     [NUM_BANDS];
  real     tone_amplitude  [NUM_BANDS];
  real     tone_frequency  [NUM_BANDS];
  real     tone_phase      [NUM_BANDS];
  int      fixed_i         [NUM_BANDS];
  int      fixed_q         [NUM_BANDS];

  initial begin
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_NOISE;
      source_index[p] = 0;
      noise_power[p] = 4000.0;
      tone_amplitude[p] = 0.0;
      tone_frequency[p] = 0.0;
      tone_phase[p] = 0.0;
      mix_enable[p] = 1'b0;
      mix_shift_hz[p] = 0.0;
      mix_delay[p] = 0;
      mix_gain[p] = 1.0;
      echo_delay[p] = 0;
      echo_gain[p] = 1.0;
      echo_gain_late[p] = 1.0;
      echo_split[p] = MAX_SAMPLES;
      line_gain[p] = 1.0;
      gain_first[p] = 0;
      gain_last[p] = -1;
    end
  end

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 4; k++)
      sum += real'($urandom_range(0, 65535)) / 65536.0;
    return (sum - 2.0) * 1.7320508;
  endfunction

  function automatic void next_sample(input int p, output int i, output int q);
    real sigma;
    case (source[p])
      SOURCE_CASE: begin
        if (source_index[p] < case_samples) begin
          case_sample(p, source_index[p], i, q);
        end else begin
          sigma = $sqrt(noise_power[p] / 2.0);
          i = saturate12(int'(sigma * gaussian()));
          q = saturate12(int'(sigma * gaussian()));
        end
        source_index[p]++;
      end
      SOURCE_FIXED: begin
        i = fixed_i[p];
        q = fixed_q[p];
      end
      SOURCE_TONE: begin
        i = saturate12(int'(tone_amplitude[p] * $cos(tone_phase[p])));
        q = saturate12(int'(tone_amplitude[p] * $sin(tone_phase[p])));
        tone_phase[p] += 2.0 * 3.14159265358979 * tone_frequency[p] / 30.72e6;
        if (tone_phase[p] > 6.28318530717959)
          tone_phase[p] -= 6.28318530717959;
        if (tone_phase[p] < 0.0)
          tone_phase[p] += 6.28318530717959;
      end
      default: begin
        sigma = $sqrt(noise_power[p] / 2.0);
        i = saturate12(int'(sigma * gaussian()));
        q = saturate12(int'(sigma * gaussian()));
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Strobe timing
  // --------------------------------------------------------------------------

  typedef enum int {
    PATTERN_FULL   = 0,
    PATTERN_MIN    = 1,
    PATTERN_RANDOM = 2
  } pattern_t;

  pattern_t pattern = PATTERN_FULL;
  int       energy_checks = 0;
  bit       spacing_violated [NUM_BANDS] = '{default: 1'b0};
  bit       strobes_on = 1'b0;
  bit       hold_request = 1'b0;
  bit       held = 1'b0;
  int       force_gap = 0;
  int       force_repeat = 1;
  int       gap_left = 1;
  longint   cycle = 0;
  longint   strobe_total = 0;
  longint   last_strobe_cycle = 0;

  // Holds fall on a decimated-sample boundary, or on a chosen phase of a
  // longer period of strobes counted from enable.
  int       hold_period = 16;
  int       hold_phase = 0;

  // Full rate: 8 strobes in 30 clocks. Minimum spacing: two slots of 48 clocks
  // (16 strobes 3 apart) and one of 84, the same average.
  function automatic int next_gap(input longint strobe_number);
    int full_gaps[8] = '{4, 3, 4, 4, 3, 4, 4, 4};
    int slot;
    int position;
    int gap;
    if (force_gap > 0) begin
      gap = force_gap;
      if (force_repeat > 1)
        force_repeat--;
      else
        force_gap = 0;
      if (gap < 3)
        for (int p = 0; p < NUM_BANDS; p++)
          spacing_violated[p] = 1'b1;
      return gap;
    end
    if (pattern == PATTERN_MIN) begin
      slot = int'((strobe_number / 16) % 3);
      position = int'(strobe_number % 16);
      if (slot < 2)
        return 3;
      return position < 4 ? 6 : 5;
    end
    if (pattern == PATTERN_RANDOM)
      return $urandom_range(3, 5);
    return full_gaps[strobe_number % 8];
  endfunction

  // --------------------------------------------------------------------------
  // Partition timeline as the bench expects it
  // --------------------------------------------------------------------------

  bit              band_enabled       [NUM_BANDS];
  bit              first_sample       [NUM_BANDS];
  bit              timer_load_pending [NUM_BANDS];
  int              timer_load_value   [NUM_BANDS];
  int              current_timer      [NUM_BANDS];
  int              burst_offset_reg   [NUM_BANDS];
  int              burst_log2_next    [NUM_BANDS];
  int              window_left        [NUM_BANDS];
  int              window_log2        [NUM_BANDS];
  longint unsigned window_sum         [NUM_BANDS];
  longint          open_cycle         [NUM_BANDS];
  longint          close_cycle        [NUM_BANDS];
  int              opens_seen         [NUM_BANDS];
  int              closes_seen        [NUM_BANDS];
  int              burst_sequence     [NUM_BANDS];

  initial begin
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_enabled[p] = 1'b0;
      first_sample[p] = 1'b0;
      timer_load_pending[p] = 1'b0;
      timer_load_value[p] = 0;
      current_timer[p] = 0;
      burst_offset_reg[p] = 0;
      burst_log2_next[p] = 14;
      window_left[p] = 0;
      window_log2[p] = 14;
      window_sum[p] = 0;
      open_cycle[p] = 0;
      close_cycle[p] = 0;
      opens_seen[p] = 0;
      closes_seen[p] = 0;
      burst_sequence[p] = 0;
    end
  end

  function automatic void book_strobe(input int p, input int i, input int q);
    int phase;
    phase = int'((strobe_total - 1) % 16);

    if (phase == 0) begin
      if (first_sample[p] || timer_load_pending[p])
        current_timer[p] = timer_load_value[p];
      else
        current_timer[p] = csm_detect_model_pkg::timer_after(current_timer[p], 1);
      first_sample[p] = 1'b0;
      timer_load_pending[p] = 1'b0;
    end

    if (window_left[p] > 0) begin
      window_sum[p] += longint'(i * i + q * q);
      window_left[p]--;
      if (window_left[p] == 0) begin
        close_cycle[p] = cycle + CLOSE_DELAY;
        closes_seen[p]++;
        loop_close(p, window_sum[p], window_log2[p], close_cycle[p]);
        report_close(p);
      end
    end

    if (phase == 15 && current_timer[p] == burst_offset_reg[p] && window_left[p] == 0) begin
      window_left[p] = 1 << burst_log2_next[p];
      window_log2[p] = burst_log2_next[p];
      window_sum[p] = 0;
      open_cycle[p] = cycle;
      opens_seen[p]++;
      loop_open(p);
    end
  endfunction

  function automatic void drive_strobes();
    bit strobe;
    int i;
    int q;
    strobe = 1'b0;
    if (gap_left > 0)
      gap_left--;
    if (!strobes_on) begin
      held = hold_request;
    end else if (gap_left == 0) begin
      if (hold_request && (strobe_total % hold_period) == hold_phase) begin
        held = 1'b1;
      end else begin
        held = 1'b0;
        strobe = 1'b1;
      end
    end

    if (strobe) begin
      strobe_total++;
      last_strobe_cycle = cycle;
      gap_left = next_gap(strobe_total);
    end
    for (int k = 0; k < 2 * NUM_BANDS; k++) begin
      int p;
      p = k % NUM_BANDS;
      if ((k < NUM_BANDS) == (mirror_of[p] >= 0))
        continue;
      if (strobe) begin
        if (mirror_of[p] >= 0) begin
          i = int'(signed'(band_i[mirror_of[p]]));
          q = int'(signed'(band_q[mirror_of[p]]));
          if (source[p] == SOURCE_CASE)
            source_index[p]++;
        end else begin
          next_sample(p, i, q);
        end
        band_i[p] = 12'(i);
        band_q[p] = 12'(q);
        band_valid[p] = 1'b1;
        if (band_enabled[p] && rst_core_n) begin
          book_strobe(p, i, q);
          void'(detect_model[p].push(12'(i), 12'(q)));
        end
      end else begin
        band_valid[p] = 1'b0;
      end
    end
  endfunction

  // one process for the core-clock side keeps the cycle count free of races
  // Outputs are judged and inputs changed at the falling edge. A value seen
  // there was set by the rising edge numbered 'cycle', and a strobe driven
  // there is high in clock 'cycle' as the design counts it.
  always @(posedge clk_core)
    cycle = cycle + 1;

  always @(negedge clk_core) begin
    monitor_gains();
    drive_strobes();
  end

  // --------------------------------------------------------------------------
  // Strobe control from the runs
  // --------------------------------------------------------------------------

  // Stops the bands on a decimated-sample boundary and lets the chain empty.
  // The window energy is checked at every energy_period-th hold. Without the
  // check, 64 clocks cover the chain's 53 before a TIMER_PHASE write lands.
  int energy_period = 1;
  int holds_done = 0;

  task automatic hold_bands();
    hold_request = 1'b1;
    wait (held);
    if (holds_done % energy_period == 0) begin
      wait_cycles(200);
      energy_check();
    end else begin
      wait_cycles(64);
    end
    holds_done++;
  endtask

  // With the strobes stopped the window energy is constant, so it must be
  // the model's pfloat of the newest 128 decimated samples exactly.
  task automatic energy_check();
    logic [31:0] data;
    logic [23:0] expected;
    int          n;
    for (int p = 0; p < NUM_BANDS; p++) begin
      // a strobe closer than 3 clocks leaves the samples undefined until enable
      if (!band_enabled[p] || rst_core_n !== 1'b1 || spacing_violated[p])
        continue;
      n = detect_model[p].decimated_count();
      expected = detect_model[p].window_energy_pfloat(n);
      if (break_check == "energy")
        expected[0] = ~expected[0];
      reg_read(band_address(p, WINDOW_ENERGY), data);
      if (data != {8'h0, expected})
        fail($sformatf("partition %0d WINDOW_ENERGY %08h after %0d decimated samples, model %06h (%06h one sample earlier)",
                       p, data, n, expected, detect_model[p].window_energy_pfloat(n - 1)));
      energy_checks++;
    end
  endtask

  task automatic release_bands();
    hold_request = 1'b0;
    @(posedge clk_core);
  endtask

  // One delay per 256 clocks instead of a resumption per clock. Each delay
  // ends a quarter period ahead of a rising edge, clear of the clock's own
  // events, and the edge after it anchors the next.
  task automatic wait_cycles(input int count);
    int step;
    if (count <= 0)
      return;
    @(posedge clk_core);
    count--;
    while (count > 0) begin
      step = count > 256 ? 256 : count;
      #((real'(step) - 0.25) * core_period_ns * 1ns);
      @(posedge clk_core);
      count -= step;
    end
  endtask

  // Legal strobes are at least 3 clocks apart, so 3 clocks per missing
  // strobe never pass the count; only the spacing-error steps, which allow
  // it, strobe faster. A wait on the count itself would add a trigger that
  // the simulator evaluates at every step, one for each caller.
  task automatic wait_strobes(input longint count);
    longint target;
    target = strobe_total + count;
    while (strobe_total < target) begin
      if (target - strobe_total > 2)
        wait_cycles(3 * int'(target - strobe_total - 1));
      else
        @(posedge clk_core);
    end
  endtask
