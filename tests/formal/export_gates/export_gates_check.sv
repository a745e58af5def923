// ============================================================================
// export_gates_check.sv : export stage with slot gates against release 1.3
// ============================================================================

module export_gates_check (
  input logic         exp_clk,
  input logic         link_rst_n,
  input logic         trace_rst_in_exp_n,
  input logic         test_enable,
  input logic         read_valid,
  input logic [127:0] read_data,
  input logic         exp_ready
);

  // --------------------------------------------------------------------------
  // Both stages on the same inputs
  // --------------------------------------------------------------------------

  // The clock is a free input and the clock gate cell is its latch and AND
  // gate, so that every edge of exp_clk, gated or not, is seen as it comes.
  logic         one_free  [2];
  logic         two_free  [2];
  logic         exp_valid [2];
  logic [127:0] exp_data  [2];

  tcu_export u_gated (
    .exp_clk            (exp_clk),
    .link_rst_n         (link_rst_n),
    .trace_rst_in_exp_n (trace_rst_in_exp_n),
    .test_enable        (test_enable),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .link_one_free      (one_free[0]),
    .link_two_free      (two_free[0]),
    .exp_ready          (exp_ready),
    .exp_valid          (exp_valid[0]),
    .exp_data           (exp_data[0])
  );

  tcu_export_release_1_3 u_release (
    .exp_clk            (exp_clk),
    .link_rst_n         (link_rst_n),
    .trace_rst_in_exp_n (trace_rst_in_exp_n),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .link_one_free      (one_free[1]),
    .link_two_free      (two_free[1]),
    .exp_ready          (exp_ready),
    .exp_valid          (exp_valid[1]),
    .exp_data           (exp_data[1])
  );

  // --------------------------------------------------------------------------
  // Register state of both
  // --------------------------------------------------------------------------

  logic slots_equal;
  logic offer_equal;

  assign slots_equal = u_gated.data_1 == u_release.data_1
                     && u_gated.data_2 == u_release.data_2;
  assign offer_equal = exp_valid[0] == exp_valid[1]
                     && exp_data[0] == exp_data[1]
                     && u_gated.valid_1 == u_release.valid_1
                     && u_gated.valid_2 == u_release.valid_2;

  // --------------------------------------------------------------------------
  // Equal start, equal registers ever after
  // --------------------------------------------------------------------------

  // Scan shift is off. Its edges load the slots from the scan chains, which
  // the RTL does not hold.
  always @* begin
    assume (!test_enable);
  end

  // Both start from the same state, reset or not, until the first edge
  logic first_cycle;

  initial begin
    first_cycle = 1'b1;
  end

  always @(posedge exp_clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (slots_equal);
      assume (offer_equal);
    end
  end

  always @* begin
    same_slots : assert (slots_equal);
    same_offer : assert (offer_equal);
  end

endmodule
