.. ====================================================================
.. 13_release.rst  release 1.1 from a clean checkout
.. ====================================================================

=========================
Run 13: Release 1.1
=========================

1 Procedure
===========

Release 1.1 is commit 6d653df. It adds the 1.25 GHz grade to revisions
A and B of release 1.0, whose sources for the base layouts are
unchanged in effect. A clean checkout of it, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``. The target
synthesized and laid out both levels of revision A to GDS, ran the
revision B ECO on them, laid out the grade's two levels, and ran the
sign-off command with its release bars on all six configurations, one
whole run at a time. It then ran the project's checks of A, B and the
grade and the comparison of B's grid and macros with A's. The release
bars compare every main figure with ``runs/signoff.csv``, written by the
recorded runs of runs 09 and 10 (A and B) and run 12 (the grade). The
grade had no open item, so its two runs took the release bars too. The
hand-off folders of all three were then built in the same checkout.

2 Verdicts
==========

Each configuration passed with the release bars. The lines of the
release log are given below, with the time each report was written.

::

   22:29:19 SIGNOFF PASS rxport: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   22:48:35 SIGNOFF PASS rtmr: 31 passed; not applicable: frozen, antenna, rebuilt
   23:05:14 SIGNOFF PASS rxport_b: 31 passed; not applicable: antenna, rebuilt, levels
   23:27:00 SIGNOFF PASS rtmr_b: 32 passed; not applicable: antenna, rebuilt
   23:44:51 SIGNOFF PASS rxport_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   00:04:18 SIGNOFF PASS rtmr_fast: 31 passed; not applicable: frozen, antenna, rebuilt
            0 of 8 own checks failed
            0 of 5 own checks of revision B failed
            PASS check-frozen-b
            0 of 8 own checks of the 1.25 GHz grade failed

The record check of each run found every main figure within 2% of the
recorded one. Against the recorded runs, each run has one check more,
the record check, which a recorded run does not judge.

3 Layouts
=========

The DEF and GDS files that sign-off read are listed in the following
table with the first eight hex digits of their sha256. The base's eight
equal those of the release check of release 1.0's sources, and the
grade's equal those of run 12.

========================== ========== ==========
Layout                     DEF        GDS
========================== ========== ==========
``build/rxport``           972b4007   293fc3ef
``build/rtmr``             5b7ddba7   1f462845
``build/rxport_b``         6f62f82f   9c06965f
``build/rtmr_b``           39123ff4   a996fca6
``build/rxport_fast``      81d52180   be619b6d
``build/rtmr_fast``        219192cf   1a4d2822
========================== ========== ==========

The top's runs also read the partition's GDS of their own revision or
grade, and each revision B run reads revision A's DEF as its frozen
start.

4 Figures of A, B and the Grade
===============================

The figures of the six runs are listed in the following table.

============================ ============= ============= ============= ============= ============= =============
Figure                       rxport        rxport_b      rxport_fast   rtmr          rtmr_b        rtmr_fast
============================ ============= ============= ============= ============= ============= =============
Core clock                   888.8 ps      888.8 ps      800 ps        888.8 ps      888.8 ps      800 ps
Setup slack, SS              +84.0 ps      +84.0 ps      +43.3 ps      +72.9 ps      +72.9 ps      +37.1 ps
Hold slack, FF               +10.0 ps      +10.0 ps      +11.7 ps      +13.2 ps      +10.0 ps      +8.3 ps
Hold uncertainty             5 ps          10 ps         10 ps         5 ps          10 ps         10 ps
Worst transition, SS         118.4 ps      106.0 ps      102.0 ps      112.5 ps      104.3 ps      98.7 ps
Transition limit             160 ps        110 ps        110 ps        160 ps        110 ps        110 ps
Hold buffers, of cell area   2.09%         2.12%         1.86%         5.61%         5.65%         1.20%
SLVT cells                   0%            0%            0.24%         0%            0%            9.12%
IR drop, VDD / VSS           0.61 / 0.67%  0.61 / 0.67%  0.68 / 0.74%  1.46 / 1.55%  1.46 / 1.55%  1.62 / 1.74%
Power                        37.9 mW       37.9 mW       42.1 mW       191.1 mW      191.1 mW      212.4 mW
Placed cells                 22,684        22,709        23,312        10,804        10,816        10,752
Die area                     6,907 um2     6,907 um2     6,907 um2     35,669 um2    35,669 um2    35,669 um2
Mutants, all / control       29/30, 20/20  29/30, 20/20  29/30, 20/20  28/30, 19/20  28/30, 19/20  28/30, 19/20
============================ ============= ============= ============= ============= ============= =============

Flat timing across the hierarchy gave setup +7.9 ps (A), +0.8 ps (B) and
+27.4 ps (grade) at SS, and hold +9.3 ps (A, 5 ps uncertainty), +11.2 ps
(B) and +9.0 ps (grade, both 10 ps) at FF. The summed drop was 2.08% and
2.21% (VDD and VSS) in A and B, and 2.30% and 2.47% in the grade. The
ECO of B added 25 and 12 cells and moved none, as in run 11.

5 Wall Time
===========

The stages of the release run are listed in the following table, from
the times at which each stage's last file was written. The sign-off runs
used 12 cores and the layout stages 8 threads.

================================================ ================
Stage                                            Wall time
================================================ ================
rxport synthesis and layout to GDS               1.0 min
rxport sign-off                                  13.8 min
rtmr synthesis, partition views, layout to GDS   1.2 min
rtmr sign-off                                    18.1 min
rxport ECO, GDS and views of B                   0.7 min
rxport_b sign-off                                16.0 min
rtmr ECO and GDS of B                            0.5 min
rtmr_b sign-off                                  21.3 min
rxport_fast synthesis, layout and views          1.4 min
rxport_fast sign-off                             16.5 min
rtmr_fast synthesis and layout to GDS            1.1 min
rtmr_fast sign-off                               18.4 min
Project checks of A, B and the grade             1.9 min
Whole ``make signoff``                           111.6 min
================================================ ================

6 Hand-off
==========

The hand-off folders of A, B and the grade were built in the same
checkout after the release run, in one make call (``make handoff-a
handoff-b handoff-fast check-handoff-sdc check-handoff-sdc-b
check-handoff-sdc-fast``, 66 minutes). Each of the six manifests names
commit 6d653df with a clean tree. The resolved constraints of every mode
and corner of the three, 36 files timed for setup and hold, timed alone
in the open timer within 0.05 ps of the originals.

7 Not Checked
=============

The antenna check has nothing to judge on ASAP7, and no view is listed
for the rebuilt check. The register files have a typical view only, so
figures on their paths are estimates. Four mutants survive in every
configuration, as listed in run 09.
