#!/usr/bin/env python3
# Ascella-LL link layer reference model

import argparse
import random
import sys
import traceback
from collections import deque

MASK16 = (1 << 16) - 1
MASK31 = (1 << 31) - 1
MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

# Lane words
MARKER = 0x4B1EA5C3
SKIP = 0x1C1C1C1C
FRAME_WORDS = 1024
LANES = 4
LANE_SEEDS = (0x12345678, 0x13355779, 0x1436587A, 0x1537597B)
SCRAMBLER_TAPS = (30, 27)

# CRCs
LCRC_POLY = 0x04C11DB7
ECRC_POLY = 0x1EDC6F41
CONTROL_POLY = 0x1021

# Flit types
TYPE_IDLE = 0
TYPE_INIT = 1
TYPE_ACK = 2
TYPE_REPLAY_START = 3
TYPE_HEADER = 8
CONTROL_TYPES = (TYPE_IDLE, TYPE_INIT, TYPE_ACK, TYPE_REPLAY_START)

# Transaction kinds and status
KIND_READ = 0
KIND_WRITE = 1
KIND_COMPLETION = 2
STATUS_GOOD = 0
STATUS_TIMEOUT = 1
STATUS_ERROR = 2

# Link sizes
SEQ_MOD = 512
COUNT_MOD = 1 << 16
RX_BUFFER_FLITS = 512
REPLAY_FLITS = 256
DUPLICATE_WINDOW = 256
STAGING_FLITS = 8
ELIGIBLE_DELAY = 6
ACK_INTERVAL = 16
REPLAY_TIMEOUT = 512
MAX_PAYLOAD = 4

# Tag table
TAGS = 256
GENERATION_MOD = 256
REISSUE_TIMEOUT = 1024
RETRY_LIMIT = 2
COMPLETION_LIFETIME = 2048


# Bit fields

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def with_field(value, high, low, content):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | ((content << low) & mask)


def bits_mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


# CRC engine

def crc_bits(crc, width, poly, value, count):
    top = width - 1
    mask = (1 << width) - 1
    for bit in range(count - 1, -1, -1):
        feedback = ((crc >> top) ^ (value >> bit)) & 1
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


CRC_TABLES = {}


def crc_table(width, poly):
    if (width, poly) not in CRC_TABLES:
        CRC_TABLES[(width, poly)] = [crc_bits(byte << (width - 8), width, poly, 0, 8) for byte in range(256)]
    return CRC_TABLES[(width, poly)]


# Compute eight bits per step to keep the link runs fast. The self-test holds
# this form to the bit-serial definition above.
def crc_flit(crc, width, poly, value, count=128):
    table = crc_table(width, poly)
    mask = (1 << width) - 1
    shift = width - 8
    for low in range(count - 8, -8, -8):
        crc = ((crc << 8) & mask) ^ table[((crc >> shift) ^ (value >> low)) & 0xFF]
    return crc


def crc_bytes(data, width, poly, initial):
    crc = initial
    for byte in data:
        crc = crc_bits(crc, width, poly, byte, 8)
    return crc


def lcrc(header, payloads=()):
    crc = crc_flit(MASK32, 32, LCRC_POLY, header & ~bits_mask(103, 40))
    for flit in payloads:
        crc = crc_flit(crc, 32, LCRC_POLY, flit)
    return crc


def ecrc(header, payloads=()):
    crc = crc_flit(MASK32, 32, ECRC_POLY, header & bits_mask(39, 0))
    for flit in payloads:
        crc = crc_flit(crc, 32, ECRC_POLY, flit)
    return crc


def control_crc(flit):
    return crc_flit(MASK16, 16, CONTROL_POLY, (flit >> 16) & ((1 << 112) - 1), 112)


# Scrambler

class Scrambler:
    def __init__(self, seed):
        self.seed = seed & MASK31
        self.state = self.seed

    def reseed(self):
        self.state = self.seed

    def key_word(self):
        key = 0
        for bit in range(32):
            key_bit = ((self.state >> SCRAMBLER_TAPS[0]) ^ (self.state >> SCRAMBLER_TAPS[1])) & 1
            self.state = ((self.state << 1) | key_bit) & MASK31
            key |= key_bit << bit
        return key

    def apply(self, word):
        return word ^ self.key_word()


def key_stream(lane, count):
    scrambler = Scrambler(LANE_SEEDS[lane])
    return [scrambler.key_word() for _ in range(count)]


# Lane transmit

def lane_streams(flits, position=0):
    lanes = [[] for _ in range(LANES)]
    scramblers = [Scrambler(seed) for seed in LANE_SEEDS]
    index = 0
    while index < len(flits):
        if position == 0:
            for lane in range(LANES):
                scramblers[lane].reseed()
                lanes[lane].append(MARKER)
        elif position < 3:
            for lane in range(LANES):
                lanes[lane].append(SKIP)
        else:
            flit = flits[index]
            index += 1
            for lane in range(LANES):
                lanes[lane].append(scramblers[lane].apply(field(flit, 32 * lane + 31, 32 * lane)))
        position = (position + 1) % FRAME_WORDS
    return lanes


# Lane receive

WORD_DATA = "data"
WORD_MARKER = "marker"
WORD_SKIP = "skip"


class LaneReceiver:
    def __init__(self, lane):
        self.scrambler = Scrambler(LANE_SEEDS[lane])
        self.locked = False
        self.searching = True
        self.position = 0
        self.misses = 0

    def push(self, word):
        if not self.locked:
            return self.search(word)
        return self.locked_word(word)

    def search(self, word):
        if self.searching:
            if word == MARKER:
                self.searching = False
                self.position = 1
            return None
        if self.position < FRAME_WORDS:
            self.position += 1
            return None
        if word != MARKER:
            self.searching = True
            return None
        self.locked = True
        self.misses = 0
        self.position = 0
        return self.locked_word(word)

    def locked_word(self, word):
        position = self.position
        self.position = (self.position + 1) % FRAME_WORDS
        if position == 0:
            if word == MARKER:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == 2:
                    self.locked = False
                    self.searching = True
                    return None
            self.scrambler.reseed()
            return (WORD_MARKER, word)
        if position < 3:
            return (WORD_SKIP, word)
        return (WORD_DATA, self.scrambler.apply(word))


def deskew(lane_words):
    fifos = [deque(word for word in words if word is not None and word[0] != WORD_SKIP)
             for words in lane_words]
    aligned = False
    flits = []
    while all(fifos):
        heads = [fifo[0][0] for fifo in fifos]
        if not aligned:
            if all(head == WORD_MARKER for head in heads):
                aligned = True
                for fifo in fifos:
                    fifo.popleft()
                continue
            for fifo in fifos:
                if fifo[0][0] != WORD_MARKER:
                    fifo.popleft()
            continue
        words = [fifo.popleft() for fifo in fifos]
        if all(word[0] == WORD_DATA for word in words):
            flit = 0
            for lane, word in enumerate(words):
                flit |= word[1] << (32 * lane)
            flits.append(flit)
        elif any(word[0] == WORD_DATA for word in words):
            aligned = False
    return flits


def receive_lanes(lanes):
    outputs = []
    for lane, words in enumerate(lanes):
        receiver = LaneReceiver(lane)
        outputs.append([receiver.push(word) for word in words])
    return deskew(outputs)


# Transaction header

def transaction_header(tag, generation=0, kind=KIND_READ, status=STATUS_GOOD, upper=0):
    return ((upper & 0xFFFFF) << 20) | ((status & 3) << 18) | ((kind & 3) << 16) \
        | ((generation & 0xFF) << 8) | (tag & 0xFF)


def decode_transaction(value):
    return {
        "tag": field(value, 7, 0),
        "generation": field(value, 15, 8),
        "kind": field(value, 17, 16),
        "status": field(value, 19, 18),
        "upper": field(value, 39, 20),
    }


# Header and control flits

def header_flit(vc, length, seq, transaction, payloads=()):
    assert 0 <= length <= MAX_PAYLOAD and len(payloads) == length
    flit = (TYPE_HEADER << 124) | ((vc & 1) << 123) | (length << 120) | ((seq % SEQ_MOD) << 111)
    flit |= transaction & bits_mask(39, 0)
    flit = with_field(flit, 103, 72, lcrc(flit, payloads))
    flit = with_field(flit, 71, 40, ecrc(flit, payloads))
    return flit


def control_flit(kind, nak=False, seen=False, expected=(0, 0), freed=(0, 0)):
    flit = kind << 124
    if kind == TYPE_ACK:
        flit |= (int(nak) << 123) | ((expected[0] % SEQ_MOD) << 112) | ((expected[1] % SEQ_MOD) << 96)
        flit |= ((freed[0] & MASK16) << 80) | ((freed[1] & MASK16) << 64)
    if kind == TYPE_INIT:
        flit |= int(seen) << 122
    return flit | control_crc(flit)


def ack_flit(expected, freed, nak=False):
    return control_flit(TYPE_ACK, nak=nak, expected=expected, freed=freed)


def decode_flit(flit):
    kind = field(flit, 127, 124)
    if kind == TYPE_HEADER:
        return {
            "type": kind,
            "vc": field(flit, 123, 123),
            "length": field(flit, 122, 120),
            "seq": field(flit, 119, 111),
            "lcrc": field(flit, 103, 72),
            "ecrc": field(flit, 71, 40),
            "transaction": field(flit, 39, 0),
        }
    if kind in CONTROL_TYPES:
        return {
            "type": kind,
            "nak": bool(field(flit, 123, 123)) and kind == TYPE_ACK,
            "seen": bool(field(flit, 122, 122)) and kind == TYPE_INIT,
            "expected": (field(flit, 120, 112), field(flit, 104, 96)),
            "freed": (field(flit, 95, 80), field(flit, 79, 64)),
            "crc_good": control_crc(flit) == field(flit, 15, 0),
        }
    return {"type": kind}


# Receiver verdict at the last flit of a packet

VERDICT_DISCARD = "discard"
VERDICT_ERROR = "error"
VERDICT_ACCEPT = "accept"
VERDICT_DUPLICATE = "duplicate"


def packet_verdict(expected, seq, lcrc_good, error_state):
    if error_state:
        return VERDICT_DISCARD
    if not lcrc_good:
        return VERDICT_ERROR
    behind = (expected - seq) % SEQ_MOD
    if behind == 0:
        return VERDICT_ACCEPT
    if behind <= DUPLICATE_WINDOW:
        return VERDICT_DUPLICATE
    return VERDICT_ERROR


# Credit and replay space

def may_send(flits, sent, freed, sent_seq, acked):
    credit = (freed + RX_BUFFER_FLITS - sent) % COUNT_MOD >= flits
    space = (sent_seq - acked) % SEQ_MOD + flits <= REPLAY_FLITS
    return credit and space


def replay_order(acked, sent_seq, cut_vc=None):
    first = 0 if cut_vc is None else 1 - cut_vc
    order = []
    for vc in (first, 1 - first):
        seq = acked[vc]
        while seq != sent_seq[vc]:
            order.append((vc, seq))
            seq = (seq + 1) % SEQ_MOD
    return order


# Request tags

class TagTable:
    def __init__(self, reissue_timeout=REISSUE_TIMEOUT, retry_limit=RETRY_LIMIT):
        self.reissue_timeout = reissue_timeout
        self.retry_limit = retry_limit
        self.valid = [False] * TAGS
        self.generation = [0] * TAGS
        self.entry = [None] * TAGS
        self.header = [None] * TAGS
        self.duplicates = 0
        self.reissues = 0
        self.timeouts = 0

    def allocate(self, transaction, vc, payload, now):
        tag = field(transaction, 7, 0)
        if self.valid[tag]:
            raise ValueError("tag %d reused while outstanding" % tag)
        self.generation[tag] = (self.generation[tag] + 1) % GENERATION_MOD
        transaction = with_field(transaction, 15, 8, self.generation[tag])
        self.header[tag] = transaction
        self.entry[tag] = {"deadline": now + self.reissue_timeout, "retries": 0, "vc": vc,
                           "payload": payload}
        self.valid[tag] = True
        return transaction

    def complete(self, transaction):
        tag = field(transaction, 7, 0)
        if self.valid[tag] and self.generation[tag] == field(transaction, 15, 8):
            self.valid[tag] = False
            return True
        self.duplicates += 1
        return False

    def scan(self, now):
        tag = now % TAGS
        if not self.valid[tag] or now <= self.entry[tag]["deadline"]:
            return None
        entry = self.entry[tag]
        is_read = field(self.header[tag], 17, 16) == KIND_READ
        if is_read and not entry["payload"] and entry["retries"] < self.retry_limit:
            entry["deadline"] = now + self.reissue_timeout
            entry["retries"] += 1
            self.reissues += 1
            return ("reissue", entry["vc"], self.header[tag])
        self.valid[tag] = False
        self.timeouts += 1
        return ("timeout", entry["vc"], timeout_completion(self.header[tag]))

    def outstanding(self):
        return sum(self.valid)


def timeout_completion(request):
    return transaction_header(field(request, 7, 0), field(request, 15, 8), KIND_COMPLETION,
                              STATUS_TIMEOUT)


# One end of the link, one flit per cycle each way

LINK_INIT = "INIT"
LINK_ACTIVE = "ACTIVE"
LOST = "lost"


class Packet:
    def __init__(self, vc, transaction, payloads, now, note=None):
        self.vc = vc
        self.transaction = transaction
        self.payloads = list(payloads)
        self.accepted = now
        self.seq = None
        self.flits = None
        self.note = note

    def size(self):
        return len(self.payloads) + 1


class LinkEnd:
    # Rules that the self-test switches off to show the failure without them
    # (ack_refresh None, replay_start_ends_packet False, reset_quiet 0)
    ack_refresh = 256
    replay_start_ends_packet = True
    reset_quiet = 256

    def __init__(self, name, reissue_timeout=REISSUE_TIMEOUT, retry_limit=RETRY_LIMIT):
        self.name = name
        self.reissue_timeout = reissue_timeout
        self.retry_limit = retry_limit
        self.tags = TagTable(reissue_timeout, retry_limit)
        self.hold_until = 0
        self.quiet = 0
        self.counters = {"LCRC_ERRORS": 0, "ECRC_ERRORS": 0, "REPLAYS": 0, "RESTARTS": 0}
        self.delivered = []
        self.pending_reissues = deque()
        self.link = LINK_INIT
        self.seen = False
        self.clear()

    # Clear link state
    def clear(self):
        self.staging = [deque(), deque()]
        self.assign_seq = [0, 0]
        self.sent = [0, 0]
        self.sent_seq = [0, 0]
        self.acked = [0, 0]
        self.freed_by_peer = [0, 0]
        self.replay_buffer = [dict(), dict()]
        self.current = None
        self.current_index = 0
        self.replay = deque()
        self.replay_timer = 0
        self.arbiter_last = 1
        self.expected = [0, 0]
        self.freed = [0, 0]
        self.rx_buffer = [deque(), deque()]
        self.rx_turn = 0
        self.error = False
        self.nak_pending = False
        self.last_ack_values = None
        self.last_ack_cycle = -ACK_INTERVAL
        self.parser = None

    def reset(self, now):
        self.clear()
        self.tags = TagTable(self.reissue_timeout, self.retry_limit)
        self.pending_reissues.clear()
        self.hold_until = now + COMPLETION_LIFETIME
        self.quiet = self.reset_quiet
        self.link = LINK_INIT
        self.seen = False

    # Request intake
    def staged_flits(self, vc):
        return sum(packet.size() for packet in self.staging[vc])

    def stage(self, packet):
        vc = packet.vc
        if self.staged_flits(vc) + packet.size() > STAGING_FLITS:
            return False
        packet.seq = self.assign_seq[vc]
        self.assign_seq[vc] = (self.assign_seq[vc] + packet.size()) % SEQ_MOD
        header = header_flit(vc, len(packet.payloads), packet.seq, packet.transaction, packet.payloads)
        packet.flits = [header] + packet.payloads
        self.staging[vc].append(packet)
        return True

    def request(self, vc, transaction, payloads, now, note=None):
        if now < self.hold_until:
            return None
        vc_free = self.staged_flits(vc) + len(payloads) + 1 <= STAGING_FLITS
        if not vc_free or self.tags.valid[field(transaction, 7, 0)]:
            return None
        transaction = self.tags.allocate(transaction, vc, bool(payloads), now)
        self.stage(Packet(vc, transaction, payloads, now, note))
        return transaction

    def respond(self, vc, transaction, payloads, now, note=None):
        return self.stage(Packet(vc, transaction, payloads, now, note))

    # Receive path
    def ack_values(self):
        return (tuple(self.expected), tuple(self.freed))

    def error_event(self):
        if not self.error:
            self.error = True
            self.nak_pending = True
            self.counters["LCRC_ERRORS"] += 1

    def take_ack(self, info):
        for vc in (0, 1):
            moved = (info["expected"][vc] - self.acked[vc]) % SEQ_MOD
            if moved > (self.sent_seq[vc] - self.acked[vc]) % SEQ_MOD:
                raise AssertionError("%s: ACK beyond the flits sent on VC%d" % (self.name, vc))
            if moved:
                self.replay_timer = 0
            for seq in range(moved):
                self.replay_buffer[vc].pop((self.acked[vc] + seq) % SEQ_MOD, None)
            self.acked[vc] = info["expected"][vc]
            self.freed_by_peer[vc] = info["freed"][vc]
        if info["nak"]:
            self.start_replay()

    def restart(self):
        self.counters["RESTARTS"] += 1
        self.clear()
        self.link = LINK_INIT
        self.seen = True

    def handle_control(self, info):
        kind = info["type"]
        if self.link == LINK_INIT:
            if kind == TYPE_INIT:
                self.seen = True
                if info["seen"]:
                    self.link = LINK_ACTIVE
                return
            if not self.seen:
                return
            self.link = LINK_ACTIVE
        if kind == TYPE_INIT:
            if not info["seen"]:
                self.restart()
        elif kind == TYPE_ACK:
            self.take_ack(info)
        elif kind == TYPE_REPLAY_START:
            self.error = False

    def bad_flit(self):
        if self.link == LINK_ACTIVE:
            self.error_event()

    def judge(self, parser):
        header = parser["flits"][0]
        info = decode_flit(header)
        lcrc_good = lcrc(header, parser["flits"][1:]) == info["lcrc"]
        if self.link == LINK_INIT:
            if not (self.seen and lcrc_good):
                return
            self.link = LINK_ACTIVE
        vc = info["vc"]
        verdict = packet_verdict(self.expected[vc], info["seq"], lcrc_good, self.error)
        if verdict == VERDICT_ERROR:
            self.error_event()
        if verdict != VERDICT_ACCEPT:
            return
        drop = ecrc(header, parser["flits"][1:]) != info["ecrc"]
        if drop:
            self.counters["ECRC_ERRORS"] += 1
        self.rx_buffer[vc].append((parser["flits"], drop, parser["notes"]))
        self.expected[vc] = (self.expected[vc] + len(parser["flits"])) % SEQ_MOD

    def receive(self, flit, note=None):
        if self.quiet:
            return
        if flit is LOST:
            self.parser = None
            self.bad_flit()
            return
        info = decode_flit(flit)
        is_replay_start = info["type"] == TYPE_REPLAY_START and info["crc_good"]

        # Let a good REPLAY_START in the error state end a cut packet
        if self.parser is not None and self.error and is_replay_start and self.replay_start_ends_packet:
            self.parser = None

        if self.parser is not None:
            self.parser["flits"].append(flit)
            self.parser["notes"].append(note)
            if len(self.parser["flits"]) == self.parser["length"] + 1:
                parser = self.parser
                self.parser = None
                self.judge(parser)
            return

        if info["type"] == TYPE_HEADER and info["length"] <= MAX_PAYLOAD:
            self.parser = {"flits": [flit], "notes": [note], "length": info["length"]}
            if info["length"] == 0:
                self.parser = None
                self.judge({"flits": [flit], "notes": [note], "length": 0})
            return
        if info["type"] in CONTROL_TYPES and info["crc_good"]:
            self.handle_control(info)
            return
        self.bad_flit()

    # Response side, one packet per call
    def deliver(self):
        for attempt in range(2):
            vc = self.rx_turn if attempt == 0 else 1 - self.rx_turn
            if not self.rx_buffer[vc]:
                continue
            flits, drop, notes = self.rx_buffer[vc].popleft()
            self.freed[vc] = (self.freed[vc] + len(flits)) % COUNT_MOD
            self.rx_turn = 1 - vc
            transaction = field(flits[0], 39, 0)
            if drop:
                return None
            if field(transaction, 17, 16) == KIND_COMPLETION and not self.tags.complete(transaction):
                return None
            record = (vc, transaction, flits[1:], notes[0][0] if notes[0] else None)
            self.delivered.append(record)
            return record
        return None

    # Tag scanner and reissue
    def scan(self, now):
        action = self.tags.scan(now)
        if action is None:
            return None
        if action[0] == "reissue":
            self.pending_reissues.append(Packet(action[1], action[2], [], now, "reissue"))
            return action
        self.delivered.append((action[1], action[2], [], "timeout"))
        return action

    # Transmit path
    def start_replay(self):
        self.counters["REPLAYS"] += 1
        self.replay_timer = 0
        cut_vc = self.current.vc if self.current is not None else None
        self.replay = deque([(control_flit(TYPE_REPLAY_START), None)])
        for vc, seq in replay_order(self.acked, self.sent_seq, cut_vc):
            self.replay.append(self.replay_buffer[vc][seq])

    def make_ack(self, now, nak):
        values = self.ack_values()
        self.last_ack_values = values
        self.last_ack_cycle = now
        if nak:
            self.nak_pending = False
        return (ack_flit(self.expected, self.freed, nak), None)

    def eligible(self, vc, now):
        if not self.staging[vc]:
            return False
        packet = self.staging[vc][0]
        if now - packet.accepted < ELIGIBLE_DELAY:
            return False
        return may_send(packet.size(), self.sent[vc], self.freed_by_peer[vc], self.sent_seq[vc],
                        self.acked[vc])

    def send_new(self, vc):
        packet = self.current
        flit = packet.flits[self.current_index]
        seq = (packet.seq + self.current_index) % SEQ_MOD
        if seq != self.sent_seq[vc]:
            raise AssertionError("%s: VC%d sends %d, expected %d" % (self.name, vc, seq, self.sent_seq[vc]))
        entry = (flit, (packet.note, self.current_index))
        self.replay_buffer[vc][seq] = entry
        self.sent_seq[vc] = (seq + 1) % SEQ_MOD
        self.current_index += 1
        if self.current_index == len(packet.flits):
            self.current = None
        return entry

    def transmit(self, now):
        if self.quiet:
            self.quiet -= 1
        if self.link == LINK_INIT:
            return (control_flit(TYPE_INIT, seen=self.seen), None)

        # Run the replay timer
        unacked = any(self.acked[vc] != self.sent_seq[vc] for vc in (0, 1))
        if unacked and not self.replay:
            self.replay_timer += 1
            if self.replay_timer >= REPLAY_TIMEOUT:
                self.start_replay()
        elif not unacked:
            self.replay_timer = 0

        if self.replay:
            return self.replay.popleft()

        ack_changed = self.ack_values() != self.last_ack_values
        if self.current is None:
            if self.nak_pending:
                return self.make_ack(now, True)
            if ack_changed and now - self.last_ack_cycle >= ACK_INTERVAL:
                return self.make_ack(now, False)
            if self.ack_refresh is not None and now - self.last_ack_cycle >= self.ack_refresh:
                return self.make_ack(now, False)
        if self.current is not None:
            return self.send_new(self.current.vc)

        # Pick a new packet, alternating when both VCs can send
        ready = [vc for vc in (0, 1) if self.eligible(vc, now)]
        if ready:
            vc = ready[0] if len(ready) == 1 else 1 - self.arbiter_last
            self.arbiter_last = vc
            self.current = self.staging[vc].popleft()
            self.current_index = 0
            self.sent[vc] = (self.sent[vc] + self.current.size()) % COUNT_MOD
            return self.send_new(vc)

        if ack_changed:
            return self.make_ack(now, False)
        return (control_flit(TYPE_IDLE), None)

    def drain_reissues(self):
        while self.pending_reissues:
            packet = self.pending_reissues[0]
            if not self.stage(packet):
                return
            self.pending_reissues.popleft()

    def idle(self):
        empty = not any(self.staging) and self.current is None and not self.replay
        acked = all(self.acked[vc] == self.sent_seq[vc] for vc in (0, 1))
        return self.link == LINK_ACTIVE and empty and acked and not any(self.rx_buffer)


# Self-test

class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, condition, text):
        self.count += 1
        if not condition:
            self.failures += 1
            print("  FAIL %s" % text)


def test_crc_engine(check):
    message = b"123456789"
    check.expect(crc_bytes(message, 32, LCRC_POLY, MASK32) == 0x0376E6E7,
                 "32-bit engine against the catalogue check value of CRC-32/MPEG-2")
    check.expect(crc_bytes(message, 16, CONTROL_POLY, MASK16) == 0x29B1,
                 "16-bit engine against the catalogue check value of CRC-16/IBM-3740")
    bits = int.from_bytes(message, "big")
    check.expect(crc_bits(MASK32, 32, LCRC_POLY, bits, 72) == 0x0376E6E7,
                 "bit-serial form over 72 bits")
    rng = random.Random(3)
    same = True
    for _ in range(200):
        flit = rng.getrandbits(128)
        start = rng.getrandbits(32)
        same = same and crc_flit(start, 32, ECRC_POLY, flit) == crc_bits(start, 32, ECRC_POLY, flit, 128)
        same = same and crc_flit(start & MASK16, 16, CONTROL_POLY, flit >> 16, 112) \
            == crc_bits(start & MASK16, 16, CONTROL_POLY, flit >> 16, 112)
    check.expect(same, "table form equals the bit-serial form")


def test_scrambler(check):
    for lane in range(LANES):
        scrambler = Scrambler(LANE_SEEDS[lane])
        keys = [scrambler.key_word() for _ in range(8)]
        stream = [(word >> bit) & 1 for word in keys for bit in range(32)]
        recurrence = all(stream[n] == stream[n - 31] ^ stream[n - 28] for n in range(31, len(stream)))
        check.expect(recurrence, "lane %d key stream follows x^31 + x^28 + 1" % lane)
        state = LANE_SEEDS[lane]
        first = [(state >> 30 - n) & 1 ^ (state >> 27 - n) & 1 for n in range(3)]
        check.expect(stream[:3] == first, "lane %d first key bits come from the seed taps" % lane)
    firsts = {key_stream(lane, 1)[0] for lane in range(LANES)}
    check.expect(len(firsts) == LANES, "each lane seed gives its own key stream")
    rng = random.Random(7)
    words = [rng.getrandbits(32) for _ in range(64)]
    scrambler = Scrambler(LANE_SEEDS[2])
    descrambler = Scrambler(LANE_SEEDS[2])
    check.expect([descrambler.apply(scrambler.apply(word)) for word in words] == words,
                 "descrambler is the scrambler")


def test_formats(check):
    transaction = transaction_header(0x5A, 0x11, KIND_WRITE, STATUS_GOOD, 0xABCDE)
    payloads = [0x0123456789ABCDEF_FEDCBA9876543210, MASK128]
    header = header_flit(1, 2, 300, transaction, payloads)
    info = decode_flit(header)
    check.expect(info["type"] == TYPE_HEADER and info["vc"] == 1 and info["length"] == 2
                 and info["seq"] == 300 and info["transaction"] == transaction,
                 "header fields round trip")
    check.expect(field(header, 110, 104) == 0, "header bits [110:104] are zero")
    check.expect(decode_transaction(transaction) == {"tag": 0x5A, "generation": 0x11, "kind": 1,
                                                     "status": 0, "upper": 0xABCDE},
                 "transaction header round trip")
    check.expect(lcrc(header, payloads) == info["lcrc"], "LCRC ignores both CRC fields")
    check.expect(ecrc(header, payloads) == info["ecrc"], "ECRC ignores the link fields")
    moved = header_flit(0, 2, 17, transaction, payloads)
    check.expect(decode_flit(moved)["ecrc"] == info["ecrc"], "ECRC is the same on another VC and number")
    check.expect(decode_flit(moved)["lcrc"] != info["lcrc"], "LCRC covers VC and sequence number")
    flipped = 0
    for bit in list(range(0, 40)) + list(range(104, 128)):
        flipped += lcrc(header ^ (1 << bit), payloads) != info["lcrc"]
    check.expect(flipped == 64, "LCRC sees every single-bit error of the header")

    ack = ack_flit((511, 3), (0xFFFF, 2), nak=True)
    info = decode_flit(ack)
    check.expect(info["nak"] and info["expected"] == (511, 3) and info["freed"] == (0xFFFF, 2)
                 and info["crc_good"], "ACK fields round trip")
    check.expect(ack & ~(bits_mask(127, 123) | bits_mask(120, 112) | bits_mask(104, 64) | MASK16) == 0,
                 "ACK reserved bits are zero")
    init = control_flit(TYPE_INIT, seen=True)
    check.expect(decode_flit(init)["seen"] and decode_flit(init)["crc_good"], "INIT seen bit")
    detected = all(control_crc(ack ^ (1 << bit)) != field(ack ^ (1 << bit), 15, 0) for bit in range(128))
    check.expect(detected, "control CRC sees every single-bit error")


def test_lanes(check):
    rng = random.Random(11)
    flits = [rng.getrandbits(128) for _ in range(3 * (FRAME_WORDS - 3))]
    lanes = lane_streams(flits)
    check.expect(all(lane[0] == MARKER and lane[1] == SKIP and lane[2] == SKIP for lane in lanes),
                 "word stream starts with marker and two skips")
    check.expect(all(lane[FRAME_WORDS] == MARKER for lane in lanes), "marker every 1,024 words")
    key = key_stream(0, 1)[0]
    check.expect(lanes[0][3] == field(flits[0], 31, 0) ^ key, "lane 0 carries flit bits [31:0]")

    # Skew the lanes and receive them
    skewed = []
    for lane in range(LANES):
        skew = [0, 6, 3, 1][lane]
        skewed.append([rng.getrandbits(32) for _ in range(skew)] + lanes[lane])
    received = receive_lanes(skewed)
    first_locked = FRAME_WORDS - 3
    check.expect(received == flits[first_locked:], "flits survive striping, scrambling and 6 words of skew")

    # Two marker misses drop the lock
    receiver = LaneReceiver(0)
    for word in lanes[0][:FRAME_WORDS + 1]:
        receiver.push(word)
    locked = receiver.locked
    for _ in range(2):
        receiver.push(0)
        for word in lanes[0][FRAME_WORDS + 1:2 * FRAME_WORDS]:
            receiver.push(word)
    check.expect(locked and not receiver.locked, "two missed markers drop marker lock")


def test_rules(check):
    table = [
        (10, 10, True, False, VERDICT_ACCEPT),
        (10, 9, True, False, VERDICT_DUPLICATE),
        (10, (10 - 256) % SEQ_MOD, True, False, VERDICT_DUPLICATE),
        (10, (10 - 257) % SEQ_MOD, True, False, VERDICT_ERROR),
        (10, 11, True, False, VERDICT_ERROR),
        (10, 10, False, False, VERDICT_ERROR),
        (10, 10, True, True, VERDICT_DISCARD),
    ]
    for expected, seq, good, error, verdict in table:
        check.expect(packet_verdict(expected, seq, good, error) == verdict,
                     "expected %d, seq %d, LCRC %s, error %s gives %s" % (expected, seq, good, error, verdict))
    check.expect(may_send(5, 507, 0, 0, 0) and not may_send(6, 507, 0, 0, 0), "credit of 512 flits")
    check.expect(may_send(2, 65535, 1, 511, 511), "credit across the 16-bit wrap")
    check.expect(may_send(1, 255, 255, 255, 0) and not may_send(2, 255, 255, 255, 0),
                 "replay space of 256 flits")
    order = replay_order((5, 3), (7, 5), cut_vc=0)
    check.expect(order == [(1, 3), (1, 4), (0, 5), (0, 6)], "cut VC replayed last")
    order = replay_order((5, 3), (7, 4), cut_vc=None)
    check.expect(order == [(0, 5), (0, 6), (1, 3)], "VC0 first without a cut packet")


def test_cut_replay(check):
    end = LinkEnd("A")
    end.link = LINK_ACTIVE
    end.last_ack_values = end.ack_values()
    end.arbiter_last = 0
    end.request(1, transaction_header(1, kind=KIND_READ), [], 0)
    end.request(0, transaction_header(2, kind=KIND_WRITE), [1, 2, 3, 4], 0)
    sent = [end.transmit(now)[0] for now in range(ELIGIBLE_DELAY, ELIGIBLE_DELAY + 3)]
    check.expect([decode_flit(flit)["type"] for flit in sent[:2]] == [TYPE_HEADER, TYPE_HEADER]
                 and sent[2] == 1, "VC1 header, VC0 header and its first payload flit go out")

    # Send a NAK that acknowledges nothing
    end.receive(ack_flit((0, 0), (0, 0), nak=True))
    replay = [end.transmit(now)[0] for now in range(20, 28)]
    expected = [control_flit(TYPE_REPLAY_START), sent[0], sent[1], 1, 2, 3, 4]
    check.expect(replay[:7] == expected, "REPLAY_START, VC1, cut VC0 packet, then its staged flits")
    check.expect(end.sent_seq == [5, 1] and end.counters["REPLAYS"] == 1, "sequence numbers after the replay")


def test_tags(check):
    tags = TagTable(reissue_timeout=100, retry_limit=2)
    read = tags.allocate(transaction_header(7, kind=KIND_READ), 0, False, 0)
    check.expect(field(read, 15, 8) == 1, "first use of a tag has generation 1")
    check.expect(tags.scan(7) is None and tags.scan(100) is None, "no action before the deadline")
    action = tags.scan(256 + 7)
    check.expect(action is not None and action[0] == "reissue", "read reissued past its deadline")
    action = tags.scan(512 + 7)
    check.expect(action is not None and action[0] == "reissue", "second reissue")
    action = tags.scan(768 + 7)
    check.expect(action is not None and action[0] == "timeout"
                 and decode_transaction(action[2])["status"] == STATUS_TIMEOUT, "read times out at the limit")
    check.expect(not tags.complete(read) and tags.duplicates == 1, "late completion is a duplicate")
    write = tags.allocate(transaction_header(7, kind=KIND_WRITE), 1, True, 1000)
    check.expect(field(write, 15, 8) == 2, "generation advances on reuse")
    action = tags.scan(1280 + 7)
    check.expect(action is not None and action[0] == "timeout" and action[1] == 1, "write never reissued")
    again = tags.allocate(transaction_header(7, kind=KIND_READ), 0, False, 2000)
    completion = with_field(again, 17, 16, KIND_COMPLETION)
    check.expect(tags.complete(completion) and not tags.complete(completion), "one completion per request")
    stale = with_field(completion, 15, 8, 2)
    tags.allocate(transaction_header(7, kind=KIND_READ), 0, False, 2100)
    check.expect(not tags.complete(stale), "completion of an older generation dropped")
    check.expect(tags.reissues == 2 and tags.timeouts == 2, "reissue and timeout counts")


class Traffic:
    def __init__(self, side, rng, rate):
        self.side = side
        self.rng = rng
        self.rate = rate
        self.free_tags = list(range(TAGS))
        self.issued = dict()
        self.answers = deque()
        self.serial = 0
        self.errors = []

    def offer(self, end, now, mimic):
        if not self.free_tags or self.rng.random() >= self.rate:
            return
        rng = self.rng
        tag = self.free_tags[rng.randrange(len(self.free_tags))]
        write = rng.random() < 0.5
        payloads = [rng.getrandbits(128) for _ in range(rng.randint(1, MAX_PAYLOAD))] if write else []
        if mimic and write and self.serial % 50 == 3:
            payloads[0] = control_flit(TYPE_REPLAY_START)
        transaction = transaction_header(tag, 0, KIND_WRITE if write else KIND_READ, 0, self.serial)
        sent = end.request(rng.randrange(2), transaction, payloads, now, ("request", self.side, self.serial))
        if sent is not None:
            self.free_tags.remove(tag)
            self.issued[tag] = sent
            self.serial += 1

    def answer(self, end, now):
        if self.answers and self.answers[0][0] <= now:
            _, vc, transaction, payloads = self.answers[0]
            if end.respond(vc, transaction, payloads, now, ("completion", self.side)):
                self.answers.popleft()

    def completed(self, end, transaction):
        header = decode_transaction(transaction)
        tag = header["tag"]
        issued = self.issued.get(tag)
        if issued is None or field(issued, 15, 8) != header["generation"]:
            self.errors.append("%s: completion for tag %d not outstanding" % (end.name, tag))
            return
        del self.issued[tag]
        self.free_tags.append(tag)

    def forget(self):
        self.free_tags = list(range(TAGS))
        self.issued = dict()


def run_link(seed, cycles, faults, reset_at=None, mimic=False, drain=6000, rate=0.15):
    rng = random.Random(seed)
    ends = [LinkEnd("A"), LinkEnd("B")]
    traffic = [Traffic(0, rng, rate), Traffic(1, rng, rate)]
    latency = 9
    wires = [deque([None] * latency), deque([None] * latency)]

    for now in range(cycles):
        for side in (0, 1):
            end = ends[side]
            if now < cycles - drain:
                traffic[side].offer(end, now, mimic)
            traffic[side].answer(end, now)
            end.drain_reissues()

            # Take a timeout or one received packet
            action = end.scan(now)
            if action is not None and action[0] == "timeout":
                traffic[side].completed(end, action[2])
            record = end.deliver()
            if record is not None:
                vc, transaction, payloads, note = record
                kind = field(transaction, 17, 16)
                if kind == KIND_COMPLETION:
                    traffic[side].completed(end, transaction)
                else:
                    length = rng.randint(1, MAX_PAYLOAD) if kind == KIND_READ else 0
                    completion = with_field(transaction, 17, 16, KIND_COMPLETION)
                    traffic[side].answers.append((now + rng.randint(2, 40), vc, completion,
                                                      [rng.getrandbits(128) for _ in range(length)]))

            wires[side].append(end.transmit(now))

        # Move one flit each way, corrupting or losing some
        for side in (0, 1):
            sent = wires[side].popleft()
            if sent is None:
                continue
            flit, note = sent
            roll = rng.random()
            if roll < faults:
                flit ^= 1 << rng.randrange(128)
            elif roll < faults * 1.3:
                flit = LOST
            ends[1 - side].receive(flit, note)

        if now == reset_at:
            ends[0].reset(now)
            traffic[0].forget()

    return ends, traffic


def report_link(check, ends, traffic, label):
    for side in (0, 1):
        for text in traffic[side].errors[:5]:
            print("  %s" % text)
        check.expect(not traffic[side].errors, "%s: every completion at end %s matches its request"
                     % (label, ends[side].name))
    for end in ends:
        check.expect(end.idle(), "%s: end %s drains and has every flit acknowledged" % (label, end.name))
        credit = all(end.sent[vc] == end.freed_by_peer[vc] for vc in (0, 1))
        check.expect(credit, "%s: end %s credits back to full" % (label, end.name))
        check.expect(end.tags.outstanding() == 0, "%s: end %s has no tag outstanding" % (label, end.name))
        last = [-1, -1]
        order_good = True
        for vc, transaction, payloads, note in end.delivered:
            if isinstance(note, tuple) and note[0] == "request":
                order_good = order_good and note[2] > last[vc]
                last[vc] = note[2]
        check.expect(order_good, "%s: end %s receives each VC in order, once" % (label, end.name))
    print("  %s: %d and %d packets delivered, %d and %d replays, %d and %d NAKs, %d ECRC drops, "
          "%d reissues, %d timeouts" % (
              label, len(ends[0].delivered), len(ends[1].delivered), ends[0].counters["REPLAYS"],
              ends[1].counters["REPLAYS"], ends[0].counters["LCRC_ERRORS"], ends[1].counters["LCRC_ERRORS"],
              ends[0].counters["ECRC_ERRORS"] + ends[1].counters["ECRC_ERRORS"],
              ends[0].tags.reissues + ends[1].tags.reissues, ends[0].tags.timeouts + ends[1].tags.timeouts))


def test_link(check, seed, faults, label, cycles=30000, mimic=False, rate=0.15):
    ends, traffic = run_link(seed, cycles, faults, mimic=mimic, rate=rate)
    report_link(check, ends, traffic, label)
    if faults == 0:
        recovered = sum(end.tags.reissues + end.tags.timeouts + end.tags.duplicates for end in ends)
        check.expect(recovered == 0, "%s: no reissue, timeout or duplicate without faults" % label)


def lost_ack_run(refresh):
    ends = [LinkEnd("A"), LinkEnd("B")]
    for end in ends:
        end.ack_refresh = refresh
    wires = [deque([None] * 9), deque([None] * 9)]
    for now in range(3000):
        if now == 100:
            ends[0].request(0, transaction_header(1, kind=KIND_WRITE), [MASK128], now)
        ends[1].deliver()
        for side in (0, 1):
            wires[side].append(ends[side].transmit(now))
        for side in (0, 1):
            sent = wires[side].popleft()
            if sent is None:
                continue
            if side == 1 and 100 <= now < 200 and field(sent[0], 127, 124) == TYPE_ACK:
                continue
            ends[1 - side].receive(*sent)
    return ends[0]


def test_lost_ack(check):
    as_written = lost_ack_run(None)
    check.expect(as_written.acked[0] != as_written.sent_seq[0] and as_written.counters["REPLAYS"] >= 4,
                 "without ACK refresh a lost ACK leaves the packet unacknowledged and replayed for ever")
    refreshed = lost_ack_run(LinkEnd.ack_refresh)
    check.expect(refreshed.acked[0] == refreshed.sent_seq[0] and refreshed.freed_by_peer[0] == refreshed.sent[0],
                 "with ACK refresh every %d cycles the packet is acknowledged and its credit returned"
                 % LinkEnd.ack_refresh)
    print("  replays without refresh %d, with refresh %d" % (as_written.counters["REPLAYS"],
                                                             refreshed.counters["REPLAYS"]))


def early_reset_run(quiet):
    ends = [LinkEnd("A"), LinkEnd("B")]
    for end in ends:
        end.reset_quiet = quiet
    wires = [deque([None] * 9), deque([None] * 9)]
    reset_at = None
    for now in range(3000):
        if ends[0].link == LINK_ACTIVE and reset_at is None:
            ends[0].request(1, transaction_header(2, kind=KIND_READ), [], now - ELIGIBLE_DELAY)
            reset_at = now + 3
        if now == reset_at:
            ends[0].reset(now)
        for end in ends:
            end.deliver()
        for side in (0, 1):
            wires[side].append(ends[side].transmit(now))
        for side in (0, 1):
            sent = wires[side].popleft()
            if sent is not None:
                ends[1 - side].receive(*sent)
    return ends


def test_early_reset(check):
    try:
        ends = early_reset_run(0)
        failed = not (ends[1].counters["RESTARTS"] == 1 and all(end.idle() for end in ends))
        print("  without quiet time: end B restarts %d times" % ends[1].counters["RESTARTS"])
    except AssertionError as error:
        failed = True
        print("  without quiet time: %s" % error)
    check.expect(failed, "reset of A just after link-up upsets the link without a quiet time")
    ends = early_reset_run(LinkEnd.reset_quiet)
    check.expect(ends[1].counters["RESTARTS"] == 1 and all(end.idle() for end in ends),
                 "with %d quiet cycles end B restarts once and both ends drain" % LinkEnd.reset_quiet)


def test_replay_start_rule(check):
    LinkEnd.replay_start_ends_packet = False
    try:
        ends, traffic = run_link(2, 30000, 0.002)
    finally:
        LinkEnd.replay_start_ends_packet = True
    drained = all(end.idle() for end in ends)
    recovered = sum(end.tags.reissues + end.tags.timeouts for end in ends)
    print("  without the rule: link drained %s, %d reissues and timeouts" % (drained, recovered))
    check.expect(not drained, "without the REPLAY_START rule the link is still in error after the drain")


def test_reset(check):
    ends, traffic = run_link(5, 30000, 0.0, reset_at=8000)
    check.expect(ends[0].counters["RESTARTS"] == 0 and ends[1].counters["RESTARTS"] == 1,
                 "reset of end A gives one restart of end B and none of A")
    report_link(check, ends, traffic, "reset")


def parse_vectors(path):
    vectors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.split()
            vectors.append((number, words[0], [int(word, 16) for word in words[1:]]))
    return vectors


def vector_value(kind, arguments):
    if kind == "lcrc":
        return lcrc(arguments[0], arguments[1:])
    if kind == "ecrc":
        return ecrc(arguments[0], arguments[1:])
    if kind == "control_crc":
        return control_crc(arguments[0])
    if kind == "key":
        return key_stream(arguments[0], arguments[1] + 1)[arguments[1]]
    if kind == "header":
        vc, length, seq, transaction = arguments[:4]
        return header_flit(vc, length, seq, transaction, arguments[4:])
    if kind == "ack":
        return ack_flit(arguments[1:3], arguments[3:5], bool(arguments[0]))
    raise ValueError("unknown vector kind %s" % kind)


def test_vectors(check, path):
    vectors = parse_vectors(path)
    check.expect(len(vectors) > 0, "vector file %s holds vectors" % path)
    for number, kind, values in vectors:
        got = vector_value(kind, values[:-1])
        check.expect(got == values[-1], "%s line %d %s: model gives %x, file %x" % (path, number, kind, got,
                                                                                     values[-1]))


def self_test(vector_files):
    check = Check()
    steps = [
        ("CRC engine", test_crc_engine),
        ("scrambler", test_scrambler),
        ("flit formats and CRC coverage", test_formats),
        ("lane word stream, lock and deskew", test_lanes),
        ("receiver verdicts, credits and replay order", test_rules),
        ("replay with a cut packet", test_cut_replay),
        ("tag table", test_tags),
        ("link without faults", lambda c: test_link(c, 1, 0.0, "clean")),
        ("link with corruption and lane loss", lambda c: test_link(c, 2, 0.002, "faults")),
        ("link with heavy faults", lambda c: test_link(c, 3, 0.01, "heavy", rate=0.05)),
        ("link with payloads like REPLAY_START", lambda c: test_link(c, 4, 0.005, "mimic", mimic=True)),
        ("reset of one end in mid-traffic", test_reset),
        ("lost ACK with and without refresh", test_lost_ack),
        ("cut packets without the REPLAY_START rule", test_replay_start_rule),
        ("reset just after link-up with and without quiet time", test_early_reset),
    ]
    for path in vector_files:
        steps.append(("vector file %s" % path, lambda c, p=path: test_vectors(c, p)))
    for name, step in steps:
        print("self-test: %s" % name)
        before = check.failures
        try:
            step(check)
        except Exception:
            traceback.print_exc()
            check.failures += 1
        print("  %s" % ("ok" if check.failures == before else "failed"))
    print("self-test: %d checks, %d failed" % (check.count, check.failures))
    print("PASS" if check.failures == 0 and check.count > 0 else "FAIL")
    return check.failures == 0 and check.count > 0


# Known-answer vectors

def example_packet():
    transaction = transaction_header(0x2A, 0x01, KIND_WRITE, STATUS_GOOD, 0x12345)
    payloads = [0x00112233445566778899AABBCCDDEEFF, 0xFFEEDDCCBBAA99887766554433221100]
    return transaction, payloads


def print_vectors(key_words):
    print("# Known-answer vectors printed by model/ascella_ll_model.py --vectors")
    print("# Each line: kind, arguments, then the value, all hexadecimal.")
    print()
    print("# key LANE INDEX VALUE: scrambler key of the INDEX-th data word after a marker")
    for lane in range(LANES):
        for index, key in enumerate(key_stream(lane, key_words)):
            print("key %x %x %08x" % (lane, index, key))
    print()
    transaction, payloads = example_packet()
    header = header_flit(0, 2, 0x1FF, transaction, payloads)
    print("# header VC LENGTH SEQ TRANSACTION PAYLOADS... FLIT")
    print("header 0 2 1ff %010x %s %032x" % (transaction, " ".join("%032x" % p for p in payloads), header))
    single = header_flit(1, 0, 0, transaction_header(0xFF, 0xFF, KIND_READ), [])
    print("header 1 0 0 %010x %032x" % (transaction_header(0xFF, 0xFF, KIND_READ), single))
    print()
    print("# lcrc and ecrc HEADER PAYLOADS... CRC")
    print("lcrc %032x %s %08x" % (header, " ".join("%032x" % p for p in payloads), lcrc(header, payloads)))
    print("ecrc %032x %s %08x" % (header, " ".join("%032x" % p for p in payloads), ecrc(header, payloads)))
    print("lcrc %032x %08x" % (single, lcrc(single)))
    print("ecrc %032x %08x" % (single, ecrc(single)))
    print()
    print("# control_crc FLIT CRC (bits [15:0] of the flit are ignored)")
    for kind, seen in ((TYPE_IDLE, False), (TYPE_INIT, False), (TYPE_INIT, True), (TYPE_REPLAY_START, False)):
        flit = control_flit(kind, seen=seen)
        print("control_crc %032x %04x" % (flit, control_crc(flit)))
    print()
    print("# ack NAK EXPECTED0 EXPECTED1 FREED0 FREED1 FLIT")
    for nak, expected, freed in ((0, (0, 0), (0, 0)), (1, (0x1FF, 0x100), (0xFFFF, 0x1234))):
        flit = ack_flit(expected, freed, bool(nak))
        print("ack %x %x %x %x %x %032x" % (nak, expected[0], expected[1], freed[0], freed[1], flit))


def main():
    parser = argparse.ArgumentParser(description="Ascella-LL link layer reference model")
    parser.add_argument("--self-test", action="store_true", help="run the self-test")
    parser.add_argument("--check", action="append", default=[], metavar="FILE",
                        help="also check a vector file in the --vectors format")
    parser.add_argument("--vectors", action="store_true", help="print known-answer vectors")
    parser.add_argument("--key-words", type=int, default=4, help="key words per lane in --vectors")
    parser.add_argument("--crc", nargs="+", metavar="FLIT",
                        help="print LCRC, ECRC and control CRC of a header and payload flits (hex)")
    arguments = parser.parse_args()

    if arguments.vectors:
        print_vectors(arguments.key_words)
    if arguments.crc:
        flits = [int(word, 16) for word in arguments.crc]
        print("LCRC        %08x" % lcrc(flits[0], flits[1:]))
        print("ECRC        %08x" % ecrc(flits[0], flits[1:]))
        print("control CRC %04x" % control_crc(flits[0]))
    if arguments.self_test or arguments.check:
        return 0 if self_test(arguments.check) else 1
    if not (arguments.vectors or arguments.crc):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
