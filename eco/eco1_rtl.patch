--- a/rtl/top/rdp_event_counter.sv
+++ b/rtl/top/rdp_event_counter.sv
@@ -1,17 +1,28 @@
 // 16-bit saturating event counter, cleared by a register write that keeps the cycle's events
 
+// reaches_full flags the cycle in which the count moves to 0xFFFF from a lower value. It is taken
+// from the registered count and the increment rather than from the sum, because the increment is
+// at most 7: bits 15 to 3 must already be ones and the low three bits plus the increment reach 7.
+
 module rdp_event_counter (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        clear,
   input  logic [2:0]  increment,
-  output logic [15:0] count
+  output logic [15:0] count,
+  output logic        reaches_full
 );
 
   logic [16:0] sum;
 
   assign sum = {1'b0, count} + 17'(increment);
 
+  // Saturation event
+  logic [3:0] low_sum;
+
+  assign low_sum = {1'b0, count[2:0]} + {1'b0, increment};
+  assign reaches_full = !clear && (&count[15:3]) && low_sum >= 4'd7 && count != 16'hffff;
+
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       count <= '0;
--- a/rtl/top/rdp_status_registers.sv
+++ b/rtl/top/rdp_status_registers.sv
@@ -15,7 +15,7 @@
   input  logic        access_valid,
   input  logic        access_write,
   input  logic [9:0]  access_address,
-  input  logic [7:0]  access_data,
+  input  logic [8:0]  access_data,
   output logic [31:0] read_data,
 
   input  logic [3:0]  parity_event,
@@ -42,7 +42,7 @@
   localparam logic [9:0] ADDRESS_PC_RESUME = 10'h004;
   localparam logic [9:0] ADDRESS_PC_EVENT = 10'h005;
   localparam logic [9:0] ADDRESS_TAG_ERRORS = 10'h020;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   logic write_access;
 
@@ -54,6 +54,8 @@
   logic [3:0][15:0] uncorrectable_count;
   logic [3:0][15:0] dropped_count;
   logic [15:0]      tag_error_total;
+  logic [3:0][3:0]  pc_reaches_full;
+  logic             tag_reaches_full;
 
   for (genvar pc = 0; pc < 4; pc++) begin : g_pc_counters
     localparam logic [9:0] BASE = 10'h010 + 10'(4 * pc);
@@ -63,7 +65,8 @@
       .reset_n(reset_n),
       .clear(write_access && access_address == BASE),
       .increment({2'b00, parity_event[pc]}),
-      .count(parity_count[pc])
+      .count(parity_count[pc]),
+      .reaches_full(pc_reaches_full[pc][0])
     );
 
     rdp_event_counter u_corrected (
@@ -71,7 +74,8 @@
       .reset_n(reset_n),
       .clear(write_access && access_address == BASE + 10'd1),
       .increment({2'b00, corrected_event[pc]}),
-      .count(corrected_count[pc])
+      .count(corrected_count[pc]),
+      .reaches_full(pc_reaches_full[pc][1])
     );
 
     rdp_event_counter u_uncorrectable (
@@ -79,7 +83,8 @@
       .reset_n(reset_n),
       .clear(write_access && access_address == BASE + 10'd2),
       .increment({2'b00, uncorrectable_event[pc]}),
-      .count(uncorrectable_count[pc])
+      .count(uncorrectable_count[pc]),
+      .reaches_full(pc_reaches_full[pc][2])
     );
 
     rdp_event_counter u_dropped (
@@ -87,7 +92,8 @@
       .reset_n(reset_n),
       .clear(write_access && access_address == BASE + 10'd3),
       .increment({2'b00, dropped_event[pc]}),
-      .count(dropped_count[pc])
+      .count(dropped_count[pc]),
+      .reaches_full(pc_reaches_full[pc][3])
     );
   end
 
@@ -96,17 +102,19 @@
     .reset_n(reset_n),
     .clear(write_access && access_address == ADDRESS_TAG_ERRORS),
     .increment(tag_error_count),
-    .count(tag_error_total)
+    .count(tag_error_total),
+    .reaches_full(tag_reaches_full)
   );
 
   // Interrupt status
-  logic [7:0] irq_set;
-  logic [7:0] irq_status;
-  logic [7:0] irq_clear;
+  logic [8:0] irq_set;
+  logic [8:0] irq_status;
+  logic [8:0] irq_clear;
 
-  assign irq_set = {|corrected_event, |uncorrectable_event, |parity_event, |blocked_event,
+  assign irq_set = {(|pc_reaches_full) | tag_reaches_full,
+                    |corrected_event, |uncorrectable_event, |parity_event, |blocked_event,
                     |lost_event, |no_tag_event, |tag_position_event, |tag_busy_event};
-  assign irq_clear = (write_access && access_address == ADDRESS_IRQ_STATUS) ? access_data[7:0] : 8'd0;
+  assign irq_clear = (write_access && access_address == ADDRESS_IRQ_STATUS) ? access_data[8:0] : 9'd0;
 
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -117,7 +125,7 @@
   end
 
   // Interrupt enable
-  logic [7:0] irq_enable;
+  logic [8:0] irq_enable;
   logic       enable_clock;
 
   rdp_clock_gate u_enable_gate (
@@ -131,7 +139,7 @@
     if (!reset_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= access_data[7:0];
+      irq_enable <= access_data[8:0];
     end
   end
 
@@ -168,8 +176,8 @@
         read_data[4:0] = 5'(DESKEW_UI);
         read_data[15:8] = VERSION;
       end
-      ADDRESS_IRQ_STATUS: read_data[7:0] = irq_status;
-      ADDRESS_IRQ_ENABLE: read_data[7:0] = irq_enable;
+      ADDRESS_IRQ_STATUS: read_data[8:0] = irq_status;
+      ADDRESS_IRQ_ENABLE: read_data[8:0] = irq_enable;
       ADDRESS_PC_STATUS: read_data[7:0] = {live, blocked};
       ADDRESS_PC_EVENT: read_data[3:0] = pc_event;
       ADDRESS_TAG_ERRORS: read_data[15:0] = tag_error_total;
--- a/rtl/top/rdp_top.sv
+++ b/rtl/top/rdp_top.sv
@@ -492,7 +492,7 @@
     .access_valid(access_valid),
     .access_write(access_write),
     .access_address(access_address),
-    .access_data(access_data[7:0]),
+    .access_data(access_data[8:0]),
     .read_data(status_read_data),
     .parity_event(stat_parity),
     .corrected_event(stat_corrected),
