# Lamphun-SSRC sign-off limits, from the specification.
# The top level is the whole chip, pad ring included.

kind = "block"
kit = "ihp-sg13g2"

# Planned size was about 33,000 cells, and is about 45,000 logic cells after the
# first synthesis with the fewest reconstructor lanes; this ceiling stays.
cells = 66000

[limits]
# 2% at 1.25 times the power of sustained recording, stated at the measured power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.474

[[timing.clock]]
name = ["clk_flash*"]
modes = ["func"]
period_ns = 25.422

[[timing.clock]]
name = ["clk_playback*"]
modes = ["func"]
period_ns = 16.948

[[timing.clock]]
name = ["clk_ingest"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_spi"]
modes = ["func"]
period_ns = 100.0

# Clocks, test modes
[[timing.clock]]
name = ["clk_test"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_shift*", "clk_capture"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["pb_data*", "pb_valid"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["fl_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Throughput and the program-failure response
[[goal]]
figure = "bench_record_mbps"
min = 40.0

[[goal]]
figure = "bench_fail_response_cycles"
max = 8

# Outline at RTL freeze: a 2,900 um square die, from the core that 53%
# utilization of the core less the keep-out gives
[[goal]]
figure = "die_area_um2"
min = 8410000.0
max = 8410000.0
