[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 8
timeout 600

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang cells.sv beq_clock_gate.sv beq_csa_tree.sv beq_fir_array.sv beq_replay.sv beq_sync.sv replay_framing.sv --top replay_framing
bad: read_slang cells.sv beq_clock_gate.sv beq_csa_tree.sv beq_fir_array.sv beq_replay.sv beq_sync.sv replay_framing.sv --top replay_framing -G AFTER_RESET=0
prep -top replay_framing
memory_map -rom-only
opt -fast

[files]
cells.sv
beq_clock_gate.sv
beq_csa_tree.sv
beq_fir_array.sv
beq_replay.sv
beq_sync.sv
replay_framing.sv
