.. ====================================================================
.. 02_first_placement.rst  first placement of both levels
.. ====================================================================

======================================
Run 02: First Placement of Both Levels
======================================

1 Run
=====

Both levels were floorplanned from their synthesized area, scan flops were
swapped in after the floorplan, chains were stitched by location after a
first global placement, and setup was repaired at placement
(``make place-rxport``, ``make place-rtmr``). Timing is at SS with 5%
derates, 27 ps setup uncertainty and ideal clocks. The partition had
``ALIGN_CANDIDATES`` = 18 in this run.

2 Results
=========

The figures before and after repair are listed in the following table.

============================= ==================== ====================
Figure                        rxport               rtmr
============================= ==================== ====================
Outline                       34.02 x 208.44 um    150.12 x 241.92 um
Utilization                   57.3%                55.1% of the strip
Cells                         23,746               11,184
WNS / TNS before repair       -60.8 / -689 ps      -276.5 / -18,149 ps
WNS / TNS after repair        +18.1 / 0 ps         -10.1 / -42.8 ps
Hold, ideal clocks            +11.0 ps             +11.8 ps
Congestion                    no overflow          0.8% of bins over 100%
Scan chains                   1021, 1020, 1021,    3 x 353 (core),
                              1020                 569 (housekeeping)
============================= ==================== ====================

The partition's worst path before repair ran from the candidate
syndromes through the zero test and the lowest-success pick into the
18:1 character select (``aligned_char``). The top's worst path after
repair started at the 64x64 register file's read data (240 ps with the
10% derate) and ran through 15 levels into the elastic fill. Both were
within the 5% target of the period (-44 ps).

3 Fix and Rerun
===============

A 5% synthesis margin on register paths was added (run 01). The rerun
placed both levels with positive slack, as shown below.

============================= ==================== ====================
Figure                        rxport               rtmr
============================= ==================== ====================
Setup WNS                     +60.3 ps             +10.4 ps
Hold WNS, ideal clocks        +17.9 ps             +50.3 ps
Utilization                   57.3%                51.0%
============================= ==================== ====================

4 Power and IR Estimate
=======================

Power was estimated at TT with placement parasitics, receive inputs at
0.5 toggles a cycle, other inputs at 0.05, the SRAMs at their budgets and
a clock-tree allowance of twice the clock-pin switching. The partition was
fed where the top's M7 straps cross its M6 pins, and the top at an assumed
bump array of 20 um pitch. The results are listed below.

============================= ==================== ====================
Figure                        rxport               rtmr
============================= ==================== ====================
Power (TT)                    27.05 mW             138.3 mW in all
Static drop VDD / VSS         0.78 / 0.76%         2.44 / 2.08%
Limit                         1%                   2%
============================= ==================== ====================

The top's drop was over its share. Halving the M5 and M6 strap pitches
had already taken it from 4.6% to 2.0% on VDD, because the loss was in
the rails between straps. The rest sits in the densely packed middle and
east part of the strip. A 30 um bump pitch gave 3.0% and 3.55%.

5 Not Checked
=============

Shift-mode timing was not read at placement. Hold at FF, the grid's DRC
and the clock trees were left to the routed runs.
