#!/bin/sh
# Usage: SIMULATOR="..." TWO_STATE_SIMULATOR="..." RESET_NETLIST=synth.v scripts/reset_wide.sh WORK_DIR LIST...
# RESET_WIDE_SEEDS lists the seeds (default 1 2 3) and RESET_FRAME the frame (default 256x208). Each seed is
# one four-state run in WORK_DIR/seed_N, which must see the vector buffer wrap and every grid bank hold more
# than one vertex row.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

[ $# -ge 2 ] || { echo "reset wide: FAIL, usage: $0 WORK_DIR LIST..."; exit 1; }
work="$1"
shift
seeds="${RESET_WIDE_SEEDS:-1 2 3}"
frame="${RESET_FRAME:-256x208}"
[ -n "$seeds" ] || { echo "reset wide: FAIL, no seed"; exit 1; }

failed=0
runs=0
for seed in $seeds; do
    runs=$((runs + 1))
    output=$(RESET_SEED=$seed RESET_FRAME=$frame RESET_FILLS=x RESET_PLUSARGS="+large ${RESET_PLUSARGS:-}" \
        sh "$root/scripts/reset_check.sh" "$work/seed_$seed" "$@")
    status=$?
    printf '%s\n' "$output" | grep -v -e '^reset loads: ' -e '^reset kept: ' -e '^reset: PASS, 1 runs'
    [ "$status" -eq 0 ] || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "reset wide: FAIL, $failed of $runs runs on a $frame frame failed"
    exit 1
fi
echo "reset wide: PASS, $runs runs on a $frame frame with seeds $seeds"
