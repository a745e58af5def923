// ============================================================================
// tcu_regs.sv : register block on the request/acknowledge port
// ============================================================================

module tcu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Count, seven cycles old
  input  logic [31:0] format_count,

  // Partition status
  input  logic [3:0]  sts_ready,
  input  logic [31:0] sts_late,
  input  logic [31:0] sts_discard,
  input  logic [3:0]  part_idle,
  input  logic [3:0]  record_parts,

  // Merge status
  input  logic        buffer_empty,
  input  logic        age_state,
  input  logic        age_event,
  input  logic        order_event,
  input  logic        record_write,

  // Enables to the partitions
  output logic [31:0] ctl_enable,
  output logic [31:0] ctl_enable_prev,
  output logic [15:0] ctl_change_count,
  output logic        ctl_change_open
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_ENABLE       = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_LATE_SOURCES = 10'h003;
  localparam logic [9:0]  WORD_RECORDS      = 10'h004;
  localparam logic [9:0]  WORD_DISCARDS     = 10'h005;
  localparam logic [9:0]  WORD_COUNT        = 10'h006;
  localparam logic [9:0]  WORD_CHANGE_COUNT = 10'h007;

  localparam logic [31:0] ID_VALUE          = 32'h5443_5501;

  // The access is performed in the cycle before cfg_ack rises, in which the
  // count at the port is seven ahead of format_count (count_stage[7]). E is
  // the count in the cycle in which cfg_ack rises plus 16, so 24 ahead.
  localparam logic [31:0] ACK_COUNT_OFFSET  = 32'd7;
  localparam logic [31:0] CHANGE_OFFSET     = 32'd24;

  // Cycles that a change stays open after cfg_ack rises, less one
  localparam logic [6:0]  CHANGE_OPEN_LAST  = 7'd79;

  function automatic logic [3:0] popcount8(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        req_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    word_q  <= cfg_addr[11:2];
    wdata_q <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  logic        ready;
  logic        enable_write;
  logic        perform;
  logic        write_access;
  logic [31:0] read_value;

  logic        change_open;

  assign enable_write = write_q & (word_q == WORD_ENABLE);
  assign perform      = req_q & !cfg_ack & (!enable_write | (ready & !change_open));
  assign write_access = perform & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (perform) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= write_q ? '0 : read_value;
    end else if (!req_q) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Enables
  // ---------------------------------------------------------------------------

  logic [31:0] change_count;
  logic [6:0]  change_timer;
  logic        enable_load;
  logic        enable_clk;

  assign enable_load = write_access && word_q == WORD_ENABLE;

  // The enable words change only on a reset or a write of ENABLE, so their
  // clock runs only then. The same terms stay on the flops as well, because
  // the one-clock proofs of this unit see every edge of clk.
  tcu_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (!rst_n | enable_load),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      ctl_enable      <= '0;
      ctl_enable_prev <= '0;
      change_count    <= '0;
    end else if (enable_load) begin
      ctl_enable      <= wdata_q;
      ctl_enable_prev <= ctl_enable;
      change_count    <= format_count + CHANGE_OFFSET;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_open     <= 1'b0;
      change_timer    <= '0;
    end else if (enable_load) begin
      change_open     <= 1'b1;
      change_timer    <= CHANGE_OPEN_LAST;
    end else if (change_open) begin
      change_open     <= change_timer != 7'd0;
      change_timer    <= change_timer - 7'd1;
    end
  end

  assign ctl_change_count = change_count[15:0];
  assign ctl_change_open  = change_open;

  // ---------------------------------------------------------------------------
  // Status inputs
  // ---------------------------------------------------------------------------

  logic [3:0]  ready_q;
  logic [31:0] late_q;
  logic [31:0] discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= '0;
      late_q    <= '0;
      discard_q <= '0;
    end else begin
      ready_q   <= sts_ready;
      late_q    <= sts_late;
      discard_q <= sts_discard;
    end
  end

  assign ready = &ready_q;

  // ---------------------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------------------

  logic        late_flag;
  logic        order_flag;
  logic        age_flag;
  logic [31:0] late_sources;
  logic [2:0]  status_clear;
  logic [31:0] late_clear;

  assign status_clear = (write_access && word_q == WORD_STATUS) ? wdata_q[2:0] : 3'd0;
  assign late_clear   = (write_access && word_q == WORD_LATE_SOURCES) ? wdata_q : 32'd0;

  // A set in the same cycle wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_flag    <= 1'b0;
      order_flag   <= 1'b0;
      age_flag     <= 1'b0;
      late_sources <= '0;
    end else begin
      late_flag    <= (late_flag & !status_clear[0]) | (|late_q);
      order_flag   <= (order_flag & !status_clear[1]) | order_event;
      age_flag     <= (age_flag & !status_clear[2]) | age_event;
      late_sources <= (late_sources & ~late_clear) | late_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] records;
  logic [31:0] discards;
  logic [3:0]  discard_part [4];
  logic [5:0]  discard_total;

  // Discards are summed over two pipeline stages, per partition and then in
  // total, ahead of the counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        discard_part[p] <= '0;
      end
      discard_total <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        discard_part[p] <= popcount8(discard_q[8*p +: 8]);
      end
      discard_total <= 6'(discard_part[0]) + 6'(discard_part[1]) + 6'(discard_part[2]) + 6'(discard_part[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records  <= '0;
      discards <= '0;
    end else begin
      records  <= records + 32'(record_write);
      discards <= discards + 32'(discard_total);
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [3:0]  idle_report;

  // A partition reads idle once its idle report has arrived and none of its
  // records is still on the way from the pick to the export buffer (TCU
  // specification, section 4.5)
  assign idle_report = part_idle & ~record_parts;

  assign status = {21'd0, ready, change_open, buffer_empty, idle_report, age_state, age_flag, order_flag, late_flag};

  always_comb begin
    case (word_q)
      WORD_ID           : read_value = ID_VALUE;
      WORD_ENABLE       : read_value = ctl_enable;
      WORD_STATUS       : read_value = status;
      WORD_LATE_SOURCES : read_value = late_sources;
      WORD_RECORDS      : read_value = records;
      WORD_DISCARDS     : read_value = discards;
      WORD_COUNT        : read_value = format_count + ACK_COUNT_OFFSET;
      WORD_CHANGE_COUNT : read_value = change_count;
      default           : read_value = '0;
    endcase
  end

endmodule
