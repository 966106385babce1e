// ============================================================================
// odc_sram_dp256x32.sv : two-port 256x32 SRAM wrapper, A reads, B writes
// ============================================================================

module odc_sram_dp256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_men_a,
  input  logic        bist_men_b,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_rdata_b
);

  // ==========================================================================
  // Enables
  // ==========================================================================

  // Scan shift clocks the macro with enables from scan flops, so no enable
  // may reach it then, and BIST_EN holds through a whole scan session.
  logic men_a;
  logic men_b;
  logic bist_men_a_pin;
  logic bist_men_b_pin;
  logic bist_en_pin;

  assign men_a          = rd_en & ~scan_en;
  assign men_b          = wr_en & ~scan_en;
  assign bist_men_a_pin = bist_men_a & ~scan_en;
  assign bist_men_b_pin = bist_men_b & ~scan_en;
  assign bist_en_pin    = bist_en & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_a),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men_a_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (clk),
    .B_MEN       (men_b),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (bist_rdata_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_men_b_pin),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_bm)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No access at the macro edges either side of a BIST_EN change, no
  // functional access in test, and the BIST enables at rest outside it.
  logic access_a;
  logic access_b;

  assign access_a = men_a | bist_men_a_pin;
  assign access_b = men_b | bist_men_b_pin;

  bist_en_switch_a : assert property (@(posedge clk) bist_en_pin != $past(bist_en_pin) |-> !access_a && !$past(access_a));
  bist_en_switch_b : assert property (@(posedge clk) bist_en_pin != $past(bist_en_pin) |-> !access_b && !$past(access_b));
  bist_en_only     : assert property (@(posedge clk) bist_en_pin |-> !men_a && !men_b);
  bist_at_rest     : assert property (@(posedge clk) !scan_en && !bist_en
                                      |-> !(bist_men_a || bist_men_b || bist_wen || bist_ren));

endmodule
