// ============================================================================
// export_latency_tb.sv : eligible to export buffer write, uncontended events
// ============================================================================

module export_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          SOURCES       = 32;
  localparam int          LIMIT         = 11;
  localparam int          LATENESS      = 48;
  localparam int          WRITE_WAIT    = 120;
  localparam int          SHOWN         = 10;
  localparam realtime     RUN_LIMIT     = 100_000.0;
  localparam logic [31:0] HEADER        = 32'h5443_5552;
  localparam logic [31:0] FIRST_COUNT   = 32'h0001_FE00;
  localparam logic [11:0] REG_ENABLE    = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam int          STATUS_CHANGE = 9;
  localparam int          STATUS_READY  = 10;

  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  logic          exp_clk    = 1'b0;
  logic          exp_rst_n  = 1'b0;
  logic [31:0]   src_valid  = '0;
  logic [2047:0] src_data   = '0;
  logic [31:0]   src_credit;
  logic [31:0]   sync_count = FIRST_COUNT;
  logic          cfg_req    = 1'b0;
  logic          cfg_write  = 1'b0;
  logic [11:0]   cfg_addr   = '0;
  logic [31:0]   cfg_wdata  = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          exp_valid;
  logic [127:0]  exp_data;
  logic [18:0]   scan_out;

  tcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .exp_clk    (exp_clk),
    .exp_rst_n  (exp_rst_n),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_credit (src_credit),
    .sync_count (sync_count),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and count
  // --------------------------------------------------------------------------
  always #0.4545 clk     = ~clk;
  always #0.625  exp_clk = ~exp_clk;

  always @(posedge clk) sync_count <= sync_count + 1;

  // The bench drives the ports and samples them at the falling edge of clk,
  // half a cycle away from the design's edges, where the count is that of
  // the current cycle.
  logic [31:0] cycle_count;
  int          credits [SOURCES];

  always @(negedge clk) begin
    cycle_count = sync_count;
    for (int i = 0; i < SOURCES; i++) begin
      if (rst_n && src_credit[i] === 1'b1) begin
        credits[i]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events in flight and results
  // --------------------------------------------------------------------------
  typedef struct {
    int          source;
    logic [31:0] stamp;
    logic [31:0] eligible;
    bit          waited;
  } event_t;

  event_t pending [logic [47:0]];

  int  sent;
  int  written;
  int  over_limit;
  int  unmatched;
  int  wrong_fields;
  int  stalls;
  int  worst;
  int  worst_on_arrival;
  int  worst_waited;
  int  count_on_arrival;
  int  count_waited;
  bit  timed_out;

  // --------------------------------------------------------------------------
  // Writes into the export buffer
  // --------------------------------------------------------------------------
  // A record is written at the rising edge of the wrapper's write clock at
  // which write_enable is high. Latency counts the rising edges of clk from
  // the start of the eligible cycle up to and including the write edge, so
  // the edge that ends the eligible cycle is edge 1. The design's eight
  // registers and the write then give 9, and three more registers give 12,
  // over the limit. In counts it is the count of the cycle that the write
  // edge ends, less the eligible count, plus 1.
  task automatic record_written(input int pair, input bit low_enable, input bit high_enable,
                                input logic [6:0] low_address, input logic [6:0] high_address,
                                input logic [127:0] record);
    logic [47:0] payload;
    int          source;
    logic [31:0] stamp;
    int          latency;
    event_t      sent_event;

    payload = record[47:0];
    source  = int'(record[84:80]);
    stamp   = record[79:48];

    if (!low_enable || !high_enable || low_address != high_address || record[127:96] != HEADER) begin
      wrong_fields++;
      $error("export_latency: malformed write to pair %0d at %.3f ns, halves %b%b, addresses %0d and %0d, header %08h",
             pair, $realtime, high_enable, low_enable, high_address, low_address, record[127:96]);
      return;
    end
    if (!pending.exists(payload)) begin
      unmatched++;
      $error("export_latency: record of source %0d, stamp %08h, payload %012h matches no event sent",
             source, stamp, payload);
      return;
    end

    sent_event = pending[payload];
    pending.delete(payload);
    if (source != sent_event.source || stamp != sent_event.stamp) begin
      wrong_fields++;
      $error("export_latency: record of payload %012h has source %0d, stamp %08h, sent as source %0d, stamp %08h",
             payload, source, stamp, sent_event.source, sent_event.stamp);
      return;
    end

    latency = int'(cycle_count - sent_event.eligible) + 1;
    written++;
    if (latency > worst) worst = latency;
    if (sent_event.waited) begin
      count_waited++;
      if (latency > worst_waited) worst_waited = latency;
    end else begin
      count_on_arrival++;
      if (latency > worst_on_arrival) worst_on_arrival = latency;
    end
    if (latency > LIMIT) begin
      over_limit++;
      if (over_limit <= SHOWN) begin
        $error("export_latency: source %0d, stamp %08h written %0d cycles after eligible count %08h, limit %0d",
               source, stamp, latency, sent_event.eligible, LIMIT);
      end
    end
  endtask

  always @(posedge dut.u_expbuf.g_pair[0].u_ram_low.write_clk) begin
    if (dut.u_expbuf.g_pair[0].u_ram_low.write_enable || dut.u_expbuf.g_pair[0].u_ram_high.write_enable) begin
      record_written(0, dut.u_expbuf.g_pair[0].u_ram_low.write_enable, dut.u_expbuf.g_pair[0].u_ram_high.write_enable,
                     dut.u_expbuf.g_pair[0].u_ram_low.write_address, dut.u_expbuf.g_pair[0].u_ram_high.write_address,
                     {dut.u_expbuf.g_pair[0].u_ram_high.write_data, dut.u_expbuf.g_pair[0].u_ram_low.write_data});
    end
  end

  always @(posedge dut.u_expbuf.g_pair[1].u_ram_low.write_clk) begin
    if (dut.u_expbuf.g_pair[1].u_ram_low.write_enable || dut.u_expbuf.g_pair[1].u_ram_high.write_enable) begin
      record_written(1, dut.u_expbuf.g_pair[1].u_ram_low.write_enable, dut.u_expbuf.g_pair[1].u_ram_high.write_enable,
                     dut.u_expbuf.g_pair[1].u_ram_low.write_address, dut.u_expbuf.g_pair[1].u_ram_high.write_address,
                     {dut.u_expbuf.g_pair[1].u_ram_high.write_data, dut.u_expbuf.g_pair[1].u_ram_low.write_data});
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 4000);
    if (cfg_ack !== 1'b1) begin
      stalls++;
      $error("export_latency: no cfg_ack at %03h", address);
    end
    rdata   = cfg_rdata;
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 16);
  endtask

  task automatic wait_status(input int bit_number, input bit value, input string what);
    logic [31:0] status;
    int          reads = 0;
    do begin
      reg_access(1'b0, REG_STATUS, '0, status);
      reads++;
    end while (status[bit_number] !== value && reads < 100);
    if (status[bit_number] !== value) begin
      stalls++;
      $error("export_latency: %s not seen in STATUS %08h after %0d reads", what, status, reads);
    end
  endtask

  task automatic enable(input logic [31:0] mask);
    logic [31:0] unused;
    reg_access(1'b1, REG_ENABLE, mask, unused);
    wait_status(STATUS_CHANGE, 1'b0, "closed enable change");
    repeat (4) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // One event, alone in the unit
  // --------------------------------------------------------------------------
  // The stamp is lead counts after the arrival count minus 48. A lead of 0
  // or less is eligible on arrival, a positive lead waits that many counts.
  int serial;

  task automatic send(input int source, input int lead);
    logic [31:0] arrival;
    logic [31:0] stamp;
    logic [47:0] payload;
    int          waited;

    waited = 0;
    while (credits[source] == 0 && waited < WRITE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (credits[source] == 0) begin
      stalls++;
      $error("export_latency: source %0d holds no credit", source);
      return;
    end

    serial++;
    payload = {8'(source), 8'(lead), 32'(serial)};
    arrival = sync_count;
    stamp   = arrival - LATENESS + lead;
    pending[payload] = '{source: source, stamp: stamp, eligible: lead > 0 ? stamp + LATENESS : arrival,
                         waited: lead > 0};
    credits[source]--;
    sent++;

    src_valid[source]           = 1'b1;
    src_data[64*source +: 64]   = {stamp[15:0], payload};
    @(negedge clk);
    src_valid[source]           = 1'b0;
    src_data[64*source +: 64]   = '0;

    waited = 0;
    while (pending.exists(payload) && waited < WRITE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (2 + $urandom_range(4)) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int order [SOURCES];

  initial begin
    for (int i = 0; i < SOURCES; i++) begin
      order[i] = i;
    end

    // Resets for their minimum lengths and more
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (20) @(negedge exp_clk);
        exp_rst_n = 1'b1;
      end
    join
    wait_status(STATUS_READY, 1'b1, "READY");

    // All sources enabled, every source with late and early stamps
    enable(32'hFFFF_FFFF);
    for (int round = 0; round < 6; round++) begin
      order.shuffle();
      for (int k = 0; k < SOURCES; k++) begin
        case (round)
          0: send(order[k], 0);
          1: send(order[k], -1 - int'($urandom_range(11)));
          2: send(order[k], 1);
          3: send(order[k], 2);
          4: send(order[k], 3 + $urandom_range(44));
          5: send(order[k], LATENESS);
        endcase
      end
    end

    // One partition enabled at a time, the other three idle
    for (int part = 0; part < 4; part++) begin
      enable(32'hFF << (8 * part));
      for (int k = 0; k < 8; k++) begin
        send(8 * part + k, -int'($urandom_range(4)));
        send(8 * part + k, 1 + $urandom_range(LATENESS - 1));
      end
    end

    repeat (WRITE_WAIT) @(negedge clk);
    verdict();
  end

  initial begin
    #(RUN_LIMIT);
    timed_out = 1'b1;
    $error("export_latency: run stopped at %.1f ns", $realtime);
    verdict();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  task automatic verdict();
    string reasons = "";
    int    listed  = 0;

    foreach (pending[payload]) begin
      if (listed++ < SHOWN) begin
        $error("export_latency: event of source %0d, stamp %08h, payload %012h never written",
               pending[payload].source, pending[payload].stamp, payload);
      end
    end
    $display("export_latency: worst %0d cycles over %0d events", worst, written);
    $display("export_latency: eligible on arrival worst %0d over %0d, eligible while waiting worst %0d over %0d",
             worst_on_arrival, count_on_arrival, worst_waited, count_waited);

    if (over_limit != 0) begin
      reasons = {reasons, $sformatf(", %0d of %0d records over %0d cycles", over_limit, written, LIMIT)};
    end
    if (written == 0) reasons = {reasons, ", no record written"};
    if (written != sent || pending.size() != 0) begin
      reasons = {reasons, $sformatf(", %0d events sent, %0d written, %0d never written", sent, written,
                                    pending.size())};
    end
    if (unmatched != 0) reasons = {reasons, $sformatf(", %0d records matched no event", unmatched)};
    if (wrong_fields != 0) reasons = {reasons, $sformatf(", %0d records or writes malformed", wrong_fields)};
    if (stalls != 0) reasons = {reasons, $sformatf(", %0d waits on the ports ran out", stalls)};
    if (timed_out) reasons = {reasons, ", run timed out"};

    if (reasons == "") begin
      $display("export_latency: PASS");
    end else begin
      $display("export_latency: FAIL%s", reasons);
    end
    $finish;
  endtask

endmodule
