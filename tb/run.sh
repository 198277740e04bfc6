#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build and run the testbench runs
# ----------------------------------------------------------------------------
# Usage: tb/run.sh [verilator|simulator] [--lanes 1] [RUN ...]
#
# The sources and runs come from design.json (DESIGN_JSON overrides it). A RUN
# is named after its plusargs, for example test=random,seed=2, or given as
# plusargs, for example +test=limits. The simulator
# is the team's four-state simulator, called through tools/simulate_bench.sh.
# --lanes 1 runs the same bench at one lane in the simulator, through a
# wrapper that sets the parameter, because the sign-off bench may not
# override it.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tb/run.sh [verilator|simulator] [--lanes 1] [RUN ...]"
engine=${1:-verilator}
shift || true
case "$engine" in
    verilator|simulator) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

lanes=2
if [[ ${1:-} == --lanes ]]; then
    lanes=${2:-}
    shift 2 || true
    if [[ $lanes != 1 ]]; then
        echo "$usage" >&2
        exit 2
    fi
    # Verilator takes no defparam below the top's own instances.
    if [[ $engine == verilator ]]; then
        echo "run.sh: --lanes 1 runs in the simulator only" >&2
        exit 2
    fi
fi

design=${DESIGN_JSON:-design.json}
if [[ ! -f "$design" ]]; then
    echo "run.sh: $design not found" >&2
    exit 1
fi

out=build/tb/$engine
wrapper=
if ((lanes == 1)); then
    out=build/tb/$engine-lanes1
    wrapper=tb/bufflehead_rsz_lanes1_tb.sv
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources and runs from the design description
# ----------------------------------------------------------------------------

python3 - "$design" "$out" "$wrapper" "$lanes" <<'EOF'
import json, pathlib, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
out = sys.argv[2]
wrapper = sys.argv[3]
lanes = int(sys.argv[4])
with open(f"{out}/files.f", "w") as files:
    for folder in design.get("inc") or []:
        files.write(f"+incdir+{folder}\n")
    for folder in bench.get("inc") or []:
        files.write(f"+incdir+{folder}\n")
    for name, value in (design.get("defines") or {}).items():
        files.write(f"+define+{name}={value}\n")
    for name, value in (bench.get("defines") or {}).items():
        files.write(f"+define+{name}={value}\n")
    # The kit's clock gate model relies on timing checks, so RTL runs take a
    # behavioural one unless the design lists its own.
    cells = ["tb/ICGx1_ASAP7_75t_R.sv"]
    sources = design["files"] + bench["files"]
    if wrapper:
        sources.append(wrapper)
    for path in [cell for cell in cells if cell not in sources] + sources:
        files.write(path + "\n")
with open(f"{out}/runs.txt", "w") as runs:
    for entry in bench["plusargs"]:
        runs.write(entry + "\n")
with open(f"{out}/settings.sh", "w") as settings:
    top = pathlib.Path(wrapper).stem if wrapper else bench["top"]
    settings.write(f"bench_top={top}\n")
    settings.write(f"lane_plusargs={'+lanes=1' if lanes == 1 else ''}\n")
    settings.write(f"period_ns={design['clocks'][0]['period_ns']}\n")
    settings.write(f"timescale={bench.get('timescale') or '1ns/1ps'}\n")
EOF
source "$out/settings.sh"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [[ $engine == verilator ]]; then
    echo "building the testbench in Verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale "$timescale" --top-module "$bench_top" \
        -j 4 --Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        exit 1
    }
else
    source tools/simulate_bench.sh
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_name() {
    echo "$1" | sed 's/^+//; s/ +/,/g'
}

# A RUN given as plusargs, such as +test=limits, runs although the list in
# the design description does not hold it.
wanted=()
for run in "$@"; do
    if [[ $run == +* ]]; then
        echo "$run" >> "$out/runs.txt"
        run=$(run_name "$run")
    fi
    wanted+=("$run")
done

failed=0
count=0
while read -r plusargs; do
    name=$(run_name "$plusargs")
    if ((${#wanted[@]} > 0)) && [[ " ${wanted[*]} " != *" $name "* ]]; then
        continue
    fi
    count=$((count + 1))
    log="$out/${name//[=,]/_}.log"
    start=$(date +%s%N)
    if [[ $engine == verilator ]]; then
        # shellcheck disable=SC2086
        "$out/obj/bench" $plusargs $lane_plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
    else
        # shellcheck disable=SC2086
        simulate_bench "$out/files.f" "$bench_top" "$timescale" "$log" \
            $plusargs $lane_plusargs "+period_ns=$period_ns" || true
    fi
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    figure=$(grep -h '^FIGURE request_cycles' "$log" | awk '{print $3}' || true)
    # Verilator closes with report lines that start with a dash. A failed
    # assertion of the design fails the run even when the bench passes.
    if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] \
        && ! grep -q -E 'BENCH FAIL|ERROR|%Error|%Fatal|Assertion failed' "$log"; then
        printf '%-34s pass  %7d ms  %s\n' "$name" "$milliseconds" "${figure:+request_cycles $figure}"
    else
        printf '%-34s FAIL  %7d ms  (%s)\n' "$name" "$milliseconds" "$log"
        grep -m 5 -E 'ERROR|%Error' "$log" || tail -n 5 "$log"
        failed=1
    fi
done < "$out/runs.txt"

if ((count == 0)); then
    echo "run.sh: no run matches" >&2
    exit 1
fi
exit $failed
