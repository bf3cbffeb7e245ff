{
  "top": "ilr",
  "files": [
    "rtl/ilr_pkg.sv",
    "rtl/ilr_sync.sv",
    "rtl/ilr_icg.sv",
    "rtl/ilr_rst.sv",
    "rtl/ilr_ahb.sv",
    "rtl/ilr_cdc.sv",
    "rtl/ilr_packer.sv",
    "rtl/ilr_bank.sv",
    "rtl/ilr_linebuf.sv",
    "rtl/ilr_posgen.sv",
    "rtl/ilr_aligner.sv",
    "rtl/ilr_lane.sv",
    "rtl/ilr_req.sv",
    "rtl/ilr_rowtrack.sv",
    "rtl/ilr_sched.sv",
    "rtl/ilr_out.sv",
    "rtl/ilr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.84175, "target_ns": 0.84175},
    {"port": "hclk", "period_ns": 3.367, "target_ns": 3.367}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ilr_tb",
    "files": ["tb/ilr_tb_pkg.sv", "tb/ilr_tb_hold_check.sv", "tb/ilr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=luma_2x,luma_1p5x,straddle",
      "+test=cases +cases=chroma_2x,chroma_1p5x,tall_chroma,band_edge",
      "+test=stalls +seed=1",
      "+test=pictures +cases=two_pictures,one_core",
      "+test=errors",
      "+test=ahb",
      "+test=resets",
      "+test=bands +cases=band_1p5x",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=zeros +seed=1 +cases=zero_luma_2x,zero_chroma_1p5x,zero_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilr_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 21},
  "lineage": {"kind": "own", "documents": []}
}
