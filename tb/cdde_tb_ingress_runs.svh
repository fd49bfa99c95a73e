// ------------------------------------------------------------------
// cdde_tb_ingress_runs.svh : ingress enable pause and member bursts
// ------------------------------------------------------------------

  localparam int BURST_SILENCE = 6000;
  localparam int BURST_ROUNDS  = 300;
  localparam int BURST_COUNT   = 3;

  // ----------------------------------------------------------------
  // Departure bound
  // ----------------------------------------------------------------

  // With one request a cycle, a frame starts no later than its latest due
  // cycle, or the end of the frame before it, plus the idle pair and the
  // round in progress, the two rounds held ahead, L and the release check
  // margin. A late time stamp shows here, since the flow has no other frame.
  function automatic void check_departures(string what);
    int     allowance;
    longint due;
    longint from;
    longint previous_end;
    longint worst;
    int     worst_frame;
    allowance    = 2 + 3 * dut_egress_count + SLOT_LATENCY + RELEASE_MARGIN;
    previous_end = -1;
    worst        = -longint'(allowance) - 1000000;
    worst_frame  = -1;
    for (int i = epoch_first; i < model.frame_count; i++) begin
      if (!model.frame[i].finished)
        continue;
      due = model.due_latest(i);
      if (due < 0) begin
        fail($sformatf("%s: frame %0d left with no latest due cycle known", what, i));
        continue;
      end
      from = due > previous_end ? due : previous_end;
      if (model.frame[i].t_out_first > from + allowance)
        fail($sformatf("time stamp bound: frame %0d left at cycle %0d, %0d cycles after its latest due cycle %0d and %0d after the frame before it, where interface 5.1 and 5.2 allow %0d",
                       i, model.frame[i].t_out_first, model.frame[i].t_out_first - due, due,
                       previous_end < 0 ? 0 : model.frame[i].t_out_first - previous_end, allowance));
      if (worst_frame < 0 || model.frame[i].t_out_first - due > worst) begin
        worst       = model.frame[i].t_out_first - due;
        worst_frame = i;
      end
      previous_end = model.frame[i].t_out_last;
    end
    $display("DEPARTURE %s: start at most %0d cycles from the latest due cycle (frame %0d), allowance %0d",
             what, worst, worst_frame, allowance);
  endfunction

  // ----------------------------------------------------------------
  // 13 ingress enable cleared in mid-frame
  // ----------------------------------------------------------------

  task automatic run_ingress_pause();
    int        cut_frame;
    int        pause;
    longint    cut_round;
    longint    last_round;
    longint    deadline;
    bit [31:0] value;
    watchdog_cycles = 120000;
    start_block();
    setup_flow(0, 1, 300);
    setup_group(8'hFF, 60, 8'hFF, 3);
    for (int m = 0; m < 8; m++)
      ingress_sq[m] = m;
    start_traffic();
    feed(cyc + 3000, 0, 0, 64, 1518);

    // A short pause and a long one, each in a frame of PLI 1500. The
    // framer keeps sending, so the words of the pause never reach a frame.
    for (int trial = 0; trial < 2; trial++) begin
      while (tx.queued() != 0)
        core_cycles(16);
      cut_frame = push_data(0, 1500);
      model.cut(cut_frame);
      while (!model.frame[cut_frame].emitted)
        core_cycles(1);
      cut_round  = round_of(model.frame[cut_frame].start_byte + 4 + 699);
      last_round = round_of(model.frame[cut_frame].start_byte + 4 + 1499);
      while (rounds_done <= cut_round)
        core_cycles(1);
      reg_write(A_CONTROL, 32'h2);
      if (rounds_done > last_round)
        fail($sformatf("bench: frame %0d was complete before the ingress enable was cleared", cut_frame));
      pause = trial == 0 ? rng.range(500, 1000) : rng.range(2000, 3000);
      core_cycles(pause);
      reg_read(A_REALIGNMENTS, value);
      if (value != model.counter[C_REALIGNMENTS])
        fail($sformatf("ingress enable cleared for %0d cycles: REALIGNMENTS %0d, expected %0d",
                       pause, value, model.counter[C_REALIGNMENTS]));
      reg_read(A_STATUS, value);
      if (value[0])
        fail($sformatf("ingress enable cleared for %0d cycles: STATUS reads aligned", pause));
      reg_write(A_CONTROL, 32'h3);

      // Realignment, then a new hunt on idle frames
      deadline = cyc + 20000;
      do begin
        core_cycles(200);
        reg_read(A_REALIGNMENTS, value);
      end while (value < model.counter[C_REALIGNMENTS] && cyc < deadline);
      if (value != model.counter[C_REALIGNMENTS])
        fail($sformatf("ingress enable set again after %0d cycles: REALIGNMENTS %0d, expected %0d",
                       pause, value, model.counter[C_REALIGNMENTS]));
      wait_sync();
      push_sync();
      feed(cyc + 4000, 0, 0, 64, 1518);
      stop_and_drain(20000);

      reg_read(A_DROP_CUT, value);
      if (value != model.counter[C_DROP_CUT])
        fail($sformatf("ingress enable cleared in frame %0d: DROP_CUT %0d, expected %0d", cut_frame, value,
                       model.counter[C_DROP_CUT]));
      reg_read(A_FRAMES_IN, value);
      if (value != model.counter[C_FRAMES_IN])
        fail($sformatf("ingress enable cleared in frame %0d: FRAMES_IN %0d, expected %0d, so a frame was stored with bytes not received in it",
                       cut_frame, value, model.counter[C_FRAMES_IN]));
      reg_read(A_HEC_ERRORS, value);
      if (value != model.counter[C_HEC_ERRORS])
        fail($sformatf("ingress enable paused for %0d cycles: HEC_ERRORS %0d, expected %0d", pause, value,
                       model.counter[C_HEC_ERRORS]));
    end
    finish_checks("ingress pause");
  endtask

  // ----------------------------------------------------------------
  // 14 member bursts at one word a cycle
  // ----------------------------------------------------------------

  // Silence, then one word a cycle until words have gone. With 300 words
  // of each member after 6000 cycles the average stays below one word per
  // 3.1 cycles for every group.
  task automatic silence_then_burst(int silence, int words);
    int     rate_add;
    longint target;
    rate_add = ingress_rate_add;
    ingress_on = 0;
    core_cycles(silence);
    ingress_rate_add = ingress_rate_cost;
    target = ingress_words + words;
    ingress_on = 1;
    while (ingress_words < target)
      core_cycles(1);
    ingress_on = 0;
    ingress_rate_add = rate_add;
  endtask

  // The interface bounds a frame's time stamp, but not its commit when the
  // stream stops right behind it. Each silence therefore starts inside idle
  // frames, 16 rounds after the last frame and its alignment wait.
  task automatic idle_before_silence(int lag);
    int     last;
    longint last_round;
    ingress_on = 1;
    while (tx.queued() != 0)
      core_cycles(4);
    last       = model.frame_count - 1;
    last_round = round_of(model.frame[last].start_byte + 4 + model.frame[last].pli - 1);
    tx.push_idles(tx.position + longint'(lag + 32) * round_size);
    while (rounds_done <= last_round + ALIGN_ROUNDS + 16)
      core_cycles(1);
  endtask

  // Frames of PLI 64 to 400 with two thirds of their length in idle frames
  // behind each, so that at one request a cycle egress is never behind
  // and each frame leaves close to its due cycle
  task automatic feed_spaced(longint deadline);
    int length;
    while (cyc < deadline) begin
      while (tx.queued() < 3) begin
        length = rng.range(64, 400);
        void'(push_data(0, length));
        tx.push_idle_count((length + 4) / 6);
      end
      core_cycles(16);
    end
  endtask

  task automatic run_member_bursts();
    bit [7:0] members;
    int       lag;
    int       order;
    longint   deadline;
    members = 8'h30;
    lag     = MAX_SPREAD;
    void'($value$plusargs("ingress_members=%h", members));
    void'($value$plusargs("member_lag=%d", lag));
    watchdog_cycles = 100000;
    start_block();
    setup_flow(0, 1, 1500);
    setup_group(members, lag, 8'hFF);

    // Lags fall with the member index from lag to 0, and members send in
    // index order, so inside a slot the spread never passes lag.
    order = 0;
    for (int m = 0; m < 8; m++)
      if (members[m]) begin
        ingress_start[m] = ingress_count > 1 ? lag * (ingress_count - 1 - order) / (ingress_count - 1) : 0;
        order++;
      end
    ingress_fixed_order = 1;
    egress_mode         = 1;
    start_traffic();
    feed_spaced(cyc + 4000);

    for (int burst = 0; burst < BURST_COUNT; burst++) begin
      idle_before_silence(lag);
      deadline = cyc + BURST_SILENCE + BURST_ROUNDS * ingress_count;
      fork
        feed_spaced(deadline);
        silence_then_burst(BURST_SILENCE, BURST_ROUNDS * ingress_count);
      join
    end
    ingress_on = 1;
    stop_and_drain(20000);
    check_departures($sformatf("members 0x%02h, lag %0d", members, lag));
    finish_checks("member bursts");
  endtask
