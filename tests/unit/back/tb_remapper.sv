// ------------------------------------------------------------------
// tb_remapper.sv : remapper and frame store unit testbench
// ------------------------------------------------------------------

module tb_remapper;

  localparam int FRAMES = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Stimulus changes on the falling edge, so no input moves at a sampling edge.

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic         cfg_egress_enable;
  logic [7:0]   cfg_egress_members;
  logic [23:0]  cfg_egress_sq;
  logic         slot_valid;
  logic [2:0]   slot_member;
  logic         eg_valid;
  logic [31:0]  eg_data;
  logic         frame_request;
  logic         frame_grant;
  logic [7:0]   frame_index;
  logic         fetch_active;
  logic [7:0]   fetch_index;
  logic [10:0]  fetch_address;
  logic         fetch_done;
  logic         desc_remap_request;
  logic [7:0]   desc_remap_index;
  logic         desc_remap_grant;
  logic [63:0]  desc_read_data;
  logic         line_read;
  logic [10:0]  line_address;
  logic [255:0] line_data;
  logic         event_frame_out;
  logic [4:0]   event_frame_out_flow;
  logic [4:0]   event_idle_out;
  logic         event_slot_error;
  logic         payload_write;
  logic [10:0]  payload_write_address;
  logic [63:0]  payload_write_data;
  logic         desc_write_request;
  logic [7:0]   desc_write_index;
  logic [63:0]  desc_write_data;
  logic         desc_write_grant;
  logic         desc_sched_grant;
  logic [15:0]  link_read_data;
  logic [11:0]  status_ring_level;
  logic [11:0]  status_ring_peak;
  logic [11:0]  claim_pointer;
  logic [11:0]  free_pointer;

  cdde_remapper remapper (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  cdde_frame_store store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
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
    .desc_sched_request    (1'b0),
    .desc_sched_index      (8'd0),
    .desc_sched_grant      (desc_sched_grant),
    .desc_remap_request    (desc_remap_request),
    .desc_remap_index      (desc_remap_index),
    .desc_remap_grant      (desc_remap_grant),
    .desc_read_data        (desc_read_data),
    .link_write            (1'b0),
    .link_write_address    (8'd0),
    .link_write_data       (16'd0),
    .link_read             (1'b0),
    .link_read_address     (8'd0),
    .link_read_data        (link_read_data),
    .space_claim_pointer   (claim_pointer),
    .space_free_pointer    (free_pointer),
    .desc_claim_pointer    (9'd0),
    .desc_free_pointer     (9'd0),
    .time_msb              (1'b0),
    .stale_count           (),
    .cfg_ring_peak_clear   (1'b0),
    .status_ring_level     (status_ring_level),
    .status_ring_peak      (status_ring_peak)
  );

  // ------------------------------------------------------------------
  // Reference helpers
  // ------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] state;
    state = 16'd0;
    for (int index = 15; index >= 0; index--)
      state = {state[14:0], 1'b0} ^ ((state[15] ^ data[index]) ? 16'h1021 : 16'h0000);
    return state;
  endfunction

  int          cycle;
  int          errors;
  int          frame_length [FRAMES];
  int          frame_flow   [FRAMES];
  logic [7:0]  frame_bytes  [FRAMES][2000];

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Frame writer model
  // ------------------------------------------------------------------

  int written;
  int granted;
  int read_done;
  int frame_of_index [256];
  int frame_end      [FRAMES];
  logic [11:0] write_pointer;
  int grant_queue [$];
  bit writer_hold;

  initial begin
    payload_write      = 1'b0;
    desc_write_request = 1'b0;
    written            = 0;
    write_pointer      = 12'd0;
    claim_pointer      = 12'd0;
    wait (rst_n);
    for (int frame = 0; frame < FRAMES; frame++) begin
      int words;
      logic [11:0] start;
      words = (frame_length[frame] + 7) / 8;
      while (writer_hold || (12'(claim_pointer - free_pointer) + 12'(words) > 12'd2048) || (frame - read_done >= 250))
        @(negedge clk);
      start = write_pointer;
      for (int word = 0; word < words; word++) begin
        logic [63:0] data;
        for (int lane = 0; lane < 8; lane++)
          data[63 - 8 * lane -: 8] = (8 * word + lane < frame_length[frame]) ? frame_bytes[frame][8 * word + lane] : 8'hA5;
        payload_write         <= 1'b1;
        payload_write_address <= write_pointer[10:0];
        payload_write_data    <= data;
        write_pointer          = write_pointer + 12'd1;
        claim_pointer         <= write_pointer;
        @(negedge clk);
        payload_write <= 1'b0;
        @(negedge clk);
        if (!count_gaps)
          repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      desc_write_request <= 1'b1;
      desc_write_index   <= 8'(frame);
      desc_write_data    <= {17'd0, 5'(frame_flow[frame]), 20'd0, 11'(frame_length[frame]), start[10:0]};
      #1;
      while (!desc_write_grant) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      desc_write_request <= 1'b0;
      frame_of_index[frame % 256] = frame;
      frame_end[frame] = int'(write_pointer);
      grant_queue.push_back(frame);
      written++;
    end
  end

  // ------------------------------------------------------------------
  // Scheduler model
  // ------------------------------------------------------------------

  bit grant_hold;
  int fetched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_grant  <= 1'b0;
      frame_index  <= 8'd0;
      granted      <= 0;
      free_pointer <= 12'd0;
      read_done    <= 0;
      fetched      <= 0;
    end else begin
      frame_grant <= 1'b0;
      if (frame_request && !frame_grant && !grant_hold && (grant_queue.size() != 0) && (count_gaps || ($urandom_range(0, 3) != 0))) begin
        frame_grant <= 1'b1;
        frame_index <= 8'(grant_queue.pop_front());
        granted     <= granted + 1;
      end
      if (fetch_done) begin
        if (fetch_index != 8'(fetched))
          fail($sformatf("fetch_done for index %0d, expected %0d", fetch_index, fetched % 256));
        if (fetch_address != 11'(frame_end[fetched]))
          fail($sformatf("fetch end %0d, expected %0d", fetch_address, frame_end[fetched] % 2048));
        free_pointer <= 12'(frame_end[fetched]);
        read_done    <= read_done + 1;
        fetched      <= fetched + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot requests and the round model
  // ------------------------------------------------------------------

  int   member_count;
  int   member_of_sq [8];
  int   request_time [$];
  int   request_round [$];
  int   request_kind [$];
  int   request_sq [$];
  int   round_number;
  bit   asked [8];
  int   asked_count;
  int   request_permille;
  bit   requests_on;
  int   errors_expected;
  int   errors_seen;
  int   answers;
  int   order_left [$];
  int   manual [$];

  task automatic configure(input logic [7:0] members, input int order []);
    cfg_egress_members = members;
    cfg_egress_sq      = 24'd0;
    member_count       = order.size();
    for (int index = 0; index < order.size(); index++) begin
      cfg_egress_sq[3 * order[index] +: 3] = 3'(index);
      member_of_sq[index] = order[index];
    end
  endtask

  task automatic clear_asked();
    for (int index = 0; index < 8; index++)
      asked[index] = 1'b0;
    asked_count = 0;
  endtask

  // Kinds: 0 zero word, 1 word of a round, 2 zero word with an error, 3 repeated member
  task automatic issue_request(input int member);
    int kind;
    if (!cfg_egress_members[member])
      kind = 2;
    else if (!cfg_egress_enable)
      kind = 0;
    else if (!asked[member])
      kind = 1;
    else
      kind = 3;
    slot_valid  <= 1'b1;
    slot_member <= 3'(member);
    request_kind.push_back(kind);
    request_sq.push_back(int'(cfg_egress_sq[3 * member +: 3]));
    if (kind == 3) begin
      round_number++;
      clear_asked();
    end
    if (kind == 1 || kind == 3) begin
      request_round.push_back(round_number);
      asked[member] = 1'b1;
      asked_count++;
      if (asked_count == member_count) begin
        round_number++;
        clear_asked();
      end
    end else begin
      request_round.push_back(-1);
    end
    if (kind >= 2)
      errors_expected++;
  endtask

  initial begin
    slot_valid  = 1'b0;
    slot_member = 3'd0;
    requests_on = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      slot_valid <= 1'b0;
      if (manual.size() != 0) begin
        if (manual[0] >= 0)
          issue_request(manual[0]);
        void'(manual.pop_front());
      end else if ((requests_on || (order_left.size() != 0)) && ($urandom_range(0, 999) < request_permille)) begin
        if (order_left.size() == 0)
          for (int sq = 0; sq < member_count; sq++)
            order_left.insert($urandom_range(0, order_left.size()), member_of_sq[sq]);
        issue_request(order_left.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Egress collection
  // ------------------------------------------------------------------

  logic [31:0] round_words  [int][8];
  int          round_filled [int];
  bit          decode_on;
  int          frame_events;
  int          idle_events;
  int          flow_events [$];

  always @(posedge clk) begin
    if (rst_n && event_frame_out) begin
      frame_events++;
      flow_events.push_back(int'(event_frame_out_flow));
    end
    if (rst_n)
      idle_events += int'(event_idle_out);
    if (rst_n && event_slot_error) begin
      errors_seen++;
      if (errors_seen > errors_expected)
        fail("slot error without a cause");
    end
  end

  // Request edges are counted as the edge that samples slot_valid, answers just after their edge.
  always @(posedge clk)
    if (rst_n && slot_valid)
      request_time.push_back(cycle + 1);

  always @(posedge clk) begin
    #1;
    if (rst_n && eg_valid) begin
      int time_sent;
      int round;
      int kind;
      int sq;
      if (request_time.size() == 0) begin
        fail("eg_valid without a request");
      end else begin
        time_sent = request_time.pop_front();
        round     = request_round.pop_front();
        kind      = request_kind.pop_front();
        sq        = request_sq.pop_front();
        answers++;
        if (cycle - time_sent != 4)
          fail($sformatf("answer %0d cycles after its request", cycle - time_sent));
        if (round < 0) begin
          if (eg_data != 32'd0)
            fail($sformatf("zero word expected, got %08x", eg_data));
        end else if (!decode_on) begin
          for (int lane = 0; lane < 4; lane++)
            if (!(eg_data[8 * lane +: 8] inside {8'hB6, 8'hAB, 8'h31, 8'hE0}))
              fail($sformatf("idle round word expected, got %08x", eg_data));
        end else begin
          round_words[round][sq] = eg_data;
          round_filled[round]    = round_filled.exists(round) ? round_filled[round] + 1 : 1;
          if (round_filled[round] == member_count) begin
            for (int index = 0; index < 4 * member_count; index++)
              decode_byte(round_words[round][index % member_count][31 - 8 * (index / member_count) -: 8]);
            round_words.delete(round);
            round_filled.delete(round);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // GFP stream decoder
  // ------------------------------------------------------------------

  int          decoded_frames;
  int          decoded_idles;
  int          idle_run;
  int          idle_gaps;
  bit          count_gaps;
  logic [31:0] header;
  int          header_bytes;
  int          payload_left;
  int          payload_position;
  logic [42:0] history;

  initial begin
    header_bytes = 0;
    payload_left = 0;
    history      = 43'd0;
  end

  task automatic decode_byte(input logic [7:0] value);
    if (payload_left == 0) begin
      header = {header[23:0], value};
      header_bytes++;
      if (header_bytes == 4) begin
        logic [31:0] plain;
        header_bytes = 0;
        plain = header ^ 32'hB6AB31E0;
        if (crc16(plain[31:16]) != plain[15:0])
          fail($sformatf("core header %08x fails its cHEC", header));
        if (plain[31:16] == 16'd0) begin
          decoded_idles++;
          idle_run++;
        end else begin
          if (decoded_frames >= FRAMES)
            fail("more frames than were sent");
          else if (int'(plain[31:16]) != frame_length[decoded_frames])
            fail($sformatf("frame %0d PLI %0d, expected %0d", decoded_frames, plain[31:16], frame_length[decoded_frames]));
          if (count_gaps && (decoded_frames != 0))
            idle_gaps += idle_run;
          payload_left     = int'(plain[31:16]);
          payload_position = 0;
        end
      end
    end else begin
      logic [7:0] plain_byte;
      for (int index = 7; index >= 0; index--) begin
        plain_byte[index] = value[index] ^ history[42];
        history = {history[41:0], value[index]};
      end
      if ((decoded_frames < FRAMES) && (plain_byte != frame_bytes[decoded_frames][payload_position]))
        fail($sformatf("frame %0d byte %0d is %02x, expected %02x", decoded_frames, payload_position,
                       plain_byte, frame_bytes[decoded_frames][payload_position]));
      payload_position++;
      payload_left--;
      if (payload_left == 0) begin
        decoded_frames++;
        idle_run = 0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic wait_frames(input int count, input int limit);
    int start;
    start = cycle;
    while ((decoded_frames < count) && (cycle - start < limit))
      @(negedge clk);
    if (decoded_frames < count)
      fail($sformatf("only %0d of %0d frames decoded", decoded_frames, count));
  endtask

  initial begin
    int order [];
    int group;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_length[frame] = ($urandom_range(0, 3) == 0) ? $urandom_range(64, 80) : $urandom_range(64, 2000);
      frame_flow[frame]   = $urandom_range(0, 31);
      for (int index = 0; index < frame_length[frame]; index++)
        frame_bytes[frame][index] = 8'($urandom);
    end
    errors            = 0;
    cfg_egress_enable = 1'b0;
    request_permille  = 500;
    decode_on         = 1'b1;
    count_gaps        = 1'b0;
    grant_hold        = 1'b1;
    writer_hold       = 1'b0;
    round_number      = 0;
    clear_asked();
    if (!$value$plusargs("members=%d", group))
      group = 5;
    case (group)
      1:       begin order = '{3}; configure(8'b0000_1000, order); end
      8:       begin order = '{6, 1, 4, 7, 0, 3, 5, 2}; configure(8'hFF, order); end
      default: begin order = '{5, 2, 7, 0, 3}; configure(8'b1010_1101, order); end
    endcase
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    cfg_egress_enable <= 1'b1;

    // Random request rate with frames trickling in
    grant_hold  = 1'b0;
    requests_on = 1'b1;
    wait_frames(FRAMES / 2, 200000);

    // Sustained requests with a queue of committed frames
    requests_on = 1'b0;
    while (order_left.size() != 0) @(negedge clk);
    grant_hold       = 1'b1;
    request_permille = 1000;
    while ((written < FRAMES) && (grant_queue.size() < 12)) @(negedge clk);
    count_gaps  = 1'b1;
    idle_run    = 0;
    grant_hold  = 1'b0;
    requests_on = 1'b1;
    wait_frames(FRAMES, 200000);
    count_gaps = 1'b0;
    repeat (200) @(negedge clk);
    requests_on = 1'b0;
    while (order_left.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);

    // Slot request errors on an idle stream: a member not enabled, then a repeated member
    decode_on = 1'b0;
    manual.delete();
    for (int member = 0; member < 8; member++)
      if (!cfg_egress_members[member] && (manual.size() == 0))
        manual.push_back(member);
    if (member_count >= 2) begin
      manual.push_back(member_of_sq[0]);
      manual.push_back(member_of_sq[1]);
      manual.push_back(member_of_sq[0]);
      for (int sq = 1; sq < member_count; sq++)
        manual.push_back(member_of_sq[sq]);
    end
    repeat (6) manual.push_back(-1);
    while (manual.size() != 0) @(negedge clk);
    cfg_egress_enable <= 1'b0;
    manual = '{member_of_sq[0], -1, -1, -1, -1, -1, -1};
    while (manual.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);

    // Results
    if (decoded_frames != FRAMES)
      fail($sformatf("%0d frames decoded, %0d sent", decoded_frames, FRAMES));
    if (frame_events != FRAMES)
      fail($sformatf("%0d frame events, %0d frames", frame_events, FRAMES));
    for (int frame = 0; frame < flow_events.size() && frame < FRAMES; frame++)
      if (flow_events[frame] != frame_flow[frame])
        fail($sformatf("frame %0d event flow %0d, expected %0d", frame, flow_events[frame], frame_flow[frame]));
    if (idle_events < decoded_idles)
      fail($sformatf("%0d idle events, %0d idle frames decoded", idle_events, decoded_idles));
    if (idle_gaps != 0)
      fail($sformatf("%0d idle frames between queued frames", idle_gaps));
    if (errors_seen != errors_expected)
      fail($sformatf("%0d slot errors, expected %0d", errors_seen, errors_expected));
    if (request_time.size() != 0)
      fail("requests left unanswered");
    if (status_ring_peak == 12'd0)
      fail("ring peak never moved");
    $display("tb_remapper: frames %0d, idle frames %0d, answers %0d, slot errors %0d, ring peak %0d words",
             decoded_frames, decoded_idles, answers, errors_seen, status_ring_peak);
    if (errors == 0)
      $display("PASS tb_remapper");
    else
      $display("FAIL tb_remapper: %0d errors", errors);
    $finish;
  end

  initial begin
    cycle = 0;
    #20000000;
    $display("FAIL tb_remapper: time-out");
    $finish;
  end

endmodule
