# Coverage exclusions: code that no input at the pins can reach in the
# functional testbench

# Lookup port
[[coverage.exclude]]
module = "block_allocator"
text = ["end else if (lookup_pending) begin", "JOB_LOOKUP: begin"]
reason = "lamphun_core ties lookup_valid low because playback follows the next-block fields and never looks a block up, so no lookup job starts"

# Test mode
[[coverage.exclude]]
module = "clock_reset"
text = ["assign rst_spi_n = test_mode ? rst_n : (spi_armed & ~spi_cs_n);"]
reason = "the test_mode arm acts only in shift and capture; the functional testbench holds test_mode low, and the scan chains that observe test mode are inserted at placement"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n_out = bypass ? rst_n_in : released;"]
reason = "bypass is test_mode, which the functional testbench holds low; the reset bypass serves scan, whose chains are inserted at placement"

[[coverage.exclude]]
module = "lamphun_core"
text = ["assign fl_io_oe = test_mode ?", "assign fl_io_out[7:0] = test_mode ? scan_out"]
reason = "the scan-out drivers on fl_io0 act only in test mode, which the functional testbench never enters; the chains behind them are inserted at placement"

# Unused state codes
[[coverage.exclude]]
module = "column_sequencer"
text = ["default: begin"]
reason = "step has seven named codes in three bits and state all four of its codes, so no input leads to either default"

[[coverage.exclude]]
module = "flash_bus"
text = ["default: begin"]
reason = "state has ten named codes in four bits, and no input leads to the other six"

[[coverage.exclude]]
module = "playback_navigator"
text = ["default: begin"]
reason = "state has ten named codes in four bits, and no input leads to the other six"

[[coverage.exclude]]
module = "stripe_manager"
text = ["default: begin"]
reason = "mode has six named codes in three bits, and no input leads to the other two"

# Operations no requester issues
[[coverage.exclude]]
module = "flash_bus"
text = ["if (op_kind <= KIND_RESET) begin"]
reason = "the stripe manager issues kinds 0, 2, 3 and 4 and the navigator kind 1, all constants, so no operation kind above 4 reaches the engine"

[[coverage.exclude]]
module = "column_sequencer"
text = ["end else if (op_selected && op_kind == KIND_READ && op_length == 12'd0) begin"]
reason = "reads come only from the playback navigator, whose lengths are the constants 2,112 and 64, so no read of length 0 is issued"

# Lane count
[[coverage.exclude]]
module = "playback_reconstructor"
text = ["if (position > 3) begin"]
reason = "with RECON_LANES at 2 a lane's byte position is at most 3; the clamp serves a lane count that does not divide four"
