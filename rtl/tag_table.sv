// Request tag table

module tag_table (
  input  logic         core_clk,
  input  logic         core_reset,

  // configuration
  input  logic [15:0]  reissue_timeout,
  input  logic [1:0]   retry_limit,

  // allocation from tx_link
  input  logic [7:0]   alloc_tag,
  output logic [7:0]   alloc_generation,
  input  logic         alloc_valid,
  input  logic [127:0] alloc_header,
  input  logic         alloc_vc,
  input  logic         alloc_payload,
  output logic         accept_enable,

  // reissue to tx_link
  output logic         reissue_pending,
  output logic         reissue_vc,
  input  logic         reissue_room,
  input  logic         reissue_grant,
  output logic         reissue_valid,
  output logic [127:0] reissue_header,

  // completion lookup from rx_buffer
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_tag,
  input  logic [7:0]   lookup_generation,
  output logic         lookup_match,
  input  logic         restore_valid,
  input  logic [7:0]   restore_tag,

  // timeout completions to rx_buffer
  output logic         timeout_valid,
  output logic [7:0]   timeout_tag,
  output logic [7:0]   timeout_generation,
  output logic         timeout_vc,
  input  logic         timeout_ready,

  // events
  output logic         reissue,
  output logic         timeout
);

  // Tag state in flops
  logic [255:0] valid;
  logic [255:0] late;
  logic [7:0]   issue_generation [256];
  logic [16:0]  now;
  logic [10:0]  start_count;

  // Entry write port, shared by allocation and reissue
  logic         entry_write_valid;
  logic         entry_write_alloc;
  logic [7:0]   entry_write_tag;
  logic [63:0]  entry_write_data;
  logic [63:0]  entry_read_data [2];
  logic         rewrite_request;
  logic         rewrite_pending;
  logic [16:0]  rewrite_deadline;

  // Completion lookup
  logic         lookup_hit;
  logic         free_valid;
  logic [7:0]   free_tag;

  // One-hot tag selects
  logic [255:0] landing_select;
  logic [255:0] free_select;
  logic [255:0] restore_select;
  logic [255:0] timeout_select;

  // Scanner
  logic [7:0]   scan_tag;
  logic         scan1_valid;
  logic         scan1_dirty;
  logic         scan1_late;
  logic [7:0]   scan1_tag;
  logic         scan2_valid;
  logic         scan2_dirty;
  logic         scan2_late;
  logic [7:0]   scan2_tag;
  logic [28:0]  scan2_entry;
  logic [16:0]  scan2_deadline;
  logic [1:0]   scan2_retry;
  logic         scan2_vc;
  logic         scan2_payload;
  logic [7:0]   scan2_generation;
  logic [16:0]  overdue;
  logic         scan_ok;
  logic         expired;
  logic         retry_left;
  logic         slot_free;
  logic         start_reissue;
  logic         start_timeout;

  // Reissue slot
  logic         slot_valid;
  logic         slot_granted;
  logic         slot_dirty;
  logic [7:0]   slot_tag;
  logic [1:0]   slot_retry;
  logic         slot_vc;
  logic [7:0]   slot_generation;
  logic         grant1;
  logic         slot_ok;

  // Header store port
  logic         store_enable;
  logic [7:0]   store_address;
  logic [127:0] store_read_data;

  // Decode a tag to one select line per tag, in two 16-way halves
  function automatic logic [255:0] decode_tag(input logic [7:0] tag);
    logic [15:0] low;
    logic [15:0] high;
    for (int i = 0; i < 16; i++) begin
      low[i] = tag[3:0] == i[3:0];
      high[i] = tag[7:4] == i[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      decode_tag[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // Mark a change to a tag that lands at the end of this cycle
  // The scanner's own timeout is left out of the compare stage check, which
  // it would otherwise feed back into.
  function automatic logic changed_by_port(input logic [7:0] tag);
    logic result;
    result = alloc_valid & (alloc_tag == tag);
    result = result | (entry_write_valid & (entry_write_tag == tag));
    result = result | (free_valid & (free_tag == tag));
    return result;
  endfunction

  function automatic logic changed(input logic [7:0] tag);
    return changed_by_port(tag) | (start_timeout & (scan2_tag == tag));
  endfunction

  // Count cycles for deadlines and the start delay
  // No request is taken for 2,048 cycles after reset, because the generations
  // restart and a late completion could match a new request otherwise.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      now <= 17'd0;
      start_count <= 11'd0;
      accept_enable <= 1'b0;
    end else begin
      now <= now + 17'd1;
      if (~accept_enable) begin
        start_count <= start_count + 11'd1;
      end
      if (start_count == 11'h7FF) begin
        accept_enable <= 1'b1;
      end
    end
  end

  // Give out the next generation of a tag
  // Each tag keeps the generation that its next request will carry, one above
  // its current one, so the allocation path has no adder after the 256-way read.
  assign alloc_generation = issue_generation[alloc_tag];

  // Advance the generation when the entry write lands
  // The flops take it one cycle after the allocation, together with the valid
  // bit, to keep the allocation path off the enables of all 2,048 flops. A
  // lookup in between still finds the tag invalid.
  always_ff @(posedge core_clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (core_reset) begin
        issue_generation[tag] <= 8'd1;
      end else if (entry_write_valid & entry_write_alloc & landing_select[tag]) begin
        issue_generation[tag] <= entry_write_data[28:21] + 8'd1;
      end
    end
  end

  // Header store, written in the allocation cycle and read on a grant
  assign store_enable = alloc_valid | reissue_grant;
  assign store_address = alloc_valid ? alloc_tag : slot_tag;

  sram_256x128 u_header_store (
    .clk          (core_clk),
    .chip_enable  (store_enable),
    .write_enable (alloc_valid),
    .address      (store_address),
    .write_data   (alloc_header),
    .read_data    (store_read_data)
  );

  // Load the entry write
  // An allocation takes the port first and a rewrite waits one cycle for it.
  assign rewrite_request = (grant1 & slot_ok) | rewrite_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_write_valid <= 1'b0;
      entry_write_alloc <= 1'b0;
      rewrite_pending <= 1'b0;
    end else begin
      entry_write_valid <= alloc_valid | rewrite_request;
      entry_write_alloc <= alloc_valid;
      rewrite_pending <= rewrite_request & alloc_valid;
    end
  end

  assign rewrite_deadline = now + {1'b0, reissue_timeout};

  always_ff @(posedge core_clk) begin
    if (alloc_valid) begin
      entry_write_tag <= alloc_tag;
      entry_write_data <= {35'd0, alloc_generation, alloc_payload, alloc_vc, 2'd0, rewrite_deadline};
    end else if (rewrite_request) begin
      entry_write_tag <= slot_tag;
      entry_write_data <= {35'd0, slot_generation, 1'b0, slot_vc, slot_retry + 2'd1, rewrite_deadline};
    end
  end

  // Tag RAMs, even and odd tags
  regfile_128x64 u_tag_even (
    .clk           (core_clk),
    .read_enable   (~scan_tag[0]),
    .read_address  (scan_tag[7:1]),
    .read_data     (entry_read_data[0]),
    .write_enable  (entry_write_valid & ~entry_write_tag[0]),
    .write_address (entry_write_tag[7:1]),
    .write_data    (entry_write_data)
  );

  regfile_128x64 u_tag_odd (
    .clk           (core_clk),
    .read_enable   (scan_tag[0]),
    .read_address  (scan_tag[7:1]),
    .read_data     (entry_read_data[1]),
    .write_enable  (entry_write_valid & entry_write_tag[0]),
    .write_address (entry_write_tag[7:1]),
    .write_data    (entry_write_data)
  );

  // Look up a completion
  // The tag is freed one cycle after the compare, so a second lookup of the
  // same tag in that cycle must not match.
  assign lookup_hit = lookup_valid & valid[lookup_tag] & (issue_generation[lookup_tag] == lookup_generation + 8'd1) & ~(free_valid & (free_tag == lookup_tag));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_match <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      lookup_match <= lookup_hit;
      free_valid <= lookup_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    free_tag <= lookup_tag;
  end

  // Set and clear the valid bits
  // A landing allocation wins over a free of the same tag. A completion that a link clear cut after its
  // lookup gives its tag back, with the entry as it was, so the deadline recovers the request.
  assign landing_select = decode_tag(entry_write_tag);
  assign free_select = decode_tag(free_tag);
  assign timeout_select = decode_tag(scan2_tag);
  assign restore_select = decode_tag(restore_tag);

  always_ff @(posedge core_clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (core_reset) begin
        valid[tag] <= 1'b0;
      end else if ((entry_write_valid & entry_write_alloc & landing_select[tag]) | (restore_valid & restore_select[tag])) begin
        valid[tag] <= 1'b1;
      end else if ((free_valid & free_select[tag]) | (start_timeout & timeout_select[tag])) begin
        valid[tag] <= 1'b0;
      end
    end
  end

  // Mark tags that the scanner found past their deadline
  // The mark holds a tag past its deadline once the modulo compare would
  // wrap, and the entry write that sets a new deadline clears it.
  always_ff @(posedge core_clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (core_reset) begin
        late[tag] <= 1'b0;
      end else if (entry_write_valid & landing_select[tag]) begin
        late[tag] <= 1'b0;
      end else if (scan_ok & expired & timeout_select[tag]) begin
        late[tag] <= 1'b1;
      end
    end
  end

  // Scan one entry per cycle, alternating the banks
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scan_tag <= 8'd0;
    end else begin
      scan_tag <= scan_tag + 8'd1;
    end
  end

  // Sample the tag at its read, then collect changes until the compare
  always_ff @(posedge core_clk) begin
    scan1_tag <= scan_tag;
    scan1_valid <= valid[scan_tag];
    scan1_dirty <= changed(scan_tag);
    scan1_late <= late[scan_tag];
    scan2_tag <= scan1_tag;
    scan2_valid <= scan1_valid;
    scan2_dirty <= scan1_dirty | changed(scan1_tag);
    scan2_late <= scan1_late;
    scan2_entry <= entry_read_data[scan1_tag[0]][28:0];
  end

  assign scan2_deadline = scan2_entry[16:0];
  assign scan2_retry = scan2_entry[18:17];
  assign scan2_vc = scan2_entry[19];
  assign scan2_payload = scan2_entry[20];
  assign scan2_generation = scan2_entry[28:21];

  // Compare the deadline modulo 2^17
  // The count is one bit wider than REISSUE_TIMEOUT, so a deadline up to
  // 65,535 cycles ahead never reads as reached. The compare alone reads a
  // tag as past its deadline for the next 65,536 cycles only, and the late
  // mark covers the rest.
  assign overdue = now - scan2_deadline;
  assign expired = (overdue < 17'h10000) | scan2_late;
  assign retry_left = ~scan2_payload & (scan2_retry < retry_limit);

  // Drop the result if the tag changed or a completion lookup is on it
  assign scan_ok = scan2_valid & ~scan2_dirty & ~changed_by_port(scan2_tag) & ~(lookup_valid & (lookup_tag == scan2_tag));
  assign start_reissue = scan_ok & expired & retry_left & slot_free;
  assign start_timeout = scan_ok & expired & ~retry_left & ~timeout_valid;

  // Hold one timeout completion for rx_buffer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      timeout_valid <= 1'b0;
      timeout <= 1'b0;
    end else begin
      timeout <= start_timeout;
      if (start_timeout) begin
        timeout_valid <= 1'b1;
      end else if (timeout_ready) begin
        timeout_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_timeout) begin
      timeout_tag <= scan2_tag;
      timeout_generation <= scan2_generation;
      timeout_vc <= scan2_vc;
    end
  end

  // Hold one reissue until tx_link grants it
  assign reissue_pending = slot_valid & ~slot_granted;
  assign reissue_vc = slot_vc;

  // Let a new reissue replace one whose VC has no staging room
  // The replaced tag keeps its entry and stays past its deadline, so the
  // scanner finds it again. tx_link grants only with room, so a granted
  // reissue is never replaced. A new reissue waits for the granted one's
  // entry rewrite, which an allocation can hold back and which reads the
  // register.
  assign slot_free = (~slot_valid & ~rewrite_pending) | (reissue_pending & ~reissue_room);
  assign slot_ok = ~slot_dirty & ~changed(slot_tag) & ~(lookup_valid & (lookup_tag == slot_tag));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_valid <= 1'b0;
      slot_granted <= 1'b0;
      grant1 <= 1'b0;
      reissue_valid <= 1'b0;
    end else begin
      grant1 <= reissue_grant & reissue_pending;
      reissue_valid <= grant1 & slot_ok;
      if (start_reissue) begin
        slot_valid <= 1'b1;
        slot_granted <= 1'b0;
      end else if (grant1) begin
        slot_valid <= 1'b0;
      end else if (reissue_grant) begin
        slot_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_reissue) begin
      slot_tag <= scan2_tag;
      slot_retry <= scan2_retry;
      slot_vc <= scan2_vc;
      slot_generation <= scan2_generation;
      slot_dirty <= 1'b0;
    end else begin
      slot_dirty <= slot_dirty | changed(slot_tag);
    end
  end

  // Register the header store output for the reissue
  always_ff @(posedge core_clk) begin
    if (grant1) begin
      reissue_header <= store_read_data;
    end
  end

  assign reissue = reissue_valid;

endmodule
