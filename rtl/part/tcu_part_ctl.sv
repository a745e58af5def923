// ============================================================================
// tcu_part_ctl.sv : partition clock gate, enables, counts and status
// ============================================================================

module tcu_part_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        gated_clk,

  // Count and configuration from the top
  input  logic [15:0] cnt_count,
  input  logic [7:0]  ctl_enable,
  input  logic [7:0]  ctl_enable_prev,
  input  logic [15:0] ctl_change_count,
  input  logic        ctl_change_open,

  // Registered copies
  output logic [7:0]  enable,
  output logic [7:0]  enable_prev,
  output logic [15:0] change_count,
  output logic        change_open,
  output logic [15:0] stamp_limit,
  output logic [15:0] stamp_limit_next,
  output logic [15:0] age_limit,
  output logic [15:0] age_count,

  // Source state
  input  logic [7:0]  event_valid,
  input  logic [7:0]  head_valid,
  input  logic [7:0]  buffered,
  output logic [7:0]  taking_part,
  output logic        held_view,
  output logic        taking_part_view,

  // Age
  input  logic [7:0]  head_aged,
  input  logic        held,
  output logic        age_state,

  // Pick and queue activity
  input  logic        pick_valid,
  input  logic        queue_busy,

  // Credits and status
  output logic        credit_start,
  output logic        sts_ready
);

  // --------------------------------------------------------------------------
  // Configuration and count registers
  // --------------------------------------------------------------------------

  // stamp_limit is C - 47, C being cnt_count of the same cycle, the count as
  // delayed for the staging. It is the virtual stamp, the last stamp that is
  // eligible in the next cycle, and the arrival count of the event in a link
  // register minus 48. age_limit is C - 16384 and age_count is C. These registers stop with the
  // gate. They load at the first edge after it opens, before any source
  // takes part.
  assign stamp_limit_next = cnt_count - 16'd46;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      enable       <= '0;
      enable_prev  <= '0;
      change_count <= '0;
      change_open  <= 1'b0;
      stamp_limit  <= '0;
      age_limit    <= '0;
      age_count    <= '0;
    end else begin
      enable       <= ctl_enable;
      enable_prev  <= ctl_enable_prev;
      change_count <= ctl_change_count;
      change_open  <= ctl_change_open;
      stamp_limit  <= stamp_limit_next;
      age_limit    <= cnt_count - 16'd16383;
      age_count    <= cnt_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Source state
  // --------------------------------------------------------------------------

  // A source with an accepted event in its link register takes part by its
  // registered enables alone, which keeps the enable check out of the pick
  assign taking_part      = enable | (enable_prev & {8{change_open}});
  assign held_view        = |(event_valid | head_valid | buffered);
  assign taking_part_view = |taking_part;

  // --------------------------------------------------------------------------
  // Age state
  // --------------------------------------------------------------------------

  // Set by a staged head of 16384 counts or more, cleared once the partition
  // holds no event. Held events keep the gate open, so the clear is clocked.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      age_state <= 1'b0;
    end else begin
      age_state <= |head_aged | (age_state & held);
    end
  end

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // The gate stays open for three edges after the last reason to run, so
  // that the last enable change passes the configuration, pick and output
  // registers before the clock stops. Reset forces it open.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       ports_taking_part;
  logic       sources_busy;
  logic       active;
  logic [1:0] drain;
  logic       gate_enable;

  assign ports_taking_part = |(ctl_enable | (ctl_enable_prev & {8{ctl_change_open}}));
  assign sources_busy      = |(taking_part | head_valid | buffered);
  assign active            = ~rst_n | ports_taking_part | sources_busy | pick_valid | queue_busy;
  assign gate_enable       = active | (drain != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain <= DRAIN_CYCLES;
    end else if (active) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  tcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Initial credits
  // --------------------------------------------------------------------------

  // Counting the first cycle with rst_n high here as cycle 0, the first
  // credit leaves in cycle 12, the 64th in cycle 75, and sts_ready rises in
  // cycle 76. The top's reset path adds at least four cycles, so no credit
  // leaves in the first 16 cycles after the release at the top port.
  localparam logic [6:0] CREDIT_DELAY = 7'd11;
  localparam logic [6:0] CREDIT_LAST  = 7'd75;

  logic [6:0] credit_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_timer <= '0;
      sts_ready    <= 1'b0;
    end else begin
      if (credit_timer != CREDIT_LAST) begin
        credit_timer <= credit_timer + 7'd1;
      end
      sts_ready <= credit_timer == CREDIT_LAST;
    end
  end

  assign credit_start = credit_timer == CREDIT_DELAY;

endmodule
