.. ====================================================================
.. 01_trial_synthesis.rst  first synthesis and the candidate count
.. ====================================================================

===============================================
Run 01: Trial Synthesis and ALIGN_CANDIDATES
===============================================

1 Run
=====

Both levels were synthesized at the SS corner with LVT and RVT cells,
registers kept for the equivalence and sign-off checks, and a 5% margin
on register paths (``make synth-rxport``, ``make synth-rtmr``). The
partition was built at seven values of ``ALIGN_CANDIDATES`` to set it
from the counts, as the plan asks.

2 Counts
========

The partition's counts are listed in the following table. Every build met
the 888.8 ps clock in the synthesis estimate.

=================== ======== =========== =========== ============
ALIGN_CANDIDATES    Groups   Cells       Registers   Area (um2)
=================== ======== =========== =========== ============
6                   3        11,709      2,162       1,972.3
12                  2        16,765      3,138       2,708.2
14                  2        18,540      3,466       2,966.2
15                  2        19,246      3,630       3,074.5
16                  2        20,361      3,794       3,227.4
17                  2        21,067      3,958       3,333.2
18                  1        20,844      4,082       3,321.2
=================== ======== =========== =========== ============

The count is not monotonic at 17 and 18, because a single group needs no
group select in front of the candidates. N = 16 comes nearest the planned
20,000 cells and was set as the partition's value. Lock then takes up to
two group intervals of 144 valid words.

The top's own logic, with the four partitions as black boxes, came to
8,256 cells, 1,628 registers and 2,083 um2. The plan estimated 14,000
cells. The top is therefore 41% under its estimate with N set. The design
was neither padded nor cut to meet it.

3 Notes
=======

Without the 5% synthesis margin the top met the estimate by 7 ps but
missed after placement by 10.7 ps, on the register-file read into the
transmit register. With the margin, placed slack was +18.2 ps at the top
and +50.1 ps in the partition, for about 1% more area.
