// Clock gate cell models

// Latch the enable while CLK is low, so a change on the high phase never glitches GCLK
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK) enable = GATE;

    assign GCLK = CLK & enable;

endmodule
