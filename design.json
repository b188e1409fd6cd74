{
  "top": "hme",
  "files": [
    "rtl/hme_cg.sv",
    "rtl/hme_sync.sv",
    "rtl/hme_rf_128x64.sv",
    "rtl/hme_rf_32x46.sv",
    "rtl/hme_win_in.sv",
    "rtl/hme_seq.sv",
    "rtl/hme_row_hash.sv",
    "rtl/hme_col_hash.sv",
    "rtl/hme_insert.sv",
    "rtl/hme_lookup.sv",
    "rtl/hme_extend.sv",
    "rtl/hme_regs.sv",
    "rtl/hme_cdc.sv",
    "rtl/hme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "hme_tb",
    "files": ["tb/hme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=idle",
      "+test=malformed",
      "+test=merge",
      "+test=flat_stall",
      "+test=timeout",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=frame"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hme_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": 1152},
  "lineage": {"kind": "own", "documents": []}
}
