// ------------------------------------------------------------------
// four_state_tb.sv : unknown control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    parameter int FLOWS = 8;

    localparam realtime     PERIOD        = 8.51;
    localparam int          RESET_CYCLES  = 8;
    localparam int          SETTLE_CYCLES = 512;
    localparam int          AFTER_CYCLES  = 512;
    localparam int          AXI_TIMEOUT   = 200;
    localparam logic [31:0] ID_VALUE      = 32'hCDDE_0100;
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] FLOWS_COUNT   = 12'h018;
    localparam logic [11:0] FLOW_DELAY    = 12'h404;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clk   = 1'b0;
    logic cfg_clk    = 1'b0;
    logic scan_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n  = 1'b0;

    // cfg_clk toggles on every rising edge of core_clk
    always begin
        #(PERIOD / 2) core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(PERIOD / 2) core_clk = 1'b0;
    end

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;
    logic [7:0]  scan_out;

    logic        in_valid      = 1'b0;
    logic [2:0]  in_member     = '0;
    logic [11:0] in_mfi        = '0;
    logic [7:0]  in_sq         = '0;
    logic [31:0] in_data       = '0;
    logic        slot_valid    = 1'b0;
    logic [2:0]  slot_member   = '0;
    logic        eg_valid;
    logic [31:0] eg_data;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr  = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_bvalid;
    logic        s_axi_bready  = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr  = '0;
    logic        s_axi_rvalid;
    logic        s_axi_rready  = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    cockle_dde #(.FLOWS (FLOWS)) dut (.*);

    // ------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------

    localparam int PORTS = 9;

    int      unknown    [PORTS];
    int      nonzero    [PORTS];
    realtime first_seen [PORTS];

    int      samples      = 0;
    int      reset_checks = 0;
    int      rdata_checks = 0;
    int      failures     = 0;
    bit      checking     = 1'b0;
    bit      in_reset     = 1'b1;
    string   phase        = "reset";

    function automatic string port_name(int port);
        case (port)
            0: return "eg_valid";
            1: return "s_axi_awready";
            2: return "s_axi_wready";
            3: return "s_axi_bvalid";
            4: return "s_axi_bresp";
            5: return "s_axi_arready";
            6: return "s_axi_rvalid";
            7: return "s_axi_rresp";
            default: return "scan_out";
        endcase
    endfunction

    function automatic int port_width(int port);
        case (port)
            4, 7:    return 2;
            8:       return 8;
            default: return 1;
        endcase
    endfunction

    function automatic logic [7:0] port_value(int port);
        case (port)
            0: return 8'(eg_valid);
            1: return 8'(s_axi_awready);
            2: return 8'(s_axi_wready);
            3: return 8'(s_axi_bvalid);
            4: return 8'(s_axi_bresp);
            5: return 8'(s_axi_arready);
            6: return 8'(s_axi_rvalid);
            7: return 8'(s_axi_rresp);
            default: return scan_out;
        endcase
    endfunction

    function automatic string bits_of(int port, logic [7:0] value);
        string text = "";
        for (int bit_index = port_width(port) - 1; bit_index >= 0; bit_index--)
            text = {text, $sformatf("%b", value[bit_index])};
        return text;
    endfunction

    // Ports whose value in reset the specification gives as 0
    function automatic bit zero_in_reset(int port);
        return port != 4 && port != 7;
    endfunction

    // Every port is sampled in the middle of each core_clk cycle, away
    // from the edges of both clocks
    task automatic sample_ports();
        logic [7:0] value;
        for (int port = 0; port < PORTS; port++) begin
            value = port_value(port);
            if ($isunknown(value)) begin
                if (unknown[port] == 0) begin
                    first_seen[port] = $realtime;
                    $display("FAIL %s is %s at %0.2f ns (%s)", port_name(port), bits_of(port, value),
                             $realtime, phase);
                end
                unknown[port]++;
            end else if (in_reset && zero_in_reset(port) && value != 0) begin
                if (nonzero[port] == 0)
                    $display("FAIL %s is %s in reset at %0.2f ns", port_name(port), bits_of(port, value),
                             $realtime);
                nonzero[port]++;
            end
        end
        if (in_reset) reset_checks++;
        else          samples++;

        if (s_axi_rvalid === 1'b1) begin
            rdata_checks++;
            if ($isunknown(s_axi_rdata)) begin
                $display("FAIL s_axi_rdata is %h with s_axi_rvalid at %0.2f ns", s_axi_rdata, $realtime);
                failures++;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite transfers
    // ------------------------------------------------------------------

    // Inputs change on the falling edge of cfg_clk. A ready seen there was
    // raised by the last rising edge and takes the transfer at the next one.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             output logic [1:0] response);
        int waited;
        @(negedge cfg_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        for (waited = 0; s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT; waited++)
            @(negedge cfg_clk);
        @(negedge cfg_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b1;
        for (; s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT; waited++)
            @(negedge cfg_clk);
        response = s_axi_bresp;
        @(negedge cfg_clk);
        s_axi_bready = 1'b0;
        if (waited >= AXI_TIMEOUT) begin
            $display("FAIL write to 0x%03h had no response in %0d cfg_clk cycles", address, AXI_TIMEOUT);
            failures++;
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response);
        int waited;
        @(negedge cfg_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        for (waited = 0; s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT; waited++)
            @(negedge cfg_clk);
        @(negedge cfg_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
        for (; s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT; waited++)
            @(negedge cfg_clk);
        data     = s_axi_rdata;
        response = s_axi_rresp;
        @(negedge cfg_clk);
        s_axi_rready = 1'b0;
        if (waited >= AXI_TIMEOUT) begin
            $display("FAIL read of 0x%03h had no response in %0d cfg_clk cycles", address, AXI_TIMEOUT);
            failures++;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial forever begin
        @(negedge core_clk);
        if (checking) sample_ports();
    end

    initial begin
        logic [31:0] data;
        logic [1:0]  response;

        // Both resets low from power-up for the specification's minimum.
        // Outputs are left unchecked for the first half, while the reset
        // passes through the synchronizers.
        repeat (RESET_CYCLES / 2) @(posedge cfg_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge cfg_clk);
        @(negedge core_clk);
        #(PERIOD / 4);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        in_reset   = 1'b0;
        phase      = "after reset";

        repeat (SETTLE_CYCLES) @(posedge core_clk);

        phase = "register transfers";
        axi_read(ID, data, response);
        if (data !== ID_VALUE || response !== 2'b00) begin
            $display("FAIL ID reads %h with response %b", data, response);
            failures++;
        end
        axi_read(FLOWS_COUNT, data, response);
        if (data !== FLOWS || response !== 2'b00) begin
            $display("FAIL FLOWS reads %h with response %b", data, response);
            failures++;
        end
        axi_write(FLOW_DELAY, 32'h0000_2DE6, response);
        if (response !== 2'b00) begin
            $display("FAIL write to FLOW_DELAY has response %b", response);
            failures++;
        end
        axi_read(FLOW_DELAY, data, response);
        if (data !== 32'h0000_2DE6 || response !== 2'b00) begin
            $display("FAIL FLOW_DELAY reads %h with response %b", data, response);
            failures++;
        end

        phase = "after the transfers";
        repeat (AFTER_CYCLES) @(posedge core_clk);
        @(negedge core_clk);

        // ------------------------------------------------------------------
        // Result
        // ------------------------------------------------------------------

        $display("%-14s %8s %8s %10s", "port", "unknown", "nonzero", "first");
        for (int port = 0; port < PORTS; port++) begin
            if (unknown[port])
                $display("%-14s %8d %8d %10.2f", port_name(port), unknown[port], nonzero[port],
                         first_seen[port]);
            else
                $display("%-14s %8d %8d %10s", port_name(port), unknown[port], nonzero[port], "-");
            if (unknown[port] || nonzero[port]) failures++;
        end
        $display("Checked %0d ports in %0d core_clk cycles in reset and %0d after it, s_axi_rdata in %0d",
                 PORTS, reset_checks, samples, rdata_checks);
        if (failures) $display("FOUR STATE FAIL");
        else          $display("FOUR STATE PASS");
        $finish;
    end

endmodule
