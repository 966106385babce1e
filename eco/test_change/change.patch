# ============================================================================
# change.patch : test change of the metal-only ECO stage
# ============================================================================
--- a/rtl/odc_regs.sv
+++ b/rtl/odc_regs.sv
@@ -90,10 +90,10 @@
   localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h010;
 
   // Version code of this release (specification, section on the register
-  // map): releases 1.0 to 1.2 read 0x01, release 1.3 reads 0x13 and release
-  // 1.4 reads 0x14. The code comes from tie cells that a metal-only change
-  // can set bit by bit.
-  localparam logic [7:0] VERSION_CODE = 8'h14;
+  // map): releases 1.0 to 1.2 read 0x01, release 1.3 reads 0x13, release
+  // 1.4 reads 0x14 and its metal-only test change 0x15. The code comes from
+  // tie cells that a metal-only change can set bit by bit.
+  localparam logic [7:0] VERSION_CODE = 8'h15;
 
   logic [7:0]  version_code;
   logic [31:0] id_value;
@@ -465,6 +465,18 @@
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
@@ -516,8 +528,8 @@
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
