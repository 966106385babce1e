// ============================================================================
// odc_gate_tb.sv : coarse clock gates closed through the idle run
// ============================================================================

`timescale 1ns/1ps

module odc_gate_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int GATES = 6;

  // The longest work that a slot leaves behind is a frame whose last sample
  // is the slot's last. Its decision comes 369 cycles later and is held to
  // 400, and the correlator's last drain and estimate end sooner (42 plus
  // 218 cycles), so every coarse enable must be low 400 cycles after the
  // slot's last valid.
  localparam int DRAIN_LIMIT = 400;

  // ==========================================================================
  // Self-checking testbench, run as it is
  // ==========================================================================

  odc_tb bench ();

  // ==========================================================================
  // Coarse gate enables
  // ==========================================================================

  logic [GATES-1:0] enables;

  assign enables = {bench.dut.u_cg_mbist.enable,
                    bench.dut.u_cg_regs.enable,
                    bench.dut.u_cg_growth.enable,
                    bench.dut.u_cg_fft.enable,
                    bench.dut.u_cg_corr.enable,
                    bench.dut.u_cg_tx.enable};

  string gate_names   [GATES] = '{"u_cg_tx", "u_cg_corr", "u_cg_fft", "u_cg_growth", "u_cg_regs", "u_cg_mbist"};
  string enable_names [GATES] = '{"tx_enable", "corr_enable", "fft_enable", "growth_enable",
                                  "core_in_reset | reg_busy", "mbist_enable"};

  // ==========================================================================
  // Idle stretch in the case file
  // ==========================================================================
  // odc_tb marks the stretch with a FIGURE line and nothing else, so it is
  // found here from the records around the mark instead. The MODE record
  // that ends the slot is seen as the fall of bench.mode_valid, and every
  // idle period after it is one sample long, +sample_cycles cycles as in the
  // bench (nine by default). The Makefile compares the times printed here
  // with the bench's own FIGURE lines.

  int     sample_cycles = 9;
  string  setup_error   = "";
  int     lead_periods  = 0;
  int     mark_periods  = 0;
  int     valid_falls   = 0;
  longint edge_count    = 0;
  longint stretch_from  = -1;
  longint stretch_to    = -1;
  longint start_ns      = -1;
  longint end_ns        = -1;

  function automatic void find_stretch();
    logic [63:0] word;
    int          mark;
    bit          valid;

    mark = -1;
    for (int record = 2; record < 2 + bench.command_count; record++) begin
      word = bench.case_words[record];
      if (word[63:56] == bench.OP_MARK && word[0]) begin
        mark = record;
        break;
      end
    end
    if (mark < 4) begin
      setup_error = "no idle mark in the case file";
      return;
    end

    // idle MODE, RUN, mark, RUN, end mark
    if (bench.case_words[mark - 2] != {bench.OP_MODE, 56'd0}
        || bench.case_words[mark - 1][63:56] != bench.OP_RUN
        || bench.case_words[mark + 1][63:56] != bench.OP_RUN
        || bench.case_words[mark + 2] != {bench.OP_MARK, 56'd0}) begin
      setup_error = $sformatf("records %0d to %0d around the idle mark are not idle MODE, RUN, mark, RUN, end mark",
                              mark - 2, mark + 2);
      return;
    end
    lead_periods = int'(bench.case_words[mark - 1][31:0]);
    mark_periods = int'(bench.case_words[mark + 1][31:0]);

    // count the falls of mode_valid up to the idle MODE
    valid = 1'b0;
    for (int record = 2; record <= mark - 2; record++) begin
      word = bench.case_words[record];
      if (word[63:56] == bench.OP_MODE) begin
        if (valid && !word[1]) valid_falls++;
        valid = word[1];
      end
    end
    if (valid_falls == 0) setup_error = "the idle mark does not follow samples";
  endfunction

  initial begin : locate
    void'($value$plusargs("sample_cycles=%d", sample_cycles));
    @(posedge bench.started);
    find_stretch();
    if (setup_error == "") begin
      repeat (valid_falls) @(negedge bench.mode_valid);
      stretch_from = edge_count + longint'(lead_periods * sample_cycles);
      stretch_to   = stretch_from + longint'(mark_periods * sample_cycles);
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Sampled on core_clk's rising edge, before the edge's own updates, which
  // is the value that the gate's latch holds for that edge. An unknown
  // enable counts as open. The stretch covers the edges after the start
  // mark up to the end mark.

  longint high_cycles [GATES];
  longint first_high  [GATES];
  longint last_high   [GATES];
  longint last_valid = -1;

  initial begin
    foreach (high_cycles[gate]) begin
      high_cycles[gate] = 0;
      first_high[gate]  = -1;
      last_high[gate]   = -1;
    end
  end

  always @(posedge bench.core_clk) begin
    edge_count++;

    // before the stretch
    if (stretch_from < 0 || edge_count <= stretch_from) begin
      if (bench.dut.tx_in_valid && bench.dut.tx_in_slot) last_valid = edge_count;
      for (int gate = 0; gate < GATES; gate++)
        if (enables[gate] !== 1'b0) last_high[gate] = edge_count;
    end

    // inside the stretch
    if (stretch_from >= 0 && edge_count > stretch_from && edge_count <= stretch_to) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (enables[gate] !== 1'b0) begin
          if (high_cycles[gate] == 0) first_high[gate] = edge_count - stretch_from;
          high_cycles[gate]++;
        end
      end
    end

    if (edge_count == stretch_from) start_ns = longint'($realtime + bench.DRIVE_NS);
    if (edge_count == stretch_to)   end_ns   = longint'($realtime + bench.DRIVE_NS);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // odc_tb prints BENCH PASS when it reaches its end with no error. Its
  // other exits come at time zero or at the watchdog, and neither counts an
  // error, so they are excluded here by time. A gate never seen open before
  // the stretch also fails, because its monitor would be watching a dead net.

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  final begin
    bit     bench_pass;
    bit     pass;
    longint open_after [GATES];
    real    watchdog_ns;

    watchdog_ns = bench.core_period_ns * real'(bench.watchdog_cycles);
    bench_pass  = bench.started && bench.errors == 0 && $realtime < watchdog_ns - bench.core_period_ns;
    pass        = bench_pass && setup_error == "" && end_ns >= 0 && last_valid >= 0;

    $display("");
    $display("Gate check summary");
    if (setup_error != "") $display("case file: %s", setup_error);
    $display("idle stretch %0d ns to %0d ns, %0d cycles, last slot sample in cycle %0d",
             start_ns, end_ns, stretch_to - stretch_from, last_valid);
    $display("gate        enable                    high_in_stretch first_high open_after_slot limit");
    for (int gate = 0; gate < GATES; gate++) begin
      open_after[gate] = (last_high[gate] > last_valid) ? last_high[gate] - last_valid : 0;
      if (high_cycles[gate] != 0 || open_after[gate] > DRAIN_LIMIT || last_high[gate] < 0) pass = 1'b0;
      $display("%s%s%15d %10s %15d %5d", padded(gate_names[gate], 12), padded(enable_names[gate], 26),
               high_cycles[gate], (first_high[gate] < 0) ? "-" : $sformatf("%0d", first_high[gate]),
               open_after[gate], DRAIN_LIMIT);
    end
    $display("odc_tb %s", bench_pass ? "passed" : "failed");

    if (pass) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL");
      $error("gate check failed");
    end
  end

endmodule
