// ============================================================================
// odc_sram_sp64x64.sv : single-port 64x64 SRAM wrapper
// ============================================================================

module odc_sram_sp64x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  // ==========================================================================
  // Enables
  // ==========================================================================

  // Scan shift clocks the macro with enables from scan flops, so no enable
  // may reach it then, and BIST_EN holds through a whole scan session.
  logic men;
  logic bist_men_pin;
  logic bist_en_pin;

  assign men          = en & ~scan_en;
  assign bist_men_pin = bist_men & ~scan_en;
  assign bist_en_pin  = bist_en & ~test_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No access at the macro edges either side of a BIST_EN change, no
  // functional access in test, and the BIST enables at rest outside it.
  logic access;

  assign access = men | bist_men_pin;

  bist_en_switch : assert property (@(posedge clk) bist_en_pin != $past(bist_en_pin) |-> !access && !$past(access));
  bist_en_only   : assert property (@(posedge clk) bist_en_pin |-> !men);
  bist_at_rest   : assert property (@(posedge clk) !scan_en && !bist_en |-> !(bist_men || bist_wen || bist_ren));

endmodule
