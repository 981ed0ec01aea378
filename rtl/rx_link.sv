// Receive link layer

module rx_link (
  input  logic         core_clk,
  input  logic         core_reset,

  // flits from deskew
  input  logic         flit_valid,
  input  logic [127:0] flit,
  input  logic         aligned,

  // link state to tx_link
  output logic         link_active,
  output logic         init_seen,
  output logic         link_clear,
  output logic         nak_request,
  output logic [8:0]   expected_seq0,
  output logic [8:0]   expected_seq1,

  // received ACK and NAK fields to replay control
  output logic         ack_valid,
  output logic         ack_nak,
  output logic [8:0]   ack_seq0,
  output logic [8:0]   ack_seq1,
  output logic [15:0]  ack_freed0,
  output logic [15:0]  ack_freed1,
  output logic         replay_request,

  // flit writes to rx_buffer
  output logic         write_valid,
  output logic         write_header,
  output logic         write_vc,
  output logic [8:0]   write_sequence,
  output logic [127:0] write_data,
  output logic [3:0]   commit_flits0,
  output logic [3:0]   commit_flits1,

  // events
  output logic         nak_sent,
  output logic         ecrc_error
);

  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_INIT = 4'd1;
  localparam logic [3:0] TYPE_ACK = 4'd2;
  localparam logic [3:0] TYPE_REPLAY_START = 4'd3;
  localparam logic [3:0] TYPE_HEADER = 4'd8;

  localparam logic [127:0] LCRC_HEADER_MASK = {24'hFF_FFFF, 64'h0, 40'hFF_FFFF_FFFF};
  localparam logic [127:0] ECRC_HEADER_MASK = {88'h0, 40'hFF_FFFF_FFFF};

  // Classification inputs
  logic        in_valid;
  logic [7:0]  quiet_count;
  logic        quiet_done;
  logic        replay_cut;
  logic [3:0]  flit_type;
  logic [2:0]  length_field;
  logic        flit_vc;
  logic [8:0]  flit_sequence;
  logic [2:0]  payload_left;
  logic        at_boundary;
  logic        is_header;
  logic        is_payload;
  logic        is_control;
  logic        boundary_control;
  logic        is_invalid;
  logic        is_last;
  logic [15:0] control_crc_value;
  logic        control_good;
  logic        init_received;
  logic        ack_typed;
  logic        ack_certain;
  logic        aligned_previous;
  logic        regained;

  // Packet in progress
  logic        packet_vc;
  logic [8:0]  packet_sequence;
  logic [2:0]  packet_length;
  logic [31:0] packet_lcrc;
  logic [31:0] packet_ecrc;
  logic [39:0] packet_transaction;
  logic        packet_writing;
  logic [8:0]  next_flit_sequence;

  // Speculative write pointers
  logic [8:0]  speculative [2];
  logic        header_writing;
  logic [8:0]  speculative_base;
  logic [8:0]  expected_base;

  // Stage 1
  logic         s1_packet;
  logic         s1_first;
  logic         s1_last;
  logic         s1_writing;
  logic         s1_vc;
  logic [8:0]   s1_sequence;
  logic [127:0] s1_flit;
  logic [8:0]   s1_packet_sequence;
  logic [2:0]   s1_packet_length;
  logic [31:0]  s1_lcrc;
  logic [31:0]  s1_ecrc;
  logic [39:0]  s1_transaction;
  logic         s1_init;
  logic         s1_init_seen;
  logic         s1_replay_start;
  logic         s1_good_other;
  logic         s1_bad;
  logic         s1_regained;
  logic         s1_cut;
  logic         s1_window;
  logic         s1_window_first;
  logic         s1_window_last;
  logic         s1_done;
  logic         lcrc_match;

  // Stage 2
  logic [31:0]  lcrc_running;
  logic [31:0]  ecrc_running;
  logic [31:0]  lcrc_seed;
  logic [31:0]  ecrc_seed;
  logic [127:0] lcrc_data;
  logic [127:0] ecrc_data;
  logic [31:0]  lcrc_next;
  logic [31:0]  ecrc_next;
  logic         s2_packet;
  logic         s2_first;
  logic         s2_last;
  logic         s2_writing;
  logic         s2_vc;
  logic [8:0]   s2_sequence;
  logic [127:0] s2_flit;
  logic [8:0]   s2_packet_sequence;
  logic [8:0]   s2_next_sequence;
  logic [2:0]   s2_packet_length;
  logic [31:0]  s2_ecrc;
  logic [39:0]  s2_transaction;
  logic         s2_init;
  logic         s2_init_seen;
  logic         s2_replay_start;
  logic         s2_good_other;
  logic         s2_bad;
  logic         s2_regained;
  logic         s2_cut;
  logic         s2_window_last;

  // Run of good units and the check of a cut packet
  logic [2:0]   run;
  logic [2:0]   run_after_s2;
  logic [2:0]   run_after_s1;
  logic         run_full;
  logic [2:0]   window_left;
  logic         window_open;
  logic         window_start;
  logic         window_flit;
  logic         window_last;
  logic [31:0]  window_lcrc;
  logic [31:0]  window_running;
  logic [31:0]  window_seed;
  logic [31:0]  window_next;
  logic         window_match;
  logic         window_pass;
  logic         window_passed;

  // Verdict
  logic        link_seen;
  logic        error_state;
  logic        error_next;
  logic        error_ahead;
  logic        framing_doubt;
  logic        doubt_set;
  logic        doubt_clear;
  logic        doubt_next;
  logic        doubt_ahead;
  logic [8:0]  expected [2];
  logic        packet_done;
  logic        lcrc_good;
  logic        ecrc_good;
  logic [8:0]  expected_packet;
  logic        sequence_equal;
  logic [8:0]  distance;
  logic        duplicate;
  logic        good_control;
  logic        go_active;
  logic        handle_packet;
  logic        considered;
  logic        accept;
  logic        unit_certain;
  logic        hold;
  logic        silent;
  logic        packet_error;
  logic        error_event;
  logic        restart;
  logic [1:0]  rollback;
  logic [3:0]  packet_flits;
  logic        commit_valid;
  logic        commit_vc;
  logic [8:0]  commit_sequence;
  logic [2:0]  commit_length;
  logic        commit_drop;
  logic [39:0] commit_transaction;
  logic        payload_write;

  // Packets held in framing doubt
  logic [8:0]  awaited [2];
  logic [2:0]  held_flits [2];
  logic [2:0]  held_ecrc [2];
  logic [1:0]  held;
  logic [1:0]  held_after;
  logic        held_any;
  logic        hold_drop;
  logic        held_lost;
  logic        control_before;
  logic        pause;
  logic [2:0]  ecrc_count;
  logic [3:0]  ecrc_backlog;
  logic        ecrc_error_next;

  // Ignore every flit for 256 cycles after a core reset
  // A stale INIT with seen set from the link before the reset would
  // otherwise make this end active while the partner keeps its old numbers.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      quiet_count <= 8'd0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 8'd1;
      quiet_done <= quiet_count == 8'd255;
    end
  end

  // Decode the flit in the deskew register
  assign in_valid = flit_valid & aligned & quiet_done;
  assign flit_type = flit[127:124];
  assign length_field = flit[122:120];
  assign flit_vc = flit[123];
  assign flit_sequence = flit[119:111];
  assign at_boundary = (payload_left == 3'd0);
  assign is_header = in_valid & at_boundary & (flit_type == TYPE_HEADER) & (length_field <= 3'd4);
  assign is_payload = in_valid & ~at_boundary & ~replay_cut;
  assign boundary_control = in_valid & at_boundary & (flit_type[3:2] == 2'b00);
  assign is_control = boundary_control | replay_cut;
  assign is_invalid = in_valid & at_boundary & ~is_header & ~is_control;
  assign is_last = (is_header & (length_field == 3'd0)) | (is_payload & (payload_left == 3'd1));
  assign regained = aligned & ~aligned_previous;

  // Check the control CRC
  control_crc u_control_crc (
    .flit (flit),
    .crc  (control_crc_value)
  );

  assign control_good = (control_crc_value == flit[15:0]);

  // End the packet in progress on a good REPLAY_START in the error state
  // The partner cuts its packet after the current flit when it replays, so
  // this flit stands where a payload flit was expected.
  assign replay_cut = in_valid & ~at_boundary & error_ahead & (flit_type == TYPE_REPLAY_START) & control_good;

  // Check a cut packet as if the REPLAY_START were its payload
  // With framing certain, a cut REPLAY_START can be a payload flit of the packet in progress. The flits up
  // to that packet's length are also run through its LCRC, and a pass puts the receiver back in its error
  // state, since the partner's replay is then still due.
  assign window_open = window_left != 3'd0;
  assign window_start = replay_cut & ~doubt_ahead;
  assign window_flit = window_start | (in_valid & window_open);
  assign window_last = (window_start & (payload_left == 3'd1)) | (in_valid & window_open & (window_left == 3'd1));

  always_ff @(posedge core_clk) begin
    if (core_reset | ~aligned | restart) begin
      window_left <= 3'd0;
    end else if (window_start) begin
      window_left <= payload_left - 3'd1;
    end else if (in_valid & window_open) begin
      window_left <= window_left - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_start) begin
      window_lcrc <= packet_lcrc;
    end
  end

  // Track payload flits of the packet in progress
  always_ff @(posedge core_clk) begin
    if (core_reset | ~aligned | replay_cut) begin
      payload_left <= 3'd0;
    end else if (is_header) begin
      payload_left <= length_field;
    end else if (is_payload) begin
      payload_left <= payload_left - 3'd1;
    end
  end

  // Note alignment changes and INITs seen since reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned_previous <= 1'b0;
      init_received <= 1'b0;
    end else begin
      aligned_previous <= aligned;
      if (is_control & (flit_type == TYPE_INIT) & control_good) begin
        init_received <= 1'b1;
      end
    end
  end

  // Register ACK fields for replay control
  // An ACK counts once any INIT has arrived since reset, which is exactly when
  // the link is ACTIVE or INIT with seen set, and needs no wait for the
  // in-order link state below. Framing doubt is judged here for this flit,
  // a cycle ahead of stage 2, so that ack_valid stays a plain register. A cut
  // is never an ACK, so the ACK decode leaves replay_cut and its stage-2
  // verdict path out. A NAK in doubt may be payload, so it only starts a
  // replay from the numbers already acknowledged.
  assign ack_typed = boundary_control & (flit_type == TYPE_ACK) & control_good & init_received;
  assign ack_certain = ~regained & ((run_after_s1 >= 3'd4) | ~doubt_ahead);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_valid <= 1'b0;
      replay_request <= 1'b0;
    end else begin
      ack_valid <= ack_typed & ack_certain;
      replay_request <= ack_typed & flit[123] & ~ack_certain;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_nak <= flit[123];
    ack_seq0 <= flit[120:112];
    ack_seq1 <= flit[104:96];
    ack_freed0 <= flit[95:80];
    ack_freed1 <= flit[79:64];
  end

  // Decide whether a header's payload is written
  // A verdict that rolls the pointer back in this cycle is forwarded, so
  // that the first packet after a REPLAY_START sees the restored pointer.
  assign speculative_base = speculative[flit_vc];
  assign expected_base = expected[flit_vc];
  assign header_writing = rollback[flit_vc] ? (flit_sequence == expected_base) : (flit_sequence == speculative_base);

  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_reset | restart) begin
        speculative[vc] <= 9'd0;
      end else if (is_header & header_writing & (flit_vc == vc[0])) begin
        speculative[vc] <= flit_sequence + 9'(length_field) + 9'd1;
      end else if (rollback[vc] | (replay_cut & (packet_vc == vc[0]))) begin
        speculative[vc] <= expected[vc];
      end
    end
  end

  // Hold the header fields of the packet in progress
  always_ff @(posedge core_clk) begin
    if (is_header) begin
      packet_vc <= flit_vc;
      packet_sequence <= flit_sequence;
      packet_length <= length_field;
      packet_lcrc <= flit[103:72];
      packet_ecrc <= flit[71:40];
      packet_transaction <= flit[39:0];
      packet_writing <= header_writing;
      next_flit_sequence <= flit_sequence + 9'd1;
    end else if (is_payload) begin
      next_flit_sequence <= next_flit_sequence + 9'd1;
    end
  end

  // Stage 1 control
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_packet <= 1'b0;
      s1_init <= 1'b0;
      s1_replay_start <= 1'b0;
      s1_good_other <= 1'b0;
      s1_bad <= 1'b0;
      s1_regained <= 1'b0;
      s1_cut <= 1'b0;
      s1_window <= 1'b0;
      s1_window_first <= 1'b0;
      s1_window_last <= 1'b0;
    end else begin
      s1_packet <= is_header | is_payload;
      s1_init <= is_control & (flit_type == TYPE_INIT) & control_good;
      s1_replay_start <= is_control & (flit_type == TYPE_REPLAY_START) & control_good;
      s1_good_other <= is_control & ((flit_type == TYPE_IDLE) | (flit_type == TYPE_ACK)) & control_good;
      s1_bad <= (is_control & ~control_good) | is_invalid;
      s1_regained <= regained;
      s1_cut <= replay_cut;
      s1_window <= window_flit;
      s1_window_first <= window_start;
      s1_window_last <= window_last;
    end
  end

  // Stage 1 data
  always_ff @(posedge core_clk) begin
    s1_first <= is_header;
    s1_last <= is_last;
    s1_flit <= flit;
    s1_init_seen <= flit[122];
    if (is_header) begin
      s1_writing <= header_writing;
      s1_vc <= flit_vc;
      s1_sequence <= flit_sequence;
      s1_packet_sequence <= flit_sequence;
      s1_packet_length <= length_field;
      s1_lcrc <= flit[103:72];
      s1_ecrc <= flit[71:40];
      s1_transaction <= flit[39:0];
    end else begin
      s1_writing <= packet_writing;
      s1_vc <= packet_vc;
      s1_sequence <= next_flit_sequence;
      s1_packet_sequence <= packet_sequence;
      s1_packet_length <= packet_length;
      s1_lcrc <= packet_lcrc;
      s1_ecrc <= packet_ecrc;
      s1_transaction <= packet_transaction;
    end
  end

  // Update both packet CRCs
  assign lcrc_seed = s1_first ? 32'hFFFF_FFFF : lcrc_running;
  assign ecrc_seed = s1_first ? 32'hFFFF_FFFF : ecrc_running;
  assign lcrc_data = s1_first ? (s1_flit & LCRC_HEADER_MASK) : s1_flit;
  assign ecrc_data = s1_first ? (s1_flit & ECRC_HEADER_MASK) : s1_flit;

  lcrc_update u_lcrc_update (
    .crc      (lcrc_seed),
    .data     (lcrc_data),
    .next_crc (lcrc_next)
  );

  ecrc_update u_ecrc_update (
    .crc      (ecrc_seed),
    .data     (ecrc_data),
    .next_crc (ecrc_next)
  );

  always_ff @(posedge core_clk) begin
    if (s1_packet) begin
      lcrc_running <= lcrc_next;
      ecrc_running <= ecrc_next;
    end
  end

  // Check the LCRC as stage 2 is loaded
  // The verdict is needed at stage 2 and, for the flit ahead of an ACK, as
  // the ACK is registered.
  assign lcrc_match = (lcrc_next == s1_lcrc);
  assign s1_done = s1_packet & s1_last;

  always_ff @(posedge core_clk) begin
    lcrc_good <= lcrc_match;
  end

  // Run the cut packet's LCRC on through the check
  assign window_seed = s1_window_first ? lcrc_running : window_running;

  lcrc_update u_window_lcrc_update (
    .crc      (window_seed),
    .data     (s1_flit),
    .next_crc (window_next)
  );

  assign window_match = (window_next == window_lcrc);

  always_ff @(posedge core_clk) begin
    if (s1_window) begin
      window_running <= window_next;
    end
    window_pass <= window_match;
  end

  // Stage 2
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_packet <= 1'b0;
      s2_init <= 1'b0;
      s2_replay_start <= 1'b0;
      s2_good_other <= 1'b0;
      s2_bad <= 1'b0;
      s2_regained <= 1'b0;
      s2_cut <= 1'b0;
      s2_window_last <= 1'b0;
    end else begin
      s2_packet <= s1_packet;
      s2_init <= s1_init;
      s2_replay_start <= s1_replay_start;
      s2_good_other <= s1_good_other;
      s2_bad <= s1_bad;
      s2_regained <= s1_regained;
      s2_cut <= s1_cut;
      s2_window_last <= s1_window_last;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_writing <= s1_writing;
    s2_vc <= s1_vc;
    s2_sequence <= s1_sequence;
    s2_flit <= s1_flit;
    s2_packet_sequence <= s1_packet_sequence;
    s2_next_sequence <= s1_packet_sequence + 9'(s1_packet_length) + 9'd1;
    s2_packet_length <= s1_packet_length;
    s2_ecrc <= s1_ecrc;
    s2_transaction <= s1_transaction;
    s2_init_seen <= s1_init_seen;
  end

  // Judge the packet at its last flit
  assign packet_done = s2_packet & s2_last;
  assign packet_flits = {1'b0, s2_packet_length} + 4'd1;
  assign ecrc_good = (ecrc_running == s2_ecrc);
  assign expected_packet = expected[s2_vc];
  assign sequence_equal = (s2_packet_sequence == awaited[s2_vc]);
  assign distance = expected_packet - s2_packet_sequence;
  assign duplicate = (~distance[8] & (distance != 9'd0)) | (distance == 9'h100);

  // Count the flits of good units in a row
  // A packet has at most four payload flits, so of five flits in a row one is a header or a control
  // flit. A unit that ends five or more flits into a run therefore stands on the packet boundaries,
  // unless a payload image's LCRC also covers a header of the partner.
  function automatic logic [2:0] run_add(input logic [2:0] base, input logic [3:0] flits);
    logic [4:0] sum;
    sum = {2'b00, base} + {1'b0, flits};
    return (sum >= 5'd5) ? 3'd5 : sum[2:0];
  endfunction

  always_comb begin
    if (s2_bad | s2_regained) begin
      run_after_s2 = 3'd0;
    end else if (s2_cut) begin
      run_after_s2 = 3'd1;
    end else if (s2_init | s2_replay_start | s2_good_other) begin
      run_after_s2 = run_add(run, 4'd1);
    end else if (packet_done) begin
      run_after_s2 = lcrc_good ? run_add(run, packet_flits) : 3'd0;
    end else begin
      run_after_s2 = run;
    end
  end

  assign run_full = (run_after_s2 == 3'd5);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run <= 3'd0;
    end else begin
      run <= run_after_s2;
    end
  end

  // Decide the check of a cut packet
  assign window_passed = s2_window_last & window_pass;

  // Follow the link state table
  assign good_control = s2_replay_start | s2_good_other;
  assign go_active = ~link_active & link_seen & (good_control | (packet_done & lcrc_good));
  assign handle_packet = packet_done & (link_active | go_active);
  assign unit_certain = run_full | ~(framing_doubt | s2_regained);
  assign restart = link_active & s2_init & ~s2_init_seen & unit_certain;

  // Take a packet with framing certain, and hold one in doubt
  assign considered = handle_packet & ~error_state;
  assign accept = considered & lcrc_good & sequence_equal & s2_writing & unit_certain;
  assign hold = considered & lcrc_good & sequence_equal & s2_writing & ~unit_certain;
  assign silent = considered & lcrc_good & ~sequence_equal & duplicate;
  assign packet_error = considered & ~accept & ~hold & ~silent;
  assign error_event = packet_error | pause | (link_active & (s2_bad | s2_regained));

  // Drop held packets when the partner pauses
  // Two IDLE or ACK flits in a row with framing certain mean that no packet of the held VC is coming
  // soon. The error's NAK then brings a replay that starts between packets instead of a long wait.
  assign held[0] = held_flits[0] != 3'd0;
  assign held[1] = held_flits[1] != 3'd0;
  assign held_any = held[0] | held[1];
  assign pause = link_active & held_any & s2_good_other & control_before & unit_certain;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control_before <= 1'b0;
    end else if (s2_packet | s2_init | s2_replay_start | s2_good_other | s2_bad) begin
      control_before <= s2_good_other;
    end
  end

  // Undo the write pointer after a packet that wrote and was neither taken nor held
  // Dropped held packets give their flits back too. At a REPLAY_START in stage 1 they give them back a
  // cycle early, since the replayed header behind it is being judged against the pointer now.
  assign held_after[0] = (held[0] | (hold & ~s2_vc)) & ~(accept & ~s2_vc);
  assign held_after[1] = (held[1] | (hold & s2_vc)) & ~(accept & s2_vc);
  assign held_lost = error_event | window_passed | (silent & held[s2_vc]);
  assign hold_drop = restart | held_lost | s2_replay_start;
  assign rollback[0] = (packet_done & s2_writing & ~accept & ~(hold & ~held_lost) & ~s2_vc) | s2_regained | (s1_replay_start & held_after[0]) | (held_lost & held[0]);
  assign rollback[1] = (packet_done & s2_writing & ~accept & ~(hold & ~held_lost) & s2_vc) | s2_regained | (s1_replay_start & held_after[1]) | (held_lost & held[1]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_active <= 1'b0;
      link_seen <= 1'b0;
    end else if (restart) begin
      link_active <= 1'b0;
      link_seen <= 1'b1;
    end else if (~link_active & s2_init) begin
      link_seen <= 1'b1;
      link_active <= s2_init_seen;
    end else if (go_active) begin
      link_active <= 1'b1;
    end
  end

  assign init_seen = link_seen;

  // Enter and leave the error state
  // A cut packet that passes its check was whole, so the REPLAY_START was its payload and the
  // partner's replay is still due.
  assign error_next = ~restart & (error_event | window_passed | (error_state & ~(s2_replay_start & (link_active | go_active))));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_state <= 1'b0;
    end else begin
      error_state <= error_next;
    end
  end

  // Judge the error state for the flit in the deskew register
  // The register lags that flit by two flits. Payload is only due there
  // with a header or payload in stage 1, and a header moves the error state
  // only as the flit that regains alignment or as the last flit of a check
  // that passes.
  assign error_ahead = error_next | (link_active & s1_regained) | (s1_window_last & window_match);

  // Track framing doubt
  // After a bad flit, a failed LCRC or a lane loss the parse can be off the
  // packet boundaries, and payload can then look like any control flit. The
  // regained flit is in doubt itself, even as a header that passes. A cut
  // stands where payload was due, so it can be payload too, and a cut that
  // fails its check can still follow a REPLAY_START of the partner's that a
  // bit error turned into payload.
  assign doubt_set = s2_bad | s2_regained | s2_cut | (packet_done & ~lcrc_good);
  assign doubt_clear = run_full;
  assign doubt_next = ~restart & (doubt_set | (framing_doubt & ~doubt_clear));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      framing_doubt <= 1'b0;
    end else begin
      framing_doubt <= doubt_next;
    end
  end

  // Carry doubt and the run on through the flit in stage 1
  always_comb begin
    if (s1_bad | s1_regained) begin
      run_after_s1 = 3'd0;
    end else if (s1_cut) begin
      run_after_s1 = 3'd1;
    end else if (s1_init | s1_replay_start | s1_good_other) begin
      run_after_s1 = run_add(run_after_s2, 4'd1);
    end else if (s1_done) begin
      run_after_s1 = lcrc_match ? run_add(run_after_s2, {1'b0, s1_packet_length} + 4'd1) : 3'd0;
    end else begin
      run_after_s1 = run_after_s2;
    end
  end

  assign doubt_ahead = s1_bad | s1_regained | s1_cut | s1_window | (s1_done & ~lcrc_match) | (doubt_next & (run_after_s1 != 3'd5));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      nak_request <= 1'b0;
      link_clear <= 1'b0;
    end else begin
      nak_request <= error_event & ~error_state;
      link_clear <= restart;
    end
  end

  assign nak_sent = nak_request;

  // Advance the expected sequence numbers
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_reset | restart) begin
        expected[vc] <= 9'd0;
      end else if (accept & (s2_vc == vc[0])) begin
        expected[vc] <= s2_next_sequence;
      end
    end
  end

  // Hold packets in doubt until the next packet of their VC
  always_ff @(posedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (core_reset) begin
        awaited[vc] <= 9'd0;
        held_flits[vc] <= 3'd0;
        held_ecrc[vc] <= 3'd0;
      end else if (hold_drop) begin
        awaited[vc] <= restart ? 9'd0 : expected[vc];
        held_flits[vc] <= 3'd0;
        held_ecrc[vc] <= 3'd0;
      end else if (accept & (s2_vc == vc[0])) begin
        awaited[vc] <= s2_next_sequence;
        held_flits[vc] <= 3'd0;
        held_ecrc[vc] <= 3'd0;
      end else if (hold & (s2_vc == vc[0])) begin
        awaited[vc] <= s2_next_sequence;
        held_flits[vc] <= held_flits[vc] + packet_flits[2:0];
        held_ecrc[vc] <= held_ecrc[vc] + {2'b00, ~ecrc_good};
      end
    end
  end

  assign expected_seq0 = expected[0];
  assign expected_seq1 = expected[1];

  // Count the flits committed to the receive buffer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit_flits0 <= 4'd0;
      commit_flits1 <= 4'd0;
    end else begin
      commit_flits0 <= (accept & ~s2_vc) ? packet_flits + {1'b0, held_flits[0]} : 4'd0;
      commit_flits1 <= (accept & s2_vc) ? packet_flits + {1'b0, held_flits[1]} : 4'd0;
    end
  end

  // Count ECRC errors as packets are accepted
  // A packet that accepts held ones can bring several errors at once, so they leave one a cycle.
  assign ecrc_count = accept ? held_ecrc[s2_vc] + {2'b00, ~ecrc_good} : 3'd0;
  assign ecrc_error_next = (ecrc_backlog != 4'd0) | (ecrc_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ecrc_backlog <= 4'd0;
      ecrc_error <= 1'b0;
    end else begin
      ecrc_backlog <= ecrc_backlog + {1'b0, ecrc_count} - {3'd0, ecrc_error_next};
      ecrc_error <= ecrc_error_next;
    end
  end

  // Write the header of an accepted or held packet
  // A held packet's flits count in the receive buffer only once the packet after it accepts them.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= accept | hold;
    end
  end

  always_ff @(posedge core_clk) begin
    commit_vc <= s2_vc;
    commit_sequence <= s2_packet_sequence;
    commit_length <= s2_packet_length;
    commit_drop <= ~ecrc_good;
    commit_transaction <= s2_transaction;
  end

  // Merge payload writes and header commits
  // The flit after a packet's last flit is never payload, so a commit and a
  // payload write never meet in one cycle.
  assign payload_write = s2_packet & ~s2_first & s2_writing;
  assign write_valid = commit_valid | payload_write;
  assign write_header = commit_valid;
  assign write_vc = commit_valid ? commit_vc : s2_vc;
  assign write_sequence = commit_valid ? commit_sequence : s2_sequence;
  assign write_data = commit_valid ? {TYPE_HEADER, commit_vc, commit_length, commit_sequence, 6'd0, commit_drop, 64'd0, commit_transaction} : s2_flit;

endmodule
