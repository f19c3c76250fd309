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

2 Revision C
============

The plan for revision C was reviewed by a reviewer who had only the
requirements, the plan and the project as built. The three findings and
their fixes are listed in the following table. The rows from RC4 on come
from working through the change for this revision's own review.

==== ========================================== ========= ========================================== ==========================
No.  Failing case                               Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ==========================
RC1  One block-error event for all four ports.  serious   One sticky event per port,                 ``irq`` run on C (each
     A marginal cable on a trained but                    ``IRQ_STATUS`` [7:4] with enables in       port alone, a non-selected
     non-selected port fires it every time,               ``IRQ_MASK`` [7:4] (specification 4.8,     port masked and then
     and masking it also hides the selected               interface 3.1).                            enabled), ``make src-c``
     port.
RC2  The transmit output stage was not in       serious   SLVT SDFHx4 registers, their inverter and  run 14, flat timing of C
     place and not worth 40 ps. SDFHx4 is six             port buffer in SLVT, a buffer on each      (``check-flat-timing``
     sites wider, the LVT strong flop gains               scan input they drive, every moved         with ``CHECK_REV=c``),
     only 21 to 25 ps, and its larger clock               register counted, hold on the transmit     sign-off of ``rtmr_c``
     pins load the transmit leaves.                       leaves closed again at FF.
RC3  A uniform 1% of spares leaves too few      serious   Dense banks at the west end and in each    run 14, the spare reports
     flops and gates near the housekeeping                island, a thin spread elsewhere, about     of both levels and
     logic for a fix of C's size, and no                  1.5% at the top and 1% in the partition,   ``doc/img/rtmr_c_spares.png``
     buffer or delay cell to pad a new path.              with flops, AO/OA and four-input gates,
                                                          inverters, buffers, delay and tie cells.
RC4  A port with a lasting fault raises its     moderate  ``IRQ_MASK`` [7:4] resets to 0, and the    ``irq`` run on C (masked
     event again at each failed block, so an              integration notes tell firmware to         port raises no interrupt)
     enabled bit is set again soon after                  enable only the selected port's bit and
     every clear while the fault lasts.                   to read ``BLOCK_ERRORS_P`` for the rate.
RC5  The new flops join existing chains, so     moderate  Each group is stitched ahead of a flop of  ``check-scan-shift`` with
     chain lengths change and a chain could               its own domain (core and housekeeping),    ``CHECK_REV=c``, chains
     mix domains or end on a synchronizer.                on that flop's clock leaf. Test patterns   traced from C's netlists
                                                          of B do not apply to C.
RC6  The patch taps existing flop outputs       moderate  Patch loads over 8 um from their driver    run 14, sign-off of
     across the strip. Rerouted nets read                 are taken through a buffer at the driver,  ``rtmr_c`` (electrical)
     up to 5 ps more slew at extraction than              and drivers of edited nets over 95 ps at
     repair saw, over the 110 ps limit.                   the edit take their LVT twin.
==== ========================================== ========= ========================================== ==========================

3 Revision C1
=============

The plan for revision C1 was reviewed by one reviewer against the
requirements, revision C's ECO scripts and run record, and the register
and interrupt rules. The re-arm's edges, writes back to back, resets,
four-state simulation, the west bank's mix, hold cells, equivalence and
the length of the release showed no fault. The two findings and their
fixes are listed in the following table.

==== ========================================== ========= ========================================== ==========================
No.  Failing case                               Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ==========================
RM1  Goals of zero cells added and removed      serious   The ties whose output gains its first net  sign-off of ``rtmr_c1``:
     cannot pass. Sign-off counts a cell only             or loses its last, and any group tie newly ``[frozen]`` keeps
     while it drives or loads a signal net, so            used, are named in the ``[frozen]``        ``base_layers``,
     C's partition counted 209 of its 228                 exceptions with their reason, as is the    ``placement``, ``pins``,
     spares. Changing ``REVISION`` from 0x03 to           spare flop that joins the clock tree.      ``pin_order``, ``outline``
     0x04 gives bit 2's high tie its first net            Cells added and removed are goals equal to and ``clock_tree``, goals
     and takes the last net off the high ties             their count, cells moved and resized are   of the four cell counts
     of bits 0 and 1, and the low ties the                goals of 0, and ``base_layers`` shows that
     other way, so sign-off finds three cells             no cell changed.
     added and three removed.
RM2  A long tap cannot be mended in metal       serious   Every tap is measured on C's DEF and       table of taps (distance,
     alone. In C, ``offset[2]`` read 113.0 ps             sign-off report before the cells are       transition before and
     tapped 8 um away and longer patch nets 124           chosen (distance from the chosen spare to  after) in the revision C1
     to 132 ps, closed by a buffer at the                 the driver, and the net's transition). A   run record (run 16),
     driver and an LVT driver, which C1 cannot            tap is taken only near its driver or where transition check in the
     add or swap. The west bank lies at 15.5 to           the driver has margin, and otherwise a     sign-off of ``rtmr_c1``;
     21.0 um by 220.3 to 225.2 um, so a tap far           spare buffer near the driver takes the     the held strobe's lack of
     from the ``ctl_irq_n`` register's D logic,           load. The held strobe has no reset, so no  reset by the ``irq`` run
     the write decode or a chain neighbour                reset net is tapped.                       on C1, case
     pushes its driver past 110 ps.                                                                  ``hk_reset_in_pulse``
==== ========================================== ========= ========================================== ==========================

The re-arm's edges, writes in consecutive transactions and a
housekeeping reset in the pulse are covered by the ``irq`` run on C1,
whose 19 re-arm cases compare ``ctl_irq_n`` with the model at every
housekeeping edge (``event_in_write``, ``consecutive_writes`` and
``hk_reset_in_pulse`` among them).

4 Revision D
============

The plan for revision D was reviewed by one reviewer against the
requirements, the specification, the run records of C and C1 and their
sign-off figures. The banks' held input and its clear on restart, the
timing of the gates' enables, the scan test enables, a housekeeping
reset during a switch, the status outputs left live and the static drop
at the lower power showed no fault, and the plan's power arithmetic
matched the recorded figures. The five findings and their fixes are
listed in the following table.

==== ========================================== ========= ========================================== ==========================
No.  Failing case                               Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ==========================
RD1  Holding an unselected port breaks the      serious   A port is held only while it is neither    ``port_switch`` run on D
     switch. With port 1 selected and                     the current nor a requested port. The      (switch mid-block,
     ``PORT_SELECT`` set to 2 mid-block, port 1           output registers load the idle word        cancelled switch, switch
     is unselected at once, but the switch                (valid low, character zero) before the     to a long-held port, core
     still forwards it for about 34 characters            hold, and reset opens it. The selector     reset during a hold),
     and paces its gaps on port 1's lane 0                reads a request five cycles late, so the   the four-state check of D
     valid. Frozen valid high writes a stale              new port's outputs are live two cycles
     character every cycle, frozen low forces             before it reads them (specification,
     every block, a cancelled switch loses                section 8.1).
     characters, ``switch_now`` reads stale
     pins, and a hold closed through a core
     reset leaves ``lane_valid`` unreset.
RD2  Gated on valid, the parity regenerator     serious   The regenerator and the transmit output    ``elastic_slow`` and
     skips the gaps that the elastic buffer               registers are gated on the registered      ``elastic_fast`` on D's
     inserts, so in the ``elastic_slow`` run              take. Only groups that load on a valid     RTL and netlists
     one output block in three fails at the               character are gated on valid.
     sink.
RD3  The power goals do not hold each level's   serious   The partition's power instance is          the locked ``power_mw``
     own logic. The top's goal is a sum, so a             ``u_rxport1``, the selected copy. The      goals, and the project's
     partition at 32.05 mW lets the top keep              top's own logic (its figure less four      check of the top's own
     C's 29.5 mW of its own. The partition's              partition figures and its register files)  logic, with a bad input
     activity came from ``u_rxport0``, a held             is held to 25.1 mW by the project's own
     copy in D, counted for all four copies.              check, from the two reports.
RD4  A clock tree sized to the sign-off bar     serious   The tree aims at about 52 ps at typical,   D's clocks check, with the
     has no margin: a leaf that extracts above            and the extracted slew is read before      slew of each level in the
     the flow's estimate fails the 60 ps                  sign-off.                                  run record
     limit.
RD5  Downsizing by setup slack alone breaks     serious   Downsizing keeps each net within 100 ps    D's electrical and hold
     transition and hold. C's worst                       at SS and keeps the 11 ps hold margin at   figures at both levels and
     transitions are 106.0 and 104.4 ps and its           FF.                                        flat, against C's
     hold at FF +10.0 and +9.4 ps, on the
     flow's 11 ps margin.
==== ========================================== ========= ========================================== ==========================

The plan's relock bound was corrected to the specification's (288 valid
words at 16 candidates), which the ``bit_slip`` run on D asserts.
