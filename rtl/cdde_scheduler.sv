// ------------------------------------------------------------------
// cdde_scheduler.sv : per-flow queues, release choice and freeing
// ------------------------------------------------------------------

module cdde_scheduler #(
  parameter int FLOWS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // configuration and time base
  input  logic [17*FLOWS-1:0] cfg_flow_delay,
  input  logic [8*FLOWS-1:0]  cfg_flow_hold_n,
  input  logic [4*FLOWS-1:0]  cfg_flow_hold_k,
  input  logic [17*FLOWS-1:0] cfg_flow_hold_limit,
  output logic [19:0]         status_time,

  // commits from the frame writer
  input  logic                commit_valid,
  input  logic [7:0]          commit_index,
  input  logic [4:0]          commit_flow,
  input  logic [19:0]         commit_time,
  input  logic [7:0]          commit_words,

  // rings
  input  logic [8:0]          desc_claim_pointer,
  input  logic [11:0]         space_claim_pointer,
  output logic [8:0]          desc_free_pointer,
  output logic [11:0]         space_free_pointer,
  input  logic [8:0]          stale_count,

  // remapper
  input  logic                frame_request,
  output logic                frame_grant,
  output logic [7:0]          frame_index,
  input  logic                fetch_active,
  input  logic [7:0]          fetch_index,
  input  logic [10:0]         fetch_address,
  input  logic                fetch_done,

  // descriptor and link memories
  output logic                desc_sched_request,
  output logic [7:0]          desc_sched_index,
  input  logic                desc_sched_grant,
  input  logic [63:0]         desc_read_data,
  output logic                link_write,
  output logic [7:0]          link_write_address,
  output logic [15:0]         link_write_data,
  output logic                link_read,
  output logic [7:0]          link_read_address,
  input  logic [15:0]         link_read_data
);

  localparam int FLOW_BITS  = $clog2(FLOWS);
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (FLOWS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Room the ring rule leaves: free words of 2048 at least the frame's words plus 32.
  localparam logic [11:0] LEVEL_LIMIT = 12'd2016;

  // ------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_time <= 20'd0;
    else
      status_time <= status_time + 20'd1;
  end

  // ------------------------------------------------------------------
  // Per-flow state
  // ------------------------------------------------------------------

  logic [8:0]  count          [FLOWS];
  logic        time_valid     [FLOWS];
  logic        due            [FLOWS];
  logic        held_valid     [FLOWS];
  logic [8:0]  held_ahead     [FLOWS];
  logic [3:0]  held_later     [FLOWS];
  logic        held_expired   [FLOWS];
  logic        held_due       [FLOWS];

  // Each flow's words are loaded on the flow's own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [7:0]  head           [FLOWS];
  logic [7:0]  tail           [FLOWS];
  logic [7:0]  head_words     [FLOWS];
  logic [19:0] due_at         [FLOWS];
  logic [7:0]  held_index     [FLOWS];
  logic [7:0]  held_words     [FLOWS];
  logic [19:0] held_time      [FLOWS];
  logic [7:0]  hold_counter   [FLOWS];
  // verilator lint_on MULTIDRIVEN

  logic [8:0]  oldest;
  logic [11:0] level;
  logic [11:0] room;

  assign desc_free_pointer = oldest;

  // A pick is applied to the flow's state one cycle later, so the count it leaves is used meanwhile.
  logic                 pick_last;
  logic                 pick_last_held;
  logic [FLOW_BITS-1:0] pick_last_flow;
  logic                 pending      [FLOWS];
  logic                 queue_filled [FLOWS];
  logic                 held_ready   [FLOWS];
  logic                 queue_ready  [FLOWS];
  logic                 held_due_now [FLOWS];
  logic                 expired_now  [FLOWS];

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      logic [19:0] held_age;
      held_age           = status_time - held_time[flow];
      held_due_now[flow] = (held_age >= 20'(cfg_flow_delay[17 * flow +: 17]));
      expired_now[flow]  = (held_age >= 20'(cfg_flow_hold_limit[17 * flow +: 17]));
      pending[flow]      = pick_last && !pick_last_held && (pick_last_flow == FLOW_BITS'(flow));
      queue_filled[flow] = (count[flow] > {8'd0, pending[flow]});
      held_ready[flow]   = held_valid[flow] && (held_ahead[flow] == 9'd0) && held_due[flow] &&
                           ((held_later[flow] >= cfg_flow_hold_k[4 * flow +: 4]) || held_expired[flow]);
      queue_ready[flow]  = queue_filled[flow] && time_valid[flow] && due[flow];
    end
  end

  // ------------------------------------------------------------------
  // Release check stage 1
  // ------------------------------------------------------------------

  logic       check_eligible [FLOWS];
  logic       check_pending  [FLOWS];
  logic [7:0] check_distance [FLOWS];
  logic       check_fits     [FLOWS];
  logic       check_held     [FLOWS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        check_eligible[flow] <= 1'b0;
        check_pending[flow]  <= 1'b0;
        check_distance[flow] <= 8'd0;
        check_fits[flow]     <= 1'b0;
        check_held[flow]     <= 1'b0;
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        logic [7:0] index;
        logic [7:0] words;
        index                = held_ready[flow] ? held_index[flow] : head[flow];
        words                = held_ready[flow] ? held_words[flow] : head_words[flow];
        check_eligible[flow] <= held_ready[flow] || queue_ready[flow];
        check_pending[flow]  <= !held_ready[flow] && queue_filled[flow] && !time_valid[flow];
        check_distance[flow] <= index - oldest[7:0];
        check_fits[flow]     <= (index == oldest[7:0]) || ({4'd0, words} <= room);
        check_held[flow]     <= held_ready[flow];
      end
    end
  end

  // ------------------------------------------------------------------
  // Oldest eligible head: groups of four, then across groups
  // ------------------------------------------------------------------

  // Distances of different descriptors differ, so the order between two candidates is
  // one compare. Each stage compares all pairs at once and selects with the order bits.
  // A head whose timestamp is still being read may be the oldest due frame, so it holds
  // the choice. A candidate is valid, pending, distance, index, flow, fits, held.
  localparam int C_HELD    = 0;
  localparam int C_FITS    = 1;
  localparam int C_FLOW    = 2;
  localparam int C_INDEX   = C_FLOW + FLOW_BITS;
  localparam int C_DIST    = C_INDEX + 8;
  localparam int C_PENDING = C_DIST + 8;
  localparam int C_VALID   = C_PENDING + 1;
  localparam int C_BITS    = C_VALID + 1;

  logic                 pick;
  logic                 pick_queue;
  logic [FLOW_BITS-1:0] pick_flow;
  logic [7:0]           pick_index;
  logic [3:0]           recent_pick;
  logic [FLOW_BITS-1:0] recent_flow [3];
  logic [C_BITS-1:0]    flow_candidate [FLOWS];
  logic [C_BITS-1:0]    group_next     [GROUPS];
  logic [C_BITS-1:0]    group_best     [GROUPS];
  logic                 group_order    [GROUPS][GROUPS];
  logic                 group_older    [GROUPS][GROUPS];

  // A flow picked in the last three cycles still shows its released head here, so it sits out.
  function automatic logic recently_picked(input int flow);
    for (int age = 0; age < 3; age++)
      if (recent_pick[age] && (recent_flow[age] == FLOW_BITS'(flow)))
        return 1'b1;
    return 1'b0;
  endfunction

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++)
      flow_candidate[flow] = {(check_eligible[flow] || check_pending[flow]) && !recently_picked(flow),
                              check_pending[flow], check_distance[flow],
                              check_held[flow] ? held_index[flow] : head[flow], FLOW_BITS'(flow),
                              check_fits[flow], check_held[flow]};
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        int          flow;
        logic        oldest_here;
        logic [7:0]  distance;
        flow        = GROUP_SIZE * group + member;
        oldest_here = 1'b0;
        if (flow < FLOWS) begin
          oldest_here = flow_candidate[flow][C_VALID];
          distance    = flow_candidate[flow][C_DIST +: 8];
          for (int other = 0; other < GROUP_SIZE; other++) begin
            if (GROUP_SIZE * group + other < FLOWS) begin
              if ((other > member) && flow_candidate[GROUP_SIZE * group + other][C_VALID] &&
                  !(distance < flow_candidate[GROUP_SIZE * group + other][C_DIST +: 8]))
                oldest_here = 1'b0;
              if ((other < member) && flow_candidate[GROUP_SIZE * group + other][C_VALID] &&
                  (flow_candidate[GROUP_SIZE * group + other][C_DIST +: 8] < distance))
                oldest_here = 1'b0;
            end
          end
          if (oldest_here)
            group_next[group] = group_next[group] | flow_candidate[flow];
        end
      end
    end
    for (int group = 0; group < GROUPS; group++)
      for (int other = 0; other < GROUPS; other++)
        group_order[group][other] = (other > group) &&
                                    (group_next[group][C_DIST +: 8] < group_next[other][C_DIST +: 8]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_best[group] <= '0;
        for (int other = 0; other < GROUPS; other++)
          group_older[group][other] <= 1'b0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_best[group] <= group_next[group];
        for (int other = 0; other < GROUPS; other++)
          group_older[group][other] <= group_order[group][other];
      end
    end
  end

  logic [C_BITS-1:0]    winner;
  logic                 winner_valid;
  logic                 winner_pending;
  logic [7:0]           winner_distance;
  logic [7:0]           winner_index;
  logic [FLOW_BITS-1:0] winner_flow;
  logic                 winner_fits;
  logic                 winner_held;

  always_comb begin
    winner = '0;
    for (int group = 0; group < GROUPS; group++) begin
      logic oldest_here;
      oldest_here = group_best[group][C_VALID];
      for (int other = 0; other < GROUPS; other++) begin
        if ((other > group) && group_best[other][C_VALID] && !group_older[group][other])
          oldest_here = 1'b0;
        if ((other < group) && group_best[other][C_VALID] && group_older[other][group])
          oldest_here = 1'b0;
      end
      if (oldest_here)
        winner = winner | group_best[group];
    end
  end

  assign winner_valid    = winner[C_VALID];
  assign winner_pending  = winner[C_PENDING];
  assign winner_distance = winner[C_DIST +: 8];
  assign winner_index    = winner[C_INDEX +: 8];
  assign winner_flow     = winner[C_FLOW +: FLOW_BITS];
  assign winner_fits     = winner[C_FITS];
  assign winner_held     = winner[C_HELD];

  // ------------------------------------------------------------------
  // Link walk
  // ------------------------------------------------------------------

  logic                 walk_first;
  logic [FLOW_BITS-1:0] walk_first_flow;
  logic                 walk_first_bypass;
  logic [15:0]          walk_first_data;
  logic                 walk_second;
  logic [FLOW_BITS-1:0] walk_second_flow;
  logic                 walk_second_bypass;
  logic [15:0]          walk_second_data;
  logic                 walk_second_live;
  logic                 walk_second_zero;
  logic                 walk_second_held;
  logic [15:0]          walk_entry;
  logic [7:0]           walk_distance;
  logic                 walk_fits;
  logic                 walk_continue;
  logic [FLOWS-1:0]     delay_zero;

  // The walked frame becomes its flow's head as the walk enters its second stage, so the
  // flow's delay at that edge decides whether the walk may grant it at once.
  always_comb
    for (int flow = 0; flow < FLOWS; flow++)
      delay_zero[flow] = (cfg_flow_delay[17 * flow +: 17] == 17'd0);

  // Entry of the released frame: bits 7:0 the next frame of the flow, 15:8 its length in words.
  assign walk_entry    = walk_second_bypass ? walk_second_data : link_read_data;
  assign walk_distance = walk_entry[7:0] - oldest[7:0];
  assign walk_fits     = (walk_entry[7:0] == oldest[7:0]) || ({4'd0, walk_entry[15:8]} <= room);

  // A zero-delay flow is due at once, so its next frame can leave two cycles after the last.
  // The winner's distance can be two cycles older than the walk's, so a winner of the walked
  // flow, which is the walked frame itself, is matched by its flow.
  assign walk_continue = walk_second && walk_second_live && walk_second_zero && !walk_second_held &&
                         (!winner_valid || (walk_distance < winner_distance) || (winner_flow == walk_second_flow));

  // ------------------------------------------------------------------
  // Choice and grant
  // ------------------------------------------------------------------

  logic choose;
  logic chosen_fits;
  logic chosen_held;
  logic walk_wait;
  logic walk_held;

  // A walk of a zero-delay flow waits for the next request, so that frames of such a flow
  // follow each other without waiting for the head's release check. The next link read or a
  // held frame of the flow ends the wait. The cycle after a pick has its grant, so no pick
  // reads the ended walk. The walk moves the head and clears its due flag only in its first
  // cycle, since a head read may set the flag while the walk waits.
  assign walk_wait = walk_second && walk_second_live && walk_second_zero && !walk_second_held && !walk_first &&
                     !held_valid[walk_second_flow];

  assign choose      = frame_request && !frame_grant;
  assign chosen_fits = walk_continue ? walk_fits : winner_fits;
  assign chosen_held = !walk_continue && winner_held;

  // Other than a walk that continues, a choice waits until the last pick shows in the heads.
  assign pick        = choose && chosen_fits &&
                       (walk_continue || (winner_valid && !winner_pending && (recent_pick == 4'd0)));
  assign pick_queue  = pick && !chosen_held;
  assign pick_flow   = walk_continue ? walk_second_flow : winner_flow;
  assign pick_index  = walk_continue ? walk_entry[7:0] : winner_index;

  // The two-to-one choice and the write bypass feed B_ADDR straight from the capture register.
  assign link_read_address = pick_index;
  assign link_read         = pick_queue && !(link_write && (link_write_address == pick_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_grant        <= 1'b0;
      frame_index        <= 8'd0;
      pick_last          <= 1'b0;
      pick_last_held     <= 1'b0;
      pick_last_flow     <= '0;
      recent_pick        <= 4'd0;
      for (int age = 0; age < 3; age++)
        recent_flow[age] <= '0;
      walk_held          <= 1'b0;
      walk_first         <= 1'b0;
      walk_first_flow    <= '0;
      walk_first_bypass  <= 1'b0;
      walk_first_data    <= 16'd0;
      walk_second        <= 1'b0;
      walk_second_flow   <= '0;
      walk_second_bypass <= 1'b0;
      walk_second_data   <= 16'd0;
      walk_second_live   <= 1'b0;
      walk_second_zero   <= 1'b0;
      walk_second_held   <= 1'b0;
    end else begin
      frame_grant        <= pick;
      pick_last          <= pick;
      pick_last_held     <= chosen_held;
      pick_last_flow     <= pick_flow;
      recent_pick        <= {recent_pick[2:0], pick};
      recent_flow[0]     <= pick_flow;
      recent_flow[1]     <= recent_flow[0];
      recent_flow[2]     <= recent_flow[1];
      walk_held          <= walk_wait;
      walk_first         <= pick_queue;
      walk_first_flow    <= pick_flow;
      walk_first_bypass  <= link_write && (link_write_address == pick_index);
      walk_first_data    <= link_write_data;
      if (!walk_wait) begin
        walk_second        <= walk_first;
        walk_second_flow   <= walk_first_flow;
        walk_second_bypass <= walk_first_bypass;
        walk_second_data   <= walk_first_data;
        walk_second_live   <= queue_filled[walk_first_flow];
        walk_second_zero   <= delay_zero[walk_first_flow];
        walk_second_held   <= held_valid[walk_first_flow];
      end
      if (pick)
        frame_index <= pick_index;
    end
  end

  // ------------------------------------------------------------------
  // Commits: registered, then enqueued or held
  // ------------------------------------------------------------------

  logic                 arrival_valid;
  logic [7:0]           arrival_index;
  logic [FLOW_BITS-1:0] commit_slot;
  logic [19:0]          arrival_time;
  logic [7:0]           arrival_words;
  logic [7:0]           commit_hold_n;
  logic [16:0]          commit_delay;
  logic [16:0]          commit_limit;
  logic                 commit_hit;
  logic [7:0]           commit_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid     <= 1'b0;
      arrival_index     <= 8'd0;
      commit_slot       <= '0;
      arrival_time      <= 20'd0;
      arrival_words     <= 8'd0;
      commit_hold_n     <= 8'd0;
      commit_delay      <= 17'd0;
      commit_limit      <= 17'd0;
      commit_hit        <= 1'b0;
      commit_count_next <= 8'd0;
    end else begin
      arrival_valid     <= commit_valid;
      arrival_index     <= commit_index;
      commit_slot       <= commit_flow[FLOW_BITS-1:0];
      arrival_time      <= commit_time;
      arrival_words     <= commit_words;
      commit_hold_n     <= cfg_flow_hold_n[8 * commit_flow[FLOW_BITS-1:0] +: 8];
      commit_delay      <= cfg_flow_delay[17 * commit_flow[FLOW_BITS-1:0] +: 17];
      commit_limit      <= cfg_flow_hold_limit[17 * commit_flow[FLOW_BITS-1:0] +: 17];
      // A flow's counter moves only with its own commits, which are many cycles apart.
      commit_count_next <= hold_counter[commit_flow[FLOW_BITS-1:0]] + 8'd1;
      commit_hit        <= (cfg_flow_hold_n[8 * commit_flow[FLOW_BITS-1:0] +: 8] != 8'd0) &&
                           (hold_counter[commit_flow[FLOW_BITS-1:0]] + 8'd1 >=
                            cfg_flow_hold_n[8 * commit_flow[FLOW_BITS-1:0] +: 8]);
    end
  end

  logic                 commit_hold;
  logic                 commit_link;
  logic [19:0]          commit_age;
  logic                 commit_stale;
  logic                 commit_due;
  logic                 commit_expired;
  logic [19:0]          commit_due_at;
  logic [8:0]           commit_ahead;

  assign commit_age     = status_time - arrival_time;
  // A timestamp may have wrapped only when it is loaded, so stale marking is checked there. Once
  // loaded, a due time is met by its equality with the time base within one wrap.
  assign commit_stale   = ({1'b0, arrival_index - oldest[7:0]} < stale_count);
  assign commit_due     = (commit_age >= 20'(commit_delay)) || commit_stale;
  assign commit_expired = (commit_age >= 20'(commit_limit)) || commit_stale;
  assign commit_due_at    = arrival_time + 20'(commit_delay);
  assign commit_ahead     = count[commit_slot] - {8'd0, pending[commit_slot]};
  assign commit_hold    = arrival_valid && commit_hit &&
                          !(held_valid[commit_slot] &&
                            !(pick_last && pick_last_held && (pick_last_flow == commit_slot)));
  assign commit_link    = arrival_valid && !commit_hold && queue_filled[commit_slot];

  assign link_write         = commit_link;
  assign link_write_address = tail[commit_slot];
  assign link_write_data    = {arrival_words, arrival_index};

  // ------------------------------------------------------------------
  // Head timestamps and free pointer reads
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_WAIT,
    READ_DATA
  } read_state_t;

  read_state_t          read_state;
  logic                 read_space;
  logic                 space_wanted;
  logic                 space_passed;
  logic                 head_start;
  logic [7:0]           fetched_index;
  logic [10:0]          fetched_end;
  logic [FLOW_BITS-1:0] read_flow;
  logic [FLOW_BITS-1:0] served_flow;
  logic                 space_stale;
  logic                 oldest_in_use;
  logic                 oldest_left;
  logic                 oldest_fetching;
  // Each bank of left is written on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [255:0]         left;
  // verilator lint_on MULTIDRIVEN
  logic [FLOWS-1:0]     need;
  logic                 need_any;
  logic [FLOW_BITS-1:0] need_flow;
  logic [19:0]          read_age;
  logic [16:0]          read_delay;
  logic                 read_due;
  logic [19:0]          read_due_at;

  assign oldest_in_use      = (oldest != desc_claim_pointer);
  assign oldest_left        = left[oldest[7:0]];
  assign oldest_fetching    = fetch_active && (fetch_index == oldest[7:0]);
  assign desc_sched_request = (read_state == READ_REQUEST);
  // The frame under the oldest descriptor may still be in the writer, so the end of the
  // last freed frame is read instead of the oldest frame's start.
  assign space_wanted       = space_stale && oldest_in_use && !oldest_left && !oldest_fetching &&
                              (fetched_index != oldest[7:0] - 8'd1);

  // A head read goes first, since a flow with a delay waits for it before its next grant.
  // A read of freed space gives way to one head read at most, also once it has been asked
  // for, as long as its data are not yet taken.
  assign head_start = need_any &&
                      (((read_state == READ_IDLE) && !(space_wanted && space_passed)) ||
                       (((read_state == READ_REQUEST) || (read_state == READ_WAIT)) && read_space && !space_passed));
  assign read_age           = status_time - desc_read_data[41:22];
  assign read_due_at        = desc_read_data[41:22] + 20'(read_delay);
  assign read_due           = (read_age >= 20'(read_delay)) ||
                              ({1'b0, desc_sched_index - oldest[7:0]} < stale_count);

  // Round-robin over flows whose head needs its timestamp. A flow whose link read is in flight
  // still shows its released head and waits. Once the link entry is read, the new head is
  // read from it, a cycle ahead of the head register. Such a read can end in the first cycle
  // of the next walk, when that head has already left, so a read ending there is dropped.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++)
      need[flow] = queue_filled[flow] && !time_valid[flow] &&
                   !(walk_first && (walk_first_flow == FLOW_BITS'(flow))) &&
                   !(walk_second && !walk_second_live && (walk_second_flow == FLOW_BITS'(flow)));
    need_any  = 1'b0;
    need_flow = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (need[flow]) begin
        need_any  = 1'b1;
        need_flow = FLOW_BITS'(flow);
      end
    end
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (need[flow] && (FLOW_BITS'(flow) > served_flow))
        need_flow = FLOW_BITS'(flow);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state       <= READ_IDLE;
      read_space       <= 1'b0;
      space_passed     <= 1'b0;
      read_flow        <= '0;
      read_delay       <= 17'd0;
      served_flow      <= '0;
      desc_sched_index <= 8'd0;
    end else begin
      read_delay <= cfg_flow_delay[17 * read_flow +: 17];
      if (head_start) begin
        read_state       <= READ_REQUEST;
        read_space       <= 1'b0;
        space_passed     <= space_wanted || (read_state != READ_IDLE);
        read_flow        <= need_flow;
        served_flow      <= need_flow;
        desc_sched_index <= (walk_second && walk_second_live && (walk_second_flow == need_flow)) ?
                            walk_entry[7:0] : head[need_flow];
      end else begin
        case (read_state)
          READ_IDLE:
            if (space_wanted) begin
              read_state       <= READ_REQUEST;
              read_space       <= 1'b1;
              space_passed     <= 1'b0;
              desc_sched_index <= oldest[7:0] - 8'd1;
            end
          READ_REQUEST:
            if (desc_sched_grant)
              read_state <= READ_WAIT;
          READ_WAIT:
            read_state <= READ_DATA;
          default:
            read_state <= READ_IDLE;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Freeing in arrival order
  // ------------------------------------------------------------------

  logic [10:0] freed_end;

  assign freed_end = desc_read_data[10:0] + 11'((12'(desc_read_data[21:11]) + 12'd7) >> 3);

  function automatic logic [11:0] advance(input logic [11:0] pointer, input logic [10:0] address);
    return pointer + {1'b0, address - pointer[10:0]};
  endfunction

  // End of the last frame fetched. A freed descriptor has always been fetched, so where the
  // last one freed is this frame, the space up to its end is returned without a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_index <= 8'd0;
      fetched_end   <= 11'd0;
    end else if (fetch_done) begin
      fetched_index <= fetch_index;
      fetched_end   <= fetch_address;
    end
  end

  // The sweep frees at most one descriptor a cycle, which the stale counters rely on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest             <= 9'd0;
      space_free_pointer <= 12'd0;
      space_stale        <= 1'b0;
      level              <= 12'd0;
      room               <= 12'd0;
    end else begin
      level <= space_claim_pointer - space_free_pointer;
      room  <= (level <= LEVEL_LIMIT) ? LEVEL_LIMIT - level : 12'd0;

      if (oldest_in_use && oldest_left) begin
        oldest      <= oldest + 9'd1;
        space_stale <= 1'b1;
      end else if (oldest_in_use && oldest_fetching) begin
        space_free_pointer <= advance(space_free_pointer, fetch_address);
        space_stale        <= 1'b0;
      end else if (space_stale && !oldest_in_use) begin
        space_free_pointer <= space_claim_pointer;
        space_stale        <= 1'b0;
      end else if (space_stale && (fetched_index == oldest[7:0] - 8'd1)) begin
        space_free_pointer <= advance(space_free_pointer, fetched_end);
        space_stale        <= 1'b0;
      end else if (space_stale && (read_state == READ_DATA) && read_space &&
                   (desc_sched_index == oldest[7:0] - 8'd1)) begin
        space_free_pointer <= advance(space_free_pointer, freed_end);
        space_stale        <= 1'b0;
      end
    end
  end

  // Fetched frames, in banks of 16 descriptors. A bank is clocked when the fetch or the
  // sweep points into it. The sweep's term leaves out oldest_left, a 256-to-1 select, and
  // keeps the bank under the oldest descriptor clocked while any descriptor is in use.
  logic [15:0] left_clk;

  for (genvar bank = 0; bank < 16; bank++) begin : g_left
    cdde_clock_gate left_gate (
      .clk         (clk),
      .enable      ((fetch_done && (fetch_index[7:4] == 4'(bank))) ||
                    (oldest_in_use && (oldest[7:4] == 4'(bank)))),
      .test_enable (scan_en),
      .gated_clk   (left_clk[bank])
    );

    always_ff @(posedge left_clk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        left[16 * bank +: 16] <= '0;
      end else begin
        for (int entry = 0; entry < 16; entry++) begin
          if (fetch_done && (fetch_index == 8'(16 * bank + entry)))
            left[16 * bank + entry] <= 1'b1;
          if (oldest_in_use && oldest_left && (oldest[7:0] == 8'(16 * bank + entry)))
            left[16 * bank + entry] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Per-flow queue and hold words
  // ------------------------------------------------------------------

  // The wide per-flow words load only on a commit, a link walk or a head
  // read of their flow, so each flow's words are behind a clock gate. The
  // flags and counts beside them change as time passes and stay free.
  logic [FLOWS-1:0] head_read;
  logic [FLOWS-1:0] flow_clk;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow_words
    logic committed;
    logic enqueued;
    logic walked;
    logic read_here;

    assign committed       = arrival_valid && (commit_slot == FLOW_BITS'(flow));
    assign enqueued        = committed && !commit_hold;
    assign walked          = walk_second && walk_second_live && !walk_held && (walk_second_flow == FLOW_BITS'(flow));
    assign read_here       = (read_state == READ_DATA) && (read_flow == FLOW_BITS'(flow));
    assign head_read[flow] = read_here && !read_space && (head[flow] == desc_sched_index) && !time_valid[flow] &&
                             !pending[flow] && !walked;

    cdde_clock_gate words_gate (
      .clk         (clk),
      .enable      (committed || walked || read_here),
      .test_enable (scan_en),
      .gated_clk   (flow_clk[flow])
    );

    always_ff @(posedge flow_clk[flow] or negedge rst_n) begin
      if (!rst_n) begin
        head[flow]         <= 8'd0;
        tail[flow]         <= 8'd0;
        head_words[flow]   <= 8'd0;
        due_at[flow]       <= 20'd0;
        held_index[flow]   <= 8'd0;
        held_words[flow]   <= 8'd0;
        held_time[flow]    <= 20'd0;
        hold_counter[flow] <= 8'd0;
      end else begin
        if (enqueued)
          tail[flow] <= arrival_index;
        if (enqueued && !queue_filled[flow]) begin
          head[flow]       <= arrival_index;
          head_words[flow] <= arrival_words;
          due_at[flow]     <= commit_due_at;
        end
        if (head_read[flow])
          due_at[flow] <= read_due_at;
        if (walked) begin
          head[flow]       <= walk_entry[7:0];
          head_words[flow] <= walk_entry[15:8];
        end
        if (committed && (commit_hold_n != 8'd0))
          hold_counter[flow] <= commit_hit ? 8'd0 : commit_count_next;
        if (committed && commit_hold) begin
          held_index[flow] <= arrival_index;
          held_words[flow] <= arrival_words;
          held_time[flow]  <= arrival_time;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Per-flow updates
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        count[flow]          <= 9'd0;
        time_valid[flow]     <= 1'b0;
        due[flow]            <= 1'b0;
        held_valid[flow]     <= 1'b0;
        held_ahead[flow]     <= 9'd0;
        held_later[flow]     <= 4'd0;
        held_expired[flow]   <= 1'b0;
        held_due[flow]       <= 1'b0;
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        logic released;
        logic released_held;
        logic committed;
        logic enqueued;
        released      = pending[flow];
        released_held = pick_last && pick_last_held && (pick_last_flow == FLOW_BITS'(flow));
        committed     = arrival_valid && (commit_slot == FLOW_BITS'(flow));
        enqueued      = committed && !commit_hold;

        // Queue and due flag
        count[flow] <= count[flow] - {8'd0, released} + {8'd0, enqueued};
        if (time_valid[flow] && (status_time == due_at[flow]))
          due[flow] <= 1'b1;
        if (enqueued && !queue_filled[flow]) begin
          time_valid[flow] <= 1'b1;
          due[flow]        <= commit_due;
        end
        if (head_read[flow]) begin
          time_valid[flow] <= 1'b1;
          due[flow]        <= due[flow] || read_due;
        end
        if (released) begin
          time_valid[flow] <= 1'b0;
          due[flow]        <= 1'b0;
        end
        if (walk_second && walk_second_live && !walk_held && (walk_second_flow == FLOW_BITS'(flow)))
          due[flow] <= 1'b0;

        // One-in-N hold
        if (released_held)
          held_valid[flow] <= 1'b0;
        if (committed && commit_hold) begin
          held_valid[flow]     <= 1'b1;
          held_ahead[flow]     <= commit_ahead;
          held_later[flow]     <= 4'd0;
          held_expired[flow]   <= commit_expired;
          held_due[flow]       <= commit_due;
        end else if (held_valid[flow]) begin
          // The held frame's age is checked in every cycle, within one wrap of its arrival.
          if (expired_now[flow])
            held_expired[flow] <= 1'b1;
          if (held_due_now[flow])
            held_due[flow] <= 1'b1;
          if (released) begin
            if (held_ahead[flow] != 9'd0)
              held_ahead[flow] <= held_ahead[flow] - 9'd1;
            else if (held_later[flow] != 4'd15)
              held_later[flow] <= held_later[flow] + 4'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  link_reads_spaced : assert property (@(posedge clk) disable iff (!rst_n)
    !(pick_queue && walk_first && (pick_flow == walk_first_flow)));

  link_walk_loop : assert property (@(posedge clk) disable iff (!rst_n)
    !(pick_queue && walk_second && (pick_flow == walk_second_flow)) || (pick_index == walk_entry[7:0]));

  commit_head_clash : assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_second && walk_second_live && arrival_valid && !commit_hold && (commit_slot == walk_second_flow) &&
      !queue_filled[commit_slot]));

endmodule
