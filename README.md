# Bufflehead-RSZ

Bufflehead-RSZ is the batched resize, crop and normalize engine of an inference
accelerator's front end. It takes RGB or YCbCr pixels on a 256-bit AXI4-Stream,
crops a region of interest, resizes it with a separable 4-tap Keys cubic filter
(ratios 1/8 to 8 on each axis), applies a per-request 3x3 matrix and offset, and
writes FP16 or INT8 tensors in HWC order on a 128-bit AXI4-Stream. Requests are
64-byte descriptors held 64 deep. The block is one flat ASAP7 level with ten
SRAM macros (eight 256x64 line buffers and two 64x256 descriptor memories),
timed at 678 ps (1.475 GHz) at SS, 0.63 V, 100 C.

![Routed layout](doc/layout.png)

The picture is `doc/layout.png`, drawn from the routed DEF by
`scripts/layout_picture.py` (`make picture`).

## Status

The block is **not signed off**. The routed layout meets setup at SS and hold
at FF in both modes, with no router violation, and the final netlist is proved
equal to the RTL. The mutation figure misses its target. Every miss of the sign-off command and of the project's own
checks stands in `signoff/pending` with its figure and cause.

The table gives each target against the measured result. Layout figures come
from the sign-off run on commit c2dd7ae (run 8 in `runs/runs.rst`, record in
`runs/signoff.rst`), bench figures from the testbench on the same commit, and
the power ratios from the routed layout of commit ae39c21 (run 10, record in
`runs/halfload_power.rst`).

| Target                                   | Limit                 | Measured                               | Met |
|------------------------------------------|-----------------------|----------------------------------------|-----|
| Setup, func and shift, SS (678 ps)       | slack >= 0            | +17.5 ps (func), +4.8 ns (shift)      | yes |
| Hold, func and shift, FF                 | slack >= 0            | +8.6 ps                                | yes |
| Sustained 256x256 to 128x128 request     | <= 17,000 cycles      | 16,384 cycles                          | yes |
| Router violations, unrouted nets         | 0                     | 0, 0                                   | yes |
| Signal routing layers                    | M1 to M7              | M1 to M7                               | yes |
| Outline                                  | 2:1, 60 % at start    | 257.904 x 129.06 um core, 60.4 %       | yes |
| Scan                                     | 32 balanced chains    | 32 chains of 501 or 502 flops          | yes |
| Static IR drop per rail                  | <= 3 %                | 1.27 % (VDD), 1.13 % (VSS)            | yes |
| SLVT share                               | <= 35 % of cells      | 9.2 %                                  | yes |
| Flops behind clock gates (no bus stages) | >= 90 %               | 98.3 %                                 | yes |
| Idle / full-load cell power              | <= 15 %               | 7.5 %                                  | yes |
| Half-load / full-load cell power         | <= 60 %               | 58.3 %                                 | yes |
| Mutants caught (all modules)             | >= 85 %               | 83.3 % (25 of 30)                      | no  |

RTL freeze is declared at commit c2dd7ae. Later RTL changes need a reason from
a report, a review or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the vector check, the sign-off command on
the RTL and testbench (`lock`, `design`, `bench`, `coverage`, `mutants`), the
full flow through detailed routing with its route and timing check, the early
sign-off run on the placed design, the floorplan check and the equivalence
check of the final netlist. `make final` builds the layout to GDS, and
`make signoff` runs the whole sign-off command and the project's own checks
on it. Among them, `make power-ratios` writes the power of the idle, half-load
and sustained windows by unit and class, and `make gate-timing` checks that
every clock gate closes between requests on the RTL and both netlists.

The project needs the sign-off command `signoff`, which judges everything the
project builds, and the team's synthesis, place-and-route, simulation and
equivalence tools, with OpenROAD, Yosys, Verilator and KLayout. The tools, their
versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog of the block, one module per file                 |
| `tb/`         | Testbench, pass-through agent, SRAM models, gate monitor        |
| `model/`      | Bit-exact Python reference model                                |
| `tests/`      | Model tests, vector generator and vectors (`tests/cases/`)      |
| `constraints/`| Functional and shift-mode SDC                                   |
| `flow/`       | Floorplan, grid, pins, scan, placement, tree, routing scripts   |
| `tools/`      | Tool-specific make include, synthesis script and notes          |
| `scripts/`    | The project's own checks and the layout picture                 |
| `signoff/`    | Sign-off configuration, locked limits and pending list          |
| `doc/`        | Specification, interface, integration notes, design review      |
| `runs/`       | Table of layout runs and their records                          |
