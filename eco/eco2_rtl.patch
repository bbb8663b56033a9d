diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 4c3978b..3f6871a 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -64,7 +64,7 @@ module apb_regs #(
     localparam logic [13:0] WORD_TABLE_ADDR   = 14'hA;
     localparam logic [13:0] WORD_TABLE_DATA   = 14'hB;
 
-    localparam logic [31:0] ID_VALUE = {16'hDA18, 8'h02, 4'h0, 4'(GRAD_DIRS)};
+    localparam logic [31:0] ID_VALUE = {16'hDA18, 8'h03, 4'h0, 4'(GRAD_DIRS)};
 
     localparam logic [12:0] SIZE_MIN = 13'd8;
     localparam logic [12:0] SIZE_MAX = 13'd4096;
@@ -76,8 +76,8 @@ module apb_regs #(
 
     // Registers
     logic        control_enable;
-    logic [9:0]  irq_status;
-    logic [9:0]  irq_enable;
+    logic [10:0] irq_status;
+    logic [10:0] irq_enable;
     logic [31:0] frame_count;
     logic        table_defect;
     logic [11:0] table_entry;
@@ -150,7 +150,7 @@ module apb_regs #(
     assign threshold_view    = config_clear ? {4'd0, 12'h100, 4'd0, 12'h100}
                                : {4'd0, threshold_cold, 4'd0, threshold_hot};
     assign link_timeout_view = config_clear ? {12'd0, 20'd1024} : {12'd0, link_timeout};
-    assign irq_enable_view   = {22'd0, irq_enable};
+    assign irq_enable_view   = {21'd0, irq_enable};
     assign table_addr_view   = {19'd0, table_defect, table_entry};
 
     // Apply the byte strobes
@@ -161,7 +161,7 @@ module apb_regs #(
     logic [31:0] link_timeout_merged;
     logic [31:0] irq_enable_merged;
     logic [31:0] table_addr_merged;
-    logic [9:0]  irq_clear_bits;
+    logic [10:0] irq_clear_bits;
 
     assign byte_mask           = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
     assign mode_merged         = (mode_view & ~byte_mask) | (pwdata & byte_mask);
@@ -170,7 +170,7 @@ module apb_regs #(
     assign link_timeout_merged = (link_timeout_view & ~byte_mask) | (pwdata & byte_mask);
     assign irq_enable_merged   = (irq_enable_view & ~byte_mask) | (pwdata & byte_mask);
     assign table_addr_merged   = (table_addr_view & ~byte_mask) | (pwdata & byte_mask);
-    assign irq_clear_bits      = pwdata[9:0] & byte_mask[9:0];
+    assign irq_clear_bits      = pwdata[10:0] & byte_mask[10:0];
 
     // Check locked writes and field ranges
     logic        unlocked;
@@ -227,7 +227,7 @@ module apb_regs #(
             read_value = link_timeout_view;
         end
         if (hit_irq_status) begin
-            read_value = {22'd0, irq_status};
+            read_value = {21'd0, irq_status};
         end
         if (hit_irq_enable) begin
             read_value = irq_enable_view;
@@ -315,7 +315,7 @@ module apb_regs #(
     always_ff @(posedge pclk) begin
         if (apb_reset) begin
             control_enable  <= 1'b0;
-            irq_enable      <= 10'd0;
+            irq_enable      <= 11'd0;
             table_defect    <= 1'b0;
             table_entry     <= 12'd0;
         end else begin
@@ -323,7 +323,7 @@ module apb_regs #(
                 control_enable <= pwdata[0];
             end
             if (commit && hit_irq_enable) begin
-                irq_enable <= irq_enable_merged[9:0];
+                irq_enable <= irq_enable_merged[10:0];
             end
             if (commit && hit_table_addr) begin
                 table_defect <= table_addr_merged[12];
@@ -381,21 +381,26 @@ module apb_regs #(
     end
 
     // Status bits, frame counter and interrupt
-    logic [4:0] rx_events;
-    logic [4:0] core_events;
-    logic [9:0] status_events;
+    logic [4:0]  rx_events;
+    logic [4:0]  core_events;
+    logic        idle_before;
+    logic        idle_rise;
+    logic [10:0] status_events;
 
-    assign status_events = {core_events[4:1], rx_events, core_events[0]};
+    assign idle_rise     = status_idle && !idle_before;
+    assign status_events = {idle_rise, core_events[4:1], rx_events, core_events[0]};
 
     always_ff @(posedge pclk) begin
         if (apb_reset) begin
-            irq_status  <= 10'd0;
+            irq_status  <= 11'd0;
             frame_count <= 32'd0;
             irq         <= 1'b0;
+            idle_before <= 1'b0;
         end else begin
-            irq_status  <= (irq_status & ~((commit && hit_irq_status) ? irq_clear_bits : 10'd0)) | status_events;
+            irq_status  <= (irq_status & ~((commit && hit_irq_status) ? irq_clear_bits : 11'd0)) | status_events;
             frame_count <= frame_count + {31'd0, status_events[0]};
             irq         <= |(irq_status & irq_enable);
+            idle_before <= status_idle;
         end
     end
 
