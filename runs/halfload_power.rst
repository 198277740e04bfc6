.. ----------------------------------------------------------------------------
.. halfload_power.rst    Half-load power, its cause and the RTL fix
.. ----------------------------------------------------------------------------

==================================
Run record: half-load power
==================================

1. Before the fix
=================

The frozen RTL (commit 1384511) was built to final views with
``make final THREADS=4`` (run 9) and measured with ``make power-ratios``,
which now also writes the power of each window by unit and class. The
summary of that run reads::

   idle            2.950 mW     8.2 %
   halfload       23.783 mW    66.1 %
   workload       35.959 mW   100.0 %

The excess of a group is its half-load power less the mean of its idle and
full-load power, which is what a group whose gates close between frames
would add. The largest excesses were these::

   unit                         idle      halfload      workload        excess
   u_bus_pipeline              1.807         4.735         4.738         1.462
   u_sequencer                 0.057         2.795         3.462         1.035
   u_horizontal_filter         0.059         7.228        12.556         0.920
   u_pixel_input               0.026         1.379         1.816         0.458
   clock buffers               0.893         4.968         6.861         1.090
   registers                   0.138         9.121        14.967         1.568

The ``u_bus_pipeline`` line holds the port and hold buffers of the bus, which
carry no unit name and are counted as standard cells (section 5). Apart from
them, the excess lay in the sequencer, the horizontal filter and the pixel
input, mainly in clock buffers and registers.

2. Gates open between frames
============================

The half-load run was simulated on the RTL with a probe on every
``clock_gate`` that counted the edges passed in two windows inside the gaps
(11.8 us to 22.3 us and 34.0 us to 44.5 us, 15,487 cycles each). The gates
below passed every edge of both windows. All other gates passed none, apart
from the bus stages, which passed 65 % with the bus traffic.

The following table names the term that held each gate open.

=============================================  ===========================================================
Gate                                           Term that held it open
=============================================  ===========================================================
``u_descriptor_queue.u_unit_gate``             ``queue_level != 0`` (descriptors waiting)
``u_sequencer.u_unit_gate``                    ``h_available``, rows and pairs busy, vertical context in RUN
``u_sequencer.u_rows.u_walk_gate``             ``state == WALK`` (row decisions waiting for ``row_ready``)
``u_sequencer.u_pairs.u_pending_gate``         ``needed_valid`` and ``spare_valid`` (rows waiting)
``u_sequencer.u_pairs.u_start_gate``           ``pending_valid``, ``command_valid`` (commands stalled)
``u_sequencer.u_pairs.u_column_gate``          ``command_valid``
``u_sequencer.u_pairs.u_skid_gate``            ``column_valid``
``u_sequencer.u_pairs.u_output_gate``          ``skid_valid`` (``hcmd_ready`` low)
``u_sequencer.u_vertical.u_position_gate``     ``position_valid`` (row pipeline full, no row advance)
``u_sequencer.u_vertical.u_tap_gate``          ``position_valid``
``u_sequencer.u_vertical.u_next_gate``         ``tap_valid``
``u_sequencer.u_vertical.u_current_gate``      ``current_valid`` (first read waiting for its rows)
``u_sequencer.u_vertical.u_read_gate``         ``current_valid``
``u_pixel_input.u_unit_gate``                  frame command held, ``row_valid`` waiting, wake
``u_pixel_input.g_skid[0].u_gate``             ``pix_tready`` (the free entry takes the port each cycle)
``u_pixel_input.g_fifo[0].u_gate``             frame command held, FIFO room
``u_horizontal_filter.u_unit_gate``            ``hcmd_valid``, two commands queued, wake
``u_horizontal_filter.u_extract_gate``         commands queued (``command_count != 0``)
``u_horizontal_filter.g_slot[0].u_gate``       window room (the free slot takes the beat bus each cycle)
line buffer to tensor output, unit gates       ``v_wake`` = ``v_available | vertical_busy``
=============================================  ===========================================================

All of them follow one cause. The horizontal context loaded the next request
as soon as the previous one was walked, sent its frame command and row
decisions, and filled the pair command pipeline up to the filter's command
queue. The vertical context loaded the same request and waited for its first
rows. Every unit then held a request that waited for its frame, for about
16,000 cycles of each 32,768.

3. Fix
======

The fix removes the waiting request instead of gating each stalled stage
(commit ae39c21).

* ``pixel_input`` registers ``frame_offered`` on the free clock, set while a
  beat is offered outside an open frame or waits in the skid buffer with no
  frame command. The horizontal context loads the next request only with
  this flag. At full load the next frame is offered as the previous one
  closes, and the later load is hidden behind the filter work still queued.
* ``v_wake`` follows reads: it is asserted while the vertical context loads,
  while a read waits only for its wake, and while credits are out. A read
  issues one cycle after its wake, so the line buffer is still woken two
  cycles ahead.
* The descriptor queue no longer stays awake for waiting entries. It issues a
  read only in a cycle whose edge its gate passes, and takes ``v_wake`` as a
  second wake, which covers each retirement. An assertion checks that
  ``v_retire`` is never taken behind a closed gate.

In the RTL half-load run every gate apart from the bus stages then passed no
edge in either window. Sustained requests still take 16,384 cycles. Each
request of the large run takes two cycles more (53,982 cycles against a limit
of 54,060 for request 0), from the read wake.

4. After the fix
================

The commit was built with ``make final THREADS=4`` (run 10) and measured with
``make power-ratios``. The ratios are given below.

=========  ==================  ==================
Window     Run 9, 1384511      Run 10, ae39c21
=========  ==================  ==================
idle       2.950 mW, 8.2 %     2.728 mW, 7.5 %
halfload   23.783 mW, 66.1 %   21.270 mW, 58.3 %
workload   35.959 mW           36.513 mW
=========  ==================  ==================

The following table gives the half-load power by unit in mW.

========================  ======  ======  ==================
Unit                      Run 9   Run 10  Excess after (mW)
========================  ======  ======  ==================
``u_apb_registers``       0.122   0.075   -0.001
``u_descriptor_port``     0.072   0.013   0.000
``u_descriptor_queue``    0.250   0.144   0.001
``u_sequencer``           2.795   1.760   0.017
``u_pixel_input``         1.379   0.962   0.009
``u_horizontal_filter``   7.228   6.619   0.096
``u_line_buffer``         1.180   1.061   0.007
``u_bank_crossbar``       0.447   0.473   0.006
``u_vertical_filter``     1.704   1.691   0.012
``u_color_matrix``        1.536   1.567   0.011
``u_tensor_convert``      0.878   0.835   0.012
``u_tensor_output``       0.955   0.850   0.006
bus port and hold cells   4.735   4.794   1.474
clock root                0.463   0.385   0.000
other                     0.040   0.039   0.000
total                     23.783  21.270  1.649
========================  ======  ======  ==================

The following table gives the half-load power by class in mW.

=================  ======  ======  ==================
Class              Run 9   Run 10  Excess after (mW)
=================  ======  ======  ==================
clock buffers      4.968   3.867   0.011
clock gates        0.717   0.402   0.014
registers          9.121   7.834   0.155
combinational      3.416   3.487   0.170
hold buffers       1.462   1.496   0.004
other buffers      4.099   4.184   1.294
=================  ======  ======  ==================

Of the remaining excess of 1.65 mW, 1.47 mW are the bus port and hold
buffers, which follow the bus traffic that the bench drives alike at half
and full load and not in the idle window. The rest of the block is within
0.17 mW of the mean of idle and full load.

The full-load figure rose by 0.55 mW, mostly in the clock buffers and
registers of the horizontal filter. The workload's activity in the RTL is
unchanged, so this is taken as the new layout's clock tree and placement. It
was not examined further.

5. Checks and what was not run
==============================

Run 10 was checked as follows:

* the sign-off command with ``--only design,bench,coverage``: all twelve
  bench runs pass, 16,384 cycles per sustained request, line coverage
  99.4 %, branch coverage 99.2 %,
* ``make equivalence``: equivalent,
* ``make final``: setup +11.8 ps at SS and hold +8.9 ps at FF in function
  mode, +4.8 ns and +1.5 ps in shift mode, no router violation,
* ``make gated-flops``: 98.3 %, ``make xcheck`` and ``make xcheck-netlist``:
  pass,
* ``make gate-timing``: pass on the RTL, the synthesized and the final
  netlist. The same check fails on the frozen RTL and on the final netlist
  of run 9, with 25 gates open through the gap, and on a copy of the RTL in
  the build folder whose ``u_tensor_convert.u_stage1_gate`` enable is tied
  to 1 (open in gap cycle 7, closed from 0).

The mutants, the whole sign-off run and the IR drop were not run on this
commit. The power measurement still counts the bus port and hold buffers as
standard cells, because the excluded group is matched by instance name. The
RTL windows of both runs came from the RTL of this commit, whose half-load
window ends 11 ns later than the frozen RTL's. The SRAM figures rest on the
kit's typical-only SRAM views and are estimates.

6. Run 16
=========

Run 16 (commit ab0b745, with the SLVT clock tree and the hold ECO) measured
1.776 mW idle (5.0 %), 20.141 mW at half load (57.2 %) and 35.239 mW at full
load, and its whole sign-off run passed, mutants and IR drop included (Run
record: sign-off on the routed block, section 4). From commit 0ae9e43 on,
``make power-ratios`` judges the ratios from the log of the power run that
``make views`` keeps, and reruns that power run only when its inputs change.
Fed a log without the half-load figure, and a log with a missed ratio, the
check failed both times.
