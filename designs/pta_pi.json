{
  "top": "pta",
  "files": [
    "build/pi/rtl/pta_pkg.sv",
    "build/pi/rtl/pta.sv",
    "build/pi/rtl/pta_bist.sv",
    "build/pi/rtl/pta_clock_gate.sv",
    "build/pi/rtl/pta_config.sv",
    "build/pi/rtl/pta_crc16.sv",
    "build/pi/rtl/pta_crc32c.sv",
    "build/pi/rtl/pta_ctxarb.sv",
    "build/pi/rtl/pta_dispatch.sv",
    "build/pi/rtl/pta_dispatch_decode.sv",
    "build/pi/rtl/pta_dispatch_free.sv",
    "build/pi/rtl/pta_dispatch_map.sv",
    "build/pi/rtl/pta_dispatch_queue.sv",
    "build/pi/rtl/pta_dispatch_reserve.sv",
    "build/pi/rtl/pta_dispatch_sched.sv",
    "build/pi/rtl/pta_dispatch_select.sv",
    "build/pi/rtl/pta_dispatch_table.sv",
    "build/pi/rtl/pta_framer.sv",
    "build/pi/rtl/pta_framer_in.sv",
    "build/pi/rtl/pta_framer_out.sv",
    "build/pi/rtl/pta_framer_walk.sv",
    "build/pi/rtl/pta_ingress.sv",
    "build/pi/rtl/pta_mux4.sv",
    "build/pi/rtl/pta_place.sv",
    "build/pi/rtl/pta_place_pi.sv",
    "build/pi/rtl/pta_place_fifo.sv",
    "build/pi/rtl/pta_place_port.sv",
    "build/pi/rtl/pta_reset_sync.sv",
    "build/pi/rtl/pta_segbuf.sv",
    "build/pi/rtl/pta_sram_1p256x64.sv",
    "build/pi/rtl/pta_sram_1p512x64.sv",
    "build/pi/rtl/pta_sram_2p512x32.sv"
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
      "build/pi/tb/pta_tb.sv"
    ],
    "inc": [
      "build/pi/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pi_workload",
      "+test=single",
      "+test=headers",
      "+test=turnaround",
      "+test=split +then=order",
      "+test=overflow",
      "+test=pi_config",
      "+test=errors +then=backpressure",
      "+test=reset +then=pi_reset,pi_cut",
      "+test=bist",
      "+test=pi_good +then=pi_errors,pi_enables",
      "+test=pi_edges +then=pi_interleave,pi_live"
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
