# ------------------------------------------------------------------
# rtmr_d.toml  switch-retimer top revision D sign-off
# ------------------------------------------------------------------
include                     = ["signoff/rtmr_d.limits.toml", "signoff/rtmr_bumps.toml"]
design                      = "designs/rtmr_d.json"

# A run of some checks alone may read another stage's DEF (-D stage=) and
# another partition report (-D partition_report=).
[vars]
stage                       = "6_final"
partition_report            = "build/signoff/rxport_d/report.json"

[files]
synth                       = "build/rtmr_d/synth.v"
def                         = "build/rtmr_d/$stage.def"
gds                         = "build/rtmr_d/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rtmr_d_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rtmr_d_shift.sdc"]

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
lef                         = "build/rxport_d/rxport.lef"
gds                         = "build/rxport_d/6_final.gds"
lib                         = { slow = "build/rxport_d/rxport_ss.lib", typical = "build/rxport_d/rxport_tt.lib", fast = "build/rxport_d/rxport_ff.lib" }
report                      = "$partition_report"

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
# Faults the testbench must catch
# ------------------------------------------------------------------
[[fault]]
patch                       = "tests/cases/hold_requested_port_d.patch"
fails                       = "bench:run/test=port_switch"

[[fault]]
patch                       = "tests/cases/regen_gated_on_valid_d.patch"
fails                       = "bench:run/test=latency"

[[fault]]
patch                       = "tests/cases/bank_restart_no_clear_d.patch"
fails                       = "bench:run/test=bit_slip"

[[fault]]
patch                       = "tests/cases/irq_rearm_one_cycle_d.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/irq_rearm_on_mask_d.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/irq_block_clear_wins_d.patch"
fails                       = "bench:run/test=irq"

[[fault]]
patch                       = "tests/cases/regen_second_parity_forced_d.patch"
fails                       = "bench:run/test=failed_blocks"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port_d.patch"
fails                       = "bench:run/test=port_switch"

[[fault]]
patch                       = "tests/cases/gap_between_failed_d.patch"
fails                       = "bench:run/test=workload"

[[fault]]
patch                       = "tests/cases/regen_add_in_block_d.patch"
fails                       = "bench:run/test=elastic_slow"

[[fault]]
patch                       = "tests/cases/regen_start_ends_block_d.patch"
fails                       = "bench:run/test=failed_blocks"

[[fault]]
patch                       = "tests/cases/regen_lanes_ignore_hold_d.patch"
fails                       = "bench:run/test=failed_blocks"

[[fault]]
patch                       = "tests/cases/deskew_restart_unmarked_d.patch"
fails                       = "bench:run/test=failed_blocks"

[[fault]]
patch                       = "tests/cases/first_parity_alone_d.patch"
fails                       = "bench:run/test=latency"

[[fault]]
patch                       = "tests/cases/align_group_windows_d.patch"
fails                       = "bench:run/test=reset_core"

[[fault]]
patch                       = "tests/cases/drop_lane0_only_d.patch"
fails                       = "bench:run/test=elastic_fast"

[[fault]]
patch                       = "tests/cases/drop_after_add_d.patch"
fails                       = "bench:run/test=elastic_slow"

[[fault]]
patch                       = "tests/cases/deskew_step_unchecked_d.patch"
fails                       = "bench:run/test=elastic_fast"

# The partition's north outputs at a core reset show at no pin of the
# top, so its own bench judges them.
[[fault]]
patch                       = "tests/cases/north_char_in_reset_d.patch"
command                     = "make check-rxport-unit-d RXPORT_UNIT_N=16 RXPORT_UNIT_TESTS=reset"
says                        = "FAIL check-rxport-unit-d"

# Marks after a core reset in three-lane mode
[[fault]]
patch                       = "tests/cases/three_lane_reset_mark_d.patch"
command                     = "make check-rxport-unit-d RXPORT_UNIT_N=16 RXPORT_UNIT_TESTS=reset"
says                        = "FAIL check-rxport-unit-d"

# An invalid character read beside an SB_START
[[fault]]
patch                       = "tests/cases/deskew_step_invalid_d.patch"
command                     = "make check-rxport-unit-d RXPORT_UNIT_N=16 RXPORT_UNIT_TESTS=step"
says                        = "FAIL check-rxport-unit-d"
