.. ----------------------------------------------------------------------------
.. routing.rst    Timing repair, clock tree and routing runs
.. ----------------------------------------------------------------------------

===========================================
Run record: timing repair, tree and routing
===========================================

1. Timing repair after placement
================================

The first placements (runs 1 to 3) had design repair only, and their worst
paths were weak drivers on long wires. Timing repair after detailed placement
(``repair_timing -setup -setup_margin 10``) took run 4 from -141.8 ps
(TNS -20.4 ns) to +16.6 ps with no failing endpoint, for no growth in area
(20,367 to 20,358 um2). With the capture registers of commits 2ead649,
f4d1c89 and 801f88b in, placement without repair had already come to
-80.3 ps.

Run 5 tried margin in synthesis instead: 40 ps of extra setup uncertainty in
the synthesis run only. Synthesis then treated the clock as missed and traded
the slack for area, and placement came to -39.8 ps. Synthesis therefore runs
at the sign-off constraints.

2. Clock tree
=============

The tree builder placed the SRAM clock pins within -14 to +11 ps of the mean
register arrival. Taking the SRAM pins off the tree and hanging them on the
register tree afterwards left the banks about 380 ps late, so they stay on
the tree. After the tree the clk latency is 333 to 358 ps with 25 ps of
skew, and pclk 104 to 111 ps. Setup at every one of the 126 clock-gate
enable pins was read at SS after the tree. The tightest are the tensor
output gate (+51.1 ps from ``ten_tready``) and bus stage 1 (+52.6 ps from
``wbk_in_valid``), and every other gate has more than 100 ps.

3. Routing
==========

Run 6 met setup in the functional mode (+13.7 ps) and hold at FF (+9.1 ps),
but shift-mode hold failed by -208.5 ps at SS and -132.6 ps at FF on the
pause crossing, the reset removal checks and the ``scan_in`` ports. A shift
hold stage (200 buffers) brought it to +23.4 and +8.4 ps. Global routing
with a 10 % adjustment on M2 to M7 left no overflow against the real track
count, and one gcell edge on M6 above the derated capacity. Detailed routing
left no violation and no unrouted net.

The table compares the routed runs.

===========================  =======  =======
Figure                       Run 6    Run 7
===========================  =======  =======
Setup, func, SS (ps)         +13.7    +15.3
Hold, func, FF (ps)          +9.1     +7.7
Hold, shift (ps)             -208.5   +7.7
Router violations            0        0
Unrouted nets                0        0
Standard-cell area (um2)     21,500   21,500
===========================  =======  =======

4. First sign-off run
=====================

The whole sign-off run on run 6's layout with the slew fix of df0a554 passed
slack (45 of 45 items, setup +16.0 ps, hold +7.4 ps), clocks, sdc,
constrained, exceptions, placement, grid, macros, routing, drc, lvs and
corners. Equivalence, gate-level simulation, crossings, power and IR could
not run, because the final netlist held a cell and a net both named
``scan_enable_0_0``::

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same
   name was already created

The same clash left 1,092 scan enable nets without parasitics. Commit
fd3433e names the buffers apart from their nets (run 7), and the next
sign-off run is recorded below.

5. Left open
============

About 8,000 hold buffers remain, some 10 % of the cells. Most sit on the bus
entry and the pixel inputs, whose registers are clocked after the mean
arrival while the minimum input delay is 0. No Liberty timing view of the
block is written, and the SRAM cells of the GDS are empty because the kit
ships no layout for them.
