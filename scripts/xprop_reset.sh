#!/bin/sh
# Usage: SIMULATOR="..." scripts/xprop_reset.sh [WORK_DIR [RTL_ROOT]]
# RTL_ROOT is where the paths of design.json are resolved (default: the checkout).
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$root/build/checks/xprop}"
rtl_root="${2:-$root}"

fail() {
    echo "xprop: FAIL, $*"
    exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
mkdir -p "$work" || fail "cannot make $work"
work="$(cd "$work" && pwd)"
rtl_root="$(cd "$rtl_root" && pwd)" || fail "no folder $rtl_root"

# file list: the RTL of design.json, the macro and cell models, the harness
list="$work/xprop.f"
python3 - "$root/design.json" "$rtl_root" >"$list" <<'EOF' || fail "cannot read design.json"
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    path = os.path.join(sys.argv[2], name)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
for model in "$root"/tb/models/*.v; do
    echo "$model" >>"$list"
done
echo "$root/tests/cases/xprop_tb.sv" >>"$list"

# four-state run: every register starts unknown
log="$work/xprop.log"
(cd "$work" && $SIMULATOR -f "$list" --top xprop_tb --seed 1) >"$log" 2>&1
status=$?
grep 'xprop: ' "$log"

if [ "$status" -ne 0 ]; then
    fail "simulator exited with $status, see $log"
fi
grep -q '^xprop: PASS' "$log" || fail "no verdict in $log"
