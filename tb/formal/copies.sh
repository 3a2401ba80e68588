#!/bin/bash
set -euo pipefail

rtl=$1
out=$2
mkdir -p "$out"

# Replace a line that must occur exactly COUNT times, or stop.
edit() {
  local file=$1 count=$2 from=$3 to=$4
  local found
  found=$(grep -cF -- "$from" "$file" || true)
  if [ "$found" != "$count" ]; then
    echo "$file: expected $count of '$from', found $found"
    exit 1
  fi
  FROM=$from TO=$to perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/g' "$file"
}

# GATED CLOCKS AS ENABLES
# Every unit here runs on one root, so a register behind a clock gate is
# written as a register of the root with the gate's enable. The enable is the
# latched value at the rising edge, which is the value just before it.
for copy in original mutant; do
  cp "$rtl/beq_clocks.sv" "$out/clocks_$copy.sv"
  edit "$out/clocks_$copy.sv" 1 "module beq_clocks (" "module clocks_$copy ("
  edit "$out/clocks_$copy.sv" 1 "always_ff @(posedge clk_fast_gated) begin" \
    "always_ff @(posedge clk_fast) if (fast_enable | scan_mode) begin"
  edit "$out/clocks_$copy.sv" 1 "always_ff @(posedge clk_half) begin" \
    "always_ff @(posedge clk_fast) if (div_count[0] | scan_mode) begin"
  edit "$out/clocks_$copy.sv" 1 "always_ff @(posedge clk_quarter) begin" \
    "always_ff @(posedge clk_fast) if (quarter_enable | scan_mode) begin"

  cp "$rtl/beq_error.sv" "$out/error_$copy.sv"
  edit "$out/error_$copy.sv" 1 "module beq_error (" "module error_$copy ("
  edit "$out/error_$copy.sv" 11 "always_ff @(posedge clk_error) begin" \
    "always_ff @(posedge clk_half) if (error_enable | scan_en) begin"

  cp "$rtl/beq_tap_update.sv" "$out/update_$copy.sv"
  edit "$out/update_$copy.sv" 1 "module beq_tap_update #(" "module update_$copy #("
  edit "$out/update_$copy.sv" 1 "always_ff @(posedge clk_lane) begin" \
    "always_ff @(posedge clk_half) if (lanes_enable | scan_en) begin"
done

for check in clocks:clk_fast_gated clocks:clk_half clocks:clk_quarter error:clk_error update:clk_lane; do
  if grep -q "posedge ${check#*:}" "$out/${check%%:*}_original.sv"; then
    echo "${check%%:*}: a register on ${check#*:} is left"
    exit 1
  fi
done

# MUTANTS
# Each also as a plain copy of the RTL, for tools that take the gates as cells.
mkdir -p "$out/plain"
cp "$rtl/beq_clocks.sv" "$rtl/beq_error.sv" "$rtl/beq_tap_update.sv" "$out/plain/"
for file in clocks_mutant.sv plain/beq_clocks.sv; do
  edit "$out/$file" 1 "hold_delay <= {hold_delay[HOLD_STAGES-2:0], ~released};" \
    "hold_delay <= {hold_delay[HOLD_STAGES-2:0], 1'b1};"
done
for file in error_mutant.sv plain/beq_error.sv; do
  edit "$out/$file" 1 "| (|cordic_phase) | (|settle);" "| (|cordic_phase);"
done
for file in update_mutant.sv plain/beq_tap_update.sv; do
  edit "$out/$file" 1 "{acc_yy_imag, acc_yy_real} <= '0;" \
    "{acc_yy_imag, acc_yy_real} <= (k == 1) ? {20'h00400, 20'h00000} : '0;"
done

cp "$rtl/beq_sync.sv" "$rtl/beq_clock_gate.sv" "$rtl/beq_clock_mux.sv" "$rtl/beq_csa_tree.sv" \
  "$rtl/beq_fir_array.sv" "$rtl/beq_replay.sv" "$rtl/beq_sequencer.sv" "$out/"
