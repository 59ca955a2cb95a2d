--- a/rtl/top/dei_regs.sv
+++ b/rtl/top/dei_regs.sv
@@ -156,8 +156,8 @@
 
   // GLOBAL REGISTERS
   logic [3:0]  ctrl;
-  logic [11:0] irq_status;
-  logic [11:0] irq_enable;
+  logic [15:0] irq_status;
+  logic [15:0] irq_enable;
   logic [11:0] zero_penalty;
   logic [11:0] spatial_penalty;
   logic [11:0] temporal_penalty;
@@ -185,7 +185,13 @@
         ctrl <= write_value[3:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= write_value[11:0];
+        irq_enable[11:0] <= write_value[11:0];
+      end
+
+      // The aborted-field enables take their byte straight from the write
+      // data, so that their merge stays apart from the read multiplexer.
+      if (write_irq_enable && apb_strb[1]) begin
+        irq_enable[15:12] <= apb_wdata[15:12];
       end
       if (write_geometry) begin
         width_blocks <= write_value[6:0];
@@ -274,6 +280,7 @@
   logic [3:0]            count_cleared;
   logic [3:0]            waiting;
   logic [3:0]            report;
+  logic [3:0]            report_aborted;
 
   // STAT and FIELD_END messages are taken a cycle late, to keep the side
   // bus's fan-out off the saturating add. A field is finished at least two
@@ -327,13 +334,15 @@
   end
 
   // REPORTING
-  // A finished field waits while the channel's field-done interrupt is
-  // pending and enabled, so that every field gets an interrupt and
-  // statistics of its own. The waiting field is reported at once when a
+  // A finished field waits while the channel's field-done or field-aborted
+  // interrupt is pending and enabled, so that every field gets an interrupt
+  // and statistics of its own. The waiting field is reported at once when a
   // later field ends, which frees its shadow set for that field's successor.
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      report[c] = waiting[c] && (!(irq_status[c] && irq_enable[c]) || end_in[c] || field_done[c]);
+      report[c] = waiting[c] && ((!(irq_status[c] && irq_enable[c]) && !(irq_status[12 + c] && irq_enable[12 + c]))
+                                 || end_in[c] || field_done[c]);
+      report_aborted[c] = report[c] && shadow_field[c][shadow_read[c]][17];
     end
   end
 
@@ -451,11 +460,11 @@
   end
 
   // INTERRUPTS
-  logic [11:0] irq_set;
-  logic [11:0] irq_clear;
+  logic [15:0] irq_set;
+  logic [15:0] irq_clear;
 
-  assign irq_set = {read_error | write_error, lane_error_set, report};
-  assign irq_clear = write_irq_status ? (apb_wdata[11:0] & write_mask[11:0]) : 12'd0;
+  assign irq_set = {report_aborted, read_error | write_error, lane_error_set, report};
+  assign irq_clear = write_irq_status ? (apb_wdata[15:0] & write_mask[15:0]) : 16'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -525,8 +534,8 @@
     case (global_word)
       4'h0: global_read = DESIGN_ID;
       4'h1: global_read = {28'd0, ctrl};
-      4'h2: global_read = {20'd0, irq_status};
-      4'h3: global_read = {20'd0, irq_enable};
+      4'h2: global_read = {20'd0, irq_status[11:0]};
+      4'h3: global_read = {20'd0, irq_enable[11:0]};
       4'h4: global_read = geometry_value;
       4'h5: global_read = penalty_a_value;
       4'h6: global_read = penalty_b_value;
@@ -566,9 +575,23 @@
   // Partial writes keep the unselected bytes of the addressed register.
   assign write_value = merge(read_value, apb_wdata, apb_strb);
 
+  // The aborted-field bits are read beside the read multiplexer, so that
+  // the byte merge of partial writes never sees them.
+  logic [3:0] irq_read_high;
+
+  always_comb begin
+    irq_read_high = 4'd0;
+    if (global_page && global_word == 4'h2) begin
+      irq_read_high = irq_status[15:12];
+    end
+    if (global_page && global_word == 4'h3) begin
+      irq_read_high = irq_enable[15:12];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (access) begin
-      core_rdata <= apb_write ? 32'd0 : read_value;
+      core_rdata <= apb_write ? 32'd0 : (read_value | {16'd0, irq_read_high, 12'd0});
     end
   end
 
