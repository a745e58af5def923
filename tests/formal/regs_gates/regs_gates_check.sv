// ============================================================================
// regs_gates_check.sv : register block with enable gate against release 1.3
// ============================================================================

module regs_gates_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [31:0] format_count,
  input logic [3:0]  sts_ready,
  input logic [31:0] sts_late,
  input logic [31:0] sts_discard,
  input logic [3:0]  part_idle,
  input logic [3:0]  record_parts,
  input logic        buffer_empty,
  input logic        age_state,
  input logic        age_event,
  input logic        order_event,
  input logic        record_write
);

  // --------------------------------------------------------------------------
  // Both register blocks on the same inputs
  // --------------------------------------------------------------------------

  // The clock is a free input and the clock gate cell is its latch and AND
  // gate, so that every edge of clk, gated or not, is seen as it comes.
  // test_enable is free too, since the load terms stay on the flops.
  logic        cfg_ack          [2];
  logic [31:0] cfg_rdata        [2];
  logic [31:0] ctl_enable       [2];
  logic [31:0] ctl_enable_prev  [2];
  logic [15:0] ctl_change_count [2];
  logic        ctl_change_open  [2];

  tcu_regs u_gated (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0]),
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
    .ctl_enable       (ctl_enable[0]),
    .ctl_enable_prev  (ctl_enable_prev[0]),
    .ctl_change_count (ctl_change_count[0]),
    .ctl_change_open  (ctl_change_open[0])
  );

  tcu_regs_release_1_3 u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1]),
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
    .ctl_enable       (ctl_enable[1]),
    .ctl_enable_prev  (ctl_enable_prev[1]),
    .ctl_change_count (ctl_change_count[1]),
    .ctl_change_open  (ctl_change_open[1])
  );

  // --------------------------------------------------------------------------
  // Register state of both
  // --------------------------------------------------------------------------

  logic enables_equal;
  logic others_equal;

  assign enables_equal = ctl_enable[0] == ctl_enable[1]
                       && ctl_enable_prev[0] == ctl_enable_prev[1]
                       && u_gated.change_count == u_release.change_count;

  always @* begin
    others_equal = u_gated.req_q == u_release.req_q
                 && u_gated.write_q == u_release.write_q
                 && u_gated.word_q == u_release.word_q
                 && u_gated.wdata_q == u_release.wdata_q
                 && cfg_ack[0] == cfg_ack[1]
                 && cfg_rdata[0] == cfg_rdata[1]
                 && u_gated.change_open == u_release.change_open
                 && u_gated.change_timer == u_release.change_timer
                 && u_gated.ready_q == u_release.ready_q
                 && u_gated.late_q == u_release.late_q
                 && u_gated.discard_q == u_release.discard_q
                 && u_gated.late_flag == u_release.late_flag
                 && u_gated.order_flag == u_release.order_flag
                 && u_gated.age_flag == u_release.age_flag
                 && u_gated.late_sources == u_release.late_sources
                 && u_gated.records == u_release.records
                 && u_gated.discards == u_release.discards
                 && u_gated.discard_total == u_release.discard_total;
    for (int p = 0; p < 4; p++) begin
      others_equal = others_equal && u_gated.discard_part[p] == u_release.discard_part[p];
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
      assume (enables_equal);
      assume (others_equal);
    end
  end

  always @* begin
    same_enables : assert (enables_equal);
    same_others  : assert (others_equal);
  end

endmodule
