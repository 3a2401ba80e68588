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
prove: read_slang beq_sequencer.sv sequencer_load.sv --top sequencer_load
bad: read_slang beq_sequencer.sv sequencer_load.sv --top sequencer_load -G AFTER_RESET=0
prep -top sequencer_load
memory_map -rom-only
opt -fast

[files]
beq_sequencer.sv
sequencer_load.sv
