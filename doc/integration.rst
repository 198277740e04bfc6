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
tall, 262.224 x 133.38 um, with a core of 257.904 x 129.06 um inside a
margin of 2.16 um, derived as the Bufflehead-RSZ Specification, section 15.2,
describes. Data enters on the west edge and leaves on the north edge, and the
matrix cluster's write-back bus crosses the block from west to east. The
block has two clocks, two resets and a full-scan test mode. Its function,
formats and budgets are given in the Bufflehead-RSZ Specification, and its
ports and registers in the Bufflehead-RSZ Interface Specification.

The block is delivered as release 1.7 in two speed grades of one outline,
at 1.475 GHz and 1.6 GHz (section 15), a compact derivative of the
1.475 GHz grade in a smaller outline (section 16) and a wide derivative with
1024-pixel rows (section 17). The 1.475 GHz grade is release 1.6's layout
(section 18), the 1.6 GHz grade release 1.7's (section 19), and both
derivatives were signed off again in release 1.7 (section 19.4). Sections 2
to 14 describe the 1.475 GHz grade as release 1.2 delivered it, a metal-only
change on a base layout with spare cells. Sections 10 and 14 give the
release 1.2 layout (run 27 in the table of layout runs, the same layout as
run 28, ``make signoff`` from a clean checkout of commit b33947b), and
section 11 the views read back on it. Sections 3 to 9 give the release 1.1
layout (run 21, commit 9b63b71) where release 1.2 was not measured again.
Ports, pins and outline are the same in every release of the two grades.

2 Hand-off views
================

``make views`` writes every view into ``build/views`` from the final routed
database of the 1.475 GHz grade and reads each one back. Nothing in that folder is committed. The
files are listed below.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
``bufflehead_rsz.gds``              Layout, merged from the routed DEF and the kit's cell layouts
``bufflehead_rsz.lef``              Abstract with pins, obstructions and the M8 supply pins
``bufflehead_rsz.v``                Final netlist without tap and filler cells
``bufflehead_rsz_SS.lib``           Timing model at SS (0.63 V, 100 C), functional mode
``bufflehead_rsz_TT.lib``           Timing model at TT, functional mode
``bufflehead_rsz_FF.lib``           Timing model at FF, functional mode
``bufflehead_rsz_SS.spef``          Parasitics for the SS corner
``bufflehead_rsz_TT.spef``          Parasitics for the TT corner
``bufflehead_rsz_FF.spef``          Parasitics for the FF corner
``bufflehead_rsz_func.sdc``         Functional mode constraints, self-contained
``bufflehead_rsz_func_model.sdc``   Port bounds set around a timing model, functional mode
``bufflehead_rsz_shift.sdc``        Scan shift mode constraints, self-contained
``power/*.rpt``                     Power of the idle, half-load and sustained windows
==================================  ==============================================================

The netlist is copied only after the equivalence check has proved it equal to
the RTL in functional mode. The kit has one set of RC rules, so the three
SPEF files are the same extraction under three names. The timing models and
the SRAM power rest on the kit's typical-only SRAM views and are estimates
(section 10).

The timing models cover the functional mode only. Each holds the arcs and
the setup and hold checks of every port against ``clk`` or ``pclk``, with
the block's clock insertion inside the arcs. The arcs are nominal, so the
chip must apply the block's derates to the model (5 % early and late, as in
the constraints). The models were written from constraints without a driving
cell, and the chip's own driver of ``clk`` and ``pclk`` is timed at the top.

A model holds no timing exception. The header comment of each Liberty file
lists the exceptions of the functional constraints. The clock crossing
bounds between ``clk`` and ``pclk`` lie inside the block and were closed
there. The bounds on ``scan_in``, ``scan_out``, ``rst_n`` and ``presetn``
(section 6) ignore clock latency, while the model keeps the block's clock
insertion inside its arcs and checks. A top that times the model must
therefore read ``bufflehead_rsz_func_model.sdc`` after
``bufflehead_rsz_func.sdc``. It sets each bound again from the port to the
capturing clock, less the insertion at the capturing register, or from the
launching clock to the port, plus the insertion at the launching register.
The insertion is that of the worst path of each port and clock. Outputs take
it at an ideal clock edge and inputs with the driving cell of the
constraints, so that the bounds are pessimistic (section 11). The file is not
read when the netlist is timed in place of the model.

The constraint files read without the sign-off installation and source no
other file. Each must be read once for each corner, with the Tcl variable
``block_corner`` set to ``SS``, ``TT`` or ``FF`` beforehand, because the port
delays include that corner's clock arrival (section 5).

3 Pins
======

Each interface has its pins on one edge. The table gives the pins of each
edge and layer, read from the abstract.

=====  =====  ====  =========================================================================
Edge   Layer  Pins  Interfaces
=====  =====  ====  =========================================================================
West   M4     260   ``pix_*``, from y = 66.7 to 129.2 um
West   M6     513   ``wbk_in_data``, ``wbk_in_valid``
East   M6     513   ``wbk_out_data``, ``wbk_out_valid``
North  M5     147   ``ten_*``, from x = 170.1 to 247.9 um
South  M5     219   ``desc_*`` (x = 213.3 to 223.5 um), ``apb_*``, ``irq``, clocks, resets, scan
=====  =====  ====  =========================================================================

Signal pins are 24 nm wide on M4 and M5 (84 nm deep) and 32 nm wide on M6
(400 nm deep), on the kit's routing tracks. The bus pins run on M6 tracks
from y = 3.216 to 130.192 um, with bit i of ``wbk_in_data`` and
``wbk_out_data`` on the same track, so that each bit crosses the block in a
straight line. The chip must route the bus to and from those tracks on M6.
On the south edge ``clk`` is at x = 111.56 um, below the middle of the
line-buffer array, and ``pclk`` at x = 32.94 um. The APB, interrupt, reset
and scan pins lie between x = 2.2 and 49.1 um, and the descriptor pins
between the array and the descriptor macros.

The abstract carries the block's own shapes on M1 to M7 as obstructions,
grown until they merge, and on M8 the supply straps alone. The chip may route
over the block on M8 between the straps and on M9. The gaps left in the
obstructions on M1 to M7 are not reserved for the chip and must not be used.

4 Power grid and IR drop
========================

The block's supply pins are its M8 straps, 1.6 um wide and 257.904 um long
(x = 2.16 to 260.064 um), which the table lists.

=======  =====================================================
Supply   Strap centres (y, um)
=======  =====================================================
VDD      16.96, 38.56, 60.16, 81.76, 103.36, 124.96
VSS      6.16, 27.76, 49.36, 70.96, 92.56, 114.16
=======  =====================================================

Below them the grid has M7 straps (0.544 um at 10.8 um), M5 and M6 straps
(at 5.4 um) over the core and the macros, and M1 and M2 rails. The chip must
strap every M8 pin from M9. The abstract check did so with M9 straps of
1.6 um at a 21.6 um pitch, which placed 12 vias on each of the twelve M8
straps.

Static IR drops of the levels add. The block takes 3 % of the supply on
each rail (18.9 mV at the 0.63 V slow corner), measured from its M8 pins,
so the chip's drop from its bumps to those pins must stay within the chip's
total budget less 3 %. The sign-off run of run 21 measured 1.48 % on VDD
and 1.57 % on VSS inside the block, with each of the ten macros taken at its
specified power (1.2 mW per 256x64, 1.5 mW per 64x256).

5 Clocks
========

The block needs the clocks below. The clock gates are inside the block, so
``clk`` is delivered ungated.

========  ==============================  ============================
Clock     Functional mode                 Shift mode
========  ==============================  ============================
``clk``   678 ps (1.475 GHz)              10 ns
``pclk``  10 ns, asynchronous to ``clk``  10 ns, in phase with ``clk``
========  ==============================  ============================

Uncertainty is 20 ps for setup and 8 ps for hold on both clocks. The block's
own trees delay each clock from its pin to the registers by the insertion
delay below, which is the same in both modes, from the views of release
1.6 (run 74). The mean is taken over the register clock pins, midway between
early and late arrival. The reference register is the register nearest that
mean, whose early and late arrivals the constraint files use. Section 18
gives release 1.2's figures beside them.

=========  ======  =========  ==================  =========  ==================
Corner     Mode    ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
                   mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  ======  =========  ==================  =========  ==================
SS         func    274.6      249.2 / 289.0       95.9       88.6 / 102.6
SS         shift   274.6      249.2 / 289.0       95.9       88.6 / 102.6
TT         func    206.4      191.5 / 221.3       71.5       66.0 / 76.1
TT         shift   206.4      191.5 / 221.3       71.5       66.0 / 76.1
FF         func    168.8      156.6 / 181.6       58.2       53.7 / 61.5
FF         shift   168.8      156.6 / 181.6       58.2       53.7 / 61.5
=========  ======  =========  ==================  =========  ==================

The SRAM clock pins sit on the same tree, one buffer ahead of the
registers, so that their inputs need less hold. The table gives each macro's
late arrival at SS and early arrival at FF against the registers' mean
(295.4 ps and 156.6 ps from the flow's final report). Each macro is clocked
through a macro gate, which passes an edge only in a cycle that accesses the
macro.

======================================  ==============  ==============
Macros                                  SS late (ps)    FF early (ps)
======================================  ==============  ==============
``u_line_buffer.bank[0..7]``            -21.6 to -2.4   -12.0 to -3.5
``u_descriptor_queue.ram[0]``           -18.4           -16.1
``u_descriptor_queue.ram[1]``           -15.4           -13.3
======================================  ==============  ==============

Every port budget counts from the clock edge at the block's registers, not
at its clock pin. The chip's tree must therefore deliver ``clk`` and
``pclk`` to the block's pins earlier than to the neighbouring registers by
the insertion delay of the corner, so that both sides are clocked together.
Any skew that remains comes off the budgets: a neighbour register clocked
10 ps late shortens the input budget by 10 ps and lengthens the output
budget by 10 ps. Because the block's insertion scales from 274.6 ps at SS to
168.8 ps at FF, a chip tree balanced at one corner must be checked at the
others.

6 Port budgets
==============

The block's constraints give each interface the external delays below. The
minimum is 0 ps on every port, so the neighbour may launch and capture with
no hold margin of its own beyond the block's.

============  =================================================  =====  =========  ==========
Interface     Ports                                              Clock  Input max  Output max
============  =================================================  =====  =========  ==========
Pixel in      ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``,      clk    270 ps     270 ps
              ``pix_tuser``, ``pix_tready``
Tensor out    ``ten_tdata``, ``ten_tkeep``, ``ten_tvalid``,      clk    305 ps     305 ps
              ``ten_tlast``, ``ten_tready``
Descriptors   ``desc_data``, ``desc_last``, ``desc_valid``,      clk    240 ps     240 ps
              ``desc_ready``
Bus           ``wbk_in_*``, ``wbk_out_*``                        clk    370 ps     370 ps
APB           ``apb_*``, ``irq``                                 pclk   4 ns       4 ns
============  =================================================  =====  =========  ==========

In functional mode ``scan_en`` and ``scan_mode`` are held at 0, and
``rst_n``, ``presetn``, ``scan_in`` and ``scan_out`` have no budget. Their
paths inside the block are bounded to 678 ps without clock latency, as for
asynchronous pins. Through a timing model these bounds are set by the file of
section 2. In shift mode every port has a budget of
4 ns on its own clock, with a minimum of 0 ps.

7 Resets
========

The block has two active-low resets, each asserted asynchronously and
released through a synchronizer in its domain. Their requirements are given
below.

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
  the queue level. With both asserted, the crossing logic stays in reset
  until both are released.
* At power-up both resets must be applied at the minimum length before the
  first transfer.
* The pass-through bus is outside both reset domains (section 9).

``core_reset`` is released at the third ``clk`` edge after ``rst_n`` rises,
or at the fourth when the rise falls inside the synchronizer's resolution
window, and the ports can accept a transfer from the next edge. The APB side
follows the same count in ``pclk`` edges after ``presetn``. ``pix_tready``,
``desc_ready`` and ``ten_tvalid`` are 0 from the third ``clk`` edge after
``rst_n`` falls until the block leaves reset. The exact edge counts are given
in the Bufflehead-RSZ Specification, section 7.2.

8 Test
======

The block has full scan in 32 chains on the ports ``scan_in[31:0]`` and
``scan_out[31:0]``. The modes are set by the two control pins as below.

==========  ===========  =============  ==============================================================
Mode        ``scan_en``  ``scan_mode``  Behaviour
==========  ===========  =============  ==============================================================
functional  0            0              reset synchronizers in use, clock gates enabled by function
shift       1            1              chains shift, all clock gates open, SRAM chip enables held off
capture     0            1              resets taken directly from ``rst_n`` and ``presetn``
==========  ===========  =============  ==============================================================

The layout of run 21 has 16,052 scan flops in 12 chains of 501 and 20 chains
of 502 flops, each shifted end to end by the scan shift simulation. In shift mode both clocks run at 10 ns in phase. A
chain that passes from the ``pclk`` domain to the ``clk`` domain does so
through a lockup latch. The eight reset synchronizer flops are not on any
chain. The SRAM macros have no built-in test, and scan does not cover their
contents. In the RTL ``scan_out`` is tied to 0, and the chains exist only in
the netlist of the layout.

9 Pass-through bus
==================

The write-back bus (``wbk_in_*`` on the west edge, ``wbk_out_*`` on the east
edge) belongs to the matrix cluster. The block passes it through exactly two
register stages on ``clk``, with no flow control and no reset. Stage 1 sits
at the west pins and stage 2 just west of the descriptor macros.

The neighbour must meet the following:

* drive ``wbk_in_data`` and ``wbk_in_valid`` from registers, within the
  budget of section 6, and capture ``wbk_out_*`` within it,
* hold ``wbk_in_valid`` at 0 during its reset and after power-up, which
  flushes both stages in two cycles,
* ignore ``wbk_out_*`` in shift mode, when the bus registers are on the scan
  chains.

The bus keeps passing beats while either reset of the block is asserted.
Stage 1 data is clock-gated directly by ``wbk_in_valid``, which is the
tightest input of the block, so the valid must come straight from a
register. The bus stages are excluded from the block's power targets.

10 Power
========

The table gives the power of one block in each activity window at TT, from
the gate-level runs of the testbench on the routed netlist of release 1.6
(run 74, the same layout as run 71) with its extracted parasitics, and for
the four copies in the accelerator. Cells are the standard cells of the
block, the spare cells among them. The bus column is every cell on the paths
from ``wbk_in_*`` to ``wbk_out_*``, the pass-through stages with their port,
repair and hold buffers. Block power is cells and SRAMs. The SRAM figures
rest on the kit's typical-only SRAM views and are estimates.

=========  ==============  ========  ======  ==========  ========  ===========  ===========  ==============
Run        Window (ns)     Cells     Bus     SRAMs       Block     Block, four  With bus,    Cells against
                           (mW)      (mW)    (mW, est.)  (mW)      copies (mW)  four (mW)    full load
=========  ==============  ========  ======  ==========  ========  ===========  ===========  ==============
Idle       118 to 2,999    1.06      0.90    1.29        2.35      9.4          13.0         3.4 %
Half load  111 to 66,806   16.35     7.57    7.23        23.57     94.3         124.6        52.3 %
Sustained  105 to 33,539   31.27     7.57    13.13       44.40     177.6        207.9        100 %
=========  ==============  ========  ======  ==========  ========  ===========  ===========  ==============

Against release 1.2 (2.44, 23.48 and 44.12 mW of block power in the three
windows) the block draws 0.09 mW less idle and 0.09 and 0.28 mW more at half
and full load. The 56 spare flops sit on the ungated clock and draw about
0.10 mW in their clock pins. The change of release 1.2 saves power only
after discarded requests and while frames wait, which none of the three
windows holds.

The idle ratio meets its limit of 15 % and the half-load ratio its limit of
60 %. Against release 1.0, whose block drew 10.26 mW at idle and 52.65 mW
sustained under the same rule, the idle block power is 22.9 % of it and the
sustained 15.7 % lower. Each SRAM draws its leakage of 0.129 mW at idle,
since no macro is clocked without an access. The power by unit and by class
of each window, and of each SRAM split into leakage, clock pin and access,
is in ``power/*.rpt``. The chip's power budget assumes that the four copies
are idle most of the time. The sustained row bounds the case in which all
four run at once.

11 Read-back of the views
=========================

Each view is read back by ``make views``, which fails when a check fails.
The timing checks compare the worst slack of each interface with the flat
timing of the routed block under the flow's own constraints, one corner per
session. The flat timing counts the port budgets from the reference
register's clock pin and removes the pessimism of the clock path that this
register shares with the port register. A model or a number at the port
cannot do that, so a view may read pessimistic by that reconvergence credit,
which the flat session reports for the worst path of each interface. A view
passes when its slack is at most the credit plus 1.5 ps below the flat slack
and at most 1 ps above it. The credits of the present layout are 22.8 ps on
the pixel outputs and about 11 ps on the other outputs at SS, and the views
read within 0.6 ps of the flat timing with the credit taken off. Inputs
agree to 0.9 ps.

The model is also compared port by port, and must read at most 1 ps above
the flat timing on every interface port, for setup and hold. A top can
therefore take the model as at most 1 ps optimistic on any port, at the
clock and data edges of the constraints' driving cell. On the release 1.2
base and ECO (commit 7905a64) the most optimistic port read 0.3 ps above
the flat timing, at FF. Away from that drive, the model's setup table for
``ten_tready`` followed the flat timing to 0.04 ps for clock edges of 0 to
80 ps at the block's pin, measured at SS on that port only. In shift mode
the scan ports count from a reference register like the interfaces, and
their rows may read pessimistic by their own reconvergence credit (16.6 ps
on the scan outputs at TT).

The ports bounded without clock latency (section 6) are compared for setup
only, because they have no hold bound. The model is timed with the bounds
of ``bufflehead_rsz_func_model.sdc``, and the check fails when either side
finds no path from ``scan_in``, to ``scan_out`` or from the resets. Each
bound is set from the register on the worst path of its port and clock. The
model's insertion follows the clock slew at its pin but leaves out the delay
of the cell that drives the pin, which the top times as clock latency and
the bound ignores. An input, whose bound takes that delay in, therefore
reads pessimistic by the cell's delay, and an output, whose bound is taken
at an ideal edge, by the effect of the slew on the tree. The flat session
lists every register behind each bounded port, and a second session times
them without the driving cell. From these the check derives, for each port
and clock, how far the model with its bounds may read below the flat
timing, and allows that plus 1.5 ps. It compares each port and clock and
each group. At SS the derived pessimism is 12.4 ps on the worst scan and
reset inputs and 8.9 ps on the worst scan output, and every port and clock
of the three corners reads within 0.6 ps below and 1.2 ps above it. The
views of commit 705422e, on the database of the release run, gave these
figures, and only the reset row of the model changed against run 21.

The table gives the worst slacks in ps at SS (setup) and FF (hold) for the
views of run 21, built with commit 3ec3e0f, with the model's reset row from
commit 705422e. The model column times the Liberty model in a small top
under the functional constraint file, and the constraint column times the
flat block under that file.

===========  ======  ========  =========  ==========  ================
Interface    Side    Check     Flat (ps)  Model (ps)  Constraints (ps)
===========  ======  ========  =========  ==========  ================
Pixel in     input   SS setup  58.8       58.9        58.8
Pixel in     output  SS setup  110.9      87.6        88.1
Tensor out   input   SS setup  31.3       32.2        31.3
Tensor out   output  SS setup  105.5      94.4        94.7
Descriptors  input   SS setup  80.4       80.4        80.4
Descriptors  output  SS setup  244.7      233.6       233.9
Bus          input   SS setup  18.5       18.5        18.5
Bus          output  SS setup  43.6       32.5        32.8
APB          input   SS setup  5420.3     5420.2      5420.2
APB          output  SS setup  5788.3     5782.8      5783.1
Scan         input   SS setup  324.0      311.2       324.0
Scan         output  SS setup  210.6      202.9       210.6
Resets       input   SS setup  365.9      352.9       365.9
Pixel in     input   FF hold   15.2       15.0        15.2
Pixel in     output  FF hold   91.2       82.8        82.6
Tensor out   input   FF hold   32.5       32.3        32.5
Tensor out   output  FF hold   29.0       23.0        23.0
Descriptors  input   FF hold   24.5       24.3        24.5
Descriptors  output  FF hold   33.4       27.5        27.3
Bus          input   FF hold   18.0       17.9        18.1
Bus          output  FF hold   33.9       27.9        27.8
APB          input   FF hold   11.0       11.0        11.0
APB          output  FF hold   47.2       44.7        44.6
===========  ======  ========  =========  ==========  ================

Every interface at TT, and hold at SS and setup at FF, fall within the same
bounds. The constraint files also time the whole block in both modes at all
three corners, read with no warning and no unmatched name. Hold and shift
mode setup equal the flat slack, and so does functional setup at SS
(+18.5 ps). Functional setup at TT and FF reads 7.6 and 6.0 ps below it, on
the bus outputs, whose paths are the worst of the block at those corners
(reconvergence credit, as above).

The abstract was placed in a top 21.6 um larger on each side, with one net
from a pin on each edge to a top port and M9 straps over the M8 supply pins.
Routing left no violation, no unrouted net and no open.

12 Not checked
==============

The following was not run or cannot be judged from the views:

* The GDS holds the SRAM macros as empty cells, because the kit has no
  layout of them. DRC and LVS of the block cover the standard cells only.
* The SPEF comes from the router's extraction with the kit's RC rules. It
  has not been compared with another extractor.
* The abstract was routed against but not compared with the GDS, shape by
  shape.
* The model is held to an upper bound on each port, and to a lower bound
  only on the worst port of each interface.
* The timing models have no power, noise or shift-mode data. The clock
  crossing bounds inside the block cannot be timed through a model. The
  port bounds around a model were checked with the clock port driven as in
  the constraints. A slower clock edge at the block's pin raises the
  insertion that the model applies and takes pessimism off the input
  bounds. At SS the worst scan and reset inputs kept 1.6 ps of it with a
  120 ps edge, measured in the flat timing only.
* The constraint files hold one corner's clock arrival at a time. A session
  that loads several corners at once would time all of them with one. They
  were read by the flow's own timing tool only.
* The slacks in section 11 come from sessions of one corner each. The
  sign-off run of run 21 read functional setup at SS as +20.1 ps and hold at
  FF as +9.5 ps, against +18.5 and +10.0 ps here.

13 Neighbours
=============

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
* The matrix cluster meets the bus rules of section 9.

14 Spare cells and the release 1.2 change
=========================================

The base layout carries 952 spare cells in 56 clusters (Bufflehead-RSZ
Specification, section 14.1). The release 1.2 change used 11 of them. The
table gives the spare gates and flops left free, by region and kind, from the
spare inventory of the ECO's final database (``reports/spares.tsv``). The
grid region is the 37 clusters of the 10 by 5 grid, each unit has a west and
an east cluster, and the unit gate region is the 11 clusters beside the unit
clock gates. Every cluster also has two tie-low cells.

=================  ===  ====  ====  ===  =====  ====  ====  ====  =====  ====  ===  ====  =====
Region             inv  ao22  and2  or2  nand2  nor2  ao21  oa21  oai21  xor2  buf  flop  Total
=================  ===  ====  ====  ===  =====  ====  ====  ====  =====  ====  ===  ====  =====
Grid               111  74    37    37   37     37    37    37    37     37    37   37    555
Sequencer          6    4     2     2    2      2     2     2     2      2     2    2     30
Descriptor port    6    4     2     2    2      2     2     2     2      2     2    2     30
Descriptor queue   6    4     2     2    2      2     2     2     2      2     2    2     30
Pixel input        6    4     2     2    1      1     1     2     2      2     2    2     27
Unit gates         31   22    10    11   10     9     9     11    11     11    11   11    157
=================  ===  ====  ====  ===  =====  ====  ====  ====  =====  ====  ===  ====  =====

The change rebuilt the next-state logic of six registers of ``pixel_input``
(``frame_offered``, ``pix_tready``, ``skid_gate_enable[0]`` and ``[1]``,
``unit_enable`` and ``wake_out``) with 11 spare gates of clusters c44 (pixel
input, east), c51 and c52 (beside unit gates): three AO21, three NOR2, two
NAND2, two INV and one AND2. One AND5 of the base is left dead, with its
output open and its inputs on a spare tie. The patch changed the pins of 33
nets, 11 of them new, and the router rerouted those 33 and no other. No cell
was added, removed, resized or moved. The GDS differs from the base's on the
layers M2 to M7 and V1 to V6 and on no other. Setup at SS reads +2.0 ps against the base's
+22.4 ps, on the new path from ``pix_tvalid`` to ``wake_out`` (Run record:
release 1.2 metal-only ECO, section 4), and hold is unchanged at +8.8 ps.
A chip that takes release 1.2 in place of the base changes only those twelve masks.


15 Speed grades
===============

Release 1.3 delivers the block in two speed grades of one function, the
1.475 GHz grade of sections 1 to 14 and a 1.6 GHz grade. Both have the same
outline, pins, pin order, layers and pin shapes, so a chip takes either in
one slot. A chip clocked at 1.6 GHz must take the 1.6 GHz grade. A chip
clocked at 1.475 GHz may take either: every internal port budget of the
1.6 GHz grade is shorter than the 1.475 GHz grade's, so the faster grade
meets the 1.475 GHz external budgets as well, with the same 0 ps minimum.
The hand-off views of the 1.6 GHz grade are written by ``make GRADE=1600
views`` into ``build/g1600/views`` and read back in the same way as those
of section 2.

15.1 Port budgets
-----------------

Each core-clock port keeps its share of the period. The table gives the
external delays that the chip must meet in each grade, with a minimum of
0 ps on every port. The APB, the interrupt and the shift mode are the same
in both grades.

============  =====  ============  ============
Interface     Clock  1.475 GHz     1.6 GHz
============  =====  ============  ============
Pixel in      clk    270 ps        249 ps
Tensor out    clk    305 ps        282 ps
Descriptors   clk    240 ps        222 ps
Bus           clk    370 ps        342 ps
APB           pclk   4 ns          4 ns
============  =====  ============  ============

The bus neighbours are distant, and their wire does not shrink with the
period, so the 28 ps less on each side of the bus is the tightest change
for the chip.

15.2 Clocks
-----------

The 1.6 GHz grade's tree is its own, built by the same settings. The table
gives its insertion as section 5 gives the 1.475 GHz grade's, from the views
of run 35 (the release layout of the grade, identical to the release run's).

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         292.9      274.8 / 319.6       84.6       77.9 / 91.7
TT         223.2      205.2 / 237.6       64.7       59.9 / 70.0
FF         185.5      171.2 / 197.1       53.5       49.9 / 57.9
=========  =========  ==================  =========  ==================

The insertion is about 20 ps longer at SS and 17 ps longer at FF than the
figures of section 5, so a chip that takes either grade in one slot must
balance its tree for the grade that it takes.

15.3 Timing, power and size
---------------------------

The table compares the grades' sign-off figures and power, each from its
release run, at the same windows and bus scope. Power is per block at TT.

==============================  =============  =============
Figure                          1.475 GHz      1.6 GHz
==============================  =============  =============
Setup at SS, func               +2.0 ps        +5.3 ps
Hold at FF, func and shift      +8.8 ps        +8.3 ps
Static IR drop, VDD / VSS       1.08 / 0.71 %  0.90 / 0.74 %
Idle block power                2.438 mW       2.702 mW
Sustained block power           44.116 mW      48.110 mW
Sustained, four copies          176.5 mW       192.4 mW
Placed standard cells           78,651         79,963
SLVT cells                      10.2 %         17.3 %
==============================  =============  =============

The 1.6 GHz grade takes 0.5 % more energy per sustained cycle. The chip's
power budget for four engines at full load rises by 16.0 mW with it.

15.4 Abstract
-------------

``make GRADE=1600 compare-lef`` compares the 1.6 GHz grade's abstract with
the 1.475 GHz grade's: macro, class, size, origin, symmetry, every pin with
its direction, use, layer and shapes, the pin order, the supply pins and the
obstructed layers. The obstruction shapes themselves follow the routing
inside each grade and are not compared. The two abstracts of the release
run agree in all 1,654 pins. The check fails on any difference, and failed
on the first layout of the grade, whose pins the placer had put in other
positions (592 differences).

15.5 Timing models
------------------

The timing model writer leaves out arcs from one output of a cell to
another, such as a full adder's carry output to its sum output. Where a
port's worst path runs through one, the model reads optimistic, which the
read-back found on ``ten_tready`` input setup in the 1.6 GHz grade (1.3 ps
at SS on run 35, up to 2.6 ps at TT on a trial layout). The model step
therefore times every port with and without those arcs and raises the
port's setup or hold checks in the model by the difference, with a note in
the Liberty header. On run 35 it raised ``ten_tready`` setup by 1.3 ps at SS
and nothing at TT and FF, and every port then read within 1 ps of the flat
timing. The same step serves the 1.475 GHz grade, whose SS model it raised
by 0.5 ps on ``pix_tvalid`` hold in run 39. An output whose clock-to-output arc would need the same correction
stops the model step, because one delay table cannot hold it for both
checks.

16 Compact derivative
=====================

Release 1.4 adds a compact derivative of the 1.475 GHz grade, for a chip
that needs area back from each of its four engines. It has the function,
the ports, the clocks and the port budgets of the 1.475 GHz grade (sections
5 and 6), and the same hand-off views, written by ``make GRADE=compact
views`` into ``build/compact/views`` and read back in the same way as those
of section 2. It is not a drop-in replacement: its outline is smaller and
its pins stand at other positions, in the same order along each edge.

16.1 Outline and pins
---------------------

The derivative's outline is 242.46 x 123.39 um (29,917 um2), a core of
238.14 x 119.07 um inside the same 2.16 um margin. Every pin keeps the edge,
layer, size and order along its edge of release 1.2, so the chip's routing
to the block keeps its topology, and only the positions along each edge
scale. The table gives the pins of each edge and layer from the
derivative's pin table (``flow/pins_compact.txt``), which the layout places
exactly.

=====  =====  ====  ==================================================================
Edge   Layer  Pins  Interfaces
=====  =====  ====  ==================================================================
West   M4     260   ``pix_*``, from y = 61.7 to 119.4 um
West   M6     513   ``wbk_in_data``, ``wbk_in_valid``, from y = 3.152 to 120.272 um
East   M6     513   ``wbk_out_data``, ``wbk_out_valid``, on the tracks of the entry
North  M5     147   ``ten_*``, from x = 157.3 to 229.1 um
South  M5     219   ``desc_*`` (x = 196.5 to 204.1 um), ``apb_*``, ``irq``, clocks,
                    resets, scan (x = 2.2 to 44.8 um)
=====  =====  ====  ==================================================================

Pin shapes are those of section 3. On the south edge ``clk`` is at
x = 106.19 um and ``pclk`` at x = 30.06 um. Each bus bit enters and leaves
on one M6 track, so it still crosses the block in a straight line. The
abstract comparison (``make GRADE=compact compare-lef``) holds the
derivative's abstract to the 1.475 GHz grade's by pin names, directions,
sides, layers, shape sizes and order along each side, with the outline and
the positions free.

16.2 Clocks
-----------

The derivative's tree is its own, built with BUFx4 and BUFx8 buffers below
its BUFx12 root. The table gives its insertion as section 5 gives the
1.475 GHz grade's, from the views of the release run (run 54).

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         281.4      260.4 / 308.4       84.7       77.7 / 91.2
TT         212.0      195.0 / 225.7       64.5       59.4 / 69.2
FF         173.9      166.9 / 192.8       53.2       49.2 / 56.9
=========  =========  ==================  =========  ==================

The insertion is about 8 ps longer at SS and 5 ps longer at FF than the
figures of section 5, so a chip tree balanced for the 1.475 GHz grade must
be checked again for the derivative. The port budgets are those of section
6, counted from the block's registers as there.

16.3 Timing, power and size
---------------------------

The table compares the derivative's sign-off figures and power with both
grades, each from its release run, at the same windows and bus scope. Power
is per block at TT.

==============================  =============  =============  =============
Figure                          1.475 GHz      1.6 GHz        Compact
==============================  =============  =============  =============
Die area                        34,975 um2     34,975 um2     29,917 um2
Setup at SS, func               +2.0 ps        +5.3 ps        +13.8 ps
Hold at FF, func and shift      +8.8 ps        +8.3 ps        +7.4 ps
Static IR drop, VDD / VSS       1.08 / 0.71 %  0.90 / 0.74 %  0.96 / 0.84 %
Idle block power                2.438 mW       2.702 mW       2.331 mW
Sustained block power           44.116 mW      48.110 mW      44.112 mW
Sustained, four copies          176.5 mW       192.4 mW       176.4 mW
Placed standard cells           78,651         79,963         77,639
SLVT cells                      10.2 %         17.3 %         8.3 %
==============================  =============  =============  =============

Four derivatives take 20,232 um2 less die than four 1.475 GHz grades, at the
same power. Its timing models and constraints are read back as in section
11, and every check passed on the release run.

17 Wide derivative
==================

Release 1.5 adds a wide derivative of the 1.475 GHz grade, for a chip that
needs output rows of up to 1024 pixels. It has the function, the ports, the
clocks, the port budgets and the pin sides of the 1.475 GHz grade (sections
5 and 6), with eight 256x128 line-buffer macros in place of the 256x64 ones,
and the same hand-off views, written by ``make GRADE=wide views`` into
``build/wide/views`` and read back in the same way as those of section 2.
It is not a drop-in replacement: its outline is larger, its pins stand at
other positions in the same order along each edge, and its descriptor field
``out_width`` is one bit wider.

17.1 Descriptor
---------------

The derivative reads ``out_width`` from beat 1 bits [42:32] and accepts 1 to
1024 pixels. A descriptor with a width of 0 or above 1024 is queued to be
discarded and counted as rejected, as in the grades above 512 (interface
notes, section 3.2). The grades ignore bit 42, so software that keeps it at
0 and widths at 512 or below gets the same output from every build. The
cycles of a request follow section 19.8 of the Bufflehead-RSZ Specification.
A 2048x32 frame resized to 1024x16 took 17,306 cycles sent alone, and the
sustained 256x256 to 128x128 case keeps its 16,384 cycles.

17.2 Outline and pins
---------------------

The derivative's outline is 298.998 x 151.74 um (45,370 um2), a core of
294.678 x 147.42 um inside the same 2.16 um margin, sized at 60% starting
utilization of its own first synthesis. Every pin keeps the edge, layer, size
and order along its edge of release 1.2, and only the positions along each
edge move. The table gives the pins of each edge and layer from the
derivative's pin table (``flow/pins_wide.txt``), which the layout places
exactly.

=====  =====  ====  ==================================================================
Edge   Layer  Pins  Interfaces
=====  =====  ====  ==================================================================
West   M4     260   ``pix_*``, from y = 75.9 to 147.3 um
West   M6     513   ``wbk_in_data``, ``wbk_in_valid``, from y = 3.344 to 148.240 um
East   M6     513   ``wbk_out_data``, ``wbk_out_valid``, on the tracks of the entry
North  M5     147   ``ten_*``, from x = 194.1 to 282.9 um
South  M5     219   ``desc_*`` (x = 257.7 to 262.1 um), ``apb_*``, ``irq``, ``pclk``,
                    resets, scan (x = 2.2 to 22.0 um), ``clk``
=====  =====  ====  ==================================================================

On the south edge ``clk`` is at x = 133.644 um, below the filter channel at
the middle of the bank row, and ``pclk`` at x = 14.46 um. Each bus bit enters
and leaves on one M6 track. The abstract comparison (``make GRADE=wide
compare-lef``) holds the derivative's abstract to the 1.475 GHz grade's by
pin names, directions, sides, layers, shape sizes and order along each side,
with the outline and the positions free.

17.3 Clocks
-----------

The derivative's tree is its own, built with BUFx4 and BUFx8 buffers below
its BUFx12 root across a die 14% wider than the grades'. The table gives its
insertion as section 5 gives the 1.475 GHz grade's, from the views of the
release run (run 61).

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         309.9      286.1 / 328.9       88.2       80.4 / 94.2
TT         233.6      217.8 / 247.3       67.3       61.6 / 71.7
FF         192.2      182.7 / 208.6       55.5       51.1 / 59.0
=========  =========  ==================  =========  ==================

The insertion is about 37 ps longer at SS and 24 ps longer at FF than the
figures of section 5, so a chip tree balanced for the 1.475 GHz grade must
be balanced again for the derivative. The port budgets are those of section
6, counted from the block's registers as there.

17.4 Timing, power and size
---------------------------

The table compares the derivative's sign-off figures and power with the
1.475 GHz grade, each from its release run, at the same windows and bus
scope. Power is per block at TT.

==============================  =============  ===================
Figure                          1.475 GHz      Wide derivative
==============================  =============  ===================
Die area                        34,975 um2     45,370 um2
Widest output row               512 pixels     1024 pixels
Setup at SS, func               +2.0 ps        +10.2 ps
Hold at FF, func and shift      +8.8 ps        +8.7 ps
Static IR drop, VDD / VSS       1.08 / 0.71 %  0.85 / 0.69 %
Idle block power                2.438 mW       2.508 mW
Sustained block power           44.116 mW      40.131 mW
Sustained, four copies          176.5 mW       160.5 mW
SRAM share of sustained power   -              7.283 mW (estimate)
Placed standard cells           78,651         81,898
Standard-cell area              12,393 um2     12,965 um2
SLVT cells                      10.2 %         7.7 %
==============================  =============  ===================

The derivative draws less sustained power than the 1.475 GHz grade, because
packing halves the line-buffer writes and the hold register halves the
reads. Four derivatives take 41,580 um2 more die than four 1.475 GHz grades.
The SRAM figures rest on the kit's typical-only views and are estimates. Its
timing models and constraints are read back as in section 11, and every
check passed on the release run.

17.5 Views with the banks timed
-------------------------------

The timing sessions that wrote release 1.5's views and path classes read
the 256x64 line-buffer views of the grades and left the derivative's 256x128
banks without timing. Written again on the same layout with the banks timed,
the views differ in three places:

* The Liberty models at SS, TT and FF give the block an area of 15,999 um2,
  11,008 um2 (the eight banks) short of the 27,007 um2 that the banks timed
  give. No timing table or pin capacitance differs, because no port reaches
  a bank without a register in between.
* The integration constraints of both modes put the SRAM derate of 10 % on
  ``fakeram_256x64``, which the derivative does not hold, so the banks kept
  the 5 % of the cells, and a session that reads the derivative's own
  libraries stops on the unknown cell. The mean ``clk`` arrival in their
  header moves by 0.1 ps.
* The path classes miss 193 hold endpoints at the bank inputs, the worst at
  +13.3 ps at FF.

The LEF, the netlist, the SPEF, the GDS and the power reports are the same.
Release 1.7 replaces the derivative's views with those of its signed-off
layout (section 19.4), which are written with the banks timed.

18 Release 1.6
==============

Release 1.6 lays the 1.475 GHz grade out anew from the RTL of record, in
release 1.2's die and at release 1.2's pin positions. A chip that took
release 1.2 takes it in the same slot: the abstract comparison (``make
compare-lef``) finds the outline, all 1,654 pins, their positions, shapes,
layers and order, and the obstructed layers equal to release 1.2's abstract,
which make rebuilds from the release commit. The function is release 1.2's,
with the change of its metal-only revision (section 14). The ports' budgets,
clocks and modes are unchanged.

18.1 Clocks
-----------

The tree is new, so the insertion moves by a few ps. The table gives both
layouts' figures from their views, in ps, as section 5 gives them. A chip
tree balanced for release 1.2 needs no change for the clock ``clk`` beyond
the 1.3 ps of the mean at SS, and ``pclk`` arrives about 10 ps later at SS
and 5 ps later at FF.

=======  ==================  ==================  ==================  ==================
Corner   ``clk`` mean,       ``clk`` reference,  ``pclk`` mean,      ``pclk`` reference,
         1.2 / 1.6           1.2 / 1.6           1.2 / 1.6           1.2 / 1.6
=======  ==================  ==================  ==================  ==================
SS       273.3 / 274.6       258.3-293.6 /       85.4 / 95.9         78.7-91.9 /
                             249.2-289.0                             88.6-102.6
TT       205.4 / 206.4       193.2-223.5 /       64.7 / 71.5         60.0-69.6 /
                             191.5-221.3                             66.0-76.1
FF       168.6 / 168.8       159.2-184.1 /       53.2 / 58.2         49.8-57.4 /
                             156.6-181.6                             53.7-61.5
=======  ==================  ==================  ==================  ==================

The SRAM clocks stand ahead of the registers in release 1.6 (section 5),
where release 1.2 had the line buffer banks after them. Their hold at the
macro pins is the block's own.

18.2 Timing, power and size
---------------------------

The table compares the sign-off figures and power of both layouts, each
from its release run, at the same windows and bus scope. Power is per block
at TT.

==============================  =============  =============
Figure                          Release 1.2    Release 1.6
==============================  =============  =============
Die area                        34,975 um2     34,975 um2
Setup at SS, func and shift     +2.0 ps        +19.6 ps
Hold at FF, func and shift      +8.8 ps        +6.4 ps
Static IR drop, VDD / VSS       1.08 / 0.71 %  0.89 / 0.70 %
Idle block power                2.438 mW       2.347 mW
Sustained block power           44.116 mW      44.400 mW
Sustained, four copies          176.5 mW       177.6 mW
Placed standard cells           78,651         77,719
Standard-cell area              12,393 um2     12,345 um2
Delay cells                     5,282          3,661
SLVT cells                      10.2 %         7.9 %
==============================  =============  =============

The SRAM figures rest on the kit's typical-only views and are estimates. The
timing models and constraints are read back as in section 11, and every
check passed on the release run.


19 Release 1.7
==============

Release 1.7 lays the 1.6 GHz grade out anew from the RTL of record, in
release 1.2's die and at release 1.2's pin positions. A chip that took
release 1.3 takes it in the same slot: the abstract comparison (``make
GRADE=1600 compare-lef``) finds the outline, all 1,654 pins, their
positions, shapes, layers and order, and the obstructed layers equal to
release 1.2's abstract, which release 1.3's abstract also equals. Function,
port budgets (section 15.1), clocks and modes are unchanged.

19.1 Clocks
-----------

The tree is new. The table gives both layouts' figures from their views,
in ps, as section 15.2 gives them.

=======  ==================  ==================  ==================  ==================
Corner   ``clk`` mean,       ``clk`` reference,  ``pclk`` mean,      ``pclk`` reference,
         1.3 / 1.7           1.3 / 1.7           1.3 / 1.7           1.3 / 1.7
=======  ==================  ==================  ==================  ==================
SS       292.9 / 271.6       274.8-319.6 /       84.6 / 84.2         77.9-91.7 /
                             250.1-293.2                             77.4-91.0
TT       223.2 / 205.9       205.2-237.6 /       64.7 / 64.4         59.9-70.0 /
                             190.5-221.3                             59.4-69.4
FF       185.5 / 170.0       171.2-197.1 /       53.5 / 53.4         49.9-57.9 /
                             157.2-182.7                             49.5-57.3
=======  ==================  ==================  ==================  ==================

The ``clk`` insertion is 21 ps shorter at SS and 15 ps shorter at FF, so a
chip tree balanced for release 1.3 must be balanced again for the clock
``clk``. ``pclk`` is within 0.5 ps of release 1.3's.

Bus stage 1 is clocked about 17 ps before the register mean at SS and 4 ps
before it at FF, and stage 2 with the mean, so that the bus entry's hold is
met with one delay cell a bit. Both stay within 31.25 ps of the mean, as the
sign-off command holds registers on port paths. The SRAM clocks stay on the
register tree, as in release 1.3.

19.2 Timing, power and size
---------------------------

The table compares the sign-off figures and power of both layouts, each
from its release run, at the same windows and bus scope. Power is per block
at TT.

==============================  =============  =============
Figure                          Release 1.3    Release 1.7
==============================  =============  =============
Die area                        34,975 um2     34,975 um2
Setup at SS, func and shift     +5.3 ps        +17.9 ps
Hold at FF, func and shift      +8.3 ps        +7.9 ps
Static IR drop, VDD / VSS       0.90 / 0.74 %  0.93 / 0.70 %
Idle block power                2.702 mW       2.585 mW
Sustained block power           48.110 mW      48.126 mW
Sustained, four copies          192.4 mW       192.5 mW
Placed standard cells           79,963         77,600
Standard-cell area              12,511 um2     12,401 um2
Delay cells                     5,968          3,505
SLVT cells                      17.3 %         12.6 %
==============================  =============  =============

The timing models of the revision are written at 625 ps. A chip clocked at
1.475 GHz that takes the 1.6 GHz grade times the block with the 1.6 GHz
models and its own 678 ps period, which leaves every internal port budget
of section 15.1 with 53 ps more than at 625 ps (DR-73). The SRAM figures rest
on the kit's typical-only views and are estimates.

19.3 Other layouts
------------------

The timing sessions of the flow now read the constraints after the
extracted parasitics, so that the ports' reference register is the one that
the layout's wires give (Bufflehead-RSZ Specification, section 21.2). The
1.475 GHz layout of release 1.6 keeps its final DEF and its sign-off. Its
Liberty models, LEF, netlist, SPEF, power reports and model constraints are
unchanged, and its integration constraints of both modes give the
reference register's arrival as follows, in ps, from ``make views`` at
head.

=======  ==========================  ==========================
Corner   ``clk`` reference,          ``pclk`` reference,
         release 1.6 / at head       release 1.6 / at head
=======  ==========================  ==========================
SS       249.2-289.0 / 254.2-295.0   88.6-102.6 / 88.7-103.0
TT       191.5-221.3 / 190.9-221.9   66.0-76.1 / 66.4-76.6
FF       156.6-181.6 / 156.8-180.7   53.7-61.5 / 54.2-62.1
=======  ==========================  ==========================

The compact and wide derivatives' final DEFs moved, because their hold ECO
found other endpoints below its margin, and both were signed off again from
clean checkouts with ``make signoff-compact`` and ``make signoff-wide``
(section 19.4). Their ports, pins and outlines are unchanged.

19.4 Derivatives signed off again
---------------------------------

The table gives both derivatives' sign-off figures and power before and
after, each from its release run (runs 54 and 61, and runs 83 and 84). Power
is per block at TT.

==============================  ============  ============  ============  ============
Figure                          Compact 1.4   Compact 1.7   Wide 1.5      Wide 1.7
==============================  ============  ============  ============  ============
Setup at SS, func               +13.8 ps      +13.8 ps      +10.2 ps      +13.9 ps
Hold at FF, func and shift      +7.4 ps       +8.2 ps       +8.7 ps       +8.7 ps
Static IR drop, VDD / VSS       0.96 / 0.84   0.96 / 0.84   0.85 / 0.69   0.85 / 0.69
Idle block power                2.331 mW      2.331 mW      2.508 mW      2.508 mW
Sustained block power           44.112 mW     44.112 mW     40.131 mW     40.131 mW
Placed standard cells           77,639        77,647        81,898        81,899
Delay cells                     3,794         3,802         4,166         4,167
==============================  ============  ============  ============  ============

Their views are written again from these layouts, the wide derivative's
with the banks timed (section 17.5). Their trees are those of their
releases, and only the routing around the hold ECO's cells moved, so the
clock insertion tables of sections 16.2 and 17.3 were not measured again.
