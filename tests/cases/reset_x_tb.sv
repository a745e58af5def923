// ============================================================================
// reset_x_tb.sv : control outputs known after resets from an unknown start
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRACE_RESET_CYCLES  = 32;
  localparam int EXPORT_RESET_CYCLES = 16;
  localparam int WATCH_CYCLES        = 300;
  localparam int SHOWN               = 10;

  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  logic          exp_clk    = 1'b0;
  logic          exp_rst_n  = 1'b0;
  logic [31:0]   sync_count = '0;
  logic [31:0]   src_credit;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          exp_valid;
  logic [127:0]  exp_data;
  logic [18:0]   scan_out;

  // Sources idle, no register access, receiver ready
  tcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .exp_clk    (exp_clk),
    .exp_rst_n  (exp_rst_n),
    .src_valid  ('0),
    .src_data   ('0),
    .src_credit (src_credit),
    .sync_count (sync_count),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and count
  // --------------------------------------------------------------------------
  always #0.4545 clk     = ~clk;
  always #0.625  exp_clk = ~exp_clk;

  always @(posedge clk) sync_count <= sync_count + 1;

  // --------------------------------------------------------------------------
  // Resets for their minimum lengths
  // --------------------------------------------------------------------------
  bit trace_released;
  bit export_released;

  initial begin
    repeat (TRACE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    trace_released = 1'b1;
  end

  initial begin
    repeat (EXPORT_RESET_CYCLES) @(posedge exp_clk);
    @(negedge exp_clk);
    exp_rst_n = 1'b1;
    export_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  int checks;
  int unknown;

  task automatic expect_known(input string name, input logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("reset_x: %s is %b at %.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (trace_released && export_released) begin
      expect_known("src_credit", src_credit);
      expect_known("cfg_ack", cfg_ack);
      expect_known("u_part0 status", {dut.u_part0.mrg_valid, dut.u_part0.mrg_idle, dut.u_part0.sts_ready});
      expect_known("u_part1 status", {dut.u_part1.mrg_valid, dut.u_part1.mrg_idle, dut.u_part1.sts_ready});
      expect_known("u_part2 status", {dut.u_part2.mrg_valid, dut.u_part2.mrg_idle, dut.u_part2.sts_ready});
      expect_known("u_part3 status", {dut.u_part3.mrg_valid, dut.u_part3.mrg_idle, dut.u_part3.sts_ready});
    end
  end

  always @(negedge exp_clk) begin
    if (trace_released && export_released) begin
      expect_known("exp_valid", exp_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (trace_released && export_released);
    repeat (WATCH_CYCLES) @(posedge clk);
    if (unknown != 0) begin
      $error("reset_x: FAIL, %0d of %0d samples unknown over %0d trace cycles", unknown, checks, WATCH_CYCLES);
    end else begin
      $display("reset_x: PASS, %0d samples known over %0d trace cycles after the resets", checks, WATCH_CYCLES);
    end
    $finish;
  end

endmodule
