diff -ruN a/tb/lamphun_tb.sv b/tb/lamphun_tb.sv
--- a/tb/lamphun_tb.sv
+++ b/tb/lamphun_tb.sv
@@ -130,15 +130,21 @@
   // step, which halves the speed of the bench.
   realtime last_edge = 0.0;
 
+  // The monitors start with the second edge. At the first, a gate-level
+  // netlist can still show the random power-on values of its flops at the
+  // pins, since its asynchronous reset settles within that time step; the
+  // pins' reset values are checked 150 ns into the reset instead.
   always @(posedge clk or negedge clk) begin
-    u_nand0.sample(last_edge);
-    u_nand1.sample(last_edge);
-    u_nand2.sample(last_edge);
-    u_nand3.sample(last_edge);
-    u_nand4.sample(last_edge);
-    u_nand5.sample(last_edge);
-    u_receiver.sample(last_edge);
-    sample_pins(last_edge);
+    if (last_edge > 0.0) begin
+      u_nand0.sample(last_edge);
+      u_nand1.sample(last_edge);
+      u_nand2.sample(last_edge);
+      u_nand3.sample(last_edge);
+      u_nand4.sample(last_edge);
+      u_nand5.sample(last_edge);
+      u_receiver.sample(last_edge);
+      sample_pins(last_edge);
+    end
     last_edge = $realtime;
     if ($realtime >= nand_due)
       service_flash();
@@ -415,6 +421,8 @@
     void'($value$plusargs("test=%s", test_name));
     if (test_name == "end_of_block")
       watchdog_ns = 100_000_000.0;
+    if (test_name == "badmap_idle_read")
+      watchdog_ns = 40_000_000.0;
     fork
       begin
         #(watchdog_ns);
@@ -437,6 +445,13 @@
       "overflow": run_overflow();
       "fail_columns": run_fail_columns();
       "end_of_block": run_end_of_block();
+      "replay_header": run_replay_header();
+      "header_vote": run_header_vote();
+      "test_mode_entry": run_test_mode_entry();
+      "playback_reset": run_playback_reset();
+      "deframe_start": run_deframe_start();
+      "ingest_reset_first": run_ingest_reset_first();
+      "badmap_idle_read": run_badmap_idle_read();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
diff -ruN a/tb/lamphun_tb_pkg.sv b/tb/lamphun_tb_pkg.sv
--- a/tb/lamphun_tb_pkg.sv
+++ b/tb/lamphun_tb_pkg.sv
@@ -106,13 +106,26 @@
     $display("[%0.3f ns] %s", $realtime, message);
   endfunction
 
-  // Instrument payload
+  // Instrument payload. With marker_in_data set, every frame's data holds
+  // the sync marker pattern from that nibble of the data on (8 or more, so
+  // that the frame number stays whole).
+  int marker_in_data = -1;
+
   function automatic logic [7:0] frame_byte(int frame, int index);
     logic [31:0] number;
+    logic [7:0] value;
     number = frame;
     if (index < 4)
       return number[31 - 8 * index -: 8];
-    return 8'((37 * index + 101 * frame + (index >> 5)) & 'hFF);
+    value = 8'((37 * index + 101 * frame + (index >> 5)) & 'hFF);
+    if (marker_in_data >= 0 && 2 * index + 1 >= marker_in_data && 2 * index < marker_in_data + 8)
+      for (int half = 0; half < 2; half++) begin
+        int place;
+        place = 2 * index + half - marker_in_data;
+        if (place >= 0 && place < 8)
+          value[7 - 4 * half -: 4] = SYNC_MARKER[31 - 4 * place -: 4];
+      end
+    return value;
   endfunction
 
   // GF(2^8), polynomial 0x11D
diff -ruN a/tb/lamphun_tb_runs.svh b/tb/lamphun_tb_runs.svh
--- a/tb/lamphun_tb_runs.svh
+++ b/tb/lamphun_tb_runs.svh
@@ -1302,3 +1302,666 @@
         fail($sformatf("end_of_block playback: column %0d block %0d page %0d never read", key >> 20,
                        place[key] >> 6, place[key] & 63));
   endtask
+
+  // Header that column 0's failed program of row was sent with
+  function automatic logic [127:0] failed_header_sent(int row);
+    logic [127:0] value;
+    value = 128'h0;
+    for (int index = 0; index < 16; index++)
+      value = {value[119:0], u_nand0.failed_page_sent(row, DATA_BYTES + index)};
+    return value;
+  endfunction
+
+  // Parts that program in 190 to 210 us, column 0's 30 to 60 us slower, and
+  // column 0's program of stripe 0 fails. Stripe 2 starts to fill before
+  // that failing status is read, so it is filled with column 0 last, and the
+  // replay must still program the page that stripe 0 sent.
+  task automatic run_replay_header();
+    int count;
+    int failed_row;
+    int replay_row;
+    int delta [7];
+    int lost;
+    int good;
+    logic [127:0] sent;
+    logic [127:0] replayed;
+    logic [7:0] recorded [$];
+    count = 41;
+    failed_row = row_of(16, 0);
+    fail_program[(0 << 16) | 0] = 1;
+    power_on();
+    u_nand0.set_program_time(220_000.0, 270_000.0);
+    u_nand1.set_program_time(190_000.0, 210_000.0);
+    u_nand2.set_program_time(190_000.0, 210_000.0);
+    u_nand3.set_program_time(190_000.0, 210_000.0);
+    u_nand4.set_program_time(190_000.0, 210_000.0);
+    u_nand5.set_program_time(190_000.0, 210_000.0);
+    record(16, 0, count, 40.0);
+
+    // The case under test: stripe 2 filling before the failing status
+    if (!fail_status_seen || fail_status_column != 0) begin
+      fail("replay_header: no failing status read on column 0");
+      return;
+    end
+    note($sformatf("replay_header: stripe 2 starts at %0.3f ns, column 0's failing status read at %0.3f ns",
+                   byte_sent(2 * 8192), fail_status_time));
+    if (byte_sent(2 * 8192) > fail_status_time)
+      fail("replay_header: stripe 2 started to fill after column 0's failing status was read");
+    if (program_count[0] < 2 || (program_rows[log_key(0, 1)] & 63) != 0 || !program_cached[log_key(0, 1)]) begin
+      fail("replay_header: column 0's second program is not a cached replay of page 0");
+      return;
+    end
+    replay_row = program_rows[log_key(0, 1)];
+
+    // The replay is the failed page byte for byte, header included
+    sent = failed_header_sent(failed_row);
+    replayed = recording::page_header(0, replay_row);
+    if (replayed != sent)
+      fail($sformatf("replay_header: replay at block %0d page 0 has header L %0d, stripe %0d; stripe 0 sent L %0d",
+                     replay_row >> 6, recording::decode(replayed).last_filled, recording::decode(replayed).stripe,
+                     recording::decode(sent).last_filled));
+    for (int index = 0; index < PAGE_BYTES; index++)
+      if (flash.read(0, replay_row, index) != u_nand0.failed_page_sent(failed_row, index)) begin
+        fail($sformatf("replay_header: replay byte %0d is %02h, the failed page was sent with %02h", index,
+                       flash.read(0, replay_row, index), u_nand0.failed_page_sent(failed_row, index)));
+        break;
+      end
+    for (int column = 1; column < 4; column++)
+      if (recording::page_header(column, row_of(16, 0)) != replayed)
+        fail($sformatf("replay_header: column %0d's header of stripe 0 differs from the replay's", column));
+
+    // Column 0 is slower than the stripe rate, and its replay holds stripe
+    // 2's share back further, so frames may be lost; each must be counted
+    reg_expect(REG_PROGRAM_FAILS, 1, "replay_header");
+    reg_expect(REG_LOST_PAGES, 0, "replay_header");
+    reg_read(REG_LOST_FRAMES, lost);
+    foreach (frame_expect[number])
+      frame_expect[number] = EXPECT_CUT;
+    recording::walk(0, "replay_header");
+    if (recording::moves != 1 || recording::lost != 0)
+      fail($sformatf("replay_header: %0d moves and %0d lost pages", recording::moves, recording::lost));
+    if (recording::last_filled.size() > 2 && recording::last_filled[2] != 0)
+      fail($sformatf("replay_header: stripe 2 filled column %0d last", recording::last_filled[2]));
+    recording::recorded_frames("replay_header");
+    void'(recording::check_frames("replay_header"));
+    good = 0;
+    foreach (played_kinds[index])
+      if (played_kinds[index] == FRAME_GOOD)
+        good++;
+    note($sformatf("replay_header: %0d of %0d frames recorded whole, LOST_FRAMES %0d", good, count, lost));
+    if (lost != count - good)
+      fail($sformatf("replay_header: LOST_FRAMES %0d with %0d of %0d frames recorded whole", lost, good, count));
+    recorded = played_bytes;
+
+    // Playback from REC_FIRST returns the recorded frames
+    counters_mark();
+    playback(0, 0, "replay_header playback");
+    if (played_bytes.size() != recorded.size())
+      fail($sformatf("replay_header playback: %0d bytes played, %0d recorded", played_bytes.size(), recorded.size()));
+    foreach (played_bytes[position])
+      if (position < recorded.size() && played_bytes[position] != recorded[position]) begin
+        fail($sformatf("replay_header playback: byte %0d of frame %0d is %02h, recorded %02h", position % frame_length,
+                       position / frame_length, played_bytes[position], recorded[position]));
+        break;
+      end
+    counters_delta(delta);
+    expect_range(delta[3] + delta[4] + delta[5], 0, 0,
+                 "replay_header playback: CORRECTED, ERASED_COLUMNS and UNRECOVERABLE");
+    if (!read_log.exists(page_key(0, replay_row)))
+      fail("replay_header playback: the replay was never read");
+  endtask
+
+  // Four stripes; column 0's program of stripe 1 fails and is replayed. The
+  // failed page keeps what was sent but for three header bits, which
+  // SEC-DED takes for one error. Every frame must come back as recorded, or
+  // its stripe be sent as zero words and counted in UNRECOVERABLE.
+  task automatic run_header_vote();
+    int count;
+    int first_wrong;
+    int delta [7];
+    bit zeroed [int];
+    count = 32;
+    fail_program[(0 << 16) | 1] = 1;
+    power_on();
+    u_nand0.keep_failed_pages('{28, 64, 96});
+    record(16, 0, count, 40.0);
+    reg_expect(REG_PROGRAM_FAILS, 1, "header_vote");
+    reg_expect(REG_LOST_PAGES, 0, "header_vote");
+    reg_expect(REG_LOST_FRAMES, 0, "header_vote");
+    if (stripes_written != 4)
+      fail($sformatf("header_vote: %0d stripes written, expected 4", stripes_written));
+
+    // The failed page: header check passes with a wrong correction
+    if (!u_nand0.failed_program_at(row_of(16, 1)))
+      fail("header_vote: column 0's program of block 16 page 1 did not fail");
+    else if (recording::check_word(0, row_of(16, 1), DATA_BYTES, 16) == recording::stored_check(0, row_of(16, 1), 28))
+      fail("header_vote: the failed page's header has no error");
+    recording::walk(1, "header_vote");
+    if (recording::moves != 1 || recording::lost != 0 || recording::moved.size() < 3 || recording::moved[2] != 0)
+      fail($sformatf("header_vote: %0d moves and %0d lost pages, stripe 2 without column 0's move record",
+                     recording::moves, recording::lost));
+
+    // Whole playback, judged per stripe
+    counters_mark();
+    u_receiver.rx.judge = 0;
+    playback(0, 0, "header_vote playback");
+    u_receiver.rx.judge = 1;
+    counters_delta(delta);
+    for (int stripe = 0; stripe < 4; stripe++) begin
+      bit zero;
+      first_wrong = -1;
+      zero = 1;
+      for (int position = stripe * 8192; position < (stripe + 1) * 8192 && position < played_bytes.size();
+           position++) begin
+        if (played_bytes[position] != 8'h00)
+          zero = 0;
+        if (first_wrong < 0 && played_bytes[position] != recording::stream_byte(position))
+          first_wrong = position;
+      end
+      if (first_wrong >= 0 && zero)
+        zeroed[stripe] = 1;
+      else if (first_wrong >= 0)
+        fail($sformatf("header_vote playback: stripe %0d sent wrong from stream byte %0d, UNRECOVERABLE rose by %0d",
+                       stripe, first_wrong, delta[5]));
+    end
+    recording::compare(1, 0, zeroed, "header_vote playback");
+    expect_range(delta[5], zeroed.size(), zeroed.size(), "header_vote playback: UNRECOVERABLE");
+    if (zeroed.size() != 0)
+      note($sformatf("header_vote playback: %0d stripes sent as zero words", zeroed.size()));
+  endtask
+
+  // Periods of the tester's clock at 10 ns, clk left low; the flash pins
+  // other than fl_io0 keep their reset values
+  task automatic test_clock(int periods, string mode);
+    repeat (periods) begin
+      force clk = 1'b1;
+      #(5.0);
+      force clk = 1'b0;
+      #(5.0);
+      if (fl_ce_n !== 6'h3F || fl_cle !== 1'b0 || fl_ale !== 1'b0 || fl_we_n !== 1'b1 || fl_re_n !== 1'b1)
+        fail($sformatf("%s: flash pins CE# %02h CLE %b ALE %b WE# %b RE# %b", mode, fl_ce_n, fl_cle, fl_ale,
+                       fl_we_n, fl_re_n));
+    end
+  endtask
+
+  // Test mode entry after bring-up: clk stopped low, test_mode and scan_en
+  // high, rst_n pulsed, the tester's clock in shift and capture, and back
+  // to func. In the test modes the check is the design's own assertions,
+  // so the bench must be built with assertions on (Verilator's default)
+  // and run without +verilator+noassert.
+  task automatic run_test_mode_entry();
+    int identity;
+    realtime phase;
+    bit none [int];
+    power_on();
+    reg_read(REG_ID, identity);
+
+    // Stop clk low. The generator keeps running underneath, so we hold clk
+    // with force until func resumes.
+    @(negedge clk);
+    force clk = 1'b0;
+    #(20.0);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    u_receiver.expecting = 1;
+    #(20.0);
+    rst_n = 1'b0;
+    #(200.0);
+    rst_n = 1'b1;
+    #(20.0);
+
+    // 200 edges at 10 ns in shift, then 40 in capture
+    note("test_mode_entry: test clock starts");
+    test_clock(100, "shift");
+    #(20.0);
+    scan_en = 1'b0;
+    #(20.0);
+    test_clock(20, "capture");
+    note("test_mode_entry: 200 clk edges in shift and 40 in capture");
+
+    // Back to func: modes low with clk stopped, then clk at the functional
+    // rate and a reset. We release clk while the generator is low, so that
+    // its first pulse is whole.
+    #(20.0);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    #(20.0);
+    u_receiver.expecting = 0;
+    phase = ($realtime - 1.0) - period_ns * $floor(($realtime - 1.0) / period_ns);
+    if (phase < period_ns / 2.0)
+      #(period_ns / 2.0 - phase + 0.1);
+    release clk;
+    power_on();
+    reg_expect(REG_ID, identity, "test_mode_entry: ID after the return to func");
+    record(16, 0, 9, 40.0);
+    recording::walk(1, "test_mode_entry");
+    playback(0, 0, "test_mode_entry playback");
+    recording::compare(1, 0, none, "test_mode_entry playback");
+  endtask
+
+  // SOFT_RESET bit 1 in the middle of a frame, in its marker or in its
+  // data, at several times after the start of playback: only the cut frame
+  // is lost, and output resumes with the marker of the next one
+  task automatic run_playback_reset();
+    realtime reset_after [5] = '{60_000.0, 110_000.0, 140_000.0, 170_000.0, 200_000.0};
+    realtime held_for [5] = '{5_000.0, 40_000.0, 20_000.0, 10_000.0, 30_000.0};
+    bit in_marker [5] = '{0, 1, 0, 1, 0};
+    int count;
+    power_on();
+    set_frame_length(16);
+    count = 500;
+    record(16, 0, count, 40.0);
+    recording::walk(1, "playback_reset");
+    if (recording::stripes != 1)
+      fail($sformatf("playback_reset: %0d stripes recorded, expected 1", recording::stripes));
+
+    foreach (reset_after[attempt]) begin
+      string what;
+      realtime started;
+      realtime landed_by;
+      realtime released;
+      int cut;
+      int played_before;
+      int resumed;
+      string part;
+      what = $sformatf("playback_reset %0d", attempt);
+      part = "data";
+      if (in_marker[attempt])
+        part = "marker";
+      start_playback(0, 0);
+      started = $realtime;
+
+      // The write is held before its last bit and let go while the
+      // receiver is one or two nibbles into a frame's marker, or a few bytes
+      // into its data, so that it lands inside that frame
+      #(reset_after[attempt] - 5_000.0);
+      held_write_start(REG_SOFT_RESET, 2);
+      while ($realtime - started < reset_after[attempt]
+             || (in_marker[attempt] && !(u_receiver.rx.marker_nibbles inside {[1:2]}))
+             || (!in_marker[attempt] && !(u_receiver.rx.marker_nibbles == 8
+                                          && u_receiver.rx.frame_nibbles inside {[8:12]})))
+        @(negedge clk);
+      cut = played_numbers.size();
+      u_spi.hold_last = 0;
+      landed_by = $realtime + 12.0 * period_ns;
+      #(16.0 * period_ns);
+      u_receiver.in_reset = 1;
+      if (pb_clk !== 1'b0 || pb_valid !== 1'b0 || pb_data !== 4'h0)
+        fail($sformatf("%s: playback pins not low in the playback reset", what));
+      #(1.0);
+      played_before = played_numbers.size();
+      #(held_for[attempt]);
+
+      // The port may leave reset from the last SCLK rise of the write of 0
+      held_write_start(REG_SOFT_RESET, 0);
+      u_receiver.in_reset = 0;
+      released = $realtime;
+      u_spi.hold_last = 0;
+      note($sformatf("%s: frame %0d cut in its %s by the reset by %0.3f ns, held %0.0f us", what, cut, part,
+                     landed_by, held_for[attempt] / 1000.0));
+      finish_playback(what);
+      expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END, what);
+      if (u_receiver.rx.reset_edges != 0 && u_receiver.rx.reset_edge_time < released)
+        fail($sformatf("%s: pb_clk ran in the playback reset at %0.3f ns", what, u_receiver.rx.reset_edge_time));
+
+      // Frames 0 to cut - 1, then cut + 1 to the last
+      if (u_receiver.rx.cut_frames != 1 || played_before != cut) begin
+        fail($sformatf("%s: %0d frames whole and %0d cut at the reset, expected %0d and 1", what, played_before,
+                       u_receiver.rx.cut_frames, cut));
+        continue;
+      end
+      resumed = (played_before < played_numbers.size()) ? played_numbers[played_before] : -1;
+      if (resumed != cut + 1) begin
+        fail($sformatf("%s: frame %0d cut by the reset, output resumed with frame %0d instead of %0d", what,
+                       cut, resumed, cut + 1));
+        continue;
+      end
+      foreach (played_numbers[index])
+        if (played_numbers[index] != index + (index >= cut) || played_kinds[index] != FRAME_GOOD) begin
+          fail($sformatf("%s: frame %0d where frame %0d was due", what, played_numbers[index],
+                         index + (index >= cut)));
+          break;
+        end
+      if (played_numbers.size() != count - 1)
+        fail($sformatf("%s: %0d frames played, expected %0d", what, played_numbers.size(), count - 1));
+    end
+  endtask
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      FRAME_GOOD: return "whole";
+      FRAME_PADDED: return "padded";
+      default: return "wrong";
+    endcase
+  endfunction
+
+  // One start of recording while the instrument streams frames that hold
+  // the marker pattern in their data. The start command is let go
+  // into_frame after the marker of a frame begins; that frame is on the
+  // wire when taking starts and must be left out whole. With exact set the
+  // recording must begin with the next frame, else with some frame whose
+  // marker began after the command; lead is the time from the command to
+  // that marker. The stop comes after frames more frames have ended.
+  task automatic deframe_start_case(int block, realtime into_frame, int frames, bit exact, string what,
+                                    output realtime lead);
+    int on_wire;
+    int first;
+    int last;
+    int padded;
+    int delta [7];
+    realtime command;
+    realtime stop_sent;
+    realtime stop_landed;
+    lead = 0.0;
+    frame_expect.delete();
+    stream_frames.delete();
+    log_start = program_count;
+    reg_write(REG_CONFIG, 1);
+    reg_write(REG_REC_BLOCK, block);
+    counters_mark();
+
+    // Start command into frame on_wire
+    held_write_start(REG_COMMAND, CMD_START_RECORD);
+    on_wire = 0;
+    foreach (frame_start[number])
+      on_wire = number + 1;
+    while (!frame_start.exists(on_wire))
+      #(10.0);
+    #(frame_start[on_wire] + into_frame - $realtime);
+    command = $realtime;
+    u_spi.hold_last = 0;
+    wait_status(ST_RECORDING, ST_RECORDING, 50_000.0, {what, ": recording to start"});
+    while (!frame_end.exists(on_wire + frames))
+      #(1_000.0);
+
+    // Stop with the stream running
+    reg_write(REG_COMMAND, CMD_STOP_RECORD);
+    stop_sent = u_spi.sclk_rise;
+    stop_landed = u_spi.cs_rise + 12.0 * period_ns + 30.0;
+    wait_status(ST_RECORDING | ST_STOPPING | ST_IDLE, ST_IDLE, 3_000_000.0, {what, ": recording to stop"});
+    read_recording_registers();
+    expect_irq(IRQ_RECORD_END, IRQ_RECORD_END, what);
+    reg_write(REG_IRQ_STATUS, IRQ_FRAME_LOST);
+    counters_delta(delta);
+    u_receiver.rx.judge = 0;
+    playback(0, 0, {what, " playback"});
+    u_receiver.rx.judge = 1;
+
+    // First frame, then every frame after it whole and in order
+    if (played_numbers.size() == 0) begin
+      fail($sformatf("%s: nothing recorded", what));
+      return;
+    end
+    first = played_numbers[0];
+    if (played_kinds[0] == FRAME_WRONG || !frame_start.exists(first)) begin
+      fail($sformatf("%s: frame %0d was on the wire when the start command came, %0.0f ns after its marker, and the recording begins with a frame never sent (bytes 0 to 3 read %08h), not %s",
+                     what, on_wire, into_frame, first,
+                     exact ? $sformatf("frame %0d", on_wire + 1) : "a whole frame sent after it"));
+      return;
+    end
+    if (exact && first != on_wire + 1)
+      fail($sformatf("%s: the recording begins with frame %0d, expected frame %0d after frame %0d on the wire at the start",
+                     what, first, on_wire + 1, on_wire));
+    if (frame_start[first] < command)
+      fail($sformatf("%s: frame %0d, whose marker began before the start command, is recorded", what, first));
+    lead = frame_start[first] - command;
+    padded = 0;
+    foreach (played_numbers[index]) begin
+      bit last_padded;
+      last_padded = played_kinds[index] == FRAME_PADDED && index == played_numbers.size() - 1;
+      if (last_padded && played_numbers[index] < 0)
+        played_numbers[index] = first + index;
+      if (played_numbers[index] != first + index || !(played_kinds[index] == FRAME_GOOD || last_padded)) begin
+        fail($sformatf("%s: frame %0d (%s) where frame %0d was due", what, played_numbers[index],
+                       kind_name(played_kinds[index]), first + index));
+        return;
+      end
+      padded += played_kinds[index] == FRAME_PADDED;
+      frame_expect[first + index] = EXPECT_MUST;
+      stream_frames.push_back(first + index);
+    end
+    // A frame whose words had all come in well before the stop is whole
+    last = played_numbers[played_numbers.size() - 1];
+    if (frame_end.exists(last + 1) && frame_end[last + 1] < stop_sent - 200.0)
+      fail($sformatf("%s: frame %0d ended before the stop and is not recorded", what, last + 1));
+    if (padded != 0 && frame_end[last] < stop_sent - 200.0)
+      fail($sformatf("%s: frame %0d ended before the stop and is padded", what, last));
+    if (frame_start[last] > stop_landed)
+      fail($sformatf("%s: frame %0d began after the stop and is recorded", what, last));
+    if (delta[2] != padded)
+      fail($sformatf("%s: LOST_FRAMES rose by %0d with %0d frames padded", what, delta[2], padded));
+    note($sformatf("%s: frames %0d to %0d recorded, %0d padded, first marker %0.0f ns after the start command",
+                   what, first, last, padded, lead));
+    recording::walk(0, what);
+  endtask
+
+  // Frame taking starts while the instrument streams frames that hold the
+  // marker pattern in their data: long frames with the pattern at a byte,
+  // started again after a stop, and short frames with the pattern at an odd
+  // nibble, started at six points of a frame
+  task automatic run_deframe_start();
+    realtime lead;
+    realtime lead_low;
+    realtime lead_high;
+    realtime period;
+    power_on();
+
+    // 1,020-byte frames, the pattern at byte 1,000 of the data
+    marker_in_data = 2000;
+    set_frame_length(1020);
+    fork
+      u_instrument.stream(0, 100_000, u_instrument.period_for(40.0));
+    join_none
+    while (!frame_end.exists(1))
+      #(1_000.0);
+    deframe_start_case(16, 1_000.0, 5, 1, "deframe_start 1020 bytes", lead);
+    deframe_start_case(18, 3_000.0, 5, 1, "deframe_start 1020 bytes, after a stop", lead);
+    u_instrument.stop_request = 1;
+    while (u_instrument.streaming)
+      #(1_000.0);
+
+    // 44-byte frames, the pattern at nibble 77 of the data
+    marker_in_data = 77;
+    set_frame_length(44);
+    period = u_instrument.period_for(40.0) * 10.0;
+    fork
+      u_instrument.stream(100_000, 100_000, u_instrument.period_for(40.0));
+    join_none
+    while (!frame_end.exists(100_003))
+      #(1_000.0);
+    lead_low = 1.0e9;
+    lead_high = -1.0e9;
+    for (int step = 0; step < 6; step++) begin
+      deframe_start_case(20 + step, 50.0 + step * period / 6.0, 8, 0,
+                         $sformatf("deframe_start 44 bytes, start %0.0f ns into a frame", 50.0 + step * period / 6.0),
+                         lead);
+      if (lead < lead_low)
+        lead_low = lead;
+      if (lead > lead_high)
+        lead_high = lead;
+    end
+    if (lead_high - lead_low > period + 100.0)
+      fail($sformatf("deframe_start 44 bytes: first recorded marker %0.0f to %0.0f ns after the start command, more than a frame apart",
+                     lead_low, lead_high));
+    u_instrument.stop_request = 1;
+    while (u_instrument.streaming)
+      #(1_000.0);
+    marker_in_data = -1;
+  endtask
+
+  // SOFT_RESET bit 0 landing while the first word of a 16-byte frame
+  // crosses into the core, swept over several in_clk periods: each such
+  // frame is padded, recorded and counted in LOST_FRAMES
+  task automatic run_ingest_reset_first();
+    int latency;
+    int released;
+    int padded;
+    int delta [7];
+    int cut_frames [$];
+    realtime cut_lead [$];
+    realtime reset_landed [$];
+    realtime reset_left [$];
+    bit seen_padded [int];
+    power_on();
+    set_frame_length(16);
+
+    // Core cycles from a held write's release to its landing, seen as the
+    // fall of irq one cycle after a W1C clear
+    reg_write(REG_CONFIG, 1);
+    reg_write(REG_IRQ_ENABLE, IRQ_ERASE_END);
+    reg_write(REG_ERASE_FIRST, 5);
+    reg_write(REG_ERASE_LAST, 4);
+    reg_write(REG_COMMAND, CMD_START_ERASE);
+    wait_status(ST_IDLE | ST_ERASING, ST_IDLE, 100_000.0, "ingest_reset_first: empty erase");
+    #(1_000.0);
+    if (irq !== 1'b1)
+      fail("ingest_reset_first: irq low after an empty erase");
+    held_write_start(REG_IRQ_STATUS, IRQ_ERASE_END);
+    held_write_release(core_cycle($realtime) + 1, released);
+    repeat (40)
+      if (irq === 1'b1)
+        @(negedge clk);
+    latency = core_cycle($realtime) - 1 - released;
+    note($sformatf("ingest_reset_first: a held write lands %0d core cycles after its release", latency));
+    reg_write(REG_IRQ_ENABLE, 0);
+
+    counters_mark();
+    start_recording(16);
+    fork
+      u_instrument.stream(0, 100_000, u_instrument.period_for(40.0));
+    join_none
+    #(5_000.0);
+
+    // The reset lands offset after the in_clk rise that takes the frame's
+    // 16th nibble, the last of its first word
+    for (int offset = 12; offset <= 84; offset += 6) begin
+      int frame;
+      int target;
+      realtime word_in;
+      held_write_start(REG_SOFT_RESET, 1);
+      frame = 0;
+      foreach (frame_start[number])
+        frame = number + 2;
+
+      // A padded frame is known by its number, so we need a low byte that is not zero
+      if ((frame & 'hFF) == 0)
+        frame++;
+      while (!frame_start.exists(frame))
+        #(2.0);
+      word_in = u_instrument.next_rise(frame_start[frame] + 150.0);
+      target = int'($ceil((word_in + offset - 1.0) / period_ns));
+      if (cycle_start(target - latency) <= $realtime + 1.0)
+        fail($sformatf("ingest_reset_first: no time to place the reset %0d ns after the first word of frame %0d",
+                       offset, frame));
+      held_write_release(target - latency, released);
+      cut_frames.push_back(frame);
+      cut_lead.push_back(cycle_start(released + latency) - word_in);
+      reset_landed.push_back(cycle_start(released + latency));
+      while (u_spi.busy)
+        #(10.0);
+      #(1_000.0);
+      reg_write(REG_SOFT_RESET, 0);
+      reset_left.push_back(u_spi.cs_rise + 12.0 * period_ns + 30.0);
+      #(4_000.0);
+    end
+    u_instrument.stop_request = 1;
+    while (u_instrument.streaming)
+      #(1_000.0);
+    #(2_000.0);
+    stop_recording();
+    counters_delta(delta);
+
+    // Frames whose marker began in a reset may be absent; the frame before
+    // a cut one may have been cut too
+    foreach (frame_start[number]) begin
+      frame_expect[number] = EXPECT_MUST;
+      stream_frames.push_back(number);
+      foreach (cut_frames[attempt]) begin
+        if (number == cut_frames[attempt] || number == cut_frames[attempt] - 1)
+          frame_expect[number] = EXPECT_CUT;
+        else if (frame_start[number] > reset_landed[attempt] && frame_start[number] < reset_left[attempt])
+          frame_expect[number] = EXPECT_MAY;
+      end
+    end
+    recording::walk(0, "ingest_reset_first");
+    playback(0, 0, "ingest_reset_first playback");
+
+    // A padded frame whose number was lost too takes the place of the cut
+    // frame between its neighbours
+    foreach (played_numbers[index])
+      if (played_kinds[index] == FRAME_PADDED && played_numbers[index] < 0) begin
+        int previous;
+        int next;
+        previous = -1;
+        next = 1 << 30;
+        for (int other = index - 1; other >= 0 && previous < 0; other--)
+          previous = played_numbers[other];
+        for (int other = index + 1; other < played_numbers.size() && next == 1 << 30; other++)
+          if (played_numbers[other] >= 0)
+            next = played_numbers[other];
+        foreach (cut_frames[attempt])
+          if (cut_frames[attempt] > previous && cut_frames[attempt] < next) begin
+            note($sformatf("ingest_reset_first: frame %0d recorded as zero words", cut_frames[attempt]));
+            played_numbers[index] = cut_frames[attempt];
+          end
+      end
+    foreach (played_numbers[index])
+      if (played_kinds[index] == FRAME_PADDED)
+        seen_padded[played_numbers[index]] = 1;
+    foreach (cut_frames[attempt]) begin
+      note($sformatf("ingest_reset_first: reset %0d landed %0.1f ns after the first word of frame %0d came in, %s",
+                     attempt, cut_lead[attempt], cut_frames[attempt],
+                     seen_padded.exists(cut_frames[attempt]) ? "frame padded" : "frame missing"));
+      if (!seen_padded.exists(cut_frames[attempt]))
+        fail($sformatf("ingest_reset_first: frame %0d, whose first word came in %0.1f ns before the ingest reset, is not recorded padded (LOST_FRAMES rose by %0d for %0d resets)",
+                       cut_frames[attempt], cut_lead[attempt], delta[2], cut_frames.size()));
+    end
+    padded = recording::check_frames("ingest_reset_first playback");
+    if (delta[2] != padded)
+      fail($sformatf("ingest_reset_first: LOST_FRAMES rose by %0d with %0d frames padded", delta[2], padded));
+    expect_irq(IRQ_FRAME_LOST, IRQ_FRAME_LOST, "ingest_reset_first");
+    note($sformatf("ingest_reset_first: %0d resets, %0d frames padded, %0d frames played", cut_frames.size(), padded,
+                   played_numbers.size()));
+  endtask
+
+  // BADMAP_DATA read while idle, just after a recording start that fails.
+  // We mark the lowest 2,560 blocks of column 0 bad, so that a stray search
+  // of that column from block 0 would hold the allocator for 160 map words,
+  // longer than the two transfers between the start and the fetch. The load
+  // takes about 18 ms of SPI traffic.
+  task automatic run_badmap_idle_read();
+    int programs [COLUMNS];
+    int status;
+    realtime start;
+
+    for (int block = 0; block < 2560; block++)
+      factory_bad[block_key(0, block)] = 1;
+    factory_bad[block_key(3, 4095)] = 1;
+    power_on();
+    load_bad_blocks();
+    reg_write(REG_IRQ_ENABLE, IRQ_RECORD_END);
+    reg_write(REG_BADMAP_ADDR, block_key(0, 0));
+    reg_expect(REG_BADMAP_DATA, 1, "badmap_idle_read: BADMAP before the start");
+
+    // No good block at or above REC_BLOCK on column 3, so the start ends at once
+    programs = program_count;
+    reg_write(REG_CONFIG, 1);
+    reg_write(REG_REC_BLOCK, 4095);
+    reg_write(REG_COMMAND, CMD_START_RECORD);
+    start = $realtime;
+    while (irq !== 1'b1 && $realtime - start < 20_000.0)
+      #(10.0);
+    if (irq !== 1'b1)
+      fail("badmap_idle_read: no interrupt from the failed start");
+
+    // Idle since irq rose: the fetch of the new address must come first
+    reg_write(REG_BADMAP_ADDR, block_key(1, 0));
+    reg_expect(REG_BADMAP_DATA, 0, "badmap_idle_read: BADMAP read while idle after a new address");
+    note($sformatf("badmap_idle_read: read done %0.1f ns after the start command", $realtime - start));
+    reg_read(REG_STATUS, status);
+    if (status != ST_IDLE)
+      fail($sformatf("badmap_idle_read: STATUS %04h after the failed start", status));
+    expect_irq(IRQ_RECORD_END, 16'h7F, "badmap_idle_read");
+    if (program_count != programs)
+      fail("badmap_idle_read: a page was programmed");
+  endtask
diff -ruN a/tb/nand_column.sv b/tb/nand_column.sv
--- a/tb/nand_column.sv
+++ b/tb/nand_column.sv
@@ -95,6 +95,19 @@
     bit       pending = 0;
     int       array_row = -1;
 
+    // Program time of each page, drawn from a fixed sequence between the
+    // two bounds; T_PROG unless a run sets them
+    realtime     program_shortest = T_PROG;
+    realtime     program_longest = T_PROG;
+    int unsigned program_draw = 1;
+
+    // A failed page keeps what was sent, with the listed header bits
+    // inverted (bit 8 * byte + bit of the 16 header bytes), when
+    // keep_failed is set; else every byte is inverted in 5Ah
+    bit       keep_failed = 0;
+    int       failed_header_bits [$];
+    page_t    failed_sent [int];      // row: page sent by each failed program
+
     // Status: bit 7 not protected, 6 takes commands, 5 array idle, 1 result
     // of the page before the last, 0 result of the last page. The two result
     // bits are undefined while bit 6 (bit 1) or bit 5 (bit 0) is low, and we
@@ -240,11 +253,18 @@
       previous_injected = last_injected;
       previous_page_id = last_page_id;
       last_injected = 0;
-      schedule(T_PROG, TIMER_ARRAY_DONE, generation);
+      schedule(program_time(), TIMER_ARRAY_DONE, generation);
       if (array_page.cache)
         schedule(T_CACHE_BUSY, TIMER_CACHE_FREE, generation);
     endfunction
 
+    function realtime program_time();
+      if (program_longest <= program_shortest)
+        return program_shortest;
+      program_draw = program_draw * 1103515245 + 12345;
+      return program_shortest + (program_longest - program_shortest) * real'((program_draw >> 8) % 1001) / 1000.0;
+    endfunction
+
     function void finish_array();
       case (array_state)
         ARRAY_PROGRAM: begin
@@ -253,8 +273,14 @@
           last_injected = array_page.failing;
           last_page_id = array_page.index;
           if (array_page.failing) begin
-            foreach (programmed_data[i])
-              programmed_data[i] = programmed_data[i] ^ 8'h5A;
+            failed_sent[array_page.row] = array_page.data;
+            if (keep_failed) begin
+              foreach (failed_header_bits[i])
+                programmed_data[DATA_BYTES + failed_header_bits[i] / 8] ^= 8'(1 << (failed_header_bits[i] % 8));
+            end else begin
+              foreach (programmed_data[i])
+                programmed_data[i] = programmed_data[i] ^ 8'h5A;
+            end
             grown_bad[block_key(column, array_page.row >> 6)] = 1;
             failed_rows[page_key(column, array_page.row)] = 1;
             note($sformatf("%s: program of block %0d page %0d fails", name(), array_page.row >> 6,
@@ -852,4 +878,25 @@
     return (die.sequence_state == die_model::SEQ_PROGRAM_DATA) ? die.input_pointer : 0;
   endfunction
 
+  // Settings of a run
+  function automatic void set_program_time(realtime shortest, realtime longest);
+    die.program_shortest = shortest;
+    die.program_longest = longest;
+    die.program_draw = 7919 * column + 1;
+  endfunction
+
+  function automatic void keep_failed_pages(int header_bits [$]);
+    die.keep_failed = 1;
+    die.failed_header_bits = header_bits;
+  endfunction
+
+  // Byte index of the page sent by the failed program of row
+  function automatic logic [7:0] failed_page_sent(int row, int index);
+    return die.failed_sent.exists(row) ? die.failed_sent[row][index] : 8'hFF;
+  endfunction
+
+  function automatic bit failed_program_at(int row);
+    return die.failed_sent.exists(row);
+  endfunction
+
 endmodule
