.. Made by scripts/power_breakdown.py from the sign-off run rxport_c, release 1.3, commit 506cb3a (report.json sha256 493433ee46b1, verdict PASS).

=================
Power of rxport_c
=================

The power check of sign-off gave 37.95 mW on the run test=workload, mode func, corner TT. The instance table holds 49824 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         180         0.505          0.711        0.000      0.000      1.216
registers            3832         2.268          0.169        0.001      0.000      2.438
combinational logic 45808         1.437          2.032        0.002      0.000      3.472
register files          4        24.302          0.004        0.516      6.000     30.822
total               49824        28.512          2.917        0.519      6.000     37.948
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            37.948        37.948
internal                         28.512        28.512
switching                         2.917         2.917
leakage                           0.519         0.519
clock network                     1.216         1.216
registers                         2.438         2.438
combinational logic               3.472         3.472
register files and partitions    30.822        30.822
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================= ========= ===== ========== =========
Unit                      Registers Cells Power (mW) Share (%)
========================= ========= ===== ========== =========
candidate banks                2624 15126      2.220       5.8
rest of the aligner             572  3465      1.505       4.0
block checker                   256  1797      0.984       2.6
deskew                          170  1530      0.519       1.4
north output registers           93   394      0.332       0.9
input registers                  79   217      0.350       0.9
spares                           38   228      0.000       0.0
register files                    0     4     30.822      81.2
clock tree                        0   180      1.216       3.2
fill, decap and tap cells         0 26883      0.000       0.0
unattributed                      0     0      0.000       0.0
total                          3832 49824     37.948     100.0
========================= ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               18541      3.394
backward cone                194      0.078
no register in either cone     0      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 3794 clocked registers, 2872 (75.7%) are behind a clock gate, and they draw 0.817 mW of the registers' 2.438 mW. 38 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

======================================= ========= ===== =============== ============== ================
Gate                                    Registers Files Enable duty (%) Enable toggles Clock passed (%)
======================================= ========= ===== =============== ============== ================
g_lane[0].u_align.u_bank_gate.u_icg           656     0            1.14          12.74             1.14
g_lane[1].u_align.u_bank_gate.u_icg           656     0            1.15          13.06             1.16
g_lane[2].u_align.u_bank_gate.u_icg           656     0            1.18          13.39             1.18
g_lane[3].g_idle_gate.u_idle_gate.u_icg       904     1          100.00           0.00           100.00
g_lane[3].u_align.u_bank_gate.u_icg           656     0            1.14          12.74             1.14
======================================= ========= ===== =============== ============== ================
