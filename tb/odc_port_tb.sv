// ============================================================================
// odc_port_tb.sv : register port accesses cut by either reset
// ============================================================================

`timescale 1ns/100fs

// Value-change monitors
`define CORE_SIDE(path)  always @(dut.path) edge_check(`"path`", 1'b1, 1'b1, 32'(dut.path));
`define CORE_TAKEN(path) always @(dut.path) edge_check(`"path`", 1'b1, 1'b0, 32'(dut.path));
`define CFG_SIDE(path)   always @(dut.path) edge_check(`"path`", 1'b0, 1'b0, 32'(dut.path));
`define CORE_GATE(path)  `CORE_SIDE(path.enable) initial listed_gates[`"path`"] = 1'b1;

module odc_port_tb;

  // ==========================================================================
  // Transfer-path signals
  // ==========================================================================
  // Each may change only in the time step of a rising edge of its own clock.
  // A reset that moves one between edges can land in the setup window of a
  // clock gate or of a register that is not being reset, so some bits load
  // and others do not. Zero-delay simulation never shows that as a wrong
  // value, so the timing of the change itself is checked. A name that is no
  // longer in the RTL stops elaboration, and a clock gate in u_regs that is
  // missing here is reported by the census. rdata_hold is taken by the cfg
  // side without a synchronizer, so even a core reset must not move it
  // between core_clk edges.

  bit listed_gates [string];

  `CORE_SIDE(u_regs.state)
  `CORE_SIDE(u_regs.write_strobe)
  `CORE_SIDE(u_regs.start)
  `CORE_SIDE(u_regs.reg_gain_we)
  `CORE_SIDE(u_regs.average_latch)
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
  `CORE_TAKEN(u_regs.rdata_hold)

  `CFG_SIDE(u_reg_port.state)
  `CFG_SIDE(u_reg_port.ack_seen)
  `CFG_SIDE(u_reg_port.capture)
  `CFG_SIDE(u_reg_port.hold_load)
  `CFG_SIDE(u_reg_port.rdata_load)
  `CFG_SIDE(u_reg_port.we_hold)
  `CFG_SIDE(u_reg_port.addr_hold)
  `CFG_SIDE(u_reg_port.wdata_hold)

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_PHASE  = 13.0417;

  // One sample at 15.36 MS/s, and the cycles a sample of the build
  localparam real SAMPLE_NS    = 1000.0 / 15.36;
`ifdef ODC_153MHZ
  localparam int  BUILD_CYCLES = 10;
`else
  localparam int  BUILD_CYCLES = 9;
`endif

  logic    core_clk  = 1'b0;
  logic    cfg_clk   = 1'b0;
  realtime core_edge = 0.0;
  realtime cfg_edge  = 0.0;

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
  // core_clk. The write strobe and the core's load of a plain read are high
  // between the third and fourth core_clk edges after the request level,
  // which rises two cfg_clk cycles after the request edge. That band is swept
  // again every FINE_STEP, from the earliest third edge to a core period past
  // the latest fourth (94 to 117 ns at 7.2338 ns), and the strobes of the
  // write sweeps that no reset reached must fall inside it. SHORT_PULSE is
  // below the documented minimum on purpose.
  // The capture sweep times a core reset from the cfg_clk edge that raises
  // the read data load instead, every FINE_STEP through the whole cycle up
  // to and including the capture edge, because a memory read's capture edge
  // moves with the unit's wait.

  localparam real STEP         = 0.25;
  localparam real SPAN         = 520.0;
  localparam real FINE_STEP    = 0.05;
  localparam real SHORT_PULSE  = 3.0;
  localparam real LONG_PULSE   = 5.0 * CFG_PERIOD;
  localparam real CLOSE        = 1.0;    // ns before a core_clk edge
  localparam int  ACK_TIMEOUT  = 100;    // cfg_clk edges
  localparam int  EARLIEST_ACK = 7;      // cfg_clk edges, reg_ack at n + 7
  localparam int  ACK_LOW      = 6;      // cfg_clk edges, reg_ack low at m + 6
  localparam int  PRINTED      = 2;      // lines for each kind of violation
  localparam real NEAR         = 0.001;  // ns, same time step
  localparam real PHASE_BIN    = 0.05;   // ns, core_clk phase coverage

  // Fine band and phase bins of the core period, set once it is read
  real fine_from;
  real fine_to;
  int  phase_bins;

  // Test mode takes only a short sweep, at a stride that shares no period
  // with either clock. Its pulses keep the documented minimum, because
  // nothing stretches a shorter one there and the transfer control on
  // either side may miss it.
  localparam int  TEST_TRIALS  = 48;
  localparam real TEST_STRIDE  = 12.71;
  localparam real MIN_PULSE    = 4.0 * CFG_PERIOD;

  // ==========================================================================
  // Sweeps, phases and outcomes
  // ==========================================================================

  localparam int    SWEEPS     = 7;
  localparam string SWEEP_NAME [SWEEPS] = '{"cfg write", "core write", "cfg read", "core read",
                                            "capture", "test cfg", "test core"};
  localparam bit    CORE_RESET [SWEEPS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
  localparam int    CAPTURE    = 4;
  localparam int    TEST_CFG   = 5;

  localparam int    PHASES     = 9;
  localparam string PHASE_NAME [PHASES] = '{"early", "A", "B", "C", "D", "E", "F", "G", "late"};
  localparam int    EARLY      = 0;
  localparam int    PHASE_A    = 1;
  localparam int    PHASE_B    = 2;
  localparam int    PHASE_C    = 3;
  localparam int    PHASE_D    = 4;
  localparam int    PHASE_E    = 5;
  localparam int    PHASE_F    = 6;
  localparam int    PHASE_G    = 7;
  localparam int    LATE       = 8;

  // Outcome of a cut access. SAME is a read whose value a core reset does
  // not change, so it fits either old or new.
  localparam int    OUTCOMES     = 5;
  localparam string OUTCOME_NAME [OUTCOMES] = '{"old", "new", "same", "none", "withdrawn"};
  localparam int    OLD          = 0;
  localparam int    NEW          = 1;
  localparam int    SAME         = 2;
  localparam int    NONE         = 3;
  localparam int    WITHDRAWN    = 4;

  // ==========================================================================
  // Registers and memories
  // ==========================================================================

  // Cut writes, with two values whose bits differ widely
  localparam int REGISTERS = 4;

  localparam string       NAME        [REGISTERS] = '{"GAIN_LIMITS", "GAIN",        "CTRL",        "CORR_CFG"};
  localparam logic [9:0]  ADDRESS     [REGISTERS] = '{10'h006,       10'h00A,       10'h001,       10'h003};
  localparam logic [31:0] VALUE_A     [REGISTERS] = '{32'h0200_0180, 32'h0000_0200, 32'h0000_0005, 32'h0000_A584};
  localparam logic [31:0] VALUE_B     [REGISTERS] = '{32'h01FF_007F, 32'h0000_01FF, 32'h0000_000A, 32'h0000_5A48};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'hFFFF_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0064};

  // GAIN_STEPS is never cut by a write and must keep its value through a
  // cfg reset
  localparam logic [9:0]  WITNESS_ADDRESS = 10'h007;
  localparam logic [31:0] WITNESS_VALUE   = 32'h0010_0060;
  localparam logic [31:0] WITNESS_OTHER   = 32'h00EF_009F;
  localparam logic [31:0] WITNESS_RESET   = 32'h0008_0030;

  localparam logic [9:0]  ID_ADDRESS      = 10'h000;
  localparam logic [31:0] ID_VALUE        = 32'h0DC1_1810;

  // Cut reads. The plain registers are GAIN_LIMITS and GAIN_STEPS, the
  // totals take 0x100 to 0x1FF and the averages 0x200 to 0x27F.
  localparam int    KINDS     = 6;
  localparam string KIND_NAME [KINDS] = '{"GAIN_LIMITS", "GAIN_STEPS", "TOTAL_I", "TOTAL_Q", "AVG_LOW",
                                          "AVG_HIGH"};
  localparam int    TOTAL_WORDS = 256;
  localparam int    BINS        = 64;
  localparam logic [9:0] TOTAL_BASE   = 10'h100;
  localparam logic [9:0] AVERAGE_BASE = 10'h200;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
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
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // The kit's memory models start unknown, which would hide stale or
  // cleared read data, so every word is given a distinct value at time 0.
  // The check then learns the contents through the port like any master.
  initial begin
    for (int word = 0; word < TOTAL_WORDS; word++) begin
      dut.u_tot_i.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 32'h9E37_79B9 * (word + 1);
      dut.u_tot_q.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = (32'h85EB_CA6B * (word + 1)) ^ 32'h5A5A_5A5A;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      dut.u_avg.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bin] = {32'hC2B2_AE35 * (bin + 1),
                                                                   32'h27D4_EB2F * (bin + 1)};
    end
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  bit          watching;
  bit          sweeping;
  bit          edge_timing = 1'b1;
  bit          outstanding;
  bit          withdrawn;
  bit          access_read;
  int          sweep;
  string       sweep_name = "start-up";
  int          trial;
  int          trial_kind;
  real         trial_offset;
  string       trial_origin = "the request";
  real         trial_pulse;
  string       trial_target = "none";
  int          trial_phase;
  bit          trial_on_edge;
  bit          trial_withdrawn;
  realtime     release_time;
  realtime     assert_time     = -1.0;
  realtime     raise_time      = -1.0;
  realtime     master_time;
  realtime     withdraw_time   = -1.0e9;
  realtime     core_fall_time  = -1.0e9;
  realtime     cfg_fall_time   = -1.0e9;
  realtime     core_rise_time  = -1.0e9;
  realtime     served_time     = -1.0e9;
  realtime     ack_rise_time   = -1.0;
  realtime     rdata_load_time = -1.0;
  logic [31:0] rdata_loaded;
  realtime     load_rise_time    = -1.0e9;
  realtime     capture_time      = -1.0e9;
  realtime     capture_edge_time = -1.0e9;
  realtime     hold_change_time  = -1.0e9;
  logic [31:0] hold_values [$];
  bit          load_cut;
  bit          hold_torn;
  real         read_span;
  logic [31:0] current [REGISTERS];
  logic [31:0] written [REGISTERS];
  logic [31:0] witness;
  logic [31:0] id_value;
  logic [31:0] total        [TOTAL_WORDS];
  logic [31:0] average_low  [BINS];
  logic [31:0] average_high [BINS];
  logic [31:0] latch;
  logic [31:0] cut_allowed [$];
  logic [31:0] loaded_allowed [$];

  int          violations;
  int          violation_count [string];
  int          census_count;
  string       census [$];

  int          trials      [SWEEPS];
  int          withdrawals [SWEEPS];
  int          strobe_hits [SWEEPS];
  int          close_hits  [SWEEPS];
  int          hold_hits   [SWEEPS];
  int          first_cycle [SWEEPS];
  int          rdata_rises [SWEEPS];
  int          latch_rises [SWEEPS];
  real         closest     [SWEEPS];
  int          outcomes    [SWEEPS][PHASES][OUTCOMES];
  int          in_capture  [SWEEPS];
  int          at_capture  [SWEEPS];
  int          capture_kinds [KINDS];
  int          phase_hits  [];
  real         phase_min = 1.0e9;
  real         phase_max;
  int          loads_withdrawn;
  int          loads_core_reset;
  int          loads_cfg_reset;
  int          ack_min = 1 << 30;
  int          ack_max;
  int          memory_ack_max;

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
    return $sformatf("trial %0d, %s, reset %.2f ns after %s for %.1f ns",
                     trial, trial_target, trial_offset, trial_origin, trial_pulse);
  endfunction

  function automatic bit core_sweep();
    return CORE_RESET[sweep];
  endfunction

  function automatic void edge_check(input string name, input bit core_side, input bit core_cleared,
                                     input logic [31:0] value);
    realtime last;
    real     period;
    if (!watching || !edge_timing) begin
      return;
    end
    // A core reset clears every register that these core-side signals feed,
    // so their changes under it can tear nothing. The cfg side and the data
    // that it takes have no such excuse.
    if (core_side && core_cleared && !core_rst_n) begin
      return;
    end
    last   = core_side ? core_edge : cfg_edge;
    period = core_side ? core_period : CFG_PERIOD;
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

  // Phase of the access when the reset falls
  function automatic int phase_now();
    if (dut.reg_ack === 1'b1) begin
      if (reg_req === 1'b1) begin
        return PHASE_E;
      end
      return (dut.u_regs.ack_level === 1'b1) ? PHASE_F : PHASE_G;
    end
    if (dut.u_regs.ack_level === 1'b1) begin
      return PHASE_D;
    end
    if (dut.u_regs.state == 2'd2) begin
      return PHASE_C;
    end
    if (dut.u_regs.request_seen === 1'b1 || dut.u_regs.state != 2'd0) begin
      return PHASE_B;
    end
    if (dut.u_reg_port.request === 1'b1 || dut.u_reg_port.state != 2'd0) begin
      return PHASE_A;
    end
    return outstanding ? EARLY : LATE;
  endfunction

  // ==========================================================================
  // Clock gate enables of the read path
  // ==========================================================================

  always @(posedge dut.u_regs.u_cg_rdata.enable) begin
    if (sweeping) begin
      rdata_rises[sweep]++;
    end
  end

  always @(posedge dut.u_regs.u_cg_latch.enable) begin
    if (sweeping) begin
      latch_rises[sweep]++;
    end
  end

  // ==========================================================================
  // Write strobe against the fine band
  // ==========================================================================
  // Times after the request edge, in the write sweeps, of strobes that rise
  // and fall ahead of their trial's reset

  real strobe_first = 1.0e9;
  real strobe_last  = -1.0;

  always @(dut.u_regs.write_strobe) begin
    if (sweeping && sweep < 2 && assert_time < raise_time) begin
      if (dut.u_regs.write_strobe === 1'b1) begin
        strobe_first = ($realtime - raise_time < strobe_first) ? $realtime - raise_time : strobe_first;
      end else if (dut.u_regs.write_strobe === 1'b0) begin
        strobe_last = ($realtime - raise_time > strobe_last) ? $realtime - raise_time : strobe_last;
      end
    end
  end

  // ==========================================================================
  // Acknowledge under reset
  // ==========================================================================

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;
  always @(negedge cfg_rst_n)  cfg_fall_time  = $realtime;

  always @(dut.u_regs.state) begin
    if (dut.u_regs.state == 2'd1) begin
      served_time = $realtime;
    end
  end

  // A reset that falls in the time step of a cfg_clk edge may let reg_ack
  // rise and clear again within that step, so the check waits for it to settle
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (watching && (!core_rst_n || !cfg_rst_n) && $realtime != assert_time) begin
      violation("reg_ack rose under reset", trial_text());
    end
    if (watching && !outstanding && !withdrawn) begin
      violation("reg_ack with no request", trial_text());
    end
  end

  // After a core reset that fell during the access, reg_ack rises only for
  // the access made again once the core has left reset. A read's reg_ack
  // always follows the load of its own data by one cycle.
  always @(posedge reg_ack) begin
    if (watching && $realtime != assert_time) begin
      if (core_fall_time >= raise_time && served_time < core_rise_time) begin
        violation("reg_ack for an access made before the core reset", trial_text());
      end
      if (access_read && ($realtime - capture_time > CFG_PERIOD + NEAR || capture_time < served_time)) begin
        violation("reg_ack without a load of its read data",
                  $sformatf("last load %.3f ns before it (%s)", $realtime - capture_time, trial_text()));
      end
    end
  end

  always @(negedge core_rst_n or negedge cfg_rst_n) begin
    #0.01;
    if (watching && reg_ack !== 1'b0) begin
      violation("reg_ack high under reset", trial_text());
    end
    if (watching && !cfg_rst_n && reg_rdata !== '0) begin
      violation("reg_rdata not cleared by cfg_rst_n", $sformatf("'h%h (%s)", reg_rdata, trial_text()));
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
  // Read data register
  // ==========================================================================

  // reg_rdata changes only when cfg_rst_n clears it, or on a cfg_clk edge
  // with the whole data of a read, in a cut read that read's old value or
  // the value that a core reset left
  always @(reg_rdata) begin
    if (watching) begin
      if (!cfg_rst_n || dut.cfg_rst_sync_n !== 1'b1) begin
        if (reg_rdata !== '0 && $realtime != cfg_fall_time) begin
          violation("reg_rdata not cleared by cfg_rst_n", $sformatf("'h%h (%s)", reg_rdata, trial_text()));
        end
      end else if ($realtime != cfg_edge) begin
        violation("reg_rdata between edges",
                  $sformatf("'h%h, %.3f ns after a cfg_clk edge (%s)", reg_rdata, $realtime - cfg_edge,
                            trial_text()));
      end else if (!access_read) begin
        violation("reg_rdata loaded during a write", $sformatf("'h%h (%s)", reg_rdata, trial_text()));
      end else begin
        rdata_load_time = $realtime;
        rdata_loaded    = reg_rdata;
        loaded_allowed  = cut_allowed;
        if (cut_allowed.size() != 0) begin
          cut_data_check(reg_rdata, cut_allowed);
        end
      end
    end
  end

  function automatic void cut_data_check(input logic [31:0] value, input logic [31:0] allowed [$]);
    if (!(value inside {allowed})) begin
      violation("reg_rdata loaded with data of no cut read",
                $sformatf("'h%h, allowed %p (%s)", value, allowed, trial_text()));
    end
  endfunction

  // A load without reg_ack is allowed only for a read withdrawn, cut by a
  // cfg reset, or cut by a core reset that fell in that cycle or in the two
  // before it, while the acknowledge synchronizer still passed the core's
  // acknowledge. The last must carry the cut read's own data, never the
  // value after the reset.
  always @(posedge cfg_clk) begin
    realtime     edge_time;
    realtime     load_time;
    logic [31:0] value;
    logic [31:0] allowed [$];
    edge_time = $realtime;
    load_time = rdata_load_time;
    value     = rdata_loaded;
    allowed   = loaded_allowed;
    #0.01;
    if (watching && load_time >= 0.0 && load_time < edge_time) begin
      if (rdata_load_time == load_time) begin
        rdata_load_time = -1.0;
      end
      if (ack_rise_time != edge_time) begin
        if (cfg_fall_time >= load_time && cfg_fall_time <= edge_time) begin
          loads_cfg_reset++;
        end else if (core_fall_time >= load_time - 2.0 * CFG_PERIOD && core_fall_time <= edge_time) begin
          loads_core_reset++;
          if (allowed.size() == 0 || value !== allowed[0]) begin
            violation("reg_rdata loaded under core_rst_n with other data",
                      $sformatf("'h%h, the cut read's 'h%h (%s)", value, (allowed.size() != 0) ? allowed[0] : 'x,
                                trial_text()));
          end
        end else if (withdraw_time >= load_time - CFG_PERIOD && withdraw_time < load_time) begin
          loads_withdrawn++;
        end else begin
          violation("reg_rdata loaded without reg_ack", $sformatf("'h%h (%s)", value, trial_text()));
        end
      end
    end
  end

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // rdata_hold crosses to cfg_clk without a synchronizer, so it must have
  // been stable for a whole cfg_clk cycle at every capture edge. Where the
  // load enable or the data moved within that cycle, zero-delay simulation
  // still loads one whole word, so the words that silicon could mix are
  // collected here and any bit in which they differ is reported.

  realtime cycle_start = -1.0e9;

  always @(posedge dut.u_reg_port.rdata_load) load_rise_time = $realtime;
  always @(posedge dut.u_reg_port.rdata_clk)  capture_time   = $realtime;

  always @(dut.u_reg_port.rdata_load) begin
    if ($realtime != cfg_edge) begin
      load_cut = 1'b1;
    end
  end

  always @(dut.u_regs.rdata_hold) begin
    hold_change_time = $realtime;
    hold_values.push_back(dut.u_regs.rdata_hold);
    if (watching && $realtime == capture_edge_time) begin
      violation("rdata_hold changed in the capture time step",
                $sformatf("'h%h (%s)", dut.u_regs.rdata_hold, trial_text()));
    end
  end

  // A core reset can cut the enable of u_regs.u_cg_rdata between edges and
  // leave rdata_hold partly loaded, and no reset clears it. That is harmless
  // only if the cfg side never takes the word, so it counts as torn until
  // its next full load.
  always @(dut.u_regs.u_cg_rdata.enable) begin
    if ($realtime != core_edge) begin
      hold_torn = 1'b1;
    end
  end

  always @(posedge dut.u_regs.rdata_clk) hold_torn = 1'b0;

  always @(posedge cfg_clk) begin
    logic [31:0] words [$];
    logic [31:0] mixed;
    bit          cleared;
    cleared = !cfg_rst_n || dut.cfg_rst_sync_n !== 1'b1 || cfg_fall_time > cycle_start;
    if (watching && !cleared && (dut.u_reg_port.rdata_load === 1'b1 || load_cut)) begin
      if (dut.u_reg_port.rdata_load === 1'b1) begin
        capture_edge_time = $realtime;
        if ($realtime - hold_change_time < CFG_PERIOD) begin
          violation("rdata_hold unstable at the capture edge",
                    $sformatf("'h%h, changed %.3f ns before it (%s)", dut.u_regs.rdata_hold,
                              $realtime - hold_change_time, trial_text()));
        end
        if (hold_torn) begin
          violation("torn rdata_hold taken", $sformatf("'h%h (%s)", dut.u_regs.rdata_hold, trial_text()));
        end
      end

      // Words that the capture could mix
      words = hold_values;
      if (load_cut) begin
        words.push_back(reg_rdata);
      end
      mixed = '0;
      foreach (words[index]) begin
        mixed |= words[index] ^ words[0];
      end
      if (mixed !== '0) begin
        violation("reg_rdata partly loaded",
                  $sformatf("bits 'h%h may mix, words %p (%s)", mixed, words, trial_text()));
      end
    end
    hold_values = '{dut.u_regs.rdata_hold};
    load_cut    = 1'b0;
    cycle_start = $realtime;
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
    access_read  = ~we;
    raise_time   = $realtime;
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

  // The reset falls offset after the request edge, or in the capture sweep
  // offset after the edge that raises the read data load
  task automatic pulse_reset(input real offset, input real pulse, input bit withdraw, input bit from_load);
    real gap;
    real cfg_gap;
    real core_phase;
    bit  found;

    if (from_load) begin
      fork
        begin
          @(posedge dut.u_reg_port.rdata_load);
          found = 1'b1;
        end
        repeat (ACK_TIMEOUT) @(posedge cfg_clk);
      join_any
      disable fork;
      if (!found) begin
        violation("no read data load to time the reset from", trial_text());
      end
    end
    #(offset);

    // Where the reset lands
    trial_phase     = phase_now();
    cfg_gap         = $realtime - cfg_edge;
    trial_on_edge   = cfg_gap < 0.001 || (cfg_gap > CFG_PERIOD - 0.001 && cfg_gap < CFG_PERIOD + 0.001);
    trial_withdrawn = withdraw && outstanding;
    gap = core_edge + core_period - $realtime;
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

    // Capture cycle, from just after the edge that raised the load through
    // the time step of the capture edge
    if (dut.u_reg_port.rdata_load === 1'b1) begin
      in_capture[sweep]++;
      if ($realtime - load_rise_time > CFG_PERIOD - NEAR) begin
        at_capture[sweep]++;
      end
      if (sweep == CAPTURE) begin
        capture_kinds[trial_kind]++;
        core_phase = $realtime - core_edge;
        core_phase = (core_phase > core_period - NEAR) ? 0.0 : core_phase;
        phase_min  = (core_phase < phase_min) ? core_phase : phase_min;
        phase_max  = (core_phase > phase_max) ? core_phase : phase_max;
        phase_hits[$rtoi(core_phase / PHASE_BIN)]++;
      end
    end

    // The master drops a request it has not seen acknowledged. A reset in the
    // time step of the raise must still find reg_req high, hence the
    // nonblocking drop.
    if (withdraw && outstanding) begin
      reg_req      <= 1'b0;
      outstanding   = 1'b0;
      withdrawn     = 1'b1;
      withdraw_time = $realtime;
      withdrawals[sweep]++;
    end

    assert_time = $realtime;
    if (!core_sweep()) begin
      cfg_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      current    = RESET_VALUE;
      witness    = WITNESS_RESET;
      latch      = '0;
    end
    #(pulse);
    cfg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    release_time = $realtime;
  endtask

  // A held request cut by a core reset before phase F is made after the
  // reset, and otherwise as if there were none. A reset in the time step of
  // a cfg_clk edge can fall on either side of the master's own step.
  function automatic void record(input bit write, input int outcome);
    int expected;
    if (trial_withdrawn) begin
      outcomes[sweep][trial_phase][WITHDRAWN]++;
      return;
    end
    outcomes[sweep][trial_phase][outcome]++;
    if (!core_sweep()) begin
      expected = write ? NEW : OLD;
    end else begin
      expected = (trial_phase >= PHASE_F) ? OLD : NEW;
    end
    if (outcome != expected && outcome != SAME && outcome != NONE && !trial_on_edge) begin
      violation({"unexpected outcome in phase ", PHASE_NAME[trial_phase]},
                $sformatf("%s, expected %s (%s)", OUTCOME_NAME[outcome], OUTCOME_NAME[expected], trial_text()));
    end
  endfunction

  // The access after a cut starts on the first cfg_clk edge after the
  // release, or at once if the master finishes later
  task automatic after_release();
    if (release_time >= master_time) begin
      do @(posedge cfg_clk); while ($realtime == release_time);
    end
    if ($realtime - release_time <= CFG_PERIOD) begin
      first_cycle[sweep]++;
    end
  endtask

  // Called in the time step of a cfg_clk edge
  task automatic cut_write(input real offset, input real pulse, input int index, input bit withdraw);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          edges;

    trial_offset = offset;
    trial_origin = "the request";
    trial_pulse  = pulse;
    trial_target = NAME[index];
    trials[sweep]++;

    // A core reset leaves the reset value instead of the old one, so the
    // written value alternates on its own there
    old_value = core_sweep() ? RESET_VALUE[index] : current[index];
    new_value = ((core_sweep() ? written[index] : current[index]) === VALUE_A[index]) ? VALUE_B[index]
                                                                                     : VALUE_A[index];
    written[index] = new_value;

    raise(1'b1, ADDRESS[index], new_value);
    fork
      pulse_reset(offset, pulse, withdraw, 1'b0);
      complete(edges, data);
    join

    after_release();
    access(1'b0, ADDRESS[index], 32'd0, edges, data);
    if (edges != 0) begin
      if (data !== old_value && data !== new_value) begin
        violation({NAME[index], " neither old nor new"},
                  $sformatf("read 'h%h, old 'h%h, new 'h%h (%s)", data, old_value, new_value, trial_text()));
      end else begin
        record(1'b1, (data === new_value) ? NEW : OLD);
      end
      current[index] = data;
    end

    expect_read("GAIN_STEPS", WITNESS_ADDRESS, witness);
  endtask

  // Called in the time step of a cfg_clk edge. An acknowledged read must
  // return the value before the reset, or after a core reset the value that
  // it left. The ID read before it leaves known data on reg_rdata, so that
  // a stale acknowledge shows.
  task automatic cut_read(input real offset, input real pulse, input int kind, input bit withdraw,
                          input bit from_load = 1'b0);
    logic [9:0]  address;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] expected_high [$];
    string       fault;
    int          edges;
    int          word;
    int          bin;
    int          other;

    trial_offset = offset;
    trial_origin = from_load ? "the load edge" : "the request";
    trial_pulse  = pulse;
    trial_kind   = kind;
    trials[sweep]++;

    // Target and its values
    word = (trial * 37) % (TOTAL_WORDS / 2);
    bin  = (trial * 13) % BINS;
    case (kind)
      0: begin
        old_value   = (current[0] === VALUE_A[0]) ? VALUE_B[0] : VALUE_A[0];
        address     = ADDRESS[0];
        reset_value = RESET_VALUE[0];
      end
      1: begin
        old_value   = (witness === WITNESS_VALUE) ? WITNESS_OTHER : WITNESS_VALUE;
        address     = WITNESS_ADDRESS;
        reset_value = WITNESS_RESET;
      end
      2, 3: begin
        word        = word + (kind - 2) * (TOTAL_WORDS / 2);
        address     = TOTAL_BASE + 10'(word);
        old_value   = total[word];
        reset_value = old_value;
      end
      4: begin
        // Bounded, so that averages that read back alike cannot hang the run
        for (int tries = 1; tries < BINS && average_high[bin] === latch; tries++) begin
          bin = (bin + 1) % BINS;
        end
        address     = AVERAGE_BASE + 10'(2 * bin);
        old_value   = average_low[bin];
        reset_value = old_value;
      end
      default: begin
        address     = AVERAGE_BASE + 10'(2 * bin + 1);
        old_value   = latch;
        reset_value = '0;
      end
    endcase
    trial_target = $sformatf("%s at 'h%h", KIND_NAME[kind], address);

    // A fresh value in a plain register, then known data on reg_rdata
    if (kind < 2) begin
      access(1'b1, address, old_value, edges, data);
      if (kind == 0) begin
        current[0] = old_value;
      end else begin
        witness = old_value;
      end
    end
    expect_read("ID", ID_ADDRESS, id_value);
    previous = reg_rdata;

    cut_allowed = '{old_value};
    if (core_sweep()) begin
      cut_allowed.push_back(reset_value);
    end
    raise(1'b0, address, 32'd0);
    fork
      pulse_reset(offset, pulse, withdraw, from_load);
      complete(edges, data);
    join
    cut_allowed.delete();

    if (edges == 0) begin
      record(1'b0, NONE);
    end else if (data === old_value) begin
      record(1'b0, (core_sweep() && old_value === reset_value) ? SAME : OLD);
    end else if (core_sweep() && data === reset_value) begin
      record(1'b0, NEW);
    end else begin
      fault = (data === previous) ? "stale" : (data === '0) ? "zero" : "wrong";
      violation({KIND_NAME[kind], " cut read ", fault},
                $sformatf("'h%h, expected 'h%h%s, previous 'h%h (%s)", data, old_value,
                          core_sweep() ? $sformatf(" or 'h%h", reset_value) : "", previous, trial_text()));
    end

    // The target again, after the reset
    after_release();
    case (kind)
      0, 1: begin
        expect_read(KIND_NAME[kind], address, core_sweep() ? reset_value : old_value);
      end
      2, 3: begin
        expect_read(KIND_NAME[kind], address, old_value);
      end
      default: begin
        // The latch holds the old word or, after a read of AVG_LOW that may
        // have been made, that word's high half. A core reset clears it.
        if (kind == 5) begin
          expected_high = '{core_sweep() ? 32'd0 : latch};
        end else if (core_sweep()) begin
          expected_high = '{32'd0, average_high[bin]};
        end else if (edges != 0) begin
          expected_high = '{average_high[bin]};
        end else begin
          expected_high = '{latch, average_high[bin]};
        end
        access(1'b0, AVERAGE_BASE + 10'(2 * ((bin + 5) % BINS) + 1), 32'd0, edges, high);
        if (!(high inside {expected_high})) begin
          violation("AVG_HIGH after the cut read wrong",
                    $sformatf("'h%h, expected one of %p (%s)", high, expected_high, trial_text()));
        end
        access(1'b0, AVERAGE_BASE + 10'(2 * ((bin + 9) % BINS) + 1), 32'd0, edges, data);
        if (data !== high) begin
          violation("AVG_HIGH changed without an AVG_LOW read",
                    $sformatf("'h%h, then 'h%h (%s)", high, data, trial_text()));
        end

        // A completed AVG_LOW read, then its high word from the latch
        other = (bin + 17) % BINS;
        for (int tries = 1; tries < BINS && (average_high[other] === high || average_high[other] === latch);
             tries++) begin
          other = (other + 1) % BINS;
        end
        access(1'b0, AVERAGE_BASE + 10'(2 * other), 32'd0, edges, data);
        if (edges != 0 && data !== average_low[other]) begin
          violation("AVG_LOW read wrong", $sformatf("'h%h, expected 'h%h (%s)", data, average_low[other],
                                                    trial_text()));
        end
        if (edges != 0) begin
          latch = average_high[other];
          expect_read("AVG_HIGH after AVG_LOW", AVERAGE_BASE + 10'(2 * other + 1), latch);
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  // Read twice without a reset, which must give the same known words
  task automatic learn_memories();
    int          edges;
    logic [31:0] data;
    logic [31:0] high;

    trial_target = "memory contents";
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < TOTAL_WORDS; word++) begin
        access(1'b0, TOTAL_BASE + 10'(word), 32'd0, edges, data);
        memory_ack_max = (edges > memory_ack_max) ? edges : memory_ack_max;
        if (edges == 0 || $isunknown(data)) begin
          violation("total word unknown", $sformatf("'h%h at 'h%h", data, TOTAL_BASE + 10'(word)));
        end else if (pass == 1 && data !== total[word]) begin
          violation("total word unstable", $sformatf("'h%h, then 'h%h at 'h%h", total[word], data,
                                                     TOTAL_BASE + 10'(word)));
        end
        total[word] = data;
      end
      for (int bin = 0; bin < BINS; bin++) begin
        access(1'b0, AVERAGE_BASE + 10'(2 * bin), 32'd0, edges, data);
        memory_ack_max = (edges > memory_ack_max) ? edges : memory_ack_max;
        access(1'b0, AVERAGE_BASE + 10'(2 * bin + 1), 32'd0, edges, high);
        if ($isunknown({data, high})) begin
          violation("averages word unknown", $sformatf("'h%h_%h at bin %0d", high, data, bin));
        end else if (pass == 1 && {high, data} !== {average_high[bin], average_low[bin]}) begin
          violation("averages word unstable", $sformatf("'h%h_%h, then 'h%h_%h at bin %0d", average_high[bin],
                                                        average_low[bin], high, data, bin));
        end
        average_low[bin]  = data;
        average_high[bin] = high;
      end
    end
    latch = average_high[BINS - 1];
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int          edges;
    logic [31:0] data;
    bit          known [string];
    real         pulse;

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    foreach (closest[index]) begin
      closest[index] = 1.0e9;
    end

    repeat (8) @(posedge cfg_clk);
    fine_from  = $floor(2.0 * CFG_PERIOD + 2.0 * core_period);
    fine_to    = $ceil(2.0 * CFG_PERIOD + 5.0 * core_period);
    phase_bins = $rtoi(core_period / PHASE_BIN) + 1;
    phase_hits = new[phase_bins];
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
    access(1'b0, ID_ADDRESS, 32'd0, edges, data);
    id_value = data;
    if (data !== ID_VALUE) begin
      violation("ID read wrong", $sformatf("'h%h", data));
    end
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

    // Writes cut by cfg_rst_n, then by core_rst_n
    for (sweep = 0; sweep < 2; sweep++) begin
      sweep_name = SWEEP_NAME[sweep];
      sweeping   = 1'b1;
      for (int length = 0; length < 2; length++) begin
        pulse = (length == 0) ? SHORT_PULSE : LONG_PULSE;
        for (int step = 0; step * STEP < SPAN; step++) begin
          cut_write(step * STEP, pulse, trial % REGISTERS, (trial / REGISTERS) % 2);
          trial++;
        end
        for (int step = 0; fine_from + step * FINE_STEP < fine_to; step++) begin
          cut_write(fine_from + step * FINE_STEP, pulse, trial % REGISTERS, (trial / REGISTERS) % 2);
          trial++;
        end
      end
      sweeping = 1'b0;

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
    if (strobe_last < 0.0) begin
      violation("no write strobe ahead of a reset", "coverage");
    end else if (strobe_first < fine_from || strobe_last > fine_to) begin
      violation("write strobe outside the fine band",
                $sformatf("%.3f to %.3f ns after the request edge, band %.1f to %.1f ns", strobe_first, strobe_last,
                          fine_from, fine_to));
    end

    // Memory contents, and the span of the slowest read
    sweep_name = "memories";
    learn_memories();
    read_span = (memory_ack_max + ACK_LOW) * CFG_PERIOD;
    read_span = (read_span > SPAN) ? read_span : SPAN;

    // Reads cut by cfg_rst_n, then by core_rst_n
    for (sweep = 2; sweep < 4; sweep++) begin
      sweep_name = SWEEP_NAME[sweep];
      sweeping   = 1'b1;
      for (int length = 0; length < 2; length++) begin
        pulse = (length == 0) ? SHORT_PULSE : LONG_PULSE;
        for (int step = 0; step * STEP < read_span; step++) begin
          cut_read(step * STEP, pulse, trial % KINDS, (trial / KINDS) % 2);
          trial++;
        end
        for (int step = 0; fine_from + step * FINE_STEP < fine_to; step++) begin
          cut_read(fine_from + step * FINE_STEP, pulse, trial % KINDS, (trial / KINDS) % 2);
          trial++;
        end
      end
      sweeping = 1'b0;

      if (first_cycle[sweep] == 0) begin
        violation("no request in the first cycle after a reset", "coverage");
      end
      for (int phase = PHASE_A; phase <= PHASE_G; phase++) begin
        if (outcomes[sweep][phase].sum() == outcomes[sweep][phase][WITHDRAWN]) begin
          violation({"no reset in phase ", PHASE_NAME[phase]}, "coverage");
        end
      end
    end

    // Core resets across the whole capture cycle of every kind of read
    sweep      = CAPTURE;
    sweep_name = SWEEP_NAME[sweep];
    sweeping   = 1'b1;
    for (int length = 0; length < 2; length++) begin
      pulse = (length == 0) ? SHORT_PULSE : LONG_PULSE;
      for (int step = 0; step * FINE_STEP < CFG_PERIOD + NEAR; step++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          cut_read(step * FINE_STEP, pulse, kind, 1'b0, 1'b1);
          trial++;
        end
      end
    end
    sweeping = 1'b0;

    if (in_capture[CAPTURE] != trials[CAPTURE]) begin
      violation("capture sweep reset outside the capture cycle",
                $sformatf("%0d of %0d", trials[CAPTURE] - in_capture[CAPTURE], trials[CAPTURE]));
    end
    if (in_capture.sum() with (CORE_RESET[item.index] ? item : 0) == 0) begin
      violation("no core reset in the capture cycle", "coverage");
    end
    if (at_capture[CAPTURE] == 0) begin
      violation("no core reset in the capture time step", "coverage");
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (capture_kinds[kind] == 0) begin
        violation({"no core reset in the capture cycle of ", KIND_NAME[kind]}, "coverage");
      end
    end
    if (phase_hits.sum() with (int'(item == 0)) != 0) begin
      violation("core_clk phase not covered by the capture sweep",
                $sformatf("%0d of %0d bins of %.2f ns missed", phase_hits.sum() with (int'(item == 0)),
                          phase_bins, PHASE_BIN));
    end

    // With test_mode high the reset pins clear the transfer control
    // directly, so its changes between edges are expected and the edge
    // timing is not checked here. The acknowledge and read data rules
    // still hold.
    repeat (4) @(posedge cfg_clk);
    test_mode   = 1'b1;
    edge_timing = 1'b0;
    repeat (4) @(posedge cfg_clk);
    for (sweep = TEST_CFG; sweep < SWEEPS; sweep++) begin
      sweep_name = SWEEP_NAME[sweep];
      sweeping   = 1'b1;
      for (int index = 0; index < TEST_TRIALS; index++) begin
        real offset;
        offset = index * TEST_STRIDE;
        offset = offset - read_span * $floor(offset / read_span);
        pulse  = ((index / 2) % 2 == 0) ? MIN_PULSE : LONG_PULSE;
        if (index % 2 == 0) begin
          cut_write(offset, pulse, (index / 2) % REGISTERS, (index / 4) % 2);
        end else begin
          cut_read(offset, pulse, (index / 2) % KINDS, (index / 4) % 2);
        end
        trial++;
      end
      sweeping = 1'b0;
    end
    test_mode   = 1'b0;
    edge_timing = 1'b1;

    // Read-path clock gates that the sweeps must have opened
    for (int index = 2; index < SWEEPS; index++) begin
      if (rdata_rises[index] == 0) begin
        violation({"u_cg_rdata never enabled in ", SWEEP_NAME[index]}, "coverage");
      end
      if (latch_rises[index] == 0) begin
        violation({"u_cg_latch never enabled in ", SWEEP_NAME[index]}, "coverage");
      end
    end
    sweep_name = "end";

    // Summary
    $display("");
    $display("Port reset summary");
    $display({"sweep       trials withdrawn in_strobe ", $sformatf("under_%.0fns", CLOSE),
              " nearest_ns in_hold_load first_cycle rdata_en latch_en in_capture at_capture"});
    for (int index = 0; index < SWEEPS; index++) begin
      $display("%s%6d %9d %9d %9d %10.3f %12d %11d %8d %8d %10d %10d", padded(SWEEP_NAME[index], 12),
               trials[index], withdrawals[index], strobe_hits[index], close_hits[index],
               (closest[index] < 1.0e9) ? closest[index] : 0.0, hold_hits[index], first_cycle[index],
               rdata_rises[index], latch_rises[index], in_capture[index], at_capture[index]);
    end
    $display("");
    $display("Outcome by phase at the reset: old value, new value (written, or left by a core reset), either,");
    $display("no acknowledge, and withdrawn requests");
    $display("sweep       outcome  %s", phase_header());
    for (int index = 0; index < SWEEPS; index++) begin
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        string line;
        line = {padded((outcome == 0) ? SWEEP_NAME[index] : "", 12), padded(OUTCOME_NAME[outcome], 9)};
        for (int phase = 0; phase < PHASES; phase++) begin
          line = {line, $sformatf(" %5d", outcomes[index][phase][outcome])};
        end
        $display("%s", line);
      end
    end
    $display("");
    $display("reg_rdata loaded without reg_ack: %0d withdrawn, %0d under core_rst_n, %0d under cfg_rst_n",
             loads_withdrawn, loads_core_reset, loads_cfg_reset);
    $display("acknowledge after %0d to %0d cfg_clk edges, memory reads after up to %0d, read span %.0f ns",
             ack_min, ack_max, memory_ack_max, read_span);
    $display("capture sweep: core resets every %.2f ns through the capture cycle, %s", FINE_STEP, kind_counts());
    $display("capture sweep: core_clk phase at the reset %.3f to %.3f ns, %0d of %0d bins of %.2f ns hit",
             (phase_min < 1.0e9) ? phase_min : 0.0, phase_max, phase_bins - phase_hits.sum() with (int'(item == 0)),
             phase_bins, PHASE_BIN);
    $display("%0d clock gates in u_regs", census_count);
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

  function automatic string kind_counts();
    string line;
    line = "";
    foreach (KIND_NAME[kind]) begin
      line = {line, $sformatf("%s%s %0d", (kind == 0) ? "" : ", ", KIND_NAME[kind], capture_kinds[kind])};
    end
    return line;
  endfunction

  function automatic string phase_header();
    string line;
    line = "";
    foreach (PHASE_NAME[phase]) begin
      line = {line, $sformatf(" %5s", PHASE_NAME[phase])};
    end
    return line;
  endfunction

  // Watchdog
  initial begin
    #200ms;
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
`undef CORE_TAKEN
`undef CFG_SIDE
`undef CORE_GATE
