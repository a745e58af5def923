// ============================================================================
// tcu_expbuf.sv : export buffer, pointers and clock crossing
// ============================================================================

module tcu_expbuf (
  // Trace side
  input  logic         clk,
  input  logic         merge_clk,
  input  logic         trace_rst_n,
  input  logic         write_pointer_rst_n,
  input  logic         exp_rst_in_trace_n,
  input  logic         record_write,
  input  logic [127:0] record,
  input  logic [2:0]   pipeline_valid,
  output logic         room,
  output logic         buffer_empty,

  // Export side
  input  logic         exp_clk,
  input  logic         link_rst_n,
  input  logic         trace_rst_in_exp_n,
  input  logic         read_pointer_rst_n,
  input  logic         scan_en,
  input  logic         link_one_free,
  input  logic         link_two_free,
  output logic         read_valid,
  output logic [127:0] read_data
);

  function automatic logic [8:0] to_gray(logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] write_next;

  assign write_next = write_pointer + 9'd1;

  always_ff @(posedge merge_clk) begin
    if (!write_pointer_rst_n || !exp_rst_in_trace_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (record_write) begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Room and empty, trace side
  // ---------------------------------------------------------------------------

  logic [8:0] read_gray;
  logic [8:0] read_gray_seen;
  logic [8:0] level;

  tcu_sync #(.WIDTH(9), .STAGES(2)) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Records reserved: stored and not seen read, plus those between the pick
  // and the write
  assign level = write_pointer - from_gray(read_gray_seen)
               + 9'(pipeline_valid[0]) + 9'(pipeline_valid[1]) + 9'(pipeline_valid[2]);

  // The flag is one cycle old when the pick uses it, so it keeps one entry
  // spare for a pop that it has not yet counted.
  always_ff @(posedge clk) begin
    if (!trace_rst_n || !exp_rst_in_trace_n) begin
      room <= 1'b0;
    end else begin
      room <= level < 9'd255;
    end
  end

  assign buffer_empty = !exp_rst_in_trace_n | (write_gray == read_gray_seen);

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  logic       read_clk;
  logic [8:0] write_gray_seen;
  logic [8:0] read_pointer;
  logic [8:0] read_next;
  logic       read_blocked;
  logic       not_empty;
  logic       read_issue;
  logic       read_pair;

  tcu_sync #(.WIDTH(9), .STAGES(2)) u_write_sync (
    .clk (exp_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_blocked = !link_rst_n | !trace_rst_in_exp_n;
  assign not_empty    = read_gray != write_gray_seen;
  assign read_issue   = not_empty & !read_blocked & (read_valid ? link_two_free : link_one_free);
  assign read_next    = read_pointer + 9'd1;

  // Read side clock, stopped while the buffer is empty
  tcu_clock_gate u_read_gate (
    .clk         (exp_clk),
    .enable      (read_blocked | not_empty | read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_blocked) begin
      read_pointer <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(read_issue);
      read_valid   <= read_issue;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n || !trace_rst_in_exp_n) begin
      read_gray <= '0;
    end else if (read_issue) begin
      read_gray <= to_gray(read_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_issue) begin
      read_pair <= read_pointer[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer macros
  // ---------------------------------------------------------------------------

  // Pair 0 holds records 0 to 127 and pair 1 records 128 to 255, each pair a
  // low and a high half of the record
  logic [1:0][127:0] pair_data;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic write_enable;
    logic read_enable;

    assign write_enable = record_write & (write_pointer[7] == 1'(pair));
    assign read_enable  = read_issue & (read_pointer[7] == 1'(pair));

    tcu_ram128x64 u_ram_low (
      .test_enable   (scan_en),
      .write_clk     (merge_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[6:0]),
      .write_data    (record[63:0]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (pair_data[pair][63:0])
    );

    tcu_ram128x64 u_ram_high (
      .test_enable   (scan_en),
      .write_clk     (merge_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[6:0]),
      .write_data    (record[127:64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (pair_data[pair][127:64])
    );
  end

  assign read_data = pair_data[read_pair];

endmodule
