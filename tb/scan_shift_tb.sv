// Scan shift bench for the routed netlist

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 11;
    localparam int LONGEST = 4096;
    localparam int EXTRA_CYCLES = 16;
    localparam real PERIOD = 10.0;

    logic        clock = 1'b0;
    logic        reset_n = 1'b1;
    logic        scan_en = 1'b1;
    logic [10:0] scan_in = '0;
    logic [10:0] scan_out;
    logic        cfg_ready;
    logic        dec_valid;
    logic        dec_burst_start;
    logic        dec_burst_end;
    logic [17:0] dec_symbols;
    logic [35:0] dec_reliability;
    logic [7:0]  dec_onu_id;

    int length [CHAINS];
    bit inverted [CHAINS];
    bit pattern [CHAINS][2 * LONGEST + EXTRA_CYCLES];
    int checked [CHAINS];
    int misses [CHAINS];
    int first_miss [CHAINS];

    // Shift clock for all four domains
    always #(PERIOD / 2) clock = ~clock;

    bmrx dut (
        .core_clk        (clock),
        .lane0_clk       (clock),
        .lane1_clk       (clock),
        .lane2_clk       (clock),
        .rst_core_n      (reset_n),
        .rst_lane0_n     (reset_n),
        .rst_lane1_n     (reset_n),
        .rst_lane2_n     (reset_n),
        .lane0_data      (18'd0),
        .lane1_data      (18'd0),
        .lane2_data      (18'd0),
        .lane0_valid     (1'b0),
        .lane1_valid     (1'b0),
        .lane2_valid     (1'b0),
        .cfg_data        (32'd0),
        .cfg_valid       (1'b0),
        .cfg_last        (1'b0),
        .cfg_ready       (cfg_ready),
        .dec_valid       (dec_valid),
        .dec_burst_start (dec_burst_start),
        .dec_burst_end   (dec_burst_end),
        .dec_symbols     (dec_symbols),
        .dec_reliability (dec_reliability),
        .dec_onu_id      (dec_onu_id),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    initial begin
        int cycles;
        int failed;
        int unsigned state;
        int given_length;
        int given_inversion;

        // Read the expected chains
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given_length)
                || !$value$plusargs($sformatf("inverted_%0d=%%d", chain), given_inversion)) begin
                $fatal(1, "scan_shift: no length or inversion given for chain %0d", chain);
            end
            length[chain] = given_length;
            inverted[chain] = given_inversion[0];
            if (length[chain] < 1 || length[chain] > LONGEST) begin
                $fatal(1, "scan_shift: chain %0d length %0d out of range", chain, length[chain]);
            end
            if (length[chain] > cycles) cycles = length[chain];
        end
        // Shift each chain's length twice, so that every flop's load comes out
        cycles = 2 * cycles + EXTRA_CYCLES;

        // Draw one pattern a chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 * (chain + 1);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][cycle] = state[0];
            end
            checked[chain] = 0;
            misses[chain] = 0;
            first_miss[chain] = -1;
        end
        $display("scan_shift: %0d cycles on %0d chains, longest %0d flops", cycles, CHAINS, (cycles - EXTRA_CYCLES) / 2);

        // Fill the reset synchronizers
        repeat (4) @(posedge clock);
        @(negedge clock);

        // Shift and compare
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        misses[chain]++;
                        if (first_miss[chain] < 0) first_miss[chain] = cycle;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
            if (cycle % 512 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
            @(negedge clock);
        end

        // Report each chain
        failed = 0;
        $display("scan_shift: chain  length  inverted  checked  misses  first miss  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (misses[chain] > 0 || checked[chain] == 0) failed++;
            $display("scan_shift: %5d  %6d  %8d  %7d  %6d  %10d  %s", chain, length[chain], inverted[chain],
                     checked[chain], misses[chain], first_miss[chain],
                     (misses[chain] == 0 && checked[chain] > 0) ? "ok" : "FAIL");
        end
        if (failed > 0) begin
            $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("scan_shift: PASS, %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
