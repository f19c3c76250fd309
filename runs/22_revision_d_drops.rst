.. ====================================================================
.. 22_revision_d_drops.rst  revision D's drop and reset faults mended
.. ====================================================================

====================================
Run 22: Revision D Drops and Resets
====================================

1 Faults
========

Simulation of run 20's revision D at both levels, the top with 16
candidates and the partition alone with 6, found three faults at the
pins. The causes and the mends are listed in the following table.
Revisions A, B, C and C1 are unchanged.

=== ============================================ ================================================
No  Fault and cause                              Mend in ``eco/rtl_d.patch``
=== ============================================ ================================================
1   a drop took a data character from lanes      ``rtmr``, ``parity_regen``: the drop is made
    that stood apart from lane 0, and the block  only where every active lane holds a ``GAP``
    left with clean parity: the regenerator      in the slot after the start (``gap_follows``),
    decided the drop on lane 0's next slot       lane 3 left out while the blocks read are of a
    alone, and the shared read pointer stepped   three-lane port (``read_three_lane`` from
    over that slot on every lane                 ``elastic_ctrl``), and otherwise waits
2   a start that waited for an added ``GAP``     ``parity_regen``: no drop at a start that
    also dropped its own gap: the fill decision  waited for an added ``GAP`` (``added_q``)
    was taken again after the inserted take
3   the first character after a core reset in    ``rxport``, ``deskew_ctrl``: the lane mode and
    three-lane mode was marked: the registered   the deskew's copy of it are registered through
    lane mode and its copy were reset to         the reset
    four-lane, so the first cycle read as a
    mode change
=== ============================================ ================================================

Fault 1 changes a rule, so the drop sentence of the specification's
section 4.2 was rewritten before the RTL, and the model's
``elastic_lanes()`` drops over four lanes that share one read pointer.
Its selftest now has 305 checks: a drop over aligned lanes, over lanes
that stand apart, over lane 3 in three-lane mode and after an add. A
model copy that decides on lane 0 alone fails two of them, and one that
drops after an add fails one. Faults 2 and 3 break rules that section
4.2 and 3.4 already stated, and both sentences now say so outright. At
the top, the partition's lane mode comes from a configuration register
that a core reset clears as well, so fault 3 shows only at the
partition's own pins. The elastic buffer's copy of the lane mode is
reset with its source in the same way, so it was left as it is.

2 Testbench
===========

Each case was written from the specification by an engineer who had not
written the RTL, and each fails on run 20's RTL and passes on the
mended RTL.

================= ================================================================
Run               New case
================= ================================================================
``elastic_fast``  ``ELASTIC_MARGIN`` 2 and a source 0.4% fast; one block of the
                  selected port loses data characters 58 and 59 and both parity
                  characters on lane 0 alone. The block leaves forced on every
                  lane, no gap is dropped while lanes 1 to 3 stand four
                  characters behind, the next 16 blocks decode clean as sent on
                  every lane, and the fill reads above the drop threshold.
                  The output checker now fails any block that decodes clean with
                  data that its source did not send.
``elastic_slow``  ``ELASTIC_START`` 8 to 40 and ``ELASTIC_MARGIN`` 0 from a core
                  reset, a source 0.1% to 0.5% slow, 90 blocks; the checker fails
                  a gap dropped at a start that waited for an added ``GAP``, and
                  ``ADD_COUNT`` and ``DROP_COUNT`` must equal what left the pins
unit ``reset``    ``cfg_three_lane`` held high through four core resets of 46
                  cycles: no character of the clean source may leave marked
                  until a deskew error, a lock drop or a mode change, and the
                  first character after a change into three-lane mode must be
                  marked on lanes 0 to 2 (at 6, 9, 16 and 18 candidates)
================= ================================================================

On run 20's RTL, ``elastic_fast`` failed with the first mismatch on lane
1 at data character 59 of the block after the cut (``data 10b51,
expected 1b645``) and 35 of 68 blocks as expected, ``elastic_slow``
failed with ``gap dropped at a start that waited for an added GAP`` at
every seed from 1 to 24, and the unit bench's ``reset`` test failed at
every candidate count with four marked starts a run. Each fault was then
put back into the mended sources as a ``[[fault]]`` of both D
configurations (``drop_lane0_only_d``, ``drop_after_add_d``,
``three_lane_reset_mark_d``), named with the run that must fail.

The cases lengthen ``elastic_fast`` to about 1 s and ``elastic_slow`` to
about 3 s of sign-off's bench time, and the unit bench from 23 s to 27 s.

3 Layout
========

D's flow laid both levels out again from the mended RTL without a change
of script (``make final-d``, eight threads), and the first layout met
every target and was kept. The layout's own reports are compared with
run 20 in the following table.

============================= ======================== ========================
Figure, rxport_d / rtmr_d     Run 20                   Run 22
============================= ======================== ========================
Setup, SS                     +89.2 / +36.0 ps         +101.4 / +39.8 ps
Hold, FF, 10 ps               +11.1 / +11.6 ps         +9.9 / +10.1 ps
Cell area                     3,517 / 1,724 um2        3,575 / 1,708 um2
Synthesized cells             20,449 / 8,608           20,380 / 8,656
============================= ======================== ========================

The top's worst setup path still runs from ``u_rxport1`` into the
selector's first level. The drop's new AND over the four lanes'
next-slot compares does not reach the worst paths. Hold repair stopped
short of the flow's 11 ps margin at both levels but left no miss.

4 Sign-off and Own Checks
=========================

``signoff run --record`` gave SIGNOFF PASS at both levels with the files
of commit b136671, at eight cores each, one after the other (45 and 56
minutes, with the mutant run of section 5 on seven cores beside them).

::

   PASS  faults       19 of 19 items passed, 1514 s
   SIGNOFF PASS rxport_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       19 of 19 items passed, 1707 s
   SIGNOFF PASS rtmr_d: 30 passed; not applicable: frozen, antenna, rebuilt, record

The main figures are compared with run 21 in the following table.

============================= ======================== ========================
Figure, rxport_d / rtmr_d     Run 21                   Run 22
============================= ======================== ========================
Setup, SS                     +89.2 / +36.0 ps         +113.0 / +41.2 ps
Hold, FF, 10 ps               +11.1 / +11.6 ps         +9.8 / +10.3 ps
Maximum transition, SS        98.9 / 87.2 ps           109.1 / 94.0 ps
Clock-pin slew, TT            44.2 / 47.6 ps           47.4 / 48.7 ps
Power, TT                     17.76 / 90.96 mW         17.65 / 90.46 mW
Static IR drop, own level     0.37 / 0.73%             0.30 / 0.73%
Faults caught                 16 / 16                  19 / 19
============================= ======================== ========================

The partition's worst transition, 109.1 ps against 110 ps, is on the
scan enable pin of an aligner window register. ``make check-own-d`` then
passed all nine checks: flat setup +41.7 ps at SS (``tx_data`` +73.2 ps),
flat hold +9.9 ps at FF, hold buffers 2.12% and 7.08%, SLVT 0% and
0.58%, summed drop 0.99% on VDD and 1.02% on VSS, and the top's own
logic 9.88 mW against 25.1 mW. ``make check-own-d-bad`` caught all 16
of its bad inputs.

5 Mutants
=========

The mended patch gives 611 mutants, against 567 before, because the
lines that the mends rewrote count as added lines. ``make mutants-d``
over them, with the bench of the sign-off runs, took 5,915 s at seven
jobs: 472 were caught and 139 survived, none undecided. The target
failed, as expected, on the survivors list of the old numbering. The
list was then carried to the new numbers by file, line text and change,
and the mutants on the rewritten lines were judged and added.
``eco/survivors_d.txt`` now lists all 139 survivors, 101 argued
equivalent and 38 weaknesses. The target was not run again after the
list was written.

``elastic_slow``'s new count check catches the add counted only outside a
take, a weakness of run 21. The new weaknesses are the following.

- 154, 156, 157 and 552: the deskew's lane mode copy never updated, its
  lock copy kept or set through a reset, and lane 3's held mode
  inverted. Each shows only at the partition's pins, and the partition's
  unit bench fails on each in 4 of its 32 runs.
- 197, 535 and 536: lane 3 left out of the drop in four-lane mode or
  counted in three-lane mode. No run sends a three-lane port through
  drops or a block cut on lane 3 alone.
- 537, 538 and 539: lane 0, 1 or 2 left out of the drop. The bench cuts
  blocks on lane 0 alone, so a lane 1 or lane 2 that stands apart by
  itself, or a lane 0 block without gaps beside lanes that hold a GAP,
  is never sent.

6 Not Checked
=============

Cases for mutants 154, 197, 535 and 536 at the top (a three-lane port
through drops, a block cut on lane 3 alone) were being written but did
not land in this run, so those mutants stay listed weaknesses. The
fault-2 input showed its first bad drop between block 2 and block 43,
not within ten blocks, so ``elastic_slow``'s case runs 90 blocks. The
hand-off folders of D and a release run of these layouts were not made.

CI (``.ci/run``) passed all 29 steps on a clean copy of commit e9aea6f
with an empty HOME and a bare environment in 1290 s, 90 s over the 20
minutes aimed for, with a six-thread testbench run on the machine for
part of the time.
