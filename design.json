{
  "top": "tieq",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tieq_tb",
    "files": ["tb/tieq_port_checks.sv", "tb/tieq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=default",
                 "+test=cases",
                 "+test=memories",
                 "+test=ideal",
                 "+test=planted",
                 "+test=fullscale",
                 "+test=dsp_reset",
                 "+test=reg_reset",
                 "+test=frame",
                 "+test=load",
                 "+test=collide"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tieq_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tieq.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
