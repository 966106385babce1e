// ============================================================================
// odc_memory_tb.sv : SRAM accesses per frame against the schedules
// ============================================================================

`timescale 1ns/1ps

module odc_memory_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int PORTS = 7;

  // A frame's transform, bin stream and averages update end 366 cycles after
  // its last sample, and the next frame's begin 64 samples and two cycles
  // after it (578 cycles at nine cycles a sample, 642 at ten). Each frame's
  // count closes CLOSE_PHASE cycles after the last valid within FRAME_CLOSE
  // cycles (400 at nine cycles a sample, 404 at ten), which also takes in
  // the drain and estimate of a correlator window that ends with the frame.
  // A close on a valid would count that sample's need in one frame and its
  // write in the next.
  localparam int FRAME_CLOSE = 400;
  localparam int CLOSE_PHASE = 4;

  localparam int BUTTERFLIES = 6 * 32;
  localparam int BIN_READS   = 32;
  localparam int LAGS        = 128;
  localparam int AVG_BINS    = 64;

  localparam logic [9:0] TOTAL_FIRST = 10'h100;
  localparam logic [9:0] AVG_FIRST   = 10'h200;
  localparam logic [9:0] AVG_LAST    = 10'h27F;

  localparam int LISTED_LIMIT = 10;

  // ==========================================================================
  // Self-checking testbench, run as it is
  // ==========================================================================

  odc_tb bench ();

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  localparam int TOT_I    = 0;
  localparam int TOT_Q    = 1;
  localparam int STRIP0_A = 2;
  localparam int STRIP0_B = 3;
  localparam int STRIP1_A = 4;
  localparam int STRIP1_B = 5;
  localparam int AVG      = 6;

  string port_names [PORTS] = '{"u_tot_i A", "u_tot_q A", "u_strip0 A", "u_strip0 B",
                                "u_strip1 A", "u_strip1 B", "u_avg A"};

  logic [PORTS-1:0] enables;
  logic [PORTS-1:0] clocks;

  assign enables = {bench.dut.u_avg.u_macro.A_MEN,
                    bench.dut.u_strip1.u_macro.B_MEN, bench.dut.u_strip1.u_macro.A_MEN,
                    bench.dut.u_strip0.u_macro.B_MEN, bench.dut.u_strip0.u_macro.A_MEN,
                    bench.dut.u_tot_q.u_macro.A_MEN, bench.dut.u_tot_i.u_macro.A_MEN};

  assign clocks  = {bench.dut.u_avg.u_macro.A_CLK,
                    bench.dut.u_strip1.u_macro.B_CLK, bench.dut.u_strip1.u_macro.A_CLK,
                    bench.dut.u_strip0.u_macro.B_CLK, bench.dut.u_strip0.u_macro.A_CLK,
                    bench.dut.u_tot_q.u_macro.A_CLK, bench.dut.u_tot_i.u_macro.A_CLK};

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // The enables are taken on core_clk's rising edge, before the edge's own
  // updates, and an access counts only where the macro's gated clock rises
  // in the same step. An unknown enable counts as an access.

  logic [PORTS-1:0] taken;
  longint           accesses [PORTS];
  longint           edge_count = 0;

  initial foreach (accesses[port]) accesses[port] = 0;

  always @(posedge bench.core_clk) begin
    edge_count++;
    foreach (taken[port]) taken[port] = enables[port] !== 1'b0;
  end

  for (genvar port = 0; port < PORTS; port++) begin : count
    always @(posedge clocks[port]) if (taken[port]) accesses[port]++;
  end

  // ==========================================================================
  // Needed accesses
  // ==========================================================================
  // From the transmit and register pins, the growth enable and the
  // correlator's window and swap events. A frame needs 224 accesses on each
  // strip port, the averages memory 128 with growth_en and 64 when it seeds.
  // A drained window needs a read and a write of each lane's lag, and a
  // write alone in the first sweep. An estimate reads all 128 lags.

  longint needs [PORTS];
  int     sample_cycles = 9;
  int     slot_sample   = 0;
  bit     seeded        = 1'b0;
  bit     request_last  = 1'b0;
  longint close_edge    = -1;
  bit     closing       = 1'b0;
  int     frames        = 0;
  int     frames_all    = 0;

  initial foreach (needs[port]) needs[port] = 0;

  // Cycles a sample as the bench takes them
  initial void'($value$plusargs("sample_cycles=%d", sample_cycles));

  function automatic void need_both_totals(input int count);
    needs[TOT_I] += count;
    needs[TOT_Q] += count;
  endfunction

  always @(posedge bench.core_clk) begin
    int strip_b;

    // sample writes and frames
    if (!bench.core_rst_n || !bench.tx_in_slot) slot_sample = 0;
    if (bench.core_rst_n && bench.tx_in_valid && bench.tx_in_slot) begin
      strip_b = (^slot_sample[5:0]) ? STRIP1_B : STRIP0_B;
      needs[strip_b]++;
      if (slot_sample % 64 == 63) begin
        needs[STRIP0_A] += BUTTERFLIES + BIN_READS;
        needs[STRIP1_A] += BUTTERFLIES + BIN_READS;
        needs[STRIP0_B] += BUTTERFLIES;
        needs[STRIP1_B] += BUTTERFLIES;
        if (bench.dut.growth_en === 1'b1) begin
          needs[AVG] += seeded ? 2 * AVG_BINS : AVG_BINS;
          seeded = 1'b1;
        end else begin
          seeded = 1'b0;
        end
        close_edge = edge_count + FRAME_CLOSE / sample_cycles * sample_cycles + CLOSE_PHASE;
        frames++;
      end
      slot_sample++;
    end
    if (!bench.core_rst_n) seeded = 1'b0;

    // drains and estimates
    if (bench.dut.u_corr.end_live === 1'b1)
      need_both_totals(bench.dut.u_corr.tag_first_sweep_q[6] ? bench.dut.LANES : 2 * bench.dut.LANES);
    if (bench.dut.u_corr.swap === 1'b1) need_both_totals(LAGS);

    // register reads of a memory
    if (bench.reg_req && !request_last && !bench.reg_we) begin
      if (bench.reg_addr >= AVG_FIRST && bench.reg_addr <= AVG_LAST) needs[AVG]++;
      else if (bench.reg_addr >= TOTAL_FIRST && bench.reg_addr < AVG_FIRST) need_both_totals(1);
    end
    request_last = bench.reg_req;

    if (edge_count == close_edge) closing = 1'b1;
  end

  // ==========================================================================
  // Frame counts
  // ==========================================================================
  // Closed on the falling edge, after the gated clocks of the closing edge.
  // The last count runs from the last frame's close to the end of the run.

  longint counted    [PORTS];
  longint needed     [PORTS];
  longint most       [PORTS];
  longint most_need  [PORTS];
  int     exact      [PORTS];
  int     over       [PORTS];
  int     closed     = 0;
  int     listed     = 0;

  initial foreach (counted[port]) begin
    counted[port]   = 0;
    needed[port]    = 0;
    most[port]      = -1;
    most_need[port] = 0;
    exact[port]     = 0;
    over[port]      = 0;
  end

  function automatic void close_frame();
    longint count;

    for (int port = 0; port < PORTS; port++) begin
      count = accesses[port];
      if (count > most[port]) begin
        most[port]      = count;
        most_need[port] = needs[port];
      end
      if (count == needs[port]) exact[port]++;
      if (count > needs[port]) begin
        over[port]++;
        if (listed < LISTED_LIMIT)
          $display("frame %0d closing in cycle %0d: %s has %0d accesses, %0d needed",
                   closed, edge_count, port_names[port], count, needs[port]);
        listed++;
      end
      counted[port] += count;
      needed[port]  += needs[port];
      accesses[port] = 0;
      needs[port]    = 0;
    end
    frames_all += frames;
    frames      = 0;
    closed++;
  endfunction

  always @(negedge bench.core_clk) begin
    if (closing) begin
      close_frame();
      closing = 1'b0;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // odc_tb prints BENCH PASS when it reaches its end with no error, and its
  // other exits come at time zero or at the watchdog. A port that never
  // made an access fails as well, because its monitor would be watching a
  // dead net.

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  final begin
    bit  bench_pass;
    bit  pass;
    real watchdog_ns;

    close_frame();
    watchdog_ns = bench.core_period_ns * real'(bench.watchdog_cycles);
    bench_pass  = bench.started && bench.errors == 0 && $realtime < watchdog_ns - bench.core_period_ns;
    pass        = bench_pass && frames_all > 0;

    $display("");
    $display("Memory access summary");
    $display("frames %0d, counts %0d (the last from the last frame's close to the end)", frames_all, closed);
    $display("port        accesses     needed most_in_frame its_need exact_frames over_need");
    for (int port = 0; port < PORTS; port++) begin
      if (over[port] != 0 || counted[port] == 0) pass = 1'b0;
      $display("%s%8d %10d %13d %8d %12d %9d", padded(port_names[port], 12), counted[port], needed[port],
               most[port], most_need[port], exact[port], over[port]);
    end
    $display("odc_tb %s", bench_pass ? "passed" : "failed");

    if (pass) begin
      $display("MEMORY ACCESS PASS");
    end else begin
      $display("MEMORY ACCESS FAIL");
      $error("memory access check failed");
    end
  end

endmodule
