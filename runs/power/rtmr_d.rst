.. Made by scripts/power_breakdown.py from the sign-off run rtmr_d (report.json sha256 0ef92b7e8a52, verdict PASS).

===============
Power of rtmr_d
===============

The power check of sign-off gave 90.96 mW on the run test=workload, mode func, corner TT. The instance table holds 25837 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration and to each partition from the partition's own run.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         142         0.357          0.502        0.000      0.000      0.860
registers            1681         1.526          0.063        0.005      0.000      1.594
combinational logic 24006         0.923          1.200        0.002      0.000      2.125
register files          4         4.799          0.008        0.516     10.000     15.323
partitions              4         0.000          0.000        0.000     71.058     71.058
total               25837         7.604          1.774        0.523     81.058     90.959
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            90.959        90.959
internal                          7.604         7.604
switching                         1.774         1.774
leakage                           0.523         0.523
clock network                     0.860         0.860
registers                         1.594         1.594
combinational logic               2.125         2.125
register files and partitions    86.380        86.380
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells, where a partition pin counts for the feed to the partitions. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================== ========= ===== ========== =========
Unit                       Registers Cells Power (mW) Share (%)
========================== ========= ===== ========== =========
selector                         256  1657      0.653       0.7
elastic buffers                  217  2215      0.674       0.7
parity regenerators              173  2723      1.229       1.4
transmit output                   73   886      0.468       0.5
pattern generators                80   645      0.084       0.1
housekeeping                     860  3850      0.459       0.5
spares                            22   166      0.000       0.0
register files                     0     4     15.323      16.8
clock tree                         0   142      0.860       0.9
feed to the partitions             0   361      0.152       0.2
fill, decap and tap cells          0 13175      0.000       0.0
unattributed                       0     9      0.000       0.0
partitions (4 x 17.764 mW)               4     71.058      78.1
total                           1681 25837     90.959     100.0
========================== ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               10542      2.068
backward cone                136      0.056
no register in either cone     9      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 1659 clocked registers, 452 (27.2%) are behind a clock gate, and they draw 0.553 mW of the registers' 1.594 mW. 22 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

================================================= ========= ===== =============== ============== ================
Gate                                              Registers Files Enable duty (%) Enable toggles Clock passed (%)
================================================= ========= ===== =============== ============== ================
g_lane[0].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[0].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           19.59         391.89            19.59
g_lane[0].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           19.63         392.59            19.63
g_lane[0].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[0].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
g_lane[1].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[1].u_elastic_lane.u_ram.u_read_gate.u_icg          0     1           19.59         391.89            19.59
g_lane[1].u_elastic_lane.u_ram.u_write_gate.u_icg         0     0           19.63         392.59            19.63
g_lane[1].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[1].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
g_lane[2].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[2].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           19.59         391.89            19.59
g_lane[2].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           19.63         392.59            19.63
g_lane[2].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[2].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
g_lane[3].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[3].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           19.59         391.89            19.59
g_lane[3].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           19.63         392.59            19.63
g_lane[3].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[3].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
u_lane3_gate.u_icg                                       84     1          100.00           0.01           100.00
u_tx_out.u_output_gate.u_icg                             72     0           59.27         814.59            59.27
================================================= ========= ===== =============== ============== ================

4 Own Logic
===========

The top's own logic is its power less 4 times the partition's figure and less the fixed figure of its 4 register files.

==================================== ==========
Item                                 Power (mW)
==================================== ==========
top                                      90.959
4 x rxport (run rxport_d, 17.764 mW)    -71.058
4 register files, fixed                 -10.000
own logic                                 9.901
==================================== ==========
