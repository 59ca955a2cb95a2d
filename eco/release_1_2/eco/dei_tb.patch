--- a/tb/dei_tb.sv
+++ b/tb/dei_tb.sv
@@ -368,6 +368,16 @@
     endcase
   endfunction
 
+  function automatic void lane_short_fields(input int n, input int count, input int lines, input int line_words);
+    case (n)
+      0: u_lane0.make_short_fields(count, lines, line_words, width, height);
+      1: u_lane1.make_short_fields(count, lines, line_words, width, height);
+      2: u_lane2.make_short_fields(count, lines, line_words, width, height);
+      default: u_lane3.make_short_fields(count, lines, line_words, width, height);
+    endcase
+    lane_words[n] = count * lines * line_words;
+  endfunction
+
   function automatic void lane_pause(input int n, input int count);
     case (n)
       0: u_lane0.pause(count);
@@ -408,6 +418,13 @@
   int          trs_clears [0:3];
   int          axi_errors_expected [0:3];
   int          axi_errors_seen [0:3];
+  int          park_field [0:3];       // field whose report leaves bit c set and stops the service, or -1
+  bit   [3:0]  parked = 0;
+  bit   [3:0]  aborted_left = 0;       // aborted bits that a release 1.1 driver leaves set
+  bit          legacy_driver = 0;      // enables and clears IRQ_STATUS bits 11:0 alone
+  logic [15:0] irq_enable_value = 0;   // what the testbench last wrote to IRQ_ENABLE
+  int          lane_holds = 0;         // lane resets that keep the service off the bus
+  bit   [3:0]  lanes_reset = 0;        // lanes reset alone in this episode
   int          frames_checked;
   int          stores_checked;
   int          block_cycles_max;
@@ -417,6 +434,12 @@
   bit          measure_slots = 0;
   int          spurious_run = 0;
 
+  // A core reset clears IRQ_STATUS and IRQ_ENABLE in all 16 bits.
+  always @(negedge core_rst_n) begin
+    irq_enable_value = 0;
+    aborted_left = 0;
+  end
+
   // WATCHDOG
   longint      core_cycle = 0;
   longint      deadline = 2_000_000;
@@ -1018,6 +1041,33 @@
       if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
     endtask
 
+    task write_irq_enable(input logic [15:0] value);
+      apb_write(REG_IRQ_ENABLE, {16'd0, value});
+      irq_enable_value = value;
+    endtask
+
+    // apb_irq follows IRQ_STATUS and IRQ_ENABLE two to three APB cycles after the core
+    // register, which an access has already changed when it ends.
+    task expect_irq(input bit level, input string when);
+      int cycles;
+      cycles = 0;
+      while (apb_irq !== level && cycles < 4) begin
+        @(posedge apb_clk);
+        cycles++;
+      end
+      if (apb_irq !== level) fail($sformatf("apb_irq %b four APB cycles after %s", apb_irq, when));
+    endtask
+
+    task expect_irq_low(input int cycles, input string when);
+      repeat (cycles) begin
+        @(posedge apb_clk);
+        if (apb_irq !== 1'b0) begin
+          fail($sformatf("apb_irq %b %s", apb_irq, when));
+          return;
+        end
+      end
+    endtask
+
     function logic [11:0] channel_register(input int c, input logic [11:0] offset);
       return 12'h100 + 12'(c) * 12'h40 + offset;
     endfunction
@@ -1034,6 +1084,17 @@
       else if (!slverr && data !== ID_VALUE) fail($sformatf("first read of ID after %s release gave %h", which, data));
     endtask
 
+    task status_after_reset(input string which, input logic [15:0] expected);
+      logic [31:0] data;
+      bit slverr, lost;
+      int waits;
+      apb_transfer(0, REG_IRQ_STATUS, 0, 0, data, slverr, waits, lost);
+      if (lost) fail($sformatf("first access after %s release lost", which));
+      else if (slverr && data !== 0) fail($sformatf("refused read after %s release returned %h", which, data));
+      else if (!slverr && data !== {16'd0, expected})
+        fail($sformatf("IRQ_STATUS %h in the first access after %s release, expected %h", data, which, expected));
+    endtask
+
     // Polls ID until the core answers.
     task wait_core_ready();
       logic [31:0] data;
@@ -1081,7 +1142,16 @@
       apb_write(REG_PENALTY_B, 32'h5A5A_A5A5);
       expect_register(REG_PENALTY_B, 32'h0A5A_05A5, "PENALTY_B");
       apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-      expect_register(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
+      expect_register(REG_IRQ_ENABLE, 32'h0000_FFFF, "IRQ_ENABLE");
+      apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
+      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010);
+      expect_register(REG_IRQ_ENABLE, 32'h0000_FF00, "IRQ_ENABLE after a strobed write");
+      apb_write(REG_IRQ_ENABLE, 32'h0000_A5A5, 4'b1101);
+      expect_register(REG_IRQ_ENABLE, 32'h0000_FFA5, "IRQ_ENABLE after a strobed write");
+      apb_write(REG_IRQ_ENABLE, 32'hFFFF_3C3C, 4'b0010);
+      expect_register(REG_IRQ_ENABLE, 32'h0000_3CA5, "IRQ_ENABLE after a strobed write");
+      apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      expect_register(REG_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after a write of ones");
       apb_write(REG_PENALTY_A, 32'h0000_0000);
       apb_write(REG_PENALTY_A, 32'hFFFF_FFFF, 4'b0010);
       expect_register(REG_PENALTY_A, 32'h0000_0F00, "PENALTY_A after a strobed write");
@@ -1111,18 +1181,31 @@
       apb_write(REG_GEOMETRY, GEOMETRY_RESET);
       apb_write(REG_PENALTY_A, PENALTY_A_RESET);
       apb_write(REG_PENALTY_B, PENALTY_B_RESET);
-      apb_write(REG_IRQ_ENABLE, 0);
+      write_irq_enable(0);
     endtask
 
     // INTERRUPT HANDLING
-    task field_done(input int c, input real moment);
+    // aborted_bit is IRQ_STATUS bit 12 + c as read with bit c.
+    task field_done(input int c, input real moment, input bit aborted_bit);
       logic [31:0] stat [0:4];
       logic [31:0] want [0:4];
       int k, source;
-      bit aborted, processed, exact;
+      bit aborted, processed, exact, aborted_expected;
       for (int i = 0; i < 5; i++) apb_read(channel_register(c, CH_STAT_FIELD + 12'(4 * i)), stat[i]);
       k = stat[0][15:0];
       if (stat[0][31] !== 1'b1) fail($sformatf("channel %0d STAT_FIELD %h not valid at its interrupt", c, stat[0]));
+
+      // FIELD ABORTED BIT
+      // The report sets bit 12 + c with bit c exactly when STAT_FIELD bit 17 is set. A
+      // release 1.1 driver leaves the bit set, and later reports must keep it.
+      aborted_expected = stat[0][17] === 1'b1 || (legacy_driver && aborted_left[c]);
+      if (aborted_bit !== aborted_expected)
+        fail($sformatf("channel %0d IRQ_STATUS bit %0d is %b at the report of STAT_FIELD %h (bits [15:12] left set %b)",
+                       c, 12 + c, aborted_bit, stat[0], aborted_left));
+      if (stat[0][17] === 1'b1)
+        $display("channel %0d field %0d reported aborted, IRQ_STATUS bits %0d and %0d set", c, k, c, 12 + c);
+      if (legacy_driver && stat[0][17] === 1'b1) aborted_left[c] = 1;
+      if (k == park_field[c]) parked[c] = 1;
       if (next_field[c] > last_field[c]) begin
         fail($sformatf("channel %0d reported field %0d (STAT_FIELD %h) after it was disabled in field %0d", c, k,
                        stat[0], last_field[c]));
@@ -1240,19 +1323,26 @@
 
     task service_interrupts();
       logic [31:0] status;
+      logic [3:0] aborted_clear;
       bit slverr, lost;
       int waits;
       real moment;
       apb_transfer(0, REG_IRQ_STATUS, 0, 0, status, slverr, waits, lost);
       moment = $realtime;
       if (lost || slverr || !service_on) return;
-      if (status[31:12] !== 0) fail($sformatf("IRQ_STATUS reserved bits set: %h", status));
-      if (status[11:0] == 0) begin
+      if (status[31:16] !== 0) fail($sformatf("IRQ_STATUS reserved bits set: %h", status));
+      if ((status[15:0] & irq_enable_value) == 0) begin
         spurious_run++;
-        if (spurious_run == 3) fail("apb_irq stays high with IRQ_STATUS clear");
+        if (spurious_run == 3) fail($sformatf("apb_irq stays high with IRQ_STATUS %h and IRQ_ENABLE %h", status,
+                                              irq_enable_value));
         return;
       end
       spurious_run = 0;
+      if (legacy_driver && (status[15:12] & ~status[3:0]) != (aborted_left & ~status[3:0]))
+        fail($sformatf("IRQ_STATUS %h, while the aborted fields left bits [15:12] at %b", status, aborted_left));
+      for (int c = 0; c < 4; c++)
+        if (!legacy_driver && status[12 + c] && !status[c])
+          fail($sformatf("IRQ_STATUS %h: bit %0d without bit %0d", status, 12 + c, c));
 
       // Error bits are cleared before their status is read, so that an error raised in
       // between interrupts again. A field bit is cleared only after the statistics are read,
@@ -1261,7 +1351,7 @@
       for (int c = 0; c < 4; c++) begin
         if (status[c]) begin
           if (!enable_mask[c]) fail($sformatf("field interrupt from disabled channel %0d", c));
-          else field_done(c, moment);
+          else field_done(c, moment, status[12 + c]);
         end
         if (status[4 + c]) begin
           if (!enable_mask[c]) fail($sformatf("lane error interrupt from disabled channel %0d", c));
@@ -1272,7 +1362,11 @@
           if (axi_errors_expected[c] == 0) fail($sformatf("AXI error interrupt from channel %0d", c));
         end
       end
-      if (status[3:0] != 0) apb_write(REG_IRQ_STATUS, {28'd0, status[3:0]});
+      // Bit 12 + c goes with bit c, but for the release 1.1 driver. A parked channel keeps
+      // bit c set, so that its next field waits behind it.
+      aborted_clear = legacy_driver ? 4'd0 : status[15:12] & status[3:0];
+      if (status[3:0] != 0) apb_write(REG_IRQ_STATUS, {16'd0, aborted_clear, 8'd0, status[3:0] & ~parked});
+      if (parked != 0) service_on = 0;
     endtask
 
     // EPISODES
@@ -1299,8 +1393,9 @@
         apb_write(channel_register(c, CH_VECTOR_BASE), vector_base[c]);
         apb_write(channel_register(c, CH_LANE_STATUS), 32'hF);
       end
-      apb_write(REG_IRQ_STATUS, 32'hFFF);
-      apb_write(REG_IRQ_ENABLE, 32'hFFF);
+      apb_write(REG_IRQ_STATUS, 32'hFFFF);
+      aborted_left = 0;
+      write_irq_enable(legacy_driver ? 16'h0FFF : 16'hFFFF);
       apb_write(REG_PERF_CLEAR, 0);
       expect_register(REG_GEOMETRY, {9'd0, height[6:0], 9'd0, width[6:0]}, "GEOMETRY");
       expect_register(REG_PENALTY_A, params[2] & 32'h0FFF_0FFF, "PENALTY_A");
@@ -1340,6 +1435,7 @@
         trs_clears[c] = 0;
         axi_errors_expected[c] = 0;
         axi_errors_seen[c] = 0;
+        park_field[c] = -1;
         if (enable_mask[c]) begin
           trs_expected[c] = lane_scan(c, 1);
           if (lane_scan(c, 1) > 0) lane_bits_required[c][0] = 1;
@@ -1354,6 +1450,8 @@
           last_field[c] = -1;
           fields_expected[c] = 0;
         end
+      parked = 0;
+      lanes_reset = 0;
       program_registers();
       episode_time = $realtime;
       for (int c = 0; c < 4; c++) enable_moment[c] = episode_time;
@@ -1409,7 +1507,9 @@
     // RESETS
     // Asserts core_rst_n between clock edges for length ns, with an access in progress at the
     // start, one during the reset and one in the first APB cycle after it.
-    task core_reset(input real length, input bit probe);
+    // With irq_probe, the access in the first APB cycle after the reset reads IRQ_STATUS,
+    // which the reset must have cleared.
+    task core_reset(input real length, input bit probe, input bit irq_probe = 0);
       logic [31:0] data;
       bit slverr, lost;
       int waits;
@@ -1428,7 +1528,8 @@
         #(length);
       end
       core_rst_n = 1;
-      if (probe) access_after_reset("core_rst_n");
+      if (irq_probe) status_after_reset("core_rst_n", 0);
+      else if (probe) access_after_reset("core_rst_n");
       wait_core_ready();
     endtask
 
@@ -1443,7 +1544,9 @@
           repeat (2 + $urandom_range(3, 0)) @(posedge apb_clk);
           #(1 + $urandom_range(17, 0));
           apb_rst_n = 0;
-          #(length);
+          #1;
+          if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b in APB reset", apb_irq));
+          #(length - 1);
           apb_rst_n = 1;
         end
       join
@@ -1454,9 +1557,18 @@
     endtask
 
     // Lane reset at a given line of a field, released a few words before that line's SAV.
+    // The service keeps off the bus from the line before, so that an IRQ_STATUS read can
+    // follow in the first APB cycle after the release. The lane's own aborted bit may not
+    // be set yet, but no other channel's may appear.
     task lane_reset_before_line(input int n, input int field, input int line);
       int target;
+      logic [31:0] status;
+      bit slverr, lost;
+      int waits;
       target = lane_line_start(n, field, line) - 20;
+      while (lane_position(n) < lane_line_start(n, field, line - 1)) @(posedge lane_clk[n]);
+      lane_holds++;
+      while (apb_lock || service_busy) @(posedge apb_clk);
       while (lane_position(n) < target) @(posedge lane_clk[n]);
       #1;
       lane_rst_n[n] = 0;
@@ -1465,9 +1577,16 @@
       taint_from[n] = field;
       good_lines[n] = line - 1;
       quiet_line[n] = line;
+      lanes_reset[n] = 1;
       wait_lane_cycles(n, 15);
       #1;
       lane_rst_n[n] = 1;
+      apb_transfer(0, REG_IRQ_STATUS, 0, 0, status, slverr, waits, lost);
+      lane_holds--;
+      if (lost || slverr) fail($sformatf("IRQ_STATUS read after lane %0d reset: lost %b PSLVERR %b", n, lost, slverr));
+      else if ((status[15:12] & ~(aborted_left | lanes_reset)) != 0)
+        fail($sformatf("IRQ_STATUS %h after lane %0d reset, only bits [15:12] %b may be set", status, n,
+                       aborted_left | lanes_reset));
     endtask
 
     // Lane reset of the minimum length at a random moment inside a field.
@@ -1564,7 +1683,9 @@
     // With catch_up, reads go on as soon as field k + 2 starts, and field k must finish in
     // full, because the little work that is left ends long before field k + 2 reaches the
     // lines that its last row reads.
-    task fall_behind(input int k, input int trap_row, input string trap, input bit catch_up = 0);
+    // With masked, field done is masked while field k is lost (masked_report).
+    task fall_behind(input int k, input int trap_row, input string trap, input bit catch_up = 0,
+                     input bit masked = 0);
       int t, release_line;
       int finished [0:3];
       logic [31:0] plane;
@@ -1617,8 +1738,15 @@
         fail($sformatf("channel %0d finished field %0d while its reads were held", t, k));
       for (int c = 0; c < 4; c++) if (enable_mask[c] && abort_field[c] == k) wait_lane_line(c, k + 2, release_line);
       $display("reads held from core cycle %0d to line %0d of field %0d", u_memory.ar_trap_cycle, release_line, k + 2);
+      if (masked) begin
+        hold_service();
+        if (fields_done[t] != k) fail($sformatf("channel %0d has reported %0d fields before field %0d is lost", t,
+                                                fields_done[t], k));
+        write_irq_enable(16'hF000);
+      end
       u_memory.ar_hold_left = 0;
       u_memory.ar_trapped = 0;
+      if (masked) masked_report(t, k);
 
       wait_fields(k + 2);
       for (int c = 0; c < 4; c++)
@@ -1630,6 +1758,117 @@
       finish_episode();
     endtask
 
+    // FIELD DONE MASKED
+    // Only bits [15:12] are enabled when field k of channel c is lost. Its report raises
+    // apb_irq, and field k + 1, which is only stored and finishes right after it, must wait
+    // behind bit 12 + c, so that STAT_FIELD still shows field k well after the interrupt.
+    // The W1C of bit 12 + c lets field k + 1 out at once, and apb_irq falls although bit c
+    // stays set.
+    task masked_report(input int c, input int k);
+      logic [31:0] status, stat;
+      int cycles;
+      cycles = 0;
+      while (apb_irq !== 1'b1 && cycles < 20_000) begin
+        @(posedge apb_clk);
+        cycles++;
+      end
+      if (apb_irq !== 1'b1) begin
+        fail($sformatf("no interrupt for lost field %0d of channel %0d with bits [15:12] enabled", k, c));
+        write_irq_enable(16'hFFFF);
+        service_on = 1;
+        return;
+      end
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[15:0] !== (16'h1001 << c))
+        fail($sformatf("IRQ_STATUS %h at the interrupt for lost field %0d, expected %h", status, k, 16'h1001 << c));
+      field_done(c, $realtime, status[12 + c]);
+      repeat (1000) @(posedge core_clk);
+      apb_read(channel_register(c, CH_STAT_FIELD), stat);
+      if (stat[15:0] !== 16'(k) || stat[17] !== 1'b1)
+        fail($sformatf("channel %0d STAT_FIELD %h 1000 cycles after the interrupt, expected lost field %0d", c, stat, k));
+      expect_register(REG_IRQ_STATUS, {16'd0, 16'h1001 << c}, "IRQ_STATUS while field done is masked");
+      apb_write(REG_IRQ_STATUS, 32'd1 << (12 + c));
+      apb_read(channel_register(c, CH_STAT_FIELD), stat);
+      if (stat[15:0] !== 16'(k + 1) || stat[17] !== 1'b0)
+        fail($sformatf("channel %0d STAT_FIELD %h after the W1C of bit %0d, expected field %0d let out", c, stat, 12 + c,
+                       k + 1));
+      expect_irq(0, $sformatf("a W1C of bit %0d with field done masked", 12 + c));
+      expect_irq_low(8, "with only field done pending and masked");
+      $display("channel %0d field %0d waited behind bit %0d until its W1C", c, k + 1, 12 + c);
+      write_irq_enable(16'hFFFF);
+      service_on = 1;
+    endtask
+
+    // W1C MEETING A REPORT
+    // Every lane sends fields of one active line, each aborted, with IRQ_ENABLE clear, so
+    // that each field is reported as soon as it finishes. After each field end the W1C of
+    // bits c and 12 + c of every channel starts a little later than after the one before.
+    // A report sets both bits and the write clears both, so the two must agree after every
+    // attempt; a W1C that meets a report leaves them set. Each channel must see the write
+    // land both before and after its report, and STAT_FIELD must show every field.
+    // The write lands on an APB clock edge, so the line length is chosen to leave the field
+    // period short of a whole number of APB cycles by less than a core cycle. Each attempt
+    // then moves the write by that much against the reports, and no landing cycle is
+    // skipped.
+    task aborted_sweep(input int attempts);
+      logic [31:0] status, stat, expected;
+      int lines, line_words, field_end;
+      real period, step, start;
+      bit [3:0] seen_set, seen_clear;
+      int early [0:3];
+      start = 130.0;
+      lines = 4;
+      for (line_words = 16 * width + 24; line_words < 16 * width + 124; line_words++) begin
+        period = lines * line_words * lane_period_ps / 1000.0;
+        step = 20.0 - (period - 20.0 * $floor(period / 20.0));
+        if (step > 5.0 && step < 6.4) break;
+      end
+      if (!(step > 5.0 && step < 6.4)) begin
+        fail("no line length gives a sweep step below a core cycle");
+        return;
+      end
+      $display("short fields of %0d lines of %0d words, W1C from %0.1f ns after each field end in steps of %0.3f ns",
+               lines, line_words, start, step);
+      disable_channels();
+      enable_mask = 4'hF;
+      for (int n = 0; n < 4; n++) lane_short_fields(n, attempts + 2, lines, line_words);
+      u_memory.quiet_settings();
+      start_episode();
+      hold_service();
+      write_irq_enable(0);
+      seen_set = 0;
+      seen_clear = 0;
+      for (int c = 0; c < 4; c++) early[c] = 0;
+      for (int j = 0; j < attempts; j++) begin
+        field_end = (j + 1) * lines * line_words;
+        while (lane_position(0) < field_end) @(posedge lane_clk[0]);
+        #(start + j * step);
+        apb_write(REG_IRQ_STATUS, 32'h0000_F00F);
+        while (lane_position(0) < field_end + lines * line_words / 2) @(posedge lane_clk[0]);
+        apb_read(REG_IRQ_STATUS, status);
+        for (int c = 0; c < 4; c++) begin
+          if (status[c] !== status[12 + c])
+            fail($sformatf("IRQ_STATUS %h after a W1C of bits %0d and %0d near the report of channel %0d field %0d",
+                           status, c, 12 + c, c, j));
+          if (status[c]) early[c]++;
+          seen_set[c] |= status[c];
+          seen_clear[c] |= !status[c];
+          expected = 32'h8002_0000 | (j % 2) << 16 | j;
+          apb_read(channel_register(c, CH_STAT_FIELD), stat);
+          if (stat !== expected)
+            fail($sformatf("channel %0d STAT_FIELD %h after short field %0d, expected %h", c, stat, j, expected));
+        end
+        if ((status & 32'hF00F) != 0) apb_write(REG_IRQ_STATUS, status & 32'hF00F);
+      end
+      for (int c = 0; c < 4; c++) begin
+        $display("channel %0d: W1C at or before the report in %0d of %0d short fields", c, early[c], attempts);
+        if (!seen_set[c]) fail($sformatf("the W1C never landed at or before the report of channel %0d", c));
+        if (!seen_clear[c]) fail($sformatf("the W1C never landed after the report of channel %0d", c));
+      end
+      disable_channels();
+      service_on = 1;
+    endtask
+
     task test_workload();
       logic [31:0] cycles, busy, bypass, parked;
       longint reads_before, reads_start, cycles_start, read_cycles;
@@ -1801,6 +2040,7 @@
       end
       lines = lane_field_lines(first_lane(), cut);
       if (lines > 8 * height) lines = 8 * height;
+      legacy_driver = 1;
       start_episode();
 
       // APB reset alone
@@ -1821,11 +2061,62 @@
       // ends the episode, so they are checked before it.
       wait_lane_line(first_lane(), fields - 1, lines / 2);
       for (int c = 0; c < 4; c++) if (enable_mask[c]) stores.run_deferred(c, 1 << 30);
-      core_reset(1000.0, 1);
+      aborted_bits_at_rest(4'b1100);
+      core_reset(1000.0, 1, 1);
       check_defaults(!case_flags[0]);
       start_episode();
       wait_fields(fields);
       finish_episode();
+      legacy_driver = 0;
+    endtask
+
+    // ABORTED BITS AT REST
+    // Runs with the release 1.1 driver between two reports, while bits [15:12] hold the
+    // aborted fields in aborted_left. Each bit raises apb_irq only while it is enabled. An
+    // APB reset keeps the bits and the enables, holds apb_irq low, and lets it rise again
+    // after the release. A W1C takes each bit down, but for the channels in keep.
+    task aborted_bits_at_rest(input bit [3:0] keep);
+      hold_service();
+      if (aborted_left == 0) fail("no IRQ_STATUS bit [15:12] is set to test");
+      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS with the aborted fields left set");
+
+      // ENABLE MASK
+      for (int c = 0; c < 4; c++) begin
+        write_irq_enable(16'd1 << (12 + c));
+        expect_irq(aborted_left[c], $sformatf("IRQ_ENABLE %h", irq_enable_value));
+        write_irq_enable(16'd1 << c);
+        expect_irq(0, $sformatf("IRQ_ENABLE %h", irq_enable_value));
+      end
+
+      // APB RESET
+      write_irq_enable(16'hF000);
+      expect_irq(1, "IRQ_ENABLE f000");
+      repeat (2 + $urandom_range(3, 0)) @(posedge apb_clk);
+      #(1 + $urandom_range(17, 0));
+      apb_rst_n = 0;
+      repeat (10) begin
+        #20;
+        if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b in APB reset with IRQ_STATUS bits pending", apb_irq));
+      end
+      apb_rst_n = 1;
+      status_after_reset("apb_rst_n", {aborted_left, 12'd0});
+      wait_core_ready();
+      expect_irq(1, "an APB reset with IRQ_STATUS bits pending and enabled");
+      expect_register(REG_IRQ_ENABLE, 32'h0000_F000, "IRQ_ENABLE after an APB reset");
+      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS after an APB reset");
+
+      // W1C
+      for (int c = 0; c < 4; c++)
+        if (aborted_left[c] && !keep[c]) begin
+          write_irq_enable(16'd1 << (12 + c));
+          expect_irq(1, $sformatf("IRQ_ENABLE %h", irq_enable_value));
+          apb_write(REG_IRQ_STATUS, 32'd1 << (12 + c));
+          aborted_left[c] = 0;
+          expect_irq(0, $sformatf("a W1C of IRQ_STATUS bit %0d", 12 + c));
+        end
+      write_irq_enable(legacy_driver ? 16'h0FFF : 16'hFFFF);
+      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS after the W1C");
+      service_on = 1;
     endtask
 
     // An APB transfer with a reset asserted in a given APB cycle of it.
@@ -1978,7 +2269,7 @@
       // inside the Y/C trap where it is split at a 4 KB boundary.
       if ($value$plusargs("behind=%s", other_case)) begin
         switch_case(other_case);
-        fall_behind(2, height / 2, "luma");
+        fall_behind(2, height / 2, "luma", 0, 1);
         disable_channels();
         fall_behind(2, height - 1, "yc", 1);
       end
@@ -1999,6 +2290,7 @@
       start_episode();
 
       wait_lane_cycles(n, 2);
+      park_field[n] = field;
       short_field[n] = fields - 1;
       short_lines[n] = lines / 2;
       void'($value$plusargs("short=%d", short_lines[n]));
@@ -2017,10 +2309,40 @@
       wait_lane_cycles(n, 5001);
       quiet_time[n] = $realtime;
       $display("lane %0d stopped for 5000 words before line %0d of field %0d", n, line, field);
+
+      // HELD REPORT
+      // The service leaves bit n set after the stopped field, so the short field must wait
+      // until the lane has ended with its aborted bit clear.
+      while (!parked[n]) @(posedge apb_clk);
+      while (!lanes_finished()) @(posedge apb_clk);
+      repeat (3000) @(posedge core_clk);
+      held_report(n, field);
       wait_fields(fields);
       finish_episode();
     endtask
 
+    // Field k + 1 of channel c, aborted, waits behind bit c of field k. Its report sets bit
+    // 12 + c only when the W1C of bit c lets it out.
+    task held_report(input int c, input int k);
+      logic [31:0] status, stat;
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[c] !== 1'b1 || status[12 + c] !== 1'b0)
+        fail($sformatf("IRQ_STATUS %h while channel %0d field %0d waits, expected bit %0d set and bit %0d clear", status,
+                       c, k + 1, c, 12 + c));
+      apb_read(channel_register(c, CH_STAT_FIELD), stat);
+      if (stat[15:0] !== 16'(k) || stat[17] !== 1'b1)
+        fail($sformatf("channel %0d STAT_FIELD %h while field %0d waits, expected aborted field %0d", c, stat, k + 1, k));
+      apb_write(REG_IRQ_STATUS, 32'd1 << c);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[c] !== 1'b1 || status[12 + c] !== 1'b1)
+        fail($sformatf("IRQ_STATUS %h after the W1C of bit %0d, expected the waiting field's report to set bits %0d and %0d",
+                       status, c, c, 12 + c));
+      $display("channel %0d field %0d waited behind bit %0d with bit %0d clear, then set both", c, k + 1, c, 12 + c);
+      parked[c] = 0;
+      park_field[c] = -1;
+      service_on = 1;
+    endtask
+
     task test_axi_errors();
       int c;
       start_episode();
@@ -2186,7 +2508,7 @@
   initial begin
     forever begin
       @(posedge apb_clk);
-      if (service_on && apb_rst_n === 1'b1 && apb_irq === 1'b1) begin
+      if (service_on && lane_holds == 0 && apb_rst_n === 1'b1 && apb_irq === 1'b1) begin
         service_busy = 1;
         sequences.service_interrupts();
         service_busy = 0;
@@ -2278,7 +2600,11 @@
       "penalties":      sequences.test_axi_errors();
       "lane_errors":    sequences.test_lane_errors();
       "psf_mixed":      sequences.test_disable();
-      "full_height", "residues", "edges": sequences.test_plain();
+      "full_height", "residues":     sequences.test_plain();
+      "edges": begin
+        sequences.test_plain();
+        sequences.aborted_sweep(54);
+      end
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d frames and %0d field stores compared", frames_checked, stores_checked);
--- a/tb/dei_tb_lane.sv
+++ b/tb/dei_tb_lane.sv
@@ -146,6 +146,39 @@
     end
   endfunction
 
+  // SHORT FIELDS
+  // Replaces the file with count fields of one active line each, after lines - 1 blanking
+  // lines with V = 1, so that every field ends with fewer lines than it needs. Field j ends
+  // at word (j + 1) * lines * line_words, with the first TRS of the next field.
+  function automatic void make_short_fields(input int count, input int lines, input int line_words, input int width,
+                                            input int height);
+    int i, length;
+    bit f, v;
+    i = 0;
+    for (int j = 0; j < count && i + lines * line_words < DEPTH; j++) begin
+      f = j % 2;
+      for (int l = 0; l < lines; l++) begin
+        v = l < lines - 1;
+
+        // EAV and blanking, then SAV and the active pixels
+        for (int h = 1; h >= 0; h--) begin
+          words[i] = {1'b0, 10'h3FF, 10'h3FF};
+          words[i + 1] = 21'd0;
+          words[i + 2] = 21'd0;
+          words[i + 3] = {1'b0, xyz(f, v, h), xyz(f, v, h)};
+          i += 4;
+          length = h ? line_words - 16 * width - 8 : 16 * width;
+          for (int x = 0; x < length; x++) begin
+            words[i] = (v || h) ? {1'b0, BLANK} : {1'b0, 10'h200, 10'(64 + 8 * x)};
+            i++;
+          end
+        end
+      end
+    end
+    word_count = i;
+    scan(width, height);
+  endfunction
+
   // Word index of active line l of field j, or -1.
   function automatic int line_index(input int field, input int line);
     if (field < 0 || field >= field_count || field >= MAX_FIELDS) return -1;
