{
  "top": "stc_lane",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_assertion_enable.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_sram_256x64.sv",
    "rtl/stc_sram_256x32.sv",
    "rtl/stc_rf_64x64.sv",
    "rtl/stc_lane_in.sv",
    "rtl/stc_encoder.sv",
    "rtl/stc_loader.sv",
    "rtl/stc_operand.sv",
    "rtl/stc_match.sv",
    "rtl/stc_dpg.sv",
    "rtl/stc_merge.sv",
    "rtl/stc_accum.sv",
    "rtl/stc_drain.sv",
    "rtl/stc_lane_ctrl.sv",
    "rtl/stc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stc_tb",
    "files": [
      "rtl/stc_op_in.sv",
      "rtl/stc_decoder.sv",
      "rtl/stc_spine.sv",
      "rtl/stc_reset.sv",
      "rtl/stc_result.sv",
      "rtl/stc_cluster.sv",
      "tb/stc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=reset",
      "+test=stall",
      "+test=short",
      "+test=zeros",
      "+test=config,cfgtile,cfgchunk,cfgpair",
      "+test=malformed",
      "+test=extreme",
      "+test=gate",
      "+test=midreset",
      "+test=fill,cfgrace"
    ],
    "instance": "dut.u_lane_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/stc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stc_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
