// ============================================================================
// odc_scan_tb.sv : shift simulation through every scan chain
// ============================================================================

`timescale 1ns/1ps

module odc_scan_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int  SHIFTS = 1400;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic [SHIFTS-1:0] sent [CHAINS];
  logic [SHIFTS-1:0] seen [CHAINS];
  int                expected_length [CHAINS];
  int                failures;
  int                length;
  int                wrong;

  always #(PERIOD / 2.0) scan_clk = ~scan_clk;

  // Both clock pins on the tester's one shift clock, resets released
  odc dut (
    .core_clk     (scan_clk),
    .cfg_clk      (scan_clk),
    .core_rst_n   (1'b1),
    .cfg_rst_n    (1'b1),
    .tx_in_i      (14'd0),
    .tx_in_q      (14'd0),
    .tx_in_valid  (1'b0),
    .tx_in_slot   (1'b0),
    .tx_out_i     (),
    .tx_out_q     (),
    .tx_out_valid (),
    .res_in_i     (14'd0),
    .res_in_q     (14'd0),
    .res_in_valid (1'b0),
    .gain_word    (),
    .gain_load    (),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (10'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "no +chain%0d=LENGTH given", chain);
      end
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        sent[chain][bit_index] = 1'($urandom);
      end
    end

    // Data changes on the falling edge, away from the shifting edge
    scan_in = '0;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // ========================================================================
    // Compare each chain with its input, delayed by its length
    // ========================================================================
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected_length[chain];
      wrong  = 0;
      for (int cycle = length; cycle < SHIFTS; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        failures++;
        $error("chain %0d: %0d of %0d shifted bits wrong at length %0d", chain, wrong, SHIFTS - length, length);
      end else begin
        $display("chain %0d: %0d bits through %0d flops", chain, SHIFTS - length, length);
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
