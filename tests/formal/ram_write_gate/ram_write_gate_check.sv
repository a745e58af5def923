// ============================================================================
// ram_write_gate_check.sv : register file with and without write gate enable
// ============================================================================

module ram_write_gate_check (
  input logic        clk,
  input logic        test_enable,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [5:0]  read_address
);

  // Both units
  logic [63:0] read_data_original;
  logic [63:0] read_data_stuck;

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

  tcu_ram64x64_stuck u_stuck (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_stuck)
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
      assume (u_original.u_macro.mem[tracked] == u_stuck.u_macro.mem[tracked]);
      assume (read_data_original == read_data_stuck);
    end
  end

  // Same word, same read data
  always @* begin
    tracked_word_equal : assert (u_original.u_macro.mem[tracked] == u_stuck.u_macro.mem[tracked]);
    if (!read_seen || last_read == tracked) begin
      read_data_equal : assert (read_data_original == read_data_stuck);
    end
  end

endmodule
