#!/bin/bash
# Usage: SIMULATOR="..." PLATFORM_DIR=DIR scripts/netlist_bench.sh NETLIST [WORK_DIR]
# NETLIST is a flat Verilog netlist of lme, synthesized or routed. Its registers start unknown. BENCH_ROOT, if
# set, holds the design.json, bench and runs.txt to use, as in a patched copy of the sources.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "netlist-bench: FAIL, $*"
    exit 1
}

[ $# -ge 1 ] || fail "usage: netlist_bench.sh NETLIST [WORK_DIR]"
[ -s "$1" ] || fail "no netlist $1"
netlist="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
work="${2:-$root/build/checks/netlist_bench}"
jobs="${NETLIST_BENCH_JOBS:-3}"
limit="${NETLIST_BENCH_SECONDS:-1800}"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -d "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not a folder"
bench_root="${BENCH_ROOT:-$root}"
bench_root="$(cd "$bench_root" && pwd)" || fail "no folder $bench_root"
[ -s "$bench_root/tb/runs.txt" ] || fail "no tb/runs.txt in $bench_root"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"
rm -f "$work"/*.log "$work"/*.status

# cell models from the slow-corner Liberty; macros and the clock gate have models of their own
set --
for model in "$root"/tb/models/*.v; do
    set -- "$@" --have "$model"
done
python3 "$root/scripts/cell_models.py" "$netlist" "$work/cells.v" \
    "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_*.lib* "$@" || fail "cannot build cell models"

# the time scale of the cell models carries over to the macro models and the netlist
list="$work/bench.f"
{
    echo "$work/cells.v"
    ls "$root"/tb/models/*.v
    echo "$netlist"
    python3 - "$bench_root/design.json" "$bench_root" <<'EOF' || exit 1
import json, os, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    path = os.path.join(sys.argv[2], name)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
} >"$list" || fail "cannot read the bench files of design.json"

# every line of runs.txt as a test name, a seed and the plusargs
runs=()
while read -r line; do
    [ -n "$line" ] || continue
    name=$(echo "$line" | sed -n 's/^.*+test=\([A-Za-z0-9_]*\).*$/\1/p')
    seed=$(echo "$line" | sed -n 's/^.*+seed=\([0-9]*\).*$/\1/p')
    [ -n "$name" ] && [ -n "$seed" ] || fail "cannot read the run '$line' of tb/runs.txt"
    runs+=("$name $seed $line")
done <"$bench_root/tb/runs.txt"
[ ${#runs[@]} -gt 0 ] || fail "no run in tb/runs.txt"

# The bench goes on after a failure and can print without end, so each log is capped at 256 MiB.
run() {
    local name="$1" seed="$2"
    shift 2
    local start=$SECONDS
    (cd "$work" && ulimit -f 262144 && exec timeout -k 30 "$limit" $SIMULATOR -f "$list" --top lme_tb \
        --seed "$seed" "$@") >"$work/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$work/$name.status"
}

echo "netlist-bench: ${#runs[@]} runs of $netlist, $jobs at a time"
start=$SECONDS
running=0
for entry in "${runs[@]}"; do
    run $entry &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# verdicts
failed=()
for entry in "${runs[@]}"; do
    name=${entry%% *}
    log="$work/$name.log"
    read -r status seconds <"$work/$name.status" || { status=none; seconds=0; }
    summary=$(grep -m 1 "^run $name: " "$log" | sed "s/^run $name: //")
    if grep -q 'BENCH FAIL' "$log"; then
        problem="failed"
    elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
        problem="out of time"
    elif [ "$status" != 0 ]; then
        problem="simulator exited with $status"
    elif ! tail -n 5 "$log" | grep -q '^BENCH PASS' || [ -z "$summary" ]; then
        problem="no verdict"
    else
        echo "netlist-bench: $name: PASS, $summary, $seconds s"
        continue
    fi
    echo "netlist-bench: $name: FAIL, $problem after $seconds s, see $log"
    grep -m 4 -i -e 'bench fail' -e 'error' -e 'fatal' "$log" | cut -c 1-300 | sed "s/^/netlist-bench: $name:   /"
    failed+=("$name")
done

echo "netlist-bench: runs took $((SECONDS - start)) s"
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of ${#runs[@]} runs: ${failed[*]}"
echo "netlist-bench: PASS, ${#runs[@]} runs of tb/runs.txt on $(basename "$netlist")"
