.. Made by scripts/power_breakdown.py from the sign-off run rxport_d (report.json sha256 da3c5bbd647c, verdict PASS).

=================
Power of rxport_d
=================

The power check of sign-off gave 17.65 mW on the run test=workload, mode func, corner TT. The instance table holds 51046 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         194         0.323          0.464        0.000      0.000      0.787
registers            3862         1.439          0.111        0.001      0.000      1.552
combinational logic 46986         0.591          0.987        0.003      0.000      1.581
register files          4         7.205          0.005        0.516      6.000     13.726
total               51046         9.558          1.568        0.520      6.000     17.646
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            17.646        17.646
internal                          9.558         9.558
switching                         1.568         1.568
leakage                           0.520         0.520
clock network                     0.787         0.787
registers                         1.552         1.552
combinational logic               1.581         1.581
register files and partitions    13.726        13.726
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================= ========= ===== ========== =========
Unit                      Registers Cells Power (mW) Share (%)
========================= ========= ===== ========== =========
candidate banks                2688 17083      0.134       0.8
rest of the aligner             532  3458      0.919       5.2
block checker                   256  1738      0.880       5.0
deskew                          174  1636      0.515       2.9
north output registers           93   420      0.338       1.9
input registers                  79   271      0.344       1.9
spares                           38   228      0.000       0.0
register files                    0     4     13.726      77.8
clock tree                        0   194      0.787       4.5
fill, decap and tap cells         0 26011      0.000       0.0
unattributed                      2     3      0.003       0.0
total                          3862 51046     17.646     100.0
========================= ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               20583      1.496
backward cone                201      0.085
no register in either cone     1      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 3824 clocked registers, 3322 (86.9%) are behind a clock gate, and they draw 0.674 mW of the registers' 1.552 mW. 38 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

=========================================== ========= ===== =============== ============== ================
Gate                                        Registers Files Enable duty (%) Enable toggles Clock passed (%)
=========================================== ========= ===== =============== ============== ================
g_lane[0].u_align.u_bank_gate.u_icg               672     0            0.16           1.75             0.16
g_lane[0].u_align.u_kind_gate.u_icg                54     0            0.13           1.78             0.13
g_lane[0].u_check.u_syndrome_gate.u_icg            32     0           59.11         812.81            59.11
g_lane[0].u_deskew.u_ram.u_read_gate.u_icg          0     0           29.45         588.91            29.45
g_lane[0].u_deskew.u_ram.u_write_gate.u_icg         0     1           29.45         588.96            29.45
g_lane[0].u_deskew.u_staging_gate.u_icg            19     0           59.11         812.80            59.11
g_lane[1].u_align.u_bank_gate.u_icg               672     0            0.16           1.81             0.16
g_lane[1].u_align.u_kind_gate.u_icg                54     0            0.13           1.82             0.13
g_lane[1].u_check.u_syndrome_gate.u_icg            32     0           59.11         812.77            59.11
g_lane[1].u_deskew.u_ram.u_read_gate.u_icg          0     0           29.45         588.91            29.45
g_lane[1].u_deskew.u_ram.u_write_gate.u_icg         0     1           29.45         588.91            29.45
g_lane[1].u_deskew.u_staging_gate.u_icg            19     0           59.11         812.75            59.11
g_lane[2].u_align.u_bank_gate.u_icg               672     0            0.16           1.75             0.16
g_lane[2].u_align.u_kind_gate.u_icg                54     0            0.13           1.76             0.13
g_lane[2].u_check.u_syndrome_gate.u_icg            32     0           59.11         812.83            59.11
g_lane[2].u_deskew.u_ram.u_read_gate.u_icg          0     1           29.45         588.91            29.45
g_lane[2].u_deskew.u_ram.u_write_gate.u_icg         0     0           29.45         588.96            29.45
g_lane[2].u_deskew.u_staging_gate.u_icg            19     0           59.11         812.82            59.11
g_lane[3].g_idle_gate.u_idle_gate.u_icg           911     1          100.00           0.00           100.00
g_lane[3].u_align.u_bank_gate.u_icg               672     0            0.16           1.79             0.16
g_lane[3].u_align.u_kind_gate.u_icg                54     0            0.13           1.82             0.13
g_lane[3].u_check.u_syndrome_gate.u_icg            32     0           59.11         812.77            59.11
g_lane[3].u_deskew.u_ram.u_read_gate.u_icg          0     1           29.45         588.91            29.45
g_lane[3].u_deskew.u_ram.u_write_gate.u_icg         0     0           29.45         588.93            29.45
g_lane[3].u_deskew.u_staging_gate.u_icg            19     0           59.11         812.75            59.11
u_north_gate.u_icg                                 80     0          100.00           0.00           100.00
=========================================== ========= ===== =============== ============== ================
