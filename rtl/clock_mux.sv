// Scan clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The library has no mux cell, so the select is built from an inverter
  // and an AND-OR cell. test_mode is static, so the mux never switches
  // with a clock running.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
