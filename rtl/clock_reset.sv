// ============================================================================
// clock_reset.sv : clock roots, cfg_clk gate and block resets
// ============================================================================

module clock_reset #(
    parameter int RESET_COPIES = 1,
    parameter int PORT_COPIES  = 1
) (
    // Ports of the block
    input  logic                    core_clk,
    input  logic [3:0]              rx_clk_in,
    input  logic                    scan_clk,
    input  logic                    scan_en,
    input  logic                    test_mode,
    input  logic                    rst_n,
    output logic                    cfg_phase,

    // Clock trees
    output logic                    clk,
    output logic                    cfg_clk,
    output logic [3:0]              rx_clk,

    // Resets
    output logic [RESET_COPIES-1:0] unit_rst,
    output logic [PORT_COPIES-1:0]  port_reset,
    output logic                    cfg_rst,
    output logic [3:0]              lane_reset_request,
    input  logic [3:0]              lane_reset_acknowledge
);

    // ------------------------------------------------------------------------
    // Test muxes at the clock roots
    // ------------------------------------------------------------------------

    clock_mux core_root (
        .functional_clk (core_clk),
        .test_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk_out        (clk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_root
        clock_mux lane_root (
            .functional_clk (rx_clk_in[lane]),
            .test_clk       (scan_clk),
            .test_mode      (test_mode),
            .clk_out        (rx_clk[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Core and cfg resets
    // ------------------------------------------------------------------------

    // Every unit gets its own register of rst_n, placed with the unit, so no
    // reset net has more than one unit behind it. The copies are kept apart
    // in synthesis, which would otherwise merge registers with one input.
    for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : gen_unit_reset
        (* keep *) always_ff @(posedge clk) begin
            unit_rst[copy] <= ~rst_n;
        end
    end

    // port_reset holds the core handshake ports low in the cycle before
    // their units are reset. It cannot be rst_n itself, which reaches the
    // east and south port registers too late after its input budget, so each
    // port group gets a register of small load and one gate at the port.
    for (genvar copy = 0; copy < PORT_COPIES; copy++) begin : gen_port_reset
        (* keep *) always_ff @(posedge clk) begin
            port_reset[copy] <= ~rst_n;
        end
    end

    // The cfg registers are reset by their own registered copy. The gate
    // below is held open in that cycle, so a one-cycle rst_n pulse still
    // gives them a cfg_clk edge in reset, at the same edge as the core.
    (* keep *) always_ff @(posedge clk) begin
        cfg_rst <= ~rst_n;
    end

    // ------------------------------------------------------------------------
    // cfg_clk divider
    // ------------------------------------------------------------------------

    // The enable toggles every core cycle, so the gate passes every second
    // high phase of clk. Every edge that samples rst_n low sets it, so the
    // gate is open at each following edge while rst_n is low and in the
    // cycle after, and cfg_clk runs at the core rate to clock the cfg
    // registers into reset at the same edge as the core. They only load
    // constants then, so the faster edges are harmless. The enable is taken
    // from this register alone, because the gate sits near the clock root
    // and rst_n arrives too late for its enable check. An edge outside the
    // cfg phase that first samples rst_n low is therefore no cfg_clk edge,
    // and the AXI handshakes drop only at the next one.
    logic cfg_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b1;
            cfg_phase  <= 1'b1;
        end else begin
            cfg_enable <= ~cfg_enable;
            cfg_phase  <= ~cfg_phase;
        end
    end

    // scan_en holds the gate open in shift mode
    clock_gate cfg_gate (
        .clk         (clk),
        .enable      (cfg_enable),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // ------------------------------------------------------------------------
    // Lane reset requests
    // ------------------------------------------------------------------------

    // Four-phase per lane. A reset while a request waits for its
    // acknowledge is covered by that request. A reset that meets a raised
    // acknowledge is kept pending and starts a new request once the
    // acknowledge has fallen, because the lane has already released its
    // write side. The request rises with the core reset, because the read
    // side must not run for a cycle between the two.
    logic [3:0] lane_reset_pending;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!rst_n) begin
                if (lane_reset_acknowledge[lane]) begin
                    lane_reset_request[lane] <= 1'b0;
                    lane_reset_pending[lane] <= 1'b1;
                end else begin
                    lane_reset_request[lane] <= 1'b1;
                    lane_reset_pending[lane] <= 1'b0;
                end
            end else if (lane_reset_request[lane]) begin
                if (lane_reset_acknowledge[lane]) begin
                    lane_reset_request[lane] <= 1'b0;
                end
            end else if (lane_reset_pending[lane] && !lane_reset_acknowledge[lane]) begin
                lane_reset_request[lane] <= 1'b1;
                lane_reset_pending[lane] <= 1'b0;
            end
        end
    end

endmodule
