{
  "top": "lamphun",
  "files": [
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/sram_sp_512x64.sv",
    "build/eco2/src/rtl/sram_tp_512x32.sv",
    "build/eco2/src/rtl/sram_sp_256x48.sv",
    "build/eco2/src/rtl/clock_reset.sv",
    "build/eco2/src/rtl/ingest_deframer.sv",
    "build/eco2/src/rtl/ingest_fifo.sv",
    "build/eco2/src/rtl/spi_port.sv",
    "build/eco2/src/rtl/register_file.sv",
    "build/eco2/src/rtl/stripe_encoder.sv",
    "build/eco2/src/rtl/parity_builder.sv",
    "build/eco2/src/rtl/buffer_arbiter.sv",
    "build/eco2/src/rtl/block_allocator.sv",
    "build/eco2/src/rtl/stripe_manager.sv",
    "build/eco2/src/rtl/secded_sector.sv",
    "build/eco2/src/rtl/column_sequencer.sv",
    "build/eco2/src/rtl/flash_bus.sv",
    "build/eco2/src/rtl/recon_lane.sv",
    "build/eco2/src/rtl/playback_navigator.sv",
    "build/eco2/src/rtl/playback_reconstructor.sv",
    "build/eco2/src/rtl/playback_port.sv",
    "build/eco2/src/rtl/lamphun_core.sv",
    "build/eco2/src/rtl/lamphun.sv"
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
      "build/eco2/src/tb/lamphun_tb_pkg.sv",
      "build/eco2/src/tb/instrument.sv",
      "build/eco2/src/tb/nand_column.sv",
      "build/eco2/src/tb/spi_master.sv",
      "build/eco2/src/tb/playback_receiver.sv",
      "build/eco2/src/tb/lamphun_tb.sv"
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
      "constraints/func.sdc",
      "eco/flash_port.sdc"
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
