// ============================================================================
// odc_tb.sv : self-checking top-level testbench of odc
// ============================================================================

`timescale 1ns/1ps

module odc_tb;

  // ==========================================================================
  // Case file records
  // ==========================================================================

  localparam int          CASE_WORDS = 1 << 17;
  localparam logic [15:0] CASE_MAGIC = 16'h0DC1;

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_RUN      = 8'h01;
  localparam logic [7:0] OP_MODE     = 8'h02;
  localparam logic [7:0] OP_SEED     = 8'h03;
  localparam logic [7:0] OP_TONE     = 8'h04;
  localparam logic [7:0] OP_NOISE    = 8'h05;
  localparam logic [7:0] OP_ECHO     = 8'h06;
  localparam logic [7:0] OP_WRITE    = 8'h10;
  localparam logic [7:0] OP_READ     = 8'h11;
  localparam logic [7:0] OP_MASK     = 8'h12;
  localparam logic [7:0] OP_ALT      = 8'h13;
  localparam logic [7:0] OP_SYNC     = 8'h14;
  localparam logic [7:0] OP_UPPER    = 8'h15;
  localparam logic [7:0] OP_POLL     = 8'h16;
  localparam logic [7:0] OP_CHECK_TX = 8'h20;
  localparam logic [7:0] OP_STEADY   = 8'h21;
  localparam logic [7:0] OP_MARK     = 8'h22;
  localparam logic [7:0] OP_FREEZE   = 8'h23;
  localparam logic [7:0] OP_RESET    = 8'h30;
  localparam logic [7:0] OP_RELEASE  = 8'h31;
  localparam logic [7:0] OP_COVERED  = 8'h32;
  localparam logic [7:0] OP_TEST     = 8'h33;

  // read rules
  localparam int RULE_EXACT      = 0;
  localparam int RULE_CORE_RESET = 1;
  localparam int RULE_EITHER     = 2;
  localparam int RULE_LAST_WRITE = 3;

  // memory test registers
  localparam logic [9:0] ADDRESS_MBIST_CTRL   = 10'h010;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h011;
  localparam logic [9:0] ADDRESS_MBIST_CYCLES = 10'h015;

  // reset triggers
  localparam int TRIGGER_NOW          = 0;
  localparam int TRIGGER_REQUEST_RISE = 1;
  localparam int TRIGGER_ACK_RISE     = 2;
  localparam int TRIGGER_REQUEST_FALL = 3;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real CFG_HALF_NS     = 20.0;
  localparam real CFG_PHASE_NS    = 13.7;     // non-harmonic start against core_clk
  localparam int  LATENCY_LIMIT   = 400;
  localparam real ACCESS_LIMIT_NS = 20000.0;
  localparam int  ERROR_LIMIT     = 10;
  localparam int  RESET_SETTLE    = 8;
  localparam real DRIVE_NS        = 1.0;
  localparam real RESET_WIDTH_NS  = 160.0;

  // Sample periods at 15.36 MS/s. Case files count their watchdog at nine
  // cycles a period.
  localparam int  CASE_SAMPLE_CYCLES = 9;
  localparam int  VALID_CYCLE        = 5;
  localparam real SAMPLE_NS          = 1000.0 / 15.36;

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

  logic        scan_en      = 1'b1;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;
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
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.1f ns, cycle %0d)", message, $realtime, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Case file and stream state
  // ==========================================================================

  logic [63:0] case_words [CASE_WORDS];
  logic [15:0] cosine     [64];

  string  test_name;
  real    core_period_ns;
  int     sample_cycles = CASE_SAMPLE_CYCLES;
  int     command_count;
  int     decision_count;
  int     lanes;
  longint watchdog_cycles;
  bit     started = 1'b0;

  // sample mode
  bit mode_slot  = 1'b0;
  bit mode_valid = 1'b0;
  int mode_lead  = 0;

  // signal generator
  logic [31:0] noise_state    = 32'h1;
  logic [5:0]  tone_phase     = '0;
  logic [5:0]  tone_step      = '0;
  int          tone_amplitude = 0;
  int          tx_noise_bits  = 0;
  int          res_noise_bits = 0;
  int          echo_delay     = 1;
  int          echo_gain_i    = 0;
  int          echo_gain_q    = 0;

  // slot sample counts and the transmitted history for the echo
  int          slot_sample = 0;
  int          out_sample  = 0;
  logic [27:0] history [256];

  // ==========================================================================
  // Signal arithmetic
  // ==========================================================================

  function automatic logic [31:0] noise_draw();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic int noise_value(input logic [31:0] draw, input int bits);
    if (bits == 0) return 0;
    return int'(draw & ((32'd1 << bits) - 32'd1)) - (1 << (bits - 1));
  endfunction

  function automatic int saturate14(input int value);
    if (value > 8191)  return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic int round_tone(input int amplitude, input logic [15:0] table_value);
    int product;
    product = amplitude * int'($signed(table_value));
    return (product + 8192) >>> 14;
  endfunction

  function automatic int round_echo(input longint value);
    return int'((value + 64'sd16384) >>> 15);
  endfunction

  task automatic next_sample(input bit in_slot,
                             output logic [13:0] tx_i, output logic [13:0] tx_q,
                             output logic [13:0] res_i, output logic [13:0] res_q);
    logic [31:0] draw [4];
    int          tone_i;
    int          tone_q;
    int          echo_i;
    int          echo_q;
    int          past_i;
    int          past_q;

    foreach (draw[k]) draw[k] = noise_draw();

    // transmit: tone and noise
    tone_i     = round_tone(tone_amplitude, cosine[tone_phase]);
    tone_q     = round_tone(tone_amplitude, cosine[6'(tone_phase - 6'd16)]);
    tone_phase = tone_phase + tone_step;
    tx_i       = 14'(saturate14(tone_i + noise_value(draw[0], tx_noise_bits)));
    tx_q       = 14'(saturate14(tone_q + noise_value(draw[1], tx_noise_bits)));

    // residual: echo of this slot's transmitted samples and noise
    echo_i = 0;
    echo_q = 0;
    if (in_slot && slot_sample >= echo_delay) begin
      past_i = int'($signed(history[(slot_sample - echo_delay) & 255][27:14]));
      past_q = int'($signed(history[(slot_sample - echo_delay) & 255][13:0]));
      echo_i = round_echo(longint'(echo_gain_i) * past_i - longint'(echo_gain_q) * past_q);
      echo_q = round_echo(longint'(echo_gain_i) * past_q + longint'(echo_gain_q) * past_i);
    end
    res_i = 14'(saturate14(echo_i + noise_value(draw[2], res_noise_bits)));
    res_q = 14'(saturate14(echo_q + noise_value(draw[3], res_noise_bits)));
  endtask

  // ==========================================================================
  // Sample periods
  // ==========================================================================

  longint frame_ends [$];

  // set while a memory test runs, when the FFT takes no samples
  bit frames_stopped = 1'b0;

  // Inputs change one nanosecond after the clock edge, clear of the edge's
  // own updates, so the design and the monitors both see them at the next.
  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // One period is sample_cycles cycles (9 or 10) with the valid in the fifth
  // and the rest idle after it. A slot opens zero to two cycles ahead of its
  // first valid, as the case file sets, and closes in the cycle after its
  // last. A lead of zero raises tx_in_slot in the valid cycle itself, the
  // tightest timing that the interface allows.
  task automatic sample_period(input bit next_slot);
    logic [13:0] tx_i;
    logic [13:0] tx_q;
    logic [13:0] res_i;
    logic [13:0] res_q;

    if (mode_valid) next_sample(mode_slot, tx_i, tx_q, res_i, res_q);
    if (mode_slot && !tx_in_slot) begin
      slot_sample = 0;
      out_sample  = 0;
      core_edges(VALID_CYCLE - 1 - mode_lead);
      tx_in_slot = 1'b1;
      if (mode_lead != 0) core_edges(mode_lead);
    end else begin
      tx_in_slot = mode_slot;
      core_edges(VALID_CYCLE - 1);
    end

    // valid cycle
    if (mode_valid) begin
      tx_in_i      = tx_i;
      tx_in_q      = tx_q;
      res_in_i     = res_i;
      res_in_q     = res_q;
      tx_in_valid  = 1'b1;
      res_in_valid = 1'b1;
      if (mode_slot) begin
        if (core_rst_n && !frames_stopped && slot_sample % 64 == 63) frame_ends.push_back(cycle);
        slot_sample++;
      end
    end
    core_edges(1);

    // Data after a valid cycle is inverted to catch stray captures, and
    // held through idle periods.
    if (mode_slot && !next_slot) tx_in_slot = 1'b0;
    if (mode_valid) begin
      tx_in_valid  = 1'b0;
      res_in_valid = 1'b0;
      tx_in_i      = ~tx_in_i;
      tx_in_q      = ~tx_in_q;
      res_in_i     = ~res_in_i;
      res_in_q     = ~res_in_q;
    end
    core_edges(sample_cycles - VALID_CYCLE);
  endtask

  // Slot level of the period after the present record's last one
  function automatic bit slot_after(input int pc);
    bit slot;

    slot = mode_slot;
    for (int p = pc + 1; p < 2 + command_count; p++) begin
      case (case_words[p][63:56])
        OP_MODE:                    slot = case_words[p][0];
        OP_RUN, OP_SYNC, OP_RELEASE: return slot;
        OP_END:                     return 1'b0;
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register master (cfg_clk, four-phase)
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic [31:0] upper;
    bit          ranged;
    bit          poll;
    int          rule;
    int          withdraw;
    int          record;
    bit          test_start;
  } access_t;

  access_t access_queue [$];
  access_t access_now;
  int      accesses_open          = 0;
  int      reads_checked          = 0;
  int      accesses_cut           = 0;
  real     ack_rise_ns            = 0.0;
  real     access_start_ns        = 0.0;
  real     core_reset_ns          = -1.0;
  bit      last_write_after_reset = 1'b0;
  bit      reset_in_access        = 1'b0;

  // outcomes of accesses that a reset cut
  int acks_before_core_reset = 0;
  int acks_after_core_reset  = 0;
  int cut_writes_performed   = 0;
  int cut_writes_dropped     = 0;

  // outcomes of withdrawn reads
  bit withdrawing      = 1'b0;
  int withdrawn_pulses = 0;
  int withdrawn_quiet  = 0;
  int withdrawn_loaded = 0;
  int withdrawn_acked  = 0;

  // outcome of the latest poll read
  bit          poll_met  = 1'b0;
  logic [31:0] poll_data = '0;

  // The first memory test of a run is marked for a power window. It starts
  // at the acknowledge of the accepted start, which the FREEZE record before
  // it flags, and lasts the MBIST_CYCLES that the case reads after done. The
  // poll for done comes where the case file puts it, which at ten cycles a
  // sample is long after the end.
  bit  start_flagged = 1'b0;
  bit  test_marked   = 1'b0;
  bit  test_running  = 1'b0;
  bit  test_done     = 1'b0;
  real test_start_ns = 0.0;

  function automatic void check_read(input access_t access, input logic [31:0] data);
    logic [31:0] expected;
    bit          after_reset;

    if (access.poll) begin
      poll_data = data;
      poll_met  = (data & access.mask) == (access.data & access.mask);
      return;
    end
    if (test_done && access.address == ADDRESS_MBIST_CYCLES) begin
      $display("FIGURE test_end_ns %0d", longint'(test_start_ns + real'(data[15:0]) * core_period_ns));
      test_done = 1'b0;
    end
    after_reset = core_reset_ns >= access_start_ns && ack_rise_ns > core_reset_ns;
    reads_checked++;
    if (access.ranged) begin
      if ((data & access.mask) < access.data || (data & access.mask) > access.upper)
        fail($sformatf("read 0x%03h (record %0d) returned 0x%08h, expected 0x%08h to 0x%08h mask 0x%08h",
                       access.address, access.record, data, access.data, access.upper, access.mask));
      return;
    end
    case (access.rule)
      RULE_EXACT: expected = access.data;

      RULE_CORE_RESET: begin
        expected = after_reset ? access.alternative : access.data;
        if (after_reset) acks_after_core_reset++;
        else             acks_before_core_reset++;
      end

      RULE_LAST_WRITE: begin
        expected = last_write_after_reset ? access.data : access.alternative;
        if (last_write_after_reset) acks_after_core_reset++;
        else                        acks_before_core_reset++;
      end

      RULE_EITHER: begin
        if ((data & access.mask) == (access.data & access.mask)) begin
          cut_writes_performed++;
          return;
        end
        if ((data & access.mask) == (access.alternative & access.mask)) begin
          cut_writes_dropped++;
          return;
        end
        fail($sformatf("read 0x%03h (record %0d) returned 0x%08h, expected 0x%08h or 0x%08h",
                       access.address, access.record, data, access.data, access.alternative));
        return;
      end
    endcase

    if ((data & access.mask) != (expected & access.mask))
      fail($sformatf("read 0x%03h (record %0d) returned 0x%08h, expected 0x%08h mask 0x%08h",
                     access.address, access.record, data, expected, access.mask));
  endfunction

  // The master drives one nanosecond after a cfg_clk edge and reads reg_ack
  // there. A cfg reset also resets the master, which drops its request at once.
  task automatic cfg_edge(output bit in_reset);
    @(posedge cfg_clk or negedge cfg_rst_n);
    in_reset = !cfg_rst_n;
    if (!in_reset) #(DRIVE_NS);
  endtask

  // The master drops reg_req before reg_ack, waits two cycles and then for
  // reg_ack low. The read may be performed or not, so reg_rdata keeps the
  // previous data or takes this read's, and a reg_ack pulse for it must
  // carry this read's data.
  task automatic withdraw_read(input access_t access, input logic [31:0] data_before, output bit cut);
    real start_ns;

    start_ns         = $realtime;
    withdrawing      = 1'b1;
    withdrawn_pulses = 0;
    reg_req          = 1'b0;
    cfg_edge(cut);
    if (!cut) cfg_edge(cut);
    while (!cut && reg_ack) begin
      cfg_edge(cut);
      if ($realtime - start_ns > ACCESS_LIMIT_NS) begin
        fail($sformatf("reg_ack stuck after withdrawn read 0x%03h (record %0d)", access.address, access.record));
        break;
      end
    end
    withdrawing = 1'b0;
    if (cut) return;

    if (withdrawn_pulses > 1)
      fail($sformatf("reg_ack pulsed %0d times for withdrawn read 0x%03h (record %0d)",
                     withdrawn_pulses, access.address, access.record));
    if (withdrawn_pulses != 0 && (reg_rdata & access.mask) != (access.data & access.mask))
      fail($sformatf("withdrawn read 0x%03h (record %0d) acknowledged with 0x%08h, expected 0x%08h",
                     access.address, access.record, reg_rdata, access.data));
    if (reg_rdata != data_before && (reg_rdata & access.mask) != (access.data & access.mask))
      fail($sformatf("withdrawn read 0x%03h (record %0d) left 0x%08h, expected 0x%08h or 0x%08h",
                     access.address, access.record, reg_rdata, data_before, access.data));

    if (withdrawn_pulses != 0)         withdrawn_acked++;
    else if (reg_rdata != data_before) withdrawn_loaded++;
    else                               withdrawn_quiet++;
  endtask

  task automatic master_access(input access_t access, output bit cut);
    real         start_ns;
    logic [31:0] data_before;
    int          edges;

    cut             = 1'b0;
    reset_in_access = 1'b0;
    start_ns        = $realtime;
    access_start_ns = start_ns;
    access_now      = access;
    reg_req         = 1'b1;
    reg_we          = access.write;
    reg_addr        = access.address;
    reg_wdata       = access.write ? access.data : ~access.data;
    data_before     = reg_rdata;
    edges           = 0;

    // acknowledge, or a withdrawal before it
    forever begin
      cfg_edge(cut);
      if (cut || reg_ack) break;
      edges++;
      if (edges == access.withdraw) break;
      if ($realtime - start_ns > ACCESS_LIMIT_NS) begin
        fail($sformatf("no reg_ack for access 0x%03h (record %0d)", access.address, access.record));
        break;
      end
    end
    if (!cut && !reg_ack && access.withdraw != 0) begin
      withdraw_read(access, data_before, cut);
    end else if (!cut) begin
      if (access.write) last_write_after_reset = core_reset_ns >= access_start_ns && ack_rise_ns > core_reset_ns;
      else              check_read(access, reg_rdata);
      if (access.test_start && !test_marked) begin
        test_start_ns = ack_rise_ns;
        $display("FIGURE test_start_ns %0d", longint'(test_start_ns));
        test_marked   = 1'b1;
        test_running  = 1'b1;
      end
      reg_req = 1'b0;

      // release
      forever begin
        cfg_edge(cut);
        if (cut || !reg_ack) break;
        if ($realtime - start_ns > ACCESS_LIMIT_NS) begin
          fail($sformatf("reg_ack stuck after access 0x%03h (record %0d)", access.address, access.record));
          break;
        end
      end
    end
    if (cut) begin
      reg_req = 1'b0;
      wait (cfg_rst_n);
    end
    reg_we    = 1'b0;
    reg_addr  = ~reg_addr;
    reg_wdata = ~reg_wdata;
  endtask

  initial begin : register_master
    access_t access;
    bit      cut;

    forever begin
      @(posedge cfg_clk);
      #(DRIVE_NS);
      if (access_queue.size() != 0 && cfg_rst_n) begin
        access = access_queue.pop_front();
        master_access(access, cut);
        if (cut) accesses_cut++;
        accesses_open--;
      end
    end
  end

  // ==========================================================================
  // Register port checks
  // ==========================================================================

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
    if (withdrawing) withdrawn_pulses++;
    if (started) begin
      if (!reg_req && !withdrawing) fail("reg_ack rose without a request");
      if (!core_rst_n) fail("reg_ack rose while core_rst_n is low");
      if (!cfg_rst_n)  fail("reg_ack rose while cfg_rst_n is low");
    end
  end

  always @(negedge reg_ack) begin
    if (started && reg_req && !reset_in_access) fail("reg_ack fell before the request");
  end

  always @(posedge cfg_clk) begin
    if (started && !cfg_rst_n && {reg_ack, reg_rdata} != '0) fail("reg_ack or reg_rdata not 0 in cfg reset");
  end

  // read data hold
  logic [31:0] rdata_last      = '0;
  bit          ack_last        = 1'b0;
  bit          rdata_loaded    = 1'b0;
  longint      rdata_load_edge = 0;
  access_t     rdata_access;
  longint      cfg_edges       = 0;
  real         cfg_edge_ns     = -1.0;
  longint      core_reset_edge = 0;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_edge_ns = $realtime;
  end

  // A read taken without reg_ack around a core reset holds the whole word
  // that the core had for it before the reset, and the bench knows only the
  // bits under the read's mask.
  function automatic void check_cut_load(input access_t access, input logic [31:0] data);
    logic [31:0] held;

    case (access.rule)
      RULE_EITHER: begin
        if ((data & access.mask) == (access.alternative & access.mask)) return;
        held = access.data;
      end
      RULE_LAST_WRITE: held = last_write_after_reset ? access.data : access.alternative;
      default:         held = access.data;
    endcase
    if ((data & access.mask) != (held & access.mask))
      fail($sformatf("reg_rdata took 0x%08h at a core reset, expected 0x%08h mask 0x%08h of read 0x%03h (record %0d)",
                     data, held, access.mask, access.address, access.record));
  endfunction

  // Sampled between edges. reg_rdata takes a read's data on the edge before
  // reg_ack rises, so a change must be followed by that rise one edge later.
  // A withdrawn read is exempt, and so is a load no later than the second
  // edge at or after the latest core reset fall, because a reset after the
  // load clears reg_ack or holds it low, and a core acknowledge already in
  // the synchronizer can still be taken on the first two edges after the fall.
  always @(negedge cfg_clk) begin
    if (!started || !cfg_rst_n || withdrawing) begin
      rdata_loaded = 1'b0;
    end else begin
      if (rdata_loaded && !(reg_ack && !ack_last)) begin
        if (core_reset_ns >= 0.0 && rdata_load_edge <= core_reset_edge + 1)
          check_cut_load(rdata_access, rdata_last);
        else
          fail($sformatf("reg_rdata took 0x%08h with no reg_ack rise on the next edge", rdata_last));
      end
      rdata_loaded = 1'b0;
      if (reg_rdata != rdata_last) begin
        if (reg_ack)
          fail($sformatf("reg_rdata changed to 0x%08h while reg_ack is high", reg_rdata));
        else if (!reg_req || reg_we)
          fail($sformatf("reg_rdata changed to 0x%08h outside a read", reg_rdata));
        rdata_loaded    = 1'b1;
        rdata_load_edge = cfg_edges;
        rdata_access    = access_now;
      end
    end
    rdata_last = reg_rdata;
    ack_last   = reg_ack;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_quiet  = RESET_SETTLE;
  int core_resets = 0;
  int cfg_resets  = 0;

  always @(negedge core_rst_n) begin
    if (started) begin
      test_running = 1'b0;
      test_done    = 1'b0;
      frame_ends.delete();
      core_reset_ns   = $realtime;
      reset_in_access = 1'b1;

      // The fall can share a time step with an edge whose count is not yet taken
      core_reset_edge = cfg_edge_ns == $realtime ? cfg_edges : cfg_edges + 1;
      core_resets++;
    end
  end

  always @(negedge cfg_rst_n) begin
    if (started) begin
      reset_in_access = 1'b1;
      cfg_resets++;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || !started) core_quiet <= RESET_SETTLE;
    else if (core_quiet > 0)     core_quiet <= core_quiet - 1;
  end

  task automatic reset_pulse(input bit cfg_domain, input int trigger,
                             input int delay_ns, input int duration_ns);
    case (trigger)
      TRIGGER_REQUEST_RISE: @(posedge reg_req);
      TRIGGER_ACK_RISE:     @(posedge reg_ack);
      TRIGGER_REQUEST_FALL: @(negedge reg_req);
      TRIGGER_NOW: ;
    endcase
    #(real'(delay_ns));
    if (!cfg_domain) begin
      core_rst_n = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
      #(real'(duration_ns) > RESET_WIDTH_NS ? real'(duration_ns) : RESET_WIDTH_NS);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sample stream checks
  // ==========================================================================
  // The bench's own strobes against the rules of its cadence: valids never
  // closer than sample_cycles, and exactly that far apart within a slot. A
  // core reset starts the count again.

  longint last_valid   = -1;
  bit     slot_running = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !started) begin
      last_valid   = -1;
      slot_running = 1'b0;
    end else begin
      if (tx_in_valid && last_valid >= 0) begin
        if (cycle - last_valid < longint'(sample_cycles))
          fail($sformatf("valid %0d cycles after the previous one, fewer than %0d", cycle - last_valid, sample_cycles));
        else if (slot_running && tx_in_slot && cycle - last_valid != longint'(sample_cycles))
          fail($sformatf("valid %0d cycles after the previous one in a slot, not %0d", cycle - last_valid,
                         sample_cycles));
      end
      if (!tx_in_slot)      slot_running = 1'b0;
      else if (tx_in_valid) slot_running = 1'b1;
      if (tx_in_valid) last_valid = cycle;
    end
  end

  // ==========================================================================
  // Transmit path checks
  // ==========================================================================

  logic [2:0]  valid_pipe   = '0;
  logic [27:0] held_out     = '0;
  logic [31:0] tx_hash      = 32'h811C9DC5;
  int          tx_count     = 0;
  int          tx_checked   = 0;

  function automatic logic [31:0] hash_step(input logic [31:0] hash, input logic [27:0] value);
    return (hash ^ {4'h0, value}) * 32'd16777619;
  endfunction

  always @(posedge core_clk) begin
    if (started && !core_rst_n && {tx_out_valid, tx_out_i, tx_out_q} != '0) fail("tx_out not 0 in core reset");
    if (core_rst_n && core_quiet == 0 && tx_out_valid != valid_pipe[2])
      fail($sformatf("tx_out_valid %0b, expected %0b three cycles after tx_in_valid",
                     tx_out_valid, valid_pipe[2]));
    if (tx_out_valid) begin
      history[out_sample & 255] = {tx_out_i, tx_out_q};
      out_sample++;
      tx_hash  = hash_step(tx_hash, {tx_out_i, tx_out_q});
      tx_count++;
    end else if (core_rst_n && core_quiet == 0 && {tx_out_i, tx_out_q} != held_out) begin
      fail("tx_out changed without tx_out_valid");
    end
    held_out   <= {tx_out_i, tx_out_q};
    valid_pipe <= {valid_pipe[1:0], tx_in_valid & tx_in_slot & core_rst_n};
  end

  // ==========================================================================
  // Gain word checks
  // ==========================================================================

  int          decision_index  = 0;
  logic [15:0] decision_gain   = '0;
  logic [15:0] held_gain       = '0;
  bit          load_seen       = 1'b0;
  int          latency_max     = -1;
  int          frames_decided  = 0;
  bit          steady_on       = 1'b0;
  longint      steady_last     = -1;
  int          interval_max    = -1;
  bit          print_decisions = 1'b0;

  task automatic check_decision();
    logic [63:0] word;

    if (decision_index >= decision_count) begin
      fail($sformatf("gain_load %0d beyond the %0d expected decisions", decision_index, decision_count));
      return;
    end
    word = case_words[2 + command_count + decision_index];
    if (gain_word != word[15:0])
      fail($sformatf("decision %0d (frame ending in period %0d): gain_word 0x%04h, expected 0x%04h",
                     decision_index, word[63:32], gain_word, word[15:0]));
    if (word[16] && !(gain_word < decision_gain))
      fail($sformatf("decision %0d: no step down (0x%04h after 0x%04h)", decision_index, gain_word, decision_gain));
    if (word[17] && gain_word < decision_gain)
      fail($sformatf("decision %0d: step down (0x%04h after 0x%04h)", decision_index, gain_word, decision_gain));
    if (print_decisions)
      $display("DECISION %s %0d frame end period %0d gain 0x%04h", test_name, decision_index, word[63:32], gain_word);
    decision_gain = gain_word;
    decision_index++;
  endtask

  always @(posedge core_clk) begin
    longint latency;

    if (!core_rst_n) begin
      decision_gain = '0;
      if (started && {gain_load, gain_word} != '0) fail("gain_word or gain_load not 0 in core reset");
    end

    if (gain_load && core_quiet == 0) begin
      if (load_seen) fail("gain_load high for more than one cycle");
      if (frame_ends.size() == 0) begin
        fail("gain_load without a completed frame");
      end else begin
        latency = cycle - frame_ends.pop_front();
        if (latency > longint'(latency_max)) latency_max = int'(latency);
        frames_decided++;
      end
      check_decision();
      if (steady_on) begin
        if (steady_last >= 0 && cycle - steady_last > longint'(interval_max)) interval_max = int'(cycle - steady_last);
        steady_last = cycle;
      end
    end else if (core_rst_n && core_quiet == 0 && gain_word != held_gain) begin
      fail("gain_word changed without gain_load");
    end

    if (frame_ends.size() != 0 && cycle - frame_ends[0] > longint'(LATENCY_LIMIT)) begin
      fail($sformatf("no gain_load within %0d cycles of a frame's last sample", LATENCY_LIMIT));
      void'(frame_ends.pop_front());
    end

    load_seen <= gain_load;
    held_gain <= gain_word;
  end

  // ==========================================================================
  // Command processor
  // ==========================================================================

  function automatic void case_error(input int record, input string message);
    fail($sformatf("case record %0d: %s", record, message));
  endfunction

  task automatic issue_access(input logic [63:0] word, input int record, input logic [31:0] mask,
                              input logic [31:0] alternative, input logic [31:0] upper, input bit ranged);
    access_t access;

    if (accesses_open != 0 && mode_valid && !word[50])
      case_error(record, "register access overlaps the previous one in the sample stream");
    access.write       = word[63:56] == OP_WRITE;
    access.address     = word[41:32];
    access.data        = word[31:0];
    access.mask        = mask;
    access.alternative = alternative;
    access.upper       = upper;
    access.ranged      = ranged && !access.write;
    access.poll        = 1'b0;
    access.rule        = int'(word[49:48]);
    access.withdraw    = access.write ? 0 : int'(word[47:44]);
    access.record      = record;
    access.test_start  = start_flagged && access.write && access.address == ADDRESS_MBIST_CTRL && access.data[8];
    if (access.test_start) start_flagged = 1'b0;
    access_queue.push_back(access);
    accesses_open++;
  endtask

  // Reads the register again after each answer, with the sample stream idle,
  // until its masked value is the expected one. The limit is in sample periods.
  task automatic poll_register(input logic [63:0] word, input int record, input logic [31:0] mask);
    access_t access;
    int      periods;
    int      reads;

    while (accesses_open != 0) sample_period(1'b0);
    access.write       = 1'b0;
    access.address     = word[41:32];
    access.data        = word[31:0];
    access.mask        = mask;
    access.alternative = '0;
    access.upper       = '0;
    access.ranged      = 1'b0;
    access.poll        = 1'b1;
    access.rule        = RULE_EXACT;
    access.withdraw    = 0;
    access.record      = record;
    access.test_start  = 1'b0;
    periods            = 0;
    reads              = 0;
    forever begin
      poll_met = 1'b0;
      access_queue.push_back(access);
      accesses_open++;
      reads++;
      while (accesses_open != 0) begin
        sample_period(1'b0);
        periods++;
      end
      if (poll_met) break;
      if (periods >= int'(word[55:42])) begin
        fail($sformatf("poll of 0x%03h (record %0d) still reads 0x%08h after %0d sample periods, expected 0x%08h mask 0x%08h",
                       access.address, record, poll_data, periods, access.data, mask));
        break;
      end
    end
    if (poll_met)
      $display("poll of 0x%03h (record %0d) met after %0d reads and %0d sample periods",
               access.address, record, reads, periods);
    if (poll_met && test_running && access.address == ADDRESS_MBIST_STATUS && access.data[1]) begin
      test_running = 1'b0;
      test_done    = 1'b1;
    end
  endtask

  // Release one period early and leave that period without a valid, so the
  // reset synchronizer and slot register settle before the next sample.
  task automatic release_core(input int record);
    if (core_rst_n) case_error(record, "release without a core reset");
    else if ($realtime - core_reset_ns < RESET_WIDTH_NS) case_error(record, "core reset shorter than its minimum");
    tx_in_slot  = mode_slot;
    core_rst_n  = 1'b1;
    slot_sample = 0;
    out_sample  = 0;
    tx_hash     = 32'h811C9DC5;
    tx_count    = 0;
    core_edges(sample_cycles);
  endtask

  task automatic process_commands();
    logic [63:0] word;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic [31:0] upper;
    bit          ranged;
    int          pc;
    bit          done;
    bit          next_slot;

    mask        = 32'hFFFF_FFFF;
    alternative = 32'h0;
    upper       = 32'h0;
    ranged      = 1'b0;
    pc          = 2;
    done        = 1'b0;
    while (!done) begin
      word = case_words[pc];
      case (word[63:56])
        OP_END: done = 1'b1;

        OP_RUN: begin
          next_slot = slot_after(pc);
          for (int k = int'(word[31:0]); k > 0; k--) sample_period(k > 1 ? mode_slot : next_slot);
        end

        OP_MODE: begin
          mode_slot  = word[0];
          mode_valid = word[1];
          mode_lead  = int'(word[5:4]);
          if (mode_slot && !mode_valid) case_error(pc, "slot without valid samples");
          if (mode_lead > 2)            case_error(pc, "slot lead beyond two cycles");
        end

        OP_SEED: noise_state = word[31:0];

        OP_TONE: begin
          tone_step      = word[21:16];
          tone_amplitude = int'(word[13:0]);
        end

        OP_NOISE: begin
          tx_noise_bits  = int'(word[3:0]);
          res_noise_bits = int'(word[11:8]);
        end

        OP_ECHO: begin
          echo_delay  = int'(word[6:0]);
          echo_gain_q = int'($signed(word[31:16]));
          echo_gain_i = int'($signed(word[47:32]));
        end

        OP_WRITE, OP_READ: begin
          issue_access(word, pc, mask, alternative, upper, ranged);
          alternative = 32'h0;
          ranged      = 1'b0;
        end

        OP_MASK: mask = word[31:0];

        OP_ALT: alternative = word[31:0];

        OP_UPPER: begin
          upper  = word[31:0];
          ranged = 1'b1;
        end

        OP_POLL: begin
          if (mode_valid) case_error(pc, "poll inside the sample stream");
          else            poll_register(word, pc, mask);
        end

        OP_FREEZE: begin
          frames_stopped = word[0];
          start_flagged  = word[0];
        end

        OP_SYNC: begin
          if (mode_valid) case_error(pc, "sync inside the sample stream");
          while (accesses_open != 0) sample_period(1'b0);
        end

        OP_CHECK_TX: begin
          if (tx_count != int'(word[55:32]) || tx_hash != word[31:0])
            fail($sformatf("tx_out samples %0d hash 0x%08h, expected %0d hash 0x%08h (record %0d)",
                           tx_count, tx_hash, word[55:32], word[31:0], pc));
          tx_checked += tx_count;
          tx_hash     = 32'h811C9DC5;
          tx_count    = 0;
        end

        OP_STEADY: begin
          steady_on   = word[0];
          steady_last = -1;
          if (word[0]) $display("FIGURE steady_start_ns %0d", longint'($realtime));
          else         $display("FIGURE steady_end_ns %0d", longint'($realtime));
        end

        OP_MARK: begin
          if (word[0]) $display("FIGURE idle_start_ns %0d", longint'($realtime));
          else         $display("FIGURE idle_end_ns %0d", longint'($realtime));
        end

        // The pulse takes a copy of its record. The forked process starts
        // only when this loop next blocks, and word holds a later record by then.
        OP_RESET: begin
          fork
            automatic logic [63:0] reset_word = word;
            reset_pulse(reset_word[0], int'(reset_word[9:8]), int'(reset_word[31:16]),
                        int'(reset_word[47:32]));
          join_none
        end

        OP_RELEASE: release_core(pc);

        OP_TEST: test_mode = word[0];

        OP_COVERED: begin
          if (word[1]) begin
            $display("withdrawn reads without reg_ack %0d, with data left %0d, acknowledged %0d",
                     withdrawn_quiet, withdrawn_loaded, withdrawn_acked);
            if (withdrawn_quiet == 0 || withdrawn_loaded == 0 || withdrawn_acked == 0)
              case_error(pc, "withdrawn reads did not give every outcome");
          end else if (word[0]) begin
            $display("cut writes performed %0d, dropped %0d", cut_writes_performed, cut_writes_dropped);
            if (cut_writes_performed == 0 || cut_writes_dropped == 0)
              case_error(pc, "cfg resets did not cut writes both before and after the core took them");
          end else begin
            $display("acknowledges before core reset %0d, after %0d", acks_before_core_reset, acks_after_core_reset);
            if (acks_before_core_reset == 0 || acks_after_core_reset == 0)
              case_error(pc, "core resets did not fall both before and after an acknowledge");
          end
        end

        default: case_error(pc, $sformatf("unknown record 0x%016h", word));
      endcase
      pc++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic load_case(input string name);
    string path;

    test_name = name;
    path      = {"tests/cases/", test_name, ".hex"};
    foreach (case_words[k]) case_words[k] = '0;
    $readmemh(path, case_words);
    $readmemh("tests/cases/cosine.hex", cosine);
    if (case_words[0][63:48] != CASE_MAGIC) begin
      $display("BENCH FAIL: %s is not a case file", path);
      $finish;
    end
    lanes           = int'(case_words[0][47:40]);
    watchdog_cycles = longint'(case_words[0][31:0]) * sample_cycles / CASE_SAMPLE_CYCLES;
    command_count   = int'(case_words[1][31:0]);
    decision_count  = int'(case_words[1][63:32]);
    $display("case %s: %0d records, %0d decisions, LANES %0d", test_name, command_count,
             decision_count, lanes);
  endtask

  int  decisions_total = 0;
  real watchdog_ns;

  // A run plays the cases that +test names, separated by commas, one after
  // the other. Each later case starts from a core reset with the stream and
  // the per-case counts back at their start values.
  task automatic split_cases(input string list, output string names [$]);
    int first;

    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
    end
  endtask

  task automatic restart_case();
    mode_slot      = 1'b0;
    mode_valid     = 1'b0;
    mode_lead      = 0;
    test_mode      = 1'b0;
    core_rst_n     = 1'b0;
    repeat (4) sample_period(1'b0);

    noise_state    = 32'h1;
    tone_phase     = '0;
    tone_step      = '0;
    tone_amplitude = 0;
    tx_noise_bits  = 0;
    res_noise_bits = 0;
    echo_delay     = 1;
    echo_gain_i    = 0;
    echo_gain_q    = 0;
    decision_index = 0;
    steady_on      = 1'b0;
    steady_last    = -1;
    frames_stopped = 1'b0;

    last_write_after_reset = 1'b0;
    acks_before_core_reset = 0;
    acks_after_core_reset  = 0;
    cut_writes_performed   = 0;
    cut_writes_dropped     = 0;
    withdrawn_quiet        = 0;
    withdrawn_loaded       = 0;
    withdrawn_acked        = 0;
    release_core(0);
  endtask

  function automatic void close_case();
    if (accesses_open != 0)           fail("register accesses still open at the end");
    if (frame_ends.size() != 0)       fail("frames still waiting for gain_load at the end");
    if (decision_index != decision_count)
      fail($sformatf("%0d gain_load pulses, expected %0d", decision_index, decision_count));
    if (tx_count != 0)                fail("tx_out samples after the last check");
    decisions_total += decision_index;
  endfunction

  initial begin : run
    string case_list;
    string case_names [$];

    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    if (!$value$plusargs("test=%s", case_list)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    if ($value$plusargs("sample_cycles=%d", sample_cycles) && sample_cycles != 9 && sample_cycles != 10) begin
      $display("BENCH FAIL: +sample_cycles=%0d, a sample comes every 9 or 10 cycles", sample_cycles);
      $fatal(1, "+sample_cycles must be 9 or 10");
    end
    if (core_period_ns * sample_cycles < SAMPLE_NS - 0.001 || core_period_ns * sample_cycles > SAMPLE_NS + 0.001) begin
      $display("BENCH FAIL: +period_ns=%0.4f does not give %0d cycles a sample at 15.36 MS/s, which takes %0.4f ns",
               core_period_ns, sample_cycles, SAMPLE_NS / sample_cycles);
      $fatal(1, "+period_ns and +sample_cycles disagree");
    end
    print_decisions = $test$plusargs("decisions");
    split_cases(case_list, case_names);
    load_case(case_names[0]);
    watchdog_ns = core_period_ns * real'(watchdog_cycles);

    // clocks, and a watchdog that each case moves on
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(CFG_PHASE_NS);
        forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
      end
      forever begin
        #(watchdog_ns - $realtime);
        if (watchdog_ns - $realtime < 1.0) begin
          $display("BENCH FAIL: watchdog after %0d cycles of case %s", watchdog_cycles, test_name);
          $finish;
        end
      end
    join_none

    // Power-on reset. Both resets fall before the first clock edge, and
    // scan_en holds every clock gate open meanwhile, so each flop sees its
    // reset even where the simulator starts it at the reset level already.
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge cfg_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    started   = 1'b1;
    core_edges(1);
    repeat (4) sample_period(1'b0);
    release_core(0);
    process_commands();
    close_case();

    for (int k = 1; k < case_names.size(); k++) begin
      load_case(case_names[k]);
      watchdog_ns = $realtime + core_period_ns * real'(watchdog_cycles);
      restart_case();
      process_commands();
      close_case();
    end

    // closing checks
    $display("frames %0d, decisions %0d, reads %0d, tx_out samples %0d, cut accesses %0d, resets core %0d cfg %0d",
             frames_decided, decisions_total, reads_checked, tx_checked, accesses_cut, core_resets, cfg_resets);
    if (latency_max >= 0)  $display("FIGURE gain_latency_cycles %0d", latency_max);
    if (interval_max >= 0) $display("FIGURE frame_interval_cycles %0d", interval_max);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
