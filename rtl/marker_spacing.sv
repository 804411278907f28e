// ============================================================================
// marker_spacing.sv : alignment marker spacing shared by the four lanes
// ============================================================================

module marker_spacing (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] cfg_am_interval,

    // Group state of each lane
    input  logic [3:0]  lane_parity,
    input  logic [3:0]  lane_ending,
    input  logic [15:0] lane_position [4],

    output logic [15:0] spacing
);

    // Every lane ends its marker group against this one spacing. A new
    // AM_INTERVAL is taken only while all four lanes are in the same group
    // and each is short of the last block under both values, so the group
    // in progress takes the new length on every lane. A lane that stands
    // apart from the others or near the end of the group delays the change
    // to the next group.
    logic [15:0] requested_last;
    logic [3:0]  short;
    logic        same_group;
    logic        change;

    assign requested_last = cfg_am_interval - 16'd1;
    assign same_group     = lane_parity == 4'b0000 || lane_parity == 4'b1111;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_short
        assign short[lane] = lane_position[lane] < requested_last;
    end

    assign change = same_group && lane_ending == 4'b0000 && short == 4'b1111;

    always_ff @(posedge clk) begin
        if (rst || change) begin
            spacing <= cfg_am_interval;
        end
    end

endmodule
