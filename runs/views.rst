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

6. Not checked
==============

The GDS holds the SRAMs as empty cells. The SPEF was not compared with
another extractor, and the abstract was not compared with the GDS. The
models carry no power, noise or shift-mode data and rest on the typical-only
SRAM views. Through a model, the functional bound on ``scan_out`` includes
the block's clock insertion and reads 101.9 ps short at SS. That path is
outside the compared interfaces and is timed on the netlist. The
half-load power ratio still misses its limit, which the views pass through
unchanged.
