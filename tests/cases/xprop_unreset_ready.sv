// Top with an unreset req_ready

module ascella_ll (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   rx_clk,
  input  logic [3:0]   rx_locked,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  output logic [31:0]  tx_data0,
  output logic [31:0]  tx_data1,
  output logic [31:0]  tx_data2,
  output logic [31:0]  tx_data3,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic [23:0]  req_sideband,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [23:0]  rsp_sideband,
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
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  // Hold req_ready in a flop that no reset clears
  always_ff @(posedge core_clk) begin
    req_ready <= req_ready & ~req_valid;
  end

  assign tx_data0 = '0;
  assign tx_data1 = '0;
  assign tx_data2 = '0;
  assign tx_data3 = '0;
  assign rsp_valid = 1'b0;
  assign rsp_data = '0;
  assign rsp_sideband = '0;
  assign hrdata = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign scan_out = '0;

endmodule
