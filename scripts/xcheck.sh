#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh    Four-state check of control outputs after reset
# ----------------------------------------------------------------------------
# Usage: scripts/xcheck.sh [--netlist NETLIST] [FILE ...]
#
# Each FILE replaces the RTL source of the same name, for a run on a changed
# copy of one unit.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=
if [[ ${1:-} == --netlist ]]; then
    netlist=${2:?usage: scripts/xcheck.sh [--netlist NETLIST] [FILE ...]}
    shift 2
fi
work=${XCHECK_DIR:-build/xcheck${netlist:+/netlist}}
mkdir -p "$work"

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || fail "no netlist $netlist"
    python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; scan_shift.write_cell_models(sys.argv[1])' \
        "$work/cells.v" || fail "no cell models"
    models=$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; print(*scan_shift.sram_models(sys.argv[1]))' \
        "$netlist") || fail "no SRAM models"
    # shellcheck disable=SC2086
    printf '%s\n' "$work/cells.v" $models "$netlist" scripts/xcheck.sv > "$work/files.f"
else
    # The kit's clock gate model relies on timing checks, so the behavioural
    # model from the testbench stands in for it.
    python3 - "${DESIGN_JSON:-design.json}" "$work/files.f" "$@" <<'EOF' || fail "no file list"
import json, os, sys
design = json.load(open(sys.argv[1]))
replacements = {os.path.basename(path): path for path in sys.argv[3:]}
sources = ["tb/ICGx1_ASAP7_75t_R.sv"]
sources += [path for path in design["bench"]["files"] if "tb/sram/" in path]
for path in design["files"]:
    sources.append(replacements.pop(os.path.basename(path), path))
if replacements:
    sys.exit(f"no design source named {', '.join(replacements)}")
sources.append("scripts/xcheck.sv")
with open(sys.argv[2], "w") as files:
    for name, value in (design.get("defines") or {}).items():
        files.write(f"+define+{name}={value}\n")
    files.write("\n".join(sources) + "\n")
EOF
fi

# ----------------------------------------------------------------------------
# Run in the four-state simulator
# ----------------------------------------------------------------------------

source tools/simulate_bench.sh
log=$work/run.log
start=$(date +%s)
simulate_bench "$work/files.f" xcheck_tb 1ns/1ps "$log"
status=$?
echo "simulated in $(($(date +%s) - start)) s, exit $status, log $log"

grep -E '^(UNKNOWN|READ|CHECKED)' "$log"

# Assertions of the design that fire at the first clock edges, while the
# reset they are disabled by is still unknown, are listed but do not fail
# the check. Any error after the resets are released does.
released=$(sed -n 's/^RELEASED at \([0-9]*\) ps$/\1/p' "$log")
[[ -n $released ]] || { tail -n 5 "$log"; fail "the bench did not reach the end of reset"; }
early=$(awk -v released="$released" '/^ *Time: [0-9]+/ { if ($2 + 0 < released) count++ } END { print count + 0 }' "$log")
late=$(awk -v released="$released" '/^ *Time: [0-9]+/ { if ($2 + 0 >= released) count++ } END { print count + 0 }' "$log")
errors=$(grep -c '^ERROR' "$log")
echo "$early design assertions failed before the reset release, $late after it"
if ((late > 0 || errors != early + late)); then
    grep -m 5 -A 1 '^ERROR' "$log"
    fail "the simulator reported errors after the reset release"
fi
if ((status != 0 && errors == 0)); then
    tail -n 5 "$log"
    fail "the simulator ended with exit $status"
fi

if [[ $(grep -c '^XCHECK PASS$' "$log") != 1 ]] || grep -q '^UNKNOWN' "$log"; then
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
