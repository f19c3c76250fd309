# Mollymawk-RTMR

Mollymawk-RTMR is the digital core of a four-input HDMI 2.1 fixed-rate-link
switch-retimer in ASAP7 at 1.125 GHz. Four receive ports stay aligned,
checked and deskewed at all times, and one of them is switched onto the
four output lanes through elastic buffers and parity regenerators, so
changing inputs never retrains a source. The receive-port partition
`rxport` is hardened once and placed four times along the south edge, and
the top `rtmr` holds the selector, the buffers, the output, link training
and the housekeeping logic. The design has about 101,500 placed cells and
20 SRAM macros. A 1.25 GHz speed grade lays the same RTL out again with
an 800 ps core clock, and revision C, an ECO on revision B, adds a
block-error interrupt for each port, a metal-programmable revision ID,
a faster transmit stage and spare cells. Revision C1 is a metal-only
stepping of C's top, made from those spares, which reads 0x04 as its
revision and re-arms the interrupt pin after every status write.
Revision D has C1's function, reads 0x05, and is laid out afresh at both
levels for power: its register files are clocked only when accessed, the
candidate banks' inputs stand still after lock, and unselected ports
hold their buses, which takes each level's own logic down by 64% and 67% (run 22).
D also follows the block rules of the specification's sections 3 and 4
as now written (lock one block after the first start at the right
offset, GAP between blocks passed, gaps added between blocks, any cut
block completed with forced parity), which mend six faults found in
release 1.4's D (run 20). Run 22 mends three more: a gap is dropped only
where every active lane holds one, a start that waited for an added gap
keeps its own, and a lane mode held through a core reset is no mode
change. Run 23 brings lanes that a loss on one input lane has put out of
step back into step: an `SB_START` read on some active lanes beside a
valid character of another kind on another is a deskew error, and the
lanes read in step again within two super blocks. Revisions A, B, C and
C1 keep those faults in their frozen RTL and databases.

<img src="doc/img/rtmr_route.png" alt="Routed top with its four partitions" width="260">

## Status

All four revisions of both levels, the 1.25 GHz grade and the metal
stepping C1 are **signed off**. Release 1.4 is commit 97f6a08, release
1.3 was commit 506cb3a, release
1.2 was commit 8a924ca, release 1.1 was commit 6d653df, and release 1.0
was commit f1897c3. Revision A is the design as frozen, and revision B is its
hold and transition ECO for the B stepping (10 ps hold uncertainty,
110 ps maximum transition), made by a script on A's routed databases at
each level. From a clean checkout of the release commit into an empty
build folder, `make signoff` rebuilt every level to GDS, the ECOs
included, and `signoff run --release` gave SIGNOFF PASS on `rxport`,
`rtmr`, `rxport_b` and `rtmr_b`, one at a time (run 11). The project's
checks of both revisions passed, and flat timing across the hierarchy is
met in both. The figures were recorded by the whole runs of runs 09 and
10 (a clean checkout of commit 0fd723e, the same layouts), and the
release runs found every main figure within 2% of them. The outline is a
goal of both levels' limits and is frozen in the floorplan scripts.

The 1.25 GHz grade (`rxport_fast`, `rtmr_fast`) is **signed off** at
800 ps with revision B's electrical targets: from a clean checkout of
commit dd2b26a, `make final-fast` and `signoff run --record` gave SIGNOFF
PASS on both levels (run 12), and its own checks and flat timing pass.
It keeps the base's floorplan and pins. Its closure and the budget of
each path class are in run 12 and the plan, section 7.

For release 1.1, a clean checkout of commit 6d653df into an empty build
folder ran `make signoff SIGNOFF_FLAGS=--release` over all six
configurations in 112 minutes (run 13). `rxport`, `rtmr`, `rxport_b`,
`rtmr_b`, `rxport_fast` and `rtmr_fast` each gave SIGNOFF PASS with the
release bars, and the project's checks of A, B and the grade and the
frozen comparison of B passed. Every base DEF and GDS kept the hash of
release 1.0's layouts.

Revision C (`rxport_c`, `rtmr_c`) is **signed off**: an ECO on
revision B's routed databases at both levels that adds a block-error
event for each port (`IRQ_STATUS` and `IRQ_MASK` bits 7:4), reads
`REVISION` as 0x03 from eight metal-programmable ID bits, takes the
grade's SLVT transmit output stage and puts spare cells into both
levels. `signoff run --record` gave SIGNOFF PASS on both levels (run 14,
commits ccf3d00 and c7735bd, the layouts of commit fa8c609), both passed
again with the release bars in the release 1.2 run (run 15), and its own
checks and flat timing pass (`make check-own-c`). The RTL and testbench
changes are patches in `eco/` that make applies to a copy, so A, B and
the grade keep their sources. Its closure, cells by kind, spares and
flat timing before and after are in run 14 and the plan, section 8.

For release 1.2, a clean checkout of commit 8a924ca into an empty build
folder ran `make signoff SIGNOFF_FLAGS=--release` over all eight
configurations in 161 minutes (run 15). `rxport`, `rtmr`, `rxport_b`,
`rtmr_b`, `rxport_fast`, `rtmr_fast`, `rxport_c` and `rtmr_c` each gave
SIGNOFF PASS with the release bars, and the project's checks of A, B,
the grade and C and the frozen comparison of B passed. The DEF and GDS
of A, B and the grade kept release 1.1's hashes, and C's equal those of
run 14.

Revision C1 (`rtmr_c1`) is **signed off**: a metal-only ECO on C's
routed top that wires four spares of the west bank into a re-arm of
`ctl_irq_n` (high for two housekeeping cycles after every `IRQ_STATUS`
write) and moves three ID bits to the other tie of their pair, so that
`REVISION` reads 0x04. No cell is added, removed, moved or resized, no
base layer changes, and the partition is C's. `signoff run --record`
gave SIGNOFF PASS (run 16, commit 2404493), with the cells and layers of
C kept by `[frozen]`, and its own checks, flat timing over `rxport_c` and
the mask comparison pass (`make check-own-c1`). Its taps, changed cells,
masks and the spares that remain are in run 16 and the plan, section 9.

For release 1.3, a clean checkout of commit 506cb3a into an empty build
folder ran `make signoff SIGNOFF_FLAGS=--release` over all nine
configurations in 114 minutes (run 17). The eight of release 1.2 and
`rtmr_c1` each gave SIGNOFF PASS with the release bars, and the project's
checks of A, B, the grade, C and C1 passed. The DEF and GDS of the eight
released layouts kept release 1.2's hashes, and C1's equal run 16's.

Revision D (`rxport_d`, `rtmr_d`) with the block rules, the drop and
reset mends and the in-step check of the deskew is laid out afresh from
its RTL at both levels (run 23). With the files of commit bdf44df,
`signoff run --record` gave SIGNOFF PASS on `rxport_d` (29 checks, 21
faults caught) and on `rtmr_d` (30 checks, 21 faults caught), and `make
check-own-d` passed. D's power is 17.75 mW against the locked 33.15 mW
and 90.96 mW against 167.7 mW, with the top's own logic at 9.97 mW
against 25.1 mW. Its RTL and testbench changes are patches in `eco/` after C1's.
The breakdown of C's power, each fix with its measured gain and what
failed are in run 18 and the plan, section 10, the faults, their mends
and the new layout in run 20, the power workload in run 21, and the
drop and reset faults, their cases and layout in run 22, and the
lanes out of step, their cases, the last layout and D's mutants in run
23. Release 1.4 holds D's layouts of run 18 (commit 97f6a08); no
release has been made of run 20's, run 22's or run 23's.

For release 1.4, a clean checkout of commit 97f6a08 into an empty build
folder ran `make signoff SIGNOFF_FLAGS=--release` over all eleven
configurations in 129.9 minutes (run 19). The nine of release 1.3,
`rxport_d` and `rtmr_d` each gave SIGNOFF PASS with the release bars,
and the project's checks of A, B, the grade, C, C1 and D passed. The DEF
and GDS of the nine released layouts kept release 1.3's hashes, and D's
equal run 18's.

The status of each item is listed below.

| Item | State |
|---|---|
| Specification, interface, plan, review table | written (`doc/`), review rows R1 to R12, RC1 to RC6 (revision C) and RM1 and RM2 (revision C1) |
| RTL of both levels, reference model, testbench | complete; 12 testbench runs pass in Verilator in 19.0 s (run 09) |
| Synthesis, placement, clock trees, routing, GDS, views | done at both levels, no overflow, no router or DRC violation |
| Outline | frozen at 34.02 x 203.04 um and 150.12 x 237.60 um, a goal of both levels (run 09) |
| Whole sign-off, revision A | SIGNOFF PASS, `rxport` 29 checks and `rtmr` 30 (run 09, excerpts in `runs/excerpts/`) |
| Revision B ECO | `make final-rxport-b final-rtmr-b`: 25 and 12 cells added, none moved (run 10) |
| Whole sign-off, revision B | SIGNOFF PASS, `rxport_b` 30 checks and `rtmr_b` 31 (run 10, excerpts in `runs/excerpts/`) |
| Project checks of A and B (flat timing, hold buffers, SLVT, utilization, IR sum with partition current, scan shift, four-state, crossing resets, bump feed, grid and macros of B against A) | all pass (`make check-own check-own-b check-frozen-b`, run 10), each fails its bad input |
| Hand-off | `make handoff handoff-fast handoff-c`: one folder per revision, grade and level with a manifest, built from the release 1.1 commit (run 13) and, for C, the release 1.2 commit (run 15); the resolved SDC of every mode and corner times alone in the open timer within 0.05 ps of the original |
| CI | 29 steps in three lanes, with D's function checks, D's partition's floorplan check, the early sign-off of both of D's levels and D's partition unit bench: all 29 passed on a clean copy of commit e9aea6f with an empty HOME and a bare environment in 1290 s, beside a six-thread testbench run (run 22), and on commit dab2585 in 1236 s alone on the machine (run 21); before them, 18 steps took 507 s on a clean copy of commit 506cb3a (run 17) |
| Release 1.0 | commit f1897c3, four SIGNOFF PASS with the release bars (run 11, 91 minutes) |
| Release 1.1 | commit 6d653df, six SIGNOFF PASS with the release bars, base layouts unchanged (run 13, 112 minutes) |
| Release 1.2 | commit 8a924ca, eight SIGNOFF PASS with the release bars, the layouts of A, B and the grade unchanged (run 15, 161 minutes, excerpts in `runs/excerpts/release/`) |
| Release 1.4 | commit 97f6a08, eleven SIGNOFF PASS with the release bars, the nine released layouts unchanged (run 19, 129.9 minutes, excerpts in `runs/excerpts/release_1.4/`) |
| Release 1.3 | commit 506cb3a, nine SIGNOFF PASS with the release bars, the eight released layouts unchanged (run 17, 114 minutes, excerpts in `runs/excerpts/release_1.3/`) |
| 1.25 GHz grade | `make final-fast`: SIGNOFF PASS, `rxport_fast` 29 checks and `rtmr_fast` 30 (run 12, excerpts in `runs/excerpts/`); `make check-own-fast` passes, each of its 13 bad inputs fails; `make handoff-fast` |
| Revision C | `make final-rxport-c final-rtmr-c`: SIGNOFF PASS, `rxport_c` 30 checks and `rtmr_c` 31 (run 14, excerpts in `runs/excerpts/`), and 31 and 32 with the release bars (run 15); `make check-own-c` passes, each of its 12 bad inputs fails; `make handoff-c` |
| Revision C1 | `make final-rtmr-c1`: SIGNOFF PASS, `rtmr_c1` 31 checks (run 16, excerpt in `runs/excerpts/rtmr_c1.txt`); 3 cells added and 3 removed (ID ties), none moved or resized, 13 nets rerouted, 11 metal and via layers changed; `make check-own-c1` passes, each of its 15 bad inputs fails; `make handoff-c1` |
| Revision D | `make final-d`: layouts of run 23, with the block rules, the drop and reset mends and the deskew's in-step check; SIGNOFF PASS on `rxport_d` (29 checks, 21 faults caught, 17.75 mW) and on `rtmr_d` (30 checks, 21 faults caught, setup +33.7 ps, hold at FF +11.2 ps, 90.96 mW) with the files of commit bdf44df (run 23, excerpts in `runs/excerpts/rxport_d.txt` and `rtmr_d.txt`); `make check-own-d` passes, 9 of 9 (flat setup +36.0 ps, `tx_data` +54.7 ps, hold at FF +11.1 ps, own logic 9.97 mW), and each of its 16 bad inputs fails, with C's layouts built beside D's (run 23) |
| Power breakdown | `scripts/power_breakdown.py`: C's and D's recorded runs by group, unit and clock gate (`runs/power/`), each of D's fixes measured on its own layouts (`runs/power/revision_d_steps.rst`) |
| Mutants of C's and C1's new RTL lines | `make mutants-c mutants-c1`: 85 of 85 and 42 of 42 caught, each through every bench run, with the count per run in run 16 |
| Mutants of D's new RTL lines | `make mutants-d`, each mutant through the runs until one catches it: 515 of 672 caught with the bench of the run 23 sign-off, 157 survivors listed in `eco/survivors_d.txt` (104 argued equivalent, 53 weaknesses) (run 23); the target failed in that run on 18 survivors that the list did not hold yet, which were then judged and added, and it was not run again after that |

The open items and known weaknesses are listed below.

- Four mutants survive, each with the output that would have to differ
  and the reason no test reaches it in run 09. At the top, #20 (the
  configuration capture a cycle late) delays a new setting at `tx_data`
  by a cycle, which the specification gives no latency to judge, #22
  (the scan-mode reset bypass) needs a state that the asynchronous reset
  clears, and #99 (a candidate's `block_last` without reset) needs a
  one-edge partition reset (argued, not proved). In the partition, #3
  (and #102 of the control draw, which the whole runs set aside) reaches
  only an idle candidate (argued, not proved).
- Flat setup has little in hand on the `tx_data` outputs: +7.9 ps in
  revision A and +0.8 ps in revision B (runs 09 and 10, `check-own`).
  Revision C's output stage brings them to +88.6 ps (run 14). In
  the flat netlist the output budget counts from a register inside a
  partition, through two clock gates in revision B, so that launch and
  reference share only the clock root and the 5% derate acts on both
  whole trees. The top's own runs give these outputs +96 ps. The grade
  closes them with faster output registers and a 75 ps layout margin on
  `tx_data` (+27.4 ps flat), a margin measured on one layout.
- The grade's top keeps +8.3 ps of hold at FF at sign-off (flat +9.0 ps),
  since its hold repair pads only ends under the 11 ps margin.
- To stay under sign-off's 40 s, the testbench stops the core clock
  during register accesses that have nothing to check in the core, so
  bus traffic meets running core traffic only where a test needs it.
- The crossings are safe against a reset of either domain only when the
  receiving side's reset lasts two cycles, which the reset synchronizer
  gives (run 08).
- Revision C1 changes M5, V4, V5 and M6 as well as M1 to M4, because the
  write decode's branch to the west bank climbs to M6 over the dense
  housekeeping rows. Five attempts to hold it lower failed (run 16), and
  a hand-drawn route on a special net was not tried. The decode's net
  reads 100.2 ps of transition against 110 ps, through a spare buffer
  9.6 um from its driver.
- CI's 29 steps passed in 1290 s on a clean copy of commit e9aea6f,
  with an empty HOME and a bare environment (run 22), 90 s over the 20
  minutes aimed for. A testbench run on six threads shared the machine
  for part of it. Alone on the machine, commit dab2585 took 1236 s
  (run 21). CI was not run here on run 23's commits, whose bench runs
  take about 10 s longer.
  The lanes keep the machine busy for most of the run, the two function
  lanes end within 9 s of each other, and the flow lane ends 294 s
  earlier on its two threads, so another split would gain about 40 s at
  most. Both of D's function checks run the top's testbench, the
  partition's through the top.
- The unused spares of C's top flops (21) and of the partition (38) are
  on no scan chain. C1's flop joins chain 19. D places C's spare plans
  again, with 22 spare flops at the top and 38 in the partition, and the
  floorplan check accepts a flop off the chains only where it is such a
  spare with its clock and scan enable tied low.
- C's own testbench checks a block-error pulse in exactly the cycle of a
  status acknowledge only through the model's selftest. C1's bench checks
  it (`pulse_in_acknowledge` in the `irq` run).
- The project's own equivalence proof of C1's routed netlist gave no
  answer in three jobs (tool notes, section 9). Sign-off's `equiv` and
  `rtl` checks stand in for it.
- Hold at FF at revision C's top is +9.4 ps at sign-off with 10 ps
  uncertainty (flat +10.5 ps), less than B's +10.0 ps.
- The register files have a typical view only, so timing and power on
  their paths are estimates. The top's worst setup path starts at a
  64x64 register file's read data.
- Revision D's power rests almost wholly on the register files'
  timing view, which charges energy on every clock edge: gating their
  clocks takes 17.4 and 19.6 mW, against 2.7 and 0.5 mW for every other
  fix. The plan had counted the register files at their fixed figures
  alone, which C's breakdown showed to be wrong (plan, section 10.1). The
  real files' energy per idle edge is not known, so the figures are
  estimates.
- No power fix of D was judged at placement: sign-off's power check
  stops on a placed layout, and each step was measured on routed layouts
  instead (run 18). The wider clock tree leaves changed nothing at the
  partition, where the tree builder keeps 64 sinks a leaf, and downsizing
  resized no cell, so review rows RD4 and RD5 are met by the slew and
  hold figures, not by those levers.
- D's top has +33.7 ps of setup at sign-off and +36.0 ps flat, and
  `tx_data` +54.7 ps flat against the project's 20 ps (run 23). The
  partition's scan enable tree holds inverters from placement's repair,
  which the flow sizes and keeps only at that level; its worst enable
  pin reads 92.8 ps against 110 ps (run 23).
- D's partition is measured on `u_rxport1`, the selected port. The held
  ports' saving shows only in the top's own logic, which counts every
  copy at the selected one's figure.
- Of D's 157 surviving mutants, 53 are weaknesses of the top's bench
  (run 23, `eco/survivors_d.txt`). Fifteen are new with the deskew's
  in-step check: no run puts a lane a whole block apart or apart by an
  odd number of characters, checks `DESKEW_ERRORS` after a lock drop,
  or checks that a drop comes at the first start that allows one (two
  mutants that run 22's cut case caught and its replacement does not).
  The others are run 22's: some show only at the partition's pins, which
  the partition's unit bench checks, twelve are release 1.4's request
  delay terms, and some are drops over three-lane ports and single lanes
  that no run sends. The other 104 are argued, not proved, to change no
  pin of the top. `make mutants-d` was not run again after the list was
  renewed. Sign-off's own mutant draw passes at both levels of D.
- The locked cell-count limits (40,000 and 28,000) are twice the
  specification's estimates, so that check is looser than the
  specification.

Sign-off figures come from the whole runs of runs 09 (revision A) and 10
(revision B), made from a clean checkout of commit 0fd723e, and equal
those of the release runs (run 11, commit f1897c3, and run 13, commit
6d653df). The grade's come from run 12, a clean checkout of commit
dd2b26a, and equal those of runs 13 and 15. Revision C's come from run
14, the recorded runs of its layouts as of commit fa8c609, and equal
those of the release run (run 15, commit 8a924ca). Revision C1's come
from run 16, the recorded run at commit 2404493, and equal those of the
release 1.3 run (run 17, commit 506cb3a), which found every other main
figure within 2% of the record as well. Revision D's figures come from
run 23, the recorded runs over its layouts with the files of commit
bdf44df.
Release 1.4's D (run 18, the recorded runs of commits 9dfd78a and
357adff) equals the release 1.4 run (run 19, commit 97f6a08), which
found every main figure of all eleven configurations within 2% of the
record. The excerpts in
`runs/excerpts/` are of run 13, those of `rxport_c` and `rtmr_c` of
run 14, that of `rtmr_c1` of run 16 and those of `rxport_d` and
`rtmr_d` of run 23; those in `runs/excerpts/release/` are of run 15, and those in
`runs/excerpts/release_1.3/` of run 17, and those in
`runs/excerpts/release_1.4/` of run 19. Each figure names the
run that made it, recorded under `runs/`.

### RTL freeze

The RTL was frozen at commit 60af1e4. Since then only the top's
selector, regenerator and their wiring changed (commits 8cceed8, 3dee471
and 52b26e0), for a review case in which a port switch cut a block short,
two faults that the testbench then found, and a path that the change
lengthened. The partition's RTL is unchanged, and revision B changes no
RTL.

## Targets and results

The specification's targets are listed below against the measured
results of both revisions. Timing is sign-off's, at SS with 5% derates
and 27 ps setup uncertainty, hold at SS and FF with 5 ps (A) or 10 ps
(B). Each cell gives the partition's figure, then the top's.

| Target | Limit A / B | Revision A, rxport / rtmr | Revision B, rxport / rtmr | Run |
|---|---|---|---|---|
| Setup slack at 1.125 GHz, SS | >= 0 | +84.0 / +72.9 ps | +84.0 / +72.9 ps | 09, 10 |
| Hold slack, FF | >= 0 | +10.0 / +13.2 ps | +10.0 / +10.0 ps | 09, 10 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +7.9 / +9.3 ps | +0.8 / +11.2 ps | 09, 10, `check-own` |
| Maximum transition | 160 / 110 ps | 118.4 / 112.5 ps | 106.0 / 104.3 ps | 09, 10 |
| Hold buffers | < 10% of cell area | 2.09% / 5.61% | 2.12% / 5.65% | 09, 10, `check-own` |
| SLVT cells | <= 28% | 0% / 0% | 0% / 0% | 09, 10, `check-own` |
| Static IR drop, top fed at the bumps | 1% + 2%, 3% in all | 0.67% / 1.55% (sum 2.21%) | 0.67% / 1.55% (sum 2.21%) | 09, 10, `check-own` |
| Link rate, 48 Gbps workload | >= 47.9 Gbps | 48.0 Gbps | 48.0 Gbps | 09, 10 |
| Latency at full rate | <= 16 cycles | 15 cycles | 15 cycles | testbench `latency` |
| Coverage, lines / branches | >= 90% | 100/100% / 98.9/98.4% | 100/100% / 98.9/98.4% | 09, 10 |
| Mutants, all / control | 85% / 70% | 97/100% / 93/95% | 97/100% / 93/95% | 09, 10 |
| Outline (die area) | 6,910 / 35,670 um2 | 6,907 / 35,669 um2 | unchanged | 09, 10 |
| Placed cells | about 94,000 | 22,684 / 10,804 | 22,709 / 10,816 | 09, 10 |
| ECO cells added / moved | 3% / 2% of A | | 25 of 680, 0 of 453 / 12 of 324, 0 of 216 | 10 |

The 1.25 GHz grade's targets are listed below with its results. Timing
is at 800 ps with 27 ps setup and 10 ps hold uncertainty, and the
transition limit is revision B's.

| Target | Limit | Grade, rxport / rtmr | Run |
|---|---|---|---|
| Setup slack at 1.25 GHz, SS | >= 0 | +43.3 / +37.1 ps | 12 |
| Hold slack, FF | >= 0 | +11.7 / +8.3 ps | 12 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +27.4 / +9.0 ps | 12, `check-own-fast` |
| Maximum transition | 110 ps | 102.0 / 98.7 ps | 12 |
| Hold buffers | < 10% of cell area | 1.86% / 1.20% | 12, `check-own-fast` |
| SLVT cells | <= 28% | 0.24% / 9.12% | 12, `check-own-fast` |
| Static IR drop, partition current at 800 ps | 1% + 2%, 3% in all | 0.74% / 1.74% (sum 2.47%) | 12, `check-own-fast` |
| Link rate, 48 Gbps workload / latency | >= 47.9 Gbps / <= 16 cycles | 48.0 Gbps / 15 cycles | 12 |
| Mutants, all / control | 85% / 70% | 97/100% / 93/95% | 12 |
| Outline (die area) | 6,910 / 35,670 um2 | 6,907 / 35,669 um2 | 12 |
| Placed cells | | 23,312 / 10,752 | 12 |
| Power at 800 ps | | 42.1 / 212.4 mW | 12 |

Revision C's targets are B's, and C1's are C's. Their results are
listed below with B's. C1 changes only the top, over C's partition.

| Target | Limit | Revision B, rxport / rtmr | Revision C, rxport / rtmr | Revision C1, rtmr | Run |
|---|---|---|---|---|---|
| Setup slack at 1.125 GHz, SS | >= 0 | +84.0 / +72.9 ps | +83.9 / +72.8 ps | +72.8 ps | 10, 14, 16 |
| Hold slack, FF, 10 ps | >= 0 | +10.0 / +10.0 ps | +10.0 / +9.4 ps | +9.4 ps | 10, 14, 16 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +0.8 / +11.2 ps | +67.6 / +10.5 ps | +67.6 / +10.5 ps | 10, 14, 16, `check-own-c1` |
| Flat setup on `tx_data` | >= +20 ps | +0.8 ps | +88.6 ps | +88.6 ps | 14, 16, `check-own-c1` |
| Maximum transition | 110 ps | 106.0 / 104.3 ps | 106.0 / 104.4 ps | 104.4 ps | 10, 14, 16 |
| Hold buffers | < 10% of cell area | 2.12% / 5.65% | 2.10% / 5.54% | 5.54% | 14, 16, `check-own-c1` |
| SLVT cells | <= 28% | 0% / 0% | 0% / 1.93% | 1.93% | 14, 16, `check-own-c1` |
| Static IR drop, top fed at the bumps | 1% + 2%, 3% in all | 0.67% / 1.55% (sum 2.21%) | 0.67% / 1.55% (sum 2.22%) | 1.55% (sum 2.22%) | 14, 16, `check-own-c1` |
| Link rate / latency | >= 47.9 Gbps / <= 16 cycles | 48.0 Gbps / 15 | 48.0 Gbps / 15 | 48.0 Gbps / 15 | 14, 16 |
| Mutants, all / control | 85% / 70% | 97/100% / 93/95% | 97/100% / 93/95% | 93/95% | 14, 16 |
| Outline (die area) | 6,910 / 35,670 um2 | 6,907 / 35,669 um2 | unchanged | unchanged | 14, 16 |
| Cells added (ECO's count) / moved | 3% / 2% of B | | 0 of 681, 0 of 454 / 219 of 324, 60 of 216 | none | 14, 16 |
| Cells added / removed / moved / resized (sign-off) | 3 / 3 / 0 / 0 (C1) | | | 3 / 3 / 0 / 0 | 16 |
| Base layers changed | none (C1) | | | none; M1 to M6 and V1 to V5 changed | 16, `check-masks-c1` |
| Spare and ID cells | about 1% / 1.5% | | 228 (1.00%) / 166 (1.53%) and 16 ID cells | 4 spares used, 162 remain | 14, 16 |
| Power | | 37.9 / 191.1 mW | 37.9 / 191.3 mW | 191.3 mW | 14, 16 |

Revision D's targets are C's, with the locked power goals and the
project's own bar on the top's own logic. Its results are listed below
with C's, from the recorded runs of run 23 and `make check-own-d`.

| Target | Limit | Revision C, rxport / rtmr | Revision D, rxport / rtmr | Run |
|---|---|---|---|---|
| Power, workload, TT | <= 33.15 / 167.7 mW (D) | 37.95 / 191.32 mW | 17.75 / 90.96 mW | 14, 23 |
| Own logic (top: less four partitions and 10.0 mW) | <= 25.1 mW at the top (D) | 31.95 / 29.53 mW | 11.75 / 9.97 mW | 23, `check-power-d` |
| Setup slack at 1.125 GHz, SS | >= 0 | +83.9 / +72.8 ps | +85.5 / +33.7 ps | 14, 23 |
| Hold slack, FF, 10 ps | >= 0 | +10.0 / +9.4 ps | +11.9 / +11.2 ps | 14, 23 |
| Flat setup (SS) / hold (FF) across the hierarchy | >= 0 | +67.6 / +10.5 ps | +36.0 / +11.1 ps | 14, 23, `check-own-d` |
| Flat setup on `tx_data` | >= +20 ps | +88.6 ps | +54.7 ps | 14, 23, `check-own-d` |
| Maximum transition | 110 ps | 106.0 / 104.4 ps | 92.8 / 87.9 ps | 14, 23 |
| Clock-pin slew, TT | 60 ps | 39.3 / 45.4 ps | 45.7 / 47.6 ps | 14, 23 |
| Hold buffers | < 10% of cell area | 2.10% / 5.54% | 2.41% / 5.87% | 14, 23, `check-own-d` |
| SLVT cells | <= 28% | 0% / 1.93% | 0% / 0.58% | 14, 23, `check-own-d` |
| Static IR drop, summed VDD / VSS | 3% | 2.08% / 2.22% | 0.98% / 1.03% | 14, 23, `check-own-d` |
| Link rate / latency | >= 47.9 Gbps / <= 16 cycles | 48.0 Gbps / 15 | 48.0 Gbps / 15 | 14, 23 |
| Mutants, all / control | 85% / 70% | 97/100% / 93/95% | 100/100% / 93/90% | 14, 23 |
| Outline (die area) | 6,910 / 35,670 um2 | 6,907 / 35,669 um2 | 6,907 / 35,669 um2 | 23 |
| Placed cells | | 22,937 / 11,215 | 25,470 / 12,358 | 14, 23 |

The flat timing, cell-share and summed-drop figures come from the
project's checks on the same layouts; `make check-own check-own-b` reruns
them. The partition and the top's own logic both came out under their
cell estimates (20,357 and 8,367 synthesized cells against 20,000 and
14,000), so the design has about 101,500 placed cells against about
94,000 planned. The SRAMs have a typical view only, so timing and power
figures that rest on them are estimates.

## Use

The test command, which CI runs, is

    make ci

It runs the function checks (lock, design, testbench, coverage, mutants)
of both levels of revisions A and D, synthesis, the flow through
placement of the partition, the equivalence proof of the placed
partition, the early sign-off of both levels, the floorplan check, the
crossing reset check, the placement and early sign-off of the grade's
partition, and the testbenches of revisions C and C1 and the synthesis
of their tops. For D it also synthesizes both levels, places the
partition and runs its floorplan check and early sign-off, and runs
the top's early sign-off on its netlist over the views of D's routed
partition, as for A. The steps run in three lanes side by side, and CI
ends with a count of passed and failed steps. A second make call in the
same build folder stops at once.

A clean copy of commit 506cb3a passed it with an empty HOME and a bare
environment in 507 s (18 steps, run 17), and a clean copy of commit
5ce2901 passed its 22 steps beside the release run of run 19. With D's
function checks, floorplan check and early runs, all 28 steps passed
from an empty build folder in 1333 s, alone on the 15-core machine. The
lanes of that run are listed below.

| Lane | Threads | Steps | Wall time |
|---|---|---|---|
| `rtmr` | 8 sign-off jobs | `function-rtmr`, `function-rtmr_d` | 634 s + 699 s = 1333 s |
| `rxport` | 5 sign-off jobs | `function-rxport`, `bench-rtmr_c`, `bench-rtmr_c1`, `function-rxport_d` | 424 s + 149 s + 168 s + 583 s = 1324 s |
| `flow` | 2 | model, synthesis and flow steps, among them `place-rxport_d` (18 s), `check-floorplan-rxport_d` (2 s), `signoff-early-rxport_d` (165 s), `views-rxport_d` (98 s) and `signoff-early-rtmr_d` (92 s) | 1039 s |

Other targets:

| Target | Result |
|---|---|
| `make synth` | both levels' netlists under `build/LEVEL/` |
| `make handoff-rxport handoff-rtmr` | routed databases, GDS, netlists, SPEF, SDC, partition LEF and Liberty |
| `make final-rxport-b final-rtmr-b` | revision B, the ECO on A's routed databases, under `build/LEVEL_b/` |
| `make check-frozen-b`, `check-frozen-b-bad` | B's grid shapes and macro places against A's, and its bad inputs |
| `make check-floorplan-LEVEL`, `check-floorplan-bad` | the placed layout against the floorplan and scan targets, and the check on A's and D's bad placements, which it must fail |
| `make check-own` | the project's own checks (flat timing, hold buffers, SLVT, utilization, summed IR drop with the partitions' current, scan shift, four-state reset, crossing resets, bump feed points) |
| `make check-own-bad` | each own check on its bad input, which it must fail |
| `make check-own-b`, `check-own-b-bad` | the own checks on revision B (flat timing at 10 ps hold uncertainty, hold buffers, SLVT, summed IR drop, scan shift, four-state reset), and its bad inputs |
| `make check-own-fast`, `check-own-fast-bad` | every own check on the 1.25 GHz grade, with flat timing at 10 ps hold uncertainty and the four-state and crossing reset benches at an 800 ps core clock, and its bad inputs |
| `make handoff` | one folder per revision and level under `build/handoff/`, with layout, netlist, SPEF, resolved SDC, LEF, Liberty, timing summary and manifest |
| `make handoff-fast` | the same folders for the 1.25 GHz grade, under `build/handoff/fast/` |
| `make check-handoff-sdc`, `check-handoff-sdc-b`, `check-handoff-sdc-fast` | the resolved SDC of each mode timed alone in the open timer, against the level's own constraints |
| `make check-handoff-bad` | the hand-off SDC check and the timing summary on their bad inputs |
| `make final-fast` | the 1.25 GHz grade, laid out again at 800 ps, under `build/LEVEL_fast/` |
| `make path-classes-fast` | the worst setup path of each class of the grade |
| `make src-c` | revision C's RTL and testbenches, the committed ones with the patches in `eco/` applied, in `build/src_c/` |
| `make final-rxport-c final-rtmr-c` | revision C, the ECO on B's routed databases with spares, under `build/LEVEL_c/`, with a spare report and picture |
| `make check-own-c`, `check-own-c-bad` | every own check on revision C (flat timing with +20 ps on `tx_data`, the crossing and four-state benches on C's RTL), and its bad inputs |
| `make handoff-c`, `check-handoff-sdc-c` | revision C's hand-off folders under `build/handoff/c/` and their resolved SDC check |
| `make src-c1`, `final-rtmr-c1` | revision C1's sources (C's patches, then C1's) in `build/src_c1/`, and its metal ECO on C's routed top under `build/rtmr_c1/` |
| `make check-own-c1`, `check-own-c1-bad` | every own check on revision C1 over C's partition, with the mask comparison against C, and its bad inputs |
| `make check-masks-c1`, `check-masks-c1-bad` | C's and C1's GDS compared layer by layer, failing on any base layer, and a copy with one cell moved, which it must fail |
| `make handoff-c1`, `check-handoff-sdc-c1` | revision C1's hand-off folders under `build/handoff/c1/` and their resolved SDC check |
| `make check-own-d`, `check-own-d-bad` | every own check on revision D at both levels (flat timing with +20 ps on `tx_data`, every clock gate's test enable on `scan_en` in scan shift, the four-state and crossing benches on D's RTL, the top's own-logic power), and its bad inputs |
| `make handoff-d`, `check-handoff-sdc-d` | revision D's hand-off folders under `build/handoff/d/` and their resolved SDC check |
| `make image-rtmr-c1` | the picture of the west end with the spares that C1 uses and its nets (`doc/img/rtmr_c1_west.png`) |
| `make mutants-c`, `mutants-c1`, `mutants-d` | single-change mutants of the lines that revision C's, C1's or D's RTL patch adds, each through every run of the revision's bench, with the count each run catches, in `build/mutants/REV/mutants.txt`; a survivor fails it unless `eco/survivors_REV.txt` lists it |
| `make mutants-bad` | the mutant target on a bench that fails unmutated and on a run that leaves survivors unlisted, both of which it must fail |
| `make signoff` | the three revisions of both levels and the grade rebuilt and signed off one at a time, then C1 and both levels of D, then the project's checks of all six; `SIGNOFF_FLAGS=--release` for a release, `--record` to write the record, `SIGNOFF_FLAGS_FAST`, `SIGNOFF_FLAGS_C`, `SIGNOFF_FLAGS_C1` and `SIGNOFF_FLAGS_D` for the grade's, C's, C1's and D's runs alone |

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
| `eco/` | revision C's and C1's patches of the RTL, the top-level testbench and the crossing bench, and the list of mutants that may survive where a revision has one |
| `tb/` | top-level testbench, DDC agent, unit testbenches, scan and four-state benches, the list of open sign-off items (`tb/pending`) |
| `model/` | reference model and the proof of the forced parity pattern |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, scan, placement, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks, hand-off and timing summaries |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis and equivalence scripts, tool notes |
