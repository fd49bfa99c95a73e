// ------------------------------------------------------------------
// cdde_frame_writer.sv : header checks, word packing and space claims
// ------------------------------------------------------------------

module cdde_frame_writer #(
  parameter int FLOWS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // payload area from the descrambler
  input  logic             pa_valid,
  input  logic [31:0]      pa_data,
  input  logic [2:0]       pa_count,
  input  logic             pa_first,
  input  logic             pa_last,
  input  logic [15:0]      pa_length,
  input  logic             pa_cut,

  // configuration and time base
  input  logic [FLOWS-1:0] cfg_flow_enable,
  input  logic [19:0]      status_time,

  // rings
  input  logic [8:0]       desc_free_pointer,
  input  logic [11:0]      space_free_pointer,
  output logic [8:0]       desc_claim_pointer,
  output logic [11:0]      space_claim_pointer,

  // frame store
  output logic             payload_write,
  output logic [10:0]      payload_write_address,
  output logic [63:0]      payload_write_data,
  output logic             desc_write_request,
  output logic [7:0]       desc_write_index,
  output logic [63:0]      desc_write_data,
  input  logic             desc_write_grant,

  // commit to the scheduler
  output logic             commit_valid,
  output logic [7:0]       commit_index,
  output logic [4:0]       commit_flow,
  output logic [19:0]      commit_time,
  output logic [7:0]       commit_words,

  // events
  output logic             event_frame_in,
  output logic [4:0]       event_frame_in_flow,
  output logic             event_drop_header,
  output logic             event_drop_flow,
  output logic             event_drop_space,
  output logic             event_drop_cut
);

  // ------------------------------------------------------------------
  // Byte packing
  // ------------------------------------------------------------------

  logic        in_frame;
  logic        discard;
  logic [63:0] pack_data;
  logic [2:0]  pack_fill;
  logic        pack_flush;
  logic [31:0] pa_masked;
  logic [95:0] window;
  logic [3:0]  window_bytes;
  logic        take_bytes;
  logic        length_ok;

  assign take_bytes   = pa_valid && !pa_cut && (pa_first ? length_ok : (in_frame && !discard));
  assign length_ok    = (pa_length >= 16'd64) && (pa_length <= 16'd2000);
  assign pa_masked    = pa_data & ~(32'hFFFF_FFFF >> {pa_count, 3'd0});
  assign window       = {pa_first ? 64'd0 : pack_data, 32'd0} |
                        ({pa_masked, 64'd0} >> {pa_first ? 3'd0 : pack_fill, 3'd0});
  assign window_bytes = {1'b0, pa_first ? 3'd0 : pack_fill} + {1'b0, pa_count};

  // Word stage outputs
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_type_ok;
  logic        word_extension_ok;
  logic        mark_first;
  logic        mark_length_ok;
  logic        mark_cut;
  logic [10:0] frame_length;
  logic [19:0] frame_time;
  logic [15:0] type_hec;
  logic [15:0] extension_hec;
  logic        word_clk;
  logic        word_load;
  logic [63:0] word_next;

  assign word_next = pack_flush ? pack_data : window[95:32];
  assign word_load = pack_flush || (take_bytes && ((window_bytes >= 4'd8) || pa_last));

  cdde_back_crc16 type_crc (
    .data (word_next[63:48]),
    .crc  (type_hec)
  );

  cdde_back_crc16 extension_crc (
    .data (word_next[31:16]),
    .crc  (extension_hec)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame          <= 1'b0;
      discard           <= 1'b0;
      pack_fill         <= 3'd0;
      pack_flush        <= 1'b0;
      word_valid        <= 1'b0;
      word_last         <= 1'b0;
      word_type_ok      <= 1'b0;
      word_extension_ok <= 1'b0;
      mark_first        <= 1'b0;
      mark_length_ok    <= 1'b0;
      mark_cut          <= 1'b0;
    end else begin
      word_valid        <= word_load;
      word_last         <= pack_flush || (take_bytes && pa_last && (window_bytes <= 4'd8));
      word_type_ok      <= (word_next[47:32] == type_hec);
      word_extension_ok <= (word_next[15:0] == extension_hec);
      mark_first        <= pa_valid && pa_first && !pa_cut;
      mark_length_ok    <= length_ok;
      mark_cut          <= in_frame && (pa_cut || (pa_valid && pa_first));
      pack_flush        <= 1'b0;

      if (pa_cut) begin
        in_frame  <= 1'b0;
        discard   <= 1'b0;
        pack_fill <= 3'd0;
      end else if (pa_valid) begin
        if (pa_first) begin
          in_frame <= !pa_last;
          discard  <= !length_ok;
        end else if (pa_last) begin
          in_frame <= 1'b0;
          discard  <= 1'b0;
        end
        if (take_bytes) begin
          pack_fill <= pa_last ? 3'd0 : window_bytes[2:0];
          // A last word that spills past eight bytes leaves its remainder for the next cycle.
          pack_flush <= pa_last && (window_bytes > 4'd8);
        end
      end
    end
  end

  // Length and arrival time of a frame, from its first word
  logic start_clk;

  cdde_clock_gate start_gate (
    .clk         (clk),
    .enable      (pa_valid && pa_first),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= 11'd0;
      frame_time   <= 20'd0;
    end else if (!pa_cut && pa_valid && pa_first) begin
      frame_length <= pa_length[10:0];
      frame_time   <= status_time;
    end
  end

  // Packing buffer and word register
  logic pack_clk;

  cdde_clock_gate pack_gate (
    .clk         (clk),
    .enable      (take_bytes),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk)
    pack_data <= (window_bytes >= 4'd8) ? {window[31:0], 32'd0} : window[95:32];

  cdde_clock_gate word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word_data <= word_next;

  // ------------------------------------------------------------------
  // Acceptance and claims
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_PENDING,
    FRAME_ACCEPTED,
    FRAME_DROPPING
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t state_next;
  logic [11:0]  frame_start;
  logic [4:0]   frame_flow;
  logic [7:0]   frame_words;
  logic [10:0]  accepted_length;
  logic [19:0]  accepted_time;
  logic         accepted_clk;
  logic [4:0]   word_flow;
  logic [31:0]  enable_padded;
  logic         header_ok;
  logic         flow_ok;
  logic         desc_full;
  logic         space_full;
  logic [8:0]   desc_used;
  logic [11:0]  space_used;
  logic         desc_claimed;
  logic         write_word;
  logic         claim_desc;
  logic         rollback;
  logic         commit_start;
  logic         drop_header;
  logic         drop_flow;
  logic         drop_space;
  logic         drop_cut;

  assign enable_padded = 32'(cfg_flow_enable);
  assign word_flow     = (word_data[59:56] == 4'd1) ? word_data[28:24] : 5'd0;
  assign header_ok  = (word_data[63:61] == 3'd0) && word_type_ok &&
                      ((word_data[59:56] == 4'd0) ||
                       ((word_data[59:56] == 4'd1) && word_extension_ok));
  assign flow_ok    = ((word_data[59:56] == 4'd0) || (word_data[31:24] < 8'(FLOWS))) &&
                      enable_padded[word_flow];
  // Ring use is taken from last cycle's pointers plus a claim made since, which can only
  // overstate it, so a word or a descriptor is never claimed beyond the ring.
  assign desc_full  = (desc_used == 9'd256) || ((desc_used == 9'd255) && desc_claimed);
  assign space_full = (space_used == 12'd2048) || ((space_used == 12'd2047) && payload_write);

  // Events within one cycle act in stream order: a cut, the word, then a new frame.
  always_comb begin
    state_next   = frame_state;
    write_word   = 1'b0;
    claim_desc   = 1'b0;
    rollback     = 1'b0;
    commit_start = 1'b0;
    drop_header  = 1'b0;
    drop_flow    = 1'b0;
    drop_space   = 1'b0;
    drop_cut     = 1'b0;

    if (mark_cut) begin
      if ((frame_state == FRAME_PENDING) || (frame_state == FRAME_ACCEPTED))
        drop_cut = 1'b1;
      rollback   = (frame_state == FRAME_ACCEPTED);
      state_next = FRAME_IDLE;
    end

    if (word_valid && !mark_cut) begin
      if (frame_state == FRAME_PENDING) begin
        if (!header_ok) begin
          drop_header = 1'b1;
          state_next  = FRAME_DROPPING;
        end else if (!flow_ok) begin
          drop_flow  = 1'b1;
          state_next = FRAME_DROPPING;
        end else if (desc_full || space_full) begin
          drop_space = 1'b1;
          state_next = FRAME_DROPPING;
        end else begin
          write_word = 1'b1;
          claim_desc = 1'b1;
          state_next = FRAME_ACCEPTED;
        end
      end else if (frame_state == FRAME_ACCEPTED) begin
        if (space_full) begin
          drop_space = 1'b1;
          rollback   = 1'b1;
          state_next = FRAME_DROPPING;
        end else begin
          write_word = 1'b1;
        end
      end
      if (word_last) begin
        commit_start = (state_next == FRAME_ACCEPTED);
        state_next   = FRAME_IDLE;
      end
    end

    if (mark_first) begin
      if (!mark_length_ok) begin
        drop_header = 1'b1;
        state_next  = FRAME_DROPPING;
      end else begin
        state_next = FRAME_PENDING;
      end
      // A frame of PLI 1 to 4 has its only word in the same cycle.
      if (word_last && !mark_length_ok)
        state_next = FRAME_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state           <= FRAME_IDLE;
      desc_used             <= 9'd0;
      space_used            <= 12'd0;
      desc_claimed          <= 1'b0;
      payload_write         <= 1'b0;
      event_drop_header     <= 1'b0;
      event_drop_flow       <= 1'b0;
      event_drop_space      <= 1'b0;
      event_drop_cut        <= 1'b0;
    end else begin
      frame_state       <= state_next;
      desc_used         <= desc_claim_pointer - desc_free_pointer;
      space_used        <= space_claim_pointer - space_free_pointer;
      desc_claimed      <= claim_desc;
      payload_write     <= write_word;
      event_drop_header <= drop_header;
      event_drop_flow   <= drop_flow;
      event_drop_space  <= drop_space;
      event_drop_cut    <= drop_cut;
    end
  end

  // Claim pointers and write address move only on a word or a cut.
  logic claim_clk;

  cdde_clock_gate claim_gate (
    .clk         (clk),
    .enable      (word_valid || mark_cut),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  always_ff @(posedge claim_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_claim_pointer    <= 9'd0;
      space_claim_pointer   <= 12'd0;
      payload_write_address <= 11'd0;
    end else begin
      if (write_word)
        payload_write_address <= space_claim_pointer[10:0];
      if (rollback) begin
        space_claim_pointer <= frame_start;
        desc_claim_pointer  <= desc_claim_pointer - 9'd1;
      end else begin
        if (write_word)
          space_claim_pointer <= space_claim_pointer + 12'd1;
        if (claim_desc)
          desc_claim_pointer <= desc_claim_pointer + 9'd1;
      end
    end
  end

  // Descriptor fields of the accepted frame
  cdde_clock_gate accepted_gate (
    .clk         (clk),
    .enable      (claim_desc),
    .test_enable (scan_en),
    .gated_clk   (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    frame_start     <= space_claim_pointer;
    frame_flow      <= word_flow;
    frame_words     <= 8'((12'(frame_length) + 12'd7) >> 3);
    accepted_length <= frame_length;
    accepted_time   <= frame_time;
  end

  logic payload_clk;

  cdde_clock_gate payload_gate (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk)
    payload_write_data <= word_data;

  // ------------------------------------------------------------------
  // Commit
  // ------------------------------------------------------------------

  logic commit_clk;
  logic commit_pending;

  assign desc_write_request = commit_pending;

  cdde_clock_gate commit_gate (
    .clk         (clk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // The descriptor of a frame is the one claimed just before the current claim pointer.
  always_ff @(posedge commit_clk) begin
    desc_write_index <= desc_claim_pointer[7:0] - 8'd1;
    desc_write_data  <= {17'd0, frame_flow, accepted_time, accepted_length, frame_start[10:0]};
    commit_words     <= frame_words;
  end

  assign commit_index = desc_write_index;
  assign commit_flow  = desc_write_data[46:42];
  assign commit_time  = desc_write_data[41:22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending      <= 1'b0;
      commit_valid        <= 1'b0;
      event_frame_in      <= 1'b0;
      event_frame_in_flow <= 5'd0;
    end else begin
      commit_valid   <= desc_write_grant;
      event_frame_in <= desc_write_grant;
      if (desc_write_grant) begin
        commit_pending      <= 1'b0;
        event_frame_in_flow <= desc_write_data[46:42];
      end
      if (commit_start)
        commit_pending <= 1'b1;
    end
  end

  commit_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_start && commit_pending));

endmodule
