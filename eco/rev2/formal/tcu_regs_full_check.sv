// ============================================================================
// tcu_regs_full_check.sv : properties of the STATUS FULL flag
// ============================================================================

module tcu_regs_full_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic        perform,
  input logic        write_q,
  input logic [9:0]  word_q,
  input logic [31:0] wdata_q,
  input logic        full_event,
  input logic        full_clear,
  input logic        full_flag
);

  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam int         FULL_BIT    = 11;

  // ---------------------------------------------------------------------------
  // STATUS accesses
  // ---------------------------------------------------------------------------

  logic clear_write;
  logic status_read;

  assign clear_write = perform && write_q && word_q == WORD_STATUS && wdata_q[FULL_BIT];
  assign status_read = perform && !write_q && word_q == WORD_STATUS;

  // ---------------------------------------------------------------------------
  // Previous cycle
  // ---------------------------------------------------------------------------

  logic past_valid = 1'b0;
  logic rst_n_prev;
  logic cfg_ack_prev;
  logic cfg_rdata_full_prev;
  logic perform_prev;
  logic clear_write_prev;
  logic status_read_prev;
  logic full_event_prev;
  logic full_clear_prev;
  logic full_flag_prev;

  always_ff @(posedge clk) begin
    past_valid          <= 1'b1;
    rst_n_prev          <= rst_n;
    cfg_ack_prev        <= cfg_ack;
    cfg_rdata_full_prev <= cfg_rdata[FULL_BIT];
    perform_prev        <= perform;
    clear_write_prev    <= clear_write;
    status_read_prev    <= status_read;
    full_event_prev     <= full_event;
    full_clear_prev     <= full_clear;
    full_flag_prev      <= full_flag;
  end

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  // The proof starts from any state. The cover traces start in reset, so
  // that each one is reachable from a reset of the trace domain.
`ifdef START_IN_RESET
  always_comb begin
    if (!past_valid) begin
      start_in_reset : assume (!rst_n);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // An access is performed in the cycle before cfg_ack rises
  always_ff @(posedge clk) begin
    if (past_valid && rst_n_prev) begin
      performed_before_ack : assert ((cfg_ack && !cfg_ack_prev) == perform_prev);
    end
  end

  always_comb begin
    clear_is_write_of_one : assert (full_clear == clear_write);
  end

  // ---------------------------------------------------------------------------
  // Flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (past_valid) begin
      if (rst_n_prev && full_event_prev && full_clear_prev) begin
        set_wins_over_clear : assert (full_flag);
      end

      if (full_flag && !full_flag_prev) begin
        rise_after_event : assert (rst_n_prev && full_event_prev);
      end

      if (clear_write_prev && !full_event_prev) begin
        clear_without_event : assert (!full_flag);
      end

      if (!rst_n_prev) begin
        reset_clears : assert (!full_flag);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read value
  // ---------------------------------------------------------------------------

  // cfg_rdata rises with cfg_ack, one cycle after the read is performed, and
  // holds while cfg_ack stays high
  always_ff @(posedge clk) begin
    if (past_valid && rst_n_prev) begin
      if (status_read_prev) begin
        read_returns_flag : assert (cfg_rdata[FULL_BIT] == full_flag_prev);
      end

      if (cfg_ack_prev && cfg_ack) begin
        read_value_held : assert (cfg_rdata[FULL_BIT] == cfg_rdata_full_prev);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (past_valid && rst_n_prev) begin
      set_and_clear_meet : cover (full_event_prev && full_clear_prev && !full_flag_prev && full_flag);
      clear_taken        : cover (clear_write_prev && full_flag_prev && !full_flag);
      read_in_set_cycle  : cover (status_read_prev && full_event_prev && !full_flag_prev && full_flag
                                  && !cfg_rdata[FULL_BIT]);
      read_of_set_flag   : cover (status_read_prev && cfg_rdata[FULL_BIT]);
    end
  end

endmodule

bind tcu_regs tcu_regs_full_check full_check (.*);
