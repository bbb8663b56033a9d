diff --git a/design.json b/design.json
index d2106b2..0a95c94 100644
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/link_deframer.sv",
     "rtl/link_fifo_writer.sv",
     "rtl/link_payload_packer.sv",
+    "rtl/link_spacing_check.sv",
     "rtl/link_word_align.sv",
     "rtl/pipe_control.sv",
     "rtl/pixel_unpack.sv",
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 5f03e43..df94e70 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -64,7 +64,7 @@ module apb_regs #(
     localparam logic [13:0] WORD_TABLE_ADDR   = 14'hA;
     localparam logic [13:0] WORD_TABLE_DATA   = 14'hB;
 
-    localparam logic [31:0] ID_VALUE = {16'hDA18, 8'h01, 4'h0, 4'(GRAD_DIRS)};
+    localparam logic [31:0] ID_VALUE = {16'hDA18, 8'h02, 4'h0, 4'(GRAD_DIRS)};
 
     localparam logic [12:0] SIZE_MIN = 13'd8;
     localparam logic [12:0] SIZE_MAX = 13'd4096;
diff --git a/rtl/link_deframer.sv b/rtl/link_deframer.sv
index 9ba9e1e..7758294 100644
--- a/rtl/link_deframer.sv
+++ b/rtl/link_deframer.sv
@@ -63,6 +63,7 @@ module link_deframer (
     logic [2:0]   start_stop;
     logic [1:0]   start_kchar;
     logic         lost_sof;
+    logic         spacing_error;
     logic [31:0]  view_word [4];
 
     link_word_align u_word_align (
@@ -84,7 +85,8 @@ module link_deframer (
         .start_data    (start_data),
         .start_stop    (start_stop),
         .start_kchar   (start_kchar),
-        .lost_sof      (lost_sof)
+        .lost_sof      (lost_sof),
+        .spacing_error (spacing_error)
     );
 
     // Mark the view's words that arrived in the cycle of the word after it
@@ -404,7 +406,7 @@ module link_deframer (
     // Report link events
     // A start group takes the CRC unit, so an FC frame whose EOF comes
     // within four words of the next SOF, closer than Fibre Channel allows,
-    // is not checked.
+    // is not checked. The spacing check reports every such SOF.
     logic start_error;
     logic kchar_error;
     logic lost_error;
@@ -424,7 +426,7 @@ module link_deframer (
             event_link_timeout <= 1'b0;
         end else begin
             event_crc_error <= proper_end & ~new_start & (crc_next != crc_residue);
-            event_fc_error <= (ends & ~proper_end) | overlong | kchar_error | start_error | lost_error;
+            event_fc_error <= (ends & ~proper_end) | overlong | kchar_error | start_error | lost_error | spacing_error;
             event_header_error <= container_error;
             event_overflow <= packer_overflow | writer_overflow;
             event_link_timeout <= timeout_cut;
diff --git a/rtl/link_spacing_check.sv b/rtl/link_spacing_check.sv
new file mode 100644
index 0000000..2af6c8f
--- /dev/null
+++ b/rtl/link_spacing_check.sv
@@ -0,0 +1,49 @@
+// Ordered-set spacing check
+
+module link_spacing_check (
+    input  logic       clk,
+    input  logic       reset,
+    input  logic       word_valid,
+    input  logic [3:0] word_ordered,
+    input  logic [3:0] word_sof,
+    input  logic [3:0] word_eof,
+    output logic       spacing_error
+);
+
+    localparam logic [2:0] SPACING_MIN = 3'd6;
+
+    // Count the ordered sets since the last EOF
+    // The count rests at SPACING_MIN, which is also its reset value, so the
+    // first SOF after a reset or after another SOF is not checked.
+    logic [2:0] count;
+    logic [2:0] count_next;
+    logic       short_sof;
+
+    always_comb begin
+        count_next = count;
+        short_sof = 1'b0;
+        if (word_valid) begin
+            for (int word = 0; word < 4; word++) begin
+                if (word_eof[word]) begin
+                    count_next = 3'd0;
+                end else if (word_sof[word]) begin
+                    short_sof = short_sof | (count_next != SPACING_MIN);
+                    count_next = SPACING_MIN;
+                end else if (word_ordered[word] && count_next != SPACING_MIN) begin
+                    count_next = count_next + 3'd1;
+                end
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            count <= SPACING_MIN;
+        end else begin
+            count <= count_next;
+        end
+    end
+
+    assign spacing_error = short_sof;
+
+endmodule
diff --git a/rtl/link_word_align.sv b/rtl/link_word_align.sv
index 7e72d50..f0ff1d5 100644
--- a/rtl/link_word_align.sv
+++ b/rtl/link_word_align.sv
@@ -19,7 +19,8 @@ module link_word_align (
     output logic [63:0]  start_data,
     output logic [2:0]   start_stop,
     output logic [1:0]   start_kchar,
-    output logic         lost_sof
+    output logic         lost_sof,
+    output logic         spacing_error
 );
 
     localparam logic [31:0] SOFI3 = 32'hBCB55656;
@@ -90,6 +91,17 @@ module link_word_align (
         end
     end
 
+    // Check the spacing from each EOF to the next SOF
+    link_spacing_check u_spacing_check (
+        .clk           (clk),
+        .reset         (reset),
+        .word_valid    (current_valid),
+        .word_ordered  (current_ordered),
+        .word_sof      (current_sof),
+        .word_eof      (current_eof),
+        .spacing_error (spacing_error)
+    );
+
     // Step on each valid cycle
     // A time-out with no cycle to mark steps on a cycle of stop words
     // instead, so that the words still held for the group ahead are looked
