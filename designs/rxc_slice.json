{
  "top": "rxc_slice",
  "files": [
    "rtl/common/rxc_clock_gate.sv",
    "rtl/common/rxc_ram_128x64.sv",
    "rtl/common/rxc_ram_64x256.sv",
    "rtl/common/rxc_ram_64x64.sv",
    "rtl/common/rxc_reset_sync.sv",
    "rtl/common/rxc_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.69444, "target_ns": 0.69444}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rxc_slice_tb",
    "files": ["tb/slice/rxc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short +seed=1",
      "+test=slots +seed=1",
      "+test=idle+sweep_wait+sweep_credit+idle_age +seed=1",
      "+test=hdr_alt +seed=1",
      "+test=starve+few_pages +seed=1",
      "+test=responses +seed=1",
      "+test=errors +seed=1",
      "+test=reset +seed=1",
      "+test=init+enable_init +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/rxc_slice_func.sdc"]},
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
