# lamphun, scan shift mode

set clock_reset u_core.u_clock_reset

# Test clock at the clk pad
create_clock -name clk_test -period 10.0 -waveform {0 5} [get_ports clk]

# Each stagger gate passes one clk_test pulse in four, gate g in slot g, so
# the group clocks are 5 ns pulses 10 ns apart.
# Slot 0: group 0 and the flash domain
create_generated_clock -name clk_shift0 -source [get_ports clk] -edges {1 2 9} \
  [get_pins "$clock_reset.u_stagger_gate\[0\].u_cell/GCLK"]
# Slot 1: group 1
create_generated_clock -name clk_shift1 -source [get_ports clk] -edges {3 4 11} \
  [get_pins "$clock_reset.u_stagger_gate\[1\].u_cell/GCLK"]
# Slot 2: group 2
create_generated_clock -name clk_shift2 -source [get_ports clk] -edges {5 6 13} \
  [get_pins "$clock_reset.u_stagger_gate\[2\].u_cell/GCLK"]
# Slot 3: group 3 and the playback, ingest and SPI domains
create_generated_clock -name clk_shift3 -source [get_ports clk] -edges {7 8 15} \
  [get_pins "$clock_reset.u_stagger_gate\[3\].u_cell/GCLK"]

# The strobe and playback dividers keep running from clk_test. Their gates'
# enables are timed to them.
create_generated_clock -name clk_test_strobe -source [get_ports clk] -edges {1 4 7} \
  [get_pins -of_objects [get_nets $clock_reset.clk_strobe] -filter "direction == output"]
# Divide-by-two toggle of clk_test at the gate that forwards it
create_generated_clock -name clk_test_toggle -source [get_ports clk] -edges {1 3 5} \
  [get_pins $clock_reset.u_gate_pb.u_cell/CLK]

# pb_clk at its pin, the toggle through its gate, which is not strobed
create_generated_clock -name clk_test_playback_out -source [get_pins $clock_reset.u_gate_pb.u_cell/CLK] \
  -master_clock clk_test_toggle -divide_by 1 [get_ports pb_clk]

# SPI select keeps clocking the arming flop, which is not scanned and whose
# output test_mode deselects.
create_clock -name clk_spi_cs -period 100.0 -waveform {0 50} [get_ports spi_cs_n]

# Test mode held on by the tester
set_case_analysis 1 [get_ports test_mode]
# Scan enable held on for shifting
set_case_analysis 1 [get_ports scan_en]
# The tester holds reset off while it shifts
set_case_analysis 1 [get_ports rst_n]
# The functional inputs of the clock multiplexers carry clk_test, which
# test_mode deselects. They are cut as well, because the timer's clock
# network search ignores the constant.
set_disable_timing -from A0 -to X [get_cells [concat \
  [get_cells $clock_reset.u_mux_grp*.u_func.u_cell] \
  [get_cells [list $clock_reset.u_mux_flash.u_cell $clock_reset.u_mux_playback.u_cell \
    $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]]]
# The capture inputs of the test multiplexers, which scan_en deselects, are
# cut for the same reason.
set_disable_timing -from A0 -to X [get_cells [concat \
  [get_cells $clock_reset.u_mux_grp*.u_test.u_cell] \
  [get_cells [list $clock_reset.u_mux_playback_test.u_cell $clock_reset.u_mux_ingest_test.u_cell \
    $clock_reset.u_mux_spi_test.u_cell]]]]
# clk_test passes the stagger gates as well. It is stopped at the domain
# multiplexers, which carry only the shift pulses in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] [get_pins -of_objects [concat \
  [get_cells $clock_reset.u_mux_grp*.u_func.u_cell] \
  [get_cells [list $clock_reset.u_mux_flash.u_cell $clock_reset.u_mux_playback.u_cell \
    $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]] -filter "direction == output"]

source constraints/chip.sdc

# Scan paths
# Data inputs of scan flops have no timing check, and the functional paths
# are timed in the capture mode. Proof: sg13g2_sdfrbpq_1 takes D only while
# SCE is 0, every SCE pin is driven from the scan_en port through buffers
# alone, and the case analysis above holds scan_en at 1, so no value on D
# reaches Q in this mode.
set scan_data [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" *] \
  -filter "lib_pin_name == D"]
set_false_path -to $scan_data

# Scan chains
# Chains 2g and 2g+1 shift on slot g. The tester drives each scan input and
# strobes each scan output once a 40 ns frame, against the chain's own
# pulse, at the flash pads' budget. A new scan bit follows the falling edge
# of the pulse, because a chain may begin with falling-edge flops.
foreach slot {0 1 2 3} {
  set chains [list [expr {2 * $slot}] [expr {2 * $slot + 1}]]
  set scan_inputs [get_ports [lmap chain $chains {string cat "fl_io4\[" $chain "\]"}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat "fl_io0\[" $chain "\]"}]]
  set_input_delay -clock clk_shift$slot -clock_fall -max 4.2 $scan_inputs
  set_input_delay -clock clk_shift$slot -clock_fall -min 0.0 $scan_inputs
  set_output_delay -clock clk_shift$slot -max 3.8 $scan_outputs
  set_output_delay -clock clk_shift$slot -min 0.0 $scan_outputs
}

# Other pins
# They carry no scan data, and the tester masks the outputs while it shifts.
set other_inputs [get_ports {fl_io0* fl_io1* fl_io2* fl_io3* fl_io5* fl_rb_n in_clk in_data* in_valid
  spi_sclk spi_mosi spi_cs_n}]
set_input_delay -clock clk_shift3 -max 4.2 $other_inputs
set_input_delay -clock clk_shift3 -min 0.0 $other_inputs
set other_outputs [get_ports {fl_io1* fl_io2* fl_io3* fl_io4* fl_io5* fl_ce_n* fl_cle fl_ale
  fl_we_n fl_re_n fl_wp_n pb_data* pb_valid spi_miso irq}]
set_output_delay -clock clk_shift3 -max 3.8 $other_outputs
set_output_delay -clock clk_shift3 -min 0.0 $other_outputs
# The masked outputs have no timing check. During a shift they follow the
# chains' contents, which no pattern compares at these pins.
set_false_path -to $other_outputs
