.. Made by scripts/power_breakdown.py from the sign-off run rtmr_c, release 1.3, commit 506cb3a (report.json sha256 83091d450b46, verdict PASS).

===============
Power of rtmr_c
===============

The power check of sign-off gave 191.3 mW on the run test=workload, mode func, corner TT. The instance table holds 25098 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration and to each partition from the partition's own run.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network          88         0.290          0.598        0.000      0.000      0.888
registers            1669         1.756          0.107        0.005      0.000      1.868
combinational logic 23333         0.864          1.105        0.003      0.000      1.971
register files          4        24.278          0.008        0.516     10.000     34.801
partitions              4         0.000          0.000        0.000    151.793    151.793
total               25098        27.187          1.818        0.523    161.793    191.321
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                           191.321       191.321
internal                         27.187        27.187
switching                         1.818         1.818
leakage                           0.523         0.523
clock network                     0.888         0.888
registers                         1.868         1.868
combinational logic               1.971         1.971
register files and partitions   186.594       186.594
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells, where a partition pin counts for the feed to the partitions. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================== ========= ===== ========== =========
Unit                       Registers Cells Power (mW) Share (%)
========================== ========= ===== ========== =========
selector                         242  1496      0.991       0.5
elastic buffers                  217  1579      0.604       0.3
parity regenerators              176  2524      1.072       0.6
transmit output                   73   810      0.473       0.2
pattern generators                80   578      0.085       0.0
housekeeping                     859  3611      0.457       0.2
spares                            22   166      0.000       0.0
register files                     0     4     34.801      18.2
clock tree                         0    88      0.888       0.5
feed to the partitions             0   355      0.157       0.1
fill, decap and tap cells          0 13875      0.000       0.0
unattributed                       0     8      0.000       0.0
partitions (4 x 37.948 mW)               4    151.793      79.3
total                           1669 25098    191.321     100.0
========================== ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone                9150      1.913
backward cone                156      0.058
no register in either cone     8      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 1647 clocked registers, 165 (10.0%) are behind a clock gate, and they draw 0.158 mW of the registers' 1.868 mW. 22 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

====================================== ========= ===== =============== ============== ================
Gate                                   Registers Files Enable duty (%) Enable toggles Clock passed (%)
====================================== ========= ===== =============== ============== ================
g_lane[0].u_ltp_gen.u_clock_gate.u_icg        20     0            0.21           0.08             0.21
g_lane[1].u_ltp_gen.u_clock_gate.u_icg        20     0            0.21           0.08             0.21
g_lane[2].u_ltp_gen.u_clock_gate.u_icg        20     0            0.21           0.08             0.21
g_lane[3].u_ltp_gen.u_clock_gate.u_icg        20     0            0.21           0.08             0.21
u_lane3_gate.u_icg                            85     1          100.00           0.08            99.99
====================================== ========= ===== =============== ============== ================

4 Own Logic
===========

The top's own logic is its power less 4 times the partition's figure and less the fixed figure of its 4 register files.

==================================== ==========
Item                                 Power (mW)
==================================== ==========
top                                     191.321
4 x rxport (run rxport_c, 37.948 mW)   -151.793
4 register files, fixed                 -10.000
own logic                                29.528
==================================== ==========
