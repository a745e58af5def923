// ============================================================================
// format_gates_check.sv : formatter with stage gates against release 1.3
// ============================================================================

module format_gates_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        hold,
  input logic        pick_valid,
  input logic [4:0]  pick_source,
  input logic [15:0] pick_stamp,
  input logic [47:0] pick_payload,
  input logic [31:0] format_count,
  input logic        age_state
);

  // --------------------------------------------------------------------------
  // Both formatters on the same inputs
  // --------------------------------------------------------------------------

  // The clock is a free input and the clock gate cell is its latch and AND
  // gate, so that every edge of clk, gated or not, is seen as it comes.
  // test_enable is free too, since the load terms stay on the flops.
  logic         transport_valid [2];
  logic         format_valid    [2];
  logic         record_write    [2];
  logic [127:0] record          [2];
  logic         order_event     [2];
  logic [3:0]   record_parts    [2];

  tcu_format u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .hold            (hold),
    .pick_valid      (pick_valid),
    .pick_source     (pick_source),
    .pick_stamp      (pick_stamp),
    .pick_payload    (pick_payload),
    .format_count    (format_count),
    .age_state       (age_state),
    .transport_valid (transport_valid[0]),
    .format_valid    (format_valid[0]),
    .record_write    (record_write[0]),
    .record          (record[0]),
    .order_event     (order_event[0]),
    .record_parts    (record_parts[0])
  );

  tcu_format_release_1_3 u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .pick_valid      (pick_valid),
    .pick_source     (pick_source),
    .pick_stamp      (pick_stamp),
    .pick_payload    (pick_payload),
    .format_count    (format_count),
    .age_state       (age_state),
    .transport_valid (transport_valid[1]),
    .format_valid    (format_valid[1]),
    .record_write    (record_write[1]),
    .record          (record[1]),
    .order_event     (order_event[1]),
    .record_parts    (record_parts[1])
  );

  // --------------------------------------------------------------------------
  // Register state of both
  // --------------------------------------------------------------------------

  logic transport_equal;
  logic format_equal;
  logic key_equal;
  logic valid_equal;

  assign transport_equal = u_gated.transport_source == u_release.transport_source
                         && u_gated.transport_stamp == u_release.transport_stamp
                         && u_gated.transport_payload == u_release.transport_payload;
  assign format_equal    = u_gated.format_source == u_release.format_source
                         && u_gated.format_stamp == u_release.format_stamp
                         && u_gated.format_payload == u_release.format_payload;
  assign key_equal       = u_gated.previous_key == u_release.previous_key;
  assign valid_equal     = transport_valid[0] == transport_valid[1]
                         && format_valid[0] == format_valid[1]
                         && u_gated.previous_valid == u_release.previous_valid;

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
      assume (transport_equal);
      assume (format_equal);
      assume (key_equal);
      assume (valid_equal);
    end
  end

  always @* begin
    same_transport : assert (transport_equal);
    same_format    : assert (format_equal);
    same_key       : assert (key_equal);
    same_valid     : assert (valid_equal);
    same_record    : assert (record[0] == record[1] && record_write[0] == record_write[1]);
  end

endmodule
