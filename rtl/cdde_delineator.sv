// ------------------------------------------------------------------
// cdde_delineator.sv : cHEC hunt, frame delineation, header removal
// ------------------------------------------------------------------

module cdde_delineator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          stream_valid,
  input  logic [31:0]   stream_data,
  input  logic          stream_restart,

  output logic          pa_valid,
  output logic [31:0]   pa_data,
  output logic [2:0]    pa_count,
  output logic          pa_first,
  output logic          pa_last,
  output logic [15:0]   pa_length,
  output logic          pa_cut,

  output logic [1:0]    status_delineation,
  output logic          event_hec_error
);

  localparam logic [31:0] HEADER_MASK = 32'hB6AB31E0;

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC    = 2'd2;

  // CRC-16, x^16 + x^12 + x^5 + 1, initial value 0, first bit is bit 15
  function automatic logic [15:0] chec(input logic [15:0] pli);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ pli[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // ------------------------------------------------------------------
  // Header checks at four offsets
  // ------------------------------------------------------------------

  logic        current_valid;
  logic [31:0] current_word;
  logic        current_clk;
  logic [55:0] window;
  logic [31:0] header    [4];
  logic [16:0] next_byte [4];

  logic        hunt_valid;
  logic        hunt_restart;
  logic [31:0] hunt_word;
  logic [3:0]  hunt_match;
  logic [14:0] hunt_wait   [4];
  logic [1:0]  hunt_offset [4];
  logic [15:0] hunt_length [4];
  logic        hunt_clk;

  assign window = {current_word, stream_data[31:8]};

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      header[o]    = window[55 - 8 * o -: 32] ^ HEADER_MASK;
      next_byte[o] = {1'b0, header[o][31:16]} + 17'(o);
    end
  end

  cdde_clock_gate current_gate (
    .clk         (clk),
    .enable      (stream_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk)
    current_word <= stream_data;

  cdde_clock_gate hunt_gate (
    .clk         (clk),
    .enable      (stream_valid && current_valid),
    .test_enable (scan_en),
    .gated_clk   (hunt_clk)
  );

  // The next header lies (offset + PLI + 4) bytes on, which is the word
  // count below plus one, at the byte offset below.
  always_ff @(posedge hunt_clk) begin
    hunt_word <= current_word;
    for (int o = 0; o < 4; o++) begin
      hunt_match[o]  <= (chec(header[o][31:16]) == header[o][15:0]);
      hunt_wait[o]   <= next_byte[o][16:2];
      hunt_offset[o] <= next_byte[o][1:0];
      hunt_length[o] <= header[o][31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      hunt_valid    <= 1'b0;
      hunt_restart  <= 1'b0;
    end else begin
      if (stream_restart)
        current_valid <= 1'b0;
      else if (stream_valid)
        current_valid <= 1'b1;
      hunt_valid   <= stream_valid && current_valid && !stream_restart;
      hunt_restart <= stream_restart;
    end
  end

  // ------------------------------------------------------------------
  // Hunt state
  // ------------------------------------------------------------------

  logic [1:0]  state;
  logic [14:0] wait_count;
  logic [1:0]  expect_offset;
  logic        at_header;
  logic        header_good;
  logic        hunt_found;
  logic [1:0]  hunt_first;
  logic [1:0]  next_offset;

  assign at_header   = (state != HUNT) && (wait_count == 15'd0);
  assign header_good = hunt_match[expect_offset];
  assign hunt_found  = |hunt_match;
  assign hunt_first  = hunt_match[0] ? 2'd0 :
                       hunt_match[1] ? 2'd1 :
                       hunt_match[2] ? 2'd2 : 2'd3;
  assign next_offset = (state == HUNT) ? hunt_first : expect_offset;

  logic        frame_valid;
  logic        frame_restart;
  logic        frame_start;
  logic [1:0]  frame_offset;
  logic [15:0] frame_length;
  logic [31:0] frame_word;
  logic        frame_clk;

  // Hunt state is a loop group and is never clock gated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HUNT;
      wait_count      <= '0;
      expect_offset   <= '0;
      event_hec_error <= 1'b0;
      frame_valid     <= 1'b0;
      frame_restart   <= 1'b0;
      frame_start     <= 1'b0;
      frame_offset    <= '0;
      frame_length    <= '0;
    end else begin
      event_hec_error <= 1'b0;
      frame_start     <= 1'b0;
      frame_valid     <= hunt_valid;
      frame_restart   <= hunt_restart;

      if (hunt_restart) begin
        state <= HUNT;
      end else if (hunt_valid) begin
        if (state == HUNT) begin
          if (hunt_found) begin
            state         <= PRESYNC;
            wait_count    <= hunt_wait[hunt_first];
            expect_offset <= hunt_offset[hunt_first];
          end
        end else if (at_header) begin
          if (header_good) begin
            state         <= SYNC;
            wait_count    <= hunt_wait[expect_offset];
            expect_offset <= hunt_offset[expect_offset];
            frame_start   <= (hunt_length[expect_offset] != 16'd0);
          end else begin
            state           <= HUNT;
            event_hec_error <= (state == SYNC);
          end
        end else begin
          wait_count <= wait_count - 15'd1;
        end
      end

      frame_offset <= next_offset;
      frame_length <= hunt_length[next_offset];
    end
  end

  cdde_clock_gate frame_gate (
    .clk         (clk),
    .enable      (hunt_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk)
    frame_word <= hunt_word;

  assign status_delineation = state;

  // ------------------------------------------------------------------
  // Payload extraction
  // ------------------------------------------------------------------

  logic [31:0] previous_word;
  logic        previous_clk;
  logic        active;
  logic        started;
  logic        first_pending;
  logic        frame_open;
  logic [1:0]  offset;
  logic [15:0] remaining;
  logic [15:0] length;
  logic        length_clk;

  logic [31:0] shifted;
  logic [31:0] straddle;
  logic [31:0] data_one;
  logic        fits_first;
  logic        emit_one;
  logic        emit_two;
  logic        last_one;
  logic [2:0]  count_one;
  logic [15:0] remaining_one;
  logic        cut_now;

  assign shifted       = frame_word << (8 * offset);
  assign straddle      = 32'({previous_word, frame_word} << (8 * offset) >> 32);
  assign data_one      = (offset != 2'd0 && started) ? straddle : shifted;
  assign fits_first    = (remaining <= 16'(3'd4 - 3'(offset)));
  assign emit_one      = frame_valid && active && (offset == 2'd0 || started || fits_first);
  assign last_one      = (offset == 2'd0 || started) ? (remaining <= 16'd4) : 1'b1;
  assign count_one     = (remaining >= 16'd4) ? 3'd4 : 3'(remaining);
  assign remaining_one = remaining - 16'(count_one);
  assign emit_two      = frame_valid && active && offset != 2'd0 && started && !last_one
                      && (remaining_one <= 16'(3'd4 - 3'(offset)));
  assign cut_now       = frame_restart && frame_open;

  cdde_clock_gate previous_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk)
    previous_word <= frame_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      started       <= 1'b0;
      first_pending <= 1'b0;
      frame_open    <= 1'b0;
      remaining     <= '0;
    end else begin
      if (frame_restart) begin
        active     <= 1'b0;
        frame_open <= 1'b0;
      end else if (frame_valid) begin
        if (frame_start) begin
          active        <= 1'b1;
          started       <= 1'b0;
          first_pending <= 1'b1;
          remaining     <= frame_length;
        end else if (active) begin
          started <= 1'b1;
          if (emit_two || (emit_one && last_one))
            active <= 1'b0;
          if (emit_one) begin
            remaining     <= remaining_one;
            first_pending <= 1'b0;
          end
        end

        if (emit_two || (emit_one && last_one))
          frame_open <= 1'b0;
        else if (emit_one)
          frame_open <= 1'b1;
      end
    end
  end

  // Frame length and offset
  cdde_clock_gate length_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      length <= '0;
    end else if (!frame_restart && frame_valid && frame_start) begin
      offset <= frame_offset;
      length <= frame_length;
    end
  end

  // ------------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------------

  // A frame end can complete two words from one stream word. The second
  // waits one cycle in the pending entry, which is always free by then
  // because the next header leaves a stream word without a completion.
  logic        pending_valid;
  logic        pending_bytes;
  logic [31:0] pending_data;
  logic [2:0]  pending_count;
  logic        pending_first;
  logic        pending_last;
  logic [15:0] pending_length;
  logic        pending_cut;
  logic        pending_clk;
  logic        output_clk;
  logic [1:0]  start_history;
  logic        copy_clk;

  logic        push_one;
  logic        take_pending;

  assign push_one     = emit_one || cut_now;
  assign take_pending = pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_bytes  <= 1'b0;
      pending_count  <= '0;
      pending_first  <= 1'b0;
      pending_last   <= 1'b0;
      pending_cut    <= 1'b0;
      pa_valid       <= 1'b0;
      pa_count       <= '0;
      pa_first       <= 1'b0;
      pa_last        <= 1'b0;
      pa_cut         <= 1'b0;
      start_history  <= '0;
    end else begin
      if (take_pending) begin
        pa_valid  <= pending_bytes;
        pa_count  <= pending_count;
        pa_first  <= pending_first;
        pa_last   <= pending_last;
        pa_cut    <= pending_cut;
      end else begin
        pa_valid  <= emit_one;
        pa_count  <= count_one;
        pa_first  <= first_pending;
        pa_last   <= last_one;
        pa_cut    <= cut_now;
      end

      pending_valid <= take_pending ? push_one : emit_two;
      if (take_pending) begin
        pending_bytes  <= emit_one;
        pending_count  <= count_one;
        pending_first  <= first_pending;
        pending_last   <= last_one;
        pending_cut    <= cut_now;
      end else begin
        pending_bytes  <= 1'b1;
        pending_count  <= 3'(remaining_one);
        pending_first  <= 1'b0;
        pending_last   <= 1'b1;
        pending_cut    <= 1'b0;
      end

      start_history <= {start_history[0], frame_start};
    end
  end

  // length loads only on a frame start. pending_length follows it one
  // cycle later and pa_length picks one of the two, so both copies can
  // change only in the two cycles after a frame start.
  cdde_clock_gate copy_gate (
    .clk         (clk),
    .enable      (|start_history),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_length <= '0;
      pa_length      <= '0;
    end else if (take_pending) begin
      pa_length      <= pending_length;
      pending_length <= length;
    end else begin
      pa_length      <= length;
      pending_length <= length;
    end
  end

  cdde_clock_gate pending_gate (
    .clk         (clk),
    .enable      (take_pending ? emit_one : emit_two),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk)
    pending_data <= take_pending ? data_one : shifted;

  cdde_clock_gate output_gate (
    .clk         (clk),
    .enable      (take_pending ? pending_bytes : emit_one),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    pa_data <= take_pending ? pending_data : data_one;

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(pending_valid && emit_two));

endmodule
