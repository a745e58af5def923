// ============================================================================
// ram_write_phase_check.sv : no same-word read and write in a source buffer
// ============================================================================

module ram_write_phase_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        staged_two,
  input logic        staged_three
);

  logic        bypass_valid;
  logic        fill_valid;
  logic [63:0] fill_data;
  logic        buffered;
  logic        buffered_next;
  logic        entry_freed;

  tcu_srcbuf u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .staged_two    (staged_two),
    .staged_three  (staged_three),
    .bypass_valid  (bypass_valid),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .buffered      (buffered),
    .buffered_next (buffered_next),
    .entry_freed   (entry_freed)
  );

  // Start in reset
  logic first_cycle;
  logic reset_done;

  initial begin
    first_cycle = 1'b1;
    reset_done  = 1'b0;
  end

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Source credits
  // Events held are those accepted and not yet freed, up to the cycle before.
  // A freed entry's credit reaches the source no earlier than the next cycle,
  // through the credit register and the link register, so a source that keeps
  // to its 64 credits never presents an event while 64 are held. This bound
  // is looser than any real source and ingress, and discarded events are left
  // out because each of them returns the credit it spent. The bound also
  // holds in the first cycle of a reset, where the link register still holds
  // an event sent before it.
  logic [6:0] held;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 7'(in_valid) - 7'(entry_freed);
    end
  end

  always @* begin
    if (reset_done && in_valid) begin
      assume (held < 7'd64);
    end
  end

  // Buffer state
  // The buffer's own overflow check starts after its own view of the reset,
  // which comes no earlier than the one here.
  always @* begin
    own_reset_seen : assert (!u_dut.reset_seen || reset_done);
    if (reset_done) begin
      held_in_buffer : assert (held == 7'(u_dut.write_pointer - u_dut.read_pointer));
      held_bound     : assert (held <= 7'd64);
      empty_flag     : assert (u_dut.empty == (u_dut.write_pointer == u_dut.read_pointer));
    end
  end

  // Register file inputs
  always @* begin
    if (reset_done) begin
      no_same_word : assert (!(u_dut.u_ram.write_enable && u_dut.u_ram.read_enable
                               && u_dut.u_ram.write_address == u_dut.u_ram.read_address));
    end
  end

  // Reach
  always @* begin
    if (reset_done && rst_n) begin
      buffer_full : cover (held == 7'd64);
      full_turn   : cover (held == 7'd63 && u_dut.u_ram.write_enable && u_dut.u_ram.read_enable);
    end
  end

endmodule

// Register file stand-in
// Only the register file's inputs are checked, so its read data are left free.
module tcu_ram64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  assign read_data = 'x;

endmodule
