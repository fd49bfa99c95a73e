// ------------------------------------------------------------------
// cdde_frame_store.sv : payload banks, descriptor and link memories
// ------------------------------------------------------------------

module cdde_frame_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // payload writes
  input  logic         payload_write,
  input  logic [10:0]  payload_write_address,
  input  logic [63:0]  payload_write_data,

  // line reads
  input  logic         line_read,
  input  logic [10:0]  line_address,
  output logic [255:0] line_data,

  // descriptor port
  input  logic         desc_write_request,
  input  logic [7:0]   desc_write_index,
  input  logic [63:0]  desc_write_data,
  output logic         desc_write_grant,
  input  logic         desc_sched_request,
  input  logic [7:0]   desc_sched_index,
  output logic         desc_sched_grant,
  input  logic         desc_remap_request,
  input  logic [7:0]   desc_remap_index,
  output logic         desc_remap_grant,
  output logic [63:0]  desc_read_data,

  // link memory
  input  logic         link_write,
  input  logic [7:0]   link_write_address,
  input  logic [15:0]  link_write_data,
  input  logic         link_read,
  input  logic [7:0]   link_read_address,
  output logic [15:0]  link_read_data,

  // ring level and stale marking
  input  logic [11:0]  space_claim_pointer,
  input  logic [11:0]  space_free_pointer,
  input  logic [8:0]   desc_claim_pointer,
  input  logic [8:0]   desc_free_pointer,
  input  logic         time_msb,
  output logic [8:0]   stale_count,
  input  logic         cfg_ring_peak_clear,
  output logic [11:0]  status_ring_level,
  output logic [11:0]  status_ring_peak
);

  // ------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------

  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  wire  [10:0] buffer_address [2];
  wire  [63:0] buffer_data    [2];
  logic        buffer_load    [2];
  logic        write_pending;
  logic [10:0] write_address;
  logic [63:0] write_data;
  logic        write_done;
  logic        push;

  assign write_pending = (buffer_count != 2'd0) || payload_write;
  assign write_address = (buffer_count != 2'd0) ? buffer_address[buffer_head] : payload_write_address;
  assign write_data    = (buffer_count != 2'd0) ? buffer_data[buffer_head] : payload_write_data;
  assign write_done    = write_pending && !line_read;

  // An incoming word goes straight to its bank when nothing waits ahead of it.
  assign push = payload_write && ((buffer_count != 2'd0) || line_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      if (push)
        buffer_tail <= !buffer_tail;
      if (write_done && (buffer_count != 2'd0))
        buffer_head <= !buffer_head;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, write_done && (buffer_count != 2'd0)};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    localparam int SLOT = entry;

    logic        entry_clk;
    logic [10:0] entry_address;
    logic [63:0] entry_data;

    assign buffer_load[entry] = push && (buffer_tail == entry[0]);

    cdde_clock_gate buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= payload_write_address;
      entry_data    <= payload_write_data;
    end

    assign buffer_address[SLOT] = entry_address;
    assign buffer_data[SLOT]    = entry_data;
  end

  // ------------------------------------------------------------------
  // Payload banks
  // ------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int DATA_BASE = 64 * bank;

    logic [8:0]  row;
    logic        bank_write;
    logic [63:0] bank_dout;

    // A line from any word address takes the next row in the banks below its start.
    assign row        = line_address[10:2] + {8'd0, (bank < line_address[1:0])};
    assign bank_write = write_done && (write_address[1:0] == bank);

    cdde_sram_1p_512x64 payload_bank (
      .clk  (clk),
      .men  (line_read || bank_write),
      .wen  (bank_write),
      .ren  (line_read),
      .addr (line_read ? row : write_address[10:2]),
      .din  (write_data),
      .bm   ({64{1'b1}}),
      .dout (bank_dout)
    );

    always_ff @(posedge clk)
      line_data[DATA_BASE +: 64] <= bank_dout;
  end

  // ------------------------------------------------------------------
  // Descriptor memory
  // ------------------------------------------------------------------

  logic [63:0] desc_dout;

  assign desc_remap_grant = desc_remap_request;
  assign desc_sched_grant = desc_sched_request && !desc_remap_request;
  assign desc_write_grant = desc_write_request && !desc_remap_request && !desc_sched_request;

  cdde_sram_1p_256x64 descriptors (
    .clk  (clk),
    .men  (desc_remap_request || desc_sched_request || desc_write_request),
    .wen  (desc_write_grant),
    .ren  (desc_remap_request || desc_sched_request),
    .addr (desc_remap_request ? desc_remap_index :
           desc_sched_request ? desc_sched_index : desc_write_index),
    .din  (desc_write_data),
    .bm   ({64{1'b1}}),
    .dout (desc_dout)
  );

  always_ff @(posedge clk)
    desc_read_data <= desc_dout;

  // ------------------------------------------------------------------
  // Link memory
  // ------------------------------------------------------------------

  logic [15:0] link_dout;

  cdde_sram_2p_256x16 next_pointers (
    .a_clk  (clk),
    .a_men  (link_write),
    .a_wen  (link_write),
    .a_ren  (1'b0),
    .a_addr (link_write_address),
    .a_din  (link_write_data),
    .a_bm   ({16{1'b1}}),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (link_read),
    .b_wen  (1'b0),
    .b_ren  (link_read),
    .b_addr (link_read_address),
    .b_din  (16'd0),
    .b_bm   (16'd0),
    .b_dout (link_dout)
  );

  always_ff @(posedge clk)
    link_read_data <= link_dout;

  // ------------------------------------------------------------------
  // Ring level and peak
  // ------------------------------------------------------------------

  logic [11:0] level;

  assign level = space_claim_pointer - space_free_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ring_level <= 12'd0;
      status_ring_peak  <= 12'd0;
    end else begin
      status_ring_level <= level;
      if (cfg_ring_peak_clear || (level > status_ring_peak))
        status_ring_peak <= level;
    end
  end

  // ------------------------------------------------------------------
  // Stale marking
  // ------------------------------------------------------------------

  // A descriptor still in use two changes of time bit 19 after it was counted is at
  // least 2^19 cycles old, which passes any delay or hold limit. The scheduler frees at
  // most one descriptor a cycle. The limit to the descriptors in use, which only a drop
  // needs, takes last cycle's figure.
  logic [8:0] pending_count;
  logic [8:0] desc_in_use;
  logic       desc_freed;
  logic [8:0] free_last;
  logic       time_msb_last;
  logic [8:0] stale_left;
  logic [8:0] pending_left;

  assign desc_freed   = (desc_free_pointer != free_last);
  assign stale_left   = stale_count - {8'd0, desc_freed && (stale_count != 9'd0)};
  assign pending_left = pending_count - {8'd0, desc_freed && (pending_count != 9'd0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_count   <= 9'd0;
      pending_count <= 9'd0;
      desc_in_use   <= 9'd0;
      time_msb_last <= 1'b0;
    end else begin
      desc_in_use   <= desc_claim_pointer - desc_free_pointer;
      time_msb_last <= time_msb;
      if (time_msb != time_msb_last) begin
        stale_count   <= (pending_left < desc_in_use) ? pending_left : desc_in_use;
        pending_count <= desc_in_use;
      end else begin
        stale_count   <= (stale_left < desc_in_use) ? stale_left : desc_in_use;
        pending_count <= (pending_left < desc_in_use) ? pending_left : desc_in_use;
      end
    end
  end

  // Free pointer of the last cycle, clocked when it moved
  logic free_clk;

  cdde_clock_gate free_gate (
    .clk         (clk),
    .enable      (desc_freed),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      free_last <= 9'd0;
    else
      free_last <= desc_free_pointer;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  link_port_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(link_read && link_write && (link_read_address == link_write_address)));

  write_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && (buffer_count == 2'd2) && !write_done));

endmodule
