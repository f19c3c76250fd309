.. ====================================================================
.. revision_c.rst  where revision C's power goes
.. ====================================================================

=======================
Power of Revision C
=======================

1 Measurement
=============

The breakdowns beside this record were made by
``scripts/power_breakdown.py`` from the power check of sign-off, which
times the routed layout with its parasitics at TT on the pin activity of
the bench's workload run. ``rxport_c.rst`` and ``rtmr_c.rst`` come from the
whole runs of release 1.3 (commit 506cb3a), with ``make power-tables-c``.
``rxport_c_port1.rst`` comes from a run of the power check alone
(``make power-c-port1``) on the configuration ``rxport_c_port1``, which
differs from ``rxport_c`` only in its design file, whose bench instance is
``dut.u_rxport1``. The workload switches the output to port 1, and the
released figure of the partition counts the activity of port 0. The
layout of that run was rebuilt with ``make final-rxport-c`` and its DEF
has release 1.3's hash (``8eb8b0ea``). A second run of the same target gave
the same 37.938 mW.

Every sum in the breakdowns agrees with the sign-off figures within 0.5%,
the clock network included, which the script finds by tracing each clock
through the layout's netlist.

2 Partition
===========

The groups of both measurements are listed in the following table.

==================== ============== ==============
Group                u_rxport0 (mW) u_rxport1 (mW)
==================== ============== ==============
clock network                 1.216          1.216
registers                     2.438          2.434
combinational logic           3.472          3.467
register files               30.822         30.820
total                        37.948         37.938
==================== ============== ==============

Port 1 draws 0.010 mW less than port 0. Both ports receive live traffic
in the workload, and revision C has no hold on a port's north outputs,
so the port that is switched to is not a busier port. Note that
this does not carry over to revision D. Its idle port hold (the
specification, section 8.1) stops the north outputs of every port that is
neither current nor requested, and port 0 is such a port in the workload.

The four 32x46 register files take 81% of the partition. Their Liberty
part of 24.8 mW is clock energy, because the view charges its energy on
every edge of ``rclk`` and of ``wclk``, and both run in every cycle in
revision C.
The fixed 1.5 mW of each file comes on top. The units of both
measurements are listed in the following table.

====================== ========= ============== ==============
Unit                   Registers u_rxport0 (mW) u_rxport1 (mW)
====================== ========= ============== ==============
candidate banks             2624          2.220          2.224
rest of the aligner          572          1.505          1.508
block checker                256          0.984          0.984
deskew                       170          0.519          0.510
north output registers        93          0.332          0.327
input registers               79          0.350          0.350
register files                 0         30.822         30.820
clock tree                     0          1.216          1.216
====================== ========= ============== ==============

The candidate banks are the largest logic unit, although their clock runs
in only 1.1% to 1.2% of the cycles. Of their 2.2 mW, 1.8 mW is in the
bank's 12,500 combinational cells, whose inputs change with every word. The spares, fill and tap cells draw nothing that the table shows,
and no cell of the partition is unattributed.

3 Top
=====

The top's 191.3 mW holds four partitions at 37.948 mW and the fixed
10.0 mW of the four 64x64 files, which leaves 29.53 mW of its own logic.
Of that, 24.80 mW is the Liberty part of the 64x64 files, again clock
energy on both ports of each file, and 4.73 mW is the top's cells. The
units of the own logic are listed in the following table.

======================= ========= ==========
Unit                    Registers Power (mW)
======================= ========= ==========
selector                      242      0.991
elastic buffers               217      0.604
parity regenerators           176      1.072
transmit output                73      0.473
pattern generators             80      0.085
housekeeping                  859      0.457
spares                         22      0.000
register files, Liberty         0     24.801
clock tree                      0      0.888
feed to the partitions          0      0.157
own logic                    1669     29.528
======================= ========= ==========

``make check-power-d`` on C's two release reports gives 29.53 mW against
the 25.10 mW that revision D's two power goals leave to the top, and
fails, as it must for C.

4 Clock Gates
=============

The enable duty of each gate is the static probability of its ``ENA`` pin
in the activity that sign-off used, and the clock passed is the toggle
rate of ``GCLK`` over that of ``CLK``. Both are listed in the following
table for the release runs (port 0 at the partition).

========================================= ====== ========= =========== ===========
Gate                                      Level  Registers Enable (%)  Passed (%)
========================================= ====== ========= =========== ===========
``g_lane[0].u_align.u_bank_gate``         rxport       656        1.14        1.14
``g_lane[1].u_align.u_bank_gate``         rxport       656        1.15        1.16
``g_lane[2].u_align.u_bank_gate``         rxport       656        1.18        1.18
``g_lane[3].u_align.u_bank_gate``         rxport       656        1.14        1.14
``g_lane[3].g_idle_gate.u_idle_gate``     rxport       904      100.00      100.00
``g_lane[n].u_ltp_gen.u_clock_gate``      rtmr          20        0.21        0.21
``u_lane3_gate``                          rtmr          85      100.00       99.99
========================================= ====== ========= =========== ===========

Of the partition's 3,794 clocked registers, 2,872 (75.7%) are behind a
gate, and the idle gate of lane 3 holds 248 of them that no other gate
covers. At the top, 165 of 1,647 (10.0%) are. The two gates of the third
lane never close, because the workload runs four lanes. No register file
is behind a gate that closes.

5 Not Checked
=============

The activity comes from a run without cell delays, so glitch power is
left out, as sign-off notes. The register files' power is only what
their Liberty views and the fixed figures state. The port 1 figure comes
from a run of the power check alone, and the top was not measured again
with it. A combinational cell is given to the unit that holds most of
the registers in its output cone, which divides shared logic such as the
scan enable tree by a vote, not by use. 194 cells of the partition
(0.08 mW) and 156 of the top (0.06 mW) reach no register and were placed
by the registers behind them. Eight tie cells of the top's revision ID,
whose outputs are open, stay unattributed at 0 mW.
