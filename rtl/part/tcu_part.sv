// ============================================================================
// tcu_part.sv : hardened partition serving eight trace sources
// ============================================================================

module tcu_part #(
  parameter int OUT_QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   src_valid,
  input  logic [511:0] src_data,
  output logic [7:0]   src_credit,
  input  logic [15:0]  cnt_count,
  input  logic [7:0]   ctl_enable,
  input  logic [7:0]   ctl_enable_prev,
  input  logic [15:0]  ctl_change_count,
  input  logic         ctl_change_open,
  output logic         mrg_valid,
  output logic [66:0]  mrg_event,
  input  logic         mrg_credit,
  output logic         mrg_key_valid,
  output logic [18:0]  mrg_key,
  output logic         mrg_held,
  output logic         mrg_idle,
  output logic         sts_ready,
  output logic [7:0]   sts_late,
  output logic [7:0]   sts_discard,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Entries of the top's head buffer, which start as credits here
  localparam int HEAD_DEPTH = 4;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        gated_clk;
  logic [7:0]  enable;
  logic [7:0]  enable_prev;
  logic [15:0] change_count;
  logic        change_open;
  logic [15:0] stamp_limit;
  logic [15:0] stamp_limit_next;
  logic [7:0]  event_valid;
  logic [7:0]  head_valid;
  logic [7:0]  buffered;
  logic [7:0]  taking_part;
  logic        held_view;
  logic        taking_part_view;
  logic        pick_valid;
  logic        queue_busy;
  logic        credit_start;
  logic [15:0] age_limit;
  logic [15:0] age_count;
  logic [7:0]  head_aged;
  logic        held;
  logic        age_state;

  tcu_part_ctl u_ctl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .gated_clk        (gated_clk),
    .cnt_count        (cnt_count),
    .ctl_enable       (ctl_enable),
    .ctl_enable_prev  (ctl_enable_prev),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open),
    .enable           (enable),
    .enable_prev      (enable_prev),
    .change_count     (change_count),
    .change_open      (change_open),
    .stamp_limit      (stamp_limit),
    .stamp_limit_next (stamp_limit_next),
    .age_limit        (age_limit),
    .age_count        (age_count),
    .event_valid      (event_valid),
    .head_valid       (head_valid),
    .buffered         (buffered),
    .taking_part      (taking_part),
    .held_view        (held_view),
    .taking_part_view (taking_part_view),
    .head_aged        (head_aged),
    .held             (held),
    .age_state        (age_state),
    .pick_valid       (pick_valid),
    .queue_busy       (queue_busy),
    .credit_start     (credit_start),
    .sts_ready        (sts_ready)
  );

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  logic [7:0]       offer_valid;
  logic [7:0]       offer_class;
  logic [7:0][15:0] offer_stamp;
  logic [7:0]       head_ready;
  logic [7:0][47:0] head_payload;
  logic [7:0]       pop;

  for (genvar i = 0; i < 8; i++) begin : g_source
    logic [63:0] event_data;
    logic        entry_freed;
    logic [2:0]  occupancy;
    logic        bypass_valid;
    logic        fill_valid;
    logic [63:0] fill_data;
    logic        buffered_next;

    tcu_ingress u_ingress (
      .clk          (clk),
      .gated_clk    (gated_clk),
      .rst_n        (rst_n),
      .src_valid    (src_valid[i]),
      .src_data     (src_data[64*i +: 64]),
      .src_credit   (src_credit[i]),
      .enable       (enable[i]),
      .enable_prev  (enable_prev[i]),
      .change_open  (change_open),
      .change_count (change_count),
      .stamp_limit  (stamp_limit),
      .credit_start (credit_start),
      .entry_freed  (entry_freed),
      .event_valid  (event_valid[i]),
      .event_data   (event_data),
      .sts_late     (sts_late[i]),
      .sts_discard  (sts_discard[i])
    );

    tcu_srcbuf u_srcbuf (
      .clk           (gated_clk),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .in_valid      (event_valid[i]),
      .in_data       (event_data),
      .staged_two    (occupancy[1]),
      .staged_three  (occupancy[2]),
      .bypass_valid  (bypass_valid),
      .fill_valid    (fill_valid),
      .fill_data     (fill_data),
      .buffered      (buffered[i]),
      .buffered_next (buffered_next),
      .entry_freed   (entry_freed)
    );

    tcu_stage u_stage (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .bypass_valid     (bypass_valid),
      .bypass_data      (event_data),
      .fill_valid       (fill_valid),
      .fill_data        (fill_data),
      .buffered         (buffered[i]),
      .buffered_next    (buffered_next),
      .taking_part      (taking_part[i]),
      .stamp_limit      (stamp_limit),
      .stamp_limit_next (stamp_limit_next),
      .pop              (pop[i]),
      .age_limit        (age_limit),
      .age_state        (age_state),
      .head_aged        (head_aged[i]),
      .occupancy        (occupancy),
      .offer_valid      (offer_valid[i]),
      .offer_class      (offer_class[i]),
      .offer_stamp      (offer_stamp[i]),
      .head_ready       (head_ready[i]),
      .head_payload     (head_payload[i])
    );

    assign head_valid[i] = occupancy[0];
  end

  // --------------------------------------------------------------------------
  // Pick and output queue
  // --------------------------------------------------------------------------

  logic        room;
  logic        pick_key_valid;
  logic [18:0] pick_key;
  logic [47:0] pick_payload;

  tcu_pick8 u_pick (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .offer_valid    (offer_valid),
    .offer_class    (offer_class),
    .offer_stamp    (offer_stamp),
    .head_ready     (head_ready),
    .head_payload   (head_payload),
    .room           (room),
    .age_state      (age_state),
    .age_count      (age_count),
    .pop            (pop),
    .pick_valid     (pick_valid),
    .pick_key_valid (pick_key_valid),
    .pick_key       (pick_key),
    .pick_payload   (pick_payload)
  );

  tcu_outq #(
    .DEPTH      (OUT_QUEUE_DEPTH),
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_outq (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .pick_valid       (pick_valid),
    .pick_key_valid   (pick_key_valid),
    .pick_key         (pick_key),
    .pick_payload     (pick_payload),
    .held_view        (held_view),
    .taking_part_view (taking_part_view),
    .room             (room),
    .busy             (queue_busy),
    .mrg_valid        (mrg_valid),
    .mrg_event        (mrg_event),
    .mrg_credit       (mrg_credit),
    .mrg_key_valid    (mrg_key_valid),
    .mrg_key          (mrg_key),
    .mrg_held         (mrg_held),
    .mrg_idle         (mrg_idle),
    .held             (held),
    .test_enable      (scan_en)
  );

endmodule
