// ============================================================================
// tx_framer.sv : frame read walk, CRC and block stream
// ============================================================================

module tx_framer #(
    parameter int NUM_CLASSES = 8
) (
    input  logic         clk,
    input  logic         rst,

    // Configuration
    input  logic [15:0]  cfg_ack_interval,
    input  logic [7:0]   cfg_class_retried,

    // Pick from gate_scheduler
    input  logic         pick_valid,
    input  logic [2:0]   pick_class,
    input  logic [5:0]   pick_slot,
    input  logic [3:0]   pick_beats,
    input  logic [3:0]   pick_empty,
    input  logic [7:0]   pick_seq,
    input  logic         pick_express,
    input  logic         pick_retried,
    input  logic         pick_resume,
    input  logic         control_fits,
    input  logic         start_waiting,
    input  logic         express_waiting,

    // Walker state to gate_scheduler
    output logic         job_ready,
    output logic         preempt_busy,
    output logic [7:0]   resume_wanted,
    output logic [2:0]   frame_blocks_sent,
    output logic [5:0]   preempt_blocks,
    output logic [3:0]   preempt_tail,
    output logic [1:0]   preempt_last,
    output logic         preempt_active,
    output logic [3:0]   preempt_next,
    output logic [3:0]   preempt_beats,
    output logic         preempt_short,

    // Walker state to queue_manager
    output logic [5:0]   busy_valid,
    output logic [35:0]  busy_slots,
    output logic         done_valid,
    output logic [2:0]   done_class,
    output logic [7:0]   cut_classes,

    // Beat reads from frame_store
    output logic         read_valid,
    output logic [5:0]   read_slot,
    output logic [3:0]   read_beat,
    input  logic         read_data_valid,
    input  logic [127:0] read_data,

    // Link and sequence state from replay_control
    input  logic         link_up,
    input  logic         flush,
    input  logic         init_ack,
    input  logic [7:0]   own_tag,
    input  logic [7:0]   far_tag,
    input  logic         init_answer,
    output logic         init_answered,

    // Acknowledgment and credit state from the receive side
    input  logic [7:0]   rx_ack_pending,
    input  logic [7:0]   rx_nak_pending,
    input  logic [63:0]  rx_expected_seq,
    input  logic [63:0]  rx_credit_total,
    output logic [7:0]   ack_sent,

    // Block stream to lane_tx
    input  logic [3:0]   lane_space,
    input  logic [3:0]   lane_low,
    input  logic [15:0]  lane_fill,
    output logic [3:0]   lane_block_valid,
    output logic [263:0] lane_block
);

    localparam logic [7:0] TYPE_IDLE   = 8'h1E;
    localparam logic [7:0] TYPE_INIT   = 8'h2D;
    localparam logic [7:0] TYPE_START  = 8'h33;
    localparam logic [7:0] TYPE_END    = 8'h4B;
    localparam logic [7:0] TYPE_RESUME = 8'h55;
    localparam logic [7:0] TYPE_ACK    = 8'h66;
    localparam logic [7:0] TYPE_CREDIT = 8'h78;

    localparam logic [1:0] HEADER_DATA    = 2'b10;
    localparam logic [1:0] HEADER_CONTROL = 2'b01;

    localparam int BEAT_SLOTS = 5;

    typedef struct packed {
        logic [2:0] class_number;
        logic [5:0] slot;
        logic [3:0] beats;
        logic [3:0] empty;
        logic [7:0] seq;
        logic       express;
        logic       retried;
        logic       resume;
        logic       tracked;
        logic       epoch;
    } job_t;

    typedef struct packed {
        logic [2:0] class_number;
        logic       express;
        logic [7:0] seq;
        logic       first;
        logic       resume;
        logic       last;
        logic [3:0] empty;
        logic       tracked;
        logic       epoch;
    } beat_tag_t;

    // ------------------------------------------------------------------------
    // Job queue
    // ------------------------------------------------------------------------

    // The oldest job is always in place 0
    job_t       job_entry [4];
    logic [2:0] job_count;
    logic [2:0] preempt_jobs;
    logic       resume_queued;
    job_t       job_head;
    job_t       job_incoming;
    logic       job_push;
    logic       job_pop;
    logic       preempt_push;
    logic       preempt_epoch;
    logic       epoch_next;

    // The last preemptable frame of five or more beats picked is tracked,
    // and the epoch tells it from the one before, whose blocks may still
    // be passing.
    assign preempt_push = pick_valid && !pick_express && !pick_resume && pick_beats >= 4'd4;
    assign epoch_next   = preempt_push ? !preempt_epoch : preempt_epoch;
    assign job_head     = job_entry[0];
    assign job_incoming = '{pick_class, pick_slot, pick_beats, pick_empty, pick_seq,
                            pick_express, pick_retried, pick_resume, preempt_push, epoch_next};
    assign job_push     = pick_valid;

    // ------------------------------------------------------------------------
    // Read walk
    // ------------------------------------------------------------------------

    // The active job is read one beat per cycle. A preemptable job is
    // parked once four of its beats are read and an express job waits,
    // provided a beat of it is left; a resume job brings it back. From its
    // fifth beat on it is not read while a lower express class is ready in
    // the scheduler, so that it is suspended at that beat boundary.
    job_t       active;
    logic       active_valid;
    logic [3:0] active_next;
    logic       active_first;
    logic       active_resumed;
    job_t       held;
    logic       held_valid;
    logic [3:0] held_next;
    logic [2:0] beat_credits;

    logic       credit_ok;
    logic       parkable;
    logic       park;
    logic       hold_read;
    logic       start_job;
    job_t       source;
    logic [3:0] source_next;
    logic       source_first;
    logic       source_resumed;
    logic       issue;
    logic       issue_last;
    logic       beat_taken;

    // flush clears the walk state at the end of its cycle. It is kept out
    // of the decisions below, which it would otherwise head, because link_up
    // is low in that cycle and nothing read then reaches the line.
    assign credit_ok = beat_credits != 3'd0;
    assign parkable  = active_valid && !active.express && active_next >= 4'd4 && active_next <= active.beats;
    assign park      = parkable && job_count != 3'd0 && job_head.express && !job_head.resume;
    assign hold_read = parkable && express_waiting;
    assign start_job = !active_valid && job_count != 3'd0 && credit_ok;
    assign job_pop   = park || start_job;

    always_comb begin
        if (active_valid) begin
            source         = active;
            source_next    = active_next;
            source_first   = active_first;
            source_resumed = active_resumed;
        end else if (job_head.resume) begin
            source         = held;
            source_next    = held_next;
            source_first   = 1'b0;
            source_resumed = 1'b1;
        end else begin
            source         = job_head;
            source_next    = 4'd0;
            source_first   = 1'b1;
            source_resumed = 1'b0;
        end
    end

    assign issue      = ((active_valid && !park && !hold_read && credit_ok)
                         || (start_job && (!job_head.resume || held_valid)));
    assign issue_last = source_next == source.beats;
    assign read_valid = issue;
    assign read_slot  = source.slot;
    assign read_beat  = source_next;

    // Walk state
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            job_count     <= '0;
            preempt_jobs  <= '0;
            resume_queued <= 1'b0;
            job_ready     <= 1'b0;
            active_valid  <= 1'b0;
            held_valid    <= 1'b0;
            done_valid    <= 1'b0;
        end else begin
            logic [2:0] count_next;
            count_next = job_count + {2'd0, job_push} - {2'd0, job_pop};

            job_count    <= count_next;
            job_ready    <= count_next <= 3'd1;
            preempt_jobs <= preempt_jobs
                            + {2'd0, job_push && !pick_express && !pick_resume && pick_beats >= 4'd4}
                            - {2'd0, job_pop && !job_head.express && !job_head.resume && job_head.beats >= 4'd4};
            if (job_push && pick_resume) begin
                resume_queued <= 1'b1;
            end else if (job_pop && job_head.resume) begin
                resume_queued <= 1'b0;
            end

            done_valid <= issue && issue_last && !source.retried;

            if (park) begin
                held_valid   <= 1'b1;
                active_valid <= 1'b1;
            end else if (issue) begin
                active_valid <= !issue_last;
                if (!active_valid && job_head.resume) begin
                    held_valid <= 1'b0;
                end
            end else if (start_job && job_head.resume) begin
                held_valid <= 1'b0;
            end
        end
    end

    // Jobs and walk positions
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                job_entry[i] <= '0;
            end
            active         <= '0;
            active_next    <= '0;
            active_first   <= 1'b0;
            active_resumed <= 1'b0;
            held           <= '0;
            held_next      <= '0;
            done_class     <= '0;
        end else begin
            // Both outcomes of each place are formed first, so the late
            // job_pop only picks between them.
            for (int i = 0; i < 4; i++) begin
                job_t entry_popped;
                job_t entry_kept;
                entry_popped = (i < 3) ? job_entry[(i + 1) % 4] : job_entry[i];
                entry_kept   = job_entry[i];
                if (job_push && job_count == 3'(i + 1)) begin
                    entry_popped = job_incoming;
                end
                if (job_push && job_count == 3'(i)) begin
                    entry_kept = job_incoming;
                end
                job_entry[i] <= job_pop ? entry_popped : entry_kept;
            end

            done_class <= source.class_number;

            if (park) begin
                held           <= active;
                held_next      <= active_next;
                active         <= job_head;
                active_next    <= 4'd0;
                active_first   <= 1'b1;
                active_resumed <= 1'b0;
            end else if (issue) begin
                active         <= source;
                active_next    <= source_next + 4'd1;
                active_first   <= 1'b0;
                active_resumed <= 1'b0;
            end
        end
    end

    // Frames cut by a restart. A started frame of a class that is not
    // retried is dropped, so its slot is released with the flush.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            cut_classes[c] = c < NUM_CLASSES
                             && ((active_valid && !active_first && !active.retried && active.class_number == 3'(c))
                                 || (held_valid && !held.retried && held.class_number == 3'(c)));
        end
    end

    // Only a frame of five beats or more can be parked, so shorter
    // preemptable frames do not hold off the next one. A frame whose last
    // beat is read in this cycle can no longer be parked either, so the
    // next preemptable frame may be picked a cycle sooner. A last beat kept
    // by hold_read is not read, and the frame must stay busy, since a
    // second preemptable job would take the queue head that park needs.
    logic last_read;

    assign last_read    = active_valid && !park && !hold_read && credit_ok && active_next == active.beats;
    assign preempt_busy = preempt_jobs != 3'd0
                          || (active_valid && !active.express && active.beats >= 4'd4 && !last_read)
                          || held_valid;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            resume_wanted[c] = c < NUM_CLASSES && held_valid && !resume_queued && held.class_number == 3'(c);
        end
    end

    // Blocks of the tracked frame still to be passed to the lanes, START,
    // data and END as the scheduler counts them. Only that frame's own
    // blocks are taken off.
    logic [5:0] preempt_commit;
    logic [2:0] preempt_sent;

    assign preempt_commit = {1'b0, pick_beats, 1'b0} + 6'd3 + {5'd0, !pick_empty[3]};

    always_ff @(posedge clk) begin
        if (rst) begin
            preempt_epoch <= 1'b0;
        end else begin
            preempt_epoch <= epoch_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            preempt_blocks <= '0;
        end else if (preempt_push) begin
            preempt_blocks <= preempt_commit;
        end else if (preempt_blocks > {3'd0, preempt_sent}) begin
            preempt_blocks <= preempt_blocks - {3'd0, preempt_sent};
        end else begin
            preempt_blocks <= '0;
        end
    end

    // Blocks of that frame sure to follow an express frame picked now. The
    // scheduler reads these counts one cycle before the pick, and a beat can
    // be read in that cycle and in the cycle of the pick; from the cycle
    // after the pick the frame is held at a beat boundary from its fifth
    // beat on. The beats from two past the next read and from the fifth on
    // therefore follow. preempt_tail counts those before the last beat, and
    // preempt_last the last beat and END (two or three blocks) while the
    // last beat is one of them. While that frame is the one being read,
    // the scheduler counts exactly from its read position instead, knowing
    // in which of those two cycles the frame is held.
    logic tail_read;

    assign preempt_active = active_valid && !active.express && active.beats >= 4'd4;
    assign preempt_next   = active_next;
    assign preempt_beats  = active.beats;
    assign preempt_short  = active.empty[3];

    assign tail_read = issue && !source.express && source.beats >= 4'd4 && source_next >= 4'd2;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            preempt_tail <= '0;
            preempt_last <= '0;
        end else if (preempt_push) begin
            preempt_tail <= pick_beats - 4'd4;
            preempt_last <= pick_empty[3] ? 2'd2 : 2'd3;
        end else if (tail_read) begin
            if (preempt_tail != 4'd0) begin
                preempt_tail <= preempt_tail - 4'd1;
            end
            if ({1'b0, source_next} + 5'd2 >= {1'b0, source.beats}) begin
                preempt_last <= '0;
            end
        end
    end

    // Slots still to be read, which must not be released
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            // The whole entry is copied before its slot is taken, which
            // Icarus needs for a member of an array element.
            /* verilator lint_off UNUSEDSIGNAL */
            job_t queued;
            /* verilator lint_on UNUSEDSIGNAL */
            queued               = job_entry[i];
            busy_valid[i]        = 3'(i) < job_count;
            busy_slots[6*i +: 6] = queued.slot;
        end
        busy_valid[4]      = active_valid;
        busy_slots[29:24]  = active.slot;
        busy_valid[5]      = held_valid;
        busy_slots[35:30]  = held.slot;
    end

    // ------------------------------------------------------------------------
    // Beat return
    // ------------------------------------------------------------------------

    // Tags follow the reads through the frame store, three cycles
    beat_tag_t  issue_tag;
    beat_tag_t  tag_pipe       [3];
    logic [2:0] tag_pipe_valid;

    assign issue_tag = '{source.class_number, source.express, source.seq, source_first,
                         source_resumed, issue_last, issue_last ? source.empty : 4'd0,
                         source.tracked, source.epoch};

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                tag_pipe[i] <= '0;
            end
        end else begin
            tag_pipe[0] <= issue_tag;
            tag_pipe[1] <= tag_pipe[0];
            tag_pipe[2] <= tag_pipe[1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            tag_pipe_valid <= '0;
        end else begin
            tag_pipe_valid <= {tag_pipe_valid[1:0], issue};
        end
    end

    // ------------------------------------------------------------------------
    // CRC on arrival
    // ------------------------------------------------------------------------

    // Beats arrive in line order, parked frames included, so the CRC is
    // run as each one arrives and stored with it. It is then complete when
    // the last beat reaches the emitter, and END can go out ahead of the
    // last beat's data. Express and preemptable frames keep separate
    // contexts across a suspension.
    beat_tag_t   arrival_tag;
    logic        beat_arrives;
    logic [31:0] context_crc [2];
    logic [31:0] crc_seed;
    logic [31:0] crc_result;

    assign arrival_tag  = tag_pipe[2];
    assign beat_arrives = tag_pipe_valid[2] && read_data_valid;
    assign crc_seed     = arrival_tag.first
                          ? ~{20'd0, arrival_tag.seq, arrival_tag.express, arrival_tag.class_number}
                          : context_crc[arrival_tag.express];

    crc32_beat beat_crc (
        .crc_in  (crc_seed),
        .data    (read_data),
        .crc_out (crc_result)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            context_crc[0] <= '0;
            context_crc[1] <= '0;
        end else if (beat_arrives) begin
            context_crc[arrival_tag.express] <= crc_result;
        end
    end

    // Beat buffer, a ring of five places. Every read in flight holds a
    // place, and five places cover the five cycles from a read to its place
    // coming free after the beat is emitted. Both ends are one-hot
    // registers, so the emitter's wide select comes straight from flops and
    // the emit decision only moves a pointer.
    logic [127:0]          beat_data      [BEAT_SLOTS];
    beat_tag_t             beat_tag       [BEAT_SLOTS];
    logic [31:0]           beat_crc_value [BEAT_SLOTS];
    logic [BEAT_SLOTS-1:0] beat_write;
    logic [BEAT_SLOTS-1:0] beat_read;
    logic [2:0]            beat_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < BEAT_SLOTS; i++) begin
                beat_data[i]      <= '0;
                beat_tag[i]       <= '0;
                beat_crc_value[i] <= '0;
            end
        end else begin
            for (int i = 0; i < BEAT_SLOTS; i++) begin
                if (beat_arrives && beat_write[i]) begin
                    beat_data[i]      <= read_data;
                    beat_tag[i]       <= arrival_tag;
                    beat_crc_value[i] <= crc_result;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            beat_write   <= BEAT_SLOTS'(1);
            beat_read    <= BEAT_SLOTS'(1);
            beat_count   <= '0;
            beat_credits <= 3'(BEAT_SLOTS);
        end else begin
            if (beat_arrives) begin
                beat_write <= {beat_write[BEAT_SLOTS-2:0], beat_write[BEAT_SLOTS-1]};
            end
            if (beat_taken) begin
                beat_read <= {beat_read[BEAT_SLOTS-2:0], beat_read[BEAT_SLOTS-1]};
            end
            beat_count   <= beat_count + {2'd0, beat_arrives} - {2'd0, beat_taken};
            beat_credits <= beat_credits - {2'd0, issue} + {2'd0, beat_taken};
        end
    end

    // ------------------------------------------------------------------------
    // Emit stage
    // ------------------------------------------------------------------------

    logic [127:0] stage_data;
    beat_tag_t    stage_tag;
    logic         stage_valid;
    logic [31:0]  stage_crc;
    logic         stage_consumed;

    always_comb begin
        stage_data = '0;
        stage_tag  = '0;
        stage_crc  = '0;
        for (int i = 0; i < BEAT_SLOTS; i++) begin
            stage_data = stage_data | (beat_data[i] & {128{beat_read[i]}});
            stage_tag  = stage_tag | (beat_tag[i] & {$bits(beat_tag_t){beat_read[i]}});
            stage_crc  = stage_crc | (beat_crc_value[i] & {32{beat_read[i]}});
        end
    end

    assign stage_valid = beat_count != 3'd0;
    assign beat_taken  = stage_consumed;

    // ------------------------------------------------------------------------
    // Control block choice
    // ------------------------------------------------------------------------

    logic [7:0]  ack_recent;
    logic [7:0]  credit_sent  [8];
    logic [7:0]  credit_dirty;
    logic [7:0]  credit_pending;
    logic [7:0]  credit_changed;
    logic [7:0]  credit_sent_pulse;
    logic [7:0]  nak_wanted;
    logic [7:0]  ack_wanted;
    logic [7:0]  repeat_due;
    logic [7:0]  repeat_wanted;
    logic        line_idle;

    // The choice of control block is made one cycle ahead and held in a
    // register. A block emitted now is masked out of the next choice, and
    // one emitted in the last two cycles stays masked until the receive
    // side and the credit compare have seen it.
    typedef enum logic [1:0] {
        CONTROL_NONE,
        CONTROL_ACK,
        CONTROL_CREDIT,
        CONTROL_INIT
    } control_kind_t;

    control_kind_t control_kind;
    logic [2:0]    control_class;
    logic          control_nak;
    logic          control_repeat;
    control_kind_t choice_kind;
    logic [2:0]    choice_class;
    logic          choice_nak;
    logic          choice_repeat;
    logic          emit_control;
    logic [7:0]    ack_emitting;
    logic [7:0]    credit_emitting;
    logic          init_emitting;
    logic [15:0]   round_timer;
    logic          round_wrap;
    logic          round_owed;
    logic          round_start;
    logic          credit_round;
    logic [7:0]    credit_due;
    logic [7:0]    committed_next [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            ack_emitting[c]    = emit_control && control_kind == CONTROL_ACK && control_class == 3'(c);
            credit_emitting[c] = emit_control && control_kind == CONTROL_CREDIT && control_class == 3'(c);
        end
        init_emitting   = emit_control && control_kind == CONTROL_INIT;
    end

    assign init_answered = init_emitting;

    // A CREDIT block of a changed total waits while the CREDIT blocks of a
    // round are under way, so that a busy class cannot hold the round back.
    assign credit_round = credit_due != '0;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic implemented;
            logic ack_masked;
            implemented       = c < NUM_CLASSES;
            ack_masked        = ack_sent[c] || ack_recent[c] || ack_emitting[c];
            credit_pending[c] = (credit_due[c] || (credit_changed[c] && !credit_round))
                                && !credit_sent_pulse[c] && !credit_emitting[c];
            nak_wanted[c]     = implemented && rx_nak_pending[c] && !ack_masked;
            ack_wanted[c]     = implemented && rx_ack_pending[c] && !ack_masked;
            repeat_wanted[c]  = implemented && repeat_due[c] && line_idle
                                && !(control_kind == CONTROL_ACK && control_class == 3'(c));
        end
    end

    always_comb begin
        choice_kind   = CONTROL_NONE;
        choice_class  = '0;
        choice_nak    = 1'b0;
        choice_repeat = 1'b0;
        if (init_answer && !init_emitting) begin
            choice_kind = CONTROL_INIT;
        end else if (nak_wanted != '0) begin
            choice_kind = CONTROL_ACK;
            choice_nak  = 1'b1;
            for (int c = 0; c < 8; c++) begin
                if (nak_wanted[c]) begin
                    choice_class = 3'(c);
                end
            end
        end else if (ack_wanted != '0) begin
            choice_kind = CONTROL_ACK;
            for (int c = 0; c < 8; c++) begin
                if (ack_wanted[c]) begin
                    choice_class = 3'(c);
                end
            end
        end else if (credit_pending != '0) begin
            choice_kind = CONTROL_CREDIT;
            for (int c = 0; c < 8; c++) begin
                if (credit_pending[c]) begin
                    choice_class = 3'(c);
                end
            end
        end else if (repeat_wanted != '0) begin
            choice_kind   = CONTROL_ACK;
            choice_repeat = 1'b1;
            for (int c = 0; c < 8; c++) begin
                if (repeat_wanted[c]) begin
                    choice_class = 3'(c);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            control_kind   <= CONTROL_NONE;
            control_class  <= '0;
            control_nak    <= 1'b0;
            control_repeat <= 1'b0;
        end else begin
            control_kind   <= choice_kind;
            control_class  <= choice_class;
            control_nak    <= choice_nak;
            control_repeat <= choice_repeat;
        end
    end

    // ------------------------------------------------------------------------
    // Emit decision
    // ------------------------------------------------------------------------

    // Up to two control blocks may go ahead of each START, which the
    // scheduler reserved. While a preemptable frame is parked, every
    // block needs the scheduler's room check instead, and a RESUME or
    // express START that is ready goes ahead of them. Control blocks sent
    // one a cycle would otherwise drain the lanes at lane rate and leave
    // no slack for the pick of the next frame. No idle block goes
    // out inside a frame or while one is parked. A frame that the scheduler
    // holds only for the blocks ahead of it counts as a START owed, and so
    // does a pick in the cycle it is queued.
    logic       mid_frame;
    logic       preempt_open;
    logic [1:0] control_budget;
    logic [2:0] starts_owed;
    logic       start_owed;
    logic [1:0] lane_pointer;
    logic       lanes_open;
    logic       lanes_low;
    logic       control_room;
    logic       answer_first;
    logic       control_slot;
    logic       emit_beat;
    logic       emit_fill;
    logic       fill_wanted;
    logic       fill_due;
    logic [1:0] fill_held;
    logic       start_coming;
    logic       lanes_held;
    logic       segment_start;

    assign lanes_open    = lane_space == 4'hF;
    assign lanes_low     = lane_low != 4'h0;
    assign start_owed    = starts_owed != 3'd0 || start_waiting || (job_push && !pick_resume);
    assign line_idle     = !start_owed && !mid_frame && !preempt_open;
    assign segment_start = stage_valid && (stage_tag.first || stage_tag.resume);
    assign control_room  = preempt_open ? control_fits : (!start_owed || control_budget != 2'd0);
    assign control_slot  = link_up && !mid_frame && control_room
                           && !(preempt_open && segment_start && !init_answer);

    // An owed INIT answer holds back a START or RESUME only while the
    // answer may go itself. With the allowance spent the frame goes first
    // and the answer follows it, since otherwise each waits for the other.
    assign answer_first   = init_answer && control_room;
    assign emit_control   = lanes_open && control_slot && control_kind != CONTROL_NONE;
    assign emit_beat      = lanes_open && !emit_control && stage_valid && link_up
                            && (mid_frame || (segment_start && !answer_first));
    assign fill_wanted    = lanes_open && !emit_beat && lanes_low && !mid_frame && !preempt_open;
    assign fill_due       = lanes_low && !mid_frame && !preempt_open
                            && (!start_owed || fill_held == 2'd2
                                || (fill_held == 2'd1 && !(start_coming && lanes_held)));
    assign emit_fill      = fill_wanted && fill_due && !emit_control;

    // While a START is owed a fill waits one cycle with the stage empty, to
    // keep idle blocks out of a queued run, which covers the gap after a
    // one-beat frame. It waits one more while the first beat of a frame is
    // being read or waits behind a control block, which the commit limit
    // can leave just in time, provided every lane still holds three blocks
    // (7.7 cycles at line rate). A control block sent in the wait does not
    // restart it, and one sent when the fill is due takes the place of one
    // of its idle blocks. Otherwise the two control blocks allowed ahead of
    // a START would put one block a cycle on the lanes and push the fill
    // back past the point at which a lane runs dry.
    // A tag is passed whole to a function, as Icarus cannot select a member
    // of an element of an array of structures. The registers keep the
    // name tag_pipe, which the netlist's comparison with the RTL matches.
    function automatic logic tag_starts(beat_tag_t tag);
        return tag.first || tag.resume;
    endfunction

    always_comb begin
        lanes_held   = 1'b1;
        start_coming = segment_start
                    || (tag_pipe_valid[0] && tag_starts(tag_pipe[0]))
                    || (tag_pipe_valid[1] && tag_starts(tag_pipe[1]))
                    || (tag_pipe_valid[2] && tag_starts(tag_pipe[2]));
        for (int i = 0; i < 4; i++) begin
            lanes_held = lanes_held && lane_fill[4*i +: 4] >= 4'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            fill_held <= '0;
        end else if (!fill_wanted || fill_due) begin
            fill_held <= '0;
        end else if (fill_held != 2'd2) begin
            fill_held <= fill_held + 2'd1;
        end
    end
    assign stage_consumed = emit_beat;

    // ------------------------------------------------------------------------
    // Block assembly
    // ------------------------------------------------------------------------

    logic [55:0] control_fields;
    logic [7:0]  control_crc;
    logic [55:0] header_fields;
    logic [7:0]  header_crc;
    logic [55:0] end_fields;
    logic [7:0]  end_crc;
    logic [55:0] idle_fields;
    logic [7:0]  idle_crc;
    logic [65:0] control_block;
    logic [65:0] header_block;
    logic [65:0] end_block;
    logic [65:0] fill_block;
    logic [65:0] low_block;
    logic [65:0] high_block;
    logic        short_last;

    // The control block and the frame's own header are built apart, so
    // the emit decision only picks between finished blocks.
    always_comb begin
        case (control_kind)
            CONTROL_CREDIT: control_fields = {28'd0, committed_next[control_class],
                                              rx_credit_total[8*control_class +: 8], 1'b0, control_class,
                                              TYPE_CREDIT};
            CONTROL_INIT:   control_fields = {24'd0, far_tag, own_tag, 6'd0, 1'b0, 1'b1, TYPE_INIT};
            default:        control_fields = {36'd0, rx_expected_seq[8*control_class +: 8], control_nak,
                                              control_class, TYPE_ACK};
        endcase
    end

    always_comb begin
        if (stage_tag.first) begin
            header_fields = {36'd0, stage_tag.seq, stage_tag.express, stage_tag.class_number, TYPE_START};
        end else begin
            header_fields = {45'd0, stage_tag.class_number, TYPE_RESUME};
        end
    end

    assign end_fields  = {12'd0, stage_tag.empty, ~stage_crc, TYPE_END};
    assign idle_fields = link_up ? {48'd0, TYPE_IDLE}
                                 : {24'd0, init_ack ? far_tag : 8'd0, own_tag, 6'd0, 1'b1, init_ack, TYPE_INIT};

    crc8_block control_check (
        .data (control_fields),
        .crc  (control_crc)
    );

    crc8_block header_check (
        .data (header_fields),
        .crc  (header_crc)
    );

    crc8_block end_check (
        .data (end_fields),
        .crc  (end_crc)
    );

    crc8_block idle_check (
        .data (idle_fields),
        .crc  (idle_crc)
    );

    assign control_block = {control_crc, control_fields, HEADER_CONTROL};
    assign header_block  = {header_crc, header_fields, HEADER_CONTROL};
    assign end_block    = {end_crc, end_fields, HEADER_CONTROL};
    assign fill_block   = {idle_crc, idle_fields, HEADER_CONTROL};
    assign low_block    = {stage_data[63:0], HEADER_DATA};
    assign high_block   = {stage_data[127:64], HEADER_DATA};
    assign short_last   = stage_tag.last && stage_tag.empty[3];

    // Blocks of this cycle in line order, then dealt to the lanes. A control
    // block takes three idle blocks with it when the fill is due, since one
    // block a cycle is below lane rate.
    logic [65:0] ordered      [4];
    logic [2:0]  ordered_count;
    logic [2:0]  frame_count;

    always_comb begin
        logic [2:0] position;
        for (int k = 0; k < 4; k++) begin
            ordered[k] = fill_block;
        end
        position    = '0;
        frame_count = '0;
        if (emit_control) begin
            ordered[0] = control_block;
            position   = fill_due ? 3'd4 : 3'd1;
        end else if (emit_beat) begin
            if (stage_tag.first || stage_tag.resume) begin
                ordered[position[1:0]] = header_block;
                position               = position + 3'd1;
            end
            if (stage_tag.last) begin
                ordered[position[1:0]] = end_block;
                position               = position + 3'd1;
            end
            ordered[position[1:0]] = low_block;
            position               = position + 3'd1;
            if (!short_last) begin
                ordered[position[1:0]] = high_block;
                position               = position + 3'd1;
            end
            frame_count = position - {2'd0, stage_tag.resume && !stage_tag.first};
        end else if (emit_fill) begin
            position = 3'd4;
        end
        ordered_count = position;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_block_valid  <= '0;
            lane_block        <= '0;
            lane_pointer      <= '0;
            frame_blocks_sent <= '0;
            preempt_sent      <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                logic [1:0] offset;
                offset = 2'(i) - lane_pointer;
                lane_block_valid[i]       <= {1'b0, offset} < ordered_count;
                lane_block[66*i +: 66]    <= ordered[offset];
            end
            lane_pointer      <= lane_pointer + ordered_count[1:0];
            frame_blocks_sent <= frame_count;
            preempt_sent      <= (stage_tag.tracked && stage_tag.epoch == epoch_next) ? frame_count : 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame and control state
    // ------------------------------------------------------------------------

    logic start_emitted;

    assign start_emitted = emit_beat && stage_tag.first;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            mid_frame      <= 1'b0;
            preempt_open   <= 1'b0;
            control_budget <= 2'd2;
            starts_owed    <= '0;
        end else begin
            if (emit_beat) begin
                mid_frame <= !stage_tag.last;
                if (!stage_tag.express) begin
                    preempt_open <= !stage_tag.last;
                end
            end
            if (start_emitted) begin
                control_budget <= 2'd2;
            end else if (emit_control && !preempt_open && start_owed && control_budget != 2'd0) begin
                control_budget <= control_budget - 2'd1;
            end
            starts_owed <= starts_owed + {2'd0, job_push && !pick_resume} - {2'd0, start_emitted};
        end
    end

    // Next transmit number in block order. A CREDIT block may carry s only
    // once the STARTs of every frame below s are ahead of it, so the number
    // follows the STARTs emitted, one cycle late, and not the pick.
    logic       start_seen;
    logic [2:0] start_seen_class;
    logic [7:0] start_seen_seq;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            start_seen       <= 1'b0;
            start_seen_class <= '0;
            start_seen_seq   <= '0;
            for (int c = 0; c < 8; c++) begin
                committed_next[c] <= '0;
            end
        end else begin
            logic replayed;
            replayed         = 8'(start_seen_seq - committed_next[start_seen_class]) > 8'd127;
            start_seen       <= start_emitted;
            start_seen_class <= stage_tag.class_number;
            start_seen_seq   <= stage_tag.seq;
            if (start_seen && !replayed) begin
                committed_next[start_seen_class] <= start_seen_seq + 8'd1;
            end
        end
    end

    // A round is owed every ACK_INTERVAL cycles and starts once the last
    // one has ended, so rounds that take longer than the interval follow
    // one another and every class is reached. Repeats left over while the
    // line is busy do not hold a round open.
    assign round_wrap  = round_timer + 16'd1 >= cfg_ack_interval;
    assign round_start = round_owed && !credit_round && (repeat_due == '0 || !line_idle);

    always_ff @(posedge clk) begin
        if (rst) begin
            ack_sent          <= '0;
            ack_recent        <= '0;
            credit_dirty      <= 8'((1 << NUM_CLASSES) - 1);
            round_timer       <= '0;
            round_owed        <= 1'b0;
            repeat_due        <= '0;
            credit_due        <= '0;
            for (int c = 0; c < 8; c++) begin
                credit_sent[c] <= '0;
            end
            credit_changed    <= '0;
            credit_sent_pulse <= '0;
        end else begin
            // A credit total is compared one cycle ahead. The class just
            // sent is masked for one cycle, until the compare has seen the
            // value sent.
            for (int c = 0; c < 8; c++) begin
                credit_changed[c] <= c < NUM_CLASSES
                                     && (credit_dirty[c] || rx_credit_total[8*c +: 8] != credit_sent[c]);
                credit_sent_pulse[c] <= c < NUM_CLASSES && emit_control && control_kind == CONTROL_CREDIT
                                        && control_class == 3'(c);
            end

            // A repeated ACK leaves the receive side's requests standing, so
            // a NAK raised while it goes out is still sent.
            for (int c = 0; c < 8; c++) begin
                logic sent_ack;
                logic sent_credit;
                sent_ack    = emit_control && control_kind == CONTROL_ACK && control_class == 3'(c);
                sent_credit = emit_control && control_kind == CONTROL_CREDIT && control_class == 3'(c);
                ack_sent[c] <= c < NUM_CLASSES && sent_ack && !control_repeat;
                if (c >= NUM_CLASSES) begin
                    credit_dirty[c] <= 1'b0;
                    credit_sent[c]  <= '0;
                end else if (flush) begin
                    credit_dirty[c] <= 1'b1;
                end else if (sent_credit) begin
                    credit_dirty[c] <= 1'b0;
                    credit_sent[c]  <= rx_credit_total[8*c +: 8];
                end
            end
            ack_recent        <= ack_sent;

            // Rounds of CREDIT blocks, with repeated ACKs while idle
            if (!link_up) begin
                round_timer <= '0;
                round_owed  <= 1'b0;
                repeat_due  <= '0;
                credit_due  <= '0;
            end else begin
                round_timer <= round_wrap ? '0 : round_timer + 16'd1;
                round_owed  <= round_wrap || (round_owed && !round_start);
                repeat_due  <= (round_start ? cfg_class_retried & 8'((1 << NUM_CLASSES) - 1) : repeat_due)
                               & ~(ack_emitting & {8{!control_nak}});
                credit_due  <= (round_start ? 8'((1 << NUM_CLASSES) - 1) : credit_due) & ~credit_emitting;
            end
        end
    end

endmodule
