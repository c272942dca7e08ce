#!/bin/sh
# Usage: SIMULATOR="..." NETLIST_SIMULATOR="..." PLATFORM_DIR=DIR eco/extremes_1_3.sh SOURCE RTL_ROOT NETLIST WORK_DIR
# SOURCE is the patched copy of the sources. Its extremes run goes against the RTL of design.json under RTL_ROOT
# and against NETLIST, and each must fail on a vertex beat.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "eco-extremes: FAIL, $*"
    exit 1
}

[ $# -eq 4 ] || fail "usage: extremes_1_3.sh SOURCE RTL_ROOT NETLIST WORK_DIR"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${NETLIST_SIMULATOR:-}" ] || fail "NETLIST_SIMULATOR is not set"
source="$(cd "$1" && pwd)" || fail "no folder $1"
rtl_root="$(cd "$2" && pwd)" || fail "no folder $2"
[ -s "$3" ] || fail "no netlist $3"
netlist="$(cd "$(dirname "$3")" && pwd)/$(basename "$3")"
mkdir -p "$4" || fail "cannot make $4"
work="$(cd "$4" && pwd)"
limit="${ECO_EXTREMES_SECONDS:-900}"

# a bench folder that holds the patched bench with its extremes run alone
bench="$work/bench"
rm -rf "$bench" "$work"/*.log
mkdir -p "$bench/tb"
cp "$source/design.json" "$bench/" || fail "no design.json in $source"
cp -R "$source/model" "$bench/"
cp "$source"/tb/*.sv "$bench/tb/"
grep -e '+test=extremes ' "$source/tb/runs.txt" >"$bench/tb/runs.txt" || fail "no extremes run in $source/tb/runs.txt"
seed=$(sed -n 's/^.*+seed=\([0-9]*\).*$/\1/p' "$bench/tb/runs.txt")

# the RTL under RTL_ROOT with the macro models and the patched bench
list="$work/rtl.f"
{
    ls "$root"/tb/models/*.v
    python3 - "$source/design.json" "$rtl_root" "$bench" <<'EOF' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
paths = [os.path.join(sys.argv[2], name) for name in design["files"]]
paths += [os.path.join(sys.argv[3], name) for name in design["bench"]["files"]]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
} >"$list" || fail "cannot list the RTL and bench files"

echo "eco-extremes: extremes run of $source on the RTL of $rtl_root"
(cd "$work" && exec timeout -k 30 "$limit" $SIMULATOR -f "$list" --top lme_tb --seed "$seed" \
    $(cat "$bench/tb/runs.txt")) >"$work/rtl.log" 2>&1
echo "$?" >"$work/rtl.status"

echo "eco-extremes: extremes run of $source on $netlist"
BENCH_ROOT="$bench" SIMULATOR="$NETLIST_SIMULATOR" NETLIST_BENCH_JOBS=1 NETLIST_BENCH_SECONDS="$limit" \
    bash "$root/scripts/netlist_bench.sh" "$netlist" "$work/netlist" >"$work/netlist.log" 2>&1

# each run must end on a vertex beat that differs from the patched model
passed=0
for log in "$work/rtl.log" "$work/netlist/extremes.log"; do
    if [ ! -s "$log" ]; then
        echo "eco-extremes: no log $log"
    elif grep -q '^BENCH FAIL.*vertex beat of frame' "$log"; then
        echo "eco-extremes: fails as it must, $log"
        grep -m 1 '^BENCH FAIL' "$log" | cut -c 1-400 | sed 's/^/eco-extremes:   /'
        passed=$((passed + 1))
        continue
    elif tail -n 5 "$log" | grep -q '^BENCH PASS'; then
        echo "eco-extremes: passes, so the run does not tell this design from the patched one, $log"
    else
        echo "eco-extremes: ends without a failed vertex beat, $log"
        grep -m 3 -i -e 'bench fail' -e 'error' -e 'fatal' "$log" | cut -c 1-300 | sed 's/^/eco-extremes:   /'
    fi
done
[ "$passed" -eq 2 ] || fail "$((2 - passed)) of 2 runs did not fail on a vertex beat"
echo "eco-extremes: PASS, the patched extremes run fails on the RTL of $rtl_root and on $(basename "$netlist")"
