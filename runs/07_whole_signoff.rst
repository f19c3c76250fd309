.. ====================================================================
.. 07_whole_signoff.rst  whole sign-off runs, flat setup, B readiness
.. ====================================================================

================================================
Run 07: Whole Sign-off Runs and Revision B Count
================================================

1 Runs
======

The layouts of run 05c (commit a668a31) were signed off whole at both
levels with the testbench of commit 0a28287. The partition's run
(``signoff run signoff/rxport.toml --record``, 8 cores) gave SIGNOFF PASS
with 27 checks passed, and its figures equalled those already recorded.
The top's run (``signoff run signoff/rtmr.toml``, 8 cores, 25 minutes)
then failed three items, which are listed below.

=========== ====================================================== =========================================
Check       Report line                                            Cause
=========== ====================================================== =========================================
levels      nothing fails under the pending row rtmr:levels        The partition now passes, so the row was
                                                                   stale and was removed
record      power_mw: 191.03, recorded as 39.252                   With the partition signed off, the top's
                                                                   power includes the four partitions
                                                                   (39.3 + 4 x 37.9 mW); to be recorded again
mutants     25 of 30 caught (at least 85%), 13 of 20 (at least     Testbench misses, still open
            70%)
=========== ====================================================== =========================================

Every other check of the top passed.

2 Testbench and Final Runs
==========================

The top's mutant survivors were answered with better tests, written from
the specification and without a run added. Each survivor was first run
alone on a rebuilt mutated testbench and seen to fail. The changes and
the mutants that they catch are listed below.

============== =========================================================== ===========================
Run            Added stimulus and check                                    Caught
============== =========================================================== ===========================
irq            Three ports start after reset at chosen offsets, six lanes  #2, #28, #102, #107
               with an invalid gap header; every lane must lock within 0
               to 12 words after its first clean block
reset_hk       Spikes on all four input channels, two channels at odd SCL  #5, #108
               periods; the snoop registers must read what was written
failed_blocks  Two blocks a lane merged into the next (four and five       #103, #106
               gaps) on ports 1 to 3; forced and clean parity checked
               exactly
reset_core     The second core reset lands with a block start held in the  #105
               buffer's read register; only gaps may precede the first
               super-block start
============== =========================================================== ===========================

The tests exposed two holes and one disagreement in the documents, which
were fixed: the specification now states how the regenerator frames a
block with more than three gaps and the snoop's three-sample spike
filter, and the reference model now keeps the mark on the second parity
character, as the specification says. No design fault was found. Three
survivors are left, listed below.

====== ============================================================ =========================================
Mutant Change                                                        Reason it survives
====== ============================================================ =========================================
#19    Configuration crossing captures one ``clk_core`` cycle late   No cycle-exact latency is specified for
                                                                     the crossing, and the held word is the
                                                                     same in both cycles
#21    Scan-mode reset bypass, inverted select stuck at 1            With ``scan_mode`` high the output is
                                                                     ``rst_in_n`` or stage 2, and stage 2 is
                                                                     clear whenever ``rst_in_n`` is low
#97    One aligner candidate's ``block_last`` loses its reset        The register is cleared by the second
                                                                     reset edge, and every reset lasts longer
====== ============================================================ =========================================

The last two are argued, not proved. With the new testbench (commit
64b005f) both levels were run whole again with ``--record``. Both gave
SIGNOFF PASS, and the top's recorded power now includes its partitions.

================================ ================== ==================
Figure                           rxport             rtmr
================================ ================== ==================
Verdict                          PASS, 27 checks    PASS, 29 checks
Mutants, all                     27 of 30 (90%)     28 of 30 (93%)
Mutants, control                 18 of 20 (90%)     19 of 20 (95%)
Coverage, lines / branches       100% / 100%        99.3% / 98.6%
Setup slack, SS                  +84.0 ps           +51.3 ps
Hold slack, FF                   +10.0 ps           +14.2 ps
Static drop VDD / VSS            0.61 / 0.67%       1.25 / 1.24%
Power, workload                  37.9 mW            191.0 mW (whole)
================================ ================== ==================

Short excerpts of both reports are kept in ``runs/excerpts/``
(``scripts/report_excerpt.py``). A clean copy of commit 64b005f passed
the CI steps (11 passed, 0 failed, about 32 minutes).

3 Flat Setup
============

The project's flat timing check (``make check-flat-timing``) had only
3.3 ps of setup slack at SS. The worst paths were read with the same
session and a path report:

::

   Startpoint: u_tx_out.tx_data[6]$_SDFFE_PP0P_
   Endpoint: tx_data[6] (output port clocked by clk_core)
                         457.3  457.3   clock network delay (propagated)
                         362.4 1251.2   clock network delay (propagated)
                         -27.0 1224.2   clock uncertainty
                           6.9 1231.1   clock reconvergence pessimism
               1231.1 ^ u_rxport2/g_lane[3].u_align.g_candidate[9].u_candidate.count[4]$_SDFFE_PP0P_/CLK
                        -578.0  653.1   output external delay
                                  3.3   slack (MET)

The output budget of ``tx_data`` counts from the register whose clock
arrives nearest the mean of all registers. In the flat netlist 15,192 of
the 16,253 ``clk_core`` registers sit in the partitions, so that register
lies in a partition. The mean arrivals at SS, taken midway between early
and late, are listed below.

====================== ========== ========== ========== ==========
Registers              Count      Min (ps)   Mean (ps)  Max (ps)
====================== ========== ========== ========== ==========
Partitions             15,192     390.0      397.5      413.4
Top, ``u_tx_out``      73         413.2      417.7      427.9
Top, others            988        373.3      416.7      434.3
====================== ========== ========== ========== ==========

The launch register is therefore 20 to 30 ps after the reference, and the
two clock paths share only the root (6.9 ps of pessimism removed), so the
5% derate takes its full toll on both 400 ps trees. In the top's own run
the reference is a top register on the same branch, and the same output
has +96.4 ps. The flat reading is the stricter one and it is met. No path
that crosses the partition boundary is near the limit (+80.4 ps or more).
The top's registers arrive about 19 ps after the partitions' on average,
which follows from balancing the top against the partition's slow view
(400.7 ps at its pins). No change was made.

4 Revision B Count
==================

``make eco-readiness`` counts on each routed database what the B ECO will
have to touch, one corner a session. It replaces the estimate of run 05,
which was made on an earlier layout (44 nets over 110 ps there).

============================== ============ ============
Item                           rxport       rtmr
============================== ============ ============
Placed cells (script's count)  22,472       10,277
Bound on added cells (3%)      674          308
Bound on moved cells (2%)      449          205
Nets over 110 ps, SS           5            0
Clock nets among them          0            0
Worst net transition, SS       119.7 ps     under 110 ps
Hold endpoints failing, 10 ps  0 (SS, FF)   0 (SS, FF)
Worst FF hold at 10 ps         +4.3 ps      +9.3 ps
============================== ============ ============

The five slow nets are driven by full adders (FAx1), so upsizing or a
buffer on each brings them under the limit with at most five cells
changed in each partition copy. Flat FF hold is +9.3 ps with 5 ps of
uncertainty, so +4.3 ps with 10 ps. The A flow was left as it is.
