// ============================================================================
// queue_miter_26.sv : queue_manager against its mutant 26
// ============================================================================

module queue_miter_26 (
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
    input  logic         pick_valid,
    input  logic [2:0]   pick_class,
    input  logic [5:0]   pick_slot,
    input  logic         pick_resume,
    input  logic         release_valid,
    input  logic [2:0]   release_class,
    input  logic [6:0]   release_count,
    input  logic         done_valid,
    input  logic [2:0]   done_class,
    input  logic [7:0]   rewind,
    input  logic         flush,
    input  logic [7:0]   cut_classes,
    input  logic [5:0]   busy_valid,
    input  logic [35:0]  busy_slots
);

    localparam int NUM_CLASSES = 4;
    localparam int SLOT        = 48;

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

    ports_t original;
    ports_t mutant;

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
        .pick_valid     (pick_valid),
        .pick_class     (pick_class),
        .pick_slot      (pick_slot),
        .pick_resume    (pick_resume),
        .release_valid  (release_valid),
        .release_class  (release_class),
        .release_count  (release_count),
        .done_valid     (done_valid),
        .done_class     (done_class),
        .rewind         (rewind),
        .flush          (flush),
        .cut_classes    (cut_classes),
        .busy_valid     (busy_valid),
        .busy_slots     (busy_slots),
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
        .pick_valid     (pick_valid),
        .pick_class     (pick_class),
        .pick_slot      (pick_slot),
        .pick_resume    (pick_resume),
        .release_valid  (release_valid),
        .release_class  (release_class),
        .release_count  (release_count),
        .done_valid     (done_valid),
        .done_class     (done_class),
        .rewind         (rewind),
        .flush          (flush),
        .cut_classes    (cut_classes),
        .busy_valid     (busy_valid),
        .busy_slots     (busy_slots),
        .released_valid (mutant.released_valid),
        .released_class (mutant.released_class)
    );

    // ------------------------------------------------------------------------
    // Registers that must agree
    // ------------------------------------------------------------------------

    // Only the link of slot 48 can differ, and the read data of the
    // descriptor macro where it is unused.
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
                       && a.head_busy == b.head_busy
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
            others_equal = others_equal
                           && a.queue_head[c] == b.queue_head[c]
                           && a.fetch_pointer[c] == b.fetch_pointer[c]
                           && a.queue_tail[c] == b.queue_tail[c]
                           && a.pending_free[c] == b.pending_free[c]
                           && a.inflight[c] == b.inflight[c]
                           && a.cand_count[c] == b.cand_count[c]
                           && a.cand_entry[c][0] == b.cand_entry[c][0]
                           && a.cand_entry[c][1] == b.cand_entry[c][1];
        end
        for (int i = 0; i < 64; i++) begin
            if (i != SLOT) begin
                others_equal = others_equal && a.next_pointer[i] == b.next_pointer[i];
            end
            others_equal = others_equal
                           && a.descriptor_table.ram.memory[i] == b.descriptor_table.ram.memory[i];
        end
        apart_equal = a.next_pointer[SLOT] == b.next_pointer[SLOT];
        read_equal  = a.descriptor_table.ram.rd_out == b.descriptor_table.ram.rd_out
                      && a.table_capture == b.table_capture;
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
    // List shape
    // ------------------------------------------------------------------------

    // For each slot, the class list that holds it, its place in the order
    // of enqueue and whether its link was written since it joined, kept
    // from the original's own enqueue and release decisions.
    logic       member       [64];
    logic [1:0] member_class [64];
    logic [6:0] rank         [64];
    logic       linked       [64];
    logic [6:0] next_rank    [NUM_CLASSES];
    logic       slot_written;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 64; i++) begin
                member[i]       <= 1'b0;
                member_class[i] <= '0;
                rank[i]         <= '0;
                linked[i]       <= 1'b0;
            end
            for (int c = 0; c < NUM_CLASSES; c++) begin
                next_rank[c] <= '0;
            end
            slot_written <= 1'b0;
        end else begin
            if (a.release_fire) begin
                member[a.release_slot] <= 1'b0;
            end
            if (a.enqueue_pop && a.queue_filled[a.head_class]) begin
                linked[a.queue_tail[a.head_class]] <= 1'b1;
                if (a.queue_tail[a.head_class] == 6'(SLOT)) begin
                    slot_written <= 1'b1;
                end
            end
            if (a.enqueue_pop && a.head_class < 3'(NUM_CLASSES)) begin
                member[a.head_slot]          <= 1'b1;
                member_class[a.head_slot]    <= a.head_class[1:0];
                rank[a.head_slot]            <= next_rank[a.head_class[1:0]];
                linked[a.head_slot]          <= 1'b0;
                next_rank[a.head_class[1:0]] <= next_rank[a.head_class[1:0]] + 7'd1;
            end
        end
    end

    logic [6:0] member_count [NUM_CLASSES];

    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            member_count[c] = '0;
            for (int i = 0; i < 64; i++) begin
                member_count[c] = member_count[c] + {6'd0, member[i] && member_class[i] == 2'(c)};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // The frame store enqueues only a slot that the pool gave out, so it is
    // in no list and not waiting in the enqueue register. The queue only
    // frees a frame after it was fetched and picked, so a release never
    // takes the slot at a valid fetch pointer.
`ifndef PORTS_ONLY
    always_comb begin
        if (started) begin
            enqueue_fresh : assume (!enqueue_valid
                                    || (!member[enqueue_slot] && !(a.enqueue_full && a.head_slot == enqueue_slot)));
            release_fetched : assume (!(a.release_fire && a.fetch_valid[a.release_choice]
                                        && a.fetch_pointer[a.release_choice] == a.release_slot));
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // Every list runs from its head to its tail in the order of enqueue,
    // each member but the tail linked to the next, with no slot twice.
    // Slot 48 joins a list only as its tail, and its link is written
    // before it is anything else, so the mutant's reset value of that link
    // is never read.
    logic ends_held;
    logic fetch_held;
    logic members_ranked;
    logic members_linked;
    logic ranks_distinct;

    always_comb begin
        ends_held      = 1'b1;
        fetch_held     = 1'b1;
        members_ranked = 1'b1;
        members_linked = 1'b1;
        ranks_distinct = 1'b1;
        for (int c = 0; c < NUM_CLASSES; c++) begin
            if (a.queue_filled[c]) begin
                ends_held = ends_held
                            && member[a.queue_head[c]] && member_class[a.queue_head[c]] == 2'(c)
                            && member[a.queue_tail[c]] && member_class[a.queue_tail[c]] == 2'(c)
                            && rank[a.queue_tail[c]] == next_rank[c] - 7'd1
                            && rank[a.queue_tail[c]] - rank[a.queue_head[c]] + 7'd1 == member_count[c];
            end else begin
                ends_held = ends_held && member_count[c] == '0;
            end
            if (a.fetch_valid[c]) begin
                fetch_held = fetch_held
                             && member[a.fetch_pointer[c]] && member_class[a.fetch_pointer[c]] == 2'(c);
            end
            fetch_held = fetch_held && !(a.rewind_pending[c] && a.fetch_valid[c]);
        end
        for (int i = 0; i < 64; i++) begin
            logic [5:0] head;
            logic [5:0] tail;
            logic [5:0] next;
            head = a.queue_head[member_class[i]];
            tail = a.queue_tail[member_class[i]];
            next = a.next_pointer[i];
            if (member[i]) begin
                members_ranked = members_ranked && rank[i] - rank[head] <= rank[tail] - rank[head];
                if (6'(i) != tail) begin
                    members_linked = members_linked
                                     && linked[i] && member[next] && member_class[next] == member_class[i]
`ifdef BROKEN_ORDER
                                     && rank[next] == rank[i] + 7'd2;
`else
                                     && rank[next] == rank[i] + 7'd1;
`endif
                end
            end
            for (int j = i + 1; j < 64; j++) begin
                ranks_distinct = ranks_distinct
                                 && !(member[i] && member[j] && member_class[i] == member_class[j]
                                      && rank[i] == rank[j]);
            end
        end
    end

`ifndef PORTS_ONLY
    always_comb begin
        if (started) begin
            state_equal : assert (others_equal);
            link_apart : assert (apart_equal || !slot_written);
            link_written : assert (!linked[SLOT] || slot_written);
            waiting_free : assert (!a.enqueue_full || !member[a.head_slot]);
            list_ends : assert (ends_held);
            fetch_member : assert (fetch_held);
            ranked : assert (members_ranked);
            order : assert (members_linked);
            distinct : assert (ranks_distinct);
            if (a.return_stage_valid) begin
                read_used : assert (a.descriptor_table.ram.rd_out[7:0] == b.descriptor_table.ram.rd_out[7:0]);
            end
            if (a.fetch_return_valid) begin
                capture_used : assert (a.table_capture == b.table_capture);
            end
        end
    end
`endif

endmodule
