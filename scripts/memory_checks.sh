#!/bin/sh
# Usage: SIMULATOR="..." scripts/memory_checks.sh [WORK_DIR [RTL_ROOT]]
# RTL_ROOT is where the RTL paths of design.json are resolved (default: the checkout). BENCH_ROOT, if set,
# holds the design.json, bench and runs.txt to use, as in a patched copy of the sources.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$root/build/checks/memory}"
rtl_root="${2:-$root}"
bench_root="${BENCH_ROOT:-$root}"

fail() {
    echo "memory: FAIL, $*"
    exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"
rtl_root="$(cd "$rtl_root" && pwd)" || fail "no folder $rtl_root"
bench_root="$(cd "$bench_root" && pwd)" || fail "no folder $bench_root"

# the macro models, the RTL, the bench of design.json and the memory probes
list="$work/memory.f"
{
    echo "--timescale 1ns/1ps"
    echo "+define+LME_MEMORY_CHECKS"
    for model in "$root"/tb/models/*.v; do
        echo "$model"
    done
    python3 - "$bench_root/design.json" "$bench_root" "$rtl_root" <<'EOF' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
paths = [os.path.join(sys.argv[3], name) for name in design["files"]]
bench = [os.path.join(sys.argv[2], name) for name in design["bench"]["files"]]
# the probes come before the bench top, which calls them
paths += bench[:-1] + [os.path.join(sys.argv[2], "tb/lme_memory_checks.sv")] + bench[-1:]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
} >"$list" || fail "cannot read design.json"

# every run of the bench, with the probes bound into the macros
runs=0
loop_largest=0
earliest_largest=0
while read -r test seed; do
    [ -n "$test" ] || continue
    name=$(echo "$test" | sed 's/^+test=//')
    log="$work/$name.log"
    (cd "$work" && $SIMULATOR -f "$list" --top lme_tb --seed 1 $test $seed) >"$log" 2>&1
    status=$?
    loop=$(sed -n 's/^FIGURE solver_loop_cycles //p' "$log" | tail -n 1)
    earliest=$(sed -n 's/^FIGURE solver_earliest_read_cycles //p' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || ! tail -n 5 "$log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' "$log"; then
        grep -m 3 -e 'BENCH FAIL' -e 'rror' "$log"
        fail "run $name, see $log"
    fi
    [ -n "$loop" ] && [ -n "$earliest" ] || fail "run $name printed no solver loop figures, see $log"
    grep -e '^search reads: ' -e '^FIGURE solve_cycles ' "$log" | sed "s/^/memory: $name: /"
    [ "$loop" -gt "$loop_largest" ] && loop_largest=$loop
    [ "$earliest" -gt "$earliest_largest" ] && earliest_largest=$earliest
    runs=$((runs + 1))
done <"$bench_root/tb/runs.txt"

[ "$runs" -gt 0 ] || fail "no run in tb/runs.txt"
echo "memory: solver updates written at most $loop_largest cycles after their last state read, $earliest_largest after their earliest"

# the requirement's loop counts from a vertex's earliest state read. A miss passes only while the open items list
# it under this check's name, with its figure and cause
earliest_limit=${SOLVER_EARLIEST_LIMIT:-10}
pending="${MEMORY_PENDING:-$root/signoff/pending}"
listed=""
if [ "$earliest_largest" -gt "$earliest_limit" ]; then
    if [ -f "$pending" ] && grep -q '^check-memory[[:space:]]' "$pending"; then
        echo "memory: pending, solver loop $earliest_largest cycles from the earliest state read, limit $earliest_limit (listed in $pending)"
        listed=", with the listed solver loop miss"
    else
        fail "solver loop $earliest_largest cycles from the earliest state read, limit $earliest_limit, and $pending does not list check-memory"
    fi
fi
echo "memory: PASS$listed, $runs runs with the search read, solver schedule and solver loop probes"
