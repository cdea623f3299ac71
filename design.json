{
  "top": "ofmt",
  "files": [
    "rtl/cells/ofmt_clock_gate.v",
    "rtl/cells/ofmt_clock_mux.v",
    "rtl/cells/ofmt_clock_buf.v",
    "rtl/cells/ofmt_sync.v",
    "rtl/ofmt_clocks.v",
    "rtl/ofmt_resets.v",
    "rtl/ofmt_regs.v",
    "rtl/ofmt_skid.v",
    "rtl/ofmt_ctx_ram.v",
    "rtl/ofmt_dispatch.v",
    "rtl/ofmt_engine.v",
    "rtl/ofmt_assembly.v",
    "rtl/ofmt_recon.v",
    "rtl/ofmt_rowbuf_ram.v",
    "rtl/ofmt_rowbuf.v",
    "rtl/ofmt_readout.v",
    "rtl/ofmt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofmt_tb",
    "files": [
      "tb/ofmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=narrow_wide",
      "+test=malformed",
      "+test=registers",
      "+test=divider +capture",
      "+test=two_surfaces",
      "+test=planes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofmt_model.py",
  "macros": [
    "fakeram_256x128",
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
    "figure": "bench_output_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
