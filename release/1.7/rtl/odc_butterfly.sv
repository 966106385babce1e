// ============================================================================
// odc_butterfly.sv : six-cycle radix-2 FFT butterfly pipeline
// ============================================================================

module odc_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_any,
  input  logic        read_butterfly,
  input  logic [4:0]  read_twiddle,
  input  logic        read_swap,
  input  logic [5:0]  read_addr0,
  input  logic [5:0]  read_addr1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  input  logic        test_capture,

  output logic [31:0] captured0,
  output logic [31:0] captured1,

  output logic        write_en,
  output logic [5:0]  write_addr0,
  output logic [5:0]  write_addr1,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1,

  output logic        active
);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  logic read_done;
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      valid0    <= 1'b0;
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      valid4    <= 1'b0;
      write_en  <= 1'b0;
    end else begin
      read_done <= read_any;
      valid0    <= read_butterfly;
      valid1    <= valid0;
      valid2    <= valid1;
      valid3    <= valid2;
      valid4    <= valid3;
      write_en  <= valid4;
    end
  end

  assign active = read_done | valid0 | valid1 | valid2 | valid3 | valid4 | write_en;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic clk_tag;
  logic clk_capture;
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_stage5;

  odc_clock_gate u_gate_tag     (.clk(clk), .enable(read_butterfly),           .test_enable(scan_en), .gated_clk(clk_tag));
  odc_clock_gate u_gate_capture (.clk(clk), .enable(read_done | test_capture), .test_enable(scan_en), .gated_clk(clk_capture));
  odc_clock_gate u_gate_stage1  (.clk(clk), .enable(valid0),                   .test_enable(scan_en), .gated_clk(clk_stage1));
  odc_clock_gate u_gate_stage2  (.clk(clk), .enable(valid1),                   .test_enable(scan_en), .gated_clk(clk_stage2));
  odc_clock_gate u_gate_stage3  (.clk(clk), .enable(valid2),                   .test_enable(scan_en), .gated_clk(clk_stage3));
  odc_clock_gate u_gate_stage4  (.clk(clk), .enable(valid3),                   .test_enable(scan_en), .gated_clk(clk_stage4));
  odc_clock_gate u_gate_stage5  (.clk(clk), .enable(valid4),                   .test_enable(scan_en), .gated_clk(clk_stage5));

  // ==========================================================================
  // Edge t: read tag
  // ==========================================================================

  logic [4:0] tag_twiddle;
  logic       tag_swap;
  logic [5:0] tag_addr0;
  logic [5:0] tag_addr1;

  always_ff @(posedge clk_tag or negedge rst_n) begin
    if (!rst_n) begin
      tag_twiddle <= '0;
      tag_swap    <= 1'b0;
      tag_addr0   <= '0;
      tag_addr1   <= '0;
    end else begin
      tag_twiddle <= read_twiddle;
      tag_swap    <= read_swap;
      tag_addr0   <= read_addr0;
      tag_addr1   <= read_addr1;
    end
  end

  // ==========================================================================
  // Edge t+1: memory capture and twiddle
  // ==========================================================================

  // Capture registers sit beside the strip pins with no logic in front,
  // because the strips deliver read data late in the cycle. A memory test
  // read of port A loads them too.
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      captured0 <= '0;
      captured1 <= '0;
    end else begin
      captured0 <= read_data0;
      captured1 <= read_data1;
    end
  end

  // Twiddle table, Q1.14, round half up:
  // re = floor(16384*cos(2*pi*k/64) + 0.5), im = floor(-16384*sin(2*pi*k/64) + 0.5)
  logic [31:0] twiddle_next;

  always_comb begin
    unique case (tag_twiddle)
      5'd0    : twiddle_next = { 16'sd16384,  16'sd0     };
      5'd1    : twiddle_next = { 16'sd16305, -16'sd1606  };
      5'd2    : twiddle_next = { 16'sd16069, -16'sd3196  };
      5'd3    : twiddle_next = { 16'sd15679, -16'sd4756  };
      5'd4    : twiddle_next = { 16'sd15137, -16'sd6270  };
      5'd5    : twiddle_next = { 16'sd14449, -16'sd7723  };
      5'd6    : twiddle_next = { 16'sd13623, -16'sd9102  };
      5'd7    : twiddle_next = { 16'sd12665, -16'sd10394 };
      5'd8    : twiddle_next = { 16'sd11585, -16'sd11585 };
      5'd9    : twiddle_next = { 16'sd10394, -16'sd12665 };
      5'd10   : twiddle_next = { 16'sd9102,  -16'sd13623 };
      5'd11   : twiddle_next = { 16'sd7723,  -16'sd14449 };
      5'd12   : twiddle_next = { 16'sd6270,  -16'sd15137 };
      5'd13   : twiddle_next = { 16'sd4756,  -16'sd15679 };
      5'd14   : twiddle_next = { 16'sd3196,  -16'sd16069 };
      5'd15   : twiddle_next = { 16'sd1606,  -16'sd16305 };
      5'd16   : twiddle_next = { 16'sd0,     -16'sd16384 };
      5'd17   : twiddle_next = {-16'sd1606,  -16'sd16305 };
      5'd18   : twiddle_next = {-16'sd3196,  -16'sd16069 };
      5'd19   : twiddle_next = {-16'sd4756,  -16'sd15679 };
      5'd20   : twiddle_next = {-16'sd6270,  -16'sd15137 };
      5'd21   : twiddle_next = {-16'sd7723,  -16'sd14449 };
      5'd22   : twiddle_next = {-16'sd9102,  -16'sd13623 };
      5'd23   : twiddle_next = {-16'sd10394, -16'sd12665 };
      5'd24   : twiddle_next = {-16'sd11585, -16'sd11585 };
      5'd25   : twiddle_next = {-16'sd12665, -16'sd10394 };
      5'd26   : twiddle_next = {-16'sd13623, -16'sd9102  };
      5'd27   : twiddle_next = {-16'sd14449, -16'sd7723  };
      5'd28   : twiddle_next = {-16'sd15137, -16'sd6270  };
      5'd29   : twiddle_next = {-16'sd15679, -16'sd4756  };
      5'd30   : twiddle_next = {-16'sd16069, -16'sd3196  };
      default : twiddle_next = {-16'sd16305, -16'sd1606  };
    endcase
  end

  // Twiddles 0 and 16 are 1 and -j: their product is b itself or -j*b, taken
  // without the multiplier, whose registers then hold still.
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic               stage1_unit;
  logic               stage1_minus_j;
  logic               stage1_swap;
  logic [5:0]         stage1_addr0;
  logic [5:0]         stage1_addr1;

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re     <= '0;
      twiddle_im     <= '0;
      stage1_unit    <= 1'b0;
      stage1_minus_j <= 1'b0;
      stage1_swap    <= 1'b0;
      stage1_addr0 <= '0;
      stage1_addr1 <= '0;
    end else begin
      twiddle_re     <= twiddle_next[31:16];
      twiddle_im     <= twiddle_next[15:0];
      stage1_unit    <= tag_twiddle == 5'd0;
      stage1_minus_j <= tag_twiddle == 5'd16;
      stage1_swap    <= tag_swap;
      stage1_addr0 <= tag_addr0;
      stage1_addr1 <= tag_addr1;
    end
  end

  // ==========================================================================
  // Edge t+2: partial products on the twiddle bytes
  // ==========================================================================

  // Operand a is element i0, which lies on strip parity(i0), and b is its partner
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    if (stage1_swap) begin
      operand_a = captured1;
      operand_b = captured0;
    end else begin
      operand_a = captured0;
      operand_b = captured1;
    end
  end

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               stage1_trivial;
  logic signed [15:0] multiply_re;
  logic signed [15:0] multiply_im;

  assign b_re           = operand_b[31:16];
  assign b_im           = operand_b[15:0];
  assign stage1_trivial = stage1_unit | stage1_minus_j;
  assign multiply_re    = stage1_trivial ? 16'sd0 : b_re;
  assign multiply_im    = stage1_trivial ? 16'sd0 : b_im;

  // Twiddle split into a signed high byte and an unsigned low byte
  logic signed [8:0] twiddle_re_low;
  logic signed [8:0] twiddle_im_low;
  logic signed [7:0] twiddle_re_high;
  logic signed [7:0] twiddle_im_high;

  assign twiddle_re_low  = {1'b0, twiddle_re[7:0]};
  assign twiddle_im_low  = {1'b0, twiddle_im[7:0]};
  assign twiddle_re_high = twiddle_re[15:8];
  assign twiddle_im_high = twiddle_im[15:8];

  logic signed [23:0] re_by_re_low_next;
  logic signed [23:0] im_by_im_low_next;
  logic signed [23:0] re_by_im_low_next;
  logic signed [23:0] im_by_re_low_next;
  logic signed [23:0] re_by_re_high_next;
  logic signed [23:0] im_by_im_high_next;
  logic signed [23:0] re_by_im_high_next;
  logic signed [23:0] im_by_re_high_next;

  assign re_by_re_low_next  = 24'(multiply_re) * 24'(twiddle_re_low);
  assign im_by_im_low_next  = 24'(multiply_im) * 24'(twiddle_im_low);
  assign re_by_im_low_next  = 24'(multiply_re) * 24'(twiddle_im_low);
  assign im_by_re_low_next  = 24'(multiply_im) * 24'(twiddle_re_low);
  assign re_by_re_high_next = 24'(multiply_re) * 24'(twiddle_re_high);
  assign im_by_im_high_next = 24'(multiply_im) * 24'(twiddle_im_high);
  assign re_by_im_high_next = 24'(multiply_re) * 24'(twiddle_im_high);
  assign im_by_re_high_next = 24'(multiply_im) * 24'(twiddle_re_high);

  logic signed [15:0] stage2_a_re;
  logic signed [15:0] stage2_a_im;
  logic signed [15:0] stage2_b_re;
  logic signed [15:0] stage2_b_im;
  logic signed [23:0] re_by_re_low;
  logic signed [23:0] im_by_im_low;
  logic signed [23:0] re_by_im_low;
  logic signed [23:0] im_by_re_low;
  logic signed [23:0] re_by_re_high;
  logic signed [23:0] im_by_im_high;
  logic signed [23:0] re_by_im_high;
  logic signed [23:0] im_by_re_high;
  logic               stage2_unit;
  logic               stage2_minus_j;
  logic               stage2_swap;
  logic [5:0]         stage2_addr0;
  logic [5:0]         stage2_addr1;
  logic               clk_multiply;
  logic               clk_bypass;

  odc_clock_gate u_gate_multiply (.clk(clk), .enable(valid1 & ~stage1_trivial), .test_enable(scan_en), .gated_clk(clk_multiply));
  odc_clock_gate u_gate_bypass   (.clk(clk), .enable(valid1 & stage1_trivial),  .test_enable(scan_en), .gated_clk(clk_bypass));

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_a_re    <= '0;
      stage2_a_im    <= '0;
      stage2_unit    <= 1'b0;
      stage2_minus_j <= 1'b0;
      stage2_swap    <= 1'b0;
      stage2_addr0   <= '0;
      stage2_addr1   <= '0;
    end else begin
      stage2_a_re    <= operand_a[31:16];
      stage2_a_im    <= operand_a[15:0];
      stage2_unit    <= stage1_unit;
      stage2_minus_j <= stage1_minus_j;
      stage2_swap    <= stage1_swap;
      stage2_addr0   <= stage1_addr0;
      stage2_addr1   <= stage1_addr1;
    end
  end

  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      re_by_re_low  <= '0;
      im_by_im_low  <= '0;
      re_by_im_low  <= '0;
      im_by_re_low  <= '0;
      re_by_re_high <= '0;
      im_by_im_high <= '0;
      re_by_im_high <= '0;
      im_by_re_high <= '0;
    end else begin
      re_by_re_low  <= re_by_re_low_next;
      im_by_im_low  <= im_by_im_low_next;
      re_by_im_low  <= re_by_im_low_next;
      im_by_re_low  <= im_by_re_low_next;
      re_by_re_high <= re_by_re_high_next;
      im_by_im_high <= im_by_im_high_next;
      re_by_im_high <= re_by_im_high_next;
      im_by_re_high <= im_by_re_high_next;
    end
  end

  always_ff @(posedge clk_bypass or negedge rst_n) begin
    if (!rst_n) begin
      stage2_b_re <= '0;
      stage2_b_im <= '0;
    end else begin
      stage2_b_re <= b_re;
      stage2_b_im <= b_im;
    end
  end

  // ==========================================================================
  // Edge t+3: complex product
  // ==========================================================================

  // t_re = b_re*w_re - b_im*w_im, t_im = b_re*w_im + b_im*w_re. Only bits 30:0
  // can reach the 16-bit result, so the product is kept modulo 2^31.
  logic signed [30:0] product_re_next;
  logic signed [30:0] product_im_next;

  logic signed [30:0] multiplied_re;
  logic signed [30:0] multiplied_im;

  assign multiplied_re = ((31'(re_by_re_high) - 31'(im_by_im_high)) <<< 8)
                       + 31'(re_by_re_low) - 31'(im_by_im_low);
  assign multiplied_im = ((31'(re_by_im_high) + 31'(im_by_re_high)) <<< 8)
                       + 31'(re_by_im_low) + 31'(im_by_re_low);

  // b*1 = (b_re, b_im) and b*(-j) = (b_im, -b_re), each scaled by 2^14 as the
  // multiplier's Q1.14 product is
  always_comb begin
    if (stage2_unit) begin
      product_re_next = 31'(stage2_b_re) <<< 14;
      product_im_next = 31'(stage2_b_im) <<< 14;
    end else if (stage2_minus_j) begin
      product_re_next = 31'(stage2_b_im) <<< 14;
      product_im_next = -(31'(stage2_b_re) <<< 14);
    end else begin
      product_re_next = multiplied_re;
      product_im_next = multiplied_im;
    end
  end

  logic signed [15:0] stage3_a_re;
  logic signed [15:0] stage3_a_im;
  logic signed [30:0] product_re;
  logic signed [30:0] product_im;
  logic               stage3_swap;
  logic [5:0]         stage3_addr0;
  logic [5:0]         stage3_addr1;

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_a_re  <= '0;
      stage3_a_im  <= '0;
      product_re   <= '0;
      product_im   <= '0;
      stage3_swap  <= 1'b0;
      stage3_addr0 <= '0;
      stage3_addr1 <= '0;
    end else begin
      stage3_a_re  <= stage2_a_re;
      stage3_a_im  <= stage2_a_im;
      product_re   <= product_re_next;
      product_im   <= product_im_next;
      stage3_swap  <= stage2_swap;
      stage3_addr0 <= stage2_addr0;
      stage3_addr1 <= stage2_addr1;
    end
  end

  // ==========================================================================
  // Edge t+4: sum and difference with a shifted by 14
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] sum_re_next;
  logic signed [30:0] sum_im_next;
  logic signed [30:0] difference_re_next;
  logic signed [30:0] difference_im_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re_next        = (31'(stage3_a_re) <<< 14) + product_re;
  assign sum_im_next        = (31'(stage3_a_im) <<< 14) + product_im;
  assign difference_re_next = (31'(stage3_a_re) <<< 14) - product_re;
  assign difference_im_next = (31'(stage3_a_im) <<< 14) - product_im;

  // Bits 13:0 cannot reach the rounded result and are not stored
  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic [16:0] difference_re;
  logic [16:0] difference_im;
  logic        stage4_swap;
  logic [5:0]  stage4_addr0;
  logic [5:0]  stage4_addr1;

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      sum_re        <= '0;
      sum_im        <= '0;
      difference_re <= '0;
      difference_im <= '0;
      stage4_swap   <= 1'b0;
      stage4_addr0  <= '0;
      stage4_addr1  <= '0;
    end else begin
      sum_re        <= sum_re_next[30:14];
      sum_im        <= sum_im_next[30:14];
      difference_re <= difference_re_next[30:14];
      difference_im <= difference_im_next[30:14];
      stage4_swap   <= stage3_swap;
      stage4_addr0  <= stage3_addr0;
      stage4_addr1  <= stage3_addr1;
    end
  end

  // ==========================================================================
  // Edge t+5: halve, round half up, route to strips
  // ==========================================================================

  logic [31:0] x0;
  logic [31:0] x1;

  assign x0 = {16'((sum_re + 17'd1) >> 1), 16'((sum_im + 17'd1) >> 1)};
  assign x1 = {16'((difference_re + 17'd1) >> 1), 16'((difference_im + 17'd1) >> 1)};

  always_ff @(posedge clk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      write_data0 <= '0;
      write_data1 <= '0;
      write_addr0 <= '0;
      write_addr1 <= '0;
    end else begin
      write_data0 <= stage4_swap ? x1 : x0;
      write_data1 <= stage4_swap ? x0 : x1;
      write_addr0 <= stage4_addr0;
      write_addr1 <= stage4_addr1;
    end
  end

  // ==========================================================================
  // Read-to-write distance
  // ==========================================================================

  // The reset disables these checks, so it is also read synchronously here.
  // The unit clock runs through a reset, so the look back never reaches a
  // read from before it.
  /* verilator lint_off SYNCASYNCNET */
  property write_follows_read;
    @(posedge clk) disable iff (!rst_n)
      $past(read_butterfly, 6) |-> write_en;
  endproperty

  property write_matches_read;
    @(posedge clk) disable iff (!rst_n)
      write_en |-> $past(read_butterfly, 6)
                   && write_addr0 == $past(read_addr0, 6)
                   && write_addr1 == $past(read_addr1, 6);
  endproperty

  assert property (write_follows_read);
  assert property (write_matches_read);
  /* verilator lint_on SYNCASYNCNET */

endmodule
