// ------------------------------------------------------------------
// cdde_transposer.sv : round registers and two-stage byte crossbar
// ------------------------------------------------------------------

module cdde_transposer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [127:0]   buf_rdata,
  input  logic           buf_rvalid,
  input  logic [3:0]     buf_rmask,
  input  logic [3:0]     buf_rodd,
  input  logic           buf_rlast,
  input  logic           buf_restart,
  input  logic [3:0]     group_size,
  input  logic [23:0]    sq_member,

  output logic           stream_valid,
  output logic [31:0]    stream_data,
  output logic           stream_restart
);

  // ------------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------------

  logic [127:0] capture_data;
  logic [3:0]   capture_mask;
  logic [3:0]   capture_odd;
  logic         capture_last;
  logic         capture_restart;

  // Loop group beside the macros: no logic ahead of it and no clock gate.
  always_ff @(posedge clk)
    capture_data <= buf_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_mask    <= '0;
      capture_odd     <= '0;
      capture_last    <= 1'b0;
      capture_restart <= 1'b0;
    end else begin
      capture_mask    <= buf_rvalid ? buf_rmask : 4'd0;
      capture_odd     <= buf_rodd;
      capture_last    <= buf_rvalid && buf_rlast;
      capture_restart <= buf_restart;
    end
  end

  // ------------------------------------------------------------------
  // First phase hold
  // ------------------------------------------------------------------

  // A round in two phases brings the even member of a RAM that holds two
  // enabled members one cycle ahead of the rest. Its word waits here, so
  // that the round registers load the whole round in one cycle, after the
  // last emitting cycle of the round before.
  logic [31:0] early_word [4];
  logic [3:0]  early_load;
  logic [3:0]  early_clk;
  logic [3:0]  early_pending;

  for (genvar k = 0; k < 4; k++) begin : first_phase
    assign early_load[k] = capture_mask[k] && !capture_last;

    cdde_clock_gate early_gate (
      .clk         (clk),
      .enable      (early_load[k]),
      .test_enable (scan_en),
      .gated_clk   (early_clk[k])
    );

    logic [31:0] word;

    always_ff @(posedge early_clk[k])
      word <= capture_data[32 * k +: 32];

    assign early_word[k] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      early_pending <= '0;
    else
      early_pending <= early_load;
  end

  // ------------------------------------------------------------------
  // Round registers by member
  // ------------------------------------------------------------------

  logic [31:0] round_word [8];
  logic [7:0]  round_load;
  logic [7:0]  round_clk;
  logic        round_ready;

  // Only the last capture of a round loads the round registers
  for (genvar m = 0; m < 8; m++) begin : round_member
    localparam int K = m / 2;

    logic        from_early;
    logic [31:0] word;

    if (m % 2 == 0) begin : even
      assign from_early    = early_pending[K];
      assign round_load[m] = capture_last && (early_pending[K] || (capture_mask[K] && !capture_odd[K]));
    end else begin : odd
      assign from_early    = 1'b0;
      assign round_load[m] = capture_mask[K] && capture_odd[K];
    end

    cdde_clock_gate round_gate (
      .clk         (clk),
      .enable      (round_load[m]),
      .test_enable (scan_en),
      .gated_clk   (round_clk[m])
    );

    always_ff @(posedge round_clk[m])
      word <= from_early ? early_word[K] : capture_data[32 * K +: 32];

    assign round_word[m] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_ready <= 1'b0;
    else
      round_ready <= capture_last;
  end

  // ------------------------------------------------------------------
  // Word sequencing
  // ------------------------------------------------------------------

  logic       busy;
  logic       emit;
  logic [2:0] word_index;
  logic [2:0] word_index_next;

  assign emit            = (round_ready || busy) && !capture_restart;
  assign word_index_next = (!emit || 4'(word_index) == group_size - 4'd1) ? 3'd0 : word_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      word_index <= '0;
    end else begin
      busy       <= emit && (word_index_next != 3'd0);
      word_index <= word_index_next;
    end
  end

  // ------------------------------------------------------------------
  // Lane selects
  // ------------------------------------------------------------------

  // Byte k of the round comes from the member with sequence number
  // k mod N, byte k div N of its word.
  logic [4:0] round_byte  [4];
  logic [2:0] lane_sq     [4];
  logic [4:0] lane_word   [4];
  logic [2:0] lane_member [4];
  logic       lane_odd    [4][4];
  logic [1:0] lane_byte   [4][4];
  logic [1:0] lane_ram    [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      round_byte[b] = {word_index_next, 2'(b)};
      case (group_size)
        4'd2:    begin lane_sq[b] = 3'(round_byte[b] % 5'd2); lane_word[b] = round_byte[b] / 5'd2; end
        4'd3:    begin lane_sq[b] = 3'(round_byte[b] % 5'd3); lane_word[b] = round_byte[b] / 5'd3; end
        4'd4:    begin lane_sq[b] = 3'(round_byte[b] % 5'd4); lane_word[b] = round_byte[b] / 5'd4; end
        4'd5:    begin lane_sq[b] = 3'(round_byte[b] % 5'd5); lane_word[b] = round_byte[b] / 5'd5; end
        4'd6:    begin lane_sq[b] = 3'(round_byte[b] % 5'd6); lane_word[b] = round_byte[b] / 5'd6; end
        4'd7:    begin lane_sq[b] = 3'(round_byte[b] % 5'd7); lane_word[b] = round_byte[b] / 5'd7; end
        4'd8:    begin lane_sq[b] = 3'(round_byte[b] % 5'd8); lane_word[b] = round_byte[b] / 5'd8; end
        default: begin lane_sq[b] = 3'd0;                    lane_word[b] = round_byte[b];        end
      endcase
      lane_member[b] = sq_member[3 * lane_sq[b] +: 3];
    end
  end

  // Each RAM has its own copy of the stage-one selects, placed beside
  // it. Keep stops synthesis merging the equal copies into one register.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          lane_odd[k][b]  <= 1'b0;
          lane_byte[k][b] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          lane_odd[k][b]  <= lane_member[b][0];
          lane_byte[k][b] <= lane_word[b][1:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        lane_ram[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        lane_ram[b] <= lane_member[b][2:1];
    end
  end

  // ------------------------------------------------------------------
  // Crossbar stage one beside each RAM
  // ------------------------------------------------------------------

  logic [31:0] stage_data [4];
  logic [3:0]  stage_clk;

  for (genvar k = 0; k < 4; k++) begin : stage_one
    logic [31:0] pick;
    logic [31:0] data;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        if (lane_odd[k][b])
          pick[8 * (3 - b) +: 8] = round_word[2 * k + 1][{~lane_byte[k][b], 3'd0} +: 8];
        else
          pick[8 * (3 - b) +: 8] = round_word[2 * k][{~lane_byte[k][b], 3'd0} +: 8];
      end
    end

    cdde_clock_gate stage_gate (
      .clk         (clk),
      .enable      (emit),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k])
      data <= pick;

    assign stage_data[k] = data;
  end

  // ------------------------------------------------------------------
  // Crossbar stage two and stream register
  // ------------------------------------------------------------------

  logic [1:0]  stage_ram [4];
  logic        stage_valid;
  logic        stage_restart;
  logic [31:0] crossbar;
  logic        stream_clk;

  // Stage two runs one cycle behind stage one. Its selects, its clock
  // enable and the stream marks all take emit delayed by one, so a word
  // held in stage one never meets the selects of the word after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        stage_ram[b] <= '0;
      stage_valid   <= 1'b0;
      stage_restart <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++)
        stage_ram[b] <= lane_ram[b];
      stage_valid   <= emit;
      stage_restart <= capture_restart;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      crossbar[8 * (3 - b) +: 8] = stage_data[stage_ram[b]][8 * (3 - b) +: 8];
  end

  cdde_clock_gate stream_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk)
    stream_data <= crossbar;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid   <= 1'b0;
      stream_restart <= 1'b0;
    end else begin
      stream_valid   <= stage_valid;
      stream_restart <= stage_restart;
    end
  end

endmodule
