# ============================================================================
# queue_107.sby : equivalence of mutant 107 by k-induction
# ============================================================================

[tasks]
proof
reach
unconstrained

[options]
proof: mode prove
proof: depth 2
reach: mode cover
reach: depth 8
unconstrained: mode bmc
unconstrained: depth 10

[engines]
smtbmc yices

[script]
proof: read_slang -D FREES_ONLY_QUEUED --top queue_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv queue_miter_107.sv
reach: read_slang -D FREES_ONLY_QUEUED -D REACH -D PORTS_ONLY --top queue_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv queue_miter_107.sv
unconstrained: read_slang -D PORTS_ONLY --top queue_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv queue_miter_107.sv
prep -top queue_miter_107
memory_map
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_64x28.sv
rtl/descriptor_ram.sv
rtl/queue_manager.sv
build/formal/mutants/queue_manager_107.sv
formal/queue_miter_107.sv
