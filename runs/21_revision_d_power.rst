.. ====================================================================
.. 21_revision_d_power.rst  revision D's power measured, mutants listed
.. ====================================================================

==========================================
Run 21: Revision D Power and Mutants
==========================================

1 Power Workload
================

Run 20's ``workload`` run ended with a DDC read of ``BLOCK_ERRORS_0`` to
``_3`` with the core clock stopped. Sign-off takes that run's activity
over its whole simulated time, so the core clock ran 13,372 cycles of
79 us and every toggle rate was diluted. The read now runs with the core
clock and the traffic on (commit 23297c2), and the run is 88,822 core
cycles of traffic in the same 79 us. Run 20's layouts are unchanged.
The figures are compared in the following table.

============================= ================= ================= =================
Figure, rxport_d / rtmr_d     Run 18            Run 20            Run 21
============================= ================= ================= =================
Core cycles in ``workload``   12,170            13,372            88,822
Power, TT                     17.69 / 90.10 mW  8.198 / 44.77 mW  17.76 / 90.96 mW
Static IR drop, own level     0.30 / 0.72%      diluted           0.37 / 0.73%
============================= ================= ================= =================

The figures come within 1% of run 18's, which measured release 1.4's
RTL with the old workload. The top's own logic is
9.90 mW against the project's 25.1 mW bar (``check-power-d``), and the
summed static drop 1.01% on VDD and 1.10% on VSS against 3%
(``check-ir``). The power tables in ``runs/power/`` are of this run.

2 Testbench
===========

The lock count of ``reset_core`` after its last core reset is now taken
two cycles after the last lock, once the lock monitor has judged every
lane, and the run fails unless all sixteen lanes locked by the lock rule
(commit 1589ca0).

A whole mutant run over D's mended patch (section 3) left survivors
that showed behaviour no run checked. The following cases were added,
each written from the specification and each seen to fail on the
mutants it was aimed at and to pass on D's sources.

================= ================================================================
Run               New case
================= ================================================================
``failed_blocks`` one to three data characters between blocks of the selected
                  port and of a held port, one failed block a lane in
                  ``BLOCK_ERRORS``, no lock lost, the blocks around them clean;
                  90 ``GAP`` between blocks with none counted; a clean block
                  whose second parity character reaches the buffer alone
                  leaves clean; a port stopped after a data character sends
                  that character before the first filler and sets
                  ``ELASTIC_ERROR``
``latency``       ``ELASTIC_START`` raised from 1 to 6 at half rate, with
                  ``ADD_COUNT`` equal to the adds seen at the output
``elastic_fast``  ``GAP`` between 40 blocks of port 2 while gaps are dropped, all
                  of them sent on
``port_switch``   an add pending when the new port's splice start is read,
                  with the old port's ``GAP`` before it kept and the add after it
``reset_core``    a start pattern at a busy candidate's other offset inside the
                  block that it checks, with the lane locking by the lock rule
================= ================================================================

3 Mutants
=========

``make mutants-d`` now takes each mutant through the twelve runs in a
fixed order only until one catches it (``--stop-at-catch``), which gives
every mutant the verdict that all twelve runs would give. The first run
over the mended patch, with commit 945f2e0's bench, took 61 minutes at
twelve jobs: of 567 mutants, 430 were caught and 137 survived, none
undecided.

Each survivor was judged from the RTL and the specification. Where the
mutant broke a rule that no run checked, a case was added (section 2),
and the new cases catch 14 of them: data and long ``GAP`` runs between
blocks (3), a busy candidate that changes its offset (2), a first parity
character held for two followers or every character held for one (2),
drops and adds away from a block start (4), and an add counted outside a
take (3). The unit bench of the partition
(``make check-rxport-unit-d``) was run on each survivor in the north
outputs, the deskew and the aligner's single-group case, and fails on
11 of them, which the top cannot see.

The whole run was then repeated with the bench of commit ff8ba47, at
seven jobs beside the sign-off runs, in 6,548 s. The runs are compared
in the following table.

============================ ================ ================
Figure                       First run        Second run
============================ ================ ================
Bench                        commit 945f2e0   commit ff8ba47
Mutants                      567              567
Caught                       430              443
Survived                     137              124
Wall time, jobs              3,664 s, 12      6,548 s, 7
============================ ================ ================

``eco/survivors_d.txt`` lists the 124 survivors of the second run with
their reasons: 95 are argued equivalent at the top's pins (not proved),
and 29 are weaknesses. Of the weaknesses, 11 are caught by the
partition's unit bench, 12 are release 1.4's (the selector's request
delay and the early north registers), and 6 are new:

- 160, ``restart_mark`` without a reset value, which only a four-state
  run would show,
- 216, a start at a first parity position with the buffer nearly empty,
- 259, a restart in a take cycle, whose take no pin places,
- 284, an add taken while the head shows a stale start after a restart,
- 329, a drop at a splice start, caught by the first run's
  ``elastic_fast`` and missed by the second, since the new ``GAP``
  between blocks of port 2 moves the drops away from the switch,
- 400, an add counted in ``ADD_COUNT`` only in a cycle without a take,
  which no run compares at full rate.

The second run found 329 and 400 unlisted, so ``make mutants-d`` failed
in it; they were listed after it, and the target was not run again.

4 Sign-off and Own Checks
=========================

``signoff run --record`` gave SIGNOFF PASS at both levels on run 20's
layouts with the files of commit ff8ba47, at eight cores each, one
after the other (38 and 49 minutes, while the mutant run of section 3
held seven cores).

::

   PASS  faults       16 of 16 items passed, 953 s
   SIGNOFF PASS rxport_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       16 of 16 items passed, 1112 s
   SIGNOFF PASS rtmr_d: 30 passed; not applicable: frozen, antenna, rebuilt, record

Timing is run 20's, since the layouts did not change: setup +89.2 and
+36.0 ps at SS, hold at FF +11.1 and +11.6 ps. Sign-off's own mutant
draw caught 100% and 100% at the partition and 93.3% and 90% at the
top. ``make check-own-d`` then passed all nine checks (flat setup
+36.7 ps, ``tx_data`` +58.7 ps, hold at FF +11.1 ps, hold buffers 2.47%
and 7.10%, SLVT 0% and 0.57%).

A first ``make check-own-d-bad`` caught 13 of its 16 bad inputs. The
other three, two flat-timing runs and one drop sum that mix revision C's
layouts with D's, failed on C's missing layouts, since the build folder
held only D's. With C's layouts built beside them (``make final-rxport-c
final-rtmr-c``), all 16 were caught.

5 Not Checked
=============

CI (``.ci/run``) passed all 29 steps on a clean copy of commit dab2585
with an empty HOME and a bare environment, alone on the machine, in
1236 s, 36 s over the 20 minutes aimed for. The hand-off folders of D
and a release run of run 20's layouts were not made. ``make mutants-d``
was not run again after 329 and 400 were listed, and the six new
weaknesses of section 3 have no test.
