// ============================================================================
// tcu_pick4.sv : head buffers and four-way pick-and-advance loop
// ============================================================================

module tcu_pick4 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Partition streams
  input  logic [3:0]       mrg_valid,
  input  logic [3:0][66:0] mrg_event,
  output logic [3:0]       mrg_credit,
  input  logic [3:0]       mrg_key_valid,
  input  logic [3:0][18:0] mrg_key,
  input  logic [3:0]       mrg_held,
  input  logic [3:0]       mrg_idle,

  // Count and export path
  input  logic [15:0]      pick_count,
  input  logic             room,
  input  logic             hold,
  input  logic             downstream_busy,

  // Picked event
  output logic             pick_valid,
  output logic [4:0]       pick_source,
  output logic [15:0]      pick_stamp,
  output logic [47:0]      pick_payload,

  // Status
  output logic [3:0]       part_idle,
  output logic             age_state,
  output logic             age_event,
  output logic             busy
);

  localparam logic [15:0] AGE_LIMIT = 16'd16384;

  // Stamp a is earlier than stamp b when (a - b) mod 65536 is 32768 or more
  function automatic logic stamp_earlier(logic [15:0] a, logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  logic [3:0] pop;

  // ---------------------------------------------------------------------------
  // Head buffers
  // ---------------------------------------------------------------------------

  logic [66:0]      entry [4][4];
  logic [3:0][1:0]  read_index;
  logic [3:0][1:0]  write_index;
  logic [3:0][2:0]  fill;

  // Each entry's clock runs only in the cycle that writes it. The write
  // term stays on the flops as well, because the one-clock proofs of this
  // unit see every edge of clk.
  logic [3:0][3:0] entry_write;
  logic [3:0][3:0] entry_clk;

  for (genvar p = 0; p < 4; p++) begin : g_part
    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign entry_write[p][k] = mrg_valid[p] & (write_index[p] == 2'(k));

      tcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[p][k]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[p][k])
      );

      // A register of its own in each block, since an array written on
      // several clocks reads as a memory of many clocks
      logic [66:0] value;

      always_ff @(posedge entry_clk[p][k]) begin
        if (entry_write[p][k]) begin
          value <= mrg_event[p];
        end
      end

      assign entry[p][k] = value;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        read_index[p]  <= '0;
        write_index[p] <= '0;
        fill[p]        <= '0;
      end else begin
        read_index[p]  <= read_index[p] + 2'(pop[p]);
        write_index[p] <= write_index[p] + 2'(mrg_valid[p]);
        fill[p]        <= fill[p] + 3'(mrg_valid[p]) - 3'(pop[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // In-step keys and reports
  // ---------------------------------------------------------------------------

  // These registers load at the same edge as the head buffers, so that the
  // key covers exactly what the partition has not yet sent.
  logic [15:0] key_stamp [4];
  logic [3:0]  key_live;
  logic [3:0]  held;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (mrg_key_valid[p]) begin
        key_stamp[p] <= mrg_key[p][18:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_live  <= '0;
      held      <= '0;
      part_idle <= '0;
    end else begin
      key_live  <= mrg_key_valid & ~mrg_idle;
      held      <= mrg_held;
      part_idle <= mrg_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick and advance
  // ---------------------------------------------------------------------------

  logic [66:0]      front [4];
  logic [3:0]       real_head;
  logic [15:0]      candidate [4];
  logic [3:0]       candidate_valid;
  logic [3:0][3:0]  ahead;
  logic [3:0]       win;

  // Candidates. The partitions' keys are dropped in the cycle after a head
  // was aged, since past 32768 counts the window ranks a young key ahead of
  // an old head. The registered age_event keeps the compare off the loop.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      front[p]           = entry[p][read_index[p]];
      real_head[p]       = fill[p] != 3'd0;
      candidate[p]       = real_head[p] ? front[p][63:48] : key_stamp[p];
      candidate_valid[p] = real_head[p] | (key_live[p] & !age_event);
    end
  end

  // In the age state the window compare is not transitive, so candidates
  // are ranked by age from the aligned count instead. A stamp above the count
  // was written before the count's last wrap and takes the older half.
  logic [16:0] age_rank [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_rank[p] = {candidate[p] <= pick_count, candidate[p]};
    end
  end

  // Pairwise compares. Keys of two partitions never tie, since equal
  // stamps go to the lower partition, so the local source is not compared.
  always_comb begin
    ahead = '0;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (age_state) begin
          ahead[q][p] = age_rank[q] < age_rank[p];
        end else begin
          ahead[q][p] = stamp_earlier(candidate[q], candidate[p]);
        end
        ahead[p][q] = !ahead[q][p];
      end
    end
  end

  // Select
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      win[p] = candidate_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          win[p] = win[p] & (!candidate_valid[q] | ahead[p][q]);
        end
      end
    end
  end

  // A partition key that ranks first only stalls the pick
  assign pop = win & real_head & {4{room & !hold}};

  // ---------------------------------------------------------------------------
  // Pick register and credits
  // ---------------------------------------------------------------------------

  logic [66:0] picked;

  always_comb begin
    picked = '0;
    for (int p = 0; p < 4; p++) begin
      picked = picked | ({67{pop[p]}} & front[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!hold) begin
      pick_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      pick_source  <= {pop[3] | pop[2], pop[3] | pop[1], picked[66:64]};
      pick_stamp   <= picked[63:48];
      pick_payload <= picked[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_credit <= '0;
    end else begin
      mrg_credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Age monitor
  // ---------------------------------------------------------------------------

  logic [3:0]  aged;
  logic [15:0] age [4];
  logic        unit_empty;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age[p]  = pick_count - front[p][63:48];
      aged[p] = real_head[p] & (age[p] >= AGE_LIMIT);
    end
  end

  assign unit_empty = !(|real_head) & !(|held) & !pick_valid & !downstream_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_event <= 1'b0;
      age_state <= 1'b0;
    end else begin
      age_event <= |aged;
      age_state <= |aged | (age_state & !unit_empty);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate request
  // ---------------------------------------------------------------------------

  assign busy = |mrg_valid | !(&mrg_idle) | !(&part_idle) | |real_head | pick_valid | |mrg_credit | age_state | age_event;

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

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_check
    head_buffer_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(mrg_valid[p] && fill[p] == 3'd4));
  end

endmodule
