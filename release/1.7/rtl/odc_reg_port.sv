// ============================================================================
// odc_reg_port.sv : register port boundary on the configuration clock
// ============================================================================

module odc_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        xfer_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        we_hold,
  output logic [9:0]  addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  // ==========================================================================
  // Request boundary registers
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    WAIT        = 2'd1,
    ACKNOWLEDGE = 2'd2,
    RELEASE     = 2'd3
  } state_t;

  state_t state;
  logic   port_up;
  logic   request;
  logic   hold_load;
  logic   hold_clk;

  // Either reset reaches the transfer control only through this synchronizer,
  // so every control flop and the hold load change on a cfg_clk edge. An
  // asynchronous clear could tear the hold registers while the core takes
  // them.
  odc_sync #(
    .WIDTH (1)
  ) u_port_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (xfer_rst_n),
    .q     (port_up)
  );

  always_ff @(posedge cfg_clk) begin
    request <= reg_req & port_up;
  end

  // Loaded only when a transfer starts, so the core sees frozen values
  assign hold_load = (state == IDLE) & request;

  odc_clock_gate u_cg_hold (
    .clk         (cfg_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Unreset, so that no reset can change them under the core's capture
  always_ff @(posedge hold_clk) begin
    we_hold    <= reg_we;
    addr_hold  <= reg_addr;
    wdata_hold <= reg_wdata;
  end

  // ==========================================================================
  // Acknowledge synchronizer and transfer control
  // ==========================================================================

  logic ack_seen;
  logic withdrawn;
  logic dropped;
  logic capture;

  // No reset acts on it. The core clears ack_level under either reset, and
  // this synchronizer passes the fall on cfg_clk edges, so the read data
  // capture and its clock gate enable never change between edges. A read
  // taken in the two cycles after a core reset carries the whole data that
  // the core held before it, since that data is not reset either.
  odc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // The crossing runs its own four-phase cycle whatever the master does.
  // req_level stays high until the core acknowledges, and a new transfer
  // starts only after the core's acknowledge has fallen again. A request
  // withdrawn early is finished without reg_ack, so no acknowledge can ever
  // belong to an earlier transfer.
  assign capture = (state == WAIT) & ack_seen & request & ~withdrawn;

  always_ff @(posedge cfg_clk) begin
    if (!port_up) begin
      state     <= IDLE;
      withdrawn <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          dropped   <= 1'b0;
          if (request) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          withdrawn <= withdrawn | ~request;
          if (ack_seen) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          withdrawn <= withdrawn | ~request;
          state     <= RELEASE;
        end
        RELEASE: begin
          withdrawn <= withdrawn | ~request;
          if (!request || withdrawn) begin
            dropped <= 1'b1;
          end
          if (dropped && !ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Output levels: either reset clears them at once, and the control above
  // keeps them low until it has been cleared itself. A capture raced by a
  // core reset is therefore never acknowledged.
  always_ff @(posedge cfg_clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else if (!port_up) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          req_level <= request;
        end
        ACKNOWLEDGE: begin
          reg_ack <= request & ~withdrawn;
        end
        RELEASE: begin
          if (!request || withdrawn) begin
            req_level <= 1'b0;
          end
          if (dropped && !ack_seen) begin
            reg_ack <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Read data boundary register
  // ==========================================================================

  logic rdata_load;
  logic rdata_clk;

  // Read data is taken without a synchronizer of its own. The core loads it
  // before raising ack_level and keeps it until req_level falls, so it has
  // been stable for two cfg_clk cycles when it is loaded here.
  assign rdata_load = capture & ~we_hold;

  odc_clock_gate u_cg_rdata (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
