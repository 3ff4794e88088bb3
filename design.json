{
  "top": "starling_chip",
  "files": [
    "rtl/starling_pkg.sv",
    "rtl/link_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/completion_unit.sv",
    "rtl/dispatcher.sv",
    "rtl/fis_rx.sv",
    "rtl/fis_tx.sv",
    "rtl/host_tx_arbiter.sv",
    "rtl/link_port.sv",
    "rtl/link_rx_lane.sv",
    "rtl/link_tx_lane.sv",
    "rtl/lock_table.sv",
    "rtl/mbist.sv",
    "rtl/reset_sync.sv",
    "rtl/row_plan.sv",
    "rtl/slot_allocator.sv",
    "rtl/slot_stage.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_bist.sv",
    "rtl/starling_chip.sv",
    "rtl/starling_core.sv",
    "rtl/stripe_buffer.sv",
    "rtl/stripe_mapper.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_fifo.sv",
    "rtl/xor_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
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
    "top": "starling_tb",
    "files": [
      "tb/starling_tb_pkg.sv",
      "tb/drive_model.sv",
      "tb/firmware.sv",
      "tb/host_model.sv",
      "tb/lane_companion.sv",
      "tb/link_meter.sv",
      "tb/scoreboard.sv",
      "tb/spi_master.sv",
      "tb/starling_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=degraded +seed=1",
      "+test=order +seed=1",
      "+test=slots +seed=1",
      "+test=errors +seed=1",
      "+test=timeouts +seed=1",
      "+test=resets +seed=1",
      "+test=release +seed=1",
      "+test=minreset +seed=1",
      "+test=mbist +seed=1",
      "+test=stream +seed=1",
      "+test=workload +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/raid_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}