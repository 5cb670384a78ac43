// Page transfer of one flash column between its buffer and flash_bus.
// For a program we fetch the page from the buffer one word ahead, behind the
// encoder's fill limit, hand it to flash_bus a byte at a time and append the
// spare area with the SEC-DED check words built on the way. The header is
// loaded as the spare area starts, once the stripe manager has made it final. For a read we
// write the received page into the buffer, fold the stored check bytes into
// the words built on the way, and then walk the syndromes, correcting single
// errors in the buffer by read-modify-write and in the header register.
module column_sequencer #(
  parameter int         COLUMN           = 0,
  parameter logic [1:0] FLASH_EDGE_PHASE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   flash_phase,

  // Operation port, shared by all columns
  input  logic         op_start,
  input  logic [2:0]   op_kind,
  input  logic         op_selected,
  input  logic         op_slot,
  // Column 4 sends P(H) = 0 and has no use for the header.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] op_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  op_col_addr,
  input  logic [11:0]  op_length,
  input  logic [11:0]  op_fill_limit,
  input  logic         op_fill_final,

  // Byte interface to flash_bus
  output logic [7:0]   tx_data,
  output logic         tx_valid,
  input  logic         tx_take,
  input  logic [7:0]   rx_data,
  input  logic         rx_valid,
  output logic         rx_ready,

  // Results
  output logic         busy,
  output logic         uncorrectable,
  output logic [2:0]   corrected,
  output logic         header_ok,
  output logic [127:0] header,

  // Buffer arbiter requester port
  output logic         buf_req,
  input  logic         buf_gnt,
  output logic         buf_write,
  output logic [9:0]   buf_addr,
  output logic [63:0]  buf_wdata,
  output logic [63:0]  buf_wmask,
  input  logic         buf_rvalid,
  // Parity columns use bits 31:0 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  buf_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic PARITY_COLUMN = (COLUMN >= 4);
  localparam int   WORD_BITS = PARITY_COLUMN ? 32 : 64;
  localparam int   WORD_BYTES = WORD_BITS / 8;
  localparam int   BYTE_SHIFT = PARITY_COLUMN ? 2 : 3;
  localparam int   PAGE_WORDS = 2048 / WORD_BYTES;

  localparam logic [2:0] KIND_PROGRAM = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;

  typedef enum logic [1:0] {
    IDLE,
    PROGRAM,
    READ,
    CHECK
  } state_t;

  typedef enum logic [2:0] {
    STEP_DECIDE,
    STEP_READ,
    STEP_WAIT,
    STEP_FLIP,
    STEP_WRITE,
    STEP_ROTATE,
    STEP_HEADER
  } step_t;

  state_t                 state;
  step_t                  step;
  logic                   slot;
  logic [11:0]            pos;
  logic [11:0]            left;
  logic                   whole_page;
  logic                   header_read;
  logic [2:0]             walk;
  logic [3:0]             rotation;
  logic [WORD_BITS-1:0]   word_cur;
  logic [WORD_BITS-1:0]   word_next;
  logic [3:0]             cur_bytes;
  logic                   next_full;
  logic [9:0]             buf_word;
  logic                   fetch_pending;
  logic                   header_loaded;
  logic                   header_load;
  logic                   store;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]             flip_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]           header_reg;
  logic [95:0]            sector_chain;

  logic                   flash_edge;
  logic                   take;
  logic                   receive;
  logic                   accepted;
  logic                   in_data;
  logic                   in_header;
  logic                   in_sector_check;
  logic                   in_header_check;
  logic                   in_coded;
  logic                   sector_start;
  logic                   sector_store;
  logic                   secded_enable;
  logic [7:0]             secded_data;
  logic                   load_byte;
  logic [7:0]             spare_byte;
  logic [7:0]             header_byte;
  logic                   chain_rotate;
  logic [7:0]             chain_in;
  logic                   move_word;
  logic                   word_shift;
  logic [12:0]            fetch_end;
  logic                   fetch_done;
  logic                   fetch_request;
  logic                   write_request;
  logic                   word_complete;
  logic                   walk_ready;
  logic                   sectors_checked;
  logic                   header_checked;
  logic                   sector_fixable;
  logic                   header_fixable;
  logic [9:0]             word_addr;
  logic [9:0]             rmw_addr;
  logic [WORD_BITS-1:0]   flip_mask;
  logic [WORD_BITS-1:0]   lane_mask;
  logic [23:0]            check;
  logic [23:0]            syndrome;
  logic                   syndrome_clean;
  logic                   syndrome_data;
  logic                   syndrome_check;
  logic                   syndrome_bad;
  logic [11:0]            error_index;

  // Events of this core cycle
  // flash_bus signals change on clk_flash edges and hold for three core
  // cycles, so we act on them only in the cycle that follows the edge.
  assign flash_edge = (flash_phase == FLASH_EDGE_PHASE);
  assign take = flash_edge & tx_take & tx_valid & (state == PROGRAM);
  assign receive = flash_edge & rx_valid & (state == READ);
  assign accepted = buf_req & buf_gnt;

  // Page regions
  assign in_data = ~pos[11];
  assign in_header = pos[11] & (pos[5:4] == 2'd0);
  assign in_sector_check = pos[11] & (pos[5:0] >= 6'd16) & (pos[5:0] < 6'd28);
  assign in_header_check = pos[11] & (pos[5:0] >= 6'd28) & (pos[5:0] < 6'd31);
  assign in_coded = in_data | in_header;

  // Check words
  // A sector's word is shifted into the chain when the next sector (or the
  // header) starts, so the chain ends up as sectors 0 to 3 from the top.
  assign sector_start = in_coded & (pos[8:0] == 9'd0);
  assign sector_store = sector_start & (pos[11:9] != 3'd0);
  assign secded_enable = (take | receive) & in_coded;
  assign secded_data = (state == PROGRAM) ? tx_data : rx_data;
  assign syndrome = (walk == 3'd4) ? check : sector_chain[95:72];

  secded_sector u_secded (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (secded_enable),
    .start         (sector_start),
    .index         (pos[8:0]),
    .data          (secded_data),
    .fold          (receive & in_header_check),
    .lane          (pos[1:0]),
    .check         (check),
    .syndrome      (syndrome),
    .clean         (syndrome_clean),
    .data_error    (syndrome_data),
    .check_error   (syndrome_check),
    .uncorrectable (syndrome_bad),
    .error_index   (error_index)
  );

  // Header byte of this column
  // Column 4 carries P(H) = 0 and column 5 carries Q(H) = 0x0F * H.
  if (COLUMN < 4) begin : g_data_header
    assign header_byte = header_reg[127:120];
  end else if (COLUMN == 4) begin : g_p_header
    assign header_byte = 8'h00;
  end else begin : g_q_header
    logic [7:0] header_x2;
    logic [7:0] header_x4;
    logic [7:0] header_x8;

    assign header_x2 = {header_reg[126:120], 1'b0} ^ (header_reg[127] ? 8'h1D : 8'h00);
    assign header_x4 = {header_x2[6:0], 1'b0} ^ (header_x2[7] ? 8'h1D : 8'h00);
    assign header_x8 = {header_x4[6:0], 1'b0} ^ (header_x4[7] ? 8'h1D : 8'h00);
    assign header_byte = header_reg[127:120] ^ header_x2 ^ header_x4 ^ header_x8;
  end

  // Spare byte to send
  always_comb begin
    if (in_header) begin
      spare_byte = header_byte;
    end else if (in_sector_check) begin
      spare_byte = sector_chain[95:88];
    end else if (in_header_check) begin
      spare_byte = check[23 - 8 * pos[1:0] -: 8];
    end else begin
      spare_byte = 8'hFF;
    end
  end

  // Program byte flow
  // The last flag and word count of the header can change until
  // op_fill_final, so the spare area waits for it.
  assign header_load = (state == PROGRAM) & ~in_data & ~header_loaded & op_fill_final;
  assign load_byte = (state == PROGRAM) & ~tx_valid & (in_data ? (cur_bytes != 4'd0) : header_loaded);
  assign move_word = (state == PROGRAM) & (cur_bytes == 4'd0) & next_full;

  // A word is fetched only once every byte of it has been filled in the
  // last share, so the bytes sent never run ahead of the encoder.
  assign fetch_end = 13'({buf_word + 10'd1, {BYTE_SHIFT{1'b0}}});
  assign fetch_done = (buf_word == 10'(PAGE_WORDS));
  assign fetch_request = (state == PROGRAM) & ~buf_req & ~fetch_pending & ~next_full & ~fetch_done
                         & (op_fill_final | (fetch_end <= {1'b0, op_fill_limit}));

  // Read byte flow
  // Up to three bytes can be on their way when flash_bus sees rx_ready, so a
  // full pending word stops the reads while the word being assembled has
  // room for fewer than four.
  assign word_complete = receive & in_data & (cur_bytes == 4'(WORD_BYTES - 1));
  assign write_request = ((state == READ) | (state == CHECK)) & next_full & ~buf_req;
  assign rx_ready = ~next_full | (cur_bytes <= 4'(WORD_BYTES - 4));

  // Check walk
  assign walk_ready = (state == CHECK) & ~next_full & ~buf_req & (step == STEP_DECIDE);
  assign sectors_checked = whole_page & (pos >= 12'd2076);
  assign header_checked = header_read & (pos >= 12'd2079);
  assign sector_fixable = (walk != 3'd4) & sectors_checked & syndrome_data;
  assign header_fixable = header_checked & syndrome_data & (error_index[11:7] == 5'd0);

  // Buffer addresses
  // Data columns address their own page buffer as {slot, word}; parity
  // columns pick their accumulator with bit 9.
  if (PARITY_COLUMN) begin : g_parity_address
    assign word_addr = {slot, buf_word[8:0]};
    assign rmw_addr = {slot, walk[1:0], error_index[11:5]};
    assign flip_mask = WORD_BITS'(1) << (5'd24 - {flip_index[4:3], 3'd0} + 5'(flip_index[2:0]));
    assign lane_mask = WORD_BITS'(8'hFF) << (5'd24 - {flip_index[4:3], 3'd0});
    assign buf_wdata = {32'd0, word_next};
    assign buf_wmask = {32'd0, store ? {WORD_BITS{1'b1}} : lane_mask};
  end else begin : g_data_address
    assign word_addr = {1'b0, slot, buf_word[7:0]};
    assign rmw_addr = {1'b0, slot, walk[1:0], error_index[11:6]};
    assign flip_mask = WORD_BITS'(1) << (6'd56 - {flip_index[5:3], 3'd0} + 6'(flip_index[2:0]));
    assign lane_mask = WORD_BITS'(8'hFF) << (6'd56 - {flip_index[5:3], 3'd0});
    assign buf_wdata = word_next;
    assign buf_wmask = store ? {WORD_BITS{1'b1}} : lane_mask;
  end

  // Operation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= STEP_DECIDE;
      slot <= 1'b0;
      pos <= 12'd0;
      left <= 12'd0;
      whole_page <= 1'b0;
      header_read <= 1'b0;
      walk <= 3'd0;
      rotation <= 4'd0;
      flip_index <= 6'd0;
      uncorrectable <= 1'b0;
      corrected <= 3'd0;
      header_ok <= 1'b0;
    end else if (op_start) begin
      slot <= op_slot;
      walk <= 3'd0;
      step <= STEP_DECIDE;
      uncorrectable <= 1'b0;
      corrected <= 3'd0;
      header_ok <= 1'b0;
      whole_page <= (op_col_addr == 12'd0);
      header_read <= (op_col_addr <= 12'd2048);
      left <= op_length;
      if (op_selected && op_kind == KIND_PROGRAM) begin
        state <= PROGRAM;
        pos <= 12'd0;
      end else if (op_selected && op_kind == KIND_READ && op_length == 12'd0) begin
        state <= CHECK;
        pos <= op_col_addr;
      end else if (op_selected && op_kind == KIND_READ) begin
        state <= READ;
        pos <= op_col_addr;
      end
    end else begin
      case (state)
        PROGRAM: begin
          if (take) begin
            pos <= pos + 12'd1;
            if (pos == 12'd2111) begin
              state <= IDLE;
            end
          end
        end

        READ: begin
          if (receive) begin
            pos <= pos + 12'd1;
            left <= left - 12'd1;
            if (left == 12'd1) begin
              state <= CHECK;
            end
          end
        end

        // Each sector's syndrome is at the top of the chain in turn, then
        // the header's in the check word. The chain turns a byte a cycle.
        CHECK: begin
          case (step)
            STEP_DECIDE: begin
              if (walk_ready && walk == 3'd4) begin
                if (header_fixable) begin
                  rotation <= 4'd0;
                  step <= STEP_HEADER;
                end else begin
                  header_ok <= header_checked & (syndrome_clean | syndrome_check);
                  state <= IDLE;
                end
              end else if (walk_ready && sector_fixable) begin
                corrected <= corrected + 3'd1;
                flip_index <= error_index[5:0];
                step <= STEP_READ;
              end else if (walk_ready) begin
                corrected <= corrected + {2'd0, sectors_checked & syndrome_check};
                uncorrectable <= uncorrectable | (sectors_checked & syndrome_bad);
                rotation <= 4'd2;
                step <= STEP_ROTATE;
              end
            end

            STEP_READ: begin
              if (accepted) begin
                step <= STEP_WAIT;
              end
            end

            STEP_WAIT: begin
              if (buf_rvalid) begin
                step <= STEP_FLIP;
              end
            end

            STEP_FLIP: begin
              step <= STEP_WRITE;
            end

            STEP_WRITE: begin
              if (accepted) begin
                rotation <= 4'd2;
                step <= STEP_ROTATE;
              end
            end

            STEP_ROTATE: begin
              rotation <= rotation - 4'd1;
              if (rotation == 4'd0) begin
                walk <= walk + 3'd1;
                step <= STEP_DECIDE;
              end
            end

            // The header turns through sixteen byte shifts, and the bad bit
            // is flipped as its byte passes the top.
            STEP_HEADER: begin
              rotation <= rotation + 4'd1;
              if (rotation == 4'd15) begin
                header_ok <= 1'b1;
                step <= STEP_DECIDE;
                state <= IDLE;
              end
            end

            default: begin
              step <= STEP_DECIDE;
            end
          endcase
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_loaded <= 1'b0;
    end else if (op_start) begin
      header_loaded <= 1'b0;
    end else if (header_load) begin
      header_loaded <= 1'b1;
    end
  end

  // Word registers
  // word_cur holds the bytes being sent, or the word being assembled on a
  // read. word_next holds the prefetched word, the assembled word waiting
  // for its buffer write, or the word under correction.
  assign word_shift = in_data & (load_byte | receive);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_bytes <= 4'd0;
      next_full <= 1'b0;
    end else if (op_start) begin
      cur_bytes <= 4'd0;
      next_full <= 1'b0;
    end else begin
      if (load_byte && in_data) begin
        cur_bytes <= cur_bytes - 4'd1;
      end else if (move_word) begin
        cur_bytes <= 4'(WORD_BYTES);
      end else if (word_complete) begin
        cur_bytes <= 4'd0;
      end else if (receive && in_data) begin
        cur_bytes <= cur_bytes + 4'd1;
      end

      // A store accepted in the cycle that completes the next word has
      // already taken the old one, so the new word keeps next_full set.
      if (buf_rvalid && fetch_pending) begin
        next_full <= 1'b1;
      end else if (word_complete) begin
        next_full <= 1'b1;
      end else if (move_word) begin
        next_full <= 1'b0;
      end else if (accepted && store) begin
        next_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_shift) begin
      word_cur <= {word_cur[WORD_BITS-9:0], rx_data};
    end else if (move_word) begin
      word_cur <= word_next;
    end

    if (buf_rvalid && (fetch_pending || step == STEP_WAIT)) begin
      word_next <= buf_rdata[WORD_BITS-1:0];
    end else if (word_complete) begin
      word_next <= {word_cur[WORD_BITS-9:0], rx_data};
    end else if (step == STEP_FLIP) begin
      word_next <= word_next ^ flip_mask;
    end
  end

  // Buffer requests
  // A request is held until it is granted. Only one is outstanding, and
  // rvalid is expected for reads alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_req <= 1'b0;
      buf_write <= 1'b0;
      store <= 1'b0;
      buf_addr <= 10'd0;
      buf_word <= 10'd0;
      fetch_pending <= 1'b0;
    end else if (op_start) begin
      buf_req <= 1'b0;
      fetch_pending <= 1'b0;
      buf_word <= 10'(op_col_addr >> BYTE_SHIFT);
    end else begin
      if (accepted) begin
        buf_req <= 1'b0;
      end else if (fetch_request) begin
        buf_req <= 1'b1;
        buf_write <= 1'b0;
        store <= 1'b0;
        buf_addr <= word_addr;
      end else if (write_request) begin
        buf_req <= 1'b1;
        buf_write <= 1'b1;
        store <= 1'b1;
        buf_addr <= word_addr;
      end else if (walk_ready && sector_fixable) begin
        buf_req <= 1'b1;
        buf_write <= 1'b0;
        store <= 1'b0;
        buf_addr <= rmw_addr;
      end else if (step == STEP_FLIP) begin
        buf_req <= 1'b1;
        buf_write <= 1'b1;
      end

      if (accepted && (state == PROGRAM || store)) begin
        buf_word <= buf_word + 10'd1;
      end

      if (accepted && state == PROGRAM) begin
        fetch_pending <= 1'b1;
      end else if (buf_rvalid) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // Byte to flash_bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= 8'd0;
    end else if (op_start) begin
      tx_valid <= 1'b0;
    end else if (take) begin
      tx_valid <= 1'b0;
    end else if (load_byte) begin
      tx_valid <= 1'b1;
      tx_data <= in_data ? word_cur[WORD_BITS-1 -: 8] : spare_byte;
    end
  end

  // Header register
  // A program loads it from the operation port at byte 2,048 and turns it a
  // byte at a time as the header goes out, so it holds H again afterwards. A
  // read shifts the received header in.
  if (COLUMN == 4) begin : g_no_header
    assign header_reg = 128'd0;
  end else begin : g_header
    logic       header_shift;
    logic [7:0] header_fix;
    logic [7:0] header_in;

    assign header_shift = in_header & (load_byte | receive) | (step == STEP_HEADER);
    assign header_fix = (step == STEP_HEADER && rotation == error_index[6:3]) ? 8'd1 << error_index[2:0] : 8'd0;
    assign header_in = (state == READ) ? rx_data : header_reg[127:120] ^ header_fix;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_reg <= 128'd0;
      end else if (header_load) begin
        header_reg <= op_header;
      end else if (header_shift) begin
        header_reg <= {header_reg[119:0], header_in};
      end
    end
  end

  assign header = (COLUMN < 4) ? header_reg : 128'd0;

  // Sector check chain
  // A program turns the chain out as spare bytes 16 to 27. A read turns it
  // a byte at a time, XORing in the stored bytes, so that it holds the four
  // syndromes when the last one is in.
  assign chain_rotate = in_sector_check & (load_byte | receive) | (step == STEP_ROTATE);
  assign chain_in = receive ? rx_data : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_chain <= 96'd0;
    end else if ((take || receive) && sector_store) begin
      sector_chain <= {sector_chain[71:0], check};
    end else if (chain_rotate) begin
      sector_chain <= {sector_chain[87:0], sector_chain[95:88] ^ chain_in};
    end
  end

  // Read assembly must never complete a word while the previous one waits.
  always @(posedge clk) begin
    if (state == READ) begin
      assert (!(word_complete && next_full && !(accepted && store)));
    end
  end

endmodule
