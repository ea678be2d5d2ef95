// Lane alignment

module lane_align (
    input  logic         clk,
    input  logic         reset_n,
    input  logic [2:0]   lane_reset_n,
    input  logic [455:0] fifo_entries,
    input  logic [11:0]  write_pointers_gray,
    output logic         stage0_valid,
    output logic [5:0]   precursor,
    output logic         stage1_valid,
    output logic [83:0]  window,
    output logic         aligned,
    output logic         alignment_lost
);

    // Read pointers follow the write pointers for this many cycles after a core reset.
    // That covers the synchronizer delay, so words written during the reset are dropped too.
    localparam logic [2:0] FLUSH_CYCLES = 3'd4;

    // A running segment moves the synchronized write pointer in every cycle,
    // so a pointer that stands this long has no segment behind it.
    localparam logic [2:0] LANE_STILL = 3'd4;

    logic [2:0]  lane_ready;
    logic [3:0]  write_pointer [3];
    logic [3:0]  read_pointer [3];
    logic [3:0]  fill [3];
    logic [18:0] head [3];
    logic [2:0]  head_flag;
    logic [2:0]  empty;
    logic [2:0]  reserve;
    logic [2:0]  crowded;
    logic [2:0]  overflow;
    logic [2:0]  still;
    logic [2:0]  discard;

    logic [2:0] flush_count;
    logic       flushing;
    logic       start;
    logic       keep_reading;
    logic       read;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
        logic [3:0] write_gray;

        // Synchronize the lane reset
        reset_sync u_reset_sync (
            .clk                  (clk),
            .reset_n              (lane_reset_n[lane]),
            .synchronized_reset_n (lane_ready[lane])
        );

        // Synchronize the write pointer
        sync_2ff #(
            .WIDTH (4)
        ) u_pointer_sync (
            .clk          (clk),
            .reset_n      (lane_ready[lane]),
            .data         (write_pointers_gray[4*lane+:4]),
            .synchronized (write_gray)
        );

        logic [3:0] write_binary;

        // Convert Gray to binary
        assign write_binary[3] = write_gray[3];
        assign write_binary[2] = write_binary[3] ^ write_gray[2];
        assign write_binary[1] = write_binary[2] ^ write_gray[1];
        assign write_binary[0] = write_binary[1] ^ write_gray[0];

        // Register the write pointer
        // This costs a word of FIFO reserve but keeps the conversion off the read decision.
        always_ff @(posedge clk) begin
            if (!lane_ready[lane]) begin
                write_pointer[lane] <= '0;
            end else begin
                write_pointer[lane] <= write_binary;
            end
        end

        logic [2:0] still_count;

        // Count the cycles without a write
        always_ff @(posedge clk) begin
            if (!lane_ready[lane] || write_binary != write_pointer[lane]) begin
                still_count <= '0;
            end else if (still_count != LANE_STILL) begin
                still_count <= still_count + 3'd1;
            end
        end

        assign still[lane] = still_count == LANE_STILL;

        // Measure the fill
        assign fill[lane] = write_pointer[lane] - read_pointer[lane];
        assign empty[lane] = fill[lane] == 4'd0;
        assign reserve[lane] = fill[lane] >= 4'd2;
        assign crowded[lane] = fill[lane] >= 4'd7;
        assign overflow[lane] = fill[lane] > 4'd7;

        logic [7:0] read_select;

        // Select the head entry
        // A one-hot copy of the read pointer drives the select, which keeps it off the decision path.
        always_comb begin
            head[lane] = '0;
            for (int entry = 0; entry < 8; entry++) begin
                head[lane] = head[lane] | (fifo_entries[152*lane+19*entry+:19] & {19{read_select[entry]}});
            end
        end

        assign head_flag[lane] = head[lane][18];

        // Discard heads while unaligned
        // The heads of a still lane are words of a segment that ended before
        // the core aligned on it.
        assign discard[lane] = !aligned && !flushing && lane_ready[lane] && !start && !empty[lane]
                               && (!head_flag[lane] || crowded[lane] || still[lane]);

        // Advance the read pointer
        always_ff @(posedge clk) begin
            if (!lane_ready[lane]) begin
                read_pointer[lane] <= '0;
                read_select <= 8'd1;
            end else if (!reset_n || flushing) begin
                read_pointer[lane] <= write_pointer[lane];
                read_select <= 8'd1 << write_pointer[lane][2:0];
            end else if (read || discard[lane]) begin
                read_pointer[lane] <= read_pointer[lane] + 4'd1;
                read_select <= {read_select[6:0], read_select[7]};
            end
        end
    end

    // Count the flush after a core reset
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flush_count <= '0;
        end else if (flushing) begin
            flush_count <= flush_count + 3'd1;
        end
    end

    assign flushing = flush_count != FLUSH_CYCLES;

    // Start on three flagged heads
    assign start = !aligned && !flushing && &lane_ready && &head_flag && &reserve && !(|crowded);

    // Keep reading while the lanes agree
    assign keep_reading = aligned && &lane_ready && !(|empty) && !(|overflow)
                          && (&head_flag || !(|head_flag));

    assign read = start || keep_reading;

    logic stage0_first;

    // Track the alignment state
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            aligned <= 1'b0;
            alignment_lost <= 1'b0;
            stage0_valid <= 1'b0;
            stage0_first <= 1'b0;
            stage1_valid <= 1'b0;
        end else begin
            aligned <= read;
            alignment_lost <= aligned && !keep_reading;
            stage0_valid <= read;
            stage0_first <= start;
            stage1_valid <= stage0_valid;
        end
    end

    logic [53:0] stage0_word;

    // Load the FIFO output register
    always_ff @(posedge clk) begin
        if (read) begin
            stage0_word <= {head[2][17:0], head[1][17:0], head[0][17:0]};
        end
    end

    assign precursor = stage0_valid ? {~stage0_word[5], stage0_word[4:0]} : 6'd0;

    logic [53:0] signed_word;
    logic [29:0] tail;

    // Make the samples signed
    for (genvar sample = 0; sample < 9; sample++) begin : g_sample
        assign signed_word[6*sample+:6] = {~stage0_word[6*sample+5], stage0_word[6*sample+:5]};
    end

    // Take the previous word's last five samples
    assign tail = stage0_first ? 30'd0 : window[83:54];

    // Load the word register
    always_ff @(posedge clk) begin
        if (stage0_valid) begin
            window <= {signed_word, tail};
        end
    end

endmodule
