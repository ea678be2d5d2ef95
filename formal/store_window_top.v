// Store window proof top

// The clock gates keep their latch model here, so the proof runs on every
// step of the solver with the clock made to toggle at each step. Every input
// of the burst controller is free. This file is read as plain Verilog, since
// the global clock of the proof is not SystemVerilog.
module store_window_top (
    clk,
    reset_n,
    port_reset_n,
    scan_en,
    cfg_data,
    cfg_valid,
    cfg_first,
    cfg_last,
    stage0_valid,
    aligned,
    alignment_lost,
    saturated,
    master_coefficients,
    live_means,
    live_offset,
    live_thresholds,
    pass_done,
    levels_ok,
    snapshot_read_data
);

    input clk;
    input reset_n;
    input port_reset_n;
    input scan_en;
    input [31:0] cfg_data;
    input cfg_valid;
    input cfg_first;
    input cfg_last;
    input stage0_valid;
    input aligned;
    input alignment_lost;
    input saturated;
    input [175:0] master_coefficients;
    input [39:0] live_means;
    input [9:0] live_offset;
    input [29:0] live_thresholds;
    input pass_done;
    input levels_ok;
    input [255:0] snapshot_read_data;

    // Toggle the clock at each step
    reg clock_before = 1'b0;
    always @($global_clock) clock_before <= clk;
    always @* assume (clk != clock_before);

    burst_ctrl u_burst (
        .clk (clk),
        .reset_n (reset_n),
        .port_reset_n (port_reset_n),
        .scan_en (scan_en),
        .cfg_data (cfg_data),
        .cfg_valid (cfg_valid),
        .cfg_first (cfg_first),
        .cfg_last (cfg_last),
        .stage0_valid (stage0_valid),
        .aligned (aligned),
        .alignment_lost (alignment_lost),
        .saturated (saturated),
        .master_coefficients (master_coefficients),
        .live_means (live_means),
        .live_offset (live_offset),
        .live_thresholds (live_thresholds),
        .pass_done (pass_done),
        .levels_ok (levels_ok),
        .snapshot_read_data (snapshot_read_data)
    );

endmodule
