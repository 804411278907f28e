// ============================================================================
// transmit_miter_33.sv : gate_scheduler and mutant 33 with their framers
// ============================================================================

module transmit_miter_33 (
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
    input  logic [15:0]  cfg_ack_interval,
    input  logic [15:0]  cfg_replay_timeout,
    input  logic         cfg_restart,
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
    input  logic [15:0]  lane_fill,
    input  logic [3:0]   lane_space,
    input  logic [3:0]   lane_low,
    input  logic         peer_credit_valid,
    input  logic [2:0]   peer_credit_class,
    input  logic [7:0]   peer_credit_total,
    input  logic [7:0]   peer_credit_kept,
    input  logic [7:0]   tag_time,
    input  logic         peer_ack_valid,
    input  logic         peer_ack_nak,
    input  logic [2:0]   peer_ack_class,
    input  logic [7:0]   peer_ack_seq,
    input  logic         peer_init_valid,
    input  logic         peer_init_ack,
    input  logic         peer_init_waiting,
    input  logic [7:0]   peer_init_tag,
    input  logic [7:0]   peer_init_echo,
    input  logic         replay_pick_valid,
    input  logic [2:0]   replay_pick_class,
    input  logic         replay_pick_resume,
    input  logic         replay_pick_new,
    input  logic [7:0]   rx_ack_pending,
    input  logic [7:0]   rx_nak_pending,
    input  logic [63:0]  rx_expected_seq,
    input  logic [63:0]  rx_credit_total,
    input  logic         store_write_valid,
    input  logic [5:0]   store_write_slot,
    input  logic [3:0]   store_write_beat,
    input  logic [127:0] store_write_data,
    input  logic         store_write_last,
    input  logic [2:0]   store_write_class,
    input  logic [3:0]   store_write_empty,
    input  logic         stored_hold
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

    typedef struct packed {
        logic        job_ready;
        logic        preempt_busy;
        logic [7:0]  resume_wanted;
        logic [2:0]  frame_blocks_sent;
        logic [5:0]  preempt_blocks;
        logic [3:0]  preempt_tail;
        logic [1:0]  preempt_last;
        logic        preempt_active;
        logic [3:0]  preempt_next;
        logic [3:0]  preempt_beats;
        logic        preempt_short;
    } walker_t;

    typedef struct packed {
        logic        valid;
        logic [5:0]  slot;
        logic [3:0]  beat;
    } store_read_t;

    typedef struct packed {
        logic         valid;
        logic [127:0] data;
    } store_return_t;

    ports_t        original;
    ports_t        mutant;
    walker_t       walker_a;
    walker_t       walker_b;
    store_read_t   store_read_a;
    store_read_t   store_read_b;
    store_return_t store_return_a;
    store_return_t store_return_b;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    // One replay_control drives the link state of both copies. Its pick
    // inputs are free and its sequence outputs are not used, because the
    // link state does not depend on the picks, so the schedulers keep
    // free sequence inputs.
    logic       link_up;
    logic       flush;
    logic       init_ack;
    logic [7:0] own_tag;
    logic [7:0] far_tag;
    logic       init_answer;
    logic       init_answered_a;
    logic       init_answered_b;

    replay_control #(
        .NUM_CLASSES (NUM_CLASSES)
    ) replay (
        .clk                (clk),
        .rst                (rst),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_restart        (cfg_restart),
        .tag_time           (tag_time),
        .pick_valid         (replay_pick_valid),
        .pick_class         (replay_pick_class),
        .pick_resume        (replay_pick_resume),
        .pick_new           (replay_pick_new),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_nak       (peer_ack_nak),
        .peer_ack_class     (peer_ack_class),
        .peer_ack_seq       (peer_ack_seq),
        .peer_init_valid    (peer_init_valid),
        .peer_init_ack      (peer_init_ack),
        .peer_init_waiting  (peer_init_waiting),
        .peer_init_tag      (peer_init_tag),
        .peer_init_echo     (peer_init_echo),
        .send_seq           (),
        .class_new          (),
        .class_hold         (),
        .release_valid      (),
        .release_class      (),
        .release_count      (),
        .rewind             (),
        .link_up            (link_up),
        .link_restart       (),
        .flush              (flush),
        .init_ack           (init_ack),
        .own_tag            (own_tag),
        .far_tag            (far_tag),
        .init_answer        (init_answer),
        .init_answered      (init_answered_a),
        .clear_tx_frames    (1'b0),
        .clear_replays      (1'b0),
        .clear_nak_drops    (1'b0),
        .cnt_tx_frames      (),
        .cnt_replays        (),
        .cnt_nak_drops      ()
    );

    // ------------------------------------------------------------------------
    // Schedulers
    // ------------------------------------------------------------------------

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
        .job_ready          (walker_a.job_ready),
        .preempt_busy       (walker_a.preempt_busy),
        .resume_wanted      (walker_a.resume_wanted),
        .frame_blocks_sent  (walker_a.frame_blocks_sent),
        .preempt_blocks     (walker_a.preempt_blocks),
        .preempt_tail       (walker_a.preempt_tail),
        .preempt_last       (walker_a.preempt_last),
        .preempt_active     (walker_a.preempt_active),
        .preempt_next       (walker_a.preempt_next),
        .preempt_beats      (walker_a.preempt_beats),
        .preempt_short      (walker_a.preempt_short),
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
        .job_ready          (walker_b.job_ready),
        .preempt_busy       (walker_b.preempt_busy),
        .resume_wanted      (walker_b.resume_wanted),
        .frame_blocks_sent  (walker_b.frame_blocks_sent),
        .preempt_blocks     (walker_b.preempt_blocks),
        .preempt_tail       (walker_b.preempt_tail),
        .preempt_last       (walker_b.preempt_last),
        .preempt_active     (walker_b.preempt_active),
        .preempt_next       (walker_b.preempt_next),
        .preempt_beats      (walker_b.preempt_beats),
        .preempt_short      (walker_b.preempt_short),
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
    // Framers and frame store read ports
    // ------------------------------------------------------------------------

    // Each scheduler feeds its own framer. The frame stores take free
    // writes, and only their read return timing reaches the framers.
    tx_framer #(
        .NUM_CLASSES (NUM_CLASSES)
    ) framer_a (
        .clk               (clk),
        .rst               (rst),
        .cfg_ack_interval  (cfg_ack_interval),
        .cfg_class_retried (cfg_class_retried),
        .pick_valid        (a.pick_valid),
        .pick_class        (a.pick_class),
        .pick_slot         (a.pick_slot),
        .pick_beats        (a.pick_beats),
        .pick_empty        (a.pick_empty),
        .pick_seq          (a.pick_seq),
        .pick_express      (a.pick_express),
        .pick_retried      (a.pick_retried),
        .pick_resume       (a.pick_resume),
        .control_fits      (a.control_fits),
        .start_waiting     (a.start_waiting),
        .express_waiting   (a.express_waiting),
        .job_ready         (walker_a.job_ready),
        .preempt_busy      (walker_a.preempt_busy),
        .resume_wanted     (walker_a.resume_wanted),
        .frame_blocks_sent (walker_a.frame_blocks_sent),
        .preempt_blocks    (walker_a.preempt_blocks),
        .preempt_tail      (walker_a.preempt_tail),
        .preempt_last      (walker_a.preempt_last),
        .preempt_active    (walker_a.preempt_active),
        .preempt_next      (walker_a.preempt_next),
        .preempt_beats     (walker_a.preempt_beats),
        .preempt_short     (walker_a.preempt_short),
        .busy_valid        (),
        .busy_slots        (),
        .done_valid        (),
        .done_class        (),
        .cut_classes       (),
        .read_valid        (store_read_a.valid),
        .read_slot         (store_read_a.slot),
        .read_beat         (store_read_a.beat),
        .read_data_valid   (store_return_a.valid),
        .read_data         (store_return_a.data),
        .link_up           (link_up),
        .flush             (flush),
        .init_ack          (init_ack),
        .own_tag           (own_tag),
        .far_tag           (far_tag),
        .init_answer       (init_answer),
        .init_answered     (init_answered_a),
        .rx_ack_pending    (rx_ack_pending),
        .rx_nak_pending    (rx_nak_pending),
        .rx_expected_seq   (rx_expected_seq),
        .rx_credit_total   (rx_credit_total),
        .ack_sent          (),
        .lane_space        (lane_space),
        .lane_low          (lane_low),
        .lane_fill         (lane_fill),
        .lane_block_valid  (),
        .lane_block        ()
    );

    frame_store store_a (
        .clk             (clk),
        .rst             (rst),
        .write_valid     (store_write_valid),
        .write_slot      (store_write_slot),
        .write_beat      (store_write_beat),
        .write_data      (store_write_data),
        .write_last      (store_write_last),
        .write_class     (store_write_class),
        .write_empty     (store_write_empty),
        .write_ready     (),
        .stored_valid    (),
        .stored_class    (),
        .stored_slot     (),
        .stored_beats    (),
        .stored_empty    (),
        .stored_hold     (stored_hold),
        .read_valid      (store_read_a.valid),
        .read_slot       (store_read_a.slot),
        .read_beat       (store_read_a.beat),
        .read_data_valid (store_return_a.valid),
        .read_data       (store_return_a.data)
    );

    tx_framer #(
        .NUM_CLASSES (NUM_CLASSES)
    ) framer_b (
        .clk               (clk),
        .rst               (rst),
        .cfg_ack_interval  (cfg_ack_interval),
        .cfg_class_retried (cfg_class_retried),
        .pick_valid        (b.pick_valid),
        .pick_class        (b.pick_class),
        .pick_slot         (b.pick_slot),
        .pick_beats        (b.pick_beats),
        .pick_empty        (b.pick_empty),
        .pick_seq          (b.pick_seq),
        .pick_express      (b.pick_express),
        .pick_retried      (b.pick_retried),
        .pick_resume       (b.pick_resume),
        .control_fits      (b.control_fits),
        .start_waiting     (b.start_waiting),
        .express_waiting   (b.express_waiting),
        .job_ready         (walker_b.job_ready),
        .preempt_busy      (walker_b.preempt_busy),
        .resume_wanted     (walker_b.resume_wanted),
        .frame_blocks_sent (walker_b.frame_blocks_sent),
        .preempt_blocks    (walker_b.preempt_blocks),
        .preempt_tail      (walker_b.preempt_tail),
        .preempt_last      (walker_b.preempt_last),
        .preempt_active    (walker_b.preempt_active),
        .preempt_next      (walker_b.preempt_next),
        .preempt_beats     (walker_b.preempt_beats),
        .preempt_short     (walker_b.preempt_short),
        .busy_valid        (),
        .busy_slots        (),
        .done_valid        (),
        .done_class        (),
        .cut_classes       (),
        .read_valid        (store_read_b.valid),
        .read_slot         (store_read_b.slot),
        .read_beat         (store_read_b.beat),
        .read_data_valid   (store_return_b.valid),
        .read_data         (store_return_b.data),
        .link_up           (link_up),
        .flush             (flush),
        .init_ack          (init_ack),
        .own_tag           (own_tag),
        .far_tag           (far_tag),
        .init_answer       (init_answer),
        .init_answered     (init_answered_b),
        .rx_ack_pending    (rx_ack_pending),
        .rx_nak_pending    (rx_nak_pending),
        .rx_expected_seq   (rx_expected_seq),
        .rx_credit_total   (rx_credit_total),
        .ack_sent          (),
        .lane_space        (lane_space),
        .lane_low          (lane_low),
        .lane_fill         (lane_fill),
        .lane_block_valid  (),
        .lane_block        ()
    );

    frame_store store_b (
        .clk             (clk),
        .rst             (rst),
        .write_valid     (store_write_valid),
        .write_slot      (store_write_slot),
        .write_beat      (store_write_beat),
        .write_data      (store_write_data),
        .write_last      (store_write_last),
        .write_class     (store_write_class),
        .write_empty     (store_write_empty),
        .write_ready     (),
        .stored_valid    (),
        .stored_class    (),
        .stored_slot     (),
        .stored_beats    (),
        .stored_empty    (),
        .stored_hold     (stored_hold),
        .read_valid      (store_read_b.valid),
        .read_slot       (store_read_b.slot),
        .read_beat       (store_read_b.beat),
        .read_data_valid (store_return_b.valid),
        .read_data       (store_return_b.data)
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

    // Framer and read return registers. The beat data, CRC and lane
    // registers are left out, since no decision of the walker reads them.
    logic walkers_equal;

    always_comb begin
        walkers_equal = framer_a.job_count == framer_b.job_count
                        && framer_a.preempt_jobs == framer_b.preempt_jobs
                        && framer_a.resume_queued == framer_b.resume_queued
                        && framer_a.job_ready == framer_b.job_ready
                        && framer_a.active == framer_b.active
                        && framer_a.active_valid == framer_b.active_valid
                        && framer_a.active_next == framer_b.active_next
                        && framer_a.active_first == framer_b.active_first
                        && framer_a.active_resumed == framer_b.active_resumed
                        && framer_a.held == framer_b.held
                        && framer_a.held_valid == framer_b.held_valid
                        && framer_a.held_next == framer_b.held_next
                        && framer_a.tag_pipe_valid == framer_b.tag_pipe_valid
                        && framer_a.beat_write == framer_b.beat_write
                        && framer_a.beat_read == framer_b.beat_read
                        && framer_a.beat_count == framer_b.beat_count
                        && framer_a.beat_credits == framer_b.beat_credits
                        && framer_a.fill_held == framer_b.fill_held
                        && framer_a.control_kind == framer_b.control_kind
                        && framer_a.control_class == framer_b.control_class
                        && framer_a.control_nak == framer_b.control_nak
                        && framer_a.control_repeat == framer_b.control_repeat
                        && framer_a.frame_blocks_sent == framer_b.frame_blocks_sent
                        && framer_a.mid_frame == framer_b.mid_frame
                        && framer_a.preempt_open == framer_b.preempt_open
                        && framer_a.control_budget == framer_b.control_budget
                        && framer_a.starts_owed == framer_b.starts_owed
                        && framer_a.preempt_blocks == framer_b.preempt_blocks
                        && framer_a.preempt_tail == framer_b.preempt_tail
                        && framer_a.preempt_last == framer_b.preempt_last
                        && framer_a.preempt_sent == framer_b.preempt_sent
                        && framer_a.preempt_epoch == framer_b.preempt_epoch
                        && framer_a.ack_sent == framer_b.ack_sent
                        && framer_a.ack_recent == framer_b.ack_recent
                        && framer_a.credit_dirty == framer_b.credit_dirty
                        && framer_a.credit_changed == framer_b.credit_changed
                        && framer_a.credit_sent_pulse == framer_b.credit_sent_pulse
                        && framer_a.round_timer == framer_b.round_timer
                        && framer_a.repeat_due == framer_b.repeat_due
                        && framer_a.round_owed == framer_b.round_owed
                        && framer_a.credit_due == framer_b.credit_due
                        && store_a.read_stage_valid == store_b.read_stage_valid
                        && store_a.read_select_valid == store_b.read_select_valid
                        && store_a.read_data_valid == store_b.read_data_valid;
        for (int i = 0; i < 4; i++) begin
            walkers_equal = walkers_equal && framer_a.job_entry[i] == framer_b.job_entry[i];
        end
        for (int i = 0; i < 3; i++) begin
            walkers_equal = walkers_equal && framer_a.tag_pipe[i] == framer_b.tag_pipe[i];
        end
        for (int i = 0; i < 5; i++) begin
            walkers_equal = walkers_equal && framer_a.beat_tag[i] == framer_b.beat_tag[i];
        end
        for (int c = 0; c < 8; c++) begin
            walkers_equal = walkers_equal && framer_a.credit_sent[c] == framer_b.credit_sent[c];
        end
    end

    // ------------------------------------------------------------------------
    // Blocks owed by the framer
    // ------------------------------------------------------------------------

    // Frame blocks (START, data and END) that the original's framer has
    // still to pass to the lanes, counted as the scheduler's commit and
    // the framer's frame_blocks_sent count them. RESUME blocks count in
    // neither.
    function automatic logic [9:0] frame_size(input logic [3:0] beats, input logic [3:0] empty);
        return {5'd0, beats, 1'b0} + 10'd3 + {9'd0, !empty[3]};
    endfunction

    function automatic logic [9:0] frame_rest(input logic [3:0] beats, input logic [3:0] next,
                                              input logic [3:0] empty, input logic first);
        return {5'd0, 4'(beats - next), 1'b0} + 10'd2 + {9'd0, !empty[3]} + {9'd0, first};
    endfunction

    function automatic logic [9:0] beat_size(input logic first, input logic last, input logic [3:0] empty);
        return 10'd1 + {9'd0, first} + {9'd0, last} + {9'd0, !(last && empty[3])};
    endfunction

    // The blocks owed are kept in four ledgers, one for each stage of the
    // walk, moved by the framer's own events, and in running totals of
    // two ledgers at a time. Each ledger is compared with its stage, and
    // each total with its two parts, on its own, because one sum over the
    // whole walk defeats the solver.
    logic [9:0] pushed;
    logic [9:0] popped;
    logic [9:0] issued;
    logic [9:0] arrived;
    logic [9:0] taken;
    logic [9:0] owed_queue;
    logic [9:0] owed_source;
    logic [9:0] owed_pipe;
    logic [9:0] owed_ring;
    logic [9:0] owed_total;
    logic [9:0] owed_walk;
    logic [9:0] owed_beats;

    always_comb begin
        pushed  = (framer_a.job_push && !a.pick_resume) ? frame_size(a.pick_beats, a.pick_empty) : '0;
        popped  = (framer_a.job_pop && !framer_a.job_head.resume)
                  ? frame_size(framer_a.job_head.beats, framer_a.job_head.empty) : '0;
        issued  = framer_a.issue ? beat_size(framer_a.issue_tag.first, framer_a.issue_tag.last,
                                             framer_a.issue_tag.empty) : '0;
        arrived = framer_a.beat_arrives ? beat_size(framer_a.arrival_tag.first, framer_a.arrival_tag.last,
                                                    framer_a.arrival_tag.empty) : '0;
        taken   = framer_a.beat_taken ? beat_size(framer_a.stage_tag.first, framer_a.stage_tag.last,
                                                  framer_a.stage_tag.empty) : '0;
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            owed_queue  <= '0;
            owed_source <= '0;
            owed_pipe   <= '0;
            owed_ring   <= '0;
            owed_total  <= '0;
            owed_walk   <= '0;
            owed_beats  <= '0;
        end else begin
            owed_queue  <= owed_queue + pushed - popped;
            owed_source <= owed_source + popped - issued;
            owed_pipe   <= owed_pipe + issued - arrived;
            owed_ring   <= owed_ring + arrived - taken;
            owed_total  <= owed_total + {4'd0, a.pick_commit} - {7'd0, framer_a.frame_count};
            owed_walk   <= owed_walk + popped - taken;
            owed_beats  <= owed_beats + issued - taken;
        end
    end

    // Each stage as it stands
    logic [9:0] queue_blocks;
    logic [9:0] source_blocks;
    logic [9:0] pipe_blocks;
    logic [9:0] ring_blocks;
    logic [2:0] read_place;
    logic [2:0] pipe_beats;
    logic [2:0] queued_large;
    logic       queued_plain;
    logic       large_then_plain;
    logic       active_large;

    always_comb begin
        queue_blocks = '0;
        for (int i = 0; i < 4; i++) begin
            if (3'(i) < framer_a.job_count && !framer_a.job_entry[i].resume) begin
                queue_blocks = queue_blocks + frame_size(framer_a.job_entry[i].beats, framer_a.job_entry[i].empty);
            end
        end

        source_blocks = '0;
        if (framer_a.active_valid) begin
            source_blocks = source_blocks + frame_rest(framer_a.active.beats, framer_a.active_next,
                                                       framer_a.active.empty, framer_a.active_first);
        end
        if (framer_a.held_valid) begin
            source_blocks = source_blocks + frame_rest(framer_a.held.beats, framer_a.held_next,
                                                       framer_a.held.empty, 1'b0);
        end

        pipe_blocks = '0;
        pipe_beats  = '0;
        for (int i = 0; i < 3; i++) begin
            if (framer_a.tag_pipe_valid[i]) begin
                pipe_blocks = pipe_blocks + beat_size(framer_a.tag_pipe[i].first, framer_a.tag_pipe[i].last,
                                                      framer_a.tag_pipe[i].empty);
                pipe_beats  = pipe_beats + 3'd1;
            end
        end

        read_place = '0;
        for (int k = 0; k < 5; k++) begin
            if (framer_a.beat_read[k]) begin
                read_place = 3'(k);
            end
        end
        ring_blocks = '0;
        for (int k = 0; k < 5; k++) begin
            logic [2:0] offset;
            offset = (3'(k) >= read_place) ? 3'(k) - read_place : 3'(k) + 3'd5 - read_place;
            if (offset < framer_a.beat_count) begin
                ring_blocks = ring_blocks + beat_size(framer_a.beat_tag[k].first, framer_a.beat_tag[k].last,
                                                      framer_a.beat_tag[k].empty);
            end
        end

        // Preemptable frames of five beats or more
        queued_large     = '0;
        queued_plain     = 1'b0;
        large_then_plain = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (3'(i) < framer_a.job_count && !framer_a.job_entry[i].express && !framer_a.job_entry[i].resume) begin
                if (queued_large != '0) begin
                    large_then_plain = 1'b1;
                end
                queued_plain = 1'b1;
                if (framer_a.job_entry[i].beats >= 4'd4) begin
                    queued_large = queued_large + 3'd1;
                end
            end
        end
        active_large = framer_a.active_valid && !framer_a.active.express && framer_a.active.beats >= 4'd4;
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
`ifndef BACKLOG_ONLY
            assume (state_equal && read_equal && walkers_equal);
`endif
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always_comb begin
        if (started) begin
`ifndef BACKLOG_ONLY
            ports_equal : assert (original == mutant);
`endif
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // The scheduler's pending count is the framer's blocks owed plus the
    // blocks reported in this cycle, so the backlog is never below zero.
    // The walk facts hold without the count. With COUNT the count is
    // proved alone, from the four walk facts it reads, taken as proved by
    // the task with WALK, because the whole set in one query runs out of
    // time.
`ifdef COUNT
    `define WALK_FACT assume
`else
    `define WALK_FACT assert
`endif

    always_comb begin
        if (started) begin
`ifndef BACKLOG_ONLY
            registers_equal : assert (state_equal);
            macro_pins_equal : assert (pins_equal);
            reads_equal : assert (read_used_equal);
            framers_equal : assert (walkers_equal);
`endif

            // Count
`ifndef WALK
            backlog_held : assert (a.backlog >= 0);
`ifdef BROKEN_COUNT
            pending_owed : assert ({1'b0, a.pending_blocks} == owed_total + {7'd0, framer_a.frame_blocks_sent} + 10'd1);
`else
            pending_owed : assert ({1'b0, a.pending_blocks} == owed_total + {7'd0, framer_a.frame_blocks_sent});
`endif
`endif

            // Walk facts the count reads
            sent_counted : `WALK_FACT ({7'd0, framer_a.frame_count} == taken);
            total_bounded : `WALK_FACT (owed_total <= 10'd202 && framer_a.frame_blocks_sent <= 3'd4);
            commit_size : `WALK_FACT (a.pick_commit == ((a.pick_valid && !a.pick_resume)
                                                        ? 6'(frame_size(a.pick_beats, a.pick_empty)) : 6'd0));
            flush_down : `WALK_FACT (!(replay.flush && replay.link_up));

`ifndef COUNT
            // Ledgers
`ifdef BROKEN_QUEUE
            queue_owed : assert (owed_queue == queue_blocks + {9'd0, framer_a.job_count != 3'd0});
`else
            queue_owed : assert (owed_queue == queue_blocks);
`endif
            source_owed : assert (owed_source == source_blocks);
            pipe_owed : assert (owed_pipe == pipe_blocks);
            ring_owed : assert (owed_ring == ring_blocks);
            ledgers_bounded : assert (owed_queue <= 10'd102 && owed_source <= 10'd68 && owed_pipe <= 10'd12
                                      && owed_ring <= 10'd20);
            total_split : assert (owed_total == owed_queue + owed_walk);
            walk_split : assert (owed_walk == owed_source + owed_beats);
            beats_split : assert (owed_beats == owed_pipe + owed_ring);
            splits_bounded : assert (owed_walk <= 10'd100 && owed_beats <= 10'd32);

            // Job queue
            jobs_bounded : assert (framer_a.job_count <= 3'd3);
            jobs_room : assert (!a.pick_valid || framer_a.job_count <= 3'd2);
            jobs_ready : assert (!framer_a.job_ready || framer_a.job_count <= 3'd1);

            // Walk positions
            active_place : assert (!framer_a.active_valid
                                   || (framer_a.active_next <= framer_a.active.beats
                                       && framer_a.active_first == (framer_a.active_next == 4'd0)));
            held_place : assert (!framer_a.held_valid
                                 || (framer_a.held_next <= framer_a.held.beats && framer_a.held_next >= 4'd4));

            // Beat buffer and read return
            beat_places : assert ({1'b0, framer_a.beat_credits} + {1'b0, pipe_beats} + {1'b0, framer_a.beat_count}
                                  == 4'd5);
            read_onehot : assert (framer_a.beat_read != '0 && (framer_a.beat_read & (framer_a.beat_read - 5'd1)) == '0);
            write_place : assert (framer_a.beat_write
                                  == 5'(({framer_a.beat_read, framer_a.beat_read} << framer_a.beat_count) >> 5));
            return_timed : assert ((!framer_a.tag_pipe_valid[0] || store_a.read_stage_valid)
                                   && (!framer_a.tag_pipe_valid[1] || store_a.read_select_valid)
                                   && (!framer_a.tag_pipe_valid[2] || store_a.read_data_valid));

            // One preemptable frame of five beats or more at a time
            large_counted : assert (framer_a.preempt_jobs == queued_large);
            large_first : assert (!large_then_plain);
            held_alone : assert (!framer_a.held_valid || !(framer_a.active_valid && !framer_a.active.express));
            large_alone : assert (!(framer_a.held_valid || active_large) || !queued_plain);
            plain_pick : assert (!(a.pick_valid && !a.pick_express && !a.pick_resume)
                                 || (!framer_a.held_valid && !active_large && queued_large == '0));
`endif
        end
    end

endmodule
