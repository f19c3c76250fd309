.. ====================================================================
.. interface.rst  ports, registers and ordering rules
.. ====================================================================

=================================
Mollymawk-RTMR Interface
=================================

1 Top Ports
===========

The top ``rtmr`` has the ports below. Ports of the core domain are timed
from the mean clock arrival at the block's registers, so a PHY must get a
clock balanced to that arrival. ``P`` is the port number 0 to 3.

=================== ===== ====== =========== ==========================================
Port                Dir   Width  Edge        Function
=================== ===== ====== =========== ==========================================
``clk_core``        in    1      north       core clock, 888.8 ps
``clk_hk``          in    1      west        housekeeping clock, 10 ns
``rst_core_n``      in    1      west        core reset, asynchronous, active low
``rst_hk_n``        in    1      west        housekeeping reset, asynchronous, active low
``rxP_data``        in    72     south       four lanes of 18 bits, lane n at 18n+17:18n
``rxP_valid``       in    4      south       one valid a lane
``rxP_locked``      out   4      south       lane aligned and locked
``tx_data``         out   72     north       four output lanes
``tx_ready``        in    1      north       PHY takes ``tx_data`` at the end of the next cycle
``ddc_scl``         in    5      west        SCL of inputs 0 to 3 and of the output (4)
``ddc_sda``         in    5      west        SDA of inputs 0 to 3 and of the output (4)
``ddc_sda_oe``      out   1      west        pulls the output's SDA low when high
``ctl_irq_n``       out   1      west        interrupt, active low
``ctl_strap_addr``  in    1      west        target address 0x2A when low, 0x2B when high
``ctl_strap_port``  in    2      west        reset value of ``PORT_SELECT``
``scan_en``         in    1      west        scan shift enable
``scan_mode``       in    1      west        scan mode, bypasses reset synchronizers
``scan_in``         in    20     south/west  chains 0 to 15 under the partitions, 16 to 19 west
``scan_out``        out   20     south/west  as ``scan_in``
=================== ===== ====== =========== ==========================================

The straps are static. They are read while ``rst_hk_n`` is low and must not
change while the block runs.

2 Partition Ports
=================

The partition ``rxport`` has the ports below. Every port is registered
inside the partition.

===================== ===== ====== ======== ==========================================
Port                  Dir   Width  Edge     Function
===================== ===== ====== ======== ==========================================
``clk_core``          in    1      north    core clock
``rst_core_n``        in    1      north    released core reset, synchronous, active low
``rx_data``           in    72     south    four lanes from the PHY
``rx_valid``          in    4      south    one valid a lane
``rx_locked``         out   4      south    lane locked
``scan_in``           in    4      south    scan chain inputs
``scan_out``          out   4      south    scan chain outputs
``scan_en``           in    1      north    scan shift enable
``scan_mode``         in    1      north    scan mode
``lane_char``         out   72     north    deskewed characters
``lane_valid``        out   4      north    character valid, equal on the active lanes
``lane_mark``         out   4      north    the character carries a failed-block mark
``cfg_three_lane``    in    1      north    lanes 0 to 2 only
``stat_locked``       out   4      north    lane locked, as ``rx_locked``
``stat_block_fail``   out   4      north    one-cycle pulse for each failed block of a lane
``stat_deskew_error`` out   1      north    one-cycle pulse for each deskew failure
===================== ===== ====== ======== ==========================================

3 Registers
===========

The registers are eight bits wide and are reached through the vendor
target (see the specification, section 4.7). An offset that is not listed
reads as 0x00, and a write to it or to a read-only register is
acknowledged and ignored. Bits that a register's fields do not name read
0, and writes to them are ignored. Configuration registers are sent to the
core after every write.

=========== ==================== ====== ========= ==================================================
Offset      Name                 Access Reset     Fields
=========== ==================== ====== ========= ==================================================
0x00        ``DEVICE_ID``        RO     0x4D      constant
0x01        ``REVISION``         RO     0x01      constant; 0x03 in revision C, 0x04 in C1, 0x05 in D
0x02        ``PORT_SELECT``      RW     strap     [1:0] selected input port
0x03        ``LANE_MODE``        RW     0x00      [3:0] port P in three-lane mode
0x04        ``ELASTIC_START``    RW     0x20      [5:0] start fill in words; 0 acts as 1
0x05        ``ELASTIC_MARGIN``   RW     0x10      [5:0] fill margin in characters
0x06        ``LTP_CTRL``         RW     0x00      [0] override, [7:4] pattern on all lanes
0x07        ``IRQ_MASK``         RW     0x00      [3:0] enables for ``IRQ_STATUS``; [7:4] in revision C
0x08        ``IRQ_STATUS``       W1C    0x00      [0] lock change, [1] deskew error,
                                                  [2] elastic error, [3] training request change,
                                                  [7:4] block error of port 0 to 3 (revision C)
0x10 + P    ``LOCK_P``           RO     0x00      [3:0] lane locked, synchronized levels
0x14 + P    ``DESKEW_ERRORS_P``  RO     0x00      deskew failures, saturating at 255
0x18 + P    ``BLOCK_ERRORS_P``   RO     0x00      failed blocks of all lanes, saturating at 255
0x1C        ``ELASTIC_FILL``     RO     0x00      characters of lane 0 written and not yet taken,
                                                  the pack and read registers included,
                                                  saturating at 255
0x1D        ``ADD_COUNT``        RO     0x00      gaps added, modulo 256
0x1E        ``DROP_COUNT``       RO     0x00      gaps dropped, modulo 256
0x20 + 3C   ``FRL_RATE_C``       RO     0x00      SCDC offset 0x31 on channel C (0 to 4)
0x21 + 3C   ``LTP_REQ01_C``      RO     0x00      SCDC offset 0x41 on channel C
0x22 + 3C   ``LTP_REQ23_C``      RO     0x00      SCDC offset 0x42 on channel C
=========== ==================== ====== ========= ==================================================

The counts and the fill are core-side values. They are cleared by a core
reset and reach the registers with the next status transfer. The SCDC
registers are cleared by a housekeeping reset.

``IRQ_STATUS`` [3] is set by a new value of SCDC offset 0x41 or 0x42
captured on channel 4. The input channels and offset 0x31 do not set it.

``ctl_irq_n`` is registered. It is low from the housekeeping cycle after
any bit is set in both ``IRQ_STATUS`` and ``IRQ_MASK``. In revision C1,
every write to ``IRQ_STATUS`` also drives it high for 20 ns (3.2).

3.1 Revision C Registers
------------------------

Revision C changes three registers and no port. The other registers and
their offsets are the same in every revision. The differences are listed
in the following table.

=========== ================ ================================ ================================
Offset      Name             Revisions A and B                Revision C
=========== ================ ================================ ================================
0x01        ``REVISION``     0x01, a constant                 0x03, from eight metal-programmable
                                                              ID bits
0x07        ``IRQ_MASK``     [3:0] RW, [7:4] read 0x0         [7:0] RW
0x08        ``IRQ_STATUS``   [3:0] W1C, [7:4] read 0x0        [7:0] W1C, bit 4 + P is the block
                                                              error of port P
=========== ================ ================================ ================================

The block-error event of port P is set by the failed blocks that
``BLOCK_ERRORS_P`` counts, on every port and not only the selected one.
Firmware can therefore enable the selected port's bit alone and leave the
other ports trained. The rule of the event is given in the specification,
section 4.8.

3.2 Revision C1
---------------

Revision C1 changes ``REVISION`` to 0x04 and adds a re-arm of
``ctl_irq_n``. No port, offset or other register changes.

Every write to ``IRQ_STATUS`` drives ``ctl_irq_n`` high for two
``clk_hk`` cycles (20 ns), whatever the value written, after which it
follows the set and enabled bits again. A write to ``IRQ_MASK`` gives no
pulse. The cycle rule is given in the specification, section 4.8. What a
host's interrupt input sees after a write to ``IRQ_STATUS`` is listed in
the following table.

====================== ====================================================
Host input             After a write to ``IRQ_STATUS``
====================== ====================================================
Falling edge           A new falling edge when any enabled bit stays set or
                       is set meanwhile, at the end of the pulse at the
                       earliest. No edge while none is.
Low level              The line high for 20 ns, then low again while an
                       enabled bit is set.
====================== ====================================================

On an edge-triggered input, a service routine that reads ``IRQ_STATUS``
and ends with one write that clears what it handled gets a new edge for
every enabled event that is still pending. A write of zero re-arms
without clearing a bit.

The host's input must resolve a high time of 20 ns to see the pulse. A
deglitch or noise filter longer than that swallows it, and so does a
sampled input that cannot place a sample inside it. The rise and fall
times of the board's line count against the 20 ns. An edge-triggered
host that misses the pulse sees no new edge, as on revision C.

3.3 Revision D
--------------

Revision D changes ``REVISION`` to 0x05 and adds one partition input. No
register offset changes, and the top's ports are those of revision C1.
The new port is listed in the following table.

===================== ===== ====== ======== ==========================================
Port                  Dir   Width  Edge     Function
===================== ===== ====== ======== ==========================================
``cfg_hold``          in    1      north    hold the north outputs at the idle word
===================== ===== ====== ======== ==========================================

The top drives ``cfg_hold`` of partition P high while P is neither the
current nor a requested port (specification, section 8.1). While the hold
lasts, the partition's ``lane_char`` reads zero and ``lane_valid`` and
``lane_mark`` read low, and its status outputs stay live. A port that
``PORT_SELECT`` names carries its characters again three core cycles
after the core-side copy of the register changes, and the selector reads
it two cycles after that. A switch therefore starts five core cycles
after the core-side copy changes, in addition to the crossing's delay.


4 Ordering Rules
================

Where two requests meet on one address or resource, the outcome is given
in the following table.

============================================== ===================================================
Case                                           Outcome
============================================== ===================================================
Configuration write while the core is in       The target NACKs its write address and stores
reset                                          nothing. The master must retry.
A write while a configuration transfer is      The transfer in flight completes, and the new word
in flight                                      is sent next. No write is lost.
Status read while a status event lands         The byte returns the value latched when its read
                                               began. The event is kept and seen on the next read.
``IRQ_STATUS`` write-one-to-clear in the       The event wins: the bit stays set. This holds
cycle an event lands                           for the block-error bits of revision C too.
Add or drop decision in the cycle of a port    A splice start takes no add or drop. The decision
switch                                         is kept and taken at the next block start.
Switch while a block is half sent              The old port's block is sent to its end with its
                                               own parity, then ``GAP`` characters until the new
                                               port's next ``SB_START``.
New port's ``SB_START`` while the old port's   It is not taken. The switch waits for the new
block is still being sent                      port's next ``SB_START``.
Switch away from a port that has stopped       The buffer underflows and restarts, the cut block
inside a block                                 is completed with filler and forced parity, and
                                               ``GAP`` characters follow until the new port's
                                               ``SB_START``. This holds whether the switch is
                                               asked before or after the buffer runs dry.
Switch to a port that sends nothing            The old port's block leaves whole, and ``GAP``
                                               follows until the new port's first ``SB_START``.
Two ``PORT_SELECT`` writes before the switch   The later value wins. A return to the current port
                                               before its block ends cancels the switch. Once the
                                               old port's block has ended, the switch goes to the
                                               port selected when its ``SB_START`` arrives.
Vendor write while SCDC traffic runs on the    The bus carries one transaction at a time. The
same channel                                   target answers only its own address and the snoop
                                               follows only 0xA8 and 0xA9, each judged at every
                                               START and repeated START.
Two lock changes in consecutive cycles         Both set the one sticky lock-change event, which
                                               raises ``IRQ_STATUS`` [0] once. ``LOCK_P`` shows
                                               the final levels.
Lock drop during deskew or while the port is   Deskew restarts, and the port's output stops until
selected                                       the window closes again. A block that was cut
                                               short is completed with filler and forced parity.
                                               While lane 0 carries a slipped stream, blocks of
                                               the other lanes may be altered, and each altered
                                               block leaves with forced parity.
============================================== ===================================================
