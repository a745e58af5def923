// ============================================================================
// ram_write_phase_unit_check.sv : register file with inverted write clock
// ============================================================================

module ram_write_phase_unit_check (
  input logic        clk,
  input logic        test_enable,
  input logic        write_enable_next,
  input logic [5:0]  write_address_next,
  input logic [63:0] write_data_next,
  input logic        read_enable_next,
  input logic [5:0]  read_address_next
);

  // Port registers
  // The source buffer drives the register file from flip-flops on the rising
  // edge, so the inputs here change only there. Nothing is accessed before
  // the first edge.
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;

  initial begin
    write_enable = 1'b0;
    read_enable  = 1'b0;
  end

  always @(posedge clk) begin
    write_enable  <= write_enable_next;
    write_address <= write_address_next;
    write_data    <= write_data_next;
    read_enable   <= read_enable_next;
    read_address  <= read_address_next;
  end

  // Never the same word
  always @* begin
`ifndef SAME_WORD
    assume (!(write_enable && read_enable && write_address == read_address));
`endif
  end

  // Both units
  logic [63:0] read_data_original;
  logic [63:0] read_data_inverted;

  tcu_ram64x64 u_original (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_original)
  );

  tcu_ram64x64_inverted u_inverted (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_inverted)
  );

  // Tracked word
  // The solver picks the tracked address, so every claim below holds for
  // each of the 64 words. The read data are compared after a read of the
  // tracked word, which covers every read once all words are taken.
  // The frontend drops the anyconst attribute, so the address is a register
  // that only reloads itself and keeps the free value it starts with.
  (* keep *) logic [5:0] tracked;

  always @(posedge clk) begin
    tracked <= tracked;
  end

  logic       first_cycle;
  logic       read_seen;
  logic [5:0] last_read;

  initial begin
    first_cycle = 1'b1;
    read_seen   = 1'b0;
  end

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    if (read_enable) begin
      read_seen <= 1'b1;
      last_read <= read_address;
    end
  end

  // Equal initial contents
  always @* begin
    if (first_cycle) begin
      assume (u_original.u_macro.mem[tracked] == u_inverted.u_macro.mem[tracked]);
      assume (read_data_original == read_data_inverted);
    end
  end

  // Same word, same read data
  // While the clock is low the inverted copy already holds the word that
  // the original writes at the next rising edge.
  logic word_pending;
  logic word_equal;
  logic word_ahead;

  assign word_pending = !clk && write_enable && write_address == tracked;
  assign word_equal   = u_original.u_macro.mem[tracked] == u_inverted.u_macro.mem[tracked];
  assign word_ahead   = u_inverted.u_macro.mem[tracked] == write_data;

  always @* begin
    no_early_write : assert (!first_cycle || !write_enable);
    if (!clk && write_enable) begin
      inverted_gate_open : assert (u_inverted.u_write_gate.u_icg.open);
    end
    tracked_word_equal : assert (word_pending ? word_ahead : word_equal);
    if (!read_seen || last_read == tracked) begin
      read_data_equal : assert (read_data_original == read_data_inverted);
    end
  end

endmodule
