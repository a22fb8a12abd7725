{
  "top": "qar_slice",
  "files": [
    "build/eco/rtl/qar_clock_gate.sv",
    "build/eco/rtl/qar_rf_128x64.sv",
    "build/eco/rtl/qar_slice_update.sv",
    "build/eco/rtl/qar_slice_notional.sv",
    "build/eco/rtl/qar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qar_tb",
    "files": [
      "build/eco/rtl/qar_sync.sv",
      "build/eco/rtl/qar_reset_sync.sv",
      "build/eco/rtl/qar_seq_check.sv",
      "build/eco/rtl/qar_leg_queue.sv",
      "build/eco/rtl/qar_dispatch.sv",
      "build/eco/rtl/qar_merge.sv",
      "build/eco/rtl/qar_top_exc_select.sv",
      "build/eco/rtl/qar_exc_queue.sv",
      "build/eco/rtl/qar_csr_counter.sv",
      "build/eco/rtl/qar_csr.sv",
      "build/eco/rtl/qar_top.sv",
      "build/eco/tb/qar_ref_pkg.sv",
      "build/eco/tb/qar_tb_flow_pkg.sv",
      "build/eco/tb/qar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=acks",
      "+test=replaced",
      "+test=gaps",
      "+test=wrap",
      "+test=excfull",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=regmap",
      "+test=merge",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/qar_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/qar_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
