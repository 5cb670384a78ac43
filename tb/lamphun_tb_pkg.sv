// Shared state of the top-level testbench: settings, injected faults, logs
`timescale 1ns/1ps

package lamphun_tb_pkg;

  // Register map
  localparam int REG_ID             = 'h00;
  localparam int REG_COMMAND        = 'h01;
  localparam int REG_STATUS         = 'h02;
  localparam int REG_SOFT_RESET     = 'h03;
  localparam int REG_FRAME_LEN      = 'h04;
  localparam int REG_CONFIG         = 'h05;
  localparam int REG_REC_BLOCK      = 'h06;
  localparam int REG_ERASE_FIRST    = 'h07;
  localparam int REG_ERASE_LAST     = 'h08;
  localparam int REG_IRQ_ENABLE     = 'h09;
  localparam int REG_IRQ_STATUS     = 'h0A;
  localparam int REG_PROGRAM_FAILS  = 'h0B;
  localparam int REG_LOST_PAGES     = 'h0C;
  localparam int REG_LOST_FRAMES    = 'h0D;
  localparam int REG_CORRECTED      = 'h0E;
  localparam int REG_ERASED_COLUMNS = 'h0F;
  localparam int REG_UNRECOVERABLE  = 'h10;
  localparam int REG_STRIPES_LO     = 'h11;
  localparam int REG_STRIPES_HI     = 'h12;
  localparam int REG_REC_FIRST0     = 'h18;
  localparam int REG_PB_BLOCK0      = 'h20;
  localparam int REG_PB_STRIPES     = 'h26;
  localparam int REG_PB_ERASE_MASK  = 'h27;
  localparam int REG_BADMAP_ADDR    = 'h30;
  localparam int REG_BADMAP_DATA    = 'h31;

  localparam int CMD_START_RECORD   = 1 << 0;
  localparam int CMD_STOP_RECORD    = 1 << 1;
  localparam int CMD_START_PLAYBACK = 1 << 2;
  localparam int CMD_STOP_PLAYBACK  = 1 << 3;
  localparam int CMD_START_ERASE    = 1 << 4;

  localparam int ST_RECORDING = 1 << 0;
  localparam int ST_STOPPING  = 1 << 1;
  localparam int ST_PLAYING   = 1 << 2;
  localparam int ST_ERASING   = 1 << 3;
  localparam int ST_IDLE      = 1 << 4;
  localparam int ST_MAP_CLEAR = 1 << 5;

  localparam int IRQ_RECORD_END  = 1 << 0;
  localparam int IRQ_PLAYBACK_END = 1 << 1;
  localparam int IRQ_ERASE_END   = 1 << 2;
  localparam int IRQ_PROGRAM_FAIL = 1 << 3;
  localparam int IRQ_FRAME_LOST  = 1 << 4;
  localparam int IRQ_UNRECOVERABLE = 1 << 5;
  localparam int IRQ_ERASE_FAIL  = 1 << 6;

  localparam logic [31:0] SYNC_MARKER = 32'h1ACF_FC1D;

  // Flash geometry and timing of the NAND model
  localparam int PAGE_BYTES      = 2112;
  localparam int DATA_BYTES      = 2048;
  localparam int PAGES_PER_BLOCK = 64;
  localparam int BLOCKS          = 4096;
  localparam int COLUMNS         = 6;

  localparam realtime T_PROG = 140_000.0;
  localparam realtime T_READ = 25_000.0;
  localparam realtime T_ERASE = 2_000_000.0;
  localparam realtime T_CACHE_BUSY = 2_000.0;
  localparam realtime T_RESET = 5_000.0;

  // Bus limits of the flash part, checked at its pins (ns)
  localparam realtime T_WC   = 25.0;
  localparam realtime T_WP   = 12.0;
  localparam realtime T_WH   = 10.0;
  localparam realtime T_DS   = 10.0;
  localparam realtime T_DH   = 5.0;
  localparam realtime T_CS   = 20.0;
  localparam realtime T_CH   = 5.0;
  localparam realtime T_RC   = 25.0;
  localparam realtime T_RP   = 12.0;
  localparam realtime T_REH  = 10.0;
  localparam realtime T_REA  = 16.0;
  localparam realtime T_RHOH = 15.0;
  localparam realtime T_ADL  = 70.0;
  localparam realtime T_WHR  = 80.0;
  localparam realtime T_RHW  = 100.0;
  localparam realtime T_RHZ  = 100.0;
  localparam realtime T_WB   = 100.0;

  typedef logic [7:0] page_t [PAGE_BYTES];

  // Failure bookkeeping
  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Instrument payload
  function automatic logic [7:0] frame_byte(int frame, int index);
    logic [31:0] number;
    number = frame;
    if (index < 4)
      return number[31 - 8 * index -: 8];
    return 8'((37 * index + 101 * frame + (index >> 5)) & 'hFF);
  endfunction

  // GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_double(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_times15(logic [7:0] value);
    logic [7:0] two;
    logic [7:0] four;
    two = gf_double(value);
    four = gf_double(two);
    return value ^ two ^ four ^ gf_double(four);
  endfunction

  // SEC-DED pair mask of one bit index
  function automatic logic [23:0] secded_mask(int index);
    logic [23:0] mask;
    mask = 24'h0;
    for (int a = 0; a < 12; a++)
      mask[2 * a + ((index >> a) & 1)] = 1'b1;
    return mask;
  endfunction

  // Row and flash keys
  function automatic int row_of(int block, int page);
    return (block << 6) | page;
  endfunction

  function automatic int block_key(int column, int block);
    return (column << 12) | block;
  endfunction

  function automatic longint page_key(int column, int row);
    return (longint'(column) << 18) | longint'(row);
  endfunction

  function automatic int log_key(int column, int index);
    return (column << 20) | index;
  endfunction

  function automatic longint byte_key(int column, int row, int index);
    return (longint'(column) << 32) | (longint'(row) << 12) | longint'(index);
  endfunction

  // Faults chosen per run
  bit factory_bad [int];          // block_key
  bit fail_program [int];         // (column << 16) | program index on that column
  bit fail_erase [int];           // block_key
  logic [7:0] read_flip [longint]; // byte_key: mask XORed into the byte on every read
  bit corrupt_column [COLUMNS] = '{default: 0};  // two bit errors in every sector read

  // Logs kept by the NAND model
  int program_count [COLUMNS] = '{default: 0};
  int program_rows [int];         // log_key: row of each program, in confirm order
  bit program_cached [int];       // log_key: confirmed with 15h
  int erase_count [COLUMNS] = '{default: 0};
  bit erased_log [int];           // block_key, erase done (good or failed)
  bit read_log [longint];         // page_key, page read with 00h-30h
  bit grown_bad [int];            // block_key, failed program or erase
  bit failed_rows [longint];      // page_key of every failed program
  bit allow_abort = 0;            // an unfinished command sequence is expected (resets)
  realtime erase_done = -1.0;     // end of the last block erase

  // Earliest timer of the flash models
  realtime nand_due = 1.0e18;

  // Frames sent by the instrument: time of the first nibble and of the end
  realtime frame_start [int];
  realtime frame_end [int];

  // Program-failure response: the RE# fall of the status read cycle in
  // which an injected failure first shows in a defined status bit
  bit fail_status_seen = 0;
  int fail_status_column = -1;
  realtime fail_status_time = 0.0;

  // Recording under test and what came back from playback
  int  frame_length = 1020;
  int  stream_frames [$];         // frames of the recording, in order
  int  frame_expect [int];        // frame number: EXPECT_MUST, _MAY or _CUT
  int  rec_first [COLUMNS] = '{default: 0};
  int  stripes_written = 0;
  int  log_start [COLUMNS] = '{default: 0};  // program count where the recording starts
  logic [7:0] played_bytes [$];   // bytes of every whole frame played back
  int  played_numbers [$];
  int  played_kinds [$];          // FRAME_GOOD, FRAME_PADDED or FRAME_WRONG

  localparam int EXPECT_MUST = 0;
  localparam int EXPECT_MAY = 1;
  localparam int EXPECT_CUT = 2;

  localparam int FRAME_GOOD = 0;
  localparam int FRAME_PADDED = 1;
  localparam int FRAME_WRONG = 2;

  // Contents of the six columns, sparse: a page that is absent reads erased
  class flash_store;
    page_t pages [longint];
    bit    written [longint];
    int    last_page [int];

    function bit programmed(int column, int row);
      return written.exists(page_key(column, row));
    endfunction

    function logic [7:0] read(int column, int row, int index);
      longint key;
      key = page_key(column, row);
      return pages.exists(key) ? pages[key][index] : 8'hFF;
    endfunction

    function void store(int column, int row, page_t data);
      pages[page_key(column, row)] = data;
    endfunction

    function void mark(int column, int row);
      written[page_key(column, row)] = 1;
      last_page[block_key(column, row >> 6)] = row & 63;
    endfunction

    function void erase(int column, int block);
      for (int page = 0; page < PAGES_PER_BLOCK; page++) begin
        pages.delete(page_key(column, row_of(block, page)));
        written.delete(page_key(column, row_of(block, page)));
      end
      last_page.delete(block_key(column, block));
    endfunction

    // Pages written by an earlier recording
    function void preload(int column, int block);
      page_t garbage;
      for (int page = 0; page < PAGES_PER_BLOCK; page++) begin
        foreach (garbage[i])
          garbage[i] = 8'(i * 7 + page + block);
        store(column, row_of(block, page), garbage);
        mark(column, row_of(block, page));
      end
    endfunction
  endclass

  flash_store flash = new();

  // Stripe header
  typedef struct {
    int stripe;
    bit last;
    bit closing;
    int last_filled;
    int moved;
    int moved_block;
    int words;
    int next_block [COLUMNS];
  } header_t;

  // Checks of the flash contents and of the playback against the recording
  class recording;
    static logic [23:0] low_pairs [256];
    static logic [23:0] high_pairs [512];
    static bit          tables_ready = 0;

    // Results of the last walk
    static int stripes;
    static int moves;
    static int lost;
    static int last_filled [$];
    static int moved [$];
    static int stripe_bytes [$];    // valid bytes of each stripe
    static int rows [int];          // log_key(column, stripe): row of the stripe's page

    // SEC-DED check word by byte: the low three pairs follow the bit
    // position and the upper nine the byte index, taken when the byte has
    // odd weight
    static function logic [23:0] check_word(int column, int row, int start, int length);
      logic [23:0] word;
      logic [7:0] value;
      if (!tables_ready) begin
        for (int byte_value = 0; byte_value < 256; byte_value++) begin
          low_pairs[byte_value] = 24'h0;
          for (int bit_index = 0; bit_index < 8; bit_index++)
            if (byte_value[bit_index])
              low_pairs[byte_value] ^= secded_mask(bit_index) & 24'h00003F;
        end
        for (int index = 0; index < 512; index++)
          high_pairs[index] = secded_mask(8 * index) & 24'hFFFFC0;
        tables_ready = 1;
      end
      word = 24'h0;
      for (int index = 0; index < length; index++) begin
        value = flash.read(column, row, start + index);
        word ^= low_pairs[value];
        if (^value)
          word ^= high_pairs[index];
      end
      return word;
    endfunction

    static function logic [23:0] stored_check(int column, int row, int offset);
      return {flash.read(column, row, DATA_BYTES + offset), flash.read(column, row, DATA_BYTES + offset + 1),
              flash.read(column, row, DATA_BYTES + offset + 2)};
    endfunction

    static function logic [127:0] page_header(int column, int row);
      logic [127:0] value;
      value = 128'h0;
      for (int index = 0; index < 16; index++)
        value = {value[119:0], flash.read(column, row, DATA_BYTES + index)};
      return value;
    endfunction

    static function header_t decode(logic [127:0] value);
      header_t header;
      header.stripe = value[127:104];
      header.last = value[103];
      header.closing = value[102];
      header.last_filled = value[101:100];
      header.moved = value[98:96];
      header.moved_block = value[95:84];
      header.words = value[83:72];
      for (int column = 0; column < COLUMNS; column++)
        header.next_block[column] = value[71 - 12 * column -: 12];
      return header;
    endfunction

    static function bit readable(int column, int row);
      return flash.programmed(column, row) && !failed_rows.exists(page_key(column, row))
             && stored_check(column, row, 28) == check_word(column, row, DATA_BYTES, 16);
    endfunction

    // Spare area of one page: check words and fill
    static function void check_spare(int column, int row, string where);
      for (int sector = 0; sector < 4; sector++)
        if (stored_check(column, row, 16 + 3 * sector) != check_word(column, row, 512 * sector, 512))
          fail($sformatf("%s: column %0d check word of sector %0d wrong", where, column, sector));
      if (stored_check(column, row, 28) != check_word(column, row, DATA_BYTES, 16))
        fail($sformatf("%s: column %0d header check word wrong", where, column));
      for (int index = 31; index < 64; index++)
        if (flash.read(column, row, DATA_BYTES + index) != 8'hFF) begin
          fail($sformatf("%s: column %0d spare byte %0d is %02h", where, column, index,
                         flash.read(column, row, DATA_BYTES + index)));
          break;
        end
    endfunction

    static function logic [7:0] stream_byte(longint position);
      int index;
      index = int'(position / frame_length);
      if (index >= stream_frames.size())
        return 8'h00;
      return frame_byte(stream_frames[index], int'(position % frame_length));
    endfunction

    // Walks the stripes of the last recording from REC_FIRST as playback
    // would, following move records, and checks every page against the
    // formats: header, check words, P and Q, and with exact set the data
    // against stream_frames. A page that failed its program, or that was
    // never written where a move record points, is a lost page.
    static function void walk(bit exact, string what);
      int block [COLUMNS];
      int page;
      int stripe;
      int entered;
      bit done;
      longint base;
      bit visited [longint];
      block = rec_first;
      page = 0;
      stripe = 0;
      entered = -1;
      done = 0;
      base = 0;
      moves = 0;
      lost = 0;
      last_filled.delete();
      moved.delete();
      stripe_bytes.delete();
      rows.delete();
      while (!done) begin
        logic [127:0] raw;
        header_t header;
        header_t next;
        bit have_next;
        bit missing [COLUMNS];
        bit any_missing;
        int row [COLUMNS];
        int header_column;
        int written_in [COLUMNS];
        int valid_bytes;
        bit wrong;
        string where;
        where = $sformatf("%s: stripe %0d", what, stripe);
        for (int column = 0; column < COLUMNS; column++)
          row[column] = row_of(block[column], page);
        written_in = block;

        // Header from the first readable data column
        header_column = -1;
        for (int column = 0; column < 4 && header_column < 0; column++)
          if (readable(column, row[column])) begin
            header = decode(page_header(column, row[column]));
            if (header.stripe == stripe)
              header_column = column;
          end
        if (header_column < 0) begin
          fail($sformatf("%s: no readable header", where));
          return;
        end
        raw = page_header(header_column, row[header_column]);
        header = decode(raw);
        last_filled.push_back(header.last_filled);
        moved.push_back(header.moved);

        // A move record in the following stripe relocates this stripe's page
        have_next = 0;
        if (!header.closing) begin
          for (int column = 0; column < 4 && !have_next; column++) begin
            int next_row;
            next_row = (page + 1 < PAGES_PER_BLOCK) ? row_of(block[column], page + 1)
                                                    : row_of(header.next_block[column], 0);
            if (readable(column, next_row)) begin
              next = decode(page_header(column, next_row));
              have_next = (next.stripe == stripe + 1);
            end
          end
          if (have_next && next.moved != 7) begin
            if (next.moved >= COLUMNS) begin
              fail($sformatf("%s: moved column %0d", where, next.moved));
            end else begin
              note($sformatf("%s: column %0d moved to block %0d", where, next.moved, next.moved_block));
              if (next.moved_block == block[next.moved])
                fail($sformatf("%s: move to the same block", where));
              if (factory_bad.exists(block_key(next.moved, next.moved_block)))
                fail($sformatf("%s: move to bad block %0d", where, next.moved_block));
              block[next.moved] = next.moved_block;
              row[next.moved] = row_of(next.moved_block, page);
              moves++;
            end
          end
        end

        // Pages present, lost pages counted
        any_missing = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          missing[column] = !flash.programmed(column, row[column])
                            || failed_rows.exists(page_key(column, row[column]));
          if (missing[column]) begin
            note($sformatf("%s: column %0d page at block %0d page %0d lost", where, column,
                           row[column] >> 6, row[column] & 63));
            lost++;
            any_missing = 1;
          end else begin
            visited[page_key(column, row[column])] = 1;
            rows[log_key(column, stripe)] = row[column];
            check_spare(column, row[column], where);
          end
        end
        for (int column = 0; column < 4; column++)
          if (!missing[column] && page_header(column, row[column]) != raw)
            fail($sformatf("%s: column %0d header differs", where, column));

        // Header fields
        if (header.closing) begin
          if (!header.last)
            fail($sformatf("%s: closing stripe not marked last", where));
          if (header.words != 0)
            fail($sformatf("%s: closing stripe with %0d words", where, header.words));
        end else if (!header.last && header.words != 'h800) begin
          fail($sformatf("%s: %03h valid words in a stripe not marked last", where, header.words));
        end
        if (header.moved != 7 && header.moved >= COLUMNS)
          fail($sformatf("%s: moved column %0d", where, header.moved));
        for (int column = 0; column < COLUMNS; column++)
          if (column == entered) begin
            if (header.next_block[column] != written_in[column])
              fail($sformatf("%s: next block %0d of column %0d, which has just entered block %0d", where,
                             header.next_block[column], column, written_in[column]));
          end else if (factory_bad.exists(block_key(column, header.next_block[column]))
                       || header.next_block[column] == written_in[column]) begin
            fail($sformatf("%s: next block %0d of column %0d", where, header.next_block[column], column));
          end
        valid_bytes = header.closing ? 0 : (header.words == 'h800 ? 8192 : 4 * header.words);
        stripe_bytes.push_back(valid_bytes);

        // Data in fill order, P and Q
        wrong = 0;
        for (int index = 0; index < DATA_BYTES && !wrong; index++) begin
          logic [7:0] data [4];
          logic [7:0] p;
          logic [7:0] q;
          for (int column = 0; column < 4; column++) begin
            int offset;
            offset = ((column - header.last_filled - 1) % 4 + 4) % 4 * DATA_BYTES + index;
            if (exact)
              data[column] = (offset < valid_bytes) ? stream_byte(base + offset) : 8'h00;
            else
              data[column] = flash.read(column, row[column], index);
            if (exact && !missing[column] && flash.read(column, row[column], index) != data[column]) begin
              fail($sformatf("%s: column %0d byte %0d is %02h, expected %02h", where, column, index,
                             flash.read(column, row[column], index), data[column]));
              wrong = 1;
            end
          end
          p = data[0] ^ data[1] ^ data[2] ^ data[3];
          q = gf_double(gf_double(gf_double(data[3]) ^ data[2]) ^ data[1]) ^ data[0];
          if (!exact && any_missing)
            continue;
          if (!missing[4] && flash.read(4, row[4], index) != p) begin
            fail($sformatf("%s: P byte %0d is %02h, expected %02h", where, index, flash.read(4, row[4], index), p));
            wrong = 1;
          end
          if (!missing[5] && flash.read(5, row[5], index) != q) begin
            fail($sformatf("%s: Q byte %0d is %02h, expected %02h", where, index, flash.read(5, row[5], index), q));
            wrong = 1;
          end
        end
        for (int index = 0; index < 16; index++) begin
          if (!missing[4] && flash.read(4, row[4], DATA_BYTES + index) != 8'h00)
            fail($sformatf("%s: P of the header is not zero", where));
          if (!missing[5] && flash.read(5, row[5], DATA_BYTES + index) != gf_times15(raw[127 - 8 * index -: 8]))
            fail($sformatf("%s: Q of the header byte %0d wrong", where, index));
        end

        base += valid_bytes;
        done = header.last && (header.closing || !have_next || !next.closing);
        stripe++;
        page++;
        entered = -1;
        if (page == PAGES_PER_BLOCK) begin
          for (int column = 0; column < COLUMNS; column++)
            block[column] = header.next_block[column];

          // A page 63 moved by the next stripe's record has filled its new
          // block, so that column goes on in the block that the next
          // header's own next-block field names.
          if (have_next && next.moved < COLUMNS) begin
            block[next.moved] = next.next_block[next.moved];
            entered = next.moved;
          end
          page = 0;
        end
        if (stripe > 10000) begin
          fail($sformatf("%s: no last stripe", what));
          return;
        end
      end
      stripes = stripe;
      if (exact && base != longint'(stream_frames.size()) * frame_length)
        fail($sformatf("%s: %0d stream bytes recorded, %0d sent", what, base,
                       longint'(stream_frames.size()) * frame_length));
      if (stripe != stripes_written)
        fail($sformatf("%s: %0d stripes in the flash, STRIPES reads %0d", what, stripe, stripes_written));

      // Every program of the recording is a page of a stripe or a failed one
      for (int column = 0; column < COLUMNS; column++)
        for (int index = log_start[column]; index < program_count[column]; index++) begin
          int written;
          written = program_rows[log_key(column, index)];
          if (!visited.exists(page_key(column, written)) && !failed_rows.exists(page_key(column, written)))
            fail($sformatf("%s: column %0d block %0d page %0d written outside the stripes", what, column,
                           written >> 6, written & 63));
        end
      note($sformatf("%s: %0d stripes checked, %0d moves, %0d lost pages", what, stripe, moves, lost));
    endfunction

    // Played bytes against the recorded stream. With whole set every frame
    // of the first stripes stripes (0 for all) must have come, else the
    // bytes that came must be a prefix. Stripes in zeroed come as zeros.
    static function void compare(bit whole, int stripes_played, bit zeroed [int], string what);
      longint length;
      int frames;
      int wrong;
      length = longint'(stream_frames.size()) * frame_length;
      if (stripes_played > 0 && longint'(stripes_played) * 8192 < length)
        length = longint'(stripes_played) * 8192;
      frames = int'(length / frame_length);
      if (whole && played_bytes.size() != frames * frame_length)
        fail($sformatf("%s: %0d frames played, expected %0d", what, played_bytes.size() / frame_length, frames));
      wrong = 0;
      for (int position = 0; position < played_bytes.size() && wrong < 4; position++) begin
        logic [7:0] expected;
        if (position >= length || zeroed.exists(position / 8192))
          expected = 8'h00;
        else
          expected = stream_byte(position);
        if (played_bytes[position] != expected) begin
          fail($sformatf("%s: stream byte %0d is %02h, expected %02h", what, position,
                         played_bytes[position], expected));
          wrong++;
        end
      end
    endfunction

    // Frames of the last walk, read from the flash in fill order and
    // judged as the receiver judges played frames: good, padded with zero
    // words, or wrong. Every page of the walk must be present.
    static function void recorded_frames(string what);
      logic [7:0] frame [$];
      played_numbers.delete();
      played_kinds.delete();
      played_bytes.delete();
      for (int stripe = 0; stripe < stripes; stripe++) begin
        for (int offset = 0; offset < stripe_bytes[stripe]; offset++) begin
          int column;
          column = (last_filled[stripe] + 1 + offset / DATA_BYTES) % 4;
          if (!rows.exists(log_key(column, stripe))) begin
            fail($sformatf("%s: stripe %0d has no page on column %0d", what, stripe, column));
            return;
          end
          frame.push_back(flash.read(column, rows[log_key(column, stripe)], offset % DATA_BYTES));
          if (frame.size() == frame_length) begin
            judge_frame(frame, what);
            frame.delete();
          end
        end
      end
      if (frame.size() != 0)
        fail($sformatf("%s: recording ends %0d bytes into a frame", what, frame.size()));
    endfunction

    static function void judge_frame(logic [7:0] frame [$], string what);
      int number;
      int last_nonzero;
      int first_wrong;
      number = {frame[0], frame[1], frame[2], frame[3]};
      last_nonzero = -1;
      first_wrong = -1;
      foreach (frame[index]) begin
        played_bytes.push_back(frame[index]);
        if (frame[index] != 8'h00)
          last_nonzero = index;
        if (first_wrong < 0 && frame[index] != frame_byte(number, index))
          first_wrong = index;
      end
      if (first_wrong < 0) begin
        played_numbers.push_back(number);
        played_kinds.push_back(FRAME_GOOD);
      end else if (first_wrong > last_nonzero) begin
        played_numbers.push_back(last_nonzero >= 3 ? number : -1);
        played_kinds.push_back(FRAME_PADDED);
      end else begin
        fail($sformatf("%s: recorded frame %0d wrong at byte %0d", what, number, first_wrong));
        played_numbers.push_back(number);
        played_kinds.push_back(FRAME_WRONG);
      end
    endfunction

    // Played frames against frame_expect: in order, every MUST frame good,
    // MAY frames good or absent, CUT frames also padded. Returns the number
    // of padded frames.
    static function int check_frames(string what);
      int last;
      int padded;
      bit seen [int];
      last = -1;
      padded = 0;
      for (int index = 0; index < played_numbers.size(); index++) begin
        int number;
        number = played_numbers[index];
        if (number >= 0 && number <= last)
          fail($sformatf("%s: frame %0d after frame %0d", what, number, last));
        if (played_kinds[index] == FRAME_GOOD) begin
          if (!frame_expect.exists(number))
            fail($sformatf("%s: frame %0d should not have been recorded", what, number));
          seen[number] = 1;
        end else if (played_kinds[index] == FRAME_PADDED) begin
          padded++;
          if (!(number >= 0 && frame_expect.exists(number) && frame_expect[number] == EXPECT_CUT))
            fail($sformatf("%s: frame %0d padded", what, number));
        end
        if (number >= 0)
          last = number;
      end
      foreach (frame_expect[number])
        if (frame_expect[number] == EXPECT_MUST && !seen.exists(number))
          fail($sformatf("%s: frame %0d missing", what, number));
      return padded;
    endfunction
  endclass

endpackage
