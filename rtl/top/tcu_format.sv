// ============================================================================
// tcu_format.sv : transport register, record build and order check
// ============================================================================

module tcu_format (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         hold,

  // Picked event
  input  logic         pick_valid,
  input  logic [4:0]   pick_source,
  input  logic [15:0]  pick_stamp,
  input  logic [47:0]  pick_payload,

  // Count and age
  input  logic [31:0]  format_count,
  input  logic         age_state,

  // Record to the export buffer
  output logic         transport_valid,
  output logic         format_valid,
  output logic         record_write,
  output logic [127:0] record,
  output logic         order_event,

  // Partitions with a record between the pick and the export buffer
  output logic [3:0]   record_parts
);

  localparam logic [31:0] HEADER = 32'h5443_5552;

  // ---------------------------------------------------------------------------
  // Transport register
  // ---------------------------------------------------------------------------

  logic [4:0]  transport_source;
  logic [15:0] transport_stamp;
  logic [47:0] transport_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else if (!hold) begin
      transport_valid <= pick_valid;
    end
  end

  // The data registers of each stage are clocked only when they load. The
  // load terms stay on the flops as well, because the one-clock proofs of
  // this unit see every edge of clk.
  logic transport_load;
  logic transport_clk;

  assign transport_load = !hold & pick_valid;

  tcu_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (transport_load),
    .test_enable (test_enable),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    if (transport_load) begin
      transport_source  <= pick_source;
      transport_stamp   <= pick_stamp;
      transport_payload <= pick_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Full stamp
  // ---------------------------------------------------------------------------

  // Largest value up to the aligned count whose low half is the stamp
  logic        stamp_ahead;
  logic [15:0] stamp_high;

  assign stamp_ahead = transport_stamp > format_count[15:0];
  assign stamp_high  = format_count[31:16] - 16'(stamp_ahead);

  logic [4:0]  format_source;
  logic [31:0] format_stamp;
  logic [47:0] format_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_valid <= 1'b0;
    end else if (!hold) begin
      format_valid <= transport_valid;
    end
  end

  logic format_load;
  logic format_clk;

  assign format_load = !hold & transport_valid;

  tcu_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_load),
    .test_enable (test_enable),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    if (format_load) begin
      format_source  <= transport_source;
      format_stamp   <= {stamp_high, transport_stamp};
      format_payload <= transport_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Records on their way
  // ---------------------------------------------------------------------------

  // A partition's idle report must not reach STATUS before its last record
  // is in the export buffer, so each register from the pick to the buffer's
  // write marks the partition of the record that it holds. The marks follow
  // the valid flags, which the hold of an export reset keeps.
  always_comb begin
    record_parts = '0;
    if (pick_valid) begin
      record_parts[pick_source[4:3]] = 1'b1;
    end
    if (transport_valid) begin
      record_parts[transport_source[4:3]] = 1'b1;
    end
    if (format_valid) begin
      record_parts[format_source[4:3]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Order check
  // ---------------------------------------------------------------------------

  logic [36:0] record_key;
  logic [36:0] previous_key;
  logic [36:0] key_step;
  logic        previous_valid;
  logic        order_flag;

  // Keys compare in a window modulo 2^37, so the wrap of the count at
  // 2^32 raises no flag
  assign record_key   = {format_stamp, format_source};
  assign key_step     = record_key - previous_key;
  assign order_flag   = previous_valid & (key_step >= 37'h10_0000_0000);
  assign record_write = format_valid & !hold;
  assign order_event  = record_write & order_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (record_write) begin
      previous_valid <= 1'b1;
    end
  end

  logic key_clk;

  tcu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (record_write),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (record_write) begin
      previous_key <= record_key;
    end
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  // The age flag is taken in the write cycle itself
  assign record = {HEADER, 9'd0, order_flag, age_state, format_source, format_stamp, format_payload};

endmodule
