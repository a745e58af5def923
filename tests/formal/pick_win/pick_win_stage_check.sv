// ============================================================================
// pick_win_stage_check.sv : offers of one staging outside the age state
// ============================================================================

module pick_win_stage_check (
  input logic             clk,
  input logic             rst_n,
  input logic             bypass_valid,
  input logic             fill_valid,
  input logic             buffered,
  input logic             buffered_next,
  input logic [15:0]      stamp_limit,
  input logic [15:0]      stamp_limit_next,
  input logic             taking_part,
  input logic             pop,
  input logic             age_state,
  input logic             in_valid,
  input logic [63:0]      in_data,
  input logic [2:0]       valid,
  input logic [2:0]       eligible,
  input logic [2:0][15:0] stamp,
  input logic             offer_valid,
  input logic             offer_class,
  input logic [15:0]      offer_stamp,
  input logic             head_ready
);

  // ---------------------------------------------------------------------------
  // Previous cycle
  // ---------------------------------------------------------------------------

  logic        past_valid = 1'b0;
  logic [2:0]  reset_cycles = '0;
  logic        rst_n_prev;
  logic        offer_valid_prev;
  logic        buffered_next_prev;
  logic [15:0] stamp_limit_next_prev;

  always_ff @(posedge clk) begin
    past_valid            <= 1'b1;
    rst_n_prev            <= rst_n;
    offer_valid_prev      <= offer_valid;
    buffered_next_prev    <= buffered_next;
    stamp_limit_next_prev <= stamp_limit_next;
    if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition around the staging
  // ---------------------------------------------------------------------------

  // One reset of four cycles or more from the start, then none
  always_comb begin
    if (!past_valid) begin
      start_in_reset : assume (!rst_n);
    end
    if (reset_cycles != 3'd4) begin
      reset_held : assume (!rst_n);
    end
    if (past_valid && rst_n_prev) begin
      no_second_reset : assume (rst_n);
    end
  end

  // The virtual stamp register loads at every edge and clears in reset. The
  // count may jump only while the gate is closed, which needs a staging that
  // is empty and a source that takes no part, and the enables leave reset off.
  always_comb begin
    no_age_state : assume (!age_state);
    if (rst_n && rst_n_prev && (valid != '0 || buffered || in_valid || taking_part)) begin
      count_step : assume (stamp_limit_next == stamp_limit + 16'd1);
    end
    if (past_valid) begin
      limit_register : assume (stamp_limit == (rst_n_prev ? stamp_limit_next_prev : 16'd0));
      buffer_register : assume (buffered == buffered_next_prev);
      if (rst_n && !rst_n_prev) begin
        enables_after_reset : assume (!taking_part && !in_valid);
      end
    end
  end

  // Source buffer: one entry at a time, a fill only while buffered, a bypass
  // only while empty, no entry into a full staging and nothing in reset
  always_comb begin
    one_entry : assume (!(bypass_valid && fill_valid));
    fill_from_buffer : assume (!fill_valid || buffered);
    bypass_when_empty : assume (!bypass_valid || !buffered);
    room_in_staging : assume (!in_valid || !valid[2]);
    pop_ready_head : assume (!pop || head_ready);
    if (!rst_n) begin
      reset_quiet : assume (!in_valid && !buffered_next && !pop);
    end
  end

  // An event reaches the staging at most 48 counts after its stamp, the
  // virtual stamp being its arrival count minus 48, and younger than the
  // age limit
  always_comb begin
    if (in_valid) begin
      entry_window : assume (16'(stamp_limit + 16'd48 - in_data[63:48]) < 16'd16384);
    end
  end

  // ---------------------------------------------------------------------------
  // Offers
  // ---------------------------------------------------------------------------

  logic checking;

  assign checking = rst_n && rst_n_prev && reset_cycles == 3'd4;

  // An entry not yet eligible lies less than 48 counts past the virtual stamp
  for (genvar j = 0; j < 3; j++) begin : g_entry
    always_comb begin
      if (checking && valid[j] && !eligible[j]) begin
        unripe_entry_window : assert (16'(stamp[j] - stamp_limit) < 16'd48);
      end
    end
  end

  // A staging that makes no offer shows class 0 and the virtual stamp, and a
  // class 0 offer is the virtual key or an unripe head
  always_comb begin
    if (checking) begin
      if (!offer_valid) begin
        silent_class : assert (!offer_class);
        silent_stamp : assert (offer_stamp == stamp_limit);
      end
      if (offer_valid && !offer_class) begin
        class_zero_window : assert (16'(offer_stamp - stamp_limit) < 16'd48);
      end
      if (head_ready) begin
        ready_head_offered : assert (offer_valid && offer_class);
      end
    end
    if (past_valid && rst_n && !rst_n_prev) begin
      silent_after_reset : assert (!offer_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      unripe_head_offered : cover (valid[0] && !eligible[0] && offer_stamp != stamp_limit);
      head_left_silent : cover (!offer_valid && offer_valid_prev && stamp_limit != 16'd0);
    end
  end

endmodule

bind tcu_stage pick_win_stage_check stage_check (.*);
