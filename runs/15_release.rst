.. ====================================================================
.. 15_release.rst  release 1.2 from a clean checkout
.. ====================================================================

=========================
Run 15: Release 1.2
=========================

1 Procedure
===========

Release 1.2 is commit 8a924ca. It adds revision C, the ECO on revision
B's routed databases at both levels, to release 1.1, whose sources for
A, B and the 1.25 GHz grade are unchanged in effect. A clean clone of
the repository, checked out at that commit, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``. The target
synthesized and laid out both levels of revision A to GDS, ran the
revision B ECO on them, laid out the grade's two levels, ran the
revision C ECO on B's layouts (the patched sources, the patch mapped on
its own, the spares and the top's edits), and ran the sign-off command
with its release bars on all eight configurations, one whole run at a
time. It then ran the project's checks of A, B, the grade and C and the
comparison of B's grid and macros with A's. The release bars compare
every main figure with ``runs/signoff.csv``, written by the recorded
runs of runs 09 and 10 (A and B), run 12 (the grade) and run 14 (C).
C had no open item, so its two runs took the release bars too.

A first attempt, started from a clone placed where the sign-off command
found no copy of the locked limits to compare with, gave the lock check
as not applicable on ``rxport`` (SIGNOFF PASS with 29 checks). It was
stopped after that run, and the whole release was started again from a
clone where the lock check runs. Only the second attempt counts here.

2 Verdicts
==========

Each configuration passed with the release bars. The lines of the
release log are given below, with the time each report was written.

::

   07:09:21 SIGNOFF PASS rxport: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   07:31:39 SIGNOFF PASS rtmr: 31 passed; not applicable: frozen, antenna, rebuilt
   07:50:44 SIGNOFF PASS rxport_b: 31 passed; not applicable: antenna, rebuilt, levels
   08:12:56 SIGNOFF PASS rtmr_b: 32 passed; not applicable: antenna, rebuilt
   08:29:58 SIGNOFF PASS rxport_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   08:51:24 SIGNOFF PASS rtmr_fast: 31 passed; not applicable: frozen, antenna, rebuilt
   09:08:43 SIGNOFF PASS rxport_c: 31 passed; not applicable: antenna, rebuilt, levels
   09:30:39 SIGNOFF PASS rtmr_c: 32 passed; not applicable: antenna, rebuilt
            0 of 8 own checks failed
            0 of 5 own checks of revision B failed
            PASS check-frozen-b
            0 of 8 own checks of the 1.25 GHz grade failed
            0 of 8 own checks of revision C failed

The record check of each run found every main figure within 2% of the
recorded one (17 items in each partition run, 18 in each top run).
Against the recorded runs, each run has one check more, the record
check, which a recorded run does not judge. Excerpts of the eight
reports, written by ``scripts/report_excerpt.py`` from this run's
folders, are in ``runs/excerpts/release/``.

3 Layouts
=========

The DEF and GDS files that sign-off read are listed in the following
table with the first eight hex digits of their sha256. The six of A, B
and the grade equal those of release 1.1 (run 13). Those of C equal the
layouts of run 14, built in the working build folder.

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
========================== ========== ==========

The top's runs also read the partition's GDS of their own revision or
grade. Each revision B run reads revision A's DEF as its frozen start,
and each revision C run reads revision B's.

4 Figures
=========

The figures of A, B and the grade equal those of run 13 to the digits
that it gives. The figures of C are listed in the following table, from
this run's reports, and equal those of run 14.

============================ ================ ================
Figure                       rxport_c         rtmr_c
============================ ================ ================
Core clock                   888.8 ps         888.8 ps
Setup slack, SS              +83.9 ps         +72.8 ps
Hold slack, FF, 10 ps        +10.0 ps         +9.4 ps
Worst transition, SS         106.0 ps         104.4 ps
IR drop, VDD / VSS           0.61 / 0.67%     1.47 / 1.55%
Power                        37.9 mW          191.3 mW
Cell area                    3,459 um2        1,589 um2
Cells added / moved          209 / 0          381 / 60
Cells resized                0                239
Link rate, latency           48.0 Gbps, 15    48.0 Gbps, 15
============================ ================ ================

The project's checks of C in this run gave flat setup +67.6 ps at SS
with +88.6 ps on ``tx_data`` (at least +20 ps asked), and flat hold
+28.6 ps at SS and +10.5 ps at FF with 10 ps uncertainty, as in run 14.

5 Wall Time
===========

The stages of the release run are listed in the following table, from
the times of the release log: a layout stage runs from the end of the
previous sign-off run to the start of its own. The sign-off runs used 12
cores and the layout stages 8 threads (synthesis 4).

================================================ ================
Stage                                            Wall time
================================================ ================
rxport synthesis and layout to GDS               1.0 min
rxport sign-off                                  16.5 min
rtmr synthesis, partition views, layout to GDS   1.3 min
rtmr sign-off                                    21.0 min
rxport ECO, GDS and views of B                   0.9 min
rxport_b sign-off                                18.2 min
rtmr ECO and GDS of B                            0.7 min
rtmr_b sign-off                                  21.6 min
rxport_fast synthesis, layout and views          1.3 min
rxport_fast sign-off                             15.7 min
rtmr_fast synthesis and layout to GDS            1.1 min
rtmr_fast sign-off                               20.3 min
rxport ECO, spares, GDS and views of C           0.8 min
rxport_c sign-off                                16.5 min
rtmr patch synthesis, ECO and GDS of C           0.9 min
rtmr_c sign-off                                  21.1 min
Project checks of A, B, the grade and C          2.2 min
Whole ``make signoff``                           160.9 min
================================================ ================

The sign-off runs of A, B and the grade took 2 to 3 minutes longer each
than in run 13 on the same layouts.

6 Hand-off and Bad Inputs
=========================

Revision C's hand-off folders were built in the same checkout after the
release run, in one make call (``make handoff-c check-handoff-sdc-c``,
20 minutes). Both manifests name commit 8a924ca with a clean tree, and
their DEF and GDS hashes are those of section 3. The 12 resolved
constraint files of C (two levels, two modes, three corners) timed alone
in the open timer within 0.05 ps of C's constraints for setup and hold.
The hand-off folders of A, B and the grade were not built again in this
checkout; their layouts keep the hashes of run 13, where they were
built. ``make check-own-c-bad`` then ran in the same checkout, and each
of its 12 bad inputs failed its check (30 s).

On a clean clone of the same commit, with an empty HOME and a bare
environment, ``.ci/run`` passed its 16 steps in 616 s.

7 Not Checked
=============

The antenna check has nothing to judge on ASAP7, and no view is listed
for the rebuilt check. The register files have a typical view only, so
figures on their paths are estimates. The mutants that survive are
those of run 09: #3 in each partition run, and #20, #22 and #99 in each
top run. Revision C's
spare cells and the unused cell of each ID pair were not used for a
metal fix, and the spare flops are on no scan chain (run 14).
