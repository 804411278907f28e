# ============================================================================
# scheduler_33.sby : equivalence of mutant 33 by k-induction
# ============================================================================

[tasks]
proof
unconstrained
caught

[options]
proof: mode prove
proof: depth 2
unconstrained: mode bmc
unconstrained: depth 10
caught: mode bmc
caught: depth 10

[engines]
smtbmc yices

[script]
proof: read_slang --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv scheduler_miter_33.sv
unconstrained: read_slang -D PORTS_ONLY --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv scheduler_miter_33.sv
caught: read_slang -D PORTS_ONLY --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_1.sv scheduler_miter_33.sv
prep -top scheduler_miter_33
memory_map
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_256x32.sv
rtl/gate_list_ram.sv
rtl/gate_scheduler.sv
proof: build/formal/mutants/gate_scheduler_33.sv
unconstrained: build/formal/mutants/gate_scheduler_33.sv
caught: build/formal/mutants/gate_scheduler_1.sv
formal/scheduler_miter_33.sv
