// Control and status registers

module ahb_regs (
  // AHB-Lite slave, hclk domain
  input  logic        hclk,
  input  logic        hreset,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core domain
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [3:0]  lane_locked,
  input  logic        aligned,
  input  logic        link_active,
  input  logic        nak_sent,
  input  logic        ecrc_error,
  input  logic        dup_completion,
  input  logic        reissue,
  input  logic        timeout,
  input  logic        replay_started,
  output logic [15:0] reissue_timeout,
  output logic [1:0]  retry_limit
);

  logic        core_request;
  logic [3:0]  core_index;
  logic        core_write;
  logic [15:0] core_write_data;
  logic        core_acknowledge;
  logic [15:0] core_read_data;

  ahb_slave u_slave (
    .hclk             (hclk),
    .hreset           (hreset),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .core_request     (core_request),
    .core_index       (core_index),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_reset       (core_reset)
  );

  core_registers u_core (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .request         (core_request),
    .index           (core_index),
    .write           (core_write),
    .write_data      (core_write_data),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .lane_locked     (lane_locked),
    .aligned         (aligned),
    .link_active     (link_active),
    .nak_sent        (nak_sent),
    .ecrc_error      (ecrc_error),
    .dup_completion  (dup_completion),
    .reissue         (reissue),
    .timeout         (timeout),
    .replay_started  (replay_started),
    .reissue_timeout (reissue_timeout),
    .retry_limit     (retry_limit)
  );

endmodule
