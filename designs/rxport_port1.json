{
  "top": "rxport",
  "files": [
    "rtl/rtmr_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/align_candidate.sv",
    "rtl/char_align.sv",
    "rtl/block_check.sv",
    "rtl/ram_2p_32x46.sv",
    "rtl/deskew_lane.sv",
    "rtl/deskew_ctrl.sv",
    "rtl/rxport.sv",
    "rtl/models/fakeregfile_32x46.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/cdc_handshake.sv",
      "rtl/ddc_line_sync.sv",
      "rtl/scdc_snoop.sv",
      "rtl/ddc_target.sv",
      "rtl/config_regs.sv",
      "rtl/port_select.sv",
      "rtl/ram_2p_64x64.sv",
      "rtl/elastic_lane.sv",
      "rtl/elastic_ctrl.sv",
      "rtl/parity_regen.sv",
      "rtl/ltp_gen.sv",
      "rtl/tx_out.sv",
      "rtl/rtmr.sv",
      "rtl/models/fakeregfile_64x64.v",
      "tb/rs_check_pkg.sv",
      "tb/ddc_agent.sv",
      "tb/rtmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_rxport1",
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
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxport/setup.tcl",
    "sdc": [
      "constraints/rxport_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
