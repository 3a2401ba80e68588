[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 40
timeout 600

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang cells.sv beq_sync.sv beq_clock_gate.sv beq_clock_mux.sv clocks_original.sv clocks_mutant.sv clocks_hold.sv --top clocks_hold
bad: read_slang cells.sv beq_sync.sv beq_clock_gate.sv beq_clock_mux.sv clocks_original.sv clocks_mutant.sv clocks_hold.sv --top clocks_hold -G MIN_PULSE=8
prep -top clocks_hold

[files]
cells.sv
beq_sync.sv
beq_clock_gate.sv
beq_clock_mux.sv
clocks_original.sv
clocks_mutant.sv
clocks_hold.sv
