rtl/sync_2ff.sv
rtl/ddc_line_sync.sv
rtl/cdc_handshake.sv
rtl/scdc_snoop.sv
rtl/ddc_target.sv
rtl/config_regs.sv
tb/unit/hk_bus/tb_hk_bus.sv
