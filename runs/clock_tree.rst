.. ----------------------------------------------------------------------------
.. clock_tree.rst    Run record: clk tree by segment, power and port hold
.. ----------------------------------------------------------------------------

====================================
Run record: clock tree by segment
====================================

1. Layouts and method
=====================

The clk tree was measured on three routed layouts. The release 1.2 base
layout is the database of the release 1.2 build, unchanged, and its final
DEF has the digest in ``runs/base_digest.sha256`` (``1755b486``). The
functional constraints (the SRAM derate pattern) and the synthesis script
(the macro views of a derivative) have changed since that build, so make
would rebuild the layout. It was therefore measured as it stands, with its
database and parasitics named old on the make command line. The compact and
wide derivatives were rebuilt for this run with ``make GRADE=compact
THREADS=8 final`` and ``make GRADE=wide THREADS=8 final``, and both matched
their digests (``a9cb1c91`` and ``7c97f75e``) in ``make GRADE=...
check-base``. The commands were::

   make LEVEL=base -o build/flow/final.odb -o build/flow/final.spef clock-segments
   make GRADE=compact clock-segments
   make GRADE=wide clock-segments
   make LEVEL=base -o build/flow/final.odb power-run
   make GRADE=compact -o build/compact/flow/final.odb power-run
   make wide-sources
   make GRADE=wide -o build/wide/flow/final.odb power-run

``make clock-segments`` runs one timing session for each corner on the
routed database, with the functional constraints, the layout's extracted
parasitics and the constraints' derates (5 % on cells and nets, 10 % on the
SRAM cells). From every register and SRAM clock pin on clk it walks back to
the clk port and records each buffer and clock gate on the way, with its cell
delay and the wire delay into it, as late arrivals at SS and early arrivals
at FF. The clock pins of the gates belong to the tree and are not counted as
sinks. The session then removes the derates and reads every arrival again.
``scripts/clock_segments.py`` divides each path into the segments of the
following table.

=========================  ====================================================
Segment                    Cells
=========================  ====================================================
Port to root buffer        Wire from the port, with the port's driving cell,
                           and the root buffer
Trunk buffers              Buffers after the root up to the first gate, or all
                           of them on a path without a gate
Unit gate                  First gate on the path (``*.u_unit_gate.u_icg``,
                           or a bus stage or counter gate that stands first)
Buffers between gates      Buffers from the first gate to the second
Stage gate                 Second gate on the path
Leaf buffers               Buffers after the last gate
Wire into the clock pin    Wire from the last cell to the register
=========================  ====================================================

Every figure of sections 2 to 4 counts the registers alone. The SRAM clock
pins are given as offsets in section 3.

The report stops with exit status 1 on a missing, truncated or unparsed
table, a register without a clock path, an empty segment table, or hold
parts that do not add up to the timed need. On the base layout's FF table
cut at 200,000 bytes it stopped with this line::

   clock_segments: build/clock_segments/truncated_FF.tsv ends inside a line

Its tests (``tests/test_clock_segments.py``) cover the other cases on small
made-up tables. The timing session stops where the layout has more macros
than clock pins of SRAMs, as it did on the wide layout with the banks'
timing view left out (10 macros in the layout, but 2 SRAM clock pins on
clk).

2. Insertion by segment
=======================

The two tables give each segment's mean delay, cell and wire together, over
the registers whose path has the segment, and in parentheses the segment's
share of the summed insertion of all registers. The first table is the late
arrival at SS.

=========================  ==============  ==============  ==============
Segment at SS (ps)         Base            Compact         Wide
=========================  ==============  ==============  ==============
Port to root buffer        45.7 (15.8 %)   45.4 (15.0 %)   48.1 (14.5 %)
Trunk buffers              105.5 (36.5 %)  110.5 (36.4 %)  127.2 (38.3 %)
Unit gate                  27.8 (9.6 %)    30.0 (9.8 %)    25.0 (7.5 %)
Buffers between gates      44.0 (10.3 %)   54.0 (8.7 %)    59.1 (11.5 %)
Stage gate                 23.4 (7.1 %)    24.2 (7.1 %)    23.0 (6.1 %)
Leaf buffers               58.9 (19.9 %)   69.5 (22.5 %)   73.1 (21.6 %)
Wire into the clock pin    2.3 (0.8 %)     1.6 (0.5 %)     1.6 (0.5 %)
Mean insertion             289.0           303.3           332.1
=========================  ==============  ==============  ==============

The second table is the early arrival at FF.

=========================  ==============  ==============  ==============
Segment at FF (ps)         Base            Compact         Wide
=========================  ==============  ==============  ==============
Port to root buffer        21.4 (13.8 %)   21.2 (13.1 %)   22.1 (12.4 %)
Trunk buffers              59.7 (38.6 %)   63.3 (39.3 %)   74.4 (41.6 %)
Unit gate                  14.7 (9.4 %)    14.6 (9.0 %)    12.3 (6.9 %)
Buffers between gates      23.6 (10.4 %)   28.5 (8.6 %)    31.7 (11.5 %)
Stage gate                 11.4 (6.5 %)    11.8 (6.5 %)    11.1 (5.5 %)
Leaf buffers               31.7 (20.0 %)   37.1 (22.6 %)   39.1 (21.5 %)
Wire into the clock pin    1.9 (1.2 %)     1.3 (0.8 %)     1.4 (0.8 %)
Mean insertion             154.5           161.0           179.0
=========================  ==============  ==============  ==============

Over half of the insertion lies ahead of the first gate, in the root buffer
and the trunk that every register shares. The two gates take 12 % to 17 %,
and the buffers below them the rest. Wires carry 17 % of the base layout's
insertion at SS (48.7 of 289.0 ps) and 22 % at FF. The derivatives' trunks
and leaves are longer. At SS the wide derivative's trunk takes 21.7 ps and
its leaves 14.2 ps more than the base's, with 0.67 more cells on a mean
path, which is most of its 43 ps over the base.

The number of registers of each path kind is given in the next table.

=========================  ========  ========  ========
Path kind                  Base      Compact   Wide
=========================  ========  ========  ========
Two gates                  14,051    14,051    14,997
One gate                   1,752     1,752     1,778
No gate                    100       93        103
All registers on clk       15,903    15,896    16,878
=========================  ========  ========  ========

In the base layout the one-gate paths are the two bus stages (512
registers each), 433 registers behind a unit gate alone, the colour matrix
staging registers (199) and the APB counters (96). The 433 have a unit gate
and no stage gate. For the others the one gate is their own stage or counter
gate, which stands first on the path and is counted as the unit gate above.

3. Arrival spread
=================

The following table gives the register clock arrival with the derates, the
mean without them, and the number of cells from the port to a register.

=======  ======  ======  ======  ======  =====  ==========  ==========
Layout   Corner  Mean    Min     Max     Std    No derate   Cells
=======  ======  ======  ======  ======  =====  ==========  ==========
Base     SS      289.0   275.3   298.8   3.8    275.2       7.88, 9
Base     FF      154.5   142.1   165.3   3.3    162.6       7.88, 9
Compact  SS      303.3   275.5   320.2   5.3    288.8       7.61, 9
Compact  FF      161.0   145.5   176.8   3.6    169.5       7.61, 9
Wide     SS      332.1   303.9   353.3   4.7    316.3       8.55, 10
Wide     FF      179.0   165.3   189.3   3.5    188.4       8.55, 10
=======  ======  ======  ======  ======  =====  ==========  ==========

Arrivals are in ps, and the cells are given as mean and most. The derates
move the mean by 5 % at both corners (13.8 ps later at SS and 8.1
ps earlier at FF on the base layout).

The offsets of the bus stages and the SRAM clock pins from the mean register
arrival of each corner are given in the next table, as the mean of the group
and its range in ps.

=====================  ========================  ========================  ========================
Group                  Base                      Compact                   Wide
=====================  ========================  ========================  ========================
Bus stage 1, SS        -7.4 (-12.5 to +4.3)      -13.2 (-26.1 to -7.1)     -4.6 (-17.0 to -1.8)
Bus stage 1, FF        -4.6 (-9.2 to +5.0)       +1.3 (-5.2 to +5.4)       +2.6 (-6.3 to +4.1)
Bus stage 2, SS        +0.5 (-8.4 to +5.3)       +3.0 (-18.9 to +12.9)     +1.2 (-11.2 to +5.4)
Bus stage 2, FF        +7.4 (+0.9 to +10.8)      +2.9 (-5.7 to +9.5)       +6.7 (-0.4 to +9.2)
SRAM clock pins, SS    -7.6 to +4.5              -18.3 to +6.7             -13.3 to +2.2
SRAM clock pins, FF    -7.6 to -2.2              -9.2 to -1.8              -10.5 to -0.8
=====================  ========================  ========================  ========================

The bus stages are the groups ``u_bus_pipeline.stage1_*`` and
``u_bus_pipeline.wbk_out_*``. The SRAM offsets rest on the typical-only SRAM
views, which stand in at every corner.

4. Buffers and gates by level
=============================

The next table counts the cells of the clk tree by level, the root buffer
being level 1, as BUFx4, BUFx8 and BUFx12 buffers (all SLVT) and clock gates.

=====  =====================  =====================  =====================
Level  Base                   Compact                Wide
=====  =====================  =====================  =====================
1      0 / 0 / 1 / 0          0 / 0 / 1 / 0          0 / 0 / 1 / 0
2      0 / 1 / 0 / 0          0 / 0 / 1 / 0          0 / 0 / 1 / 0
3      0 / 1 / 2 / 0          7 / 2 / 0 / 1          0 / 6 / 0 / 0
4      2 / 3 / 3 / 4          10 / 2 / 1 / 5         5 / 7 / 0 / 3
5      8 / 9 / 6 / 8          35 / 8 / 0 / 20        10 / 5 / 2 / 8
6      40 / 26 / 7 / 33       40 / 21 / 12 / 47      42 / 14 / 2 / 24
7      37 / 76 / 41 / 67      329 / 91 / 23 / 50     45 / 31 / 21 / 45
8      138 / 348 / 80 / 16    356 / 149 / 1 / 5      323 / 125 / 18 / 55
9      19 / 14 / 0 / 0        24 / 6 / 0 / 0         446 / 149 / 1 / 9
10                                                   6 / 0 / 0 / 0
All    244 / 478 / 140 / 128  801 / 279 / 39 / 128   877 / 337 / 46 / 144
=====  =====================  =====================  =====================

Levels 1 and 2 hold one buffer each in all three layouts, so every register
is reached through two buffers in series before the tree branches. The base
tree holds 862 buffers, the compact tree 1,119 and the wide tree 1,260. The
derivatives' settings give the tree builder BUFx4 and BUFx8 only, so most of
their buffers are BUFx4. Their BUFx12 cells besides the root were not traced
to the step that placed them. The gates come in sizes from ICGx1 to
ICGx8DC and in all three threshold flavours.

5. Power of the tree
====================

The project's power script (``scripts/power_ratios.py``) already splits the
power of each window by class, and the figures below are its summary
report's. The clock buffer class holds every buffer and inverter reached
from the clk and pclk ports through buffers and clock gates, and the clock
gate class every ICG cell. Each cell's figure holds its internal power, its
leakage and the switching power of the net that it drives, so the switching
of the clock nets below the root buffer is counted with their wires and the
register clock pins that they load. Not counted are the port net up to the root buffer, the internal
power of the register clock pins (counted with the registers) and the SRAM
clock pins (the class macro clock), and, like every block figure, the bus
stages' own tree. The pclk tree's buffers are counted and draw 0.022 mW in
the base layout. The following table gives the figures at TT in mW.

==============================  ===========  ===========  ===========
Window and figure               Base         Compact      Wide
==============================  ===========  ===========  ===========
Idle, clock buffers             0.761        0.687        0.847
Idle, clock gates               0.030        0.026        0.024
Idle, tree                      0.791        0.713        0.871
Idle, block                     2.437        2.331        2.508
Idle, tree share of block       32.5 %       30.6 %       34.7 %
Idle, tree share of cells       68.9 %       68.4 %       71.5 %
Sustained, clock buffers        6.858        6.740        7.221
Sustained, clock gates          0.827        0.741        0.665
Sustained, tree                 7.685        7.481        7.886
Sustained, block                44.116       44.112       40.131
Sustained, tree share of block  17.4 %       17.0 %       19.7 %
Sustained, tree share of cells  24.8 %       24.1 %       24.0 %
==============================  ===========  ===========  ===========

Block power is standard cells and SRAMs without the pass-through bus, and
its SRAM part is an estimate from typical-only views. The clock buffers
that feed more than one unit, which the script books as the clock root, draw
0.516 mW in the base layout in every window, two thirds of the idle tree
power. The compact tree draws less than the base tree with 257 more buffers,
most of them BUFx4. The wide derivative's power run needs its patched
sources, which ``make wide-sources`` writes and the power target does not
make itself.

6. Hold need at the input ports
===============================

The functional constraints give every core input a hold delay of 0 ps,
counted from the clock arrival at a reference register that
``at_mean_arrival`` picks: the register, neither a macro nor a clock gate,
whose arrival midway between early and late lies nearest the mean of all
registers at the session's corner. The register is picked when the
constraints are read. The flow's timing sessions, the final stage among
them, read the constraints before the parasitics, so the pick rests on
arrivals without any wire delay, and the register picked is then timed with
the parasitics. The next table gives the register that each FF session timed
the ports against, and the one that the same rule picks once the parasitics
are read, each with its early arrival against the mean.

=======  ==================================================  ==============================================================
Layout   Reference as timed                                  Picked with the parasitics read
=======  ==================================================  ==============================================================
Base     ``u_vertical_filter.product_high[0][2][0][10]``,    ``u_tensor_output.entry_data[57]``, +0.2 ps
         -3.7 ps
Compact  ``u_line_buffer.bank[3].data_out[13]``, +5.9 ps     ``u_color_matrix.product_high[0][2][2][13]``, +0.4 ps
Wide     ``u_descriptor_queue.load_data[22]``, +3.7 ps       ``u_horizontal_filter.g_command[1].stored[13]``, -0.1 ps
=======  ==================================================  ==============================================================

A reference that is late makes every input's hold that much easier and its
setup that much harder. The flow's sessions thus see the base layout's port
hold 3.9 ps harder, and the derivatives' 5.5 and 3.8 ps easier, than a
session that reads the parasitics first. The sign-off command's help
describes reading the constraints after extraction, but its reports were not
compared in this run.

The worst hold endpoint of each input interface at FF, in the session above,
is split by cause in the next table for the base layout, in ps.

=============================================  =========  ==========  =========
Part of the hold need at FF                    Pixel      Descriptor  Bus
=============================================  =========  ==========  =========
Derate, 5 % early on the reference register    7.9        7.9         7.9
Derate, 5 % late on the capture register       8.3        8.6         8.0
Capture register later than the reference      0.8        5.8         -4.9
Pin capacitance range, early to late           6.1        7.1         7.2
Hold uncertainty                               8.0        8.0         8.0
Library hold time                              -1.3       2.7         2.5
Reconvergence credit                           0.0        0.0         0.0
Hold need                                      29.8       40.1        28.7
Data path without delay cells                  40.8       2.8         4.1
Delay cells (count)                            0.0 (0)    49.3 (2)    34.7 (1)
Slack                                          10.9       12.0        10.1
=============================================  =========  ==========  =========

The endpoints are ``pix_tlast`` into ``u_pixel_input.g_skid[1].stored[192]``,
``desc_data[8]`` into ``u_descriptor_port.beat_data[8]`` and
``wbk_in_data[175]`` into ``u_bus_pipeline.stage1_data[175]``. The two
derates are 5 % of the reference register's early insertion (158.7 ps
without derate) and of the capture register's late insertion (161.0 to
171.6 ps). The skew row compares the two registers midway between early and
late without derate. The row after it is what remains of the gap between
the early and the late arrival without derate. It comes from the Liberty pin
capacitances, which are given as ranges (an ICG clock pin holds 4.46 to
7.07 fF at FF), and the timer loads early arrivals with the low end and late
arrivals with the high end. The timer gives port paths no reconvergence
credit, although the reference and capture paths share the root and the
trunk. In the base layout the slack of every interface stands just above the
10 ps that hold repair (``hold_margin``) and the hold ECO
(``eco_hold_margin``) aim at, so the delay cells and the port buffers make
up the need and that margin. These lines of the segment report show it::

   descriptor: desc_data[8] into u_descriptor_port.beat_data[8]$_DFF_P_/CLK
     capture register +2.2 ps from the FF mean
     reference u_vertical_filter.product_high[0][2][0][10]$_DFF_P_/CLK, -3.7 ps from the FF mean
   hold need                                       29.8        40.1        28.7
   delay cells                                      0.0        49.3        34.7

The derivatives' worst port endpoints are split alike in the next table, in
ps.

=============================  =====  ======  =====  =====  ======  =====
Part                           Compact               Wide
-----------------------------  --------------------  --------------------
\                              Pixel  Descr.  Bus    Pixel  Descr.  Bus
=============================  =====  ======  =====  =====  ======  =====
Derate, both registers         17.9   17.5    17.9   19.3   19.1    19.6
Capture later than reference   -1.6   -9.6    -1.9   -4.2   -9.8    1.2
Pin capacitance range          7.0    7.2     7.6    6.0    7.5     7.3
Hold uncertainty               8.0    8.0     8.0    8.0    8.0     8.0
Library hold time              7.4    3.8     8.2    6.6    3.1     7.2
Hold need                      38.7   26.8    39.8   35.8   28.0    43.4
Data path without delay cells  13.5   13.7    15.2   12.5   59.8    16.3
Delay cells                    52.2   31.7    40.3   44.0   0.0     40.0
Slack                          26.9   18.6    15.7   20.7   31.8    12.9
=============================  =====  ======  =====  =====  ======  =====

Across the layouts, the derate over the insertion is 16 to 20 ps of every
need, the uncertainty 8 ps and the capacitance range 6 to 8 ps. The skew
between the two registers ranges from -10 to +6 ps, and it follows the
reference register that was picked, which in the derivatives stands 4 to
6 ps after the mean.

7. Release 1.6 tree
===================

The same measurement on the release 1.6 layout of the 1.475 GHz grade (run
71, the DEF of release run 74, ``make clock-segments``) gives the table
below beside the release 1.2 base. The tree keeps release 1.2's depth, with
SLVT ``BUFx4`` and ``BUFx8`` buffers below the ``BUFx12`` root and the SRAM
clocks one buffer up the tree (Run record: release 1.6, 1.475 GHz grade
revision).

=========================  ==============  ==============  ==============  ==============
Segment (ps)               1.2, SS         1.6, SS         1.2, FF         1.6, FF
=========================  ==============  ==============  ==============  ==============
Port to root buffer        45.7 (15.8 %)   38.9 (13.2 %)   21.4 (13.8 %)   18.7 (11.9 %)
Trunk buffers              105.5 (36.5 %)  88.9 (30.1 %)   59.7 (38.6 %)   47.8 (30.5 %)
Unit gate                  27.8 (9.6 %)    35.0 (11.8 %)   14.7 (9.4 %)    18.8 (11.9 %)
Buffers between gates      44.0 (10.3 %)   62.7 (14.2 %)   23.6 (10.4 %)   34.5 (14.8 %)
Stage gate                 23.4 (7.1 %)    23.5 (7.0 %)    11.4 (6.5 %)    11.4 (6.4 %)
Leaf buffers               58.9 (19.9 %)   70.1 (23.1 %)   31.7 (20.0 %)   37.8 (23.5 %)
Wire into the clock pin    2.3 (0.8 %)     1.7 (0.6 %)     1.9 (1.2 %)     1.4 (0.9 %)
Mean insertion             289.0           295.5           154.5           156.6
Range                      275.3-298.8     279.7-318.6     142.1-165.3     143.1-166.5
=========================  ==============  ==============  ==============  ==============

The trunk is shorter by 0.6 buffers on a mean path, and the smaller buffers
below the gates give that time back, 0.8 buffers more between and below
the gates. The tree holds 1,120 buffers (40 ``BUFx12``, 423 ``BUFx8`` and 657
``BUFx4``) and the 128 clock gates, and draws 0.718 of the 2.347 mW of idle
block power (30.6 %) and 7.720 of the 44.400 mW sustained (17.4 %). The
SRAMs stand 2.4 to 21.6 ps before the register mean at SS and 3.5 to
16.2 ps before it at FF. Bus stage 1 lies 5.1 ps before the mean at SS and
4.7 ps after it at FF, stage 2 0.2 ps before and 5.2 ps after.

The hold need of the worst endpoint of each input interface at FF, split as
in section 6, is given next in ps.

=========================================  ==========  ==========  ==========
Part                                       Pixel       Descriptor  Bus
=========================================  ==========  ==========  ==========
Derate, early on the reference             8.2         8.2         8.2
Derate, late on the capture                8.8         8.5         9.0
Capture later than the reference           3.4         -2.3        6.9
Pin capacitance range, early to late       6.8         8.1         7.3
Hold uncertainty                           8.0         8.0         8.0
Library hold time                          7.1         0.9         8.6
Hold need                                  42.3        31.5        48.0
Data path without delay cells              16.2        12.9        15.9
Delay cells (count)                        43.0 (1)    41.5 (1)    40.3 (1)
Slack                                      16.9        22.8        8.2
=========================================  ==========  ==========  ==========

The derate terms are within 0.5 ps of release 1.2's, as the insertion is.
The worst endpoints are other registers than in release 1.2, with other hold
times, and each takes one delay cell.

8. Release 1.3 tree of the 1.6 GHz grade
=========================================

The 1.6 GHz grade's tree of release 1.3 (run 35, the database of the
release 1.3 build, final DEF ``0b4ac576``) was measured the same way, with
the grade's functional constraints at 625 ps, one session a corner on the
routed database and its parasitics. The grade was built with the
release 1.2 tree settings: SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` below the
``BUFx12`` root, and the SRAM clock pins on the register tree. The table gives
it beside the 1.475 GHz grade's trees of releases 1.2 and 1.6 (section 7),
as the mean of each segment over the registers that pass it, cell and wire
delay together, with its share of the summed insertion.

=========================  ==============  ==============  ==============  ==============
Segment (ps)               1.3, SS         1.3, FF         1.2, SS         1.6, SS
=========================  ==============  ==============  ==============  ==============
Port to root buffer        47.4 (15.1 %)   21.8 (12.7 %)   45.7 (15.8 %)   38.9 (13.2 %)
Trunk buffers              116.1 (36.9 %)  69.9 (40.5 %)   105.5 (36.5 %)  88.9 (30.1 %)
Unit gate                  26.0 (8.2 %)    13.9 (8.0 %)    27.8 (9.6 %)    35.0 (11.8 %)
Buffers between gates      55.3 (12.5 %)   29.5 (12.2 %)   44.0 (10.3 %)   62.7 (14.2 %)
Stage gate                 24.5 (6.9 %)    12.2 (6.3 %)    23.4 (7.1 %)    23.5 (7.0 %)
Leaf buffers               63.3 (19.6 %)   34.0 (19.2 %)   58.9 (19.9 %)   70.1 (23.1 %)
Wire into the clock pin    2.2 (0.7 %)     1.9 (1.1 %)     2.3 (0.8 %)     1.7 (0.6 %)
Mean insertion             314.3           172.5           289.0           295.5
Range                      297.2-325.6     161.4-180.3     275.3-298.8     279.7-318.6
=========================  ==============  ==============  ==============  ==============

The grade's tree is 25 ps longer at SS than release 1.2's of the same
settings, most of it on the trunk (2.62 buffers on a mean path against
2.5) and between the gates (1.66 against 1.5). Its register arrivals range
over 28.4 ps at SS and 18.9 ps at FF. A register sees 8.33 cells from the
pin on average and nine at most. The tree holds 904 buffers (148
``BUFx12``, 458 ``BUFx8`` and 298 ``BUFx4``) and the 128 clock gates. The
power script was run on the layout as this release's flow rebuilds it from
release 1.3's settings, with the same tree and 23 fewer hold ECO cells,
whose block power equals release 1.3's recorded 2.702 and 48.110 mW. There
the tree draws 0.949 mW of the idle block power (35.1 %) and 8.531 mW of the
sustained (17.7 %): the buffers 0.924 and 7.744 mW, the gates 0.025 and
0.787 mW.

Bus stage 1 lies 2.5 ps before the register mean at SS and 2.3 ps after it
at FF, and stage 2 3.3 ps before and 3.1 ps after. Both stages so move
later against the mean from SS to FF, which is the corner tracking of
design review finding DR-69. The SRAMs stand 12.6 ps before the mean to
6.3 ps after it at SS, and 11.2 ps before to 2.0 ps after at FF.

The hold need of the worst endpoint of each input interface at FF, split as
in section 6, is given next in ps. The flow's hold margin and the hold ECO's
were 10 ps in release 1.3.

=========================================  ==========  ==========  ==========
Part                                       Pixel       Descriptor  Bus
=========================================  ==========  ==========  ==========
Derate, early on the reference             9.1         9.1         9.1
Derate, late on the capture                9.4         9.4         9.7
Capture later than the reference           -0.6        -1.3        6.2
Pin capacitance range, early to late       6.4         7.3         6.8
Hold uncertainty                           8.0         8.0         8.0
Library hold time                          5.1         3.1         7.0
Hold need                                  37.5        35.5        46.9
Data path without delay cells              69.7        37.8        17.4
Delay cells (count)                        0.0 (0)     12.4 (1)    40.8 (1)
Slack                                      32.2        14.7        11.3
=========================================  ==========  ==========  ==========

The reference register (``u_pixel_input.g_skid[1].stored[106]``) stands
0.2 ps after the FF mean. The bus entry's need is the largest, for the
stage 1 register that is clocked 6.2 ps after the reference and for its
hold time, and it takes the kit's largest delay cell.

9. Not measured
===============

The following were not measured in this run.

* The sign-off command's own reference registers and port hold figures. No
  sign-off run was made.
* The TT corner, the shift mode and the ECO layout. The 1.6 GHz grade's
  tree is in section 8 and in the Run record: release 1.7, 1.6 GHz grade
  revision.
* Cell and wire delays without derate by segment. Only the register
  arrivals were read without derate.
* The setup side of the reference register pick. At SS the base layout's
  constraints picked the spare flop ``spare_c00_flop_0``, whose late arrival
  is 2.4 ps after the mean, before the parasitics were read, and
  ``u_horizontal_filter.write_data[13]``, 0.2 ps after it, with them.
* The pclk tree in the timing tables. It is counted in the power figures
  alone.

The SRAM clock offsets and the SRAM power rest on typical-only SRAM views
and are estimates.
