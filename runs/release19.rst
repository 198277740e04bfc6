.. ----------------------------------------------------------------------------
.. release19.rst    Run record: assertions in shift mode, four sign-offs
.. ----------------------------------------------------------------------------

==================================================
Run record: release 1.9, assertions in shift mode
==================================================

1. Starting point
=================

Release 1.8 (commit 20c4ac9, runs 87 to 94) signed off four layouts of one
``rtl/``. Every assertion in ``rtl/`` was disabled by ``core_reset`` alone.
In shift mode ``scan_en`` is the test enable of every clock gate, so each
unit is clocked in cycles that its gate blocks in function, and an
invariant that rests on the gating, such as the head row of the horizontal
filter's window, stops holding although the function it guards is right.
A chip simulation that entered shift mode with a request in flight stopped
on ``head_row_present`` within a few dozen ``clk`` cycles.

2. Code of the release
======================

Commit d27a5c1 is the release's code. Against release 1.8 it makes the
changes of the table.

==============================================  =====================================================
Change                                          Effect
==============================================  =====================================================
``disable iff (core_reset || scan_en)``         the twenty assertions of seven modules are off in
                                                shift mode and kept in capture mode
``test=shift_entry`` (``tb/shift_entry.patch``  enters shift mode with requests in flight, leaves it
and the case ``shift_entry``)                   with both resets low, checks the case after them
Metal-only change out of the build and CI       the patch, ECO layout, mask and ECO source targets
                                                and the tests of their scripts left the Makefile
                                                and ``make ci``; the scripts run from b33947b
``make bench-roi-frames``                       the sustained case on frames larger than its ROI,
                                                outside CI and the sign-off runs
==============================================  =====================================================

The synthesis netlist of the 1.475 GHz grade after the assertion change was
byte-identical to that of commit a0a2a6c (SHA-256 ``be5c991e``), as
assertions are not synthesized. The testbench and its release 1.2 patch are
frozen, so the new run is a second patch that make applies after the first.

The run loads the case ``shift_entry``: six requests of 128 to 288 output
pixels, one with an early ``pix_tlast``, one with a missing ``pix_tlast``
and one whose frame is cut short. In eight trials with random gaps it
enters shift mode after 1/9 to 8/9 of the case's output beats, holds it for
300 ``clk`` cycles with the functional inputs idle (even trials) or random
(odd trials), asserts both resets while ``scan_mode`` is still 1, drops
``scan_en`` and ``scan_mode``, releases the resets after the minimum length
and checks the whole case, the counters and IRQ_STATUS against the model.

==========================  ===========================  ==========================================
RTL                         Simulator                    Outcome of ``test=shift_entry``
==========================  ===========================  ==========================================
release 1.8                 Verilator, four-state        fails at 2,691 ns (trial 0), ``head_row_present``
d27a5c1                     Verilator, two lanes         BENCH PASS, 30,785 cycles
d27a5c1                     four-state, two lanes        BENCH PASS
d27a5c1                     four-state, one lane         BENCH PASS
d27a5c1, wide derivative    Verilator                    BENCH PASS
==========================  ===========================  ==========================================

A first form of the run dropped ``scan_en`` and ``scan_mode`` and asserted
the resets in the same cycle. On the changed RTL it failed on
``row_flags`` in ``pixel_input`` at 10,231 ns (trial 4): the core reset
reaches the units through the synchronizers two to three ``clk`` edges
after ``rst_n`` falls, and in those edges the registers still held shift
data (a frame command of height 0 taken in shift mode). That case is
DR-137, and the Integration Notes, section 8, ask a chip simulation to
assert both resets before ``scan_mode`` falls.

Two sign-off chains were stopped within four minutes of their start, on
6ba2cdd and on ef4a03f, to take the metal-only change and then
``make bench-roi-frames`` into the commit of record. No figure of them is
used.

3. Sign-off on one commit
=========================

Runs 95 to 97 were ``make signoff``, ``make signoff-1600`` and ``make
signoff-compact`` on clean checkouts of commit d27a5c1, one after the other.
Each gave SIGNOFF PASS, with the figures of release 1.8. Run 98, ``make
signoff-wide``, was stopped with the machine that ran them, which took the
four folders and their logs, so no figure below comes from them.

On another machine four clean checkouts of commit d27a5c1 were signed off
again, each with ``build/`` a link to an empty folder and eight threads.
Run 99 is ``make signoff``, run 101 ``make signoff-1600``, run 102 ``make
signoff-compact`` and run 103 ``make signoff-wide``. Run 100, a ``make
signoff-1600`` started beside run 99, ran out of memory twelve minutes in
(the machine has 48 GiB, and the sign-off command's own process alone held
9 GB) and was stopped; its folder was emptied and runs 101 to 103 then ran
one after the other. After all four, the sign-off command's release run ran
in each folder (runs 104, 105, 106 and 107). The table gives the times of
26 December 2026. Each ``make`` target built its
layout from synthesis, found its final DEF equal to its digest, gave
SIGNOFF PASS with ``--record``, and every project check of the layout
passed. Each release run gave SIGNOFF PASS.

===  ========================  ==============  ================
Run  Target                    Time (UTC)      Sign-off command
===  ========================  ==============  ================
99   ``make signoff``          14:47 to 15:20  PASS, 29 checks
101  ``make signoff-1600``     15:20 to 15:54  PASS, 28 checks
102  ``make signoff-compact``  15:54 to 16:25  PASS, 28 checks
103  ``make signoff-wide``     16:25 to 16:57  PASS, 28 checks
104  release, 1.475 GHz grade  16:57 to 17:27  PASS, 30 checks
105  release, 1.6 GHz grade    17:27 to 17:51  PASS, 29 checks
106  release, compact          17:51 to 18:12  PASS, 29 checks
107  release, wide             18:12 to 18:38  PASS, 29 checks
===  ========================  ==============  ================

The last lines of the eight sign-off runs read, in run order:

.. code-block:: text

   SIGNOFF PASS bufflehead_rsz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bufflehead_rsz_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bufflehead_rsz_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bufflehead_rsz_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bufflehead_rsz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command recorded each layout's figures with ``--record``, and
every figure equalled the row of release 1.8, so ``runs/signoff.csv`` did
not change. Every figure of the four layouts in the release 1.8 record
(section 3) repeats, apart from the mutant counts below. The coverage of the
RTL by all runs, the shift-mode run included, is 99.9 % of lines and
99.7 % of branches on the 1.475 GHz grade.

The mutation check drew the same 30 mutants of the whole design and 20 of
its control logic in each run. The bench caught them as the table gives.
Mutant 29 (the pixel FIFO count, DR-33) was proved equivalent in runs 99
and 102 and survived in runs 101 and 103, as in earlier releases (Run
record: release 1.8, section 3). The survivors are those that the Run
record: mutant survivors, gives reasons for: 7 and 15 in sections 2.3 and
2.2 (in the wide derivative mutant 15 is the line buffer's reuse stage reset
of section 8.2), 29 in section 2.5, and the control logic's four in section
6.

====  ==================  ======  =======  =========================  ===================
Run   Layout              All     Control  Survivors, all             Survivors, control
====  ==================  ======  =======  =========================  ===================
99    1.475 GHz grade     28/30   16/20    7, 15                      99, 103, 110, 112
101   1.6 GHz grade       27/30   16/20    7, 15, 29                  99, 103, 110, 112
102   compact derivative  28/30   16/20    7, 15                      99, 103, 110, 112
103   wide derivative     27/30   16/20    7, 15, 29                  99, 103, 110, 112
====  ==================  ======  =======  =========================  ===================

4. Views and their manifests
============================

Each ``make`` run wrote its layout's views, and ``make GRADE=...
views-compare`` in its folder then held them to release 1.8's manifest.
Each layout differed in one or two power reports, as the table gives, by
0.000001 mW in the sixth decimal. Every other file, the GDS, LEF, netlist,
Liberty, SPEF and constraint views among them, was equal.

==================  ======  ======================  =================================  =================================
Layout              Run     Report                  Release 1.8 (manifest)             Release 1.9
==================  ======  ======================  =================================  =================================
1.475 GHz grade     99      ``power/idle.rpt``      cells 1.058416, total 3.248204     cells 1.058417, total 3.248204
1.475 GHz grade     99      ``power/workload.rpt``  cells 31.270248, total 51.970099   cells 31.270247, total 51.970099
1.6 GHz grade       101     ``power/idle.rpt``      cells 1.295735, total 3.522954     cells 1.295736, total 3.522955
compact derivative  102     ``power/idle.rpt``      cells 1.042012, total 3.256205     cells 1.042013, total 3.256206
wide derivative     103     ``power/idle.rpt``      cells 1.218706, total 3.346596     cells 1.218706, total 3.346597
==================  ======  ======================  =================================  =================================

The gate-level power run of ``scripts/power_ratios.py`` starts from a
random state (``+verilator+rand+reset+2``) that the simulator draws for the
whole testbench, and the testbench gained a run. Release 1.8's testbench
and scripts (a clean checkout of commit 20c4ac9 with its own bench
sources) were run on the final netlist and SPEF of runs 99, 101, 102 and
103 on the same machine. Each wrote ``idle.rpt``, ``halfload.rpt`` and
``workload.rpt`` equal byte for byte to release 1.8's manifest, so the
layouts and the power scripts are unchanged and the difference comes from
the testbench alone. The bus and macro figures and the rounded figures of
``summary.rpt`` did not change.

``make GRADE=... views-manifest`` then wrote each manifest again from the
``make`` run's views in its folder, with commit d27a5c1 and the run:
``runs/views_1475.manifest`` from run 99, ``views_1600.manifest`` from run
101, ``views_compact.manifest`` from run 102 and ``views_wide.manifest``
from run 103. Against release 1.8's each changed in its commit, its run and
the hashes of the reports of the table, and ``make GRADE=...
views-compare`` passed on each.

5. Interface statements against the RTL
=======================================

The cycle statements corrected in the Interface Specification (sections
2.1, 3.1, 3.2, 3.4 and 4) and in the Specification (sections 8.1, 9.2 and
9.3) were checked by simulation of the RTL of d27a5c1 in both simulators,
with scratch benches that are not kept. The table gives what was seen.

========================================  ===================================================================
Statement                                 Seen
========================================  ===================================================================
Beat 0 against a full queue               ``v_retire`` set at edge 1071 with the last read command, queue level
                                          64 to 63 at 1072, ``desc_ready`` at 1073, beat 0 taken at 1074
Beat after a pause in a discarded frame   after a one-cycle pause taken at the first edge that samples it
                                          (7 of 7), after 2 to 8 cycles at the third (56 of 56)
``desc_ready``                            beat 0 and beats after an idle cycle taken at the second sampling
                                          edge, beats back to back at the first (32 of 32), 0 for three
                                          cycles after beat 7, 11 cycles a descriptor
APB read across a counter update          returns the value before the edge (REQUESTS_COMPLETED and
                                          IRQ_STATUS)
``pix_tready`` after a gap                set at the 12th edge that samples the beat, transfer at the 13th;
                                          the 11th when offered within two edges of a last output beat
Gate opening after a gap                  sequencer cycle 1, ``pixel_input`` 2, horizontal filter 3,
                                          descriptor queue 3
Pass-through bus                          values of cycle k on the outputs in cycle k+2 in every cycle
                                          (1,524 and 10,123 cycles)
Request cycles of ``test=large``          53,982, 4,112, 8,232 and 8,104, and ``test=limits`` 22,810, counted
                                          from the transfer of the ``pix_tuser`` beat; that beat is offered
                                          22 edges earlier, with its descriptor
========================================  ===================================================================

6. Beats outside the ROI
========================

``make bench-roi-frames`` at d27a5c1 ran the sustained case on frames
larger than its ROI in the four-state simulator. Every run passed. The
figures are the largest number of cycles between two requests' last output
beats.

==========================  ===============  =========  =========
Frame                       ROI origin       Two lanes  One lane
==========================  ===============  =========  =========
256x256                     0, 0             16,384     32,768
384x256                     0, 0             16,395
384x256                     128, 0           16,391
416x256                     0, 0             16,909
448x256                     0, 0             17,933
512x256                     0, 0             19,981     32,771
512x256                     256, 0           19,977     32,768
256x288                     0, 0             17,405
256x288                     0, 32            17,398
==========================  ===============  =========  =========

A trace of the pixel port and the horizontal filter between two requests'
last beats showed ROI beats passing at one per two cycles, the filter's
pace at step 2, with about 12 pushed back to back at each row start, and
beats outside the ROI at one per cycle with nothing pushed. The buffered
beats cover about 18 outside beats a row, and the filter waits about one
cycle for every further one: 2 a row at 416x256 (525 cycles over a
request), 6 at 448x256 and 14 at 512x256. At one lane a row takes 128
pair commands, which cover the 32 outside beats. In the 256x288 frame with
the rows below the ROI the case ends with one small request, because those
rows still pass the port after the last output beat, past the run's count
of the beats taken.

7. CI
=====

``.ci/run`` with an empty ``HOME`` passed on a fresh clone of commit
dd3dac3 (code equal to d27a5c1) in 35.1 minutes, run at the lowest priority
beside the release runs 104 and 105. On the first machine a run on a fresh
clone of d27a5c1 had passed in 78.6 minutes beside the sign-off runs 95 and
96. Release 1.8's CI took 29.2 minutes on an idle machine.

8. Not checked
==============

* The shift-mode run enters shift mode from the idle and random inputs of
  its two traffic kinds only, and never with an APB access in flight.
* The assertions fail on scan data when ``scan_en`` falls before both
  resets are low (DR-137). Their disable was not widened to that case.
* The views were not built again by ``views-check`` in a second folder, as
  in release 1.8; the ``make`` runs built them from clean checkouts.
* The survivors of the mutation check are those of earlier releases, with
  no new test for them.
