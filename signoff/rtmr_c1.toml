# ------------------------------------------------------------------
# rtmr_c1.toml  switch-retimer top revision C1 sign-off
# ------------------------------------------------------------------
include                     = ["signoff/rtmr_c1.limits.toml", "signoff/rtmr_bumps.toml"]
design                      = "designs/rtmr_c1.json"

[files]
synth                       = "build/rtmr_c1/synth.v"
def                         = "build/rtmr_c1/6_final.def"
gds                         = "build/rtmr_c1/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rtmr_c_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rtmr_c_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Shift keeps the functional budgets of the PHY and west-edge pins.
[[timing.port]]
name                        = ["rx*"]
modes                       = ["shift"]
input_ns                    = [0.400, 0.400]
output_ns                   = [0.400, 0.400]

[[timing.port]]
name                        = ["tx*"]
modes                       = ["shift"]
input_ns                    = [0.578, 0.578]
output_ns                   = [0.578, 0.578]

[[timing.port]]
name                        = ["ddc*", "ctl*"]
modes                       = ["shift"]
input_pct                   = [50, 50]
output_pct                  = [50, 50]

[[timing.port]]
name                        = ["scan_in*", "scan_out*"]
input_pct                   = [20, 20]
output_pct                  = [20, 20]

[[timing.port]]
name                        = ["*"]
driver                      = "BUFx4_ASAP7_75t_R"
load_ff                     = 5

# ------------------------------------------------------------------
# Macros and hardened blocks
# ------------------------------------------------------------------
[[macro]]
name                        = "fakeregfile_32x46"
model                       = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name                        = "fakeregfile_64x64"
model                       = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name                        = "rxport"
lef                         = "build/rxport_c/rxport.lef"
gds                         = "build/rxport_c/6_final.gds"
lib                         = { slow = "build/rxport_c/rxport_ss.lib", typical = "build/rxport_c/rxport_tt.lib", fast = "build/rxport_c/rxport_ff.lib" }
report                      = "build/signoff/rxport_c/report.json"

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------
[[inserted]]
hold                        = { scan_en = 0 }
ports                       = ["scan_in*", "scan_out*"]
stage                       = "layout"
reason                      = "scan flops are swapped in and chains stitched after the floorplan"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme                      = "reset"
from                        = ["rst_core_n", "rst_hk_n"]
modes                       = ["func"]
reason                      = "asynchronous reset pins, released through reset_sync"

[[crossing]]
scheme                      = "other"
from                        = ["rst_core_n", "rst_hk_n"]
modes                       = ["shift"]
reason                      = "scan mode bypasses the reset synchronizers and the tester drives reset directly"

[[crossing]]
scheme                      = "synchroniser"
from                        = ["ddc_scl", "ddc_sda"]
reason                      = "I2C lines of outside masters, sampled by two-flop synchronizers"

[[crossing]]
scheme                      = "static"
from                        = ["ctl_strap_addr", "ctl_strap_port"]
reason                      = "straps are read while rst_hk_n is low and never change while the block runs"

[[crossing]]
scheme                      = "synchroniser"
from                        = ["u_reset_sync_core.stage2*", "u_reset_sync_hk.stage2*", "u_config_regs.refresh_request*", "u_config_regs.u_*_crossing.request*", "u_config_regs.u_*_crossing.acknowledge*", "u_rxport*"]
to                          = ["u_config_regs.u_sync_*", "u_config_regs.u_*_crossing.u_sync_*"]
reason                      = "reset states, lock levels, requests and acknowledges cross through sync_2ff"

[[crossing]]
scheme                      = "qualified"
from                        = ["u_config_regs.u_config_crossing.word*", "u_config_regs.u_status_crossing.word*"]
reason                      = "whole words held from the request until the synchronized acknowledge"

# ------------------------------------------------------------------
# Revision C1 against revision C
# ------------------------------------------------------------------
# A metal-only stepping: every cell of C stays where it is with its
# size, and only wires change.
[frozen]
start                       = "build/rtmr_c/6_final.def"
keep                        = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree", "netlist"]
except                      = ["spare_bank_west_SDFHx1_0", "spare_bank_west_BUFx2_1", "spare_bank_west_INVx2_0", "spare_bank_west_OR4x1_1",
                               "u_config_regs.irq_n*", "g_scdc*1*.u_scdc_snoop.frl_rate*0*",
                               "eco_c_long_13649", "eco_c_long_23650", "eco_c_long_33651",
                               "u_revision_id.g_bit*0*.u_tie_low", "u_revision_id.g_bit*1*.u_tie_low", "u_revision_id.g_bit*2*.u_tie_high",
                               "u_revision_id.g_bit*0*.u_tie_high", "u_revision_id.g_bit*1*.u_tie_high", "u_revision_id.g_bit*2*.u_tie_low"]
reason                      = "A metal-only stepping: no cell moves or changes, and only the connections of these cells do. spare_bank_west_SDFHx1_0 holds the IRQ_STATUS write strobe; its clock pin moves from its group's low tie to the leaf clknet_leaf_4_clk_hk, the tree's only new sink, and it is stitched into the chain in front of g_scdc[1].frl_rate[0], whose scan input it now drives. The spare BUFx2_1 carries the write decode to the bank, INVx2_0 turns the spare flop's QN, and OR4x1_1 adds the strobe and its held copy at the D input of the u_config_regs.irq_n register. The revision ID goes from 0x03 to 0x04: the low ties of bits 0 and 1 and the high tie of bit 2 gain their first net and count as added, the high ties of bits 0 and 1 and the low tie of bit 2 lose their last net and count as removed, and the buffers eco_c_long_13649, 23650 and 33651 that the bits feed take their input from the other tie. No group tie gains its first net or loses its last."

# Each tie cell that gains or loses its only net is counted by sign-off
# as added or removed, so the ID change gives exactly three of each.
[[goal]]
figure                      = "cells_added"
min                         = 3
max                         = 3

[[goal]]
figure                      = "cells_removed"
min                         = 3
max                         = 3

[[goal]]
figure                      = "cells_moved"
max                         = 0

[[goal]]
figure                      = "cells_resized"
max                         = 0

# ------------------------------------------------------------------
# Faults the testbench must catch
# ------------------------------------------------------------------
[[fault]]
patch                       = "tests/cases/irq_rearm_one_cycle_c1.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/irq_rearm_on_mask_c1.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/irq_block_clear_wins_c1.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/regen_second_parity_forced_c1.patch"
fails                       = "bench:run/test=failed_blocks"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port_c1.patch"
fails                       = "bench:run/test=port_switch"
