// ------------------------------------------------------------------
// cdde_lockstep.sv : release 1.2 core run beside the gated core
// ------------------------------------------------------------------

// Gated and released values of one net. A dotted name such as
// remapper.raw_data resolves upwards into the gated core.
`define LOCKSTEP_COMPARE(name) \
  if ((name) !== (shadow.name)) \
    mismatch(`"name`", $sformatf("%h", name), $sformatf("%h", shadow.name));

module cdde_lockstep #(
  parameter int FLOWS = 8
) (
  // ----------------------------------------------------------------
  // Top ports
  // ----------------------------------------------------------------

  input logic                core_clk,
  input logic                cfg_clk,
  input logic                scan_clk,
  input logic                core_rst_n,
  input logic                cfg_rst_n,
  input logic                test_mode,
  input logic                scan_en,
  input logic [7:0]          scan_in,
  input logic [7:0]          scan_out,
  input logic                in_valid,
  input logic [2:0]          in_member,
  input logic [11:0]         in_mfi,
  input logic [7:0]          in_sq,
  input logic [31:0]         in_data,
  input logic                slot_valid,
  input logic [2:0]          slot_member,
  input logic                eg_valid,
  input logic [31:0]         eg_data,
  input logic                s_axi_awvalid,
  input logic                s_axi_awready,
  input logic [11:0]         s_axi_awaddr,
  input logic                s_axi_wvalid,
  input logic                s_axi_wready,
  input logic [31:0]         s_axi_wdata,
  input logic [3:0]          s_axi_wstrb,
  input logic                s_axi_bvalid,
  input logic                s_axi_bready,
  input logic [1:0]          s_axi_bresp,
  input logic                s_axi_arvalid,
  input logic                s_axi_arready,
  input logic [11:0]         s_axi_araddr,
  input logic                s_axi_rvalid,
  input logic                s_axi_rready,
  input logic [31:0]         s_axi_rdata,
  input logic [1:0]          s_axi_rresp,

  // ----------------------------------------------------------------
  // Nets between the units
  // ----------------------------------------------------------------

  // Resets
  input logic                core_rst_sync_n,
  input logic                core_rst_edge_n,
  input logic                cfg_rst_sync_n,
  input logic                cfg_rst_edge_n,

  // Register file
  input logic                request_toggle,
  input logic [11:2]         request_address,
  input logic                request_write,
  input logic [23:0]         request_data,
  input logic [2:0]          request_strobe,
  input logic                acknowledge_toggle,
  input logic [31:0]         acknowledge_data,
  input logic                cfg_ingress_enable,
  input logic                cfg_egress_enable,
  input logic [7:0]          cfg_ingress_members,
  input logic [7:0]          cfg_egress_members,
  input logic [23:0]         cfg_egress_sq,
  input logic                cfg_realign,
  input logic [FLOWS-1:0]    cfg_flow_enable,
  input logic [17*FLOWS-1:0] cfg_flow_delay,
  input logic [8*FLOWS-1:0]  cfg_flow_hold_n,
  input logic [4*FLOWS-1:0]  cfg_flow_hold_k,
  input logic [17*FLOWS-1:0] cfg_flow_hold_limit,
  input logic                cfg_ring_peak_clear,

  // Status and events
  input logic                status_aligned,
  input logic                status_sq_invalid,
  input logic [1:0]          status_delineation,
  input logic [19:0]         status_time,
  input logic [11:0]         status_ring_level,
  input logic [11:0]         status_ring_peak,
  input logic                event_frame_in,
  input logic [4:0]          event_frame_in_flow,
  input logic                event_frame_out,
  input logic [4:0]          event_frame_out_flow,
  input logic [4:0]          event_idle_out,
  input logic                event_drop_header,
  input logic                event_drop_flow,
  input logic                event_drop_space,
  input logic                event_drop_cut,
  input logic                event_hec_error,
  input logic                event_realign,
  input logic                event_slot_error,

  // Aligner and transposer
  input logic [127:0]        buf_rdata,
  input logic                buf_rvalid,
  input logic [3:0]          buf_rmask,
  input logic [3:0]          buf_rodd,
  input logic                buf_rlast,
  input logic                buf_restart,
  input logic [3:0]          group_size,
  input logic [23:0]         sq_member,
  input logic                stream_valid,
  input logic [31:0]         stream_data,
  input logic                stream_restart,

  // Delineator and descrambler
  input logic                scrambled_pa_valid,
  input logic [31:0]         scrambled_pa_data,
  input logic [2:0]          scrambled_pa_count,
  input logic                scrambled_pa_first,
  input logic                scrambled_pa_last,
  input logic [15:0]         scrambled_pa_length,
  input logic                scrambled_pa_cut,
  input logic                pa_valid,
  input logic [31:0]         pa_data,
  input logic [2:0]          pa_count,
  input logic                pa_first,
  input logic                pa_last,
  input logic [15:0]         pa_length,
  input logic                pa_cut,

  // Frame store ports
  input logic                payload_write,
  input logic [10:0]         payload_write_address,
  input logic [63:0]         payload_write_data,
  input logic                line_read,
  input logic [10:0]         line_address,
  input logic [255:0]        line_data,
  input logic                desc_write_request,
  input logic [7:0]          desc_write_index,
  input logic [63:0]         desc_write_data,
  input logic                desc_write_grant,
  input logic                desc_sched_request,
  input logic [7:0]          desc_sched_index,
  input logic                desc_sched_grant,
  input logic                desc_remap_request,
  input logic [7:0]          desc_remap_index,
  input logic                desc_remap_grant,
  input logic [63:0]         desc_read_data,
  input logic                link_write,
  input logic [7:0]          link_write_address,
  input logic [15:0]         link_write_data,
  input logic                link_read,
  input logic [7:0]          link_read_address,
  input logic [15:0]         link_read_data,

  // Pointers
  input logic [11:0]         space_claim_pointer,
  input logic [11:0]         space_free_pointer,
  input logic [8:0]          desc_claim_pointer,
  input logic [8:0]          desc_free_pointer,
  input logic [8:0]          stale_count,

  // Commits, grants and fetches
  input logic                commit_valid,
  input logic [7:0]          commit_index,
  input logic [4:0]          commit_flow,
  input logic [19:0]         commit_time,
  input logic [7:0]          commit_words,
  input logic                frame_request,
  input logic                frame_grant,
  input logic [7:0]          frame_index,
  input logic                fetch_active,
  input logic [7:0]          fetch_index,
  input logic [10:0]         fetch_address,
  input logic                fetch_done
);

  // ----------------------------------------------------------------
  // Release 1.2 core
  // ----------------------------------------------------------------

  r12_cockle_dde #(
    .FLOWS (FLOWS)
  ) shadow (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .in_valid      (in_valid),
    .in_member     (in_member),
    .in_mfi        (in_mfi),
    .in_sq         (in_sq),
    .in_data       (in_data),
    .slot_valid    (slot_valid),
    .slot_member   (slot_member),
    .eg_valid      (),
    .eg_data       (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------

  string  test_name = "workload";
  longint cycle = 0;
  longint compared = 0;
  longint mismatches = 0;
  bit     core_reset_seen = 1'b0;
  bit     cfg_reset_seen = 1'b0;

  initial void'($value$plusargs("test=%s", test_name));

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b0)
      core_reset_seen = 1'b1;
  end

  always @(posedge cfg_clk)
    if (cfg_rst_n === 1'b0)
      cfg_reset_seen = 1'b1;

  // Every mismatch is counted, but only the first of each net raises an
  // error, since one missed load usually holds a net wrong for many cycles.
  bit reported [string];

  function automatic void mismatch(string name, string gated, string released);
    mismatches++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("LOCKSTEP MISMATCH %s cycle %0d: gated %s, release 1.2 %s",
             name, cycle, gated, released);
    end
  endfunction

  // ----------------------------------------------------------------
  // Comparison
  // ----------------------------------------------------------------

  // Sampled on the falling edge, where the bench judges its own outputs.
  // The initial state of both cores is Verilator's, so a cycle counts
  // only once each reset has been seen low and while both are released.
  always @(negedge core_clk) begin
    if (core_reset_seen && cfg_reset_seen && core_rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
      compared++;

      // Top ports
      `LOCKSTEP_COMPARE(scan_out)
      `LOCKSTEP_COMPARE(eg_valid)
      `LOCKSTEP_COMPARE(eg_data)
      `LOCKSTEP_COMPARE(s_axi_awready)
      `LOCKSTEP_COMPARE(s_axi_wready)
      `LOCKSTEP_COMPARE(s_axi_bvalid)
      `LOCKSTEP_COMPARE(s_axi_bresp)
      `LOCKSTEP_COMPARE(s_axi_arready)
      `LOCKSTEP_COMPARE(s_axi_rvalid)
      `LOCKSTEP_COMPARE(s_axi_rdata)
      `LOCKSTEP_COMPARE(s_axi_rresp)

      // Resets
      `LOCKSTEP_COMPARE(core_rst_sync_n)
      `LOCKSTEP_COMPARE(core_rst_edge_n)
      `LOCKSTEP_COMPARE(cfg_rst_sync_n)
      `LOCKSTEP_COMPARE(cfg_rst_edge_n)

      // Register file
      `LOCKSTEP_COMPARE(request_toggle)
      `LOCKSTEP_COMPARE(request_address)
      `LOCKSTEP_COMPARE(request_write)
      `LOCKSTEP_COMPARE(request_data)
      `LOCKSTEP_COMPARE(request_strobe)
      `LOCKSTEP_COMPARE(acknowledge_toggle)
      `LOCKSTEP_COMPARE(acknowledge_data)
      `LOCKSTEP_COMPARE(cfg_ingress_enable)
      `LOCKSTEP_COMPARE(cfg_egress_enable)
      `LOCKSTEP_COMPARE(cfg_ingress_members)
      `LOCKSTEP_COMPARE(cfg_egress_members)
      `LOCKSTEP_COMPARE(cfg_egress_sq)
      `LOCKSTEP_COMPARE(cfg_realign)
      `LOCKSTEP_COMPARE(cfg_flow_enable)
      `LOCKSTEP_COMPARE(cfg_flow_delay)
      `LOCKSTEP_COMPARE(cfg_flow_hold_n)
      `LOCKSTEP_COMPARE(cfg_flow_hold_k)
      `LOCKSTEP_COMPARE(cfg_flow_hold_limit)
      `LOCKSTEP_COMPARE(cfg_ring_peak_clear)

      // Status and events
      `LOCKSTEP_COMPARE(status_aligned)
      `LOCKSTEP_COMPARE(status_sq_invalid)
      `LOCKSTEP_COMPARE(status_delineation)
      `LOCKSTEP_COMPARE(status_time)
      `LOCKSTEP_COMPARE(status_ring_level)
      `LOCKSTEP_COMPARE(status_ring_peak)
      `LOCKSTEP_COMPARE(event_frame_in)
      `LOCKSTEP_COMPARE(event_frame_in_flow)
      `LOCKSTEP_COMPARE(event_frame_out)
      `LOCKSTEP_COMPARE(event_frame_out_flow)
      `LOCKSTEP_COMPARE(event_idle_out)
      `LOCKSTEP_COMPARE(event_drop_header)
      `LOCKSTEP_COMPARE(event_drop_flow)
      `LOCKSTEP_COMPARE(event_drop_space)
      `LOCKSTEP_COMPARE(event_drop_cut)
      `LOCKSTEP_COMPARE(event_hec_error)
      `LOCKSTEP_COMPARE(event_realign)
      `LOCKSTEP_COMPARE(event_slot_error)

      // Aligner and transposer
      `LOCKSTEP_COMPARE(buf_rdata)
      `LOCKSTEP_COMPARE(buf_rvalid)
      `LOCKSTEP_COMPARE(buf_rmask)
      `LOCKSTEP_COMPARE(buf_rodd)
      `LOCKSTEP_COMPARE(buf_rlast)
      `LOCKSTEP_COMPARE(buf_restart)
      `LOCKSTEP_COMPARE(group_size)
      `LOCKSTEP_COMPARE(sq_member)
      `LOCKSTEP_COMPARE(stream_valid)
      `LOCKSTEP_COMPARE(stream_data)
      `LOCKSTEP_COMPARE(stream_restart)

      // Delineator and descrambler
      `LOCKSTEP_COMPARE(scrambled_pa_valid)
      `LOCKSTEP_COMPARE(scrambled_pa_data)
      `LOCKSTEP_COMPARE(scrambled_pa_count)
      `LOCKSTEP_COMPARE(scrambled_pa_first)
      `LOCKSTEP_COMPARE(scrambled_pa_last)
      `LOCKSTEP_COMPARE(scrambled_pa_length)
      `LOCKSTEP_COMPARE(scrambled_pa_cut)
      `LOCKSTEP_COMPARE(pa_valid)
      `LOCKSTEP_COMPARE(pa_data)
      `LOCKSTEP_COMPARE(pa_count)
      `LOCKSTEP_COMPARE(pa_first)
      `LOCKSTEP_COMPARE(pa_last)
      `LOCKSTEP_COMPARE(pa_length)
      `LOCKSTEP_COMPARE(pa_cut)

      // Payload and descriptor writes
      `LOCKSTEP_COMPARE(payload_write)
      `LOCKSTEP_COMPARE(payload_write_address)
      `LOCKSTEP_COMPARE(payload_write_data)
      `LOCKSTEP_COMPARE(desc_write_request)
      `LOCKSTEP_COMPARE(desc_write_index)
      `LOCKSTEP_COMPARE(desc_write_data)
      `LOCKSTEP_COMPARE(desc_write_grant)

      // Frame store reads and links
      `LOCKSTEP_COMPARE(line_read)
      `LOCKSTEP_COMPARE(line_address)
      `LOCKSTEP_COMPARE(line_data)
      `LOCKSTEP_COMPARE(desc_sched_request)
      `LOCKSTEP_COMPARE(desc_sched_index)
      `LOCKSTEP_COMPARE(desc_sched_grant)
      `LOCKSTEP_COMPARE(desc_remap_request)
      `LOCKSTEP_COMPARE(desc_remap_index)
      `LOCKSTEP_COMPARE(desc_remap_grant)
      `LOCKSTEP_COMPARE(desc_read_data)
      `LOCKSTEP_COMPARE(link_write)
      `LOCKSTEP_COMPARE(link_write_address)
      `LOCKSTEP_COMPARE(link_write_data)
      `LOCKSTEP_COMPARE(link_read)
      `LOCKSTEP_COMPARE(link_read_address)
      `LOCKSTEP_COMPARE(link_read_data)

      // Pointers
      `LOCKSTEP_COMPARE(space_claim_pointer)
      `LOCKSTEP_COMPARE(space_free_pointer)
      `LOCKSTEP_COMPARE(desc_claim_pointer)
      `LOCKSTEP_COMPARE(desc_free_pointer)
      `LOCKSTEP_COMPARE(stale_count)

      // Commits, grants and fetches
      `LOCKSTEP_COMPARE(commit_valid)
      `LOCKSTEP_COMPARE(commit_index)
      `LOCKSTEP_COMPARE(commit_flow)
      `LOCKSTEP_COMPARE(commit_time)
      `LOCKSTEP_COMPARE(commit_words)
      `LOCKSTEP_COMPARE(frame_request)
      `LOCKSTEP_COMPARE(frame_grant)
      `LOCKSTEP_COMPARE(frame_index)
      `LOCKSTEP_COMPARE(fetch_active)
      `LOCKSTEP_COMPARE(fetch_index)
      `LOCKSTEP_COMPARE(fetch_address)
      `LOCKSTEP_COMPARE(fetch_done)

      // Remapper egress words
      `LOCKSTEP_COMPARE(remapper.raw_valid)
      `LOCKSTEP_COMPARE(remapper.raw_data)
      `LOCKSTEP_COMPARE(remapper.raw_first)
      `LOCKSTEP_COMPARE(remapper.raw_last)
      `LOCKSTEP_COMPARE(remapper.raw_pair)
      `LOCKSTEP_COMPARE(remapper.scrambler_state)
      `LOCKSTEP_COMPARE(remapper.unit_valid)
      `LOCKSTEP_COMPARE(remapper.unit_data)
      `LOCKSTEP_COMPARE(remapper.unit_count)
      `LOCKSTEP_COMPARE(remapper.unit_end)
      `LOCKSTEP_COMPARE(remapper.unit_idle)
      `LOCKSTEP_COMPARE(remapper.unit_flow)
    end
  end

  // The plural ending is cast to string, because an empty literal in a
  // vector context prints as a space and breaks the summary's format.
  final
    $display("LOCKSTEP %s: %0d cycles compared, %0d mismatches in %0d net%s",
             test_name, compared, mismatches, reported.num(),
             reported.num() == 1 ? string'("") : string'("s"));

endmodule

bind cockle_dde cdde_lockstep #(.FLOWS(FLOWS)) lockstep (.*);
