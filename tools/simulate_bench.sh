# ----------------------------------------------------------------------------
# simulate_bench.sh    Testbench runs in the four-state simulator
# ----------------------------------------------------------------------------
# Sourced by tb/run.sh: simulate_bench FILE_LIST TOP TIMESCALE LOG [+PLUSARG ...]

simulate_bench() {
    local files=$1 top=$2 timescale=$3 log=$4
    shift 4
    poppy sim -f "$files" --top "$top" --timescale "$timescale" \
        --threads 4 --build-threads 4 --cache build/tb/simulator/cache \
        "$@" > "$log" 2>&1
}
