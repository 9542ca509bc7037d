diff --git a/rtl/sf_axi_regs.sv b/rtl/sf_axi_regs.sv
index b824c9d..04f8f0a 100644
--- a/rtl/sf_axi_regs.sv
+++ b/rtl/sf_axi_regs.sv
@@ -3,6 +3,7 @@ module sf_axi_regs
 (
   input  logic clk,
   input  logic div2_reset,
+  input  logic scan_mode,
 
   // AXI4-Lite
   input  logic axi_awvalid,
@@ -38,6 +39,7 @@ module sf_axi_regs
   // controls
   output logic ctrl_event_enable,
   output logic ctrl_corrected_report_enable,
+  output logic ctrl_uncorrected_report_mask,
   output logic inject_arm,
   output logic inject_double,
   output logic [5:0] inject_bit,
@@ -130,10 +132,13 @@ module sf_axi_regs
   end
 
   // writable registers
+  logic uncorrected_report_mask;
+
   always_ff @(posedge clk) begin
     if (div2_reset) begin
       ctrl_event_enable <= 1'b0;
       ctrl_corrected_report_enable <= 1'b1;
+      uncorrected_report_mask <= 1'b0;
       inject_arm <= 1'b0;
       inject_double <= 1'b0;
       inject_bit <= 6'd0;
@@ -143,6 +148,7 @@ module sf_axi_regs
       if (write_handshake && write_address == WORD_CTRL && axi_wstrb[0]) begin
         ctrl_event_enable <= axi_wdata[0];
         ctrl_corrected_report_enable <= axi_wdata[1];
+        uncorrected_report_mask <= axi_wdata[2];
       end
 
       if (write_handshake && write_address == WORD_ERR_INJECT && axi_wstrb[0]) begin
@@ -170,6 +176,10 @@ module sf_axi_regs
     end
   end
 
+  // The mask is held outside the scan chains, so scan capture sees its reset
+  // value in place of its unknown state.
+  assign ctrl_uncorrected_report_mask = uncorrected_report_mask && !scan_mode;
+
   // read channel
   assign read_idle = !axi_arready && !read_fetch && !axi_rvalid;
   assign read_mapped = is_mapped(csr_read_address);
@@ -181,7 +191,7 @@ module sf_axi_regs
   always_comb begin
     case (csr_read_address)
       WORD_ID: read_value = ID_VALUE;
-      WORD_CTRL: read_value = {30'd0, ctrl_corrected_report_enable, ctrl_event_enable};
+      WORD_CTRL: read_value = {29'd0, ctrl_uncorrected_report_mask, ctrl_corrected_report_enable, ctrl_event_enable};
       WORD_STATUS: read_value = status_value | csr_read_data;
       WORD_ERR_INJECT: read_value = {24'd0, inject_bit, inject_double, inject_arm};
       WORD_CREDIT_LIMIT: read_value = credit_limit_word;
diff --git a/rtl/sf_core.sv b/rtl/sf_core.sv
index 80e828e..8cddbf8 100644
--- a/rtl/sf_core.sv
+++ b/rtl/sf_core.sv
@@ -40,6 +40,7 @@ module sf_core
   output logic [31:0] csr_read_data,
   input  logic ctrl_event_enable,
   input  logic ctrl_corrected_report_enable,
+  input  logic ctrl_uncorrected_report_mask,
   input  logic inject_arm,
   input  logic inject_double,
   input  logic [5:0] inject_bit,
@@ -480,6 +481,7 @@ module sf_core
     .csr_read_data(csr_read_data),
     .ctrl_event_enable(ctrl_event_enable),
     .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
+    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
     .status_init_done(status_init_done),
     .status_link_fatal(status_link_fatal),
     .status_poison_any(status_poison_any),
diff --git a/rtl/sf_core_csr.sv b/rtl/sf_core_csr.sv
index 1c9e287..31ec3da 100644
--- a/rtl/sf_core_csr.sv
+++ b/rtl/sf_core_csr.sv
@@ -42,6 +42,7 @@ module sf_core_csr
   output logic [31:0] csr_read_data,
   input  logic ctrl_event_enable,
   input  logic ctrl_corrected_report_enable,
+  input  logic ctrl_uncorrected_report_mask,
   output logic status_init_done,
   output logic status_link_fatal,
   output logic status_poison_any,
@@ -185,7 +186,7 @@ module sf_core_csr
     raised[0] = link_reset_start && !link_fatal;
     source_record[0][3:0] = RAS_LINK_FATAL;
 
-    raised[1] = event_uncorrected;
+    raised[1] = event_uncorrected && !ctrl_uncorrected_report_mask;
     source_record[1] = {8'd0, event_syndrome, event_set, 1'b0, event_way, RAS_UNCORRECTED};
 
     raised[2] = event_corrected && ctrl_corrected_report_enable;
diff --git a/rtl/sf_slice.sv b/rtl/sf_slice.sv
index 9335acd..dfe24b4 100644
--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -145,6 +145,7 @@ module sf_slice
   logic [31:0] csr_read_data;
   logic ctrl_event_enable;
   logic ctrl_corrected_report_enable;
+  logic ctrl_uncorrected_report_mask;
   logic inject_arm;
   logic inject_double;
   logic [5:0] inject_bit;
@@ -235,6 +236,7 @@ module sf_slice
     .csr_read_data(csr_read_data),
     .ctrl_event_enable(ctrl_event_enable),
     .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
+    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
     .inject_arm(inject_arm),
     .inject_double(inject_double),
     .inject_bit(inject_bit),
@@ -330,6 +332,7 @@ module sf_slice
   sf_axi_regs u_axi (
     .clk(clk_div2),
     .div2_reset(div2_reset),
+    .scan_mode(scan_mode),
     .axi_awvalid(axi_awvalid),
     .axi_awready(unit_awready),
     .axi_awaddr(axi_awaddr),
@@ -355,6 +358,7 @@ module sf_slice
     .status_occupancy(status_occupancy),
     .ctrl_event_enable(ctrl_event_enable),
     .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
+    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
     .inject_arm(inject_arm),
     .inject_double(inject_double),
     .inject_bit(inject_bit),
