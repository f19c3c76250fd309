.. ====================================================================
.. 06_whole_signoff.rst  sign-off of both routed levels
.. ====================================================================

=====================================
Run 06: Sign-off of Both Levels
=====================================

1 Runs
======

The routed layouts of run 05c (commit of the partition's grid fix, with
``ALIGN_CANDIDATES`` = 16) were signed off with the installed command. The
partition had a whole run (``signoff run signoff/rxport.toml --record``).
The top had a run of every check but mutants and levels, recorded into
``runs/signoff.csv``, because its mutants had just been judged in a run of
their own (``--only mutants``, 25 of 30 and 13 of 20 caught) and its
levels check waits on the partition's whole run.

2 Results
=========

The verdicts of each check group are listed below.

============================ ==================== ====================
Check                        rxport               rtmr
============================ ==================== ====================
lock, design, bench          pass                 pass
coverage                     100% / 100%          99.3% / 98.6%
mutants                      27 of 30, 17 of 20   25 of 30, 13 of 20
gatesim                      fail (bench fault)   fail (bench fault)
equiv, rtl, structure        pass                 pass
crossings                    pass                 pass
timing (all groups)          pass                 pass
layout (all groups)          pass                 pass
drc, lvs                     pass                 pass
goals                        n/a                  link 48.0 Gbps
record                       fail (pending row)   fail (pending row)
levels                       n/a                  not run
============================ ==================== ====================

The main figures are listed in the following table.

============================ ==================== ====================
Figure                       rxport               rtmr
============================ ==================== ====================
Setup slack (SS)             +84.0 ps             +51.3 ps
Hold slack (FF)              +10.0 ps             +14.2 ps
Hold slack (SS)              +30.9 ps             +39.0 ps
Clock latency, skew (SS)     315 ps, 17.5 ps      417 ps, 21.6 ps
Port skew                    11.0 ps              10.5 ps
Clock-pin slew (TT)          39.3 ps              36.1 ps
Static drop VDD / VSS        0.61 / 0.67%         1.23 / 1.17%
Power (workload)             37.9 mW              39.3 mW own
Placed cells                 22,684               10,292
Router violations, DRC       0, 0                 0, 0
============================ ==================== ====================

3 Failures
==========

Gate-level simulation failed every run at both levels with lines such as

::

   MISMATCH port 3 lane 2 (offset 16, group 1) locks after only 0 words

A netlist starts from random state, so ``rx_locked`` can read high in the
first cycle, before reset has acted. The testbench's lock-time monitor
took that as a lock. The monitor now judges a lock only after the first
reset has acted, and the gate-level check was run again on its own
(``--only gatesim``): both levels then passed all 24 items.

The record check failed at both levels only because the pending list
still held its row when the run started. The recorded figures are now in
``runs/signoff.csv`` and the rows are gone.

4 Not Run
=========

No whole run has yet passed at either level, so neither level is signed
off. The top's levels check needs a passing whole run of the partition.
Flat timing and the other project checks ran on the same layouts (see the
README).
