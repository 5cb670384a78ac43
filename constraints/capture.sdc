# lamphun, scan capture mode

set clock_reset u_core.u_clock_reset

# Test clock at the clk pad
create_clock -name clk_test -period 10.0 -waveform {0 5} [get_ports clk]

# The capture pulse is the slot-0 pulse, 5 ns in every 40 ns, to every group
# and domain through its test multiplexer
create_generated_clock -name clk_capture -source [get_ports clk] -edges {1 2 9} \
  [get_pins "$clock_reset.u_stagger_gate\[0\].u_cell/GCLK"]

# The strobe and playback dividers keep running from clk_test. Their gates'
# enables are timed to them.
create_generated_clock -name clk_test_strobe -source [get_ports clk] -edges {1 4 7} \
  [get_pins -of_objects [get_nets $clock_reset.clk_strobe] -filter "direction == output"]
# Divide-by-two toggle of clk_test at the gate that forwards it
create_generated_clock -name clk_test_toggle -source [get_ports clk] -edges {1 3 5} \
  [get_pins $clock_reset.u_gate_pb.u_cell/CLK]

# pb_clk at its pin, the toggle through its gate. It runs from clk_test
# between capture pulses, so the tester does not strobe it.
create_generated_clock -name clk_test_playback_out -source [get_pins $clock_reset.u_gate_pb.u_cell/CLK] \
  -master_clock clk_test_toggle -divide_by 1 [get_ports pb_clk]

# SPI select keeps clocking the arming flop, which is not scanned and whose
# output test_mode deselects.
create_clock -name clk_spi_cs -period 100.0 -waveform {0 50} [get_ports spi_cs_n]

# Test mode held on by the tester
set_case_analysis 1 [get_ports test_mode]
# Scan enable held off for capture
set_case_analysis 0 [get_ports scan_en]
# The tester holds reset off while it captures
set_case_analysis 1 [get_ports rst_n]
# The functional inputs of the clock multiplexers carry clk_test, which
# test_mode deselects. They are cut as well, because the timer's clock
# network search ignores the constant.
set_disable_timing -from A0 -to X [get_cells [concat \
  [get_cells $clock_reset.u_mux_grp*.u_func.u_cell] \
  [get_cells [list $clock_reset.u_mux_flash.u_cell $clock_reset.u_mux_playback.u_cell \
    $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]]]
# The shift inputs of the test multiplexers, which scan_en deselects, are
# cut for the same reason.
set_disable_timing -from A1 -to X [get_cells [concat \
  [get_cells $clock_reset.u_mux_grp*.u_test.u_cell] \
  [get_cells [list $clock_reset.u_mux_playback_test.u_cell $clock_reset.u_mux_ingest_test.u_cell \
    $clock_reset.u_mux_spi_test.u_cell]]]]
# clk_test passes the stagger gates as well. It is stopped at the domain
# multiplexers, which carry only the capture pulse in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] [get_pins -of_objects [concat \
  [get_cells $clock_reset.u_mux_grp*.u_func.u_cell] \
  [get_cells [list $clock_reset.u_mux_flash.u_cell $clock_reset.u_mux_playback.u_cell \
    $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]] -filter "direction == output"]

source constraints/chip.sdc

# Scan paths
# Scan data inputs have no timing check, and the chain steps are timed in
# the shift mode. Proof: sg13g2_sdfrbpq_1 takes SCD only while SCE is 1,
# every SCE pin is driven from the scan_en port through buffers alone, and
# the case analysis above holds scan_en at 0, so no value on SCD reaches Q
# in this mode.
set_false_path -to [get_pins */SCD]

# Pins
# The tester applies the inputs after the fall of one capture pulse and
# strobes the outputs before the rise of the next, 40 ns apart, at the flash
# pads' budget. The inputs therefore count from the falling edge, as the
# scan inputs do in the shift mode.
set tester_inputs [get_ports {fl_io* fl_rb_n in_clk in_data* in_valid spi_sclk spi_mosi spi_cs_n}]
set_input_delay -clock clk_capture -clock_fall -max 4.2 $tester_inputs
set_input_delay -clock clk_capture -clock_fall -min 0.0 $tester_inputs
set tester_outputs [get_ports {fl_io* fl_ce_n* fl_cle fl_ale fl_we_n fl_re_n fl_wp_n
  pb_data* pb_valid spi_miso irq}]
set_output_delay -clock clk_capture -max 3.8 $tester_outputs
set_output_delay -clock clk_capture -min 0.0 $tester_outputs
