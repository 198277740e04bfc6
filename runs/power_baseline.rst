.. ----------------------------------------------------------------------------
.. power_baseline.rst    Block power baseline of the release layout
.. ----------------------------------------------------------------------------

=====================================
Run record: power baseline
=====================================

1. Layout and method
====================

The layout measured is the release 1.0 layout rebuilt from commit 4b3f815,
whose layout inputs equal those of release 1.0 (commit 99277ca). Its idle,
half-load and sustained activity files, already trimmed to their windows and
annotated on cell pins, were copied to a build folder of their own, and only
the power stage was run on the copies, with the routed netlist and
parasitics of that layout read in place:

::

   python3 scripts/power_ratios.py --stage power \
       --netlist <base>/flow/final.v --spef <base>/flow/final.spef \
       --work build/base-power

The script was that of commit 19e3d96. The timer read the activity at the
typical corner with 4 threads. Block power is the power of the standard
cells and the SRAMs, with the pass-through bus stages left out. The SRAM
figures are estimates, because the kit's SRAM views are typical-only.

2. Bus scope
============

2.1 Cause
---------

Release 1.0 left out the bus by instance name (``u_bus_pipeline``). The
port, repair and hold buffers of the bus carry no unit name, so they were
counted as block cells. The summary of the release power run attributed
them to the bus by their sinks and still counted them in the cells::

   unit                         idle      halfload      workload        excess
   u_bus_pipeline              0.805         3.719         3.721         1.456

2.2 Fix
-------

The bus stages are now every cell on a path from the ``wbk_in_*`` ports to
the ``wbk_out_*`` ports, found as the forward cone of the inputs intersected
with the backward cone of the outputs. The walk passes through registers,
clock gates and the clock buffers below a bus gate, and never through the SI
and SE pins or the ``scan_en`` and ``scan_mode`` nets, which would take in
the whole scan chain. Tree buffers above the bus gates and the clock root
stay block cells. The timer sums the three groups from a scope list that the
script writes, and the run fails when a second walk from the bus inputs, or
the script's own sums over the list, disagree with it.

The following table compares the scope of the two rules on this layout.

======================  ============  ==============
Cells                   Name rule     Connectivity
======================  ============  ==============
Bus cells               1,546         5,078
Of which flops          1,026         1,026
Block cells             77,145        73,613
======================  ============  ==============

The 3,532 cells added to the bus are 1,477 inverters, 805 buffers, 1,237
hold buffers (HB1 to HB4) and 13 large inverters. They include the 513 input
and 513 output port buffers.

2.3 Before and after
--------------------

The table gives the power of each window in mW under both rules.

============  =======  =======  =======  =======  =======  =======
Window        Cells    Cells    Bus      Bus      SRAMs    SRAMs
              before   after    before   after    before   after
============  =======  =======  =======  =======  =======  =======
idle          1.776    1.032    0.203    0.947    9.224    9.224
half-load     20.141   16.490   3.915    7.565    15.159   15.159
sustained     35.239   31.587   3.918    7.570    21.063   21.063
============  =======  =======  =======  =======  =======  =======

Cells and bus add up to the same total under both rules. The ratios to full
load become 3.3 % idle (was 5.0 %) and 52.2 % half-load (was 57.2 %), both
within their limits of 15 % and 60 %.

The ``u_bus_pipeline`` row that remains in the unit tables (0.061 mW idle,
0.069 mW sustained) holds 90 block cells whose sinks lie in the bus: nine
main tree buffers above the bus gates and valid registers, and 81 hold and
other buffers that are on no path from the bus inputs, such as scan links.

2.4 Gated flops
---------------

With the same rule on this layout's netlist, 1,026 flops lie on the bus and
15,034 in the block, of which 14,779 are behind a clock gate. The share is
98.3 %, as before, because the name rule already left out every bus flop.

3. Results
==========

3.1 Windows
-----------

The table gives the power of each window in mW.

============  =======  =======  =======  =======
Window        Cells    Bus      SRAMs    Block
============  =======  =======  =======  =======
idle          1.032    0.947    9.224    10.256
half-load     16.490   7.565    15.159   31.649
sustained     31.587   7.570    21.063   52.650
============  =======  =======  =======  =======

The idle and sustained block figures are the baseline of the next release's
targets. Idle block power must be at most a third of 10.256 mW (3.419 mW),
and sustained block power at least 15 % below 52.650 mW (44.753 mW).

3.2 SRAMs
---------

Each SRAM view charges 1.345 pJ on every ``clk`` transition, whatever
``ce_in``. The clock-pin power is that energy times the pin's toggles in the
window's activity file, and access power is the rest above leakage. The
table gives the split of each SRAM in mW. Line buffer banks 0 and 7 toggle
1 % less than the other banks and are listed apart.

===============================  ===========  =======  =========  ======  ======
SRAM                             Window       Leakage  Clock pin  Access  Total
===============================  ===========  =======  =========  ======  ======
``u_descriptor_queue.ram[0,1]``  idle         0.129    3.967      0.000   4.096
``u_descriptor_queue.ram[0,1]``  half-load    0.129    3.968      0.000   4.096
``u_descriptor_queue.ram[0,1]``  sustained    0.129    3.968      0.000   4.096
``u_line_buffer.bank[1..6]``     idle         0.129    0.000      0.000   0.129
``u_line_buffer.bank[1..6]``     half-load    0.129    0.743      0.000   0.873
``u_line_buffer.bank[1..6]``     sustained    0.129    1.483      0.001   1.613
``u_line_buffer.bank[0,7]``      idle         0.129    0.000      0.000   0.129
``u_line_buffer.bank[0,7]``      half-load    0.129    0.736      0.000   0.865
``u_line_buffer.bank[0,7]``      sustained    0.129    1.468      0.001   1.597
===============================  ===========  =======  =========  ======  ======

The descriptor queue SRAMs are clocked on every cycle in all three windows,
so their clock pins draw 7.935 mW, 77 % of idle block power. The line buffer
banks are gated off in the idle window. Access power is below 0.01 mW in
every window, since the views charge 0.013 pJ per input transition.

3.3 Units and classes
---------------------

The table gives block power in mW by unit for the idle and sustained
windows.

=========================  ======  =========
Unit                       Idle    Sustained
=========================  ======  =========
``u_apb_registers``        0.097   0.097
``u_bank_crossbar``        0.019   0.904
``u_bus_pipeline``         0.061   0.069
``u_color_matrix``         0.072   2.941
``u_descriptor_port``      0.012   0.012
``u_descriptor_queue``     8.286   8.450
``u_horizontal_filter``    0.066   12.773
``u_line_buffer``          1.043   15.026
``u_pixel_input``          0.020   1.732
``u_reset_control``        0.012   0.012
``u_sequencer``            0.024   3.614
``u_tensor_convert``       0.037   1.670
``u_tensor_output``        0.040   1.660
``u_vertical_filter``      0.058   3.237
clock root                 0.406   0.406
shared                     0.002   0.045
total                      10.256  52.650
=========================  ======  =========

The table gives block power in mW by class for the same windows.

=========================  ======  =========
Class                      Idle    Sustained
=========================  ======  =========
Clock buffers              0.747   7.750
Clock gates                0.030   0.692
Registers                  0.141   14.945
Combinational              0.092   5.993
Hold cells                 0.001   0.221
Other buffers              0.022   1.985
SRAM clock pins            7.935   19.768
SRAM access                0.000   0.006
SRAM leakage               1.289   1.289
total                      10.256  52.650
=========================  ======  =========

4. Scope check
==============

The check was run on this layout with the release 1.0 rule's scope as input,
a list that puts every instance with ``u_bus_pipeline`` in its name in the
bus. It failed with exit status 2:

::

   $ awk '{g = ($2 ~ /^fakeram/) ? "macros" : ($1 ~ /u_bus_pipeline/) ? "bus" : "cells";
           print g, $1}' <base>/power/idle_instances.txt > build/scope_release.txt
   $ python3 scripts/bus_scope.py --netlist <base>/flow/final.v \
         --scope build/scope_release.txt --power <base>/power
   bus cells on wbk_in_* to wbk_out_* paths: 5078
   bus cells in the scope list: 1546
   FAIL 3532 bus cells counted as block cells: _4343_, _4344_, _4345_, ...

The new scope against the release run's timer sums, which were taken by
name, failed the sum check with exit status 2:

::

   FAIL idle cells: timer 1.776 mW, scope list 1.032 mW
   FAIL workload bus: timer 3.918 mW, scope list 7.570 mW

The new scope against this run's listings passed both checks::

   bus cells on wbk_in_* to wbk_out_* paths: 5078
   bus cells in the scope list: 5078
   PASS bus scope

With the baseline typed into the script, the same power stage prints
``FIGURE idle_block_of_baseline_pct 100.002`` and
``FIGURE sustained_block_saving_pct 0.000``, reports ``power targets
missed`` and exits with status 1, as a ratio miss does.

5. Not checked
==============

No gate-level simulation was run, and the activity files are those of the
release power run. The SRAM split rests on views with fixed energies and no
corner but the typical one. The scope rule was run on this layout only, and
a layout whose bus ports drive block logic has not been seen.
