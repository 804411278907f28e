# ============================================================================
# transmit_33.sby : mutant 33 with the framers and link state
# ============================================================================

[tasks]
proof
walk
count
walk_broken
count_broken

[options]
proof: mode prove
proof: depth 2
walk: mode prove
walk: depth 1
count: mode prove
count: depth 1
walk_broken: mode bmc
walk_broken: depth 12
count_broken: mode bmc
count_broken: depth 3

[engines]
smtbmc yices

[script]
proof: read_slang -D SHARED_LISTS --top transmit_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv fakeram_256x64.sv frame_store_ram.sv frame_store.sv crc8_block.sv crc32_beat.sv tx_framer.sv replay_control.sv transmit_miter_33.sv
walk: read_slang -D SHARED_LISTS -D BACKLOG_ONLY -D WALK --top transmit_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv fakeram_256x64.sv frame_store_ram.sv frame_store.sv crc8_block.sv crc32_beat.sv tx_framer.sv replay_control.sv transmit_miter_33.sv
count: read_slang -D SHARED_LISTS -D BACKLOG_ONLY -D COUNT --top transmit_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv fakeram_256x64.sv frame_store_ram.sv frame_store.sv crc8_block.sv crc32_beat.sv tx_framer.sv replay_control.sv transmit_miter_33.sv
walk_broken: read_slang -D SHARED_LISTS -D BACKLOG_ONLY -D WALK -D BROKEN_QUEUE --top transmit_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv fakeram_256x64.sv frame_store_ram.sv frame_store.sv crc8_block.sv crc32_beat.sv tx_framer.sv replay_control.sv transmit_miter_33.sv
count_broken: read_slang -D SHARED_LISTS -D BACKLOG_ONLY -D COUNT -D BROKEN_COUNT --top transmit_miter_33 fakeram7_256x32.sv gate_list_ram.sv gate_scheduler.sv gate_scheduler_33.sv fakeram_256x64.sv frame_store_ram.sv frame_store.sv crc8_block.sv crc32_beat.sv tx_framer.sv replay_control.sv transmit_miter_33.sv
prep -top transmit_miter_33
proof: delete w:b.gen_list_ram?0?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
proof: delete w:b.gen_list_ram?1?.list_ram.ram.rd_out %ci1:+$dff[Q] t:$dff %i
proof: connect -set b.gen_list_ram[0].list_ram.ram.rd_out a.gen_list_ram[0].list_ram.ram.rd_out
proof: connect -set b.gen_list_ram[1].list_ram.ram.rd_out a.gen_list_ram[1].list_ram.ram.rd_out
~proof: cutpoint w:a.gate_open w:a.shaper_ok w:a.credit_ok w:a.room_plain w:a.control_fits w:a.commit_open w:a.commit_open_cut w:a.commit_open_tail w:a.start_waiting
~proof: cutpoint w:framer_a.control_kind w:framer_a.control_class w:framer_a.control_nak w:framer_a.control_repeat w:framer_a.mid_frame w:framer_a.preempt_open w:framer_a.control_budget w:framer_a.starts_owed w:framer_a.fill_held
opt_clean
memory_map
# room_reserved is an array, kept as a memory until memory_map, so it is cut after it
~proof: cutpoint w:a.room_reserved?*?
opt -fast
setundef -anyseq

[files]
tb/models/fakeram7_256x32.sv
rtl/gate_list_ram.sv
rtl/gate_scheduler.sv
build/formal/mutants/gate_scheduler_33.sv
tb/models/fakeram_256x64.sv
rtl/frame_store_ram.sv
rtl/frame_store.sv
rtl/crc8_block.sv
rtl/crc32_beat.sv
rtl/tx_framer.sv
rtl/replay_control.sv
formal/transmit_miter_33.sv
