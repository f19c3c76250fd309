.. ====================================================================
.. 11_release.rst  release 1.0 from a clean checkout
.. ====================================================================

=========================
Run 11: Release 1.0
=========================

1 Procedure
===========

Release 1.0 is commit f1897c3. A clean checkout of it, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10
LAYOUT_THREADS=8``. The target synthesized and laid out both levels of
revision A to GDS, ran the revision B ECO on them, and ran the sign-off
command with its release bars on ``rxport``, ``rtmr``, ``rxport_b`` and
``rtmr_b``, one whole run at a time. It then ran the project's checks of
both revisions and the comparison of B's grid and macros with A's. The
release bars compare every main figure with ``runs/signoff.csv``, which
the recorded runs of runs 09 and 10 wrote. The command does not take
``--release`` and ``--record`` in one run, so the recorded runs came
first. The hand-off folders of both revisions were then built in the
same checkout (``make handoff-a handoff-b``), and each manifest names
commit f1897c3 with a clean tree. The partition's LEF is the same file in
both revisions, since its pins are frozen. The resolved constraints of
every mode and corner of both revisions then timed alone in the open
timer, in that checkout, within 0.05 ps of the originals (``make
check-handoff-sdc check-handoff-sdc-b``, 10 minutes).

2 Verdicts
==========

Each configuration passed with the release bars. The lines of the
release log are given below.

::

   17:05:05 SIGNOFF PASS rxport: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   17:30:29 SIGNOFF PASS rtmr: 31 passed; not applicable: frozen, antenna, rebuilt
   17:51:49 SIGNOFF PASS rxport_b: 31 passed; not applicable: antenna, rebuilt, levels
   18:16:19 SIGNOFF PASS rtmr_b: 32 passed; not applicable: antenna, rebuilt
   18:17:06 0 of 8 own checks failed
   18:17:35 0 of 5 own checks of revision B failed

The record check of each run found every main figure within 2% of the
recorded one (a slack within 2% of the period). Against runs 09 and 10,
each run has one check more, the record check, which a recorded run does
not judge. The DEFs and GDS files that the four runs read have the hashes
of runs 09 and 10.

3 Figures of A and B
====================

The figures of both revisions are listed in the following table. They
equal those of the recorded runs 09 and 10, and every layout file that
sign-off read had the same hash as in those runs.

============================ ============= ============= ============= =============
Figure                       rxport        rxport_b      rtmr          rtmr_b
============================ ============= ============= ============= =============
Setup slack, SS              +84.0 ps      +84.0 ps      +72.9 ps      +72.9 ps
Hold slack, FF               +10.0 ps      +10.0 ps      +13.2 ps      +10.0 ps
Hold uncertainty             5 ps          10 ps         5 ps          10 ps
Worst transition, SS         118.4 ps      106.0 ps      112.5 ps      104.3 ps
Transition limit             160 ps        110 ps        160 ps        110 ps
Hold buffers, of cell area   2.09%         2.12%         5.61%         5.65%
SLVT cells                   0%            0%            0%            0%
IR drop, VDD / VSS           0.61 / 0.67%  0.61 / 0.67%  1.46 / 1.55%  1.46 / 1.55%
Power                        37.9 mW       37.9 mW       191.1 mW      191.1 mW
Placed cells                 22,684        22,709        10,804        10,816
Die area                     6,907 um2     6,907 um2     35,669 um2    35,669 um2
Mutants, all / control       29/30, 20/20  29/30, 20/20  28/30, 19/20  28/30, 19/20
============================ ============= ============= ============= =============

Flat timing across the hierarchy gave setup +7.9 ps (A) and +0.8 ps (B)
at SS, and hold +9.3 ps (A, 5 ps uncertainty) and +11.2 ps (B, 10 ps) at
FF. The summed drop was 2.08% (VDD) and 2.21% (VSS) in both revisions.

4 ECO against its Bounds
========================

The ECO's counts are listed in the following table. The bounds are 3%
and 2% of revision A's placed cells, rounded down.

============ ============== ============== ============== ============== ==========
Level        A cells        Added          Bound          Moved          Bound
============ ============== ============== ============== ============== ==========
rxport       22,684         25 (0.11%)     680            0              453
rtmr         10,804         12 (0.11%)     324            0              216
============ ============== ============== ============== ============== ==========

5 Wall Time
===========

The stages of the release run are listed in the following table, from
the time stamps of its log. The sign-off runs used 10 cores, and the
layout stages 8 threads. A CI run at low priority shared the machine
during the first 10 minutes of the top's run.

================================================ ================
Stage                                            Wall time
================================================ ================
rxport synthesis and layout to GDS               1.1 min
rxport sign-off                                  17.4 min
rtmr synthesis, partition views, layout to GDS   1.3 min
rtmr sign-off                                    24.0 min
rxport ECO, GDS and views of B                   0.8 min
rxport_b sign-off                                20.4 min
rtmr ECO and GDS of B                            0.7 min
rtmr_b sign-off                                  23.7 min
Project checks of A and B                        1.2 min
Whole ``make signoff``                           91 min
Hand-off folders of A (``make handoff-a``)       3.7 min
Hand-off folders of B (``make handoff-b``)       3.2 min
================================================ ================

6 Not Checked
=============

The last step of ``make signoff``, the comparison of B's grid and macros
with A's (``check-frozen-b``), stopped without a verdict. A hand-off build
had been started by hand in the same build folder while the project's
checks ran, and both make calls refreshed the same stage stamp at once,
so one found its temporary file gone. The comparison was run again alone
in the same checkout and passed at both levels. The stamps are not safe
for two make calls in one build folder, which the flow does not guard
against.

The antenna check has nothing to judge on ASAP7, and no view is listed
for the rebuilt check. The register files have a typical view only, so
figures on their paths are estimates. Four mutants survive, as listed
in run 09.
