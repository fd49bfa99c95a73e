// ------------------------------------------------------------------
// cdde_axi_slave.sv : AXI4-Lite slave and register transfer requests
// ------------------------------------------------------------------

module cdde_axi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_edge_n,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        request_toggle,
    output logic [11:2] request_address,
    output logic        request_write,
    output logic [23:0] request_data,
    output logic [2:0]  request_strobe,
    input  logic        acknowledge_toggle,
    input  logic [31:0] acknowledge_data,
    input  logic        core_rst_edge_n
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        core_active;
    logic        acknowledge_seen;
    logic        write_offer;
    logic        read_offer;
    logic        waiting;
    logic        write_response;
    logic        read_response;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic        request_clk;
    logic        read_data_clk;

    logic        idle;
    logic        write_offered;
    logic        write_accept;
    logic        read_accept;
    logic        accept;
    logic        done;

    // ------------------------------------------------------------------
    // Core domain view
    // ------------------------------------------------------------------

    // Both reset copies are sampled at cfg_clk edges, which are core_clk
    // edges as well, so each copy has had a full period to settle.
    always_ff @(posedge clk) begin
        if (!rst_edge_n) begin
            core_active      <= 1'b0;
            acknowledge_seen <= 1'b0;
        end else begin
            core_active      <= core_rst_edge_n;
            acknowledge_seen <= acknowledge_toggle;
        end
    end

    // ------------------------------------------------------------------
    // Address and data handshake
    // ------------------------------------------------------------------

    assign idle          = !(write_offer || read_offer || waiting || write_response || read_response);
    assign write_offered = s_axi_awvalid && s_axi_wvalid;
    assign write_accept  = write_offer && core_active && write_offered;
    assign read_accept   = read_offer && core_active && s_axi_arvalid;
    assign accept        = write_accept || read_accept;

    // Ready is raised one cycle after both write channels are seen valid,
    // so the address and the data are always taken on the same edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_offer <= 1'b0;
            read_offer  <= 1'b0;
        end else begin
            write_offer <= core_active && (write_offer ? !write_accept : idle && write_offered);
            read_offer  <= core_active && (read_offer ? !read_accept : idle && !write_offered && s_axi_arvalid);
        end
    end

    assign s_axi_awready = write_offer && core_active;
    assign s_axi_wready  = write_offer && core_active;
    assign s_axi_arready = read_offer && core_active;

    // ------------------------------------------------------------------
    // Request to the register file
    // ------------------------------------------------------------------

    // The request fields have no reset. A cfg reset during a transfer must
    // not alter an address or data word that the core may still be reading.
    // No register has a writable bit above 23, so the top byte is not kept.
    cdde_clock_gate request_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write   <= write_offer;
        request_address <= write_offer ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
        request_data    <= s_axi_wdata[23:0];
        request_strobe  <= s_axi_wstrb[2:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_edge_n || !core_active)
            request_toggle <= 1'b0;
        else if (accept)
            request_toggle <= !request_toggle;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            waiting <= 1'b0;
        else if (accept)
            waiting <= 1'b1;
        else if (done)
            waiting <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    // A core reset seen while waiting ends the transfer with SLVERR, also
    // when the cleared acknowledge toggle happens to match the request.
    assign done = waiting && (!core_active || acknowledge_seen == request_toggle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_response <= 1'b0;
            read_response  <= 1'b0;
            response       <= OKAY;
        end else begin
            if (done && request_write)
                write_response <= 1'b1;
            else if (s_axi_bready)
                write_response <= 1'b0;

            if (done && !request_write)
                read_response <= 1'b1;
            else if (s_axi_rready)
                read_response <= 1'b0;

            if (done)
                response <= core_active ? OKAY : SLVERR;
        end
    end

    cdde_clock_gate read_data_gate (
        .clk         (clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= '0;
        else
            read_data <= core_active && !request_write ? acknowledge_data : '0;
    end

    assign s_axi_bvalid = write_response;
    assign s_axi_bresp  = response;
    assign s_axi_rvalid = read_response;
    assign s_axi_rresp  = response;
    assign s_axi_rdata  = read_data;

endmodule
