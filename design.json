{
  "top": "lamphun",
  "files": [
    "build/release/src/rtl/sync_cell.sv",
    "build/release/src/rtl/reset_sync.sv",
    "build/release/src/rtl/clock_gate.sv",
    "build/release/src/rtl/clock_mux.sv",
    "build/release/src/rtl/sram_sp_512x64.sv",
    "build/release/src/rtl/sram_tp_512x32.sv",
    "build/release/src/rtl/sram_sp_256x48.sv",
    "build/release/src/rtl/clock_reset.sv",
    "build/release/src/rtl/ingest_deframer.sv",
    "build/release/src/rtl/ingest_fifo.sv",
    "build/release/src/rtl/spi_port.sv",
    "build/release/src/rtl/register_file.sv",
    "build/release/src/rtl/stripe_encoder.sv",
    "build/release/src/rtl/parity_builder.sv",
    "build/release/src/rtl/buffer_arbiter.sv",
    "build/release/src/rtl/block_allocator.sv",
    "build/release/src/rtl/stripe_manager.sv",
    "build/release/src/rtl/secded_sector.sv",
    "build/release/src/rtl/column_sequencer.sv",
    "build/release/src/rtl/flash_bus.sv",
    "build/release/src/rtl/recon_lane.sv",
    "build/release/src/rtl/playback_navigator.sv",
    "build/release/src/rtl/playback_reconstructor.sv",
    "build/release/src/rtl/playback_port.sv",
    "build/release/src/rtl/lamphun_core.sv",
    "build/release/src/rtl/lamphun.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lamphun_tb",
    "files": [
      "build/release/src/tb/lamphun_tb_pkg.sv",
      "build/release/src/tb/instrument.sv",
      "build/release/src/tb/nand_column.sv",
      "build/release/src/tb/spi_master.sv",
      "build/release/src/tb/playback_receiver.sv",
      "build/release/src/tb/lamphun_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fail_data",
      "+test=fail_parity",
      "+test=playback",
      "+test=secded",
      "+test=badblock",
      "+test=erase",
      "+test=resets",
      "+test=spi",
      "+test=stop_closing",
      "+test=closing_any_move",
      "+test=overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/recording.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
