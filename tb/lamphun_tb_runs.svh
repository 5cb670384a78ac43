// Runs of lamphun_tb, one task per +test name

  // Playback that is stopped once frames frames have arrived; the output
  // ends at the next frame boundary
  task automatic playback_frames(int mask, int frames, string what);
    realtime start;
    start_playback(mask, 0);
    start = $realtime;
    while (played_numbers.size() < frames && $realtime - start < 2_000_000.0)
      #(1_000.0);
    if (played_numbers.size() < frames)
      fail($sformatf("%s: %0d frames in 2 ms", what, played_numbers.size()));
    reg_write(REG_COMMAND, CMD_STOP_PLAYBACK);
    finish_playback(what);
    if (played_numbers.size() > frames + 2)
      fail($sformatf("%s: %0d frames after a stop at %0d", what, played_numbers.size(), frames));
    expect_irq(0, IRQ_RECORD_END | IRQ_ERASE_END, what);
    reg_write(REG_IRQ_STATUS, IRQ_PLAYBACK_END);
  endtask

  // Counter deltas over a step: PROGRAM_FAILS, LOST_PAGES, LOST_FRAMES,
  // CORRECTED, ERASED_COLUMNS, UNRECOVERABLE
  int counters_before [7];
  int counters_after [7];

  task automatic counters_mark();
    read_counters(counters_before);
  endtask

  task automatic counters_delta(output int delta [7]);
    read_counters(counters_after);
    for (int index = 0; index < 7; index++)
      delta[index] = counters_after[index] - counters_before[index];
  endtask

  function automatic void expect_range(int value, int low, int high, string what);
    if (value < low || value > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
  endfunction

  // Time at which the instrument sent stream byte position of the recording
  function automatic realtime byte_sent(longint position);
    int index;
    int offset;
    index = int'(position / frame_length);
    offset = int'(position % frame_length);
    return frame_start[stream_frames[index]] + (8 + 2 * offset + 1) * 10.0;
  endfunction

  // Sustained recording at 40 MB/s
  task automatic run_workload();
    int count;
    int value;
    int previous;
    real rate;
    realtime window;
    bit none [int];
    power_on();
    count = 50;
    start_recording(16);
    fork
      stream(0, count, 40.0);
      begin
        previous = 0;
        repeat (3) begin
          int low;
          int high;
          #(350_000.0);
          reg_read(REG_STRIPES_LO, low);
          reg_read(REG_STRIPES_HI, high);
          value = low + (high << 16);
          if (value < previous || value > stripes_for(count))
            fail($sformatf("STRIPES %0d while recording, after %0d", value, previous));
          previous = value;
        end
      end
    join
    #(2_000.0);
    stop_recording();
    reg_expect(REG_LOST_FRAMES, 0, "workload");
    reg_expect(REG_PROGRAM_FAILS, 0, "workload");
    reg_expect(REG_LOST_PAGES, 0, "workload");
    if (stripes_written != stripes_for(count))
      fail($sformatf("%0d stripes written, expected %0d", stripes_written, stripes_for(count)));
    for (int column = 0; column < COLUMNS; column++)
      if (rec_first[column] != 16)
        fail($sformatf("REC_FIRST%0d is %0d", column, rec_first[column]));
    recording::walk(1, "workload");
    if (recording::moves != 0 || recording::lost != 0)
      fail("workload: pages moved or lost");
    foreach (recording::last_filled[stripe])
      if (recording::last_filled[stripe] != 3)
        fail($sformatf("workload: stripe %0d filled column %0d last", stripe, recording::last_filled[stripe]));
    foreach (program_cached[key])
      if (program_cached[key])
        fail($sformatf("workload: cache program on column %0d", key >> 20));
    counters_mark();
    playback_frames(0, 9, "workload playback");
    recording::compare(0, 0, none, "workload playback");
    counters_delta(counters_after);
    if (counters_after[3] != 0 || counters_after[4] != 0 || counters_after[5] != 0)
      fail("workload playback: corrections or erasures counted");
    window = frame_end[count - 1] - frame_start[0];
    rate = real'(count * frame_length) / window * 1000.0;
    if (errors == 0)
      $display("FIGURE record_mbps %0.2f", rate);
  endtask

  // Program failure on column first at stripe 0 at 40 MB/s. With second
  // set, column second fails stripe 1 while first is catching up.
  task automatic run_program_failure(int first, int second, int mask, string what, output int response);
    int count;
    int value;
    int replay_block;
    int delta [7];
    bit none [int];
    count = 41;
    fail_program[(first << 16) | 0] = 1;
    if (second >= 0)
      fail_program[(second << 16) | 1] = 1;
    power_on();
    reg_write(REG_IRQ_ENABLE, IRQ_PROGRAM_FAIL);
    record(16, 0, count, 40.0);
    response = fail_response(first);
    note($sformatf("%s: program failure answered after %0d core cycles", what, response));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with a program failure enabled", what));
    expect_irq(IRQ_PROGRAM_FAIL, IRQ_PROGRAM_FAIL | IRQ_FRAME_LOST, what);
    #(100.0);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after IRQ_STATUS cleared", what));
    reg_expect(REG_PROGRAM_FAILS, (second >= 0) ? 2 : 1, what);
    reg_expect(REG_LOST_PAGES, (second >= 0) ? 1 : 0, what);
    reg_expect(REG_LOST_FRAMES, 0, what);
    recording::walk(1, what);
    if (recording::moves != ((second >= 0) ? 2 : 1) || recording::lost != ((second >= 0) ? 1 : 0))
      fail($sformatf("%s: %0d moves and %0d lost pages", what, recording::moves, recording::lost));

    // The replay: same page, new block, 15h, and 15h only on that column
    replay_block = -1;
    if (program_count[first] < 2 || (program_rows[log_key(first, 1)] & 63) != 0
        || !program_cached[log_key(first, 1)])
      fail($sformatf("%s: second program of column %0d is not a cached replay of page 0", what, first));
    else
      replay_block = program_rows[log_key(first, 1)] >> 6;
    if (recording::moved[1] != first)
      fail($sformatf("%s: stripe 1 carries move record %0d", what, recording::moved[1]));
    foreach (program_cached[key])
      if (program_cached[key] && (key >> 20) != first)
        fail($sformatf("%s: cache program on column %0d", what, key >> 20));

    // A data column filled last while it catches up
    if (first < 4 && recording::last_filled[2] != first)
      fail($sformatf("%s: stripe 2 filled column %0d last", what, recording::last_filled[2]));
    if (second >= 0 && recording::moved[2] != second)
      fail($sformatf("%s: stripe 2 carries move record %0d", what, recording::moved[2]));

    // A parity page built later crosses after its stripe's data is complete
    if (first >= 4) begin
      for (int stripe = 2; stripe <= 4; stripe++) begin
        int index;
        index = -1;
        for (int k = 0; k < program_count[0]; k++)
          if ((program_rows[log_key(0, k)] & 63) == stripe)
            index = k;
        if (index >= 0 && u_nand0.program_started_at(index) < byte_sent(longint'(stripe + 1) * 8192 - 1))
          fail($sformatf("%s: stripe %0d crossed before its data was complete", what, stripe));
      end
    end

    counters_mark();
    playback_frames(mask, 17, {what, " playback"});
    recording::compare(0, 0, none, {what, " playback"});
    counters_delta(delta);
    expect_range(delta[5], 0, 0, {what, " UNRECOVERABLE"});
    if (replay_block >= 0 && !read_log.exists(page_key(first, row_of(replay_block, 0))))
      fail($sformatf("%s: playback never read the replayed page", what));
    if (response > 8)
      fail($sformatf("%s: program failure answered after %0d core cycles", what, response));
  endtask

  task automatic run_fail_data();
    int response;
    run_program_failure(0, 3, 6'h20, "fail_data", response);
    if (response >= 0)
      $display("FIGURE fail_response_cycles %0d", response);
  endtask

  task automatic run_fail_parity();
    int response;
    run_program_failure(4, -1, 6'h21, "fail_parity", response);
    if (response >= 0)
      $display("FIGURE fail_response_cycles_parity %0d", response);
  endtask

  // Frames back to back at the full rate of the ingest port, above what the
  // flash can take: a frame that cannot be taken whole is padded with zero
  // words and counted in LOST_FRAMES
  task automatic run_overflow();
    int count;
    int lost;
    int good;
    int last;
    power_on();
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME_LOST);
    count = 40;
    start_recording(16);

    // FRAME_LEN written while recording is stored at once, and the
    // recording keeps the length it started with
    fork
      stream(0, count, 50.0);
      begin
        #(100_000.0);
        reg_write(REG_FRAME_LEN, 16);
        reg_expect(REG_FRAME_LEN, 16, "FRAME_LEN written while recording");
      end
    join
    #(2_000.0);
    stop_recording();
    reg_write(REG_FRAME_LEN, frame_length);
    if (irq !== 1'b1)
      fail("overflow: irq low with a frame lost");
    expect_irq(IRQ_FRAME_LOST, IRQ_FRAME_LOST | IRQ_PROGRAM_FAIL, "overflow");
    reg_read(REG_LOST_FRAMES, lost);

    // Recorded frames in order, whole or padded
    recording::walk(0, "overflow");
    recording::recorded_frames("overflow");
    good = 0;
    last = -1;
    foreach (played_numbers[index]) begin
      if (played_kinds[index] == FRAME_GOOD)
        good++;
      if (played_numbers[index] >= 0) begin
        if (played_numbers[index] <= last || played_numbers[index] >= count)
          fail($sformatf("overflow: frame %0d recorded after frame %0d", played_numbers[index], last));
        last = played_numbers[index];
      end
    end
    note($sformatf("overflow: %0d of %0d frames recorded whole, %0d recorded, LOST_FRAMES %0d", good, count,
                   played_numbers.size(), lost));
    if (lost == 0)
      fail("overflow: no frame lost at the full rate of the ingest port");
    if (lost != count - good)
      fail($sformatf("overflow: LOST_FRAMES %0d with %0d of %0d frames recorded whole", lost, good, count));
    // A frame whose first word finds the FIFO full is counted but not
    // recorded, so only the frames cut part way appear padded.
    if (played_numbers.size() == good)
      fail("overflow: no padded frame recorded for a frame cut at the full FIFO");
  endtask

  // Playback with erased columns, stops, zero words and refused starts
  task automatic run_playback();
    int delta [7];
    int status;
    int programs;
    bit none [int];
    bit first_stripe [int];
    power_on();
    record(16, 0, 9, 40.0);
    recording::walk(1, "playback");

    // Whole recording, with starts refused while playing and Q erased from
    // the stripe whose read starts after the mask is written
    counters_mark();
    programs = program_count[0];
    start_playback(0, 0);
    #(30_000.0);
    reg_write(REG_COMMAND, CMD_START_RECORD);
    reg_write(REG_COMMAND, CMD_START_ERASE);
    reg_write(REG_COMMAND, CMD_START_PLAYBACK);
    reg_read(REG_STATUS, status);
    if (status != ST_PLAYING)
      fail($sformatf("STATUS %04h while playing", status));
    write_once(7, REG_PB_ERASE_MASK, 6'h20);
    finish_playback("playback whole");
    expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END | IRQ_RECORD_END | IRQ_ERASE_END, "playback whole");
    recording::compare(1, 0, none, "playback whole");
    if (program_count[0] != programs || erase_count[0] != 0)
      fail("a start was taken while playing");
    counters_delta(delta);
    expect_range(delta[3] + delta[5], 0, 0, "playback whole: CORRECTED and UNRECOVERABLE");
    expect_range(delta[4], 0, 1, "playback whole: ERASED_COLUMNS after the mask change");

    // One and two erased columns, data and parity, read from stripe 0's
    // first share (a data column with Q is in fail_parity)
    counters_mark();
    playback_frames(6'h01, 3, "playback mask 01");
    recording::compare(0, 0, none, "playback mask 01");
    counters_delta(delta);
    expect_range(delta[4], 1, 2, "playback mask 01: ERASED_COLUMNS");

    counters_mark();
    playback_frames(6'h11, 3, "playback mask 11");
    recording::compare(0, 0, none, "playback mask 11");
    counters_delta(delta);
    expect_range(delta[4], 2, 4, "playback mask 11: ERASED_COLUMNS");

    // Column 0 unreadable in the flash and column 1 forced: two data columns
    corrupt_column[0] = 1;
    counters_mark();
    playback_frames(6'h02, 3, "playback corrupt 0, mask 02");
    recording::compare(0, 0, none, "playback corrupt 0, mask 02");
    counters_delta(delta);
    expect_range(delta[4], 2, 4, "playback corrupt 0: ERASED_COLUMNS");
    expect_range(delta[5], 0, 0, "playback corrupt 0: UNRECOVERABLE");

    // Three erasures: stripe 0 sent as zero words
    counters_mark();
    first_stripe[0] = 1;
    u_receiver.rx.judge = 0;
    playback_frames(6'h06, 3, "playback three erased");
    u_receiver.rx.judge = 1;
    recording::compare(0, 0, first_stripe, "playback three erased");
    counters_delta(delta);
    expect_range(delta[5], 1, 2, "playback three erased: UNRECOVERABLE");
    corrupt_column[0] = 0;
    expect_irq(IRQ_UNRECOVERABLE, IRQ_UNRECOVERABLE, "playback three erased");

    // Every column forced erased: no header can be read, so stripe 0 is
    // unrecoverable and playback ends there with nothing but zeros sent
    counters_mark();
    playback(6'h3F, 0, "playback all erased");
    foreach (played_bytes[index])
      if (played_bytes[index] != 8'h00) begin
        fail($sformatf("playback all erased: byte %0d is %02h", index, played_bytes[index]));
        break;
      end
    counters_delta(delta);
    expect_range(delta[4], 6, 6, "playback all erased: ERASED_COLUMNS");
    expect_range(delta[5], 1, 1, "playback all erased: UNRECOVERABLE");
    expect_irq(IRQ_UNRECOVERABLE, IRQ_UNRECOVERABLE, "playback all erased");
  endtask

  // SEC-DED: single errors corrected, double errors make erasures
  task automatic run_secded();
    int delta [7];
    bit none [int];
    power_on();
    record(16, 0, 9, 40.0);
    recording::walk(1, "secded");

    // Stripe 0 is page 0 and stripe 1 page 1 of block 16. Stripe 1 holds
    // data only in column 0. Column 1 has a single error in each of its
    // four sectors of stripe 0, which CORRECTED counts as four sectors.
    read_flip[byte_key(0, row_of(16, 0), 600)] = 8'h08;
    read_flip[byte_key(4, row_of(16, 0), 1500)] = 8'h40;
    read_flip[byte_key(3, row_of(16, 0), 900)] = 8'h04;
    read_flip[byte_key(1, row_of(16, 0), 100)] = 8'h01;
    read_flip[byte_key(1, row_of(16, 0), 700)] = 8'h10;
    read_flip[byte_key(1, row_of(16, 0), 1100)] = 8'h40;
    read_flip[byte_key(1, row_of(16, 0), 1900)] = 8'h02;
    read_flip[byte_key(2, row_of(16, 1), 5)] = 8'h01;
    read_flip[byte_key(3, row_of(16, 1), 1600)] = 8'h02;
    read_flip[byte_key(3, row_of(16, 1), 1700)] = 8'h10;
    read_flip[byte_key(1, row_of(16, 1), DATA_BYTES)] = 8'h01;
    read_flip[byte_key(1, row_of(16, 1), DATA_BYTES + 2)] = 8'h20;
    read_flip[byte_key(5, row_of(16, 1), DATA_BYTES + 20)] = 8'h04;
    read_flip[byte_key(0, row_of(16, 1), DATA_BYTES + 7)] = 8'h80;

    // A single error in bit 17 of sector 0's check word in column 4, which
    // is byte 16 of the spare area, bit 1, since the word is stored most
    // significant byte first. It is a check-word error and must not make
    // the page an erasure.
    read_flip[byte_key(4, row_of(16, 0), DATA_BYTES + 16)] = 8'h02;

    // Eight data sectors are corrected. A single error in a check word or
    // in the header may count as a corrected sector too.
    counters_mark();
    playback(0, 0, "secded playback");
    recording::compare(1, 0, none, "secded playback");
    counters_delta(delta);
    expect_range(delta[3], 8, 10, "secded: CORRECTED");
    expect_range(delta[4], 2, 2, "secded: ERASED_COLUMNS");
    expect_range(delta[5], 0, 0, "secded: UNRECOVERABLE");
  endtask

  // Bad blocks from BADMAP, skipped by the start block, the prefetch and a replay
  task automatic run_badblock();
    int value;
    int programs [COLUMNS];
    bit none [int];

    // Column 3 is bad from block 40 to 47, so its search crosses a map word
    factory_bad[block_key(0, 40)] = 1;
    for (int block = 40; block < 48; block++)
      factory_bad[block_key(3, block)] = 1;
    factory_bad[block_key(1, 41)] = 1;
    factory_bad[block_key(5, 41)] = 1;
    fail_program[(1 << 16) | 0] = 1;
    power_on();
    load_bad_blocks();

    // Map access
    foreach (factory_bad[key]) begin
      reg_write(REG_BADMAP_ADDR, key);
      reg_expect(REG_BADMAP_DATA, 1, $sformatf("BADMAP %04h", key));
    end
    reg_write(REG_BADMAP_ADDR, block_key(2, 45));
    reg_expect(REG_BADMAP_DATA, 0, "BADMAP good block");
    reg_write(REG_BADMAP_DATA, 1);
    reg_expect(REG_BADMAP_DATA, 1, "BADMAP after set");
    reg_write(REG_BADMAP_DATA, 0);
    reg_expect(REG_BADMAP_DATA, 0, "BADMAP after clear");
    for (int column = 6; column < 8; column++) begin
      reg_write(REG_BADMAP_ADDR, block_key(column, 40));
      reg_write(REG_BADMAP_DATA, 1);
      reg_expect(REG_BADMAP_DATA, 0, $sformatf("BADMAP column %0d", column));
    end

    // A host write to the map word of the allocator's mark, close to it
    start_recording(40);
    fork
      stream(0, 17, 40.0);
      begin
        while (!fail_status_seen)
          #(1_000.0);
        reg_write(REG_BADMAP_ADDR, block_key(1, 44));
        reg_write(REG_BADMAP_DATA, 1);
      end
    join
    #(2_000.0);
    stop_recording();
    reg_expect(REG_LOST_FRAMES, 0, "badblock");
    reg_expect(REG_PROGRAM_FAILS, 1, "badblock");
    expect_irq(IRQ_PROGRAM_FAIL, IRQ_PROGRAM_FAIL | IRQ_FRAME_LOST, "badblock");
    for (int column = 0; column < COLUMNS; column++)
      if (rec_first[column] != first_good(column, 40) && !(column == 1 && rec_first[column] == 40))
        fail($sformatf("REC_FIRST%0d is %0d, expected %0d", column, rec_first[column], first_good(column, 40)));
    recording::walk(1, "badblock");
    if (recording::moves != 1)
      fail($sformatf("badblock: %0d moves", recording::moves));
    reg_write(REG_BADMAP_ADDR, block_key(1, 40));
    reg_expect(REG_BADMAP_DATA, 1, "BADMAP of the failed block");
    reg_write(REG_BADMAP_ADDR, block_key(1, 44));
    reg_expect(REG_BADMAP_DATA, 1, "BADMAP written beside the mark");
    playback_frames(0, 9, "badblock playback");
    recording::compare(0, 0, none, "badblock playback");

    // No good block at or above REC_BLOCK on column 3: the recording ends
    // at once, as a stop does, with no stripe written
    programs = program_count;
    reg_write(REG_BADMAP_ADDR, block_key(3, 4095));
    reg_write(REG_BADMAP_DATA, 1);
    reg_write(REG_REC_BLOCK, 4095);
    reg_write(REG_COMMAND, CMD_START_RECORD);
    wait_status(ST_RECORDING | ST_STOPPING | ST_IDLE, ST_IDLE, 50_000.0, "recording with no good block");
    expect_irq(IRQ_RECORD_END, IRQ_RECORD_END | IRQ_PROGRAM_FAIL | IRQ_FRAME_LOST, "no good block");
    reg_expect(REG_STRIPES_LO, 0, "no good block: STRIPES_LO");
    reg_expect(REG_STRIPES_HI, 0, "no good block: STRIPES_HI");
    if (program_count != programs)
      fail("no good block: a page was programmed");
  endtask

  // Erase of a range: bad blocks left out, a failure marks its block bad
  task automatic run_erase();
    int status;
    bit none [int];
    for (int column = 0; column < COLUMNS; column++) begin
      flash.preload(column, 20);
      flash.preload(column, 21);
      factory_bad[block_key(column, 20)] = 1;
    end
    factory_bad[block_key(2, 21)] = 1;
    fail_erase[block_key(4, 21)] = 1;
    power_on();
    load_bad_blocks();
    reg_write(REG_IRQ_ENABLE, IRQ_ERASE_END | IRQ_ERASE_FAIL);

    // Refused with CONFIG bit 0 clear, and an empty range
    reg_write(REG_ERASE_FIRST, 20);
    reg_write(REG_ERASE_LAST, 21);
    reg_write(REG_COMMAND, CMD_START_ERASE);
    reg_expect(REG_STATUS, ST_IDLE, "erase with CONFIG clear");
    reg_write(REG_CONFIG, 1);
    reg_write(REG_ERASE_FIRST, 21);
    reg_write(REG_ERASE_LAST, 20);
    reg_write(REG_COMMAND, CMD_START_ERASE);
    wait_status(ST_IDLE | ST_ERASING, ST_IDLE, 100_000.0, "empty erase");
    expect_irq(IRQ_ERASE_END, IRQ_ERASE_END | IRQ_ERASE_FAIL, "empty erase");
    foreach (erase_count[column])
      if (erase_count[column] != 0)
        fail("empty range erased a block");

    // Blocks 20 and 21: 20 bad everywhere, 21 bad on column 2 and failing on 4
    reg_write(REG_ERASE_FIRST, 20);
    reg_write(REG_ERASE_LAST, 21);
    reg_write(REG_COMMAND, CMD_START_ERASE);
    wait_status(ST_ERASING, ST_ERASING, 50_000.0, "erase to start");
    reg_write(REG_COMMAND, CMD_START_RECORD);
    reg_write(REG_CONFIG, 0);
    reg_read(REG_STATUS, status);
    if (status != ST_ERASING)
      fail($sformatf("STATUS %04h while erasing", status));
    if (fl_wp_n !== 1'b1)
      fail("fl_wp_n fell while erasing");
    wait_status(ST_IDLE | ST_ERASING, ST_IDLE, 3_000_000.0, "erase to end");
    if (wp_change < erase_done)
      fail($sformatf("fl_wp_n fell at %0.3f ns, before the last erase ended in the flash at %0.3f ns",
                     wp_change, erase_done));
    #(200.0);
    if (fl_wp_n !== 1'b0)
      fail("fl_wp_n high after the erase with CONFIG clear");
    if (irq !== 1'b1)
      fail("irq low after an erase failure");
    expect_irq(IRQ_ERASE_END | IRQ_ERASE_FAIL, 16'h7F, "erase");
    for (int column = 0; column < COLUMNS; column++) begin
      if (erased_log.exists(block_key(column, 20)))
        fail($sformatf("bad block 20 of column %0d erased", column));
      if (erased_log.exists(block_key(column, 21)) != (column != 2))
        fail($sformatf("block 21 of column %0d %s", column, column == 2 ? "erased" : "not erased"));
      if (erase_count[column] != (column != 2))
        fail($sformatf("%0d erases on column %0d", erase_count[column], column));
    end
    reg_write(REG_BADMAP_ADDR, block_key(4, 21));
    reg_expect(REG_BADMAP_DATA, 1, "BADMAP of the failed erase");

    // A recording into the erased block, 16-byte frames, played by PB_STRIPES
    set_frame_length(16);
    record(21, 0, 600, 30.0);
    for (int column = 0; column < COLUMNS; column++)
      if (rec_first[column] != first_good(column, 21))
        fail($sformatf("REC_FIRST%0d is %0d, expected %0d", column, rec_first[column], first_good(column, 21)));
    recording::walk(1, "erase recording");
    playback(0, 1, "erase playback");
    recording::compare(1, 1, none, "erase playback");
    if (played_numbers.size() != 512)
      fail($sformatf("erase playback: %0d frames from one stripe", played_numbers.size()));
  endtask

  // Stop with a frame in progress, and a failure in the last stripe
  task automatic run_stop_closing();
    int delta [7];
    int status;
    bit stopping_seen;
    bit none [int];
    power_on();

    // Stop during frame 7 of 1,024 bytes: the frame is padded and counted,
    // and its padding ends the first stripe, which is then the last
    set_frame_length(1024);
    start_recording(16);
    stream(0, 7, 40.0);
    frame_expect[7] = EXPECT_CUT;
    fork
      u_instrument.send_frame(7, 0);
      begin
        #(8_000.0);
        reg_write(REG_COMMAND, CMD_STOP_RECORD);
      end
    join
    stopping_seen = 0;
    repeat (200) begin
      reg_read(REG_STATUS, status);
      if (status & ST_STOPPING)
        stopping_seen = 1;
      if (status == ST_IDLE)
        break;
      #(2_000.0);
    end
    if (!stopping_seen)
      fail("STATUS never showed stopping");
    read_recording_registers();
    expect_irq(IRQ_RECORD_END | IRQ_FRAME_LOST, IRQ_RECORD_END | IRQ_FRAME_LOST, "stop in a frame");
    reg_expect(REG_LOST_FRAMES, 1, "stop in a frame");
    recording::walk(0, "stop in a frame");
    if (recording::stripes != 1 || recording::stripe_bytes[0] != 8192)
      fail($sformatf("stop in a frame: %0d stripes, the first with %0d bytes", recording::stripes,
                     recording::stripe_bytes[0]));
    playback(0, 0, "stop in a frame playback");
    if (recording::check_frames("stop in a frame playback") != 1)
      fail("stop in a frame: padded frame not played back");

    // Stop while the instrument holds back the last word of frame 7. The
    // single zero word that pads the frame also ends the stripe, which must
    // keep its 2,048 valid words.
    start_recording(20);
    stream(0, 7, 40.0);
    frame_expect[7] = EXPECT_CUT;
    fork
      u_instrument.send_frame(7, 0, 2 * (4 + 1020), 10_000.0);
      begin
        wait (u_instrument.paused);
        stop_recording();
      end
    join
    expect_irq(IRQ_FRAME_LOST, IRQ_FRAME_LOST, "stop before the last word");
    reg_expect(REG_LOST_FRAMES, 2, "stop before the last word");
    recording::walk(0, "stop before the last word");
    if (recording::stripes != 1 || recording::stripe_bytes[0] != 8192)
      fail($sformatf("stop before the last word: %0d stripes, the first with %0d bytes", recording::stripes,
                     recording::stripe_bytes[0]));
    playback(0, 0, "stop before the last word playback");
    if (recording::check_frames("stop before the last word playback") != 1)
      fail("stop before the last word: padded frame not played back");

    // Frame 7 as played: its own bytes up to the held-back word, then zeros
    if (played_bytes.size() != 8 * 1024) begin
      fail($sformatf("stop before the last word: %0d bytes played", played_bytes.size()));
    end else begin
      for (int index = 0; index < 1024; index++)
        if (played_bytes[7 * 1024 + index] != ((index < 1020) ? frame_byte(7, index) : 8'h00)) begin
          fail($sformatf("stop before the last word: frame 7 byte %0d is %02h", index,
                         played_bytes[7 * 1024 + index]));
          break;
        end
    end
    set_frame_length(1020);

    // A replay of the last stripe needs a closing stripe
    fail_program[(2 << 16) | (program_count[2] + 1)] = 1;
    record(24, 0, 10, 40.0);
    reg_expect(REG_PROGRAM_FAILS, 1, "closing");
    reg_expect(REG_LOST_PAGES, 0, "closing");
    recording::walk(1, "closing");
    if (recording::stripes != 3 || recording::moves != 1 || recording::lost != 0)
      fail($sformatf("closing: %0d stripes, %0d moves, %0d lost", recording::stripes, recording::moves, recording::lost));
    else if (recording::moved[2] != 2)
      fail($sformatf("closing stripe carries move record %0d", recording::moved[2]));
    counters_mark();
    playback(0, 0, "closing playback");
    recording::compare(1, 0, none, "closing playback");
    counters_delta(delta);
    expect_range(delta[4], 0, 0, "closing playback: ERASED_COLUMNS");
    if (!read_log.exists(page_key(2, recording::rows[log_key(2, 1)])))
      fail("closing playback never read the moved page");
  endtask

  // Columns 0 and 5 fail stripe 0 and the stop comes while stripe 1 fills:
  // column 5's move falls on the header after the last stripe
  task automatic run_closing_any_move();
    int delta [7];
    bit none [int];
    fail_program[(0 << 16) | 0] = 1;
    fail_program[(5 << 16) | 0] = 1;
    power_on();
    record(16, 0, 14, 40.0);
    reg_expect(REG_PROGRAM_FAILS, 2, "closing_any_move");
    reg_expect(REG_LOST_PAGES, 1, "closing_any_move");
    recording::walk(1, "closing_any_move");
    if (recording::stripes != 3 || recording::moves != 2 || recording::lost != 1)
      fail($sformatf("closing_any_move: %0d stripes, %0d moves, %0d lost", recording::stripes, recording::moves, recording::lost));
    else if (recording::moved[1] != 0 || recording::moved[2] != 5)
      fail($sformatf("closing_any_move: move records %0d and %0d", recording::moved[1], recording::moved[2]));
    counters_mark();
    playback_frames(0, 10, "closing_any_move playback");
    recording::compare(0, 0, none, "closing_any_move playback");
    counters_delta(delta);
    expect_range(delta[4], 1, 1, "closing_any_move playback: ERASED_COLUMNS");
  endtask

  // Register map: reset values, types and field widths
  task automatic run_spi();
    int value;
    int expected;
    int cycles;
    int status;
    logic [15:0] unused;
    power_on();

    // Reset values of every address
    for (int address = 0; address < 128; address++) begin
      expected = 0;
      if (address == REG_ID)
        expected = 'h55C1;
      if (address == REG_FRAME_LEN)
        expected = 1020;
      if (address == REG_STATUS)
        expected = ST_IDLE;
      reg_expect(address, expected, "reset value");
    end

    // All ones everywhere but COMMAND and SOFT_RESET; CONFIG is seen at
    // fl_wp_n after the last bit and within 12 core cycles of spi_cs_n rising
    for (int address = 0; address < 128; address++) begin
      if (address == REG_COMMAND || address == REG_SOFT_RESET)
        continue;
      reg_write(address, 'hFFFF);
      if (address == REG_CONFIG) begin
        #(1_000.0);
        cycles = int'((wp_change - u_spi.cs_rise) / period_ns + 0.999);
        note($sformatf("CONFIG write seen at fl_wp_n after %0d core cycles", cycles));
        if (fl_wp_n !== 1'b1 || wp_change < u_spi.sclk_rise)
          fail($sformatf("fl_wp_n %b after CONFIG bit 0 was set, last change at %0.3f ns", fl_wp_n, wp_change));
        else if (cycles > 12)
          fail($sformatf("CONFIG write took %0d core cycles after spi_cs_n rose to reach fl_wp_n", cycles));
      end
    end
    for (int address = 0; address < 128; address++) begin
      case (address)
        REG_ID: expected = 'h55C1;
        REG_STATUS: expected = ST_IDLE;
        REG_FRAME_LEN: expected = 1020;
        REG_CONFIG: expected = 1;
        REG_REC_BLOCK, REG_ERASE_FIRST, REG_ERASE_LAST: expected = 'hFFF;
        REG_IRQ_ENABLE: expected = 'h7F;
        REG_PB_STRIPES: expected = 'hFFFF;
        REG_PB_ERASE_MASK: expected = 'h3F;
        REG_BADMAP_ADDR: expected = 'h7FFF;
        default: expected = (address >= REG_PB_BLOCK0 && address < REG_PB_BLOCK0 + COLUMNS) ? 'hFFF : 0;
      endcase
      reg_expect(address, expected, "after writing all ones");
    end
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    // COMMAND: reads 0, two bits at once ignored
    reg_write(REG_COMMAND, CMD_START_RECORD | CMD_STOP_RECORD);
    reg_write(REG_COMMAND, CMD_START_RECORD | CMD_START_ERASE);
    reg_expect(REG_COMMAND, 0, "COMMAND");
    reg_expect(REG_STATUS, ST_IDLE, "COMMAND with two bits");

    // FRAME_LEN range and low bits
    reg_write(REG_FRAME_LEN, 16);
    reg_expect(REG_FRAME_LEN, 16, "FRAME_LEN 16");
    reg_write(REG_FRAME_LEN, 4092);
    reg_expect(REG_FRAME_LEN, 4092, "FRAME_LEN 4092");
    reg_write(REG_FRAME_LEN, 12);
    reg_expect(REG_FRAME_LEN, 4092, "FRAME_LEN 12 ignored");
    reg_write(REG_FRAME_LEN, 4096);
    reg_expect(REG_FRAME_LEN, 4092, "FRAME_LEN 4096 ignored");
    reg_write(REG_FRAME_LEN, 1022);
    reg_expect(REG_FRAME_LEN, 1020, "FRAME_LEN 1022");

    // SOFT_RESET: bit 3 clears itself, the next transfer is served
    reg_write(REG_SOFT_RESET, 'h0008);
    reg_expect(REG_SOFT_RESET, 0, "SOFT_RESET bit 3");
    reg_expect(REG_ID, 'h55C1, "after SOFT_RESET bit 3");
    reg_write(REG_SOFT_RESET, 'hFFF0);
    reg_expect(REG_SOFT_RESET, 0, "SOFT_RESET upper bits");

    // Transfers cut short write nothing
    u_spi.transfer(1'b1, REG_CONFIG, 16'h0000, unused, 31);
    reg_expect(REG_CONFIG, 1, "write cut after 31 bits");
    u_spi.transfer(1'b1, REG_CONFIG, 16'h0000, unused, 8);
    reg_expect(REG_CONFIG, 1, "write cut after 8 bits");
    u_spi.transfer(1'b0, REG_ID, 16'h0000, unused, 20);
    reg_expect(REG_ID, 'h55C1, "read after a read cut short");

    // Transfers 200 ns apart
    u_spi.cs_high = 200.0;
    reg_write(REG_REC_BLOCK, 'h123);
    reg_expect(REG_REC_BLOCK, 'h123, "transfers 200 ns apart");
    reg_write(REG_PB_STRIPES, 'h4567);
    reg_expect(REG_PB_STRIPES, 'h4567, "transfers 200 ns apart");
    u_spi.cs_high = 250.0;

    // An interrupt from an empty erase, cleared by W1C
    reg_write(REG_IRQ_ENABLE, IRQ_ERASE_END);
    reg_write(REG_ERASE_FIRST, 5);
    reg_write(REG_ERASE_LAST, 4);
    reg_write(REG_COMMAND, CMD_START_ERASE);
    wait_status(ST_IDLE | ST_ERASING, ST_IDLE, 100_000.0, "empty erase");
    reg_expect(REG_IRQ_STATUS, IRQ_ERASE_END, "IRQ_STATUS after an empty erase");
    if (irq !== 1'b1)
      fail("irq low with an enabled interrupt");
    reg_write(REG_IRQ_STATUS, IRQ_ERASE_END);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after W1C");
    if (irq !== 1'b0)
      fail("irq high after W1C");
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    int value;
    int status;
    int delta [7];
    int missing [$];
    int last_must;
    realtime released;
    realtime restarted;
    logic [15:0] unused;
    bit none [int];
    power_on();

    // rst_n while recording, in the middle of an SPI write
    start_recording(100);
    fork
      u_instrument.stream(0, 1000, u_instrument.period_for(40.0));
    join_none
    #(180_000.0);
    fork
      reg_write(REG_REC_BLOCK, 'hABC);
    join_none
    #(1_500.0);
    allow_abort = 1;
    rst_n = 1'b0;
    flash_quiet = 1;
    #(100.0);
    check_reset_pins("rst_n in mid-traffic");
    u_instrument.stop_request = 1;
    #(3_400.0);
    check_reset_pins("rst_n after an SPI write");
    #(u_instrument.next_rise($realtime) + 3.0 - $realtime);
    rst_n = 1'b1;
    pb_written = '{default: -1};
    quiet_check($realtime, "rst_n in mid-traffic");
    reg_expect(REG_ID, 'h55C1, "SPI read as rst_n rises");
    wait_status(ST_IDLE, ST_IDLE, 100_000.0, "idle after rst_n");
    reg_expect(REG_REC_BLOCK, 0, "REC_BLOCK written during rst_n");
    reg_expect(REG_CONFIG, 0, "CONFIG after rst_n");
    reg_expect(REG_PROGRAM_FAILS, 0, "PROGRAM_FAILS after rst_n");
    while (u_instrument.streaming)
      #(1_000.0);
    allow_abort = 0;

    // SOFT_RESET bit 0 during frame 1003
    counters_mark();
    start_recording(110);
    stream(1000, 3, 40.0);
    frame_expect[1003] = EXPECT_CUT;
    fork
      u_instrument.send_frame(1003, 0);
      begin
        #(5_000.0);
        reg_write(REG_SOFT_RESET, 1);
      end
    join
    #(5_000.0);
    u_instrument.send_frame(1004, 0);
    #(2_000.0);
    reg_write(REG_SOFT_RESET, 0);

    // The marker of 1005 starts on the third in_clk edge after the latest
    // cycle in which the write can land, the first the deframer samples
    released = u_spi.cs_rise + 12.0 * period_ns;
    #(u_instrument.next_rise(released) + 10.0 - $realtime);
    frame_expect[1005] = EXPECT_MUST;
    stream_frames.push_back(1005);
    fork
      u_instrument.send_frame(1005, 0);
      reg_expect(REG_SOFT_RESET, 0, "SPI read after the ingest reset");
    join
    stream(1006, 6, 40.0);
    #(2_000.0);
    stop_recording();
    counters_delta(delta);
    expect_range(delta[2], 1, 1, "ingest reset: LOST_FRAMES");
    expect_irq(IRQ_FRAME_LOST, IRQ_FRAME_LOST, "ingest reset");
    recording::walk(0, "ingest reset");

    // SOFT_RESET bit 1 during playback output
    start_playback(0, 0);
    while (played_numbers.size() < 5)
      #(1_000.0);
    #(10_000.0);
    // The write lands within 12 core cycles; pb_clk may finish the
    // cycle under way before it stops
    reg_write(REG_SOFT_RESET, 2);
    #(16.0 * period_ns);
    note($sformatf("playback reset from %0.3f ns", u_spi.cs_rise));
    u_receiver.in_reset = 1;
    if (pb_clk !== 1'b0 || pb_valid !== 1'b0 || pb_data !== 4'h0)
      fail("playback pins not low in the playback reset");
    // The write may land as soon as its last bit is in, so the reset may
    // end from the last SCLK rise
    #(20_000.0);
    reg_write(REG_SOFT_RESET, 0);
    released = u_spi.sclk_rise;
    u_receiver.in_reset = 0;
    note($sformatf("playback reset cleared from %0.3f ns", released));
    finish_playback("playback reset");
    expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END, "playback reset");
    if (u_receiver.rx.reset_edges != 0 && u_receiver.rx.reset_edge_time < released)
      fail($sformatf("pb_clk ran in the playback reset at %0.3f ns", u_receiver.rx.reset_edge_time));
    foreach (frame_expect[number])
      if (frame_expect[number] == EXPECT_MUST)
        frame_expect[number] = EXPECT_MAY;
    void'(recording::check_frames("playback reset"));
    last_must = -1;
    foreach (frame_expect[number])
      if (frame_expect[number] == EXPECT_MAY) begin
        bit seen;
        seen = 0;
        foreach (played_numbers[index])
          if (played_numbers[index] == number && played_kinds[index] == FRAME_GOOD)
            seen = 1;
        if (!seen && number != 1003)
          missing.push_back(number);
        last_must = number;
      end
    note($sformatf("playback reset: %0d frames lost", missing.size()));
    if (missing.size() > 3 || (missing.size() > 0 && missing[missing.size() - 1] - missing[0] != missing.size() - 1))
      fail($sformatf("playback reset: %0d frames lost, from %0d", missing.size(),
                     missing.size() > 0 ? missing[0] : -1));
    foreach (missing[index])
      if (missing[index] == last_must)
        fail("playback reset: the last frame was not played");

    // SOFT_RESET bit 2 during a program transfer
    start_recording(120);
    fork
      u_instrument.stream(2000, 1000, u_instrument.period_for(40.0));
    join_none
    while (u_nand0.bytes_loading() <= 1000)
      #(1_000.0);
    allow_abort = 1;
    reg_write(REG_SOFT_RESET, 4);
    #(12.0 * period_ns);
    flash_quiet = 1;
    if (fl_ce_n !== 6'h3F || fl_we_n !== 1'b1 || fl_re_n !== 1'b1 || fl_cle !== 1'b0 || fl_ale !== 1'b0)
      fail("flash pins not idle in the flash engine reset");
    reg_expect(REG_STATUS, 0, "STATUS in the flash engine reset");
    reg_write(REG_COMMAND, CMD_START_RECORD);
    reg_expect(REG_STATUS, 0, "start in the flash engine reset");
    reg_write(REG_REC_BLOCK, 130);
    reg_write(REG_SOFT_RESET, 0);
    quiet_check(u_spi.sclk_rise, "flash engine reset");

    // A start before the column reset ends is refused, the first after it served
    reg_write(REG_COMMAND, CMD_START_RECORD);
    wait_status(ST_IDLE, ST_IDLE, 100_000.0, "idle after the flash engine reset");
    reg_read(REG_STATUS, status);
    if (status != ST_IDLE)
      fail($sformatf("STATUS %04h: a start before idle was taken", status));
    expect_irq(0, IRQ_RECORD_END, "flash engine reset");
    allow_abort = 0;
    frame_expect.delete();
    stream_frames.delete();
    log_start = program_count;
    reg_write(REG_COMMAND, CMD_START_RECORD);
    restarted = u_spi.cs_rise;
    wait_status(ST_RECORDING, ST_RECORDING, 50_000.0, "recording after the flash engine reset");

    // SOFT_RESET bit 3 and transfers cut short, in traffic
    reg_write(REG_SOFT_RESET, 8);
    reg_expect(REG_SOFT_RESET, 0, "SOFT_RESET bit 3");
    u_spi.transfer(1'b1, REG_REC_BLOCK, 16'h0777, unused, 31);
    u_spi.transfer(1'b0, REG_ID, 16'h0000, unused, 20);
    reg_expect(REG_REC_BLOCK, 130, "REC_BLOCK after a cut write");
    #(150_000.0);
    u_instrument.stop_request = 1;
    while (u_instrument.streaming)
      #(1_000.0);
    #(2_000.0);
    stop_recording();
    foreach (frame_start[number])
      if (number >= 2000) begin
        if (frame_start[number] > restarted + 12.0 * period_ns)
          frame_expect[number] = EXPECT_MUST;
        else if (frame_end[number] > restarted)
          frame_expect[number] = EXPECT_MAY;
      end
    recording::walk(0, "flash engine reset");
    playback(0, 0, "flash engine reset playback");
    void'(recording::check_frames("flash engine reset playback"));
  endtask

  // Recording past the end of a block, outside the sign-off runs. Column
  // 0's program of page 63 fails, so its replay fills block 17 at once and
  // the column must enter block 18 at stripe 64 and block 19 at stripe 128.
  task automatic run_end_of_block();
    int count;
    int response;
    int status;
    int delta [7];
    int place [int];
    realtime start;
    bit none [int];
    count = 1050;
    fail_program[(0 << 16) | 63] = 1;
    power_on();
    record(16, 0, count, 40.0);
    reg_expect(REG_PROGRAM_FAILS, 1, "end_of_block");
    reg_expect(REG_LOST_PAGES, 0, "end_of_block");
    reg_expect(REG_LOST_FRAMES, 0, "end_of_block");
    expect_irq(IRQ_PROGRAM_FAIL, IRQ_PROGRAM_FAIL | IRQ_FRAME_LOST, "end_of_block");
    reg_write(REG_BADMAP_ADDR, block_key(0, 16));
    reg_expect(REG_BADMAP_DATA, 1, "end_of_block: BADMAP of column 0 block 16");
    if (stripes_written != stripes_for(count))
      fail($sformatf("end_of_block: %0d stripes written, expected %0d", stripes_written, stripes_for(count)));
    response = fail_response(0);
    if (response > 8)
      fail($sformatf("end_of_block: program failure answered after %0d core cycles", response));

    // The replay of page 63 at block 17, cache programmed
    if (program_count[0] < 65 || program_rows[log_key(0, 64)] != row_of(17, 63)
        || !program_cached[log_key(0, 64)])
      fail("end_of_block: column 0's program after page 63 is not a cached replay at block 17 page 63");

    recording::walk(1, "end_of_block");
    if (recording::stripes != stripes_for(count) || recording::moves != 1 || recording::lost != 0)
      fail($sformatf("end_of_block: %0d stripes, %0d moves, %0d lost pages", recording::stripes,
                     recording::moves, recording::lost));
    else if (recording::moved[64] != 0)
      fail($sformatf("end_of_block: stripe 64 carries move record %0d", recording::moved[64]));

    // Blocks around both changes, column 0 and then the others
    place[log_key(0, 63)] = row_of(17, 63);
    place[log_key(0, 64)] = row_of(18, 0);
    place[log_key(0, 127)] = row_of(18, 63);
    place[log_key(0, 128)] = row_of(19, 0);
    for (int column = 1; column < COLUMNS; column++) begin
      place[log_key(column, 63)] = row_of(16, 63);
      place[log_key(column, 64)] = row_of(17, 0);
      place[log_key(column, 127)] = row_of(17, 63);
      place[log_key(column, 128)] = row_of(18, 0);
    end
    foreach (place[key])
      if (!recording::rows.exists(key) || recording::rows[key] != place[key])
        fail($sformatf("end_of_block: column %0d stripe %0d not at block %0d page %0d", key >> 20, key & 'hFFFFF,
                       place[key] >> 6, place[key] & 63));

    // Whole playback, about 36 ms at the port's rate
    counters_mark();
    start_playback(0, 0);
    start = $realtime;
    do begin
      #(500_000.0);
      reg_read(REG_STATUS, status);
    end while ((status & ST_PLAYING) != 0 && $realtime - start < 50_000_000.0);
    finish_playback("end_of_block playback");
    expect_irq(IRQ_PLAYBACK_END, IRQ_PLAYBACK_END, "end_of_block playback");
    recording::compare(1, 0, none, "end_of_block playback");
    counters_delta(delta);
    expect_range(delta[3] + delta[4] + delta[5], 0, 0,
                 "end_of_block playback: CORRECTED, ERASED_COLUMNS and UNRECOVERABLE");
    foreach (place[key])
      if (!read_log.exists(page_key(key >> 20, place[key])))
        fail($sformatf("end_of_block playback: column %0d block %0d page %0d never read", key >> 20,
                       place[key] >> 6, place[key] & 63));
  endtask
