// ------------------------------------------------------------------
// scan_shift_tb.sv : shift through every chain of the gate netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int      CHAINS = 8;
    localparam realtime PERIOD = 40.0;

    logic             scan_clk   = 1'b0;
    logic             scan_en    = 1'b1;
    logic             test_mode  = 1'b1;
    logic             core_rst_n = 1'b1;
    logic             cfg_rst_n  = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional clocks held low
    scan_shift_dut dut (
        .core_clk   (1'b0),
        .cfg_clk    (1'b0),
        .scan_clk   (scan_clk),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------
    // Chains and patterns
    // ------------------------------------------------------------------

    int length   [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int cycles;
    logic [CHAINS-1:0] pattern [];

    // Each chain first takes a 0011 flush of its own length, then
    // pseudo-random bits from a seed of its own
    task automatic make_patterns();
        logic [31:0]       state [CHAINS];
        logic [CHAINS-1:0] word;
        pattern = new[cycles];
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (t < length[chain]) begin
                    word[chain] = (t % 4) >= 2;
                end else begin
                    state[chain] ^= state[chain] << 13;
                    state[chain] ^= state[chain] >> 17;
                    state[chain] ^= state[chain] << 5;
                    word[chain] = state[chain][0];
                end
            end
            pattern[t] = word;
        end
    endtask

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    int compared   [CHAINS];
    int mismatches [CHAINS];
    int unknowns   [CHAINS];
    int first_bad  [CHAINS];

    // The bit driven ahead of rising edge i reaches the last flop at edge
    // i + length - 1, so after edge t scan_out holds bit t - length + 1
    task automatic check_outputs(int t);
        int index;
        logic expected;
        logic [CHAINS-1:0] word;
        for (int chain = 0; chain < CHAINS; chain++) begin
            index = t - length[chain] + 1;
            if (index >= 0) begin
                word     = pattern[index];
                expected = word[chain] ^ inverted[chain];
                compared[chain]++;
                if ($isunknown(scan_out[chain])) unknowns[chain]++;
                else if (scan_out[chain] !== expected) mismatches[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (unknowns[chain] + mismatches[chain] <= 3)
                        $display("FAIL chain %0d bit %0d: scan_out is %b, expected %b", chain, index,
                                 scan_out[chain], expected);
                    if (first_bad[chain] < 0) first_bad[chain] = index;
                end
            end
        end
    endtask

    initial begin
        int failed;
        int traced;
        int polarity;
        string first;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), polarity) || traced < 1) begin
                $display("FAIL chain %0d: no traced length", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain]   = traced;
            inverted[chain] = polarity;
            if (traced > longest) longest = traced;
            first_bad[chain] = -1;
        end
        cycles = 3 * longest;
        make_patterns();

        // scan_en settles through its tree with every clock low
        #(2 * PERIOD);

        for (int t = 0; t < cycles; t++) begin
            scan_in = pattern[t];
            #(PERIOD / 4) scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
            #(PERIOD / 4);
            check_outputs(t);
        end

        // ------------------------------------------------------------------
        // Result
        // ------------------------------------------------------------------

        $display("%-6s %7s %9s %10s %8s %10s", "chain", "length", "compared", "mismatches", "unknown",
                 "first bad");
        for (int chain = 0; chain < CHAINS; chain++) begin
            first = "-";
            if (first_bad[chain] >= 0) first = $sformatf("%0d", first_bad[chain]);
            $display("%-6d %7d %9d %10d %8d %10s", chain, length[chain], compared[chain],
                     mismatches[chain], unknowns[chain], first);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] || unknowns[chain]) begin
                failed++;
                $display("FAIL chain %0d: %0d of %0d bits differ and %0d are unknown", chain,
                         mismatches[chain], compared[chain], unknowns[chain]);
            end
        end
        $display("Shifted %0d cycles of scan_clk at %0.1f ns", cycles, PERIOD);
        if (failed) $display("SCAN SHIFT FAIL");
        else        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
