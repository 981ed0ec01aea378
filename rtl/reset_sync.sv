// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Keep the flops out of reset while scan shifts
  assign clear_n = async_reset_n | test_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2 & ~test_mode;

endmodule
