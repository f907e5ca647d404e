{
  "top": "lucca_cms",
  "files": [
    "rtl/lucca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/divider_flop.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_clocking.sv",
    "rtl/key_ingress.sv",
    "rtl/flow_hash.sv",
    "rtl/key_store.sv",
    "rtl/lane_issue.sv",
    "rtl/report_egress.sv",
    "rtl/lucca_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_2048x39.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/cms_clocking.sv",
    "rtl/cms_rotation.sv",
    "rtl/request_sample.sv",
    "rtl/bloom_group.sv",
    "rtl/sketch_port.sv",
    "rtl/sketch_update.sv",
    "rtl/epoch_ctrl.sv",
    "rtl/axi_regs.sv",
    "rtl/lane_answers.sv",
    "rtl/lucca_cms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lucca_cms_tb",
    "files": [
      "tb/lucca_tb_pkg.sv",
      "tb/qdr_row_model.sv",
      "tb/lucca_cms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bloom_collide",
      "+test=sketch_window",
      "+test=sweep",
      "+test=epoch_clear",
      "+test=clear_hold",
      "+test=startup",
      "+test=seeds",
      "+test=ingress",
      "+test=resets",
      "+test=sync_align",
      "+test=secded"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "model": "tb/fakeram7_2048x39.sv"
    },
    {
      "name": "lucca_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_throughput_mkeys",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
