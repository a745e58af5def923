// ============================================================================
// tcu.sv : trace capture and merge unit, top level
// ============================================================================

module tcu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          exp_clk,
  input  logic          exp_rst_n,
  input  logic [31:0]   src_valid,
  input  logic [2047:0] src_data,
  output logic [31:0]   src_credit,
  input  logic [31:0]   sync_count,
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          exp_valid,
  output logic [127:0]  exp_data,
  input  logic          exp_ready,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       trace_rst_n;
  logic [3:0] part_rst_n;
  logic       write_pointer_rst_n;
  logic       exp_rst_in_trace_n;
  logic       link_rst_n;
  logic       trace_rst_in_exp_n;
  logic       read_pointer_rst_n;

  tcu_reset u_reset (
    .clk                 (clk),
    .exp_clk             (exp_clk),
    .rst_n               (rst_n),
    .exp_rst_n           (exp_rst_n),
    .trace_rst_n         (trace_rst_n),
    .part_rst_n          (part_rst_n),
    .write_pointer_rst_n (write_pointer_rst_n),
    .exp_rst_in_trace_n  (exp_rst_in_trace_n),
    .link_rst_n          (link_rst_n),
    .trace_rst_in_exp_n  (trace_rst_in_exp_n),
    .read_pointer_rst_n  (read_pointer_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sync count
  // ---------------------------------------------------------------------------

  logic [15:0] cnt_count;
  logic [15:0] pick_count;
  logic [31:0] format_count;

  tcu_count u_count (
    .clk          (clk),
    .sync_count   (sync_count),
    .cnt_count    (cnt_count),
    .pick_count   (pick_count),
    .format_count (format_count)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [31:0]       ctl_enable;
  logic [31:0]       ctl_enable_prev;
  logic [15:0]       ctl_change_count;
  logic              ctl_change_open;
  logic [3:0]        mrg_valid;
  logic [3:0][66:0]  mrg_event;
  logic [3:0]        mrg_credit;
  logic [3:0]        mrg_key_valid;
  logic [3:0][18:0]  mrg_key;
  logic [3:0]        mrg_held;
  logic [3:0]        mrg_idle;
  logic [3:0]        sts_ready;
  logic [31:0]       sts_late;
  logic [31:0]       sts_discard;

  tcu_part u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .src_valid        (src_valid[7:0]),
    .src_data         (src_data[511:0]),
    .src_credit       (src_credit[7:0]),
    .cnt_count        (cnt_count),
    .ctl_enable       (ctl_enable[7:0]),
    .ctl_enable_prev  (ctl_enable_prev[7:0]),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open),
    .mrg_valid        (mrg_valid[0]),
    .mrg_event        (mrg_event[0]),
    .mrg_credit       (mrg_credit[0]),
    .mrg_key_valid    (mrg_key_valid[0]),
    .mrg_key          (mrg_key[0]),
    .mrg_held         (mrg_held[0]),
    .mrg_idle         (mrg_idle[0]),
    .sts_ready        (sts_ready[0]),
    .sts_late         (sts_late[7:0]),
    .sts_discard      (sts_discard[7:0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  tcu_part u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .src_valid        (src_valid[15:8]),
    .src_data         (src_data[1023:512]),
    .src_credit       (src_credit[15:8]),
    .cnt_count        (cnt_count),
    .ctl_enable       (ctl_enable[15:8]),
    .ctl_enable_prev  (ctl_enable_prev[15:8]),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open),
    .mrg_valid        (mrg_valid[1]),
    .mrg_event        (mrg_event[1]),
    .mrg_credit       (mrg_credit[1]),
    .mrg_key_valid    (mrg_key_valid[1]),
    .mrg_key          (mrg_key[1]),
    .mrg_held         (mrg_held[1]),
    .mrg_idle         (mrg_idle[1]),
    .sts_ready        (sts_ready[1]),
    .sts_late         (sts_late[15:8]),
    .sts_discard      (sts_discard[15:8]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  tcu_part u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .src_valid        (src_valid[23:16]),
    .src_data         (src_data[1535:1024]),
    .src_credit       (src_credit[23:16]),
    .cnt_count        (cnt_count),
    .ctl_enable       (ctl_enable[23:16]),
    .ctl_enable_prev  (ctl_enable_prev[23:16]),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open),
    .mrg_valid        (mrg_valid[2]),
    .mrg_event        (mrg_event[2]),
    .mrg_credit       (mrg_credit[2]),
    .mrg_key_valid    (mrg_key_valid[2]),
    .mrg_key          (mrg_key[2]),
    .mrg_held         (mrg_held[2]),
    .mrg_idle         (mrg_idle[2]),
    .sts_ready        (sts_ready[2]),
    .sts_late         (sts_late[23:16]),
    .sts_discard      (sts_discard[23:16]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  tcu_part u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .src_valid        (src_valid[31:24]),
    .src_data         (src_data[2047:1536]),
    .src_credit       (src_credit[31:24]),
    .cnt_count        (cnt_count),
    .ctl_enable       (ctl_enable[31:24]),
    .ctl_enable_prev  (ctl_enable_prev[31:24]),
    .ctl_change_count (ctl_change_count),
    .ctl_change_open  (ctl_change_open),
    .mrg_valid        (mrg_valid[3]),
    .mrg_event        (mrg_event[3]),
    .mrg_credit       (mrg_credit[3]),
    .mrg_key_valid    (mrg_key_valid[3]),
    .mrg_key          (mrg_key[3]),
    .mrg_held         (mrg_held[3]),
    .mrg_idle         (mrg_idle[3]),
    .sts_ready        (sts_ready[3]),
    .sts_late         (sts_late[31:24]),
    .sts_discard      (sts_discard[31:24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Top chains are stitched in the layout
  assign scan_out[18:16] = 3'd0;

  // ---------------------------------------------------------------------------
  // Merge clock
  // ---------------------------------------------------------------------------

  logic merge_clk;
  logic pick_busy;
  logic transport_valid;
  logic format_valid;

  // Open while any partition is active, anything is in flight at the top,
  // or a reset has to reach the merge registers
  tcu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (!trace_rst_n | !write_pointer_rst_n | !exp_rst_in_trace_n | pick_busy | transport_valid | format_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // ---------------------------------------------------------------------------
  // Four-way pick
  // ---------------------------------------------------------------------------

  logic        room;
  logic        hold;
  logic        pick_valid;
  logic [4:0]  pick_source;
  logic [15:0] pick_stamp;
  logic [47:0] pick_payload;
  logic [3:0]  part_idle;
  logic        age_state;
  logic        age_event;

  // The merge stops while the export domain is in reset
  assign hold = !exp_rst_in_trace_n;

  tcu_pick4 u_pick (
    .clk             (merge_clk),
    .rst_n           (trace_rst_n),
    .test_enable     (scan_en),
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

  // ---------------------------------------------------------------------------
  // Formatter
  // ---------------------------------------------------------------------------

  logic         record_write;
  logic [127:0] record;
  logic         order_event;
  logic [3:0]   record_parts;

  tcu_format u_format (
    .clk             (merge_clk),
    .rst_n           (trace_rst_n),
    .test_enable     (scan_en),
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

  // ---------------------------------------------------------------------------
  // Export buffer and link
  // ---------------------------------------------------------------------------

  logic         buffer_empty;
  logic         link_one_free;
  logic         link_two_free;
  logic         read_valid;
  logic [127:0] read_data;

  tcu_expbuf u_expbuf (
    .clk                 (clk),
    .merge_clk           (merge_clk),
    .trace_rst_n         (trace_rst_n),
    .write_pointer_rst_n (write_pointer_rst_n),
    .exp_rst_in_trace_n  (exp_rst_in_trace_n),
    .record_write        (record_write),
    .record              (record),
    .pipeline_valid      ({pick_valid, transport_valid, format_valid}),
    .room                (room),
    .buffer_empty        (buffer_empty),
    .exp_clk             (exp_clk),
    .link_rst_n          (link_rst_n),
    .trace_rst_in_exp_n  (trace_rst_in_exp_n),
    .read_pointer_rst_n  (read_pointer_rst_n),
    .scan_en             (scan_en),
    .link_one_free       (link_one_free),
    .link_two_free       (link_two_free),
    .read_valid          (read_valid),
    .read_data           (read_data)
  );

  tcu_export u_export (
    .exp_clk            (exp_clk),
    .link_rst_n         (link_rst_n),
    .trace_rst_in_exp_n (trace_rst_in_exp_n),
    .test_enable        (scan_en),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .link_one_free      (link_one_free),
    .link_two_free      (link_two_free),
    .exp_ready          (exp_ready),
    .exp_valid          (exp_valid),
    .exp_data           (exp_data)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  tcu_regs u_regs (
    .clk              (clk),
    .rst_n            (trace_rst_n),
    .test_enable      (scan_en),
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

endmodule
