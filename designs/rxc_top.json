{
  "top": "rxc_top",
  "files": [
    "rtl/common/rxc_clock_gate.sv",
    "rtl/common/rxc_ram_128x64.sv",
    "rtl/common/rxc_ram_64x256.sv",
    "rtl/common/rxc_ram_64x64.sv",
    "rtl/common/rxc_reset_sync.sv",
    "rtl/common/rxc_sync.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.69444, "target_ns": 0.69444},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxc_top_tb",
    "files": ["tb/top/rxc_top_tb_pkg.sv", "tb/top/rxc_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_slice+lone_slice+fair_cyclic +seed=2",
      "+test=group+ready_rate+fair_anti +seed=3",
      "+test=bresp+idle_hold +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset+enable_init +seed=6",
      "+test=reset_cycles+test_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=csr +seed=9",
      "+test=pages+few_pages +seed=10",
      "+test=ready_toggle+ready_late+ready_split +seed=11",
      "+test=ready_stall+fair_share+fair_held +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["rxc_slice", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/rxc_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
