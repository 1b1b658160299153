{
  "top": "bachata_knn",
  "files": [
    "rtl/knn_clock_gate.sv",
    "rtl/knn_sync_cell.sv",
    "rtl/knn_sync.sv",
    "rtl/knn_reset_sync.sv",
    "rtl/knn_cdc_handshake.sv",
    "rtl/knn_point_ram.sv",
    "rtl/knn_node_ram.sv",
    "rtl/knn_arbiter.sv",
    "rtl/knn_point_xbar.sv",
    "rtl/knn_node_xbar.sv",
    "rtl/knn_descent.sv",
    "rtl/knn_scan.sv",
    "rtl/knn_distance.sv",
    "rtl/knn_top4.sv",
    "rtl/knn_lane.sv",
    "rtl/knn_dispatch.sv",
    "rtl/knn_loader.sv",
    "rtl/knn_results.sv",
    "rtl/knn_counters.sv",
    "rtl/knn_regs.sv",
    "rtl/bachata_knn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "hclk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "bachata_knn_tb",
    "files": ["tb/bachata_knn_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=twolane",
      "+test=elision",
      "+test=empty",
      "+test=config",
      "+test=backpressure",
      "+test=loaderr",
      "+test=fourthbest",
      "+test=resets",
      "+test=resetsweep",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/knn_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_evals_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
