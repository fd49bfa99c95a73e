// ------------------------------------------------------------------
// cdde_ctrl_tb.sv : AXI slave and register file testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cdde_ctrl_tb;

    parameter int FLOWS = 16;

    localparam realtime     PERIOD      = 8.51;
    localparam int          CONFIG_BITS = 42 + 47 * FLOWS;
    localparam logic [1:0]  OKAY        = 2'b00;
    localparam logic [1:0]  SLVERR      = 2'b10;
    localparam int          RESET_LONG  = 16;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic cfg_clk  = 1'b0;
    logic core_rst_n;
    logic cfg_rst_n;

    // Rising edges of cfg_clk fall on every second core_clk rising edge
    initial begin
        #(PERIOD);
        forever begin
            core_clk = 1'b1;
            #(PERIOD / 2);
            core_clk = 1'b0;
            #(PERIOD / 2);
        end
    end

    initial begin
        #(PERIOD);
        forever begin
            cfg_clk = 1'b1;
            #(PERIOD);
            cfg_clk = 1'b0;
            #(PERIOD);
        end
    end

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic        core_rst_sync_n;
    logic        core_rst_edge_n;
    logic        cfg_rst_sync_n;
    logic        cfg_rst_edge_n;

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

    logic        request_toggle;
    logic [11:2] request_address;
    logic        request_write;
    logic [23:0] request_data;
    logic [2:0]  request_strobe;
    logic        acknowledge_toggle;
    logic [31:0] acknowledge_data;

    logic                cfg_ingress_enable;
    logic                cfg_egress_enable;
    logic [7:0]          cfg_ingress_members;
    logic [7:0]          cfg_egress_members;
    logic [23:0]         cfg_egress_sq;
    logic                cfg_realign;
    logic [FLOWS-1:0]    cfg_flow_enable;
    logic [17*FLOWS-1:0] cfg_flow_delay;
    logic [8*FLOWS-1:0]  cfg_flow_hold_n;
    logic [4*FLOWS-1:0]  cfg_flow_hold_k;
    logic [17*FLOWS-1:0] cfg_flow_hold_limit;
    logic                cfg_ring_peak_clear;

    logic        status_aligned     = 1'b0;
    logic        status_sq_invalid  = 1'b0;
    logic [1:0]  status_delineation = '0;
    logic [19:0] status_time        = '0;
    logic [11:0] status_ring_level  = '0;
    logic [11:0] status_ring_peak   = '0;

    logic        event_frame_in       = 1'b0;
    logic [4:0]  event_frame_in_flow  = '0;
    logic        event_frame_out      = 1'b0;
    logic [4:0]  event_frame_out_flow = '0;
    logic [9:0]  event_single         = '0;

    cdde_reset_sync core_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_sync_n)
    );

    cdde_ctrl_reset_edge core_edge (
        .clk        (core_clk),
        .rst_in_n   (core_rst_sync_n),
        .test_mode  (1'b0),
        .rst_edge_n (core_rst_edge_n)
    );

    cdde_reset_sync cfg_sync (
        .clk       (cfg_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (1'b0),
        .rst_out_n (cfg_rst_sync_n)
    );

    cdde_ctrl_reset_edge cfg_edge (
        .clk        (cfg_clk),
        .rst_in_n   (cfg_rst_sync_n),
        .test_mode  (1'b0),
        .rst_edge_n (cfg_rst_edge_n)
    );

    cdde_axi_slave slave (
        .clk                (cfg_clk),
        .rst_n              (cfg_rst_sync_n),
        .rst_edge_n         (cfg_rst_edge_n),
        .scan_en            (1'b0),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data),
        .core_rst_edge_n    (core_rst_edge_n)
    );

    cdde_regfile #(
        .FLOWS (FLOWS)
    ) regfile (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .rst_edge_n           (core_rst_edge_n),
        .scan_en              (1'b0),
        .request_toggle       (request_toggle),
        .request_address      (request_address),
        .request_write        (request_write),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .acknowledge_toggle   (acknowledge_toggle),
        .acknowledge_data     (acknowledge_data),
        .cfg_rst_edge_n       (cfg_rst_edge_n),
        .cfg_ingress_enable   (cfg_ingress_enable),
        .cfg_egress_enable    (cfg_egress_enable),
        .cfg_ingress_members  (cfg_ingress_members),
        .cfg_egress_members   (cfg_egress_members),
        .cfg_egress_sq        (cfg_egress_sq),
        .cfg_realign          (cfg_realign),
        .cfg_flow_enable      (cfg_flow_enable),
        .cfg_flow_delay       (cfg_flow_delay),
        .cfg_flow_hold_n      (cfg_flow_hold_n),
        .cfg_flow_hold_k      (cfg_flow_hold_k),
        .cfg_flow_hold_limit  (cfg_flow_hold_limit),
        .cfg_ring_peak_clear  (cfg_ring_peak_clear),
        .status_aligned       (status_aligned),
        .status_sq_invalid    (status_sq_invalid),
        .status_delineation   (status_delineation),
        .status_time          (status_time),
        .status_ring_level    (status_ring_level),
        .status_ring_peak     (status_ring_peak),
        .event_frame_in       (event_frame_in),
        .event_frame_in_flow  (event_frame_in_flow),
        .event_frame_out      (event_frame_out),
        .event_frame_out_flow (event_frame_out_flow),
        .event_idle_out       (event_single[2]),
        .event_drop_header    (event_single[3]),
        .event_drop_flow      (event_single[4]),
        .event_drop_space     (event_single[5]),
        .event_drop_cut       (event_single[6]),
        .event_hec_error      (event_single[7]),
        .event_realign        (event_single[8]),
        .event_slot_error     (event_single[9])
    );

    // ------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------

    logic                m_ingress_enable;
    logic                m_egress_enable;
    logic [7:0]          m_ingress_members;
    logic [7:0]          m_egress_members;
    logic [23:0]         m_egress_sq;
    logic [FLOWS-1:0]    m_flow_enable;
    logic [17*FLOWS-1:0] m_flow_delay;
    logic [8*FLOWS-1:0]  m_flow_hold_n;
    logic [4*FLOWS-1:0]  m_flow_hold_k;
    logic [17*FLOWS-1:0] m_flow_hold_limit;
    logic [31:0]         m_counter [10];
    logic [31:0]         m_flow_in [FLOWS];
    logic [31:0]         m_flow_out [FLOWS];

    int errors = 0;
    int checks = 0;

    function automatic void fail(input string message);
        errors++;
        $display("FAIL %0t ns: %s", $realtime, message);
    endfunction

    function automatic void model_clear_config();
        m_ingress_enable  = 1'b0;
        m_egress_enable   = 1'b0;
        m_ingress_members = '0;
        m_egress_members  = '0;
        m_egress_sq       = '0;
        m_flow_enable     = '0;
        m_flow_delay      = '0;
        m_flow_hold_n     = '0;
        m_flow_hold_k     = '0;
        m_flow_hold_limit = '0;
    endfunction

    function automatic void model_clear_counters();
        for (int n = 0; n < 10; n++)
            m_counter[n] = '0;
        for (int f = 0; f < FLOWS; f++) begin
            m_flow_in[f]  = '0;
            m_flow_out[f] = '0;
        end
    endfunction

    function automatic logic [CONFIG_BITS-1:0] model_config();
        return {m_ingress_enable, m_egress_enable, m_ingress_members, m_egress_members, m_egress_sq,
                m_flow_enable, m_flow_delay, m_flow_hold_n, m_flow_hold_k, m_flow_hold_limit};
    endfunction

    function automatic logic [CONFIG_BITS-1:0] design_config();
        return {cfg_ingress_enable, cfg_egress_enable, cfg_ingress_members, cfg_egress_members, cfg_egress_sq,
                cfg_flow_enable, cfg_flow_delay, cfg_flow_hold_n, cfg_flow_hold_k, cfg_flow_hold_limit};
    endfunction

    function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] result;
        for (int b = 0; b < 4; b++)
            result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
        return result;
    endfunction

    // Register map
    function automatic int flow_of(input logic [11:0] address);
        return int'(address[9:4]);
    endfunction

    function automatic logic [31:0] expected_read(input logic [11:0] address);
        logic [11:0] a;
        int          f;
        a = {address[11:2], 2'b00};
        f = flow_of(a);
        if (a == 12'h000) return 32'hCDDE_0100;
        if (a == 12'h004) return {30'd0, m_egress_enable, m_ingress_enable};
        if (a == 12'h008) return {24'd0, m_ingress_members};
        if (a == 12'h00C) return {24'd0, m_egress_members};
        if (a == 12'h010) return {8'd0, m_egress_sq};
        if (a == 12'h014) return {28'd0, status_sq_invalid, status_delineation, status_aligned};
        if (a == 12'h018) return FLOWS;
        if (a == 12'h01C) return {12'd0, status_time};
        if (a == 12'h020) return {20'd0, status_ring_level};
        if (a == 12'h024) return {20'd0, status_ring_peak};
        if (a >= 12'h040 && a <= 12'h064) return m_counter[int'(a[6:2]) - 16];
        if (a[11:10] == 2'b01 && f < FLOWS) begin
            case (a[3:2])
                2'd0:    return {31'd0, m_flow_enable[f]};
                2'd1:    return {15'd0, m_flow_delay[17*f +: 17]};
                2'd2:    return {20'd0, m_flow_hold_k[4*f +: 4], m_flow_hold_n[8*f +: 8]};
                default: return {15'd0, m_flow_hold_limit[17*f +: 17]};
            endcase
        end
        if (a[11:10] == 2'b10 && f < FLOWS && a[3:2] == 2'd0) return m_flow_in[f];
        if (a[11:10] == 2'b10 && f < FLOWS && a[3:2] == 2'd1) return m_flow_out[f];
        return 32'd0;
    endfunction

    function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [11:0] a;
        int          f;
        logic [31:0] word;
        a = {address[11:2], 2'b00};
        f = flow_of(a);
        word = merge(expected_read(a), data, strobe);
        if (a == 12'h004) {m_egress_enable, m_ingress_enable} = word[1:0];
        if (a == 12'h008) m_ingress_members = word[7:0];
        if (a == 12'h00C) m_egress_members = word[7:0];
        if (a == 12'h010) m_egress_sq = word[23:0];
        if (a[11:10] == 2'b01 && f < FLOWS) begin
            case (a[3:2])
                2'd0:    m_flow_enable[f] = word[0];
                2'd1:    m_flow_delay[17*f +: 17] = word[16:0];
                2'd2:    {m_flow_hold_k[4*f +: 4], m_flow_hold_n[8*f +: 8]} = word[11:0];
                default: m_flow_hold_limit[17*f +: 17] = word[16:0];
            endcase
        end
    endfunction

    function automatic bit is_writable(input logic [11:0] address);
        logic [11:0] a;
        a = {address[11:2], 2'b00};
        if (a == 12'h004 || a == 12'h008 || a == 12'h00C || a == 12'h010) return 1'b1;
        return a[11:10] == 2'b01 && flow_of(a) < FLOWS;
    endfunction

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------

    int       realign_pulses = 0;
    int       peak_pulses    = 0;
    int       core_edges     = 100;
    int       cfg_edges      = 100;
    realtime  core_fall_time = 0;
    int       late_accepts   = 0;
    bit       write_open     = 1'b0;
    bit       read_open      = 1'b0;
    logic     last_bvalid    = 1'b0;
    logic     last_bready    = 1'b0;
    logic [1:0]  last_bresp  = '0;
    logic     last_rvalid    = 1'b0;
    logic     last_rready    = 1'b0;
    logic [1:0]  last_rresp  = '0;
    logic [31:0] last_rdata  = '0;

    // Pulses are counted on their own edges, so a pulse cut short by a
    // core reset still counts
    always @(posedge cfg_realign)
        realign_pulses++;

    always @(posedge cfg_ring_peak_clear)
        peak_pulses++;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            core_edges = 0;
        else if (core_edges < 100)
            core_edges++;
    end

    always @(negedge core_rst_n)
        core_fall_time = $realtime;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            cfg_edges = 0;
        else if (cfg_edges < 100)
            cfg_edges++;
    end

    // Port rules, checked on the falling edge where every port is settled
    always @(negedge cfg_clk) begin
        if ((!cfg_rst_n || cfg_edges < 3) && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
            fail($sformatf("AXI ready or valid not 0 after %0d cfg edges of a cfg reset", cfg_edges));

        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
            if (!core_rst_n && $realtime + PERIOD - core_fall_time > 3 * PERIOD)
                fail("transfer accepted long after core reset asserted");
            if (!core_rst_n)
                late_accepts++;
            if (core_rst_n && core_edges + 1 < 3)
                fail("transfer accepted before the third core edge after core reset");
        end

        if (s_axi_awvalid && s_axi_awready && !(s_axi_wvalid && s_axi_wready))
            fail("write address taken without write data");

        if (s_axi_bvalid && !write_open)
            fail("write response without a write");
        if (s_axi_rvalid && !read_open)
            fail("read response without a read");

        if (cfg_rst_n && !abort && last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp))
            fail("write response changed before it was taken");
        if (cfg_rst_n && !abort && last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata))
            fail("read response changed before it was taken");

        last_bvalid = s_axi_bvalid;
        last_bready = s_axi_bready;
        last_bresp  = s_axi_bresp;
        last_rvalid = s_axi_rvalid;
        last_rready = s_axi_rready;
        last_rresp  = s_axi_rresp;
        last_rdata  = s_axi_rdata;
    end

    // ------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------

    bit      abort       = 1'b0;
    int      ready_odds  = 100;
    realtime accept_time = 0;

    task automatic wait_cfg(input int cycles);
        repeat (cycles) @(posedge cfg_clk);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    function automatic logic pick_ready();
        return ($urandom % 100) < ready_odds;
    endfunction

    // The master drives and samples on the falling edge of cfg_clk, so a
    // handshake seen there is taken by the slave on the next rising edge.
    // Status: 0 complete, 1 aborted by a cfg reset, 2 timed out
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output int status);
        int count;
        response    = 2'bxx;
        status      = 0;
        count       = 0;
        accept_time = 0;
        @(negedge cfg_clk);
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        write_open    = 1'b1;
        forever begin
            if (s_axi_awvalid && s_axi_awready) begin
                @(posedge cfg_clk);
                if (!abort)
                    accept_time = $realtime;
                @(negedge cfg_clk);
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
            end
            if (abort)
                status = 1;
            else if (++count > 200)
                status = 2;
            if (status != 0 || accept_time > 0)
                break;
            @(negedge cfg_clk);
        end
        count = 0;
        while (status == 0) begin
            s_axi_bready = pick_ready();
            if (s_axi_bvalid && s_axi_bready) begin
                response = s_axi_bresp;
                @(posedge cfg_clk);
                @(negedge cfg_clk);
                if (abort)
                    status = 1;
                break;
            end
            @(negedge cfg_clk);
            if (abort)
                status = 1;
            else if (++count > 200)
                status = 2;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        write_open    = 1'b0;
        if (status == 2)
            fail($sformatf("write to 0x%03h timed out", address));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int status);
        int count;
        data     = 'x;
        response    = 2'bxx;
        status      = 0;
        count       = 0;
        accept_time = 0;
        @(negedge cfg_clk);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        read_open     = 1'b1;
        forever begin
            if (s_axi_arvalid && s_axi_arready) begin
                @(posedge cfg_clk);
                if (!abort)
                    accept_time = $realtime;
                @(negedge cfg_clk);
                s_axi_arvalid = 1'b0;
            end
            if (abort)
                status = 1;
            else if (++count > 200)
                status = 2;
            if (status != 0 || accept_time > 0)
                break;
            @(negedge cfg_clk);
        end
        count = 0;
        while (status == 0) begin
            s_axi_rready = pick_ready();
            if (s_axi_rvalid && s_axi_rready) begin
                data     = s_axi_rdata;
                response = s_axi_rresp;
                @(posedge cfg_clk);
                @(negedge cfg_clk);
                if (abort)
                    status = 1;
                break;
            end
            @(negedge cfg_clk);
            if (abort)
                status = 1;
            else if (++count > 200)
                status = 2;
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        read_open     = 1'b0;
        if (status == 2)
            fail($sformatf("read of 0x%03h timed out", address));
    endtask

    // Checked accesses against the model
    task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [1:0] response;
        int         status;
        int         realign_before;
        int         peak_before;
        realign_before = realign_pulses;
        peak_before    = peak_pulses;
        axi_write(address, data, strobe, response, status);
        model_write(address, data, strobe);
        wait_core(4);
        checks++;
        if (status != 0 || response != OKAY)
            fail($sformatf("write 0x%03h: status %0d response %b", address, status, response));
        if (design_config() !== model_config())
            fail($sformatf("write 0x%03h data 0x%08h strobe %b: configuration differs from the model", address, data, strobe));
        if (realign_pulses - realign_before != ({address[11:2], 2'b00} == 12'h008 ? 1 : 0))
            fail($sformatf("write 0x%03h: %0d realign pulses", address, realign_pulses - realign_before));
        if (peak_pulses - peak_before != ({address[11:2], 2'b00} == 12'h024 ? 1 : 0))
            fail($sformatf("write 0x%03h: %0d ring peak clear pulses", address, peak_pulses - peak_before));
    endtask

    task automatic read_checked(input logic [11:0] address);
        logic [31:0] data;
        logic [1:0]  response;
        int          status;
        axi_read(address, data, response, status);
        checks++;
        if (status != 0 || response != OKAY)
            fail($sformatf("read 0x%03h: status %0d response %b", address, status, response));
        else if (data !== expected_read(address))
            fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected_read(address)));
    endtask

    // ------------------------------------------------------------------
    // Event traffic
    // ------------------------------------------------------------------

    bit events_on = 1'b0;

    always @(negedge core_clk) begin
        if (events_on && core_rst_n) begin
            logic [9:0] single;
            logic [4:0] in_flow;
            logic [4:0] out_flow;
            single   = 10'($urandom) & 10'($urandom);
            in_flow  = 5'($urandom % FLOWS);
            out_flow = 5'($urandom % FLOWS);
            event_single         = single;
            event_frame_in       = single[0];
            event_frame_in_flow  = in_flow;
            event_frame_out      = single[1];
            event_frame_out_flow = out_flow;
            for (int n = 0; n < 10; n++)
                if (single[n])
                    m_counter[n] = m_counter[n] + 1;
            if (single[0])
                m_flow_in[int'(in_flow)] = m_flow_in[int'(in_flow)] + 1;
            if (single[1])
                m_flow_out[int'(out_flow)] = m_flow_out[int'(out_flow)] + 1;
        end else begin
            event_single    = '0;
            event_frame_in  = 1'b0;
            event_frame_out = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Reset trials
    // ------------------------------------------------------------------

    typedef enum int {CFG_ONLY, CORE_ONLY, BOTH} domain_t;

    function automatic string domain_name(input domain_t domain);
        case (domain)
            CFG_ONLY:  return "cfg ";
            CORE_ONLY: return "core";
            default:   return "both";
        endcase
    endfunction

    // Resets are asserted at a time given in core_clk cycles after the
    // rising edge before the transfer is offered, away from any clock edge.
    task automatic reset_pulse(input domain_t domain, input realtime delay);
        #(delay);
        if (domain != CORE_ONLY) begin
            abort = 1'b1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_arvalid = 1'b0;
            s_axi_bready  = 1'b0;
            s_axi_rready  = 1'b0;
            cfg_rst_n     = 1'b0;
        end
        if (domain != CFG_ONLY)
            core_rst_n = 1'b0;
        #(RESET_LONG * PERIOD);
        if (domain != CORE_ONLY)
            cfg_rst_n = 1'b1;
        if (domain != CFG_ONLY)
            core_rst_n = 1'b1;
    endtask

    task automatic reset_trial(input domain_t domain, input bit write, input int offset, input logic [11:0] target,
                               input bit toggle_parity);
        logic [CONFIG_BITS-1:0] old_config;
        logic [CONFIG_BITS-1:0] new_config;
        logic [CONFIG_BITS-1:0] snapshot;
        logic [31:0]            old_value;
        logic [31:0]            new_value;
        logic [31:0]            data;
        logic [31:0]            post_value;
        logic [1:0]             response;
        logic [1:0]             post_response;
        int                     status;
        int                     post_status;
        int                     realign_before;
        int                     pulses;
        realtime                start;
        realtime                reset_time;
        realtime                release_time;
        realtime                trial_accept;
        logic                   start_toggle;
        string                  outcome;
        string                  effect;
        bit                     accepted_after;

        // Random start state, with the request toggle at 0 or 1
        write_checked(target, $urandom, 4'hF);
        if (toggle_parity)
            read_checked(target);
        for (int n = 0; n < 3; n++)
            write_checked({2'b01, 6'($urandom % FLOWS), 2'($urandom), 2'b00}, $urandom, 4'hF);
        old_value = expected_read(target);
        do
            new_value = $urandom;
        while ((new_value & expected_read_mask(target)) == (old_value & expected_read_mask(target)));
        old_config = model_config();
        model_write(target, new_value, 4'hF);
        new_config = model_config();
        model_write(target, old_value, 4'hF);

        // Transfer with a reset in its way
        wait_cfg(1);
        start_toggle   = request_toggle;
        start          = $realtime;
        reset_time     = start + (offset + 0.3) * PERIOD;
        release_time   = reset_time + RESET_LONG * PERIOD;
        realign_before = realign_pulses;
        late_accepts   = 0;
        accept_time    = 0;
        abort          = 1'b0;
        fork
            reset_pulse(domain, (offset + 0.3) * PERIOD);
        join_none
        if (write)
            axi_write(target, new_value, 4'hF, response, status);
        else
            axi_read(target, data, response, status);
        if ($realtime < release_time)
            #(release_time - $realtime);
        abort          = 1'b0;
        trial_accept   = accept_time;
        accepted_after = status == 0 && trial_accept > release_time;
        snapshot       = design_config();

        // Access in the first cycle after the reset ends
        post_value = $urandom;
        axi_write(12'h00C, post_value, 4'hF, post_response, post_status);
        if (post_status != 0 || post_response != OKAY)
            fail($sformatf("%s reset at +%0d: first access after the reset gave status %0d response %b",
                           domain_name(domain), offset, post_status, post_response));
        wait_core(24);
        pulses = realign_pulses - realign_before;

        // Outcome
        checks++;
        if (domain == CFG_ONLY) begin
            if (snapshot !== old_config && snapshot !== new_config)
                fail($sformatf("cfg reset at +%0d: configuration is neither the old nor the new state", offset));
            if (snapshot === new_config)
                model_write(target, new_value, 4'hF);
            if (target == 12'h008 && write && pulses != int'(snapshot === new_config))
                fail("realign pulse count does not match the register");
        end else begin
            model_clear_config();
            model_clear_counters();
            if (!accepted_after && snapshot !== model_config())
                fail($sformatf("%s reset at +%0d: configuration not cleared", domain_name(domain), offset));
            if (write && accepted_after)
                model_write(target, new_value, 4'hF);
        end
        model_write(12'h00C, post_value, 4'hF);
        if (design_config() !== model_config())
            fail($sformatf("%s reset at +%0d, %s: configuration differs from the model",
                           domain_name(domain), offset, write ? "write" : "read"));
        read_checked(12'h00C);
        read_checked(target);

        if (pulses > 1)
            fail($sformatf("%s reset at +%0d: write performed %0d times", domain_name(domain), offset, pulses));
        if (domain == CORE_ONLY && status != 0)
            fail("core reset alone left the transfer without a response");
        if (!write && status == 0 && response == OKAY && !accepted_after && data !== old_value)
            fail($sformatf("read returned 0x%08h, expected 0x%08h", data, old_value));
        if (!write && status == 0 && response == OKAY && accepted_after && data !== 32'd0)
            fail($sformatf("read after core reset returned 0x%08h, expected 0", data));
        if (!write && status == 0 && response == SLVERR && data !== 32'd0)
            fail("read data not 0 with SLVERR");
        if (write && status == 0 && response == OKAY && target == 12'h008 && pulses != 1)
            fail("write answered OKAY but not performed");
        if (write && late_accepts > 0 && pulses != 0)
            fail("write accepted during core reset was performed");
        if (status == 0 && response !== OKAY && response !== SLVERR)
            fail("response neither OKAY nor SLVERR");

        if (status == 1)
            outcome = "no response (cfg reset)";
        else
            outcome = response == OKAY ? "OKAY" : "SLVERR";
        if (trial_accept == 0)
            outcome = {outcome, ", not accepted"};
        else if (accepted_after)
            outcome = {outcome, ", accepted after reset"};
        else
            outcome = {outcome, $sformatf(", accepted at +%0.0f", (trial_accept - start) / PERIOD)};
        if (!write)
            effect = "";
        else if (domain == CFG_ONLY)
            effect = snapshot === new_config ? ", performed" : ", not performed";
        else if (target == 12'h008)
            effect = pulses == 1 ? ", performed before the reset cleared it" : ", not performed";
        else
            effect = "";
        $display("OUTCOME %s %s %s toggle %0d reset at +%2d: %s%s", domain_name(domain), write ? "write" : "read ",
                 target == 12'h008 ? "members" : "flow   ", start_toggle, offset, outcome, effect);
    endtask

    function automatic logic [31:0] expected_read_mask(input logic [11:0] address);
        logic [CONFIG_BITS-1:0] saved;
        logic [31:0]            mask;
        saved = model_config();
        model_write(address, 32'hFFFF_FFFF, 4'hF);
        mask = expected_read(address);
        {m_ingress_enable, m_egress_enable, m_ingress_members, m_egress_members, m_egress_sq,
         m_flow_enable, m_flow_delay, m_flow_hold_n, m_flow_hold_k, m_flow_hold_limit} = saved;
        return mask;
    endfunction

    // ------------------------------------------------------------------
    // Metastable reset copies
    // ------------------------------------------------------------------

    // The reset falls in the setup window of an edge of the copy's clock.
    // The copy's first flop then gives a short low pulse after that edge,
    // settles at 1 and falls cleanly at the next edge. The force is
    // released just after that edge, when the flop holds 0 of its own.
    localparam realtime SETUP_WINDOW = 0.2;
    localparam realtime PULSE_DELAY  = 0.05;
    localparam realtime PULSE_WIDTH  = 2.0;

    task automatic cfg_copy_pulse();
        @(posedge cfg_clk);
        #(PULSE_DELAY);
        force cfg_edge.copy = 1'b0;
        #(PULSE_WIDTH);
        force cfg_edge.copy = 1'b1;
        @(posedge cfg_clk);
        #(PULSE_DELAY);
        release cfg_edge.copy;
    endtask

    task automatic core_copy_pulse();
        @(posedge core_clk);
        #(PULSE_DELAY);
        force core_edge.copy = 1'b0;
        #(PULSE_WIDTH);
        force core_edge.copy = 1'b1;
        @(posedge core_clk);
        #(PULSE_DELAY);
        release core_edge.copy;
    endtask

    // cfg reset alone with the slave idle, both toggles at parity, after a
    // write of target. The write must not be performed again.
    task automatic cfg_copy_trial(input logic [11:0] target, input bit parity);
        int realign_before;
        int peak_before;

        if (request_toggle == parity)
            read_checked(12'h000);
        write_checked(target, $urandom, 4'hF);
        if (request_toggle !== parity || acknowledge_toggle !== parity)
            fail($sformatf("bench: toggles %b and %b before the cfg copy pulse, expected %0d", request_toggle,
                           acknowledge_toggle, parity));
        wait_cfg(4);
        realign_before = realign_pulses;
        peak_before    = peak_pulses;

        @(posedge cfg_clk);
        #(2 * PERIOD - SETUP_WINDOW);
        abort     = 1'b1;
        cfg_rst_n = 1'b0;
        force cfg_edge.copy = 1'b1;
        cfg_copy_pulse();
        wait_core(RESET_LONG);
        cfg_rst_n = 1'b1;
        wait_cfg(4);
        abort = 1'b0;
        wait_core(24);

        checks++;
        if (realign_pulses != realign_before || peak_pulses != peak_before)
            fail($sformatf("cfg reset with a short pulse out of the reset copy, toggles at %0d: write to 0x%03h performed again (%0d realign and %0d ring peak clear pulses)",
                           parity, target, realign_pulses - realign_before, peak_pulses - peak_before));
        if (design_config() !== model_config())
            fail($sformatf("cfg reset with a short pulse out of the reset copy, toggles at %0d: configuration changed after a write to 0x%03h",
                           parity, target));
        write_checked(12'h00C, $urandom, 4'hF);
        read_checked(12'h00C);
        $display("OUTCOME cfg  copy pulse, toggles %0d, idle after a write to 0x%03h: %0d realign, %0d ring peak clear pulses",
                 parity, target, realign_pulses - realign_before, peak_pulses - peak_before);
    endtask

    // core reset alone in cycle c of a read, both toggles at parity before
    // it. Interface Table 6 gives SLVERR with data 0 for c = -3 to 3.
    task automatic core_copy_trial(input int cycle, input bit parity);
        logic [11:0] previous;
        logic [11:0] target;
        logic [31:0] old_data;
        logic [31:0] data;
        logic [1:0]  response;
        int          status;
        string       answer;
        string       note;

        // Last transfer a read of a nonzero value
        previous = 12'h404 + 12'(16 * ($urandom % FLOWS));
        target   = 12'h40C + 12'(16 * ($urandom % FLOWS));
        write_checked(previous, 32'h1_0000 | 32'($urandom), 4'hF);
        if (request_toggle == parity)
            write_checked(target, $urandom, 4'hF);
        read_checked(previous);
        old_data = expected_read(previous);
        if (request_toggle !== parity || acknowledge_toggle !== parity)
            fail($sformatf("bench: toggles %b and %b before the core copy pulse, expected %0d", request_toggle,
                           acknowledge_toggle, parity));
        wait_cfg(4);

        // Reset in the setup window of the core_clk edge that ends cycle c
        fork
            axi_read(target, data, response, status);
            begin
                wait (request_toggle !== parity);
                #((cycle + 1) * PERIOD - SETUP_WINDOW);
                core_rst_n = 1'b0;
                force core_edge.copy = 1'b1;
                core_copy_pulse();
                wait_core(RESET_LONG);
                core_rst_n = 1'b1;
            end
        join
        model_clear_config();
        model_clear_counters();
        wait_core(8);
        if (status != 0)
            answer = "no response";
        else
            answer = response == OKAY ? "OKAY" : "SLVERR";
        note = data === old_data ? " (the previous read's data)" : "";

        checks++;
        if (status != 0)
            fail($sformatf("core reset with a short pulse out of the reset copy in cycle %0d of a read: no response", cycle));
        else if (response !== SLVERR || data !== 32'd0)
            fail($sformatf("core reset with a short pulse out of the reset copy in cycle %0d of a read, toggles at %0d: answered %s with 0x%08h%s, expected SLVERR with 0",
                           cycle, parity, answer, data, note));
        if (design_config() !== model_config())
            fail($sformatf("core reset with a short pulse out of the reset copy in cycle %0d: configuration not cleared", cycle));
        write_checked(12'h00C, $urandom, 4'hF);
        read_checked(12'h00C);
        $display("OUTCOME core copy pulse, toggles %0d, read with reset in cycle %0d: %s, data 0x%08h", parity, cycle,
                 answer, data);
    endtask

    // ------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        int          status;
        int          seed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        model_clear_config();
        model_clear_counters();
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        wait_core(RESET_LONG);
        #(PERIOD / 3);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        wait_cfg(8);

        // Identity and status
        status_aligned     = 1'b1;
        status_sq_invalid  = 1'b1;
        status_delineation = 2'd2;
        status_time        = 20'hABCDE;
        status_ring_level  = 12'h5A5;
        status_ring_peak   = 12'hA5A;
        for (int a = 0; a < 12'h028; a += 4)
            read_checked(12'(a));

        // Every register: random value, full strobes, read back
        for (int a = 4; a < 12'h014; a += 4) begin
            write_checked(12'(a), $urandom, 4'hF);
            read_checked(12'(a));
        end
        for (int f = 0; f < FLOWS; f++)
            for (int r = 0; r < 4; r++) begin
                write_checked(12'h400 + 12'(16 * f + 4 * r), $urandom, 4'hF);
                read_checked(12'h400 + 12'(16 * f + 4 * r));
            end
        write_checked(12'h024, $urandom, 4'hF);
        write_checked(12'h024, 32'd0, 4'h0);
        write_checked(12'h008, 32'd0, 4'h0);
        $display("PHASE registers done, %0d errors", errors);

        // Byte strobes
        for (int s = 0; s < 16; s++) begin
            write_checked(12'h010, $urandom, 4'(s));
            read_checked(12'h010);
            write_checked(12'h404 + 12'(16 * (s % FLOWS)), $urandom, 4'(s));
            read_checked(12'h404 + 12'(16 * (s % FLOWS)));
            write_checked(12'h408 + 12'(16 * (s % FLOWS)), $urandom, 4'(s));
            read_checked(12'h408 + 12'(16 * (s % FLOWS)));
            write_checked(12'h40C + 12'(16 * (s % FLOWS)), $urandom, 4'(s));
            write_checked(12'h004, $urandom, 4'(s));
        end
        $display("PHASE strobes done, %0d errors", errors);

        // Unaligned addresses select the word
        write_checked(12'h00F, 32'h0000_00A5, 4'hF);
        read_checked(12'h00D);

        // Every word address: reads, then writes where no register is
        for (int a = 0; a < 4096; a += 4)
            read_checked(12'(a));
        for (int a = 0; a < 4096; a += 4)
            if (!is_writable(12'(a)) && a != 'h024 && a != 'h008)
                write_checked(12'(a), $urandom, 4'hF);
        $display("PHASE address map done, %0d errors", errors);

        // Counters
        events_on = 1'b1;
        wait_core(3000);
        events_on = 1'b0;
        wait_core(4);
        for (int a = 'h040; a <= 'h064; a += 4)
            read_checked(12'(a));
        for (int f = 0; f < FLOWS; f++) begin
            read_checked(12'h800 + 12'(16 * f));
            read_checked(12'h804 + 12'(16 * f));
        end

        // Reads while counting return a value within the counts around the access
        events_on = 1'b1;
        for (int n = 0; n < 20; n++) begin
            logic [31:0] low;
            low = m_counter[0];
            axi_read(12'h040, data, response, status);
            checks++;
            if (status != 0 || data < low || data > m_counter[0])
                fail($sformatf("FRAMES_IN read 0x%08h outside 0x%08h to 0x%08h", data, low, m_counter[0]));
        end
        events_on = 1'b0;
        wait_core(4);

        // Counter wrap
        @(negedge core_clk);
        regfile.global_counter[3].count = 32'hFFFF_FFFE;
        regfile.flow_frames_in[1]       = 32'hFFFF_FFFF;
        m_counter[3] = 32'hFFFF_FFFE;
        m_flow_in[1] = 32'hFFFF_FFFF;
        read_checked(12'h04C);
        read_checked(12'h810);
        events_on = 1'b1;
        wait_core(200);
        events_on = 1'b0;
        wait_core(4);
        read_checked(12'h04C);
        read_checked(12'h810);
        $display("PHASE counters done, %0d errors", errors);

        // Read and write offered together: the write goes first
        write_checked(12'h00C, 32'h11, 4'hF);
        @(negedge cfg_clk);
        s_axi_awaddr  = 12'h00C;
        s_axi_wdata   = 32'h22;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        s_axi_araddr  = 12'h00C;
        s_axi_arvalid = 1'b1;
        s_axi_bready  = 1'b1;
        s_axi_rready  = 1'b1;
        write_open    = 1'b1;
        read_open     = 1'b1;
        begin
            int order;
            bit write_done;
            order      = 0;
            write_done = 1'b0;
            for (int cycle = 0; cycle < 100 && order < 2; cycle++) begin
                logic take_write;
                logic take_read;
                take_write = s_axi_awvalid && s_axi_awready;
                take_read  = s_axi_arvalid && s_axi_arready;
                if (take_read && !write_done)
                    fail("read taken before the write offered with it");
                if (s_axi_bvalid) begin
                    write_done = 1'b1;
                    order++;
                end
                if (s_axi_rvalid) begin
                    if (s_axi_rdata !== 32'h22)
                        fail($sformatf("read after simultaneous write gave 0x%08h", s_axi_rdata));
                    order++;
                end
                @(negedge cfg_clk);
                if (take_write) begin
                    s_axi_awvalid = 1'b0;
                    s_axi_wvalid  = 1'b0;
                end
                if (take_read)
                    s_axi_arvalid = 1'b0;
            end
            checks++;
            if (order != 2)
                fail("simultaneous read and write did not both complete");
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        write_open   = 1'b0;
        read_open    = 1'b0;
        model_write(12'h00C, 32'h22, 4'hF);
        wait_cfg(2);

        // Back-pressure on B and R
        ready_odds = 15;
        for (int n = 0; n < 40; n++) begin
            write_checked({2'b01, 6'($urandom % FLOWS), 2'($urandom), 2'b00}, $urandom, 4'($urandom));
            read_checked({2'b01, 6'($urandom % FLOWS), 2'($urandom), 2'b00});
        end
        ready_odds = 100;
        $display("PHASE handshake done, %0d errors", errors);

        // Resets in every cycle of a write and of a read
        for (int d = 0; d < 3; d++)
            for (int offset = 0; offset <= 18; offset++)
                for (int parity = 0; parity < 2; parity++) begin
                    reset_trial(domain_t'(d), 1'b1, offset, 12'h008, parity[0]);
                    reset_trial(domain_t'(d), 1'b1, offset, 12'h400 + 12'(16 * ($urandom % FLOWS)) + 12'h4, parity[0]);
                    reset_trial(domain_t'(d), 1'b0, offset, 12'h400 + 12'(16 * ($urandom % FLOWS)) + 12'hC, parity[0]);
                end
        $display("PHASE resets done, %0d errors", errors);

        // Short pulses out of the first flop of each reset copy
        for (int parity = 1; parity >= 0; parity--) begin
            cfg_copy_trial(12'h008, parity[0]);
            cfg_copy_trial(12'h024, parity[0]);
            core_copy_trial(0, parity[0]);
            core_copy_trial(2, parity[0]);
        end
        $display("PHASE reset copy pulses done, %0d errors", errors);

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #(5ms);
        $display("FAIL time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
