.. ----------------------------------------------------------------------------
.. views.rst    Hand-off views and their read-back
.. ----------------------------------------------------------------------------

=====================================
Run record: hand-off views (run 9)
=====================================

1. Build
========

``make final THREADS=4`` rebuilt the layout from synthesis on commit
1384511, whose design and layout inputs commit 6a0a2be leaves unchanged.
``make views`` on commit 6a0a2be then wrote the GDS, abstract, netlist,
three timing models, three SPEF files, the constraints of both modes and the
power reports into ``build/views``. The timing views took 38 s with two
sessions at a time, and the power windows 12 minutes of gate-level
simulation and power analysis. The final stage reported setup +13.2 ps at
SS and hold +6.5 ps at FF, with no router violation and 21,533 um2 of cells.

2. Timing model
===============

The first read-back of the SS model in a small top had every output 7 to
18 ps optimistic against the flat timing, while the inputs agreed. The
top had its derates removed on the assumption that the model held them. The
model's arcs are nominal, however, while its setup and hold checks already
include the derates. With the block's derates applied at the top, the
outputs moved to within 0.7 ps of the flat block timed under the same
constraint file. The table shows the SS setup slack in ps.

=================  =====  =======================  ====================
Port side          Flat   Model, derates removed   Model, derates kept
=================  =====  =======================  ====================
Pixel output       97.6   115.8                    87.4
Tensor output      93.0   109.7                    82.8
Bus output         50.6   66.2                     40.4
Bus input          17.0   17.3                     16.9
=================  =====  =======================  ====================

3. Constraints
==============

The flow's constraints count the port budgets from a reference register,
whose clock arrival the timing tool takes late for input setup and early for
output setup, with derates. A single mean insertion per corner in its place
left the inputs 23 to 24 ps optimistic at SS. The integration files
therefore carry the early and late arrival of the reference register at each
corner. Inputs then agree to 0.1 ps. Outputs read up to 10.6 ps
pessimistic at SS and 5.7 ps at FF, because the flow's timing removes the
pessimism of the clock path that the reference register shares with each
output register, and a number at the port cannot. The check allows a view
12 ps below the flat slack and 1 ps above it.

=================  =====  ===============  =====================
SS setup (ps)      Flat   Mean insertion   Early and late arrival
=================  =====  ===============  =====================
Bus input          17.0   41.4             16.9
Pixel input        36.9   61.3             36.8
Bus output         50.6   63.7             40.7
Pixel output       97.6   110.7            87.7
=================  =====  ===============  =====================

4. Read-back results
====================

Every check passed. Lines from the reports follow::

   interface   side    check       flat      view    diff
   bus         input   setup       17.0      16.9    -0.1
   descriptor  output  setup      186.5     175.9   -10.6
   PASS model build/views/work/top_SS.rpt

   block       all     setup       13.2      13.2    +0.0
   block       all     hold        22.2      22.2    +0.0
   messages while reading: 0
   PASS sdc build/views/work/sdc_func_SS.rpt

   edge          north M5 147
   obstructions  LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP SLVTN SLVTP
   supply_vias   VDD 72
   violations    0
   opens         0
   PASS lef build/views/work/lef.rpt

The integration notes give the full comparison by interface, the clock
insertion per corner and the power of each window.

5. Failure demonstrations
=========================

Each check was run once on a bad input, made by hand in ``build/views_demo``
from the good view, with the same scripts and options as ``make views``.
Each failed as the table shows.

===========  ==============================================  ====================================================
Check        Bad input                                       Result
===========  ==============================================  ====================================================
Abstract     ``ten_tdata[0]`` moved 1 um into the block      ``FAULT interior pins: 1 {ten_tdata[0]}``
Abstract     VDD pins on M7 in place of M8                   the grid could not reach VDD under the M8
                                                             obstruction, the session stopped with no report,
                                                             and the check failed as unable to run
Model        every arc of ``ten_tready`` removed at SS       ``FAULT tensor input setup: no timed path``
                                                             (and hold)
Constraints  an exception on a port that does not exist      two warnings while reading, both reported as faults
Constraints  SS ``clk`` arrival set to 0                     all clk interfaces, for example
                                                             ``bus input setup: 358.9 ps against 17.0 ps flat``
Constraints  SS ``clk`` arrival at the mean (317.5 ps)       inputs 23 to 24 ps optimistic, for example
                                                             ``bus input setup: 41.4 ps against 17.0 ps flat``
Power        ``idle.rpt`` removed                            ``FAULT no idle.rpt``
===========  ==============================================  ====================================================

6. Port bounds around the model
===============================

The views of this section were built with commit 3169b05 on the release 1.0
layout, rebuilt from commit 4b3f815 and copied in unchanged, so only the view
sessions ran. The other interfaces read the same slacks as the views of run 16.

The functional constraints bound ``scan_in``, ``scan_out``, ``rst_n`` and
``presetn`` to 678 ps with ``-ignore_clock_latency``. The timing model keeps
the clock insertion inside its arcs and checks, so the same bounds at a top
count it in. Timed through the SS model, ``scan_out`` read 272.9 ps short,
and ``scan_in`` and the resets read 231.5 and 244.4 ps optimistic.

The views now include ``bufflehead_rsz_func_model.sdc``, which sets each
bound again between the port and each clock, with the insertion of the port's
worst path added at an output and taken off at an input. The read-back
reports the three groups for setup and compares them like the interfaces. A
first version took both insertions from the flat timing, with the driving
cell on ``clk``, and left ``scan_out`` 11.7 ps optimistic at SS. The model
follows only part of the insertion's change with the slew at its clock pin.
Outputs therefore take the insertion at an ideal clock edge, in the session
that writes the model, and inputs keep the flat one. Both sides then read
pessimistic, as the table shows in ps.

==========================  =====  ================  ==================  ==================
SS setup                    Flat   Model, no bounds  Model, flat         Model, ideal edge
                                                     insertion           for outputs
==========================  =====  ================  ==================  ==================
``scan_in``                 320.6  552.1             311.2               311.2
``scan_out``                305.3  32.4              317.0               299.0
``rst_n``, ``presetn``      327.7  572.1             319.9               319.9
==========================  =====  ================  ==================  ==================

The three corners passed. Lines from the reports follow::

   scan        input   setup      320.6     311.2    -9.4
   scan        output  setup      305.3     299.0    -6.3
   reset       input   setup      327.7     319.9    -7.8
   PASS model build/views/work/top_SS.rpt

   scan        output  setup      426.0     422.2    -3.8
   PASS model build/views/work/top_TT.rpt

   scan        output  setup      497.4     495.4    -2.0
   PASS model build/views/work/top_FF.rpt

The functional constraint files, read back on the flat block, agree with it
to 0.0 ps on the three groups at every corner.

The new read-back was run once on each bad input below, in
``build/views_demo``, with the top session and check of ``make views``.
Each failed as the table shows.

=====================================  =============================================================
Bad input                              Result
=====================================  =============================================================
Empty bounds file                      ``FAULT scan output setup: 32.4 ps against 305.3 ps flat``,
                                       and the scan input and reset rows
``scan_out`` insertion set to 0        ``FAULT scan output setup: 32.4 ps against 305.3 ps flat``
Scan rows removed from the flat        ``FAULT scan input setup: no timed path``, and the same for
timing                                 the outputs
Bounds file missing                    the top session stopped on the missing file with no report,
                                       so the check cannot run
=====================================  =============================================================

7. Reconvergence credit on the release 1.1 layout
=================================================

On the release 1.1 layout (``make signoff`` of commit 9b63b71) the model
read-back failed at SS with the fixed bound of 12 ps::

   FAULT pixel output setup: 87.6 ps against 110.9 ps flat
   FAULT pixel output hold: 185.5 ps against 208.3 ps flat
   FAULT scan input setup: 311.2 ps against 324.0 ps flat
   FAULT reset input setup: 339.4 ps against 365.9 ps flat

The output rows, setup and hold alike, were pessimistic by the same amount,
which pointed at the clock and not the data. The flat path to ``pix_tready``
takes 22.8 ps of clock reconvergence credit between its launching register
and the reference register, and the other outputs 10.8 ps. With the credit
turned off the flat timing reads 88.1 ps for ``pix_tready``, 0.5 ps from the
model. The new tree places the pixel output register on a longer common
path with the reference register than before, and the fixed bound had been
set from release 1.0's largest credit (10.6 ps). The flat session now
reports the credit of each interface's worst path, and the model and
constraint read-backs allow that credit plus 1.5 ps. The bounded ports have
no credit, because their bounds ignore clock latency. They may be
pessimistic by the derate window of the insertion, 10 % of the mean
(27.3 ps at SS), plus 1.5 ps. The reset row, at 26.5 ps, comes closest.
With these bounds every read-back of ``make views`` passed on the release
1.1 layout.

The check was run on two bad inputs. With the pixel output credit set to
0 in the flat report it failed with
``FAULT pixel output setup: 87.6 ps against 110.9 ps flat``, and with the
credit rows removed with
``FAULT flat report: no reconvergence credit for pixel input setup``.

8. Bounded ports traced path by path
====================================

The release 1.1 run (run 22) was not rebuilt. Its final database, netlist
and parasitics were copied into a fresh build, and the flat, constraint,
model and read-back targets of ``make views`` were run at the three corners
on commit 705422e (``make THREADS=4``). The GDS, abstract, netlist check and
power windows were not rerun. The terms below were first traced in one-off
sessions on the same database with full clock paths, which are not kept.

The bounded rows compare a path that ignores clock latency in both views.
Neither side applies the clock uncertainty, because a path delay bound is
checked against the bound less the setup or recovery time alone. Both sides
carry the same derates, since the model is written under the block's
constraints. The derate window was therefore not a term. Two terms were
found instead.

The first is the register behind the bound. The insertion came from the
first path that the search returned, and for ``rst_n`` that is the path
group of the recovery checks. The worst reset path ends on a data pin::

   Startpoint: rst_n (input port)
   Endpoint: u_reset_control.core_reset$_DFF_P_
   Path Group: path delay
                    678.00  678.00   max_delay
                    -33.74  644.26   library setup time
                            365.86   slack (MET)

Its register is clocked at 255.1 ps (early, SS), while the bound used the
recovery path's synchronizer at 268.6 ps, which made 13.5 ps of the reset
row's 26.5 ps. The bound now follows the path of least slack over all path
groups.

The second is the cell that drives the clock pin. The model's insertion
follows the clock slew at its pin but not that cell's delay, which a top
times as clock latency, as in this line of the read-back top::

      3.76   32.54   12.86  690.86 ^ clk (in)

A bound with ``-ignore_clock_latency`` drops it. Inputs take their insertion
with the driving cell, so they read pessimistic by the cell's delay. Outputs
take it at an ideal edge, so they read pessimistic by the effect of the
clock slew on the tree. The flat session now lists every register that each
bounded port reaches, with its slack and insertion, and a new session times
those registers without the driving cell, at an ideal edge and at the slew
of the driving cell. The check derives the pessimism of each port and clock
from these rows over all its registers, allows it plus 1.5 ps of rounding,
and compares each port and clock as well as each row. The table gives the
terms of the worst path of each row at SS in ps.

===========  ======================  =====  ====================  =================  =======  =========
Row          Path                    Flat   Bound insertion       Insertion without  Derived  Read back
                                            (K)                   the cell (J)
===========  ======================  =====  ====================  =================  =======  =========
Scan input   ``scan_in[23]`` to      324.0  251.0, with the cell  238.6              12.4     -12.8
             ``capture_pixel[14]``
Scan output  ``entry_data[914]`` to  210.6  272.7, ideal edge     281.6              8.9      -7.7
             ``scan_out[31]``
Resets       ``rst_n`` to            365.9  255.1, with the cell  242.7              12.4     -13.0
             ``core_reset``                 (268.6 before)
===========  ======================  =====  ====================  =================  =======  =========

The next table gives each bounded row's difference from the flat timing and
its allowance in ps, before and after, at the three corners.

======  ===========  ======  ================  =====  ===============
Corner  Row          Before  Before allowance  After  After allowance
                             (10 % + 1.5)             (derived + 1.5)
======  ===========  ======  ================  =====  ===============
SS      Scan input   -12.8   28.8              -12.8  13.9
SS      Scan output  -7.7    28.8              -7.7   10.4
SS      Resets       -26.5   28.8              -13.0  13.9
TT      Scan input   -8.4    22.0              -8.4   9.6
TT      Scan output  -4.7    22.0              -4.7   6.6
TT      Resets       -19.1   22.0              -8.3   9.6
FF      Scan input   -5.8    18.4              -5.8   7.0
FF      Scan output  -2.5    18.4              -2.5   4.7
FF      Resets       -15.5   18.4              -5.8   7.0
======  ===========  ======  ================  =====  ===============

Every read-back passed. All 68 ports and clocks read within 0.6 ps below and
1.2 ps above their derived pessimism. The read-back top gives the model's
clock pin a slightly faster edge (32.5 and 34.5 ps, early and late, SS) than
the driving cell gives the flat block's clock port (33.7 and 35.8 ps). The
model's insertion is then a little smaller than derived, so inputs read
slightly more pessimistic and outputs slightly less, as observed. Only the
reset bound of ``clk`` changed in the bounds file, and every other row of
the three model and six constraint read-backs equals the release run's.
Lines from the SS check follow::

   interface   side    check       flat      view    diff  allowed
   scan        input   setup      324.0     311.2   -12.8    -13.9
   scan        output  setup      210.6     202.9    -7.7    -10.4
   reset       input   setup      365.9     352.9   -13.0    -13.9
   pairs       reset   input  4 ports and clocks compared
   PASS model build/views/work/top_SS.rpt

The check was run on the bad inputs below at SS, with the top session and
check of ``make views`` in ``build/views_demo``. The release run's bounds
file takes ``rst_n`` from the recovery path's register. Each input failed
as the table shows.

==============================================  ===================================================================================
Bad input                                       Result
==============================================  ===================================================================================
Bounds file of the release run                  ``FAULT reset input setup: 339.4 ps against 365.9 ps flat, 13.9 ps allowed``,
                                                and the same at TT and FF
``scan_in[23]`` bound 20 ps too large           ``FAULT scan_in[23] clk setup: 331.2 ps against 324.0 ps flat, 13.9 ps allowed``,
                                                while the scan input row passed
``scan_out[31]`` bound with the driving cell    ``FAULT scan_out[31] clk setup: 226.5 ps against 210.6 ps flat, 10.4 ps allowed``,
                                                and the scan output row
Insertion without the cell not given            the check could not run
One path row of ``rst_n`` removed               ``FAULT flat report: rst_n lists 5 paths, not 6``
Worst path row of ``rst_n`` removed             ``FAULT flat report: the paths of rst_n and clk give 440.0 ps, its port row 365.9``
Ideal insertion of ``entry_data[914]`` removed  the fault names the missing late insertion at the ideal edge
==============================================  ===================================================================================

The allowance is one-sided like that of the other rows. A bound that errs
towards the flat timing by less than its derived pessimism and the 1 ps
allowed above it still passes, for example an input bound at SS that is up
to 13.4 ps too large. The bound of an output and the check's ideal insertion
are measured in two sessions under the same constraints, so a fault common
to both would not show. The session without the driving cell was also run
at SS with a 120 ps edge on ``clk``. The worst scan and reset input
registers then still lie 1.6 ps below the insertion of their bounds, so
those bounds stay pessimistic for an edge that slow at the block's pin. This
was measured on those two registers only and not through the model.

9. Release 1.2 base and ECO
===========================

The final databases, netlists and parasitics of the release 1.2 base and
ECO layouts were copied into a fresh build, and the model and constraint
read-back targets of ``make views`` were run at SS, TT and FF with
``LEVEL=base`` and ``LEVEL=eco`` (``make THREADS=4``, with ``-o`` on the
final databases) on commit 7905a64. The GDS, abstract, netlist check and
power windows were not rerun. The base and the ECO read the same figures
on every row given here.

The spare cell run (Run record: spare cells, section 4) failed the model
read-back on the setup of ``ten_tready``, 2.1 ps above the flat timing at
SS. That miss did not recur. The base copied here is a different build from
that run. Its flat ``ten_tready`` setup is 44.2 ps at SS against 45.5 ps,
and the worst path ends on ``u_tensor_output.ten_tvalid$_DFFE_PP_`` rather
than ``count[3]``, through the same unit gate. The table gives the row in
ps.

=======  ======  =====  ====  ==========
Corner   Flat    Model  Diff  Spare run
=======  ======  =====  ====  ==========
SS       44.2    44.2   +0.0  +2.1
TT       135.8   135.9  +0.1  +2.1
FF       190.0   190.2  +0.2  +1.1
=======  ======  =====  ====  ==========

The path was then timed flat at SS under the constraints that the model is
written from, in one-off sessions that are not kept. With the launch of
``ten_tready`` held at a fixed time, the setup that the path needs follows
the model's table to 0.04 ps or better at every clock pin slew from 0 to
80 ps and data slew from 0 to 40 ps. Both fall as the clock edge slows,
because the tree's insertion grows. The table gives the need of the falling
data edge at zero data slew in ps.

=========================  ======  ======  ======
Clock pin slew (ps)        0       20      40
=========================  ======  ======  ======
Model table                31.24   26.70   22.43
Flat, fixed launch         31.24   26.70   22.43
Flat, reference held       31.25   31.73   32.16
Reference register, late   267.89  272.92  277.62
=========================  ======  ======  ======

The constraints count the input budget from the clock pin of a reference
register (``spare_c00_flop_0`` on this base), whose arrival grows with the
clock slew as well. A need taken from the slack with that arrival held at
its zero-slew value rises with the slew, as the third row shows. The spare
cell run's figures of 31.9, 32.4 and 32.8 ps show the same pattern, so the
flat path does not in fact rise where the model falls. Its 2.2 ps at zero
slew could not be measured again, because that database was not available.

The model check had compared only the worst port of each interface. The
flat and top sessions now give the worst setup and hold slack of every
interface port, and the check holds each port to the same 1 ps above the
flat timing. A port's reconvergence credit is not reported, so there is no
lower bound per port. All 2,978 timed port checks passed at each corner,
and 186 checks of unused inputs (64 bits of ``pix_tdata``, 29 of
``apb_pwdata``) found no path on either side. The most optimistic reads
were +0.1 ps at SS, +0.2 ps at TT and +0.3 ps at FF, all on inputs::

   tensor      input   setup       44.2      44.2    +0.0     -1.5
   ports       2978 port checks compared, 186 untimed on both sides, most optimistic +0.1 (apb_paddr[10] input hold)
   PASS model build/eco/views/work/top_SS.rpt

The shift mode constraint read-back failed at TT on the scan outputs, which
read 16.6 ps below the flat timing against the fixed 12 ps. In shift mode
the scan ports count from a reference register, so the flat timing takes
reconvergence credit on them, which the flat session reported only for the
five interfaces. The credit is now reported for the bounded ports' setup
too. It is 10.5, 16.6 and 5.8 ps on the scan outputs at SS, TT and FF,
equal to each difference, and 0.0 on every other bounded row. The table
gives the scan output row in ps.

======  ======  ======  =====  ==============  =============
Corner  Flat    View    Diff   Allowed before  Allowed after
======  ======  ======  =====  ==============  =============
SS      5588.0  5577.5  -10.5  12.0            12.0
TT      5698.0  5681.4  -16.6  12.0 (failed)   18.1
FF      5741.4  5735.6  -5.8   12.0            7.3
======  ======  ======  =====  ==============  =============

Every model and constraint read-back then passed at the three corners, on
the base and on the ECO.

The changed checks were run on the bad inputs below, at SS for the model
and at TT for the shift constraints, in ``build/views_demo`` with the top
session and check of ``make views``. Each failed as the table shows.

==============================================  =====================================================================
Bad input                                       Result
==============================================  =====================================================================
Setup arc of ``pix_tdata[96]`` lowered by 5 ps  ``FAULT port pix_tdata[96] input setup: 162.3 ps against 157.2 ps
                                                flat``, while the pixel input row passed, as did the previous check
Setup arc of ``ten_tready`` lowered by 2.1 ps   ``FAULT tensor input setup: 46.3 ps against 44.2 ps flat, 1.5 ps
                                                allowed``, and the port row
Port rows removed from the flat timing          ``FAULT flat report: no port rows``
Setup row of ``ten_tready`` removed from the    ``FAULT port ten_tready input setup: no row in the view``
top report
Scan output credit set to 0 in shift mode       ``FAULT scan output setup: 5681.4 ps against 5698.0 ps flat, 1.5 ps
                                                allowed``
Bounded ports' credit rows removed              the same fault with 12.0 ps allowed
==============================================  =====================================================================

10. Not checked
===============

The GDS holds the SRAMs as empty cells. The SPEF was not compared with
another extractor, and the abstract was not compared with the GDS. The
models carry no power, noise or shift-mode data and rest on the typical-only
SRAM views. The clock crossing bounds lie inside the block and cannot be
timed through a model. The bounded ports have no hold bound, so only setup
was compared for them. Up to 1.2 ps of their read-back rests on the
rounding allowance, because the clock slew at the model's pin in the
read-back top was not derived path by path. Each port of the model is held to
an upper bound only. The model's tables were compared with the flat timing
away from the constraints' drive on ``ten_tready`` alone, at SS on the
base.
