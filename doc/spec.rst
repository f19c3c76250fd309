.. ====================================================================
.. spec.rst  Mollymawk-RTMR block specification
.. ====================================================================

==========================================
Mollymawk-RTMR Block Specification
==========================================

1 Design
========

Mollymawk-RTMR is the digital core of a four-input HDMI 2.1 fixed-rate-link
(FRL) switch-retimer. It sits behind the input connectors of a TV or AV
receiver. Four receive ports stay aligned, checked and deskewed at all
times, and one of them is switched onto the four output lanes. Changing the
input therefore never retrains a source.

The core clock ``clk_core`` runs at 1.125 GHz (888.8 ps) from the transmit
PLL. Every lane carries at most one 18-bit character a cycle, which is
20.25 Gbps. A 48 Gbps port (four lanes at 12 Gbps) fills 16 of every 27
cycles (59.26%). The housekeeping clock ``clk_hk`` runs at 100 MHz from the
crystal and is asynchronous to the core clock.

The design has two levels. The receive-port partition ``rxport`` is
hardened once and placed four times (``u_rxport0`` to ``u_rxport3``). The
top ``rtmr`` holds the port selector, the elastic buffers, the parity
regenerators, the output registers, link training and the housekeeping
logic. The process is ASAP7.

The data path of one lane is shown below.

::

   rx PHY -> input reg -> char_align -> block_check -> deskew_lane (32x46)
          -> north reg -> port_select (2 levels) -> elastic_lane (64x64)
          -> parity_regen -> tx_out -> tx PHY


2 Line Format
=============

2.1 Characters
--------------

A character is 18 bits. Bits 17:16 are the header and bits 15:0 the
payload. The first bit on the line is bit 0 of the character.

The header values are listed in the following table.

======== ============ ==============================================
Header   Kind         Payload
======== ============ ==============================================
``01``   data         two RS symbols, bits 15:8 first, bits 7:0 second
``10``   control      ``{code, ~code}``
``00``   invalid      none
``11``   invalid      none
======== ============ ==============================================

A control character whose payload is not a code followed by its
complement is invalid. The control codes are listed below.

=============== ======= ===========================================
Name            Code    Use
=============== ======= ===========================================
``SB_START``    0xE4    first character of a super block
``B_START``     0xB1    first character of blocks 1 to 3 of a super block
``GAP``         0x72    fill character, directly after a start or between blocks
=============== ======= ===========================================

Any other code is invalid. The whole characters are therefore
``SB_START`` = 18'h2E41B, ``B_START`` = 18'h2B14E and ``GAP`` = 18'h2728D.

2.2 Blocks and Super Blocks
---------------------------

A character block is, in this order:

1. one start character (``SB_START`` or ``B_START``),
2. zero to three ``GAP`` characters,
3. 60 data characters,
4. two parity characters (data header), which hold the four parity symbols.

A nominal block has one gap and is 64 characters long. A source sends
zero, one or two gaps, and the receive port accepts up to three. After the elastic buffer has added or
dropped a gap, an output block has zero to three gaps. A block is
therefore 63 to 66 characters long.

Four blocks make a super block. Its first block begins with ``SB_START``
and the other three with ``B_START``. Every lane of a port carries the
same super-block structure, and the source sends its super-block starts
on all lanes in the same cycle. Lanes are numbered 0 to 3, and lane ``n``
is ``data[18n+17:18n]`` of a 72-bit bus.

2.3 Block Code
--------------

The code is RS(255,251) over GF(2^8), shortened. The field polynomial is
p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The generator
polynomial is

   g(x) = x^4 + 15x^3 + 54x^2 + 120x + 64 = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3).

The codeword of a block is every payload symbol of the block in line order,
from the start character's code to the last parity symbol, gaps included.
The symbol sent first is the highest power of x. The codeword is 126 to
132 symbols long. The four parity symbols p3, p2, p1, p0 are the remainder
of the message times x^4 divided by g(x), and are sent as the parity
characters ``{01, p3, p2}`` and ``{01, p1, p0}``.

The syndromes are S_j = c(alpha^j) for j = 0 to 3. A block passes when its
structure matches 2.2, every header and control payload is valid and all
four syndromes are zero. Otherwise it fails.

2.4 Forced Parity
-----------------

A block that must reach the sink as failed leaves with forced parity: its
four recomputed parity symbols are XORed with the fixed pattern

   F = (p3, p2, p1, p0) = (0x01, 0x02, 0x04, 0x08).

The syndrome of F matches no error of one or two symbols at any position
of a codeword of up to 132 symbols, so an RS(255,251) decoder that
corrects two symbols finds the block uncorrectable. The reference model
proves this for every codeword length from 126 to 132 symbols
(``make model``).


3 Receive Port
==============

3.1 Input Register
------------------

Each lane of ``rx_data`` is registered at the south edge with its bit of
``rx_valid``. A word with its valid low carries no bits.

3.2 Character Aligner
---------------------

The aligner of each lane keeps a 36-bit window of the last two valid words
(the older word in bits 17:0). The character at bit offset ``k`` (0 to 17)
is window bits ``k+17:k``.

``ALIGN_CANDIDATES`` (N, 6 to 18, set to 16 from the synthesis counts)
candidates share the 18 offsets. Candidate i watches offsets i, N + i and
2N + i, those below 18. Offset 0 is taken from the newer word, which gives
the same character a word sooner. An idle candidate that sees a start
character at one of its offsets checks one block there as in 2.3, at the
lowest such offset where several show a start in the same word. While it
checks, its other offsets are ignored, and a start character at its own
offset begins the check again. The candidate succeeds when the block
passes. Otherwise it is idle again after the first character that breaks
the block's structure, or after the block's last character.

Lock therefore comes one block after the first start character at the
right offset that finds its candidate idle: ``rx_locked`` rises five
cycles after the cycle in which the word that completes that block's
second parity character at the offset is on ``rx_data``. A character at
another of the candidate's offsets that reads as a start keeps the
candidate busy for at most one block, so with at most two such
characters a lane locks within three blocks of the first start character
at its offset, at every N.

When a candidate succeeds, the lane locks on its offset, ``rx_locked`` of
the lane is set, and the candidate bank's clock gate closes. A locked lane
passes the characters at its offset to the block checker. The lane drops
its lock after four consecutive failed blocks, as the block checker
reports them. The bank's gate then reopens, every candidate is idle again,
and the port's deskew restarts.

3.3 Block Checker
-----------------

The checker follows the block structure of 2.2 on the aligned characters
of a locked lane, computes the four syndromes of every block, and judges a
block at its second parity character. A failed block is marked: its mark
travels with that second parity character.

``GAP`` characters between blocks are line content and pass unjudged. Any
other character between blocks counts as one failed block, reported at
the next start character. Where no start follows, that failed block is
judged at the position of its second parity character, so a lane that has
slipped keeps failing blocks. A block that a start character cuts short
is failed as well. A failed block that is reported at a start character
has its mark on that start character.

The checker reports every failed block to the aligner (3.2) and counts
failed blocks for the port's status.

3.4 Deskew
----------

Each lane writes into its own 32x46 two-port SRAM, two characters a word.
A slot holds a character with its mark bit.

The deskew window opens at the first ``SB_START`` on any active lane.
Every active lane discards what came before its own ``SB_START`` and writes
from it on, in slot 0 of word 0. Once every active lane has written its
``SB_START``, all active lanes read in lock step: a word is read on every
lane whenever every lane holds a full unread word, and its two characters
leave on consecutive cycles. A skew of up to 60 characters is absorbed,
and one of 61 or 62 characters may be. If a lane's buffer fills before
every active lane has seen its ``SB_START``, every lane discards its data,
the port's deskew error count goes up by one and the window opens again at
the next ``SB_START``. An ``SB_START`` that arrives within two cycles of
such a failure may be discarded with the data.

While the lanes read, an ``SB_START`` that some active lanes read while
another active lane reads a data character, ``B_START`` or ``GAP`` is a
deskew error as well, and the window opens again at the next
``SB_START``. A lane that has lost or gained characters is thus detected
at the first ``SB_START`` read after the loss and read in step again
from the super block after that one, within two super blocks (eight
blocks) of the loss. The window may fail once more on the way, so the
count goes up by one or two. An invalid character read beside an
``SB_START`` is no such error, so a character error alone does not
restart the deskew.

The active lanes are lanes 0 to 3, or lanes 0 to 2 where the port is in
three-lane mode. Deskew restarts when an active lane drops its lock or the
lane mode changes. A core reset is not a restart, and a lane mode held
through it is not a change. A lane that never locks makes the window fail and
reopen, with a deskew error each time, and the port sends nothing. A
restart for a lock drop or a mode change is not counted as a deskew
error. The first character that each active lane sends after a restart
carries a mark, because the block that was open before the restart may
have lost its end. In three-lane mode lane 3 is cleared and its clock is
gated, and it reads as unlocked.

3.5 North Bus
-------------

Each lane leaves the partition on the 80-bit north bus as a character of
``lane_char``, its bit of ``lane_valid`` and its bit of ``lane_mark``, all
registered. After deskew, the active lanes' valids are equal, and an
inactive lane's valid is low. A character is zero while its valid is low,
and both are low from the first edge of a core reset. ``lane_mark`` is high
with each marked character of 3.3 and 3.4.


4 Top
=====

4.1 Port Selector
-----------------

The selector is a registered tree of two levels. Level 1 chooses between
ports 0 and 1 and between ports 2 and 3, and level 2 between the two pairs.
The select travels with the data through both levels.

A new ``PORT_SELECT`` is carried out in three steps, so that every block
sent is complete and no block holds characters of two ports.

1. The old port's characters are forwarded up to the end of its current
   block, which is the cycle before its next start character on lane 0.
2. From its next start character on, the old port is no longer forwarded.
   In each cycle in which the old port's lane 0 is valid, the selector
   writes ``GAP`` on every lane instead. The buffer keeps the old port's
   rate, and the old block's last word is written whatever the new port
   sends.
3. The new port's next ``SB_START`` on lane 0 is forwarded, flagged as a
   splice, and the new port's characters follow.

Where the old port's start and the new port's ``SB_START`` arrive in the
same cycle, step 2 is empty. A new port's ``SB_START`` that arrives during
step 1 is not taken, so the switch waits for the next one, at most one
super block later. A change of ``PORT_SELECT`` during step 1 back to the
current port cancels the switch. During step 2 the selector waits for the
``SB_START`` of whichever port is then selected, the old one included. The
lane mode of the old port stays in force until the splice.

Where the old port has stopped, its block cannot end. The buffer then
underflows and restarts (4.2), and the regenerator completes the cut
block as in 4.3. A restart during step 1 ends it, and so does a switch
requested after the old port has run the buffer dry with no character
since. The new port's lane 0 valid then paces the ``GAP`` of step 2.

After a core reset the selector forwards nothing until the selected
port's first ``SB_START``, which is flagged as a splice.

4.2 Elastic Buffer
------------------

Each output lane has a 64x64 two-port SRAM holding three characters a word
(192 characters). A slot holds a character, its mark and its splice flag.
The write side packs characters and writes full words. The read side
reads on demand and gives one character for each take of the output.

The write side copies each mark to the character written before it, in
the pack register or, where that character is already written, by a
masked write of its mark bit. The marked character keeps its mark as well.
A failed block's first parity character is therefore marked, and so is
the last character before a marked start. All lanes share one write
pointer and one read pointer, driven by lane 0.

A first parity character is given to a take only once the character
after it has reached the buffer, the pack register included, because
that character may carry the block's mark. A take that finds the first
parity character alone is an underflow.

The buffer starts reading once it holds ``ELASTIC_START`` words. Until
then the regenerators send ``GAP`` characters. One fill decision is made
for all lanes from lane 0's fill, in characters, and is taken a cycle
early into a register. Where the fill is above 3 * ``ELASTIC_START`` plus
``ELASTIC_MARGIN``, the next block start read drops the gap that follows
it where every active lane holds a ``GAP`` there, in the same SRAM word,
and otherwise keeps the drop for the next block start. A start in the last
slot of its word therefore keeps the drop, which keeps the second word out
of the regenerator's loop, and so does a start where any lane holds
another character in that slot, so that a drop takes only a ``GAP`` from
every lane. The active lanes are lanes 0 to 2 while the blocks read are of
a three-lane port, else all four. Where the fill is below 3 *
``ELASTIC_START`` minus ``ELASTIC_MARGIN``, a ``GAP`` is added between
blocks: the next block start read that is not a splice waits for one take,
in which every lane sends ``GAP``. An add therefore leaves every block's
gaps as they were. At most one gap is added or dropped per block, on every
lane at the same block start, so a start that waited for an added ``GAP``
leaves with all its gaps and a drop waits for a later block start. The
buffer absorbs a difference of up to 0.5% between the input character rate
and the take rate, provided that at least one block in two of a faster
input carries a gap. A new ``ELASTIC_START`` or ``ELASTIC_MARGIN`` moves
only the thresholds, and adds and drops then steer the buffer to the new
fill without a restart.

An overflow or underflow restarts the buffer and sets the
``ELASTIC_ERROR`` event. A change of the current port's lane mode
restarts the buffer as well but sets no event. A block that is open at
the restart is completed by the regenerator (4.3), except on lane 3 after
a lane mode change, which switches lane 3 between data and zero at once.

4.3 Parity Regenerator
----------------------

Each lane's regenerator follows the output blocks, recomputes the four
parity symbols of every block over the characters actually sent, and
replaces the two parity characters with them. The remainder advances two
symbols a cycle.

The parity of a block is forced as in 2.4 when the block's first parity
character carries a mark. The second parity character follows the
first's decision.

Every block sent is complete. Where the buffer cannot finish an open
block, the regenerator completes it on the following takes with filler
data characters (18'h10000) up to its 60th data character, followed by
both parity characters, forced. The filler counts in the codeword, so the
sink sees a block of normal length that fails its parity check. Where the
first parity character has left and only the second is missing, the
block's data and its forcing are settled, and the second parity character
is sent as regenerated, forced only if the block is marked. A block is
completed so in three cases:

- the buffer restarts after an overflow or underflow,
- the buffer has no character for a take inside the block (the underflow
  itself, whose take already carries the first filler character),
- a start character arrives while the block is open.

Characters from the buffer wait during completion, and a start character
that arrived inside the block then begins the next block. Lanes 1 to 3
follow lane 0's read pointer. In a take in which lane 0 holds the
pointer, to complete a block or to add a gap, no lane takes its head
character: a lane with an open block completes it, and a lane between
blocks sends ``GAP``. Characters that pass a lane while it completes a
block that lane 0 does not are dropped. Between blocks the
regenerator sends ``GAP`` in place of any character other than a start or
a ``GAP``, so the regenerators' output carries only whole blocks and
``GAP`` characters.
Such characters reach the buffer after a restart, when the write side
begins inside a block, and as the tail of a block with more than three
gaps.

The regenerator takes every ``GAP`` after a start character into the
block, however many there are, and then counts 60 data characters. A block
with more than three gaps, which the checker has already failed on its
structure, is therefore framed four or more characters later than the
checker framed it. Its first parity character then sits at position
gaps + 61 after the start, and its parity is forced only where that
character carries a mark (four gaps, where it falls on the checker's
second parity character). With five or more gaps the mark falls on data,
and the block leaves with clean parity over what was sent. A sink still
fails it on its structure.

4.4 Transmit Output
-------------------

``tx_ready`` is registered at its pin. High in cycle t, it means that the
PHY takes ``tx_data`` at the end of cycle t + 1, and it enables the output
registers in cycle t + 1, so that they load the next character at that
edge. A take pulls one character from every lane. In three-lane mode lane
3 sends zero.

The first take after a core reset carries the reset value of the output
registers, zero on every lane. Before the first splice after a core reset,
lane 3 sends ``GAP``, or zero where the selected port is in three-lane
mode.

4.5 Link Training
-----------------

The output link training follows the SCDC exchange on the output's DDC
(channel 4). The snoop keeps the requested link-training pattern of each
lane (SCDC register 0x41, bits 3:0 for lane 0 and 7:4 for lane 1, and
register 0x42 for lanes 2 and 3). ``LTP_CTRL`` can override the request
for all lanes. The patterns are listed in the following table.

========= ============================================================
Request   Characters sent on each take
========= ============================================================
0         data
1         all ones (18'h3FFFF)
2         all zeros
3         alternating, 18'h15555
5 to 8    16-bit LFSR x^16 + x^5 + x^4 + x^3 + 1, 18 bits a character,
          seeded with 0xFFFF, 0x8000, 0x0001 and 0x00FF for requests
          5 to 8, the same sequence on every lane
others    data
========= ============================================================

The LFSR state s steps once a bit: the bit sent is s[15], and the new
state is ``{s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}``. Bit 0 of a character is
the first bit sent. A pattern starts from its seed when the request
changes, and advances one character a take. The generator of a
lane is clock-gated while its lane sends data.

4.6 SCDC Snoop
--------------

Five snoops follow the I2C traffic of the DDC of inputs 0 to 3 and of the
output (``ddc_scl[4:0]``, ``ddc_sda[4:0]``). Each samples SCL and SDA
through two-flop synchronizers on ``clk_hk``, followed by a majority of
three samples on each line, so a spike shorter than one ``clk_hk`` cycle
(10 ns) is ignored. SDA is taken two samples later than SCL, so that a
data change at the falling edge of SCL is never read as START or STOP.
Each snoop follows START, repeated START, STOP, address, acknowledge and
data bytes at up to 1 MHz. For the SCDC address (0x54, write 0xA8, read
0xA9) it keeps the register offset, which increments after each data byte,
and captures every data byte written or read at offsets 0x31, 0x41 and
0x42. A byte without an acknowledge is still captured. A byte is captured
at its ninth clock.

4.7 Vendor Target
-----------------

The block answers on the output's DDC (channel 4) at the 7-bit address
0x2A, or 0x2B with ``ctl_strap_addr`` high. It drives SDA low through
``ddc_sda_oe``. A write gives the register offset and then data bytes; a
read returns bytes from the current offset. The offset increments after
each byte and wraps from 0xFF to 0x00. SDA changes 300 ns (30
housekeeping cycles) after SCL falls.

While the core domain is in reset, the target does not acknowledge its
write address (the master sees a NACK and must retry), so no write is
lost. Reads are acknowledged and start at the current offset, since the
offset can only be set by a write. SCDC traffic on the same channel is
ignored by the target and still followed by the snoop.

4.8 Configuration and Status Crossing
-------------------------------------

The configuration registers live on ``clk_hk``. Their core-side copy is a
whole word that crosses with a request and acknowledge handshake. The word
is sent after every write to a configuration register, after a
housekeeping reset with its reset values, and whenever the core side asks
for a refresh, which it does as it leaves reset. A write that lands while
a transfer is in flight is sent in the next transfer. While the core is
in reset its copy holds the register reset values, with the port select
taken from ``ctl_strap_port``, until the refresh arrives.

Status crosses the other way by the same handshake: counts and events in
one word, sent back to back while the housekeeping domain is out of
reset. An event is held as a sticky bit on the core side until a
transfer that carries it is acknowledged, so two events a few cycles
apart both arrive. The lock bits cross as levels through two-flop
synchronizers. The lock drop of a core reset sets no lock-change event,
and the relock after it does.

Revision C adds a block-error event for each port (``IRQ_STATUS`` bit
4 + P). Its rule is as follows.

- Port P's sticky bit is set by each one-cycle pulse of the port's four
  ``stat_block_fail`` bits, the pulses that ``BLOCK_ERRORS_P`` counts.
  The pulse is registered at the top, and the sticky bit is set at the
  next core clock edge, two core cycles after the pulse leaves the
  partition. Every port counts, selected or not.
- The bit is carried in the status word beside the three other events.
  ``IRQ_STATUS`` bit 4 + P is set in the housekeeping cycle that captures
  the first status word loaded after the sticky bit was set. With
  transfers back to back, this is at most 12 housekeeping cycles (120 ns)
  after the pulse.
- The core-side bit is cleared when the transfer that carried it is
  acknowledged. A pulse in that same cycle keeps it set for the next
  transfer. A pulse between the load and the acknowledge of a transfer
  that already carries the bit is merged into that event, so the bit
  reports that a port failed a block, and ``BLOCK_ERRORS_P`` how often.
  In these two cases the cycle of a pulse is that of its registered copy
  at the top, whose closing edge sets the bit. A pulse that leaves the
  partition in the cycle of the acknowledge sets the bit again a cycle
  later, so it too is kept for the next transfer.
- Writing one to ``IRQ_STATUS`` bit 4 + P clears it. If an event is
  captured in the same housekeeping cycle as the clear, the event wins
  and the bit stays set.
- ``ctl_irq_n`` is low from the housekeeping cycle after a bit is set
  in both ``IRQ_STATUS`` and ``IRQ_MASK``.
- A core reset clears the sticky bits, so a failed block whose bit has not
  yet been captured on the housekeeping side is not reported. This
  includes a bit in a loaded word whose request the reset withdraws before
  the capture. ``IRQ_STATUS`` keeps the bits already set.
- A housekeeping reset clears ``IRQ_STATUS`` and ``IRQ_MASK``. A sticky
  bit that was not yet carried by an acknowledged transfer stays set on
  the core side and reaches ``IRQ_STATUS`` after the reset, with the
  first or second transfer (a word loaded before the reset is captured
  first).

Revision C1 re-arms ``ctl_irq_n`` after every write to ``IRQ_STATUS``,
so that a host whose interrupt input is edge-triggered gets a new falling
edge for a bit that is still set after its service routine, or that was
set during it. In the rule below, cycle W is the housekeeping cycle in
which the target writes ``IRQ_STATUS``. A write, a capture or an event
of a cycle takes effect at the rising edge of ``clk_hk`` that ends it,
and a register holds in each cycle the value that the edge before left.

- ``ctl_irq_n`` is high in cycles W + 1 and W + 2 (20 ns), whatever the
  value written and whatever the bits. A write of zero clears nothing
  and still gives the pulse.
- In every other cycle outside a housekeeping reset, ``ctl_irq_n`` is
  low exactly when some bit was set in both ``IRQ_STATUS`` and
  ``IRQ_MASK`` in the cycle before, as in revision C. An enabled bit
  that is still set after the write therefore makes it fall at the
  start of W + 3.
- An event captured in W wins over the clear, and one captured in W + 1
  is set from W + 2. If enabled, either makes ``ctl_irq_n`` fall at the
  start of W + 3. An event captured in W + 2 is set from W + 3, and
  ``ctl_irq_n`` falls at the start of W + 4.
- A write to ``IRQ_MASK`` gives no pulse.
- Writes through the target are at least nine SCL periods apart (9 us at
  1 MHz), so writes in consecutive transactions give a pulse each, and
  ``ctl_irq_n`` follows the bits between them.
- A housekeeping reset holds ``ctl_irq_n`` high (6.2) and ends a pulse.
  With ``IRQ_STATUS`` and ``IRQ_MASK`` cleared, it stays high after the
  reset until a bit is set and enabled again.
- A core reset leaves a pulse as it is. A write whose address the target
  NACKs while the core is in reset is not made and gives no pulse.

The cycles around a write are shown for one enabled bit in the
following table (L low, H high).

============================================= ===== ===== ===== ===== =====
Case                                          W     W+1   W+2   W+3   W+4
============================================= ===== ===== ===== ===== =====
Bit set before the write and not cleared      L     H     H     L     L
Bit cleared, no other bit set                 L     H     H     H     H
Bit cleared, event captured in W or W + 1     L     H     H     L     L
Bit cleared, event captured in W + 2          L     H     H     H     L
Bit set, ``IRQ_MASK`` written, bit enabled    L     L     L     L     L
============================================= ===== ===== ===== ===== =====

The copy of the write strobe that holds the second high cycle has no
reset. The strobe is low from the first edge of a housekeeping reset,
which lasts at least two edges, so the copy is known and low when the
reset ends.

``REVISION`` reads 0x01 in revisions A and B, 0x03 in revision C and
0x04 in revision C1. From revision C on, each bit comes from a tie-high
and a tie-low cell placed side by side, with the bit's net on one of
them. C1 moves bits 0 to 2 to their other cell with a wire change.

Both held words have no reset, so a reset of either domain never changes
a word while the other domain may capture it. After a reset of the sending
domain, the request is withdrawn and a new word is loaded only once the
synchronized acknowledge is low and a hold-off has passed. The hold-off
is one housekeeping cycle for configuration and 48 core cycles for
status, each longer than three cycles of the receiving clock, which is
the latest that a request already in its synchronizer can be captured.
The receiving side therefore captures either the old word or the whole
new one. A reset of the receiving side must last at least two of its
clock cycles, which the reset synchronizer guarantees. After a
one-cycle reset, a request still in the receiving synchronizer can be
taken as new, and the status word is then captured about one
housekeeping cycle after it changed.


5 Latency
=========

A character takes at most 16 cycles from the receive port to the transmit
port, counted at full rate (valid and take in every cycle) from the cycle
in which its last bit is on ``rx_data`` to the cycle in which it is on
``tx_data``. Waits in the two buffers are not counted: the wait for a word
partner, the time between write and read, and waits for takes. The stages
are listed in the following table.

======== ========================================== ========
Level    Stage                                      Cycles
======== ========================================== ========
rxport   input register                             1
rxport   aligner window and candidate select        2
rxport   block checker                              1
rxport   deskew pack and write                      1
rxport   deskew read access                         1
rxport   north output register                      1
rtmr     selector level 1                           1
rtmr     selector level 2                           1
rtmr     elastic pack and write                     1
rtmr     elastic read access                        1
rtmr     parity select and output register          1
\        spare                                      4
\        total                                      16
======== ========================================== ========

At full rate with ``ELASTIC_START`` at 1 and no lane skew, the buffer
waits are at most three cycles (one for the deskew word partner and two
for the elastic word partners), so every character leaves within 15
cycles. The testbench asserts 16.


6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

Both clocks enter as ports and are asynchronous to each other in every
mode. Every SRAM is on ``clk_core``.

============ ========= ========= ===================================
Clock        func      shift     Logic
============ ========= ========= ===================================
``clk_core`` 888.8 ps  10 ns     partitions, selector, buffers,
                                 regenerators, patterns, output
``clk_hk``   10 ns     10 ns     DDC, snoops, configuration registers
============ ========= ========= ===================================

6.2 Resets
----------

Each domain has an asynchronous active-low reset port, ``rst_core_n`` and
``rst_hk_n``, asserted asynchronously and released through a
``reset_sync`` in ``rtmr``. Every other register has a synchronous reset
or none. Each partition registers the released core reset once at its
north edge before its own fan-out. In ``scan_mode`` the synchronizers are
bypassed and the reset ports drive the domains directly.

A core reset alone clears the partitions, the selector, both buffers, the
regenerators and the pattern generators, and the core-side status. No
receive word and no take is accepted while it lasts, and ``tx_data`` is
zero. The housekeeping registers keep their values. The target NACKs its
write address until the core is out of reset, and the core then asks for a
refresh and gets the whole configuration word again.

A housekeeping reset alone clears the registers to their reset values,
the snoops and the target, and sends the reset configuration word to the
core. The core keeps running. The target does not drive SDA and
``ctl_irq_n`` is high while it lasts.

6.3 Modes
---------

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode
both are 1 and both clock ports run at 100 MHz. Capture is timed as
``func``.


7 Scan and Clock Gating
=======================

Scan chains stay within one clock domain. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The top has three ``clk_core``
chains and one ``clk_hk`` chain of its own, which gives 20 chains at
``rtmr``: chains 4p to 4p + 3 pass through partition p, chains 16 to 18 are
the top's core chains and chain 19 is the housekeeping chain. The ASAP7
scan flop has only QN, so a chain inverts at every stage. No chain ends on
a synchronizer's first stage.

Clock gates are instantiated through the ``clock_gate`` wrapper, whose test
enable is ``scan_en``. The gated groups are the candidate banks of a
locked lane, the pattern generators while their lane sends data, and the
lanes that a three-lane mode leaves idle. Revision D adds the groups of
8.3.


8 Revision D
============

Revision D has the function of revision C1, with the aligner, checker,
deskew, buffer and regenerator rules of sections 3 and 4 as written here,
and is laid out again from its RTL at both levels. ``REVISION`` reads 0x05 (bits 0 and 2 on their
tie-high cells). The interrupt re-arm of 4.8 is ordinary logic in D. The
other changes save power. Only the idle port hold of 8.1 changes what a
level's pins show. The rest is seen at no pin.

8.1 Idle Port Hold
------------------

A port that is neither the current port of the selector nor a requested
port has its north outputs held still, so that its characters stop
toggling the long wires to the top and the selector's inputs. The
requested ports are the core-side copy of ``PORT_SELECT`` and every copy
of it in the selector's request delay. The top computes the hold of each
port in a register, which drives the partition's ``cfg_hold`` input and is
low after a core reset.

The partition registers ``cfg_hold`` once. In the first cycle in which
that register is high, the north output registers load the idle word:
``lane_char`` zero, ``lane_valid`` low and ``lane_mark`` low. Their clock
then stops until the register falls, and the next edge after it falls
loads the deskewed characters again. A core reset opens the hold, and the
output registers take their reset values at its first edge whatever the
hold was. The aligners, checkers and deskew of a held port run on, so its
lanes stay locked and deskewed. ``rx_locked`` and every ``stat_`` output
stay live.

The selector acts on the request five core cycles after the core-side
``PORT_SELECT`` changes. The cycles of a request to port P are listed in
the following table, counted from the cycle t in which the core-side copy
first reads P.

========= =======================================================
Cycle     Event
========= =======================================================
t         core-side ``PORT_SELECT`` reads P
t + 1     the top's hold of port P is low
t + 2     the partition's hold register of port P is low
t + 3     port P's north outputs carry its deskewed characters
t + 5     the selector reads P as the requested port
========= =======================================================

A requested port's outputs are therefore live two cycles before the
selector reads them. The three steps of a switch (4.1) are unchanged and
count from the cycle in which the selector reads the request. The old
port stays current until the splice, so it is never held during a
switch. A change back to the current port during step 1 cancels the
switch as before, and the current port was never held. A port stops
being requested five cycles after the core-side copy leaves it, and its
hold rises one cycle later if it is not the current port.

8.2 Candidate Banks
-------------------

While a lane is locked, its candidate bank's clock is stopped and the
bank's inputs (the payloads and character kinds of every offset) are held
still. When the lane drops its lock, the bank's clock starts again and
every candidate is cleared as at reset before it tests a word. Lock, lock
loss and relock are as in 3.2, after a core reset and after a lock loss
alike.

8.3 Clock Gates
---------------

Revision D gates the clocks of the groups in the following table. Each
gate's enable comes from a register of its own level, and its test enable
is ``scan_en``. No gate changes a value that a pin or register read shows.

============================== ======== ==========================================
Group                          Level    Clock runs in a cycle with
============================== ======== ==========================================
deskew register file, write    rxport   a write
deskew register file, read     rxport   a read
block checker syndromes        rxport   a valid aligned character
deskew write staging           rxport   a valid checked character
north output registers         rxport   the hold low, and one cycle after it rises
elastic register file, write   rtmr     a write
elastic register file, read    rtmr     a read
elastic write path             rtmr     a valid character from the selector
parity regenerator             rtmr     a take
transmit output registers      rtmr     a take
============================== ======== ==========================================

A register file's read data holds between reads, as in every revision.
The regenerator and the transmit output registers load on every take,
inserted gaps and filler included, so their gates follow the registered
take and never the character's valid. A group of fewer than eight
registers keeps its enable and has no gate of its own.
