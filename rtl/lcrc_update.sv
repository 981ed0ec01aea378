// Link CRC over one flit

module lcrc_update (
  input  logic [31:0]  crc,
  input  logic [127:0] data,
  output logic [31:0]  next_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Derive which state and data bits feed each CRC bit, by running the
  // serial CRC on masks at elaboration. A loop of single-bit steps left to
  // synthesis maps to a chain of about 80 XOR levels, the masks give balanced trees.
  function automatic logic [32*160-1:0] feed_matrix();
    logic [159:0] state_mask [32];
    logic [159:0] feedback_mask;
    logic [32*160-1:0] matrix;
    for (int j = 0; j < 32; j++) begin
      state_mask[j] = 160'd1 << (128 + j);
    end
    for (int i = 127; i >= 0; i--) begin
      feedback_mask = state_mask[31] ^ (160'd1 << i);
      for (int j = 31; j > 0; j--) begin
        state_mask[j] = state_mask[j - 1] ^ (POLYNOMIAL[j] ? feedback_mask : 160'd0);
      end
      state_mask[0] = POLYNOMIAL[0] ? feedback_mask : 160'd0;
    end
    for (int j = 0; j < 32; j++) begin
      matrix[j*160 +: 160] = state_mask[j];
    end
    return matrix;
  endfunction

  localparam logic [32*160-1:0] FEED = feed_matrix();

  logic [159:0] inputs;

  assign inputs = {crc, data};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign next_crc[j] = ^(FEED[j*160 +: 160] & inputs);
  end

endmodule
