// ============================================================================
// band_input.sv
// Band sample input registers and strobe spacing check
// ============================================================================

module band_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] band_i,
  input  logic [11:0] band_q,
  input  logic        band_valid,
  input  logic        enable,
  input  logic        spacing_clear,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_valid,
  output logic [15:0] spacing_errors
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic clk_sample;

  csm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (band_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_i <= band_i;
    sample_q <= band_q;
  end

  logic strobe;
  logic strobe_delay1;
  logic strobe_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      strobe        <= 1'b0;
      strobe_delay1 <= 1'b0;
      strobe_delay2 <= 1'b0;
    end else begin
      sample_valid  <= band_valid & enable;
      strobe        <= band_valid;
      strobe_delay1 <= strobe;
      strobe_delay2 <= strobe_delay1;
    end
  end

  // --------------------------------------------------------------------------
  // Spacing errors; an error in the clock of a clear is kept
  // --------------------------------------------------------------------------

  logic spacing_violation;

  assign spacing_violation = strobe & (strobe_delay1 | strobe_delay2) & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_errors <= 16'd0;
    end else if (spacing_clear) begin
      spacing_errors <= 16'(spacing_violation);
    end else if (spacing_violation && spacing_errors != 16'hFFFF) begin
      spacing_errors <= spacing_errors + 16'd1;
    end
  end

endmodule
