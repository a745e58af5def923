// ============================================================================
// tcu_export.sv : export link stage with skid entries
// ============================================================================

module tcu_export (
  input  logic         exp_clk,
  input  logic         link_rst_n,
  input  logic         trace_rst_in_exp_n,
  input  logic         test_enable,

  // Buffer reads, one cycle after issue
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic         link_one_free,
  output logic         link_two_free,

  // Export link
  input  logic         exp_ready,
  output logic         exp_valid,
  output logic [127:0] exp_data
);

  // Slot 0 is on offer at the port, slots 1 and 2 fill behind it in order.
  // Reads are issued against free slots without looking at exp_ready, so
  // two skid slots are needed to keep one record per cycle.
  logic         valid_1;
  logic         valid_2;
  logic [127:0] data_1;
  logic [127:0] data_2;
  logic         accept;
  logic         incoming;

  assign accept   = exp_valid & exp_ready;
  assign incoming = read_valid & trace_rst_in_exp_n;

  assign link_one_free = !valid_2;
  assign link_two_free = !valid_1;

  // ---------------------------------------------------------------------------
  // Offer slot
  // ---------------------------------------------------------------------------

  // A trace reset alone leaves the record on offer in place until it is taken
  always_ff @(posedge exp_clk) begin
    if (!link_rst_n) begin
      exp_valid <= 1'b0;
      exp_data  <= '0;
    end else if (accept || !exp_valid) begin
      if (valid_1 && trace_rst_in_exp_n) begin
        exp_valid <= 1'b1;
        exp_data  <= data_1;
      end else if (incoming) begin
        exp_valid <= 1'b1;
        exp_data  <= read_data;
      end else begin
        exp_valid <= 1'b0;
        exp_data  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge exp_clk) begin
    if (!link_rst_n || !trace_rst_in_exp_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (accept) begin
      valid_1 <= valid_2 | (incoming & valid_1);
      valid_2 <= incoming & valid_2;
    end else begin
      valid_1 <= valid_1 | (incoming & exp_valid);
      valid_2 <= valid_2 | (incoming & valid_1);
    end
  end

  // The skid slots fill only while the port stalls, so each slot's clock
  // runs only in a cycle that loads it, and the gate alone holds the slot in
  // every other cycle.
  logic load_1;
  logic load_2;
  logic clk_1;
  logic clk_2;

  assign load_1 = accept ? (valid_2 | (incoming & valid_1)) : (incoming & exp_valid & !valid_1);
  assign load_2 = incoming & (accept ? valid_2 : (valid_1 & !valid_2));

  tcu_clock_gate u_gate_1 (
    .clk         (exp_clk),
    .enable      (load_1),
    .test_enable (test_enable),
    .gated_clk   (clk_1)
  );

  tcu_clock_gate u_gate_2 (
    .clk         (exp_clk),
    .enable      (load_2),
    .test_enable (test_enable),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk_1) begin
    data_1 <= (accept && valid_2) ? data_2 : read_data;
  end

  always_ff @(posedge clk_2) begin
    data_2 <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start once the reset has been low for four cycles and released.
  // From a random start the reset pipeline can give shorter pulses, which
  // leave the neighbouring units unreset. The flags take an initial value for
  // simulation, so they use a plain always block, and synthesis removes them
  // along with the checks.
  logic [2:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen    = 1'b0;
  end

  always @(posedge exp_clk) begin
    reset_history <= {reset_history[1:0], !link_rst_n};
    if (!link_rst_n && &reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  skid_overflow : assert property (@(posedge exp_clk) disable iff (link_rst_n !== 1'b1 || !reset_seen) !(incoming && valid_2 && !accept));

endmodule
