rtl/sync_2ff.sv
rtl/cdc_handshake.sv
rtl/config_regs.sv
tb/unit/hk_regs/tb_hk_regs.sv
