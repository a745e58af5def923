// ============================================================================
// age_rank_top_check.sv : four-way pick's winner in the age state
// ============================================================================

module age_rank_top_check (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       mrg_valid,
  input logic [3:0][66:0] mrg_event,
  input logic [3:0]       mrg_key_valid,
  input logic [3:0][18:0] mrg_key,
  input logic [3:0]       mrg_held,
  input logic [3:0]       mrg_idle,
  input logic [15:0]      pick_count,
  input logic             room,
  input logic             hold,
  input logic             downstream_busy
);

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  logic [3:0]  mrg_credit;
  logic        pick_valid;
  logic [4:0]  pick_source;
  logic [15:0] pick_stamp;
  logic [47:0] pick_payload;
  logic [3:0]  part_idle;
  logic        age_state;
  logic        age_event;
  logic        busy;

  tcu_pick4 u_pick (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .mrg_valid       (mrg_valid),
    .mrg_event       (mrg_event),
    .mrg_credit      (mrg_credit),
    .mrg_key_valid   (mrg_key_valid),
    .mrg_key         (mrg_key),
    .mrg_held        (mrg_held),
    .mrg_idle        (mrg_idle),
    .pick_count      (pick_count),
    .room            (room),
    .hold            (hold),
    .downstream_busy (downstream_busy),
    .pick_valid      (pick_valid),
    .pick_source     (pick_source),
    .pick_stamp      (pick_stamp),
    .pick_payload    (pick_payload),
    .part_idle       (part_idle),
    .age_state       (age_state),
    .age_event       (age_event),
    .busy            (busy)
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic first_cycle;

  initial first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      start_in_reset : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // The partitions send only with a credit, which keeps the head buffers
  // from overflowing. A credit returned in a cycle can be spent in it.
  logic [3:0][2:0] credits;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credits[p] <= 3'd4;
      end else begin
        credits[p] <= credits[p] + 3'(mrg_credit[p]) - 3'(mrg_valid[p]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    always @* begin
      if (mrg_valid[p]) begin
        send_with_credit : assume (credits[p] != 3'd0 || mrg_credit[p]);
      end
      if (!first_cycle) begin
        credits_in_use : assert (4'(credits[p]) + 4'(u_pick.fill[p]) + 4'(mrg_credit[p]) == 4'd4);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates and their ages
  // ---------------------------------------------------------------------------

  // A partition offers its head, or its live key while its head buffer is
  // empty, except in the cycle after an aged head. The age is taken with a
  // subtractor here, unlike the rank of the RTL.
  // ahead[p][q]: the candidate of partition p must win over that of q.
  logic [3:0]       head_valid;
  logic [3:0]       offered;
  logic [3:0][15:0] offer_stamp;
  logic [3:0][15:0] age;
  logic [3:0][3:0]  ahead;
  logic [3:0]       win;

  assign win = u_pick.win;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_valid[p]  = u_pick.fill[p] != 3'd0;
      offered[p]     = head_valid[p] | (u_pick.key_live[p] & !age_event);
      offer_stamp[p] = head_valid[p] ? u_pick.entry[p][u_pick.read_index[p]][63:48] : u_pick.key_stamp[p];
      age[p]         = pick_count - offer_stamp[p];
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = age[p] > age[q] || (age[p] == age[q] && p < q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One winner, the oldest candidate
  // ---------------------------------------------------------------------------

  // Each task checks one group, since the solver takes minutes on both at
  // once
`ifdef WINNER_CHECKS
  always @* begin
    if (!first_cycle && age_state) begin
      candidates          : assert (u_pick.candidate_valid == offered);
      winner_when_offered : assert ((win != '0) == (offered != '0));
      single_winner       : assert ((win & (win - 4'd1)) == '0);
      winner_pops         : assert (u_pick.pop == (win & head_valid & {4{room && !hold}}));
    end
  end
`endif

`ifdef ORDER_CHECKS
  for (genvar p = 0; p < 4; p++) begin : g_winner
    for (genvar q = 0; q < 4; q++) begin : g_other
      if (q != p) begin : g_pair
        always @* begin
          if (!first_cycle && age_state && win[p] && offered[q]) begin
            oldest_first : assert (ahead[p][q]);
          end
        end
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  // Three heads spread around the window, each earlier than the next by the
  // window compare
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  logic window_cycle;

  assign window_cycle = &head_valid[2:0]
                        && earlier(offer_stamp[0], offer_stamp[1]) && earlier(offer_stamp[1], offer_stamp[2])
                        && earlier(offer_stamp[2], offer_stamp[0]);

  always @* begin
    if (!first_cycle && rst_n) begin
      window_cycle_popped : cover (age_state && window_cycle && u_pick.pop != '0);
      live_key_passed     : cover (age_event && u_pick.key_live[3] && !head_valid[3]
                                   && u_pick.ahead[3][0] && u_pick.pop[0]);
      live_key_waited     : cover (age_state && !age_event && u_pick.key_live[3] && !head_valid[3]
                                   && head_valid[0] && win[3]);
      age_state_after     : cover (age_state && !age_event && head_valid != '0);
    end
  end

endmodule
