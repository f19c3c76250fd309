# ==================================================================
# eco_c1.tcl  rtmr revision C1 metal edit on revision C
# ==================================================================

# ------------------------------------------------------------------
# Spare cells of the west bank
# ------------------------------------------------------------------

# The held strobe sits beside g_scdc[1].frl_rate[0], the chain
# neighbour it is stitched in front of, on the same clock leaf. The
# strobe buffer is the bank's spare nearest to the write decode, which
# is a NOR2x1 11 um east of the bank, so the decode gains one short
# load instead of two.
set c1_spares {
    held    spare_bank_west_SDFHx1_0
    strobe  spare_bank_west_BUFx2_1
    invert  spare_bank_west_INVx2_0
    rearm   spare_bank_west_OR4x1_1
}

# ------------------------------------------------------------------
# Nets of C that the edit taps, each with its expected driver
# ------------------------------------------------------------------

set c1_taps {
    decode      _06887_                 _13632_/Y
    irq_next    eco_c_irq_n_next        eco_c__129_/Y
    chain_in    _00922_                 {g_scdc\[1\].u_scdc_snoop.frl_rate\[1\]$_SDFFE_PP0P_/QN}
    clock_leaf  clknet_leaf_4_clk_hk    clkbuf_leaf_4_clk_hk/Y
    scan_enable net547                  load_slew547/Y
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# Each entry is instance, pin and net. A net named new:NAME is created.
# Every pin listed is first taken off its net in C, the spares' from
# their group's low tie. The re-arm gate's fourth input stays on it.
set c1_connections {
    strobe  A    _06887_
    strobe  Y    new:c1_status_write
    held    D    new:c1_status_write
    held    CLK  clknet_leaf_4_clk_hk
    held    SE   net547
    held    SI   _00922_
    held    QN   new:c1_status_write_held_n
    invert  A    new:c1_status_write_held_n
    invert  Y    new:c1_status_write_held
    rearm   A    eco_c_irq_n_next
    rearm   B    new:c1_status_write
    rearm   C    new:c1_status_write_held
    rearm   Y    new:c1_irq_n_next
    {g_scdc\[1\].u_scdc_snoop.frl_rate\[0\]$_SDFFE_PP0P_}  SI  new:c1_status_write_held_n
    {u_config_regs.irq_n$_SDFF_PP1_}                        D   new:c1_irq_n_next
}

# ------------------------------------------------------------------
# Revision ID 0x03 to 0x04
# ------------------------------------------------------------------

# Bit and the cell that takes its net
set c1_revision {
    0 u_tie_low
    1 u_tie_low
    2 u_tie_high
}

