// ============================================================================
// tcu_ingress.sv : source link register, enable check and credits
// ============================================================================

module tcu_ingress (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // Source link
  input  logic        src_valid,
  input  logic [63:0] src_data,
  output logic        src_credit,

  // Registered configuration and aligned count
  input  logic        enable,
  input  logic        enable_prev,
  input  logic        change_open,
  input  logic [15:0] change_count,
  input  logic [15:0] stamp_limit,

  // Credit sources
  input  logic        credit_start,
  input  logic        entry_freed,

  // Accepted event
  output logic        event_valid,
  output logic [63:0] event_data,

  // Status pulses
  output logic        sts_late,
  output logic        sts_discard
);

  localparam logic [6:0] INITIAL_CREDITS = 7'd64;

  // Stamp a is earlier than stamp b in the 16-bit window
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  // The valid bit is on the free-running clock and the data on the gated one.
  // Data lost behind a closed gate belong to events that are discarded,
  // because the registered enables stop with the gate and were all off when
  // it closed.
  logic        link_valid;
  logic [63:0] link_data;
  logic [15:0] link_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= src_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (src_valid) begin
      link_data <= src_data;
    end
  end

  assign link_stamp = link_data[63:48];

  // --------------------------------------------------------------------------
  // Enable by stamp
  // --------------------------------------------------------------------------

  logic before_change;
  logic enabled;
  logic discard;

  assign before_change = earlier(link_stamp, change_count);
  assign enabled       = (change_open & before_change) ? enable_prev : enable;
  assign event_valid   = link_valid & enabled;
  assign discard       = link_valid & ~enabled;
  assign event_data    = link_data;

  // --------------------------------------------------------------------------
  // Late check
  // --------------------------------------------------------------------------

  // stamp_limit is the arrival count minus 48 for the event held here
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sts_late <= 1'b0;
    end else begin
      sts_late <= event_valid & earlier(link_stamp, stamp_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_discard <= 1'b0;
    end else begin
      sts_discard <= discard;
    end
  end

  // --------------------------------------------------------------------------
  // Credits owed
  // --------------------------------------------------------------------------

  logic [6:0] owed;
  logic [6:0] owed_total;
  logic       send_credit;

  assign owed_total  = owed + (credit_start ? INITIAL_CREDITS : 7'd0) + 7'(entry_freed) + 7'(discard);
  assign send_credit = owed_total != 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      src_credit <= 1'b0;
    end else begin
      owed       <= owed_total - 7'(send_credit);
      src_credit <= send_credit;
    end
  end

endmodule
