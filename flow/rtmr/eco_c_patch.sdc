# ====================================================================
# eco_c_patch.sdc  clocks for synthesis of the revision C patch
# ====================================================================

create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_hk -period 10000 [get_ports clk_hk]
set_clock_groups -asynchronous -group clk_core -group clk_hk

# Half the core period comes from the flops that feed the patch. The
# housekeeping read path runs from a flop through the patch to a D pin,
# so its input and output delays leave it a fifth of the period.
set_input_delay 444 -clock clk_core [get_ports {block_fail_q_qn* hk_running_core_qn request_qn acknowledge_sync_qn holdoff_count_qn*}]
set_input_delay 4000 -clock clk_hk [get_ports {reg_* offset_qn* request_sync_qn acknowledge_qn irq_n_d tx_byte_d*}]
set_output_delay 4000 -clock clk_hk [get_ports {irq_n_next tx_byte_next*}]
