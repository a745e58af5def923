// ============================================================================
// outq_gates_check.sv : output queue with entry gates against release 1.3
// ============================================================================

module outq_gates_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        pick_valid,
  input logic        pick_key_valid,
  input logic [18:0] pick_key,
  input logic [47:0] pick_payload,
  input logic        held_view,
  input logic        taking_part_view,
  input logic        mrg_credit
);

  // The partition's depths
  localparam int DEPTH      = 24;
  localparam int HEAD_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Both queues on the same inputs
  // --------------------------------------------------------------------------

  // The clock is a free input and the clock gate cell is its latch and AND
  // gate, so that every edge of clk, gated or not, is seen as it comes.
  logic        room      [2];
  logic        busy      [2];
  logic        mrg_valid [2];
  logic [66:0] mrg_event [2];
  logic        key_valid [2];
  logic [18:0] key       [2];
  logic        mrg_held  [2];
  logic        mrg_idle  [2];
  logic        held      [2];

  tcu_outq #(
    .DEPTH      (DEPTH),
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_gated (
    .clk              (clk),
    .rst_n            (rst_n),
    .pick_valid       (pick_valid),
    .pick_key_valid   (pick_key_valid),
    .pick_key         (pick_key),
    .pick_payload     (pick_payload),
    .held_view        (held_view),
    .taking_part_view (taking_part_view),
    .room             (room[0]),
    .busy             (busy[0]),
    .mrg_valid        (mrg_valid[0]),
    .mrg_event        (mrg_event[0]),
    .mrg_credit       (mrg_credit),
    .mrg_key_valid    (key_valid[0]),
    .mrg_key          (key[0]),
    .mrg_held         (mrg_held[0]),
    .mrg_idle         (mrg_idle[0]),
    .held             (held[0]),
    .test_enable      (test_enable)
  );

  tcu_outq_release_1_3 #(
    .DEPTH      (DEPTH),
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .pick_valid       (pick_valid),
    .pick_key_valid   (pick_key_valid),
    .pick_key         (pick_key),
    .pick_payload     (pick_payload),
    .held_view        (held_view),
    .taking_part_view (taking_part_view),
    .room             (room[1]),
    .busy             (busy[1]),
    .mrg_valid        (mrg_valid[1]),
    .mrg_event        (mrg_event[1]),
    .mrg_credit       (mrg_credit),
    .mrg_key_valid    (key_valid[1]),
    .mrg_key          (key[1]),
    .mrg_held         (mrg_held[1]),
    .mrg_idle         (mrg_idle[1]),
    .held             (held[1])
  );

  // --------------------------------------------------------------------------
  // Register state of both
  // --------------------------------------------------------------------------

  logic slots_equal;
  logic control_equal;

  always @* begin
    slots_equal = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      slots_equal = slots_equal & (u_gated.slot[i] == u_release.slot[i]);
    end
  end

  assign control_equal = u_gated.head == u_release.head
                       && u_gated.tail == u_release.tail
                       && u_gated.count == u_release.count
                       && u_gated.credits == u_release.credits
                       && mrg_valid[0] == mrg_valid[1]
                       && key_valid[0] == key_valid[1]
                       && key[0] == key[1]
                       && mrg_held[0] == mrg_held[1]
                       && mrg_idle[0] == mrg_idle[1];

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

  // Scan shift is off. Its edges load the entries from the scan chains,
  // which the RTL does not hold.
  always @* begin
    assume (!test_enable);
  end

  always @* begin
    if (first_cycle) begin
      assume (slots_equal);
      assume (control_equal);
      assume (mrg_event[0] == mrg_event[1]);
    end
  end

  always @* begin
    same_slots   : assert (slots_equal);
    same_event   : assert (mrg_event[0] == mrg_event[1]);
    same_control : assert (control_equal);
  end

endmodule
