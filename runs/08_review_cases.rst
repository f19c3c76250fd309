.. ====================================================================
.. 08_review_cases.rst  second review: switch, crossing reset, top IR
.. ====================================================================

=================================================
Run 08: Switch Sequence, Crossing Resets, Top IR
=================================================

1 Cases
=======

A second review of the plan gave three cases. Each was first shown by a
test or a run on the design as it stood (commit 95fa24e).

============ ========================================================= ==========================================
Case         What was seen                                             Outcome
============ ========================================================= ==========================================
Switch cut   The old block was cut at the new port's ``SB_START`` and   Design changed (R10)
             closed with two forced parity characters after about 50
             characters, so the sink got a short block. The first
             bench run on the new RTL flagged every such switch.
Crossing     A unit testbench placed 750 housekeeping and 680 core      Design already safe, rule written into
reset        resets around the captures. No capture of a word that     the specification (R11)
             was not sent whole, and none within two receiving cycles
             of a change, with resets as ``reset_sync`` gives them.
Top IR       An ``--only power,ir`` run of the top without a passing   Check added, feed moved to the bumps (R12)
             partition run gave the four partitions 0.0 W in the drop
             analysis, with only a note.
============ ========================================================= ==========================================

2 Switch Sequence
=================

The selector now lets the old port finish its block, writes ``GAP`` at
the old port's rate and splices at the new port's next ``SB_START``. The
regenerator completes any block that the buffer cannot finish with
filler and forced parity, and sends only ``GAP`` between blocks. The
specification (4.1 to 4.3), the ordering rules and the model changed
first, and the model's selftest fails on the former behaviour.

The testbench's checker was rewritten for these rules, and its
``port_switch`` run covers the review case (new ``SB_START`` at the old
block's 50th character), mid-block switches, an ``SB_START`` at the second
parity character, a cancelled switch, a switch away from a stopped port
and a stalled port. Eight of nine one-line RTL faults tried in copies
failed it, and the ninth was equivalent. It found two design faults,
which were fixed in commit 3dee471.

============================================ ============================================
Fault                                        Fix
============================================ ============================================
A switch asked after the old port had run    A stalled flag (a restart since the port's
the buffer dry never happened                last character) ends step 1 at once
A switch to a port that sends nothing left   The fill is paced by the old port, so the
the old block's last characters in the       old block's last word is always written
elastic write word, so a whole block left
with forced parity
============================================ ============================================

The stalled flag lengthened a path from the partition pins to the lane 3
enable (-13.1 ps at placement) and the placement then overflowed one
gcell edge by one track. Decoding each port's start before the port is
chosen (commit 52b26e0) gave +0.4 ps placed and +67.7 ps routed.

3 Crossing Resets
=================

``make check-crossing-reset`` drives ``config_regs`` with the two clocks
drifting through every phase. Its summary lines on the RTL are these:

::

   crossing: 750 hk resets of 2 to 4 cycles, near a configuration capture 450 (on the loading edge 150, after 300), violations 0
   crossing: 680 core resets of 1 to 4 cycles, near a status capture 456 (before 223, after 233), violations 0
   CROSSING PASS 906 resets near a capture, 8128 captures

A copy whose held word is reset fails with 446 violations. Housekeeping
resets of one cycle, which the reset synchronizer never gives, make the
status capture follow a word change within one housekeeping cycle (941
violations in the sweep). The word then comes whole only because the
crossing's 888.8 ps bound settles it. This is listed as a weakness.

4 Top IR
========

Sign-off counts a partition copy's power at the top only when the
partition's own run has passed. Otherwise the copy takes the block's
Liberty, which has no power. The readings below come from
``--only power,ir`` runs on the top of commit 8cceed8, with the four
copies given the partition's measured 37.9 mW through a scratch
configuration where marked.

=============================== ============== ============ ============
Feed                            Partitions     VDD drop     VSS drop
=============================== ============== ============ ============
Whole M9 pin straps             0 W            1.239%       1.156%
Whole M9 pin straps             4 x 37.9 mW    1.255%       1.225%
Bumps, 10 points a bump         0 W            1.423%       1.431%
Bumps, 10 points a bump         4 x 37.9 mW    1.459%       1.547%
=============================== ============== ============ ============

The partitions' current enters close to bumps and adds little. The feed
at the bumps, which the plan assumes, adds about 0.2 to 0.3 points, so the
top's sign-off is now fed there (``signoff/rtmr_bumps.toml``). The summed
drop check now also fails where a copy draws less than the partition's
measured power in the top's analysis.

5 Layouts and Sign-off
======================

The partition's RTL did not change, and its layout rebuilt from the same
inputs gave the same DEF as run 05c. The top was synthesized and laid out
again from commit 52b26e0. Both levels were then signed off whole with
``--record``, the partition first, on the testbench of commit c4345dd.

================================ ================== ==================
Figure                           rxport             rtmr
================================ ================== ==================
Verdict                          PASS, 27 checks    PASS, 29 checks
Mutants, all                     27 of 30 (90%)     27 of 30 (90%)
Mutants, control                 17 of 20 (85%)     17 of 20 (85%)
Coverage, lines / branches       100% / 100%        98.9% / 98.4%
Setup slack, SS                  +84.0 ps           +72.9 ps (+51.3)
Hold slack, FF                   +10.0 ps           +13.2 ps (+14.2)
Static drop VDD / VSS            0.61 / 0.67%       1.46 / 1.55% (1.25 / 1.24)
Power, workload                  37.9 mW            191.1 mW (whole)
Placed cells                     22,684             10,804 (10,292)
================================ ================== ==================

Figures in parentheses are run 07's. The top's drop is higher because it
is now fed at the bumps. Its power note reads "each rxport counts with the
37.94 mW of its own run", and its drop analysis gave each copy 37.944 mW,
which ``make check-ir`` now reads back. The project's own checks all
passed on these layouts. Flat setup has +7.9 ps (it was +3.3 ps), flat
hold +30.3 ps at SS and +9.3 ps at FF, the summed drop 2.08% (VDD) and
2.21% (VSS) of 3%, and the top's hold buffers 5.6% of its cell area.
``make eco-readiness`` counts two nets over 110 ps in the new top (110.6
and 110.0 ps) and no hold endpoint failing at 10 ps (worst +9.5 ps at FF).

6 Mutants
=========

The first whole runs (testbench of commit c4345dd) left three survivors
in each draw at both levels. Better tests were then written for the
partition's: ``failed_blocks`` now drops and regains the lock of lane 1 of
port 0 at full rate and requires no extra block error, and
``reset_core`` ends with a restart from idle after a core reset, in which
lane 2 of port 0 must lock on the second block. Both levels were run
whole again on the testbench of commit 6ef5d8b, with the results below.

================================ ================== ==================
Figure                           rxport             rtmr
================================ ================== ==================
Verdict                          PASS, 27 checks    PASS, 29 checks
Mutants, all                     28 of 30 (93%)     27 of 30 (90%)
Mutants, control                 20 of 20 (100%)    17 of 20 (85%)
================================ ================== ==================

Sign-off set the partition's control mutant #102 aside by its own rule,
without proof, and drew another. The survivors left are listed below.

====== ======= ============================================== ================================================
Level  Mutant  Change                                         Reading
====== ======= ============================================== ================================================
rxport #3      aligner window bit inverted into candidate 5's Argued unseen: with 16 candidates, candidate 5
               payload, lane 0                                of group 1 would test offset 21, so it is held
                                                              idle for the whole group and its syndromes are
                                                              cleared at the next start
rxport #5      ``lane_valid`` loses its reset                 Seen only after a core reset shorter than a
                                                              cycle, which ends the top's reset a cycle before
                                                              the partition's; no run makes one
rtmr   #12     deskew ``locked_last`` bit stuck at 1, port 0  A relock of lane 1 of port 0 would not restart
                                                              deskew; the run that relocks it does not select
                                                              port 0 until later
rtmr   #20     configuration capture takes ``acknowledge`` in Captures the same held word a cycle later, as
               place of its complement                        run 07's #19
rtmr   #22     housekeeping reset bypass select stuck         Differs in scan mode only, as run 07's #21
rtmr   #96     lane 3's ``force_q`` set outside the first     Differs only where the buffer runs dry between
               parity character                               the two parity characters of a marked block,
                                                              which no run does
rtmr   #99     one candidate's ``block_last`` loses its       As run 07's #97
               reset, port 3
rtmr   #110    window primed without a valid word, port 3     Not analysed
               lane 0
====== ======= ============================================== ================================================

The testbench also misses two one-line faults of the new logic (a forced
second parity character alone, and a fill after a stall paced by the
stopped port), for the same reason as #96 and because the fill and the
buffer's own start-up send the same ``GAP`` at the pins.
