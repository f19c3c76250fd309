.. ====================================================================
.. revision_d_steps.rst  revision D's power, one fix a step
.. ====================================================================
.. Sections 2 to 6 were made by scripts/power_steps.py from the runs
.. listed in section 1.

=============================
Power of Revision D by Step
=============================

1 Measurement
=============

Each step is a layout of both levels made afresh from commit a50c496 with
``make final-d``, in a build folder of its own, with the layout and
synthesis at two threads. A step differs from the commit only in files
that were changed locally and not committed. V0 to V2 carry the part of
the RTL patch that section 2 names, cut from the patch a hunk at a time,
and V3 carries the whole patch. V0 to V3 leave out the tree block of both
levels' clock settings, so that the tree builder runs with C's settings.
V0 to V2 have no ``cfg_hold`` pin, so the partition's setup has no new
pin. Global routing of V2's top overflowed by one track on M2 with the
committed reserve of 0.15 and again with 0.10, so that step routes with
0.05. V5 adds ``set recover_power {100 20 100}`` to the clock settings of
both levels.

The power comes from sign-off's power check alone on the routed layouts,
``signoff run signoff/rxport_d.toml --only power -j 2`` and then the same
for ``rtmr_d`` over the partition's report. The worst transition comes
from the electrical check alone (``--only electrical``) on the same
layouts. Each run was broken down by ``scripts/power_breakdown.py``, and
the top's with ``--partitions-uncounted``. The reports are listed in the
following table by the first digits of their sha256.

==== ================ ===============
Step rxport_d report  rtmr_d report
==== ================ ===============
V0   0d1cda5c30d7     dca440c97f61
V1   7bc8b8244231     88e4e9bac31f
V2   171fc32a0310     30f16efa5a85
V3   a8f959a60554     d6f758424c45
V4   cd8146152b12     f641d113c1e1
V5   eded285ad0ab     785c88eaf130
==== ================ ===============

2 Steps
=======

The steps are listed in the following table.

==== =================================================
Step Change over the step before
==== =================================================
V0   C1's RTL with C's clock tree settings
V1   register files' clock gates
V2   candidate banks' held inputs
V3   gates on valid and take, idle port hold, REVISION
V4   D's clock tree settings
V5   power recovery after hold repair
==== =================================================

3 Power
=======

The routed power of each step and its change over the step before are listed in the following table. The own logic is the top's figure less the partitions that its run counted (0.000 mW) and less 10.0 mW for the four 64x64 files' fixed figure.

==== ============= ======= =========== ======= ============== =======
Step rxport_d (mW)  Change rtmr_d (mW)  Change Own logic (mW)  Change
==== ============= ======= =========== ======= ============== =======
V0          38.023              39.639                 29.639
V1          20.616 -17.407      20.043 -19.595         10.043 -19.595
V2          17.906  -2.710      19.963  -0.080          9.963  -0.080
V3          17.660  -0.246      19.431  -0.532          9.431  -0.532
V4          17.691  +0.031      19.292  -0.139          9.292  -0.139
V5          17.700  +0.010      19.479  +0.187          9.479  +0.187
==== ============= ======= =========== ======= ============== =======

The groups of the partition are listed in the following table, in mW. The register files include their fixed 1.5 mW each.

=================== ====== ====== ====== ====== ====== ======
Group                   V0     V1     V2     V3     V4     V5
=================== ====== ====== ====== ====== ====== ======
clock network        1.134  1.109  1.010  0.934  0.962  0.963
registers            2.407  2.431  1.805  1.709  1.669  1.669
combinational logic  3.663  3.636  1.650  1.575  1.619  1.627
register files      30.820 13.441 13.441 13.441 13.441 13.441
total               38.023 20.616 17.906 17.660 17.691 17.700
=================== ====== ====== ====== ====== ====== ======

The groups of the top's own logic are listed in the following table, in mW. The register files are their Liberty part alone.

=================== ====== ====== ===== ===== ===== =====
Group                   V0     V1    V2    V3    V4    V5
=================== ====== ====== ===== ===== ===== =====
clock network        0.937  0.974 0.881 0.922 0.761 0.876
registers            1.827  1.825 1.827 1.582 1.578 1.575
combinational logic  2.075  2.141 2.153 1.824 1.849 1.924
register files      24.800  5.104 5.103 5.102 5.104 5.104
total               29.639 10.043 9.963 9.431 9.292 9.479
=================== ====== ====== ===== ===== ===== =====

4 Units
=======

The units of the partition are listed in the following table, in mW.

====================== ====== ====== ====== ====== ====== ======
Unit                       V0     V1     V2     V3     V4     V5
====================== ====== ====== ====== ====== ====== ======
candidate banks         2.283  2.326  0.301  0.284  0.280  0.281
rest of the aligner     1.569  1.492  0.920  0.908  0.935  0.935
block checker           1.022  1.000  1.000  0.871  0.881  0.882
deskew                  0.512  0.529  0.537  0.524  0.507  0.512
north output registers  0.328  0.328  0.323  0.326  0.327  0.328
input registers         0.356  0.391  0.374  0.369  0.354  0.354
register files         30.820 13.441 13.441 13.441 13.441 13.441
clock tree              1.134  1.109  1.010  0.934  0.962  0.963
====================== ====== ====== ====== ====== ====== ======

The units of the top are listed in the following table, in mW.

====================== ====== ====== ====== ====== ====== ======
Unit                       V0     V1     V2     V3     V4     V5
====================== ====== ====== ====== ====== ====== ======
selector                0.847  0.938  0.934  0.666  0.628  0.642
elastic buffers         0.758  0.727  0.728  0.641  0.646  0.684
parity regenerators     1.148  1.118  1.138  1.021  1.060  1.085
transmit output         0.466  0.468  0.475  0.381  0.400  0.392
pattern generators      0.080  0.090  0.090  0.098  0.094  0.097
housekeeping            0.459  0.460  0.462  0.458  0.457  0.459
register files         34.800 15.104 15.103 15.102 15.104 15.104
clock tree              0.937  0.974  0.881  0.922  0.761  0.876
feed to the partitions  0.144  0.164  0.152  0.141  0.141  0.141
====================== ====== ====== ====== ====== ====== ======

5 Clock Trees
=============

The clock trees are listed in the following table. Buffers built is the tree builder's count, and tree cells are the clock buffers, inverters and gates of the final layout. The share is of the partition's power and of the top's own logic.

======================= ===== ===== ===== ===== ===== =====
Clock tree                 V0    V1    V2    V3    V4    V5
======================= ===== ===== ===== ===== ===== =====
rxport_d, buffers built   177   220   217   182   183   183
rxport_d, tree cells      188   233   234   208   209   209
rxport_d, tree (mW)     1.134 1.109 1.010 0.934 0.962 0.963
rxport_d, share (%)       3.0   5.4   5.6   5.3   5.4   5.4
rtmr_d, buffers built      92   135   114   125    89   115
rtmr_d, tree cells        104   149   128   148   112   138
rtmr_d, tree (mW)       0.937 0.974 0.881 0.922 0.761 0.876
rtmr_d, share (%)         3.2   9.7   8.8   9.8   8.2   9.2
======================= ===== ===== ===== ===== ===== =====

6 Timing
========

The timing of the final layouts is listed in the following table. Setup at SS and hold at FF are the flow's final figures, and the worst transition at SS in the functional mode is that of sign-off's electrical check.

============================ ===== ===== ===== ===== ===== =====
Figure                          V0    V1    V2    V3    V4    V5
============================ ===== ===== ===== ===== ===== =====
rxport_d, setup SS (ps)      +84.6 +67.1 +68.4 +72.1 +77.5 +62.7
rxport_d, hold FF (ps)       +13.6 +12.2 +12.5 +11.3 +11.8 +11.8
rxport_d, transition SS (ps)  89.8 103.1 102.8 119.3  90.1  90.1
rtmr_d, setup SS (ps)        +37.7 +10.8 +29.6 +22.9 +45.1 +38.9
rtmr_d, hold FF (ps)         +10.1 +11.3 +12.6 +11.3 +11.1 +11.4
rtmr_d, transition SS (ps)   105.0  87.2  89.2  93.2 133.2  98.5
============================ ===== ===== ===== ===== ===== =====

The pin of each worst transition is listed in the following table.

==== ======== =============================================== =============== ========== =====
Step Level    Pin                                             Transition (ps) Limit (ps) Check
==== ======== =============================================== =============== ========== =====
V0   rxport_d _23326_/A                                                  89.8      110.0  pass
V0   rtmr_d   u_rxport3/scan_en                                         105.0      103.8  fail
V1   rxport_d _37973_/A                                                 103.1      110.0  pass
V1   rtmr_d   g_lane[3].u_elastic_lane.pack0[16]$_DFFE_PP_/SE            87.2      110.0  pass
V2   rxport_d _35641_/B                                                 102.8      110.0  pass
V2   rtmr_d   _13390_/A                                                  89.2      110.0  pass
V3   rxport_d _22655_/A                                                 119.3      110.0  fail
V3   rtmr_d   g_lane[0].u_elastic_lane.u_pack_gate.u_icg/SE              93.2      110.0  pass
V4   rxport_d g_lane[3].g_idle_gate.u_idle_gate.u_icg/SE                 90.1      110.0  pass
V4   rtmr_d   u_port_select.pair_low_char[31]$_DFF_P_/SE                133.2      110.0  fail
V5   rxport_d g_lane[3].g_idle_gate.u_idle_gate.u_icg/SE                 90.1      110.0  pass
V5   rtmr_d   u_rxport1/scan_en                                          98.5      105.5  pass
==== ======== =============================================== =============== ========== =====

7 Results
=========

The register files' clock gates (V1) give most of D's gain. The files'
power falls from 30.82 to 13.44 mW at the partition, fixed 6.0 mW
included, and their Liberty part from 24.80 to 5.10 mW at the top. The
clock trees grow by 45 cells at each level in that step, and the top's
setup slack falls from +37.7 to +10.8 ps.

The candidate banks' held inputs (V2) save 2.71 mW at the partition, of
which 2.03 mW is in the banks and 0.57 mW in the rest of the aligner.
The top's RTL is the same in V1 and V2, so its change of -0.08 mW comes
from a layout that follows the partition's new views. Differences of
about 0.1 mW in the top's own logic are therefore within the layout's own
variation.

The gates on valid and take, with the idle port hold (V3), save 0.25 mW
at the partition, 0.13 mW of it in the block checker. At the top they
save 0.53 mW, in the selector (0.27 mW), the parity regenerators
(0.12 mW), the transmit output (0.09 mW) and the elastic buffers
(0.09 mW).

D's clock tree settings (V4) give nothing at the partition, whose tree
keeps 183 buffers against 182. The tree builder drives at most 64 sinks
from a leaf and takes ``-sink_clustering_size 80`` as 64, so only the
75 ps slew aim changes there. At the top the tree falls from 125 to 89 buffers and from
0.92 to 0.76 mW, which saves 0.14 mW of own logic.

From V0 to V4, the partition falls from 38.02 to 17.69 mW (53.5%) and the
own logic from 29.64 to 9.29 mW (68.6%).

Power recovery (V5) resized no cell at either level. The hold repair that
follows it added 59 hold buffers at the partition and 39 at the top, and
the partition rose by 0.01 mW. The top's own logic rose by 0.19 mW, on a
layout that also differs by the partition's views. Hold at FF stays at
+11.8 ps at the partition and moves from +11.1 to +11.4 ps at the top.
The worst transition at SS stays at 90.1 ps at the partition and falls
from 133.2 to 98.5 ps at the top, because the step's transition bound of
100 ps is repaired before detailed routing.

The electrical check fails at three layouts. V0's top has one pin over
(``u_rxport3/scan_en``, 105.0 ps against 103.8 ps), V3's partition has
four over 110 ps, and V4's top has 79, the worst being the selector's
scan-enable pins at 133.2 ps. The layout of D as committed therefore
fails the transition limit at the top in this run.

8 Not Checked
=============

The estimate at placement was not measured. ``make power-place-rxport_d``
ran the power check on V0's and V1's placed partitions, and both failed
with "extraction found no routed net", because the check extracts its
parasitics from routed wires. The top's placement run was not started,
and no step has figures at placement.

``make check-power-d`` refuses the reports of these runs, which are not
from whole runs. The top's run of the power check alone counted each
partition at 0 mW (its instance table gives ``u_rxport0`` to ``u_rxport3``
nothing, and its macro power is the four 64x64 files alone). The own logic
is therefore the top's figure less 10.0 mW, and the breakdown's sums agree
with the report within 0.5%.

No step had a whole sign-off run. The activity comes from a run without
cell delays, so glitch power is left out, and the register files' power is
only what their Liberty views and fixed figures state.
