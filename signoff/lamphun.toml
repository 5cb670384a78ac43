# Lamphun-SSRC, the whole chip as one level
include = ["signoff/lamphun.limits.toml", "signoff/coverage.toml"]
design = "design.json"

# The routed chip has 60,000 instances and ten macros in a 2.9 mm die, and
# the DRC deck alone took up to 69 minutes on the placed database.
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/lamphun/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lamphun/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lamphun/base/6_final.gds"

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
