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
