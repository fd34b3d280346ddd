#!/bin/bash
set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: frame_status_proof.sh REFERENCE OUT CLOCK_GATE UNIT" >&2
    exit 2
fi
reference=$1
out=$2
clock_gate=$3
unit=$4
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log" "$work/proof.log"
mkdir -p "$work/in"

# reference counter as the golden, the unit as the candidate
# Both go through the same synthesis, which proves each netlist equal to its source and keeps
# the names of the registers and clock gates that pair them.
synthesize() {
    local name=$1 top=$2
    shift 2
    $SYNTH --top "$top" --lib "$lib" --threads 4 --same-polarity -o "$work/in/$name.v" "$@" \
        >"$work/$name.log" 2>&1 \
        || { tail -n 20 "$work/$name.log"; echo "FAIL frame-status proof: $top was not synthesized"; exit 1; }
    grep -q 'PROOF-001.*proved' "$work/$name.log" \
        || { echo "FAIL frame-status proof: synthesis of $top did not prove its netlist"; exit 1; }
}
synthesize ref gsp_frame_status_ref "$clock_gate" "$reference"
synthesize unit gsp_frame_status "$clock_gate" "$unit"

# Registers are paired one to one by name, so the claim holds from every state of the flops,
# also those that no short run reaches, such as an active count one below its top.
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/unit.v']
verilog_design1_top: 'gsp_frame_status_ref'
verilog_design2_top: 'gsp_frame_status'
liberty_files: ['$lib']
registers: paired
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: 4
budget_wall_s: 600
JOB

cd "$work"
$EQUIV --config job.yaml >proof.log 2>&1
code=$?
grep -h 'Verdict' proof.log
# The checker pairs by function where names differ, which would prove a renamed register too.
if [ $code -eq 0 ]; then
    renamed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["registers"]["renamed_count"])' report.json) \
        || { echo "FAIL frame-status proof: no renamed count in $work/report.json"; exit 1; }
    if [ "$renamed" != 0 ]; then
        echo "FAIL frame-status proof: $renamed registers were paired by function, not by name, see $work/report.json"
        exit 1
    fi
fi
case $code in
    0) echo "PASS frame-status proof: gsp_frame_status equals the reference counter register by register" ;;
    1) echo "FAIL frame-status proof: gsp_frame_status differs from the reference counter, see $work/proof.log" ;;
    *) echo "FAIL frame-status proof: no answer (exit $code), see $work/proof.log" ;;
esac
exit $code
