// ============================================================================
// odc.sv : oscillation detector and gain-margin controller, top level
// ============================================================================

module odc #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [13:0] tx_in_i,
  input  logic [13:0] tx_in_q,
  input  logic        tx_in_valid,
  input  logic        tx_in_slot,

  output logic [13:0] tx_out_i,
  output logic [13:0] tx_out_q,
  output logic        tx_out_valid,

  input  logic [13:0] res_in_i,
  input  logic [13:0] res_in_q,
  input  logic        res_in_valid,

  output logic [15:0] gain_word,
  output logic        gain_load,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Strip size: the derivative's FFT strips hold the 64 words that the
  // transform uses
`ifdef ODC_STRIP64
  localparam int STRIP_WORDS = 64;
`else
  localparam int STRIP_WORDS = 256;
`endif
  localparam int STRIP_ADDRESS_BITS = $clog2(STRIP_WORDS);

  // Clock plan of the 153.6 MHz speed grade: ten cycles a sample. The
  // configurations at 138.24 MHz leave the field at 0.
`ifdef ODC_153MHZ
  localparam int CLOCK_PLAN = 10;
`else
  localparam int CLOCK_PLAN = 0;
`endif

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic xfer_rst_in_n;
  logic xfer_rst_core_n;
  logic xfer_rst_cfg_n;

  // Either reset clears both ends of the handshake, on clock edges
  assign xfer_rst_in_n = core_rst_n & cfg_rst_n;

  odc_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  odc_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  odc_reset_sync u_xfer_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (xfer_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (xfer_rst_core_n)
  );

  odc_reset_sync u_xfer_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (xfer_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (xfer_rst_cfg_n)
  );

  // ==========================================================================
  // Slot register and coarse clock gates
  // ==========================================================================

  logic slot_q;
  logic core_in_reset;
  logic reg_busy;
  logic probe_busy;
  logic corr_busy;
  logic fft_busy;
  logic growth_busy;
  logic gain_busy;
  logic tx_clk;
  logic corr_clk;
  logic fft_clk;
  logic growth_clk;
  logic regs_clk;
  logic tx_enable;
  logic corr_enable;
  logic fft_enable;
  logic growth_enable;
  logic mbist_clk;
  logic mbist_enable;
  logic mbist_clock_request;
  logic test_busy;
  logic test_active;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= tx_in_slot;
    end
  end

  // Clocks run through a core reset, so every pipeline sees it on an edge.
  // Correlator and gain side exchange pulses, so each stays open while the
  // other works. The transmit and correlator gates also open on the slot
  // input itself, because a slot may rise in the cycle of its first valid
  // and the input registers behind them must take that sample. The memory
  // clocks also clock the BIST pins, so a memory test holds their gates open.
  assign core_in_reset = ~core_rst_sync_n;
  assign tx_enable     = core_in_reset | tx_in_slot | slot_q | probe_busy | reg_busy;
  assign corr_enable   = core_in_reset | tx_in_slot | slot_q | corr_busy | growth_busy | gain_busy
                       | reg_busy | test_active;
  assign fft_enable    = core_in_reset | slot_q | fft_busy | reg_busy | test_active;
  assign growth_enable = core_in_reset | slot_q | growth_busy | gain_busy | corr_busy | fft_busy | reg_busy
                       | test_active;
  assign mbist_enable  = core_in_reset | mbist_clock_request | reg_busy;

  odc_clock_gate u_cg_tx (
    .clk         (core_clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  odc_clock_gate u_cg_corr (
    .clk         (core_clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  odc_clock_gate u_cg_fft (
    .clk         (core_clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  odc_clock_gate u_cg_growth (
    .clk         (core_clk),
    .enable      (growth_enable),
    .test_enable (scan_en),
    .gated_clk   (growth_clk)
  );

  odc_clock_gate u_cg_regs (
    .clk         (core_clk),
    .enable      (core_in_reset | reg_busy),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  odc_clock_gate u_cg_mbist (
    .clk         (core_clk),
    .enable      (mbist_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // ==========================================================================
  // West input register and transmit pipeline
  // ==========================================================================

  logic        tx_take;
  logic        tx_west_clk;
  logic        tx_mid_clk;
  logic [13:0] tx_west_i_q;
  logic [13:0] tx_west_q_q;
  logic        tx_west_valid_q;
  logic [13:0] tx_mid_i_q;
  logic [13:0] tx_mid_q_q;
  logic        tx_mid_valid_q;

  assign tx_take = tx_in_valid & tx_in_slot;

  odc_clock_gate u_cg_tx_west (
    .clk         (tx_clk),
    .enable      (tx_take),
    .test_enable (scan_en),
    .gated_clk   (tx_west_clk)
  );

  odc_clock_gate u_cg_tx_mid (
    .clk         (tx_clk),
    .enable      (tx_west_valid_q),
    .test_enable (scan_en),
    .gated_clk   (tx_mid_clk)
  );

  always_ff @(posedge tx_west_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_west_i_q <= '0;
      tx_west_q_q <= '0;
    end else begin
      tx_west_i_q <= tx_in_i;
      tx_west_q_q <= tx_in_q;
    end
  end

  always_ff @(posedge tx_mid_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_mid_i_q <= '0;
      tx_mid_q_q <= '0;
    end else begin
      tx_mid_i_q <= tx_west_i_q;
      tx_mid_q_q <= tx_west_q_q;
    end
  end

  always_ff @(posedge tx_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_west_valid_q <= 1'b0;
      tx_mid_valid_q  <= 1'b0;
    end else begin
      tx_west_valid_q <= tx_take;
      tx_mid_valid_q  <= tx_west_valid_q;
    end
  end

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic        req_level;
  logic        we_hold;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_level;
  logic [31:0] rdata_hold;

  logic        probe_en;
  logic        growth_en;
  logic        gain_en;
  logic        hold;
  logic [3:0]  n_log2;
  logic [3:0]  w_log2;
  logic [7:0]  probe_level;
  logic [2:0]  short_shift;
  logic [3:0]  long_shift;
  logic [7:0]  rise_ratio;
  logic [7:0]  settle_frames;
  logic [22:0] rise_floor;
  logic [15:0] gain_min;
  logic [15:0] gain_max;
  logic [15:0] step_down;
  logic [15:0] step_up;
  logic [15:0] release_frames;
  logic [15:0] margin_min;
  logic        reg_gain_we;
  logic [15:0] reg_gain_wdata;

  logic        reg_tot_req;
  logic [7:0]  reg_tot_addr;
  logic        reg_tot_ack;
  logic [31:0] reg_tot_data;
  logic        reg_avg_req;
  logic [5:0]  reg_avg_addr;
  logic        reg_avg_ack;
  logic [63:0] reg_avg_data;

  logic        test_write;
  logic [8:0]  test_wdata;
  logic [3:0]  test_addr;
  logic        test_ctrl_ignored;
  logic [31:0] test_rdata;

  logic [15:0] isolation;
  logic        iso_valid;
  logic        zero_energy;
  logic        no_level;
  logic [15:0] echo_db16;
  logic [15:0] integrations_done;
  logic        iso_fresh;
  logic        waiting_on_hold;
  logic        settling;
  logic [15:0] gain_value;
  logic [31:0] frames_count;

  odc_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .xfer_rst_n (xfer_rst_cfg_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .we_hold    (we_hold),
    .addr_hold  (addr_hold),
    .wdata_hold (wdata_hold),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  odc_regs #(
    .LANES       (LANES),
    .STRIP_WORDS (STRIP_WORDS),
    .CLOCK_PLAN  (CLOCK_PLAN)
  ) u_regs (
    .clk               (regs_clk),
    .sync_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .xfer_rst_n        (xfer_rst_core_n),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .we_hold           (we_hold),
    .addr_hold         (addr_hold),
    .wdata_hold        (wdata_hold),
    .ack_level         (ack_level),
    .rdata_hold        (rdata_hold),
    .reg_busy          (reg_busy),
    .probe_en          (probe_en),
    .growth_en         (growth_en),
    .gain_en           (gain_en),
    .hold              (hold),
    .n_log2            (n_log2),
    .w_log2            (w_log2),
    .probe_level       (probe_level),
    .short_shift       (short_shift),
    .long_shift        (long_shift),
    .rise_ratio        (rise_ratio),
    .settle_frames     (settle_frames),
    .rise_floor        (rise_floor),
    .gain_min          (gain_min),
    .gain_max          (gain_max),
    .step_down         (step_down),
    .step_up           (step_up),
    .release_frames    (release_frames),
    .margin_min        (margin_min),
    .reg_gain_we       (reg_gain_we),
    .reg_gain_wdata    (reg_gain_wdata),
    .isolation         (isolation),
    .iso_valid         (iso_valid),
    .zero_energy       (zero_energy),
    .no_level          (no_level),
    .echo_db16         (echo_db16),
    .integrations_done (integrations_done),
    .waiting_on_hold   (waiting_on_hold),
    .settling          (settling),
    .gain_value        (gain_value),
    .frames_count      (frames_count),
    .reg_tot_req       (reg_tot_req),
    .reg_tot_addr      (reg_tot_addr),
    .reg_tot_ack       (reg_tot_ack),
    .reg_tot_data      (reg_tot_data),
    .reg_avg_req       (reg_avg_req),
    .reg_avg_addr      (reg_avg_addr),
    .reg_avg_ack       (reg_avg_ack),
    .reg_avg_data      (reg_avg_data),
    .test_busy         (test_busy),
    .test_write        (test_write),
    .test_wdata        (test_wdata),
    .test_addr         (test_addr),
    .test_ctrl_ignored (test_ctrl_ignored),
    .test_rdata        (test_rdata)
  );

  // ==========================================================================
  // Memory test sequencer
  // ==========================================================================

  logic        units_busy;
  logic        bist_en;
  logic        start_tot;
  logic        start_strip0;
  logic        start_strip1;
  logic        start_avg;
  logic        plan_two_ops;
  logic        plan_down;
  logic        plan_read;
  logic        plan_port_b;
  logic        plan_checker;
  logic [1:0]  plan_value0;
  logic [1:0]  plan_value1;
  logic [1:0]  plan_mask;
  logic [4:0]  test_selected;
  logic [3:0]  collar_idle;
  logic [4:0]  fail_now;

  logic [7:0]  tot_bist_addr;
  logic        tot_bist_men;
  logic        tot_bist_wen;
  logic        tot_bist_ren;
  logic [31:0] tot_bist_din;
  logic [31:0] tot_bist_bm;
  logic        tot_test_capture;
  logic [1:0]  tot_fail;
  logic [31:0] tot_compare_data0;
  logic [31:0] tot_compare_data1;
  logic        unused_tot_men_b;

  logic [STRIP_ADDRESS_BITS-1:0] s0_bist_addr;
  logic        s0_bist_men_a;
  logic        s0_bist_men_b;
  logic        s0_bist_wen;
  logic        s0_bist_ren;
  logic [31:0] s0_bist_din;
  logic [31:0] s0_bist_bm;
  logic [31:0] s0_bist_rdata_b;
  logic        s0_test_capture;
  logic [1:0]  s0_fail;
  logic [31:0] s0_compare_data0;
  logic [31:0] unused_s0_compare;

  logic [STRIP_ADDRESS_BITS-1:0] s1_bist_addr;
  logic        s1_bist_men_a;
  logic        s1_bist_men_b;
  logic        s1_bist_wen;
  logic        s1_bist_ren;
  logic [31:0] s1_bist_din;
  logic [31:0] s1_bist_bm;
  logic [31:0] s1_bist_rdata_b;
  logic        s1_test_capture;
  logic [1:0]  s1_fail;
  logic [31:0] s1_compare_data0;
  logic [31:0] unused_s1_compare;

  logic [5:0]  avg_bist_addr;
  logic        avg_bist_men;
  logic        avg_bist_wen;
  logic        avg_bist_ren;
  logic [63:0] avg_bist_din;
  logic [63:0] avg_bist_bm;
  logic        avg_test_capture;
  logic [1:0]  avg_fail;
  logic [63:0] avg_compare_data0;
  logic [63:0] unused_avg_compare;
  logic        unused_avg_men_b;

  // A start waits for every unit to be idle and for the slot to be low, so
  // that no memory access is under way or comes in the first test cycles. A
  // finished integration that waits on hold counts as work, since releasing
  // hold would start the estimator's totals reads.
  assign units_busy = probe_busy | corr_busy | fft_busy | growth_busy | gain_busy | slot_q
                    | waiting_on_hold;
  assign fail_now   = {avg_fail[0], s1_fail[0], s0_fail[0], tot_fail};

  odc_mbist #(
    .STRIP_WORDS (STRIP_WORDS)
  ) u_mbist (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .reg_write      (test_write),
    .reg_wdata      (test_wdata),
    .reg_addr       (test_addr),
    .ctrl_ignored   (test_ctrl_ignored),
    .reg_rdata      (test_rdata),
    .probe_en       (probe_en),
    .growth_en      (growth_en),
    .gain_en        (gain_en),
    .units_busy     (units_busy),
    .busy           (test_busy),
    .test_active    (test_active),
    .bist_en        (bist_en),
    .clock_request  (mbist_clock_request),
    .start_tot      (start_tot),
    .start_strip0   (start_strip0),
    .start_strip1   (start_strip1),
    .start_avg      (start_avg),
    .plan_two_ops   (plan_two_ops),
    .plan_down      (plan_down),
    .plan_read      (plan_read),
    .plan_port_b    (plan_port_b),
    .plan_checker   (plan_checker),
    .plan_value0    (plan_value0),
    .plan_value1    (plan_value1),
    .plan_mask      (plan_mask),
    .selected       (test_selected),
    .collar_idle    (collar_idle),
    .fail_now       (fail_now),
    .tot_address    (tot_bist_addr),
    .tot_data_i     (tot_compare_data0),
    .tot_data_q     (tot_compare_data1),
    .strip0_address (8'(s0_bist_addr)),
    .strip0_data    (s0_compare_data0),
    .strip1_address (8'(s1_bist_addr)),
    .strip1_data    (s1_compare_data0),
    .avg_address    (avg_bist_addr),
    .avg_data       (avg_compare_data0)
  );

  // ==========================================================================
  // Probe injector
  // ==========================================================================

  logic       probe_en_active;
  logic [7:0] probe_level_active;
  logic       probe_valid;
  logic       probe_sign_i;
  logic       probe_sign_q;

  odc_probe u_probe (
    .clk          (tx_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .tx_i         (tx_mid_i_q),
    .tx_q         (tx_mid_q_q),
    .tx_valid     (tx_mid_valid_q),
    .probe_en     (probe_en_active),
    .probe_level  (probe_level_active),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_valid (tx_out_valid),
    .probe_valid  (probe_valid),
    .probe_sign_i (probe_sign_i),
    .probe_sign_q (probe_sign_q),
    .busy         (probe_busy)
  );

  // ==========================================================================
  // Lag correlator and estimator, totals memories
  // ==========================================================================

  logic        tot_en;
  logic        tot_we;
  logic [7:0]  tot_addr;
  logic [31:0] tot_wdata_i;
  logic [31:0] tot_wdata_q;
  logic [31:0] tot_rdata_i;
  logic [31:0] tot_rdata_q;
  logic        gain_changed;
  logic [31:0] tot_captured_i;
  logic [31:0] tot_captured_q;

  odc_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk                (corr_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .slot               (slot_q),
    .res_i              (res_in_i),
    .res_q              (res_in_q),
    .res_valid          (res_in_valid),
    .probe_valid        (probe_valid),
    .probe_sign_i       (probe_sign_i),
    .probe_sign_q       (probe_sign_q),
    .probe_en           (probe_en),
    .hold               (hold),
    .n_log2             (n_log2),
    .w_log2             (w_log2),
    .probe_level        (probe_level),
    .gain_word          (gain_word),
    .gain_changed       (gain_changed),
    .probe_en_active    (probe_en_active),
    .probe_level_active (probe_level_active),
    .tot_en             (tot_en),
    .tot_we             (tot_we),
    .tot_addr           (tot_addr),
    .tot_wdata_i        (tot_wdata_i),
    .tot_wdata_q        (tot_wdata_q),
    .tot_rdata_i        (tot_rdata_i),
    .tot_rdata_q        (tot_rdata_q),
    .test_capture       (tot_test_capture),
    .tot_captured_i     (tot_captured_i),
    .tot_captured_q     (tot_captured_q),
    .reg_tot_req        (reg_tot_req),
    .reg_tot_addr       (reg_tot_addr),
    .reg_tot_ack        (reg_tot_ack),
    .reg_tot_data       (reg_tot_data),
    .isolation          (isolation),
    .iso_valid          (iso_valid),
    .zero_energy        (zero_energy),
    .no_level           (no_level),
    .echo_db16          (echo_db16),
    .integrations_done  (integrations_done),
    .iso_fresh          (iso_fresh),
    .waiting_on_hold    (waiting_on_hold),
    .busy               (corr_busy)
  );

  odc_sram_sp256x32 u_tot_i (
    .clk       (corr_clk),
    .en        (tot_en),
    .we        (tot_we),
    .addr      (tot_addr),
    .wdata     (tot_wdata_i),
    .rdata     (tot_rdata_i),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_en   (bist_en),
    .bist_men  (tot_bist_men),
    .bist_wen  (tot_bist_wen),
    .bist_ren  (tot_bist_ren),
    .bist_addr (tot_bist_addr),
    .bist_din  (tot_bist_din),
    .bist_bm   (tot_bist_bm)
  );

  odc_sram_sp256x32 u_tot_q (
    .clk       (corr_clk),
    .en        (tot_en),
    .we        (tot_we),
    .addr      (tot_addr),
    .wdata     (tot_wdata_q),
    .rdata     (tot_rdata_q),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_en   (bist_en),
    .bist_men  (tot_bist_men),
    .bist_wen  (tot_bist_wen),
    .bist_ren  (tot_bist_ren),
    .bist_addr (tot_bist_addr),
    .bist_din  (tot_bist_din),
    .bist_bm   (tot_bist_bm)
  );

  // One collar serves both totals memories, which share address and enables
  odc_mbist_collar #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32),
    .TWO_MEMORIES (1'b1),
    .TWO_PORTS    (1'b0)
  ) u_mbist_tot (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_active    (test_active),
    .start          (start_tot),
    .plan_two_ops   (plan_two_ops),
    .plan_down      (plan_down),
    .plan_read      (plan_read),
    .plan_port_b    (plan_port_b),
    .plan_checker   (plan_checker),
    .plan_value0    (plan_value0),
    .plan_value1    (plan_value1),
    .plan_mask      (plan_mask),
    .compare_enable (test_selected[1:0]),
    .idle           (collar_idle[0]),
    .bist_addr      (tot_bist_addr),
    .bist_men_a     (tot_bist_men),
    .bist_men_b     (unused_tot_men_b),
    .bist_wen       (tot_bist_wen),
    .bist_ren       (tot_bist_ren),
    .bist_din       (tot_bist_din),
    .bist_bm        (tot_bist_bm),
    .capture_a      (tot_test_capture),
    .captured_a0    (tot_captured_i),
    .captured_a1    (tot_captured_q),
    .rdata_b        (32'd0),
    .fail           (tot_fail),
    .compare_data0  (tot_compare_data0),
    .compare_data1  (tot_compare_data1)
  );

  // ==========================================================================
  // Growth FFT and strips
  // ==========================================================================

  logic        s0_rd_en;
  logic [7:0]  s0_rd_addr;
  logic [31:0] s0_rd_data;
  logic        s0_wr_en;
  logic [7:0]  s0_wr_addr;
  logic [31:0] s0_wr_data;
  logic        s1_rd_en;
  logic [7:0]  s1_rd_addr;
  logic [31:0] s1_rd_data;
  logic        s1_wr_en;
  logic [7:0]  s1_wr_addr;
  logic [31:0] s1_wr_data;
  logic        bin_valid;
  logic [5:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic        frame_start;
  logic [31:0] s0_captured;
  logic [31:0] s1_captured;

  odc_fft u_fft (
    .clk          (fft_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .slot         (slot_q),
    .test_busy    (test_busy),
    .tx_i         (tx_west_i_q),
    .tx_q         (tx_west_q_q),
    .tx_valid     (tx_west_valid_q),
    .s0_rd_en     (s0_rd_en),
    .s0_rd_addr   (s0_rd_addr),
    .s0_rd_data   (s0_rd_data),
    .s0_wr_en     (s0_wr_en),
    .s0_wr_addr   (s0_wr_addr),
    .s0_wr_data   (s0_wr_data),
    .s1_rd_en     (s1_rd_en),
    .s1_rd_addr   (s1_rd_addr),
    .s1_rd_data   (s1_rd_data),
    .s1_wr_en     (s1_wr_en),
    .s1_wr_addr   (s1_wr_addr),
    .s1_wr_data   (s1_wr_data),
    .test_capture (s0_test_capture | s1_test_capture),
    .s0_captured  (s0_captured),
    .s1_captured  (s1_captured),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .frame_start  (frame_start),
    .busy         (fft_busy)
  );

  // Both configurations name the strips alike, since the floorplan places
  // their macros by instance name
`ifdef ODC_STRIP64
  odc_sram_dp64x32 u_strip0 (
`else
  odc_sram_dp256x32 u_strip0 (
`endif
    .clk     (fft_clk),
    .rd_en   (s0_rd_en),
    .rd_addr (s0_rd_addr),
    .rd_data (s0_rd_data),
    .wr_en   (s0_wr_en),
    .wr_addr (s0_wr_addr),
    .wr_data (s0_wr_data),

    // memory test
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bist_en      (bist_en),
    .bist_men_a   (s0_bist_men_a),
    .bist_men_b   (s0_bist_men_b),
    .bist_wen     (s0_bist_wen),
    .bist_ren     (s0_bist_ren),
    .bist_addr    (s0_bist_addr),
    .bist_din     (s0_bist_din),
`ifndef ODC_STRIP64
    .bist_bm      (s0_bist_bm),
`endif
    .bist_rdata_b (s0_bist_rdata_b)
  );

`ifdef ODC_STRIP64
  odc_sram_dp64x32 u_strip1 (
`else
  odc_sram_dp256x32 u_strip1 (
`endif
    .clk     (fft_clk),
    .rd_en   (s1_rd_en),
    .rd_addr (s1_rd_addr),
    .rd_data (s1_rd_data),
    .wr_en   (s1_wr_en),
    .wr_addr (s1_wr_addr),
    .wr_data (s1_wr_data),

    // memory test
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bist_en      (bist_en),
    .bist_men_a   (s1_bist_men_a),
    .bist_men_b   (s1_bist_men_b),
    .bist_wen     (s1_bist_wen),
    .bist_ren     (s1_bist_ren),
    .bist_addr    (s1_bist_addr),
    .bist_din     (s1_bist_din),
`ifndef ODC_STRIP64
    .bist_bm      (s1_bist_bm),
`endif
    .bist_rdata_b (s1_bist_rdata_b)
  );

  odc_mbist_collar #(
    .ADDRESS_BITS (STRIP_ADDRESS_BITS),
    .DATA_BITS    (32),
    .TWO_MEMORIES (1'b0),
    .TWO_PORTS    (1'b1),
    .REST_AT_ZERO (STRIP_WORDS != 256)
  ) u_mbist_strip0 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_active    (test_active),
    .start          (start_strip0),
    .plan_two_ops   (plan_two_ops),
    .plan_down      (plan_down),
    .plan_read      (plan_read),
    .plan_port_b    (plan_port_b),
    .plan_checker   (plan_checker),
    .plan_value0    (plan_value0),
    .plan_value1    (plan_value1),
    .plan_mask      (plan_mask),
    .compare_enable ({1'b0, test_selected[2]}),
    .idle           (collar_idle[1]),
    .bist_addr      (s0_bist_addr),
    .bist_men_a     (s0_bist_men_a),
    .bist_men_b     (s0_bist_men_b),
    .bist_wen       (s0_bist_wen),
    .bist_ren       (s0_bist_ren),
    .bist_din       (s0_bist_din),
    .bist_bm        (s0_bist_bm),
    .capture_a      (s0_test_capture),
    .captured_a0    (s0_captured),
    .captured_a1    (32'd0),
    .rdata_b        (s0_bist_rdata_b),
    .fail           (s0_fail),
    .compare_data0  (s0_compare_data0),
    .compare_data1  (unused_s0_compare)
  );

  odc_mbist_collar #(
    .ADDRESS_BITS (STRIP_ADDRESS_BITS),
    .DATA_BITS    (32),
    .TWO_MEMORIES (1'b0),
    .TWO_PORTS    (1'b1),
    .REST_AT_ZERO (STRIP_WORDS != 256)
  ) u_mbist_strip1 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_active    (test_active),
    .start          (start_strip1),
    .plan_two_ops   (plan_two_ops),
    .plan_down      (plan_down),
    .plan_read      (plan_read),
    .plan_port_b    (plan_port_b),
    .plan_checker   (plan_checker),
    .plan_value0    (plan_value0),
    .plan_value1    (plan_value1),
    .plan_mask      (plan_mask),
    .compare_enable ({1'b0, test_selected[3]}),
    .idle           (collar_idle[2]),
    .bist_addr      (s1_bist_addr),
    .bist_men_a     (s1_bist_men_a),
    .bist_men_b     (s1_bist_men_b),
    .bist_wen       (s1_bist_wen),
    .bist_ren       (s1_bist_ren),
    .bist_din       (s1_bist_din),
    .bist_bm        (s1_bist_bm),
    .capture_a      (s1_test_capture),
    .captured_a0    (s1_captured),
    .captured_a1    (32'd0),
    .rdata_b        (s1_bist_rdata_b),
    .fail           (s1_fail),
    .compare_data0  (s1_compare_data0),
    .compare_data1  (unused_s1_compare)
  );

  // ==========================================================================
  // Growth averages, averages memory and gain controller
  // ==========================================================================

  logic        avg_en;
  logic        avg_we;
  logic [5:0]  avg_addr;
  logic [63:0] avg_wdata;
  logic [63:0] avg_rdata;
  logic        frame_done;
  logic        rise_any;
  logic [63:0] avg_captured;

  odc_growth u_growth (
    .clk           (growth_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .growth_en     (growth_en),
    .short_shift   (short_shift),
    .long_shift    (long_shift),
    .rise_ratio    (rise_ratio),
    .settle_frames (settle_frames),
    .rise_floor    (rise_floor),
    .avg_en        (avg_en),
    .avg_we        (avg_we),
    .avg_addr      (avg_addr),
    .avg_wdata     (avg_wdata),
    .avg_rdata     (avg_rdata),
    .test_capture  (avg_test_capture),
    .avg_captured  (avg_captured),
    .reg_avg_req   (reg_avg_req),
    .reg_avg_addr  (reg_avg_addr),
    .reg_avg_ack   (reg_avg_ack),
    .reg_avg_data  (reg_avg_data),
    .frame_done    (frame_done),
    .rise_any      (rise_any),
    .settling      (settling),
    .busy          (growth_busy)
  );

  odc_sram_sp64x64 u_avg (
    .clk       (growth_clk),
    .en        (avg_en),
    .we        (avg_we),
    .addr      (avg_addr),
    .wdata     (avg_wdata),
    .rdata     (avg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_en   (bist_en),
    .bist_men  (avg_bist_men),
    .bist_wen  (avg_bist_wen),
    .bist_ren  (avg_bist_ren),
    .bist_addr (avg_bist_addr),
    .bist_din  (avg_bist_din),
    .bist_bm   (avg_bist_bm)
  );

  odc_mbist_collar #(
    .ADDRESS_BITS (6),
    .DATA_BITS    (64),
    .TWO_MEMORIES (1'b0),
    .TWO_PORTS    (1'b0)
  ) u_mbist_avg (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_active    (test_active),
    .start          (start_avg),
    .plan_two_ops   (plan_two_ops),
    .plan_down      (plan_down),
    .plan_read      (plan_read),
    .plan_port_b    (plan_port_b),
    .plan_checker   (plan_checker),
    .plan_value0    (plan_value0),
    .plan_value1    (plan_value1),
    .plan_mask      (plan_mask),
    .compare_enable ({1'b0, test_selected[4]}),
    .idle           (collar_idle[3]),
    .bist_addr      (avg_bist_addr),
    .bist_men_a     (avg_bist_men),
    .bist_men_b     (unused_avg_men_b),
    .bist_wen       (avg_bist_wen),
    .bist_ren       (avg_bist_ren),
    .bist_din       (avg_bist_din),
    .bist_bm        (avg_bist_bm),
    .capture_a      (avg_test_capture),
    .captured_a0    (avg_captured),
    .captured_a1    (64'd0),
    .rdata_b        (64'd0),
    .fail           (avg_fail),
    .compare_data0  (avg_compare_data0),
    .compare_data1  (unused_avg_compare)
  );

  odc_gain u_gain (
    .clk            (growth_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .frame_done     (frame_done),
    .rise_any       (rise_any),
    .isolation      (isolation),
    .iso_valid      (iso_valid),
    .iso_fresh      (iso_fresh),
    .gain_en        (gain_en),
    .gain_min       (gain_min),
    .gain_max       (gain_max),
    .step_down      (step_down),
    .step_up        (step_up),
    .release_frames (release_frames),
    .margin_min     (margin_min),
    .reg_gain_we    (reg_gain_we),
    .reg_gain_wdata (reg_gain_wdata),
    .gain_word      (gain_value),
    .gain_word_out  (gain_word),
    .gain_load      (gain_load),
    .gain_changed   (gain_changed),
    .frames_count   (frames_count),
    .busy           (gain_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
