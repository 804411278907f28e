// ============================================================================
// transmit_miter_107.sv : queue_manager and mutant 107 with their neighbours
// ============================================================================

module transmit_miter_107 (
    input  logic         clk,
    input  logic         rst,
    input  logic         alloc_take,
    input  logic         return_valid,
    input  logic [5:0]   return_slot,
    input  logic         enqueue_valid,
    input  logic [2:0]   enqueue_class,
    input  logic [5:0]   enqueue_slot,
    input  logic [3:0]   enqueue_beats,
    input  logic [3:0]   enqueue_empty,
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
    input  logic [7:0]   rx_ack_pending,
    input  logic [7:0]   rx_nak_pending,
    input  logic [63:0]  rx_expected_seq,
    input  logic [63:0]  rx_credit_total,
    input  logic         read_data_valid,
    input  logic [127:0] read_data
);

    localparam int NUM_CLASSES = 4;
    localparam int CLASS       = 2;

    typedef struct packed {
        logic        alloc_valid;
        logic [5:0]  alloc_slot;
        logic [6:0]  free_count;
        logic        enqueue_full;
        logic [7:0]  cand_valid;
        logic [47:0] cand_slot;
        logic [31:0] cand_beats;
        logic [31:0] cand_empty;
        logic [47:0] cand_check;
        logic        released_valid;
        logic [2:0]  released_class;
    } ports_t;

    typedef struct packed {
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
    } scheduler_t;

    typedef struct packed {
        logic [63:0] send_seq;
        logic [7:0]  class_new;
        logic [7:0]  class_hold;
        logic        release_valid;
        logic [2:0]  release_class;
        logic [6:0]  release_count;
        logic [7:0]  rewind;
        logic        link_up;
        logic        flush;
        logic        init_ack;
        logic [7:0]  own_tag;
        logic [7:0]  far_tag;
        logic        init_answer;
    } replay_t;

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
        logic [5:0]  busy_valid;
        logic [35:0] busy_slots;
        logic        done_valid;
        logic [2:0]  done_class;
        logic [7:0]  cut_classes;
        logic        init_answered;
    } framer_t;

    ports_t     original;
    ports_t     mutant;
    scheduler_t from_scheduler_a;
    scheduler_t from_scheduler_b;
    replay_t    from_replay_a;
    replay_t    from_replay_b;
    framer_t    from_framer_a;
    framer_t    from_framer_b;

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    queue_manager #(
        .NUM_CLASSES (NUM_CLASSES)
    ) a (
        .clk            (clk),
        .rst            (rst),
        .alloc_valid    (original.alloc_valid),
        .alloc_slot     (original.alloc_slot),
        .free_count     (original.free_count),
        .alloc_take     (alloc_take),
        .return_valid   (return_valid),
        .return_slot    (return_slot),
        .enqueue_valid  (enqueue_valid),
        .enqueue_class  (enqueue_class),
        .enqueue_slot   (enqueue_slot),
        .enqueue_beats  (enqueue_beats),
        .enqueue_empty  (enqueue_empty),
        .enqueue_full   (original.enqueue_full),
        .cand_valid     (original.cand_valid),
        .cand_slot      (original.cand_slot),
        .cand_beats     (original.cand_beats),
        .cand_empty     (original.cand_empty),
        .cand_check     (original.cand_check),
        .pick_valid     (from_scheduler_a.pick_valid),
        .pick_class     (from_scheduler_a.pick_class),
        .pick_slot      (from_scheduler_a.pick_slot),
        .pick_resume    (from_scheduler_a.pick_resume),
        .release_valid  (from_replay_a.release_valid),
        .release_class  (from_replay_a.release_class),
        .release_count  (from_replay_a.release_count),
        .done_valid     (from_framer_a.done_valid),
        .done_class     (from_framer_a.done_class),
        .rewind         (from_replay_a.rewind),
        .flush          (from_replay_a.flush),
        .cut_classes    (from_framer_a.cut_classes),
        .busy_valid     (from_framer_a.busy_valid),
        .busy_slots     (from_framer_a.busy_slots),
        .released_valid (original.released_valid),
        .released_class (original.released_class)
    );

    queue_manager_mutant #(
        .NUM_CLASSES (NUM_CLASSES)
    ) b (
        .clk            (clk),
        .rst            (rst),
        .alloc_valid    (mutant.alloc_valid),
        .alloc_slot     (mutant.alloc_slot),
        .free_count     (mutant.free_count),
        .alloc_take     (alloc_take),
        .return_valid   (return_valid),
        .return_slot    (return_slot),
        .enqueue_valid  (enqueue_valid),
        .enqueue_class  (enqueue_class),
        .enqueue_slot   (enqueue_slot),
        .enqueue_beats  (enqueue_beats),
        .enqueue_empty  (enqueue_empty),
        .enqueue_full   (mutant.enqueue_full),
        .cand_valid     (mutant.cand_valid),
        .cand_slot      (mutant.cand_slot),
        .cand_beats     (mutant.cand_beats),
        .cand_empty     (mutant.cand_empty),
        .cand_check     (mutant.cand_check),
        .pick_valid     (from_scheduler_b.pick_valid),
        .pick_class     (from_scheduler_b.pick_class),
        .pick_slot      (from_scheduler_b.pick_slot),
        .pick_resume    (from_scheduler_b.pick_resume),
        .release_valid  (from_replay_b.release_valid),
        .release_class  (from_replay_b.release_class),
        .release_count  (from_replay_b.release_count),
        .done_valid     (from_framer_b.done_valid),
        .done_class     (from_framer_b.done_class),
        .rewind         (from_replay_b.rewind),
        .flush          (from_replay_b.flush),
        .cut_classes    (from_framer_b.cut_classes),
        .busy_valid     (from_framer_b.busy_valid),
        .busy_slots     (from_framer_b.busy_slots),
        .released_valid (mutant.released_valid),
        .released_class (mutant.released_class)
    );

    // ------------------------------------------------------------------------
    // Neighbours
    // ------------------------------------------------------------------------

    // Each copy drives its own scheduler, replay unit and framer, since
    // its candidates reach all three through the picks.
    gate_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) scheduler_a (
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
        .list_acknowledge   (),
        .list_read_data     (),
        .list_error         (),
        .swap_done          (),
        .swap_pending       (),
        .oper_length        (),
        .cand_valid         (original.cand_valid),
        .cand_slot          (original.cand_slot),
        .cand_beats         (original.cand_beats),
        .cand_empty         (original.cand_empty),
        .cand_check         (original.cand_check),
        .send_seq           (from_replay_a.send_seq),
        .class_new          (from_replay_a.class_new),
        .class_hold         (from_replay_a.class_hold),
        .link_up            (from_replay_a.link_up),
        .flush              (from_replay_a.flush),
        .job_ready          (from_framer_a.job_ready),
        .preempt_busy       (from_framer_a.preempt_busy),
        .resume_wanted      (from_framer_a.resume_wanted),
        .frame_blocks_sent  (from_framer_a.frame_blocks_sent),
        .preempt_blocks     (from_framer_a.preempt_blocks),
        .preempt_tail       (from_framer_a.preempt_tail),
        .preempt_last       (from_framer_a.preempt_last),
        .preempt_active     (from_framer_a.preempt_active),
        .preempt_next       (from_framer_a.preempt_next),
        .preempt_beats      (from_framer_a.preempt_beats),
        .preempt_short      (from_framer_a.preempt_short),
        .lane_fill          (lane_fill),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_kept   (peer_credit_kept),
        .pick_valid         (from_scheduler_a.pick_valid),
        .pick_class         (from_scheduler_a.pick_class),
        .pick_slot          (from_scheduler_a.pick_slot),
        .pick_beats         (from_scheduler_a.pick_beats),
        .pick_empty         (from_scheduler_a.pick_empty),
        .pick_seq           (from_scheduler_a.pick_seq),
        .pick_express       (from_scheduler_a.pick_express),
        .pick_retried       (from_scheduler_a.pick_retried),
        .pick_resume        (from_scheduler_a.pick_resume),
        .pick_new           (from_scheduler_a.pick_new),
        .control_fits       (from_scheduler_a.control_fits),
        .start_waiting      (from_scheduler_a.start_waiting),
        .express_waiting    (from_scheduler_a.express_waiting)
    );

    gate_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) scheduler_b (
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
        .list_acknowledge   (),
        .list_read_data     (),
        .list_error         (),
        .swap_done          (),
        .swap_pending       (),
        .oper_length        (),
        .cand_valid         (mutant.cand_valid),
        .cand_slot          (mutant.cand_slot),
        .cand_beats         (mutant.cand_beats),
        .cand_empty         (mutant.cand_empty),
        .cand_check         (mutant.cand_check),
        .send_seq           (from_replay_b.send_seq),
        .class_new          (from_replay_b.class_new),
        .class_hold         (from_replay_b.class_hold),
        .link_up            (from_replay_b.link_up),
        .flush              (from_replay_b.flush),
        .job_ready          (from_framer_b.job_ready),
        .preempt_busy       (from_framer_b.preempt_busy),
        .resume_wanted      (from_framer_b.resume_wanted),
        .frame_blocks_sent  (from_framer_b.frame_blocks_sent),
        .preempt_blocks     (from_framer_b.preempt_blocks),
        .preempt_tail       (from_framer_b.preempt_tail),
        .preempt_last       (from_framer_b.preempt_last),
        .preempt_active     (from_framer_b.preempt_active),
        .preempt_next       (from_framer_b.preempt_next),
        .preempt_beats      (from_framer_b.preempt_beats),
        .preempt_short      (from_framer_b.preempt_short),
        .lane_fill          (lane_fill),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_kept   (peer_credit_kept),
        .pick_valid         (from_scheduler_b.pick_valid),
        .pick_class         (from_scheduler_b.pick_class),
        .pick_slot          (from_scheduler_b.pick_slot),
        .pick_beats         (from_scheduler_b.pick_beats),
        .pick_empty         (from_scheduler_b.pick_empty),
        .pick_seq           (from_scheduler_b.pick_seq),
        .pick_express       (from_scheduler_b.pick_express),
        .pick_retried       (from_scheduler_b.pick_retried),
        .pick_resume        (from_scheduler_b.pick_resume),
        .pick_new           (from_scheduler_b.pick_new),
        .control_fits       (from_scheduler_b.control_fits),
        .start_waiting      (from_scheduler_b.start_waiting),
        .express_waiting    (from_scheduler_b.express_waiting)
    );

    replay_control #(
        .NUM_CLASSES (NUM_CLASSES)
    ) replay_a (
        .clk                (clk),
        .rst                (rst),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_restart        (cfg_restart),
        .tag_time           (tag_time),
        .pick_valid         (from_scheduler_a.pick_valid),
        .pick_class         (from_scheduler_a.pick_class),
        .pick_resume        (from_scheduler_a.pick_resume),
        .pick_new           (from_scheduler_a.pick_new),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_nak       (peer_ack_nak),
        .peer_ack_class     (peer_ack_class),
        .peer_ack_seq       (peer_ack_seq),
        .peer_init_valid    (peer_init_valid),
        .peer_init_ack      (peer_init_ack),
        .peer_init_waiting  (peer_init_waiting),
        .peer_init_tag      (peer_init_tag),
        .peer_init_echo     (peer_init_echo),
        .send_seq           (from_replay_a.send_seq),
        .class_new          (from_replay_a.class_new),
        .class_hold         (from_replay_a.class_hold),
        .release_valid      (from_replay_a.release_valid),
        .release_class      (from_replay_a.release_class),
        .release_count      (from_replay_a.release_count),
        .rewind             (from_replay_a.rewind),
        .link_up            (from_replay_a.link_up),
        .link_restart       (),
        .flush              (from_replay_a.flush),
        .init_ack           (from_replay_a.init_ack),
        .own_tag            (from_replay_a.own_tag),
        .far_tag            (from_replay_a.far_tag),
        .init_answer        (from_replay_a.init_answer),
        .init_answered      (from_framer_a.init_answered),
        .clear_tx_frames    (1'b0),
        .clear_replays      (1'b0),
        .clear_nak_drops    (1'b0),
        .cnt_tx_frames      (),
        .cnt_replays        (),
        .cnt_nak_drops      ()
    );

    replay_control #(
        .NUM_CLASSES (NUM_CLASSES)
    ) replay_b (
        .clk                (clk),
        .rst                (rst),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_restart        (cfg_restart),
        .tag_time           (tag_time),
        .pick_valid         (from_scheduler_b.pick_valid),
        .pick_class         (from_scheduler_b.pick_class),
        .pick_resume        (from_scheduler_b.pick_resume),
        .pick_new           (from_scheduler_b.pick_new),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_nak       (peer_ack_nak),
        .peer_ack_class     (peer_ack_class),
        .peer_ack_seq       (peer_ack_seq),
        .peer_init_valid    (peer_init_valid),
        .peer_init_ack      (peer_init_ack),
        .peer_init_waiting  (peer_init_waiting),
        .peer_init_tag      (peer_init_tag),
        .peer_init_echo     (peer_init_echo),
        .send_seq           (from_replay_b.send_seq),
        .class_new          (from_replay_b.class_new),
        .class_hold         (from_replay_b.class_hold),
        .release_valid      (from_replay_b.release_valid),
        .release_class      (from_replay_b.release_class),
        .release_count      (from_replay_b.release_count),
        .rewind             (from_replay_b.rewind),
        .link_up            (from_replay_b.link_up),
        .link_restart       (),
        .flush              (from_replay_b.flush),
        .init_ack           (from_replay_b.init_ack),
        .own_tag            (from_replay_b.own_tag),
        .far_tag            (from_replay_b.far_tag),
        .init_answer        (from_replay_b.init_answer),
        .init_answered      (from_framer_b.init_answered),
        .clear_tx_frames    (1'b0),
        .clear_replays      (1'b0),
        .clear_nak_drops    (1'b0),
        .cnt_tx_frames      (),
        .cnt_replays        (),
        .cnt_nak_drops      ()
    );

    tx_framer #(
        .NUM_CLASSES (NUM_CLASSES)
    ) framer_a (
        .clk               (clk),
        .rst               (rst),
        .cfg_ack_interval  (cfg_ack_interval),
        .cfg_class_retried (cfg_class_retried),
        .pick_valid        (from_scheduler_a.pick_valid),
        .pick_class        (from_scheduler_a.pick_class),
        .pick_slot         (from_scheduler_a.pick_slot),
        .pick_beats        (from_scheduler_a.pick_beats),
        .pick_empty        (from_scheduler_a.pick_empty),
        .pick_seq          (from_scheduler_a.pick_seq),
        .pick_express      (from_scheduler_a.pick_express),
        .pick_retried      (from_scheduler_a.pick_retried),
        .pick_resume       (from_scheduler_a.pick_resume),
        .control_fits      (from_scheduler_a.control_fits),
        .start_waiting     (from_scheduler_a.start_waiting),
        .express_waiting   (from_scheduler_a.express_waiting),
        .job_ready         (from_framer_a.job_ready),
        .preempt_busy      (from_framer_a.preempt_busy),
        .resume_wanted     (from_framer_a.resume_wanted),
        .frame_blocks_sent (from_framer_a.frame_blocks_sent),
        .preempt_blocks    (from_framer_a.preempt_blocks),
        .preempt_tail      (from_framer_a.preempt_tail),
        .preempt_last      (from_framer_a.preempt_last),
        .preempt_active    (from_framer_a.preempt_active),
        .preempt_next      (from_framer_a.preempt_next),
        .preempt_beats     (from_framer_a.preempt_beats),
        .preempt_short     (from_framer_a.preempt_short),
        .busy_valid        (from_framer_a.busy_valid),
        .busy_slots        (from_framer_a.busy_slots),
        .done_valid        (from_framer_a.done_valid),
        .done_class        (from_framer_a.done_class),
        .cut_classes       (from_framer_a.cut_classes),
        .read_valid        (),
        .read_slot         (),
        .read_beat         (),
        .read_data_valid   (read_data_valid),
        .read_data         (read_data),
        .link_up           (from_replay_a.link_up),
        .flush             (from_replay_a.flush),
        .init_ack          (from_replay_a.init_ack),
        .own_tag           (from_replay_a.own_tag),
        .far_tag           (from_replay_a.far_tag),
        .init_answer       (from_replay_a.init_answer),
        .init_answered     (from_framer_a.init_answered),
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

    tx_framer #(
        .NUM_CLASSES (NUM_CLASSES)
    ) framer_b (
        .clk               (clk),
        .rst               (rst),
        .cfg_ack_interval  (cfg_ack_interval),
        .cfg_class_retried (cfg_class_retried),
        .pick_valid        (from_scheduler_b.pick_valid),
        .pick_class        (from_scheduler_b.pick_class),
        .pick_slot         (from_scheduler_b.pick_slot),
        .pick_beats        (from_scheduler_b.pick_beats),
        .pick_empty        (from_scheduler_b.pick_empty),
        .pick_seq          (from_scheduler_b.pick_seq),
        .pick_express      (from_scheduler_b.pick_express),
        .pick_retried      (from_scheduler_b.pick_retried),
        .pick_resume       (from_scheduler_b.pick_resume),
        .control_fits      (from_scheduler_b.control_fits),
        .start_waiting     (from_scheduler_b.start_waiting),
        .express_waiting   (from_scheduler_b.express_waiting),
        .job_ready         (from_framer_b.job_ready),
        .preempt_busy      (from_framer_b.preempt_busy),
        .resume_wanted     (from_framer_b.resume_wanted),
        .frame_blocks_sent (from_framer_b.frame_blocks_sent),
        .preempt_blocks    (from_framer_b.preempt_blocks),
        .preempt_tail      (from_framer_b.preempt_tail),
        .preempt_last      (from_framer_b.preempt_last),
        .preempt_active    (from_framer_b.preempt_active),
        .preempt_next      (from_framer_b.preempt_next),
        .preempt_beats     (from_framer_b.preempt_beats),
        .preempt_short     (from_framer_b.preempt_short),
        .busy_valid        (from_framer_b.busy_valid),
        .busy_slots        (from_framer_b.busy_slots),
        .done_valid        (from_framer_b.done_valid),
        .done_class        (from_framer_b.done_class),
        .cut_classes       (from_framer_b.cut_classes),
        .read_valid        (),
        .read_slot         (),
        .read_beat         (),
        .read_data_valid   (read_data_valid),
        .read_data         (read_data),
        .link_up           (from_replay_b.link_up),
        .flush             (from_replay_b.flush),
        .init_ack          (from_replay_b.init_ack),
        .own_tag           (from_replay_b.own_tag),
        .far_tag           (from_replay_b.far_tag),
        .init_answer       (from_replay_b.init_answer),
        .init_answered     (from_framer_b.init_answered),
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

    // ------------------------------------------------------------------------
    // Registers that must agree
    // ------------------------------------------------------------------------

    // Only the head of class 2, its busy flag and its fetch pointer can
    // differ, and the read data of the descriptor macro where it is unused.
    logic others_equal;
    logic apart_equal;
    logic read_equal;

    always_comb begin
        others_equal = a.free_map == b.free_map
                       && a.free_count == b.free_count
                       && a.alloc_valid == b.alloc_valid
                       && a.alloc_slot == b.alloc_slot
                       && a.enqueue_entry == b.enqueue_entry
                       && a.enqueue_full == b.enqueue_full
                       && {a.head_busy[7:CLASS + 1], a.head_busy[CLASS - 1:0]}
                          == {b.head_busy[7:CLASS + 1], b.head_busy[CLASS - 1:0]}
                       && a.return_stage_valid == b.return_stage_valid
                       && a.return_stage_class == b.return_stage_class
                       && a.return_stage_epoch == b.return_stage_epoch
                       && a.return_stage_slot == b.return_stage_slot
                       && a.fetch_return_valid == b.fetch_return_valid
                       && a.fetch_return_class == b.fetch_return_class
                       && a.fetch_return_epoch == b.fetch_return_epoch
                       && a.fetch_return_slot == b.fetch_return_slot
                       && a.queue_filled == b.queue_filled
                       && a.fetch_valid == b.fetch_valid
                       && a.rewind_pending == b.rewind_pending
                       && a.epoch == b.epoch
                       && a.released_valid == b.released_valid
                       && a.released_class == b.released_class
                       && a.released_slot == b.released_slot
                       && a.released_last == b.released_last;
        for (int c = 0; c < 8; c++) begin
            if (c != CLASS) begin
                others_equal = others_equal
                               && a.queue_head[c] == b.queue_head[c]
                               && a.fetch_pointer[c] == b.fetch_pointer[c];
            end
            others_equal = others_equal
                           && a.queue_tail[c] == b.queue_tail[c]
                           && a.pending_free[c] == b.pending_free[c]
                           && a.inflight[c] == b.inflight[c]
                           && a.cand_count[c] == b.cand_count[c]
                           && a.cand_entry[c][0] == b.cand_entry[c][0]
                           && a.cand_entry[c][1] == b.cand_entry[c][1];
        end
        for (int i = 0; i < 64; i++) begin
            others_equal = others_equal
                           && a.next_pointer[i] == b.next_pointer[i]
                           && a.descriptor_table.ram.memory[i] == b.descriptor_table.ram.memory[i];
        end
        apart_equal = a.queue_head[CLASS] == b.queue_head[CLASS]
                      && a.head_busy[CLASS] == b.head_busy[CLASS]
                      && a.fetch_pointer[CLASS] == b.fetch_pointer[CLASS];
        read_equal  = a.descriptor_table.ram.rd_out == b.descriptor_table.ram.rd_out
                      && a.table_capture == b.table_capture;
    end

    // Neighbour registers. The gate list macros of the mutant's scheduler
    // are cut out in the proof script, and it reads the original's, which
    // is sound while both drive the same macro pins. The beat data, CRC
    // and lane registers of the framers are left out, since no decision
    // reads them.
    logic schedulers_equal;
    logic scheduler_pins_equal;
    logic scheduler_reads_equal;
    logic replays_equal;
    logic framers_equal;

    always_comb begin
        schedulers_equal = scheduler_a.time_input == scheduler_b.time_input
                           && scheduler_a.time_input_valid == scheduler_b.time_input_valid
                           && scheduler_a.now_ns == scheduler_b.now_ns
                           && scheduler_a.step_ns == scheduler_b.step_ns
                           && scheduler_a.oper_bank == scheduler_b.oper_bank
                           && scheduler_a.gating_active == scheduler_b.gating_active
                           && scheduler_a.current_mask == scheduler_b.current_mask
                           && scheduler_a.slot_end == scheduler_b.slot_end
                           && scheduler_a.next_index == scheduler_b.next_index
                           && scheduler_a.oper_length == scheduler_b.oper_length
                           && scheduler_a.next_entry_valid == scheduler_b.next_entry_valid
                           && scheduler_a.next_entry == scheduler_b.next_entry
                           && scheduler_a.next_fetch_busy == scheduler_b.next_fetch_busy
                           && scheduler_a.swap_pending == scheduler_b.swap_pending
                           && scheduler_a.swap_entry_valid == scheduler_b.swap_entry_valid
                           && scheduler_a.swap_entry == scheduler_b.swap_entry
                           && scheduler_a.swap_done == scheduler_b.swap_done
                           && scheduler_a.swap_block == scheduler_b.swap_block
                           && scheduler_a.slot_settle == scheduler_b.slot_settle
                           && scheduler_a.arm_age == scheduler_b.arm_age
                           && scheduler_a.slot_over == scheduler_b.slot_over
                           && scheduler_a.change_near == scheduler_b.change_near
                           && scheduler_a.change_reached == scheduler_b.change_reached
                           && scheduler_a.change_low == scheduler_b.change_low
                           && scheduler_a.change_high == scheduler_b.change_high
                           && scheduler_a.time_high == scheduler_b.time_high
                           && scheduler_a.slot_end_next == scheduler_b.slot_end_next
                           && scheduler_a.swap_end == scheduler_b.swap_end
                           && scheduler_a.next_end_ready == scheduler_b.next_end_ready
                           && scheduler_a.swap_end_ready == scheduler_b.swap_end_ready
                           && scheduler_a.change_before_end == scheduler_b.change_before_end
                           && scheduler_a.access_state == scheduler_b.access_state
                           && scheduler_a.list_acknowledge == scheduler_b.list_acknowledge
                           && scheduler_a.list_read_data == scheduler_b.list_read_data
                           && scheduler_a.list_error == scheduler_b.list_error
                           && scheduler_a.slot_end_effective == scheduler_b.slot_end_effective
                           && scheduler_a.remain_low == scheduler_b.remain_low
                           && scheduler_a.end_high == scheduler_b.end_high
                           && scheduler_a.now_high == scheduler_b.now_high
                           && scheduler_a.remain_ns == scheduler_b.remain_ns
                           && scheduler_a.remain_scaled == scheduler_b.remain_scaled
                           && scheduler_a.remain_sixteenth == scheduler_b.remain_sixteenth
                           && scheduler_a.window_blocks == scheduler_b.window_blocks
                           && scheduler_a.window_less_lanes == scheduler_b.window_less_lanes
                           && scheduler_a.pending_blocks == scheduler_b.pending_blocks
                           && scheduler_a.room_base == scheduler_b.room_base
                           && scheduler_a.room_plain == scheduler_b.room_plain
                           && scheduler_a.control_fits == scheduler_b.control_fits
                           && scheduler_a.backlog_total == scheduler_b.backlog_total
                           && scheduler_a.backlog_ns_low == scheduler_b.backlog_ns_low
                           && scheduler_a.backlog_ns_high == scheduler_b.backlog_ns_high
                           && scheduler_a.gate_open == scheduler_b.gate_open
                           && scheduler_a.shaper_ok == scheduler_b.shaper_ok
                           && scheduler_a.credit_ok == scheduler_b.credit_ok
                           && scheduler_a.credit_pending == scheduler_b.credit_pending
                           && scheduler_a.credit_pending_class == scheduler_b.credit_pending_class
                           && scheduler_a.credit_pending_total == scheduler_b.credit_pending_total
                           && scheduler_a.pick_valid == scheduler_b.pick_valid
                           && scheduler_a.pick_class == scheduler_b.pick_class
                           && scheduler_a.pick_slot == scheduler_b.pick_slot
                           && scheduler_a.pick_beats == scheduler_b.pick_beats
                           && scheduler_a.pick_empty == scheduler_b.pick_empty
                           && scheduler_a.pick_seq == scheduler_b.pick_seq
                           && scheduler_a.pick_express == scheduler_b.pick_express
                           && scheduler_a.pick_retried == scheduler_b.pick_retried
                           && scheduler_a.pick_resume == scheduler_b.pick_resume
                           && scheduler_a.pick_new == scheduler_b.pick_new
                           && scheduler_a.pick_commit == scheduler_b.pick_commit
                           && scheduler_a.blocks_sent_last == scheduler_b.blocks_sent_last
                           && scheduler_a.commit_open == scheduler_b.commit_open
                           && scheduler_a.commit_open_cut == scheduler_b.commit_open_cut
                           && scheduler_a.commit_open_tail == scheduler_b.commit_open_tail
                           && scheduler_a.start_waiting == scheduler_b.start_waiting
                           && scheduler_a.express_waiting == scheduler_b.express_waiting;
        for (int c = 0; c < 8; c++) begin
            schedulers_equal = schedulers_equal
                               && scheduler_a.shaper_wait[c] == scheduler_b.shaper_wait[c]
                               && scheduler_a.room_reserved[c] == scheduler_b.room_reserved[c]
                               && scheduler_a.reserve_blocks[c] == scheduler_b.reserve_blocks[c]
                               && scheduler_a.far_total[c] == scheduler_b.far_total[c]
                               && scheduler_a.charged[c] == scheduler_b.charged[c];
        end
        for (int bank = 0; bank < 2; bank++) begin
            schedulers_equal = schedulers_equal
                               && scheduler_a.ram_tag_stage[bank] == scheduler_b.ram_tag_stage[bank]
                               && scheduler_a.ram_tag_return[bank] == scheduler_b.ram_tag_return[bank];
        end
        scheduler_pins_equal = 1'b1;
        for (int bank = 0; bank < 2; bank++) begin
            scheduler_pins_equal = scheduler_pins_equal
                                   && scheduler_a.ram_enable[bank] == scheduler_b.ram_enable[bank]
                                   && scheduler_a.ram_write[bank] == scheduler_b.ram_write[bank]
                                   && scheduler_a.ram_address[bank] == scheduler_b.ram_address[bank];
        end
        scheduler_reads_equal = (scheduler_a.ram_tag_return[0] == 2'd0
                                 || scheduler_a.ram_read_capture[0] == scheduler_b.ram_read_capture[0])
                                && (scheduler_a.ram_tag_return[1] == 2'd0
                                    || scheduler_a.ram_read_capture[1] == scheduler_b.ram_read_capture[1]);

        replays_equal = replay_a.link_up == replay_b.link_up
                        && replay_a.init_ack == replay_b.init_ack
                        && replay_a.own_tag == replay_b.own_tag
                        && replay_a.far_tag == replay_b.far_tag
                        && replay_a.tag_due == replay_b.tag_due
                        && replay_a.heard == replay_b.heard
                        && replay_a.init_answer == replay_b.init_answer
                        && replay_a.flush == replay_b.flush
                        && replay_a.link_restart == replay_b.link_restart
                        && replay_a.timeout_less_two == replay_b.timeout_less_two
                        && replay_a.ack_valid == replay_b.ack_valid
                        && replay_a.ack_nak == replay_b.ack_nak
                        && replay_a.ack_class == replay_b.ack_class
                        && replay_a.ack_seq == replay_b.ack_seq
                        && replay_a.timer_due == replay_b.timer_due
                        && replay_a.class_new == replay_b.class_new
                        && replay_a.rewind == replay_b.rewind
                        && replay_a.replay_start == replay_b.replay_start
                        && replay_a.nak_dropped == replay_b.nak_dropped
                        && replay_a.first_sent == replay_b.first_sent
                        && replay_a.release_valid == replay_b.release_valid
                        && replay_a.release_class == replay_b.release_class
                        && replay_a.release_count == replay_b.release_count;
        for (int c = 0; c < 8; c++) begin
            replays_equal = replays_equal
                            && replay_a.oldest[c] == replay_b.oldest[c]
                            && replay_a.newest[c] == replay_b.newest[c]
                            && replay_a.sending[c] == replay_b.sending[c]
                            && replay_a.timer[c] == replay_b.timer[c];
        end

        framers_equal = framer_a.job_count == framer_b.job_count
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
                        && framer_a.done_valid == framer_b.done_valid
                        && framer_a.done_class == framer_b.done_class;
        for (int i = 0; i < 4; i++) begin
            framers_equal = framers_equal && framer_a.job_entry[i] == framer_b.job_entry[i];
        end
        for (int i = 0; i < 3; i++) begin
            framers_equal = framers_equal && framer_a.tag_pipe[i] == framer_b.tag_pipe[i];
        end
        for (int i = 0; i < 5; i++) begin
            framers_equal = framers_equal && framer_a.beat_tag[i] == framer_b.beat_tag[i];
        end
        for (int c = 0; c < 8; c++) begin
            framers_equal = framers_equal && framer_a.credit_sent[c] == framer_b.credit_sent[c];
        end
    end

    // ------------------------------------------------------------------------
    // Class 2 since reset
    // ------------------------------------------------------------------------

    // Set by reset and cleared when a class 2 frame joins its list. The
    // mutant's head of class 2 can differ only from a reset until then,
    // since that enqueue writes the head of the empty list in both copies.
    // BROKEN_CLEAR clears it on a class 3 enqueue instead, a fault that
    // the proof must find.
`ifdef BROKEN_CLEAR
    localparam int CLEARED_BY = CLASS + 1;
`else
    localparam int CLEARED_BY = CLASS;
`endif

    logic class_unqueued;

    always_ff @(posedge clk) begin
        if (rst) begin
            class_unqueued <= 1'b1;
        end else if (a.enqueue_pop && a.head_class == 3'(CLEARED_BY)) begin
            class_unqueued <= 1'b0;
        end
    end

    // Nothing of class 2 is anywhere in the transmit path
    logic queue_clear;
    logic scheduler_clear;
    logic framer_clear;
    logic replay_clear;
    logic frees_clear;

    always_comb begin
        queue_clear = !a.queue_filled[CLASS]
                      && a.pending_free[CLASS] == '0
                      && a.cand_count[CLASS] == '0
                      && a.inflight[CLASS] == '0
                      && !a.fetch_valid[CLASS]
                      && !(a.return_stage_valid && a.return_stage_class == 3'(CLASS))
                      && !(a.fetch_return_valid && a.fetch_return_class == 3'(CLASS));
        scheduler_clear = !(scheduler_a.pick_valid && !scheduler_a.pick_resume
                            && scheduler_a.pick_class == 3'(CLASS));
        framer_clear = !(framer_a.active_valid && framer_a.active.class_number == 3'(CLASS))
                       && !(framer_a.held_valid && framer_a.held.class_number == 3'(CLASS))
                       && !(framer_a.done_valid && framer_a.done_class == 3'(CLASS));
        for (int i = 0; i < 4; i++) begin
            framer_clear = framer_clear
                           && !(3'(i) < framer_a.job_count && !framer_a.job_entry[i].resume
                                && framer_a.job_entry[i].class_number == 3'(CLASS));
        end
        replay_clear = replay_a.newest[CLASS] == replay_a.oldest[CLASS];

        // The assumption that the earlier proof needed, for class 2
        frees_clear = !(from_replay_a.release_valid && from_replay_a.release_class == 3'(CLASS)
                        && from_replay_a.release_count != 7'd0)
                      && !(from_framer_a.done_valid && from_framer_a.done_class == 3'(CLASS))
                      && !(from_replay_a.flush && from_framer_a.cut_classes[CLASS]);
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
            assume (others_equal && apart_equal && read_equal);
            assume (schedulers_equal && replays_equal && framers_equal);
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

    // The head of class 2 differs only while the class is unqueued, its
    // busy flag only while nothing is to be freed, and its fetch pointer
    // only while it is not valid.
`ifdef REACH
    always_comb begin
        if (started) begin
            heads_apart : cover (a.queue_head[CLASS] != b.queue_head[CLASS]);
            picked_after : cover (!class_unqueued && scheduler_a.pick_valid && !scheduler_a.pick_resume
                                  && scheduler_a.pick_class == 3'(CLASS));
        end
    end
`endif

`ifndef REACH
    always_comb begin
        if (started) begin
            state_equal : assert (others_equal);
            neighbours_equal : assert (schedulers_equal && scheduler_pins_equal && scheduler_reads_equal
                                       && replays_equal && framers_equal);
            head_apart : assert (a.queue_head[CLASS] == b.queue_head[CLASS] || class_unqueued);
            busy_apart : assert (a.head_busy[CLASS] == b.head_busy[CLASS] || a.pending_free[CLASS] == '0);
            fetch_apart : assert (a.fetch_pointer[CLASS] == b.fetch_pointer[CLASS] || !a.fetch_valid[CLASS]);
            if (a.return_stage_valid) begin
                read_used : assert (a.descriptor_table.ram.rd_out[7:0] == b.descriptor_table.ram.rd_out[7:0]);
            end
            if (a.fetch_return_valid) begin
                capture_used : assert (a.table_capture == b.table_capture);
            end
            if (class_unqueued) begin
                frees_queued : assert (frees_clear);
                queue_empty : assert (queue_clear);
                no_pick : assert (scheduler_clear);
                no_frame : assert (framer_clear);
                no_window : assert (replay_clear);
            end
        end
    end
`endif

endmodule
