// Core-domain registers

module core_registers (
  input  logic        core_clk,
  input  logic        core_reset,

  // handshake from the hclk side, fields held while request is high
  input  logic        request,
  input  logic [3:0]  index,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic        acknowledge,
  output logic [15:0] read_data,

  // status
  input  logic [3:0]  lane_locked,
  input  logic        aligned,
  input  logic        link_active,

  // events
  input  logic        nak_sent,
  input  logic        ecrc_error,
  input  logic        dup_completion,
  input  logic        reissue,
  input  logic        timeout,
  input  logic        replay_started,

  // configuration
  output logic [15:0] reissue_timeout,
  output logic [1:0]  retry_limit
);

  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_REISSUE_TIMEOUT = 4'd3;
  localparam logic [3:0] INDEX_RETRY_LIMIT = 4'd4;
  localparam logic [3:0] INDEX_LCRC_ERRORS = 4'd5;
  localparam logic [3:0] INDEX_ECRC_ERRORS = 4'd6;
  localparam logic [3:0] INDEX_DUP_COMPLETIONS = 4'd7;
  localparam logic [3:0] INDEX_REISSUES = 4'd8;
  localparam logic [3:0] INDEX_TIMEOUTS = 4'd9;
  localparam logic [3:0] INDEX_REPLAYS = 4'd10;

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        access_valid;
  logic [3:0]  access_index;
  logic        access_write;
  logic [15:0] access_data;
  logic        write_strobe;
  logic        read_strobe;
  logic [5:0]  status;
  logic [5:0]  events;
  logic [15:0] lcrc_errors;
  logic [15:0] ecrc_errors;
  logic [15:0] dup_completions;
  logic [15:0] reissues;
  logic [15:0] timeouts;
  logic [15:0] replays;
  logic [15:0] selected;

  // Synchronize the request
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_sync)
  );

  assign start = request_sync & ~request_seen;

  // Capture the access on the request's rising edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_index <= index;
      access_write <= write;
      access_data <= write_data;
    end
  end

  // Acknowledge after the access, until the request falls
  // The acknowledge rises only while the request is still high, so a request
  // withdrawn by hreset never produces a late acknowledge for a later access.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & (acknowledge | access_valid);
    end
  end

  assign write_strobe = access_valid & access_write;
  assign read_strobe = access_valid & ~access_write;

  // Register status and events at the block edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status <= 6'd0;
      events <= 6'd0;
    end else begin
      status <= {link_active, aligned, lane_locked};
      events <= {replay_started, timeout, reissue, dup_completion, ecrc_error, nak_sent};
    end
  end

  // Write configuration
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reissue_timeout <= 16'd1024;
      retry_limit <= 2'd2;
    end else if (write_strobe) begin
      if (access_index == INDEX_REISSUE_TIMEOUT) begin
        reissue_timeout <= access_data;
      end
      if (access_index == INDEX_RETRY_LIMIT) begin
        retry_limit <= access_data[1:0];
      end
    end
  end

  // Count events
  event_counter u_lcrc_errors (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_LCRC_ERRORS)),
    .event_pulse (events[0]),
    .count       (lcrc_errors)
  );

  event_counter u_ecrc_errors (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_ECRC_ERRORS)),
    .event_pulse (events[1]),
    .count       (ecrc_errors)
  );

  event_counter u_dup_completions (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_DUP_COMPLETIONS)),
    .event_pulse (events[2]),
    .count       (dup_completions)
  );

  event_counter u_reissues (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_REISSUES)),
    .event_pulse (events[3]),
    .count       (reissues)
  );

  event_counter u_timeouts (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_TIMEOUTS)),
    .event_pulse (events[4]),
    .count       (timeouts)
  );

  event_counter u_replays (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .clear       (write_strobe & (access_index == INDEX_REPLAYS)),
    .event_pulse (events[5]),
    .count       (replays)
  );

  // Select read data
  always_comb begin
    case (access_index)
      INDEX_STATUS: selected = {10'd0, status};
      INDEX_REISSUE_TIMEOUT: selected = reissue_timeout;
      INDEX_RETRY_LIMIT: selected = {14'd0, retry_limit};
      INDEX_LCRC_ERRORS: selected = lcrc_errors;
      INDEX_ECRC_ERRORS: selected = ecrc_errors;
      INDEX_DUP_COMPLETIONS: selected = dup_completions;
      INDEX_REISSUES: selected = reissues;
      INDEX_TIMEOUTS: selected = timeouts;
      INDEX_REPLAYS: selected = replays;
      default: selected = 16'd0;
    endcase
  end

  // Hold read data until the next read
  // The read data has no reset, because the hclk side can still capture it
  // after a core reset has cleared the acknowledge that it synchronized. The
  // data changes only when a read starts, while the hclk side waits for the
  // acknowledge.
  always_ff @(posedge core_clk) begin
    if (read_strobe) begin
      read_data <= selected;
    end
  end

endmodule
