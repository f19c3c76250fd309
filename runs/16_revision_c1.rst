.. ====================================================================
.. 16_revision_c1.rst  revision C1 as a metal-only stepping of C
.. ====================================================================

================================
Run 16: Revision C1
================================

1 Change
========

Revision C1 reads 0x04 in ``REVISION`` and re-arms ``ctl_irq_n`` after
every write to ``IRQ_STATUS``: the pin is held high for the two
housekeeping cycles after the write's cycle, and then follows the set and
enabled bits again (specification, section 4.8). It is a metal-only
stepping of C's top, ``rtmr_c1`` over ``build/rtmr_c``, made by
``flow/rtmr/eco_c1.tcl`` through ``flow/common/metal_eco.tcl``. Four
spares of the west bank take the re-arm and three ID bits move to the
other tie of their pair. No cell is added, removed, moved or resized, and
the partition is C's: ``rtmr_c1`` stands over four ``rxport_c`` and its
sign-off reads their layout and report. The RTL and testbench changes are
``eco/rtl_c1.patch`` and ``eco/tb_c1.patch``, applied after C's in
``build/src_c1``.

2 Causes and Fixes
==================

2.1 Function
------------

The held copy of the write strobe is a register without reset. The write
decode is low while the housekeeping domain is in reset, and the
``ctl_irq_n`` register is held high by its own reset, so the held copy
needs none, and no reset net is tapped. The ``irq`` run checks
``ctl_irq_n`` against the model at every housekeeping edge in 19 re-arm
cases, ``hk_reset_in_pulse`` among them.

The first bench patch passed C's second-event trials with a clear of
bits 7:4 that never took, because the re-arm pulse alone gives those
trials their one rise and one fall. The trials now compare ``ctl_irq_n``
cycle by cycle and need the pin high after the two re-arm cycles before
the second event shows, and a hand-made clear that does not take fails
them.

2.2 Cells and Taps
------------------

Each net that C1 taps was measured on C's DEF and with C's sign-off
parasitics before the cells were chosen, and again on C1
(``scripts/eco_taps.tcl``, transition at SS with the scan case analysis
lifted). The ``IRQ_STATUS`` write decode is a NOR2x1 about 11 um east of
the bank with 34 ps of margin, so it takes one load only: the bank's
spare buffer nearest to it, BUFx2_1, which then drives the flop and the
OR4. The other taps lie within 8 um of their drivers or on strong
drivers. The taps are listed in the following table.

============== ======================== ========= =========== ===========
Tap            Driver                   Distance  Before      After
============== ======================== ========= =========== ===========
Write decode   NOR2x1 ``_13632_``       9.6 um    76.2 ps     100.2 ps
Old D net      AND2x2 ``eco_c__129_``   5.8 um    23.6 ps     14.8 ps
Chain input    SDFHx1 ``frl_rate[1]``   1.5 um    54.0 ps     53.4 ps
Clock leaf     BUFx12f leaf 4           4.5 um    38.5 ps     39.0 ps
Scan enable    BUFx5 ``load_slew547``   7.4 um    92.9 ps     96.7 ps
============== ======================== ========= =========== ===========

The four new nets read 22, 51, 19 and 38 ps. The old D net got faster
because the OR4 now drives its run of 16 um west to the ``ctl_irq_n``
register. No hold or transition repair was needed, so no spare delay
cell or buffer beyond BUFx2_1 was wired in.

2.3 Clock and Scan
------------------

The spare flop's clock pin moved from the bank's low tie to
``clknet_leaf_4_clk_hk``, the leaf of its chain neighbours, whose sinks
went from 41 to 42. The tree keeps its cells, places and topology, and
sign-off's ``clock_tree`` comparison names the flop as its one change.
The flop is stitched into housekeeping chain 19 between ``frl_rate[1]``
and ``frl_rate[0]`` of ``g_scdc[1]``, as flop 103 of 578. Its scan
enable comes from the same buffer as its neighbours'.

2.4 Routing and Masks
---------------------

The touched nets keep their wires, and the incremental route replaces
only what no longer fits their pins. Thirteen nets changed, four of them
new. The decode's branch to the bank climbs to M6 over the dense
housekeeping rows, and every other change stays on M1 to M4. Five
attempts to keep that branch lower all failed:

- global and detailed routing held to M2 to M3 or M2 to M4 left 2,013 to
  9,990 router violations;
- global-route adjustments that closed M4 to M7 or M5 to M7 changed
  nothing;
- the decode's wire destroyed and routed again with M2 to M4 or M2 to M3
  came back on M6;
- four other spare buffers of the bank (BUFx4_0, BUFx2_2, BUFx2_3 and
  HB2xp67_0) gave the same climb.

Routing the branch on a special net, drawn by hand, was not tried.

2.5 Sign-off Configuration
--------------------------

Sign-off counts a cell only while it drives or loads a signal net, so
the ID change reads as three tie cells added and three removed (review
row RM1). ``signoff/rtmr_c1.toml`` starts at C's DEF, keeps
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``netlist``, and names the 15 cells whose connections
change as exceptions, each with its reason. Its goals are three cells
added and three removed, and none moved or resized.

3 Cells Whose Function or Connection Changed
============================================

The cells are listed in the following table.

=============================== ================================================
Cell                            Change
=============================== ================================================
``spare_bank_west_BUFx2_1``     A from the bank's low tie to the write decode
``spare_bank_west_SDFHx1_0``    D from the buffer, CLK from the low tie to
                                ``clknet_leaf_4_clk_hk``, SE to ``net547``, SI
                                from ``g_scdc[1]`` ``frl_rate[1]``
``spare_bank_west_INVx2_0``     A from the flop's QN
``spare_bank_west_OR4x1_1``     A from the old D net, B from the buffer, C from
                                the inverter, D still on the low tie
``u_config_regs.irq_n``         D from the OR4
``g_scdc[1]`` ``frl_rate[0]``   SI from the spare flop's QN
``u_revision_id`` bits 0 and 1  net moved from the high to the low tie
``u_revision_id`` bit 2         net moved from the low to the high tie
=============================== ================================================

4 Masks
=======

``make check-masks-c1`` compares C's and C1's GDS layer by layer
(``scripts/gds_layers.py``). The layers that differ are listed in the
following table, from its report. No base layer differs.

====== ========== ======== ===========
Layer  Name       Shapes   Instances
====== ========== ======== ===========
19/0   M1         0        118
20/0   M2         250      309
21/0   V1         0        118
25/0   V2         0        191
30/0   M3         202      247
35/0   V3         0        56
40/0   M4         42       59
45/0   V4         0        3
50/0   M5         4        5
55/0   V5         0        2
60/0   M6         1        2
====== ========== ======== ===========

::

   PASS no base layer differs, 11 metal and via layers differ (top rtmr, 213 and 213 cells)

The check fails on a copy of C's GDS with one logic cell moved by a
site (``make check-masks-c1-bad``), and lists M3 alone for a copy with
one M3 wire lengthened (``make check-masks-metal``).

5 Spare Cells
=============

What each group of the top had in C, what C1 used and what remains are
listed in the following table. The partition's 19 groups are unchanged,
with 228 cells.

============== ====== ===================================== ==================================================
Group          Had    Used by C1                            Remains
============== ====== ===================================== ==================================================
bank_west      42     SDFHx1, BUFx2, INVx2, OR4 (one each)  5 SDFHx1, 3 AO22, 3 OA22, 2 AO21, 2 OA21, 2 AND4,
                                                            1 OR4, 2 NAND2, 2 NOR2, 3 INVx2, 3 BUFx2, 2 BUFx4,
                                                            2 HB2, 2 HB4, 2 TIEHI, 2 TIELO
bank_island_0  42     none                                  42, the bank mix
bank_island_1  42     none                                  42, the bank mix
spread_0 to 3  10     none                                  10 each, the spread mix
ID ties        16     three nets moved                      8 open ties: the high ties of bits 0, 1 and 3 to 7
                                                            and the low tie of bit 2
============== ====== ===================================== ==================================================

The picture of the west end (``doc/img/rtmr_c1_west.png``, ``make
image-rtmr-c1``) shows the bank's unused spares and the used spares with
every net that C1 connects.

6 Flat Timing Before and After
==============================

Flat timing across the hierarchy over ``rxport_c``
(``check-flat-timing`` with ``CHECK_REV=c`` in run 14 and
``CHECK_REV=c1`` here) is listed in the following table.

============================== ============ ============
Figure                         C            C1
============================== ============ ============
Setup at SS, worst             +67.6 ps     +67.6 ps
Setup at SS, ``tx_data``       +88.6 ps     +88.6 ps
Hold at SS, worst              +28.6 ps     +28.6 ps
Hold at FF, worst              +10.5 ps     +10.5 ps
============================== ============ ============

The re-arm's paths are short housekeeping paths at 10 ns and do not
reach the worst paths of either clock.

7 Whole Run
===========

``rtmr_c1`` was signed off with ``--record`` in the working build at
commit 2404493, over ``rxport_c`` signed off in the same build, in
16 minutes at ``-j 10``::

   SIGNOFF PASS rtmr_c1: 31 passed; not applicable: antenna, rebuilt, record

The main figures are listed in the following table, against C's run 14.

============================== ================ ================
Figure                         rtmr_c           rtmr_c1
============================== ================ ================
Setup at SS                    +72.8 ps         +72.8 ps
Hold at FF, 10 ps              +9.4 ps          +9.4 ps
Worst transition               104.4 ps         104.4 ps
Static IR drop, VDD / VSS      1.47 / 1.55%     1.47 / 1.55%
Power                          191.3 mW         191.3 mW
Wire length                    60,947 um        60,966 um
Placed cells                   11,215           11,215
Cells added / removed          381 / 0          3 / 3
Cells moved / resized          60 / 239         0 / 0
Nets rerouted                                   13
Coverage, lines / branches     99.1 / 98.6%     99.1 / 98.6%
Mutants, all / control         28/30, 19/20     28/30, 19/20
Link rate, latency             48.0 Gbps, 15    48.0 Gbps, 15
============================== ================ ================

``[frozen]`` passed its eight items, with one change allowed in the
clock tree and 15 in the netlist, and every exception matched a change.
The five faults of ``rtmr_c1.toml`` failed the bench: a re-arm of one
cycle, a re-arm on ``IRQ_MASK`` writes and a clear that wins over a
block error in its cycle (each in ``irq``), C's forced second parity
(``failed_blocks``) and its stalled-port fill (``port_switch``). The
drawn mutants' survivors are those of revision A (#20, #22 and #99).

The project's checks of C1 passed on the same layouts (``make
check-own-c1``): flat timing as in section 6, hold buffers 2.10% and
5.54% of cell area, SLVT 0% and 1.93% of cells, utilization 54.09%, a
summed drop of 2.08% (VDD) and 2.22% (VSS) with every partition copy
drawing the 37.95 mW of its own run, all 20 chains shifted with the
spare flop as flop 103 of chain 19, the four-state reset, the crossing
resets and the bump feed, and the mask comparison of section 4. Each of
its 15 bad inputs failed (``make check-own-c1-bad``). ``make handoff-c1``
built ``build/handoff/c1`` from the same layouts, and
``check-handoff-sdc-c1`` timed its 12 resolved SDC files within 0.05 ps
of C1's constraints (the farthest 0.05 ps apart, at the rounding of the
timer's report).

8 Mutants of the New Lines
==========================

The mutants of the lines that C's and C1's RTL patches add are made from
the patched copy by ``scripts/eco_mutants.py``, and every mutant runs
through every run of the revision's bench (``make mutants-c``, ``make
mutants-c1``, four jobs). C's 75 hand-made mutants of run 14 were not
kept, so the generated set replaces them.

The first run on C's bench caught 80 of C's 85 mutants. The five
survivors showed two weaknesses of C's bench: ``IRQ_STATUS`` bits 1 and 3
were never read back after their events (#27, #29), and bits 3:0 were
never read after a housekeeping reset before they were cleared (#35,
#36, #38). C's bench patch now reads bit 1 after the deskew run's errors
and bit 3 after the link-training run's request changes, each enabled on
``ctl_irq_n`` and cleared, and compares all eight bits after the ``irq``
run's housekeeping reset. The runs then caught every mutant of both
revisions, with none refused or undecided. The count that each bench run
caught is listed in the following table; the other runs caught none.

================== ============ ============ ============
Bench run          C, before    C, after     C1
================== ============ ============ ============
``irq``            77           81           38
``port_switch``    10           10           20
``reset_hk``       7            7            17
``deskew``         0            33           23
``link_training``  0            19           24
Caught             80 of 85     85 of 85     42 of 42
Wall time          1,143 s      1,115 s      620 s
================== ============ ============ ============

Each mutant ran with seed 1 only. C1's mutants #11 and #13, a clear value
of bit 1 or 3, fall only to the tests added to C's bench, which C1's
inherits. ``make mutants-bad`` fails on a bench that fails unmutated and
on a run of ``link_training`` alone, which leaves 66 survivors unlisted.

9 Not Checked
=============

The routed netlist of C1 is proved equal to the resynthesized netlist by
sign-off's ``equiv`` check and matched to the RTL by its ``rtl`` check.
The project's own proof of the routed netlist against the RTL gave no
answer in three jobs, where C's proves in seconds (the tool notes,
section 9). The register files have a typical view only, so figures on
their paths are estimates. The re-arm pulse was checked in the bench and
in sign-off's gate-level runs, not at the pin of a host. The bench finds
the write's cycle from the first ``IRQ_MASK`` write of a case, so a case
cannot fail in that cycle, and the housekeeping reset in the pulse
releases the bus, whose acknowledge is not checked there. Routing the
decode branch below M5 on a special net was not tried.
