// ============================================================================
// rx_frame.sv : frame CRC, sequence, credits and fabric egress
// ============================================================================

module rx_frame #(
    parameter int NUM_CLASSES = 8
) (
    input  logic         clk,
    input  logic         rst,

    // Beat slots from the decoder
    input  logic         slot_valid,
    input  logic         slot_reserved,
    input  logic [1:0]   slot_close,
    input  logic         beat_valid,
    input  logic         beat_express,
    input  logic [2:0]   beat_class,
    input  logic [127:0] beat_data,
    input  logic         beat_sop,
    input  logic         beat_eop,
    input  logic [3:0]   beat_empty,
    input  logic [7:0]   beat_sequence,
    input  logic [31:0]  beat_crc_start,
    input  logic [31:0]  beat_crc_data,
    input  logic [31:0]  beat_crc_check,
    input  logic         beat_bad,
    input  logic         start_held,

    // Alignment and read permission
    input  logic         aligned,
    input  logic         read_reserve,
    input  logic         reserve_return,
    output logic         read_space,
    output logic         drop_mode,

    // Far-end credit block
    input  logic         peer_credit_valid,
    input  logic [2:0]   peer_credit_class,
    input  logic [7:0]   peer_credit_next,

    // Link state and configuration
    input  logic         link_up,
    input  logic         link_restart,
    input  logic [7:0]   ack_sent,
    input  logic [7:0]   cfg_class_retried,
    input  logic [15:0]  cfg_ack_interval,

    // Fabric
    output logic [127:0] fab_rx_data,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready,
    output logic         fab_rx_sop,
    output logic         fab_rx_eop,
    output logic [3:0]   fab_rx_empty,
    output logic [2:0]   fab_rx_class,
    output logic         fab_rx_error,
    input  logic [7:0]   fab_rx_credit,

    // Requests to the transmit side
    output logic [7:0]   rx_ack_pending,
    output logic [7:0]   rx_nak_pending,
    output logic [63:0]  rx_expected_seq,
    output logic [63:0]  rx_credit_total,

    // Counters
    input  logic         clear_rx_frames,
    input  logic         clear_crc_errors,
    input  logic         clear_rx_drops,
    output logic [31:0]  cnt_rx_frames,
    output logic [31:0]  cnt_crc_errors,
    output logic [31:0]  cnt_rx_drops
);

    // Egress register plus queue. A read needs three free entries: one for
    // its beat and two for closing beats of frames it may open.
    localparam int         QUEUE_DEPTH    = 8;
    localparam int         CAPACITY       = QUEUE_DEPTH + 1;
    localparam logic [5:0] RX_READY_MAX   = 6'd40;
    localparam int         CLASS_BITS     = $clog2(NUM_CLASSES);

    // ========================================================================
    // Frame CRC
    // ========================================================================

    // Each context keeps its running CRC advanced over one more zero beat,
    // so the check is one compare against the value prepared in rx_decode.
    logic [31:0] crc_advanced [2];
    logic [31:0] crc_base;
    logic [31:0] crc_next_advanced;
    logic        crc_match;
    logic        reserved_slot;

    assign crc_base      = beat_sop ? beat_crc_start : crc_advanced[beat_express];
    assign crc_match     = crc_base == beat_crc_check;
    assign reserved_slot = slot_valid && slot_reserved;

    crc32_beat context_advance (
        .crc_in  (crc_base ^ beat_crc_data),
        .data    (128'd0),
        .crc_out (crc_next_advanced)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            crc_advanced[0] <= '0;
            crc_advanced[1] <= '0;
        end else if (beat_valid) begin
            crc_advanced[beat_express] <= crc_next_advanced;
        end
    end

    // ========================================================================
    // Frame decisions
    // ========================================================================

    // Per context: idle, delivering on the fabric or skipping the rest of a
    // frame that is not delivered.
    localparam logic [1:0] FRAME_IDLE    = 2'd0;
    localparam logic [1:0] FRAME_DELIVER = 2'd1;
    localparam logic [1:0] FRAME_SKIP    = 2'd2;

    // A beat may carry the close of the other context's frame, which goes
    // out as an _eop and _error beat right behind it.
    typedef struct packed {
        logic [127:0] data;
        logic         sop;
        logic         eop;
        logic [3:0]   empty;
        logic [2:0]   class_number;
        logic         error;
        logic         follow_close;
        logic [2:0]   follow_class;
    } egress_beat_t;

    typedef struct packed {
        logic         sop;
        logic         eop;
        logic [3:0]   empty;
        logic [2:0]   class_number;
        logic         error;
        logic         follow_close;
        logic [2:0]   follow_class;
    } beat_control_t;

    // One class update a cycle, from a frame or from a credit block
    typedef struct packed {
        logic       valid;
        logic [2:0] class_number;
        logic       ack;
        logic       nak;
        logic       nak_once;
        logic       sequence_increment;
        logic       sequence_load;
        logic [7:0] sequence_value;
        logic       credit_adjust;
        logic [7:0] credit_delta;
        logic       credit_extra;
    } class_update_t;

    logic [1:0]    frame_state [2];
    logic [2:0]    frame_class [2];
    logic [7:0]    expected    [NUM_CLASSES];
    logic [7:0]    expected_latest [NUM_CLASSES];
    logic [7:0]    credit      [NUM_CLASSES];
    logic [7:0]    free_buffers [NUM_CLASSES];
    logic [NUM_CLASSES-1:0] ack_pending;
    logic [NUM_CLASSES-1:0] nak_pending;

    // A credit-block event waits for a cycle without a beat or a close. It
    // reaches this unit after the beats of its own read, and a late or
    // overwritten event only delays the credit to the next credit block.
    // It also waits while the decoder holds a START without its first beat.
    // When a data block of that beat is lost, a CREDIT block behind the START
    // would otherwise count the frame as lost before the frame is delivered.
    logic        credit_event_valid;
    logic [2:0]  credit_event_class;
    logic [7:0]  credit_event_next;

    // Push stage between the decisions and the egress queue
    logic          staged_push;
    egress_beat_t  staged_beat;

    logic [1:0]    frame_state_next [2];
    logic [2:0]    frame_class_next [2];
    class_update_t update;
    logic          close_update_valid;
    logic [2:0]    close_update_class;
    logic          push;
    beat_control_t push_beat;
    logic          credit_event_taken;
    logic          crc_failure;
    logic          frame_dropped;
    logic          buffer_free;

    // Free fabric buffers of the beat's class. A frame opened by the beat
    // in the push stage is not yet counted.
    always_comb begin
        logic [7:0] count;
        logic       opened_same;

        count       = 32'(beat_class) < NUM_CLASSES ? free_buffers[beat_class[CLASS_BITS-1:0]] : 8'd0;
        opened_same = staged_push && staged_beat.sop && staged_beat.class_number == beat_class;
        buffer_free = opened_same ? count > 8'd1 : count != 8'd0;
    end

    always_comb begin
        logic       context_index;
        logic       other_index;
        logic       implemented;
        logic       retried;
        logic       droppable;
        logic       cut;
        logic       crc_good;
        logic [7:0] current;
        logic [7:0] distance;
        logic       sequence_match;
        logic       ahead;
        logic       accept;
        logic [1:0] close_request;
        logic       close_other;

        frame_state_next[0] = frame_state[0];
        frame_state_next[1] = frame_state[1];
        frame_class_next[0] = frame_class[0];
        frame_class_next[1] = frame_class[1];
        update              = '0;
        push                = 1'b0;
        push_beat           = '0;
        credit_event_taken  = 1'b0;
        crc_failure         = 1'b0;
        frame_dropped       = 1'b0;

        // A link restart cuts open frames, whose numbering the rebase ends
        close_request  = slot_close | {2{!aligned}} | {2{link_restart}};
        context_index  = beat_express;
        other_index    = !beat_express;
        implemented    = 32'(beat_class) < NUM_CLASSES;
        retried        = implemented && cfg_class_retried[beat_class];
        droppable      = !reserved_slot || !aligned;
        cut            = close_request[context_index];
        crc_good       = crc_match && !beat_bad;
        current        = implemented ? expected_latest[beat_class[CLASS_BITS-1:0]] : 8'd0;
        sequence_match = beat_sequence == current;
        distance       = beat_sequence - current;
        ahead          = !sequence_match && !distance[7];
        accept         = 1'b0;
        close_other    = close_request[other_index] && frame_state[other_index] == FRAME_DELIVER;

        if (beat_valid) begin

            if (beat_sop) begin

                // Sequence check
                if (!implemented || !link_up) begin
                    accept = 1'b0;
                end else if (retried) begin
                    accept              = sequence_match && buffer_free;
                    update.valid        = !accept;
                    update.class_number = beat_class;
                    update.nak          = sequence_match;
                    update.nak_once     = ahead;
                    update.ack          = !sequence_match && !ahead;
                end else begin
                    accept                = 1'b1;
                    update.valid          = 1'b1;
                    update.class_number   = beat_class;
                    update.sequence_load  = 1'b1;
                    update.sequence_value = beat_sequence + 8'd1;
                    update.credit_adjust  = ahead;
                    update.credit_delta   = distance;
                end

                // Delivery or a whole-frame drop
                if (accept && droppable) begin
                    frame_dropped                   = 1'b1;
                    update.valid                    = 1'b1;
                    update.class_number             = beat_class;
                    update.nak                      = retried;
                    update.credit_adjust            = !retried;
                    update.credit_delta             = ahead ? distance : 8'd0;
                    update.credit_extra             = 1'b1;
                    frame_state_next[context_index] = beat_eop || cut ? FRAME_IDLE : FRAME_SKIP;
                end else if (accept) begin
                    push                            = 1'b1;
                    push_beat.sop                   = 1'b1;
                    push_beat.eop                   = beat_eop || cut;
                    push_beat.empty                 = cut ? 4'd0 : beat_empty;
                    push_beat.class_number          = beat_class;
                    push_beat.error                 = cut || (beat_eop && !crc_good);
                    frame_class_next[context_index] = beat_class;
                    frame_state_next[context_index] = beat_eop || cut ? FRAME_IDLE : FRAME_DELIVER;
                    crc_failure                     = beat_eop && !crc_match;
                    if ((beat_eop || cut) && retried) begin
                        update.valid              = 1'b1;
                        update.class_number       = beat_class;
                        update.ack                = !push_beat.error;
                        update.nak                = push_beat.error;
                        update.sequence_increment = !push_beat.error;
                        update.sequence_value     = current + 8'd1;
                        update.credit_adjust      = push_beat.error;
                        update.credit_delta       = 8'hFF;
                    end
                end else begin
                    frame_state_next[context_index] = beat_eop || cut ? FRAME_IDLE : FRAME_SKIP;
                end

            end else if (frame_state[context_index] == FRAME_DELIVER) begin

                // Continuation of a delivered frame, or its closing beat
                push                   = 1'b1;
                push_beat.eop          = beat_eop || droppable || cut;
                push_beat.empty        = droppable || cut ? 4'd0 : beat_empty;
                push_beat.class_number = frame_class[context_index];
                push_beat.error        = droppable || cut || (beat_eop && !crc_good);
                if (push_beat.eop) begin
                    frame_state_next[context_index] = beat_eop || cut ? FRAME_IDLE : FRAME_SKIP;
                    crc_failure                     = beat_eop && !droppable && !crc_match;
                    update.valid                    = cfg_class_retried[frame_class[context_index]];
                    update.class_number             = frame_class[context_index];
                    update.ack                      = !push_beat.error;
                    update.nak                      = push_beat.error;
                    update.sequence_increment       = !push_beat.error;
                    update.sequence_value           = current + 8'd1;
                    update.credit_adjust            = push_beat.error;
                    update.credit_delta             = 8'hFF;
                end

            end else if (beat_eop || cut) begin
                frame_state_next[context_index] = FRAME_IDLE;
            end

        end else if (cut) begin

            // Closing beat of this context
            frame_state_next[context_index] = FRAME_IDLE;
            if (frame_state[context_index] == FRAME_DELIVER) begin
                push                   = 1'b1;
                push_beat.eop          = 1'b1;
                push_beat.error        = 1'b1;
                push_beat.class_number = frame_class[context_index];
                update.valid           = cfg_class_retried[frame_class[context_index]];
                update.class_number    = frame_class[context_index];
                update.nak             = 1'b1;
                update.credit_adjust   = 1'b1;
                update.credit_delta    = 8'hFF;
            end

        end

        // Closing beat of the other context, in the same cycle. It goes out
        // behind this cycle's beat and takes its class update from the close
        // path, so no close is still owed when the next frame's first beat
        // arrives.
        if (close_request[other_index]) begin
            frame_state_next[other_index] = FRAME_IDLE;
        end
        if (close_other && push) begin
            push_beat.follow_close = 1'b1;
            push_beat.follow_class = frame_class[other_index];
        end else if (close_other) begin
            push                   = 1'b1;
            push_beat.eop          = 1'b1;
            push_beat.error        = 1'b1;
            push_beat.class_number = frame_class[other_index];
        end
        close_update_valid = close_other && cfg_class_retried[frame_class[other_index]];
        close_update_class = frame_class[other_index];

        // Frames lost before their START, from a credit block of a class
        // that is not retried
        if (credit_event_valid && !beat_valid && close_request == 2'b00 && !start_held) begin
            credit_event_taken = 1'b1;
            if (32'(credit_event_class) < NUM_CLASSES && !cfg_class_retried[credit_event_class]) begin
                current               = expected_latest[credit_event_class[CLASS_BITS-1:0]];
                distance              = credit_event_next - current;
                update.valid          = distance != 8'd0 && !distance[7];
                update.class_number   = credit_event_class;
                update.sequence_load  = 1'b1;
                update.sequence_value = credit_event_next;
                update.credit_adjust  = 1'b1;
                update.credit_delta   = distance;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_state[0] <= FRAME_IDLE;
            frame_state[1] <= FRAME_IDLE;
            frame_class[0] <= '0;
            frame_class[1] <= '0;
        end else begin
            frame_state[0] <= frame_state_next[0];
            frame_state[1] <= frame_state_next[1];
            frame_class[0] <= frame_class_next[0];
            frame_class[1] <= frame_class_next[1];
        end
    end

    // ------------------------------------------------------------------------
    // Push stage
    // ------------------------------------------------------------------------

    // The beat data is taken without a decision, since a closing beat
    // carries no valid data.
    logic staged_crc_failure;
    logic staged_frame_dropped;

    always_ff @(posedge clk) begin
        if (rst) begin
            staged_push          <= 1'b0;
            staged_beat          <= '0;
            staged_crc_failure   <= 1'b0;
            staged_frame_dropped <= 1'b0;
        end else begin
            staged_push              <= push;
            staged_beat.data         <= beat_data;
            staged_beat.sop          <= push_beat.sop;
            staged_beat.eop          <= push_beat.eop;
            staged_beat.empty        <= push_beat.empty;
            staged_beat.class_number <= push_beat.class_number;
            staged_beat.error        <= push_beat.error;
            staged_beat.follow_close <= push_beat.follow_close;
            staged_beat.follow_class <= push_beat.follow_class;
            staged_crc_failure       <= crc_failure;
            staged_frame_dropped     <= frame_dropped;
        end
    end

    // ------------------------------------------------------------------------
    // Credit-block event
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || link_restart) begin
            credit_event_valid <= 1'b0;
            credit_event_class <= '0;
            credit_event_next  <= '0;
        end else if (peer_credit_valid) begin
            credit_event_valid <= 1'b1;
            credit_event_class <= peer_credit_class;
            credit_event_next  <= peer_credit_next;
        end else if (credit_event_taken) begin
            credit_event_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Class state
    // ========================================================================

    // Class updates take effect one cycle late, which keeps the sequence
    // compare off the class registers. The next beat is checked against the
    // expected number with the update still in this stage applied.
    logic        late_valid;
    logic [2:0]  late_class;
    logic        late_ack;
    logic        late_nak;
    logic        late_nak_once;
    logic        late_sequence_change;
    logic [7:0]  late_sequence_value;
    logic        late_credit_adjust;
    logic [7:0]  late_credit_delta;
    logic        late_credit_extra;
    logic        close_late_valid;
    logic [2:0]  close_late_class;
    logic [NUM_CLASSES-1:0] credit_pulse;
    logic        restart_late;

    // The credit total takes the fabric's pulses from a register, so the
    // port delay stays off its adder
    always_ff @(posedge clk) begin
        if (rst) begin
            credit_pulse <= '0;
        end else begin
            credit_pulse <= fab_rx_credit[NUM_CLASSES-1:0];
        end
    end

    // The late stage keeps the update of a frame that closes in the cycle of
    // a link restart. Its sequence step is taken off the rebased credit total
    // a cycle later, and its acknowledges are dropped with the old numbering.
    always_ff @(posedge clk) begin
        if (rst) begin
            restart_late <= 1'b0;
        end else begin
            restart_late <= link_restart;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            late_valid           <= 1'b0;
            late_class           <= '0;
            late_ack             <= 1'b0;
            late_nak             <= 1'b0;
            late_nak_once        <= 1'b0;
            late_sequence_change <= 1'b0;
            late_sequence_value  <= '0;
            late_credit_adjust   <= 1'b0;
            late_credit_delta    <= '0;
            late_credit_extra    <= 1'b0;
        end else begin
            late_valid           <= update.valid;
            late_class           <= update.class_number;
            late_ack             <= update.ack;
            late_nak             <= update.nak;
            late_nak_once        <= update.nak_once;
            late_sequence_change <= update.sequence_increment || update.sequence_load;
            late_sequence_value  <= update.sequence_value;
            late_credit_adjust   <= update.credit_adjust;
            late_credit_delta    <= update.credit_delta;
            late_credit_extra    <= update.credit_extra;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            close_late_valid <= 1'b0;
            close_late_class <= '0;
        end else begin
            close_late_valid <= close_update_valid;
            close_late_class <= close_update_class;
        end
    end

    for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : gen_class
        logic selected_late;
        logic adjusted;
        logic closed;
        logic opened;
        logic sequence_changed;

        assign selected_late    = late_valid && late_class == 3'(class_index);
        assign adjusted         = selected_late && late_credit_adjust;
        assign closed           = close_late_valid && close_late_class == 3'(class_index);
        assign opened           = staged_push && staged_beat.sop && staged_beat.class_number == 3'(class_index);
        assign sequence_changed = selected_late && late_sequence_change;

        logic       carried;
        logic [7:0] restart_base;
        logic [7:0] restart_step;

        assign carried      = restart_late && selected_late && late_sequence_change;
        assign restart_step = carried ? late_sequence_value - restart_base : 8'd0;

        assign expected_latest[class_index] = selected_late && late_sequence_change && !restart_late ? late_sequence_value
                                                                                                     : expected[class_index];

        // Expected sequence number at the last restart
        always_ff @(posedge clk) begin
            if (rst) begin
                restart_base <= '0;
            end else if (link_restart) begin
                restart_base <= expected_latest[class_index];
            end
        end

        // Expected sequence number and receive credit total
        always_ff @(posedge clk) begin
            if (rst) begin
                expected[class_index] <= '0;
                credit[class_index]   <= '0;
            end else if (link_restart) begin
                expected[class_index] <= '0;
                credit[class_index]   <= credit[class_index] + 8'(credit_pulse[class_index])
                                       + (adjusted ? late_credit_delta + 8'(late_credit_extra) : 8'd0)
                                       - 8'(closed) - restart_step - expected_latest[class_index];
            end else begin
                if (selected_late && late_sequence_change && !restart_late) begin
                    expected[class_index] <= late_sequence_value;
                end
                credit[class_index] <= credit[class_index] + 8'(credit_pulse[class_index])
                                     + (adjusted ? late_credit_delta + 8'(late_credit_extra) : 8'd0)
                                     - 8'(closed) - restart_step;
            end
        end

        // Free fabric buffers, kept across a link restart
        always_ff @(posedge clk) begin
            if (rst) begin
                free_buffers[class_index] <= '0;
            end else begin
                free_buffers[class_index] <= free_buffers[class_index] + 8'(fab_rx_credit[class_index]) - 8'(opened);
            end
        end

        // ACK and NAK requests. A NAK carries e as it leaves, so a NAK still
        // waiting when e changes is dropped, and it is hidden from the
        // transmit side in the cycle before the change shows. A START ahead
        // of e is answered only while no NAK of the class waits or has left
        // in the last ACK_INTERVAL cycles.
        logic [15:0] nak_hold;
        logic        nak_held;
        logic        nak_raised;

        assign nak_held   = nak_pending[class_index] || nak_hold != 16'd0;
        assign nak_raised = closed || (selected_late && (late_nak || (late_nak_once && !nak_held)));

        always_ff @(posedge clk) begin
            if (rst || link_restart || restart_late) begin
                ack_pending[class_index] <= 1'b0;
                nak_pending[class_index] <= 1'b0;
                nak_hold                 <= '0;
            end else begin
                if (sequence_changed) begin
                    nak_pending[class_index] <= 1'b0;
                end else if (nak_raised) begin
                    nak_pending[class_index] <= 1'b1;
                end else if (ack_sent[class_index]) begin
                    nak_pending[class_index] <= 1'b0;
                end
                if (selected_late && late_ack) begin
                    ack_pending[class_index] <= 1'b1;
                end else if (ack_sent[class_index]) begin
                    ack_pending[class_index] <= 1'b0;
                end
                if (sequence_changed) begin
                    nak_hold <= '0;
                end else if (nak_pending[class_index]) begin
                    nak_hold <= cfg_ack_interval;
                end else if (nak_hold != 16'd0) begin
                    nak_hold <= nak_hold - 16'd1;
                end
            end
        end

        assign rx_expected_seq[8*class_index +: 8] = expected[class_index];
        assign rx_credit_total[8*class_index +: 8] = credit[class_index];
        assign rx_ack_pending[class_index]         = ack_pending[class_index];
        assign rx_nak_pending[class_index]         = nak_pending[class_index] && !sequence_changed;
    end

    // Credits and acknowledges of absent classes are ignored
    for (genvar class_index = NUM_CLASSES; class_index < 8; class_index++) begin : gen_absent_class
        logic unused_inputs;

        assign unused_inputs = ack_sent[class_index] ^ fab_rx_credit[class_index];
        assign rx_expected_seq[8*class_index +: 8] = 8'd0;
        assign rx_credit_total[8*class_index +: 8] = 8'd0;
        assign rx_ack_pending[class_index]         = 1'b0;
        assign rx_nak_pending[class_index]         = 1'b0;
    end

    // ========================================================================
    // Egress
    // ========================================================================

    egress_beat_t        queue [QUEUE_DEPTH];
    logic [2:0]          queue_head;
    logic [2:0]          queue_tail;
    logic [3:0]          queue_count;
    logic                egress_load;
    logic                egress_follow;
    logic                queue_pop;
    logic                queue_push;
    logic                egress_valid_next;
    logic [3:0]          queue_count_next;
    logic [4:0]          in_flight;
    logic [4:0]          in_flight_next;
    egress_beat_t        egress_beat;

    // The tail entry is written in every cycle that the queue is not full,
    // and a beat counts as queued only when it is pushed and does not go
    // straight out. This keeps fab_rx_ready off the wide write enables. The
    // tail of a full queue is its head, the oldest beat not yet sent.
    // A beat with a follower close turns into that closing beat when it
    // is taken, and the queue waits a cycle.
    assign egress_load       = !fab_rx_valid || fab_rx_ready;
    assign egress_follow     = fab_rx_valid && egress_beat.follow_close;
    assign queue_pop         = egress_load && !egress_follow && queue_count != 4'd0;
    assign queue_push        = staged_push && (queue_count != 4'd0 || !egress_load || egress_follow);
    assign egress_valid_next = egress_load ? (egress_follow || queue_count != 4'd0 || staged_push) : fab_rx_valid;
    assign queue_count_next  = queue_count + 4'(queue_push) - 4'(queue_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue[entry] <= '0;
            end
        end else begin
            queue_count <= queue_count_next;
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (queue_count != 4'(QUEUE_DEPTH)) begin
                queue[queue_tail] <= staged_beat;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
        end
    end

    // The data of a closing beat is not valid, so the data register loads
    // the same way for it.
    always_ff @(posedge clk) begin
        if (rst) begin
            fab_rx_valid <= 1'b0;
            egress_beat  <= '0;
        end else if (egress_load) begin
            fab_rx_valid <= egress_valid_next;
            egress_beat  <= queue_count != 4'd0 ? queue[queue_head] : staged_beat;
            if (egress_follow) begin
                egress_beat.sop          <= 1'b0;
                egress_beat.eop          <= 1'b1;
                egress_beat.empty        <= 4'd0;
                egress_beat.class_number <= egress_beat.follow_class;
                egress_beat.error        <= 1'b1;
                egress_beat.follow_close <= 1'b0;
            end
        end
    end

    assign fab_rx_data  = egress_beat.data;
    assign fab_rx_sop   = egress_beat.sop;
    assign fab_rx_eop   = egress_beat.eop;
    assign fab_rx_empty = egress_beat.empty;
    assign fab_rx_class = egress_beat.class_number;
    assign fab_rx_error = egress_beat.error;

    // ------------------------------------------------------------------------
    // Read reservation
    // ------------------------------------------------------------------------

    assign in_flight_next = in_flight + 5'(read_reserve) - 5'(reserve_return) - 5'(reserved_slot);

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight   <= '0;
            read_space <= 1'b0;
        end else begin
            in_flight   <= in_flight_next;
            read_space <= 32'(in_flight_next) + 32'(reserved_slot) + 32'(queue_count_next) + 32'(egress_valid_next) + 3 <= CAPACITY;
        end
    end

    // ------------------------------------------------------------------------
    // Fabric hold-off
    // ------------------------------------------------------------------------

    logic [5:0] ready_low;

    // Counts to one past the limit, so dropping starts only after the
    // 41st low cycle.
    always_ff @(posedge clk) begin
        if (rst || fab_rx_ready) begin
            ready_low <= '0;
        end else if (ready_low <= RX_READY_MAX) begin
            ready_low <= ready_low + 6'd1;
        end
    end

    assign drop_mode = ready_low > RX_READY_MAX;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    rx_event_counter #(.STEP_WIDTH(1)) frame_counter (
        .clk   (clk),
        .rst   (rst),
        .clear (clear_rx_frames),
        .step  (fab_rx_valid && fab_rx_ready && fab_rx_eop),
        .count (cnt_rx_frames)
    );

    rx_event_counter #(.STEP_WIDTH(1)) crc_error_counter (
        .clk   (clk),
        .rst   (rst),
        .clear (clear_crc_errors),
        .step  (staged_crc_failure),
        .count (cnt_crc_errors)
    );

    rx_event_counter #(.STEP_WIDTH(1)) drop_counter (
        .clk   (clk),
        .rst   (rst),
        .clear (clear_rx_drops),
        .step  (staged_frame_dropped),
        .count (cnt_rx_drops)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // The queue count is arbitrary until the first reset
    bit reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
            queue_bound : assert (!(queue_push && queue_count == 4'(QUEUE_DEPTH)))
                else $error("receive egress queue overflow");
            first_beat_closed : assert (!(beat_valid && beat_sop && frame_state[beat_express] == FRAME_DELIVER))
                else $error("first beat of a frame while its context is still open");
        end
    end
`endif

endmodule
