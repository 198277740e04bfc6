.. ----------------------------------------------------------------------------
.. compact.rst    Run record: the compact derivative
.. ----------------------------------------------------------------------------

===================================
Run record: compact derivative
===================================

1. Trial
========

Run 40 placed and routed the release 1.2 netlist in the derivative's
outline, a 238.14 x 119.07 um core in a 242.46 x 123.39 um die, with the
1.475 GHz grade's floorplan scaled to it (commit 8d74b5d, ``make
GRADE=compact final``, eight threads). The west band, pin channels and
filter channel were narrowed by the ratio of the core widths, to 43.4, 12.9
and 24.0 um, the pins were placed by the interface rules and the placement
density went from 0.65 to 0.78. Everything else was the 1.475 GHz grade's
flow. The trial was rebuilt from a clean worktree of the same commit to the
same final DEF.

It routed with no router violation and no unrouted net. The flow's own
timing read +21.3 ps of setup at SS and +10.0 ps of hold at FF, against
+17.1 and +10.1 ps for the 1.475 GHz grade's base rebuilt (run 25). It
placed 78,892 standard cells in 12,386 um2, with 6,183 delay cells and 833
spare cells.

Global routing ended with 3 gcell edges over the adjusted capacity, all with
free tracks, against 1 for run 25. The router's usage by layer is given
below.

======  ======  ======
Layer   Run 25  Run 40
======  ======  ======
M2      18.0%   21.2%
M3      24.0%   27.7%
M4      36.0%   40.8%
M5      13.9%   16.2%
M6      36.0%   41.2%
M7      15.9%   18.0%
======  ======  ======

The congestion map (``make GRADE=compact congestion-map``, picture
``compact_congestion_run40.png``) divides the nets whose guides cross a
2.85 um tile by the tracks through it, layer by layer. It reads high on the
lower layers, where pin access counts too, so it serves to compare places
and layouts. The table gives the map over all layers.

==================  ==========  ==========  ==========
Map, all layers     Run 25      Run 40      Run 42
==================  ==========  ==========  ==========
Mean                45.1%       52.5%       52.5%
99th percentile     127.6%      148.9%      141.1%
Hottest tile        157.5%      198.4%      172.4%
Tiles over 100%     83          173         169
==================  ==========  ==========  ==========

The hot spot lies west of the banks of column 0, at x 31 to 45 um and y 60
to 100 um, where the horizontal filter meets the write data of the eight
banks, and run 25 has it at the same place. A second column of hot tiles on
M4 lies along the pins of the descriptor macros at x 205 um. The block's
centre, where the crossbar's read data meet the bus's M6 tracks, is not
among the hot spots. M6 reached 148% in its hottest tile in run 40 and 128%
in run 42. The router's own most
crowded gcells lay at the bank pins on the east side of the first pin
channel (x 75 um).

The endpoints were grouped by class with ``make GRADE=compact
path-classes``, setup at SS below 60 ps and hold at FF below 25 ps. The
worst setup path of each class is given below in ps.

=====================  ======  ==============  ======  =======
Class                  Slack   Logic (cells)   Delay   Capture
                                               cells
=====================  ======  ==============  ======  =======
Gate enables           +59.5   119.0 (5)       0       193.3
Bus entry              +11.7   0 (0)           202.9   253.5
Pixel input            +41.9   278.0 (9)       0       249.7
Descriptor port        +51.3   224.2 (7)       78.5    249.6
SRAM read, crossbar    +35.3   511.8 (17)      0       247.7
Multiplier, matrix     +30.0   521.7 (17)      0       252.4
Conversion             +27.3   204.6 (8)       34.0    245.8
Sequencer              +43.7   481.5 (14)      0       247.9
=====================  ======  ==============  ======  =======

Every class kept its margin. The bus entry bits carried up to three delay
cells in series. Below 25 ps of hold at FF lay 214 bus entry bits, 99
control port paths and 10,031 endpoints of the other classes, whose worst
paths were all scan links held at the margin of hold repair. Power on the
trial's routed netlist at TT was 2.397 mW idle and 44.009 mW sustained,
within the derivative's limits of 2.438 and 44.116 mW by 0.04 and 0.11 mW.

2. Runs to the derivative's layout
==================================

The trial's area was 7 um2 under the limit, its sustained power 0.11 mW
under, and its delay cells 900 more than run 25's. The area budget of the
1.475 GHz grade (Run record: area budget of the release 1.2 base) traced
2,604 of run 25's delay cells and hold buffers to the scan links between
two clock gates, and the trial's scan inputs showed the same. Each run below
kept the changes of the one before.

====  ===========================================================  ======  ======  ========  =========
Run   Change                                                       Setup   Hold    Overflow  Area
                                                                                             (um2)
====  ===========================================================  ======  ======  ========  =========
40    trial, floorplan scaled                                      +21.3   +10.0   3         12,386
41    release 1.2 pin table, pin channels at 14 um, port buffers   +17.0   +10.0   5         12,452
      kept, one delay cell a bus entry bit, spare grid of 9 x 5,
      hold ECO setup guard of 15 ps
42    scan chains ordered by clock gate, spare flops between       +19.1   +10.0   1         12,299
      their nearest flops
====  ===========================================================  ======  ======  ========  =========

Slack is the flow's own at SS and FF, overflow the gcell edges over the
adjusted capacity after global routing. Run 41 was built from commit
1ec1fa5 with the layout settings of run 42 less the chain order in the
working tree, and run 42 is commit 0b19155, whose final DEF is the
derivative's digest.

In run 41 the hold ECO's setup guard kept all of its 247 cells. 237 of them
were second delay cells on bus entry bits that routed at -1 to +10 ps of hold
at FF, 6 ps worse than in the 1.6 GHz grade. The port buffers kept from
repair and the spare grid raised the area to 12,452 um2, 59 um2 over the
limit.

Ordering the chains by clock gate took the delay cells from 6,136 to 3,576
and the area to 12,299 um2, 94 um2 under the limit, and the hold ECO then
placed 3 cells, none of them on a bus bit. The first build of run 42 put
spare flops into the link that each lengthened least, which is a long link
between two clock gates, and repair resized 18 of them, which the final
stage's spare check failed. A spare flop now goes between the two flops of
its chain nearest to it.

3. Review and power
===================

Run 43 was ``make signoff-compact`` on run 42's layout in the working build,
with the digest of run 42. The sign-off command gave SIGNOFF PASS (28
checks passed, ``--record``), with +26.5 ps of setup at SS, +8.9 ps of hold
at FF and a static drop of 0.95%. The project's checks after it were
stopped, because the layout settings changed in the working tree while the
command ran. The power run on run 42's netlist gave 2.468 mW idle, 0.030 mW
over the derivative's limit, and 44.099 mW sustained, 0.017 mW under it.

The review findings on the plan (DR-76 to DR-90 in the Bufflehead-RSZ Design
Review) then called for a hold ECO guard that keeps the layout's worst slack,
spare flops between two clock gates' runs, pins anchored at the macros, and
the power figures. The hold ECO with the new guard was run on run 42's
routed database with its margin raised from 10 to 13 ps, so that it had
work to do: it placed 109 cells, all kept within the guard, and the final
stage read +19.1 ps of setup at SS before and after, and +13.0 ps of hold at
FF.

The power runs showed that the block's power moves with its clock tree.
Sustained block power is mostly the registers' clock pins (15.3 to 15.6 mW),
the SRAMs (13.1 mW) and the tree's buffers (6.7 to 7.1 mW), and the tree's
share moved by 0.4 mW between layouts that differed only in placement. The
runs below each took one cause in turn. Slack is the flow's own, power at TT
on the routed netlist.

====  =============================================================  ======  =====  ======  ==========  =========
Run   Change                                                         Setup   Hold   Tree    Idle        Sustained
                                                                                    cells   (mW)        (mW)
====  =============================================================  ======  =====  ======  ==========  =========
40    trial                                                          +21.3   +10.0  885     2.397       44.009
42    chains by clock gate                                           +19.1   +10.0  898     2.468       44.099
44    review: ECO guard, spare links, pins anchored, grid 10 x 5     +14.7   +10.4  924     2.450       44.544
45    run 44, SLVT to LVT where 40 ps remain                         +15.1   +10.8  924     2.412       44.341
46    run 45, sink clusters of 56                                    +15.2   +10.1  977     2.369       44.287
47    run 45, LVT to RVT as well                                     +15.7   +10.5  924     2.417       44.400
48    run 46, LVT to RVT as well                                     +15.2   +10.0  977     2.376       44.375
49    run 46, tree of BUFx4 and BUFx8                                +16.0   +10.0  1,141   2.420       44.199
50    run 45, tree of BUFx4 and BUFx8                                +16.4   +10.0  1,132   2.334       44.120
51    run 50, SLVT to LVT where 30 ps remain                         +16.4   +10.0  1,132   2.335       44.121
52    run 50, recovery floor of 10 ps                                +11.1   +10.0  1,132   2.331       44.112
====  =============================================================  ======  =====  ======  ==========  =========

The swaps from SLVT to LVT took 0.20 mW off the sustained power of run 44
and 0.04 mW off its idle power, mostly the leakage and internal power of the
swapped cells. A second step from LVT to RVT raised sustained power by 0.06
to 0.09 mW, because the slower edges of the RVT cells cost more in the cells
they drive, so the stage swaps SLVT cells alone. Larger sink clusters gave
the tree more buffers, not fewer, and were not kept. A tree of BUFx4 and
BUFx8 below its BUFx12 root has more, smaller buffers, and took the tree's
share down by 0.4 mW against run 44.


At a candidate slack of 30 ps more swaps pulled more paths below the floor,
and fewer were kept (4,082 against 4,106). With the floor at 10 ps, the
flow's own slack, which read 7 ps below the sign-off command's in run 43,
4,410 swaps were kept, and run 52 met both power limits, by 0.107 mW idle and
0.004 mW sustained. Run 53 is the same settings at eight threads, built from
commit 6a84b0d, whose final DEF equals run 52's (built at seven threads)
and is the derivative's digest. The margin on sustained power is within
the spread between layouts, so it rests on the layout repeating exactly.

Run 53's path classes, setup at SS and hold at FF on the flow's extraction,
are given below in ps. The map of its global routing is
``compact_congestion_run53.png``.

=====================  ======  ==============  ======  =======  ======
Class                  Slack   Logic (cells)   Delay   Capture  Margin
                                               cells
=====================  ======  ==============  ======  =======  ======
Gate enables           +44.3   104.9 (4)       0       165.8    -74.1
Bus entry              +19.4   65.5 (1)        103.1   252.5    -51.2
Bus exit               +26.0   127.1 (2)       0       260.4    -0.4
Pixel input            +14.8   520.4 (16)      0       278.9    -29.5
Descriptor port        +11.1   405.1 (12)      96.0    258.6    -21.6
SRAM read, crossbar    +11.4   513.8 (14)      0       256.6    -39.8
Multiplier, matrix     +11.2   538.3 (16)      0       259.1    -21.3
Conversion             +16.6   514.5 (13)      0       258.3    -22.4
Sequencer              +11.3   541.6 (13)      0       257.9    -8.2
=====================  ======  ==============  ======  =======  ======

Hold at FF was +10.0 ps or more in every class. The worst bus entry bit held
+15.7 ps with one delay cell, and the hold ECO placed two cells, on scan
inputs. Global routing ended with 2 gcell edges over the adjusted capacity,
and the map over all layers read a mean of 53.5%, a hottest tile of 214% at
the same west band spot as before, and 169 tiles over 100%.

4. Release run
==============

Run 54 is ``make signoff-compact`` from a clean checkout of commit e820110,
with ``build/`` a link to an empty folder and eight threads. It built the
derivative, found its final DEF equal to ``runs/compact_digest.sha256``
(run 53's), and the sign-off command gave SIGNOFF PASS for
``signoff/bufflehead_rsz_compact.toml`` with ``--record`` (28 checks
passed, in 29 minutes). Every project check then passed: the abstract
comparison by side and order (1,654 pins), the route check, scan shift
through all 32 chains, both four-state checks, gate timing on the RTL and
both netlists, the spare check (49 clusters), 98.0% of flops gated, 8.3%
SLVT, the power ratios (3.4% idle, 52.3% half load) and limits (2.331 and
44.112 mW), the views with their read-back, and the floorplan check, whose
requirement line stays open as ``floorplan-utilization``. The whole target
took 55 minutes. A second clean checkout of the same commit rebuilt the
1.475 GHz base and the 1.6 GHz grade to their digests.

The sign-off command's figures are given below.

.. code-block:: text

   setup/func/SS   0.013767 ns, u_bank_crossbar.out_tap[151] to
                   u_vertical_filter.product_high[1][0][2][13]
   hold/func/FF    0.007419 ns, wbk_in_data[35] to u_bus_pipeline.stage1_data[35]
   drop/VDD        0.96043 % (at most 3), 6.72 mV at u_bus_pipeline.stage1_data[161]
   drop/VSS        0.83986 % (at most 3), 5.88 mV at u_horizontal_filter.tap_pixel_high[179]
   die_area_um2    29917.1   cell_area_um2 12283.0   placed_cells 77639
   mutants 28 of 30, control 16 of 20, lines 99.4 %, branches 99.2 %

The worst setup path at SS runs from a crossbar register through the
vertical filter's multiplier, 13 logic cells, 5 of them LVT and 8 SLVT:

.. code-block:: text

      0.3021 ^ u_bank_crossbar.out_tap[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      0.3696 v u_bank_crossbar.out_tap[151]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      0.4335 ^ u_vertical_filter._11821_/Y (INVx1_ASAP7_75t_L)
      ...
      0.8799 ^ u_vertical_filter.product_high[1][0][2][13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.9338 ^ u_vertical_filter.product_high[1][0][2][13]$_DFF_P_/CLK
     -0.0200   clock uncertainty
      0.0109   clock reconvergence pessimism
     -0.0311   library setup time
      0.0138   slack (MET)

The worst hold path at FF is a bus entry bit through its one delay cell and
its port buffer:

.. code-block:: text

      0.1608 v input external delay (reference register's early arrival)
      0.2022 v bus_entry_delay_4768929/Y (HB4xp67_ASAP7_75t_R)
      0.2160 v input5713/Y (BUFx2_ASAP7_75t_R)
      0.2160 v u_bus_pipeline.stage1_data[35]$_DFF_P_/D
      0.1925 ^ u_bus_pipeline.stage1_data[35]$_DFF_P_/CLK
      0.0080   clock uncertainty
      0.0074   slack (MET)

The sign-off command reads this bit 8.3 ps below the flow's own
extraction (+15.7 ps), so the hold ECO's 10 ps margin on the flow's figure
leaves +7.4 ps at sign-off.

``signoff run signoff/bufflehead_rsz_compact.toml --release`` on the same
checkout then gave SIGNOFF PASS with the release bars (29 checks passed, the
record among them, in 23 minutes), and the derivative's recorded figures
were committed in ``runs/signoff.csv``. CI (``.ci/run`` with an empty HOME in
a fresh clone of commit f91d542, whose code is the release's) passed in 27
minutes.
