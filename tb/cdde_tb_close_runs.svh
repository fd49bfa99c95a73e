// ------------------------------------------------------------------
// cdde_tb_close_runs.svh : rounds closed at the fastest pace
// ------------------------------------------------------------------

  localparam int PACED_BYTES    = 12000;
  localparam int PACED_SHORT    = 320;
  localparam int PACED_PATTERNS = 5;
  localparam int LINE_BYTES     = 4 + PLI_MAX;
  localparam int PAIR_FRAMES    = 24;
  localparam int PAIR_PLI_MAX   = 700;
  localparam int ORDER_BYTES    = 4000;
  localparam int ORDER_SPREAD   = 6;
  localparam int ORDER_APART    = 20;
  localparam int ORDER_LEAD     = 200;
  localparam int ORDER_BATCHES  = 6;

  // Ingress cycles of a frame of PLI 64 to 72 with its core header, at
  // 40 bytes in 31 cycles
  localparam int ORDER_FRAME    = 55;

  // Answers by stream byte, kept while the decoder is off
  bit          answers_kept;
  bit [7:0]    kept_byte [longint];
  longint      kept_edge [longint];
  longint      kept_round_edge [longint];

  // Stream check
  bit          stream_anchored;
  bit          stream_lost;
  longint      stream_next;
  bit [63:0]   stream_history;
  bit [7:0]    expected_line [LINE_BYTES];
  int          gap_frames;
  longint      gap_bytes;
  int          gap_first;
  string       gap_first_place;

  // ----------------------------------------------------------------
  // Answer capture
  // ----------------------------------------------------------------

  // The request record of an edge is rewritten only HISTORY cycles
  // later, so it still holds while egress_step reads the same answer.
  always @(negedge core_clk) begin
    int     index;
    longint round;
    longint base;
    longint position;
    if (answers_kept && core_reset_acted && eg_valid === 1'b1) begin
      index = int'((cyc - SLOT_LATENCY) % HISTORY);
      round = request_round[index];
      if (round >= eg_round_first) begin
        base = eg_layout_byte + (round - eg_round_first) * egress_round_size();
        if (!kept_round_edge.exists(round))
          kept_round_edge[round] = cyc - SLOT_LATENCY;
        for (int k = 0; k < 4; k++) begin
          position = base + k * dut_egress_count + dut_egress_sq[request_member[index]];
          kept_byte[position] = eg_data[31 - 8 * k -: 8];
          kept_edge[position] = cyc - SLOT_LATENCY;
        end
      end
    end
  end

  function automatic longint round_at(longint position);
    return eg_round_first + (position - eg_layout_byte) / egress_round_size();
  endfunction

  function automatic int member_at(longint position);
    return dut_member_of_sq[int'((position - eg_layout_byte) % dut_egress_count)];
  endfunction

  // Stream byte of the first round not yet taken
  function automatic longint taken_end();
    return eg_layout_byte + (eg_round - eg_round_first) * egress_round_size();
  endfunction

  // ----------------------------------------------------------------
  // Stream check against the model
  // ----------------------------------------------------------------

  // Core header and scrambled payload of a frame, from the history of
  // every frame that left before it. Returns the history after it.
  function automatic bit [63:0] line_of(int index, bit [63:0] history);
    bit [31:0] header;
    int        pli;
    pli    = model.frame[index].pli;
    header = core_header(16'(pli));
    for (int i = 0; i < 4; i++)
      expected_line[i] = header[31 - 8 * i -: 8];
    for (int i = 0; i < pli; i++) begin
      expected_line[4 + i] = scramble_byte(history, payload_byte(model.frame[index], index, i, seed));
      history = {history[55:0], expected_line[4 + i]};
    end
    return history;
  endfunction

  // First kept byte of a frame placed at start that differs, or -1
  function automatic longint line_miss(longint start, int length);
    for (longint position = start; position < start + length; position++)
      if (kept_byte.exists(position) && kept_byte[position] != expected_line[position - start])
        return position;
    return -1;
  endfunction

  // First kept byte of the idle frame at start that differs, or -1
  function automatic longint idle_miss(longint start);
    for (int i = 0; i < 4; i++)
      if (kept_byte.exists(start + i) && kept_byte[start + i] != CORE_XOR[31 - 8 * i -: 8])
        return start + i;
    return -1;
  endfunction

  function automatic string byte_place(longint position);
    return $sformatf("byte %0d, answered to the request at edge %0d for member %0d of round %0d",
                     position, kept_edge[position], member_at(position), round_at(position));
  endfunction

  // Once the stream is lost, the bench no longer knows where later bytes lie
  function automatic void stream_stop();
    stream_lost  = 1;
    answers_kept = 0;
    kept_byte.delete();
    kept_edge.delete();
    kept_round_edge.delete();
  endfunction

  // The idle frames that every answer starts with fix the phase of the stream
  function automatic void stream_anchor(string rule);
    longint first;
    if (stream_anchored)
      return;
    if (!kept_byte.first(first)) begin
      fail($sformatf("bench: %s: no answer kept", rule));
      stream_stop();
      return;
    end
    stream_anchored = 1;
    for (int i = 0; i < 4; i++)
      if (kept_byte[first] == CORE_XOR[31 - 8 * i -: 8]) begin
        stream_next = first - i;
        return;
      end
    fail($sformatf("%s: the first answer holds 0x%02h at %s, which is no idle frame byte", rule,
                   kept_byte[first], byte_place(first)));
    stream_stop();
  endfunction

  // First idle frame boundary from start on at which a line of length
  // bytes fits the kept bytes, or -1. A frame cannot start past a byte
  // that is no idle frame byte. best_start and best_miss give the fit
  // whose first differing byte lies furthest on.
  function automatic longint line_fit(longint start, int length, longint limit,
                                      output longint best_start, output longint best_miss);
    longint miss;
    best_start = -1;
    best_miss  = -1;
    forever begin
      if (start + length > limit)
        return -1;
      miss = line_miss(start, length);
      if (miss < 0)
        return start;
      if (miss > best_miss) begin
        best_start = start;
        best_miss  = miss;
      end
      if (idle_miss(start) >= 0)
        return -1;
      start += 4;
    end
  endfunction

  function automatic void line_lost(string rule, int index, longint limit, longint best_start,
                                    longint best_miss);
    void'(line_of(index, stream_history));
    if (best_miss < 0)
      fail($sformatf("%s: frame %0d (PLI %0d) does not end in the rounds taken, which end at stream byte %0d",
                     rule, index, model.frame[index].pli, limit));
    else
      fail($sformatf("%s: frame %0d (PLI %0d) is not intact in the rounds taken after stream byte %0d. At its nearest fit, from byte %0d, %s reads 0x%02h, expected 0x%02h",
                     rule, index, model.frame[index].pli, stream_next, best_start, byte_place(best_miss),
                     kept_byte[best_miss], expected_line[best_miss - best_start]));
    stream_stop();
  endfunction

  // Idle frames after the last frame, then the checked bytes are dropped
  function automatic void stream_tail(string rule, int last, longint limit);
    longint miss;
    longint position;
    for (longint start = stream_next; start < limit; start += 4) begin
      miss = idle_miss(start);
      if (miss >= 0) begin
        fail($sformatf("%s: %s after frame %0d reads 0x%02h, expected an idle frame byte", rule,
                       byte_place(miss), last, kept_byte[miss]));
        stream_stop();
        return;
      end
    end
    while (kept_byte.first(position) && position < stream_next) begin
      kept_byte.delete(position);
      kept_edge.delete(position);
    end
  endfunction

  function automatic void note_gap(int index, longint start);
    if (gap_frames == 0) begin
      gap_first       = index;
      gap_first_place = $sformatf("%0d bytes of idle frames from stream byte %0d in round %0d",
                                  start - stream_next, stream_next, round_at(stream_next));
    end
    gap_frames++;
    gap_bytes += start - stream_next;
  endfunction

  // Frames first to last must follow each other in the rounds taken, with
  // only idle frames between them, and every kept byte must match. A
  // frame is placed at the first idle frame boundary that fits.
  function automatic void check_stream(string rule, int first, int last);
    longint    start;
    longint    limit;
    longint    best_start;
    longint    best_miss;
    bit [63:0] history;
    gap_frames      = 0;
    gap_bytes       = 0;
    gap_first       = -1;
    gap_first_place = "";
    stream_anchor(rule);
    if (stream_lost)
      return;
    limit = taken_end();
    for (int index = first; index <= last; index++) begin
      history = line_of(index, stream_history);
      start   = line_fit(stream_next, 4 + model.frame[index].pli, limit, best_start, best_miss);
      if (start < 0) begin
        line_lost(rule, index, limit, best_start, best_miss);
        return;
      end
      if (index > first && start > stream_next)
        note_gap(index, start);
      stream_next    = start + 4 + model.frame[index].pli;
      stream_history = history;
    end
    stream_tail(rule, last, limit);
  endfunction

  // ----------------------------------------------------------------
  // Batches
  // ----------------------------------------------------------------

  function automatic string pattern_name(int pattern);
    case (pattern)
      0:       return "PLI 64 to 72 back to back";
      1:       return "PLI 8k+1 to 8k+3";
      2:       return "PLI 8k+4";
      3:       return "PLI 8k+5 to 8k+7";
      4:       return "PLI 8k";
      default: return "PLI of every pattern arriving at the ingress rate";
    endcase
  endfunction

  // One frame in four reaches up to PLI 2000, the rest stay short, so
  // that a batch holds many frame ends
  function automatic int pattern_length(int pattern);
    int low;
    int high;
    int high_length;
    case (pattern)
      0:       return rng.range(PLI_MIN, 72);
      1:       begin low = 1; high = 3; end
      2:       begin low = 4; high = 4; end
      3:       begin low = 5; high = 7; end
      default: begin low = 0; high = 0; end
    endcase
    low         = rng.range(low, high);
    high_length = rng.chance(25) ? PLI_MAX : PACED_SHORT;
    return 8 * rng.range(PLI_MIN / 8, (high_length - low) / 8) + low;
  endfunction

  function automatic string paced_rule(int pattern, int closer, int pace);
    return $sformatf("rounds closed at the pace of Table 3, %0d members, member %0d (sequence %0d) every %0d cycles, %s",
                     dut_egress_count, closer, dut_egress_sq[closer], pace, pattern_name(pattern));
  endfunction

  // Closes go on while RING_LEVEL is read, until the ring is read out,
  // and then for the rounds that the stream generator may hold
  task automatic close_until_read_out(string rule, int closer, int pace, output longint last_edge);
    bit [31:0] level;
    longint    deadline;
    longint    rounds;
    deadline = cyc + 100000;
    do begin
      for (int i = 0; i <= 64 / pace; i++)
        script(closer, pace - 1);
      reg_read(A_RING_LEVEL, level);
      while (script_member.size() > 1)
        core_cycles(1);
    end while (level != 0 && cyc < deadline);
    if (level != 0)
      fail($sformatf("%s: RING_LEVEL still %0d after 100000 cycles of closes", rule, level));
    rounds = (4 * egress_round_size() + 256) / egress_round_size() + 8;
    close_rounds(closer, pace, int'(rounds), last_edge);
  endtask

  // Checks of a batch, from 32 cycles after the last request
  task automatic paced_checks(string rule, int first, int last, bit [31:0] base, longint last_edge);
    bit [31:0] value;
    int        count;
    count = last - first + 1;
    read_at(last_edge, COUNT_SETTLE, A_FRAMES_OUT, value);
    if (zero_words != 0)
      fail($sformatf("%s: %0d words of zero, the first to the request at edge %0d for member %0d of round %0d, where Table 3 builds every round closed at this pace",
                     rule, zero_words, zero_first_edge - SLOT_LATENCY, zero_first_member, zero_first_round));
    check_stream(rule, first, last);
    if (longint'(value - base) != count)
      fail($sformatf("%s: FRAMES_OUT rose by %0d within %0d cycles of the last take, expected %0d",
                     rule, value - base, COUNT_SETTLE, count));
    model.counter[C_FRAMES_OUT] += count;
    model.flow_out[0]           += count;
    reg_read(A_FLOW_FRAMES_OUT, value);
    if (longint'(value) != model.flow_out[0])
      fail($sformatf("%s: FLOW_FRAMES_OUT of flow 0 %0d, expected %0d", rule, value, model.flow_out[0]));
    reg_expect(A_RING_LEVEL, 0, $sformatf("%s: payload ring after the last frame left", rule));
    expect_slot_errors(rule);
    $display("PACED %0d frames, %0d of them after idle frames (%0d bytes), %0d rounds: %s", count,
             gap_frames, gap_bytes, eg_round, rule);
  endtask

  // Frames stored in full before the closes are all eligible, so none
  // may follow an idle frame
  function automatic void idle_gap_check(string rule, int first, int last);
    if (gap_frames > 0)
      fail($sformatf("%s: interface 5.2 sends no idle frame between frames while one is eligible, but %0d of stored frames %0d to %0d follow idle frames (%0d bytes), the first frame %0d (PLI %0d) after %s",
                     rule, gap_frames, first, last, gap_bytes, gap_first, model.frame[gap_first].pli,
                     gap_first_place));
  endfunction

  // Frames of one pattern stored in full while the mapper waits at a
  // round boundary, then every round closed until all have left
  task automatic paced_stored(int pattern, int closer, int pace);
    bit [31:0] base;
    int        first;
    int        last;
    int        length;
    longint    bytes;
    longint    last_edge;
    string     rule;
    rule  = paced_rule(pattern, closer, pace);
    first = model.frame_count;
    bytes = 0;
    while (bytes < PACED_BYTES) begin
      length = pattern_length(pattern);
      void'(push_data(0, length));
      bytes += 4 + length;
    end
    last = model.frame_count - 1;
    while (model.frame[last].t_last_aligned < 0)
      core_cycles(16);
    core_cycles(400);

    read_at(eg_round_since, COUNT_SETTLE, A_FRAMES_OUT, base);
    egress_faults_restart();
    close_until_read_out(rule, closer, pace, last_edge);
    paced_checks(rule, first, last, base, last_edge);
    idle_gap_check(rule, first, last);
  endtask

  // Frames sent at the ingress rate while every round is closed
  task automatic paced_streaming(int closer, int pace);
    bit [31:0] base;
    int        first;
    int        last;
    int        length;
    longint    bytes;
    longint    last_edge;
    string     rule;
    rule = paced_rule(PACED_PATTERNS, closer, pace);
    read_at(eg_round_since, COUNT_SETTLE, A_FRAMES_OUT, base);
    egress_faults_restart();
    first = model.frame_count;
    bytes = 0;
    while (bytes < PACED_BYTES) begin
      if (script_member.size() < 2)
        script(closer, pace - 1);
      if (tx.queued() < 2) begin
        length = pattern_length(rng.range(0, PACED_PATTERNS - 1));
        void'(push_data(0, length));
        bytes += 4 + length;
      end
      core_cycles(1);
    end
    last = model.frame_count - 1;
    while (model.frame[last].t_last_aligned < 0) begin
      if (script_member.size() < 2)
        script(closer, pace - 1);
      core_cycles(1);
    end
    close_until_read_out(rule, closer, pace, last_edge);
    paced_checks(rule, first, last, base, last_edge);
  endtask

  // The egress group of +egress_members (hex, all eight by default) at
  // random sequence numbers. The member at +closer_sq closes every round
  // each (N + 1) / 2 cycles, the nearest whole pace not faster than N/2.
  // Flow 0 has the delay of +flow_delay (0 by default), which the wait
  // after each stored batch must exceed.
  task automatic run_paced_closes();
    bit [7:0] mask;
    int       closer_sq;
    int       closer;
    int       pace;
    int       delay;
    watchdog_cycles = 300000;
    mask      = 8'hFF;
    closer_sq = 0;
    delay     = 0;
    void'($value$plusargs("egress_members=%h", mask));
    void'($value$plusargs("closer_sq=%d", closer_sq));
    void'($value$plusargs("flow_delay=%d", delay));
    start_block();
    setup_flow(0, 1, delay);
    ingress_setup(8'hFF, 40);
    for (int m = 0; m < 8; m++)
      ingress_sq[m] = m;
    egress_mask       = mask;
    egress_sq_written = random_sq_field(mask);
    reg_write(A_EGRESS_SQ, 32'(egress_sq_written));
    reg_write(A_EGRESS_MEMBERS, 32'(egress_mask));
    reg_write(A_INGRESS_MEMBERS, 32'hFF);
    model.counter[C_REALIGNMENTS]++;
    egress_mode = 2;
    close_half  = 1;
    start_traffic();

    closer = -1;
    for (int m = 0; m < 8; m++)
      if (dut_egress_mask[m] && dut_egress_sq[m] == closer_sq)
        closer = m;
    if (closer < 0) begin
      fail($sformatf("bench: no member of mask 0x%02h at sequence number %0d", mask, closer_sq));
      return;
    end
    pace = (dut_egress_count + 1) / 2;

    // The decoder is off, since the closes discard frame bytes
    egress_known    = 0;
    answers_kept    = 1;
    stream_anchored = 0;
    stream_lost     = 0;
    stream_history  = 0;
    for (int pattern = 0; pattern < PACED_PATTERNS; pattern++)
      paced_stored(pattern, closer, pace);
    paced_streaming(closer, pace);
    answers_kept = 0;
    reg_expect(A_FRAMES_IN, 32'(model.counter[C_FRAMES_IN]), "paced closes: FRAMES_IN");
    reg_expect(A_DROP_SPACE, 0, "paced closes: DROP_SPACE");
  endtask

  // ----------------------------------------------------------------
  // Stored frames at two members closed every cycle
  // ----------------------------------------------------------------

  // Members 5 (sequence 1) and 6 (sequence 0), member 6 asked at every
  // edge, so each request after the first closes a round of 8 bytes
  task automatic run_paced_pair();
    bit [23:0] sq_field;
    bit [31:0] base;
    bit [31:0] value;
    int        first;
    int        last;
    int        length;
    longint    bytes;
    longint    rounds;
    longint    last_edge;
    int        size;
    string     rule;
    watchdog_cycles = 60000;
    sq_field          = 0;
    sq_field[15 +: 3] = 3'd1;
    sq_field[18 +: 3] = 3'd0;
    scripted_group_setup(8'h60, sq_field);
    close_half = 1;

    // The decoder is off, since the closes discard frame bytes
    egress_known    = 0;
    answers_kept    = 1;
    stream_anchored = 0;
    stream_lost     = 0;
    stream_history  = 0;

    first = model.frame_count;
    bytes = 0;
    for (int i = 0; i < PAIR_FRAMES; i++) begin
      length = rng.range(PLI_MIN, PAIR_PLI_MAX);
      void'(push_data(0, length));
      bytes += 4 + length;
    end
    last = model.frame_count - 1;
    while (model.frame[last].t_last_aligned < 0)
      core_cycles(16);
    core_cycles(400);

    // By the release bound the first header lies at most four rounds and
    // LOOK_AHEAD bytes after the first round taken
    size   = egress_round_size();
    rounds = (5 * size + LOOK_AHEAD + bytes + size - 1) / size;
    rule = $sformatf("rounds closed at the pace of Table 3, 2 members, member 6 (sequence 0) every cycle, %0d stored frames of PLI %0d to %0d (%0d bytes with their core headers)",
                     PAIR_FRAMES, PLI_MIN, PAIR_PLI_MAX, bytes);
    read_at(eg_round_since, COUNT_SETTLE, A_FRAMES_OUT, base);
    egress_faults_restart();
    close_rounds(6, 1, int'(rounds), last_edge);
    read_at(last_edge, COUNT_SETTLE, A_FRAMES_OUT, value);
    if (longint'(value - base) != PAIR_FRAMES)
      fail($sformatf("%s: FRAMES_OUT rose by %0d within %0d cycles of the last take of %0d rounds, which hold every frame behind the release bound, expected %0d",
                     rule, value - base, COUNT_SETTLE, rounds, PAIR_FRAMES));

    // The rest of the checks once the ring is read out
    close_until_read_out(rule, 6, 1, last_edge);
    paced_checks(rule, first, last, base, last_edge);
    idle_gap_check(rule, first, last);
    answers_kept = 0;
    reg_expect(A_FRAMES_IN, 32'(model.counter[C_FRAMES_IN]), "paced pair: FRAMES_IN");
    reg_expect(A_DROP_SPACE, 0, "paced pair: DROP_SPACE");
  endtask

  // ----------------------------------------------------------------
  // Frames leaving out of arrival order
  // ----------------------------------------------------------------

  int          order_flows;
  int          order_ahead;
  int          order_due_gaps;

  // Earliest cycle at which the choice for a header at stream byte p can
  // be made, by the release bound, or -1 where the rounds are not known
  function automatic longint order_choice_early(longint header_position);
    longint position;
    longint round;
    position = header_position - 4 * egress_round_size() - LOOK_AHEAD;
    if (position < eg_layout_byte)
      return -1;
    round = round_at(position);
    if (!kept_round_edge.exists(round))
      return -1;
    return kept_round_edge[round] - RELEASE_MARGIN;
  endfunction

  // Frames first to last, each flow in arrival order and the flows merged
  // in the order that the kept bytes give. Idle frames may go ahead of a
  // frame only while no waiting frame was surely due when the last of them
  // was chosen (interface section 5.2). A batch is far smaller than the
  // ring, so the ring rule never holds a frame back.
  function automatic void check_order_stream(string rule, int first, int last);
    int        waiting [MAX_FLOWS][$];
    int        index;
    int        head;
    int        placed;
    int        lost_index;
    longint    start;
    longint    limit;
    longint    early;
    longint    due;
    longint    fit_start;
    longint    best_start;
    longint    best_miss;
    longint    lost_start;
    longint    lost_miss;
    bit [63:0] history;
    string     waiting_place;
    gap_frames      = 0;
    gap_bytes       = 0;
    gap_first       = -1;
    gap_first_place = "";
    order_ahead     = 0;
    order_due_gaps  = 0;
    stream_anchor(rule);
    if (stream_lost)
      return;
    limit = taken_end();
    for (int i = first; i <= last; i++)
      waiting[model.frame[i].flow].push_back(i);

    for (placed = 0; placed <= last - first; placed++) begin

      // Next frame of any flow, whichever fits first
      index      = -1;
      start      = -1;
      lost_index = -1;
      lost_start = -1;
      lost_miss  = -1;
      for (int flow = 0; flow < MAX_FLOWS; flow++) begin
        if (waiting[flow].size() == 0)
          continue;
        head = waiting[flow][0];
        void'(line_of(head, stream_history));
        fit_start = line_fit(stream_next, 4 + model.frame[head].pli, limit, best_start, best_miss);
        if (fit_start >= 0 && (start < 0 || fit_start < start)) begin
          index = head;
          start = fit_start;
        end
        if (lost_index < 0 || best_miss > lost_miss) begin
          lost_index = head;
          lost_start = best_start;
          lost_miss  = best_miss;
        end
      end
      if (index < 0) begin
        line_lost(rule, lost_index, limit, lost_start, lost_miss);
        return;
      end

      // Idle frames ahead of it
      if (start > stream_next) begin
        if (placed > 0)
          note_gap(index, start);
        early = order_choice_early(start - 4);
        for (int flow = 0; flow < MAX_FLOWS && early >= 0; flow++) begin
          if (waiting[flow].size() == 0)
            continue;
          head = waiting[flow][0];
          due  = model.due_latest(head);
          if (due < 0 || due + RELEASE_MARGIN > early)
            continue;
          waiting_place = head == index ? "the frame itself" :
                          $sformatf("frame %0d of flow %0d (PLI %0d)", head, flow, model.frame[head].pli);
          if (order_due_gaps == 0)
            fail($sformatf("%s: interface 5.2 sends no idle frame between frames while one is eligible, but frame %0d of flow %0d (PLI %0d) follows %0d bytes of idle frames from stream byte %0d in round %0d, the last of them chosen no earlier than cycle %0d, and %s was due by cycle %0d",
                           rule, index, model.frame[index].flow, model.frame[index].pli, start - stream_next,
                           stream_next, round_at(stream_next), early, waiting_place, due));
          order_due_gaps++;
          break;
        end
      end

      for (int flow = 0; flow < MAX_FLOWS; flow++)
        if (waiting[flow].size() != 0 && waiting[flow][0] < index) begin
          order_ahead++;
          break;
        end
      void'(waiting[model.frame[index].flow].pop_front());
      history        = line_of(index, stream_history);
      stream_next    = start + 4 + model.frame[index].pli;
      stream_history = history;
    end
    stream_tail(rule, last, limit);
  endfunction

  function automatic int order_length(int batch);
    if (batch % 3 == 1 && rng.chance(12))
      return rng.range(PLI_MIN, PACED_SHORT);
    if (batch % 3 == 2 && rng.chance(12))
      return rng.range(PLI_MIN, PLI_MAX);
    return rng.range(PLI_MIN, 72);
  endfunction

  function automatic string order_name(int batch);
    case (batch % 3)
      0:       return "PLI 64 to 72";
      1:       return "PLI 64 to 72, one frame in eight up to PLI 320";
      default: return "PLI 64 to 72, one frame in eight up to PLI 2000";
    endcase
  endfunction

  // One frame of each of flows 1 to K, each followed by one to
  // ORDER_SPREAD frames of flow 0, then frames of flow 0 up to ORDER_BYTES,
  // all stored while the mapper waits. Each flow's delay is set so that
  // its frame becomes due about ORDER_APART cycles after the frame of the
  // flow before, which arrived ORDER_FRAME cycles earlier for each frame
  // from the one to the other. The closes start ORDER_LEAD cycles before
  // the first of them is due. Flow 0 then leaves ahead of these older
  // frames, which join it one at a time, each as the ring's oldest with
  // frames of flow 0 freed behind it. The number of freed frames sets
  // when the read of freed space starts against the head reads of flow 0.
  task automatic order_stored(int batch, int closer, int pace);
    bit [31:0] base;
    bit [31:0] value;
    int        first;
    int        last;
    int        flows   [$];
    int        lengths [$];
    int        spread;
    int        delay;
    longint    bytes;
    longint    last_edge;
    longint    due_first;
    string     rule;

    // Frames and delays
    bytes = 0;
    for (int flow = 1; flow <= order_flows; flow++) begin
      spread = rng.range(1, ORDER_SPREAD);
      for (int k = 0; k <= spread; k++) begin
        flows.push_back(k == 0 ? flow : 0);
        lengths.push_back(rng.range(PLI_MIN, 72));
        bytes += 4 + lengths[$];
      end
    end
    while (bytes < ORDER_BYTES) begin
      flows.push_back(0);
      lengths.push_back(order_length(batch));
      if (lengths[$] > ORDER_BYTES - bytes)
        lengths[$] = rng.range(PLI_MIN, 72);
      bytes += 4 + lengths[$];
    end
    delay = int'(bytes * ingress_rate_cost / (4 * ingress_rate_add)) + 400 + ORDER_LEAD + 300;
    spread = 0;
    foreach (flows[i]) begin
      if (flows[i] != 0) begin
        if (i > 0)
          delay -= spread * ORDER_FRAME - ORDER_APART;
        setup_flow(flows[i], 1, delay);
        spread = 0;
      end
      spread++;
    end
    rule = $sformatf("rounds closed at the pace of Table 3, %0d members, member %0d (sequence %0d) every %0d cycles, flow 0 at a delay of %0d cycles, flows 1 to %0d at %0d down to %0d, %s",
                     dut_egress_count, closer, dut_egress_sq[closer], pace, model.flow_delay[0],
                     order_flows, model.flow_delay[1], model.flow_delay[order_flows], order_name(batch));

    first = model.frame_count;
    foreach (flows[i])
      void'(push_data(flows[i], lengths[i]));
    last = model.frame_count - 1;
    while (model.frame[last].t_last_aligned < 0)
      core_cycles(16);
    core_cycles(400);
    due_first = model.due_earliest(first);
    while (cyc < due_first - ORDER_LEAD)
      core_cycles(1);
    for (int i = first; i <= last; i++)
      if (model.frame[i].flow != 0 && model.due_earliest(i) <= cyc)
        fail($sformatf("bench: %s: frame %0d of flow %0d may be due at cycle %0d, before the closes start",
                       rule, i, model.frame[i].flow, model.due_earliest(i)));

    read_at(eg_round_since, COUNT_SETTLE, A_FRAMES_OUT, base);
    egress_faults_restart();
    close_until_read_out(rule, closer, pace, last_edge);

    read_at(last_edge, COUNT_SETTLE, A_FRAMES_OUT, value);
    if (zero_words != 0)
      fail($sformatf("%s: %0d words of zero, the first to the request at edge %0d for member %0d of round %0d, where Table 3 builds every round closed at this pace",
                     rule, zero_words, zero_first_edge - SLOT_LATENCY, zero_first_member, zero_first_round));
    check_order_stream(rule, first, last);
    if (longint'(value - base) != last - first + 1)
      fail($sformatf("%s: FRAMES_OUT rose by %0d within %0d cycles of the last take, expected %0d",
                     rule, value - base, COUNT_SETTLE, last - first + 1));
    model.counter[C_FRAMES_OUT] += last - first + 1;
    for (int i = first; i <= last; i++)
      model.flow_out[model.frame[i].flow]++;
    for (int flow = 0; flow <= order_flows; flow++) begin
      reg_read(A_FLOW_FRAMES_OUT + 12'(16 * flow), value);
      if (longint'(value) != model.flow_out[flow])
        fail($sformatf("%s: FLOW_FRAMES_OUT of flow %0d %0d, expected %0d", rule, flow, value,
                       model.flow_out[flow]));
    end
    reg_expect(A_RING_LEVEL, 0, $sformatf("%s: payload ring after the last frame left", rule));
    expect_slot_errors(rule);
    $display("ORDER %0d frames (%0d of flows 1 to %0d), %0d ahead of an older frame, %0d after idle frames (%0d bytes), %0d of them while a frame was due, %0d rounds: %s",
             last - first + 1, order_flows, order_flows, order_ahead, gap_frames, gap_bytes, order_due_gaps,
             eg_round, rule);
  endtask

  // As paced_closes, with flow 0 at the delay of +flow_delay (50 by
  // default) and flows 1 to FLOWS - 1 (15 at most) at the delays that
  // order_stored sets
  task automatic run_order_closes();
    bit [7:0] mask;
    int       closer_sq;
    int       closer;
    int       delay;
    watchdog_cycles = 100000;
    mask      = 8'hFF;
    closer_sq = 0;
    delay     = 50;
    void'($value$plusargs("egress_members=%h", mask));
    void'($value$plusargs("closer_sq=%d", closer_sq));
    void'($value$plusargs("flow_delay=%d", delay));
    start_block();
    order_flows = dut_flows > 16 ? 15 : dut_flows - 1;
    setup_flow(0, 1, delay);
    ingress_setup(8'hFF, 40);
    for (int m = 0; m < 8; m++)
      ingress_sq[m] = m;
    egress_mask       = mask;
    egress_sq_written = random_sq_field(mask);
    reg_write(A_EGRESS_SQ, 32'(egress_sq_written));
    reg_write(A_EGRESS_MEMBERS, 32'(egress_mask));
    reg_write(A_INGRESS_MEMBERS, 32'hFF);
    model.counter[C_REALIGNMENTS]++;
    egress_mode = 2;
    close_half  = 1;
    start_traffic();

    closer = -1;
    for (int m = 0; m < 8; m++)
      if (dut_egress_mask[m] && dut_egress_sq[m] == closer_sq)
        closer = m;
    if (closer < 0) begin
      fail($sformatf("bench: no member of mask 0x%02h at sequence number %0d", mask, closer_sq));
      return;
    end

    // The decoder is off, since the closes discard frame bytes
    egress_known    = 0;
    answers_kept    = 1;
    stream_anchored = 0;
    stream_lost     = 0;
    stream_history  = 0;
    for (int batch = 0; batch < ORDER_BATCHES; batch++)
      order_stored(batch, closer, (dut_egress_count + 1) / 2);
    answers_kept = 0;
    reg_expect(A_FRAMES_IN, 32'(model.counter[C_FRAMES_IN]), "order closes: FRAMES_IN");
    for (int flow = 0; flow <= order_flows; flow++)
      reg_expect(A_FLOW_FRAMES_IN + 12'(16 * flow), 32'(model.flow_in[flow]),
                 $sformatf("order closes: FLOW_FRAMES_IN of flow %0d", flow));
    reg_expect(A_DROP_SPACE, 0, "order closes: DROP_SPACE");
  endtask
