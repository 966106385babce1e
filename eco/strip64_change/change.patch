# ============================================================================
# change.patch : test change of the metal-only ECO stage on the derivative
# ============================================================================
--- a/rtl/odc_regs.sv
+++ b/rtl/odc_regs.sv
@@ -112,7 +112,8 @@
   // Configuration word of the derivative and of the speed grade, 0 in the
   // reference configuration. Each has its own revision code in tie pairs, as
   // the version has. The strip field reads 0 for the 256-word strips.
-  localparam logic [7:0] DERIVATIVE_CODE = 8'h01;
+  // Release 1.5 reads 0x01 and its metal-only test change 0x02.
+  localparam logic [7:0] DERIVATIVE_CODE = 8'h02;
   localparam logic [7:0] GRADE_CODE      = 8'h01;
   localparam logic [7:0] STRIP_FIELD     = STRIP_WORDS != 256 ? 8'(STRIP_WORDS) : 8'd0;
 
@@ -491,6 +492,18 @@
     end
   end
 
+  // Zero-energy estimate seen since the last write of CTRL. zero_energy
+  // follows the last estimate alone, and a poll of STATUS could miss one.
+  logic zero_seen;
+
+  always_ff @(posedge sync_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      zero_seen <= 1'b0;
+    end else begin
+      zero_seen <= (zero_seen | zero_energy) & ~write_ctrl;
+    end
+  end
+
   // Gain word lives in the gain controller
   assign reg_gain_we    = write_strobe & (access_addr == ADDR_GAIN);
   assign reg_gain_wdata = access_wdata[15:0];
@@ -542,8 +555,8 @@
     case (access_addr)
       ADDR_ID:           register_data = id_value;
       ADDR_CTRL:         register_data = {28'd0, hold, gain_en, growth_en, probe_en};
-      ADDR_STATUS:       register_data = {integrations_done, 11'd0, waiting_on_hold, settling,
-                                          no_level, zero_energy, iso_valid};
+      ADDR_STATUS:       register_data = {integrations_done, 10'd0, zero_seen, waiting_on_hold,
+                                          settling, no_level, zero_energy, iso_valid};
       ADDR_CORR_CFG:     register_data = {16'd0, probe_level, w_log2, n_log2};
       ADDR_GROWTH_CFG:   register_data = {8'd0, settle_frames, rise_ratio, long_shift, 1'b0,
                                           short_shift};
