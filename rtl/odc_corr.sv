// ============================================================================
// odc_corr.sv : lag correlator with drain engine and totals port
// ============================================================================

module odc_corr #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        busy,

  // residual and probe
  input  logic        slot,
  input  logic [13:0] res_i,
  input  logic [13:0] res_q,
  input  logic        res_valid,
  input  logic        probe_valid,
  input  logic        probe_sign_i,
  input  logic        probe_sign_q,

  // configuration and gain
  input  logic        probe_en,
  input  logic        hold,
  input  logic [3:0]  n_log2,
  input  logic [3:0]  w_log2,
  input  logic [7:0]  probe_level,
  input  logic [15:0] gain_word,
  input  logic        gain_changed,
  output logic        probe_en_active,
  output logic [7:0]  probe_level_active,

  // totals memories u_tot_i and u_tot_q
  output logic        tot_en,
  output logic        tot_we,
  output logic [7:0]  tot_addr,
  output logic [31:0] tot_wdata_i,
  output logic [31:0] tot_wdata_q,
  input  logic [31:0] tot_rdata_i,
  input  logic [31:0] tot_rdata_q,

  // memory test reads
  input  logic        test_capture,
  output logic [31:0] tot_captured_i,
  output logic [31:0] tot_captured_q,

  // register reads of the finished half
  input  logic        reg_tot_req,
  input  logic [7:0]  reg_tot_addr,
  output logic        reg_tot_ack,
  output logic [31:0] reg_tot_data,

  // estimator results
  output logic [15:0] isolation,
  output logic        iso_valid,
  output logic        zero_energy,
  output logic        no_level,
  output logic [15:0] echo_db16,
  output logic [15:0] integrations_done,
  output logic        iso_fresh,
  output logic        waiting_on_hold
);

  localparam int LANE_BITS   = $clog2(LANES);
  localparam int WINDOW_BITS = 7 - LANE_BITS;
  localparam int WINDOWS     = 1 << WINDOW_BITS;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = LANES / GROUP_LANES;
  localparam int DRAIN_LAST  = 2 * LANES + 1;
  localparam int DRAIN_BITS  = $clog2(DRAIN_LAST + 1);

  // ==========================================================================
  // South input register
  // ==========================================================================

  logic signed [13:0] residual_i_q;
  logic signed [13:0] residual_q_q;
  logic               res_valid_q;
  logic               in_slot_q;
  logic               sample_strobe;

  // The residual words are clocked only when the port shows a new value.
  logic input_clk;

  odc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      ({res_i, res_q} != {residual_i_q, residual_q_q}),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i_q <= '0;
      residual_q_q <= '0;
    end else begin
      residual_i_q <= res_i;
      residual_q_q <= res_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q  <= 1'b0;
      in_slot_q    <= 1'b0;
    end else begin
      res_valid_q  <= res_valid;
      in_slot_q    <= slot;
    end
  end

  // The valid is qualified one cycle late because slot is the registered
  // tx_in_slot, which then shows the slot level of the valid cycle.
  assign sample_strobe = res_valid_q && slot;

  // ==========================================================================
  // Slot phase and window grid
  // ==========================================================================

  logic [7:0] fill_count_q;
  logic [7:0] phase_q;
  logic [7:0] fill_count_d;
  logic [7:0] phase_d;
  logic       filled;

  assign filled = fill_count_q[7];

  always_comb begin
    fill_count_d = fill_count_q;
    phase_d      = phase_q;
    if (!slot) begin
      fill_count_d = '0;
      phase_d      = '0;
    end else if (sample_strobe) begin
      if (!filled) begin
        fill_count_d = fill_count_q + 8'd1;
      end else begin
        phase_d = phase_q + 8'd1;
      end
    end
  end

  function automatic logic [7:0] low_mask(input logic [3:0] width);
    return 8'((9'd1 << width) - 9'd1);
  endfunction

  // ==========================================================================
  // Integration control
  // ==========================================================================

  logic                   running_q;
  logic [7:0]             settled_q;
  logic                   complete_q;
  logic                   final_drained_q;
  logic                   hold_wait_q;
  logic                   half_q;
  logic [WINDOW_BITS-1:0] window_q;
  logic [7:0]             sweep_q;

  logic [3:0]             n_latched_q;
  logic [3:0]             w_latched_q;
  logic [7:0]             level_latched_q;
  logic [15:0]            gain_latched_q;
  logic [3:0]             finished_n_q;
  logic [3:0]             finished_w_q;
  logic [7:0]             finished_level_q;
  logic [15:0]            finished_gain_q;
  logic                   finished_clean_q;

  logic [7:0]             window_mask;
  logic [7:0]             window_phase;
  logic                   boundary;
  logic                   window_last;
  logic                   sweep_last;
  logic                   sample_in_grid;
  logic                   settled;
  logic                   sent_change;
  logic                   start;
  logic                   accumulate;
  logic                   window_end;
  logic                   window_final;
  logic                   swap;
  logic                   drain_final_done;
  logic                   estimate_busy;

  assign window_mask    = low_mask(running_q ? w_latched_q : w_log2);
  assign window_phase   = phase_q & window_mask;
  assign boundary       = window_phase == 8'd0;
  assign window_last    = window_phase == window_mask;
  assign sweep_last     = sweep_q == low_mask(n_latched_q);
  assign sample_in_grid = sample_strobe && filled;

  // An integration starts only once the 128 samples before its first were
  // all sent with the probe enable, probe level and gain that it refers to,
  // so that the echo of every lag comes from them. A gain change in the
  // cycle of a sample discards that sample's window. A sample that finds
  // probe_en cleared is not added, and the running integration is abandoned
  // there.
  assign settled        = settled_q[7];
  assign start          = sample_in_grid && !running_q && boundary && probe_en
                          && !hold_wait_q && settled && !sent_change && !gain_changed;
  assign accumulate     = sample_in_grid && ((running_q && probe_en) || start) && !gain_changed;
  assign window_end     = accumulate && window_last;
  assign window_final   = window_end && window_q == WINDOW_BITS'(WINDOWS - 1) && sweep_last;
  assign swap           = complete_q && final_drained_q && !hold_wait_q;

  logic                   running_d;
  logic [7:0]             settled_d;
  logic                   complete_d;
  logic                   final_drained_d;
  logic                   hold_wait_d;
  logic                   half_d;
  logic [WINDOW_BITS-1:0] window_d;
  logic [7:0]             sweep_d;

  always_comb begin
    running_d       = running_q;
    settled_d       = settled_q;
    complete_d      = complete_q;
    final_drained_d = final_drained_q;
    hold_wait_d     = hold_wait_q;
    half_d          = half_q;
    window_d        = window_q;
    sweep_d         = sweep_q;

    // restart or probe off
    if (gain_changed || !probe_en) begin
      running_d = 1'b0;
    end

    // Samples sent with the present probe setting and gain, counted to 128
    // from the first in-slot sample after a change, or from the one in its
    // cycle. The first sample counted after a change is the first sent
    // with the new setting.
    if (!slot) begin
      settled_d = '0;
    end else if (gain_changed || sent_change) begin
      settled_d = sample_strobe ? 8'd1 : 8'd0;
    end else if (sample_strobe && !settled) begin
      settled_d = settled_q + 8'd1;
    end

    // start
    if (start) begin
      running_d = 1'b1;
      window_d  = '0;
      sweep_d   = '0;
    end

    // window and sweep count
    if (window_end) begin
      if (window_q == WINDOW_BITS'(WINDOWS - 1)) begin
        window_d = '0;
        sweep_d  = sweep_q + 8'd1;
      end else begin
        window_d = window_q + WINDOW_BITS'(1);
      end
    end

    // completion, hold and swap
    if (hold_wait_q && !hold) begin
      hold_wait_d = 1'b0;
    end
    if (drain_final_done) begin
      final_drained_d = 1'b1;
    end
    if (swap) begin
      complete_d = 1'b0;
      half_d     = !half_q;
    end
    if (window_final) begin
      running_d       = 1'b0;
      complete_d      = 1'b1;
      final_drained_d = 1'b0;
      hold_wait_d     = hold;
    end
  end

  // Slot grid and integration state are clocked only when one of them changes.
  logic control_clk;

  odc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      ({fill_count_d, phase_d, running_d, settled_d, complete_d, final_drained_d,
                   hold_wait_d, half_d, window_d, sweep_d}
                  != {fill_count_q, phase_q, running_q, settled_q, complete_q, final_drained_q,
                   hold_wait_q, half_q, window_q, sweep_q}),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count_q    <= '0;
      phase_q         <= '0;
      running_q       <= 1'b0;
      settled_q       <= '0;
      complete_q      <= 1'b0;
      final_drained_q <= 1'b0;
      hold_wait_q     <= 1'b0;
      half_q          <= 1'b0;
      window_q        <= '0;
      sweep_q         <= '0;
    end else begin
      fill_count_q    <= fill_count_d;
      phase_q         <= phase_d;
      running_q       <= running_d;
      settled_q       <= settled_d;
      complete_q      <= complete_d;
      final_drained_q <= final_drained_d;
      hold_wait_q     <= hold_wait_d;
      half_q          <= half_d;
      window_q        <= window_d;
      sweep_q         <= sweep_d;
    end
  end

  // latched configuration
  logic config_clk;

  odc_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (start || window_final || gain_changed),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_latched_q      <= '0;
      w_latched_q      <= '0;
      level_latched_q  <= '0;
      gain_latched_q   <= '0;
      finished_n_q     <= '0;
      finished_w_q     <= '0;
      finished_level_q <= '0;
      finished_gain_q  <= '0;
      finished_clean_q <= 1'b0;
    end else begin
      if (start) begin
        n_latched_q     <= n_log2;
        w_latched_q     <= w_log2;
        level_latched_q <= probe_level;
        gain_latched_q  <= gain_word;
      end
      if (gain_changed) begin
        finished_clean_q <= 1'b0;
      end else if (window_final) begin
        finished_n_q     <= n_latched_q;
        finished_w_q     <= w_latched_q;
        finished_level_q <= level_latched_q;
        finished_gain_q  <= gain_latched_q;
        finished_clean_q <= 1'b1;
      end
    end
  end

  assign waiting_on_hold = hold_wait_q;

  // ==========================================================================
  // Probe setting sent
  // ==========================================================================

  // The injector takes the enable and the level from here, one cycle after
  // the registers: the running integration's level, and between
  // integrations CORR_CFG's. A sample's valid reaches the injector one
  // cycle after its strobe here, so a change made in the cycle of a strobe
  // or before reaches that sample, which is then the first counted as sent
  // with the new setting.
  logic       sent_clk;
  logic       probe_en_sent_q;
  logic [7:0] level_sent_q;
  logic [7:0] level_sent_d;

  assign level_sent_d = running_q ? level_sent_q : probe_level;
  assign sent_change  = {probe_en, level_sent_d} != {probe_en_sent_q, level_sent_q};

  odc_clock_gate u_gate_sent (
    .clk         (clk),
    .enable      (sent_change),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_en_sent_q <= 1'b0;
      level_sent_q    <= '0;
    end else begin
      probe_en_sent_q <= probe_en;
      level_sent_q    <= level_sent_d;
    end
  end

  assign probe_en_active    = probe_en_sent_q;
  assign probe_level_active = level_sent_q;

  // ==========================================================================
  // Sample pipeline tags
  // ==========================================================================

  // Stage k holds the tags of the sample whose port valid was k cycles ago.
  logic [6:2]             tag_sample_q;
  logic [5:2]             tag_accumulate_q;
  logic [4:2]             tag_first_q;
  logic [6:2]             tag_end_q;
  logic [6:2]             tag_final_q;
  logic [6:2]             tag_first_sweep_q;
  logic [WINDOW_BITS-1:0] tag_window_q [2:6];
  logic                   end_live;

  logic [6:2]             tag_sample_d;
  logic [5:2]             tag_accumulate_d;
  logic [4:2]             tag_first_d;
  logic [6:2]             tag_end_d;
  logic [6:2]             tag_final_d;
  logic [6:2]             tag_first_sweep_d;
  logic [WINDOW_BITS-1:0] tag_window_d [2:6];
  logic                   tag_window_change;
  logic                   tag_flag_clk;
  logic                   tag_data_clk;

  // A restart kills window ends in flight, except the one that completes an integration.
  assign tag_sample_d      = {tag_sample_q[5:2], sample_strobe};
  assign tag_accumulate_d  = {tag_accumulate_q[4:2], accumulate};
  assign tag_first_d       = {tag_first_q[3:2], boundary};
  assign tag_end_d         = {tag_end_q[5:2] & (tag_final_q[5:2] | {4{!gain_changed}}), window_end};
  assign tag_final_d       = {tag_final_q[5:2], window_final};
  assign tag_first_sweep_d = {tag_first_sweep_q[5:2], sweep_q == 8'd0};

  always_comb begin
    tag_window_d[2]   = start ? '0 : window_q;
    tag_window_change = tag_window_d[2] != tag_window_q[2];
    for (int stage = 3; stage <= 6; stage++) begin
      tag_window_d[stage] = tag_window_q[stage - 1];
      tag_window_change   = tag_window_change || (tag_window_d[stage] != tag_window_q[stage]);
    end
  end

  // The flags move with each sample; the window, first and sweep tags change
  // only at window and sweep boundaries, so each set has its own gate.
  odc_clock_gate u_gate_tag_flags (
    .clk         (clk),
    .enable      ({tag_sample_d, tag_accumulate_d, tag_end_d, tag_final_d}
                  != {tag_sample_q, tag_accumulate_q, tag_end_q, tag_final_q}),
    .test_enable (scan_en),
    .gated_clk   (tag_flag_clk)
  );

  odc_clock_gate u_gate_tag_data (
    .clk         (clk),
    .enable      (tag_window_change
                  || {tag_first_d, tag_first_sweep_d} != {tag_first_q, tag_first_sweep_q}),
    .test_enable (scan_en),
    .gated_clk   (tag_data_clk)
  );

  always_ff @(posedge tag_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_sample_q     <= '0;
      tag_accumulate_q <= '0;
      tag_end_q        <= '0;
      tag_final_q      <= '0;
    end else begin
      tag_sample_q     <= tag_sample_d;
      tag_accumulate_q <= tag_accumulate_d;
      tag_end_q        <= tag_end_d;
      tag_final_q      <= tag_final_d;
    end
  end

  always_ff @(posedge tag_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_first_q       <= '0;
      tag_first_sweep_q <= '0;
      for (int stage = 2; stage <= 6; stage++) begin
        tag_window_q[stage] <= '0;
      end
    end else begin
      tag_first_q       <= tag_first_d;
      tag_first_sweep_q <= tag_first_sweep_d;
      for (int stage = 2; stage <= 6; stage++) begin
        tag_window_q[stage] <= tag_window_d[stage];
      end
    end
  end

  assign end_live = tag_end_q[6] && (tag_final_q[6] || !gain_changed);

  // ==========================================================================
  // Residual sums
  // ==========================================================================

  logic               front_clk;
  logic signed [14:0] res_sum_q;
  logic signed [14:0] res_diff_q;

  odc_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (sample_strobe),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_sum_q  <= '0;
      res_diff_q <= '0;
    end else begin
      res_sum_q  <= 15'(residual_i_q) + 15'(residual_q_q);
      res_diff_q <= 15'(residual_i_q) - 15'(residual_q_q);
    end
  end

  // ==========================================================================
  // Probe sign delay line
  // ==========================================================================

  // Bit j holds the signs of the probe sample j samples before the newest.
  logic         delay_clk;
  logic [127:0] delay_sign_i_q;
  logic [127:0] delay_sign_q_q;

  odc_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_sign_i_q <= '0;
      delay_sign_q_q <= '0;
    end else begin
      delay_sign_i_q <= {delay_sign_i_q[126:0], probe_sign_i};
      delay_sign_q_q <= {delay_sign_q_q[126:0], probe_sign_q};
    end
  end

  // ==========================================================================
  // Lane group feed
  // ==========================================================================

  // Each group of four lanes gets its own registered copy of the sums, the
  // window select and the first flag, so no net fans out to every lane.
  logic                   select_clk;
  logic                   feed_clk;
  logic [WINDOW_BITS-1:0] window_select_copy_q [GROUPS];
  logic signed [14:0]     res_sum_copy_q       [GROUPS];
  logic signed [14:0]     res_diff_copy_q      [GROUPS];
  logic                   window_first_copy_q  [GROUPS];
  logic [LANES-1:0]       probe_select_i_q;
  logic [LANES-1:0]       probe_select_q_q;

  odc_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (tag_accumulate_q[3]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  odc_clock_gate u_gate_feed (
    .clk         (clk),
    .enable      (tag_accumulate_q[4]),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  (* keep *)
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        window_select_copy_q[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        window_select_copy_q[group] <= tag_window_q[3];
      end
    end
  end

  (* keep *)
  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        res_sum_copy_q[group]      <= '0;
        res_diff_copy_q[group]     <= '0;
        window_first_copy_q[group] <= 1'b0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        res_sum_copy_q[group]      <= res_sum_q;
        res_diff_copy_q[group]     <= res_diff_q;
        window_first_copy_q[group] <= tag_first_q[4];
      end
    end
  end

  // tap of lane l in window w is lag w*LANES + l
  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_select_i_q <= '0;
      probe_select_q_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        probe_select_i_q[lane] <= delay_sign_i_q[{window_select_copy_q[lane / GROUP_LANES], LANE_BITS'(lane)}];
        probe_select_q_q[lane] <= delay_sign_q_q[{window_select_copy_q[lane / GROUP_LANES], LANE_BITS'(lane)}];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [23:0] partial_i [LANES];
  logic signed [23:0] partial_q [LANES];
  logic [GROUPS-1:0]  lane_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    odc_clock_gate u_gate_lanes (
      .clk         (clk),
      .enable      (tag_accumulate_q[5]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[group])
    );

    for (genvar member = 0; member < GROUP_LANES; member++) begin : g_lane
      localparam int LANE = group * GROUP_LANES + member;

      odc_corr_lane u_lane (
        .clk          (lane_clk[group]),
        .rst_n        (rst_n),
        .res_sum      (res_sum_copy_q[group]),
        .res_diff     (res_diff_copy_q[group]),
        .probe_sign_i (probe_select_i_q[LANE]),
        .probe_sign_q (probe_select_q_q[LANE]),
        .window_first (window_first_copy_q[group]),
        .partial_i    (partial_i[LANE]),
        .partial_q    (partial_q[LANE])
      );
    end
  end

  // ==========================================================================
  // Holding bank
  // ==========================================================================

  logic               bank_clk;
  logic signed [23:0] bank_i_q [LANES];
  logic signed [23:0] bank_q_q [LANES];

  odc_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (end_live),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_i_q[lane] <= '0;
        bank_q_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_i_q[lane] <= partial_i[lane];
        bank_q_q[lane] <= partial_q[lane];
      end
    end
  end

  // ==========================================================================
  // Drain engine
  // ==========================================================================

  // Count j: even j issues the read of lane j/2, odd j loads the head
  // register with lane (j-1)/2 and, from j = 3, issues the write of lane
  // (j-3)/2. Memory data read at j reaches the adder at j+3.
  logic                   drain_active_q;
  logic [DRAIN_BITS-1:0]  drain_count_q;
  logic [WINDOW_BITS-1:0] drain_window_q;
  logic                   drain_first_sweep_q;
  logic                   drain_final_q;
  logic                   drain_read;
  logic                   drain_write;
  logic                   drain_head;
  logic [LANE_BITS-1:0]   drain_read_lane;
  logic [LANE_BITS-1:0]   drain_write_lane;

  assign drain_read_lane   = drain_count_q[LANE_BITS:1];
  assign drain_write_lane  = LANE_BITS'((drain_count_q - DRAIN_BITS'(3)) >> 1);
  assign drain_read        = drain_active_q && !drain_count_q[0] && !drain_first_sweep_q
                             && drain_count_q < DRAIN_BITS'(2 * LANES);
  assign drain_head        = drain_active_q && drain_count_q[0] && drain_count_q < DRAIN_BITS'(2 * LANES);
  assign drain_write       = drain_active_q && drain_count_q[0] && drain_count_q >= DRAIN_BITS'(3);
  assign drain_final_done  = drain_active_q && drain_final_q && drain_count_q == DRAIN_BITS'(DRAIN_LAST);

  logic drain_clk;

  odc_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (end_live || drain_active_q),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q      <= 1'b0;
      drain_count_q       <= '0;
      drain_window_q      <= '0;
      drain_first_sweep_q <= 1'b0;
      drain_final_q       <= 1'b0;
    end else if (end_live) begin
      drain_active_q      <= 1'b1;
      drain_count_q       <= '0;
      drain_window_q      <= tag_window_q[6];
      drain_first_sweep_q <= tag_first_sweep_q[6];
      drain_final_q       <= tag_final_q[6];
    end else if (drain_active_q) begin
      drain_count_q <= drain_count_q + DRAIN_BITS'(1);
      if (drain_count_q == DRAIN_BITS'(DRAIN_LAST) || (gain_changed && !drain_final_q)) begin
        drain_active_q <= 1'b0;
      end
    end
  end

  // head of the bank
  logic               head_clk;
  logic signed [23:0] bank_head_i_q;
  logic signed [23:0] bank_head_q_q;

  odc_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (drain_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_head_i_q <= '0;
      bank_head_q_q <= '0;
    end else begin
      bank_head_i_q <= bank_i_q[drain_read_lane];
      bank_head_q_q <= bank_q_q[drain_read_lane];
    end
  end

  // ==========================================================================
  // Totals port
  // ==========================================================================

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_DRAIN,
    OWNER_ESTIMATE,
    OWNER_REGISTER
  } owner_t;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_FLIGHT,
    REG_DONE
  } reg_state_t;

  logic        estimate_reading_q;
  logic [6:0]  estimate_lag_q;
  reg_state_t  reg_state_q;
  logic [7:0]  reg_addr_q;

  logic        command_en;
  logic        command_we;
  logic [7:0]  command_addr;
  owner_t      command_owner;
  logic        estimate_grant;
  logic        register_grant;

  // arbiter: drain, then estimator, then register reads
  always_comb begin
    command_en     = 1'b0;
    command_we     = 1'b0;
    command_addr   = '0;
    command_owner  = OWNER_NONE;
    estimate_grant = 1'b0;
    register_grant = 1'b0;
    if (drain_active_q) begin
      if (drain_read) begin
        command_en    = 1'b1;
        command_addr  = {half_q, drain_window_q, drain_read_lane};
        command_owner = OWNER_DRAIN;
      end else if (drain_write) begin
        command_en    = 1'b1;
        command_we    = 1'b1;
        command_addr  = {half_q, drain_window_q, drain_write_lane};
      end
    end else if (estimate_reading_q) begin
      command_en     = 1'b1;
      command_addr   = {!half_q, estimate_lag_q};
      command_owner  = OWNER_ESTIMATE;
      estimate_grant = 1'b1;
    end else if (reg_state_q == REG_WAIT) begin
      command_en     = 1'b1;
      command_addr   = {!half_q, reg_addr_q[6:0]};
      command_owner  = OWNER_REGISTER;
      register_grant = 1'b1;
    end
  end

  // command registers drive the memory pins
  logic        tot_en_q;
  logic        tot_we_q;
  logic [7:0]  tot_addr_q;
  owner_t      read_owner_q;
  owner_t      flight_owner_q;
  owner_t      data_owner_q;
  logic        read_last_q;
  logic        flight_last_q;
  logic        data_last_q;

  // Every term that a command leaves in flight opens the gate until it has
  // passed the data stage.
  logic command_clk;

  odc_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_en || tot_en_q
                  || read_owner_q != OWNER_NONE || flight_owner_q != OWNER_NONE || data_owner_q != OWNER_NONE
                  || read_last_q || flight_last_q || data_last_q),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_en_q       <= 1'b0;
      tot_we_q       <= 1'b0;
      tot_addr_q     <= '0;
      read_owner_q   <= OWNER_NONE;
      flight_owner_q <= OWNER_NONE;
      data_owner_q   <= OWNER_NONE;
      read_last_q    <= 1'b0;
      flight_last_q  <= 1'b0;
      data_last_q    <= 1'b0;
    end else begin
      tot_en_q       <= command_en;
      tot_we_q       <= command_we;
      if (command_en) begin
        tot_addr_q <= command_addr;
      end
      read_owner_q   <= command_owner;
      flight_owner_q <= read_owner_q;
      data_owner_q   <= flight_owner_q;
      read_last_q    <= estimate_grant && estimate_lag_q == 7'd127;
      flight_last_q  <= read_last_q;
      data_last_q    <= flight_last_q;
    end
  end

  assign tot_en   = tot_en_q;
  assign tot_we   = tot_we_q;
  assign tot_addr = tot_addr_q;

  // Read data capture, nothing in front of it. A memory test read loads it too.
  logic               capture_clk;
  logic signed [31:0] rdata_i_q;
  logic signed [31:0] rdata_q_q;

  odc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (flight_owner_q != OWNER_NONE || test_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_i_q <= '0;
      rdata_q_q <= '0;
    end else begin
      rdata_i_q <= tot_rdata_i;
      rdata_q_q <= tot_rdata_q;
    end
  end

  assign tot_captured_i = rdata_i_q;
  assign tot_captured_q = rdata_q_q;

  // read-modify-write sum; the first sweep writes the bank alone
  logic               write_clk;
  logic signed [31:0] stored_i;
  logic signed [31:0] stored_q;
  logic [31:0]        tot_wdata_i_q;
  logic [31:0]        tot_wdata_q_q;

  assign stored_i = drain_first_sweep_q ? 32'sd0 : rdata_i_q;
  assign stored_q = drain_first_sweep_q ? 32'sd0 : rdata_q_q;

  odc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (drain_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_wdata_i_q <= '0;
      tot_wdata_q_q <= '0;
    end else begin
      tot_wdata_i_q <= stored_i + 32'(bank_head_i_q);
      tot_wdata_q_q <= stored_q + 32'(bank_head_q_q);
    end
  end

  assign tot_wdata_i = tot_wdata_i_q;
  assign tot_wdata_q = tot_wdata_q_q;

  // ==========================================================================
  // Estimator reads
  // ==========================================================================

  logic estimate_clk;

  odc_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (swap || estimate_grant),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_reading_q <= 1'b0;
      estimate_lag_q     <= '0;
    end else if (swap) begin
      estimate_reading_q <= 1'b1;
      estimate_lag_q     <= '0;
    end else if (estimate_grant) begin
      estimate_lag_q <= estimate_lag_q + 7'd1;
      if (estimate_lag_q == 7'd127) begin
        estimate_reading_q <= 1'b0;
      end
    end
  end

  logic iso_busy;

  odc_iso u_iso (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .busy              (iso_busy),
    .start             (swap),
    .n_log2            (finished_n_q),
    .w_log2            (finished_w_q),
    .level             (finished_level_q),
    .gain_at_start     (finished_gain_q),
    .fresh_allowed     (finished_clean_q && !gain_changed),
    .total_valid       (data_owner_q == OWNER_ESTIMATE),
    .total_last        (data_last_q),
    .total_i           (rdata_i_q),
    .total_q           (rdata_q_q),
    .isolation         (isolation),
    .iso_valid         (iso_valid),
    .zero_energy       (zero_energy),
    .no_level          (no_level),
    .echo_db16         (echo_db16),
    .integrations_done (integrations_done),
    .iso_fresh         (iso_fresh)
  );

  assign estimate_busy = estimate_reading_q || iso_busy;

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // The request is a level held until the acknowledge; a new request is
  // taken only after it has been seen low.
  logic        reg_data_clk;
  logic        reg_ack_q;
  logic [31:0] reg_data_q;
  logic        reg_data_ready;

  assign reg_data_ready = data_owner_q == OWNER_REGISTER;

  logic reg_clk;

  odc_clock_gate u_gate_reg (
    .clk         (clk),
    .enable      (reg_state_q != REG_IDLE || reg_tot_req || reg_ack_q || reg_data_ready),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state_q <= REG_IDLE;
      reg_addr_q  <= '0;
      reg_ack_q   <= 1'b0;
    end else begin
      reg_ack_q <= reg_data_ready;
      unique case (reg_state_q)
        REG_IDLE: begin
          if (reg_tot_req) begin
            reg_state_q <= REG_WAIT;
            reg_addr_q  <= reg_tot_addr;
          end
        end
        REG_WAIT: begin
          if (register_grant) begin
            reg_state_q <= REG_FLIGHT;
          end
        end
        REG_FLIGHT: begin
          if (reg_data_ready) begin
            reg_state_q <= REG_DONE;
          end
        end
        REG_DONE: begin
          if (!reg_tot_req) begin
            reg_state_q <= REG_IDLE;
          end
        end
        default: begin
          reg_state_q <= REG_IDLE;
        end
      endcase
    end
  end

  odc_clock_gate u_gate_reg_data (
    .clk         (clk),
    .enable      (reg_data_ready),
    .test_enable (scan_en),
    .gated_clk   (reg_data_clk)
  );

  always_ff @(posedge reg_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_data_q <= '0;
    end else begin
      reg_data_q <= reg_addr_q[7] ? rdata_q_q : rdata_i_q;
    end
  end

  assign reg_tot_ack  = reg_ack_q;
  assign reg_tot_data = reg_data_q;

  // ==========================================================================
  // Busy
  // ==========================================================================

  // The coarse gate must stay open for one edge after the slot falls or an
  // in-slot valid is registered, so neither is left standing when the clock
  // stops. A valid outside the slot is no work: a register access that holds
  // this clock open can register it, and it may stand until the slot rises,
  // when the edge that registers the slot also registers a new valid.
  assign busy = in_slot_q
             || sample_strobe
             || tag_sample_q != '0
             || drain_active_q
             || (complete_q && !hold_wait_q)
             || (hold_wait_q && !hold)
             || estimate_busy
             || tot_en_q
             || read_owner_q != OWNER_NONE
             || flight_owner_q != OWNER_NONE
             || data_owner_q != OWNER_NONE
             || reg_state_q != REG_IDLE
             || reg_ack_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  probe_aligned       : assert property (@(posedge clk) disable iff (!rst_n) probe_valid == tag_sample_q[3]);
  drain_in_time       : assert property (@(posedge clk) disable iff (!rst_n) !(end_live && drain_active_q));
  swap_after_estimate : assert property (@(posedge clk) disable iff (!rst_n) !(swap && estimate_busy));
  /* verilator lint_on SYNCASYNCNET */

endmodule
