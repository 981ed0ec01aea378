// Transmit link layer

module tx_link (
  input  logic         core_clk,
  input  logic         core_reset,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         accept_enable,
  input  logic [127:0] req_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  req_sideband,
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes
  output logic [127:0] tx_flit,
  input  logic         tx_stall,

  // receiver state
  input  logic         link_active,
  input  logic         init_seen,
  input  logic         link_clear,
  input  logic         nak_request,
  input  logic [8:0]   expected_seq0,
  input  logic [8:0]   expected_seq1,
  input  logic [15:0]  freed0,
  input  logic [15:0]  freed1,

  // tag table
  output logic [7:0]   alloc_tag,
  input  logic [7:0]   alloc_generation,
  output logic         alloc_valid,
  output logic [127:0] alloc_header,
  output logic         alloc_vc,
  output logic         alloc_payload,
  input  logic         reissue_pending,
  input  logic         reissue_vc,
  output logic         reissue_room,
  output logic         reissue_grant,
  input  logic         reissue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] reissue_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // replay control
  input  logic [8:0]   acked_seq0,
  input  logic [8:0]   acked_seq1,
  input  logic [15:0]  credit_freed0,
  input  logic [15:0]  credit_freed1,
  input  logic         replay_valid,
  input  logic         replay_start_flit,
  input  logic         replay_vc,
  output logic         transmit_advance,
  output logic         cut_valid,
  output logic         cut_vc,
  output logic [8:0]   cut_end_seq,
  input  logic         settle,
  output logic [8:0]   written_seq0,
  output logic [8:0]   written_seq1,

  // replay buffers
  input  logic [127:0] replay_read_data0,
  input  logic [127:0] replay_read_data1,
  output logic         replay_write_enable0,
  output logic         replay_write_enable1,
  output logic [7:0]   replay_write_address,
  output logic [127:0] replay_write_data
);

  localparam logic [3:0]  TYPE_IDLE = 4'h0;
  localparam logic [3:0]  TYPE_INIT = 4'h1;
  localparam logic [3:0]  TYPE_ACK = 4'h2;
  localparam logic [3:0]  TYPE_REPLAY_START = 4'h3;
  localparam logic [3:0]  TYPE_HEADER = 4'h8;
  localparam logic [3:0]  STAGING_SLOTS = 4'd8;
  localparam logic [2:0]  STAGED_AGE = 3'd2;
  localparam logic [2:0]  ELIGIBLE_AGE = 3'd6;
  localparam logic [8:0]  ACK_INTERVAL = 9'd16;
  localparam logic [8:0]  ACK_REFRESH = 9'd256;

  // Build the fixed control flits
  logic [127:0] idle_body;
  logic [127:0] init_body;
  logic [127:0] init_seen_body;
  logic [127:0] replay_start_body;
  logic [15:0]  idle_crc;
  logic [15:0]  init_crc;
  logic [15:0]  init_seen_crc;
  logic [15:0]  replay_start_crc;
  logic [127:0] idle_flit;
  logic [127:0] init_flit;
  logic [127:0] init_seen_flit;
  logic [127:0] replay_start_flit_value;

  assign idle_body = {TYPE_IDLE, 124'd0};
  assign init_body = {TYPE_INIT, 124'd0};
  assign init_seen_body = {TYPE_INIT, 1'b0, 1'b1, 122'd0};
  assign replay_start_body = {TYPE_REPLAY_START, 124'd0};

  control_crc u_idle_crc (.flit(idle_body), .crc(idle_crc));
  control_crc u_init_crc (.flit(init_body), .crc(init_crc));
  control_crc u_init_seen_crc (.flit(init_seen_body), .crc(init_seen_crc));
  control_crc u_replay_start_crc (.flit(replay_start_body), .crc(replay_start_crc));

  assign idle_flit = {idle_body[127:16], idle_crc};
  assign init_flit = {init_body[127:16], init_crc};
  assign init_seen_flit = {init_seen_body[127:16], init_seen_crc};
  assign replay_start_flit_value = {replay_start_body[127:16], replay_start_crc};

  // Frame request flits by the header length
  logic       accept;
  logic       ready_register;
  logic       accept_first;
  logic [2:0] accept_remaining;
  logic [2:0] accept_remaining_next;
  logic       accept_vc;
  logic       port_vc;
  logic [2:0] port_length;

  assign accept = req_valid && req_ready;
  assign accept_first = accept_remaining == 3'd0;
  assign port_vc = accept_first ? req_sideband[2] : accept_vc;
  assign port_length = req_sideband[5:3];

  always_comb begin
    accept_remaining_next = accept_remaining;
    if (accept) begin
      accept_remaining_next = accept_first ? port_length : accept_remaining - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accept_remaining <= '0;
      accept_vc <= 1'b0;
    end else begin
      accept_remaining <= accept_remaining_next;
      if (accept) begin
        accept_vc <= port_vc;
      end
    end
  end

  // Reissue slots
  typedef enum logic [2:0] {
    REISSUE_IDLE,
    REISSUE_WAIT,
    REISSUE_GRANTED,
    REISSUE_FETCHED,
    REISSUE_HELD,
    REISSUE_CAPTURE
  } reissue_state_t;

  reissue_state_t reissue_state;
  reissue_state_t reissue_state_next;
  logic           reissue_capture;
  logic           reissue_slot;
  logic [1:0]     staging_room;

  assign reissue_room = staging_room[reissue_vc];

  // Fetch a reissue's header while the port stays open, then take one port cycle for it
  // The header store has one port, so the grant waits for a cycle without an allocation. A reissue is
  // granted only while its VC has staging room, and the header waits in the tag table's register for a
  // packet boundary of the port with the skid free.
  always_comb begin
    reissue_state_next = reissue_state;
    case (reissue_state)
      REISSUE_IDLE: begin
        if (reissue_pending && reissue_room) begin
          reissue_state_next = REISSUE_WAIT;
        end
      end
      REISSUE_WAIT: begin
        if (!reissue_room) begin
          reissue_state_next = REISSUE_IDLE;
        end else if (!alloc_valid) begin
          reissue_state_next = REISSUE_GRANTED;
        end
      end
      REISSUE_GRANTED: begin
        reissue_state_next = REISSUE_FETCHED;
      end
      REISSUE_FETCHED: begin
        if (reissue_valid) begin
          reissue_state_next = REISSUE_HELD;
        end else begin
          reissue_state_next = REISSUE_IDLE;
        end
      end
      REISSUE_HELD: begin
        if (reissue_slot) begin
          reissue_state_next = REISSUE_CAPTURE;
        end
      end
      default: begin
        reissue_state_next = REISSUE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reissue_state <= REISSUE_IDLE;
    end else begin
      reissue_state <= reissue_state_next;
    end
  end

  assign reissue_grant = reissue_state == REISSUE_WAIT && reissue_room && !alloc_valid;
  assign reissue_capture = reissue_state == REISSUE_CAPTURE;

  // Form the incoming queue entry
  logic         entry_valid;
  logic [127:0] entry_data;
  logic         entry_vc;
  logic         entry_first;
  logic         entry_last;
  logic         entry_reissue;

  always_comb begin
    if (reissue_capture) begin
      entry_valid = 1'b1;
      entry_data = {TYPE_HEADER, reissue_header[123], 3'd0, reissue_header[119:0]};
      entry_vc = reissue_header[123];
      entry_first = 1'b1;
      entry_last = 1'b1;
      entry_reissue = 1'b1;
    end else begin
      entry_valid = accept;
      entry_data = accept_first ? {TYPE_HEADER, req_sideband[2], port_length, req_data[119:0]} : req_data;
      entry_vc = port_vc;
      entry_first = accept_first;
      entry_last = accept_first ? port_length == 3'd0 : accept_remaining == 3'd1;
      entry_reissue = 1'b0;
    end
  end

  // Intake queue: a head register per VC and one shared skid register
  logic         head_valid [2];
  logic [127:0] head_data [2];
  logic         head_first [2];
  logic         head_last [2];
  logic         head_reissue [2];
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_vc;
  logic         skid_first;
  logic         skid_last;
  logic         skid_reissue;
  logic         head1_older;
  logic [1:0]   head_can_go;
  logic [1:0]   head_open;
  logic [1:0]   head_held;
  logic [1:0]   head_from_skid;
  logic [1:0]   head_from_entry;
  logic         skid_from_entry;
  logic         skid_valid_next;
  logic         depart;
  logic [1:0]   drop_open;
  logic [1:0]   assembly_open;


  // Pick one head to leave per cycle, the older one first
  logic         stage_vc;
  logic [127:0] stage_data;
  logic         stage_first;
  logic         stage_last;
  logic         stage_reissue;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      head_can_go[v] = head_valid[v] && (drop_open[v] || staging_room[v]);
    end
  end

  assign stage_vc = head_can_go[1] && (!head_can_go[0] || head1_older);
  assign depart = head_can_go[stage_vc] && !link_clear;
  assign stage_data = head_data[stage_vc];
  assign stage_first = head_first[stage_vc];
  assign stage_last = head_last[stage_vc];
  assign stage_reissue = head_reissue[stage_vc];

  // Route the entry and the skid to the heads
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      head_held[v] = head_valid[v] && !(depart && stage_vc == v[0]);
      head_open[v] = !head_held[v];
      head_from_skid[v] = skid_valid && skid_vc == v[0] && head_open[v];
      head_from_entry[v] = entry_valid && entry_vc == v[0] && head_open[v] && !skid_valid;
    end
  end

  assign skid_from_entry = entry_valid && !head_open[entry_vc];
  assign skid_valid_next = skid_valid ? !head_open[skid_vc] : skid_from_entry;
  assign reissue_slot = accept_remaining_next == 3'd0 && !skid_valid_next;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid[0] <= 1'b0;
      head_valid[1] <= 1'b0;
      head1_older <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        head_valid[v] <= head_held[v] || head_from_skid[v] || head_from_entry[v];
      end
      if (head_held[1] && (head_from_skid[0] || head_from_entry[0])) begin
        head1_older <= 1'b1;
      end else if (head_held[0] && (head_from_skid[1] || head_from_entry[1])) begin
        head1_older <= 1'b0;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (head_from_skid[v]) begin
        head_data[v] <= skid_data;
        head_first[v] <= skid_first;
        head_last[v] <= skid_last;
        head_reissue[v] <= skid_reissue;
      end else if (head_from_entry[v]) begin
        head_data[v] <= entry_data;
        head_first[v] <= entry_first;
        head_last[v] <= entry_last;
        head_reissue[v] <= entry_reissue;
      end
    end
    if (skid_from_entry) begin
      skid_data <= entry_data;
      skid_vc <= entry_vc;
      skid_first <= entry_first;
      skid_last <= entry_last;
      skid_reissue <= entry_reissue;
    end
  end

  // Drive req_ready a cycle ahead from the intake state
  // The port cannot see the VC of its next flit, so it stays open only while the skid is free to take a flit
  // whose head register is held. A reissue closes it for the cycle of its header alone.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= accept_enable && !skid_valid_next && reissue_state_next != REISSUE_CAPTURE;
    end
  end

  // Close the port as soon as the reset is asserted
  // The register alone would still take a flit at the first edge of a reset.
  assign req_ready = ready_register & ~core_reset;

  // Drop the rest of a packet whose start was cleared from staging
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      assembly_open <= '0;
      drop_open <= '0;
    end else if (link_clear) begin
      assembly_open <= '0;
      drop_open <= drop_open | assembly_open;
    end else if (depart) begin
      if (drop_open[stage_vc]) begin
        drop_open[stage_vc] <= !stage_last;
      end else begin
        assembly_open[stage_vc] <= !stage_last;
      end
    end
  end

  // Staging state per VC
  logic [127:0] staging [2][8];
  logic [3:0]   write_pointer [2];
  logic [3:0]   read_pointer [2];
  logic [2:0]   head_slot [2];
  logic [8:0]   next_seq [2];
  logic [8:0]   written [2];
  logic [15:0]  sent [2];
  logic [7:0]   complete [2];
  logic [2:0]   age [2][8];
  logic [2:0]   packet_slot [2];

  // Fill the header as the flit enters staging
  logic         stage_write;
  logic [2:0]   stage_slot;
  logic [7:0]   stage_generation;
  logic [127:0] stage_flit;

  assign stage_write = depart && !drop_open[stage_vc];
  assign stage_slot = write_pointer[stage_vc][2:0];
  assign stage_generation = stage_reissue ? stage_data[15:8] : alloc_generation;

  always_comb begin
    if (stage_first) begin
      stage_flit = {stage_data[127:120], next_seq[stage_vc], 71'd0, stage_data[39:16], stage_generation, stage_data[7:0]};
    end else begin
      stage_flit = stage_data;
    end
  end

  assign alloc_tag = stage_data[7:0];
  assign alloc_valid = stage_write && stage_first && !stage_reissue;
  assign alloc_header = {stage_data[127:120], 80'd0, stage_data[39:16], alloc_generation, stage_data[7:0]};
  assign alloc_vc = stage_vc;
  assign alloc_payload = stage_data[122:120] != 3'd0;

  always_ff @(posedge core_clk) begin
    if (stage_write && stage_first) begin
      packet_slot[stage_vc] <= stage_slot;
    end
  end

  // CRC stage
  logic         crc_valid;
  logic [127:0] crc_flit;
  logic         crc_first;
  logic         crc_last;
  logic         crc_vc;
  logic [2:0]   crc_slot;
  logic [31:0]  lcrc_accumulator [2];
  logic [31:0]  ecrc_accumulator [2];
  logic [31:0]  lcrc_state;
  logic [31:0]  ecrc_state;
  logic [127:0] ecrc_data;
  logic [31:0]  lcrc_next;
  logic [31:0]  ecrc_next;
  logic         crc_done;

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= stage_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_write) begin
      crc_flit <= stage_flit;
      crc_first <= stage_first;
      crc_last <= stage_last;
      crc_vc <= stage_vc;
      crc_slot <= stage_first ? stage_slot : packet_slot[stage_vc];
    end
  end

  // Keep the running CRCs per VC, because a VC's packet can stop in staging
  // while the other VC's packets pass it.
  assign lcrc_state = crc_first ? 32'hFFFF_FFFF : lcrc_accumulator[crc_vc];
  assign ecrc_state = crc_first ? 32'hFFFF_FFFF : ecrc_accumulator[crc_vc];
  assign ecrc_data = crc_first ? {88'd0, crc_flit[39:0]} : crc_flit;

  lcrc_update u_lcrc (.crc(lcrc_state), .data(crc_flit), .next_crc(lcrc_next));
  ecrc_update u_ecrc (.crc(ecrc_state), .data(ecrc_data), .next_crc(ecrc_next));

  always_ff @(posedge core_clk) begin
    if (crc_valid) begin
      lcrc_accumulator[crc_vc] <= lcrc_next;
      ecrc_accumulator[crc_vc] <= ecrc_next;
    end
  end

  assign crc_done = crc_valid && crc_last;

  // Write flits, and the CRCs into their header
  always_ff @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      for (int s = 0; s < 8; s++) begin
        if (stage_write && stage_vc == v[0] && stage_slot == s[2:0]) begin
          staging[v][s] <= stage_flit;
        end else if (crc_done && crc_vc == v[0] && crc_slot == s[2:0]) begin
          staging[v][s][103:40] <= {lcrc_next, ecrc_next};
        end
      end
    end
  end

  // Transmit selection registers
  logic         select_staging;
  logic         select_idle;
  logic         select_ack;
  logic         select_vc;
  logic [2:0]   select_slot;
  logic         select_first;
  logic         select_last;
  logic [2:0]   select_remaining;
  logic [127:0] select_flit;
  logic         consume;
  logic [1:0]   pop;

  assign transmit_advance = !tx_stall && link_active;
  assign consume = transmit_advance && !replay_valid;

  // Drop the rest of the cut packet once the partner holds it whole
  // The replay that settles it is running, so nothing is consumed in this cycle.
  logic       settled;
  logic [3:0] settled_count;

  assign settled = settle && select_staging && !select_first;
  assign settled_count = {1'b0, select_remaining} + 4'd1;

  // Register the staging room from the counts after this cycle
  // A flit that leaves in the next cycle is not counted, which keeps the pop
  // logic off the intake path and its fanout to the tag table. It costs a
  // cycle only when staging was full.
  logic [3:0] staging_count [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      pop[v] = consume && select_staging && select_vc == v[0];
      staging_count[v] = write_pointer[v] - read_pointer[v] + 4'(stage_write && stage_vc == v[0]) - 4'(pop[v]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      staging_room <= '1;
    end else begin
      for (int v = 0; v < 2; v++) begin
        staging_room[v] <= staging_count[v] != STAGING_SLOTS;
      end
    end
  end

  // Judge the head packet and the one behind it per VC
  logic [8:0]  acked [2];
  logic [15:0] credit_freed [2];
  logic [2:0]  head_length [2];
  logic [3:0]  head_count [2];
  logic        head_complete [2];
  logic        head_aged [2];
  logic [2:0]  behind_slot [2];
  logic [3:0]  behind_count [2];
  logic        behind_complete [2];
  logic        behind_aged [2];
  logic [3:0]  pair_count [2];
  logic [15:0] credit_available [2];
  logic [8:0]  in_flight [2];
  logic [9:0]  space_available [2];
  logic [1:0]  head_ready;
  logic [1:0]  behind_ready;
  logic [1:0]  chose_last;

  assign acked[0] = acked_seq0;
  assign acked[1] = acked_seq1;
  assign credit_freed[0] = credit_freed0;
  assign credit_freed[1] = credit_freed1;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      head_length[v] = staging[v][head_slot[v]][122:120];
      head_count[v] = {1'b0, head_length[v]} + 4'd1;
      head_complete[v] = complete[v][head_slot[v]] || (crc_done && crc_vc == v[0] && crc_slot == head_slot[v]);
      head_aged[v] = age[v][head_slot[v]] >= ELIGIBLE_AGE;
      behind_slot[v] = head_slot[v] + head_count[v][2:0];
      behind_count[v] = {1'b0, staging[v][behind_slot[v]][122:120]} + 4'd1;
      behind_complete[v] = complete[v][behind_slot[v]] || (crc_done && crc_vc == v[0] && crc_slot == behind_slot[v]);
      behind_aged[v] = age[v][behind_slot[v]] >= ELIGIBLE_AGE;
      pair_count[v] = head_count[v] + behind_count[v];
      credit_available[v] = credit_freed[v] + 16'd512 - sent[v];
      in_flight[v] = sent[v][8:0] - acked[v];
      space_available[v] = 10'd256 - {1'b0, in_flight[v]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      head_ready <= '0;
      behind_ready <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        head_ready[v] <= head_complete[v] && head_aged[v] && credit_available[v] >= {12'd0, head_count[v]} && space_available[v] >= {6'd0, head_count[v]};
        behind_ready[v] <= head_complete[v] && behind_complete[v] && behind_aged[v] && credit_available[v] >= {12'd0, pair_count[v]} && space_available[v] >= {6'd0, pair_count[v]};
      end
    end
  end

  // Acknowledgement fields and their flits
  logic [49:0]  ack_fields;
  logic [49:0]  ack_data;
  logic [49:0]  ack_last_sent;
  logic         ack_changed;
  logic [127:0] ack_body;
  logic [127:0] nak_body;
  logic [15:0]  ack_crc;
  logic [15:0]  nak_crc;
  logic [127:0] ack_flit;
  logic [127:0] nak_flit;
  logic [8:0]   ack_timer;
  logic         chose_ack_last;
  logic         nak_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_fields <= '0;
    end else begin
      ack_fields <= {expected_seq0, expected_seq1, freed0, freed1};
    end
  end

  assign ack_body = {TYPE_ACK, 1'b0, 2'b00, ack_fields[49:41], 7'd0, ack_fields[40:32], ack_fields[31:0], 64'd0};
  assign nak_body = {TYPE_ACK, 1'b1, 2'b00, ack_fields[49:41], 7'd0, ack_fields[40:32], ack_fields[31:0], 64'd0};

  control_crc u_ack_crc (.flit(ack_body), .crc(ack_crc));
  control_crc u_nak_crc (.flit(nak_body), .crc(nak_crc));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_flit <= '0;
      nak_flit <= '0;
      ack_data <= '0;
      ack_changed <= 1'b0;
    end else begin
      ack_flit <= {ack_body[127:16], ack_crc};
      nak_flit <= {nak_body[127:16], nak_crc};
      ack_data <= ack_fields;
      ack_changed <= ack_fields != ack_last_sent;
    end
  end

  // Choose the next flit of the transmit mux
  logic [1:0]   can_start;
  logic         pick_vc;
  logic         any_start;
  logic         recompute;
  logic         continuing;
  logic         ack_due;
  logic         ack_fill;
  logic         choose_continue;
  logic         choose_nak;
  logic         choose_ack;
  logic         choose_new;
  logic         choose_idle;
  logic         last_pick_vc;
  logic [2:0]   candidate_slot [2];
  logic [127:0] candidate [2];
  logic [127:0] select_flit_next;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      can_start[v] = chose_last[v] ? behind_ready[v] : head_ready[v];
    end
  end

  assign any_start = can_start[0] || can_start[1];
  assign pick_vc = (can_start[0] && can_start[1]) ? !last_pick_vc : can_start[1];
  // Choose nothing while the link is not active, so that the first ACK after
  // a restart carries the cleared numbers and not those of the old link.
  assign recompute = link_active && (consume || select_idle);
  assign continuing = select_staging && !select_last;
  assign ack_fill = ack_changed && !chose_ack_last;
  // Repeat the last ACK after 256 cycles without one, because a lost last
  // ACK would otherwise leave the partner short of credit once traffic stops.
  assign ack_due = (ack_fill && ack_timer >= ACK_INTERVAL) || ack_timer == ACK_REFRESH;

  assign choose_continue = recompute && continuing;
  assign choose_nak = recompute && !continuing && nak_pending;
  assign choose_ack = recompute && !continuing && !nak_pending && (ack_due || (ack_fill && !any_start));
  assign choose_new = recompute && !continuing && !nak_pending && !ack_due && any_start;
  assign choose_idle = recompute && !continuing && !nak_pending && !ack_due && !any_start && !ack_fill;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      if (continuing && select_vc == v[0]) begin
        candidate_slot[v] = select_slot + 3'd1;
      end else begin
        candidate_slot[v] = head_slot[v];
      end
      candidate[v] = staging[v][candidate_slot[v]];
    end
  end

  always_comb begin
    if (continuing) begin
      select_flit_next = candidate[select_vc];
    end else if (nak_pending) begin
      select_flit_next = nak_flit;
    end else if (ack_due || (ack_fill && !any_start)) begin
      select_flit_next = ack_flit;
    end else if (any_start) begin
      select_flit_next = candidate[pick_vc];
    end else begin
      select_flit_next = idle_flit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      select_staging <= 1'b0;
      select_idle <= 1'b1;
      select_ack <= 1'b0;
      select_vc <= 1'b0;
      select_slot <= '0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_remaining <= '0;
      select_flit <= idle_flit;
    end else if (settled) begin
      select_staging <= 1'b0;
      select_idle <= 1'b1;
      select_last <= 1'b0;
      select_flit <= idle_flit;
    end else if (recompute) begin
      select_staging <= choose_continue || choose_new;
      select_idle <= choose_idle;
      select_ack <= choose_nak || choose_ack;
      select_flit <= select_flit_next;
      if (choose_continue) begin
        select_slot <= select_slot + 3'd1;
        select_first <= 1'b0;
        select_last <= select_remaining == 3'd1;
        select_remaining <= select_remaining - 3'd1;
      end else begin
        select_vc <= pick_vc;
        select_slot <= head_slot[pick_vc];
        select_first <= choose_new;
        select_last <= head_length[pick_vc] == 3'd0;
        select_remaining <= head_length[pick_vc];
      end
    end
  end

  // Alternate VCs and remember the last start
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      last_pick_vc <= 1'b1;
      chose_last <= '0;
    end else begin
      if (choose_new) begin
        last_pick_vc <= pick_vc;
      end
      chose_last[0] <= choose_new && !pick_vc;
      chose_last[1] <= choose_new && pick_vc;
    end
  end

  // Keep NAK and ACK state
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      nak_pending <= 1'b0;
      ack_last_sent <= '0;
      ack_timer <= '0;
      chose_ack_last <= 1'b0;
    end else begin
      if (nak_request) begin
        nak_pending <= 1'b1;
      end else if (choose_nak) begin
        nak_pending <= 1'b0;
      end
      chose_ack_last <= choose_nak || choose_ack;
      // Hold the timer while a chosen ACK waits behind a replay or a skip set,
      // so that the spacing counts from the ACK's entry into the mux register.
      if (choose_nak || choose_ack) begin
        ack_last_sent <= ack_data;
        ack_timer <= '0;
      end else if (ack_timer != ACK_REFRESH && !(select_ack && !consume)) begin
        ack_timer <= ack_timer + 9'd1;
      end
    end
  end

  // Advance the staging pointers and counts
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      for (int v = 0; v < 2; v++) begin
        write_pointer[v] <= '0;
        read_pointer[v] <= '0;
        head_slot[v] <= '0;
        next_seq[v] <= '0;
        written[v] <= '0;
        sent[v] <= '0;
      end
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (stage_write && stage_vc == v[0]) begin
          write_pointer[v] <= write_pointer[v] + 4'd1;
          next_seq[v] <= next_seq[v] + 9'd1;
        end
        if (settled && select_vc == v[0]) begin
          read_pointer[v] <= read_pointer[v] + settled_count;
          written[v] <= written[v] + {5'd0, settled_count};
        end else if (pop[v]) begin
          read_pointer[v] <= read_pointer[v] + 4'd1;
          written[v] <= written[v] + 9'd1;
        end
        if (choose_new && pick_vc == v[0]) begin
          head_slot[v] <= head_slot[v] + head_count[v][2:0];
          sent[v] <= sent[v] + {12'd0, head_count[v]};
        end
      end
    end
  end

  // Track completion and age of each staged header
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      for (int v = 0; v < 2; v++) begin
        complete[v] <= '0;
        for (int s = 0; s < 8; s++) begin
          age[v][s] <= '0;
        end
      end
    end else begin
      for (int v = 0; v < 2; v++) begin
        for (int s = 0; s < 8; s++) begin
          if (stage_write && stage_first && stage_vc == v[0] && stage_slot == s[2:0]) begin
            complete[v][s] <= 1'b0;
            age[v][s] <= STAGED_AGE;
          end else begin
            if (crc_done && crc_vc == v[0] && crc_slot == s[2:0]) begin
              complete[v][s] <= 1'b1;
            end
            if (choose_new && pick_vc == v[0] && head_slot[v] == s[2:0]) begin
              complete[v][s] <= 1'b0;
            end
            if (age[v][s] != 3'd7) begin
              age[v][s] <= age[v][s] + 3'd1;
            end
          end
        end
      end
    end
  end

  // Transmit mux register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_flit <= init_flit;
    end else if (!tx_stall) begin
      if (!link_active) begin
        tx_flit <= init_seen ? init_seen_flit : init_flit;
      end else if (replay_valid) begin
        if (replay_start_flit) begin
          tx_flit <= replay_start_flit_value;
        end else begin
          tx_flit <= replay_vc ? replay_read_data1 : replay_read_data0;
        end
      end else begin
        tx_flit <= select_flit;
      end
    end
  end

  // Write each new flit into its replay buffer
  assign replay_write_enable0 = pop[0];
  assign replay_write_enable1 = pop[1];
  assign replay_write_address = select_vc ? written[1][7:0] : written[0][7:0];
  assign replay_write_data = select_flit;
  assign written_seq0 = written[0];
  assign written_seq1 = written[1];

  // Report the packet in progress after this cycle
  assign cut_valid = consume ? continuing : select_staging && !select_first;
  assign cut_vc = select_vc;
  assign cut_end_seq = (select_vc ? written[1] : written[0]) + {6'd0, select_remaining} + 9'd1;

  // Icarus has no concurrent assertions, so they are left out of its runs
`ifndef __ICARUS__
  queue_overflow: assert property (@(posedge core_clk) disable iff (core_reset)
    !(entry_valid && skid_valid));

  header_sequence: assert property (@(posedge core_clk) disable iff (core_reset)
    !(consume && select_staging && select_first) || select_flit[119:111] == (select_vc ? written_seq1 : written_seq0));
`endif

endmodule
