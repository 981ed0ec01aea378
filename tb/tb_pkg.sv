// Testbench package

package tb_pkg;

  // Lane words
  localparam logic [31:0] MARKER = 32'h4B1E_A5C3;
  localparam logic [31:0] SKIP = 32'h1C1C_1C1C;

  // CRC polynomials
  localparam logic [31:0] LCRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] ECRC_POLY = 32'h1EDC_6F41;
  localparam logic [15:0] CONTROL_POLY = 16'h1021;

  // Flit types
  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_INIT = 4'd1;
  localparam logic [3:0] TYPE_ACK = 4'd2;
  localparam logic [3:0] TYPE_REPLAY_START = 4'd3;
  localparam logic [3:0] TYPE_HEADER = 4'd8;

  // Transaction kinds and status
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_REISSUE_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h10;
  localparam logic [7:0] REG_LCRC_ERRORS = 8'h14;
  localparam logic [7:0] REG_ECRC_ERRORS = 8'h18;
  localparam logic [7:0] REG_DUP_COMPLETIONS = 8'h1C;
  localparam logic [7:0] REG_REISSUES = 8'h20;
  localparam logic [7:0] REG_TIMEOUTS = 8'h24;
  localparam logic [7:0] REG_REPLAYS = 8'h28;

  // Scrambler and CRCs by their serial definitions

  function automatic logic [30:0] lane_seed(int lane);
    case (lane)
      0: return 31'h1234_5678;
      1: return 31'h1335_5779;
      2: return 31'h1436_587A;
      default: return 31'h1537_597B;
    endcase
  endfunction

  // Key of one word, and the state 32 steps later
  function automatic logic [31:0] scramble_key(logic [30:0] state);
    logic [31:0] key;
    for (int b = 0; b < 32; b++) begin
      key[b] = state[30] ^ state[27];
      state = {state[29:0], key[b]};
    end
    return key;
  endfunction

  function automatic logic [30:0] scramble_next(logic [30:0] state);
    logic key;
    for (int b = 0; b < 32; b++) begin
      key = state[30] ^ state[27];
      state = {state[29:0], key};
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_flit(logic [31:0] crc, logic [127:0] flit, logic [31:0] poly);
    logic feedback;
    for (int b = 127; b >= 0; b--) begin
      feedback = crc[31] ^ flit[b];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [15:0] control_crc(logic [111:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int b = 111; b >= 0; b--) begin
      feedback = crc[15] ^ bits[b];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ CONTROL_POLY;
    end
    return crc;
  endfunction

  // Packet flits: index 0 is the header, 1 to 4 the payload
  typedef logic [4:0][127:0] packet_t;

  function automatic logic [31:0] packet_lcrc(packet_t packet, int length);
    logic [31:0] crc;
    logic [127:0] header;
    header = packet[0];
    header[103:40] = '0;
    crc = crc32_flit(32'hFFFF_FFFF, header, LCRC_POLY);
    for (int i = 1; i <= length; i++)
      crc = crc32_flit(crc, packet[i], LCRC_POLY);
    return crc;
  endfunction

  function automatic logic [31:0] packet_ecrc(packet_t packet, int length);
    logic [31:0] crc;
    logic [127:0] header;
    header = packet[0];
    header[127:40] = '0;
    crc = crc32_flit(32'hFFFF_FFFF, header, ECRC_POLY);
    for (int i = 1; i <= length; i++)
      crc = crc32_flit(crc, packet[i], ECRC_POLY);
    return crc;
  endfunction

  function automatic packet_t seal_packet(packet_t packet, int length);
    packet[0][103:72] = packet_lcrc(packet, length);
    packet[0][71:40] = packet_ecrc(packet, length);
    return packet;
  endfunction

  // Payload flit that moves the LCRC register from one value to another. Its top word clears the
  // register, because the CRC has no final inversion, and its low word is the target times x^-32
  // modulo the polynomial.
  function automatic logic [127:0] lcrc_closing_flit(logic [31:0] from, logic [31:0] to);
    logic [31:0] low;
    low = to;
    repeat (32)
      low = low[0] ? (((low ^ LCRC_POLY) >> 1) | 32'h8000_0000) : (low >> 1);
    return {from, 64'h0, low};
  endfunction

  function automatic logic [127:0] control_flit(logic [3:0] kind, logic nak, logic seen,
                                                logic [8:0] seq0, logic [8:0] seq1,
                                                logic [15:0] freed0, logic [15:0] freed1);
    logic [127:0] flit;
    flit = '0;
    flit[127:124] = kind;
    flit[123] = nak;
    flit[122] = seen;
    flit[120:112] = seq0;
    flit[104:96] = seq1;
    flit[95:80] = freed0;
    flit[79:64] = freed1;
    flit[15:0] = control_crc(flit[127:16]);
    return flit;
  endfunction

  // A constant, because a call in the transaction layer's packet builder moves its random stream
  localparam logic [127:0] REPLAY_START_FLIT = control_flit(TYPE_REPLAY_START, 0, 0, 0, 0, 0, 0);

  // LCRC of a header followed by a REPLAY_START, as the check of a cut right after that header sees it
  function automatic logic [31:0] cut_check_lcrc(logic [127:0] header);
    packet_t packet;
    packet = '0;
    packet[0] = header;
    packet[1] = REPLAY_START_FLIT;
    return packet_lcrc(packet, 1);
  endfunction

  // Check a control flit's CRC and its zero fields
  function automatic bit control_flit_ok(logic [127:0] flit);
    logic [127:0] mask;
    if (control_crc(flit[127:16]) != flit[15:0])
      return 0;
    mask = '1;
    mask[127:124] = '0;
    mask[15:0] = '0;
    case (flit[127:124])
      TYPE_INIT: mask[122] = 1'b0;
      TYPE_ACK: begin
        mask[123] = 1'b0;
        mask[120:112] = '0;
        mask[104:96] = '0;
        mask[95:64] = '0;
      end
      default: ;
    endcase
    return (flit & mask) == '0;
  endfunction

  function automatic bit is_replay_start(logic [127:0] flit);
    return flit[127:124] == TYPE_REPLAY_START && control_flit_ok(flit);
  endfunction

  function automatic logic [8:0] seq_distance(logic [8:0] from, logic [8:0] to);
    return to - from;
  endfunction

  // Shared bench state

  longint cycle = '0;
  int failures = '0;
  int max_failures = 40;
  string test_name;
  int trace_tag = -1;

  // Track REISSUE_TIMEOUT. A write lands in the core domain before the bus access ends, so for a
  // while after a change either value may have set a deadline, and the earlier deadline is used.
  function automatic void note_reissue_timeout(int value);
    reissue_timeout_before = reissue_timeout;
    reissue_timeout = value;
    reissue_timeout_cycle = cycle;
  endfunction

  function automatic int deadline_timeout();
    if (cycle - reissue_timeout_cycle < 200 && reissue_timeout_before < reissue_timeout)
      return reissue_timeout_before;
    return reissue_timeout;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= max_failures)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Request flits that the block accepted, per VC, in order
  typedef struct {
    logic [127:0] data;
    logic [23:0] sideband;
    longint accept_cycle;
    bit optional;
  } request_flit_t;

  request_flit_t expected_requests[2][$];

  // Request tags as the transaction layer sees them
  typedef struct {
    bit outstanding;
    bit is_write;
    bit vc;
    logic [7:0] generation;
    logic [39:0] header;
    longint accept_cycle;
    longint deadline;
    int timeout;
    int reissues;
    int retry_limit;
    bit seen_on_link;
  } tag_state_t;

  tag_state_t tags[256];

  // The last request of each tag whose completion or timeout was delivered
  tag_state_t retired_tags[256];
  longint retired_cycle[256] = '{default: '0};
  logic [7:0] tag_generation[256] = '{default: '0};

  // Clear the tag records, because a random start fills every variable without an initial value
  function automatic void clear_tag_records();
    tag_state_t empty;
    empty = '{outstanding: 0, is_write: 0, vc: 0, generation: '0, header: '0, accept_cycle: 0, deadline: 0,
              timeout: 0, reissues: 0, retry_limit: 0, seen_on_link: 0};
    foreach (tags[tag]) begin
      tags[tag] = empty;
      retired_tags[tag] = empty;
    end
  endfunction

  // Completions that the partner sent for the first time, per VC
  typedef struct {
    packet_t flits;
    int length;
    logic [8:0] seq;
    logic [7:0] tag;
    logic [7:0] generation;
    bit ecrc_bad;
    bit optional;
    longint sent_cycle;
  } completion_record_t;

  completion_record_t sent_completions[2][$];

  // Register values the bench predicts
  int reissue_timeout = 1024;
  int reissue_timeout_before = 1024;
  longint reissue_timeout_cycle = 0;
  int retry_limit = 2;
  bit retry_limit_uncertain = '0;
  int expected_ecrc_drops = '0;
  int expected_dup_drops = '0;
  int delivered_completions = '0;
  int delivered_timeouts = '0;
  int observed_reissues = '0;
  int observed_block_naks = '0;

  // Link state seen by the partner
  bit partner_active = '0;
  bit partner_rx_locked = '0;
  int partner_restarts = '0;
  int block_restarts = '0;
  int block_init_periods = '0;
  longint block_last_init_cycle = '0;
  bit block_reset_pending = '0;

  // Partner knobs
  bit hold_credit[2] = '{default: '0};
  int credit_release[2] = '{default: '0};
  int read_completion_length = 4;
  int completion_delay = '0;
  int completion_jitter = '0;
  bit completions_enabled = 1;
  int drop_completion_count[256] = '{default: '0};
  int duplicate_completion[256] = '{default: '0};
  bit ecrc_bad_completion[256] = '{default: '0};
  bit error_status_completion[256] = '{default: '0};
  bit partner_ack_in_idle = 1;

  // Read completions whose last two payload flits are a REPLAY_START image and an INIT image with seen
  // clear, in percent, partner flits with one bit flipped on the wire, per thousand, and the partner's
  // REPLAY_START flits with one bit flipped, in percent. A negative read_completion_length gives reads
  // 1 to 4 payload flits at random.
  int image_data_percent = '0;
  int wire_error_per_mille = '0;
  int replay_start_error_percent = '0;

  // One-shot fault requests to the partner transmitter
  bit inject_lcrc_error = '0;
  bit inject_ecrc_error = '0;
  bit inject_control_error = '0;
  bit inject_length_error = '0;
  bit inject_bad_type = '0;
  bit inject_partner_restart = '0;
  int inject_trailing_inits = '0;
  bit inject_sequence_error = '0;

  // The next completion with payload carries a control flit image (a flit type, -1 for none) as its
  // first payload flit, and one bit of one of its flits (0 for the header) is flipped on the wire
  int forge_image = -1;
  bit forge_nak = '0;
  int forge_freed_extra = '0;
  int flip_flit = '0;
  int flip_bit = -1;

  // A second image as payload 2 of the same completion, an offset on the VC0 number of a forged ACK or
  // NAK, and completions with payload to pass over before the forged one
  int forge_second_image = -1;
  int forge_seq_extra = '0;
  int forge_skip = '0;

  // A third image as payload 3. A packet image (TYPE_HEADER) is a header-only completion with the
  // transaction header and VC of the completion that carries it, sealed with good CRCs, and with our
  // block's last acknowledged number on that VC plus forge_packet_seq_extra.
  int forge_third_image = -1;
  int forge_packet_seq_extra = '0;

  // The packet image takes the other VC, with our block's last acknowledged number on it, and a fourth image
  // goes in as payload 4
  bit forge_packet_other_vc = '0;
  int forge_fourth_image = -1;

  // One bit of the next header-only completion flipped on the wire, -1 for none
  int flip_short_bit = -1;

  // The next completion of two or more payload flits ends with a flit that gives it the LCRC of its
  // header and a REPLAY_START alone
  bit forge_cut_lcrc = '0;

  // Cycles without any ACK from the partner once that completion has left
  int forge_ack_silence = '0;

  // Cycles without any ACK from the partner after its next ACK that moves a sequence number
  int silence_after_ack = '0;

  // Scripted flits of the partner. A replay takes the next slot, even inside a packet, and the
  // other steps take the next slot between packets, ahead of ACKs. A scripted NAK carries the
  // numbers of the partner's last ACK, a data packet is the next completion with payload, a short
  // packet the next completion without, a VC0 or VC1 packet the next completion of that VC, and an
  // idle step one IDLE flit.
  localparam int STEP_BAD_CONTROL = 0;
  localparam int STEP_PACKET = 1;
  localparam int STEP_REPLAY = 2;
  localparam int STEP_NAK = 3;
  localparam int STEP_DATA_PACKET = 4;
  localparam int STEP_SHORT_PACKET = 5;
  localparam int STEP_IDLE = 6;
  localparam int STEP_VC0_PACKET = 7;
  localparam int STEP_VC1_PACKET = 8;

  int partner_script[$];

  // Flits that the partner puts on the wire as they are, in consecutive slots from the next slot between
  // packets. They take no sequence number and leave the partner's own state alone.
  logic [127:0] partner_raw_flits[$];

  // Tags of the forged and scripted completions
  int watched_tags[$];
  longint watched_sent_cycle = '0;

  // The partner's receiver does not take our INIT flits, as when its own lanes lock late
  bit partner_deaf = '0;

  // Outside its error state the partner reads a REPLAY_START where payload is due as payload, as the
  // link rules give. Left clear, it takes every such REPLAY_START from our block as a cut.
  bit replay_start_in_payload = '0;

  // Fail on any flit of ours behind the numbers of the partner's last NAK once our block has replayed
  bit nak_floor_watch = '0;

  // Last replay seen from our block: the cut packet (position -1 for none) and flits per VC
  int replay_cut_position = '0;
  bit replay_cut_vc_seen = '0;
  int replay_vc_flits[2] = '{default: '0};

  // One-shot requests to the partner receiver
  bit inject_late_nak = '0;
  bit force_partner_nak = '0;
  bit force_partner_silent_error = '0;

  // The partner's NAK leaves partner_nak_delay cycles after the error, or at partner_nak_release_cycle if
  // that is later, as from a partner with a deeper receive pipeline
  int partner_nak_delay = '0;
  longint partner_nak_release_cycle = '0;
  real partner_nak_release_time = 0.0;
  longint partner_nak_hold = '0;

  // Partner flit accounting for the figures
  longint partner_flits_sent_nonidle = '0;
  longint partner_skip_sets = '0;
  longint partner_data_slots = '0;
  longint block_flits_nonidle = '0;
  longint block_flits_idle = '0;
  longint block_skip_cycles = '0;

  // Cycles of our last 64 IDLE flits, and of the first send of each request header
  longint block_idle_cycles[$];
  longint request_sent_cycle[256] = '{default: '0};

  // NAK timing
  real core_period = 1.0;
  longint last_tx_marker_cycle = -100000;
  real nak_pin_time = 0.0;
  longint nak_word_index = -1;
  bit nak_timing_armed = '0;
  real replay_load_time = 0.0;
  bit replay_load_seen = '0;
  longint replay_load_cycle = '0;

  // First replayed flit of the last replay from our block, and the partner's last ACK that moved a
  // sequence number, by its word index and whether our block then still had flits unacknowledged
  longint replay_first_cycle = '0;
  int replay_first_count = '0;
  longint partner_last_ack_word = -1;
  bit partner_last_ack_open = '0;

  // Replays that the partner started, and the payload flits of its packet in progress that the last one let
  // through before its cut (-1 for a replay between packets)
  int partner_replays = '0;
  int partner_cut_payload = -1;

  // Replays seen on our lanes
  int replays_started_seen = '0;
  longint last_replay_cycle = '0;

  // Relaxed checking across link restarts and resets
  bit relaxed = '0;
  // Our block may replay from an older ACK than the partner's latest, which it ignored in framing doubt
  bit older_replay = '0;

  // Expect our block's next replay from the numbers of the partner's last scripted NAK, which are those of
  // the ACK before it. An ACK that the partner sends after that NAK can arrive once the replay has begun.
  bit replay_from_nak = '0;

  // PHY lane model settings
  real lane_period[4] = '{0.9997, 0.9997, 0.9997, 0.9997};

  // Rated lane-to-lane skew in words (DESKEW_DEPTH minus 2)
  localparam int RATED_SKEW = 2;

  // Cycles from a reissue decision to its header on the lanes, with margin: the header store read,
  // staging's 6-cycle delay, the transmit mux, stripe and output registers, and one skip set
  localparam int REISSUE_FLIGHT = 24;

  // Flits freed from a receive buffer but not yet taken at the response port: the 4-flit output
  // FIFO, the RAM read, the RAM output register, the response register and one cycle of margin
  localparam int RESPONSE_SLACK = 8;
  real lane_phase[4] = '{0.0, 0.0, 0.0, 0.0};
  int lane_skew[4] = '{0, 0, 0, 0};
  real lane_delay[4] = '{0.25, 0.25, 0.25, 0.25};
  bit lane_clock_run[4] = '{1, 1, 1, 1};

  // Hold every lane's word while the block is frozen in shift mode, and step it once per scan_clk
  // edge while scan_clk clocks every domain
  bit phy_hold = '0;
  bit phy_scan_step = '0;

  // Markers to corrupt per lane, one bit per coming marker, lowest bit first
  logic [7:0] marker_corrupt[4] = '{default: '0};
  bit block_active = '0;
  bit ignore_next_block_nak = '0;

  // The partner starts its replay this many cycles after a NAK from our block, 0 for at once
  int nak_answer_delay = '0;

  // The partner holds our next NAK until the packet it is sending has sent this many payload flits, and cuts
  // that packet there, -1 for none
  int nak_cut_after = -1;

  // Directed requests: kind, VC and a tag (or -1 for the next free one)
  typedef struct {
    logic [1:0] kind;
    bit vc;
    int length;
    int tag;
  } directed_request_t;

  directed_request_t directed_requests[$];
  int completion_delay_tag[256] = '{default: '0};

  // Replays counted by the last flit of a 5-flit packet sent before the cut (4 for the whole packet)
  int cut_position_hits[5] = '{default: '0};
  int replay_cut_class = '0;
  longint delivered_flits[2] = '{default: '0};
  bit check_freed_against_delivered = '0;
  int vc_packet_limit[2] = '{-1, -1};
  int vc_packets_accepted[2] = '{default: '0};

  int block_tx_position = '0;
  longint partner_last_ack_cycle = '0;
  bit ecrc_bad_every = '0;
  longint vc_flits_accepted[2] = '{default: '0};
  logic [15:0] partner_advertised_freed[2] = '{default: '0};
  bit credit_fill_mode = '0;
  longint vc_first_sends[2] = '{default: '0};

  // Transaction-layer knobs
  bit traffic_enable = '0;
  int traffic_pattern = '0;
  bit traffic_vc_enable[2] = '{1, 1};
  int rsp_ready_pattern = '0;
  bit stall_ready = '0;
  int request_gap = '0;
  int packet_gap = '0;
  int request_limit = -1;
  int tag_limit = 256;
  int requests_accepted = '0;

endpackage
