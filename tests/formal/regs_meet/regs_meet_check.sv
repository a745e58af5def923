// ============================================================================
// regs_meet_check.sv : register accesses that meet a hardware update
// ============================================================================

module regs_meet_check (
  input logic        clk,
  input logic        rst_n,

  // Register port
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata,

  // Hardware events
  input logic [31:0] sts_late,
  input logic        order_event,
  input logic        age_event,
  input logic        record_write,

  // Block state
  input logic        perform,
  input logic        late_flag,
  input logic        order_flag,
  input logic        age_flag,
  input logic [31:0] late_sources,
  input logic [31:0] records,
  input logic [31:0] discards
);

  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_LATE_SOURCES = 10'h003;
  localparam logic [9:0] WORD_RECORDS      = 10'h004;
  localparam logic [9:0] WORD_DISCARDS     = 10'h005;

  localparam int LATE_BIT  = 0;
  localparam int ORDER_BIT = 1;
  localparam int AGE_BIT   = 2;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic past_valid = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!past_valid) begin
      start_in_reset : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Port history
  // ---------------------------------------------------------------------------

  // The checks run in the cycle in which cfg_ack rises, so the perform cycle
  // is one back and the port fields that it takes are two back.
  logic        rst_n_prev;
  logic        rst_n_prev2;
  logic        cfg_ack_prev;
  logic        write_prev;
  logic        write_prev2;
  logic [11:0] addr_prev;
  logic [11:0] addr_prev2;
  logic [31:0] wdata_prev;
  logic [31:0] wdata_prev2;
  logic [31:0] sts_late_prev;
  logic [31:0] sts_late_prev2;
  logic        order_event_prev;
  logic        age_event_prev;
  logic        record_write_prev;

  always_ff @(posedge clk) begin
    rst_n_prev        <= rst_n;
    rst_n_prev2       <= rst_n_prev;
    cfg_ack_prev      <= cfg_ack;
    write_prev        <= cfg_write;
    write_prev2       <= write_prev;
    addr_prev         <= cfg_addr;
    addr_prev2        <= addr_prev;
    wdata_prev        <= cfg_wdata;
    wdata_prev2       <= wdata_prev;
    sts_late_prev     <= sts_late;
    sts_late_prev2    <= sts_late_prev;
    order_event_prev  <= order_event;
    age_event_prev    <= age_event;
    record_write_prev <= record_write;
  end

  // Block state in the perform cycle
  logic        perform_prev;
  logic [2:0]  flags_prev;
  logic [31:0] late_sources_prev;
  logic [31:0] records_prev;
  logic [31:0] discards_prev;

  always_ff @(posedge clk) begin
    perform_prev      <= perform;
    flags_prev        <= {age_flag, order_flag, late_flag};
    late_sources_prev <= late_sources;
    records_prev      <= records;
    discards_prev     <= discards;
  end

  // ---------------------------------------------------------------------------
  // Access performed one cycle back
  // ---------------------------------------------------------------------------

  logic       performed;
  logic [9:0] word;
  logic       status_clear;
  logic       sources_clear;
  logic       status_read;
  logic       sources_read;
  logic       records_read;
  logic       discards_read;

  assign performed     = past_valid && cfg_ack && !cfg_ack_prev;
  assign word          = addr_prev2[11:2];
  assign status_clear  = performed && write_prev2 && word == WORD_STATUS;
  assign sources_clear = performed && write_prev2 && word == WORD_LATE_SOURCES;
  assign status_read   = performed && !write_prev2 && word == WORD_STATUS;
  assign sources_read  = performed && !write_prev2 && word == WORD_LATE_SOURCES;
  assign records_read  = performed && !write_prev2 && word == WORD_RECORDS;
  assign discards_read = performed && !write_prev2 && word == WORD_DISCARDS;

  always_comb begin
    if (past_valid) begin
      ack_after_perform : assert (performed == (perform_prev && rst_n_prev));
    end
  end

  // ---------------------------------------------------------------------------
  // Sets in the perform cycle
  // ---------------------------------------------------------------------------

  // A late pulse is registered once at the block's input before it sets a
  // flag
  logic [31:0] late_set;
  logic [2:0]  flag_set;

  assign late_set = rst_n_prev2 ? sts_late_prev2 : 32'd0;
  assign flag_set = {age_event_prev, order_event_prev, |late_set};

  logic [2:0] flags;

  assign flags = {age_flag, order_flag, late_flag};

  // ---------------------------------------------------------------------------
  // RW1C write and a new flag event
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 3; b++) begin : g_status_clear
    always_comb begin
      if (status_clear && wdata_prev2[b] && flag_set[b]) begin
        status_set_wins : assert (flags[b]);
      end
      if (status_clear && wdata_prev2[b] && !flag_set[b]) begin
        status_clear_taken : assert (!flags[b]);
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_sources_clear
    always_comb begin
      if (sources_clear && wdata_prev2[i] && late_set[i]) begin
        sources_set_wins : assert (late_sources[i]);
      end
      if (sources_clear && wdata_prev2[i] && !late_set[i]) begin
        sources_clear_taken : assert (!late_sources[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read and a counter increment
  // ---------------------------------------------------------------------------

  // Records written since the reset, counted at the block's input
  logic [31:0] written;
  logic [31:0] written_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written + 32'(record_write);
    end
    written_prev <= written;
  end

  always_comb begin
    if (reset_done) begin
      written_in_records : assert (records == written);
    end
    if (records_read && record_write_prev) begin
      records_read_before_increment : assert (cfg_rdata == records_prev);
    end
    if (records_read && reset_done) begin
      records_read_counts_earlier : assert (cfg_rdata == written_prev);
    end
    if (discards_read && discards != discards_prev) begin
      discards_read_before_increment : assert (cfg_rdata == discards_prev);
    end
  end

  // ---------------------------------------------------------------------------
  // Read of a flag set in that cycle
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 3; b++) begin : g_status_read
    always_comb begin
      if (status_read && flag_set[b]) begin
        status_read_before_set : assert (cfg_rdata[b] == flags_prev[b]);
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_sources_read
    always_comb begin
      if (sources_read && late_set[i]) begin
        sources_read_before_set : assert (cfg_rdata[i] == late_sources_prev[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable cases
  // ---------------------------------------------------------------------------

  always_comb begin
    if (reset_done && rst_n) begin
      late_clear_meets_set     : cover (status_clear && wdata_prev2[LATE_BIT] && flag_set[LATE_BIT] && flags_prev[LATE_BIT]);
      order_clear_meets_set    : cover (status_clear && wdata_prev2[ORDER_BIT] && flag_set[ORDER_BIT] && flags_prev[ORDER_BIT]);
      age_clear_meets_set      : cover (status_clear && wdata_prev2[AGE_BIT] && flag_set[AGE_BIT] && flags_prev[AGE_BIT]);
      sources_clear_meets_set  : cover (sources_clear && |(wdata_prev2 & late_set & late_sources_prev));
      records_read_meets_write : cover (records_read && record_write_prev && records_prev != '0);
      discards_read_meets_sum  : cover (discards_read && discards != discards_prev && discards_prev != '0);
      late_read_meets_set      : cover (status_read && flag_set[LATE_BIT] && !flags_prev[LATE_BIT]);
      order_read_meets_set     : cover (status_read && flag_set[ORDER_BIT] && !flags_prev[ORDER_BIT]);
      age_read_meets_set       : cover (status_read && flag_set[AGE_BIT] && !flags_prev[AGE_BIT]);
      sources_read_meets_set   : cover (sources_read && |(late_set & ~late_sources_prev));
    end
  end

endmodule

bind tcu_regs regs_meet_check meet_check (.*);
