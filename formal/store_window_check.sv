// Store window property

// The statistics unit carries the ending burst's store record in its staging
// register from the swap S to the store at S + 2, and holds a write or clear
// of staging off in S + 1 (store_hold). That is safe only if the burst
// controller stores exactly at S + 2, lands no record in S + 1, where the
// hold would drop it, and starts no burst before staging was written again
// after the hold. The proof keeps the clock gates' latches, since four of the
// controller's five gated banks feed these signals. It also shows that every
// swap finds the loop's clock gate open, whatever cycle its entry was staged
// in, since the hub loads the burst's kernel only through that gate.
module store_window_check (
    input logic clk,
    input logic reset_n,
    input logic swap,
    input logic clock_enable,
    input logic record_load,
    input logic record_clear,
    input logic record_store,
    input logic next_staged
);

    // Start from a core reset
    logic started = 1'b0;
    logic swap_before = 1'b0;
    logic swap_before_two = 1'b0;
    logic written = 1'b0;
    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (!reset_n) begin
            swap_before <= 1'b0;
            swap_before_two <= 1'b0;
            written <= 1'b0;
        end else begin
            swap_before <= swap;
            swap_before_two <= swap_before;
            // Staging is written again by a landing or clear after the hold
            if (swap) begin
                written <= 1'b0;
            end else if ((record_load || record_clear) && !swap_before) begin
                written <= 1'b1;
            end
        end
    end

    always_comb begin
        if (!started) assume (!reset_n);
        if (started && reset_n) begin
            // The store comes exactly two cycles after its swap
            if (record_store) assert (swap_before_two);
            // No landing in the held cycle
            if (swap_before) assert (!record_load);
            // A burst starts only on a record written after the hold
            if (swap) assert (written);
            // A swap opens the loop's clock gate
            if (swap) assert (clock_enable);
            // Induction strengthening
            if (next_staged) assert (written);
            // Reached from reset, so that the proof is not vacuous
            cover (swap);
            cover (record_store);
        end
    end

endmodule

bind burst_ctrl store_window_check u_store_window_check (
    .clk          (clk),
    .reset_n      (reset_n),
    .swap         (swap),
    .clock_enable (clock_enable),
    .record_load  (record_load),
    .record_clear (record_clear),
    .record_store (record_store),
    .next_staged  (next_staged)
);
