// Lane transmitter

module lane_tx #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [31:0] word,
  output logic [31:0] tx_data,
  output logic        stall
);

  localparam logic [31:0] MARKER = 32'h4B1E_A5C3;
  localparam logic [31:0] SKIP = 32'h1C1C_1C1C;
  localparam logic [30:0] SEED = (LANE == 0) ? 31'h1234_5678 :
                                 (LANE == 1) ? 31'h1335_5779 :
                                 (LANE == 2) ? 31'h1436_587A :
                                               31'h1537_597B;

  // Key for one word: bit i takes the i-th output of the PRBS31 generator
  function automatic logic [31:0] prbs_key(input logic [30:0] state);
    logic [30:0] lfsr;
    logic        key_bit;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      key_bit = lfsr[30] ^ lfsr[27];
      prbs_key[i] = key_bit;
      lfsr = {lfsr[29:0], key_bit};
    end
  endfunction

  // State after 32 steps: the last 31 key bits, newest in bit 0
  function automatic logic [30:0] prbs_next(input logic [31:0] key);
    for (int i = 0; i < 31; i++) begin
      prbs_next[i] = key[31-i];
    end
  endfunction

  logic [9:0]  word_count;
  logic        marker_slot;
  logic [30:0] scrambler;
  logic [31:0] key;
  logic [31:0] stripe;

  assign key = prbs_key(scrambler);

  // Count output words; stall covers the marker and both skip slots
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_count <= '0;
      marker_slot <= 1'b1;
      stall <= 1'b1;
    end else begin
      word_count <= word_count + 10'd1;
      marker_slot <= word_count == 10'd1023;
      stall <= (word_count == 10'd1023) | (word_count == 10'd0) | (word_count == 10'd1);
    end
  end

  // Hold the stripe register across a skip set
  // The stripe also loads during reset, so that the first data word after
  // reset carries the mux register's INIT flit rather than zeros.
  always_ff @(posedge core_clk) begin
    if (core_reset || !stall) begin
      stripe <= word;
    end
  end

  // Reseed at the marker, advance on data words only
  always_ff @(posedge core_clk) begin
    if (core_reset || marker_slot) begin
      scrambler <= SEED;
    end else if (!stall) begin
      scrambler <= prbs_next(key);
    end
  end

  // Load the output register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_data <= '0;
    end else if (marker_slot) begin
      tx_data <= MARKER;
    end else if (stall) begin
      tx_data <= SKIP;
    end else begin
      tx_data <= stripe ^ key;
    end
  end

endmodule
