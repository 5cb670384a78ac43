// Four-state reset testbench for the lamphun netlist in func mode
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 8.474;
  localparam real IN_CLK_PERIOD_NS = 10.0;

  int reset_ns = 2000;
  int window_ns = 10000;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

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

  // No NAND is attached, so weak pull-ups hold the flash buses where the
  // chip does not drive them, as an idle bus would read.
  assign (pull1, pull0) fl_io0 = 8'hFF;
  assign (pull1, pull0) fl_io1 = 8'hFF;
  assign (pull1, pull0) fl_io2 = 8'hFF;
  assign (pull1, pull0) fl_io3 = 8'hFF;
  assign (pull1, pull0) fl_io4 = 8'hFF;
  assign (pull1, pull0) fl_io5 = 8'hFF;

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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .irq       (irq),
    .clk       (clk),
    .in_clk    (in_clk),
    .in_data   (4'd0),
    .in_valid  (1'b0),
    .pb_clk    (pb_clk),
    .pb_data   (pb_data),
    .pb_valid  (pb_valid),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Output enables of the 48 flash data pads, bit 8k+b for fl_io<k>[b]
  wire [47:0] fl_io_oe = {
    dut.u_pad_fl_io5_7.c2p_en, dut.u_pad_fl_io5_6.c2p_en, dut.u_pad_fl_io5_5.c2p_en, dut.u_pad_fl_io5_4.c2p_en,
    dut.u_pad_fl_io5_3.c2p_en, dut.u_pad_fl_io5_2.c2p_en, dut.u_pad_fl_io5_1.c2p_en, dut.u_pad_fl_io5_0.c2p_en,
    dut.u_pad_fl_io4_7.c2p_en, dut.u_pad_fl_io4_6.c2p_en, dut.u_pad_fl_io4_5.c2p_en, dut.u_pad_fl_io4_4.c2p_en,
    dut.u_pad_fl_io4_3.c2p_en, dut.u_pad_fl_io4_2.c2p_en, dut.u_pad_fl_io4_1.c2p_en, dut.u_pad_fl_io4_0.c2p_en,
    dut.u_pad_fl_io3_7.c2p_en, dut.u_pad_fl_io3_6.c2p_en, dut.u_pad_fl_io3_5.c2p_en, dut.u_pad_fl_io3_4.c2p_en,
    dut.u_pad_fl_io3_3.c2p_en, dut.u_pad_fl_io3_2.c2p_en, dut.u_pad_fl_io3_1.c2p_en, dut.u_pad_fl_io3_0.c2p_en,
    dut.u_pad_fl_io2_7.c2p_en, dut.u_pad_fl_io2_6.c2p_en, dut.u_pad_fl_io2_5.c2p_en, dut.u_pad_fl_io2_4.c2p_en,
    dut.u_pad_fl_io2_3.c2p_en, dut.u_pad_fl_io2_2.c2p_en, dut.u_pad_fl_io2_1.c2p_en, dut.u_pad_fl_io2_0.c2p_en,
    dut.u_pad_fl_io1_7.c2p_en, dut.u_pad_fl_io1_6.c2p_en, dut.u_pad_fl_io1_5.c2p_en, dut.u_pad_fl_io1_4.c2p_en,
    dut.u_pad_fl_io1_3.c2p_en, dut.u_pad_fl_io1_2.c2p_en, dut.u_pad_fl_io1_1.c2p_en, dut.u_pad_fl_io1_0.c2p_en,
    dut.u_pad_fl_io0_7.c2p_en, dut.u_pad_fl_io0_6.c2p_en, dut.u_pad_fl_io0_5.c2p_en, dut.u_pad_fl_io0_4.c2p_en,
    dut.u_pad_fl_io0_3.c2p_en, dut.u_pad_fl_io0_2.c2p_en, dut.u_pad_fl_io0_1.c2p_en, dut.u_pad_fl_io0_0.c2p_en};

  // Control outputs: name, value, and the level that the pad table gives
  // while rst_n is low
  localparam int OUTPUTS = 15 + 48;
  logic [OUTPUTS-1:0] value;
  logic [OUTPUTS-1:0] reset_level;
  string name [OUTPUTS];

  always_comb begin
    value = {fl_io_oe, spi_miso, pb_clk, pb_valid, irq, fl_wp_n, fl_ale, fl_cle, fl_re_n, fl_we_n, fl_ce_n};
  end

  initial begin
    reset_level = {48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'h3F};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      name[bit_index] = $sformatf("fl_ce_n[%0d]", bit_index);
    end
    name[6] = "fl_we_n";
    name[7] = "fl_re_n";
    name[8] = "fl_cle";
    name[9] = "fl_ale";
    name[10] = "fl_wp_n";
    name[11] = "irq";
    name[12] = "pb_valid";
    name[13] = "pb_clk";
    name[14] = "spi_miso";
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      name[15 + bit_index] = $sformatf("u_pad_fl_io%0d_%0d.c2p_en", bit_index / 8, bit_index % 8);
    end
  end

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(IN_CLK_PERIOD_NS / 2.0) in_clk = ~in_clk;

  // Checks
  // During the second half of reset every output must sit at its reset
  // level. After the release, sampled on both clk edges, none may be X or Z.
  bit in_reset_window = 1'b0;
  bit in_run_window = 1'b0;
  bit [OUTPUTS-1:0] wrong_in_reset = '0;
  bit [OUTPUTS-1:0] unknown_after = '0;
  int samples = 0;
  int strobes = 0;
  realtime first_strobe = 0.0;
  int data_unknown = 0;

  always @(clk) begin
    #1;
    if (in_reset_window || in_run_window) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (in_reset_window && value[index] !== reset_level[index] && !wrong_in_reset[index]) begin
          wrong_in_reset[index] = 1'b1;
          $display("RESET FAIL %s is %b during reset, the pad table gives %b", name[index], value[index],
            reset_level[index]);
        end
        if (in_run_window && $isunknown(value[index]) && !unknown_after[index]) begin
          unknown_after[index] = 1'b1;
          $display("RESET FAIL %s is %b at %0.1f ns, %0.1f ns after the release", name[index], value[index],
            $realtime, $realtime - reset_ns);
        end
      end
      if (in_run_window && $isunknown(pb_data)) begin
        data_unknown++;
      end
    end
  end

  always @(negedge fl_we_n) begin
    if (in_run_window) begin
      if (strobes == 0) begin
        first_strobe = $realtime;
      end
      strobes++;
    end
  end

  // SPI read, mode 0 at 10 MHz, which also takes the SPI port out of reset
  logic [15:0] status_read;

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] command = {1'b0, address, 24'd0};
    spi_cs_n = 1'b0;
    #50;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = command[bit_index];
      #40;
      spi_sclk = 1'b1;
      if (bit_index < 16) begin
        data[bit_index] = spi_miso;
      end
      #50;
      spi_sclk = 1'b0;
      #10;
    end
    #50;
    spi_cs_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("window_ns=%d", window_ns));
    rst_n = 1'b0;
    #(reset_ns / 2);
    in_reset_window = 1'b1;
    #(reset_ns - reset_ns / 2);
    in_reset_window = 1'b0;
    rst_n = 1'b1;
    in_run_window = 1'b1;
    fork
      begin
        #(window_ns / 2);
        spi_read(7'h02, status_read);
      end
      #(window_ns);
    join
    in_run_window = 1'b0;

    $display("reset held %0d ns, outputs sampled on %0d clk edges, %0d WE# strobes in %0d ns after the release",
      reset_ns, samples, strobes, window_ns);
    if (strobes != 0) begin
      $display("first WE# strobe %0.1f ns after the release", first_strobe - reset_ns);
    end
    $display("STATUS read over SPI %0d ns after the release: %h", window_ns / 2, status_read);
    if ($isunknown(status_read)) begin
      $display("RESET FAIL STATUS read over SPI is %b", status_read);
    end
    if (data_unknown != 0) begin
      $display("note: pb_data unknown on %0d samples after the release (data, not judged)", data_unknown);
    end
    // The flash engine resets every column after rst_n, so WE# must strobe.
    // Without it the clocks or the netlist do not run and nothing was shown.
    if (strobes == 0) begin
      $display("RESET FAIL no WE# strobe after the release: the design did not run");
    end
    if (wrong_in_reset == '0 && unknown_after == '0 && strobes != 0) begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
