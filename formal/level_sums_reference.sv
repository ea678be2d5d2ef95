// Level engine region sums of release 2.0

// The region decode and the masked sums of release 2.0's preamble
// statistics, with the read registers between them taken out, so that the
// group's sums are one function of its bins, the boundaries and the group.
module level_sums_reference (
    input  logic [20:0]  boundaries,
    input  logic [1:0]   group,
    input  logic [255:0] live,
    input  logic [127:0] stored,
    input  logic [319:0] product,
    output logic [79:0]  live_sums,
    output logic [47:0]  stored_sums,
    output logic [91:0]  moment_sums
);

    logic [6:0]  boundary_bin [1:3];
    logic [63:0] at_or_above [1:3];
    logic [3:0]  read_member [16];

    // Mark the bins at or above each boundary
    for (genvar i = 1; i < 4; i++) begin : g_boundary
        assign boundary_bin[i] = boundaries[7*(i-1)+:7];
        assign at_or_above[i] = {64{1'b1}} << boundary_bin[i];
    end

    // Find the region of each candidate bin
    for (genvar p = 0; p < 16; p++) begin : g_read
        logic [1:0] region [4];

        for (genvar g = 0; g < 4; g++) begin : g_region
            assign region[g] = 2'(at_or_above[1][16*g+p]) + 2'(at_or_above[2][16*g+p])
                               + 2'(at_or_above[3][16*g+p]);
        end

        assign read_member[p] = 4'b0001 << region[group];
    end

    // Sum the group by region
    for (genvar r = 0; r < 4; r++) begin : g_group
        logic [15:0] live_term [16];
        logic [7:0]  stored_term [16];
        logic [19:0] moment_term [16];
        logic [19:0] live_sum;
        logic [11:0] stored_sum;
        logic [22:0] moment_sum;

        // Mask the bins of other regions
        for (genvar p = 0; p < 16; p++) begin : g_term
            assign live_term[p] = read_member[p][r] ? live[16*p+:16] : 16'd0;
            assign stored_term[p] = read_member[p][r] ? stored[8*p+:8] : 8'd0;
            assign moment_term[p] = read_member[p][r] ? product[20*p+:20] : 20'd0;
        end

        // Add the 16 terms as one sum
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
