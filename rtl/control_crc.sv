// Control flit CRC

module control_crc (
  // The CRC field itself, bits 15 to 0, is not covered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  crc
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // Derive the feed of each CRC bit from the serial CRC at elaboration,
  // so that each bit maps to a balanced XOR tree
  function automatic logic [16*128-1:0] feed_matrix();
    logic [127:0] state_mask [16];
    logic [127:0] feedback_mask;
    logic [16*128-1:0] matrix;
    for (int j = 0; j < 16; j++) begin
      state_mask[j] = 128'd1 << (112 + j);
    end
    for (int i = 111; i >= 0; i--) begin
      feedback_mask = state_mask[15] ^ (128'd1 << i);
      for (int j = 15; j > 0; j--) begin
        state_mask[j] = state_mask[j - 1] ^ (POLYNOMIAL[j] ? feedback_mask : 128'd0);
      end
      state_mask[0] = POLYNOMIAL[0] ? feedback_mask : 128'd0;
    end
    for (int j = 0; j < 16; j++) begin
      matrix[j*128 +: 128] = state_mask[j];
    end
    return matrix;
  endfunction

  localparam logic [16*128-1:0] FEED = feed_matrix();

  logic [127:0] inputs;

  // Start from all ones over bits 127 to 16
  assign inputs = {16'hFFFF, flit[127:16]};

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc[j] = ^(FEED[j*128 +: 128] & inputs);
  end

endmodule
