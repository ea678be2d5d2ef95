// Delayed-LMS hub

module dlms_hub #(
    parameter int KERNEL_SPAN = 5
) (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,
    input  logic          clock_enable,
    // Slots beyond the kernel span carry zero and are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1583:0] slice_gradients,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          tag_burst_word,
    input  logic          tag_preamble,
    input  logic          track_hold,
    input  logic          tag_parity,
    input  logic          swap,
    input  logic          swap_load,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [175:0]  swap_coefficients,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          swap_parity,
    output logic [175:0]  master_coefficients,
    output logic          saturated
);

    localparam int PAIR_SPAN = KERNEL_SPAN - 1;

    // The spine adds each gradient with its sign bit inverted, which is the gradient plus 2^15.
    // A sample slot holds -32767 to +32768, so its 0x8000 stands for +32768 and adds 2^16 instead.
    // The accumulate removes the nine biases together with the two ones of the negation.
    localparam logic [24:0] ACCUMULATE_CONSTANT = 25'(9 * (1 << 15) + 2);

    // Count rows left after levels of 3:2 compression
    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    // Gate the accumulator clock
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Delay the word tags to stage 7
    // The tags stay on the free clock so that reset reaches them, and advance with the gated pipeline.
    // A held burst's words after its preamble enter as no burst words, so they update nothing.
    logic [7:2] burst_word_tags;
    logic [7:2] parity_tags;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            burst_word_tags <= '0;
            parity_tags <= '0;
        end else if (clock_enable) begin
            burst_word_tags <= {burst_word_tags[6:2], tag_burst_word & ~(track_hold & ~tag_preamble)};
            parity_tags <= {parity_tags[6:2], tag_parity};
        end
    end

    // Decide whether stage 7 updates the master
    logic master_parity;
    logic apply;

    assign apply = burst_word_tags[7] & (parity_tags[7] == master_parity) & ~swap;

    // Accumulate every used slot
    logic [10:0] slot_clamped;

    for (genvar slot = 0; slot < 11; slot++) begin : slot_accumulate
        if (slot < KERNEL_SPAN || (slot >= 6 && slot < 6 + PAIR_SPAN)) begin : used
            localparam int SUM_TOP = slot < 6 ? 18 : 17;

            logic [19:0]        spine_rows [9];
            logic [SUM_TOP:0]   stage7_sum;
            logic [SUM_TOP+1:2] stage7_carry;
            logic [23:0]        accumulator;
            logic [24:0]        widened;
            logic [24:0]        negated_sum;
            logic [24:0]        negated_carry;
            logic [24:0]        first_sum;
            logic [24:0]        first_carry;
            logic [24:0]        second_sum;
            logic [24:0]        second_carry;
            logic [24:0]        updated;
            logic [23:0]        clamped;

            // Bias the nine gradients
            for (genvar row = 0; row < 9; row++) begin : spine_input
                logic [15:0] gradient;
                logic        wrapped;

                assign gradient = slice_gradients[176*row+16*slot+:16];

                if (slot < 6) begin : sample
                    assign wrapped = gradient == 16'h8000;
                end else begin : pair
                    assign wrapped = 1'b0;
                end

                assign spine_rows[row] = {3'b000, wrapped, ~gradient[15], gradient[14:0]};
            end

            // Compress the spine of stage 7
            for (genvar level = 0; level < 4; level++) begin : spine_level
                localparam int INPUT_ROWS = rows_after(9, level);
                localparam int GROUPS = INPUT_ROWS / 3;

                logic [19:0] inputs [INPUT_ROWS];
                logic [19:0] outputs [INPUT_ROWS-GROUPS];

                for (genvar row = 0; row < INPUT_ROWS; row++) begin : source
                    if (level == 0) begin : rows
                        assign inputs[row] = spine_rows[row];
                    end else begin : previous
                        assign inputs[row] = spine_level[level-1].outputs[row];
                    end
                end

                for (genvar group = 0; group < GROUPS; group++) begin : compress
                    logic [19:0] first;
                    logic [19:0] second;
                    logic [19:0] third;

                    assign first = inputs[3*group];
                    assign second = inputs[3*group+1];
                    assign third = inputs[3*group+2];
                    assign outputs[2*group] = first ^ second ^ third;
                    assign outputs[2*group+1] = {(first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]), 1'b0};
                end

                for (genvar row = 3 * GROUPS; row < INPUT_ROWS; row++) begin : pass
                    assign outputs[row-GROUPS] = inputs[row];
                end
            end

            // Register stage 7
            // The tree leaves the two lowest carry bits at zero, and the top bits above the widest row.
            always_ff @(posedge gated_clk) begin
                stage7_sum <= spine_level[3].outputs[0][SUM_TOP:0];
                stage7_carry <= spine_level[3].outputs[1][SUM_TOP+1:2];
            end

            // Subtract the carry-save gradient from the accumulator
            // Both halves are non-negative, so they widen with zeros.
            assign widened = {accumulator[23], accumulator};
            assign negated_sum = ~25'(stage7_sum);
            assign negated_carry = ~25'({stage7_carry, 2'b00});
            assign first_sum = widened ^ negated_sum ^ negated_carry;
            assign first_carry = {(widened[23:0] & negated_sum[23:0]) | (widened[23:0] & negated_carry[23:0]) | (negated_sum[23:0] & negated_carry[23:0]), 1'b0};

            // Add the bias constant
            assign second_sum = first_sum ^ first_carry ^ ACCUMULATE_CONSTANT;
            assign second_carry = {(first_sum[23:0] & first_carry[23:0]) | (first_sum[23:0] & ACCUMULATE_CONSTANT[23:0]) | (first_carry[23:0] & ACCUMULATE_CONSTANT[23:0]), 1'b0};
            assign updated = second_sum + second_carry;

            // Clamp to 24 bits
            always_comb begin
                if (updated[24] == updated[23]) begin
                    clamped = updated[23:0];
                end else if (updated[24]) begin
                    clamped = 24'h800000;
                end else begin
                    clamped = 24'h7fffff;
                end
            end

            assign slot_clamped[slot] = updated[24] != updated[23];

            // Register the accumulator of stage 8
            always_ff @(posedge gated_clk) begin
                if (swap) begin
                    if (swap_load) begin
                        accumulator <= {swap_coefficients[16*slot+:16], 8'h00};
                    end
                end else if (apply) begin
                    accumulator <= clamped;
                end
            end

            assign master_coefficients[16*slot+:16] = accumulator[23:8];
        end else begin : unused
            assign slot_clamped[slot] = 1'b0;
            assign master_coefficients[16*slot+:16] = 16'h0000;
        end
    end

    // Track the master parity and the saturation flag
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            master_parity <= 1'b0;
            saturated <= 1'b0;
        end else if (clock_enable) begin
            if (swap) begin
                master_parity <= swap_parity;
                saturated <= 1'b0;
            end else if (apply && |slot_clamped) begin
                saturated <= 1'b1;
            end
        end
    end

endmodule
