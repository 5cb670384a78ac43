// Stripe navigation and erasure decision of playback, on the flash engine's
// operation port. For stripe N we first probe the header of N+1, whose move
// record tells where N's page of a replayed column went, then read N into
// slot N mod 2. The columns' SEC-DED results, their stripe numbers and
// PB_ERASE_MASK give the erasures, which go to the solver as a descriptor,
// and navigation moves on to N+1 while the solver sends N.
module playback_navigator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_count_n,

  // Registers
  input  logic             start_playback,
  input  logic             stop_playback,
  input  logic             manager_idle,
  input  logic [5:0][11:0] pb_block,
  input  logic [15:0]      pb_stripes,
  input  logic [5:0]       pb_erase_mask,
  output logic             playing,
  output logic [15:0]      corrected,
  output logic [15:0]      erased_columns,
  output logic [15:0]      unrecoverable,
  output logic             irq_playback_end,
  output logic             irq_unrecoverable,

  // Flash engine operation port
  output logic             op_valid,
  input  logic             op_ready,
  output logic [2:0]       op_kind,
  output logic [5:0]       op_columns,
  output logic [5:0][17:0] op_row,
  output logic [5:0]       op_slot,
  output logic [11:0]      op_col_addr,
  output logic [11:0]      op_length,
  input  logic             op_done,
  input  logic [5:0]       op_uncorrectable,
  input  logic [17:0]      op_corrected,
  input  logic [5:0]       op_header_ok,
  input  logic [127:0]     op_read_header,
  input  logic [3:0][23:0] column_stripe,

  // Solver and port
  output logic             play_start,
  output logic             stopping,
  input  logic             frame_closed,
  output logic             desc_valid,
  input  logic             desc_ready,
  output logic             desc_slot,
  output logic [1:0]       desc_fill_last,
  output logic [11:0]      desc_words,
  output logic             desc_zero,
  output logic [3:0]       desc_erased,
  output logic [3:0]       desc_second,
  output logic [3:0]       desc_pattern,
  input  logic             solver_active,
  input  logic             solver_slot,
  input  logic             port_idle
);

  typedef enum logic [3:0] {
    IDLE,
    PROBE_ISSUE,
    PROBE_WAIT,
    SLOT_WAIT,
    READ_ISSUE,
    READ_WAIT,
    FETCH_ISSUE,
    FETCH_WAIT,
    DECIDE,
    FINISH
  } state_t;

  localparam logic [2:0]  KIND_READ = 3'd1;
  localparam logic [11:0] SPARE_COLUMN = 12'd2048;
  localparam logic [11:0] HEADER_LENGTH = 12'd64;
  localparam logic [11:0] PAGE_LENGTH = 12'd2112;

  function automatic logic [2:0] count_ones(input logic [5:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int c = 0; c < 6; c++) begin
      count = count + {2'b00, bits[c]};
    end
    return count;
  endfunction

  // Corrected sectors are counted in three bits a column
  function automatic logic [17:0] spread_mask(input logic [5:0] columns);
    logic [17:0] mask;
    for (int c = 0; c < 6; c++) begin
      mask[3*c +: 3] = {3{columns[c]}};
    end
    return mask;
  endfunction

  function automatic logic [4:0] sector_sum(input logic [17:0] counts);
    logic [4:0] sum;
    sum = 5'd0;
    for (int c = 0; c < 6; c++) begin
      sum = sum + {2'b00, counts[3*c +: 3]};
    end
    return sum;
  endfunction

  state_t state;
  logic             stop_requested;
  logic             quit;
  logic [5:0]       erase_mask;
  logic [15:0]      stripe_limit;

  // Position of stripe N
  logic [23:0]      stripe;
  logic [23:0]      stripe_next;
  logic [5:0]       page;
  logic [5:0][11:0] block;
  logic [5:0][11:0] next_block;

  // Header facts of N and N+1
  logic             current_valid;
  logic             current_last;
  logic [1:0]       current_fill_last;
  logic [11:0]      current_words;
  logic             next_valid;
  logic             next_last;
  logic [1:0]       next_fill_last;
  logic [11:0]      next_words;

  // Read results of N
  logic [3:0]       scan_set;
  logic [5:0]       uncorrectable_columns;
  logic [5:0]       header_bad;
  logic [17:0]      corrected_sectors;
  logic [3:0]       wrong_number;

  // Header fields
  logic             header_last;
  logic [1:0]       header_fill_last;
  logic [2:0]       header_moved_column;
  logic [11:0]      header_moved_block;
  logic [11:0]      header_words;
  logic [5:0][11:0] header_next_block;

  assign header_last = op_read_header[103] | op_read_header[102];
  assign header_fill_last = op_read_header[101:100];
  assign header_moved_column = op_read_header[98:96];
  assign header_moved_block = op_read_header[95:84];
  assign header_words = op_read_header[83] ? 12'h800 : {1'b0, op_read_header[82:72]};

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      header_next_block[c] = op_read_header[71 - 12 * c -: 12];
    end
  end

  // Header scan
  // The engine reports the full header of the lowest data column whose
  // check passed. When that column holds another stripe but a higher one
  // holds the right one, we probe again with the right columns alone.
  logic [3:0]  candidates;
  logic [3:0]  found;
  logic [3:0]  reporter;
  logic [3:0]  matching;
  logic [23:0] expected_stripe;
  logic        header_match;

  assign candidates = (state == READ_WAIT) ? ~erase_mask[3:0] : scan_set;
  assign found = op_header_ok[3:0] & candidates;
  assign reporter = found & (~found + 4'd1);
  assign expected_stripe = (state == PROBE_WAIT) ? stripe_next : stripe;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      matching[k] = found[k] && (column_stripe[k] == expected_stripe);
    end
  end

  assign header_match = (reporter & matching) != 4'd0;

  // Erasure pattern
  logic [5:0] erased_now;
  logic [2:0] erased_count;
  logic [1:0] data_erased_count;
  logic [1:0] first_column;
  logic [1:0] last_column;
  logic       lost;
  logic       too_many;
  logic       limit_reached;
  logic       ending;

  assign erased_now = erase_mask | uncorrectable_columns | header_bad | {2'b00, wrong_number};
  assign erased_count = count_ones(erased_now);

  always_comb begin
    data_erased_count = 2'd0;
    first_column = 2'd0;
    last_column = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (erased_now[k]) begin
        first_column = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (erased_now[k]) begin
        last_column = 2'(k);
        data_erased_count = data_erased_count + 2'd1;
      end
    end
  end

  assign lost = !current_valid;
  assign too_many = erased_count > 3'd2;
  assign limit_reached = (stripe_limit != 16'd0) && (stripe_next >= {8'd0, stripe_limit});
  assign ending = lost || current_last || limit_reached || !next_valid;

  // Operation port
  logic slot_busy;

  assign slot_busy = (solver_active && (solver_slot == stripe[0])) || (desc_valid && (desc_slot == stripe[0]));

  assign op_valid = ((state == PROBE_ISSUE) && (scan_set != 4'd0)) || (state == READ_ISSUE) || (state == FETCH_ISSUE);
  assign op_kind = KIND_READ;
  assign op_columns = (state == READ_ISSUE) ? ~erase_mask : {2'b00, scan_set};
  assign op_slot = {6{stripe[0]}};
  assign op_col_addr = (state == READ_ISSUE) ? 12'd0 : SPARE_COLUMN;
  assign op_length = (state == READ_ISSUE) ? PAGE_LENGTH : HEADER_LENGTH;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      if (state == PROBE_ISSUE) begin
        op_row[c] = {(page == 6'd63) ? next_block[c] : block[c], page + 6'd1};
      end else begin
        op_row[c] = {block[c], page};
      end
    end
  end

  // A stop ends the session once the solver has closed the frame in
  // progress, which may need further stripes.
  assign stopping = stop_requested;
  assign quit = stop_requested && frame_closed;

  // Counter increments, added a cycle later
  logic [4:0] add_corrected;
  logic [2:0] add_erased;
  logic       add_unrecoverable;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      playing <= 1'b0;
      stop_requested <= 1'b0;
      erase_mask <= 6'd0;
      stripe_limit <= 16'd0;
      stripe <= 24'd0;
      stripe_next <= 24'd1;
      page <= 6'd0;
      block <= '0;
      next_block <= '0;
      current_valid <= 1'b0;
      current_last <= 1'b0;
      current_fill_last <= 2'd0;
      current_words <= 12'd0;
      next_valid <= 1'b0;
      next_last <= 1'b0;
      next_fill_last <= 2'd0;
      next_words <= 12'd0;
      scan_set <= 4'd0;
      uncorrectable_columns <= 6'd0;
      header_bad <= 6'd0;
      corrected_sectors <= 18'd0;
      wrong_number <= 4'd0;
      add_corrected <= 5'd0;
      add_erased <= 3'd0;
      add_unrecoverable <= 1'b0;
      irq_playback_end <= 1'b0;
      irq_unrecoverable <= 1'b0;
      play_start <= 1'b0;
      desc_valid <= 1'b0;
      desc_slot <= 1'b0;
      desc_fill_last <= 2'd0;
      desc_words <= 12'd0;
      desc_zero <= 1'b0;
      desc_erased <= 4'd0;
      desc_second <= 4'd0;
      desc_pattern <= 4'd0;
    end else begin
      irq_playback_end <= 1'b0;
      irq_unrecoverable <= 1'b0;
      play_start <= 1'b0;
      add_corrected <= 5'd0;
      add_erased <= 3'd0;
      add_unrecoverable <= 1'b0;

      if (playing && stop_playback) begin
        stop_requested <= 1'b1;
      end

      if ((desc_valid && desc_ready) || quit) begin
        desc_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_playback && manager_idle) begin
            state <= PROBE_ISSUE;
            playing <= 1'b1;
            play_start <= 1'b1;
            stop_requested <= 1'b0;
            erase_mask <= pb_erase_mask;
            stripe_limit <= pb_stripes;
            stripe <= 24'd0;
            stripe_next <= 24'd1;
            page <= 6'd0;
            block <= pb_block;
            next_block <= pb_block;
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            scan_set <= ~pb_erase_mask[3:0];
          end
        end

        PROBE_ISSUE: begin
          if (scan_set == 4'd0) begin
            state <= SLOT_WAIT;
          end else if (op_ready) begin
            state <= PROBE_WAIT;
          end
        end

        PROBE_WAIT: begin
          if (op_done) begin
            if (header_match) begin
              next_valid <= 1'b1;
              next_last <= header_last;
              next_fill_last <= header_fill_last;
              next_words <= header_words;
              // After the last page of a block N+1 was probed where N's
              // header pointed, and those fields stay until we move there.
              if (page != 6'd63) begin
                next_block <= header_next_block;
              end
              // Stripe N's page of the moved column is in the new block, and
              // the column carries on there. A move at page 63 fills the new
              // block, and N+1's header then names the block that holds N+1.
              if (header_moved_column < 3'd6) begin
                block[header_moved_column] <= header_moved_block;
                next_block[header_moved_column] <= header_next_block[header_moved_column];
              end
            end
            if (quit) begin
              state <= FINISH;
            end else if (!header_match && (matching != 4'd0)) begin
              scan_set <= matching;
              state <= PROBE_ISSUE;
            end else begin
              state <= SLOT_WAIT;
            end
          end
        end

        SLOT_WAIT: begin
          if (quit) begin
            state <= FINISH;
          end else if (!slot_busy) begin
            erase_mask <= pb_erase_mask;
            state <= (pb_erase_mask == 6'h3F) ? DECIDE : READ_ISSUE;
          end
        end

        READ_ISSUE: begin
          if (op_ready) begin
            state <= READ_WAIT;
          end
        end

        FETCH_ISSUE: begin
          if (op_ready) begin
            state <= FETCH_WAIT;
          end
        end

        READ_WAIT, FETCH_WAIT: begin
          if (op_done) begin
            if (state == READ_WAIT) begin
              uncorrectable_columns <= op_uncorrectable & ~erase_mask;
              header_bad <= ~op_header_ok & ~erase_mask;
              corrected_sectors <= op_corrected & ~spread_mask(erase_mask);
              wrong_number <= found & ~matching;
            end
            if (header_match && !current_valid) begin
              current_valid <= 1'b1;
              current_last <= header_last;
              current_fill_last <= header_fill_last;
              current_words <= header_words;
              if (!next_valid) begin
                next_block <= header_next_block;
              end
            end
            if (quit) begin
              state <= FINISH;
            end else if (!current_valid && !header_match && (matching != 4'd0)) begin
              scan_set <= matching;
              state <= FETCH_ISSUE;
            end else begin
              state <= DECIDE;
            end
          end
        end

        DECIDE: begin
          if (quit) begin
            state <= FINISH;
          end else if (!desc_valid) begin
            desc_valid <= 1'b1;
            desc_slot <= stripe[0];
            desc_fill_last <= current_fill_last;
            desc_words <= lost ? 12'd0 : current_words;
            desc_zero <= too_many;
            desc_erased <= too_many ? 4'd0 : erased_now[3:0];
            desc_second <= (data_erased_count == 2'd2) ? (4'd1 << last_column) : 4'd0;
            if (data_erased_count == 2'd2) begin
              desc_pattern <= {first_column, last_column};
            end else if (erased_now[4]) begin
              desc_pattern <= {first_column, first_column};
            end else begin
              desc_pattern <= 4'b0100;
            end

            add_erased <= erased_count;
            add_corrected <= sector_sum(corrected_sectors & ~spread_mask(erased_now));
            if (lost || too_many) begin
              add_unrecoverable <= 1'b1;
              irq_unrecoverable <= 1'b1;
            end

            if (ending) begin
              state <= FINISH;
            end else begin
              state <= PROBE_ISSUE;
              stripe <= stripe_next;
              stripe_next <= stripe_next + 24'd1;
              page <= page + 6'd1;
              if (page == 6'd63) begin
                block <= next_block;
              end
              current_valid <= next_valid;
              current_last <= next_last;
              current_fill_last <= next_fill_last;
              current_words <= next_words;
              next_valid <= 1'b0;
              scan_set <= ~erase_mask[3:0];
              uncorrectable_columns <= 6'd0;
              header_bad <= 6'd0;
              corrected_sectors <= 18'd0;
              wrong_number <= 4'd0;
            end
          end
        end

        FINISH: begin
          if (!desc_valid && !solver_active && port_idle) begin
            state <= IDLE;
            playing <= 1'b0;
            irq_playback_end <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Counters
  // They count from the chip reset, so the engine's soft reset leaves them.
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_count_n) begin
    if (!rst_count_n) begin
      corrected <= 16'd0;
      erased_columns <= 16'd0;
      unrecoverable <= 16'd0;
    end else begin
      corrected <= saturating_add(corrected, add_corrected);
      erased_columns <= saturating_add(erased_columns, {2'b00, add_erased});
      unrecoverable <= saturating_add(unrecoverable, {4'd0, add_unrecoverable});
    end
  end

endmodule
