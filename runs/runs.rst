.. ====================================================================
.. runs.rst  table of the runs
.. ====================================================================

=====================
Mollymawk-RTMR Runs
=====================

1 Table
=======

Every run that reached a stage is listed below. Slack is at SS for setup
and at FF for hold (hold at placement is with ideal clocks). Overflow is
global-route overflow, and DRC counts the router's violations and the
sign-off deck's markers beyond those of stock blocks. Area is standard-cell
area without fill and taps. A record of each run that decided something
is kept beside this table.

====== ======= ================ ========= ========= ======== ========= ====== ============ ========
Run    Level   Stage reached    WNS (ps)  TNS (ps)  Hold     Overflow  DRC    Area (um2)   Record
====== ======= ================ ========= ========= ======== ========= ====== ============ ========
01     rxport  synthesis, N=18  +5 est.   0         n/a      n/a       n/a    3,321        01
01     rxport  synthesis, N=16  +7 est.   0         n/a      n/a       n/a    3,227        01
01     rtmr    synthesis        +1 est.   0         n/a      n/a       n/a    2,083        01
02     rxport  placement, N=18  +18.1     0         +11.0    0         n/a    3,517        02
02     rtmr    placement        -10.1     -42.8     +11.8    n/a       n/a    1,445        02
02b    rxport  placement, N=18  +60.3     0         +17.9    0         n/a    3,517        02
02b    rtmr    placement        +10.4     0         +50.3    n/a       n/a    1,445        02
05a    rxport  GDS, N=18        +75.2     0         +11.1    0         0      3,548        05
05a    rtmr    GDS              +64.4     0         +13.4    0         0      1,506        05
05b    rxport  GDS, N=16        +86.9     0         +10.9    0         0      3,427        05
05b    rtmr    GDS              +28.3     0         +15.2    0         0      1,489        05
05c    rxport  GDS, grid fix    +79.9     0         +9.3     0         0      3,427        05
05c    rtmr    GDS              +46.0     0         +14.3    0         0      1,488        05
06     rxport  sign-off         +84.0     0         +10.0    0         0      3,427        06
06     rtmr    sign-off         +51.3     0         +14.2    0         0      1,488        06
07     rxport  sign-off, PASS   +84.0     0         +10.0    0         0      3,427        07
07     rtmr    sign-off, PASS   +51.3     0         +14.2    0         0      1,488        07
08     rxport  sign-off, PASS   +84.0     0         +10.0    0         0      3,427        08
08     rtmr    placement        -13.1     n/a       +51.9    1         n/a    n/a          08
08     rtmr    sign-off, PASS   +72.9     0         +13.2    0         0      1,538        08
09     rxport  sign-off, PASS   +84.0     0         +10.0    0         0      3,427        09
09     rtmr    sign-off, PASS   +72.9     0         +13.2    0         0      1,538        09
10     rxport  B ECO, PASS      +84.0     0         +10.0    0         0      3,429        10
10     rtmr    B ECO, PASS      +72.9     0         +10.0    0         0      1,538        10
11     rxport  release, PASS    +84.0     0         +10.0    0         0      3,427        11
11     rtmr    release, PASS    +72.9     0         +13.2    0         0      1,538        11
11     rxport  B release, PASS  +84.0     0         +10.0    0         0      3,429        11
11     rtmr    B release, PASS  +72.9     0         +10.0    0         0      1,538        11
12a    rxport  800 ps, GDS      +37.8     0         +11.6    0         0      3,481        12
12a    rtmr    800 ps, route    +25.6 c   0         +10.6    5         n/a    1,554        12
12b    rtmr    800 ps, GDS      +36.6     0         +11.5    0         0      1,611        12
12c    rtmr    800 ps, GDS      +1.0 m    0         +11.4    0         0      1,622        12
12d    rtmr    800 ps, GDS      +0.2 m    0         +9.0     0         0      1,550        12
12     rxport  800 ps, PASS     +43.3     0         +11.7    0         0      3,481        12
12     rtmr    800 ps, PASS     +37.1     0         +8.3     0         0      1,550        12
13     rxport  release, PASS    +84.0     0         +10.0    0         0      3,427        13
13     rtmr    release, PASS    +72.9     0         +13.2    0         0      1,538        13
13     rxport  B release, PASS  +84.0     0         +10.0    0         0      3,429        13
13     rtmr    B release, PASS  +72.9     0         +10.0    0         0      1,538        13
13     rxport  800 ps release   +43.3     0         +11.7    0         0      3,481        13
13     rtmr    800 ps release   +37.1     0         +8.3     0         0      1,550        13
14a    rtmr    C ECO, GDS       +67.6     0         +11.0    0         0      1,568        14
14b    rtmr    C ECO, GDS       +67.6     0         +10.5    0         0      1,589        14
14     rxport  C, PASS          +83.9     0         +10.0    0         0      3,459        14
14     rtmr    C, PASS          +72.8     0         +9.4     0         0      1,589        14
15     rxport  release, PASS    +84.0     0         +10.0    0         0      3,427        15
15     rtmr    release, PASS    +72.9     0         +13.2    0         0      1,538        15
15     rxport  B release, PASS  +84.0     0         +10.0    0         0      3,429        15
15     rtmr    B release, PASS  +72.9     0         +10.0    0         0      1,538        15
15     rxport  800 ps release   +43.3     0         +11.7    0         0      3,481        15
15     rtmr    800 ps release   +37.1     0         +8.3     0         0      1,550        15
15     rxport  C release, PASS  +83.9     0         +10.0    0         0      3,459        15
15     rtmr    C release, PASS  +72.8     0         +9.4     0         0      1,589        15
16     rtmr    C1, PASS         +72.8     0         +9.4     0         0      1,589        16
17     rxport  release, PASS    +84.0     0         +10.0    0         0      3,427        17
17     rtmr    release, PASS    +72.9     0         +13.2    0         0      1,538        17
17     rxport  B release, PASS  +84.0     0         +10.0    0         0      3,429        17
17     rtmr    B release, PASS  +72.9     0         +10.0    0         0      1,538        17
17     rxport  800 ps release   +43.3     0         +11.7    0         0      3,481        17
17     rtmr    800 ps release   +37.1     0         +8.3     0         0      1,550        17
17     rxport  C release, PASS  +83.9     0         +10.0    0         0      3,459        17
17     rtmr    C release, PASS  +72.8     0         +9.4     0         0      1,589        17
17     rtmr    C1 release, PASS +72.8     0         +9.4     0         0      1,589        17
18a    rxport  D, GDS           +73.9     0         +10.6    0         0      3,517        18
18b    rxport  D, GDS           +77.5     0         +11.8    0         0      3,496        18
18a    rtmr    D, route         n/a       n/a       n/a      1         n/a    1,614        18
18b    rtmr    D, GDS           +45.1     0         +11.1    0         0      1,690        18
18c    rtmr    D, route         n/a       n/a       n/a      1         n/a    n/a          18
18     rxport  D, PASS          +87.6     0         +11.2    0         0      3,496        18
18     rtmr    D, PASS          +59.0     0         +10.4    0         0      1,697        18
19     rxport  release, PASS    +84.0     0         +10.0    0         0      3,427        19
19     rtmr    release, PASS    +72.9     0         +13.2    0         0      1,538        19
19     rxport  B release, PASS  +84.0     0         +10.0    0         0      3,429        19
19     rtmr    B release, PASS  +72.9     0         +10.0    0         0      1,538        19
19     rxport  800 ps release   +43.3     0         +11.7    0         0      3,481        19
19     rtmr    800 ps release   +37.1     0         +8.3     0         0      1,550        19
19     rxport  C release, PASS  +83.9     0         +10.0    0         0      3,459        19
19     rtmr    C release, PASS  +72.8     0         +9.4     0         0      1,589        19
19     rtmr    C1 release, PASS +72.8     0         +9.4     0         0      1,589        19
19     rxport  D release, PASS  +87.6     0         +11.2    0         0      3,496        19
19     rtmr    D release, PASS  +59.0     0         +10.4    0         0      1,697        19
20     rxport  D rules, PASS    +89.2     0         +11.1    0         0      3,517        20
20     rtmr    D rules, PASS    +36.0     0         +11.6    0         0      1,724        20
21     rxport  D power, PASS    +89.2     0         +11.1    0         0      3,517        21
21     rtmr    D power, PASS    +36.0     0         +11.6    0         0      1,724        21
22     rxport  D drops, PASS    +113.0    0         +9.8     0         0      3,575        22
22     rtmr    D drops, PASS    +41.2     0         +10.3    0         0      1,708        22
23a    rxport  D step, sign-off +98.0     0         +10.1    0         0      3,620        23
23     rxport  D step, PASS     +85.5     0         +11.9    0         0      3,615        23
23     rtmr    D step, PASS     +33.7     0         +11.2    0         0      1,720        23
====== ======= ================ ========= ========= ======== ========= ====== ============ ========

Runs 05a uses sign-off's figures, and runs 05b and 05c the flow's own
report with extracted parasitics. Runs 06 and 07 are sign-off's reading
of the layouts of run 05c, run 07 with the testbench of commit 64b005f.
Run 08 signs off the partition's rebuilt layout (the same DEF as run 05c)
and the top's new layout of commit 52b26e0, first with the testbench of
commit c4345dd and again with that of commit 6ef5d8b. Its placement row is the top of commit 3dee471, whose global
route overflowed one gcell edge by one track.

Runs 09 and 10 are the whole runs of a clean checkout of commit 0fd723e,
revision A with the frozen outline, the testbench of run 09 and the
outline goal (09), and revision B, the ECO on those layouts, with 10 ps
of hold uncertainty (10). Run 11 is the
release 1.0 run of both revisions from a clean checkout of commit
f1897c3, with sign-off's release bars.

Run 12 lays out the 1.25 GHz grade (``rxport_fast``, ``rtmr_fast``) at
800 ps. Rows 12a to 12d are the flow's own report with extracted
parasitics (row 12a of the top after the clock tree, c, since global
routing overflowed), and an m marks the top's slack against the
layout's 75 ps margin on ``tx_data``. The rows marked PASS are the whole runs of a clean
checkout of commit dd2b26a. Run 13 is the release 1.1 run of
both revisions and the grade from a clean checkout of commit 6d653df,
with sign-off's release bars on all six configurations.

Run 14 is revision C, the ECO on revision B's layouts. Row 14a is the
first routed top, whose patch nets read up to 124 ps of slew, and row
14b the top as released, both from the flow's own report with extracted
parasitics. The rows marked PASS are the recorded whole runs.

Run 15 is the release 1.2 run of the three revisions and the grade from
a clean checkout of commit 8a924ca, with sign-off's release bars on all
eight configurations.

Run 16 is revision C1, the metal-only stepping of C's top. Its row is
the recorded whole run of ``rtmr_c1`` over ``rxport_c``.

Run 17 is the release 1.3 run of the three revisions, the grade and
C1 from a clean checkout of commit 506cb3a, with sign-off's release bars
on all nine configurations.

Run 18 is revision D, laid out afresh from D's RTL at both levels. Rows
18a to 18c are the flow's own report with extracted parasitics, or the
stage at which the flow stopped. Row 18a of the partition is the first
layout, whose register files were clocked from ungated leaves, and 18b
the layout that was signed off. Rows 18a and 18c of the top stopped at
global routing on a one-track overflow on M2 (the area of 18a is at
placement), and row 18b is a top whose scan enable then read 133 ps at
sign-off. The rows marked PASS are the recorded whole runs.

Run 19 is the release 1.4 run of the four revisions, the grade and C1
from a clean checkout of commit 97f6a08, with sign-off's release bars on
all eleven configurations.

Run 20 is revision D with the block rules of the specification's
sections 3 and 4, laid out again from its mended RTL. The rows marked
PASS are its recorded whole runs.

Run 21 is the recorded sign-off of run 20's layouts with a workload that
keeps the core clock running through its closing register read, so that
D's power is measured again, and the whole mutant runs of D's mended
patch with the new testbench cases that they led to.

Run 22 is revision D laid out again after three more faults of its RTL
were mended: a drop that took a data character from lanes standing apart
from lane 0, a drop at a start that waited for an added gap, and a mark
after a core reset held in three-lane mode. The rows marked PASS are its
recorded whole runs.

Run 23 is revision D laid out again after the deskew was mended to bring
lanes that a loss on one input lane had put out of step back into step.
Row 23a is the first layout of the partition, read by sign-off without
the function checks, whose scan enable pins failed the transition limit.
The rows marked PASS are its recorded whole runs.
