// ============================================================================
// odc_iso.sv : isolation estimator over the finished lag totals
// ============================================================================

module odc_iso (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               busy,

  // finished integration
  input  logic               start,
  input  logic [3:0]         n_log2,
  input  logic [3:0]         w_log2,
  input  logic [7:0]         level,
  input  logic [15:0]        gain_at_start,
  input  logic               fresh_allowed,

  // lag totals, one pair a cycle at most
  input  logic               total_valid,
  input  logic               total_last,
  input  logic signed [31:0] total_i,
  input  logic signed [31:0] total_q,

  // results
  output logic [15:0]        isolation,
  output logic               iso_valid,
  output logic               zero_energy,
  output logic               no_level,
  output logic [15:0]        echo_db16,
  output logic [15:0]        integrations_done,
  output logic               iso_fresh
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    ACCUMULATE,
    NORM_ECHO,
    LOAD_REF,
    NORM_REF,
    SUBTRACT,
    SCALE,
    OFFSET,
    FINISH
  } state_t;

  state_t      state_q;
  state_t      state_next;

  logic [4:1]  stage_valid_q;
  logic [4:1]  stage_last_q;
  logic        energy_done;
  logic        norm_found;
  logic        norm_zero;
  logic        iso_fresh_q;

  logic [39:0] energy_q;

  assign energy_done = stage_valid_q[4] && stage_last_q[4];
  assign norm_zero   = energy_q == '0;
  assign norm_found  = energy_q[39];

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE:       if (start) state_next = ACCUMULATE;
      ACCUMULATE: if (energy_done) state_next = NORM_ECHO;
      NORM_ECHO:  if (norm_zero || norm_found) state_next = LOAD_REF;
      LOAD_REF:   state_next = NORM_REF;
      NORM_REF:   if (norm_zero || norm_found) state_next = SUBTRACT;
      SUBTRACT:   state_next = SCALE;
      SCALE:      state_next = OFFSET;
      OFFSET:     state_next = FINISH;
      FINISH:     state_next = IDLE;
      default:    state_next = IDLE;
    endcase
  end

  // State and stage flags rest while the estimator is idle.
  logic state_clk;

  odc_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (start || total_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      stage_valid_q <= '0;
      stage_last_q  <= '0;
      iso_fresh_q   <= 1'b0;
    end else begin
      state_q       <= state_next;
      stage_valid_q <= {stage_valid_q[3:1], total_valid};
      stage_last_q  <= {stage_last_q[3:1], total_valid && total_last};
      iso_fresh_q   <= state_q == FINISH && fresh_allowed;
    end
  end

  assign iso_fresh = iso_fresh_q;
  assign busy      = state_q != IDLE || stage_valid_q != '0 || iso_fresh_q;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic round_clk;
  logic value_clk;
  logic product_clk;
  logic square_clk;
  logic math_clk;
  logic result_clk;
  logic math_enable;

  assign math_enable = start || (state_q != IDLE && (state_q != ACCUMULATE || stage_valid_q[4]));

  odc_clock_gate u_gate_round   (.clk(clk), .enable(total_valid),             .test_enable(scan_en), .gated_clk(round_clk));
  odc_clock_gate u_gate_value   (.clk(clk), .enable(stage_valid_q[1]),        .test_enable(scan_en), .gated_clk(value_clk));
  odc_clock_gate u_gate_product (.clk(clk), .enable(stage_valid_q[2]),        .test_enable(scan_en), .gated_clk(product_clk));
  odc_clock_gate u_gate_square  (.clk(clk), .enable(stage_valid_q[3]),        .test_enable(scan_en), .gated_clk(square_clk));
  odc_clock_gate u_gate_math    (.clk(clk), .enable(math_enable),             .test_enable(scan_en), .gated_clk(math_clk));
  odc_clock_gate u_gate_result  (.clk(clk), .enable(state_q == FINISH),       .test_enable(scan_en), .gated_clk(result_clk));

  // --------------------------------------------------------------------------
  // Rounding point
  // --------------------------------------------------------------------------

  logic [3:0]         shift_q;
  logic [4:0]         shift_sum;
  logic signed [32:0] round_constant;

  assign shift_sum = 5'(n_log2) + 5'(w_log2);

  always_ff @(posedge math_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (start) begin
      shift_q <= shift_sum > 5'd6 ? 4'(shift_sum - 5'd6) : 4'd0;
    end
  end

  always_comb begin
    round_constant = '0;
    if (shift_q != 4'd0) begin
      round_constant[6'(shift_q) - 6'd1] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: add half an LSB
  // --------------------------------------------------------------------------

  logic signed [32:0] rounded_i_q;
  logic signed [32:0] rounded_q_q;

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i_q <= '0;
      rounded_q_q <= '0;
    end else begin
      rounded_i_q <= 33'(total_i) + round_constant;
      rounded_q_q <= 33'(total_q) + round_constant;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: shift and saturate to 16 bits
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -33'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [32:0] shifted_i;
  logic signed [32:0] shifted_q;
  logic signed [15:0] value_i_q;
  logic signed [15:0] value_q_q;

  assign shifted_i = rounded_i_q >>> shift_q;
  assign shifted_q = rounded_q_q >>> shift_q;

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i_q <= '0;
      value_q_q <= '0;
    end else begin
      value_i_q <= saturate16(shifted_i);
      value_q_q <= saturate16(shifted_q);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: byte products of the squares
  // --------------------------------------------------------------------------

  // v = 256*h + l with h signed and l unsigned, so v*v = 65536*h*h + 512*h*l + l*l.
  logic signed [15:0] high_high_i_q;
  logic signed [16:0] high_low_i_q;
  logic        [15:0] low_low_i_q;
  logic signed [15:0] high_high_q_q;
  logic signed [16:0] high_low_q_q;
  logic        [15:0] low_low_q_q;

  logic signed [7:0]  high_i;
  logic signed [8:0]  low_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_q;

  assign high_i = value_i_q[15:8];
  assign low_i  = {1'b0, value_i_q[7:0]};
  assign high_q = value_q_q[15:8];
  assign low_q  = {1'b0, value_q_q[7:0]};

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high_i_q <= '0;
      high_low_i_q  <= '0;
      low_low_i_q   <= '0;
      high_high_q_q <= '0;
      high_low_q_q  <= '0;
      low_low_q_q   <= '0;
    end else begin
      high_high_i_q <= high_i * high_i;
      high_low_i_q  <= high_i * low_i;
      low_low_i_q   <= value_i_q[7:0] * value_i_q[7:0];
      high_high_q_q <= high_q * high_q;
      high_low_q_q  <= high_q * low_q;
      low_low_q_q   <= value_q_q[7:0] * value_q_q[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: sum of both squares
  // --------------------------------------------------------------------------

  logic        [31:0] square_sum;
  logic        [31:0] square_sum_q;

  assign square_sum = 32'((34'(high_high_i_q) <<< 16) + (34'(high_low_i_q) <<< 9) + 34'($signed({1'b0, low_low_i_q}))
                         + (34'(high_high_q_q) <<< 16) + (34'(high_low_q_q) <<< 9) + 34'($signed({1'b0, low_low_q_q})));

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_q <= '0;
    end else begin
      square_sum_q <= square_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Energy and log2 normalizer
  // --------------------------------------------------------------------------

  function automatic logic [4:0] log_table(input logic [4:0] mantissa);
    unique case (mantissa)
      5'd0:    return 5'd0;
      5'd1:    return 5'd1;
      5'd2:    return 5'd3;
      5'd3:    return 5'd4;
      5'd4:    return 5'd5;
      5'd5:    return 5'd7;
      5'd6:    return 5'd8;
      5'd7:    return 5'd9;
      5'd8:    return 5'd10;
      5'd9:    return 5'd11;
      5'd10:   return 5'd13;
      5'd11:   return 5'd14;
      5'd12:   return 5'd15;
      5'd13:   return 5'd16;
      5'd14:   return 5'd17;
      5'd15:   return 5'd18;
      5'd16:   return 5'd19;
      5'd17:   return 5'd20;
      5'd18:   return 5'd21;
      5'd19:   return 5'd22;
      5'd20:   return 5'd22;
      5'd21:   return 5'd23;
      5'd22:   return 5'd24;
      5'd23:   return 5'd25;
      5'd24:   return 5'd26;
      5'd25:   return 5'd27;
      5'd26:   return 5'd27;
      5'd27:   return 5'd28;
      5'd28:   return 5'd29;
      5'd29:   return 5'd30;
      5'd30:   return 5'd31;
      default: return 5'd31;
    endcase
  endfunction

  logic [5:0]  exponent_q;
  logic [10:0] log_value;
  logic [15:0] level_square;
  logic        zero_q;
  logic [11:0] echo_log_q;
  logic [11:0] ref_log_q;
  logic [4:0]  ref_exponent;

  assign log_value    = {exponent_q, 5'd0} + 11'(log_table(energy_q[38:34]));
  assign level_square = level * level;
  assign ref_exponent = 5'd1 + 5'(n_log2) + 5'(w_log2);

  // The energy register is shifted up in place until its leading one reaches bit 39.
  // The squared level is loaded at bit 24, so both use the same count.
  always_ff @(posedge math_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_q   <= '0;
      exponent_q <= '0;
      zero_q     <= 1'b0;
      echo_log_q <= '0;
      ref_log_q  <= '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          energy_q   <= '0;
          exponent_q <= 6'd39;
        end
        ACCUMULATE: begin
          if (stage_valid_q[4]) begin
            energy_q <= energy_q + 40'(square_sum_q);
          end
        end
        NORM_ECHO: begin
          if (norm_zero) begin
            zero_q     <= 1'b1;
            echo_log_q <= 12'({shift_q, 6'd0});
          end else if (norm_found) begin
            zero_q     <= 1'b0;
            echo_log_q <= 12'(log_value) + 12'({shift_q, 6'd0});
          end else begin
            energy_q   <= energy_q << 1;
            exponent_q <= exponent_q - 6'd1;
          end
        end
        LOAD_REF: begin
          energy_q   <= {level_square, 24'd0};
          exponent_q <= 6'd15;
        end
        NORM_REF: begin
          if (norm_zero) begin
            ref_log_q <= 12'({ref_exponent, 6'd0});
          end else if (norm_found) begin
            ref_log_q <= 12'(log_value) + 12'({ref_exponent, 6'd0});
          end else begin
            energy_q   <= energy_q << 1;
            exponent_q <= exponent_q - 6'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Isolation arithmetic
  // --------------------------------------------------------------------------

  // 1541/1024 converts log2/32 units to 1/16 dB.
  localparam int DB16_SCALE = 1541;

  logic signed [12:0] difference_q;
  logic signed [23:0] difference_scaled_q;
  logic        [22:0] echo_scaled_q;
  logic signed [17:0] iso_sum_q;
  logic        [15:0] echo_rounded_q;
  logic signed [17:0] difference_offset;
  logic        [15:0] echo_offset;

  assign difference_offset = 18'((difference_scaled_q + 24'sd512) >>> 10);
  assign echo_offset       = 16'((echo_scaled_q + 23'd512) >> 10);

  // These stages follow the two logs on every math edge. The logs settle at
  // the end of NORM_REF, so the sum is complete three edges later, in FINISH.
  always_ff @(posedge math_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q        <= '0;
      difference_scaled_q <= '0;
      echo_scaled_q       <= '0;
      iso_sum_q           <= '0;
      echo_rounded_q      <= '0;
    end else begin
      difference_q        <= $signed({1'b0, ref_log_q}) - $signed({1'b0, echo_log_q});
      difference_scaled_q <= 24'(difference_q) * 24'(DB16_SCALE);
      echo_scaled_q       <= 23'(echo_log_q) * 23'(DB16_SCALE);
      iso_sum_q           <= $signed({2'b0, gain_at_start}) + difference_offset;
      echo_rounded_q      <= echo_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [15:0] iso_clamped;

  assign iso_clamped = iso_sum_q < 18'sd0     ? 16'd0 :
                       iso_sum_q > 18'sd65535 ? 16'hFFFF :
                                                iso_sum_q[15:0];

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      isolation         <= '0;
      iso_valid         <= 1'b0;
      zero_energy       <= 1'b0;
      no_level          <= 1'b0;
      echo_db16         <= '0;
      integrations_done <= '0;
    end else begin
      integrations_done <= integrations_done + 16'd1;
      echo_db16         <= zero_q ? 16'd0 : echo_rounded_q;
      if (level == 8'd0) begin
        zero_energy <= 1'b0;
        no_level    <= 1'b1;
      end else if (zero_q) begin
        isolation   <= 16'hFFFF;
        iso_valid   <= 1'b1;
        zero_energy <= 1'b1;
        no_level    <= 1'b0;
      end else begin
        isolation   <= iso_clamped;
        iso_valid   <= 1'b1;
        zero_energy <= 1'b0;
        no_level    <= 1'b0;
      end
    end
  end

endmodule
