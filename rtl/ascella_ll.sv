// Ascella-LL link layer

module ascella_ll #(
  parameter int DESKEW_DEPTH = 4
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic         core_clock;
  logic [3:0]   lane_clock;
  logic         bus_clock;
  logic         core_reset;
  logic [3:0]   lane_reset_n;
  logic [3:0]   lane_reset;
  logic [3:0]   lane_core_reset;
  logic         bus_reset;

  // receive lanes
  logic [3:0]   lane_word_valid;
  logic [7:0]   lane_word_type;
  logic [127:0] lane_word;
  logic [3:0]   lane_up;
  logic [3:0]   lane_locked;

  // deskew
  logic         flit_valid;
  logic [127:0] flit;
  logic         aligned;

  // receive link
  logic         link_active;
  logic         init_seen;
  logic         link_clear;
  logic         nak_request;
  logic [8:0]   expected_seq0;
  logic [8:0]   expected_seq1;
  logic         ack_valid;
  logic         ack_nak;
  logic         replay_request;
  logic [8:0]   ack_seq0;
  logic [8:0]   ack_seq1;
  logic [15:0]  ack_freed0;
  logic [15:0]  ack_freed1;
  logic         buffer_write_valid;
  logic         buffer_write_header;
  logic [3:0]   commit_flits0;
  logic [3:0]   commit_flits1;
  logic         buffer_write_vc;
  logic [8:0]   buffer_write_sequence;
  logic [127:0] buffer_write_data;
  logic         nak_sent;
  logic         ecrc_error;

  // receive buffer
  logic [15:0]  freed0;
  logic [15:0]  freed1;
  logic         lookup_valid;
  logic [7:0]   lookup_tag;
  logic [7:0]   lookup_generation;
  logic         lookup_match;
  logic         dup_completion;
  logic         restore_valid;
  logic [7:0]   restore_tag;

  // tag table
  logic [7:0]   alloc_tag;
  logic [7:0]   alloc_generation;
  logic         alloc_valid;
  logic [127:0] alloc_header;
  logic         alloc_vc;
  logic         alloc_payload;
  logic         accept_enable;
  logic         reissue_pending;
  logic         reissue_vc;
  logic         reissue_room;
  logic         reissue_grant;
  logic         reissue_valid;
  logic [127:0] reissue_header;
  logic         timeout_valid;
  logic [7:0]   timeout_tag;
  logic [7:0]   timeout_generation;
  logic         timeout_vc;
  logic         timeout_ready;
  logic         reissue;
  logic         timeout;

  // transmit link and replay
  logic [127:0] tx_flit;
  logic         transmit_advance;
  logic         cut_valid;
  logic         cut_vc;
  logic [8:0]   cut_end_seq;
  logic         settle;
  logic [8:0]   written_seq0;
  logic [8:0]   written_seq1;
  logic [8:0]   acked_seq0;
  logic [8:0]   acked_seq1;
  logic [15:0]  credit_freed0;
  logic [15:0]  credit_freed1;
  logic         replay_valid;
  logic         replay_start_flit;
  logic         replay_vc;
  logic         replay_read_enable0;
  logic         replay_read_enable1;
  logic [7:0]   replay_read_address0;
  logic [7:0]   replay_read_address1;
  logic [127:0] replay_read_data0;
  logic [127:0] replay_read_data1;
  logic         replay_write_enable0;
  logic         replay_write_enable1;
  logic [7:0]   replay_write_address;
  logic [127:0] replay_write_data;
  logic         replay_started;

  // transmit lanes
  // Lanes 1 to 3 run the same word counter as lane 0, so only lane 0's stall is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   lane_stall;
  /* verilator lint_on UNUSEDSIGNAL */

  // registers
  logic [15:0]  reissue_timeout;
  logic [1:0]   retry_limit;

  // Select the scan clock in test mode
  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_rx_clock_mux0 (
    .clk_func  (rx_clk[0]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[0])
  );

  clock_mux u_rx_clock_mux1 (
    .clk_func  (rx_clk[1]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[1])
  );

  clock_mux u_rx_clock_mux2 (
    .clk_func  (rx_clk[2]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[2])
  );

  clock_mux u_rx_clock_mux3 (
    .clk_func  (rx_clk[3]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[3])
  );

  clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clock)
  );

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk           (core_clock),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  // Hold each lane in reset while the core reset or its PHY lock is low
  assign lane_reset_n = {4{core_rst_n}} & rx_locked;

  reset_sync u_lane_reset_sync0 (
    .clk           (lane_clock[0]),
    .async_reset_n (lane_reset_n[0]),
    .test_mode     (test_mode),
    .reset         (lane_reset[0])
  );

  reset_sync u_lane_reset_sync1 (
    .clk           (lane_clock[1]),
    .async_reset_n (lane_reset_n[1]),
    .test_mode     (test_mode),
    .reset         (lane_reset[1])
  );

  reset_sync u_lane_reset_sync2 (
    .clk           (lane_clock[2]),
    .async_reset_n (lane_reset_n[2]),
    .test_mode     (test_mode),
    .reset         (lane_reset[2])
  );

  reset_sync u_lane_reset_sync3 (
    .clk           (lane_clock[3]),
    .async_reset_n (lane_reset_n[3]),
    .test_mode     (test_mode),
    .reset         (lane_reset[3])
  );

  reset_sync u_lane_core_reset_sync0 (
    .clk           (core_clock),
    .async_reset_n (lane_reset_n[0]),
    .test_mode     (test_mode),
    .reset         (lane_core_reset[0])
  );

  reset_sync u_lane_core_reset_sync1 (
    .clk           (core_clock),
    .async_reset_n (lane_reset_n[1]),
    .test_mode     (test_mode),
    .reset         (lane_core_reset[1])
  );

  reset_sync u_lane_core_reset_sync2 (
    .clk           (core_clock),
    .async_reset_n (lane_reset_n[2]),
    .test_mode     (test_mode),
    .reset         (lane_core_reset[2])
  );

  reset_sync u_lane_core_reset_sync3 (
    .clk           (core_clock),
    .async_reset_n (lane_reset_n[3]),
    .test_mode     (test_mode),
    .reset         (lane_core_reset[3])
  );

  // Take the bus reset without a synchronizer
  // AHB-Lite releases hresetn synchronously to hclk, so it is timed as an AHB
  // input and the transfer on the first edge after its release is taken.
  assign bus_reset = ~hresetn & ~test_mode;

  // Receive lanes
  lane_rx #(.LANE(0)) u_lane_rx0 (
    .rx_clk          (lane_clock[0]),
    .rx_reset        (lane_reset[0]),
    .rx_data         (rx_data0),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .core_lane_reset (lane_core_reset[0]),
    .word_valid      (lane_word_valid[0]),
    .word_type       (lane_word_type[1:0]),
    .word            (lane_word[31:0]),
    .lane_up         (lane_up[0]),
    .marker_locked   (lane_locked[0])
  );

  lane_rx #(.LANE(1)) u_lane_rx1 (
    .rx_clk          (lane_clock[1]),
    .rx_reset        (lane_reset[1]),
    .rx_data         (rx_data1),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .core_lane_reset (lane_core_reset[1]),
    .word_valid      (lane_word_valid[1]),
    .word_type       (lane_word_type[3:2]),
    .word            (lane_word[63:32]),
    .lane_up         (lane_up[1]),
    .marker_locked   (lane_locked[1])
  );

  lane_rx #(.LANE(2)) u_lane_rx2 (
    .rx_clk          (lane_clock[2]),
    .rx_reset        (lane_reset[2]),
    .rx_data         (rx_data2),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .core_lane_reset (lane_core_reset[2]),
    .word_valid      (lane_word_valid[2]),
    .word_type       (lane_word_type[5:4]),
    .word            (lane_word[95:64]),
    .lane_up         (lane_up[2]),
    .marker_locked   (lane_locked[2])
  );

  lane_rx #(.LANE(3)) u_lane_rx3 (
    .rx_clk          (lane_clock[3]),
    .rx_reset        (lane_reset[3]),
    .rx_data         (rx_data3),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .core_lane_reset (lane_core_reset[3]),
    .word_valid      (lane_word_valid[3]),
    .word_type       (lane_word_type[7:6]),
    .word            (lane_word[127:96]),
    .lane_up         (lane_up[3]),
    .marker_locked   (lane_locked[3])
  );

  // Align the lanes into flits
  deskew #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_deskew (
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .lane_word_valid (lane_word_valid),
    .lane_word_type  (lane_word_type),
    .lane_word       (lane_word),
    .lane_up         (lane_up),
    .flit_valid      (flit_valid),
    .flit            (flit),
    .aligned         (aligned)
  );

  // Check received flits
  rx_link u_rx_link (
    .core_clk       (core_clock),
    .core_reset     (core_reset),
    .flit_valid     (flit_valid),
    .flit           (flit),
    .aligned        (aligned),
    .link_active    (link_active),
    .init_seen      (init_seen),
    .link_clear     (link_clear),
    .nak_request    (nak_request),
    .expected_seq0  (expected_seq0),
    .expected_seq1  (expected_seq1),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .replay_request (replay_request),
    .ack_seq0       (ack_seq0),
    .ack_seq1       (ack_seq1),
    .ack_freed0     (ack_freed0),
    .ack_freed1     (ack_freed1),
    .write_valid    (buffer_write_valid),
    .write_header   (buffer_write_header),
    .commit_flits0  (commit_flits0),
    .commit_flits1  (commit_flits1),
    .write_vc       (buffer_write_vc),
    .write_sequence (buffer_write_sequence),
    .write_data     (buffer_write_data),
    .nak_sent       (nak_sent),
    .ecrc_error     (ecrc_error)
  );

  // Buffer received packets
  rx_buffer u_rx_buffer (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .write_valid        (buffer_write_valid),
    .write_header       (buffer_write_header),
    .commit_flits0      (commit_flits0),
    .commit_flits1      (commit_flits1),
    .write_vc           (buffer_write_vc),
    .write_sequence     (buffer_write_sequence),
    .write_data         (buffer_write_data),
    .link_clear         (link_clear),
    .freed0             (freed0),
    .freed1             (freed1),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_generation  (lookup_generation),
    .lookup_match       (lookup_match),
    .timeout_valid      (timeout_valid),
    .timeout_tag        (timeout_tag),
    .timeout_generation (timeout_generation),
    .timeout_vc         (timeout_vc),
    .timeout_ready      (timeout_ready),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_sideband       (rsp_sideband),
    .dup_completion     (dup_completion),
    .restore_valid      (restore_valid),
    .restore_tag        (restore_tag)
  );

  // Track request tags
  tag_table u_tag_table (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .reissue_timeout    (reissue_timeout),
    .retry_limit        (retry_limit),
    .alloc_tag          (alloc_tag),
    .alloc_generation   (alloc_generation),
    .alloc_valid        (alloc_valid),
    .alloc_header       (alloc_header),
    .alloc_vc           (alloc_vc),
    .alloc_payload      (alloc_payload),
    .accept_enable      (accept_enable),
    .reissue_pending    (reissue_pending),
    .reissue_vc         (reissue_vc),
    .reissue_room       (reissue_room),
    .reissue_grant      (reissue_grant),
    .reissue_valid      (reissue_valid),
    .reissue_header     (reissue_header),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_generation  (lookup_generation),
    .lookup_match       (lookup_match),
    .restore_valid      (restore_valid),
    .restore_tag        (restore_tag),
    .timeout_valid      (timeout_valid),
    .timeout_tag        (timeout_tag),
    .timeout_generation (timeout_generation),
    .timeout_vc         (timeout_vc),
    .timeout_ready      (timeout_ready),
    .reissue            (reissue),
    .timeout            (timeout)
  );

  // Send request packets
  tx_link u_tx_link (
    .core_clk             (core_clock),
    .core_reset           (core_reset),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .accept_enable        (accept_enable),
    .req_data             (req_data),
    .req_sideband         (req_sideband),
    .tx_flit              (tx_flit),
    .tx_stall             (lane_stall[0]),
    .link_active          (link_active),
    .init_seen            (init_seen),
    .link_clear           (link_clear),
    .nak_request          (nak_request),
    .expected_seq0        (expected_seq0),
    .expected_seq1        (expected_seq1),
    .freed0               (freed0),
    .freed1               (freed1),
    .alloc_tag            (alloc_tag),
    .alloc_generation     (alloc_generation),
    .alloc_valid          (alloc_valid),
    .alloc_header         (alloc_header),
    .alloc_vc             (alloc_vc),
    .alloc_payload        (alloc_payload),
    .reissue_pending      (reissue_pending),
    .reissue_vc           (reissue_vc),
    .reissue_room         (reissue_room),
    .reissue_grant        (reissue_grant),
    .reissue_valid        (reissue_valid),
    .reissue_header       (reissue_header),
    .acked_seq0           (acked_seq0),
    .acked_seq1           (acked_seq1),
    .credit_freed0        (credit_freed0),
    .credit_freed1        (credit_freed1),
    .replay_valid         (replay_valid),
    .replay_start_flit    (replay_start_flit),
    .replay_vc            (replay_vc),
    .transmit_advance     (transmit_advance),
    .cut_valid            (cut_valid),
    .cut_vc               (cut_vc),
    .cut_end_seq          (cut_end_seq),
    .settle               (settle),
    .written_seq0         (written_seq0),
    .written_seq1         (written_seq1),
    .replay_read_data0    (replay_read_data0),
    .replay_read_data1    (replay_read_data1),
    .replay_write_enable0 (replay_write_enable0),
    .replay_write_enable1 (replay_write_enable1),
    .replay_write_address (replay_write_address),
    .replay_write_data    (replay_write_data)
  );

  // Control replays
  replay_ctrl u_replay_ctrl (
    .core_clk          (core_clock),
    .core_reset        (core_reset),
    .link_clear        (link_clear),
    .ack_valid         (ack_valid),
    .ack_nak           (ack_nak),
    .replay_request    (replay_request),
    .ack_seq0          (ack_seq0),
    .ack_seq1          (ack_seq1),
    .ack_freed0        (ack_freed0),
    .ack_freed1        (ack_freed1),
    .transmit_advance  (transmit_advance),
    .cut_valid         (cut_valid),
    .cut_vc            (cut_vc),
    .cut_end_seq       (cut_end_seq),
    .written_seq0      (written_seq0),
    .written_seq1      (written_seq1),
    .write_enable0     (replay_write_enable0),
    .write_enable1     (replay_write_enable1),
    .acked_seq0        (acked_seq0),
    .acked_seq1        (acked_seq1),
    .credit_freed0     (credit_freed0),
    .credit_freed1     (credit_freed1),
    .replay_valid      (replay_valid),
    .replay_start_flit (replay_start_flit),
    .replay_vc         (replay_vc),
    .settle            (settle),
    .read_enable0      (replay_read_enable0),
    .read_enable1      (replay_read_enable1),
    .read_address0     (replay_read_address0),
    .read_address1     (replay_read_address1),
    .replay_started    (replay_started)
  );

  // Hold unacknowledged flits, one buffer per VC
  replay_buffer u_replay_buffer0 (
    .core_clk      (core_clock),
    .write_enable  (replay_write_enable0),
    .write_address (replay_write_address),
    .write_data    (replay_write_data),
    .read_enable   (replay_read_enable0),
    .read_address  (replay_read_address0),
    .read_data     (replay_read_data0)
  );

  replay_buffer u_replay_buffer1 (
    .core_clk      (core_clock),
    .write_enable  (replay_write_enable1),
    .write_address (replay_write_address),
    .write_data    (replay_write_data),
    .read_enable   (replay_read_enable1),
    .read_address  (replay_read_address1),
    .read_data     (replay_read_data1)
  );

  // Transmit lanes
  lane_tx #(.LANE(0)) u_lane_tx0 (
    .core_clk   (core_clock),
    .core_reset (core_reset),
    .word       (tx_flit[31:0]),
    .tx_data    (tx_data0),
    .stall      (lane_stall[0])
  );

  lane_tx #(.LANE(1)) u_lane_tx1 (
    .core_clk   (core_clock),
    .core_reset (core_reset),
    .word       (tx_flit[63:32]),
    .tx_data    (tx_data1),
    .stall      (lane_stall[1])
  );

  lane_tx #(.LANE(2)) u_lane_tx2 (
    .core_clk   (core_clock),
    .core_reset (core_reset),
    .word       (tx_flit[95:64]),
    .tx_data    (tx_data2),
    .stall      (lane_stall[2])
  );

  lane_tx #(.LANE(3)) u_lane_tx3 (
    .core_clk   (core_clock),
    .core_reset (core_reset),
    .word       (tx_flit[127:96]),
    .tx_data    (tx_data3),
    .stall      (lane_stall[3])
  );

  // Registers
  ahb_regs u_ahb_regs (
    .hclk            (bus_clock),
    .hreset          (bus_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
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

  // Scan chains are stitched in the layout flow
  assign scan_out = 16'd0;

endmodule
