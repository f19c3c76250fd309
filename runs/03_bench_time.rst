.. ====================================================================
.. 03_bench_time.rst  testbench time against its 40 s budget
.. ====================================================================

=====================================
Run 03: Testbench Time in Verilator
=====================================

1 Cause
=======

The first complete testbench passed all twelve runs but took 124.5 s in
Verilator, against the 40 s that sign-off allows so that gate-level and
mutant runs can repeat it. A profile put 78% of the time in the character
aligners of the sixteen lanes. Each syndrome step called a general GF(2^8)
multiply by a constant, which the simulator walked bit by bit every cycle.

2 Fix
=====

The constant products are now formed from precomputed columns
(``gf_matrix`` and ``gf_apply``), which the simulator folds once. The
logic is the same XOR network, and synthesis gives the same netlist
size. The testbench then lost its per-cycle queue allocation, string
formatting and a few waits longer than their checks need.

3 Results
=========

The times of the twelve runs are listed below, one at a time on this
machine (the load moves them by about 10%).

============================== ==========
Step                           Total
============================== ==========
First complete testbench       124.5 s
Folded GF products             52.5 s
Testbench without allocation   34.1 s
============================== ==========

The margin against 40 s is thin. One full pass took 40.1 s at a load
average of 15. The design itself is now 72% to 80% of the time, and the
1 MHz DDC transfers set a floor of about 700,000 core cycles.
