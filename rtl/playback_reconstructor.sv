// Playback reconstructor: navigation, erasure solving and the word stream
// to the playback port. For each valid word of a stripe, in fill order, the
// solver reads the same four byte positions of all six columns from the
// buffers and rebuilds the erased data columns in RECON_LANES recon_lane
// instances, RECON_LANES bytes a cycle. A read is only issued against free
// space in the playback port, so nothing behind the buffer ever stalls.
module playback_reconstructor #(
  parameter int RECON_LANES = 4
) (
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
  input  logic [11:2]      frame_len,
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

  // Buffer arbiter requester port
  output logic             buf_req,
  input  logic             buf_gnt,
  output logic [9:0]       buf_addr,
  input  logic             buf_rvalid,
  input  logic [319:0]     buf_rdata,

  // Playback port
  output logic             word_valid,
  output logic [31:0]      word,
  output logic             word_frame_start,
  input  logic [3:0]       word_space,
  input  logic             port_idle
);

  localparam int BEATS = (4 + RECON_LANES - 1) / RECON_LANES;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;

  // Solve coefficients
  // Entry {a, b} of the table: with a < b, data columns a and b are erased
  // and a = alpha * sp ^ beta * sq, b = sp ^ a. With a = b, column a and P
  // are erased and a = beta * sq. With a > b, one data column is erased and
  // P survives, so a = sp. Each coefficient is stored as its 8x8 matrix over
  // GF(2), row r in bits 16r+7 to 16r (alpha) and 16r+15 to 16r+8 (beta).
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = left;
    for (int i = 0; i < 8; i++) begin
      if (right[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < 254; i++) begin
      result = gf_multiply(result, value);
    end
    return result;
  endfunction

  function automatic logic [2047:0] coefficient_table();
    logic [2047:0] table_bits;
    logic [7:0]    alpha;
    logic [7:0]    beta;
    logic [7:0]    alpha_column;
    logic [7:0]    beta_column;
    table_bits = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          beta = gf_inverse((8'd1 << a) ^ (8'd1 << b));
          alpha = gf_multiply(8'd1 << b, beta);
        end else if (a == b) begin
          alpha = 8'h00;
          beta = gf_inverse(8'd1 << a);
        end else begin
          alpha = 8'h01;
          beta = 8'h00;
        end
        for (int i = 0; i < 8; i++) begin
          alpha_column = gf_multiply(alpha, 8'd1 << i);
          beta_column = gf_multiply(beta, 8'd1 << i);
          for (int r = 0; r < 8; r++) begin
            table_bits[(4 * a + b) * 128 + 16 * r + i] = alpha_column[r];
            table_bits[(4 * a + b) * 128 + 16 * r + 8 + i] = beta_column[r];
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] COEFFICIENT_TABLE = coefficient_table();

  // Navigation
  logic        play_start;
  logic        stopping;
  logic        frame_closed;
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_slot;
  logic [1:0]  desc_fill_last;
  logic [11:0] desc_words;
  logic        desc_zero;
  logic [3:0]  desc_erased;
  logic [3:0]  desc_second;
  logic [3:0]  desc_pattern;
  logic        active;
  logic        active_slot;

  playback_navigator u_navigator (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_count_n       (rst_count_n),
    .start_playback    (start_playback),
    .stop_playback     (stop_playback),
    .manager_idle      (manager_idle),
    .pb_block          (pb_block),
    .pb_stripes        (pb_stripes),
    .pb_erase_mask     (pb_erase_mask),
    .playing           (playing),
    .corrected         (corrected),
    .erased_columns    (erased_columns),
    .unrecoverable     (unrecoverable),
    .irq_playback_end  (irq_playback_end),
    .irq_unrecoverable (irq_unrecoverable),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_kind           (op_kind),
    .op_columns        (op_columns),
    .op_row            (op_row),
    .op_slot           (op_slot),
    .op_col_addr       (op_col_addr),
    .op_length         (op_length),
    .op_done           (op_done),
    .op_uncorrectable  (op_uncorrectable),
    .op_corrected      (op_corrected),
    .op_header_ok      (op_header_ok),
    .op_read_header    (op_read_header),
    .column_stripe     (column_stripe),
    .play_start        (play_start),
    .stopping          (stopping),
    .frame_closed      (frame_closed),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_slot         (desc_slot),
    .desc_fill_last    (desc_fill_last),
    .desc_words        (desc_words),
    .desc_zero         (desc_zero),
    .desc_erased       (desc_erased),
    .desc_second       (desc_second),
    .desc_pattern      (desc_pattern),
    .solver_active     (active),
    .solver_slot       (active_slot),
    .port_idle         (port_idle)
  );

  // Stripe under solve
  logic [1:0]       fill_last;
  logic [11:0]      words;
  logic             zero_fill;
  logic [3:0]       erased;
  logic [3:0]       second;
  logic [7:0][15:0] coefficient;
  logic [11:0]      word_index;
  logic [3:0]       in_flight;
  logic             request_waiting;
  logic             issue_wanted;
  logic             grant;
  logic             gap_clear;
  logic             stop_here;
  logic             stripe_done;

  // A stop takes effect where the next word would start a frame.
  assign stop_here = stopping && frame_closed;
  assign desc_ready = !active && !stop_here;
  assign grant = buf_req && buf_gnt;
  assign issue_wanted = active && (word_index != words) && ({1'b0, in_flight} < {1'b0, word_space}) && gap_clear && !stop_here;
  assign buf_req = request_waiting || issue_wanted;
  assign buf_addr = {active_slot, word_index[8:0]};
  assign stripe_done = (in_flight == 4'd0) && !request_waiting && ((word_index == words) || stop_here);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slot <= 1'b0;
      fill_last <= 2'd0;
      words <= 12'd0;
      zero_fill <= 1'b0;
      erased <= 4'd0;
      second <= 4'd0;
      coefficient <= '0;
      word_index <= 12'd0;
      request_waiting <= 1'b0;
    end else begin
      request_waiting <= buf_req && !buf_gnt;
      if (!active) begin
        if (desc_valid && desc_ready) begin
          active <= 1'b1;
          active_slot <= desc_slot;
          fill_last <= desc_fill_last;
          words <= desc_words;
          zero_fill <= desc_zero;
          erased <= desc_erased;
          second <= desc_second;
          coefficient <= COEFFICIENT_TABLE[128 * desc_pattern +: 128];
          word_index <= 12'd0;
        end
      end else begin
        if (grant) begin
          word_index <= word_index + 12'd1;
        end
        if (stripe_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Frame position
  // Frames are counted from the first word played, and every word that
  // starts one is tagged for the port.
  logic [11:2] frame_words;
  logic [9:0]  frame_word;
  logic        frame_start;

  assign frame_start = frame_word == 10'd0;
  assign frame_closed = frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words <= 10'd255;
      frame_word <= 10'd0;
    end else if (play_start) begin
      frame_words <= frame_len;
      frame_word <= 10'd0;
    end else if (grant) begin
      frame_word <= (frame_word + 10'd1 >= frame_words) ? 10'd0 : frame_word + 10'd1;
    end
  end

  // Words in flight, from grant until the port takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else if (grant && !word_valid) begin
      in_flight <= in_flight + 4'd1;
    end else if (!grant && word_valid) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // One read a word, so with fewer than four lanes the reads are spaced by
  // the number of beats that a word takes in the lanes.
  if (BEATS > 1) begin : g_gap
    logic [BEAT_BITS-1:0] gap;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap <= '0;
      end else if (grant) begin
        gap <= BEAT_BITS'(BEATS - 1);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end

    assign gap_clear = gap == '0;
  end else begin : g_no_gap
    assign gap_clear = 1'b1;
  end

  // Read tags, aligned with the read data two cycles after the grant
  logic [1:0] tag1_column;
  logic       tag1_half;
  logic       tag1_frame_start;
  logic [1:0] tag2_column;
  logic       tag2_half;
  logic       tag2_frame_start;

  // Column of the word: share f of the fill order is column L + 1 + f.
  always_ff @(posedge clk) begin
    tag1_column <= fill_last + 2'd1 + word_index[10:9];
    tag1_half <= word_index[0];
    tag1_frame_start <= frame_start;
    tag2_column <= tag1_column;
    tag2_half <= tag1_half;
    tag2_frame_start <= tag1_frame_start;
  end

  // Input register
  // Byte j of a data page sits in bits 63 - 8 (j mod 8) down of its buffer
  // word, so an even word of the stream is the upper half.
  logic [3:0][31:0]     data_word;
  logic [31:0]          p_word;
  logic [31:0]          q_word;
  logic [1:0]           input_column;
  logic                 input_frame_start;
  logic                 input_valid;
  logic [BEAT_BITS-1:0] input_beat;

  always_ff @(posedge clk) begin
    if (buf_rvalid) begin
      for (int c = 0; c < 4; c++) begin
        data_word[c] <= tag2_half ? buf_rdata[64 * c +: 32] : buf_rdata[64 * c + 32 +: 32];
      end
      p_word <= buf_rdata[256 +: 32];
      q_word <= buf_rdata[288 +: 32];
      input_column <= tag2_column;
      input_frame_start <= tag2_frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_beat <= '0;
    end else if (buf_rvalid) begin
      input_valid <= 1'b1;
      input_beat <= '0;
    end else if (input_valid && (input_beat != BEAT_BITS'(BEATS - 1))) begin
      input_beat <= input_beat + 1'b1;
    end else begin
      input_valid <= 1'b0;
    end
  end

  // Lanes
  logic [RECON_LANES-1:0][3:0][7:0] lane_out;

  for (genvar lane = 0; lane < RECON_LANES; lane++) begin : g_lane
    logic [3:0][7:0] lane_data;
    logic [7:0]      lane_p;
    logic [7:0]      lane_q;

    always_comb begin
      int position;
      position = RECON_LANES * int'(input_beat) + lane;
      if (position > 3) begin
        position = 3;
      end
      for (int c = 0; c < 4; c++) begin
        lane_data[c] = data_word[c][31 - 8 * position -: 8];
      end
      lane_p = p_word[31 - 8 * position -: 8];
      lane_q = q_word[31 - 8 * position -: 8];
    end

    recon_lane u_recon_lane (
      .clk         (clk),
      .data_in     (lane_data),
      .p_in        (lane_p),
      .q_in        (lane_q),
      .erased      (erased),
      .second      (second),
      .coefficient (coefficient),
      .data_out    (lane_out[lane])
    );
  end

  // Lane tags
  logic                 lane1_valid;
  logic                 lane2_valid;
  logic [1:0]           lane1_column;
  logic [1:0]           lane2_column;
  logic                 lane1_frame_start;
  logic                 lane2_frame_start;
  logic [BEAT_BITS-1:0] lane1_beat;
  logic [BEAT_BITS-1:0] lane2_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_valid <= 1'b0;
      lane2_valid <= 1'b0;
    end else begin
      lane1_valid <= input_valid;
      lane2_valid <= lane1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane1_column <= input_column;
    lane1_beat <= input_beat;
    lane1_frame_start <= input_frame_start;
    lane2_column <= lane1_column;
    lane2_frame_start <= lane1_frame_start;
    lane2_beat <= lane1_beat;
  end

  // Word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane2_valid && (lane2_beat == BEAT_BITS'(BEATS - 1));
    end
  end

  // An unrecoverable stripe goes out as zero words, so that the frames
  // after it keep their places.
  always_ff @(posedge clk) begin
    if (lane2_valid) begin
      word_frame_start <= lane2_frame_start;
      for (int position = 0; position < 4; position++) begin
        if (int'(lane2_beat) == position / RECON_LANES) begin
          word[31 - 8 * position -: 8] <= zero_fill ? 8'd0 : lane_out[position % RECON_LANES][lane2_column];
        end
      end
    end
  end

endmodule
