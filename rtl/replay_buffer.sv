// Replay buffer of one virtual channel

module replay_buffer (
  input  logic         core_clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic       chip_enable;
  logic [7:0] address;

  // Share the single port
  assign chip_enable = write_enable || read_enable;
  assign address = write_enable ? write_address : read_address;

  sram_256x128 u_sram (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Icarus has no concurrent assertions, so they are left out of its runs
`ifndef __ICARUS__
  single_port_schedule: assert property (@(posedge core_clk) !(write_enable && read_enable));
`endif

endmodule
