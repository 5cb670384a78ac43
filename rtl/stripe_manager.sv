// Stripe manager. We hand the encoder one share at a time in the fill order
// of the stripe, start each stripe's program operation on all six columns as
// soon as its last share starts and the columns have returned the status of
// their previous page, and poll the status of every column with pages
// outstanding while the bus is idle. A failed status is answered at once:
// the replay is presented with cache confirm two cycles after the capture,
// and a cycle later the block is marked bad, the column takes its prefetched
// block and the open header gets the move record. The replayed column then
// takes stripes into its cache until nothing of it is outstanding. Erase
// and the flash reset after a reset run on the same operation port.
module stripe_manager (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_count_n,

  // Registers
  input  logic              cmd_start_record,
  input  logic              cmd_stop_record,
  input  logic              cmd_start_erase,
  input  logic              write_enable,
  input  logic [11:0]       rec_block,
  input  logic [11:0]       erase_first,
  input  logic [11:0]       erase_last,
  output logic              status_recording,
  output logic              status_stopping,
  output logic              status_erasing,
  output logic              manager_idle,
  output logic [15:0]       program_fails,
  output logic [15:0]       lost_pages,
  output logic [23:0]       stripes,
  output logic [5:0][11:0]  rec_first,
  output logic              irq_record_end,
  output logic              irq_erase_end,
  output logic              irq_program_fail,
  output logic              irq_erase_fail,
  input  logic              playing,

  // Stripe encoder
  output logic              record_enable,
  output logic              ingest_enable,
  output logic              fill_valid,
  input  logic              fill_ready,
  output logic [1:0]        fill_column,
  output logic              fill_slot,
  output logic              fill_first,
  output logic              fill_parity_skip_p,
  output logic              fill_parity_skip_q,
  input  logic [9:0]        fill_words,
  input  logic              share_done,
  input  logic              stream_stop,
  input  logic [11:0]       stop_words,
  input  logic              data_ahead,

  // Block allocator
  input  logic              map_clearing,
  output logic              allocator_start,
  output logic [11:0]       allocator_start_block,
  input  logic              blocks_ready,
  input  logic [5:0][11:0]  current_block,
  input  logic [5:0][11:0]  next_block,
  input  logic [5:0]        next_valid,
  input  logic [5:0]        column_full,
  input  logic              start_failed,
  output logic [5:0]        advance,
  output logic [5:0]        mark_bad,
  output logic [5:0][11:0]  mark_block,
  output logic              query_valid,
  output logic [11:0]       query_block,
  input  logic              query_done,
  input  logic [5:0]        query_bad,

  // Flash engine operation port
  output logic              op_valid,
  input  logic              op_ready,
  output logic [2:0]        op_kind,
  output logic [5:0]        op_columns,
  output logic [5:0][17:0]  op_row,
  output logic [5:0]        op_slot,
  output logic [5:0]        op_cache,
  output logic [127:0]      op_header,
  output logic [11:0]       op_col_addr,
  output logic [11:0]       op_length,
  output logic [11:0]       op_fill_limit,
  output logic              op_fill_final,
  input  logic              op_done,
  input  logic [5:0][3:0]   op_status,
  input  logic [5:0]        op_fail,

  // Buffer arbiter, parity builder
  output logic              builder_read_req,
  input  logic              builder_read_gnt,
  output logic [8:0]        builder_read_addr,
  input  logic              builder_read_rvalid,
  input  logic [3:0][63:0]  builder_read_rdata,
  output logic              builder_write_req,
  input  logic              builder_write_gnt,
  output logic              builder_write_p,
  output logic              builder_write_q,
  output logic              builder_write_slot,
  output logic [8:0]        builder_write_addr,
  output logic [31:0]       builder_wdata_p,
  output logic [31:0]       builder_wdata_q
);

  localparam logic [2:0]  KIND_PROGRAM = 3'd0;
  localparam logic [2:0]  KIND_STATUS = 3'd2;
  localparam logic [2:0]  KIND_ERASE = 3'd3;
  localparam logic [2:0]  KIND_RESET = 3'd4;
  localparam logic [2:0]  NO_COLUMN = 3'd7;
  localparam logic [11:0] FULL_WORDS = 12'h800;

  // A failure is replayed only if its stripe's operation started at most
  // 12 us after the stripe's last share started.
  localparam logic [10:0] LATE_LIMIT = 11'd1416;

  // Status polls are spaced by 0.5 us while the bus is idle. A result is
  // then taken at most 0.75 us after its program ends, and the flash port
  // does not toggle without pause through every program time.
  localparam logic [5:0]  POLL_GAP = 6'd59;

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_IDLE,
    MODE_START,
    MODE_RECORD,
    MODE_STOP,
    MODE_ERASE
  } mode_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_PROGRAM,
    OP_REPLAY,
    OP_STATUS,
    OP_ERASE,
    OP_RESET
  } op_class_t;

  typedef enum logic [1:0] {
    ERASE_QUERY,
    ERASE_QUERY_WAIT,
    ERASE_ISSUE,
    ERASE_OP_WAIT
  } erase_t;

  function automatic logic [2:0] lowest(input logic [5:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int c = 5; c >= 0; c--) begin
      if (mask[c]) begin
        index = 3'(c);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] lowest_mask(input logic [5:0] mask);
    return (mask != 6'd0) ? (6'd1 << lowest(mask)) : 6'd0;
  endfunction

  function automatic logic [2:0] count_ones(input logic [5:0] mask);
    logic [2:0] count;
    count = 3'd0;
    for (int c = 0; c < 6; c++) begin
      count = count + {2'd0, mask[c]};
    end
    return count;
  endfunction

  // Stripes in flight lie within a few stripes of each other, so stripe
  // numbers are compared on their low six bits, modulo 64.
  function automatic logic after(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] difference;
    difference = a - b;
    return (difference != 6'd0) && !difference[5];
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  mode_t       mode;
  logic        start_wait;
  logic        recording_active;
  logic        recording_done;
  logic        closing_needed;

  // Stripe positions: F fills, S is sent next, O has the open header
  logic [5:0]  fill_stripe;
  logic [1:0]  fill_position;
  logic        share_open;
  logic [23:0] send_stripe;
  logic [5:0]  send_low;
  logic [5:0]  open_stripe;
  logic        successor_seen;
  logic        stream_known;
  logic [5:0]  end_stripe;
  logic [5:0]  last_stripe;
  logic [11:0] last_words;

  // Per stripe parity
  logic [1:0][1:0]         last_filled;
  logic [1:0]              deferred_p;
  logic [1:0]              deferred_q;
  logic [1:0]              build_done;
  logic [1:0][2:0]         moved_column;
  logic [1:0][11:0]        moved_block;
  logic [1:0][5:0][11:0]   next_field;
  logic [1:0][10:0]        late_count;
  logic [1:0]              late;
  logic [1:0][5:0]         status_pending;

  // Buffers: [column][stripe parity]
  logic [3:0][1:0] slot_busy;
  logic [1:0][1:0] acc_busy;

  // Per column: pages sent whose status has not returned, oldest first
  logic [5:0][1:0]         outstanding;
  logic [5:0][1:0][5:0]    entry_stripe;
  logic [5:0][1:0][11:0]   entry_block;
  logic [5:0][1:0]         entry_replay;
  logic [5:0]              catching_up;
  logic [5:0]              pending_move;
  logic [5:0]              entered;
  logic [5:0]              advance_again;
  logic                    send_advanced;
  logic                    send_moved;
  logic [2:0]              send_move_column;

  // Operation in flight
  op_class_t   op_class;
  logic        op_busy;
  logic [23:0] op_stripe;
  logic [1:0]  replay_last_filled;

  // Failure response
  logic        response_1;
  logic        response_2;
  logic [5:0]  response_columns;
  logic [5:0]  response_fail;
  logic [5:0]  response_replay;
  logic [5:0]  response_lost_now;
  logic [5:0]  response_pending;
  logic [5:0]  response_release;
  logic        response_busy;

  // Parity build
  logic        build_start;
  logic        build_busy;
  logic        build_active;
  logic [5:0]  build_stripe;

  // Erase
  erase_t      erase_state;
  logic [12:0] erase_block;
  logic [5:0]  erase_columns;

  // ---------------------------------------------------------------------
  // Commands and status
  // ---------------------------------------------------------------------
  logic        start_record;
  logic        start_erase;
  logic        stop_record;

  assign start_record = cmd_start_record && (mode == MODE_IDLE) && !playing && !map_clearing && write_enable;
  assign start_erase = cmd_start_erase && (mode == MODE_IDLE) && !playing && !map_clearing && write_enable;
  assign stop_record = (cmd_stop_record || (column_full != 6'd0)) && (mode == MODE_RECORD);
  assign recording_active = (mode == MODE_RECORD) || (mode == MODE_STOP);

  assign status_recording = (mode == MODE_START) || (mode == MODE_RECORD);
  assign status_stopping = mode == MODE_STOP;
  assign status_erasing = mode == MODE_ERASE;
  assign manager_idle = mode == MODE_IDLE;
  assign record_enable = mode == MODE_RECORD;

  // Ingest enable
  // The deframer takes the enable through a synchroniser in clk_ingest, so
  // it comes from a flop. Decoded from mode, it could pulse between
  // MODE_IDLE and MODE_START.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_enable <= 1'b0;
    end else begin
      ingest_enable <= record_enable;
    end
  end
  assign allocator_start = start_record;
  assign allocator_start_block = rec_block;
  assign response_busy = response_1 || response_2;

  // ---------------------------------------------------------------------
  // Fill order and share hand-out
  // ---------------------------------------------------------------------
  logic       fill_wanted;
  logic       fill_parity;
  logic [3:0] busy_data;
  logic [3:0] busy_preferred;
  logic [1:0] chosen_last;
  logic [1:0] stripe_last;
  logic [1:0] share_column;
  logic [1:0] acc_skip;
  logic [1:0] acc_wait;
  logic       share_free;
  logic       fill_take;
  logic       stripe_complete;

  assign fill_parity = fill_stripe[0];
  assign send_low = send_stripe[5:0];
  assign fill_wanted = recording_active && !share_open && (!stream_known || !after(fill_stripe, end_stripe));

  // The column whose slot frees last goes last, preferring one that is
  // still catching up after a failure.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      busy_data[k] = slot_busy[k][fill_parity];
    end
    busy_preferred = ((busy_data & catching_up[3:0]) != 4'd0) ? (busy_data & catching_up[3:0]) : busy_data;
    chosen_last = 2'd3;
    for (int k = 0; k < 4; k++) begin
      if (busy_preferred[k]) begin
        chosen_last = 2'(k);
      end
    end
  end

  // A parity accumulator still held by a column that is catching up is
  // skipped for the whole stripe; held by a page in step, it is waited for.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      acc_skip[q] = acc_busy[q][fill_parity] && catching_up[4 + q];
      acc_wait[q] = acc_busy[q][fill_parity] && !catching_up[4 + q];
    end
  end

  assign stripe_last = (fill_position == 2'd0) ? chosen_last : last_filled[fill_parity];
  assign share_column = stripe_last + 2'd1 + fill_position;
  assign share_free = !slot_busy[share_column][fill_parity] && ((fill_position != 2'd0) || (acc_wait == 2'd0));

  assign fill_valid = fill_wanted && share_free;
  assign fill_column = share_column;
  assign fill_slot = fill_parity;
  assign fill_first = fill_position == 2'd0;
  assign fill_parity_skip_p = (fill_position == 2'd0) ? acc_skip[0] : deferred_p[fill_parity];
  assign fill_parity_skip_q = (fill_position == 2'd0) ? acc_skip[1] : deferred_q[fill_parity];
  assign fill_take = fill_valid && fill_ready;
  assign stripe_complete = share_done && (fill_position == 2'd3);

  // ---------------------------------------------------------------------
  // Program operation of the next stripe
  // ---------------------------------------------------------------------
  logic        bus_free;
  logic        last_share_started;
  logic [5:0]  column_eligible;
  logic        build_ready;
  logic        program_ready;
  logic        advance_step;
  logic        program_load;
  logic        send_parity;
  logic        block_change;
  logic [5:0]  rejoin;
  logic [5:0]  catching_after;
  logic [5:0]  move_candidates;
  logic [2:0]  move_pick;
  logic        move_now;
  logic [5:0]  move_mask;
  logic [5:0]  pre_advance;

  assign bus_free = !op_valid && !op_busy && !response_busy;
  assign send_parity = send_stripe[0];
  assign last_share_started = after(fill_stripe, send_low)
                              || ((fill_stripe == send_low) && (fill_position == 2'd3) && share_open);

  // Rule 4: every column has returned the status of its previous page, or
  // is catching up and has a free cache register.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      column_eligible[c] = (outstanding[c] == 2'd0) || (catching_up[c] && (outstanding[c] == 2'd1));
      rejoin[c] = catching_up[c] && (outstanding[c] == 2'd0);
    end
  end

  // A skipped parity page is built before the stripe's operation starts,
  // since every column's byte j crosses on the same strobe.
  assign build_ready = !(deferred_p[send_parity] || deferred_q[send_parity]) || build_done[send_parity];

  assign program_ready = recording_active && bus_free && last_share_started && (column_eligible == 6'h3F)
                         && build_ready && blocks_ready && (advance_again == 6'd0)
                         && (!stream_known || !after(send_low, end_stripe));

  // Blocks of the next stripe: the block change after page 63, or else a
  // move left over from a lost page, which is recorded in the following
  // header. The columns change blocks first, and the operation is loaded
  // once their new next blocks are found, so that its header is complete
  // when the operation starts.
  assign block_change = (send_stripe[5:0] == 6'd0) && (send_stripe != 24'd0);
  assign catching_after = catching_up & ~rejoin;
  assign move_candidates = block_change ? 6'd0 : (pending_move & ~column_full);
  assign move_pick = lowest(move_candidates);
  assign move_now = move_candidates != 6'd0;
  assign move_mask = lowest_mask(move_candidates);
  assign pre_advance = block_change ? ~entered : move_mask;
  assign advance_step = program_ready && !send_advanced && (pre_advance != 6'd0);
  assign program_load = program_ready && (send_advanced || (pre_advance == 6'd0));

  // ---------------------------------------------------------------------
  // Status polls
  // ---------------------------------------------------------------------
  // One poll reads the status byte of every column with pages outstanding.
  // It never waits on a column, so it takes the bus only for one read.
  logic [5:0] pending_pages;
  logic [5:0] poll_columns;
  logic [5:0] poll_wait;
  logic       selection_stale;
  logic       status_load;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      pending_pages[c] = outstanding[c] != 2'd0;
    end
  end

  // The choice is registered; a poll waits a cycle after anything that
  // changes the pages outstanding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_columns <= 6'd0;
      poll_wait <= 6'd0;
      selection_stale <= 1'b1;
    end else begin
      poll_columns <= pending_pages;
      selection_stale <= program_load || response_2 || start_record;
      if (op_done && op_class == OP_STATUS) begin
        poll_wait <= POLL_GAP;
      end else if (poll_wait != 6'd0) begin
        poll_wait <= poll_wait - 6'd1;
      end
    end
  end

  assign status_load = recording_active && bus_free && !program_ready && !send_advanced
                       && (poll_columns != 6'd0) && !selection_stale && (poll_wait == 6'd0);

  // Results in a status byte (bit 6, 5, 1, 0 of each column): with one page
  // outstanding its result is bit 0 once the array is idle; with a second
  // page queued or programming, the older page's result is bit 1 once the
  // column takes commands. Only the older page is taken; a newer result is
  // read by the next poll, where it has moved to the place the decode
  // expects.
  logic [5:0] status_result;
  logic [5:0] status_fail;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      status_result[c] = op_columns[c] && op_status[c][3]
                         && ((outstanding[c] == 2'd2) || op_status[c][2]);
      status_fail[c] = (outstanding[c] == 2'd2) ? op_status[c][1] : op_status[c][0];
    end
  end

  // ---------------------------------------------------------------------
  // Failure response, stage 1: classify the statuses
  // ---------------------------------------------------------------------
  logic [5:0] open_follows;
  logic [5:0] unsent_follows;
  logic [5:0] closing_page;
  logic [5:0] replay_candidate;
  logic [5:0] replay_ready;
  logic [5:0] replay_pick;
  logic [5:0] fast_pick;
  logic       replay_load;
  logic [2:0] fast_column;
  logic [5:0] lost;
  logic [5:0] lost_at_once;
  logic [5:0] lost_now_pick;
  logic [5:0] lost_later;
  logic       open_record_free;

  assign open_record_free = moved_column[open_stripe[0]] == NO_COLUMN;

  // While frames still come in, a replay needs every column in step and the
  // failed stripe's operation no more than LATE_LIMIT late, which keeps the
  // schedule's margin. Once the stream has ended there is no schedule left
  // to protect, so the final stripe's pages are replayed whenever their
  // column is in step.
  logic [5:0] schedule_allows;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      schedule_allows[c] = stream_known ? !catching_up[c]
                                        : ((catching_up == 6'd0) && !late[entry_stripe[c][0][0]]);
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      open_follows[c] = (entry_stripe[c][0] + 6'd1) == open_stripe;
      unsent_follows[c] = (entry_stripe[c][0] + 6'd1) == send_low;
      closing_page[c] = stream_known && after(entry_stripe[c][0], last_stripe);
      replay_candidate[c] = !entry_replay[c][0] && schedule_allows[c] && !pending_move[c] && open_follows[c]
                            && unsent_follows[c] && open_record_free && next_valid[c] && !column_full[c]
                            && !closing_page[c];
    end
    replay_pick = response_replay;
    lost = response_fail & ~replay_pick;
    for (int c = 0; c < 6; c++) begin
      lost_at_once[c] = lost[c] && open_follows[c] && unsent_follows[c] && next_valid[c] && !column_full[c]
                        && !pending_move[c] && !closing_page[c];
    end
    lost_now_pick = ((replay_pick == 6'd0) && open_record_free) ? lowest_mask(lost_at_once) : 6'd0;
    for (int c = 0; c < 6; c++) begin
      lost_later[c] = lost[c] && !lost_now_pick[c] && !closing_page[c]
                      && (entry_block[c][0] == current_block[c]);
    end
  end

  // Whether each column could be replayed is known ahead of the status,
  // since nothing it depends on changes while a status read is under way,
  // so the replay is loaded in the cycle of op_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_ready <= 6'd0;
    end else begin
      replay_ready <= replay_candidate;
    end
  end

  assign fast_pick = lowest_mask(status_result & status_fail & replay_ready);
  assign fast_column = lowest(fast_pick);
  assign replay_load = op_done && (op_class == OP_STATUS) && recording_active && (fast_pick != 6'd0);

  // ---------------------------------------------------------------------
  // Failure response, stage 2: commit the replay
  // ---------------------------------------------------------------------
  logic [2:0]  replay_column;
  logic        replay_now;
  logic [5:0]  replay_page;
  logic [11:0] replay_block;
  logic [2:0]  record_column;
  logic [11:0] record_block;
  logic        record_now;
  logic        record_page_end;

  assign replay_now = response_2 && (response_replay != 6'd0);
  assign replay_column = lowest(response_replay);
  assign replay_page = entry_stripe[replay_column][0];
  assign replay_block = next_block[replay_column];
  assign record_now = response_2 && ((response_replay | response_lost_now) != 6'd0);
  assign record_column = lowest(response_replay | response_lost_now);
  assign record_block = next_block[record_column];
  assign record_page_end = entry_stripe[record_column][0] == 6'd63;

  // ---------------------------------------------------------------------
  // Header freeze
  // ---------------------------------------------------------------------
  // The open header is frozen once its stripe is complete and its operation
  // has started, and either data of the next stripe has come or the stream
  // has ended, so that a stop right after a full stripe marks that stripe
  // last. Move records only ever reach a header before its operation
  // starts; the last flag and word count can change until the freeze.
  logic freeze;

  assign freeze = recording_active && !response_busy && after(fill_stripe, open_stripe) && after(send_low, open_stripe)
                  && (after(fill_stripe, open_stripe + 6'd1) || successor_seen || stream_known);

  // ---------------------------------------------------------------------
  // Mode and stripe positions
  // ---------------------------------------------------------------------
  assign closing_needed = moved_column[end_stripe[0] ^ 1'b1] != NO_COLUMN;
  assign recording_done = (mode == MODE_STOP) && stream_known && after(fill_stripe, end_stripe)
                          && after(send_low, end_stripe) && after(open_stripe, end_stripe)
                          && (outstanding == '0) && bus_free
                          && !build_busy && !build_active && (advance_again == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_INIT;
      start_wait <= 1'b0;
      fill_stripe <= 6'd0;
      fill_position <= 2'd0;
      share_open <= 1'b0;
      send_stripe <= 24'd0;
      open_stripe <= 6'd0;
      successor_seen <= 1'b0;
      stream_known <= 1'b0;
      end_stripe <= 6'd0;
      last_stripe <= 6'd0;
      last_words <= FULL_WORDS;
      last_filled <= '0;
      deferred_p <= 2'd0;
      deferred_q <= 2'd0;
      moved_column <= {NO_COLUMN, NO_COLUMN};
      moved_block <= '0;
      next_field <= '0;
      irq_record_end <= 1'b0;
      entered <= 6'd0;
      send_advanced <= 1'b0;
      send_moved <= 1'b0;
      send_move_column <= 3'd0;
      pending_move <= 6'd0;
      catching_up <= 6'd0;
    end else begin
      irq_record_end <= 1'b0;

      case (mode)
        MODE_INIT: begin
          if (op_class == OP_RESET && op_done) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_IDLE: begin
          if (start_record) begin
            mode <= MODE_START;
            start_wait <= 1'b1;
          end else if (start_erase) begin
            mode <= MODE_ERASE;
          end
        end
        MODE_START: begin
          start_wait <= 1'b0;
          if (!start_wait && blocks_ready) begin
            // A column with no good block at or above REC_BLOCK ends the
            // recording at once; one that has no block after its first
            // ends it as a stop does.
            if (start_failed) begin
              mode <= MODE_IDLE;
              irq_record_end <= 1'b1;
            end else begin
              mode <= MODE_RECORD;
            end
          end
        end
        MODE_RECORD: begin
          if (stop_record) begin
            mode <= MODE_STOP;
          end
        end
        MODE_STOP: begin
          if (recording_done) begin
            if (closing_needed) begin
              end_stripe <= end_stripe + 6'd1;
            end else begin
              mode <= MODE_IDLE;
              irq_record_end <= 1'b1;
            end
          end
        end
        MODE_ERASE: begin
          if (erase_state == ERASE_QUERY && erase_block > {1'b0, erase_last}) begin
            mode <= MODE_IDLE;
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase

      if (start_record) begin
        fill_stripe <= 6'd0;
        fill_position <= 2'd0;
        share_open <= 1'b0;
        send_stripe <= 24'd0;
        open_stripe <= 6'd0;
        successor_seen <= 1'b0;
        stream_known <= 1'b0;
        end_stripe <= 6'd0;
        last_words <= FULL_WORDS;
        deferred_p <= 2'd0;
        deferred_q <= 2'd0;
        moved_column <= {NO_COLUMN, NO_COLUMN};
        entered <= 6'd0;
        send_advanced <= 1'b0;
        send_moved <= 1'b0;
        pending_move <= 6'd0;
        catching_up <= 6'd0;
      end else begin
        // Share hand-out and completion
        if (fill_take) begin
          share_open <= 1'b1;
          if (fill_position == 2'd0) begin
            last_filled[fill_parity] <= chosen_last;
            deferred_p[fill_parity] <= acc_skip[0];
            deferred_q[fill_parity] <= acc_skip[1];
          end
        end
        if (share_done) begin
          share_open <= 1'b0;
          fill_position <= fill_position + 2'd1;
          if (stripe_complete) begin
            fill_stripe <= fill_stripe + 6'd1;
          end
        end

        if (stripe_complete) begin
          successor_seen <= 1'b0;
        end else if (data_ahead) begin
          successor_seen <= 1'b1;
        end

        // End of the stream. With no word past a full stripe whose header
        // is still open, that stripe is the last one; otherwise the stripe
        // in progress is, padded after stop_words.
        if (stream_stop) begin
          stream_known <= 1'b1;
          if ((stop_words == 12'd0) && (fill_position == 2'd0) && !share_open
              && after(fill_stripe, open_stripe)) begin
            last_stripe <= fill_stripe - 6'd1;
            end_stripe <= fill_stripe - 6'd1;
            last_words <= FULL_WORDS;
          end else begin
            last_stripe <= fill_stripe;
            end_stripe <= fill_stripe;
            last_words <= stop_words;
          end
        end

        // Block change ahead of the next stripe's operation
        if (advance_step) begin
          send_advanced <= 1'b1;
          send_moved <= move_now;
          send_move_column <= move_pick;
          pending_move <= block_change ? 6'd0 : (pending_move & ~move_mask & ~column_full);
        end

        // Program operation of the next stripe, with its next-block fields;
        // the header of the stripe after it starts here, with the move
        // record of a column that has just changed blocks
        if (program_load) begin
          send_stripe <= send_stripe + 24'd1;
          catching_up <= catching_after;
          send_advanced <= 1'b0;
          send_moved <= 1'b0;
          for (int c = 0; c < 6; c++) begin
            next_field[send_parity][c] <= (block_change && entered[c]) ? current_block[c] : next_block[c];
          end
          if (block_change) begin
            entered <= 6'd0;
          end
          moved_column[send_parity ^ 1'b1] <= send_moved ? send_move_column : NO_COLUMN;
          moved_block[send_parity ^ 1'b1] <= send_moved ? current_block[send_move_column] : 12'd0;
        end

        // Failure response
        if (response_2) begin
          catching_up <= catching_up | response_replay;
          if (record_now) begin
            moved_column[open_stripe[0]] <= record_column;
            moved_block[open_stripe[0]] <= record_block;
            if (record_page_end) begin
              entered[record_column] <= 1'b1;
            end
          end
          pending_move <= pending_move | response_pending;
        end

        // Header freeze
        if (freeze) begin
          open_stripe <= open_stripe + 6'd1;
        end
      end
    end
  end

  // Second block change for a replay into page 63, whose new block is full
  // at once, so the column enters a further block with the next stripe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_again <= 6'd0;
    end else begin
      advance_again <= (replay_now && (replay_page == 6'd63)) ? (6'd1 << replay_column) : 6'd0;
    end
  end

  always_comb begin
    advance = advance_again;
    if (advance_step) begin
      advance = advance | pre_advance;
    end
    if (response_2) begin
      advance = advance | response_replay | response_lost_now;
    end
  end

  // Lateness of each stripe's operation, counted from its last share
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
      late <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fill_take && (fill_position == 2'd3) && (fill_parity == 1'(p))) begin
          late_count[p] <= 11'd0;
        end else if (late_count[p] != 11'h7FF) begin
          late_count[p] <= late_count[p] + 11'd1;
        end
      end
      if (program_load) begin
        late[send_parity] <= late_count[send_parity] > LATE_LIMIT;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Buffer occupancy
  // ---------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      acc_busy <= '0;
    end else if (start_record) begin
      slot_busy <= '0;
      acc_busy <= '0;
    end else begin
      if (fill_take) begin
        slot_busy[share_column][fill_parity] <= 1'b1;
        if (fill_position == 2'd0) begin
          acc_busy[0][fill_parity] <= 1'b1;
          acc_busy[1][fill_parity] <= 1'b1;
        end
      end
      if (build_start) begin
        if (deferred_p[send_parity]) begin
          acc_busy[0][send_parity] <= 1'b1;
        end
        if (deferred_q[send_parity]) begin
          acc_busy[1][send_parity] <= 1'b1;
        end
      end
      if (response_2) begin
        for (int c = 0; c < 6; c++) begin
          if (response_release[c]) begin
            if (c < 4) begin
              slot_busy[c][entry_stripe[c][0][0]] <= 1'b0;
            end else begin
              acc_busy[c - 4][entry_stripe[c][0][0]] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Outstanding pages per column
  // ---------------------------------------------------------------------
  logic [5:0]       entry_pop;
  logic [5:0]       entry_push;
  logic [5:0][1:0]  popped_count;
  logic [5:0]       push_replay;
  logic [5:0][5:0]  push_stripe;
  logic [5:0][11:0] push_block;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      entry_pop[c] = response_2 && response_columns[c];
      entry_push[c] = program_load || (replay_now && (replay_column == 3'(c)));
      popped_count[c] = outstanding[c] - {1'b0, entry_pop[c]};
      push_replay[c] = !program_load;
      push_stripe[c] = program_load ? send_low : entry_stripe[c][0];
      push_block[c] = program_load ? current_block[c] : replay_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start_record) begin
      outstanding <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        outstanding[c] <= popped_count[c] + {1'b0, entry_push[c]};
      end
    end
  end

  // A push goes behind what is left after a pop in the same cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (entry_pop[c]) begin
        entry_stripe[c][0] <= entry_stripe[c][1];
        entry_block[c][0] <= entry_block[c][1];
        entry_replay[c][0] <= entry_replay[c][1];
      end
      if (entry_push[c]) begin
        if (popped_count[c] == 2'd0) begin
          entry_stripe[c][0] <= push_stripe[c];
          entry_block[c][0] <= push_block[c];
          entry_replay[c][0] <= push_replay[c];
        end else begin
          entry_stripe[c][1] <= push_stripe[c];
          entry_block[c][1] <= push_block[c];
          entry_replay[c][1] <= push_replay[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Failure response registers
  // ---------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_1 <= 1'b0;
      response_2 <= 1'b0;
      response_columns <= 6'd0;
      response_fail <= 6'd0;
      response_replay <= 6'd0;
      response_lost_now <= 6'd0;
      response_pending <= 6'd0;
      response_release <= 6'd0;
    end else begin
      response_1 <= op_done && (op_class == OP_STATUS) && recording_active;
      response_2 <= response_1;
      if (op_done && op_class == OP_STATUS) begin
        response_columns <= status_result;
        response_fail <= status_result & status_fail;
        response_replay <= recording_active ? fast_pick : 6'd0;
      end
      if (response_1) begin
        response_lost_now <= lost_now_pick;
        response_pending <= lost_later;
        response_release <= response_columns & ~replay_pick;
      end
    end
  end

  // Bad-block marks: recording failures and erase failures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_bad <= 6'd0;
      mark_block <= '0;
    end else begin
      mark_bad <= 6'd0;
      if (response_1) begin
        mark_bad <= response_fail;
        for (int c = 0; c < 6; c++) begin
          mark_block[c] <= entry_block[c][0];
        end
      end
      if (op_done && op_class == OP_ERASE) begin
        mark_bad <= op_fail & erase_columns;
        for (int c = 0; c < 6; c++) begin
          mark_block[c] <= erase_block[11:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Operation port
  // ---------------------------------------------------------------------
  logic erase_load;
  logic reset_load;

  assign erase_load = (mode == MODE_ERASE) && (erase_state == ERASE_ISSUE) && !op_valid && !op_busy
                      && (erase_columns != 6'd0);
  assign reset_load = (mode == MODE_INIT) && !map_clearing && (op_class == OP_NONE) && !op_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_busy <= 1'b0;
      op_class <= OP_NONE;
      op_kind <= KIND_RESET;
      op_columns <= 6'd0;
      op_row <= '0;
      op_slot <= 6'd0;
      op_cache <= 6'd0;
      op_stripe <= 24'd0;
      replay_last_filled <= 2'd0;
    end else begin
      if (op_valid && op_ready) begin
        op_valid <= 1'b0;
        op_busy <= 1'b1;
      end
      if (op_done) begin
        op_busy <= 1'b0;
        if (mode != MODE_INIT) begin
          op_class <= OP_NONE;
        end
      end

      if (replay_load) begin
        op_valid <= 1'b1;
        op_class <= OP_REPLAY;
        op_kind <= KIND_PROGRAM;
        op_columns <= fast_pick;
        for (int c = 0; c < 6; c++) begin
          op_row[c] <= {next_block[fast_column], entry_stripe[fast_column][0]};
        end
        op_slot <= {6{entry_stripe[fast_column][0][0]}};
        op_cache <= fast_pick;
        op_stripe <= send_stripe - 24'd1;
        replay_last_filled <= last_filled[entry_stripe[fast_column][0][0]];
      end else if (program_load) begin
        op_valid <= 1'b1;
        op_class <= OP_PROGRAM;
        op_kind <= KIND_PROGRAM;
        op_columns <= 6'h3F;
        for (int c = 0; c < 6; c++) begin
          op_row[c] <= {current_block[c], send_stripe[5:0]};
        end
        op_slot <= {6{send_parity}};
        op_cache <= catching_after;
        op_stripe <= send_stripe;
      end else if (status_load) begin
        op_valid <= 1'b1;
        op_class <= OP_STATUS;
        op_kind <= KIND_STATUS;
        op_columns <= poll_columns;
        op_cache <= 6'd0;
      end else if (erase_load) begin
        op_valid <= 1'b1;
        op_class <= OP_ERASE;
        op_kind <= KIND_ERASE;
        op_columns <= erase_columns;
        for (int c = 0; c < 6; c++) begin
          op_row[c] <= {erase_block[11:0], 6'd0};
        end
        op_cache <= 6'd0;
      end else if (reset_load) begin
        op_valid <= 1'b1;
        op_class <= OP_RESET;
        op_kind <= KIND_RESET;
        op_columns <= 6'h3F;
        op_cache <= 6'd0;
      end
    end
  end

  assign op_col_addr = 12'd0;
  assign op_length = 12'd0;

  // Fill limit in bytes of the stripe being sent, read live by the column
  // sequencers; the stripe's deferred parity is already built.
  logic [9:0] encoder_limit;

  assign encoder_limit = after(fill_stripe, op_stripe[5:0]) ? 10'd512 : fill_words;
  assign op_fill_limit = (op_class == OP_REPLAY) ? 12'd2048 : {encoder_limit, 2'b00};
  assign op_fill_final = (op_class == OP_REPLAY) || after(open_stripe, op_stripe[5:0]);

  // Stripe header, final once op_fill_final is high
  logic [23:0] header_stripe;
  logic        header_parity;
  logic        header_last;
  logic        header_closing;
  logic [11:0] header_words;
  logic [1:0]  header_last_filled;

  assign header_stripe = op_stripe;
  assign header_parity = op_stripe[0];
  assign header_last = stream_known && !after(last_stripe, header_stripe[5:0]);
  assign header_closing = stream_known && after(header_stripe[5:0], last_stripe);
  assign header_words = !header_last ? FULL_WORDS : (header_closing ? 12'd0 : last_words);
  assign header_last_filled = (op_class == OP_REPLAY) ? replay_last_filled : last_filled[header_parity];
  logic [71:0] header_next;

  // Column 0's next block goes in bits 71:60.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      header_next[71 - 12 * c -: 12] = next_field[header_parity][c];
    end
  end

  assign op_header = {header_stripe, header_last, header_closing, header_last_filled, 1'b0,
                      moved_column[header_parity], moved_block[header_parity], header_words,
                      header_next};

  // ---------------------------------------------------------------------
  // Deferred parity build
  // ---------------------------------------------------------------------
  // The build starts once the accumulator is free and the stripe's last
  // share has started, and reads behind the encoder.
  logic [9:0] build_limit;

  assign build_start = recording_active && !build_busy && !build_active
                       && (deferred_p[send_parity] || deferred_q[send_parity]) && !build_done[send_parity]
                       && last_share_started
                       && !(deferred_p[send_parity] && acc_busy[0][send_parity])
                       && !(deferred_q[send_parity] && acc_busy[1][send_parity]);
  assign build_limit = after(fill_stripe, build_stripe) ? 10'd512 : fill_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_stripe <= 6'd0;
      build_done <= 2'd0;
    end else if (start_record) begin
      build_active <= 1'b0;
      build_done <= 2'd0;
    end else begin
      if (fill_take && fill_position == 2'd0) begin
        build_done[fill_parity] <= 1'b0;
      end
      if (build_start) begin
        build_active <= 1'b1;
        build_stripe <= send_low;
      end else if (build_active && !build_busy) begin
        build_active <= 1'b0;
        build_done[build_stripe[0]] <= 1'b1;
      end
    end
  end

  parity_builder u_parity_builder (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (build_start),
    .slot        (send_parity),
    .build_p     (deferred_p[send_parity]),
    .build_q     (deferred_q[send_parity]),
    .limit       (build_limit),
    .busy        (build_busy),
    .read_req    (builder_read_req),
    .read_gnt    (builder_read_gnt),
    .read_addr   (builder_read_addr),
    .read_rvalid (builder_read_rvalid),
    .read_rdata  (builder_read_rdata),
    .write_req   (builder_write_req),
    .write_gnt   (builder_write_gnt),
    .write_p     (builder_write_p),
    .write_q     (builder_write_q),
    .write_slot  (builder_write_slot),
    .write_addr  (builder_write_addr),
    .wdata_p     (builder_wdata_p),
    .wdata_q     (builder_wdata_q)
  );

  // ---------------------------------------------------------------------
  // Erase, one operation a block on the columns where it is not bad
  // ---------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_state <= ERASE_QUERY;
      erase_block <= 13'd0;
      erase_columns <= 6'd0;
      query_valid <= 1'b0;
      query_block <= 12'd0;
      irq_erase_end <= 1'b0;
      irq_erase_fail <= 1'b0;
    end else begin
      query_valid <= 1'b0;
      irq_erase_end <= 1'b0;
      irq_erase_fail <= 1'b0;
      if (start_erase) begin
        erase_state <= ERASE_QUERY;
        erase_block <= {1'b0, erase_first};
      end else if (mode == MODE_ERASE) begin
        case (erase_state)
          ERASE_QUERY: begin
            if (erase_block > {1'b0, erase_last}) begin
              irq_erase_end <= 1'b1;
            end else begin
              query_valid <= 1'b1;
              query_block <= erase_block[11:0];
              erase_state <= ERASE_QUERY_WAIT;
            end
          end
          ERASE_QUERY_WAIT: begin
            if (query_done) begin
              erase_columns <= ~query_bad;
              erase_state <= ERASE_ISSUE;
            end
          end
          ERASE_ISSUE: begin
            if (erase_columns == 6'd0) begin
              erase_state <= ERASE_QUERY;
              erase_block <= erase_block + 13'd1;
            end else if (erase_load) begin
              erase_state <= ERASE_OP_WAIT;
            end
          end
          ERASE_OP_WAIT: begin
            if (op_done) begin
              irq_erase_fail <= (op_fail & erase_columns) != 6'd0;
              erase_state <= ERASE_QUERY;
              erase_block <= erase_block + 13'd1;
            end
          end
          default: begin
            erase_state <= ERASE_QUERY;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters, kept through a reset of the flash engine
  // ---------------------------------------------------------------------
  // A stripe counts once every page of it has returned its final status.
  logic [1:0][5:0] status_cleared;
  logic [1:0]      stripe_finished;

  always_comb begin
    status_cleared = status_pending;
    if (response_2) begin
      for (int c = 0; c < 6; c++) begin
        if (response_release[c]) begin
          status_cleared[entry_stripe[c][0][0]][c] = 1'b0;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      stripe_finished[p] = (status_pending[p] != 6'd0) && (status_cleared[p] == 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= '0;
    end else if (start_record) begin
      status_pending <= '0;
    end else if (program_load) begin
      status_pending[send_parity] <= 6'h3F;
    end else begin
      status_pending <= status_cleared;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_program_fail <= 1'b0;
    end else begin
      irq_program_fail <= response_2 && (response_fail != 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_count_n) begin
    if (!rst_count_n) begin
      program_fails <= 16'd0;
      lost_pages <= 16'd0;
      stripes <= 24'd0;
      rec_first <= '0;
    end else begin
      if (response_2) begin
        program_fails <= saturating_add(program_fails, count_ones(response_fail));
        lost_pages <= saturating_add(lost_pages, count_ones(response_fail & ~response_replay));
      end
      if (start_record) begin
        stripes <= 24'd0;
      end else begin
        stripes <= stripes + {23'd0, stripe_finished[0]} + {23'd0, stripe_finished[1]};
      end
      if (mode == MODE_START && !start_wait && blocks_ready) begin
        rec_first <= current_block;
      end
    end
  end

endmodule
