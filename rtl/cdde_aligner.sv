// ------------------------------------------------------------------
// cdde_aligner.sv : member buffers, positions and realignment
// ------------------------------------------------------------------

module cdde_aligner (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           in_valid,
  input  logic [2:0]     in_member,
  input  logic [11:0]    in_mfi,
  input  logic [7:0]     in_sq,
  input  logic [31:0]    in_data,

  input  logic           cfg_ingress_enable,
  input  logic [7:0]     cfg_ingress_members,
  input  logic           cfg_realign,
  output logic           status_aligned,
  output logic           status_sq_invalid,
  output logic           event_realign,

  output logic [127:0]   buf_rdata,
  output logic           buf_rvalid,
  output logic [3:0]     buf_rmask,
  output logic [3:0]     buf_rodd,
  output logic           buf_rlast,
  output logic           buf_restart,
  output logic [3:0]     group_size,
  output logic [23:0]    sq_member
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [21:0] LAST_POSITION = 22'd2396159;
  localparam logic [9:0]  LAST_INDEX    = 10'd584;
  localparam logic [7:0]  HELD_LIMIT    = 8'd224;
  localparam logic [11:0] MAX_SPREAD    = 12'd187;
  localparam logic [11:0] READ_AHEAD    = 12'd4;
  localparam logic [2:0]  SETTLE_CYCLES = 3'd5;

  // ------------------------------------------------------------------
  // Group configuration
  // ------------------------------------------------------------------

  logic [7:0] enabled;
  logic [1:0] enabled_history;
  logic       two_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled         <= '0;
      enabled_history <= '0;
      group_size      <= '0;
      two_phase       <= 1'b0;
    end else begin
      enabled         <= cfg_ingress_members;
      enabled_history <= {enabled_history[0], cfg_ingress_members != enabled};
      group_size      <= 4'(cfg_ingress_members[0]) + 4'(cfg_ingress_members[1])
                       + 4'(cfg_ingress_members[2]) + 4'(cfg_ingress_members[3])
                       + 4'(cfg_ingress_members[4]) + 4'(cfg_ingress_members[5])
                       + 4'(cfg_ingress_members[6]) + 4'(cfg_ingress_members[7]);
      two_phase       <= (cfg_ingress_members[0] && cfg_ingress_members[1])
                       || (cfg_ingress_members[2] && cfg_ingress_members[3])
                       || (cfg_ingress_members[4] && cfg_ingress_members[5])
                       || (cfg_ingress_members[6] && cfg_ingress_members[7]);
    end
  end

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic        in_valid_q;
  logic [2:0]  in_member_q;
  logic [11:0] in_mfi_q;
  logic [7:0]  in_sq_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_member_q <= in_member;
    in_mfi_q    <= in_mfi;
    in_sq_q     <= in_sq;
    in_data_q   <= in_data;
  end

  // ------------------------------------------------------------------
  // Frame base position
  // ------------------------------------------------------------------

  logic        take_valid;
  logic        store_valid;
  logic        ingress_enabled;
  logic        ingress_stop;
  logic [2:0]  take_member;
  logic [11:0] take_mfi;
  logic [11:0] take_mfi_prev;
  logic [21:0] take_base;
  logic [7:0]  take_sq;
  logic [31:0] take_data;
  logic        take_data_clk;

  // Every word of an enabled member is taken, so that its member counts
  // positions on while the ingress enable is clear, and stored only while
  // the enable is set. The stop realigns one cycle after the enable falls,
  // in the first cycle that stores no word, so no word of the pause or
  // from before it counts as written after the realignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid      <= 1'b0;
      store_valid     <= 1'b0;
      ingress_enabled <= 1'b0;
      ingress_stop    <= 1'b0;
    end else begin
      take_valid      <= in_valid_q && enabled[in_member_q];
      store_valid     <= in_valid_q && cfg_ingress_enable && enabled[in_member_q];
      ingress_enabled <= cfg_ingress_enable;
      ingress_stop    <= ingress_enabled && !cfg_ingress_enable;
    end
  end

  // 585 = 512 + 64 + 8 + 1
  always_ff @(posedge clk) begin
    take_member   <= in_member_q;
    take_mfi      <= in_mfi_q;
    take_mfi_prev <= in_mfi_q - 12'd1;
    take_base     <= {in_mfi_q, 9'd0} + {3'd0, in_mfi_q, 6'd0} + {6'd0, in_mfi_q, 3'd0} + {9'd0, in_mfi_q};
    take_sq       <= in_sq_q;
  end

  cdde_clock_gate take_data_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (take_data_clk)
  );

  always_ff @(posedge take_data_clk)
    take_data <= in_data_q;

  // ------------------------------------------------------------------
  // Member state
  // ------------------------------------------------------------------

  // Each member's elements are written under that member's gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [11:0] member_mfi      [8];
  logic [9:0]  member_index    [8];
  logic [21:0] member_position [8];
  logic [7:0]  member_sq       [8];
  logic [7:0]  member_held     [8];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]  member_clk;
  logic [7:0]  member_seen;
  logic [7:0]  member_written;

  logic [7:0]  take;
  logic [7:0]  store;
  logic [7:0]  same_frame;
  logic [7:0]  continuous;
  logic [9:0]  next_index    [8];
  logic [21:0] next_position [8];

  logic        realign_now;
  logic        realign_early;
  logic        aligned;
  logic        position_loaded;
  logic        continuity_break;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      take[m]          = take_valid && (take_member == 3'(m));
      store[m]         = store_valid && (take_member == 3'(m));
      same_frame[m]    = member_seen[m] && (take_mfi == member_mfi[m]);
      continuous[m]    = same_frame[m] ? (member_index[m] != LAST_INDEX)
                                       : (member_mfi[m] == take_mfi_prev && member_index[m] == LAST_INDEX);
      next_index[m]    = !same_frame[m] ? 10'd0 : (member_index[m] == 10'd1023) ? member_index[m] : member_index[m] + 10'd1;
      next_position[m] = same_frame[m] ? member_position[m] + 22'd1 : take_base;
    end
  end

  // Member state, one gate per member
  for (genvar m = 0; m < 8; m++) begin : member_state
    cdde_clock_gate member_gate (
      .clk         (clk),
      .enable      (take[m] || realign_early),
      .test_enable (scan_en),
      .gated_clk   (member_clk[m])
    );

    always_ff @(posedge member_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        member_mfi[m]      <= '0;
        member_index[m]    <= '0;
        member_position[m] <= '0;
        member_sq[m]       <= '0;
        member_held[m]     <= '0;
      end else begin
        if (take[m]) begin
          member_mfi[m]      <= take_mfi;
          member_index[m]    <= next_index[m];
          member_position[m] <= next_position[m];
          member_sq[m]       <= take_sq;
        end

        if (realign_now)
          member_held[m] <= {7'd0, store[m]};
        else if (store[m] && member_held[m] != HELD_LIMIT)
          member_held[m] <= member_held[m] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_seen      <= '0;
      member_written   <= '0;
      continuity_break <= 1'b0;
    end else begin
      member_seen      <= member_seen | take;
      member_written   <= realign_now ? store : (member_written | store);
      continuity_break <= |(store & member_written & ~continuous);
    end
  end

  // ------------------------------------------------------------------
  // Member buffer writes
  // ------------------------------------------------------------------

  logic        write1_valid;
  logic [3:0]  write1_ram;
  logic [8:0]  write1_address;
  logic [31:0] write1_data;
  logic [3:0]  write2_ram;
  logic [8:0]  write2_address;
  logic [31:0] write2_data;
  logic        write1_clk;
  logic        write2_clk;

  // The write is held two stages after the member state so that a read
  // issued in the cycle after a continuity break is already stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write1_valid   <= 1'b0;
      write1_ram     <= '0;
      write1_address <= '0;
      write2_ram     <= '0;
      write2_address <= '0;
    end else begin
      write1_valid   <= store_valid;
      write1_ram     <= store_valid ? 4'(1 << take_member[2:1]) : 4'd0;
      write1_address <= {take_member[0], next_position[take_member][7:0]};
      write2_ram     <= write1_ram;
      write2_address <= write1_address;
    end
  end

  cdde_clock_gate write1_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (write1_clk)
  );

  cdde_clock_gate write2_gate (
    .clk         (clk),
    .enable      (write1_valid),
    .test_enable (scan_en),
    .gated_clk   (write2_clk)
  );

  always_ff @(posedge write1_clk)
    write1_data <= take_data;

  always_ff @(posedge write2_clk)
    write2_data <= write1_data;

  // ------------------------------------------------------------------
  // Sequence number check
  // ------------------------------------------------------------------

  logic       sq_invalid;
  logic [7:0] sq_slots;
  logic       sq_in_range;
  logic [7:0] sq_expected;
  logic       sq_clk;
  logic       take_delayed;

  always_comb begin
    sq_slots    = '0;
    sq_in_range = 1'b1;
    for (int m = 0; m < 8; m++) begin
      if (enabled[m]) begin
        sq_slots[member_sq[m][2:0]] = 1'b1;
        if (member_sq[m][7:3] != 5'd0)
          sq_in_range = 1'b0;
      end
    end
    sq_expected = 8'((9'd1 << group_size) - 9'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_invalid   <= 1'b0;
      take_delayed <= 1'b0;
    end else begin
      sq_invalid   <= ((member_seen & enabled) == enabled)
                   && (group_size != 4'd0)
                   && !(sq_in_range && sq_slots == sq_expected);
      take_delayed <= take_valid;
    end
  end

  // The member table follows member_sq and enabled, so it can change only
  // in the cycle after a take or after a change of the member set.
  cdde_clock_gate sq_gate (
    .clk         (clk),
    .enable      (take_delayed || enabled_history[0]),
    .test_enable (scan_en),
    .gated_clk   (sq_clk)
  );

  always_ff @(posedge sq_clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_member <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        sq_member[3*s +: 3] <= 3'd0;
        for (int m = 0; m < 8; m++)
          if (enabled[m] && member_sq[m][2:0] == 3'(s))
            sq_member[3*s +: 3] <= 3'(m);
      end
    end
  end

  assign status_sq_invalid = sq_invalid;

  // ------------------------------------------------------------------
  // Group read pointer
  // ------------------------------------------------------------------

  logic [21:0] read_position;
  logic [21:0] read_position_next;
  logic        advance;
  logic [3:0]  advance_history;
  logic [2:0]  settle;

  assign read_position_next = (read_position == LAST_POSITION) ? 22'd0 : read_position + 22'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position   <= '0;
      position_loaded <= 1'b0;
      advance_history <= '0;
      settle          <= SETTLE_CYCLES;
    end else begin
      if (realign_now || !position_loaded) begin
        if (store_valid)
          read_position <= next_position[take_member];
        position_loaded <= store_valid;
      end else if (advance) begin
        read_position <= read_position_next;
      end

      advance_history <= {advance_history[2:0], advance};

      if (realign_now || !position_loaded)
        settle <= SETTLE_CYCLES;
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Lead of each member over the read pointer
  // ------------------------------------------------------------------

  // Positions wrap at 4096 x 585, a multiple of 512, so a difference near
  // zero, near +4096 x 585 or near -4096 x 585 keeps its lead in bits 9:0.
  function automatic logic near_zero(input logic [13:0] high);
    return high == 14'd0     || high == 14'h3fff
        || high == 14'd4680  || high == 14'd4679
        || high == 14'd11704 || high == 14'd11703;
  endfunction

  // Each member's elements are written under that member's gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [22:0]        difference [8];
  logic [7:0]         difference_held [8];
  logic signed [9:0]  lead [8];
  logic signed [10:0] excess [8];
  logic [7:0]         lead_far;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]         difference_member;
  logic [7:0]         lead_member;
  logic [7:0]         taken;
  logic [7:0]         taken_earlier;
  logic [7:0]         difference_load;
  logic [7:0]         lead_load;
  logic [7:0]         difference_clk;
  logic [7:0]         lead_clk;

  // A difference can change only in the cycle after its member position,
  // its held count or the read position was loaded. A stored take of that
  // cycle is read back from the write pipeline. A take that is not stored
  // comes only in the realignment of an ingress stop or while no read
  // position is loaded, and both reload settle. The read position loads
  // on an advance, or on a take in a cycle that reloads settle, and a
  // realign also reloads settle. The lead stage trails by one cycle, in
  // which settle has counted down at most once.
  for (genvar m = 0; m < 8; m++) begin : member_lead
    assign taken[m]           = write1_ram[m / 2] && (write1_address[8] == 1'(m % 2));
    assign taken_earlier[m]   = write2_ram[m / 2] && (write2_address[8] == 1'(m % 2));
    assign difference_load[m] = taken[m] || advance_history[0] || settle == SETTLE_CYCLES;
    assign lead_load[m]       = taken_earlier[m] || advance_history[1] || settle >= SETTLE_CYCLES - 3'd1;

    cdde_clock_gate difference_gate (
      .clk         (clk),
      .enable      (difference_load[m]),
      .test_enable (scan_en),
      .gated_clk   (difference_clk[m])
    );

    cdde_clock_gate lead_gate (
      .clk         (clk),
      .enable      (lead_load[m]),
      .test_enable (scan_en),
      .gated_clk   (lead_clk[m])
    );

    always_ff @(posedge difference_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        difference[m]      <= '0;
        difference_held[m] <= '0;
      end else begin
        difference[m]      <= {1'b0, member_position[m]} - {1'b0, read_position};
        difference_held[m] <= member_held[m];
      end
    end

    always_ff @(posedge lead_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        lead[m]     <= '0;
        excess[m]   <= '0;
        lead_far[m] <= 1'b0;
      end else begin
        lead[m]     <= difference[m][9:0];
        excess[m]   <= 11'(signed'(difference[m][9:0])) - 11'(difference_held[m]);
        lead_far[m] <= !near_zero(difference[m][22:9]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_member <= '0;
      lead_member       <= '0;
    end else begin
      difference_member <= member_written & enabled;
      lead_member       <= difference_member;
    end
  end

  // ------------------------------------------------------------------
  // Lead extremes
  // ------------------------------------------------------------------

  function automatic logic signed [10:0] pick_max(input logic signed [10:0] a, input logic signed [10:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [10:0] pick_min(input logic signed [10:0] a, input logic signed [10:0] b);
    return (a < b) ? a : b;
  endfunction

  logic signed [10:0] member_min    [8];
  logic signed [10:0] member_max    [8];
  logic signed [10:0] member_excess [8];
  logic [7:0]         counted;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      counted[m]       = lead_member[m] && !lead_far[m];
      member_min[m]    = counted[m] ? 11'(lead[m]) : 11'sd1023;
      member_max[m]    = counted[m] ? 11'(lead[m]) : -11'sd1024;
      member_excess[m] = counted[m] ? excess[m]    : -11'sd1024;
    end
  end

  logic signed [10:0] half_min    [2];
  logic signed [10:0] half_max    [2];
  logic signed [10:0] half_excess [2];
  logic               half_far;
  logic               half_written;
  logic signed [10:0] lead_min;
  logic signed [10:0] lead_max;
  logic signed [10:0] excess_max;
  logic               any_far;
  logic               all_written;
  logic               lead_loaded;
  logic               half_loaded;
  logic               half_clk;
  logic               extremes_clk;

  // lead_loaded is set in the cycle after any lead stage load and after any
  // change of lead_member, which trails enabled by two cycles. It resets to
  // 1 because the first edge after reset moves the halves from 0 to their
  // empty values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_loaded <= 1'b1;
      half_loaded <= 1'b0;
    end else begin
      lead_loaded <= |lead_load || enabled_history[1];
      half_loaded <= lead_loaded;
    end
  end

  cdde_clock_gate half_gate (
    .clk         (clk),
    .enable      (lead_loaded),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  cdde_clock_gate extremes_gate (
    .clk         (clk),
    .enable      (half_loaded),
    .test_enable (scan_en),
    .gated_clk   (extremes_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        half_min[h]    <= '0;
        half_max[h]    <= '0;
        half_excess[h] <= '0;
      end
      half_far <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_min[h]    <= pick_min(pick_min(member_min[4*h],    member_min[4*h+1]),
                                   pick_min(member_min[4*h+2],  member_min[4*h+3]));
        half_max[h]    <= pick_max(pick_max(member_max[4*h],    member_max[4*h+1]),
                                   pick_max(member_max[4*h+2],  member_max[4*h+3]));
        half_excess[h] <= pick_max(pick_max(member_excess[4*h],   member_excess[4*h+1]),
                                   pick_max(member_excess[4*h+2], member_excess[4*h+3]));
      end
      half_far <= |(lead_member & lead_far);
    end
  end

  always_ff @(posedge extremes_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_min   <= '0;
      lead_max   <= '0;
      excess_max <= '0;
      any_far    <= 1'b0;
    end else begin
      lead_min   <= pick_min(half_min[0], half_min[1]);
      lead_max   <= pick_max(half_max[0], half_max[1]);
      excess_max <= pick_max(half_excess[0], half_excess[1]);
      any_far    <= half_far;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_written <= 1'b0;
      all_written  <= 1'b0;
    end else begin
      half_written <= (lead_member == enabled) && (enabled != 8'd0);
      all_written  <= half_written;
    end
  end

  // ------------------------------------------------------------------
  // Alignment checks
  // ------------------------------------------------------------------

  // The margins leave out the advances of the last four cycles, and the
  // decision below takes off the advance of the cycle in between.
  logic [2:0]         advances_pending;
  logic               spread_wide;
  logic               members_far;
  logic               members_written;
  logic signed [11:0] read_margin;
  logic signed [11:0] drag_margin;
  logic               read_ready;
  logic               drag_needed;

  assign advances_pending = 3'(advance_history[0]) + 3'(advance_history[1])
                          + 3'(advance_history[2]) + 3'(advance_history[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_wide     <= 1'b0;
      members_far     <= 1'b0;
      members_written <= 1'b0;
      read_margin     <= '0;
      drag_margin     <= '0;
    end else begin
      spread_wide     <= (12'(lead_max) - 12'(lead_min)) > signed'(MAX_SPREAD);
      members_far     <= any_far;
      members_written <= all_written;
      read_margin     <= 12'(lead_min) - signed'(READ_AHEAD) - signed'(12'(advances_pending));
      drag_margin     <= 12'(excess_max) - signed'(12'(advances_pending));
    end
  end

  assign read_ready  = (read_margin > 12'sd0) || (read_margin == 12'sd0 && !advance_history[0]);
  assign drag_needed = (drag_margin > 12'sd0) || (drag_margin == 12'sd0 && !advance_history[0]);

  // ------------------------------------------------------------------
  // Realignment
  // ------------------------------------------------------------------

  logic checks_valid;
  logic align_ready;

  assign checks_valid = (settle == 3'd0);
  assign realign_now  = continuity_break
                     || cfg_realign
                     || ingress_stop
                     || (aligned && checks_valid && (spread_wide || members_far || sq_invalid));
  assign align_ready  = checks_valid && members_written && !members_far && !spread_wide
                     && !drag_needed && !sq_invalid;

  // The member clock gates use realign_now without checks_valid, two
  // levels shallower. Both are equal, because aligned is set only while
  // settle is 0, and settle is reloaded only by a realign or while no
  // position is loaded, when aligned is already clear.
  assign realign_early = continuity_break || cfg_realign || ingress_stop
                      || (aligned && (spread_wide || members_far || sq_invalid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      event_realign <= 1'b0;
    end else begin
      if (realign_now)
        aligned <= 1'b0;
      else if (align_ready)
        aligned <= 1'b1;
      event_realign <= realign_now;
    end
  end

  assign status_aligned = aligned;

  // ------------------------------------------------------------------
  // Round reads
  // ------------------------------------------------------------------

  logic       second_phase;
  logic [3:0] round_gap;
  logic       read_first;
  logic       read_second;
  logic [3:0] read_ram;
  logic [3:0] read_odd;
  logic [8:0] read_address [4];
  logic       read_last;
  logic       read_restart;
  logic [3:0] rdata_ram;
  logic [3:0] rdata_odd;
  logic       rdata_last;
  logic       rdata_restart;

  assign read_first  = aligned && !realign_now && !second_phase && round_gap == 4'd0
                    && checks_valid && read_ready;
  assign read_second = second_phase && !realign_now;
  assign advance     = (read_first && !two_phase) || read_second || (!aligned && drag_needed && checks_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_phase  <= 1'b0;
      round_gap     <= '0;
      read_ram      <= '0;
      read_odd      <= '0;
      read_last     <= 1'b0;
      read_restart  <= 1'b0;
      rdata_ram     <= '0;
      rdata_odd     <= '0;
      rdata_last    <= 1'b0;
      rdata_restart <= 1'b0;
      for (int k = 0; k < 4; k++)
        read_address[k] <= '0;
    end else begin
      second_phase <= read_first && two_phase;

      // One round every N cycles, the rate at which the transposer sends
      // them. A round in two phases reads the even member of each RAM
      // that holds two enabled members first, and every other member in
      // its last phase, so the transposer can load the whole round at once.
      if (realign_now)
        round_gap <= 4'd0;
      else if (read_first)
        round_gap <= group_size - 4'd1;
      else if (round_gap != 4'd0)
        round_gap <= round_gap - 4'd1;

      for (int k = 0; k < 4; k++) begin
        if (read_first) begin
          read_ram[k]     <= two_phase ? (enabled[2*k] && enabled[2*k+1]) : (enabled[2*k] || enabled[2*k+1]);
          read_odd[k]     <= !enabled[2*k];
          read_address[k] <= {!enabled[2*k], read_position[7:0]};
        end else if (read_second) begin
          read_ram[k]     <= enabled[2*k] || enabled[2*k+1];
          read_odd[k]     <= enabled[2*k+1];
          read_address[k] <= {enabled[2*k+1], read_position[7:0]};
        end else begin
          read_ram[k]     <= 1'b0;
        end
      end
      read_last    <= (read_first && !two_phase) || read_second;
      read_restart <= realign_now;

      rdata_ram     <= read_ram;
      rdata_odd     <= read_odd;
      rdata_last    <= read_last;
      rdata_restart <= read_restart;
    end
  end

  assign buf_rvalid  = |rdata_ram;
  assign buf_rmask   = rdata_ram;
  assign buf_rodd    = rdata_odd;
  assign buf_rlast   = rdata_last;
  assign buf_restart = rdata_restart;

  // ------------------------------------------------------------------
  // Member buffers
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : member_buffer
    cdde_sram_2p_512x32 ram (
      .a_clk  (clk),
      .a_men  (write2_ram[k]),
      .a_wen  (write2_ram[k]),
      .a_ren  (1'b0),
      .a_addr (write2_address),
      .a_din  (write2_data),
      .a_bm   ({32{1'b1}}),
      .a_dout (),
      .b_clk  (clk),
      .b_men  (read_ram[k]),
      .b_wen  (1'b0),
      .b_ren  (read_ram[k]),
      .b_addr (read_address[k]),
      .b_din  (32'd0),
      .b_bm   (32'd0),
      .b_dout (buf_rdata[32*k +: 32])
    );

    // Reads start only when every member has written the read position
    // plus four, and the newest positions are at most 187 apart, so port
    // A writes at most 191 positions plus the check latency ahead of port
    // B and never reaches the address that port B reads (256 positions on).
    always_ff @(posedge clk)
      if (rst_n)
        assert (!(write2_ram[k] && read_ram[k] && write2_address == read_address[k]));
  end

endmodule
