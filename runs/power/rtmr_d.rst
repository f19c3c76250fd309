.. Made by scripts/power_breakdown.py from the sign-off run rtmr_d (report.json sha256 939f8fc0d085, verdict PASS).

===============
Power of rtmr_d
===============

The power check of sign-off gave 90.09 mW on the run test=workload, mode func, corner TT. The instance table holds 25299 instances of the layout's netlist (final.def), and every sum below agrees with the report within 0.5%.

1 Groups
========

The power of each group of cells is listed in the following table. Fixed is the figure that sign-off adds to each register file from the configuration and to each partition from the partition's own run.

=================== ===== ============= ============== ============ ========== ==========
Group               Cells Internal (mW) Switching (mW) Leakage (mW) Fixed (mW) Total (mW)
=================== ===== ============= ============== ============ ========== ==========
clock network         112         0.256          0.505        0.000      0.000      0.760
registers            1684         1.518          0.056        0.005      0.000      1.579
combinational logic 23495         0.837          1.048        0.004      0.000      1.888
register files          4         4.580          0.009        0.516     10.000     15.105
partitions              4         0.000          0.000        0.000     70.763     70.763
total               25299         7.190          1.617        0.524     80.763     90.095
=================== ===== ============= ============== ============ ========== ==========

The sign-off figures that these sums were compared with are listed in the following table.

============================= ========= =============
Figure                        Here (mW) Sign-off (mW)
============================= ========= =============
total                            90.095        90.095
internal                          7.190         7.190
switching                         1.617         1.617
leakage                           0.524         0.524
clock network                     0.760         0.760
registers                         1.579         1.579
combinational logic               1.888         1.888
register files and partitions    85.868        85.868
============================= ========= =============

2 Units
=======

A register, register file or clock gate counts with the unit its name belongs to, and a clock buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds most of the registers its output cone reaches, tracing forward through combinational cells, where a partition pin counts for the feed to the partitions. Where that cone reaches no register, the cone behind the cell decides, and a cell with neither is unattributed. Each unit's power is listed in the following table.

========================== ========= ===== ========== =========
Unit                       Registers Cells Power (mW) Share (%)
========================== ========= ===== ========== =========
selector                         256  1313      0.624       0.7
elastic buffers                  217  2122      0.652       0.7
parity regenerators              176  2677      1.088       1.2
transmit output                   73   861      0.406       0.5
pattern generators                80   654      0.097       0.1
housekeeping                     860  3837      0.458       0.5
spares                            22   166      0.000       0.0
register files                     0     4     15.105      16.8
clock tree                         0   112      0.760       0.8
feed to the partitions             0   362      0.141       0.2
fill, decap and tap cells          0 13178      0.000       0.0
unattributed                       0     9      0.000       0.0
partitions (4 x 17.691 mW)               4     70.763      78.5
total                           1684 25299     90.095     100.0
========================== ========= ===== ========== =========

The combinational cells were placed by the rules in the following table.

========================== ===== ==========
Rule                       Cells Power (mW)
========================== ===== ==========
forward cone               10022      1.842
backward cone                142      0.045
no register in either cone     9      0.000
========================== ===== ==========

3 Clock Gates
=============

Of the 1662 clocked registers, 453 (27.3%) are behind a clock gate, and they draw 0.542 mW of the registers' 1.579 mW. 22 registers have no clock (spare flops with the clock pin tied), and a register behind two gates counts with each in the table below.

Each gate is listed in the following table, from the pin activity of the sign-off run. The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.

================================================= ========= ===== =============== ============== ================
Gate                                              Registers Files Enable duty (%) Enable toggles Clock passed (%)
================================================= ========= ===== =============== ============== ================
g_lane[0].u_elastic_lane.u_pack_gate.u_icg               40     0           56.55         565.55            56.55
g_lane[0].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           18.59         371.88            18.59
g_lane[0].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           18.85         376.98            18.85
g_lane[0].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.21           0.08             0.21
g_lane[0].u_parity_regen.u_remainder_gate.u_icg          32     0           59.13         813.11            59.13
g_lane[1].u_elastic_lane.u_pack_gate.u_icg               40     0           56.55         565.55            56.55
g_lane[1].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           18.59         371.88            18.59
g_lane[1].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           18.85         376.98            18.85
g_lane[1].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.21           0.08             0.21
g_lane[1].u_parity_regen.u_remainder_gate.u_icg          32     0           59.13         813.11            59.13
g_lane[2].u_elastic_lane.u_pack_gate.u_icg               40     0           56.55         565.55            56.55
g_lane[2].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           18.59         371.88            18.59
g_lane[2].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           18.85         376.98            18.85
g_lane[2].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.21           0.08             0.21
g_lane[2].u_parity_regen.u_remainder_gate.u_icg          32     0           59.13         813.11            59.13
g_lane[3].u_elastic_lane.u_pack_gate.u_icg               40     0           56.55         565.59            56.55
g_lane[3].u_elastic_lane.u_ram.u_read_gate.u_icg          0     0           18.59         371.91            18.59
g_lane[3].u_elastic_lane.u_ram.u_write_gate.u_icg         0     1           18.85         377.01            18.85
g_lane[3].u_ltp_gen.u_clock_gate.u_icg                   20     0            0.21           0.08             0.21
g_lane[3].u_parity_regen.u_remainder_gate.u_icg          32     0           59.13         813.18            59.14
u_lane3_gate.u_icg                                       85     1          100.00           0.08            99.99
u_tx_out.u_output_gate.u_icg                             72     0           59.34         813.20            59.34
================================================= ========= ===== =============== ============== ================

4 Own Logic
===========

The top's own logic is its power less 4 times the partition's figure and less the fixed figure of its 4 register files.

==================================== ==========
Item                                 Power (mW)
==================================== ==========
top                                      90.095
4 x rxport (run rxport_d, 17.691 mW)    -70.763
4 register files, fixed                 -10.000
own logic                                 9.331
==================================== ==========
