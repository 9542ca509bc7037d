diff --git a/rtl/sf_axi_regs.sv b/rtl/sf_axi_regs.sv
index 04f8f0a..1511847 100644
--- a/rtl/sf_axi_regs.sv
+++ b/rtl/sf_axi_regs.sv
@@ -134,12 +134,28 @@ module sf_axi_regs
   // writable registers
   logic uncorrected_report_mask;
 
+  // release 2.3: an ERR_INJECT write taken with bit 0 set leaves a pending
+  // flag, which outlives a use of the previous arm that the register block
+  // sees at this edge or the next. At the first edge at which the use is no
+  // longer seen the flag raises the arm again and clears, so the core takes
+  // a fresh injection with the written fields. The flag is held outside the
+  // scan chains, so scan capture sees its reset value.
+  logic inject_write;
+  logic inject_pending;
+  logic inject_pending_live;
+  logic inject_armed;
+
+  assign inject_write = write_handshake && write_address == WORD_ERR_INJECT && axi_wstrb[0];
+  assign inject_pending_live = inject_pending && !scan_mode;
+  assign inject_armed = inject_arm || inject_pending_live;
+
   always_ff @(posedge clk) begin
     if (div2_reset) begin
       ctrl_event_enable <= 1'b0;
       ctrl_corrected_report_enable <= 1'b1;
       uncorrected_report_mask <= 1'b0;
       inject_arm <= 1'b0;
+      inject_pending <= 1'b0;
       inject_double <= 1'b0;
       inject_bit <= 6'd0;
       poison_clear_set <= '0;
@@ -151,10 +167,16 @@ module sf_axi_regs
         uncorrected_report_mask <= axi_wdata[2];
       end
 
-      if (write_handshake && write_address == WORD_ERR_INJECT && axi_wstrb[0]) begin
+      // a write sets or clears the flag; else it is held while the use is
+      // seen, and the arm is raised again while it is set
+      if (inject_write) begin
         inject_arm <= axi_wdata[0];
+        inject_pending <= axi_wdata[0];
         inject_double <= axi_wdata[1];
         inject_bit <= axi_wdata[7:2];
+      end else begin
+        inject_arm <= inject_armed;
+        inject_pending <= inject_pending_live && inject_used;
       end
 
       // a use by the core wins over a write of the same edge
@@ -185,7 +207,7 @@ module sf_axi_regs
   assign read_mapped = is_mapped(csr_read_address);
   assign read_from_core = is_core_word(csr_read_address);
 
-  assign status_value = {17'd0, inject_arm, status_occupancy, 5'd0,
+  assign status_value = {17'd0, inject_armed, status_occupancy, 5'd0,
                          status_poison_any, status_link_fatal, status_init_done};
 
   always_comb begin
@@ -193,7 +215,7 @@ module sf_axi_regs
       WORD_ID: read_value = ID_VALUE;
       WORD_CTRL: read_value = {29'd0, ctrl_uncorrected_report_mask, ctrl_corrected_report_enable, ctrl_event_enable};
       WORD_STATUS: read_value = status_value | csr_read_data;
-      WORD_ERR_INJECT: read_value = {24'd0, inject_bit, inject_double, inject_arm};
+      WORD_ERR_INJECT: read_value = {24'd0, inject_bit, inject_double, inject_armed};
       WORD_CREDIT_LIMIT: read_value = credit_limit_word;
       default: read_value = read_from_core ? csr_read_data : 32'd0;
     endcase
