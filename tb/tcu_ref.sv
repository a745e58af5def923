// ============================================================================
// tcu_ref.sv : reference model and record scoreboard
// ============================================================================

package tcu_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          SOURCES        = 32;
  localparam int          PARTITIONS     = 4;
  localparam int          LATENESS_LIMIT = 48;
  localparam int          WINDOW_LATE    = 32768 + LATENESS_LIMIT;
  localparam int          CHANGE_DELAY   = 16;
  localparam int          CHANGE_OPEN    = 64;
  localparam int          INITIAL_CREDIT = 64;
  localparam int          CREDIT_QUIET   = 16;
  localparam int          AGE_LIMIT      = 16384;
  localparam int          LOST_LIMIT     = 264;
  localparam logic [31:0] RECORD_HEADER  = 32'h5443_5552;
  localparam logic [31:0] ID_VALUE       = 32'h5443_5501;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_ENABLE       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_LATE_SOURCES = 12'h00C;
  localparam logic [11:0] REG_RECORDS      = 12'h010;
  localparam logic [11:0] REG_DISCARDS     = 12'h014;
  localparam logic [11:0] REG_COUNT        = 12'h018;
  localparam logic [11:0] REG_CHANGE_COUNT = 12'h01C;

  // status bits
  localparam int STATUS_LATE      = 0;
  localparam int STATUS_ORDER     = 1;
  localparam int STATUS_AGE       = 2;
  localparam int STATUS_AGE_STATE = 3;
  localparam int STATUS_IDLE      = 4;
  localparam int STATUS_EMPTY     = 8;
  localparam int STATUS_CHANGING  = 9;
  localparam int STATUS_READY     = 10;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;
  int error_print = 40;

  function automatic void error(string message);
    error_count++;
    if (error_count <= error_print) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [31:0] stamp;
    logic [47:0] payload;
    int          source;
    longint      arrival;
    realtime     eligible;
    bit          late;
    bit          aged;
  } event_t;

  typedef struct {
    logic [31:0] effective;
    logic [31:0] enables;
  } change_t;

  typedef struct {
    bit          order;
    bit          age;
    int          source;
    logic [31:0] stamp;
    logic [47:0] payload;
  } record_t;

  function automatic record_t unpack_record(logic [127:0] data);
    record_t record;
    record.order   = data[86];
    record.age     = data[85];
    record.source  = int'(data[84:80]);
    record.stamp   = data[79:48];
    record.payload = data[47:0];
    return record;
  endfunction

  function automatic string show_record(logic [127:0] data);
    record_t record = unpack_record(data);
    return $sformatf("src %0d stamp %08h payload %012h order %0d age %0d",
                     record.source, record.stamp, record.payload, record.order, record.age);
  endfunction

  function automatic string show_event(event_t item);
    return $sformatf("src %0d stamp %08h payload %012h", item.source, item.stamp, item.payload);
  endfunction

  // Key order: full stamp, then source number
  function automatic bit key_less(logic [31:0] stamp_a, int source_a, logic [31:0] stamp_b, int source_b);
    if (stamp_a != stamp_b) begin
      return stamp_a < stamp_b;
    end
    return source_a < source_b;
  endfunction

  // Full stamp of a 16-bit stamp seen at a count
  function automatic logic [31:0] full_stamp(logic [31:0] count, logic [15:0] stamp);
    logic [15:0] age = count[15:0] - stamp;
    return count - 32'(age);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class tcu_ref;

    // expected stream by source, in arrival order
    event_t  pending [SOURCES][$];
    event_t  old_pending [SOURCES][$];
    realtime old_until;

    // enable history since the last trace reset
    change_t     changes[$];
    logic [31:0] enables;

    // counters since the last trace reset
    longint unsigned discards;
    longint unsigned exported;
    longint unsigned lost;
    longint unsigned exported_total;
    logic [31:0]     late_sources;
    bit              late_seen;
    bit              order_seen;

    // checking modes
    bit      exact_order;
    bit      age_allowed;
    bit      age_expected;
    bit      latency_check;
    realtime latency_bound;
    realtime latency_worst;
    int      latency_checked;

    // stream state
    bit          resync;
    logic [31:0] resync_source;
    longint      resync_lost;
    bit          previous_known;
    logic [31:0] previous_stamp;
    int          previous_source;
    int          age_flagged;
    bit          age_closed;

    // records kept for a comparison between runs
    bit           capture;
    logic [127:0] captured[$];

    // count at the transfer of the record being checked
    logic [31:0] record_count;

    // arrival cycle of the event that the last record stood for, or -1
    longint taken_arrival;

    // Records of one partition that leave after an event of one of its
    // sources arrives and before that event, and those among them that
    // arrived later than it
    int     watch_source;
    longint watch_arrival;
    bit     watch_done;
    int     watch_pops;
    int     watch_overtakes;

    function new();
      old_until       = 0.0;
      exact_order     = 1;
      age_allowed     = 0;
      age_expected    = 0;
      latency_check   = 0;
      latency_bound   = 0.0;
      latency_worst   = 0.0;
      latency_checked = 0;
      capture         = 0;
      exported_total  = 0;
      clear_trace();
      resync          = 0;
      resync_source   = '0;
      resync_lost     = 0;
      record_count    = '0;
      taken_arrival   = -1;
      watch(-1);
    endfunction

    function void clear_trace();
      for (int i = 0; i < SOURCES; i++) begin
        pending[i].delete();
      end
      changes.delete();
      enables         = '0;
      discards        = 0;
      exported        = 0;
      lost            = 0;
      late_sources    = '0;
      late_seen       = 0;
      order_seen      = 0;
      previous_known  = 0;
      previous_stamp  = '0;
      previous_source = 0;
      age_flagged     = 0;
      age_closed      = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Records already past the merge may still leave for a short window.
    function void trace_reset(realtime window_end);
      for (int i = 0; i < SOURCES; i++) begin
        old_pending[i] = pending[i];
      end
      old_until = window_end;
      clear_trace();
      resync        = 0;
      resync_source = '0;
    endfunction

    function void export_reset();
      resync         = 1;
      resync_source  = '1;
      resync_lost    = 0;
      previous_known = 0;
    endfunction

    function void lost_before(record_t record, bit global);
      int source;
      forever begin
        source = global ? lowest(pending) : record.source;
        if (source < 0 || pending[source].size() == 0) begin
          break;
        end
        if (same_event(record, pending[source][0])) begin
          break;
        end
        void'(pending[source].pop_front());
        lost++;
        resync_lost++;
      end
      if (resync_lost > LOST_LIMIT) begin
        error($sformatf("%0d records lost at an export reset, at most %0d can be in the buffer and link",
                        resync_lost, LOST_LIMIT));
        resync_lost = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Enables
    // ------------------------------------------------------------------------

    function logic [31:0] enables_at(logic [31:0] stamp);
      logic [31:0] result = '0;
      foreach (changes[k]) begin
        if ($signed(stamp - changes[k].effective) >= 0) begin
          result = changes[k].enables;
        end
      end
      return result;
    endfunction

    function logic [31:0] enable_change(logic [31:0] count, logic [31:0] value);
      change_t change;
      change.effective = count + CHANGE_DELAY;
      change.enables   = value;
      if (changes.size() > 0) begin
        if ($signed(count - (changes[$].effective + CHANGE_OPEN)) < 0) begin
          error($sformatf("ENABLE write acknowledged at count %08h while the change with E %08h is open",
                          count, changes[$].effective));
        end
      end
      changes.push_back(change);
      enables = value;
      return change.effective;
    endfunction

    function logic [31:0] last_effective();
      return changes.size() > 0 ? changes[$].effective : '0;
    endfunction

    function bit change_open(logic [31:0] count);
      if (changes.size() == 0) begin
        return 0;
      end
      return $signed(count - (changes[$].effective + CHANGE_OPEN)) < 0;
    endfunction

    // ------------------------------------------------------------------------
    // Events at the source links
    // ------------------------------------------------------------------------

    function void event_in(int source, logic [31:0] count, logic [63:0] data, longint cycle,
                           realtime cycle_start, realtime period);
      event_t      item;
      logic [31:0] lateness;
      logic [31:0] setting;
      item.source   = source;
      item.stamp    = full_stamp(count, data[63:48]);
      item.payload  = data[47:0];
      item.arrival  = cycle;
      lateness      = count - item.stamp;

      // A stamp more than WINDOW_LATE counts back reads as ahead of the
      // arrival in the stamp window, so the unit does not see the event late
      item.late     = lateness > LATENESS_LIMIT && lateness <= WINDOW_LATE;
      item.aged     = lateness >= AGE_LIMIT;
      item.eligible = cycle_start + (lateness > LATENESS_LIMIT ? 0.0 : period * real'(LATENESS_LIMIT - int'(lateness)));
      if (item.late) begin
        late_seen            = 1;
        late_sources[source] = 1'b1;
      end
      setting = lateness > LATENESS_LIMIT ? enables_late(data[63:48], count) : enables_at(item.stamp);
      if (setting[source]) begin
        pending[source].push_back(item);
        if (source == watch_source && watch_arrival < 0) begin
          watch_arrival = cycle;
        end
      end else begin
        discards++;
      end
    endfunction

    // The unit holds the settings on both sides of the last change only. A
    // late event is judged by its 16-bit stamp against that change's E while
    // it is open, and by the new setting once it has closed.
    function logic [31:0] enables_late(logic [15:0] stamp, logic [31:0] count);
      if (changes.size() == 0) begin
        return '0;
      end
      if (change_open(count) && 16'(stamp - changes[$].effective[15:0]) >= 16'h8000) begin
        return changes.size() > 1 ? changes[$-1].enables : '0;
      end
      return changes[$].enables;
    endfunction

    function int pending_count();
      int total = 0;
      for (int i = 0; i < SOURCES; i++) begin
        total += pending[i].size();
      end
      return total;
    endfunction

    function int pending_before(longint cycle);
      int total = 0;
      for (int i = 0; i < SOURCES; i++) begin
        foreach (pending[i][k]) begin
          if (pending[i][k].arrival < cycle) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    function int old_count();
      int total = 0;
      for (int i = 0; i < SOURCES; i++) begin
        total += old_pending[i].size();
      end
      return total;
    endfunction

    function int pending_of_partition(int partition);
      int total = 0;
      for (int i = 8 * partition; i < 8 * partition + 8; i++) begin
        total += pending[i].size();
      end
      return total;
    endfunction

    // Source holding the lowest key, or -1
    function int lowest(ref event_t queues [SOURCES][$]);
      int best = -1;
      for (int i = 0; i < SOURCES; i++) begin
        if (queues[i].size() > 0) begin
          if (best < 0 || key_less(queues[i][0].stamp, i, queues[best][0].stamp, best)) begin
            best = i;
          end
        end
      end
      return best;
    endfunction

    // A record built once its event was 65536 counts old or more carries a
    // full stamp 65536 or a multiple of it above the retirement count, but
    // never above the count at the transfer.
    function bit same_event(record_t record, event_t item);
      logic [31:0] step = record.stamp - item.stamp;
      if (record.source != item.source || record.payload != item.payload) begin
        return 0;
      end
      return step == '0 || (step[15:0] == '0 && $signed(step) > 0 && $signed(record_count - record.stamp) >= 0);
    endfunction

    // ------------------------------------------------------------------------
    // Records at the export link
    // ------------------------------------------------------------------------

    function void check_format(logic [127:0] data);
      if (data[127:96] != RECORD_HEADER) begin
        error($sformatf("record header %08h, expected %08h", data[127:96], RECORD_HEADER));
      end
      if (data[95:87] != '0) begin
        error($sformatf("record reserved bits %03h, expected 0", data[95:87]));
      end
    endfunction

    function void record_out(logic [127:0] data, realtime offer_start, logic [31:0] count);
      record_t record = unpack_record(data);
      int      source;
      bit      expected_order;
      bit      known;

      record_count  = count;
      taken_arrival = -1;
      check_format(data);
      if (capture) begin
        captured.push_back(data);
      end

      // records of the stream before a trace reset
      if (offer_start < old_until) begin
        source = exact_order ? lowest(old_pending) : record.source;
        if (source >= 0 && old_pending[source].size() > 0 && same_event(record, old_pending[source][0])) begin
          taken_arrival = old_pending[source][0].arrival;
          void'(old_pending[source].pop_front());
          exported_total++;
          return;
        end
      end

      // Records lost to an export reset lie ahead of the first one after it,
      // in key order, and so ahead of each source's first one.
      if (resync && exact_order) begin
        lost_before(record, 1);
        resync = 0;
        resync_source = '0;
      end else if (resync && resync_source[record.source]) begin
        lost_before(record, 0);
        resync_source[record.source] = 1'b0;
        resync = resync_source != '0;
      end

      source = exact_order ? lowest(pending) : record.source;
      if (source < 0 || pending[source].size() == 0) begin
        error($sformatf("unexpected record: %s", show_record(data)));
        return;
      end
      if (!same_event(record, pending[source][0])) begin
        error($sformatf("record %s, expected %s", show_record(data), show_event(pending[source][0])));
        if (exact_order) begin
          // realign on the record seen, so that one fault is reported once
          for (int i = 0; i < SOURCES; i++) begin
            foreach (pending[i][k]) begin
              if (same_event(record, pending[i][k])) begin
                pending[i].delete(k);
                break;
              end
            end
          end
        end
        return;
      end

      // flags
      known          = previous_known;
      expected_order = known && key_less(record.stamp, record.source, previous_stamp, previous_source);
      if (known || exact_order) begin
        if (record.order != expected_order) begin
          error($sformatf("ORDER flag %0d, expected %0d: %s", record.order, expected_order, show_record(data)));
        end
      end
      if (record.order) begin
        order_seen = 1;
      end

      // An event held at the age limit starts the age state before its own record
      if (record.age) begin
        if (!age_allowed) begin
          error($sformatf("AGE flag set on a young record: %s", show_record(data)));
        end else if (age_closed) begin
          error($sformatf("AGE flag set after the age state had ended: %s", show_record(data)));
        end
        age_flagged++;
      end else if (age_expected || pending[source][0].aged || (age_allowed && age_flagged > 0 && !age_closed)) begin
        error($sformatf("AGE flag clear while the age state is on: %s", show_record(data)));
      end

      // Outside the age state no event leaves before it is eligible
      if (!age_allowed && offer_start < pending[source][0].eligible) begin
        error($sformatf("record on offer %0.3f ns before its event was eligible: %s",
                        pending[source][0].eligible - offer_start, show_record(data)));
      end

      // latency of an uncontended event
      if (latency_check) begin
        realtime latency = offer_start - pending[source][0].eligible;
        latency_checked++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency > latency_bound + 0.001) begin
          error($sformatf("latency %0.3f ns over the bound %0.3f ns: %s", latency, latency_bound, show_record(data)));
        end
      end

      // wait of the watched event
      if (watch_arrival >= 0 && !watch_done && source / 8 == watch_source / 8) begin
        if (source == watch_source && pending[source][0].arrival == watch_arrival) begin
          watch_done = 1;
        end else begin
          watch_pops++;
          if (pending[source][0].arrival > watch_arrival) begin
            watch_overtakes++;
          end
        end
      end

      taken_arrival = pending[source][0].arrival;
      void'(pending[source].pop_front());
      exported++;
      exported_total++;
      previous_known  = 1;
      previous_stamp  = record.stamp;
      previous_source = record.source;
    endfunction

    // The unit is empty again: the age state must have ended
    function void age_drained();
      if (age_flagged > 0) begin
        age_closed = 1;
      end
    endfunction

    function void age_restart();
      age_flagged = 0;
      age_closed  = 0;
    endfunction

    function void watch(int source);
      watch_source    = source;
      watch_arrival   = -1;
      watch_done      = 0;
      watch_pops      = 0;
      watch_overtakes = 0;
    endfunction


  endclass

endpackage
