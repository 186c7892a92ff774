{
  "top": "mctf_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctf_top_tb",
    "files": [
      "tb/common/mctf_tb_pkg.sv",
      "tb/common/mctf_axi_slave.sv",
      "tb/top/mctf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 23,
    "plusargs": [
      "+test=workload",
      "+test=pan",
      "+test=edges",
      "+test=noref",
      "+test=two_frames",
      "+test=rst_clk",
      "+test=rst_apb",
      "+test=rst_jtag,update_dr",
      "+test=dr8,ack_reset",
      "+test=snapshot",
      "+test=axi_errors",
      "+test=bist,bist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctf_model.py",
  "macros": [
    "mctf_engine",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mctf_top_func.sdc",
      "constraints/mctf_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
