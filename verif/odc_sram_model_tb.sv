// ============================================================================
// odc_sram_model_tb.sv : pin checks of the 64x32 strip fault model
// ============================================================================

`timescale 1ns/1ps

module odc_sram_model_tb;

  import odc_sram_fault_pkg::*;

  logic        clk    = 1'b0;
  logic        a_men  = 1'b0;
  logic        a_wen  = 1'b0;
  logic        a_ren  = 1'b1;
  logic [5:0]  a_addr = '0;
  logic        b_men  = 1'b0;
  logic        b_wen  = 1'b1;
  logic        b_ren  = 1'b0;
  logic [5:0]  b_addr = '0;
  logic [31:0] b_din  = '0;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_64x32_c2 u_strip0 (
    .A_CLK  (clk),
    .A_MEN  (a_men),
    .A_WEN  (a_wen),
    .A_REN  (a_ren),
    .A_ADDR (a_addr),
    .A_DIN  (32'd0),
    .A_DLY  (1'b1),
    .A_DOUT (a_dout),
    .B_CLK  (clk),
    .B_MEN  (b_men),
    .B_WEN  (b_wen),
    .B_REN  (b_ren),
    .B_ADDR (b_addr),
    .B_DIN  (b_din),
    .B_DLY  (1'b1),
    .B_DOUT (b_dout)
  );

  always #5 clk = ~clk;

  task automatic edge_with(input logic men, input logic wen, input logic ren, input bit test);
    @(negedge clk);
    testing = test;
    a_men   = men;
    a_wen   = wen;
    a_ren   = ren;
    @(negedge clk);
    a_men   = 1'b0;
  endtask

  // A functional write on port B and read on port A pass. With
  // +violation=both port A writes and reads at once in a test, and with
  // +violation=static it writes outside one.
  initial begin
    string violation;

    if (!$value$plusargs("violation=%s", violation)) violation = "none";
    @(negedge clk);
    b_men = 1'b1;
    b_din = 32'h1234_5678;
    b_addr = 6'd9;
    @(negedge clk);
    b_men = 1'b0;
    a_addr = 6'd9;
    edge_with(1'b1, 1'b0, 1'b1, 1'b0);
    if (a_dout !== 32'h1234_5678) $error("read 0x%08h, written 0x12345678", a_dout);

    case (violation)
      "both":   edge_with(1'b1, 1'b1, 1'b1, 1'b1);
      "static": edge_with(1'b1, 1'b1, 1'b0, 1'b0);
      default:  edge_with(1'b1, 1'b1, 1'b0, 1'b1);
    endcase
    repeat (2) @(negedge clk);
    $display("SRAM MODEL %s: %0d violations", violation, violations);
    if (violations == 0) $display("SRAM MODEL PASS");
    $finish;
  end

endmodule
