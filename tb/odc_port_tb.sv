// ============================================================================
// odc_port_tb.sv : register port accesses cut by either reset
// ============================================================================

`timescale 1ns/100fs

// Value-change monitors
`define CORE_SIDE(path) always @(dut.path) edge_check(`"path`", 1'b1, 32'(dut.path));
`define CFG_SIDE(path)  always @(dut.path) edge_check(`"path`", 1'b0, 32'(dut.path));
`define CORE_GATE(path) `CORE_SIDE(path.enable) initial listed_gates[`"path`"] = 1'b1;

module odc_port_tb;

  // ==========================================================================
  // Write-path signals
  // ==========================================================================
  // Each may change only in the time step of a rising edge of its own clock.
  // A reset that moves one between edges can land in the setup window of a
  // clock gate or of a register that is not being reset, so some bits load
  // and others do not. Zero-delay simulation never shows that as a wrong
  // value, so the timing of the change itself is checked. A name that is no
  // longer in the RTL stops elaboration, and a clock gate in u_regs that is
  // missing here is reported by the census.

  bit listed_gates [string];

  `CORE_SIDE(u_regs.state)
  `CORE_SIDE(u_regs.write_strobe)
  `CORE_SIDE(u_regs.start)
  `CORE_SIDE(u_regs.reg_gain_we)
  `CORE_GATE(u_regs.u_cg_access)
  `CORE_GATE(u_regs.u_cg_ctrl)
  `CORE_GATE(u_regs.u_cg_corr_cfg)
  `CORE_GATE(u_regs.u_cg_growth_cfg)
  `CORE_GATE(u_regs.u_cg_rise_floor)
  `CORE_GATE(u_regs.u_cg_gain_limits)
  `CORE_GATE(u_regs.u_cg_gain_steps)
  `CORE_GATE(u_regs.u_cg_gain_release)
  `CORE_GATE(u_regs.u_cg_margin_min)
  `CORE_GATE(u_regs.u_cg_latch)
  `CORE_GATE(u_regs.u_cg_rdata)

  `CFG_SIDE(u_reg_port.state)
  `CFG_SIDE(u_reg_port.hold_load)
  `CFG_SIDE(u_reg_port.rdata_load)
  `CFG_SIDE(u_reg_port.we_hold)
  `CFG_SIDE(u_reg_port.addr_hold)
  `CFG_SIDE(u_reg_port.wdata_hold)

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD = 7.2338;
  localparam real CFG_PERIOD  = 40.0;
  localparam real CFG_PHASE   = 13.0417;

  logic    core_clk  = 1'b0;
  logic    cfg_clk   = 1'b0;
  realtime core_edge = 0.0;
  realtime cfg_edge  = 0.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge cfg_clk)  cfg_edge  = $realtime;

  // ==========================================================================
  // Sweep settings
  // ==========================================================================
  // Resets fall every STEP from the edge that raises the request to the end
  // of its acknowledge (phase G). The two clocks drift against each other
  // from one access to the next, so the resets also land in every phase of
  // core_clk. The write strobe is high between the third and fourth core_clk
  // edges after the request level, 94 to 117 ns after the request edge, and
  // that band is swept again every FINE_STEP. SHORT_PULSE is below the
  // documented minimum on purpose.

  localparam real STEP         = 0.25;
  localparam real SPAN         = 520.0;
  localparam real FINE_FROM    = 94.0;
  localparam real FINE_TO      = 117.0;
  localparam real FINE_STEP    = 0.05;
  localparam real SHORT_PULSE  = 3.0;
  localparam real LONG_PULSE   = 5.0 * CFG_PERIOD;
  localparam real CLOSE        = 1.0;    // ns before a core_clk edge
  localparam int  ACK_TIMEOUT  = 100;    // cfg_clk edges
  localparam int  EARLIEST_ACK = 7;      // cfg_clk edges, reg_ack at n + 7
  localparam int  PRINTED      = 2;      // lines for each kind of violation

  // Cut registers, with two values whose bits differ widely
  localparam int REGISTERS = 4;

  localparam string       NAME        [REGISTERS] = '{"GAIN_LIMITS", "GAIN",        "CTRL",        "CORR_CFG"};
  localparam logic [9:0]  ADDRESS     [REGISTERS] = '{10'h006,       10'h00A,       10'h001,       10'h003};
  localparam logic [31:0] VALUE_A     [REGISTERS] = '{32'h0200_0180, 32'h0000_0200, 32'h0000_0005, 32'h0000_A584};
  localparam logic [31:0] VALUE_B     [REGISTERS] = '{32'h01FF_007F, 32'h0000_01FF, 32'h0000_000A, 32'h0000_5A48};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'hFFFF_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0064};

  // GAIN_STEPS is never cut and must keep its value through a cfg reset
  localparam logic [9:0]  WITNESS_ADDRESS = 10'h007;
  localparam logic [31:0] WITNESS_VALUE   = 32'h0010_0060;
  localparam logic [31:0] WITNESS_RESET   = 32'h0008_0030;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        tx_out_valid;
  logic [15:0] gain_word;
  logic        gain_load;
  logic [7:0]  scan_out;

  odc dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .tx_in_i      (14'd0),
    .tx_in_q      (14'd0),
    .tx_in_valid  (1'b0),
    .tx_in_slot   (1'b0),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_valid (tx_out_valid),
    .res_in_i     (14'd0),
    .res_in_q     (14'd0),
    .res_in_valid (1'b0),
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
  // Bookkeeping
  // ==========================================================================

  bit          watching;
  bit          outstanding;
  bit          withdrawn;
  int          sweep;
  string       sweep_name = "start-up";
  int          trial;
  real         trial_offset;
  real         trial_pulse;
  int          trial_register;
  realtime     release_time;
  realtime     assert_time = -1.0;
  realtime     master_time;
  logic [31:0] current [REGISTERS];
  logic [31:0] written [REGISTERS];
  logic [31:0] witness;

  int          violations;
  int          violation_count [string];
  int          census_count;
  string       census [$];

  int          trials      [2];
  int          withdrawals [2];
  int          strobe_hits [2];
  int          close_hits  [2];
  int          hold_hits   [2];
  int          first_cycle [2];
  real         closest     [2] = '{1.0e9, 1.0e9};
  int          ack_min = 1 << 30;
  int          ack_max;

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void violation(input string kind, input string text);
    string key;
    key = {padded(sweep_name, 12), kind};
    violations++;
    violation_count[key]++;
    if (violation_count[key] <= PRINTED) begin
      $display("VIOLATION [%s] %s at %.3f ns: %s", sweep_name, kind, $realtime, text);
    end
  endfunction

  function automatic string trial_text();
    return $sformatf("trial %0d, %s, reset %.2f ns after the request for %.1f ns",
                     trial, NAME[trial_register], trial_offset, trial_pulse);
  endfunction

  function automatic void edge_check(input string name, input bit core_side, input logic [31:0] value);
    realtime last;
    real     period;
    if (!watching) begin
      return;
    end
    // A core reset clears every register that the core-side signals feed,
    // so their changes under it can tear nothing. The cfg side has no such
    // excuse, because the hold registers are not reset.
    if (core_side && !core_rst_n) begin
      return;
    end
    last   = core_side ? core_edge : cfg_edge;
    period = core_side ? CORE_PERIOD : CFG_PERIOD;
    if ($realtime == last) begin
      return;
    end
    violation({name, " between edges"},
              $sformatf("'h%0h, %.3f ns after a %s edge, %.3f ns before the next (%s)",
                        value, $realtime - last, core_side ? "core_clk" : "cfg_clk",
                        last + period - $realtime, trial_text()));
  endfunction

  // Every clock gate instance reports itself once at time 0
  function automatic void gate_found(input string path);
    census.push_back(path);
  endfunction

  // ==========================================================================
  // Acknowledge under reset
  // ==========================================================================

  // A reset that falls in the time step of a cfg_clk edge may let reg_ack
  // rise and clear again within that step, so the check waits for it to settle
  always @(posedge reg_ack) begin
    if (watching && (!core_rst_n || !cfg_rst_n) && $realtime != assert_time) begin
      violation("reg_ack rose under reset", trial_text());
    end
    if (watching && !outstanding && !withdrawn) begin
      violation("reg_ack with no request", trial_text());
    end
  end

  always @(negedge core_rst_n or negedge cfg_rst_n) begin
    #0.01;
    if (watching && reg_ack !== 1'b0) begin
      violation("reg_ack high under reset", trial_text());
    end
  end

  always @(posedge cfg_clk) begin
    if (watching && (!core_rst_n || !cfg_rst_n) && reg_ack !== 1'b0 && $realtime != assert_time) begin
      violation("reg_ack high under reset", trial_text());
    end
    if (watching && $isunknown(reg_ack)) begin
      violation("reg_ack unknown", trial_text());
    end
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  // Called in the time step of a cfg_clk edge
  task automatic raise(input logic we, input logic [9:0] address, input logic [31:0] data);
    reg_we      <= we;
    reg_addr    <= address;
    reg_wdata   <= data;
    reg_req     <= 1'b1;
    outstanding  = 1'b1;
    withdrawn    = 1'b0;
  endtask

  // Waits for the acknowledge and finishes the handshake on a cfg_clk edge
  // with reg_ack low. Returns the edges to the acknowledge, 0 for none.
  task automatic complete(output int edges, output logic [31:0] data);
    int count;
    edges = 0;
    data  = 'x;

    for (count = 1; count <= ACK_TIMEOUT; count++) begin
      @(posedge cfg_clk);
      if (withdrawn) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        edges       = count;
        data        = reg_rdata;
        outstanding = 1'b0;
        reg_req    <= 1'b0;
        break;
      end
    end

    if (edges != 0) begin
      ack_min = (edges < ack_min) ? edges : ack_min;
      ack_max = (edges > ack_max) ? edges : ack_max;
      if (edges < EARLIEST_ACK) begin
        violation("acknowledge too early",
                  $sformatf("after %0d cfg_clk edges (%s)", edges, trial_text()));
      end
    end else if (!withdrawn) begin
      violation("no acknowledge", trial_text());
      reg_req     <= 1'b0;
      outstanding  = 1'b0;
      withdrawn    = 1'b1;
    end

    // A withdrawn access may still pulse reg_ack
    if (withdrawn) begin
      repeat (2) @(posedge cfg_clk);
    end
    for (count = 0; count <= ACK_TIMEOUT; count++) begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b0) begin
        break;
      end
    end
    if (count > ACK_TIMEOUT) begin
      violation("reg_ack stuck high", trial_text());
    end
    master_time = $realtime;
  endtask

  task automatic access(input logic we, input logic [9:0] address, input logic [31:0] data,
                        output int edges, output logic [31:0] read_data);
    raise(we, address, data);
    complete(edges, read_data);
  endtask

  task automatic expect_read(input string name, input logic [9:0] address, input logic [31:0] expected);
    int          edges;
    logic [31:0] data;
    access(1'b0, address, 32'd0, edges, data);
    if (edges != 0 && data !== expected) begin
      violation({name, " read wrong"},
                $sformatf("'h%h, expected 'h%h (%s)", data, expected, trial_text()));
    end
  endtask

  // ==========================================================================
  // Cut access
  // ==========================================================================

  task automatic pulse_reset(input real offset, input real pulse, input bit withdraw);
    real gap;
    #(offset);

    // Where the reset lands
    gap = core_edge + CORE_PERIOD - $realtime;
    if (dut.u_regs.write_strobe === 1'b1) begin
      strobe_hits[sweep]++;
      closest[sweep] = (gap < closest[sweep]) ? gap : closest[sweep];
      if (gap < CLOSE) begin
        close_hits[sweep]++;
      end
    end
    if (dut.u_reg_port.hold_load === 1'b1) begin
      hold_hits[sweep]++;
    end

    // The master drops a request it has not seen acknowledged. A reset in the
    // time step of the raise must still find reg_req high, hence the
    // nonblocking drop.
    if (withdraw && outstanding) begin
      reg_req    <= 1'b0;
      outstanding = 1'b0;
      withdrawn   = 1'b1;
      withdrawals[sweep]++;
    end

    assert_time = $realtime;
    if (sweep == 0) begin
      cfg_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      current    = RESET_VALUE;
      witness    = WITNESS_RESET;
    end
    #(pulse);
    cfg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    release_time = $realtime;
  endtask

  // Called in the time step of a cfg_clk edge
  task automatic cut_write(input real offset, input real pulse, input int index, input bit withdraw);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          edges;

    trial_offset   = offset;
    trial_pulse    = pulse;
    trial_register = index;
    trials[sweep]++;

    // A core reset leaves the reset value instead of the old one, so the
    // written value alternates on its own there
    old_value = (sweep == 0) ? current[index] : RESET_VALUE[index];
    new_value = (((sweep == 0) ? current[index] : written[index]) === VALUE_A[index]) ? VALUE_B[index]
                                                                                     : VALUE_A[index];
    written[index] = new_value;

    raise(1'b1, ADDRESS[index], new_value);
    fork
      pulse_reset(offset, pulse, withdraw);
      complete(edges, data);
    join

    // Read back on the first cfg_clk edge after the release, or at once if
    // the master finishes later
    if (release_time >= master_time) begin
      do @(posedge cfg_clk); while ($realtime == release_time);
    end
    if ($realtime - release_time <= CFG_PERIOD) begin
      first_cycle[sweep]++;
    end
    access(1'b0, ADDRESS[index], 32'd0, edges, data);
    if (edges != 0) begin
      if (data !== old_value && data !== new_value) begin
        violation({NAME[index], " neither old nor new"},
                  $sformatf("read 'h%h, old 'h%h, new 'h%h (%s)", data, old_value, new_value, trial_text()));
      end
      current[index] = data;
    end

    expect_read("GAIN_STEPS", WITNESS_ADDRESS, witness);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int          edges;
    logic [31:0] data;
    bit          known [string];

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(posedge cfg_clk);
    watching = 1'b1;

    // Clock gates inside u_regs against the list
    foreach (census[entry]) begin
      string path;
      path = census[entry];
      if (path.substr(0, 22) == "odc_port_tb.dut.u_regs.") begin
        path = path.substr(16, path.len() - 10);
        census_count++;
        known[path] = 1'b1;
        if (!listed_gates.exists(path)) begin
          violation("clock gate not listed", path);
        end
      end
    end
    foreach (listed_gates[path]) begin
      if (!known.exists(path)) begin
        violation("listed gate not found by the census", path);
      end
    end

    // Known start values
    for (int index = 0; index < REGISTERS; index++) begin
      access(1'b1, ADDRESS[index], VALUE_A[index], edges, data);
      current[index] = VALUE_A[index];
      written[index] = VALUE_A[index];
    end
    access(1'b1, WITNESS_ADDRESS, WITNESS_VALUE, edges, data);
    witness = WITNESS_VALUE;
    for (int index = 0; index < REGISTERS; index++) begin
      expect_read(NAME[index], ADDRESS[index], current[index]);
    end
    expect_read("GAIN_STEPS", WITNESS_ADDRESS, witness);

    // cfg_rst_n, then core_rst_n
    for (sweep = 0; sweep < 2; sweep++) begin
      sweep_name = (sweep == 0) ? "cfg_rst_n" : "core_rst_n";
      for (int length = 0; length < 2; length++) begin
        real pulse;
        pulse = (length == 0) ? SHORT_PULSE : LONG_PULSE;
        for (int step = 0; step * STEP < SPAN; step++) begin
          cut_write(step * STEP, pulse, trial % REGISTERS, (trial / REGISTERS) % 2);
          trial++;
        end
        for (int step = 0; FINE_FROM + step * FINE_STEP < FINE_TO; step++) begin
          cut_write(FINE_FROM + step * FINE_STEP, pulse, trial % REGISTERS, (trial / REGISTERS) % 2);
          trial++;
        end
      end

      // Coverage the checks depend on
      if (close_hits[sweep] == 0) begin
        violation("no reset just before an edge in the write strobe", "coverage");
      end
      if (hold_hits[sweep] == 0) begin
        violation("no reset during hold_load", "coverage");
      end
      if (first_cycle[sweep] == 0) begin
        violation("no request in the first cycle after a reset", "coverage");
      end
    end
    sweep_name = "end";

    // Summary
    $display("");
    $display("Port reset summary");
    $display("sweep       trials withdrawn in_strobe under_%.0fns nearest_ns in_hold_load first_cycle", CLOSE);
    for (int index = 0; index < 2; index++) begin
      $display("%s%6d %9d %9d %9d %10.3f %12d %11d", padded((index == 0) ? "cfg_rst_n" : "core_rst_n", 12),
               trials[index], withdrawals[index], strobe_hits[index], close_hits[index],
               closest[index], hold_hits[index], first_cycle[index]);
    end
    $display("acknowledge after %0d to %0d cfg_clk edges, %0d clock gates in u_regs", ack_min, ack_max,
             census_count);
    foreach (violation_count[key]) begin
      $display("  %s%6d", padded(key, 66), violation_count[key]);
    end
    if (violations == 0) begin
      $display("PORT RESET PASS");
    end else begin
      $display("PORT RESET FAIL (%0d violations)", violations);
      $fatal(1, "port reset check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "watchdog expired");
  end

endmodule

// ============================================================================
// Clock gate census
// ============================================================================

module odc_port_gate_census;
  initial odc_port_tb.gate_found($sformatf("%m"));
endmodule

bind odc_clock_gate odc_port_gate_census u_census ();

`undef CORE_SIDE
`undef CFG_SIDE
`undef CORE_GATE
