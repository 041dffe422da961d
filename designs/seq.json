{
  "top": "seq_top",
  "files": [
    "rtl/seq_top.v",
    "rtl/seq_reset_sync.v",
    "rtl/seq_clock_gate.v",
    "rtl/seq_cfg.v",
    "rtl/seq_status.v",
    "rtl/seq_fetch.v",
    "rtl/seq_bstore.v",
    "rtl/seq_sram_256x64.v",
    "rtl/seq_xbar.v",
    "rtl/seq_lineq.v",
    "rtl/seq_align.v",
    "rtl/seq_loop.v",
    "rtl/seq_expand.v",
    "rtl/seq_addr.v",
    "rtl/seq_sram_64x256.v",
    "rtl/seq_slot.v",
    "rtl/seq_sem.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "seq_tb",
    "files": [
      "tb/seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=sem",
      "+test=stalls +case=rand1 +seed=1",
      "+test=stalls +case=rand3 +seed=2",
      "+test=packets +seed=3",
      "+test=reset +seed=4",
      "+test=review +seed=5",
      "+test=random +case=rand2 +seed=6",
      "+test=random +case=rand4 +seed=7",
      "+test=random +case=live_streams +seed=8",
      "+test=random +case=workload +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/seq/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
