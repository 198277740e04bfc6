.. ----------------------------------------------------------------------------
.. spares.rst    Spare cells in the base layout of release 1.2
.. ----------------------------------------------------------------------------

=====================================
Run record: spare cells (runs 23, 24)
=====================================

1. Build
========

Both runs built the release 1.1 RTL from synthesis with ``make THREADS=8
final``, with the spare stage between global placement and the scan stitch
(Bufflehead-RSZ Specification, section 14.1). The stage placed 56 clusters
on the present floorplan: 37 on the grid, 8 for the control units and 11
beside the unit clock gates, with 784 gates, 56 flops and 112 tie cells.

2. Spare flops resized
======================

Run 23 (commit 8ce1f97) built the spare flops as LVT, like the gates. Its
final stage stopped at the spare check, before extraction and timing:

.. code-block:: text

   faults                       56
       spare_c00_flop_0 is SDFHx1_ASAP7_75t_R, planned SDFHx1_ASAP7_75t_L
       spare_c01_flop_0 is SDFHx1_ASAP7_75t_R, planned SDFHx1_ASAP7_75t_L

Reading the database of each stage showed all 56 spare flops RVT from
detailed placement on. Timing repair there moves cells with slack to slower
flavours (12,323 swaps in run 23), and the spare flops are open to repair,
because the tree builder refuses to connect the clock pin of a cell excluded
from it. The
gates and tie cells, which are excluded, were unchanged, and no spare
output or tie net had been connected or buffered. Commit d249274 builds the
spare flops as RVT.

3. Base layout
==============

Run 24 (commit d249274) reached the final views, and its final stage found
every spare as planned. The table compares it with the release 1.1 run.

=================================  ============  ============
Figure                             Run 22        Run 24
=================================  ============  ============
Placed cells                       78,699        79,853
Standard-cell area (um2)           12,489        12,610
Hold cells                         5,875         6,016
Clock buffers                      810           870
Chains                             501 or 502    503 or 504
Setup, SS (ps)                     +20.1         +25.0
Hold, FF, both modes (ps)          +9.5          +7.4
Static IR drop, VDD / VSS          1.48 / 1.57%  1.42 / 1.38%
Gated flops                        98.3%         97.9%
SLVT cells                         10.8%         10.4%
Idle block power (mW)              2.182         2.404
Sustained block power (mW)         43.610        43.970
Idle / half-load cell ratio        2.9 / 52.1%   3.6 / 52.4%
=================================  ============  ============

The worst setup and hold paths are both on the bus entry, from
``wbk_in_data`` to stage 1, as in release 1.1:

.. code-block:: text

   setup/func/SS | 0.025048 ns (at least 0), wbk_in_data[250] to u_bus_pipeline.stage1_data[250]$_DFF_P_/D
   hold/func/FF  | 0.007374 ns (at least 0), wbk_in_data[255] to u_bus_pipeline.stage1_data[255]$_DFF_P_/D

The spare cells draw 0.101 mW in each window, 0.100 mW of it in the clock
pins of the spare flops. The rest of the power increase is in the clock
root and the tree, which reaches the 56 spare flops spread over the core
with 60 more buffers.

4. Checks
=========

The sign-off command passed slack, electrical, structure, equiv, crossings,
clocks, placement, power and ir, each run with ``--only`` (two runs). The
project's checks passed: ``make check-floorplan check-route check-spares
equivalence scan-shift xcheck xcheck-netlist gate-timing gated-flops
vt-share power-ratios``. The equivalence job needed no change for the spare
flops. ``scripts/check_spares.py`` failed as expected on three altered
copies of the final DEF: one without ``spare_c07_nand2_0``, one with the
output of ``spare_c10_xor2_0`` joined to a net of the sequencer, and one in
which ``spare_c00_flop_0`` swapped names with the last flop of its chain,
where it reported the spare as last in chain 2 and clocked through a gate.

``make -k views`` wrote every view. The abstract, the power reports and all
six constraint read-backs passed. The timing model read-back failed at all
three corners on one row, the setup of ``ten_tready``, where the model reads
more slack than the flat timing:

.. code-block:: text

   FAULT tensor input setup: 47.6 ps against 45.5 ps flat     (SS)
   FAULT tensor input setup: 129.2 ps against 127.1 ps flat   (TT)
   FAULT tensor input setup: 184.6 ps against 183.5 ps flat   (FF)

The check allows 1.0 ps of optimism, and release 1.1 read 0.9 ps on the same
row at SS. The worst path runs from ``ten_tready`` through the increment of
``u_tensor_output.count`` to ``count[3]``, whose clock passes the unit gate
and four levels of buffers. The model's setup arc at SS is 24.3 ps where the
flat path needs 26.3 ps. Timed flat without the port drivers, the same path
needs 31.9, 32.4 and 32.8 ps at clock pin slews of 0, 20 and 40 ps, while
the model's table gives 29.7, 25.2 and 20.8 ps. The model is thus 2.2 ps
optimistic at its own characterization point, and falls with the clock pin
slew where the flat path rises. The spare cells are not on the path. The row
stands in the pending list.

5. Not run
==========

Neither a whole ``signoff run`` nor ``make signoff`` was made. The checks
lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, macros,
grid, routing, antenna, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, rebuilt, levels, goals, faults and record were not run on this
layout. The spare check has not been seen to fail on a spare flop beside a
synchronizer stage, because no such DEF was made. The integration notes
still give the views of release 1.1.
