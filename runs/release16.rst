.. ----------------------------------------------------------------------------
.. release16.rst    Run record: the 1.475 GHz grade laid out anew
.. ----------------------------------------------------------------------------

=================================================
Run record: release 1.6, 1.475 GHz grade revision
=================================================

1. Starting point
=================

Release 1.2 shipped the 1.475 GHz grade as its base layout (runs 25 and 28)
with a metal-only change. In commit a166d49 ``rtl/`` takes that change, and
its synthesis netlist at the default row width is byte for byte the release
1.2 change's netlist. Every run below was built with ``make final`` at eight
threads from synthesis, in release 1.2's die and with release 1.2's pin
table (``flow/settings_1475.tcl``). The release 1.2 base's tree, measured
segment by segment in the Run record: clock tree, is the reference: a mean
``clk`` insertion of 289.0 ps at SS and 154.5 ps at FF within 23.5 and
23.2 ps, 862 buffers, and 32.5 % of idle and 17.4 % of sustained block
power.

2. Runs
=======

The table gives each run's change and its figures from the flow's final
report (setup at SS and the worst hold at FF of both modes), the final DEF
(delay cells) and the power script (idle and sustained block power at TT).
The mean insertion is the flow's report over the register clock pins. Each
run kept the settings of the run before unless the change says otherwise.

====  ================================================  ======  =====  =====  ========  =======  ================
Run   Change                                            Setup   Hold   Delay  Mean SS   Over-    Idle / sustained
                                                        (ps)    (ps)   cells  (ps)      flow     (mW)
====  ================================================  ======  =====  =====  ========  =======  ================
62    Release 1.2 tree settings, the derivatives'       +11.1   +10.1  3,780  289.5     5        n/r
      flow settings, recovery floor 10 ps
63    Gate copies, ``BUFx24`` root, ``BUFx16f`` trunk   +11.2   +10.1  3,924  248.2     3        2.759 / 46.832
64    Trunk nets on M6 and M7 set at the clock stage    void    void   void   void      void     void
65    Trunk nets on M6 and M7 set before global route   +11.2   +10.1  3,924  248.2     3        as run 63
66    Hold repaired to 6 ps, hold ECO at 8 ps           +0.5    +8.0   3,711  247.8     9        n/r
67    Run 62 with the recovery floor at 15 ps           +15.9   +10.0  3,779  289.5     5        2.384 / 44.586
68    ``BUFx4`` and ``BUFx8`` below the root            +16.2   +10.1  3,890  294.8     4        2.351 / 44.403
69    Gate copies with release 1.2's buffers            +7.9    +10.0  3,511  264.3     9        2.776 / 46.077
70    Run 68 with hold repaired to 8 ps, ECO at 8 ps    +17.2   +8.1   3,828  295.7     3        2.352 / 44.437
71    Run 70 with the SRAM clocks one buffer ahead      +16.1   +8.3   3,661  295.4     3        2.347 / 44.400
72    Run 71 with registers in threshold recovery       failed  n/r    n/r    n/r       3        n/r
====  ================================================  ======  =====  =====  ========  =======  ================

Every run routed with no router violation and no unrouted net. Run 64's
clock stage wrote its database to a stray file, because the new block in
the stage reused the stage's output variable, so the later stages took run
63's tree. It gives no figures, and the block moved to the global routing
stage as a procedure for run 65. Run 65 gave the same DEF as run 63, byte
for byte: the router had already taken the trunk's long wires to the upper
layers (the root net runs 74 um on M7). Run 66's global routing stage read
-47.8 ps on a vertical filter sum register, where run 63 had +20.9 ps with
the same tree, and repair left +0.5 ps after routing. Run 72's threshold
recovery stopped at +1.4 ps against its floor of 15 ps: a register swapped
to a slower flavour moves the clock of its neighbours on the leaf, so the
paths that missed did not hold the swapped cells that the stage takes back.

3. Clock tree
=============

The copies of the clock gates and the larger trunk cells shortened the tree
(runs 63 and 69), and the copies also took delay cells out, 3,511 in run 69.
The power runs showed their cost. The table splits the sustained block
power of three runs by class, in mW.

==================  ===========  =======  =======  =======
Class               Release 1.2  Run 63   Run 69   Run 71
==================  ===========  =======  =======  =======
Clock buffers       6.858        7.057    n/r      7.025
Clock gates         0.827        3.048    n/r      0.695
Registers           15.136       15.419   n/r      15.436
Logic               5.953        5.917    n/r      5.897
Hold cells          0.195        0.196    n/r      0.180
Other buffers       2.017        2.065    n/r      2.037
SRAMs (estimate)    13.129       13.129   13.129   13.129
Block               44.116       46.832   46.077   44.400
==================  ===========  =======  =======  =======

Run 63's 621 gate copies draw 2.2 mW more than release 1.2's 128 gates,
since each copy is a latch and a gate clocked in every cycle of its parent,
and its ``BUFx24`` and ``BUFx16f`` trunk cells draw 0.19 mW more in every
window (the clock root, 0.709 against 0.516 mW). Both run over the grade's
sustained limit of 44.752 mW, so neither is used. The tree of the release
keeps release 1.2's depth with smaller buffers, 0.18 mW below run 67's, and
its tree draws 0.718 mW idle (30.6 % of block power) and 7.720 mW sustained
(17.4 %).

The SRAM clock lead (``flow/sram_clock_lead.tcl``) found every SRAM behind
a macro gate that drives it alone, and moved each macro gate one buffer up
the tree. At the clock stage the SRAMs then came 2.7 to 21.2 ps before the
register mean at SS and 3.4 to 15.3 ps at FF, where they had stood 5.4 ps
before to 9.2 ps after it at SS and within 6.5 ps of it at FF in run 68. The delay cells fell from 3,828 to 3,661 and power did not
move.

4. Congestion and paths of run 71
=================================

Global routing left 3 gcell edges over capacity, and detailed routing
finished with no violation. The congestion map (``make congestion-map``,
``runs/release16_congestion_run71.png``) has its hottest tiles in the
horizontal filter west of the first bank column, where the guides ask up
to 273 % of M2's tracks with pin access counted. 1,222 of the 3,278 M2
tiles and 31 of the M5 tiles read over 100 % by that count, and M6 and M7,
where the bus and the clock trunk run, stay at 38 and 18 % on average.

The path classes at SS (``make path-classes``) give the worst setup of each
class in ps below. Every class keeps over 16 ps, the gate enables 47.8 ps.

==========================  =========  ======  ==============================================
Class                       Endpoints  Worst   Worst path
                            < 60 ps    (ps)
==========================  =========  ======  ==============================================
Gate enables                2          +47.8   ``ten_tready`` to the output gate
Bus entry                   68         +31.9   ``wbk_in_data[297]`` to stage 1
Bus exit                    29         +21.3   stage 2 to ``wbk_out_data[300]``
Pixel input                 16         +34.7   ROI register to ``single_roi_beat``
Descriptor port             4          +17.5   lane data to ``descriptor_rejected``
SRAM read and crossbar      195        +17.3   crossbar tap to a vertical product
Multiplier and matrix       668        +16.1   captured pixel to a matrix product
Conversion                  66         +16.1   captured sum to the integer stage
Sequencer                   220        +24.3   ROI column to the request position
==========================  =========  ======  ==============================================

At FF the worst hold of each class lies between +8.2 ps (bus entry) and
+14.5 ps (descriptor port into the descriptor SRAM). Bus stage 1 stands
5.1 ps before the register mean at SS and 3.9 ps after it at FF, stage 2
0.2 ps before and 5.3 ps after.

5. Power against release 1.2
============================

Run 71 is 0.284 mW above release 1.2 in the sustained window and 0.090 mW
below it idle. The registers draw 0.30 mW more, of which 0.26 mW in the
horizontal filter, where timing repair left more registers in larger sizes
and faster flavours, and the clock buffers 0.17 mW more, most of it in the
sequencer's and the pixel input's leaves. Runs 67, 68, 70 and 71, whose
trees differ only in the buffers and the SRAM lead, lie within 0.19 mW of
each other. Register threshold recovery, the one step left on the
registers' side, failed in run 72. The 2 % targets are open items, with the
figures of the release run.

6. Release runs
===============

Run 73 was ``make signoff`` from a clean checkout of commit 2a13a58 at eight
threads. It rebuilt run 71's final DEF byte for byte and gave SIGNOFF PASS
(28 checks, lock not compared in that folder), and every project check
passed but the digest check, whose file still held release 1.2's DEF. The
digest was committed (50b0ed2), and run 74 repeated ``make signoff`` from a
clean checkout of that commit beside the lock. The sign-off command's
figures of the layout are below.

===============================  ===========================================
Figure                           Run 74
===============================  ===========================================
Setup at SS, func / shift        +19.6 ps / +4,823.9 ps
Hold at FF, func and shift       +6.4 ps
Hold at SS and TT                +23.0 ps, +13.3 ps
Static IR drop, VDD / VSS        0.89 % (6.24 mV) / 0.70 % (4.93 mV)
Placed cells, cell area          77,719, 12,345 um2
Clock skew, clock pin slew       32.3 ps, 35.8 ps
Router violations, DRC           0, 0
Mutants, control logic           27 of 30, 16 of 20
Lines and branches covered       99.4 %, 99.2 %
===============================  ===========================================

The three survivors over all modules are those of earlier releases: 7
(DR-31), 15 (DR-30) and 29, the pixel FIFO count (DR-33), which run 73's draw
set aside by the command's rule. Run 73 caught 28 of 30.

The worst setup path at SS runs from a partial sum register of the colour
matrix through its adder to a sum register. Its launch clock passes the
unit gate and the partial gate, the capture clock the sum gate.

.. code-block:: text

   Startpoint: u_color_matrix.partial_high[0][1][0]$_DFF_P_
   Endpoint: u_color_matrix.sums[55]$_DFF_P_
        0.0393 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        0.1920 ^ u_color_matrix.u_unit_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
        0.2937 ^ u_color_matrix.partial_high[0][1][0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        0.4346 ^ u_color_matrix._14532_/CON (FAx1_ASAP7_75t_L)
        0.8980 v u_color_matrix.sums[55]$_DFF_P_/D
        0.0196   slack (MET)

The worst hold path at FF is a bus entry bit, whose stage 1 register is
clocked after the reference register and takes its one delay cell.

.. code-block:: text

   Startpoint: wbk_in_data[60] (input port clocked by clk)
   Endpoint: u_bus_pipeline.stage1_data[60]$_DFF_P_
        0.1589 ^ u_horizontal_filter.extract_pixels[201]$_DFF_P_/CLK (reference)
        0.2003 v bus_entry_delay_4518336/Y (HB4xp67_ASAP7_75t_R)
        0.2148 v u_bus_pipeline.stage1_data[60]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
        0.1918 ^ u_bus_pipeline.stage1_data[60]$_DFF_P_/CLK
        0.0086   library hold time
        0.0064   slack (MET)

Sign-off reads hold 1.9 ps below the flow's +8.3 ps. The flow picks the
ports' reference register before it reads the parasitics, and sign-off
after, and the flow's hold margin of 8 ps leaves the 5 ps target 1.4 ps.

7. CI
=====

CI (``make ci`` through ``.ci/run``) builds the release 1.6 layout in place of
release 1.2's base and its metal-only change. For the 1.475 GHz grade it runs
the sign-off command's lock, design, bench, coverage and mutant checks, the
clock gate timing check on the RTL, the flow through detailed routing and
the hold ECO with the route and timing check, the early run on the placed
design, the floorplan check, the abstract comparison with release 1.2's
abstract (release 1.2's layout built from its commit and held to its
digest), the spare check, the equivalence check of the final netlist and
the proof of release 1.2's synthesis netlist against ``rtl/``. The other
three layouts follow as in release 1.5. The whole sign-off command, the
views, the power run, scan shift, the four-state checks, gate timing on the
netlists and the revision targets run in ``make signoff`` alone, because
CI already takes about 40 minutes against its aim of 30.

8. Not done
===========

A tree with one gate level, which would take a gate and a buffer level off
every register's path, needs the unit and stage enables merged in the RTL
and is kept for a later revision. The register sizes that timing repair
chooses were not constrained, and a register recovery that first rebuilds
the leaves was not tried. Run 62's power and run 69's split by class were
not read.
