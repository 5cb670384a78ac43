// Payload instrument: CCSDS transfer frames on the 4-bit ingest port, with its forwarded clock
`timescale 1ns/1ps

module instrument (
  output logic       in_clk,
  output logic [3:0] in_data,
  output logic       in_valid
);
  import lamphun_tb_pkg::*;

  // in_clk rises at 3.1 ns + 10 k and falls 4.5 ns later (45% duty). The
  // nibbles change on the falling edge, 4.5 ns after the rise that they
  // follow, the latest that the ingest port allows. The instrument times
  // itself by delays from these edges, since a process waiting on in_clk
  // would cost the simulation an event scheduler in every time step.
  localparam longint FIRST_RISE_PS = 3100;
  localparam longint HIGH_PS = 4500;
  localparam longint PERIOD_PS = 10000;

  int  frame_length = 1020;
  bit  stop_request = 0;
  bit  streaming = 0;
  bit  paused = 0;
  int  frames_sent = 0;

  initial begin
    in_clk = 1'b0;
    in_data = 4'h0;
    in_valid = 1'b0;
    #(FIRST_RISE_PS / 1000.0);
    forever begin
      in_clk = 1'b1;
      #(HIGH_PS / 1000.0);
      in_clk = 1'b0;
      #((PERIOD_PS - HIGH_PS) / 1000.0);
    end
  end

  // First rising edge strictly after time after
  function automatic realtime next_rise(realtime after);
    longint now_ps;
    longint cycles;
    now_ps = longint'(after * 1000.0);
    if (now_ps < FIRST_RISE_PS)
      return FIRST_RISE_PS / 1000.0;
    cycles = (now_ps - FIRST_RISE_PS) / PERIOD_PS + 1;
    return (FIRST_RISE_PS + cycles * PERIOD_PS) / 1000.0;
  endfunction

  task automatic wait_fall();
    realtime fall;
    fall = next_rise($realtime - HIGH_PS / 1000.0) + HIGH_PS / 1000.0;
    #(fall - $realtime);
  endtask

  function automatic logic [3:0] nibble(int frame, int index);
    logic [7:0] value;
    if (index < 8)
      return SYNC_MARKER[31 - 4 * index -: 4];
    value = frame_byte(frame, (index - 8) / 2);
    return (index % 2 == 0) ? value[7:4] : value[3:0];
  endfunction

  // One frame. With immediate set, the first nibble is driven at once, so
  // that it is sampled on the next rising edge. With pause_at set, in_valid
  // is held low for pause_ns before nibble pause_at, and paused is set
  // meanwhile.
  task automatic send_frame(int frame, bit immediate, int pause_at = -1, realtime pause_ns = 0.0);
    int nibbles;
    nibbles = 2 * (4 + frame_length);
    for (int index = 0; index < nibbles; index++) begin
      if (index == pause_at) begin
        wait_fall();
        in_valid = 1'b0;
        in_data = 4'h0;
        paused = 1;
        #(pause_ns);
        paused = 0;
      end
      if (!(immediate && index == 0))
        wait_fall();
      in_data = nibble(frame, index);
      in_valid = 1'b1;
      if (index == 0)
        frame_start[frame] = $realtime;
    end
    wait_fall();
    in_valid = 1'b0;
    in_data = 4'h0;
    frame_end[frame] = $realtime;
    frames_sent++;
  endtask

  // Frames first, first + 1, ... one every period in_clk cycles, until count
  // frames are sent or stop_request is set
  task automatic stream(int first, int count, int period);
    int idle;
    streaming = 1;
    stop_request = 0;
    idle = period - 2 * (4 + frame_length) - 1;
    if (idle < 0)
      idle = 0;
    for (int frame = first; frame < first + count && !stop_request; frame++) begin
      send_frame(frame, 0);
      #(idle * PERIOD_PS / 1000.0);
    end
    streaming = 0;
  endtask

  // Cycles per frame for a payload rate in MB/s at 100 MHz
  function automatic int period_for(real megabytes_per_second);
    return int'($floor(frame_length * 100.0 / megabytes_per_second));
  endfunction

endmodule
