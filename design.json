{
  "top": "xcq_engine",
  "files": [
    "rtl/xcq_sync.sv",
    "rtl/xcq_clock_gate.sv",
    "rtl/xcq_sram_256x64.sv",
    "rtl/xcq_sram_256x128.sv",
    "rtl/xcq_sram_256x256.sv",
    "rtl/xcq_regfile_128x64.sv",
    "rtl/xcq_regfile_64x64.sv",
    "rtl/xcq_reset.sv",
    "rtl/xcq_fma.sv",
    "rtl/xcq_fadd.sv",
    "rtl/xcq_exp2_table.sv",
    "rtl/xcq_invpow43_table.sv",
    "rtl/xcq_exp2.sv",
    "rtl/xcq_ingress.sv",
    "rtl/xcq_shell_table.sv",
    "rtl/xcq_radial.sv",
    "rtl/xcq_cartesian.sv",
    "rtl/xcq_lane.sv",
    "rtl/xcq_chain_file.sv",
    "rtl/xcq_slot_planner.sv",
    "rtl/xcq_item_walk.sv",
    "rtl/xcq_basis_window.sv",
    "rtl/xcq_density_stream.sv",
    "rtl/xcq_sequencer.sv",
    "rtl/xcq_kernel.sv",
    "rtl/xcq_scatter.sv",
    "rtl/xcq_egress.sv",
    "rtl/xcq_ahb_regs.sv",
    "rtl/xcq_cdc_bridge.sv",
    "rtl/xcq_engine.sv"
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
      "sync": true
    }
  ],
  "bench": {
    "top": "xcq_engine_tb",
    "files": [
      "tb/xcq_bench_host.sv",
      "tb/xcq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=boundary",
      "+test=threshold",
      "+test=reset_compute",
      "+test=reset_bus",
      "+test=ahb",
      "+test=reset_pulse",
      "+test=bands",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
