// ============================================================================
// lane_buffer.sv : lane elastic buffer with Gray pointers
// ============================================================================

module lane_buffer (
    // Lane side
    input  logic        lane_clk,
    input  logic        rx_rst_n,
    output logic        lane_rst,
    input  logic        write_valid,
    input  logic [65:0] write_block,
    input  logic        write_marker,
    input  logic        write_header_error,
    input  logic        write_restart,
    input  logic        lane_lock,

    // Core side
    input  logic        clk,
    input  logic        rst,
    input  logic        lane_reset_request,
    output logic        lane_reset_acknowledge,
    output logic        read_reset,
    output logic        read_available,
    output logic [5:0]  read_fill,
    input  logic        read_enable,
    output logic        read_valid,
    output logic [65:0] read_block,
    output logic        read_marker,
    output logic        read_header_error,
    output logic        read_restart,
    output logic        lock_sync
);

    // ========================================================================
    // Lane side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    // The write side stops in HOLD, clears its pointer in CLEAR once the
    // core holds the read side at zero, drops its request in RELEASE and
    // runs again once the core has let go. CLEAR lasts at least four cycles
    // so the core always sees the request. A reset request from the core is
    // also brought over as a level, so it starts the lane from a known state
    // even without a pin reset.
    typedef enum logic [1:0] {
        RUN     = 2'd0,
        HOLD    = 2'd1,
        CLEAR   = 2'd2,
        RELEASE = 2'd3
    } handshake_t;

    logic       pin_reset;
    logic       command_lane;
    logic       hold_lane;
    logic [5:0] read_gray;
    handshake_t handshake;
    logic [1:0] clear_count;
    logic       write_request;

    // pin_reset rises with the pin and falls at the second lane_clk edge
    // after the pin is released, so a pulse shorter than a clock period, or
    // one while lane_clk is stopped, still resets the lane.
    reset_sync pin_reset_sync (
        .clk   (lane_clk),
        .rst_n (rx_rst_n),
        .rst   (pin_reset)
    );

    cdc_sync #(.WIDTH(1)) command_sync (
        .clk (lane_clk),
        .rst (1'b0),
        .d   (lane_reset_request),
        .q   (command_lane)
    );

    always_ff @(posedge lane_clk) begin
        if ((pin_reset || command_lane) && hold_lane) begin
            handshake   <= CLEAR;
            clear_count <= '0;
        end else if (pin_reset || command_lane) begin
            handshake   <= HOLD;
            clear_count <= '0;
        end else begin
            case (handshake)
                RUN: begin
                    if (hold_lane) begin
                        handshake <= HOLD;
                    end
                end
                HOLD: begin
                    if (hold_lane) begin
                        handshake <= CLEAR;
                    end
                end
                CLEAR: begin
                    clear_count <= clear_count + 2'd1;
                    if (clear_count == 2'd3) begin
                        handshake <= RELEASE;
                    end
                end
                default: begin
                    clear_count <= '0;
                    if (!hold_lane) begin
                        handshake <= RUN;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge lane_clk) begin
        lane_rst      <= pin_reset || command_lane || handshake != RUN || hold_lane;
        write_request <= pin_reset || command_lane || handshake == HOLD || handshake == CLEAR;
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    // A block that meets a full buffer is dropped and the next written one
    // carries the restart flag, so the core realigns.
    logic [5:0] write_binary;
    logic [5:0] write_gray;
    logic [5:0] read_gray_lane;
    logic [5:0] read_binary_lane;
    logic       full;
    logic       write_enable;
    logic       overflow;

    cdc_sync #(.WIDTH(6)) read_pointer_sync (
        .clk (lane_clk),
        .rst (lane_rst),
        .d   (read_gray),
        .q   (read_gray_lane)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_read_binary_lane
        assign read_binary_lane[bit_index] = ^read_gray_lane[5:bit_index];
    end

    assign full         = write_binary[5] != read_binary_lane[5] && write_binary[4:0] == read_binary_lane[4:0];
    assign write_enable = write_valid && !full && !lane_rst;

    // The Gray pointer follows the binary one a cycle late, at the edge
    // that writes the macro, so the core never sees an entry before it is
    // written.
    always_ff @(posedge lane_clk) begin
        if (handshake == CLEAR) begin
            write_binary <= '0;
            write_gray   <= '0;
            overflow     <= 1'b0;
        end else begin
            write_gray <= write_binary ^ (write_binary >> 1);
            if (write_enable) begin
                write_binary <= write_binary + 6'd1;
                overflow     <= 1'b0;
            end else if (write_valid && full) begin
                overflow     <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Macro write registers
    logic        storage_write_enable;
    logic [4:0]  storage_write_address;
    logic [91:0] storage_write_data;

    always_ff @(posedge lane_clk) begin
        if (lane_rst) begin
            storage_write_enable <= 1'b0;
        end else begin
            storage_write_enable <= write_enable;
        end
        storage_write_address <= write_binary[4:0];
        storage_write_data    <= {23'd0, write_restart || overflow, write_header_error, write_marker, write_block};
    end

    // Bits 91:69 are spare
    /* verilator lint_off UNUSEDSIGNAL */
    logic [91:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  read_binary;
    logic        read_issued;

    lane_buffer_ram storage (
        .write_clk     (lane_clk),
        .write_enable  (storage_write_enable),
        .write_address (storage_write_address),
        .write_data    (storage_write_data),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_binary[4:0]),
        .read_data     (read_data)
    );

    // ========================================================================
    // Core side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    // The read side is held at zero while the core or the lane asks for a
    // reset. The acknowledge to the reset block rises once the lane has
    // been seen in reset and falls with the request.
    logic request_core;
    logic read_hold;

    cdc_sync #(.WIDTH(1)) request_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (write_request),
        .q   (request_core)
    );

    always_ff @(posedge clk) begin
        read_hold <= rst || lane_reset_request || request_core;
        if (!lane_reset_request) begin
            lane_reset_acknowledge <= 1'b0;
        end else if (read_hold && request_core) begin
            lane_reset_acknowledge <= 1'b1;
        end
    end

    cdc_sync #(.WIDTH(1)) hold_sync (
        .clk (lane_clk),
        .rst (1'b0),
        .d   (read_hold),
        .q   (hold_lane)
    );

    assign read_reset = read_hold;

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    logic [5:0] write_gray_core;
    logic [5:0] write_binary_core;

    cdc_sync #(.WIDTH(6)) write_pointer_sync (
        .clk (clk),
        .rst (read_hold),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_write_binary_core
        assign write_binary_core[bit_index] = ^write_gray_core[5:bit_index];
    end

    assign read_available = !read_hold && write_gray_core != read_gray;
    assign read_fill      = write_binary_core - read_binary;

    always_ff @(posedge clk) begin
        if (read_hold) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_enable;
            if (read_enable) begin
                read_binary <= read_binary + 6'd1;
                read_gray   <= (read_binary + 6'd1) ^ ((read_binary + 6'd1) >> 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (read_hold) begin
            read_valid        <= 1'b0;
            read_block        <= '0;
            read_marker       <= 1'b0;
            read_header_error <= 1'b0;
            read_restart      <= 1'b0;
        end else begin
            read_valid <= read_issued;
            if (read_issued) begin
                read_block        <= read_data[65:0];
                read_marker       <= read_data[66];
                read_header_error <= read_data[67];
                read_restart      <= read_data[68];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lock status
    // ------------------------------------------------------------------------

    cdc_sync #(.WIDTH(1)) lock_status_sync (
        .clk (clk),
        .rst (read_hold),
        .d   (lane_lock),
        .q   (lock_sync)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // The pointers hold arbitrary values until a core reset has started the
    // first handshake, so nothing is judged before one has been seen.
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
        if (reset_seen && !read_hold) begin
            fill_bound : assert (read_fill <= 6'd32)
                else $error("lane buffer fill above 32");
            read_when_available : assert (!read_enable || read_available)
                else $error("lane buffer read while empty");
        end
    end
`endif

endmodule
