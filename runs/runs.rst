.. ----------------------------------------------------------------------------
.. runs.rst    Table of the layout runs
.. ----------------------------------------------------------------------------

==============
Layout runs
==============

Every run below is of the full-size block at ``LANES`` = 2, timed at SS
(0.63 V, 100 C) for setup and FF for hold, with 5 % derate and the
specification's uncertainty. Slack is in ps, TNS in ns and area is the
standard-cell area in um2. The record column names the file in this folder
that explains the run.

====  =======  ==================  =======  =======  ======  ========  =====  ======  =========================
Run   Commit   Stage reached       WNS      TNS      Hold    Overflow  DRC    Area    Record
====  =======  ==================  =======  =======  ======  ========  =====  ======  =========================
1     6c95481  detailed placement  -109.4   -10.6    n/r     n/r       n/r    10,249  first placement
2     4f9a05b  detailed placement  -141.8   -20.4    n/r     n/r       n/r    10,924  first placement
3     801f88b  detailed placement  -80.3    -2.5     n/r     n/r       n/r    n/r     first placement
4     261a663  detailed placement  +16.6    0.0      n/r     n/r       n/r    20,358  routing
5     261a663  detailed placement  -39.8    -0.1     n/r     n/r       n/r    20,319  routing
6     261a663  detailed routing    +13.7    0.0      -208.5  0         0      21,500  routing
7     fd3433e  final views         +15.3    0.0      +7.7    0         0      21,500  routing
8     c2dd7ae  sign-off            +17.5    0.0      +8.6    0         0      n/r     signoff
9     1384511  final views         +13.2    0.0      +6.5    0         0      21,533  views, half-load power
10    ae39c21  final views         +11.8    0.0      +8.9    0         0      21,539  half-load power
====  =======  ==================  =======  =======  ======  ========  =====  ======  =========================

Runs 1 to 3 have no timing repair and ideal clocks. Run 5 is run 4 with
40 ps of extra setup uncertainty in synthesis only, which was rejected. The
hold of run 6 is the shift mode's, before the shift hold stage. Areas up to
run 2 count only the cells of the synthesized netlist with scan flops, later
ones include repair, clock tree and hold buffers. n/r means not run at that
stage. The sign-off command's own figures for run 7 are in the routing
record. Runs 9 and 10 were built with four threads, run 9 to measure the
power of the frozen RTL before the half-load fix of run 10.
