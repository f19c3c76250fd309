.. Made by scripts/power_breakdown.py from the sign-off run rtmr_d (report.json sha256 e9ad94f88029, verdict PASS).

===============
Power of rtmr_d
===============

The power check of sign-off gave 90.46 mW on the run test=workload, mode func, corner TT. The instance table holds 25736 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration and to each partition from the partition's own run.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         134         0.336          0.535        0.000      0.000      0.871
registers            1681         1.527          0.078        0.005      0.000      1.610
combinational logic 23913         0.931          1.136        0.002      0.000      2.069
register files          4         4.799          0.012        0.516     10.000     15.326
partitions              4         0.000          0.000        0.000     70.585     70.585
total               25736         7.592          1.761        0.523     80.585     90.462
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            90.462        90.462
internal                          7.592         7.592
switching                         1.761         1.761
leakage                           0.523         0.523
clock network                     0.871         0.871
registers                         1.610         1.610
combinational logic               2.069         2.069
register files and partitions    85.911        85.911
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells, where a partition pin counts for the feed to the partitions. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================== ========= ===== ========== =========
Unit                       Registers Cells Power (mW) Share (%)
========================== ========= ===== ========== =========
selector                         256  1476      0.646       0.7
elastic buffers                  217  2304      0.680       0.8
parity regenerators              173  2697      1.219       1.3
transmit output                   73   878      0.454       0.5
pattern generators                80   633      0.084       0.1
housekeeping                     860  3715      0.457       0.5
spares                            22   166      0.000       0.0
register files                     0     4     15.326      16.9
clock tree                         0   134      0.871       1.0
feed to the partitions             0   361      0.139       0.2
fill, decap and tap cells          0 13355      0.000       0.0
unattributed                       0     9      0.000       0.0
partitions (4 x 17.646 mW)               4     70.585      78.0
total                           1681 25736     90.462     100.0
========================== ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               10269      2.018
backward cone                136      0.051
no register in either cone     9      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 1659 clocked registers, 452 (27.2%) are behind a clock gate, and they draw 0.561 mW of the registers' 1.610 mW. 22 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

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
g_lane[1].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           19.59         391.89            19.59
g_lane[1].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           19.63         392.59            19.63
g_lane[1].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[1].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
g_lane[2].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[2].u_elastic_lane.u_ram.u_read_gate.u_icg          0     1           19.59         391.89            19.59
g_lane[2].u_elastic_lane.u_ram.u_write_gate.u_icg         0     0           19.63         392.59            19.63
g_lane[2].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.03           0.01             0.03
g_lane[2].u_parity_regen.u_remainder_gate.u_icg          32     0           59.24         814.58            59.24
g_lane[3].u_elastic_lane.u_pack_gate.u_icg               40     0           58.89         588.88            58.89
g_lane[3].u_elastic_lane.u_ram.u_read_gate.u_icg          0     1           19.59         391.89            19.59
g_lane[3].u_elastic_lane.u_ram.u_write_gate.u_icg         0     0           19.63         392.59            19.63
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
top                                      90.462
4 x rxport (run rxport_d, 17.646 mW)    -70.585
4 register files, fixed                 -10.000
own logic                                 9.876
==================================== ==========
