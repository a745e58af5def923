// ============================================================================
// tcu_reset.sv : reset synchronizers and cross-domain resets
// ============================================================================

module tcu_reset (
  input  logic       clk,
  input  logic       exp_clk,
  input  logic       rst_n,
  input  logic       exp_rst_n,

  // Trace domain
  output logic       trace_rst_n,
  output logic [3:0] part_rst_n,
  output logic       write_pointer_rst_n,
  output logic       exp_rst_in_trace_n,

  // Export domain
  output logic       link_rst_n,
  output logic       trace_rst_in_exp_n,
  output logic       read_pointer_rst_n
);

  // ---------------------------------------------------------------------------
  // Trace domain
  // ---------------------------------------------------------------------------

  logic       trace_sync_n;
  logic [2:0] trace_delay_n;

  tcu_sync #(.WIDTH(1), .STAGES(2)) u_trace_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (trace_sync_n)
  );

  // Distribution registers. The partitions get theirs one cycle after the
  // top, which places their release four cycles after the port's.
  always_ff @(posedge clk) begin
    trace_rst_n <= trace_sync_n;
    part_rst_n  <= {4{trace_rst_n}};
  end

  // The write pointer is cleared three cycles after the rest of the trace
  // domain, so that the export side, through its own synchronizer, always
  // sees the reset before it sees the pointer jump.
  always_ff @(posedge clk) begin
    trace_delay_n <= {trace_delay_n[1:0], trace_rst_n};
  end

  assign write_pointer_rst_n = trace_rst_n | trace_delay_n[2];

  tcu_sync #(.WIDTH(1), .STAGES(2)) u_exp_to_trace (
    .clk (clk),
    .d   (link_rst_n),
    .q   (exp_rst_in_trace_n)
  );

  // ---------------------------------------------------------------------------
  // Export domain
  // ---------------------------------------------------------------------------

  logic [1:0] link_delay_n;

  // The synchronizer output drives the link stage directly, to keep exp_valid
  // low from the third export cycle of the reset.
  tcu_sync #(.WIDTH(1), .STAGES(2)) u_exp_sync (
    .clk (exp_clk),
    .d   (exp_rst_n),
    .q   (link_rst_n)
  );

  // Same ordering as the write pointer, toward the trace side
  always_ff @(posedge exp_clk) begin
    link_delay_n <= {link_delay_n[0], link_rst_n};
  end

  assign read_pointer_rst_n = link_rst_n | link_delay_n[1];

  tcu_sync #(.WIDTH(1), .STAGES(2)) u_trace_to_exp (
    .clk (exp_clk),
    .d   (trace_rst_n),
    .q   (trace_rst_in_exp_n)
  );

endmodule
