// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

    localparam real PERIOD = 0.72338;
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 400;

    logic        core_clk = 1'b0;
    logic [2:0]  lane_clk = 3'b000;
    logic        rst_core_n = 1'b0;
    logic [2:0]  rst_lane_n = 3'b000;
    logic        cfg_ready;
    logic        dec_valid;
    logic        dec_burst_start;
    logic        dec_burst_end;
    logic [17:0] dec_symbols;
    logic [35:0] dec_reliability;
    logic [7:0]  dec_onu_id;
    logic [10:0] scan_out;

    // Clocks at unrelated phases
    // The lane clocks run 0.1% apart from the core clock, so that their edges walk through it.
    always #(PERIOD / 2) core_clk = ~core_clk;
    initial begin
        #0.150;
        forever #(PERIOD * 1.001 / 2) lane_clk[0] = ~lane_clk[0];
    end
    initial begin
        #0.370;
        forever #(PERIOD * 0.999 / 2) lane_clk[1] = ~lane_clk[1];
    end
    initial begin
        #0.590;
        forever #(PERIOD * 1.002 / 2) lane_clk[2] = ~lane_clk[2];
    end

    bmrx dut (
        .core_clk        (core_clk),
        .lane0_clk       (lane_clk[0]),
        .lane1_clk       (lane_clk[1]),
        .lane2_clk       (lane_clk[2]),
        .rst_core_n      (rst_core_n),
        .rst_lane0_n     (rst_lane_n[0]),
        .rst_lane1_n     (rst_lane_n[1]),
        .rst_lane2_n     (rst_lane_n[2]),
        .lane0_data      (18'd0),
        .lane1_data      (18'd0),
        .lane2_data      (18'd0),
        .lane0_valid     (1'b0),
        .lane1_valid     (1'b0),
        .lane2_valid     (1'b0),
        .cfg_data        (32'd0),
        .cfg_valid       (1'b0),
        .cfg_first       (1'b0),
        .cfg_last        (1'b0),
        .cfg_ready       (cfg_ready),
        .dec_valid       (dec_valid),
        .dec_burst_start (dec_burst_start),
        .dec_burst_end   (dec_burst_end),
        .dec_symbols     (dec_symbols),
        .dec_reliability (dec_reliability),
        .dec_onu_id      (dec_onu_id),
        .scan_en         (1'b0),
        .scan_in         (11'd0),
        .scan_out        (scan_out)
    );

    int unknown [7];
    int nonzero;
    bit checking = 1'b0;
    string names [7] = '{"cfg_ready", "dec_valid", "dec_burst_start", "dec_burst_end",
                         "dec_onu_id", "dec_symbols", "dec_reliability"};

    // Watch the outputs on every core cycle
    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(cfg_ready)) unknown[0]++;
            if ($isunknown(dec_valid)) unknown[1]++;
            if ($isunknown(dec_burst_start)) unknown[2]++;
            if ($isunknown(dec_burst_end)) unknown[3]++;
            if ($isunknown(dec_onu_id)) unknown[4]++;
            if ($isunknown(dec_symbols)) unknown[5]++;
            if ($isunknown(dec_reliability)) unknown[6]++;
            if ((dec_valid | dec_burst_start | dec_burst_end | (|dec_onu_id) | (|dec_symbols)
                 | (|dec_reliability)) !== 1'b0) nonzero++;
        end
    end

    initial begin
        int failed;

        // Hold every reset for the minimum
        // The slowest lane clock sets the length, and the last reset cycle is already judged.
        $display("reset_x: all registers start unknown, resets held for %0d cycles", RESET_CYCLES);
        repeat (RESET_CYCLES - 1) @(posedge lane_clk[2]);
        @(negedge core_clk);
        checking = 1'b1;
        @(posedge lane_clk[2]);
        rst_core_n = 1'b1;
        rst_lane_n = 3'b111;
        $display("reset_x: resets released at %0.3f ns", $realtime);

        // Idle with clocks running
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(posedge core_clk);
            if (cycle % 100 == 0) $display("reset_x: idle cycle %0d of %0d", cycle, IDLE_CYCLES);
        end
        @(negedge core_clk);

        // Report each output
        failed = 0;
        $display("reset_x: %16s  %14s  %s", "output", "unknown cycles", "result");
        foreach (names[index]) begin
            if (unknown[index] > 0) failed++;
            $display("reset_x: %16s  %14d  %s", names[index], unknown[index], unknown[index] > 0 ? "FAIL" : "ok");
        end
        $display("reset_x: %16s  %14d  %s", "dec_* not zero", nonzero, nonzero > 0 ? "FAIL" : "ok");
        if (nonzero > 0) failed++;
        $display("reset_x: %16s  %14s  %s", "cfg_ready at end", "", cfg_ready === 1'b1 ? "ok" : "FAIL");
        if (cfg_ready !== 1'b1) failed++;
        if (failed > 0) begin
            $error("reset_x: FAIL, %0d items", failed);
        end else begin
            $display("reset_x: PASS, %0d outputs known and the decision stream idle", $size(names));
        end
        $finish;
    end

endmodule
