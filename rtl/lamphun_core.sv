// Lamphun-SSRC core: every unit, the ten SRAM wrappers and the scan pad muxing
module lamphun_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_clk,
  input  logic [3:0]  in_data,
  input  logic        in_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        pb_clk,
  output logic [3:0]  pb_data,
  output logic        pb_valid,
  output logic [5:0]  fl_ce_n,
  output logic        fl_cle,
  output logic        fl_ale,
  output logic        fl_we_n,
  output logic        fl_re_n,
  output logic        fl_wp_n,
  input  logic        fl_rb_n,
  input  logic [47:0] fl_io_in,
  output logic [47:0] fl_io_out,
  output logic [5:0]  fl_io_oe
);

  // Two lanes came nearest the planned cell count at the first synthesis
  localparam int RECON_LANES = 2;

  // Clocks and resets
  logic [3:0]  clk_grp;
  logic        clk_flash;
  logic        clk_playback;
  logic        clk_ingest;
  logic        clk_spi;
  logic [1:0]  flash_phase;
  logic        rst_core_n;
  logic        rst_engine_n;
  logic        rst_flash_n;
  logic        rst_ingest_n;
  logic        rst_ingest_core_n;
  logic        rst_playback_n;
  logic        rst_playback_core_n;
  logic        rst_spi_n;
  logic        rst_spi_hold_n;
  logic [3:0]  soft_reset;
  logic [3:0]  soft_reset_aligned;
  logic        flash_soft_reset;
  logic        flash_we_en;
  logic        flash_re_en;
  logic        pb_clk_en;

  // Scan pads
  // scan_in has no load until the physical flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [7:0] scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [7:0] scan_out;
  logic        flash_pins_idle;

  // Register file
  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        start_recording;
  logic        stop_recording;
  logic        start_playback;
  logic        stop_playback;
  logic        start_erase;
  logic        status_idle;
  logic [11:2] frame_len;
  logic [11:2] record_frame_len;
  logic        write_enable;
  logic        flash_write_enable;
  logic [11:0] rec_block;
  logic [11:0] erase_first;
  logic [11:0] erase_last;
  logic [5:0][11:0] pb_block;
  logic [15:0] pb_stripes;
  logic [5:0]  pb_erase_mask;
  logic [14:0] badmap_address;
  logic        badmap_write;
  logic        badmap_write_bad;
  logic        badmap_read_bad;

  // Ingest
  logic        deframer_valid;
  logic [31:0] deframer_word;
  logic        deframer_first;
  logic        ingest_valid;
  logic        ingest_ready;
  logic [31:0] ingest_word;
  logic        ingest_first;
  logic        ingest_cut;
  logic        frame_dropped;

  // Stripe encoder
  logic [15:0] lost_frames;
  logic        frame_lost;
  logic        fill_ready;
  logic [9:0]  fill_words;
  logic        share_done;
  logic        stream_stop;
  logic [11:0] stop_words;
  logic        data_ahead;
  logic        encoder_data_write;
  logic [1:0]  encoder_data_column;
  logic [8:0]  encoder_data_addr;
  logic [63:0] encoder_data_wdata;
  logic [63:0] encoder_data_wmask;
  logic        encoder_parity_read_p;
  logic        encoder_parity_read_q;
  logic        encoder_parity_read_slot;
  logic [8:0]  encoder_parity_read_addr;
  logic [31:0] encoder_parity_rdata_p;
  logic [31:0] encoder_parity_rdata_q;
  logic        encoder_parity_write_p;
  logic        encoder_parity_write_q;
  logic        encoder_parity_write_slot;
  logic [8:0]  encoder_parity_write_addr;
  logic [31:0] encoder_parity_wdata_p;
  logic [31:0] encoder_parity_wdata_q;

  // Stripe manager
  logic        status_recording;
  logic        status_stopping;
  logic        status_erasing;
  logic        manager_idle;
  logic [15:0] program_fails;
  logic [15:0] lost_pages;
  logic [23:0] stripes;
  logic [5:0][11:0] rec_first;
  logic        irq_record_end;
  logic        irq_erase_end;
  logic        irq_program_fail;
  logic        irq_erase_fail;
  logic        record_enable;
  logic        ingest_enable;
  logic        fill_valid;
  logic [1:0]  fill_column;
  logic        fill_slot;
  logic        fill_first;
  logic        fill_parity_skip_p;
  logic        fill_parity_skip_q;
  logic        allocator_start;
  logic [11:0] allocator_start_block;
  logic [5:0]  advance;
  logic [5:0]  mark_bad;
  logic [5:0][11:0] mark_block;
  logic        query_valid;
  logic [11:0] query_block;
  logic        builder_read_req;
  logic        builder_read_gnt;
  logic [8:0]  builder_read_addr;
  logic        builder_read_rvalid;
  logic [3:0][63:0] builder_read_rdata;
  logic        builder_write_req;
  logic        builder_write_gnt;
  logic        builder_write_p;
  logic        builder_write_q;
  logic        builder_write_slot;
  logic [8:0]  builder_write_addr;
  logic [31:0] builder_wdata_p;
  logic [31:0] builder_wdata_q;

  // Block allocator
  logic        map_clearing;
  logic        blocks_ready;
  logic [5:0][11:0] current_block;
  logic [5:0][11:0] next_block;
  logic [5:0]  next_valid;
  logic        query_done;
  logic [5:0]  query_bad;
  logic [5:0]  column_full;
  logic        start_failed;

  // Allocator outputs that no unit uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  current_bad;
  logic        lookup_ready;
  logic        lookup_done;
  logic        lookup_found;
  logic [11:0] lookup_result;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        allocator_req;
  logic        allocator_gnt;
  logic        allocator_write;
  logic        allocator_both;
  logic [8:0]  allocator_addr;
  logic [47:0] allocator_wdata;
  logic [47:0] allocator_wmask;
  logic        allocator_rvalid;
  logic [47:0] allocator_rdata;

  // Flash engine operation port, from the stripe manager and the
  // reconstructor
  logic        manager_op_valid;
  logic [2:0]  manager_op_kind;
  logic [5:0]  manager_op_columns;
  logic [5:0][17:0] manager_op_row;
  logic [5:0]  manager_op_slot;
  logic [5:0]  manager_op_cache;
  logic [127:0] manager_op_header;
  logic [11:0] manager_op_col_addr;
  logic [11:0] manager_op_length;
  logic [11:0] manager_op_fill_limit;
  logic        manager_op_fill_final;
  logic        player_op_valid;
  logic [2:0]  player_op_kind;
  logic [5:0]  player_op_columns;
  logic [5:0][17:0] player_op_row;
  logic [5:0]  player_op_slot;
  logic [11:0] player_op_col_addr;
  logic [11:0] player_op_length;
  logic        op_valid;
  logic        op_ready;
  logic [2:0]  op_kind;
  logic [5:0]  op_columns;
  logic [5:0][17:0] op_row;
  logic [5:0]  op_slot;
  logic [11:0] op_col_addr;
  logic [11:0] op_length;
  logic        op_start;
  logic        op_done;
  logic [5:0]  op_fail;
  logic [5:0][3:0] op_status;
  logic [5:0]  op_uncorrectable;
  logic [17:0] op_corrected;
  logic [5:0]  op_header_ok;
  logic [127:0] op_read_header;

  // Flash bus and column sequencers
  logic [5:0][7:0] seq_tx_data;
  logic [5:0]  seq_tx_valid;
  logic        tx_take;
  logic [5:0][7:0] rx_data;
  logic        rx_valid;
  logic [5:0]  seq_rx_ready;
  logic [5:0]  seq_busy;
  logic [5:0]  seq_uncorrectable;
  logic [17:0] seq_corrected;
  logic [5:0]  seq_header_ok;
  // The parity columns hold no header.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][127:0] seq_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  flash_ce_n;
  logic        flash_cle;
  logic        flash_ale;
  logic        flash_wp_n;
  logic [47:0] flash_io_out;
  logic [5:0]  flash_io_oe;
  logic [5:0]  sequencer_req;
  logic [5:0]  sequencer_gnt;
  logic [5:0]  sequencer_write;
  logic [5:0][9:0] sequencer_addr;
  logic [5:0][63:0] sequencer_wdata;
  logic [5:0][63:0] sequencer_wmask;
  logic [5:0]  sequencer_rvalid;
  logic [5:0][63:0] sequencer_rdata;

  // Playback
  logic        playing;
  logic [15:0] corrected;
  logic [15:0] erased_columns;
  logic [15:0] unrecoverable;
  logic        irq_playback_end;
  logic        irq_unrecoverable;
  logic        reconstructor_req;
  logic        reconstructor_gnt;
  logic [9:0]  reconstructor_addr;
  logic        reconstructor_rvalid;
  logic [319:0] reconstructor_rdata;
  logic [3:0][23:0] column_stripe;
  logic        play_word_valid;
  logic [31:0] play_word;
  logic        play_word_frame_start;
  logic [3:0]  play_word_space;
  logic        port_idle;

  // SRAM ports
  logic [3:0]       page_buf_enable;
  logic [3:0]       page_buf_write;
  logic [3:0][8:0]  page_buf_addr;
  logic [3:0][63:0] page_buf_wdata;
  logic [3:0][63:0] page_buf_wmask;
  logic [3:0][63:0] page_buf_rdata;
  logic [3:0]       parity_acc_read_enable;
  logic [3:0][8:0]  parity_acc_read_addr;
  logic [3:0][31:0] parity_acc_rdata;
  logic [3:0]       parity_acc_write_enable;
  logic [3:0][8:0]  parity_acc_write_addr;
  logic [3:0][31:0] parity_acc_wdata;
  logic [3:0][31:0] parity_acc_wmask;
  logic [1:0]       bad_map_enable;
  logic [1:0]       bad_map_write;
  logic [1:0][7:0]  bad_map_addr;
  logic [1:0][47:0] bad_map_wdata;
  logic [1:0][47:0] bad_map_wmask;
  logic [1:0][47:0] bad_map_rdata;

  // Flash engine soft reset
  // The bit reaches the reset synchronisers only on a clk_flash edge, so the
  // flash pins go idle at the start of a bus cycle. An edge in mid-cycle
  // would raise CE# and release the data bus as little as half a core
  // period after WE# rises (tCH, tDH 5 ns).
  always_ff @(posedge clk_grp[0] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flash_soft_reset <= 1'b0;
    end else if (flash_phase == 2'd2) begin
      flash_soft_reset <= soft_reset[2];
    end
  end

  assign soft_reset_aligned = {soft_reset[3], flash_soft_reset, soft_reset[1:0]};

  // Clocks, resets and test controls
  clock_reset u_clock_reset (
    .clk                 (clk),
    .in_clk              (in_clk),
    .spi_sclk            (spi_sclk),
    .rst_n               (rst_n),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .soft_reset          (soft_reset_aligned),
    .flash_we_en         (flash_we_en),
    .flash_re_en         (flash_re_en),
    .pb_clk_en           (pb_clk_en),
    .clk_grp             (clk_grp),
    .clk_flash           (clk_flash),
    .clk_playback        (clk_playback),
    .clk_ingest          (clk_ingest),
    .clk_spi             (clk_spi),
    .fl_we_n             (fl_we_n),
    .fl_re_n             (fl_re_n),
    .pb_clk              (pb_clk),
    .flash_phase         (flash_phase),
    .rst_core_n          (rst_core_n),
    .rst_engine_n        (rst_engine_n),
    .rst_flash_n         (rst_flash_n),
    .rst_ingest_n        (rst_ingest_n),
    .rst_ingest_core_n   (rst_ingest_core_n),
    .rst_playback_n      (rst_playback_n),
    .rst_playback_core_n (rst_playback_core_n),
    .rst_spi_n           (rst_spi_n),
    .rst_spi_hold_n      (rst_spi_hold_n)
  );

  // SPI and registers
  spi_port u_spi_port (
    .clk_spi        (clk_spi),
    .rst_spi_n      (rst_spi_n),
    .rst_spi_hold_n (rst_spi_hold_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk_core       (clk_grp[3]),
    .rst_core_n     (rst_core_n),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // STATUS idle also needs playback and the map clear to be over. The
  // reconstructor sees only the stripe manager's idle, so its start is
  // qualified here.
  assign status_idle = manager_idle && !playing && !map_clearing;

  register_file u_register_file (
    .clk                  (clk_grp[3]),
    .rst_n                (rst_core_n),
    .read                 (reg_read),
    .write                (reg_write),
    .address              (reg_address),
    .write_data           (reg_write_data),
    .read_data            (reg_read_data),
    .start_recording      (start_recording),
    .stop_recording       (stop_recording),
    .start_playback       (start_playback),
    .stop_playback        (stop_playback),
    .start_erase          (start_erase),
    .recording            (status_recording),
    .stopping             (status_stopping),
    .playing              (playing),
    .erasing              (status_erasing),
    .idle                 (status_idle),
    .badmap_clearing      (map_clearing),
    .soft_reset           (soft_reset),
    .frame_len            (frame_len),
    .record_frame_len     (record_frame_len),
    .write_enable         (write_enable),
    .rec_block            (rec_block),
    .erase_first          (erase_first),
    .erase_last           (erase_last),
    .pb_block             (pb_block),
    .pb_stripes           (pb_stripes),
    .pb_erase_mask        (pb_erase_mask),
    .badmap_address       (badmap_address),
    .badmap_write         (badmap_write),
    .badmap_write_bad     (badmap_write_bad),
    .badmap_read_bad      (badmap_read_bad),
    .program_fails        (program_fails),
    .lost_pages           (lost_pages),
    .lost_frames          (lost_frames),
    .corrected            (corrected),
    .erased_columns       (erased_columns),
    .unrecoverable        (unrecoverable),
    .stripes              (stripes),
    .rec_first            (rec_first),
    .recording_ended      (irq_record_end),
    .playback_ended       (irq_playback_end),
    .erase_ended          (irq_erase_end),
    .program_failed       (irq_program_fail),
    .frame_lost           (frame_lost),
    .stripe_unrecoverable (irq_unrecoverable),
    .erase_failed         (irq_erase_fail),
    .irq                  (irq)
  );

  // Ingest
  ingest_deframer u_ingest_deframer (
    .clk           (clk_ingest),
    .rst_n         (rst_ingest_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .record_enable (ingest_enable),
    .frame_words   (record_frame_len),
    .word_valid    (deframer_valid),
    .word          (deframer_word),
    .word_first    (deframer_first)
  );

  ingest_fifo u_ingest_fifo (
    .clk_ingest    (clk_ingest),
    .rst_ingest_n  (rst_ingest_n),
    .push          (deframer_valid),
    .push_word     (deframer_word),
    .push_first    (deframer_first),
    .clk_core      (clk_grp[3]),
    .rst_core_n    (rst_ingest_core_n),
    .record_enable (record_enable),
    .word_valid    (ingest_valid),
    .word_ready    (ingest_ready),
    .word          (ingest_word),
    .word_first    (ingest_first),
    .word_cut      (ingest_cut),
    .frame_dropped (frame_dropped)
  );

  // Record engine
  stripe_encoder u_stripe_encoder (
    .clk                (clk_grp[2]),
    .rst_n              (rst_engine_n),
    .rst_count_n        (rst_core_n),
    .frame_len          (record_frame_len),
    .lost_frames        (lost_frames),
    .frame_lost         (frame_lost),
    .word_valid         (ingest_valid),
    .word_ready         (ingest_ready),
    .word               (ingest_word),
    .word_first         (ingest_first),
    .word_cut           (ingest_cut),
    .frame_dropped      (frame_dropped),
    .ingest_reset       (soft_reset[0]),
    .record_enable      (record_enable),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_column        (fill_column),
    .fill_slot          (fill_slot),
    .fill_first         (fill_first),
    .fill_parity_skip_p (fill_parity_skip_p),
    .fill_parity_skip_q (fill_parity_skip_q),
    .fill_words         (fill_words),
    .share_done         (share_done),
    .stream_stop        (stream_stop),
    .stop_words         (stop_words),
    .data_ahead         (data_ahead),
    .data_write         (encoder_data_write),
    .data_column        (encoder_data_column),
    .data_addr          (encoder_data_addr),
    .data_wdata         (encoder_data_wdata),
    .data_wmask         (encoder_data_wmask),
    .parity_read_p      (encoder_parity_read_p),
    .parity_read_q      (encoder_parity_read_q),
    .parity_read_slot   (encoder_parity_read_slot),
    .parity_read_addr   (encoder_parity_read_addr),
    .parity_rdata_p     (encoder_parity_rdata_p),
    .parity_rdata_q     (encoder_parity_rdata_q),
    .parity_write_p     (encoder_parity_write_p),
    .parity_write_q     (encoder_parity_write_q),
    .parity_write_slot  (encoder_parity_write_slot),
    .parity_write_addr  (encoder_parity_write_addr),
    .parity_wdata_p     (encoder_parity_wdata_p),
    .parity_wdata_q     (encoder_parity_wdata_q)
  );

  stripe_manager u_stripe_manager (
    .clk                   (clk_grp[3]),
    .rst_n                 (rst_engine_n),
    .rst_count_n           (rst_core_n),
    .cmd_start_record      (start_recording),
    .cmd_stop_record       (stop_recording),
    .cmd_start_erase       (start_erase),
    .rec_block             (rec_block),
    .erase_first           (erase_first),
    .erase_last            (erase_last),
    .write_enable          (write_enable),
    .status_recording      (status_recording),
    .status_stopping       (status_stopping),
    .status_erasing        (status_erasing),
    .manager_idle          (manager_idle),
    .program_fails         (program_fails),
    .lost_pages            (lost_pages),
    .stripes               (stripes),
    .rec_first             (rec_first),
    .irq_record_end        (irq_record_end),
    .irq_erase_end         (irq_erase_end),
    .irq_program_fail      (irq_program_fail),
    .irq_erase_fail        (irq_erase_fail),
    .playing               (playing),
    .record_enable         (record_enable),
    .ingest_enable         (ingest_enable),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_column           (fill_column),
    .fill_slot             (fill_slot),
    .fill_first            (fill_first),
    .fill_parity_skip_p    (fill_parity_skip_p),
    .fill_parity_skip_q    (fill_parity_skip_q),
    .fill_words            (fill_words),
    .share_done            (share_done),
    .stream_stop           (stream_stop),
    .stop_words            (stop_words),
    .data_ahead            (data_ahead),
    .map_clearing          (map_clearing),
    .column_full           (column_full),
    .start_failed          (start_failed),
    .allocator_start       (allocator_start),
    .allocator_start_block (allocator_start_block),
    .blocks_ready          (blocks_ready),
    .current_block         (current_block),
    .next_block            (next_block),
    .next_valid            (next_valid),
    .advance               (advance),
    .mark_bad              (mark_bad),
    .mark_block            (mark_block),
    .query_valid           (query_valid),
    .query_block           (query_block),
    .query_done            (query_done),
    .query_bad             (query_bad),
    .op_valid              (manager_op_valid),
    .op_ready              (op_ready && !playing),
    .op_kind               (manager_op_kind),
    .op_columns            (manager_op_columns),
    .op_row                (manager_op_row),
    .op_slot               (manager_op_slot),
    .op_cache              (manager_op_cache),
    .op_header             (manager_op_header),
    .op_col_addr           (manager_op_col_addr),
    .op_length             (manager_op_length),
    .op_fill_limit         (manager_op_fill_limit),
    .op_fill_final         (manager_op_fill_final),
    .op_done               (op_done && !playing),
    .op_status             (op_status),
    .op_fail               (op_fail),
    .builder_read_req      (builder_read_req),
    .builder_read_gnt      (builder_read_gnt),
    .builder_read_addr     (builder_read_addr),
    .builder_read_rvalid   (builder_read_rvalid),
    .builder_read_rdata    (builder_read_rdata),
    .builder_write_req     (builder_write_req),
    .builder_write_gnt     (builder_write_gnt),
    .builder_write_p       (builder_write_p),
    .builder_write_q       (builder_write_q),
    .builder_write_slot    (builder_write_slot),
    .builder_write_addr    (builder_write_addr),
    .builder_wdata_p       (builder_wdata_p),
    .builder_wdata_q       (builder_wdata_q)
  );

  // Playback does not look blocks up in the map, so that port is idle.
  block_allocator u_block_allocator (
    .clk              (clk_grp[3]),
    .rst_n            (rst_engine_n),
    .rst_map_n        (rst_core_n),
    .map_clearing     (map_clearing),
    .badmap_addr      (badmap_address),
    .badmap_write     (badmap_write),
    .badmap_wdata     (badmap_write_bad),
    .badmap_rdata     (badmap_read_bad),
    .start            (allocator_start),
    .start_block      (allocator_start_block),
    .column_full      (column_full),
    .start_failed     (start_failed),
    .blocks_ready     (blocks_ready),
    .current_block    (current_block),
    .next_block       (next_block),
    .next_valid       (next_valid),
    .current_bad      (current_bad),
    .advance          (advance),
    .mark_bad         (mark_bad),
    .mark_block       (mark_block),
    .query_valid      (query_valid),
    .query_block      (query_block),
    .query_done       (query_done),
    .query_bad        (query_bad),
    .lookup_valid     (1'b0),
    .lookup_ready     (lookup_ready),
    .lookup_column    (3'd0),
    .lookup_block     (12'd0),
    .lookup_done      (lookup_done),
    .lookup_found     (lookup_found),
    .lookup_result    (lookup_result),
    .allocator_req    (allocator_req),
    .allocator_gnt    (allocator_gnt),
    .allocator_write  (allocator_write),
    .allocator_both   (allocator_both),
    .allocator_addr   (allocator_addr),
    .allocator_wdata  (allocator_wdata),
    .allocator_wmask  (allocator_wmask),
    .allocator_rvalid (allocator_rvalid),
    .allocator_rdata  (allocator_rdata)
  );

  // WP# stays high while a recording, stop or erase runs, even if CONFIG
  // bit 0 is cleared, since the bus engine is idle between the operations
  // of one. Each of them starts only with the bit set.
  assign flash_write_enable = write_enable || status_recording || status_stopping || status_erasing;

  // Flash engine operation port
  // The stripe manager owns the port in recording, erase and idle, and the
  // reconstructor while playing. The program-only fields come from the
  // stripe manager alone, since a playback operation never programs.
  assign op_valid = playing ? player_op_valid : manager_op_valid;
  assign op_kind = playing ? player_op_kind : manager_op_kind;
  assign op_columns = playing ? player_op_columns : manager_op_columns;
  assign op_row = playing ? player_op_row : manager_op_row;
  assign op_slot = playing ? player_op_slot : manager_op_slot;
  assign op_col_addr = playing ? player_op_col_addr : manager_op_col_addr;
  assign op_length = playing ? player_op_length : manager_op_length;

  flash_bus u_flash_bus (
    .clk               (clk_grp[0]),
    .rst_n             (rst_engine_n),
    .clk_flash         (clk_flash),
    .rst_flash_n       (rst_flash_n),
    .flash_phase       (flash_phase),
    .write_enable      (flash_write_enable),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_kind           (op_kind),
    .op_columns        (op_columns),
    .op_row            (op_row),
    .op_cache          (manager_op_cache),
    .op_col_addr       (op_col_addr),
    .op_length         (op_length),
    .op_start          (op_start),
    .op_done           (op_done),
    .op_status         (op_status),
    .op_fail           (op_fail),
    .op_uncorrectable  (op_uncorrectable),
    .op_corrected      (op_corrected),
    .op_header_ok      (op_header_ok),
    .op_read_header    (op_read_header),
    .seq_tx_data       (seq_tx_data),
    .seq_tx_valid      (seq_tx_valid),
    .tx_take           (tx_take),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .seq_rx_ready      (seq_rx_ready),
    .seq_busy          (seq_busy),
    .seq_uncorrectable (seq_uncorrectable),
    .seq_corrected     (seq_corrected),
    .seq_header_ok     (seq_header_ok),
    .seq_header        (seq_header[3:0]),
    .flash_we_en       (flash_we_en),
    .flash_re_en       (flash_re_en),
    .fl_ce_n           (flash_ce_n),
    .fl_cle            (flash_cle),
    .fl_ale            (flash_ale),
    .fl_wp_n           (flash_wp_n),
    .fl_rb_n           (fl_rb_n),
    .fl_io_in          (fl_io_in),
    .fl_io_out         (flash_io_out),
    .fl_io_oe          (flash_io_oe)
  );

  for (genvar k = 0; k < 6; k++) begin : u_column_sequencer
    column_sequencer #(
      .COLUMN (k)
    ) u_sequencer (
      .clk           (clk_grp[k / 2]),
      .rst_n         (rst_engine_n),
      .flash_phase   (flash_phase),
      .op_start      (op_start),
      .op_kind       (op_kind),
      .op_selected   (op_columns[k]),
      .op_slot       (op_slot[k]),
      .op_header     (manager_op_header),
      .op_col_addr   (op_col_addr),
      .op_length     (op_length),
      .op_fill_limit (manager_op_fill_limit),
      .op_fill_final (manager_op_fill_final),
      .tx_data       (seq_tx_data[k]),
      .tx_valid      (seq_tx_valid[k]),
      .tx_take       (tx_take),
      .rx_data       (rx_data[k]),
      .rx_valid      (rx_valid),
      .rx_ready      (seq_rx_ready[k]),
      .busy          (seq_busy[k]),
      .uncorrectable (seq_uncorrectable[k]),
      .corrected     (seq_corrected[3*k +: 3]),
      .header_ok     (seq_header_ok[k]),
      .header        (seq_header[k]),
      .buf_req       (sequencer_req[k]),
      .buf_gnt       (sequencer_gnt[k]),
      .buf_write     (sequencer_write[k]),
      .buf_addr      (sequencer_addr[k]),
      .buf_wdata     (sequencer_wdata[k]),
      .buf_wmask     (sequencer_wmask[k]),
      .buf_rvalid    (sequencer_rvalid[k]),
      .buf_rdata     (sequencer_rdata[k])
    );
  end

  // Playback
  // Each data column's stripe number is the top of the header it read.
  for (genvar k = 0; k < 4; k++) begin : g_column_stripe
    assign column_stripe[k] = seq_header[k][127:104];
  end

  playback_reconstructor #(
    .RECON_LANES (RECON_LANES)
  ) u_playback_reconstructor (
    .clk              (clk_grp[1]),
    .rst_n            (rst_engine_n),
    .rst_count_n      (rst_core_n),
    .start_playback   (start_playback && status_idle),
    .stop_playback    (stop_playback),
    .manager_idle     (manager_idle),
    .pb_block         (pb_block),
    .pb_stripes       (pb_stripes),
    .pb_erase_mask    (pb_erase_mask),
    .frame_len        (frame_len),
    .playing          (playing),
    .corrected        (corrected),
    .erased_columns   (erased_columns),
    .unrecoverable    (unrecoverable),
    .irq_playback_end (irq_playback_end),
    .irq_unrecoverable (irq_unrecoverable),
    .op_valid         (player_op_valid),
    .op_ready         (op_ready && playing),
    .op_kind          (player_op_kind),
    .op_columns       (player_op_columns),
    .op_row           (player_op_row),
    .op_slot          (player_op_slot),
    .op_col_addr      (player_op_col_addr),
    .op_length        (player_op_length),
    .op_done          (op_done && playing),
    .op_uncorrectable (op_uncorrectable),
    .op_corrected     (op_corrected),
    .op_header_ok     (op_header_ok),
    .op_read_header   (op_read_header),
    .column_stripe    (column_stripe),
    .buf_req          (reconstructor_req),
    .buf_gnt          (reconstructor_gnt),
    .buf_addr         (reconstructor_addr),
    .buf_rvalid       (reconstructor_rvalid),
    .buf_rdata        (reconstructor_rdata),
    .word_valid       (play_word_valid),
    .word             (play_word),
    .word_frame_start (play_word_frame_start),
    .word_space       (play_word_space),
    .port_idle        (port_idle)
  );

  playback_port u_playback_port (
    .clk_core       (clk_grp[3]),
    .rst_core_n     (rst_playback_core_n),
    .clk_playback   (clk_playback),
    .rst_playback_n (rst_playback_n),
    .word_valid       (play_word_valid),
    .word             (play_word),
    .word_frame_start (play_word_frame_start),
    .word_space       (play_word_space),
    .port_idle        (port_idle),
    .pb_data        (pb_data),
    .pb_valid       (pb_valid),
    .pb_clk_en      (pb_clk_en)
  );

  // Buffers
  buffer_arbiter u_buffer_arbiter (
    .clk                       (clk_grp[2]),
    .rst_n                     (rst_engine_n),
    .encoder_data_write        (encoder_data_write),
    .encoder_data_column       (encoder_data_column),
    .encoder_data_addr         (encoder_data_addr),
    .encoder_data_wdata        (encoder_data_wdata),
    .encoder_data_wmask        (encoder_data_wmask),
    .encoder_parity_read_p     (encoder_parity_read_p),
    .encoder_parity_read_q     (encoder_parity_read_q),
    .encoder_parity_read_slot  (encoder_parity_read_slot),
    .encoder_parity_read_addr  (encoder_parity_read_addr),
    .encoder_parity_rdata_p    (encoder_parity_rdata_p),
    .encoder_parity_rdata_q    (encoder_parity_rdata_q),
    .encoder_parity_write_p    (encoder_parity_write_p),
    .encoder_parity_write_q    (encoder_parity_write_q),
    .encoder_parity_write_slot (encoder_parity_write_slot),
    .encoder_parity_write_addr (encoder_parity_write_addr),
    .encoder_parity_wdata_p    (encoder_parity_wdata_p),
    .encoder_parity_wdata_q    (encoder_parity_wdata_q),
    .sequencer_req             (sequencer_req),
    .sequencer_gnt             (sequencer_gnt),
    .sequencer_write           (sequencer_write),
    .sequencer_addr            (sequencer_addr),
    .sequencer_wdata           (sequencer_wdata),
    .sequencer_wmask           (sequencer_wmask),
    .sequencer_rvalid          (sequencer_rvalid),
    .sequencer_rdata           (sequencer_rdata),
    .builder_read_req          (builder_read_req),
    .builder_read_gnt          (builder_read_gnt),
    .builder_read_addr         (builder_read_addr),
    .builder_read_rvalid       (builder_read_rvalid),
    .builder_read_rdata        (builder_read_rdata),
    .builder_write_req         (builder_write_req),
    .builder_write_gnt         (builder_write_gnt),
    .builder_write_p           (builder_write_p),
    .builder_write_q           (builder_write_q),
    .builder_write_slot        (builder_write_slot),
    .builder_write_addr        (builder_write_addr),
    .builder_wdata_p           (builder_wdata_p),
    .builder_wdata_q           (builder_wdata_q),
    .reconstructor_req         (reconstructor_req),
    .reconstructor_gnt         (reconstructor_gnt),
    .reconstructor_addr        (reconstructor_addr),
    .reconstructor_rvalid      (reconstructor_rvalid),
    .reconstructor_rdata       (reconstructor_rdata),
    .allocator_req             (allocator_req),
    .allocator_gnt             (allocator_gnt),
    .allocator_write           (allocator_write),
    .allocator_both            (allocator_both),
    .allocator_addr            (allocator_addr),
    .allocator_wdata           (allocator_wdata),
    .allocator_wmask           (allocator_wmask),
    .allocator_rvalid          (allocator_rvalid),
    .allocator_rdata           (allocator_rdata),
    .page_buf_enable           (page_buf_enable),
    .page_buf_write            (page_buf_write),
    .page_buf_addr             (page_buf_addr),
    .page_buf_wdata            (page_buf_wdata),
    .page_buf_wmask            (page_buf_wmask),
    .page_buf_rdata            (page_buf_rdata),
    .parity_acc_read_enable    (parity_acc_read_enable),
    .parity_acc_read_addr      (parity_acc_read_addr),
    .parity_acc_rdata          (parity_acc_rdata),
    .parity_acc_write_enable   (parity_acc_write_enable),
    .parity_acc_write_addr     (parity_acc_write_addr),
    .parity_acc_wdata          (parity_acc_wdata),
    .parity_acc_wmask          (parity_acc_wmask),
    .bad_map_enable            (bad_map_enable),
    .bad_map_write             (bad_map_write),
    .bad_map_addr              (bad_map_addr),
    .bad_map_wdata             (bad_map_wdata),
    .bad_map_wmask             (bad_map_wmask),
    .bad_map_rdata             (bad_map_rdata)
  );

  for (genvar k = 0; k < 4; k++) begin : u_page_buf
    sram_sp_512x64 u_mem (
      .clk    (clk_grp[k / 2]),
      .enable (page_buf_enable[k]),
      .write  (page_buf_write[k]),
      .addr   (page_buf_addr[k]),
      .wdata  (page_buf_wdata[k]),
      .wmask  (page_buf_wmask[k]),
      .rdata  (page_buf_rdata[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : u_parity_acc
    sram_tp_512x32 u_mem (
      .clk          (clk_grp[2]),
      .read_enable  (parity_acc_read_enable[k]),
      .read_addr    (parity_acc_read_addr[k]),
      .rdata        (parity_acc_rdata[k]),
      .write_enable (parity_acc_write_enable[k]),
      .write_addr   (parity_acc_write_addr[k]),
      .wdata        (parity_acc_wdata[k]),
      .wmask        (parity_acc_wmask[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : u_bad_map
    sram_sp_256x48 u_mem (
      .clk    (clk_grp[3]),
      .enable (bad_map_enable[k]),
      .write  (bad_map_write[k]),
      .addr   (bad_map_addr[k]),
      .wdata  (bad_map_wdata[k]),
      .wmask  (bad_map_wmask[k]),
      .rdata  (bad_map_rdata[k])
    );
  end

  // Flash pads and scan
  // In test mode chain c enters on fl_io4[c] and leaves on fl_io0[c], and
  // the other flash pins hold their reset values. They hold them while the
  // flash domain is in reset as well, whatever its flops hold. The physical
  // flow stitches the chains between scan_in and scan_out.
  assign scan_in = fl_io_in[39:32];
  assign scan_out = 8'd0;
  assign flash_pins_idle = test_mode || !rst_flash_n;

  assign fl_ce_n = flash_ce_n | {6{flash_pins_idle}};
  assign fl_cle = flash_cle && !flash_pins_idle;
  assign fl_ale = flash_ale && !flash_pins_idle;
  assign fl_wp_n = flash_wp_n && !flash_pins_idle;
  assign fl_io_oe = test_mode ? 6'b000001 : (flash_io_oe & {6{rst_flash_n}});
  assign fl_io_out[7:0] = test_mode ? scan_out : flash_io_out[7:0];
  assign fl_io_out[47:8] = flash_io_out[47:8];

endmodule
