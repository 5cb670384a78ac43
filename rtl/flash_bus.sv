// Flash bus engine: one operation at a time on the six NAND columns.
// An operation is taken from the core-side port on a clk_flash edge and run
// as a sequence of bus cycles on the shared CLE, ALE and strobes, with each
// column's CE#, address bytes and data on its own bus. Each edge decides the
// cycle of the next edge, so that the WE# and RE# enables lead their strobe
// by one flash cycle, and the pad registers follow that decision an edge
// later. Counters hold off WE# and our drivers after RE# (tRHW, tRHZ), keep
// tADL and tWHR, and ignore R/B# until tWB has passed. A status operation
// is one 70h and one read of every selected column, whatever they show.
module flash_bus #(
  parameter logic [1:0] FLASH_EDGE_PHASE = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_flash,
  input  logic                rst_flash_n,
  input  logic [1:0]          flash_phase,
  input  logic                write_enable,

  // Operation port
  input  logic                op_valid,
  output logic                op_ready,
  input  logic [2:0]          op_kind,
  input  logic [5:0]          op_columns,
  input  logic [5:0][17:0]    op_row,
  input  logic [5:0]          op_cache,
  input  logic [11:0]         op_col_addr,
  input  logic [11:0]         op_length,
  output logic                op_start,
  output logic                op_done,
  output logic [5:0][3:0]     op_status,
  output logic [5:0]          op_fail,
  output logic [5:0]          op_uncorrectable,
  output logic [17:0]         op_corrected,
  output logic [5:0]          op_header_ok,
  output logic [127:0]        op_read_header,

  // Column sequencers
  input  logic [5:0][7:0]     seq_tx_data,
  input  logic [5:0]          seq_tx_valid,
  output logic                tx_take,
  output logic [5:0][7:0]     rx_data,
  output logic                rx_valid,
  input  logic [5:0]          seq_rx_ready,
  input  logic [5:0]          seq_busy,
  input  logic [5:0]          seq_uncorrectable,
  input  logic [17:0]         seq_corrected,
  input  logic [5:0]          seq_header_ok,
  input  logic [3:0][127:0]   seq_header,

  // Flash pins
  output logic                flash_we_en,
  output logic                flash_re_en,
  output logic [5:0]          fl_ce_n,
  output logic                fl_cle,
  output logic                fl_ale,
  output logic                fl_wp_n,
  input  logic                fl_rb_n,
  input  logic [47:0]         fl_io_in,
  output logic [47:0]         fl_io_out,
  output logic [5:0]          fl_io_oe
);

  localparam logic [1:0] PHASE_LAST = (FLASH_EDGE_PHASE == 2'd0) ? 2'd2 : FLASH_EDGE_PHASE - 2'd1;

  localparam logic [2:0] KIND_PROGRAM = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_STATUS = 3'd2;
  localparam logic [2:0] KIND_ERASE = 3'd3;
  localparam logic [2:0] KIND_RESET = 3'd4;

  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_READ_CONFIRM = 8'h30;
  localparam logic [7:0] CMD_PROGRAM = 8'h80;
  localparam logic [7:0] CMD_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] CMD_CACHE_CONFIRM = 8'h15;
  localparam logic [7:0] CMD_ERASE = 8'h60;
  localparam logic [7:0] CMD_ERASE_CONFIRM = 8'hD0;
  localparam logic [7:0] CMD_STATUS = 8'h70;
  localparam logic [7:0] CMD_RESET = 8'hFF;

  localparam logic [11:0] PAGE_BYTES = 12'd2112;

  // Bus timing in flash cycles of 25.4 ns
  // WB_WAIT: R/B# is first looked at 7 edges after the confirm's WE# edge,
  // which with the two synchroniser stages samples the pin 114 ns after
  // WE# rises (tWB 100 ns). TURN_WAIT: WE# and our drivers return 5 edges
  // after an RE# edge, 114 ns after RE# rises (tRHW, tRHZ 100 ns).
  // ADL_WAIT: data starts 3 edges after the last address, 76.3 ns from WE#
  // rise to WE# rise (tADL 70 ns). WHR_WAIT: the status read starts 4 edges
  // after the 70h cycle, 89.0 ns after WE# rises (tWHR 80 ns).
  localparam logic [2:0] WB_WAIT = 3'd5;
  localparam logic [2:0] TURN_WAIT = 3'd4;
  localparam logic [2:0] ADL_WAIT = 3'd1;
  localparam logic [2:0] WHR_WAIT = 3'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_COMMAND,
    S_ADDRESS,
    S_DATA,
    S_CONFIRM,
    S_WAIT_WB,
    S_WAIT_READY,
    S_READ,
    S_TAIL,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    SRC_COMMAND,
    SRC_CONFIRM,
    SRC_ADDRESS,
    SRC_DATA
  } source_t;

  state_t             state;
  logic               ready;
  logic [2:0]         kind;
  logic [5:0]         columns;
  logic [5:0][17:0]   row;
  logic [5:0]         cache;
  logic [11:0]        col_addr;
  logic [11:0]        length;
  logic               status_read;
  logic [11:0]        count;
  logic [2:0]         wait_count;
  logic [2:0]         turn_count;
  logic               cap_pending;
  logic               done_flash;
  logic [1:0]         wp_count;
  logic               core_ready;
  logic               rb_ready;

  logic               d_cle;
  logic               d_ale;
  logic               d_oe;
  source_t            d_source;
  logic [7:0]         d_command;
  logic [2:0]         d_index;
  logic [5:0][7:0]    d_data;

  logic               start;
  logic               write_ok;
  logic               ready_ok;
  logic               proceed;
  logic               all_tx_valid;
  logic               all_rx_ready;
  logic               columns_idle;
  logic [7:0]         first_command;
  logic [5:0][7:0]    bus_byte;
  logic               start_ok;

  // Operation handshake on clk_core
  // An operation is taken only in the core cycle that ends on a clk_flash
  // edge, so that the flash-side registers load it directly and the first
  // command cycle starts at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign op_ready = ready & core_ready & (flash_phase == PHASE_LAST)
                    & (wp_count == 2'd0) & (fl_wp_n == write_enable);
  assign op_start = op_valid & op_ready;
  assign start = op_start;

  // op_done is high for the core cycle after the clk_flash edge that ends
  // the operation; for a status read that edge captures the status byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_done <= 1'b0;
    end else begin
      op_done <= done_flash & (flash_phase == FLASH_EDGE_PHASE);
    end
  end

  // Results
  assign op_uncorrectable = seq_uncorrectable;
  assign op_corrected = seq_corrected;
  assign op_header_ok = seq_header_ok;

  always_comb begin
    if (seq_header_ok[0]) begin
      op_read_header = seq_header[0];
    end else if (seq_header_ok[1]) begin
      op_read_header = seq_header[1];
    end else if (seq_header_ok[2]) begin
      op_read_header = seq_header[2];
    end else if (seq_header_ok[3]) begin
      op_read_header = seq_header[3];
    end else begin
      op_read_header = 128'd0;
    end
  end

  // Ready/busy input
  sync_cell u_sync_ready_busy (
    .clk   (clk_flash),
    .rst_n (rst_flash_n),
    .d     (fl_rb_n),
    .q     (rb_ready)
  );

  // Conditions of the next cycle
  assign write_ok = (turn_count == 3'd0);
  assign ready_ok = rb_ready | (kind == KIND_RESET) | (kind == KIND_STATUS);
  assign proceed = write_ok & ready_ok;
  assign all_tx_valid = &(seq_tx_valid | ~columns);
  assign all_rx_ready = &(seq_rx_ready | ~columns);
  assign columns_idle = ~|(seq_busy & columns);

  always_comb begin
    case (op_kind)
      KIND_PROGRAM: first_command = CMD_PROGRAM;
      KIND_READ: first_command = CMD_READ;
      KIND_STATUS: first_command = CMD_STATUS;
      KIND_ERASE: first_command = CMD_ERASE;
      default: first_command = CMD_RESET;
    endcase
  end

  // A status read and a reset never wait for R/B#. The stripe manager reads
  // the status of a column while the others still program.
  assign start_ok = write_ok & (rb_ready | (op_kind == KIND_RESET) | (op_kind == KIND_STATUS));

  // Sequencer
  always_ff @(posedge clk_flash or negedge rst_flash_n) begin
    if (!rst_flash_n) begin
      state <= S_IDLE;
      ready <= 1'b0;
      kind <= 3'd0;
      columns <= 6'd0;
      row <= '0;
      cache <= 6'd0;
      col_addr <= 12'd0;
      length <= 12'd0;
      status_read <= 1'b0;
      count <= 12'd0;
      wait_count <= 3'd0;
      turn_count <= 3'd0;
      done_flash <= 1'b0;
      tx_take <= 1'b0;
      op_fail <= 6'd0;
      op_status <= '0;
      fl_ce_n <= 6'h3F;
      flash_we_en <= 1'b0;
      flash_re_en <= 1'b0;
      d_cle <= 1'b0;
      d_ale <= 1'b0;
      d_oe <= 1'b0;
      d_source <= SRC_COMMAND;
      d_command <= 8'd0;
      d_index <= 3'd0;
      d_data <= '0;
    end else begin
      tx_take <= 1'b0;
      done_flash <= 1'b0;
      if (turn_count != 3'd0) begin
        turn_count <= turn_count - 3'd1;
      end

      case (state)
        S_IDLE: begin
          ready <= ~start;
          if (start) begin
            kind <= op_kind;
            columns <= op_columns;
            row <= op_row;
            cache <= op_cache;
            col_addr <= (op_kind == KIND_READ) ? op_col_addr : 12'd0;
            length <= op_length;
            status_read <= (op_kind == KIND_STATUS);
            op_fail <= 6'd0;
            op_status <= '0;
            fl_ce_n <= ~op_columns;
            d_cle <= 1'b1;
            d_ale <= 1'b0;
            d_source <= SRC_COMMAND;
            d_command <= first_command;
            flash_we_en <= start_ok;
            d_oe <= start_ok;
            if (op_kind <= KIND_RESET) begin
              state <= S_COMMAND;
            end else begin
              state <= S_FINISH;
            end
          end
        end

        // The first command waits for the turnaround and, except for a
        // reset, for R/B#.
        S_COMMAND: begin
          if (flash_we_en) begin
            d_cle <= 1'b0;
            if (status_read) begin
              flash_we_en <= 1'b0;
              d_oe <= 1'b0;
              count <= 12'd1;
              wait_count <= WHR_WAIT;
              state <= S_READ;
            end else if (kind == KIND_RESET) begin
              flash_we_en <= 1'b0;
              d_oe <= 1'b0;
              wait_count <= WB_WAIT;
              state <= S_WAIT_WB;
            end else begin
              d_ale <= 1'b1;
              d_source <= SRC_ADDRESS;
              d_index <= (kind == KIND_ERASE) ? 3'd2 : 3'd0;
              state <= S_ADDRESS;
            end
          end else begin
            flash_we_en <= proceed;
            d_oe <= proceed;
          end
        end

        S_ADDRESS: begin
          if (d_index == 3'd4) begin
            d_ale <= 1'b0;
            if (kind == KIND_PROGRAM) begin
              flash_we_en <= 1'b0;
              d_source <= SRC_DATA;
              count <= 12'd0;
              wait_count <= ADL_WAIT;
              state <= S_DATA;
            end else begin
              d_cle <= 1'b1;
              d_source <= SRC_COMMAND;
              d_command <= (kind == KIND_READ) ? CMD_READ_CONFIRM : CMD_ERASE_CONFIRM;
              state <= S_CONFIRM;
            end
          end else begin
            d_index <= d_index + 3'd1;
          end
        end

        // A data byte goes out only when every selected column has it.
        S_DATA: begin
          if (count == PAGE_BYTES) begin
            flash_we_en <= 1'b1;
            d_cle <= 1'b1;
            d_source <= SRC_CONFIRM;
            state <= S_CONFIRM;
          end else if (wait_count == 3'd0 && all_tx_valid) begin
            flash_we_en <= 1'b1;
            d_data <= seq_tx_data;
            tx_take <= 1'b1;
            count <= count + 12'd1;
          end else begin
            flash_we_en <= 1'b0;
            if (wait_count != 3'd0) begin
              wait_count <= wait_count - 3'd1;
            end
          end
        end

        S_CONFIRM: begin
          flash_we_en <= 1'b0;
          d_cle <= 1'b0;
          d_oe <= 1'b0;
          wait_count <= WB_WAIT;
          state <= S_WAIT_WB;
        end

        S_WAIT_WB: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (kind == KIND_PROGRAM) begin
            state <= S_FINISH;
          end else begin
            state <= S_WAIT_READY;
          end
        end

        S_WAIT_READY: begin
          if (rb_ready) begin
            if (kind == KIND_ERASE) begin
              status_read <= 1'b1;
              d_cle <= 1'b1;
              d_source <= SRC_COMMAND;
              d_command <= CMD_STATUS;
              flash_we_en <= write_ok;
              d_oe <= write_ok;
              state <= S_COMMAND;
            end else if (kind == KIND_READ && length != 12'd0) begin
              count <= length;
              wait_count <= 3'd0;
              state <= S_READ;
            end else begin
              state <= S_FINISH;
            end
          end
        end

        // RE# pulses, back to back while every selected column has room
        S_READ: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (status_read || all_rx_ready) begin
            flash_re_en <= 1'b1;
            turn_count <= TURN_WAIT;
            count <= count - 12'd1;
            if (count == 12'd1) begin
              state <= S_TAIL;
            end
          end else begin
            flash_re_en <= 1'b0;
          end
        end

        // The last byte is captured one edge after its RE# edge, and a
        // status read ends on that capture.
        S_TAIL: begin
          flash_re_en <= 1'b0;
          if (cap_pending && status_read) begin
            for (int k = 0; k < 6; k++) begin
              op_status[k] <= columns[k] ? {fl_io_in[8 * k + 6], fl_io_in[8 * k + 5], fl_io_in[8 * k + 1], fl_io_in[8 * k]} : 4'd0;
              op_fail[k] <= columns[k] & fl_io_in[8 * k];
            end
            done_flash <= 1'b1;
            ready <= 1'b1;
            fl_ce_n <= 6'h3F;
            state <= S_IDLE;
          end else if (cap_pending) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          if (columns_idle) begin
            done_flash <= 1'b1;
            ready <= 1'b1;
            fl_ce_n <= 6'h3F;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Bus registers
  // They load the cycle decided at the previous edge. The first command of
  // an operation is loaded on the edge that takes it, drivers still off.
  for (genvar k = 0; k < 6; k++) begin : g_bus_byte
    always_comb begin
      case (d_source)
        SRC_ADDRESS: begin
          case (d_index)
            3'd0: bus_byte[k] = col_addr[7:0];
            3'd1: bus_byte[k] = {4'd0, col_addr[11:8]};
            3'd2: bus_byte[k] = row[k][7:0];
            3'd3: bus_byte[k] = row[k][15:8];
            default: bus_byte[k] = {6'd0, row[k][17:16]};
          endcase
        end
        SRC_CONFIRM: bus_byte[k] = cache[k] ? CMD_CACHE_CONFIRM : CMD_PROGRAM_CONFIRM;
        SRC_DATA: bus_byte[k] = d_data[k];
        default: bus_byte[k] = d_command;
      endcase
    end
  end

  always_ff @(posedge clk_flash or negedge rst_flash_n) begin
    if (!rst_flash_n) begin
      fl_cle <= 1'b0;
      fl_ale <= 1'b0;
      fl_io_oe <= 6'd0;
      fl_io_out <= 48'd0;
    end else if (start) begin
      fl_cle <= 1'b1;
      fl_ale <= 1'b0;
      fl_io_oe <= 6'd0;
      fl_io_out <= {6{first_command}};
    end else begin
      fl_cle <= d_cle;
      fl_ale <= d_ale;
      fl_io_oe <= d_oe ? columns : 6'd0;
      fl_io_out <= bus_byte;
    end
  end

  // Read capture
  // Data is taken one flash cycle after RE# falls.
  always_ff @(posedge clk_flash or negedge rst_flash_n) begin
    if (!rst_flash_n) begin
      cap_pending <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      cap_pending <= flash_re_en;
      rx_valid <= cap_pending & ~status_read;
    end
  end

  always_ff @(posedge clk_flash) begin
    if (cap_pending) begin
      rx_data <= fl_io_in;
    end
  end

  // Write protect
  // WP# changes only between operations, and the next operation waits
  // three more edges (tWW 100 ns before WE#).
  always_ff @(posedge clk_flash or negedge rst_flash_n) begin
    if (!rst_flash_n) begin
      fl_wp_n <= 1'b0;
      wp_count <= 2'd0;
    end else if (state == S_IDLE && fl_wp_n != write_enable) begin
      fl_wp_n <= write_enable;
      wp_count <= 2'd3;
    end else if (wp_count != 2'd0) begin
      wp_count <= wp_count - 2'd1;
    end
  end

  // clk_flash must rise at the end of the core cycle with PHASE_LAST. The
  // check starts with the first edge after reset.
  always @(posedge clk_flash) begin
    if (ready || state != S_IDLE) begin
      assert (flash_phase == PHASE_LAST);
    end
  end

endmodule
