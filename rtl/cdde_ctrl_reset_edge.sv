// ------------------------------------------------------------------
// cdde_ctrl_reset_edge.sv : clock-edge-aligned copy of a domain reset
// ------------------------------------------------------------------

module cdde_ctrl_reset_edge (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_edge_n
);

    logic copy;

    // The copy has no reset of its own and follows rst_in_n one edge later.
    // rst_in_n falls at any moment, so this flop can go metastable, and its
    // readers therefore sample it at clock edges and never use it as an
    // asynchronous clear.
    always_ff @(posedge clk)
        copy <= rst_in_n;

    sg13g2_mux2_1 bypass (
        .A0 (copy),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_edge_n)
    );

endmodule
