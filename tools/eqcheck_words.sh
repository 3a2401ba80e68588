#!/bin/bash
set -euo pipefail

netlist=$1
words=$2
work=$3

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

# both without the scan outputs, which the RTL ties low
sed -e '2s/ scan_out,//' -e '/^  output \[15:0\] scan_out;$/d' -e '/^  wire \[15:0\] scan_out;$/d' \
  -e '/^  assign scan_out = /d' "$words" > "$work/in/words.v"
sed -e '/^ *scan_out,$/d' -e '/^ *output \[15:0\] scan_out;$/d' -e 's/(scan_out\[[0-9]*\])/()/' \
  "$netlist" > "$work/in/net.v"
if grep -q scan_out "$work/in/words.v" "$work/in/net.v"; then
  echo "equivalence: FAILED, the scan outputs could not be taken off"
  exit 5
fi

{
  echo "input_paths: ['in/words.v', 'in/net.v']"
  echo "verilog_design1_top: 'dogfish_beq'"
  echo "verilog_design2_top: 'dogfish_beq'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "registers: paired"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: words"
  echo "clock: ['clk_fast', 'clk_cap']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-1800}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
set +e
"$EQCHECK_EXE" --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep "Verdict:" eqcheck.log || tail -5 eqcheck.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the designs differ" ;;
  2) echo "equivalence: FAILED, no answer within the budget" ;;
  *) echo "equivalence: FAILED, the check could not run (exit $status)" ;;
esac
exit $status
