// Burst controller

module burst_ctrl #(
    parameter int KERNEL_SPAN = 5
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         port_reset_n,
    input  logic         scan_en,
    input  logic [31:0]  cfg_data,
    input  logic         cfg_valid,
    input  logic         cfg_first,
    input  logic         cfg_last,
    output logic         cfg_ready,
    input  logic         stage0_valid,
    input  logic         aligned,
    input  logic         alignment_lost,
    output logic [15:0]  preamble_words,
    output logic [3:0]   step_preamble,
    output logic [3:0]   step_track,
    output logic [2:0]   rel_shift,
    output logic [15:0]  min_level_count,
    output logic         track_hold,
    output logic         tag_burst_word,
    output logic         tag_first,
    output logic         tag_last,
    output logic         tag_preamble,
    output logic [15:0]  tag_index,
    output logic         tag_parity,
    output logic [7:0]   tag_onu,
    output logic         tag_cut,
    output logic         clock_enable,
    output logic         swap,
    output logic         swap_load,
    output logic [175:0] swap_coefficients,
    output logic         swap_parity,
    input  logic         saturated,
    input  logic [175:0] master_coefficients,
    output logic [39:0]  staged_means,
    output logic [9:0]   staged_offset,
    output logic [29:0]  staged_thresholds,
    input  logic [39:0]  live_means,
    input  logic [9:0]   live_offset,
    input  logic [29:0]  live_thresholds,
    input  logic         pass_done,
    input  logic         levels_ok,
    output logic         record_load,
    output logic         record_default,
    output logic         record_clear,
    output logic         record_store,
    output logic         sram_enable,
    output logic         sram_write_enable,
    output logic [7:0]   sram_address,
    output logic [255:0] snapshot_write_data,
    input  logic [255:0] snapshot_read_data
);

    localparam logic [7:0] OPCODE_NOP = 8'h00;
    localparam logic [7:0] OPCODE_SET_TIME = 8'h01;
    localparam logic [7:0] OPCODE_BURST = 8'h02;
    localparam logic [7:0] OPCODE_WRITE_ONU = 8'h03;
    localparam logic [7:0] OPCODE_CLEAR_ONU = 8'h04;
    localparam logic [7:0] OPCODE_SET_PARAM = 8'h05;

    localparam logic [7:0] PARAM_LAST = 8'd5;
    localparam logic [15:0] MIN_BURST = 16'd16;
    localparam logic [31:0] MIN_LEAD = 32'd16;
    localparam logic [31:0] STAGE_LEAD = 32'd5;

    // Default snapshot
    // Thresholds -192, 0 and 192, offset 0, means -288, -96, 96 and 288, and h_1 of 1.0.
    localparam logic [255:0] DEFAULT_SNAPSHOT = {
        10'h0c0, 10'h000, 10'h340,
        10'h000,
        10'h120, 10'h060, 10'h3a0, 10'h2e0,
        144'd0, 16'h4000, 16'h0000
    };

    logic [175:0] coefficient_mask;

    // Mask the unused coefficient slots
    for (genvar slot = 0; slot < 11; slot++) begin : g_mask
        localparam bit USED = slot < 6 ? slot < KERNEL_SPAN : slot - 6 < KERNEL_SPAN - 1;
        assign coefficient_mask[16*slot+:16] = USED ? 16'hffff : 16'h0000;
    end

    // Configuration input and skid buffer

    logic        ready_flop;
    logic        main_valid;
    logic [33:0] main_word;
    logic        skid_valid;
    logic [33:0] skid_word;
    logic        accept;
    logic        take;
    logic        skid_valid_next;

    // Drive ready from its own flop
    // The synchronized port reset clears it one cycle before the core reset
    // reaches the parser, so no word is taken as the core enters reset.
    assign cfg_ready = ready_flop;
    assign accept = cfg_valid && cfg_ready;

    // Fill the skid entry only while the parser holds its word
    assign skid_valid_next = main_valid && !take && (skid_valid || accept);

    always_ff @(posedge clk) begin
        if (!port_reset_n || !reset_n) begin
            ready_flop <= 1'b0;
        end else begin
            ready_flop <= !skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            if (take || !main_valid) begin
                main_valid <= skid_valid || accept;
            end
        end
    end

    // Register the pins
    // The skid entry takes the pins in every cycle in which it is empty, so
    // cfg_valid drives no register enable and keeps its short port budget.
    always_ff @(posedge clk) begin
        if (take || !main_valid) begin
            main_word <= skid_valid ? skid_word : {cfg_first, cfg_last, cfg_data};
        end
        if (!skid_valid) begin
            skid_word <= {cfg_first, cfg_last, cfg_data};
        end
    end

    // Packet parser
    // A word with cfg_first always opens a packet, so whatever a reset or an
    // error cut off, the next packet is parsed in full.

    logic         in_packet;
    logic [7:0]   packet_opcode;
    logic [7:0]   packet_onu;
    logic [15:0]  packet_argument;
    logic [3:0]   body_count;
    logic [3:0]   body_final;

    logic        word_first;
    logic        word_last;
    logic [31:0] word_data;
    logic [7:0]  header_opcode;
    logic        header_known;
    logic        header_single;
    logic [3:0]  header_final;
    logic        body_done;
    logic        take_header;
    logic        take_body;

    assign word_first = main_word[33];
    assign word_last = main_word[32];
    assign word_data = main_word[31:0];
    assign header_opcode = word_data[31:24];

    // Decode the header
    always_comb begin
        header_known = 1'b1;
        header_single = 1'b0;
        header_final = 4'd1;
        case (header_opcode)
            OPCODE_NOP: begin
                header_single = 1'b1;
            end
            OPCODE_CLEAR_ONU: begin
                header_single = 1'b1;
            end
            OPCODE_WRITE_ONU: begin
                header_final = 4'd8;
            end
            OPCODE_SET_PARAM: begin
                header_known = word_data[15:8] <= PARAM_LAST;
            end
            OPCODE_SET_TIME, OPCODE_BURST: begin
                header_known = 1'b1;
            end
            default: begin
                header_known = 1'b0;
            end
        endcase
    end

    assign body_done = body_count == body_final;

    logic config_request;
    logic config_issue;

    // Hold the last word of a write until the memory takes it
    assign config_request = main_valid && !word_first && in_packet && body_done && word_last
                            && packet_opcode == OPCODE_WRITE_ONU;
    assign take = main_valid && (!config_request || config_issue);
    assign take_header = take && word_first;
    assign take_body = take && !word_first && in_packet;

    // Step through the packet
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_packet <= 1'b0;
        end else if (take_header) begin
            in_packet <= header_known && !header_single && !word_last;
        end else if (take_body && (word_last || body_done)) begin
            in_packet <= 1'b0;
        end
    end

    // Keep the header fields
    always_ff @(posedge clk) begin
        if (take_header) begin
            packet_opcode <= header_opcode;
            packet_onu <= word_data[23:16];
            packet_argument <= word_data[15:0];
            body_count <= 4'd1;
            body_final <= header_final;
        end else if (take_body) begin
            body_count <= body_count + 4'd1;
        end
    end

    logic [255:0] write_buffer;
    logic         buffer_clk;

    // Gate the write buffer
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (take_body && packet_opcode == OPCODE_WRITE_ONU),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    // Collect the snapshot words
    for (genvar w = 0; w < 8; w++) begin : g_buffer
        always_ff @(posedge buffer_clk) begin
            if (body_count == 4'(w + 1)) begin
                write_buffer[32*w+:32] <= word_data;
            end
        end
    end

    logic packet_complete;
    logic run_set_time;
    logic run_burst;
    logic run_set_param;
    logic run_clear;

    // Act on complete packets
    assign packet_complete = take_body && body_done && word_last;
    assign run_set_time = packet_complete && packet_opcode == OPCODE_SET_TIME;
    assign run_burst = packet_complete && packet_opcode == OPCODE_BURST;
    assign run_set_param = packet_complete && packet_opcode == OPCODE_SET_PARAM;
    assign run_clear = take_header && header_opcode == OPCODE_CLEAR_ONU && word_last;

    logic [15:0] set_preamble_words;
    logic [3:0]  set_step_preamble;
    logic [3:0]  set_step_track;
    logic [2:0]  set_rel_shift;
    logic [15:0] set_min_level_count;
    logic        set_track_hold;

    // Set the parameters
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            set_preamble_words <= 16'd64;
            set_step_preamble <= 4'd0;
            set_step_track <= 4'd3;
            set_rel_shift <= 3'd3;
            set_min_level_count <= 16'd16;
            set_track_hold <= 1'b0;
        end else if (run_set_param) begin
            case (packet_argument[15:8])
                8'd0: set_preamble_words <= word_data[15:0];
                8'd1: set_step_preamble <= word_data[3:0];
                8'd2: set_step_track <= word_data[3:0];
                8'd3: set_rel_shift <= word_data[2:0];
                8'd4: set_min_level_count <= word_data[15:0];
                8'd5: set_track_hold <= word_data[0];
                default: ;
            endcase
        end
    end

    logic       event_valid;
    logic       event_write;
    logic [7:0] event_onu;

    // Apply writes and clears one cycle later, with the memory write
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= config_issue || run_clear;
        end
        event_write <= config_issue;
        event_onu <= config_issue ? packet_onu : word_data[23:16];
    end

    // Word time

    logic [31:0] word_time;
    logic [31:0] word_time_next;

    // Count the words entering stage 0
    assign word_time_next = run_set_time ? word_data : word_time + 32'(stage0_valid);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_time <= '0;
        end else begin
            word_time <= word_time_next;
        end
    end

    // Burst-map queue

    logic        next_valid;
    logic        next_checked;
    logic        next_staged;
    logic        next_fetching;
    logic [7:0]  next_onu;
    logic [31:0] next_start;
    logic [15:0] next_length;
    logic        next_drop;
    logic        next_keep;
    logic        next_ready;
    logic [55:0] queue_entry [16];
    logic [3:0]  queue_write;
    logic [3:0]  queue_read;
    logic [4:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    logic [4:0] waiting;

    // Drop short entries and entries that find 16 waiting, the next entry included
    assign waiting = queue_count + 5'(next_valid);
    assign queue_push = run_burst && packet_argument >= MIN_BURST && waiting < 5'd16;

    logic queue_clk;

    // Gate the queue entries
    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_push),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        queue_entry[queue_write] <= {packet_onu, word_data, packet_argument};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 4'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 4'd1;
            end
            queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
        end
    end

    // Next entry

    logic        run_active;
    logic [31:0] run_end;
    logic        fetch_landing;
    logic        prefetch_issue;
    logic        time_match;
    logic        start_reached;
    logic        late_drop;
    logic [31:0] promote_time;
    logic        promoting;
    logic [31:0] lead_gap;
    logic [31:0] end_gap;
    logic [31:0] stage_gap;

    // Take the reference time of the next check
    // At a swap or a late drop it is the time of the word in stage 0, or of
    // the next word read if none is there. Outside a chain of drops it is the
    // time of the next word read.
    assign promoting = (next_valid && !next_checked) || (!next_valid && queue_count != 5'd0);

    always_ff @(posedge clk) begin
        if (swap || late_drop) begin
            promote_time <= word_time;
        end else if (!promoting) begin
            promote_time <= word_time_next;
        end
    end

    // Drop an entry that starts too soon or inside the running burst
    // Times compare in serial-number order, so a start lies before a time
    // when bit 31 of their wrapped difference is set. The stage gap drops an
    // entry that its prefetch could not stage before its start, which only a
    // chain of drops while words are read can leave; staging takes at most
    // five cycles after the check, one of them lost to a waiting write.
    assign lead_gap = next_start - promote_time - MIN_LEAD;
    assign end_gap = next_start - run_end;
    assign stage_gap = next_start - word_time - STAGE_LEAD;
    assign next_drop = lead_gap[31] || (run_active && end_gap[31]) || stage_gap[31];
    assign next_keep = next_valid && !next_checked && !next_drop;

    // Drop a checked entry late once the time passes its start
    // A passed start drops it with or without a word, so a SET_TIME in a gap
    // clears the passed entries before the first word is read. A word at the
    // start itself drops it only when it is not staged.
    assign late_drop = next_valid && next_checked && start_reached && (stage0_valid || !time_match) && !swap;

    assign queue_pop = queue_count != 5'd0
                       && (!next_valid || swap || (!next_checked && next_drop) || late_drop);
    assign next_ready = next_valid && next_checked && next_staged;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            next_valid <= 1'b0;
            next_checked <= 1'b0;
            next_staged <= 1'b0;
            next_fetching <= 1'b0;
        end else begin
            if (queue_pop) begin
                next_valid <= 1'b1;
                next_checked <= 1'b0;
                next_staged <= 1'b0;
            end else if (swap || (next_valid && !next_checked && next_drop) || late_drop) begin
                next_valid <= 1'b0;
                next_checked <= 1'b0;
                next_staged <= 1'b0;
            end else begin
                if (next_keep) begin
                    next_checked <= 1'b1;
                end
                // A fetch that lands after a late drop belongs to the dropped entry.
                // The drop also holds off a prefetch in its own cycle.
                if (fetch_landing && next_checked) begin
                    next_staged <= 1'b1;
                end
            end
            if (prefetch_issue) begin
                next_fetching <= 1'b1;
            end else if (fetch_landing) begin
                next_fetching <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            {next_onu, next_start, next_length} <= queue_entry[queue_read];
        end
    end

    logic        match_next;
    logic [31:0] start_gap_next;

    // Compare the next word's time with the start ahead of time
    // The queue pop only selects between the compares of both starts, which
    // keeps it off them. The late drop's compare reads the held start, since
    // an entry popped in this cycle is unchecked in the next, and adds the
    // word count itself rather than wait for word_time_next.
    assign match_next = queue_pop ? word_time_next == queue_entry[queue_read][47:16]
                                  : word_time_next == next_start;
    assign start_gap_next = run_set_time ? word_data - next_start
                                         : word_time - next_start + 32'(stage0_valid);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            time_match <= 1'b0;
            start_reached <= 1'b0;
        end else begin
            time_match <= match_next;
            start_reached <= !start_gap_next[31];
        end
    end

    // Running burst and word tags

    logic [15:0] run_index;
    logic [15:0] run_final;
    logic [7:0]  run_onu;
    logic        run_parity;
    logic        run_word;
    logic        cut;
    logic [15:0] word_index;
    logic        word_in_burst;

    // Start the next burst on its first word
    assign swap = stage0_valid && next_ready && time_match;
    assign swap_parity = !run_parity;

    // Hold the parameters of the burst
    // Words of a cut burst are still in the loop when the next packet may change a parameter.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            preamble_words <= 16'd64;
            step_preamble <= 4'd0;
            step_track <= 4'd3;
            rel_shift <= 3'd3;
            min_level_count <= 16'd16;
        end else if (swap) begin
            preamble_words <= set_preamble_words;
            step_preamble <= set_step_preamble;
            step_track <= set_step_track;
            rel_shift <= set_rel_shift;
            min_level_count <= set_min_level_count;
        end
    end

    // Hold the kernel after the preamble
    // No reset: every swap writes the copy before a word of its burst reaches the hub.
    always_ff @(posedge clk) begin
        if (swap) begin
            track_hold <= set_track_hold;
        end
    end

    // Cut a burst that loses alignment
    assign run_word = run_active && stage0_valid;
    assign cut = run_active && !stage0_valid && (alignment_lost || !aligned);

    assign word_in_burst = swap || run_word;
    assign word_index = swap ? 16'd0 : run_index;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            run_active <= 1'b0;
            run_parity <= 1'b0;
        end else if (swap) begin
            run_active <= 1'b1;
            run_parity <= !run_parity;
        end else if (cut || (run_word && run_index == run_final)) begin
            run_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (swap) begin
            run_index <= 16'd1;
            run_final <= next_length - 16'd1;
            run_onu <= next_onu;
            run_end <= next_start + 32'(next_length);
        end else if (run_word) begin
            run_index <= run_index + 16'd1;
        end
    end

    // Write the stage 1 tags
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_burst_word <= 1'b0;
            tag_first <= 1'b0;
            tag_last <= 1'b0;
            tag_preamble <= 1'b0;
            tag_index <= '0;
            tag_parity <= 1'b0;
            tag_onu <= '0;
            tag_cut <= 1'b0;
        end else begin
            tag_burst_word <= word_in_burst;
            tag_first <= swap;
            tag_last <= run_word && run_index == run_final;
            tag_preamble <= swap ? set_preamble_words != 16'd0 : run_word && run_index < preamble_words;
            tag_index <= word_index;
            tag_parity <= swap ? swap_parity : run_parity;
            tag_onu <= swap ? next_onu : run_onu;
            tag_cut <= cut;
        end
    end

    logic [6:0] burst_history;

    logic staged_next;

    // Clock the loop while a burst word is in stages 2 to 9 or a swap comes
    // An entry whose fetch lands now is staged in the next cycle, and its swap
    // may come then.
    assign staged_next = next_valid && next_checked && (next_staged || fetch_landing);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            burst_history <= '0;
            clock_enable <= 1'b0;
        end else begin
            burst_history <= {burst_history[5:0], word_in_burst};
            clock_enable <= word_in_burst || |burst_history
                            || (match_next && staged_next);
        end
    end

    // Live burst state and store decision

    logic       live_valid;
    logic [7:0] live_onu;
    logic       live_cut;
    logic       live_reached;
    logic       live_marked;
    logic       qualify;
    logic       keep_live;
    logic       event_hits_live;
    logic       event_hits_next;

    assign event_hits_live = event_valid && live_valid && event_onu == live_onu;
    assign event_hits_next = event_valid && next_valid && event_onu == next_onu;

    // Qualify the live burst for storage
    assign qualify = live_valid && !live_cut && live_reached && pass_done && levels_ok
                     && !live_marked && !saturated;
    assign keep_live = qualify && live_onu == next_onu;
    assign swap_load = !keep_live;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            live_valid <= 1'b0;
            live_cut <= 1'b0;
            live_reached <= 1'b0;
            live_marked <= 1'b0;
        end else if (swap) begin
            live_valid <= 1'b1;
            live_cut <= 1'b0;
            live_reached <= set_preamble_words == 16'd0;
            live_marked <= event_hits_next;
        end else begin
            if (cut) begin
                live_cut <= 1'b1;
            end
            if (run_word && run_index == preamble_words) begin
                live_reached <= 1'b1;
            end
            if (event_hits_live) begin
                live_marked <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (swap) begin
            live_onu <= next_onu;
        end
    end

    // Store register

    logic         store_pending;
    logic [7:0]   store_onu;
    logic [255:0] store_snapshot;
    logic         store_issue;
    logic         store_cancel;
    logic         store_clk;

    // Cancel a waiting store of a written or cleared ONU
    assign store_cancel = event_valid && event_onu == store_onu;
    assign store_issue = store_pending && !store_cancel;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            store_pending <= 1'b0;
        end else if (swap) begin
            store_pending <= qualify && !event_hits_live;
        end else if (store_issue || store_cancel) begin
            store_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (swap) begin
            store_onu <= live_onu;
        end
    end

    // Gate the store register
    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        store_snapshot <= {live_thresholds, live_offset, live_means, master_coefficients & coefficient_mask};
    end

    // Memory sequencing

    logic write_store;
    logic fetch_read;

    // Serve the store, then writes, then the prefetch
    assign config_issue = config_request && !store_issue;
    assign prefetch_issue = next_valid && next_checked && !next_staged && !next_fetching && !swap
                            && !late_drop && !store_pending && !config_issue;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sram_enable <= 1'b0;
            sram_write_enable <= 1'b0;
            write_store <= 1'b0;
            fetch_read <= 1'b0;
            fetch_landing <= 1'b0;
        end else begin
            sram_enable <= store_issue || config_issue || prefetch_issue;
            sram_write_enable <= store_issue || config_issue;
            write_store <= store_issue;
            fetch_read <= prefetch_issue;
            fetch_landing <= fetch_read;
        end
    end

    always_ff @(posedge clk) begin
        if (store_issue) begin
            sram_address <= store_onu;
        end else if (config_issue) begin
            sram_address <= packet_onu;
        end else begin
            sram_address <= next_onu;
        end
    end

    assign snapshot_write_data = write_store ? store_snapshot : write_buffer;
    assign record_store = write_store;

    logic [255:0] onu_valid;
    logic         valid_clk;

    // Gate the entry valid bits
    // The gate opens in reset too, since the bits clear synchronously.
    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (!reset_n || write_store || event_valid),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    // Track which ONUs hold an entry
    always_ff @(posedge valid_clk) begin
        if (!reset_n) begin
            onu_valid <= '0;
        end else begin
            if (write_store) begin
                onu_valid[sram_address] <= 1'b1;
            end
            if (event_valid) begin
                onu_valid[event_onu] <= event_write;
            end
        end
    end

    // Staging register

    logic [255:0] staging;
    logic         staging_clk;
    logic         fetch_valid;

    assign fetch_valid = onu_valid[next_onu];

    // A write or clear of the staged ONU wins over the data landing with it
    assign record_clear = event_hits_next;
    assign record_load = fetch_landing;
    assign record_default = !fetch_valid;

    // Gate the staging register
    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (fetch_landing || event_hits_next),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (event_hits_next) begin
            staging <= event_write ? write_buffer : DEFAULT_SNAPSHOT;
        end else begin
            staging <= fetch_valid ? snapshot_read_data : DEFAULT_SNAPSHOT;
        end
    end

    assign swap_coefficients = staging[175:0] & coefficient_mask;
    assign staged_means = staging[215:176];
    assign staged_offset = staging[225:216];
    assign staged_thresholds = staging[255:226];

endmodule
