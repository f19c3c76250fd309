.. ====================================================================
.. 04_reset_crossing.rst  reset bypass seen by the crossings check
.. ====================================================================

============================================
Run 04: Reset Bypass and the Crossings Check
============================================

1 Failure
=========

The whole sign-off of the top failed the crossings check on its reset item.

::

   reset/rst_core_n  rst_core_n reaches g_lane[0].u_ltp_gen.u_clock_gate.u_icg.ENA,
                     which is no flip-flop ... and 890 more

2 Diagnosis
===========

Synthesis folded the scan-mode bypass of the reset synchronizer
(``scan_mode ? rst_in_n : stage2``) into one OA222 gate in consensus form,
with ``stage2`` on two pins. With ``scan_mode`` at 0 the gate's output
does not depend on the raw reset, but the reset pin remains in the gate's
function by absorption, so a structural trace cannot block it.

3 Fix
=====

The bypass is now an explicit AO22 and inverter from the kit inside the
synchronizer wrapper. With ``scan_mode`` at 0 the AND term with the raw
reset is constant. On the synthesized top the crossings check then passed
all 10 items, and the design and testbench checks still passed.
