// ============================================================================
// tcu_count.sv : sync count register and its aligned copies
// ============================================================================

module tcu_count (
  input  logic        clk,
  input  logic [31:0] sync_count,
  output logic [15:0] cnt_count,
  output logic [15:0] pick_count,
  output logic [31:0] format_count
);

  // Stage k holds the count of k cycles ago
  logic [31:0] count_stage [1:7];

  always_ff @(posedge clk) begin
    count_stage[1] <= sync_count;
    for (int k = 2; k <= 7; k++) begin
      count_stage[k] <= count_stage[k-1];
    end
  end

  // Partition staging, top head buffers, formatter
  assign cnt_count    = count_stage[2][15:0];
  assign pick_count   = count_stage[5][15:0];
  assign format_count = count_stage[7];

endmodule
