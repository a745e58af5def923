// ============================================================================
// pick_win_top_check.sv : four-way pick against dropped partition keys
// ============================================================================

module pick_win_top_check (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       mrg_valid,
  input logic [3:0][66:0] mrg_event,
  input logic [3:0]       mrg_key_valid,
  input logic [3:0][18:0] mrg_key,
  input logic [3:0]       key_drop,
  input logic [3:0][18:0] dropped_key,
  input logic [3:0]       mrg_held,
  input logic [3:0]       mrg_idle,
  input logic [15:0]      pick_count,
  input logic             room,
  input logic             hold,
  input logic             downstream_busy
);

  // ---------------------------------------------------------------------------
  // Pick as released and pick with dropped keys
  // ---------------------------------------------------------------------------

  // A dropped key shows key_valid low, and its key bits are left free
  logic [3:0]       mutant_key_valid;
  logic [3:0][18:0] mutant_key;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mutant_key_valid[p] = mrg_key_valid[p] & !key_drop[p];
      mutant_key[p]       = key_drop[p] ? dropped_key[p] : mrg_key[p];
    end
  end

  logic [3:0]  mrg_credit;
  logic        pick_valid;
  logic [4:0]  pick_source;
  logic [15:0] pick_stamp;
  logic [47:0] pick_payload;
  logic [3:0]  part_idle;
  logic        age_state;
  logic        age_event;
  logic        busy;

  logic [3:0]  mutant_mrg_credit;
  logic        mutant_pick_valid;
  logic [4:0]  mutant_pick_source;
  logic [15:0] mutant_pick_stamp;
  logic [47:0] mutant_pick_payload;
  logic [3:0]  mutant_part_idle;
  logic        mutant_age_state;
  logic        mutant_age_event;
  logic        mutant_busy;

  tcu_pick4 u_release (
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

  tcu_pick4 u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .mrg_valid       (mrg_valid),
    .mrg_event       (mrg_event),
    .mrg_credit      (mutant_mrg_credit),
    .mrg_key_valid   (mutant_key_valid),
    .mrg_key         (mutant_key),
    .mrg_held        (mrg_held),
    .mrg_idle        (mrg_idle),
    .pick_count      (pick_count),
    .room            (room),
    .hold            (hold),
    .downstream_busy (downstream_busy),
    .pick_valid      (mutant_pick_valid),
    .pick_source     (mutant_pick_source),
    .pick_stamp      (mutant_pick_stamp),
    .pick_payload    (mutant_pick_payload),
    .part_idle       (mutant_part_idle),
    .age_state       (mutant_age_state),
    .age_event       (mutant_age_event),
    .busy            (mutant_busy)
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
  // Partition side of the stream
  // ---------------------------------------------------------------------------

  // Credits as the partition's output queue counts them. A credit returned
  // in a cycle can be spent in that cycle.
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

  // ---------------------------------------------------------------------------
  // Events held at the top
  // ---------------------------------------------------------------------------

  // An event is held from the cycle after it arrives until its credit is
  // returned. This covers exactly the head buffers, plus the head popped in
  // the cycle before.
  logic [15:0]     held_stamp [4][4];
  logic [3:0][1:0] held_write;
  logic [3:0][1:0] held_read;
  logic [3:0][2:0] held_count;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (mrg_valid[p]) begin
        held_stamp[p][held_write[p]] <= mrg_event[p][63:48];
      end
      if (!rst_n) begin
        held_write[p] <= '0;
        held_read[p]  <= '0;
        held_count[p] <= '0;
      end else begin
        held_write[p] <= held_write[p] + 2'(mrg_valid[p]);
        held_read[p]  <= held_read[p] + 2'(mrg_credit[p]);
        held_count[p] <= held_count[p] + 3'(mrg_valid[p]) - 3'(mrg_credit[p]);
      end
    end
  end

  logic [3:0][3:0] held_live;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        held_live[p][i] = 3'(2'(i - held_read[p])) < held_count[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped keys
  // ---------------------------------------------------------------------------

  // A key is dropped in the cycle it arrives and would be ranked in the next
  logic [3:0]       key_dropped;
  logic [3:0][15:0] dropped_stamp;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        key_dropped[p] <= 1'b0;
      end else begin
        key_dropped[p] <= key_drop[p] & mrg_key_valid[p] & !mrg_idle[p];
      end
      if (key_drop[p] && mrg_key_valid[p]) begin
        dropped_stamp[p] <= mrg_key[p][18:3];
      end
    end
  end

  // The partitions pop an event only once the count reaches its stamp plus
  // 48, they drop a key only when it lies 1 to 47 counts past the count less
  // 47 of its own pick, and every event that the top holds in the cycle the
  // key is ranked was popped at that pick or before. So a dropped key lies
  // 1 to 32767 counts past every held event, the range where the compare is
  // exact, unless a held event is very old. In the cycle after an aged head
  // the top ranks no key at all. Otherwise in the age state it ranks keys
  // by age from its count, which the dropped key, 0 to 46 counts behind that
  // count since both picks take one aligned count, does not pass.
  logic [3:0] dropped_above;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dropped_above[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        // The planted fault checks the key against its own partition only
`ifdef OWN_HEADS_ONLY
        if (q == p)
`endif
        for (int i = 0; i < 4; i++) begin
          if (held_live[q][i] && 16'(dropped_stamp[p] - held_stamp[q][i] - 16'd1) >= 16'h7fff) begin
            dropped_above[p] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_drop
    always @* begin
      if (key_dropped[p]) begin
        dropped_key_above_held : assume ((dropped_above[p] && (!age_state || 16'(pick_count - dropped_stamp[p]) < 16'h8000))
                                         || age_event);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Same ports
  // ---------------------------------------------------------------------------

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
      same_pop        : assert (u_mutant.pop == u_release.pop);
      same_credit     : assert (mutant_mrg_credit == mrg_credit);
      same_pick_valid : assert (mutant_pick_valid == pick_valid);
      same_part_idle  : assert (mutant_part_idle == part_idle);
      same_age_state  : assert (mutant_age_state == age_state);
      same_age_event  : assert (mutant_age_event == age_event);
      same_busy       : assert (mutant_busy == busy);
      if (pick_loaded || |mrg_credit) begin
        same_pick_source  : assert (mutant_pick_source == pick_source);
        same_pick_stamp   : assert (mutant_pick_stamp == pick_stamp);
        same_pick_payload : assert (mutant_pick_payload == pick_payload);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State of both picks
  // ---------------------------------------------------------------------------

  always @* begin
    own_reset_seen : assert (!(u_release.reset_seen || u_mutant.reset_seen) || reset_done);
    if (reset_done) begin
      same_held : assert (u_mutant.held == u_release.held);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_state
    always @* begin
      if (reset_done) begin
        same_fill        : assert (u_mutant.fill[p] == u_release.fill[p]);
        same_read_index  : assert (u_mutant.read_index[p] == u_release.read_index[p]);
        same_write_index : assert (u_mutant.write_index[p] == u_release.write_index[p]);
        fill_in_indexes  : assert (2'(u_release.write_index[p] - u_release.read_index[p]) == u_release.fill[p][1:0]);
        credits_in_use   : assert (4'(credits[p]) + 4'(u_release.fill[p]) + 4'(mrg_credit[p]) == 4'd4);
        held_in_buffer   : assert (held_count[p] == u_release.fill[p] + 3'(mrg_credit[p]));
        held_write_index : assert (held_write[p] == u_release.write_index[p]);
        held_read_index  : assert (held_read[p] == u_release.read_index[p] - 2'(mrg_credit[p]));
        dropped_key_live : assert (u_mutant.key_live[p] == (u_release.key_live[p] && !key_dropped[p]));
        if (u_mutant.key_live[p]) begin
          same_key_stamp : assert (u_mutant.key_stamp[p] == u_release.key_stamp[p]);
        end
        if (key_dropped[p]) begin
          dropped_key_stamp : assert (dropped_stamp[p] == u_release.key_stamp[p]);
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_slot
      always @* begin
        if (reset_done && 3'(2'(i - u_release.read_index[p])) < u_release.fill[p]) begin
          same_entry : assert (u_mutant.entry[p][i] == u_release.entry[p][i]);
          held_entry : assert (held_stamp[p][i] == u_release.entry[p][i][63:48]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_cover
    always @* begin
      if (reset_done && rst_n) begin
        // The dropped key was the lowest candidate, and the top held no event
        dropped_key_first : cover (key_dropped[p] && u_release.win[p] && !u_release.real_head[p]);
        // Another partition pops past the place of the dropped key
        dropped_key_passed : cover (key_dropped[p] && (u_release.pop & ~(4'd1 << p)) != '0);
        // The age rule alone hides the dropped key
        dropped_key_aged : cover (key_dropped[p] && !dropped_above[p] && |u_release.pop);
      end
    end
  end

endmodule
