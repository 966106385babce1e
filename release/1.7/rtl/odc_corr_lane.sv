// ============================================================================
// odc_corr_lane.sv : one lag lane with I and Q partial sums
// ============================================================================

module odc_corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [14:0] res_sum,
  input  logic signed [14:0] res_diff,
  input  logic               probe_sign_i,
  input  logic               probe_sign_q,
  input  logic               window_first,
  output logic signed [23:0] partial_i,
  output logic signed [23:0] partial_q
);

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------

  logic               signs_equal;
  logic signed [23:0] sum_wide;
  logic signed [23:0] diff_wide;
  logic signed [23:0] operand_i;
  logic signed [23:0] operand_q;
  logic signed [23:0] base_i;
  logic signed [23:0] base_q;

  assign signs_equal = probe_sign_i == probe_sign_q;
  assign sum_wide    = 24'(res_sum);
  assign diff_wide   = 24'(res_diff);

  // I takes s or d negated by the I sign, Q takes d or s negated unless the Q sign is set
  always_comb begin
    if (signs_equal) begin
      operand_i = probe_sign_i ? -sum_wide  : sum_wide;
      operand_q = probe_sign_q ? diff_wide  : -diff_wide;
    end else begin
      operand_i = probe_sign_i ? -diff_wide : diff_wide;
      operand_q = probe_sign_q ? sum_wide   : -sum_wide;
    end
  end

  // first sample of a window restarts the sums
  assign base_i = window_first ? 24'sd0 : partial_i;
  assign base_q = window_first ? 24'sd0 : partial_q;

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------

  // The clock is gated to the accumulate edges, so every edge loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      partial_i <= base_i + operand_i;
      partial_q <= base_q + operand_q;
    end
  end

endmodule
