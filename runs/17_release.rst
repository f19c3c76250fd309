.. ====================================================================
.. 17_release.rst  release 1.3 from a clean checkout
.. ====================================================================

=========================
Run 17: Release 1.3
=========================

1 Procedure
===========

Release 1.3 is commit 506cb3a. It adds revision C1, the metal-only
stepping of C's top, to release 1.2, whose sources for A, B, the
1.25 GHz grade and C are unchanged in effect. C's testbench patch gained
the checks of ``IRQ_STATUS`` bits 1 and 3 and of all bits after a
housekeeping reset (run 16), which changes no layout. A clean clone of
the repository, checked out at that commit, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
LAYOUT_THREADS=8``. The target synthesized and laid out every level to
GDS, the ECOs of B and C and the metal ECO of C1 included, and ran the
sign-off command with its release bars on all nine configurations, one
whole run at a time. It then ran the project's checks of A, B, the grade,
C and C1 and the comparison of B's grid and macros with A's. The release
bars compare every main figure with ``runs/signoff.csv``, in which
run 16 recorded ``rtmr_c1``.

A first attempt at commit fd2112d was stopped after three passing runs
(``rxport``, ``rtmr`` and ``rxport_b``), when the bench commits of run 16
landed, and the release was started again at commit 506cb3a. Only the
second attempt counts here.

2 Verdicts
==========

Each configuration passed with the release bars. The lines of the
release log are given below, with the time each report was written.

::

   13:52:36 SIGNOFF PASS rxport: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   14:06:22 SIGNOFF PASS rtmr: 31 passed; not applicable: frozen, antenna, rebuilt
   14:16:35 SIGNOFF PASS rxport_b: 31 passed; not applicable: antenna, rebuilt, levels
   14:30:35 SIGNOFF PASS rtmr_b: 32 passed; not applicable: antenna, rebuilt
   14:40:36 SIGNOFF PASS rxport_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   14:54:33 SIGNOFF PASS rtmr_fast: 31 passed; not applicable: frozen, antenna, rebuilt
   15:04:28 SIGNOFF PASS rxport_c: 31 passed; not applicable: antenna, rebuilt, levels
   15:19:00 SIGNOFF PASS rtmr_c: 32 passed; not applicable: antenna, rebuilt
   15:34:43 SIGNOFF PASS rtmr_c1: 32 passed; not applicable: antenna, rebuilt
   15:35:07 0 of 8 own checks failed
   15:35:24 0 of 5 own checks of revision B failed
   15:35:27 PASS check-frozen-b
   15:35:47 0 of 8 own checks of the 1.25 GHz grade failed
   15:36:09 0 of 8 own checks of revision C failed
   15:36:40 0 of 9 own checks of revision C1 failed

The lock check ran in every run, and the record check of each run found
every main figure within 2% of the recorded one (17 items in each
partition run, 18 in each top run). Excerpts of the nine reports,
written by ``scripts/report_excerpt.py`` from this run's folders, are in
``runs/excerpts/release_1.3/``.

3 Layouts
=========

The DEF and GDS files that sign-off read are listed in the following
table with the first eight hex digits of their sha256. The eight of A,
B, the grade and C equal those of release 1.2 (run 15). Those of C1
equal the layout of run 16, built in the working build folder.

========================== ========== ==========
Layout                     DEF        GDS
========================== ========== ==========
``build/rxport``           972b4007   293fc3ef
``build/rtmr``             5b7ddba7   1f462845
``build/rxport_b``         6f62f82f   9c06965f
``build/rtmr_b``           39123ff4   a996fca6
``build/rxport_fast``      81d52180   be619b6d
``build/rtmr_fast``        219192cf   1a4d2822
``build/rxport_c``         8eb8b0ea   74070221
``build/rtmr_c``           2072390c   f7a4621c
``build/rtmr_c1``          320c3fae   157f56cc
========================== ========== ==========

The top's runs also read the partition's GDS of their own revision or
grade, and ``rtmr_c1`` reads ``rxport_c``'s. Each revision B run reads
revision A's DEF as its frozen start, each revision C run reads
revision B's, and ``rtmr_c1`` reads C's.

4 Figures
=========

The figures of A, B, the grade and C equal those of run 15 to the digits
that it gives. The figures of C1 are listed in the following table, from
this run's report, with C's.

============================ ================ ================
Figure                       rtmr_c           rtmr_c1
============================ ================ ================
Core clock                   888.8 ps         888.8 ps
Setup slack, SS              +72.8 ps         +72.8 ps
Hold slack, FF, 10 ps        +9.4 ps          +9.4 ps
Worst transition, SS         104.4 ps         104.4 ps
IR drop, VDD / VSS           1.47 / 1.55%     1.47 / 1.55%
Power                        191.3 mW         191.3 mW
Cell area                    1,589 um2        1,589 um2
Cells added / removed        381 / 0          3 / 3
Cells moved / resized        60 / 239         0 / 0
Coverage, lines / branches   99.1 / 98.6%     99.1 / 98.6%
Mutants, all / control       28/30, 19/20     28/30, 19/20
Link rate, latency           48.0 Gbps, 15    48.0 Gbps, 15
============================ ================ ================

The project's checks of C1 in this run gave flat setup +67.6 ps at SS
with +88.6 ps on ``tx_data``, and flat hold +28.6 ps at SS and +10.5 ps
at FF with 10 ps uncertainty, as in run 16, and the mask comparison
found 11 metal and via layers changed and no base layer.

5 Wall Time
===========

The stages of the release run are listed in the following table, from
the times of the release log: a layout stage runs from the end of the
previous sign-off run to the start of its own. The sign-off runs used 12
cores and the layout stages 8 threads (synthesis 4).

================================================ ================
Stage                                            Wall time
================================================ ================
rxport synthesis and layout to GDS               0.6 min
rxport sign-off                                  9.6 min
rtmr synthesis, partition views, layout to GDS   0.7 min
rtmr sign-off                                    13.1 min
rxport ECO, GDS and views of B                   0.5 min
rxport_b sign-off                                9.7 min
rtmr ECO and GDS of B                            0.5 min
rtmr_b sign-off                                  13.6 min
rxport_fast synthesis, layout and views          0.8 min
rxport_fast sign-off                             9.3 min
rtmr_fast synthesis and layout to GDS            0.7 min
rtmr_fast sign-off                               13.2 min
rxport ECO, spares, GDS and views of C           0.5 min
rxport_c sign-off                                9.4 min
rtmr patch synthesis, ECO and GDS of C           0.5 min
rtmr_c sign-off                                  14.0 min
C1 sources, synthesis and metal ECO              0.4 min
rtmr_c1 sign-off                                 15.3 min
Project checks of A, B, the grade, C and C1      1.9 min
Whole ``make signoff``                           114.3 min
================================================ ================

The sign-off runs of A, B, the grade and C took 6 to 9 minutes less each
than in run 15 on the same layouts. No other run shared the machine
during this one.

6 Hand-off and CI
=================

Revision C1's hand-off folders were built in the working build folder
at commit 2404493, from the same layouts (run 16), and were not built
again in the release checkout.

On a clean clone of commit 506cb3a, with an empty HOME and a bare
environment, ``.ci/run`` passed its 18 steps in 507 s, among them C1's
bench and the synthesis of its top::

   PASS bench-rtmr_c1 (83 s)
   PASS synth-rtmr-c1 (5 s)
   18 passed, 0 failed

7 Not Checked
=============

The antenna check has nothing to judge on ASAP7, and no view is listed
for the rebuilt check. The register files have a typical view only, so
figures on their paths are estimates. The drawn mutants that survive are
those of run 09: #3 in each partition run, and #20, #22 and #99 in each
top run. The project's own equivalence proof of C1's routed netlist gave
no answer (run 16), and sign-off's ``equiv`` and ``rtl`` checks stand in.
