--- a/tb/rake_tb.sv
+++ b/tb/rake_tb.sv
@@ -2464,6 +2464,117 @@
   endtask
 
   // -------------------------------------------------------------------
+  // finger_reads: US_CMD reads of one finger after another and of the same
+  // finger twice, then reads that meet the slot's own port cycles
+
+  // Wait states of a US_CMD read with the finger's user-state port free,
+  // and with the prefetch holding it for up to six cycles
+  localparam int READ_WAITS_LEAST = 9;
+  localparam int READ_WAITS_MOST = 10;
+  localparam int READ_WAITS_HELD = 12;
+
+  // The prefetch holds the port from cycle 281 to 286 of finger i's slot,
+  // which starts 1 + i cycles into the time base's. A read issued this many
+  // cycles into the slot reaches the finger just before that.
+  localparam int PREFETCH_SWEEP_FROM = 262;
+
+  int read_waits_least [3] = '{APB_TIMEOUT, APB_TIMEOUT, APB_TIMEOUT};
+  int read_waits_most [3] = '{0, 0, 0};
+  int read_count [3] = '{0, 0, 0};
+
+  // One US_CMD read. Kind 0 follows no read, 1 a read of another finger and
+  // 2 a read of the same one.
+  task automatic command_read(input int finger, input int address, input int kind);
+    write_reg(US_CMD_ADDR, command(finger, address, 1'b0, 4'h0, 1'b1));
+    read_count[kind]++;
+    if (apb_waits < read_waits_least[kind])
+      read_waits_least[kind] = apb_waits;
+    if (apb_waits > read_waits_most[kind])
+      read_waits_most[kind] = apb_waits;
+    if (apb_waits < READ_WAITS_LEAST || apb_waits > READ_WAITS_MOST)
+      error($sformatf("US_CMD read of finger %0d took %0d wait states with the port free, expected %0d to %0d",
+                      finger, apb_waits, READ_WAITS_LEAST, READ_WAITS_MOST));
+  endtask
+
+  task automatic expect_stage(input int finger, input int address, input string what);
+    logic [31:0] low;
+    logic [31:0] high;
+    read_reg(STAGE_LO_ADDR, low);
+    read_reg(STAGE_HI_ADDR, high);
+    if ({high, low} !== shadow[finger][address])
+      error($sformatf("%s: finger %0d address %03h read %016h, expected %016h",
+                      what, finger, address, {high, low}, shadow[finger][address]));
+  endtask
+
+  task automatic run_finger_reads();
+    string       kind_name [3] = '{"after no read", "after another finger", "after the same finger"};
+    int          addresses [4];
+    int          first;
+    int          second;
+    int          first_address;
+    int          second_address;
+    int          finger;
+    int          slot;
+    int          sweep;
+    int          held;
+
+    watchdog_cycles = 20000;
+    initial_reset();
+
+    // different words in every finger, at user state and at MU
+    addresses = '{4 * 7, 4 * 7 + 1, 4 * 50 + 3, MU_ADDR};
+    for (finger = 0; finger < 4; finger++) begin
+      for (int index = 0; index < 3; index++)
+        finger_write(finger, 1'b0, addresses[index], 4'hF, random64());
+      finger_write(finger, 1'b0, MU_ADDR, 4'h0, 64'(3 * finger + 4));
+    end
+
+    // Every ordered pair of fingers, twice: with the staging reads between
+    // the two reads, and with none. Two pairs run early in each slot, so
+    // the port is free for their reads, and a third read meets the slot's
+    // prefetch one cycle later than in the slot before.
+    held = 0;
+    for (int step = 0; step < 32; step++) begin
+      first = step % 16 / 4;
+      second = step % 4;
+      first_address = addresses[$urandom_range(0, 3)];
+      second_address = addresses[$urandom_range(0, 3)];
+      if (step % 2 == 0) begin
+        slot = tcyc / SLOT_CYCLES + 1;
+        wait_cycle(slot * SLOT_CYCLES + 8 + $urandom_range(0, 30));
+      end
+      command_read(first, first_address, 0);
+      if (step < 16)
+        expect_stage(first, first_address, "first read of a pair");
+      command_read(second, second_address, first == second ? 2 : 1);
+      expect_stage(second, second_address, "second read of a pair");
+
+      if (step % 2 == 1) begin
+        finger = step / 2 % 4;
+        sweep = slot * SLOT_CYCLES + PREFETCH_SWEEP_FROM + step / 2;
+        if (tcyc >= sweep)
+          error($sformatf("bench is late for the read in cycle %0d", sweep));
+        wait_cycle(sweep);
+        write_reg(US_CMD_ADDR, command(finger, addresses[finger], 1'b0, 4'h0, 1'b1));
+        if (apb_waits > READ_WAITS_MOST)
+          held++;
+        if (apb_waits < READ_WAITS_LEAST || apb_waits > READ_WAITS_HELD)
+          error($sformatf("US_CMD read of finger %0d near the prefetch took %0d wait states, expected %0d to %0d",
+                          finger, apb_waits, READ_WAITS_LEAST, READ_WAITS_HELD));
+        expect_stage(finger, addresses[finger], "read near the prefetch");
+      end
+    end
+
+    for (int kind = 0; kind < 3; kind++)
+      note($sformatf("%0d US_CMD reads %s took %0d to %0d wait states", read_count[kind], kind_name[kind],
+                     read_waits_least[kind], read_waits_most[kind]));
+    note($sformatf("%0d of 16 reads near the prefetch took more than %0d wait states, finished in cycle %0d",
+                   held, READ_WAITS_MOST, tcyc));
+    if (held == 0)
+      error("no read met the prefetch");
+  endtask
+
+  // -------------------------------------------------------------------
   // Run selection
 
   initial begin
@@ -2491,6 +2602,8 @@
       run_apb_protocol();
     else if (test_name == "adapt")
       run_adapt();
+    else if (test_name == "finger_reads")
+      run_finger_reads();
     else
       error($sformatf("unknown run '%s'", test_name));
     finish_run();
