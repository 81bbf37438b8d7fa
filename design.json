{
  "top": "zrop_top",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_sync.sv",
    "rtl/zrop_sync_reset.sv",
    "rtl/zrop_sram_256x128.sv",
    "rtl/zrop_slice_bank.sv",
    "rtl/zrop_slice_bin.sv",
    "rtl/zrop_slice_compare.sv",
    "rtl/zrop_slice_depth.sv",
    "rtl/zrop_slice_fifo.sv",
    "rtl/zrop_slice_issue.sv",
    "rtl/zrop_slice_mask.sv",
    "rtl/zrop_slice_origin.sv",
    "rtl/zrop_slice_sample.sv",
    "rtl/zrop_slice_writeback.sv",
    "rtl/zrop_slice.sv",
    "rtl/zrop_regfile_64x64.sv",
    "rtl/zrop_top_ahb.sv",
    "rtl/zrop_top_command.sv",
    "rtl/zrop_top_crossing.sv",
    "rtl/zrop_top_distributor.sv",
    "rtl/zrop_top_input.sv",
    "rtl/zrop_top_load_router.sv",
    "rtl/zrop_top_mask_return.sv",
    "rtl/zrop_top_plane_buffer.sv",
    "rtl/zrop_top_registers.sv",
    "rtl/zrop_top_reset.sv",
    "rtl/zrop_top_setup.sv",
    "rtl/zrop_top_station.sv",
    "rtl/zrop_top_station_line.sv",
    "rtl/zrop_top_store_sequencer.sv",
    "rtl/zrop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "tb/zrop_model.sv",
      "tb/zrop_stimulus.sv",
      "tb/zrop_bench_if.sv",
      "tb/zrop_tests.sv",
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=review_rate",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=bin",
      "+test=config",
      "+test=overflow,plane",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ahb,fabric_reset,config,core_reset +period_ns=3.0 +hclk_period_ns=2.5",
      "+test=ahb,fabric_reset,config,core_reset +period_ns=1.0 +hclk_period_ns=0.8 +hclk_phase_ns=0.35"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/zrop_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "zrop_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zrop_top_func.sdc",
      "constraints/zrop_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle_alternating",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
