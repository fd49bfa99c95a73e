// ------------------------------------------------------------------
// scan_cells.v : clock gate and lockup latch models for scan shift
// ------------------------------------------------------------------

`timescale 1ns/1ps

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

// Transparent while GATE_N is low, cleared by RESET_B
module sg13g2_dllrq_1 (
    input  D,
    input  GATE_N,
    input  RESET_B,
    output Q
);

    reg state;

    always @(D or GATE_N or RESET_B)
        if (!RESET_B)     state = 1'b0;
        else if (!GATE_N) state = D;

    assign Q = state;

endmodule
