// ============================================================================
// scheduler_miter_33.sv : gate_scheduler against its mutant 33
// ============================================================================

module scheduler_miter_33 (
    input  logic         clk,
    input  logic         rst,
    input  logic [63:0]  time_value,
    input  logic         time_valid,
    input  logic         cfg_tx_enable,
    input  logic [15:0]  cfg_class_kind,
    input  logic [7:0]   cfg_class_express,
    input  logic [7:0]   cfg_class_retried,
    input  logic [191:0] cfg_class_interval,
    input  logic         cfg_gate_enable,
    input  logic         cfg_swap_arm,
    input  logic [47:0]  cfg_change_time,
    input  logic [8:0]   cfg_admin_length,
    input  logic         list_request,
    input  logic         list_write,
    input  logic         list_select,
    input  logic [7:0]   list_index,
    input  logic [31:0]  list_write_data,
    input  logic [7:0]   cand_valid,
    input  logic [47:0]  cand_slot,
    input  logic [31:0]  cand_beats,
    input  logic [31:0]  cand_empty,
    input  logic [47:0]  cand_check,
    input  logic [63:0]  send_seq,
    input  logic [7:0]   class_new,
    input  logic [7:0]   class_hold,
    input  logic         link_up,
    input  logic         flush,
    input  logic         job_ready,
    input  logic         preempt_busy,
    input  logic [7:0]   resume_wanted,
    input  logic [2:0]   frame_blocks_sent,
    input  logic [5:0]   preempt_blocks,
    input  logic [3:0]   preempt_tail,
    input  logic [1:0]   preempt_last,
    input  logic         preempt_active,
    input  logic [3:0]   preempt_next,
    input  logic [3:0]   preempt_beats,
    input  logic         preempt_short,
    input  logic [15:0]  lane_fill,
    input  logic         peer_credit_valid,
    input  logic [2:0]   peer_credit_class,
    input  logic [7:0]   peer_credit_total,
    input  logic [7:0]   peer_credit_kept
);

    localparam int NUM_CLASSES = 4;

    typedef struct packed {
        logic        list_acknowledge;
        logic [31:0] list_read_data;
        logic        list_error;
        logic        swap_done;
        logic        swap_pending;
        logic [8:0]  oper_length;
        logic        pick_valid;
        logic [2:0]  pick_class;
        logic [5:0]  pick_slot;
        logic [3:0]  pick_beats;
        logic [3:0]  pick_empty;
        logic [7:0]  pick_seq;
        logic        pick_express;
        logic        pick_retried;
        logic        pick_resume;
        logic        pick_new;
        logic        control_fits;
        logic        start_waiting;
        logic        express_waiting;
    } ports_t;

    ports_t original;
    ports_t mutant;

    gate_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) a (
        .clk                (clk),
        .rst                (rst),
        .time_value         (time_value),
        .time_valid         (time_valid),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_class_kind     (cfg_class_kind),
        .cfg_class_express  (cfg_class_express),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_class_interval (cfg_class_interval),
        .cfg_gate_enable    (cfg_gate_enable),
        .cfg_swap_arm       (cfg_swap_arm),
        .cfg_change_time    (cfg_change_time),
        .cfg_admin_length   (cfg_admin_length),
        .list_request       (list_request),
        .list_write         (list_write),
        .list_select        (list_select),
        .list_index         (list_index),
        .list_write_data    (list_write_data),
        .list_acknowledge   (original.list_acknowledge),
        .list_read_data     (original.list_read_data),
        .list_error         (original.list_error),
        .swap_done          (original.swap_done),
        .swap_pending       (original.swap_pending),
        .oper_length        (original.oper_length),
        .cand_valid         (cand_valid),
        .cand_slot          (cand_slot),
        .cand_beats         (cand_beats),
        .cand_empty         (cand_empty),
        .cand_check         (cand_check),
        .send_seq           (send_seq),
        .class_new          (class_new),
        .class_hold         (class_hold),
        .link_up            (link_up),
        .flush              (flush),
        .job_ready          (job_ready),
        .preempt_busy       (preempt_busy),
        .resume_wanted      (resume_wanted),
        .frame_blocks_sent  (frame_blocks_sent),
        .preempt_blocks     (preempt_blocks),
        .preempt_tail       (preempt_tail),
        .preempt_last       (preempt_last),
        .preempt_active     (preempt_active),
        .preempt_next       (preempt_next),
        .preempt_beats      (preempt_beats),
        .preempt_short      (preempt_short),
        .lane_fill          (lane_fill),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_kept   (peer_credit_kept),
        .pick_valid         (original.pick_valid),
        .pick_class         (original.pick_class),
        .pick_slot          (original.pick_slot),
        .pick_beats         (original.pick_beats),
        .pick_empty         (original.pick_empty),
        .pick_seq           (original.pick_seq),
        .pick_express       (original.pick_express),
        .pick_retried       (original.pick_retried),
        .pick_resume        (original.pick_resume),
        .pick_new           (original.pick_new),
        .control_fits       (original.control_fits),
        .start_waiting      (original.start_waiting),
        .express_waiting    (original.express_waiting)
    );

    gate_scheduler_mutant #(
        .NUM_CLASSES (NUM_CLASSES)
    ) b (
        .clk                (clk),
        .rst                (rst),
        .time_value         (time_value),
        .time_valid         (time_valid),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_class_kind     (cfg_class_kind),
        .cfg_class_express  (cfg_class_express),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_class_interval (cfg_class_interval),
        .cfg_gate_enable    (cfg_gate_enable),
        .cfg_swap_arm       (cfg_swap_arm),
        .cfg_change_time    (cfg_change_time),
        .cfg_admin_length   (cfg_admin_length),
        .list_request       (list_request),
        .list_write         (list_write),
        .list_select        (list_select),
        .list_index         (list_index),
        .list_write_data    (list_write_data),
        .list_acknowledge   (mutant.list_acknowledge),
        .list_read_data     (mutant.list_read_data),
        .list_error         (mutant.list_error),
        .swap_done          (mutant.swap_done),
        .swap_pending       (mutant.swap_pending),
        .oper_length        (mutant.oper_length),
        .cand_valid         (cand_valid),
        .cand_slot          (cand_slot),
        .cand_beats         (cand_beats),
        .cand_empty         (cand_empty),
        .cand_check         (cand_check),
        .send_seq           (send_seq),
        .class_new          (class_new),
        .class_hold         (class_hold),
        .link_up            (link_up),
        .flush              (flush),
        .job_ready          (job_ready),
        .preempt_busy       (preempt_busy),
        .resume_wanted      (resume_wanted),
        .frame_blocks_sent  (frame_blocks_sent),
        .preempt_blocks     (preempt_blocks),
        .preempt_tail       (preempt_tail),
        .preempt_last       (preempt_last),
        .preempt_active     (preempt_active),
        .preempt_next       (preempt_next),
        .preempt_beats      (preempt_beats),
        .preempt_short      (preempt_short),
        .lane_fill          (lane_fill),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_kept   (peer_credit_kept),
        .pick_valid         (mutant.pick_valid),
        .pick_class         (mutant.pick_class),
        .pick_slot          (mutant.pick_slot),
        .pick_beats         (mutant.pick_beats),
        .pick_empty         (mutant.pick_empty),
        .pick_seq           (mutant.pick_seq),
        .pick_express       (mutant.pick_express),
        .pick_retried       (mutant.pick_retried),
        .pick_resume        (mutant.pick_resume),
        .pick_new           (mutant.pick_new),
        .control_fits       (mutant.control_fits),
        .start_waiting      (mutant.start_waiting),
        .express_waiting    (mutant.express_waiting)
    );

    // ------------------------------------------------------------------------
    // Registers that must agree
    // ------------------------------------------------------------------------

    // Every register agrees, except the read data of the gate list macros
    // where it is unused. With SHARED_LISTS the mutant's macros are cut
    // out in the proof script and the mutant reads the original's, which
    // is sound while both drive the same macro pins, and that is asserted.
    logic state_equal;
    logic pins_equal;
    logic read_equal;
    logic read_used_equal;

    always_comb begin
        pins_equal = 1'b1;
        state_equal = a.time_input == b.time_input
                      && a.time_input_valid == b.time_input_valid
                      && a.now_ns == b.now_ns
                      && a.step_ns == b.step_ns
                      && a.oper_bank == b.oper_bank
                      && a.gating_active == b.gating_active
                      && a.current_mask == b.current_mask
                      && a.slot_end == b.slot_end
                      && a.next_index == b.next_index
                      && a.oper_length == b.oper_length
                      && a.next_entry_valid == b.next_entry_valid
                      && a.next_entry == b.next_entry
                      && a.next_fetch_busy == b.next_fetch_busy
                      && a.swap_pending == b.swap_pending
                      && a.swap_entry_valid == b.swap_entry_valid
                      && a.swap_entry == b.swap_entry
                      && a.swap_done == b.swap_done
                      && a.swap_block == b.swap_block
                      && a.slot_settle == b.slot_settle
                      && a.arm_age == b.arm_age
                      && a.slot_over == b.slot_over
                      && a.change_near == b.change_near
                      && a.change_reached == b.change_reached
                      && a.change_low == b.change_low
                      && a.change_high == b.change_high
                      && a.time_high == b.time_high
                      && a.slot_end_next == b.slot_end_next
                      && a.swap_end == b.swap_end
                      && a.next_end_ready == b.next_end_ready
                      && a.swap_end_ready == b.swap_end_ready
                      && a.change_before_end == b.change_before_end
                      && a.access_state == b.access_state
                      && a.list_acknowledge == b.list_acknowledge
                      && a.list_read_data == b.list_read_data
                      && a.list_error == b.list_error
                      && a.slot_end_effective == b.slot_end_effective
                      && a.remain_low == b.remain_low
                      && a.end_high == b.end_high
                      && a.now_high == b.now_high
                      && a.remain_ns == b.remain_ns
                      && a.remain_scaled == b.remain_scaled
                      && a.remain_sixteenth == b.remain_sixteenth
                      && a.window_blocks == b.window_blocks
                      && a.window_less_lanes == b.window_less_lanes
                      && a.pending_blocks == b.pending_blocks
                      && a.room_base == b.room_base
                      && a.room_plain == b.room_plain
                      && a.control_fits == b.control_fits
                      && a.backlog_total == b.backlog_total
                      && a.backlog_ns_low == b.backlog_ns_low
                      && a.backlog_ns_high == b.backlog_ns_high
                      && a.gate_open == b.gate_open
                      && a.shaper_ok == b.shaper_ok
                      && a.credit_ok == b.credit_ok
                      && a.credit_pending == b.credit_pending
                      && a.credit_pending_class == b.credit_pending_class
                      && a.credit_pending_total == b.credit_pending_total
                      && a.pick_valid == b.pick_valid
                      && a.pick_class == b.pick_class
                      && a.pick_slot == b.pick_slot
                      && a.pick_beats == b.pick_beats
                      && a.pick_empty == b.pick_empty
                      && a.pick_seq == b.pick_seq
                      && a.pick_express == b.pick_express
                      && a.pick_retried == b.pick_retried
                      && a.pick_resume == b.pick_resume
                      && a.pick_new == b.pick_new
                      && a.pick_commit == b.pick_commit
                      && a.blocks_sent_last == b.blocks_sent_last
                      && a.commit_open == b.commit_open
                      && a.commit_open_cut == b.commit_open_cut
                      && a.commit_open_tail == b.commit_open_tail
                      && a.start_waiting == b.start_waiting
                      && a.express_waiting == b.express_waiting;
        for (int c = 0; c < 8; c++) begin
            state_equal = state_equal
                          && a.shaper_wait[c] == b.shaper_wait[c]
                          && a.room_reserved[c] == b.room_reserved[c]
                          && a.reserve_blocks[c] == b.reserve_blocks[c]
                          && a.far_total[c] == b.far_total[c]
                          && a.charged[c] == b.charged[c];
        end
        for (int bank = 0; bank < 2; bank++) begin
            state_equal = state_equal
                          && a.ram_tag_stage[bank] == b.ram_tag_stage[bank]
                          && a.ram_tag_return[bank] == b.ram_tag_return[bank];
        end
        for (int bank = 0; bank < 2; bank++) begin
            pins_equal = pins_equal
                         && a.ram_enable[bank] == b.ram_enable[bank]
                         && a.ram_write[bank] == b.ram_write[bank]
                         && a.ram_address[bank] == b.ram_address[bank];
        end
`ifndef SHARED_LISTS
        for (int i = 0; i < 256; i++) begin
            state_equal = state_equal
                          && a.gen_list_ram[0].list_ram.ram.memory[i] == b.gen_list_ram[0].list_ram.ram.memory[i]
                          && a.gen_list_ram[1].list_ram.ram.memory[i] == b.gen_list_ram[1].list_ram.ram.memory[i];
        end
`endif
        read_equal = a.gen_list_ram[0].list_ram.ram.rd_out == b.gen_list_ram[0].list_ram.ram.rd_out
                     && a.gen_list_ram[1].list_ram.ram.rd_out == b.gen_list_ram[1].list_ram.ram.rd_out
                     && a.ram_read_capture[0] == b.ram_read_capture[0]
                     && a.ram_read_capture[1] == b.ram_read_capture[1];
        read_used_equal = (a.ram_tag_stage[0] == 2'd0
                           || a.gen_list_ram[0].list_ram.ram.rd_out == b.gen_list_ram[0].list_ram.ram.rd_out)
                          && (a.ram_tag_stage[1] == 2'd0
                              || a.gen_list_ram[1].list_ram.ram.rd_out == b.gen_list_ram[1].list_ram.ram.rd_out)
                          && (a.ram_tag_return[0] == 2'd0 || a.ram_read_capture[0] == b.ram_read_capture[0])
                          && (a.ram_tag_return[1] == 2'd0 || a.ram_read_capture[1] == b.ram_read_capture[1]);
    end

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    // Both copies power up in the same state, as the draw's own proof starts
    // both from zeros, and are reset in the first cycle.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
            assume (state_equal && read_equal);
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always_comb begin
        if (started) begin
            ports_equal : assert (original == mutant);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // The backlog never falls below zero, so the clamp never acts
`ifndef PORTS_ONLY
    always_comb begin
        if (started) begin
            registers_equal : assert (state_equal);
            macro_pins_equal : assert (pins_equal);
            reads_equal : assert (read_used_equal);
`ifdef BACKLOG_GIVEN
            assume (a.backlog >= 0);
`else
            backlog_held : assert (a.backlog >= 0);
`endif
        end
    end
`endif

endmodule
