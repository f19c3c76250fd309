.. ====================================================================
.. 09_closure.rst  revision A closure: outline, survivors, CI time
.. ====================================================================

===========================================
Run 09: Revision A Closure and CI Time
===========================================

1 Outline in the Limits
=======================

At RTL freeze the specification's outline became a goal of both levels'
sign-off (``die_area_um2`` at most 6,910 um2 for ``rxport`` and 35,670
um2 for ``rtmr``). The partition's height and the top's die had been
derived from the synthesized area, so a later netlist would have moved
the die. They are now frozen dimensions in the level settings
(``outline_height`` 203.04 um, ``die_width`` 150.12 um and ``die_height``
237.60 um), with their derivation in the plan (section 3.3), and the
floorplan stops when a netlist needs more than the target utilization
plus its tolerance. Both levels' floorplan DEFs, and every later DEF,
were the same bytes as in run 08. A run of ``--only placement,goals``
then read 6,907.4 um2 and 35,669 um2.

The layout stages now rerun on a change of their inputs' content (a
stamp of the scripts, the level settings, the previous stage's DEF and,
at the top, the partition's views), and the GDS is written without a
time stamp, so the same layout always gives the same file.

2 Mutant Survivors
==================

Run 08 left six survivors at the top and two in the partition. Each was
tried against the testbench built on run 08's mutant netlist with the
mutant selected by number, and the unchanged design was run on the same
build. Four are now caught, as listed in the following table.

====== ======= ================================ ================= ==========================================
Level  Mutant  Change                           Run that fails    Message on the mutant
====== ======= ================================ ================= ==========================================
rtmr   #12     deskew ``locked_last[1]`` stuck  ``failed_blocks`` ``DESKEW_ERRORS_0 went from 1 to 1 while
               at 1, port 0                                       lane 1 stayed unlocked for four blocks``
                                                                  (0 to 2 on the design)
rtmr   #96     lane 3's ``force_q`` set outside ``failed_blocks`` ``parity 101e3, expected 105eb (forced)``,
               the first parity character                         lane 3, position 61
rtmr   #110    window primed without a valid    ``reset_core``    ``port 3 lane 0 (offset 0) locks 67 words
               word, port 3 lane 0                                into its stream, expected 129 to 141``
rxport #5      ``lane_valid`` keeps its value   ``reset_core``    ``unknown block (first data 2e41b)``,
               through a reset                                    lanes 0 to 3
====== ======= ================================ ================= ==========================================

``failed_blocks`` keeps lane 1 of port 0 unlocked for four more blocks
from an ``SB_START`` on, and ``DESKEW_ERRORS_0``, read before the drop and
again after, must rise by one to four. It then stops port 0 right after
the first parity character of a marked block, so that the buffer runs dry
between the two parity characters, and requires the second one forced.
``reset_core`` begins with twelve core-reset pulses of a quarter cycle,
each one cycle later against port 0's ``SB_START``, and restarts port 3's
lane 0 from idle at bit offset 0, whose lock must come with the second
block.

No legal stimulus was found for the four survivors below. For each, the
output that would have to differ and the reason it cannot are given.

#20 (top, configuration capture a cycle late)
   A new configuration would reach ``tx_data`` one ``clk_core`` cycle
   later. Every word is still captured whole, and the handshake's pace
   is unchanged, since the acknowledge does not depend on the capture.
   The specification bounds the capture only inside the crossing (at
   most three receiving cycles), and gives no latency from a register
   write to the outputs, so the testbench, which sees only the ports,
   has no bound to hold the output to.
#22 (top, housekeeping reset bypass select stuck at 1)
   The synchronizer's output would differ only with ``scan_mode`` high,
   ``rst_hk_n`` low and stage 2 high. Stage 2 is cleared asynchronously
   while ``rst_hk_n`` is low, so that state cannot occur. A bounded
   induction run by hand on the synchronizer alone (not committed) found
   the two equal, and found a select stuck at 0 unequal.
#99 (top, ``block_last`` of candidate 12 of port 3 loses its reset)
   The candidate would keep a one from before a reset. The partition's
   reset always lasts two edges (the top's synchronizer, then the
   partition's own register), and the second edge clears ``block_last``
   from the reset ``in_body``. Only a one-edge partition reset would
   show it. This is argued, not proved.
#3 (partition, aligner window bit into candidate 5's payload)
   With 16 candidates, candidate 5 of group 1 would test offset 21, so it
   stays idle for the group and only its syndromes take the inverted bit,
   which the next start character clears. This is argued, not proved.
   Survivor #102 of the partition's control draw (``offset_data[3]`` into
   the same candidate's ``char_data``) is the same case. Run 08 had set it
   aside by sign-off's rule, and this draw counted it.

3 Switch Faults
===============

Two one-line faults of the switch logic that the testbench missed in run
08 are now planted by the fault check of every configuration (patches in
``tests/cases``, ``fails = "bench"``). They are listed below.

=================================== ===================================== =====================================
Patch                               Change                                Caught by
=================================== ===================================== =====================================
``regen_second_parity_forced``      the regenerated second parity         ``failed_blocks``, a clean block cut
                                    character is always forced            between its parity characters
``select_fill_stalled_port``        the fill after a stall is paced by    ``port_switch``, no elastic error
                                    the old, stopped port                 from the fill with the takes held
=================================== ===================================== =====================================

The second needed a new case. After the buffer has run dry and the
switch is asked, the takes are held while the new port sends almost a
super-block. A fill paced by the new port overflows the buffer, and
``IRQ_STATUS`` holds the elastic error. Paced by the stopped port, nothing
is written and no error is raised.

4 Testbench and CI Time
=======================

The twelve runs took 54.5 s by sign-off's count, against its 40 s. A
profile put 56% of the time in the sixteen aligners, and the time
followed the simulated core cycles, most of which passed while a register
access crossed the 1 MHz bus with nothing to check in the core. Such
accesses now run with the core clock stopped, as the snoop traffic of
``reset_hk`` already did, and a stopped clock waits on its run flag
instead of stepping. Accesses that must meet running traffic keep the
clock running (the count reads of ``failed_blocks`` and ``elastic_slow``,
and the retried write as the core leaves reset). The settle wait after a
configuration change went from 1000 to 400 cycles. No check or run was
removed, and ``bench_cycles`` stays at 12,170.

The runs are listed in the following table. Times are Verilator wall
times from sign-off's logs, before with four runs side by side and after
with two.

================ ============ ============ ========== ==========
Run              Cycles       Cycles       Before     After
                 before       after        (s)        (s)
================ ============ ============ ========== ==========
workload         12,170       12,170       0.86       0.89
latency          35,301       2,089        2.00       0.23
failed_blocks    66,637       99,766       4.58       5.63
reset_core       117,008      49,513       7.56       2.39
reset_hk         68,113       2,341        7.48       0.48
port_switch      228,083      25,169       13.06      1.55
bit_slip         38,251       38,251       3.11       2.58
deskew           99,978       3,965        6.41       0.33
irq              44,498       1,190        2.93       0.15
elastic_fast     15,692       15,692       1.61       0.92
elastic_slow     67,813       67,813       4.19       3.84
link_training    158,915      3,608        8.97       0.25
sign-off total                             54.5       19.0
================ ============ ============ ========== ==========

CI's function checks of the two levels took about 36 of its 39 minutes
one after the other. They now run beside each other and beside the
partition's flow and the early runs, at 8, 5 and 2 threads. A clean copy
of commit d2b9ba6 passed ``.ci/run`` with an empty HOME in 12 min 28 s
(12 passed, 0 failed). The lanes took 740 s (``function-rtmr``), 517 s
(``function-rxport``) and about 500 s (the flow and early runs).

5 Whole Runs
============

Both levels were run whole, one at a time, from a clean checkout of commit
0fd723e into an empty build folder, with ``make signoff`` and
``--record`` (``-j 10``). The rebuilt layouts were the DEFs of run 08
byte for byte. Both runs passed, as did the project's checks and their
bad inputs. The figures before and after are listed in the following
table.

============================ ================ ================ ================ ================
Figure                       rxport, run 08   rxport, run 09   rtmr, run 08     rtmr, run 09
============================ ================ ================ ================ ================
Verdict                      PASS, 27 checks  PASS, 29 checks  PASS, 29 checks  PASS, 30 checks
Setup slack, SS              +84.0 ps         +84.0 ps         +72.9 ps         +72.9 ps
Hold slack, FF               +10.0 ps         +10.0 ps         +13.2 ps         +13.2 ps
Die area (goal)              not a goal       6,907.4 um2      not a goal       35,668.5 um2
Mutants, all                 28 of 30         29 of 30         27 of 30         28 of 30
Mutants, control             20 of 20         20 of 20         17 of 20         19 of 20
Faults planted and caught    none listed      2 of 2           none listed      2 of 2
Coverage, lines / branches   100 / 100%       100 / 100%       98.9 / 98.4%     98.9 / 98.4%
Testbench, sign-off's count  about 50 s       19.0 s           about 50 s       19.0 s
============================ ================ ================ ================ ================

The run took 17.5 minutes for the partition and 21.5 for the top (lines
of its log below). The new checks are the goal on the die area and the
fault check.

::

   15:42:49 SIGNOFF PASS rxport: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   16:04:14 SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   16:45:11 0 of 8 own checks failed

The project's checks gave the figures of run 08 again: flat setup +7.9
ps at SS and flat hold +9.3 ps at FF, hold buffers 2.09% and 5.61% of the
cell area, no SLVT cell, and a summed drop of 2.08% (VDD) and 2.21% (VSS).
Each of them, and the new hand-off checks, failed its bad input.

6 Not Checked
=============

Stopping the core clock during bus accesses leaves less overlap of bus
traffic with running core traffic than before. Coverage did not drop, but
the overlap is now exercised only where a test needs it. After any buffer
restart the testbench no longer knows the elastic word slots, so a core
reset stands between the two cases cut between parity characters. When a
block is cut between its parity characters, the next start character was
in the unwritten word, so the next block is lost and the output resumes
two blocks on, as the specification's rule for a write side that begins
inside a block allows.
