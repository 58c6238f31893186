{
  "top": "wcd",
  "files": [
    "build/eco/src/rtl/wcd_sram_256x32.v",
    "build/eco/src/rtl/wcd_sram_512x32.v",
    "build/eco/src/rtl/wcd_clock_gate.v",
    "build/eco/src/rtl/wcd_sync.v",
    "build/eco/src/rtl/wcd_reset_sync.v",
    "build/eco/src/rtl/wcd_apb_regs.v",
    "build/eco/src/rtl/wcd_cdc.v",
    "build/eco/src/rtl/wcd_range_gate.v",
    "build/eco/src/rtl/wcd_sidelobe.v",
    "build/eco/src/rtl/wcd_cfar_lane.v",
    "build/eco/src/rtl/wcd_cfar.v",
    "build/eco/src/rtl/wcd_run_builder.v",
    "build/eco/src/rtl/wcd_run_queue.v",
    "build/eco/src/rtl/wcd_labeler.v",
    "build/eco/src/rtl/wcd_region_slice.v",
    "build/eco/src/rtl/wcd_region.v",
    "build/eco/src/rtl/wcd_ping_close.v",
    "build/eco/src/rtl/wcd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcd_tb",
    "files": [
      "build/eco/src/tb/wcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=comb",
      "+test=shapes",
      "+test=largest",
      "+test=dense",
      "+test=header",
      "+test=framing",
      "+test=queue",
      "+test=apb",
      "+test=resets +verilator+rand+reset+2",
      "+test=cdc",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/wcd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wcd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
