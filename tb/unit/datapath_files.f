../../rtl/rtmr_pkg.sv
../../rtl/gf_pkg.sv
../../rtl/clock_gate.sv
../../rtl/models/fakeregfile_64x64.v
../../rtl/ram_2p_64x64.sv
../../rtl/port_select.sv
../../rtl/elastic_ctrl.sv
../../rtl/elastic_lane.sv
../../rtl/parity_regen.sv
../../rtl/ltp_gen.sv
../../rtl/tx_out.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
datapath_tb.sv
