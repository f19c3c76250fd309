.. ====================================================================
.. plan.rst  floorplan, clocking, power and margins
.. ====================================================================

===================================
Mollymawk-RTMR Implementation Plan
===================================

1 Design
========

This plan completes the block specification with the floorplan, the clock
trees, the power grid and the margins. The function, the latency budget,
the modes and the registers are in the Mollymawk-RTMR Block Specification
and the Mollymawk-RTMR Interface. The levels are ``rxport``, hardened once
and placed four times, and the top ``rtmr``.

2 Targets
=========

The specification's targets hold at the SS corner (0.63 V, 100 C) on the
core clock with 5% on-chip variation, and hold is checked at FF too. They
are listed in the following table.

======================== ==================== ====================
Target                   Revision A           Revision B (ECO)
======================== ==================== ====================
Setup                    met, 27 ps           met, 27 ps
Hold uncertainty         5 ps                 10 ps
Maximum transition       160 ps               110 ps
Hold buffers             < 10% of cell area   < 10% of cell area
SLVT cells               <= 28%               <= 28%
Static IR drop           3% in all            3% in all
======================== ==================== ====================

The SRAMs have a typical view only (0.7 V, 25 C). Their timing uses that
view with a 10% derate, and every figure that rests on them is an
estimate.

3 Sizes
=======

3.1 First Estimates
-------------------

The outline was first drawn from the estimates below. Utilization is
standard cells and macros over the placeable area. For ``rtmr`` that area
is the core less the partitions and the channels.

======================== =================================================
Item                     Estimate
======================== =================================================
rxport cells             20,000, about 3,000 um2 with scan flops
rxport SRAMs             4 x 6.08 x 16.8 um = 409 um2
rxport outline at 54%    (3,000 + 409) / 0.54 = 6,310 um2, 34 x 185 um
rtmr own cells           14,000, about 2,100 um2
rtmr SRAMs               4 x 8.36 x 28.0 um = 936 um2
rtmr strip at 52%        (2,100 + 936) / 0.52 = 5,840 um2
die                      about 150 x 224 um
======================== =================================================

The strip's height is set by the 64x64 SRAM, which is 28 um tall with its
pins on one edge. With two 2 um halos and a row of logic above and below
it needs about 38 um. The die width then follows from the strip's 52%
(5,840 / 39 = 150 um), and the partitions take their height from their own
54%. Four partitions of 34 um and three channels of 4 um give 148 um.

3.2 Redrawn from Synthesis
--------------------------

The sizes were redrawn from the first synthesis (run 01) with
``ALIGN_CANDIDATES`` = 16, and are listed in the following table.

======================== =================================================
Item                     Redrawn
======================== =================================================
rxport cells             20,361 synthesized, 22,673 routed, 3,427 um2
rxport outline           34.02 x 203.04 um, 56.9% at placement
rtmr own cells           8,248 synthesized, 10,327 routed, 1,488 um2
rtmr strip               31.32 um tall, with 1.08 um spare under the SRAMs
die                      150.12 x 237.60 um
placed cells in all      4 x 22,673 + 10,327 = 101,019
======================== =================================================

The strip is lower than the first estimate because the top's own logic
came to 8,248 cells against 14,000. The 64x64 SRAM with its halos then
sets the height (30.16 um), and 52% of the strip's area gives about the
same. The partition is taller than 185 um because its cells, with scan
flops, came to 3,380 um2 at placement against 3,000.

3.3 Frozen Outline
------------------

The outline was frozen at RTL freeze from the sizes of section 3.2, and
the floorplan scripts now take it as fixed dimensions (``outline_height``
of the partition, ``die_width`` and ``die_height`` of the top) instead of
deriving it from the netlist. Each dimension was derived once as listed in
the following table, with a core margin of 0.54 um on every side and
heights rounded up to a row pair of 0.54 um.

======================== ============================================== ============
Dimension                Derivation                                     Frozen
======================== ============================================== ============
rxport width             set by the register files and lane quarters    34.02 um
rxport core height       (3,174.3 + 408.6) um2 / 0.54 / 32.94 um        201.96 um
rxport outline           34.02 x (201.96 + 1.08) um                     6,907 um2
top core width           4 x 34.02 + 3 x 4.32 um                        149.04 um
top partition zone       1.08 + 203.04 + 1.08 um                        205.20 um
top strip                28.00 + 2 x 1.08 + 1.08 um, over the 28.76 um  31.32 um
                         that 52% of the strip's cells would need
top die                  150.12 x (205.20 + 31.32 + 1.08) um            35,669 um2
======================== ============================================== ============

The outline is a goal of both levels' sign-off (``die_area_um2`` at most
6,910 um2 and 35,670 um2). A later netlist must fit the frozen outline.
The floorplan stops when the partition's cells and register files need
more than 56% of its core or the top's strip needs more than 54%, and the
utilization check holds the routed layout to its target within 2 points
below and 65% above.

4 Floorplan
===========

The partitions stand in a row along the south edge in R0, with 4.32 um
channels that hold no cells. Below them a band of rows holds the top's
buffers for the receive and scan ports. Inside a partition the data flows
north: input registers and aligners in the lower part, checkers and deskew
logic above, and the four 32x46 SRAMs at the top, two flush with the west
edge (MY) and two with the east edge (R0), their pins facing the lane
logic. The top's strip runs across the die above the partitions. Its four
64x64 SRAMs stand as two facing pairs (MY on the left of each pair, R0 on
the right) against the top of the strip, with a logic island in each
pair. The housekeeping logic sits at the west end beside its pins, and the
``tx_`` pins and ``clk_core`` at the centre of the north edge. Every SRAM
keeps its pins on M4, and none is turned by 90 degrees. The partition
routes on M1 to M6 and the top on M1 to M7.

5 Clock Trees
=============

The partition's tree starts at its clock pin at the centre of its north
edge. The register files' clock pins are taken off before the tree is
built, and each is hung on its own BUFx12f at the depth of the nearby
leaves. At the top the tree reaches each partition's clock pin and the
strip's own sinks, and it is balanced against the partition's insertion
delay from its timing view, so that the partition's port registers and the
selector's registers are clocked together. ``clk_hk`` has a small tree at
the west end.

6 Power Grid
============

The partition has M1 rails doubled on M2, M5 straps at 6.48 um pitch and
M6 straps at 3.24 um, with its supply pins on M6 (62 a rail). The top adds
M7 straps at 4.32 um pitch over the partitions and an M8 and M9 mesh. The
block is fed at an assumed flip-chip bump array of 20 um pitch with 10 um
bumps, VDD and VSS in alternate columns, centred on the die. At 30 um the
drop was 3.0% on VDD and 3.55% on VSS at placement, so 20 um was chosen.
The 3% static limit is shared as 1% within the partition and 2% within the
top.

The top's sign-off drop is fed at the bumps, each taken as ten points
along the M9 strap under it, and not over the whole straps. Each
partition copy draws the power of the partition's own sign-off run at its
supply pins, so the top's grid carries the whole current (about 152 mW of
the 191 mW). The top's run must therefore follow a passing partition run,
and the project's summed-drop check fails where a copy draws less.

7 The 1.25 GHz Grade
====================

The grade is the same RTL laid out again with ``clk_core`` at 800 ps, as
the levels ``rxport_fast`` and ``rtmr_fast``. It ships after the B
stepping, so it carries revision B's hold uncertainty (10 ps) and
transition limit (110 ps) from its first run. The floorplan is the
base's: outline, macro places, channels and grid are built by the same
scripts, and every signal pin is moved onto the place that the base's
floorplan gave it. Synthesis runs against the 800 ps constraints with
the base's settings.

7.1 Port Budgets
----------------

The port budgets at 800 ps are listed in the following table. The PHY
and housekeeping budgets are absolute and do not follow the core clock.
The north share keeps the base's rule: the top takes 60% of the period
for the channel wire and the first selector level, and the partition
keeps the rest.

======================== ============================ ==================
Port group               Budget                       At 800 ps
======================== ============================ ==================
rx (receive PHY)         400 ps in and out            400 ps
tx (transmit PHY)        578 ps in and out            578 ps
ddc, ctl                 50% of the 10 ns clk_hk      5,000 ps
north outputs, inputs    60% of the period outside    480 ps outside,
                                                      320 ps inside
scan                     20% of the period            160 ps
======================== ============================ ==================

7.2 Worst Path of Each Class
----------------------------

The worst setup path of each class at SS, with the sign-off constraints,
is listed in the following table (``make path-classes-fast`` on the
routed layouts of run 12). The clock column gives the arrival of the
launching clock edge, or of an input's data, and the data column the
delay after it.

=========================== ======== ======== ======== ==============================================
Class                       Slack    Clock    Data     Worst path
=========================== ======== ======== ======== ==============================================
partition, internal         37.8     438.8    568.3    candidate syndrome to ``aligned_char``
partition, north outputs    58.0     412.6    142.2    ``stat_block_fail`` register to its pin
partition, reset input      75.5     811.0    158.1    ``rst_core_n`` to the reset register
partition, configuration    82.6     809.9    147.5    ``cfg_three_lane`` to its register
top, register file reads    34.5     646.5    464.1    64x64 read to the parity remainder
top, internal               27.4     566.8    584.6    parity remainder to parity remainder
top, partition pins         48.0     675.4    27.9     ``rx_locked`` feed-through to the rx pin
top, transmit outputs       69.1     493.8    28.1     ``tx_data`` register to its pin
=========================== ======== ======== ======== ==============================================

Timed flat, the transmit outputs decide. Their budget counts from the
mean clock arrival over every register of the block, and in the flat
netlist the register nearest that mean stands in a partition behind two
clock gates. Its clock shares only the root with the output registers,
so the 5% derate acts on both whole branches. On the first grade layout
the outputs held +49.8 ps at the top alone and -16.4 ps flat.

7.3 Where the Time Came From
----------------------------

The period is 88.8 ps shorter than the base's. The time was found as
follows.

- Partition. Synthesis against 800 ps and repair with SLVT allowed closed
  it without other changes, at +43.3 ps at sign-off (run 12), against
  +84.0 ps at 888.8 ps.
- Transmit outputs. The 72 output registers are SDFHx4 in SLVT, 40 ps
  faster from clock to output than the SDFHx1 that synthesis gives.
  Each also drives the next scan input, which now sits behind a buffer of
  its own, so that hold repair pads the scan path and not the port path.
  Layout times the outputs against 75 ps more output delay than the
  sign-off constraints, the gap seen between flat and top-alone timing
  (``constraints/rtmr_fast_flow.sdc``). Flat setup went from -16.4 to
  +13.7 ps.
- Register file reads. Hung at the depth of the leaves, a 64x64 register
  file was clocked up to 59 ps after the parity registers that its reads
  feed. Its writes kept 61 ps and its inputs' hold 99 ps. The clock
  buffer of each register file now hangs one tree buffer higher, except
  where that net is a clock gate's output. The reads went from +13.7 to
  +34.5 ps.
- Hold repair. At the top it pads only the ends under its 11 ps margin.
  The default padding had put 1,050 hold buffers into the top, three of
  them on a north bus path that kept 85 ps of hold, and about 240 now
  serve. The top went from +17.6 to +37.1 ps at sign-off.

7.4 SLVT Share and Leakage
--------------------------

The threshold voltage mix of the routed grade (``scripts/vt_share.tcl``)
is listed in the following table. The cost is the leakage of the SLVT
cells over LVT cells of the same size, in the same session. The register
files have a typical view only, so their leakage is the same at every
corner.

=========== ======= ======= ======= ================ ================
Level       RVT     LVT     SLVT    Leakage, TT      SLVT cost, SS
=========== ======= ======= ======= ================ ================
rxport      95.45%  4.32%   0.24%   0.520 mW         0.003 mW
rtmr        79.18%  11.70%  9.12%   0.534 mW         0.084 mW
=========== ======= ======= ======= ================ ================

Against the limit of 28% of cells, the top uses a third. Four copies of
the partition and the top together spend under 0.1 mW of leakage at SS
on SLVT.

8 Revision C
============

Revision C is an ECO on revision B's routed databases at both levels, as
``rxport_c`` and ``rtmr_c``. It adds a block-error event for each port
and a metal-programmable ``REVISION`` at the top, takes the grade's
transmit output stage, and puts spare cells into both levels so that a
metal-only stepping can make a fix of about this size. The RTL and
testbench changes are patches applied to a copy (``eco/``), and A, B
and the grade keep their RTL, scripts and layouts. The targets are
revision B's.

8.1 The Change at the Top
-------------------------

The new logic is a module of its own (``flow/rtmr/eco_c_patch.sv``)
whose inputs are the QN pins of B's flops and the nets on two flops' D
pins, mapped by synthesis into 98 cells, 16 of them flops. The ECO
copies its cells into B's database, gives each new flop the clock leaf
and scan enable of a flop of its own domain, and stitches it into that
flop's chain just ahead of it. The routed netlist is proved equal to the
patched RTL, and sign-off's equivalence compares it with the netlist
that synthesis makes from the patched RTL.

The eight ID bits stand as sixteen tie cells side by side in one free
run beside the housekeeping logic, each bit's high cell next to its low
cell. The unused cell of each pair has its output open and, like the
spares, is never sized, moved or removed.

Patch loads more than 8 um from an existing driver, and patch nets that
cross the strip (port 3's failed-block flags reach the housekeeping logic
from about 90 um east), are driven through a buffer placed at the
driver. Repair works on estimates for these rerouted nets, and without
the buffers the extraction read 113 to 132 ps against the 110 ps limit.

8.2 Transmit Output Stage
-------------------------

The 72 ``tx_data`` registers are SDFHx4 in SLVT, and their output
inverter and port buffer are SLVT at the same drive. On B's DEF, 25 of
the 72 registers had the six free sites beside them that the wider cell
needs. The placer moved 60 registers, and every one of them is counted
as moved. Each scan input that a register drives sits behind a buffer of
its own (69 of the 72 drive one), so that hold repair pads the scan path
and not the port path. Swaps to another threshold voltage keep their
place.

On ``tx_data[27]`` the launch path fell from 654.5 to 561.7 ps. The
register's clock arrives 4.2 ps later under the larger clock pins, its
clock-to-output fell from 123.1 to 54.5 ps, and the inverter and port
buffer from 66.2 to 37.8 ps. The required time moved by 0.1 ps. In B the
SDFHx1 drove the port's inverter, its own enable logic and the next scan
input from one QN pin, which is why the stage gained more than the 35 ps
that was budgeted.

8.3 Spare Cells
---------------

The spare groups of both levels are listed in the following table. A
group's inputs are tied to its own tie-low cell, its flops' clock pins
too, and its outputs are open. The high tie cell of each group is left
open for a later wire.

============== ======= ======= ============================================== ===================================
Level, group   Groups  Cells   Mix of each group                              Place
============== ======= ======= ============================================== ===================================
rtmr, bank     3       126     6 SDFHx1, 3 AO22, 3 OA22, 2 AO21, 2 OA21,      beside the housekeeping registers
                               2 AND4, 2 OR4, 2 NAND2, 2 NOR2, 4 INVx2,       (west end) and in each register-file
                               4 BUFx2, 2 BUFx4, 2 HB2, 2 HB4, 2 TIEHI,       pair's logic island
                               2 TIELO
rtmr, spread   4       40      1 SDFHx1, 1 AO22, 1 OA22, 1 AND4, 2 INVx2,     lower and upper half of the centre
                               1 BUFx2, 1 HB2, 1 TIEHI, 1 TIELO               and of the east end
rxport         19      228     2 SDFHx1, 1 AO22, 1 OA22, 1 AND4, 1 OR4,       one every 10.6 um up the core,
                               2 INVx2, 1 BUFx4, 1 HB2, 1 TIEHI, 1 TIELO      alternately west and east
============== ======= ======= ============================================== ===================================

The top's 166 spares are 1.53% of B's 10,816 placed cells, and the
partition's 228 are 1.00% of 22,709. Every point of the partition's
core is within 18 um of a group. The places are shown in
``doc/img/rtmr_c_spares.png`` and ``doc/img/rxport_c_spares.png``.

9 Revision C1
=============

Revision C1 is a metal-only stepping of C's top, as ``rtmr_c1``. Every
cell of ``rtmr_c`` keeps its master, place and orientation, fill
included, and only wires and vias change. It reads 0x04 in ``REVISION``
and re-arms ``ctl_irq_n`` after every write to ``IRQ_STATUS``
(specification, section 4.8). The partition is C's, so ``rtmr_c1``
stands over four ``rxport_c`` and its sign-off reads their layout and
report. The RTL and testbench changes are patches applied after C's
(``eco/rtl_c1.patch``, ``eco/tb_c1.patch``), and the layout is a
scripted ECO on C's routed database (``make final-rtmr-c1``).

9.1 The Change in Metal
-----------------------

Four spares of the west bank and three ID cells take the change. The
spare buffer BUFx2_1 carries the ``IRQ_STATUS`` write decode into the
bank, the spare flop SDFHx1_0 holds it for one more cycle, INVx2_0
turns the flop's QN, and OR4x1_1 adds the decode and its held copy to
the old D input of the ``ctl_irq_n`` register. The OR4's fourth input
stays on the bank's tie-low cell. The three ID bits move to the other
tie of their pair. The cells whose connections change are listed in
the following table.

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
``eco_c_long_13649``, ``23650``, input from the other tie of bits 0, 1 and 2
``33651``
=============================== ================================================

The spare flop joins the housekeeping leaf that clocks its neighbours,
the tree's only new sink, and is stitched into their chain in front of
``frl_rate[0]``, so its chain grows by one. The held strobe needs no
reset, because the write decode is low while the housekeeping domain is
in reset and the ``ctl_irq_n`` register is held high by its own reset.

9.2 Taps
--------

Each net that C1 connects to was measured on C's DEF and with C's
sign-off parasitics before the cells were chosen, and again on C1
(``scripts/eco_taps.tcl``, transition at SS with the scan case analysis
lifted). The write decode is a NOR2x1 about 11 um east of the bank with
34 ps of margin, so it takes one load only, the bank's spare buffer
nearest to it, which then drives the flop and the OR4. The other taps
lie within 8 um of their drivers or on strong drivers. The values are
listed in the following table.

============== ======================== ========= =========== ===========
Tap            Driver                   Distance  Before      After
============== ======================== ========= =========== ===========
Write decode   NOR2x1 ``_13632_``       9.6 um    76.2 ps     100.2 ps
Old D net      AND2x2 ``eco_c__129_``   5.8 um    23.6 ps     14.8 ps
Chain input    SDFHx1 ``frl_rate[1]``   1.5 um    54.0 ps     53.4 ps
Clock leaf     BUFx12f leaf 4           4.5 um    38.5 ps     39.0 ps
Scan enable    BUFx5 ``load_slew547``   7.4 um    92.9 ps     96.7 ps
============== ======================== ========= =========== ===========

The old D net got faster because it no longer runs 16 um west to the
``ctl_irq_n`` register. The OR4 now drives that run.

9.3 Routing and Masks
---------------------

The touched nets keep their wires, and the incremental route replaces
only what no longer fits their pins. Thirteen nets changed, four of
them new. The decode's branch to the bank climbs to M6 over the dense
housekeeping rows, and every other change stays on M1 to M4. A
comparison of C's and C1's GDS (``make check-masks-c1``) lists the
layers that changed, and no base layer is among them.

9.4 Spare Cells After C1
------------------------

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

The west bank keeps five flops and 33 gates, buffers, delay cells and
ties for a later stepping of the housekeeping logic. The picture of the
west end (``doc/img/rtmr_c1_west.png``) shows the bank's unused spares
in one colour and the used spares with every net that C1 connects in
another.


10 Revision D
=============

Revision D has C1's function with ``REVISION`` at 0x05 and is laid out
afresh from its own RTL at both levels, on A's outlines, macro places and
pins, with C's targets. Its purpose is power: each level's own logic at
the workload must come down by at least 15% from C's. Power is sign-off's
figure on the workload run at the typical corner with the layout's
parasitics, and the partition's activity comes from ``u_rxport1``, the
port that the workload selects (review row RD3).

10.1 Where C's Power Goes
-------------------------

C's power by group is listed in the following table, from the release
1.3 sign-off runs broken down by ``scripts/power_breakdown.py``
(``runs/power/revision_c.rst``). The register files' figure holds the
part that their timing view gives and the fixed 1.5 mW and 2.5 mW a file
that sign-off adds.

======================= ================ ========================
Group                   rxport_c (mW)    rtmr_c own logic (mW)
======================= ================ ========================
clock network           1.22             0.89
registers               2.44             1.87
combinational logic     3.47             1.97
register files, view    24.82            24.80
register files, fixed   6.00             10.00
total                   37.95            29.53 + 10.00
======================= ================ ========================

The register files' timing view charges an energy on every edge of
``rclk`` and of ``wclk``, so a file clocked on every cycle draws about
6 mW whether it is accessed or not. That is 78% of the partition's logic
figure and 84% of the top's. The plan had taken the register files as
their fixed figures alone, which the breakdown shows to be wrong. The
candidate banks come next at 2.2 mW, 1.8 mW of it in the syndrome logic
that the shared input word drives while the bank's clock is gated. On
port 1 the partition reads 37.94 mW against 37.95 mW on port 0.

10.2 Fixes
----------

The fixes were chosen from that table, largest first, and each one's
gain was measured on routed layouts of both levels, a step at a time
(``runs/power/revision_d_steps.rst``). Sign-off's power check needs routed
wires and stops on a placed layout, and the flow routes a level in one
to two minutes, so the steps were judged there. The gains are listed in
the following table.

========================================= ================ ================
Fix                                       rxport_d (mW)    top own (mW)
========================================= ================ ================
C1's RTL laid out by D's flow             38.02            29.64
register files' read and write clocks     -17.41           -19.60
  gated on their enables
candidate banks' inputs held while the    -2.71            -0.08
  lane is locked
gates on valid and take, idle port hold   -0.25            -0.53
wider clock tree leaves                   +0.03            -0.14
downsizing after hold repair (not kept)   +0.01            +0.19
========================================= ================ ================

The register files' gates take each file's clock only in cycles with a
write or a read. Deskew writes a word every second valid character and
the elastic buffer every third, so the files' view power falls by 70% at
the partition and by 79% at the top. The candidate banks' character
kinds move behind a gate that opens on a valid word of an unlocked lane,
and their payload is masked while the lane is locked, so the banks'
logic stands still after lock. The top's differences under about 0.1 mW
between layouts of the same RTL are the layout's own variation.

Downsizing (``repair_timing -recover_power`` after hold repair on global
routes, with a 100 ps transition bound and 20 ps of setup kept) resized
no cell at either level, and the hold repair after it added 59 and 39
buffers, so it is not used. Review row RD5 therefore binds nothing in D.

10.3 Clock Trees
----------------

D's tree builder may drive up to 80 sinks from a leaf and aims at 75 ps
at the slow corner, where C aimed at 60 ps with 64 sinks. On C1's RTL
this took the partition's tree from 178 buffers to 118 at placement, but
on D's RTL, whose new gates each start a gated branch, the partition's
tree keeps 183 buffers against 182, and its power is unchanged. At the
top the tree falls from 125 buffers to 89 and from 0.92 to 0.76 mW. The
clock-pin slew at typical that sign-off extracts is 44.3 ps at the
partition, below the 52 ps aimed at and the 60 ps limit (review row RD4).

10.4 Layout
-----------

Both levels keep A's floorplan. The partition's new input ``cfg_hold``
takes the nearest free place on the north edge beside the pins that keep
A's places. C's spare plans are placed again in free sites after
legalization and fixed, 228 cells in 19 groups in the partition and 166
in seven groups at the top, and the eight ID pairs stand side by side by
the housekeeping registers. During global placement a partial blockage
of 14 by 8 um stands where the west bank will go. The placer left it
free of logic, so the bank and the ID pairs stand in an empty patch
with the housekeeping logic around it, and a later metal fix there has
routing room on the lower layers.

A register file's clock pin that its own gate drives stays on the gate
through the clock tree stage, at D's levels alone, since the rule also
moved A's lane-3 files, which hang on the idle lane's gate. The top's scan enable had 78 pins of the
selector's first level behind one BUFx12f at 133 ps, and such a net is
now split. M2 keeps a reserve of 10% at the top after two one-track
overflows by the second register file.
