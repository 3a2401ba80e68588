[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 16
timeout 600

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang cells.sv beq_clock_gate.sv error_original.sv error_mutant.sv error_stale.sv --top error_stale
bad: read_slang cells.sv beq_clock_gate.sv error_original.sv error_mutant.sv error_stale.sv --top error_stale -G FIRST_UNCOUNTED=0
prep -top error_stale
memory_map -rom-only
opt -fast

[files]
cells.sv
beq_clock_gate.sv
error_original.sv
error_mutant.sv
error_stale.sv
