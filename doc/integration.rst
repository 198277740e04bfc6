.. ----------------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

================================
Bufflehead-RSZ Integration Notes
================================

1 Block
=======

Bufflehead-RSZ is delivered as one flat hard block, ``bufflehead_rsz``, with
ten SRAM macros inside. Data enters on the west edge and leaves on the north
edge, and the matrix cluster's write-back bus crosses the block from west to
east. The block has two clocks, two resets and a full-scan test mode. Its
function, formats and budgets are given in the Bufflehead-RSZ Specification,
and its ports and registers in the Bufflehead-RSZ Interface Specification.

Four products are built from one RTL, and the table lists them with the
section that describes each and the release of the present final DEF. The two speed grades share one outline,
262.224 x 133.38 um with a core of 257.904 x 129.06 um inside a margin of
2.16 um, derived as the Bufflehead-RSZ Specification, section 15.2,
describes. They also share one set of pins, so a chip takes either grade in
one slot. The compact and wide derivatives have the 1.475 GHz grade's
ports, clocks and port budgets in outlines of their own.

======================  =======  ============  ===================  ===============  =========  ============
Product                 Section  Core clock    Outline (um)         Release          Sign-off   Final DEF
                                                                                     runs       digest
======================  =======  ============  ===================  ===============  =========  ============
1.475 GHz grade         15       678 ps        262.224 x 133.38     1.6              99, 104    ``b88327e9``
1.6 GHz grade           16       625 ps        262.224 x 133.38     1.7              101, 105   ``04ada451``
Compact derivative      17       678 ps        242.46 x 123.39      1.7 (first 1.4)  102, 106   ``47dcff9b``
Wide derivative         18       678 ps        298.998 x 151.74     1.7 (first 1.5)  103, 107   ``7b0197f3``
======================  =======  ============  ===================  ===============  =========  ============

The digests are the first eight hex digits of each final DEF's SHA-256,
which ``runs/base_digest.sha256``, ``runs/g1600_digest.sha256``,
``runs/compact_digest.sha256`` and ``runs/wide_digest.sha256`` hold in full.
The compact and wide derivatives were signed off again in release 1.7,
whose timing sessions moved their final DEFs (sections 17.1 and 18.1).
Release 1.9 signed all four off again on one commit, d27a5c1, with the
sign-off runs of the table and every figure of the earlier release runs (74,
85, 83 and 84) repeated. Each sign-off run rebuilt its layout from a clean
checkout, found the final DEF equal to its digest and gave SIGNOFF PASS. The
figures of each product's section name the runs that made them, which the
table of layout runs lists.

2 Hand-off views
================

``make views`` writes every view of the 1.475 GHz grade into
``build/views`` from its final routed database and reads each one back.
``make GRADE=1600 views``, ``make GRADE=compact views`` and ``make
GRADE=wide views`` do the same for the other products, into
``build/g1600/views``, ``build/compact/views`` and ``build/wide/views``.
Nothing in these folders is committed. Every product has the files below.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
``bufflehead_rsz.gds``              Layout, merged from the routed DEF and the kit's cell layouts,
                                    with its dates set to zero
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

The netlist is copied only after the equivalence check has proved it equal
to the RTL in functional mode. The GDS is written with the dates of its
library and of every structure set to zero, so that it repeats byte for byte
from one build to the next. No other view carries a date, a host name or a
build path. The GDS references the SRAM masters ``fakeram_256x64`` (or
``fakeram_256x128`` in the wide derivative) and ``fakeram7_64x256`` without
defining them, because the kit has no layout of them, and the chip merges
its SRAM layouts under those names. The kit has one set of RC rules, so the
three SPEF files are the same extraction under three names. The timing
models and the SRAM power rest on the kit's typical-only SRAM views and are
estimates (section 10).

A chip reads neither ``bufflehead_rsz_func.sdc`` nor
``bufflehead_rsz_shift.sdc``. Each times the block as the top design on its
own ports, for the block's read-back and for a team that times the block
alone. The chip writes its own constraints from the port budgets of section
6 and of the product's section (15.2 or 16.2), with its own clocks and
uncertainty, the block's derates on the model and ``scan_en`` and
``scan_mode`` held at 0 in functional mode.

The chip reads ``bufflehead_rsz_func_model.sdc`` once for each instance of
the block in each corner's session. ``block_corner`` is set to the corner,
``block_instance`` to the instance path and ``block_clocks`` to the chip
clock at each clock pin of the block (by default ``{clk clk pclk pclk}``).
The file then sets the bounds of ``rst_n``, ``presetn``, ``scan_in`` and
``scan_out`` through the instance's pins, and the chip must not also bound
those pins from its own ports. For the instance ``u_rsz0`` with the chip
clocks ``core_clk`` and ``apb_clk`` at its clock pins, at SS:

.. code-block:: tcl

   set block_corner   SS
   set block_instance u_rsz0
   set block_clocks   {clk core_clk pclk apb_clk}
   read_sdc bufflehead_rsz_func_model.sdc

Without ``block_instance`` the file sets the bounds on ports of the same
names, as in the block's own small top, which reads it after
``bufflehead_rsz_func.sdc``. The headers of the model file and of the
Liberty models describe that order.

The timing models cover the functional mode only. Each holds the arcs of the
interface and scan ports, with setup and hold checks on the inputs, against
``clk`` or ``pclk``, and the block's clock insertion inside the arcs.
``rst_n`` and ``presetn`` have a setup check against each clock, which
stands for recovery, and no hold, recovery or removal check. ``scan_en`` and
``scan_mode`` have no arc, nor have the input bits that the block ignores
(bits 31:24 of each pixel slot of ``pix_tdata``, and ``apb_pwdata[31:3]``).
No signal pin has a related power or ground pin. The arcs are nominal, so
the chip must apply the block's derates to the model (5 % early and late, as
in the constraints). The models were written from constraints without a
driving cell, and the chip's own driver of ``clk`` and ``pclk`` is timed at
the top. The area of a model is that of the netlist's cells and macros and
not the outline (``SIZE`` in the abstract), for example 20,939 um2 against
34,975 um2 in the 1.6 GHz grade (run 85).

A model holds no timing exception. The header comment of each Liberty file
lists the exceptions of the functional constraints. The clock crossing
bounds between ``clk`` and ``pclk`` lie inside the block and were closed
there. The bounds on ``scan_in``, ``scan_out``, ``rst_n`` and ``presetn``
(section 6) ignore clock latency, while the model keeps the block's clock
insertion inside its arcs and checks. The model file therefore sets each
bound again from the pin to the capturing clock, less the insertion at the
capturing register, or from the launching clock to the pin, plus the
insertion at the launching register. The insertion is that of the worst path
of each port and clock. Outputs take it at an ideal clock edge and inputs
with the driving cell of the constraints, so that the bounds are
pessimistic (section 11). The file is not read when the netlist is timed in
place of the model.

The two constraint files read without the sign-off installation and source
no other file. Each must be read once for each corner, with the Tcl variable
``block_corner`` set to ``SS``, ``TT`` or ``FF`` beforehand, because the port
delays include that corner's clock arrival (section 5). The header of each
names the constraints of record (for example ``constraints/func_1600.sdc``
in the 1.6 GHz grade's functional mode), the mean arrival of each clock at
each corner, and the clock pin of each clock's reference register with its
early and late arrival.

Every view gives times in ps and capacitances in fF. The SDC views state
these units in their title line and carry no ``set_units``. A timer takes
the units of SDC from the first library that it reads, so a chip reads them
after a library in ps and fF, such as the kit's cell Liberty, or converts
them. The kit's SRAM Liberty is in ns and must not be read first.

The SDC views are Tcl, that is SDC commands with Tcl control (``if``,
``dict``, ``lassign``, ``error``). They set the global variables
``arrival``, ``clk_early``, ``clk_late``, ``pclk_early`` and ``pclk_late``,
and the model file also ``bounded_inputs``, ``bounded_outputs``, ``port``,
``clock``, ``bound``, ``insertion``, ``chip_clock``, ``block_instance`` and
``block_clocks``. They need a timer that reads SDC as Tcl, and a chip script
must not rely on its own variables of these names across a read.

The views name the kit's views below and hold none of them apart from the
cell layouts in the GDS. The netlist uses ASAP7 7.5-track cells of three
threshold flavours, whose names end in ``_L`` (LVT), ``_R`` (RVT) and
``_SL`` (SLVT).

==============  ===================================================  ==========================
Kit view        Library names                                        Referenced by
==============  ===================================================  ==========================
Technology LEF  ``asap7_tech_1x_201209``                             abstract
Cell LEF        ``asap7sc7p5t_28_L_1x_220121a``, and the same with   netlist
                ``_R_`` and ``_SL_``
Cell Liberty    ``asap7sc7p5t_GROUP_VT_CORNER_nldm_DATE``, with      netlist, constraints
                GROUP AO, INVBUF, OA, SIMPLE and SEQ, VT LVT, RVT
                and SLVT, CORNER SS, TT and FF, and DATE 211120
                (220122 for INVBUF, 220123 for SEQ)
Cell GDS        ``asap7sc7p5t_28_L_220121a``, and the same with      GDS, merged into it
                ``_R_`` and ``_SL_``
SRAM LEF        ``fakeram_256x64`` (``fakeram_256x128`` in the wide  netlist, GDS
                derivative) and ``fakeram7_64x256``
SRAM Liberty    the same names, one typical view for every corner    netlist, constraints
==============  ===================================================  ==========================

Each Liberty library is named as its file without the extension, and each
SRAM library as its master. The constraint views set the 10 % SRAM derate on
library cells named by library and cell (``fakeram7_64x256/fakeram7_64x256``),
so a session that loads an SRAM Liberty under another library name loses
that derate with a warning only.

2.1 Manifests
-------------

Each layout's views are listed in a manifest, committed with the release
run that wrote them, which gives every view's size and SHA-256 with the
commit, the final DEF's digest and the run. The manifests are
``runs/views_1475.manifest``, ``runs/views_1600.manifest``,
``runs/views_compact.manifest`` and ``runs/views_wide.manifest``.

Delivered views are checked against the manifest without the layout. The
command below compares every file of a views folder with the manifest, fails
on a view that differs, is missing or is not listed, and reports that the
final DEF was not compared.

.. code-block:: text

   python3 scripts/view_manifest.py check --views DIR --manifest runs/views_GRADE.manifest

``make GRADE=<grade> views-check`` removes the product's views, builds them
again from its final database and compares them with its manifest and the
final DEF. It also fails on a view that holds a path or the host name of the
machine that built it. A chip team that builds the views from a checkout of
the release can thus show that it holds the bytes that the release run
wrote. The four products are checked as follows.

.. code-block:: text

   make views-check
   make GRADE=1600 views-check
   make GRADE=compact views-check
   make GRADE=wide views-check

A manifest covers the views alone. It does not list the kit views that they
need (section 2) or the versions of the tools that wrote them.

In release 1.9 each product's views were built by its sign-off run (runs 99,
101, 102 and 103) and compared with release 1.8's manifest. Every file matched
apart from ``power/idle.rpt``, and in the 1.475 GHz grade also
``power/workload.rpt``, whose figures moved by 0.000001 mW. The
gate-level power run starts from a random state, which the simulator draws
differently for the testbench with its new run, and release 1.8's testbench
on each of the four layouts gave release 1.8's bytes. The manifests were
then written from these runs (Run record: release 1.9, section 4).

3 Pins
======

Each interface has its pins on one edge. The table gives the pins of each
edge and layer of both speed grades, read from the abstract. The abstract
comparison found both grades' abstracts, supply pins included, equal to
release 1.2's (runs 74 and 85). The derivatives keep every pin's edge,
layer, shape and order along its edge at other positions (sections 17.2 and
18.3).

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

The supply pins of both speed grades are their M8 straps, 1.6 um wide and
257.904 um long (x = 2.16 to 260.064 um), which the table lists. The
derivatives' straps lie over their own outlines, and their abstracts give
the positions.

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
straps of the grades.

Static IR drops of the levels add. The sign-off command measures the
static drop inside the block from its M8 pins, with each macro at the power
given below, and states it as a share of 0.70 V, the supply of its analysis.
Its limit of 3 % is therefore 21.0 mV on each rail. At the slow corner's
0.63 V the same drop is about 1 % (the 6.24 mV of run 74 is 0.89 % of
0.70 V and 0.99 % of 0.63 V). Each product's section gives the drop of its
sign-off run in mV and per cent, and the table gives the macro powers.

====================  ==========  ==========  ===========
Product               256x64      64x256      256x128
====================  ==========  ==========  ===========
1.475 GHz grade       1.2 mW      1.5 mW      none
1.6 GHz grade         1.31 mW     1.63 mW     none
Compact derivative    1.2 mW      1.5 mW      none
Wide derivative       none        1.5 mW      2.4 mW
====================  ==========  ==========  ===========

These macro powers are the requirements' (1.2 mW per 256x64 and 1.5 mW per
64x256 macro), scaled with the clock in the 1.6 GHz grade and with the bits
of each access in the wide derivative (Bufflehead-RSZ Specification,
sections 17.2 and 19.3), and not the measured ones. The 1.6 GHz
grade's power report gives 1.72 to 1.74 mW per line-buffer bank and 0.13 mW
per descriptor macro in the sustained window at TT (run 85), 14.11 mW for
the ten macros against the 13.74 mW taken here.

The block's share of the chip's static drop is its measured drop, at most
6.73 mV on VDD and 5.88 mV on VSS over the four products (the compact
derivative, run 83), and the chip keeps the rest of its total for its own
grid from the bumps to the M8 pins. A slot that can take more than one
product takes the largest drop of those products.

5 Clocks
========

The block needs the clocks below. The clock gates are inside the block, so
``clk`` is delivered ungated.

========  ===========================================  ==============================
Clock     Functional mode                              Shift mode
========  ===========================================  ==============================
``clk``   678 ps (1.475 GHz), 625 ps (1.6 GHz) in the  10 ns
          1.6 GHz grade
``pclk``  10 ns, asynchronous to ``clk``               10 ns, in phase with ``clk`` at
                                                       the block's pins (section 8)
========  ===========================================  ==============================

Uncertainty is 20 ps for setup and 8 ps for hold on both clocks. The block's
own trees delay each clock from its pin to the registers by an insertion
delay, which is the same in both modes. Each product's section gives it at
each corner from the views as the mean arrival, the mean over the register
clock pins of the arrival midway between early and late, with the 5 %
derates. The reference register is the
register nearest that mean. The header of each constraint view names its
clock pin for each clock and corner, with the early and late arrivals from
which the port budgets count. Each macro is clocked through a macro gate,
which passes an edge only in a cycle that accesses the macro.

The flow's clock report and the revision targets use other figures, the
registers' late mean at SS and early mean at FF, which are the means of the
late and of the early arrival over the ``clk`` register pins. With the 5 %
late derate on the whole insertion, the late mean at SS is about 21 ps above
the mean arrival (295.5 against 274.6 ps on run 74, 292.5 against 271.6 ps on
run 85). A chip balances its tree to the mean arrival.

In functional mode every port budget counts from the clock edge at the
block's registers, not at its clock pin. The chip's tree must therefore
deliver ``clk`` and ``pclk`` to the block's pins earlier than to the
neighbouring registers by each clock's mean arrival at the corner, so that
both sides are clocked together. Any skew that remains comes off the
budgets: a neighbour register clocked 10 ps late shortens the input budget
by 10 ps and lengthens the output budget by 10 ps. The mean arrival of
``clk`` is 100 to 118 ps longer at SS than at FF in every product, so a chip
tree balanced at one corner must be checked at the others. Every product has
a tree of its own, and a chip that can take more than one product in a slot
must balance its tree for the product that it takes. In shift mode the chip
delivers both clocks in phase at the block's pins instead (section 8).

6 Port budgets
==============

The block's constraints give each interface an external delay, the same
for input and output, which each product's section lists (sections 15.2
and 16.2). The minimum is 0 ps on every port, so the neighbour may launch
and capture with no hold margin of its own beyond the block's. The table
gives the ports of each interface and their clock.

============  =================================================  =====
Interface     Ports                                              Clock
============  =================================================  =====
Pixel in      ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``,      clk
              ``pix_tuser``, ``pix_tready``
Tensor out    ``ten_tdata``, ``ten_tkeep``, ``ten_tvalid``,      clk
              ``ten_tlast``, ``ten_tready``
Descriptors   ``desc_data``, ``desc_last``, ``desc_valid``,      clk
              ``desc_ready``
Bus           ``wbk_in_*``, ``wbk_out_*``                        clk
APB           ``apb_*``, ``irq``                                 pclk
============  =================================================  =====

In functional mode ``scan_en`` and ``scan_mode`` are held at 0, and
``rst_n``, ``presetn``, ``scan_in`` and ``scan_out`` have no budget. Their
paths inside the block are bounded to one core period without clock
latency, as for asynchronous pins. Through a timing model these bounds are
set by the file of section 2. In shift mode every port has a budget of 4 ns
with a minimum of 0 ps, on ``pclk`` for the APB ports and on ``clk`` for
all others, the scan ports and resets included.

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

The chains hold 503 or 504 flops each in both speed grades and the compact
derivative, and 533 or 534 in the wide derivative (runs 74, 85, 83 and 84).
The scan shift simulation of each sign-off run shifted every chain end to
end. A chain that passes from the ``pclk`` domain to the ``clk`` domain does
so through a lockup latch. The eight reset synchronizer flops are not on any
chain. The SRAM macros have no built-in test, and scan does not cover their
contents. In the RTL ``scan_out`` is tied to 0, and the chains exist only in
the netlist of the layout.

In shift mode both clocks run at 10 ns, and the chip must deliver them in
phase at the block's pins. The advance of each pin by its own mean arrival
(section 5) is the rule of the functional mode only. The shift constraints
create both clocks with one waveform and count the budgets of every
``scan_in`` and ``scan_out`` bit and of both resets from the ``clk``
reference register. Chains 1 to 8 start on ``pclk`` registers, and with the
pins in phase the ``pclk`` reference register is clocked 107.7 ps before the
``clk`` one at FF (49.5 against 157.2 ps early arrival, run 85). The hold of
``scan_in[1]`` to ``scan_in[8]`` rests on that offset. A chip that advances
each pin by its own insertion in shift mode reads their hold at -2.4 to
-11.8 ps at FF, as run 85's netlist and SPEF gave when timed flat under the
shift view with these bits counted from the ``pclk`` reference register.
Such a chip must retime those eight bits to the ``pclk`` reference.
``rst_n`` and ``presetn`` are static during shift, so their hold needs no
check in that mode. The shift constraints of release 1.9 keep the ``clk``
reference for these bits.

The RTL's assertions are off while ``scan_en`` is 1, because every clock
gate is then open and the invariants that rest on gating do not hold. After
shift mode the registers hold scan data until the resets clear them. A chip
simulation that runs with the assertions on must therefore assert both resets
while ``scan_mode`` is still 1, which passes them to the registers at the
first edge, and hold them for the minimum length after ``scan_mode`` falls.
If ``scan_en`` falls first, the synchronized core reset reaches the units two
to three ``clk`` edges after ``rst_n`` falls, and an assertion can fail on
scan data in those edges.

9 Pass-through bus
==================

The write-back bus (``wbk_in_*`` on the west edge, ``wbk_out_*`` on the east
edge) belongs to the matrix cluster. The block passes it through exactly two
register stages on ``clk``, with no flow control and no reset. Stage 1 sits
at the west pins and stage 2 just west of the descriptor macros.

The neighbour must meet the following:

* drive ``wbk_in_data`` and ``wbk_in_valid`` from registers, within the
  budget of the product's section, and capture ``wbk_out_*`` within it,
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

Each product's section gives the power of one block in each activity
window at TT, from the gate-level runs of the testbench on the routed
netlist with its extracted parasitics, and for the four copies in the
accelerator. Cells are the standard cells of the block, the spare cells
among them. The bus is every cell on the paths from ``wbk_in_*`` to
``wbk_out_*``, the pass-through stages with their port, repair and hold
buffers. Block power is cells and SRAMs without the bus, which the power
targets leave out, and the chip adds the bus to it. The SRAM figures rest on
the kit's typical-only SRAM views, so the SRAM and block figures are
estimates.

Each window is the span that the testbench prints in its RTL run at the
product's clock period, and the gate-level run traces the same span. The
table gives the windows in ns, with their length in parentheses (runs 74,
83 and 84 at 678 ps, run 85 at 625 ps).

==========  ==========================  ==========================
Window      678 ps (1.475 GHz grade     625 ps (1.6 GHz grade)
            and derivatives)
==========  ==========================  ==========================
Idle        118 to 2,999 (2,881)        117 to 2,759 (2,642)
Half load   111 to 66,806 (66,695)      110 to 61,690 (61,580)
Sustained   105 to 33,539 (33,434)      104 to 30,974 (30,870)
==========  ==========================  ==========================

No macro is clocked without an access, so each SRAM draws its leakage alone
at idle. The chip's power budget assumes that the four copies are idle most
of the time. The sustained figure bounds the case in which all four run at
once. The reports of the views folder are listed below. None states its
window, clock period or corner.

================================================  ===============================================
Report                                            Contents
================================================  ===============================================
``idle.rpt``, ``halfload.rpt``, ``workload.rpt``  ``cells_mw``, ``bus_mw`` and ``macros_mw`` of
                                                  one window, and ``total_mw``, their sum
``*_breakdown.rpt``                               block power of one window by unit and class
``macros.rpt``                                    leakage, clock-pin and access power of each
                                                  SRAM in each window
``summary.rpt``                                   block power of each window, the two ratios of
                                                  cell power, power by unit and class, and the
                                                  baseline lines
================================================  ===============================================

``workload.rpt`` holds the sustained window. Block power is ``total_mw``
less ``bus_mw``. The baseline lines of ``summary.rpt``
(``idle_block_baseline_mw``, ``sustained_block_baseline_mw`` and the shares
taken from them) compare every product with release 1.0's block of the
1.475 GHz grade, 10.256 mW idle and 52.650 mW sustained.

11 Read-back of the views
=========================

Each view is read back by ``make views``, which fails when a check fails.
The read-back passed on the sign-off run of every product (runs 74, 83, 84
and 85). The timing checks compare the worst slack of each interface with
the flat timing of the routed block under the flow's own constraints, one
corner per session. The flat timing counts the port budgets from the
reference register's clock pin and removes the pessimism of the clock path
that this register shares with the port register. A model or a number at
the port cannot do that, so a view may read pessimistic by that
reconvergence credit, which the flat session reports for the worst path of
each interface. A view passes when its slack is at most the credit plus
1.5 ps below the flat slack and at most 1 ps above it. On release 1.1's
layout (run 21) the credits were 22.8 ps on the pixel outputs and about
11 ps on the other outputs at SS, and the views read within 0.6 ps of the
flat timing with the credit taken off. Inputs agreed to 0.9 ps.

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
on the scan outputs at TT on the release 1.2 base).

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
each group. On release 1.1's layout the derived pessimism at SS was 12.4 ps
on the worst scan and reset inputs and 8.9 ps on the worst scan output, and
every port and clock of the three corners read within 0.6 ps below and
1.2 ps above it. The views of commit 705422e, on the database of release
1.1's release run (run 22), gave these figures, and only the reset row of
the model changed against run 21.

``make views`` times the model a second time with the bounds set through the
pins of an instance, as a chip sets them (section 2), and holds that session
to the flat timing in the same way. A pin name that matches nothing
therefore fails the check.

The table gives the worst slacks in ps at SS (setup) and FF (hold) for the
views of release 1.1's layout (run 21), built with commit 3ec3e0f, with the
model's reset row from commit 705422e. The model column times the Liberty
model in a small top under the functional constraint file, and the
constraint column times the flat block under that file. The table was not
written again for the present layouts.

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

On that layout every interface at TT, and hold at SS and setup at FF, fell
within the same bounds. The constraint files also time the whole block in
both modes at all three corners, and read with no warning and no unmatched
name. Hold and shift mode setup equalled the flat slack, and so did
functional setup at SS (+18.5 ps). Functional setup at TT and FF read 7.6
and 6.0 ps below it, on the bus outputs, whose paths were the worst of the
block at those corners (reconvergence credit, as above).

The abstract is placed in a top 21.6 um larger on each side, with one net
from a pin on each edge to a top port and M9 straps over the M8 supply pins.
The check fails on a routing violation, an unrouted net or an open.

12 Not checked
==============

The following was not run or cannot be judged from the views:

* The GDS references the SRAM masters without defining them, because the
  kit has no layout of them. DRC and LVS of the block cover the standard
  cells only.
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
  bounds. On release 1.1's layout at SS the worst scan and reset inputs
  kept 1.6 ps of it with a 120 ps edge, measured in the flat timing only.
* The constraint files hold one corner's clock arrival at a time. A session
  that loads several corners at once would time all of them with one. They
  were read by the flow's own timing tool only.
* The slacks in section 11 come from sessions of one corner each. The
  sign-off run of run 21 read functional setup at SS as +20.1 ps and hold at
  FF as +9.5 ps, against +18.5 and +10.0 ps there.
* The 1.6 GHz grade's timing models are timed at 678 ps only in the small
  top of ``make GRADE=1600 chip-timing``, without a chip's tree (section
  16.6).
* The derivatives' clock insertion was not measured again after release 1.7
  moved their final DEFs (sections 17.4 and 18.5), and the compact
  derivative's views of run 83 were not compared with those of release 1.4.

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

14 Spare cells
==============

Every layout carries spare cells in clusters, so that a later functional
change can be made on the metal and via layers alone (Bufflehead-RSZ
Specification, section 14.1). Each cluster holds 14 spare gates of eleven
kinds, one spare flop on the ungated clock and two tie-low cells. The
grades have 56 clusters, 952 spare cells in all: 37 on a 10 by 5 grid, two
for each of the four control units and 11 beside the unit clock gates. The
compact derivative has 833 spare cells in 49 clusters (run 54) and the wide
derivative 1,003 in 59 clusters on a 12 by 6 grid (run 61). The spare check
of every sign-off run found each spare of its plan in place and unused.

Release 1.2 made its functional change on metal, on a base layout with these
spares, with 11 spare gates of clusters c44 (pixel input, east), c51 and c52
(beside unit gates). It rebuilt the next-state logic of six registers of
``pixel_input`` and left one AND5 of the base dead (Run record: release 1.2
metal-only ECO, section 4). Since release 1.6 ``rtl/`` holds that change,
and every present layout was placed and routed anew from it, so none of
their spares is used. The scripts of that method stay in the project outside
the build and CI, and run from the Makefile of release 1.2, commit b33947b
(Bufflehead-RSZ Specification, section 16).

15 1.475 GHz grade
==================

15.1 Release and views
----------------------

The 1.475 GHz grade is release 1.6's layout, laid out anew from the RTL of
record in release 1.2's die and at release 1.2's pin positions. Its final
DEF has the digest of ``runs/base_digest.sha256``. ``make signoff`` from a
clean checkout of commit 50b0ed2 (run 74) rebuilt it to that digest and
gave SIGNOFF PASS, and every project check passed. The figures of this
section are run 74's unless another run is named. ``make views`` writes the
grade's views into ``build/views``.
Release 1.9 signed it off again with ``make signoff`` from a clean
checkout of commit d27a5c1 (run 99, release run 104), with the same
figures. The
hand-off views are those that run 99 wrote, which
``runs/views_1475.manifest`` lists (section 2.1).

Since release 1.7 the timing sessions of the flow and the views read the
constraints after the extracted parasitics, so that the ports' reference
register is the one that the layout's wires give (Bufflehead-RSZ
Specification, section 21.2). The final DEF and the sign-off did not move.
``make views`` on release 1.7's code wrote Liberty models, LEF, netlist,
SPEF, model constraints and power reports equal to release 1.6's byte for
byte. The integration constraints of both modes differ from release 1.6's
in the reference register's arrival alone (section 15.3). Release 1.8's code
also names the constraints of record and the reference registers in the
headers of the constraint views, and lets the model bounds be set through
an instance's pins (section 2).

A chip that took release 1.2 takes this layout in the same slot. ``make
compare-lef`` found the outline, all 1,654 pins with their positions,
shapes, layers and order, the supply pins and the obstructed layers equal to
release 1.2's abstract, which make rebuilds from its commit. The function is
release 1.2's, with the change of its metal-only revision (section 14), and
the port budgets, clocks and modes are unchanged.

15.2 Port budgets
-----------------

The grade's functional constraints give each interface the external delay
below, for input and output alike, with a minimum of 0 ps. The ports that
are bounded without clock latency are bounded to 678 ps.

============  =====  ==============
Interface     Clock  External delay
============  =====  ==============
Pixel in      clk    270 ps
Tensor out    clk    305 ps
Descriptors   clk    240 ps
Bus           clk    370 ps
APB           pclk   4 ns
============  =====  ==============

15.3 Clocks
-----------

The table gives the grade's clock insertion in both modes. The means come
from the views of run 74. The reference register's arrivals are those of
the integration constraints that ``make views`` writes since release 1.7's
code (Run record: release 1.7, section 6), which picks the register after
the parasitics. The hand-off views of release 1.9 pick it in the same way.

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         274.6      254.2 / 295.0       95.9       88.7 / 103.0
TT         206.4      190.9 / 221.9       71.5       66.4 / 76.6
FF         168.8      156.8 / 180.7       58.2       54.2 / 62.1
=========  =========  ==================  =========  ==================

Release 1.6's views (run 74) picked the reference register before the
parasitics, and gave the arrivals in the table below, in ps. They are not
handed over. The new pick is up to 6 ps later at SS.

=======  ==========================  ==========================
Corner   ``clk`` reference,          ``pclk`` reference,
         release 1.6 (run 74)        release 1.6 (run 74)
=======  ==========================  ==========================
SS       249.2 / 289.0               88.6 / 102.6
TT       191.5 / 221.3               66.0 / 76.1
FF       156.6 / 181.6               53.7 / 61.5
=======  ==========================  ==========================

The SRAM clock pins sit on the same tree, one buffer ahead of the
registers, so that their inputs need less hold. The table gives each macro's
late arrival at SS and early arrival at FF against the registers' late mean
at SS and early mean at FF (295.4 ps and 156.6 ps, section 5), from the
flow's final report of run 71, whose DEF run 74 rebuilt.

======================================  ==============  ==============
Macros                                  SS late (ps)    FF early (ps)
======================================  ==============  ==============
``u_line_buffer.bank[0..7]``            -21.6 to -2.4   -12.0 to -3.5
``u_descriptor_queue.ram[0]``           -18.4           -16.1
``u_descriptor_queue.ram[1]``           -15.4           -13.3
======================================  ==============  ==============

The tree is not release 1.2's, so the insertion moved by a few ps against
release 1.2's views (run 28). The table gives release 1.2's figures beside
the means of run 74, in ps. A chip tree balanced for release 1.2 needs no
change for ``clk`` beyond the 1.3 ps of the mean at SS, and ``pclk``
arrives about 10 ps later at SS and 5 ps later at FF. Release 1.2 had the
line-buffer banks after the registers. The SRAMs' hold at their pins is the
block's own.

=======  ==============  ==================  ==============  ==================
Corner   ``clk`` mean,   ``clk`` reference,  ``pclk`` mean,  ``pclk`` reference,
         1.2 / 1.6       release 1.2         1.2 / 1.6       release 1.2
=======  ==============  ==================  ==============  ==================
SS       273.3 / 274.6   258.3 / 293.6       85.4 / 95.9     78.7 / 91.9
TT       205.4 / 206.4   193.2 / 223.5       64.7 / 71.5     60.0 / 69.6
FF       168.6 / 168.8   159.2 / 184.1       53.2 / 58.2     49.8 / 57.4
=======  ==============  ==================  ==============  ==================

15.4 Timing, size and IR drop
-----------------------------

The table gives the sign-off command's figures of run 74 beside those of
release 1.2's layout of the grade, release run 28 (Bufflehead-RSZ Release
Notes, section 8). Setup is at SS and hold at FF.

==============================  ==================  ==================
Figure                          Run 74              Release 1.2, run 28
==============================  ==================  ==================
Die area                        34,975 um2          34,975 um2
Setup, func                     +19.6 ps            +2.0 ps
Setup, shift                    +4,823.9 ps         n/r
Hold, func and shift            +6.4 ps             +8.8 ps
Hold at SS and TT               +23.0 / +13.3 ps    n/r
Port skew at the registers      14.2 ps             n/r
Static IR drop, VDD / VSS       6.24 / 4.93 mV      n/r
Same, % of 0.70 V               0.89 / 0.70 %       1.08 / 0.71 %
Placed standard cells           77,719              78,651
Standard-cell area              12,345 um2          12,393 um2
Macro area                      8,730 um2           8,730 um2
Delay cells                     3,661               5,282
SLVT cells                      7.9 %               10.2 %
==============================  ==================  ==================

n/r: not recorded. The placed cells include the 952 spare cells. The port
skew at the registers is the sign-off command's (Run record: release 1.7,
section 5).

15.5 Power
----------

The table gives the power of run 74's routed netlist in each window of
section 10, with the four copies and the cells' share of their full-load
power.

=========  ========  ======  ==========  ==========  ============  ============  ==============
Activity   Cells     Bus     SRAMs       Block       Block, four   With bus,     Cells against
           (mW)      (mW)    (mW, est.)  (mW, est.)  copies (mW,   four (mW,     full load
                                                     est.)         est.)
=========  ========  ======  ==========  ==========  ============  ============  ==============
Idle       1.06      0.90    1.29        2.35        9.4           13.0          3.4 %
Half load  16.35     7.57    7.23        23.57       94.3          124.6         52.3 %
Sustained  31.27     7.57    13.13       44.40       177.6         207.9         100 %
=========  ========  ======  ==========  ==========  ============  ============  ==============

The block draws 2.347 mW idle and 44.400 mW sustained. The idle ratio meets
its limit of 15 % and the half-load ratio its limit of 60 %. The tree draws
0.718 mW of the idle and 7.720 mW of the sustained block power, 30.6 % and
17.4 %. Each SRAM draws its leakage of 0.129 mW at idle.

Against release 1.2's layout (2.438 and 44.116 mW of idle and sustained
block power, run 28) the block draws 0.09 mW less idle and 0.28 mW more at
full load. The 56 spare flops sit on the ungated clock and draw about
0.10 mW in their clock pins (run 24). Release 1.0's block drew 10.26 mW at
idle and 52.65 mW sustained under the same rule (Bufflehead-RSZ Release
Notes, section 10).

16 1.6 GHz grade
================

16.1 Release and views
----------------------

The 1.6 GHz grade is release 1.7's layout, laid out anew from the RTL of
record with release 1.6's flow, in release 1.2's die and at release 1.2's
pin positions, and closed at 625 ps at SS. Its final DEF has the digest of
``runs/g1600_digest.sha256``. ``make signoff-1600`` from a clean checkout of
commit 3458ccd (run 85) rebuilt it to that digest and gave SIGNOFF PASS, and
every project check passed. The figures of this section are run 85's unless
another run is named. ``make GRADE=1600 views`` writes the grade's views
into ``build/g1600/views`` and reads them back as in section 11.
Release 1.9 signed it off again with ``make signoff-1600`` from a clean
checkout of commit d27a5c1 (run 101, release run 105), with the same
figures. The
hand-off views are those that run 101 wrote, which
``runs/views_1600.manifest`` lists (section 2.1).

The grade has the function, macros, outline, pins, pin order, layers and pin
shapes of the 1.475 GHz grade, so a chip takes either grade in one slot.
Uncertainty, derates, the APB clock and the shift mode are the same in both
grades. It differs from the 1.475 GHz grade in its core clock, its port
budgets, its clock tree and the figures below. A chip that took release
1.3's layout of the grade takes this one in the same slot.

``make GRADE=1600 compare-lef`` found the outline, all 1,654 pins with their
positions, shapes, layers and order, the supply pins and the obstructed
layers equal to release 1.2's abstract, which release 1.3's abstract and the
1.475 GHz grade's also equal. The obstruction shapes follow the routing
inside each layout and are not compared. The check fails on any difference,
and failed on release 1.3's first layout of the grade, whose pins the placer
had put in other positions (592 differences).

16.2 Port budgets
-----------------

Each core-clock port keeps its share of the period. The table gives the
external delays that the chip must meet in each grade, for input and output
alike, with a minimum of 0 ps on every port. The APB, the interrupt and the
shift mode are the same in both grades. The ports that are bounded without
clock latency are bounded to 625 ps.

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

16.3 Clocks
-----------

The grade's tree is its own. The table gives its insertion in both modes
from the views of run 85, as section 15.3 gives the 1.475 GHz grade's.

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         271.6      250.1 / 293.2       84.2       77.4 / 91.0
TT         205.9      190.5 / 221.3       64.4       59.4 / 69.4
FF         170.0      157.2 / 182.7       53.4       49.5 / 57.3
=========  =========  ==================  =========  ==================

The mean arrival of ``clk`` is within 3 ps of the 1.475 GHz grade's at every
corner, and ``pclk`` arrives about 12 ps earlier at SS and 5 ps earlier at
FF. The SRAM clock pins stay on the register tree. Bus stage 1 is clocked
16.9 ps before the registers' late mean at SS and 3.7 ps before their early
mean at FF, so that the bus entry's hold is met with one delay cell a bit,
and stage 2 within 5 ps of those means (revision targets of run 85). Both
stay within 31.25 ps of them, as the sign-off command holds registers on
port paths.

Release 1.3's tree of the grade was longer. The table gives the insertion
of release 1.3's views (run 35, the layout of its release run 38), in ps. A
chip tree balanced for release 1.3 must be balanced again for ``clk``, whose
mean is now 21 ps shorter at SS and 15 ps shorter at FF. ``pclk`` is within
0.5 ps of release 1.3's.

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         292.9      274.8 / 319.6       84.6       77.9 / 91.7
TT         223.2      205.2 / 237.6       64.7       59.9 / 70.0
FF         185.5      171.2 / 197.1       53.5       49.9 / 57.9
=========  =========  ==================  =========  ==================

16.4 Timing, power, size and IR drop
------------------------------------

The table gives the sign-off command's figures and the power of run 85
beside the 1.475 GHz grade's (run 74) and release 1.3's layout of the grade,
release run 38 (Bufflehead-RSZ Release Notes, section 7). Setup is at SS
and hold at FF. Power is per block at TT, in the same windows and bus scope.

==============================  ==============  ==============  ==============
Figure                          Run 85          1.475 GHz,      Release 1.3,
                                                run 74          run 38
==============================  ==============  ==============  ==============
Die area                        34,975 um2      34,975 um2      34,975 um2
Setup, func                     +17.9 ps        +19.6 ps        +5.3 ps
Setup, shift                    +4,839.0 ps     +4,823.9 ps     n/r
Hold, func and shift            +7.9 ps         +6.4 ps         +8.3 ps
Port skew at the registers      19.7 ps         14.2 ps         n/r
Static IR drop, VDD / VSS       6.51 / 4.91 mV  6.24 / 4.93 mV  n/r
Same, % of 0.70 V               0.93 / 0.70 %   0.89 / 0.70 %   0.90 / 0.74 %
Idle block power, est.          2.585 mW        2.347 mW        2.702 mW
Sustained block power, est.     48.126 mW       44.400 mW       48.110 mW
Sustained, four copies, est.    192.5 mW        177.6 mW        192.4 mW
Bus stages, idle                0.938 mW        0.90 mW         0.952 mW
Bus stages, sustained           8.176 mW        7.57 mW         8.085 mW
With bus, four copies, est.     225.2 mW        207.9 mW        224.8 mW
Idle / full-load cell power     3.8 %           3.4 %           4.2 %
Half-load / full-load           52.5 %          52.3 %          52.7 %
Placed standard cells           77,600          77,719          79,963
Standard-cell area              12,401 um2      12,345 um2      12,511 um2
Delay cells                     3,505           3,661           5,968
SLVT cells                      12.6 %          7.9 %           17.3 %
==============================  ==============  ==============  ==============

n/r: not recorded. The placed cells include the 952 spare cells. Four
engines of this grade at full load draw 14.9 mW more than four of the
1.475 GHz grade, and 17.3 mW more with the bus. The tree draws 0.868 mW of the idle and 8.417 mW of the
sustained block power, and the SRAMs 14.113 mW of the sustained, an
estimate. The SRAM figures rest on the kit's typical-only views.

16.5 Timing models
------------------

The timing models of the grade are written at 625 ps. The timing model
writer leaves out arcs from one output of a cell to another, such as a full
adder's carry output to its sum output. Where a port's worst path runs
through one, the model reads optimistic, which the read-back found on
``ten_tready`` input setup in release 1.3's layout of the grade (1.3 ps at
SS on run 35, up to 2.6 ps at TT on a trial layout). The model step
therefore times every port with and without those arcs and raises the
port's setup or hold checks in the model by the difference, with a note in
the Liberty header. On run 35 it raised ``ten_tready`` setup by 1.3 ps at
SS and nothing at TT and FF, and every port then read within 1 ps of the
flat timing. The same step writes the models of every product. An output
whose clock-to-output arc would need the same correction stops the model
step, because one delay table cannot hold it for both checks.

16.6 In a 1.475 GHz chip
------------------------

A chip clocked at 1.6 GHz must take the 1.6 GHz grade. A chip clocked at
1.475 GHz may take either grade. Every internal port budget of the 1.6 GHz
grade is shorter than the 1.475 GHz grade's, so the faster grade meets the
1.475 GHz external budgets of section 15.2 as well, with the same 0 ps
minimum. Such a chip times the grade under its own constraints at 678 ps
with the 1.475 GHz budgets, and with the model bounds at 678 ps. It must
balance its tree for the grade that it takes (section 16.3).

``make GRADE=1600 chip-timing`` writes such constraints from
``constraints/func.sdc`` (678 ps and the 1.475 GHz budgets), with their
model bounds, into ``build/g1600/chip_timing``. It times the layout flat and
its models in the small top under them, and writes the worst slack of each
interface beside that at 625 ps into ``build/g1600/chip_timing.txt``. These
constraints are not among the views, and no manifest lists them.

Against 625 ps with the grade's own budgets, the block's share of each
budget grows by the period difference of 53 ps less the larger external
delay. The table gives the share in ps.

=============  ========================  ========================  ====
Interface      625 ps, 1.6 GHz budgets   678 ps, 1.475 GHz         Gain
                                         budgets
=============  ========================  ========================  ====
Pixel in       376 (625 - 249)           408 (678 - 270)           32
Tensor out     343 (625 - 282)           373 (678 - 305)           30
Descriptors    403 (625 - 222)           438 (678 - 240)           35
Bus            283 (625 - 342)           308 (678 - 370)           25
=============  ========================  ========================  ====

``make GRADE=1600 chip-timing`` on the folder of run 89 gave the worst
slack of each interface below, in ps, over SS, TT and FF, setup at SS and
hold at FF, for the grade's timing models in the small top. The 1.475 GHz
column is that grade's own models at 678 ps, from the views of run 87.

=================  =============  =============  =============
Interface, check   1.6 GHz at     1.6 GHz at     1.475 GHz at
                   625 ps         678 ps         678 ps
=================  =============  =============  =============
Pixel in, setup    +22.6          +54.6          +30.6
Pixel out, setup   +115.9         +147.9         +79.2
Tensor in, setup   +22.6          +52.6          +22.7
Tensor out, setup  +72.3          +102.3         +86.6
Descr. in, setup   +29.9          +64.9          +56.4
Descr. out, setup  +166.9         +201.9         +236.8
Bus in, setup      +20.2          +45.2          +25.9
Bus out, setup     +27.2          +52.2          +15.4
Bus in, hold       +9.5           +9.5           +8.2
Pixel in, hold     +23.7          +23.7          +17.0
Tensor out, hold   +30.0          +30.0          +24.2
=================  =============  =============  =============

At 678 ps the 1.6 GHz models meet every interface with the gain of the
table above, and hold does not change with the period. Against the
1.475 GHz grade, a chip at 1.475 GHz that takes the 1.6 GHz grade gains
setup at every interface except the descriptor outputs (35 ps less, at
+201.9 ps), and its worst hold, at the bus inputs, is 1.3 ps larger. The
flat block gives the same picture within the model's pessimism (at most
17.4 ps at the bus outputs). It must balance its tree to the grade's
arrivals of section 16.3, and it draws the grade's power of section 16.4,
which was measured at 625 ps only. These are block figures in the small
top, without a chip's tree or wires.

17 Compact derivative
=====================

17.1 Release and views
----------------------

The compact derivative is the 1.475 GHz grade in a smaller outline, for a
chip that needs area back from each of its four engines. It has the
function, the RTL, the macros, the ports, the clocks and the port budgets
of the 1.475 GHz grade, and was laid out in release 1.4 (release run 54).
In release 1.7 the timing sessions' new order of reading (section 15.1)
made the hold ECO find other endpoints below its margin, which moved the
final DEF, and the derivative was signed off again. ``make
signoff-compact`` from a clean checkout of commit 4577f74 (run 83) rebuilt
it to the digest of ``runs/compact_digest.sha256`` and gave SIGNOFF PASS,
and every project check passed. The figures of this section are run 83's
unless another run is named. ``make GRADE=compact views`` writes its views
into ``build/compact/views`` and reads them back as in section 11.
Release 1.9 signed it off again with ``make signoff-compact`` from a clean
checkout of commit d27a5c1 (run 102, release run 106), with the same
figures. The
hand-off views are those that run 102 wrote, which
``runs/views_compact.manifest`` lists (section 2.1).

The derivative is not a drop-in replacement for either grade. Its outline is
smaller, its pins stand at other positions in the same order along each
edge, and its tree and figures are its own. Ports, pins and outline did not
move in release 1.7.

17.2 Outline and pins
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

17.3 Port budgets
-----------------

The derivative is timed under the 1.475 GHz grade's functional constraints,
and its port budgets are those of section 15.2.

17.4 Clocks
-----------

The derivative's tree is its own, built with BUFx4 and BUFx8 buffers below
its BUFx12 root. The table gives its insertion as section 15.3 gives the
1.475 GHz grade's, from the views of release 1.4's run 54. Run 83 kept that
tree, and only the routing around the hold ECO's cells moved, so the table
was not measured again.

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         281.4      260.4 / 308.4       84.7       77.7 / 91.2
TT         212.0      195.0 / 225.7       64.5       59.4 / 69.2
FF         173.9      166.9 / 192.8       53.2       49.2 / 56.9
=========  =========  ==================  =========  ==================

The mean arrival of ``clk`` is about 7 ps longer at SS and 5 ps longer at FF
than the 1.475 GHz grade's, so a chip tree balanced for that grade must be
checked again for the derivative.

17.5 Timing, power, size and IR drop
------------------------------------

The table gives the sign-off command's figures and the power of run 83
beside the 1.475 GHz grade's (run 74) and the derivative's release run 54
of release 1.4 (Bufflehead-RSZ Release Notes, section 6). Setup is at SS
and hold at FF. Power is per block at TT, in the same windows and bus scope.

==============================  ==============  ==============  ==============
Figure                          Run 83          1.475 GHz,      Release 1.4,
                                                run 74          run 54
==============================  ==============  ==============  ==============
Die area                        29,917 um2      34,975 um2      29,917 um2
Starting utilization            70.9 %          60.4 %          70.9 %
Setup, func                     +13.8 ps        +19.6 ps        +13.8 ps
Setup, shift                    +4,841.1 ps     +4,823.9 ps     n/r
Hold, func and shift            +8.2 ps         +6.4 ps         +7.4 ps
Port skew at the registers      23.2 ps         14.2 ps         n/r
Static IR drop, VDD / VSS       6.73 / 5.88 mV  6.24 / 4.93 mV  n/r
Same, % of 0.70 V               0.96 / 0.84 %   0.89 / 0.70 %   0.96 / 0.84 %
Idle block power, est.          2.331 mW        2.347 mW        2.331 mW
Sustained block power, est.     44.112 mW       44.400 mW       44.112 mW
Sustained, four copies, est.    176.4 mW        177.6 mW        176.4 mW
Bus stages, idle                0.925 mW        0.90 mW         n/r
Bus stages, sustained           7.456 mW        7.57 mW         n/r
With bus, four copies, est.     206.3 mW        207.9 mW        n/r
Idle / full-load cell power     3.4 %           3.4 %           3.4 %
Half-load / full-load           52.3 %          52.3 %          52.3 %
Placed standard cells           77,647          77,719          77,639
Standard-cell area              12,283 um2      12,345 um2      12,283 um2
Delay cells                     3,802           3,661           3,794
Bus bits with two delay cells   8               0               0
SLVT cells                      8.3 %           7.9 %           8.3 %
==============================  ==============  ==============  ==============

n/r: not recorded. Four derivatives take 20,232 um2 less die than four
1.475 GHz grades and draw 1.2 mW less at full load, 1.6 mW less with the
bus. The derivative starts
at 70.9 % utilization against the 60 % of the specification, because its
limits cap the die at 30,000 um2, and the miss stands in the pending list as
``floorplan-utilization``. The SRAM figures rest on the kit's typical-only
views and are estimates.

18 Wide derivative
==================

18.1 Release and views
----------------------

The wide derivative extends the 1.475 GHz grade to output rows of up to
1024 pixels. It has the function, the ports, the clocks, the
port budgets and the pin sides of the 1.475 GHz grade, with eight 256x128
line-buffer macros in place of the 256x64 ones, and was laid out in release
1.5 (release run 61). In release 1.7 the timing sessions' new order of
reading (section 15.1) made the hold ECO find other endpoints, which moved
the final DEF, and the derivative was signed off again. ``make
signoff-wide`` from a clean checkout of commit f14199a (run 84) rebuilt it
to the digest of ``runs/wide_digest.sha256`` and gave SIGNOFF PASS, and
every project check passed. The figures of this section are run 84's unless
another run is named. ``make GRADE=wide views`` writes its views into
``build/wide/views`` with the banks timed (section 18.7) and reads them back
as in section 11.
Release 1.9 signed it off again with ``make signoff-wide`` from a clean
checkout of commit d27a5c1 (run 103, release run 107), with the same
figures. The
hand-off views are those that run 103 wrote, which
``runs/views_wide.manifest`` lists (section 2.1).

The derivative is not a drop-in replacement for either grade. Its outline is
larger, its pins stand at other positions in the same order along each
edge, its tree and figures are its own, and its descriptor field
``out_width`` is one bit wider. Ports, pins and outline did not move in
release 1.7.

18.2 Descriptor
---------------

The derivative reads ``out_width`` from beat 1 bits [42:32] and accepts 1 to
1024 pixels. A descriptor with a width of 0 or above 1024 is queued to be
discarded and counted as rejected, as in the grades above 512
(Bufflehead-RSZ Interface Specification, section 3.2). The grades ignore
bit 42, so software that keeps it at 0 and widths at 512 or below gets the
same output from every product. The cycles of a request follow section 19.8
of the Bufflehead-RSZ Specification. A 2048x32 frame resized to 1024x16
took 17,306 cycles sent alone, and the sustained 256x256 to 128x128 case
keeps its 16,384 cycles (run 61).

18.3 Outline and pins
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

18.4 Port budgets
-----------------

The derivative is timed under the 1.475 GHz grade's functional constraints,
and its port budgets are those of section 15.2.

18.5 Clocks
-----------

The derivative's tree is its own, built with BUFx4 and BUFx8 buffers below
its BUFx12 root across a die 14% wider than the grades'. The table gives its
insertion as section 15.3 gives the 1.475 GHz grade's, from the views of
release 1.5's run 61. Run 84 kept that tree, and only the routing around the
hold ECO's cells moved, so the table was not measured again.

=========  =========  ==================  =========  ==================
Corner     ``clk``    ``clk`` reference   ``pclk``   ``pclk`` reference
           mean (ps)  early/late (ps)     mean (ps)  early/late (ps)
=========  =========  ==================  =========  ==================
SS         309.9      286.1 / 328.9       88.2       80.4 / 94.2
TT         233.6      217.8 / 247.3       67.3       61.6 / 71.7
FF         192.2      182.7 / 208.6       55.5       51.1 / 59.0
=========  =========  ==================  =========  ==================

The mean arrival of ``clk`` is about 35 ps longer at SS and 23 ps longer at
FF than the 1.475 GHz grade's, so a chip tree balanced for that grade must
be balanced again for the derivative.

18.6 Timing, power, size and IR drop
------------------------------------

The table gives the sign-off command's figures and the power of run 84
beside the 1.475 GHz grade's (run 74) and the derivative's release run 61
of release 1.5 (Bufflehead-RSZ Release Notes, section 5). Setup is at SS
and hold at FF. Power is per block at TT, in the same windows and bus scope.

==============================  ==============  ==============  ==============
Figure                          Run 84          1.475 GHz,      Release 1.5,
                                                run 74          run 61
==============================  ==============  ==============  ==============
Die area                        45,370 um2      34,975 um2      45,370 um2
Widest output row               1024 pixels     512 pixels      1024 pixels
Setup, func                     +13.9 ps        +19.6 ps        +10.2 ps
Setup, shift                    +4,846.4 ps     +4,823.9 ps     n/r
Hold, func and shift            +8.7 ps         +6.4 ps         +8.7 ps
Port skew at the registers      18.5 ps         14.2 ps         n/r
Static IR drop, VDD / VSS       5.94 / 4.85 mV  6.24 / 4.93 mV  n/r
Same, % of 0.70 V               0.85 / 0.69 %   0.89 / 0.70 %   0.85 / 0.69 %
Idle block power, est.          2.508 mW        2.347 mW        2.508 mW
Sustained block power, est.     40.131 mW       44.400 mW       40.131 mW
Sustained, four copies, est.    160.5 mW        177.6 mW        160.5 mW
Bus stages, idle                0.839 mW        0.90 mW         n/r
Bus stages, sustained           8.161 mW        7.57 mW         n/r
With bus, four copies, est.     193.2 mW        207.9 mW        n/r
SRAM share of sustained power   n/r             13.129 mW       7.283 mW
Idle / full-load cell power     3.7 %           3.4 %           3.7 %
Half-load / full-load           52.4 %          52.3 %          52.4 %
Placed standard cells           81,899          77,719          81,898
Standard-cell area              12,965 um2      12,345 um2      12,965 um2
Macro area                      14,348 um2      8,730 um2       14,348 um2
Delay cells                     4,167           3,661           4,166
Bus bits with two delay cells   60              0               n/r
SLVT cells                      7.7 %           7.9 %           7.7 %
==============================  ==============  ==============  ==============

n/r: not recorded. The derivative draws less sustained power than the
1.475 GHz grade, because packing halves the line-buffer writes and the hold
register halves the reads. Four derivatives take 41,580 um2 more die than
four 1.475 GHz grades and draw 17.1 mW less at full load, 14.7 mW less with
the bus. The SRAM figures
rest on the kit's typical-only views and are estimates.

18.7 Views with the banks timed
-------------------------------

The views of run 84, and every view that ``make GRADE=wide views`` writes
since release 1.6, are timed with the derivative's own 256x128 bank views.
The timing sessions that wrote release 1.5's views and path classes read
the 256x64 line-buffer views of the grades and left the 256x128 banks
without timing. Written again on release 1.5's layout with the banks timed,
the views differed in three places:

* The Liberty models at SS, TT and FF gave the block an area of 15,999 um2,
  11,008 um2 (the eight banks) short of the 27,007 um2 that the banks timed
  give. No timing table or pin capacitance differed, because no port reaches
  a bank without a register in between.
* The integration constraints of both modes put the SRAM derate of 10 % on
  ``fakeram_256x64``, which the derivative does not hold, so the banks kept
  the 5 % of the cells, and a session that reads the derivative's own
  libraries stops on the unknown cell. The mean ``clk`` arrival in their
  header moved by 0.1 ps.
* The path classes missed 193 hold endpoints at the bank inputs, the worst
  at +13.3 ps at FF.

The LEF, the netlist, the SPEF, the GDS and the power reports were the same
(Run record: release 1.7, section 6). Release 1.7 replaced the derivative's
views with those of run 84 (Bufflehead-RSZ Release Notes, section 3).
