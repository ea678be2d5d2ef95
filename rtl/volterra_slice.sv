// Volterra equalizer slice

module volterra_slice #(
    parameter int KERNEL_SPAN = 5,
    parameter int SLICE = 0
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         clock_enable,
    input  logic [83:0]  window,
    input  logic [5:0]   precursor,
    input  logic [175:0] master_coefficients,
    input  logic [9:0]   offset,
    input  logic [39:0]  targets,
    input  logic [29:0]  thresholds,
    input  logic [2:0]   rel_shift,
    input  logic [3:0]   step_preamble,
    input  logic [3:0]   step_track,
    input  logic         tag_burst_word,
    input  logic         tag_preamble,
    output logic [1:0]   symbol,
    output logic [3:0]   reliability,
    output logic [175:0] gradient
);

    localparam int PAIR_SPAN = KERNEL_SPAN - 1;
    localparam int TERMS = KERNEL_SPAN + PAIR_SPAN;
    localparam int DIGIT_BITS = 9 * KERNEL_SPAN + 10 * PAIR_SPAN;

    // Stage 3 stops after four compression levels and stage 4 does the rest.
    localparam int STAGE3_LEVELS = 4;

    // Count rows left after levels of 3:2 compression
    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    // Count levels down to two rows
    function automatic int levels_to_two(input int rows);
        int levels;
        levels = 0;
        for (int level = 0; level < 16; level++) begin
            if (rows_after(rows, level) > 2) begin
                levels = level + 1;
            end
        end
        return levels;
    endfunction

    // Locate a term's coefficient slot, digits and first product row
    function automatic int term_slot(input int term);
        return term < KERNEL_SPAN ? term : term - KERNEL_SPAN + 6;
    endfunction

    function automatic int term_digits(input int term);
        return term < KERNEL_SPAN ? 3 : 4;
    endfunction

    function automatic int digit_base(input int term);
        return term < KERNEL_SPAN ? 9 * term : 9 * KERNEL_SPAN + 10 * (term - KERNEL_SPAN);
    endfunction

    function automatic int row_base(input int term);
        return term < KERNEL_SPAN ? 3 * term : 3 * KERNEL_SPAN + 4 * (term - KERNEL_SPAN);
    endfunction

    // Fetch digit i of a term from a digit register
    function automatic logic [2:0] term_digit(input logic [DIGIT_BITS-1:0] digits, input int term, input int i);
        if (term >= KERNEL_SPAN && i == 3) begin
            return {2'b00, digits[digit_base(term)+9]};
        end
        return digits[digit_base(term)+3*i+:3];
    endfunction

    // Recode three multiplier bits into a radix-4 digit {negative, double, single}
    function automatic logic [2:0] booth_digit(input logic [2:0] bits);
        logic single;
        logic double;
        logic negative;
        single = bits[1] ^ bits[0];
        double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] & ~(bits[1] & bits[0]);
        return {negative, double, single};
    endfunction

    // Select a coefficient multiple with its sign bit inverted
    // The row reads as unsigned, and the constant row subtracts the sign weight.
    function automatic logic [16:0] coefficient_row(input logic [15:0] coefficient, input logic [2:0] digit);
        logic [16:0] selected;
        logic [16:0] signed_row;
        selected = ({17{digit[0]}} & {coefficient[15], coefficient}) | ({17{digit[1]}} & {coefficient, 1'b0});
        signed_row = selected ^ {17{digit[2]}};
        return {~signed_row[16], signed_row[15:0]};
    endfunction

    // Select an error multiple with its sign bit inverted
    function automatic logic [9:0] error_row(input logic [8:0] value, input logic [2:0] digit);
        logic [9:0] selected;
        logic [9:0] signed_row;
        selected = ({10{digit[0]}} & {value[8], value}) | ({10{digit[1]}} & {value, 1'b0});
        signed_row = selected ^ {10{digit[2]}};
        return {~signed_row[9], signed_row[8:0]};
    endfunction

    // Gate the pipeline clock
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Delay the word tags to stage 5
    // The tags stay on the free clock so that reset reaches them, and advance with the gated pipeline.
    logic stage2_burst_word;
    logic stage3_burst_word;
    logic stage4_burst_word;
    logic stage5_burst_word;
    logic stage2_preamble;
    logic stage3_preamble;
    logic stage4_preamble;
    logic stage5_preamble;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage2_burst_word <= 1'b0;
            stage3_burst_word <= 1'b0;
            stage4_burst_word <= 1'b0;
            stage5_burst_word <= 1'b0;
            stage2_preamble <= 1'b0;
            stage3_preamble <= 1'b0;
            stage4_preamble <= 1'b0;
            stage5_preamble <= 1'b0;
        end else if (clock_enable) begin
            stage2_burst_word <= tag_burst_word;
            stage3_burst_word <= stage2_burst_word;
            stage4_burst_word <= stage3_burst_word;
            stage5_burst_word <= stage4_burst_word;
            stage2_preamble <= tag_preamble;
            stage3_preamble <= stage2_preamble;
            stage4_preamble <= stage3_preamble;
            stage5_preamble <= stage4_preamble;
        end
    end

    // Unpack the window and the next word's first sample
    logic signed [5:0] samples [15];

    for (genvar i = 0; i < 14; i++) begin : window_sample
        assign samples[i] = window[6*i+:6];
    end

    assign samples[14] = precursor;

    // Recode the regressors of stage 2
    logic [DIGIT_BITS-1:0] regressor_digits;

    for (genvar term = 0; term < KERNEL_SPAN; term++) begin : sample_recode
        logic [6:0] extended;

        assign extended = {samples[SLICE+6-term], 1'b0};

        for (genvar i = 0; i < 3; i++) begin : digit
            assign regressor_digits[digit_base(term)+3*i+:3] = booth_digit(extended[2*i+:3]);
        end
    end

    for (genvar term = KERNEL_SPAN; term < TERMS; term++) begin : pair_recode
        localparam int NEWER = SLICE + 6 - (term - KERNEL_SPAN);
        logic [6:0] pair_term;
        logic [6:0] extended;

        // Form the pair term and recode it
        assign pair_term = 7'((12'(samples[NEWER]) * 12'(samples[NEWER-1])) >>> 5);
        assign extended = {pair_term[5:0], 1'b0};

        for (genvar i = 0; i < 3; i++) begin : digit
            assign regressor_digits[digit_base(term)+3*i+:3] = booth_digit(extended[2*i+:3]);
        end

        // Keep only the single bit of the top digit
        // The pair term lies in -31 to 32, so the top digit is 0 or +1.
        assign regressor_digits[digit_base(term)+9] = pair_term[5] & ~pair_term[6];
    end

    // Register stage 2 and carry the digits to stage 5
    logic [DIGIT_BITS-1:0] stage2_digits;
    logic [DIGIT_BITS-1:0] stage3_digits;
    logic [DIGIT_BITS-1:0] stage4_digits;
    logic [DIGIT_BITS-1:0] stage5_digits;

    always_ff @(posedge gated_clk) begin
        stage2_digits <= regressor_digits;
        stage3_digits <= stage2_digits;
        stage4_digits <= stage3_digits;
        stage5_digits <= stage4_digits;
    end

    // Copy the master coefficients
    logic [15:0] coefficient_copies [TERMS];

    for (genvar term = 0; term < TERMS; term++) begin : copy
        always_ff @(posedge gated_clk) begin
            coefficient_copies[term] <= master_coefficients[16*term_slot(term)+:16];
        end
    end

    // Build the product rows of stage 3
    // The last negation of a sample term has no room in its own rows, so it goes to the constant row or to a spare row.
    localparam int PRODUCT_ROWS = 3 * KERNEL_SPAN + 4 * PAIR_SPAN;
    localparam int STAGE3_ROWS = PRODUCT_ROWS + 1 + PAIR_SPAN;
    localparam int LINEAR_WEIGHTS = (1 << 16) + (1 << 18) + (1 << 20);
    localparam int PAIR_WEIGHTS = LINEAR_WEIGHTS + (1 << 22);
    localparam int OFFSET_CONSTANT = (1 << 10) - (1 << 19);
    localparam logic [25:0] SUM_CONSTANT = 26'(OFFSET_CONSTANT - KERNEL_SPAN * LINEAR_WEIGHTS - PAIR_SPAN * PAIR_WEIGHTS);
    localparam int REDUCED_ROWS = rows_after(STAGE3_ROWS, STAGE3_LEVELS);

    logic [25:0]            product_rows [STAGE3_ROWS];
    logic [KERNEL_SPAN-1:0] last_negative;

    for (genvar term = 0; term < TERMS; term++) begin : term_rows
        localparam int DIGITS = term_digits(term);

        for (genvar i = 0; i < DIGITS; i++) begin : digit
            logic [2:0]  recoded;
            logic [25:0] placed;

            assign recoded = term_digit(stage2_digits, term, i);
            assign placed = 26'(coefficient_row(coefficient_copies[term], recoded)) << (2 * i);

            if (i == 0) begin : first
                assign product_rows[row_base(term)+i] = placed;
            end else begin : later
                assign product_rows[row_base(term)+i] = placed | (26'(stage2_digits[digit_base(term)+3*i-1]) << (2 * i - 2));
            end
        end

        if (term < KERNEL_SPAN) begin : sample
            assign last_negative[term] = stage2_digits[digit_base(term)+8];
        end
    end

    // Place the last negations of the sample terms
    assign product_rows[PRODUCT_ROWS] = SUM_CONSTANT | (26'(last_negative[0]) << 4);

    for (genvar spare = 1; spare < KERNEL_SPAN; spare++) begin : spare_row
        assign product_rows[PRODUCT_ROWS+spare] = 26'(last_negative[spare]) << 4;
    end

    // Compress the products of stage 3
    for (genvar level = 0; level < STAGE3_LEVELS; level++) begin : product_level
        localparam int INPUT_ROWS = rows_after(STAGE3_ROWS, level);
        localparam int GROUPS = INPUT_ROWS / 3;

        logic [25:0] inputs [INPUT_ROWS];
        logic [25:0] outputs [INPUT_ROWS-GROUPS];

        for (genvar row = 0; row < INPUT_ROWS; row++) begin : source
            if (level == 0) begin : rows
                assign inputs[row] = product_rows[row];
            end else begin : previous
                assign inputs[row] = product_level[level-1].outputs[row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : compress
            logic [25:0] first;
            logic [25:0] second;
            logic [25:0] third;

            assign first = inputs[3*group];
            assign second = inputs[3*group+1];
            assign third = inputs[3*group+2];
            assign outputs[2*group] = first ^ second ^ third;
            assign outputs[2*group+1] = {(first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < INPUT_ROWS; row++) begin : pass
            assign outputs[row-GROUPS] = inputs[row];
        end
    end

    // Trace which bits of the reduced rows can change
    // The constant row and the spare rows leave fixed bits in the reduced rows, and only the others are registered.
    function automatic logic [52*REDUCED_ROWS-1:0] reduced_trace();
        logic [25:0]                 variable [64];
        logic [25:0]                 value [64];
        logic [25:0]                 first_variable;
        logic [25:0]                 second_variable;
        logic [25:0]                 third_variable;
        logic [25:0]                 first_value;
        logic [25:0]                 second_value;
        logic [25:0]                 third_value;
        logic [25:0]                 carry_variable;
        logic [52*REDUCED_ROWS-1:0] trace;
        int                          count;
        int                          groups;

        // Seed the rows as built above
        for (int row = 0; row < 64; row++) begin
            variable[row] = '0;
            value[row] = '0;
        end
        for (int term = 0; term < TERMS; term++) begin
            for (int i = 0; i < term_digits(term); i++) begin
                variable[row_base(term)+i] = 26'h1ffff << (2 * i);
                if (i > 0) begin
                    variable[row_base(term)+i] = variable[row_base(term)+i] | (26'd1 << (2 * i - 2));
                end
            end
        end
        for (int spare = 0; spare < KERNEL_SPAN; spare++) begin
            variable[PRODUCT_ROWS+spare] = 26'd1 << 4;
        end
        value[PRODUCT_ROWS] = SUM_CONSTANT;

        // Follow the compression levels
        count = STAGE3_ROWS;
        for (int level = 0; level < STAGE3_LEVELS; level++) begin
            groups = count / 3;
            for (int group = 0; group < groups; group++) begin
                first_variable = variable[3*group];
                second_variable = variable[3*group+1];
                third_variable = variable[3*group+2];
                first_value = value[3*group];
                second_value = value[3*group+1];
                third_value = value[3*group+2];
                carry_variable = (first_variable & second_variable) | (first_variable & third_variable) | (second_variable & third_variable) | (first_variable & (second_value ^ third_value)) | (second_variable & (first_value ^ third_value)) | (third_variable & (first_value ^ second_value));
                variable[2*group] = first_variable | second_variable | third_variable;
                value[2*group] = (first_value ^ second_value ^ third_value) & ~variable[2*group];
                variable[2*group+1] = carry_variable << 1;
                value[2*group+1] = (((first_value & second_value) | (first_value & third_value) | (second_value & third_value)) & ~carry_variable) << 1;
            end
            for (int row = 3 * groups; row < count; row++) begin
                variable[row-groups] = variable[row];
                value[row-groups] = value[row];
            end
            count = count - groups;
        end

        // Pack {variable, value} by row
        for (int row = 0; row < REDUCED_ROWS; row++) begin
            trace[52*row+:52] = {variable[row], value[row]};
        end
        return trace;
    endfunction

    localparam logic [52*REDUCED_ROWS-1:0] REDUCED_TRACE = reduced_trace();

    // Number the registered bits
    function automatic logic [9*26*REDUCED_ROWS-1:0] state_indexes();
        logic [9*26*REDUCED_ROWS-1:0] indexes;
        int                           total;
        total = 0;
        for (int position = 0; position < 26 * REDUCED_ROWS; position++) begin
            indexes[9*position+:9] = 9'(total);
            if (REDUCED_TRACE[52*(position/26)+26+position%26]) begin
                total = total + 1;
            end
        end
        return indexes;
    endfunction

    function automatic int state_count();
        int total;
        total = 0;
        for (int position = 0; position < 26 * REDUCED_ROWS; position++) begin
            if (REDUCED_TRACE[52*(position/26)+26+position%26]) begin
                total = total + 1;
            end
        end
        return total;
    endfunction

    localparam logic [9*26*REDUCED_ROWS-1:0] STATE_INDEXES = state_indexes();
    localparam int STATE_BITS = state_count();

    // Register stage 3
    logic [STATE_BITS-1:0] reduced_state;
    logic [STATE_BITS-1:0] stage3_state;
    logic [25:0]           stage3_rows [REDUCED_ROWS];

    for (genvar row = 0; row < REDUCED_ROWS; row++) begin : stage3_row
        for (genvar position = 0; position < 26; position++) begin : stage3_bit
            localparam int INDEX = int'(STATE_INDEXES[9*(26*row+position)+:9]);

            if (REDUCED_TRACE[52*row+26+position]) begin : held
                assign reduced_state[INDEX] = product_level[STAGE3_LEVELS-1].outputs[row][position];
                assign stage3_rows[row][position] = stage3_state[INDEX];
            end else begin : fixed
                assign stage3_rows[row][position] = REDUCED_TRACE[52*row+position];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        stage3_state <= reduced_state;
    end

    // Fold in the offset as -(o << 10)
    // The sign bit stays and the rest is inverted, and the constant row holds the sign weight and the one.
    localparam int SUM_ROWS = REDUCED_ROWS + 1;
    localparam int SUM_LEVELS = levels_to_two(SUM_ROWS);

    logic [25:0] sum_rows [SUM_ROWS];

    for (genvar row = 0; row < REDUCED_ROWS; row++) begin : sum_input
        assign sum_rows[row] = stage3_rows[row];
    end

    assign sum_rows[REDUCED_ROWS] = {6'b0, offset[9], ~offset[8:0], 10'b0};

    // Compress the output sum of stage 4
    for (genvar level = 0; level < SUM_LEVELS; level++) begin : sum_level
        localparam int INPUT_ROWS = rows_after(SUM_ROWS, level);
        localparam int GROUPS = INPUT_ROWS / 3;

        logic [25:0] inputs [INPUT_ROWS];
        logic [25:0] outputs [INPUT_ROWS-GROUPS];

        for (genvar row = 0; row < INPUT_ROWS; row++) begin : source
            if (level == 0) begin : rows
                assign inputs[row] = sum_rows[row];
            end else begin : previous
                assign inputs[row] = sum_level[level-1].outputs[row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : compress
            logic [25:0] first;
            logic [25:0] second;
            logic [25:0] third;

            assign first = inputs[3*group];
            assign second = inputs[3*group+1];
            assign third = inputs[3*group+2];
            assign outputs[2*group] = first ^ second ^ third;
            assign outputs[2*group+1] = {(first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < INPUT_ROWS; row++) begin : pass
            assign outputs[row-GROUPS] = inputs[row];
        end
    end

    // Resolve the carry into bit 10
    // The slicer drops the ten fraction bits, so only their carry is kept.
    logic [25:0] output_sum;
    logic [25:0] output_carry;
    logic        fraction_carry;

    assign output_sum = sum_level[SUM_LEVELS-1].outputs[0];
    assign output_carry = sum_level[SUM_LEVELS-1].outputs[1];
    assign fraction_carry = 1'(({1'b0, output_sum[9:0]} + {1'b0, output_carry[9:0]}) >> 10);

    // Register stage 4
    logic [15:0] stage4_sum;
    logic [15:0] stage4_carry;
    logic        stage4_carry_low;

    always_ff @(posedge gated_clk) begin
        stage4_sum <= output_sum[25:10];
        stage4_carry <= output_carry[25:10];
        stage4_carry_low <= fraction_carry;
    end

    // Slice the output in stage 5
    logic [8:0] error;

    slicer u_slicer (
        .clk         (gated_clk),
        .sum_high    (stage4_sum),
        .carry_high  (stage4_carry),
        .carry_low   (stage4_carry_low),
        .targets     (targets),
        .thresholds  (thresholds),
        .rel_shift   (rel_shift),
        .symbol      (symbol),
        .reliability (reliability),
        .error       (error)
    );

    // Choose the step shift of the word
    logic [3:0] step_shift;

    assign step_shift = stage5_preamble ? step_preamble : step_track;

    // Form the gradient products of stage 6
    logic [15:0] term_gradients [TERMS];

    for (genvar term = 0; term < TERMS; term++) begin : gradient_term
        localparam int DIGITS = term_digits(term);
        localparam int ROWS = DIGITS + 1;
        localparam int LEVELS = levels_to_two(ROWS);
        localparam int WEIGHTS = DIGITS == 3 ? (1 << 9) + (1 << 11) + (1 << 13) : (1 << 9) + (1 << 11) + (1 << 13) + (1 << 15);
        localparam logic [15:0] PRODUCT_CONSTANT = 16'(-WEIGHTS);

        logic [15:0]        error_rows [ROWS];
        logic signed [15:0] product;
        logic signed [17:0] scaled;
        logic        [15:0] shifted;

        // Build the error rows
        for (genvar i = 0; i < DIGITS; i++) begin : digit
            logic [2:0]  recoded;
            logic [15:0] placed;

            assign recoded = term_digit(stage5_digits, term, i);
            assign placed = 16'(error_row(error, recoded)) << (2 * i);

            if (i == 0) begin : first
                assign error_rows[i] = placed;
            end else begin : later
                assign error_rows[i] = placed | (16'(stage5_digits[digit_base(term)+3*i-1]) << (2 * i - 2));
            end
        end

        if (term < KERNEL_SPAN) begin : sample
            assign error_rows[DIGITS] = PRODUCT_CONSTANT | (16'(stage5_digits[digit_base(term)+8]) << 4);
        end else begin : pair
            assign error_rows[DIGITS] = PRODUCT_CONSTANT;
        end

        // Compress the error rows
        for (genvar level = 0; level < LEVELS; level++) begin : gradient_level
            localparam int INPUT_ROWS = rows_after(ROWS, level);
            localparam int GROUPS = INPUT_ROWS / 3;

            logic [15:0] inputs [INPUT_ROWS];
            logic [15:0] outputs [INPUT_ROWS-GROUPS];

            for (genvar row = 0; row < INPUT_ROWS; row++) begin : source
                if (level == 0) begin : rows
                    assign inputs[row] = error_rows[row];
                end else begin : previous
                    assign inputs[row] = gradient_level[level-1].outputs[row];
                end
            end

            for (genvar group = 0; group < GROUPS; group++) begin : compress
                logic [15:0] first;
                logic [15:0] second;
                logic [15:0] third;

                assign first = inputs[3*group];
                assign second = inputs[3*group+1];
                assign third = inputs[3*group+2];
                assign outputs[2*group] = first ^ second ^ third;
                assign outputs[2*group+1] = {(first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]), 1'b0};
            end

            for (genvar row = 3 * GROUPS; row < INPUT_ROWS; row++) begin : pass
                assign outputs[row-GROUPS] = inputs[row];
            end
        end

        // Add, scale by four and shift by the step
        // A sample slot reaches +32768 at a step of 0, which wraps to 0x8000 and which the hub reads back as positive.
        assign product = gradient_level[LEVELS-1].outputs[0] + gradient_level[LEVELS-1].outputs[1];
        assign scaled = {product, 2'b00};
        assign shifted = 16'(scaled >>> step_shift);

        // Register stage 6
        always_ff @(posedge gated_clk) begin
            term_gradients[term] <= stage5_burst_word ? shifted : 16'h0000;
        end
    end

    // Place the gradients in their slots
    for (genvar slot = 0; slot < 11; slot++) begin : gradient_slot
        if (slot < KERNEL_SPAN) begin : linear
            assign gradient[16*slot+:16] = term_gradients[slot];
        end else if (slot >= 6 && slot < 6 + PAIR_SPAN) begin : pair
            assign gradient[16*slot+:16] = term_gradients[slot-6+KERNEL_SPAN];
        end else begin : unused
            assign gradient[16*slot+:16] = 16'h0000;
        end
    end

endmodule
