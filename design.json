{
  "top": "subotica_icp",
  "files": [
    "rtl/icp_assoc.sv",
    "rtl/icp_assoc_square.sv",
    "rtl/icp_band.sv",
    "rtl/icp_cfg_port.sv",
    "rtl/icp_clock_gate.sv",
    "rtl/icp_collect.sv",
    "rtl/icp_engine.sv",
    "rtl/icp_multiplier.sv",
    "rtl/icp_neq.sv",
    "rtl/icp_proj.sv",
    "rtl/icp_proj_cordic_unit.sv",
    "rtl/icp_pt_in.sv",
    "rtl/icp_regs.sv",
    "rtl/icp_sram_256x32.sv",
    "rtl/icp_sram_256x64.sv",
    "rtl/icp_sync.sv",
    "rtl/icp_window.sv",
    "rtl/subotica_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "subotica_icp_tb",
    "files": [
      "tb/icp_tb_port_checks.sv",
      "tb/subotica_icp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=normals,abandon,abandon_ended,abandon_flush",
      "+test=self_match",
      "+test=yaw_wrap",
      "+test=two_passes",
      "+test=saturation,live_sums",
      "+test=gaps +seed=1",
      "+test=gaps,abandon,abandon_ended,abandon_flush +seed=2",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_corr_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
