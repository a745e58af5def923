// ============================================================================
// tcu_ram128x64.sv : two-clock 128x64 register file wrapper
// ============================================================================

module tcu_ram128x64 (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Clocks gated by access
  // Each port's clock runs only in a cycle with a real access, since the
  // register file's clock pins draw their full energy on every edge.
  logic write_gated_clk;
  logic read_gated_clk;

  tcu_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_gated_clk)
  );

  tcu_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_gated_clk)
  );

  // Whole words only, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .wclk      (write_gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
