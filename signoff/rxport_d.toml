# ------------------------------------------------------------------
# rxport_d.toml  receive-port partition revision D sign-off
# ------------------------------------------------------------------
include                     = "signoff/rxport_d.limits.toml"
design                      = "designs/rxport_d.json"

# A run of some checks alone may read another stage's DEF (-D stage=).
[vars]
stage                       = "6_final"

[files]
synth                       = "build/rxport_d/synth.v"
def                         = "build/rxport_d/$stage.def"
gds                         = "build/rxport_d/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rxport_d_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rxport_d_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The receive pins of the top run straight to the south edge.
[[timing.port]]
name                        = ["rx_*"]
modes                       = ["func", "shift"]
input_ns                    = [0.400, 0.400]
output_ns                   = [0.400, 0.400]

# The top keeps 60% of the core period on the north paths.
[[timing.port]]
name                        = ["lane_*", "stat_*"]
modes                       = ["func", "shift"]
output_ns                   = [0.0, 0.53328]

[[timing.port]]
name                        = ["cfg_*", "rst_core_n"]
modes                       = ["func", "shift"]
input_ns                    = [0.0, 0.53328]

[[timing.port]]
name                        = ["scan_in*", "scan_out*"]
input_pct                   = [20, 20]
output_pct                  = [20, 20]

[[timing.port]]
name                        = ["*"]
driver                      = "BUFx4_ASAP7_75t_R"
load_ff                     = 5

# ------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------
[[macro]]
name                        = "fakeregfile_32x46"
model                       = ["rtl/models/fakeregfile_32x46.v"]

[[inserted]]
hold                        = { scan_en = 0 }
ports                       = ["scan_in*", "scan_out*"]
stage                       = "layout"
reason                      = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what                        = "unread_input"
names                       = ["scan_mode"]
reason                      = "the partition has no reset synchronizer to bypass, so scan_mode only keeps the scan interface of both levels alike"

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
