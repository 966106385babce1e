// ============================================================================
// odc_gain.sv : frame decision and gain word register
// ============================================================================

module odc_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_done,
  input  logic        rise_any,
  input  logic [15:0] isolation,
  input  logic        iso_valid,
  input  logic        iso_fresh,

  input  logic        gain_en,
  input  logic [15:0] gain_min,
  input  logic [15:0] gain_max,
  input  logic [15:0] step_down,
  input  logic [15:0] step_up,
  input  logic [15:0] release_frames,
  input  logic [15:0] margin_min,

  input  logic        reg_gain_we,
  input  logic [15:0] reg_gain_wdata,

  output logic [15:0] gain_word,
  output logic [15:0] gain_word_out,
  output logic        gain_load,
  output logic        gain_changed,
  output logic [31:0] frames_count,
  output logic        busy
);

  // ==========================================================================
  // Isolation limit
  // ==========================================================================

  // Follows the isolation and the margin setting, which can change at any
  // time before a frame ends; it is clocked only when its value changes.
  logic signed [16:0] isolation_limit;
  logic signed [16:0] isolation_limit_d;
  logic               limit_clk;

  assign isolation_limit_d = $signed({1'b0, isolation}) - $signed({1'b0, margin_min});

  odc_clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (isolation_limit_d != isolation_limit),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      isolation_limit <= 17'sd0;
    end else begin
      isolation_limit <= isolation_limit_d;
    end
  end

  // ==========================================================================
  // Registered decision inputs
  // ==========================================================================

  logic               decide_clk;
  logic               low_margin;
  logic               frames_reached;

  logic               trigger;
  logic               release_ok;
  logic [16:0]        min_plus_down;
  logic signed [16:0] max_less_up;
  logic [15:0]        gain_min_frame;
  logic [15:0]        gain_max_frame;
  logic [15:0]        step_down_frame;
  logic [15:0]        step_up_frame;

  logic               frames_saturated;
  logic [15:0]        frames_since_change;
  logic               fresh_since_change;

  assign low_margin     = iso_valid & ($signed({1'b0, gain_word}) > isolation_limit);
  assign frames_reached = (frames_since_change >= release_frames);

  odc_clock_gate u_gate_decide (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger         <= 1'b0;
      release_ok      <= 1'b0;
      min_plus_down   <= 17'd0;
      max_less_up     <= 17'sd0;
      gain_min_frame  <= 16'd0;
      gain_max_frame  <= 16'd0;
      step_down_frame <= 16'd0;
      step_up_frame   <= 16'd0;
    end else begin
      trigger         <= gain_en & (rise_any | low_margin);
      release_ok      <= gain_en & frames_reached & fresh_since_change;
      min_plus_down   <= {1'b0, gain_min} + {1'b0, step_down};
      max_less_up     <= $signed({1'b0, gain_max}) - $signed({1'b0, step_up});
      gain_min_frame  <= gain_min;
      gain_max_frame  <= gain_max;
      step_down_frame <= step_down;
      step_up_frame   <= step_up;
    end
  end

  // ==========================================================================
  // Gain loop
  // ==========================================================================

  logic        gain_clk;
  logic        decide_valid;
  logic [15:0] gain_lowered;
  logic [15:0] gain_raised;
  logic [15:0] gain_decided;
  logic        decision_change;
  logic        write_pending;
  logic        write_shown;
  logic        change;
  logic        count_clear;

  // Compares run beside the subtract and the add, so the loop ends in one
  // three-way select.
  always_comb begin
    if ({1'b0, gain_word} < min_plus_down) begin
      gain_lowered = gain_min_frame;
    end else begin
      gain_lowered = gain_word - step_down_frame;
    end

    if ($signed({1'b0, gain_word}) > max_less_up) begin
      gain_raised = gain_max_frame;
    end else begin
      gain_raised = gain_word + step_up_frame;
    end

    if (trigger) begin
      gain_decided = gain_lowered;
    end else if (release_ok) begin
      gain_decided = gain_raised;
    end else begin
      gain_decided = gain_word;
    end
  end

  // A written word reaches the port with the next decision's gain_load, so
  // the correlator counts the write as a change only at that decision. The
  // write itself clears the release count at once.
  assign decision_change = decide_valid & (gain_decided != gain_word);
  assign write_shown     = decide_valid & (write_pending | reg_gain_we);
  assign change          = decision_change | write_shown;
  assign count_clear     = reg_gain_we | change;

  assign frames_saturated = (frames_since_change == 16'hFFFF);

  odc_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (decide_valid | reg_gain_we | iso_fresh),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  // A register write in the decision cycle wins, and that decision shows it.
  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_word           <= 16'd0;
      write_pending       <= 1'b0;
      frames_since_change <= 16'd0;
      fresh_since_change  <= 1'b0;
    end else begin
      if (reg_gain_we) begin
        gain_word <= reg_gain_wdata;
      end else if (decide_valid) begin
        gain_word <= gain_decided;
      end

      write_pending <= (write_pending | reg_gain_we) & ~decide_valid;

      if (count_clear) begin
        frames_since_change <= 16'd0;
      end else if (decide_valid && !frames_saturated) begin
        frames_since_change <= frames_since_change + 16'd1;
      end

      if (count_clear) begin
        fresh_since_change <= 1'b0;
      end else if (iso_fresh) begin
        fresh_since_change <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Frame count
  // ==========================================================================

  logic count_clk;

  odc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_count <= 32'd0;
    end else begin
      frames_count <= frames_count + 32'd1;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic output_clk;
  logic output_pending;

  odc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_word_out <= 16'd0;
    end else begin
      gain_word_out <= gain_word;
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic pipe_clk;

  odc_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (frame_done | decide_valid | output_pending | gain_load | gain_changed),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid   <= 1'b0;
      output_pending <= 1'b0;
      gain_load      <= 1'b0;
      gain_changed   <= 1'b0;
    end else begin
      decide_valid   <= frame_done;
      output_pending <= decide_valid;
      gain_load      <= output_pending;
      gain_changed   <= change;
    end
  end

  // Input strobes join the registered terms so that they can open a stopped
  // unit clock in time to be seen.
  assign busy = frame_done
              | iso_fresh
              | reg_gain_we
              | decide_valid
              | output_pending
              | gain_load
              | gain_changed;

endmodule
