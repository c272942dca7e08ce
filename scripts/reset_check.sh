#!/bin/sh
# Usage: SIMULATOR="..." TWO_STATE_SIMULATOR="..." RESET_NETLIST=synth.v scripts/reset_check.sh WORK_DIR LIST...
# RESET_SEED sets the stimulus (default 1) and RESET_TIME_LIMIT the seconds a run may take (default 600).
# RESET_RTL_ROOT is where the paths of design.json are resolved (default: the checkout).
# RESET_FILLS picks the runs (default: zeros ones random x), RESET_FRAME the frame (default 64x48), and
# RESET_PLUSARGS adds plusargs to every run.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "reset: FAIL, $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: $0 WORK_DIR LIST..."
work="$1"
shift
lists="$*"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${TWO_STATE_SIMULATOR:-}" ] || fail "TWO_STATE_SIMULATOR is not set"
[ -n "${RESET_NETLIST:-}" ] || fail "RESET_NETLIST is not set"
rtl_root="${RESET_RTL_ROOT:-$root}"
rtl_root="$(cd "$rtl_root" && pwd)" || fail "no folder $rtl_root"
# a patched copy of the sources gives its own design.json and model
bench_root="${BENCH_ROOT:-$root}"
bench_root="$(cd "$bench_root" && pwd)" || fail "no folder $bench_root"
seed="${RESET_SEED:-1}"
limit="${RESET_TIME_LIMIT:-600}"
fills="${RESET_FILLS:-zeros ones random x}"
frame="${RESET_FRAME:-64x48}"
extra="${RESET_PLUSARGS:-}"
width="${frame%x*}"
height="${frame#*x}"
case "$width$height" in
    '' | *[!0-9]*) fail "frame $frame is not WIDTHxHEIGHT" ;;
esac
two_state_fills=""
four_state=""
for fill in $fills; do
    case "$fill" in
        zeros | ones | random) two_state_fills="$two_state_fills $fill" ;;
        x) four_state=x ;;
        *) fail "unknown fill $fill" ;;
    esac
done
runs=$(echo $fills | wc -w)
[ "$runs" -gt 0 ] || fail "no fill to run"
plusargs="+seed=$seed +width=$width +height=$height $extra"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"
rm -rf "$work/four_state" "$work/two_state" "$work"/*.log "$work"/*.seconds
mkdir -p "$work/four_state" "$work/two_state"

# loads of the listed registers
python3 "$root/scripts/reset_loads.py" --output "$work/reset_loads.svh" "$@" || fail "cannot read the register lists"

# known-checks of the registers that keep their reset
python3 "$root/scripts/reset_kept.py" --netlist "$RESET_NETLIST" --output "$work/reset_kept.svh" "$@" ||
    fail "cannot derive the registers that keep their reset from $RESET_NETLIST"

# the macro and cell models, the RTL, the model and the testbench
list="$work/reset.f"
{
    echo "--timescale 1ns/1ps"
    echo "+incdir+$work"
    for model in "$root"/tb/models/*.v; do
        echo "$model"
    done
    python3 - "$bench_root/design.json" "$rtl_root" "$bench_root" "$root" <<'EOF' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
paths = [os.path.join(sys.argv[2], name) for name in design["files"]]
paths += [os.path.join(sys.argv[3], "model/lme_model_pkg.sv"), os.path.join(sys.argv[4], "tests/cases/reset_tb.sv")]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
} >"$list" || fail "cannot read design.json"

# a command in a folder under the time limit, with its seconds in NAME.seconds
timed() {
    name=$1
    folder=$2
    shift 2
    start=$(date +%s)
    (cd "$folder" && timeout "$limit" "$@") >"$work/$name.log" 2>&1
    status=$?
    echo $(($(date +%s) - start)) >"$work/$name.seconds"
    return $status
}

# unknown loads in four states, while the two-state binary is built
if [ -n "$four_state" ]; then
    timed x "$work/four_state" $SIMULATOR -f "$list" --top reset_tb --seed 1 +fill=x $plusargs &
    four_state=$!
fi
built=0
if [ -n "$two_state_fills" ]; then
    timed build "$work/two_state" $TWO_STATE_SIMULATOR -f "$list" --top reset_tb -Mdir build -o reset_tb
    built=$?
    [ "$built" -ne 0 ] || [ -x "$work/two_state/build/reset_tb" ] || built=127
fi

# zeros, ones and random loads in two states, one binary for all
pids=""
if [ -n "$two_state_fills" ] && [ "$built" -eq 0 ]; then
    for fill in $two_state_fills; do
        timed "$fill" "$work/two_state" ./build/reset_tb +fill="$fill" $plusargs &
        pids="$pids $!"
    done
elif [ -n "$two_state_fills" ]; then
    tail -n 20 "$work/build.log"
fi

# a run passes with exit 0 and its own PASS verdict
failed=0
judge() {
    fill=$1
    status=$2
    log="$work/$fill.log"
    seconds=$(cat "$work/$fill.seconds" 2>/dev/null)
    verdict=$(grep -E '^reset: (PASS|FAIL),' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "reset: FAIL, fill $fill stopped at the time limit of $limit s, see $log"
        failed=$((failed + 1))
    elif [ -z "$verdict" ]; then
        grep -m 3 -e 'rror' "$log"
        echo "reset: FAIL, fill $fill gave no verdict (exit $status), see $log"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! echo "$verdict" | grep -q '^reset: PASS'; then
        grep '^reset: error' "$log" | head -n 3
        echo "$verdict (exit $status, $seconds s), see $log"
        failed=$((failed + 1))
    else
        echo "$verdict ($seconds s)"
    fi
}

if [ -n "$two_state_fills" ] && [ "$built" -ne 0 ]; then
    echo "reset: FAIL, the two-state build exited with $built or made no binary, see $work/build.log"
    failed=$((failed + $(echo $two_state_fills | wc -w)))
elif [ -n "$two_state_fills" ]; then
    echo "reset: two-state build in $(cat "$work/build.seconds") s"
    pending="$two_state_fills"
    for pid in $pids; do
        wait "$pid"
        status=$?
        set -- $pending
        fill=$1
        shift
        pending="$*"
        judge "$fill" "$status"
    done
fi
if [ -n "$four_state" ]; then
    wait "$four_state"
    judge x $?
fi

[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "reset: PASS, $runs runs on a $frame frame with seed $seed and the registers of $lists"
