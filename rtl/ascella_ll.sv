// Ascella-LL link layer

module ascella_ll #(
  parameter int DESKEW_DEPTH = 8
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY receive
  input  logic [3:0]   rx_clk,
  input  logic [3:0]   rx_locked,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,

  // PHY transmit
  output logic [31:0]  tx_data0,
  output logic [31:0]  tx_data1,
  output logic [31:0]  tx_data2,
  output logic [31:0]  tx_data3,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic [23:0]  req_sideband,

  // response port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [23:0]  rsp_sideband,

  // AHB-Lite registers
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
