.. ====================================================================
.. 10_revision_b.rst  revision B hold and transition ECO
.. ====================================================================

==========================================
Run 10: Revision B Hold and Transition ECO
==========================================

1 Change
========

Revision B keeps the logic, the clock trees, the macros, the pins and the
power grid of revision A, and tightens two constraints: hold uncertainty
from 5 to 10 ps and the maximum transition from 160 to 110 ps on every
net, clock nets included. Both levels were changed by a scripted ECO on
the routed revision A layouts (``make final-rxport-b``,
``views-rxport-b`` and ``final-rtmr-b``), which the top runs on the
partition's revision B views and GDS. Each level may add at most 3% and
move at most 2% of its revision A placed cells.

============ ================== ============== ==============
Level        A placed cells     Added, at most Moved, at most
============ ================== ============== ==============
rxport       22,684             680            453
rtmr         10,804             324            216
============ ================== ============== ==============

Both revision A levels were first rebuilt from the committed files, and
their DEFs equalled those of run 08 byte for byte.

2 Causes
========

With the revision B constraints on the revision A layouts, the
partition had five nets over 110 ps (worst 119.7 ps), all of them sum
outputs of ``FAx1`` cells. The kit has one size of full adder, so only a
buffer can mend them. At the top the flow first counted only two nets
over 110 ps (110.6 and 110.0 ps). The scan enable is held by case
analysis in both modes, and under it the timer read 46 ps at the worst
enable pin, where sign-off had read 112.5 ps on revision A. With the case
analysis lifted, the flow read 117.4 ps there:

::

   g_lane[1].u_parity_regen.remainder[19]$_DFFE_PP_/SE  110.00  117.43   -7.43 (VIOLATED)

The ECO therefore judges and repairs slews with the case analysis on
``scan_en`` and ``scan_mode`` lifted, and frees the enable tree, which
the clock tree stage had marked don't-touch. No clock net came near the
limit (the worst clock pin read 60.6 ps in the flow), so no clock cell
needed an in-place resize.

At 10 ps of hold uncertainty 12 partition ends and 9 top ends fell under
the flow's 11 ps hold margin, the worst at 4.3 ps (partition) and 9.5 ps
(top) at FF. The first partition run repaired hold with the router's
default, which also pads ends that meet the margin narrowly, and put 334
buffers on about 330 ends. Restricted to the ends under the margin, the
same repair added 14.

3 ECO Round
===========

Each level's round reads the routed revision A database with its SS and
FF parasitics, and the revision B functional constraints. It removes the
fill, opens an incremental global route, buffers and sizes to 2% under
the transition limit, and repairs hold to the 11 ps margin with
``BUFx2`` alone. Every unchanged cell is locked while new and resized
cells are legalized, and fill is put back before the wires of the touched
nets are destroyed and routed again. The round stops before routing if
the added or moved cells, the hold-buffer area or the SLVT share exceed
their bounds, or if a clock cell was changed otherwise than by an
in-place resize. Its counts are listed in the following table.

==================== ============ ============
Figure               rxport       rtmr
==================== ============ ============
Slew buffers         11           2
Hold buffers         14           10
Cells added          25           12
Cells resized        0            3
Cells moved          0            0
Nets rerouted        50           29
Router violations    0            0
==================== ============ ============

Sign-off's frozen check found the same counts (cells_added 25 and 12,
cells_moved 0), rerouted nets 50 and 28 (the round rerouted 29 at the
top), and no change of logic, pins, pin
order, outline, clock tree or placement. The three resized cells at the
top are two repair buffers and an inverter on the scan enable's slow
nets, each in place. Fill goes back before routing, as in the route
stage of revision A, so that the router sees its first-metal shapes. The project's own
comparison of the grid's special wires and the macro and partition
places (``make check-frozen-b``) passed at both levels, and it failed on
a partition layout with one M5 strap moved and on a top layout with one
partition moved (``make check-frozen-b-bad``).

4 Figures
=========

The figures of both revisions are given in the following tables. Slacks
are in ps, at SS for setup and at FF for hold. A's sign-off is with A's
constraints, and the other columns are with B's. Slews are the worst pin
at SS.

**rxport**

========================= ============ ============ ============ ============
Figure                    A sign-off   A, B flow    B flow       B sign-off
========================= ============ ============ ============ ============
Setup, func               +84.0        +79.9        +79.9        +84.0
Setup, shift              +7763.9      +7726.7      +7726.6      +7763.9
Hold, func                +10.0        +4.3         +11.2        +10.0
Hold, shift               +10.0        +4.3         +11.2        +10.0
Worst slew                118.4        119.7        107.4        106.0
Pins over 110 ps          n/a          14           0            0
Hold-buffer area          2.09%        2.09%        2.12%        n/a
SLVT cells                0            0            0            n/a
========================= ============ ============ ============ ============

**rtmr**

========================= ============ ============ ============ ============
Figure                    A sign-off   A, B flow    B flow       B sign-off
========================= ============ ============ ============ ============
Setup, func               +72.9        +67.7        +67.7        +72.9
Setup, shift              +222.6       +213.1       +213.0       +222.5
Hold, func                +13.2        +9.5         +11.2        +10.0
Hold, shift               +13.2        +9.5         +11.2        +10.0
Worst slew                112.5        117.4        107.2        104.3
Pins over 110 ps          n/a          15           0            0
Hold-buffer area          5.61%        5.61%        5.65%        n/a
SLVT cells                0            0            0            n/a
========================= ============ ============ ============ ============

The hold buffers of both revisions (instances named ``hold*``) are
counted against the standard-cell area without fill and taps.

5 Sign-off
==========

Before the whole runs, each level was checked with ``--only
frozen,slack,electrical,clocks,sdc,constrained,placement,routing`` at
``-j 4``, and every group passed. The partition's first such run failed
frozen on its own configuration, since fill is not counted and an
exception for it matched nothing:

::

   fail listed: 1 frozen.except names that match no change: FILLER_*

The exception was taken out. The ECO was run twice more after changes to
its script that did not touch the repair, and both levels gave the same
DEFs and Liberty views.

Both revision B configurations were then run whole after revision A, in
the same ``make signoff`` from a clean checkout of commit 0fd723e with
``--record``. The ECO's DEFs were those of the flow runs above. Both
passed, and the frozen check and the goals on its figures passed with
them.

::

   16:23:42 SIGNOFF PASS rxport_b: 30 passed; not applicable: antenna, rebuilt, levels, record
   16:44:29 SIGNOFF PASS rtmr_b: 31 passed; not applicable: antenna, rebuilt, record
   16:45:40 0 of 5 own checks of revision B failed
   16:45:46 PASS check-frozen-b

The whole runs' figures of both revisions are listed in the following
table. Transitions are the worst pin at SS.

============================ ============= ============= ============= =============
Figure                       rxport        rxport_b      rtmr          rtmr_b
============================ ============= ============= ============= =============
Setup slack, SS              +84.0 ps      +84.0 ps      +72.9 ps      +72.9 ps
Hold slack, FF               +10.0 ps      +10.0 ps      +13.2 ps      +10.0 ps
Hold uncertainty             5 ps          10 ps         5 ps          10 ps
Worst transition             118.4 ps      106.0 ps      112.5 ps      104.3 ps
Transition limit             160 ps        110 ps        160 ps        110 ps
Placed cells                 22,684        22,709        10,804        10,816
Cells added / moved          (start)       25 / 0        (start)       12 / 0
IR drop, VSS                 0.67%         0.67%         1.55%         1.55%
Power                        37.9 mW       37.9 mW       191.1 mW      191.1 mW
Mutants, all / control       29/30, 20/20  29/30, 20/20  28/30, 19/20  28/30, 19/20
============================ ============= ============= ============= =============

The project's checks on revision B gave flat setup +0.8 ps at SS and
flat hold +29.0 ps at SS and +11.2 ps at FF with 10 ps of hold
uncertainty, hold buffers at 2.12% and 5.65% of the cell area, no SLVT
cell, and a summed drop of 2.08% (VDD) and 2.21% (VSS) with every
partition copy drawing its own run's 37.9 mW. The scan chains of both
B netlists shifted, and the four-state run showed no unknown control
output after reset. The grid's shapes and the macro and partition places
of B equal A's.

Flat setup fell from +7.9 ps in revision A to +0.8 ps on the ``tx_data``
outputs. The output budget counts from the register nearest the mean
clock arrival, which in the flat netlist lies inside a partition. In
revision B that register is one behind two clock gates in ``u_rxport3``,
whose early arrival is 7.2 ps sooner than the one of revision A in
``u_rxport0``, and the required time falls by as much. The launch path is
unchanged to 0.1 ps. The top's own runs give these outputs +96 ps.


6 Open Items
============

The hand-off folders of both revisions were built with ``make handoff``,
and the resolved constraints of every mode and corner timed alone in the
open timer within 0.05 ps of the originals (``make check-handoff-sdc
check-handoff-sdc-b``).

The revision B count on revision A (``make eco-readiness``) reads slews
under the case analysis and so missed the top's scan enable nets. It
gave two nets over 110 ps where three were. The ECO does not rely on it.

Hold at FF stands at +10.0 ps in both B runs, 1.2 ps under the flow's
own reading of +11.2 ps, so the ECO's 11 ps margin left nothing beyond
the 10 ps uncertainty at sign-off. Flat timing reads +11.2 ps at FF.
