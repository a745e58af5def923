// ============================================================================
// tcu_outq.sv : output queue and merged stream register
// ============================================================================

module tcu_outq #(
  parameter int DEPTH      = 16,
  parameter int HEAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Pick register
  input  logic        pick_valid,
  input  logic        pick_key_valid,
  input  logic [18:0] pick_key,
  input  logic [47:0] pick_payload,

  // Partition state one cycle after the pick
  input  logic        held_view,
  input  logic        taking_part_view,

  output logic        room,
  output logic        busy,

  // Merged stream
  output logic        mrg_valid,
  output logic [66:0] mrg_event,
  input  logic        mrg_credit,
  output logic        mrg_key_valid,
  output logic [18:0] mrg_key,
  output logic        mrg_held,
  output logic        mrg_idle,

  // Partition holds an event after this cycle
  output logic        held,

  // Scan shift opens the entry gates
  input  logic        test_enable
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(HEAD_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_SLOT   = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT  = COUNT_BITS'(DEPTH);
  localparam logic [CREDIT_BITS-1:0]  ALL_CREDITS = CREDIT_BITS'(HEAD_DEPTH);

  // Entries hold the key (stamp, local source) above the payload
  logic [66:0] pick_entry;

  assign pick_entry = {pick_key, pick_payload};

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [66:0]             slot [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [CREDIT_BITS-1:0]  credits;
  logic [CREDIT_BITS-1:0]  credits_next;

  logic queue_empty;
  logic can_send;
  logic send;
  logic dequeue;
  logic enqueue;

  assign head_next   = (head == LAST_SLOT) ? '0 : head + 1'b1;
  assign queue_empty = count == '0;

  // Send from the queue head, or straight from the pick register
  assign can_send = (credits != '0) | mrg_credit;
  assign send     = can_send & (~queue_empty | pick_valid);
  assign dequeue  = send & ~queue_empty;
  assign enqueue  = pick_valid & ~(send & queue_empty);

  assign count_next   = count + COUNT_BITS'(enqueue) - COUNT_BITS'(dequeue);
  assign credits_next = credits + CREDIT_BITS'(mrg_credit) - CREDIT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      credits <= ALL_CREDITS;
    end else begin
      if (dequeue) begin
        head <= head_next;
      end
      if (enqueue) begin
        tail <= (tail == LAST_SLOT) ? '0 : tail + 1'b1;
      end
      count   <= count_next;
      credits <= credits_next;
    end
  end

  // Entry clocks
  // Each entry's clock runs only in the cycle that writes it, and the gate
  // alone holds the entry in every other cycle.
  logic [DEPTH-1:0] slot_write;
  logic [DEPTH-1:0] slot_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_write[i] = enqueue & (tail == POINTER_BITS'(i));

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[i])
    );

    // A register of its own in each block, since an array written on
    // several clocks reads as a memory of many clocks
    logic [66:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= pick_entry;
    end

    assign slot[i] = value;
  end

  // Head and second entry, read without indexes past the last slot
  logic [66:0] head_entry;
  logic [18:0] second_key;

  always_comb begin
    head_entry = '0;
    second_key = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == POINTER_BITS'(i)) begin
        head_entry = slot[i];
      end
      if (head_next == POINTER_BITS'(i)) begin
        second_key = slot[i][66:48];
      end
    end
  end

  // A pop can land in the queue two cycles later without a send between
  assign room = count < (FULL_COUNT - COUNT_BITS'(pick_valid));
  assign busy = pick_valid | ~queue_empty | (credits != ALL_CREDITS);

  // --------------------------------------------------------------------------
  // Lower bound after this cycle
  // --------------------------------------------------------------------------

  // The oldest entry left unsent bounds the rest of the queue and everything
  // behind it. With the queue drained, the lowest offered key stands instead.
  logic [18:0] after_key;
  logic        after_empty;

  always_comb begin
    if (dequeue) begin
      if (count == COUNT_BITS'(1)) begin
        after_key = pick_key;
      end else begin
        after_key = second_key;
      end
    end else if (queue_empty) begin
      after_key = pick_key;
    end else begin
      after_key = head_entry[66:48];
    end
  end

  assign after_empty = count_next == '0;
  assign held        = ~after_empty | held_view;

  // --------------------------------------------------------------------------
  // Merged stream register
  // --------------------------------------------------------------------------

  logic [66:0] send_entry;

  assign send_entry = queue_empty ? pick_entry : head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid     <= 1'b0;
      mrg_key_valid <= 1'b0;
      mrg_key       <= '0;
      mrg_held      <= 1'b0;
      mrg_idle      <= 1'b1;
    end else begin
      mrg_valid     <= send;
      mrg_key_valid <= ~after_empty | pick_key_valid;
      mrg_key       <= after_empty ? pick_key : after_key;
      mrg_held      <= held;
      mrg_idle      <= after_empty & ~held_view & ~taking_part_view & (credits_next == ALL_CREDITS);
    end
  end

  // Local source, stamp, payload, clocked only by a send
  logic event_clk;

  tcu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    mrg_event <= {send_entry[50:48], send_entry[66:51], send_entry[47:0]};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once the reset has been low for four cycles and released.
  // From a random start the reset pipeline can give shorter pulses, which
  // leave the neighbouring units unreset. The flags take an initial value for
  // simulation, so they use a plain always block, and synthesis removes them
  // along with the checks.
  logic [2:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  no_extra_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !mrg_credit || credits != ALL_CREDITS);

endmodule
