# Mollymawk-RTMR

Mollymawk-RTMR is the digital core of a four-input HDMI 2.1 fixed-rate-link
switch-retimer in ASAP7 at 1.125 GHz. Four receive ports stay aligned,
checked and deskewed at all times, and one of them is switched onto the
four output lanes through elastic buffers and parity regenerators, so
changing inputs never retrains a source. The receive-port partition
`rxport` is hardened once and placed four times along the south edge, and
the top `rtmr` holds the selector, the buffers, the output, link training
and the housekeeping logic. The design has about 101,000 placed cells and
20 SRAM macros.

<img src="doc/img/rtmr_route.png" alt="Routed top with its four partitions" width="260">

## Status

Revision A is routed at both levels, and every level reaches GDS. It is
**not signed off**: the sign-off command does not yet give SIGNOFF PASS at
either level. The open items are listed in `signoff/pending` with their
figures, and summarized below. Revision B (the hold and transition ECO)
has not been started.

The status of each item is listed below.

| Item | State |
|---|---|
| Specification, interface, plan, review table | written (`doc/`) |
| RTL of both levels, reference model, testbench | complete; 12 testbench runs pass in Verilator in about 35 s |
| `ALIGN_CANDIDATES` | 16, set from the synthesis counts (run 01) |
| Synthesis, placement, clock trees, routing, GDS, views | done at both levels, no overflow, no router or DRC violation |
| Whole sign-off, `rxport` | 26 checks pass; gate-level simulation failed on a testbench fault and passes since (24 of 24, run 06); a new whole run is still to be made |
| Sign-off, `rtmr` (all but mutants and levels) | 26 checks pass; gate-level simulation failed on the same fault and passes since (24 of 24, run 06) |
| Mutants | `rxport` 27 of 30 and 17 of 20 (pass); `rtmr` 25 of 30 and 13 of 20 (open) |
| Project checks (flat timing, hold buffers, SLVT, utilization, IR sum, scan shift, four-state) | all pass (`make check-own`) |
| RTL freeze | not declared |
| Revision B ECO | not started; readiness estimated in run 05 |

Figures come from commit a668a31 (layouts) with the testbench of 0a28287. Each names the run that made it,
recorded under `runs/`.

## Targets and results

The specification's targets are listed below against the measured
results. Timing is sign-off's, at SS with 5% derates and 27 ps setup
uncertainty, hold at SS and FF with 5 ps.

| Target | Limit | rxport | rtmr | Run |
|---|---|---|---|---|
| Setup slack at 1.125 GHz, SS | >= 0 | +84.0 ps | +51.3 ps | 06 |
| Hold slack, FF | >= 0 | +10.0 ps | +14.2 ps | 06 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +3.3 / +9.3 ps (flat) | | `check-own` |
| Maximum transition | 160 ps | met (electrical) | met | 06 |
| Hold buffers | < 10% of cell area | 2.1% | 4.4% | `check-own` |
| SLVT cells | <= 28% | 0% | 0% | `check-own` |
| Static IR drop | 1% + 2%, 3% in all | 0.67% | 1.23% (sum 1.84%) | 06, `check-own` |
| Link rate, 48 Gbps workload | >= 47.9 Gbps | 48.0 Gbps | | 06 |
| Latency at full rate | <= 16 cycles | 15 cycles | | testbench `latency` |
| Coverage, lines / branches | >= 90% | 100% / 100% | 99.3% / 98.6% | 06 |
| Mutants, all / control | 85% / 70% | 90% / 85% | 83% / 65% | 06 |
| Placed cells | about 94,000 | 22,684 each | 10,292 | 06 |
| Utilization at start | 54% / 52% | 56.9% | 51.0% | 02 |

The flat timing, cell-share and summed-drop figures come from the
project's checks on the same layouts; `make check-own` reruns them. Flat
setup has only 3.3 ps in hand. Its worst path is not one that crosses the
partition boundary (those have +80 ps or more), and the flat run takes the
port budgets from the mean clock arrival over all registers, which differs
from each level's own. The cause was not read yet. The partition
and the top's own logic both came out under their cell estimates (20,361
and 8,248 synthesized cells against 20,000 and 14,000), so the design has
about 101,000 placed cells against about 94,000 planned. The SRAMs have a
typical view only, so timing and power figures that rest on them are
estimates.

## Use

The test command, which CI runs, is

    make ci

It runs the function checks of both levels (lock, design, testbench),
synthesis, the flow through placement of the partition, the equivalence
proof of the placed partition, the early sign-off of both levels and the
floorplan check, and ends with a count of passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both levels' netlists under `build/LEVEL/` |
| `make handoff-rxport handoff-rtmr` | routed databases, GDS, netlists, SPEF, SDC, partition LEF and Liberty |
| `make check-own` | the project's own checks (flat timing, hold buffers, SLVT, utilization, summed IR drop, scan shift, four-state reset) |
| `make signoff` | the whole sign-off of both levels, after rebuilding them |

`build/` is a plain folder in a fresh checkout. Every result rebuilds from
the committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence run on the team's tools, which are named with
their versions and options in `tools/` (see `tools/README.rst`). The open
tools of the machine (OpenROAD for pictures, KLayout for the GDS, Verilator
for sign-off's testbench runs) do the rest. The PDK is ASAP7, read from the
installed flow platform.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, plan, review table, integration notes |
| `rtl/` | SystemVerilog, one module a file, with the SRAM models in `rtl/models/` |
| `tb/` | top-level testbench, DDC agent, unit testbenches, scan and four-state benches |
| `model/` | reference model and the proof of the forced parity pattern |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, scan, placement, clock, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis and equivalence scripts, tool notes |
