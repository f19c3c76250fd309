.. ====================================================================
.. integration.rst  notes for chip integration
.. ====================================================================

==================================
Mollymawk-RTMR Integration Notes
==================================

1 Block
=======

The block is delivered as the top ``rtmr`` with four placed copies of the
hardened partition ``rxport`` inside it. Chip integration sees one
rectangular block with the ports of the Mollymawk-RTMR Interface, section 1.
The partitions sit along the south edge, each above its receive PHY, and
the transmit PHY sits at the centre of the north edge.

2 Clocks
========

``clk_core`` enters at the centre of the north edge and ``clk_hk`` at the
west edge. The two clocks are asynchronous, and every crossing inside the
block is synchronized.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The PHYs must therefore be clocked with the block's
mean insertion delay added to their own clock, so that the receive and
transmit budgets of the following table hold at the pins.

============== ========================= ===============================
Ports          Delay outside the block   Time left inside the block
============== ========================= ===============================
``rxP_data``,  400 ps input delay        488.8 ps from the pin
``rxP_valid``
``rxP_locked`` 400 ps output delay       488.8 ps to the pin
``tx_data``    578 ps output delay       310.8 ps to the pin
``tx_ready``   578 ps input delay        310.8 ps from the pin
``ddc_``,      5 ns                      5 ns
``ctl_``
============== ========================= ===============================

The insertion delay that the PHYs must match is measured on the routed
top and given in the run record of that run.

3 Resets and Straps
===================

``rst_core_n`` and ``rst_hk_n`` may be asserted at any time and in any
order. Each is released inside the block through its own synchronizer.
The straps ``ctl_strap_addr`` and ``ctl_strap_port`` must be stable while
``rst_hk_n`` is low and must not change while the block runs.

4 Test
======

``scan_mode`` must be tied low in the application. In scan shift both
clocks run at 100 MHz, ``scan_mode`` and ``scan_en`` are high, and the 20
chains are reached through ``scan_in`` and ``scan_out``. Chains 0 to 15 have
their pins on the south edge under the partitions, and chains 16 to 19 on
the west edge. Every chain inverts its data at each scan flop, because the
ASAP7 scan flop has only an inverted output.

5 Power
=======

The grid carries VDD and VSS and ends in an M8 and M9 mesh at the top. The
block is fed at an assumed flip-chip bump array. The static IR drop limit
of 3% is shared as 1% within the partitions and 2% within the top, since
the drops add. The SRAMs are taken as 1.5 mW for each 32x46 and 2.5 mW for
each 64x64.
