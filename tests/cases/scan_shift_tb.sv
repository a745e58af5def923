// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay low, since they reach no flop in shift.
`ifdef SCAN_TOP
  tcu dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .exp_clk    (clk),
    .exp_rst_n  (1'b0),
    .src_valid  ('0),
    .src_data   ('0),
    .src_credit (),
    .sync_count ('0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .exp_valid  (),
    .exp_data   (),
    .exp_ready  (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tcu_part dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .src_valid        ('0),
    .src_data         ('0),
    .src_credit       (),
    .cnt_count        ('0),
    .ctl_enable       ('0),
    .ctl_enable_prev  ('0),
    .ctl_change_count ('0),
    .ctl_change_open  (1'b0),
    .mrg_valid        (),
    .mrg_event        (),
    .mrg_credit       (1'b0),
    .mrg_key_valid    (),
    .mrg_key          (),
    .mrg_held         (),
    .mrg_idle         (),
    .sts_ready        (),
    .sts_late         (),
    .sts_discard      (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift clock
  // --------------------------------------------------------------------------
  // Both clocks run on one 10 ns period. Inputs change and outputs are read
  // at the falling edge.
  always #5 clk = ~clk;

  int unsigned       flops;
  int unsigned       limit;
  logic [CHAINS-1:0] inverted;
  int                length [CHAINS];
  int                errors [CHAINS];
  int                total;
  int                failures;

  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: +flops=N is missing");
    end
    limit = flops + 16;

    // ------------------------------------------------------------------------
    // Flush of zeros
    // ------------------------------------------------------------------------
    @(negedge clk);
    repeat (limit) shift('0);
    inverted = scan_out;
    repeat (8) begin
      shift('0);
      if (scan_out !== inverted) begin
        $display("SCAN FAIL output not steady after a flush of zeros: %b", scan_out ^ inverted);
        $fatal(1, "scan: unsteady output");
      end
    end

    // ------------------------------------------------------------------------
    // Walking one
    // ------------------------------------------------------------------------
    for (int k = 0; k < CHAINS; k++) length[k] = -1;
    shift('1);
    for (int t = 0; t <= limit; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] < 0 && scan_out[k] !== inverted[k]) length[k] = t + 1;
      end
      shift('0);
    end

    // ------------------------------------------------------------------------
    // Alternating pattern
    // ------------------------------------------------------------------------
    // Pairs of ones and zeros follow single bits, so that a chain that is one
    // flop short or long shows as well.
    for (int k = 0; k < CHAINS; k++) errors[k] = 0;
    for (int t = 0; t < 2 * limit; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        automatic int sent = t - length[k];
        if (length[k] >= 0 && sent >= 0) begin
          if (scan_out[k] !== (pattern(sent) ^ inverted[k])) errors[k]++;
        end
      end
      shift({CHAINS{pattern(t)}});
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    total    = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d inverted %0d errors %0d", k, length[k], inverted[k], errors[k]);
      if (length[k] <= 0 || errors[k] != 0) failures++;
      if (length[k] > 0) total += length[k];
    end
    $display("SCAN shifted %0d of %0d flops", total, flops);
    if (total != flops) failures++;
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", failures);
    end
    $finish;
  end

  function automatic logic pattern(input int t);
    return (t % 6) inside {0, 2, 3};
  endfunction

endmodule
