// Clock gate cell for proofs

// With CLOCK_GATE_WIRE the gate passes every edge, so that the proof has one
// clock. That is exact only for registers whose fan-in holds no gated
// register, which the cone check with the latch model shows first.
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

`ifdef CLOCK_GATE_WIRE
    assign GCLK = CLK;
`else
    logic enable_latch;
    always_latch begin
        if (!CLK) enable_latch = ENA | SE;
    end
    assign GCLK = CLK & enable_latch;
`endif

endmodule
