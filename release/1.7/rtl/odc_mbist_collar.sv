// ============================================================================
// odc_mbist_collar.sv : memory test collar, address, patterns and compare
// ============================================================================

module odc_mbist_collar #(
  parameter int ADDRESS_BITS  = 8,
  parameter int DATA_BITS     = 32,
  parameter bit TWO_MEMORIES  = 1'b0,
  parameter bit TWO_PORTS     = 1'b0,
  parameter bit REST_AT_ZERO  = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_active,

  // element from the sequencer
  input  logic                    start,
  input  logic                    plan_two_ops,
  input  logic                    plan_down,
  input  logic                    plan_read,
  input  logic                    plan_port_b,
  input  logic                    plan_checker,
  input  logic [1:0]              plan_value0,
  input  logic [1:0]              plan_value1,
  input  logic [1:0]              plan_mask,
  input  logic [1:0]              compare_enable,
  output logic                    idle,

  // BIST pins
  output logic [ADDRESS_BITS-1:0] bist_addr,
  output logic                    bist_men_a,
  output logic                    bist_men_b,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [DATA_BITS-1:0]    bist_din,
  output logic [DATA_BITS-1:0]    bist_bm,

  // read data
  output logic                    capture_a,
  input  logic [DATA_BITS-1:0]    captured_a0,
  input  logic [DATA_BITS-1:0]    captured_a1,
  input  logic [DATA_BITS-1:0]    rdata_b,

  // compare results
  output logic [1:0]              fail,
  output logic [DATA_BITS-1:0]    compare_data0,
  output logic [DATA_BITS-1:0]    compare_data1
);

  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = '1;

  // ==========================================================================
  // Element stepping
  // ==========================================================================

  // After the last address the counter steps on for two cycles with every
  // enable low, so that it stands a fixed distance from the address of the
  // read being compared: two ahead in a one-operation element, one ahead
  // (behind, going down) in a read-then-write element. The sequencer records
  // the counter and takes that distance off when the address is read.
  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_RUN,
    STAGE_DRAIN,
    STAGE_COMPARE
  } stage_t;

  stage_t                  stage_q;
  stage_t                  stage_d;
  logic [ADDRESS_BITS-1:0] address_q;
  logic [ADDRESS_BITS-1:0] address_d;
  logic [ADDRESS_BITS-1:0] address_step;
  logic                    op_q;
  logic                    op_d;
  logic                    last_op;
  logic                    at_end;
  logic                    access;
  logic                    write;
  logic [1:0]              value;

  assign last_op      = ~plan_two_ops | op_q;
  assign at_end       = address_q == (plan_down ? '0 : ADDRESS_LAST);
  assign address_step = plan_down ? address_q - 1'b1 : address_q + 1'b1;

  always_comb begin
    stage_d   = stage_q;
    address_d = address_q;
    op_d      = op_q;
    access    = 1'b0;
    write     = 1'b0;
    value     = plan_value0;
    unique case (stage_q)
      STAGE_IDLE: begin
        if (start) begin
          stage_d   = STAGE_RUN;
          address_d = plan_down ? ADDRESS_LAST : '0;
          op_d      = 1'b0;
          access    = 1'b1;
          write     = ~plan_read;
        end
      end
      STAGE_RUN, STAGE_DRAIN: begin
        if (last_op) begin
          address_d = address_step;
          op_d      = 1'b0;
        end else begin
          op_d      = 1'b1;
        end
        if (stage_q == STAGE_DRAIN) begin
          stage_d = STAGE_COMPARE;
        end else if (last_op && at_end) begin
          stage_d = STAGE_DRAIN;
        end else begin
          access = 1'b1;
          write  = ~last_op | ~plan_read;
          value  = last_op ? plan_value0 : plan_value1;
        end
      end
      default: begin
        stage_d = STAGE_IDLE;
        if (REST_AT_ZERO) begin
          address_d = '0;
        end
      end
    endcase
  end

  assign idle = stage_q == STAGE_IDLE;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic men_a_q;
  logic men_b_q;
  logic wen_q;
  logic ren_q;
  logic din_even_q;
  logic din_odd_q;
  logic bm_even_q;
  logic bm_odd_q;
  logic flip;
  logic pattern_enable;

  // checkerboard: bit i of D(a) is (i + a) mod 2
  assign flip = plan_checker & address_d[0];

  // Pins that reach a macro through a functional select rest at 0 between
  // elements and outside a test, so the select's test side stands still.
  assign pattern_enable = REST_AT_ZERO ? access & write : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q   <= STAGE_IDLE;
      address_q <= '0;
      op_q      <= 1'b0;
      men_a_q   <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
    end else begin
      stage_q   <= stage_d;
      address_q <= address_d;
      op_q      <= op_d;
      men_a_q   <= access & ~(TWO_PORTS & plan_port_b);
      wen_q     <= access & write;
      ren_q     <= access & ~write;
    end
  end

  // Loaded in every cycle: their inputs stand still while the collar is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_even_q <= 1'b0;
      din_odd_q  <= 1'b0;
      bm_even_q  <= 1'b0;
      bm_odd_q   <= 1'b0;
    end else begin
      din_even_q <= (value[1] ^ flip) & pattern_enable;
      din_odd_q  <= (value[0] ^ flip) & pattern_enable;
      bm_even_q  <= plan_mask[1];
      bm_odd_q   <= plan_mask[0];
    end
  end

  if (TWO_PORTS) begin : g_men_b
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_b_q <= 1'b0;
      end else begin
        men_b_q <= access & plan_port_b;
      end
    end
  end else begin : g_no_men_b
    assign men_b_q = 1'b0;
  end

  assign bist_addr  = address_q;
  assign bist_men_a = men_a_q;
  assign bist_men_b = men_b_q;
  assign bist_wen   = wen_q;
  assign bist_ren   = ren_q;
  assign bist_din   = {(DATA_BITS / 2){din_odd_q, din_even_q}};
  assign bist_bm    = {(DATA_BITS / 2){bm_odd_q, bm_even_q}};

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Read at the macro edge, capture one edge later, compare on the next
  logic read_capture_q;
  logic read_compare_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture_q <= 1'b0;
      read_compare_q <= 1'b0;
    end else begin
      read_capture_q <= ren_q;
      read_compare_q <= read_capture_q;
    end
  end

  assign capture_a = read_capture_q & ~(TWO_PORTS & plan_port_b);

  // Port B read data has no functional capture register, so it gets one here
  logic [DATA_BITS-1:0] captured_b;

  if (TWO_PORTS) begin : g_port_b
    logic                 capture_b_clk;
    logic [DATA_BITS-1:0] capture_b_q;

    odc_clock_gate u_cg_capture_b (
      .clk         (clk),
      .enable      (read_capture_q & plan_port_b),
      .test_enable (scan_en),
      .gated_clk   (capture_b_clk)
    );

    always_ff @(posedge capture_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_b_q <= '0;
      end else begin
        capture_b_q <= rdata_b;
      end
    end

    assign captured_b = capture_b_q;
  end else begin : g_port_a
    assign captured_b = '0;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The capture registers also serve the function, so their outputs are
  // gated by test_active before the compare, which then holds still in
  // operation. Every expected word is an even and an odd bit repeated, so
  // each half of a word is compared through an AND and an OR tree. The
  // sequencer forms the failing bits of the first failure alone.
  logic [DATA_BITS-1:0] active_mask;
  logic                 expected_flip;
  logic                 expected_even;
  logic                 expected_odd;

  assign active_mask   = {DATA_BITS{test_active}};
  assign compare_data0 = ((TWO_PORTS & plan_port_b) ? captured_b : captured_a0) & active_mask;
  assign compare_data1 = TWO_MEMORIES ? (captured_a1 & active_mask) : '0;
  assign expected_flip = plan_checker & (address_q[0] ^ plan_two_ops);
  assign expected_even = plan_value0[1] ^ expected_flip;
  assign expected_odd  = plan_value0[0] ^ expected_flip;

  function automatic logic mismatch(input logic [DATA_BITS-1:0] data, input logic even, input logic odd);
    logic [DATA_BITS/2-1:0] even_bits;
    logic [DATA_BITS/2-1:0] odd_bits;

    for (int bit_index = 0; bit_index < DATA_BITS / 2; bit_index++) begin
      even_bits[bit_index] = data[2 * bit_index];
      odd_bits[bit_index]  = data[2 * bit_index + 1];
    end
    return (even ? ~&even_bits : |even_bits) | (odd ? ~&odd_bits : |odd_bits);
  endfunction

  assign fail[0] = read_compare_q & compare_enable[0] & mismatch(compare_data0, expected_even, expected_odd);
  assign fail[1] = read_compare_q & compare_enable[1] & TWO_MEMORIES
                 & mismatch(compare_data1, expected_even, expected_odd);

endmodule
