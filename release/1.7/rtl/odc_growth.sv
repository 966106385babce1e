// ============================================================================
// odc_growth.sv : bin power averages and rise test
// ============================================================================

module odc_growth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [5:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,

  input  logic        growth_en,
  input  logic [2:0]  short_shift,
  input  logic [3:0]  long_shift,
  input  logic [7:0]  rise_ratio,
  input  logic [7:0]  settle_frames,
  input  logic [22:0] rise_floor,

  output logic        avg_en,
  output logic        avg_we,
  output logic [5:0]  avg_addr,
  output logic [63:0] avg_wdata,
  input  logic [63:0] avg_rdata,

  input  logic        test_capture,
  output logic [63:0] avg_captured,

  input  logic        reg_avg_req,
  input  logic [5:0]  reg_avg_addr,
  output logic        reg_avg_ack,
  output logic [63:0] reg_avg_data,

  output logic        frame_done,
  output logic        rise_any,
  output logic        settling,
  output logic        busy
);

  localparam int SHORT_BITS   = 27;
  localparam int LONG_BITS    = 37;
  localparam int POWER_BITS   = 23;
  localparam int PRODUCT_BITS = LONG_BITS + 8;

  // ==========================================================================
  // Frame settings
  // ==========================================================================

  logic                frame_clk;
  logic                frame_start;
  logic                seed_now;
  logic                seed_pending;
  logic [2:0]          short_limited;
  logic [3:0]          long_limited;
  logic [7:0]          settle_next;

  logic                frame_update;
  logic                frame_seed;
  logic                frame_block;
  logic [7:0]          settle_count;
  logic [2:0]          short_shift_frame;
  logic [3:0]          long_shift_frame;
  logic [7:0]          ratio_frame;
  logic [22:0]         floor_frame;

  assign frame_start = bin_valid & (bin_index == 6'd0);
  assign seed_now    = growth_en & seed_pending;

  odc_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // Seed request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 1'b1;
    end else if (!growth_en) begin
      seed_pending <= 1'b1;
    end else if (frame_start) begin
      seed_pending <= 1'b0;
    end
  end

  // Shift limits and settle count
  always_comb begin
    if (seed_now) begin
      short_limited = 3'd0;
      long_limited  = 4'd0;
    end else begin
      short_limited = (short_shift > 3'd4)  ? 3'd4  : short_shift;
      long_limited  = (long_shift  > 4'd14) ? 4'd14 : long_shift;
    end

    settle_next = settle_count;
    if (seed_now) begin
      settle_next = settle_frames;
    end else if (growth_en && settle_count != 8'd0) begin
      settle_next = settle_count - 8'd1;
    end
  end

  // Latch at the first bin
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_update      <= 1'b0;
      frame_seed        <= 1'b0;
      frame_block       <= 1'b1;
      settle_count      <= 8'd0;
      short_shift_frame <= 3'd0;
      long_shift_frame  <= 4'd0;
      ratio_frame       <= 8'd0;
      floor_frame       <= 23'd0;
    end else begin
      frame_update      <= growth_en;
      frame_seed        <= seed_now;
      frame_block       <= ~growth_en | seed_pending | (settle_count != 8'd0);
      settle_count      <= settle_next;
      short_shift_frame <= short_limited;
      long_shift_frame  <= long_limited;
      ratio_frame       <= rise_ratio;
      floor_frame       <= rise_floor;
    end
  end

  // ==========================================================================
  // Bin input
  // ==========================================================================

  logic               input_clk;
  logic               input_valid;
  logic [5:0]         input_index;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic               input_last;

  odc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_index <= 6'd0;
      input_re    <= 16'sd0;
      input_im    <= 16'sd0;
    end else begin
      input_index <= bin_index;
      input_re    <= bin_re;
      input_im    <= bin_im;
    end
  end

  assign input_last = (input_index == 6'd63);

  // ==========================================================================
  // Squares and power
  // ==========================================================================

  // With x = 256*high + low, x*x = (high*high << 16) + (high*low << 9) +
  // low*low. The first stage adds the 8-bit products of both components
  // by kind and the second adds the three sums.
  logic                  square_clk;
  logic                  square_valid;
  logic                  square_last;
  logic [5:0]            square_index;
  logic signed [7:0]     high_re;
  logic signed [7:0]     high_im;
  logic signed [8:0]     low_re;
  logic signed [8:0]     low_im;
  logic [15:0]           high_sum;
  logic signed [17:0]    cross_sum;
  logic [16:0]           low_sum;

  logic                  power_clk;
  logic                  power_valid;
  logic                  power_last;
  logic [5:0]            power_index;
  logic [POWER_BITS-1:0] power;

  assign high_re = input_re[15:8];
  assign high_im = input_im[15:8];
  assign low_re  = $signed({1'b0, input_re[7:0]});
  assign low_im  = $signed({1'b0, input_im[7:0]});

  odc_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (input_valid & frame_update),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_index <= 6'd0;
      high_sum     <= 16'd0;
      cross_sum    <= 18'sd0;
      low_sum      <= 17'd0;
    end else begin
      square_index <= input_index;
      high_sum     <= high_re * high_re + high_im * high_im;
      cross_sum    <= high_re * low_re + high_im * low_im;
      low_sum      <= input_re[7:0] * input_re[7:0] + input_im[7:0] * input_im[7:0];
    end
  end

  odc_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (square_valid & frame_update),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  // FFT outputs stay below 23171 in magnitude, so the power fits 23 bits.
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_index <= 6'd0;
      power       <= '0;
    end else begin
      power_index <= square_index;
      power       <= POWER_BITS'(((32'(high_sum) << 16)
                                  + (32'(cross_sum) << 9)
                                  + 32'(low_sum)) >> 8);
    end
  end

  // ==========================================================================
  // Averages memory port
  // ==========================================================================

  logic        read_slot;
  logic        write_slot;
  logic        register_slot;
  logic        update_read_issued;
  logic        register_read_issued;
  logic        register_pending;
  logic [5:0]  register_addr;
  logic        request_seen;
  logic        request_accept;
  logic        difference_valid;
  logic [5:0]  difference_index;

  logic [SHORT_BITS-1:0] short_new;
  logic [LONG_BITS-1:0]  long_new;

  // Bin reads land on odd cycles of the two-cycle bin rhythm and write-backs
  // on even ones, so the update never needs an arbiter. Register reads take
  // whatever cycle is left.
  assign read_slot     = input_valid & frame_update & ~frame_seed;
  assign write_slot    = difference_valid & frame_update;
  assign register_slot = register_pending & ~read_slot & ~write_slot;

  assign avg_en    = read_slot | write_slot | register_slot;
  assign avg_we    = write_slot;
  assign avg_wdata = {short_new, long_new};

  always_comb begin
    if (write_slot) begin
      avg_addr = difference_index;
    end else if (read_slot) begin
      avg_addr = input_index;
    end else begin
      avg_addr = register_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_read_issued   <= 1'b0;
      register_read_issued <= 1'b0;
    end else begin
      update_read_issued   <= read_slot;
      register_read_issued <= register_slot;
    end
  end

  // Stored word capture, also loaded by a memory test read
  logic        capture_clk;
  logic [63:0] stored_word;

  odc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (update_read_issued | test_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_word <= 64'd0;
    end else begin
      stored_word <= avg_rdata;
    end
  end

  assign avg_captured = stored_word;

  // ==========================================================================
  // Average update
  // ==========================================================================

  logic                       difference_clk;
  logic                       difference_last;
  logic [SHORT_BITS-1:0]      short_old;
  logic [LONG_BITS-1:0]       long_old;
  logic signed [SHORT_BITS:0] short_difference;
  logic signed [LONG_BITS:0]  long_difference;

  // A seeding frame skips the read. With both shifts at zero the update
  // returns the power alone, whatever the stored word still holds, so
  // unknown memory contents never reach the averages.
  assign short_old = stored_word[63:37];
  assign long_old  = stored_word[36:0];

  odc_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (power_valid & frame_update),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_index <= 6'd0;
      short_difference <= '0;
      long_difference  <= '0;
    end else begin
      difference_index <= power_index;
      short_difference <= $signed({1'b0, power, 4'd0})  - $signed({1'b0, short_old});
      long_difference  <= $signed({1'b0, power, 14'd0}) - $signed({1'b0, long_old});
    end
  end

  // The new averages go to the memory pins without a register, because the
  // write must follow the read by an odd number of cycles. The stored word
  // still holds the same bin here, as the next capture is two cycles later.
  assign short_new = SHORT_BITS'($signed({1'b0, short_old}) + (short_difference >>> short_shift_frame));
  assign long_new  = LONG_BITS'($signed({1'b0, long_old}) + (long_difference >>> long_shift_frame));

  // ==========================================================================
  // Rise test
  // ==========================================================================

  logic                  average_clk;
  logic                  frame_test;
  logic                  rise_valid;
  logic                  rise_last;
  logic [SHORT_BITS-1:0] short_average;
  logic [LONG_BITS-1:0]  long_average;
  logic                  ratio_pass;
  logic                  floor_pass;
  logic                  bin_rise;
  logic                  rise_collect;

  assign frame_test = frame_update & ~frame_block;

  odc_clock_gate u_gate_average (
    .clk         (clk),
    .enable      (difference_valid & frame_test),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_average <= '0;
      long_average  <= '0;
    end else begin
      short_average <= short_new;
      long_average  <= long_new;
    end
  end

  assign ratio_pass = (PRODUCT_BITS'(ratio_frame) * PRODUCT_BITS'(long_average))
                    < (PRODUCT_BITS'(short_average) << 14);
  assign floor_pass = short_average > {floor_frame, 4'd0};
  assign bin_rise   = rise_valid & frame_test & ratio_pass & floor_pass;

  // ==========================================================================
  // Pipeline control and frame result
  // ==========================================================================

  logic frame_active;
  logic valid_clk;

  // The valid and last flags shift only while a frame's bins pass
  odc_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (bin_valid | input_valid | square_valid | power_valid | difference_valid | rise_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid      <= 1'b0;
      square_valid     <= 1'b0;
      square_last      <= 1'b0;
      power_valid      <= 1'b0;
      power_last       <= 1'b0;
      difference_valid <= 1'b0;
      difference_last  <= 1'b0;
      rise_valid       <= 1'b0;
      rise_last        <= 1'b0;
    end else begin
      input_valid      <= bin_valid;
      square_valid     <= input_valid;
      square_last      <= input_valid & input_last;
      power_valid      <= square_valid;
      power_last       <= square_last;
      difference_valid <= power_valid;
      difference_last  <= power_last;
      rise_valid       <= difference_valid;
      rise_last        <= difference_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_collect <= 1'b0;
      rise_any     <= 1'b0;
      frame_done   <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      frame_done <= rise_valid & rise_last;

      if (rise_valid && rise_last) begin
        rise_collect <= 1'b0;
        rise_any     <= rise_collect | bin_rise;
      end else if (rise_valid) begin
        rise_collect <= rise_collect | bin_rise;
      end

      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (rise_valid && rise_last) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Status follows the frame decisions and changes with frame_done. A rise
  // of growth_en sets it at once through the pending seed, and while
  // growth_en is 0 it holds.
  logic settling_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling_q <= 1'b1;
    end else if (growth_en && seed_pending) begin
      settling_q <= 1'b1;
    end else if (rise_valid && rise_last && frame_update) begin
      settling_q <= settle_count != 8'd0;
    end
  end

  assign settling = settling_q | (growth_en & seed_pending);

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic request_clk;
  logic data_clk;

  assign request_accept = reg_avg_req & ~request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen     <= 1'b0;
      register_pending <= 1'b0;
      reg_avg_ack      <= 1'b0;
    end else begin
      request_seen <= reg_avg_req;
      reg_avg_ack  <= register_read_issued;

      if (request_accept) begin
        register_pending <= 1'b1;
      end else if (register_slot) begin
        register_pending <= 1'b0;
      end
    end
  end

  odc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_addr <= 6'd0;
    end else begin
      register_addr <= reg_avg_addr;
    end
  end

  odc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (register_read_issued),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_avg_data <= 64'd0;
    end else begin
      reg_avg_data <= avg_rdata;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // A bin that arrives while the unit clock is stopped must still open it,
  // so the input strobe joins the registered terms.
  assign busy = bin_valid
              | frame_active
              | frame_done
              | register_pending
              | register_read_issued
              | reg_avg_ack;

  // Port slots
  slot_overlap : assert property (@(posedge clk) !(read_slot && write_slot));

endmodule
