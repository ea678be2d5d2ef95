// Skid entry property

// The skid entry of the configuration input never stays full over two
// core_clk edges, so its held word is never read (the burst controller's
// skid mutant in tests/README.rst).
module skid_entry_check (
    input logic clk,
    input logic reset_n,
    input logic skid_valid
);

    // Start from a core reset
    logic started = 1'b0;
    logic skid_valid_before = 1'b0;
    always_ff @(posedge clk) begin
        started <= 1'b1;
        skid_valid_before <= skid_valid;
    end

    // Never full two cycles in a row
    always_comb begin
        if (!started) assume (!reset_n);
        if (started && skid_valid_before) assert (!skid_valid);
    end

endmodule

bind burst_ctrl skid_entry_check u_skid_entry_check (
    .clk        (clk),
    .reset_n    (reset_n),
    .skid_valid (skid_valid)
);
