// ============================================================================
// lane_tx.sv : transmit lane FIFO, scrambler and alignment markers
// ============================================================================

module lane_tx #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst,

    // Marker groups
    input  logic [15:0] marker_spacing,
    output logic        group_parity,
    output logic        group_ending,
    output logic [15:0] group_position,

    // Blocks from tx_framer
    input  logic        block_valid,
    input  logic [65:0] block,
    output logic        space,
    output logic        low,
    output logic [3:0]  fill,

    // Lane port
    output logic [65:0] tx_block,
    output logic        tx_valid,
    input  logic        tx_ready
);

    localparam int          DEPTH     = 6;
    localparam logic [3:0]  LOW_LEVEL = 4'd3;
    localparam logic [65:0] MARKER    = {56'hB34CE11E7A85C2, 8'h40 + 8'(LANE), 2'b01};
    localparam logic [57:0] SEED      = '1;

    // ------------------------------------------------------------------------
    // Scrambler
    // ------------------------------------------------------------------------

    logic [57:0] scrambler_state;
    logic [57:0] scrambler_next;
    logic [63:0] scrambled;

    scrambler lane_scrambler (
        .state      (scrambler_state),
        .data       (block[65:2]),
        .scrambled  (scrambled),
        .state_next (scrambler_next)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            scrambler_state <= SEED;
        end else if (block_valid) begin
            scrambler_state <= scrambler_next;
        end
    end

    // ------------------------------------------------------------------------
    // Lane FIFO
    // ------------------------------------------------------------------------

    logic [65:0] fifo_entry [DEPTH];
    logic [2:0]  fifo_read;
    logic [2:0]  fifo_write;
    logic [3:0]  fifo_count;
    logic        fifo_pop;

    function automatic logic [2:0] next_entry(input logic [2:0] entry);
        return (entry == 3'(DEPTH - 1)) ? 3'd0 : entry + 3'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < DEPTH; i++) begin
                fifo_entry[i] <= '0;
            end
            fifo_read  <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
            space      <= 1'b0;
            low        <= 1'b0;
        end else begin
            logic [3:0] count_next;
            count_next = fifo_count + {3'd0, block_valid} - {3'd0, fifo_pop};
            for (int i = 0; i < DEPTH; i++) begin
                if (block_valid && fifo_write == 3'(i)) begin
                    fifo_entry[i] <= {scrambled, block[1:0]};
                end
            end
            if (block_valid) begin
                fifo_write <= next_entry(fifo_write);
            end
            if (fifo_pop) begin
                fifo_read <= next_entry(fifo_read);
            end
            fifo_count <= count_next;
            space      <= count_next <= 4'(DEPTH - 2);
            low        <= count_next < LOW_LEVEL;
        end
    end

    // ------------------------------------------------------------------------
    // Output and markers
    // ------------------------------------------------------------------------

    // Every lane counts its own blocks, markers included, against the
    // shared spacing, so the markers of all four lanes fall in the same
    // group. The group parity turns with each new group. A marker bypasses
    // the FIFO and the scrambler.
    logic [15:0] position;
    logic        load;
    logic        marker_due;
    logic        holds_data;

    assign load           = !tx_valid || tx_ready;
    assign marker_due     = position == 16'd0;
    assign fifo_pop       = load && !marker_due && fifo_count != 4'd0;
    assign group_ending   = position + 16'd1 >= marker_spacing;
    assign group_position = position;

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_block     <= '0;
            tx_valid     <= 1'b0;
            holds_data   <= 1'b0;
            position     <= '0;
            group_parity <= 1'b0;
            fill         <= '0;
        end else begin
            if (load) begin
                if (marker_due) begin
                    tx_block   <= MARKER;
                    tx_valid   <= 1'b1;
                    holds_data <= 1'b0;
                end else if (fifo_count != 4'd0) begin
                    tx_block   <= fifo_entry[fifo_read];
                    tx_valid   <= 1'b1;
                    holds_data <= 1'b1;
                end else begin
                    tx_valid   <= 1'b0;
                    holds_data <= 1'b0;
                end
                if (marker_due || fifo_count != 4'd0) begin
                    position <= group_ending ? 16'd0 : position + 16'd1;
                    if (group_ending) begin
                        group_parity <= !group_parity;
                    end
                end
            end
            fill <= fifo_count + {3'd0, holds_data};
        end
    end

endmodule
