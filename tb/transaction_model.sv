// Transaction-layer model and response scoreboard

`timescale 1ns/1ps

module transaction_model
  import tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  output logic [23:0]  req_sideband,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic [23:0]  rsp_sideband
);

  typedef struct {
    logic [127:0] data;
    logic [23:0] sideband;
  } offer_t;

  offer_t packet_queue[$];
  logic [7:0] free_tags[$];
  int packet_number = '0;
  bit reset_seen = '0;
  bit reset_acted = '0;

  initial begin
    for (int tag = 0; tag < 256; tag++)
      free_tags.push_back(8'(tag));
    req_valid = 0;
    req_data = '0;
    req_sideband = '0;
    rsp_ready = 1;
  end

  // Forget every request on a core reset: the tag table restarts
  function automatic void forget_requests();
    free_tags.delete();
    for (int tag = 0; tag < 256; tag++) begin
      tags[tag].outstanding = 0;
      tag_generation[tag] = '0;
      free_tags.push_back(8'(tag));
    end
    packet_queue.delete();
    for (int vc = 0; vc < 2; vc++) begin
      expected_requests[vc].delete();
      sent_completions[vc].delete();
      delivered_flits[vc] = 0;
      vc_flits_accepted[vc] = 0;
    end
  endfunction

  function automatic int take_tag(int wanted);
    if (wanted >= 0) begin
      foreach (free_tags[i])
        if (free_tags[i] == 8'(wanted)) begin
          free_tags.delete(i);
          return wanted;
        end
      return -1;
    end
    if (free_tags.size() == 0)
      return -1;
    return int'(free_tags.pop_front());
  endfunction

  // Offer VC0 only while its credit and staging can take a whole write
  function automatic bit vc0_credit_left();
    logic [15:0] room;
    room = partner_advertised_freed[0] + 16'd512 - 16'(vc_flits_accepted[0]);
    return $signed(room) >= 13;
  endfunction

  // Build the next packet into the offer queue
  function automatic void build_packet();
    logic [1:0] kind;
    bit vc;
    int length;
    int tag;
    offer_t offer;

    if (directed_requests.size() != 0) begin
      tag = take_tag(directed_requests[0].tag);
      if (tag < 0)
        return;
      kind = directed_requests[0].kind;
      vc = directed_requests[0].vc;
      length = directed_requests[0].length;
      void'(directed_requests.pop_front());
    end else begin
      if (!traffic_enable || (request_limit >= 0 && requests_accepted >= request_limit) ||
          256 - free_tags.size() >= tag_limit)
        return;
      case (traffic_pattern)
        0: begin
          vc = packet_number[0];
          kind = packet_number[1] ? KIND_WRITE : KIND_READ;
        end
        1: begin
          vc = packet_number[0];
          kind = KIND_WRITE;
        end
        2: begin
          vc = 0;
          kind = KIND_READ;
        end
        4: begin
          vc = packet_number[0];
          kind = KIND_READ;
        end
        5: begin
          vc = packet_number[0];
          kind = vc ? KIND_READ : KIND_WRITE;
        end
        6: begin
          vc = 1;
          kind = KIND_WRITE;
        end
        default: begin
          vc = $urandom_range(1);
          kind = $urandom_range(1) ? KIND_WRITE : KIND_READ;
        end
      endcase
      if (!traffic_vc_enable[vc] || (vc_packet_limit[vc] >= 0 && vc_packets_accepted[vc] >= vc_packet_limit[vc]) ||
          (credit_fill_mode && vc == 0 && !vc0_credit_left()))
        vc = !vc;
      if (!traffic_vc_enable[vc] || (vc_packet_limit[vc] >= 0 && vc_packets_accepted[vc] >= vc_packet_limit[vc]))
        return;
      length = kind == KIND_WRITE ? (traffic_pattern == 3 ? $urandom_range(1, 4) : 4) : 0;
      if (traffic_pattern == 6)
        length = 1;
      tag = take_tag(-1);
      if (tag < 0)
        return;
    end

    packet_number++;
    offer.data = {$urandom(), $urandom(), $urandom(), $urandom()};
    offer.data[17:16] = kind;
    offer.data[19:18] = 2'b00;
    offer.data[7:0] = 8'(tag);
    offer.sideband = '0;
    offer.sideband[0] = 1'b1;
    offer.sideband[1] = length == 0;
    offer.sideband[2] = vc;
    offer.sideband[5:3] = 3'(length);
    packet_queue.push_back(offer);
    for (int i = 1; i <= length; i++) begin
      offer.data = {$urandom(), $urandom(), $urandom(), $urandom()};

      // Write data equal to a REPLAY_START flit, which the link must carry as data. Directed writes have
      // four payload flits, so they keep random data.
      if (traffic_pattern == 6 && length == 1)
        offer.data = REPLAY_START_FLIT;
      offer.sideband = '0;
      offer.sideband[1] = i == length;
      offer.sideband[2] = vc;
      packet_queue.push_back(offer);
    end
  endfunction

  // Record a flit that the block accepted
  function automatic void accepted(logic [127:0] data, logic [23:0] sideband);
    request_flit_t flit;
    bit vc;
    logic [7:0] tag;
    vc = sideband[2];
    flit.data = data;
    flit.sideband = sideband;
    flit.accept_cycle = cycle;
    flit.optional = 0;

    // Keep a packet whole when a link restart marked its first flits as optional
    if (!sideband[0] && expected_requests[vc].size() != 0)
      flit.optional = expected_requests[vc][$].optional;
    expected_requests[vc].push_back(flit);
    vc_flits_accepted[vc]++;
    if (sideband[0]) begin
      tag = data[7:0];
      requests_accepted++;
      vc_packets_accepted[vc]++;
      tag_generation[tag] = tag_generation[tag] + 1;
      tags[tag].outstanding = 1;
      tags[tag].is_write = data[17:16] == KIND_WRITE;
      tags[tag].vc = vc;
      tags[tag].generation = tag_generation[tag];
      tags[tag].header = data[39:0];
      tags[tag].accept_cycle = cycle;
      tags[tag].timeout = reissue_timeout;
      tags[tag].deadline = cycle + deadline_timeout();
      tags[tag].reissues = 0;
      tags[tag].retry_limit = retry_limit;
      tags[tag].seen_on_link = 0;
      if (tag == trace_tag)
        note($sformatf("tag %0d gen %0d accepted, %s on VC%0d", tag, tag_generation[tag],
                       tags[tag].is_write ? "write" : "read", vc));
    end
  endfunction

  // Offer request flits
  int stall_phase = '0;
  int gap_left = '0;
  bit request_transfer = '0;
  longint round_trip_total = '0;
  longint request_waits = '0;
  longint offer_gaps = '0;

  // Drive and sample at the falling edge, because the block's clocks pass through cells and a
  // value changed at the rising edge could reach its flops in the same time step.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (!reset_seen)
        forget_requests();
      reset_seen = 1;
      reset_acted = 1;
      request_transfer = 0;
      gap_left = 0;
    end else
      reset_seen = 0;

    // Take the flit that crossed at the last rising edge
    if (request_transfer) begin
      accepted(req_data, req_sideband);
      void'(packet_queue.pop_front());
      gap_left = request_gap + (req_sideband[1] ? packet_gap : 0);
    end

    if (packet_queue.size() == 0)
      build_packet();

    // Leave request_gap idle cycles after each flit taken
    stall_phase = (stall_phase + 1) % 4;
    if (packet_queue.size() != 0 && !(stall_ready && stall_phase == 0) && gap_left == 0) begin
      req_valid = 1'b1;
      req_data = packet_queue[0].data;
      req_sideband = packet_queue[0].sideband;
    end else begin
      req_valid = 1'b0;
      req_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      req_sideband = 24'($urandom());
      if (gap_left > 0)
        gap_left--;
    end
    request_transfer = req_valid && req_ready === 1'b1;
    if (!req_valid && traffic_enable)
      offer_gaps++;
    if (req_valid && req_ready !== 1'b1)
      request_waits++;
  end

  // Response port
  packet_t rsp_packet = '0;
  int rsp_index = '0;
  int rsp_length = '0;
  bit rsp_vc = '0;
  bit rsp_in_packet = '0;

  function automatic bit is_duplicate(completion_record_t record);
    return !tags[record.tag].outstanding || tags[record.tag].generation != record.generation;
  endfunction

  function automatic void free_tag(logic [7:0] tag);
    retired_tags[tag] = tags[tag];
    retired_cycle[tag] = cycle;
    tags[tag].outstanding = 0;
    free_tags.push_back(tag);
  endfunction

  // Skip the partner's completions that the block must drop
  function automatic bit drop_head(bit vc, bit final_drain);
    completion_record_t head;
    head = sent_completions[vc][0];
    if (head.ecrc_bad) begin
      expected_ecrc_drops++;
      note($sformatf("completion tag %0d VC%0d seq %0d dropped for its ECRC, as expected", head.tag, vc, head.seq));
    end else if (is_duplicate(head)) begin
      expected_dup_drops++;
      note($sformatf("completion tag %0d gen %0d VC%0d dropped as a duplicate, as expected", head.tag,
                     head.generation, vc));
    end else if (head.optional) begin
      note($sformatf("completion tag %0d VC%0d lost with a link restart", head.tag, vc));
    end else begin
      if (final_drain)
        fail($sformatf("completion tag %0d gen %0d VC%0d seq %0d was sent but never delivered", head.tag,
                       head.generation, vc, head.seq));
      return 0;
    end
    void'(sent_completions[vc].pop_front());
    return 1;
  endfunction

  function automatic bit same_payload(completion_record_t record);
    for (int i = 1; i <= rsp_length && i <= record.length; i++)
      if (record.flits[i] != rsp_packet[i])
        return 0;
    return 1;
  endfunction

  function automatic bit later_record_matches(bit vc, logic [7:0] tag, logic [7:0] generation);
    for (int i = 1; i < sent_completions[vc].size(); i++)
      if (sent_completions[vc][i].tag == tag && sent_completions[vc][i].generation == generation &&
          same_payload(sent_completions[vc][i]))
        return 1;
    return 0;
  endfunction

  function automatic void completion_delivered();
    logic [7:0] tag;
    logic [7:0] generation;
    logic [1:0] status;
    tag = rsp_packet[0][7:0];
    generation = rsp_packet[0][15:8];
    status = rsp_packet[0][19:18];

    if (rsp_packet[0][17:16] != KIND_COMPLETION)
      fail($sformatf("response of kind %0d for tag %0d", rsp_packet[0][17:16], tag));
    if (!tags[tag].outstanding) begin
      fail($sformatf("completion delivered for tag %0d, which is not outstanding", tag));
      return;
    end
    if (tags[tag].generation != generation) begin
      fail($sformatf("completion delivered for tag %0d generation %0d, outstanding generation %0d", tag,
                     generation, tags[tag].generation));
      return;
    end

    if (status == STATUS_TIMEOUT) begin
      delivered_timeouts++;
      note($sformatf("timeout completion for tag %0d (%s, VC%0d, %0d reissues)", tag,
                     tags[tag].is_write ? "write" : "read", rsp_vc, tags[tag].reissues));
      if (rsp_length != 0)
        fail($sformatf("timeout completion for tag %0d has length %0d", tag, rsp_length));
      if (rsp_packet[0][39:20] != 0)
        fail($sformatf("timeout completion for tag %0d carries %05h in bits 39:20", tag, rsp_packet[0][39:20]));
      if (rsp_vc != tags[tag].vc)
        fail($sformatf("timeout completion for tag %0d on VC%0d, request on VC%0d", tag, rsp_vc, tags[tag].vc));
      if (!relaxed && cycle < tags[tag].deadline)
        fail($sformatf("timeout completion for tag %0d at cycle %0d before its deadline %0d", tag, cycle,
                       tags[tag].deadline));
      if (!relaxed && !retry_limit_uncertain && !tags[tag].is_write && tags[tag].reissues != tags[tag].retry_limit)
        fail($sformatf("read tag %0d timed out after %0d reissues, retry limit %0d", tag, tags[tag].reissues,
                       tags[tag].retry_limit));
      free_tag(tag);
      return;
    end

    while (sent_completions[rsp_vc].size() != 0) begin
      completion_record_t head;
      head = sent_completions[rsp_vc][0];

      // A completion lost with a link restart can share its tag and generation with the answer to the
      // reissue that replaced it, so only its own payload picks it
      if (head.tag == tag && head.generation == generation && !head.ecrc_bad &&
          !(head.optional && !same_payload(head)))
        break;

      // Name the flit of a packet from before a restart that came back with other data. The answer to
      // its reissue has the same tag and generation, so a later record with this payload clears it.
      if (head.tag == tag && head.generation == generation && !head.ecrc_bad && head.length == rsp_length &&
          !later_record_matches(rsp_vc, tag, generation))
        for (int i = 1; i <= rsp_length; i++)
          if (head.flits[i] != rsp_packet[i])
            fail($sformatf("completion tag %0d VC%0d seq %0d from before a link restart: %s %0d is %032h, sent %032h",
                           tag, rsp_vc, head.seq, "payload flit", i, rsp_packet[i], head.flits[i]));
      if (!drop_head(rsp_vc, 0)) begin
        fail($sformatf("completion tag %0d VC%0d delivered ahead of tag %0d seq %0d: lost or reordered", tag,
                       rsp_vc, head.tag, head.seq));
        break;
      end
    end

    if (sent_completions[rsp_vc].size() == 0 || sent_completions[rsp_vc][0].tag != tag) begin
      fail($sformatf("completion tag %0d gen %0d VC%0d delivered but never sent by the partner", tag, generation,
                     rsp_vc));
    end else begin
      completion_record_t head;
      head = sent_completions[rsp_vc].pop_front();
      if (head.length != rsp_length)
        fail($sformatf("completion tag %0d delivered with length %0d, sent with %0d", tag, rsp_length, head.length));
      if (head.flits[0][39:0] != rsp_packet[0][39:0])
        fail($sformatf("completion tag %0d header %010h, sent %010h", tag, rsp_packet[0][39:0], head.flits[0][39:0]));
      for (int i = 1; i <= rsp_length && i <= head.length; i++)
        if (head.flits[i] != rsp_packet[i])
          fail($sformatf("completion tag %0d payload flit %0d is %032h, sent %032h", tag, i, rsp_packet[i],
                         head.flits[i]));
    end
    delivered_completions++;
    round_trip_total += cycle - tags[tag].accept_cycle;
    if (tag == trace_tag)
      note($sformatf("tag %0d gen %0d completion delivered", tag, generation));
    free_tag(tag);
  endfunction

  // Check every response flit
  int response_gaps = '0;

  always @(negedge core_clk) begin
    case (rsp_ready_pattern)
      0: rsp_ready = 1'b1;
      1: rsp_ready = 1'($urandom_range(1));
      2: rsp_ready = 1'b0;
      default: rsp_ready = $urandom_range(9) != 0;
    endcase

    // Judge the flit that crosses at the next rising edge, once a core reset has set the block up
    if (!core_rst_n || !reset_acted)
      rsp_in_packet = 0;
    else if (rsp_valid === 1'b1 && rsp_ready) begin
      if (rsp_sideband[23:6] != 0)
        fail($sformatf("rsp_sideband upper bits %05h", rsp_sideband[23:6]));
      if (!rsp_in_packet) begin
        if (!rsp_sideband[0])
          fail("response flit without start outside a packet");
        if (rsp_data[127:40] != 0)
          fail($sformatf("response header bits 127:40 not zero: %032h", rsp_data));
        rsp_packet = '0;
        rsp_packet[0] = rsp_data;
        rsp_vc = rsp_sideband[2];
        rsp_length = int'(rsp_sideband[5:3]);
        rsp_index = 1;
        if (rsp_length > 4)
          fail($sformatf("response length %0d", rsp_length));
        if (rsp_sideband[1] != (rsp_length == 0))
          fail("response header end bit disagrees with its length");
        rsp_in_packet = rsp_length != 0;
        delivered_flits[rsp_vc]++;
        if (rsp_length == 0)
          completion_delivered();
      end else begin
        if (rsp_sideband[0])
          fail("response start bit inside a packet");
        if (rsp_sideband[2] != rsp_vc)
          fail("response VC changes inside a packet");
        rsp_packet[rsp_index] = rsp_data;
        delivered_flits[rsp_vc]++;
        if (rsp_sideband[1] != (rsp_index == rsp_length))
          fail("response end bit misplaced");
        rsp_index++;
        if (rsp_index > rsp_length) begin
          rsp_in_packet = 0;
          completion_delivered();
        end
      end
    end else if (rsp_in_packet && !rsp_valid) begin
      if (response_gaps == 0)
        fail("rsp_valid drops inside a packet");
      response_gaps++;
    end
  end

  // Drop what the block must drop at the end of a test
  function automatic void final_drain();
    for (int vc = 0; vc < 2; vc++)
      while (sent_completions[vc].size() != 0)
        if (!drop_head(vc, 1))
          void'(sent_completions[vc].pop_front());
  endfunction

  function automatic int outstanding_tags();
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++)
      count += tags[tag].outstanding;
    return count;
  endfunction

endmodule
