// ------------------------------------------------------------------
// four_state_cells.v : kit cells of the RTL for four-state runs
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sg13g2_mux2_1 (
    input  A0,
    input  A1,
    input  S,
    output X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
    input  A0,
    input  A1,
    input  S,
    output X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_and2_1 (
    input  A,
    input  B,
    output X
);

    assign X = A & B;

endmodule

// Enable latched while CLK is low, SCE forces the clock through
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
