// ============================================================================
// odc_sram_dp64x32.sv : two-port 64x32 SRAM wrapper with a test select
// ============================================================================

module odc_sram_dp64x32 (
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
  input  logic [5:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata_b
);

  // ==========================================================================
  // Test select
  // ==========================================================================

  // The macro has no BIST pins, so the test reaches every input of both
  // ports through a select. It follows BIST_EN of the other memories and is
  // held off by test_mode in the same way.
  logic select;

  assign select = bist_en & ~test_mode;

  // ==========================================================================
  // Port pins
  // ==========================================================================

  // WEN and REN keep their static values in operation, because the power
  // check weighs MEN, WEN and REN as independent of one another. Scan shift
  // clocks the macro with enables from scan flops, so MEN is gated after
  // the select.
  logic        men_a;
  logic        wen_a;
  logic        ren_a;
  logic [5:0]  addr_a;
  logic [31:0] din_a;
  logic        men_b;
  logic        wen_b;
  logic        ren_b;
  logic [5:0]  addr_b;
  logic [31:0] din_b;

  assign men_a  = (select ? bist_men_a : rd_en) & ~scan_en;
  assign wen_a  = select ? bist_wen : 1'b0;
  assign ren_a  = select ? bist_ren : 1'b1;
  assign addr_a = select ? bist_addr : rd_addr[5:0];
  assign din_a  = select ? bist_din : 32'd0;

  assign men_b  = (select ? bist_men_b : wr_en) & ~scan_en;
  assign wen_b  = select ? bist_wen : 1'b1;
  assign ren_b  = select ? bist_ren : 1'b0;
  assign addr_b = select ? bist_addr : wr_addr[5:0];
  assign din_b  = select ? bist_din : wr_data;

  RM_IHPSG13_2P_64x32_c2 u_macro (
    .A_CLK  (clk),
    .A_MEN  (men_a),
    .A_WEN  (wen_a),
    .A_REN  (ren_a),
    .A_ADDR (addr_a),
    .A_DIN  (din_a),
    .A_DLY  (1'b1),
    .A_DOUT (rd_data),
    .B_CLK  (clk),
    .B_MEN  (men_b),
    .B_WEN  (wen_b),
    .B_REN  (ren_b),
    .B_ADDR (addr_b),
    .B_DIN  (din_b),
    .B_DLY  (1'b1),
    .B_DOUT (bist_rdata_b)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No access at the macro edges either side of a select change, no port
  // writing and reading at once, no functional access in test, the test
  // side at rest outside it, and the frame buffers in the low 64 words.
  logic functional_a;
  logic functional_b;

  assign functional_a = rd_en & ~scan_en;
  assign functional_b = wr_en & ~scan_en;

  select_switch_a : assert property (@(posedge clk) select != $past(select) |-> !men_a && !$past(men_a));
  select_switch_b : assert property (@(posedge clk) select != $past(select) |-> !men_b && !$past(men_b));
  one_access_a    : assert property (@(posedge clk) !(men_a && wen_a && ren_a));
  one_access_b    : assert property (@(posedge clk) !(men_b && wen_b && ren_b));
  select_only     : assert property (@(posedge clk) select |-> !functional_a && !functional_b);
  test_at_rest    : assert property (@(posedge clk) !scan_en && !bist_en
                                     |-> !(bist_men_a || bist_men_b || bist_wen || bist_ren)
                                         && bist_addr == '0 && bist_din == '0);
  low_words_a     : assert property (@(posedge clk) functional_a |-> rd_addr[7:6] == 2'b00);
  low_words_b     : assert property (@(posedge clk) functional_b |-> wr_addr[7:6] == 2'b00);

endmodule
