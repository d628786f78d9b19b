// Model of the kit's integrated clock gate, which Liberty describes only by a state table
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

// The region gates of the top, sized up by the flow
module ICGx4_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
