// ------------------------------------------------------------------
// cdde_tb_delay_runs.svh : flow delay written while frames are stored
// ------------------------------------------------------------------

  localparam int RAISED_DELAY     = 12437;
  localparam int QUEUED_FRAMES    = 26;
  localparam int WRITE_AFTER      = 80;
  localparam int WRITE_LIMIT      = 120;
  localparam int JUDGED_FROM      = 15;
  localparam int RANDOM_CYCLES    = 600000;
  localparam int RANDOM_DELAY_MAX = 6000;

  // Frames first to last whose delay range is exactly value (any single
  // value if value is negative), and frames whose range holds more than one
  function automatic void count_delay_ranges(int first, int last, int value, output int exact,
                                             output int wide);
    int low;
    int high;
    exact = 0;
    wide  = 0;
    for (int i = first; i <= last; i++) begin
      model.delay_range(i, low, high);
      if (low != high)
        wide++;
      else if (value < 0 || low == value)
        exact++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Delay raised while a zero-delay flow drains
  // ----------------------------------------------------------------

  // Flow 0 at delay 0 stores QUEUED_FRAMES frames while the egress enable
  // is clear. WRITE_AFTER cycles after the enable is set, FLOW_DELAY is
  // raised to RAISED_DELAY, and every frame that becomes head after the
  // write must wait for its arrival plus the new delay (interface 5.2).
  //
  // A frame chosen during the pause has its header within the bytes held
  // ahead, which the mapper takes within a few dozen cycles of the enable,
  // so its choice bound lies well before the write.
  //
  // The run must also show that the frames were judged at the new delay.
  // Batch frame j has j - 2 frames of at least 68 bytes between the start
  // of the round current at the enable and the header of the frame ahead
  // of it. That frame's choice bound is the first request of the round
  // holding the byte 192 bytes before its header (at most 32 bytes later
  // than the round's start), less 32 cycles. The mapper takes at most 4
  // bytes a cycle, so the bound lies at least
  // (68 (j - 2) - 192 - 32) / 4 - 32 = 17 (j - 2) - 88 cycles after the
  // enable. With the write complete within WRITE_LIMIT = 120 cycles,
  // every frame from j = 15 on must count at the new delay.
  task automatic delay_raised_in_drain();
    int     first;
    int     last;
    int     exact;
    int     wide;
    longint enabled;
    longint written;
    longint deadline;

    first = model.frame_count;
    for (int i = 0; i < QUEUED_FRAMES; i++)
      void'(push_data(0, rng.range(64, 400)));
    last = model.frame_count - 1;
    while (model.frame[last].t_commit_late < 0 || cyc <= model.frame[last].t_commit_late)
      core_cycles(16);

    // Requests start again with a whole round
    egress_on = 0;
    core_cycles(SLOT_LATENCY + 2);
    reg_write(A_CONTROL, 32'h3);
    dut_egress_enable   = 1;
    egress_order_length = 0;
    egress_order_index  = 0;
    egress_on           = 1;
    enabled             = cyc;

    core_cycles(WRITE_AFTER);
    reg_write(A_FLOW_DELAY, 32'(RAISED_DELAY));
    written = cyc;
    if (written - enabled > WRITE_LIMIT)
      fail($sformatf("bench: delay write completed %0d cycles after the enable, %0d allowed",
                     written - enabled, WRITE_LIMIT));

    deadline = cyc + RAISED_DELAY + 20000;
    while (!model.frame[last].finished && cyc < deadline)
      core_cycles(16);
    count_delay_ranges(first, last, RAISED_DELAY, exact, wide);
    $display("DELAY raised to %0d at cycle %0d, egress enabled at %0d: of %0d stored frames %0d held to the new delay, %0d to the smaller of both",
             RAISED_DELAY, written, enabled, QUEUED_FRAMES, exact, wide);
    count_delay_ranges(first + JUDGED_FROM - 1, last, RAISED_DELAY, exact, wide);
    if (exact != last - first - JUDGED_FROM + 2)
      fail($sformatf("bench: %0d of frames %0d to %0d held to the new delay, expected all",
                     exact, first + JUDGED_FROM - 1, last));
  endtask

  // ----------------------------------------------------------------
  // Random delay writes during traffic
  // ----------------------------------------------------------------

  // Frames of four flows come in runs of one to four frames of a flow,
  // each followed by idle frames of 30% of its length, and egress asks at
  // the ingress rate. Stored frames of a flow then often become head one
  // after another while its delay is written. A frame dropped for space
  // fails the run on DROP_SPACE, and the ring's peak is printed.
  task automatic random_delay_writes(longint cycles);
    longint deadline;
    int     flow;
    int     length;
    int     writes;
    int     first;
    int     exact;
    int     wide;
    first    = model.frame_count;
    writes   = 0;
    deadline = cyc + cycles;
    fork
      while (cyc < deadline) begin
        while (tx.queued() < 3) begin
          flow = rng.range(0, 3);
          for (int k = rng.range(1, 4); k > 0; k--) begin
            length = rng.range(64, 2000);
            void'(push_data(flow, length));
            tx.push_idle_count((length + 4) * 3 / 40);
          end
        end
        core_cycles(16);
      end
      while (cyc < deadline) begin
        core_cycles(rng.range(100, 3000));
        reg_write(A_FLOW_DELAY + 12'(16 * rng.range(0, 3)),
                  rng.chance(30) ? 32'h0 : 32'(rng.range(1, RANDOM_DELAY_MAX)));
        writes++;
      end
    join
    stop_and_drain(RANDOM_DELAY_MAX + 20000);
    count_delay_ranges(first, model.frame_count - 1, -1, exact, wide);
    $display("DELAY %0d writes in %0d cycles: of %0d frames %0d held to one delay, %0d to the smallest of several",
             writes, cycles, model.frame_count - first, exact, wide);
  endtask

  task automatic run_delay_write();
    watchdog_cycles = RANDOM_CYCLES + 100000;
    start_block();
    setup_flow(0, 1, 0);

    // Member m at sequence number m on both sides
    ingress_setup(8'hFF, 40);
    for (int m = 0; m < 8; m++)
      ingress_sq[m] = m;
    egress_mask       = 8'hFF;
    egress_sq_written = sq_in_member_order(8'hFF);
    reg_write(A_EGRESS_SQ, 32'(egress_sq_written));
    reg_write(A_EGRESS_MEMBERS, 32'hFF);
    reg_write(A_INGRESS_MEMBERS, 32'hFF);
    model.counter[C_REALIGNMENTS]++;

    // Ingress on, egress enable clear, then one request a cycle
    egress_mode = 1;
    reg_write(A_CONTROL, 32'h1);
    egress_group(egress_mask, egress_sq_written, 0);
    ingress_on = 1;
    egress_on  = 1;
    wait_sync();
    push_sync();
    delay_raised_in_drain();
    stop_and_drain(20000);

    egress_mode = 0;
    for (int f = 0; f < 4; f++)
      setup_flow(f, 1, rng.range(0, RANDOM_DELAY_MAX));
    random_delay_writes(RANDOM_CYCLES);
    print_ring_peak("delay write");
    finish_checks("delay write");
  endtask
