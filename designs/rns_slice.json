{
  "top": "rns_slice",
  "files": [
    "rtl/rns_pkg.sv",
    "rtl/rns_clock_gate.sv",
    "rtl/rns_bank.sv",
    "rtl/rns_req_in.sv",
    "rtl/rns_load_in.sv",
    "rtl/rns_combine.sv",
    "rtl/rns_bank_arb.sv",
    "rtl/rns_reply_buf.sv",
    "rtl/rns_reply_out.sv",
    "rtl/rns_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "macros": ["fakeram_256x128"],
  "bench": {
    "top": "rns_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/rns_sync.sv",
      "rtl/rns_reset_sync.sv",
      "rtl/rns_clamp.sv",
      "rtl/rns_req_route.sv",
      "rtl/rns_load_route.sv",
      "rtl/rns_reply_or.sv",
      "rtl/rns_reply_merge.sv",
      "rtl/rns_ring.sv",
      "rtl/rns_pwr_seq.sv",
      "rtl/rns_top.sv",
      "model/rns_model.sv",
      "tb/rns_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=collide",
      "+test=full",
      "+test=backpressure",
      "+test=load,load_exclusion",
      "+test=ring,reply_chip,serve_refusal",
      "+test=resets,reset_entry",
      "+test=power",
      "+test=order,chip_switch",
      "+test=random +seed=7",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rns_model.sv",
  "platform": "asap7",
  "flow": {"config": "flow/rns_slice/config.mk", "sdc": ["constraints/rns_slice.sdc"]},
  "goal": {"figure": "bench_reply_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
