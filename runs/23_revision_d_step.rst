.. ====================================================================
.. 23_revision_d_step.rst  revision D's lanes brought back into step
.. ====================================================================

======================================
Run 23: Revision D Lanes Back in Step
======================================

1 Fault
=======

Simulation of run 22's revision D, the top with 16 candidates and the
partition alone with 6, found one more fault. When one input lane of a
port lost characters (a block that arrives on lane 0 without data
characters 58 and 59 and both parity characters), the deskew read on in
lock step with that lane four characters ahead of the others for as
long as the port stayed locked. At the top, the elastic buffer's shared
read pointer then applied lane 0's adds and drops to lanes that stood
elsewhere in their blocks. With a source 0.4% fast no gap was dropped
again and the buffer overflowed every 14 us or so, and with a source
0.4% slow about one block in four was lost on lanes 1 to 3.

The deskew aligned the lanes only when its window closed after a
restart, and nothing noticed afterwards that the active lanes no longer
read their ``SB_START`` together. Section 3.4 of the specification now
states the rule, before the RTL was changed: an ``SB_START`` that some
active lanes read while another active lane reads a data character,
``B_START`` or ``GAP`` is a deskew error, and the window opens again.
The lanes then read in step from the super block after the one where
the error was seen, within two super blocks of the loss, after one or
two deskew errors. An invalid character beside an ``SB_START`` is no
such error, so a character error alone costs no restart. The model's
``read_in_step()`` and four selftest cases hold the rule (311 checks).
A model copy without the check fails two of them, and one that counts
an invalid character fails one.

The mend is in ``eco/rtl_d.patch``. Each deskew lane reports the kind of
the character that it reads (``out_sb_start``, ``out_other``), and
``deskew_ctrl`` registers an ``SB_START`` on some active lane beside
another valid character on another (``step_error``) and counts it with
the overflows as a deskew error. The register is cleared by the restart
that it causes, so one error is counted once. Revisions A, B, C and C1
are unchanged.

2 Testbench
===========

The cases were written from the specification by engineers who had not
written the RTL. Each fails on run 22's RTL and passes on the mended RTL.

================= ================================================================
Run               New case
================= ================================================================
``elastic_fast``  ``ELASTIC_START`` 32, ``ELASTIC_MARGIN`` 2 and a source 0.4%
                  fast, one or two gaps in every block. One block is cut after
                  data character 57 on lane 0 alone (a super block's first
                  block), and later one on lane 3 alone (its third block), each
                  followed by 60 us of clean input with the other ports idle.
                  Blocks before the super block after the first ``SB_START``
                  read since the cut may leave forced or be lost, but none clean
                  with data that its source did not send. From there on every
                  block leaves clean on every lane, at least 40 drops and no add
                  come, ``ADD_COUNT`` and ``DROP_COUNT`` move as counted at the
                  output, ``DESKEW_ERRORS_P`` goes up by one or two, and
                  ``ELASTIC_ERROR`` stays clear.
``elastic_slow``  the same with the source 0.4% slow, the second cut on lane 1,
                  and at least 40 adds and no drop
unit ``step``     the partition alone at full rate: lane 0, then one of lanes 1
                  to 3, loses data characters 58 and 59 and both parity
                  characters of one block, and a lane gains four data
                  characters. Each gives one or two deskew error pulses, a
                  marked ``SB_START`` first on every active lane, and the lanes
                  in step with the source's characters whole and in order from
                  the second super block after the lossy block, within 540
                  cycles of that block's latest start. A flipped bit in one
                  lane's ``SB_START`` gives no pulse, and in three-lane mode a
                  loss on lane 3 changes nothing (at 6, 9, 16 and 18 candidates).
================= ================================================================

The case of run 22 that expected the 16 blocks after a cut on lane 0 to
leave clean while lanes 1 to 3 stood four characters behind described
the partition before the new rule, and became the lane-0 case above. Its
cut block must still be completed with filler on every lane and leave
forced.

On run 22's RTL the four top cases fail. With the source fast, 16 and 32
blocks after the recovery point were not clean, no gap was dropped,
``DESKEW_ERRORS_P`` did not move and ``ELASTIC_ERROR`` was set. With the
source slow, 486 and 328 blocks were not clean. The unit test failed at
every candidate count with no deskew error and lane 0 sending character
2497 beside lane 1's 2493. On the mended RTL each cut at the top was
back in step 733 to 956 cycles after the loss with two deskew errors,
and each loss in the unit test with one. Two faults were added to both D
configurations: ``deskew_step_unchecked_d`` (the check removed), which
fails ``elastic_fast``, and ``deskew_step_invalid_d`` (an invalid
character counted beside an ``SB_START``), which fails the unit test.
``drop_lane0_only_d`` still fails ``elastic_fast``.

The cases lengthen ``elastic_fast`` from about 1 s to 6.3 s and
``elastic_slow`` from 3.8 s to 9.5 s, and the twelve runs take about
36 s of the bench's 40 s. The unit bench's whole list took 30 s.

3 Layout
========

The first layout of the mended RTL met timing in the flow (rxport_d
+99.4 ps setup and +10.5 ps hold at FF, the top +35.0 and +12.9 ps), but
sign-off's electrical check failed the partition: 64 pins over 110 ps at
SS, the worst 255 ps. All were scan enable pins behind inverters. The
placer's repair had put 78 inverters into the partition's enable tree,
and the flow's enable sizing walks buffers only. The tree stage's repair
runs with the enable held by case analysis, so it sees no transition on
those nets and shrank the inverters to ``INVx2`` (``rebuffer1787`` was
``INVx11`` after placement).

::

   fail slew/func/SS: 64 pins over; worst rebuffer1790/A 0.2553 ns (at most 0.11)

The enable sizing now walks, sizes and keeps inverters too where a level
lists their sizes, and only ``rxport_d`` lists them. The top's tree holds
no inverter, and the base levels' DEFs kept their hashes when their
stages ran again. The second layout's worst enable pin read 92.8 ps at
SS in sign-off, against 109.1 ps in run 22. The flow's own reports are
compared with run 22 in the following table.

============================= ======================== ========================
Figure, rxport_d / rtmr_d     Run 22                   Run 23
============================= ======================== ========================
Setup, SS                     +101.4 / +39.8 ps        +86.0 / +30.7 ps
Hold, FF, 10 ps               +9.9 / +10.1 ps          +12.3 / +11.1 ps
Cell area                     3,575 / 1,708 um2        3,615 / 1,721 um2
Synthesized cells             20,380 / 8,656           20,554 / 8,656
============================= ======================== ========================

4 Sign-off and Own Checks
=========================

``signoff run --record`` gave SIGNOFF PASS at both levels with the files
of commit bdf44df, at eight cores each, one after the other (56 and 64
minutes, with the mutant run of section 5 on seven cores beside them).

::

   PASS  faults       21 of 21 items passed, 2002 s
   SIGNOFF PASS rxport_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       21 of 21 items passed, 1965 s
   SIGNOFF PASS rtmr_d: 30 passed; not applicable: frozen, antenna, rebuilt, record

The main figures are compared with run 22 in the following table.

============================= ======================== ========================
Figure, rxport_d / rtmr_d     Run 22                   Run 23
============================= ======================== ========================
Setup, SS                     +113.0 / +41.2 ps        +85.5 / +33.7 ps
Hold, FF, 10 ps               +9.8 / +10.3 ps          +11.9 / +11.2 ps
Maximum transition, SS        109.1 / 94.0 ps          92.8 / 87.9 ps
Clock-pin slew, TT            47.4 / 48.7 ps           45.7 / 47.6 ps
Power, TT                     17.65 / 90.46 mW         17.75 / 90.96 mW
Static IR drop, own level     0.30 / 0.73%             0.30 / 0.73%
Placed cells                  25,031 / 12,373          25,470 / 12,358
Faults caught                 19 / 19                  21 / 21
============================= ======================== ========================

``make check-own-d`` then passed all nine checks: flat setup +36.0 ps at
SS (``tx_data`` +54.7 ps), flat hold +11.1 ps at FF, hold buffers 2.41%
and 5.87%, SLVT 0% and 0.58%, summed drop 0.98% on VDD and 1.03% on VSS,
and the top's own logic 9.97 mW against 25.1 mW. ``make check-own-d-bad``
caught all 16 of its bad inputs, on the first layout of this run. The
equivalence proof of both synthesized netlists against the RTL passed
(``make equiv-rxport_d equiv-rtmr_d``).

5 Mutants
=========

The mended patch gives 672 mutants, against 611 before, from the new
lines of the in-step check. ``make mutants-d`` over them, with the bench
of the sign-off runs, took 9,266 s at seven jobs beside the sign-off
runs: 515 were caught and 157 survived, none undecided. Every one of the
139 listed survivors, carried to the new numbers by file, line text and
change, survived again. The target failed on the 18 survivors that the
list did not hold yet, and these were then judged and added, so that
``eco/survivors_d.txt`` lists all 157 (104 argued equivalent, 53
weaknesses). The target was not run again after the list was written.

The new weaknesses are the following.

- 237, 238, 240 to 243 and 245: the ``B_START`` or ``GAP`` term of the
  in-step compare lost. The cases lose or gain four characters, so an
  ``SB_START`` always meets a data character. No run puts a lane a whole
  block apart, or apart by a start's gaps.
- 166 and 168: the error register not cleared by its own restart, and
  221 and 228: a character compared again while no word is read. Both
  would count extra deskew errors only where a lane stands an odd number
  of characters apart, which no run sends.
- 157: lane 3's overflow counted in three-lane mode, which can differ
  only in the first cycle of the mode change.
- 193: the lock copy never set, so a lock drop restarts nothing and the
  in-step check brings the lanes back with a counted deskew error. No run
  checks ``DESKEW_ERRORS`` after a lock drop (argued, not traced).
- 419 and 422: drops held back from starts in slot 1 or slot 0 of a read
  word. Run 22's case of a cut on lane 0 caught them, and the case that
  replaced it under the in-step rule does not. No run checks that a drop
  comes at the first start that allows one.

6 Not Checked
=============

The two-error path of the recovery was not seen: every loss in the unit
bench took one deskew error and every cut at the top two. The top's
cases cut lanes 0, 1 and 3, not lane 2. The bench's twelve runs take
about 36 s of sign-off's 40 s. CI (``.ci/run``) was not run on this
run's commits here, and no release run or hand-off folders were made of
these layouts. ``check-power-d`` reads the recorded power reports without
checking that they were made on the present layouts, as ``check-ir``
does, so it passed on run 22's reports against the first layout of this
run.
