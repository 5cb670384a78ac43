{
  "top": "lamphun",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/clock_reset.sv",
    "rtl/ingest_deframer.sv",
    "rtl/ingest_fifo.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/stripe_encoder.sv",
    "rtl/parity_builder.sv",
    "rtl/buffer_arbiter.sv",
    "rtl/block_allocator.sv",
    "rtl/stripe_manager.sv",
    "rtl/secded_sector.sv",
    "rtl/column_sequencer.sv",
    "rtl/flash_bus.sv",
    "rtl/recon_lane.sv",
    "rtl/playback_navigator.sv",
    "rtl/playback_reconstructor.sv",
    "rtl/playback_port.sv",
    "rtl/lamphun_core.sv",
    "rtl/lamphun.sv"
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
      "tb/lamphun_tb_pkg.sv",
      "tb/instrument.sv",
      "tb/nand_column.sv",
      "tb/spi_master.sv",
      "tb/playback_receiver.sv",
      "tb/lamphun_tb.sv"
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