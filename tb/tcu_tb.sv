// ============================================================================
// tcu_tb.sv : self-checking top-level testbench of the TCU
// ============================================================================

module tcu_tb;

  import tcu_ref_pkg::*;
  import tcu_source_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic            clk        = 1'b0;
  logic            rst_n      = 1'b0;
  logic            exp_clk    = 1'b0;
  logic            exp_rst_n  = 1'b0;
  logic [31:0]     src_valid  = '0;
  logic [2047:0]   src_data   = '0;
  logic [31:0]     src_credit;
  logic [31:0]     sync_count = '0;
  logic            cfg_req    = 1'b0;
  logic            cfg_write  = 1'b0;
  logic [11:0]     cfg_addr   = '0;
  logic [31:0]     cfg_wdata  = '0;
  logic            cfg_ack;
  logic [31:0]     cfg_rdata;
  logic            exp_valid;
  logic [127:0]    exp_data;
  logic            exp_ready;
  logic            scan_en    = 1'b0;
  logic [18:0]     scan_in    = '0;
  logic [18:0]     scan_out;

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
    .exp_ready  (exp_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_EVERY  = 2;
  localparam int READY_LOW    = 3;

  localparam logic [31:0] ALL_SOURCES = 32'hFFFF_FFFF;

  string   test          = "workload";
  int      seed          = 1;
  real     period_ns     = 0.909;
  real     exp_period_ns = 1.25;
  real     exp_phase_ns  = 0.3;
  longint  length        = 0;

  tcu_ref    model;
  tcu_source source [SOURCES];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clk();
    realtime high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    realtime low  = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_exp_clk();
    #(exp_phase_ns);
    forever begin
      #(exp_period_ns / 2.0);
      exp_clk = 1'b1;
      #(exp_period_ns / 2.0);
      exp_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Trace side engine
  // ==========================================================================

  longint      cycle            = 0;
  realtime     clk_edge         = 0.0;
  realtime     sampled_edge     = 0.0;
  int          reset_low_cycles = 0;
  bit          trace_judge      = 0;
  longint      rise_cycle       = 0;
  logic [31:0] rise_count       = '0;

  bit          sampled_ack       = 0;
  bit          sampled_req       = 0;
  logic [31:0] sampled_rdata     = '0;
  longint      req_rise_cycle   = 0;
  longint      req_fall_cycle   = 0;
  longint      ack_rise_cycle   = 0;
  logic [31:0] ack_rise_count   = '0;
  bit          ack_write        = 0;
  bit          reset_since_req  = 0;

  always @(posedge clk) begin : trace_engine
    logic [31:0]   count;
    logic [31:0]   valid_next;
    logic [2047:0] data_next;
    bit            valid;
    logic [63:0]   data;
    bit            low;

    sampled_edge = clk_edge;
    clk_edge     = $realtime;
    cycle++;
    count = sync_count;
    low   = !rst_n;

    // reset tracking
    if (low) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 32) begin
        trace_judge = 1;
      end
    end else begin
      if (reset_low_cycles > 0) begin
        rise_cycle = cycle - 1;
        rise_count = count;
      end
      reset_low_cycles = 0;
    end

    // events on the source links
    if (!low && trace_judge) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (src_valid[i]) begin
          model.event_in(i, count, src_data[64*i +: 64], cycle - 1, sampled_edge, period_ns);
        end
      end
    end
    idle_links(low);

    // source link models
    valid_next = '0;
    data_next  = '0;
    for (int i = 0; i < SOURCES; i++) begin
      source[i].step(cycle, low, trace_judge && src_credit[i] === 1'b1, count + 1, valid, data);
      valid_next[i]         = valid;
      data_next[64*i +: 64] = data;
    end
    src_valid  <= valid_next;
    src_data   <= data_next;
    sync_count <= count + 1;

    register_monitor(count, low);

    if (error_count >= error_print) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  function automatic void register_monitor(logic [31:0] count, bit low);
    longint at = cycle - 1;

    if (trace_judge) begin
      if ($isunknown({src_credit, cfg_ack, cfg_rdata}) && reset_low_cycles == 0) begin
        error("unknown value on src_credit, cfg_ack or cfg_rdata");
      end
      if (low && reset_low_cycles > 8 && cfg_ack) begin
        error($sformatf("cfg_ack high with rst_n low for %0d cycles", reset_low_cycles));
      end
      if (!cfg_ack && cfg_rdata != '0) begin
        error($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
      end
      if (low) begin
        reset_since_req = 1;
      end
      if (cfg_req && !sampled_req) begin
        req_rise_cycle  = at;
        reset_since_req = low;
      end
      if (!cfg_req && sampled_req) begin
        req_fall_cycle = at;
      end

      // acknowledge rises
      if (cfg_ack && !sampled_ack) begin
        ack_write = cfg_write;
      end
      if (cfg_ack && !sampled_ack && !low) begin
        ack_rise_cycle = at;
        ack_rise_count = count;
        if (!cfg_req) begin
          error("cfg_ack rose without a request");
        end else if (!reset_since_req && at - req_rise_cycle < 2) begin
          error($sformatf("cfg_ack rose %0d cycles after cfg_req, at least 2 are due", at - req_rise_cycle));
        end
        if (cfg_req && !cfg_write && cfg_addr[11:2] == REG_STATUS[11:2]) begin
          status_read(at - 1, count - 1, cfg_rdata);
        end
        if (cfg_req && cfg_write && cfg_addr[11:2] == REG_ENABLE[11:2]) begin
          enable_acknowledged(count, at);
        end
      end

      // acknowledge holds and falls
      if (cfg_ack && ack_write && cfg_rdata != '0) begin
        error($sformatf("cfg_rdata %08h during the acknowledge of a write", cfg_rdata));
      end
      if (cfg_ack && sampled_ack && !cfg_write && cfg_rdata != sampled_rdata) begin
        error("cfg_rdata changed while cfg_ack is high");
      end
      if (!cfg_ack && sampled_ack && !low && reset_low_cycles == 0) begin
        if (cfg_req) begin
          error("cfg_ack fell while cfg_req is high");
        end else if (at == req_fall_cycle) begin
          error("cfg_ack fell in the cycle in which cfg_req fell");
        end
      end
      if (cfg_ack && !cfg_req && at - req_fall_cycle >= 3) begin
        error($sformatf("cfg_ack still high %0d cycles after cfg_req fell", at - req_fall_cycle));
      end
    end
    sampled_ack   = cfg_ack;
    sampled_req   = cfg_req;
    sampled_rdata = cfg_rdata;
  endfunction

  // An ENABLE write may be acknowledged only once every initial credit is back
  function automatic void enable_acknowledged(logic [31:0] count, longint at);
    for (int i = 0; i < SOURCES; i++) begin
      if (source[i].initial_done < 0 || source[i].initial_done > at) begin
        error($sformatf("ENABLE write acknowledged in cycle %0d before source %0d had its %0d initial credits",
                        at - rise_cycle, i, INITIAL_CREDIT));
        break;
      end
    end
    void'(model.enable_change(count, cfg_wdata));
    idle_enables(cfg_wdata);
  endfunction

  // ==========================================================================
  // Idle report at the ports
  // ==========================================================================

  // A read in cycle r that shows every partition idle and the export buffer
  // empty leaves at most LINK_STAGE of the events accepted before r to be
  // transferred, and none of them after the next rise of exp_rst_n.
  localparam int LINK_STAGE = 3;

  // The idle report shows the partition as it was two cycles earlier, and a
  // partition holds an event from the cycle after its transfer on the link.
  localparam int IDLE_LAG = 2;

  // Each bit of IDLE is also judged on its own. A bit at 1 with EMPTY at 1
  // in cycle r claims that every event of its partition that arrived before
  // r - IDLE_LAG is written and has been read from the buffer toward the
  // link. Its record must then be among the first LINK_STAGE records taken
  // after r of events of any partition that arrived before r - IDLE_LAG,
  // and must not be taken after a later rise of exp_rst_n. A bit that has
  // read 1 must stay 1 while its partition has no source enabled and no
  // event on its links.
  //
  // The reads below are left free, since the ports do not decide them:
  //   - reads with EMPTY at 0, because the cycle in which a record is written
  //     cannot then be bounded from the ports
  //   - events that arrived in the last IDLE_LAG cycles before the read
  //   - records lost to an export reset
  //   - a bit after an event on its links, an enable change that enables one
  //     of its sources or a trace reset, until it reads 1 again with no event
  //     in the IDLE_LAG cycles before
  typedef struct {
    longint performed;
    longint accepted;
    int     partition;
    int     taken;
    bit     reset_rose;
  } idle_claim_t;

  idle_claim_t idle_claims[$];
  longint      status_performed[$];
  realtime     transfer_time[$];
  longint      transfer_arrival[$];
  int          transfer_partition[$];
  realtime     exp_rise_time = 0.0;

  longint idle_since [PARTITIONS] = '{default: -1};
  longint link_last  [PARTITIONS] = '{default: -1};
  longint idle_bits_held          = 0;
  longint idle_bits_claimed       = 0;

  // Events of a partition, or of all for -1, accepted before a cycle and not taken
  function automatic int held_before(longint accepted, int partition = -1);
    int total = 0;
    for (int i = 0; i < SOURCES; i++) begin
      if (partition >= 0 && i / 8 != partition) begin
        continue;
      end
      foreach (model.pending[i][k]) begin
        if (model.pending[i][k].arrival < accepted) begin
          total++;
        end
      end
      if ($realtime < model.old_until) begin
        foreach (model.old_pending[i][k]) begin
          if (model.old_pending[i][k].arrival < accepted) begin
            total++;
          end
        end
      end
    end
    return total;
  endfunction

  // Sources that surely take part in the ordering at a count: those that
  // the last change enabled, once it has reached the partitions at E, and
  // those that it disabled, until it closes
  function automatic logic [31:0] taking_part(logic [31:0] count);
    logic [31:0] sources = '0;
    int          last = model.changes.size() - 1;
    if (last >= 0) begin
      if ($signed(count - model.changes[last].effective) >= 0) begin
        sources |= model.changes[last].enables;
      end
      if (last > 0 && $signed(count - (model.changes[last].effective + CHANGE_OPEN)) < 0) begin
        sources |= model.changes[last - 1].enables;
      end
    end
    return sources;
  endfunction

  // Called in each trace cycle
  function automatic void idle_links(bit low);
    for (int i = 0; i < SOURCES; i++) begin
      if (src_valid[i]) begin
        link_last[i / 8]  = cycle - 1;
        idle_since[i / 8] = -1;
      end
    end
    if (low) begin
      idle_since = '{default: -1};
    end
  endfunction

  // Called at the acknowledge of each ENABLE write
  function automatic void idle_enables(logic [31:0] enables);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (enables[8 * p +: 8] != '0) begin
        idle_since[p] = -1;
      end
    end
  endfunction

  // One record taken after the claim's read
  function automatic idle_claim_t claim_record(idle_claim_t claim, longint arrival, int partition, realtime taken_at);
    string where;
    if (arrival < 0 || arrival >= claim.accepted) begin
      return claim;
    end
    claim.taken++;
    if (claim.partition >= 0 && partition != claim.partition) begin
      return claim;
    end

    if (claim.partition < 0) begin
      where = "where STATUS read IDLE 0xF and EMPTY 1";
    end else begin
      where = $sformatf("of partition %0d, whose IDLE bit read 1 with EMPTY 1 in cycle %0d", claim.partition,
                        claim.performed);
    end
    if (claim.taken > LINK_STAGE) begin
      error($sformatf("record %0d of events accepted before cycle %0d taken, %s", claim.taken, claim.accepted,
                      where));
    end
    if (claim.reset_rose && taken_at > exp_rise_time) begin
      error($sformatf("record of an event accepted before cycle %0d taken after exp_rst_n rose, %s",
                      claim.accepted, where));
    end
    return claim;
  endfunction

  // A claim on the events accepted before a cycle, with the transfers since the
  // end of cycle r that came before this acknowledge
  function automatic void open_claim(longint performed, longint accepted, int partition);
    idle_claim_t claim;
    claim.performed  = performed;
    claim.accepted   = accepted;
    claim.partition  = partition;
    claim.taken      = 0;
    claim.reset_rose = exp_rise_time > sampled_edge;
    foreach (transfer_time[k]) begin
      if (transfer_time[k] > sampled_edge) begin
        claim = claim_record(claim, transfer_arrival[k], transfer_partition[k], transfer_time[k]);
      end
    end
    if (held_before(accepted, partition) > 0) begin
      idle_claims.push_back(claim);
    end
  endfunction

  function automatic void status_read(longint performed, logic [31:0] count, logic [31:0] value);
    logic [31:0] sources = taking_part(count);
    int          held;

    status_performed.push_back(performed);
    if (status_performed.size() > 256) begin
      void'(status_performed.pop_front());
    end

    // each bit on its own
    for (int p = 0; p < PARTITIONS; p++) begin
      bit idle = value[STATUS_IDLE + p];
      if (idle && sources[8 * p +: 8] != '0) begin
        error($sformatf("STATUS %08h read in cycle %0d: partition %0d idle with sources %02h taking part", value,
                        performed, p, sources[8 * p +: 8]));
      end

      if (idle_since[p] >= 0) begin
        idle_bits_held++;
        if (!idle) begin
          error($sformatf("STATUS %08h read in cycle %0d: partition %0d not idle, where it read idle in cycle %0d and has had no event or enabled source since",
                          value, performed, p, idle_since[p]));
          idle_since[p] = -1;
        end
      end else if (idle && sources[8 * p +: 8] == '0 && model.enables[8 * p +: 8] == '0
                   && link_last[p] < performed - IDLE_LAG) begin
        idle_since[p] = performed;
      end

      if (idle && value[STATUS_EMPTY] && held_before(performed - IDLE_LAG, p) > 0) begin
        idle_bits_claimed++;
        open_claim(performed, performed - IDLE_LAG, p);
      end
    end

    // all bits together
    if (value[STATUS_IDLE +: PARTITIONS] != '1 || !value[STATUS_EMPTY]) begin
      return;
    end
    held = model.pending_before(performed);
    if (held > LINK_STAGE) begin
      note($sformatf("STATUS %08h read in cycle %0d with %0d accepted events not yet taken", value, performed,
                     held));
    end
    open_claim(performed, performed, -1);
  endfunction

  // Called for each record taken at the export link
  function automatic void idle_taken(longint arrival, int partition);
    transfer_time.push_back($realtime);
    transfer_arrival.push_back(arrival);
    transfer_partition.push_back(partition);
    if (transfer_time.size() > 8) begin
      void'(transfer_time.pop_front());
      void'(transfer_arrival.pop_front());
      void'(transfer_partition.pop_front());
    end
    if (idle_claims.size() == 0 || arrival < 0) begin
      return;
    end

    foreach (idle_claims[k]) begin
      idle_claims[k] = claim_record(idle_claims[k], arrival, partition, $realtime);
    end
    for (int k = idle_claims.size() - 1; k >= 0; k--) begin
      if (held_before(idle_claims[k].accepted, idle_claims[k].partition) == 0) begin
        idle_claims.delete(k);
      end
    end
  endfunction

  always @(posedge exp_rst_n) begin
    exp_rise_time = $realtime;
    foreach (idle_claims[k]) begin
      idle_claims[k].reset_rose = 1;
    end
  end

  always @(negedge rst_n) begin
    if (trace_judge) begin
      model.trace_reset($realtime + 8.0 * exp_period_ns);
    end
  end

  // ==========================================================================
  // Export link receiver
  // ==========================================================================

  int           ready_mode      = READY_ALWAYS;
  int           ready_percent   = 100;
  int           ready_every     = 1;
  bit           ready_drive     = 1'b0;
  longint       exp_cycle       = 0;
  realtime      exp_edge        = 0.0;
  realtime      exp_sampled     = 0.0;
  int           exp_reset_low   = 0;
  int           exp_after_reset = 0;
  bit           export_judge    = 0;
  bit           offer_open      = 0;
  logic [127:0] offer_data      = '0;
  realtime      offer_start     = 0.0;
  realtime      offer_last      = 0.0;
  realtime      offer_previous  = 0.0;
  bit           offer_broken    = 0;
  longint       transfers       = 0;
  longint       stall_cycles    = 0;
  longint       stall_worst     = 0;
  logic [31:0]  oldest_export   = '0;

  // The receiver shares the export reset, so it never takes a record in it
  assign exp_ready = ready_drive & exp_rst_n;

  always @(posedge exp_clk) begin : export_engine
    logic         valid;
    logic         ready;
    logic [127:0] data;
    bit           next;

    valid = exp_valid;
    ready = exp_ready;
    data  = exp_data;
    exp_sampled = exp_edge;
    exp_edge    = $realtime;
    exp_cycle++;

    if (!exp_rst_n) begin
      exp_reset_low++;
      exp_after_reset = 0;
      offer_open      = 0;
      if (exp_reset_low >= 16) begin
        export_judge = 1;
      end
    end else begin
      exp_reset_low = 0;
      exp_after_reset++;
    end

    if (export_judge) begin
      if ($isunknown(valid) || (valid === 1'b1 && $isunknown(data))) begin
        error("unknown value on exp_valid or exp_data");
      end
      if (!exp_rst_n && exp_reset_low >= 4 && valid) begin
        error("exp_valid high from the third exp_clk cycle of an export reset");
      end
      if (exp_rst_n && exp_after_reset == 1 && valid) begin
        error("exp_valid high in the first cycle after exp_rst_n rose");
      end
      if (!valid && data != '0) begin
        error("exp_data not 0 while exp_valid is low");
      end

      // link protocol: an offer holds until it is taken
      if (offer_open && exp_rst_n && !offer_broken) begin
        if (!valid) begin
          error($sformatf("exp_valid fell before the record was taken: %s", show_record(offer_data)));
        end else if (data != offer_data) begin
          error($sformatf("exp_data changed while on offer: %s became %s", show_record(offer_data), show_record(data)));
        end
      end
      if (valid && exp_rst_n && !offer_open) begin
        offer_start = exp_sampled;
      end
      offer_broken = 0;
      if (valid && ready && exp_rst_n) begin
        model.record_out(data, offer_start, sync_count);
        idle_taken(model.taken_arrival, int'(data[84:83]));
        offer_previous = offer_last;
        offer_last     = offer_start;
        transfers++;
        stall_cycles = 0;
        offer_open   = 0;
        if ($signed(sync_count - data[79:48] - oldest_export) > 0) begin
          oldest_export = sync_count - data[79:48];
        end
      end else begin
        offer_open = valid && exp_rst_n;
        offer_data = data;
      end

      // merge progress
      if (exp_rst_n && rst_n && ready_mode != READY_LOW && model.pending_count() > 0) begin
        stall_cycles++;
        if (stall_cycles > stall_worst) begin
          stall_worst = stall_cycles;
        end
        if (stall_cycles == 4000) begin
          error($sformatf("no record for %0d export cycles while %0d events are held", stall_cycles,
                          model.pending_count()));
        end
      end else begin
        stall_cycles = 0;
      end
    end

    // next ready
    case (ready_mode)
      READY_ALWAYS: next = 1'b1;
      READY_RANDOM: next = ($urandom % 100) < ready_percent;
      READY_EVERY:  next = (exp_cycle % ready_every) == 0;
      default:      next = 1'b0;
    endcase
    ready_drive <= next;
  end

  always @(negedge exp_rst_n) begin
    if (export_judge) begin
      model.export_reset();
      offer_broken = 1;
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // Test code drives and looks just after an edge, as a register would
  localparam realtime SETTLE = 0.05;

  // The settle delay follows the last edge only, to save a wake-up in each
  // cycle of a long wait
  task automatic cycles(longint count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(SETTLE);
    end
  endtask

  task automatic exp_cycles(longint count);
    repeat (count) begin
      @(posedge exp_clk);
      #(SETTLE);
    end
  endtask

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  // Accesses are served by one driver process, so that the many calls stay
  // small in the compiled bench.
  bit          request_write   = 0;
  bit          request_now     = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata   = '0;
  logic [31:0] request_rdata   = '0;
  int          request_serial  = 0;
  int          request_done    = 0;

  // With now set, the request rises in the cycle that the caller stands in,
  // which must be just past an edge.
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit now = 0);
    int ticket;
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_now     = now;
    request_serial++;
    ticket = request_serial;
    wait (request_done == ticket);
    rdata = request_rdata;
  endtask

  // The driver acts on the port as sampled at the last edge, as a registered
  // requester does.
  initial begin : register_driver
    int waited;
    forever begin
      wait (request_done != request_serial);
      if (!request_now) begin
        cycles(1);
        cfg_write = request_write;
        cfg_addr  = request_address;
        cfg_wdata = request_write ? request_wdata : $urandom;
        cycles(1);
      end else begin
        cfg_write = request_write;
        cfg_addr  = request_address;
        cfg_wdata = request_wdata;
      end
      cfg_req = 1'b1;

      waited = 0;
      do begin
        cycles(1);
        waited++;
      end while (!sampled_ack && waited < 4000);
      if (!sampled_ack) begin
        error($sformatf("no cfg_ack for %0d cycles on %s of %03h", waited, request_write ? "a write" : "a read",
                        request_address));
      end
      request_rdata = sampled_rdata;
      cfg_req = 1'b0;

      waited = 0;
      do begin
        cycles(1);
        waited++;
      end while (sampled_ack && waited < 16);
      request_done = request_serial;
    end
  end

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                      expected, mask));
    end
  endtask

  task automatic enable(logic [31:0] mask);
    reg_write(REG_ENABLE, mask);
  endtask

  task automatic wait_change_closed();
    while (model.change_open(sync_count)) begin
      cycles(1);
    end
    cycles(4);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    rst_n = 1'b0;
    exp_rst_n = 1'b0;
    fork
      begin
        cycles(40);
        rst_n = 1'b1;
      end
      begin
        exp_cycles(20);
        exp_rst_n = 1'b1;
      end
    join
    cycles(2);
  endtask

  // Asserted at the current time, released at a clock edge after the minimum length
  task automatic trace_reset(int low_cycles = 32);
    rst_n = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic export_reset(int low_cycles = 16);
    exp_rst_n = 1'b0;
    exp_cycles(low_cycles);
    exp_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      trace_reset();
      export_reset();
    join
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic void all_quiet();
    for (int i = 0; i < SOURCES; i++) begin
      source[i].quiet();
    end
  endfunction

  function automatic void steady(logic [31:0] mask, int chance, int earliest, int latest);
    for (int i = 0; i < SOURCES; i++) begin
      if (mask[i]) begin
        source[i].steady(chance, earliest, latest);
      end
    end
  endfunction

  function automatic void bursts(logic [31:0] mask);
    for (int i = 0; i < SOURCES; i++) begin
      if (mask[i]) begin
        source[i].bursts(8, 96, 0, 24, 0, LATENESS_LIMIT);
        source[i].repeats(24, 2);
      end
    end
  endfunction

  function automatic logic [31:0] partition_mask(int partition);
    return 32'hFF << (8 * partition);
  endfunction

  function automatic bit sources_idle();
    for (int i = 0; i < SOURCES; i++) begin
      if (!source[i].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic longint sent_by(logic [31:0] mask);
    longint total = 0;
    for (int i = 0; i < SOURCES; i++) begin
      if (mask[i]) begin
        total += source[i].sent;
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Checks at rest
  // ==========================================================================

  bit expect_age = 0;

  string settle_where  = "";
  int    settle_serial = 0;
  int    settle_done   = 0;

  task automatic settle(string where);
    settle_where = where;
    settle_serial++;
    wait (settle_done == settle_serial);
  endtask

  initial begin : settle_server
    forever begin
      wait (settle_done != settle_serial);
      settle_now(settle_where);
      settle_done = settle_serial;
    end
  end

  // Stop the sources, let every record out and compare counters and status
  task automatic settle_now(string where);
    longint      waited = 0;
    longint      last_transfers;
    longint      quiet_cycles = 0;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] idle_bits = '0;

    all_quiet();
    while (!sources_idle() && waited < 2000) begin
      cycles(1);
      waited++;
    end

    // A source reads as idle one cycle before the scoreboard takes its last
    // event, so the wait below would otherwise miss an event dropped there
    cycles(2);
    if (ready_mode == READY_LOW) begin
      ready_mode = READY_ALWAYS;
    end

    // records out, or the link quiet for long
    last_transfers = transfers;
    waited = 0;
    while (model.pending_count() > 0 && quiet_cycles < 3000 && waited < 400000) begin
      cycles(1);
      waited++;
      if (transfers != last_transfers) begin
        quiet_cycles   = 0;
        last_transfers = transfers;
      end else begin
        quiet_cycles++;
      end
    end
    if (model.pending_count() > 0) begin
      if (model.resync && model.pending_count() <= LOST_LIMIT) begin
        model.lost += model.pending_count();
        for (int i = 0; i < SOURCES; i++) begin
          model.pending[i].delete();
        end
      end else begin
        int first = model.lowest(model.pending);
        error($sformatf("%s: %0d accepted events never left, the first %s", where, model.pending_count(),
                        show_event(model.pending[first][0])));
        for (int i = 0; i < SOURCES; i++) begin
          model.pending[i].delete();
        end
      end
    end
    wait_change_closed();
    cycles(200);

    // every credit back at its source
    for (int i = 0; i < SOURCES; i++) begin
      if (source[i].credits != INITIAL_CREDIT) begin
        error($sformatf("%s: source %0d holds %0d credits at rest, %0d expected", where, i, source[i].credits,
                        INITIAL_CREDIT));
      end
    end

    // counters
    reg_read(REG_RECORDS, value);
    if (value != 32'(model.exported + model.lost)) begin
      error($sformatf("%s: RECORDS %0d, expected %0d written (%0d taken, %0d lost at export resets)", where, value,
                      model.exported + model.lost, model.exported, model.lost));
    end
    reg_read(REG_DISCARDS, value);
    if (value != 32'(model.discards)) begin
      error($sformatf("%s: DISCARDS %0d, expected %0d", where, value, model.discards));
    end
    reg_expect(REG_LATE_SOURCES, model.late_sources, ALL_SOURCES, {where, ": LATE_SOURCES"});
    reg_expect(REG_ENABLE, model.enables, ALL_SOURCES, {where, ": ENABLE"});

    // status at rest
    for (int p = 0; p < PARTITIONS; p++) begin
      idle_bits[STATUS_IDLE + p] = model.enables[8*p +: 8] == '0;
    end
    expected = idle_bits | (32'd1 << STATUS_EMPTY) | (32'd1 << STATUS_READY);
    expected[STATUS_LATE]  = model.late_seen;
    expected[STATUS_ORDER] = model.order_seen;
    expected[STATUS_AGE]   = expect_age;
    reg_expect(REG_STATUS, expected, ALL_SOURCES, {where, ": STATUS"});
    note($sformatf("%s: %0d records taken, %0d lost at export resets, %0d discards", where, model.exported,
                   model.lost, model.discards));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // RECORDS is read at both ends of a window of saturated traffic. The read
  // takes effect a fixed number of cycles after cfg_req rises, so the window is
  // the distance between the two request cycles. The export buffer must not
  // fill in the window, which the records written but not yet taken show.
  task automatic measure_rate(int window);
    logic [31:0] first;
    logic [31:0] last;
    longint      start_cycle;
    longint      end_cycle;
    longint      held;
    int          rate;

    reg_read(REG_RECORDS, first);
    start_cycle = req_rise_cycle;
    cycles(window);
    reg_read(REG_RECORDS, last);
    end_cycle = req_rise_cycle;
    held = longint'(last) - longint'(model.exported + model.lost);
    if (held >= 250) begin
      error($sformatf("merge rate window reached a full export buffer (%0d records in it)", held));
    end
    rate = int'((longint'(last - first) * 100 + (end_cycle - start_cycle) / 2) / (end_cycle - start_cycle));
    note($sformatf("merge rate: %0d records in %0d trace cycles, %0d in the export buffer at the end",
                   last - first, end_cycle - start_cycle, held));
    $display("FIGURE merge_rate_pct %0d", rate);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // All 32 sources bursting, export at full rate
  task automatic test_workload();
    power_on();
    ready_mode = READY_ALWAYS;
    bursts(ALL_SOURCES);
    enable(ALL_SOURCES);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    cycles(CHANGE_DELAY + LATENESS_LIMIT + 60);
    measure_rate(600);
    cycles(length > 0 ? length : 12000);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    settle("workload");
  endtask

  // Eight sources of one partition at full rate
  task automatic test_partition();
    int partition = seed % PARTITIONS;
    note($sformatf("partition %0d saturated", partition));
    power_on();
    steady(partition_mask(partition), 1024, 0, LATENESS_LIMIT);
    enable(partition_mask(partition));
    cycles(CHANGE_DELAY + LATENESS_LIMIT + 60);
    measure_rate(600);
    cycles(length > 0 ? length : 1500);
    settle("partition");
  endtask

  // One source at full rate
  task automatic test_source();
    int number = (seed * 13) % SOURCES;
    note($sformatf("source %0d saturated", number));
    power_on();
    source[number].steady(1024, 0, LATENESS_LIMIT);
    enable(32'd1 << number);
    cycles(CHANGE_DELAY + LATENESS_LIMIT + 80);
    measure_rate(600);
    cycles(length > 0 ? length : 1500);
    settle("source");
  endtask

  // Tracing off with the count running
  task automatic test_idle();
    power_on();
    $display("FIGURE load_start_ns %0.1f", $realtime);
    cycles(length > 0 ? length : 8000);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    if (transfers != 0) begin
      error($sformatf("%0d records with tracing off", transfers));
    end
    settle("idle");

    idle_at_close();
    settle("late events at a change close");

    idle_last_record();
  endtask

  // A source sends a late event in the last count of the change that
  // disables it, so that its partition stops taking part just as the event
  // is staged. An export reset from before the event until after the read
  // holds the event at the top with its credit owed, so the partition must
  // not report idle at any of the reads. Each change has one STATUS read, a
  // cycle later each time.
  task automatic idle_at_close();
    logic [31:0] effective;
    logic [31:0] value;
    logic [3:0]  expected;

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int step = 0; step < 8; step++) begin
        int number = 8 * p + step;

        enable(32'd1 << number);
        wait_change_closed();
        enable('0);
        effective = model.last_effective();
        exp_rst_n = 1'b0;

        // stamp E - 1, on the link at count E + 63
        while (sync_count != effective + CHANGE_OPEN - 2) begin
          cycles(1);
        end
        source[number].retire_aged(CHANGE_OPEN);
        cycles(step);

        reg_access(1'b0, REG_STATUS, '0, value, 1'b1);
        expected = 4'hF & ~(4'd1 << p);
        if (value[STATUS_IDLE +: 4] != expected) begin
          error($sformatf("late event at a change close: STATUS %08h with the event of source %0d held, IDLE %1h expected",
                          value, number, expected));
        end

        exp_cycles(1);
        exp_rst_n = 1'b1;
        for (int waited = 0; waited < 200 && model.pending_count() > 0; waited++) begin
          cycles(1);
        end
      end
    end
  endtask

  // ==========================================================================
  // Idle report sweeps
  // ==========================================================================

  // The late event of a run is on the link in the cycle after its anchor.
  // The export resets of HOLD_FIRST to HOLD_LAST start on the cycle of its
  // arrival and reach past the cycle in which its record is written.
  localparam int LAST_FIRST   = 4;
  localparam int LAST_WINDOW  = 36;
  localparam int LAST_RELEASE = 16;
  localparam int HOLD_LEAD    = 12;
  localparam int HOLD_FIRST   = 13;
  localparam int HOLD_LAST    = 20;
  localparam int HOLD_WINDOW  = 64;
  localparam int SWEEP_TRIES  = 10;

  task automatic status_reads(longint end_cycle);
    logic [31:0] value;
    while (cycle < end_cycle) begin
      reg_access(1'b0, REG_STATUS, '0, value, 1'b1);
    end
  endtask

  // Offsets from the anchor at which reads were performed since the last call
  function automatic void mark_reads(longint anchor, ref bit swept[]);
    foreach (status_performed[k]) begin
      longint offset = status_performed[k] - anchor;
      if (offset >= 0 && offset < swept.size()) begin
        swept[offset] = 1'b1;
      end
    end
    status_performed.delete();
  endfunction

  function automatic int unswept(bit swept[], int first);
    int missing = 0;
    for (int k = first; k < swept.size(); k++) begin
      missing += swept[k] ? 0 : 1;
    end
    return missing;
  endfunction

  task automatic wait_count(logic [31:0] target, string what);
    while ($signed(sync_count - target) < 0) begin
      cycles(1);
    end
    if (sync_count != target) begin
      error($sformatf("%s: count %08h passed, the run starts at %08h", what, sync_count, target));
    end
  endtask

  // Sources of the mask send after a change enables them, then a change
  // disables every source. The event stamped E - 1 that a source of the
  // last partition sends at count E + 63 is its partition's last, so the
  // partition's idle report follows that event's way to the export buffer.
  // Returns the cycle in which the late event is retired.
  task automatic last_event_setup(int number, logic [31:0] others, int lead, string what, output longint anchor);
    logic [31:0] effective;
    enable(others | (32'd1 << number));
    if (others != '0) begin
      wait_count(model.last_effective() + 2, what);
      for (int i = 0; i < SOURCES; i++) begin
        if (others[i]) begin
          source[i].retire_now(1, 0);
        end
      end
    end
    enable('0);
    effective = model.last_effective();
    wait_count(effective + CHANGE_OPEN - 2 - lead, what);
    anchor = cycle + lead;
  endtask

  // With the link held low, three records of the other partitions fill the
  // export stage and leave the buffer empty, so that a read that shows every
  // partition idle with the last record short of the buffer leaves four
  // records to be taken. The link is released at a fixed cycle.
  task automatic last_record_run(int number, int delay, output longint anchor);
    logic [31:0] others = '0;
    logic [31:0] value;
    string       what = $sformatf("last record of source %0d", number);

    for (int p = 0; p < PARTITIONS; p++) begin
      if (p != number / 8) begin
        others |= 32'd1 << (8 * p + (number + 3 * p) % 8);
      end
    end
    ready_mode = READY_LOW;
    last_event_setup(number, others, 30, what, anchor);
    reg_read(REG_STATUS, value);
    if (value[STATUS_IDLE +: PARTITIONS] != '0 || !value[STATUS_EMPTY] || model.pending_count() != LINK_STAGE) begin
      error($sformatf("%s: STATUS %08h with %0d records held at the link, the export stage full expected", what,
                      value, model.pending_count()));
    end
    while (cycle < anchor) begin
      cycles(1);
    end

    source[number].retire_aged(CHANGE_OPEN);
    status_performed.delete();
    fork
      begin
        cycles(LAST_RELEASE);
        ready_mode = READY_ALWAYS;
      end
      begin
        cycles(delay);
        status_reads(anchor + LAST_WINDOW);
      end
    join
    if (model.pending_count() > 0) begin
      error($sformatf("%s: %0d records not taken %0d cycles after the late event", what, model.pending_count(),
                      LAST_WINDOW));
    end
  endtask

  // The last record of each partition from the top's pick to the link,
  // with a read performed in each cycle of its way, a cycle later each run
  task automatic idle_last_record();
    longint anchor;
    bit     swept[];
    int     runs;

    for (int p = 0; p < PARTITIONS; p++) begin
      int number = 8 * p + (5 * p + 2) % 8;
      swept = new[LAST_WINDOW];
      runs  = 0;
      while (unswept(swept, LAST_FIRST) > 0 && runs < SWEEP_TRIES) begin
        last_record_run(number, runs, anchor);
        mark_reads(anchor, swept);
        runs++;
      end
      if (unswept(swept, LAST_FIRST) > 0) begin
        error($sformatf("last record of partition %0d: %0d cycles of its way without a read", p,
                        unswept(swept, LAST_FIRST)));
      end
      note($sformatf("last record of partition %0d: reads in cycles %0d to %0d after the late event, %0d runs", p,
                     LAST_FIRST, LAST_WINDOW - 1, runs));
    end
    settle("last record of each partition");
  endtask

  // An export reset of the minimum length asserted a given number of cycles
  // after the start, the last event sent HOLD_LEAD cycles after the start.
  // Returns the start cycle and whether the record was taken.
  task automatic held_record_run(int number, int assert_at, int delay, output longint anchor, output bit kept);
    logic [31:0] written;
    longint start;
    int     waited = 0;

    ready_mode = READY_ALWAYS;
    last_event_setup(number, '0, HOLD_LEAD, $sformatf("record of source %0d held by an export reset", number),
                     anchor);
    start = cycle;
    status_performed.delete();
    fork
      begin
        cycles(assert_at);
        export_reset();
      end
      begin
        cycles(HOLD_LEAD);
        source[number].retire_aged(CHANGE_OPEN);
      end
      begin
        cycles(delay);
        status_reads(start + HOLD_WINDOW);
      end
    join
    anchor = start;
    while (model.pending[number].size() > 0 && waited < 200) begin
      cycles(1);
      waited++;
    end

    // A record lost to the reset must have been written into the buffer
    kept = model.pending[number].size() == 0;
    if (!kept) begin
      void'(model.pending[number].pop_front());
      model.lost++;
    end
    reg_read(REG_RECORDS, written);
    if (written != 32'(model.exported + model.lost)) begin
      error($sformatf("export reset at cycle %0d: RECORDS %0d, %0d expected, record of source %0d %s", assert_at,
                      written, model.exported + model.lost, number, kept ? "taken" : "not taken"));
      model.lost = longint'(written) - model.exported;
    end
  endtask

  // A record held in the registers after the top's pick by an export reset,
  // asserted at each cycle of its way to the buffer, with a read performed
  // in each cycle during and after the reset. The partitions take turns.
  // The early resets hold the record and the late ones find it in the
  // buffer, where it is lost.
  task automatic idle_held_record();
    longint anchor;
    bit     swept[];
    bit     kept;
    int     runs;
    string  outcome = "";

    for (int assert_at = HOLD_FIRST; assert_at <= HOLD_LAST; assert_at++) begin
      int number = 8 * (assert_at % PARTITIONS) + (3 * assert_at + 6) % 8;
      bit taken  = 1;
      swept = new[HOLD_WINDOW];
      runs  = 0;
      while (unswept(swept, assert_at) > 0 && runs < SWEEP_TRIES) begin
        held_record_run(number, assert_at, runs, anchor, kept);
        mark_reads(anchor, swept);
        taken &= kept;
        runs++;
      end
      if (unswept(swept, assert_at) > 0) begin
        error($sformatf("export reset at cycle %0d: %0d cycles without a read", assert_at,
                        unswept(swept, assert_at)));
      end
      outcome = {outcome, taken ? "T" : "L"};
    end
    note($sformatf("export reset at cycles %0d to %0d, record taken (T) or lost (L): %s", HOLD_FIRST, HOLD_LAST,
                   outcome));
    if (outcome[0] != "T" || outcome[HOLD_LAST - HOLD_FIRST] != "L") begin
      error("the export resets did not sweep the record's write into the buffer");
    end
    settle("records held by an export reset");
  endtask

  // A trace reset on the last record's way, two cycles later each round,
  // with a read in the first cycle after it ends and reads after that. The
  // first last record after the reset follows, its reads a cycle later each
  // round, until they have met every cycle of its way. The partitions take
  // turns.
  task automatic idle_trace_reset();
    longint      anchor;
    logic [31:0] value;
    bit          swept[] = new[LAST_WINDOW];
    int          round = 0;

    while (unswept(swept, LAST_FIRST) > 0 && round < SWEEP_TRIES) begin
      int          p      = round % PARTITIONS;
      int          number = 8 * p + (7 * round + 4) % 8;
      logic [31:0] others = '0;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != p) begin
          others |= 32'd1 << (8 * q + (number + q) % 8);
        end
      end

      ready_mode = READY_LOW;
      last_event_setup(number, others, 30, $sformatf("trace reset on the way of source %0d", number), anchor);
      while (cycle < anchor) begin
        cycles(1);
      end
      source[number].retire_aged(CHANGE_OPEN);
      cycles(1 + 2 * (round % 4));
      trace_reset();
      reg_access(1'b0, REG_STATUS, '0, value, 1'b1);
      ready_mode = READY_ALWAYS;
      status_reads(cycle + 40);

      last_record_run(number, round, anchor);
      mark_reads(anchor, swept);
      round++;
    end
    if (unswept(swept, LAST_FIRST) > 0) begin
      error($sformatf("last records after a trace reset: %0d cycles of their way without a read",
                      unswept(swept, LAST_FIRST)));
    end
    note($sformatf("last records after a trace reset: reads in cycles %0d to %0d after the late event, %0d rounds",
                   LAST_FIRST, LAST_WINDOW - 1, round));
    settle("trace resets on the last record's way");
  endtask

  // One partition at a quarter of the merge rate
  task automatic test_quarter();
    power_on();
    steady(partition_mask(1), 32, 0, LATENESS_LIMIT);
    enable(partition_mask(1));
    $display("FIGURE load_start_ns %0.1f", $realtime);
    cycles(length > 0 ? length : 8000);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    note($sformatf("partition 1 sent %0d events", sent_by(partition_mask(1))));
    settle("quarter");
  endtask

  // Every uncontended event on offer within the bound
  task automatic latency_one(int number, int lateness);
    longint start = model.exported;
    longint waited = 0;
    source[number].retire_now(1, lateness);
    while (model.exported == start && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (model.exported == start) begin
      error($sformatf("event of source %0d, %0d late, not exported", number, lateness));
    end
    cycles(6 + $urandom % 5);
  endtask

  task automatic test_latency();
    power_on();
    ready_mode = READY_ALWAYS;
    enable(ALL_SOURCES);
    wait_change_closed();
    model.latency_bound = 12.0 * period_ns + 5.0 * exp_period_ns;
    model.latency_check = 1;

    // tie with the virtual key of an empty lower source
    for (int p = 0; p < PARTITIONS; p++) begin
      latency_one(8 * p + 1, LATENESS_LIMIT);
    end
    for (int i = 0; i < SOURCES; i++) begin
      latency_one(i, 0);
      latency_one(i, LATENESS_LIMIT);
      latency_one(i, 1 + $urandom % (LATENESS_LIMIT - 1));
    end
    model.latency_check = 0;
    note($sformatf("latency: worst %0.3f ns over %0d events, bound %0.3f ns", model.latency_worst,
                   model.latency_checked, model.latency_bound));
    settle("latency");
  endtask

  bit held_done = 0;

  // Resets of each kind in mid-traffic, swept through a record's crossing
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] mask;
    power_on();
    steady(ALL_SOURCES, 80, 0, LATENESS_LIMIT);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    enable(ALL_SOURCES);

    for (int step = 0; step < 24; step++) begin
      int  kind      = step % 3;
      int  phase     = step / 3;
      bit  hold      = kind == 0 && phase % 2 == 0;
      bit  held_req  = kind == 0 && phase == 7;
      mask = step % 4 == 3 ? 32'h0F0F_00FF : ALL_SOURCES;
      for (int i = 0; i < SOURCES; i++) begin
        source[i].release_delay = (i + step) % 9;
      end
      cycles(150 + $urandom % 150);

      // a record waits on the link through a trace reset
      if (hold) begin
        ready_mode = READY_LOW;
        exp_cycles(40);
        if (!exp_valid) begin
          error("no record on offer ahead of the trace reset");
        end
      end

      // place the assertion at one step of a record's crossing
      exp_cycles(1);
      while (!(exp_valid && exp_ready) && !hold) begin
        exp_cycles(1);
      end
      #(phase * period_ns + phase * 0.113 + 0.05);
      note($sformatf("reset %s, phase %0d", kind == 0 ? "rst_n" : kind == 1 ? "exp_rst_n" : "both", phase));

      if (held_req) begin
        // a request held through the reset is served once it has ended
        held_done = 0;
        fork
          begin
            reg_expect(REG_ID, ID_VALUE, ALL_SOURCES, "request held through rst_n");
            held_done = 1;
          end
        join_none
        cycles(2);
        trace_reset();
        wait (held_done);
        enable(mask);
      end else if (kind == 0 || kind == 2) begin
        cfg_write = phase % 2 == 0;
        cfg_addr = phase % 2 == 0 ? REG_ENABLE : REG_ID;
        cfg_wdata = mask;
        if (kind == 0) begin
          trace_reset();
        end else begin
          both_resets();
        end
        // an access in the first cycle after the reset
        reg_access(phase % 2 == 0, phase % 2 == 0 ? REG_ENABLE : REG_ID, mask, value, 1'b1);
        if (phase % 2 == 1) begin
          if (value != ID_VALUE) begin
            error($sformatf("ID reads %08h in the first cycle after a reset", value));
          end
          enable(mask);
        end
      end else begin
        export_reset();
        cycles(1);
        reg_access(1'b0, REG_STATUS, '0, value, 1'b1);
        if (value[STATUS_READY] != 1'b1) begin
          error($sformatf("STATUS %08h after an export reset, READY expected", value));
        end
      end

      if (hold) begin
        exp_cycles(20);
      end
      ready_mode = READY_RANDOM;
    end

    // from a busy state into a reset with tracing off
    settle("resets in traffic");
    enable('0);
    wait_change_closed();
    cycles(100);
    both_resets();
    cycles(300);
    settle("reset with tracing off");

    idle_trace_reset();
    idle_held_record();
  endtask

  // Enable changes against the partitions' clock gates and credits
  task automatic test_enables();
    logic [31:0] others;
    longint      sent;
    logic [31:0] value;
    power_on();
    ready_mode = READY_ALWAYS;

    // last enabled source of each partition, idle, then sending
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] rest = ~partition_mask(p);
      int          last = 8 * p + 3;
      all_quiet();
      steady(rest, 96, 0, LATENESS_LIMIT);
      enable(rest | (32'd1 << last));
      cycles(400);
      enable(rest);
      progress(600, $sformatf("after the last idle source of partition %0d was disabled", p));
      source[last].steady(1024, 0, LATENESS_LIMIT);
      enable(rest | (32'd1 << last));
      cycles(300);
      enable(rest);
      progress(600, $sformatf("after the last busy source of partition %0d was disabled", p));
    end
    settle("last source of a partition");
    rate_through_enables();

    // more disable and enable episodes of one partition than its head buffer holds
    others = ~partition_mask(2);
    steady(others, 64, 0, LATENESS_LIMIT);
    steady(partition_mask(2), 128, 0, LATENESS_LIMIT);
    for (int episode = 0; episode < 20; episode++) begin
      enable(others | partition_mask(2));
      cycles(20 + $urandom % 60);
      enable(others);
      cycles($urandom % 40);
    end
    progress(600, "after 20 episodes of partition 2");
    settle("partition episodes");

    // a source of each partition disabled for more than 64 events
    for (int p = 0; p < PARTITIONS; p++) begin
      int number = 8 * p + 5;
      source[number].steady(1024, 0, LATENESS_LIMIT);
      enable(32'd1 << number);
      cycles(200);
      enable('0);
      cycles(CHANGE_DELAY + 60);
      sent = source[number].sent;
      cycles(512);
      if (source[number].sent - sent < 486) begin
        error($sformatf("disabled source %0d sent %0d events in 512 cycles", number, source[number].sent - sent));
      end
      enable(32'd1 << number);
      cycles(CHANGE_DELAY + 10);
      sent = source[number].sent;
      cycles(256);
      if (source[number].sent - sent < 243) begin
        error($sformatf("source %0d sent %0d events in 256 cycles after it was enabled again", number,
                        source[number].sent - sent));
      end
      settle($sformatf("source %0d disabled while sending", number));
    end

    // ENABLE written in the first cycle after a reset, while the sources retire
    bursts(ALL_SOURCES);
    for (int i = 0; i < SOURCES; i++) begin
      source[i].release_delay = 8 - i % 9;
    end
    cfg_write = 1'b1;
    cfg_addr = REG_ENABLE;
    cfg_wdata = 32'h5A5A_A5A5;
    both_resets();
    cycles(1);
    reg_access(1'b1, REG_ENABLE, 32'h5A5A_A5A5, value, 1'b1);
    cycles(2000);
    settle("ENABLE after a reset");
  endtask

  // One saturated partition keeps the merge at one record per cycle while
  // each idle partition is enabled and disabled again
  task automatic rate_through_enables();
    logic [31:0] busy = partition_mask(1);
    logic [31:0] first;
    logic [31:0] last;
    longint      start_cycle;
    longint      held;

    enable(busy);
    wait_change_closed();
    steady(busy, 1024, 0, LATENESS_LIMIT);
    cycles(LATENESS_LIMIT + 60);
    reg_read(REG_RECORDS, first);
    start_cycle = req_rise_cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p != 1) begin
        enable(busy | partition_mask(p));
        wait_change_closed();
        enable(busy);
        wait_change_closed();
      end
    end
    reg_read(REG_RECORDS, last);
    held = longint'(last) - longint'(model.exported + model.lost);
    if (held >= 250) begin
      error($sformatf("export buffer full in the rate window (%0d records in it)", held));
    end
    if (longint'(last - first) != req_rise_cycle - start_cycle) begin
      error($sformatf("%0d records in %0d trace cycles with partitions enabled and disabled", last - first,
                      req_rise_cycle - start_cycle));
    end
    note($sformatf("merge rate through enable changes: %0d records in %0d trace cycles", last - first,
                   req_rise_cycle - start_cycle));
    settle("merge rate through enable changes");
  endtask

  task automatic progress(int window, string what);
    longint start = transfers;
    cycles(window);
    if (transfers - start < window / 4) begin
      error($sformatf("only %0d records in %0d cycles %s", transfers - start, window, what));
    end
  endtask

  // Every source retires one event at each of the counts E - 1, E and E + 1
  task automatic around_change(bit late);
    logic [31:0] effective = model.last_effective();
    while ($signed(sync_count - (effective - 2)) < 0) begin
      cycles(1);
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < SOURCES; i++) begin
        source[i].retire_now(1, late ? $urandom % (LATENESS_LIMIT + 1) : 0);
      end
      cycles(1);
    end
  endtask

  // A source whose staging is empty takes an event that arrives exactly 48
  // counts late, while a neighbour holds an eligible event with the next
  // stamp. The source's refill key is still the reset value 0, which ranks
  // after both stamps in the upper half of the stamp window, so the order
  // holds only if the event goes straight into the staging.
  task automatic reset_key_round(int late_source, int next_source);
    while (sync_count[15:0] < 16'h8010 || sync_count[15:0] > 16'hFFF0) begin
      cycles(1);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p + late_source].retire_now(1, LATENESS_LIMIT);
    end
    cycles(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p + next_source].retire_now(1, LATENESS_LIMIT - 6);
    end
    cycles(24);
  endtask

  task automatic enable_all_now();
    enable(ALL_SOURCES);
    while ($signed(sync_count - model.last_effective()) < 2) begin
      cycles(1);
    end
  endtask

  // A source that has sent an event has a fresh refill key, so source 0
  // takes its turn after a second reset. The rounds skip the settling
  // between the resets to stay inside one half of the stamp window.
  task automatic reset_key_phase();
    enable_all_now();
    for (int k = 1; k < 8; k++) begin
      reset_key_round(k, k - 1);
    end
    while (model.pending_count() > 0) begin
      cycles(1);
    end
    cycles(20);

    both_resets();
    enable_all_now();
    reset_key_round(0, 7);
    settle("refill keys from reset");
  endtask

  // Two arrival timings of one set of events and enable writes
  task automatic arrival_phase(bit late, output logic [127:0] stream[$], output logic [31:0] changes[$]);
    logic [31:0] base;
    all_quiet();
    for (int i = 0; i < SOURCES; i++) begin
      source[i].seed(32'hC0DE_0000 + 32'(i * 977), 32'h0BAD_0000 + 32'(i * 131 + int'(late) * 7));
      source[i].release_delay = i % 9;
    end
    model.captured.delete();
    both_resets();
    base = sync_count;
    model.capture = 1;
    cycles(120);
    steady(ALL_SOURCES, 16, 0, late ? LATENESS_LIMIT : 0);
    cycles(80);
    enable(32'h00FF_0F0F);
    around_change(late);
    cycles(300);
    enable(32'hFF0F_F0F0);
    around_change(late);
    cycles(300);
    enable(32'h0FF0_FFFF);
    around_change(late);
    cycles(300);
    settle(late ? "arrivals late" : "arrivals on time");
    model.capture = 0;
    stream = model.captured;
    changes.delete();
    foreach (model.changes[k]) begin
      changes.push_back(model.changes[k].effective - base);
    end
    foreach (stream[k]) begin
      stream[k][79:48] = stream[k][79:48] - base;
    end
  endtask

  task automatic test_order();
    logic [127:0] first[$];
    logic [127:0] second[$];
    logic [31:0]  first_changes[$];
    logic [31:0]  second_changes[$];
    int           mismatches = 0;

    power_on();
    ready_mode = READY_ALWAYS;

    // late arrivals into sources that have sent nothing since the reset
    reset_key_phase();

    // one stream whatever the arrival times
    arrival_phase(0, first, first_changes);
    arrival_phase(1, second, second_changes);
    if (first_changes != second_changes) begin
      note("enable changes took effect at other counts in the two runs, streams not compared");
    end else begin
      if (first.size() != second.size()) begin
        error($sformatf("%0d records with on-time arrivals, %0d with late ones", first.size(), second.size()));
      end
      foreach (first[k]) begin
        if (k >= second.size()) begin
          break;
        end
        if (first[k] != second[k]) begin
          mismatches++;
        end
        if (first[k] != second[k] && mismatches <= 4) begin
          error($sformatf("record %0d differs between arrival timings: %s and %s", k, show_record(first[k]),
                          show_record(second[k])));
        end
      end
    end
    note($sformatf("arrival timings: %0d records each", first.size()));

    // a refilling source against a waiting candidate of another partition
    ready_mode = READY_ALWAYS;
    enable(ALL_SOURCES);
    wait_change_closed();
    for (int round = 0; round < 16; round++) begin
      int partition = round % PARTITIONS;
      int burst     = 8 * partition + (round / 4) * 2;
      source[burst].retire_now(12 + round % 5, (round * 7) % 30);
      if (burst % 8 != 7) begin
        source[burst + 1].retire_now(2, round % 2 == 0 ? 0 : LATENESS_LIMIT);
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != partition) begin
          source[8 * q + (round % 8)].retire_now(1 + q % 2, (round * 13 + q * 11) % (LATENESS_LIMIT + 1));
        end
      end
      cycles(120);
    end

    // ties across partitions every cycle
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p].steady(1024, 0, 0);
      source[8 * p + 5].steady(512, 0, LATENESS_LIMIT);
      source[8 * p + 5].repeats(100, 3);
    end
    cycles(400);
    all_quiet();
    cycles(100);

    // short bursts on every source at light load, so that buffers fill and empty
    for (int i = 0; i < SOURCES; i++) begin
      source[i].bursts(4, 12, 200, 600, 0, LATENESS_LIMIT);
    end
    cycles(3000);
    all_quiet();
    cycles(100);

    // equal stamps on all 32 sources
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < SOURCES; i++) begin
        source[i].retire_now(1 + (i + round) % 3, $urandom % (LATENESS_LIMIT + 1));
      end
      cycles(round % 3 == 0 ? 150 : 20);
    end
    settle("order");
  endtask

  // Slowest stated drain under full overload
  task automatic test_drain();
    logic [31:0] value;

    power_on();
    ready_mode  = READY_EVERY;
    ready_every = 4;
    steady(ALL_SOURCES, 1024, 0, LATENESS_LIMIT);
    enable(ALL_SOURCES);
    cycles(length > 0 ? length : 20000);
    reg_expect(REG_STATUS, '0, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "slowest drain");
    note($sformatf("oldest record taken at one in %0d export cycles: %0d counts", ready_every, oldest_export));
    ready_mode = READY_ALWAYS;
    settle("slowest drain");

    // Three staged heads of partition 0 spread over the whole stamp window,
    // about 22000 counts apart, so that each ranks below the next and the
    // last below the first. The merge must go on once the link is released,
    // and with every source disabled the partition must not report idle
    // while it holds events.
    begin
      int held;

      model.age_allowed = 1;
      model.exact_order = 0;
      wait_change_closed();
      model.age_restart();
      enable(32'h0000_003F);
      wait_change_closed();
      ready_mode = READY_LOW;
      source[3].retire_now(200, 0);
      source[4].retire_now(200, 0);
      source[5].retire_now(200, 0);
      cycles(22000);
      source[0].retire_now(1, 0);
      cycles(22000);
      source[1].retire_now(1, 0);
      cycles(200);
      ready_mode = READY_ALWAYS;
      cycles(3000);
      enable('0);
      wait_change_closed();
      cycles(200);

      held = 0;
      for (int i = 0; i < 8; i++) begin
        held += model.pending[i].size();
      end
      reg_read(REG_STATUS, value);
      if (held > 0 && value[STATUS_IDLE]) begin
        error($sformatf("partition 0 reports idle with every source disabled while it holds %0d events", held));
      end
      expect_age = 1;
      settle("heads across the stamp window");
      reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
      expect_age = 0;
    end

    far_stamps_phase();
    window_heads_phase();
  endtask

  // Sources disabled for more than 32768 counts are enabled, and each sends
  // while the change is open an event stamped just over 32768 counts before
  // E. The stamp window ranks such a stamp at or after E, so the new setting
  // keeps every one, and each is late. Stamps more than 32816 counts before
  // the arrival would read as not late in the window.
  task automatic far_stamps_phase();
    logic [31:0]     enabled = 32'h4040_4040;
    logic [31:0]     effective;
    longint unsigned discards = model.discards;

    model.age_restart();
    wait_change_closed();
    enable(enabled);
    effective = model.last_effective();
    if ((model.enables_at(effective - 32'd32769) & enabled) != '0) begin
      error("the sources of the old events were enabled at their stamps, so the two settings agree");
    end
    cycles(8);
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p + 6].retire_aged(int'(sync_count - effective) + 32771 + 8 * p);
    end
    cycles(1);
    if (!model.change_open(sync_count)) begin
      error("the change closed before the old events were sent");
    end
    cycles(20);
    if ((model.late_sources & enabled) != enabled || model.discards != discards) begin
      error($sformatf("old events not taken as late and kept: late sources %08h, %0d discards",
                      model.late_sources, model.discards - discards));
    end

    expect_age = 1;
    settle("stamps over 32768 counts before E of an enabling change");
    model.age_drained();
    reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
    expect_age = 0;
  endtask

  // Heads of all four partitions spread around the stamp window wait at the
  // top through a stall of more than 65536 counts. Partition 3 sends at full
  // rate, fills the export buffer and keeps heads at the top, and single
  // events of partitions 0, 1 and 2 follow 11000, 22000 and 44000 counts
  // later, so that in the window every head ranks below another one. The
  // held events' ages wrap, and after the release every one must leave,
  // with partition 3 still sending, and every credit must come back.
  task automatic window_heads_phase();
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] start_count;
    longint      released;
    longint      start;
    longint      sent;
    int          held;

    model.age_restart();
    wait_change_closed();
    enable(partition_mask(3) | 32'h0001_0101);
    wait_change_closed();
    written = 32'(model.exported + model.lost);
    sent = sent_by(partition_mask(3));
    ready_mode = READY_LOW;
    start_count = sync_count;
    steady(partition_mask(3), 1024, 0, LATENESS_LIMIT);

    // single heads
    for (int p = 0; p < 3; p++) begin
      while ($signed(sync_count - start_count) < 11000 * (1 << p)) begin
        cycles(1000);
      end
      source[8 * p].retire_now(1, 0);
    end
    while ($signed(sync_count - start_count) < 65536 + 600) begin
      cycles(100);
    end

    // The export buffer must have filled and stopped the pick, with events
    // of partition 3 left. With the link held some 260 records fit behind it.
    reg_read(REG_RECORDS, value);
    written = value - written;
    if (written < 240 || written >= 300 || sent_by(partition_mask(3)) - sent <= longint'(written)) begin
      error($sformatf("%0d records written with the link held, %0d sent by partition 3", written,
                      sent_by(partition_mask(3)) - sent));
    end
    note($sformatf("%0d records written with the link held, %0d sent by partition 3", written,
                   sent_by(partition_mask(3)) - sent));
    reg_expect(REG_STATUS, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               "heads around the stamp window after a stall past 65536 counts");

    // drain at the link's rate, partition 3 still sending
    ready_mode = READY_ALWAYS;
    released = cycle;
    exp_cycles(100);
    start = transfers;
    exp_cycles(1000);
    if (transfers - start < 950) begin
      error($sformatf("%0d records in 1000 export cycles after a stall past 65536 counts", transfers - start));
    end
    held = model.pending_before(released);
    if (held > 0) begin
      error($sformatf("%0d events that arrived before the release still held %0d cycles after it", held,
                      cycle - released));
    end

    all_quiet();
    enable('0);
    wait_change_closed();
    expect_age = 1;
    settle("heads around the stamp window, stall past 65536 counts");
    model.age_drained();
    if (model.age_flagged == 0) begin
      error("no record flagged for age after a stall past 65536 counts");
    end
    note($sformatf("%0d records flagged for age after a stall past 65536 counts", model.age_flagged));
    reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
    expect_age = 0;
  endtask

  // Held events past the age limit, by a stalled link and by a held export reset
  task automatic test_age();
    logic [31:0] value;
    longint      start;
    logic [31:0] effective;
    logic [31:0] all_enabled;
    longint      stall = length > 0 ? length : AGE_LIMIT + 1200;
    longint      reset_hold = length > 0 ? length : 2 * AGE_LIMIT + 4000;

    power_on();
    model.age_allowed = 1;
    model.exact_order = 0;

    // link stalled
    ready_mode = READY_LOW;
    steady(ALL_SOURCES, 1024, 0, LATENESS_LIMIT);
    enable(ALL_SOURCES);
    all_enabled = model.last_effective();
    cycles(stall);
    reg_expect(REG_STATUS, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "after a stall past the age limit");

    // beyond the slowest drain the merge goes on
    ready_mode  = READY_EVERY;
    ready_every = 8;
    start = transfers;
    cycles(3000);
    if (transfers - start < 240) begin
      error($sformatf("%0d records in 3000 cycles at one in 8 export cycles", transfers - start));
    end

    // One source of each partition in turn keeps an event held in every
    // cycle, so the age state must last and flag every record.
    ready_mode = READY_ALWAYS;
    all_quiet();
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p + 1].bursts(1, 1, 0, 2, 0, 0);
      cycles(p == 0 ? 4000 : 600);
      source[8 * p + 1].quiet();
    end
    reg_expect(REG_STATUS, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "with events held throughout");
    expect_age = 1;
    settle("stalled link");
    model.age_drained();
    if (model.age_flagged == 0) begin
      error("no record flagged for age after a stall past the age limit");
    end
    note($sformatf("%0d records flagged for age, oldest taken %0d counts", model.age_flagged, oldest_export));
    reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
    expect_age = 0;
    reg_expect(REG_STATUS, '0, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "AGE cleared");

    // fresh records carry no flag
    steady(ALL_SOURCES, 64, 0, LATENESS_LIMIT);
    cycles(600);
    settle("after the age state");

    // Export reset held until the buffered events are more than 32768
    // counts old, where the stamp window no longer ranks them first
    model.age_restart();
    steady(ALL_SOURCES, 1024, 0, LATENESS_LIMIT);
    cycles(400);
    exp_rst_n = 1'b0;
    all_quiet();
    cycles(reset_hold);
    reg_expect(REG_STATUS, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "after an export reset past the age limit");
    exp_cycles(1);
    exp_rst_n = 1'b1;
    model.age_expected = 1;
    stall_worst = 0;

    // drain at the link's rate, every record flagged
    exp_cycles(100);
    start = transfers;
    exp_cycles(2000);
    if (transfers - start < 1900) begin
      error($sformatf("%0d records in 2000 export cycles after an export reset held for %0d cycles",
                      transfers - start, reset_hold));
    end
    expect_age = 1;
    settle("held export reset");
    model.age_expected = 0;
    model.age_drained();
    if (model.age_flagged == 0) begin
      error("no record flagged for age after an export reset past the age limit");
    end
    if (stall_worst > 100) begin
      error($sformatf("the link waited %0d export cycles for a record in the drain after the export reset",
                      stall_worst));
    end
    note($sformatf("%0d records flagged for age after the export reset, oldest taken %0d counts, longest wait %0d",
                   model.age_flagged, oldest_export, stall_worst));

    // One aged event at a time, with an export reset placed at each step of
    // its way to the export buffer. An event stopped just ahead of the
    // buffer is still held, so the age state must last until its write.
    model.age_restart();
    for (int pass = 0; pass < 4; pass++) begin
      for (int step = 0; step < 24; step++) begin
        source[9].retire_aged(AGE_LIMIT + 4000);
        cycles(1 + step);
        #(period_ns * pass / 4.0);
        export_reset();
        cycles(80 + step % 3);
      end
    end

    // A young event held in another partition keeps the age state on
    for (int p = 0; p < PARTITIONS; p++) begin
      source[8 * p + 1].retire_aged(AGE_LIMIT + 4000);
      source[8 * ((p + 1) % PARTITIONS) + 2].retire_now(1, 0);
      cycles(150);
    end

    // A partition keeps its age state while its output queue holds events,
    // so a young event that arrives then counts as eligible and must follow
    // the old ones without a pause. Older events in the next partition keep
    // the queue filled.
    for (int p = 0; p < PARTITIONS; p++) begin
      int young = 8 * p + 7;
      int waited = 0;
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 8; k++) begin
          source[8 * ((p + 1) % PARTITIONS) + k].retire_aged(AGE_LIMIT + 8000);
        end
        for (int k = 0; k < 5; k++) begin
          source[8 * p + k].retire_aged(AGE_LIMIT + 4000);
        end
        cycles(1);
      end
      cycles(13);
      source[young].retire_now(1, 0);
      cycles(2);
      while (model.pending[young].size() > 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (offer_last - offer_previous > 4.0 * exp_period_ns) begin
        error($sformatf("young event of source %0d on offer %0.3f ns after the old record before it", young,
                        offer_last - offer_previous));
      end
      cycles(100);
    end
    settle("aged events through export resets");
    model.age_drained();
    if (model.age_flagged == 0) begin
      error("no aged event left the unit through the export resets");
    end
    note($sformatf("%0d aged events flagged through export resets", model.age_flagged));

    // Events stamped 32700 counts before E, sent while a change that disables
    // every source is open. The stamp window still ranks them before E, so
    // the setting before the change applies and every one is kept. The
    // sources have been enabled for longer than the age of the stamps, which
    // a shortened run does not reach.
    if (sync_count - all_enabled > 32'd33000) begin
      model.age_restart();
      enable('0);
      effective = model.last_effective();
      cycles(8);
      for (int i = 0; i < SOURCES; i++) begin
        source[i].retire_aged(int'(sync_count - effective) + 32700);
      end
      cycles(1);
      if (!model.change_open(sync_count)) begin
        error("the change closed before the old events were sent");
      end

      // The settle must find the events in the scoreboard, and a source
      // counts as idle once its last event is on the link.
      cycles(20);
      settle("old events in an open change");
    end else begin
      note("old events in an open change skipped, the run is too short");
    end

    heads_wait_phase();
    far_late_phase();
  endtask

  // Wait bound of an eligible head in the age state, in pops of its
  // partition, and the storage from a partition's pick to the link (output
  // queue with the pick and output registers, head buffer, top pick,
  // transport and formatter registers, export buffer, export stage and skid)
  localparam int PARTITION_WAIT = 524;
  localparam int PICK_TO_LINK   = 26 + 4 + 3 + 256 + 2;

  // Present one event of a source, count the records of its partition that
  // leave after it arrives and before it, and those among them that arrived
  // later than it
  task automatic head_wait(int waiting, int age, string what);
    int     bound = PARTITION_WAIT + PICK_TO_LINK;
    longint waited = 0;

    model.watch(waiting);
    source[waiting].retire_aged(age);
    while (!model.watch_done && model.watch_pops <= bound && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!model.watch_done || model.watch_pops > bound) begin
      error($sformatf("%s: %0d records of its partition left while the head of source %0d waited, bound %0d",
                      what, model.watch_pops, waiting, bound));
    end
    if (model.watch_overtakes > 0) begin
      error($sformatf("%s: %0d events of the partition that arrived later left before the head of source %0d",
                      what, model.watch_overtakes, waiting));
    end
    note($sformatf("%s: %0d records of the partition before it, %0d of them later arrivals, %0d cycles", what,
                   model.watch_pops, model.watch_overtakes, waited));
    model.watch(-1);
  endtask

  // One source of partition 1 sends whenever it has a credit, and an aged
  // event of a neighbour puts the partition into its age state, which the
  // sender's backlog then holds. Events 36000 and 60000 counts old must
  // leave within the bound although the stamp window ranks every fresh head
  // ahead of them, and a fresh event must wait only for the backlog stamped
  // before it.
  task automatic heads_wait_phase();
    int sender = 10;

    model.age_restart();
    wait_change_closed();
    enable(partition_mask(1));
    wait_change_closed();
    ready_mode = READY_ALWAYS;
    source[sender].steady(1024, 0, 0);
    cycles(1500);
    source[12].retire_aged(AGE_LIMIT + 2000);
    cycles(200);
    reg_expect(REG_STATUS, (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), "after an aged event behind a busy source");

    head_wait(14, 36000, "head 36000 counts old beside a busy source");
    head_wait(15, 60000, "head 60000 counts old beside a busy source");
    head_wait(13, 0, "fresh head beside a busy source");

    source[sender].quiet();
    expect_age = 1;
    settle("heads beside a busy source in the age state");
    model.age_drained();
    reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
    expect_age = 0;
  endtask

  // An event more than 32768 counts late reads as not yet due in the stamp
  // window, so only its partition's age state lets it leave. The bound
  // covers the two cycles that the age state takes to make it eligible, the
  // latency budget of 12 trace and 5 export cycles, and the records of busy
  // sources ahead of it in the export buffer, fewer than 100 here.
  localparam int FAR_LATENESS = 40000;
  localparam int FAR_WAIT     = 200;

  // Present one event FAR_LATENESS counts late and return its record as
  // taken at the link
  task automatic far_late_event(int number, string what, output logic [127:0] data);
    event_t item;
    longint waited = 0;

    data = '0;
    model.captured.delete();
    model.capture = 1;
    source[number].retire_aged(FAR_LATENESS);
    while (model.pending[number].size() == 0 && waited < 8) begin
      cycles(1);
      waited++;
    end
    if (model.pending[number].size() == 0) begin
      error($sformatf("%s: the event of source %0d was not presented", what, number));
      return;
    end
    item = model.pending[number][0];

    waited = 0;
    while (model.pending[number].size() > 0 && waited < FAR_WAIT) begin
      cycles(1);
      waited++;
    end
    if (model.pending[number].size() > 0) begin
      error($sformatf("%s: no record %0d cycles after the event arrived, %0d counts late: %s", what, waited,
                      FAR_LATENESS, show_event(item)));
      return;
    end
    note($sformatf("%s: record taken %0d cycles after the event arrived", what, waited));

    // full retirement count
    foreach (model.captured[k]) begin
      if (model.captured[k][84:80] == 5'(number) && model.captured[k][47:0] == item.payload) begin
        data = model.captured[k];
      end
    end
    if (data[79:48] != item.stamp) begin
      error($sformatf("%s: full stamp %08h, expected %08h: %s", what, data[79:48], item.stamp, show_record(data)));
    end
    if (source[number].credits != INITIAL_CREDIT) begin
      error($sformatf("%s: source %0d holds %0d credits after its record left", what, number,
                      source[number].credits));
    end
  endtask

  // Settle, then look for a second record of the event
  task automatic far_late_rest(int number, logic [127:0] data, string what);
    int copies = 0;

    expect_age = 1;
    settle(what);
    foreach (model.captured[k]) begin
      if (model.captured[k][84:80] == 5'(number) && model.captured[k][47:0] == data[47:0]) begin
        copies++;
      end
    end
    if (copies != 1) begin
      error($sformatf("%s: %0d records of the event at rest, 1 expected", what, copies));
    end
    model.capture = 0;
    model.age_drained();
    reg_expect(REG_LATE_SOURCES, '0, ALL_SOURCES, what);
    reg_write(REG_STATUS, 32'd1 << STATUS_AGE);
    expect_age = 0;
    model.age_restart();
  endtask

  // One event far late into a quiet partition of an idle unit, then beside a
  // busy source of its own partition and beside a busy partition. The event
  // is more than 16384 counts old when it reaches the top, so its own record
  // is written in the age state and carries the AGE flag.
  task automatic far_late_phase();
    logic [127:0] data;
    string        what;

    model.age_restart();
    wait_change_closed();
    enable(32'd1 << 18);
    wait_change_closed();

    // flags of the earlier late events
    reg_write(REG_STATUS, (32'd1 << STATUS_LATE) | (32'd1 << STATUS_AGE));
    reg_write(REG_LATE_SOURCES, ALL_SOURCES);
    model.late_seen    = 0;
    model.late_sources = '0;
    reg_expect(REG_STATUS, '0, (32'd1 << STATUS_LATE) | (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE),
               "before the far late events");

    // quiet partition
    what = "far late event into a quiet partition";
    far_late_event(18, what, data);
    reg_expect(REG_STATUS, 32'd1 << STATUS_AGE,
               (32'd1 << STATUS_LATE) | (32'd1 << STATUS_AGE) | (32'd1 << STATUS_AGE_STATE), what);
    reg_expect(REG_LATE_SOURCES, '0, ALL_SOURCES, what);
    far_late_rest(18, data, what);

    // Source 22 sends in every cycle, and partition 0's events wait 48
    // counts each, so that the unit never empties and the age state lasts
    // until the settle. A gap in the traffic would end it early.
    what = "far late event beside a busy source";
    enable(32'd1 << 21 | 32'd1 << 22);
    wait_change_closed();
    source[22].steady(1024, 0, 0);
    cycles(150);
    far_late_event(21, what, data);
    cycles(100);
    far_late_rest(21, data, what);

    what = "far late event beside a busy partition";
    enable(partition_mask(0) | 32'd1 << 26);
    wait_change_closed();
    steady(partition_mask(0), 64, 0, 0);
    cycles(150);
    far_late_event(26, what, data);
    cycles(100);
    far_late_rest(26, data, what);
  endtask

  // Register map, access rules and status flags
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] effective;
    logic [31:0] late_stamp;

    power_on();
    cycles(150);

    // decoding
    reg_expect(REG_ID, ID_VALUE, ALL_SOURCES, "ID");
    reg_expect(12'h001, ID_VALUE, ALL_SOURCES, "ID, address bit 0 ignored");
    reg_expect(12'h003, ID_VALUE, ALL_SOURCES, "ID, address bits 1:0 ignored");
    reg_expect(12'h020, '0, ALL_SOURCES, "unmapped 020");
    reg_expect(12'hFFC, '0, ALL_SOURCES, "unmapped FFC");
    reg_write(12'h020, ALL_SOURCES);
    reg_expect(12'h020, '0, ALL_SOURCES, "unmapped 020 after a write");
    reg_write(REG_ID, '0);
    reg_expect(REG_ID, ID_VALUE, ALL_SOURCES, "ID after a write");

    // reset values
    reg_expect(REG_ENABLE, '0, ALL_SOURCES, "ENABLE at reset");
    reg_expect(REG_STATUS, 32'h0000_05F0, ALL_SOURCES, "STATUS at rest after reset");
    reg_expect(REG_LATE_SOURCES, '0, ALL_SOURCES, "LATE_SOURCES at reset");
    reg_expect(REG_RECORDS, '0, ALL_SOURCES, "RECORDS at reset");
    reg_expect(REG_DISCARDS, '0, ALL_SOURCES, "DISCARDS at reset");
    reg_expect(REG_CHANGE_COUNT, '0, ALL_SOURCES, "CHANGE_COUNT at reset");

    // count
    for (int k = 0; k < 3; k++) begin
      reg_read(REG_COUNT, value);
      if (value != ack_rise_count - 32'd1) begin
        error($sformatf("COUNT %08h, the count in the cycle of the read is %08h", value, ack_rise_count - 32'd1));
      end
      cycles(k);
    end

    // enable change and its window
    enable(32'h0000_FF00);
    effective = model.last_effective();
    reg_expect(REG_CHANGE_COUNT, effective, ALL_SOURCES, "CHANGE_COUNT");
    reg_expect(REG_STATUS, 32'h0000_07D0, 32'hFFFF_FFF0, "STATUS with a change open");
    reg_expect(REG_ENABLE, 32'h0000_FF00, ALL_SOURCES, "ENABLE");
    enable(32'h0000_0088);
    reg_expect(REG_CHANGE_COUNT, model.last_effective(), ALL_SOURCES, "CHANGE_COUNT after a waiting write");
    wait_change_closed();
    reg_expect(REG_STATUS, 32'h0000_05E0, 32'hFFFF_FFF0, "STATUS with the change closed");

    // idle report of each partition after its sources are enabled and disabled
    for (int p = 0; p < PARTITIONS; p++) begin
      enable(partition_mask(p));
      wait_change_closed();
      reg_expect(REG_STATUS, 32'h0000_05F0 & ~(32'd1 << (STATUS_IDLE + p)), ALL_SOURCES,
                 $sformatf("STATUS with partition %0d enabled", p));
      enable('0);
      wait_change_closed();
      reg_expect(REG_STATUS, 32'h0000_05F0, ALL_SOURCES, $sformatf("STATUS with partition %0d disabled again", p));
    end
    enable(32'h0000_0088);
    wait_change_closed();

    // writes to read-only registers
    reg_read(REG_CHANGE_COUNT, again);
    reg_write(REG_RECORDS, ALL_SOURCES);
    reg_write(REG_DISCARDS, ALL_SOURCES);
    reg_write(REG_COUNT, '0);
    reg_write(REG_CHANGE_COUNT, '0);
    reg_write(REG_STATUS, 32'hFFFF_FFF0);
    reg_expect(REG_RECORDS, '0, ALL_SOURCES, "RECORDS after a write");
    reg_expect(REG_DISCARDS, '0, ALL_SOURCES, "DISCARDS after a write");
    reg_expect(REG_CHANGE_COUNT, again, ALL_SOURCES, "CHANGE_COUNT after a write");
    reg_expect(REG_STATUS, 32'h0000_05E0, ALL_SOURCES, "STATUS after a write");

    // discards from a disabled source
    for (int k = 0; k < 10; k++) begin
      source[2].retire_now(1, k * 4);
      cycles(3);
    end
    cycles(100);
    reg_expect(REG_DISCARDS, 32'(model.discards), ALL_SOURCES, "DISCARDS");
    reg_read(REG_RECORDS, value);
    reg_read(REG_RECORDS, again);
    if (value != again) begin
      error("a read of RECORDS changed it");
    end

    // a late event with a key below the record before it
    source[7].retire_now(1, 110);
    cycles(20);
    source[3].retire_now(1, 0);
    cycles(200);
    if (!model.late_seen || !model.order_seen) begin
      error("the late event did not leave after the later one");
    end
    reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after a late event out of order");
    reg_expect(REG_LATE_SOURCES, 32'd1 << 7, ALL_SOURCES, "LATE_SOURCES after a late event");

    // clearing the flags
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h7, "STATUS after clearing LATE");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after clearing ORDER");
    reg_write(REG_LATE_SOURCES, 32'h0000_0080);
    reg_expect(REG_LATE_SOURCES, '0, ALL_SOURCES, "LATE_SOURCES after clearing");
    model.late_seen    = 0;
    model.order_seen   = 0;
    model.late_sources = '0;
    settle("registers");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_us = 150;

  initial begin : main
    logic [31:0] start;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", length));
    void'($urandom(seed));

    model = new();
    for (int i = 0; i < SOURCES; i++) begin
      source[i] = new(i);
      source[i].seed(32'(seed) * 32'h0001_0003 + 32'(i) * 32'h9E37_79B9, 32'(seed) * 32'h0003_0001 + 32'(i) * 32'h85EB_CA6B);
      source[i].release_delay = (i * 5 + seed) % 9;
    end

    // start the count close to a wrap of the stamps
    start         = 32'h0003_FD00 + 32'(seed % 7) * 32'h0001_0000 + 32'($urandom % 512);
    sync_count    = start;
    exp_phase_ns  = 0.05 + 0.1 * real'(seed % 11);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, exp_clk %0.3f ns, count from %08h", test, seed, period_ns,
                   exp_period_ns, start));

    fork
      run_clk();
      run_exp_clk();
    join_none

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("ERROR watchdog: test %s still running after %0d us", test, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test)
      "workload":     test_workload();
      "partition":    test_partition();
      "source":       test_source();
      "idle":         test_idle();
      "quarter_rate": test_quarter();
      "latency":      test_latency();
      "resets":       test_resets();
      "enables":      test_enables();
      "order":        test_order();
      "drain":        test_drain();
      "age":          test_age();
      "registers":    test_registers();
      default:        error($sformatf("unknown test %s", test));
    endcase

    note($sformatf("IDLE bits judged one by one: %0d held at 1 by an earlier read, %0d claims on records",
                   idle_bits_held, idle_bits_claimed));
    $display("records taken %0d, trace cycles %0d", model.exported_total, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
