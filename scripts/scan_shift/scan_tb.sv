// Scan shift testbench for the lamphun netlist
`timescale 1ns/1ps

module scan_tb;

  // Chain map, generated from the flow's report
  `include "scan_chains.svh"

  localparam int RUN = 64;
  localparam int PAUSE_NS = 1000;
  localparam int REPORT_LIMIT = 10;

  // Frames: a random pattern longer than every chain, then LOADS loads of
  // MAX_LENGTH frames, each followed by a pause with the clock stopped, and a
  // random unload. After load k the flop at position j holds bit k of j,
  // inverted for some loads, so that every flop of a chain sees a code of its
  // own and any two flops out of the map's order show.
  localparam int PATTERN = MAX_LENGTH + 2 * RUN + 64;
  localparam int LOADS = $clog2(MAX_LENGTH) + 1;
  localparam int UNLOAD = PATTERN + LOADS * MAX_LENGTH;
  localparam int FRAMES = UNLOAD + MAX_LENGTH + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;

  wire  [7:0] fl_io0;
  wire  [7:0] fl_io1;
  wire  [7:0] fl_io2;
  wire  [7:0] fl_io3;
  wire  [7:0] fl_io4;
  wire  [7:0] fl_io5;
  wire  [5:0] fl_ce_n;
  wire        fl_cle;
  wire        fl_ale;
  wire        fl_we_n;
  wire        fl_re_n;
  wire        fl_wp_n;
  wire        irq;
  wire        pb_clk;
  wire  [3:0] pb_data;
  wire        pb_valid;
  wire        spi_miso;

  assign fl_io4 = scan_in;

  lamphun dut (
    .fl_io0    (fl_io0),
    .fl_io1    (fl_io1),
    .fl_ce_n   (fl_ce_n),
    .fl_cle    (fl_cle),
    .fl_ale    (fl_ale),
    .fl_we_n   (fl_we_n),
    .fl_re_n   (fl_re_n),
    .fl_wp_n   (fl_wp_n),
    .fl_rb_n   (1'b1),
    .fl_io2    (fl_io2),
    .fl_io3    (fl_io3),
    .fl_io4    (fl_io4),
    .fl_io5    (fl_io5),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .clk       (clk),
    .in_clk    (1'b0),
    .in_data   (4'd0),
    .in_valid  (1'b0),
    .pb_clk    (pb_clk),
    .pb_data   (pb_data),
    .pb_valid  (pb_valid),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso)
  );

  // Pad directions in test mode
  wire [7:0] scan_out_enable = {
    dut.u_pad_fl_io0_7.c2p_en, dut.u_pad_fl_io0_6.c2p_en, dut.u_pad_fl_io0_5.c2p_en, dut.u_pad_fl_io0_4.c2p_en,
    dut.u_pad_fl_io0_3.c2p_en, dut.u_pad_fl_io0_2.c2p_en, dut.u_pad_fl_io0_1.c2p_en, dut.u_pad_fl_io0_0.c2p_en};
  wire [7:0] scan_in_enable = {
    dut.u_pad_fl_io4_7.c2p_en, dut.u_pad_fl_io4_6.c2p_en, dut.u_pad_fl_io4_5.c2p_en, dut.u_pad_fl_io4_4.c2p_en,
    dut.u_pad_fl_io4_3.c2p_en, dut.u_pad_fl_io4_2.c2p_en, dut.u_pad_fl_io4_1.c2p_en, dut.u_pad_fl_io4_0.c2p_en};

  // Patterns
  // A xorshift stream of its own for every chain, with a run of 0s and a run
  // of 1s inside the random pattern, then the position codes of the loads
  int loads = LOADS;
  int frames = FRAMES;
  bit stream [CHAINS][FRAMES];
  bit observed [CHAINS][FRAMES];
  int errors [CHAINS];
  int pad_errors = 0;
  int start_unknown = 0;
  int unknown_out [CHAINS];
  int content_errors [CHAINS];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int frame = 0; frame < FRAMES; frame++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][frame] = state[31];
      end
      for (int frame = 0; frame < RUN; frame++) begin
        stream[chain][RUN + 8 * chain + frame] = 1'b0;
        stream[chain][3 * RUN + 8 * chain + frame] = 1'b1;
      end
      for (int load = 0; load < LOADS; load++) begin
        for (int position = 0; position < MAX_LENGTH; position++) begin
          stream[chain][load_end(load) - 1 - position] = position[load] ^ ((chain + load) % 3 == 0);
        end
      end
    end
  end

  function automatic int load_end(int load);
    return PATTERN + (load + 1) * MAX_LENGTH;
  endfunction

  function automatic bit expected_out(int chain, int frame);
    return stream[chain][frame - chain_length(chain)];
  endfunction

  // Contents after a load: position 0 is the flop next to the scan input
  logic [MAX_LENGTH-1:0] contents [CHAINS];
  `include "scan_contents.svh"

  task automatic check_contents(int frames);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        logic expected = stream[chain][frames - 1 - position];
        if (contents[chain][position] !== expected) begin
          content_errors[chain]++;
          if (content_errors[chain] <= REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d position %0d holds %b, expected %b", chain, position,
              contents[chain][position], expected);
          end
        end
      end
    end
  endtask

  // Strobe and drive
  // Edge e of clk_test after reset is the pulse of slot (e + 1) mod 4. The
  // tester strobes a chain's output 3 ns before its pulse and changes its
  // input 7 ns after the pulse rises, once the falling edge has passed.
  task automatic strobe(int slot, int frame);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_slot(chain) == slot) begin
        logic value = fl_io0[chain];
        observed[chain][frame] = value;
        if (frame < chain_length(chain) && $isunknown(value)) begin
          start_unknown++;
        end
        if (scan_out_enable[chain] !== 1'b1 || scan_in_enable[chain] !== 1'b0) begin
          pad_errors++;
          if (pad_errors <= REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d frame %0d pad enables: fl_io0 %b, fl_io4 %b", chain, frame,
              scan_out_enable[chain], scan_in_enable[chain]);
          end
        end
        if (frame >= chain_length(chain) && $isunknown(value)) begin
          unknown_out[chain]++;
        end
        if (frame >= chain_length(chain) && value !== expected_out(chain, frame)) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d frame %0d scan-out %b, expected %b", chain, frame, value,
              expected_out(chain, frame));
          end
        end
      end
    end
  endtask

  task automatic drive(int slot, int frame);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_slot(chain) == slot) begin
        scan_in[chain] = stream[chain][frame];
      end
    end
  endtask

  // Where a chain fails: a stuck output, or the shift count and polarity at
  // which its output follows its own or another chain's random pattern
  task automatic diagnose(int chain);
    int ones = 0;
    int best_source = chain;
    int best_shift = -1;
    int best_matches = -1;
    int best_total = 1;
    bit best_inverted = 1'b0;
    for (int frame = chain_length(chain); frame < frames; frame++) begin
      ones += int'(observed[chain][frame]);
    end
    if (ones == 0 || ones == frames - chain_length(chain)) begin
      $display("SCAN FAIL chain %0d: output stuck at %0d once the first pattern bit is due", chain, ones != 0);
      return;
    end
    for (int source = 0; source < CHAINS; source++) begin
      for (int shift = 1; shift <= 2 * MAX_LENGTH; shift++) begin
        int same = 0;
        int total = 0;
        for (int frame = shift; frame < shift + PATTERN && frame < frames; frame++) begin
          same += int'(observed[chain][frame] == stream[source][frame - shift]);
          total++;
        end
        if (same > best_matches || total - same > best_matches) begin
          best_inverted = (total - same > same);
          best_matches = best_inverted ? total - same : same;
          best_total = total;
          best_source = source;
          best_shift = shift;
        end
      end
    end
    if (best_matches * 100 >= best_total * 95) begin
      $display("SCAN FAIL chain %0d (map length %0d): output follows chain %0d's pattern%s after %0d shifts",
        chain, chain_length(chain), best_source, best_inverted ? ", inverted," : "", best_shift);
    end else begin
      $display("SCAN FAIL chain %0d (map length %0d): output follows no chain's pattern", chain, chain_length(chain));
    end
  endtask

  initial begin
    int edge_count;
    int failed;
    int slot;
    int previous_slot;
    int frame;

    // Reset with the clock stopped low, which starts the stagger counter at 0
    #10;
    rst_n = 1'b0;
    #90;
    rst_n = 1'b1;
    #97;
    for (int slot = 0; slot < 4; slot++) begin
      drive(slot, 0);
    end

    // A shorter run with fewer loads or none, for the slower four-state
    // simulator
    if ($value$plusargs("loads=%d", loads)) begin
      loads = loads < 0 ? 0 : (loads > LOADS ? LOADS : loads);
      frames = (loads == 0 ? PATTERN : load_end(loads - 1)) + MAX_LENGTH + 8;
    end
    edge_count = 4 * frames;
    for (int edge_index = 0; edge_index < edge_count; edge_index++) begin
      slot = (edge_index + 1) % 4;
      previous_slot = edge_index % 4;
      frame = edge_index / 4;
      if (edge_index > 0) begin
        drive(previous_slot, (edge_index - 1) / 4 + 1);
      end
      strobe(slot, frame);
      #3;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #2;

      // Pause after each load, then compare every flop with the map
      for (int load = 0; load < loads; load++) begin
        if (edge_index == 4 * load_end(load) - 1) begin
          #(PAUSE_NS);
          check_contents(load_end(load));
        end
      end
    end

    // What the chains held at the start, as a record that the starts differ
    begin
      int ones;
      ones = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int frame = 0; frame < chain_length(chain); frame++) begin
          ones += int'(observed[chain][frame]);
        end
      end
      $display("start state: of %0d bits shifted out ahead of the pattern, %0d were 1 and %0d unknown", TOTAL_FLOPS,
        ones, start_unknown);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (content_errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d flop states of %0d (%0d flops, %0d loads) not as the map's order gives",
          chain, content_errors[chain], chain_length(chain) * loads, chain_length(chain), loads);
        failed++;
      end
      if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d strobes wrong", chain, errors[chain], frames - chain_length(chain));
        if (unknown_out[chain] != 0) begin
          $display("SCAN FAIL chain %0d: scan-out unknown on %0d strobes once the first pattern bit is due", chain,
            unknown_out[chain]);
        end
        if (unknown_out[chain] != frames - chain_length(chain)) begin
          diagnose(chain);
        end
        failed++;
      end else begin
        $display("chain %0d: length %0d, %0d strobes after the first pattern bit, all as shifted in",
          chain, chain_length(chain), frames - chain_length(chain));
      end
    end
    if (pad_errors != 0) begin
      $display("SCAN FAIL %0d strobes with a scan pad in the wrong direction", pad_errors);
    end
    if (failed == 0 && pad_errors == 0) begin
      if (loads == 0) begin
        $display("contents: not loaded in this run");
      end else begin
        $display("contents: all %0d flops hold the map's bits after each of %0d loads", TOTAL_FLOPS, loads);
      end
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
