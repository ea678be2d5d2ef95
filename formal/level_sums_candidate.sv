// Level engine region sums of the RTL

// The RTL's region decode and region sums, joined without the read
// registers between them, with the ports of the reference.
module level_sums_candidate (
    input  logic [20:0]  boundaries,
    input  logic [1:0]   group,
    input  logic [255:0] live,
    input  logic [127:0] stored,
    input  logic [319:0] product,
    output logic [79:0]  live_sums,
    output logic [47:0]  stored_sums,
    output logic [91:0]  moment_sums
);

    logic [63:0] member;

    level_regions u_regions (
        .boundaries (boundaries),
        .group      (group),
        .member     (member)
    );

    level_sums u_sums (
        .live        (live),
        .stored      (stored),
        .product     (product),
        .member      (member),
        .live_sums   (live_sums),
        .stored_sums (stored_sums),
        .moment_sums (moment_sums)
    );

endmodule
