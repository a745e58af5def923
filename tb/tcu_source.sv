// ============================================================================
// tcu_source.sv : trace source link model with credits
// ============================================================================

package tcu_source_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tcu_ref_pkg::*;

  class tcu_source;

    int index;

    // link state
    bit     resetting;
    longint rise_cycle;
    longint release_cycle;
    int     release_delay;
    int     credits;
    int     reserved;
    longint received;
    longint first_pulse;
    int     initial_run;
    longint initial_done;
    longint sent;

    // retired events waiting for their cycle on the link
    logic [15:0] queue_stamp[$];
    logic [47:0] queue_payload[$];
    longint      queue_slot[$];
    longint      last_slot;

    // event generator
    int          rate;
    int          burst_min;
    int          burst_max;
    int          gap_min;
    int          gap_max;
    int          burst_left;
    int          gap_left;
    int          late_min;
    int          late_max;
    int          repeat_rate;
    int          repeat_max;
    int          directed;
    int          directed_late;
    int          directed_age;
    bit          held;
    logic [31:0] retire_state;
    logic [31:0] late_state;

    function new(int number);
      index         = number;
      resetting     = 1;
      rise_cycle    = 0;
      release_cycle = 0;
      release_delay = 0;
      credits       = 0;
      reserved      = 0;
      received      = 0;
      first_pulse   = -1;
      initial_run   = 0;
      initial_done  = -1;
      sent          = 0;
      last_slot     = 0;
      directed      = 0;
      directed_late = 0;
      directed_age  = 0;
      held          = 0;
      burst_left    = 0;
      gap_left      = 0;
      seed(32'h1234_5678 + 32'(number) * 32'h9E37_79B9, 32'h8765_4321 + 32'(number) * 32'h7F4A_7C15);
      quiet();
    endfunction

    // ------------------------------------------------------------------------
    // Generator settings
    // ------------------------------------------------------------------------

    function void seed(logic [31:0] retire_seed, logic [31:0] late_seed);
      retire_state = retire_seed == 0 ? 32'h1 : retire_seed;
      late_state   = late_seed == 0 ? 32'h1 : late_seed;
    endfunction

    function void quiet();
      rate        = 0;
      burst_min   = 0;
      burst_max   = 0;
      gap_min     = 0;
      gap_max     = 0;
      late_min    = 0;
      late_max    = 0;
      repeat_rate = 0;
      repeat_max  = 0;
      held        = 0;
    endfunction

    // rate in 1/1024 per cycle
    function void steady(int chance, int earliest, int latest);
      quiet();
      rate     = chance;
      late_min = earliest;
      late_max = latest;
    endfunction

    function void bursts(int length_min, int length_max, int pause_min, int pause_max, int earliest, int latest);
      steady(1024, earliest, latest);
      burst_min = length_min;
      burst_max = length_max;
      gap_min   = pause_min;
      gap_max   = pause_max;
    endfunction

    function void repeats(int chance, int most);
      repeat_rate = chance;
      repeat_max  = most;
    endfunction

    // Retire count events with one stamp in the next cycle, presented lateness counts late
    function void retire_now(int count, int lateness);
      directed      = count;
      directed_late = lateness;
      directed_age  = 0;
    endfunction

    // Present one event in the next cycle whose stamp lies age counts back
    function void retire_aged(int age);
      directed      = 1;
      directed_late = 0;
      directed_age  = age;
    endfunction

    function bit idle();
      return queue_slot.size() == 0 && directed == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function logic [31:0] next_retire();
      retire_state ^= retire_state << 13;
      retire_state ^= retire_state >> 17;
      retire_state ^= retire_state << 5;
      return retire_state;
    endfunction

    function logic [31:0] next_late();
      late_state ^= late_state << 13;
      late_state ^= late_state >> 17;
      late_state ^= late_state << 5;
      return late_state;
    endfunction

    function int pick_retire(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next_retire() % 32'(high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // One trace cycle
    // ------------------------------------------------------------------------

    // Called at the edge that starts cycle, with the reset and credit seen in the
    // cycle before it, and the count of cycle itself.
    function void step(longint cycle, bit reset_low, bit credit, logic [31:0] count,
                       output bit valid, output logic [63:0] data);
      valid = 1'b0;
      data  = '0;

      // link reset
      if (reset_low) begin
        resetting   = 1;
        credits     = 0;
        reserved    = 0;
        received    = 0;
        first_pulse = -1;
        initial_run = 0;
        initial_done = -1;
        held        = 0;
        queue_stamp.delete();
        queue_payload.delete();
        queue_slot.delete();
        return;
      end
      if (resetting) begin
        resetting     = 0;
        rise_cycle    = cycle - 1;
        release_cycle = rise_cycle + release_delay;
        last_slot     = cycle - 1;
      end

      // credit returned in the cycle before
      if (credit) begin
        if (cycle - 1 < rise_cycle + CREDIT_QUIET) begin
          error($sformatf("source %0d: credit %0d cycles after rst_n rose, none is due in the first %0d",
                          index, cycle - 1 - rise_cycle, CREDIT_QUIET));
        end
        if (cycle - 1 < release_cycle) begin
          error($sformatf("source %0d: credit while its link is still in reset, %0d cycles after rst_n rose",
                          index, cycle - 1 - rise_cycle));
        end else begin
          credits++;
          received++;
        end
        if (first_pulse < 0) begin
          first_pulse = cycle - 1;
          initial_run = 1;
        end else if (initial_run < INITIAL_CREDIT) begin
          initial_run++;
        end
        if (initial_run == INITIAL_CREDIT && initial_done < 0) begin
          initial_done = cycle - 1;
        end
        if (credits + reserved > INITIAL_CREDIT) begin
          error($sformatf("source %0d holds %0d credits", index, credits + reserved));
        end
      end else if (first_pulse >= 0 && initial_run < INITIAL_CREDIT) begin
        error($sformatf("source %0d: initial credits stop after %0d pulses", index, initial_run));
        initial_run = INITIAL_CREDIT;
      end

      if (cycle < release_cycle) begin
        return;
      end

      retire(cycle, count);

      // present the event due in this cycle
      if (queue_slot.size() > 0) begin
        if (queue_slot[0] < cycle) begin
          error($sformatf("source %0d: bench missed a link cycle", index));
        end
        if (queue_slot[0] <= cycle) begin
          valid = 1'b1;
          data  = {queue_stamp.pop_front(), queue_payload.pop_front()};
          void'(queue_slot.pop_front());
          reserved--;
          sent++;
        end
      end
    endfunction

    function void retire(longint cycle, logic [31:0] count);
      int          wanted = 0;
      int          lateness;
      longint      earliest;
      longint      latest;
      longint      slot;
      logic [31:0] high;
      logic [31:0] low;

      if (directed > 0) begin
        wanted = directed;
      end else if (held) begin
        wanted = 1;
      end else if (rate > 0) begin
        if (burst_max > 0) begin
          if (burst_left == 0 && gap_left == 0) begin
            burst_left = pick_retire(burst_min, burst_max);
            gap_left   = pick_retire(gap_min, gap_max);
          end
          if (burst_left > 0) begin
            burst_left--;
            wanted = 1;
          end else begin
            gap_left--;
          end
        end else if (int'(next_retire() % 1024) < rate) begin
          wanted = 1;
        end
        if (wanted > 0 && repeat_rate > 0 && int'(next_retire() % 1024) < repeat_rate) begin
          wanted += pick_retire(1, repeat_max);
        end
      end
      held = 0;
      if (wanted == 0) begin
        return;
      end

      // events retired before the first credit are dropped by the source
      if (received == 0) begin
        if (directed > 0) begin
          directed = 0;
        end
        return;
      end

      for (int j = 0; j < wanted; j++) begin
        if (directed > 0) begin
          lateness = directed_late;
        end else if (late_max > late_min) begin
          lateness = late_min + int'(next_late() % 32'(late_max - late_min + 1));
        end else begin
          lateness = late_min;
        end
        earliest = last_slot + 1 > cycle ? last_slot + 1 : cycle;
        latest   = cycle + (lateness > LATENESS_LIMIT ? lateness : LATENESS_LIMIT);
        if (credits == 0 || earliest > latest) begin
          if (directed == 0) begin
            held = 1;
          end
          break;
        end
        slot = cycle + lateness;
        if (slot < earliest) begin
          slot = earliest;
        end
        if (slot > latest) begin
          slot = latest;
        end
        credits--;
        reserved++;
        queue_stamp.push_back(count[15:0] - 16'(directed > 0 ? directed_age : 0));
        high = next_retire();
        low  = next_retire();
        queue_payload.push_back({high[15:0], low});
        queue_slot.push_back(slot);
        last_slot = slot;
        if (directed > 0) begin
          directed--;
        end
      end
    endfunction

  endclass

endpackage
