// ------------------------------------------------------------------
// cdde_regfile.sv : configuration, status and event counters
// ------------------------------------------------------------------

module cdde_regfile #(
    parameter int FLOWS = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_edge_n,
    input  logic                  scan_en,

    input  logic                  request_toggle,
    input  logic [11:2]           request_address,
    input  logic                  request_write,
    input  logic [23:0]           request_data,
    input  logic [2:0]            request_strobe,
    output logic                  acknowledge_toggle,
    output logic [31:0]           acknowledge_data,
    input  logic                  cfg_rst_edge_n,

    output logic                  cfg_ingress_enable,
    output logic                  cfg_egress_enable,
    output logic [7:0]            cfg_ingress_members,
    output logic [7:0]            cfg_egress_members,
    output logic [23:0]           cfg_egress_sq,
    output logic                  cfg_realign,
    output logic [FLOWS-1:0]      cfg_flow_enable,
    output logic [17*FLOWS-1:0]   cfg_flow_delay,
    output logic [8*FLOWS-1:0]    cfg_flow_hold_n,
    output logic [4*FLOWS-1:0]    cfg_flow_hold_k,
    output logic [17*FLOWS-1:0]   cfg_flow_hold_limit,
    output logic                  cfg_ring_peak_clear,

    input  logic                  status_aligned,
    input  logic                  status_sq_invalid,
    input  logic [1:0]            status_delineation,
    input  logic [19:0]           status_time,
    input  logic [11:0]           status_ring_level,
    input  logic [11:0]           status_ring_peak,

    input  logic                  event_frame_in,
    input  logic [4:0]            event_frame_in_flow,
    input  logic                  event_frame_out,
    input  logic [4:0]            event_frame_out_flow,
    input  logic [4:0]            event_idle_out,
    input  logic                  event_drop_header,
    input  logic                  event_drop_flow,
    input  logic                  event_drop_space,
    input  logic                  event_drop_cut,
    input  logic                  event_hec_error,
    input  logic                  event_realign,
    input  logic                  event_slot_error
);

    localparam logic [31:0] ID_VALUE = 32'hCDDE_0100;
    localparam int          COUNTERS     = 10;
    localparam int          IDLE_COUNTER = 2;

    // ------------------------------------------------------------------
    // Transfer handshake
    // ------------------------------------------------------------------

    logic request_seen;
    logic cfg_reset_seen;
    logic cfg_active;
    logic captured;
    logic decoded;
    logic start;

    // The cfg copy is also sampled at the core_clk edge between two cfg_clk
    // edges, only half a cfg_clk period after it was taken. The cfg side is
    // counted as reset only on two low samples in a row, so a copy that
    // settles high before its next edge is never seen as a reset.
    always_ff @(posedge clk) begin
        if (!rst_edge_n) begin
            request_seen   <= 1'b0;
            cfg_reset_seen <= 1'b0;
            cfg_active     <= 1'b0;
        end else begin
            request_seen   <= request_toggle;
            cfg_reset_seen <= !cfg_rst_edge_n;
            cfg_active     <= cfg_rst_edge_n || (cfg_active && !cfg_reset_seen);
        end
    end

    assign start = cfg_active && (request_seen != acknowledge_toggle) && !captured && !decoded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 1'b0;
            decoded  <= 1'b0;
        end else begin
            captured <= start;
            decoded  <= captured;
        end
    end

    // An access that started is carried to the end even when the cfg side
    // is reset meanwhile, but it is only acknowledged while the cfg side
    // is running, so both toggles come out of any reset equal.
    always_ff @(posedge clk) begin
        if (!rst_edge_n || !cfg_active)
            acknowledge_toggle <= 1'b0;
        else if (decoded)
            acknowledge_toggle <= !acknowledge_toggle;
    end

    // ------------------------------------------------------------------
    // Command capture
    // ------------------------------------------------------------------

    logic             command_clk;
    logic [11:2]      command_address;
    logic             command_write;
    logic [23:0]      command_data;
    logic [2:0]       command_strobe;
    logic [FLOWS-1:0] request_flow_hit;
    logic [FLOWS-1:0] flow_hit;

    for (genvar f = 0; f < FLOWS; f++) begin : hit
        assign request_flow_hit[f] = request_address[9:4] == 6'(f);
    end

    cdde_clock_gate command_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // The flow is decoded here, while the request is stable, because the
    // decoded flow fans out across every per-flow register in the next cycle.
    always_ff @(posedge command_clk) begin
        command_address <= request_address;
        command_write   <= request_write;
        command_data    <= request_data;
        command_strobe  <= request_strobe;
        flow_hit        <= request_flow_hit;
    end

    logic [4:0]       word_index;
    logic             global_region;
    logic             flow_config_region;
    logic             flow_counter_region;
    logic [1:0]       flow_register;
    logic [16:0]      byte_mask;

    assign word_index          = command_address[6:2];
    assign global_region       = command_address[11:7] == 5'd0;
    assign flow_config_region  = command_address[11:10] == 2'b01;
    assign flow_counter_region = command_address[11:10] == 2'b10;
    assign flow_register       = command_address[3:2];

    assign byte_mask = {command_strobe[2], {8{command_strobe[1]}}, {8{command_strobe[0]}}};

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    logic             write_global;
    logic             write_control;
    logic             write_ingress_members;
    logic             write_egress_members;
    logic             write_egress_sq;
    logic             write_ring_peak;
    logic [FLOWS-1:0] write_flow;
    logic [3:0]       write_flow_register;

    logic             write_strobe_clk;

    assign write_global = captured && command_write && global_region;

    // A strobe is set only on the edge that ends the captured cycle and is
    // cleared on the edge that ends the decoded cycle.
    cdde_clock_gate write_strobe_gate (
        .clk         (clk),
        .enable      (captured || decoded),
        .test_enable (scan_en),
        .gated_clk   (write_strobe_clk)
    );

    always_ff @(posedge write_strobe_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_control         <= 1'b0;
            write_ingress_members <= 1'b0;
            write_egress_members  <= 1'b0;
            write_egress_sq       <= 1'b0;
            write_ring_peak       <= 1'b0;
            write_flow            <= '0;
        end else begin
            write_control         <= write_global && word_index == 5'd1;
            write_ingress_members <= write_global && word_index == 5'd2;
            write_egress_members  <= write_global && word_index == 5'd3;
            write_egress_sq       <= write_global && word_index == 5'd4;
            write_ring_peak       <= write_global && word_index == 5'd9;
            write_flow            <= {FLOWS{captured && command_write && flow_config_region}} & flow_hit;
        end
    end

    // Kept on the free clock. The command address has no reset, so the
    // first load after reset differs from the reset value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_flow_register <= '0;
        else
            write_flow_register <= 4'b0001 << flow_register;
    end

    // ------------------------------------------------------------------
    // Global configuration
    // ------------------------------------------------------------------

    logic [4:0]  byte_lane_enable;
    logic [4:0]  byte_lane_clk;
    logic [7:0]  ingress_members;
    logic [7:0]  egress_members;
    logic [23:0] egress_sq;

    assign byte_lane_enable[0] = write_ingress_members && command_strobe[0];
    assign byte_lane_enable[1] = write_egress_members && command_strobe[0];
    assign byte_lane_enable[2] = write_egress_sq && command_strobe[0];
    assign byte_lane_enable[3] = write_egress_sq && command_strobe[1];
    assign byte_lane_enable[4] = write_egress_sq && command_strobe[2];

    for (genvar n = 0; n < 5; n++) begin : lane_gate
        cdde_clock_gate gate (
            .clk         (clk),
            .enable      (byte_lane_enable[n]),
            .test_enable (scan_en),
            .gated_clk   (byte_lane_clk[n])
        );
    end

    always_ff @(posedge byte_lane_clk[0] or negedge rst_n) begin
        if (!rst_n)
            ingress_members <= '0;
        else
            ingress_members <= command_data[7:0];
    end

    always_ff @(posedge byte_lane_clk[1] or negedge rst_n) begin
        if (!rst_n)
            egress_members <= '0;
        else
            egress_members <= command_data[7:0];
    end

    for (genvar b = 0; b < 3; b++) begin : sq_lane
        logic [7:0] lane;

        always_ff @(posedge byte_lane_clk[2+b] or negedge rst_n) begin
            if (!rst_n)
                lane <= '0;
            else
                lane <= command_data[8*b +: 8];
        end

        assign egress_sq[8*b +: 8] = lane;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ingress_enable <= 1'b0;
            cfg_egress_enable  <= 1'b0;
        end else if (write_control && command_strobe[0]) begin
            cfg_ingress_enable <= command_data[0];
            cfg_egress_enable  <= command_data[1];
        end
    end

    // Side effects act on any write to the address, whatever the strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_realign         <= 1'b0;
            cfg_ring_peak_clear <= 1'b0;
        end else begin
            cfg_realign         <= write_ingress_members;
            cfg_ring_peak_clear <= write_ring_peak;
        end
    end

    assign cfg_ingress_members = ingress_members;
    assign cfg_egress_members  = egress_members;
    assign cfg_egress_sq       = egress_sq;

    // ------------------------------------------------------------------
    // Flow configuration
    // ------------------------------------------------------------------

    logic [FLOWS-1:0]        flow_clk;

    // Each flow's slice is loaded on its own gated clock. The arrays keep
    // their names because the netlist checks find the registers by them.
    // verilator lint_off MULTIDRIVEN
    logic [FLOWS-1:0]        flow_enable;
    logic [FLOWS-1:0][16:0]  flow_delay;
    logic [FLOWS-1:0][7:0]   flow_hold_n;
    logic [FLOWS-1:0][3:0]   flow_hold_k;
    logic [FLOWS-1:0][16:0]  flow_hold_limit;
    // verilator lint_on MULTIDRIVEN

    for (genvar f = 0; f < FLOWS; f++) begin : flow
        cdde_clock_gate gate (
            .clk         (clk),
            .enable      (write_flow[f]),
            .test_enable (scan_en),
            .gated_clk   (flow_clk[f])
        );

        always_ff @(posedge flow_clk[f] or negedge rst_n) begin
            if (!rst_n) begin
                flow_enable[f]     <= 1'b0;
                flow_delay[f]      <= '0;
                flow_hold_n[f]     <= '0;
                flow_hold_k[f]     <= '0;
                flow_hold_limit[f] <= '0;
            end else if (write_flow[f]) begin
                if (write_flow_register[0] && command_strobe[0])
                    flow_enable[f] <= command_data[0];

                if (write_flow_register[1])
                    flow_delay[f] <= (flow_delay[f] & ~byte_mask) | (command_data[16:0] & byte_mask);

                if (write_flow_register[2] && command_strobe[0])
                    flow_hold_n[f] <= command_data[7:0];

                if (write_flow_register[2] && command_strobe[1])
                    flow_hold_k[f] <= command_data[11:8];

                if (write_flow_register[3])
                    flow_hold_limit[f] <= (flow_hold_limit[f] & ~byte_mask) | (command_data[16:0] & byte_mask);
            end
        end
    end

    assign cfg_flow_enable     = flow_enable;
    assign cfg_flow_delay      = flow_delay;
    assign cfg_flow_hold_n     = flow_hold_n;
    assign cfg_flow_hold_k     = flow_hold_k;
    assign cfg_flow_hold_limit = flow_hold_limit;

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------

    logic [COUNTERS-1:0] counter_event;
    logic [4:0]          idle_count;
    logic                frame_in_event;
    logic [4:0]          frame_in_flow;
    logic                frame_out_event;
    logic [4:0]          frame_out_flow;

    // Event capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_event   <= '0;
            idle_count      <= '0;
            frame_in_event  <= 1'b0;
            frame_in_flow   <= '0;
            frame_out_event <= 1'b0;
            frame_out_flow  <= '0;
        end else begin
            counter_event   <= {event_slot_error,
                                event_realign,
                                event_hec_error,
                                event_drop_cut,
                                event_drop_space,
                                event_drop_flow,
                                event_drop_header,
                                event_idle_out != 5'd0,
                                event_frame_out,
                                event_frame_in};
            idle_count      <= event_idle_out;
            frame_in_event  <= event_frame_in;
            frame_in_flow   <= event_frame_in_flow;
            frame_out_event <= event_frame_out;
            frame_out_flow  <= event_frame_out_flow;
        end
    end

    // Global counters, in address order from 0x040
    logic [COUNTERS-1:0]       counter_clk;
    logic [COUNTERS-1:0][31:0] counter;

    for (genvar n = 0; n < COUNTERS; n++) begin : global_counter
        logic [31:0] count;

        cdde_clock_gate gate (
            .clk         (clk),
            .enable      (counter_event[n]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk[n])
        );

        always_ff @(posedge counter_clk[n] or negedge rst_n) begin
            if (!rst_n)
                count <= '0;
            else
                count <= count + ((n == IDLE_COUNTER) ? 32'(idle_count) : 32'd1);
        end

        assign counter[n] = count;
    end

    // Flow counters
    logic [FLOWS-1:0]       frame_in_hit;
    logic [FLOWS-1:0]       frame_out_hit;
    logic [FLOWS-1:0]       frames_in_clk;
    logic [FLOWS-1:0]       frames_out_clk;

    // Per-flow gated clocks, as for the configuration
    // verilator lint_off MULTIDRIVEN
    logic [FLOWS-1:0][31:0] flow_frames_in;
    logic [FLOWS-1:0][31:0] flow_frames_out;
    // verilator lint_on MULTIDRIVEN

    for (genvar f = 0; f < FLOWS; f++) begin : flow_counter
        assign frame_in_hit[f]  = frame_in_event && frame_in_flow == 5'(f);
        assign frame_out_hit[f] = frame_out_event && frame_out_flow == 5'(f);

        cdde_clock_gate frames_in_gate (
            .clk         (clk),
            .enable      (frame_in_hit[f]),
            .test_enable (scan_en),
            .gated_clk   (frames_in_clk[f])
        );

        cdde_clock_gate frames_out_gate (
            .clk         (clk),
            .enable      (frame_out_hit[f]),
            .test_enable (scan_en),
            .gated_clk   (frames_out_clk[f])
        );

        always_ff @(posedge frames_in_clk[f] or negedge rst_n) begin
            if (!rst_n)
                flow_frames_in[f] <= '0;
            else if (frame_in_hit[f])
                flow_frames_in[f] <= flow_frames_in[f] + 32'd1;
        end

        always_ff @(posedge frames_out_clk[f] or negedge rst_n) begin
            if (!rst_n)
                flow_frames_out[f] <= '0;
            else if (frame_out_hit[f])
                flow_frames_out[f] <= flow_frames_out[f] + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------

    logic [31:0] global_word;
    logic        selected_enable;
    logic [16:0] selected_delay;
    logic [7:0]  selected_hold_n;
    logic [3:0]  selected_hold_k;
    logic [16:0] selected_hold_limit;
    logic [31:0] selected_frames_in;
    logic [31:0] selected_frames_out;
    logic [31:0] flow_word;

    always_comb begin
        global_word = '0;
        case (word_index)
            5'd0:    global_word = ID_VALUE;
            5'd1:    global_word[1:0] = {cfg_egress_enable, cfg_ingress_enable};
            5'd2:    global_word[7:0] = ingress_members;
            5'd3:    global_word[7:0] = egress_members;
            5'd4:    global_word[23:0] = egress_sq;
            5'd5:    global_word[3:0] = {status_sq_invalid, status_delineation, status_aligned};
            5'd6:    global_word = 32'(FLOWS);
            5'd7:    global_word[19:0] = status_time;
            5'd8:    global_word[11:0] = status_ring_level;
            5'd9:    global_word[11:0] = status_ring_peak;
            5'd16:   global_word = counter[0];
            5'd17:   global_word = counter[1];
            5'd18:   global_word = counter[2];
            5'd19:   global_word = counter[3];
            5'd20:   global_word = counter[4];
            5'd21:   global_word = counter[5];
            5'd22:   global_word = counter[6];
            5'd23:   global_word = counter[7];
            5'd24:   global_word = counter[8];
            5'd25:   global_word = counter[9];
            default: global_word = '0;
        endcase
    end

    // Flow select as AND-OR over the decoded flow, so the depth grows with
    // log2(FLOWS) and not with a priority chain
    always_comb begin
        selected_enable     = 1'b0;
        selected_delay      = '0;
        selected_hold_n     = '0;
        selected_hold_k     = '0;
        selected_hold_limit = '0;
        selected_frames_in  = '0;
        selected_frames_out = '0;
        for (int f = 0; f < FLOWS; f++) begin
            selected_enable     = selected_enable | (flow_enable[f] & flow_hit[f]);
            selected_delay      = selected_delay | (flow_delay[f] & {17{flow_hit[f]}});
            selected_hold_n     = selected_hold_n | (flow_hold_n[f] & {8{flow_hit[f]}});
            selected_hold_k     = selected_hold_k | (flow_hold_k[f] & {4{flow_hit[f]}});
            selected_hold_limit = selected_hold_limit | (flow_hold_limit[f] & {17{flow_hit[f]}});
            selected_frames_in  = selected_frames_in | (flow_frames_in[f] & {32{flow_hit[f]}});
            selected_frames_out = selected_frames_out | (flow_frames_out[f] & {32{flow_hit[f]}});
        end
    end

    always_comb begin
        flow_word = '0;
        if (flow_config_region) begin
            case (flow_register)
                2'd0:    flow_word[0] = selected_enable;
                2'd1:    flow_word[16:0] = selected_delay;
                2'd2:    flow_word[11:0] = {selected_hold_k, selected_hold_n};
                default: flow_word[16:0] = selected_hold_limit;
            endcase
        end else if (flow_counter_region) begin
            case (flow_register)
                2'd0:    flow_word = selected_frames_in;
                2'd1:    flow_word = selected_frames_out;
                default: flow_word = '0;
            endcase
        end
    end

    // First read stage
    logic        read_clk;
    logic [31:0] read_global;
    logic [31:0] read_flow;

    cdde_clock_gate read_gate (
        .clk         (clk),
        .enable      (captured),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_global <= global_region ? global_word : '0;
        read_flow   <= flow_word;
    end

    // Second read stage, which also carries the data across to cfg_clk
    logic acknowledge_clk;

    cdde_clock_gate acknowledge_gate (
        .clk         (clk),
        .enable      (decoded),
        .test_enable (scan_en),
        .gated_clk   (acknowledge_clk)
    );

    always_ff @(posedge acknowledge_clk)
        acknowledge_data <= read_global | read_flow;

endmodule
