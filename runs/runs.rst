.. ----------------------------------------------------------------------------
.. runs.rst    Table of the layout runs
.. ----------------------------------------------------------------------------

==============
Layout runs
==============

Every run below is of the full-size block at ``LANES`` = 2, timed at SS
(0.63 V, 100 C) for setup and FF for hold, with 5 % derate and the
specification's uncertainty. Slack is in ps and TNS in ns. The hold column
gives the worst hold slack of both modes once the shift-mode repair exists
(run 7 on). Areas are in um2, standard cells apart from the ten macros,
which take 8,730 um2 in every run of the grades and 14,348 um2 in the wide
derivative's. Placed cells count every standard cell of
the layout except taps and fillers, so repair, clock tree and hold cells are
in and the macros are not. The record column names the file in this folder that explains the run.

====  =======  ==================  =======  =======  ======  ========  =====  ==========  ========  ======  ======  =======================
Run   Commit   Stage reached       WNS      TNS      Hold    Overflow  DRC    Std cells   Macros    Placed  Hold    Record
                                                                              (um2)       (um2)     cells   cells
====  =======  ==================  =======  =======  ======  ========  =====  ==========  ========  ======  ======  =======================
1     6c95481  detailed placement  -109.4   -10.6    n/r     n/r       n/r    10,249      8,730     n/r     n/r     first placement
2     4f9a05b  detailed placement  -141.8   -20.4    n/r     n/r       n/r    10,924      8,730     n/r     n/r     first placement
3     801f88b  detailed placement  -80.3    -2.5     n/r     n/r       n/r    n/r         8,730     n/r     n/r     first placement
4     261a663  detailed placement  +16.6    0.0      n/r     n/r       n/r    11,628      8,730     n/r     n/r     routing
5     261a663  detailed placement  -39.8    -0.1     n/r     n/r       n/r    11,589      8,730     n/r     n/r     routing
6     261a663  detailed routing    +13.7    0.0      -208.5  0         0      12,770      8,730     n/r     n/r     routing
7     fd3433e  final views         +15.3    0.0      +7.7    0         0      12,770      8,730     n/r     n/r     routing
8     c2dd7ae  sign-off            +17.5    0.0      +8.6    0         0      n/r         8,730     n/r     n/r     signoff
9     1384511  final views         +13.2    0.0      +6.5    0         0      12,803      8,730     80,840  8,001   views, half-load power
10    ae39c21  final views         +11.8    0.0      +1.5    0         0      12,809      8,730     80,203  7,363   half-load power
11    1384511  final views         +12.1    0.0      -1.4    0         0      12,593      8,730     79,542  6,660   hold and clock tree
12    51e02b2  final views         +9.4     0.0      -0.1    0         0      12,489      8,730     78,542  5,818   hold and clock tree
13    51e02b2  final views         -6.1     -0.0     +9.1    0         0      12,548      8,730     n/r     6,834   hold and clock tree
14    51e02b2  final views         -60.5    -0.9     +9.0    0         0      12,682      8,730     81,101  8,219   hold and clock tree
15    07206a7  hold ECO            +9.4     0.0      +3.9    0         0      12,489      8,730     78,543  5,819   hold and clock tree
16    ab0b745  sign-off            +11.5    0.0      +8.5    0         0      12,504      8,730     78,691  5,739   hold and clock tree, signoff
17    99277ca  sign-off, release   +11.5    0.0      +8.5    0         0      12,504      8,730     78,691  5,739   signoff
18    6d1e663  final views         +8.6     0.0      +7.4    0         0      12,500      8,730     78,676  5,847   release 1.1 power
19    6d1e663  final views         +20.5    0.0      +7.4    0         0      12,489      8,730     78,687  5,863   release 1.1 power
20    6d1e663  final views         +20.5    0.0      +10.0   0         0      12,489      8,730     78,699  5,875   release 1.1 power
21    9b63b71  sign-off            +20.1    0.0      +9.5    0         0      12,489      8,730     78,699  5,875   release 1.1 power, signoff
22    b117d2a  sign-off, release   +20.1    0.0      +9.5    0         0      12,489      8,730     78,699  5,875   signoff
23    8ce1f97  final views         n/r      n/r      n/r     0         0      12,687      8,730     80,130  5,933   spares
24    d249274  final views         +25.0    0.0      +7.4    0         0      12,610      8,730     79,853  6,016   spares
25    b3f131e  sign-off            +22.4    0.0      +8.8    0         0      12,393      8,730     78,651  5,038   metal eco
26    a71662b  ECO, sign-off       +2.0     0.0      +8.8    0         0      12,393      8,730     78,651  5,038   metal eco
27    a71662b  ECO, sign-off       +2.0     0.0      +8.8    0         0      12,393      8,730     78,651  5,038   metal eco, signoff
28    b33947b  ECO, sign-off       +2.0     0.0      +8.8    0         0      12,393      8,730     78,651  5,038   metal eco, signoff
29    52d775d  final views         +6.8     0.0      +10.1   0         0      12,552      8,730     80,317  6,411   speed grade
30    37b2015  final views         +9.0     0.0      +10.1   0         0      n/r         8,730     n/r     n/r     speed grade
31    37b2015  final views         +17.0    0.0      +10.2   0         0      n/r         8,730     n/r     n/r     speed grade
32    37b2015  final views         +24.6    0.0      +10.0   0         0      n/r         8,730     n/r     n/r     speed grade
33    37b2015  final views         +0.8     0.0      +10.0   0         0      n/r         8,730     n/r     n/r     speed grade
34    37b2015  final views         +1.5     0.0      +10.0   0         0      n/r         8,730     n/r     n/r     speed grade
35    a7169ff  final views         +2.5     0.0      +10.0   0         0      12,511      8,730     79,963  6,562   speed grade
36    60b8adf  final views         +14.1    0.0      +10.0   0         0      n/r         8,730     n/r     n/r     speed grade
37    60b8adf  final views         +18.8    0.0      +10.0   0         0      n/r         8,730     n/r     n/r     speed grade
38    534be8f  sign-off, release   +5.3     0.0      +8.3    0         0      12,511      8,730     79,963  6,562   speed grade
39    534be8f  ECO, sign-off       +2.0     0.0      +8.8    0         0      12,393      8,730     78,651  5,045   speed grade
40    8d74b5d  final views         +21.3    0.0      +10.0   3         0      12,386      8,730     78,892  5,884   compact
41    1ec1fa5  final views         +17.0    0.0      +10.0   5         0      12,452      8,730     79,754  6,986   compact
42    0b19155  final views         +19.1    0.0      +10.0   1         0      12,299      8,730     77,305  4,125   compact
43    6a996fd  sign-off            +26.5    0.0      +8.9    1         0      12,299      8,730     77,305  4,125   compact
44    d1f9960  final views         +14.7    0.0      +10.4   6         0      12,282      8,730     76,734  3,682   compact
45    d1f9960  final views         +15.1    0.0      +10.8   8         0      12,282      8,730     76,730  3,691   compact
46    d1f9960  final views         +15.2    0.0      +10.1   7         0      12,299      8,730     77,538  4,404   compact
47    d1f9960  final views         +15.7    0.0      +10.5   8         0      12,282      8,730     76,732  3,695   compact
48    d1f9960  final views         +15.2    0.0      +10.0   7         0      12,299      8,730     77,540  4,408   compact
49    d1f9960  final views         +16.0    0.0      +10.0   10        0      12,310      8,730     77,669  4,353   compact
50    d1f9960  final views         +16.4    0.0      +10.0   2         0      12,283      8,730     77,639  4,449   compact
51    d1f9960  final views         +16.4    0.0      +10.0   2         0      12,283      8,730     77,639  4,449   compact
52    d1f9960  final views         +11.1    0.0      +10.0   2         0      12,283      8,730     77,639  4,449   compact
53    6a84b0d  final views         +11.1    0.0      +10.0   2         0      12,283      8,730     77,639  4,449   compact
54    e820110  sign-off, release   +13.8    0.0      +7.4    2         0      12,283      8,730     77,639  4,449   compact
55    9bbe481  final views         -25.9    -1.4     +10.0   n/r       0      n/r         14,348    n/r     n/r     wide
56    9bbe481  final views         +11.1    0.0      +10.0   2         0      12,984      14,348    82,334  5,376   wide
57    9bbe481  hold ECO            +11.8    0.0      n/r     32        0      13,040      14,348    82,069  5,074   wide
58    ad6275d  final views         +11.6    0.0      +9.9    3         0      13,003      14,348    82,420  5,537   wide
59    51ace09  final views         +11.4    0.0      +10.0   1         0      12,965      14,348    81,906  5,016   wide
60    b4b8939  final views         +11.4    0.0      +10.0   8         0      12,965      14,348    81,898  4,998   wide
61    a13019d  sign-off, release   +10.2    0.0      +8.7    8         0      12,965      14,348    81,898  4,998   wide
62    a166d49  final views         +11.1    0.0      +10.1   5         0      12,507      8,730     77,814  3,780   release 1.6
63    a166d49  final views         +11.2    0.0      +10.1   3         0      12,770      8,730     78,678  3,924   release 1.6
64    a166d49  void                n/r      n/r      n/r     n/r       n/r    n/r         8,730     n/r     n/r     release 1.6
65    a166d49  final views         +11.2    0.0      +10.1   3         0      12,770      8,730     78,678  3,924   release 1.6
66    a166d49  final views         +0.5     0.0      +8.0    9         0      12,733      8,730     78,328  3,711   release 1.6
67    a166d49  final views         +15.9    0.0      +10.0   5         0      12,507      8,730     77,813  3,779   release 1.6
68    a166d49  final views         +16.2    0.0      +10.1   4         0      12,498      8,730     78,097  3,890   release 1.6
69    a166d49  final views         +7.9     0.0      +10.0   9         0      12,654      8,730     78,054  3,511   release 1.6
70    c052ad3  final views         +17.2    0.0      +8.1    3         0      12,508      8,730     77,970  3,828   release 1.6
71    6ed8297  final views         +16.1    0.0      +8.3    3         0      12,486      8,730     77,719  3,661   release 1.6
72    c052ad3  threshold recovery  n/r      n/r      n/r     3         0      n/r         8,730     n/r     n/r     release 1.6
73    2a13a58  sign-off            +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.6
74    50b0ed2  sign-off, release   +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.6
75    6715be1  final views         +3.4     0.0      -23.9   4         0      12,466      8,730     77,216  3,143   release 1.7
76    6715be1  final views         +16.1    0.0      +8.0    12        0      12,495      8,730     76,953  2,879   release 1.7
77    317c9be  final views         +5.4     0.0      +8.0    7         0      12,484      8,730     77,110  3,134   release 1.7
78    317c9be  final views         +16.1    0.0      +8.0    10        0      12,525      8,730     77,353  3,091   release 1.7
79    f8290c6  final views         +16.0    0.0      +8.1    11        0      12,541      8,730     77,600  3,505   release 1.7
80    f8290c6  final views         +15.1    0.0      +8.1    11        0      12,542      8,730     77,527  3,585   release 1.7
81    f8290c6  final views         -5.9     -0.1     +8.2    7         0      12,513      8,730     77,611  3,476   release 1.7
82    356f087  final views         +16.0    0.0      +8.1    11        0      12,541      8,730     77,600  3,505   release 1.7
83    4577f74  sign-off            +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.7
84    f14199a  sign-off            +13.9    0.0      +8.7    n/r       0      12,965      14,348    81,899  4,167   release 1.7
85    3458ccd  sign-off            +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.7
86    3458ccd  sign-off, release   +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.7
87    20c4ac9  sign-off            +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.8
88    20c4ac9  sign-off, release   +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.8
89    20c4ac9  sign-off            +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.8
90    20c4ac9  sign-off, release   +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.8
91    20c4ac9  sign-off            +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.8
92    20c4ac9  sign-off, release   +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.8
93    20c4ac9  sign-off            +13.9    0.0      +8.7    n/r       0      12,965      14,348    81,899  4,167   release 1.8
94    20c4ac9  sign-off, release   +13.9    0.0      +8.7    n/r       0      12,965      14,348    81,899  4,167   release 1.8
95    d27a5c1  sign-off            +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.9
96    d27a5c1  sign-off            +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.9
97    d27a5c1  sign-off            +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.9
98    d27a5c1  stopped             n/r      n/r      n/r     n/r       n/r    n/r         n/r       n/r     n/r     release 1.9
99    d27a5c1  sign-off            +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.9
100   d27a5c1  stopped             n/r      n/r      n/r     n/r       n/r    n/r         n/r       n/r     n/r     release 1.9
101   d27a5c1  sign-off            +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.9
102   d27a5c1  sign-off            +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.9
103   d27a5c1  sign-off            +13.9    0.0      +8.7    n/r       0      12,965      14,348    81,899  4,167   release 1.9
104   d27a5c1  sign-off, release   +19.6    0.0      +6.4    3         0      12,345      8,730     77,719  3,661   release 1.9
105   d27a5c1  sign-off, release   +17.9    0.0      +7.9    11        0      12,401      8,730     77,600  3,505   release 1.9
106   d27a5c1  sign-off, release   +13.8    0.0      +8.2    n/r       0      12,283      8,730     77,647  3,802   release 1.9
107   d27a5c1  sign-off, release   +13.9    0.0      +8.7    n/r       0      12,965      14,348    81,899  4,167   release 1.9
====  =======  ==================  =======  =======  ======  ========  =====  ==========  ========  ======  ======  =======================

Runs 1 to 3 have no timing repair and ideal clocks. Run 5 is run 4 with
40 ps of extra setup uncertainty in synthesis only, which was rejected. The
hold of run 6 is the shift mode's, before the shift hold stage. Areas up to
run 2 count only the cells of the synthesized netlist with scan flops. n/r
means not recorded. The sign-off command's own figures for run 7 are in the
routing record. Runs 9 and 10 were built with four threads, run 9 to measure
the power of the frozen RTL before the half-load fix of run 10, and run 10's
hold is its shift mode's.

Runs 11 to 14 were trials of the flow on the frozen RTL, each from the
commit named with one setting changed in the working tree: run 11 is the
delay cells with the LVT tree, run 12 the SLVT tree as committed, and runs 13
and 14 add a shift-mode hold repair on global routing estimates to the SLVT
and the LVT tree. Runs 13 and 14 were rejected. Run 15 is the hold ECO on
run 12's routed database, and run 16 the whole flow with the half-load fix,
the SLVT tree and the hold ECO, with its whole sign-off run (SIGNOFF PASS,
record in the sign-off file), whose slack is the one given. The flow's own
final report had +10.9 ps setup and +9.1 ps hold. Run 17 is ``make signoff``
from a clean checkout of commit 99277ca, whose layout inputs equal run 16's.
It rebuilt the same layout (equal final netlist and slack reports) and is
the release run.

Runs 18 to 20 are the layout trials of release 1.1 (Run record: release 1.1
power), each from synthesis: run 18 is the RTL with the descriptor macro
gates and the larger sink clusters, run 19 adds the 15 ps aim of setup
repair at global routing and run 20 the 10 ps hold ECO margin, both in the
working tree, and commit 9b63b71 holds them. Run 21 is ``make signoff`` from
a clean checkout of commit 9b63b71, which rebuilt run 20's layout (equal
power and slack reports). Its sign-off run passed, and the read-back of the
timing model then failed on the reconvergence credit of the new tree
(Run record: hand-off views, section 7). From run 18 on, the overflow column
counts gcell edges short of tracks after global routing, and the last
global routing report of runs 20 and 21 has 2 tracks over on 2 edges, none
short. Run 22 is ``make signoff`` from a clean checkout of commit b117d2a, the
release 1.1 run, which rebuilt the same layout again and passed the
sign-off command and every project check.

Runs 23 and 24 build the base layout of release 1.2, the release 1.1 RTL
with spare cells (Run record: spare cells), with eight threads. Run 23 had
LVT spare flops, which timing repair swapped to RVT, so its final stage
failed them as resized before it timed the layout. Its area is the global
routing report's. Run 24 has RVT spare flops, and its slack is that of the
sign-off command's slack check alone.

Run 25 is ``make signoff`` from a clean checkout of commit b3f131e, the base
layout of release 1.2: the spare cells and the rail-end feeds of the power
grid (Run record: static IR drop on VSS), built with eight threads. Its
sign-off run passed (Run record: release 1.2 metal-only ECO, section 1).
From run 25 on, the areas and cell counts are the sign-off command's, and
the hold column counts the cells that hold repair and the hold ECO name.
Run 26 is the ECO of release 1.2 on run 25's database, built in the working
tree with the layout inputs of commit a71662b and signed off with the whole sign-off command
without ``--record``, whose only miss was the record. Run 27 is ``make
signoff`` from a clean checkout of commit a71662b, which rebuilt the base,
held it to the digest of run 25, built the ECO and passed the sign-off
command. Its read-back of the views then failed, because the netlist view's
equivalence check took the release 1.1 RTL as its reference. Run 28 is
``make signoff`` from a clean checkout of commit b33947b, which names each
level's own sources, the release run of release 1.2.

Runs 29 to 38 are of the 1.6 GHz grade at 625 ps, and runs 29 to 37 give
the flow's own slack. Runs 38 and 39 are ``make signoff-1600`` and ``make
signoff`` from clean checkouts of commit 534be8f, the release runs of release
1.3 for the two grades, with the sign-off command's figures. Runs 30 to 34, 36 and 37 were built from the named
commit with the grade's layout scripts changed in the working tree, as the
speed grade record describes, and only their slacks were kept. Run 35 is the
grade's layout from commit a7169ff on, rebuilt with the same DEF digest at
every later commit. The hold cells of runs 29 to 39 count every cell that
hold repair, the hold ECO and the bus entry stage put in, by their instance
names. Counted so, run 25 has 5,045 against the 5,038 of the table.

Runs 40 to 54 are of the compact derivative at 678 ps, in its 29,917 um2
outline (Run record: compact derivative). Run 40 is the trial, and runs 41
and 45 to 52 were built from the named commit with the derivative's layout
settings changed in the working tree, as the record describes. Runs 43 and
54 give the sign-off command's figures, the others the flow's own. The
overflow column counts the gcell edges over the adjusted capacity after
global routing, all with free tracks, where the earlier rows count those
without free tracks. Run 53 is the derivative's layout from commit 6a84b0d
on, the DEF of its digest, and run 54 is ``make signoff-compact`` from a
clean checkout of commit e820110, the release run of release 1.4.

Runs 55 to 60 are of the wide derivative at 678 ps, in its 45,370 um2
outline with eight 256x128 line buffer banks (Run record: wide derivative).
Runs 55 to 57 were built from the named commit with the derivative's layout
settings in the working tree, and their figures marked n/r were overwritten
before they were read. Run 57's final stage failed on a resized spare flop.
All six give the flow's own slack. Run 60 is the derivative's layout from
commit b4b8939 on, the DEF of its digest, and run 61 is ``make
signoff-wide`` from a clean checkout of commit a13019d, the release run of
release 1.5, with the sign-off command's figures.

Runs 62 to 72 are of the 1.475 GHz grade laid out anew from the RTL that
holds the release 1.2 change, in release 1.2's die and pins (Run record:
release 1.6, 1.475 GHz grade revision). Runs 63 to 70 and 72 were built from
the named commit with the grade's layout settings changed in the working
tree, as the record describes, and give the flow's own figures. Run 64 is
void (its clock stage wrote its database elsewhere) and run 72 stopped in
threshold recovery. The overflow column counts gcell edges over capacity
after global routing, as for runs 40 on. Run 71 is the grade's layout from
commit 6ed8297 on. Runs 73 and 74 are ``make signoff`` from clean checkouts
of the named commits, with the sign-off command's figures and run 71's DEF.
Run 73 failed only the digest check, whose file still held release 1.2's
DEF, and run 74 is the release run of release 1.6.

Runs 75 to 81 are of the 1.6 GHz grade laid out anew from ``rtl/`` with
release 1.6's flow, in release 1.2's die and pins (Run record: release 1.7,
1.6 GHz grade revision). They were built on the named commit with the
grade's settings changed in the working tree, as the record describes, and
give the flow's own figures. Run 75's hold is the shift mode's. Run 82 is
the grade's layout from commit 356f087 on, the same DEF as run 79.
Runs 83 and 84 are ``make signoff-compact`` and ``make signoff-wide`` from
clean checkouts of the named commits, the compact and wide derivatives
signed off again after their final DEFs moved, with the sign-off command's
figures. Run 85 is ``make signoff-1600`` from a clean checkout of commit
3458ccd with run 82's DEF, and run 86 the release run on the same folder,
the release runs of release 1.7.

Runs 87 to 94 are the release runs of release 1.8 (Run record: release 1.8,
the hand-off set): ``make signoff``, ``make signoff-1600``, ``make
signoff-compact`` and ``make signoff-wide`` from clean checkouts of commit
20c4ac9, each followed by the sign-off command's release run on the same
folder, with the sign-off command's figures. Their DEFs are those of runs
74, 85, 83 and 84, and the overflow column repeats those runs' figures.

Runs 95 to 107 are the sign-off runs of release 1.9 (Run record: release
1.9, assertions in shift mode), all of clean checkouts of commit d27a5c1
with the sign-off command's figures. Runs 95 to 97 (``make signoff``,
``make signoff-1600`` and ``make signoff-compact``) gave SIGNOFF PASS, and
run 98 (``make signoff-wide``) was stopped with the machine that ran them,
which took their folders. Runs 99, 101, 102 and 103 repeat the four on
another machine, one after the other. Run 100, a ``make signoff-1600``
started beside run 99, ran out of memory and was stopped. Runs 104 to 107 are the sign-off command's
release runs on the folders of runs 99, 101, 102 and 103. Their DEFs are
those of runs 74, 85, 83 and 84, and the overflow column repeats those
runs' figures.
