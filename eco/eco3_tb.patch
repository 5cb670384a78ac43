diff -ruN a/tb/lamphun_tb.sv b/tb/lamphun_tb.sv
--- a/tb/lamphun_tb.sv
+++ b/tb/lamphun_tb.sv
@@ -447,6 +447,7 @@
       "end_of_block": run_end_of_block();
       "replay_header": run_replay_header();
       "header_vote": run_header_vote();
+      "header_two_lost": run_header_two_lost();
       "test_mode_entry": run_test_mode_entry();
       "playback_reset": run_playback_reset();
       "deframe_start": run_deframe_start();
diff -ruN a/tb/lamphun_tb_runs.svh b/tb/lamphun_tb_runs.svh
--- a/tb/lamphun_tb_runs.svh
+++ b/tb/lamphun_tb_runs.svh
@@ -1470,6 +1470,107 @@
       note($sformatf("header_vote playback: %0d stripes sent as zero words", zeroed.size()));
   endtask
 
+  // The recording of header_vote, one stripe longer, played back with two
+  // data columns forced erased. The probe of stripe 1 then finds only two
+  // data headers that pass their check, column 0's failed page and one
+  // good copy, and they differ.
+  task automatic run_header_two_lost();
+    int count;
+    int masks [3] = '{6'h06, 6'h0A, 6'h0C};
+    int failed_row;
+    int replay_block;
+    int index;
+    bit single;
+    logic [23:0] syndrome;
+    logic [127:0] corrected;
+    header_t read_as;
+    count = 40;
+    failed_row = row_of(16, 1);
+    fail_program[(0 << 16) | 1] = 1;
+    power_on();
+    u_nand0.keep_failed_pages('{28, 64, 96});
+    record(16, 0, count, 40.0);
+    reg_expect(REG_PROGRAM_FAILS, 1, "header_two_lost");
+    reg_expect(REG_LOST_PAGES, 0, "header_two_lost");
+    reg_expect(REG_LOST_FRAMES, 0, "header_two_lost");
+    if (stripes_written != 5)
+      fail($sformatf("header_two_lost: %0d stripes written, expected 5", stripes_written));
+
+    // The failed page: one error by its syndrome, wrong fields once corrected
+    if (!u_nand0.failed_program_at(failed_row)) begin
+      fail("header_two_lost: column 0's program of block 16 page 1 did not fail");
+      return;
+    end
+    syndrome = recording::stored_check(0, failed_row, 28) ^ recording::check_word(0, failed_row, DATA_BYTES, 16);
+    single = 1;
+    index = 0;
+    for (int a = 0; a < 12; a++) begin
+      if (syndrome[2 * a] == syndrome[2 * a + 1])
+        single = 0;
+      index |= int'(syndrome[2 * a + 1]) << a;
+    end
+    corrected = recording::page_header(0, failed_row);
+    if (single && index < 128)
+      corrected[120 - 8 * (index / 8) + index % 8] ^= 1'b1;
+    read_as = recording::decode(corrected);
+    if (!single || index >= 128 || read_as.stripe != 1 || corrected == failed_header_sent(failed_row))
+      fail($sformatf("header_two_lost: the failed page's header check gives syndrome %06h, not a wrong correction",
+                     syndrome));
+    else
+      note($sformatf("header_two_lost: the failed page's header reads as stripe %0d with L %0d, sent with L %0d",
+                     read_as.stripe, read_as.last_filled,
+                     recording::decode(failed_header_sent(failed_row)).last_filled));
+
+    // Stripe 2's move record names the block that holds stripe 1 of column 0
+    recording::walk(1, "header_two_lost");
+    if (recording::moves != 1 || recording::lost != 0 || recording::moved.size() < 3 || recording::moved[2] != 0
+        || !recording::rows.exists(log_key(0, 1))) begin
+      fail($sformatf("header_two_lost: %0d moves and %0d lost pages, stripe 2 without column 0's move record",
+                     recording::moves, recording::lost));
+      return;
+    end
+    replay_block = recording::rows[log_key(0, 1)] >> 6;
+    if (replay_block == 16)
+      fail("header_two_lost: stripe 1 of column 0 is not in a new block");
+
+    // Every mask: the whole recording, nothing unrecoverable. The frames
+    // are judged before finish_playback, so that a playback that ends early
+    // is reported as such and not as the frame it cut.
+    foreach (masks[attempt]) begin
+      string what;
+      string mask_name;
+      int delta [7];
+      int whole;
+      bit none [int];
+      mask_name = $sformatf("%02h", masks[attempt]);
+      what = $sformatf("header_two_lost playback mask 0x%s", mask_name.toupper());
+      read_log.delete();
+      counters_mark();
+      u_receiver.rx.judge = 0;
+      start_playback(masks[attempt], 0);
+      wait_status(ST_PLAYING, 0, 5_000_000.0, {what, " to end"});
+      while ($realtime - u_receiver.rx.last_valid < 2_000.0)
+        #(1_000.0);
+      counters_delta(delta);
+      whole = 0;
+      while (whole < played_numbers.size() && whole < count && played_kinds[whole] == FRAME_GOOD
+             && played_numbers[whole] == stream_frames[whole])
+        whole++;
+      if (whole != count || played_numbers.size() != count)
+        fail($sformatf("%s: %0d of %0d frames played, the first %0d as recorded, UNRECOVERABLE rose by %0d", what,
+                       played_numbers.size(), count, whole, delta[5]));
+      else
+        recording::compare(1, 0, none, what);
+      finish_playback(what);
+      u_receiver.rx.judge = 1;
+      expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END | IRQ_UNRECOVERABLE, what);
+      expect_range(delta[5], 0, 0, {what, ": UNRECOVERABLE"});
+      if (!read_log.exists(page_key(0, recording::rows[log_key(0, 1)])))
+        fail($sformatf("%s: column 0's stripe 1 in block %0d never read", what, replay_block));
+      note($sformatf("%s: ERASED_COLUMNS rose by %0d, CORRECTED by %0d", what, delta[4], delta[3]));
+    end
+  endtask
+
   // Periods of the tester's clock at 10 ns, clk left low; the flash pins
   // other than fl_io0 keep their reset values
   task automatic test_clock(int periods, string mode);
