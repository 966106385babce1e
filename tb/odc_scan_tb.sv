// ============================================================================
// odc_scan_tb.sv : shift simulation through every scan chain
// ============================================================================

`timescale 1ns/1ps

module odc_scan_tb;

  import odc_sram_fault_pkg::*;

  localparam int  CHAINS = 8;
  localparam int  MEMORIES = 5;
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
  bit                memory_only;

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

  // Without chain lengths, as on a netlist before layout, only the memory
  // models' access monitor is checked. An RTL run can leave out the RTL's
  // assertions, which do not hold with the flops at X.
  initial begin
    memory_only = $test$plusargs("memory_only");
    if ($test$plusargs("no_assertions")) $assertoff(0, dut);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (memory_only) begin
        expected_length[chain] = 0;
      end else if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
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
    for (int chain = 0; chain < CHAINS && !memory_only; chain++) begin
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

    if (!memory_only) $display("%0d passed, %0d failed", CHAINS - failures, failures);

    // ========================================================================
    // Memory accesses on either pin set
    // ========================================================================
    $display("memory models %0d, watched %0d, accesses %0d, rule violations %0d", models, watched, accesses,
             violations);
    if (models != MEMORIES || watched != MEMORIES) begin
      failures++;
      $error("%0d of %0d memory models watch for accesses", watched, MEMORIES);
    end
    if (accesses != 0 || violations != 0) begin
      failures++;
      $error("memory accesses during shift");
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("memory %0d: %0d clock edges", memory, clock_edges[memory]);
      if (clock_edges[memory] < SHIFTS) begin
        failures++;
        $error("memory %0d clocked on %0d of %0d shifts", memory, clock_edges[memory], SHIFTS);
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan shift failed");
    end
    if (memory_only) $display("SCAN SHIFT PASS, memory accesses only, no chain checked");
    else             $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
