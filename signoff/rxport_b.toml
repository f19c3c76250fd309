# ------------------------------------------------------------------
# rxport_b.toml  receive-port partition revision B sign-off
# ------------------------------------------------------------------
include                     = "signoff/rxport.limits.toml"
design                      = "designs/rxport.json"

[files]
synth                       = "build/rxport/synth.v"
def                         = "build/rxport_b/6_final.def"
gds                         = "build/rxport_b/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name                        = "func"
sdc                         = ["constraints/rxport_b_func.sdc"]

[[mode]]
name                        = "shift"
sdc                         = ["constraints/rxport_b_shift.sdc"]

# Revision B holds with 10 ps of uncertainty.
[[timing.clock]]
name                        = ["clk_core"]
uncertainty_ns              = [0.010, 0.027]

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
# Revision B against revision A
# ------------------------------------------------------------------
# The ECO starts from the routed revision A layout. It locks every
# unchanged cell, so placement is kept too, and new cells take free
# sites. Fill and decap, which it takes out and puts back, do not count.
[frozen]
start                       = "build/rxport/6_final.def"
keep                        = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Revision A has 22,684 placed cells (sign-off figure placed_cells):
# 3% is 680.5 and 2% is 453.7.
[[goal]]
figure                      = "cells_added"
max                         = 680

[[goal]]
figure                      = "cells_moved"
max                         = 453

# ------------------------------------------------------------------
# Faults the testbench must catch
# ------------------------------------------------------------------
[[fault]]
patch                       = "tests/cases/regen_second_parity_forced.patch"
fails                       = "bench"

[[fault]]
patch                       = "tests/cases/select_fill_stalled_port.patch"
fails                       = "bench"
