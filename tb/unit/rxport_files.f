rtl/rtmr_pkg.sv
rtl/gf_pkg.sv
rtl/clock_gate.sv
rtl/align_candidate.sv
rtl/char_align.sv
rtl/block_check.sv
rtl/models/fakeregfile_32x46.v
rtl/ram_2p_32x46.sv
rtl/deskew_lane.sv
rtl/deskew_ctrl.sv
rtl/rxport.sv
tb/unit/rxport_tb.sv
