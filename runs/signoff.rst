.. ----------------------------------------------------------------------------
.. signoff.rst    Whole sign-off runs on the routed layout
.. ----------------------------------------------------------------------------

======================================
Run record: sign-off on the routed block
======================================

1. First runs
=============

The first whole run (on run 6's layout) stopped five checks, because the
final netlist held a cell and a net both named ``scan_enable_0_0``. With the
names apart (run 7), the next run found three kinds of miss.

* structure: nine lockup latches and 93 unread inputs (byte 3 of every pixel
  slot and the APB write bits above bit 2) had no entry. They are now listed
  with their reasons.
* crossings: the five crossings had no entry. After they were listed, a new
  layout showed synchronizer first stages feeding a lockup latch at the end of
  a chain's APB part::

     stage 1 of 2 (u_apb_registers.u_counter_sync.meta[5]) must feed one
     flip-flop of its own clock and nothing else, and feeds scan_chain_1_lockup

  The scan stitch now keeps first stages off the ends of each chain part,
  swapping them with APB flops of another chain where a part holds nothing
  else (the scan stitch commit after fd3433e).
* rtl: 15 output bits of ``tensor_convert`` were reported different from the
  RTL. The check could not match the bits of an unpacked register array by
  name, and treated them as free. Packed arrays (commit c2dd7ae) give both
  sides the same names.

The four-state reset check of the project also found ``ten_tlast`` unknown
after reset, which commit c697d78 fixed.

2. Run on the frozen RTL
========================

The whole run on commit c2dd7ae (run 8) gave the results below. Slack is the
worst over every path group of each mode and corner, read from the timing
reports of the run.

==========  =====  ===========  ==========
Mode        Corner Setup (ps)   Hold (ps)
==========  =====  ===========  ==========
func        SS     +17.5        +21.6
func        TT     +117.1       +15.1
func        FF     +161.0       +8.6
shift       SS     +4,831       +21.6
shift       TT     +4,877       +15.1
shift       FF     +4,903       +8.6
==========  =====  ===========  ==========

The run ended with SIGNOFF OPEN: 26 checks passed and the only failing
item, the mutation figure, stands in the pending list. The passing checks
are size, structure, placement, design, bench, grid, coverage, crossings,
macros, parasitics, electrical, slack, corners, lvs, equiv, routing, gatesim,
drc, power, ir (static drop 1.27 % on VDD and 1.13 % on VSS, fed from the M8
supply pins), rtl, exceptions, clocks, constrained, sdc and goals. Lock was
not applicable in that checkout, which had no locked limits beside it, and
passes in CI. The run's figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 1232 s
   PASS  clocks       16 of 16 items passed, 1532 s
   SIGNOFF OPEN bufflehead_rsz (not signed off): 26 passed; open: mutants

The layout figures of the run are 66,009 synthesized cells, 73.0 mW in the
sustained workload at the typical corner, a core of
257.904 x 129.06 um, no router violation and no unrouted net. The SRAM paths
rest on typical-only views, so their slack is an estimate.

3. Own checks on the same layout
================================

The project's own checks ran on the final views of run 8:
``make scan-shift`` (SCAN PASS, 32 chains), ``make xcheck`` and
``make xcheck-netlist`` (XCHECK PASS on the RTL and the routed netlist),
``make gated-flops`` (98.3 %) and ``make vt-share`` (9.2 % SLVT). The power
ratios were measured on run 7's layout (``runs/power.rst``).

4. Run after closure
====================

The whole run on run 16's layout (commit ab0b745, with the half-load fix, the
SLVT tree, the delay cells and the hold ECO) ended with SIGNOFF PASS. Slack
is the worst over every path group of each mode and corner.

==========  =====  ===========  ==========
Mode        Corner Setup (ps)   Hold (ps)
==========  =====  ===========  ==========
func        SS     +11.5        +24.9
func        TT     +107.2       +15.2
func        FF     +154.0       +8.5
shift       SS     +4,826       +24.9
shift       TT     +4,876       +15.2
shift       FF     +4,905       +8.5
==========  =====  ===========  ==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 673 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 1716 s
   SIGNOFF PASS bufflehead_rsz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The mutation check caught 27 of 30 mutants over all modules and 16 of 20 in
the control logic. The static drop was 1.46 %, the sustained power 72.3 mW
(8.8 mW of it the clock network, 33.7 mW the macros), the clock latency 270 ps
and the skew 30 ps. Lock was not applicable in that checkout, and record
wrote the figures that ``runs/signoff.csv`` now holds. The project's own
checks passed on the same layout: scan shift, the four-state checks on the
RTL and the routed netlist, gate timing on the RTL and both netlists, 98.3 %
of the flops gated, 10.9 % SLVT cells, and power ratios of 5.0 % idle and
57.2 % half load.

5. Release run
==============

``make signoff`` ran from a clean checkout of commit 99277ca, beside the
locked limits, with ``build/`` a link to an empty folder (run 17). It
rebuilt the layout of run 16, with an equal final netlist and equal slack
reports, and the sign-off command ended as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  ir           2 of 2 items passed, 848 s
   SIGNOFF PASS bufflehead_rsz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 16 and were recorded again into
``runs/signoff.csv``, unchanged. The mutation check caught 28 of 30 over all
modules, because its prover showed the pixel FIFO count mutant (DR-33)
equivalent this time and drew a caught one in its place, where run 16's
prover had left it undecided. The control draw stayed at 16 of 20. The
project's checks in the same run passed: scan shift through 32 chains of 501
or 502 flops, the four-state checks on the RTL and the routed netlist, gate
timing on the RTL and both netlists, 98.3 % of the flops gated, 10.9 % SLVT
cells, power ratios of 5.0 % idle and 57.2 % half load, and the read-back of
every hand-off view.

``signoff run --release`` on the same checkout, with nothing pending, ended
as below. Its figures equal those of the ``make signoff`` run, and its record
check compared all of them with ``runs/signoff.csv``. Its prover left the
pixel FIFO count mutant undecided again, so that draw caught 27 of 30, with
26 needed.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bufflehead_rsz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is declared on commit 99277ca.

6. After the release
====================

The resets runs gained a step after the release, an APB reset alone while
the core sleeps with three descriptors queued (review item DR-36). The
sign-off command with ``--only design,bench,coverage,mutants,gatesim`` passed
on it: every bench run passes on the RTL and on both netlists from random
start states, and 28 of 30 and 16 of 20 mutants are caught. The whole run was
not repeated, because the RTL and the layout are those of the release.

7. Release 1.1
==============

``make signoff`` ran from a clean checkout of commit b117d2a, beside the
locked limits, with ``build/`` a link to an empty folder (run 22). It
rebuilt the layout of runs 20 and 21, with equal power and slack reports,
and the sign-off command ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 730 s
   PASS  ir           2 of 2 items passed, 739 s
   PASS  sdc          23 of 23 items passed, 1530 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bufflehead_rsz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +20.1 ps at SS and hold +9.5 ps at FF in both modes, against
+11.5 and +8.5 ps in release 1.0. Static IR drop is 1.48 % on VDD and 1.57 %
on VSS, against 1.46 and 1.21 %. The mutation check caught 28 of 30 over all
modules and 16 of 20 in the control logic. Coverage is 99.4 % of lines and
99.2 % of branches. The figures were recorded into ``runs/signoff.csv``.

The project's checks in the same run passed: scan shift through 32 chains of
501 or 502 flops, the four-state checks on the RTL and the routed netlist,
gate closing and opening cycles on the RTL and both netlists, 98.3 % of the
flops gated, 10.8 % SLVT cells, power ratios of 2.9 % idle and 52.1 % half
load, block power of 2.182 mW idle (21.3 % of release 1.0's 10.256 mW) and
43.610 mW sustained (17.2 % below 52.650 mW), and the read-back of every
hand-off view.

.. code-block:: text

   FIGURE idle_power_pct 2.9
   FIGURE halfload_power_pct 52.1
   FIGURE idle_block_mw 2.182
   FIGURE sustained_block_mw 43.610
   FIGURE idle_block_of_baseline_pct 21.273
   FIGURE sustained_block_saving_pct 17.170

Run 21, the same layout from commit 9b63b71, passed the sign-off command
with 27 of 30 mutants, its prover leaving the pixel FIFO count mutant
undecided, and failed the read-back of the timing model, which led to the
reconvergence credit of the views check (Run record: hand-off views,
section 7).

``signoff run --release`` on the same checkout, with nothing pending, ended
as below. Its figures equal those of the ``make signoff`` run, and its record
check compared all of them with ``runs/signoff.csv``. Its prover left the
pixel FIFO count mutant undecided, so that draw caught 27 of 30, with 26
needed. CI (``.ci/run`` with an empty home folder in a fresh clone of commit
425ca24) passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bufflehead_rsz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is declared on commit b117d2a.

8. Release 1.2
==============

The release 1.2 base, commit b3f131e, was signed off by ``make signoff``
from a clean checkout of that commit (run 25, Run record: release 1.2
metal-only ECO, section 1). Its sign-off command ended as below. Setup is
+22.4 ps at SS, hold +8.8 ps at FF, and the static IR drop 1.08 % on VDD and
0.71 % on VSS. Its figures are the ``bufflehead_rsz`` rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1279 s
   SIGNOFF PASS bufflehead_rsz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean checkout of commit b33947b, beside the
locked limits, with ``build/`` a link to an empty folder (run 28). It rebuilt
the base, found its final DEF equal to the digest of run 25, built the ECO on
it, and ran the whole sign-off command of the ECO's configuration, which
ended as below. Its figures are the ``bufflehead_rsz_eco`` rows of
``runs/signoff.csv``, equal to those of run 27 from commit a71662b.

.. code-block:: text

   build/flow/final.def: OK
   PASS  frozen       7 of 7 items passed, 368 s
   PASS  faults       4 of 4 items passed, 58 s
   SIGNOFF PASS bufflehead_rsz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +2.0 ps at SS and hold +8.8 ps at FF in both modes, and the static
IR drop is 1.08 % on VDD and 0.71 % on VSS. The frozen check kept ports, pins,
pin order, outline, placement, base layers and clock tree, with no cell
added, removed, resized or moved and 33 nets rerouted. Equivalence was proved
against the synthesized netlist of the patched RTL, and the rtl check compared
the final netlist with the patched RTL. The four faults of the configuration
(the release 1.1 logic of DR-37 and of DR-38, and the descriptor macro gate
enable held at 0 and at 1) each turned a passing item into a failing one.
The mutation check caught 28 of 30 over all modules and 16 of 20 in the
control logic, and coverage is 99.4 % of lines and 99.2 % of branches.

The project's checks in the same run passed: the patch's equivalence before
routing, the ECO's route check, the mask comparison (twelve metal and via
layers differ), scan shift through 32 chains of 503 or 504 flops, the
four-state checks on the patched RTL and the routed netlist, the gate timing
check on the RTL and both netlists with the ten runs of the release, the
spare check, 97.9 % of the flops gated, 10.2 % SLVT cells, power ratios of
3.7 % idle and 52.4 % half load, block power of 2.438 mW idle and 44.116 mW
sustained, and the read-back of every hand-off view.

.. code-block:: text

   PASS masks: 43 layers compared, 12 differ, all metal or via
   FIGURE idle_block_mw 2.438
   FIGURE sustained_block_mw 44.116
   FIGURE sustained_block_saving_pct 16.208

Run 27, from commit a71662b, passed the sign-off command with the same
figures and failed the read-back of the netlist view, whose equivalence
check took the release 1.1 RTL as its reference. The equivalence check
(``tools/equivalence.sh``) found 386 registers without a partner and
reported the two not equivalent.

``signoff run --release`` on the same checkout, with nothing pending, ended
as below. Its figures equal those of the ``make signoff`` run, and its record
check compared all of them with ``runs/signoff.csv``. The mutation draw again
caught 28 of 30 and 16 of 20. The release bars do not count the extra bench
of the eight release 1.2 runs.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 376 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bufflehead_rsz_eco: 31 passed; not applicable: antenna, rebuilt, levels
