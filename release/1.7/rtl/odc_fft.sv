// ============================================================================
// odc_fft.sv : 64-point in-place FFT engine for growth detection
// ============================================================================

module odc_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        busy,

  input  logic        slot,
  input  logic        test_busy,
  input  logic [13:0] tx_i,
  input  logic [13:0] tx_q,
  input  logic        tx_valid,

  output logic        s0_rd_en,
  output logic [7:0]  s0_rd_addr,
  input  logic [31:0] s0_rd_data,
  output logic        s0_wr_en,
  output logic [7:0]  s0_wr_addr,
  output logic [31:0] s0_wr_data,

  output logic        s1_rd_en,
  output logic [7:0]  s1_rd_addr,
  input  logic [31:0] s1_rd_data,
  output logic        s1_wr_en,
  output logic [7:0]  s1_wr_addr,
  output logic [31:0] s1_wr_data,

  input  logic        test_capture,
  output logic [31:0] s0_captured,
  output logic [31:0] s1_captured,

  output logic        bin_valid,
  output logic [5:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,
  output logic        frame_start
);

  localparam int QUEUE_DEPTH = 6;

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  logic [5:0] sample_count;
  logic       load_buffer;
  logic       sample_take;
  logic       frame_complete;

  // A memory test owns the strips, so no sample is taken while it runs
  assign sample_take    = tx_valid & slot & ~test_busy;
  assign frame_complete = sample_take & (sample_count == 6'd63);

  // Sample count, buffer select and queue pointers move only with a sample,
  // a queue pop or outside a slot.
  logic clk_count;
  logic queue_pop_any;

  odc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (sample_take | queue_pop_any | ~slot | test_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  // Held at zero outside a slot and through a memory test, so a partial
  // frame is dropped
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      load_buffer  <= 1'b0;
    end else begin
      if (!slot || test_busy)
        sample_count <= '0;
      else if (sample_take)
        sample_count <= sample_count + 6'd1;

      if (frame_complete)
        load_buffer <= ~load_buffer;
    end
  end

  // Sample n goes to index bitrev(n), strip parity, address {buffer, index[5:1]}
  logic       sample_strip;
  logic [5:0] sample_addr;

  assign sample_strip = ^sample_count;
  assign sample_addr  = {load_buffer, sample_count[0], sample_count[1], sample_count[2],
                         sample_count[3], sample_count[4]};

  // ==========================================================================
  // Sample queue
  // ==========================================================================

  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        butterfly_write;

  logic [27:0] queue_data  [QUEUE_DEPTH];
  logic [5:0]  queue_addr  [QUEUE_DEPTH];
  logic        queue_strip [QUEUE_DEPTH];

  // Write-back has port B first, and queued samples take its idle cycles
  assign queue_pop     = (queue_count != 3'd0) & ~butterfly_write;
  assign queue_pop_any = queue_pop;

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (sample_take)
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;

      if (queue_pop)
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;

      if (sample_take && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (queue_pop && !sample_take)
        queue_count <= queue_count - 3'd1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        clk_entry;
    logic [27:0] data;
    logic [5:0]  addr;
    logic        strip;

    odc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_take && queue_tail == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        addr  <= '0;
        strip <= 1'b0;
      end else begin
        data  <= {tx_i, tx_q};
        addr  <= sample_addr;
        strip <= sample_strip;
      end
    end

    assign queue_data[entry]  = data;
    assign queue_addr[entry]  = addr;
    assign queue_strip[entry] = strip;
  end

  // Queue head
  logic [27:0] head_sample;
  logic [31:0] head_word;
  logic [5:0]  head_addr;
  logic        head_strip;

  always_comb begin
    head_sample = '0;
    head_addr   = '0;
    head_strip  = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == 3'(entry)) begin
        head_sample = queue_data[entry];
        head_addr   = queue_addr[entry];
        head_strip  = queue_strip[entry];
      end
    end
  end

  // Stored word: re = 2*tx_i, im = 2*tx_q, each sign-extended to 16 bits
  assign head_word = {head_sample[27], head_sample[27:14], 1'b0,
                      head_sample[13], head_sample[13:0],  1'b0};

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PASSES,
    PHASE_BINS
  } phase_t;

  phase_t     phase;
  logic [2:0] pass;
  logic [6:0] step;
  logic       fft_buffer;

  // A pass is 32 reads and six more cycles for the last write-back, 38 steps.
  // Between frames the sequencer rests with its step at zero.
  logic clk_sequence;

  odc_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (frame_complete | (phase != PHASE_IDLE) | frame_start),
    .test_enable (scan_en),
    .gated_clk   (clk_sequence)
  );

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      pass        <= '0;
      step        <= '0;
      fft_buffer  <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_complete;

      if (frame_complete) begin
        phase      <= PHASE_PASSES;
        pass       <= '0;
        step       <= '0;
        fft_buffer <= load_buffer;
      end else begin
        unique case (phase)
          PHASE_PASSES : begin
            if (step == 7'd37) begin
              step <= '0;
              if (pass == 3'd5)
                phase <= PHASE_BINS;
              else
                pass <= pass + 3'd1;
            end else begin
              step <= step + 7'd1;
            end
          end
          PHASE_BINS : begin
            if (step == 7'd127)
              phase <= PHASE_IDLE;
            step <= step + 7'd1;
          end
          default : begin
            step <= '0;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Read addresses
  // ==========================================================================

  logic       butterfly_issue;
  logic       bin_issue;
  logic [4:0] pair;
  logic [5:0] bin_next;

  assign butterfly_issue = (phase == PHASE_PASSES) & (step[6:5] == 2'd0);
  assign bin_issue       = (phase == PHASE_BINS) & ~step[0];
  assign pair            = step[4:0];
  assign bin_next        = step[6:1];

  // Pair j of pass p joins i0 (j with a zero inserted at bit p) and i1 = i0 | 2^p,
  // held at words i0[5:1] and i1[5:1]. The twiddle index is (i0 mod 2^p) * 2^(5-p).
  logic [4:0] word0;
  logic [4:0] word1;
  logic [4:0] twiddle_next;

  always_comb begin
    unique case (pass)
      3'd0    : word0 = pair;
      3'd1    : word0 = {pair[4:1], 1'b0};
      3'd2    : word0 = {pair[4:2], 1'b0, pair[1]};
      3'd3    : word0 = {pair[4:3], 1'b0, pair[2:1]};
      3'd4    : word0 = {pair[4],   1'b0, pair[3:1]};
      default : word0 = {1'b0, pair[4:1]};
    endcase

    unique case (pass)
      3'd0    : word1 = pair;
      3'd1    : word1 = {pair[4:1], 1'b1};
      3'd2    : word1 = {pair[4:2], 1'b1, pair[1]};
      3'd3    : word1 = {pair[4:3], 1'b1, pair[2:1]};
      3'd4    : word1 = {pair[4],   1'b1, pair[3:1]};
      default : word1 = {1'b1, pair[4:1]};
    endcase

    unique case (pass)
      3'd0    : twiddle_next = 5'd0;
      3'd1    : twiddle_next = {pair[0],   4'd0};
      3'd2    : twiddle_next = {pair[1:0], 3'd0};
      3'd3    : twiddle_next = {pair[2:0], 2'd0};
      3'd4    : twiddle_next = {pair[3:0], 1'b0};
      default : twiddle_next = pair;
    endcase
  end

  // parity(i0) = parity(j), and i1 always lies on the other strip
  logic       swap_next;
  logic [4:0] addr0_next;
  logic [4:0] addr1_next;

  assign swap_next = ^pair;

  always_comb begin
    if (!butterfly_issue) begin
      addr0_next = bin_next[5:1];
      addr1_next = bin_next[5:1];
    end else if (swap_next) begin
      addr0_next = word1;
      addr1_next = word0;
    end else begin
      addr0_next = word0;
      addr1_next = word1;
    end
  end

  // ==========================================================================
  // Port A issue registers
  // ==========================================================================

  logic       clk_issue;
  logic [5:0] read_addr0;
  logic [5:0] read_addr1;
  logic       read_butterfly;
  logic [4:0] read_twiddle;
  logic       read_swap;
  logic       bin_read;
  logic [5:0] bin_read_index;

  odc_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (butterfly_issue | bin_issue),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_rd_en       <= 1'b0;
      s1_rd_en       <= 1'b0;
      read_butterfly <= 1'b0;
      bin_read       <= 1'b0;
    end else begin
      s0_rd_en       <= butterfly_issue | (bin_issue & ~^bin_next);
      s1_rd_en       <= butterfly_issue | (bin_issue & ^bin_next);
      read_butterfly <= butterfly_issue;
      bin_read       <= bin_issue;
    end
  end

  always_ff @(posedge clk_issue or negedge rst_n) begin
    if (!rst_n) begin
      read_addr0     <= '0;
      read_addr1     <= '0;
      read_twiddle   <= '0;
      read_swap      <= 1'b0;
      bin_read_index <= '0;
    end else begin
      read_addr0     <= {fft_buffer, addr0_next};
      read_addr1     <= {fft_buffer, addr1_next};
      read_twiddle   <= twiddle_next;
      read_swap      <= swap_next;
      bin_read_index <= bin_next;
    end
  end

  assign s0_rd_addr = {2'b00, read_addr0};
  assign s1_rd_addr = {2'b00, read_addr1};

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  logic [31:0] captured0;
  logic [31:0] captured1;
  logic [5:0]  write_addr0;
  logic [5:0]  write_addr1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;
  logic        butterfly_active;

  odc_butterfly u_butterfly (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_any       (s0_rd_en | s1_rd_en),
    .read_butterfly (read_butterfly),
    .read_twiddle   (read_twiddle),
    .read_swap      (read_swap),
    .read_addr0     (read_addr0),
    .read_addr1     (read_addr1),
    .read_data0     (s0_rd_data),
    .read_data1     (s1_rd_data),
    .test_capture   (test_capture),
    .captured0      (captured0),
    .captured1      (captured1),
    .write_en       (butterfly_write),
    .write_addr0    (write_addr0),
    .write_addr1    (write_addr1),
    .write_data0    (write_data0),
    .write_data1    (write_data1),
    .active         (butterfly_active)
  );

  assign s0_captured = captured0;
  assign s1_captured = captured1;

  // ==========================================================================
  // Port B
  // ==========================================================================

  always_comb begin
    if (butterfly_write) begin
      s0_wr_en   = 1'b1;
      s1_wr_en   = 1'b1;
      s0_wr_addr = {2'b00, write_addr0};
      s1_wr_addr = {2'b00, write_addr1};
      s0_wr_data = write_data0;
      s1_wr_data = write_data1;
    end else begin
      s0_wr_en   = queue_pop & ~head_strip;
      s1_wr_en   = queue_pop & head_strip;
      s0_wr_addr = {2'b00, head_addr};
      s1_wr_addr = {2'b00, head_addr};
      s0_wr_data = head_word;
      s1_wr_data = head_word;
    end
  end

  // ==========================================================================
  // Bin stream
  // ==========================================================================

  logic       bin_capture;
  logic       bin_ready;
  logic [5:0] bin_pending_index;

  // Read, capture and output on three successive edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_capture <= 1'b0;
      bin_ready   <= 1'b0;
      bin_valid   <= 1'b0;
    end else begin
      bin_capture <= bin_read;
      bin_ready   <= bin_capture;
      bin_valid   <= bin_ready;
    end
  end

  logic clk_bin_index;
  logic clk_bin_out;

  odc_clock_gate u_gate_bin_index (
    .clk         (clk),
    .enable      (bin_read),
    .test_enable (scan_en),
    .gated_clk   (clk_bin_index)
  );

  odc_clock_gate u_gate_bin_out (
    .clk         (clk),
    .enable      (bin_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_bin_out)
  );

  always_ff @(posedge clk_bin_index or negedge rst_n) begin
    if (!rst_n)
      bin_pending_index <= '0;
    else
      bin_pending_index <= bin_read_index;
  end

  // Bin k lies on strip parity(k)
  always_ff @(posedge clk_bin_out or negedge rst_n) begin
    if (!rst_n) begin
      bin_index <= '0;
      bin_re    <= '0;
      bin_im    <= '0;
    end else begin
      bin_index <= bin_pending_index;
      bin_re    <= (^bin_pending_index) ? captured1[31:16] : captured0[31:16];
      bin_im    <= (^bin_pending_index) ? captured1[15:0]  : captured0[15:0];
    end
  end

  // ==========================================================================
  // Coarse gate request
  // ==========================================================================

  assign busy = (sample_count != 6'd0) | (queue_count != 3'd0) | (phase != PHASE_IDLE)
              | frame_start | s0_rd_en | s1_rd_en | butterfly_active
              | bin_read | bin_capture | bin_ready | bin_valid;

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // The reset disables these checks, so it is also read synchronously here
  /* verilator lint_off SYNCASYNCNET */
  property strip0_no_collision;
    @(posedge clk) disable iff (!rst_n)
      !(s0_rd_en && s0_wr_en && s0_rd_addr == s0_wr_addr);
  endproperty

  property strip1_no_collision;
    @(posedge clk) disable iff (!rst_n)
      !(s1_rd_en && s1_wr_en && s1_rd_addr == s1_wr_addr);
  endproperty

  property queue_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      sample_take && queue_count == 3'(QUEUE_DEPTH) |-> queue_pop;
  endproperty

  property frame_needs_idle_engine;
    @(posedge clk) disable iff (!rst_n)
      frame_complete |-> phase == PHASE_IDLE;
  endproperty

  assert property (strip0_no_collision);
  assert property (strip1_no_collision);
  assert property (queue_no_overflow);
  assert property (frame_needs_idle_engine);
  /* verilator lint_on SYNCASYNCNET */

endmodule
