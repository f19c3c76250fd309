# Mollymawk-RTMR

Mollymawk-RTMR is the digital core of a four-input HDMI 2.1 fixed-rate-link
switch-retimer in ASAP7 at 1.125 GHz. Four receive ports stay aligned,
checked and deskewed at all times, and one of them is switched onto the
four output lanes through elastic buffers and parity regenerators, so
changing inputs never retrains a source. The receive-port partition
`rxport` is hardened once and placed four times along the south edge, and
the top `rtmr` holds the selector, the buffers, the output, link training
and the housekeeping logic. The design has about 101,500 placed cells and
20 SRAM macros.

<img src="doc/img/rtmr_route.png" alt="Routed top with its four partitions" width="260">

## Status

Revision A is routed at both levels and reaches GDS. The partition
`rxport` and the top `rtmr` are both **signed off**: the whole sign-off
run gave SIGNOFF PASS at each level, in every mode and corner (run 08),
and flat timing across the hierarchy is met. A second review of the plan
changed the top's port switch, so that every block sent is complete, and
moved the top's IR drop feed to the bumps (run 08). Revision B (the hold
and transition ECO) has not been started; the work it will meet was
counted on the A databases (run 08).

The status of each item is listed below.

| Item | State |
|---|---|
| Specification, interface, plan, review table | written (`doc/`), review rows R1 to R12 |
| RTL of both levels, reference model, testbench | complete; 12 testbench runs pass in Verilator in about 50 s |
| `ALIGN_CANDIDATES` | 16, set from the synthesis counts (run 01) |
| Synthesis, placement, clock trees, routing, GDS, views | done at both levels, no overflow, no router or DRC violation |
| Whole sign-off, `rxport` | SIGNOFF PASS, 27 checks (run 08, excerpt in `runs/excerpts/rxport.txt`) |
| Whole sign-off, `rtmr` | SIGNOFF PASS, 29 checks, levels included (run 08, excerpt in `runs/excerpts/rtmr.txt`) |
| Project checks (flat timing, hold buffers, SLVT, utilization, IR sum with partition current, scan shift, four-state, crossing resets, bump feed) | all pass (`make check-own`), each fails its bad input (`make check-own-bad`) |
| RTL freeze | declared at 60af1e4; the top's selector and regenerator changed after review (commits 8cceed8, 3dee471, 52b26e0) |
| Revision B ECO | not started; counted on the A databases (`make eco-readiness`, run 08) |

The open items and known weaknesses are listed below.

- Revision B is not started, so the design is not yet delivered.
- Mutants survive at both levels (run 08, each listed there with a
  reading). In the partition's draw #3 is argued unobservable and #5
  shows only after a core reset shorter than a cycle. In the top's draw
  #20 (the configuration capture a cycle late) and #22 (the scan-mode
  reset bypass) change no output by argument, #96 (lane 3's second
  parity forcing) shows only when the buffer runs dry between the two
  parity characters of a marked block, and #12, #99 and #110 (partition
  logic of ports 0 and 3) are not yet answered by better tests.
- The testbench misses two one-line faults of the new switch logic (run
  08): a forced second parity character alone, and a fill after a stall
  paced by the stopped port.
- The crossings are safe against a reset of either domain only when the
  receiving side's reset lasts two cycles, which the reset synchronizer
  gives. A one-cycle housekeeping reset makes the status capture follow a
  word change within one housekeeping cycle (run 08).
- The register files have a typical view only, so timing and power on
  their paths are estimates.
- The locked cell-count limits (40,000 and 28,000) are twice the
  specification's estimates, so that check is looser than the
  specification.

Sign-off figures come from the whole runs of run 08, on the layouts of
commit 52b26e0 and the testbench of commit 6ef5d8b (the partition's
layout is the same DEF as run 05c). Each figure names the run that made it, recorded under
`runs/`.

### RTL freeze

The RTL was frozen at commit 60af1e4. Since then only the top's
selector, regenerator and their wiring changed (commits 8cceed8, 3dee471
and 52b26e0), for a review case in which a port switch cut a block short,
two faults that the testbench then found, and a path that the change
lengthened. Each commit message gives its reason. The partition's RTL is
unchanged. An RTL change still needs a reason from a report, a review or
a failing test, written in its commit message.

## Targets and results

The specification's targets are listed below against the measured
results. Timing is sign-off's, at SS with 5% derates and 27 ps setup
uncertainty, hold at SS and FF with 5 ps.

| Target | Limit | rxport | rtmr | Run |
|---|---|---|---|---|
| Setup slack at 1.125 GHz, SS | >= 0 | +84.0 ps | +72.9 ps | 08 |
| Hold slack, FF | >= 0 | +10.0 ps | +13.2 ps | 08 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +7.9 / +9.3 ps (flat) | | 08, `check-own` |
| Maximum transition | 160 ps | met (electrical) | met | 08 |
| Hold buffers | < 10% of cell area | 2.1% | 5.6% | 08, `check-own` |
| SLVT cells | <= 28% | 0% | 0% | 08, `check-own` |
| Static IR drop, top fed at the bumps | 1% + 2%, 3% in all | 0.67% | 1.55% (sum 2.21%) | 08, `check-own` |
| Link rate, 48 Gbps workload | >= 47.9 Gbps | 48.0 Gbps | | 08 |
| Latency at full rate | <= 16 cycles | 15 cycles | | testbench `latency` |
| Coverage, lines / branches | >= 90% | 100% / 100% | 98.9% / 98.4% | 08 |
| Mutants, all / control | 85% / 70% | 93% / 100% | 90% / 85% | 08 |
| Placed cells | about 94,000 | 22,684 each | 10,804 | 08 |
| Utilization at start | 54% / 52% | 56.9% | 51.0% | 02 |
| Revision B: nets over 110 ps / hold endpoints failing at 10 ps | within 3% added, 2% moved | 5 / 0 | 2 / 0 | 08 |

The flat timing, cell-share and summed-drop figures come from the
project's checks on the same layouts; `make check-own` reruns them. Flat
setup has 7.9 ps in hand, on the `tx_data` outputs. In the flat netlist
the output budget counts from a partition register, since most registers
sit in the partitions, and the launch and reference clock paths then share
only the root, so the 5% derate acts on both whole trees. The top's own
run gave the same outputs +96.4 ps (run 07). Paths that cross the
partition boundary have +74 ps or more (run 08). The partition and the
top's own logic both came out under their cell estimates (20,357 and
8,359 synthesized cells against 20,000 and 14,000), so the design has
about 101,500 placed cells against about 94,000 planned. The SRAMs have a
typical view only, so timing and power figures that rest on them are
estimates.

## Use

The test command, which CI runs, is

    make ci

It runs the function checks of both levels (lock, design, testbench),
synthesis, the flow through placement of the partition, the equivalence
proof of the placed partition, the early sign-off of both levels, the
floorplan check and the crossing reset check, and ends with a count of
passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both levels' netlists under `build/LEVEL/` |
| `make handoff-rxport handoff-rtmr` | routed databases, GDS, netlists, SPEF, SDC, partition LEF and Liberty |
| `make check-own` | the project's own checks (flat timing, hold buffers, SLVT, utilization, summed IR drop with the partitions' current, scan shift, four-state reset, crossing resets, bump feed points) |
| `make check-own-bad` | each own check on its bad input, which it must fail |
| `make check-own-b`, `check-own-b-bad` | the own checks on revision B (flat timing at 10 ps hold uncertainty, hold buffers, SLVT, summed IR drop, scan shift, four-state reset), and its bad inputs |
| `make handoff` | one folder per revision and level under `build/handoff/`, with layout, netlist, SPEF, resolved SDC, LEF, Liberty, timing summary and manifest |
| `make check-handoff-sdc`, `check-handoff-sdc-b` | the resolved SDC of each mode timed alone in the open timer, against the level's own constraints |
| `make check-handoff-bad` | the hand-off SDC check and the timing summary on their bad inputs |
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
