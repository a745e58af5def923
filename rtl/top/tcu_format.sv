// ============================================================================
// tcu_format.sv : transport register, record build and order check
// ============================================================================

module tcu_format (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         order_event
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

  always_ff @(posedge clk) begin
    if (!hold && pick_valid) begin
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

  always_ff @(posedge clk) begin
    if (!hold && transport_valid) begin
      format_source  <= transport_source;
      format_stamp   <= {stamp_high, transport_stamp};
      format_payload <= transport_payload;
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
  assign order_flag   = previous_valid & key_step[36];
  assign record_write = format_valid & !hold;
  assign order_event  = record_write & order_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (record_write) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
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
