.. ----------------------------------------------------------------------------
.. power.rst    Power of the idle, half-load and sustained runs
.. ----------------------------------------------------------------------------

==========================================
Run record: power of the three workloads
==========================================

1. Method
=========

The routed netlist of commit fd3433e (run 7) was simulated with the
testbench's idle, half-load and sustained runs, with cell models built from
the typical-corner Liberty and the project's SRAM models. Each run traced the
window that the bench prints (``idle_start_ns`` to ``idle_end_ns``,
``load_start_ns`` to ``load_end_ns``) to SAIF, and the timing tool read that
activity with the flow's extracted parasitics at the typical corner
(``scripts/power_ratios.py``, ``make power-ratios``). Standard-cell power
leaves out ``u_bus_pipeline`` and the macros, as the specification's power
targets do. The sustained figure is within 1.7 % of the sign-off command's
own power check on the same workload (35.37 mW of cells).

2. Results
==========

The table gives the power in mW of each window.

=========  ==============  =====  ======  =====  =====================
Run        Window (ns)     Cells  Bus     SRAMs  Ratio to full load
=========  ==============  =====  ======  =====  =====================
idle       118 to 2,999    2.77   0.22    9.22   7.7 % (limit 15 %)
halfload   111 to 66,795   23.75  4.09    15.16  66.0 % (limit 60 %)
workload   105 to 33,537   35.99  4.10    21.06  100 %
=========  ==============  =====  ======  =====  =====================

The idle ratio is met. The half-load ratio misses its limit by six points and
stands in the pending list. Its cause was not investigated in this run. The
bus stages draw the same 4.1 mW at half and full load because the bench
drives the pass-through bus alike in both runs. At 98.3 % of the flops
outside the bus stages behind a clock gate (``scripts/gated_flops.py``),
the ungated flops are not the cause.

3. Not checked
==============

These figures were measured on the layout before the last two RTL changes
(commits c697d78 and c2dd7ae), which clear two output bits in reset and
rename register arrays and do not change the activity of the data path. The
SRAM figures rest on the kit's typical-only SRAM views and are estimates.

4. Later measurement
====================

The half-load ratio was traced to requests that waited for their frames with
their gates open, and fixed in the RTL. The routed layout of commit ae39c21
(run 10) gives 7.5 % idle and 58.3 % half load, with 36.51 mW of cells at full
load. The cause, the fix and the figures by unit and class are in the Run
record: half-load power, sections 2 to 4.
