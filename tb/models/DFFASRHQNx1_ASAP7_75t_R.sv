// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv : flop model with asynchronous set and reset
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    output reg  QN
);

    // SETN low clears QN and wins over RESETN, as the cell's
    // clear_preset_var1. SETN rising while RESETN stays low shows here only
    // at the next CLK edge.
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
    end

endmodule
