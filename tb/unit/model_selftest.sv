// ============================================================================
// model_selftest.sv
// Self-test of the reference model arithmetic
// ============================================================================

module model_selftest;

  import csm_model_pkg::*;
  import csm_loop_model_pkg::*;
  import csm_front_model_pkg::*;
  import csm_detect_model_pkg::*;

  // centres, midpoints, outer edges and +-7.5 kHz
  localparam int HYPOTHESIS_CELLS = csm_pkg::NUM_HYP == 1 ? 5 : 2 * csm_pkg::NUM_HYP + 1;

  // stored bins against Y / 16 in LSB, and SS-RSRP in dB, from the specified roundings
  localparam real BIN_ERROR_BOUND = 6.2;
  localparam real RSRP_BOUND_DB   = 0.05;

  int passed;
  int failed;
  int break_case;

  // +break=N corrupts the expected value of hand-worked case N
  function automatic logic [23:0] expected(input int number, input logic [23:0] value);
    return number == break_case ? value ^ 24'h000001 : value;
  endfunction

  function automatic void check(input string name, input logic [25:0] got, input logic [25:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %06h ovf %0d unf %0d, expected %06h ovf %0d unf %0d",
               name, got[25:2], got[1], got[0], want[25:2], want[1], want[0]);
    end
  endfunction

  function automatic void check_count(input string name, input int got, input int want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d", name, got, want);
    end
  endfunction

  // ==========================================================================
  // Second formulation: exact sum in a double, rounded from its bit fields
  // ==========================================================================

  function automatic logic [25:0] round_double(input real value);
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [16:0] significand;
    int          exponent;

    if (value == 0.0)
      return '0;
    bits = $realtobits(value);
    mantissa = {1'b1, bits[51:0]};
    exponent = int'(bits[62:52]) - 1023 + 63;
    significand = {1'b0, mantissa[52:37]};
    if (mantissa[36] && (mantissa[35:0] != '0 || mantissa[37]))
      significand = significand + 17'd1;
    if (significand[16]) begin
      significand = 17'h08000;
      exponent++;
    end
    if (exponent > 127)
      return {bits[63], 7'h7F, 16'hFFFF, 2'b10};
    if (exponent < 0)
      return 26'b01;
    return {bits[63], 7'(exponent), significand[15:0], 2'b00};
  endfunction

  function automatic real exact_real(input logic [23:0] value);
    real magnitude;
    magnitude = real'(value[15:0]);
    for (int n = 0; n < int'(value[22:16]); n++)
      magnitude = magnitude * 2.0;
    for (int n = 0; n < 78; n++)
      magnitude = magnitude / 2.0;
    return value[23] ? -magnitude : magnitude;
  endfunction

  function automatic logic [23:0] random_pfloat(input int exponent_low, input int exponent_high);
    logic [15:0] significand;
    logic [6:0]  exponent;
    significand = 16'($urandom) | 16'h8000;
    exponent = 7'(exponent_low + int'($urandom % (exponent_high - exponent_low + 1)));
    return {1'($urandom), exponent, significand};
  endfunction

  function automatic logic [25:0] maf_bits(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    pfloat_result_t result;
    result = pfloat_maf(a, b, c);
    return {result.value, result.overflow, result.underflow};
  endfunction

  function automatic logic [25:0] convert_bits(input logic [127:0] value, input int shift);
    pfloat_result_t result;
    result = pfloat_from_unsigned(value, shift);
    return {result.value, result.overflow, result.underflow};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic maf_corners();
    // ordinary
    check("maf 1x1+1",               maf_bits(24'h3F8000, 24'h3F8000, 24'h3F8000), {expected(1, 24'h408000), 2'b00});

    // ties: 1 + 2^-16 stays even, 1 + 3 x 2^-16 goes up to even
    check("maf tie even down",       maf_bits(24'h3F8000, 24'h3F8000, 24'h2F8000), {expected(2, 24'h3F8000), 2'b00});
    check("maf tie even up",         maf_bits(24'h3F8000, 24'h3F8000, 24'h30C000), {expected(3, 24'h3F8002), 2'b00});

    // sticky bits 30 and 46 places below decide a tie
    check("maf sticky above tie",    maf_bits(24'h378001, 24'h378001, 24'h3F8000), {expected(4, 24'h3F8001), 2'b00});
    check("maf sticky below tie",    maf_bits(24'hB78001, 24'h368001, 24'h3F8000), {expected(5, 24'h3EFFFF), 2'b00});
    check("maf product low bits",    maf_bits(24'h3F8001, 24'h3F8001, 24'h000000), {expected(6, 24'h3F8002), 2'b00});
    check("maf below half ulp",      maf_bits(24'h3F8000, 24'h3F8000, 24'h2E8000), {expected(7, 24'h3F8000), 2'b00});

    // cancellation
    check("maf exact zero",          maf_bits(24'h3F8000, 24'h3F8000, 24'hBF8000), {expected(8, 24'h000000), 2'b00});
    check("maf cancel to 2^-30",     maf_bits(24'h3F8001, 24'h3F8001, 24'hBF8002), {expected(9, 24'h218000), 2'b00});
    check("maf cancel one ulp",      maf_bits(24'h408000, 24'h3F8000, 24'hBF8001), {expected(10, 24'h3EFFFE), 2'b00});
    check("maf sign from addend",    maf_bits(24'h3F8000, 24'h3F8000, 24'hC0C000), {expected(11, 24'hC08000), 2'b00});

    // zeros with other fields set
    check("maf zero product",        maf_bits(24'h7F0000, 24'h3F8000, 24'h3F8000), {expected(12, 24'h3F8000), 2'b00});
    check("maf negative zero addend", maf_bits(24'hBF8000, 24'h3F8000, 24'h850000), {expected(13, 24'hBF8000), 2'b00});

    // overflow
    check("maf overflow",            maf_bits(24'h7FFFFF, 24'h7FFFFF, 24'h000000), {expected(14, 24'h7FFFFF), 2'b10});
    check("maf negative overflow",   maf_bits(24'hFFFFFF, 24'h7FFFFF, 24'h3F8000), {expected(15, 24'hFFFFFF), 2'b10});
    check("maf rounds to overflow",  maf_bits(24'h7FFFFF, 24'h3F8000, 24'h6F8000), {expected(16, 24'h7FFFFF), 2'b10});
    check("maf largest kept",        maf_bits(24'h7FFFFF, 24'h3F8000, 24'h6E8000), {expected(17, 24'h7FFFFF), 2'b00});

    // underflow, tininess after rounding
    check("maf underflow",           maf_bits(24'h008000, 24'h3E8000, 24'h000000), {expected(18, 24'h000000), 2'b01});
    check("maf rounds up to 2^-63",  maf_bits(24'h808000, 24'h2E8000, 24'h008000), {expected(19, 24'h008000), 2'b00});
    check("maf just below 2^-63",    maf_bits(24'h808000, 24'h2E8001, 24'h008000), {expected(20, 24'h000000), 2'b01});
    check("maf smallest normal",     maf_bits(24'h018000, 24'h3E8000, 24'h000000), {expected(21, 24'h008000), 2'b00});
  endtask

  task automatic conversion_corners();
    check("int 0",                   convert_bits(128'd0, 0),                    {expected(30, 24'h000000), 2'b00});
    check("int 1",                   convert_bits(128'd1, 0),                    {expected(31, 24'h3F8000), 2'b00});
    check("int 0xFFFF",              convert_bits(128'hFFFF, 0),                 {expected(32, 24'h4EFFFF), 2'b00});
    check("int tie odd up",          convert_bits(128'h1FFFF, 0),                {expected(33, 24'h508000), 2'b00});
    check("int tie even down",       convert_bits(128'h18001, 0),                {expected(34, 24'h4FC000), 2'b00});
    check("int tie odd to even",     convert_bits(128'h18003, 0),                {expected(35, 24'h4FC002), 2'b00});
    check("int sticky",              convert_bits(128'h100_0100_0001, 0),        {expected(36, 24'h678001), 2'b00});
    check("int tie 41 bits",         convert_bits(128'h100_0100_0000, 0),        {expected(37, 24'h678000), 2'b00});
    check("int overflow",            convert_bits(128'h2_0000_0000_0000_0000, 0), {expected(38, 24'h7FFFFF), 2'b10});
    check("int rounds to overflow",  convert_bits(128'h1_FFFF_FFFF_FFFF_FFFF, 0), {expected(39, 24'h7FFFFF), 2'b10});
    check("int largest",             convert_bits(128'h1_FFFE_0000_0000_0000, 0), {expected(40, 24'h7FFFFF), 2'b00});
    check("int x 2^-63",             convert_bits(128'd1, 63),                   {expected(41, 24'h008000), 2'b00});
    check("int x 2^-64 underflow",   convert_bits(128'd1, 64),                   {expected(42, 24'h000000), 2'b01});
    check("int x 2^-11",             convert_bits(128'd2048, 11),                {expected(43, 24'h3F8000), 2'b00});
  endtask

  task automatic gain_word_corners();
    check("word 1.0",        {8'd0, gain_word(24'h3F8000), 2'b00}, {8'd0, 16'(expected(50, 24'h1000)), 2'b00});
    check("word 1+2^-15",    {8'd0, gain_word(24'h3F8001), 2'b00}, {8'd0, 16'(expected(51, 24'h1000)), 2'b00});
    check("word largest",    {8'd0, gain_word(24'h42FFFF), 2'b00}, {8'd0, 16'(expected(52, 24'hFFFF)), 2'b00});
    check("word 16 saturates", {8'd0, gain_word(24'h438000), 2'b00}, {8'd0, 16'(expected(53, 24'hFFFF)), 2'b00});
    check("word 2^-12",      {8'd0, gain_word(24'h338000), 2'b00}, {8'd0, 16'(expected(54, 24'h0001)), 2'b00});
    check("word 2^-13",      {8'd0, gain_word(24'h328000), 2'b00}, {8'd0, 16'(expected(55, 24'h0000)), 2'b00});
    check("word negative",   {8'd0, gain_word(24'hBF8000), 2'b00}, {8'd0, 16'(expected(56, 24'h0000)), 2'b00});
    check("word zero",       {8'd0, gain_word(24'h7F0000), 2'b00}, {8'd0, 16'(expected(57, 24'h0000)), 2'b00});
  endtask

  task automatic loop_sequence();
    loop_model loop;
    logic      sent;
    loop = new();

    // T = 1, K = 0.5, preset 1.0, L = 2^20 x 2^-21 = 0.5
    loop.shadow_target      = 24'h3F8000;
    loop.shadow_loop_gain   = 24'h3E8000;
    loop.shadow_gain_min    = 24'h000000;
    loop.shadow_gain_max    = 24'h418000;
    loop.shadow_preset_gain = 24'h3F8000;
    loop.shadow_window      = 21;
    sent = loop.burst_close(24'h538000);
    check("loop idle before commit", {sent, 7'd0, loop.word, 2'b00}, 26'd0);
    loop.write_control(1'b1, 1'b1, 1'b1);
    loop.burst_open();

    // e = 1 - 0.5 = 0.5, G' = 1 + 0.25
    sent = loop.burst_close(24'h538000);
    check("loop first error", {loop.error, 2'b00}, {expected(60, 24'h3E8000), 2'b00});
    check("loop first gain",  {loop.gain, 2'b00},  {expected(61, 24'h3FA000), 2'b00});
    check("loop first word",  {sent, 7'd0, loop.word, 2'b00}, {1'b1, 7'd0, 16'(expected(62, 24'h1400)), 2'b00});

    // e = 1 - 0.625 = 0.375, G' = 1.25 + 0.1875 = 1.4375 above Gmax 1.375
    loop.shadow_gain_max = 24'h3FB000;
    loop.write_control(1'b1, 1'b0, 1'b1);
    loop.burst_open();
    sent = loop.burst_close(24'h538000);
    check("loop clamp max",   {loop.gain, 2'b00},  {expected(63, 24'h3FB000), 2'b00});
    check("loop status",      {8'd0, loop.status_word()[15:0], 2'b00}, {8'd0, 16'(expected(64, 24'h0018)), 2'b00});
    check("loop ring slot",   {6'd0, 10'(loop.record[7].address), 8'd0, 2'b00}, {6'd0, 10'(expected(65, 24'd10)), 8'd0, 2'b00});

    // L underflows: 2^-60 x 2^-21
    loop.clear_status(4'hF);
    sent = loop.burst_close(24'h038000);
    check("loop load underflow", {8'd0, loop.status_word()[15:0], 2'b00}, {8'd0, 16'(expected(66, 24'h001A)), 2'b00});

    // disable at the next open
    loop.write_control(1'b0, 1'b0, 1'b1);
    loop.burst_open();
    sent = loop.burst_close(24'h538000);
    check("loop disabled", {sent, 7'd0, loop.word, 2'b00}, {1'b0, 7'd0, 16'(expected(67, 24'h0000)), 2'b00});
  endtask

  task automatic random_maf(input int count);
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    int          exponent;
    int          product_low;
    int          addend_low;
    int          low;
    int          high;
    int          checked;
    int          mismatches;
    mismatches = 0;
    checked = 0;
    for (int n = 0; n < count; n++) begin
      // exact in a double when the aligned operands span at most 52 bits
      a = random_pfloat(0, 127);
      b = random_pfloat(0, 127);
      exponent = int'(a[22:16]) + int'(b[22:16]) - 63 + int'($urandom % 41) - 20;
      exponent = exponent < 0 ? 0 : exponent > 127 ? 127 : exponent;
      c = {1'($urandom), 7'(exponent), 16'($urandom) | 16'h8000};
      if (($urandom % 8) == 0)
        c = {~(a[23] ^ b[23]), 7'(exponent), a[15:0]};
      product_low = int'(a[22:16]) + int'(b[22:16]) - 156;
      addend_low = int'(c[22:16]) - 78;
      low = product_low < addend_low ? product_low : addend_low;
      high = product_low + 31 > addend_low + 15 ? product_low + 31 : addend_low + 15;
      if (high - low + 1 > 52)
        continue;
      checked++;
      if (maf_bits(a, b, c) !== round_double(exact_real(a) * exact_real(b) + exact_real(c))) begin
        mismatches++;
        if (mismatches <= 5)
          $display("FAIL maf random %06h x %06h + %06h: %07h vs %07h", a, b, c,
                   maf_bits(a, b, c), round_double(exact_real(a) * exact_real(b) + exact_real(c)));
      end
    end
    check("maf against double", 26'(mismatches), 26'd0);
    check("maf random cases checked", 26'(checked > count / 4), 26'd1);
  endtask

  task automatic random_conversion(input int count);
    logic [51:0] value;
    int          shift;
    int          mismatches;
    mismatches = 0;
    for (int n = 0; n < count; n++) begin
      value = {20'($urandom), 32'($urandom)} >> ($urandom % 52);
      shift = int'($urandom % 80);
      if (convert_bits(128'(value), shift) !== round_double(real'(value) / $pow(2.0, real'(shift))))
        mismatches++;
    end
    check("int against double", 26'(mismatches), 26'd0);
  endtask


  // ==========================================================================
  // Front end against a direct-form formulation
  // ==========================================================================

  // sine from the quarter-wave table of the constants package
  function automatic int table_sine(input int p);
    int quadrant;
    int offset;
    int value;
    quadrant = (p / 256) % 4;
    offset = p % 256;
    if (quadrant % 2 == 1)
      offset = 256 - offset;
    value = offset == 256 ? 8191 : int'(csm_front_constants_pkg::nco_quarter_sine(8'(offset)));
    return quadrant >= 2 ? -value : value;
  endfunction

  task automatic nco_table();
    int mismatches;
    mismatches = 0;
    for (int p = 0; p < 1024; p++)
      if (nco_sine(p) != table_sine(p) || nco_cosine(p) != table_sine((p + 256) % 1024))
        mismatches++;
    check("nco against quarter table", 26'(mismatches), 26'd0);
  endtask

  // CIC as one 36-tap filter, half-band as a plain convolution
  task automatic front_direct(input int count, input logic [31:0] frequency_word);
    front_model         front;
    longint             cic_taps[36];
    longint             mixed_i[$];
    longint             mixed_q[$];
    longint             cic_i[$];
    longint             cic_q[$];
    logic [31:0]        phase;
    logic signed [11:0] in_i;
    logic signed [11:0] in_q;
    logic signed [11:0] out_i;
    logic signed [11:0] out_q;
    longint             sum_i;
    longint             sum_q;
    longint             want_i;
    longint             want_q;
    int                 cosine;
    int                 sine;
    int                 outputs;
    int                 mismatches;

    // (1 + z^-1 + ... + z^-7)^5
    cic_taps = '{default: 0};
    cic_taps[0] = 1;
    for (int stage = 0; stage < 5; stage++)
      for (int k = 35; k >= 0; k--) begin
        sum_i = 0;
        for (int d = 0; d < 8; d++)
          if (k - d >= 0)
            sum_i += cic_taps[k - d];
        cic_taps[k] = sum_i;
      end

    front = new();
    front.frequency_word = frequency_word;
    front.restart();
    phase = '0;
    outputs = 0;
    mismatches = 0;
    for (int n = 1; n <= count; n++) begin
      // full-scale steps now and then, to reach saturation and wrap
      in_i = ($urandom % 16 == 0) ? 12'sh7FF : 12'($urandom);
      in_q = ($urandom % 16 == 0) ? 12'sh800 : 12'($urandom);
      cosine = table_sine((int'(phase[31:22]) + 256) % 1024);
      sine = table_sine(int'(phase[31:22]));
      phase = phase + frequency_word;
      mixed_i.push_back((longint'(in_i) * cosine + longint'(in_q) * sine + 4096) >>> 13);
      mixed_q.push_back((longint'(in_q) * cosine - longint'(in_i) * sine + 4096) >>> 13);

      if (n % 8 == 0) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < 36; k++)
          if (n - 1 - k >= 0) begin
            sum_i += cic_taps[k] * mixed_i[n - 1 - k];
            sum_q += cic_taps[k] * mixed_q[n - 1 - k];
          end
        cic_i.push_back((sum_i + 16384) >>> 15);
        cic_q.push_back((sum_q + 16384) >>> 15);
      end

      if (front.push(in_i, in_q, out_i, out_q)) begin
        if (n % 16 != 0)
          mismatches++;
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < HALFBAND_TAPS; k++)
          if (cic_i.size() - 1 - k >= 0) begin
            sum_i += longint'(halfband_tap(k)) * cic_i[cic_i.size() - 1 - k];
            sum_q += longint'(halfband_tap(k)) * cic_q[cic_q.size() - 1 - k];
          end
        want_i = (sum_i + 16384) >>> 15;
        want_q = (sum_q + 16384) >>> 15;
        want_i = want_i > 2047 ? 2047 : want_i < -2048 ? -2048 : want_i;
        want_q = want_q > 2047 ? 2047 : want_q < -2048 ? -2048 : want_q;
        if (longint'(out_i) != want_i || longint'(out_q) != want_q) begin
          mismatches++;
          if (mismatches <= 3)
            $display("FAIL front sample %0d: %0d %0d, expected %0d %0d", outputs, out_i, out_q, want_i, want_q);
        end
        outputs++;
      end
    end
    check("front end against direct form", 26'(mismatches), 26'd0);
    check("front end output count", 26'(outputs), 26'(count / 16));
  endtask

  // ==========================================================================
  // PSS references against a floating-point evaluation
  // ==========================================================================

  task automatic pss_references();
    int  x[127];
    int  d[127];
    real p_re;
    real p_im;
    real t_re;
    real t_im;
    real angle;
    int  mismatches;
    int  compared;

    x = '{default: 0};
    x[1] = 1;
    x[2] = 1;
    x[4] = 1;
    x[5] = 1;
    x[6] = 1;
    for (int k = 0; k < 120; k++)
      x[k + 7] = (x[k + 4] + x[k]) % 2;

    mismatches = 0;
    compared = 0;
    for (int nid2 = 0; nid2 < 3; nid2++) begin
      for (int n = 0; n < 127; n++)
        d[n] = 1 - 2 * x[(n + 43 * nid2) % 127];
      for (int m = 0; m < 128; m++) begin
        // p[m] = sum over k = -64..62 of d(k + 64) exp(j 2 pi k m / 128)
        p_re = 0.0;
        p_im = 0.0;
        for (int k = -64; k <= 62; k++) begin
          angle = 2.0 * 3.14159265358979323846 * real'(k * m) / 128.0;
          p_re += real'(d[k + 64]) * $cos(angle);
          p_im += real'(d[k + 64]) * $sin(angle);
        end
        for (int h = 0; h < csm_pkg::NUM_HYP; h++) begin
          angle = 2.0 * 3.14159265358979323846 * hypothesis_offset(h) * 7500.0 * real'(m) / 1.92e6;
          t_re = p_re * $cos(angle) - p_im * $sin(angle);
          t_im = p_re * $sin(angle) + p_im * $cos(angle);
          if (t_re > 1e-6 || t_re < -1e-6) begin
            compared++;
            if ((t_re < 0.0 ? -1 : 1) != reference_real(nid2, h, m))
              mismatches++;
          end
          if (t_im > 1e-6 || t_im < -1e-6) begin
            compared++;
            if ((t_im < 0.0 ? -1 : 1) != reference_imag(nid2, h, m))
              mismatches++;
          end
        end
      end
    end
    check("pss references against float", 26'(mismatches), 26'd0);
    check("pss references compared", 26'(compared > 3 * csm_pkg::NUM_HYP * 250), 26'd1);
  endtask

  // ==========================================================================
  // SSB position lookup with the 8-bit tolerance
  // ==========================================================================

  task automatic ssb_lookup();
    int position0;
    int position7;
    position0 = ssb_position(0);
    position7 = ssb_position(7);
    check_count("ssb position 0",          position0,                                  expected(80, 24'd411));
    check_count("ssb position 7",          position7,                                  expected(81, 24'd6994));
    check_count("ssb reset tolerance in",  ssb_index_of(position0 + 4, 1'b0, 4) + 1,   expected(82, 24'd1));
    check_count("ssb reset tolerance out", ssb_index_of(position0 - 5, 1'b0, 4) + 1,   expected(83, 24'd0));
    check_count("ssb 96 off at 128",       ssb_index_of(position0 + 96, 1'b0, 128) + 1, expected(84, 24'd1));
    check_count("ssb 255 late",            ssb_index_of(position0 + 255, 1'b0, 255) + 1, expected(85, 24'd1));
    check_count("ssb 255 early",           ssb_index_of(position0 - 255, 1'b0, 255) + 1, expected(86, 24'd1));
    check_count("ssb 256 late",            ssb_index_of(position0 + 256, 1'b0, 255) + 1, expected(87, 24'd0));
    check_count("ssb index 7 at 255",      ssb_index_of(position7 + 255, 1'b1, 255) + 1, expected(88, 24'd8));
    check_count("ssb index 7 needs l8",    ssb_index_of(position7, 1'b0, 255) + 1,       expected(89, 24'd0));
  endtask

  // ==========================================================================
  // Timer wraps after 9,599 and after 16,383
  // ==========================================================================

  task automatic timer_wrap();
    check_count("timer half-frame wrap",    timer_after(9599, 1),               int'(expected(120, 24'd0)));
    check_count("timer pass from 9,600",    timer_after(9600, 6783),            int'(expected(121, 24'd16383)));
    check_count("timer pass ends",          timer_after(9600, 6784),            int'(expected(122, 24'd0)));
    check_count("timer period after pass",  timer_after(12992, 3392 + 9605),    int'(expected(123, 24'd5)));
    check_count("detection timing in pass", detection_timing(16383),            int'(expected(124, 24'd6783)));
    check_count("detection timing below",   detection_timing(9599),             int'(expected(125, 24'd9599)));
  endtask

  // ==========================================================================
  // SSS integer arithmetic: table, hand-worked roundings
  // ==========================================================================

  task automatic sss_arithmetic();
    band_model band;
    int        mismatches;
    int        re;
    int        im;
    band = new();
    mismatches = 0;
    for (int q = 0; q <= 128; q++)
      if (sine_entry(q) != int'(csm_sss_constants_pkg::sine_q14(8'(q))))
        mismatches++;
    check_count("sss sine table against the constants package", mismatches, 0);

    // 3 at 45 degrees: (3 x 11585 + 8192) >> 14 = 2, (8192 - 3 x 11585) >> 14 = -2
    band.rotate_exact(3, 0, 64, re, im);
    check_count("sss rotation real half up",      re, int'(signed'(expected(100, 24'd2))));
    check_count("sss rotation imaginary half up", im, int'(signed'(expected(101, 24'hFFFFFE))));
    band.rotate_exact(-20000, 12345, 0, re, im);
    check_count("sss rotation by zero exact",     re, int'(signed'(expected(102, 24'hFFB1E0))));
    check_count("sss halving of 7",               butterfly_output(5, 2, 1'b0, 1'b1), int'(expected(103, 24'd4)));
    check_count("sss halving of -3",              butterfly_output(-5, 2, 1'b0, 1'b1), int'(signed'(expected(104, 24'hFFFFFF))));
    check_count("sss halving of -7",              butterfly_output(-5, 2, 1'b1, 1'b1), int'(signed'(expected(105, 24'hFFFFFD))));
    check_count("sss output saturates",           butterfly_output(32767, 100, 1'b0, 1'b0), int'(expected(106, 24'd32767)));
    check_count("sss cancel 24",                  int'(cancel_value(24)), int'(expected(107, 24'd2)));
    check_count("sss cancel -24",                 int'(cancel_value(-24)), int'(signed'(expected(108, 24'hFFFFFF))));
    check_count("sss cancel -25",                 int'(cancel_value(-25)), int'(signed'(expected(109, 24'hFFFFFE))));
    check_count("sss cancel held at 32767",       int'(cancel_value(524287)), int'(expected(110, 24'd32767)));
    check("sss limit 1.75 x 2.0", {sss_limit(24'h3FE000, 24'h408000), 2'b00}, {expected(111, 24'h40E000), 2'b00});
  endtask

  // ==========================================================================
  // Test cases: cells found on their positions, captures, cancellation
  // ==========================================================================

  typedef struct {
    int expected;
    int misplaced;
    int unresolved;
    int unresolved_pci;
    int single_mismatch;
    int exact_unresolved;
    real bin_error;
    real rsrp_error;
  } case_result_t;

  // Cells with least tolerance at most the given one must get their SSB
  // index, the others none; a cell whose index or on-position flag disagrees
  // with its least tolerance counts as misplaced. Cells of a band whose peaks
  // lie within 4 samples with the same hypothesis share a capture.
  // +break=70 corrupts the first cell's PCI.
  task automatic run_case(input string name, input int tolerance, input logic cancel, output case_result_t result);
    logic [31:0]    meta[0:255];
    logic [23:0]    samples[0:65535];
    case_meta_t     decoded;
    band_model      band;
    expected_cell_t found;
    expected_cell_t members[$];
    expected_cell_t group[$];
    expected_cell_t exact[$];
    int             y_exact_re[WINDOW];
    int             y_exact_im[WINDOW];
    real            y_re[WINDOW];
    real            y_im[WINDOW];
    real            error;
    string          mode;
    int             timer_phase;
    int             pci;
    int             position;
    logic           produced;
    logic           should_be_ssb;

    meta = '{default: '0};
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta);
    decoded = decode_meta(meta);
    check_count({"case ", name, " format version"}, int'(meta[0]), 1);
    check_count({"case ", name, " NUM_HYP"}, decoded.num_hyp, NUM_HYP);
    timer_phase = timer_phase_for(decoded.half_frame_start[0]);
    mode = cancel ? "" : " no cancellation";
    result = '{default: 0};
    for (int p = 0; p < 4; p++) begin
      band = new();
      band.restart(decoded.frequency_word[p]);
      $readmemh({"tests/cases/", name, "_band", $sformatf("%0d", p), ".hex"}, samples);
      for (int n = 0; n < decoded.samples; n++)
        produced = band.push(samples[n][23:12], samples[n][11:0]);

      // peaks and SSB indices
      members.delete();
      for (int c = 0; c < decoded.cell_count; c++) begin
        if (decoded.cells[c].band != p)
          continue;
        pci = decoded.cells[c].pci + (break_case == 70 && c == 0 ? 3 : 0);
        should_be_ssb = decoded.cells[c].least_tolerance <= tolerance;
        if (decoded.cells[c].on_position != (decoded.cells[c].least_tolerance <= SSB_TOLERANCE_RESET))
          result.misplaced++;
        found = band.find_peak(pci, decoded.cells[c].ssb_index, decoded.half_frame_start[p],
                               decoded.cells[c].timing, timer_phase, 1'b0, tolerance);
        if (should_be_ssb != found.expected || (!should_be_ssb && found.ssb_index >= 0))
          result.misplaced++;
        if (!should_be_ssb)
          continue;
        result.expected++;
        position = 0;
        while (position < members.size() && members[position].peak_index <= found.peak_index)
          position++;
        members.insert(position, found);
      end

      // captures in timing order
      while (members.size() > 0) begin
        group.delete();
        group.push_back(members.pop_front());
        while (members.size() > 0 && members[0].peak_index - group[0].peak_index <= CAPTURE_SPAN
               && members[0].hypothesis == group[0].hypothesis)
          group.push_back(members.pop_front());
        band.expect_capture(group, cancel, rssi_advance_default());

        // the bit-exact path in search order: stored bins against Y / 16,
        // SS-RSRP against the double-precision figure
        if (cancel) begin
          band.sss_transform_exact(group[0].peak_index + SSS_OFFSET, group[0].hypothesis, y_exact_re, y_exact_im);
          band.sss_transform(group[0].peak_index + SSS_OFFSET, group[0].hypothesis, y_re, y_im);
          for (int k = 0; k < WINDOW; k++) begin
            error = $sqrt((real'(y_exact_re[k]) - y_re[k] / 16.0) ** 2 + (real'(y_exact_im[k]) - y_im[k] / 16.0) ** 2);
            if (error > result.bin_error)
              result.bin_error = error;
          end
          exact = group;
          band.expect_group_exact(exact, exact[0].peak_index, 24'h3FE000, rssi_advance_default());
          foreach (exact[g]) begin
            if (exact[g].exact_nid1 != exact[g].pci / 3 || !exact[g].exact_passes)
              result.exact_unresolved++;
            error = pfloat_to_db(exact[g].exact_rsrp) - 10.0 * $log10(exact[g].rsrp);
            if ((error < 0.0 ? -error : error) > result.rsrp_error)
              result.rsrp_error = error < 0.0 ? -error : error;
          end
        end

        // a capture of one member against the cell alone
        if (group.size() == 1) begin
          found = band.expect_cell(group[0].pci, group[0].ssb_index, decoded.half_frame_start[p],
                                   group[0].timing, timer_phase, 1'b0, tolerance, rssi_advance_default());
          if (found.best_nid1 != group[0].best_nid1 || found.rsrp_pfloat != group[0].rsrp_pfloat
              || found.rssi_pfloat != group[0].rssi_pfloat)
            result.single_mismatch++;
        end
        foreach (group[g]) begin
          if (!group[g].resolved) begin
            result.unresolved++;
            result.unresolved_pci = group[g].pci;
          end
          $display("  %s tolerance %0d%s band %0d PCI %0d SSB %0d: timer %0d, hypothesis %0d, capture of %0d, NID1 %0d, margin %.1f dB, RSRP %.2f dB, RSSI %.2f dB",
                   name, tolerance, mode, p, group[g].pci, group[g].ssb_index,
                   group[g].peak_timer, group[g].hypothesis, group.size(), group[g].best_nid1,
                   group[g].nid1_margin_db, pfloat_to_db(group[g].rsrp_pfloat), pfloat_to_db(group[g].rssi_pfloat));
        end
      end
    end
  endtask

  // every cell placed and resolved
  task automatic test_case(input string name, input int tolerance, input int count);
    case_result_t result;
    string        label;
    run_case(name, tolerance, 1'b1, result);
    label = $sformatf("case %s tolerance %0d", name, tolerance);
    check_count({label, " cells expected"},  result.expected,   count);
    check_count({label, " cells placed"},    result.misplaced,  0);
    check_count({label, " cells resolved"},  result.unresolved, 0);
    check_count({label, " single captures"}, result.single_mismatch, 0);
    check_count({label, " resolved and passed, bit exact"}, result.exact_unresolved, 0);
    $display("  %s: stored bins within %.2f LSB of Y / 16, SS-RSRP within %.4f dB of double precision", label,
             result.bin_error, result.rsrp_error);
    check_count({label, " stored bins within the rounding bound"}, int'(result.bin_error > BIN_ERROR_BOUND), 0);
    check_count({label, " SS-RSRP within its bound"}, int'(result.rsrp_error > RSRP_BOUND_DB), 0);
  endtask

  // The weaker cell of collisions band 3 resolves only with cancellation.
  task automatic cancellation();
    case_result_t result;
    run_case("collisions", SSB_TOLERANCE_RESET, 1'b1, result);
    check_count("collisions with cancellation unresolved",    result.unresolved,     expected(92, 24'd0));
    run_case("collisions", SSB_TOLERANCE_RESET, 1'b0, result);
    check_count("collisions without cancellation unresolved", result.unresolved,     expected(90, 24'd1));
    check_count("collisions without cancellation PCI 905",    result.unresolved_pci, expected(91, 24'd905));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("break=%d", break_case))
      break_case = -1;

    maf_corners();
    conversion_corners();
    gain_word_corners();
    loop_sequence();
    random_maf(200000);
    random_conversion(100000);
    nco_table();
    front_direct(40000, 32'h2440_0000);
    front_direct(40000, 32'hD6A5_5A5B);
    pss_references();
    ssb_lookup();
    timer_wrap();
    sss_arithmetic();
    test_case("workload", SSB_TOLERANCE_RESET, 9);
    test_case("hypotheses", SSB_TOLERANCE_RESET, HYPOTHESIS_CELLS);
    test_case("collisions", SSB_TOLERANCE_RESET, 7);
    test_case("collisions", 128, 8);
    cancellation();
    test_case("peak_early", SSB_TOLERANCE_RESET, 3);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
