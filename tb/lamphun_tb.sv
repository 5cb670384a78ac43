// Top-level testbench of lamphun
`timescale 1ns/1ps

module lamphun_tb;
  import lamphun_tb_pkg::*;

  // Clocks and reset
  real  period_ns = 8.474;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(1.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Chip
  wire  [7:0] fl_io0;
  wire  [7:0] fl_io1;
  wire  [7:0] fl_io2;
  wire  [7:0] fl_io3;
  wire  [7:0] fl_io4;
  wire  [7:0] fl_io5;
  wire  [5:0] fl_ce_n;
  wire        fl_cle;
  wire        fl_ale;
  wire        fl_we_n;
  wire        fl_re_n;
  wire        fl_wp_n;
  wire        fl_rb_n;
  wire        irq;
  wire        in_clk;
  wire  [3:0] in_data;
  wire        in_valid;
  wire        pb_clk;
  wire  [3:0] pb_data;
  wire        pb_valid;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire  [5:0] column_ready;

  // Open-drain ready/busy of the six dies, wired together
  assign fl_rb_n = &column_ready;

  lamphun dut (
    .fl_io0    (fl_io0),
    .fl_io1    (fl_io1),
    .fl_ce_n   (fl_ce_n),
    .fl_cle    (fl_cle),
    .fl_ale    (fl_ale),
    .fl_we_n   (fl_we_n),
    .fl_re_n   (fl_re_n),
    .fl_wp_n   (fl_wp_n),
    .fl_rb_n   (fl_rb_n),
    .fl_io2    (fl_io2),
    .fl_io3    (fl_io3),
    .fl_io4    (fl_io4),
    .fl_io5    (fl_io5),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .clk       (clk),
    .in_clk    (in_clk),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .pb_clk    (pb_clk),
    .pb_data   (pb_data),
    .pb_valid  (pb_valid),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Models
  nand_column u_nand0 (
    .column(0), .ce_n(fl_ce_n[0]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io0), .ready(column_ready[0]));
  nand_column u_nand1 (
    .column(1), .ce_n(fl_ce_n[1]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io1), .ready(column_ready[1]));
  nand_column u_nand2 (
    .column(2), .ce_n(fl_ce_n[2]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io2), .ready(column_ready[2]));
  nand_column u_nand3 (
    .column(3), .ce_n(fl_ce_n[3]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io3), .ready(column_ready[3]));
  nand_column u_nand4 (
    .column(4), .ce_n(fl_ce_n[4]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io4), .ready(column_ready[4]));
  nand_column u_nand5 (
    .column(5), .ce_n(fl_ce_n[5]), .cle(fl_cle), .ale(fl_ale), .we_n(fl_we_n), .re_n(fl_re_n),
    .wp_n(fl_wp_n), .io(fl_io5), .ready(column_ready[5]));

  instrument u_instrument (
    .in_clk   (in_clk),
    .in_data  (in_data),
    .in_valid (in_valid)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  playback_receiver u_receiver (
    .pb_clk   (pb_clk),
    .pb_data  (pb_data),
    .pb_valid (pb_valid)
  );

  // Pin monitors. Every monitor of the chip's outputs runs from this one
  // block on the edges of clk, and sees the pins as the edge before launched
  // them. The chip changes its outputs only on clk edges, so no change is
  // missed and its time is exact. A process triggered by the chip's outputs
  // would make the simulator evaluate the chip's logic again in every time
  // step, which halves the speed of the bench.
  realtime last_edge = 0.0;

  always @(posedge clk or negedge clk) begin
    u_nand0.sample(last_edge);
    u_nand1.sample(last_edge);
    u_nand2.sample(last_edge);
    u_nand3.sample(last_edge);
    u_nand4.sample(last_edge);
    u_nand5.sample(last_edge);
    u_receiver.sample(last_edge);
    sample_pins(last_edge);
    last_edge = $realtime;
    if ($realtime >= nand_due)
      service_flash();
  end

  // Timers of the flash models
  function automatic void service_flash();
    realtime next [COLUMNS];
    next[0] = u_nand0.service();
    next[1] = u_nand1.service();
    next[2] = u_nand2.service();
    next[3] = u_nand3.service();
    next[4] = u_nand4.service();
    next[5] = u_nand5.service();
    nand_due = 1.0e18;
    foreach (next[column])
      if (next[column] < nand_due)
        nand_due = next[column];
  endfunction

  // Changes of fl_wp_n, flash activity in a reset, and the first rise of
  // CLE with one column selected after a failing status (the replay)
  logic       wp_seen = 1'b0;
  logic       cle_seen = 1'b0;
  realtime    wp_change = -1.0;
  bit         flash_quiet = 0;
  realtime    quiet_event = -1.0;
  realtime    replay_cle = -1.0;
  int         replay_column = -1;

  function automatic void sample_pins(realtime launched);
    if (fl_wp_n !== wp_seen) begin
      wp_seen = fl_wp_n;
      wp_change = launched;
    end
    if (flash_quiet && quiet_event < 0.0 && (fl_we_n !== 1'b1 || fl_re_n !== 1'b1 || fl_ce_n !== 6'h3F))
      quiet_event = launched;
    if (fl_cle === 1'b1 && cle_seen !== 1'b1 && fail_status_seen && replay_cle < 0.0 && $onehot(~fl_ce_n)) begin
      replay_cle = launched;
      replay_column = $clog2(~fl_ce_n);
    end
    cle_seen = fl_cle;
  endfunction

  function automatic void quiet_check(realtime reset_end, string what);
    if (quiet_event >= 0.0 && quiet_event < reset_end)
      fail($sformatf("%s: flash strobe or CE# at %0.3f ns, in the reset", what, quiet_event));
    quiet_event = -1.0;
    flash_quiet = 0;
  endfunction

  // Pins at their reset values
  function automatic void check_reset_pins(string what);
    if (fl_ce_n !== 6'h3F || fl_cle !== 1'b0 || fl_ale !== 1'b0 || fl_we_n !== 1'b1
        || fl_re_n !== 1'b1 || fl_wp_n !== 1'b0)
      fail($sformatf("%s: flash pins CE# %02h CLE %b ALE %b WE# %b RE# %b WP# %b", what,
                     fl_ce_n, fl_cle, fl_ale, fl_we_n, fl_re_n, fl_wp_n));
    if ({fl_io0, fl_io1, fl_io2, fl_io3, fl_io4, fl_io5} !== 48'h0)
      fail($sformatf("%s: flash data buses driven", what));
    if (pb_clk !== 1'b0 || pb_data !== 4'h0 || pb_valid !== 1'b0)
      fail($sformatf("%s: playback pins %b %01h %b", what, pb_clk, pb_data, pb_valid));
    if (irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("%s: irq %b spi_miso %b", what, irq, spi_miso));
  endfunction

  // Register access
  task automatic reg_write(int address, int value);
    logic [15:0] unused;
    u_spi.transfer(1'b1, address, 16'(value), unused);
  endtask

  task automatic reg_read(int address, output int value);
    logic [15:0] data;
    u_spi.transfer(1'b0, address, 16'h0000, data);
    value = data;
  endtask

  task automatic reg_expect(int address, int expected, string what);
    int value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic wait_status(int mask, int value, realtime timeout, string what);
    realtime start;
    int status;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime - start > timeout) begin
        fail($sformatf("timed out waiting for %s (STATUS %04h)", what, status));
        return;
      end
      #(5_000.0);
    end
  endtask

  // The bits of check in IRQ_STATUS must be expected; they are cleared
  task automatic expect_irq(int expected, int check, string what);
    int value;
    reg_read(REG_IRQ_STATUS, value);
    if ((value & check) != expected)
      fail($sformatf("%s: IRQ_STATUS %04h, expected %04h in %04h", what, value, expected, check));
    reg_write(REG_IRQ_STATUS, value & check);
  endtask

  // Run control
  string   test_name = "";
  realtime watchdog_ns = 8_000_000.0;

  task automatic finish_run();
    #(1_000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    flash_quiet = 1;
    u_receiver.rx.clock_period = 2.0 * period_ns;
    #(150.0);
    check_reset_pins("rst_n low");
    #(u_instrument.next_rise($realtime) + 3.0 - $realtime);
    rst_n = 1'b1;
    pb_written = '{default: -1};
    quiet_check($realtime, "rst_n");
    u_spi.check_idle = 1;
    wait_status(ST_IDLE, ST_IDLE, 100_000.0, "idle after reset");
    if (fl_wp_n !== 1'b0 || wp_change > 150.0)
      fail($sformatf("fl_wp_n %b, last changed at %0.3f ns, with CONFIG clear", fl_wp_n, wp_change));
  endtask

  task automatic load_bad_blocks();
    foreach (factory_bad[key]) begin
      reg_write(REG_BADMAP_ADDR, key);
      reg_write(REG_BADMAP_DATA, 1);
    end
  endtask

  function automatic int first_good(int column, int block);
    while (factory_bad.exists(block_key(column, block)) || grown_bad.exists(block_key(column, block)))
      block++;
    return block;
  endfunction

  // Counters
  // LOST_FRAMES, CORRECTED, ERASED_COLUMNS and UNRECOVERABLE at indices
  // 2 to 5, as their offsets from PROGRAM_FAILS
  task automatic read_counters(output int values [7]);
    values = '{default: 0};
    for (int index = 2; index < 6; index++)
      reg_read(REG_PROGRAM_FAILS + index, values[index]);
  endtask

  // Recording
  task automatic set_frame_length(int length);
    frame_length = length;
    u_instrument.frame_length = length;
    reg_write(REG_FRAME_LEN, length);
  endtask

  task automatic start_recording(int block);
    frame_expect.delete();
    stream_frames.delete();
    log_start = program_count;
    reg_write(REG_CONFIG, 1);
    reg_write(REG_REC_BLOCK, block);
    reg_write(REG_COMMAND, CMD_START_RECORD);
    wait_status(ST_RECORDING, ST_RECORDING, 50_000.0, "recording to start");
  endtask

  task automatic read_recording_registers();
    int value;
    reg_read(REG_STRIPES_LO, value);
    stripes_written = value;
    reg_read(REG_STRIPES_HI, value);
    stripes_written += value << 16;
    for (int column = 0; column < COLUMNS; column++) begin
      reg_read(REG_REC_FIRST0 + column, value);
      rec_first[column] = value;
    end
  endtask

  task automatic stop_recording();
    reg_write(REG_COMMAND, CMD_STOP_RECORD);
    wait_status(ST_RECORDING | ST_STOPPING | ST_IDLE, ST_IDLE, 3_000_000.0, "recording to stop");
    read_recording_registers();
    expect_irq(IRQ_RECORD_END, IRQ_RECORD_END, "stop");
  endtask

  // Frames first to first + count - 1 at a payload rate, all expected back
  task automatic stream(int first, int count, real rate);
    for (int frame = first; frame < first + count; frame++) begin
      frame_expect[frame] = EXPECT_MUST;
      stream_frames.push_back(frame);
    end
    u_instrument.stream(first, count, u_instrument.period_for(rate));
  endtask

  task automatic record(int block, int first, int count, real rate);
    start_recording(block);
    stream(first, count, rate);
    #(2_000.0);
    stop_recording();
  endtask

  function automatic int stripes_for(int frames);
    return (frames * frame_length + 8191) / 8192;
  endfunction

  // Playback of the last recording from REC_FIRST; registers that already
  // hold the value are not written again
  int pb_written [8] = '{default: -1};

  task automatic write_once(int index, int address, int value);
    if (pb_written[index] != value)
      reg_write(address, value);
    pb_written[index] = value;
  endtask

  task automatic start_playback(int mask, int stripes);
    for (int column = 0; column < COLUMNS; column++)
      write_once(column, REG_PB_BLOCK0 + column, rec_first[column]);
    write_once(6, REG_PB_STRIPES, stripes);
    write_once(7, REG_PB_ERASE_MASK, mask);
    u_receiver.expecting = 1;
    u_receiver.listen();
    reg_write(REG_COMMAND, CMD_START_PLAYBACK);
  endtask

  task automatic finish_playback(string what);
    wait_status(ST_PLAYING, 0, 5_000_000.0, {what, " to end"});
    while ($realtime - u_receiver.rx.last_valid < 2_000.0)
      #(1_000.0);
    u_receiver.stop_listening();
    u_receiver.expecting = 0;
    if (u_receiver.rx.partial())
      fail($sformatf("%s: output ended inside a frame", what));
    note($sformatf("%s: %0d frames received", what, played_numbers.size()));
  endtask

  task automatic playback(int mask, int stripes, string what);
    start_playback(mask, stripes);
    finish_playback(what);
    expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END, what);
  endtask

  // Program-failure response, counted as the specification defines: from
  // the core clock edge that captures the failing status byte (three core
  // cycles after the edge that launched RE#) to the edge that launches the
  // first rise of CLE with the failed column's CE# alone
  function automatic int fail_response(int column);
    if (!fail_status_seen || fail_status_column != column) begin
      fail($sformatf("no failing status seen on column %0d", column));
      return -1;
    end
    if (replay_cle < 0.0 || replay_column != column) begin
      fail($sformatf("no replay command on column %0d after its failing status", column));
      return -1;
    end
    return int'((replay_cle - fail_status_time) / period_ns + 0.5) - 3;
  endfunction

  // Runs
  `include "lamphun_tb_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "end_of_block")
      watchdog_ns = 100_000_000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog in %s at %0.3f ns", test_name, $realtime);
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "fail_data": run_fail_data();
      "fail_parity": run_fail_parity();
      "playback": run_playback();
      "secded": run_secded();
      "badblock": run_badblock();
      "erase": run_erase();
      "resets": run_resets();
      "spi": run_spi();
      "stop_closing": run_stop_closing();
      "closing_any_move": run_closing_any_move();
      "overflow": run_overflow();
      "end_of_block": run_end_of_block();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
