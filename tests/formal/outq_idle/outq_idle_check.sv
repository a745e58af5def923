// ============================================================================
// outq_idle_check.sv : output queue against one with a reduced idle term
// ============================================================================

module outq_idle_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pick_valid,
  input  logic        pick_key_valid,
  input  logic [18:0] pick_key,
  input  logic [47:0] pick_payload,
  input  logic        held_view,
  input  logic        taking_part_view,
  input  logic        mrg_credit
);

  // Both queues
  logic        room      [2];
  logic        busy      [2];
  logic        mrg_valid [2];
  logic [66:0] mrg_event [2];
  logic        key_valid [2];
  logic [18:0] key       [2];
  logic        mrg_held  [2];
  logic        mrg_idle  [2];
  logic        held      [2];

  tcu_outq u_original (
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
    .test_enable      (1'b0)
  );

  tcu_outq_reduced u_reduced (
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
    .held             (held[1]),
    .test_enable      (1'b0)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The top returns a credit only for an event that has reached its head
  // buffer and not yet been paid for. The pick offers an event only while
  // the queue reports room, as the partition's pick does.
  logic [2:0] at_top;

  always @(posedge clk) begin
    if (!rst_n) begin
      at_top <= '0;
    end else begin
      at_top <= at_top + 3'(mrg_valid[0]) - 3'(mrg_credit);
    end
  end

  always @(*) begin
    if (started && rst_n) begin
      assume (!mrg_credit || at_top != 3'd0);
      assume (!pick_valid || room[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Idle reports equal
  // --------------------------------------------------------------------------

  // The two copies differ in the idle term alone, so the other outputs are
  // left out to keep the queue slots out of the proof.
  always @(posedge clk) begin
    if (started) begin
      idle_equal : assert (mrg_idle[0] == mrg_idle[1]);
    end
  end

endmodule
