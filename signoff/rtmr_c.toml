# ------------------------------------------------------------------
# rtmr_c.toml  switch-retimer top revision C sign-off
# ------------------------------------------------------------------
include                     = ["signoff/rtmr_c.limits.toml", "signoff/rtmr_bumps.toml"]
design                      = "designs/rtmr_c.json"

[files]
synth                       = "build/rtmr_c/synth.v"
def                         = "build/rtmr_c/6_final.def"
gds                         = "build/rtmr_c/6_final.gds"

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
# Revision C against revision B
# ------------------------------------------------------------------
# The ECO starts from the routed revision B layout and locks every
# cell of it, so new cells take free sites. Logic and netlist change with
# the function, so they are proved by equiv and rtl against C's RTL
# instead of being kept. Fill and decap, which it takes out and puts
# back, do not count.
[frozen]
start                       = "build/rtmr_b/6_final.def"
keep                        = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except                      = ["spare_*", "u_tx_out.tx_data*",
                               "u_config_regs.u_status_crossing.word*91*", "u_config_regs.u_status_crossing.word*92*", "u_config_regs.u_status_crossing.word*93*",
                               "u_config_regs.u_status_crossing.word*94*", "u_config_regs.sticky_block*", "u_config_regs.irq_mask*4*",
                               "u_config_regs.irq_mask*5*", "u_config_regs.irq_mask*6*", "u_config_regs.irq_mask*7*",
                               "u_config_regs.irq_status*4*", "u_config_regs.irq_status*5*", "u_config_regs.irq_status*6*",
                               "u_config_regs.irq_status*7*"]
reason                      = "spare_*: spare flops with the clock pin tied low, new to the clock tree. u_tx_out.tx_data*: the 72 transmit registers made SDFHx4, six sites wider, so 60 of them were legalized to a new place. u_config_regs word, sticky_block, irq_mask and irq_status bits: the 16 flops of the block-error events, each on an existing leaf of its domain"

# Revision B has 10,816 placed cells: 3% is 324.5 and 2% is 216.3. The
# change, the output stage and repair may add 324 cells. Sign-off also
# counts the 166 spare cells and the 16 tie cells of the revision ID
# among the cells added, so its bound is 324 + 166 + 16 = 506.
[[goal]]
figure                      = "cells_added"
max                         = 506

[[goal]]
figure                      = "cells_moved"
max                         = 216

# ------------------------------------------------------------------
# Faults the testbench must catch
# ------------------------------------------------------------------
[[fault]]
patch                       = "tests/cases/regen_second_parity_forced_c.patch"
fails                       = "bench"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port_c.patch"
fails                       = "bench"

[[fault]]
patch                       = "tests/cases/irq_block_clear_wins_c.patch"
fails                       = "bench:run/test=irq"
