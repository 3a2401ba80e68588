#!/bin/bash
set -euo pipefail

# Usage: eqcheck_survivor.sh WORK UNIT CLOCK RESET CONSTANTS ORIGINAL MUTANT [FILES...]
# with RESET and CONSTANTS as 'name: value'. eqcheck holds inputs only at
# constants, so the stimulus rules of a survivor's argument can't be given.
work=$1
unit=$2
clock=$3
reset=$4
constants=$5
original=$6
mutant=$7
shift 7

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

"$SYNTH_EXE" ref --top "$unit" "${lib_args[@]}" --all-boxes \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$original" "$@" > "$work/ref.log" 2>&1

# the mutant, which keeps the module name
mkdir -p "$work/src"
cp "$mutant" "$work/src/mutant.sv"
"$SYNTH_EXE" --top "$unit" "${lib_args[@]}" --threads 4 --same-polarity \
  -o "$work/in/net.v" "$work/src/mutant.sv" "$@" > "$work/synth.log" 2>&1

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['$clock']"
  echo "reset: {$reset}"
  echo "reset_cycles: ${RESET_CYCLES:-3}"
  echo "control_rule: off"
  echo "constants: {$constants}"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-300}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
set +e
"$EQCHECK_EXE" --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -15 eqcheck.log
echo "eqcheck exit $status"
exit $status
