{
  "top": "ssb_top",
  "files": [
    "rtl/common/ssb_pkg.sv",
    "rtl/common/ssb_clock_gate.sv",
    "rtl/common/ssb_llr_stage.sv",
    "rtl/common/ssb_reset_sync.sv",
    "rtl/common/ssb_ring_node.sv",
    "rtl/common/ssb_sram_256x128.sv",
    "rtl/common/ssb_sram_256x64.sv",
    "rtl/common/ssb_sram_64x28.sv",
    "rtl/common/ssb_sync.sv",
    "rtl/part/ssb_rom_pkg.sv",
    "rtl/part/ssb_backend.sv",
    "rtl/part/ssb_bist_engine.sv",
    "rtl/part/ssb_copy_ctrl.sv",
    "rtl/part/ssb_dmrs.sv",
    "rtl/part/ssb_fft_engine.sv",
    "rtl/part/ssb_front.sv",
    "rtl/part/ssb_part.sv",
    "rtl/part/ssb_part_regs.sv",
    "rtl/part/ssb_peaks.sv",
    "rtl/part/ssb_pss_peak.sv",
    "rtl/part/ssb_results.sv",
    "rtl/part/ssb_ring_writer.sv",
    "rtl/part/ssb_search.sv",
    "rtl/part/ssb_sss.sv",
    "rtl/part/ssb_sss_lane.sv",
    "rtl/top/ssb_bist_ctrl.sv",
    "rtl/top/ssb_cand_reg.sv",
    "rtl/top/ssb_iq_overrun.sv",
    "rtl/top/ssb_merge_node.sv",
    "rtl/top/ssb_sequencer.sv",
    "rtl/top/ssb_tap.sv",
    "rtl/top/ssb_top.sv",
    "rtl/top/ssb_top_regs.sv",
    "rtl/top/ssb_version_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssb_top_tb",
    "files": [
      "tb/ssb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=top_workload",
      "+test=tap +case=top_empty +seed=2",
      "+test=llr +seed=3",
      "+test=sweep +seed=4",
      "+test=resets +case=top_lists +seed=5",
      "+test=capture +case=top_request +seed=6",
      "+test=restart +seed=7",
      "+test=bist_launch +seed=8",
      "+test=peak_reads +seed=9",
      "+test=overrun_gap +case=top_workload +seed=10",
      "+test=overrun_reset +seed=11",
      "+test=overrun_clear +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "ssb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssb_top/setup.tcl",
    "sdc": [
      "constraints/ssb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Physical channels and modulation",
      "IEEE 1149.1, Standard Test Access Port and Boundary-Scan Architecture"
    ]
  }
}
