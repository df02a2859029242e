{
  "top": "rse_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {"top": "rse_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rse_top.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
