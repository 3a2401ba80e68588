[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 4
timeout 600

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang cells.sv beq_clock_gate.sv update_original.sv update_mutant.sv update_reset.sv --top update_reset
bad: read_slang cells.sv beq_clock_gate.sv update_original.sv update_mutant.sv update_reset.sv --top update_reset -G AFTER_LOAD=0
prep -top update_reset
memory_map -rom-only
opt -fast

[files]
cells.sv
beq_clock_gate.sv
update_original.sv
update_mutant.sv
update_reset.sv
