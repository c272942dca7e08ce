#!/bin/sh
# Usage: SIMULATOR="..." NETLIST_SIMULATOR="..." PLATFORM_DIR=DIR eco/poor_match_1_5.sh SOURCE RTL_ROOT NETLIST WORK_DIR
# SOURCE is the patched copy of the sources, RTL_ROOT holds release 1.5's RTL (the checkout) and NETLIST is 1.5's
# routed netlist. The patched extremes run goes with +poor_match_sad=N, which keeps the block of best SAD N alone
# in the run's two poor-match frames (CONF_SHIFT 0 and 6), for each N of 4,095, 4,096, 8,192, 16,384 and 32,768,
# against four designs, and each run must end as listed:
#   the RTL of RTL_ROOT and NETLIST: 4,095 passes, the others fail on vertex beats of both poor-match frames
#   the patched RTL of SOURCE: every block passes
#   a copy of SOURCE's RTL whose poor-match register loads best_sad >= 4,095: the block of 4,095 fails on vertex
#   beats of both poor-match frames, the others pass
# A run that fails on anything else, or a bench that does not list the selected block, fails the check.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "poor-match: FAIL, $*"
    exit 1
}

[ $# -eq 4 ] || fail "usage: poor_match_1_5.sh SOURCE RTL_ROOT NETLIST WORK_DIR"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${NETLIST_SIMULATOR:-}" ] || fail "NETLIST_SIMULATOR is not set"
[ -d "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not a folder"
source="$(cd "$1" && pwd)" || fail "no folder $1"
rtl_root="$(cd "$2" && pwd)" || fail "no folder $2"
[ -s "$3" ] || fail "no netlist $3"
netlist="$(cd "$(dirname "$3")" && pwd)/$(basename "$3")"
mkdir -p "$4" || fail "cannot make $4"
work="$(cd "$4" && pwd)"
limit="${POOR_MATCH_SECONDS:-900}"
sads="4095 4096 8192 16384 32768"
designs="rtl_1_5 netlist_1_5 patched threshold_4095"

# only the script's own folders are emptied, since the work folder may hold others
rm -rf "$work/bench" "$work/threshold_4095" "$work/runs"
mkdir -p "$work/bench/tb" "$work/runs" || fail "cannot make the folders of $work"

# the patched bench, and its extremes run
cp "$source/design.json" "$work/bench/" || fail "no design.json in $source"
cp -R "$source/model" "$work/bench/" || fail "no model in $source"
cp "$source"/tb/*.sv "$work/bench/tb/" || fail "no bench in $source"
grep -q 'poor_match_sad=' "$work/bench/tb/lme_tb.sv" || fail "the bench of $source takes no +poor_match_sad"
run_line="$(grep -e '+test=extremes ' "$source/tb/runs.txt")" || fail "no extremes run in $source/tb/runs.txt"
[ "$(echo "$run_line" | wc -l)" -eq 1 ] || fail "more than one extremes run in $source/tb/runs.txt"
seed=$(echo "$run_line" | sed -n 's/^.*+seed=\([0-9]*\).*$/\1/p')
[ -n "$seed" ] || fail "no seed in '$run_line'"

# the copy whose threshold is 4,095: one line of the patched lme_best.sv differs
threshold="$work/threshold_4095"
mkdir -p "$threshold"
cp -R "$source/rtl" "$threshold/" || fail "no rtl in $source"
[ "$(grep -c -F 'poor_match <= |best_sad[15:12];' "$source/rtl/lme_best.sv")" -eq 1 ] \
    || fail "$source/rtl/lme_best.sv has no single load of poor_match from best_sad[15:12]"
sed "s/poor_match <= |best_sad\[15:12\];/poor_match <= best_sad >= 16'd4095;/" "$source/rtl/lme_best.sv" \
    >"$threshold/rtl/lme_best.sv"
[ "$(diff "$source/rtl/lme_best.sv" "$threshold/rtl/lme_best.sv" | grep -c '^[<>]')" -eq 2 ] \
    || fail "the threshold copy differs from $source in more or less than one line"
[ "$(diff -rq "$source/rtl" "$threshold/rtl" | wc -l)" -eq 1 ] || fail "the threshold copy differs in other files"
echo "poor-match: threshold copy $threshold/rtl/lme_best.sv:"
diff "$source/rtl/lme_best.sv" "$threshold/rtl/lme_best.sv" | sed 's/^/poor-match:   /'

# the RTL of design.json under a root, with the macro models and the patched bench
rtl_list() {
    {
        ls "$root"/tb/models/*.v
        python3 - "$source/design.json" "$1" "$work/bench" <<'EOF' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
paths = [os.path.join(sys.argv[2], name) for name in design["files"]]
paths += [os.path.join(sys.argv[3], name) for name in design["bench"]["files"]]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
    } >"$2"
}

rtl_list "$rtl_root" "$work/runs/rtl_1_5.f" || fail "cannot list the RTL of $rtl_root"
rtl_list "$source" "$work/runs/patched.f" || fail "cannot list the RTL of $source"
rtl_list "$threshold" "$work/runs/threshold_4095.f" || fail "cannot list the RTL of $threshold"

start=$(date +%s)
for design in rtl_1_5 patched threshold_4095; do
    for sad in $sads; do
        echo "poor-match: extremes run with +poor_match_sad=$sad on $design"
        log="$work/runs/${design}_$sad.log"
        begin=$(date +%s)
        (cd "$work/runs" && exec timeout -k 30 "$limit" $SIMULATOR -f "$work/runs/$design.f" --top lme_tb \
            --seed "$seed" $run_line "+poor_match_sad=$sad") >"$log" 2>&1
        status=$?
        echo "$status $(($(date +%s) - begin))" >"$work/runs/${design}_$sad.status"
    done
done

# the netlist with the bench of one selected block at a time
for sad in $sads; do
    echo "poor-match: extremes run with +poor_match_sad=$sad on $(basename "$netlist")"
    bench="$work/runs/bench_$sad"
    mkdir -p "$bench"
    cp -R "$work/bench/design.json" "$work/bench/model" "$work/bench/tb" "$bench/"
    echo "$run_line +poor_match_sad=$sad" >"$bench/tb/runs.txt"
    BENCH_ROOT="$bench" SIMULATOR="$NETLIST_SIMULATOR" NETLIST_BENCH_JOBS=1 NETLIST_BENCH_SECONDS="$limit" \
        bash "$root/scripts/netlist_bench.sh" "$netlist" "$work/runs/netlist_$sad" >"$work/runs/netlist_$sad.out" 2>&1
    cp "$work/runs/netlist_$sad/extremes.log" "$work/runs/netlist_1_5_$sad.log" 2>/dev/null \
        || echo "no log" >"$work/runs/netlist_1_5_$sad.log"
    cp "$work/runs/netlist_$sad/extremes.status" "$work/runs/netlist_1_5_$sad.status" 2>/dev/null \
        || echo "none 0" >"$work/runs/netlist_1_5_$sad.status"
done
echo "poor-match: runs took $(($(date +%s) - start)) s"

# A run passes on BENCH PASS with exit 0, and fails as it may when every failure is a vertex beat of a
# poor-match frame of the selected block and both frames have one. Anything else is an error.
classify() {
    log="$1"
    sad="$2"
    read -r status seconds <"${log%.log}.status" || status=none
    verdict=ERROR
    detail=""
    frames=$(sed -n "s/^poor_match: frame \([0-9]*\), CONF_SHIFT \([0-9]*\), best SAD \(.*\)\$/\1 \2 \3/p" "$log")
    if [ "$(echo "$frames" | grep -c " $sad in block [0-9]* (")" -ne 2 ] || echo "$frames" | grep -q '), '; then
        detail="the bench does not list the block of $sad alone in two frames"
        return
    fi
    if [ "$status" = 0 ] && ! grep -q 'BENCH FAIL' "$log" && tail -n 5 "$log" | grep -q '^BENCH PASS'; then
        verdict=PASS
        detail="$(grep -m 1 '^run extremes: ' "$log"), $seconds s"
        return
    fi
    failures=$(sed -n 's/^BENCH FAIL: \([0-9]*\) failures.*$/\1/p' "$log")
    if [ -z "$failures" ]; then
        detail="no verdict, exit $status"
        return
    fi
    counted=0
    beats=""
    for frame in $(echo "$frames" | cut -d ' ' -f 1); do
        shift_value=$(echo "$frames" | awk -v f="$frame" '$1 == f {print $2}')
        count=$(grep -v '^BENCH' "$log" | grep -c "vertex beat of frame $frame: ")
        counted=$((counted + count))
        beats="$beats${beats:+, }$count of frame $frame (CONF_SHIFT $shift_value)"
        [ "$count" -gt 0 ] || detail="no failed vertex beat in frame $frame"
    done
    if [ "$counted" -ne "$failures" ]; then
        detail="$failures failures, of which $counted vertex beats of the poor-match frames"
    elif [ -z "$detail" ]; then
        verdict=FAIL
        detail="failed vertex beats: $beats, $seconds s"
    fi
}

expected() {
    case "$1:$2" in
        rtl_1_5:4095 | netlist_1_5:4095 | patched:* | threshold_4095:4096 | threshold_4095:8192 | \
            threshold_4095:16384 | threshold_4095:32768) echo PASS ;;
        *) echo FAIL ;;
    esac
}

wrong=0
: >"$work/table.txt"
for sad in $sads; do
    row="$sad"
    for design in $designs; do
        log="$work/runs/${design}_$sad.log"
        classify "$log" "$sad"
        want=$(expected "$design" "$sad")
        if [ "$verdict" = "$want" ]; then
            echo "poor-match: $sad on $design: $verdict as it must, $detail"
            row="$row $verdict"
        else
            echo "poor-match: $sad on $design: $verdict where it must $(echo "$want" | tr 'A-Z' 'a-z'), $detail, see $log"
            grep -m 3 -i -e 'bench fail' -e 'error' -e 'fatal' "$log" | cut -c 1-300 | sed 's/^/poor-match:   /'
            row="$row $verdict(!)"
            wrong=$((wrong + 1))
        fi
        if [ "$verdict" = FAIL ]; then
            grep -m 1 '^BENCH FAIL at' "$log" | cut -c 1-300 | sed 's/^/poor-match:   /'
        fi
    done
    echo "$row" >>"$work/table.txt"
done

echo "poor-match: best SAD, then 1.5 RTL, 1.5 netlist, patched RTL, threshold-4,095 copy"
sed 's/^/poor-match:   /' "$work/table.txt"
[ "$wrong" -eq 0 ] || fail "$wrong of 20 runs did not end as they must"
echo "poor-match: PASS, from 4,096 on the blocks fail on the RTL of $rtl_root and on $(basename "$netlist") and pass" \
    "on the patched RTL; 4,095 passes on both and fails on the threshold-4,095 copy"
