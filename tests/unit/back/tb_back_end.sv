// ------------------------------------------------------------------
// tb_back_end.sv : frame writer to egress words, back-end testbench
// ------------------------------------------------------------------

module tb_back_end #(
  parameter int FLOWS = 16
);

  localparam int MAX_FRAMES = 1200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Stimulus changes on the falling edge, so no input moves at a sampling edge.
  always #5 clk = !clk;

  // ------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------

  logic                pa_valid;
  logic [31:0]         pa_data;
  logic [2:0]          pa_count;
  logic                pa_first;
  logic                pa_last;
  logic [15:0]         pa_length;
  logic                pa_cut;
  logic [FLOWS-1:0]    cfg_flow_enable;
  logic [17*FLOWS-1:0] cfg_flow_delay;
  logic [8*FLOWS-1:0]  cfg_flow_hold_n;
  logic [4*FLOWS-1:0]  cfg_flow_hold_k;
  logic [17*FLOWS-1:0] cfg_flow_hold_limit;
  logic                cfg_egress_enable;
  logic [7:0]          cfg_egress_members;
  logic [23:0]         cfg_egress_sq;
  logic                slot_valid;
  logic [2:0]          slot_member;
  logic                eg_valid;
  logic [31:0]         eg_data;
  logic [19:0]         status_time;
  logic [11:0]         status_ring_level;
  logic [11:0]         status_ring_peak;
  logic                event_frame_in;
  logic [4:0]          event_frame_in_flow;
  logic                event_drop_header;
  logic                event_drop_flow;
  logic                event_drop_space;
  logic                event_drop_cut;
  logic                event_frame_out;
  logic [4:0]          event_frame_out_flow;
  logic [4:0]          event_idle_out;
  logic                event_slot_error;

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

  cdde_frame_writer #(.FLOWS(FLOWS)) frame_writer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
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
    .cfg_ring_peak_clear   (1'b0),
    .status_ring_level     (status_ring_level),
    .status_ring_peak      (status_ring_peak)
  );

  cdde_scheduler #(.FLOWS(FLOWS)) scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] state;
    state = 16'd0;
    for (int index = 15; index >= 0; index--)
      state = {state[14:0], 1'b0} ^ ((state[15] ^ data[index]) ? 16'h1021 : 16'h0000);
    return state;
  endfunction

  int cycle;
  int errors;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Frame kinds: 0 good, 1 header error, 2 flow disabled, 3 cut
  int         frame_kind    [MAX_FRAMES];
  int         frame_flow    [MAX_FRAMES];
  int         frame_length  [MAX_FRAMES];
  int         frame_first   [MAX_FRAMES];
  int         frame_stamp   [MAX_FRAMES];
  int         frame_commit  [MAX_FRAMES];
  int         frame_grant_at[MAX_FRAMES];
  int         frame_seen    [MAX_FRAMES];
  bit         frame_held    [MAX_FRAMES];
  logic [7:0] frame_bytes   [MAX_FRAMES][2000];
  int         sent;
  int         in_flight [$];
  int         by_index  [256];
  int         delay_of  [FLOWS];
  int         hold_n_of [FLOWS];
  int         hold_count[FLOWS];
  int         flow_out  [FLOWS][$];

  task automatic set_flow(input int flow, input bit enable, input int delay, input int hold_n, input int hold_k,
                          input int limit);
    cfg_flow_enable[flow]                = enable;
    cfg_flow_delay[17 * flow +: 17]      = 17'(delay);
    cfg_flow_hold_n[8 * flow +: 8]       = 8'(hold_n);
    cfg_flow_hold_k[4 * flow +: 4]       = 4'(hold_k);
    cfg_flow_hold_limit[17 * flow +: 17] = 17'(limit);
    delay_of[flow]  = delay;
    hold_n_of[flow] = hold_n;
  endtask

  // ------------------------------------------------------------------
  // Payload area driver
  // ------------------------------------------------------------------

  task automatic send_frame(input int kind, input int flow, input int length, input int gap_max);
    int          frame;
    int          position;
    int          cut_at;
    logic [15:0] check;
    frame               = sent;
    frame_kind[frame]   = kind;
    frame_flow[frame]   = flow;
    frame_length[frame] = length;
    frame_commit[frame] = -1;
    frame_grant_at[frame] = -1;
    frame_seen[frame]   = 0;
    frame_held[frame]   = 1'b0;
    for (int index = 0; index < length; index++)
      frame_bytes[frame][index] = 8'($urandom);
    frame_bytes[frame][0] = 8'h01;
    frame_bytes[frame][1] = 8'h00;
    check = crc16({frame_bytes[frame][0], frame_bytes[frame][1]});
    frame_bytes[frame][2] = check[15:8];
    frame_bytes[frame][3] = check[7:0] ^ ((kind == 1) ? 8'h10 : 8'h00);
    frame_bytes[frame][4] = 8'(flow);
    check = crc16({frame_bytes[frame][4], frame_bytes[frame][5]});
    frame_bytes[frame][6] = check[15:8];
    frame_bytes[frame][7] = check[7:0];
    // The frame number rides in the payload so that egress frames can be told apart.
    frame_bytes[frame][8] = 8'(frame >> 8);
    frame_bytes[frame][9] = 8'(frame);
    sent++;
    cut_at   = (kind == 3) ? $urandom_range(12, length - 1) : length;
    position = 0;
    while (position < cut_at) begin
      int count;
      count = (position + 4 > cut_at) ? cut_at - position : 4;
      pa_valid  <= 1'b1;
      pa_data   <= {frame_bytes[frame][position], frame_bytes[frame][position + 1],
                    frame_bytes[frame][position + 2], frame_bytes[frame][position + 3]};
      pa_count  <= 3'(count);
      pa_first  <= (position == 0);
      pa_last   <= (position + count == length);
      pa_length <= 16'(length);
      if (position == 0) begin
        frame_first[frame] = cycle + 1;
        frame_stamp[frame] = int'(status_time);
      end
      position += count;
      @(negedge clk);
      pa_valid <= 1'b0;
      pa_first <= 1'b0;
      pa_last  <= 1'b0;
      repeat ($urandom_range(0, gap_max)) @(negedge clk);
    end
    if (kind == 3) begin
      pa_cut <= 1'b1;
      @(negedge clk);
      pa_cut <= 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Commits, holds and releases
  // ------------------------------------------------------------------

  int commits;
  int drops_header;
  int drops_flow;
  int drops_space;
  int drops_cut;
  int idle_events;

  always @(posedge clk) begin
    if (rst_n) begin
      drops_header += int'(event_drop_header);
      drops_flow   += int'(event_drop_flow);
      drops_space  += int'(event_drop_space);
      drops_cut    += int'(event_drop_cut);
      idle_events  += int'(event_idle_out);
      // A commit carries the time base at the frame's first word, which names the frame.
      if (commit_valid) begin
        int frame;
        int flow;
        frame = -1;
        for (int candidate = sent - 1; candidate >= 0 && candidate >= sent - 8; candidate--)
          if (frame_stamp[candidate] == int'(commit_time) && frame_commit[candidate] < 0)
            frame = candidate;
        if (frame < 0) begin
          fail("commit of an unknown frame");
        end else begin
          flow = frame_flow[frame];
          if (int'(commit_flow) != flow)
            fail($sformatf("frame %0d committed to flow %0d", frame, commit_flow));
          frame_commit[frame] = cycle;
          by_index[commit_index] = frame;
          commits++;
          if (hold_n_of[flow] != 0) begin
            hold_count[flow]++;
            if (hold_count[flow] == hold_n_of[flow]) begin
              hold_count[flow] = 0;
              frame_held[frame] = 1'b1;
            end
          end
        end
      end
      if (frame_grant) begin
        int frame;
        frame = by_index[frame_index];
        frame_grant_at[frame] = cycle;
        if (cycle - frame_first[frame] < delay_of[frame_flow[frame]])
          fail($sformatf("frame %0d released %0d cycles after arrival, delay %0d", frame,
                         cycle - frame_first[frame], delay_of[frame_flow[frame]]));
        flow_out[frame_flow[frame]].push_back(frame);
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

  task automatic clear_asked();
    for (int index = 0; index < 8; index++)
      asked[index] = 1'b0;
    asked_count = 0;
  endtask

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
    forever begin
      @(negedge clk);
      slot_valid <= 1'b0;
      if (manual.size() != 0) begin
        if (manual[0] >= 0)
          issue_request(manual[0]);
        void'(manual.pop_front());
      end else if ((requests_on || (order_left.size() != 0)) && rst_n &&
                   ($urandom_range(0, 999) < request_permille)) begin
        if (order_left.size() == 0)
          for (int sq = 0; sq < member_count; sq++)
            order_left.insert($urandom_range(0, order_left.size()), member_of_sq[sq]);
        issue_request(order_left.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Egress collection and stream decoding
  // ------------------------------------------------------------------

  logic [31:0] round_words  [int][8];
  int          round_filled [int];
  bit          decode_on;
  int          decoded_frames;
  int          decoded_idles;
  logic [31:0] header;
  int          header_bytes;
  int          payload_left;
  int          payload_position;
  int          payload_length;
  logic [7:0]  payload [2000];
  logic [42:0] history;

  always @(posedge clk)
    if (rst_n && slot_valid)
      request_time.push_back(cycle + 1);

  always @(posedge clk)
    if (rst_n && event_slot_error) begin
      errors_seen++;
      if (errors_seen > errors_expected)
        fail("slot error without a cause");
    end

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
        end else if (decode_on) begin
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
        end else begin
          payload_left     = int'(plain[31:16]);
          payload_length   = payload_left;
          payload_position = 0;
        end
      end
    end else begin
      logic [7:0] plain_byte;
      for (int index = 7; index >= 0; index--) begin
        plain_byte[index] = value[index] ^ history[42];
        history = {history[41:0], value[index]};
      end
      payload[payload_position] = plain_byte;
      payload_position++;
      payload_left--;
      if (payload_left == 0)
        check_frame();
    end
  endtask

  task automatic check_frame();
    int frame;
    frame = {payload[8], payload[9]};
    decoded_frames++;
    if (frame >= sent) begin
      fail($sformatf("egress frame carries unknown number %0d", frame));
      return;
    end
    frame_seen[frame]++;
    if (frame_seen[frame] > 1)
      fail($sformatf("frame %0d sent twice", frame));
    if (frame_kind[frame] != 0 || frame_commit[frame] < 0)
      fail($sformatf("frame %0d of kind %0d left without a commit", frame, frame_kind[frame]));
    if (payload_length != frame_length[frame])
      fail($sformatf("frame %0d PLI %0d, expected %0d", frame, payload_length, frame_length[frame]));
    for (int index = 0; index < payload_length; index++)
      if (payload[index] != frame_bytes[frame][index]) begin
        fail($sformatf("frame %0d byte %0d is %02x, expected %02x", frame, index, payload[index],
                       frame_bytes[frame][index]));
        break;
      end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((cycle - start < limit) && (commits != decoded_frames || pa_valid))
      @(negedge clk);
    if (commits != decoded_frames)
      fail($sformatf("%0d frames committed, %0d decoded", commits, decoded_frames));
  endtask

  int held_passed;

  initial begin
    int order [];
    cycle               = 0;
    errors              = 0;
    sent                = 0;
    pa_valid            = 1'b0;
    pa_first            = 1'b0;
    pa_last             = 1'b0;
    pa_cut              = 1'b0;
    pa_data             = 32'd0;
    pa_count            = 3'd0;
    pa_length           = 16'd0;
    cfg_flow_enable     = '0;
    cfg_flow_delay      = '0;
    cfg_flow_hold_n     = '0;
    cfg_flow_hold_k     = '0;
    cfg_flow_hold_limit = '0;
    header_bytes        = 0;
    payload_left        = 0;
    history             = 43'd0;
    decode_on           = 1'b1;
    requests_on         = 1'b0;
    request_permille    = 600;
    round_number        = 0;
    clear_asked();
    for (int flow = 0; flow < FLOWS; flow++) begin
      set_flow(flow, 1'b1, $urandom_range(0, 2000), 0, 1, 0);
      hold_count[flow] = 0;
    end
    set_flow(0, 1'b1, 0, 0, 1, 0);
    set_flow(1, 1'b1, 3000, 0, 1, 0);
    set_flow(2, 1'b1, 500, 3, 1, 6000);
    set_flow(3, 1'b0, 0, 0, 1, 0);
    cfg_egress_enable  = 1'b1;
    cfg_egress_members = 8'b0110_1001;
    cfg_egress_sq      = 24'd0;
    order = '{6, 0, 3, 5};
    member_count = 4;
    foreach (order[index]) begin
      cfg_egress_sq[3 * order[index] +: 3] = 3'(index);
      member_of_sq[index] = order[index];
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);

    // Mixed traffic with egress at 60% of its peak
    requests_on = 1'b1;
    for (int frame = 0; frame < 300; frame++) begin
      int pick;
      int flow;
      pick = $urandom_range(0, 99);
      flow = (pick < 5) ? 3 : $urandom_range(0, FLOWS - 1);
      if (flow == 3 && pick >= 5)
        flow = 4;
      send_frame((pick >= 5 && pick < 9) ? 1 : (pick < 5) ? 2 : (pick < 13) ? 3 : 0, flow,
                 $urandom_range(0, 2) == 0 ? $urandom_range(64, 100) : $urandom_range(64, 1600), 2);
    end
    wait_idle(300000);

    // Egress stopped: the ring and the descriptors fill and later frames are dropped for space
    requests_on = 1'b0;
    while (order_left.size() != 0) @(negedge clk);
    for (int frame = 0; frame < 280; frame++)
      send_frame(0, 0, 64, 0);
    repeat (50) @(negedge clk);
    if (drops_space == 0)
      fail("no frame was dropped for space with egress stopped");
    requests_on      = 1'b1;
    request_permille = 1000;
    wait_idle(300000);

    // Slot request errors on an idle stream
    requests_on = 1'b0;
    while (order_left.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);
    decode_on = 1'b0;
    manual = '{1, 6, 0, 6, 3, 5, 0, -1, -1, -1, -1, -1, -1};
    while (manual.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);

    // Results
    for (int frame = 0; frame < sent; frame++) begin
      if (frame_kind[frame] != 0 && frame_commit[frame] >= 0)
        fail($sformatf("frame %0d of kind %0d was committed", frame, frame_kind[frame]));
      if (frame_commit[frame] >= 0 && frame_seen[frame] != 1)
        fail($sformatf("committed frame %0d seen %0d times", frame, frame_seen[frame]));
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      int last;
      last = -1;
      foreach (flow_out[flow][position]) begin
        int frame;
        frame = flow_out[flow][position];
        if (!frame_held[frame]) begin
          if (frame < last)
            fail($sformatf("flow %0d frame %0d left after frame %0d", flow, frame, last));
          last = frame;
        end
      end
    end
    held_passed = 0;
    for (int frame = 0; frame < sent; frame++)
      if (frame_held[frame])
        for (int later = frame + 1; later < sent; later++)
          if (frame_flow[later] == frame_flow[frame] && frame_grant_at[later] >= 0 &&
              frame_grant_at[later] < frame_grant_at[frame]) begin
            held_passed++;
            break;
          end
    if (held_passed == 0)
      fail("no held frame was passed by a later frame of its flow");
    if (errors_seen != errors_expected)
      fail($sformatf("%0d slot errors, expected %0d", errors_seen, errors_expected));
    if (decoded_idles == 0 || idle_events < decoded_idles)
      fail($sformatf("%0d idle frames decoded, %0d idle events", decoded_idles, idle_events));
    $display("tb_back_end FLOWS %0d: sent %0d, committed %0d, decoded %0d, idle %0d, held and passed %0d",
             FLOWS, sent, commits, decoded_frames, decoded_idles, held_passed);
    $display("tb_back_end FLOWS %0d: drops header %0d flow %0d space %0d cut %0d, slot errors %0d, ring peak %0d",
             FLOWS, drops_header, drops_flow, drops_space, drops_cut, errors_seen, status_ring_peak);
    if (errors == 0)
      $display("PASS tb_back_end");
    else
      $display("FAIL tb_back_end: %0d errors", errors);
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL tb_back_end: time-out");
    $finish;
  end

endmodule
