.. ----------------------------------------------------------------------------
.. power_release11.rst    Idle and sustained power recovery of release 1.1
.. ----------------------------------------------------------------------------

=====================================
Run record: release 1.1 power
=====================================

1. Starting point
=================

Release 1.0 draws 10.256 mW of block power at idle and 52.650 mW in the
sustained window, standard cells and SRAMs without the pass-through stages
(Run record: power baseline). Release 1.1 must bring idle to at most one
third of that (3.418 mW) and sustained at least 15 % lower (44.752 mW),
without moving ports, pins, outline, function or signed-off timing. The
power was read by unit and by class in both windows before any change. The
table gives the classes of the baseline.

====================  =========  =========
Class (mW)            Idle       Sustained
====================  =========  =========
Clock buffers         0.747      7.750
Clock gates           0.030      0.692
Registers             0.141      14.945
Combinational         0.092      5.993
Hold cells            0.001      0.221
Other buffers         0.022      1.985
SRAM clock pin        7.935      19.768
SRAM access           0.000      0.006
SRAM leakage          1.289      1.289
Total                 10.256     52.650
====================  =========  =========

2. Candidates
=============

Each candidate was judged from these reports.

* Descriptor SRAMs. Both are clocked by the free-running clock, and the
  kit's view charges 1.345 pJ for each clk transition whatever the chip
  enable, which is 3.968 mW a macro. Together 7.935 mW, 77 % of the idle
  block power and 15 % of the sustained. A line-buffer bank behind its macro
  gate draws only its 0.129 mW of leakage at idle. The two macros now have
  macro gates of their own (commit 6d1e663).
* Clock tree. The tree of run 16 holds 1,239 buffers, against 783 in the
  same flow at commit 07206a7 (the frozen RTL with the SLVT tree, rebuilt
  for this comparison and counted the same way). Both trees serve 15,855
  and 15,857 sinks with the same settings and gate count. The builder made
  1,087 leaf buffers with fanouts mostly of 10 to 20 against 748 with
  fanouts up to 56, so the growth is in its own leaf clusters, which follow
  the placement of the half-load RTL, and not in any one subtree. The clock
  buffers draw 7.750 mW in the sustained window. The tree now gets explicit
  cluster bounds (section 3).
* Hold cells. With the bus cells counted with the bus, the block's hold
  cells draw 0.001 mW at idle and 0.221 mW sustained. Most of the 5,739
  hold cells of run 16, and the four buffers in series on the bus inputs,
  sit on the bus and are outside the block figures. The hold cells at the
  SRAM inputs toggle only with the addresses and data of accesses. No
  change was made for them.
* DR-37 and DR-38. Both cost power only at half load, in the gaps. The
  excess column of the baseline summary (half-load power less the mean of
  idle and sustained) is 0.196 mW for the whole block, so neither can reach
  the targets, and both stay listed in the review table.
* Operand isolation. Multiplier operands come from registers behind stage
  gates, which do not change while a stage holds, and in the sustained run
  no stage holds because the sink is always ready. Isolation at the
  multiplier inputs would save nothing in either window and was not added.

3. Clock tree trials
====================

Six trees were built on the placement of the release layout at the clock
tree stage, each with one change to the sink clusters. The power column is
the timer's clock group at SS with default activity, which counts every
gated branch as toggling and serves only to compare the trees.

=========  =======  ==========  =========  ===========  ========  =============
Trial      Sinks    Span (um)   Buffers    Insertion    Skew      Clock group
           a leaf                          SS (ps)      (ps)      (mW)
=========  =======  ==========  =========  ===========  ========  =============
A (stock)  own      own         1,239      276 - 299    23.5      11.4
B          32       50          961        290 - 311    20.9      10.3
C          48       80          889        270 - 292    22.6      10.0
D          64       100         868        283 - 309    26.3      10.0
E          40       60          1,042      263 - 285    21.9      10.9
F          64       80          931        272 - 297    25.3      10.0
=========  =======  ==========  =========  ===========  ========  =============

C gave the fewest buffers for its insertion and skew, and its hold repair
added about as many cells as A (3,258 against 3,191). The flow uses it
(commit 9bca0d2).

4. Layout trials
================

The RTL with the macro gates and the tree of trial C were built from
synthesis to the routed database three times. Trial 1 used the release
settings. It routed at +8.6 ps setup at SS and +7.4 ps hold at FF, below
the release's +10.9 and +9.1 ps from the flow's own report. Trial 2 aimed
setup repair at global routing at 15 ps in place of 5 ps. Trial 3 added a
hold ECO margin of 10 ps in place of 3 ps, with which the ECO placed 13
delay cells. The flow uses both settings (commit 9b63b71). Power is from the
project's power script on each routed netlist.

=============================  ============  ============  ============  ============
Figure                         Release 1.0   Trial 1       Trial 2       Trial 3
=============================  ============  ============  ============  ============
Setup, func, SS (ps)           +10.9         +8.6          +20.5         +20.5
Hold, func and shift, FF (ps)  +9.1          +7.4          +7.4          +10.0
Clock buffers                  1,239         810           n/r           n/r
Placed cells                   78,691        78,676        n/r           78,709
Idle block power (mW)          10.256        2.169         n/r           2.182
Sustained block power (mW)     52.650        43.547        n/r           43.610
Idle cell ratio                3.3 %         2.9 %         n/r           2.9 %
Half-load cell ratio           52.2 %        52.0 %        n/r           52.1 %
=============================  ============  ============  ============  ============

In trial 3 the descriptor SRAMs draw their leakage and under 1 uW of clock
power in every window, since each macro sees 16 to 18 clock toggles in a
window. Clock buffers draw 6.48 mW against 7.75 mW in the sustained window
of trial 1. Idle block power is 21.3 % of the baseline (target 33.3 %) and
sustained block power is 17.2 % lower (target 15 %). The unit figures of
trial 3 are given below.

=====================  =========  =========  =========  =========
Unit (mW)              Idle       Idle       Sustained  Sustained
                       release    trial 3    release    trial 3
=====================  =========  =========  =========  =========
Descriptor queue       8.286      0.263      8.450      0.417
Line buffer            1.043      1.041      15.026     14.888
Horizontal filter      0.066      0.049      12.773     12.572
Sequencer              0.024      0.033      3.614      3.274
Vertical filter        0.058      0.037      3.237      3.125
Colour matrix          0.072      0.080      2.941      2.909
Clock root             0.406      0.409      0.406      0.409
Other units            0.301      0.270      6.203      6.016
Total                  10.256     2.182      52.650     43.610
=====================  =========  =========  =========  =========

5. Tree of the routed layout
============================

The table gives the register clock arrival of the routed layout of trial 3
(the flow's final report, functional mode) against release 1.0. The shift
mode uses the same tree with every gate open.

=================================  ==================  ==================
Figure                             Release 1.0         Trial 3
=================================  ==================  ==================
Mean insertion, SS / FF (ps)       287.6 / 157.0       294.0 / 156.3
Range at SS (ps)                   269.5 - 298.5       275.3 - 306.6
Range at FF (ps)                   145.8 - 170.7       147.2 - 171.7
Clock buffers                      1,239               810
Clock share of sustained cells     24 %                24 %
=================================  ==================  ==================

6. Not checked
==============

Trial 2 was not measured for power, and the clock buffers of trials 2 and
3 were not counted separately. The SRAM figures rest on typical-only views
and are estimates. The sign-off figures of the release 1.1 layout are in
the sign-off record.
