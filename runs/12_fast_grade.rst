.. ====================================================================
.. 12_fast_grade.rst  the 1.25 GHz grade laid out and signed off
.. ====================================================================

=============================
Run 12: The 1.25 GHz Grade
=============================

1 Change
========

The grade lays out the same RTL again with ``clk_core`` at 800 ps, as
``rxport_fast`` and ``rtmr_fast``, with revision B's 10 ps hold
uncertainty and 110 ps transition limit. Its flow scripts wrap the
base's and keep the base's floorplan. The outline, macro places, channels
and grid come from the same scripts, and every signal pin is moved onto
the place that the base's floorplan gave it (182 of 182 in the
partition, 110 of which the pin placer had put elsewhere). Synthesis
used the base's settings against the 800 ps constraints, and both
netlists met the synthesis estimate with 3 ps to spare. The north budget
keeps the base's share, 480 ps outside the partition and 320 ps inside.

2 Causes and Fixes
==================

The partition closed at the first attempt, at +37.8 ps in the flow and
+43.3 ps at sign-off, with 55 SLVT cells. Its worst path is a candidate's
syndrome into ``aligned_char``, as in the base, and its reset input
keeps 75.5 ps. Nothing was changed for it.

The top's global route first overflowed by 5 tracks on M2 under the
south-west corner of the second 64x64 register file (row 12a). Every
overflowing edge still had free tracks, so the grade's top keeps a
reserve of 15% on M2 in place of 25%.

Timed flat, the transmit outputs missed by 16.4 ps on 46 ends while the
top alone gave them +49.8 ps (row 12b):

::

   448.6 ^ u_tx_out.tx_data[12]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   534.3 v u_tx_out.tx_data[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   572.4 ^ tx_data[12] (out)
  1154.2 ^ u_rxport0/g_lane[2].u_align.g_candidate[0].u_candidate.syndromes[25]$_DFF_P_/CLK
     6.8 1134.0   clock reconvergence pessimism
   -16.4   slack (VIOLATED)

The budget counts from the register nearest the mean clock arrival, which
in the flat netlist sits in a partition behind two clock gates and
shares only the root with the output register (6.8 ps of pessimism given
back, against 44.6 ps at the top alone). The output stage was made
faster: the 72 output registers are SDFHx4 in SLVT, 40 ps faster from
clock to output, and the layout times ``tx_data`` against 75 ps more
output delay than sign-off does. The first try left the output
inverter and buffer to repair, which then took small RVT cells, and flat
setup came to -10.2 ps. With the margin, repair sizes the whole stage.
The faster registers then missed hold into the scan inputs that they
also drive, and hold repair would not pad them without slowing the port
path (hold at FF +5.7 ps against the 11 ps margin). Each such scan input
now sits behind a buffer of its own, and flat setup became +13.7 ps with
hold at FF +11.4 ps (row 12c).

The top's worst path was then a 64x64 read into the parity remainder
(+13.7 ps in the flow, +17.6 ps at sign-off). The register file hung at
the depth of the leaves and was clocked 59 ps after the capture register
(440.8 against 382.3 ps). Its writes kept 61 ps and the hold of its
inputs 99 ps. The register file's clock buffer now hangs one tree buffer
higher, halfway to that buffer. On lane 3 the net above was a clock
gate's output, and the weak gate then broke the 110 ps slew limit by
10 ps (``clkbuf_macro_62819/A`` at 120 ps), so a clock gate's output is
never taken. Hold repair at the top also pads only the ends under its
margin now. By default it had put three buffers on a north bus path
that kept 85 ps of hold at FF, and 1,050 in all. The top's hold buffers
fell to 238 and its sign-off setup rose to +37.1 ps (row 12d).

The worst path of each class before and after the last two changes is
listed in the following table (``scripts/path_classes.tcl``, flow
session at SS with the sign-off constraints, and ``check-own-fast``).

=========================== ========= ========= =======================================
Class                       12c (ps)  12d (ps)  Worst path at 12d
=========================== ========= ========= =======================================
partition, internal         +37.8     +37.8     syndrome to ``aligned_char``
partition, reset input      +75.5     +75.5     ``rst_core_n`` to its register
top, register file reads    +13.7     +34.5     64x64 read to the parity remainder
top, internal               +13.7     +27.4     parity remainder to parity remainder
top, from the partition     +20.2     +48.0     partition pin onwards
top, transmit outputs       +67.4     +69.1     ``tx_data`` register to its pin
flat, setup at SS           +13.7     +27.4     ``check-own-fast``
flat, hold at FF            +11.4     +9.0      ``check-own-fast``
=========================== ========= ========= =======================================

3 Whole Runs
============

A clean checkout of commit dd2b26a was built into an empty folder
(``make final-fast``, 3 min 17 s, the same DEF and GDS hashes as the
working build) and signed off with ``--record``, one level at a time
(39 minutes for both).

::

   SIGNOFF PASS rxport_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtmr_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

The main figures are listed in the following table.

============================== ================ ================
Figure                         rxport_fast      rtmr_fast
============================== ================ ================
Setup at SS, 800 ps            +43.3 ps         +37.1 ps
Hold at FF, 10 ps              +11.7 ps         +8.3 ps
Worst transition               102.0 ps         98.7 ps
Static IR drop                 0.74%            1.74%
Power                          42.1 mW          212.4 mW
Placed cells                   23,312           10,752
Mutants, all / control         29/30, 20/20     28/30, 19/20
Link rate, latency             48.0 Gbps, 15    48.0 Gbps, 15
Outline                        6,907 um2        35,669 um2
============================== ================ ================

The project's checks of the grade passed on the same layouts
(``make check-own-fast``), and each of its 13 bad inputs failed
(``check-own-fast-bad``). Flat setup is +27.4 ps and flat hold at FF
+9.0 ps with 10 ps uncertainty. Hold buffers take 1.86% and 1.20% of
cell area, and SLVT cells are 0.24% and 9.12% of cells. The summed drop
is 2.30% on VDD and 2.47% on VSS, with every partition copy drawing the
42.08 mW of its own run. The four-state reset check ran the RTL and the
routed netlists at 800 ps, and the crossing reset check placed 960
resets near a capture over all 16 relative phases. ``make handoff-fast``
built ``build/handoff/fast`` and ``check-handoff-sdc-fast`` timed its
12 resolved SDC files within 0.05 ps of the grade's constraints.

4 From the Release Check
========================

The committed excerpts now show the worst path of each timing report
over every path group (``scripts/report_excerpt.py``). A second make call
in one build folder now stops before building anything. Started during
a layout run, it ended with::

   Makefile:21: *** another make call (process 32701) is working in build; run this one when it has ended, or give it another BUILD.  Stop.

5 Not Done or Unchecked
=======================

- The top's hold at FF keeps only +8.3 ps at sign-off and flat hold +9.0
  ps, since hold repair there no longer pads ends above its 11 ps
  margin.
- The transmit outputs are closed flat by a layout margin on
  ``tx_data`` that was set from the gap measured on one layout (66 ps).
  The gap follows the register that the mean clock arrival picks in the
  partitions, and a later layout may need another margin.
- The hand-off folders of the grade were built from the working tree of
  commit bc2f3bb with these records uncommitted, so their manifests say
  the tree was not clean.
- The register files' leakage and timing come from their typical view
  at every corner.
