-- Ascella-LL link protocol
--
-- Left out: packets from B to A (B sends control flits only), staging, the
-- eligibility delay, ECRC drops, lane words and all timing. A timer stands
-- for a rule that may fire once no flit is in flight. A lane loss is one lost
-- flit followed by realignment, and a misread flit is read as a header of
-- one payload flit at most. Sequence numbers count modulo 4 with 2 flits of
-- replay space and 2 flits of receive buffer per VC, and each VC sends two
-- packets (VC0 2 then 1 flits, VC1 1 then 2 flits). A second run sends one
-- packet per VC, the VC0 packet with 2 payload flits.

const
  VC_COUNT: 2;
  SEQ_MOD: 4;
  REPLAY_SPACE: 2;
  RX_BUFFER: 2;
  COUNT_MOD: 4;
  PACKETS: 2;
  CHANNEL: 2;
  FAULTS: 1;
  RESETS: 1;
  FIRST_PAYLOAD: 1;

  -- Set one of these to false to see why the protocol needs the rule. Without
  -- REPLAY_START_IN_ERROR the link can stay in error while every replay is
  -- cut in mid-packet, but a liveness property here only asks that progress
  -- stay reachable, so the reference model's link run shows that livelock
  -- and this model does not.
  ACK_REFRESH: true;
  REPLAY_START_IN_ERROR: true;
  QUIET_AFTER_RESET: true;

type
  vc_t: 0..VC_COUNT-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..COUNT_MOD-1;
  id_t: 0..PACKETS;
  payload_t: 0..FIRST_PAYLOAD;
  side_t: enum {SIDE_A, SIDE_B};
  link_t: enum {INIT, ACTIVE};
  kind_t: enum {IDLE, INIT_FLIT, REPLAY_START, ACK, HEADER, PAYLOAD, LOST};
  phase_t: enum {REPLAY_NONE, REPLAY_HEAD, REPLAY_FIRST, REPLAY_SECOND};

  flit_t: record
    kind: kind_t;
    bad: boolean;
    seen: boolean;
    nak: boolean;
    vc: vc_t;
    seq: seq_t;
    id: id_t;
    expected: array [vc_t] of seq_t;
    freed: array [vc_t] of count_t;
  end;

  channel_t: record
    count: 0..CHANNEL;
    flits: array [0..CHANNEL-1] of flit_t;
  end;

  stored_t: record
    id: id_t;
    header: boolean;
  end;

var
  -- end A, transmitter
  a_link: link_t;
  a_seen: boolean;
  a_next_id: array [vc_t] of id_t;
  a_sent_seq: array [vc_t] of seq_t;
  a_acked: array [vc_t] of seq_t;
  a_sent: array [vc_t] of count_t;
  a_freed: array [vc_t] of count_t;
  a_replay_buffer: array [vc_t] of array [seq_t] of stored_t;
  a_current: boolean;
  a_current_vc: vc_t;
  a_current_id: id_t;
  a_current_left: payload_t;
  a_replay: phase_t;
  a_replay_from: array [vc_t] of seq_t;
  a_replay_pointer: seq_t;

  -- end B, receiver
  b_link: link_t;
  b_seen: boolean;
  b_error: boolean;
  b_nak_pending: boolean;
  b_ack_due: boolean;
  b_expected: array [vc_t] of seq_t;
  b_freed: array [vc_t] of count_t;
  b_held: array [vc_t] of 0..RX_BUFFER;
  b_in_packet: boolean;
  b_packet_good: boolean;
  b_packet_vc: vc_t;
  b_packet_seq: seq_t;
  b_packet_id: id_t;
  b_packet_left: payload_t;

  -- channels
  a_to_b: channel_t;
  b_to_a: channel_t;

  -- checker state
  g_next_id: array [vc_t] of id_t;
  g_disturbed: boolean;
  g_faults: 0..FAULTS;
  g_resets: array [side_t] of 0..RESETS;
  g_restarts: array [side_t] of 0..RESETS;

  -- Quiet period after a reset, in which every received flit is ignored. It
  -- stands for a fixed time longer than the link round trip: stage 2 waits
  -- until the partner has taken every flit sent before the reset, stage 1
  -- until this end has taken every flit the partner sent before that.
  quiet_stage: array [side_t] of 0..2;
  quiet_flits: array [side_t] of 0..CHANNEL;

-- Arithmetic

function payload_flits(vc: vc_t; id: id_t): payload_t;
begin
  if vc = 0 & id = 0 then
    return FIRST_PAYLOAD;
  end;
  return (id + vc + 1) % 2;
end;

function seq_add(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function count_diff(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function other_vc(vc: vc_t): vc_t;
begin
  return 1 - vc;
end;

-- Channels

procedure push(var channel: channel_t; flit: flit_t);
begin
  assert channel.count < CHANNEL "push to a full channel";
  channel.flits[channel.count] := flit;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < channel.count then
      channel.flits[i] := channel.flits[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.flits[channel.count];
end;

procedure remove(var channel: channel_t; index: 0..CHANNEL-1);
begin
  for i: 0..CHANNEL-2 do
    if i >= index & i + 1 < channel.count then
      channel.flits[i] := channel.flits[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.flits[channel.count];
end;

function tail_is_init(channel: channel_t; seen: boolean): boolean;
begin
  if channel.count = 0 then
    return false;
  end;
  if channel.flits[channel.count - 1].kind != INIT_FLIT then
    return false;
  end;
  if channel.flits[channel.count - 1].bad then
    return false;
  end;
  return channel.flits[channel.count - 1].seen = seen;
end;

procedure send_control(var channel: channel_t; kind: kind_t);
var flit: flit_t;
begin
  undefine flit;
  flit.kind := kind;
  flit.bad := false;
  push(channel, flit);
end;

procedure send_init(var channel: channel_t; seen: boolean);
var flit: flit_t;
begin
  undefine flit;
  flit.kind := INIT_FLIT;
  flit.bad := false;
  flit.seen := seen;
  push(channel, flit);
end;

-- Quiet period

procedure quiet_start(side: side_t; outgoing: channel_t);
begin
  if QUIET_AFTER_RESET then
    quiet_stage[side] := 2;
    quiet_flits[side] := outgoing.count;
  end;
end;

procedure quiet_step(side: side_t; incoming: channel_t);
begin
  if quiet_stage[side] = 2 & quiet_flits[side] = 0 then
    quiet_stage[side] := 1;
    quiet_flits[side] := incoming.count;
  end;
  if quiet_stage[side] = 1 & quiet_flits[side] = 0 then
    quiet_stage[side] := 0;
  end;
end;

procedure quiet_settle();
begin
  quiet_step(SIDE_A, b_to_a);
  quiet_step(SIDE_B, a_to_b);
  for side: side_t do
    if quiet_stage[side] = 0 then
      quiet_flits[side] := 0;
    end;
  end;
end;

-- Count down the flits of a channel that were sent before a quiet period.
procedure quiet_taken(side: side_t; stage: 1..2; index: 0..CHANNEL-1);
begin
  if quiet_stage[side] = stage & index < quiet_flits[side] then
    quiet_flits[side] := quiet_flits[side] - 1;
  end;
end;

-- End A

function a_live(vc: vc_t; seq: seq_t): boolean;
var start: seq_t;
begin
  if a_replay != REPLAY_NONE then
    start := a_replay_from[vc];
  else
    start := a_acked[vc];
  end;
  return seq_diff(seq, start) < seq_diff(a_sent_seq[vc], start);
end;

-- Freed replay entries are undefined so that they do not split states.
procedure a_tidy();
begin
  for vc: vc_t do
    for seq: seq_t do
      if !a_live(vc, seq) then
        undefine a_replay_buffer[vc][seq];
      end;
    end;
  end;
  if a_replay = REPLAY_NONE then
    undefine a_replay_from;
    undefine a_replay_pointer;
  end;
  if !a_current then
    undefine a_current_vc;
    undefine a_current_id;
    undefine a_current_left;
  end;
end;

procedure a_clear();
begin
  for vc: vc_t do
    a_sent_seq[vc] := 0;
    a_acked[vc] := 0;
    a_sent[vc] := 0;
    a_freed[vc] := 0;
  end;
  a_current := false;
  a_replay := REPLAY_NONE;
  a_tidy();
  g_disturbed := true;
end;

function a_first_vc(): vc_t;
begin
  if a_current then
    return other_vc(a_current_vc);
  end;
  return 0;
end;

-- Skip replay phases that have no flits left.
procedure a_replay_settle();
begin
  if a_replay = REPLAY_FIRST & a_replay_pointer = a_sent_seq[a_first_vc()] then
    a_replay := REPLAY_SECOND;
    a_replay_pointer := a_replay_from[other_vc(a_first_vc())];
  end;
  if a_replay = REPLAY_SECOND & a_replay_pointer = a_sent_seq[other_vc(a_first_vc())] then
    a_replay := REPLAY_NONE;
  end;
end;

procedure a_start_replay();
begin
  a_replay := REPLAY_HEAD;
  for vc: vc_t do
    a_replay_from[vc] := a_acked[vc];
  end;
  undefine a_replay_pointer;
end;

procedure a_take_ack(flit: flit_t);
begin
  for vc: vc_t do
    assert seq_diff(flit.expected[vc], a_acked[vc]) <= seq_diff(a_sent_seq[vc], a_acked[vc])
      "ACK beyond the flits sent";
    a_acked[vc] := flit.expected[vc];
    assert count_diff(flit.freed[vc], a_freed[vc]) <= count_diff(a_sent[vc], a_freed[vc])
      "freed count beyond the flits sent";
    a_freed[vc] := flit.freed[vc];
  end;
  if flit.nak then
    a_start_replay();
  end;
end;

procedure a_restart();
begin
  assert g_restarts[SIDE_A] < g_resets[SIDE_B] "end A restarts without a reset of end B";
  g_restarts[SIDE_A] := g_restarts[SIDE_A] + 1;
  a_clear();
  a_link := INIT;
  a_seen := true;
end;

procedure a_receive(flit: flit_t);
begin
  if flit.bad then
    return;
  end;
  if flit.kind != IDLE & flit.kind != INIT_FLIT & flit.kind != ACK then
    error "A receives a flit that B never sends";
  end;
  if a_link = INIT then
    if quiet_stage[SIDE_A] != 0 then
      return;
    end;
    if flit.kind = INIT_FLIT then
      a_seen := true;
      if flit.seen then
        a_link := ACTIVE;
      end;
    elsif a_seen then
      a_link := ACTIVE;
      if flit.kind = ACK then
        a_take_ack(flit);
      end;
    end;
  else
    if flit.kind = INIT_FLIT then
      if !flit.seen then
        a_restart();
      end;
    elsif flit.kind = ACK then
      a_take_ack(flit);
    end;
  end;
end;

procedure a_send_stored(vc: vc_t; seq: seq_t);
var flit: flit_t;
begin
  undefine flit;
  flit.bad := false;
  flit.vc := vc;
  flit.id := a_replay_buffer[vc][seq].id;
  flit.seq := seq;
  if a_replay_buffer[vc][seq].header then
    flit.kind := HEADER;
  else
    flit.kind := PAYLOAD;
  end;
  push(a_to_b, flit);
end;

procedure a_store(vc: vc_t; id: id_t; header: boolean);
begin
  a_replay_buffer[vc][a_sent_seq[vc]].id := id;
  a_replay_buffer[vc][a_sent_seq[vc]].header := header;
  a_send_stored(vc, a_sent_seq[vc]);
  a_sent_seq[vc] := seq_add(a_sent_seq[vc], 1);
end;

function a_can_start(vc: vc_t): boolean;
var flits: 1..FIRST_PAYLOAD+1;
begin
  if a_next_id[vc] = PACKETS then
    return false;
  end;
  flits := payload_flits(vc, a_next_id[vc]) + 1;
  return RX_BUFFER - count_diff(a_sent[vc], a_freed[vc]) >= flits
       & seq_diff(a_sent_seq[vc], a_acked[vc]) + flits <= REPLAY_SPACE;
end;

-- End B

procedure b_error_event();
begin
  if !b_error then
    b_error := true;
    b_nak_pending := true;
  end;
end;

procedure b_end_packet();
begin
  b_in_packet := false;
  undefine b_packet_good;
  undefine b_packet_vc;
  undefine b_packet_seq;
  undefine b_packet_id;
  undefine b_packet_left;
end;

procedure b_clear();
begin
  for vc: vc_t do
    b_expected[vc] := 0;
    b_freed[vc] := 0;
    b_held[vc] := 0;
  end;
  b_error := false;
  b_nak_pending := false;
  b_ack_due := false;
  b_end_packet();
  g_disturbed := true;
end;

procedure b_restart();
begin
  assert g_restarts[SIDE_B] < g_resets[SIDE_A] "end B restarts without a reset of end A";
  g_restarts[SIDE_B] := g_restarts[SIDE_B] + 1;
  b_clear();
  b_link := INIT;
  b_seen := true;
end;

procedure b_accept(vc: vc_t; id: id_t);
var flits: 1..FIRST_PAYLOAD+1;
begin
  flits := payload_flits(vc, id) + 1;
  assert b_held[vc] + flits <= RX_BUFFER "receive buffer overrun";
  assert id >= g_next_id[vc] "packet delivered twice or out of order";
  assert g_disturbed | id = g_next_id[vc] "packet lost without a reset";
  g_next_id[vc] := id + 1;
  b_held[vc] := b_held[vc] + flits;
  b_expected[vc] := seq_add(b_expected[vc], flits);
  b_ack_due := true;
end;

-- Judge a packet at its last flit.
procedure b_last_flit();
var behind: seq_t;
begin
  if b_link = INIT then
    if !b_packet_good then
      b_end_packet();
      return;
    end;
    b_link := ACTIVE;
  end;
  if b_error then
    b_end_packet();
    return;
  end;
  if !b_packet_good then
    b_end_packet();
    b_error_event();
    return;
  end;
  behind := seq_diff(b_expected[b_packet_vc], b_packet_seq);
  if behind = 0 then
    b_accept(b_packet_vc, b_packet_id);
  elsif behind > REPLAY_SPACE then
    b_error_event();
  end;
  b_end_packet();
end;

procedure b_start_packet(flit: flit_t; good: boolean);
begin
  b_in_packet := true;
  b_packet_good := good;
  if good then
    b_packet_vc := flit.vc;
    b_packet_seq := flit.seq;
    b_packet_id := flit.id;
    b_packet_left := payload_flits(flit.vc, flit.id);
    if b_packet_left = 0 then
      b_last_flit();
    end;
  else
    b_packet_left := 1;
  end;
end;

procedure b_take_control(flit: flit_t);
begin
  if flit.kind = INIT_FLIT then
    if !flit.seen then
      b_restart();
    end;
  elsif flit.kind = REPLAY_START then
    b_error := false;
  elsif flit.kind = HEADER then
    b_start_packet(flit, true);
  elsif flit.kind = ACK then
    error "B receives an ACK, which A never sends";
  end;
end;

-- A corrupted flit, or a payload flit where a header belongs, reads either
-- as a bad control flit (choice 0) or as a header of one payload flit whose
-- LCRC will fail (choice 1).
function b_ambiguous(flit: flit_t): boolean;
begin
  return !b_in_packet
       & flit.kind != LOST
       & (flit.bad | flit.kind = PAYLOAD)
       & (b_link = ACTIVE | b_seen);
end;

procedure b_receive(flit: flit_t; choice: 0..1);
begin
  if quiet_stage[SIDE_B] != 0 then
    return;
  end;

  -- lane loss and realignment
  if flit.kind = LOST then
    b_end_packet();
    if b_link = ACTIVE then
      b_error_event();
    end;
    return;
  end;

  -- payload position
  if REPLAY_START_IN_ERROR & b_error & b_in_packet & flit.kind = REPLAY_START & !flit.bad then
    b_end_packet();
  end;
  if b_in_packet then
    b_packet_left := b_packet_left - 1;
    if b_packet_good then
      if flit.bad | flit.kind != PAYLOAD then
        b_packet_good := false;
      elsif flit.vc != b_packet_vc | flit.id != b_packet_id then
        b_packet_good := false;
      elsif flit.seq != seq_add(b_packet_seq, payload_flits(b_packet_vc, b_packet_id) - b_packet_left) then
        b_packet_good := false;
      end;
    end;
    if b_packet_left = 0 then
      b_last_flit();
    end;
    return;
  end;

  -- header position, misread flits
  if flit.bad | flit.kind = PAYLOAD then
    if b_link = INIT & !b_seen then
      return;
    end;
    if choice = 0 then
      if b_link = ACTIVE then
        b_error_event();
      end;
    else
      b_start_packet(flit, false);
    end;
    return;
  end;

  -- header position, good flits
  if b_link = INIT then
    if flit.kind = INIT_FLIT then
      b_seen := true;
      if flit.seen then
        b_link := ACTIVE;
      end;
    elsif flit.kind = HEADER & b_seen then
      b_start_packet(flit, true);
    elsif b_seen then
      b_link := ACTIVE;
      b_take_control(flit);
    end;
  else
    b_take_control(flit);
  end;
end;

procedure b_send_ack(nak: boolean);
var flit: flit_t;
begin
  undefine flit;
  flit.kind := ACK;
  flit.bad := false;
  flit.nak := nak;
  for vc: vc_t do
    flit.expected[vc] := b_expected[vc];
    flit.freed[vc] := b_freed[vc];
  end;
  push(b_to_a, flit);
  b_ack_due := false;
end;

-- Rules of end A

rule "A sends INIT"
  a_link = INIT & a_to_b.count < CHANNEL & !tail_is_init(a_to_b, a_seen)
==>
begin
  send_init(a_to_b, a_seen);
end;

rule "A sends a replayed flit"
  a_link = ACTIVE & a_replay != REPLAY_NONE & a_to_b.count < CHANNEL
==>
var vc: vc_t;
begin
  if a_replay = REPLAY_HEAD then
    send_control(a_to_b, REPLAY_START);
    a_replay := REPLAY_FIRST;
    a_replay_pointer := a_replay_from[a_first_vc()];
  else
    if a_replay = REPLAY_FIRST then
      vc := a_first_vc();
    else
      vc := other_vc(a_first_vc());
    end;
    a_send_stored(vc, a_replay_pointer);
    a_replay_pointer := seq_add(a_replay_pointer, 1);
  end;
  a_replay_settle();
  a_tidy();
end;

rule "A sends the rest of the packet in progress"
  a_link = ACTIVE & a_replay = REPLAY_NONE & a_current & a_to_b.count < CHANNEL
==>
begin
  a_store(a_current_vc, a_current_id, false);
  a_current_left := a_current_left - 1;
  if a_current_left = 0 then
    a_current := false;
  end;
  a_tidy();
end;

ruleset vc: vc_t do
  rule "A starts a packet"
    a_link = ACTIVE & a_replay = REPLAY_NONE & !a_current
    & a_to_b.count < CHANNEL & a_can_start(vc)
  ==>
  var id: id_t;
  begin
    id := a_next_id[vc];
    a_next_id[vc] := id + 1;
    a_sent[vc] := (a_sent[vc] + payload_flits(vc, id) + 1) % COUNT_MOD;
    a_store(vc, id, true);
    if payload_flits(vc, id) > 0 then
      a_current := true;
      a_current_vc := vc;
      a_current_id := id;
      a_current_left := payload_flits(vc, id);
    end;
    a_tidy();
  end;
end;

rule "A sends IDLE"
  a_link = ACTIVE & a_replay = REPLAY_NONE & !a_current & a_to_b.count = 0
==>
begin
  send_control(a_to_b, IDLE);
end;

rule "A receives"
  b_to_a.count > 0
==>
var flit: flit_t;
begin
  flit := b_to_a.flits[0];
  pop(b_to_a);
  quiet_taken(SIDE_A, 1, 0);
  quiet_taken(SIDE_B, 2, 0);
  a_receive(flit);
  a_tidy();
  quiet_settle();
end;

-- The timer fires only while no flit is in flight, which stands for 512
-- cycles without progress.
rule "A replay timer expires"
  a_link = ACTIVE & a_replay = REPLAY_NONE & a_to_b.count = 0 & b_to_a.count = 0
  & exists vc: vc_t do a_acked[vc] != a_sent_seq[vc] end
==>
begin
  a_start_replay();
end;

rule "A is reset"
  g_resets[SIDE_A] + g_resets[SIDE_B] < RESETS
==>
begin
  g_resets[SIDE_A] := g_resets[SIDE_A] + 1;
  a_clear();
  a_link := INIT;
  a_seen := false;
  quiet_start(SIDE_A, a_to_b);
  quiet_settle();
end;

-- Rules of end B

ruleset choice: 0..1 do
  rule "B receives"
    a_to_b.count > 0 & (choice = 0 | b_ambiguous(a_to_b.flits[0]))
  ==>
  var flit: flit_t;
  begin
    flit := a_to_b.flits[0];
    pop(a_to_b);
    quiet_taken(SIDE_B, 1, 0);
    quiet_taken(SIDE_A, 2, 0);
    b_receive(flit, choice);
    quiet_settle();
  end;
end;

rule "B sends INIT"
  b_link = INIT & b_to_a.count < CHANNEL & !tail_is_init(b_to_a, b_seen)
==>
begin
  send_init(b_to_a, b_seen);
end;

rule "B sends NAK"
  b_link = ACTIVE & b_nak_pending & b_to_a.count < CHANNEL
==>
begin
  b_send_ack(true);
  b_nak_pending := false;
end;

rule "B sends ACK"
  b_link = ACTIVE & !b_nak_pending & b_ack_due & b_to_a.count < CHANNEL
==>
begin
  b_send_ack(false);
end;

rule "B sends IDLE"
  b_link = ACTIVE & !b_nak_pending & !b_ack_due & b_to_a.count = 0
==>
begin
  send_control(b_to_a, IDLE);
end;

-- The refresh stands for an ACK sent between packets once a fixed time has
-- passed since the last ACK, whether or not its values changed.
rule "B refreshes its ACK"
  ACK_REFRESH & b_link = ACTIVE & !b_nak_pending & !b_ack_due & b_to_a.count = 0
==>
begin
  b_send_ack(false);
end;

ruleset vc: vc_t do
  rule "B frees a flit"
    b_held[vc] > 0
  ==>
  begin
    b_held[vc] := b_held[vc] - 1;
    b_freed[vc] := (b_freed[vc] + 1) % COUNT_MOD;
    b_ack_due := true;
  end;
end;

rule "B is reset"
  g_resets[SIDE_A] + g_resets[SIDE_B] < RESETS
==>
begin
  g_resets[SIDE_B] := g_resets[SIDE_B] + 1;
  b_clear();
  b_link := INIT;
  b_seen := false;
  quiet_start(SIDE_B, b_to_a);
  quiet_settle();
end;

-- Faults in the channels

ruleset index: 0..CHANNEL-1 do
  rule "flit from A lost with a lane"
    g_faults < FAULTS & index < a_to_b.count & a_to_b.flits[index].kind != LOST
  ==>
  begin
    g_faults := g_faults + 1;
    undefine a_to_b.flits[index];
    a_to_b.flits[index].kind := LOST;
    a_to_b.flits[index].bad := false;
  end;

  rule "flit from A corrupted"
    g_faults < FAULTS & index < a_to_b.count
    & a_to_b.flits[index].kind != LOST & !a_to_b.flits[index].bad
  ==>
  begin
    g_faults := g_faults + 1;
    a_to_b.flits[index].bad := true;
  end;

  rule "flit from B lost or corrupted"
    g_faults < FAULTS & index < b_to_a.count
  ==>
  begin
    g_faults := g_faults + 1;
    quiet_taken(SIDE_A, 1, index);
    quiet_taken(SIDE_B, 2, index);
    remove(b_to_a, index);
    quiet_settle();
  end;
end;

startstate
begin
  undefine a_replay_buffer;
  undefine a_to_b;
  undefine b_to_a;
  a_to_b.count := 0;
  b_to_a.count := 0;
  for vc: vc_t do
    a_next_id[vc] := 0;
    g_next_id[vc] := 0;
  end;
  a_link := INIT;
  a_seen := false;
  a_clear();
  b_link := INIT;
  b_seen := false;
  b_clear();
  g_disturbed := false;
  g_faults := 0;
  for side: side_t do
    g_resets[side] := 0;
    g_restarts[side] := 0;
    quiet_stage[side] := 0;
    quiet_flits[side] := 0;
  end;
end;

-- Properties

invariant "credits within the receive buffer"
  forall vc: vc_t do
    count_diff(a_sent[vc], a_freed[vc]) <= RX_BUFFER
  end;

invariant "unacknowledged flits within the replay space"
  forall vc: vc_t do
    seq_diff(a_sent_seq[vc], a_acked[vc]) <= REPLAY_SPACE
  end;

invariant "credits match the receive buffer"
  (a_link = ACTIVE & b_link = ACTIVE & !g_disturbed) ->
  forall vc: vc_t do
    count_diff(a_sent[vc], a_freed[vc]) >= b_held[vc]
  end;

liveness "all packets delivered, acknowledged and freed"
  a_link = ACTIVE & b_link = ACTIVE & a_replay = REPLAY_NONE & !a_current
  & forall vc: vc_t do
      a_next_id[vc] = PACKETS
      & a_acked[vc] = a_sent_seq[vc]
      & a_freed[vc] = a_sent[vc]
      & b_held[vc] = 0
      & (g_disturbed | g_next_id[vc] = PACKETS)
    end;
