// ============================================================================
// odc_rev_code.sv : revision code held in tie cells that metal alone can set
// ============================================================================
// Each bit of the code has a pair of tie cells, one high and one low, placed
// side by side. The bit's net takes one of them, and the other stays in the
// base layers unconnected, so that a metal-only change can give the bit
// either value without moving or adding a cell. Both cells are kept through
// synthesis and layout (the flow keeps every cell under u_rev in place).

module odc_rev_code #(
  parameter logic [7:0] CODE = 8'h00
) (
  output logic [7:0] code
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep, dont_touch = "true" *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep, dont_touch = "true" *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign code[index] = CODE[index] ? high : low;
  end

endmodule
