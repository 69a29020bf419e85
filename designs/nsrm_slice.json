{
  "top": "nsrm_slice",
  "files": ["rtl/common/nsrm_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nsrm_tb",
    "files": ["rtl/top/*.sv", "tb/nsrm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload", "tests/cases/smoke", "tests/cases/boundaries", "tests/cases/ecc", "tests/cases/queues", "tests/cases/interrupts", "tests/cases/map_row", "tests/cases/mask_window", "tests/cases/ordering", "tests/cases/reset_core", "tests/cases/reset_reg", "tests/cases/reset_both"],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+case=workload", "+case=smoke", "+case=boundaries", "+case=ecc", "+case=queues", "+case=interrupts", "+case=map_row", "+case=mask_window", "+case=ordering", "+case=reset_core", "+case=reset_reg", "+case=reset_both"]
  },
  "spec": "doc/interface.rst",
  "model": "model/nsrm_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/nsrm_slice.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
