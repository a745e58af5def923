// ============================================================================
// tcu_stage.sv : three-entry head staging of one source
// ============================================================================

module tcu_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Entries from the buffer and the bypass
  input  logic        bypass_valid,
  input  logic [63:0] bypass_data,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic        buffered,
  input  logic        buffered_next,

  // Ordering state
  input  logic        taking_part,
  input  logic [15:0] stamp_limit,
  input  logic [15:0] stamp_limit_next,
  input  logic        pop,

  // Age
  input  logic [15:0] age_limit,
  input  logic        age_state,
  output logic        head_aged,

  // Offer to the pick
  output logic [2:0]  occupancy,
  output logic        offer_valid,
  output logic        offer_class,
  output logic [15:0] offer_stamp,
  output logic        head_ready,
  output logic [47:0] head_payload
);

  // Stamp a is not later than stamp b in the 16-bit window
  function automatic logic not_later(input logic [15:0] a, input logic [15:0] b);
    return 16'(b - a) < 16'h8000;
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [2:0]       valid;
  logic [2:0][15:0] stamp;
  logic [2:0][47:0] payload;
  logic [2:0]       eligible;
  logic [15:0]      left_stamp;

  // Incoming entry
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_eligible;

  assign in_valid    = fill_valid | bypass_valid;
  assign in_data     = fill_valid ? fill_data : bypass_data;
  // Past 32768 counts the window reads an event that waited in the buffer as
  // unripe, so in the age state every entry counts as eligible on arrival
  assign in_eligible = age_state | not_later(in_data[63:48], stamp_limit);

  // Sticky eligibility for the next cycle. An entry staged more than 32768
  // counts after its stamp also reads as unripe, so the age state, which
  // its age turns on, makes every staged entry eligible.
  logic [2:0] now_eligible;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      now_eligible[j] = eligible[j] | age_state | not_later(stamp[j], stamp_limit);
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  // Both candidates are built from registers, so that the late pop only
  // drives the final select
  logic [2:0]       hold_valid;
  logic [2:0]       shift_valid;
  logic [2:0][15:0] hold_stamp;
  logic [2:0][15:0] shift_stamp;
  logic [2:0][47:0] hold_payload;
  logic [2:0][47:0] shift_payload;
  logic [2:0]       hold_eligible;
  logic [2:0]       shift_eligible;

  assign hold_valid[0]  = valid[0] | in_valid;
  assign hold_valid[1]  = valid[1] | (valid[0] & in_valid);
  assign hold_valid[2]  = valid[2] | (valid[1] & in_valid);
  assign shift_valid[0] = valid[1] | in_valid;
  assign shift_valid[1] = valid[2] | (valid[1] & in_valid);
  assign shift_valid[2] = valid[2] & in_valid;

  // The head stamp register also carries the offer of an empty staging,
  // the last key to leave or the virtual stamp, so that the pick starts
  // straight from registers
  logic [15:0] hold_offer;
  logic [15:0] shift_offer;

  assign hold_offer  = buffered_next ? left_stamp : stamp_limit_next;
  assign shift_offer = buffered_next ? stamp[0] : stamp_limit_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      hold_stamp[j]    = valid[j] ? stamp[j] : in_data[63:48];
      hold_payload[j]  = valid[j] ? payload[j] : in_data[47:0];
      hold_eligible[j] = valid[j] ? now_eligible[j] : in_eligible;
    end
    for (int j = 0; j < 2; j++) begin
      shift_stamp[j]    = valid[j+1] ? stamp[j+1] : in_data[63:48];
      shift_payload[j]  = valid[j+1] ? payload[j+1] : in_data[47:0];
      shift_eligible[j] = valid[j+1] ? now_eligible[j+1] : in_eligible;
    end
    shift_stamp[2]    = in_data[63:48];
    shift_payload[2]  = in_data[47:0];
    shift_eligible[2] = in_eligible;
    if (!valid[0] && !in_valid) begin
      hold_stamp[0] = hold_offer;
    end
    if (!valid[1] && !in_valid) begin
      shift_stamp[0] = shift_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      eligible <= '0;
    end else begin
      valid    <= pop ? shift_valid : hold_valid;
      eligible <= pop ? shift_eligible : hold_eligible;
    end
  end

  always_ff @(posedge clk) begin
    stamp   <= pop ? shift_stamp : hold_stamp;
    payload <= pop ? shift_payload : hold_payload;
  end

  // Key of the last event to leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_stamp <= '0;
    end else if (pop) begin
      left_stamp <= stamp[0];
    end
  end

  // --------------------------------------------------------------------------
  // Offer
  // --------------------------------------------------------------------------

  // An empty staging with entries still in the buffer offers the key of the
  // last event to leave, which blocks the pick until the refill lands.
  // Class 1 marks keys that stand for eligible events, so that they rank
  // ahead of virtual keys and unripe heads even past the stamp window. The
  // age state withdraws refill bounds and virtual keys, since past 32768
  // counts the window ranks them ahead of old heads.
  logic refilling;

  assign refilling    = ~valid[0] & buffered;
  assign occupancy    = valid;
  assign offer_valid  = valid[0] | (~age_state & (refilling | taking_part));
  assign head_ready   = valid[0] & eligible[0];
  assign offer_class  = head_ready | refilling;
  assign offer_stamp  = stamp[0];
  assign head_payload = payload[0];

  // --------------------------------------------------------------------------
  // Age
  // --------------------------------------------------------------------------

  // age_limit is C - 16384, so the head is aged when C - S is 16384 or more
  assign head_aged = valid[0] & (16'(age_limit - stamp[0]) < 16'hC000);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once the reset has been low for four cycles and released.
  // From a random start the reset pipeline can give shorter pulses, which
  // leave the neighbouring units unreset. The flags take an initial value for
  // simulation, so they use a plain always block, and synthesis removes them
  // along with the checks.
  logic [2:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !in_valid || !valid[2]);

endmodule
