#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# map_patch.sh    Patch logic mapped onto the spare cell masters
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: Verilog file, top module, file of allowed masters, output netlist
gatesyn "$(dirname "$0")/map_patch.tcl" "$@"
