// ------------------------------------------------------------------
// front_tb.sv : GFP ingress bench for aligner to descrambler
// ------------------------------------------------------------------

`timescale 1ns/1ps

module front_tb;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  localparam int POSITIONS  = 4096 * 585;
  localparam int MAX_FRAMES = 20000;

  string       mode;
  int          seed;
  logic [7:0]  members;
  int          spread;
  int          burst_most;

  // ------------------------------------------------------------------
  // Clock, reset and units
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         in_valid = 1'b0;
  logic [2:0]   in_member = '0;
  logic [11:0]  in_mfi = '0;
  logic [7:0]   in_sq = '0;
  logic [31:0]  in_data = '0;
  logic         cfg_ingress_enable = 1'b0;
  logic [7:0]   cfg_ingress_members = '0;
  logic         cfg_realign = 1'b0;

  logic         status_aligned;
  logic         status_sq_invalid;
  logic         event_realign;
  logic [1:0]   status_delineation;
  logic         event_hec_error;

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

  logic         raw_valid;
  logic [31:0]  raw_data;
  logic [2:0]   raw_count;
  logic         raw_first;
  logic         raw_last;
  logic [15:0]  raw_length;
  logic         raw_cut;

  logic         pa_valid;
  logic [31:0]  pa_data;
  logic [2:0]   pa_count;
  logic         pa_first;
  logic         pa_last;
  logic [15:0]  pa_length;
  logic         pa_cut;

  cdde_aligner aligner (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_restart     (stream_restart),
    .pa_valid           (raw_valid),
    .pa_data            (raw_data),
    .pa_count           (raw_count),
    .pa_first           (raw_first),
    .pa_last            (raw_last),
    .pa_length          (raw_length),
    .pa_cut             (raw_cut),
    .status_delineation (status_delineation),
    .event_hec_error    (event_hec_error)
  );

  cdde_descrambler descrambler (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_pa_valid  (raw_valid),
    .in_pa_data   (raw_data),
    .in_pa_count  (raw_count),
    .in_pa_first  (raw_first),
    .in_pa_last   (raw_last),
    .in_pa_length (raw_length),
    .in_pa_cut    (raw_cut),
    .pa_valid     (pa_valid),
    .pa_data      (pa_data),
    .pa_count     (pa_count),
    .pa_first     (pa_first),
    .pa_last      (pa_last),
    .pa_length    (pa_length),
    .pa_cut       (pa_cut)
  );

  // ------------------------------------------------------------------
  // GFP group stream
  // ------------------------------------------------------------------

  byte unsigned group_bytes [$];
  byte unsigned frame_bytes [$];
  int           frame_start   [MAX_FRAMES];
  int           frame_length  [MAX_FRAMES];
  int           frame_payload [MAX_FRAMES];
  bit           frame_corrupt [MAX_FRAMES];
  int           frame_total;
  int           data_index    [MAX_FRAMES];
  int           data_total;
  logic [42:0]  scrambler;
  logic [31:0]  payload_seed;

  function automatic logic [15:0] chec(input logic [15:0] pli);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ pli[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  int forced_frame  [6];
  int forced_length [6];

  function automatic int pick_length(int frame);
    int roll;
    int length;
    roll = $urandom_range(0, 99);
    if (roll < 25)
      length = 0;
    else if (roll < 35)
      length = $urandom_range(1, 7);
    else if (roll < 90)
      length = $urandom_range(8, 300);
    else
      length = $urandom_range(301, 2000);
    for (int i = 0; i < 6; i++)
      if (frame == forced_frame[i])
        length = forced_length[i];
    return length;
  endfunction

  task automatic build_stream(int bytes);
    group_bytes.delete();
    frame_bytes.delete();
    void'($urandom(seed));
    scrambler    = '0;
    payload_seed = 32'(seed) * 32'd2654435761 + 32'd1;
    frame_total  = 0;
    data_total  = 0;
    while (group_bytes.size() < bytes)
      add_frame(pick_length(frame_total));
  endtask

  task automatic add_frame(int length);
    logic [31:0] header;
    byte unsigned plain;
    byte unsigned sent;
    header = {16'(length), chec(16'(length))} ^ 32'hB6AB31E0;
    frame_start[frame_total]   = group_bytes.size();
    frame_length[frame_total]  = length;
    frame_payload[frame_total] = frame_bytes.size();
    frame_corrupt[frame_total] = 1'b0;
    for (int i = 3; i >= 0; i--)
      group_bytes.push_back(header[8*i +: 8]);
    for (int i = 0; i < length; i++) begin
      payload_seed ^= payload_seed << 13;
      payload_seed ^= payload_seed >> 17;
      payload_seed ^= payload_seed << 5;
      plain = payload_seed[7:0];
      frame_bytes.push_back(plain);
      for (int b = 7; b >= 0; b--) begin
        sent[b]   = plain[b] ^ scrambler[42];
        scrambler = {scrambler[41:0], sent[b]};
      end
      group_bytes.push_back(sent);
    end
    if (length != 0) begin
      data_index[data_total] = frame_total;
      data_total++;
    end
    frame_total++;
  endtask

  task automatic corrupt_header(int frame);
    group_bytes[frame_start[frame] + 3] ^= 8'h04;
    frame_corrupt[frame] = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Member words
  // ------------------------------------------------------------------

  int          group_n;
  int          member_list [8];
  int          member_sq   [8];
  int          member_next [8];
  bit          member_on   [8];
  int          base_position;
  int          start_position;
  int          burst_left;
  int          round_done  [int];
  int          round_words [int];

  // Rising edges of clk up to now
  function automatic int edges();
    return int'(($time + 5) / 10);
  endfunction

  function automatic logic [31:0] member_word(int member, int position);
    int round;
    logic [31:0] word;
    round = position - base_position;
    for (int i = 0; i < 4; i++)
      word[31 - 8*i -: 8] = group_bytes[4 * group_n * round + member_sq[member] + group_n * i];
    return word;
  endfunction

  // Words of a round are counted by the edge that samples them. In the
  // burst run the words come one a cycle, in bursts of 100 to burst_most
  // words with enough silence after each to hold one word per 3.3 cycles.
  task automatic send_word(int member, int position, logic [7:0] sq);
    int wrapped;
    wrapped = position % POSITIONS;
    @(negedge clk);
    in_valid  = 1'b1;
    in_member = 3'(member);
    in_mfi    = 12'(wrapped / 585);
    in_sq     = sq;
    in_data   = member_word(member, position);
    if (members[member]) begin
      round_done[position - base_position]  = edges() + 1;
      round_words[position - base_position] = round_words.exists(position - base_position)
                                            ? round_words[position - base_position] + 1 : 1;
    end
    if (mode == "burst") begin
      if (burst_left > 0) begin
        burst_left--;
        return;
      end
      burst_left = $urandom_range(100, burst_most);
      @(negedge clk);
      in_valid = 1'b0;
      in_data  = 'x;
      repeat (burst_left * 23 / 10 + $urandom_range(0, 200))
        @(negedge clk);
      return;
    end
    @(negedge clk);
    in_valid  = 1'b0;
    in_data   = 'x;
    repeat ($urandom_range(0, 4))
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Frame checker
  // ------------------------------------------------------------------

  byte unsigned got [$];
  int           got_length;
  bit           got_open;
  int           last_data;
  int           delivered;
  int           gaps;
  int           cuts;
  int           restarts;
  int           realigns;
  int           startup_realigns;
  int           unknown;
  int           startup_breaks;
  int           hec_errors;
  int           errors;
  int           first_frame;
  int           after_event;
  int           resync_limit;
  int           sync_seen;
  bit           ever_aligned;
  bit           sq_invalid_seen;
  bit           was_aligned;
  int           aligned_edge;
  int           got_edge;
  int           latency_max;
  int           latency_checked;
  int           pause_state;
  int           pause_start;
  bit           aligned_in_pause;
  bit           cut_frame_passed;

  task automatic fail(string text);
    errors++;
    if (errors < 10)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // A frame after a lost one starts with 43 bits that the descrambler
  // has not seen, so only bytes from 6 on are compared. A frame of ten
  // bytes or less in that place cannot be told apart and is only counted.
  task automatic match_frame();
    int found;
    int skip;
    found = -1;
    for (int d = last_data + 1; d < data_total && (d <= last_data + 80 || last_data < 0); d++) begin
      int f;
      bit same;
      f = data_index[d];
      if (frame_length[f] != got_length || got.size() != got_length)
        continue;
      skip = (d == last_data + 1 && last_data >= 0) ? 0 : 6;
      if (skip != 0 && got_length <= skip + 4)
        continue;
      same = 1'b1;
      for (int i = skip; i < got_length; i++)
        if (got[i] != frame_bytes[frame_payload[f] + i])
          same = 1'b0;
      if (same) begin
        found = d;
        break;
      end
    end
    if (found < 0 && got_length <= 10 && !(last_data >= 0 && frame_length[data_index[last_data + 1]] == got_length)) begin
      unknown++;
      return;
    end
    if (found < 0) begin
      fail($sformatf("frame of %0d bytes after data frame %0d matches no sent frame", got_length, last_data));
      return;
    end
    if (frame_corrupt[data_index[found]])
      fail($sformatf("frame %0d with a bad cHEC was passed", data_index[found]));
    if (last_data < 0)
      first_frame = found;
    else if (found != last_data + 1) begin
      gaps++;
      $display("NOTE %0t: data frames %0d to %0d not passed", $time, last_data + 1, found - 1);
      if (found - last_data - 1 > resync_limit)
        fail($sformatf("%0d frames lost after data frame %0d", found - last_data - 1, last_data));
    end
    last_data = found;
    delivered++;
    if (mode == "pause" && data_index[found] == forced_frame[0])
      cut_frame_passed = 1'b1;
    check_latency(data_index[found]);
  endtask

  // Interface 5.1: the frame's first payload word (8 bytes) leaves the
  // front end at most 64 cycles after every member has written the round
  // four on from the one that holds it. Rounds complete before the group
  // aligned are exempt, and so are frames shorter than a payload word,
  // which wait in the delineator for the stream word after them.
  task automatic check_latency(int frame);
    int round;
    int latency;
    round = (frame_start[frame] + 4 + 7) / (4 * group_n) + 4;
    if (frame_length[frame] < 8 || !round_done.exists(round) || round_words[round] != group_n || round_done[round] < aligned_edge)
      return;
    latency = got_edge - round_done[round];
    latency_checked++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 64)
      fail($sformatf("frame %0d left %0d cycles after its round %0d was complete", frame, latency, round));
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (pa_cut) begin
        if (!got_open)
          fail("pa_cut without a frame in progress");
        got_open = 1'b0;
        cuts++;
      end
      if (pa_valid) begin
        if (pa_first) begin
          if (got_open)
            fail("pa_first inside an open frame");
          got.delete();
          got_length = pa_length;
          got_open   = 1'b1;
          got_edge   = edges();
        end else if (!got_open) begin
          fail("payload bytes outside a frame");
        end
        if (pa_count < 1 || pa_count > 4)
          fail($sformatf("pa_count %0d", pa_count));
        for (int i = 0; i < pa_count; i++)
          got.push_back(pa_data[31 - 8*i -: 8]);
        if (pa_last && got_open) begin
          got_open = 1'b0;
          if (restarts >= startup_breaks)
            match_frame();
        end
      end
      if (stream_restart)
        restarts++;
      if (event_realign) begin
        realigns++;
        if (last_data < 0)
          startup_realigns++;
      end
      if (event_hec_error && restarts >= startup_breaks)
        hec_errors++;
      if (status_delineation == 2'd2)
        sync_seen++;
      if (status_aligned)
        ever_aligned = 1'b1;
      if (status_aligned && !was_aligned)
        aligned_edge = edges();
      if (pause_state == 1 && status_aligned && edges() > pause_start + 4)
        aligned_in_pause = 1'b1;
      was_aligned = status_aligned;
      if (status_sq_invalid)
        sq_invalid_seen = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Transposer reference
  // ------------------------------------------------------------------

  localparam int SCHEDULE = 16;

  logic [31:0] reference_word [8];
  bit          expect_valid   [SCHEDULE];
  bit          expect_restart [SCHEDULE];
  logic [31:0] expect_data    [SCHEDULE];
  int          expect_round   [SCHEDULE];
  int          cycle;
  int          layout_change;
  logic [3:0]  last_group_size;
  logic [23:0] last_sq_member;
  int          stream_words;
  int          unchecked_words;
  int          marks;

  // A round whose last read data are at the buffer outputs in cycle t is
  // sent in cycles t+4 to t+3+N. A mark on buf_restart in cycle t is on
  // stream_restart at t+3 and ends the words of every earlier round.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
      for (int s = 0; s < SCHEDULE; s++) begin
        expect_valid[s]   = 1'b0;
        expect_restart[s] = 1'b0;
      end
    end else begin
      int now;
      int members_now;
      now = cycle % SCHEDULE;

      // Lane layout changes
      if (cycle == 0 || group_size != last_group_size || sq_member != last_sq_member)
        layout_change = cycle;
      last_group_size = group_size;
      last_sq_member  = sq_member;

      // Stream against the reference
      if (stream_restart !== expect_restart[now])
        fail($sformatf("stream_restart %b in reference cycle %0d, expected %b (marks on buf_restart %0d)",
                       stream_restart, cycle, expect_restart[now], marks));
      if (stream_valid !== expect_valid[now])
        fail($sformatf("stream_valid %b in reference cycle %0d, expected %b", stream_valid, cycle,
                       expect_valid[now]));
      if (expect_valid[now]) begin
        stream_words++;

        // The selects follow sq_member, so a word of a round during which
        // the layout changed is not compared.
        if (layout_change >= expect_round[now])
          unchecked_words++;
        else if (stream_valid && stream_data !== expect_data[now])
          fail($sformatf("stream_data %08h in reference cycle %0d, expected %08h (round of cycle %0d)",
                         stream_data, cycle, expect_data[now], expect_round[now]));
      end
      expect_valid[now]   = 1'b0;
      expect_restart[now] = 1'b0;

      // Realignment mark
      if (buf_restart) begin
        marks++;
        for (int ahead = 3; ahead < SCHEDULE; ahead++)
          expect_valid[(cycle + ahead) % SCHEDULE] = 1'b0;
        expect_restart[(cycle + 3) % SCHEDULE] = 1'b1;
      end

      // Round registers by member
      if (buf_rvalid)
        for (int m = 0; m < 8; m++)
          if (buf_rmask[m / 2] && buf_rodd[m / 2] == 1'(m % 2))
            reference_word[m] = buf_rdata[32 * (m / 2) +: 32];

      // Words of a complete round
      if (buf_rvalid && buf_rlast) begin
        members_now = int'(group_size);
        if (members_now < 1 || members_now > 8)
          fail($sformatf("round read in reference cycle %0d with a group of %0d", cycle, members_now));
        else
          for (int j = 0; j < members_now; j++) begin
            int slot;
            slot = (cycle + 4 + j) % SCHEDULE;
            if (expect_valid[slot])
              fail($sformatf("round read in reference cycle %0d overlaps the words of the round before", cycle));
            expect_valid[slot] = 1'b1;
            expect_round[slot] = cycle;
            for (int b = 0; b < 4; b++) begin
              int k;
              k = 4 * j + b;
              expect_data[slot][31 - 8*b -: 8]
                = reference_word[sq_member[3 * (k % members_now) +: 3]][31 - 8*(k / members_now) -: 8];
            end
          end
      end

      cycle++;
    end
  end

  // ------------------------------------------------------------------
  // Scenario
  // ------------------------------------------------------------------

  int delay [8];
  int rounds;
  int change_round;
  int realign_round;
  int sq_round;
  int sq_member_bad;
  bit delay_changed;
  int pause_round;
  int pause_end;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("members=%h", members))
      members = 8'hff;
    if (!$value$plusargs("spread=%d", spread))
      spread = 186;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3000;
    if (!$value$plusargs("burst=%d", burst_most))
      burst_most = 800;
    void'($urandom(seed));

    // Sequence numbers and delays
    group_n = 0;
    for (int m = 0; m < 8; m++)
      if (members[m]) begin
        member_list[group_n] = m;
        group_n++;
      end
    for (int i = 0; i < group_n; i++)
      member_sq[member_list[i]] = i;
    for (int i = group_n - 1; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(0, i);
      t = member_sq[member_list[i]];
      member_sq[member_list[i]] = member_sq[member_list[j]];
      member_sq[member_list[j]] = t;
    end
    for (int i = 0; i < group_n; i++)
      delay[member_list[i]] = (mode == "realign") ? $urandom_range(0, 100) : $urandom_range(0, spread);
    if (group_n > 1 && mode != "realign") begin
      delay[member_list[0]] = 0;
      delay[member_list[group_n - 1]] = spread;
    end

    // Stream bytes, starting near the MFI wrap
    start_position = POSITIONS - 2000 + $urandom_range(0, 500);
    base_position  = start_position - 400;
    for (int i = 0; i < 6; i++)
      forced_frame[i] = -1;
    build_stream(4 * group_n * (rounds + 700));

    // Bad cHEC in SYNC, in SYNC then PRESYNC, and in SYNC then HUNT. The
    // frames hunted over are kept short, so that a false match in their
    // payload is unlikely.
    if (mode == "hec") begin
      forced_frame[0] = frame_total * 45 / 100;
      forced_frame[1] = frame_total * 60 / 100;
      forced_frame[2] = forced_frame[1] + 1;
      forced_frame[3] = forced_frame[1] + 2;
      forced_frame[4] = frame_total * 75 / 100;
      forced_frame[5] = forced_frame[4] + 1;
      for (int i = 0; i < 6; i++)
        forced_length[i] = 40;
      build_stream(4 * group_n * (rounds + 700));
      corrupt_header(forced_frame[0]);
      corrupt_header(forced_frame[1]);
      corrupt_header(forced_frame[3]);
      corrupt_header(forced_frame[4]);
      corrupt_header(forced_frame[5]);
    end

    // Longest frame between shortest ones, and the run made long enough
    if (mode == "jumbo") begin
      forced_frame[0] = frame_total * 4 / 10;
      forced_frame[1] = forced_frame[0] + 1;
      forced_frame[2] = forced_frame[0] + 2;
      forced_frame[3] = forced_frame[0] + 3;
      forced_length   = '{65535, 4, 65535, 5, 0, 0};
      rounds += 2 * 65600 / (4 * group_n);
      build_stream(4 * group_n * (rounds + 700));
    end

    // The ingress enable is cleared once every member has sent the first
    // 700 payload bytes of a frame of 1500, and set again 500 to 3000
    // cycles later, with words sent all along.
    if (mode == "pause") begin
      forced_frame[0]  = frame_total * 4 / 10;
      forced_length[0] = 1500;
      build_stream(4 * group_n * (rounds + 700));
      pause_round = (frame_start[forced_frame[0]] + 4 + 700) / (4 * group_n);
    end

    resync_limit  = (mode == "hec") ? 8 : 80;
    last_data     = -1;
    got_open      = 1'b0;
    change_round  = rounds * 4 / 10;
    realign_round = rounds * 7 / 10;
    sq_round      = rounds * 4 / 10;
    sq_member_bad = member_list[group_n - 1];
    delay_changed = 1'b0;

    // Reset and configuration
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    cfg_ingress_enable  = 1'b1;
    cfg_ingress_members = members;

    // Until every member that starts inside an MFI has broken its counted
    // index, the members are misplaced and the stream is not checked.
    startup_breaks = 0;
    for (int i = 0; i < group_n; i++) begin
      member_next[member_list[i]] = start_position - delay[member_list[i]];
      if (mode == "startup" && member_next[member_list[i]] % 585 != 0)
        startup_breaks++;
    end

    // Member words, one slot per round
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < group_n; i++) begin
        int m;
        logic [7:0] sq;
        m = member_list[(i + r) % group_n];
        sq = 8'(member_sq[m]);

        // A longer delay taken where the next word starts an MFI gives
        // a word of the old MFI with index 585, a continuity break.
        if (mode == "realign" && r >= change_round && !delay_changed
            && member_next[m] % 585 == 0 && m == member_list[0]) begin
          member_next[m] -= 80;
          delay_changed = 1'b1;
        end
        if (mode == "sq" && r >= sq_round && r < sq_round + 100 && m == sq_member_bad)
          sq = 8'(group_n);

        // A member starts on an MFI boundary, except in the start-up run,
        // where each member breaks its counted index once.
        if (member_next[m] % 585 == 0 || mode == "startup")
          member_on[m] = 1'b1;
        if (member_on[m])
          send_word(m, member_next[m], sq);
        member_next[m]++;

        if (!members[(m + 1) % 8] && $urandom_range(0, 15) == 0)
          send_word((m + 1) % 8, member_next[m], 8'hee);
      end

      if (mode == "realign" && r == realign_round) begin
        @(negedge clk);
        cfg_realign = 1'b1;
        @(negedge clk);
        cfg_realign = 1'b0;
      end

      if (mode == "pause" && pause_state == 0 && round_words.exists(pause_round)
          && round_words[pause_round] == group_n) begin
        cfg_ingress_enable = 1'b0;
        pause_start = edges();
        pause_end   = pause_start + $urandom_range(500, 3000);
        pause_state = 1;
      end
      if (mode == "pause" && pause_state == 1 && edges() >= pause_end) begin
        cfg_ingress_enable = 1'b1;
        pause_state = 2;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data  = 'x;
    repeat (200) @(negedge clk);

    // Results
    begin
      int sent_through;
      int last_complete;
      sent_through = member_next[member_list[0]];
      for (int i = 1; i < group_n; i++)
        if (member_next[member_list[i]] < sent_through)
          sent_through = member_next[member_list[i]];
      sent_through  = 4 * group_n * (sent_through - base_position - 16);
      last_complete = -1;
      for (int d = 0; d < data_total; d++)
        if (frame_start[data_index[d]] + 4 + frame_length[data_index[d]] < sent_through)
          last_complete = d;

      if (mode == "spread") begin
        if (ever_aligned)
          fail("aligned with a spread of more than 187 words");
        if (delivered != 0)
          fail("frames passed without alignment");
      end else begin
        if (delivered < 3)
          fail($sformatf("only %0d frames passed", delivered));
        if (last_data < last_complete - 2)
          fail($sformatf("last frame passed %0d, last frame sent %0d", last_data, last_complete));
      end

      if (mode == "basic" || mode == "jumbo" || mode == "startup" || mode == "burst") begin
        if (gaps != 0)
          fail($sformatf("%0d gaps in an undisturbed run", gaps));
        if (realigns != startup_realigns || restarts != startup_realigns)
          fail("realignment after the first frame in an undisturbed run");
        if (mode != "startup" && realigns != 0)
          fail("realignment with every member started on an MFI boundary");
        if (mode == "startup" && realigns != startup_breaks)
          fail($sformatf("%0d start-up realignments, expected %0d", realigns, startup_breaks));
        if (hec_errors != 0)
          fail("cHEC errors in an undisturbed run");
      end
      if (mode == "jumbo" && (last_data < 0 || data_index[first_frame] >= forced_frame[0]
                              || data_index[last_data] <= forced_frame[3]))
        fail("the frames of 65535 bytes were not all passed");
      if (mode == "realign") begin
        // The longer delay breaks the counted index twice: at the repeated
        // word of the old MFI and at the next MFI change.
        if (realigns != 3)
          fail($sformatf("%0d realignments, expected 3", realigns));
        if (restarts != 3)
          fail($sformatf("%0d stream restarts, expected 3", restarts));
        if (gaps < 2 || gaps > 3)
          fail($sformatf("%0d gaps, expected 2 or 3", gaps));
        if (cuts > 3)
          fail($sformatf("%0d cut frames, expected at most 3", cuts));
      end
      if (mode == "hec") begin
        if (hec_errors != 3)
          fail($sformatf("%0d cHEC errors, expected 3", hec_errors));
        if (gaps != 3)
          fail($sformatf("%0d gaps, expected 3", gaps));
        if (realigns != 0)
          fail("realignment in the cHEC run");
      end
      if (mode == "pause") begin
        if (pause_state != 2)
          fail("the ingress enable was not cleared and set again");
        if (realigns != 1 || restarts != 1)
          fail($sformatf("%0d realignments and %0d restarts, expected one each at the clear", realigns, restarts));
        if (cuts != 1)
          fail($sformatf("%0d cut frames, expected the frame in progress", cuts));
        if (cut_frame_passed)
          fail($sformatf("frame %0d, received across the pause, was passed", forced_frame[0]));
        if (aligned_in_pause)
          fail("aligned while the ingress enable was clear");
        if (hec_errors != 0)
          fail("cHEC errors after the pause");
      end
      if (mode == "sq") begin
        if (!sq_invalid_seen)
          fail("sequence number fault not flagged");
        if (realigns != 1)
          fail($sformatf("%0d realignments, expected 1", realigns));
      end

      if (marks != realigns)
        fail($sformatf("%0d marks on buf_restart for %0d realignments", marks, realigns));
      if (mode != "spread" && stream_words == unchecked_words)
        fail("no stream word compared with the transposer reference");
      if (mode != "spread" && latency_checked == 0)
        fail("no frame latency checked");

      $display("RESULT mode=%s members=%02h n=%0d spread=%0d seed=%0d frames_sent=%0d passed=%0d first=%0d last=%0d/%0d gaps=%0d cuts=%0d restarts=%0d realigns=%0d (start-up %0d) hec_errors=%0d unknown=%0d stream_words=%0d unchecked=%0d latency=%0d errors=%0d",
               mode, members, group_n, spread, seed, data_total, delivered, first_frame, last_data,
               last_complete, gaps, cuts, restarts, realigns, startup_realigns, hec_errors, unknown,
               stream_words, unchecked_words, latency_max, errors);
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
    end
    $finish;
  end

endmodule
