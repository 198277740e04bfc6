.. ----------------------------------------------------------------------------
.. wide.rst    Run record: the wide derivative
.. ----------------------------------------------------------------------------

=================================
Run record: wide derivative
=================================

1. Outline and floorplan
========================

The wide derivative was laid out from the release 1.2 sources with
``MAX_OUT_WIDTH`` = 1024 (``make GRADE=wide final``, eight threads). Its
first synthesis has 68,213 cells and 17,032 registers. The floorplan stage
counts 17,024 flops as scan flops, 11,701.4 um2 of standard cells and
14,348.0 um2 of macros, which at 60% give a core of 43,415.7 um2. The 2:1
core on whole sites and rows is 294.678 x 147.42 um (546 rows), in a die of
298.998 x 151.74 um (45,370 um2), and it is frozen in
``flow/settings_wide.tcl``. The floorplan check reads a starting utilization
of 60.4% with the well taps.

The banks are 84 um tall, 86 um with the halo above them, so they stand in
one row against the south edge under a north band of 61.4 um. The table
gives the widths across the core, west to east, each from macro edge to
macro edge as in the grades.

================================  =========  ====================================
Stretch                           Width      Holds
================================  =========  ====================================
West band                         20.0 um    bus stage 1, APB, resets, pixel input
Banks 0 and 1 (MY, R0)            16.72 um   each bank
Pin channel (four)                14.0 um    two banks' registers and hold cells
Backs of two pairs (two)          4.0 um     the halos alone
Filter channel                    22.0 um    crossbar, vertical filter
East region                       21.67 um   descriptor port, bus stage 2
Descriptor macros                 33.25 um   descriptor queue, stacked R0
================================  =========  ====================================

The pin channels keep the width of the grades, and their rows stand 84 um
tall with an end cap at both ends. The horizontal filter, the sequencer, the
colour matrix, the conversion and the tensor output take the north band.
After detailed placement the north band and the bank row are 52% filled,
the west band 38% and the east region 40%. The pins come from
``flow/pins_wide.txt`` (``make GRADE=wide pin-table``), the release 1.2 pins
in their order along each edge. The four banks of release 1.2's lower row
anchor the south edge's mapping at the outer banks of each half of the row
(bank 0 at bank 0, bank 1 at bank 3, bank 2 at bank 4, bank 3 at bank 7), so
the clock pin stays below the filter channel and the descriptor pins between
the last bank and the descriptor macros. The largest move off the mapped
position was 0.94 um. The spare grid is 12 by 6,
24.6 um apart, which gives 40 grid clusters beside 19 unit clusters.

2. Runs
=======

Run 55 was the trial in this frame, with the pins placed by the interface
rules and the settings of the compact derivative. Each run below kept the
changes of the one before, apart from run 57.

====  ===========================================================  ======  ======  ========  ========  ======
Run   Change                                                       Setup   Hold    Overflow  Area      Placed
                                                                                             (um2)     cells
====  ===========================================================  ======  ======  ========  ========  ======
55    trial, scan output buffers kept from repair                  -25.9   +10.0   n/r       n/r       n/r
56    scan output buffers open to repair                           +11.1   +10.0   2         12,984    82,334
57    run 56 with the pin channel rows removed                     +11.8   n/r     32        13,040    82,069
58    release 1.2 pin table                                        +11.6   +9.9    3         13,003    82,420
59    line buffer macros derated by 10%                            +11.4   +10.0   1         12,965    81,906
60    design repair after hold repair                              +11.4   +10.0   8         12,965    81,898
====  ===========================================================  ======  ======  ========  ========  ======

Slack is the flow's own at SS and FF in ps, overflow the gcell edges over
the adjusted capacity after global routing, all with free tracks. Every run
routed with no router violation and no unrouted net. Runs 55 to 57 were
built from commit 9bbe481 with the derivative's settings in the working
tree, and runs 58 to 60 from commits ad6275d, 51ace09 and b4b8939. Run 60's
final DEF is the derivative's digest (``runs/wide_digest.sha256``). Figures
marked n/r were overwritten before they were read.

2.1 Scan outputs
----------------

In run 55 setup repair after detailed placement stopped at -68 ps on
``scan_out[31]``, whose chain ends in the easternmost stripe, about 270 um
from its pin at the west end of the south edge. The repair works on the
worst endpoint first, and while that one did not move it left the others.
The detailed placement ended at -56.9 ps on the colour matrix, against
+8.1 ps in the 1.475 GHz grade, and the layout at -25.9 ps with 213 failing
endpoints (TNS -1.43 ns). The output's port buffer was kept from repair,
as every port buffer of the derivatives is, so the long wire behind it could
not be buffered. With the scan outputs' buffers open to repair
(``free_port_buffers``) detailed placement ended at +20.2 ps and the layout
at +11.1 ps.

Run 55's hold ECO also stopped at first, on a bus entry bit whose only
candidate pin of the guard lay at its kept port buffer. The ECO now passes
over the pins of kept cells.

2.2 Pin channels
----------------

Run 57 removed the 9.94 um rows of the four pin channels, so that the bank
registers and their hold cells stood in the north band and only wires ran
down the channels. Global routing then ended with 32 gcell edges over the
adjusted capacity against 2, and a spare flop was resized, which the final
stage failed. The map over all layers read as below. The channels keep
their rows.

==================  ==========  ==========  ==========
Map, all layers     Run 56      Run 57      Run 60
==================  ==========  ==========  ==========
Mean                40.4%       43.5%       40.4%
99th percentile     120.6%      127.2%      113.7%
Hottest tile        149.5%      170.4%      154.9%
Tiles over 100%     118         179         114
==================  ==========  ==========  ==========

2.3 Macro derate and slew
-------------------------

The constraints named ``fakeram_256x64`` for the 10% derate of the SRAMs,
so runs 55 to 58 timed the 256x128 banks at the 5% of the standard cells.
The sign-off command's early run failed on the missing cell, and the
constraints now derate every SRAM by its pattern (run 59). The three
released layouts rebuilt to their digests with the new constraints.

The sign-off command's slack and electrical checks on run 59 passed setup
(+8.4 ps) and hold (+7.6 ps) and failed two pins on slew at SS:

.. code-block:: text

   slew/func/SS: 2 pins over; worst hold14331/Y 0.4529 ns (at most 0.32),
                 hold14344/Y 0.4505 ns (at most 0.32)

Each was an ``HB1xp67`` that hold repair had put at global routing on a write
data bit of the descriptor queue, beside the pin of the upper macro, driving
the same pin of the lower macro 50 um away. Design repair after hold repair
(``repair_after_hold``, run 60) made both ``BUFx2``, and the same checks then
passed.

3. Layout of run 60
===================

The layout holds 81,898 placed standard cells in 12,965 um2, 1,003 of them
spare cells (103.2 um2), with 4,166 delay cells, 4,998 hold cells in all and
1,272 clock buffers. SLVT cells are 7.7% of the cells, after threshold
recovery kept 4,829 of 7,128 swaps to LVT. The 32 chains hold 533 or 534
flops. The router's usage by layer is given beside the 1.475 GHz grade's base.

======  ======  ======
Layer   Run 25  Run 60
======  ======  ======
M2      18.0%   16.6%
M3      24.0%   23.4%
M4      36.0%   35.6%
M5      13.9%   12.6%
M6      36.0%   37.2%
M7      15.9%   14.9%
======  ======  ======

The hottest tiles of the map (``wide_congestion_run60.png``) lie on M3 in
the east region, beside the write data pins of the upper descriptor macro,
and in the north band above the first pin channel, where the horizontal
filter's arithmetic meets its write data, as in the grades' west band. M6
reaches 122% at the foot of the second pin channel, where the read data of
banks 2 and 3 leave for the crossbar.

The worst setup path of each class at SS, from ``make GRADE=wide
path-classes`` on the flow's extraction, is given below in ps.

=====================  ======  ==============  ======  =======  ======
Class                  Slack   Logic (cells)   Delay   Capture  Margin
                                               cells
=====================  ======  ==============  ======  =======  ======
Gate enables           +36.8   17.7 (1)        0       169.4    -90.2
Bus entry              +43.2   58.8 (1)        101.7   280.3    -46.3
Bus exit               +55.1   105.8 (2)       0       286.1    -8.7
Pixel input            +17.4   510.5 (18)      0       293.5    -32.5
Descriptor port        +34.7   525.2 (14)      0       285.1    -30.1
SRAM read, crossbar    +11.4   542.3 (14)      0       290.9    -27.8
Multiplier, matrix     +11.8   493.5 (14)      0       284.6    -17.7
Conversion             +11.9   247.1 (9)       0       271.3    -53.3
Sequencer              +11.6   554.9 (15)      0       282.5    +3.4
=====================  ======  ==============  ======  =======  ======

Hold at FF was +10.0 ps or more in every class, and the worst bus entry bit
held +12.9 ps. The register arrivals of ``clk`` ran from 303.9 to 353.3 ps at
SS (mean 332.1 ps) and from 188.1 to 216.3 ps at FF (mean 205.5 ps). Bus
stage 1 stood 4.6 ps before the mean at SS and 3.7 ps after it at FF. Every
bus entry bit took one ``HB4xp67``, 335 of them short of the 16 ps target on
the estimate before routing, and the hold ECO placed 71 cells.

4. Area budget
==============

The first synthesis of the derivative gives 68,213 cells with 17,032
registers, against 65,764 cells with 16,060 registers for release 1.2 (both
by the same synthesis script at eight threads). The derivative's routed
layout was counted by ``scripts/area_budget.py`` on the final DEF and netlist
of the release run (the DEF of run 60), beside the Run record: area budget of
the release 1.2 base. The table gives the placed standard cells by kind.

=====================  ================  ================  =========
Kind                   1.475 GHz base    Wide derivative   Change
                       (um2, cells)      (um2, cells)      (um2)
=====================  ================  ================  =========
Logic                  5,364.1, 49,280   5,471.2, 50,762   +107.1
Flops                  5,893.4, 16,071   6,255.5, 17,036   +362.1
Clock gates            75.4, 128         78.6, 144         +3.2
Clock tree buffers     145.2, 882        161.4, 1,272      +16.2
Repair buffers         391.7, 5,355      528.2, 6,842      +136.5
Scan enable tree       75.4, 701         74.2, 673         -1.2
Delay cells            349.6, 5,282      292.2, 4,166      -57.4
Spare cells            98.0, 952         103.2, 1,003      +5.2
Total                  12,392.7, 78,651  12,964.6, 81,898  +571.9
Macros, apart          8,730.1, 10       14,348.0, 10      +5,617.9
=====================  ================  ================  =========

The units that the derivative changes are given below in um2, the rest
within 40 um2 of the base.

===================  ========  ========  ========================================
Unit                 Base      Wide      Cause
===================  ========  ========  ========================================
u_line_buffer        586.4     1,174.3   120-bit write and 60-bit hold registers
                                         per bank, reuse tags (350 um2 of flops),
                                         the capture selections, 16 more gates
u_bank_crossbar      295.9     319.1     repair buffers on the longer read wires
u_bus_pipeline       605.0     626.7     repair buffers across the wider die
u_horizontal_filter  3,144.0   3,084.6   fewer delay cells
===================  ========  ========  ========================================

The repair buffers grow by 1,487 cells, most of them on the longer wires of
the wider die (the bus, the crossbar and the scan outputs), and the delay
cells fall by 1,116, because the chains are ordered by clock gate as in the
compact derivative. The 571.9 um2 of added standard cells stay inside the
specification's estimate of 13,000 um2 (section 19.9).

5. Checks
=========

The following were run on run 60's layout.

=============================================  ==========================================
Check                                          Result
=============================================  ==========================================
``make GRADE=wide early``                      5 checks passed (early run's best verdict)
``signoff run ... --only slack,electrical``    passed, +10.2 ps setup at SS, +8.7 ps hold
                                               at FF
``make GRADE=wide check-floorplan``            7 passed, starting utilization 60.4%
``make GRADE=wide check-route``                passed, 87,706 nets
``make GRADE=wide check-spares``               4 passed, 59 clusters
``make GRADE=wide compare-lef``                1,654 pins in side, layer and order
``make GRADE=wide equivalence``                equivalent to the RTL at 1024 pixels
``signoff run ... --only power,ir``            passed, static drop 0.85% on VDD and
                                               0.69% on VSS
=============================================  ==========================================

The static drop was taken at 2.4 mW per 256x128 macro and 1.5 mW per 64x256
macro, from the sign-off command's workload on the final netlist. Its worst
VDD point lies at a bus stage 1 register in the south-west corner (5.94 mV)
and its worst VSS point at a clock tree buffer in the north band (4.85 mV),
against 18.9 mV allowed. The SRAM figures rest on the kit's typical-only
views and are estimates.

The project's power run (``make GRADE=wide power-run``) on run 60's routed
netlist at TT gives the figures below beside the 1.475 GHz grade's release
1.2 layout. Block power counts the standard cells and the SRAMs without the
pass-through stages.

=====================================  ==============  ==============  ==============
Figure                                 Limit           Release 1.2     Run 60
=====================================  ==============  ==============  ==============
Idle block power                       3.418 mW        2.438 mW        2.508 mW
Sustained block power                  44.752 mW       44.116 mW       40.131 mW
Sustained SRAM power                                                   7.283 mW
Idle / full-load cell power            15%             3.7%            3.7%
Half-load / full-load cell power       60%             52.4%           52.4%
=====================================  ==============  ==============  ==============

Sustained power falls by 4.0 mW against release 1.2, as the plan expected
from the halved macro accesses, and idle power rises by 0.07 mW with the
wider die and the added flops.

A clean worktree of commit 87da012 rebuilt run 60 to its digest at eight
threads, and the 1.475 GHz base, the 1.6 GHz grade and the compact derivative
to theirs. The whole sign-off run, scan shift, the four-state checks, gate
timing on the netlists and the views were run on this layout in the release
run (section 6).

6. Release run
==============

A first ``make signoff-wide`` from a clean checkout of commit 1dfb29d gave
SIGNOFF PASS and passed every project check but the abstract comparison. That
check builds the 1.475 GHz grade's abstract in a second make, which took the
wide derivative's macro list from the environment and failed its synthesis
on the 256x64 bank wrapper. The working builds had that abstract already, so
the fault showed only in a clean checkout. Commit a13019d drops the two
variables from the environment for every other grade.

Run 61 is ``make signoff-wide`` from a clean checkout of commit a13019d, with
``build/`` a link to an empty folder and eight threads. It built the
derivative, found its final DEF equal to ``runs/wide_digest.sha256`` (run
60's), and the sign-off command gave SIGNOFF PASS for
``signoff/bufflehead_rsz_wide.toml`` with ``--record`` (28 checks passed,
in 33 minutes). The project checks that followed ran while the machine's
disk filled with the builds of earlier runs: scan shift, both four-state
checks, gate timing, the route and spare checks and the gated-flop and SLVT
shares passed, and the abstract comparison, the power run, the views and the
floorplan check stopped on writes that found no space. With the old builds
removed, those four were run again on the same build (``make GRADE=wide
compare-lef targets views check-floorplan``). Every project check then
passed: the abstract comparison by side and order
(1,654 pins), the route check, scan shift through all 32 chains of 533 or
534 flops, both four-state checks, gate timing on the RTL and both netlists,
the spare check (59 clusters), 98.0% of flops gated, 7.7% SLVT, the power
ratios (3.7% idle, 52.4% half load) and limits (2.508 and 40.131 mW), the
views with their read-back, and the floorplan check at 60.4%. A second clean
checkout of the same commit rebuilt the 1.475 GHz base, the 1.6 GHz grade
and the compact derivative to their digests at eight threads (7 minutes).

The sign-off command's figures are given below.

.. code-block:: text

   setup/func/SS   0.010225 ns, ten_tready to u_tensor_output.count[4]
   hold/func/FF    0.008719 ns, wbk_in_data[7] to u_bus_pipeline.stage1_data[7]
   drop/VDD        0.84829 % (at most 3), 5.94 mV at u_bus_pipeline.stage1_data[77]
   drop/VSS        0.69343 % (at most 3), 4.85 mV at clkbuf_leaf_20_clk
   die_area_um2    45370.0   cell_area_um2 12964.6   placed_cells 81898
   mutants 27 of 30, control 16 of 20, lines 99.2 %, branches 99.0 %

The worst setup path at SS enters on ``ten_tready`` at its 305 ps budget,
counted from the reference register's arrival, and runs through the output
FIFO's count adder, 8 logic cells:

.. code-block:: text

      0.3367   reference register clock arrival
      0.6417 v input external delay
      0.6664 v input6984/Y (BUFx3_ASAP7_75t_SL)
      0.6792 ^ u_tensor_output._10248_/Y (INVx3_ASAP7_75t_SL)
      ...
      0.8896 ^ u_tensor_output._11868_/Y (AND2x2_ASAP7_75t_SL)
      0.8897 ^ u_tensor_output.count[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      0.9533 ^ u_tensor_output.count[4]$_DFF_P_/CLK
     -0.0200   clock uncertainty
     -0.0334   library setup time
      0.0102   slack (MET)

The worst hold path at FF is a bus entry bit through its one delay cell and
its port buffer:

.. code-block:: text

      0.1827 v input external delay (reference register's early arrival)
      0.2240 v bus_entry_delay_5049950/Y (HB4xp67_ASAP7_75t_R)
      0.2379 v input7474/Y (BUFx2_ASAP7_75t_R)
      0.2380 v u_bus_pipeline.stage1_data[7]$_DFF_P_/D
      0.2129 ^ u_bus_pipeline.stage1_data[7]$_DFF_P_/CLK
      0.0080   clock uncertainty
      0.0083   library hold time
      0.0087   slack (MET)

The sign-off command reads the worst setup 1.2 ps and the worst hold 1.3 ps
below the flow's own extraction (+11.4 and +10.0 ps).

``signoff run signoff/bufflehead_rsz_wide.toml --release`` on the same
checkout then gave SIGNOFF PASS with the release bars (29 checks passed, the
record among them, in 35 minutes), and the derivative's recorded figures
were committed in ``runs/signoff.csv``.
