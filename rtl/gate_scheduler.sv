// ============================================================================
// gate_scheduler.sv : gate lists, slot timing and transmit pick
// ============================================================================

module gate_scheduler #(
    parameter int NUM_CLASSES    = 8,
    parameter int LATENCY_BLOCKS = 40
) (
    input  logic         clk,
    input  logic         rst,

    // Time bus, whose fraction is finer than the gate list needs
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  time_value,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         time_valid,

    // Configuration
    input  logic         cfg_tx_enable,
    input  logic [15:0]  cfg_class_kind,
    input  logic [7:0]   cfg_class_express,
    input  logic [7:0]   cfg_class_retried,
    input  logic [191:0] cfg_class_interval,
    input  logic         cfg_gate_enable,
    input  logic         cfg_swap_arm,
    input  logic [47:0]  cfg_change_time,
    input  logic [8:0]   cfg_admin_length,

    // Gate list access from config_regs
    input  logic         list_request,
    input  logic         list_write,
    input  logic         list_select,
    input  logic [7:0]   list_index,
    input  logic [31:0]  list_write_data,
    output logic         list_acknowledge,
    output logic [31:0]  list_read_data,
    output logic         list_error,
    output logic         swap_done,
    output logic         swap_pending,
    output logic [8:0]   oper_length,

    // Candidate frames from queue_manager
    input  logic [7:0]   cand_valid,
    input  logic [47:0]  cand_slot,
    input  logic [31:0]  cand_beats,
    input  logic [31:0]  cand_empty,
    input  logic [47:0]  cand_check,

    // Sequence and link state from replay_control
    input  logic [63:0]  send_seq,
    input  logic [7:0]   class_new,
    input  logic [7:0]   class_hold,
    input  logic         link_up,
    input  logic         flush,

    // Walker and line state from tx_framer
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

    // Far-end credit from the receive side
    input  logic         peer_credit_valid,
    input  logic [2:0]   peer_credit_class,
    input  logic [7:0]   peer_credit_total,
    input  logic [7:0]   peer_credit_kept,

    // Pick
    output logic         pick_valid,
    output logic [2:0]   pick_class,
    output logic [5:0]   pick_slot,
    output logic [3:0]   pick_beats,
    output logic [3:0]   pick_empty,
    output logic [7:0]   pick_seq,
    output logic         pick_express,
    output logic         pick_retried,
    output logic         pick_resume,
    output logic         pick_new,
    output logic         control_fits,
    output logic         start_waiting,
    output logic         express_waiting
);

    localparam logic [47:0] SWAP_LEAD_NS  = 48'd32;
    localparam logic [13:0] REMAIN_MAX    = 14'h3FFF;
    localparam logic [16:0] LIMIT_OPEN    = 17'h07FFF;
    localparam logic [9:0]  LANE_BLOCKS   = 10'd28;

    localparam logic [1:0] TAG_NONE   = 2'd0;
    localparam logic [1:0] TAG_NEXT   = 2'd1;
    localparam logic [1:0] TAG_SWAP   = 2'd2;
    localparam logic [1:0] TAG_CONFIG = 2'd3;

    localparam logic [1:0] KIND_SPORADIC = 2'd2;

    // ------------------------------------------------------------------------
    // Time capture
    // ------------------------------------------------------------------------

    logic [47:0] time_input;
    logic        time_input_valid;
    logic [47:0] now_ns;
    logic [7:0]  step_ns;
    logic [15:0] step_raw;

    assign step_raw = time_input[15:0] - now_ns[15:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            time_input       <= '0;
            time_input_valid <= 1'b0;
            now_ns           <= '0;
            step_ns          <= '0;
        end else begin
            time_input       <= time_value[63:16];
            time_input_valid <= time_valid;
            if (time_input_valid) begin
                now_ns <= time_input;
            end
            if (!time_input_valid) begin
                step_ns <= '0;
            end else if (step_raw > 16'd255) begin
                step_ns <= 8'd255;
            end else begin
                step_ns <= step_raw[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gate list memories
    // ------------------------------------------------------------------------

    logic        ram_enable       [2];
    logic        ram_write        [2];
    logic [7:0]  ram_address      [2];
    logic [31:0] ram_read_data    [2];
    logic [31:0] ram_read_capture [2];
    logic [1:0]  ram_tag_issue    [2];
    logic [1:0]  ram_tag_stage    [2];
    logic [1:0]  ram_tag_return   [2];

    for (genvar bank = 0; bank < 2; bank++) begin : gen_list_ram
        gate_list_ram list_ram (
            .clk          (clk),
            .chip_enable  (ram_enable[bank]),
            .write_enable (ram_write[bank]),
            .address      (ram_address[bank]),
            .write_data   (list_write_data),
            .read_data    (ram_read_data[bank])
        );

        always_ff @(posedge clk) begin
            if (rst) begin
                ram_read_capture[bank] <= '0;
                ram_tag_stage[bank]    <= TAG_NONE;
                ram_tag_return[bank]   <= TAG_NONE;
            end else begin
                ram_read_capture[bank] <= ram_read_data[bank];
                ram_tag_stage[bank]    <= ram_tag_issue[bank];
                ram_tag_return[bank]   <= ram_tag_stage[bank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot and swap state
    // ------------------------------------------------------------------------

    logic        oper_bank;
    logic        gating_active;
    logic [7:0]  current_mask;
    logic [47:0] slot_end;
    logic [7:0]  next_index;
    logic        next_entry_valid;
    logic [31:0] next_entry;
    logic        next_fetch_busy;
    logic        swap_entry_valid;
    logic [31:0] swap_entry;
    logic        swap_block;
    logic        slot_settle;
    logic        slot_over;
    logic        change_near;
    logic        change_reached;
    logic [24:0] change_low;
    logic [23:0] change_high;
    logic [23:0] time_high;
    logic [24:0] change_high_left;
    logic [47:0] slot_end_next;
    logic [47:0] swap_end;
    logic        next_end_ready;
    logic        swap_end_ready;
    logic        change_before_end;

    logic        swap_armed;
    logic [1:0]  arm_age;
    logic        arm_settled;
    logic        next_fetch;
    logic        swap_fetch;
    logic        swap_now;
    logic        slot_advance;
    logic        next_return;
    logic        swap_return;
    logic [7:0]  index_after_next;
    logic [8:0]  admin_length_clamped;

    assign swap_armed  = cfg_swap_arm && !swap_block;
    assign change_high_left = {1'b0, change_high} - {1'b0, time_high} - {24'd0, change_low[24]};

    // The time to the change takes two cycles to follow a new change time,
    // so a swap is not fetched until the arm has been seen for three.
    assign arm_settled = arm_age == 2'd3;
    assign next_return = ram_tag_return[oper_bank] == TAG_NEXT;
    assign swap_return = ram_tag_return[!oper_bank] == TAG_SWAP;

    assign next_fetch   = gating_active && !next_entry_valid && !next_fetch_busy && !swap_now;
    assign swap_fetch   = swap_armed && arm_settled && !swap_pending && change_near;
    assign swap_now     = swap_pending && swap_end_ready && change_reached && !slot_settle;
    assign slot_advance = gating_active && slot_over && next_end_ready && !slot_settle && !swap_now;

    assign index_after_next     = ({1'b0, next_index} + 9'd1 >= oper_length) ? 8'd0 : next_index + 8'd1;
    assign admin_length_clamped = (cfg_admin_length == 9'd0 || cfg_admin_length > 9'd256) ? 9'd256
                                                                                         : cfg_admin_length;

    always_ff @(posedge clk) begin
        if (rst) begin
            oper_bank         <= 1'b0;
            gating_active     <= 1'b0;
            current_mask      <= '0;
            slot_end          <= '0;
            next_index        <= '0;
            oper_length       <= 9'd1;
            next_entry_valid  <= 1'b0;
            next_entry        <= '0;
            next_fetch_busy   <= 1'b0;
            swap_pending      <= 1'b0;
            swap_entry_valid  <= 1'b0;
            swap_entry        <= '0;
            swap_done         <= 1'b0;
            swap_block        <= 1'b0;
            slot_settle       <= 1'b0;
            arm_age           <= '0;
            slot_over         <= 1'b0;
            change_near       <= 1'b0;
            change_reached    <= 1'b0;
            change_low        <= '0;
            change_high       <= '0;
            time_high         <= '0;
            slot_end_next     <= '0;
            swap_end          <= '0;
            next_end_ready    <= 1'b0;
            swap_end_ready    <= 1'b0;
            change_before_end <= 1'b0;
        end else begin
            slot_over         <= now_ns >= slot_end;
            if (!swap_armed) begin
                arm_age <= '0;
            end else if (!arm_settled) begin
                arm_age <= arm_age + 2'd1;
            end

            // Time to the change, in two halves over two cycles. Entry 0 is
            // read once it is SWAP_LEAD_NS or less.
            change_low        <= {1'b0, cfg_change_time[23:0]} - {1'b0, now_ns[23:0]};
            change_high       <= cfg_change_time[47:24];
            time_high         <= now_ns[47:24];
            change_near       <= change_high_left[24] || (change_high_left[23:0] == '0
                                                          && change_low[23:0] <= SWAP_LEAD_NS[23:0]);
            change_reached    <= change_high_left[24] || (change_high_left[23:0] == '0
                                                          && change_low[23:0] == '0);
            change_before_end <= cfg_change_time < slot_end;
            slot_settle       <= swap_now || slot_advance;
            swap_done         <= swap_now;

            // A swap is not armed again until config_regs has dropped the arm
            if (swap_now) begin
                swap_block <= 1'b1;
            end else if (!cfg_swap_arm) begin
                swap_block <= 1'b0;
            end

            // Entry 0 of the new list
            if (!cfg_swap_arm) begin
                swap_pending     <= 1'b0;
                swap_entry_valid <= 1'b0;
            end else if (swap_fetch) begin
                swap_pending     <= 1'b1;
                swap_entry_valid <= 1'b0;
            end else if (swap_now) begin
                swap_pending     <= 1'b0;
                swap_entry_valid <= 1'b0;
            end else if (swap_return && swap_pending) begin
                swap_entry_valid <= 1'b1;
                swap_entry       <= ram_read_capture[!oper_bank];
            end

            // Slot ends are summed a cycle after their entry arrives
            swap_end       <= cfg_change_time + {24'd0, swap_entry[31:8]};
            swap_end_ready <= swap_entry_valid && !swap_now && cfg_swap_arm;

            // Next entry of the operational list
            if (next_fetch) begin
                next_fetch_busy <= 1'b1;
            end else if (ram_tag_return[0] == TAG_NEXT || ram_tag_return[1] == TAG_NEXT) begin
                next_fetch_busy <= 1'b0;
            end

            if (swap_now) begin
                oper_bank        <= !oper_bank;
                gating_active    <= 1'b1;
                current_mask     <= swap_entry[7:0];
                slot_end         <= swap_end;
                oper_length      <= admin_length_clamped;
                next_index       <= (admin_length_clamped == 9'd1) ? 8'd0 : 8'd1;
                next_entry_valid <= 1'b0;
            end else if (slot_advance) begin
                current_mask     <= next_entry[7:0];
                slot_end         <= slot_end_next;
                next_index       <= index_after_next;
                next_entry_valid <= 1'b0;
            end else if (next_return && next_fetch_busy) begin
                next_entry_valid <= 1'b1;
                next_entry       <= ram_read_capture[oper_bank];
            end
            slot_end_next  <= slot_end + {24'd0, next_entry[31:8]};
            next_end_ready <= next_entry_valid && !swap_now && !slot_advance;
        end
    end

    // ------------------------------------------------------------------------
    // List access from config_regs
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_READ,
        ACCESS_HOLD
    } access_state_t;

    access_state_t access_state;
    logic          access_bank;
    logic          access_refused;
    logic          access_issue;
    logic          access_bank_busy;

    assign access_bank      = list_select ? oper_bank : !oper_bank;
    assign access_refused   = list_write && (list_select || swap_pending || swap_fetch);
    assign access_bank_busy = access_bank == oper_bank ? next_fetch : swap_fetch;
    assign access_issue     = access_state == ACCESS_IDLE && list_request && !list_acknowledge
                              && !access_refused && !access_bank_busy;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            ram_enable[bank]    = 1'b0;
            ram_write[bank]     = 1'b0;
            ram_address[bank]   = list_index;
            ram_tag_issue[bank] = TAG_NONE;
        end

        if (next_fetch) begin
            ram_enable[oper_bank]    = 1'b1;
            ram_address[oper_bank]   = next_index;
            ram_tag_issue[oper_bank] = TAG_NEXT;
        end

        if (swap_fetch) begin
            ram_enable[!oper_bank]    = 1'b1;
            ram_address[!oper_bank]   = 8'd0;
            ram_tag_issue[!oper_bank] = TAG_SWAP;
        end

        if (access_issue) begin
            ram_enable[access_bank]    = 1'b1;
            ram_write[access_bank]     = list_write;
            ram_address[access_bank]   = list_index;
            ram_tag_issue[access_bank] = list_write ? TAG_NONE : TAG_CONFIG;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            access_state     <= ACCESS_IDLE;
            list_acknowledge <= 1'b0;
            list_read_data   <= '0;
            list_error       <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (list_request && !list_acknowledge) begin
                        if (access_refused) begin
                            access_state     <= ACCESS_HOLD;
                            list_acknowledge <= 1'b1;
                            list_error       <= 1'b1;
                            list_read_data   <= '0;
                        end else if (access_issue && list_write) begin
                            access_state     <= ACCESS_HOLD;
                            list_acknowledge <= 1'b1;
                            list_error       <= 1'b0;
                            list_read_data   <= '0;
                        end else if (access_issue) begin
                            access_state <= ACCESS_READ;
                        end
                    end
                end
                ACCESS_READ: begin
                    if (ram_tag_return[0] == TAG_CONFIG) begin
                        access_state     <= ACCESS_HOLD;
                        list_acknowledge <= 1'b1;
                        list_error       <= 1'b0;
                        list_read_data   <= ram_read_capture[0];
                    end else if (ram_tag_return[1] == TAG_CONFIG) begin
                        access_state     <= ACCESS_HOLD;
                        list_acknowledge <= 1'b1;
                        list_error       <= 1'b0;
                        list_read_data   <= ram_read_capture[1];
                    end
                end
                default: begin
                    if (!list_request) begin
                        access_state     <= ACCESS_IDLE;
                        list_acknowledge <= 1'b0;
                        list_error       <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Time left at the pins
    // ------------------------------------------------------------------------

    // Time is kept in blocks of 0.64 ns from here on. The slot remainder in
    // ns is scaled by 25/16 (rounded down) and reduced by the fixed latency
    // from commit to the pins, which also covers the staleness of this
    // pipeline, the blocks held in the framer's output register and an idle
    // bubble before a frame.
    logic                mask_active;
    logic                slot_check;
    logic [47:0]         slot_end_effective;
    logic [13:0]         remain_ns;
    logic signed [16:0]  window_next;
    logic signed [16:0]  window_blocks;
    logic [5:0]          lane_total;
    logic signed [16:0]  window_less_lanes;
    logic [8:0]          pending_blocks;
    logic [8:0]          pending_next;
    logic signed [16:0]  backlog;
    logic [5:0]          pick_commit;
    logic signed [16:0]  room_base;

    // An armed change time also ends the open time before the first swap
    assign mask_active = gating_active && cfg_gate_enable;
    assign slot_check  = cfg_gate_enable && (gating_active || swap_armed);

    // The 48-bit slot remainder is taken in two halves over two cycles
    logic [24:0]         remain_low;
    logic [23:0]         end_high;
    logic [23:0]         now_high;
    logic [24:0]         remain_high;

    assign remain_high = {1'b0, end_high} - {1'b0, now_high} - {24'd0, remain_low[24]};

    logic [14:0]         remain_scaled;
    logic [9:0]          remain_sixteenth;

    assign window_next = $signed({2'b00, remain_scaled}) + $signed({7'b0000000, remain_sixteenth})
                       - 17'(LATENCY_BLOCKS);

    assign lane_total = 6'({2'b00, lane_fill[3:0]}) + 6'({2'b00, lane_fill[7:4]})
                      + 6'({2'b00, lane_fill[11:8]}) + 6'({2'b00, lane_fill[15:12]});

    // Frame blocks picked but not yet handed to the lanes. The count only
    // drops below zero for a cycle or two after a flush.
    assign backlog = $signed({8'd0, pending_blocks}) + $signed({11'd0, pick_commit})
                   - $signed({14'd0, frame_blocks_sent});

    always_comb begin
        if (flush || backlog < 0) begin
            pending_next = '0;
        end else begin
            pending_next = backlog[8:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_end_effective <= '0;
            remain_low         <= '0;
            end_high           <= '0;
            now_high           <= '0;
            remain_ns          <= '0;
            remain_scaled      <= '0;
            remain_sixteenth   <= '0;
            window_blocks      <= '0;
            window_less_lanes  <= '0;
            pending_blocks     <= '0;
            room_base          <= '0;
        end else begin
            if (swap_armed && (change_before_end || !gating_active)) begin
                slot_end_effective <= cfg_change_time;
            end else begin
                slot_end_effective <= slot_end;
            end

            remain_low <= {1'b0, slot_end_effective[23:0]} - {1'b0, now_ns[23:0]};
            end_high   <= slot_end_effective[47:24];
            now_high   <= now_ns[47:24];

            if (remain_high[24]) begin
                remain_ns <= '0;
            end else if (remain_high[23:0] != '0 || remain_low[23:14] != '0) begin
                remain_ns <= REMAIN_MAX;
            end else begin
                remain_ns <= remain_low[13:0];
            end

            remain_scaled    <= {1'b0, remain_ns} + {2'b00, remain_ns[13:1]};
            remain_sixteenth <= remain_ns[13:4];
            if (slot_check) begin
                window_blocks <= window_next;
            end else begin
                window_blocks <= LIMIT_OPEN;
            end

            window_less_lanes <= window_blocks - $signed({11'd0, lane_total});
            pending_blocks    <= pending_next;
            room_base         <= window_less_lanes - backlog;
        end
    end

    // Room for the next pick, in blocks, plain and, for an express frame
    // while a preemptable one is in flight, less one RESUME and a reserve. The commit of the
    // last pick is taken off here, so the room shows every pick up to the
    // one before last.
    typedef struct packed {
        logic       nonnegative;
        logic       ample;
        logic [5:0] low;
    } room_t;

    room_t room_plain;
    room_t room_reserved [8];

    // The reserve of an express class is one largest check size (41 blocks)
    // for each express class above it, so the top class has none. A higher
    // express frame that becomes a candidate later then finds its room,
    // although the suspended remainder still counts in B.
    localparam logic [8:0] FRAME_RESERVE = 9'd41;

    logic [8:0] reserve_blocks [8];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < 8; c++) begin
                reserve_blocks[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                logic [8:0] reserve;
                reserve = '0;
                for (int k = c + 1; k < NUM_CLASSES; k++) begin
                    if (cfg_class_express[k]) begin
                        reserve = reserve + FRAME_RESERVE;
                    end
                end
                reserve_blocks[c] <= reserve;
            end
        end
    end

    function automatic room_t room_of(input logic signed [16:0] value);
        room_t room;
        room.nonnegative = !value[16];
        room.ample       = !value[16] && value[15:6] != '0;
        room.low         = value[5:0];
        return room;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            room_plain   <= '0;
            control_fits <= 1'b0;
            for (int c = 0; c < 8; c++) begin
                room_reserved[c] <= '0;
            end
        end else begin
            room_plain   <= room_of(room_base - $signed({11'd0, pick_commit}));
            control_fits <= room_base - $signed({11'd0, pick_commit}) > 17'sd2;
            for (int c = 0; c < 8; c++) begin
                room_reserved[c] <= room_of(room_base - $signed({11'd0, pick_commit}) - 17'sd1
                                            - $signed({8'd0, reserve_blocks[c]}));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commit limit
    // ------------------------------------------------------------------------

    // A frame is picked only while every block ahead of it fits in the lanes
    // (28 blocks), so that a frame which becomes a candidate later finds at
    // most one picked frame beyond the lane term. The count takes the lane
    // fill, the blocks picked and not yet passed, and the frame blocks of the
    // last two cycles, which are on their way to the lane FIFOs and in
    // neither. An express class leaves out the beats of the preemptable
    // frame in flight that are sure to follow it once it parks that frame.
    // The top class, when express, leaves out every block of that frame,
    // the one frame it may wait for, since no class above it can find both.
    // A RESUME commits no blocks and is not limited.
    logic [2:0] blocks_sent_last;
    logic [9:0] blocks_ahead;
    logic [9:0] blocks_ahead_cut;
    logic [9:0] lane_blocks_tail;
    logic       commit_open;
    logic       commit_open_cut;
    logic       commit_open_tail;
    logic [7:0] commit_ok;
    logic       express_ready;
    logic [9:0] lane_blocks_free;
    logic [9:0] lane_blocks_held;

    assign blocks_ahead     = {4'd0, lane_total} + {1'b0, pending_blocks} + {4'd0, pick_commit}
                            + {7'd0, blocks_sent_last};
    assign blocks_ahead_cut = blocks_ahead - {4'd0, preempt_blocks};
    assign lane_blocks_tail = LANE_BLOCKS + {5'd0, preempt_tail, 1'b0} + {8'd0, preempt_last};

    // While the preemptable frame is being read, the blocks that follow are
    // counted from its read position. The framer reads a beat in this cycle
    // unless express_waiting holds the frame, and one in the next unless
    // express_ready will; up to its fourth beat it reads regardless.
    // express_ready comes late and only selects between the two compares.
    function automatic logic [5:0] blocks_from(input logic [4:0] first, input logic [3:0] beats,
                                               input logic short_last);
        if (first > {1'b0, beats}) begin
            return '0;
        end
        return {1'b0, beats - first[3:0], 1'b0} + (short_last ? 6'd2 : 6'd3);
    endfunction

    logic [4:0] read_position;
    logic [4:0] first_free;
    logic [4:0] first_held;

    always_comb begin
        read_position = {1'b0, preempt_next};
        if (!(express_waiting && preempt_next >= 4'd4)) begin
            read_position = read_position + 5'd1;
        end
        first_free = (read_position >= 5'd3) ? read_position + 5'd1 : 5'd4;
        first_held = (read_position >= 5'd4) ? read_position : 5'd4;
    end

    assign lane_blocks_free = preempt_active
                            ? LANE_BLOCKS + {4'd0, blocks_from(first_free, preempt_beats, preempt_short)}
                            : lane_blocks_tail;
    assign lane_blocks_held = preempt_active
                            ? LANE_BLOCKS + {4'd0, blocks_from(first_held, preempt_beats, preempt_short)}
                            : lane_blocks_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            blocks_sent_last <= '0;
            commit_open      <= 1'b0;
            commit_open_cut  <= 1'b0;
            commit_open_tail <= 1'b0;
        end else begin
            blocks_sent_last <= frame_blocks_sent;
            commit_open      <= blocks_ahead <= LANE_BLOCKS;
            commit_open_cut  <= blocks_ahead_cut <= LANE_BLOCKS;
            commit_open_tail <= express_ready ? blocks_ahead <= lane_blocks_held
                                              : blocks_ahead <= lane_blocks_free;
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            if (!cfg_class_express[c]) begin
                commit_ok[c] = commit_open;
            end else if (c == NUM_CLASSES - 1) begin
                commit_ok[c] = commit_open_cut;
            end else begin
                commit_ok[c] = commit_open_tail;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shapers and link credit
    // ------------------------------------------------------------------------

    // A sporadic class's interval is kept between START blocks at the pins.
    // The wait is loaded with the interval plus the backlog ahead of the
    // picked frame (rounded up) and runs out once it is no more than the
    // backlog ahead of the next frame (rounded down). The 10 ns added cover
    // a marker and the uneven fill of the lanes between the two frames.
    logic [9:0]  backlog_total;
    logic [9:0]  backlog_ns_low;
    logic [9:0]  backlog_ns_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            backlog_total   <= '0;
            backlog_ns_low  <= '0;
            backlog_ns_high <= '0;
        end else begin
            backlog_total   <= {1'b0, pending_blocks} + {4'd0, lane_total};
            backlog_ns_low  <= 10'(({3'd0, backlog_total, 2'b00} + {5'd0, backlog_total}) >> 3);
            backlog_ns_high <= 10'(({2'd0, backlog_total, 3'b000} + {4'd0, backlog_total, 1'b0}
                                    + {5'd0, backlog_total} + 15'd15) >> 4) + 10'd10;
        end
    end

    logic [7:0]  gate_open;
    logic [7:0]  shaper_ok;
    logic [7:0]  credit_ok;
    logic [23:0] shaper_wait  [8];
    logic [7:0]  far_total    [8];
    logic [7:0]  charged      [8];
    logic [7:0]  picked_start;
    logic [7:0]  picked_new;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            picked_start[c] = pick_valid && !pick_resume && pick_class == 3'(c);
            picked_new[c]   = picked_start[c] && pick_new;
        end
    end

    // Credit copies, weighed a cycle ahead
    // Of a new CREDIT block and the copy before it, the total that leaves
    // fewer frames to start is taken, so that one false block never adds
    // credit. A total below the frames charged is taken as no credit at
    // all, so that picks in the cycles between cannot wrap the headroom.
    logic       credit_pending;
    logic [2:0] credit_pending_class;
    logic [7:0] credit_pending_total;
    logic [7:0] credit_charged;
    logic [7:0] headroom_new;
    logic [7:0] headroom_kept;
    logic [7:0] credit_chosen;

    assign credit_charged = charged[peer_credit_class];
    assign headroom_new   = peer_credit_total - credit_charged;
    assign headroom_kept  = peer_credit_kept - credit_charged;

    always_comb begin
        if ($signed(headroom_new) < $signed(headroom_kept)) begin
            credit_chosen = headroom_new[7] ? credit_charged : peer_credit_total;
        end else begin
            credit_chosen = headroom_kept[7] ? credit_charged : peer_credit_kept;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_pending       <= 1'b0;
            credit_pending_class <= '0;
            credit_pending_total <= '0;
        end else begin
            credit_pending       <= peer_credit_valid && link_up && !flush;
            credit_pending_class <= peer_credit_class;
            credit_pending_total <= credit_chosen;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            gate_open <= '0;
            shaper_ok <= '0;
            credit_ok <= '0;
            for (int c = 0; c < 8; c++) begin
                shaper_wait[c] <= '0;
                far_total[c]   <= '0;
                charged[c]     <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                logic [23:0] wait_next;
                logic [7:0]  total_next;
                logic [7:0]  charged_next;
                logic [7:0]  headroom;

                logic        expires;
                logic        allows;
                expires = shaper_wait[c][23:8] == '0 && shaper_wait[c][7:0] <= step_ns;
                allows  = shaper_wait[c][23:11] == '0
                          && {1'b0, shaper_wait[c][10:0]} <= {4'd0, step_ns} + {2'd0, backlog_ns_low};
                if (c >= NUM_CLASSES) begin
                    wait_next = '0;
                end else if (picked_start[c]) begin
                    wait_next = cfg_class_interval[24*c +: 24] + {14'd0, backlog_ns_high};
                end else if (expires) begin
                    wait_next = '0;
                end else begin
                    wait_next = shaper_wait[c] - {16'd0, step_ns};
                end

                // A CREDIT block that arrives during a restart was sent
                // before the far end restarted, so its old total is ignored.
                if (c >= NUM_CLASSES || flush) begin
                    total_next = '0;
                end else if (credit_pending && link_up && credit_pending_class == 3'(c)) begin
                    total_next = credit_pending_total;
                end else begin
                    total_next = far_total[c];
                end

                if (c >= NUM_CLASSES || flush) begin
                    charged_next = '0;
                end else begin
                    charged_next = charged[c] + {7'd0, picked_new[c]};
                end

                headroom = total_next - charged_next;

                shaper_wait[c] <= wait_next;
                far_total[c]   <= total_next;
                charged[c]     <= charged_next;
                shaper_ok[c]   <= cfg_class_kind[2*c +: 2] != KIND_SPORADIC || (!picked_start[c] && allows);
                credit_ok[c]   <= headroom != 8'd0 && !headroom[7];
                gate_open[c]   <= !mask_active || current_mask[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    // Every input of the pick is a register. Every class is held in the
    // cycle after a pick, because the room and the candidate, shaper,
    // credit and walker registers do not show that pick until the next.
    logic [7:0]  class_blocked;
    logic [7:0]  class_fits;
    logic [7:0]  start_ready;
    logic [7:0]  start_ok;
    logic [7:0]  eligible;
    logic [7:0]  grant;
    logic [5:0]  commit_blocks [8];

    function automatic logic fits(input room_t room, input logic [5:0] check);
        return room.ample || (room.nonnegative && room.low >= check);
    endfunction

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [5:0] check;
            check = cand_check[6*c +: 6];
            if (cfg_class_express[c] && preempt_busy) begin
                class_fits[c] = fits(room_reserved[c], check);
            end else begin
                class_fits[c] = fits(room_plain, check);
            end
            commit_blocks[c] = {1'b0, cand_beats[4*c +: 4], 1'b0} + 6'd3 + {5'd0, cand_empty[4*c + 3] == 1'b0};
            class_blocked[c] = pick_valid || class_hold[c];
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            start_ready[c] = c < NUM_CLASSES && cand_valid[c] && gate_open[c] && shaper_ok[c] && class_fits[c]
                             && (credit_ok[c] || !class_new[c])
                             && (cfg_class_express[c] || !preempt_busy)
                             && cfg_tx_enable;
            start_ok[c] = start_ready[c] && commit_ok[c];
            eligible[c] = c < NUM_CLASSES && link_up && job_ready && !class_blocked[c]
                          && (start_ok[c] || resume_wanted[c]);
        end
    end

    // A frame held only by the commit limit counts as owed to the framer,
    // which then keeps to two control blocks ahead of its START. While an
    // express class below the top is ready but for the commit limit, a
    // higher express class or the pick, the framer reads no further beat of a
    // preemptable frame that it could suspend, so the lanes drain until the
    // express frame is picked. The top class needs no hold, since its count
    // leaves out that whole frame.
    logic [7:0] below_top;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            below_top[c] = c < NUM_CLASSES - 1;
        end
    end

    assign express_ready = link_up && (start_ready & cfg_class_express & below_top) != 8'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_waiting   <= 1'b0;
            express_waiting <= 1'b0;
        end else begin
            start_waiting   <= link_up && (start_ready & ~commit_ok) != 8'd0;
            express_waiting <= express_ready;
        end
    end

    // An express class goes ahead of every preemptable class and every
    // RESUME, so that a lower express frame never waits for a second
    // preemptable item once the reserve has kept it from the cut. Both
    // selects run in parallel and the late OR only picks between them.
    logic [7:0] express_eligible;
    logic [7:0] express_grant;
    logic [7:0] other_grant;

    assign express_eligible = eligible & cfg_class_express;

    always_comb begin
        logic express_higher;
        logic other_higher;
        express_higher = 1'b0;
        other_higher   = 1'b0;
        for (int c = 7; c >= 0; c--) begin
            express_grant[c] = express_eligible[c] && !express_higher;
            other_grant[c]   = eligible[c] && !cfg_class_express[c] && !other_higher;
            express_higher   = express_higher || express_eligible[c];
            other_higher     = other_higher || (eligible[c] && !cfg_class_express[c]);
        end
        grant = (express_eligible != 8'd0) ? express_grant : other_grant;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid   <= 1'b0;
            pick_class   <= '0;
            pick_slot    <= '0;
            pick_beats   <= '0;
            pick_empty   <= '0;
            pick_seq     <= '0;
            pick_express <= 1'b0;
            pick_retried <= 1'b0;
            pick_resume  <= 1'b0;
            pick_new     <= 1'b0;
            pick_commit  <= '0;
        end else begin
            logic [2:0] class_number;
            logic [5:0] slot;
            logic [3:0] beats;
            logic [3:0] empty;
            logic [7:0] seq;
            logic [5:0] commit;
            logic       express;
            logic       retried;
            logic       resume;
            logic       fresh;

            class_number = '0;
            slot         = '0;
            beats        = '0;
            empty        = '0;
            seq          = '0;
            commit       = '0;
            express      = 1'b0;
            retried      = 1'b0;
            resume       = 1'b0;
            fresh        = 1'b0;
            for (int c = 0; c < 8; c++) begin
                class_number = class_number | ({3{grant[c]}} & 3'(c));
                slot         = slot | ({6{grant[c]}} & cand_slot[6*c +: 6]);
                beats        = beats | ({4{grant[c]}} & cand_beats[4*c +: 4]);
                empty        = empty | ({4{grant[c]}} & cand_empty[4*c +: 4]);
                seq          = seq | ({8{grant[c]}} & send_seq[8*c +: 8]);
                commit       = commit | ({6{grant[c] && !resume_wanted[c]}} & commit_blocks[c]);
                express      = express | (grant[c] && cfg_class_express[c]);
                retried      = retried | (grant[c] && cfg_class_retried[c]);
                resume       = resume | (grant[c] && resume_wanted[c]);
                fresh        = fresh | (grant[c] && class_new[c] && !resume_wanted[c]);
            end

            pick_valid   <= |grant && !flush;
            pick_class   <= class_number;
            pick_slot    <= slot;
            pick_beats   <= beats;
            pick_empty   <= empty;
            pick_seq     <= seq;
            pick_express <= express;
            pick_retried <= retried;
            pick_resume  <= resume;
            pick_new     <= fresh;
            pick_commit  <= (|grant && !flush) ? commit : 6'd0;
        end
    end

endmodule
