# Lamphun-SSRC, the whole chip as one level, built from the frozen RTL with
# the patches of ECO 1, ECO 2 and ECO 3 (the release's sources, build/release/src)
include = ["signoff/lamphun.limits.toml", "signoff/coverage.toml"]
design = "design.json"

# The routed chip has 60,000 instances and ten macros in a 2.9 mm die, and
# the DRC deck alone took up to 69 minutes on the placed database.
patience = 3

# The flow variant judged: base unless a trial is named (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/lamphun/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lamphun/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lamphun/$variant/6_final.gds"

# Corners with the pad library beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Clocks that the locked limits leave out
# spi_cs_n clocks the flop that releases the SPI reset; a transfer lasts
# 32 SCLK periods, so one SCLK period bounds it from below.
[[timing.clock]]
name = ["clk_spi_cs"]
period_ns = 100.0

# The dividers keep running on clk_test in the test modes: divide by three
# for the strobe and by two for the playback toggle.
[[timing.clock]]
name = ["clk_test_strobe"]
modes = ["shift", "capture"]
period_ns = 30.0

[[timing.clock]]
name = ["clk_test_toggle"]
modes = ["shift", "capture"]
period_ns = 20.0

# Test modes: the tester applies the flash budget to every other pin too.
[[timing.port]]
name = ["in_*", "pb_*", "spi_*", "irq", "clk", "rst_n", "test_mode", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
optional = true

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and the scan-out multiplexers at the fl_io0 pads are added at placement; the RTL's test-mode pad muxing compares equal in func"

# Output and bidirectional pads drive the board's 10 pF, above the 0.7 to
# 2.6 pF that their Liberty cells state as a limit, although their delay
# tables reach 10 to 30 pF. The pads are held to their tables' range.
[[timing.macro_pin]]
name = ["u_pad_fl_*/pad", "u_pad_pb_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 10 pF load lies inside the pad's delay tables but above its Liberty limit"

# The flow builds the layout with the flow platform's views of the kit: its
# technology LEF (track pitches and the generated top vias of the power
# grid) and pad LEF (sites) differ slightly from the kit's, so the layout
# checks read the same files. The bond pad comes only with the platform.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# Outline at RTL freeze: the core from 53% utilization of the core less the
# keep-out, and the die from the core (specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 2900.0
max = 2900.0

[[goal]]
figure = "die_height_um"
min = 2900.0
max = 2900.0

[[goal]]
figure = "core_width_um"
min = 2147.04
max = 2147.04

[[goal]]
figure = "core_height_um"
min = 2147.04
max = 2147.04

# Over 10,000 cells a release leaves the kit's extra DRC rules out, and so
# does every run here, since they add over an hour on this die.
[decks]
extra_rules = false

# The core grid is fed only from the four VDD and four VSS core pads, each
# where the pad's strap covers its own supply pin (runs/ir_shift.rst).
[power]
sources.VDD = [["TopMetal2", 290.25, 1344.00], ["TopMetal2", 1322.00, 290.25],
               ["TopMetal2", 2609.75, 1339.00], ["TopMetal2", 1266.00, 2609.75]]
sources.VSS = [["TopMetal2", 310.00, 1425.00], ["TopMetal1", 1426.00, 310.00],
               ["TopMetal2", 2590.00, 1426.00], ["TopMetal1", 1374.00, 2590.00]]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fl_rb_n"]
to = ["u_core.u_flash_bus.u_sync_ready_busy.stage1"]
reason = "the columns' wired ready/busy has no timing at the pin (Interface, Pads) and is synchronised in the flash bus engine"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingest_fifo.write_gray", "u_core.u_ingest_fifo.read_gray",
        "u_core.u_ingest_fifo.write_bin[4]", "u_core.u_ingest_fifo.read_bin[4]",
        "u_core.u_ingest_fifo.drop_toggle"]
reason = "the ingest FIFO's Gray pointers and dropped-frame toggle cross bit by bit through sync_cell; synthesis merges each pointer's top bit with its binary pointer's, which is equal, and the merged flop keeps either name (the Gray name in the netlist of commit 6f799cb, the binary name in release 1.4's), so both top bits are listed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.read_request", "u_core.u_spi_port.write_toggle", "u_core.u_spi_port.read_ack"]
reason = "the SPI read request and write toggle cross into the core and the read acknowledge back, each a single level through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_stripe_manager.ingest_enable"]
to = ["u_core.u_ingest_deframer.u_sync_enable.stage1"]
reason = "the recording enable crosses into the deframer from the stripe manager's ingest_enable flop through u_sync_enable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_sync_rst_*"]
reason = "rst_n asserts every domain's reset at once and each reset_sync releases it on its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_register_file.soft_reset_held[0]"]
reason = "SOFT_RESET bit 0 joins rst_n ahead of the ingest domain's reset_sync, which releases it on in_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_register_file.frame_len_changing"]
reason = "a change of the deframer's frame length outside recordings joins SOFT_RESET bit 0 ahead of the ingest domain's reset_sync, which releases it on in_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingest_fifo.memory"]
to = ["u_core.u_ingest_fifo.word", "u_core.u_ingest_fifo.word_first", "u_core.u_ingest_fifo.word_cut"]
reason = "an entry is read only after the synchronised write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.command", "u_core.u_spi_port.write_hold"]
to = ["u_core.u_spi_port.reg_address", "u_core.u_spi_port.reg_write_data"]
reason = "the core takes the address and write word in the first cycle after the synchronised request rises or toggle flips, and neither changes again before the next transfer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.read_hold"]
to = ["u_core.u_spi_port.shift_out"]
reason = "the MISO register loads the read word only with the synchronised acknowledge high, and the core holds the word from before the acknowledge until the next request"

[[crossing]]
scheme = "other"
from = ["u_core.u_register_file.record_frame_len"]
to = ["u_core.u_ingest_deframer.words_left"]
reason = "the deframer loads the frame length at every marker, so no enable qualifies it; the length is static while a recording runs, and outside recordings it changes only while frame_len_changing holds the deframer in reset, from the core cycle before the change to the cycle after, with the release two in_clk edges later (register_file, bench run deframe_start)"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_clock_reset.spi_armed"]
to = ["u_core.u_spi_port.*"]
reason = "the SPI shift logic leaves reset on the falling edge of spi_cs_n while spi_sclk is idle low (Specification, Resets), and the SDC times that recovery to 40 ns, inside the 50 ns that the host leaves before the first SCLK rise (Interface, SPI port) and that the bench's SPI master keeps in every run"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.spi_armed", "u_core.u_spi_port.write_toggle"]
reason = "rst_n releases the SPI arming flop and the write toggle without a synchroniser, because the flop is clocked only by the falling edge of spi_cs_n, 50 ns or more ahead of any SCLK rise, and the toggle cannot flip until that edge has released the shift logic (bench run resets, with rst_n over an SPI write)"

[[crossing]]
scheme = "other"
from = ["u_core.u_register_file.spi_soft_reset"]
to = ["u_core.u_clock_reset.spi_armed"]
reason = "SOFT_RESET bit 3 is a one-cycle pulse that lands within 12 core cycles of spi_cs_n rising, so it has ended long before the next falling edge of spi_cs_n clocks the arming flop (Interface, Where requests meet, and bench run spi)"

[[crossing]]
scheme = "other"
from = ["fl_io4"]
to = ["u_core.u_flash_bus.rx_data", "u_core.u_flash_bus.op_status"]
reason = "read data is captured one bus cycle after RE# falls and timed by its input delay, against clk_flash_re in func (Interface, Flash port) and the capture clock in capture, and only the scan-in bound on these pins makes them asynchronous to the check"

# Runs beside the design file's twelve, the most that the bench takes: the
# FAIL_COLUMNS run, the runs of ECO 2's and ECO 3's repairs, and an idle
# BADMAP_DATA read after a failed recording start
[[extra_bench]]
top = "lamphun_tb"
files = ["build/release/src/tb/lamphun_tb_pkg.sv", "build/release/src/tb/instrument.sv",
         "build/release/src/tb/nand_column.sv", "build/release/src/tb/spi_master.sv",
         "build/release/src/tb/playback_receiver.sv", "build/release/src/tb/lamphun_tb.sv"]
plusargs = ["+test=fail_columns", "+test=replay_header", "+test=header_vote", "+test=test_mode_entry",
            "+test=playback_reset", "+test=deframe_start", "+test=ingest_reset_first",
            "+test=header_two_lost", "+test=badmap_idle_read"]
timescale = "1ns/1ps"
