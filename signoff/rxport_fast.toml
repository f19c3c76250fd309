# ------------------------------------------------------------------
# rxport_fast.toml  receive-port partition, 1.25 GHz grade sign-off
# ------------------------------------------------------------------
include                     = "signoff/rxport_fast.limits.toml"
design                      = "designs/rxport_fast.json"

[files]
synth                       = "build/rxport_fast/synth.v"
def                         = "build/rxport_fast/6_final.def"
gds                         = "build/rxport_fast/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rxport_fast_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rxport_fast_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The receive pins of the top run straight to the south edge.
[[timing.port]]
name                        = ["rx_*"]
modes                       = ["func", "shift"]
input_ns                    = [0.400, 0.400]
output_ns                   = [0.400, 0.400]

# The top keeps 60% of the core period on the north paths: 480 ps of
# the grade's 800 (the plan, section on the grade).
[[timing.port]]
name                        = ["lane_*", "stat_*"]
modes                       = ["func", "shift"]
output_ns                   = [0.0, 0.480]

[[timing.port]]
name                        = ["cfg_*", "rst_core_n"]
modes                       = ["func", "shift"]
input_ns                    = [0.0, 0.480]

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
patch                       = "tests/cases/regen_second_parity_forced.patch"
fails                       = "bench"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port.patch"
fails                       = "bench"
