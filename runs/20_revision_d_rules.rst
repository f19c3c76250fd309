.. ====================================================================
.. 20_revision_d_rules.rst  revision D's block rules, laid out again
.. ====================================================================

================================
Run 20: Revision D Block Rules
================================

1 Faults
========

Simulation of release 1.4's revision D at both levels found six faults
at the pins, each against the specification or the interface, and two
targets met more weakly than the requirements ask. The causes and the
mends are listed in the following table. Revisions A, B, C and C1 keep
these faults in their frozen RTL and databases.

=== ============================================ ================================================
No  Fault and cause                              Mend in ``eco/rtl_d.patch``
=== ============================================ ================================================
1   ``GAP`` between blocks failed a block:       ``block_check``: a ``GAP`` outside a block
    the checker opened a block at any            opens nothing; other characters still open a
    character outside one                        failed block that the next start reports
2   an add reached blocks of three gaps: the     ``parity_regen``: the add is a ``GAP`` between
    regenerator inserted after every start       blocks, before the next start that is not a
                                                 splice, so no block's gaps change
3   a start inside a block ended it              ``parity_regen``: any start that meets an open
    incomplete: only a splice start completed    block completes it with filler and forced
    it                                           parity; lanes 1 to 3 hold their head whenever
                                                 lane 0 holds the shared read pointer
4   a failed block left with clean parity: the   ``elastic_ctrl``, ``parity_regen``: a first
    first parity character left before the       parity character is taken only once its
    mark on the second was written, and a        follower is written, else the take is an
    deskew restart dropped the marked            underflow; ``block_check`` marks a start that
    character                                    reports a failed block and ``deskew_lane`` the
                                                 first character after a restart, and the
                                                 buffer copies every mark to the character before
5   lock later than 288 words: a group's         ``char_align``: every candidate watches all its
    window cleared a candidate that had seen     offsets and checks at the first that shows a
    its start late                               start, with no group windows
6   ``lane_char`` live one cycle into a core     ``rxport``: the north outputs are masked by the
    reset: the deskew's valid ran on             registered reset
=== ============================================ ================================================

The requirements' lock target ("fewer candidates lengthen lock from one
block to at most three") follows from fault 5's mend: a lane locks one
block after the first start character at its offset at every N from 6
to 18 (specification 3.2). The second weakened target was CI, which
checked A's partition floorplan, ran no early sign-off of D and only
D's bench. The floorplan check now accepts a flop off the chains only as
an unused spare with its clock and scan enable tied low, and CI runs
D's partition floorplan check, the early sign-off of both D levels and
D's function checks with coverage and mutants.

The rules were written into the specification (3.2 to 3.5, 4.2, 4.3,
8.2), the interface (``lane_mark``) and the model's revision D variants
before the RTL, and the model's selftest checks each of them (300
checks).

2 Testbench
===========

D's bench (``eco/tb_d.patch``) judges every lock of every run by the lock
rule run on the words sent, with ``rx_locked`` five cycles after the
word that completes the block (``LOCK_DELAY``, ``RELOCK_WORDS`` = 66).
New cases sit inside the twelve runs: ``GAP`` between six blocks on
every port (``workload``), three-gap blocks 1% slow with
``ELASTIC_MARGIN`` 2 (``elastic_slow``), blocks cut by a start and a
lane whose fourth failed block drops its lock with ``ELASTIC_START`` 63
(``failed_blocks``), half rate with stops after a first parity character
(``latency``), lock after valid zero words and at offsets 16 and 17
(``reset_core``), and lane mode changes of the selected port
(``deskew``). On the released RTL eleven of the twelve runs fail (``irq``
passes), and on the mended RTL all twelve pass. The partition's unit
bench (``make check-rxport-unit-d``) runs at 6, 9, 16 and 18 candidates
and reads the north outputs in every cycle of a core reset.

Each fault is put back into the mended sources as a ``[[fault]]`` of both
D configurations, named with the run that must fail. The north outputs
at a reset show at no pin of the top, so that fault is judged by the
unit bench. The regenerator gated on valid, one of D's earlier faults,
is now caught by ``latency`` and no longer by ``elastic_slow``, whose
cases changed. The first recorded run of the partition failed its fault
check on that name (15 of 16), and the second on the unit bench's
``make`` call, which found the build folder held by an own check run
beside it; the third passed.

3 Layout
========

D's flow laid both levels out again from the new RTL without a change
of script (``make final-d``), at eight threads in about eight minutes.
The first layout met every target and was kept, and a second build from
the same files gave the same DEF (``rxport_d`` 25ed7e40, ``rtmr_d``
bd2a7c0d). Synthesis gave 20,449 and 8,608 cells, and the project's
equivalence proof of both synthesized netlists against the RTL passed
(``make equiv-rxport_d equiv-rtmr_d``, 14 s). The layout's own timing
reports are compared with run 18 in the following table.

============================= ======================== ========================
Figure, rxport_d / rtmr_d     Run 18                   Run 20
============================= ======================== ========================
Setup, SS                     +87.6 / +59.0 ps         +89.2 / +36.0 ps
Hold, FF, 10 ps               +11.2 / +10.4 ps         +11.1 / +11.6 ps
Cell area                     3,496 / 1,697 um2        3,517 / 1,724 um2
Synthesized cells             19,805 / 8,632           20,449 / 8,608
============================= ======================== ========================

The top's worst setup path now runs from ``u_rxport0`` into the
selector's first level, and the regenerator's paths from the 64x64
register files' read data follow within a picosecond; lane 0's pointer
hold reaches lanes 1 to 3 without becoming the worst path.

4 Sign-off and Own Checks
=========================

``signoff run --record`` gave SIGNOFF PASS on ``rxport_d`` (29 checks,
16 faults caught) at commit 5472b77's files and SIGNOFF PASS on ``rtmr_d``, whose
report ends as below.

::

   SIGNOFF PASS rxport_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtmr_d: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +89.2 ps at the partition and +36.0 ps at the top, hold at FF
with 10 ps uncertainty +11.1 and +11.6 ps. The power figures (8.198 mW
at the partition, 44.770 mW at the top) are diluted as section 6 says and
are not D's power. Before the run, ``check-flat-timing``,
``check-cell-targets``, ``check-utilization``, ``check-scan-shift``,
``check-xprop``, ``check-crossing-reset`` and ``check-bump-sources``
passed on D's layouts (``CHECK_REV=d``). Flat timing over four
``rxport_d`` gives setup +36.7 ps at SS (``tx_data`` +58.7 ps) and hold
+34.8 ps at SS and +11.1 ps at FF. ``check-ir`` and ``check-power-d``
take the diluted activity, so they were not taken as results here, and
``make check-own-d`` as a whole was not run.

5 Mutants
=========

Sign-off's own mutant draw passed at the partition (see section 4).
``make mutants-d`` was not run to its end: the mended patch has 388
added lines and gives 567 mutants, against 223 of release 1.4's, and at
six jobs 32 mutants took 22 minutes, so a whole run needs about six
hours. The run was stopped. Of the 32, 27 were caught and 5 survived,
all in ``block_check``: three drop the ``GAP`` term of ``opening`` and
one the ``idle_gap`` term of the state update, each of which the other
term covers, and one drops ``char_valid`` from the mark, which the
deskew stores only with a valid character. They are argued equivalent,
not proved. ``eco/survivors_d.txt`` still lists the survivors of release
1.4's patch, so ``make mutants-d`` fails on the mended patch until a
whole run lists its survivors.

6 Not Checked
=============

The power figures of this run are not comparable with run 18's and
understate D's power. Sign-off takes the activity of the ``workload``
run over its whole simulated time, and the new ``workload`` ends with a
read of ``BLOCK_ERRORS_0`` to ``_3`` over the DDC with the core clock
stopped, so the core clock ran 13,371 cycles (11.9 us) of 79 us and
every toggle rate is diluted. The partition's figure fell from 17.69 to
8.20 mW although its RTL's activity per cycle did not change, so the
locked goal is met by a figure that does not measure the design. The
read belongs in a run that sign-off does not take for power, or must run
with the core clock on. Until then D's power stands at run 18's
figures, on release 1.4's RTL.

CI was not run on the final lists with D's new bench here. The hand-off
folders of D (``make handoff-d``) and the release run were not redone.
