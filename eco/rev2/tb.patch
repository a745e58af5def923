diff -ruN a/tb/tcu_ref.sv b/tb/tcu_ref.sv
--- a/tb/tcu_ref.sv
+++ b/tb/tcu_ref.sv
@@ -20,8 +20,9 @@
   localparam int          CREDIT_QUIET   = 16;
   localparam int          AGE_LIMIT      = 16384;
   localparam int          LOST_LIMIT     = 264;
+  localparam int          BUFFER_RECORDS = 256;
   localparam logic [31:0] RECORD_HEADER  = 32'h5443_5552;
-  localparam logic [31:0] ID_VALUE       = 32'h5443_5501;
+  localparam logic [31:0] ID_VALUE       = 32'h5443_5502;
 
   // register offsets
   localparam logic [11:0] REG_ID           = 12'h000;
@@ -42,6 +43,7 @@
   localparam int STATUS_EMPTY     = 8;
   localparam int STATUS_CHANGING  = 9;
   localparam int STATUS_READY     = 10;
+  localparam int STATUS_FULL      = 11;
 
   // ==========================================================================
   // Error reporting
diff -ruN a/tb/tcu_tb.sv b/tb/tcu_tb.sv
--- a/tb/tcu_tb.sv
+++ b/tb/tcu_tb.sv
@@ -177,6 +177,7 @@
     sync_count <= count + 1;
 
     register_monitor(count, low);
+    fill_monitor(low);
 
     if (error_count >= error_print) begin
       $display("BENCH FAIL: stopped after %0d errors", error_count);
@@ -228,6 +229,9 @@
         if (cfg_req && cfg_write && cfg_addr[11:2] == REG_ENABLE[11:2]) begin
           enable_acknowledged(count, at);
         end
+        if (cfg_req && cfg_write && cfg_addr[11:2] == REG_STATUS[11:2] && cfg_wdata[STATUS_FULL]) begin
+          full_cleared();
+        end
       end
 
       // acknowledge holds and falls
@@ -272,6 +276,106 @@
   end
 
   // ==========================================================================
+  // Export buffer fill monitor
+  // ==========================================================================
+
+  // fill_bound is an upper bound on the records that the merge has popped and
+  // the link has not taken. The merge pops at most one record per trace
+  // cycle, outside the age state only events that are eligible at the ports,
+  // and no more than the buffer, the three registers before it and the export
+  // stage hold. While the bound stays FULL_MARGIN under the buffer's size,
+  // FULL must stay clear. A backlog of eligible events that lasts longer than
+  // those places can absorb at the link's rate must set FULL. Between the
+  // two, FULL is not judged.
+  localparam int FULL_MARGIN    = 32;
+  localparam int BACKLOG_EVENTS = 300;
+  localparam int BACKLOG_SLACK  = 48;
+  localparam int DOWNSTREAM     = BUFFER_RECORDS + 5;
+
+  localparam logic [31:0] FULL_BIT      = 32'd1 << STATUS_FULL;
+  localparam logic [31:0] RESERVED_BITS = 32'hFFFF_F000;
+
+  int     fill_bound    = 0;
+  int     fill_peak     = 0;
+  longint fill_taken    = 0;
+  bit     full_possible = 0;
+  bit     full_certain  = 0;
+  longint backlog_start = 0;
+  longint backlog_taken = 0;
+
+  // Eligible events form the front of each source's queue
+  function automatic int eligible_held(realtime now);
+    int total = 0;
+    for (int i = 0; i < SOURCES; i++) begin
+      int waiting = model.pending[i].size();
+      while (waiting > 0 && model.pending[i][waiting - 1].eligible > now) begin
+        waiting--;
+      end
+      total += waiting;
+    end
+    return total;
+  endfunction
+
+  function automatic void fill_monitor(bit low);
+    longint taken = longint'(model.exported + model.lost);
+    int     eligible;
+    int     poppable;
+
+    if (!trace_judge) begin
+      return;
+    end
+
+    // the trace reset empties the buffer and clears the flag
+    if (low) begin
+      fill_bound    = 0;
+      fill_taken    = taken;
+      full_possible = 0;
+      full_certain  = 0;
+      backlog_start = cycle;
+      backlog_taken = taken;
+      return;
+    end
+
+    // upper bound
+    eligible = eligible_held(clk_edge);
+    poppable = model.age_allowed ? model.pending_count() : eligible;
+    fill_bound += 1 - int'(taken - fill_taken);
+    fill_taken = taken;
+    if (fill_bound > poppable) begin
+      fill_bound = poppable;
+    end
+    if (fill_bound > DOWNSTREAM) begin
+      fill_bound = DOWNSTREAM;
+    end
+    if (fill_bound < 0) begin
+      fill_bound = 0;
+    end
+    if (fill_bound > fill_peak) begin
+      fill_peak = fill_bound;
+    end
+    if (fill_bound >= BUFFER_RECORDS - FULL_MARGIN) begin
+      full_possible = 1;
+    end
+
+    // backlog, outside export resets
+    if (!exp_rst_n || eligible < BACKLOG_EVENTS) begin
+      backlog_start = cycle;
+      backlog_taken = taken;
+    end else if ((cycle - backlog_start) - (taken - backlog_taken) > DOWNSTREAM + BACKLOG_SLACK) begin
+      full_certain = 1;
+    end
+  endfunction
+
+  // A write of 1 to FULL, seen at its acknowledge
+  function automatic void full_cleared();
+    full_possible = fill_bound >= BUFFER_RECORDS - FULL_MARGIN;
+    fill_peak     = fill_bound;
+    full_certain  = 0;
+    backlog_start = cycle;
+    backlog_taken = longint'(model.exported + model.lost);
+  endfunction
+
+  // ==========================================================================
   // Export link receiver
   // ==========================================================================
 
@@ -632,6 +736,7 @@
 
   // Stop the sources, let every record out and compare counters and status
   task automatic settle_now(string where);
+    string       full_state;
     longint      waited = 0;
     longint      last_transfers;
     longint      quiet_cycles = 0;
@@ -712,9 +817,21 @@
     expected[STATUS_LATE]  = model.late_seen;
     expected[STATUS_ORDER] = model.order_seen;
     expected[STATUS_AGE]   = expect_age;
-    reg_expect(REG_STATUS, expected, ALL_SOURCES, {where, ": STATUS"});
-    note($sformatf("%s: %0d records taken, %0d lost at export resets, %0d discards", where, model.exported,
-                   model.lost, model.discards));
+    expected[STATUS_FULL]  = full_certain;
+    reg_expect(REG_STATUS, expected, full_possible && !full_certain ? ~FULL_BIT : ALL_SOURCES, {where, ": STATUS"});
+    if (full_certain) begin
+      full_state = "set";
+    end else if (full_possible) begin
+      full_state = "not judged";
+    end else begin
+      full_state = "clear";
+    end
+    note($sformatf("%s: %0d records taken, %0d lost at export resets, %0d discards, FULL %s, fill bound up to %0d",
+                   where, model.exported, model.lost, model.discards, full_state, fill_peak));
+
+    // FULL cleared with the buffer empty
+    reg_write(REG_STATUS, FULL_BIT);
+    reg_expect(REG_STATUS, '0, FULL_BIT | RESERVED_BITS, {where, ": STATUS after a write of 1 to FULL"});
   endtask
 
   // ==========================================================================
@@ -1602,6 +1719,152 @@
     model.order_seen   = 0;
     model.late_sources = '0;
     settle("registers");
+
+    full_flag();
+  endtask
+
+  // ==========================================================================
+  // Export buffer full flag
+  // ==========================================================================
+
+  // With the link held low, the records written and not taken are those in
+  // the export buffer and the export stage.
+  task automatic fill_stalled(string what, output int held);
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] previous;
+    int          unchanged = 0;
+    int          polls = 0;
+
+    ready_mode = READY_LOW;
+    steady(ALL_SOURCES, 1024, 0, LATENESS_LIMIT);
+    reg_read(REG_RECORDS, previous);
+    while (unchanged < 3 && polls < 200) begin
+      reg_read(REG_STATUS, value);
+      reg_read(REG_RECORDS, written);
+      held = int'(longint'(written) - longint'(model.exported + model.lost));
+      if (value[STATUS_FULL] && held < BUFFER_RECORDS - 16) begin
+        error($sformatf("%s: FULL set with %0d records in the export buffer", what, held));
+      end
+      unchanged = written == previous && held > 0 ? unchanged + 1 : 0;
+      previous = written;
+      polls++;
+    end
+    if (unchanged < 3) begin
+      error($sformatf("%s: the merge did not stop against the stalled link", what));
+    end
+    note($sformatf("%s: the merge stopped at %0d records in the export buffer and stage, trace cycle %0d", what,
+                   held, cycle));
+    if (held < BUFFER_RECORDS) begin
+      error($sformatf("%s: the merge stopped at %0d records, before the %0d-record buffer was full", what, held,
+                      BUFFER_RECORDS));
+    end
+    reg_expect(REG_STATUS, FULL_BIT | (32'd1 << STATUS_READY), ALL_SOURCES, {what, ": STATUS with the buffer full"});
+  endtask
+
+  task automatic wait_drained(string what);
+    longint waited = 0;
+    while ((!sources_idle() || model.pending_count() > 0) && waited < 20000) begin
+      cycles(1);
+      waited++;
+    end
+    if (model.pending_count() > 0) begin
+      error($sformatf("%s: %0d events still held after %0d cycles", what, model.pending_count(), waited));
+    end
+    cycles(20);
+  endtask
+
+  // FULL against a stalled link, an export reset and a trace reset
+  task automatic full_flag();
+    logic [31:0] ready = 32'd1 << STATUS_READY;
+    logic [31:0] empty = 32'd1 << STATUS_EMPTY;
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] last;
+    int          capacity;
+    int          held;
+
+    enable(ALL_SOURCES);
+    wait_change_closed();
+    reg_expect(REG_STATUS, ready | empty, ALL_SOURCES, "STATUS before the stall");
+
+    // Set while the link is stalled. The merge keeps its record waiting, so
+    // FULL is set again in the cycle after a write of 1 whichever of the set
+    // and the clear wins in the write's own cycle. The ports cannot show that
+    // order.
+    fill_stalled("stalled link", capacity);
+    reg_write(REG_STATUS, FULL_BIT);
+    reg_expect(REG_STATUS, FULL_BIT | ready, ALL_SOURCES, "STATUS after a write of 1 to FULL against the full buffer");
+    note($sformatf("FULL kept through a write of 1, trace cycle %0d", cycle));
+
+    // kept until a write of 1 with the buffer drained
+    all_quiet();
+    ready_mode = READY_ALWAYS;
+    wait_drained("drain after the stall");
+    reg_expect(REG_STATUS, FULL_BIT | ready | empty, ALL_SOURCES, "STATUS after the drain");
+    reg_write(REG_STATUS, FULL_BIT);
+    reg_expect(REG_STATUS, ready | empty, ALL_SOURCES, "STATUS after a write of 1 to FULL with the buffer empty");
+    note($sformatf("FULL cleared after the drain, trace cycle %0d", cycle));
+
+    // The merge writes one record per cycle for 576 cycles, which leaves the
+    // buffer about 160 records short of full at the link's rate.
+    for (int i = 0; i < SOURCES; i++) begin
+      source[i].retire_now(18, 0);
+    end
+    wait_drained("576 records at the merge rate");
+    if (full_possible) begin
+      error($sformatf("576 records at the merge rate: fill bound %0d, FULL cannot be judged", fill_peak));
+    end
+    reg_expect(REG_STATUS, ready | empty, ALL_SOURCES, "STATUS after 576 records at the merge rate");
+    note($sformatf("FULL clear after 576 records at the merge rate, fill bound up to %0d, trace cycle %0d", fill_peak,
+                   cycle));
+
+    // exactly as many records as the stalled link leaves room for, then one more
+    ready_mode = READY_LOW;
+    reg_read(REG_RECORDS, first);
+    for (int i = 0; i < SOURCES; i++) begin
+      source[i].retire_now(capacity / SOURCES + (i < capacity % SOURCES ? 1 : 0), 0);
+    end
+    cycles(400);
+    reg_read(REG_RECORDS, last);
+    if (last - first != 32'(capacity)) begin
+      error($sformatf("%0d of %0d records written against the stalled link", last - first, capacity));
+    end
+    reg_expect(REG_STATUS, ready, ALL_SOURCES, "STATUS with the buffer full and no record waiting");
+    note($sformatf("FULL clear with the buffer full and no record waiting, trace cycle %0d", cycle));
+    source[0].retire_now(1, 0);
+    cycles(100);
+    reg_expect(REG_STATUS, FULL_BIT | ready, ALL_SOURCES, "STATUS with one record waiting on the full buffer");
+    note($sformatf("FULL set by one record waiting on the full buffer, trace cycle %0d", cycle));
+
+    // An export reset neither clears FULL nor sets it, though the merge
+    // waits with records in it.
+    exp_rst_n = 1'b0;
+    exp_cycles(20);
+    reg_expect(REG_STATUS, FULL_BIT, FULL_BIT | RESERVED_BITS, "STATUS in an export reset");
+    reg_write(REG_STATUS, FULL_BIT);
+    source[1].retire_now(4, 0);
+    cycles(120);
+    reg_expect(REG_STATUS, '0, FULL_BIT | RESERVED_BITS, "STATUS with records waiting through an export reset");
+    note($sformatf("FULL kept by an export reset and clear with records waiting in it, trace cycle %0d", cycle));
+    exp_cycles(1);
+    exp_rst_n  = 1'b1;
+    ready_mode = READY_ALWAYS;
+    wait_drained("drain after the export reset");
+    reg_expect(REG_STATUS, ready | empty, ALL_SOURCES, "STATUS after the drain that followed the export reset");
+
+    // cleared by a trace reset in mid-traffic
+    fill_stalled("stall before a trace reset", held);
+    trace_reset();
+    reg_access(1'b0, REG_STATUS, '0, value, 1'b1);
+    if ((value & (FULL_BIT | RESERVED_BITS)) != '0) begin
+      error($sformatf("STATUS %08h in the first cycle after a trace reset, FULL and bits 31:12 clear expected", value));
+    end
+    note($sformatf("FULL clear in the first cycle after a trace reset, STATUS %08h, trace cycle %0d", value, cycle));
+    ready_mode = READY_ALWAYS;
+    cycles(200);
+    reg_expect(REG_STATUS, 32'h0000_05F0, ALL_SOURCES, "STATUS after a trace reset of the full buffer");
+    settle("FULL flag");
   endtask
 
   // ==========================================================================
