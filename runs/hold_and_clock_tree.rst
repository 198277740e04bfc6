.. ----------------------------------------------------------------------------
.. hold_and_clock_tree.rst    Hold cells, clock tree depth and the hold ECO
.. ----------------------------------------------------------------------------

===================================================
Run record: hold cells, clock tree and the hold ECO
===================================================

1. Starting point
=================

The routed layout of run 9 (commit 1384511, the frozen RTL) held 8,001 hold
buffers (BUFx2 and BUFx4 in RVT), close to a tenth of its 80,840 placed
cells. Each buffer was traced to the endpoint at the end of its chain. The
table gives where they sat.

==============================================  =======
Endpoint of the chain                           Buffers
==============================================  =======
Bus stage 1 registers (``wbk_in_*``)            1,902
Pixel input registers (``pix_*``)               769
Descriptor port registers (``desc_*``)          211
Port input buffers, ahead of the above          619
Line buffer SRAM inputs                         1,178
Descriptor queue SRAM inputs                    922
Registers inside the units                      2,400
==============================================  =======

The input ports account for 3,501 buffers and the SRAM inputs, whose model
asks for a long hold time at every corner, for 2,100. The other 2,400 lie
between registers, in both modes.

2. Deficit at an input port
===========================

The worst input before hold repair was ``wbk_in_data[6]`` into bus stage 1,
at -42.4 ps at FF on the placed layout with the tree built (analysis session
on run 9's placement, the flow's clock tree commands). The input delay of 0 ps
counts from the reference register that ``at_mean_arrival`` picks, so the
clock insertion itself cancels and what is left is the difference of the two
clock paths and the margins. The table splits the deficit.

=====================================================  ===========
Part of the hold requirement at FF                      ps
=====================================================  ===========
Derate, 5 % early on the reference, 5 % late on the     20
capture, over a mean insertion of 199 ps
Capture register later than the reference register      14
Hold uncertainty                                        8
Library hold time of the scan flop                      8.4
Data path (port wire and input buffer)                  -13
Flow margin (``hold_margin``)                           10
Total to fill with delay                                about 52
=====================================================  ===========

Before the tree was changed, the registers on input ports sat within -6 to
+14 ps of the mean arrival at SS and FF (pixel -6.1 to +7.2, descriptors
+0.2 to +2.6, bus +3.4 to +13.5 at SS). They are therefore near the mean
already, and most of the deficit is the derate over the insertion delay, the
uncertainty and the two fixed margins.

3. Clock tree
=============

The tree of run 9 was built from LVT buffers with the root on ``clk``, five
buffer levels down to the unit gates, a leaf buffer, the stage gate and a
last leaf buffer, ten cells from the port to a register. It held 1,036
buffers and 126 clock gates. In run 16 the clock buffers and gates draw
0.78 of the 1.78 mW of idle cell power (44 %) and 8.44 of 35.24 mW at full
load (24 %). The mean insertion was 341 ps at SS and 174 ps
at FF, so every port path paid about 34 ps of derate at SS and 17 ps at FF
on each side of the path.

A shallower tree lowers the derate in proportion. Three trees were built on
run 9's placement in analysis sessions and compared at the clock tree stage,
each with the delay cells of section 4.

=======================  =========  =========  =========  ===========
Tree                     Buffers    Mean SS    Mean FF    Hold cells
=======================  =========  =========  =========  ===========
LVT buffers (run 9)      1,036      359 ps     185 ps     3,916
LVT, larger clusters     1,155      344 ps     176 ps     4,261
SLVT buffers             861        283 ps     154 ps     2,933
=======================  =========  =========  =========  ===========

Larger sink clusters (30 sinks, 80 um) gave more buffers and no gain. SLVT
buffers cut the insertion by a fifth, the buffer count by 175 and the hold
cells at this stage by a quarter, and the tree now uses them. A tree with one
gate level instead of two would take out about 30 ps more at FF, but that
needs the unit and stage enables merged in the RTL, and was not tried.

Two changes that clocked registers early were tried and rejected. Moving the
bus stage 1 gate one level up the tree set its registers 50 ps before the
mean at SS, beyond the 5 % of the period that the sign-off clock check
allows for registers on port paths. Moving the line buffer's SRAM gates up
one or two levels saved 560 to 760 hold cells, but the extra load on the
upper nets spread the other registers by up to 60 ps.

4. Delay cells for hold repair
==============================

Hold repair had only the kit's buffers to use, because the flow bars every
cell of fractional drive (``*xp*``), and the kit's delay cells (HB1xp67 to
HB4xp67) are among them. They are freed for the hold repair steps alone
(``repair_hold`` in the flow's setup), in RVT. One HB1 cell gives about the
delay of three BUFx2.

5. Hold ECO on the routed database
==================================

With the SLVT tree, one scan input missed shift-mode hold at FF after
routing by 0.1 ps (``u_horizontal_filter.tap_pixel_low[137]``). Repairing
shift hold again on global routing estimates was tried and rejected. It read
the clock nets so pessimistically that it added 1,016 cells with the SLVT
tree and 1,559 with the LVT tree, and the displaced cells then missed setup
by 6.1 and 60.5 ps.

The flow now extracts the routed layout (``route_extract``) and runs a
scripted ECO on it (``eco_hold``). The ECO reads the extracted parasitics,
lists every endpoint within 3 ps of a hold miss in both settings of the test
ports, puts one delay cell sized by the deficit in front of each, legalizes
only the new cells and routes the edited nets. On the layout above it placed
one HB1 cell, and shift-mode hold at FF went from -0.1 to +3.9 ps with no
router violation and no unrouted net.

6. Before and after
===================

The table compares run 9, the frozen RTL as it was, with run 15, the same
RTL with the SLVT tree, the delay cells and the hold ECO, and with run 16,
which adds the half-load fix of the RTL (commit ab0b745). All three were
built by the flow from synthesis. Power is from the project's power script on
the routed netlist (typical corner, cells without the bus stages), the run 9
figures from the half-load power record.

=============================  ==============  ==============  ==============
Figure                         Run 9           Run 15          Run 16
=============================  ==============  ==============  ==============
Hold cells                     8,001           5,819           5,739
Clock buffers                  1,036           861             1,239
Placed cells                   80,840          78,543          78,691
Standard-cell area (um2)       12,803          12,489          12,504
Setup, func, SS (ps)           +13.2           +9.4            +10.9
Setup, func, FF (ps)           +151.2          +151.5          +147.7
Hold, func, SS (ps)            +22.2           +22.6           +25.9
Hold, func, FF (ps)            +6.5            +3.9            +9.1
Setup, shift, SS (ns)          +4.83           +4.83           +4.82
Hold, shift, SS (ps)           +22.2           +13.4           +25.9
Hold, shift, FF (ps)           +6.5            +3.9            +9.1
Mean insertion, SS / FF (ps)   341 / 174       269 / 146       288 / 157
Idle cell power (mW)           2.95            1.73            1.78
Half-load cell power (mW)      23.78           22.39           20.14
Full-load cell power (mW)      35.96           34.42           35.24
=============================  ==============  ==============  ==============

The area counts standard cells alone, without the 8,730 um2 of the ten
macros. The tree of run 16 came out with more and smaller buffers for the
changed RTL (494 BUFx4 of 1,239), and its insertion is 19 ps longer than run
15's at SS. The power of run 15 is that of run 12, whose netlist differs from
run 15's by the one ECO cell.

7. Not done
===========

The deficit at the ports is still filled by delay cells, because the input
delay of 0 ps, the derate and the uncertainty are the specification's. Useful
skew at the port registers within the sign-off window was not found with the
tree builder's own commands.
