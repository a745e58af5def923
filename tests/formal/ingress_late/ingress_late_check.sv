// ============================================================================
// ingress_late_check.sv : link register with two late checks compared
// ============================================================================

module ingress_late_check (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        src_valid,
  input  logic [63:0] src_data,
  input  logic        enable,
  input  logic        enable_prev,
  input  logic        change_open,
  input  logic [15:0] change_count,
  input  logic [15:0] stamp_limit,
  input  logic        credit_start,
  input  logic        entry_freed
);

  // --------------------------------------------------------------------------
  // Original and altered unit on the same inputs
  // --------------------------------------------------------------------------

  logic        original_credit,      altered_credit;
  logic        original_event_valid, altered_event_valid;
  logic [63:0] original_event_data,  altered_event_data;
  logic        original_late,        altered_late;
  logic        original_discard,     altered_discard;

  tcu_ingress original (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_credit   (original_credit),
    .enable       (enable),
    .enable_prev  (enable_prev),
    .change_open  (change_open),
    .change_count (change_count),
    .stamp_limit  (stamp_limit),
    .credit_start (credit_start),
    .entry_freed  (entry_freed),
    .event_valid  (original_event_valid),
    .event_data   (original_event_data),
    .sts_late     (original_late),
    .sts_discard  (original_discard)
  );

  tcu_ingress_altered altered (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_credit   (altered_credit),
    .enable       (enable),
    .enable_prev  (enable_prev),
    .change_open  (change_open),
    .change_count (change_count),
    .stamp_limit  (stamp_limit),
    .credit_start (credit_start),
    .entry_freed  (entry_freed),
    .event_valid  (altered_event_valid),
    .event_data   (altered_event_data),
    .sts_late     (altered_late),
    .sts_discard  (altered_discard)
  );

  // --------------------------------------------------------------------------
  // Common starting state
  // --------------------------------------------------------------------------

  // The link data register has no reset, so the two copies are started from
  // one arbitrary state rather than from two. Every other register is reset
  // and starts arbitrary as well, which covers the state after a reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.link_valid  == altered.link_valid);
      assume (original.link_data   == altered.link_data);
      assume (original.sts_late    == altered.sts_late);
      assume (original.sts_discard == altered.sts_discard);
      assume (original.owed        == altered.owed);
      assume (original.src_credit  == altered.src_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and state equal
  // --------------------------------------------------------------------------

  always_comb begin
    assert (original_credit      == altered_credit);
    assert (original_event_valid == altered_event_valid);
    assert (original_event_data  == altered_event_data);
    assert (original_late        == altered_late);
    assert (original_discard     == altered_discard);
    assert (original.link_valid  == altered.link_valid);
    assert (original.link_data   == altered.link_data);
    assert (original.owed        == altered.owed);
  end

endmodule
