{
  "top": "vpu",
  "files": ["rtl/vpu_pkg.sv", "rtl/[!v]*.sv", "rtl/vpu_[!p]*.sv", "rtl/vpu.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "vpu_tb",
    "files": ["tb/models/asap7_cells.v", "tb/models/fakeram7_64x256.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_64x64.v", "tb/vpu_tb.sv"],
    "inc": [],
    "defines": ["VPU_REVISION=3"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=regs +revision=3",
      "+test=ops",
      "+test=exchange",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=contention",
      "+test=workload",
      "+test=hazards",
      "+test=events",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "transform_multiplier_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Collaborative Multithreading: An Open Scalable Processor Architecture for Embedded Multimedia Applications",
      "SYMPHONY, an architecture framework for media applications"
    ]
  }
}
