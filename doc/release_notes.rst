.. ----------------------------------------------------------------------------
.. release_notes.rst    Releases of the block, newest first
.. ----------------------------------------------------------------------------

============================
Bufflehead-RSZ Release Notes
============================

Each release of Bufflehead-RSZ is one commit of this repository, from whose
clean checkout its layouts rebuild and sign off as its section describes.
The newest release comes first.

1 Release 1.9
=============

Release 1.9 is commit d27a5c1. It hands over the four layouts of release
1.8 from an ``rtl/`` whose assertions are off in shift mode, with the
interface statements of the Bufflehead-RSZ Interface Specification and the
throughput statements of the Bufflehead-RSZ Specification corrected.
Assertions are not synthesized, so every synthesis netlist and final DEF is
that of release 1.8, and so is every view apart from one or two power
reports.

Four clean checkouts of commit d27a5c1, each with ``build/`` a link to an
empty folder, were signed off one after the other on one machine: ``make
signoff`` (run 99), ``make signoff-1600`` (run 101), ``make
signoff-compact`` (run 102) and ``make signoff-wide`` (run 103). Each
rebuilt its layout to its digest and gave **SIGNOFF PASS** with
``--record``, and every project check of its layout passed. ``signoff run
signoff/<layout>.toml --release`` in the same folder then gave SIGNOFF PASS
for each (runs 104, 105, 106 and 107). Every figure of the four layouts
equals that of release 1.8 but one mutant count, and the targets of each
stand as section 3 gives them. The mutation check caught 28 of 30 mutants
of the whole design in runs 99 and 102 and 27 of 30 in runs 101 and 103,
and 16 of 20 of the control logic in each. Mutant 29 (DR-33) was proved
equivalent in the first two and survived in the others; in release 1.8 the
1.6 GHz grade caught 28.

1.1 What changed
----------------

* The RTL's twenty assertions, in seven modules, are disabled while
  ``scan_en`` is 1 as well as during a core reset, because shift mode opens
  every clock gate and the invariants that rest on gating do not hold there.
  Capture mode keeps them. The bench run ``test=shift_entry`` enters shift
  mode with requests in flight in eight trials, leaves it with both resets
  low and checks the traffic after them against the model. It fails on
  release 1.8's RTL at its first trial (``head_row_present`` in the
  horizontal filter) and stands in the second bench of each sign-off
  configuration.
* The Interface Specification states when a read samples a register, when
  a counter change shows after a reset, when a stream error happens, the
  edges of ``pix_tready`` after a gap, the timing of ``desc_ready``, the
  pass-through and pause latencies and the edge at which beat 0 meets a freed
  queue entry. The Specification gives the cycle 0 of the gates' opening
  count and the descriptor queue's opening cycle, counts request cycles from
  transfer to transfer, and adds the beats outside the ROI as a known limit
  (sections 8.1, 9.2 and 9.3), which ``make bench-roi-frames`` times.
* The metal-only change's targets and the tests of its scripts left the
  Makefile and ``make ci``. The scripts stay in the tree and run from
  release 1.2's commit b33947b.
* The views' manifests were written again from runs 99, 101, 102 and 103.
  Against release 1.8's only ``power/idle.rpt`` differs, and in the 1.475
  GHz grade also ``power/workload.rpt``, in the sixth decimal of the cell
  power, because the gate-level power run starts from a random state that
  the simulator draws differently for the changed testbench.

1.2 What stays open
-------------------

* DR-123, the shift constraints' reference register for the chains that
  start on ``pclk``, as in release 1.8.
* DR-137: a simulation that lets ``scan_en`` fall before both resets are
  low runs two to three ``clk`` edges on scan data, and an assertion can fail
  there. The Integration Notes, section 8, ask for both resets low first.
* The sustained case takes more than 17,000 cycles when its frame is more
  than about 160 pixels wider or about 20 rows taller than its ROI
  (Bufflehead-RSZ Specification, section 9.3).
* The pending rows of releases 1.4, 1.6 and 1.7 and the design review's
  open rows DR-28, DR-57, DR-63 and DR-67, with the figures of the front
  page.

1.3 Building
------------

Each layout is signed off from a clean checkout of commit d27a5c1 with
``build/`` a link to an empty folder, by ``make signoff``, ``make
signoff-1600``, ``make signoff-compact`` or ``make signoff-wide``, and its
views are rebuilt and compared with ``make GRADE=... views-check``.

2 Release 1.8
=============

Release 1.8 is commit 20c4ac9. It hands over the four layouts of one
``rtl/`` from that commit: the 1.475 GHz grade of release 1.6, the 1.6 GHz
grade of release 1.7, and the compact and wide derivatives as release 1.7
signed them off again (Bufflehead-RSZ Specification, section 22). No RTL,
constraint, floorplan or layout script changed, and each final DEF kept its
digest.

Four clean checkouts of commit 20c4ac9, each with ``build/`` a link to an
empty folder, were signed off one after the other: ``make signoff`` (run
87), ``make signoff-1600`` (run 89), ``make signoff-compact`` (run 91) and
``make signoff-wide`` (run 93). Each rebuilt its layout to its digest and
gave **SIGNOFF PASS** with ``--record``, and every project check of its
layout passed. ``signoff run signoff/<layout>.toml --release`` in the same
folder then gave SIGNOFF PASS for each (runs 88, 90, 92 and 94). Every
figure of the four layouts equals that of its earlier release run (74, 85,
83 and 84), and ``runs/signoff.csv`` did not change.

2.1 What changed
----------------

* The GDS view is written with the library's and the structures' dates set
  to zero, so that every view of a layout repeats byte for byte.
* A committed manifest of each layout's views (``runs/views_1475.manifest``,
  ``views_1600.manifest``, ``views_compact.manifest``,
  ``views_wide.manifest``) lists each file's size and SHA-256 with the
  commit, the run and the final DEF. ``make GRADE=... views-check`` rebuilds
  the views and compares them with it, and all four matched. The check also
  runs on delivered views without the layout.
* The model's port bounds can be set on an instance's pins with the chip's
  clock names, and ``make views`` checks that form in the small top. The
  integration constraints name their source, the reference register of each
  clock and corner, and say that a chip takes their budgets and does not
  read them.
* ``make chip-timing`` times a layout under a chip's constraints. The
  1.6 GHz grade at 678 ps with the 1.475 GHz budgets meets every interface
  (setup +45.2 ps and hold +9.5 ps at worst in the small top, run 89's
  folder), which closes DR-73.
* ``make signoff`` runs the layout's own checks beside the sign-off command,
  which took each ``make`` run from about 48 to about 27 minutes.
* The README became the front page, releases 1.0 to 1.7 moved into these
  notes, and the integration notes have one section per product. The
  compact derivative's views were compared with release 1.4's, each
  difference by cause (Run record: release 1.8, section 5).

2.2 What stays open
-------------------

* DR-123: the shift constraints time the eight chains that start on
  ``pclk`` from the ``clk`` reference register, so a chip must deliver both
  clocks in phase at the block's pins in shift mode.
* The pending rows of releases 1.4, 1.6 and 1.7 and the design review's
  open rows DR-28, DR-57, DR-63 and DR-67, with the figures of the front
  page.

2.3 Building
------------

Each layout is signed off from a clean checkout of commit 20c4ac9 with
``build/`` a link to an empty folder, by ``make signoff``, ``make
signoff-1600``, ``make signoff-compact`` or ``make signoff-wide``, and its
views are rebuilt and compared with ``make GRADE=... views-check``.

3 Release 1.7
=============

Release 1.7 is commit 3458ccd. It lays the 1.6 GHz grade out anew from
``rtl/`` with release 1.6's flow, in release 1.2's die and at release 1.2's
pin positions, so that a chip that took release 1.3 takes release 1.7 in the
same slot (Bufflehead-RSZ Specification, section 21). The RTL does not change.
The flow's timing sessions now read the constraints after the extracted
parasitics, as sign-off does. That moved the compact and wide derivatives'
layouts, which were signed off again at their release targets, and left the
1.475 GHz layout of release 1.6 and its sign-off as they were.

``make signoff-1600`` from a clean checkout of commit 3458ccd, with ``build/``
a link to an empty folder (run 85), built the grade, found its final DEF equal
to ``runs/g1600_digest.sha256``, and gave **SIGNOFF PASS** for
``signoff/bufflehead_rsz_1600.toml`` (28 checks passed, the lock among them)
with ``--record``. Every project check at 625 ps passed: the abstract
comparison with release 1.2's abstract, positions included, the route check,
the floorplan check, scan shift through all 32 chains, both four-state checks,
gate timing at three levels, the spare check with release 1.2's spare plan,
the gated-flop and SLVT shares, the power ratios and the grade's power limits,
the read-back of every view, and the flow's timing against sign-off. ``make
GRADE=1600 revision-targets`` held the layout to the release's targets beside
release 1.3's figures and reported two of them missed and listed as open
items. ``signoff run signoff/bufflehead_rsz_1600.toml --release`` on the same
checkout then gave SIGNOFF PASS with the release bars (29 checks, the lock and
the record of ``runs/signoff.csv`` among them, run 86). In the same folder the
1.475 GHz layout and the compact derivative rebuilt to their digests (``make
check-base``, ``make GRADE=compact check-base``). ``make signoff-compact``
from a clean checkout of commit 4577f74 (run 83) and ``make signoff-wide``
from a clean checkout of commit f14199a (run 84), whose code is the release's,
gave SIGNOFF PASS for both derivatives with every project check passing. CI
(``.ci/run``, empty HOME, fresh clone) passed on commit 8f75ca1, whose code is
the release's, in 28 minutes, and its folder held all four final DEFs equal to
their digests. CI lays out the 1.6 GHz grade as release 1.7 does, in place of
release 1.3's, because ``make GRADE=1600 check-route`` builds the layout that
the grade's settings give, and runs its route, timing, early, floorplan,
abstract, spare and equivalence checks. The grade's sign-off, power run and
views stay outside CI for its time.

The table gives the release's targets beside release 1.3's layout of the
grade, the 1.475 GHz grade of release 1.6 and both derivatives as signed off
again. Timing and IR drop are the sign-off command's, the others the project's
scripts on each release run's layout. Power is measured at TT on the routed
netlist from the testbench's activity, in the same windows and bus scope. The
last column judges release 1.7.

+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Target                                   | Limit or target          | Release 1.7      | Release 1.3      | 1.475 GHz (1.6)   | Compact           | Wide              | Met |
+==========================================+==========================+==================+==================+===================+===================+===================+=====+
| Setup at SS, func and shift              | >= +10 ps                | +17.9 ps         | +5.3 ps          | +19.6 ps (678 ps) | +13.8 ps (678 ps) | +13.9 ps (678 ps) | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Hold at FF, func and shift               | >= +5 ps                 | +7.9 ps          | +8.3 ps          | +6.4 ps           | +8.2 ps           | +8.7 ps           | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Delay cells                              | <= 4,200                 | 3,505            | 5,968            | 3,661             | 3,802             | 4,167             | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Bus entry bits with two delay cells      | none                     | 0                | 33               | 0                 | 8                 | 60                | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Mean ``clk`` insertion at SS             | reported                 | 292.5 ps         | 314.3 ps         | 295.5 ps          | n/m               | n/m               | \-  |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Register arrival range, SS / FF          | <= 28.4 / 18.9 ps        | 35.3 / 24.0 ps   | 28.4 / 18.9 ps   | 38.9 / 23.3 ps    | n/m               | n/m               | no  |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Bus stage 1 / 2 offset, SS               | reported                 | -16.9 / -4.5 ps  | -2.5 / -3.3 ps   | -5.1 / -0.2 ps    | n/m               | n/m               | \-  |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Bus stage 1 / 2 offset, FF               | reported                 | -3.7 / +4.1 ps   | +2.3 / +3.1 ps   | +4.7 / +5.2 ps    | n/m               | n/m               | \-  |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Idle block power                         | <= 2.648 mW              | 2.585 mW         | 2.702 mW         | 2.347 mW          | 2.331 mW          | 2.508 mW          | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Sustained block power                    | <= 47.148 mW             | 48.126 mW        | 48.110 mW        | 44.400 mW         | 44.112 mW         | 40.131 mW         | no  |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Grade's block power limits               | <= 3.418 / 52.64 mW      | met              | met              | own, met          | own, met          | own, met          | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Static IR drop, VDD / VSS                | <= 3 %                   | 0.93 % / 0.70 %  | 0.90 % / 0.74 %  | 0.89 % / 0.70 %   | 0.96 % / 0.84 %   | 0.85 % / 0.69 %   | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Flow against sign-off                    | within 2 ps, or by cause | by cause         | n/m              | by cause          | by cause          | by cause          | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Die, pins of release 1.2                 | same die, positions      | equal            | equal            | equal             | 29,917 um2, order | 45,370 um2, order | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Outline, 2:1 core                        | 60 % starting            | 60.4 %           | 60.4 %           | 60.4 %            | 70.9 %            | 60.4 %            | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Scan                                     | 32 balanced chains       | 32 of 503 or 504 | 32 of 503 or 504 | 32 of 503 or 504  | 32 of 503 or 504  | 32 of 533 or 534  | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| SLVT share                               | <= 35 % of cells         | 12.6 %           | 17.3 %           | 7.9 %             | 8.3 %             | 7.7 %             | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Flops behind clock gates (no bus stages) | >= 90 %                  | 97.9 %           | 97.9 %           | 97.9 %            | 98.0 %            | 98.0 %            | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Idle / full-load cell power              | <= 15 %                  | 3.8 %            | 4.2 %            | 3.4 %             | 3.4 %             | 3.7 %             | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Half-load / full-load cell power         | <= 60 %                  | 52.5 %           | 52.7 %           | 52.3 %            | 52.3 %            | 52.4 %            | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles         | 16,384 cycles    | 16,384 cycles    | 16,384 cycles     | 16,384 cycles     | 16,384 cycles     | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Router violations, unrouted nets         | 0                        | 0, 0             | 0, 0             | 0, 0              | 0, 0              | 0, 0              | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Mutants caught, all / control logic      | >= 26 of 30 / 14 of 20   | 28, 16           | 28, 16           | 27, 16            | 28, 16            | 27, 16            | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+
| Line and branch coverage                 | >= 90 %                  | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %    | 99.4 %, 99.2 %    | 99.2 %, 99.0 %    | yes |
+------------------------------------------+--------------------------+------------------+------------------+-------------------+-------------------+-------------------+-----+

n/m: not measured in this release. The compact and wide columns are their runs
83 and 84, the 1.475 GHz column release 1.6's run 74. The flow's figures read
within 2 ps of sign-off on the 1.6 GHz grade's functional setup and hold and
its shift hold. Its shift setup reads 6.2 ps lower, 3.3 ps of it extraction
and 2.9 ps the reference register and timer, and the other layouts'
differences over 2 ps split the same way (Run record: release 1.7, section 5).

The layout holds 77,600 placed standard cells, 952 of them spare cells, and
12,401 um2 of standard cells (12,511 um2 in release 1.3). Its tree draws 0.868
mW of the idle and 8.417 mW of the sustained block power, 33.6 % and 17.5 %
(release 1.3: 0.949 and 8.531 mW, 35.1 % and 17.7 %). Of the sustained block
power, 14.113 mW is the SRAMs', an estimate from the kit's typical-only views.

3.1 What changed
----------------

* The timing sessions that read a SPEF read the constraints after it, so that
  the ports' reference register is picked on the layout's parasitics
  (``flow/read_parasitics.tcl``, and the view, path class and clock segment
  sessions). ``make flow-signoff`` times each mode and corner on the final
  database with the flow's SPEF and with sign-off's and splits each difference
  from sign-off into the two-corner session, the extraction and the reference
  register (Run record: release 1.7, sections 2 and 5).
* Release 1.3's tree was measured by segment (``make GRADE=1600
  clock-segments``, Run record: clock tree, section 8).
* The grade's layout (``flow/settings_1600.tcl``) takes release 1.6's steps
  except two: BUFx4 and BUFx8 alone below the root cost 12 to 22 ps of setup
  at 625 ps, and the SRAM clock lead made the line buffer's own registers up
  to 23 ps late. It keeps release 1.3's buffer list and the SRAM clocks on the
  register tree. The bus stage 1 gate moves one buffer up the tree after it is
  built (``flow/gate_clock_lead.tcl``), so that stage 1 is clocked 16.9 ps
  before the mean at SS and 3.7 ps before it at FF. Each bus entry bit takes
  the smallest delay cell that fills its deficit, sized on the gains measured
  on run 77, and no bit takes a second one. Setup repair after the tree and at
  global routing aims at 20 and 25 ps. The hold ECO places further HB4 cells
  in series where a deficit exceeds one (``eco_hold_chain_delay``), which the
  pause synchronizer's input needs in the shift mode.
* ``make GRADE=1600 revision-targets`` holds the layout to release 1.7's
  targets, and the grade's project checks include the floorplan check. ``make
  signoff-GRADE`` runs ``make flow-signoff`` for every grade.
* The compact and wide derivatives were signed off again with their new
  digests. The wide derivative's views are written with its 256x128 banks
  timed. Release 1.5's wide views gave the block's area 11,008 um2 short in
  the Liberty models and put the SRAM derate on a macro that the derivative
  does not hold in its integration constraints, and its path classes missed
  193 hold endpoints at the bank inputs. No timing table, pin capacitance,
  LEF, netlist, SPEF, GDS or power figure differed (Integration Notes, section
  18.7). The views of the signed-off layout replace them.
* The 1.475 GHz grade's integration constraints written at head give the
  reference register's arrival of the new pick, up to 6 ps later at SS than
  release 1.6's. Its other views are unchanged (Integration Notes, section
  15.3).
* ``make GRADE=wide power-run`` depends on the wide sources that it reads.
* The review of the plan (DR-112 to DR-121) is in the design review.

3.2 What stays open
-------------------

* Two of the release's targets are missed and listed in ``signoff/pending``:
  the register arrival range (35.3 ps at SS and 24.0 ps at FF against 28.4 and
  18.9 ps, ``grade-spread``) and the sustained block power (48.126 mW against
  47.148 mW, ``grade-power``), each after the attempts that the run record
  gives. The stage 1 registers stand 16.9 ps before the mean by design, and
  without them the range at SS is 26.4 ps. The registers, SRAM clocks and tree
  draw 38 mW of the sustained power, which only the RTL's clock gating can
  lower.
* The flow's setup in the shift mode reads 6.2 ps below sign-off's, of which
  3.3 ps is extraction and 2.9 ps the reference register and the timer,
  because the router takes the constraints' arrival procedures in a version of
  its own and the flow extracts with the platform's via resistances. The shift
  mode's setup slack is over 4.8 ns. The functional setup and hold, and the
  shift hold, read within 2 ps.
* The three missed targets of release 1.6 stay listed (``revision-insertion``,
  ``revision-spread``, ``revision-power``). The SRAM clock lead that widened
  the 1.6 GHz grade's range (runs 78 and 79) is also in that grade's layout,
  so leaving the SRAM clocks on the register tree may narrow its range, at the
  cost of the 167 delay cells that the lead saved. The 1.475 GHz layout was
  not laid out again to measure it.
* The compact derivative's ``floorplan-utilization`` row, DR-28, DR-57, DR-63,
  DR-67 and DR-73 stay open as before. DR-68 and DR-69 are closed for the 1.6
  GHz grade. The SRAM cells of the GDS are empty and the SRAM views
  typical-only.

3.3 Building
------------

From a clean checkout of commit 3458ccd with ``build/`` a link to an empty
folder, ``make signoff-1600`` builds the grade, holds its final DEF to
``runs/g1600_digest.sha256``, runs its whole sign-off with ``--record``, then
the project's checks, the views (``make GRADE=1600 views``, into
``build/g1600/views``), the flow against sign-off and the revision targets.
``make signoff``, ``make signoff-compact`` and ``make signoff-wide`` do the
same for the other layouts. All four repeat exactly at eight threads, the
default. Releases 1.0 to 1.6 stay buildable from their own commits (99277ca,
b117d2a, b33947b, 534be8f, e820110, a13019d and 50b0ed2): check one out into a
folder of its own, link ``build/`` to an empty folder and run its ``make
signoff`` (``make signoff-1600`` for release 1.3's 1.6 GHz grade, ``make
signoff-compact`` for release 1.4, ``make signoff-wide`` for release 1.5).

4 Release 1.6
=============

Release 1.6 is commit 50b0ed2. It lays the 1.475 GHz grade out anew from the
RTL that every layout ships, in release 1.2's die and at release 1.2's pin
positions, so that a chip that took release 1.2 takes release 1.6 in the same
slot (Bufflehead-RSZ Specification, section 20). ``rtl/`` now holds the
release 1.2 change that ``eco/rtl.patch`` carried, and its synthesis netlist
is byte-identical to the netlist of release 1.2's change, as ``make
release12-equivalence`` reports before it proves the two equal. The 1.6 GHz
grade and both derivatives are built from ``rtl/`` directly and keep their
netlists and digests, so none of them was signed off again.

``make signoff`` from a clean checkout of that commit, with ``build/`` a link
to an empty folder (run 74), built the grade, found its final DEF equal to
``runs/base_digest.sha256``, and gave **SIGNOFF PASS** for
``signoff/bufflehead_rsz.toml`` (29 checks passed, the lock among them) with
``--record``. Every project check at 678 ps passed: the abstract comparison
with release 1.2's abstract, positions included (release 1.2's layout rebuilt
from its commit b33947b and held to its own digest), the route check, the
floorplan check, scan shift through all 32 chains, both four-state checks,
gate timing at three levels, the spare check with release 1.2's spare plan,
the gated-flop and SLVT shares, the power ratios and the grade's power limits,
and the read-back of every view. ``make revision-targets`` held the layout to
the release's own targets beside release 1.2's figures, and reported three of
them missed and listed as open items. ``signoff run --release`` on the same
checkout then gave SIGNOFF PASS with the release bars (30 checks, the lock and
the record of ``runs/signoff.csv`` among them). The 1.6 GHz grade, the compact
and the wide derivatives rebuilt to their digests in a second clean checkout
of commit 2a13a58, and make on commit 50b0ed2 in that folder found the inputs
of every stage unchanged and the three DEFs equal to their digests. Run 73,
the first clean ``make signoff`` of commit 2a13a58, gave the same DEF and
SIGNOFF PASS, and failed only the digest check, because the digest file still
held release 1.2's DEF. CI (``.ci/run``, empty HOME, fresh clone) passed on
commit eae274c, whose code is the release's, in 31 minutes.

The table gives the release's targets beside release 1.2's layout of the
grade, the 1.6 GHz grade and both derivatives. Timing and IR drop are the
sign-off command's, the others the project's scripts on each release run's
layout. The other layouts' columns are those of their release runs (runs 38,
54 and 61), with their delay cells counted in the DEFs of their digests and
the derivatives' trees from the Run record: clock tree. Power is measured at
TT on the routed netlist from the testbench's activity, in the same windows
and bus scope. The last column judges release 1.6.

+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Target                                   | Limit or target        | Release 1.6      | Release 1.2      | 1.6 GHz grade    | Compact           | Wide              | Met |
+==========================================+========================+==================+==================+==================+===================+===================+=====+
| Setup at SS, func and shift              | >= +10 ps              | +19.6 ps         | +2.0 ps          | +5.3 ps (625 ps) | +13.8 ps          | +10.2 ps          | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Hold at FF, func and shift               | >= +5 ps               | +6.4 ps          | +8.8 ps          | +8.3 ps          | +7.4 ps           | +8.7 ps           | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Delay cells                              | <= 3,700               | 3,661            | 5,282            | 5,968            | 3,794             | 4,166             | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Mean ``clk`` insertion at SS             | <= 231.2 ps            | 295.5 ps         | 289.0 ps         | n/m              | 303.3 ps          | 332.1 ps          | no  |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Register arrival range, SS / FF          | <= 23.5 / 23.2 ps      | 38.9 / 23.3 ps   | 23.5 / 23.2 ps   | n/m              | 44.7 / 31.3 ps    | 49.4 / 24.0 ps    | no  |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Idle block power                         | <= 2.389 mW            | 2.347 mW         | 2.438 mW         | 2.702 mW         | 2.331 mW          | 2.508 mW          | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Sustained block power                    | <= 43.233 mW           | 44.400 mW        | 44.116 mW        | 48.110 mW        | 44.112 mW         | 40.131 mW         | no  |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Grade's block power limits               | <= 3.418 / 44.752 mW   | met              | met              | own, met         | own, met          | met               | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Static IR drop, VDD / VSS                | <= 3 %                 | 0.89 % / 0.70 %  | 1.08 % / 0.71 %  | 0.90 % / 0.74 %  | 0.96 % / 0.84 %   | 0.85 % / 0.69 %   | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Die, pins of release 1.2                 | same die, positions    | equal            | 34,975 um2       | equal            | 29,917 um2, order | 45,370 um2, order | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Outline, 2:1 core                        | 60 % starting          | 60.4 %           | 60.5 %           | 60.4 %           | 70.9 %            | 60.4 %            | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Scan                                     | 32 balanced chains     | 32 of 503 or 504 | 32 of 503 or 504 | 32 of 503 or 504 | 32 of 503 or 504  | 32 of 533 or 534  | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| SLVT share                               | <= 35 % of cells       | 7.9 %            | 10.2 %           | 17.3 %           | 8.3 %             | 7.7 %             | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Flops behind clock gates (no bus stages) | >= 90 %                | 97.9 %           | 97.9 %           | 97.9 %           | 98.0 %            | 98.0 %            | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Idle / full-load cell power              | <= 15 %                | 3.4 %            | 3.7 %            | 4.2 %            | 3.4 %             | 3.7 %             | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Half-load / full-load cell power         | <= 60 %                | 52.3 %           | 52.4 %           | 52.7 %           | 52.3 %            | 52.4 %            | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles       | 16,384 cycles    | 16,384 cycles    | 16,384 cycles    | 16,384 cycles     | 16,384 cycles     | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Router violations, unrouted nets         | 0                      | 0, 0             | 0, 0             | 0, 0             | 0, 0              | 0, 0              | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Mutants caught, all / control logic      | >= 26 of 30 / 14 of 20 | 27, 16           | 28, 16           | 28, 16           | 28, 16            | 27, 16            | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+
| Line and branch coverage                 | >= 90 %                | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %    | 99.2 %, 99.0 %    | yes |
+------------------------------------------+------------------------+------------------+------------------+------------------+-------------------+-------------------+-----+

n/m: not measured. The 1.6 GHz grade's and the compact derivative's power
limits are their own (release 1.3 and 1.4 below).

The layout holds 77,719 placed standard cells, 952 of them spare cells, and
12,345 um2 of standard cells (12,393 um2 in release 1.2). Its tree draws 0.718
mW of the idle and 7.720 mW of the sustained block power, 30.6 % and 17.4 %
(release 1.2: 0.791 and 7.685 mW, 32.5 % and 17.4 %). Of the sustained block
power, 13.129 mW is the SRAMs', an estimate from the kit's typical-only views.
The other released layouts keep their figures of release 1.5 below.

4.1 What changed
----------------

* ``rtl/`` holds the release 1.2 change, and ``eco/rtl.patch``, the ECO's
  configuration and its design description are gone. Every grade synthesizes
  ``rtl/files.f``. The testbench of record is ``tb/`` with the release 1.2
  runs of ``eco/testbench.patch``, built in ``build/bench`` (``make
  bench-sources``), and the wide derivative's bench is built on it. The
  sign-off configuration of the grade carries the release 1.2 runs as its
  second bench and the four faults of the release 1.2 change.
* The release 1.2 base's clock tree was measured segment by segment at SS and
  FF beside the derivatives' trees (``make clock-segments``, Run record: clock
  tree): over half the insertion lies ahead of the first gate, and the tree
  draws a third of idle block power.
* The layout (``flow/settings_1475.tcl``) starts from release 1.2's floorplan
  and pin table and takes from the derivatives the port buffers kept from
  repair, one delay cell per bus entry bit, chains by clock gate, the hold
  ECO's setup guard, design repair after hold repair and threshold recovery,
  with a floor of 15 ps. The tree has SLVT BUFx4 and BUFx8 buffers below its
  BUFx12 root. After the tree is built, each SRAM's macro gate moves one
  buffer up the tree (``flow/sram_clock_lead.tcl``), so the SRAMs are clocked
  2 to 22 ps ahead of the registers at SS and their inputs need 167 fewer
  delay cells. Hold is repaired to 8 ps, and the hold ECO mends the rest at 8
  ps.
* Eleven layout runs (62 to 72, Run record: release 1.6, 1.475 GHz grade
  revision) tried gate copies and larger trunk cells, which shortened the tree
  to 248.2 ps at SS but cost 1.5 to 2.7 mW of sustained power, trunk nets on
  M6 and M7, which the router already used, lower hold margins and register
  threshold recovery, which broke setup.
* ``make revision-targets`` holds the grade to the release's targets beside
  release 1.2's figures. ``make compare-lef`` holds every grade's abstract to
  release 1.2's, rebuilt from its commit. The view sessions read each grade's
  own settings, so the wide derivative's read its 256x128 bank views.
* The wide derivative's gate timing check binds a probe into the RTL's line
  buffer that fails when a bank's capture gate opens without a read two cycles
  before, which catches its surviving mutant 15, and when an odd pair is read
  from the macro, a branch that no input reaches (Run record: mutant
  survivors, section 8).
* The plan was reviewed against the requirements and the job, with findings
  DR-97 to DR-111 in the Bufflehead-RSZ Design Review.
* CI runs the new layout in place of the release 1.2 base and its metal
  change: the grade's lock, design, bench, coverage and mutant checks, its RTL
  gate timing, its flow through detailed routing and the hold ECO, the route,
  early, floorplan, abstract, spare and equivalence checks, then the other
  three layouts as before.

4.2 What stays open
-------------------

* Three of the release's targets are missed and listed in ``signoff/pending``:
  the mean ``clk`` insertion (295.5 ps against 231.2 ps,
  ``revision-insertion``), the register arrival range (38.9 ps at SS and 23.3
  ps at FF against 23.5 and 23.2 ps, ``revision-spread``) and the sustained
  block power (44.400 mW against 43.233 mW, ``revision-power``), each after
  the attempts that the run record gives. A tree with one gate level needs the
  unit and stage enables merged in the RTL and is kept for a later revision.
* Hold at FF holds +6.4 ps at sign-off against the target of +5 ps, 1.9 ps
  below the flow's +8.3 ps. The timing sessions of the flow, the views and the
  project's checks pick the ports' reference register before the parasitics
  are read, and sign-off after, which moves port hold by 3.8 to 5.5 ps (Run
  record: clock tree).
* The wide derivative's mutant 15 is caught by the project's gate timing check
  on the RTL, not by the sign-off command's mutant run, since the sign-off
  bench may not reach inside the design, so sign-off's count stays 27 of 30.
* Until release 1.6 the timing sessions of the views and the path classes read
  the grades' SRAM views alone, so the wide derivative's released views of
  release 1.5 were probably written with its 256x128 banks untimed. That was
  not checked, and its views were not written again.
* The compact derivative's ``floorplan-utilization`` row, DR-28, DR-57, DR-63,
  DR-67, DR-68, DR-69 and DR-73 stay open as before. The SRAM cells of the GDS
  are empty and the SRAM views typical-only.

4.3 Building
------------

From a clean checkout of commit 50b0ed2 with ``build/`` a link to an empty
folder, ``make signoff`` builds the grade, holds its final DEF to
``runs/base_digest.sha256``, runs its whole sign-off
(``signoff/bufflehead_rsz.toml``) with ``--record`` and then the project's
checks, the views (``make views``, into ``build/views``) and the revision
targets. ``make signoff-1600``, ``make signoff-compact`` and ``make
signoff-wide`` do the same for the other layouts. All four repeat exactly at
eight threads, the default. Release 1.2's base and metal-only change stay
buildable from their own commit b33947b: check it out into a folder of its
own, link ``build/`` to an empty folder and run ``make signoff``. The
metal-only method (``scripts/eco_patch.py``, ``scripts/check_spares.py``,
``scripts/compare_masks.py`` and ``flow/eco.tcl``, with their tests) stayed
in the build at this release for a next metal change of this layout. Releases 1.0 to 1.5 stay buildable from their own commits
(99277ca, b117d2a, b33947b, 534be8f, e820110 and a13019d) in the same way.

5 Release 1.5
=============

Release 1.5 is commit a13019d. It adds a wide derivative of the 1.475 GHz
grade beside the two speed grades and the compact derivative of release 1.4:
output rows of up to 1024 pixels, with eight 256x128 line-buffer macros of
four pixels a word in place of the 256x64 ones, the same two descriptor
macros, and the function, clocks, modes, port names and budgets, pin sides and
targets of the 1.475 GHz grade, the 2:1 outline at 60% starting utilization
among them (Bufflehead-RSZ Specification, section 19). One RTL serves every
layout. The top-level parameter ``MAX_OUT_WIDTH`` (512 by default, set to 1024
through the define ``BUFFLEHEAD_MAX_OUT_WIDTH`` in ``design_wide.json``)
selects the derivative, and with the default the base and release 1.2
synthesis netlists are byte-identical to those of release 1.4. ``make
release12-equivalence`` rebuilds the release 1.2 synthesis netlist from its
commit b33947b and proves it equal to the current RTL. The derivative is laid
out from the release 1.2 sources in ``build/wide`` (``GRADE=wide``).

``make signoff-wide`` from a clean checkout of that commit, with ``build/`` a
link to an empty folder (run 61), built the derivative, found its final DEF
equal to ``runs/wide_digest.sha256``, and gave **SIGNOFF PASS** for
``signoff/bufflehead_rsz_wide.toml`` (28 checks passed) with ``--record``.
Four of the project checks that followed (the abstract comparison, the power
run, the views and the floorplan check) stopped on a full disk of the machine
and were run again on the same build once the disk had room (Run record: wide
derivative, section 6). Every project check at 678 ps passed: the abstract
comparison with the 1.475 GHz grade by side and order, the route check, the
floorplan check, scan shift through all 32 chains, both four-state checks,
gate timing at three levels, the spare check, the gated-flop and SLVT shares,
the power ratios and the derivative's power limits, and the read-back of every
view. ``signoff run --release`` on the same checkout then gave SIGNOFF PASS
with the release bars (29 checks, the record of ``runs/signoff.csv`` among
them). On the same commit the 1.475 GHz base, the 1.6 GHz grade and the
compact derivative rebuilt to their digests in a second clean checkout, so
none of them was signed off again. ``signoff/pending`` holds the compact
derivative's row ``floorplan-utilization`` alone, and no row of the wide
derivative. CI (``.ci/run``, empty HOME, fresh clone) passed on commit
dc4e01d, whose code is the release's, in 41 minutes beside the release bars'
run, and again on commit 40477de, which declares the release, in 37 minutes.

The table gives each target of the derivative beside the released layouts. The
derivative is held to the 1.475 GHz grade's limits
(``signoff/bufflehead_rsz_wide.limits.toml``, with 2.4 mW per 256x128 macro
for IR drop and no die limit) and to its power targets. Layout, timing,
mutation and coverage figures are the sign-off command's, the others the
project's checks in the same run. Power is measured at TT on the routed
netlist from the testbench's activity, and block power counts the standard
cells and the SRAMs without the pass-through stages. The other columns are
those of their release runs (release 1.4 below).

+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Target                                   | Limit, wide               | Wide                | 1.475 GHz grade    | 1.6 GHz grade      | Compact             | Met |
+==========================================+===========================+=====================+====================+====================+=====================+=====+
| Setup at SS, func (678 ps)               | slack >= 0                | +10.2 ps            | +2.0 ps            | +5.3 ps (625 ps)   | +13.8 ps            | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Hold at FF, func and shift               | slack >= 0                | +8.7 ps             | +8.8 ps            | +8.3 ps            | +7.4 ps             | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles          | 16,384 cycles       | 16,384 cycles      | 16,384 cycles      | 16,384 cycles       | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| 2048x32 to 1024x16 request, alone        | reported                  | 17,306 cycles       | \-                 | \-                 | \-                  | \-  |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Widest output row                        | 1024 pixels               | 1024 pixels         | 512 pixels         | 512 pixels         | 512 pixels          | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Router violations, unrouted nets         | 0                         | 0, 0                | 0, 0               | 0, 0               | 0, 0                | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Signal routing layers                    | M1 to M7                  | M1 to M7            | M1 to M7           | M1 to M7           | M1 to M7            | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Outline, 2:1 core                        | 60 % starting utilization | 60.4 %, 45,370 um2  | 60.5 %, 34,975 um2 | 60.4 %, 34,975 um2 | 70.9 %, 29,917 um2  | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Pins and pin order of release 1.2        | sides and order           | 1,654 pins in order | release 1.2        | 1,654 pins equal   | 1,654 pins in order | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Standard-cell area, spares included      | \-                        | 12,965 um2          | 12,393 um2         | 12,511 um2         | 12,283 um2          | \-  |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Scan                                     | 32 balanced chains        | 32 of 533 or 534    | 32 of 503 or 504   | 32 of 503 or 504   | 32 of 503 or 504    | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Static IR drop, VDD / VSS                | <= 3 %                    | 0.85 % / 0.69 %     | 1.08 % / 0.71 %    | 0.90 % / 0.74 %    | 0.96 % / 0.84 %     | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| SLVT share                               | <= 35 % of cells          | 7.7 %               | 10.2 %             | 17.3 %             | 8.3 %               | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Flops behind clock gates (no bus stages) | >= 90 %                   | 98.0 %              | 97.9 %             | 97.9 %             | 98.0 %              | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Idle / full-load cell power              | <= 15 %                   | 3.7 %               | 3.7 %              | 4.2 %              | 3.4 %               | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Half-load / full-load cell power         | <= 60 %                   | 52.4 %              | 52.4 %             | 52.7 %             | 52.3 %              | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Idle block power                         | <= 3.418 mW               | 2.508 mW            | 2.438 mW           | 2.702 mW           | 2.331 mW            | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Sustained block power                    | <= 44.752 mW              | 40.131 mW           | 44.116 mW          | 48.110 mW          | 44.112 mW           | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Mutants caught, all modules              | >= 26 of 30               | 27 of 30            | 28 of 30           | 28 of 30           | 28 of 30            | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Mutants caught, control logic            | >= 14 of 20               | 16 of 20            | 16 of 20           | 16 of 20           | 16 of 20            | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+
| Line and branch coverage                 | >= 90 %                   | 99.2 %, 99.0 %      | 99.4 %, 99.2 %     | 99.4 %, 99.2 %     | 99.4 %, 99.2 %      | yes |
+------------------------------------------+---------------------------+---------------------+--------------------+--------------------+---------------------+-----+

The derivative holds 81,898 placed standard cells, 1,003 of them spare cells,
and 12,965 um2 of standard cells beside 14,348 um2 of macros, in a 298.998 x
151.74 um die. Of its sustained block power, 7.283 mW is the SRAMs', an
estimate from the kit's typical-only views (the 256x128 view charges the same
energy per clock edge as the 256x64). The SRAM figures rest on those views and
are estimates.

5.1 What changed
----------------

* The specification gained section 19 before the RTL: the 11-bit ``out_width``
  in beat 1 bits [42:32] (bit 42 reserved and ignored in the grades, whose
  check stays at 512), the four-pixel word, whole-word writes packed in each
  bank's write register with a zero-padded last word, the read cadence, the
  crossbar, the widths, the request cycles and the cost against the 1.475 GHz
  grade. The interface notes give the field.
* RTL: each 256x128 bank takes an even pair into the lower half of its write
  register and writes the word with the odd pair, so the write bus stays at
  one pair. An odd pair is served from a hold register with the upper half of
  the word that the bank read last, so a bank's macro is read every other
  cycle at two lanes, and the capture register selects the pair at the macro
  pins, so the crossbar stays at 512 bits and the centre keeps the grades'
  tracks. The logic of the derivative stands in generate blocks that the
  default does not build.
* The derivative's bench (``tb/wide/testbench.patch`` on a copy of the release
  1.2 bench, ``tests/cases/wide_*`` from the model with ``MAX_OUT_WIDTH``
  1024) covers widths 513 to 1024, 1024 at steps 1/8 and 8, rows ending one to
  three pixels into a word, ROIs against the right edge of wide frames, 1024-
  and 128-pixel requests back to back, widths 0, 1025 and 2047 rejected, and
  the sustained case. The grades' random runs and the release 1.2 runs stand
  beside it as a second bench.
* The outline is sized from the first synthesis (68,213 cells) at 60%: a
  294.678 x 147.42 um core. The 84 um banks stand in one row against the south
  edge, in pairs facing 14 um pin channels, with the crossbar and the vertical
  filter in a 22 um channel between the middle pairs and most of the logic in
  the north band (Run record: wide derivative). Pins come from a committed
  table (``flow/pins_wide.txt``) in release 1.2's order, and the abstract
  comparison holds them to the 1.475 GHz grade by side and order. Release
  1.4's scan order by clock gate, one delay cell per bus entry bit, the hold
  ECO's setup guard, the tree of BUFx4 and BUFx8 buffers and the threshold
  recovery stage are applied, and the spare grid is 12 by 6.
* The SRAM derate of the constraints takes every SRAM master by pattern, so
  the 256x128 banks are timed with their 10%. The three released layouts
  rebuild to their digests with it.
* The plan was reviewed against the requirements and the job, with findings
  DR-91 to DR-96 in the Bufflehead-RSZ Design Review. The hold register got a
  clock gate of its own from DR-92.
* CI adds the release 1.2 netlist proof, the derivative's lock, design and
  bench checks, its RTL gate timing, its flow through detailed routing and the
  hold ECO, its early run, and the floorplan, abstract, spare and equivalence
  checks.

5.2 What stays open
-------------------

* The compact derivative's ``floorplan-utilization`` row (70.9% against 60%)
  stays in ``signoff/pending``, as in release 1.4.
* One mutant of the derivative's logic survives: the reset value of one reuse
  stage, which only opens a capture gate once in the first cycle after a reset
  and which no port shows (Run record: mutant survivors, section 8). The
  branch that reads an odd pair from the macro is a guard that the bench never
  reaches.
* The pin channels keep rows of 9.94 um width beside the 84 um banks, as in
  the grades. Removing them worsened routing (run 57).
* A 1024 x 1024 request (720,896 cycles) is too long for the bench and was not
  run. The bench measures 1024-pixel rows on shorter frames.
* The release 1.3 and 1.4 items stay open: DR-68, DR-69, DR-73, the 1.475 GHz
  grade's 2.0 ps ECO setup margin, DR-28, DR-57, DR-63 and DR-67. The SRAM
  cells of the GDS are empty and the SRAM views typical-only.

5.3 Building
------------

From a clean checkout of commit a13019d with ``build/`` a link to an empty
folder, ``make signoff-wide`` builds the derivative (``build/wide``), holds
its final DEF to ``runs/wide_digest.sha256``, runs its whole sign-off
(``signoff/bufflehead_rsz_wide.toml``) with ``--record`` and then the
project's checks and the views (``make GRADE=wide views``, into
``build/wide/views``). Any make target takes ``GRADE=wide`` to act on the
derivative, and ``make wide-bench`` runs its bench. ``make signoff``, ``make
signoff-1600`` and ``make signoff-compact`` build and sign off the grades and
the compact derivative as in release 1.4. All four layouts repeat exactly at
eight threads, the default. Releases 1.0 to 1.4 stay buildable from their own
commits (99277ca, b117d2a, b33947b, 534be8f and e820110): check one out into a
folder of its own, link ``build/`` to an empty folder and run the ``make``
target that its section names.

6 Release 1.4
=============

Release 1.4 is commit e820110. It adds a compact derivative of the 1.475 GHz
grade beside the two speed grades of release 1.3: the same function, RTL,
macros, clocks, port budgets and pin sides, with the release 1.2 pin order
along each edge, in a 2:1 outline of 29,917 um2 instead of 34,975 um2
(Bufflehead-RSZ Specification, section 18). It is laid out from the release
1.2 RTL in ``build/compact`` (``GRADE=compact``), so all three layouts come
from one RTL and one commit. The two speed grades are unchanged: on this
commit their final DEFs rebuild to ``runs/base_digest.sha256`` and
``runs/g1600_digest.sha256`` at eight threads.

``make signoff-compact`` from a clean checkout of that commit, with ``build/``
a link to an empty folder (run 54), built the derivative, found its final DEF
equal to ``runs/compact_digest.sha256``, and gave **SIGNOFF PASS** for
``signoff/bufflehead_rsz_compact.toml`` (28 checks passed) with ``--record``.
Every project check at 678 ps passed: the abstract comparison with the 1.475
GHz grade by side and order, the route check, the floorplan check (its
requirement line open, below), scan shift through all 32 chains, both
four-state checks, gate timing at three levels, the spare check, the
gated-flop and SLVT shares, the power ratios and the derivative's power
limits, and the read-back of every view. ``signoff run --release`` on the same
checkout then gave SIGNOFF PASS with the release bars (29 checks, the record
of ``runs/signoff.csv`` among them). On the same commit the 1.475 GHz base and
the 1.6 GHz grade rebuilt to their digests in a second clean checkout, so
neither grade was signed off again. ``signoff/pending`` holds one row of the
project's own, ``floorplan-utilization``: the derivative starts at 70.9%
utilization against the requirements' 60%, which its die limit rules out
(below). CI (``.ci/run``, empty HOME, fresh clone) passed on commit f91d542,
whose code is the release's, in 27 minutes, and again on f9c50a7, which
declares the release, in 22 minutes.

The table gives each target of the derivative against both grades and the
earlier releases. The derivative is held to its own limits
(``signoff/bufflehead_rsz_compact.limits.toml``): the 1.475 GHz limits with a
die of at most 30,000 um2, and, from its plan, release 1.2's idle and
sustained block power and standard-cell area. Layout, timing, mutation and
coverage figures are the sign-off command's, the others the project's checks
in the same runs. Power is measured at TT on the routed netlist from the
testbench's activity, and block power counts the standard cells and the SRAMs
without the pass-through stages.

+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Target                                   | Limit, 1.475 / 1.6 GHz / compact  | Compact             | 1.6 GHz grade    | 1.475 GHz grade  | Release 1.2      | Release 1.1      | Release 1.0      | Met         |
+==========================================+===================================+=====================+==================+==================+==================+==================+==================+=============+
| Setup at SS, func (678 / 625 / 678 ps)   | slack >= 0                        | +13.8 ps            | +5.3 ps          | +2.0 ps          | +2.0 ps          | +20.1 ps         | +11.5 ps         | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Hold at FF, func and shift               | slack >= 0                        | +7.4 ps             | +8.3 ps          | +8.8 ps          | +8.8 ps          | +9.5 ps          | +8.5 ps          | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles                  | 16,384 cycles       | 16,384 cycles    | 16,384 cycles    | 16,384 cycles    | 16,384 cycles    | 16,384 cycles    | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Router violations, unrouted nets         | 0                                 | 0, 0                | 0, 0             | 0, 0             | 0, 0             | 0, 0             | 0, 0             | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Signal routing layers                    | M1 to M7                          | M1 to M7            | M1 to M7         | M1 to M7         | M1 to M7         | M1 to M7         | M1 to M7         | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Die area                                 | <= 34,976 / 34,976 / 30,000 um2   | 29,917 um2          | 34,975 um2       | 34,975 um2       | 34,975 um2       | 34,975 um2       | 34,975 um2       | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Starting utilization                     | 60 %                              | 70.9 %              | 60.4 %           | 60.5 %           | 60.5 %           | \-               | \-               | no, compact |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Pins and pin order of release 1.2        | equal abstracts / sides and order | 1,654 pins in order | 1,654 pins equal | release 1.2      | \-               | \-               | \-               | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Standard-cell area, spares included      | compact: <= 12,393 um2            | 12,283 um2          | 12,511 um2       | 12,393 um2       | 12,393 um2       | 12,489 um2       | 12,504 um2       | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Scan                                     | 32 balanced chains                | 32 of 503 or 504    | 32 of 503 or 504 | 32 of 503 or 504 | 32 of 503 or 504 | 32 of 501 or 502 | 32 of 501 or 502 | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Static IR drop, VDD / VSS                | <= 3 %                            | 0.96 % / 0.84 %     | 0.90 % / 0.74 %  | 1.08 % / 0.71 %  | 1.08 % / 0.71 %  | 1.48 % / 1.57 %  | 1.46 % / 1.21 %  | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| SLVT share                               | <= 35 % of cells                  | 8.3 %               | 17.3 %           | 10.2 %           | 10.2 %           | 10.8 %           | 10.9 %           | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Flops behind clock gates (no bus stages) | >= 90 %                           | 98.0 %              | 97.9 %           | 97.9 %           | 97.9 %           | 98.3 %           | 98.3 %           | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Idle / full-load cell power              | <= 15 %                           | 3.4 %               | 4.2 %            | 3.7 %            | 3.7 %            | 2.9 %            | 3.3 %            | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Half-load / full-load cell power         | <= 60 %                           | 52.3 %              | 52.7 %           | 52.4 %           | 52.4 %           | 52.1 %           | 52.2 %           | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Idle block power                         | <= 3.418 / 3.418 / 2.438 mW       | 2.331 mW            | 2.702 mW         | 2.438 mW         | 2.438 mW         | 2.182 mW         | 10.256 mW        | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Sustained block power                    | <= 44.752 / 52.64 / 44.116 mW     | 44.112 mW           | 48.110 mW        | 44.116 mW        | 44.116 mW        | 43.610 mW        | 52.650 mW        | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Mutants caught, all modules              | >= 26 of 30                       | 28 of 30            | 28 of 30         | 28 of 30         | 28 of 30         | 28 of 30         | 28 of 30         | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Mutants caught, control logic            | >= 14 of 20                       | 16 of 20            | 16 of 20         | 16 of 20         | 16 of 20         | 16 of 20         | 16 of 20         | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+
| Line and branch coverage                 | >= 90 %                           | 99.4 %, 99.2 %      | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | 99.4 %, 99.2 %   | yes         |
+------------------------------------------+-----------------------------------+---------------------+------------------+------------------+------------------+------------------+------------------+-------------+

The derivative holds 77,639 placed standard cells, 833 of them spare cells,
and 12,283 um2 of standard cells beside 8,730 um2 of macros, in a 242.46 x
123.39 um die. The SRAM figures rest on the kit's typical-only SRAM views and
are estimates. The 1.475 GHz column is the release 1.2 layout, whose base
(before the metal-only change) reads +22.4 ps of setup.

6.1 What changed
----------------

* The derivative was planned from an area budget of the 1.475 GHz grade's base
  (``scripts/area_budget.py``, Run record: area budget of the release 1.2
  base) and a trial in the new outline with the floorplan scaled (run 40),
  with its congestion by layer and map (``make GRADE=compact congestion-map``,
  ``scripts/congestion_map.py``) and its path classes. The trial routed clean
  at +21.3 ps, and its hot spot lies in the west band, as in the 1.475 GHz
  grade, not at the block's centre (specification, sections 18.1 to 18.3).
* The floorplan keeps the arrangement of macros and regions, with the pin
  channels at their release 1.2 width and the west band, filter channel and
  east region narrowed, a placement density of 0.78 and the 10 by 5 spare grid
  over the smaller core (section 18.4).
* The pins come from a committed table (``flow/pins_compact.txt``, ``make
  GRADE=compact pin-table``): the release 1.2 pins in their order along each
  edge, mapped onto the new edges with the macros as anchors.
  ``scripts/compare_lef.py --positions free`` holds the two abstracts to the
  same pins, sides, layers, shape sizes and order (``make GRADE=compact
  compare-lef``), and was seen to fail on a pin on the wrong side and on two
  swapped pins (``tests/test_compare_lef.py``).
* Scan chains keep the flops of one clock gate together, which took the delay
  cells from 6,136 to 3,576 (runs 41 and 42) and the standard-cell area under
  the limit. Spare flops go between two gates' runs near them.
* Each bus entry bit carries one delay cell ahead of an RVT port buffer, as in
  the 1.6 GHz grade, and no bit needs a second (section 18.5).
* The hold ECO places each delay cell on the first pin of the worst hold path
  whose setup keeps 15 ps and the layout's worst slack after the cell (section
  18.6). On run 42 with a raised margin it placed 109 cells and left the worst
  setup slack unchanged.
* Two changes take power out at its causes: SLVT logic cells go to LVT on the
  routed layout wherever setup keeps 10 ps (a ``power_recovery`` stage), and
  the clock tree has BUFx4 and BUFx8 buffers below its BUFx12 root (section
  18.7). Together they took idle block power from 2.450 to 2.331 mW and
  sustained from 44.544 to 44.112 mW against run 44.
* The plan was reviewed against the requirements and the derivative's targets,
  with findings DR-76 to DR-90 in the Bufflehead-RSZ Design Review.
* The floorplan check now also holds each layout to the requirements' 60%
  starting utilization, and the spare and floorplan checks read a grade's own
  settings. CI adds the derivative's lock and design checks, its flow through
  detailed routing and the hold ECO, its early run, the floorplan, abstract,
  spare and equivalence checks.

6.2 What stays open
-------------------

* The derivative starts at 70.9% utilization against the requirements' 60%,
  because its limits cap the die at 30,000 um2. This is listed in
  ``signoff/pending`` as ``floorplan-utilization``, the only open item, so the
  pending list is not empty.
* The derivative meets sustained block power by 0.004 mW. The tree's share of
  power moved by up to 0.4 mW between layouts that differed only in placement,
  so the margin rests on the layout repeating exactly, which its digest
  checks.
* The release 1.3 items stay open: DR-68 (33 bus entry bits of the 1.6 GHz
  grade carry two delay cells; the derivative's carry one), DR-69 (the tree's
  corner tracking), DR-73 (the 1.6 GHz model not timed at 678 ps), the 1.475
  GHz grade's 2.0 ps ECO setup margin, DR-28, DR-57, DR-63 and DR-67. The SRAM
  cells of the GDS are empty and the SRAM views typical-only.
* Stage 2 of the bus stands on the descriptor macros' read pins, where M4 is
  full (DR-85), and the congestion map's west band hot spot reads 214% of the
  tile capacity against 157% in the 1.475 GHz grade. Both routed with no
  violation.

6.3 Building
------------

From a clean checkout of commit e820110 with ``build/`` a link to an empty
folder, ``make signoff-compact`` builds the derivative (``build/compact``),
holds its final DEF to ``runs/compact_digest.sha256``, runs its whole sign-off
(``signoff/bufflehead_rsz_compact.toml``) with ``--record`` and then the
project's checks: the abstract comparison by side and order, the route check,
the floorplan check, scan shift, the four-state checks, gate timing at three
levels, the spare check, the gated-flop and SLVT shares, the power ratios and
the derivative's power limits, and the views (``make GRADE=compact views``,
into ``build/compact/views``). ``make signoff`` and ``make signoff-1600``
build and sign off the two grades as in release 1.3. All three layouts repeat
exactly at eight threads, the default. Any make target takes ``GRADE=compact``
to act on the derivative.

7 Release 1.3
=============

Release 1.3 is commit 534be8f. It adds a 1.6 GHz speed grade of the block,
closed at 625 ps at SS, beside the 1.475 GHz grade, from one RTL and one
commit. The RTL is the release 1.2 RTL, so the 1.475 GHz grade is the release
1.2 base and its metal-only ECO, rebuilt and held to the base's digest, and
the 1.6 GHz grade is a layout of its own from the same RTL in the same
outline, pin positions and pin order (Bufflehead-RSZ Specification, section
17).

``make signoff-1600`` from a clean checkout of that commit, with ``build/`` a
link to an empty folder (run 38), rebuilt the 1.6 GHz grade, found its final
DEF equal to ``runs/g1600_digest.sha256``, and gave **SIGNOFF PASS** for
``signoff/bufflehead_rsz_1600.toml`` (28 checks passed) with ``--record``.
Every project check at the grade's clock passed: the abstract comparison with
the 1.475 GHz grade, the route check, scan shift through all 32 chains, the
four-state checks, the gate timing at three levels, the spare check, the
gated-flop and SLVT shares, the power ratios and the grade's power limits, and
the read-back of every view. ``make signoff`` from a second clean checkout of
the same commit (run 39) rebuilt the 1.475 GHz grade, found the base equal to
the release 1.2 digest, and gave **SIGNOFF PASS** for the ECO's configuration
(30 checks) with every project check passing. ``signoff run --release`` then
gave SIGNOFF PASS on each checkout (29 checks for the 1.6 GHz grade and 31 for
the 1.475 GHz grade, the record of ``runs/signoff.csv`` among them).
``signoff/pending`` is empty. CI passed on commit bceea36, whose code is the
release's, from a fresh clone with an empty HOME in 24 minutes.

The figures of both grades stand in the table of release 1.4 above. The 1.6
GHz layout holds 79,963 placed standard cells, 952 of them spare cells, and
12,511 um2 of standard cells beside 8,730 um2 of macros.

7.1 What changed
----------------

* The 1.6 GHz grade was planned from a trial layout at 625 ps (run 29), whose
  worst endpoints were grouped by path class with their slack and make-up
  (``make path-classes``, Run record: 1.6 GHz speed grade). Every class met
  the period apart from the bus entry, by -0.2 ps on the flow's extraction, so
  no RTL change was needed. The margin comes from synthesis at the new period,
  SLVT cells (10.2 % to 17.3 %) and sizing. It costs 0.5 % more energy per
  sustained cycle and 118 um2 of cell area (specification, section 17.6).
* The bus entry held chains of up to four delay cells in the trial (1,069
  cells on 513 bits). Each bit now takes one ``HB4xp67`` at its pin ahead of
  an RVT port buffer, and its cells and nets are kept from repair. Of the 513
  bits, 480 carry one delay cell and 33 take a second, smaller one from the
  routed hold ECO (specification, section 17.4).
* Setup repair had removed the port buffer of ``rst_n``, which then missed the
  shift mode's removal check and the sign-off buffer rule. The grade keeps
  every port buffer from repair.
* The pins are placed from a table of the release 1.2 positions, generated
  from the 1.475 GHz abstract (``scripts/pin_table.py``), and
  ``scripts/compare_lef.py`` holds the two abstracts equal (``make GRADE=1600
  compare-lef``).
* The timing models are raised for paths through a full adder's carry-to-sum
  arc, which the model writer leaves out, and the constraint read-back's block
  row takes the credit of the port row that holds the block's worst path (Run
  record: 1.6 GHz speed grade, section 4).
* The plan of the grade was reviewed against the requirements, with findings
  DR-68 to DR-75 in the Bufflehead-RSZ Design Review.

7.2 What stays open
-------------------

* 33 of the 513 bus entry bits carry two delay cells in series, because the
  kit's largest delay cell gives about 41 ps at FF where the worst bits need
  about 48 ps and the hold ECO keeps a 10 ps margin (DR-68). The clock tree's
  corner tracking was not improved, and its insertion moved by up to 30 ps
  between layouts that differed only in placement (DR-69).
* Moving the clock root to its pin gained 12 to 16 ps of setup but left a
  shift-mode hold miss on the APB pause synchronizer that the one-cell hold
  ECO could not mend, and was set aside (Run record: 1.6 GHz speed grade,
  section 2). The hold ECO places its cells by hold slack alone, and one of
  them takes 38.7 ps of the grade's worst setup path, which keeps +5.3 ps.
* The 1.6 GHz timing models were read back at 625 ps only. No top timed them
  at 678 ps, where a 1.475 GHz chip would use them (DR-73).
* The 1.475 GHz grade keeps release 1.2's 2.0 ps ECO setup margin, DR-28
  (whole-beat fetch of zoom rows), DR-57 (no register or clock gate on metal),
  DR-63 (two stretches of a discarded frame unchecked) and DR-67 (a request
  loaded on a stray beat keeps units awake). The SRAM cells of the GDS are
  empty and the SRAM views typical-only.

7.3 Building
------------

From a clean checkout of commit 534be8f with ``build/`` a link to an empty
folder, ``make signoff`` rebuilds and signs off the 1.475 GHz grade as in
release 1.2, and ``make signoff-1600`` builds the 1.6 GHz grade
(``build/g1600``), holds its final DEF to ``runs/g1600_digest.sha256``, runs
its whole sign-off (``signoff/bufflehead_rsz_1600.toml``) with ``--record``
and then the project's checks at its clock: the abstract comparison, the route
check, scan shift, the four-state checks, gate timing at three levels, the
spare check, the gated-flop and SLVT shares, the power ratios and targets, and
the views. Both layouts repeat exactly at eight threads, the default. Any make
target takes ``GRADE=1600`` to act on the 1.6 GHz grade.

8 Release 1.2
=============

Release 1.2 is commit b33947b. It is a functional change made on metal and via
layers alone, on a base layout that carries spare cells and was signed off
first. ``make signoff`` from a clean checkout of that commit, with ``build/``
a link to an empty folder (run 28), rebuilt the base from the RTL, found its
final DEF equal to the digest of the signed-off base
(``runs/base_digest.sha256``), built the ECO on it and gave **SIGNOFF PASS**
for the ECO's configuration (``signoff/bufflehead_rsz_eco.toml``, 30 checks
passed, ``frozen`` and the four faults of the release among them). Every
project check passed: the patch's equivalence before routing, the ECO's route
check, the mask comparison, scan shift through all 32 chains, the four-state
checks on the patched RTL and the routed netlist, the clock gate timing on the
RTL and both netlists with the release's runs, the spare check, the gated-flop
and SLVT shares, the power ratios and block power targets, and the read-back
of the hand-off views. ``signoff run --release`` on the same checkout gave
SIGNOFF PASS with the release bars (31 checks passed, the record of
``runs/signoff.csv`` among them). ``signoff/pending`` is empty. CI passed on
commit 3600924, which changes only the CI target: on b33947b its run of the
release's bench came before the patched sources were built.

The release 1.2 base is commit b3f131e. ``make signoff`` from a clean checkout
of it (run 25) gave SIGNOFF PASS (28 checks) for
``signoff/bufflehead_rsz.toml``. Its project checks passed but for the
shift-mode constraint read-back at TT, which failed on a fault of the check,
since corrected and passed on the same layout (Run record: release 1.2
metal-only ECO, section 1).

The frozen check of the ECO against the base's routed layout kept ports, pin
shapes, pin order, outline, placement, base layers and clock tree, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all
0 and 33 nets rerouted. The GDS files differ on twelve layers, all metal or
via. The table gives each target against the releases. Layout, timing,
mutation and coverage figures are the sign-off command's, the others the
project's checks in the same ``make signoff`` runs. Power is measured at TT on
the routed netlist from the testbench's activity, and block power counts the
standard cells and the SRAMs without the pass-through stages.

+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Target                                   | Limit                | Release 1.2         | 1.2 base            | Release 1.1         | Release 1.0      | Met |
+==========================================+======================+=====================+=====================+=====================+==================+=====+
| Setup at SS, func (678 ps)               | slack >= 0           | +2.0 ps             | +22.4 ps            | +20.1 ps            | +11.5 ps         | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Hold at FF, func and shift               | slack >= 0           | +8.8 ps             | +8.8 ps             | +9.5 ps             | +8.5 ps          | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles     | 16,384 cycles       | 16,384 cycles       | 16,384 cycles       | 16,384 cycles    | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Router violations, unrouted nets         | 0                    | 0, 0                | 0, 0                | 0, 0                | 0, 0             | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Signal routing layers                    | M1 to M7             | M1 to M7            | M1 to M7            | M1 to M7            | M1 to M7         | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Die area                                 | <= 34,976 um2        | 34,975 um2          | 34,975 um2          | 34,975 um2          | 34,975 um2       | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Scan                                     | 32 balanced chains   | 32 of 503 or 504    | 32 of 503 or 504    | 32 of 501 or 502    | 32 of 501 or 502 | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Static IR drop, VDD / VSS                | <= 3 %               | 1.08 % / 0.71 %     | 1.08 % / 0.71 %     | 1.48 % / 1.57 %     | 1.46 % / 1.21 %  | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| SLVT share                               | <= 35 % of cells     | 10.2 %              | 10.2 %              | 10.8 %              | 10.9 %           | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Flops behind clock gates (no bus stages) | >= 90 %              | 97.9 %              | 97.9 %              | 98.3 %              | 98.3 %           | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Idle / full-load cell power              | <= 15 %              | 3.7 %               | 3.7 %               | 2.9 %               | 3.3 %            | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Half-load / full-load cell power         | <= 60 %              | 52.4 %              | 52.4 %              | 52.1 %              | 52.2 %           | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Idle block power                         | <= 3.418 mW (1/3)    | 2.438 mW (23.8 %)   | 2.437 mW (23.8 %)   | 2.182 mW (21.3 %)   | 10.256 mW        | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Sustained block power                    | <= 44.752 mW (-15 %) | 44.116 mW (-16.2 %) | 44.116 mW (-16.2 %) | 43.610 mW (-17.2 %) | 52.650 mW        | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Mutants caught, all modules              | >= 26 of 30          | 28 of 30            | 27 of 30            | 28 of 30            | 28 of 30         | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Mutants caught, control logic            | >= 14 of 20          | 16 of 20            | 16 of 20            | 16 of 20            | 16 of 20         | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+
| Line and branch coverage                 | >= 90 %              | 99.4 %, 99.2 %      | 99.4 %, 99.2 %      | 99.4 %, 99.2 %      | 99.4 %, 99.2 %   | yes |
+------------------------------------------+----------------------+---------------------+---------------------+---------------------+------------------+-----+

The layout holds 78,651 placed standard cells, 952 of them spare cells, and
12,393 um2 of standard cells beside 8,730 um2 of macros. The SRAM figures rest
on the kit's typical-only SRAM views and are estimates.

Some figures moved the wrong way against release 1.1, each within its limit:

* Setup at SS fell from +20.1 to +2.0 ps on one path. The new term of
  ``wake_out`` in ``pixel_input`` starts at ``pix_tvalid``, whose input budget
  takes 270 ps of the period, passes three spare gates and then the base's
  AND5x1, which the patch now drives on its input A and which takes 120 ps
  into its 10.5 fF load. The base itself reads +22.4 ps. A spare buffer at the
  AND5's output would take most of its delay, and was not tried, because the
  path meets the period.
* Idle block power rose from 2.182 to 2.438 mW and sustained from 43.610 to
  44.116 mW. The spare flops sit on the ungated clock and draw 0.10 mW in
  their clock pins, and the tree that reaches them across the core holds about
  60 more buffers. The gated-flop share falls by 0.4 points for the same
  reason. The idle ratio rose from 2.9 to 3.7 % with it. The DR-37 and DR-38
  fix saves power only in its rare cases, which none of the three power
  windows holds.
* Hold fell from +9.5 to +8.8 ps at FF, a different layout of the same RTL.

The static IR drop of release 1.1 on VSS (1.57 %) was traced to its cause and
fixed in the base: rails in the pin channel between banks 0 and 1 had one M5
strap of their net and about 5 um of unfed rail at each end, under the bus
repeaters (Run record: static IR drop on VSS).

8.1 What changed
----------------

Release 1.2 gives the block spare cells and then uses them once, for a
functional change made on metal and via layers alone:

* The base layout is the release 1.1 RTL with 952 spare cells placed by a
  stage of the flow after global placement (Bufflehead-RSZ Specification,
  sections 14.1 and 15.6): 784 gates of eleven kinds in 56 clusters, spread on
  a 10 by 5 grid and gathered at the control units and their unit gates, 56
  scan flops on the ungated clock, two on a chain at most, and 112 tie-low
  cells. The mix follows the cell kinds of the control logic.
* The VSS drop of release 1.1 came from rails in the pin channel between banks
  0 and 1 with one M5 strap of their net and about 5 um of unfed rail at each
  end, where the bus repeaters draw up to 70 uA on one rail (Run record:
  static IR drop on VSS). The grid build now adds a strap wherever a rail runs
  more than half a pitch past its last strap, which put eight M5 straps into
  the channels.
* Review rows DR-37 and DR-38 are fixed in the RTL (``eco/rtl.patch``, a
  change of ``pixel_input`` alone). A discarded request no longer lets the
  next one load before its frame, the pixel input sleeps inside a discarded
  frame while the source pauses, and a beat held with no frame command holds
  no gate open. Outputs stay bit exact.
* The change was made as an ECO on the routed base: the changed RTL was
  synthesized again, ``scripts/eco_patch.py`` found six changed registers in
  ``pixel_input`` and mapped their new logic onto 11 spare gates, and the ECO
  stage rerouted the 33 patched nets on the base's database. No cell was
  added, removed, resized or moved, and only metal and via layers differ from
  the base's GDS (Run record: release 1.2 metal-only ECO).
* Eight bench runs were added beside the twelve of release 1.1, for the two
  fixed weaknesses and for the cases that no run reached (DR-43, DR-48, DR-49,
  DR-51, DR-53, DR-63), and the gate check follows the new gaps.
* The views read-back now derives the bounded ports' allowance path by path
  and checks every timing model port on its own (Run record: hand-off views,
  sections 8 and 9). The reset row's 26.5 ps were the wrong register (13.5 ps)
  and the clock port's driving cell (12.9 ps).
* The plan as changed was reviewed against the requirements, with findings
  DR-53 to DR-67 in the Bufflehead-RSZ Design Review.

8.2 What stays open
-------------------

The following stay open, each listed in the Bufflehead-RSZ Design Review: zoom
rows are fetched as whole beats and the vertical read rate is held to 16
credits over a 22-cycle loop, so some request shapes run slower than their
commands (specification, section 9.3, DR-28); the gate monitor leaves two
stretches of a discarded frame unchecked (DR-63); a request loaded on a stray
beat keeps units awake until its frame arrives (DR-67); the patch method
builds next-state logic only, so a change that adds a register or a clock
gate, or moves a register to another clock, cannot be made on metal with these
spares (DR-57); the ECO's setup margin is 2.0 ps; the SRAM cells of the GDS
are empty, and the SRAM timing and power rest on typical-only views. The eight
new bench runs are a second bench of the sign-off configuration, which the
release bars do not count.

To build release 1.2 and its base, check out commit b33947b into a folder of
its own, link ``build/`` to an empty folder and run ``make signoff`` (eight
threads, the default, because the base's digest was taken at eight). ``make
signoff-base`` runs the base's own sign-off and checks.

9 Release 1.1
=============

Release 1.1 is commit b117d2a, signed off with SIGNOFF PASS and every project
check at the same targets (record in ``runs/signoff.rst``, section 7). It cut
the block's power: a macro gate on each descriptor SRAM, larger sink clusters
of the clock tree, and the bus scope of the power figures found by
connectivity (Run record: release 1.1 power). It stays buildable: check out
that commit into a folder of its own, link ``build/`` to an empty folder, and
run ``make signoff``.

10 Release 1.0
==============

Release 1.0 is commit 99277ca, signed off with SIGNOFF PASS on the same
targets (record in ``runs/signoff.rst``, section 5). It stays buildable: check
out that commit into a folder of its own, link ``build/`` to an empty folder,
and run ``make signoff``, which rebuilds its layout from the RTL and runs the
sign-off command and the project's checks of that release.
