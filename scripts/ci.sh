#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
CI_SIGNOFF_ONLY=${CI_SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
logs=$BUILD_DIR/ci
mkdir -p "$logs"
passed=0
failed=0

duration() {
    printf '%dm%02ds' $(($1 / 60)) $(($1 % 60))
}

# one counted test: a name, then the command, with its output in the log
run_test() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=FAIL
    if "$@" >"$logs/$name.log" 2>&1; then
        verdict=PASS
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-4s  %-16s %8s  %s\n' "$verdict" "$name" "$(duration $((SECONDS - start)))" "$logs/$name.log"
}

# a sign-off run passes only with exit 0 and no failing verdict on its last line
signoff_step() {
    local config=$1
    shift
    local output status
    output=$(signoff run "$config" -j 4 "$@" 2>&1)
    status=$?
    printf '%s\n' "$output"
    [ "$status" -eq 0 ] || return 1
    ! printf '%s\n' "$output" | awk 'NF { line = $0 } END { print line }' | grep -Eq '^SIGNOFF (FAIL|ERROR)'
}

# the flow through detailed routing, then the routed database timed with its extracted parasitics: setup at SS and
# hold at FF, in func and in shift, four sessions side by side at ROUTED_THREADS threads each (8 in all, as the
# flow's). The gate runs even when the timing fails, so that the log shows every item; a missing result fails it.
ROUTED_THREADS=${ROUTED_THREADS:-2}
flow_step() {
    local timing=0
    make route BUILD_DIR="$BUILD_DIR" || return 1
    make -j4 routed-timing BUILD_DIR="$BUILD_DIR" ROUTED_THREADS="$ROUTED_THREADS" || timing=1
    python3 scripts/flow_gate.py "$BUILD_DIR/lme/flow/logs/asap7/lme/base" \
        --routed-timing "$BUILD_DIR/lme/routed_timing" || return 1
    return "$timing"
}

# the sign-off configuration names a macro abstract from the technology copy
make platform BUILD_DIR=build >"$logs/platform.log" 2>&1 || { echo "platform set-up failed, see $logs/platform.log"; exit 1; }

run_test signoff signoff_step signoff/lme.toml --only "$CI_SIGNOFF_ONLY" --out "$BUILD_DIR/signoff/lme"
run_test check-reset make check-reset BUILD_DIR="$BUILD_DIR"
run_test flow flow_step
run_test check-spares make check-spares BUILD_DIR="$BUILD_DIR" SPARES_DB="$BUILD_DIR/lme/flow/results/asap7/lme/base/5_route.odb"
run_test signoff-early signoff_step signoff/lme.toml --early "$BUILD_DIR/lme/placed.def" --out "$BUILD_DIR/signoff/lme.early"
run_test check-floorplan make check-floorplan BUILD_DIR="$BUILD_DIR"
run_test equiv make equiv BUILD_DIR="$BUILD_DIR"

echo "total $(duration $SECONDS)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
