// PAM4 slicer

module slicer (
    input  logic        clk,
    input  logic [15:0] sum_high,
    input  logic [15:0] carry_high,
    input  logic        carry_low,
    input  logic [39:0] targets,
    input  logic [29:0] thresholds,
    input  logic [2:0]  rel_shift,
    output logic [1:0]  symbol,
    output logic [3:0]  reliability,
    output logic [8:0]  error
);

    // Subtract a reference from the carry-save level
    // The spare carry bit 0 adds the one of the two's complement.
    function automatic logic [12:0] level_minus(
        input logic [12:0] sum,
        input logic [12:0] carry,
        input logic        carry_in,
        input logic [9:0]  reference
    );
        logic [12:0] subtrahend;
        logic [12:0] partial_sum;
        logic [12:0] partial_carry;
        subtrahend = ~{{3{reference[9]}}, reference};
        partial_sum = sum ^ carry ^ subtrahend;
        partial_carry = {(sum[11:0] & carry[11:0]) | (sum[11:0] & subtrahend[11:0]) | (carry[11:0] & subtrahend[11:0]), 1'b1};
        return partial_sum + partial_carry + 13'(carry_in);
    endfunction

    // Scale a distance into a capped reliability
    function automatic logic [3:0] distance_cap(
        input logic [11:0] distance,
        input logic [2:0]  shift
    );
        logic [11:0] high_mask;
        high_mask = 12'hff0 << shift;
        return 4'(distance >> shift) | {4{|(distance & high_mask)}};
    endfunction

    // Scale a signed distance into a capped reliability
    // A negative distance is inverted rather than negated, and the missing one is added after the shift when the dropped bits are all ones.
    function automatic logic [3:0] signed_distance_cap(
        input logic [12:0] distance,
        input logic [2:0]  shift
    );
        logic [11:0] magnitude;
        logic [11:0] low_mask;
        logic [3:0]  truncated;
        logic        round_up;
        magnitude = distance[11:0] ^ {12{distance[12]}};
        low_mask = ~(12'hfff << shift);
        truncated = distance_cap(magnitude, shift);
        round_up = distance[12] & ((magnitude & low_mask) == low_mask);
        return truncated == 4'hf ? 4'hf : truncated + 4'(round_up);
    endfunction

    // Resolve the level for the clamp test
    logic [4:0] level_top;
    logic       level_above;
    logic       level_below;

    assign level_top = 5'((sum_high + carry_high + 16'(carry_low)) >> 11);
    assign level_above = ~level_top[4] & (|level_top[3:0]);
    assign level_below = level_top[4] & ~(&level_top[3:0]);

    // Compare against each threshold
    logic [2:0]  reached;
    logic [3:0]  threshold_caps [3];

    for (genvar i = 0; i < 3; i++) begin : threshold_compare
        logic signed [9:0]  threshold;
        logic        [12:0] rising;
        logic        [11:0] top_distance;
        logic        [11:0] bottom_distance;
        logic        [3:0]  rising_cap;
        logic        [3:0]  top_cap;
        logic        [3:0]  bottom_cap;

        assign threshold = thresholds[10*i+:10];

        // Form the unclamped distance
        assign rising = level_minus(sum_high[12:0], carry_high[12:0], carry_low, threshold);

        // Form the distances of the clamped levels
        assign top_distance = 12'(13'sd2047 - 13'(threshold));
        assign bottom_distance = 12'(13'sd2048 + 13'(threshold));

        // Cap all three candidates in parallel
        assign rising_cap = signed_distance_cap(rising, rel_shift);
        assign top_cap = distance_cap(top_distance, rel_shift);
        assign bottom_cap = distance_cap(bottom_distance, rel_shift);

        // Select by clamp and sign
        assign reached[i] = level_above | (~level_below & ~rising[12]);
        assign threshold_caps[i] = level_above ? top_cap : level_below ? bottom_cap : rising_cap;
    end

    // Count the thresholds reached
    logic [1:0] decision;
    logic [3:0] decided;

    assign decision = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);
    assign decided[0] = ~reached[0] & ~reached[1] & ~reached[2];
    assign decided[1] = (reached[0] ^ reached[1] ^ reached[2]) & ~(reached[0] & reached[1] & reached[2]);
    assign decided[2] = (reached[0] & reached[1] & ~reached[2]) | (reached[0] & ~reached[1] & reached[2]) | (~reached[0] & reached[1] & reached[2]);
    assign decided[3] = reached[0] & reached[1] & reached[2];

    // Form the error against each target
    logic [8:0] target_errors [4];

    for (genvar i = 0; i < 4; i++) begin : target_error
        logic [12:0] difference;

        assign difference = level_minus(sum_high[12:0], carry_high[12:0], carry_low, targets[10*i+:10]);

        // Saturate to nine bits
        always_comb begin
            if (difference[12:8] == 5'b00000 || difference[12:8] == 5'b11111) begin
                target_errors[i] = difference[8:0];
            end else begin
                target_errors[i] = difference[12] ? 9'h100 : 9'h0ff;
            end
        end
    end

    // Pick the error of the decided level
    // A clamped level is at least 1536 from every target, so its error is always saturated.
    logic [8:0] decided_error;

    always_comb begin
        if (level_above) begin
            decided_error = 9'h0ff;
        end else if (level_below) begin
            decided_error = 9'h100;
        end else begin
            decided_error = ({9{decided[0]}} & target_errors[0]) | ({9{decided[1]}} & target_errors[1]) | ({9{decided[2]}} & target_errors[2]) | ({9{decided[3]}} & target_errors[3]);
        end
    end

    // Take the nearest threshold
    logic       first_within_second;
    logic       first_within_third;
    logic       second_within_third;
    logic [3:0] nearest;

    assign first_within_second = threshold_caps[0] <= threshold_caps[1];
    assign first_within_third = threshold_caps[0] <= threshold_caps[2];
    assign second_within_third = threshold_caps[1] <= threshold_caps[2];

    always_comb begin
        if (first_within_second && first_within_third) begin
            nearest = threshold_caps[0];
        end else if (!first_within_second && second_within_third) begin
            nearest = threshold_caps[1];
        end else begin
            nearest = threshold_caps[2];
        end
    end

    // Register stage 5
    always_ff @(posedge clk) begin
        symbol <= decision;
        reliability <= nearest;
        error <= decided_error;
    end

endmodule
