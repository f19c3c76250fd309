.. ====================================================================
.. integration.rst  notes for chip integration
.. ====================================================================

==================================
Mollymawk-RTMR Integration Notes
==================================

1 Block
=======

The block is delivered as the top ``rtmr`` with four placed copies of the
hardened partition ``rxport`` inside it. Chip integration sees one
rectangular block with the ports of the Mollymawk-RTMR Interface, section 1.
The partitions sit along the south edge, each above its receive PHY, and
the transmit PHY sits at the centre of the north edge.

2 Clocks
========

``clk_core`` enters at the centre of the north edge and ``clk_hk`` at the
west edge. The two clocks are asynchronous, and every crossing inside the
block is synchronized.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The PHYs must therefore be clocked with the block's
mean insertion delay added to their own clock, so that the receive and
transmit budgets of the following table hold at the pins.

============== ========================= ===============================
Ports          Delay outside the block   Time left inside the block
============== ========================= ===============================
``rxP_data``,  400 ps input delay        488.8 ps from the pin
``rxP_valid``
``rxP_locked`` 400 ps output delay       488.8 ps to the pin
``tx_data``    578 ps output delay       310.8 ps to the pin
``tx_ready``   578 ps input delay        310.8 ps from the pin
``ddc_``,      5 ns                      5 ns
``ctl_``
============== ========================= ===============================

The insertion delay that the PHYs must match is measured on the routed
top and given in the run record of that run.

3 Resets and Straps
===================

``rst_core_n`` and ``rst_hk_n`` may be asserted at any time and in any
order. Each is released inside the block through its own synchronizer.
The straps ``ctl_strap_addr`` and ``ctl_strap_port`` must be stable while
``rst_hk_n`` is low and must not change while the block runs.

The DDC inputs ignore a single spike shorter than 10 ns. The pads of the
DDC lines must suppress longer spikes, up to the 50 ns that I2C Fast-mode
Plus asks of an input.

4 Test
======

``scan_mode`` must be tied low in the application. In scan shift both
clocks run at 100 MHz, ``scan_mode`` and ``scan_en`` are high, and the 20
chains are reached through ``scan_in`` and ``scan_out``. Chains 0 to 15 have
their pins on the south edge under the partitions, and chains 16 to 19 on
the west edge. Every chain inverts its data at each scan flop, because the
ASAP7 scan flop has only an inverted output.

5 Power
=======

The grid carries VDD and VSS and ends in an M8 and M9 mesh at the top. The
block is fed at an assumed flip-chip bump array. The static IR drop limit
of 3% is shared as 1% within the partitions and 2% within the top, since
the drops add. The SRAMs are taken as 1.5 mW for each 32x46 and 2.5 mW for
each 64x64.

6 Hand-off Folders
==================

Each revision is handed off as one folder per level, ``handoff/a/rxport``,
``handoff/a/rtmr``, ``handoff/b/rxport`` and ``handoff/b/rtmr`` under the
build folder (``make handoff``). A folder holds the files of the following
table, named after its level (``LEVEL``).

============================ ===============================================
File                         Contents
============================ ===============================================
``LEVEL.odb``                routed layout database
``LEVEL.def``                routed layout, for tools that do not read the
                             database
``LEVEL.gds``                layout, with the partitions' layout merged in
                             at the top
``LEVEL.v``                  routed netlist without fill, decap and tap cells
``LEVEL_ss.spef``, ``_tt``,  parasitics of each corner
``_ff``
``LEVEL_func_ss.sdc``, ...   resolved constraints of each mode and corner
``LEVEL_shift_ff.sdc``       (section 7)
``LEVEL.lef``                abstract
``LEVEL_ss.lib``, ``_tt``,   timing view of each corner
``_ff``
``timing_summary.txt``       signed-off slack and transition
``MANIFEST.txt``             size and SHA-256 of every file above
============================ ===============================================

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same values and the corners differ by their cell libraries
alone. The register files have no layout and stay empty in the GDS.

6.1 Manifest
------------

The manifest names the commit that the folder was built from and states
whether the work tree was clean, and it lists the paths that differed when
it was not. A folder built from a tree that was not clean must not be
released. Each file is listed with its size in bytes and its SHA-256, so
that a copy can be checked with ``sha256sum``.

6.2 Timing Summary
------------------

The timing summary gives the worst and total negative slack of setup and
hold, and the worst transition, for each mode at SS and FF, with the start
and end of each worst path. Every figure is taken from the level's
sign-off run, and the summary is refused when that run was made on another
routed DEF than the one handed off, or when a report or section is
missing. The figures of revision A are listed in the following table.

====== ====== ====== ========== ========= ============== ==========
Level  Mode   Corner Setup WNS  Hold WNS  TNS (both)     Transition
====== ====== ====== ========== ========= ============== ==========
rxport func   SS     84.0 ps    30.9 ps   0              118.4 ps
rxport func   FF     213.2 ps   10.0 ps   0              61.7 ps
rxport shift  SS     7763.9 ps  30.9 ps   0              118.4 ps
rxport shift  FF     7874.6 ps  10.0 ps   0              61.7 ps
rtmr   func   SS     72.9 ps    34.8 ps   0              112.5 ps
rtmr   func   FF     194.3 ps   13.2 ps   0              72.3 ps
rtmr   shift  SS     222.6 ps   34.8 ps   0              112.5 ps
rtmr   shift  FF     540.9 ps   13.2 ps   0              72.3 ps
====== ====== ====== ========== ========= ============== ==========

7 Resolved Constraints
======================

The project's constraints count each port budget from the register clock
pin nearest the mean clock arrival, which a procedure of the sign-off tools
finds in the routed clock tree. The hand-off constraints need no such
procedure. They are written out from the routed netlist and its parasitics,
one file for each mode and corner, with the reference pin of each budget
given by name and each delay as a number. A plain timer reads them with
the cell libraries, the netlist and the SPEF of the same corner alone.

Each corner has its own file because the register nearest the mean is
chosen at one corner, as in each sign-off session. A pin chosen for all
three corners at once moved the partition's scan output budget by 2.6 ps
at SS in shift mode.

Times are in ps and loads in fF, as in the cell libraries. Clocks are
propagated, and each mode holds its own case analysis on ``scan_en`` and
``scan_mode``. The port drivers name ``BUFx4_ASAP7_75t_R`` without a
library, so that the timer takes the cell of the corner it has loaded.

The kit's clock-gate cells carry a ``when`` condition on their clock arc.
A timer that reads the sequential libraries as shipped takes the arc as
disabled while ``scan_en`` is held high, so in shift mode every register
behind a clock gate loses its clock (3,557 endpoints of the partition go
unconstrained). The sign-off timer reads the clock-gate arcs without the
condition, and the integrator's timer must do the same.

Each resolved file is timed once in the open timer against the level's own
constraints, at each corner in each mode, on the handed-off netlist and SPEF
(``make check-handoff-sdc``). The resolved file must read without a
message, leave no endpoint unconstrained, and give the same worst setup
and hold slack within 1 ps. An input without an input delay must start a
timed path, as the resets do, which are bounded by ``set_max_delay``
alone.

8 Partition Pins and Timing Views
=================================

The ports of ``rxport`` are listed in the Mollymawk-RTMR Interface,
section 2. Its pins are on M5 along the north and south edges, and its
supply pins are M6 straps. The partition's abstract covers its whole
outline of 34.02 x 203.04 um, and the top keeps a halo of 1.08 um around
it and channels of 4.32 um between the copies, which hold no cells.

Each pin is registered inside the partition. The budgets of the
partition's own constraints are listed in the following table. They are
counted from the partition's mean clock arrival.

=============================== ======================== ==================
Pins                            Input or output delay    Minimum delay
=============================== ======================== ==================
``rx_data``, ``rx_valid``       400 ps                   400 ps
``rx_locked``                   400 ps                   400 ps
``lane_*``, ``stat_*`` (out)    533.28 ps                0
``cfg_*``, ``rst_core_n`` (in)  533.28 ps                0
``scan_in``, ``scan_out``       20% of the period        20% of the period
=============================== ======================== ==================

The timing views ``rxport_ss.lib``, ``_tt`` and ``_ff`` are written from
the routed partition and its SPEF, one corner in each session, because a
view written with several corners loaded takes the slow clock-to-output
at every corner. They are written from the constraints without the port
driving cells, because a view would otherwise count the clock port's
driver (about 25 ps) into every arc. The top's views are written the same
way. Path exceptions with ``-through`` or ``-to`` are left out of a view,
so the top's view is tighter than the top on its crossing paths.

9 Clock Insertion
=================

The top's clock tree reaches the clock pin of each partition and is
balanced against the partition's insertion delay from its timing view, so
that the partition's port registers and the selector's registers are
clocked together. The PHYs must add the top's mean insertion delay to
their own clock. The mean arrivals of sign-off run 08 are listed in the
following table.

=================================== ========== ========== ==========
Mean clock arrival                  SS         TT         FF
=================================== ========== ========== ==========
``clk_core`` at the top's registers 429.3 ps   301.9 ps   230.1 ps
``clk_hk`` at the top's registers   121.8 ps   85.1 ps    65.2 ps
``clk_core`` inside the partition   315.2 ps   225.9 ps   174.9 ps
=================================== ========== ========== ==========

The top's port registers lie within 6.5 ps of the mean at SS. The top's
figure counts only its own registers, so a PHY that is aligned to it is
aligned to the partitions' port registers as far as the top's tree
balances them. Flat timing across the hierarchy is checked by the
project's own flat timing check.

10 Bump Array
=============

The top is fed at an assumed flip-chip bump array of 20 um pitch with
10 um bumps, VDD and VSS in alternate columns, centred on the die of
150.12 x 237.60 um. Each M9 strap runs under one column. The top's drop
analysis takes each bump as ten feed points along the strap under it. The
feed points are generated from the routed die area and checked against it
(``make check-bump-sources``), so a die of another size fails. A package
with another bump pitch or placement needs a new drop analysis.

11 IR Drop Share
================

The static drop limit of 3% is shared as 1% within the partition and 2%
within the top, because the drops add along the grid. The top's analysis
loads each partition copy with the power of the partition's own sign-off
run (37.9 mW each), so the top's grid carries the whole current of
191.1 mW. The drops of revision A are listed in the following table.

====== ========= ========= ========= =======
Rail   rxport    rtmr      Sum       Limit
====== ========= ========= ========= =======
VDD    0.614%    1.462%    2.075%    3%
VSS    0.666%    1.545%    2.211%    3%
====== ========= ========= ========= =======

12 Register-File Views
======================

The register files ``fakeregfile_32x46`` (four in each partition) and
``fakeregfile_64x64`` (four in the top) have a typical view only (0.7 V,
25 C). It is used at every corner with a 10% derate, early and late, on
their cell delays. The figures that rest on it are estimates, in
particular:

- the top's worst setup slack at SS (72.9 ps), whose path starts at the
  read data of a 64x64 register file;
- every path to and from the register files in the timing views and in
  flat timing;
- the register files' power (1.5 mW for each 32x46 and 2.5 mW for each
  64x64), and so the total power and both levels' IR drop.

A characterized view of the register files at SS and FF must replace the
typical one before these figures are taken as signed off.

13 Changes from A to B
======================

Revision B is a hold and transition ECO on the routed databases of
revision A. The hold uncertainty is raised from 5 ps to 10 ps and the
maximum transition is lowered from 160 ps to 110 ps, at both levels and
in both modes. The clock trees are frozen, and the macros, the partition
placement, the pins and the power grid are those of revision A. The
hold-buffer share stays below 10% of the cell area and the SLVT share at
28% or less. The changes are listed in the following table.

============================= ================ ================ ====================
Item                          Revision A       Revision B       Revision B measured
============================= ================ ================ ====================
Hold uncertainty              5 ps             10 ps            10 ps in every run
Maximum transition            160 ps           110 ps           met on every net
Worst transition, rxport      118.4 ps         at most 110 ps   106.0 ps
Worst transition, rtmr        112.5 ps         at most 110 ps   104.3 ps
Hold WNS at FF, rxport        10.0 ps          met at 10 ps     10.0 ps
Hold WNS at FF, rtmr          13.2 ps          met at 10 ps     10.0 ps
Flat hold WNS at FF           9.3 ps           met at 10 ps     11.2 ps
Flat setup WNS at SS          7.9 ps           met              0.8 ps
Hold buffers, rxport / rtmr   2.09% / 5.61%    below 10%        2.12% / 5.65%
SLVT cells                    0% / 0%          at most 28%      0% / 0%
Cells added, rxport / rtmr    none             3% of A          25 / 12
Cells moved, rxport / rtmr    none             2% of A          0 / 0
Clock trees                   built            frozen           unchanged
Macros and partitions         placed           unchanged        unchanged
Pins                          placed           unchanged        unchanged
Power grid                    built            unchanged        unchanged
============================= ================ ================ ====================

The measured figures come from the whole sign-off runs of revision B and
the project's checks on them (run 10). No RTL changed, so the
synthesized netlists of both revisions are the same.

14 The 1.25 GHz Grade
=====================

The grade is the same design laid out again with ``clk_core`` at 800 ps
(``build/handoff/fast``). Its partition keeps every pin of the base's
partition on the same place and layer, so the grade's partition fits
the base's top pin for pin, and the outline, the macros, the grid and
the bump array are the base's. Its layouts, netlists and views are its
own, and must not be mixed with the base's. The grade carries revision
B's 10 ps hold uncertainty and 110 ps transition limit. Its partition's
north budget is 480 ps outside and 320 ps inside, 60% and 40% of the
period as in the base. The grade's differences that an integrator sees
are listed in the following table.

============================= ================ ====================
Item                          Base (A and B)   Grade
============================= ================ ====================
Core clock                    888.8 ps         800 ps
North budget, outside         533.3 ps         480 ps
Partition power at its run    37.9 mW          42.1 mW
Top power                     191.1 mW         212.4 mW
Register file power, 32x46    1.5 mW           1.67 mW
Register file power, 64x64    2.5 mW           2.78 mW
tx_data output registers      SDFHx1           SDFHx4 in SLVT
SLVT cells, rxport / rtmr     0% / 0%          0.24% / 9.12%
============================= ================ ====================

The figures come from the release 1.1 runs (run 13).

15 Changes from B to C
======================

Revision C is an ECO on revision B's routed databases at both levels
(``build/handoff/c``). The ports, pins, outline, macros, power grid,
bump array and clock trees are B's, so C fits B's board and package
unchanged. The changes that an integrator sees are listed in the
following table.

============================= ==================== ========================================
Item                          Revision B           Revision C
============================= ==================== ========================================
``REVISION`` (0x01)           0x01                 0x03, from metal-programmable ID bits
``IRQ_MASK`` (0x07)           [3:0]                [7:0]
``IRQ_STATUS`` (0x08)         [3:0]                [7:0], bit 4 + P the block error of port P
Ports                         as listed            unchanged
Scan chains 17 and 19         353 and 569 flops    361 and 577 flops
tx_data output registers      SDFHx1 in RVT        SDFHx4 in SLVT
Spare cells, rxport / rtmr    none                 228 / 166
============================= ==================== ========================================

Firmware that was written for B runs on C, since bits [7:4] of
``IRQ_MASK`` reset to 0 and a block-error event then never reaches
``ctl_irq_n``. To watch the selected port alone, firmware sets only its
bit (bit 4 + P of ``IRQ_MASK``) and reads ``BLOCK_ERRORS_P`` for the
rate. A port with a lasting fault sets its bit again at each failed
block, so its bit is best left masked. Chains 17 (core) and 19
(housekeeping) each hold eight more flops, so B's scan patterns do not
apply to C. The spare flops have their clock tied low and are on no
chain.

16 Changes from C to C1
=======================

Revision C1 is a metal-only stepping of C's top (``build/handoff/c1``).
Every cell keeps its master, place and orientation, and the partition is
C's, so C1 fits C's board, package and partition views unchanged. The
changes that an integrator sees are listed in the following table.

============================= ==================== ========================================
Item                          Revision C           Revision C1
============================= ==================== ========================================
``REVISION`` (0x01)           0x03                 0x04
``ctl_irq_n`` after a write   follows the bits     held high for two housekeeping cycles
to ``IRQ_STATUS``                                  (20 ns) after the write's cycle
Ports, pins and outline       as listed            unchanged
Scan chain 19                 577 flops            578 flops, the held strobe's flop as
                                                   flop 103
Spare cells at the top        166                  162, four of the west bank used
============================= ==================== ========================================

A host whose interrupt input is edge-triggered sees a new falling edge
after each ``IRQ_STATUS`` write that leaves a set and enabled bit, and
must take a high level of at least 20 ns as the gap between two edges
(interface, section 3.2). A write to ``IRQ_MASK`` gives no pulse.
Chain 19 holds one more flop, so C's scan patterns do not apply to C1.

The mask layers that C1 changes against C are listed in the following
table, from the layer-by-layer comparison of their GDS (``make
check-masks-c1``). No base layer differs.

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

The shape column counts the shapes on the layer that only one of the
two layouts holds, and the instance column the placements that only one
holds (vias among them), on each layer of the placed cell.


17 Changes from C1 to D
=======================

Revision D is laid out afresh from its own RTL at both levels
(``build/handoff/d``), with A's outlines, macro places and pin sides at
both levels. Its function is C1's, and its purpose is power. The changes
that an integrator sees are listed in the following table.

============================= ==================== ========================================
Item                          Revision C1          Revision D
============================= ==================== ========================================
``REVISION`` (0x01)           0x04                 0x05
Top ports and pins            as listed            unchanged
Partition pins                as listed            one more input, ``cfg_hold``, on the
                                                   north edge (interface, section 3.3)
Start of a port switch        on the core-side     five core cycles later
                              ``PORT_SELECT``
Unselected ports' north bus   live                 held at the idle word
Scan chains                   20                   20, laid out afresh, so C1's patterns
                                                   do not apply
Clock gates                   banks, patterns,     also every register file's read and
                              idle lane            write clock, the checkers, deskew
                                                   staging, elastic packing, regenerators
                                                   and transmit registers
Spare cells and ID bits       C's, C1 used four    C's plan placed again, all unused
============================= ==================== ========================================

Every new clock gate takes its test enable from ``scan_en``, so scan shift
clocks every register as before. The partition's ``cfg_hold`` is driven
by the top alone, and a partition used on its own must tie it low. The
power figures of D against C are given in the plan, section 10.
