{
  "top": "rse_capture",
  "files": [
    "rtl/common/rse_pkg.sv",
    "rtl/common/rse_mbist_collar.sv",
    "rtl/common/rse_mbist_ctrl.sv",
    "rtl/common/rse_sram_256x64.sv",
    "rtl/capture/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "rse_tb",
            "files": ["rtl/common/rse_sram_64x256.sv", "rtl/common/rse_sram_64x28.sv",
                      "rtl/common/rse_sync_bit.sv", "rtl/lane/*.sv", "rtl/top/*.sv", "tb/rse_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
            "instance": "dut.u_capture",
            "plusargs": ["+test=workload", "+test=mbist", "+test=mbist_fault", "+test=resets +seed=11",
                         "+test=banks", "+test=overflow", "+test=backpressure +seed=12",
                         "+test=march +seed=13", "+test=weights +seed=14",
                         "+test=random +case=random1 +seed=15", "+test=random +case=random2 +seed=16",
                         "+test=registers"]},
  "spec": "doc/partitions.rst",
  "model": "model/rse_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rse_capture/rse_capture.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
