// AHB-Lite register slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hreset,

  // AHB-Lite slave
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core register handshake
  output logic        core_request,
  output logic [3:0]  core_index,
  output logic        core_write,
  output logic [15:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [15:0] core_read_data,
  input  logic        core_reset
);

  localparam logic [31:0] IDENTIFIER = 32'h4153_4C01;
  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_SCRATCH = 6'd1;
  localparam logic [5:0] INDEX_LAST = 6'd10;

  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        pending;
  logic        error_first;
  logic        request;
  logic        scratch_write;
  logic        ready_out;
  logic        response;
  logic [31:0] scratch;
  logic [31:0] read_data;
  logic [3:0]  index;
  logic        write;
  logic [15:0] write_data;

  logic        idle;
  logic        transfer;
  logic [5:0]  word_index;
  logic        bad_size;
  logic        unaligned;
  logic        unmapped;
  logic        core_target;
  logic        bus_error;
  logic        core_start;
  logic        local_read;
  logic [31:0] scratch_forward;
  logic [31:0] local_read_data;
  logic        complete;

  // Synchronize acknowledge and core reset
  // Neither synchronizer is cleared by hreset: after an abandoned access the
  // core may still hold its acknowledge, and a new request must wait for it.
  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_reset_status_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // Decode the address phase
  assign idle = ~pending & ~error_first;
  assign transfer = hsel & hready & htrans[1];
  assign word_index = haddr[7:2];
  assign bad_size = hsize != 3'd2;
  assign unaligned = haddr[1:0] != 2'd0;
  assign unmapped = word_index > INDEX_LAST;
  assign core_target = word_index > INDEX_SCRATCH;
  assign bus_error = bad_size | unaligned | unmapped | (core_target & core_in_reset);
  assign core_start = idle & transfer & ~bus_error & core_target;
  assign local_read = idle & transfer & ~bus_error & ~core_target & ~hwrite;

  // Forward a SCRATCH write still in its data phase
  assign scratch_forward = scratch_write ? hwdata : scratch;
  assign local_read_data = (word_index == INDEX_ID) ? IDENTIFIER : scratch_forward;

  assign complete = pending & request & acknowledge_sync;

  // Sequence transfers
  always_ff @(posedge hclk) begin
    if (hreset) begin
      pending <= 1'b0;
      error_first <= 1'b0;
      request <= 1'b0;
      scratch_write <= 1'b0;
      ready_out <= 1'b1;
      response <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      ready_out <= 1'b1;
    end else if (pending) begin
      if (request & acknowledge_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        ready_out <= 1'b1;
      end else if (core_in_reset) begin
        pending <= 1'b0;
        request <= 1'b0;
        error_first <= 1'b1;
        response <= 1'b1;
      end else if (~acknowledge_sync) begin
        request <= 1'b1;
      end
    end else begin
      pending <= core_start;
      error_first <= transfer & bus_error;
      scratch_write <= transfer & ~bus_error & hwrite & (word_index == INDEX_SCRATCH);
      ready_out <= ~(transfer & (bus_error | core_target));
      response <= transfer & bus_error;
    end
  end

  // Hold the core access fields
  // Write data is taken in every data-phase cycle until the request rises,
  // because hwdata is only valid from the first data-phase cycle on.
  always_ff @(posedge hclk) begin
    if (core_start) begin
      index <= word_index[3:0];
      write <= hwrite;
    end
    if (pending & ~request) begin
      write_data <= hwdata[15:0];
    end
  end

  // Update SCRATCH
  always_ff @(posedge hclk) begin
    if (hreset) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= hwdata;
    end
  end

  // Load read data
  always_ff @(posedge hclk) begin
    if (hreset) begin
      read_data <= 32'd0;
    end else if (complete) begin
      read_data <= {16'd0, core_read_data};
    end else if (local_read) begin
      read_data <= local_read_data;
    end
  end

  // Drive the bus
  // hreset comes straight from the hresetn pin, so it also forces the outputs
  // to their reset values before the first hclk edge of the reset.
  assign hreadyout = ready_out | hreset;
  assign hresp = response & ~hreset;
  assign hrdata = read_data;

  assign core_request = request;
  assign core_index = index;
  assign core_write = write;
  assign core_write_data = write_data;

endmodule
