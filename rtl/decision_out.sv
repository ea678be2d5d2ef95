// Decision output

module decision_out (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [17:0] symbols,
    input  logic [35:0] reliabilities,
    input  logic        tag_burst_word,
    input  logic        tag_first,
    input  logic        tag_last,
    input  logic        tag_cut,
    input  logic [7:0]  tag_onu,
    output logic        dec_valid,
    output logic        dec_burst_start,
    output logic        dec_burst_end,
    output logic [17:0] dec_symbols,
    output logic [35:0] dec_reliability,
    output logic [7:0]  dec_onu_id
);

    logic       burst_word [2:5];
    logic       first [2:5];
    logic       last [2:5];
    logic       cut [2:5];
    logic [7:0] onu [2:5];

    // Delay the tags to stage 5
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int stage = 2; stage <= 5; stage++) begin
                burst_word[stage] <= 1'b0;
                first[stage] <= 1'b0;
                last[stage] <= 1'b0;
                cut[stage] <= 1'b0;
                onu[stage] <= '0;
            end
        end else begin
            burst_word[2] <= tag_burst_word;
            first[2] <= tag_first;
            last[2] <= tag_last;
            cut[2] <= tag_cut;
            onu[2] <= tag_onu;
            for (int stage = 3; stage <= 5; stage++) begin
                burst_word[stage] <= burst_word[stage-1];
                first[stage] <= first[stage-1];
                last[stage] <= last[stage-1];
                cut[stage] <= cut[stage-1];
                onu[stage] <= onu[stage-1];
            end
        end
    end

    // Register the east-edge outputs
    // A cut marker carries only the end flag and the ONU, with valid low.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dec_valid <= 1'b0;
            dec_burst_start <= 1'b0;
            dec_burst_end <= 1'b0;
            dec_symbols <= '0;
            dec_reliability <= '0;
            dec_onu_id <= '0;
        end else begin
            dec_valid <= burst_word[5];
            dec_burst_start <= burst_word[5] && first[5];
            dec_burst_end <= (burst_word[5] && last[5]) || cut[5];
            dec_symbols <= burst_word[5] ? symbols : '0;
            dec_reliability <= burst_word[5] ? reliabilities : '0;
            dec_onu_id <= burst_word[5] || cut[5] ? onu[5] : '0;
        end
    end

endmodule
