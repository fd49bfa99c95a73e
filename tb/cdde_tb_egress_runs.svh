// ------------------------------------------------------------------
// cdde_tb_egress_runs.svh : runs on egress layouts, rates and gaps
// ------------------------------------------------------------------

  localparam int LAYOUT_TRIALS      = 8;
  localparam int LAYOUT_CHANCE      = 30;
  localparam int ONE_MEMBER_PAIRS   = 400;
  localparam int STORED_BYTES       = 9000;
  localparam int STORED_PASSES      = 3;

  int          round_order [$];

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------

  // Sequence numbers 0 to N-1 in member order
  function automatic bit [23:0] sq_in_member_order(bit [7:0] mask);
    bit [23:0] field;
    int        next;
    field = 0;
    next  = 0;
    for (int m = 0; m < 8; m++)
      if (mask[m]) begin
        field[3 * m +: 3] = 3'(next);
        next++;
      end
    return field;
  endfunction

  function automatic bit [7:0] random_mask(int count);
    bit [7:0] mask;
    int       member;
    mask = 0;
    while ($countones(mask) < count) begin
      member       = rng.range(0, 7);
      mask[member] = 1;
    end
    return mask;
  endfunction

  function automatic void shuffle_round(bit [7:0] mask);
    int j;
    int swap;
    round_order.delete();
    for (int m = 0; m < 8; m++)
      if (mask[m])
        round_order.push_back(m);
    for (int i = round_order.size() - 1; i > 0; i--) begin
      j              = rng.range(0, i);
      swap           = round_order[i];
      round_order[i] = round_order[j];
      round_order[j] = swap;
    end
  endfunction

  // Scripted request with the gap that gives a chance of 0.3 a cycle
  function automatic void script_chance(int member);
    int gap;
    gap = 0;
    while (!rng.chance(LAYOUT_CHANCE))
      gap++;
    script_member.push_back(member);
    script_gap.push_back(gap);
  endfunction

  // Whole rounds in random orders, so the script runs out only between rounds
  function automatic void keep_requests(bit [7:0] mask);
    while (script_member.size() < 16) begin
      shuffle_round(mask);
      foreach (round_order[i])
        script_chance(round_order[i]);
    end
  endfunction

  function automatic void egress_faults_restart();
    zero_words        = 0;
    zero_first_edge   = -1;
    zero_first_round  = -1;
    zero_first_member = -1;
    frames_damaged    = 0;
    stream_losses     = 0;
  endfunction

  task automatic expect_slot_errors(string rule);
    bit [31:0] value;
    reg_read(A_SLOT_ERRORS, value);
    if (value != expected_slot_errors) begin
      fail($sformatf("%s: SLOT_ERRORS %0d, expected %0d", rule, value, expected_slot_errors));
      expected_slot_errors = value;
    end
  endtask

  // ----------------------------------------------------------------
  // Egress layout written while rounds are built
  // ----------------------------------------------------------------

  // The mapper stops with part of round r asked. Ten cycles later rounds
  // r to r + 2 are built, and a new layout is written. The mapper then
  // asks the rest of round r and rounds r + 1 and r + 2 in the old
  // layout, and later rounds in the new one.
  task automatic run_egress_layout();
    bit [7:0]  old_mask;
    bit [7:0]  new_mask;
    bit [23:0] old_sq;
    bit [23:0] new_sq;
    int        frame;
    int        asked;
    int        reached;
    longint    first_new;
    longint    deadline;
    string     rule;
    watchdog_cycles = 80000;
    rule = "egress layout write (rounds already built keep the old layout)";
    start_block();
    setup_flow(0, 1, 100);

    // Member m at sequence number m on both sides
    ingress_setup(8'hFF, 40);
    for (int m = 0; m < 8; m++)
      ingress_sq[m] = m;
    old_mask          = 8'hFF;
    old_sq            = sq_in_member_order(old_mask);
    egress_mask       = old_mask;
    egress_sq_written = old_sq;
    reg_write(A_EGRESS_SQ, 32'(old_sq));
    reg_write(A_EGRESS_MEMBERS, 32'(old_mask));
    reg_write(A_INGRESS_MEMBERS, 32'hFF);
    model.counter[C_REALIGNMENTS]++;
    egress_mode = 2;
    start_traffic();

    for (int trial = 0; trial < LAYOUT_TRIALS; trial++) begin
      if (trial == 0)
        new_mask = 8'hF0;
      else if (trial == 1)
        new_mask = old_mask;
      else if (trial == LAYOUT_TRIALS - 1)
        new_mask = random_mask(1);
      else
        new_mask = random_mask(rng.range(2, 8));
      new_sq = trial == 0 ? sq_in_member_order(new_mask) : random_sq_field(new_mask);
      egress_faults_restart();

      // One frame, with the stop somewhere in its first 800 bytes
      frame    = push_data(0, 1200);
      reached  = rng.range(100, 800);
      deadline = cyc + 20000;
      while (!(rx.state == 2 && rx.pending_length == 1200 && rx.remaining > 0 &&
               rx.length >= reached) && cyc < deadline) begin
        keep_requests(old_mask);
        core_cycles(1);
      end
      if (cyc >= deadline)
        fail($sformatf("bench: frame %0d never reached byte %0d at egress", frame, reached));

      // Stop with 2 to 5 members of a round asked
      while (script_member.size() != 0)
        core_cycles(1);
      shuffle_round(old_mask);
      asked = rng.range(round_order.size() > 2 ? 2 : 1,
                        round_order.size() > 6 ? 5 : round_order.size() - 1);
      for (int i = 0; i < asked; i++)
        script_chance(round_order[i]);
      while (script_member.size() != 0)
        core_cycles(1);
      core_cycles(10);

      first_new = eg_round + 3;
      reg_write(A_EGRESS_MEMBERS, 32'(new_mask));
      reg_write(A_EGRESS_SQ, 32'(new_sq));
      egress_layout_from(first_new, new_mask, new_sq);
      for (int i = asked; i < round_order.size(); i++)
        script_chance(round_order[i]);
      for (int round = 0; round < 2; round++) begin
        shuffle_round(old_mask);
        foreach (round_order[i])
          script_chance(round_order[i]);
      end

      deadline = cyc + 8000;
      while (!model.frame[frame].finished && cyc < deadline) begin
        keep_requests(new_mask);
        core_cycles(1);
      end
      if (zero_words != 0)
        fail($sformatf("%s: %0d words of zero, the first for member %0d of round %0d, %s",
                       rule, zero_words, zero_first_member, zero_first_round,
                       zero_first_round < first_new ? "built before the write" : "built after it"));
      if (!model.frame[frame].finished || frames_damaged != 0 || stream_losses != 0)
        fail($sformatf("%s: frame %0d, in rounds %0d to %0d built before the write and in later ones, %s",
                       rule, frame, first_new - 3, first_new - 1,
                       model.frame[frame].finished ? "reached the mapper damaged" : "never reached the mapper"));
      expect_slot_errors(rule);
      old_mask = new_mask;
    end

    while (script_member.size() != 0)
      core_cycles(1);
    finish_checks("egress layout");
  endtask

  // ----------------------------------------------------------------
  // One egress member at one request a cycle
  // ----------------------------------------------------------------

  // Frames of PLI 69 + 8k come in pairs, a long frame and then a short
  // one, back to back at the ingress rate. The short frame is committed
  // about 45 cycles before the long one ends at egress, give or take a
  // dozen, so the long frame's flush unit meets the short frame's first
  // line over a spread of phases. The long frame's length follows from
  // 0.775 ingress cycles a byte against 0.25 at egress.
  task automatic run_single_member();
    int    short_k;
    int    long_k;
    bit    reported;
    string rule;
    watchdog_cycles = 400 * ONE_MEMBER_PAIRS + 60000;
    rule = "one-member egress at one request a cycle (every request finds its round built)";
    start_block();
    setup_flow(0, 1, 0);
    setup_group(8'hFF, 40, 8'h02);
    egress_mode = 1;
    start_traffic();
    egress_faults_restart();

    // The first word of zero is reported at once, ahead of the damage it causes
    reported = 0;
    for (int pair = 0; pair < ONE_MEMBER_PAIRS; pair++) begin
      short_k = rng.range(0, 6);
      long_k  = (31 * (8 * short_k + 73) / 10 - 93) / 8 + rng.range(-3, 3);
      while (tx.queued() >= 2) begin
        core_cycles(8);
        if (zero_words != 0 && !reported) begin
          fail($sformatf("%s: the request at edge %0d was answered with a word of zero", rule,
                         zero_first_edge - SLOT_LATENCY));
          reported = 1;
        end
      end
      void'(push_data(0, 69 + 8 * long_k));
      void'(push_data(0, 69 + 8 * short_k));
    end
    stop_and_drain(20000);
    if (zero_words != 0)
      fail($sformatf("%s: %0d requests answered with a word of zero, the first at edge %0d",
                     rule, zero_words, zero_first_edge - SLOT_LATENCY));
    if (frames_damaged != 0 || stream_losses != 0)
      fail($sformatf("%s: %0d frames damaged and %0d losses of the stream at the mapper", rule,
                     frames_damaged, stream_losses));
    expect_slot_errors(rule);
    finish_checks("one-member egress");
  endtask

  // ----------------------------------------------------------------
  // Frames stored while egress is disabled
  // ----------------------------------------------------------------

  // Seven members asked once a cycle. The frames stored while egress was
  // disabled are all due and in one flow, so each is eligible from the
  // moment the one before it starts.
  task automatic run_stored_frames();
    bit [7:0] mask;
    int       first;
    int       last;
    int       bytes;
    int       length;
    longint   deadline;
    string    rule;
    watchdog_cycles = 90000;
    rule = "stored frames (no idle frame between frames while one is eligible)";
    start_block();
    setup_flow(0, 1, 0);
    mask = 8'hFF & ~8'(1 << rng.range(0, 7));
    setup_group(8'hFF, 40, mask);
    egress_mode = 1;
    reg_write(A_CONTROL, 32'h1);
    egress_group(egress_mask, egress_sq_written, 0);
    ingress_on = 1;
    egress_on  = 1;
    wait_sync();
    push_sync();

    for (int pass = 0; pass < STORED_PASSES; pass++) begin
      // Requests pause around each write of the enable, since the cycle
      // in which the core takes it is not known here
      if (pass > 0) begin
        egress_on = 0;
        while (eg_asked != 0)
          core_cycles(1);
        core_cycles(SLOT_LATENCY + 2);
        reg_write(A_CONTROL, 32'h1);
        dut_egress_enable = 0;
        egress_on = 1;
      end

      first = model.frame_count;
      bytes = 0;
      while (bytes < STORED_BYTES) begin
        length = rng.range(64, 700);
        void'(push_data(0, length));
        bytes += length;
      end
      last = model.frame_count - 1;
      while (model.frame[last].t_last_aligned < 0)
        core_cycles(16);
      core_cycles(400);

      // The requests start again with a whole round
      egress_on = 0;
      core_cycles(SLOT_LATENCY + 2);
      reg_write(A_CONTROL, 32'h3);
      dut_egress_enable   = 1;
      egress_order_length = 0;
      egress_order_index  = 0;
      egress_on           = 1;
      deadline = cyc + 20000;
      while (!model.frame[last].finished && cyc < deadline)
        core_cycles(16);
      for (int index = first + 1; index <= last; index++)
        if (model.frame[index].finished && idle_before[index] != 0)
          fail($sformatf("%s: %0d idle frames between frames %0d and %0d, both stored before egress was enabled",
                         rule, idle_before[index], index - 1, index));
    end
    stop_and_drain(20000);
    finish_checks("stored frames");
  endtask
