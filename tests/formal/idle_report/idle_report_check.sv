// ============================================================================
// idle_report_check.sv : STATUS idle report against events held at the top
// ============================================================================

module idle_report_check (
  input logic             clk,
  input logic             rst_n,

  // Partition streams
  input logic [3:0]       mrg_valid,
  input logic [3:0][66:0] mrg_event,
  input logic [3:0]       mrg_key_valid,
  input logic [3:0][18:0] mrg_key,
  input logic [3:0]       mrg_held,
  input logic [3:0]       mrg_idle,

  // Count and export path
  input logic [15:0]      pick_count,
  input logic [31:0]      format_count,
  input logic             room,
  input logic             hold,
  input logic             buffer_empty,

  // Register port and partition status
  input logic             cfg_req,
  input logic             cfg_write,
  input logic [11:0]      cfg_addr,
  input logic [31:0]      cfg_wdata,
  input logic [3:0]       sts_ready,
  input logic [31:0]      sts_late,
  input logic [31:0]      sts_discard
);

  // ---------------------------------------------------------------------------
  // Pick, formatter and registers
  // ---------------------------------------------------------------------------

  // Wired as in the top, with merge_clk taken as the trace clock. The export
  // buffer is left out and its room and empty flag are free inputs, as is
  // hold, the export reset seen from the trace side. The property then holds
  // for every buffer state and every export reset, which is stronger than
  // with the buffer in place.
  logic [3:0]   mrg_credit;
  logic         pick_valid;
  logic [4:0]   pick_source;
  logic [15:0]  pick_stamp;
  logic [47:0]  pick_payload;
  logic [3:0]   part_idle;
  logic         age_state;
  logic         age_event;
  logic         pick_busy;
  logic         transport_valid;
  logic         format_valid;
  logic         record_write;
  logic [127:0] record;
  logic         order_event;
  logic [3:0]   record_parts;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [31:0]  ctl_enable;
  logic [31:0]  ctl_enable_prev;
  logic [15:0]  ctl_change_count;
  logic         ctl_change_open;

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
    .downstream_busy (transport_valid | format_valid),
    .pick_valid      (pick_valid),
    .pick_source     (pick_source),
    .pick_stamp      (pick_stamp),
    .pick_payload    (pick_payload),
    .part_idle       (part_idle),
    .age_state       (age_state),
    .age_event       (age_event),
    .busy            (pick_busy)
  );

  tcu_format u_format (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .hold            (hold),
    .pick_valid      (pick_valid),
    .pick_source     (pick_source),
    .pick_stamp      (pick_stamp),
    .pick_payload    (pick_payload),
    .format_count    (format_count),
    .age_state       (age_state),
    .transport_valid (transport_valid),
    .format_valid    (format_valid),
    .record_write    (record_write),
    .record          (record),
    .order_event     (order_event),
    .record_parts    (record_parts)
  );

  tcu_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .format_count     (format_count),
    .sts_ready        (sts_ready),
    .sts_late         (sts_late),
    .sts_discard      (sts_discard),
    .part_idle        (part_idle),
    .record_parts     (record_parts),
    .buffer_empty     (buffer_empty),
    .age_state        (age_state),
    .age_event        (age_event),
    .order_event      (order_event),
    .record_write     (record_write),
    .ctl_enable       (ctl_enable),
    .ctl_enable_prev  (ctl_enable_prev),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open)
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

  // Credits as the partition counts them, with the event on mrg_valid still
  // counted as a credit. A credit returned in a cycle can be spent in it.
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

  // The partition reports idle only with every credit back and no event on
  // its way to the head buffer
  for (genvar p = 0; p < 4; p++) begin : g_partition
    always @* begin
      if (reset_done) begin
        if (mrg_valid[p]) begin
          send_with_credit : assume (credits[p] != 3'd0 || mrg_credit[p]);
        end
        if (mrg_idle[p]) begin
          idle_owes_nothing : assume (credits[p] == 3'd4 && !mrg_valid[p]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle report
  // ---------------------------------------------------------------------------

  logic [3:0] status_idle;
  logic       status_empty;
  logic       head_events;
  logic       nothing_held;

  assign status_idle  = u_regs.status[7:4];
  assign status_empty = u_regs.status[8];
  assign head_events  = |{u_pick.fill[0], u_pick.fill[1], u_pick.fill[2], u_pick.fill[3]};
  assign nothing_held = !head_events && !pick_valid && !transport_valid && !format_valid;

  always @* begin
    if (reset_done) begin
      idle_and_empty_hold_nothing : assert (!(status_idle == 4'hf && status_empty) || nothing_held);
    end
  end

  // Each IDLE bit against its own partition's events
  logic [3:0] part_records;

  always_comb begin
    part_records = '0;
    for (int p = 0; p < 4; p++) begin
      part_records[p] = (pick_valid && pick_source[4:3] == 2'(p))
                        || (transport_valid && u_format.transport_source[4:3] == 2'(p))
                        || (format_valid && u_format.format_source[4:3] == 2'(p));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_idle
    always @* begin
      if (reset_done && status_idle[p]) begin
        idle_bit_holds_nothing : assert (u_pick.fill[p] == 3'd0 && !part_records[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  always @* begin
    own_reset_seen : assert (!u_pick.reset_seen || reset_done);
  end

  for (genvar p = 0; p < 4; p++) begin : g_state
    always @* begin
      if (reset_done) begin
        credits_in_use  : assert (4'(credits[p]) + 4'(u_pick.fill[p]) + 4'(mrg_credit[p]) == 4'd4);
        idle_after_pops : assert (!part_idle[p] || (u_pick.fill[p] == 3'd0 && !mrg_credit[p]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  logic written;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (record_write) begin
      written <= 1'b1;
    end
  end

  always @* begin
    if (reset_done && rst_n) begin
      // Stream complete after a record was written
      idle_after_record : cover (written && status_idle == 4'hf && status_empty);
      // An export reset holds a record whose partition already reports idle
      idle_masked_in_hold : cover (hold && format_valid && part_idle == 4'hf && status_idle != 4'hf);
    end
  end

endmodule
