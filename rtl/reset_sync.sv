// ============================================================================
// reset_sync.sv : reset synchronizer, asserted at once, released on clk
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    // Kit cells kept as instances, since synthesis may not map flops with
    // an asynchronous set or reset. Both have only QN: the first stage is
    // set while rst_n is low and the second reset, so rst is high at once
    // and falls at the second clk edge after rst_n rises.
    logic first_output;

    DFFASRHQNx1_ASAP7_75t_R first_stage (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (first_output)
    );

    DFFASRHQNx1_ASAP7_75t_R second_stage (
        .CLK    (clk),
        .D      (first_output),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (rst)
    );

endmodule
