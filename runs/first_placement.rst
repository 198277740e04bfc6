.. ----------------------------------------------------------------------------
.. first_placement.rst    First placements of the full-size block
.. ----------------------------------------------------------------------------

=====================================
Run record: first placements at SS
=====================================

1. Synthesis and outline
========================

The first synthesis of the whole block at ``LANES`` = 2 gave 61,134 cells
with 14,137 registers. Eight of the registers are reset synchronizer stages,
which have no scan twin. With every other flop counted as a scan flop, the
standard cells take 10,249 um2 and the ten macros 8,730 um2, so a core of
251.532 x 125.82 um (466 rows) holds them at 60 % utilization. The outline
was frozen there. It is close to the plan's estimate of 250 x 125 um, and the
count is near enough to the planned 80,000 placed cells that ``LANES`` stays
at 2.

2. Placement before the multiply split
======================================

Detailed placement with ideal clocks, placement parasitics, 5 % derate and
20 ps setup uncertainty ended at -109.4 ps (TNS -10.6 ns). The flow had
design repair but no timing repair. The worst paths per unit were the three
multiply stages.

.. code-block:: text

   u_vertical_filter.product[0][1][2][17]$_DFF_P_/D    -109.43 (VIOLATED)
   u_color_matrix.product[1][0][0][7]$_DFF_P_/D         -79.45 (VIOLATED)
   u_horizontal_filter.product[30]$_DFF_P_/D            -72.68 (VIOLATED)
   wbk_out_data[298] (output)                           -17.64 (VIOLATED)

3. Placement after the multiply split
=====================================

Each coefficient was split into a signed high and an unsigned low part, so
that every stage holds a short product or an add of at most four terms.
Synthesis of each unit alone then met a 618 ps clock. The placed block did
not improve: global placement ended at -123.0 ps and detailed placement at
-141.8 ps (TNS -20.4 ns).

The paths show why. Each starts at a register that drives a long wire or a
wide fan-out with the smallest cell that synthesis chose, and 150 to 300 ps
pass before the first gate of the arithmetic.

.. code-block:: text

   u_vertical_filter.out_pixel[5]  SDFHx1  18.7 fF  206 ps slew  123.6 ps
   rebuffer1206 (BUFx2, fanout 18)                               119.3 ps
   ...  u_color_matrix.product_low[0][1][0][17]/D       -141.8 (VIOLATED)

The table gives the worst path of each unit in both runs.

==========================  ================  =================
Unit                        Global placement  Detailed placement
==========================  ================  =================
color_matrix                -123.0            -141.8
horizontal_filter            -77.9             -99.7
vertical_filter              -72.9             -94.9
pixel_input                  -20.5             -82.0
tensor_convert               -14.0             -32.1
descriptor_queue             -13.0             -16.4
sequencer                    +13.3              +8.3
==========================  ================  =================

4. Diagnosis and next step
==========================

The arithmetic itself fits the stage. What does not fit is the wire between
distant units and the weak drivers that synthesis leaves. Two changes follow:
timing repair after placement, with margin in the synthesis run, and a
capture register at the input of each unit that is fed across the die (the
colour matrix and the conversion from the vertical filter in the centre, the
pixel input from the sequencer's frame command).

Cell area per region was 54 to 60 %, every unit lay in its planned region and
the bus stages sat beside their ports. No clock tree, routing or hold
analysis was run in these runs.
