# ====================================================================
# survivors_c.txt  mutants of revision C's new lines that may survive
# ====================================================================

# Number, place, change, kind (equivalent or weakness) and reason,
# separated by tabs. Every entry is checked against the mutant of that
# number, which must still survive.

27	rtl/config_regs.sv:206	bit 1 of 8'h00: 8'h02	weakness	no run reads IRQ_STATUS bit 1 after a deskew error or watches ctl_irq_n with IRQ_MASK bit 1 set, so a deskew-error bit that clears itself in the next cycle goes unseen
29	rtl/config_regs.sv:206	bit 3 of 8'h00: 8'h08	weakness	no run reads IRQ_STATUS bit 3 after an LTP change or watches ctl_irq_n with IRQ_MASK bit 3 set, so an LTP-change bit that clears itself in the next cycle goes unseen
35	rtl/config_regs.sv:210	bit 0 of 8'h00: 8'h01	weakness	no run reads IRQ_STATUS bits 3:0 after a housekeeping reset before it clears them, since the irq run compares bits 7:4 alone there, so a reset value of one in bit 0 goes unseen
36	rtl/config_regs.sv:210	bit 1 of 8'h00: 8'h02	weakness	no run reads IRQ_STATUS bits 3:0 after a housekeeping reset before it clears them, since the irq run compares bits 7:4 alone there, so a reset value of one in bit 1 goes unseen
38	rtl/config_regs.sv:210	bit 3 of 8'h00: 8'h08	weakness	no run reads IRQ_STATUS bits 3:0 after a housekeeping reset before it clears them, since the irq run compares bits 7:4 alone there, so a reset value of one in bit 3 goes unseen
