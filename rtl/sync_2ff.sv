// Two-flop synchronizer

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] synchronized
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    // Sample, then settle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_stage <= '0;
            second_stage <= '0;
        end else begin
            first_stage <= data;
            second_stage <= first_stage;
        end
    end

    assign synchronized = second_stage;

endmodule
