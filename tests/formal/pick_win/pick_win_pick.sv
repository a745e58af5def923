// ============================================================================
// pick_win_pick.sv : eight-way pick against its mutant copy
// ============================================================================

module pick_win_pick (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       offer_valid,
  input logic [7:0]       offer_class,
  input logic [7:0][15:0] offer_stamp,
  input logic [7:0]       head_ready,
  input logic [7:0][47:0] head_payload,
  input logic             room,
  input logic [15:0]      virtual_stamp,
  input logic [15:0]      age_count
);

  // The age state is tied, on in the age_cover task and off in the others
`ifdef AGE_STATE
  localparam logic AGE_STATE_ON = 1'b1;
`else
  localparam logic AGE_STATE_ON = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Both picks on the same offers
  // ---------------------------------------------------------------------------

  logic [7:0]  pop;
  logic        pick_valid;
  logic        pick_key_valid;
  logic [18:0] pick_key;
  logic [47:0] pick_payload;
  logic [7:0]  mutant_pop;
  logic        mutant_pick_valid;
  logic        mutant_pick_key_valid;
  logic [18:0] mutant_pick_key;
  logic [47:0] mutant_pick_payload;

  tcu_pick8 u_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .age_state      (AGE_STATE_ON),
    .age_count      (age_count),
    .pop            (pop),
    .pick_valid     (pick_valid),
    .pick_key_valid (pick_key_valid),
    .pick_key       (pick_key),
    .pick_payload   (pick_payload)
  );

  tcu_pick8_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .age_state      (AGE_STATE_ON),
    .age_count      (age_count),
    .pop            (mutant_pop),
    .pick_valid     (mutant_pick_valid),
    .pick_key_valid (mutant_pick_key_valid),
    .pick_key       (mutant_pick_key),
    .pick_payload   (mutant_pick_payload)
  );

  // ---------------------------------------------------------------------------
  // Previous cycle
  // ---------------------------------------------------------------------------

  logic        past_valid = 1'b0;
  logic        rst_n_prev;
  logic [15:0] virtual_stamp_prev;

  always_ff @(posedge clk) begin
    past_valid         <= 1'b1;
    rst_n_prev         <= rst_n;
    virtual_stamp_prev <= virtual_stamp;
  end

  always_comb begin
    if (!past_valid) begin
      start_in_reset : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Offers of the stagings
  // ---------------------------------------------------------------------------

  // Outside the age state a silent staging shows class 0 and the virtual
  // stamp once any source offers, and a class 0 offer lies less than 48
  // counts past it. In the age state a silent staging that is refilling
  // shows class 1 and the key of its last event to leave, so only the ready
  // head is tied to its offer there.
  for (genvar k = 0; k < 8; k++) begin : g_offer
    always_comb begin
      if (head_ready[k]) begin
        ready_head_offered : assume (offer_valid[k] && offer_class[k]);
      end
      stamp_window : assume (16'(offer_stamp[k] - virtual_stamp + 16'd16384) < 16'd16432);
`ifndef AGE_STATE
      if (!offer_valid[k] && offer_valid != '0) begin
        silent_class : assume (!offer_class[k]);
        silent_stamp : assume (offer_stamp[k] == virtual_stamp);
      end
      if (offer_valid[k] && !offer_class[k]) begin
        class_zero_window : assume (16'(offer_stamp[k] - virtual_stamp) < 16'd48);
      end
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Same pops, same stream
  // ---------------------------------------------------------------------------

`ifndef AGE_STATE
  always_comb begin
    same_pop : assert (mutant_pop == pop);
  end

  always_ff @(posedge clk) begin
    if (past_valid) begin
      same_pick_valid : assert (mutant_pick_valid == pick_valid);
      if (pick_valid) begin
        same_picked_key : assert (mutant_pick_key == pick_key);
        same_payload : assert (mutant_pick_payload == pick_payload);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key
  // ---------------------------------------------------------------------------

  // The mutant only drops the key, and only when the lowest offer was an
  // unripe head past the virtual stamp, which no eligible event can follow
  always_ff @(posedge clk) begin
    if (past_valid && rst_n_prev) begin
      if (mutant_pick_key_valid) begin
        same_key_valid : assert (pick_key_valid);
        same_key : assert (mutant_pick_key == pick_key);
      end
      if (pick_key_valid && !mutant_pick_key_valid) begin
        dropped_key_unripe : assert (16'(pick_key[18:3] - virtual_stamp_prev - 16'd1) < 16'd47);
        dropped_key_source : assert (pick_key[2:0] == 3'd3);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (past_valid && rst_n_prev) begin
      key_dropped : cover (pick_key_valid && !mutant_pick_key_valid);
`ifdef AGE_STATE
      pop_differs : cover (mutant_pick_valid != pick_valid);
`endif
    end
  end

endmodule
