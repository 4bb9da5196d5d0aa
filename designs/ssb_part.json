{
  "top": "ssb_part",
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
    "rtl/part/ssb_sss_lane.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ssb_part_tb",
    "files": [
      "tb/ssb_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=second_during_capture +part_id=6",
      "+test=registers +part_id=5",
      "+test=llr +part_id=2",
      "+test=resets +part_id=6",
      "+test=reset_search +case=cfo_p1 +part_id=1",
      "+test=bist +cases=cfo_m1 +part_id=4",
      "+test=cases +cases=empty,cfo_0 +part_id=0",
      "+test=cases +cases=cfo_m2,cfo_p2 +part_id=7",
      "+test=cases +cases=lag_first,lag_last +part_id=3",
      "+test=cases +cases=many_peaks +part_id=2 +silence=5,3,9,6,7 +ring_resets",
      "+test=cases +cases=request,request_missed +part_id=5",
      "+test=cases +cases=window_end +part_id=1 +stopped_input"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssb_part/setup.tcl",
    "sdc": [
      "constraints/ssb_part_func.sdc"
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
