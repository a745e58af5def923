// ============================================================================
// age_rank_check.sv : eight-way pick's winner in the age state
// ============================================================================

module age_rank_check (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       offer_valid,
  input logic [7:0]       offer_class,
  input logic [7:0][15:0] offer_stamp,
  input logic [7:0]       head_ready,
  input logic [7:0][47:0] head_payload,
  input logic             room,
  input logic [15:0]      age_count
);

  // ---------------------------------------------------------------------------
  // Pick held in the age state
  // ---------------------------------------------------------------------------

  logic [7:0]  pop;
  logic        pick_valid;
  logic        pick_key_valid;
  logic [18:0] pick_key;
  logic [47:0] pick_payload;

  tcu_pick8 u_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .age_state      (1'b1),
    .age_count      (age_count),
    .pop            (pop),
    .pick_valid     (pick_valid),
    .pick_key_valid (pick_key_valid),
    .pick_key       (pick_key),
    .pick_payload   (pick_payload)
  );

  logic [7:0] win;

  assign win = u_pick.win;

  // ---------------------------------------------------------------------------
  // Reference order
  // ---------------------------------------------------------------------------

  // The age is taken with a subtractor here, unlike the rank of the RTL.
  // ahead[i][j]: offer i must win over offer j.
  logic [7:0][15:0] age;
  logic [7:0][7:0]  ahead;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      age[i] = age_count - offer_stamp[i];
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (offer_class[i] != offer_class[j]) begin
          ahead[i][j] = offer_class[i];
        end else if (age[i] != age[j]) begin
          ahead[i][j] = age[i] > age[j];
        end else begin
          ahead[i][j] = i < j;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One winner, the oldest of its class
  // ---------------------------------------------------------------------------

  // Each task checks one group, since the solver takes minutes on all of
  // them at once.
`ifdef WINNER_CHECKS
  always_comb begin
    winner_when_offered : assert ((win != '0) == (offer_valid != '0));
    single_winner       : assert ((win & (win - 8'd1)) == '0);
  end

  for (genvar i = 0; i < 8; i++) begin : g_offered
    always_comb begin
      if (win[i]) begin
        winner_offered : assert (offer_valid[i]);
      end
    end
  end
`endif

`ifdef ORDER_CHECKS
  for (genvar i = 0; i < 8; i++) begin : g_winner
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j != i) begin : g_pair
        always_comb begin
          if (win[i] && offer_valid[j]) begin
            oldest_first : assert (ahead[i][j]);
          end
        end
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Key of the winner
  // ---------------------------------------------------------------------------

  logic        past_valid = 1'b0;
  logic        rst_n_prev;
  logic        offered_prev;
  logic [18:0] winner_key_prev;

  logic [18:0] winner_key;

  always_comb begin
    winner_key = '0;
    for (int i = 0; i < 8; i++) begin
      if (win[i]) begin
        winner_key = {offer_stamp[i], 3'(i)};
      end
    end
  end

  always_ff @(posedge clk) begin
    past_valid      <= 1'b1;
    rst_n_prev      <= rst_n;
    offered_prev    <= offer_valid != '0;
    winner_key_prev <= winner_key;
  end

`ifdef KEY_CHECKS
  always_comb begin
    if (past_valid && rst_n_prev) begin
      key_valid_of_offers : assert (pick_key_valid == offered_prev);
      if (pick_key_valid) begin
        key_of_winner : assert (pick_key == winner_key_prev);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  // Three stamps of one class spread around the window, each earlier than
  // the next by the window compare
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  logic window_cycle;

  assign window_cycle = &offer_valid[2:0] && offer_class[0] == offer_class[1] && offer_class[1] == offer_class[2]
                        && earlier(offer_stamp[0], offer_stamp[1]) && earlier(offer_stamp[1], offer_stamp[2])
                        && earlier(offer_stamp[2], offer_stamp[0]);

  // A winner stamped above the count against an offer at or below it
  logic wrapped_winner;

  always_comb begin
    wrapped_winner = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (win[i] && offer_valid[j] && offer_class[j] == offer_class[i]
            && offer_stamp[i] > age_count && offer_stamp[j] <= age_count) begin
          wrapped_winner = 1'b1;
        end
      end
    end
  end

  always_comb begin
    window_cycle_won : cover (window_cycle && win[2:0] != '0);
    wrap_won         : cover (wrapped_winner);
    equal_ages_won   : cover (win[1] && offer_valid[6] && offer_stamp[1] == offer_stamp[6]
                              && offer_class[1] == offer_class[6]);
    eligible_popped  : cover (pop != '0 && offer_class != 8'hff && offer_valid == 8'hff);
  end

endmodule
