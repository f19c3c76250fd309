{
  "top": "rtmr",
  "files": [
    "build/src_d/rtl/rtmr_pkg.sv",
    "build/src_d/rtl/gf_pkg.sv",
    "build/src_d/rtl/clock_gate.sv",
    "build/src_d/rtl/align_candidate.sv",
    "build/src_d/rtl/char_align.sv",
    "build/src_d/rtl/block_check.sv",
    "build/src_d/rtl/ram_2p_32x46.sv",
    "build/src_d/rtl/deskew_lane.sv",
    "build/src_d/rtl/deskew_ctrl.sv",
    "build/src_d/rtl/rxport.sv",
    "rtl/models/fakeregfile_32x46.v",
    "build/src_d/rtl/sync_2ff.sv",
    "build/src_d/rtl/reset_sync.sv",
    "build/src_d/rtl/cdc_handshake.sv",
    "build/src_d/rtl/ddc_line_sync.sv",
    "build/src_d/rtl/scdc_snoop.sv",
    "build/src_d/rtl/ddc_target.sv",
    "build/src_d/rtl/config_regs.sv",
    "build/src_d/rtl/port_select.sv",
    "build/src_d/rtl/ram_2p_64x64.sv",
    "build/src_d/rtl/elastic_lane.sv",
    "build/src_d/rtl/elastic_ctrl.sv",
    "build/src_d/rtl/parity_regen.sv",
    "build/src_d/rtl/ltp_gen.sv",
    "build/src_d/rtl/tx_out.sv",
    "build/src_d/rtl/metal_id.sv",
    "build/src_d/rtl/rtmr.sv",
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
      "build/src_d/tb/rs_check_pkg.sv",
      "build/src_d/tb/ddc_agent.sv",
      "build/src_d/tb/rtmr_tb.sv"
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
    "config": "flow/rtmr_d/setup.tcl",
    "sdc": [
      "constraints/rtmr_d_func.sdc"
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
