.. ====================================================================
.. design_review.rst  findings against the plan and their fixes
.. ====================================================================

==============================
Mollymawk-RTMR Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding gives the failing case that they
worked through, its severity and the fix now in the specification. The
last column names the test or run that covers it. A run named there is a
run of the top-level testbench (``+test=NAME``).

==== ========================================== ========= ========================================== ==========================
No.  Failing case                               Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ==========================
R1   The failed-block mark rode on the second   serious   The elastic write side moves the mark to   ``failed_blocks`` run, ``make model``
     parity character, so the first left with             the first parity character (pack register
     valid parity. Only two symbols could be              or masked write of its flag bit). All four
     forced, and a decoder that corrects two              parity symbols are XORed with a pattern
     accepted the corrupted block.                        that no error of two symbols explains
                                                          (specification 2.4), proved by the model.
R2   The latency table counted only the SRAM    serious   Latency is counted at full rate, and word  ``latency`` run
     time as buffer wait. A character in slot             partner and take waits are buffer waits.
     0 of an elastic word waited two more                 The parity select feeds the output
     cycles, and take-paced stages behind the             register, so 12 stages are planned with 4
     SRAM stretched a character to 19 cycles.             spare (specification 5).
R3   Configuration crossed by a toggle. A core  serious   Whole-word request and acknowledge         ``reset_core``, ``reset_hk`` runs
     reset alone after an even number of                  handshake, reset states synchronized each
     writes left the core on defaults, a write            way, refresh after either reset, and a
     during core reset was lost, and a                    NACK of writes while the core is in reset
     housekeeping reset could load defaults               (specification 4.8 and 6.2).
     mid-block or not at all.
R4   One select drove both selector levels,     moderate  Select pipelined with the data, and the    ``port_switch`` run
     so a switch from input 0 to 3 passed one             switch made at the new port's super-block
     character of input 2, and the spliced                start, so no block holds two ports (since
     block left with valid parity.                        R10, after the old block has ended).
R5   A locked lane could not unlock. After a    serious   The checker's block result feeds the       ``bit_slip`` run
     bit slip every block failed while                    aligner. Lock drops after four consecutive
     ``rx_locked`` stayed high, and only a core           failed blocks, the bank's gate reopens and
     reset recovered.                                     the port's deskew restarts (3.2).
R6   Deskew could pair different super-block    moderate  Window opened at the first start on any    ``deskew`` run
     starts when a lane locked late, and a                active lane, discard and retry with an
     lane that never locked stalled it.                   error count on overflow, restart on
                                                          relock, largest skew 60 characters,
                                                          three-lane mode on lanes 0 to 2 (3.4).
R7   Status toggles into the 100 MHz domain     moderate  Status by handshake with sticky events,    ``irq`` run
     could cancel: two lock changes three core            level bits through two-flop synchronizers
     cycles apart made a 2.7 ns pulse that was            (specification 4.8).
     missed 73% of the time.
R8   The top strip at 52% came to 31.7 um,      serious   Strip height set by the macro (about       run 02, ``check-floorplan-rtmr``
     less than a 64x64 SRAM with its halos,               38 um), die narrowed to keep 52%, SRAMs
     so the macros walled off the centre.                 as two facing pairs with logic islands.
R9   At 18 candidates the aligners fill the     serious   Regions sized by area: aligners in the     run 02, ``doc/img/rxport_place.png``
     partition's planned lower third, so a                lower 100 um or so, checkers and deskew
     fenced region cannot be legalized.                   above, SRAM pairs at the top.
R10  A switch at the new port's super-block     serious   The old port runs to the end of its block, ``port_switch`` run, ``make model``
     start cut the old block after about 50               then ``GAP`` fills at the old port's rate,
     characters and closed it with two forced             or at the new port's once the old port has
     parity characters, so the sink got a short           stalled, until the new port's next
     block. A port that had stopped left its              ``SB_START``. A block that the buffer
     block without parity.                                cannot finish is completed with filler and
                                                          forced parity, and only ``GAP`` goes out
                                                          between blocks (specification 4.1 to 4.3).
R11  A reset of the sending domain alone could  serious   Held words have no reset, and after a      ``check-crossing-reset`` and its patched copy
     change the held word while the other                 reset a new word waits for the withdrawn
     domain captured it, giving a port select             acknowledge and a hold-off longer than
     that nobody wrote.                                   three receiving cycles (specification
                                                          4.8).
R12  The top's IR analysis could leave out the  serious   Each partition copy draws its own run's    run 08, ``ir`` of ``rtmr``
     partitions' current, about four fifths of            power at its supply pins in the top's drop
     the total, so its grid would pass on a               analysis, which needs the partition's
     fraction of the real load.                           whole run first (run 08).
==== ========================================== ========= ========================================== ==========================
