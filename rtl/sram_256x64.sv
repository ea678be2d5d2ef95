// SRAM 256 x 64

module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic macro_clk;

    // Gate the macro clock
    // The enable is the flop that drives ce_in. The gate latches it while the
    // clock is low, so an earlier condition would open it one edge too soon
    // and lose the access.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // Single-port macro
    // Read data is valid in the cycle after a read and undefined in every other cycle.
    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
