.. ====================================================================
.. 18_revision_d.rst  revision D, power, laid out afresh
.. ====================================================================

================================
Run 18: Revision D
================================

1 Change
========

Revision D has C1's function with ``REVISION`` at 0x05 and is laid out
afresh from its own RTL at both levels (``make final-rxport_d
final-rtmr_d``, flow/revd.mk), on A's outlines, macro places and pins.
Its purpose is power. The RTL and testbench changes are
``eco/rtl_d.patch`` and ``eco/tb_d.patch``, applied after C1's in
``build/src_d``. The partition's power comes from ``u_rxport1``, the
port that the workload selects, and the top counts every copy with that
figure (review row RD3).

2 C's Power
===========

C's power was broken down from the release 1.3 sign-off runs by
``scripts/power_breakdown.py`` (``make power-tables-c``), by group, by
unit and by clock gate (``runs/power/rxport_c.rst``, ``rtmr_c.rst`` and
``revision_c.rst``). The groups are listed in the following table.

======================= ================ ========================
Group                   rxport_c (mW)    rtmr_c own logic (mW)
======================= ================ ========================
clock network           1.22             0.89
registers               2.44             1.87
combinational logic     3.47             1.97
register files, view    24.82            24.80
register files, fixed   6.00             10.00
======================= ================ ========================

The register files' timing view charges an energy on every edge of
both clock pins, so each file costs about 6 mW clocked on every cycle.
That is 78% of the partition's logic figure and 84% of the top's, where
the plan had counted the files at their fixed figures alone. The
partition's units were the candidate banks (2.22 mW, 1.8 mW of it in
syndrome logic that the shared word drives while the bank's clock is
gated), the rest of the aligner (1.51 mW), the block checker (0.98 mW)
and the clock tree (1.22 mW). The top's were the regenerators (1.07 mW),
the selector (0.99 mW) and the clock tree (0.89 mW). In the workload the
bank gates are open 1.1% of cycles, 75.7% of the partition's registers
and 10.0% of the top's are behind a gate, and no register file is. On
port 1 the partition reads 37.938 mW against port 0's 37.948 mW, twice
the same (``make power-c-port1``).

3 Fixes and Their Gains
=======================

Each fix was measured on routed layouts of both levels, one step at a
time from C1's RTL laid out by D's flow (``runs/power/revision_d_steps.rst``,
six layouts at two threads each). Sign-off's power check extracts from
routed wires and stopped on a placed layout ("extraction found no routed
net"), so no step was judged at placement, and the flow routes each
level in one to two minutes. The gains are listed in the following table.

========================================= ================ ================
Step                                      rxport_d (mW)    top own (mW)
========================================= ================ ================
C1's RTL, C's tree settings               38.02            29.64
register files' clocks gated              -17.41           -19.60
candidate banks' inputs held              -2.71            -0.08
gates on valid and take, port hold        -0.25            -0.53
wider clock tree leaves                   +0.03            -0.14
downsizing (not kept)                     +0.01            +0.19
========================================= ================ ================

The candidate banks fell from 2.28 to 0.30 mW and the rest of the
aligner from 1.57 to 0.92 mW. The valid gates saved 0.13 mW in the
block checkers, and at the top the selector, regenerators, transmit
registers and elastic packing saved 0.27, 0.12, 0.09 and 0.09 mW.
Differences of about 0.1 mW between two layouts of the same RTL at the
top are the layout's own.

4 What Failed
=============

The first routed partition read 35.14 mW, where the register files'
gates should have given about 20 mW. The clock tree stage takes every
register file's clock pins off before the tree and hangs them on the
nearest leaf after it, and so it had clocked all eight files from
ungated leaves (``clocked from clknet_leaf_12_clk_core``). A pin that
its own gate drives now stays on the gate, and the partition read
17.69 mW. The rule first held at every level, and the first release
run of D then found A's top at +42.8 ps of setup against the recorded
+72.9 ps: A's lane-3 register files hang on the idle lane's gate, so A's
tree had changed. The rule is now asked for by D's levels alone
(``cts_macro_gates``), and every released layout rebuilt with release
1.3's hashes while D's kept those of their recorded runs (run 19).

The first whole run of the top failed ``electrical``: 79 scan enable
pins over 110 ps, worst 133.2 ps on the selector's first-level
registers, 78 of them behind one BUFx12f, the largest buffer, which the
flow had read at 131.6 ps and could size no further. Such a net is now
split, the half of its loads farther from the driver going behind a new
buffer, and the tree's worst fell to 99.8 ps at the clock tree stage. The
top's global routing overflowed by one M2 track by the second register
file twice, with the grade's 15% reserve as well, where 29 of the 32
tracks left were used, so M2 keeps 10%.

The wider leaves took the partition's tree from 178 buffers to 118 on
C1's RTL at placement, but on D's RTL the tree keeps 183 buffers against
182 with C's settings, since each new gate starts a gated branch. The
setting is kept for the top, whose tree fell from 125 buffers to 89.
Downsizing (``recover_power {100 20 100}``) resized no cell, and the hold
repair after it added 59 and 39 buffers, so it is not used. One power
run of the partition was discarded, since the layout was rebuilt under
it at another thread count.

5 Clock Trees
=============

The clock-pin slew at typical that sign-off extracts is 44.3 ps at the
partition and 43.3 ps at the top, against C's 39.3 and 45.4 ps, the
52 ps aimed at and the 60 ps limit (review row RD4). The clock network
takes 0.96 mW of the partition's 17.69 mW (C: 1.22 of 37.95) and
0.76 mW of the top's own 9.33 mW (C: 0.89 of 29.53).

6 Sign-off and Own Checks
=========================

``signoff run --record`` gave SIGNOFF PASS on ``rxport_d`` (29 checks,
commit 9dfd78a's layout) and on ``rtmr_d`` (30 checks, the layout of
commit 610d77d), with the eight bench faults of each caught. The lines
of the two reports are given below.

::

   SIGNOFF PASS rxport_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtmr_d: 30 passed; not applicable: frozen, antenna, rebuilt, record
   pass: power_mw: 17.691 (at most 33.15)

``make check-own-d`` passed all nine checks, its last line being
``PASS check-power-d: own logic 9.33 mW, at most 25.10 mW``. Flat timing
over four ``rxport_d`` gives setup +56.6 ps at SS (``tx_data`` +83.8 ps)
and hold +30.5 ps at SS and +10.2 ps at FF with 10 ps uncertainty.
``make check-own-d-bad`` fails each of its 16 bad inputs.

7 D against C
=============

D's figures against C's are listed in the following table. Each cell
gives the partition's figure, then the top's, from the recorded runs of
run 14 (C) and run 18 (D) and their own checks.

============================= ======================== ========================
Figure                        Revision C               Revision D
============================= ======================== ========================
Power, mW                     37.95 / 191.32           17.69 / 90.10
Own logic, mW                 31.95 / 29.53            11.69 / 9.33
Setup, SS                     +83.9 / +72.8 ps         +87.6 / +59.0 ps
Hold, FF, 10 ps               +10.0 / +9.4 ps          +11.2 / +10.4 ps
Worst transition, SS          106.0 / 104.4 ps         90.2 / 103.7 ps
Clock slew, TT                39.3 / 45.4 ps           44.3 / 43.3 ps
IR drop, own level            0.67 / 1.55%             0.30 / 0.72%
IR drop summed, VDD / VSS     2.08 / 2.22%             0.95 / 1.02%
Cell area                     3,459 / 1,589 um2        3,496 / 1,697 um2
Hold buffers, of area         2.10 / 5.54%             2.35 / 4.93%
SLVT, of cells                0 / 1.93%                0 / 0.59%
Flat setup / hold at FF       +67.6 / +10.5 ps         +56.6 / +10.2 ps
============================= ======================== ========================

The own logic falls by 63% at the partition and 68% at the top, against
the 15% asked. The top's worst transition is on the partition's
``scan_en`` pin, 103.7 ps against that pin's own 105.3 ps limit.

8 Mutants
=========

``make mutants-d`` draws 223 mutants of D's new RTL lines and runs each
through every bench run. On the bench of commit 88c487b it caught 146
and 77 survived, in 9,719 s with three jobs::

   223 mutants: 146 caught, 77 survived (0 listed), 0 not compiled, 0 undecided

Most survivors change only what a gate saves: an inverted test enable
opens a gate in every functional cycle, a dropped term of a gate's
enable keeps a clock running, and the held port's north registers and
their gate show at no pin of the top. Others move the selector's request
delay by a few cycles, which the bench cannot place against the
crossing's delay. The bench since checks that ``tx_data`` changes only at
rising edges of ``clk_core`` (commit f4deb33), against the survivors that
invert a gate's clock.

A second run on the bench of commit f4deb33, which adds that check and a
switch whose new ``SB_START`` reaches the selector beside the old port's
next start, caught 148 and left 75, each listed in
``eco/survivors_d.txt`` with its reason, so the target passes::

   223 mutants: 148 caught, 75 survived (75 listed), 0 not compiled, 0 undecided

The two runs newly caught are mutant 221 (the transmit registers on the
falling edge) and 104 (``old_done`` dropped from the switch condition,
which passes over an ``SB_START`` that meets the old port's start). The
count of each bench run is listed below.

======================= ======== ==============
Run                     Caught   Caught alone
======================= ======== ==============
``workload``            106      0
``latency``             98       0
``failed_blocks``       133      1
``reset_core``          132      2
``reset_hk``            126      0
``port_switch``         130      4
``bit_slip``            124      0
``deskew``              123      0
``irq``                 115      8
``elastic_fast``        124      0
``elastic_slow``        124      0
``link_training``       103      0
======================= ======== ==============

Of the 75 survivors, 64 are argued equivalent at the top's pins and 11
are weaknesses: mutants 71 to 74 change the length of the request delay,
78, 121, 122, 124 and 125 the stage terms that keep a port live while
the selector still reads it, 83 lets the selector pend on port 0 before
its first splice, and 188 loads the north registers a cycle early, which
the latency bound of 16 cycles allows. The run took 6,638 s with three
jobs.

9 Not Checked
=============

The power figures rest on the register files' typical view and on an
activity without cell delays, so glitches are left out, and they are
estimates. The top's breakdown of each step counts the partitions at
0 mW, since a run of the power check alone does not take the partition's
report. No step was measured at placement.
