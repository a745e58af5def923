// ============================================================================
// pick_gates_check.sv : four-way pick with entry gates against release 1.3
// ============================================================================

module pick_gates_check (
  input logic             clk,
  input logic             rst_n,
  input logic             test_enable,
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

  // --------------------------------------------------------------------------
  // Both picks on the same inputs
  // --------------------------------------------------------------------------

  // The clock is a free input and the clock gate cell is its latch and AND
  // gate, so that every edge of clk, gated or not, is seen as it comes.
  // test_enable is free too, since the write terms stay on the flops.
  logic [3:0]  mrg_credit   [2];
  logic        pick_valid   [2];
  logic [4:0]  pick_source  [2];
  logic [15:0] pick_stamp   [2];
  logic [47:0] pick_payload [2];
  logic [3:0]  part_idle    [2];
  logic        age_state    [2];
  logic        age_event    [2];
  logic        busy         [2];

  tcu_pick4 u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .mrg_valid       (mrg_valid),
    .mrg_event       (mrg_event),
    .mrg_credit      (mrg_credit[0]),
    .mrg_key_valid   (mrg_key_valid),
    .mrg_key         (mrg_key),
    .mrg_held        (mrg_held),
    .mrg_idle        (mrg_idle),
    .pick_count      (pick_count),
    .room            (room),
    .hold            (hold),
    .downstream_busy (downstream_busy),
    .pick_valid      (pick_valid[0]),
    .pick_source     (pick_source[0]),
    .pick_stamp      (pick_stamp[0]),
    .pick_payload    (pick_payload[0]),
    .part_idle       (part_idle[0]),
    .age_state       (age_state[0]),
    .age_event       (age_event[0]),
    .busy            (busy[0])
  );

  tcu_pick4_release_1_3 u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .mrg_valid       (mrg_valid),
    .mrg_event       (mrg_event),
    .mrg_credit      (mrg_credit[1]),
    .mrg_key_valid   (mrg_key_valid),
    .mrg_key         (mrg_key),
    .mrg_held        (mrg_held),
    .mrg_idle        (mrg_idle),
    .pick_count      (pick_count),
    .room            (room),
    .hold            (hold),
    .downstream_busy (downstream_busy),
    .pick_valid      (pick_valid[1]),
    .pick_source     (pick_source[1]),
    .pick_stamp      (pick_stamp[1]),
    .pick_payload    (pick_payload[1]),
    .part_idle       (part_idle[1]),
    .age_state       (age_state[1]),
    .age_event       (age_event[1]),
    .busy            (busy[1])
  );

  // --------------------------------------------------------------------------
  // Register state of both
  // --------------------------------------------------------------------------

  logic entries_equal;
  logic others_equal;

  always @* begin
    entries_equal = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        entries_equal = entries_equal && u_gated.entry[p][k] == u_release.entry[p][k];
      end
    end
  end

  always @* begin
    others_equal = u_gated.read_index == u_release.read_index
                 && u_gated.write_index == u_release.write_index
                 && u_gated.fill == u_release.fill
                 && u_gated.key_live == u_release.key_live
                 && u_gated.held == u_release.held
                 && part_idle[0] == part_idle[1]
                 && pick_valid[0] == pick_valid[1]
                 && pick_source[0] == pick_source[1]
                 && pick_stamp[0] == pick_stamp[1]
                 && pick_payload[0] == pick_payload[1]
                 && mrg_credit[0] == mrg_credit[1]
                 && age_event[0] == age_event[1]
                 && age_state[0] == age_state[1];
    for (int p = 0; p < 4; p++) begin
      others_equal = others_equal && u_gated.key_stamp[p] == u_release.key_stamp[p];
    end
  end

  // --------------------------------------------------------------------------
  // Equal start, equal registers ever after
  // --------------------------------------------------------------------------

  // Both start from the same state, reset or not, until the first edge
  logic first_cycle;

  initial begin
    first_cycle = 1'b1;
  end

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (entries_equal);
      assume (others_equal);
    end
  end

  always @* begin
    same_entries : assert (entries_equal);
    same_others  : assert (others_equal);
  end

endmodule
