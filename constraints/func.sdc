# lamphun, functional mode

set clock_reset u_core.u_clock_reset

# Core clock
create_clock -name clk_core -period 8.474 -waveform {0 4.237} [get_ports clk]

# Flash clock, one clk_core pulse in three, on the gate after the divider
create_generated_clock -name clk_flash -source [get_ports clk] -edges {1 2 7} \
  [get_pins $clock_reset.u_gate_flash.u_cell/GCLK]

# Playback clock, one clk_core pulse in two, on the gate after the divider
create_generated_clock -name clk_playback -source [get_ports clk] -edges {1 2 5} \
  [get_pins $clock_reset.u_gate_playback.u_cell/GCLK]

# clk_core passes the two gates as well. It is stopped at the domain
# multiplexers after them, which carry only the divided clocks in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
  [get_pins [list $clock_reset.u_mux_flash.u_cell/X $clock_reset.u_mux_playback.u_cell/X]]

# Strobe of WE# and RE#, high from edge 1 to edge 4 of clk_core, on the gate
# that joins its two flops. The WE# and RE# gates' enables are timed to it.
create_generated_clock -name clk_flash_strobe -source [get_ports clk] -edges {1 4 7} \
  [get_pins -of_objects [get_nets $clock_reset.clk_strobe] -filter "direction == output"]

# Divide-by-two toggle at the gate that forwards it, whose enable is timed to it
create_generated_clock -name clk_playback_toggle -source [get_ports clk] -edges {1 3 5} \
  [get_pins $clock_reset.u_gate_pb.u_cell/CLK]

# WE# at its pin, the strobe inverted
create_generated_clock -name clk_flash_we -source [get_pins $clock_reset.u_gate_we.u_cell/CLK] \
  -master_clock clk_flash_strobe -divide_by 1 -invert [get_ports fl_we_n]

# RE# at its pin, the strobe inverted
create_generated_clock -name clk_flash_re -source [get_pins $clock_reset.u_gate_re.u_cell/CLK] \
  -master_clock clk_flash_strobe -divide_by 1 -invert [get_ports fl_re_n]

# pb_clk at its pin, the toggle
create_generated_clock -name clk_playback_out -source [get_pins $clock_reset.u_gate_pb.u_cell/CLK] \
  -master_clock clk_playback_toggle -divide_by 1 [get_ports pb_clk]

# Ingest clock, asynchronous
create_clock -name clk_ingest -period 10.0 -waveform {0 5} [get_ports in_clk]

# SPI clock, asynchronous
create_clock -name clk_spi -period 100.0 -waveform {0 50} [get_ports spi_sclk]

# SPI select arms the shift logic on its falling edge, so it clocks that flop.
# It is a clock of its own, at the SCLK period.
create_clock -name clk_spi_cs -period 100.0 -waveform {0 50} [get_ports spi_cs_n]

# Functional mode, test logic off
set_case_analysis 0 [get_ports test_mode]
# Scan shift held off
set_case_analysis 0 [get_ports scan_en]

# The domain multiplexers' test inputs are cut too, although test_mode
# deselects them, because the timer's clock network search ignores the
# constant and would find clk_core on them through the stagger gates.
set_disable_timing -from A1 -to X [get_cells [list $clock_reset.u_mux_flash.u_cell \
  $clock_reset.u_mux_playback.u_cell $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]

source constraints/chip.sdc

# Scan paths
# scan_en is held low, so no scan flop selects its scan data input, and the
# chain steps, which cross from one domain to the next within a shift slot,
# are timed in the shift mode. Here they keep a bound of one core period.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins */SCD]
# Scan data inputs have no hold check. Proof: sg13g2_sdfrbpq_1 takes SCD
# only while SCE is 1, every SCE pin is driven from the scan_en port through
# buffers alone, and the case analysis above holds scan_en at 0, so no value
# on SCD reaches Q in this mode.
set_false_path -hold -to [get_pins */SCD]
# The scan-in pads reach the first flop of each chain only through SCD, so
# with scan_en held at 0 (proof above) those paths carry no data here, and
# they are timed in the shift mode. Each keeps the bound of one flash bus
# cycle after the flash input delay (16 ns and 25.42 ns).
set_max_delay 41.42 -ignore_clock_latency -from [get_ports {fl_io4*}] -to [get_pins */SCD]

# Flash interface
# Write data, address, commands and selects change with clk_flash, at the
# falling edge of WE#, and the flash latches them at its rising edge: tDS
# 10 ns before it and tDH 5 ns after. Read data follows the falling edge of
# RE# by tREA (16 ns at most), holds until the next fall, and is taken on
# the next clk_flash edge, one flash cycle later. These are the interface's
# figures, stricter than the limits' 3.8 and 4.2 ns.
set flash_outputs [get_ports {fl_io* fl_ce_n* fl_cle fl_ale fl_wp_n}]
set_output_delay -clock clk_flash_we -max 10.0 $flash_outputs
set_output_delay -clock clk_flash_we -min -5.0 $flash_outputs
set flash_inputs [get_ports fl_io*]
set_input_delay -clock clk_flash_re -clock_fall -max 16.0 $flash_inputs
set_input_delay -clock clk_flash_re -clock_fall -min 0.0 $flash_inputs

# Ingest interface, sampled on the next rising edge of in_clk
set ingest_inputs [get_ports {in_data* in_valid}]
set_input_delay -clock clk_ingest -max 4.5 $ingest_inputs
set_input_delay -clock clk_ingest -min 0.0 $ingest_inputs

# Playback interface, sampled on the next rising edge of pb_clk
set playback_outputs [get_ports {pb_data* pb_valid}]
set_output_delay -clock clk_playback_out -max 7.5 $playback_outputs
set_output_delay -clock clk_playback_out -min 0.0 $playback_outputs

# SPI interface, mode 0
# The host changes MOSI and select on the falling edge of SCLK and takes MISO
# on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Asynchronous pins
set_input_delay -clock clk_core 0.0 [get_ports {rst_n fl_rb_n}]
set_output_delay -clock clk_core 0.0 [get_ports irq]
# rst_n asserts at any time and is released through a synchroniser in each
# domain, and fl_rb_n is synchronised in the bus engine. Both are bounded by
# one core period.
set_max_delay 8.0 -from [get_ports {rst_n fl_rb_n}]
# rst_n and fl_rb_n have no hold check, being asynchronous
set_false_path -hold -from [get_ports {rst_n fl_rb_n}]
# irq is a level that the host reads at any time, bounded like the inputs
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
# irq has no hold check, being asynchronous
set_false_path -hold -to [get_ports irq]

# Clock-domain crossings
# The ingest FIFO pointers cross in Gray code, so each crossing is bounded by
# the shorter period of its two clocks and no bit arrives a cycle late.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]
# Ingest pointers into the core are synchronised, with no hold check
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]
# Core pointer and settings into the ingest domain, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]
# Core pointer and settings into the ingest domain are synchronised, with no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
# SPI words cross by a synchronised handshake and are held until it returns.
# The bound keeps a held word inside one core period of its request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# SPI words and requests into the core are synchronised, with no hold check
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
# Read data and acknowledge back to the SPI domain, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Read data and acknowledge into the SPI domain are synchronised, with no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
# The falling edge of select releases the SPI shift logic. The host leaves
# 50 ns (half an SCLK period) from it to the first rising edge of SCLK, of
# which the release may take 40 ns, like the SPI inputs.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_spi_cs] -to [get_clocks clk_spi]
# Release of the SPI shift logic is asynchronous, with no hold check
set_false_path -hold -from [get_clocks clk_spi_cs] -to [get_clocks clk_spi]
# The SPI soft-reset bit clears the arming flop, bounded like the SPI words
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi_cs]
# SPI soft reset into the arming flop is asynchronous, with no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi_cs]
