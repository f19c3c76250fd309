.. Made by scripts/power_breakdown.py from the sign-off run rxport_d (report.json sha256 94632d0ab305, verdict PASS).

=================
Power of rxport_d
=================

The power check of sign-off gave 17.69 mW on the run test=workload, mode func, corner TT. The instance table holds 49233 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         209         0.438          0.525        0.000      0.000      0.962
registers            3834         1.537          0.131        0.001      0.000      1.669
combinational logic 45186         0.659          0.957        0.003      0.000      1.619
register files          4         6.922          0.004        0.516      6.000     13.441
total               49233         9.555          1.616        0.520      6.000     17.691
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            17.691        17.691
internal                          9.555         9.555
switching                         1.616         1.616
leakage                           0.520         0.520
clock network                     0.962         0.962
registers                         1.669         1.669
combinational logic               1.619         1.619
register files and partitions    13.441        13.441
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================= ========= ===== ========== =========
Unit                      Registers Cells Power (mW) Share (%)
========================= ========= ===== ========== =========
candidate banks                2624 15227      0.280       1.6
rest of the aligner             572  3489      0.935       5.3
block checker                   256  1634      0.881       5.0
deskew                          170  1674      0.507       2.9
north output registers           93   417      0.327       1.9
input registers                  79   255      0.354       2.0
spares                           38   228      0.000       0.0
register files                    0     4     13.441      76.0
clock tree                        0   209      0.962       5.4
fill, decap and tap cells         0 26093      0.000       0.0
unattributed                      2     3      0.003       0.0
total                          3834 49233     17.691     100.0
========================= ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               18698      1.539
backward cone                204      0.080
no register in either cone     1      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 3796 clocked registers, 3267 (86.1%) are behind a clock gate, and they draw 0.748 mW of the registers' 1.669 mW. 38 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

=========================================== ========= ===== =============== ============== ================
Gate                                        Registers Files Enable duty (%) Enable toggles Clock passed (%)
=========================================== ========= ===== =============== ============== ================
g_lane[0].u_align.u_bank_gate.u_icg               656     0            1.14          12.74             1.14
g_lane[0].u_align.u_kind_gate.u_icg                54     0            0.94          12.98             0.94
g_lane[0].u_check.u_syndrome_gate.u_icg            32     0           58.19         800.13            58.19
g_lane[0].u_deskew.u_ram.u_read_gate.u_icg          0     0           28.28         565.71            28.28
g_lane[0].u_deskew.u_ram.u_write_gate.u_icg         0     1           28.30         566.04            28.30
g_lane[0].u_deskew.u_staging_gate.u_icg            19     0           58.18         800.05            58.18
g_lane[1].u_align.u_bank_gate.u_icg               656     0            1.17          13.23             1.17
g_lane[1].u_align.u_kind_gate.u_icg                54     0            0.96          13.31             0.96
g_lane[1].u_check.u_syndrome_gate.u_icg            32     0           58.17         799.80            58.16
g_lane[1].u_deskew.u_ram.u_read_gate.u_icg          0     0           28.28         565.71            28.28
g_lane[1].u_deskew.u_ram.u_write_gate.u_icg         0     1           28.29         565.80            28.29
g_lane[1].u_deskew.u_staging_gate.u_icg            19     0           58.16         799.72            58.15
g_lane[2].u_align.u_bank_gate.u_icg               656     0            1.14          12.74             1.14
g_lane[2].u_align.u_kind_gate.u_icg                54     0            0.93          12.82             0.93
g_lane[2].u_check.u_syndrome_gate.u_icg            32     0           58.20         800.30            58.19
g_lane[2].u_deskew.u_ram.u_read_gate.u_icg          0     0           28.28         565.71            28.28
g_lane[2].u_deskew.u_ram.u_write_gate.u_icg         0     1           28.31         566.12            28.30
g_lane[2].u_deskew.u_staging_gate.u_icg            19     0           58.19         800.21            58.19
g_lane[3].g_idle_gate.u_idle_gate.u_icg           904     1          100.00           0.00           100.00
g_lane[3].u_align.u_bank_gate.u_icg               656     0            1.15          13.06             1.16
g_lane[3].u_align.u_kind_gate.u_icg                54     0            0.95          13.31             0.95
g_lane[3].u_check.u_syndrome_gate.u_icg            32     0           58.17         799.80            58.17
g_lane[3].u_deskew.u_ram.u_read_gate.u_icg          0     0           28.28         565.71            28.28
g_lane[3].u_deskew.u_ram.u_write_gate.u_icg         0     1           28.29         565.88            28.29
g_lane[3].u_deskew.u_staging_gate.u_icg            19     0           58.17         799.72            58.16
u_north_gate.u_icg                                 80     0          100.00           0.00           100.00
=========================================== ========= ===== =============== ============== ================
