// ============================================================================
// tcu_gate_checks.sv : clock gate and credit checks bound into the TCU
// ============================================================================

// ============================================================================
// Reporting
// ============================================================================

package tcu_gate_checks_pkg;

  // Source buffer wrappers seen, which exist in the RTL alone
  int rtl_units = 0;

  // The simulator stops at the first $error, so the bench's verdict line is
  // printed ahead of it for the run scripts
  function automatic void gate_error(string message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endfunction

endpackage

// ============================================================================
// Partition: root gate, merged stream credits and source link credits
// ============================================================================

module tcu_part_gate_checks
  import tcu_gate_checks_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       gated_clk,
  input logic [7:0] src_valid,
  input logic [7:0] src_credit,
  input logic [7:0] ctl_enable,
  input logic [7:0] ctl_enable_prev,
  input logic       ctl_change_open,
  input logic       mrg_valid,
  input logic       mrg_credit,
  input logic       mrg_key_valid,
  input logic       mrg_held,
  input logic       mrg_idle,
  input logic       sts_ready,
  input logic [7:0] sts_late
);

  localparam int SOURCE_CREDITS = 64;
  localparam int QUIET_CYCLES   = 8;

  // Every port is sampled at the falling edge of the trace clock, where it
  // holds the value that the next rising edge takes. The root gate is seen
  // by counting the rising edges of the gated clock between two samples.
  // A netlist has no net of that name, so the bind leaves it undriven there
  // and the checks stay off until the gated clock has been seen running.
  int     gated_edges = 0;
  int     gated_seen  = 0;
  bit     ticked;
  bit     needed      = 0;
  bit     in_reset    = 1;
  int     reset_low   = 0;
  bit     judged      = 0;

  int     head_owed   = 0;
  int     not_idle    = 0;
  int     held [8];
  int     silent [8];
  int     unpaid [8];
  int     idle_run    = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(negedge clk) begin
    ticked     = gated_edges != gated_seen;
    gated_seen = gated_edges;

    // Reset of at least four cycles
    if (rst_n !== 1'b1) begin
      reset_low++;
      if (reset_low >= 4) begin
        judged = 1;
      end
      in_reset  = 1;
      needed    = 0;
      head_owed = 0;
      not_idle  = 0;
      idle_run  = 0;
      for (int i = 0; i < 8; i++) begin
        held[i]   = 0;
        silent[i] = 0;
        unpaid[i] = 0;
      end
    end else begin
      reset_low = 0;
    end

    // Reset forces the gate open, so in the RTL the gated clock has run by
    // the release. A renamed net would leave every check here silent.
    if (judged && in_reset && rst_n === 1'b1 && rtl_units > 0 && gated_edges == 0) begin
      gate_error($sformatf("%m: gated_clk never ran through a reset, so the bind is not connected"));
    end

    if (judged && gated_edges > 0 && rst_n === 1'b1 && !in_reset) begin
      count_head_credits();
      check_root_gate();
      check_head_credits();
      check_source_credits();
    end
    in_reset = rst_n !== 1'b1;

    // A source taking part needs the next rising edge
    needed = |(ctl_enable | (ctl_enable_prev & {8{ctl_change_open}}));
  end

  // --------------------------------------------------------------------------
  // Root gate
  // --------------------------------------------------------------------------

  // A closed gate freezes every gated register that the top reads, so each
  // must already hold its idle value, and a credit that the top returns
  // while it is closed would be lost.
  function automatic void check_root_gate();
    if (ticked) begin
      return;
    end
    if (needed) begin
      gate_error($sformatf("%m: root clock gate closed at an edge with a source taking part at the ports"));
    end else if (head_owed != 0) begin
      gate_error($sformatf("%m: root clock gate closed with %0d merged stream credits owed by the top", head_owed));
    end else if (mrg_idle !== 1'b1 || mrg_valid !== 1'b0 || mrg_held !== 1'b0 || mrg_key_valid !== 1'b0 ||
                 sts_late !== '0) begin
      gate_error($sformatf("%m: root clock gate closed before the idle report passed the outputs: mrg_idle %b, mrg_valid %b, mrg_held %b, mrg_key_valid %b, sts_late %02h",
             mrg_idle, mrg_valid, mrg_held, mrg_key_valid, sts_late));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Merged stream credits
  // --------------------------------------------------------------------------

  // head_owed counts the events sent on mrg_valid and not yet returned on
  // mrg_credit. mrg_idle is loaded at the edge that counts the credit of the
  // cycle before, so the credit of this cycle is taken after the checks.
  function automatic void count_head_credits();
    head_owed += int'(mrg_valid);
  endfunction

  function automatic void check_head_credits();
    if (mrg_idle === 1'b1 && head_owed != 0) begin
      gate_error($sformatf("%m: mrg_idle high with %0d merged stream credits still owed by the top", head_owed));
    end

    // All credits back, nothing held and no source taking part, yet not idle
    if (mrg_idle === 1'b0 && mrg_held === 1'b0 && head_owed == 0 && !needed) begin
      not_idle++;
    end else begin
      not_idle = 0;
    end
    if (not_idle == QUIET_CYCLES) begin
      gate_error($sformatf("%m: merged stream credit lost, mrg_idle low for %0d cycles with every credit back at the ports, nothing held and no source taking part",
             QUIET_CYCLES));
    end

    head_owed -= int'(mrg_credit);
  endfunction

  // --------------------------------------------------------------------------
  // Source link credits
  // --------------------------------------------------------------------------

  // held counts the credits that each source has been given and not spent.
  // The partition sends a credit in every cycle in which it owes one, so
  // once the partition has reported idle for a while and the link has been
  // silent both ways as long, the source must hold all of its credits.
  function automatic void check_source_credits();
    idle_run = mrg_idle === 1'b1 ? idle_run + 1 : 0;
    for (int i = 0; i < 8; i++) begin
      held[i]  += int'(src_credit[i]) - int'(src_valid[i]);
      silent[i] = src_valid[i] ? 0 : silent[i] + 1;
      unpaid[i] = src_credit[i] ? 0 : unpaid[i] + 1;
      if (sts_ready === 1'b1 && idle_run >= QUIET_CYCLES && silent[i] >= QUIET_CYCLES && unpaid[i] >= QUIET_CYCLES &&
          held[i] != SOURCE_CREDITS) begin
        gate_error($sformatf("%m: source link credit lost, source %0d holds %0d credits with its partition idle", i, held[i]));
        held[i] = SOURCE_CREDITS;
      end
    end
  endfunction

endmodule

// ============================================================================
// Source buffer register file: each read returns the last word written
// ============================================================================

module tcu_ram_gate_checks
  import tcu_gate_checks_pkg::*;
(
  input logic        clk,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [5:0]  read_address,
  input logic [63:0] read_data
);

  // The words written through the wrapper's enables are kept here on the
  // wrapper's clock, so a macro edge that its gate drops or moves shows as
  // a word that differs. Words never written since power-on are not judged.
  logic [63:0] shadow [64];
  bit   [63:0] written  = '0;
  bit          pending  = 0;
  logic [5:0]  address;
  logic [63:0] expected;

  initial begin
    rtl_units++;
  end

  always @(posedge clk) begin
    if (pending && read_data !== expected) begin
      gate_error($sformatf("%m: read of entry %0d returned %016h, %016h was written: stale word", address, read_data, expected));
    end
    pending = read_enable === 1'b1 && written[read_address];
    if (read_enable === 1'b1) begin
      address  = read_address;
      expected = shadow[read_address];
    end
    if (write_enable === 1'b1) begin
      shadow[write_address]  = write_data;
      written[write_address] = 1'b1;
    end
  end

endmodule

// ============================================================================
// Top: merge clock gate
// ============================================================================

module tcu_merge_gate_checks
  import tcu_gate_checks_pkg::*;
(
  input logic       clk,
  input logic       merge_clk,
  input logic       trace_rst_n,
  input logic [3:0] mrg_valid,
  input logic [3:0] mrg_idle,
  input logic       pick_valid,
  input logic       transport_valid,
  input logic       format_valid
);

  int merge_edges = 0;
  int merge_seen  = 0;
  int reset_low   = 0;
  bit judged      = 0;
  bit ticked;
  bit partition_due = 0;
  bit record_due    = 0;

  always @(posedge merge_clk) begin
    merge_edges++;
  end

  // A partition that sends or is not idle needs the head buffers, and a
  // record between the pick and the export buffer needs its next register,
  // both at the very next edge. As in the partition's checks, nothing is
  // judged before the merge clock has been seen running.
  always @(negedge clk) begin
    ticked     = merge_edges != merge_seen;
    merge_seen = merge_edges;
    if (trace_rst_n === 1'b1 && reset_low >= 4 && rtl_units > 0 && merge_edges == 0) begin
      gate_error($sformatf("%m: merge_clk never ran through a reset, so the bind is not connected"));
    end
    if (trace_rst_n !== 1'b1) begin
      reset_low++;
      judged        = judged || (reset_low >= 4 && merge_edges > 0);
      partition_due = 0;
      record_due    = 0;
    end else begin
      reset_low = 0;
      if (judged && !ticked && partition_due) begin
        gate_error($sformatf("%m: merge clock stopped at an edge with a partition sending or not idle"));
      end
      if (judged && !ticked && record_due) begin
        gate_error($sformatf("%m: merge clock stopped at an edge with a record between the pick and the export buffer"));
      end
      partition_due = |mrg_valid || mrg_idle !== 4'hF;
      record_due    = pick_valid === 1'b1 || transport_valid === 1'b1 || format_valid === 1'b1;
    end
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind tcu_part tcu_part_gate_checks u_gate_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .gated_clk       (gated_clk),
  .src_valid       (src_valid),
  .src_credit      (src_credit),
  .ctl_enable      (ctl_enable),
  .ctl_enable_prev (ctl_enable_prev),
  .ctl_change_open (ctl_change_open),
  .mrg_valid       (mrg_valid),
  .mrg_credit      (mrg_credit),
  .mrg_key_valid   (mrg_key_valid),
  .mrg_held        (mrg_held),
  .mrg_idle        (mrg_idle),
  .sts_ready       (sts_ready),
  .sts_late        (sts_late)
);

bind tcu_ram64x64 tcu_ram_gate_checks u_gate_checks (
  .clk           (clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_data     (read_data)
);

bind tcu tcu_merge_gate_checks u_gate_checks (
  .clk             (clk),
  .merge_clk       (merge_clk),
  .trace_rst_n     (trace_rst_n),
  .mrg_valid       (mrg_valid),
  .mrg_idle        (mrg_idle),
  .pick_valid      (pick_valid),
  .transport_valid (transport_valid),
  .format_valid    (format_valid)
);
