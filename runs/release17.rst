.. ----------------------------------------------------------------------------
.. release17.rst    Run record: the 1.6 GHz grade laid out anew
.. ----------------------------------------------------------------------------

=================================================
Run record: release 1.7, 1.6 GHz grade revision
=================================================

1. Starting point
=================

Release 1.3 shipped the 1.6 GHz grade as run 35, the release 1.2 flow at
625 ps. Its tree, measured segment by segment in the Run record: clock tree,
section 8, is the reference: a mean ``clk`` insertion of 314.3 ps at SS and
172.5 ps at FF within 28.4 and 18.9 ps, 904 buffers, and 35.1 % of idle and
17.7 % of sustained block power. Its bus entry needed 46.9 ps at FF, and 33
of its bits carried two delay cells.

Every run below was built with ``make GRADE=1600 final`` at eight threads
from synthesis, in release 1.2's die and with release 1.2's pin table. Runs
75 to 81 ran on the working tree over commits 6715be1 to f8290c6 with the
settings given, and run 82 on commit 356f087, whose settings are run 79's.

2. Timing sessions against sign-off
===================================

Commit 6715be1 makes every session that reads a SPEF read the constraints
after it. On the 1.475 GHz layout it moved the reference register of the
two-corner sessions (the final stage's, the hold ECO's) but no slack and no
cell, and the final DEF kept its digest (``b88327e9``). On the compact
derivative the hold ECO found 10 endpoints below its margin instead of 2 and
added eight delay cells on bus entry bits; on the wide derivative it found
72 instead of 71, and threshold recovery took other cells back. Both final
DEFs moved (``47dcff9b`` and ``7b0197f3``), and both were signed off again
(section 5).

``make flow-signoff`` compares each layout's flow figures with its sign-off
run and splits the difference (Bufflehead-RSZ Specification, section 21.2).
On the 1.475 GHz layout at head, against release run 74, it gives the table
below in ps. A part is the flow's figure less the next session's.

======  =====  ======  =====  ========  ==========  =======  ==========  =========
Check   Mode   Corner  Flow   Sign-off  Difference  Corners  Extraction  Reference
======  =====  ======  =====  ========  ==========  =======  ==========  =========
Setup   func   SS      16.1   19.6      -3.5        0.0      -3.6        0.0
Hold    func   FF      8.3    6.4       1.9         0.0      2.9         -1.0
Setup   shift  SS      4819.5 4823.9    -4.4        0.0      -2.6        -1.8
Hold    shift  FF      8.3    6.4       1.9         0.0      2.9         -1.0
======  =====  ======  =====  ========  ==========  =======  ==========  =========

With sign-off's SPEF the flow's session finds sign-off's worst endpoints
(``u_color_matrix.sums[55]`` for setup, bus entry bit 60 for hold), so the
extraction decides which path is worst. The rest is the reference register:
the router's session picked ``u_sequencer.u_pairs.output_command[16]`` at FF
and sign-off ``u_horizontal_filter.extract_pixels[201]``, because the router
takes the constraints' arrival procedures in a version of its own. The same table for
the other layouts is in section 5.

3. Runs
=======

The table gives each run's change and its figures from the flow's final
report (setup at SS and the worst hold at FF of both modes), the final DEF
(delay cells), the clock segments (mean insertion and register range at SS)
and the power script (idle and sustained block power at TT). Each run kept
the settings of the run before unless the change says otherwise.

====  ================================================  ======  =====  =====  ================  ================
Run   Change                                            Setup   Hold   Delay  Mean SS, range    Idle / sustained
                                                        (ps)    (ps)   cells  SS / FF (ps)      (mW)
====  ================================================  ======  =====  =====  ================  ================
75    Release 1.6's flow and settings at 625 ps         +3.4    -23.9  3,143  297.3, 47.5/24.8  n/r
76    Release 1.3's buffer list, bus cells per bit,     +16.1   +8.0   2,879  293.0, 36.6/27.2  2.595 / 48.054
      ECO cells in series
77    Stage 1 gate one buffer up the tree               +5.4    +8.0   3,134  n/r               n/r
78    Bus cell gains from run 77, repair margins        +16.1   +8.0   3,091  292.1, 46.5/27.5  2.579 / 48.099
      20 and 25 ps
79    SRAM clocks on the register tree                  +16.0   +8.1   3,505  292.5, 35.4/24.0  2.585 / 48.126
80    Run 79 with repair margins 10 and 15 ps           +15.1   +8.1   3,585  292.9, 35.4/24.6  2.589 / 48.216
81    Run 80 with ``BUFx4`` and ``BUFx8`` below root    -5.9    +8.2   3,476  296.8, 50.5/26.1  2.424 / 47.548
82    Run 79's settings, committed (same DEF)           +16.0   +8.1   3,505  292.5, 35.4/24.0  as run 79
====  ================================================  ======  =====  =====  ================  ================

Every run routed with no router violation, and global routing left 4 to 12
overflowing gcell edges, which detailed routing cleared. Standard cells took
12,466 to 12,542 um2 and the placed cells 76,953 to 77,611 (run 79: 12,541
um2, 77,600 cells).

Run 75. Release 1.6's flow at 625 ps met setup by 3.4 ps only. The worst
paths of every core class lost 30 to 40 ps to the clock skew between launch
and capture, and the register arrivals ranged over 47.5 ps at SS. The shift
mode failed hold by 23.9 ps on the pause synchronizer's input
(``u_apb_registers.u_pause_sync.meta``), a crossing from ``pclk`` that only
the shift mode times for hold: the scan hold stage had mended it, design
repair at global routing took the buffers off, and the ECO's one ``HB4xp67``
gave 59 of the 91 ps needed. The bus entry took ``HB4xp67`` on every bit,
and bit 305, whose port buffer drives a long wire, had 2.2 ps of setup.

.. code-block:: text

   bus entry   297.2   342    0.0   75.3     1  101.7  14.1   248.7   -41.1    2.2
   (launch, external, clock to output, logic, cells, delay cells, wire,
    capture, margin, slack at SS in ps; make GRADE=1600 path-classes)

Run 76. Release 1.3's buffer list gave +16.1 ps and a range of 36.6 ps. The
hold ECO now places one more ``HB4xp67`` for each 45 ps of a deficit, which
mended the pause synchronizer (three cells for 95.5 ps). The bus entry took
the smallest cell for each bit's deficit, but stage 1 was clocked 7.6 ps
after the mean at FF, 457 bits stayed short of the 16 ps target at the tree
with the largest cell, and the ECO placed a second cell on 67 of them.

Run 77. The stage 1 gate moved onto the net ahead of its fanout-one
``BUFx12`` (``flow/gate_clock_lead.tcl``), which clocked stage 1 16.6 ps
before the mean at SS and 3.6 ps before it at FF. Five bits still took a
second cell, all with ``HB1xp67`` cells sized on a gain of 18 ps. The routed
gain of each cell over its estimate at the tree was measured on this run:

=============  ====  ===========================
Cell           Bits  Gain, least / mean / most
=============  ====  ===========================
``HB1xp67``    5     4.4 / 7.9 / 10.1 ps
``HB2xp67``    34    13.7 / 19.6 / 26.9 ps
``HB3xp67``    65    27.3 / 31.8 / 39.3 ps
``HB4xp67``    356   39.3 / 43.8 / 50.1 ps
=============  ====  ===========================

Its setup fell to +5.4 ps, in the SRAM read and multiplier classes, with the
launch register clocked 12.8 ps after the capture register.

Run 78. The sizing took the mean gains less 3 ps, and setup repair after the
tree and at global routing aimed 10 ps higher (20 and 25 ps). No bus entry
bit took a second cell, and setup came back to +16.1 ps. The range grew to
46.5 ps: the line buffer's and the descriptor queue's own registers stood
10 to 23 ps after the mean at SS, below the nets onto which the SRAM clock
lead had moved the macro gates.

Run 79. Without the SRAM clock lead the range fell to 35.4 ps at SS and
24.0 ps at FF, 26.4 ps at SS without the stage 1 registers, which stand
16.9 ps before the mean by design. The SRAM inputs' hold took 414 more delay
cells than run 78, 3,505 in all. Setup +16.0 ps, hold +8.1 ps. A scratch
session that built the tree alone on run 78's placement, with the register
arrivals estimated from the placement, gave a range of 22.9 ps without the
SRAM clock lead and 55.2 ps with it. The 1.475 GHz layout of release 1.6 has
the same lead, so leaving its SRAM clocks on the register tree may narrow
its range too (``revision-spread``); that grade was not laid out again to
measure it.

Runs 80 and 81 tested the power. The release 1.3 margins gave 0.09 mW more
than run 79, within the runs' scatter. ``BUFx4`` and ``BUFx8`` below the root
drew 0.58 mW less, still 0.40 mW above the target, and missed setup by
5.9 ps on 51 endpoints.

4. Power by class
=================

The power script books each cell to a class. The table gives the sustained
window of release 1.3 (rebuilt layout, section 8 of the Run record: clock
tree) and run 78, in mW at TT.

====================  ===========  ======
Class                 Release 1.3  Run 78
====================  ===========  ======
Clock buffers         7.744        7.504
Clock gates           0.787        0.910
Registers             16.740       16.917
Combinational         6.018        6.056
Hold cells            0.307        0.183
Other buffers         2.401        2.416
SRAM clocks           12.817       12.817
SRAM access           0.006        0.006
SRAM leakage          1.289        1.289
Block                 48.110       48.099
====================  ===========  ======

The hold cells and the tree's buffers save 0.36 mW, and the larger registers
and clock gates that repair chose take 0.30 mW back. The registers, SRAM
clocks and tree draw 38 mW, which only the RTL's clock gating can lower.

5. Release runs
===============

Four clean checkouts were signed off one after the other, each with
``build/`` a link to an empty folder and eight threads. Run 83 is ``make
signoff-compact`` from commit 4577f74, run 84 ``make signoff-wide`` from
commit f14199a, run 85 ``make signoff-1600`` from commit 3458ccd, and run 86
``signoff run signoff/bufflehead_rsz_1600.toml --release`` in run 85's
folder. The code of the three commits is the same for these layouts. Each
run built its layout, found the final DEF equal to its digest, and gave
SIGNOFF PASS with ``--record``, and every project check passed.

Run 85 took 48 minutes. Its sign-off command passed 28 checks, the lock
among them, and wrote the grade's figures to ``runs/signoff.csv``. The
project checks then ran in the same folder, each with PASS: the abstract
comparison (1,654 pins, positions equal to release 1.2's), the route check,
the floorplan check (60.4 % starting utilization, 32 chains of 503 to 504
flops), scan shift, both four-state checks, gate timing at three levels, the
spare check, 97.9 % of flops gated, 12.6 % SLVT cells, the power ratios
(3.8 % and 52.5 %) and limits, the views' read-back, the flow against
sign-off and the revision targets. Run 86, the release run on the same
folder, passed 29 checks in 23 minutes, the record among them. In that
folder ``make check-base`` and ``make GRADE=compact check-base`` rebuilt the
1.475 GHz layout and the compact derivative to their digests. Run 83 took
45 minutes and run 84 52 minutes.

The sign-off figures of the four layouts at head are given below. The
1.475 GHz column is release run 74, whose DEF the flow at head rebuilds.

==============================  =========  =========  =========  =========
Figure                          1.475 GHz  1.6 GHz    Compact    Wide
==============================  =========  =========  =========  =========
Run                             74         85         83         84
Setup at SS, func (ps)          +19.6      +17.9      +13.8      +13.9
Hold at FF, both modes (ps)     +6.4       +7.9       +8.2       +8.7
Static IR drop, VDD / VSS (%)   0.89/0.70  0.93/0.70  0.96/0.84  0.85/0.69
Port skew at the registers (ps) 14.2       19.7       23.2       18.5
Delay cells                     3,661      3,505      3,802      4,167
Bus entry bits with two         0          0          8          60
Mutants caught, all / control   27 / 16    28 / 16    28 / 16    27 / 16
==============================  =========  =========  =========  =========

``make flow-signoff`` on each layout gives the flow's final figures against
the sign-off command's, split as in section 2, in ps.

=========  ============  =====  ========  ==========  ==========  =========
Layout     Check         Flow   Sign-off  Difference  Extraction  Reference
=========  ============  =====  ========  ==========  ==========  =========
1.475 GHz  setup func    16.1   19.6      -3.5        -3.6        0.0
1.475 GHz  hold func     8.3    6.4       1.9         2.9         -1.0
1.475 GHz  setup shift   4819.5 4823.9    -4.4        -2.6        -1.8
1.6 GHz    setup func    16.0   17.9      -1.9        -1.4        -0.5
1.6 GHz    hold func     8.1    7.9       0.2         0.1         0.0
1.6 GHz    setup shift   4832.8 4839.0    -6.2        -3.3        -2.9
Compact    setup func    11.1   13.8      -2.7        -2.7        0.0
Compact    hold func     10.0   8.2       1.8         2.3         -0.5
Compact    setup shift   4835.0 4841.1    -6.1        -3.3        -2.8
Wide       setup func    11.4   13.9      -2.5        -2.5        0.0
Wide       hold func     10.0   8.7       1.3         2.4         -1.9
Wide       setup shift   4840.3 4846.4    -6.1        -3.4        -2.7
=========  ============  =====  ========  ==========  ==========  =========

The shift mode's hold equals the functional mode's on every layout. The
part of the two-corner session is 0.0 ps in every row. Differences over
2 ps come from the extraction, where the flow reads setup 1.4 to 3.6 ps
lower than sign-off, and in the shift mode's setup, whose worst path is
the scan chain's lockup latch, from the reference register and the timer
too. The shift mode's setup slack is above 4.8 ns on every layout.

The worst paths of the 1.6 GHz grade at sign-off, from run 85's timing
reports, are given next: setup at SS in the functional mode, a multiplier
product of the horizontal filter, and hold at FF, a scan shift path between
neighbouring colour matrix registers.

.. code-block:: text

   Startpoint: u_horizontal_filter.tap_coefficient_low[114]$_DFF_P_
   Endpoint:   u_horizontal_filter.product_low[298]$_DFF_P_
   ...
      0.2928 ^ u_horizontal_filter.tap_coefficient_low[114]$_DFF_P_/CLK
      0.3714 v .../QN (SDFHx1)
      0.4974 ^ u_horizontal_filter._25768_/CON (FAx1_ASAP7_75t_L)
      ...
      0.8272 ^ u_horizontal_filter.product_low[298]$_DFF_P_/D
      0.8764 ^ u_horizontal_filter.product_low[298]$_DFF_P_/CLK (capture)
     -0.0200   clock uncertainty
      0.0176   clock reconvergence pessimism
     -0.0290   library setup time
      0.0179   slack (MET)

   Startpoint: u_color_matrix.active_matrix[77]$_DFF_P_
   Endpoint:   u_color_matrix.active_matrix[79]$_DFF_P_ (SI)
      0.1633 ^ u_color_matrix.active_matrix[77]$_DFF_P_/CLK
      0.1875 v u_color_matrix.active_matrix[79]$_DFF_P_/SI
      0.1897 ^ u_color_matrix.active_matrix[79]$_DFF_P_/CLK
      0.0080   clock uncertainty
     -0.0260   clock reconvergence pessimism
      0.0078   library hold time
      0.0079   slack (MET)

``make GRADE=1600 revision-targets`` on run 85 gave the table below.

.. code-block:: text

   figure                          release 1.3  release 1.7    target  result
   setup at SS, both modes (ps)           +5.3        +17.9  >= +10.0  met
   hold at FF, both modes (ps)            +8.3         +7.9   >= +5.0  met
   delay cells                            5968         3505   <= 4200  met
   bus entry bits with 2+ delay cells       33            0      <= 0  met
   register arrival range at SS (ps)      28.4         35.3   <= 28.4  missed, listed as grade-spread
   register arrival range at FF (ps)      18.9         24.0   <= 18.9  missed, listed as grade-spread
   idle block power (mW)                 2.702        2.585  <= 2.648  met
   sustained block power (mW)           48.110       48.126 <= 47.148  missed, listed as grade-power
   static IR drop, VDD (%)                0.90         0.93   <= 3.00  met
   static IR drop, VSS (%)                0.74         0.70   <= 3.00  met
   flow timing against sign-off              -         PASS      PASS  met
   mean clk insertion at SS: 292.5 ps, release 1.3 314.3 ps
   bus stage 1 offset from the mean at SS: -16.9 ps, at FF: -3.7 ps
   bus stage 2 offset from the mean at SS: -4.5 ps, at FF: +4.1 ps

The tree of run 85 draws 0.868 mW of the idle block power (33.6 %) and
8.417 mW of the sustained (17.5 %), against release 1.3's 0.949 and
8.531 mW.

6. Views
========

``make GRADE=1600 views`` in run 85 wrote and read back every view of the
grade. ``make views`` at head on the 1.475 GHz layout wrote Liberty models,
LEF, netlist, SPEF, model constraints and power reports equal to release
1.6's byte for byte. Its integration constraints of both modes differ in the
arrival of the reference register, which the constraints now pick after the
parasitics (Integration Notes, section 15.3).

The wide derivative's views and path classes of release 1.5 were compared
with the same views written with the banks timed, on the same layout
(``7c97f75e``): in two worktrees of commits a13019d and 50b0ed2, with the
layout copied in and the final database marked old. The sessions of release
1.5 read the 256x64 views and logged the 256x128 banks as cells without
timing; those of 50b0ed2 read the banks' views and checked 1,040 bank
inputs. The Liberty models differ in the area only (15,999.465 against
27,006.994 um2, the eight banks), in none of 21,470 timing values and 1,652
pin capacitances a corner. The integration constraints put the SRAM derate
on ``fakeram_256x64``, and read back in a session with the derivative's
libraries they stop on it. The path classes of release 1.5 miss 193 hold
endpoints at the bank inputs (worst +13.3 ps at FF). LEF, netlist, SPEF, GDS
and power reports are the same. The a13019d folder rebuilt the layout once
more at four threads in its power sub-make, which passes no ``-o``, and gave
the same DEF. Release 1.7 replaces the wide views with run 84's.

CI (``.ci/run`` with an empty HOME on a fresh clone of commit 8f75ca1,
whose code is the release's) passed in 28 minutes. It builds every layout
through the hold ECO, the 1.6 GHz grade's with release 1.7's settings, and
its folder held all four final DEFs equal to their digests. The grades'
sign-off runs, power runs and views stay outside CI for time.

7. Not checked
==============

* The 1.475 GHz layout was not signed off again, since its DEF did not move.
  Its flow figures are compared with release run 74, and its whole ``make
  signoff`` was not run at head.
* The congestion map was read on run 82 only. The trials were judged by
  their path classes, clock segments and power.
* The release 1.3 tree's power was measured on that layout as the flow at
  head rebuilds it (the same tree, 23 fewer hold ECO cells), whose block power
  equals release 1.3's record.
* The register arrival range without the stage 1 registers is not a target
  of its own; it is given for the cause of the miss.
* Views of the compact derivative were written again in run 83 and not
  compared with release 1.4's.
