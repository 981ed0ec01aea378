// Partner link end and PHY lane model

`timescale 1ns/1ps

module partner_link
  import tb_pkg::*;
(
  input  logic        core_clk,
  input  logic [31:0] tx_data0,
  input  logic [31:0] tx_data1,
  input  logic [31:0] tx_data2,
  input  logic [31:0] tx_data3,
  output logic [3:0]  rx_clk,
  output logic [31:0] rx_data0,
  output logic [31:0] rx_data1,
  output logic [31:0] rx_data2,
  output logic [31:0] rx_data3
);

  // Partner transmitter

  typedef struct {
    packet_t flits;
    int length;
    bit vc;
    logic [7:0] tag;
    logic [7:0] generation;
    bit ecrc_bad;
    longint ready_cycle;
    longint received_cycle;
  } pending_completion_t;

  typedef struct {
    logic [127:0] flit;
    bit vc;
    bit first_send;
  } replay_item_t;

  bit partner_sent_idle = '0;
  longint partner_release_cycle = -1;
  bit link_init = 1;
  bit link_seen = '0;
  int trailing_inits = '0;

  logic [15:0] sent_count[2] = '{default: '0};
  logic [8:0] acked_seq[2] = '{default: '0};
  logic [15:0] block_freed[2] = '{default: '0};
  logic [127:0] replay_store[2][512] = '{default: '{default: '0}};
  longint first_send_cycle[2][512] = '{default: '{default: '0}};
  longint ack_latency_max = '0;
  longint block_replay_cycle = '0;

  pending_completion_t completion_queue[2][$];
  bit next_vc = '0;

  // packet in progress, first sends
  logic [127:0] packet_rest[$];
  bit packet_vc = '0;
  int packet_length = '0;
  logic [127:0] packet_flip[$];

  // replay
  replay_item_t replay_queue[$];
  bit replay_requested = '0;
  int replay_timer = '0;
  longint nak_answer_cycle = -1;
  bit nak_cut_pending = '0;

  // acknowledgement state
  logic [8:0] last_ack_seq[2] = '{default: '0};
  logic [8:0] ack_history[$][2];
  logic [8:0] nak_sent_seq[2] = '{default: '0};
  longint nak_sent_cycle = -1;
  logic [8:0] scripted_nak_seq[2] = '{default: '0};
  logic [15:0] last_ack_freed[2] = '{default: '0};
  int cycles_since_ack = '0;
  longint ack_hold_until = '0;
  bit nak_pending = '0;
  bit nak_held = '0;
  longint nak_release_cycle = '0;

  // word history per lane
  logic [31:0] word_history[64][4] = '{default: '{default: '0}};
  longint words_produced = '0;
  longint production_lag = '0;
  logic [30:0] scrambler[4] = '{default: '0};
  longint word_counter_offset = 1000;
  longint nonidle_flag_history[64] = '{default: '0};

  // receiver values sent in our ACKs
  logic [8:0] expected_seq[2] = '{default: '0};
  logic [15:0] freed_count[2] = '{default: '0};
  logic [15:0] freed_held[2] = '{default: '0};
  bit rx_error = '0;

  function automatic logic [127:0] make_ack(bit nak);
    return control_flit(TYPE_ACK, nak, 1'b0, expected_seq[0], expected_seq[1], freed_count[0], freed_count[1]);
  endfunction

  function automatic bit ack_changed();
    return last_ack_seq[0] != expected_seq[0] || last_ack_seq[1] != expected_seq[1] ||
           last_ack_freed[0] != freed_count[0] || last_ack_freed[1] != freed_count[1];
  endfunction

  function automatic logic [127:0] send_ack();
    logic [127:0] flit;
    flit = make_ack(nak_pending);
    nak_pending = 0;

    // Only an ACK that moves a sequence number restarts our block's replay timer
    if (expected_seq[0] != last_ack_seq[0] || expected_seq[1] != last_ack_seq[1]) begin
      partner_last_ack_cycle = cycle;
      partner_last_ack_word = words_produced;
      partner_last_ack_open = block_sent[0][8:0] != expected_seq[0] || block_sent[1][8:0] != expected_seq[1];
      if (silence_after_ack > 0) begin
        ack_hold_until = cycle + silence_after_ack;
        silence_after_ack = 0;
      end
    end
    if (flit[123]) begin
      nak_sent_seq = expected_seq;
      nak_sent_cycle = cycle;
    end
    last_ack_seq = expected_seq;
    ack_history.push_back(expected_seq);
    if (ack_history.size() > ACK_HISTORY_DEPTH)
      void'(ack_history.pop_front());
    last_ack_freed = freed_count;
    partner_advertised_freed = freed_count;
    cycles_since_ack = 0;
    if (inject_control_error) begin
      inject_control_error = 0;
      flit[40] = ~flit[40];
      note("partner: control flit sent with a bad control CRC");
    end
    return flit;
  endfunction

  function automatic int unacked(bit vc);
    logic [8:0] distance;
    distance = sent_count[vc][8:0] - acked_seq[vc];
    return int'(distance);
  endfunction

  // Clear the partner's link state on entering INIT
  function automatic void clear_link_state();
    for (int vc = 0; vc < 2; vc++) begin
      sent_count[vc] = '0;
      acked_seq[vc] = '0;
      acked_count[vc] = 0;
      block_freed[vc] = '0;
      expected_seq[vc] = '0;
      freed_count[vc] = '0;
      freed_held[vc] = '0;
      last_ack_seq[vc] = '0;
      floor_known[vc] = 0;
      last_ack_freed[vc] = '0;
      partner_advertised_freed[vc] = '0;
    end
    ack_history.delete();
    ack_history.push_back('{9'd0, 9'd0});
    packet_rest.delete();
    packet_flip.delete();
    replay_queue.delete();
    replay_requested = 0;
    replay_timer = 0;
    nak_answer_cycle = -1;
    nak_cut_pending = 0;
    nak_pending = 0;
    nak_held = 0;
    rx_error = 0;
    for (int vc = 0; vc < 2; vc++)
      foreach (sent_completions[vc][i])
        sent_completions[vc][i].optional = 1;
  endfunction

  function automatic void enter_init(bit seen);
    clear_link_state();
    partner_release_cycle = -1;
    link_init = 1;
    link_seen = seen;
    partner_active = 0;
  endfunction

  // Record a flit sent for the first time
  function automatic void record_first_send(bit vc, logic [127:0] flit);
    replay_store[vc][sent_count[vc][8:0]] = flit;
    first_send_cycle[vc][sent_count[vc][8:0]] = cycle;
    sent_count[vc] = sent_count[vc] + 1;
  endfunction

  // Build the replay: REPLAY_START, the other VC, the cut VC, then the rest of the cut packet
  function automatic void build_replay();
    bit cut;
    bit first_vc;
    replay_item_t item;
    logic [127:0] rest[$];
    cut = packet_rest.size() != 0;
    foreach (replay_queue[i])
      if (replay_queue[i].first_send)
        rest.push_back(replay_queue[i].flit);
    if (rest.size() != 0)
      cut = 1;
    partner_cut_payload = packet_rest.size() != 0 ? packet_length - packet_rest.size() : -1;
    partner_replays++;
    foreach (packet_rest[i])
      rest.push_back(packet_rest[i]);
    packet_rest.delete();
    packet_flip.delete();
    replay_queue.delete();
    first_vc = cut ? !packet_vc : 1'b0;
    item.flit = control_flit(TYPE_REPLAY_START, 0, 0, 0, 0, 0, 0);
    if (replay_start_error_percent > 0 && $urandom_range(99) < replay_start_error_percent) begin
      item.flit[$urandom_range(127)] ^= 1'b1;
      note("partner: REPLAY_START sent with one bit flipped");
    end
    item.vc = 0;
    item.first_send = 0;
    replay_queue.push_back(item);
    for (int pass = 0; pass < 2; pass++) begin
      bit vc;
      vc = pass == 0 ? first_vc : !first_vc;
      for (int i = 0; i < unacked(vc); i++) begin
        item.flit = replay_store[vc][acked_seq[vc] + 9'(i)];
        item.vc = vc;
        item.first_send = 0;
        replay_queue.push_back(item);
      end
    end
    foreach (rest[i]) begin
      item.flit = rest[i];
      item.vc = packet_vc;
      item.first_send = 1;
      replay_queue.push_back(item);
    end
    replay_timer = 0;
    nak_answer_cycle = -1;
    last_replay_cycle = cycle;
    note($sformatf("partner: replay from VC0 seq %0d and VC1 seq %0d, %0d flits%s", acked_seq[0], acked_seq[1],
                   replay_queue.size(), partner_cut_payload < 0 ? "" :
                   $sformatf(", cutting a VC%0d packet after %0d of its %0d payload flits", packet_vc, partner_cut_payload,
                             packet_length)));
  endfunction

  function automatic bit credit_ok(bit vc, int flits);
    logic [15:0] available;
    available = block_freed[vc] + 16'd512 - sent_count[vc];
    return available >= 16'(flits) && unacked(vc) + flits <= 256;
  endfunction

  function automatic bit all_freed();
    return block_freed[0] == sent_count[0] && block_freed[1] == sent_count[1];
  endfunction

  function automatic int completions_waiting();
    return completion_queue[0].size() + completion_queue[1].size();
  endfunction

  function automatic int data_completions_waiting();
    int count;
    count = 0;
    for (int vc = 0; vc < 2; vc++)
      foreach (completion_queue[vc][i])
        count += completion_queue[vc][i].length != 0;
    return count;
  endfunction

  // Completions with payload of another length than the one given
  function automatic int data_completions_other(int length);
    int count;
    count = 0;
    for (int vc = 0; vc < 2; vc++)
      foreach (completion_queue[vc][i])
        count += completion_queue[vc][i].length != 0 && completion_queue[vc][i].length != length;
    return count;
  endfunction

  // Start the next completion packet of one VC
  function automatic logic [127:0] start_completion(bit vc);
    pending_completion_t entry;
    completion_record_t record;
    packet_t packet;
    bit forged;
    entry = completion_queue[vc].pop_front();
    packet = entry.flits;
    forged = entry.length != 0 && (forge_image >= 0 || flip_bit >= 0);
    if (forged && forge_skip > 0) begin
      forge_skip--;
      forged = 0;
    end
    if (forged && forge_image >= 0)
      packet[1] = forged_payload(forge_image, vc, packet[0][39:0]);
    if (forged && forge_second_image >= 0 && entry.length >= 2)
      packet[2] = forged_payload(forge_second_image, vc, packet[0][39:0]);
    if (forged && forge_third_image >= 0 && entry.length >= 3)
      packet[3] = forged_payload(forge_third_image, vc, packet[0][39:0]);
    if (forged && forge_fourth_image >= 0 && entry.length >= 4)
      packet[4] = forged_payload(forge_fourth_image, vc, packet[0][39:0]);
    packet[0][127:124] = TYPE_HEADER;
    packet[0][123] = vc;
    packet[0][122:120] = 3'(entry.length);
    packet[0][119:111] = sent_count[vc][8:0];
    packet[0][110:104] = '0;

    // Give the last payload flit the value that closes the LCRC on the header and a REPLAY_START
    if (forge_cut_lcrc && entry.length >= 2)
      packet[entry.length] = lcrc_closing_flit(packet_lcrc(packet, entry.length - 1), cut_check_lcrc(packet[0]));
    packet = seal_packet(packet, entry.length);
    if (forge_cut_lcrc && entry.length >= 2) begin
      forge_cut_lcrc = 0;
      if (cut_check_lcrc(packet[0]) != packet[0][103:72])
        fail($sformatf("completion tag %0d VC%0d: LCRC %08h, but %08h over its header and a REPLAY_START", entry.tag,
                       vc, packet[0][103:72], cut_check_lcrc(packet[0])));
      else
        note($sformatf("partner: completion tag %0d VC%0d seq %0d, %0d payload flits, LCRC %08h, %s", entry.tag, vc,
                       sent_count[vc][8:0], entry.length, packet[0][103:72], "the same over its header and a REPLAY_START"));
    end
    if (entry.ecrc_bad)
      packet[0][50] = ~packet[0][50];
    record.flits = packet;
    record.length = entry.length;
    record.seq = sent_count[vc][8:0];
    record.tag = entry.tag;
    record.generation = entry.generation;
    record.ecrc_bad = entry.ecrc_bad;
    record.optional = 0;
    record.sent_cycle = cycle;
    sent_completions[vc].push_back(record);
    packet_vc = vc;
    packet_length = entry.length;
    for (int i = 1; i <= entry.length; i++) begin
      packet_rest.push_back(packet[i]);
      packet_flip.push_back('0);
    end
    if (flip_short_bit >= 0 && entry.length == 0) begin
      note($sformatf("partner: completion tag %0d VC%0d seq %0d sent with header bit %0d flipped", entry.tag, vc,
                     record.seq, flip_short_bit));
      record_first_send(vc, packet[0]);
      packet[0][flip_short_bit] = ~packet[0][flip_short_bit];
      flip_short_bit = -1;
      return packet[0];
    end
    if (inject_lcrc_error) begin
      inject_lcrc_error = 0;
      note($sformatf("partner: packet VC%0d seq %0d sent with a bad LCRC", vc, record.seq));
      if (entry.length == 0) begin
        record_first_send(vc, packet[0]);
        packet[0][20] = ~packet[0][20];
        return packet[0];
      end
      packet_flip[packet_flip.size() - 1][3] = 1'b1;
    end
    record_first_send(vc, packet[0]);

    // Wire faults leave the replay store with the sealed packet
    if (inject_sequence_error) begin
      packet_t wrong;
      inject_sequence_error = 0;
      wrong = packet;
      wrong[0][119:111] = record.seq + 9'd100;
      packet[0][119:111] = wrong[0][119:111];
      packet[0][103:72] = packet_lcrc(wrong, entry.length);
      note($sformatf("partner: packet VC%0d seq %0d sent with sequence number %0d", vc, record.seq,
                     wrong[0][119:111]));
    end
    if (forged) begin
      note($sformatf("partner: completion tag %0d VC%0d seq %0d sent with %s as payload 1%s%s%s%s", entry.tag, vc,
                     record.seq, forge_image < 0 ? "data" : $sformatf("a type %0d image", forge_image),
                     forge_second_image < 0 ? "" : $sformatf(", a type %0d image as payload 2", forge_second_image),
                     forge_third_image < 0 ? "" : $sformatf(", a type %0d image as payload 3", forge_third_image),
                     forge_fourth_image < 0 ? "" : $sformatf(", a type %0d image as payload 4", forge_fourth_image),
                     flip_bit < 0 ? "" : $sformatf(", bit %0d of flit %0d flipped", flip_bit, flip_flit)));
      if (flip_bit >= 0 && flip_flit == 0)
        packet[0][flip_bit] = ~packet[0][flip_bit];
      else if (flip_bit >= 0 && flip_flit <= entry.length)
        packet_flip[flip_flit - 1][flip_bit] = 1'b1;
      if (watched_tags.size() == 0 || watched_tags[$] != entry.tag)
        watched_tags.push_back(entry.tag);
      watched_sent_cycle = cycle;
      ack_hold_until = cycle + forge_ack_silence;
      forge_image = -1;
      forge_second_image = -1;
      forge_third_image = -1;
      forge_fourth_image = -1;
      forge_nak = 0;
      flip_bit = -1;
      flip_flit = 0;
    end
    if (inject_length_error) begin
      inject_length_error = 0;
      note($sformatf("partner: header VC%0d seq %0d sent with length %0d in place of %0d", vc, record.seq,
                     (entry.length + 2) % 5, entry.length));
      packet[0][122:120] = 3'((entry.length + 2) % 5);
    end
    return packet[0];
  endfunction

  function automatic bit completion_ready(bit vc);
    // A completion past its lifetime is never sent
    while (completion_queue[vc].size() != 0 && cycle - completion_queue[vc][0].received_cycle > 1900) begin
      note($sformatf("partner: completion for tag %0d past its lifetime, discarded", completion_queue[vc][0].tag));
      void'(completion_queue[vc].pop_front());
    end
    return completion_queue[vc].size() != 0 && completion_queue[vc][0].ready_cycle <= cycle &&
           credit_ok(vc, completion_queue[vc][0].length + 1);
  endfunction

  // Control flit image for a payload flit of a forged completion. An ACK image carries the partner's own
  // numbers, and a NAK image those of its last ACK, which our block holds as acknowledged.
  function automatic logic [127:0] forged_payload(int image, bit vc, logic [39:0] header);
    logic [15:0] freed0;
    logic [15:0] freed1;
    packet_t packet;
    freed0 = freed_count[0] + 16'(forge_freed_extra);
    freed1 = freed_count[1] + 16'(forge_freed_extra);
    if (image == TYPE_HEADER) begin
      bit image_vc;
      image_vc = vc ^ forge_packet_other_vc;
      packet = '0;
      packet[0][127:124] = TYPE_HEADER;
      packet[0][123] = image_vc;
      packet[0][119:111] = acked_seq[image_vc] + 9'(forge_packet_seq_extra);
      packet[0][39:0] = header;
      packet = seal_packet(packet, 0);
      return packet[0];
    end
    if (image == TYPE_ACK && forge_nak)
      return control_flit(TYPE_ACK, 1'b1, 1'b0, last_ack_seq[0] + 9'(forge_seq_extra), last_ack_seq[1],
                          last_ack_freed[0], last_ack_freed[1]);
    if (image == TYPE_ACK)
      return control_flit(TYPE_ACK, 1'b0, 1'b0, expected_seq[0] + 9'(forge_seq_extra), expected_seq[1], freed0, freed1);
    return control_flit(4'(image), 1'b0, 1'b0, 9'd0, 9'd0, 16'd0, 16'd0);
  endfunction

  // Take the next scripted step between packets
  function automatic logic [127:0] scripted_flit();
    logic [127:0] flit;
    int step;
    step = partner_script.pop_front();
    if (step == STEP_NAK) begin
      rx_error = 1;
      scripted_nak_seq = last_ack_seq;
      note("partner: scripted NAK with the numbers of its last ACK");
      return control_flit(TYPE_ACK, 1'b1, 1'b0, last_ack_seq[0], last_ack_seq[1], last_ack_freed[0], last_ack_freed[1]);
    end

    // Bring the first completion with payload, or without for a short packet, to the front of its queue
    if (step == STEP_DATA_PACKET || step == STEP_SHORT_PACKET) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        bit vc;
        vc = next_vc ^ attempt[0];
        foreach (completion_queue[vc][i])
          if ((completion_queue[vc][i].length != 0) == (step == STEP_DATA_PACKET) &&
              credit_ok(vc, completion_queue[vc][i].length + 1)) begin
            pending_completion_t entry;
            entry = completion_queue[vc][i];
            completion_queue[vc].delete(i);
            completion_queue[vc].push_front(entry);
            next_vc = !vc;
            watched_tags.push_back(entry.tag);
            watched_sent_cycle = cycle;
            return start_completion(vc);
          end
      end
      fail($sformatf("scripted %s packet with no completion %s payload to send",
                     step == STEP_DATA_PACKET ? "data" : "short", step == STEP_DATA_PACKET ? "with" : "without"));
      return control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    end

    if (step == STEP_IDLE)
      return control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);

    if (step == STEP_VC0_PACKET || step == STEP_VC1_PACKET) begin
      bit vc;
      vc = step == STEP_VC1_PACKET;
      if (completion_queue[vc].size() != 0 && credit_ok(vc, completion_queue[vc][0].length + 1)) begin
        watched_tags.push_back(completion_queue[vc][0].tag);
        watched_sent_cycle = cycle;
        return start_completion(vc);
      end
      fail($sformatf("scripted VC%0d packet with no completion to send", vc));
      return control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    end

    if (step == STEP_PACKET) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        bit vc;
        vc = next_vc ^ attempt[0];
        if (completion_queue[vc].size() != 0 && credit_ok(vc, completion_queue[vc][0].length + 1)) begin
          next_vc = !vc;
          watched_tags.push_back(completion_queue[vc][0].tag);
          watched_sent_cycle = cycle;
          return start_completion(vc);
        end
      end
      fail("scripted packet with no completion to send");
      return control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    end
    note("partner: scripted control flit with a bad control CRC");
    flit = control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    flit[33] = ~flit[33];
    return flit;
  endfunction

  // Choose the partner's next flit
  function automatic logic [127:0] next_partner_flit();
    logic [127:0] flit;
    cycles_since_ack++;
    partner_sent_idle = 0;

    if (inject_partner_restart) begin
      inject_partner_restart = 0;
      partner_restarts++;
      note("partner: link restart, INIT with seen clear");
      enter_init(0);
    end

    if (link_init) begin
      flit = control_flit(TYPE_INIT, 0, link_seen, 0, 0, 0, 0);
      if (inject_control_error) begin
        inject_control_error = 0;
        flit[122] = 1'b1;
        flit[15:0] = ~flit[15:0];
        note("partner: INIT sent with seen set and a bad control CRC");
      end
      return flit;
    end

    if (trailing_inits > 0) begin
      trailing_inits--;
      return control_flit(TYPE_INIT, 0, 1'b1, 0, 0, 0, 0);
    end

    // Raw flits take every slot once started between packets
    if (partner_raw_flits.size() != 0 && packet_rest.size() == 0 && replay_queue.size() == 0)
      return partner_raw_flits.pop_front();

    // replay timer
    if ((unacked(0) != 0 || unacked(1) != 0) && replay_queue.size() == 0) begin
      replay_timer++;
      if (replay_timer >= 512) begin
        note("partner: replay timer expired");
        replay_requested = 1;
      end
    end else if (unacked(0) == 0 && unacked(1) == 0)
      replay_timer = 0;

    if (partner_script.size() != 0 && partner_script[0] == STEP_REPLAY) begin
      void'(partner_script.pop_front());
      note("partner: scripted replay");
      replay_requested = 1;
    end

    // Answer a NAK held back
    if (nak_answer_cycle >= 0 && cycle >= nak_answer_cycle)
      replay_requested = 1;
    if (nak_cut_pending && packet_rest.size() != 0 && packet_length - packet_rest.size() == nak_cut_after) begin
      nak_cut_pending = 0;
      nak_cut_after = -1;
      replay_requested = 1;
    end

    if (replay_requested) begin
      replay_requested = 0;
      build_replay();
    end

    if (replay_queue.size() != 0) begin
      replay_item_t item;
      item = replay_queue.pop_front();
      if (item.first_send)
        record_first_send(item.vc, item.flit);
      return item.flit;
    end

    if (packet_rest.size() != 0) begin
      logic [127:0] flip;
      flit = packet_rest.pop_front();
      flip = packet_flip.pop_front();
      record_first_send(packet_vc, flit);
      return flit ^ flip;
    end

    // Scripted flits between packets
    if (partner_script.size() != 0)
      return scripted_flit();

    // between packets
    if (nak_held && cycle >= nak_release_cycle) begin
      nak_held = 0;
      nak_pending = 1;
    end
    if (inject_late_nak && rx_error) begin
      inject_late_nak = 0;
      nak_pending = 1;
      note("partner: sends its NAK late");
    end
    if (nak_pending ||
        (cycle >= ack_hold_until && ((ack_changed() && cycles_since_ack >= 16) || cycles_since_ack >= 256)))
      return send_ack();

    if (inject_bad_type) begin
      inject_bad_type = 0;
      note("partner: flit of an invalid type sent");
      flit = control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
      flit[127:124] = 4'd5;
      return flit;
    end

    // Start no packet just before a held NAK is due, so that it leaves on its word
    if (completions_enabled && !(nak_held && cycle + 6 >= nak_release_cycle)) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        bit vc;
        vc = next_vc ^ attempt[0];
        if (completion_ready(vc)) begin
          next_vc = !vc;
          return start_completion(vc);
        end
      end
    end

    if (partner_ack_in_idle && ack_changed() && cycle >= ack_hold_until)
      return send_ack();

    flit = control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    partner_sent_idle = 1;
    if (inject_control_error) begin
      inject_control_error = 0;
      flit[33] = ~flit[33];
      note("partner: IDLE flit sent with a bad control CRC");
    end
    return flit;
  endfunction

  // Produce one word of every lane at the partner's transmitter
  function automatic void produce_word_cycle();
    longint position;
    logic [127:0] flit;
    int slot;
    slot = int'(words_produced % 64);
    position = (words_produced + word_counter_offset) % 1024;
    production_lag = cycle - words_produced;
    nonidle_flag_history[slot] = 0;
    if (position == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        word_history[slot][lane] = MARKER;
        scrambler[lane] = lane_seed(lane);
      end
      partner_skip_sets++;
    end else if (position < 3) begin
      for (int lane = 0; lane < 4; lane++)
        word_history[slot][lane] = SKIP;
    end else begin
      flit = next_partner_flit();
      partner_data_slots++;

      // Note when the partner first sends a good flit that lets our block leave INIT. Read data can look
      // like an INIT flit with seen clear, so the partner's own state marks its INIT period.
      if (link_init && !link_seen)
        partner_release_cycle = -1;
      else if (partner_release_cycle < 0 && (flit[127:124] == TYPE_HEADER || control_flit_ok(flit)))
        partner_release_cycle = cycle;
      if (!partner_sent_idle) begin
        partner_flits_sent_nonidle++;
        nonidle_flag_history[slot] = 1;
      end
      if (flit[127:124] == TYPE_INIT)
        partner_last_init_cycle = cycle;
      // Read data can look like a NAK, so only a flit with a good control CRC is taken
      if (flit[127:124] == TYPE_ACK && flit[123] && control_flit_ok(flit) && nak_timing_armed && nak_word_index < 0) begin
        nak_word_index = words_produced;
        for (int lane = 0; lane < 4; lane++)
          lane_nak_time[lane] = 0.0;
      end
      // Leave a header's ECRC field alone, because the LCRC does not cover it and the bench would then
      // expect a completion that our block drops
      if (wire_error_per_mille > 0 && $urandom_range(999) < wire_error_per_mille) begin
        int flipped;
        flipped = $urandom_range(127);
        if (flit[127:124] == TYPE_HEADER && flipped inside {[40:71]})
          flipped += 32;
        flit[flipped] ^= 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        word_history[slot][lane] = flit[32 * lane +: 32] ^ scramble_key(scrambler[lane]);
        scrambler[lane] = scramble_next(scrambler[lane]);
      end
    end
    words_produced++;
  endfunction

  function automatic logic [31:0] lane_word(int lane, longint index);
    logic [31:0] word;
    if (index < 0)
      return 32'h0;
    while (words_produced <= index)
      produce_word_cycle();
    word = word_history[int'(index % 64)][lane];
    if (marker_corrupt[lane] != 0 && (index + word_counter_offset) % 1024 == 0) begin
      if (marker_corrupt[lane][0])
        word = word ^ 32'h0001_0000;
      marker_corrupt[lane] = marker_corrupt[lane] >> 1;
    end
    return word;
  endfunction

  // PHY lane model: per-lane rx_clk, skew in whole words, data after each edge

  logic [31:0] lane_data[4] = '{default: '0};
  longint lane_edge_index[4] = '{default: '0};
  real lane_start = 3.0;
  real lane_nak_time[4] = '{default: 0.0};

  assign rx_data0 = lane_data[0];
  assign rx_data1 = lane_data[1];
  assign rx_data2 = lane_data[2];
  assign rx_data3 = lane_data[3];

  for (genvar lane = 0; lane < 4; lane++) begin : phy_lane
    initial begin
      longint index;
      real rise;
      bit first;
      first = 1;
      rx_clk[lane] = 1'b0;
      lane_data[lane] = 32'h0;
      #(lane_start);
      rise = $realtime + lane_phase[lane];
      forever begin
        bit held;
        if (!first)
          rise = rise + lane_period[lane];
        first = 0;
        if (rise > $realtime)
          #(rise - $realtime);
        if (lane_clock_run[lane])
          rx_clk[lane] = 1'b1;

        // A held edge keeps the word on the pins and does not move the stream on
        held = phy_hold;
        #(lane_delay[lane]);
        if (!held) begin
          index = lane_edge_index[lane] - longint'(lane_skew[lane]);
          lane_data[lane] = lane_word(lane, index);
          if (nak_word_index >= 0 && index == nak_word_index)
            lane_nak_time[lane] = $realtime;
        end
        #(lane_period[lane] / 2.0 - lane_delay[lane]);
        rx_clk[lane] = 1'b0;
        if (!held)
          lane_edge_index[lane]++;
      end
    end

    // In test mode scan_clk clocks the lanes too, so the next word follows each of its edges
    always @(posedge core_clk)
      if (phy_scan_step) begin
        #(lane_delay[lane]);
        lane_data[lane] = lane_word(lane, lane_edge_index[lane] - longint'(lane_skew[lane]));
        lane_edge_index[lane]++;
      end
  end

  // Partner receiver: our transmit lanes, aligned at the outputs

  bit tx_locked = '0;
  int tx_position = '0;
  logic [30:0] descrambler[4] = '{default: '0};

  int rx_remaining = '0;
  int rx_index = '0;
  int rx_length = '0;
  bit rx_vc = '0;
  logic [8:0] rx_seq = '0;
  packet_t rx_packet = '0;
  longint block_header_cycle = '0;

  logic [15:0] block_sent[2] = '{default: '0};
  logic [127:0] block_copy[2][512] = '{default: '{default: '0}};
  longint block_accepted[2] = '{default: '0};

  // replay order checking
  typedef struct {
    bit vc;
    logic [8:0] seq;
  } slot_t;
  slot_t replay_expect[$];
  bit in_block_replay = '0;
  bit replay_flexible = '0;
  bit replay_first_pending = '0;
  longint acked_count[2] = '{default: '0};
  longint partner_last_init_cycle = -100000;

  function automatic void block_flit_first_header(bit vc, logic [127:0] flit);
    logic [7:0] tag;
    bit matched;
    tag = flit[7:0];
    matched = 0;

    // drop flushed entries that never reached the lanes
    while (expected_requests[vc].size() != 0 && expected_requests[vc][0].optional &&
           !(expected_requests[vc][0].sideband[0] && expected_requests[vc][0].data[7:0] == tag)) begin
      void'(expected_requests[vc].pop_front());
    end

    if (expected_requests[vc].size() != 0 && expected_requests[vc][0].sideband[0] &&
        expected_requests[vc][0].data[7:0] == tag) begin
      request_flit_t head;
      head = expected_requests[vc].pop_front();
      matched = 1;
      request_sent_cycle[tag] = cycle;
      if (flit[127:124] != TYPE_HEADER || flit[123] != vc || flit[122:120] != head.sideband[5:3] ||
          flit[110:104] != 0)
        fail($sformatf("request header link fields wrong VC%0d tag %0d: %032h", vc, tag, flit));
      if (flit[39:16] != head.data[39:16])
        fail($sformatf("request header tag %0d transaction fields %06h, expected %06h", tag, flit[39:16],
                       head.data[39:16]));
      if (flit[15:8] != tags[tag].generation)
        fail($sformatf("request tag %0d generation %0d, expected %0d", tag, flit[15:8], tags[tag].generation));
      tags[tag].seen_on_link = 1;
    end else if (tags[tag].outstanding && !tags[tag].is_write && tags[tag].vc == vc &&
                 flit[39:0] == {tags[tag].header[39:16], tags[tag].generation, tag} &&
                 flit[122:120] == 0) begin
      matched = 1;
      observed_reissues++;
      tags[tag].reissues++;
      if (!relaxed && cycle < tags[tag].deadline)
        fail($sformatf("tag %0d reissued at cycle %0d before its deadline %0d", tag, cycle, tags[tag].deadline));
      if (tags[tag].reissues > (retry_limit_uncertain ? 3 : tags[tag].retry_limit))
        fail($sformatf("tag %0d reissued %0d times, retry limit %0d", tag, tags[tag].reissues, tags[tag].retry_limit));
      note($sformatf("reissue of tag %0d (read, VC%0d), number %0d", tag, vc, tags[tag].reissues));

      // A reissue seen while the link recovers may have waited in staging for credit, so the cycle
      // of its decision, and with it the next deadline, is not known. Credit also lags while our block
      // ignores the partner's ACKs in framing doubt.
      tags[tag].deadline = relaxed || older_replay ? 0 : cycle - REISSUE_FLIGHT + deadline_timeout();
    end

    // A reissue decided before the completion freed its tag can still be on its way out, held in
    // staging for credit as long as need be
    if (!matched && retired_tags[tag].outstanding && !retired_tags[tag].is_write && retired_tags[tag].vc == vc &&
        flit[39:0] == {retired_tags[tag].header[39:16], retired_tags[tag].generation, tag} &&
        flit[122:120] == 0) begin
      matched = 1;
      observed_reissues++;
      note($sformatf("reissue of tag %0d gen %0d sent %0d cycles after its completion", tag,
                     retired_tags[tag].generation, cycle - retired_cycle[tag]));
    end

    if (!matched)
      fail($sformatf("first send of an unexpected header on VC%0d: %032h (expected %s)", vc, flit,
                     expected_requests[vc].size() ? $sformatf("tag %0d", expected_requests[vc][0].data[7:0]) : "none"));
  endfunction

  function automatic void block_flit_first_payload(bit vc, logic [127:0] flit);
    request_flit_t head;
    if (expected_requests[vc].size() == 0 || expected_requests[vc][0].sideband[0]) begin
      fail($sformatf("first send of an unexpected payload flit on VC%0d", vc));
      return;
    end
    head = expected_requests[vc].pop_front();
    if (head.data != flit)
      fail($sformatf("payload flit on VC%0d is %032h, expected %032h", vc, flit, head.data));
  endfunction

  // Cycles from the partner's NAK to our first replayed flit at the partner, with margin
  localparam int NAK_FLOOR_DELAY = 32;

  // Check one flit of a packet against first sends and replays
  function automatic void block_packet_flit(bit vc, logic [8:0] seq, int index, logic [127:0] flit);
    logic [8:0] next;
    logic [8:0] behind;
    int credit;
    bit was_in_replay;
    next = block_sent[vc][8:0];
    was_in_replay = in_block_replay;

    // Our ACKs wait while our block replays
    if (in_block_replay)
      block_replay_cycle = cycle;
    if (in_block_replay) begin
      if (replay_first_pending && replay_flexible && replay_expect.size() != 0 && replay_expect[0].vc != vc)
        expect_block_replay(1, replay_cut_vc, replay_cut_seq, replay_cut_length, 1);
      replay_first_pending = 0;
      if (older_replay && index == 0 && !replay_vc_started[vc] &&
          !(replay_expect.size() != 0 && replay_expect[0].vc == vc && replay_expect[0].seq == seq))
        rebase_block_replay(vc, seq);
      if (index == 0 && !replay_vc_started[vc] && !relaxed) begin
        replay_floor[vc] = block_sent[vc] - 16'(9'(block_sent[vc][8:0] - replay_base[vc]));
        floor_known[vc] = 1;
      end
      if (index == 0)
        replay_vc_started[vc] = 1;
      if (replay_expect.size() == 0)
        in_block_replay = 0;
      else begin
        // After a lane loss our block may not have taken the partner's latest ACK, so its replay can
        // start with older flits of the expected VC
        if (relaxed && 9'(block_sent[vc][8:0] - seq) != 0 && 9'(block_sent[vc][8:0] - seq) <= 9'd256 &&
            !(replay_expect[0].vc == vc && replay_expect[0].seq == seq))
          ;
        else begin
          if (replay_expect[0].vc != vc || replay_expect[0].seq != seq)
            fail($sformatf("replay order: got VC%0d seq %0d, expected VC%0d seq %0d", vc, seq,
                           replay_expect[0].vc, replay_expect[0].seq));
          void'(replay_expect.pop_front());
        end

        // Keep the replay open for the other VC, whose flits can all lie behind the partner's last ACK
        if (replay_expect.size() == 0)
          in_block_replay = older_replay && !(replay_vc_started[0] && replay_vc_started[1]);
      end
    end

    // Flits that the partner's last NAK acknowledged must not come again once our block has replayed
    // after it, or NAK_FLOOR_DELAY cycles after it without a replay. Both numbers are counted back from
    // the next new one, because the NAK's number can lie more than 256 flits back by then.
    if (nak_floor_watch && nak_sent_cycle >= 0 && seq != next &&
        (block_replay_start_cycle > nak_sent_cycle || cycle - nak_sent_cycle > NAK_FLOOR_DELAY) &&
        9'(next - nak_sent_seq[vc]) <= 9'd256 && 9'(next - seq) > 9'(next - nak_sent_seq[vc])) begin
      fail($sformatf("flit VC%0d seq %0d sent %0d cycles after the partner's NAK (VC0 %0d, VC1 %0d), %s", vc, seq,
                     cycle - nak_sent_cycle, nak_sent_seq[0], nak_sent_seq[1], "which acknowledged it"));
      nak_floor_watch = 0;
    end

    if (seq == next) begin

      // Judge a new packet by its whole length, then each flit
      credit = $signed(16'(partner_advertised_freed[vc] + 16'd512 - block_sent[vc]));
      if (!relaxed && index == 0 && credit < int'(flit[122:120]) + 1)
        fail($sformatf("packet VC%0d seq %0d of %0d flits sent for the first time with credit for %0d (freed %0d, sent %0d)",
                       vc, seq, flit[122:120] + 1, credit, partner_advertised_freed[vc], block_sent[vc]));
      if (!relaxed && 16'(block_sent[vc] + 16'd1 - partner_advertised_freed[vc]) > 16'd512)
        fail($sformatf("flit VC%0d seq %0d sent for the first time without credit (freed %0d, sent %0d)", vc, seq,
                       partner_advertised_freed[vc], block_sent[vc]));
      if (index == 0)
        block_flit_first_header(vc, flit);
      else
        block_flit_first_payload(vc, flit);
      block_copy[vc][seq] = flit;
      block_sent[vc] = block_sent[vc] + 1;
      vc_first_sends[vc]++;
    end else begin
      behind = next - seq;
      if (behind >= 1 && behind <= 256) begin
        if (!was_in_replay && !relaxed)
          fail($sformatf("flit VC%0d seq %0d sent again outside a replay", vc, seq));
        if (block_copy[vc][seq] != flit)
          fail($sformatf("replayed flit VC%0d seq %0d differs from its first send", vc, seq));
      end else if (!relaxed)
        fail($sformatf("flit VC%0d seq %0d ahead of the next new number %0d: flits lost", vc, seq, next));
    end
  endfunction

  // An ACK that reached our block in framing doubt was ignored, so its replay starts from the last ACK
  // that it took. That is the VC's number in one of the partner's recent ACKs, never behind the base of
  // its last replay. Replace the VC's expected flits with those from that number on.
  localparam int ACK_HISTORY_DEPTH = 1024;
  logic [15:0] replay_floor[2] = '{default: '0};
  bit floor_known[2] = '{0, 0};
  bit replay_vc_started[2] = '{0, 0};

  function automatic void rebase_block_replay(bit vc, logic [8:0] seq);
    logic [8:0] span;
    bit known;
    slot_t slot;
    slot_t others[$];
    span = block_sent[vc][8:0] - seq;
    known = 0;
    foreach (ack_history[i])
      known |= ack_history[i][vc] == seq;
    if (span == 0)
      return;
    if (span > 9'd256 || !known || (floor_known[vc] && 16'(block_sent[vc] - replay_floor[vc]) < 16'(span))) begin
      note($sformatf("replay of VC%0d from seq %0d, which is not an ACK number of the partner since its replay from %0d",
                     vc, seq, replay_floor[vc][8:0]));
      return;
    end
    note($sformatf("replay of VC%0d from seq %0d, an older ACK than the partner's last (%0d)", vc, seq,
                   replay_base[vc]));
    foreach (replay_expect[i])
      if (replay_expect[i].vc != vc || 9'(replay_expect[i].seq - replay_base[vc]) >= 9'(block_sent[vc][8:0] - replay_base[vc]))
        others.push_back(replay_expect[i]);
    replay_expect.delete();
    for (int i = 0; i < int'(span); i++) begin
      slot.vc = vc;
      slot.seq = seq + 9'(i);
      replay_expect.push_back(slot);
    end
    foreach (others[i])
      replay_expect.push_back(others[i]);
    replay_base[vc] = seq;
    in_block_replay = 1;
  endfunction

  // Build the expected replay order after REPLAY_START from our block
  function automatic void expect_block_replay(bit cut, bit cut_vc, logic [8:0] cut_seq, int cut_length,
                                             bit swap);
    bit first_vc;
    bit rest;
    slot_t slot;
    replay_expect.delete();

    // A cut packet that the partner has acknowledged leaves no rest
    rest = cut && 9'(cut_seq - replay_base[cut_vc]) < 9'd256 &&
           9'(cut_seq + 9'(cut_length) - replay_base[cut_vc]) >= 9'(block_sent[cut_vc][8:0] - replay_base[cut_vc]);
    // A cut replayed packet leaves no rest, so either VC order is taken
    replay_flexible = cut && !rest;
    first_vc = rest ? !cut_vc : 1'b0;
    if (swap)
      first_vc = !first_vc;
    for (int pass = 0; pass < 2; pass++) begin
      bit vc;
      logic [8:0] count;
      vc = pass == 0 ? first_vc : !first_vc;
      count = block_sent[vc][8:0] - replay_base[vc];
      for (int i = 0; i < int'(count); i++) begin
        slot.vc = vc;
        slot.seq = replay_base[vc] + 9'(i);
        replay_expect.push_back(slot);
      end
    end
    if (rest) begin
      for (int i = 0; i <= cut_length; i++) begin
        logic [8:0] seq;
        seq = cut_seq + 9'(i);
        if (9'(seq - replay_base[cut_vc]) >= 9'(block_sent[cut_vc][8:0] - replay_base[cut_vc])) begin
          slot.vc = cut_vc;
          slot.seq = seq;
          replay_expect.push_back(slot);
        end
      end
    end
    in_block_replay = replay_expect.size() != 0;
  endfunction

  // Deliver a request to the partner's transaction layer
  function automatic void answer_request(packet_t packet, int length, bit vc);
    logic [7:0] tag;
    logic [1:0] kind;
    pending_completion_t entry;
    tag = packet[0][7:0];
    kind = packet[0][17:16];
    if (drop_completion_count[tag] > 0) begin
      drop_completion_count[tag]--;
      note($sformatf("partner: completion for tag %0d withheld", tag));
      return;
    end
    entry.flits = '0;
    entry.flits[0][39:0] = {packet[0][39:20], error_status_completion[tag] ? STATUS_ERROR : STATUS_GOOD,
                            KIND_COMPLETION, packet[0][15:8], tag};
    entry.length = kind == KIND_READ ? read_completion_length : 0;
    if (kind == KIND_READ && read_completion_length < 0)
      entry.length = $urandom_range(1, 4);
    for (int i = 1; i <= entry.length; i++)
      entry.flits[i] = {$urandom(), $urandom(), $urandom(), tag, packet[0][15:8], 8'(i), 8'hC0};
    if (entry.length != 0 && image_data_percent > 0 && $urandom_range(99) < image_data_percent) begin
      entry.flits[entry.length] = control_flit(TYPE_INIT, 0, 0, 0, 0, 0, 0);
      if (entry.length >= 2)
        entry.flits[entry.length - 1] = REPLAY_START_FLIT;
    end
    entry.vc = vc;
    entry.tag = tag;
    entry.generation = packet[0][15:8];
    entry.ecrc_bad = ecrc_bad_completion[tag];
    ecrc_bad_completion[tag] = 0;
    entry.ready_cycle = cycle + completion_delay + completion_delay_tag[tag];
    if (completion_jitter > 0)
      entry.ready_cycle += $urandom_range(completion_jitter);
    entry.received_cycle = cycle;
    completion_delay_tag[tag] = 0;
    if ((inject_ecrc_error || ecrc_bad_every) && !entry.ecrc_bad) begin
      inject_ecrc_error = 0;
      entry.ecrc_bad = 1;
      note($sformatf("partner: completion for tag %0d will carry a bad ECRC", tag));
    end
    completion_queue[vc].push_back(entry);
    if (duplicate_completion[tag] > 0) begin
      entry.ready_cycle = cycle + duplicate_completion[tag];
      entry.ecrc_bad = 0;
      duplicate_completion[tag] = 0;
      completion_queue[vc].push_back(entry);
      note($sformatf("partner: completion for tag %0d will be sent twice", tag));
    end
  endfunction

  // Partner receiver's handling of a finished packet from our block
  function automatic void block_packet_done();
    logic [31:0] lcrc;
    logic [31:0] ecrc;
    logic [8:0] behind;
    lcrc = packet_lcrc(rx_packet, rx_length);
    ecrc = packet_ecrc(rx_packet, rx_length);
    if (lcrc != rx_packet[0][103:72])
      fail($sformatf("LCRC of our packet VC%0d seq %0d is %08h, expected %08h", rx_vc, rx_seq,
                     rx_packet[0][103:72], lcrc));
    if (ecrc != rx_packet[0][71:40])
      fail($sformatf("ECRC of our packet VC%0d seq %0d is %08h, expected %08h", rx_vc, rx_seq,
                     rx_packet[0][71:40], ecrc));

    if (link_init) begin
      if (!link_seen)
        return;
      link_init = 0;
      partner_active = 1;
      note("partner: link active on a packet");
    end

    if (rx_error)
      return;

    if (force_partner_nak || force_partner_silent_error) begin
      note($sformatf("partner: treats our packet VC%0d seq %0d as bad, %s", rx_vc, rx_seq,
                     force_partner_nak ? "NAK" : "no NAK"));
      rx_error = 1;
      if (force_partner_nak) begin
        nak_release_cycle = cycle + partner_nak_delay;
        if (partner_nak_release_cycle > nak_release_cycle)
          nak_release_cycle = partner_nak_release_cycle;
        partner_nak_release_time = $realtime + real'(nak_release_cycle - cycle) * core_period;
        partner_nak_hold = nak_release_cycle - cycle;
        nak_held = 1;
      end
      force_partner_nak = 0;
      force_partner_silent_error = 0;
      return;
    end

    if (rx_seq == expected_seq[rx_vc]) begin
      expected_seq[rx_vc] = expected_seq[rx_vc] + 9'(rx_length + 1);
      block_accepted[rx_vc] += rx_length + 1;
      if (hold_credit[rx_vc])
        freed_held[rx_vc] = freed_held[rx_vc] + 16'(rx_length + 1);
      else
        freed_count[rx_vc] = freed_count[rx_vc] + 16'(rx_length + 1);
      answer_request(rx_packet, rx_length, rx_vc);
    end else begin
      behind = expected_seq[rx_vc] - rx_seq;
      if (!(behind >= 1 && behind <= 256)) begin
        if (!relaxed)
          fail($sformatf("our packet VC%0d seq %0d out of sequence, partner expects %0d", rx_vc, rx_seq,
                         expected_seq[rx_vc]));
        rx_error = 1;
        nak_pending = 1;
      end
    end
  endfunction

  // Partner receiver's handling of a control flit from our block
  function automatic void block_control(logic [127:0] flit);
    logic [3:0] kind;
    kind = flit[127:124];

    if (kind == TYPE_INIT) begin
      if (block_active) begin
        block_active = 0;
        block_init_periods++;
        if (flit[122])
          block_restarts++;
        note($sformatf("our block sends INIT again (seen %0d)", flit[122]));
        if (flit[122] && cycle - partner_last_init_cycle > 3000)
          fail("our block sends INIT with seen set although no INIT was sent to it");
        if (!flit[122])
          expect_block_reset_flush();
        else
          flush_after_block_restart();
      end
      block_last_init_cycle = cycle;
      if (link_init && !partner_deaf) begin
        link_seen = 1;
        if (flit[122]) begin
          link_init = 0;
          partner_active = 1;
          trailing_inits = inject_trailing_inits;
          note("partner: link active");
        end
      end else if (!flit[122]) begin
        partner_restarts++;
        note("partner: INIT with seen clear while active, restart");
        enter_init(1);
      end
      return;
    end

    if (!block_active)
      block_becomes_active();

    if (link_init) begin
      if (!link_seen)
        return;
      link_init = 0;
      partner_active = 1;
      note("partner: link active on a control flit");
    end

    if (kind == TYPE_ACK) begin

      // Our block sends an ACK only for changed values, or as a refresh
      if (!flit[123] && block_ack_known && flit[120:64] == last_block_ack) begin
        if (refresh_spacing_min < 0 || cycle - last_block_ack_cycle < refresh_spacing_min)
          refresh_spacing_min = cycle - last_block_ack_cycle;
        if (cycle - last_block_ack_cycle > refresh_spacing_max)
          refresh_spacing_max = cycle - last_block_ack_cycle;
        if (cycle - last_block_ack_cycle < (last_block_ack_held ? REFRESH_EARLIEST_HELD : REFRESH_EARLIEST))
          fail($sformatf("ACK with unchanged values %0d cycles after the last one, refresh due after %0d",
                         cycle - last_block_ack_cycle, last_block_ack_held ? REFRESH_EARLIEST_HELD : REFRESH_EARLIEST));
      end
      block_ack_known = 1;
      last_block_ack = flit[120:64];
      last_block_ack_cycle = cycle;
      last_block_ack_held = cycle - last_tx_marker_cycle inside {3, 4};
      for (int vc = 0; vc < 2; vc++) begin
        logic [8:0] new_seq;
        logic [15:0] new_freed;
        logic [8:0] moved;
        logic [15:0] accepted;
        new_seq = vc == 0 ? flit[120:112] : flit[104:96];
        new_freed = vc == 0 ? flit[95:80] : flit[79:64];
        moved = new_seq - acked_seq[vc];
        if (int'(moved) > unacked(vc))
          fail($sformatf("ACK VC%0d seq %0d beyond the flits sent (acked %0d, next %0d)", vc, new_seq,
                         acked_seq[vc], sent_count[vc][8:0]));
        else if (moved != 0) begin
          check_ack_latency(vc, new_seq - 9'd1);
          acked_seq[vc] = new_seq;
          acked_count[vc] += moved;
          replay_timer = 0;
        end
        if (check_freed_against_delivered && $signed(16'(delivered_flits[vc] + RESPONSE_SLACK) - new_freed) < 0)
          fail($sformatf("freed count VC%0d %0d exceeds the %0d flits delivered", vc, new_freed,
                         16'(delivered_flits[vc])));
        if (!relaxed && $signed(16'(acked_count[vc]) - new_freed) < 0)
          fail($sformatf("freed count VC%0d %0d exceeds the %0d flits accepted", vc, new_freed, 16'(acked_count[vc])));
        if (16'(new_freed - block_freed[vc]) > 16'd4096)
          fail($sformatf("freed count VC%0d went back from %0d to %0d", vc, block_freed[vc], new_freed));
        block_freed[vc] = new_freed;
      end
      if (flit[123]) begin
        observed_block_naks++;
        note($sformatf("our block sends NAK (VC0 %0d, VC1 %0d)", flit[120:112], flit[104:96]));
        if (ignore_next_block_nak) begin
          ignore_next_block_nak = 0;
          note("partner: this NAK is lost");
        end else if (nak_cut_after >= 0) begin
          nak_cut_pending = 1;
          note($sformatf("partner: holds this NAK until its packet in progress has sent %0d payload flits",
                         nak_cut_after));
        end else if (nak_answer_delay > 0) begin
          if (nak_answer_cycle < 0) begin
            nak_answer_cycle = cycle + nak_answer_delay;
            note($sformatf("partner: answers this NAK %0d cycles late", nak_answer_delay));
          end
        end else
          replay_requested = 1;
      end
    end else if (kind == TYPE_REPLAY_START) begin
      if (rx_error)
        note("partner: leaves the error state on REPLAY_START");
      rx_error = 0;
    end
  endfunction

  // Refresh window of our ACKs. The refresh is due 257 cycles after the last ACK left, so an earlier one and
  // an IDLE or a new header in its place from then on both fail. The two flits just after our skip set were
  // chosen before it and stalled behind it, so they are not judged.
  localparam int REFRESH_EARLIEST = 257;
  localparam int REFRESH_LATEST = 257;

  // An ACK that our skip set held in the stripe or mux register reached the pins 3 cycles late, and
  // the refresh after it is due 254 cycles later
  localparam int REFRESH_EARLIEST_HELD = 254;
  bit last_block_ack_held = '0;

  longint block_replay_start_cycle = -1;
  longint refresh_spacing_max = '0;
  longint refresh_slots_judged = '0;

  function automatic void check_refresh_due(logic [3:0] kind);
    if (!block_ack_known || !block_active || relaxed || block_replay_start_cycle >= last_block_ack_cycle)
      return;
    if (cycle - last_block_ack_cycle < REFRESH_LATEST || cycle - last_tx_marker_cycle inside {3, 4})
      return;
    refresh_slots_judged++;
    if (kind == TYPE_IDLE)
      fail($sformatf("IDLE between packets %0d cycles after our last ACK, refresh due from %0d",
                     cycle - last_block_ack_cycle, REFRESH_LATEST));
    else if (kind == TYPE_HEADER)
      fail($sformatf("new header %0d cycles after our last ACK, refresh due from %0d",
                     cycle - last_block_ack_cycle, REFRESH_LATEST));
  endfunction

  // Our block sends changed values in place of an IDLE at once, and between packets 16 cycles after its
  // last ACK, so a flit that no replay delayed is acknowledged well before the 256-cycle refresh
  localparam int ACK_LATENCY_LIMIT = 120;

  function automatic void check_ack_latency(bit vc, logic [8:0] seq);
    longint latency;
    latency = cycle - first_send_cycle[vc][seq];
    if (relaxed || last_replay_cycle >= first_send_cycle[vc][seq] || block_replay_cycle >= first_send_cycle[vc][seq])
      return;
    if (latency > ack_latency_max)
      ack_latency_max = latency;
    if (latency > ACK_LATENCY_LIMIT)
      fail($sformatf("flit VC%0d seq %0d acknowledged %0d cycles after it was sent", vc, seq, latency));
  endfunction

  // Our block leaves INIT only on a flit that the partner sent once it could
  function automatic void block_becomes_active();
    block_active = 1;
    note("our block is active");
    if (partner_release_cycle < 0 || cycle <= partner_release_cycle)
      fail("our block left INIT before the partner sent an INIT with seen set or another flit");
  endfunction

  // Our block restarted its link: requests in staging and replay are gone
  bit block_ack_known = 0;
  longint refresh_spacing_min = -1;
  logic [56:0] last_block_ack = '0;
  longint last_block_ack_cycle = 0;

  function automatic void flush_after_block_restart();
    block_ack_known = 0;
    for (int vc = 0; vc < 2; vc++) begin
      foreach (expected_requests[vc][i])
        expected_requests[vc][i].optional = 1;
      block_sent[vc] = '0;
      floor_known[vc] = 0;
    end
    replay_expect.delete();
    in_block_replay = 0;
  endfunction

  function automatic void expect_block_reset_flush();
    flush_after_block_restart();
  endfunction

  // Framing of our flit stream
  function automatic void block_flit(logic [127:0] flit);
    logic [3:0] kind;

    if (rx_remaining > 0) begin
      // A restart of our block cuts its packet in progress, and INIT flits follow
      if (flit[127:124] == TYPE_INIT && control_flit_ok(flit)) begin
        note($sformatf("INIT from our block cuts packet VC%0d seq %0d after flit %0d", rx_vc, rx_seq, rx_index - 1));
        rx_remaining = 0;
        block_flits_nonidle++;
        block_control(flit);
        return;
      end
      if (is_replay_start(flit) && replay_start_in_payload) begin
        payload_replay_start(flit);
        return;
      end
      if (is_replay_start(flit)) begin
        note($sformatf("REPLAY_START from our block cuts packet VC%0d seq %0d after flit %0d", rx_vc, rx_seq,
                       rx_index - 1));
        block_replay_start(1);
        rx_remaining = 0;
        block_control(flit);
        return;
      end
      block_packet_flit(rx_vc, rx_seq + 9'(rx_index), rx_index, flit);
      rx_packet[rx_index] = flit;
      rx_index++;
      rx_remaining--;
      block_flits_nonidle++;
      if (rx_remaining == 0)
        block_packet_done();
      return;
    end

    kind = flit[127:124];
    if (unsure_cut)
      judge_replay_start(flit);
    check_refresh_due(kind);

    if (in_block_replay && replay_expect.size() == 0 && kind != TYPE_HEADER)
      in_block_replay = 0;

    // A replay sends whole packets back to back, from a header of an unacknowledged packet on
    if (in_block_replay && replay_expect.size() != 0 && !relaxed && kind != TYPE_HEADER &&
        !(kind inside {TYPE_REPLAY_START, TYPE_INIT} && control_flit_ok(flit))) begin
      fail($sformatf("our replay sends a flit of type %0d where the header of VC%0d seq %0d is due", kind,
                     replay_expect[0].vc, replay_expect[0].seq));
      in_block_replay = 0;
    end
    if (kind == TYPE_HEADER) begin
      block_flits_nonidle++;
      block_header_cycle = cycle;
      if (!block_active)
        block_becomes_active();
      rx_packet = '0;
      rx_packet[0] = flit;
      rx_vc = flit[123];
      rx_length = int'(flit[122:120]);
      rx_seq = flit[119:111];
      rx_index = 1;
      if (rx_length > 4) begin
        fail($sformatf("our header has length %0d", rx_length));
        rx_length = 4;
      end
      block_packet_flit(rx_vc, rx_seq, 0, flit);
      rx_remaining = rx_length;
      if (rx_length == 0)
        block_packet_done();
      return;
    end

    if (kind != TYPE_IDLE && kind != TYPE_INIT && kind != TYPE_ACK && kind != TYPE_REPLAY_START) begin
      fail($sformatf("our block sent a flit of type %0d: %032h", kind, flit));
      return;
    end
    if (!control_flit_ok(flit)) begin
      fail($sformatf("our control flit has a bad CRC or nonzero field: %032h", flit));
      return;
    end
    if (kind == TYPE_IDLE) begin
      block_flits_idle++;
      if (block_idle_cycles.size() == 64)
        void'(block_idle_cycles.pop_front());
      block_idle_cycles.push_back(cycle);
    end else
      block_flits_nonidle++;
    if (kind == TYPE_REPLAY_START)
      block_replay_start(0);
    block_control(flit);
  endfunction

  // REPLAY_START where payload is due
  // The partner ends the packet with it in its error state and takes it as payload otherwise. Our write
  // data can hold the same value, so the bench decides by the next flit whether our block replays.
  bit unsure_cut = '0;
  bit unsure_taken = '0;
  int unsure_index = '0;
  logic [127:0] unsure_flit = '0;

  function automatic void payload_replay_start(logic [127:0] flit);
    unsure_cut = 1;
    unsure_index = rx_index;
    unsure_flit = flit;
    unsure_taken = !rx_error;
    block_flits_nonidle++;
    if (rx_error) begin
      note($sformatf("partner: in its error state, takes a REPLAY_START as the end of packet VC%0d seq %0d", rx_vc,
                     rx_seq));
      rx_remaining = 0;
      block_control(flit);
      return;
    end
    block_packet_flit(rx_vc, rx_seq + 9'(rx_index), rx_index, flit);
    rx_packet[rx_index] = flit;
    rx_index++;
    rx_remaining--;
    if (rx_remaining == 0)
      block_packet_done();
  endfunction

  // Take the flit after it as the start of a replay when it is not the flit that the stream would give
  // next. While we replay, that is the header expected after the REPLAY_START's own slot, and otherwise
  // any header that is not behind the next new number.
  function automatic void judge_replay_start(logic [127:0] flit);
    bit vc;
    logic [8:0] seq;
    int next;
    bit replaying;
    bit restart;
    string taken;
    unsure_cut = 0;
    vc = flit[123];
    seq = flit[119:111];
    next = unsure_taken ? 0 : 1;
    replaying = in_block_replay && replay_expect.size() > next;
    if (flit[127:124] == TYPE_HEADER && replaying)
      restart = replay_expect[next].vc != vc || replay_expect[next].seq != seq;
    else if (flit[127:124] == TYPE_HEADER)
      restart = 9'(block_sent[vc][8:0] - seq) != 0 && 9'(block_sent[vc][8:0] - seq) <= 9'd256;
    else
      restart = replaying && !is_replay_start(flit);
    if (restart) begin
      rx_index = unsure_index;
      taken = "";
      if (unsure_taken)
        taken = ", taken as payload";
      if (!relaxed)
        note($sformatf("REPLAY_START from our block cut packet VC%0d seq %0d after flit %0d%s", rx_vc, rx_seq,
                       rx_index - 1, taken));
      block_replay_start(1);
    end else if (!unsure_taken)
      block_packet_flit(rx_vc, rx_seq + 9'(unsure_index), unsure_index, unsure_flit);
  endfunction

  // REPLAY_START from our block

  bit replay_cut_vc = '0;
  logic [8:0] replay_cut_seq = '0;
  int replay_cut_length = '0;
  bit first_replayed_next = '0;
  bit replay_first_next = '0;
  logic [8:0] replay_base[2] = '{default: '0};

  function automatic void block_replay_start(bit cut);
    replays_started_seen++;
    last_replay_cycle = cycle;
    block_replay_start_cycle = cycle;
    replay_cut_vc = rx_vc;
    replay_cut_seq = rx_seq;
    replay_cut_length = rx_length;
    replay_base = replay_from_nak ? scripted_nak_seq : last_ack_seq;
    replay_from_nak = 0;
    replay_vc_started = '{0, 0};
    expect_block_replay(cut, rx_vc, rx_seq, rx_length, 0);
    if (older_replay)
      in_block_replay = 1;
    replay_cut_position = cut ? rx_index - 1 : -1;
    replay_cut_vc_seen = rx_vc;
    replay_vc_flits = '{0, 0};
    foreach (replay_expect[i])
      replay_vc_flits[replay_expect[i].vc]++;
    replay_first_pending = 1;
    replay_cut_class = -1;
    if (cut && rx_length == 4)
      replay_cut_class = rx_index - 1;
    else if (!cut)
      replay_cut_class = 4;
    if (replay_cut_class >= 0)
      cut_position_hits[replay_cut_class]++;
    note($sformatf("REPLAY_START from our block, %0d flits to replay", replay_expect.size()));
    if (nak_timing_armed && !replay_load_seen && replay_expect.size() != 0)
      first_replayed_next = 1;
    replay_first_next = replay_expect.size() != 0;
  endfunction

  // Sample our lanes
  always @(negedge core_clk) begin
    logic [31:0] words[4];
    logic [127:0] flit;
    bit all_marker;
    bit any_marker;
    words[0] = tx_data0;
    words[1] = tx_data1;
    words[2] = tx_data2;
    words[3] = tx_data3;
    all_marker = 1;
    any_marker = 0;
    for (int lane = 0; lane < 4; lane++) begin
      all_marker &= words[lane] == MARKER;
      any_marker |= words[lane] == MARKER;
    end

    if (block_reset_pending) begin
      tx_locked = 0;
      partner_rx_locked = 0;
      rx_remaining = 0;
    end else if (!tx_locked) begin
      if (all_marker) begin
        tx_locked = 1;
        partner_rx_locked = 1;
        tx_position = 0;
        last_tx_marker_cycle = cycle;
        for (int lane = 0; lane < 4; lane++)
          descrambler[lane] = lane_seed(lane);
        note("partner: our lanes marker-locked");
        block_skip_cycles++;
      end else if (any_marker)
        fail("marker on some of our lanes only");
    end else begin
      tx_position = (tx_position + 1) % 1024;
      block_tx_position = tx_position;
      if (tx_position == 0) begin
        block_skip_cycles++;
        last_tx_marker_cycle = cycle;
        if (!all_marker) begin
          fail($sformatf("our lanes lack the marker at word 0: %08h %08h %08h %08h", words[0], words[1],
                         words[2], words[3]));
          tx_locked = 0;
        end
        for (int lane = 0; lane < 4; lane++)
          descrambler[lane] = lane_seed(lane);
      end else if (tx_position < 3) begin
        block_skip_cycles++;
        for (int lane = 0; lane < 4; lane++)
          if (words[lane] != SKIP)
            fail($sformatf("our lane %0d word %0d is %08h, expected a skip word", lane, tx_position, words[lane]));
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          flit[32 * lane +: 32] = words[lane] ^ scramble_key(descrambler[lane]);
          descrambler[lane] = scramble_next(descrambler[lane]);
        end
        if (first_replayed_next) begin
          first_replayed_next = 0;
          replay_load_time = $realtime - core_period / 2.0;
          replay_load_cycle = cycle;
          replay_load_seen = 1;
        end
        if (replay_first_next) begin
          replay_first_next = 0;
          replay_first_cycle = cycle;
          replay_first_count++;
        end
        block_flit(flit);
      end
    end
  end

  // Release held credit, all of it or the flits asked for
  always @(negedge core_clk) begin
    for (int vc = 0; vc < 2; vc++)
      if (!hold_credit[vc] && freed_held[vc] != 0) begin
        freed_count[vc] = freed_count[vc] + freed_held[vc];
        freed_held[vc] = '0;
      end else if (credit_release[vc] > 0 && freed_held[vc] != 0) begin
        logic [15:0] flits;
        flits = freed_held[vc] < 16'(credit_release[vc]) ? freed_held[vc] : 16'(credit_release[vc]);
        freed_count[vc] = freed_count[vc] + flits;
        freed_held[vc] = freed_held[vc] - flits;
        credit_release[vc] -= int'(flits);
      end
  end

  // NAK time at the pins: the last lane to drive the NAK's word
  always @(negedge core_clk) begin
    if (nak_word_index >= 0) begin
      real latest;
      latest = 0.0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_nak_time[lane] > latest)
          latest = lane_nak_time[lane];
      nak_pin_time = latest;
    end
  end

endmodule
