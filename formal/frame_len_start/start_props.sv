// Properties of the recording start, bound into stripe_manager: the
// recording status rises only in the cycle after a start command.
module start_props (
  input logic clk,
  input logic rst_n,
  input logic cmd_start_record,
  input logic status_recording
);
  logic past_valid = 1'b0;
  logic recording_q;
  logic command_q;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    recording_q <= status_recording;
    command_q <= cmd_start_record;
  end

  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (past_valid && status_recording && !recording_q) assert (command_q);
  end
endmodule

bind stripe_manager start_props u_start_props (
  .clk (clk),
  .rst_n (rst_n),
  .cmd_start_record (cmd_start_record),
  .status_recording (status_recording)
);
