// ------------------------------------------------------------------
// cockle_dde.sv : GFP-over-VCAT frame delay emulator top
// ------------------------------------------------------------------

module cockle_dde #(
    parameter int FLOWS = 8
) (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        in_valid,
    input  logic [2:0]  in_member,
    input  logic [11:0] in_mfi,
    input  logic [7:0]  in_sq,
    input  logic [31:0] in_data,

    input  logic        slot_valid,
    input  logic [2:0]  slot_member,
    output logic        eg_valid,
    output logic [31:0] eg_data,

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
    output logic [1:0]  s_axi_rresp
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clk_mux;
    logic cfg_clk_mux;
    logic core_rst_sync_n;
    logic core_rst_edge_n;
    logic cfg_rst_sync_n;
    logic cfg_rst_edge_n;

    cdde_clock_mux core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .select   (scan_en),
        .clk_out  (core_clk_mux)
    );

    cdde_clock_mux cfg_clock_mux (
        .clk_func (cfg_clk),
        .clk_scan (scan_clk),
        .select   (scan_en),
        .clk_out  (cfg_clk_mux)
    );

    cdde_reset_sync core_reset_sync (
        .clk       (core_clk_mux),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    cdde_ctrl_reset_edge core_reset_edge (
        .clk        (core_clk_mux),
        .rst_in_n   (core_rst_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (core_rst_edge_n)
    );

    cdde_reset_sync cfg_reset_sync (
        .clk       (cfg_clk_mux),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_rst_sync_n)
    );

    cdde_ctrl_reset_edge cfg_reset_edge (
        .clk        (cfg_clk_mux),
        .rst_in_n   (cfg_rst_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (cfg_rst_edge_n)
    );

    // ------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------

    // The chain ends are tied to 0 here and joined to the stitched chains
    // after placement. scan_in is read only by the stitched chains.
    cdde_scan_gate #(
        .WIDTH (8)
    ) scan_gate (
        .chain_end (8'd0),
        .scan_en   (scan_en),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------
    // Configuration, status and events
    // ------------------------------------------------------------------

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

    logic                status_aligned;
    logic                status_sq_invalid;
    logic [1:0]          status_delineation;
    logic [19:0]         status_time;
    logic [11:0]         status_ring_level;
    logic [11:0]         status_ring_peak;

    logic                event_frame_in;
    logic [4:0]          event_frame_in_flow;
    logic                event_frame_out;
    logic [4:0]          event_frame_out_flow;
    logic [4:0]          event_idle_out;
    logic                event_drop_header;
    logic                event_drop_flow;
    logic                event_drop_space;
    logic                event_drop_cut;
    logic                event_hec_error;
    logic                event_realign;
    logic                event_slot_error;

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    logic [127:0] buf_rdata;
    logic         buf_rvalid;
    logic [3:0]   buf_rmask;
    logic [3:0]   buf_rodd;
    logic         buf_rlast;
    logic         buf_restart;
    logic [3:0]   group_size;
    logic [23:0]  sq_member;

    logic         stream_valid;
    logic [31:0]  stream_data;
    logic         stream_restart;

    // Payload-area bytes before and after the descrambler
    logic         scrambled_pa_valid;
    logic [31:0]  scrambled_pa_data;
    logic [2:0]   scrambled_pa_count;
    logic         scrambled_pa_first;
    logic         scrambled_pa_last;
    logic [15:0]  scrambled_pa_length;
    logic         scrambled_pa_cut;

    logic         pa_valid;
    logic [31:0]  pa_data;
    logic [2:0]   pa_count;
    logic         pa_first;
    logic         pa_last;
    logic [15:0]  pa_length;
    logic         pa_cut;

    cdde_aligner aligner (
        .clk                 (core_clk_mux),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .in_valid            (in_valid),
        .in_member           (in_member),
        .in_mfi              (in_mfi),
        .in_sq               (in_sq),
        .in_data             (in_data),
        .cfg_ingress_enable  (cfg_ingress_enable),
        .cfg_ingress_members (cfg_ingress_members),
        .cfg_realign         (cfg_realign),
        .status_aligned      (status_aligned),
        .status_sq_invalid   (status_sq_invalid),
        .event_realign       (event_realign),
        .buf_rdata           (buf_rdata),
        .buf_rvalid          (buf_rvalid),
        .buf_rmask           (buf_rmask),
        .buf_rodd            (buf_rodd),
        .buf_rlast           (buf_rlast),
        .buf_restart         (buf_restart),
        .group_size          (group_size),
        .sq_member           (sq_member)
    );

    cdde_transposer transposer (
        .clk            (core_clk_mux),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .buf_rdata      (buf_rdata),
        .buf_rvalid     (buf_rvalid),
        .buf_rmask      (buf_rmask),
        .buf_rodd       (buf_rodd),
        .buf_rlast      (buf_rlast),
        .buf_restart    (buf_restart),
        .group_size     (group_size),
        .sq_member      (sq_member),
        .stream_valid   (stream_valid),
        .stream_data    (stream_data),
        .stream_restart (stream_restart)
    );

    cdde_delineator delineator (
        .clk                (core_clk_mux),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .stream_valid       (stream_valid),
        .stream_data        (stream_data),
        .stream_restart     (stream_restart),
        .pa_valid           (scrambled_pa_valid),
        .pa_data            (scrambled_pa_data),
        .pa_count           (scrambled_pa_count),
        .pa_first           (scrambled_pa_first),
        .pa_last            (scrambled_pa_last),
        .pa_length          (scrambled_pa_length),
        .pa_cut             (scrambled_pa_cut),
        .status_delineation (status_delineation),
        .event_hec_error    (event_hec_error)
    );

    cdde_descrambler descrambler (
        .clk          (core_clk_mux),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .in_pa_valid  (scrambled_pa_valid),
        .in_pa_data   (scrambled_pa_data),
        .in_pa_count  (scrambled_pa_count),
        .in_pa_first  (scrambled_pa_first),
        .in_pa_last   (scrambled_pa_last),
        .in_pa_length (scrambled_pa_length),
        .in_pa_cut    (scrambled_pa_cut),
        .pa_valid     (pa_valid),
        .pa_data      (pa_data),
        .pa_count     (pa_count),
        .pa_first     (pa_first),
        .pa_last      (pa_last),
        .pa_length    (pa_length),
        .pa_cut       (pa_cut)
    );

    // ------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------

    logic         payload_write;
    logic [10:0]  payload_write_address;
    logic [63:0]  payload_write_data;
    logic         line_read;
    logic [10:0]  line_address;
    logic [255:0] line_data;

    logic         desc_write_request;
    logic [7:0]   desc_write_index;
    logic [63:0]  desc_write_data;
    logic         desc_write_grant;
    logic         desc_sched_request;
    logic [7:0]   desc_sched_index;
    logic         desc_sched_grant;
    logic         desc_remap_request;
    logic [7:0]   desc_remap_index;
    logic         desc_remap_grant;
    logic [63:0]  desc_read_data;

    logic         link_write;
    logic [7:0]   link_write_address;
    logic [15:0]  link_write_data;
    logic         link_read;
    logic [7:0]   link_read_address;
    logic [15:0]  link_read_data;

    logic [11:0]  space_claim_pointer;
    logic [11:0]  space_free_pointer;
    logic [8:0]   desc_claim_pointer;
    logic [8:0]   desc_free_pointer;
    logic [8:0]   stale_count;

    logic         commit_valid;
    logic [7:0]   commit_index;
    logic [4:0]   commit_flow;
    logic [19:0]  commit_time;
    logic [7:0]   commit_words;

    logic         frame_request;
    logic         frame_grant;
    logic [7:0]   frame_index;
    logic         fetch_active;
    logic [7:0]   fetch_index;
    logic [10:0]  fetch_address;
    logic         fetch_done;

    cdde_frame_writer #(
        .FLOWS (FLOWS)
    ) frame_writer (
        .clk                   (core_clk_mux),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .pa_valid              (pa_valid),
        .pa_data               (pa_data),
        .pa_count              (pa_count),
        .pa_first              (pa_first),
        .pa_last               (pa_last),
        .pa_length             (pa_length),
        .pa_cut                (pa_cut),
        .cfg_flow_enable       (cfg_flow_enable),
        .status_time           (status_time),
        .desc_free_pointer     (desc_free_pointer),
        .space_free_pointer    (space_free_pointer),
        .desc_claim_pointer    (desc_claim_pointer),
        .space_claim_pointer   (space_claim_pointer),
        .payload_write         (payload_write),
        .payload_write_address (payload_write_address),
        .payload_write_data    (payload_write_data),
        .desc_write_request    (desc_write_request),
        .desc_write_index      (desc_write_index),
        .desc_write_data       (desc_write_data),
        .desc_write_grant      (desc_write_grant),
        .commit_valid          (commit_valid),
        .commit_index          (commit_index),
        .commit_flow           (commit_flow),
        .commit_time           (commit_time),
        .commit_words          (commit_words),
        .event_frame_in        (event_frame_in),
        .event_frame_in_flow   (event_frame_in_flow),
        .event_drop_header     (event_drop_header),
        .event_drop_flow       (event_drop_flow),
        .event_drop_space      (event_drop_space),
        .event_drop_cut        (event_drop_cut)
    );

    cdde_frame_store frame_store (
        .clk                   (core_clk_mux),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .payload_write         (payload_write),
        .payload_write_address (payload_write_address),
        .payload_write_data    (payload_write_data),
        .line_read             (line_read),
        .line_address          (line_address),
        .line_data             (line_data),
        .desc_write_request    (desc_write_request),
        .desc_write_index      (desc_write_index),
        .desc_write_data       (desc_write_data),
        .desc_write_grant      (desc_write_grant),
        .desc_sched_request    (desc_sched_request),
        .desc_sched_index      (desc_sched_index),
        .desc_sched_grant      (desc_sched_grant),
        .desc_remap_request    (desc_remap_request),
        .desc_remap_index      (desc_remap_index),
        .desc_remap_grant      (desc_remap_grant),
        .desc_read_data        (desc_read_data),
        .link_write            (link_write),
        .link_write_address    (link_write_address),
        .link_write_data       (link_write_data),
        .link_read             (link_read),
        .link_read_address     (link_read_address),
        .link_read_data        (link_read_data),
        .space_claim_pointer   (space_claim_pointer),
        .space_free_pointer    (space_free_pointer),
        .desc_claim_pointer    (desc_claim_pointer),
        .desc_free_pointer     (desc_free_pointer),
        .time_msb              (status_time[19]),
        .stale_count           (stale_count),
        .cfg_ring_peak_clear   (cfg_ring_peak_clear),
        .status_ring_level     (status_ring_level),
        .status_ring_peak      (status_ring_peak)
    );

    cdde_scheduler #(
        .FLOWS (FLOWS)
    ) scheduler (
        .clk                 (core_clk_mux),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .cfg_flow_delay      (cfg_flow_delay),
        .cfg_flow_hold_n     (cfg_flow_hold_n),
        .cfg_flow_hold_k     (cfg_flow_hold_k),
        .cfg_flow_hold_limit (cfg_flow_hold_limit),
        .status_time         (status_time),
        .commit_valid        (commit_valid),
        .commit_index        (commit_index),
        .commit_flow         (commit_flow),
        .commit_time         (commit_time),
        .commit_words        (commit_words),
        .desc_claim_pointer  (desc_claim_pointer),
        .space_claim_pointer (space_claim_pointer),
        .desc_free_pointer   (desc_free_pointer),
        .space_free_pointer  (space_free_pointer),
        .stale_count         (stale_count),
        .frame_request       (frame_request),
        .frame_grant         (frame_grant),
        .frame_index         (frame_index),
        .fetch_active        (fetch_active),
        .fetch_index         (fetch_index),
        .fetch_address       (fetch_address),
        .fetch_done          (fetch_done),
        .desc_sched_request  (desc_sched_request),
        .desc_sched_index    (desc_sched_index),
        .desc_sched_grant    (desc_sched_grant),
        .desc_read_data      (desc_read_data),
        .link_write          (link_write),
        .link_write_address  (link_write_address),
        .link_write_data     (link_write_data),
        .link_read           (link_read),
        .link_read_address   (link_read_address),
        .link_read_data      (link_read_data)
    );

    cdde_remapper remapper (
        .clk                  (core_clk_mux),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .cfg_egress_enable    (cfg_egress_enable),
        .cfg_egress_members   (cfg_egress_members),
        .cfg_egress_sq        (cfg_egress_sq),
        .slot_valid           (slot_valid),
        .slot_member          (slot_member),
        .eg_valid             (eg_valid),
        .eg_data              (eg_data),
        .frame_request        (frame_request),
        .frame_grant          (frame_grant),
        .frame_index          (frame_index),
        .fetch_active         (fetch_active),
        .fetch_index          (fetch_index),
        .fetch_address        (fetch_address),
        .fetch_done           (fetch_done),
        .desc_remap_request   (desc_remap_request),
        .desc_remap_index     (desc_remap_index),
        .desc_remap_grant     (desc_remap_grant),
        .desc_read_data       (desc_read_data),
        .line_read            (line_read),
        .line_address         (line_address),
        .line_data            (line_data),
        .event_frame_out      (event_frame_out),
        .event_frame_out_flow (event_frame_out_flow),
        .event_idle_out       (event_idle_out),
        .event_slot_error     (event_slot_error)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic        request_toggle;
    logic [11:2] request_address;
    logic        request_write;
    logic [23:0] request_data;
    logic [2:0]  request_strobe;
    logic        acknowledge_toggle;
    logic [31:0] acknowledge_data;

    cdde_axi_slave axi_slave (
        .clk                (cfg_clk_mux),
        .rst_n              (cfg_rst_sync_n),
        .rst_edge_n         (cfg_rst_edge_n),
        .scan_en            (scan_en),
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
        .clk                  (core_clk_mux),
        .rst_n                (core_rst_sync_n),
        .rst_edge_n           (core_rst_edge_n),
        .scan_en              (scan_en),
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
        .event_idle_out       (event_idle_out),
        .event_drop_header    (event_drop_header),
        .event_drop_flow      (event_drop_flow),
        .event_drop_space     (event_drop_space),
        .event_drop_cut       (event_drop_cut),
        .event_hec_error      (event_hec_error),
        .event_realign        (event_realign),
        .event_slot_error     (event_slot_error)
    );

endmodule
