# lamphun, functional mode as the hand-off timing model sees it (flow/handoff.tcl only, not a sign-off mode)

set clock_reset u_core.u_clock_reset

# Core clock
# The flash and playback domains, the strobe and the toggle get no generated
# clock here, so clk_core reaches their flops through the gates, and WE#,
# RE# and pb_clk are data launched by clk_core. The model writer keeps only
# clocks defined at a port and drops every arc to a clock inside the chip,
# which with constraints/func.sdc leaves the flash and playback pins without
# arcs.
create_clock -name clk_core -period 8.474 -waveform {0 4.237} [get_ports clk]

# Ingest clock, asynchronous
create_clock -name clk_ingest -period 10.0 -waveform {0 5} [get_ports in_clk]

# SPI clock, asynchronous
create_clock -name clk_spi -period 100.0 -waveform {0 50} [get_ports spi_sclk]

# SPI select, as in func
create_clock -name clk_spi_cs -period 100.0 -waveform {0 50} [get_ports spi_cs_n]

# Functional mode, test logic off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Test inputs of the domain multiplexers, cut as in func
set_disable_timing -from A1 -to X [get_cells [list $clock_reset.u_mux_flash.u_cell \
  $clock_reset.u_mux_playback.u_cell $clock_reset.u_mux_ingest.u_cell $clock_reset.u_mux_spi.u_cell]]

source constraints/chip.sdc

# Scan paths
# No scan flop selects SCD with scan_en held at 0 (proof in func.sdc). The
# writer takes the largest margin of all paths from a pin, so a scan-in
# pad's path to the first flop of its chain is cut here rather than bounded.
set_false_path -to [get_pins */SCD]

# Port delays
# The model writer sets aside every input and output delay, so none is
# given here.

# Asynchronous pins, as in func
set_max_delay 8.0 -from [get_ports {rst_n fl_rb_n}]
set_false_path -hold -from [get_ports {rst_n fl_rb_n}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
