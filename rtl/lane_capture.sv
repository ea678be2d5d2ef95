// Lane capture

module lane_capture (
    input  logic         lane_clk,
    input  logic         lane_reset_n,
    input  logic         core_reset_n,
    input  logic [17:0]  lane_data,
    input  logic         lane_valid,
    output logic [151:0] fifo_entries,
    output logic [3:0]   write_pointer_gray
);

    localparam int LANE_IGNORE = 16;

    logic lane_ready;
    logic core_ready;
    logic reset_n;

    // Synchronize the lane reset
    reset_sync u_reset_sync (
        .clk                  (lane_clk),
        .reset_n              (lane_reset_n),
        .synchronized_reset_n (lane_ready)
    );

    // Synchronize the core reset
    // A core reset clears the write side too, so that a rise of valid during
    // the core's reset or pointer copy is never written.
    reset_sync u_core_reset_sync (
        .clk                  (lane_clk),
        .reset_n              (core_reset_n),
        .synchronized_reset_n (core_ready)
    );

    assign reset_n = lane_ready && core_ready;

    logic [17:0] capture_data;
    logic        capture_valid;

    // Capture the pins
    always_ff @(posedge lane_clk) begin
        capture_data <= lane_data;
        capture_valid <= lane_valid;
    end

    logic [3:0] ignore_count;
    logic       ignoring;
    logic       armed;
    logic       previous_valid;

    // Ignore valid after reset
    always_ff @(posedge lane_clk) begin
        if (!reset_n) begin
            ignore_count <= '0;
            ignoring <= 1'b1;
        end else if (ignoring) begin
            ignore_count <= ignore_count + 4'd1;
            if (ignore_count == 4'(LANE_IGNORE - 1)) begin
                ignoring <= 1'b0;
            end
        end
    end

    // Arm on valid sampled low
    always_ff @(posedge lane_clk) begin
        if (!reset_n) begin
            armed <= 1'b0;
        end else if (!ignoring && !capture_valid) begin
            armed <= 1'b1;
        end
    end

    // Track valid for the rise
    always_ff @(posedge lane_clk) begin
        if (!reset_n) begin
            previous_valid <= 1'b1;
        end else begin
            previous_valid <= capture_valid;
        end
    end

    logic       write;
    logic       first_word;
    logic [3:0] write_pointer;
    logic [3:0] next_write_pointer;

    assign write = reset_n && armed && capture_valid;
    assign first_word = !previous_valid;
    assign next_write_pointer = write_pointer + 4'd1;

    // Advance the write pointer
    always_ff @(posedge lane_clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            write_pointer_gray <= '0;
        end else if (write) begin
            write_pointer <= next_write_pointer;
            write_pointer_gray <= next_write_pointer ^ (next_write_pointer >> 1);
        end
    end

    // Write the entry
    // Each entry has its own decoded enable, because a part-select indexed by the pointer
    // is read as a partial write by the mutation and equivalence front ends.
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        always_ff @(posedge lane_clk) begin
            if (write && write_pointer[2:0] == 3'(entry)) begin
                fifo_entries[19*entry+:19] <= {first_word, capture_data};
            end
        end
    end

endmodule
