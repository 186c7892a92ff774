{
  "top": "mctf_engine",
  "files": [
    "rtl/lib/*.sv",
    "rtl/engine/*.sv"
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
    "top": "mctf_engine_tb",
    "files": [
      "tb/common/mctf_tb_pkg.sv",
      "tb/engine/mctf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=pan",
      "+test=edges",
      "+test=noref",
      "+test=two_frames",
      "+test=landing",
      "+test=backpressure",
      "+test=reset",
      "+test=bist",
      "+test=still"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/mctf_engine_func.sdc",
      "constraints/mctf_engine_shift.sdc"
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
