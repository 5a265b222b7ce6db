--- a/tb/rdp_top_tb.sv
+++ b/tb/rdp_top_tb.sv
@@ -31,6 +31,8 @@
   localparam logic [7:0] IRQ_PARITY = 8'h20;
   localparam logic [7:0] IRQ_UNCORRECTABLE = 8'h40;
   localparam logic [7:0] IRQ_CORRECTED = 8'h80;
+  localparam logic [8:0] IRQ_COUNTER_SATURATED = 9'h100;
+  localparam logic [7:0] INFO_VERSION = 8'h02;
 
   // Tag lead as the bench counts it, from the tag handshake to the word's launch at the PHY
   // pins. A word needs about 9 ns more to reach the top, and the launch waits for the next
@@ -209,7 +211,7 @@
   // what the registers must show
   int unsigned expect_count [4][4];
   int unsigned expect_tag_errors;
-  logic [7:0] expect_irq;
+  logic [8:0] expect_irq;
   bit count_flags [4];
 
   // Bursts that raise a chosen set of event flags, by kind and variant, and the bursts of each
@@ -237,7 +239,6 @@
   int unsigned rck_episodes = 8;
   int unsigned fill_episodes = 5;
   int unsigned fill_cycles = 10;
-  int unsigned saturation_steps = 5;
   int unsigned held_requests = 16;
   int unsigned burst_kinds = 4;
   int unsigned burst_variants = 8;
@@ -1009,7 +1010,7 @@
   endfunction
 
   // counters and interrupt bits against what the run caused
-  task automatic check_registers(input logic [7:0] irq_ignore, input bit [3:0] dropped_ignore,
+  task automatic check_registers(input logic [8:0] irq_ignore, input bit [3:0] dropped_ignore,
                                  input bit [3:0] counters_ignore);
     logic [31:0] status;
     for (int pc = 0; pc < pseudo_channels; pc++)
@@ -1019,11 +1020,11 @@
                      $sformatf("counter %0d of pseudo-channel %0d", which, pc));
     expect_reg(CNT_TAG_ERRORS, 32'hffffffff, counted(expect_tag_errors), "CNT_TAG_ERRORS");
     read_reg(IRQ_STATUS, status);
-    if ((status[7:0] & ~irq_ignore) !== (expect_irq & ~irq_ignore) || status[31:8] !== 24'h0)
-      fail($sformatf("IRQ_STATUS %08h, expected %02h (bits %02h not judged)", status, expect_irq, irq_ignore));
+    if ((status[8:0] & ~irq_ignore) !== (expect_irq & ~irq_ignore) || status[31:9] !== 23'h0)
+      fail($sformatf("IRQ_STATUS %08h, expected %03h (bits %03h not judged)", status, expect_irq, irq_ignore));
     repeat (4) @(posedge core_clk);
-    if (irq !== (status[7:0] != 8'h00))
-      fail($sformatf("irq is %b with IRQ_STATUS %02h and every interrupt enabled", irq, status[7:0]));
+    if (irq !== (status[8:0] != 9'h000))
+      fail($sformatf("irq is %b with IRQ_STATUS %03h and every interrupt enabled", irq, status[8:0]));
   endtask
 
   task automatic clear_registers();
@@ -1082,10 +1083,12 @@
     core_rst_n = 1;
     repeat (3) @(posedge core_clk);
     read_reg(INFO, info);
-    if (info[15:8] !== 8'h01 || info[4:0] < 5'd4 || info[4:0] > 5'd16 || info[31:16] !== 16'h0 || info[7:5] !== 3'h0)
+    if (info[15:8] !== INFO_VERSION || info[4:0] < 5'd4 || info[4:0] > 5'd16 || info[31:16] !== 16'h0 || info[7:5] !== 3'h0)
       fail($sformatf("INFO reads %08h", info));
     deskew_ui = (info[4:0] >= 5'd4 && info[4:0] <= 5'd16) ? int'(info[4:0]) : 8;
-    write_reg(IRQ_ENABLE, 32'h000000ff);
+    expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0, "counter_saturated after reset");
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h0, "IRQ_ENABLE after reset");
+    write_reg(IRQ_ENABLE, 32'h000001ff);
     tags_enabled = 1;
   endtask
 
@@ -2040,6 +2043,13 @@
       end
   endtask
 
+  // one event of a pc counter, which sets counter_saturated when it takes the count to 0xFFFF
+  task automatic count_event(input int unsigned pc, input int unsigned which);
+    expect_count[pc][which]++;
+    if (expect_count[pc][which] == 32'h0000ffff)
+      expect_irq |= IRQ_COUNTER_SATURATED;
+  endtask
+
   // The bursts in feed_left go to the PHY of each blocked pc at one per rck cycle, and the task
   // returns once the counters have taken them. Each beat is dropped, and its flags are counted too.
   task automatic feed_flagged();
@@ -2061,17 +2071,17 @@
           flags = flagged_flags[kind][burst_sequence[pc] % burst_variants];
           phy_push(pc, flagged_lanes[kind][burst_sequence[pc] % burst_variants], $realtime);
           feed_left[pc][kind]--;
-          expect_count[pc][CNT_DROPPED]++;
+          count_event(pc, CNT_DROPPED);
           if (flags[FLAG_PARITY]) begin
-            expect_count[pc][CNT_PARITY]++;
+            count_event(pc, CNT_PARITY);
             expect_irq |= IRQ_PARITY;
           end
           if (flags[FLAG_CORRECTED]) begin
-            expect_count[pc][CNT_CORRECTED]++;
+            count_event(pc, CNT_CORRECTED);
             expect_irq |= IRQ_CORRECTED;
           end
           if (flags[FLAG_UNCORRECTABLE]) begin
-            expect_count[pc][CNT_UNCORRECTABLE]++;
+            count_event(pc, CNT_UNCORRECTABLE);
             expect_irq |= IRQ_UNCORRECTABLE;
           end
         end
@@ -2099,6 +2109,43 @@
                    $sformatf("counter %0d of pseudo-channel %0d %s", which, pc, when));
   endtask
 
+  // last tag handshake, as the core cycle of its edge and the lanes it took
+  longint unsigned handshake_cycle;
+  int unsigned handshake_lanes;
+
+  always @(posedge core_clk) begin
+    int unsigned lanes;
+    lanes = 0;
+    for (int port = 0; port < 2; port++)
+      if (core_rst_n && tag_ready[port] === 1'b1)
+        lanes += $countones(tag_valid[port]);
+    #0.02;
+    if (lanes != 0) begin
+      handshake_cycle = core_cycles;
+      handshake_lanes = lanes;
+    end
+  end
+
+  // Position errors in one handshake, counted at the edge at which a register write takes
+  // effect. The write's request rises 0.28 ns after an edge and cfg_ack four edges later, and
+  // errors handshaken at the second of those edges are counted at the fourth.
+  task automatic errors_at_write(input logic [9:0] address, input logic [31:0] value,
+                                 input int unsigned count);
+    @(posedge core_clk);
+    #0.05;
+    fork
+      write_reg(address, value);
+      begin
+        @(posedge core_clk);
+        #0.05;
+        position_errors(count);
+      end
+    join
+    if (handshake_lanes != count || handshake_cycle + 2 != ack_rise_cycle)
+      fail($sformatf("bench: %0d errors handshaken at cycle %0d, expected %0d counted at the write's cycle %0d",
+                     handshake_lanes, handshake_cycle, count, ack_rise_cycle));
+  endtask
+
   // CNT_TAG_ERRORS to saturation and past it. Four tag errors per cycle is the fastest event
   // source of any counter, and 0xFFFF of them take about 16,400 cycles. After a core reset every
   // pc stays blocked, so a tag that names a valid position is counted with no other effect.
@@ -2106,12 +2153,10 @@
   // so positions 6 and 7 of each port stay valid.
   //
   // The sixteen pc counters saturate meanwhile, from bursts that the blocked pcs drop. Each
-  // counter can rise only once per beat, so this takes 65,534 rck cycles, about 66 us. The
-  // bursts raise different flags, so that the counters of a pc stand 1 to 4 below 0xFFFF and
-  // then reach it one by one.
+  // counter can rise only once per beat, so this takes 65,534 rck cycles, about 66 us, in which
+  // the tag counter climbs three times. The bursts raise different flags, so that the counters
+  // of a pc stand 1 to 4 below 0xFFFF and then reach it one by one.
   task automatic counter_saturation();
-    int unsigned step_errors [5] = '{65532, 3, 1, 400, 5};
-    logic [31:0] step_reading [5] = '{32'h0000fffc, 32'h0000ffff, 32'h0000ffff, 32'h0000ffff, 32'h00000005};
     logic [31:0] status;
 
     // a new core reset, asserted clear of a core_clk edge, and eight held positions per port
@@ -2142,19 +2187,61 @@
       fail($sformatf("PC_STATUS %08h after the core reset, expected every pc live and blocked", status));
 
     fork
-      // Up to four below saturation, to it, past it by 1 and by 400, then after a clear. Any
-      // value written clears the counter.
-      for (int step = 0; step < saturation_steps; step++) begin
-        if (step == saturation_steps - 1) begin
-          if (counted(expect_tag_errors) !== 32'h0000ffff)
-            fail($sformatf("bench: %0d tag errors counted, expected saturation", expect_tag_errors));
-          write_reg(CNT_TAG_ERRORS, 32'h0000ffff);
-          expect_tag_errors = 0;
-          expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0, "CNT_TAG_ERRORS cleared at saturation");
-        end
-        position_errors(step_errors[step]);
-        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, step_reading[step],
-                   $sformatf("CNT_TAG_ERRORS after step %0d of the saturation", step));
+      begin
+        // past 0xFFFF by two in one handshake of four errors, with only counter_saturated
+        // enabled. Errors handshaken at edge h are counted at h + 2, so irq rises at h + 3.
+        write_reg(IRQ_ENABLE, IRQ_COUNTER_SATURATED);
+        position_errors(65533);
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000fffd, "CNT_TAG_ERRORS below saturation");
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0, "counter_saturated below saturation");
+        irq_rise_cycle = 0;
+        position_errors(4);
+        expect_irq |= IRQ_COUNTER_SATURATED;
+        if (handshake_lanes != 4)
+          fail($sformatf("bench: the last handshake of the step past 0xFFFF took %0d errors", handshake_lanes));
+        if (irq_rise_cycle != handshake_cycle + 3)
+          fail($sformatf("irq rose at cycle %0d for tag errors handshaken at cycle %0d, expected at cycle %0d",
+                         irq_rise_cycle, handshake_cycle, handshake_cycle + 3));
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000ffff, "CNT_TAG_ERRORS after four errors at 0xFFFD");
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, IRQ_COUNTER_SATURATED,
+                   "counter_saturated after CNT_TAG_ERRORS stepped past 0xFFFF");
+
+        // irq follows the enable bit
+        write_reg(IRQ_ENABLE, 32'h0);
+        repeat (4) @(posedge core_clk);
+        if (irq !== 1'b0)
+          fail("irq high with counter_saturated masked");
+        write_reg(IRQ_ENABLE, IRQ_COUNTER_SATURATED);
+        repeat (4) @(posedge core_clk);
+        if (irq !== 1'b1)
+          fail("irq low with counter_saturated set and enabled");
+
+        // held at 0xFFFF, 401 more errors set nothing after a W1C clear
+        write_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED);
+        expect_irq &= ~IRQ_COUNTER_SATURATED;
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0, "counter_saturated after write 1 to clear");
+        irq_rise_cycle = 0;
+        position_errors(1);
+        position_errors(400);
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000ffff, "CNT_TAG_ERRORS after 401 errors at 0xFFFF");
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0, "counter_saturated after 401 errors at 0xFFFF");
+        if (irq_rise_cycle != 0 || irq !== 1'b0)
+          fail("irq raised by tag errors while CNT_TAG_ERRORS stays at 0xFFFF");
+
+        // a clear in the cycle of four errors at 0xFFFC keeps them and sets nothing
+        write_reg(CNT_TAG_ERRORS, $urandom);
+        expect_tag_errors = 0;
+        position_errors(65532);
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000fffc, "CNT_TAG_ERRORS counted again to 0xFFFC");
+        errors_at_write(CNT_TAG_ERRORS, $urandom, 4);
+        expect_tag_errors = 4;
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h00000004, "CNT_TAG_ERRORS cleared in the cycle of four errors");
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0,
+                   "counter_saturated after a clear in the cycle of four errors at 0xFFFC");
+
+        // back to 0xFFFC for a W1C write at the end
+        position_errors(65528);
+        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000fffc, "CNT_TAG_ERRORS counted a third time to 0xFFFC");
       end
 
       // uncorrectable, parity, corrected and dropped at 0xFFFB to 0xFFFE
@@ -2167,9 +2254,19 @@
                          which, pc, expect_count[pc][which]));
     check_pc_counters("below saturation");
 
-    // one burst at a time takes dropped, corrected, parity and uncorrectable to 0xFFFF in turn
+    // One burst at a time takes dropped, corrected, parity and uncorrectable to 0xFFFF in turn,
+    // in one pc at a time, so that every counter is seen to set counter_saturated alone
     for (int step = 0; step < counters; step++) begin
-      feed_every_pc(1, 0, 0, 0);
+      for (int pc = 0; pc < pseudo_channels; pc++) begin
+        write_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED);
+        expect_irq &= ~IRQ_COUNTER_SATURATED;
+        feed_left[pc][KIND_ALL] = 1;
+        feed_flagged();
+        if (!expect_irq[8])
+          fail($sformatf("bench: burst %0d of pseudo-channel %0d saturates no counter", step + 1, pc));
+        expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, expect_irq,
+                   $sformatf("counter_saturated after burst %0d of pseudo-channel %0d", step + 1, pc));
+      end
       check_pc_counters($sformatf("after burst %0d of the saturation", step + 1));
     end
     for (int pc = 0; pc < pseudo_channels; pc++)
@@ -2177,8 +2274,13 @@
         if (counted(expect_count[pc][which]) !== 32'h0000ffff)
           fail($sformatf("bench: counter %0d of pseudo-channel %0d at %0d, expected saturation",
                          which, pc, expect_count[pc][which]));
+
+    // held at 0xFFFF, 400 more bursts set nothing after a W1C clear
+    write_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED);
+    expect_irq &= ~IRQ_COUNTER_SATURATED;
     feed_every_pc(100, 100, 100, 100);
     check_pc_counters("400 bursts past saturation");
+    expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, 32'h0, "counter_saturated after 400 bursts past saturation");
 
     // cleared at saturation, then counting again from 0
     for (int pc = 0; pc < pseudo_channels; pc++)
@@ -2197,6 +2299,26 @@
     check_pc_counters("counting again after the clear");
     expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after bursts dropped while blocked");
 
+    // a W1C write of counter_saturated in the cycle of three errors at 0xFFFC: the set wins
+    errors_at_write(IRQ_STATUS, IRQ_COUNTER_SATURATED, 3);
+    expect_irq |= IRQ_COUNTER_SATURATED;
+    expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0000ffff, "CNT_TAG_ERRORS after three errors at 0xFFFC");
+    expect_reg(IRQ_STATUS, IRQ_COUNTER_SATURATED, IRQ_COUNTER_SATURATED,
+               "counter_saturated set in the cycle of its W1C write");
+
+    // with only counter_saturated pending, irq follows its enable bit
+    write_reg(IRQ_STATUS, 32'h000000ff);
+    expect_irq &= IRQ_COUNTER_SATURATED;
+    expect_reg(IRQ_STATUS, 32'hffffffff, 32'h00000100, "IRQ_STATUS with only counter_saturated left");
+    write_reg(IRQ_ENABLE, 32'h000000ff);
+    repeat (4) @(posedge core_clk);
+    if (irq !== 1'b0)
+      fail("irq high with only counter_saturated set and masked");
+    write_reg(IRQ_ENABLE, 32'h000001ff);
+    repeat (4) @(posedge core_clk);
+    if (irq !== 1'b1)
+      fail("irq low with counter_saturated set and enabled");
+
     // the held positions return poisoned, and only the counters moved
     #0.2;
     rd_ready[0] = 1;
@@ -2204,6 +2326,13 @@
     drain(1000.0);
     expect_reg(PC_STATUS, 32'hffffffff, 32'h000000ff, "PC_STATUS after the tag errors and dropped bursts");
     check_registers(8'h00, 4'h0, 4'h0);
+
+    // a core reset with counter_saturated set and enabled, which startup reads as 0
+    @(posedge core_clk);
+    #0.43;
+    reset_bench_state();
+    startup();
+    check_registers(8'h00, 4'h0, 4'h0);
   endtask
 
   task automatic run_cfg();
@@ -2214,11 +2343,13 @@
 
     startup();
     expect_reg(IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS after reset");
-    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'hff, "IRQ_ENABLE written");
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h1ff, "IRQ_ENABLE written");
     write_reg(IRQ_ENABLE, 32'hffffffff);
-    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'hff, "IRQ_ENABLE holds eight bits");
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h1ff, "IRQ_ENABLE holds nine bits");
     write_reg(IRQ_ENABLE, 32'h000000a5);
-    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'ha5, "IRQ_ENABLE");
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h0a5, "IRQ_ENABLE");
+    write_reg(IRQ_ENABLE, 32'h000001a5);
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h1a5, "IRQ_ENABLE with counter_saturated enabled");
     expect_reg(PC_STATUS, 32'hffffffff, 32'h000000ff, "PC_STATUS before resume");
     expect_reg(PC_RESUME, 32'hffffffff, 32'h0, "PC_RESUME reads 0");
     expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after reset, which sets no event");
@@ -2249,10 +2380,10 @@
       write_reg(10'(unknown[i]), 32'hffffffff);
       expect_reg(10'(unknown[i]), 32'hffffffff, 32'h0, "unused address");
     end
-    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'ha5, "IRQ_ENABLE after writes elsewhere");
-    expect_reg(INFO, 32'hffffffff, {16'h0, 8'h01, 3'h0, 5'(deskew_ui)}, "INFO");
+    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h1a5, "IRQ_ENABLE after writes elsewhere");
+    expect_reg(INFO, 32'hffffffff, {16'h0, INFO_VERSION, 3'h0, 5'(deskew_ui)}, "INFO");
     write_reg(INFO, 32'h0);
-    expect_reg(INFO, 32'hffffffff, {16'h0, 8'h01, 3'h0, 5'(deskew_ui)}, "INFO after a write");
+    expect_reg(INFO, 32'hffffffff, {16'h0, INFO_VERSION, 3'h0, 5'(deskew_ui)}, "INFO after a write");
 
     resume(4'hf);
     expect_reg(PC_STATUS, 32'hffffffff, 32'h000000f0, "PC_STATUS after resume");
@@ -2308,7 +2439,7 @@
     drain(1000.0);
     check_registers(8'h00, 4'h0, 4'h0);
     event_collisions(0);
-    write_reg(IRQ_ENABLE, 32'h000000ff);
+    write_reg(IRQ_ENABLE, 32'h000001ff);
     check_registers(8'h00, 4'h0, 4'h0);
     counter_saturation();
   endtask
