#!/bin/bash
set -euo pipefail

netlist=$1
work=$2
top=$3
params=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
libs+=($lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib)
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
param_args=()
for param in $params; do param_args+=(-G "$param"); done

# reference without the scan outputs, which the RTL ties low
"$SYNTH_EXE" ref --top "$top" "${lib_args[@]}" "${param_args[@]}" --remove-port scan_out --all-boxes \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist without its scan outputs
sed -e '/^ *scan_out,$/d' -e '/^ *output \[15:0\] scan_out;$/d' -e 's/(scan_out\[[0-9]*\])/()/' \
  "$netlist" > "$work/in/net.v"
if [ -d "${SYNTH_STAGES:-}" ]; then cp -r "$SYNTH_STAGES" "$work/in/stages"; fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_fast', 'clk_cap']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -d "$work/in/stages" ]; then echo "hints: ['in/stages']"; fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-1800}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
set +e
"$EQCHECK_EXE" --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -15 eqcheck.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the designs differ" ;;
  2) echo "equivalence: FAILED, no answer within the budget" ;;
  *) echo "equivalence: FAILED, the check could not run (exit $status)" ;;
esac
exit $status
