{
  "top": "poulton_rml",
  "files": [
    "rtl/common/rml_pkg.sv",
    "rtl/common/rml_tables_pkg.sv",
    "rtl/common/rml_sync.sv",
    "rtl/common/rml_reset_sync.sv",
    "rtl/common/rml_clock_gate.sv",
    "rtl/common/rml_sram_2p.sv",
    "rtl/vote/rml_bank.sv",
    "rtl/vote/rml_vote_link.sv",
    "rtl/vote/rml_raster.sv",
    "rtl/vote/rml_retire.sv",
    "rtl/vote/rml_vote.sv",
    "rtl/common/rml_clock_mux.sv",
    "rtl/common/rml_sram_1p.sv",
    "rtl/top/rml_edge_in.sv",
    "rtl/top/rml_normalize.sv",
    "rtl/top/rml_broadcast.sv",
    "rtl/top/rml_edge_store.sv",
    "rtl/top/rml_collect_lane.sv",
    "rtl/top/rml_collect.sv",
    "rtl/top/rml_histogram.sv",
    "rtl/top/rml_decode.sv",
    "rtl/top/rml_mark_out.sv",
    "rtl/top/rml_apb_bridge.sv",
    "rtl/top/rml_regs.sv",
    "rtl/top/poulton_rml.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "poulton_rml_tb",
    "files": [
      "tb/rml_tb_pkg.sv",
      "tb/poulton_rml_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate +case=rate_lines,rate_bars,rate_worst,rate_west",
      "+test=case +case=directions,backlog,late_votes +verilator+rand+reset+2",
      "+test=case +case=boundaries,guard_slots +backpressure +verilator+rand+reset+2 +verilator+seed+3",
      "+test=case +case=crowded,store_wrap +backpressure +verilator+rand+reset+2",
      "+test=case +case=frames +backpressure +hold_marks",
      "+test=case +case=ring64,seams,guard_reuse +backpressure +verilator+rand+reset+2",
      "+test=registers",
      "+test=reset_core +case=boundaries",
      "+test=reset_apb +case=plateau",
      "+test=reset_min +case=ring64 +verilator+rand+reset+2",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rml_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rml_vote"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/poulton_rml/setup.tcl",
    "sdc": [
      "constraints/poulton_rml_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edge_interval_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
