.. ====================================================================
.. 19_release.rst  release 1.4 from a clean checkout
.. ====================================================================

=========================
Run 19: Release 1.4
=========================

1 Procedure
===========

Release 1.4 is commit 97f6a08. It adds revision D at both levels
(``rxport_d``, ``rtmr_d``) to release 1.3's nine configurations. A clean
clone of the repository, checked out at that commit, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=13
LAYOUT_THREADS=8``. The target synthesized and laid out every level to
GDS, the ECOs of B and C, the metal ECO of C1 and D's layouts included,
and ran the sign-off command with its release bars on all eleven
configurations, one whole run at a time. It then ran the project's
checks of A, B, the grade, C, C1 and D and the comparison of B's grid and
macros with A's. The release bars compare every main figure with
``runs/signoff.csv``, in which run 18 recorded ``rxport_d`` and
``rtmr_d``.

A first attempt at commit 357adff was stopped after ``rtmr`` failed its
record check: setup read +42.8 ps against the recorded +72.9 ps. The
clock tree stage had been changed for D to keep every register-file clock
pin that a clock gate drives on its gate, and A's lane-3 register files
hang on the idle lane's gate, so A's top had moved. The rule is now asked
for by D's levels alone (commit 97f6a08). Every released layout was
rebuilt in the working build folder with release 1.3's hashes, and D's
with those of run 18, before the release was started again. Only the
second attempt counts here.

2 Verdicts
==========

Each configuration passed with the release bars. The lines of the
release log are given below, with the time each report was written.

::

   19:24:23 SIGNOFF PASS rxport: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   19:39:03 SIGNOFF PASS rtmr: 31 passed; not applicable: frozen, antenna, rebuilt
   19:49:00 SIGNOFF PASS rxport_b: 31 passed; not applicable: antenna, rebuilt, levels
   20:02:37 SIGNOFF PASS rtmr_b: 32 passed; not applicable: antenna, rebuilt
   20:13:01 SIGNOFF PASS rxport_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   20:26:34 SIGNOFF PASS rtmr_fast: 31 passed; not applicable: frozen, antenna, rebuilt
   20:36:25 SIGNOFF PASS rxport_c: 31 passed; not applicable: antenna, rebuilt, levels
   20:48:35 SIGNOFF PASS rtmr_c: 32 passed; not applicable: antenna, rebuilt
   20:59:38 SIGNOFF PASS rtmr_c1: 32 passed; not applicable: antenna, rebuilt
   21:08:45 SIGNOFF PASS rxport_d: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   21:22:06 SIGNOFF PASS rtmr_d: 31 passed; not applicable: frozen, antenna, rebuilt
   21:22:24 0 of 8 own checks failed
   21:22:36 0 of 5 own checks of revision B failed
   21:22:39 PASS check-frozen-b
   21:22:57 0 of 8 own checks of the 1.25 GHz grade failed
   21:23:14 0 of 8 own checks of revision C failed
   21:23:33 0 of 9 own checks of revision C1 failed
   21:23:48 0 of 9 own checks of revision D failed

The lock check ran in every run, and the record check of each run found
every main figure within 2% of the recorded one. Excerpts of the eleven
reports, written by ``scripts/report_excerpt.py`` from this run's
folders, are in ``runs/excerpts/release_1.4/``.

3 Layouts
=========

The DEF and GDS files that sign-off read are listed in the following
table with the first eight hex digits of their sha256. The nine of A,
B, the grade, C and C1 equal those of release 1.3 (run 17), and D's equal
those of run 18.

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
``build/rxport_d``         94fa5bbd   8235d815
``build/rtmr_d``           44367be4   ead01af1
========================== ========== ==========

4 Wall Time
===========

The stages of the release run are listed in the following table, from
the times of the release log: a layout stage runs from the end of the
previous sign-off run to the start of its own. The sign-off runs used 13
jobs and the layout stages 8 threads (synthesis 4). A testbench mutant
run of D and, for 25 minutes, the CI run below shared the machine.

================================================ ================
Stage                                            Wall time
================================================ ================
rxport synthesis and layout to GDS               0.6 min
rxport sign-off                                  9.8 min
rtmr synthesis, partition views, layout to GDS   0.8 min
rtmr sign-off                                    13.9 min
rxport ECO, GDS and views of B                   0.4 min
rxport_b sign-off                                9.5 min
rtmr ECO and GDS of B                            0.4 min
rtmr_b sign-off                                  13.2 min
rxport_fast synthesis, layout and views          0.7 min
rxport_fast sign-off                             9.7 min
rtmr_fast synthesis and layout to GDS            0.7 min
rtmr_fast sign-off                               12.9 min
rxport ECO, spares, GDS and views of C           0.5 min
rxport_c sign-off                                9.3 min
rtmr patch synthesis, ECO and GDS of C           0.5 min
rtmr_c sign-off                                  11.7 min
C1 sources, synthesis and metal ECO              0.3 min
rtmr_c1 sign-off                                 10.8 min
D sources, rxport_d synthesis, layout and views  0.5 min
rxport_d sign-off                                8.7 min
rtmr_d synthesis and layout to GDS               0.5 min
rtmr_d sign-off                                  12.9 min
Project checks of A, B, the grade, C, C1 and D   1.7 min
Whole ``make signoff``                           129.9 min
================================================ ================

5 Hand-off and CI
=================

Revision D's hand-off folders were built in the working build folder
from the layouts of run 18 (``make handoff-d check-handoff-sdc-d``, 12
modes and corners within 0.03 ps), and were not built again in the
release checkout.

On a clean clone of commit 5ce2901 (the release commit and two commits
of documents), with an empty HOME and a bare environment, ``.ci/run``
passed its 22 steps, among them D's bench and the synthesis of both of
D's levels. It ran at the lowest priority beside the release run, so its
1527 s are no measure of CI's time alone::

   PASS bench-rtmr_d (92 s)
   PASS synth-rxport_d (5 s)
   22 passed, 0 failed

6 Not Checked
=============

The antenna check has nothing to judge on ASAP7, and no view is listed
for the rebuilt check. The register files have a typical view only, so
figures on their paths, and D's power, are estimates. The drawn mutants
that survive are those of earlier runs. The project's own equivalence
proof of C1's routed netlist gave no answer (run 16), and sign-off's
``equiv`` and ``rtl`` checks stand in.
