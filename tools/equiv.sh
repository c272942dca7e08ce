#!/bin/sh
# usage: tools/equiv.sh WORK_DIR PLATFORM_DIR NETLIST STAGES_DIR RTL_FILES..   (CLOCKS="clk pclk")
set -eu

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real work folder with every input in in/
work=$(realpath -m "$1")
platform=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
shift 4
clocks=${CLOCKS:?CLOCKS is not set}

rm -rf "$work"
mkdir -p "$work/in"

# slow corner libraries, as in synthesis
lib=$platform/lib/NLDM
libraries=""
for kind in AO INVBUF OA SIMPLE SEQ; do
    for flavour in RVT LVT; do
        libraries="$libraries $(ls "$lib"/asap7sc7p5t_${kind}_${flavour}_SS_nldm_*.lib*)"
    done
done
for memory in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128; do
    libraries="$libraries $lib/$memory.lib"
done

# reference without the scan outputs, which the RTL ties to 0
lib_options=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
done
gatesyn ref --top lme $lib_options --remove-port scan_out --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" >"$work/ref.log" 2>&1 ||
    { tail -20 "$work/ref.log"; exit 1; }

# netlist copy with scan_out turned into a wire
perl -0pe 's{^(\s*module\s+lme\s*\()([^;]*?)\)\s*;}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"}me;
           s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m' \
    "$netlist" >"$work/in/net.v"
if grep -q 'output.*scan_out' "$work/in/net.v"; then
    echo "equiv: scan_out is still an output of the netlist copy"
    exit 1
fi

quoted() {
    printf "'%s'\n" "$@" | paste -sd, - | sed 's/,/, /g'
}

# every clock is listed and scan shift is held off. Two clocks need control_rule
# off, which leaves glitches and crossings to the sign-off
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lme'
verilog_design2_top: 'lme'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: 4
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
EOF

# only exit 0 is a proof, and 2 (no answer) can hide a real fault
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) >"$work/eqcheck.out" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep 'Verdict:' "$work/eqcheck.out" | sed 's/^.*Verdict: /equiv: /' | cut -c1-300
echo "equiv: eqcheck exit $status after ${seconds} s, logs in $work"
exit $status
