// ============================================================================
// release_pick_top_check.sv : four-way pick against release 1.1 outside age
// ============================================================================

module release_pick_top_check (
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
  // Both picks on the same streams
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

  logic [3:0]  release_mrg_credit;
  logic        release_pick_valid;
  logic [4:0]  release_pick_source;
  logic [15:0] release_pick_stamp;
  logic [47:0] release_pick_payload;
  logic [3:0]  release_part_idle;
  logic        release_age_state;
  logic        release_age_event;
  logic        release_busy;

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

  tcu_pick4_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .mrg_valid       (mrg_valid),
    .mrg_event       (mrg_event),
    .mrg_credit      (release_mrg_credit),
    .mrg_key_valid   (mrg_key_valid),
    .mrg_key         (mrg_key),
    .mrg_held        (mrg_held),
    .mrg_idle        (mrg_idle),
    .pick_count      (pick_count),
    .room            (room),
    .hold            (hold),
    .downstream_busy (downstream_busy),
    .pick_valid      (release_pick_valid),
    .pick_source     (release_pick_source),
    .pick_stamp      (release_pick_stamp),
    .pick_payload    (release_pick_payload),
    .part_idle       (release_part_idle),
    .age_state       (release_age_state),
    .age_event       (release_age_event),
    .busy            (release_busy)
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic first_cycle;
  logic reset_done;

  initial begin
    first_cycle = 1'b1;
    reset_done  = 1'b0;
  end

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always @* begin
    if (first_cycle) begin
      start_in_reset : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Partition side and age
  // ---------------------------------------------------------------------------

  // The partitions send only with a credit. A credit returned in a cycle
  // can be spent in that cycle.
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

  for (genvar p = 0; p < 4; p++) begin : g_send
    always @* begin
      if (mrg_valid[p]) begin
        send_with_credit : assume (credits[p] != 3'd0 || mrg_credit[p]);
      end
    end
  end

  // No head of the new pick reaches an age of 16384 counts
  always @* begin
    age_state_off : assume (!age_state);
  end

  // ---------------------------------------------------------------------------
  // Same ports
  // ---------------------------------------------------------------------------

  // The picked event's registers have no reset and are compared once loaded
  logic pick_loaded;

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_loaded <= 1'b0;
    end else if (|mrg_credit) begin
      pick_loaded <= 1'b1;
    end
  end

  always @* begin
    if (reset_done) begin
      same_pop        : assert (u_pick.pop == u_release.pop);
      same_credit     : assert (mrg_credit == release_mrg_credit);
      same_pick_valid : assert (pick_valid == release_pick_valid);
      same_part_idle  : assert (part_idle == release_part_idle);
      same_age_state  : assert (age_state == release_age_state);
      same_age_event  : assert (age_event == release_age_event);
      same_busy       : assert (busy == release_busy);
      if (pick_loaded || |mrg_credit) begin
        same_pick_source  : assert (pick_source == release_pick_source);
        same_pick_stamp   : assert (pick_stamp == release_pick_stamp);
        same_pick_payload : assert (pick_payload == release_pick_payload);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State of both picks
  // ---------------------------------------------------------------------------

  always @* begin
    own_reset_seen : assert (!(u_pick.reset_seen || u_release.reset_seen) || reset_done);
    if (reset_done) begin
      same_held        : assert (u_pick.held == u_release.held);
      same_key_live    : assert (u_pick.key_live == u_release.key_live);
      event_in_state   : assert (!age_event || age_state);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_state
    always @* begin
      if (reset_done) begin
        same_fill        : assert (u_pick.fill[p] == u_release.fill[p]);
        same_read_index  : assert (u_pick.read_index[p] == u_release.read_index[p]);
        same_write_index : assert (u_pick.write_index[p] == u_release.write_index[p]);
        fill_in_indexes  : assert (2'(u_pick.write_index[p] - u_pick.read_index[p]) == u_pick.fill[p][1:0]);
        credits_in_use   : assert (4'(credits[p]) + 4'(u_pick.fill[p]) + 4'(mrg_credit[p]) == 4'd4);
        if (u_pick.key_live[p]) begin
          same_key_stamp : assert (u_pick.key_stamp[p] == u_release.key_stamp[p]);
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_slot
      always @* begin
        if (reset_done && 3'(2'(i - u_pick.read_index[p])) < u_pick.fill[p]) begin
          same_entry : assert (u_pick.entry[p][i] == u_release.entry[p][i]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  // Two candidates whose order by age differs from the window's
  logic rules_differ;

  always_comb begin
    rules_differ = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (u_pick.candidate_valid[p] && u_pick.candidate_valid[q]
            && (u_pick.age_rank[q] < u_pick.age_rank[p])
               != (16'(u_pick.candidate[q] - u_pick.candidate[p]) >= 16'h8000)) begin
          rules_differ = 1'b1;
        end
      end
    end
  end

  always @* begin
    if (reset_done && rst_n) begin
      window_kept    : cover (rules_differ && u_pick.pop != '0);
      key_stalls     : cover (u_pick.real_head != '0 && (u_pick.win & ~u_pick.real_head) != '0);
      full_buffers   : cover (u_pick.fill[0] == 3'd4 && u_pick.pop[0]);
    end
  end

endmodule
