// Receiver equalizer top

module bmrx #(
    parameter int KERNEL_SPAN = 3
) (
    input  logic        lane0_clk,
    input  logic        lane1_clk,
    input  logic        lane2_clk,
    input  logic [17:0] lane0_data,
    input  logic [17:0] lane1_data,
    input  logic [17:0] lane2_data,
    input  logic        lane0_valid,
    input  logic        lane1_valid,
    input  logic        lane2_valid,
    input  logic [31:0] cfg_data,
    input  logic        cfg_valid,
    input  logic        cfg_first,
    input  logic        cfg_last,
    output logic        cfg_ready,
    output logic        dec_valid,
    output logic        dec_burst_start,
    output logic        dec_burst_end,
    output logic [17:0] dec_symbols,
    output logic [35:0] dec_reliability,
    output logic [7:0]  dec_onu_id,
    input  logic        core_clk,
    input  logic        rst_core_n,
    input  logic        rst_lane0_n,
    input  logic        rst_lane1_n,
    input  logic        rst_lane2_n,
    input  logic        scan_en,
    // Scan chains are stitched in the layout, so the inputs have no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [10:0] scan_out
);

    logic port_reset_n;
    logic core_reset_n;

    // Synchronize the core reset
    reset_sync u_core_reset (
        .clk                  (core_clk),
        .reset_n              (rst_core_n),
        .synchronized_reset_n (port_reset_n)
    );

    // Delay the core reset by one cycle
    // The second stage clears cfg_ready first, so the MAC sees ready low in
    // the cycle in which the core enters reset.
    logic core_reset_third_stage;

    always_ff @(posedge core_clk) begin
        core_reset_third_stage <= port_reset_n;
    end

    assign core_reset_n = core_reset_third_stage;

    logic [455:0] fifo_entries;
    logic [11:0]  write_pointers_gray;

    // Capture lane 0
    lane_capture u_lane0 (
        .lane_clk           (lane0_clk),
        .lane_reset_n       (rst_lane0_n),
        .core_reset_n       (rst_core_n),
        .lane_data          (lane0_data),
        .lane_valid         (lane0_valid),
        .fifo_entries       (fifo_entries[151:0]),
        .write_pointer_gray (write_pointers_gray[3:0])
    );

    // Capture lane 1
    lane_capture u_lane1 (
        .lane_clk           (lane1_clk),
        .lane_reset_n       (rst_lane1_n),
        .core_reset_n       (rst_core_n),
        .lane_data          (lane1_data),
        .lane_valid         (lane1_valid),
        .fifo_entries       (fifo_entries[303:152]),
        .write_pointer_gray (write_pointers_gray[7:4])
    );

    // Capture lane 2
    lane_capture u_lane2 (
        .lane_clk           (lane2_clk),
        .lane_reset_n       (rst_lane2_n),
        .core_reset_n       (rst_core_n),
        .lane_data          (lane2_data),
        .lane_valid         (lane2_valid),
        .fifo_entries       (fifo_entries[455:304]),
        .write_pointer_gray (write_pointers_gray[11:8])
    );

    logic        stage0_valid;
    logic [5:0]  precursor;
    logic        stage1_valid;
    logic [83:0] window;
    logic        aligned;
    logic        alignment_lost;

    // Align the lanes
    lane_align u_align (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .lane_reset_n        ({rst_lane2_n, rst_lane1_n, rst_lane0_n}),
        .fifo_entries        (fifo_entries),
        .write_pointers_gray (write_pointers_gray),
        .stage0_valid        (stage0_valid),
        .precursor           (precursor),
        .stage1_valid        (stage1_valid),
        .window              (window),
        .aligned             (aligned),
        .alignment_lost      (alignment_lost)
    );

    logic [15:0]  preamble_words;
    logic [3:0]   step_preamble;
    logic [3:0]   step_track;
    logic [2:0]   rel_shift;
    logic [15:0]  min_level_count;
    logic         track_hold;
    logic         tag_burst_word;
    logic         tag_first;
    logic         tag_last;
    logic         tag_preamble;
    logic [15:0]  tag_index;
    logic         tag_parity;
    logic [7:0]   tag_onu;
    logic         tag_cut;
    logic         clock_enable;
    logic         swap;
    logic         swap_load;
    logic [175:0] swap_coefficients;
    logic         swap_parity;
    logic         saturated;
    logic [175:0] master_coefficients;
    logic [39:0]  staged_means;
    logic [9:0]   staged_offset;
    logic [29:0]  staged_thresholds;
    logic [39:0]  live_means;
    logic [9:0]   live_offset;
    logic [29:0]  live_thresholds;
    logic         pass_done;
    logic         levels_ok;
    logic         record_load;
    logic         record_default;
    logic         record_clear;
    logic         record_store;
    logic         sram_enable;
    logic         sram_write_enable;
    logic [7:0]   sram_address;
    logic [255:0] snapshot_write_data;
    logic [255:0] snapshot_read_data;
    logic [511:0] record_write_data;
    logic [511:0] record_read_data;

    // Follow the burst map
    burst_ctrl #(
        .KERNEL_SPAN (KERNEL_SPAN)
    ) u_burst (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .port_reset_n        (port_reset_n),
        .scan_en             (scan_en),
        .cfg_data            (cfg_data),
        .cfg_valid           (cfg_valid),
        .cfg_first           (cfg_first),
        .cfg_last            (cfg_last),
        .cfg_ready           (cfg_ready),
        .stage0_valid        (stage0_valid),
        .aligned             (aligned),
        .alignment_lost      (alignment_lost),
        .preamble_words      (preamble_words),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .rel_shift           (rel_shift),
        .min_level_count     (min_level_count),
        .track_hold          (track_hold),
        .tag_burst_word      (tag_burst_word),
        .tag_first           (tag_first),
        .tag_last            (tag_last),
        .tag_preamble        (tag_preamble),
        .tag_index           (tag_index),
        .tag_parity          (tag_parity),
        .tag_onu             (tag_onu),
        .tag_cut             (tag_cut),
        .clock_enable        (clock_enable),
        .swap                (swap),
        .swap_load           (swap_load),
        .swap_coefficients   (swap_coefficients),
        .swap_parity         (swap_parity),
        .saturated           (saturated),
        .master_coefficients (master_coefficients),
        .staged_means        (staged_means),
        .staged_offset       (staged_offset),
        .staged_thresholds   (staged_thresholds),
        .live_means          (live_means),
        .live_offset         (live_offset),
        .live_thresholds     (live_thresholds),
        .pass_done           (pass_done),
        .levels_ok           (levels_ok),
        .record_load         (record_load),
        .record_default      (record_default),
        .record_clear        (record_clear),
        .record_store        (record_store),
        .sram_enable         (sram_enable),
        .sram_write_enable   (sram_write_enable),
        .sram_address        (sram_address),
        .snapshot_write_data (snapshot_write_data),
        .snapshot_read_data  (snapshot_read_data)
    );

    logic [9:0]  offset;
    logic [39:0] targets;
    logic [29:0] thresholds;

    // Measure the preamble levels
    preamble_stats u_stats (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .window            (window),
        .stage1_valid      (stage1_valid),
        .tag_preamble      (tag_preamble),
        .tag_index         (tag_index),
        .preamble_words    (preamble_words),
        .min_level_count   (min_level_count),
        .swap              (swap),
        .swap_load         (swap_load),
        .staged_means      (staged_means),
        .staged_offset     (staged_offset),
        .staged_thresholds (staged_thresholds),
        .live_means        (live_means),
        .live_offset       (live_offset),
        .live_thresholds   (live_thresholds),
        .pass_done         (pass_done),
        .levels_ok         (levels_ok),
        .record_load       (record_load),
        .record_default    (record_default),
        .record_clear      (record_clear),
        .record_store      (record_store),
        .record_read_data  (record_read_data),
        .record_write_data (record_write_data),
        .offset            (offset),
        .targets           (targets),
        .thresholds        (thresholds)
    );

    logic [17:0]   symbols;
    logic [35:0]   reliabilities;
    logic [1583:0] slice_gradients;

    // Equalize output 0
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (0)
    ) u_slice0 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*0+:2]),
        .reliability         (reliabilities[4*0+:4]),
        .gradient            (slice_gradients[176*0+:176])
    );

    // Equalize output 1
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (1)
    ) u_slice1 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*1+:2]),
        .reliability         (reliabilities[4*1+:4]),
        .gradient            (slice_gradients[176*1+:176])
    );

    // Equalize output 2
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (2)
    ) u_slice2 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*2+:2]),
        .reliability         (reliabilities[4*2+:4]),
        .gradient            (slice_gradients[176*2+:176])
    );

    // Equalize output 3
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (3)
    ) u_slice3 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*3+:2]),
        .reliability         (reliabilities[4*3+:4]),
        .gradient            (slice_gradients[176*3+:176])
    );

    // Equalize output 4
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (4)
    ) u_slice4 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*4+:2]),
        .reliability         (reliabilities[4*4+:4]),
        .gradient            (slice_gradients[176*4+:176])
    );

    // Equalize output 5
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (5)
    ) u_slice5 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*5+:2]),
        .reliability         (reliabilities[4*5+:4]),
        .gradient            (slice_gradients[176*5+:176])
    );

    // Equalize output 6
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (6)
    ) u_slice6 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*6+:2]),
        .reliability         (reliabilities[4*6+:4]),
        .gradient            (slice_gradients[176*6+:176])
    );

    // Equalize output 7
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (7)
    ) u_slice7 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*7+:2]),
        .reliability         (reliabilities[4*7+:4]),
        .gradient            (slice_gradients[176*7+:176])
    );

    // Equalize output 8
    volterra_slice #(
        .KERNEL_SPAN (KERNEL_SPAN),
        .SLICE       (8)
    ) u_slice8 (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .window              (window),
        .precursor           (precursor),
        .master_coefficients (master_coefficients),
        .offset              (offset),
        .targets             (targets),
        .thresholds          (thresholds),
        .rel_shift           (rel_shift),
        .step_preamble       (step_preamble),
        .step_track          (step_track),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .symbol              (symbols[2*8+:2]),
        .reliability         (reliabilities[4*8+:4]),
        .gradient            (slice_gradients[176*8+:176])
    );

    // Adapt the kernel
    dlms_hub #(
        .KERNEL_SPAN (KERNEL_SPAN)
    ) u_hub (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .clock_enable        (clock_enable),
        .slice_gradients     (slice_gradients),
        .tag_burst_word      (tag_burst_word),
        .tag_preamble        (tag_preamble),
        .track_hold          (track_hold),
        .tag_parity          (tag_parity),
        .swap                (swap),
        .swap_load           (swap_load),
        .swap_coefficients   (swap_coefficients),
        .swap_parity         (swap_parity),
        .master_coefficients (master_coefficients),
        .saturated           (saturated)
    );

    // Drive the decision stream
    decision_out u_out (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .symbols         (symbols),
        .reliabilities   (reliabilities),
        .tag_burst_word  (tag_burst_word),
        .tag_first       (tag_first),
        .tag_last        (tag_last),
        .tag_cut         (tag_cut),
        .tag_onu         (tag_onu),
        .dec_valid       (dec_valid),
        .dec_burst_start (dec_burst_start),
        .dec_burst_end   (dec_burst_end),
        .dec_symbols     (dec_symbols),
        .dec_reliability (dec_reliability),
        .dec_onu_id      (dec_onu_id)
    );

    // Store snapshot bits 63:0
    sram_256x64 u_snap0 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (snapshot_write_data[64*0+:64]),
        .read_data    (snapshot_read_data[64*0+:64])
    );

    // Store snapshot bits 127:64
    sram_256x64 u_snap1 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (snapshot_write_data[64*1+:64]),
        .read_data    (snapshot_read_data[64*1+:64])
    );

    // Store snapshot bits 191:128
    sram_256x64 u_snap2 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (snapshot_write_data[64*2+:64]),
        .read_data    (snapshot_read_data[64*2+:64])
    );

    // Store snapshot bits 255:192
    sram_256x64 u_snap3 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (snapshot_write_data[64*3+:64]),
        .read_data    (snapshot_read_data[64*3+:64])
    );

    // Store histogram bins 0 to 7
    sram_256x64 u_hist0 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*0+:64]),
        .read_data    (record_read_data[64*0+:64])
    );

    // Store histogram bins 8 to 15
    sram_256x64 u_hist1 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*1+:64]),
        .read_data    (record_read_data[64*1+:64])
    );

    // Store histogram bins 16 to 23
    sram_256x64 u_hist2 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*2+:64]),
        .read_data    (record_read_data[64*2+:64])
    );

    // Store histogram bins 24 to 31
    sram_256x64 u_hist3 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*3+:64]),
        .read_data    (record_read_data[64*3+:64])
    );

    // Store histogram bins 32 to 39
    sram_256x64 u_hist4 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*4+:64]),
        .read_data    (record_read_data[64*4+:64])
    );

    // Store histogram bins 40 to 47
    sram_256x64 u_hist5 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*5+:64]),
        .read_data    (record_read_data[64*5+:64])
    );

    // Store histogram bins 48 to 55
    sram_256x64 u_hist6 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*6+:64]),
        .read_data    (record_read_data[64*6+:64])
    );

    // Store histogram bins 56 to 63
    sram_256x64 u_hist7 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (record_write_data[64*7+:64]),
        .read_data    (record_read_data[64*7+:64])
    );

    // Tie off the scan outputs
    assign scan_out = '0;

endmodule
