// ============================================================================
// queue_miter_107.sv : queue_manager against its mutant 107
// ============================================================================

module queue_miter_107 (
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
    // Environment
    // ------------------------------------------------------------------------

`ifdef FREES_ONLY_QUEUED
    // A class whose list is empty has no frame picked and not yet freed,
    // so replay_control, tx_framer and the flush free nothing of it.
    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            if (!a.queue_filled[c]) begin
                assume (!(release_valid && release_class == 3'(c) && release_count != 7'd0));
                assume (!(done_valid && done_class == 3'(c)));
                assume (!(flush && cut_classes[c]));
            end
        end
    end
`endif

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

    // The head of class 2 differs only while its list is empty with nothing
    // to free, its busy flag only while nothing is to be freed, and its
    // fetch pointer only while it is not valid.
`ifdef REACH
    // The assumption still lets the mutant act and both lists move after it
    always_comb begin
        if (started) begin
            heads_apart : cover (a.queue_head[CLASS] != b.queue_head[CLASS]);
            head_written : cover (a.queue_filled[CLASS] && a.head_busy[CLASS] != b.head_busy[CLASS]);
            released_after : cover (a.queue_filled[CLASS] && original.released_valid && original.released_class == 3'(CLASS));
        end
    end
`endif

`ifndef PORTS_ONLY
    always_comb begin
        if (started) begin
            state_equal : assert (others_equal);
            head_apart : assert (a.queue_head[CLASS] == b.queue_head[CLASS]
                                 || (!a.queue_filled[CLASS] && a.pending_free[CLASS] == '0));
            busy_apart : assert (a.head_busy[CLASS] == b.head_busy[CLASS] || a.pending_free[CLASS] == '0);
            fetch_apart : assert (a.fetch_pointer[CLASS] == b.fetch_pointer[CLASS] || !a.fetch_valid[CLASS]);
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
