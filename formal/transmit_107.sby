# ============================================================================
# transmit_107.sby : mutant 107 with the scheduler, replay unit and framer
# ============================================================================

[tasks]
proof
broken
reach

[options]
proof: mode prove
proof: depth 2
broken: mode bmc
broken: depth 6
reach: mode cover
reach: depth 12

[engines]
smtbmc yices

[script]
proof: read_slang --top transmit_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv replay_control.sv crc8_block.sv crc32_beat.sv tx_framer.sv transmit_miter_107.sv
broken: read_slang -D BROKEN_CLEAR --top transmit_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv replay_control.sv crc8_block.sv crc32_beat.sv tx_framer.sv transmit_miter_107.sv
reach: read_slang -D REACH --top transmit_miter_107 fakeram7_64x28.sv descriptor_ram.sv queue_manager.sv queue_manager_107.sv fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv replay_control.sv crc8_block.sv crc32_beat.sv tx_framer.sv transmit_miter_107.sv
prep -top transmit_miter_107
delete w:scheduler_b.gen_list_ram?0?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
delete w:scheduler_b.gen_list_ram?1?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
connect -set scheduler_b.gen_list_ram[0].list_ram.ram.rd_out scheduler_a.gen_list_ram[0].list_ram.ram.rd_out
connect -set scheduler_b.gen_list_ram[1].list_ram.ram.rd_out scheduler_a.gen_list_ram[1].list_ram.ram.rd_out
opt_clean
memory_map
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_64x28.sv
rtl/descriptor_ram.sv
rtl/queue_manager.sv
build/formal/mutants/queue_manager_107.sv
tb/models/fakeram7_256x32.sv
rtl/gate_list_ram.sv
rtl/gate_scheduler.sv
rtl/replay_control.sv
rtl/crc8_block.sv
rtl/crc32_beat.sv
rtl/tx_framer.sv
formal/transmit_miter_107.sv
