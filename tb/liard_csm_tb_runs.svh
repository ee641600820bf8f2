// ============================================================================
// liard_csm_tb_runs.svh
// Runs of the testbench, one per +test value
// ============================================================================

  // --------------------------------------------------------------------------
  // Shared set-ups
  // --------------------------------------------------------------------------

  localparam real LOOP_TARGET    = 4096.0;
  localparam real LOOP_STEP      = 1.0 / 8192.0;
  localparam real LOOP_GAIN_LOW  = 0.25;
  localparam real LOOP_GAIN_HIGH = 3.0;

  // bands held, configured and enabled; the loop armed on every carrier
  task automatic start_bands(input int peak_window, input bit loop_on);
    hold_bands();
    strobes_on = 1'b1;
    configure_bands(peak_window);
    for (int p = 0; p < NUM_BANDS; p++) begin
      if (loop_on)
        loop_configure(p, LOOP_TARGET, LOOP_STEP, LOOP_GAIN_LOW, LOOP_GAIN_HIGH, 1.0, 1'b1, 1'b1);
      timer_load_value[p] = timer_of_line(p, 0);
      reg_write(band_address(p, TIMER_PHASE), 32'(timer_load_value[p]));
    end
    enable_bands();
    release_bands();
  endtask

  // The window energy 40 decimated samples after enable still holds the
  // decimator's first outputs and the samples read as zero.
  task automatic early_energy_check();
    wait_strobes(16 * 40);
    hold_bands();
    release_bands();
  endtask

  task automatic noise_bursts(input int count, input real first_db);
    real levels[4] = '{0.0, -3.0, 3.0, -6.0};
    for (int p = 0; p < NUM_BANDS; p++)
      source[p] = SOURCE_NOISE;
    for (int n = 0; n < count; n++) begin
      set_noise_db(first_db + levels[n % 4]);
      run_burst();
    end
  endtask

  // A constant input gives a burst sum of 2^k (i^2 + q^2), so the bits
  // below the significand are chosen. Partitions 0, 2 and 3 sit on a tie
  // with an even significand, which rounds down only while every sticky
  // bit is clear. Partition 1 is one sticky bit above a tie and rounds up.
  task automatic fixed_burst();
    int values[NUM_BANDS][2] = '{'{1400, 1504}, '{-1400, 1535}, '{1404, 356}, '{1400, -1520}};
    for (int p = 0; p < NUM_BANDS; p++) begin
      fixed_i[p] = values[p][0];
      fixed_q[p] = values[p][1];
      source[p] = SOURCE_FIXED;
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_NOISE;
      loop_state_check(p);
    end
  endtask

  // carrier state against the model: registers, interrupt and the loop-state window
  task automatic loop_state_check(input int p);
    reg_expect(slice_address(p, GAIN), {8'h0, loop[p].gain}, 32'hFFFF_FFFF, $sformatf("slice %0d GAIN", p));
    reg_expect(slice_address(p, LOOP_STATUS), loop[p].status_word(), 32'hFFFF_001F,
               $sformatf("slice %0d LOOP_STATUS", p));
    reg_expect(slice_address(p, ACTIVE_TARGET), {8'h0, loop[p].target}, 32'hFFFF_FFFF,
               $sformatf("slice %0d ACTIVE_TARGET", p));
    reg_expect(slice_address(p, ACTIVE_LOOP_GAIN), {8'h0, loop[p].loop_gain}, 32'hFFFF_FFFF,
               $sformatf("slice %0d ACTIVE_LOOP_GAIN", p));
    reg_expect(slice_address(p, ACTIVE_GAIN_MIN), {8'h0, loop[p].gain_min}, 32'hFFFF_FFFF,
               $sformatf("slice %0d ACTIVE_GAIN_MIN", p));
    reg_expect(slice_address(p, ACTIVE_GAIN_MAX), {8'h0, loop[p].gain_max}, 32'hFFFF_FFFF,
               $sformatf("slice %0d ACTIVE_GAIN_MAX", p));
    reg_expect(IRQ_STATUS, 32'(saturation[p]) << (4 + p), 32'h1 << (4 + p),
               $sformatf("IRQ_STATUS saturation bit of slice %0d", p));
    if (loop[p].update_count == 0)
      return;
    for (int w = 0; w < csm_loop_model_pkg::RECORD_WORDS; w++)
      reg_expect(state_address(64 * p + int'(loop[p].record[w].address)), loop[p].record[w].data,
                 w == 3 ? 32'h0000_FFFF : (w == 4 ? 32'h0000_000F : 32'hFFFF_FFFF),
                 $sformatf("loop state %0d word %0d", p, loop[p].record[w].address));
  endtask

  // Every loop-state word written since power-up, the ring of each carrier
  // included, holds its newest record's value, so no record word went to
  // another address.
  task automatic loop_image_check();
    logic [31:0] expected;
    int          words;
    words = 0;
    for (int w = 0; w < 256; w++) begin
      if (state_mask[w] == 32'h0)
        continue;
      expected = state_image[w];
      if (break_check == "image" && words == 0)
        expected[0] = ~expected[0];
      reg_expect(state_address(w), expected, state_mask[w], $sformatf("loop state %0d word %0d", w / 64, w % 64));
      words++;
    end
    $display("summary [%s]: %0d loop-state words equal to the newest records", test_name, words);
  endtask

  // write-one-to-clear of the saturation bits, in the bench's model too
  task automatic saturation_clear();
    reg_write(IRQ_STATUS, 32'h0000_00F0);
    for (int p = 0; p < NUM_BANDS; p++)
      saturation[p] = 1'b0;
  endtask

  // A slot uses the history banks for 34 clocks, or 48 with SSS copy reads,
  // so after traffic SLOT_HWM is exactly one of the two.
  task automatic slot_check(input bit copied, output int largest);
    logic [31:0] data;
    int          expected;
    expected = copied ? 48 : 34;
    if (break_check == "slot")
      expected++;
    largest = 0;
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, SLOT_HWM), data);
      if (int'(data[5:0]) > largest)
        largest = int'(data[5:0]);
      if (data != 32'(expected))
        fail($sformatf("partition %0d SLOT_HWM reads %08h, expected %0d (SSS copy reads %0d)", p, data, expected,
                       copied));
    end
    if (largest > SLOT_CYCLES_MAX)
      fail($sformatf("slot high-water mark %0d clocks, limit %0d", largest, SLOT_CYCLES_MAX));
  endtask

  // --------------------------------------------------------------------------
  // workload: four bands at full rate, cells present, loop on every carrier
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int slot_cycles;
    load_case("workload");
    reader_on = 1'b1;
    start_bands(64, 1'b1);

    // The case's SSBs 0 and 1 go to indices 2 and 3. At SSB_TOLERANCE 2 on
    // partition 2 its cell 2 samples late is taken and the one 3 early is not.
    // SSS_THRESHOLD 2^34 on partition 0 discards its cell (ratio about 10).
    // SSS_THRESHOLD 0 on partition 1 gives a zero limit, so its cell passes
    // as at the reset value. Partition 1 plays both rounds in a timer pass
    // above 9,599, so its detections take their timing less 9,600.
    round_index_map[0] = 2;
    round_index_map[1] = 3;
    band_write(2, SSB_TOLERANCE, 32'd2);
    band_discard[0] = 1'b1;
    band_write(0, SSS_THRESHOLD, 32'h0061_8000);
    band_write(1, SSS_THRESHOLD, 32'h0);
    round_timer_pass[1] = 1'b1;
    play_ssbs(8'h01);
    band_discard[0] = 1'b0;
    band_write(0, SSS_THRESHOLD, 32'h003F_E000);
    band_write(1, SSS_THRESHOLD, 32'h003F_E000);

    // SSS_THRESHOLD 2^64 on partition 3 saturates the limit and discards its cell
    band_discard[3] = 1'b1;
    band_write(3, SSS_THRESHOLD, 32'h007F_8000);
    play_ssbs(8'h02);
    band_discard[3] = 1'b0;
    round_timer_pass[1] = 1'b0;
    band_write(3, SSS_THRESHOLD, 32'h003F_E000);

    // fewer than 16 cells in every table
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(band_address(p, DROPS), 32'h0, 32'hFFFF_0000, $sformatf("partition %0d table-full drops", p));

    run_burst();
    noise_bursts(1, 36.0);
    if (edge_inside == 0 || edge_outside == 0)
      fail($sformatf("bench: %0d cells at SSB_TOLERANCE and %0d one beyond it, expected both", edge_inside,
                     edge_outside));

    drain_reports(2000);
    slot_check(1'b1, slot_cycles);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);
    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE gain_latency %0d", gain_latency_max);
    if (gain_latency_max < 0)
      fail("no gain update seen");
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_core_n alone, across the APB phases, in mid-traffic
  // --------------------------------------------------------------------------

  // The loop is armed only for traffic that reaches a burst close.
  task automatic restart_after_core_reset(input source_t kind, input bit loop_on);
    hold_bands();
    configure_bands(64);
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = kind;
      if (loop_on)
        loop_configure(p, LOOP_TARGET, LOOP_STEP, LOOP_GAIN_LOW, LOOP_GAIN_HIGH, 1.0, 1'b1, 1'b1);
      timer_load_value[p] = timer_of_line(p, 0);
      reg_write(band_address(p, TIMER_PHASE), 32'(timer_load_value[p]));
    end
    enable_bands();
    release_bands();
  endtask

  task automatic core_reset_iteration(input int iteration);
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit          write;
    bit          error;
    apb_status_t status;
    realtime     fall_time;
    realtime     done_time;
    realtime     delay_ns;
    realtime     hold_ns;
    int          kind;
    int          p;
    int          tries;

    kind = iteration % 5;
    p = iteration % NUM_BANDS;
    case (kind)
      0: begin write = 1'b1; address = SCRATCH; value = 32'hA5A5_0000 + 32'(iteration); end
      1: begin write = 1'b1; address = band_address(p, PEAK_WINDOW); value = 32'(17 + iteration); end
      2: begin write = 1'b1; address = slice_address(p, TARGET); value = 32'h004B_0000 + 32'(iteration); end
      3: begin write = 1'b0; address = band_address(p, STATUS); value = 32'h0; end
      default: begin write = 1'b0; address = state_address(64 * p + 3); value = 32'h0; end
    endcase
    delay_ns = real'((iteration * 23) % 190) + real'($urandom_range(0, 999)) * 0.001;
    hold_ns = 60.0 + real'((iteration * 37) % 400) + real'($urandom_range(0, 999)) * 0.001;

    // transfer with the reset falling in one of its phases
    reader_stop();
    apb_acquire();
    @(posedge pclk);
    fall_time = 0;
    done_time = 0;
    fork
      begin
        apb_transfer(write, address, value, 4'hF, data, error, status);
        done_time = apb_last_done_time;
      end
      begin
        #(delay_ns * 1ns);
        rst_core_n = 1'b0;
        fall_time = $realtime;
        bench_core_reset();
      end
    join
    if (status != APB_DONE) begin
      fail($sformatf("core reset %0d: transfer to 0x%03h not ended (status %0d)", iteration, address, status));
    end else if (done_time >= fall_time) begin
      // The response side sees the reset through two pclk flops, so an access
      // the core finished just before may still end without PSLVERR.
      if (!error && done_time - fall_time > 3.0 * pclk_period_ns)
        fail($sformatf("core reset %0d: transfer to 0x%03h waiting %0.1f ns after the reset answered without PSLVERR",
                       iteration, address, done_time - fall_time));
      if (done_time - fall_time > 5.0 * pclk_period_ns)
        fail($sformatf("core reset %0d: waiting transfer ended %0.1f ns after the reset, limit 3 wait states",
                       iteration, done_time - fall_time));
    end else if (error) begin
      fail($sformatf("core reset %0d: transfer to 0x%03h before the reset answered PSLVERR", iteration, address));
    end

    // any access during the reset is refused
    if (iteration % 2 == 1) begin
      @(posedge pclk);
      apb_transfer(1'b0, ID, 32'h0, 4'h0, data, error, status);
      if (status != APB_DONE || !error)
        fail($sformatf("core reset %0d: read of ID during the core reset not answered with PSLVERR", iteration));
    end
    apb_release();

    #(hold_ns * 1ns);
    #(real'($urandom_range(0, 19999)) * 0.001ns);
    rst_core_n = 1'b1;

    // first access in the first pclk cycle after the release
    apb_acquire();
    @(posedge pclk);
    tries = 0;
    forever begin
      if (iteration % 2 == 0)
        apb_transfer(1'b0, SCRATCH, 32'h0, 4'h0, data, error, status);
      else
        apb_transfer(1'b1, SCRATCH, 32'h5C00_0000 + 32'(iteration), 4'hF, data, error, status);
      tries++;
      if (status != APB_DONE) begin
        fail($sformatf("core reset %0d: first transfer after release did not end", iteration));
        break;
      end
      if (!error || tries > 40)
        break;
      @(posedge pclk);
    end
    apb_release();
    if (error)
      fail($sformatf("core reset %0d: every transfer after release answered PSLVERR", iteration));
    if (iteration % 2 == 0 && !error && data != 32'h0)
      fail($sformatf("core reset %0d: SCRATCH after reset reads %08h, expected 0", iteration, data));
    if (iteration % 2 == 1)
      reg_expect(SCRATCH, 32'h5C00_0000 + 32'(iteration), 32'hFFFF_FFFF, "SCRATCH after the first write");
    note($sformatf("core reset %0d: first access accepted after %0d tries", iteration, tries));

    // the first transfer is performed once and never repeated later
    reg_write(SCRATCH, 32'h3C00_0000 + 32'(iteration));
    reg_expect(SCRATCH, 32'h3C00_0000 + 32'(iteration), 32'hFFFF_FFFF, "SCRATCH written after the first access");

    // the transfer that met the reset was never performed after it
    if (write && kind != 0) begin
      reg_read(address, data);
      if (data == value)
        fail($sformatf("core reset %0d: write of %08h to 0x%03h that met the reset was performed afterwards",
                       iteration, value, address));
    end
    reg_expect(RPT_LEVEL, 32'h0, 32'hFFFF_FFFF, "RPT_LEVEL after core reset");
    reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, "GAIN after core reset");
    reg_expect(band_address(p, CTRL), 32'h0, 32'hFFFF_FFFF, "CTRL after core reset");
    for (int b = 0; b < NUM_BANDS; b++)
      reg_expect(band_address(b, STATUS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d STATUS after core reset", b));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    real         expected;
    real         seen;
    int          start;

    // Partition 3 with the pair of one NID2 3 samples apart, whose phase
    // ramp takes every twiddle quadrant within one segment.
    load_case("collisions");
    mirror_of[0] = 1;
    mirror_of[3] = 2;
    apply_mirror();
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_l8[p] = 1'b1;
      tone_amplitude[p] = 2040.0;
      tone_frequency[p] = real'(band_raster_hz[p]) + 20.0e3;
      source[p] = SOURCE_TONE;
    end
    reader_on = 1'b1;
    start_bands(64, 1'b1);
    run_burst();

    // spacing errors before the first reset, which must clear them
    force_gap = 2;
    wait_strobes(4);
    wait_cycles(50);
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(band_address(p, STATUS), 32'h1, 32'h0000_FFFF,
                 $sformatf("partition %0d spacing errors before the core reset", p));

    for (int iteration = 0; iteration < 10; iteration++) begin
      core_reset_iteration(iteration);
      restart_after_core_reset(iteration == 9 ? SOURCE_NOISE : SOURCE_TONE, iteration == 9);
      if (iteration < 9)
        wait_cycles(300);
    end

    // weak signal after a strong one: the window energy starts from zero
    set_noise_db(30.0);
    expected = 128.0 * 1000.0 / 16.0;
    wait_strobes(64 * 16);
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, WINDOW_ENERGY), data);
      seen = pfloat_to_real(data[23:0]);
      if (data[23] || seen > 2.0 * expected)
        fail($sformatf("partition %0d window energy %0.0f half-way through the first window, expected below %0.0f",
                       p, seen, 2.0 * expected));
    end
    wait_strobes(140 * 16);
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, WINDOW_ENERGY), data);
      seen = pfloat_to_real(data[23:0]);
      if (data[23] || seen > 2.0 * expected || seen < 0.5 * expected)
        fail($sformatf("partition %0d window energy %0.0f after the core reset, expected %0.0f +-3 dB", p, seen,
                       expected));
    end

    // cells right after the reset, at SSB index 6 with L = 8, after a
    // restart of every partition while their captures are being copied
    // The timer 2 samples late puts most peaks ahead of their position.
    reader_on = 1'b1;
    round_index_map[0] = 6;
    restart_in_capture(0);
    round_timer_offset = -2;
    play_ssbs(8'h01);
    round_timer_offset = 0;
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);
  endtask

  // Plays SSB 'ssb' of the case until the captures of its cells are in
  // their copy, then disables and re-enables every partition.
  task automatic restart_in_capture(input int ssb);
    logic [31:0] count;
    int          start_line;
    int          cut_line;
    int          timer_shift;
    round_cells_from_case(8'(1 << ssb));
    start_line = round_start_line(ssb, round_lead());
    timer_shift = 0;
    if (round_cells.size() > 0)
      timer_shift = pss_peak_position(round_cells[0].index) - pss_peak_position(round_cells[0].ssb);
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_CASE;
      source_index[p] = start_line;
      noise_power[p] = $pow(10.0, real'(band_noise_cdb[p]) / 1000.0);
      reg_write(band_address(p, DETECT_COUNT), 32'h0);
      band_write(p, TIMER_PHASE, 32'((timer_of_line(p, start_line) + timer_shift + HALF_FRAME) % HALF_FRAME));
    end
    release_bands();

    // the copy runs from S + 128 to about S + 140, S = peak + 147
    cut_line = start_line + 16 * (round_lead() + 136 + 147 + 138);
    wait_strobes(longint'(cut_line - source_index[0]));
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, DETECT_COUNT), count);
      if (count[15:0] != 16'h0)
        fail($sformatf("partition %0d passed %0d cells before its capture was complete", p, count[15:0]));
    end
    disable_bands();
    wait_cycles(100);
    enable_bands();
    release_bands();
  endtask

  // --------------------------------------------------------------------------
  // apb_reset: presetn alone in mid-transfer to each region
  // --------------------------------------------------------------------------

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] check_address;
    logic [31:0] check_mask;
    bit          write;
    bit          error;
    apb_status_t status;
    realtime     delay_ns;
    int          region;
    int          p;

    load_case("workload");
    reader_on = 1'b1;
    start_bands(64, 1'b1);
    early_energy_check();
    noise_bursts(1, 36.0);
    fixed_burst();
    reader_stop();

    for (int iteration = 0; iteration < 12; iteration++) begin
      region = iteration % 6;
      p = (iteration + iteration / 6) % NUM_BANDS;
      case (region)
        0: begin write = 1'b1; address = SCRATCH; end
        1: begin write = 1'b0; address = ID; end
        2: begin write = 1'b1; address = slice_address(p, TARGET); end
        3: begin write = 1'b0; address = state_address(64 * p + 1); end
        4: begin write = 1'b1; address = band_address(p, PEAK_WINDOW); end
        default: begin write = 1'b0; p = 3; address = band_address(p, FREQUENCY); end
      endcase
      case (region)
        0, 1: begin check_address = SCRATCH; check_mask = 32'hFFFF_FFFF; end
        2, 3: begin check_address = slice_address(p, PRESET); check_mask = 32'h00FF_FFFF; end
        default: begin check_address = band_address(p, PEAK_WINDOW); check_mask = 32'h0000_007F; end
      endcase
      delay_ns = real'((iteration * 29) % 170) + real'($urandom_range(0, 999)) * 0.001;

      apb_acquire();
      @(posedge pclk);
      fork
        begin
          apb_transfer(write, address, 32'h1234_5678 + 32'(iteration), 4'hF, data, error, status);
        end
        begin
          #(delay_ns * 1ns);
          presetn = 1'b0;
          #(real'($urandom_range(15000, 70000)) * 0.001ns);
          presetn = 1'b1;
        end
      join

      // write and read-back from the first cycle after the release
      value = (32'h0000_0040 + 32'(iteration * 3)) & check_mask;
      @(posedge pclk);
      apb_transfer(1'b1, check_address, value, 4'hF, data, error, status);
      if (status != APB_DONE || error)
        fail($sformatf("APB reset %0d: first write after release to 0x%03h status %0d PSLVERR %0d", iteration,
                       check_address, status, error));
      @(posedge pclk);
      apb_transfer(1'b0, check_address, 32'h0, 4'h0, data, error, status);
      if (status != APB_DONE || error)
        fail($sformatf("APB reset %0d: read-back of 0x%03h status %0d PSLVERR %0d", iteration, check_address,
                       status, error));
      else if ((data & check_mask) != value)
        fail($sformatf("APB reset %0d (region %0d): read-back of 0x%03h expected %08h, seen %08h", iteration,
                       region, check_address, value, data));
      apb_release();
      if (region == 2 || region == 3)
        slice_model_write(p, PRESET, value, 4'hF);
      wait_cycles(200 + 97 * iteration);
    end

    // the core kept running: a burst with reports and gain words
    reg_expect(ID, 32'h4C43_0100 | (32'(csm_pkg::NUM_HYP) << 4) | 32'h4, 32'hFFFF_FFFF, "ID after APB resets");
    for (int p = 0; p < NUM_BANDS; p++)
      slice_write(p, TARGET, {8'h0, pfloat_of_real(LOOP_TARGET)});
    reader_on = 1'b1;
    noise_bursts(2, 36.0);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);
  endtask

  // --------------------------------------------------------------------------
  // collisions: shared captures and a capture taken in turns
  // --------------------------------------------------------------------------

  // Partition p's lines of the last round's RSSI window scaled by 'gain' when
  // the same lines are played again; a gain of 1 ends the scaling.
  function automatic void window_gain(input int p, input real gain);
    gain_first[p] = round_rssi_strobe[p] - 1 - round_line_base[p];
    gain_last[p] = gain == 1.0 ? -1 : gain_first[p] + 2047;
    line_gain[p] = gain;
  endfunction

  // Two rounds and bursts with the cells of 'band' as colliding choice 'choice';
  // the other bands' cells are each expected in every burst.
  // The newest recorded drop of each round is at 'recorded_timing'.
  // With 'in_turn' the group at the earliest timing (cells within 4 samples
  // of it) takes the capture in the first round, since nothing is served
  // yet, and the later group, next in turn, abandons it in the second. Both
  // rounds then report in one burst, so every other cell's sums are of two
  // detections. The second round scales their RSSI windows by 0.93, so that
  // the two RSSI values of each sum differ.
  task automatic collision_rounds(input int band, input int choice, input int recorded_first,
                                  input int recorded_second, input bit in_turn);
    logic [31:0] data;
    int          recorded_timing;
    int          earliest;
    bit          first_group;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("collision choice %0d round %0d", choice, round));
      round_cells_from_case(8'h01);
      foreach (round_cells[k])
        if (round_cells[k].band == band)
          round_cells[k].choice = choice;
      if (mix_enable[band])
        round_cells.push_back('{band, mix_cell.pci, mix_cell.ssb, mix_cell.ssb, mix_cell.timing, mix_cell.half_frame,
                                choice});
      if (in_turn) begin
        earliest = 1 << 30;
        foreach (round_cells[k])
          if (round_cells[k].band == band && round_cells[k].timing < earliest)
            earliest = round_cells[k].timing;
        for (int k = round_cells.size() - 1; k >= 0; k--) begin
          if (round_cells[k].band != band)
            continue;
          first_group = (round_cells[k].timing - earliest <= 4 * 16) ^ (break_check == "turn");
          if (first_group == (round == 0))
            round_cells[k].choice = 0;
          else
            round_cells.delete(k);
        end
      end
      if (in_turn && round == 1)
        for (int p = 0; p < NUM_BANDS; p++)
          if (p != band)
            window_gain(p, 0.93);
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
      for (int p = 0; p < NUM_BANDS; p++)
        window_gain(p, 1.0);
      if (!in_turn || round == 1)
        run_burst();

      reg_read(band_address(band, DROPS), data);
      if (data[15:0] == 0)
        fail($sformatf("collision choice %0d round %0d: partition %0d counts no capture drop", choice, round, band));
      if (data[31:16] != 0)
        fail($sformatf("collision choice %0d round %0d: partition %0d counts %0d table-full drops with fewer than 16 cells",
                       choice, round, band, data[31:16]));
      reg_read(band_address(band, RECORDED), data);
      recorded_timing = round == 0 ? recorded_first : recorded_second;
      // bits 22:20 hold the dropped detection's hypothesis
      if (!data[31] || data[18:16] != 3'd0 || int'(data[13:0]) < recorded_timing - 2 ||
          int'(data[13:0]) > recorded_timing + 2 || data[30:23] != 0 || data[19] != 0 || data[15:14] != 0 ||
          int'(data[22:20]) >= csm_pkg::NUM_HYP)
        fail($sformatf("collision choice %0d round %0d: partition %0d RECORDED %08h, expected valid, SSB 0, timing %0d +-2, a hypothesis below NUM_HYP, other bits 0",
                       choice, round, band, data, recorded_timing));
      reg_write(band_address(band, DROPS), 32'h0);
    end
  endtask

  // every cell of 'band' with the given choice captured at least once in the heads from 'first_head'
  function automatic void collision_coverage(input int band, input int choice, input int first_head);
    round_cell_t cells[$];
    bit          seen;
    cells = round_cells.find(item) with (item.band == band && item.choice == choice);
    foreach (cells[c]) begin
      seen = 1'b0;
      for (int k = first_head; k < heads_log[band].size(); k++)
        if (heads_log[band][k] == cells[c].pci * 8 + cells[c].ssb)
          seen = 1'b1;
      if (!seen)
        fail($sformatf("partition %0d: colliding PCI %0d never captured in two bursts (choice %0d)", band,
                       cells[c].pci, choice));
    end
  endfunction

  round_cell_t mix_cell;

  // hypothesis nearest to a frequency offset
  function automatic int nearest_hypothesis(input int frequency_hz);
    int h;
    h = int'($floor(real'(frequency_hz) / 7500.0 + real'(csm_pkg::NUM_HYP - 1) / 2.0 + 0.5));
    return h < 0 ? 0 : (h >= csm_pkg::NUM_HYP ? csm_pkg::NUM_HYP - 1 : h);
  endfunction

  // Three timings 9 samples apart on partition 0, one NID2 each, so that no
  // two share a capture and one window holds all three. The case's SSB 0 is
  // played as SSB index 3, with the peaks at timer 3154, 3163 and 3172. Six
  // rounds with a burst each: the detection chain decides every capture,
  // and each PCI must be reported at least once in every three bursts.
  localparam int TURN_BURSTS = 6;

  task automatic timing_turns();
    logic [31:0] data;
    int          drops_base;
    int          first_head;
    int          bursts_of[$];
    int          pcis[$];
    bit          seen;
    load_case("timings");
    hold_bands();
    band_pss_threshold[0] = 24'h44A000;
    band_write(0, PSS_THRESHOLD, {8'h0, band_pss_threshold[0]});
    band_write(0, SSB_TOLERANCE, 32'd21);
    band_write(0, SSS_THRESHOLD, {8'h0, SSS_THRESHOLD_RESET});

    // noise alone on the other partitions, at the reset SSB_TOLERANCE
    for (int p = 1; p < NUM_BANDS; p++)
      band_write(p, SSB_TOLERANCE, 32'd4);
    release_bands();
    reg_write(band_address(0, DROPS), 32'h0);
    drops_base = chain_drops[0];
    for (int c = 0; c < case_cells; c++)
      if (cell_band[c] == 0)
        pcis.push_back(cell_pci[c]);
    if (pcis.size() != 3)
      fail($sformatf("bench: timings case has %0d cells on band 0, expected 3", pcis.size()));
    round_index_map[0] = 3;
    round_chain_decides = 1'b1;
    for (int burst = 0; burst < TURN_BURSTS; burst++) begin
      note($sformatf("timing turns burst %0d", burst));
      round_cells_from_case(8'h01);
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
      first_head = heads_log[0].size();
      run_burst();

      // two of the three detections are dropped in every burst
      reg_read(band_address(0, DROPS), data);
      if (int'(data[15:0]) != 2 * (burst + 1))
        fail($sformatf("timing turns burst %0d: partition 0 DROPS %08h, expected %0d capture drops", burst, data,
                       2 * (burst + 1)));
      chain_registers_check(0, drops_base, $sformatf("timing turns burst %0d", burst));
      drain_reports(2000);
      for (int k = first_head; k < heads_log[0].size(); k++)
        bursts_of.push_back(burst * 8192 + heads_log[0][k]);
    end
    round_chain_decides = 1'b0;
    round_index_map[0] = -1;
    for (int start = 0; start + 3 <= TURN_BURSTS; start++)
      foreach (pcis[c]) begin
        seen = 1'b0;
        foreach (bursts_of[k])
          if (bursts_of[k] / 8192 >= start && bursts_of[k] / 8192 < start + 3 && bursts_of[k] % 8192 == pcis[c] * 8 + 3)
            seen = 1'b1;
        if (!seen)
          fail($sformatf("partition 0: PCI %0d of three colliding timings not reported in bursts %0d to %0d",
                         pcis[c], start, start + 2));
      end
    $display("summary [%s]: timing turns, %0d reports of PCIs %0d, %0d and %0d in %0d bursts", test_name,
             bursts_of.size(), pcis[0], pcis[1], pcis[2], TURN_BURSTS);
  endtask

  task automatic run_collisions();
    int base_frequency;
    int mix_frequency;

    // cell 120 of the hypotheses case (band 0, SSB 0, -7.5 kHz) on collisions band 1
    load_case("collisions");
    load_mix("hypotheses", 0, 1);
    mix_cell.pci = -1;
    for (int c = 0; c < int'(mix_meta[3]); c++) begin
      if (int'(mix_meta[20 + 8 * c]) == 0 && int'(mix_meta[22 + 8 * c]) == 0) begin
        mix_cell = '{1, int'(mix_meta[21 + 8 * c]), 0, 0, int'(mix_meta[25 + 8 * c]), int'(mix_meta[6]), 1};
        mix_frequency = int'(mix_meta[24 + 8 * c]);
      end
    end
    base_frequency = 0;
    for (int c = 0; c < case_cells; c++)
      if (cell_band[c] == 1 && cell_timing[c] == 0)
        base_frequency = cell_frequency_hz[c];
    if (mix_cell.pci < 0)
      fail("bench: hypotheses case has no SSB 0 cell in band 0");
    // PCI 905 is 10 dB below PCI 135 in one window, so band 3 detects at 8
    band_pss_threshold[3] = 24'h428000;
    reader_on = 1'b1;
    start_bands(64, 1'b1);

    // One timing, two hypotheses: the other hypothesis is dropped and taken
    // in its turn. With one hypothesis the two cells share the capture instead.
    if (nearest_hypothesis(mix_frequency) != nearest_hypothesis(base_frequency)) begin
      collision_rounds(1, 1, pss_peak_position(0), pss_peak_position(0), 1'b0);
      drain_reports(2000);
      collision_coverage(1, 1, 0);
      mix_enable[1] = 1'b0;
    end

    // Two timings 50 us apart at SSB_TOLERANCE 128, each taken in turn. With
    // one hypothesis the pair that shares the capture at the first timing
    // is taken, or abandoned, as one group.
    band_write(1, SSB_TOLERANCE, 32'd128);
    collision_rounds(1, 2, pss_peak_position(0) + 96, pss_peak_position(0), 1'b1);
    drain_reports(2000);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    timing_turns();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);
  endtask

  // --------------------------------------------------------------------------
  // turns: colliding timings served in turn at every SSB index
  // --------------------------------------------------------------------------

  // Partitions 0 and 1 each hold N cells of the turns case, 8 samples apart,
  // timing and NID2 ascending, so that no two share a capture and one window
  // holds them all, in arrival order. A half-frame plays the case's SSB 0 at
  // each SSB index of the partition, one round each, and a burst closes it.
  // Partition 0 has L = 8 and N = 2, partition 1 L = 4 and N = 3. Round k
  // plays index k mod 8 on partition 0 and k mod 4 on partition 1, so that
  // partition 1 closes two half-frames while partition 0 closes one. The
  // detection chain decides every capture. At each index the capture serves
  // the cells in cyclic order of timing, so half-frame h reports cell
  // h mod N at every index, once and with its own sums, and each cell once
  // in every N bursts.
  //
  // The other N - 1 detections of each index are dropped or replace the
  // group. RECORDED holds the last of them, at the last index. When the
  // capture is due to take the last cell, that cell replaces the group of
  // the first, which is recorded. Otherwise the last cell is dropped.
  localparam int TURNS_PARTITIONS = 2;
  localparam int TURNS_ROUNDS     = 32;

  int turn_pcis        [TURNS_PARTITIONS][$];
  int turn_timings     [TURNS_PARTITIONS][$];
  int turn_indices     [TURNS_PARTITIONS] = '{8, 4};
  int turn_half_frames [TURNS_PARTITIONS];
  int turn_drops_base  [TURNS_PARTITIONS];
  int turn_first_word  [TURNS_PARTITIONS];

  // the chain's captures of the half-frame: the served cell once at every index
  function automatic void turns_expected_check(input int p);
    int       served;
    bit [7:0] indices;
    served = turn_half_frames[p] % turn_pcis[p].size();
    indices = '0;
    foreach (pending_entries[p][k]) begin
      if (pending_entries[p][k].pci != turn_pcis[p][served] || pending_entries[p][k].count != 1)
        fail($sformatf("bench: turns partition %0d half-frame %0d: the detection chain expects PCI %0d SSB %0d %0d times, the turn PCI %0d once",
                       p, turn_half_frames[p], pending_entries[p][k].pci, pending_entries[p][k].ssb,
                       pending_entries[p][k].count, turn_pcis[p][served]));
      indices[pending_entries[p][k].ssb] = 1'b1;
    end
    if (pending_entries[p].size() != turn_indices[p] || indices != 8'((1 << turn_indices[p]) - 1))
      fail($sformatf("bench: turns partition %0d half-frame %0d: the detection chain expects %0d cells at SSB indices %08b",
                     p, turn_half_frames[p], pending_entries[p].size(), indices));
  endfunction

  // DROPS, RECORDED and the reports of the half-frame's burst
  task automatic turns_burst_check(input int p);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] head;
    int          cells;
    int          indices;
    int          served;
    int          recorded;
    int          reported[8];
    string       what;
    cells = turn_pcis[p].size();
    indices = turn_indices[p];
    served = turn_half_frames[p] % cells;
    what = $sformatf("turns partition %0d half-frame %0d", p, turn_half_frames[p]);

    // N - 1 capture drops per index, and the last of them recorded
    reg_read(band_address(p, DROPS), data);
    if (int'(data[15:0]) != (cells - 1) * indices * (turn_half_frames[p] + 1))
      fail($sformatf("%s: DROPS %08h, expected %0d capture drops", what, data,
                     (cells - 1) * indices * (turn_half_frames[p] + 1)));
    recorded = served == cells - 1 ? 0 : cells - 1;
    expected = {1'b1, 8'h00, 3'(nearest_hypothesis(0)), 1'b0, 3'(indices - 1), 2'b00,
                14'(pss_peak_position(indices - 1) + turn_timings[p][recorded])};
    reg_read(band_address(p, RECORDED), data);
    if (data != expected)
      fail($sformatf("%s: RECORDED %08h, expected %08h (PCI %0d at SSB %0d)", what, data, expected,
                     turn_pcis[p][recorded], indices - 1));
    chain_registers_check(p, turn_drops_base[p], what);

    // the served cell at every index, once, with a count of 1
    reported = '{default: 0};
    for (int w = turn_first_word[p]; w < word_log[p].size(); w++) begin
      head = word_log[p][w];
      if (head[31:29] != 3'd1)
        continue;
      reported[head[16:14]]++;
      if (int'(head[26:17]) != turn_pcis[p][served] || head[13:0] != 14'd1)
        fail($sformatf("%s: reports PCI %0d SSB %0d count %0d, expected PCI %0d, count 1 at each index", what,
                       head[26:17], head[16:14], head[13:0], turn_pcis[p][served]));
    end
    for (int index = 0; index < 8; index++)
      if (reported[index] != (index < indices ? 1 : 0))
        fail($sformatf("%s: %0d cells reported at SSB index %0d, expected %0d", what, reported[index], index,
                       index < indices ? 1 : 0));
    turn_half_frames[p]++;
  endtask

  task automatic run_turns();
    int                 tolerance [TURNS_PARTITIONS] = '{11, 19};
    logic [23:0]        threshold [TURNS_PARTITIONS] = '{24'h44A000, 24'h43C000};
    bit [NUM_BANDS-1:0] closing;

    load_case("turns");
    for (int p = 0; p < TURNS_PARTITIONS; p++) begin
      for (int c = 0; c < case_cells; c++)
        if (cell_band[c] == p) begin
          turn_pcis[p].push_back(cell_pci[c]);
          turn_timings[p].push_back(cell_timing[c] / 16);
        end
      for (int c = 1; c < turn_pcis[p].size(); c++)
        if (turn_timings[p][c] != turn_timings[p][c - 1] + 8 || turn_pcis[p][c] % 3 <= turn_pcis[p][c - 1] % 3)
          fail($sformatf("bench: turns case cell %0d of band %0d is not 8 samples after the one before, with a larger NID2",
                         c, p));
    end

    // PSS_THRESHOLD 40 on partition 0. Three PSS symbols share each window's
    // energy on partition 1, which leaves two of its peaks below 40 times
    // it, so partition 1 detects at 24.
    for (int p = 0; p < TURNS_PARTITIONS; p++) begin
      band_l8[p] = turn_indices[p] == 8;
      band_pss_threshold[p] = threshold[p];
    end
    reader_on = 1'b1;
    start_bands(64, 1'b0);
    hold_bands();
    for (int p = 0; p < TURNS_PARTITIONS; p++) begin
      band_write(p, SSB_TOLERANCE, 32'(tolerance[p]));
      band_write(p, SSS_THRESHOLD, {8'h0, SSS_THRESHOLD_RESET});
    end
    release_bands();
    for (int p = 0; p < TURNS_PARTITIONS; p++) begin
      reg_write(band_address(p, DROPS), 32'h0);
      turn_drops_base[p] = chain_drops[p];
      turn_half_frames[p] = 0;
    end

    round_chain_decides = 1'b1;
    for (int round = 0; round < TURNS_ROUNDS; round++) begin
      note($sformatf("turns round %0d", round));
      round_index_forced = round % 8;
      round_cells_from_case(8'h01);
      foreach (round_cells[k])
        round_cells[k].index = round % turn_indices[round_cells[k].band];
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);

      // a burst at the end of each partition's half-frame
      closing = '0;
      for (int p = 0; p < TURNS_PARTITIONS; p++)
        if (round % turn_indices[p] == turn_indices[p] - 1) begin
          closing[p] = 1'b1;
          turns_expected_check(p);
          turn_first_word[p] = word_log[p].size();
        end
      if (closing == '0)
        continue;
      run_burst_on(closing);
      drain_reports(2000);
      for (int p = 0; p < TURNS_PARTITIONS; p++)
        if (closing[p])
          turns_burst_check(p);
    end
    round_chain_decides = 1'b0;
    round_index_forced = -1;
    for (int p = 0; p < TURNS_PARTITIONS; p++)
      $display("summary [%s]: partition %0d served %0d cells in turn at %0d SSB indices over %0d bursts", test_name,
               p, turn_pcis[p].size(), turn_indices[p], turn_half_frames[p]);
  endtask

  // --------------------------------------------------------------------------
  // beside: a timing within 4 samples of a shared capture served in turn
  // --------------------------------------------------------------------------

  // Partition 0 holds PCI 539, 897 and 85 with their peaks at timer 411, 414
  // and 418 (SSB index 0), partition 1 PCI 595, 306 and 818 at 3154, 3158
  // and 3159 (the case's SSB 0 played at index 3). The middle timing has
  // NID2 0, so it arrives first and opens the group, one outer timing joins
  // it, and the other cannot, since the outer two are more than 4 samples
  // apart. The detection chain decides every capture. Each PCI must be
  // reported, with a count of 1, at least once in every 3 bursts, and each
  // burst drops at least one detection.
  localparam int BESIDE_PARTITIONS = 2;
  localparam int BESIDE_BURSTS     = 6;

  task automatic run_beside();
    int          tolerance [BESIDE_PARTITIONS] = '{10, 8};
    logic [23:0] threshold [BESIDE_PARTITIONS] = '{24'h43D000, 24'h43C000};
    int          index [BESIDE_PARTITIONS] = '{0, 3};
    int          pcis [BESIDE_PARTITIONS][$];
    int          drops_base [BESIDE_PARTITIONS];
    int          drops_before [BESIDE_PARTITIONS];
    int          first_word [BESIDE_PARTITIONS];
    bit          reported [BESIDE_PARTITIONS][BESIDE_BURSTS][3];
    logic [31:0] data;
    logic [31:0] head;
    string       what;
    bit          seen;
    int          reports;

    load_case("beside");
    for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
      for (int c = 0; c < case_cells; c++)
        if (cell_band[c] == p)
          pcis[p].push_back(cell_pci[c]);
      if (pcis[p].size() != 3)
        fail($sformatf("bench: beside case has %0d cells on band %0d, expected 3", pcis[p].size(), p));
    end

    // SSB_TOLERANCE 10 and 8, L = 4. Partition 0 detects at PSS_THRESHOLD
    // 26. The three PSS symbols of partition 1 share one window's energy,
    // which leaves two of its peaks below 39 times it, so partition 1
    // detects at 24, as in the turns case.
    for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
      band_l8[p] = 1'b0;
      band_pss_threshold[p] = threshold[p];
    end
    reader_on = 1'b1;
    start_bands(64, 1'b0);
    hold_bands();
    for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
      band_write(p, SSB_TOLERANCE, 32'(tolerance[p]));
      band_write(p, SSS_THRESHOLD, {8'h0, SSS_THRESHOLD_RESET});
    end
    release_bands();
    for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
      reg_write(band_address(p, DROPS), 32'h0);
      drops_base[p] = chain_drops[p];
      drops_before[p] = 0;
    end

    round_chain_decides = 1'b1;
    for (int burst = 0; burst < BESIDE_BURSTS; burst++) begin
      note($sformatf("beside burst %0d", burst));
      round_cells_from_case(8'h01);
      foreach (round_cells[k])
        round_cells[k].index = index[round_cells[k].band];
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
      for (int p = 0; p < BESIDE_PARTITIONS; p++)
        first_word[p] = word_log[p].size();
      run_burst();
      drain_reports(2000);

      for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
        what = $sformatf("beside partition %0d burst %0d", p, burst);

        // at least one of the three dropped
        reg_read(band_address(p, DROPS), data);
        if (int'(data[15:0]) <= drops_before[p] || int'(data[15:0]) > drops_before[p] + 3)
          fail($sformatf("%s: DROPS %08h, expected 1 to 3 more capture drops than %0d", what, data,
                         drops_before[p]));
        drops_before[p] = int'(data[15:0]);
        chain_registers_check(p, drops_base[p], what);

        // reports of the burst, each with its own sums
        for (int c = 0; c < 3; c++)
          reported[p][burst][c] = 1'b0;
        for (int w = first_word[p]; w < word_log[p].size(); w++) begin
          head = word_log[p][w];
          if (head[31:29] != 3'd1)
            continue;
          if (int'(head[16:14]) != index[p] || head[13:0] != 14'd1)
            fail($sformatf("%s: reports PCI %0d SSB %0d count %0d, expected SSB %0d and count 1", what,
                           head[26:17], head[16:14], head[13:0], index[p]));
          for (int c = 0; c < 3; c++)
            if (int'(head[26:17]) == pcis[p][c])
              reported[p][burst][c] = 1'b1;
        end
      end
    end
    round_chain_decides = 1'b0;

    // every PCI in every 3 bursts
    for (int p = 0; p < BESIDE_PARTITIONS; p++) begin
      reports = 0;
      for (int start = 0; start + 3 <= BESIDE_BURSTS; start++)
        for (int c = 0; c < 3; c++) begin
          seen = 1'b0;
          for (int burst = start; burst < start + 3; burst++)
            seen |= reported[p][burst][c];
          if (!seen)
            fail($sformatf("partition %0d: PCI %0d not reported in bursts %0d to %0d", p, pcis[p][c], start,
                           start + 2));
        end
      for (int burst = 0; burst < BESIDE_BURSTS; burst++)
        for (int c = 0; c < 3; c++)
          reports += reported[p][burst][c];
      $display("summary [%s]: partition %0d, PCIs %0d, %0d and %0d, %0d reports in %0d bursts, DROPS %0d",
               test_name, p, pcis[p][0], pcis[p][1], pcis[p][2], reports, BESIDE_BURSTS, drops_before[p]);
    end
  endtask

  // --------------------------------------------------------------------------
  // chain: the middle timing of a chain of three served in turn
  // --------------------------------------------------------------------------

  // Partition 0 holds PCI 944, 39, 298 and 309 with their peaks at timer
  // 1234, 1237, 1240 and 1252 (SSB index 1), partition 1 PCI 917, 888, 871
  // and 864 at 3154, 3158, 3160 and 3170 (SSB index 3). The middle timing
  // can share a capture with either neighbour, and the outer two of the
  // chain are more than 4 samples apart. A middle timing dropped from a
  // served capture keeps its turn, so each PCI must be reported, with a
  // count of 1, at least once in every 4 bursts. The detection chain decides
  // every capture, and DROPS and RECORDED follow it after every burst.
  localparam int CHAIN_PARTITIONS = 2;
  localparam int CHAIN_TIMINGS    = 4;
  localparam int CHAIN_BURSTS     = 8;
  localparam int CHAIN_SPAN       = 4;

  task automatic run_chain();
    int          tolerance [CHAIN_PARTITIONS] = '{21, 19};
    logic [23:0] threshold [CHAIN_PARTITIONS] = '{24'h439800, 24'h43B000};
    int          index [CHAIN_PARTITIONS] = '{1, 3};
    int          pcis [CHAIN_PARTITIONS][$];
    int          drops_base [CHAIN_PARTITIONS];
    int          first_word [CHAIN_PARTITIONS];
    bit          reported [CHAIN_PARTITIONS][CHAIN_BURSTS][CHAIN_TIMINGS];
    logic [31:0] drops;
    logic [31:0] recorded;
    logic [31:0] head;
    string       what;
    string       listed;
    bit          seen;
    int          reports;

    load_case("chain");
    for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
      for (int c = 0; c < case_cells; c++)
        if (cell_band[c] == p)
          pcis[p].push_back(cell_pci[c]);
      if (pcis[p].size() != CHAIN_TIMINGS)
        fail($sformatf("bench: chain case has %0d cells on band %0d, expected %0d", pcis[p].size(), p,
                       CHAIN_TIMINGS));
    end

    // SSB_TOLERANCE 21 and 19, L = 4. Partition 0 detects all four peaks
    // at PSS_THRESHOLD 19 and partition 1 at 22. At 20 and 23 the weakest
    // peak, PCI 298 and PCI 864, stays below the threshold.
    for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
      band_l8[p] = 1'b0;
      band_pss_threshold[p] = threshold[p];
    end
    reader_on = 1'b1;
    start_bands(64, 1'b0);
    hold_bands();
    for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
      band_write(p, SSB_TOLERANCE, 32'(tolerance[p]));
      band_write(p, SSS_THRESHOLD, {8'h0, SSS_THRESHOLD_RESET});
    end
    release_bands();
    for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
      reg_write(band_address(p, DROPS), 32'h0);
      drops_base[p] = chain_drops[p];
    end

    round_chain_decides = 1'b1;
    for (int burst = 0; burst < CHAIN_BURSTS; burst++) begin
      note($sformatf("chain burst %0d", burst));
      round_cells_from_case(8'h01);
      foreach (round_cells[k])
        round_cells[k].index = index[round_cells[k].band];
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
      for (int p = 0; p < CHAIN_PARTITIONS; p++)
        first_word[p] = word_log[p].size();
      run_burst();
      drain_reports(2000);

      for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
        what = $sformatf("chain partition %0d burst %0d", p, burst);
        chain_registers_check(p, drops_base[p], what);

        // reports of the burst, each with its own sums
        for (int c = 0; c < CHAIN_TIMINGS; c++)
          reported[p][burst][c] = 1'b0;
        listed = "";
        for (int w = first_word[p]; w < word_log[p].size(); w++) begin
          head = word_log[p][w];
          if (head[31:29] != 3'd1)
            continue;
          if (int'(head[16:14]) != index[p] || head[13:0] != 14'd1)
            fail($sformatf("%s: reports PCI %0d SSB %0d count %0d, expected SSB %0d and count 1", what,
                           head[26:17], head[16:14], head[13:0], index[p]));
          for (int c = 0; c < CHAIN_TIMINGS; c++)
            if (int'(head[26:17]) == pcis[p][c])
              reported[p][burst][c] = 1'b1;
          listed = {listed, $sformatf(" %0d", head[26:17])};
        end
        reg_read(band_address(p, DROPS), drops);
        reg_read(band_address(p, RECORDED), recorded);
        $display("summary [%s]: partition %0d burst %0d, PCIs reported:%s, DROPS %0d, RECORDED %08h", test_name, p,
                 burst, listed, drops[15:0], recorded);
      end
    end
    round_chain_decides = 1'b0;

    // every PCI in every 4 bursts
    for (int p = 0; p < CHAIN_PARTITIONS; p++) begin
      reports = 0;
      for (int start = 0; start + CHAIN_SPAN <= CHAIN_BURSTS; start++)
        for (int c = 0; c < CHAIN_TIMINGS; c++) begin
          seen = 1'b0;
          for (int burst = start; burst < start + CHAIN_SPAN; burst++)
            seen |= reported[p][burst][c];
          if (!seen)
            fail($sformatf("partition %0d: PCI %0d not reported in bursts %0d to %0d", p, pcis[p][c], start,
                           start + CHAIN_SPAN - 1));
        end
      for (int burst = 0; burst < CHAIN_BURSTS; burst++)
        for (int c = 0; c < CHAIN_TIMINGS; c++)
          reports += reported[p][burst][c];
      $display("summary [%s]: partition %0d, PCIs %0d, %0d, %0d and %0d, %0d reports in %0d bursts", test_name, p,
               pcis[p][0], pcis[p][1], pcis[p][2], pcis[p][3], reports, CHAIN_BURSTS);
    end
  endtask

  // --------------------------------------------------------------------------
  // hypotheses: cells at every hypothesis centre, midpoint and edge
  // --------------------------------------------------------------------------

  // The echo of partition p's cell in the round is a PSS candidate of its
  // own and shares the cell's capture. Against the limit 'threshold' x
  // normalizer, with normalizer the sum of all 336 metrics x 2^-8, the cell
  // passes, the echo's best NID1 other than the cell's is discarded, and the
  // cell's NID1 in the echo's search would pass.
  function automatic void echo_check(input int p, input real threshold);
    expected_cell_t direct;
    expected_cell_t echo;
    expected_cell_t resolved[$];
    real            metric[336];
    real            ratio[3];
    real            total;
    real            other;
    int             nid1;
    foreach (round_cells[k]) begin
      if (round_cells[k].band != p)
        continue;
      direct = detect_model[p].find_peak(round_cells[k].pci, round_cells[k].ssb,
                                         round_cells[k].half_frame + round_line_base[p], round_cells[k].timing,
                                         round_timer_phase[p], band_l8[p], band_tolerance[p]);
      nid1 = direct.pci / 3;
      echo = direct;
      echo.peak_index = direct.peak_index + echo_delay[p] / 16 + (break_check == "echo" ? 40 : 0);
      if (!pss_candidate(p, echo.peak_index, direct.pci % 3, direct.hypothesis))
        fail($sformatf("bench: echo of PCI %0d on partition %0d at %0d is no PSS candidate", direct.pci, p,
                       echo.peak_index));

      // the cell alone, then the echo after the cell's cancellation
      detect_model[p].member_metrics(direct, direct.peak_index, resolved, 1'b1, metric);
      total = 0.0;
      foreach (metric[n])
        total += metric[n];
      ratio[0] = metric[nid1] * 256.0 / total;
      direct.best_nid1 = nid1;
      resolved.push_back(direct);
      detect_model[p].member_metrics(echo, direct.peak_index, resolved, 1'b1, metric);
      total = 0.0;
      other = 0.0;
      foreach (metric[n]) begin
        total += metric[n];
        if (n != nid1 && metric[n] > other)
          other = metric[n];
      end
      ratio[1] = other * 256.0 / total;
      ratio[2] = metric[nid1] * 256.0 / total;
      $display("note [%s] model: partition %0d SSS ratios: cell %0.2f, echo without the cell's NID1 %0.2f, echo with it %0.2f, limit %0.2f",
               test_name, p, ratio[0], ratio[1], ratio[2], threshold);
      if (ratio[0] < 1.2 * threshold || ratio[1] > threshold / 1.2 || ratio[2] < 1.2 * threshold)
        fail($sformatf("bench: SSS_THRESHOLD %0.2f on partition %0d does not part cell %0.2f, echo %0.2f and %0.2f",
                       threshold, p, ratio[0], ratio[1], ratio[2]));
      return;
    end
    fail($sformatf("bench: no cell on partition %0d for the echo", p));
  endfunction

  localparam real ECHO_SSS_THRESHOLD = 2.5;

  // --------------------------------------------------------------------------
  // A closed group waiting for a busy capture
  // --------------------------------------------------------------------------

  // PCI 327 of band 3 is added to partition 2, 185 samples after PCI 260,
  // at SSB_TOLERANCE 255 and a peak window of 120 samples. Its group closes
  // once the first capture's RSSI is in, about 269 samples after that peak,
  // and while the capture is still busy, until about 455. The later
  // group's priority does not exceed the capture's, so it must wait and be
  // taken when the capture frees, and not abandon it. The long window lets the second
  // cell come early, which keeps the round short.
  localparam int WAITING_BAND   = 2;
  localparam int WAITING_FROM   = 3;
  localparam int WAITING_DELAY  = 185;
  localparam int WAITING_WINDOW = 120;

  round_cell_t waiting_cells [2];
  entry_t      waiting_entries [2];
  logic [31:0] waiting_drops;

  task automatic waiting_round();
    int     p;
    int     first_capture;
    group_t first;
    group_t second;
    p = WAITING_BAND;
    band_write(p, SSB_TOLERANCE, 32'd255);
    band_write(p, PEAK_WINDOW, 32'(WAITING_WINDOW));
    load_mix("hypotheses", WAITING_FROM, p);
    round_cells_from_case(8'h01);
    waiting_cells[0].pci = -1;
    foreach (round_cells[k])
      if (round_cells[k].band == p)
        waiting_cells[0] = round_cells[k];
    mix_delay[p] = band_half_frame[p] + waiting_cells[0].timing + 16 * WAITING_DELAY - int'(mix_meta[6 + 4 * WAITING_FROM]);
    waiting_cells[1].pci = -1;
    for (int c = 0; c < int'(mix_meta[3]); c++)
      if (int'(mix_meta[20 + 8 * c]) == WAITING_FROM && int'(mix_meta[22 + 8 * c]) == 0)
        waiting_cells[1] = '{p, int'(mix_meta[21 + 8 * c]), 0, round_index_map[0],
                             int'(mix_meta[25 + 8 * c]) + mix_delay[p], int'(mix_meta[6 + 4 * WAITING_FROM]), 0};
    if (waiting_cells[0].pci < 0 || waiting_cells[1].pci < 0)
      fail($sformatf("bench: no SSB 0 cell on band %0d of the case or band %0d of the mix", p, WAITING_FROM));
    round_cells.push_back(waiting_cells[1]);
    reg_read(band_address(p, DROPS), waiting_drops);
    first_capture = chain_captures[p].size();

    // the lines run on until the first capture has freed, so that the
    // chain model takes the waiting group within the round
    play_round(round_start_line(0, round_lead()), round_end_line(0) + 16 * WAITING_DELAY, 40000);
    mix_enable[p] = 1'b0;
    mix_delay[p] = 0;
    band_write(p, SSB_TOLERANCE, 32'd4);
    band_write(p, PEAK_WINDOW, 32'd64);

    // the model's captures: the second taken as the first frees
    if (chain_captures[p].size() != first_capture + 2) begin
      fail($sformatf("bench: partition %0d formed %0d captures in the waiting round, expected 2", p,
                     chain_captures[p].size() - first_capture));
    end else begin
      first = chain_captures[p][first_capture];
      second = chain_captures[p][first_capture + 1];
      if (first.abandoned >= 0 || first.members.size() != 1 || second.members.size() != 1 ||
          first.members[0].nid2 != waiting_cells[0].pci % 3 || second.members[0].nid2 != waiting_cells[1].pci % 3 ||
          second.taken != member_due(first, 0) + 4)
        fail($sformatf("bench: partition %0d waiting round: captures of NID2 %0d and %0d, the second taken at %0d, the first free at %0d",
                       p, first.members[0].nid2, second.members[0].nid2, second.taken, member_due(first, 0) + 4));
      $display("note [%s] model: partition %0d peaks at %0d and %0d, the second group waits from about %0d to %0d",
               test_name, p, first.anchor, second.anchor, second.anchor + WAITING_WINDOW, second.taken);
    end

    // no capture drop on the first capture's account
    reg_expect(band_address(p, DROPS), waiting_drops, 32'hFFFF_FFFF,
               $sformatf("partition %0d DROPS after a group waited for the capture", p));

    // the two expected entries, each a single detection
    for (int w = 0; w < 2; w++) begin
      waiting_entries[w].pci = -1;
      foreach (pending_entries[p][k])
        if (pending_entries[p][k].pci == waiting_cells[w].pci && pending_entries[p][k].ssb == waiting_cells[w].index)
          waiting_entries[w] = pending_entries[p][k];
      if (waiting_entries[w].pci < 0 || waiting_entries[w].count != 1)
        fail($sformatf("bench: partition %0d expects PCI %0d SSB %0d %0d times after the waiting round", p,
                       waiting_cells[w].pci, waiting_cells[w].index, waiting_entries[w].pci < 0 ? 0 : waiting_entries[w].count));
    end
  endtask

  // Both cells of the waiting round reported in the burst, each with a count
  // of 1 and its own RSRP and RSSI.
  function automatic void waiting_report_check();
    int          p;
    int          found [2];
    logic [23:0] rssi_seen [2];
    logic [31:0] head;
    bit          option;
    p = WAITING_BAND;
    for (int w = 0; w < 2; w++) begin
      found[w] = 0;
      rssi_seen[w] = '0;
      for (int k = 0; k + 2 < word_log[p].size(); k++) begin
        head = word_log[p][k];
        if (head[31:29] != 3'd1 || int'(head[26:17]) != waiting_cells[w].pci || int'(head[16:14]) != waiting_cells[w].index)
          continue;
        found[w]++;
        rssi_seen[w] = word_log[p][k + 2][23:0];
        option = 1'b0;
        for (int o = 0; o < waiting_entries[w].rssi_option_count; o++)
          if (rssi_seen[w] == waiting_entries[w].rssi_options[o])
            option = 1'b1;
        if (head[13:0] != 14'd1 || word_log[p][k + 1][31:29] != 3'd2 || word_log[p][k + 2][31:29] != 3'd3 ||
            word_log[p][k + 1][23:0] != waiting_entries[w].rsrp_exact || !option)
          fail($sformatf("partition %0d PCI %0d SSB %0d after the waiting round: count %0d, RSRP %06h, RSSI %06h, model 1, %06h, %06h",
                         p, waiting_cells[w].pci, waiting_cells[w].index, head[13:0], word_log[p][k + 1][23:0],
                         rssi_seen[w], waiting_entries[w].rsrp_exact, waiting_entries[w].rssi));
      end
      if (found[w] != 1)
        fail($sformatf("partition %0d PCI %0d SSB %0d reported %0d times after the waiting round, expected once", p,
                       waiting_cells[w].pci, waiting_cells[w].index, found[w]));
    end
    if (found[0] == 1 && found[1] == 1 && rssi_seen[0] == rssi_seen[1])
      fail($sformatf("partition %0d: PCI %0d and %0d of the waiting round report one RSSI %06h", p,
                     waiting_cells[0].pci, waiting_cells[1].pci, rssi_seen[0]));
    $display("summary [%s]: partition %0d reported PCI %0d and %0d, the second from a group that waited for the capture",
             test_name, p, waiting_cells[0].pci, waiting_cells[1].pci);
  endfunction

  task automatic run_hypotheses();
    int slot_cycles;
    int closes_before [NUM_BANDS];
    load_case("hypotheses");
    pattern = PATTERN_MIN;
    for (int p = 0; p < NUM_BANDS; p++)
      band_l8[p] = 1'b1;
    round_index_map[0] = 4;
    round_index_map[1] = 5;
    reader_on = 1'b1;
    start_bands(64, 1'b1);

    // a burst window across the start of the first SSS symbol, so that the
    // burst and RSSI sums run together at the minimum spacing
    for (int p = 0; p < NUM_BANDS; p++) begin
      closes_before[p] = closes_seen[p];
      band_write(p, BURST_CTRL, {2'b00, 14'(pss_peak_position(4) + 140), 11'h0, 5'(BURST_LOG2)});
    end

    // An echo 4 samples after partition 1's cell, of odd NID1, is a second
    // member of its NID2 in the capture. It is weaker in the PSS symbol and
    // stronger from the PBCH symbol on, so that the cell's NID1 stays the
    // echo's best after the cell's cancellation. With that NID1 excluded the
    // echo falls below SSS_THRESHOLD and is discarded.
    echo_delay[1] = 4 * 16;
    echo_gain[1] = 0.6;
    echo_gain_late[1] = 1.5;
    for (int c = 0; c < case_cells; c++)
      if (cell_band[c] == 1 && cell_ssb[c] == 0)
        echo_split[1] = band_half_frame[1] + cell_timing[c] + 16 * (pss_peak_position(0) + 70);
    band_write(1, SSS_THRESHOLD, {8'h0, pfloat_of_real(ECHO_SSS_THRESHOLD)});
    waiting_round();
    echo_check(1, ECHO_SSS_THRESHOLD);
    echo_delay[1] = 0;
    echo_gain[1] = 1.0;
    echo_gain_late[1] = 1.0;
    echo_split[1] = MAX_SAMPLES;
    band_write(1, SSS_THRESHOLD, 32'h003F_E000);
    play_ssbs(8'h02);
    for (int p = 0; p < NUM_BANDS; p++) begin
      if (closes_seen[p] != closes_before[p] + 1)
        fail($sformatf("bench: partition %0d closed %0d bursts during the rounds, expected 1", p,
                       closes_seen[p] - closes_before[p]));
      loop_state_check(p);
      band_write(p, BURST_CTRL, {2'b00, 14'(BURST_OFFSET), 11'h0, 5'(BURST_LOG2)});
    end
    run_burst();
    drain_reports(2000);
    waiting_report_check();

    // burst power exact at the minimum spacing
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // no overrun with strobes 3 clocks apart, and no spacing error
    slot_check(1'b1, slot_cycles);
    $display("hypotheses: slot high-water mark %0d clocks at the minimum strobe spacing", slot_cycles);
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(band_address(p, STATUS), 32'h0, 32'h0000_FFFF, $sformatf("partition %0d spacing errors", p));

    // one strobe 2 clocks after the previous, counted and cleared
    force_gap = 2;
    wait_strobes(4);
    wait_cycles(50);
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(band_address(p, STATUS), 32'h1, 32'h0000_FFFF,
                 $sformatf("partition %0d spacing errors after a 2-clock strobe", p));
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_write(band_address(p, STATUS), 32'h0);
      reg_expect(band_address(p, STATUS), 32'h0, 32'h0000_FFFF, $sformatf("partition %0d STATUS after clear", p));
    end

    // 40 strobes one clock apart, each a spacing error
    force_repeat = 40;
    force_gap = 1;
    wait_strobes(48);
    wait_cycles(100);
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(band_address(p, STATUS), 32'd40, 32'h0000_FFFF,
                 $sformatf("partition %0d spacing errors after 40 strobes one clock apart", p));
    hold_bands();

    // the last round's cell on partition 0, kept through writes that miss DETECT_COUNT
    clear_strobe_check(0, DETECT_COUNT, 32'd1, 4'b0011, 4'b0001, "DETECT_COUNT");
    disable_bands();
  endtask

  // --------------------------------------------------------------------------
  // peak_window: strongest peak early in a window of 120 samples
  // --------------------------------------------------------------------------

  // The model's window on partition p keeps the runner-up of NID2 0 and
  // the strongest peak of another NID2, and no runner-up of NID2 2, so a
  // runner-up that ends the detection list too early drops a cell.
  function automatic void window_order_check(input int p, input int first_n);
    kept_peak_t kept[6];
    int         start;
    bit [5:0]   mask;
    window_peaks(p, first_n - 40, kept, start);
    foreach (kept[k])
      mask[k] = kept[k].valid;
    if (break_check == "order")
      mask[5] = 1'b1;
    $display("note [%s] model: partition %0d window from %0d keeps peaks %06b, NID2 2 runner-up down to NID2 0 strongest",
             test_name, p, start, mask);
    if (!mask[1] || mask[4:2] == 3'b000 || mask[5])
      fail($sformatf("bench: partition %0d window keeps peaks %06b, expected the NID2 0 runner-up ahead of another peak and no NID2 2 runner-up",
                     p, mask));
  endfunction

  // With L = 8 the case's SSB 0 is played at index 7. A lone strong cell
  // opens its own window of 120 samples, so it is decided at the latest slot.
  task automatic run_peak_window();
    logic [31:0]    data;
    round_cell_t    original;
    round_cell_t    mixed;
    expected_cell_t first_peak;
    expected_cell_t mixed_peak;
    int             from;
    load_case("peak_early");
    for (int p = 0; p < NUM_BANDS; p++)
      band_l8[p] = 1'b1;
    round_index_forced = 7;
    reader_on = 1'b1;
    start_bands(120, 1'b1);
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(band_address(p, PEAK_WINDOW), 32'd120, 32'hFFFF_FFFF, "PEAK_WINDOW");
      reg_expect(band_address(p, CTRL), 32'h3, 32'hFFFF_FFFF, "CTRL with ssb_l8");
    end

    // Partition 0 gets an echo of its cell 5 samples later and 3.5 dB
    // stronger. Both peaks of the NID2 are kept, the stronger leaves first
    // and takes the capture, and the earlier one is dropped and recorded.
    // The timer 2 samples early puts the earlier peak at a timer value with
    // bit 1 clear.
    echo_delay[0] = 80;
    echo_gain[0] = 1.5;
    band_write(0, SSB_TOLERANCE, 32'd8);
    round_timer_offset = -2;
    round_cells_from_case(8'h01);
    foreach (round_cells[k])
      if (round_cells[k].band == 0) begin
        original = round_cells[k];
        round_cells[k].timing += echo_delay[0];
      end

    // PCI 190 of the hypotheses case, 6 dB up and one sample after the
    // echo, joins the echo's capture. Its peak leaves right after the
    // dropped runner-up of NID2 0, which therefore must not close the group
    // as the window's last, and which it is 6 samples from, too far to
    // match the runner-up's fresh record.
    from = 1;
    load_mix("hypotheses", from, 0);
    mix_gain[0] = 2.0;
    mix_delay[0] = band_half_frame[0] + original.timing + echo_delay[0] + 16 - int'(mix_meta[6 + 4 * from]);
    for (int c = 0; c < int'(mix_meta[3]); c++)
      if (int'(mix_meta[20 + 8 * c]) == from && int'(mix_meta[22 + 8 * c]) == 0)
        mixed = '{0, int'(mix_meta[21 + 8 * c]), 0, 7, int'(mix_meta[25 + 8 * c]) + mix_delay[0],
                  int'(mix_meta[6 + 4 * from]), 0};
    round_cells.push_back(mixed);
    play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
    first_peak = detect_model[0].find_peak(original.pci, original.ssb, original.half_frame + round_line_base[0],
                                           original.timing, round_timer_phase[0], 1'b1, band_tolerance[0]);
    mixed_peak = detect_model[0].find_peak(mixed.pci, mixed.ssb, mixed.half_frame + round_line_base[0],
                                           mixed.timing, round_timer_phase[0], 1'b1, band_tolerance[0]);
    window_order_check(0, first_peak.peak_index);
    run_burst();

    reg_read(band_address(0, DROPS), data);
    if (data != 32'd1)
      fail($sformatf("partition 0: DROPS %08h with a weaker peak 5 samples ahead of the stronger, expected 1 capture drop",
                     data));
    reg_read(band_address(0, RECORDED), data);
    if (!data[31] || data[18:16] != 3'd7 || int'(data[13:0]) < first_peak.peak_timer - 1 ||
        int'(data[13:0]) > first_peak.peak_timer + 1)
      fail($sformatf("partition 0: RECORDED %08h, expected valid, SSB 7, timing %0d +-1 of the earlier, weaker peak",
                     data, first_peak.peak_timer));

    // the weak peak ahead of PCI 603 is no SSB and counts as a drop
    reg_read(band_address(2, DROPS), data);
    if (data[15:0] == 0 || data[31:16] != 0)
      fail($sformatf("partition 2: DROPS %08h, expected the non-SSB peak ahead of the strong cell as a capture drop and no table-full drop",
                     data));

    // The same samples again. The earlier peak now matches its record and
    // replaces the echo's group, which holds none, so PCI 264 is captured at
    // the earlier peak alone. The echo is dropped with its group, and PCI
    // 190, too far from the earlier peak to join, is dropped and renews the
    // echo's new record.
    reg_write(band_address(0, DROPS), 32'h0);
    round_cells_from_case(8'h01);
    play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
    run_burst();
    reg_read(band_address(0, DROPS), data);
    if (data != 32'd2)
      fail($sformatf("partition 0: DROPS %08h after the recorded peak replaced the echo's group, expected 2 capture drops",
                     data));
    reg_read(band_address(0, RECORDED), data);
    if (!data[31] || data[18:16] != 3'd7 || int'(data[13:0]) < mixed_peak.peak_timer - 1 ||
        int'(data[13:0]) > mixed_peak.peak_timer + 1)
      fail($sformatf("partition 0: RECORDED %08h, expected valid, SSB 7, timing %0d +-1 of PCI %0d", data,
                     mixed_peak.peak_timer, mixed.pci));
    mix_enable[0] = 1'b0;
    mix_delay[0] = 0;
    mix_gain[0] = 1.0;
    round_timer_offset = 0;
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // SSS segment sums beyond 16 bits, after a restart at FREQUENCY 0
    hold_bands();
    disable_bands();
    echo_delay[0] = 0;
    echo_gain[0] = 1.0;
    round_index_forced = -1;
    load_case("sss_edge");
    configure_bands(64);
    play_ssbs(8'h01);
    sss_edge_check();
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);
  endtask

  // --------------------------------------------------------------------------
  // SSS segment sums at the edge of 16 bits
  // --------------------------------------------------------------------------

  // The sss_edge case gives each band's cell (NID1 a) a second NID1 b whose
  // SSS has the opposite sign on all but one bin of one segment. Its tones
  // put the imaginary segment sums of a and b just beyond -32768 and +32767
  // at the scale of the stored bins, a's the larger, so a has the larger
  // exact metric. Held in 16 bits, a's sum keeps its square and b's loses
  // 65535, and a sign error in the search would hand the cell to b. The
  // second NID1 and the segment of each band are those of the generator.
  localparam int EDGE_SECOND  [NUM_BANDS] = '{301, 173, 215, 112};
  localparam int EDGE_SEGMENT [NUM_BANDS] = '{3, 5, 5, 5};
  localparam int EDGE_LIMIT = 32768 + 8;

  function automatic void sss_edge_check();
    expected_cell_t peak;
    real            y_re [128];
    real            y_im [128];
    real            first_re;
    real            first_im;
    real            second_re;
    real            second_im;
    int             b;
    foreach (round_cells[k]) begin
      b = round_cells[k].band;
      peak = detect_model[b].find_peak(round_cells[k].pci, round_cells[k].ssb,
                                       round_cells[k].half_frame + round_line_base[b], round_cells[k].timing,
                                       round_timer_phase[b], band_l8[b], band_tolerance[b]);
      detect_model[b].sss_transform(peak.peak_index + csm_detect_model_pkg::SSS_OFFSET, peak.hypothesis, y_re, y_im);
      detect_model[b].sss_segment(y_re, y_im, round_cells[k].pci / 3, round_cells[k].pci % 3, EDGE_SEGMENT[b],
                                  first_re, first_im);
      detect_model[b].sss_segment(y_re, y_im, EDGE_SECOND[b], round_cells[k].pci % 3, EDGE_SEGMENT[b], second_re,
                                  second_im);
      $display("note [%s] model: partition %0d segment %0d sums of Y / 16, NID1 %0d (%0.1f, %0.1f), NID1 %0d (%0.1f, %0.1f)",
               test_name, b, EDGE_SEGMENT[b], round_cells[k].pci / 3, first_re / 16.0, first_im / 16.0,
               EDGE_SECOND[b], second_re / 16.0, second_im / 16.0);
      if (peak.hypothesis != (csm_pkg::NUM_HYP - 1) / 2 || first_im / 16.0 > -real'(EDGE_LIMIT) ||
          second_im / 16.0 < real'(EDGE_LIMIT))
        fail($sformatf("bench: partition %0d edge cell at hypothesis %0d, imaginary sums %0.1f and %0.1f not beyond +-%0d",
                       b, peak.hypothesis, first_im / 16.0, second_im / 16.0, EDGE_LIMIT));
    end
  endfunction

  // --------------------------------------------------------------------------
  // queue_full: report queue full while all partitions drain
  // --------------------------------------------------------------------------

  // Bursts back to back: once a window has opened, BURST_CTRL moves the
  // offset to the timer value of the window's last decimated sample, so the
  // next window opens in the sample that closes this one, with no hold.
  task automatic chain_next(input bit more);
    wait (window_left[0] > 0 && window_left[0] < (1 << BURST_LOG2) - 64);
    if (!more)
      return;
    for (int p = 0; p < NUM_BANDS; p++) begin
      chained_offset[p] = (chained_offset[p] + (1 << (BURST_LOG2 - 4))) % HALF_FRAME;
      band_write(p, BURST_CTRL, {2'b00, 14'(chained_offset[p]), 11'h0, 5'(BURST_LOG2)});
    end
  endtask

  task automatic chained_bursts(input int count, inout int bursts);
    logic [31:0] level;
    int          earlier;
    for (int p = 0; p < NUM_BANDS; p++)
      chained_offset[p] = BURST_OFFSET;
    for (int n = 0; n < count; n++) begin
      earlier = closes_seen[0];
      if (n == 0) begin
        fork
          run_burst();
          chain_next(count > 1);
        join
      end else begin
        chain_next(n < count - 1);
        set_noise_db(36.0 + real'(bursts % 5));
        while (closes_seen[0] == earlier)
          wait_close();
        wait_cycles(CLOSE_DELAY + GAIN_LATENCY_MAX + 4);
      end
      bursts++;
      reg_read(RPT_LEVEL, level);
      if (int'(level[9:0]) != 4 * bursts && int'(level[9:0]) < 512)
        fail($sformatf("RPT_LEVEL %0d after %0d bursts, expected %0d", level[9:0], bursts, 4 * bursts));
    end
    for (int p = 0; p < NUM_BANDS; p++)
      band_write(p, BURST_CTRL, {2'b00, 14'(BURST_OFFSET), 11'h0, 5'(BURST_LOG2)});
  endtask

  // The crowd case on the collisions rasters, ahead of the pairs in the
  // same burst. Partitions 2 and 3 have four members in one capture, and
  // the one searched last arrives second, ahead of two stronger members of
  // other NID2s.
  task automatic crowd_round();
    expected_cell_t peaks[$];
    int             arrival;
    int             rank;
    int             weakest;
    load_case("crowd");
    apply_mirror();

    // Partitions 2 and 1, its mirror, detect at 8 for this round, as 3 and 0
    // do, since the weakest cell holds a tenth of the window energy.
    for (int p = 1; p <= 2; p++)
      band_pss_threshold[p] = 24'h428000;
    round_thresholds = 1'b1;
    play_ssbs(8'h01);
    round_thresholds = 1'b0;
    hold_bands();
    for (int p = 1; p <= 2; p++) begin
      band_pss_threshold[p] = PSS_THRESHOLD_SETTING;
      band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
    end
    release_bands();

    // arrival: NID2 ascending, stronger first; rank: PSS metric descending
    foreach (round_cells[k])
      if (round_cells[k].band == 3)
        peaks.push_back(detect_model[3].find_peak(round_cells[k].pci, round_cells[k].ssb,
                                                  round_cells[k].half_frame + round_line_base[3],
                                                  round_cells[k].timing, round_timer_phase[3], band_l8[3],
                                                  band_tolerance[3]));
    weakest = 0;
    foreach (peaks[k])
      if (peaks[k].peak_metric < peaks[weakest].peak_metric)
        weakest = k;
    arrival = 0;
    rank = 0;
    foreach (peaks[k]) begin
      if (peaks[k].pci % 3 < peaks[weakest].pci % 3 ||
          (peaks[k].pci % 3 == peaks[weakest].pci % 3 && peaks[k].peak_metric > peaks[weakest].peak_metric))
        arrival++;
      if (peaks[k].peak_metric > peaks[weakest].peak_metric)
        rank++;
    end
    if (break_check == "crowd")
      arrival = 3;
    if (peaks.size() != 4 || rank != 3 || arrival > 2)
      fail($sformatf("bench: partition 3 crowd capture of %0d members, the last searched arrives %0d of 4",
                     peaks.size(), arrival + 1));
    load_case("collisions");
    apply_mirror();
  endtask

  // The case's SSB 0, with the cells of the mixed band's SSB 0 on partition
  // p and its mirrors. PCI 260 of the hypotheses case joins the capture of
  // partition 2's pair of one NID2, so that after the crowd the pair's
  // weaker cell takes table slot 6.
  task automatic mixed_round(input int p);
    round_cells_from_case(8'h01);
    for (int c = 0; c < int'(mix_meta[3]); c++)
      if (int'(mix_meta[20 + 8 * c]) == p && int'(mix_meta[22 + 8 * c]) == 0)
        for (int b = 0; b < NUM_BANDS; b++)
          if (b == p || mirror_of[b] == p)
            round_cells.push_back('{b, int'(mix_meta[21 + 8 * c]), 0, round_index_map[0], int'(mix_meta[25 + 8 * c]),
                                    int'(mix_meta[6 + 4 * p]), 0});
    play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
  endtask

  // Partition 2 holds seven cells, and the seventh was detected twice.
  function automatic void crowd_check();
    int detections;
    detections = break_check == "crowd" ? 3 : 2;
    if (pending_entries[2].size() < 7 || pending_entries[2][6].count != detections)
      fail($sformatf("bench: partition 2 expects %0d cells in the burst, the seventh not detected twice",
                     pending_entries[2].size()));
  endfunction

  // RSSI sums that round up into the next exponent
  // After one detection of RSSI r1 = M1 x 2^(n-16), 2^(n-1) <= r1 < 2^n,
  // the second detection's RSSI r2 puts the exact sum half a unit below a
  // power of two, a tie that rounds up to it. With M1 odd,
  // r2 = 2^(n+1) - 2^(n-16) - r1 lies in the binade above r1; with M1 even,
  // r2 = 2^n - 2^(n-17) - r1 lies below it. The second round scales the
  // lines of the RSSI window by a gain found from the model, on the
  // partitions that do not mirror another, where the gain stays within
  // 0.5 and 1.5.
  localparam int CARRY_BANDS = 2;
  int            carry_band [CARRY_BANDS] = '{2, 3};
  logic [23:0]   carry_first [NUM_BANDS];
  int            carry_exponent [NUM_BANDS];

  function automatic logic [23:0] window_rssi(input int p, input int first_line, input real gain);
    longint unsigned total;
    int              i;
    int              q;
    line_gain[p] = gain;
    total = 0;
    for (int line = first_line; line < first_line + 2048; line++) begin
      case_sample(p, line, i, q);
      total += longint'(i * i + q * q);
    end
    return csm_model_pkg::pfloat_from_unsigned(128'(total), 11).value;
  endfunction

  task automatic rssi_carry_setup();
    int          p;
    int          first_line;
    logic [23:0] target;
    logic [23:0] seen;
    real         low;
    real         high;
    real         middle;
    real         power;
    real         first;
    for (int b = 0; b < CARRY_BANDS; b++) begin
      p = carry_band[b];
      carry_first[p] = pending_entries[p][pending_entries[p].size() - 1].rssi;
      first = pfloat_to_real(carry_first[p]);
      power = $pow(2.0, real'(int'(carry_first[p][22:16]) - 62));
      if (carry_first[p][0]) begin
        target = pfloat_of_real(2.0 * power - power / 65536.0 - first);
        carry_exponent[p] = int'(carry_first[p][22:16]) + 2;
      end else begin
        target = pfloat_of_real(power - power / 131072.0 - first);
        carry_exponent[p] = int'(carry_first[p][22:16]) + 1;
      end
      carry_exponent[p] = carry_exponent[p] + (break_check == "carry" ? 1 : 0);
      window_gain(p, 1.5);
      first_line = gain_first[p];
      low = 0.5;
      high = 1.5;
      for (int step = 0; step < 40; step++) begin
        middle = 0.5 * (low + high);
        seen = window_rssi(p, first_line, middle);
        if (csm_pkg::pfloat_greater(target, seen))
          low = middle;
        else
          high = middle;
      end
      seen = window_rssi(p, first_line, high);
      if (seen != target) begin
        carry_exponent[p] = -1;
        window_gain(p, 1.0);
      end
      note($sformatf("partition %0d: RSSI %06h, then %06h for %06h with gain %0.5f on lines %0d to %0d", p,
                     carry_first[p], seen, target, high, first_line, first_line + 2047));
    end
  endtask

  // the model's sum of the two detections carried into the next exponent
  function automatic void rssi_carry_check();
    int          p;
    int          carried;
    logic [23:0] total;
    carried = 0;
    for (int b = 0; b < CARRY_BANDS; b++) begin
      p = carry_band[b];
      total = pending_entries[p][pending_entries[p].size() - 1].rssi;
      if (carry_exponent[p] >= 0) begin
        carried++;
        if (total[15:0] != 16'h8000 || int'(total[22:16]) != carry_exponent[p] ||
            pending_entries[p][pending_entries[p].size() - 1].count != 2)
          fail($sformatf("bench: partition %0d RSSI sum %06h after %06h, expected a carry to exponent %0d", p,
                         total, carry_first[p], carry_exponent[p]));
      end
      window_gain(p, 1.0);
    end
    if (carried == 0)
      fail("bench: no partition with an RSSI sum that carries into the next exponent");
  endfunction

  // 4 summaries per burst, 24 words short of a full queue
  localparam int FILL_BURSTS  = 122;
  localparam int CROWD_BURSTS = 8;

  // Band 2's NCO word repeats every 1,024 strobes. At 352 strobes into that
  // period PCI 915, the crowd's member searched last, reads 0.032 dB below
  // the double-precision model with the design's specified roundings.
  localparam int NCO_PERIOD         = 1024;
  localparam int PHASE_STEP         = 16;
  localparam int CROWD_SECOND_PHASE = 352;

  task automatic run_queue_full();
    int          bursts;
    int          earlier;
    // Partitions 0 and 3 with the pair 10 dB apart that shares a capture,
    // 1 and 2 with the pair of one NID2. PCI 905 is a candidate at 8.
    load_case("collisions");
    mirror_of[0] = 3;
    mirror_of[1] = 2;
    apply_mirror();
    band_pss_threshold[0] = 24'h428000;
    band_pss_threshold[3] = 24'h428000;
    reader_on = 1'b0;
    start_bands(64, 1'b1);
    early_energy_check();

    // Summaries until the queue holds 488 words. The cell drain below fills
    // the rest, and every partition, with 19 to 22 words for the 4 credits
    // of its link, holds its drain. The timer crosses every SSB position
    // during the fill, and PSS_THRESHOLD 2^64 keeps noise from leaving a
    // drop record there for the rounds.
    bursts = 0;
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_NOISE;
      band_write(p, PSS_THRESHOLD, 32'h007F_8000);
    end
    release_bands();
    set_noise_db(36.0);
    chained_bursts(FILL_BURSTS - CROWD_BURSTS, bursts);
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++)
      band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
    release_bands();

    // The last summaries come from windows chained through the crowd round's
    // lead-in. The last of them closes about 100 decimated samples before
    // the crowd's first cell can reach its table.
    // The crowd round starts 752 strobes into the NCO period from the enable.
    round_index_map[0] = 1;
    round_chain = 1'b1;
    hold_period = NCO_PERIOD;
    hold_phase = 752;
    fork
      crowd_round();
      begin
        for (int n = 0; n < CROWD_BURSTS; n++) begin
          earlier = closes_seen[0];
          chain_next(n < CROWD_BURSTS - 1);
          wait (closes_seen[0] != earlier);
        end
        round_chain = 1'b0;
        for (int p = 0; p < NUM_BANDS; p++)
          band_write(p, BURST_CTRL, {2'b00, 14'(BURST_OFFSET), 11'h0, 5'(BURST_LOG2)});
        bursts += CROWD_BURSTS;
      end
    join
    reg_expect(RPT_LEVEL, 32'(4 * bursts), 32'h0000_03FF, "RPT_LEVEL after the summaries");

    // Cells drained into the full queue: the partitions stall on credits.
    // Two rounds make every sum one of two detections. The timer 2 samples
    // early puts the peaks ahead of their SSB position and gives the
    // capture's earliest timing 1232 (bit 1 clear) against its member 1 later.
    // The crowd's captures of four come first in the same burst. The RSSI
    // of partition 2's second round then makes its sums carry.
    load_mix("hypotheses", 2, 2);
    round_timer_offset = -2;
    mixed_round(2);
    rssi_carry_setup();
    mixed_round(2);
    rssi_carry_check();
    crowd_check();
    mix_enable[2] = 1'b0;
    run_burst();
    wait_cycles(1000);
    reg_expect(RPT_LEVEL, 32'd512, 32'h0000_03FF, "RPT_LEVEL with the queue held full");
    reg_expect(IRQ_STATUS, 32'h1, 32'h0000_0001, "IRQ_STATUS queue level bit");
    $display("queue_full: %0d bursts before the cells, then the queue at 512", bursts);

    // everything comes out once and in order
    held_after = report_words_total + 512;
    drain_reports(4000);
    for (int p = 0; p < NUM_BANDS; p++) begin
      $display("queue_full: partition %0d, %0d words behind the full queue, %0d places for them in the chain", p,
               words_held[p], chain_places(p));
      if (words_held[p] <= chain_places(p))
        fail($sformatf("partition %0d: %0d words behind the full queue fit in the chain, so no drain was held",
                       p, words_held[p]));
    end
    reg_expect(RPT_LEVEL, 32'd0, 32'h0000_03FF, "RPT_LEVEL after draining");
    reg_expect(RPT_DATA, 32'd0, 32'hFFFF_FFFF, "RPT_DATA of the empty queue");

    // The crowd round again after the fill, at the NCO phase where PCI 915
    // is furthest from the double-precision model. Its SSB index 3 keeps
    // every SSB position out of the noise that follows while the captures
    // are searched.
    round_index_map[0] = 3;
    hold_period = NCO_PERIOD;
    hold_phase = CROWD_SECOND_PHASE;
    crowd_round();
    run_burst();
    drain_reports(2000);
    reg_expect(RPT_LEVEL, 32'd0, 32'h0000_03FF, "RPT_LEVEL after the second crowd round");
  endtask

  // --------------------------------------------------------------------------
  // loop_params: shadow writes, commits, presets and limits
  // --------------------------------------------------------------------------

  task automatic shadow_writes_near_close(input int strobes_before);
    fork
      run_burst();
      begin
        wait (window_left[0] > 0 && window_left[0] <= strobes_before);
        for (int p = 0; p < NUM_BANDS; p++) begin
          case (p)
            0: slice_write(p, TARGET, {8'h0, pfloat_of_real(8192.0 + real'(strobes_before))});
            1: slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(1.0 / 2048.0)});
            2: slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(0.5)});
            default: slice_write(p, PRESET, {8'h0, pfloat_of_real(3.5)});
          endcase
        end
      end
    join
  endtask

  task automatic run_loop_params();
    int          slot_cycles;
    logic [31:0] data;
    logic [31:0] old_target;
    bit          applied_now;
    load_case("workload");
    pattern = PATTERN_RANDOM;
    reader_on = 1'b1;
    start_bands(64, 1'b0);
    for (int p = 0; p < NUM_BANDS; p++)
      source[p] = SOURCE_NOISE;
    set_noise_db(36.0);

    // loop disabled: no gain words
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, "GAIN with the loop disabled");
      reg_expect(slice_address(p, LOOP_CTRL), 32'h0, 32'hFFFF_FFFF, "LOOP_CTRL at reset");
    end

    // enable without preset: the first update starts from zero
    for (int p = 0; p < NUM_BANDS; p++)
      loop_configure(p, LOOP_TARGET, LOOP_STEP, LOOP_GAIN_LOW, LOOP_GAIN_HIGH, 2.0, 1'b1, 1'b0);
    for (int p = 0; p < NUM_BANDS; p++)
      reg_expect(slice_address(p, LOOP_CTRL), 32'h101, 32'hFFFF_FFFF, "LOOP_CTRL with a commit pending");
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(slice_address(p, LOOP_CTRL), 32'h001, 32'hFFFF_FFFF, "LOOP_CTRL after the commit");
      loop_state_check(p);
    end

    // a shadow write in mid-burst changes nothing active
    fork
      run_burst();
      begin
        wait (window_left[0] > 0 && window_left[0] < 600);
        for (int p = 0; p < NUM_BANDS; p++)
          slice_write(p, TARGET, {8'h0, pfloat_of_real(2.0 * LOOP_TARGET)});
      end
    join
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(slice_address(p, TARGET), {8'h0, pfloat_of_real(2.0 * LOOP_TARGET)}, 32'hFFFF_FFFF,
                 "TARGET shadow");
      loop_state_check(p);
    end

    // shadow writes around the clock of the update
    shadow_writes_near_close(3);
    shadow_writes_near_close(9);
    shadow_writes_near_close(16);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // preset with commit
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, PRESET, {8'h0, pfloat_of_real(2.0)});
      slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(LOOP_GAIN_HIGH)});
      slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(LOOP_STEP)});
      slice_write(p, LOOP_CTRL, 32'h103);
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // commit racing the open: applied at this open or the next, as one set
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, TARGET, {8'h0, pfloat_of_real(LOOP_TARGET / 2.0)});
      slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(LOOP_STEP * 2.0)});
      commit_deferred[p] = 1'b1;
    end
    fork
      run_burst();
      begin
        wait (hold_request);
        wait (!hold_request);
        for (int p = 0; p < NUM_BANDS; p++)
          slice_write(p, LOOP_CTRL, 32'h101);
        wait (window_left[3] > 0 && window_left[3] < 900);
        for (int p = 0; p < NUM_BANDS; p++) begin
          reg_read(slice_address(p, LOOP_CTRL), data);
          applied_now = (data[8] == 1'b0);
          reg_read(slice_address(p, ACTIVE_TARGET), old_target);
          commit_deferred[p] = 1'b0;
          if (applied_now) begin
            loop[p].burst_open();
            if (old_target[23:0] != loop[p].shadow_target)
              fail($sformatf("slice %0d: commit applied but ACTIVE_TARGET %06h, expected %06h", p,
                             old_target[23:0], loop[p].shadow_target));
          end else if (old_target[23:0] != loop[p].target) begin
            fail($sformatf("slice %0d: commit pending but ACTIVE_TARGET changed to %06h", p, old_target[23:0]));
          end
          note($sformatf("slice %0d: commit near the open applied %s", p, applied_now ? "at it" : "at the next"));
        end
      end
    join
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // Gmin above Gmax: Gmin wins
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, GAIN_MIN, {8'h0, pfloat_of_real(1.5)});
      slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(0.5)});
      slice_write(p, LOOP_CTRL, 32'h101);
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      loop_state_check(p);
      slice_write(p, LOOP_STATUS, 32'h0000_000F);
      loop[p].clear_status(4'hF);
      reg_expect(slice_address(p, LOOP_STATUS), 32'h0, 32'h0000_000F, "LOOP_STATUS after W1C");
    end

    // a gain of 16 or more gives the saturated word 0xFFFF
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, GAIN_MIN, {8'h0, pfloat_of_real(LOOP_GAIN_LOW)});
      slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(20.0)});
      slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(1.0 / 1048576.0)});
      slice_write(p, PRESET, {8'h0, pfloat_of_real(18.0)});
      slice_write(p, LOOP_CTRL, 32'h103);
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      loop_state_check(p);
      if (last_gain_word[p] != 16'hFFFF)
        fail($sformatf("gain%0d_word %04h with G above 16, expected FFFF", p, last_gain_word[p]));
    end

    // disable, then enable again from zero
    for (int p = 0; p < NUM_BANDS; p++)
      slice_write(p, LOOP_CTRL, 32'h100);
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, "GAIN after disable");
      if (last_gain_word[p] != 16'h0)
        fail($sformatf("gain%0d_word %04h with the loop disabled", p, last_gain_word[p]));
    end
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, GAIN_MIN, {8'h0, pfloat_of_real(LOOP_GAIN_LOW)});
      slice_write(p, GAIN_MAX, {8'h0, pfloat_of_real(LOOP_GAIN_HIGH)});
      slice_write(p, LOOP_CTRL, 32'h101);
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // A clamp to a limit with M = 0 writes G as all 24 bits 0, at Gmax on
    // carriers 0 and 2 and at Gmin on carriers 1 and 3.
    for (int p = 0; p < NUM_BANDS; p++) begin
      slice_write(p, TARGET, {8'h0, pfloat_of_real(p % 2 == 0 ? 1.0e9 : -1.0e9)});
      slice_write(p, LOOP_GAIN, {8'h0, pfloat_of_real(1.0)});
      slice_write(p, GAIN_MIN, p % 2 == 0 ? 32'h00FF_FFFF : 32'h00D5_0000);
      slice_write(p, GAIN_MAX, p % 2 == 0 ? 32'h0061_0000 : 32'h007F_FFFF);
      slice_write(p, PRESET, {8'h0, pfloat_of_real(1.0)});
      slice_write(p, LOOP_CTRL, 32'h103);
      fixed_i[p] = 1000;
      fixed_q[p] = 0;
      source[p] = SOURCE_FIXED;
    end
    run_burst();
    for (int p = 0; p < NUM_BANDS; p++) begin
      source[p] = SOURCE_NOISE;
      loop_state_check(p);
      reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, $sformatf("slice %0d GAIN clamped to a zero limit", p));
      reg_expect(state_address(64 * p), 32'h0, 32'hFFFF_FFFF,
                 $sformatf("loop state %0d word 0 clamped to a zero limit", p));
    end
    slot_check(1'b0, slot_cycles);
  endtask

  // --------------------------------------------------------------------------
  // registers: map, reset values, access types, byte strobes, errors
  // --------------------------------------------------------------------------

  task automatic rw_check(input logic [11:0] address, input logic [31:0] mask, input string what);
    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A3C_96E1};
    for (int k = 0; k < 3; k++) begin
      reg_write(address, patterns[k]);
      reg_expect(address, patterns[k] & mask, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic strobe_check(input logic [11:0] address, input logic [31:0] mask, input string what);
    logic [31:0] expected;
    reg_write(address, 32'hA1B2_C3D4);
    expected = 32'hA1B2_C3D4;
    for (int b = 0; b < 4; b++) begin
      reg_write_strobe(address, 32'h5E5E_5E5E, 4'(1 << b));
      expected = merge_strobe(expected, 32'h5E5E_5E5E, 4'(1 << b));
      reg_expect(address, expected & mask, 32'hFFFF_FFFF, $sformatf("%s after a write of byte %0d", what, b));
    end
    reg_write_strobe(address, 32'h0102_0304, 4'b1010);
    expected = merge_strobe(expected, 32'h0102_0304, 4'b1010);
    reg_expect(address, expected & mask, 32'hFFFF_FFFF, $sformatf("%s after a write of bytes 3 and 1", what));
    reg_write_strobe(address, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(address, expected & mask, 32'hFFFF_FFFF, $sformatf("%s after a write with no strobe", what));
  endtask

  // A WC field keeps its value through writes that strobe none of its
  // bytes, and a write that strobes one of them clears it.
  task automatic clear_strobe_check(input int p, input logic [7:0] offset, input logic [31:0] value,
                                    input logic [3:0] field_bytes, input logic [3:0] clear_strobe,
                                    input string what);
    logic [3:0]  misses[5] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000};
    logic [31:0] field_mask;
    for (int b = 0; b < 4; b++)
      field_mask[8*b +: 8] = {8{field_bytes[b]}};
    foreach (misses[k]) begin
      if ((misses[k] & field_bytes) != 4'b0000)
        continue;
      reg_write_strobe(band_address(p, offset), 32'hFFFF_FFFF, misses[k]);
      reg_expect(band_address(p, offset), value, 32'hFFFF_FFFF,
                 $sformatf("partition %0d %s after a write with PSTRB %04b", p, what, misses[k]));
    end
    reg_write_strobe(band_address(p, offset), 32'h0, clear_strobe);
    reg_expect(band_address(p, offset), value & ~field_mask, 32'hFFFF_FFFF,
               $sformatf("partition %0d %s after a clearing write with PSTRB %04b", p, what, clear_strobe));
  endtask

  // --------------------------------------------------------------------------
  // PSS threshold at the edge of the strongest correlation
  // --------------------------------------------------------------------------

  // Positive normalized pfloat codes in order of value: index E x 32768 + M - 0x8000.
  function automatic logic [23:0] threshold_code(input int index);
    return {1'b0, 7'(index / 32768), 16'(32'h8000 + index % 32768)};
  endfunction

  function automatic bit pss_passes(input logic [23:0] metric, input logic [23:0] energy, input int index);
    logic [23:0] limit;
    limit = csm_model_pkg::pfloat_maf(threshold_code(index), energy, 24'h0).value;
    return csm_pkg::pfloat_greater(metric, limit);
  endfunction

  // index of the largest PSS_THRESHOLD at which one correlation is a candidate
  function automatic int pss_edge_index(input int p, input int n, input int nid2, input int hypothesis);
    logic [23:0] metric;
    logic [23:0] energy;
    int          low;
    int          high;
    int          middle;
    metric = csm_model_pkg::pfloat_from_unsigned(128'(detect_model[p].correlation_power(n, nid2, hypothesis)), 0).value;
    energy = detect_model[p].window_energy_pfloat(n);
    low = 0;
    high = 128 * 32768 - 1;
    if (!pss_passes(metric, energy, low))
      return -1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (pss_passes(metric, energy, middle))
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  // The case's SSB 0 is played twice after a restart, with its peak off
  // every SSB position, so that a candidate ends as a capture drop. At the
  // largest threshold that the model's strongest correlation passes there
  // must be a drop, and one code higher there must be none. The correlator
  // sums, the exact square, the window energy and the rounded product with
  // the threshold are all judged at one rounding step.
  task automatic pss_edge_check();
    int          lead;
    logic [31:0] data;
    int          start_line;
    int          end_line;
    int          edge_index [NUM_BANDS];
    int          index;
    int          i;
    int          q;
    real         ratio;
    real         best;

    lead = round_lead();
    start_line = round_start_line(0, lead);
    end_line = start_line + 16 * (lead + 136 + 16);

    // the model alone first, from the same restart the partitions will make
    hold_bands();
    disable_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      detect_model[p].restart(32'(band_frequency[p]));
      for (int line = start_line; line < end_line; line++) begin
        case_sample(p, line, i, q);
        void'(detect_model[p].push(12'(i), 12'(q)));
      end
      edge_index[p] = -1;
      best = 0.0;
      for (int n = 128; n <= detect_model[p].decimated_count(); n++)
        for (int u = 0; u < 3; u++)
          for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
            ratio = real'(detect_model[p].correlation_power(n, u, h)) /
                    (real'(detect_model[p].window_energy(n)) + 1.0);
            if (ratio < 0.999 * best)
              continue;
            if (ratio > best)
              best = ratio;
            index = pss_edge_index(p, n, u, h);
            if (index > edge_index[p])
              edge_index[p] = index;
          end
      note($sformatf("partition %0d: PSS edge threshold %06h, best ratio %0.2f", p, threshold_code(edge_index[p]), best));
      if (edge_index[p] < 0 || best < 32.0)
        fail($sformatf("bench: partition %0d has no PSS peak in the case lines for the edge check", p));
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < NUM_BANDS; p++) begin
        if (break_check == "edge")
          edge_index[p]++;
        band_write(p, PSS_THRESHOLD, {8'h0, threshold_code(edge_index[p] + pass)});
        band_write(p, PEAK_WINDOW, 32'd1);
        band_write(p, TIMER_PHASE, 32'd8000);
        reg_write(band_address(p, DROPS), 32'h0);
        source[p] = SOURCE_CASE;
        source_index[p] = start_line;
      end
      enable_bands();
      release_bands();
      while (source_index[0] < end_line)
        wait_cycles(100);
      hold_bands();
      for (int p = 0; p < NUM_BANDS; p++) begin
        reg_read(band_address(p, DROPS), data);
        if (data[31:16] != 16'h0 || (pass == 0 && data[15:0] == 16'h0) || (pass == 1 && data[15:0] != 16'h0))
          fail($sformatf("partition %0d DROPS %08h at PSS_THRESHOLD %06h, %s", p, data,
                         threshold_code(edge_index[p] + pass),
                         pass == 0 ? "the largest that the strongest correlation passes: expected a drop"
                                   : "one code above the edge: expected no candidate"));
      end
      disable_bands();
    end
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
      band_write(p, PEAK_WINDOW, 32'd64);
    end
    release_bands();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] id_value;
    int          timeout;
    int          slot_cycles;

    id_value = 32'h4C43_0100 | (32'(csm_pkg::NUM_HYP) << 4) | 32'h4;
    // NID2 0 in partitions 0 to 2 for the PSS edge check
    load_case("workload");
    mirror_of[1] = 0;
    apply_mirror();

    // reset values
    reg_expect(ID, id_value, 32'hFFFF_FFFF, "ID");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
    reg_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    reg_expect(RPT_LEVEL, 32'h0, 32'hFFFF_FFFF, "RPT_LEVEL reset");
    reg_expect(RPT_DATA, 32'h0, 32'hFFFF_FFFF, "RPT_DATA of the empty queue");
    reg_expect(RPT_THRESHOLD, 32'h1, 32'hFFFF_FFFF, "RPT_THRESHOLD reset");
    reg_expect(SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset");
    if (irq !== 1'b0)
      fail($sformatf("irq %b after reset", irq));
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect(slice_address(p, LOOP_CTRL), 32'h0, 32'hFFFF_FFFF, "LOOP_CTRL reset");
      reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, "GAIN reset");
      reg_expect(slice_address(p, LOOP_STATUS), 32'h0, 32'hFFFF_FFFF, "LOOP_STATUS reset");
      reg_expect(slice_address(p, LOOP_WINDOW), 32'd14, 32'hFFFF_FFFF, "LOOP_WINDOW reset");
      reg_expect(slice_address(p, TARGET), 32'h0, 32'hFFFF_FFFF, "TARGET reset");
      reg_expect(slice_address(p, LOOP_GAIN), 32'h0, 32'hFFFF_FFFF, "LOOP_GAIN reset");
      reg_expect(slice_address(p, GAIN_MIN), 32'h0, 32'hFFFF_FFFF, "GAIN_MIN reset");
      reg_expect(slice_address(p, GAIN_MAX), 32'h0, 32'hFFFF_FFFF, "GAIN_MAX reset");
      reg_expect(slice_address(p, PRESET), 32'h0, 32'hFFFF_FFFF, "PRESET reset");
      reg_expect(slice_address(p, ACTIVE_TARGET), 32'h0, 32'hFFFF_FFFF, "ACTIVE_TARGET reset");
      reg_expect(slice_address(p, ACTIVE_LOOP_GAIN), 32'h0, 32'hFFFF_FFFF, "ACTIVE_LOOP_GAIN reset");
      reg_expect(slice_address(p, ACTIVE_GAIN_MIN), 32'h0, 32'hFFFF_FFFF, "ACTIVE_GAIN_MIN reset");
      reg_expect(slice_address(p, ACTIVE_GAIN_MAX), 32'h0, 32'hFFFF_FFFF, "ACTIVE_GAIN_MAX reset");
      reg_expect(band_address(p, CTRL), 32'h0, 32'hFFFF_FFFF, "CTRL reset");
      reg_expect(band_address(p, FREQUENCY), 32'h0, 32'hFFFF_FFFF, "FREQUENCY reset");
      reg_expect(band_address(p, PSS_THRESHOLD), 32'h0043_8000, 32'hFFFF_FFFF, "PSS_THRESHOLD reset");
      reg_expect(band_address(p, PEAK_WINDOW), 32'd64, 32'hFFFF_FFFF, "PEAK_WINDOW reset");
      reg_expect(band_address(p, BURST_CTRL), 32'h0000_000E, 32'hFFFF_FFFF, "BURST_CTRL reset");
      reg_expect(band_address(p, SSS_THRESHOLD), 32'h003F_E000, 32'hFFFF_FFFF, "SSS_THRESHOLD reset");
      reg_expect(band_address(p, SSB_TOLERANCE), 32'd4, 32'hFFFF_FFFF, "SSB_TOLERANCE reset");
      reg_expect(band_address(p, TIMER_PHASE), 32'h0, 32'hFFFF_FFFF, "TIMER_PHASE reset");
      reg_expect(band_address(p, STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS reset");
      reg_expect(band_address(p, SLOT_HWM), 32'h0, 32'hFFFF_FFFF, "SLOT_HWM reset");
      reg_expect(band_address(p, DROPS), 32'h0, 32'hFFFF_FFFF, "DROPS reset");
      reg_expect(band_address(p, WINDOW_ENERGY), 32'h0, 32'hFFFF_FFFF, "WINDOW_ENERGY reset");
      reg_expect(band_address(p, RECORDED), 32'h0, 32'hFFFF_FFFF, "RECORDED reset");
      reg_expect(band_address(p, DETECT_COUNT), 32'h0, 32'hFFFF_FFFF, "DETECT_COUNT reset");
    end

    // read-write registers
    rw_check(SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    rw_check(RPT_THRESHOLD, 32'h0000_03FF, "RPT_THRESHOLD");
    rw_check(IRQ_ENABLE, 32'h0000_0FF1, "IRQ_ENABLE");
    for (int p = 0; p < NUM_BANDS; p++) begin
      rw_check(slice_address(p, TARGET), 32'h00FF_FFFF, "TARGET");
      rw_check(slice_address(p, LOOP_GAIN), 32'h00FF_FFFF, "LOOP_GAIN");
      rw_check(slice_address(p, GAIN_MIN), 32'h00FF_FFFF, "GAIN_MIN");
      rw_check(slice_address(p, GAIN_MAX), 32'h00FF_FFFF, "GAIN_MAX");
      rw_check(slice_address(p, PRESET), 32'h00FF_FFFF, "PRESET");
      for (int k = 0; k < 32; k += 3) begin
        reg_write(slice_address(p, LOOP_WINDOW), 32'hFFFF_FFE0 | 32'(k));
        reg_expect(slice_address(p, LOOP_WINDOW), 32'(window_held(k)), 32'hFFFF_FFFF,
                   $sformatf("LOOP_WINDOW after a write of %0d", k));
      end
      reg_write(slice_address(p, LOOP_CTRL), 32'h0000_0003);
      reg_expect(slice_address(p, LOOP_CTRL), 32'h0000_0003, 32'hFFFF_FFFF, "LOOP_CTRL");
      reg_write(slice_address(p, LOOP_CTRL), 32'h0000_0000);
      reg_expect(slice_address(p, LOOP_CTRL), 32'h0000_0000, 32'hFFFF_FFFF, "LOOP_CTRL");
      rw_check(band_address(p, FREQUENCY), 32'hFFFF_FFFF, "FREQUENCY");
      rw_check(band_address(p, PSS_THRESHOLD), 32'h00FF_FFFF, "PSS_THRESHOLD");
      for (int w = 0; w < 128; w += (w < 4 || w > 116) ? 1 : 37) begin
        reg_write(band_address(p, PEAK_WINDOW), 32'hFFFF_FF80 | 32'(w));
        reg_expect(band_address(p, PEAK_WINDOW), w == 0 ? 32'd1 : (w > 120 ? 32'd120 : 32'(w)), 32'hFFFF_FFFF,
                   $sformatf("PEAK_WINDOW after a write of %0d", w));
      end
      rw_check(band_address(p, SSS_THRESHOLD), 32'h00FF_FFFF, "SSS_THRESHOLD");
      rw_check(band_address(p, SSB_TOLERANCE), 32'h0000_00FF, "SSB_TOLERANCE");
      for (int k = 0; k < 32; k += 3) begin
        reg_write(band_address(p, BURST_CTRL), 32'hFFFF_FFE0 | 32'(k));
        reg_expect(band_address(p, BURST_CTRL), 32'h3FFF_0000 | 32'(window_held(k)), 32'hFFFF_FFFF,
                   $sformatf("BURST_CTRL after a write of k = %0d", k));
      end
      reg_write(band_address(p, BURST_CTRL), 32'h0000_000A);
      reg_expect(band_address(p, BURST_CTRL), 32'h0000_000A, 32'hFFFF_FFFF, "BURST_CTRL");
      reg_write(band_address(p, CTRL), 32'h0000_0002);
      reg_expect(band_address(p, CTRL), 32'h0000_0002, 32'hFFFF_FFFF, "CTRL");
      reg_write(band_address(p, CTRL), 32'h0000_0000);
    end

    // byte strobes on core, slice and partition registers
    strobe_check(SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    for (int p = 0; p < NUM_BANDS; p++) begin
      strobe_check(slice_address(p, TARGET), 32'h00FF_FFFF, $sformatf("slice %0d TARGET", p));
      strobe_check(band_address(p, FREQUENCY), 32'hFFFF_FFFF, $sformatf("partition %0d FREQUENCY", p));
      strobe_check(band_address(p, PSS_THRESHOLD), 32'h00FF_FFFF, $sformatf("partition %0d PSS_THRESHOLD", p));
    end

    // byte strobes on the fields that hold a value when written
    for (int p = 0; p < NUM_BANDS; p++) begin
      strobe_check(band_address(p, SSS_THRESHOLD), 32'h00FF_FFFF, $sformatf("partition %0d SSS_THRESHOLD", p));
      reg_write(band_address(p, BURST_CTRL), 32'h0123_000C);
      reg_write_strobe(band_address(p, BURST_CTRL), 32'hFFAB_FF1F, 4'b0100);
      reg_expect(band_address(p, BURST_CTRL), 32'h01AB_000C, 32'hFFFF_FFFF, "BURST_CTRL after a write of byte 2");
      reg_write_strobe(band_address(p, BURST_CTRL), 32'h1FFF_FFFF, 4'b1000);
      reg_expect(band_address(p, BURST_CTRL), 32'h1FAB_000C, 32'hFFFF_FFFF, "BURST_CTRL after a write of byte 3");
      reg_write_strobe(band_address(p, BURST_CTRL), 32'hFFFF_FF0F, 4'b0011);
      reg_expect(band_address(p, BURST_CTRL), 32'h1FAB_000F, 32'hFFFF_FFFF, "BURST_CTRL after a write of bytes 1 and 0");
      reg_write(band_address(p, BURST_CTRL), 32'h0000_000E);
      reg_write(band_address(p, SSS_THRESHOLD), 32'h003F_E000);
    end

    // read-only registers refuse writes and keep their value
    reg_expect_error(1'b1, ID, "write to ID");
    reg_expect_error(1'b1, RPT_LEVEL, "write to RPT_LEVEL");
    reg_expect_error(1'b1, RPT_DATA, "write to RPT_DATA");
    reg_expect(ID, id_value, 32'hFFFF_FFFF, "ID after a refused write");
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_expect_error(1'b1, slice_address(p, GAIN), "write to GAIN");
      reg_expect_error(1'b1, slice_address(p, ACTIVE_TARGET), "write to ACTIVE_TARGET");
      reg_expect_error(1'b1, slice_address(p, ACTIVE_LOOP_GAIN), "write to ACTIVE_LOOP_GAIN");
      reg_expect_error(1'b1, slice_address(p, ACTIVE_GAIN_MIN), "write to ACTIVE_GAIN_MIN");
      reg_expect_error(1'b1, slice_address(p, ACTIVE_GAIN_MAX), "write to ACTIVE_GAIN_MAX");
      reg_expect_error(1'b1, band_address(p, WINDOW_ENERGY), "write to WINDOW_ENERGY");
      reg_expect_error(1'b1, band_address(p, RECORDED), "write to RECORDED");
      reg_expect(slice_address(p, GAIN), 32'h0, 32'hFFFF_FFFF, "GAIN after a refused write");
    end
    reg_expect_error(1'b1, state_address(0), "write to the loop-state window");
    reg_expect_error(1'b1, state_address(255), "write to the loop-state window");

    // unmapped addresses
    for (int k = 0; k < 2; k++) begin
      reg_expect_error(k[0], 12'h01C, "core offset 0x1C");
      reg_expect_error(k[0], 12'h0FC, "core offset 0xFC");
      reg_expect_error(k[0], 12'h200, "0x200");
      reg_expect_error(k[0], 12'h3FC, "0x3FC");
      reg_expect_error(k[0], 12'hC00, "0xC00");
      reg_expect_error(k[0], 12'hFFC, "0xFFC");
      for (int p = 0; p < NUM_BANDS; p++) begin
        reg_expect_error(k[0], slice_address(p, 8'h34), "slice offset 0x34");
        reg_expect_error(k[0], slice_address(p, 8'h3C), "slice offset 0x3C");
        reg_expect_error(k[0], band_address(p, 8'h38), "partition offset 0x38");
        reg_expect_error(k[0], band_address(p, 8'hFC), "partition offset 0xFC");
      end
    end

    // traffic: burst closes, queue level, interrupts and write-to-clear
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_write(slice_address(p, LOOP_WINDOW), 32'd14);
      reg_write(slice_address(p, TARGET), 32'h0);
      reg_write(slice_address(p, LOOP_GAIN), 32'h0);
      reg_write(slice_address(p, GAIN_MIN), 32'h0);
      reg_write(slice_address(p, GAIN_MAX), 32'h0);
      reg_write(slice_address(p, PRESET), 32'h0);
    end
    reg_write(RPT_THRESHOLD, 32'd4);
    reg_write(IRQ_ENABLE, 32'h0000_0100);
    for (int p = 0; p < NUM_BANDS; p++)
      source[p] = SOURCE_NOISE;
    set_noise_db(36.0);
    start_bands(64, 1'b1);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_configure(p, LOOP_TARGET, LOOP_STEP, LOOP_GAIN_LOW, 0.75, 1.0, 1'b1, 1'b1);
    run_burst();
    run_burst();
    wait_cycles(400);
    for (int p = 0; p < NUM_BANDS; p++)
      if (!saturation[p] || !loop[p].clamp_max_flag)
        fail($sformatf("bench: carrier %0d never clamped at its maximum", p));
    reg_expect(IRQ_STATUS, 32'h0000_0FF1, 32'h0000_0FF1, "IRQ_STATUS after two clamped closes");
    reg_expect(RPT_LEVEL, 32'd8, 32'hFFFF_FFFF, "RPT_LEVEL after two closes");
    timeout = 0;
    while (irq !== 1'b1 && timeout < 20) begin
      @(posedge pclk);
      timeout++;
    end
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS bit 8 set and enabled");
    reg_write(IRQ_STATUS, 32'h0000_0100);
    reg_expect(IRQ_STATUS, 32'h0000_0EF1, 32'h0000_0FF1, "IRQ_STATUS after clearing bit 8");
    repeat (6)
      @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after the enabled status bit was cleared");
    reg_write(IRQ_ENABLE, 32'h0000_0001);
    repeat (6)
      @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low with the queue level above RPT_THRESHOLD and enabled");
    reg_write(IRQ_STATUS, 32'h0000_0001);
    reg_expect(IRQ_STATUS, 32'h0000_0001, 32'h0000_0001, "queue level bit re-asserts while true");
    reg_write(RPT_THRESHOLD, 32'd9);
    reg_expect(IRQ_STATUS, 32'h0000_0000, 32'h0000_0001, "queue level bit below RPT_THRESHOLD");

    // saturation bits: each one alone, then cleared while LOOP_STATUS still holds the clamp
    reg_write(IRQ_ENABLE, 32'h0000_0020);
    reg_write(IRQ_STATUS, 32'h0000_0010);
    saturation[0] = 1'b0;
    reg_expect(IRQ_STATUS, 32'h0000_0EE0, 32'h0000_0FF1, "IRQ_STATUS after clearing bit 4");
    repeat (6)
      @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS bit 5 set and enabled");
    reg_write(IRQ_STATUS, 32'h0000_0EE0);
    for (int p = 0; p < NUM_BANDS; p++)
      saturation[p] = 1'b0;
    reg_expect(IRQ_STATUS, 32'h0000_0000, 32'h0000_0FF1, "IRQ_STATUS after clearing all");
    repeat (6)
      @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS bit 5 was cleared");
    reg_write(IRQ_ENABLE, 32'h0);
    for (int p = 0; p < NUM_BANDS; p++)
      loop_state_check(p);

    // the next clamped update sets the bit again; LOOP_STATUS clears on its own
    run_burst();
    wait_cycles(100);
    for (int p = 0; p < NUM_BANDS; p++) begin
      loop_state_check(p);
      reg_write(slice_address(p, LOOP_STATUS), 32'h0000_0008);
      loop[p].clear_status(4'h8);
      reg_expect(slice_address(p, LOOP_STATUS), loop[p].status_word(), 32'hFFFF_001F,
                 "LOOP_STATUS after clearing bit 3");
    end
    reg_expect(IRQ_STATUS, 32'h0000_00F0, 32'h0000_00F0, "IRQ_STATUS saturation bits after LOOP_STATUS clear");
    saturation_clear();

    // counters cleared by a write
    slot_check(1'b0, slot_cycles);

    // PSS_THRESHOLD 0 makes every correlation a candidate. Across the
    // timer's wrap no peak is on an SSB position, so every detection is a
    // drop and no cell is passed. A threshold of 2^64 then saturates the
    // limit, and no correlation is a candidate. Partition 3 wraps after
    // 16,383 instead of 9,599.
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      band_write(p, PSS_THRESHOLD, 32'h0);
      band_write(p, TIMER_PHASE, 32'((p == 3 ? csm_detect_model_pkg::TIMER_RANGE : HALF_FRAME) - 40));
      reg_write(band_address(p, DROPS), 32'h0);
    end
    release_bands();
    wait_strobes(16 * 120);
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      reg_read(band_address(p, DROPS), data);
      if (data[15:0] == 16'h0 || data[31:16] != 16'h0)
        fail($sformatf("partition %0d DROPS %08h after peaks off every SSB position, expected capture drops only",
                       p, data));
      clear_strobe_check(p, DROPS, data, 4'b0011, 4'b0011, "DROPS[15:0]");
      reg_expect(band_address(p, DETECT_COUNT), 32'h0, 32'hFFFF_FFFF, "DETECT_COUNT with peaks off every SSB position");
      band_write(p, PSS_THRESHOLD, 32'h007F_8000);
    end
    release_bands();
    wait_strobes(16 * 8);
    for (int p = 0; p < NUM_BANDS; p++)
      band_write(p, PSS_THRESHOLD, {8'h0, band_pss_threshold[p]});
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++) begin
      clear_strobe_check(p, SLOT_HWM, 32'd34, 4'b0001, 4'b0001, "SLOT_HWM");
      reg_write(band_address(p, SLOT_HWM), 32'h0);
      reg_expect(band_address(p, SLOT_HWM), 32'h0, 32'hFFFF_FFFF, "SLOT_HWM after clear");
      reg_write(band_address(p, DETECT_COUNT), 32'h0);
      reg_expect(band_address(p, DETECT_COUNT), 32'h0, 32'hFFFF_FFFF, "DETECT_COUNT after clear");
      reg_read(band_address(p, TIMER_PHASE), data);
      if (int'(data[13:0]) != current_timer[p])
        fail($sformatf("partition %0d TIMER_PHASE reads %0d, newest sample has timer %0d", p, data[13:0],
                       current_timer[p]));
    end
    release_bands();

    // 171 strobes one clock apart, each a spacing error
    force_repeat = 171;
    force_gap = 1;
    wait_strobes(180);
    hold_bands();
    for (int p = 0; p < NUM_BANDS; p++)
      clear_strobe_check(p, STATUS, 32'd171, 4'b0011, 4'b0010, "STATUS");
    release_bands();
    reader_on = 1'b1;
    pss_edge_check();
  endtask

  // --------------------------------------------------------------------------
  // crowd_phases: the crowd round at every phase of band 2's NCO
  // --------------------------------------------------------------------------

  // The crowd round of queue_full, one after another at phases 16 k
  // (k from +phase_first=, +phase_count= of them) within the NCO period of
  // 1,024 strobes from the enable, each reported by the burst after it. The
  // detection chain decides every capture, so a round whose window ends
  // inside the crowd is scored as the partition forms it. SSB index 3 keeps
  // every SSB position out of the noise while the captures are searched.
  task automatic run_crowd_phases();
    int first;
    int count;
    first = 0;
    count = NCO_PERIOD / PHASE_STEP;
    void'($value$plusargs("phase_first=%d", first));
    void'($value$plusargs("phase_count=%d", count));
    load_case("crowd");
    mirror_of[0] = 3;
    mirror_of[1] = 2;
    apply_mirror();
    for (int p = 0; p < NUM_BANDS; p++)
      band_pss_threshold[p] = 24'h428000;
    reader_on = 1'b1;
    start_bands(64, 1'b0);
    round_index_map[0] = 3;
    round_chain_decides = 1'b1;
    for (int k = first; k < first + count && k < NCO_PERIOD / PHASE_STEP; k++) begin
      hold_period = NCO_PERIOD;
      hold_phase = PHASE_STEP * k;
      round_cells_from_case(8'h01);
      play_round(round_start_line(0, round_lead()), round_end_line(0), 40000);
      $display("crowd_phases: phase %0d strobes, %0d cells on partition 2, %0d on partition 3", PHASE_STEP * k,
               pending_entries[2].size(), pending_entries[3].size());
      run_burst();
    end
    round_chain_decides = 1'b0;
    drain_reports(2000);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer and watchdog
  // --------------------------------------------------------------------------

  initial begin
    realtime limit_us;
    #(0.1ns);
    case (test_name)
      "workload":   limit_us = 9000.0;
      "queue_full": limit_us = 9000.0;
      "crowd_phases": limit_us = 60000.0;
      "turns":      limit_us = 16000.0;
      default:      limit_us = 5000.0;
    endcase
    #(limit_us * 1us);
    $display("ERROR %0.1f ns [%s] watchdog: run not finished after %0.0f us", $realtime, test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // One process per run keeps each coroutine small enough to compile quickly.
  bit bench_ready = 1'b0;

  initial begin
    #(0.2ns);
    $display("liard_csm_tb: run %s, clk_core %0.3f ns, pclk %0.1f ns, seed %0d", test_name, core_period_ns,
             pclk_period_ns, seed);
    power_on_reset();
    bench_ready = 1'b1;
    case (test_name)
      "workload", "core_reset", "apb_reset", "collisions", "hypotheses", "loop_params", "queue_full",
      "registers", "peak_window", "crowd_phases", "turns", "beside", "chain": ;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "collisions") begin
      run_collisions();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hypotheses") begin
      run_hypotheses();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "loop_params") begin
      run_loop_params();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "queue_full") begin
      run_queue_full();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "peak_window") begin
      run_peak_window();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "crowd_phases") begin
      run_crowd_phases();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "turns") begin
      run_turns();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "beside") begin
      run_beside();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "chain") begin
      run_chain();
      finish_run();
    end
  end
