.. ----------------------------------------------------------------------------
.. release18.rst    Run record: the hand-off set on one commit
.. ----------------------------------------------------------------------------

=============================================
Run record: release 1.8, the hand-off set
=============================================

1. Starting point
=================

Four layouts were released from one ``rtl/``, each signed off on a commit of
its own: the 1.475 GHz grade on 50b0ed2 (run 74), the 1.6 GHz grade on
3458ccd (run 85), and the compact and wide derivatives on 4577f74 and
f14199a (runs 83 and 84). The views were written by ``make GRADE=... views``
with no record of their bytes, and the GDS view carried the date of its
merge in the library and in each structure, so no two builds of one layout
gave the same file. Release 1.8 changes no RTL, constraint, floorplan or
layout script, and each final DEF keeps its digest.

2. Code of the release
======================

Commit 20c4ac9 is the release's code. Against release 1.7 it changes the
views' writers, the project's checks on the views and the order of work in
``make signoff``, as the table gives.

=====================================  =====================================================
Change                                 Effect
=====================================  =====================================================
GDS view with dates set to zero        the view repeats byte for byte; the GDS that sign-off
                                       reads is the merge's own
Views manifest                         ``views-manifest``, ``views-compare`` and
                                       ``views-check``; the check also runs on delivered
                                       views without the final DEF
Model bounds per instance              the bounds file takes ``block_instance`` and
                                       ``block_clocks`` and sets each bound through the
                                       instance's pins; ``make views`` times the model that
                                       way at every corner (``model_instance``)
Integration constraints' header        names the constraints of record and the reference
                                       register of each clock and corner, and says that the
                                       file times the block as the top design
``make chip-timing``                   a layout and its models timed under a chip's
                                       constraints beside its own period
Checks beside the sign-off command     the layout's own checks run while the sign-off
                                       command runs, those that read its folder after it
=====================================  =====================================================

Three layouts, each merged to GDS in two build folders of release 1.7 (the
1.6 GHz grade, and the compact and wide derivatives, in the folders of runs
85, 83 and 84 and of the release 1.7 working tree), gave the same bytes
once the dates were set to zero, with 283, 266 and 283 dated records
cleared.

The first sign-off chain started on commit e021f2a, which had the manifest
and the GDS view but not the instance bounds. It was stopped during the
1.475 GHz grade's checks, after its sign-off command had passed 29 checks,
when the reading of the hand-off set (section 7) showed that a chip could
not read the model's bounds. The chain was started again on 20c4ac9, and no
figure of the stopped run is used.

A session with a wrong pin name in the instance form (the bounds set on
``u_block/nonexistent_<port>``) ran with warnings only, and the
``model_instance`` check then failed on every bounded port and interface
("no timed path"), so the check is seen to catch a bounds file that sets nothing. The
views' manifest check was seen to fail on made-up views (changed, missing
and unlisted views, another final DEF, a machine path, an unreadable
manifest) in ``tests/test_view_manifest.py``, and on a changed view of a
release run (section 4).

3. Sign-off on one commit
=========================

Four clean checkouts of commit 20c4ac9 were signed off one after the other,
each with ``build/`` a link to an empty folder and eight threads, and each
followed by the sign-off command's release run in the same folder. Run 87
is ``make signoff`` and run 88 ``signoff run signoff/bufflehead_rsz.toml
--release``, runs 89 and 90 the same for the 1.6 GHz grade, 91 and 92 for
the compact derivative and 93 and 94 for the wide derivative. Each ``make``
target built its layout from synthesis, found its final DEF equal to its
digest, gave SIGNOFF PASS with ``--record``, and every project check of the
layout passed. Each release run gave SIGNOFF PASS.

=========  ====================  ===================  =======================
Layout     ``make`` run          Release run          Final DEF
=========  ====================  ===================  =======================
1.475 GHz  87, 26.7 min          88, 23.2 min         ``b88327e9``
1.6 GHz    89, 29.0 min          90, 23.2 min         ``04ada451``
Compact    91, 27.2 min          92, 22.0 min         ``47dcff9b``
Wide       93, 33.6 min          94, 29.3 min         ``7b0197f3``
=========  ====================  ===================  =======================

The last lines of the eight sign-off runs read, in run order:

.. code-block:: text

   SIGNOFF PASS bufflehead_rsz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bufflehead_rsz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bufflehead_rsz_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bufflehead_rsz_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bufflehead_rsz_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bufflehead_rsz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command wrote each layout's figures to ``runs/signoff.csv``
with ``--record``, and every figure equalled the row of that layout's
earlier release run, so the file did not change, and each release run's
record check passed against it. The table gives each layout's figures from
these runs. Timing, IR drop, cells, area and coverage are the sign-off
command's, the others the project's scripts in the same folder. Power is
per block without the bus stages at TT, from the testbench's activity, and
rests on the SRAMs' typical-only views.

==============================  ===============  ===============  ===============  ===============
Figure                          1.475 GHz        1.6 GHz          Compact          Wide
==============================  ===============  ===============  ===============  ===============
Run                             87               89               91               93
Setup at SS, func (ps)          +19.6            +17.9            +13.8            +13.9
Setup at SS, shift (ps)         +4823.9          +4839.0          +4841.1          +4846.4
Hold at FF, func / shift (ps)   +6.4 / +6.4      +7.9 / +7.9      +8.2 / +8.2      +8.7 / +8.7
IR drop VDD / VSS (%)           0.89 / 0.70      0.93 / 0.70      0.96 / 0.84      0.85 / 0.69
IR drop VDD / VSS (mV)          6.24 / 4.93      6.51 / 4.91      6.73 / 5.88      5.94 / 4.85
Placed cells / spares           77,719 / 952     77,600 / 952     77,647 / 833     81,899 / 1003
Standard-cell area (um2)        12,345           12,401           12,283           12,965
Die (um2)                       34,975           34,975           29,917           45,370
Delay cells                     3,661            3,505            3,802            4,167
SLVT share (%)                  7.9              12.6             8.3              7.7
Flops behind gates (%)          97.9             97.9             98.0             98.0
Idle block power (mW)           2.347            2.585            2.331            2.508
Half-load block power (mW)      23.574           25.577           23.419           21.522
Sustained block power (mW)      44.400           48.126           44.112           40.131
Idle / full load (%)            3.4              3.8              3.4              3.7
Half / full load (%)            52.3             52.5             52.3             52.4
Mutants caught, all / control   28/30, 16/20     28/30, 16/20     28/30, 16/20     27/30, 16/20
Lines / branches (%)            99.4 / 99.2      99.4 / 99.2      99.4 / 99.2      99.2 / 99.0
==============================  ===============  ===============  ===============  ===============

Every figure equals that of the layout's earlier release run (74, 85, 83
and 84), as the DEFs, the tools and the thread count are the same, except
one: run 87 caught 28 of 30 mutants where run 74 caught 27. The sign-off
command proved mutant 29 (the pixel FIFO count, DR-33) equivalent in run 87,
while run 74 counted it as a survivor and run 73 set it aside by its rule.
The same RTL,
bench and command gave both outcomes, so the count of that mutant is not
the same in every run. The survivors of run 87 are mutants 7 and 15 (DR-31
and DR-30). The sign-off command's own checks passed 29 times in run 87
with ``--record`` and 30 times in release run 88 (the faults of the
release 1.2 change among them), and 28 and 29 times for the other three
layouts.

4. Views and their manifests
============================

After each release run, ``make GRADE=... views-manifest`` wrote the
layout's manifest from the views of its ``make`` run, in the same folder:
``runs/views_1475.manifest`` from run 87, ``views_1600.manifest`` from run
89, ``views_compact.manifest`` from run 91 and ``views_wide.manifest`` from
run 93. Each lists 20 files (GDS, LEF, netlist, three Liberty models, three
SPEF copies, the functional, shift and model-bound constraints and eight
power reports) with the commit 20c4ac9, the run and the final DEF's digest.
No view held the checkout's path, the build folder's path, the flow's
installation path, ``/tmp/`` or the home folder.

``make GRADE=... views-check`` then removed each layout's views, wrote them
again from its final database and compared them with the manifest, in the
same folder and at a lower priority than the next layout's sign-off. The
table gives the outcome.

=========  ==========  ========  ===============================================
Layout     Views       Time      Outcome
=========  ==========  ========  ===============================================
1.475 GHz  20 equal    20.5 min  PASS in run 87's folder
1.6 GHz    20 equal    19.9 min  PASS in run 89's folder, the second attempt
Compact    20 equal    22.0 min  PASS in run 91's folder
Wide       20 equal    11.8 min  PASS in run 93's folder
=========  ==========  ========  ===============================================

The four manifests as committed were then checked against the views in
each folder without the final DEF, as a chip checks delivered views, and
all four passed.

In run 87's folder a space added to one line of the model-bound constraints
made ``make views-compare`` fail, and the file restored made it pass:

.. code-block:: text

   views_1475.manifest: 20 listed, 20 found, 1 differences
   changed    bufflehead_rsz_func_model.sdc  10657 bytes 8e577d88ceee8f90  listed 10655 bytes d41c7c7a6e3bb1b8
   FAIL views manifest 1475 (written by run 87, make signoff from a clean checkout of 20c4ac9)

5. Compact views against release 1.4
====================================

Release 1.4's views of the compact derivative were written again from commit
e820110 in a worktree of their own, with ``build/`` a link to an empty
folder, by ``make THREADS=8 GRADE=compact views``. The layout rebuilt to
release 1.4's digest (``a9cb1c91``), every read-back check of the views
passed, and the views give release 1.4's figures (``clk`` at SS 281.4 ps
mean, 260.4 / 308.4 ps at the reference register, 2.331 mW idle and
44.112 mW sustained block power, Integration Notes, sections 17.4 and 17.5).
They were compared file by file with the views of run 83, release 1.7's
layout (``47dcff9b``), which release 1.8 keeps. Run 83's views were written
by commit 4577f74. Between that commit and release 1.8 only the GDS writer
changes, which sets the library and structure dates to zero, so both GDS
files were compared with their dates set to zero.

The two layouts are the same database up to threshold recovery
(``power_recovery.odb`` equal byte for byte) and first differ at the hold
ECO. Since commit 6715be1 the ECO's session reads the constraints after the
extracted parasitics, which moves the ports' reference register
(Integration Notes, section 15.1), and it found 10 endpoints below its
10 ps margin instead of 2 (Run record: release 1.7, 1.6 GHz grade revision,
section 2). The ECO reports read:

.. code-block:: text

   release 1.4   hold endpoints                  2
   release 1.7   hold endpoints                 10
                 u_bus_pipeline.stage1_data[35]$_DFF_P_/D      9.3  HB1xp67_ASAP7_75t_R
                     at u_bus_pipeline.stage1_data[35]$_DFF_P_/D   setup 78.6 cost 57.8 kept

The eight new endpoints are bus entry bits 12, 13, 20, 23, 28, 35, 40 and
52, at 9.3 to 9.8 ps. Each took an ``HB1xp67`` at the stage 1 register's D
pin, behind the kept port buffer, on sites that filler cells held. The ECO
numbers its cells in slack order, so release 1.4's ``eco_hold_1`` (at
``u_horizontal_filter.tap_coefficient_high[29]`` SI) is ``eco_hold_5`` in
release 1.7, on the same site, and ``eco_hold_1`` is now bit 35's cell.
The ECO's routing pass rerouted 22 nets: the 10 whose connections changed,
12 clock leaf nets that drive one or two clock gates each, and one bus
stage net beside the new cells. Every other cell keeps its master and site,
and every other net its route.

Commit 6715be1 also makes the views' timing sessions read the SPEF before
the constraints. To tell this apart from the layout, the Liberty and
constraint sessions of commit e820110 were run again on run 83's layout,
copied into a second worktree. Their integration constraints equal
release 1.4's, and their TT and FF models and their model constraints equal
release 1.7's. The SS model differs from release 1.7's in the raise of one
check only. The table gives each view, with the cause of each difference.

===================================  =======  ===================================================
View                                 Result   Cause
===================================  =======  ===================================================
``bufflehead_rsz.gds``               differs  Hold ECO. Top cell only: 8 more ``HB1xp67``, 17
                                              fillers less and 1 more, one half-site filler
                                              moved, wires on M2 to M7 (M2 19 removed and 47
                                              added, M3 19 and 31, M4 4 and 9, M5 to M7 2 to 3
                                              each) with their vias. Pins, the other 266 cells
                                              and every other layer equal.
``bufflehead_rsz.lef``               same     Equal byte for byte.
``bufflehead_rsz.v``                 differs  Hold ECO. 8 more cells and nets, 10 connections
                                              changed, one cell renamed (395,845 against
                                              395,869 lines). Both were proved equal to the RTL.
``bufflehead_rsz_SS.lib``            differs  Hold ECO, and at one check the views' sessions.
                                              820 of 21,472 values (area, timing tables, pin
                                              capacitance, slews), 818 of them from the ECO,
                                              below. The raise of ``ten_tready`` setup for the
                                              carry-to-sum arcs is +0.5 ps against +0.6 ps, in
                                              the header comment and two tables.
``bufflehead_rsz_{TT,FF}.lib``       differs  Hold ECO. 823 and 798 of 21,472 values, below.
                                              Two templates fewer at FF, for the slews and
                                              capacitances that moved.
``bufflehead_rsz_*.spef``            differs  Hold ECO. One extraction under three names in
                                              both. 8 new nets, 10 with new connections, and
                                              277 others whose parasitics changed with their
                                              neighbours (at most 0.20 fF, 126 with the same
                                              total capacitance).
``bufflehead_rsz_{func,shift}.sdc``  differs  Views' sessions. Only the reference register's
                                              arrivals, at every corner, below. The mean
                                              arrivals are the same.
``bufflehead_rsz_func_model.sdc``    differs  Hold ECO. The bounds of ``scan_in[13]`` and
                                              ``scan_out[14]`` by 0.1 ps at each corner, from
                                              their registers' insertion.
``power/*.rpt``                      differs  Hold ECO. The bus column gains the 8 cells
                                              (4,473 to 4,481 bus cells): 0.923 to 0.925,
                                              7.448 to 7.451 and 7.454 to 7.456 mW. The cells
                                              column moves by less than 0.001 mW. Block power,
                                              ratios, breakdowns and macros are the same.
===================================  =======  ===================================================

The Liberty models changed as follows. The block's area grew by the eight
cells, from 20,821.612 to 20,822.078 um2. The eight bus entry bits with the
new cell read later for setup and earlier for hold, by the entries given in
ps below.

======  =================  ==================
Corner  Setup checks       Hold checks
======  =================  ==================
SS      +29.2 to +39.8     -25.0 to -35.0
TT      +19.5 to +25.6     -17.1 to -24.0
FF      +14.0 to +18.5     -12.1 to -16.5
======  =================  ==================

Every other bus input on five of the 15 stage 1 clock leaves beside the new
cells, and 11 on two more leaves, moved by at most 0.45 ps at SS, 0.26 ps at
TT and 0.17 ps at FF (180 ports at SS). A few scan ports moved by at most
0.12 ps and the tensor outputs by 0.01 ps. The capacitance of six bus
inputs and two scan outputs changed by at most 0.0094 fF
(``wbk_in_data[16]``), where the extraction of their wires changed.

The integration constraints take the reference register's arrival below, in
ps, before and after. Every corner picks another register, so the budgets
of both modes move between the inputs and the outputs by up to 7.3 ps at SS
and 6.4 ps at FF, as for the 1.475 GHz grade (Integration Notes,
section 15.3). The mean arrivals did not move. The reference columns of the
Integration Notes, section 17.4, give release 1.4's registers.

=======  ======================  ====================
Corner   ``clk`` reference,      ``pclk`` reference,
         release 1.4 / 1.7       release 1.4 / 1.7
=======  ======================  ====================
SS       260.4-308.4 /           77.7-91.2 /
         261.8-301.1             77.9-91.4
TT       195.0-225.7 /           59.4-69.2 /
         195.9-228.0             59.6-69.4
FF       166.9-192.8 /           49.2-56.9 /
         161.4-186.4             49.4-57.1
=======  ======================  ====================

The views of commit e820110 were written by ``make THREADS=8 GRADE=compact
views`` in a checkout of that commit with ``build/`` a link to an empty
folder (951 s: about 2 minutes of synthesis and layout, 2.5 minutes of
models and constraints and 11.5 minutes of power run). Release 1.4's
Liberty and constraint sessions ran on run 83's layout in a second checkout
of that commit, with run 83's final database, SPEF, netlist, DEF and LEF
copied in (210 s). Both GDS files were compared with their dates set to
zero by ``scripts/gds_view.py``, in KLayout by cell, layer and shape.

The following was not compared or not run. The path classes are not a view
and were not written. DRC and LVS were not run on either GDS, and the views
were not timed in a chip top beyond their own read-back. The second
worktree ran only the Liberty and constraint sessions, so the power reports
of release 1.4's scripts on release 1.7's layout were not written. The
power scripts changed only by the bench's defines, which the derivative does
not set. The wide derivative's integration constraints of release 1.7 were
not checked for the same change of reference register.

Release 1.8's views of the derivative (run 91) were then compared with run
83's file by file. The LEF, the netlist, the three Liberty models, the SPEF
and the eight power reports are equal byte for byte. The GDS is equal once
run 83's dates are set to zero. The functional and shift constraints differ
only in the header that commit 20c4ac9 writes (the constraints of record,
the reference registers and the note on a chip's use, 15 lines each), and
the model-bound constraints only in the instance form of the bounds. The
comparison with release 1.4 above therefore holds for the views of
release 1.8.


6. The 1.6 GHz grade in a 1.475 GHz chip
========================================

``make GRADE=1600 chip-timing CHIP_REFERENCE=<run 87's views work folder>``
in run 89's folder timed the grade flat and its three timing models in the
small top under ``constraints/func.sdc`` (678 ps and the 1.475 GHz
budgets), beside the same at 625 ps from the grade's views, and beside the
1.475 GHz grade's own models of run 87. The table gives the worst slack in
ps over SS, TT and FF, setup at SS and hold at FF, for the models.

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
APB in, hold       +12.5          +12.5          +9.4
=================  =============  =============  =============

Every setup slack grows by the budget gain of the Integration Notes,
section 16.6 (32, 30, 35 and 25 ps), and no hold slack moves. The flat
block reads the same within the model's pessimism, at most 17.4 ps at the
bus outputs. No slack is negative. DR-73 is closed with this run. The
figures are the block in the small top, without a chip's tree or wires,
and the grade's power at 678 ps was not measured.

7. Reading of the hand-off set
==============================

The hand-off set was read as a chip team's integration engineer would read
it: the front page, the integration notes, the manifest of the 1.6 GHz
grade and its constraint and Liberty views (run 85's layout, written by the
code of commit e021f2a), with timing sessions on those views. The reading
gave 23 findings, two serious, which join the Bufflehead-RSZ Design Review
as DR-122 to DR-136. DR-122 (the model's bounds could not be set on an
instance) was mended in the views' writer before the sign-off chain
started again, and the ``model_instance`` checks of runs 87, 89, 91 and 93
show it mended. DR-123 (the shift constraints time the eight chains that
start on ``pclk`` from the ``clk`` reference) stays open, because its fix
changes the constraints, and the integration notes state the shift mode's
clocks in phase. The other findings changed the documents, the
constraints' header, the manifest check, or are notes.

8. CI
=====

``.ci/run`` with an empty HOME on a fresh clone of commit 5f65495, whose
code is the release's, passed. It ran beside the 1.6 GHz grade's sign-off and
the 1.475 GHz grade's views check at a lower priority, and took 47.5 minutes,
so its time is not that of an idle machine (release 1.7's CI, the same
targets less one test file, took 28 minutes). Its folder held the four
final DEFs equal to their digests. ``.ci/run`` ran again in the same way on
a fresh clone of commit 232d4e9, on an otherwise idle machine, and passed in
29.2 minutes, with the four final DEFs equal to their digests.

9. What was not checked
=======================

The first runs of the compact and wide derivatives on commit 20c4ac9
stopped at 00:46 when the build disk filled, seven minutes into the
compact layout, and the first ``views-check`` of the 1.6 GHz grade stopped
with them. Old build folders were removed, and both derivatives were
signed off again from fresh clones of the same commit (runs 91 to 94); the
1.6 GHz grade's views were checked again in run 89's folder.

The instance form of the model's bounds was timed in the small top, whose
clock names equal the block's, so a chip's own clock names were not
exercised. The views were rebuilt and compared in the folder that wrote
them, and the GDS alone was compared across folders, so another machine's
bytes were not compared. The reading of the hand-off set read the 1.6 GHz
grade's views alone.
