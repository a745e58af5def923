// ============================================================================
// release_pick_check.sv : eight-way pick against release 1.1 outside age
// ============================================================================

module release_pick_check (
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
  // Both picks on the same offers
  // ---------------------------------------------------------------------------

  logic [7:0]  pop;
  logic        pick_valid;
  logic        pick_key_valid;
  logic [18:0] pick_key;
  logic [47:0] pick_payload;
  logic [7:0]  release_pop;
  logic        release_pick_valid;
  logic        release_pick_key_valid;
  logic [18:0] release_pick_key;
  logic [47:0] release_pick_payload;

  tcu_pick8 u_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .age_state      (1'b0),
    .age_count      (age_count),
    .pop            (pop),
    .pick_valid     (pick_valid),
    .pick_key_valid (pick_key_valid),
    .pick_key       (pick_key),
    .pick_payload   (pick_payload)
  );

  tcu_pick8_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .pop            (release_pop),
    .pick_valid     (release_pick_valid),
    .pick_key_valid (release_pick_key_valid),
    .pick_key       (release_pick_key),
    .pick_payload   (release_pick_payload)
  );

  // ---------------------------------------------------------------------------
  // Same pops and pick register
  // ---------------------------------------------------------------------------

  // The registers start unequal, so they are compared from the first edge
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    same_pop : assert (pop == release_pop);
    if (past_valid) begin
      same_pick_valid     : assert (pick_valid == release_pick_valid);
      same_pick_key_valid : assert (pick_key_valid == release_pick_key_valid);
      same_pick_key       : assert (pick_key == release_pick_key);
      same_pick_payload   : assert (pick_payload == release_pick_payload);
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  // Two offers of one class whose order by age differs from the window's
  logic rules_differ;

  always_comb begin
    rules_differ = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (offer_valid[i] && offer_valid[j] && offer_class[i] == offer_class[j]
            && (u_pick.age_rank[i] <= u_pick.age_rank[j]) != u_pick.beats[i][j]) begin
          rules_differ = 1'b1;
        end
      end
    end
  end

  always_comb begin
    window_kept : cover (rules_differ && pop != '0);
  end

endmodule
