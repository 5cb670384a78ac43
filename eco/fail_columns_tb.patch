diff --git a/tb/lamphun_tb.sv b/tb/lamphun_tb.sv
index e54e07a..2aee402 100644
--- a/tb/lamphun_tb.sv
+++ b/tb/lamphun_tb.sv
@@ -435,6 +435,7 @@ module lamphun_tb;
       "stop_closing": run_stop_closing();
       "closing_any_move": run_closing_any_move();
       "overflow": run_overflow();
+      "fail_columns": run_fail_columns();
       "end_of_block": run_end_of_block();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
diff --git a/tb/lamphun_tb_pkg.sv b/tb/lamphun_tb_pkg.sv
index afb735b..f99fea8 100644
--- a/tb/lamphun_tb_pkg.sv
+++ b/tb/lamphun_tb_pkg.sv
@@ -23,6 +23,7 @@ package lamphun_tb_pkg;
   localparam int REG_UNRECOVERABLE  = 'h10;
   localparam int REG_STRIPES_LO     = 'h11;
   localparam int REG_STRIPES_HI     = 'h12;
+  localparam int REG_FAIL_COLUMNS   = 'h13;
   localparam int REG_REC_FIRST0     = 'h18;
   localparam int REG_PB_BLOCK0      = 'h20;
   localparam int REG_PB_STRIPES     = 'h26;
@@ -189,6 +190,10 @@ package lamphun_tb_pkg;
   int fail_status_column = -1;
   realtime fail_status_time = 0.0;
 
+  // The RE# fall of the status read cycle in which each column last showed
+  // an injected failure
+  realtime fail_status_last [COLUMNS] = '{default: -1.0};
+
   // Recording under test and what came back from playback
   int  frame_length = 1020;
   int  stream_frames [$];         // frames of the recording, in order
diff --git a/tb/lamphun_tb_runs.svh b/tb/lamphun_tb_runs.svh
index a955dbb..fa0dc49 100644
--- a/tb/lamphun_tb_runs.svh
+++ b/tb/lamphun_tb_runs.svh
@@ -650,6 +650,287 @@
     expect_range(delta[4], 1, 1, "closing_any_move playback: ERASED_COLUMNS");
   endtask
 
+  // FAIL_COLUMNS: a failure on every column, clearing writes that land
+  // before, with and after a failure, two columns failing in one status
+  // read, and the resets
+  int fail_columns_bits;
+  int fail_columns_latest;
+  int fail_columns_fails;
+  int fail_columns_latency;
+  int fail_columns_delay;
+  int fail_columns_landed [int];
+
+  // Core cycle n begins with the clk rise at 1 ns plus n periods
+  function automatic int core_cycle(realtime at);
+    return int'($floor((at - 1.0) / period_ns + 0.25));
+  endfunction
+
+  function automatic realtime cycle_start(int cycle);
+    return 1.0 + cycle * period_ns;
+  endfunction
+
+  // After a mismatch the expected value follows the register, so that
+  // one fault is reported once
+  task automatic expect_fail_columns(string what);
+    int value;
+    int expected;
+    expected = (fail_columns_latest << 8) | fail_columns_bits;
+    reg_read(REG_FAIL_COLUMNS, value);
+    if (value != expected) begin
+      fail($sformatf("fail_columns: %s: FAIL_COLUMNS reads %04h, expected %04h", what, value, expected));
+      fail_columns_bits = value & 'h3F;
+      fail_columns_latest = (value >> 8) & 7;
+    end
+  endtask
+
+  // A held write waits before its last SCLK rise. It is released 2 ns
+  // after the clk rise of cycle, or of the next cycle if that has passed.
+  task automatic held_write_start(int address, int value);
+    u_spi.hold_last = 1;
+    fork
+      reg_write(address, value);
+    join_none
+    wait (u_spi.holding);
+  endtask
+
+  task automatic held_write_release(int cycle, output int released);
+    realtime release_time;
+    release_time = cycle_start(cycle) + 2.0;
+    if (release_time <= $realtime)
+      release_time = cycle_start(core_cycle($realtime) + 1) + 2.0;
+    #(release_time - $realtime);
+    released = core_cycle($realtime);
+    u_spi.hold_last = 0;
+  endtask
+
+  // Clears IRQ_STATUS bit 3 with a held write. irq falls one core cycle
+  // after the bit, which gives the cycles from a release to the landing of
+  // any write. Later writes are placed by that figure, so it must not move.
+  task automatic clear_program_fail(string what);
+    int released;
+    int latency;
+    if (irq !== 1'b1)
+      fail($sformatf("fail_columns: irq low %s", what));
+    held_write_start(REG_IRQ_STATUS, IRQ_PROGRAM_FAIL);
+    held_write_release(core_cycle($realtime) + 1, released);
+    repeat (40)
+      if (irq === 1'b1)
+        @(negedge clk);
+    if (irq !== 1'b0) begin
+      fail($sformatf("fail_columns: irq high after IRQ_STATUS bit 3 was cleared %s", what));
+      return;
+    end
+    latency = core_cycle($realtime) - 1 - released;
+    if (fail_columns_latency >= 0 && latency != fail_columns_latency)
+      fail($sformatf("fail_columns: a held write landed %0d cycles after its release, before %0d", latency,
+                     fail_columns_latency));
+    fail_columns_latency = latency;
+  endtask
+
+  // The next program of every column in columns fails, and they must fail
+  // in one status read. With mask set, a write of mask to FAIL_COLUMNS is
+  // held and made to land offset core cycles after the cycle in which
+  // IRQ_STATUS bit 3 takes the failure. The offset that it got is counted
+  // in fail_columns_landed.
+  task automatic column_failure(int columns [$], int mask, int offset);
+    realtime armed;
+    realtime status_read;
+    int trigger;
+    int released;
+    int failed;
+    int landed;
+    int highest;
+    int failed_bits;
+    int status;
+    bit together;
+    string what;
+    what = $sformatf("column %0d", columns[0]);
+    if (columns.size() > 1)
+      what = $sformatf("columns %0d and %0d", columns[0], columns[1]);
+    if (irq !== 1'b0)
+      fail($sformatf("fail_columns: irq high before the failure of %s", what));
+    armed = $realtime;
+    foreach (columns[index])
+      fail_program[(columns[index] << 16) | program_count[columns[index]]] = 1;
+    if (mask != 0)
+      held_write_start(REG_FAIL_COLUMNS, mask);
+
+    // Status read that shows the failures
+    status_read = -1.0;
+    while ($realtime - armed < 1_000_000.0) begin
+      bit seen;
+      seen = 1;
+      foreach (columns[index])
+        if (fail_status_last[columns[index]] <= armed)
+          seen = 0;
+      if (seen) begin
+        status_read = fail_status_last[columns[0]];
+        break;
+      end
+      @(negedge clk);
+    end
+    if (status_read < 0.0) begin
+      fail($sformatf("fail_columns: no failing status read on %s", what));
+      u_spi.hold_last = 0;
+      return;
+    end
+    together = 1;
+    foreach (columns[index])
+      if (fail_status_last[columns[index]] != status_read) begin
+        fail($sformatf("fail_columns: %s failed in different status reads, at %0.3f and %0.3f ns", what,
+                       status_read, fail_status_last[columns[index]]));
+        together = 0;
+      end
+    if (columns.size() > 1 && together)
+      note($sformatf("fail_columns: %s failed in one status read, RE# at %0.3f ns", what, status_read));
+    trigger = core_cycle(status_read);
+
+    // irq rises one core cycle after IRQ_STATUS bit 3 is set
+    fork
+      if (mask != 0)
+        held_write_release(trigger + fail_columns_delay + offset - fail_columns_latency, released);
+      begin
+        repeat (200)
+          if (irq !== 1'b1)
+            @(negedge clk);
+        failed = core_cycle($realtime) - 1;
+      end
+    join
+    if (irq !== 1'b1) begin
+      fail($sformatf("fail_columns: irq stays low after the failure of %s", what));
+      return;
+    end
+    fail_columns_delay = failed - trigger;
+
+    // A write that lands in the cycle of the failure, or before it, leaves
+    // the failed column's bit set
+    highest = 0;
+    failed_bits = 0;
+    foreach (columns[index]) begin
+      failed_bits |= 1 << columns[index];
+      if (columns[index] > highest)
+        highest = columns[index];
+    end
+    if (mask == 0) begin
+      fail_columns_bits |= failed_bits;
+    end else begin
+      landed = released + fail_columns_latency - failed;
+      fail_columns_landed[landed] = fail_columns_landed.exists(landed) ? fail_columns_landed[landed] + 1 : 1;
+      note($sformatf("fail_columns: write of %02h landed %0d cycles after the failure of %s", mask, landed, what));
+      if (landed > 0)
+        fail_columns_bits = (fail_columns_bits | failed_bits) & ~mask;
+      else
+        fail_columns_bits = (fail_columns_bits & ~mask) | failed_bits;
+    end
+    fail_columns_latest = highest;
+    fail_columns_fails += columns.size();
+    expect_fail_columns($sformatf("after the failure of %s", what));
+    reg_expect(REG_PROGRAM_FAILS, fail_columns_fails, {"fail_columns: after the failure of ", what});
+    reg_read(REG_IRQ_STATUS, status);
+    if ((status & IRQ_PROGRAM_FAIL) == 0)
+      fail($sformatf("fail_columns: IRQ_STATUS %04h after the failure of %s", status, what));
+    clear_program_fail({"after the failure of ", what});
+  endtask
+
+  task automatic run_fail_columns();
+    int order [6] = '{2, 5, 0, 4, 1, 3};
+    int meeting [3] = '{0, 2, 1};
+    int offsets [3] = '{0, -1, 1};
+    int columns [$];
+    int clearing;
+    int written;
+    power_on();
+    fail_columns_bits = 0;
+    fail_columns_latest = 0;
+    fail_columns_fails = 0;
+    fail_columns_latency = -1;
+    fail_columns_delay = 0;
+    expect_fail_columns("after rst_n");
+    reg_write(REG_IRQ_ENABLE, IRQ_PROGRAM_FAIL);
+    start_recording(16);
+    fork
+      u_instrument.stream(0, 1000, u_instrument.period_for(40.0));
+    join_none
+
+    // One failure per column, in an order that moves bits 10:8 both ways
+    foreach (order[index]) begin
+      columns = '{order[index]};
+      column_failure(columns, 0, 0);
+    end
+    note($sformatf("fail_columns: IRQ_STATUS bit 3 set %0d cycles after the status RE# fall", fail_columns_delay));
+
+    // Writes to bits that are not W1C
+    reg_write(REG_FAIL_COLUMNS, 'hF8C0);
+    expect_fail_columns("after a write to bits 15:11 and 7:6");
+    reg_write(REG_FAIL_COLUMNS, 'h0700);
+    expect_fail_columns("after a write to bits 10:8");
+    reg_write(REG_FAIL_COLUMNS, 'h0005);
+    fail_columns_bits &= ~'h05;
+    expect_fail_columns("after clearing bits 0 and 2");
+
+    // Clearing writes in the cycle of a failure, one before and one after.
+    // Each also clears another set bit.
+    foreach (offsets[index]) begin
+      clearing = 1 << meeting[index];
+      for (int other = 5; other >= 0; other--)
+        if (other != meeting[index] && (fail_columns_bits & (1 << other)) != 0) begin
+          clearing |= 1 << other;
+          break;
+        end
+      columns = '{meeting[index]};
+      column_failure(columns, clearing, offsets[index]);
+    end
+
+    // Columns 4 and 5 are programmed together, so their statuses come in
+    // one read
+    columns = '{4, 5};
+    column_failure(columns, 0, 0);
+
+    u_instrument.stop_request = 1;
+    while (u_instrument.streaming)
+      #(1_000.0);
+    #(2_000.0);
+    stop_recording();
+    expect_fail_columns("after the recording");
+    reg_write(REG_FAIL_COLUMNS, 0);
+    expect_fail_columns("after a write of 0");
+
+    foreach (fail_columns_landed[offset])
+      note($sformatf("fail_columns: %0d clearing writes landed %0d cycles after a failure",
+                     fail_columns_landed[offset], offset));
+    if (!fail_columns_landed.exists(0))
+      fail("fail_columns: no clearing write landed in the cycle of a failure");
+    if (!fail_columns_landed.exists(-1) || !fail_columns_landed.exists(1))
+      fail("fail_columns: no clearing write landed one cycle before or after a failure");
+
+    // Soft resets keep it
+    reg_write(REG_SOFT_RESET, 7);
+    expect_fail_columns("in the soft resets");
+    reg_write(REG_SOFT_RESET, 0);
+    wait_status(ST_IDLE, ST_IDLE, 100_000.0, "idle after the soft resets");
+    reg_write(REG_SOFT_RESET, 8);
+    expect_fail_columns("after the soft resets");
+    reg_expect(REG_PROGRAM_FAILS, fail_columns_fails, "fail_columns: after the soft resets");
+
+    written = fail_columns_bits;
+    reg_write(REG_FAIL_COLUMNS, 'h003F);
+    fail_columns_bits = 0;
+    expect_fail_columns($sformatf("after clearing bits %02h", written));
+
+    // rst_n clears it
+    rst_n = 1'b0;
+    flash_quiet = 1;
+    #(150.0);
+    check_reset_pins("fail_columns: rst_n low");
+    #(u_instrument.next_rise($realtime) + 3.0 - $realtime);
+    rst_n = 1'b1;
+    quiet_check($realtime, "fail_columns: rst_n");
+    wait_status(ST_IDLE, ST_IDLE, 100_000.0, "idle after a second rst_n");
+    fail_columns_latest = 0;
+    expect_fail_columns("after a second rst_n");
+    reg_expect(REG_PROGRAM_FAILS, 0, "fail_columns: after a second rst_n");
+  endtask
+
   // Register map: reset values, types and field widths
   task automatic run_spi();
     int value;
diff --git a/tb/nand_column.sv b/tb/nand_column.sv
index eacd48e..7db6709 100644
--- a/tb/nand_column.sv
+++ b/tb/nand_column.sv
@@ -742,6 +742,7 @@ module nand_column (
           if ((ready_array() && last_injected) || (ready_io && previous_injected)) begin
             last_injected = 0;
             previous_injected = 0;
+            fail_status_last[column] = now_time;
             if (!fail_status_seen) begin
               fail_status_seen = 1;
               fail_status_column = column;
diff --git a/tb/spi_master.sv b/tb/spi_master.sv
index a2f6f46..70053e8 100644
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -18,6 +18,8 @@ module spi_master (
   realtime  cs_high = 250.0;
   int       transfers = 0;
   bit       check_idle = 0;
+  bit       hold_last = 0;
+  bit       holding = 0;
 
   initial begin
     spi_sclk = 1'b0;
@@ -48,6 +50,14 @@ module spi_master (
     cs_fall = $realtime;
     #(HALF_PERIOD);
     for (int index = 31; index >= 32 - bits; index--) begin
+      // With hold_last set, the last rise waits until it is cleared, so that
+      // a run can choose the core cycle in which a write lands. SCLK may stay
+      // low for any time.
+      if (index == 0 && hold_last) begin
+        holding = 1;
+        wait (!hold_last);
+        holding = 0;
+      end
       spi_sclk = 1'b1;
       sclk_rise = $realtime;
       if (index >= 16 || write) begin
