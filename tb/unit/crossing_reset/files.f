rtl/sync_2ff.sv
rtl/cdc_handshake.sv
rtl/config_regs.sv
tb/unit/crossing_reset/tb_crossing_reset.sv
