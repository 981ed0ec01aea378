// Saturating event counter

module event_counter (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic full;

  assign full = &count;

  // Count, holding at the top value
  // A clear in the same cycle as an event wins, so that event is lost.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else if (event_pulse & ~full) begin
      count <= count + 16'd1;
    end
  end

endmodule
