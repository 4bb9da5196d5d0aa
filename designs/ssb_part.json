{
  "top": "ssb_part",
  "files": [
    "rtl/common/ssb_pkg.sv",
    "rtl/part/ssb_rom_pkg.sv",
    "rtl/common/ssb_clock_gate.sv",
    "rtl/common/ssb_sync.sv",
    "rtl/common/ssb_sram_256x64.sv",
    "rtl/common/ssb_sram_256x128.sv",
    "rtl/common/ssb_sram_64x28.sv",
    "rtl/common/ssb_ring_node.sv",
    "rtl/common/ssb_llr_stage.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ssb_part_tb",
    "files": ["tb/ssb_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssb_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/ssb_part/setup.tcl", "sdc": ["constraints/ssb_part_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211, Physical channels and modulation", "IEEE 1149.1, Standard Test Access Port and Boundary-Scan Architecture"]}
}
