// ============================================================================
// replay_control.sv : sequence numbers, go-back-N replay and link restart
// ============================================================================

module replay_control #(
    parameter int NUM_CLASSES = 8
) (
    input  logic         clk,
    input  logic         rst,

    // Configuration
    input  logic [7:0]   cfg_class_retried,
    input  logic [15:0]  cfg_replay_timeout,
    input  logic         cfg_restart,

    // Time in ns, bits 13:6, for the restart tag
    input  logic [7:0]   tag_time,

    // Pick from gate_scheduler
    input  logic         pick_valid,
    input  logic [2:0]   pick_class,
    input  logic         pick_resume,
    input  logic         pick_new,

    // Acknowledgments and restart blocks from the receive side
    input  logic         peer_ack_valid,
    input  logic         peer_ack_nak,
    input  logic [2:0]   peer_ack_class,
    input  logic [7:0]   peer_ack_seq,
    input  logic         peer_init_valid,
    input  logic         peer_init_ack,
    input  logic         peer_init_waiting,
    input  logic [7:0]   peer_init_tag,
    input  logic [7:0]   peer_init_echo,

    // Sequence state
    output logic [63:0]  send_seq,
    output logic [7:0]   class_new,
    output logic [7:0]   class_hold,

    // Queue control to queue_manager
    output logic         release_valid,
    output logic [2:0]   release_class,
    output logic [6:0]   release_count,
    output logic [7:0]   rewind,

    // Link state
    output logic         link_up,
    output logic         link_restart,
    output logic         flush,
    output logic         init_ack,
    output logic [7:0]   own_tag,
    output logic [7:0]   far_tag,
    output logic         init_answer,
    input  logic         init_answered,

    // Counters
    input  logic         clear_tx_frames,
    input  logic         clear_replays,
    input  logic         clear_nak_drops,
    output logic [31:0]  cnt_tx_frames,
    output logic [31:0]  cnt_replays,
    output logic [31:0]  cnt_nak_drops
);

    // ------------------------------------------------------------------------
    // Link restart
    // ------------------------------------------------------------------------

    // A new tag is taken in the first cycle after reset and at every
    // restart. It must differ from the last one, because the far end judges
    // a restart by the tag. An INIT with ack clear is sent only before its
    // sender has heard from this end, so it restarts a running link even
    // when the far tag happens to repeat.
    //
    // The tag taken after reset can repeat the one from before it, which
    // the far end may still echo. The first INIT heard after reset is
    // therefore never taken as an answer, and if it echoes the own tag,
    // the tag steps by one so that the far end sees a new one and restarts.
    logic       tag_due;
    logic       heard;
    logic [7:0] fresh_tag;
    logic       far_changed;
    logic       far_fresh;
    logic       echo_own;
    logic       stale_echo;
    logic       restart_begin;
    logic       wait_ends;
    logic       answer_asked;

    assign fresh_tag     = (tag_time == own_tag) ? tag_time + 8'd1 : tag_time;
    assign far_changed   = peer_init_valid && peer_init_tag != far_tag;
    assign far_fresh     = peer_init_valid && peer_init_waiting && !peer_init_ack;
    assign echo_own      = peer_init_valid && peer_init_ack && peer_init_echo == own_tag;
    assign stale_echo    = !link_up && !heard && echo_own;
    assign restart_begin = cfg_restart || (link_up && (far_changed || far_fresh));
    assign wait_ends     = !link_up && !tag_due && heard && echo_own;
    assign answer_asked  = link_up && !far_changed && echo_own && peer_init_waiting;

    always_ff @(posedge clk) begin
        if (rst) begin
            link_up      <= 1'b0;
            init_ack     <= 1'b0;
            own_tag      <= '0;
            far_tag      <= '0;
            tag_due      <= 1'b1;
            heard        <= 1'b0;
            init_answer  <= 1'b0;
            flush        <= 1'b0;
            link_restart <= 1'b0;
        end else begin
            flush        <= restart_begin;
            link_restart <= restart_begin;
            tag_due      <= 1'b0;

            if (tag_due || restart_begin) begin
                own_tag <= fresh_tag;
            end else if (stale_echo) begin
                own_tag <= own_tag + 8'd1;
            end
            if (peer_init_valid) begin
                far_tag <= peer_init_tag;
                heard   <= 1'b1;
            end

            if (restart_begin) begin
                link_up     <= 1'b0;
                init_ack    <= peer_init_valid;
                init_answer <= 1'b0;
            end else if (!link_up) begin
                if (peer_init_valid) begin
                    init_ack <= 1'b1;
                end
                if (wait_ends) begin
                    link_up     <= 1'b1;
                    init_answer <= 1'b1;
                end
            end else if (answer_asked) begin
                init_answer <= 1'b1;
            end else if (init_answered) begin
                init_answer <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledgment decode
    // ------------------------------------------------------------------------

    // b is the oldest unacknowledged number, n the next new one and s the
    // number of the class's current candidate frame.
    logic [7:0]  oldest  [8];
    logic [7:0]  newest  [8];
    logic [7:0]  sending [8];
    logic [15:0] timer   [8];
    logic [7:0]  timer_due;
    logic [15:0] timeout_less_two;

    // The acknowledgment is registered on entry and then judged against
    // every class's numbers at once.
    logic        ack_valid;
    logic        ack_nak;
    logic [2:0]  ack_class;
    logic [7:0]  ack_seq;
    logic [7:0]  ack_here;
    logic [7:0]  ack_in_window;
    logic [7:0]  ack_overtakes;
    logic [7:0]  ack_replays;
    logic [7:0]  ack_distance [8];

    always_ff @(posedge clk) begin
        if (rst) begin
            timeout_less_two <= '0;
        end else begin
            timeout_less_two <= cfg_replay_timeout - 16'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ack_valid <= 1'b0;
            ack_nak   <= 1'b0;
            ack_class <= '0;
            ack_seq   <= '0;
        end else begin
            ack_valid <= peer_ack_valid;
            ack_nak   <= peer_ack_nak;
            ack_class <= peer_ack_class;
            ack_seq   <= peer_ack_seq;
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [7:0] window;
            logic [7:0] progress;
            ack_distance[c]  = ack_seq - oldest[c];
            window           = newest[c] - oldest[c];
            progress         = sending[c] - oldest[c];
            ack_here[c]      = c < NUM_CLASSES && ack_valid && ack_class == 3'(c) && link_up
                               && cfg_class_retried[c];
            ack_in_window[c] = ack_distance[c] <= window;
            ack_overtakes[c] = ack_distance[c] > progress;
            ack_replays[c]   = ack_nak && ack_seq != newest[c];
        end
    end

    // ------------------------------------------------------------------------
    // Per-class sequence state
    // ------------------------------------------------------------------------

    logic [7:0] replay_start;
    logic       nak_dropped;
    logic       first_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < 8; c++) begin
                oldest[c]  <= '0;
                newest[c]  <= '0;
                sending[c] <= '0;
                timer[c]   <= '0;
            end
            timer_due     <= '0;
            class_new     <= 8'hFF;
            rewind        <= '0;
            replay_start  <= '0;
            nak_dropped   <= 1'b0;
            first_sent    <= 1'b0;
            release_valid <= 1'b0;
            release_class <= '0;
            release_count <= '0;
        end else begin
            release_class <= ack_class;
            release_count <= ack_distance[ack_class][6:0];

            for (int c = 0; c < 8; c++) begin
                logic       picked;
                logic       this_ack;
                logic       ack_rewinds;
                logic       timer_fire;
                logic       timer_idle;
                logic [7:0] newest_next;
                logic [7:0] sending_stepped;

                // A pick seen together with a rewind was taken before it,
                // so it charges a new number but does not move s.
                picked          = pick_valid && !pick_resume && pick_class == 3'(c) && !flush;
                this_ack        = ack_here[c] && ack_in_window[c];
                ack_rewinds     = this_ack && (ack_overtakes[c] || ack_replays[c]);
                newest_next     = newest[c] + {7'd0, picked && pick_new};
                sending_stepped = sending[c] + {7'd0, picked && !rewind[c]};

                // Replay timer, from registers only. An acknowledgment of
                // the class in the same cycle defers the timer by one cycle,
                // and one that moves b restarts it.
                timer_idle = c >= NUM_CLASSES || !link_up || !cfg_class_retried[c] || oldest[c] == newest[c];
                timer_fire = !timer_idle && !ack_here[c] && timer_due[c] && sending[c] != oldest[c];
                if (timer_idle || (ack_here[c] && ack_seq != oldest[c]) || (timer_due[c] && !ack_here[c])) begin
                    timer[c]     <= '0;
                    timer_due[c] <= 1'b0;
                end else if (!ack_here[c]) begin
                    timer[c]     <= timer[c] + 16'd1;
                    timer_due[c] <= timer[c] >= timeout_less_two;
                end

                if (flush || c >= NUM_CLASSES) begin
                    oldest[c]    <= '0;
                    newest[c]    <= '0;
                    sending[c]   <= '0;
                    class_new[c] <= 1'b1;
                    rewind[c]    <= 1'b0;
                end else begin
                    // A class that is not retried holds no frame, so b
                    // follows n. A class switched to retried then starts
                    // with an empty window, and its first ACK cannot free
                    // frames not yet sent.
                    newest[c] <= newest_next;
                    if (!cfg_class_retried[c]) begin
                        oldest[c] <= newest_next;
                    end else if (this_ack) begin
                        oldest[c] <= ack_seq;
                    end
                    if (ack_rewinds) begin
                        sending[c] <= ack_seq;
                    end else if (timer_fire) begin
                        sending[c] <= oldest[c];
                    end else begin
                        sending[c] <= sending_stepped;
                    end
                    rewind[c] <= ack_rewinds || timer_fire;

                    // After a rewind this is one cycle late, while the class
                    // is held and its candidates are flushed.
                    class_new[c] <= sending_stepped == newest_next;
                end

                replay_start[c] <= !flush && c < NUM_CLASSES && ((this_ack && ack_replays[c]) || timer_fire);
            end

            first_sent <= pick_valid && !pick_resume && pick_new && !flush;

            release_valid <= !flush && (ack_here & ack_in_window) != '0 && ack_distance[ack_class] != 8'd0;
            nak_dropped   <= ack_nak && (ack_here & ~ack_in_window) != '0;
        end
    end

    assign class_hold = rewind;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            send_seq[8*c +: 8] = sending[c];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Timers of several classes can fire together, so the replays of a
    // cycle are counted first and added one cycle later.
    logic [3:0] replay_events;

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_events <= '0;
        end else begin
            logic [3:0] sum;
            sum = '0;
            for (int c = 0; c < 8; c++) begin
                sum = sum + {3'd0, replay_start[c]};
            end
            replay_events <= sum;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear_tx_frames) begin
            cnt_tx_frames <= '0;
        end else if (first_sent && cnt_tx_frames != 32'hFFFFFFFF) begin
            cnt_tx_frames <= cnt_tx_frames + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear_replays) begin
            cnt_replays <= '0;
        end else if ({1'b0, cnt_replays} + {29'd0, replay_events} > 33'hFFFFFFFF) begin
            cnt_replays <= 32'hFFFFFFFF;
        end else begin
            cnt_replays <= cnt_replays + {28'd0, replay_events};
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear_nak_drops) begin
            cnt_nak_drops <= '0;
        end else if (nak_dropped && cnt_nak_drops != 32'hFFFFFFFF) begin
            cnt_nak_drops <= cnt_nak_drops + 32'd1;
        end
    end

endmodule
