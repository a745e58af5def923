// ============================================================================
// tcu_srcbuf.sv : 64-entry event buffer of one source
// ============================================================================

module tcu_srcbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Accepted events from the ingress
  input  logic        in_valid,
  input  logic [63:0] in_data,

  // Staging
  input  logic        staged_two,
  input  logic        staged_three,
  output logic        bypass_valid,
  output logic        fill_valid,
  output logic [63:0] fill_data,
  output logic        buffered,
  output logic        buffered_next,

  // Credit return
  output logic        entry_freed
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_next;
  logic [6:0] read_next;
  logic       empty;
  logic       read_issue;
  logic       write;

  // Read ahead only while the staging can take the word even if it pops
  // nothing, so that the late pop never reaches the macro's enable
  assign read_issue = ~empty & (fill_valid ? ~staged_two : ~staged_three);

  // Write-through bypass while nothing is buffered or in flight
  assign bypass_valid = in_valid & empty & ~fill_valid & ~staged_three;
  assign write        = in_valid & ~bypass_valid;

  assign buffered    = ~empty | fill_valid;
  assign entry_freed = read_issue | bypass_valid;

  // The empty flag is a register of its own because it starts the pick loop
  assign write_next    = write_pointer + 7'(write);
  assign read_next     = read_pointer + 7'(read_issue);
  assign buffered_next = (write_next != read_next) | read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      empty         <= 1'b1;
      fill_valid    <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      empty         <= write_next == read_next;
      fill_valid    <= read_issue;
    end
  end

  tcu_ram64x64 u_ram (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write),
    .write_address (write_pointer[5:0]),
    .write_data    (in_data),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (fill_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // A source that keeps to its credits never finds the buffer full
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !write || (write_pointer - read_pointer) != 7'd64);

endmodule
