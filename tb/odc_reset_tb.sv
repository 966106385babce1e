// ============================================================================
// odc_reset_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module odc_reset_tb;

  localparam real CFG_PERIOD = 40.0;

  // One sample at 15.36 MS/s, and the cycles a sample of the build
  localparam real SAMPLE_NS    = 1000.0 / 15.36;
`ifdef ODC_153MHZ
  localparam int  BUILD_CYCLES = 10;
`else
  localparam int  BUILD_CYCLES = 9;
`endif

  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [13:0] tx_in_i;
  logic [13:0] tx_in_q;
  logic        tx_in_valid;
  logic        tx_in_slot;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        tx_out_valid;
  logic [13:0] res_in_i;
  logic [13:0] res_in_q;
  logic        res_in_valid;
  logic [15:0] gain_word;
  logic        gain_load;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  int checks;
  int failures;
  int loads;

  // The core period and the cycles a sample come from +period_ns and
  // +sample_cycles, and must be the clock plan of the build
  real core_period   = 7.2338;
  int  sample_cycles = 9;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("sample_cycles=%d", sample_cycles));
    if (sample_cycles != BUILD_CYCLES)
      $fatal(1, "+sample_cycles=%0d, but the build runs %0d cycles a sample", sample_cycles, BUILD_CYCLES);
    if (core_period * sample_cycles < SAMPLE_NS - 0.001 || core_period * sample_cycles > SAMPLE_NS + 0.001)
      $fatal(1, "+period_ns=%0.4f does not give %0d cycles a sample at 15.36 MS/s, which takes %0.4f ns",
             core_period, sample_cycles, SAMPLE_NS / sample_cycles);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(CFG_PERIOD / 2.0)  cfg_clk  = ~cfg_clk;

  odc dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .tx_in_i      (tx_in_i),
    .tx_in_q      (tx_in_q),
    .tx_in_valid  (tx_in_valid),
    .tx_in_slot   (tx_in_slot),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_valid (tx_out_valid),
    .res_in_i     (res_in_i),
    .res_in_q     (res_in_q),
    .res_in_valid (res_in_valid),
    .gain_word    (gain_word),
    .gain_load    (gain_load),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic expect_known(input string name, input logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      $error("unknown %s = %h at %0t", name, value, $time);
    end
  endtask

  // Control outputs are known on every core edge once reset has acted
  logic watching = 1'b0;

  always @(posedge core_clk) begin
    if (watching) begin
      expect_known("tx_out_valid", {31'd0, tx_out_valid});
      expect_known("gain_load", {31'd0, gain_load});
      expect_known("gain_word", {16'd0, gain_word});
      expect_known("reg_ack", {31'd0, reg_ack});
      if (tx_out_valid) begin
        expect_known("tx_out_i", {18'd0, tx_out_i});
        expect_known("tx_out_q", {18'd0, tx_out_q});
      end
      if (gain_load) begin
        loads++;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    reg_we    <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do @(posedge cfg_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    tx_in_i      = '0;
    tx_in_q      = '0;
    tx_in_valid  = 1'b0;
    tx_in_slot   = 1'b0;
    res_in_i     = '0;
    res_in_q     = '0;
    res_in_valid = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;

    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (10) @(posedge core_clk);
    watching = 1'b1;

    // Probe, growth and gain on, with a short settling time
    register_write(10'h004, 32'h0002_3082);
    register_write(10'h001, 32'h0000_0007);

    // One slot of eight frames on a random transmit stream
    @(posedge core_clk);
    tx_in_slot <= 1'b1;
    repeat (4) @(posedge core_clk);
    for (int sample = 0; sample < 8 * 64; sample++) begin
      tx_in_i      <= 14'($urandom);
      tx_in_q      <= 14'($urandom);
      res_in_i     <= 14'($urandom);
      res_in_q     <= 14'($urandom);
      tx_in_valid  <= 1'b1;
      res_in_valid <= 1'b1;
      @(posedge core_clk);
      tx_in_valid  <= 1'b0;
      res_in_valid <= 1'b0;
      repeat (sample_cycles - 1) @(posedge core_clk);
    end
    tx_in_slot <= 1'b0;
    repeat (600) @(posedge core_clk);

    if (loads != 8) begin
      failures++;
      $error("expected 8 gain_load pulses, saw %0d", loads);
    end
    $display("four-state reset check: %0d checks, %0d failures, %0d gain_load pulses", checks, failures, loads);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "four-state reset check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog expired");
  end

endmodule
