{
  "top": "lucca_cms",
  "files": [
    "build/eco/source/rtl/lucca_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/divider_flop.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/lane_clocking.sv",
    "build/eco/source/rtl/key_ingress.sv",
    "build/eco/source/rtl/flow_hash.sv",
    "build/eco/source/rtl/key_store.sv",
    "build/eco/source/rtl/lane_issue.sv",
    "build/eco/source/rtl/report_egress.sv",
    "build/eco/source/rtl/lucca_lane.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/sram_2048x39.sv",
    "build/eco/source/rtl/secded_encode.sv",
    "build/eco/source/rtl/secded_decode.sv",
    "build/eco/source/rtl/cms_clocking.sv",
    "build/eco/source/rtl/cms_rotation.sv",
    "build/eco/source/rtl/request_sample.sv",
    "build/eco/source/rtl/bloom_group.sv",
    "build/eco/source/rtl/sketch_port.sv",
    "build/eco/source/rtl/sketch_update.sv",
    "build/eco/source/rtl/epoch_ctrl.sv",
    "build/eco/source/rtl/axi_regs.sv",
    "build/eco/source/rtl/lane_answers.sv",
    "build/eco/source/rtl/lucca_cms.sv"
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
      "build/eco/source/tb/lucca_tb_pkg.sv",
      "build/eco/source/tb/qdr_row_model.sv",
      "build/eco/source/tb/lucca_cms_tb.sv"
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
      "model": "build/eco/source/tb/fakeram7_2048x39.sv"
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
