#!/bin/sh
# Usage: SIMULATOR="..." PLATFORM_DIR=DIR scripts/scan_shift.sh NETLIST SCAN_CHAINS SCAN_INVERSIONS [WORK_DIR]
# NETLIST is a flat Verilog netlist of lme written after scan stitching (the flow's 6_final.v).
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "scan: FAIL, $*"
    exit 1
}

[ $# -ge 3 ] || fail "usage: scan_shift.sh NETLIST SCAN_CHAINS SCAN_INVERSIONS [WORK_DIR]"
netlist="$1"
chains="$2"
inversions="$3"
work="${4:-$root/build/checks/scan}"
for file in "$netlist" "$chains" "$inversions"; do
    [ -s "$file" ] || fail "no file $file"
done
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -d "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not a folder"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"

# chain lengths and polarity, the two lists cross-checked
python3 - "$chains" "$inversions" >"$work/chains.args" <<'EOF' || fail "the chain lists disagree or cannot be read"
import csv, sys
members = {}
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        chain = int(row["chain"])
        members.setdefault(chain, {"flop": 0, "latch": 0})[row["kind"]] += 1
with open(sys.argv[2]) as handle:
    summary = {int(row["chain"]): row for row in csv.DictReader(handle, delimiter="\t")}
if sorted(members) != list(range(12)) or sorted(summary) != list(range(12)):
    sys.exit(f"scan: expected chains 0 to 11, found {sorted(members)} and {sorted(summary)}")
for chain in range(12):
    row = summary[chain]
    flops, latches = members[chain]["flop"], members[chain]["latch"]
    inverted = int(row["inversions"]) % 2
    if (int(row["flops"]), int(row["lockup_latches"])) != (flops, latches) \
            or row["scan_out"] != ("inverted" if inverted else "true"):
        sys.exit(f"scan: chain {chain} lists {flops} flops and {latches} latches, summary says {dict(row)}")
    print(f"+length{chain}={flops} +inverted{chain}={inverted}")
EOF

# cell models from the slow-corner Liberty; macros and the clock gate have models of their own
set --
for model in "$root"/tb/models/*.v; do
    set -- "$@" --have "$model"
done
python3 "$root/scripts/cell_models.py" "$netlist" "$work/cells.v" \
    "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_*.lib* "$@" || fail "cannot build cell models"

list="$work/scan.f"
{
    echo "$work/cells.v"
    ls "$root"/tb/models/*.v
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    echo "$root/tests/cases/scan_shift_tb.sv"
    cat "$work/chains.args"
} >"$list"

# shift
log="$work/scan.log"
(cd "$work" && $SIMULATOR -f "$list" --top scan_shift_tb --seed 1) >"$log" 2>&1
status=$?
grep 'scan: ' "$log"

if [ "$status" -ne 0 ]; then
    fail "simulator exited with $status, see $log"
fi
grep -q '^scan: PASS' "$log" || fail "no verdict in $log"
