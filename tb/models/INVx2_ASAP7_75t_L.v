// INVx2_ASAP7_75t_L simulation model

module INVx2_ASAP7_75t_L (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
