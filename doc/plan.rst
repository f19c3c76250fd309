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

The sizes are redrawn from the first synthesis in the record of that run.
