// ============================================================================
// odc_probe.sv : pseudo-noise probe injector and transmit output register
// ============================================================================

module odc_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [13:0] tx_i,
  input  logic [13:0] tx_q,
  input  logic        tx_valid,
  input  logic        probe_en,
  input  logic [7:0]  probe_level,

  output logic [13:0] tx_out_i,
  output logic [13:0] tx_out_q,
  output logic        tx_out_valid,
  output logic        probe_valid,
  output logic        probe_sign_i,
  output logic        probe_sign_q,
  output logic        busy
);

  // ==========================================================================
  // Probe generators
  // ==========================================================================

  logic [14:0] lfsr_i;
  logic [16:0] lfsr_q;
  logic        sign_i;
  logic        sign_q;
  logic        advance;
  logic        lfsr_clk;

  assign sign_i  = lfsr_i[14] ^ lfsr_i[13];
  assign sign_q  = lfsr_q[16] ^ lfsr_q[13];
  assign advance = tx_valid & probe_en;

  odc_clock_gate u_cg_lfsr (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_i <= 15'h7FFF;
      lfsr_q <= 17'h1FFFF;
    end else begin
      lfsr_i <= {lfsr_i[13:0], sign_i};
      lfsr_q <= {lfsr_q[15:0], sign_q};
    end
  end

  // ==========================================================================
  // Injection with saturation
  // ==========================================================================

  logic signed [14:0] level;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic        [13:0] out_i;
  logic        [13:0] out_q;

  assign level = probe_en ? $signed({7'd0, probe_level}) : 15'sd0;
  assign sum_i = $signed({tx_i[13], tx_i}) + (sign_i ? -level : level);
  assign sum_q = $signed({tx_q[13], tx_q}) + (sign_q ? -level : level);

  always_comb begin
    out_i = sum_i[13:0];
    out_q = sum_q[13:0];
    if (sum_i[14] != sum_i[13]) begin
      out_i = sum_i[14] ? 14'h2000 : 14'h1FFF;
    end
    if (sum_q[14] != sum_q[13]) begin
      out_q = sum_q[14] ? 14'h2000 : 14'h1FFF;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic data_clk;

  odc_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (tx_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The signs go out for every sample, probed or not, so the correlator's
  // delay line stays in step with the slot sample index. Both are 0 while
  // the probe is off, rather than the held generator's next bits.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_i     <= '0;
      tx_out_q     <= '0;
      probe_sign_i <= 1'b0;
      probe_sign_q <= 1'b0;
    end else begin
      tx_out_i     <= out_i;
      tx_out_q     <= out_q;
      probe_sign_i <= sign_i & probe_en;
      probe_sign_q <= sign_q & probe_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_valid <= 1'b0;
      probe_valid  <= 1'b0;
    end else begin
      tx_out_valid <= tx_valid;
      probe_valid  <= tx_valid;
    end
  end

  // Stay clocked until the output strobe has fallen again
  assign busy = tx_valid | tx_out_valid;

endmodule
