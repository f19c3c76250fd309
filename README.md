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

STATUS_TABLE

Figures come from commit FIGURE_COMMIT. Each names the run that made it,
recorded under `runs/`.

## Targets and results

TARGET_TABLE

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
