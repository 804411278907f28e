// ============================================================================
// rx_decode.sv : block decode, control events and beat packing
// ============================================================================

module rx_decode #(
    parameter int NUM_CLASSES = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         link_up,

    // Half groups from the aligner
    input  logic         aligned,
    input  logic         half_valid,
    input  logic         half_reserved,
    input  logic [131:0] half_block,
    input  logic [1:0]   half_header_error,
    output logic         event_hold,

    // Beat slots to the frame checker, one per half group
    output logic         slot_valid,
    output logic         slot_reserved,
    output logic [1:0]   slot_close,
    output logic         beat_valid,
    output logic         beat_express,
    output logic [2:0]   beat_class,
    output logic [127:0] beat_data,
    output logic         beat_sop,
    output logic         beat_eop,
    output logic [3:0]   beat_empty,
    output logic [7:0]   beat_sequence,
    output logic [31:0]  beat_crc_start,
    output logic [31:0]  beat_crc_data,
    output logic [31:0]  beat_crc_check,
    output logic         beat_bad,
    output logic         start_held,

    // Control events from the far end
    output logic         peer_ack_valid,
    output logic         peer_ack_nak,
    output logic [2:0]   peer_ack_class,
    output logic [7:0]   peer_ack_seq,
    output logic         peer_credit_valid,
    output logic [2:0]   peer_credit_class,
    output logic [7:0]   peer_credit_total,
    output logic [7:0]   peer_credit_next,
    output logic [7:0]   peer_credit_kept,
    output logic         peer_credit_agreed,
    output logic         peer_init_valid,
    output logic         peer_init_ack,
    output logic         peer_init_waiting,
    output logic [7:0]   peer_init_tag,
    output logic [7:0]   peer_init_echo,
    output logic         peer_traffic_valid,

    // Counters
    input  logic         clear_ctrl_errors,
    input  logic         clear_hdr_errors,
    output logic [31:0]  cnt_ctrl_errors,
    output logic [31:0]  cnt_hdr_errors
);

    // Control block types
    localparam logic [7:0] TYPE_IDLE   = 8'h1E;
    localparam logic [7:0] TYPE_INIT   = 8'h2D;
    localparam logic [7:0] TYPE_START  = 8'h33;
    localparam logic [7:0] TYPE_END    = 8'h4B;
    localparam logic [7:0] TYPE_RESUME = 8'h55;
    localparam logic [7:0] TYPE_ACK    = 8'h66;
    localparam logic [7:0] TYPE_CREDIT = 8'h78;

    // Block kinds as seen by the packer
    typedef enum logic [2:0] {
        KIND_NONE   = 3'd0,
        KIND_DATA   = 3'd1,
        KIND_START  = 3'd2,
        KIND_END    = 3'd3,
        KIND_RESUME = 3'd4,
        KIND_IDLE   = 3'd5,
        KIND_BAD    = 3'd6
    } kind_t;

    // Control events
    typedef enum logic [1:0] {
        EVENT_ACK    = 2'd0,
        EVENT_CREDIT = 2'd1,
        EVENT_INIT   = 2'd2
    } event_t;

    // ========================================================================
    // Block decode
    // ========================================================================

    kind_t       kind      [2];
    logic [63:0] payload   [2];
    logic        event_in  [2];
    event_t      event_kind[2];
    logic [1:0]  header_error;
    logic [1:0]  control_error;
    logic [1:0]  traffic;
    logic [31:0] share_low [2];
    logic [31:0] share_high[2];
    logic        init_repeat;
    logic [1:0]  event_kept;

    for (genvar block = 0; block < 2; block++) begin : gen_block
        logic [65:0] line;
        logic [7:0]  crc;
        logic [7:0]  block_type;
        logic        is_data;
        logic        is_control;
        logic        crc_good;
        logic        known;

        assign line       = half_block[66*block +: 66];
        assign block_type = line[9:2];
        assign is_data    = !half_header_error[block] && line[1:0] == 2'b10;
        assign is_control = !half_header_error[block] && line[1:0] == 2'b01;

        crc8_block control_crc (
            .data (line[57:2]),
            .crc  (crc)
        );

        assign crc_good = crc == line[65:58];
        assign known    = block_type == TYPE_IDLE || block_type == TYPE_INIT || block_type == TYPE_START
                       || block_type == TYPE_END || block_type == TYPE_RESUME || block_type == TYPE_ACK
                       || block_type == TYPE_CREDIT;

        // Frame CRC share of this block as the low or the high half of a beat
        crc32_beat low_share (
            .crc_in  (32'd0),
            .data    ({64'd0, line[65:2]}),
            .crc_out (share_low[block])
        );

        crc32_beat high_share (
            .crc_in  (32'd0),
            .data    ({line[65:2], 64'd0}),
            .crc_out (share_high[block])
        );

        assign payload[block]       = line[65:2];
        assign header_error[block]  = !is_data && !is_control;
        assign control_error[block] = is_control && !(crc_good && known);

        always_comb begin
            kind[block]       = KIND_NONE;
            event_in[block]   = 1'b0;
            event_kind[block] = EVENT_ACK;
            traffic[block]    = 1'b0;
            if (is_data) begin
                kind[block] = KIND_DATA;
            end else if (!is_control || !crc_good || !known) begin
                kind[block] = KIND_BAD;
            end else begin
                case (block_type)
                    TYPE_START: begin
                        kind[block]    = KIND_START;
                        traffic[block] = 1'b1;
                    end
                    TYPE_END: begin
                        kind[block] = KIND_END;
                    end
                    TYPE_RESUME: begin
                        kind[block] = KIND_RESUME;
                    end
                    TYPE_ACK: begin
                        event_in[block]   = 1'b1;
                        event_kind[block] = EVENT_ACK;
                        traffic[block]    = 1'b1;
                    end
                    TYPE_CREDIT: begin
                        event_in[block]   = 1'b1;
                        event_kind[block] = EVENT_CREDIT;
                        traffic[block]    = 1'b1;
                    end
                    TYPE_INIT: begin
                        event_in[block]   = 1'b1;
                        event_kind[block] = EVENT_INIT;
                    end
                    TYPE_IDLE: begin
                        kind[block] = KIND_IDLE;
                    end
                    default: begin
                        kind[block] = KIND_NONE;
                    end
                endcase
            end
        end
    end

    // A waiting far end sends INIT in place of every idle block, 1.5 a cycle
    // against a queue that drains one. Two equal INITs of one read are taken
    // as one, so such a flood never holds the lane reads. Equal blocks pass
    // or fail the CRC-8 check alike, so the compare runs beside it.
    assign init_repeat   = half_block[65:0] == half_block[131:66] && half_header_error[0] == half_header_error[1]
                        && half_block[75:68] == TYPE_INIT;
    assign event_kept[0] = event_in[0];
    assign event_kept[1] = event_in[1] && !init_repeat;

    // ------------------------------------------------------------------------
    // Decode register
    // ------------------------------------------------------------------------

    logic        decoded_valid;
    logic        decoded_reserved;
    kind_t       decoded_kind      [2];
    logic [63:0] decoded_payload   [2];
    logic [31:0] decoded_share_low [2];
    logic [31:0] decoded_share_high[2];
    logic [1:0]  decoded_event;
    event_t      decoded_event_kind[2];
    logic [1:0]  header_errors;
    logic [1:0]  control_errors;
    logic        decoded_traffic;

    always_ff @(posedge clk) begin
        if (rst) begin
            decoded_valid    <= 1'b0;
            decoded_reserved <= 1'b0;
            decoded_event    <= '0;
            header_errors    <= '0;
            control_errors   <= '0;
            decoded_traffic  <= 1'b0;
            for (int block = 0; block < 2; block++) begin
                decoded_kind[block]       <= KIND_NONE;
                decoded_payload[block]    <= '0;
                decoded_share_low[block]  <= '0;
                decoded_share_high[block] <= '0;
                decoded_event_kind[block] <= EVENT_ACK;
            end
        end else begin
            decoded_valid    <= half_valid;
            decoded_reserved <= half_valid && half_reserved;
            decoded_traffic  <= half_valid && |traffic;
            header_errors    <= half_valid ? 2'(header_error[0]) + 2'(header_error[1]) : 2'd0;
            control_errors   <= half_valid ? 2'(control_error[0]) + 2'(control_error[1]) : 2'd0;
            for (int block = 0; block < 2; block++) begin
                decoded_event[block] <= half_valid && event_kept[block];
                if (half_valid) begin
                    decoded_kind[block]       <= kind[block];
                    decoded_payload[block]    <= payload[block];
                    decoded_share_low[block]  <= share_low[block];
                    decoded_share_high[block] <= share_high[block];
                    decoded_event_kind[block] <= event_kind[block];
                end
            end
        end
    end

    rx_event_counter #(.STEP_WIDTH(2)) header_error_counter (
        .clk   (clk),
        .rst   (rst),
        .clear (clear_hdr_errors),
        .step  (header_errors),
        .count (cnt_hdr_errors)
    );

    rx_event_counter #(.STEP_WIDTH(2)) control_error_counter (
        .clk   (clk),
        .rst   (rst),
        .clear (clear_ctrl_errors),
        .step  (control_errors),
        .count (cnt_ctrl_errors)
    );

    // ========================================================================
    // Beat packing
    // ========================================================================

    // One held word serves both contexts, because a preemptable
    // frame is only suspended on a beat boundary and an express frame is
    // never suspended. Context 1 is express, context 0 preemptable.
    typedef struct packed {
        logic         valid;
        logic         express;
        logic [2:0]   class_number;
        logic [127:0] data;
        logic         sop;
        logic         eop;
        logic [3:0]   empty;
        logic [7:0]   sequence_number;
        logic [31:0]  crc_start;
        logic [31:0]  crc_data;
        logic [31:0]  crc_check;
        logic         bad;
        logic [1:0]   close;
    } slot_t;

    logic            active;
    logic            active_express;
    logic            held_valid;
    logic [63:0]     held_word;
    logic [31:0]     held_share;
    logic [1:0]      frame_open;
    logic [1:0]      sop_pending;
    logic [1:0][2:0] frame_class;
    logic [1:0][7:0] frame_sequence;
    logic [1:0]      end_seen;
    logic [1:0][31:0] end_crc;
    logic [1:0][3:0] end_empty;
    logic [1:0]      frame_bad;
    logic [1:0][3:0] frame_beats;

    logic            active_next;
    logic            active_express_next;
    logic            held_valid_next;
    logic [63:0]     held_word_next;
    logic [31:0]     held_share_next;
    logic [1:0]      frame_open_next;
    logic [1:0]      sop_pending_next;
    logic [1:0][2:0] frame_class_next;
    logic [1:0][7:0] frame_sequence_next;
    logic [1:0]      end_seen_next;
    logic [1:0][31:0] end_crc_next;
    logic [1:0][3:0] end_empty_next;
    logic [1:0]      frame_bad_next;
    logic [1:0][3:0] frame_beats_next;
    slot_t           slot_next;
    logic [31:0]     start_advanced [2];

    // The frame CRC is checked in the next unit as advance(base) against
    // the data share XOR the inverted END value, with advance() the CRC
    // over 128 zero bits. The START of a beat always lies in an earlier
    // read, so its advanced initial value comes from the context registers.
    for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_start
        crc32_beat start_advance (
            .crc_in  (32'hFFFF_FFFF ^ {20'd0, frame_sequence[context_index], 1'(context_index), frame_class[context_index]}),
            .data    (128'd0),
            .crc_out (start_advanced[context_index])
        );
    end

    // A frame that the line can no longer complete is closed, and the close
    // bit of its context goes out with the slot. A close follows any beat
    // of the same slot. A 16th beat without END closes its frame, because
    // a lost END and a lost START run two frames together. At most one beat
    // that is not a frame's last is packed per read, so the registered beat
    // count serves that check.
    always_comb begin
        logic        emit;
        logic        last;
        logic        single;
        logic        target;
        logic [63:0] word;
        logic [31:0] share;
        logic [3:0]  target_empty;
        logic [1:0]  cut;
        slot_t       emitted;

        active_next         = active;
        active_express_next = active_express;
        held_valid_next     = held_valid;
        held_word_next      = held_word;
        held_share_next     = held_share;
        frame_open_next     = frame_open;
        sop_pending_next    = sop_pending;
        frame_class_next    = frame_class;
        frame_sequence_next = frame_sequence;
        end_seen_next       = end_seen;
        end_crc_next        = end_crc;
        end_empty_next      = end_empty;
        frame_bad_next      = frame_bad;
        frame_beats_next    = frame_beats;
        slot_next           = '0;

        for (int block = 0; block < 2; block++) begin
            word         = decoded_payload[block];
            emit         = 1'b0;
            last         = 1'b0;
            single       = 1'b0;
            share        = '0;
            emitted      = '0;
            target_empty = '0;

            // Frames cut by this block
            cut = 2'b00;
            case (decoded_kind[block])
                KIND_START: begin
                    cut[word[11]] = 1'b1;
                    cut[1]        = cut[1] || !word[11];
                    cut[0]        = cut[0] || end_seen_next[0];
                end
                KIND_RESUME: begin
                    cut[1] = 1'b1;
                end
                KIND_IDLE: begin
                    cut = 2'b11;
                end
                KIND_DATA, KIND_END: begin
                    cut[0] = !active_next;
                end
                default: begin
                end
            endcase
            cut = cut & frame_open_next;

            for (int context_index = 0; context_index < 2; context_index++) begin
                if (cut[context_index]) begin
                    frame_open_next[context_index] = 1'b0;
                    if (active_next && active_express_next == 1'(context_index)) begin
                        active_next     = 1'b0;
                        held_valid_next = 1'b0;
                    end
                end
            end
            slot_next.close = slot_next.close | cut;
            target          = active_express_next;

            case (decoded_kind[block])

                KIND_START: begin
                    target                      = word[11];
                    active_next                 = 1'b1;
                    active_express_next         = word[11];
                    held_valid_next             = 1'b0;
                    frame_open_next[target]     = 1'b1;
                    sop_pending_next[target]    = 1'b1;
                    frame_class_next[target]    = word[10:8];
                    frame_sequence_next[target] = word[19:12];
                    end_seen_next[target]       = 1'b0;
                    end_crc_next[target]        = '0;
                    end_empty_next[target]      = '0;
                    frame_bad_next[target]      = 1'b0;
                    frame_beats_next[target]    = '0;
                end

                // An odd block count before END spoils the frame
                KIND_END: begin
                    if (active_next) begin
                        end_seen_next[target]  = 1'b1;
                        end_crc_next[target]   = word[39:8];
                        end_empty_next[target] = word[43:40];
                        if (held_valid_next) begin
                            frame_bad_next[target] = 1'b1;
                            held_valid_next        = 1'b0;
                        end
                    end
                end

                KIND_RESUME: begin
                    if (frame_open_next[0]) begin
                        active_next         = 1'b1;
                        active_express_next = 1'b0;
                        held_valid_next     = 1'b0;
                        if (frame_class_next[0] != word[10:8]) begin
                            frame_bad_next[0] = 1'b1;
                        end
                    end
                end

                KIND_DATA: begin
                    target_empty = end_empty_next[target];
                    if (active_next) begin
                        if (held_valid_next) begin
                            emit            = 1'b1;
                            last            = end_seen_next[target];
                            held_valid_next = 1'b0;
                        end else if (end_seen_next[target] && target_empty >= 4'd8) begin
                            emit   = 1'b1;
                            last   = 1'b1;
                            single = 1'b1;
                        end else begin
                            held_valid_next = 1'b1;
                            held_word_next  = word;
                            held_share_next = decoded_share_low[block];
                        end
                    end
                end

                KIND_BAD: begin
                    if (active_next) begin
                        frame_bad_next[target] = 1'b1;
                    end
                end

                default: begin
                end

            endcase

            // Emit a beat, with a zero upper half for a one-block last beat
            if (emit) begin
                emitted.valid           = 1'b1;
                emitted.express         = target;
                emitted.class_number    = frame_class_next[target];
                emitted.data            = single ? {64'd0, word} : {word, held_word_next};
                emitted.sop             = sop_pending_next[target];
                emitted.eop             = last;
                emitted.empty           = last ? end_empty_next[target] : 4'd0;
                emitted.sequence_number = frame_sequence_next[target];
                share                   = single ? decoded_share_low[block] : held_share_next ^ decoded_share_high[block];
                emitted.crc_start       = start_advanced[target];
                emitted.crc_data        = share;
                emitted.crc_check       = share ^ ~end_crc_next[target];
                emitted.bad             = frame_bad_next[target];
                emitted.close           = slot_next.close;
                sop_pending_next[target] = 1'b0;
                slot_next                = emitted;
                frame_beats_next[target] = frame_beats_next[target] + 4'd1;
                if (last) begin
                    frame_open_next[target] = 1'b0;
                    active_next             = 1'b0;
                end else if (&frame_beats[target]) begin
                    frame_open_next[target] = 1'b0;
                    active_next             = 1'b0;
                    slot_next.close         = slot_next.close | (target ? 2'b10 : 2'b01);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packing state and slot register
    // ------------------------------------------------------------------------

    slot_t slot;
    logic  slot_fresh;
    logic  slot_credit;

    always_ff @(posedge clk) begin
        if (rst || !aligned) begin
            active         <= 1'b0;
            active_express <= 1'b0;
            held_valid     <= 1'b0;
            held_word      <= '0;
            held_share     <= '0;
            frame_open     <= '0;
            sop_pending    <= '0;
            frame_class    <= '0;
            frame_sequence <= '0;
            end_seen       <= '0;
            end_crc        <= '0;
            end_empty      <= '0;
            frame_bad      <= '0;
            frame_beats    <= '0;
        end else if (decoded_valid) begin
            active         <= active_next;
            active_express <= active_express_next;
            held_valid     <= held_valid_next;
            held_word      <= held_word_next;
            held_share     <= held_share_next;
            frame_open     <= frame_open_next;
            sop_pending    <= sop_pending_next;
            frame_class    <= frame_class_next;
            frame_sequence <= frame_sequence_next;
            end_seen       <= end_seen_next;
            end_crc        <= end_crc_next;
            end_empty      <= end_empty_next;
            frame_bad      <= frame_bad_next;
            frame_beats    <= frame_beats_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot        <= '0;
            slot_fresh  <= 1'b0;
            slot_credit <= 1'b0;
        end else begin
            slot_fresh  <= decoded_valid;
            slot_credit <= decoded_reserved;
            if (decoded_valid) begin
                slot <= aligned ? slot_next : '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot output
    // ------------------------------------------------------------------------

    assign slot_valid    = slot_fresh;
    assign slot_reserved = slot_credit;
    assign slot_close    = slot_fresh ? slot.close : 2'b00;
    assign beat_valid    = slot_fresh && slot.valid;
    assign beat_express  = slot.express;
    assign beat_class    = slot.class_number;
    assign beat_data     = slot.data;
    assign beat_sop      = slot.sop;
    assign beat_eop      = slot.eop;
    assign beat_empty    = slot.empty;
    assign beat_sequence = slot.sequence_number;
    assign beat_crc_start = slot.crc_start;
    assign beat_crc_data  = slot.crc_data;
    assign beat_crc_check = slot.crc_check;
    assign beat_bad      = slot.bad;

    // A START whose first beat is still being packed
    assign start_held    = |(frame_open & sop_pending);

    // ========================================================================
    // Control events
    // ========================================================================

    // ACK and INIT events keep their order in a queue that drains one a
    // cycle, and CREDIT events wait in one entry per class, drained one a
    // cycle beside it. An entry keeps payload bits 31:8, which hold the
    // fields of every event type.
    typedef struct packed {
        event_t      kind;
        logic [31:8] fields;
    } event_entry_t;

    logic [1:0]   queue_push;
    logic [1:0]   credit_push;

    // Repeated answers
    // A far end answers every waiting INIT that reaches it, so after a restart
    // its answers can come between the blocks of its rounds faster than the
    // queue drains. An INIT with waiting clear that equals the last INIT
    // decoded is dropped, since the link logic ignores it (interface
    // specification, section 2.7). Waiting INITs are always kept, so that a far
    // end whose answer was lost is answered again.
    logic [31:8] last_init;
    logic        last_init_valid;
    logic [1:0]  decoded_init;
    logic [1:0]  answer_repeat;

    for (genvar block = 0; block < 2; block++) begin : gen_decoded_init
        assign decoded_init[block] = decoded_event[block] && decoded_event_kind[block] == EVENT_INIT;
    end

    assign answer_repeat[0] = decoded_init[0] && !decoded_payload[0][9] && last_init_valid
                            && decoded_payload[0][31:8] == last_init;
    assign answer_repeat[1] = decoded_init[1] && !decoded_payload[1][9]
                            && (decoded_init[0] ? decoded_payload[1][31:8] == decoded_payload[0][31:8]
                                                : last_init_valid && decoded_payload[1][31:8] == last_init);

    always_ff @(posedge clk) begin
        if (rst) begin
            last_init       <= '0;
            last_init_valid <= 1'b0;
        end else if (decoded_init[1]) begin
            last_init       <= decoded_payload[1][31:8];
            last_init_valid <= 1'b1;
        end else if (decoded_init[0]) begin
            last_init       <= decoded_payload[0][31:8];
            last_init_valid <= 1'b1;
        end
    end

    for (genvar block = 0; block < 2; block++) begin : gen_event_split
        assign queue_push[block]  = decoded_event[block] && decoded_event_kind[block] != EVENT_CREDIT
                                  && !answer_repeat[block];
        assign credit_push[block] = decoded_event[block] && decoded_event_kind[block] == EVENT_CREDIT;
    end

    // ------------------------------------------------------------------------
    // ACK and INIT queue
    // ------------------------------------------------------------------------

    // Reads stop while more than four entries are queued. A read that still
    // saw four has itself and the three reads before it on their way (enable,
    // macro read, read register, decode register), two blocks each, so the
    // queue never holds more than 4 + 4 x 2 = 12 entries however long its
    // drain stops for an INIT.
    localparam int QUEUE_DEPTH = 12;
    localparam int HOLD_LEVEL  = 4;

    event_entry_t queue [QUEUE_DEPTH];
    event_entry_t head;
    logic [3:0]   queue_head;
    logic [3:0]   queue_tail;
    logic [3:0]   queue_count;
    logic [3:0]   init_count;
    logic [3:0]   push_index [2];
    logic [2:0]   push_total;
    logic [1:0]   init_push;
    logic         pop;
    logic         init_pop;

    function automatic logic [3:0] queue_step(input logic [3:0] index, input logic [1:0] step);
        logic [4:0] sum;
        sum = 5'(index) + 5'(step);
        return sum >= 5'(QUEUE_DEPTH) ? 4'(sum - 5'(QUEUE_DEPTH)) : 4'(sum);
    endfunction

    assign push_index[0] = queue_tail;
    assign push_index[1] = queue_step(queue_tail, 2'(queue_push[0]));
    assign push_total    = 3'(queue_push[0]) + 3'(queue_push[1]);

    event_entry_t new_entry [2];

    for (genvar block = 0; block < 2; block++) begin : gen_event_entry
        assign new_entry[block] = {decoded_event_kind[block], decoded_payload[block][31:8]};
        assign init_push[block] = queue_push[block] && decoded_event_kind[block] == EVENT_INIT;
    end

    // An INIT waits for the CREDIT events that arrived before it, and for
    // one more cycle after the last of them, which has a stage more to the
    // link logic.
    logic         credit_first;
    logic         credit_valid;

    assign head       = queue[queue_head];
    assign pop        = queue_count != 4'd0 && !(head.kind == EVENT_INIT && (credit_first || credit_valid));
    assign init_pop   = pop && head.kind == EVENT_INIT;
    assign event_hold = queue_count > 4'(HOLD_LEVEL);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            init_count  <= '0;
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue[entry] <= '0;
            end
        end else begin
            queue_head  <= queue_step(queue_head, 2'(pop));
            queue_tail  <= queue_step(queue_tail, 2'(push_total));
            queue_count <= queue_count + 4'(push_total) - 4'(pop);
            init_count  <= init_count + 4'(init_push[0]) + 4'(init_push[1]) - 4'(init_pop);
            for (int block = 0; block < 2; block++) begin
                if (queue_push[block]) begin
                    queue[push_index[block]] <= new_entry[block];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // CREDIT entries
    // ------------------------------------------------------------------------

    // A newer CREDIT block of a class replaces the one still waiting, since
    // its total and next number supersede the older ones. Classes are served
    // in turn after the last one served, so no class is passed over. Each
    // entry counts the INIT events queued ahead of it and is served only
    // once they have gone, so CREDIT and INIT events keep their order.
    localparam int CLASS_BITS = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1;

    logic [NUM_CLASSES-1:0] credit_waiting;
    logic [NUM_CLASSES-1:0] credit_written;
    logic [NUM_CLASSES-1:0] credit_ready;
    logic [NUM_CLASSES-1:0] credit_later;
    logic [15:0]            credit_fields [NUM_CLASSES];
    logic [3:0]             credit_inits  [NUM_CLASSES];
    logic [3:0]             inits_ahead   [NUM_CLASSES];
    logic [2:0]             credit_last;
    logic [2:0]             credit_pick;
    logic                   credit_pop;

    // INIT events ahead of a CREDIT written now, those of the earlier block
    // of the same cycle included
    always_comb begin
        credit_written = '0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
            inits_ahead[c] = '0;
        end
        for (int block = 0; block < 2; block++) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                if (credit_push[block] && decoded_payload[block][10:8] == 3'(c)) begin
                    credit_written[c] = 1'b1;
                    inits_ahead[c]    = init_count - 4'(init_pop) + 4'(block == 1 && init_push[0]);
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            credit_ready[c] = credit_waiting[c] && credit_inits[c] == 4'd0;
            credit_later[c] = credit_ready[c] && 3'(c) > credit_last;
        end
        credit_pick = '0;
        for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
            if (credit_ready[c]) begin
                credit_pick = 3'(c);
            end
        end
        for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
            if (credit_later[c]) begin
                credit_pick = 3'(c);
            end
        end
    end

    assign credit_pop   = |credit_ready;
    assign credit_first = |credit_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_waiting <= '0;
            credit_last    <= '0;
            for (int c = 0; c < NUM_CLASSES; c++) begin
                credit_fields[c] <= '0;
                credit_inits[c]  <= '0;
            end
        end else begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                if (credit_written[c]) begin
                    credit_waiting[c] <= 1'b1;
                    credit_inits[c]   <= inits_ahead[c];
                end else begin
                    if (credit_pop && credit_pick == 3'(c)) begin
                        credit_waiting[c] <= 1'b0;
                    end
                    if (init_pop && credit_inits[c] != 4'd0) begin
                        credit_inits[c] <= credit_inits[c] - 4'd1;
                    end
                end
            end
            if (credit_pop) begin
                credit_last <= credit_pick;
            end
            for (int block = 0; block < 2; block++) begin
                for (int c = 0; c < NUM_CLASSES; c++) begin
                    if (credit_push[block] && decoded_payload[block][10:8] == 3'(c)) begin
                        credit_fields[c] <= decoded_payload[block][27:12];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event outputs
    // ------------------------------------------------------------------------

    logic [2:0]   credit_class;
    logic [7:0]   credit_total;
    logic [7:0]   credit_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            peer_ack_valid     <= 1'b0;
            peer_ack_nak       <= 1'b0;
            peer_ack_class     <= '0;
            peer_ack_seq       <= '0;
            credit_valid       <= 1'b0;
            credit_class       <= '0;
            credit_total       <= '0;
            credit_next        <= '0;
            peer_init_valid    <= 1'b0;
            peer_init_ack      <= 1'b0;
            peer_init_waiting  <= 1'b0;
            peer_init_tag      <= '0;
            peer_init_echo     <= '0;
            peer_traffic_valid <= 1'b0;
        end else begin
            peer_ack_valid     <= pop && head.kind == EVENT_ACK;
            peer_ack_nak       <= head.fields[11];
            peer_ack_class     <= head.fields[10:8];
            peer_ack_seq       <= head.fields[19:12];
            credit_valid       <= credit_pop;
            credit_class       <= credit_pick;
            credit_total       <= credit_fields[credit_pick[CLASS_BITS-1:0]][7:0];
            credit_next        <= credit_fields[credit_pick[CLASS_BITS-1:0]][15:8];
            peer_init_valid    <= init_pop;
            peer_init_ack      <= head.fields[8];
            peer_init_waiting  <= head.fields[9];
            peer_init_tag      <= head.fields[23:16];
            peer_init_echo     <= head.fields[31:24];
            peer_traffic_valid <= decoded_traffic;
        end
    end

    // ------------------------------------------------------------------------
    // CREDIT copies
    // ------------------------------------------------------------------------
    // A corrupted block passes its CRC-8 about once in 256, so one CREDIT
    // block is never trusted alone. Each goes out with the copy before it
    // of its class, whose total the scheduler weighs against its own, and
    // its next transmit number may count frames as lost only when the copy
    // before named the same number. The copies are forgotten while the
    // link is down.
    //
    // A START of a class makes the kept copy's number stale. A false block
    // that repeated a number left 128 or more frames behind would otherwise
    // read as ahead of the expected number and count frames as lost.

    logic [7:0]             copy_total [NUM_CLASSES];
    logic [7:0]             copy_next  [NUM_CLASSES];
    logic [NUM_CLASSES-1:0] copy_seen;
    logic [NUM_CLASSES-1:0] copy_current;
    logic [NUM_CLASSES-1:0] started_classes;
    logic [CLASS_BITS-1:0]  credit_index;

    assign credit_index = credit_class[CLASS_BITS-1:0];

    always_comb begin
        started_classes = '0;
        for (int block = 0; block < 2; block++) begin
            if (decoded_valid && decoded_kind[block] == KIND_START
                && 32'(decoded_payload[block][10:8]) < NUM_CLASSES) begin
                started_classes[decoded_payload[block][CLASS_BITS+7:8]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_seen          <= '0;
            copy_current       <= '0;
            peer_credit_valid  <= 1'b0;
            peer_credit_agreed <= 1'b0;
            peer_credit_class  <= '0;
            peer_credit_total  <= '0;
            peer_credit_next   <= '0;
            peer_credit_kept   <= '0;
            for (int c = 0; c < NUM_CLASSES; c++) begin
                copy_total[c] <= '0;
                copy_next[c]  <= '0;
            end
        end else begin
            peer_credit_valid  <= credit_valid && copy_seen[credit_index] && link_up;
            peer_credit_agreed <= copy_current[credit_index] && credit_next == copy_next[credit_index];
            peer_credit_class  <= credit_class;
            peer_credit_total  <= credit_total;
            peer_credit_next   <= credit_next;
            peer_credit_kept   <= copy_total[credit_index];
            if (!link_up) begin
                copy_seen    <= '0;
                copy_current <= '0;
            end else begin
                if (credit_valid) begin
                    copy_seen[credit_index]    <= 1'b1;
                    copy_current[credit_index] <= 1'b1;
                    copy_total[credit_index]   <= credit_total;
                    copy_next[credit_index]    <= credit_next;
                end
                for (int c = 0; c < NUM_CLASSES; c++) begin
                    if (started_classes[c]) copy_current[c] <= 1'b0;
                end
            end
        end
    end

endmodule
