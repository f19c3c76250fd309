.. ====================================================================
.. 14_revision_c.rst  revision C as an ECO on revision B
.. ====================================================================

================================
Run 14: Revision C
================================

1 Change
========

Revision C adds a sticky block-error event for each port at the top
(``IRQ_STATUS`` and ``IRQ_MASK`` bits 7:4), reads ``REVISION`` as 0x03
from eight metal-programmable ID bits, takes the grade's transmit output
stage, and puts spare cells into both levels. It is an ECO on revision
B's routed databases, ``rxport_c`` over ``build/rxport_b`` and ``rtmr_c``
over ``build/rtmr_b``, by ``flow/common/eco_c.tcl`` with the top's edits
in ``flow/rtmr/eco_c.tcl``. The RTL and testbench changes are patches in
``eco/`` that make applies to a copy in ``build/src_c``. A, B and the
grade keep their RTL, scripts and layouts.

2 Causes and Fixes
==================

The logic change was mapped on its own as a 98-cell module whose inputs
are B's flops and two D-pin nets, and copied into B's database. The first
routed top read 124 to 132 ps of slew on patch nets and 113 ps on flop
outputs that the patch taps (row 14a). The worst patch net ran from an
AND5x1 beside port 3's failed-block flags, about 65 um to the
housekeeping logic:

::

   eco_c__169_ AND5x1_ASAP7_75t_R + PLACED ( 117288 210060 ) N ;
   eco_c__170_ NOR2x1_ASAP7_75t_R + PLACED ( 52434 212220 ) N ;
   end 3 nets over 110 ps, worst 132.1 ps on eco_c_net078

Repair had judged these rerouted nets on estimates. Patch nets that span
more than 30 um, and patch loads more than 8 um from an existing driver,
now take a buffer at the driver, and a driver whose edited net reads over
95 ps at the edit takes its LVT twin (19 cells). The worst slew at the
end is 107.2 ps, on a net that B already had. With the taps at 12 um,
``block_fail_q[6]``'s output read 113.4 ps, and at 8 um ``offset[2]``'s
read 113.0 ps until its driver took the LVT twin.

One global-route edge overflowed its adjusted capacity by one track
where the new core flops joined the leaf of ``sticky_lock`` beside it.
All eight new core flops now join the leaf of ``word[90]``, and the route
has no overflow.

The first sign-off of ``rtmr_c`` failed parasitics on 49 nets and could
not run the drop analysis (``net u_config_regs.sticky_block\[2\]$_SDFF_PP0_
not found``). The new flops had been named with plain brackets, where
the start's flops keep them escaped, so the extraction and the layout
named their pins differently. The ECO now escapes them, and parasitics
and drop pass.

The legalizer first moved 21 inverters and port buffers that had only
been swapped to SLVT, and two flops swapped to LVT, beside the wider
registers. A cell swapped to another threshold voltage keeps its outline,
so it is now locked with the unchanged cells, and only the 60 wider
transmit registers move (row 14b).

The partition needed no repair. The spares took free sites in 19 groups,
and 52 nets were rerouted.

3 Cells Added and Moved
=======================

The cells that the ECO added and moved at each level are listed in the
following table by kind (``6_final_eco.rpt``).

============================== ============ =====================================================
Kind                           rtmr_c       rxport_c
============================== ============ =====================================================
Logic patch                    98           none
Scan-input buffers (BUFx2)     69           none
Long-net and tap buffers       24           none
Hold and slew repair           28           none
Added, against 324 / 681       219          0
Revision ID tie cells          16           none
Spare cells                    166          228
Moved, against 216 / 454       60           0
Resized in place               239          0
Removed                        0            0
============================== ============ =====================================================

The patch's cells were AO32x1 12, OAI22x1 8, NOR2x1 6, AND5x1 5,
AO21x1 5, OA21x2 4, AND4x1 3, AO332x1 3, AND2x2 2, OR3x1 2, OR5x1 2,
and one each of AND3x1, AO222x2, NAND2x1, OA22x2, OA332x1 and OR2x2,
with 24 INVx1 and 16 SDFHx1. Sign-off counts the spares and the ID cells
among the cells added, except the high ties whose outputs are open, so
its figure is higher than the ECO's own.

4 Spare Cells
=============

The spare groups are listed in the following table. Each group's inputs,
its flops' clock pins included, are tied to its own low tie, and its
outputs are open.

============== ======= ======= ==================================================
Level, group   Groups  Cells   Places (lower left to upper right, um)
============== ======= ======= ==================================================
rtmr, bank     3       126     west 15.50 220.32 to 20.95 225.18, island 0
                               48.38 219.24 to 52.87 223.83, island 1 96.93
                               219.78 to 103.73 224.91
rtmr, spread   4       40      centre 74.20 211.14 and 73.49 226.53, east
                               130.68 212.22 and 130.68 227.34
rxport         19      228     one every 10.6 um up the core, alternately at
                               x 5 to 13 and x 22 to 28
============== ======= ======= ==================================================

A bank holds 6 SDFHx1, 3 AO22, 3 OA22, 2 AO21, 2 OA21, 2 AND4, 2 OR4,
2 NAND2, 2 NOR2, 4 INVx2, 4 BUFx2, 2 BUFx4, 2 HB2, 2 HB4, 2 TIEHI and
2 TIELO. A top spread group holds 1 SDFHx1, 1 AO22, 1 OA22, 1 AND4,
2 INVx2, 1 BUFx2, 1 HB2, 1 TIEHI and 1 TIELO, and a partition group
2 SDFHx1, 1 AO22, 1 OA22, 1 AND4, 1 OR4, 2 INVx2, 1 BUFx4, 1 HB2,
1 TIEHI and 1 TIELO.

5 Flat Timing Before and After
==============================

Flat timing across the hierarchy (``check-flat-timing``, with
``CHECK_REV=b`` and ``CHECK_REV=c``) is listed in the following table.

============================== ============ ============
Figure                         B            C
============================== ============ ============
Setup at SS, worst             +0.8 ps      +67.6 ps
Setup at SS, ``tx_data``       +0.8 ps      +88.6 ps
Hold at SS, worst              +29.0 ps     +28.6 ps
Hold at FF, worst              +11.2 ps     +10.5 ps
============================== ============ ============

On ``tx_data[27]`` the register's clock arrives 4.2 ps later under the
larger clock pins, and the required time moved by 0.1 ps:

::

   B   465.2 ^ u_tx_out.tx_data[27]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       588.3 v u_tx_out.tx_data[27]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       654.5   data arrival time, 655.2 required, slack 0.8
   C   469.4 ^ u_tx_out.tx_data[27]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
       523.9 v u_tx_out.tx_data[27]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
       561.7   data arrival time, 655.3 required, slack 93.6

6 Whole Runs
============

After the flow settled, both levels were signed off with ``--record`` in
the working build, one level at a time: ``rxport_c`` from commit ccf3d00
(29 minutes at ``-j 8``; the two commits made during it changed only the
top's testbench patch, its faults, the model and CI) and ``rtmr_c`` at
commit c7735bd (37 minutes). Their layouts are those of the release
commit::

   SIGNOFF PASS rxport_c: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtmr_c: 31 passed; not applicable: antenna, rebuilt, record

The main figures are listed in the following table, against revision B.

============================== ================ ================ ================ ================
Figure                         rxport_b         rxport_c         rtmr_b           rtmr_c
============================== ================ ================ ================ ================
Setup at SS                    +84.0 ps         +83.9 ps         +72.9 ps         +72.8 ps
Hold at FF, 10 ps              +10.0 ps         +10.0 ps         +10.0 ps         +9.4 ps
Worst transition               106.0 ps         106.0 ps         104.3 ps         104.4 ps
Static IR drop                 0.67%            0.67%            1.55%            1.55%
Power                          37.9 mW          37.9 mW          191.1 mW         191.3 mW
Placed cells                   22,709           22,937           10,816           11,215
Cells added / moved (sign-off) 25 / 0           209 / 0          12 / 0           381 / 60
Mutants, all / control         29/30, 20/20     29/30, 20/20     28/30, 19/20     28/30, 19/20
Link rate, latency             48.0 Gbps, 15    48.0 Gbps, 15    48.0 Gbps, 15    48.0 Gbps, 15
============================== ================ ================ ================ ================

The bench of C ran the patched testbench, whose new cases sit in the
``irq`` run, and caught the three faults of ``rtmr_c.toml``, among them a
clear that wins over an event in the same cycle. The drawn mutants
included none in the new logic, and 75 single-bit mutants of the new
lines, made by hand in a build that is not kept, all failed the ``irq``
run. The three survivors at the top are those of revision A (#20, #22
and #99).

The project's checks of C passed on the same layouts (``make
check-own-c``): flat setup +67.6 ps with +88.6 ps on ``tx_data``, flat
hold +28.6 ps at SS and +10.5 ps at FF with 10 ps uncertainty, hold
buffers 2.10% and 5.54% of cell area, SLVT 0% and 1.93% of cells, a
summed drop of 2.08% (VDD) and 2.22% (VSS) with every partition copy
drawing the 37.95 mW of its own run, all 20 chains shifted with the 16 new
flops in chains 17 and 19 (the spare flops, 38 in the partition and 22 at
the top, whose clock sits on a low
tie, are on no chain and are counted apart), the four-state reset on C's
RTL and netlists, 905 crossing resets near a capture with C's 95-bit
status word, and the bump feed. Each of its 12 bad inputs failed
(``check-own-c-bad``). ``make handoff-c`` built ``build/handoff/c``, and
``check-handoff-sdc-c`` timed its 12 resolved SDC files within 0.05 ps of
C's constraints, after the check learned to let through the spare flops'
clock pins on a low tie, which the timer lists as unclocked.

7 Unchecked
===========

- The spare cells and the unused ID cell of each pair were not used for
  a metal fix here. That they serve one rests on their mix and places.
- The spare flops are on no scan chain, so they are not tested by scan.
- A pulse in exactly the cycle of an acknowledge is covered by the
  model's selftest alone, not by the testbench.
- The output stage's inverter and port buffer were swapped to SLVT at
  their size and not upsized, since flat setup on ``tx_data`` came to
  +88.6 ps.
- The register files still have typical views only.
