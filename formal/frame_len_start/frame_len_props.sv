// Properties of the recording frame length, bound into register_file.
// Assumed: register writes land at least WRITE_GAP core cycles apart, and
// the recording status rises only in the cycle after a start command
// (proved on stripe_manager by start.sby). Asserted: where the status rises
// and the frame length is not being loaded anyway (frame_len_changing), the
// latched frame length already equals FRAME_LEN, so the load at the start
// writes the value that the register holds, and the register file behaves
// the same without it.
// The SPI port gives one reg_write for each SPI write, which takes 32 SCLK
// rises (3.2 us at the interface's fastest SCLK, some 377 core cycles), so
// writes land far more than 2 cycles apart; that step rests on the
// interface's timing and spi_port's toggle synchroniser and is not proved
// here.
module frame_len_props #(
  parameter int WRITE_GAP = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic        start_recording,
  input logic        recording,
  input logic        recording_before,
  input logic        frame_len_changing,
  input logic [11:2] frame_len,
  input logic [11:2] record_frame_len
);
  logic past_valid = 1'b0;
  logic recording_q;
  logic start_q;
  int unsigned since_write = WRITE_GAP;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    recording_q <= recording;
    start_q <= start_recording;
    if (write) since_write <= 0;
    else if (since_write < WRITE_GAP) since_write <= since_write + 1;
  end

  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (write) assume (since_write >= WRITE_GAP - 1);
    if (past_valid && recording && !recording_q) assume (start_q);
    if (past_valid && rst_n && recording && !recording_before && !frame_len_changing)
      assert (record_frame_len == frame_len);
  end
endmodule

bind register_file frame_len_props #(.WRITE_GAP(`WRITE_GAP)) u_frame_len_props (
  .clk (clk),
  .rst_n (rst_n),
  .write (write),
  .start_recording (start_recording),
  .recording (recording),
  .recording_before (recording_before),
  .frame_len_changing (frame_len_changing),
  .frame_len (frame_len),
  .record_frame_len (record_frame_len)
);
