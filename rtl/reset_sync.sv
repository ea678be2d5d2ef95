// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic synchronized_reset_n
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release after two edges
    // These are the only flops of the design with an asynchronous clear.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign synchronized_reset_n = second_stage;

endmodule
