diff -ru a/rtl/top/tcu.sv b/rtl/top/tcu.sv
--- a/rtl/top/tcu.sv
+++ b/rtl/top/tcu.sv
@@ -226,6 +226,7 @@
   logic [3:0]  part_idle;
   logic        age_state;
   logic        age_event;
+  logic        head_valid;
 
   // The merge stops while the export domain is in reset
   assign hold = !exp_rst_in_trace_n;
@@ -251,6 +252,7 @@
     .part_idle       (part_idle),
     .age_state       (age_state),
     .age_event       (age_event),
+    .head_valid      (head_valid),
     .busy            (pick_busy)
   );
 
@@ -350,6 +352,8 @@
     .age_event        (age_event),
     .order_event      (order_event),
     .record_write     (record_write),
+    .head_valid       (head_valid),
+    .room             (room),
     .ctl_enable       (ctl_enable),
     .ctl_enable_prev  (ctl_enable_prev),
     .ctl_change_count (ctl_change_count),
diff -ru a/rtl/top/tcu_pick4.sv b/rtl/top/tcu_pick4.sv
--- a/rtl/top/tcu_pick4.sv
+++ b/rtl/top/tcu_pick4.sv
@@ -31,6 +31,7 @@
   output logic [3:0]       part_idle,
   output logic             age_state,
   output logic             age_event,
+  output logic             head_valid,
   output logic             busy
 );
 
@@ -233,6 +234,9 @@
     end
   end
 
+  // At least one head buffer holds an event
+  assign head_valid = |real_head;
+
   // ---------------------------------------------------------------------------
   // Clock gate request
   // ---------------------------------------------------------------------------
diff -ru a/rtl/top/tcu_regs.sv b/rtl/top/tcu_regs.sv
--- a/rtl/top/tcu_regs.sv
+++ b/rtl/top/tcu_regs.sv
@@ -32,6 +32,8 @@
   input  logic        age_event,
   input  logic        order_event,
   input  logic        record_write,
+  input  logic        head_valid,
+  input  logic        room,
 
   // Enables to the partitions
   output logic [31:0] ctl_enable,
@@ -53,7 +55,7 @@
   localparam logic [9:0]  WORD_COUNT        = 10'h006;
   localparam logic [9:0]  WORD_CHANGE_COUNT = 10'h007;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5443_5501;
+  localparam logic [31:0] ID_VALUE          = 32'h5443_5502;
 
   // The access is performed in the cycle before cfg_ack rises, in which the
   // count at the port is seven ahead of format_count (count_stage[7]). E is
@@ -182,24 +184,37 @@
   logic        late_flag;
   logic        order_flag;
   logic        age_flag;
+  logic        full_flag;
+  logic        full_event;
   logic [31:0] late_sources;
   logic [2:0]  status_clear;
+  logic        full_clear;
   logic [31:0] late_clear;
 
   assign status_clear = (write_access && word_q == WORD_STATUS) ? wdata_q[2:0] : 3'd0;
+  assign full_clear   = write_access && word_q == WORD_STATUS && wdata_q[11];
   assign late_clear   = (write_access && word_q == WORD_LATE_SOURCES) ? wdata_q : 32'd0;
 
+  // The head buffers sit behind the merge clock gate, which is open in every
+  // cycle that a head holds an event, so head_valid is never stale here.
+  // The room flag is still low in the first cycle after an export reset,
+  // while the buffer is empty. The empty term keeps that cycle and the reset
+  // itself from setting the flag.
+  assign full_event = head_valid & !room & !buffer_empty;
+
   // A set in the same cycle wins over the clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       late_flag    <= 1'b0;
       order_flag   <= 1'b0;
       age_flag     <= 1'b0;
+      full_flag    <= 1'b0;
       late_sources <= '0;
     end else begin
       late_flag    <= (late_flag & !status_clear[0]) | (|late_q);
       order_flag   <= (order_flag & !status_clear[1]) | order_event;
       age_flag     <= (age_flag & !status_clear[2]) | age_event;
+      full_flag    <= (full_flag & !full_clear) | full_event;
       late_sources <= (late_sources & ~late_clear) | late_q;
     end
   end
@@ -251,7 +266,7 @@
   // specification, section 4.5)
   assign idle_report = part_idle & ~record_parts;
 
-  assign status = {21'd0, ready, change_open, buffer_empty, idle_report, age_state, age_flag, order_flag, late_flag};
+  assign status = {20'd0, full_flag, ready, change_open, buffer_empty, idle_report, age_state, age_flag, order_flag, late_flag};
 
   always_comb begin
     case (word_q)
