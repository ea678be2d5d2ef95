// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic synchronized_reset_n
);

    logic first_stage;
    logic second_stage;

    // Take both edges of the reset as data
    // No flop of the design has an asynchronous clear, so a reset reaches
    // running logic only at an edge of its clock. The clock must run in reset.
    always_ff @(posedge clk) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    assign synchronized_reset_n = second_stage;

endmodule
