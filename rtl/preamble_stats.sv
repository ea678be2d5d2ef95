// Preamble statistics

module preamble_stats (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [83:0]  window,
    input  logic         stage1_valid,
    input  logic         tag_preamble,
    input  logic [15:0]  tag_index,
    input  logic [15:0]  preamble_words,
    input  logic [15:0]  min_level_count,
    input  logic         swap,
    input  logic         swap_load,
    input  logic [39:0]  staged_means,
    input  logic [9:0]   staged_offset,
    input  logic [29:0]  staged_thresholds,
    output logic [39:0]  live_means,
    output logic [9:0]   live_offset,
    output logic [29:0]  live_thresholds,
    output logic         pass_done,
    output logic         levels_ok,
    input  logic         record_load,
    input  logic         record_default,
    input  logic         record_clear,
    input  logic         record_store,
    input  logic [511:0] record_read_data,
    output logic [511:0] record_write_data,
    output logic [9:0]   offset,
    output logic [39:0]  targets,
    output logic [29:0]  thresholds
);

    // Clamp to a 10-bit signed value
    function automatic logic [9:0] saturate10(input logic signed [11:0] value);
        if (value > 12'sd511) begin
            return 10'h1ff;
        end else if (value < -12'sd512) begin
            return 10'h200;
        end else begin
            return value[9:0];
        end
    endfunction

    logic load;

    assign load = swap && swap_load;

    // Count the preamble codes

    logic [3:0] code_count [64];
    logic       count_valid;
    logic       count_clk;

    // Words of the ending burst still in stage 1 at the swap are not counted.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= stage1_valid && tag_preamble && !swap;
        end
    end

    // Gate the counts outside the preamble
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (stage1_valid && tag_preamble),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    for (genvar b = 0; b < 64; b++) begin : g_count
        logic [3:0] code_matches;

        // Match the nine raw codes
        always_comb begin
            code_matches = '0;
            for (int sample = 0; sample < 9; sample++) begin
                code_matches = code_matches + 4'({~window[30+6*sample+5], window[30+6*sample+:5]} == 6'(b));
            end
        end

        always_ff @(posedge count_clk) begin
            code_count[b] <= code_matches;
        end
    end

    // Live histogram

    logic [15:0] histogram [64];
    logic [15:0] histogram_next [64];
    logic        histogram_clk;

    // Gate the bins outside the preamble
    clock_gate u_histogram_gate (
        .clk         (clk),
        .enable      (count_valid || swap || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (histogram_clk)
    );

    for (genvar b = 0; b < 64; b++) begin : g_bin
        logic [3:0]  count;
        logic [16:0] sum;

        // Add with saturation
        // Masking the four count bits holds the bin without a 16-bit select.
        assign count = count_valid ? code_count[b] : 4'd0;
        assign sum = {1'b0, histogram[b]} + 17'(count);
        assign histogram_next[b] = sum[16] ? 16'hffff : sum[15:0];

        always_ff @(posedge histogram_clk) begin
            if (!reset_n || swap) begin
                histogram[b] <= '0;
            end else begin
                histogram[b] <= histogram_next[b];
            end
        end
    end

    // Stored counts and histogram record

    logic [7:0] stored_counts [64];
    logic [7:0] staged_counts [64];
    logic [7:0] store_record [64];
    logic       store_hold;
    logic       stored_clk;
    logic       staged_clk;

    // Gate the stored counts
    clock_gate u_stored_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gated_clk   (stored_clk)
    );

    // Hold the store record in staging
    // The staged record is dead from the swap S until the next landing, which
    // comes after S + 2, so staging carries the ending burst's store record
    // from the swap's edge to its write at S + 2. A write or clear of the next
    // ONU at S + 1 would overwrite it and is held off. That is safe, since the
    // next burst starts only after a landing, which refills staging.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            store_hold <= 1'b0;
        end else begin
            store_hold <= swap;
        end
    end

    // Gate the staged record
    clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (swap || ((record_load || record_clear) && !store_hold)),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    for (genvar b = 0; b < 64; b++) begin : g_record
        logic [9:0] kept;
        logic [8:0] decayed;

        // Decay the record by a quarter
        // The product is taken at 10 bits before the shift. The count of the
        // word added in the swap cycle is included. A live quarter above 255
        // saturates the sum by itself, so it needs no clamp of its own.
        assign kept = 10'(stored_counts[b]) * 10'd3;
        assign decayed = 9'(kept[9:2]) + 9'(histogram_next[b][9:2]);

        assign store_record[b] = |histogram_next[b][15:10] || decayed[8] ? 8'hff : decayed[7:0];

        // The store record wins over a write or clear in the swap cycle.
        // A write or clear of the staged ONU wins over the record landing with it.
        always_ff @(posedge staged_clk) begin
            if (swap) begin
                staged_counts[b] <= store_record[b];
            end else if (record_clear || record_default) begin
                staged_counts[b] <= '0;
            end else begin
                staged_counts[b] <= record_read_data[8*b+:8];
            end
        end

        // A kept burst goes on from its own decayed record
        always_ff @(posedge stored_clk) begin
            stored_counts[b] <= swap_load ? staged_counts[b] : store_record[b];
        end

        assign record_write_data[8*b+:8] = record_store ? staged_counts[b] : 8'h00;
    end

    // Set in force at stage 1

    logic [39:0] set_means;
    logic [9:0]  set_offset;
    logic [39:0] set_targets;
    logic [29:0] set_thresholds;
    logic [39:0] pass_means;
    logic [9:0]  pass_offset;
    logic [39:0] pass_targets;
    logic [29:0] pass_thresholds;
    logic        pass_apply;
    logic [39:0] load_targets;

    // Derive the targets of a loaded set
    for (genvar i = 0; i < 4; i++) begin : g_load_target
        assign load_targets[10*i+:10] = saturate10(12'($signed(staged_means[10*i+:10]))
                                                   - 12'($signed(staged_offset)));
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            set_means <= {10'h120, 10'h060, 10'h3a0, 10'h2e0};
            set_offset <= '0;
            set_targets <= {10'h120, 10'h060, 10'h3a0, 10'h2e0};
            set_thresholds <= {10'h0c0, 10'h000, 10'h340};
        end else if (load) begin
            set_means <= staged_means;
            set_offset <= staged_offset;
            set_targets <= load_targets;
            set_thresholds <= staged_thresholds;
        end else if (pass_apply && !swap) begin
            set_means <= pass_means;
            set_offset <= pass_offset;
            set_targets <= pass_targets;
            set_thresholds <= pass_thresholds;
        end
    end

    assign live_means = set_means;
    assign live_offset = set_offset;
    assign live_thresholds = set_thresholds;

    // Delay the set to its point of use

    logic [9:0]  offset_stage2;
    logic [39:0] targets_stage2;
    logic [39:0] targets_stage3;
    logic [29:0] thresholds_stage2;
    logic [29:0] thresholds_stage3;

    always_ff @(posedge clk) begin
        offset_stage2 <= set_offset;
        offset <= offset_stage2;
        targets_stage2 <= set_targets;
        targets_stage3 <= targets_stage2;
        targets <= targets_stage3;
        thresholds_stage2 <= set_thresholds;
        thresholds_stage3 <= thresholds_stage2;
        thresholds <= thresholds_stage3;
    end

    // Level engine control
    // Steps 0 to 3 read the groups, step 6 loads the dividers and step 14 applies the new set,
    // one cycle before word i0 + 16 reaches stage 1. There is no spare step.

    logic       pass_start;
    logic       pass_active;
    logic [3:0] pass_step;

    // Start a pass at word 16k while 16k + 16 fits in the preamble
    assign pass_start = stage1_valid && tag_preamble && tag_index[3:0] == 4'd0 && tag_index[15:4] != 12'd0
                        && 17'(tag_index) + 17'd16 <= 17'(preamble_words);

    assign pass_apply = pass_active && pass_step == 4'd14;

    always_ff @(posedge clk) begin
        if (!reset_n || swap) begin
            pass_active <= 1'b0;
            pass_step <= '0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            pass_step <= '0;
        end else if (pass_apply) begin
            pass_active <= 1'b0;
        end else if (pass_active) begin
            pass_step <= pass_step + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || swap) begin
            pass_done <= 1'b0;
        end else if (pass_apply) begin
            pass_done <= 1'b1;
        end
    end

    // Region boundaries as bin numbers

    logic [6:0]  boundary_bin [1:3];

    // Bin b lies at or above boundary R_i when b - 32 >= ceil(R_i / 16).
    for (genvar i = 1; i < 4; i++) begin : g_boundary
        logic signed [10:0] boundary;
        logic signed [10:0] rounded;

        assign boundary = (11'($signed(set_means[10*(i-1)+:10])) + 11'($signed(set_means[10*i+:10]))) >>> 1;
        assign rounded = (boundary + 11'sd15) >>> 4;

        always_ff @(posedge clk) begin
            boundary_bin[i] <= 7'(rounded + 11'sd32);
        end
    end

    // Read a group of 16 bins

    logic        read_valid;
    logic [1:0]  read_group;
    logic [15:0] read_live [16];
    logic [7:0]  read_stored [16];
    logic [19:0] read_product [16];
    logic [3:0]  read_member [16];
    logic [63:0] member;
    logic        reading;
    logic [1:0]  next_group;

    assign reading = pass_active && pass_step < 4'd4;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= reading;
        end
        read_group <= pass_step[1:0];
    end

    // Decode the next group a cycle ahead
    assign next_group = pass_start ? 2'd0 : pass_step[1:0] + 2'd1;

    // Find the region of each bin of the group
    level_regions u_regions (
        .boundaries ({boundary_bin[3], boundary_bin[2], boundary_bin[1]}),
        .group      (pass_step[1:0]),
        .member     (member)
    );

    for (genvar p = 0; p < 16; p++) begin : g_read
        logic [3:0]  select;
        logic [15:0] live;
        logic [7:0]  stored;
        logic [16:0] weight;

        // Keep a copy of the select in every lane
        always_ff @(posedge clk) begin
            select <= 4'b0001 << next_group;
        end

        // Select the bin of the group
        always_comb begin
            live = '0;
            stored = '0;
            for (int group = 0; group < 4; group++) begin
                if (select[group]) begin
                    live = live | histogram[16*group+p];
                    stored = stored | stored_counts[16*group+p];
                end
            end
        end

        // Weigh the bin by its place in the group once, for all regions
        assign weight = 17'(live) + 17'(stored);

        always_ff @(posedge clk) begin
            if (reading) begin
                read_live[p] <= live;
                read_stored[p] <= stored;
                read_product[p] <= 20'(weight) * 20'(p);
                read_member[p] <= member[4*p+:4];
            end
        end
    end

    // Sum the group by region

    logic        group_valid;
    logic [1:0]  group_index;
    logic [19:0] group_live [4];
    logic [11:0] group_stored [4];
    logic [22:0] group_moment [4];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= read_valid;
        end
        group_index <= read_group;
    end

    // Pack the read lanes
    logic [255:0] sum_live;
    logic [127:0] sum_stored;
    logic [319:0] sum_product;
    logic [63:0]  sum_member;
    logic [79:0]  live_sums;
    logic [47:0]  stored_sums;
    logic [91:0]  moment_sums;

    for (genvar p = 0; p < 16; p++) begin : g_lane
        assign sum_live[16*p+:16] = read_live[p];
        assign sum_stored[8*p+:8] = read_stored[p];
        assign sum_product[20*p+:20] = read_product[p];
        assign sum_member[4*p+:4] = read_member[p];
    end

    // Add each region's bins
    level_sums u_sums (
        .live        (sum_live),
        .stored      (sum_stored),
        .product     (sum_product),
        .member      (sum_member),
        .live_sums   (live_sums),
        .stored_sums (stored_sums),
        .moment_sums (moment_sums)
    );

    for (genvar r = 0; r < 4; r++) begin : g_group
        always_ff @(posedge clk) begin
            group_live[r] <= live_sums[20*r+:20];
            group_stored[r] <= stored_sums[12*r+:12];
            group_moment[r] <= moment_sums[23*r+:23];
        end
    end

    // Accumulate the region sums

    logic [22:0] total_weight [4];
    logic [28:0] total_moment [4];
    logic [21:0] total_live [4];

    for (genvar r = 0; r < 4; r++) begin : g_total
        logic [20:0] group_weight;
        logic [28:0] group_base;

        // Bins of group c start at 16c
        assign group_weight = 21'(group_live[r]) + 21'(group_stored[r]);
        assign group_base = 29'(group_weight) * 29'({group_index, 4'd0});

        always_ff @(posedge clk) begin
            if (group_valid && group_index == 2'd0) begin
                total_weight[r] <= 23'(group_weight);
                total_moment[r] <= group_base + 29'(group_moment[r]);
                total_live[r] <= 22'(group_live[r]);
            end else if (group_valid) begin
                total_weight[r] <= total_weight[r] + 23'(group_weight);
                total_moment[r] <= total_moment[r] + group_base + 29'(group_moment[r]);
                total_live[r] <= total_live[r] + 22'(group_live[r]);
            end
        end
    end

    // Divide |S_i| * 16 by W_i, two quotient bits a cycle

    logic [9:0] quotient [4];
    logic [3:0] negative;
    logic [3:0] empty;

    for (genvar r = 0; r < 4; r++) begin : g_divide
        logic signed [29:0] moment;
        logic [27:0]        magnitude;
        logic [22:0]        remainder;
        logic [9:0]         dividend_low;
        logic [24:0]        divisor;
        logic [24:0]        divisor_triple;
        logic [24:0]        shifted;
        logic [1:0]         digit;

        // Center the moment on code 32
        assign moment = $signed({1'b0, total_moment[r]}) - $signed({2'b00, total_weight[r], 5'd0});
        assign magnitude = 28'(moment < 0 ? -moment : moment);

        assign shifted = {remainder, dividend_low[9:8]};

        // Pick the largest multiple that fits
        always_comb begin
            if (shifted >= divisor_triple) begin
                digit = 2'd3;
            end else if (shifted >= {divisor[23:0], 1'b0}) begin
                digit = 2'd2;
            end else if (shifted >= divisor) begin
                digit = 2'd1;
            end else begin
                digit = 2'd0;
            end
        end

        always_ff @(posedge clk) begin
            if (pass_active && pass_step == 4'd6) begin
                remainder <= 23'(magnitude >> 6);
                dividend_low <= {magnitude[5:0], 4'd0};
                divisor <= 25'(total_weight[r]);
                divisor_triple <= 25'(total_weight[r]) + {1'b0, total_weight[r], 1'b0};
                negative[r] <= moment < 0;
                empty[r] <= total_weight[r] == 23'd0;
            end else if (pass_active && pass_step > 4'd6 && pass_step < 4'd12) begin
                remainder <= 23'(shifted - 25'(digit) * divisor);
                dividend_low <= {dividend_low[7:0], 2'd0};
                quotient[r] <= {quotient[r][7:0], digit};
            end
        end
    end

    // Compute the new means, offset, targets and thresholds

    logic [11:0] mean_sum;

    for (genvar r = 0; r < 4; r++) begin : g_mean
        always_ff @(posedge clk) begin
            if (pass_step == 4'd12) begin
                if (empty[r]) begin
                    pass_means[10*r+:10] <= set_means[10*r+:10];
                end else if (negative[r]) begin
                    pass_means[10*r+:10] <= 10'(-{1'b0, quotient[r]});
                end else begin
                    pass_means[10*r+:10] <= quotient[r];
                end
            end
        end
    end

    assign mean_sum = 12'($signed(pass_means[9:0])) + 12'($signed(pass_means[19:10]))
                      + 12'($signed(pass_means[29:20])) + 12'($signed(pass_means[39:30]));

    for (genvar r = 0; r < 4; r++) begin : g_target
        logic [9:0] mean_offset;

        assign mean_offset = 10'($signed(mean_sum) >>> 2);

        always_ff @(posedge clk) begin
            if (pass_step == 4'd13) begin
                pass_targets[10*r+:10] <= saturate10(12'($signed(pass_means[10*r+:10])) - 12'($signed(mean_offset)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_step == 4'd13) begin
            pass_offset <= 10'($signed(mean_sum) >>> 2);
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_threshold
        logic signed [10:0] pair;

        assign pair = 11'($signed(pass_targets[10*i+:10])) + 11'($signed(pass_targets[10*(i+1)+:10]));
        assign pass_thresholds[10*i+:10] = 10'(pair >>> 1);
    end

    // Check the level counts of the pass
    always_ff @(posedge clk) begin
        if (!reset_n || swap) begin
            levels_ok <= 1'b0;
        end else if (pass_apply) begin
            levels_ok <= total_live[0] >= 22'(min_level_count) && total_live[1] >= 22'(min_level_count)
                         && total_live[2] >= 22'(min_level_count) && total_live[3] >= 22'(min_level_count);
        end
    end

endmodule

// Level engine regions

// The region of a bin is the number of boundaries at or below it, so the
// regions are the runs of bins between the sorted boundaries, whatever the
// order of the means. A tie leaves a run empty. Lane p of the group holds bin
// 16 * group + p, and its one-hot region is in bits 4p + 3 to 4p.
module level_regions (
    input  logic [20:0] boundaries,
    input  logic [1:0]  group,
    output logic [63:0] member
);

    logic [6:0]  sorted [1:3];
    logic [63:0] at_or_above [1:3];

    // Sort the boundaries
    always_comb begin
        logic [6:0] low;
        logic [6:0] middle;
        logic [6:0] high;
        low = boundaries[6:0];
        middle = boundaries[13:7];
        high = boundaries[20:14];
        if (low > middle) begin
            {low, middle} = {middle, low};
        end
        if (middle > high) begin
            {middle, high} = {high, middle};
        end
        if (low > middle) begin
            {low, middle} = {middle, low};
        end
        sorted[1] = low;
        sorted[2] = middle;
        sorted[3] = high;
    end

    // Mark the bins at or above each boundary
    for (genvar i = 1; i < 4; i++) begin : g_above
        assign at_or_above[i] = {64{1'b1}} << sorted[i];
    end

    // Pick the run of each bin of the group
    for (genvar p = 0; p < 16; p++) begin : g_lane
        logic [3:1] above;

        for (genvar i = 1; i < 4; i++) begin : g_boundary
            assign above[i] = at_or_above[i][{group, 4'(p)}];
        end

        assign member[4*p+:4] = {above[3], above[2] && !above[3], above[1] && !above[2], !above[1]};
    end

endmodule

// Level engine region sums

// Lane p's counts, product and one-hot region sit at p times their widths, and
// region r's sums at r times theirs.
module level_sums (
    input  logic [255:0] live,
    input  logic [127:0] stored,
    input  logic [319:0] product,
    input  logic [63:0]  member,
    output logic [79:0]  live_sums,
    output logic [47:0]  stored_sums,
    output logic [91:0]  moment_sums
);

    for (genvar r = 0; r < 4; r++) begin : g_region
        logic [15:0] live_term [16];
        logic [7:0]  stored_term [16];
        logic [19:0] moment_term [16];
        logic [19:0] live_sum;
        logic [11:0] stored_sum;
        logic [22:0] moment_sum;

        // Mask the bins of other regions
        for (genvar p = 0; p < 16; p++) begin : g_term
            assign live_term[p] = member[4*p+r] ? live[16*p+:16] : 16'd0;
            assign stored_term[p] = member[4*p+r] ? stored[8*p+:8] : 8'd0;
            assign moment_term[p] = member[4*p+r] ? product[20*p+:20] : 20'd0;
        end

        // Add the 16 terms as one sum
        // The weight of a region is its live sum plus its stored sum.
        always_comb begin
            live_sum = '0;
            stored_sum = '0;
            moment_sum = '0;
            for (int p = 0; p < 16; p++) begin
                live_sum = live_sum + 20'(live_term[p]);
                stored_sum = stored_sum + 12'(stored_term[p]);
                moment_sum = moment_sum + 23'(moment_term[p]);
            end
        end

        assign live_sums[20*r+:20] = live_sum;
        assign stored_sums[12*r+:12] = stored_sum;
        assign moment_sums[23*r+:23] = moment_sum;
    end

endmodule
