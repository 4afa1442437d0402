{
  "top": "rml_vote",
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
    "rtl/vote/rml_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rml_vote_tb",
    "files": [
      "tb/rml_tb_pkg.sv",
      "tb/rml_vote_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +part=0",
      "+test=case +case=directions,map_marks +part=3 +gaps",
      "+test=case +case=boundaries,seams +part=0 +credit_delay=30",
      "+test=case +case=boundaries,seams +part=1",
      "+test=case +case=boundaries,seams +part=2 +credit_hold",
      "+test=case +case=boundaries,seams +part=3 +gaps",
      "+test=case +case=plateau +part=0 +credit_delay=60 +gaps",
      "+test=case +case=frames +part=2 +credit_delay=20",
      "+test=case +case=ring64,backlog,late_votes,map_marks,line_counts +part=1 +credit_delay=100",
      "+test=case +case=crowded +part=0 +credit_delay=100",
      "+test=case +case=crowded +part=3 +credit_hold +gaps",
      "+test=reset_core +case=frames +part=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rml_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rml_vote/setup.tcl",
    "sdc": [
      "constraints/rml_vote_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vote_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
