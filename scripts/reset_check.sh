#!/bin/sh
# Usage: SIMULATOR="..." TWO_STATE_SIMULATOR="..." RESET_NETLIST=synth.v scripts/reset_check.sh WORK_DIR LIST...
# RESET_SEED sets the stimulus (default 1) and RESET_TIME_LIMIT the seconds a run may take (default 600).
# RESET_RTL_ROOT is where the paths of design.json are resolved (default: the checkout).
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "reset: FAIL, $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: $0 WORK_DIR LIST..."
work="$1"
shift
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${TWO_STATE_SIMULATOR:-}" ] || fail "TWO_STATE_SIMULATOR is not set"
[ -n "${RESET_NETLIST:-}" ] || fail "RESET_NETLIST is not set"
rtl_root="${RESET_RTL_ROOT:-$root}"
rtl_root="$(cd "$rtl_root" && pwd)" || fail "no folder $rtl_root"
seed="${RESET_SEED:-1}"
limit="${RESET_TIME_LIMIT:-600}"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"
rm -rf "$work/four_state" "$work/two_state" "$work"/*.log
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
    python3 - "$root/design.json" "$rtl_root" "$root" <<'EOF' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
paths = [os.path.join(sys.argv[2], name) for name in design["files"]]
paths += [os.path.join(sys.argv[3], name) for name in ("model/lme_model_pkg.sv", "tests/cases/reset_tb.sv")]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
} >"$list" || fail "cannot read design.json"

# unknown loads in four states, while the two-state binary is built
(cd "$work/four_state" && timeout "$limit" $SIMULATOR -f "$list" --top reset_tb --seed 1 +fill=x +seed="$seed") \
    >"$work/x.log" 2>&1 &
four_state=$!
(cd "$work/two_state" && timeout "$limit" $TWO_STATE_SIMULATOR -f "$list" --top reset_tb -Mdir build -o reset_tb) \
    >"$work/build.log" 2>&1
built=$?
[ "$built" -ne 0 ] || [ -x "$work/two_state/build/reset_tb" ] || built=127

# zeros, ones and random loads in two states, one binary for all
pids=""
if [ "$built" -eq 0 ]; then
    for fill in zeros ones random; do
        (cd "$work/two_state" && timeout "$limit" ./build/reset_tb +fill="$fill" +seed="$seed") >"$work/$fill.log" 2>&1 &
        pids="$pids $!"
    done
else
    tail -n 20 "$work/build.log"
fi

# a run passes with exit 0 and its own PASS verdict
failed=0
judge() {
    fill=$1
    status=$2
    log="$work/$fill.log"
    verdict=$(grep -E '^reset: (PASS|FAIL),' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        grep -m 3 -e 'rror' "$log"
        echo "reset: FAIL, fill $fill gave no verdict (exit $status), see $log"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! echo "$verdict" | grep -q '^reset: PASS'; then
        grep '^reset: error' "$log" | head -n 3
        echo "$verdict (exit $status), see $log"
        failed=$((failed + 1))
    else
        echo "$verdict"
    fi
}

if [ "$built" -ne 0 ]; then
    echo "reset: FAIL, the two-state build exited with $built or made no binary, see $work/build.log"
    failed=$((failed + 3))
else
    fills="zeros ones random"
    for pid in $pids; do
        wait "$pid"
        status=$?
        fill=${fills%% *}
        fills=${fills#* }
        judge "$fill" "$status"
    done
fi
wait "$four_state"
judge x $?

[ "$failed" -eq 0 ] || fail "$failed of 4 runs failed"
echo "reset: PASS, 4 runs with the registers of $*"
