#!/bin/bash
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
sources=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# reference without the scan outputs
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
$SYNTH ref --top gsp "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

python3 tools/scan_outputs_as_wires.py "$netlist" "$work/in/gsp.v"
cp -r "$stages" "$work/in/stages"

# Synthesis drops register bits that no output reads, such as the rounded-off low bits of the
# products, so registers are compared free against the reference rather than paired.
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/gsp.v', 'in/ref.v.boxes']
verilog_design1_top: 'gsp'
verilog_design2_top: 'gsp'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: $EQUIV_WALL_S
EOF

cd "$work"
$EQUIV --config job.yaml
