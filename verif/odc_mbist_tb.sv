// ============================================================================
// odc_mbist_tb.sv : memory self-test against injected memory faults
// ============================================================================

`timescale 1ns/1ps

module odc_mbist_tb;

  import odc_sram_fault_pkg::*;

  // ==========================================================================
  // Clocks and limits
  // ==========================================================================

  localparam real CFG_PERIOD   = 40.0;
  localparam real CFG_PHASE    = 13.7;
  localparam real DRIVE        = 1.0;
  localparam int  RESET_CYCLES = 30;       // the minimum is 22
  localparam int  ACK_LIMIT    = 200;      // cfg_clk edges for one access
  localparam int  QUICK_ACK    = 12;       // cfg_clk edges, a plain register access

  localparam int  TX_DELAY     = 3;

  // One sample at 15.36 MS/s, and the cycles a sample of the build
  localparam real SAMPLE_NS    = 1000.0 / 15.36;
`ifdef ODC_153MHZ
  localparam int  BUILD_CYCLES = 10;
`else
  localparam int  BUILD_CYCLES = 9;
`endif

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [9:0] ID              = 10'h000;
  localparam logic [9:0] CTRL            = 10'h001;
  localparam logic [9:0] MBIST_CTRL      = 10'h010;
  localparam logic [9:0] MBIST_STATUS    = 10'h011;
  localparam logic [9:0] MBIST_FAIL      = 10'h012;
  localparam logic [9:0] MBIST_FAIL_BITS = 10'h013;
  localparam logic [9:0] MBIST_FAIL_HI   = 10'h014;
  localparam logic [9:0] MBIST_CYCLES    = 10'h015;
  localparam logic [9:0] CONFIG          = 10'h020;
  localparam logic [9:0] TOTAL_FIRST     = 10'h100;
  localparam logic [9:0] AVG_FIRST       = 10'h200;

  localparam logic [7:0] VERSION = 8'h18;
  localparam int         START   = 8;

  // Test accesses of each port from the algorithm's table, in words: reads
  // and writes of March C- (5 and 5 a background), the bit mask (2 and 3)
  // and, on the strips, the cross-port pass (1 and 1 on each port). The
  // derivative's strips have no bit-mask pass.
`ifdef ODC_STRIP64
  localparam int          STRIP_WORDS  = 64;
  localparam logic [31:0] CONFIG_WORD  = 32'h0000_0140;
  localparam int          STRIP_READS  = 11;
  localparam int          STRIP_WRITES = 11;
  localparam int          STRIP_CYCLES = 44;
`else
  localparam int          STRIP_WORDS  = 256;
  localparam int          STRIP_READS  = 13;
  localparam int          STRIP_WRITES = 14;
  localparam int          STRIP_CYCLES = 54;
`ifdef ODC_153MHZ
  localparam logic [31:0] CONFIG_WORD  = 32'h000A_0100;   // ten cycles a sample, revision 1
`else
  localparam logic [31:0] CONFIG_WORD  = 32'h0;
`endif
`endif
  localparam int SINGLE_READS  = 12;
  localparam int SINGLE_WRITES = 13;
  localparam int SINGLE_CYCLES = 25;

  localparam string MEMORY_NAMES [5] = '{"u_tot_i", "u_tot_q", "u_strip0", "u_strip1", "u_avg"};
  localparam int    WORDS        [5] = '{256, 256, STRIP_WORDS, STRIP_WORDS, 64};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        cfg_rst_n    = 1'b1;
  logic [13:0] tx_in_i      = '0;
  logic [13:0] tx_in_q      = '0;
  logic        tx_in_valid  = 1'b0;
  logic        tx_in_slot   = 1'b0;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        tx_out_valid;
  logic [13:0] res_in_i     = '0;
  logic [13:0] res_in_q     = '0;
  logic        res_in_valid = 1'b0;
  logic [15:0] gain_word;
  logic        gain_load;
  logic        reg_req      = 1'b0;
  logic        reg_we       = 1'b0;
  logic [9:0]  reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_out;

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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // The core period and the cycles a sample come from +period_ns and
  // +sample_cycles, and must be the clock plan of the build. The power-on
  // reset falls before the first core_clk edge and BIST_EN clears two edges
  // later, so every memory enable is known from the third.
  real core_period   = 7.2338;
  int  sample_cycles = 9;
  real settled;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("sample_cycles=%d", sample_cycles));
    if (sample_cycles != BUILD_CYCLES)
      $fatal(1, "+sample_cycles=%0d, but the build runs %0d cycles a sample", sample_cycles, BUILD_CYCLES);
    if (core_period * sample_cycles < SAMPLE_NS - 0.001 || core_period * sample_cycles > SAMPLE_NS + 0.001)
      $fatal(1, "+period_ns=%0.4f does not give %0d cycles a sample at 15.36 MS/s, which takes %0.4f ns",
             core_period, sample_cycles, SAMPLE_NS / sample_cycles);
    settled = 2.5 * core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       case_name    = "unnamed";
  bit          slot_run     = 1'b0;
  bit          expect_fail  = 1'b0;
  int          expect_mem   = -1;
  int          expect_port  = 0;
  int          expect_addr  = -1;
  int          expect_phase = -1;
  logic [63:0] expect_bits  = '0;
  int          expect_mems  = -1;
  int          select       = 5'h1F;
  int          timeout_us   = 400;
  bit          extras       = 1'b0;
  bit          blind        = 1'b0;
  int          reset_after  = -1;
  int          reset_writes = -1;
  int          reset_mem    = 0;
  int          reset_port   = 0;
  string       fault_name   = "none";

  // problems listed on the result line
  localparam int LISTED = 6;

  string problems      = "";
  int    problem_count = 0;

  function automatic void problem(input string text);
    problem_count++;
    if (problem_count <= LISTED) begin
      problems = (problems == "") ? text : {problems, "; ", text};
      $display("odc_mbist_tb: %s (at %0.1f ns)", text, $realtime);
    end else if (problem_count == LISTED + 1) begin
      problems = {problems, "; more"};
    end
  endfunction

  task automatic read_settings();
    string text;
    int    bit_index;

    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("slot=%d", bit_index)) slot_run = bit_index != 0;
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("select=%d", select));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_writes=%d", reset_writes));
    void'($value$plusargs("reset_mem=%d", reset_mem));
    if ($value$plusargs("reset_port=%s", text)) reset_port = (text == "B") ? 1 : 0;
    extras = $test$plusargs("extras");
    blind  = $test$plusargs("test_mode");

    if (!$value$plusargs("expect=%s", text)) begin
      problem("no +expect=pass or +expect=fail given");
      return;
    end
    if (text == "fail") begin
      expect_fail = 1'b1;
      if (!$value$plusargs("expect_mem=%d", expect_mem))   problem("no +expect_mem given");
      if (!$value$plusargs("expect_addr=%d", expect_addr)) problem("no +expect_addr given");
      void'($value$plusargs("expect_phase=%d", expect_phase));
      if ($value$plusargs("expect_port=%s", text)) expect_port = (text == "B") ? 1 : 0;
      if (!$value$plusargs("expect_mems=%d", expect_mems)) expect_mems = 1 << expect_mem;
      if ($value$plusargs("expect_bits=%s", text) && text == "all") begin
        expect_bits = (expect_mem == 4) ? {64{1'b1}} : 64'h0000_0000_FFFF_FFFF;
      end else if ($value$plusargs("expect_bit=%d", bit_index)) begin
        expect_bits = 64'd1 << bit_index;
      end else if (!$value$plusargs("expect_word=%h", expect_bits)) begin
        problem("no +expect_bit, +expect_bits=all or +expect_word given");
      end
    end else if (text != "pass") begin
      problem($sformatf("+expect=%s is neither pass nor fail", text));
    end
  endtask

  // ==========================================================================
  // Register master, four-phase handshake on cfg_clk
  // ==========================================================================
  // The master drives one nanosecond after a cfg_clk edge and samples
  // reg_ack there.

  int last_ack_edges = 0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int edges;

    read_data = 'x;
    @(posedge cfg_clk);
    #(DRIVE);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : ~data;
    edges     = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      #(DRIVE);
      edges++;
      if (edges > ACK_LIMIT) begin
        problem($sformatf("no reg_ack for %s 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    last_ack_edges = edges;
    read_data      = reg_rdata;
    reg_req        = 1'b0;
    edges          = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      #(DRIVE);
      edges++;
      if (edges > ACK_LIMIT) begin
        problem($sformatf("reg_ack stuck after 0x%03h", address));
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Slot during the test
  // ==========================================================================
  // A slot rises after the start is accepted, with a valid every sample
  // period. The transmit stream must pass unchanged three cycles later, and
  // gain_load must stay low until the test is seen done.

  bit          slot_on      = 1'b0;
  bit          test_window  = 1'b0;
  int          sent         = 0;
  int          passed       = 0;
  int          loads        = 0;
  logic [27:0] in_flight [$];
  longint      sent_cycle [$];

  initial begin : slot_driver
    forever begin
      wait (slot_on);
      @(posedge core_clk);
      #(DRIVE);
      tx_in_slot = 1'b1;
      while (slot_on) begin
        repeat (sample_cycles - 1) begin
          @(posedge core_clk);
          #(DRIVE);
          tx_in_valid  = 1'b0;
          res_in_valid = 1'b0;
        end
        @(posedge core_clk);
        #(DRIVE);
        tx_in_i      = 14'($urandom);
        tx_in_q      = 14'($urandom);
        res_in_i     = 14'($urandom);
        res_in_q     = 14'($urandom);
        tx_in_valid  = 1'b1;
        res_in_valid = 1'b1;
      end
      @(posedge core_clk);
      #(DRIVE);
      tx_in_valid  = 1'b0;
      res_in_valid = 1'b0;
      @(posedge core_clk);
      #(DRIVE);
      tx_in_slot = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (tx_in_valid && tx_in_slot) begin
      in_flight.push_back({tx_in_i, tx_in_q});
      sent_cycle.push_back(core_cycle);
      sent++;
    end
    if (tx_out_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        problem("tx_out_valid with no sample sent");
      end else begin
        if ({tx_out_i, tx_out_q} !== in_flight[0] || core_cycle - sent_cycle[0] != TX_DELAY)
          problem($sformatf("tx_out 0x%07h after %0d cycles, sent 0x%07h", {tx_out_i, tx_out_q},
                            core_cycle - sent_cycle[0], in_flight[0]));
        void'(in_flight.pop_front());
        void'(sent_cycle.pop_front());
        passed++;
      end
    end
    if (gain_load === 1'b1 && test_window) loads++;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    // scan_en holds every clock gate open while both resets are low
    #(DRIVE / 2.0);
    scan_en    = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge cfg_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    repeat (2 * sample_cycles) @(posedge core_clk);
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    repeat (2 * sample_cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // One test
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] fail_word;
  logic [31:0] bits_low;
  logic [31:0] bits_high;
  logic [31:0] cycles;
  bit          busy_seen;
  bit          finished;

  function automatic bit is_busy(input logic [31:0] word);   return word[0]; endfunction
  function automatic bit is_done(input logic [31:0] word);   return word[1]; endfunction
  function automatic bit is_fail(input logic [31:0] word);   return word[2]; endfunction
  function automatic bit is_refused(input logic [31:0] word); return word[3]; endfunction
  function automatic bit is_ignored(input logic [31:0] word); return word[4]; endfunction

  task automatic start_test();
    write_reg(MBIST_CTRL, (32'd1 << START) | 32'(select));
  endtask

  // Polls MBIST_STATUS until done and not busy
  task automatic wait_done();
    realtime limit;

    limit     = $realtime + real'(timeout_us) * 1000.0;
    busy_seen = 1'b0;
    finished  = 1'b0;
    while (!finished) begin
      read_reg(MBIST_STATUS, status);
      if ($isunknown(status)) begin
        problem($sformatf("MBIST_STATUS reads 0x%08h", status));
        return;
      end
      if (is_busy(status)) busy_seen = 1'b1;
      if (is_done(status) && !is_busy(status)) finished = 1'b1;
      if (!finished && $realtime > limit) begin
        problem($sformatf("timeout after %0d us, MBIST_STATUS 0x%08h", timeout_us, status));
        return;
      end
      if (!finished && !busy_seen && is_refused(status)) begin
        problem($sformatf("start refused, MBIST_STATUS 0x%08h", status));
        return;
      end
    end
  endtask

  task automatic read_results();
    read_reg(MBIST_STATUS, status);
    read_reg(MBIST_FAIL, fail_word);
    read_reg(MBIST_FAIL_BITS, bits_low);
    read_reg(MBIST_FAIL_HI, bits_high);
    read_reg(MBIST_CYCLES, cycles);
  endtask

  // ==========================================================================
  // Register activity during a test
  // ==========================================================================
  // Reads of the totals and averages return 0 at once, a CTRL write that sets
  // an enable is ignored and flagged, one with the enables at 0 is performed,
  // and a second start is refused while the test goes on.

  task automatic during_test();
    logic [31:0] data;

    read_reg(TOTAL_FIRST + 10'd5, data);
    if (data !== 32'd0 || last_ack_edges > QUICK_ACK)
      problem($sformatf("total read in test: 0x%08h after %0d edges", data, last_ack_edges));
    read_reg(AVG_FIRST + 10'd3, data);
    if (data !== 32'd0 || last_ack_edges > QUICK_ACK)
      problem($sformatf("averages read in test: 0x%08h after %0d edges", data, last_ack_edges));

    write_reg(CTRL, 32'h1);
    read_reg(CTRL, data);
    if (data[2:0] !== 3'b000) problem($sformatf("CTRL 0x%08h after an enable write in test", data));
    read_reg(MBIST_STATUS, data);
    if (!data[4] || !data[0]) problem($sformatf("MBIST_STATUS 0x%08h after an ignored CTRL write", data));

    write_reg(CTRL, 32'h8);
    read_reg(CTRL, data);
    if (data[3:0] !== 4'b1000) problem($sformatf("CTRL 0x%08h after a hold write in test", data));
    write_reg(CTRL, 32'h0);

    start_test();
    read_reg(MBIST_STATUS, data);
    if (!data[3] || !data[0]) problem($sformatf("MBIST_STATUS 0x%08h after a start in test", data));
  endtask

  // A start with an enable set is refused and changes nothing
  task automatic refused_start();
    logic [31:0] data;

    write_reg(CTRL, 32'h2);
    start_test();
    read_reg(MBIST_STATUS, data);
    if (data !== 32'h8) problem($sformatf("MBIST_STATUS 0x%08h after a start with growth_en set", data));
    write_reg(CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string port_name(input int port);
    return (port == 0) ? "A" : "B";
  endfunction

  function automatic void check_results();
    logic [63:0] bits;
    int          memory;
    int          port;
    int          address;
    int          phase;

    bits    = {bits_high, bits_low};
    memory  = int'(fail_word[22:20]);
    port    = int'(fail_word[16]);
    address = int'(fail_word[7:0]);
    phase   = int'(fail_word[14:12]);

    if (!finished) return;
    if (is_refused(status) != extras)  problem($sformatf("refused %0b", is_refused(status)));
    if (is_ignored(status) != extras)  problem($sformatf("ctrl_ignored %0b", is_ignored(status)));

    if (!expect_fail) begin
      if (is_fail(status) || status[12:8] != 5'd0) problem("fail flagged on a fault-free memory");
      if (fail_word != 0 || bits != 0)             problem("failure registers not 0");
    end else begin
      if (!is_fail(status))                         problem("fail not flagged");
      if (status[12:8] != 5'(expect_mems))          problem($sformatf("fail_mem 0x%02h", status[12:8]));
      if (memory != expect_mem)                     problem($sformatf("failing memory %0d", memory));
      if (port != expect_port)                      problem($sformatf("failing port %s", port_name(port)));
      if (address != expect_addr)                   problem($sformatf("failing address %0d", address));
      if (expect_phase >= 0 && phase != expect_phase) problem($sformatf("failing phase %0d", phase));
      if (bits != expect_bits)                      problem($sformatf("failing bits 0x%016h", bits));
    end
  endfunction

  // Each port's test accesses against the algorithm's table
  function automatic void check_accesses();
    int reads;
    int writes;
    int words;

    for (int memory = 0; memory < 5; memory++) begin
      words = WORDS[memory];
      for (int port = 0; port < 2; port++) begin
        if (blind || !select[memory] || (port == 1 && memory != 2 && memory != 3)) begin
          reads  = 0;
          writes = 0;
        end else if (memory == 2 || memory == 3) begin
          reads  = STRIP_READS * words;
          writes = STRIP_WRITES * words;
        end else begin
          reads  = SINGLE_READS * words;
          writes = SINGLE_WRITES * words;
        end
        if (bist_reads[memory][port] != reads || bist_writes[memory][port] != writes)
          problem($sformatf("%s port %s: %0d test reads and %0d writes, expected %0d and %0d",
                            MEMORY_NAMES[memory], port_name(port), bist_reads[memory][port],
                            bist_writes[memory][port], reads, writes));
      end
    end
  endfunction

  function automatic int test_writes(input int memory);
    return ((memory == 2 || memory == 3) ? STRIP_WRITES : SINGLE_WRITES) * WORDS[memory];
  endfunction

  function automatic int least_cycles();
    int result;
    int length;

    result = 0;
    for (int memory = 0; memory < 5; memory++) begin
      length = ((memory == 2 || memory == 3) ? STRIP_CYCLES : SINGLE_CYCLES) * WORDS[memory];
      if (select[memory] && length > result) result = length;
    end
    return result;
  endfunction

  function automatic string expectation();
    if (!expect_fail) return "pass";
    return $sformatf("fail mem %0d port %s addr %0d phase %s bits %016h", expect_mem, port_name(expect_port),
                     expect_addr, (expect_phase < 0) ? "-" : $sformatf("%0d", expect_phase), expect_bits);
  endfunction

  function automatic string reading();
    return $sformatf("status %04h mem %0d port %s addr %0d phase %0d element %0d bits %08h_%08h cycles %0d",
                     status[15:0], fail_word[22:20], port_name(int'(fail_word[16])), fail_word[7:0],
                     fail_word[14:12], fail_word[10:8], bits_high, bits_low, cycles);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] data;
    realtime     span;

    read_settings();
    power_on();

    if (models != 5) problem($sformatf("%0d memory models found, 5 expected", models));
    if (fault_name != "none" && armed != 1) problem($sformatf("fault %s held by %0d memories", fault_name, armed));

    // registers after reset
    read_reg(ID, data);
    if (data[15:8] !== VERSION) problem($sformatf("ID version 0x%02h", data[15:8]));
    read_reg(MBIST_CTRL, data);
    if (data !== 32'h1F) problem($sformatf("MBIST_CTRL 0x%08h after reset", data));
    read_reg(MBIST_STATUS, data);
    if (data !== 32'h0) problem($sformatf("MBIST_STATUS 0x%08h after reset", data));
    read_reg(CONFIG, data);
    if (data !== CONFIG_WORD) problem($sformatf("CONFIG 0x%08h, expected 0x%08h", data, CONFIG_WORD));

    // A core reset in mid-test, then the test again. The reset falls 2 ns
    // after an edge that launched a test write of the chosen memory and
    // port, after a number of cycles or of that port's test writes.
    if ((reset_after >= 0 || reset_writes >= 0) && problems == "") begin
      testing = 1'b1;
      start_test();
      if (reset_after >= 0) repeat (reset_after) @(posedge core_clk);
      while (bist_writes[reset_mem][reset_port] < reset_writes && $realtime < real'(timeout_us) * 1000.0)
        @(posedge core_clk);
      do begin
        @(posedge core_clk);
        #(2.0);
      end while (!write_pending[reset_mem][reset_port] && $realtime < real'(timeout_us) * 1000.0);
      if (bist_writes[reset_mem][reset_port] == 0 || bist_writes[reset_mem][reset_port] >= test_writes(reset_mem))
        problem($sformatf("core reset after %0d test writes of %s port %s, not in mid-test",
                          bist_writes[reset_mem][reset_port], MEMORY_NAMES[reset_mem], port_name(reset_port)));
      else
        $display("odc_mbist_tb: core reset after %0d test writes of %s port %s", bist_writes[reset_mem][reset_port],
                 MEMORY_NAMES[reset_mem], port_name(reset_port));
      core_reset();
      testing = 1'b0;
      read_reg(MBIST_STATUS, data);
      if (data !== 32'h0) problem($sformatf("MBIST_STATUS 0x%08h after a core reset in test", data));
      read_reg(MBIST_FAIL, data);
      if (data !== 32'h0) problem($sformatf("MBIST_FAIL 0x%08h after a core reset in test", data));
    end

    if (extras && problems == "") refused_start();

    // Under test_mode every selected memory fails on the word that its
    // outputs hold, so a fault-free test first leaves known words there
    if (blind && problems == "") begin
      testing = 1'b1;
      start_test();
      wait_done();
      testing = 1'b0;
      if (finished) begin
        read_results();
        if (is_fail(status)) problem($sformatf("test before test_mode failed, MBIST_STATUS 0x%08h", status));
      end
      test_mode = 1'b1;
    end

    if (problems == "") begin
      clear_counts();
      test_window = 1'b1;
      testing     = 1'b1;
      start_test();
      if (slot_run) slot_on = 1'b1;
      if (extras) during_test();
      wait_done();
      test_window = 1'b0;
      testing     = 1'b0;
      slot_on     = 1'b0;
      if (finished) begin
        if (!busy_seen && !is_done(status)) problem("test never seen running");
        read_results();
        check_results();
        check_accesses();
        if (cycles < least_cycles())
          problem($sformatf("MBIST_CYCLES %0d below the algorithm's %0d", cycles, least_cycles()));
      end
    end

    if (slot_run) begin
      repeat (4 * sample_cycles) @(posedge core_clk);
      if (sent == 0 || passed != sent) problem($sformatf("%0d samples passed of %0d sent", passed, sent));
      if (loads != 0) problem($sformatf("%0d gain_load pulses in the test", loads));
    end
    if (violations != 0) problem($sformatf("%0d memory rule violations", violations));
    if (last_unknown >= settled)
      problem($sformatf("unknown memory enable at the edge of %0.1f ns", last_unknown));

    span = 0.0;
    for (int memory = 0; memory < 5; memory++)
      if (bist_last[memory] - bist_first[memory] > span) span = bist_last[memory] - bist_first[memory];
    $display("odc_mbist_tb: test accesses span %0d cycles, fault activations %0d, samples passed %0d, last unknown enable %0.1f ns",
             $rtoi(span / core_period + 0.5) + 1, activations, passed, last_unknown);

    $display("MBIST %s slot %0d fault %s: expected %s | read %s | %s", case_name, slot_run, fault_name,
             expectation(), reading(), (problems == "") ? "PASS" : {"FAIL: ", problems});
    $finish;
  end

endmodule
