# ------------------------------------------------------------------
# rxport_c_port1.toml  revision C partition measured on port 1
# ------------------------------------------------------------------
include                     = "signoff/rxport_c.limits.toml"
design                      = "designs/rxport_port1.json"

[files]
synth                       = "build/rxport/synth.v"
def                         = "build/rxport_c/6_final.def"
gds                         = "build/rxport_c/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rxport_c_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rxport_c_shift.sdc"]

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
# Revision C against revision B
# ------------------------------------------------------------------
# The ECO starts from the routed revision B layout and locks every
# cell of it, so the spare groups take free sites. Fill and decap,
# which it takes out and puts back, do not count. The spares are new
# cells with tied inputs and open outputs, and their flops have the
# clock pin tied low: logic and netlist count each of them, and
# clock_tree each spare flop, as added.
[frozen]
start                       = "build/rxport_b/6_final.def"
keep                        = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement", "netlist"]
except                      = ["spare_*"]
reason                      = "spare cell groups of revision C, each held by its own low tie and dont_touch, with no load on any output"

# Revision B has 22,709 placed cells (sign-off figure placed_cells):
# 3% is 681.3 and 2% is 454.2. Sign-off counts the spares among the
# cells added (209 of the 228, as the high ties, whose outputs are
# open, join no signal net), while the ECO's own bound of 681 counts
# its repair cells alone.
[[goal]]
figure                      = "cells_added"
max                         = 681

[[goal]]
figure                      = "cells_moved"
max                         = 454

# ------------------------------------------------------------------
# Faults the testbench must catch
# ------------------------------------------------------------------
[[fault]]
patch                       = "tests/cases/regen_second_parity_forced.patch"
fails                       = "bench"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port.patch"
fails                       = "bench"
