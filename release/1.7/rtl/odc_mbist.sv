// ============================================================================
// odc_mbist.sv : memory test sequencer and test registers
// ============================================================================

module odc_mbist #(
  parameter int STRIP_WORDS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // register file side
  input  logic        reg_write,
  input  logic [8:0]  reg_wdata,
  input  logic [3:0]  reg_addr,
  input  logic        ctrl_ignored,
  output logic [31:0] reg_rdata,

  // start conditions
  input  logic        probe_en,
  input  logic        growth_en,
  input  logic        gain_en,
  input  logic        units_busy,

  // test state
  output logic        busy,
  output logic        test_active,
  output logic        bist_en,
  output logic        clock_request,

  // element to the collars
  output logic        start_tot,
  output logic        start_strip0,
  output logic        start_strip1,
  output logic        start_avg,
  output logic        plan_two_ops,
  output logic        plan_down,
  output logic        plan_read,
  output logic        plan_port_b,
  output logic        plan_checker,
  output logic [1:0]  plan_value0,
  output logic [1:0]  plan_value1,
  output logic [1:0]  plan_mask,
  output logic [4:0]  selected,

  // collar results
  input  logic [3:0]  collar_idle,
  input  logic [4:0]  fail_now,
  input  logic [7:0]  tot_address,
  input  logic [31:0] tot_data_i,
  input  logic [31:0] tot_data_q,
  input  logic [7:0]  strip0_address,
  input  logic [31:0] strip0_data,
  input  logic [7:0]  strip1_address,
  input  logic [31:0] strip1_data,
  input  logic [5:0]  avg_address,
  input  logic [63:0] avg_data
);

  localparam logic [3:0] ADDR_MBIST_CTRL    = 4'h0;
  localparam logic [3:0] ADDR_MBIST_STATUS  = 4'h1;
  localparam logic [3:0] ADDR_MBIST_FAIL    = 4'h2;
  localparam logic [3:0] ADDR_MBIST_BITS    = 4'h3;
  localparam logic [3:0] ADDR_MBIST_BITS_HI = 4'h4;
  localparam logic [3:0] ADDR_MBIST_CYCLES  = 4'h5;

  localparam logic [2:0] PHASE_BIT_MASK_A = 3'd2;
  localparam logic [2:0] PHASE_BIT_MASK_B = 3'd5;
  localparam logic [2:0] PHASE_CROSS      = 3'd6;

  // The 64-word strips have no bit mask, so they skip both bit-mask phases
  localparam bit         STRIP_BIT_MASK   = STRIP_WORDS == 256;
  localparam logic [7:0] STRIP_LAST       = 8'(STRIP_WORDS - 1);

  // ==========================================================================
  // Element plans
  // ==========================================================================

  // {two_ops, down, read, port_b, checkerboard, value0, value1, mask}, with
  // values as {even bit, odd bit}. A read is always the first operation of
  // an element and a write the second.
  function automatic logic [10:0] element_plan(input logic [2:0] phase, input logic [2:0] element);
    logic       checkerboard;
    logic       port_b;
    logic [1:0] zero;
    logic [1:0] one;

    checkerboard = (phase == 3'd1) | (phase == 3'd4) | (phase == PHASE_CROSS);
    port_b       = (phase == 3'd3) | (phase == 3'd4) | (phase == PHASE_BIT_MASK_B)
                 | ((phase == PHASE_CROSS) & (element == 3'd1));
    zero         = {1'b0, checkerboard};
    one          = {1'b1, ~checkerboard};

    if (phase == PHASE_CROSS) begin
      unique case (element)
        3'd0:    return {1'b0, 1'b0, 1'b0, port_b, checkerboard, zero, zero, 2'b11};
        3'd1:    return {1'b1, 1'b0, 1'b1, port_b, checkerboard, zero, one,  2'b11};
        default: return {1'b0, 1'b0, 1'b1, port_b, checkerboard, one,  zero, 2'b11};
      endcase
    end else if (phase == PHASE_BIT_MASK_A || phase == PHASE_BIT_MASK_B) begin
      unique case (element)
        3'd0:    return {1'b0, 1'b0, 1'b0, port_b, 1'b0, 2'b00, 2'b00, 2'b11};
        3'd1:    return {1'b0, 1'b0, 1'b0, port_b, 1'b0, 2'b11, 2'b00, 2'b10};
        3'd2:    return {1'b1, 1'b0, 1'b1, port_b, 1'b0, 2'b10, 2'b00, 2'b01};
        default: return {1'b0, 1'b0, 1'b1, port_b, 1'b0, 2'b10, 2'b00, 2'b11};
      endcase
    end else begin
      unique case (element)
        3'd0:    return {1'b0, 1'b0, 1'b0, port_b, checkerboard, zero, zero, 2'b11};
        3'd1:    return {1'b1, 1'b0, 1'b1, port_b, checkerboard, zero, one,  2'b11};
        3'd2:    return {1'b1, 1'b0, 1'b1, port_b, checkerboard, one,  zero, 2'b11};
        3'd3:    return {1'b1, 1'b1, 1'b1, port_b, checkerboard, zero, one,  2'b11};
        3'd4:    return {1'b1, 1'b1, 1'b1, port_b, checkerboard, one,  zero, 2'b11};
        default: return {1'b0, 1'b0, 1'b1, port_b, checkerboard, zero, zero, 2'b11};
      endcase
    end
  endfunction

  // ==========================================================================
  // Start request
  // ==========================================================================

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_ENTER,
    TEST_RUN,
    TEST_EXIT
  } state_t;

  state_t     state_q;
  logic       start_request;
  logic       start_allowed;
  logic       accept;
  logic       refuse;
  logic [4:0] select_q;

  assign start_request = reg_write & reg_wdata[8];
  assign start_allowed = (reg_wdata[4:0] != 5'd0) & ~probe_en & ~growth_en & ~gain_en & ~units_busy
                       & (state_q == TEST_IDLE);
  assign accept        = start_request & start_allowed;
  assign refuse        = start_request & ~start_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 5'h1F;
    end else if (reg_write) begin
      select_q <= reg_wdata[4:0];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [2:0]  phase_q;
  logic [2:0]  element_q;
  logic        start_q;
  logic [4:0]  run_q;
  logic        active_q;
  logic        strips;
  logic        all_idle;
  logic [2:0]  last_element;
  logic [2:0]  last_phase;
  logic [10:0] plan;
  logic        finish;
  logic        shared;
  logic [2:0]  next_phase;

  assign strips       = run_q[2] | run_q[3];
  assign shared       = run_q[0] | run_q[1] | run_q[4];
  assign last_phase   = strips ? PHASE_CROSS : PHASE_BIT_MASK_A;
  assign all_idle     = &collar_idle;
  assign last_element = (phase_q == PHASE_CROSS) ? 3'd2
                      : (phase_q == PHASE_BIT_MASK_A || phase_q == PHASE_BIT_MASK_B) ? 3'd3
                      : 3'd5;
  assign finish       = (state_q == TEST_RUN) & ~start_q & all_idle & (element_q == last_element)
                      & (phase_q == last_phase);

  // Phases that no selected memory runs are passed over
  always_comb begin
    next_phase = phase_q + 3'd1;
    if (!STRIP_BIT_MASK) begin
      if (phase_q == 3'd1 && !shared) begin
        next_phase = 3'd3;
      end else if (phase_q == 3'd4) begin
        next_phase = PHASE_CROSS;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= TEST_IDLE;
      phase_q   <= '0;
      element_q <= '0;
      start_q   <= 1'b0;
      run_q     <= '0;
      active_q  <= 1'b0;
    end else begin
      unique case (state_q)
        TEST_IDLE: begin
          if (accept) begin
            state_q   <= TEST_ENTER;
            phase_q   <= '0;
            element_q <= '0;
            run_q     <= reg_wdata[4:0];
            active_q  <= 1'b1;
          end
        end
        TEST_ENTER: begin
          state_q <= TEST_RUN;
          start_q <= 1'b1;
        end
        TEST_RUN: begin
          // a collar shows busy only from the edge after its start
          if (start_q) begin
            start_q <= 1'b0;
          end else if (finish) begin
            state_q <= TEST_EXIT;
          end else if (all_idle) begin
            start_q <= 1'b1;
            if (element_q != last_element) begin
              element_q <= element_q + 3'd1;
            end else begin
              phase_q   <= next_phase;
              element_q <= '0;
            end
          end
        end
        default: begin
          state_q  <= TEST_IDLE;
          active_q <= 1'b0;
        end
      endcase
    end
  end

  assign plan         = element_plan(phase_q, element_q);
  assign plan_two_ops = plan[10];
  assign plan_down    = plan[9];
  assign plan_read    = plan[8];
  assign plan_port_b  = plan[7];
  assign plan_checker = plan[6];
  assign plan_value0  = plan[5:4];
  assign plan_value1  = plan[3:2];
  assign plan_mask    = plan[1:0];

  // Phases 3 to 6 test the strips alone
  logic strip_phase;

  assign strip_phase  = STRIP_BIT_MASK | ((phase_q != PHASE_BIT_MASK_A) & (phase_q != PHASE_BIT_MASK_B));
  assign start_tot    = start_q & (run_q[0] | run_q[1]) & (phase_q <= PHASE_BIT_MASK_A);
  assign start_strip0 = start_q & run_q[2] & strip_phase;
  assign start_strip1 = start_q & run_q[3] & strip_phase;
  assign start_avg    = start_q & run_q[4] & (phase_q <= PHASE_BIT_MASK_A);
  assign selected     = run_q;

  assign busy          = state_q != TEST_IDLE;
  assign test_active   = active_q;

  // ==========================================================================
  // BIST_EN
  // ==========================================================================

  // BIST_EN rises one edge after test_active and falls one edge before it,
  // with every enable low on both sides. A core reset clears the collars'
  // enables at once but reaches BIST_EN only two edges later, through this
  // delay, so the macro still sees an edge with both enables low before the
  // change. The delay flops take the reset on clock edges; the coarse gate
  // stays open until they have.
  logic [1:0] reset_delay_q;
  logic       bist_rst_n;
  logic       bist_en_q;

  always_ff @(posedge clk) begin
    reset_delay_q <= {reset_delay_q[0], rst_n};
  end

  assign bist_rst_n = test_mode ? rst_n : reset_delay_q[1];

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_en_q <= 1'b0;
    end else if (state_q == TEST_ENTER) begin
      bist_en_q <= 1'b1;
    end else if (finish) begin
      bist_en_q <= 1'b0;
    end
  end

  assign bist_en       = bist_en_q;
  assign clock_request = busy | ~bist_rst_n;

  // ==========================================================================
  // Status
  // ==========================================================================

  logic       done_q;
  logic       refused_q;
  logic       ignored_q;
  logic [4:0] fail_mem_q;
  logic       fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q     <= 1'b0;
      refused_q  <= 1'b0;
      ignored_q  <= 1'b0;
      fail_mem_q <= '0;
    end else if (accept) begin
      done_q     <= 1'b0;
      refused_q  <= 1'b0;
      ignored_q  <= 1'b0;
      fail_mem_q <= '0;
    end else begin
      if (refuse) begin
        refused_q <= 1'b1;
      end
      if (ctrl_ignored) begin
        ignored_q <= 1'b1;
      end
      if (state_q == TEST_EXIT) begin
        done_q <= 1'b1;
      end
      fail_mem_q <= fail_mem_q | fail_now;
    end
  end

  assign fail = fail_mem_q != 5'd0;

  // cycle count from the accepted start to done
  logic        cycles_clk;
  logic [15:0] cycles_q;

  odc_clock_gate u_cg_cycles (
    .clk         (clk),
    .enable      (accept | busy),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (accept) begin
      cycles_q <= '0;
    end else begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  // ==========================================================================
  // First failure
  // ==========================================================================

  // The first failing compare in time, the lower memory index on a tie. The
  // record takes the winning collar's compare inputs and counter, and an
  // accepted start loads it with zeros, as no compare fails then.
  logic [4:0]  winner;
  logic        record_load;
  logic        record_clk;
  logic [63:0] record_data_d;
  logic [7:0]  record_address_d;
  logic [2:0]  lowest_failing;
  logic [63:0] record_data_q;
  logic [7:0]  record_address_q;
  logic [2:0]  first_memory_q;
  logic [2:0]  first_phase_q;
  logic [2:0]  first_element_q;

  assign winner[0] = fail_now[0];
  assign winner[1] = fail_now[1] & ~fail_now[0];
  assign winner[2] = fail_now[2] & ~|fail_now[1:0];
  assign winner[3] = fail_now[3] & ~|fail_now[2:0];
  assign winner[4] = fail_now[4] & ~|fail_now[3:0];

  assign record_data_d    = ({64{winner[0]}} & {32'd0, tot_data_i})
                          | ({64{winner[1]}} & {32'd0, tot_data_q})
                          | ({64{winner[2]}} & {32'd0, strip0_data})
                          | ({64{winner[3]}} & {32'd0, strip1_data})
                          | ({64{winner[4]}} & avg_data);
  assign record_address_d = ({8{winner[0] | winner[1]}} & tot_address)
                          | ({8{winner[2]}} & strip0_address)
                          | ({8{winner[3]}} & strip1_address)
                          | ({8{winner[4]}} & {2'b00, avg_address});
  assign lowest_failing   = winner[0] ? 3'd0
                          : winner[1] ? 3'd1
                          : winner[2] ? 3'd2
                          : winner[3] ? 3'd3
                          : 3'd4;
  assign record_load      = accept | ((fail_now != 5'd0) & ~fail);

  odc_clock_gate u_cg_record (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data_q    <= '0;
      record_address_q <= '0;
      first_memory_q   <= '0;
      first_phase_q    <= '0;
      first_element_q  <= '0;
    end else begin
      record_data_q    <= record_data_d;
      record_address_q <= record_address_d;
      first_memory_q   <= lowest_failing;
      first_phase_q    <= phase_q;
      first_element_q  <= element_q;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic [10:0] first_plan;
  logic        first_port;
  logic [7:0]  first_address;
  logic        expected_flip;
  logic        expected_even;
  logic        expected_odd;
  logic [63:0] expected;
  logic [63:0] first_bits;

  assign first_plan = element_plan(first_phase_q, first_element_q);
  assign first_port = first_plan[7];

  // The recorded counter runs ahead of the failing read
  always_comb begin
    if (!first_plan[10]) begin
      first_address = record_address_q - 8'd2;
    end else if (first_plan[9]) begin
      first_address = record_address_q + 8'd1;
    end else begin
      first_address = record_address_q - 8'd1;
    end
    if (first_memory_q == 3'd4) begin
      first_address[7:6] = 2'b00;
    end
    if (first_memory_q == 3'd2 || first_memory_q == 3'd3) begin
      first_address = first_address & STRIP_LAST;
    end
  end

  // Failing bits are the recorded word against the pattern that the read
  // expected. The record holds zeros after a start, so the pattern is
  // gated by fail to read 0 there too.
  assign expected_flip = first_plan[6] & (record_address_q[0] ^ first_plan[10]);
  assign expected_even = fail & (first_plan[5] ^ expected_flip);
  assign expected_odd  = fail & (first_plan[4] ^ expected_flip);
  assign expected      = {(first_memory_q == 3'd4) ? {16{expected_odd, expected_even}} : 32'd0,
                          {16{expected_odd, expected_even}}};
  assign first_bits    = record_data_q ^ expected;

  always_comb begin
    reg_rdata = 32'd0;
    unique case (reg_addr)
      ADDR_MBIST_CTRL: begin
        reg_rdata = {27'd0, select_q};
      end
      ADDR_MBIST_STATUS: begin
        reg_rdata = {19'd0, fail_mem_q, 3'd0, ignored_q, refused_q, fail, done_q, busy};
      end
      ADDR_MBIST_FAIL: begin
        if (fail) begin
          reg_rdata = {9'd0, first_memory_q, 3'd0, first_port, 1'b0, first_phase_q, 1'b0,
                       first_element_q, first_address};
        end
      end
      ADDR_MBIST_BITS: begin
        reg_rdata = first_bits[31:0];
      end
      ADDR_MBIST_BITS_HI: begin
        reg_rdata = first_bits[63:32];
      end
      ADDR_MBIST_CYCLES: begin
        reg_rdata = {16'd0, cycles_q};
      end
      default: begin
        reg_rdata = 32'd0;
      end
    endcase
  end

endmodule
