.. Made by scripts/power_breakdown.py from the sign-off run rxport_c_port1, u_rxport1 activity on the layout of release 1.3 (report.json sha256 a2cf2e2f6ac6, verdict PARTIAL).

=======================
Power of rxport_c_port1
=======================

The power check of sign-off gave 37.94 mW on the run test=workload, mode func, corner TT. The instance table holds 49824 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         180         0.505          0.711        0.000      0.000      1.216
registers            3832         2.265          0.168        0.001      0.000      2.434
combinational logic 45808         1.437          2.029        0.002      0.000      3.467
register files          4        24.300          0.004        0.516      6.000     30.820
total               49824        28.507          2.912        0.519      6.000     37.938
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            37.938        37.938
internal                         28.507        28.507
switching                         2.912         2.912
leakage                           0.519         0.519
clock network                     1.216         1.216
registers                         2.434         2.434
combinational logic               3.467         3.467
register files and partitions    30.820        30.820
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================= ========= ===== ========== =========
Unit                      Registers Cells Power (mW) Share (%)
========================= ========= ===== ========== =========
candidate banks                2624 15126      2.224       5.9
rest of the aligner             572  3465      1.508       4.0
block checker                   256  1797      0.984       2.6
deskew                          170  1530      0.510       1.3
north output registers           93   394      0.327       0.9
input registers                  79   217      0.350       0.9
spares                           38   228      0.000       0.0
register files                    0     4     30.820      81.2
clock tree                        0   180      1.216       3.2
fill, decap and tap cells         0 26883      0.000       0.0
unattributed                      0     0      0.000       0.0
total                          3832 49824     37.938     100.0
========================= ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               18541      3.391
backward cone                194      0.076
no register in either cone     0      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 3794 clocked registers, 2872 (75.7%) are behind a clock gate, and they draw 0.818 mW of the registers' 2.434 mW. 38 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

======================================= ========= ===== =============== ============== ================
Gate                                    Registers Files Enable duty (%) Enable toggles Clock passed (%)
======================================= ========= ===== =============== ============== ================
g_lane[0].u_align.u_bank_gate.u_icg           656     0            1.14          12.74             1.14
g_lane[1].u_align.u_bank_gate.u_icg           656     0            1.17          13.23             1.17
g_lane[2].u_align.u_bank_gate.u_icg           656     0            1.14          12.74             1.14
g_lane[3].g_idle_gate.u_idle_gate.u_icg       904     1          100.00           0.00           100.00
g_lane[3].u_align.u_bank_gate.u_icg           656     0            1.15          13.06             1.16
======================================= ========= ===== =============== ============== ================
