--- a/tb/finger_tb.sv
+++ b/tb/finger_tb.sv
@@ -138,6 +138,7 @@
   bit    strict_read_ready = 1'b0;
   bit    allow_busy_decision = 1'b0;
   bit    allow_late_decision = 1'b0;
+  bit    meet_update = 1'b0;
 
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -858,6 +859,8 @@
   // Accesses keep clear of the update's own port cycles, so that a read's
   // return cycle never rests on the order the two share the port in.
   function automatic bit decision_near(int cycle);
+    if (meet_update)
+      return 1'b0;
     if (decision_queue.size() > 0 && decision_queue[0].cycle - cycle <= 6)
       return 1'b1;
     if ((update_active || decision_pending) && cycle <= update_sent + 8)
@@ -1871,6 +1874,206 @@
     settle();
   endtask
 
+  // ---------------------------------------------------------------------
+
+  // A write queued behind a read of the same address waits for the read's
+  // data, so the read returns the old word and the next read the new one.
+  task automatic run_read_write();
+    int first;
+    int addr;
+
+    strict_read_ready = 1'b1;
+    begin_run();
+    program_user(5);
+    program_user(6);
+    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
+    settle();
+
+    // read, write and read again in one burst
+    for (int word = 0; word < 4; word++) begin
+      read(4 * 5 + word);
+      write(4 * 5 + word, FIELD_ALL, random_word(word));
+      read(4 * 5 + word);
+      settle();
+    end
+    for (addr = ENABLE_ADDR; addr <= MU_ADDR; addr++) begin
+      read(addr);
+      write(addr, FIELD_ALL, {$urandom, $urandom});
+      read(addr);
+      settle();
+    end
+
+    // each field mask, with the write behind the read in the same burst
+    for (int field = 0; field < 16; field++) begin
+      addr = 4 * 6 + field % 4;
+      read(addr);
+      write(addr, 4'(field), random_word(field % 4));
+      settle();
+      read(addr);
+      settle();
+    end
+
+    // the write sent in the first cycle that ready is high after the read
+    for (int word = 0; word < 4; word++) begin
+      first = now + 4;
+      read(4 * 6 + word, first);
+      write(4 * 6 + word, FIELD_ALL, random_word(word), first + 2);
+      read(4 * 6 + word, first + 2);
+      settle();
+    end
+    first = now + 4;
+    read(MU_ADDR, first);
+    write(MU_ADDR, FIELD_ALL, 64'd3, first + 2);
+    read(MU_ADDR, first + 2);
+    settle();
+
+    // two reads with a write between them, all to one word
+    read(4 * 5 + 1);
+    write(4 * 5 + 1, FIELD_WEIGHTS, random_word(1));
+    read(4 * 5 + 1);
+    read(4 * 5 + 1);
+    write(4 * 5 + 1, FIELD_CODE, random_word(1));
+    read(4 * 5 + 1);
+    settle();
+  endtask
+
+  // Reads back to back in bursts of two and three, to user state and to the
+  // registers. Each burst after the first goes out as soon as ready rises.
+  task automatic run_read_burst();
+    int addr;
+
+    strict_read_ready = 1'b1;
+    begin_run();
+    program_user(9);
+    program_user(10);
+    write(ENABLE_ADDR, FIELD_ALL, {$urandom, $urandom});
+    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
+    write(MU_ADDR, FIELD_ALL, 64'd11);
+    settle();
+
+    // single bursts of two and three
+    for (int step = 0; step < 12; step++) begin
+      repeat (2 + step % 2) begin
+        addr = $urandom_range(0, 9);
+        read(addr < 8 ? 4 * 9 + addr : ENABLE_ADDR + $urandom_range(0, 3));
+      end
+      settle();
+    end
+
+    // one word three times, then a register three times
+    repeat (3)
+      read(4 * 10 + 2);
+    settle();
+    repeat (3)
+      read(MU_ADDR);
+    settle();
+
+    // a long queue of reads, sent in bursts of three as ready allows
+    for (int step = 0; step < 30; step++) begin
+      addr = $urandom_range(0, 11);
+      read(addr < 8 ? 4 * 9 + addr : ENABLE_ADDR + addr - 8);
+    end
+    settle();
+  endtask
+
+  // rst_n in each cycle from the one after a read's cfg_valid to the one
+  // after the return of a second read behind it. A read that the reset cuts
+  // is dropped, and the reads queued behind go out as soon as ready rises.
+  task automatic run_read_reset();
+    int first;
+
+    strict_read_ready = 1'b1;
+    begin_run();
+    program_user(20);
+    program_user(21);
+    settle();
+
+    for (int offset = 1; offset <= 11; offset++) begin
+      write(MU_ADDR, FIELD_ALL, 64'(offset));
+      settle();
+      first = now + 5;
+      read(4 * 20 + offset % 4, first);
+      read(4 * 21 + offset % 4, first);
+      reset_for(first + offset, 1 + offset % 3);
+      wait_to(first + offset);
+      read(MU_ADDR);
+      read(4 * 20 + (offset + 1) % 4);
+      settle();
+    end
+  endtask
+
+  // Reads against the four port cycles of a weight update: its two reads
+  // after the decision and its two writes. The update goes first, so a read
+  // that meets it is performed later and returns the word as the update left
+  // it, and cfg_ready stays low until the read's data has returned.
+  localparam logic [63:0] MEET_USERS = 64'hFE;
+
+  task automatic run_read_update();
+    int start;
+    int decided;
+    int first_write;
+
+    strict_read_ready = 1'b1;
+    meet_update = 1'b1;
+    sample_half_gap = FAST_HALF_GAP;
+    sample_chip_gap = FAST_CHIP_GAP;
+    begin_run();
+    fill_window(0, 258);
+    for (int user = 0; user < 9; user++)
+      program_user(user, 0);
+    write(ENABLE_ADDR, FIELD_ALL, MEET_USERS);
+    write(ADAPT_ADDR, FIELD_ALL, MEET_USERS);
+    write(MU_ADDR, FIELD_ALL, 64'd5);
+    settle();
+
+    // user 0 is disabled, as the first slot after reset must be
+    start = slot_at(now + 4, 0);
+
+    for (int user = 1; user <= 7; user++) begin
+      start = slot_at(start + SLOT_CYCLES, user);
+      decided = start + 300;
+      first_write = decided + UPDATE_LATENCY;
+      decide_random(decided, user);
+      case (user)
+        // both of the update's reads, by a burst of two
+        1: begin
+          read(4 * user, decided);
+          read(4 * user + 1, decided);
+        end
+        // its second read alone
+        2: read(4 * user + 1, decided + 1);
+        // the cycle before its first read
+        3: read(4 * user, decided - 1);
+        // its first write
+        4: read(4 * user, first_write - 3);
+        // its second write
+        5: read(4 * user + 1, first_write - 2);
+        // the cycle before its first write, with a read of the other word
+        // behind it
+        6: begin
+          read(4 * user + 1, first_write - 4);
+          read(4 * user, first_write - 4);
+        end
+        // both writes, by a burst of three ending in a register read
+        default: begin
+          read(4 * user, first_write - 3);
+          read(4 * user + 1, first_write - 3);
+          read(MU_ADDR, first_write - 3);
+        end
+      endcase
+    end
+    wait_to(start + SLOT_CYCLES);
+    settle();
+
+    for (int user = 1; user <= 7; user++) begin
+      read(4 * user);
+      read(4 * user + 1);
+    end
+    settle();
+    if (updates_seen != 7)
+      fail($sformatf("%0d weight updates, 7 due", updates_seen));
+  endtask
+
   // A decision while the update of the previous one runs is ignored.
   task automatic run_busy();
     int start;
@@ -1933,6 +2136,10 @@
       "update":         run_update();
       "reset":          run_reset();
       "read_hold":      run_read_hold();
+      "read_write":     run_read_write();
+      "read_burst":     run_read_burst();
+      "read_reset":     run_read_reset();
+      "read_update":    run_read_update();
       "busy":           run_busy();
       "forward_update": run_forward_update();
       default:          fail($sformatf("no run named %s", test_name));
