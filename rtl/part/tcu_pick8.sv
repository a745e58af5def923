// ============================================================================
// tcu_pick8.sv : eight-way pick-and-advance loop
// ============================================================================

module tcu_pick8 (
  input  logic             clk,
  input  logic             rst_n,

  // Offers of the eight sources
  input  logic [7:0]       offer_valid,
  input  logic [7:0]       offer_class,
  input  logic [7:0][15:0] offer_stamp,
  input  logic [7:0]       head_ready,
  input  logic [7:0][47:0] head_payload,
  input  logic             room,

  // Age state and the aligned count
  input  logic             age_state,
  input  logic [15:0]      age_count,

  // Pop back to the stages
  output logic [7:0]       pop,

  // Pick register
  output logic             pick_valid,
  output logic             pick_key_valid,
  output logic [18:0]      pick_key,
  output logic [47:0]      pick_payload
);

  // Stamp a is earlier than stamp b in the 16-bit window
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  // --------------------------------------------------------------------------
  // Pairwise compares
  // --------------------------------------------------------------------------

  // In the age state the window compare is not transitive, so stamps are
  // ranked by age from the aligned count instead. A stamp above the count
  // was written before the count's last wrap and takes the older half.
  logic [7:0][16:0] age_rank;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      age_rank[i] = {offer_stamp[i] <= age_count, offer_stamp[i]};
    end
  end

  // beats[i][j]: the key of source i ranks below the key of source j.
  // Stamps are compared in the 16-bit window, or by age in the age state,
  // and equal stamps go to the lower source. A class 1 key ranks below a
  // class 0 key whatever the stamps.
  logic [7:0][7:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (offer_class[i] != offer_class[j]) begin
          beats[i][j] = offer_class[i];
        end else if (age_state) begin
          beats[i][j] = age_rank[i] <= age_rank[j];
        end else begin
          beats[i][j] = ~earlier(offer_stamp[j], offer_stamp[i]);
        end
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select and pop
  // --------------------------------------------------------------------------

  logic [7:0] win;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      win[i] = offer_valid[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          win[i] = win[i] & (~offer_valid[j] | beats[i][j]);
        end
      end
    end
  end

  assign pop = win & head_ready & {8{room}};

  // Lowest offered key
  logic [15:0] lowest_stamp;
  logic [2:0]  lowest_source;
  logic [47:0] lowest_payload;

  always_comb begin
    lowest_stamp   = '0;
    lowest_source  = '0;
    lowest_payload = '0;
    for (int i = 0; i < 8; i++) begin
      lowest_stamp   = lowest_stamp | (offer_stamp[i] & {16{win[i]}});
      lowest_source  = lowest_source | (3'(i) & {3{win[i]}});
      lowest_payload = lowest_payload | (head_payload[i] & {48{win[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------

  // The lowest key is kept whether or not it popped. It bounds every event
  // not yet popped and travels with the stream as the partition's key.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid     <= 1'b0;
      pick_key_valid <= 1'b0;
      pick_key       <= '0;
    end else begin
      pick_valid     <= |pop;
      pick_key_valid <= |win;
      pick_key       <= {lowest_stamp, lowest_source};
    end
  end

  always_ff @(posedge clk) begin
    pick_payload <= lowest_payload;
  end

endmodule
