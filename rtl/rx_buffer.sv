// Receive buffers and response port

module rx_buffer (
  input  logic         core_clk,
  input  logic         core_reset,

  // flit writes from rx_link
  input  logic         write_valid,
  input  logic         write_header,
  input  logic         write_vc,
  input  logic [8:0]   write_sequence,
  input  logic [127:0] write_data,
  input  logic [3:0]   commit_flits0,
  input  logic [3:0]   commit_flits1,
  input  logic         link_clear,

  // freed flits to tx_link
  output logic [15:0]  freed0,
  output logic [15:0]  freed1,

  // completion lookup in tag_table
  output logic         lookup_valid,
  output logic [7:0]   lookup_tag,
  output logic [7:0]   lookup_generation,
  input  logic         lookup_match,

  // timeout completions from tag_table
  input  logic         timeout_valid,
  input  logic [7:0]   timeout_tag,
  input  logic [7:0]   timeout_generation,
  input  logic         timeout_vc,
  output logic         timeout_ready,

  // response port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [23:0]  rsp_sideband,

  // events
  output logic         dup_completion,

  // tag given back by a cut completion
  output logic         restore_valid,
  output logic [7:0]   restore_tag
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 4;

  // Bank ports, index {vc, parity}
  logic         bank_enable [4];
  logic         bank_write [4];
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];

  // Write side
  logic         write_go;
  logic [1:0]   write_bank;
  logic [8:0]   write_offset;
  logic         write_allowed;
  logic [3:0]   commit_flits [2];

  // Read side, per VC
  logic [8:0]   read_pointer [2];
  logic [9:0]   unread [2];
  logic [15:0]  freed [2];
  logic         draining [2];
  logic [2:0]   frame_left [2];
  logic [2:0]   queue_count [2];
  logic [2:0]   queue_filled [2];
  logic [1:0]   queue_write_index [2];
  logic [1:0]   queue_read_index [2];
  logic [1:0]   in_flight [2];
  logic [1:0]   read_candidate;
  logic         read_go;
  logic         read_vc;
  logic         read_preferred;
  logic         drain_done [2];
  logic [1:0]   frame_index [2];
  logic         frame_queued [2];
  logic         clear_cut [2];

  // Read pipeline
  logic         read1_valid;
  logic         read1_vc;
  logic         read1_parity;
  logic         read2_valid;
  logic         read2_vc;
  logic         read2_parity;
  logic [127:0] return_data;
  logic [2:0]   return_left;
  logic         return_header;
  logic [2:0]   return_length;
  logic         return_mark;
  logic         return_completion;

  // Per-VC queues
  logic [127:0] entry_data [2][QUEUE_DEPTH];
  logic         entry_header [2][QUEUE_DEPTH];
  logic         entry_last [2][QUEUE_DEPTH];
  logic         entry_drop [2][QUEUE_DEPTH];
  logic         entry_pending [2][QUEUE_DEPTH];
  logic [2:0]   entry_length [2][QUEUE_DEPTH];
  logic         entry_cut [2][QUEUE_DEPTH];

  // Lookup result tracking
  logic         result_valid;
  logic         result_vc;
  logic [1:0]   result_index;
  logic         lookup_vc;
  logic [1:0]   lookup_index;

  // Merge
  logic [127:0] head_data [2];
  logic         head_header [2];
  logic         head_last [2];
  logic         head_drop [2];
  logic [2:0]   head_length [2];
  logic         head_ready [2];
  logic         head_cut [2];
  logic         head_completion [2];
  logic         output_space;
  logic         in_packet;
  logic         current_vc;
  logic         current_drop;
  logic         last_output_vc;
  logic [1:0]   start_candidate;
  logic         start_go;
  logic         start_vc;
  logic         take_timeout;
  logic         continue_go;
  logic [1:0]   pop;
  logic         start_cut;
  logic         fifo_cut;
  logic [2:0]   current_count;
  logic         push;
  logic [127:0] push_data;
  logic [5:0]   push_sideband;

  // Output FIFO, entry 0 drives the port
  logic         out_valid [OUTPUT_DEPTH];
  logic [127:0] out_data [OUTPUT_DEPTH];
  logic [5:0]   out_sideband [OUTPUT_DEPTH];
  logic         out_pop;
  logic [2:0]   out_length;
  logic [2:0]   out_in_hand;
  logic         out_whole;
  logic [2:0]   out_count;
  logic [2:0]   cut_index;
  logic         cut_completion;

  // Banks
  sram_256x128 u_bank_vc0_even (
    .clk          (core_clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  sram_256x128 u_bank_vc0_odd (
    .clk          (core_clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  sram_256x128 u_bank_vc1_even (
    .clk          (core_clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  sram_256x128 u_bank_vc1_odd (
    .clk          (core_clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // Accept a write unless it lands on unread flits
  // A payload flit is refused when its address lies among committed flits not
  // yet read. Only a header with a corrupted length can aim there, and its
  // packet fails the LCRC anyway.
  assign write_bank = {write_vc, write_sequence[0]};
  assign write_offset = write_sequence - read_pointer[write_vc];
  assign write_allowed = write_header | draining[write_vc] | ({1'b0, write_offset} >= unread[write_vc]);
  assign write_go = write_valid & write_allowed;
  assign commit_flits[0] = commit_flits0;
  assign commit_flits[1] = commit_flits1;

  // Choose a VC to read
  // A read never goes to the bank that the current write request will write
  // in the same cycle.
  for (genvar vc = 0; vc < 2; vc++) begin : g_read_candidate
    logic bank_busy;
    logic room;
    logic work;

    assign bank_busy = write_valid & (write_vc == vc[0]) & (write_sequence[0] == read_pointer[vc][0]);
    assign room = (queue_count[vc] < 3'(QUEUE_DEPTH)) | pop[vc];
    assign work = draining[vc] ? ((in_flight[vc] == 2'd0) & (frame_left[vc] != 3'd0)) : (unread[vc] != 10'd0);
    assign read_candidate[vc] = work & room & ~bank_busy;
    assign in_flight[vc] = 2'(read1_valid & (read1_vc == vc[0])) + 2'(read2_valid & (read2_vc == vc[0]));
    assign drain_done[vc] = draining[vc] & (in_flight[vc] == 2'd0) & (frame_left[vc] == 3'd0);
  end

  // Prefer the VC that the output serves now, or the one it serves next
  // Alternating the reads would feed the packet in progress at half rate and
  // let the output FIFO run dry.
  assign read_preferred = in_packet ? current_vc : ~last_output_vc;
  assign read_go = read_candidate[0] | read_candidate[1];
  assign read_vc = (read_candidate[0] & read_candidate[1]) ? read_preferred : read_candidate[1];

  // Drive the bank ports from registers
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (core_reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= (write_go & (write_bank == bank[1:0])) | (read_go & ({read_vc, read_pointer[read_vc][0]} == bank[1:0]));
        bank_write[bank] <= write_go & (write_bank == bank[1:0]);
      end
      if (write_go & (write_bank == bank[1:0])) begin
        bank_address[bank] <= write_sequence[8:1];
      end else begin
        bank_address[bank] <= read_pointer[read_vc][8:1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_go) begin
      bank_write_data <= write_data;
    end
  end

  // Track read and commit pointers per VC
  // A link clear keeps reading only to the end of a packet already begun,
  // because its header may have freed a tag. Such reads are not counted.
  // The new session can already have written the flits that they return, so
  // the packet is cut further down.
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      logic read_here;
      read_here = read_go & (read_vc == vc[0]);
      if (core_reset) begin
        read_pointer[vc] <= 9'd0;
        unread[vc] <= 10'd0;
        freed[vc] <= 16'd0;
        draining[vc] <= 1'b0;
      end else if (link_clear) begin
        read_pointer[vc] <= read_pointer[vc] + 9'(read_here);
        unread[vc] <= 10'd0;
        freed[vc] <= 16'd0;
        draining[vc] <= 1'b1;
      end else begin
        if (drain_done[vc]) begin
          read_pointer[vc] <= 9'd0;
          draining[vc] <= 1'b0;
        end else if (read_here) begin
          read_pointer[vc] <= read_pointer[vc] + 9'd1;
        end
        unread[vc] <= unread[vc] + 10'(commit_flits[vc]) - {9'd0, read_here & ~draining[vc]};
        if (read_here & ~draining[vc]) begin
          freed[vc] <= freed[vc] + 16'd1;
        end
      end
    end
  end

  assign freed0 = freed[0];
  assign freed1 = freed[1];

  // Follow the read through the bank
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_go;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read1_vc <= read_vc;
    read1_parity <= read_pointer[read_vc][0];
    read2_vc <= read1_vc;
    read2_parity <= read1_parity;
  end

  // Frame the returned flit
  assign return_data = bank_read_data[{read2_vc, read2_parity}];
  assign return_left = frame_left[read2_vc];
  assign return_header = (return_left == 3'd0);
  assign return_length = return_data[122:120];
  assign return_mark = return_data[104];
  assign return_completion = (return_data[17:16] == 2'd2);

  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_reset) begin
        frame_left[vc] <= 3'd0;
      end else if (read2_valid & (read2_vc == vc[0])) begin
        frame_left[vc] <= return_header ? return_length : return_left - 3'd1;
      end
    end
  end

  // Note where the header of the packet being read waits
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_reset) begin
        frame_queued[vc] <= 1'b0;
      end else if (read2_valid & (read2_vc == vc[0]) & return_header) begin
        frame_queued[vc] <= 1'b1;
      end else if (pop[vc] & (queue_read_index[vc] == frame_index[vc])) begin
        frame_queued[vc] <= 1'b0;
      end
      if (read2_valid & (read2_vc == vc[0]) & return_header) begin
        frame_index[vc] <= queue_write_index[vc];
      end
    end
  end

  // Cut every packet that is not read whole when the link clears
  // Its header can still wait in the queue, or already stand in the output
  // FIFO with the packet in progress. A header returned after the clear is
  // cut as it is stored.
  for (genvar vc = 0; vc < 2; vc++) begin : g_clear_cut
    assign clear_cut[vc] = link_clear & (frame_left[vc] != 3'd0) & frame_queued[vc];
  end

  assign fifo_cut = link_clear & in_packet & ~current_drop & (frame_left[current_vc] != 3'd0) & ~frame_queued[current_vc];

  // Store the returned flit in its VC queue
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (result_valid & (result_vc == vc[0]) & (result_index == index[1:0])) begin
          entry_pending[vc][index] <= 1'b0;
          entry_drop[vc][index] <= ~lookup_match;
        end
        if (read2_valid & (read2_vc == vc[0]) & (queue_write_index[vc] == index[1:0])) begin
          entry_data[vc][index] <= return_data;
          entry_header[vc][index] <= return_header;
          entry_last[vc][index] <= return_header ? (return_length == 3'd0) : (return_left == 3'd1);
          entry_drop[vc][index] <= return_header & return_mark;
          entry_pending[vc][index] <= return_header & ~return_mark & return_completion;
          entry_length[vc][index] <= return_length;
          entry_cut[vc][index] <= (draining[vc] | link_clear) & return_header & (return_length != 3'd0);
        end else if (clear_cut[vc] & (frame_index[vc] == index[1:0])) begin
          entry_cut[vc][index] <= 1'b1;
        end
      end
    end
  end

  // Look up a completion header in the tag table
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_valid <= read2_valid & return_header & ~return_mark & return_completion;
      result_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_tag <= return_data[7:0];
    lookup_generation <= return_data[15:8];
    lookup_vc <= read2_vc;
    lookup_index <= queue_write_index[read2_vc];
    result_vc <= lookup_vc;
    result_index <= lookup_index;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dup_completion <= 1'b0;
    end else begin
      dup_completion <= result_valid & ~lookup_match;
    end
  end

  // Present the queue heads
  // A head whose lookup result arrives in this cycle takes it directly.
  for (genvar vc = 0; vc < 2; vc++) begin : g_head
    logic [1:0] index;
    logic       resolving;

    assign index = queue_read_index[vc];
    assign resolving = result_valid & (result_vc == vc[0]) & (result_index == index);
    assign head_data[vc] = entry_data[vc][index];
    assign head_header[vc] = entry_header[vc][index];
    assign head_last[vc] = entry_last[vc][index];
    assign head_length[vc] = entry_length[vc][index];
    assign head_drop[vc] = entry_pending[vc][index] ? ~lookup_match : entry_drop[vc][index];
    assign head_ready[vc] = (queue_filled[vc] != 3'd0) & (~entry_pending[vc][index] | resolving);
    assign head_cut[vc] = entry_cut[vc][index] | (clear_cut[vc] & (frame_index[vc] == index));
    assign head_completion[vc] = entry_data[vc][index][17:16] == 2'd2;
  end

  // Pick the next packet or continue the current one
  assign output_space = ~out_valid[OUTPUT_DEPTH-1];
  assign take_timeout = ~in_packet & timeout_valid & output_space;
  assign start_candidate[0] = ~in_packet & ~take_timeout & head_ready[0] & head_header[0] & (head_drop[0] | output_space);
  assign start_candidate[1] = ~in_packet & ~take_timeout & head_ready[1] & head_header[1] & (head_drop[1] | output_space);
  assign start_go = start_candidate[0] | start_candidate[1];
  assign start_vc = (start_candidate[0] & start_candidate[1]) ? ~last_output_vc : start_candidate[1];
  assign continue_go = in_packet & head_ready[current_vc] & (current_drop | output_space);

  assign pop[0] = (start_go & ~start_vc) | (continue_go & ~current_vc);
  assign pop[1] = (start_go & start_vc) | (continue_go & current_vc);

  assign timeout_ready = take_timeout;

  // Give the tag back when a cut completion had freed it
  assign start_cut = start_go & head_cut[start_vc];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= (start_cut & ~head_drop[start_vc] & head_completion[start_vc]) | (fifo_cut & cut_completion);
    end
    restore_tag <= fifo_cut ? out_data[cut_index[1:0]][7:0] : head_data[start_vc][7:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_packet <= 1'b0;
      current_vc <= 1'b0;
      current_drop <= 1'b0;
      last_output_vc <= 1'b1;
    end else if (start_go) begin
      in_packet <= ~head_last[start_vc];
      current_vc <= start_vc;
      current_drop <= head_drop[start_vc] | head_cut[start_vc];
      last_output_vc <= start_vc;
    end else begin
      if (continue_go & head_last[current_vc]) begin
        in_packet <= 1'b0;
      end
      if (fifo_cut) begin
        current_drop <= 1'b1;
      end
    end
  end

  // Count the flits of the packet in progress in the output FIFO
  // Its header stays in the FIFO until the whole packet is in hand.
  always_ff @(posedge core_clk) begin
    if (start_go) begin
      current_count <= 3'(push);
    end else if (push & ~take_timeout) begin
      current_count <= current_count + 3'd1;
    end
  end

  // Form the flit for the output FIFO
  always_comb begin
    push = 1'b0;
    push_data = head_data[current_vc];
    push_sideband = {3'd0, current_vc, head_last[current_vc], 1'b0};
    if (take_timeout) begin
      push = 1'b1;
      push_data = {108'd0, 2'd1, 2'd2, timeout_generation, timeout_tag};
      push_sideband = {3'd0, timeout_vc, 1'b1, 1'b1};
    end else if (start_go) begin
      push = ~head_drop[start_vc] & ~head_cut[start_vc];
      push_data = {88'd0, head_data[start_vc][39:0]};
      push_sideband = {head_length[start_vc], start_vc, head_last[start_vc], 1'b1};
    end else if (continue_go) begin
      push = ~current_drop & ~fifo_cut;
    end
  end

  // Keep the queue counts
  // The count includes reads in flight, so a read is issued only with room
  // for its flit.
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      logic read_here;
      logic return_here;
      read_here = read_go & (read_vc == vc[0]);
      return_here = read2_valid & (read2_vc == vc[0]);
      if (core_reset) begin
        queue_count[vc] <= 3'd0;
        queue_filled[vc] <= 3'd0;
        queue_write_index[vc] <= 2'd0;
        queue_read_index[vc] <= 2'd0;
      end else begin
        queue_count[vc] <= queue_count[vc] + 3'(read_here) - 3'(pop[vc]);
        queue_filled[vc] <= queue_filled[vc] + 3'(return_here) - 3'(pop[vc]);
        if (return_here) begin
          queue_write_index[vc] <= queue_write_index[vc] + 2'd1;
        end
        if (pop[vc]) begin
          queue_read_index[vc] <= queue_read_index[vc] + 2'd1;
        end
      end
    end
  end

  // Hold a header at the port until the rest of its packet is in hand
  // Flits behind the header in the FIFO and flits already returned to the
  // queue of the packet being pushed follow at one per cycle. A flit whose
  // bank read is still to come could slip and leave a gap in the packet.
  assign out_length = out_sideband[0][5:3];
  assign out_in_hand = 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(out_valid[3]) + (in_packet ? queue_filled[current_vc] : 3'd0);
  assign out_whole = ~out_sideband[0][0] | (out_in_hand >= out_length);

  // Drop rsp_valid as soon as the reset is asserted, not at its first edge
  assign rsp_valid = out_valid[0] & out_whole & ~core_reset;

  // Shift the output FIFO
  assign out_pop = rsp_valid & rsp_ready;

  // Find the header of a packet cut in the output FIFO
  // The packet's flits are the last ones in the FIFO, and its header was not offered, since the packet is
  // not whole. The header and the flits behind it go.
  assign out_count = 3'(out_valid[0]) + 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(out_valid[3]);
  assign cut_index = out_count - current_count;
  assign cut_completion = out_data[cut_index[1:0]][17:16] == 2'd2;

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < OUTPUT_DEPTH; index++) begin
      logic shifted_valid;
      logic below_valid;
      int   source;
      if (index == OUTPUT_DEPTH - 1) begin
        shifted_valid = out_valid[index] & ~out_pop;
      end else begin
        shifted_valid = out_pop ? out_valid[index+1] : out_valid[index];
      end
      if (index == 0) begin
        below_valid = 1'b1;
      end else begin
        below_valid = out_pop ? out_valid[index] : out_valid[index-1];
      end
      source = out_pop ? index + 1 : index;
      if (core_reset) begin
        out_valid[index] <= 1'b0;
      end else if (fifo_cut) begin
        out_valid[index] <= (source < OUTPUT_DEPTH) && out_valid[source % OUTPUT_DEPTH] && (source < 32'(cut_index));
      end else begin
        out_valid[index] <= shifted_valid | (push & below_valid);
      end
      if (push & ~shifted_valid & below_valid) begin
        out_data[index] <= push_data;
        out_sideband[index] <= push_sideband;
      end else if (out_pop & (index != OUTPUT_DEPTH - 1)) begin
        out_data[index] <= out_data[(index + 1) % OUTPUT_DEPTH];
        out_sideband[index] <= out_sideband[(index + 1) % OUTPUT_DEPTH];
      end
    end
  end

  assign rsp_data = out_data[0];
  assign rsp_sideband = {18'd0, out_sideband[0]};

endmodule
