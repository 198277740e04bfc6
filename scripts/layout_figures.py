#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_figures.py    Cell counts and areas of a placed layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import vt_share

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LEF_NAMES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
             "fakeram7_64x256.lef"]


def master_areas():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    areas = {}
    for name in LEF_NAMES:
        text = (folder / name).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Cell counts and areas of a layout")
    parser.add_argument("def_file")
    options = parser.parse_args()

    if not Path(options.def_file).exists():
        print(f"layout_figures: {options.def_file} not found", file=sys.stderr)
        return 2
    masters, complete = vt_share.read_components(options.def_file)
    if not complete:
        print(f"layout_figures: {options.def_file} has no complete COMPONENTS section", file=sys.stderr)
        return 2
    areas = master_areas()
    missing = sorted(master for master in masters if master not in areas)
    if missing:
        print(f"layout_figures: no size for {', '.join(missing[:5])}", file=sys.stderr)
        return 2

    figures = Counter()
    for master, count in masters.items():
        if master.startswith("fakeram"):
            figures["macro_area"] += areas[master] * count
        elif not PHYSICAL_ONLY.match(master):
            figures["placed_cells"] += count
            figures["cell_area"] += areas[master] * count
            if master.startswith("HB"):
                figures["delay_cells"] += count

    # Hold cells by the names that repair, the hold ECO and the bus entry
    # stage give them
    clock_buffers = 0
    hold_cells = 0
    with open(options.def_file) as handle:
        for line in handle:
            if re.match(r"^\s*-\s+clkbuf_\S+\s+BUF", line):
                clock_buffers += 1
            elif re.match(r"^\s*-\s+(hold|eco_hold_|bus_entry_delay_)\S*\s", line):
                hold_cells += 1

    print(f"FIGURE placed_cells {figures['placed_cells']}")
    print(f"FIGURE cell_area_um2 {figures['cell_area']:.0f}")
    print(f"FIGURE macro_area_um2 {figures['macro_area']:.0f}")
    print(f"FIGURE delay_cells {figures['delay_cells']}")
    print(f"FIGURE hold_cells {hold_cells}")
    print(f"FIGURE clock_buffers {clock_buffers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
