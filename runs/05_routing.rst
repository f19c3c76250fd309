.. ====================================================================
.. 05_routing.rst  clock trees, routing and GDS of both levels
.. ====================================================================

=========================================
Run 05: Clock Trees, Routing and GDS
=========================================

1 Run
=====

Both levels were taken from placement through the clock tree, global and
detailed routing, fill and the GDS stream, and the partition's views were
written from its routed database (``make handoff-rxport handoff-rtmr``,
about one minute a level on 8 threads). This record covers the fixes that
the first routed runs called for.

2 Failures and Fixes
====================

The first routed runs and sign-off's timing and layout checks showed the
faults below. Each was fixed in the flow.

=============================================== ==================================================
Fault                                           Fix
=============================================== ==================================================
Register-file pins off the routing tracks, so   Macros and partitions snapped onto the tracks
the router could not reach 576 of them
Register-file clock pins (25 fF each) on a      Each clock pin gets its own BUFx12f at the depth
leaf slowed it by about 70 ps                   of the nearby leaves
106 scan-enable pins at 212 ps of slew, hidden  Scan-enable tree sized to aim below 100 ps
from repair by case analysis
Fast-corner hold about 5 ps lower in sign-off   Hold margin raised from 6 to 11 ps
than in the flow
Partition registers up to 50 ps after the       Branches to late partitions get an extra buffer
top's registers                                 after the tree
Global-route overflow of 113 on M6 and 7 on M4  No global-route reserve on M4 and M6 at the top,
beside the west pair's inner register file      strip 1.08 um taller with the register files at
                                                its top
352 top ports ran straight to partition pins    Rows in the gap under the partitions, with their
with no buffer                                  own taps, hold the port buffers
Partition drop 1.01% on VDD and 1.02% on VSS    M6 straps of the partition at half the pitch
against 1%, at the north-west register file     (M5 at half the pitch moved nothing)
=============================================== ==================================================

3 Results
=========

The routed results at ``ALIGN_CANDIDATES`` = 16, with the grid fix, are
listed in the following table. Timing is the flow's own report with
extracted parasitics.

============================== ==================== ====================
Figure                         rxport               rtmr
============================== ==================== ====================
Cells (no fill or taps)        22,673               10,327
Cell area                      3,427.0 um2          1,487.8 um2
Setup WNS at SS                +79.9 ps             +46.0 ps
Hold WNS at SS / FF            +30.3 / +9.3 ps      +39.0 / +14.3 ps
Global-route overflow          0                    0
Router violations              0                    0
Clock insertion at SS (mean)   312 ps (own tree)    417 ps
============================== ==================== ====================

The partitions' registers are clocked 16.1 ps before the top's own
registers at SS, 0.1 ps after at TT and 8.4 ps after at FF (mean
arrivals), by the project's clock report, which adds the tree delay from
the partition's view to the clock's arrival at the partition pin. The
top's insertion delay at SS is 417 ps (mean of its own registers) and
the partition's own tree adds its share inside it.

4 Revision B Readiness
======================

On the routed databases 44 partition nets exceed 110 ps of transition at
SS (up to 143 ps), none of them clock nets, and nearly all driven by
SDFHx1 scan-flop outputs. Fixing them means upsizing flops, which moves
cells. The top has none. No hold endpoint fails with 10 ps of
uncertainty: the worst FF hold is +6.2 ps in the partition and +8.7 ps at
the top at that uncertainty. The ECO is therefore expected to stay inside
its 3% added and 2% moved bounds, but this was estimated and not run.
