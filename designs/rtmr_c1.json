{
  "top": "rtmr",
  "files": [
    "build/src_c1/rtl/rtmr_pkg.sv",
    "build/src_c1/rtl/gf_pkg.sv",
    "build/src_c1/rtl/clock_gate.sv",
    "build/src_c1/rtl/align_candidate.sv",
    "build/src_c1/rtl/char_align.sv",
    "build/src_c1/rtl/block_check.sv",
    "build/src_c1/rtl/ram_2p_32x46.sv",
    "build/src_c1/rtl/deskew_lane.sv",
    "build/src_c1/rtl/deskew_ctrl.sv",
    "build/src_c1/rtl/rxport.sv",
    "rtl/models/fakeregfile_32x46.v",
    "build/src_c1/rtl/sync_2ff.sv",
    "build/src_c1/rtl/reset_sync.sv",
    "build/src_c1/rtl/cdc_handshake.sv",
    "build/src_c1/rtl/ddc_line_sync.sv",
    "build/src_c1/rtl/scdc_snoop.sv",
    "build/src_c1/rtl/ddc_target.sv",
    "build/src_c1/rtl/config_regs.sv",
    "build/src_c1/rtl/port_select.sv",
    "build/src_c1/rtl/ram_2p_64x64.sv",
    "build/src_c1/rtl/elastic_lane.sv",
    "build/src_c1/rtl/elastic_ctrl.sv",
    "build/src_c1/rtl/parity_regen.sv",
    "build/src_c1/rtl/ltp_gen.sv",
    "build/src_c1/rtl/tx_out.sv",
    "build/src_c1/rtl/metal_id.sv",
    "build/src_c1/rtl/rtmr.sv",
    "rtl/models/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_hk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "build/src_c1/tb/rs_check_pkg.sv",
      "build/src_c1/tb/ddc_agent.sv",
      "build/src_c1/tb/rtmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=failed_blocks",
      "+test=reset_core",
      "+test=reset_hk",
      "+test=port_switch",
      "+test=bit_slip",
      "+test=deskew",
      "+test=irq",
      "+test=elastic_fast",
      "+test=elastic_slow",
      "+test=link_training"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtmr_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "rxport"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtmr/eco_c1.tcl",
    "sdc": [
      "constraints/rtmr_c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
