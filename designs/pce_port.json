{
  "top": "pce_port",
  "files": [
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_crc32.sv",
    "rtl/pce_ingress.sv",
    "rtl/pce_filter_rule.sv",
    "rtl/pce_filter.sv",
    "rtl/pce_staging.sv",
    "rtl/pce_drain.sv",
    "rtl/pce_completion.sv",
    "rtl/pce_port_config.sv",
    "rtl/pce_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pce_tb",
    "files": [
      "rtl/pce_reset_sync.sv",
      "rtl/pce_fast_add.sv",
      "rtl/pce_time_base.sv",
      "rtl/pce_port_band.sv",
      "rtl/pce_burst_buffer.sv",
      "rtl/pce_merge_axi.sv",
      "rtl/pce_merge.sv",
      "rtl/pce_ring_side.sv",
      "rtl/pce_core_registers.sv",
      "rtl/pce_ring_node.sv",
      "rtl/pce_top.sv",
      "tb/pce_tb_pkg.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=runts",
      "+test=filter",
      "+test=long",
      "+test=sof_abort",
      "+test=errors",
      "+test=ring_full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=cases"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pce_port/config.mk",
    "sdc": [
      "flow/constraints/pce_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
