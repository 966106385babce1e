// ============================================================================
// odc_regs.sv : register file and core side of the port handshake
// ============================================================================

module odc_regs #(
  parameter int LANES       = 16,
  parameter int STRIP_WORDS = 256,
  parameter int CLOCK_PLAN  = 0
) (
  input  logic        clk,
  input  logic        sync_clk,
  input  logic        rst_n,
  input  logic        xfer_rst_n,
  input  logic        scan_en,

  input  logic        req_level,
  input  logic        we_hold,
  input  logic [9:0]  addr_hold,
  input  logic [31:0] wdata_hold,
  output logic        ack_level,
  output logic [31:0] rdata_hold,
  output logic        reg_busy,

  output logic        probe_en,
  output logic        growth_en,
  output logic        gain_en,
  output logic        hold,
  output logic [3:0]  n_log2,
  output logic [3:0]  w_log2,
  output logic [7:0]  probe_level,
  output logic [2:0]  short_shift,
  output logic [3:0]  long_shift,
  output logic [7:0]  rise_ratio,
  output logic [7:0]  settle_frames,
  output logic [22:0] rise_floor,
  output logic [15:0] gain_min,
  output logic [15:0] gain_max,
  output logic [15:0] step_down,
  output logic [15:0] step_up,
  output logic [15:0] release_frames,
  output logic [15:0] margin_min,
  output logic        reg_gain_we,
  output logic [15:0] reg_gain_wdata,

  input  logic [15:0] isolation,
  input  logic        iso_valid,
  input  logic        zero_energy,
  input  logic        no_level,
  input  logic [15:0] echo_db16,
  input  logic [15:0] integrations_done,
  input  logic        waiting_on_hold,
  input  logic        settling,
  input  logic [15:0] gain_value,
  input  logic [31:0] frames_count,

  output logic        reg_tot_req,
  output logic [7:0]  reg_tot_addr,
  input  logic        reg_tot_ack,
  input  logic [31:0] reg_tot_data,
  output logic        reg_avg_req,
  output logic [5:0]  reg_avg_addr,
  input  logic        reg_avg_ack,
  input  logic [63:0] reg_avg_data,

  input  logic        test_busy,
  output logic        test_write,
  output logic [8:0]  test_wdata,
  output logic [3:0]  test_addr,
  output logic        test_ctrl_ignored,
  input  logic [31:0] test_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_CORR_CFG     = 10'h003;
  localparam logic [9:0] ADDR_GROWTH_CFG   = 10'h004;
  localparam logic [9:0] ADDR_RISE_FLOOR   = 10'h005;
  localparam logic [9:0] ADDR_GAIN_LIMITS  = 10'h006;
  localparam logic [9:0] ADDR_GAIN_STEPS   = 10'h007;
  localparam logic [9:0] ADDR_GAIN_RELEASE = 10'h008;
  localparam logic [9:0] ADDR_MARGIN_MIN   = 10'h009;
  localparam logic [9:0] ADDR_GAIN         = 10'h00A;
  localparam logic [9:0] ADDR_ISOLATION    = 10'h00B;
  localparam logic [9:0] ADDR_MARGIN       = 10'h00C;
  localparam logic [9:0] ADDR_ECHO         = 10'h00D;
  localparam logic [9:0] ADDR_FRAMES       = 10'h00E;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h010;
  localparam logic [9:0] ADDR_CONFIG       = 10'h020;

  // Version code of this release (specification, section on the register
  // map): releases 1.0 to 1.2 read 0x01, release 1.3 reads 0x13, releases
  // 1.4 to 1.7 read 0x14 and release 1.8 reads 0x18. The code comes from tie
  // cells that a metal-only change can set bit by bit.
  localparam logic [7:0] VERSION_CODE = 8'h18;

  logic [7:0]  version_code;
  logic [31:0] id_value;

  odc_rev_code #(
    .CODE (VERSION_CODE)
  ) u_rev (
    .code (version_code)
  );

  assign id_value = {16'h0DC1, version_code, 8'(LANES)};

  // Configuration word of the derivative and of the speed grade, 0 in the
  // reference configuration. Each has its own revision code in tie pairs, as
  // the version has. The strip field reads 0 for the 256-word strips.
  localparam logic [7:0] DERIVATIVE_CODE = 8'h01;
  localparam logic [7:0] GRADE_CODE      = 8'h01;
  localparam logic [7:0] STRIP_FIELD     = STRIP_WORDS != 256 ? 8'(STRIP_WORDS) : 8'd0;

  logic [31:0] config_value;

  if (STRIP_WORDS != 256 || CLOCK_PLAN != 0) begin : g_config
    logic [7:0] revision_code;

    odc_rev_code #(
      .CODE (CLOCK_PLAN != 0 ? GRADE_CODE : DERIVATIVE_CODE)
    ) u_rev (
      .code (revision_code)
    );

    assign config_value = {12'd0, 4'(CLOCK_PLAN), revision_code, STRIP_FIELD};
  end else begin : g_no_config
    assign config_value = 32'd0;
  end

  // ==========================================================================
  // Request synchronizer and transfer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    ACCESS      = 2'd1,
    MEMORY      = 2'd2,
    ACKNOWLEDGE = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_seen;
  logic   port_up;
  logic   start;
  logic   memory_read;
  logic   memory_ack;
  logic   memory_pending;

  odc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (sync_clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (request_seen)
  );

  // A cfg reset clears the transfer control only through this synchronizer,
  // on a clock edge. Cleared at once, the write strobe could fall inside the
  // setup window of the register clock gates and load part of a word.
  odc_sync #(
    .WIDTH (1)
  ) u_port_sync (
    .clk   (sync_clk),
    .rst_n (rst_n),
    .d     (xfer_rst_n),
    .q     (port_up)
  );

  assign start = (state == IDLE) & request_seen & ~memory_pending & port_up;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        state_next = memory_read ? MEMORY : ACKNOWLEDGE;
      end
      MEMORY: begin
        if (memory_ack) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!port_up) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Only the cfg side reads ack_level, through its synchronizer, so either
  // reset may clear it at once.
  always_ff @(posedge sync_clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= port_up & (state_next == ACKNOWLEDGE);
    end
  end

  // Opens every coarse gate from the cycle the request is seen. The wait for
  // the request to fall needs only sync_clk, so the gates may close then.
  assign reg_busy = start | (state == ACCESS) | memory_pending;

  // ==========================================================================
  // Access capture
  // ==========================================================================

  logic        access_clk;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  odc_clock_gate u_cg_access (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // The hold registers cross from cfg_clk without a synchronizer. They were
  // loaded with the rising request level and stay frozen while it is high,
  // and this capture comes at least two sync_clk cycles after that edge.
  // No reset touches them, so a captured access is always made whole.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_we    <= we_hold;
      access_addr  <= addr_hold;
      access_wdata <= wdata_hold;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic total_region;
  logic average_region;
  logic average_high;
  logic test_region;
  logic write_strobe;

  // A memory test owns the totals and averages, so their reads are answered
  // at once with 0 while it runs
  assign total_region   = (access_addr[9:8] == 2'b01);
  assign average_region = (access_addr[9:7] == 3'b100);
  assign average_high   = average_region & access_addr[0] & ~test_busy;
  assign test_region    = (access_addr[9:4] == 6'h01);
  assign memory_read    = ~access_we & ~test_busy & (total_region | (average_region & ~access_addr[0]));
  assign write_strobe   = (state == ACCESS) & access_we;

  // ==========================================================================
  // Memory read requests
  // ==========================================================================

  // A request to a unit is held until its acknowledge even when a cfg reset
  // ends the transfer, and no access starts meanwhile. The units serve a read
  // they have taken, so a withdrawn request could answer a later one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
    end else if (memory_ack) begin
      memory_pending <= 1'b0;
    end else if ((state == ACCESS) && memory_read) begin
      memory_pending <= 1'b1;
    end
  end

  assign reg_tot_req  = memory_pending & total_region;
  assign reg_tot_addr = access_addr[7:0];
  assign reg_avg_req  = memory_pending & average_region;
  assign reg_avg_addr = access_addr[6:1];
  assign memory_ack   = (reg_tot_req & reg_tot_ack) | (reg_avg_req & reg_avg_ack);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic ctrl_blocked;
  logic write_ctrl;
  logic write_corr_cfg;
  logic write_growth_cfg;
  logic write_rise_floor;
  logic write_gain_limits;
  logic write_gain_steps;
  logic write_gain_release;
  logic write_margin_min;
  logic ctrl_clk;
  logic corr_cfg_clk;
  logic growth_cfg_clk;
  logic rise_floor_clk;
  logic gain_limits_clk;
  logic gain_steps_clk;
  logic gain_release_clk;
  logic margin_min_clk;

  // A CTRL write that sets an enable is ignored while a memory test runs
  assign ctrl_blocked       = test_busy & (access_wdata[2:0] != 3'd0);
  assign write_ctrl         = write_strobe & (access_addr == ADDR_CTRL) & ~ctrl_blocked;
  assign write_corr_cfg     = write_strobe & (access_addr == ADDR_CORR_CFG);
  assign write_growth_cfg   = write_strobe & (access_addr == ADDR_GROWTH_CFG);
  assign write_rise_floor   = write_strobe & (access_addr == ADDR_RISE_FLOOR);
  assign write_gain_limits  = write_strobe & (access_addr == ADDR_GAIN_LIMITS);
  assign write_gain_steps   = write_strobe & (access_addr == ADDR_GAIN_STEPS);
  assign write_gain_release = write_strobe & (access_addr == ADDR_GAIN_RELEASE);
  assign write_margin_min   = write_strobe & (access_addr == ADDR_MARGIN_MIN);

  odc_clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  odc_clock_gate u_cg_corr_cfg (
    .clk         (clk),
    .enable      (write_corr_cfg),
    .test_enable (scan_en),
    .gated_clk   (corr_cfg_clk)
  );

  odc_clock_gate u_cg_growth_cfg (
    .clk         (clk),
    .enable      (write_growth_cfg),
    .test_enable (scan_en),
    .gated_clk   (growth_cfg_clk)
  );

  odc_clock_gate u_cg_rise_floor (
    .clk         (clk),
    .enable      (write_rise_floor),
    .test_enable (scan_en),
    .gated_clk   (rise_floor_clk)
  );

  odc_clock_gate u_cg_gain_limits (
    .clk         (clk),
    .enable      (write_gain_limits),
    .test_enable (scan_en),
    .gated_clk   (gain_limits_clk)
  );

  odc_clock_gate u_cg_gain_steps (
    .clk         (clk),
    .enable      (write_gain_steps),
    .test_enable (scan_en),
    .gated_clk   (gain_steps_clk)
  );

  odc_clock_gate u_cg_gain_release (
    .clk         (clk),
    .enable      (write_gain_release),
    .test_enable (scan_en),
    .gated_clk   (gain_release_clk)
  );

  odc_clock_gate u_cg_margin_min (
    .clk         (clk),
    .enable      (write_margin_min),
    .test_enable (scan_en),
    .gated_clk   (margin_min_clk)
  );

  // Write clamps
  logic [3:0] n_log2_write;
  logic [3:0] w_log2_write;
  logic [2:0] short_shift_write;
  logic [3:0] long_shift_write;

  always_comb begin
    n_log2_write      = (access_wdata[3:0] > 4'd8) ? 4'd8 : access_wdata[3:0];
    w_log2_write      = access_wdata[7:4];
    short_shift_write = (access_wdata[2:0] > 3'd4) ? 3'd4 : access_wdata[2:0];
    long_shift_write  = (access_wdata[7:4] > 4'd14) ? 4'd14 : access_wdata[7:4];
    if (access_wdata[7:4] < 4'd4) begin
      w_log2_write = 4'd4;
    end else if (access_wdata[7:4] > 4'd8) begin
      w_log2_write = 4'd8;
    end
  end

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_en  <= 1'b0;
      growth_en <= 1'b0;
      gain_en   <= 1'b0;
      hold      <= 1'b0;
    end else begin
      probe_en  <= access_wdata[0];
      growth_en <= access_wdata[1];
      gain_en   <= access_wdata[2];
      hold      <= access_wdata[3];
    end
  end

  always_ff @(posedge corr_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_log2      <= 4'd4;
      w_log2      <= 4'd6;
      probe_level <= 8'd0;
    end else begin
      n_log2      <= n_log2_write;
      w_log2      <= w_log2_write;
      probe_level <= access_wdata[15:8];
    end
  end

  always_ff @(posedge growth_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_shift   <= 3'd2;
      long_shift    <= 4'd8;
      rise_ratio    <= 8'h30;
      settle_frames <= 8'd16;
    end else begin
      short_shift   <= short_shift_write;
      long_shift    <= long_shift_write;
      rise_ratio    <= access_wdata[15:8];
      settle_frames <= access_wdata[23:16];
    end
  end

  always_ff @(posedge rise_floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_floor <= 23'd256;
    end else begin
      rise_floor <= access_wdata[22:0];
    end
  end

  always_ff @(posedge gain_limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_min <= 16'h0000;
      gain_max <= 16'hFFFF;
    end else begin
      gain_min <= access_wdata[15:0];
      gain_max <= access_wdata[31:16];
    end
  end

  always_ff @(posedge gain_steps_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_down <= 16'd48;
      step_up   <= 16'd8;
    end else begin
      step_down <= access_wdata[15:0];
      step_up   <= access_wdata[31:16];
    end
  end

  always_ff @(posedge gain_release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_frames <= 16'd480;
    end else begin
      release_frames <= access_wdata[15:0];
    end
  end

  always_ff @(posedge margin_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_min <= 16'd160;
    end else begin
      margin_min <= access_wdata[15:0];
    end
  end

  // Gain word lives in the gain controller
  assign reg_gain_we    = write_strobe & (access_addr == ADDR_GAIN);
  assign reg_gain_wdata = access_wdata[15:0];

  // Test registers live in the memory test sequencer
  assign test_write        = write_strobe & (access_addr == ADDR_MBIST_CTRL);
  assign test_wdata        = access_wdata[8:0];
  assign test_addr         = access_addr[3:0];
  assign test_ctrl_ignored = write_strobe & (access_addr == ADDR_CTRL) & ctrl_blocked;

  // ==========================================================================
  // Averages high-word latch
  // ==========================================================================

  logic        latch_load;
  logic        latch_clk;
  logic        latch_blank;
  logic [31:0] average_latch;

  // An AVG_LOW read during a memory test returns 0 without a memory read,
  // and the latch takes the high half of that word, 0, as well
  assign latch_blank = (state == ACCESS) & ~access_we & average_region & ~access_addr[0] & test_busy;
  assign latch_load  = ((state == MEMORY) & reg_avg_req & reg_avg_ack) | latch_blank;

  odc_clock_gate u_cg_latch (
    .clk         (clk),
    .enable      (latch_load),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      average_latch <= '0;
    end else begin
      average_latch <= latch_blank ? 32'd0 : reg_avg_data[63:32];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [16:0] margin;
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic        rdata_load;
  logic        rdata_clk;

  assign margin = {1'b0, isolation} - {1'b0, gain_value};

  always_comb begin
    case (access_addr)
      ADDR_ID:           register_data = id_value;
      ADDR_CTRL:         register_data = {28'd0, hold, gain_en, growth_en, probe_en};
      ADDR_STATUS:       register_data = {integrations_done, 11'd0, waiting_on_hold, settling,
                                          no_level, zero_energy, iso_valid};
      ADDR_CORR_CFG:     register_data = {16'd0, probe_level, w_log2, n_log2};
      ADDR_GROWTH_CFG:   register_data = {8'd0, settle_frames, rise_ratio, long_shift, 1'b0,
                                          short_shift};
      ADDR_RISE_FLOOR:   register_data = {9'd0, rise_floor};
      ADDR_GAIN_LIMITS:  register_data = {gain_max, gain_min};
      ADDR_GAIN_STEPS:   register_data = {step_up, step_down};
      ADDR_GAIN_RELEASE: register_data = {16'd0, release_frames};
      ADDR_MARGIN_MIN:   register_data = {16'd0, margin_min};
      ADDR_GAIN:         register_data = {16'd0, gain_value};
      ADDR_ISOLATION:    register_data = {13'd0, no_level, zero_energy, iso_valid, isolation};
      ADDR_MARGIN:       register_data = iso_valid ? {{15{margin[16]}}, margin} : 32'd0;
      ADDR_ECHO:         register_data = {16'd0, echo_db16};
      ADDR_FRAMES:       register_data = frames_count;
      ADDR_CONFIG:       register_data = config_value;
      default:           register_data = test_region ? test_rdata : 32'd0;
    endcase
  end

  always_comb begin
    if (state == MEMORY) begin
      read_data = reg_avg_req ? reg_avg_data[31:0] : reg_tot_data;
    end else if (average_high) begin
      read_data = average_latch;
    end else begin
      read_data = register_data;
    end
  end

  assign rdata_load = ((state == ACCESS) & ~access_we & ~memory_read)
                    | ((state == MEMORY) & memory_ack);

  odc_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Loaded in the cycle ack_level rises and held until the request falls.
  // Unreset, because the cfg side may take it in the cycles after a core
  // reset has fallen.
  always_ff @(posedge rdata_clk) begin
    rdata_hold <= read_data;
  end

endmodule
