// Replay control

module replay_ctrl (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        link_clear,

  // acknowledgements from the receiver
  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [8:0]  ack_seq0,
  input  logic [8:0]  ack_seq1,
  input  logic [15:0] ack_freed0,
  input  logic [15:0] ack_freed1,
  input  logic        replay_request,

  // transmit link
  input  logic        transmit_advance,
  input  logic        cut_valid,
  input  logic        cut_vc,
  input  logic [8:0]  cut_end_seq,
  input  logic [8:0]  written_seq0,
  input  logic [8:0]  written_seq1,
  input  logic        write_enable0,
  input  logic        write_enable1,
  output logic [8:0]  acked_seq0,
  output logic [8:0]  acked_seq1,
  output logic [15:0] credit_freed0,
  output logic [15:0] credit_freed1,
  output logic        replay_valid,
  output logic        replay_start_flit,
  output logic        replay_vc,
  output logic        settle,

  // replay buffers
  output logic        read_enable0,
  output logic        read_enable1,
  output logic [7:0]  read_address0,
  output logic [7:0]  read_address1,

  // events
  output logic        replay_started
);

  localparam logic [8:0] TIMER_LAST = 9'd511;

  logic [8:0]  acked [2];
  logic [15:0] freed_limit [2];
  logic [8:0]  ack_seq [2];
  logic [8:0]  written [2];
  logic [8:0]  new_acked [2];
  logic [8:0]  sent_next [2];
  logic [8:0]  ack_distance [2];
  logic [8:0]  sent_distance [2];
  logic [1:0]  ack_plausible;
  logic [1:0]  at_cut_end;
  logic        ack_taken;
  logic [1:0]  settle_now;
  logic [1:0]  empty;
  logic [1:0]  writing;
  logic        acked_moved;
  logic        unacked;
  logic [8:0]  timer;
  logic        timer_expired;
  logic        trigger;

  assign ack_seq[0] = ack_seq0;
  assign ack_seq[1] = ack_seq1;
  assign written[0] = written_seq0;
  assign written[1] = written_seq1;
  assign writing[0] = write_enable0;
  assign writing[1] = write_enable1;

  // Check the carried numbers against the flits sent, counting a flit written in this cycle
  // A number past the last flit written is taken only as the end of the cut packet, which the partner
  // holds once it has read the REPLAY_START as that packet's payload. Any other such number, or one
  // behind the acknowledged number, cannot come from the partner, so the flit's numbers are not taken.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      sent_next[v] = written[v] + {8'd0, writing[v]};
      ack_distance[v] = ack_seq[v] - acked[v];
      sent_distance[v] = sent_next[v] - acked[v];
      at_cut_end[v] = cut_valid && cut_vc == v[0] && ack_seq[v] == cut_end_seq;
      ack_plausible[v] = ack_distance[v] <= sent_distance[v] || at_cut_end[v];
    end
  end

  assign ack_taken = ack_valid && ack_plausible == 2'b11;

  // Settle the rest of the cut packet when the replay starts from its end
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      new_acked[v] = ack_taken ? ack_seq[v] : acked[v];
      settle_now[v] = cut_valid && cut_vc == v[0] && new_acked[v] == cut_end_seq;
      empty[v] = settle_now[v] || (new_acked[v] == written[v] && !writing[v]);
    end
  end

  assign acked_moved = ack_taken && (ack_seq[0] != acked[0] || ack_seq[1] != acked[1]);
  assign unacked = written[0] != acked[0] || written[1] != acked[1];

  // Update acknowledged numbers and credit limits
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      for (int v = 0; v < 2; v++) begin
        acked[v] <= '0;
        freed_limit[v] <= '0;
      end
    end else if (ack_taken) begin
      acked[0] <= ack_seq0;
      acked[1] <= ack_seq1;
      freed_limit[0] <= ack_freed0;
      freed_limit[1] <= ack_freed1;
    end
  end

  assign acked_seq0 = acked[0];
  assign acked_seq1 = acked[1];
  assign credit_freed0 = freed_limit[0];
  assign credit_freed1 = freed_limit[1];

  // Run the replay timer
  assign timer_expired = unacked && timer == TIMER_LAST;
  assign trigger = (ack_valid && ack_nak) || replay_request || timer_expired;

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear || acked_moved || !unacked || trigger) begin
      timer <= '0;
    end else begin
      timer <= timer + 9'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      replay_started <= 1'b0;
      settle <= 1'b0;
    end else begin
      replay_started <= trigger && !link_clear;
      settle <= trigger && !link_clear && settle_now != 2'b00;
    end
  end

  // Replay sequence: the slot being offered now and the one after it
  logic       current_valid;
  logic       current_start;
  logic       current_vc;
  logic [7:0] current_seq;
  logic       upcoming_valid;
  logic       upcoming_vc;
  logic [8:0] upcoming_seq;
  logic       upcoming_in_second;
  logic       second_vc;
  logic [8:0] second_seq;
  logic       second_pending;
  logic       first_vc;
  logic       first_empty;
  logic       second_empty;
  logic [8:0] upcoming_seq_next;
  logic       upcoming_at_end;
  logic       advance;

  // Put the VC of the cut packet last
  assign first_vc = cut_valid && !cut_vc;
  assign first_empty = first_vc ? empty[1] : empty[0];
  assign second_empty = first_vc ? empty[0] : empty[1];

  assign upcoming_seq_next = upcoming_seq + 9'd1;
  assign upcoming_at_end = upcoming_seq_next == (upcoming_vc ? written[1] : written[0]);
  assign advance = transmit_advance && current_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      current_valid <= 1'b0;
      current_start <= 1'b0;
      upcoming_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (trigger) begin
      current_valid <= 1'b1;
      current_start <= 1'b1;
      second_pending <= !second_empty;
      upcoming_valid <= !first_empty || !second_empty;
    end else if (advance) begin
      current_valid <= upcoming_valid;
      current_start <= 1'b0;
      if (upcoming_valid && upcoming_at_end && (upcoming_in_second || !second_pending)) begin
        upcoming_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      current_vc <= 1'b0;
      current_seq <= '0;
      upcoming_vc <= 1'b0;
      upcoming_seq <= '0;
      upcoming_in_second <= 1'b0;
      second_vc <= 1'b0;
      second_seq <= '0;
    end else if (trigger) begin
      second_vc <= !first_vc;
      second_seq <= first_vc ? new_acked[0] : new_acked[1];
      upcoming_in_second <= first_empty;
      if (first_empty) begin
        upcoming_vc <= !first_vc;
        upcoming_seq <= first_vc ? new_acked[0] : new_acked[1];
      end else begin
        upcoming_vc <= first_vc;
        upcoming_seq <= first_vc ? new_acked[1] : new_acked[0];
      end
    end else if (advance) begin
      current_vc <= upcoming_vc;
      current_seq <= upcoming_seq[7:0];
      if (!upcoming_at_end) begin
        upcoming_seq <= upcoming_seq_next;
      end else if (!upcoming_in_second) begin
        upcoming_vc <= second_vc;
        upcoming_seq <= second_seq;
        upcoming_in_second <= 1'b1;
      end
    end
  end

  assign replay_valid = current_valid;
  assign replay_start_flit = current_start;
  assign replay_vc = current_vc;

  // Read the slot offered next, or read the current one again across a stall
  logic       read_valid;
  logic       read_vc;
  logic [7:0] read_seq;

  always_comb begin
    if (transmit_advance) begin
      read_valid = upcoming_valid;
      read_vc = upcoming_vc;
      read_seq = upcoming_seq[7:0];
    end else begin
      read_valid = current_valid && !current_start;
      read_vc = current_vc;
      read_seq = current_seq;
    end
  end

  assign read_enable0 = current_valid && read_valid && !read_vc;
  assign read_enable1 = current_valid && read_valid && read_vc;
  assign read_address0 = read_seq;
  assign read_address1 = read_seq;

  // Icarus has no concurrent assertions, so they are left out of its runs
`ifndef __ICARUS__
  logic nak_with_flits;
  logic replayed_flit_sent;

  assign nak_with_flits = ((ack_valid && ack_nak) || replay_request) && !(empty[0] && empty[1]);
  assign replayed_flit_sent = advance && !current_start;

  logic       replay_waiting;
  logic [2:0] replay_wait;

  // Count cycles from a NAK to its first replayed flit
  always_ff @(posedge core_clk) begin
    if (core_reset || link_clear) begin
      replay_waiting <= 1'b0;
      replay_wait <= '0;
    end else if (nak_with_flits) begin
      replay_waiting <= 1'b1;
      replay_wait <= '0;
    end else if (replayed_flit_sent) begin
      replay_waiting <= 1'b0;
    end else if (replay_waiting && replay_wait != 3'd7) begin
      replay_wait <= replay_wait + 3'd1;
    end
  end

  // NAK in cycle 2 of the NAK table, first replayed flit into the mux register by cycle 8
  nak_to_replay_bound: assert property (@(posedge core_clk) disable iff (core_reset || link_clear)
    !replay_waiting || replay_wait <= 3'd5);
`endif

endmodule
