# ============================================================================
# queue_26.sby : equivalence of mutant 26 by k-induction
# ============================================================================

[tasks]
proof
broken
unconstrained

[options]
proof: mode prove
proof: depth 1
broken: mode bmc
broken: depth 8
unconstrained: mode bmc
unconstrained: depth 10

[engines]
smtbmc yices

[script]
proof: read_slang --top queue_miter_26 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_26.sv queue_miter_26.sv
broken: read_slang -D BROKEN_ORDER --top queue_miter_26 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_26.sv queue_miter_26.sv
unconstrained: read_slang -D PORTS_ONLY --top queue_miter_26 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_26.sv queue_miter_26.sv
prep -top queue_miter_26
memory_map
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_64x28.sv
rtl/descriptor_ram.sv
rtl/queue_manager.sv
build/formal/mutants/queue_manager_26.sv
formal/queue_miter_26.sv
