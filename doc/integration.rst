.. ----------------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

================================
Bufflehead-RSZ Integration Notes
================================

1 Block
=======

Bufflehead-RSZ is delivered as one flat hard block, ``bufflehead_rsz``, with
ten SRAM macros inside. Its outline is a rectangle twice as wide as it is
tall. The present die is 262.224 x 133.38 um, a core of 257.904 x 129.06 um
with a margin of 2.16 um, derived from the present netlist as the
Bufflehead-RSZ Specification, section 15.2, describes. It can still change
until the RTL is frozen. Data enters on the west edge and leaves on the north
edge, and the matrix cluster's write-back bus crosses it from west to east.
The block has two clocks, two resets and a full-scan test mode. Its function, formats and
budgets are given in the Bufflehead-RSZ Specification, and its ports and
registers in the Bufflehead-RSZ Interface Specification.

2 Clocks
========

The block needs the clocks listed below. Delays at the ports count from the
mean arrival of the clock at the block's registers. The chip's clock tree must
therefore balance its registers at the interfaces against that arrival.

========  ==============================  ============================  =============================================
Clock     Func mode                       Shift mode                    Notes
========  ==============================  ============================  =============================================
``clk``   678 ps (1.475 GHz)              10 ns                         core, pixel, tensor, descriptor and bus ports
``pclk``  10 ns, asynchronous to ``clk``  10 ns, in phase with ``clk``  APB slave and ``irq``
========  ==============================  ============================  =============================================

Uncertainty is 20 ps for setup and 8 ps for hold on both clocks. The two
clocks have no phase relation in func mode, and the block synchronizes all
signals between them. The clock gates are inside the block, so ``clk`` is
delivered ungated.

The block's own trees add the latencies below, from the clock pin to the
register clock pins, in the present layout. The SRAM clock pins are balanced
with the registers.

=======  =========  ==============  =========  ==========================================
Clock    Corner     Registers (ps)  Mean (ps)  SRAM clock pins against the mean (ps)
=======  =========  ==============  =========  ==========================================
``clk``  SS, late   296.0 to 327.6  313.8      line buffer +7 to +11, descriptor queue -6
``clk``  FF, early  147.4 to 172.3  160.5      +1 to +3
=======  =========  ==============  =========  ==========================================

3 Resets
========

The block has two active-low resets, each asserted asynchronously and
released through a synchronizer in its domain. Their requirements are
given below.

===========  ========  ==========================  ============================================
Reset        Domain    Minimum low time            Shared with
===========  ========  ==========================  ============================================
``rst_n``    ``clk``   8 ``pclk`` periods (80 ns)  pixel source, tensor sink, descriptor source
``presetn``  ``pclk``  8 ``pclk`` periods (80 ns)  APB master
===========  ========  ==========================  ============================================

The following rules apply to the reset sequence:

* Both clocks must run while either reset is low, because the block's
  control registers are reset synchronously.
* The AXI partners on the pixel, tensor and descriptor ports must be reset by
  the same ``rst_n`` as the block. A stream that is reset at one end only can
  lose or split a transfer.
* ``rst_n`` and ``presetn`` may be asserted and released in any order, alone
  or together. A reset of the APB domain alone leaves the core processing,
  and a core reset alone leaves the APB registers apart from the counters and
  the queue level.
* At power-up both resets must be applied at the minimum length before the
  first transfer.
* The pass-through bus is outside both reset domains (section 4).

``pix_tready``, ``desc_ready`` and ``ten_tvalid`` fall within three ``clk``
edges of ``rst_n`` falling and stay 0 until the block leaves reset. The exact
edge counts are given in the Bufflehead-RSZ Specification, section 7.2.

4 Pass-through bus
==================

The write-back bus (``wbk_in_*`` on the west edge, ``wbk_out_*`` on the east
edge) belongs to the matrix cluster. The block passes it through exactly two
register stages on ``clk``, with no flow control and no reset. Stage 1 sits
at the west pins and stage 2 just west of the descriptor macros, and the bus
crosses the block on M6. The exit pins lie on M6 along the whole east edge.

The neighbour must meet the following:

* drive ``wbk_in_data`` and ``wbk_in_valid`` from registers, with at most
  370 ps of external delay, and capture ``wbk_out_*`` with at most 370 ps,
* hold ``wbk_in_valid`` at 0 during its reset and after power-up, which
  flushes both stages in two cycles,
* ignore ``wbk_out_*`` in shift mode, when the bus registers are on the scan
  chains.

The bus keeps passing beats while either reset of the block is asserted.
Stage 1 data is clock-gated directly by ``wbk_in_valid``, which is the
tightest path of the block (288 ps inside). The valid must therefore come
straight from a register. The bus stages are excluded from the block's power figures.

5 Test
======

The block has full scan in 32 chains whose lengths differ by at most one
flop, on the ports ``scan_in[31:0]`` and ``scan_out[31:0]``. The modes are
set by the two control pins as below.

==========  ===========  =============  ==============================================================
Mode        ``scan_en``  ``scan_mode``  Behaviour
==========  ===========  =============  ==============================================================
functional  0            0              reset synchronizers in use, clock gates enabled by function
shift       1            1              chains shift, all clock gates open, SRAM chip enables held off
capture     0            1              resets taken directly from ``rst_n`` and ``presetn``
==========  ===========  =============  ==============================================================

In shift mode both clocks run at 10 ns in phase, and all ports are timed at
4 ns. The present layout has 16,050 scan flops in chains of 501 or 502 flops.
A chain that passes from the ``pclk`` domain to the ``clk`` domain does so
through a lockup latch. The eight reset synchronizer flops are not on any
chain. The SRAM macros have no built-in test, and scan does not cover their
contents. In the RTL netlist ``scan_out`` is tied to 0, and the chains exist
only in the placed netlist.

6 Pins
======

Each interface has its pins on one edge of the outline. The edges are given
below.

=====  ====  =====================================================================================
Edge   Pins  Interfaces
=====  ====  =====================================================================================
West   773   ``pix_*``, ``wbk_in_*``
East   513   ``wbk_out_*`` on M6
North  147   ``ten_*``
South  219   ``desc_*``, ``apb_*``, ``irq``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_*``
=====  ====  =====================================================================================

The pixel pins are on M4 in the upper half of the west edge. The bus pins are
on M6 along the whole west and east edges, with bit i of ``wbk_in_data`` and
``wbk_out_data`` on the same track, so that each bit crosses the block in a
straight line. The north and south pins are on M5. Tensor out lies above the
output unit, east of the line-buffer array. On the south edge, ``clk`` sits
at the middle of the line-buffer array, the descriptor pins between the array
and the descriptor macros, and the APB, interrupt, test, reset and ``pclk``
pins below the west band. The chip floorplan should place each partner on the
matching side.

7 Power
=======

The block's supply pins are its M8 straps (VDD and VSS), which run across the
whole block. Below them the grid has M7 straps, M5 and M6 straps over the core
and the macros, and M1 and M2 rails. The chip grid must connect to each M8
strap from above. Signals inside the block use M1 to M7, so the chip can
route over the block only above M8.

The block meets a static IR drop of 3% of the supply on each rail, measured
from its M8 pins. The drop in the chip grid up to those pins adds to it. The
chip's IR budget must therefore be shared out between the levels, with 3%
given to the block and the drop of the chip grid to the block's pins kept
within the rest. The ten macros draw 12.6 mW. The standard cells draw
36.5 mW in the sustained testbench run at the typical corner, without the bus
stages (layout of commit ae39c21), and this has not yet been used for the IR
drop. The four copies in the accelerator are idle most of the time, and an
idle block is specified to draw at most 15% of its full-load standard-cell
power with the clocks running.

8 Hand-off views
================

The flow now runs from synthesis through the clock tree, routing and the
final stage, and ``make final`` writes the views into ``build/flow``. Their
status is given below.

=============  =========================================  ==================================================================
View           File                                       Status
=============  =========================================  ==================================================================
GDS            ``final.gds``                              written by a stream merge of the routed DEF with the kit's cell
                                                          layouts. The SRAM macros are empty cells, because the kit has no
                                                          layout of them.
DEF            ``final.def``                              routed layout, with tap and filler cells
Netlist        ``final.v``                                routed netlist without tap and filler cells. The equivalence check
                                                          (``make equivalence``) proves it equal to the RTL in func mode.
SDC            ``final_func.sdc``, ``final_shift.sdc``    copies of the constraints of each mode
LEF            ``final.lef``                              abstract with pins, obstructions and the M8 supply pins, written
                                                          by the router. It is not yet checked against the GDS.
SPEF           ``final.spef``                             extracted with the kit's RC rules, and read back by the final
                                                          timing at both corners. Not yet compared with another extractor.
Liberty        none                                       not produced yet
Power reports  ``summary.rpt``, ``idle_breakdown.rpt``,   written into ``build/power`` by ``make power-ratios`` from the
               ``halfload_breakdown.rpt``,                activity of the idle, half-load and sustained runs, at the
               ``workload_breakdown.rpt``                 typical corner, by unit and class
=============  =========================================  ==================================================================

The SDC files compute the port delays from the mean clock arrival with a
helper of the sign-off installation. A self-contained copy for the chip's
timing is still to be written. The final stage times the routed block on its
extracted parasitics, with the results below.

=====  =====  ======  ===========  =================
Check  Mode   Corner  Worst slack  Failing endpoints
=====  =====  ======  ===========  =================
Setup  func   SS      11.9 ps      0
Hold   func   FF      6.8 ps       0
Setup  shift  SS      4,852.2 ps   0
Hold   shift  FF      6.8 ps       0
=====  =====  ======  ===========  =================

Detailed routing ends with all 87,058 signal nets routed and no router
violation. DRC, LVS, IR drop and power of the routed block have no recorded
result yet, and the block is not signed off.

9 Neighbours
============

The block expects the following of the units around it:

* The pixel source sends one frame per descriptor, in descriptor order, with
  ``pix_tuser`` on the first beat of each frame and ``pix_tlast`` on the last
  beat of each row of ceil(``frame_width``/8) beats. The block tolerates
  faults in the framing (Bufflehead-RSZ Specification, section 5.3), but a
  missing frame shifts the pairing of all later descriptors. A request is
  loaded only once its frame's first beat is offered, so after a gap
  ``pix_tready`` rises about 11 cycles after that beat. The source must
  therefore assert ``pix_tvalid`` without waiting for ``pix_tready``, as
  AXI4-Stream requires.
* The descriptor source sends descriptors of eight beats with ``desc_last``
  on beat 7, and holds a beat while ``desc_ready`` is 0.
* The tensor sink may hold ``ten_tready`` at 0 for any time. The block then
  stops taking pixels and, once its queue is full, descriptors.
* The APB master uses APB with ``apb_pready`` and ``apb_pslverr``, and issues
  accesses only while ``presetn`` is high.
* The interrupt controller takes ``irq`` as a level in the ``pclk`` domain.
* The matrix cluster meets the bus rules of section 4.
