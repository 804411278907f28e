# ============================================================================
# scheduler_33.sby : equivalence of mutant 33 by k-induction
# ============================================================================

[tasks]
proof
backlog_given
unconstrained
caught

[options]
proof: mode prove
proof: depth 2
backlog_given: mode prove
backlog_given: depth 2
unconstrained: mode bmc
unconstrained: depth 10
caught: mode bmc
caught: depth 10

[engines]
smtbmc yices

[script]
proof: read_slang -D SHARED_LISTS --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv scheduler_miter_33.sv
backlog_given: read_slang -D BACKLOG_GIVEN -D SHARED_LISTS --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv scheduler_miter_33.sv
unconstrained: read_slang -D PORTS_ONLY --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv scheduler_miter_33.sv
caught: read_slang -D PORTS_ONLY --top scheduler_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_1.sv scheduler_miter_33.sv
prep -top scheduler_miter_33
proof: delete w:b.gen_list_ram?0?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
proof: delete w:b.gen_list_ram?1?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
proof: connect -set b.gen_list_ram[0].list_ram.ram.rd_out a.gen_list_ram[0].list_ram.ram.rd_out
proof: connect -set b.gen_list_ram[1].list_ram.ram.rd_out a.gen_list_ram[1].list_ram.ram.rd_out
proof: opt_clean
backlog_given: delete w:b.gen_list_ram?0?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
backlog_given: delete w:b.gen_list_ram?1?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
backlog_given: connect -set b.gen_list_ram[0].list_ram.ram.rd_out a.gen_list_ram[0].list_ram.ram.rd_out
backlog_given: connect -set b.gen_list_ram[1].list_ram.ram.rd_out a.gen_list_ram[1].list_ram.ram.rd_out
backlog_given: opt_clean
memory_map
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_256x32.sv
rtl/gate_list_ram.sv
rtl/gate_scheduler.sv
proof: build/formal/mutants/gate_scheduler_33.sv
backlog_given: build/formal/mutants/gate_scheduler_33.sv
unconstrained: build/formal/mutants/gate_scheduler_33.sv
caught: build/formal/mutants/gate_scheduler_1.sv
formal/scheduler_miter_33.sv
