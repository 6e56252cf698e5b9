{
  "top": "pta",
  "files": [
    "rtl/pta_pkg.sv",
    "rtl/pta.sv",
    "rtl/pta_bist.sv",
    "rtl/pta_clock_gate.sv",
    "rtl/pta_config.sv",
    "rtl/pta_crc32c.sv",
    "rtl/pta_ctxarb.sv",
    "rtl/pta_dispatch.sv",
    "rtl/pta_dispatch_decode.sv",
    "rtl/pta_dispatch_free.sv",
    "rtl/pta_dispatch_map.sv",
    "rtl/pta_dispatch_queue.sv",
    "rtl/pta_dispatch_reserve.sv",
    "rtl/pta_dispatch_sched.sv",
    "rtl/pta_dispatch_select.sv",
    "rtl/pta_dispatch_table.sv",
    "rtl/pta_framer.sv",
    "rtl/pta_framer_in.sv",
    "rtl/pta_framer_out.sv",
    "rtl/pta_framer_walk.sv",
    "rtl/pta_ingress.sv",
    "rtl/pta_mux4.sv",
    "rtl/pta_place.sv",
    "rtl/pta_place_fifo.sv",
    "rtl/pta_place_port.sv",
    "rtl/pta_reset_sync.sv",
    "rtl/pta_segbuf.sv",
    "rtl/pta_sram_1p256x64.sv",
    "rtl/pta_sram_1p512x64.sv",
    "rtl/pta_sram_2p512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pta_tb",
    "files": [
      "tb/pta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=headers",
      "+test=turnaround",
      "+test=split",
      "+test=order",
      "+test=overflow",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pta_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pta_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
