# Bufflehead-RSZ

Bufflehead-RSZ is the batched resize, crop and normalize engine of an inference
accelerator's front end. It takes RGB or YCbCr pixels on a 256-bit AXI4-Stream,
crops a region of interest, resizes it with a separable 4-tap Keys cubic filter
(ratios 1/8 to 8 on each axis), applies a per-request 3x3 matrix and offset,
and writes FP16 or INT8 tensors in HWC order on a 128-bit AXI4-Stream. Requests
are 64-byte descriptors held 64 deep. The block is one flat ASAP7 level with
ten SRAM macros (eight line buffers and two 64x256 descriptor memories), and
one RTL gives four layouts: two speed grades and two derivatives of the
1.475 GHz grade.

![Routed layout, 1.475 GHz grade](doc/layout.png)

The picture shows the 1.475 GHz grade's routed layout with its standard cells
coloured by unit around the ten macros, drawn by `make picture` from the DEF
of run 71, which runs 74, 87 and 99 rebuilt.

## Products

All four layouts have the same ports in the same order along each edge. The
1.6 GHz grade keeps the 1.475 GHz grade's die and pin positions with port
budgets of its own, the compact derivative has a die 14 % smaller, and the
wide derivative has eight 256x128 line buffers in place of the 256x64 ones, so
that output rows reach 1024 pixels. Release 1.9 signed all four off on one
commit, d27a5c1, each from a clean checkout, one after the other. Every
sign-off run below gave SIGNOFF PASS, every project check passed on its
layout, and each layout's views equal its committed manifest. Later commits
change documents and run records only.

| Product | Clock at SS | Layout of release | Final DEF digest | Sign-off runs at d27a5c1 | Views manifest |
| --- | --- | --- | --- | --- | --- |
| 1.475 GHz grade | 678 ps | 1.6 | `b88327e9` (`runs/base_digest.sha256`) | 99 (`make signoff`), 104 (`--release`) | `runs/views_1475.manifest` |
| 1.6 GHz grade | 625 ps | 1.7 | `04ada451` (`runs/g1600_digest.sha256`) | 101 (`make signoff-1600`), 105 (`--release`) | `runs/views_1600.manifest` |
| Compact derivative | 678 ps | 1.7 (first 1.4) | `47dcff9b` (`runs/compact_digest.sha256`) | 102 (`make signoff-compact`), 106 (`--release`) | `runs/views_compact.manifest` |
| Wide derivative | 678 ps | 1.7 (first 1.5) | `7b0197f3` (`runs/wide_digest.sha256`) | 103 (`make signoff-wide`), 107 (`--release`) | `runs/views_wide.manifest` |

The next table gives each layout's figures from its sign-off run. Timing, IR
drop (of 0.70 V), die and cell area are the sign-off command's, the others
the project's scripts on the same layout. Power is at TT from the
testbench's activity, per block without the bus unless stated. Each layout
is held to its own limits in `signoff/`.

| Figure                           | 1.475 GHz     | 1.6 GHz       | Compact       | Wide          |
|----------------------------------|---------------|---------------|---------------|---------------|
| Run                              | 99            | 101           | 102           | 103           |
| Setup at SS, both modes          | +19.6 ps      | +17.9 ps      | +13.8 ps      | +13.9 ps      |
| Hold at FF, both modes           | +6.4 ps       | +7.9 ps       | +8.2 ps       | +8.7 ps       |
| Static IR drop, VDD / VSS        | 0.89 / 0.70 % | 0.93 / 0.70 % | 0.96 / 0.84 % | 0.85 / 0.69 % |
| Static IR drop, mV               | 6.24 / 4.93   | 6.51 / 4.91   | 6.73 / 5.88   | 5.94 / 4.85   |
| Die                              | 34,975 um2    | 34,975 um2    | 29,917 um2    | 45,370 um2    |
| Standard-cell area               | 12,345 um2    | 12,401 um2    | 12,283 um2    | 12,965 um2    |
| Idle block power (est.)          | 2.347 mW      | 2.585 mW      | 2.331 mW      | 2.508 mW      |
| Sustained block power (est.)     | 44.400 mW     | 48.126 mW     | 44.112 mW     | 40.131 mW     |
| Bus stages, sustained            | 7.57 mW       | 8.176 mW      | 7.456 mW      | 8.161 mW      |
| Sustained, four with bus (est.)  | 207.9 mW      | 225.2 mW      | 206.3 mW      | 193.2 mW      |
| Idle / full-load cell power      | 3.4 %         | 3.8 %         | 3.4 %         | 3.7 %         |
| Half-load / full-load cell power | 52.3 %        | 52.5 %        | 52.3 %        | 52.4 %        |
| SLVT share of cells              | 7.9 %         | 12.6 %        | 8.3 %         | 7.7 %         |
| Flops behind clock gates         | 97.9 %        | 97.9 %        | 98.0 %        | 98.0 %        |

## Targets

The requirements' targets are given below against the 1.475 GHz grade's
run 99.

| Target                                      | Requirement          | 1.475 GHz grade  | Met |
|---------------------------------------------|----------------------|------------------|-----|
| Setup at SS, func and shift                 | slack >= 0 at 678 ps | +19.6 ps         | yes |
| Hold at FF, func and shift                  | slack >= 0           | +6.4 ps          | yes |
| Sustained 256x256 to 128x128, frame = ROI   | <= 17,000 cycles     | 16,384 cycles    | yes |
| Router violations, unrouted nets (M1 to M7) | 0                    | 0, 0             | yes |
| Outline, 2:1 core                           | 60 % starting        | 60.4 %           | yes |
| Scan                                        | 32 balanced chains   | 32 of 503 or 504 | yes |
| Static IR drop, VDD / VSS                   | <= 3 %               | 0.89 % / 0.70 %  | yes |
| SLVT share                                  | <= 35 % of cells     | 7.9 %            | yes |
| Idle / full-load cell power                 | <= 15 %              | 3.4 %            | yes |
| Half-load / full-load cell power            | <= 60 %              | 52.3 %           | yes |
| Flops behind clock gates (no bus stages)    | >= 90 %              | 97.9 %           | yes |

The other layouts meet the same targets (Bufflehead-RSZ Release Notes,
section 3), except the compact derivative's starting utilization of 70.9 %
(run 102), which its die limit of 30,000 um2 rules out.

## Building

Each layout is built and signed off from a clean checkout with `build/` a link
to an empty folder. All four repeat exactly at eight threads, the default.

| Product            | Sign-off               | Views                      | Views folder          |
|--------------------|------------------------|----------------------------|-----------------------|
| 1.475 GHz grade    | `make signoff`         | `make GRADE=1475 views`    | `build/views`         |
| 1.6 GHz grade      | `make signoff-1600`    | `make GRADE=1600 views`    | `build/g1600/views`   |
| Compact derivative | `make signoff-compact` | `make GRADE=compact views` | `build/compact/views` |
| Wide derivative    | `make signoff-wide`    | `make GRADE=wide views`    | `build/wide/views`    |

A sign-off target builds the layout from synthesis, holds its final DEF to its
digest, runs the sign-off command with `--record`, then the project's checks,
the views and the flow against sign-off, and for the two grades the revision
targets. `make GRADE=... views` writes a layout's views and reads each one
back. `make GRADE=... views-check` rebuilds them and compares each with the
layout's committed manifest `runs/views_GRADE.manifest`. Release 1.9 is
commit d27a5c1, and all four layouts sign off on it. Any other target takes
`GRADE` as well.

Earlier releases build from their own commits in the same way, each in a
folder of its own. Releases 1.0 to 1.8 are commits 99277ca, b117d2a,
b33947b, 534be8f, e820110, a13019d, 50b0ed2, 3458ccd and 20c4ac9. The
layout that each release brought is signed off by `make signoff` (1.0 to 1.2
and 1.6), `make signoff-1600` (1.3 and 1.7), `make signoff-compact` (1.4) or
`make signoff-wide` (1.5), and from release 1.3 on the earlier layouts'
targets work on the same commit.

    git worktree add ../bufflehead-1.4 e820110
    cd ../bufflehead-1.4 && ln -s EMPTY_FOLDER build && make signoff-compact

No present layout needs a metal-only change. The scripts of release 1.2's
metal-only change stay in the tree outside the build and CI:
`scripts/eco_patch.py`, `scripts/compare_masks.py`,
`scripts/compare_slack.py`, `flow/eco.tcl`, `flow/patch_check.tcl`,
`flow/patch_commands.tcl`, the patch mapping and patch equivalence in
`tools/`, and their tests `tests/test_eco_patch.py` and
`tests/test_compare_masks.py`. They run at commit b33947b, whose `make
signoff` builds release 1.2's base layout and its metal-only change, and
whose `make ci` runs the tests.

## Hand-off views

The views themselves are not committed. Their manifests, with each view's
size and SHA-256, the commit and the run, are committed with release 1.9 as
`runs/views_1475.manifest`, `views_1600.manifest`, `views_compact.manifest`
and `views_wide.manifest`. Delivered views are checked against their
manifest by

    python3 scripts/view_manifest.py check --views DIR --manifest runs/views_GRADE.manifest

Each views folder holds the files below, which the Bufflehead-RSZ
Integration Notes, section 2, describe with their use in a chip.

| File | View |
| --- | --- |
| `bufflehead_rsz.gds` | layout, SRAM masters referenced only |
| `bufflehead_rsz.lef` | abstract |
| `bufflehead_rsz.v` | final netlist, proved equal to the RTL |
| `bufflehead_rsz_{SS,TT,FF}.lib` | timing model of each corner (estimate) |
| `bufflehead_rsz_{SS,TT,FF}.spef` | parasitics of each corner |
| `bufflehead_rsz_{func,shift}.sdc` | constraints of each mode, the block as top, not for a chip |
| `bufflehead_rsz_func_model.sdc` | port bounds a chip sets around each model instance |
| `power/*.rpt` | idle, half-load and sustained (`workload`) power |

## Tools

The project needs the sign-off command `signoff`, which judges everything the
project builds, and the team's synthesis, place-and-route, simulation and
equivalence tools, with OpenROAD, Yosys, Verilator and KLayout. The tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, the vector check and the tests of the
project's scripts. For each layout it then runs the sign-off command's lock
and design checks (with bench, coverage and mutants on the 1.475 GHz grade and
bench on the wide derivative), the flow through detailed routing and the hold
ECO with its route and timing check, the early sign-off run on the placed
design, and the floorplan, abstract, spare and equivalence checks. It also
runs the clock gate timing check on the RTL of the 1.475 GHz grade and the
wide derivative, and proves the release 1.2 synthesis netlist, rebuilt from
its commit, equal to `rtl/`. The whole sign-off, the power runs, the views and
the revision targets run in the sign-off targets alone. Outside CI, `make
bench-lanes1` runs the bench at `LANES` = 1, `make bench-limits` times the
requests that the known limits hold back, and `make bench-roi-frames` times
the sustained case on frames larger than its ROI.

## Open items

Six rows stand in `signoff/pending`, each with its cause, six rows of the
design review stay open, and one known limit costs throughput. Each is given
below with its figure.

| Item | Layout | Figure |
| --- | --- | --- |
| `floorplan-utilization` | compact | 70.9 % starting utilization against the requirements' 60 %, with the die capped at 30,000 um2 (run 102) |
| `revision-insertion` | 1.475 GHz | registers' late mean `clk` arrival at SS 295.5 ps against at most 231.2 ps (run 99) |
| `revision-spread` | 1.475 GHz | register arrival range 38.9 ps at SS and 23.3 ps at FF against 23.5 and 23.2 ps (run 99) |
| `revision-power` | 1.475 GHz | sustained block power 44.400 mW against at most 43.233 mW (run 99) |
| `grade-spread` | 1.6 GHz | register arrival range 35.3 ps at SS and 24.0 ps at FF against 28.4 and 18.9 ps (run 101) |
| `grade-power` | 1.6 GHz | sustained block power 48.126 mW against at most 47.148 mW (run 101) |
| DR-28 | all | zoom rows fetched as whole beats, 8,104 cycles for a 2048x16 to 512x4 zoom against 4,096 of commands (`test=limits` at commit ab0b745) |
| DR-57 | 1.475 GHz | a metal-only change cannot add a register or clock gate with the 952 spare cells (run 99) |
| DR-63 | all | the gate monitor leaves two stretches of a discarded frame unchecked |
| DR-67 | all | a request loaded on a stray beat keeps units awake until its frame arrives, power only, with no test |
| DR-123 | all | shift constraints time `scan_in[1]` to `scan_in[8]`, whose chains start on `pclk`, from the `clk` reference; with each clock pin advanced by its own insertion in shift mode their hold reads -2.4 to -11.8 ps at FF (session on run 85's views) |
| DR-137 | all | a simulation that lets `scan_en` fall before both resets are low runs two to three `clk` edges on scan data, where an assertion can fail (`row_flags` in `pixel_input`, with the resets asserted in the cycle that `scan_en` fell) |
| Beats outside the ROI | all | the sustained case takes 17,933 cycles in a 448x256 frame and 19,977 to 19,981 in a 512x256 frame against 16,384 in a 256x256 one (`make bench-roi-frames` at commit d27a5c1) |

The GDS references the SRAM masters without layouts, which the kit lacks, and
the SRAM timing and power rest on the kit's typical-only views, so they are
estimates (13.129 mW of the 1.475 GHz grade's sustained power, run 99). The
flow reads the 1.6 GHz grade's shift-mode setup 6.2 ps below sign-off (run
85), with over 4.8 ns of slack. In shift mode `clk` and `pclk` must arrive in
phase at the block's pins (Integration Notes, section 8).

## Where things are

The documents are listed below with the sections that a chip team needs.

| Document | File | Contents |
| --- | --- | --- |
| Bufflehead-RSZ Specification | `doc/specification.rst` | the plan, the 1.6 GHz grade, the derivatives, releases 1.6 and 1.7 and the hand-off set in sections 17 to 22 |
| Bufflehead-RSZ Integration Notes | `doc/integration.rst` | the views and general rules in sections 1 to 14, then one section per product: 1.475 GHz grade 15, 1.6 GHz grade 16, compact 17, wide 18 |
| Bufflehead-RSZ Interface Specification | `doc/interface.rst` | ports, registers, transfers, conflicts and resets |
| Bufflehead-RSZ Design Review | `doc/design_review.rst` | findings on the plan, their fix and cover |
| Bufflehead-RSZ Release Notes | `doc/release_notes.rst` | releases 1.9 to 1.0, each with its figures, changes, open items and build |
| Layout runs | `runs/runs.rst` | table of every layout run, with a record of each in `runs/` |
| Tools of the resize engine | `tools/README.rst` | team tools, their versions and the step that each runs |

The other pictures in `doc/` are `layout_1600.png` (run 82, the DEF of run
85), `layout_compact.png` (run 53, release 1.4), `layout_wide.png` (run 60,
release 1.5), `layout_release12.png` (runs 27 and 28) and
`layout_1600_release13.png` (run 35).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Testbench, one-lane wrapper, pass-through agent, SRAM models, gate monitor, shift-mode entry run |
| `model/` | Bit-exact Python reference model |
| `tests/` | Model tests, vector generator and vectors (`tests/cases/`) |
| `constraints/` | Functional and shift-mode SDC |
| `flow/` | Floorplan, grid, pins, scan, placement, tree, routing, ECO and views |
| `eco/` | Testbench patch and faults of the release 1.2 change |
| `tools/` | Tool-specific make include, synthesis script and notes |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Table of layout runs and their records |

