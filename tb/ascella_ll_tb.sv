// Ascella-LL testbench

`timescale 1ns/1ps

module ascella_ll_tb;
  import tb_pkg::*;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  real hclk_period = 2.5;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.7;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Ports
  // Both resets start released and are asserted 0.1 ns after time zero, before
  // any clock edge, so that every flop with an asynchronous set or reset sees
  // the assertion as an edge. Asserted at time zero instead, the gate
  // simulation's power-on step can read a set input before the bench's first
  // values have reached it, and from a random start the final netlist's reset
  // synchroniser then kept its random state until the first core_clk edge.
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  end
  logic [3:0]   rx_locked = 4'h0;
  logic [3:0]   rx_clk = '0;
  logic [31:0]  rx_data0 = '0;
  logic [31:0]  rx_data1 = '0;
  logic [31:0]  rx_data2 = '0;
  logic [31:0]  rx_data3 = '0;
  logic [31:0]  tx_data0 = '0;
  logic [31:0]  tx_data1 = '0;
  logic [31:0]  tx_data2 = '0;
  logic [31:0]  tx_data3 = '0;
  logic         req_valid = '0;
  logic         req_ready = '0;
  logic [127:0] req_data = '0;
  logic [23:0]  req_sideband = '0;
  logic         rsp_valid = '0;
  logic         rsp_ready = '0;
  logic [127:0] rsp_data = '0;
  logic [23:0]  rsp_sideband = '0;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = '0;
  logic [31:0]  hrdata = '0;
  logic         hreadyout = '0;
  logic         hresp = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out = '0;

  assign hready = hreadyout;

  // The bench runs on the clock of the core domain, which is scan_clk in test mode, so that the
  // partner and the transaction layer pause and step with the block while core_clk runs on
  logic bench_clk;

  assign bench_clk = test_mode ? scan_clk : core_clk;

  ascella_ll dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_locked    (rx_locked),
    .rx_data0     (rx_data0),
    .rx_data1     (rx_data1),
    .rx_data2     (rx_data2),
    .rx_data3     (rx_data3),
    .tx_data0     (tx_data0),
    .tx_data1     (tx_data1),
    .tx_data2     (tx_data2),
    .tx_data3     (tx_data3),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .req_sideband (req_sideband),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_sideband (rsp_sideband),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  partner_link u_partner (
    .core_clk (bench_clk),
    .tx_data0 (tx_data0),
    .tx_data1 (tx_data1),
    .tx_data2 (tx_data2),
    .tx_data3 (tx_data3),
    .rx_clk   (rx_clk),
    .rx_data0 (rx_data0),
    .rx_data1 (rx_data1),
    .rx_data2 (rx_data2),
    .rx_data3 (rx_data3)
  );

  transaction_model u_transaction (
    .core_clk     (bench_clk),
    .core_rst_n   (core_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .req_sideband (req_sideband),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_sideband (rsp_sideband)
  );

  always @(negedge bench_clk)
    cycle <= cycle + 1;

  // Port rules around resets

  int core_reset_edges = '0;
  longint core_release_cycle = -1;
  bit quiet_pending = '0;

  always @(negedge bench_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      quiet_pending = 0;
      if (core_reset_edges >= 1) begin
        if (req_ready === 1'b1)
          fail("req_ready high during core reset");
        if (rsp_valid === 1'b1)
          fail("rsp_valid high during core reset");
      end
    end else begin
      if (core_reset_edges != 0) begin
        core_release_cycle = cycle;
        quiet_pending = 1;
        core_reset_edges = 0;
      end
      if (quiet_pending) begin
        if (req_ready === 1'b1) begin
          if (cycle - core_release_cycle < 2048)
            fail($sformatf("req_ready high %0d cycles after core reset, before the 2,048-cycle quiet time",
                           cycle - core_release_cycle));
          else
            note($sformatf("req_ready rises %0d cycles after core reset", cycle - core_release_cycle));
          quiet_pending = 0;
        end else if (cycle - core_release_cycle == 2048 + 24)
          fail("req_ready still low 2,072 cycles after core reset");
      end
    end
  end

  int hreset_edges = '0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("during hresetn hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
    end else
      hreset_edges = 0;
  end

  // AHB-Lite master: drive after the falling edge, sample just before the rising edge

  bit ahb_aborted = '0;

  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output int waits);
    bit error_first;
    error = 0;
    error_first = 0;
    waits = 0;
    read_data = 'x;
    ahb_aborted = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    #0.1;
    while (!hreadyout) begin
      @(negedge hclk);
      #0.1;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    forever begin
      #0.1;
      if (!hresetn) begin
        ahb_aborted = 1;
        break;
      end
      if (hreadyout) begin
        read_data = hrdata;
        error = hresp;
        break;
      end
      if (hresp)
        error_first = 1;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access to %08h holds hreadyout low for 200 cycles", address));
        break;
      end
      @(negedge hclk);
    end
    if (error && !error_first)
      fail($sformatf("ERROR response to %08h without its first cycle", address));
    @(posedge hclk);
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    bit error;
    int waits;
    ahb_access(0, {24'h0, offset}, '0, 3'd2, value, error, waits);
    if (error)
      fail($sformatf("ERROR response to a read of register %02h", offset));
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    bit error;
    int waits;
    logic [31:0] unused;
    ahb_access(1, {24'h0, offset}, value, 3'd2, unused, error, waits);
    if (error)
      fail($sformatf("ERROR response to a write of register %02h", offset));
  endtask

  task automatic expect_reg(input logic [7:0] offset, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(offset, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    else
      note($sformatf("%s = %0d", name, value));
  endtask

  task automatic set_reissue_timeout(int value);
    reg_write(REG_REISSUE_TIMEOUT, value);
    note_reissue_timeout(value);
  endtask

  task automatic set_retry_limit(int value);
    reg_write(REG_RETRY_LIMIT, value);
    retry_limit = value;
  endtask

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge bench_clk);
  endtask

  task automatic wait_link(int limit, string what);
    longint start;
    start = cycle;
    while (!(partner_active && block_active && partner_rx_locked)) begin
      @(negedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("link not active %0d cycles after %s", limit, what));
        return;
      end
    end
    note($sformatf("link active %0d cycles after %s", cycle - start, what));
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = cycle;
    while (req_ready !== 1'b1) begin
      @(negedge bench_clk);
      if (cycle - start > limit) begin
        fail("req_ready does not rise");
        return;
      end
    end
  endtask

  task automatic configure_lanes(real ppm, int skew0, int skew1, int skew2, int skew3);
    real period;
    period = core_period * (1.0 - ppm * 1.0e-6);
    lane_period = '{period, period, period, period};
    lane_skew = '{skew0, skew1, skew2, skew3};
    note($sformatf("rx_clk period %.7f ns (%.0f ppm), lane skew %0d %0d %0d %0d words", period, ppm,
                   skew0, skew1, skew2, skew3));
  endtask

  task automatic core_reset(int length);
    @(negedge bench_clk);
    #(core_period * 0.3);
    assert_core_reset(length);
  endtask

  // Assert core_rst_n at once, at any phase of core_clk
  task automatic assert_core_reset(int length);
    core_rst_n = 1'b0;
    block_reset_pending = 1;
    partner_active = 0;
    block_active = 0;
    u_partner.flush_after_block_restart();
    wait_cycles(length);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    block_reset_pending = 0;
    note_reissue_timeout(1024);
    retry_limit = 2;
  endtask

  task automatic bring_up();
    if ($realtime < 0.1) #(0.1 - $realtime);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_locked = 4'h0;
    block_reset_pending = 1;
    wait_cycles(20);
    hresetn = 1'b1;
    rx_locked = 4'hF;
    wait_cycles(4);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    block_reset_pending = 0;
    wait_link(6000, "reset");
  endtask

  // Stop new requests and wait until every tag has its completion or timeout
  task automatic drain(int limit);
    longint start;
    traffic_enable = 0;
    start = cycle;
    while (u_transaction.outstanding_tags() != 0 || directed_requests.size() != 0) begin
      @(negedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d tags still outstanding %0d cycles after traffic stopped",
                       u_transaction.outstanding_tags(), limit));
        for (int tag = 0; tag < 256; tag++)
          if (tags[tag].outstanding)
            note($sformatf("  tag %0d gen %0d %s VC%0d accepted %0d, deadline %0d, reissues %0d, seen %0d", tag,
                           tags[tag].generation, tags[tag].is_write ? "write" : "read", tags[tag].vc,
                           tags[tag].accept_cycle, tags[tag].deadline, tags[tag].reissues, tags[tag].seen_on_link));
        return;
      end
    end
    wait_cycles(200);
    note($sformatf("drained in %0d cycles", cycle - start));
  endtask

  task automatic request(logic [1:0] kind, bit vc, int tag);
    directed_request_t entry;
    entry.kind = kind;
    entry.vc = vc;
    entry.length = kind == KIND_WRITE ? 4 : 0;
    entry.tag = tag;
    directed_requests.push_back(entry);
  endtask

  task automatic wait_tag_done(int tag, int limit);
    longint start;
    start = cycle;
    while (directed_requests.size() != 0 || !tags[tag].outstanding) begin
      @(negedge bench_clk);
      if (cycle - start > 200) begin
        fail($sformatf("request with tag %0d not accepted", tag));
        return;
      end
    end
    while (tags[tag].outstanding) begin
      @(negedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("tag %0d not resolved within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic check_counters(int lcrc, int ecrc, int duplicates, int reissues, int timeouts, int replays);
    expect_reg(REG_LCRC_ERRORS, lcrc, "LCRC_ERRORS");
    expect_reg(REG_ECRC_ERRORS, ecrc, "ECRC_ERRORS");
    expect_reg(REG_DUP_COMPLETIONS, duplicates, "DUP_COMPLETIONS");
    expect_reg(REG_REISSUES, reissues, "REISSUES");
    expect_reg(REG_TIMEOUTS, timeouts, "TIMEOUTS");
    expect_reg(REG_REPLAYS, replays, "REPLAYS");
  endtask

  task automatic check_counters_observed();
    longint start;

    // Let the partner send what it still holds, duplicates included, and our block free all of it
    // before the counts are judged
    start = cycle;
    while ((u_partner.completions_waiting() != 0 || !u_partner.all_freed()) && cycle - start < 4000)
      wait_cycles(10);
    if (!u_partner.all_freed())
      fail("our block has not freed every flit that the partner sent");
    wait_cycles(20);
    u_transaction.final_drain();
    check_counters(observed_block_naks, expected_ecrc_drops, expected_dup_drops, observed_reissues,
                   delivered_timeouts, replays_started_seen);
  endtask

  // Tests

  // Sustained traffic: throughput figures and activity for power
  task automatic test_workload();
    longint start_cycle;
    longint start_block_nonidle;
    longint start_block_skip;
    longint start_partner_nonidle;
    longint start_partner_skips;
    longint start_waits;
    longint start_partner_slots;
    longint start_block_idle;
    longint window;
    real tx_rate;
    real rx_rate;
    watchdog_cycles = 40000;
    configure_lanes(300.0, 0, 1, 1, 0);
    lane_phase = '{0.0, 0.2, 0.4, 0.6};
    lane_delay = '{0.10, 0.20, 0.30, 0.45};
    traffic_pattern = 0;
    traffic_enable = 1;
    bring_up();
    wait_ready(2200);

    // Hold the partner's completions for a while so that it never runs dry in the window
    completions_enabled = 0;
    wait_cycles(150);
    completions_enabled = 1;
    wait_cycles(300);

    start_cycle = cycle;
    start_block_nonidle = block_flits_nonidle;
    start_block_skip = block_skip_cycles;
    start_block_idle = block_flits_idle;
    start_partner_nonidle = partner_flits_sent_nonidle;
    start_partner_skips = partner_skip_sets;
    start_partner_slots = partner_data_slots;
    start_waits = u_transaction.request_waits;
    wait_cycles(10240);
    window = cycle - start_cycle;
    tx_rate = 100.0 * real'(block_flits_nonidle - start_block_nonidle) /
              real'(window - (block_skip_cycles - start_block_skip));
    rx_rate = 100.0 * real'(partner_flits_sent_nonidle - start_partner_nonidle) /
              real'(partner_data_slots - start_partner_slots);
    note($sformatf("window %0d cycles, %0d of our skip cycles, %0d partner skip sets, %0d requests accepted",
                   window, block_skip_cycles - start_block_skip, partner_skip_sets - start_partner_skips,
                   requests_accepted));
    note($sformatf("mean request to completion %0d cycles over %0d completions",
                   u_transaction.round_trip_total / (delivered_completions + 1), delivered_completions));
    note($sformatf("%0d cycles with req_valid high and req_ready low, %0d idle flits sent",
                   u_transaction.request_waits - start_waits, block_flits_idle - start_block_idle));
    $display("FIGURE tx_flit_rate_pct %.2f", tx_rate);
    $display("FIGURE rx_flit_rate_pct %.2f", rx_rate);

    // Hold both directions to one flit per cycle, skip sets aside
    if (tx_rate < 99.0 || rx_rate < 99.0)
      fail($sformatf("flit rates %.2f%% and %.2f%% are below one flit per cycle", tx_rate, rx_rate));

    drain(3000);
    full_load_case();
    check_counters_observed();
    if (observed_block_naks != 0 || replays_started_seen != 0)
      fail("NAK or replay in the error-free workload");
  endtask

  // Full load on both VCs: a request offered in every cycle, writes of four payload flits and header-only
  // reads in random order on random VCs. Every data slot of our transmitter must carry a flit, ACKs,
  // replays and reissues included, in each window. The random stream is seeded again for each window,
  // and the partner withholds the completions of two reads in it, so that their reissues share the load.
  localparam int FULL_LOAD_WINDOW = 6000;
  localparam int FULL_LOAD_SEEDS[3] = '{11, 23, 37};
  localparam int FULL_LOAD_WITHHELD = 2;

  // Send one read with a free tag whose first completion the partner withholds
  task automatic withheld_read();
    int tag;
    tag = int'(u_transaction.free_tags[$]);
    drop_completion_count[tag] = 1;
    request(KIND_READ, 1'($urandom_range(1)), tag);
  endtask

  task automatic full_load_case();
    longint start_cycle;
    longint start_idle;
    longint start_nonidle;
    longint start_skip;
    longint slots;
    longint idles;
    longint start_gaps;
    longint start_waits;
    int start_reissues;
    note("full load on both VCs, writes and reads in random order");

    // Read completions of one payload flit keep the partner's direction below full load, so that
    // completions return as fast as requests leave and the transaction layer never runs out of tags
    read_completion_length = 1;
    traffic_pattern = 7;
    tag_limit = 256;
    rsp_ready_pattern = 0;
    traffic_enable = 1;
    wait_cycles(300);
    foreach (FULL_LOAD_SEEDS[i]) begin
      void'($urandom(FULL_LOAD_SEEDS[i]));
      start_cycle = cycle;
      start_idle = block_flits_idle;
      start_nonidle = block_flits_nonidle;
      start_skip = block_skip_cycles;
      start_gaps = u_transaction.offer_gaps;
      start_reissues = observed_reissues;
      start_waits = u_transaction.request_waits;
      repeat (FULL_LOAD_WITHHELD) begin
        withheld_read();
        wait_cycles(FULL_LOAD_WINDOW / (2 * FULL_LOAD_WITHHELD));
      end
      wait_cycles(FULL_LOAD_WINDOW / 2);
      slots = (cycle - start_cycle) - (block_skip_cycles - start_skip);
      idles = block_flits_idle - start_idle;
      note($sformatf("seed %0d: %0d data slots, %0d flits, %0d IDLE flits, %0d cycles with req_ready low, %0d reissues",
                     FULL_LOAD_SEEDS[i], slots, block_flits_nonidle - start_nonidle, idles,
                     u_transaction.request_waits - start_waits, observed_reissues - start_reissues));
      if (u_transaction.offer_gaps != start_gaps)
        fail($sformatf("full load, seed %0d: no request offered in %0d cycles, %0d tags outstanding", FULL_LOAD_SEEDS[i],
                       u_transaction.offer_gaps - start_gaps, u_transaction.outstanding_tags()));
      if (idles != 0) begin
        fail($sformatf("full load, seed %0d: %0d IDLE flits in %0d data slots, last at cycle %0d", FULL_LOAD_SEEDS[i],
                       idles, slots, block_idle_cycles[$]));
      end
    end
    drain(3000);
    read_completion_length = 4;
  endtask

  // Lanes at +300 or -300 ppm with the rated lane-to-lane skew
  task automatic test_lane(real ppm);
    longint start;
    watchdog_cycles = 47000;
    configure_lanes(ppm, 0, 1, 1, RATED_SKEW);

    // Give the late lane the early lane's phase, so that the skew is exactly the rated one
    lane_phase = '{0.0, 0.3, 0.65, 0.0};
    lane_delay = '{0.45, 0.10, 0.30, 0.20};
    traffic_pattern = 3;
    tag_limit = 96;
    traffic_enable = 1;
    bring_up();
    wait_ready(2200);

    start = cycle;
    while (cycle - start < 40000) begin
      wait_cycles(5000);
      note($sformatf("%0d requests accepted, %0d completions delivered", requests_accepted, delivered_completions));
    end
    drain(2500);
    check_counters_observed();
    if (observed_block_naks != 0 || replays_started_seen != 0)
      fail("NAK or replay on the lane test");
    if (delivered_completions < 1000)
      fail($sformatf("only %0d completions delivered", delivered_completions));
  endtask

  // NAK timing. Each NAK keeps its word index in the partner's stream, the cycle of its first
  // replayed flit at our pins and the cycle of our marker nearest to it (NO_MARKER for none within
  // 200 cycles).
  longint nak_period[$];
  longint nak_word[$];
  longint nak_out[$];
  longint nak_marker[$];
  int nak_position_shift = '0;

  localparam longint NO_MARKER = -1000000;

  function automatic int cycles_to_marker();
    return (1024 - block_tx_position) % 1024;
  endfunction

  function automatic longint partner_position();
    return (u_partner.words_produced + u_partner.word_counter_offset) % 1024;
  endfunction

  function automatic longint partner_period(longint word);
    return (word + u_partner.word_counter_offset) / 1024;
  endfunction

  // The deskew output register cannot be seen at the ports, so a NAK is placed by its word index.
  // Between two partner skip sets every lane reads one word per cycle and deskew releases one flit
  // per cycle, so in one partner skip period each flit leaves deskew a fixed offset of cycles after
  // its word index. The offset moves at the skip sets, where the elastic buffers add or drop a word.
  //
  // The replay timer gives the offset of a period without the NAK path. It replays 512 cycles after
  // the update in cycle 2 of the last ACK that moved a sequence number, in the way a NAK does in its
  // cycle 2, so that ACK's first replayed flit reaches the output registers 518 cycles after the ACK
  // left deskew. A period without that takes its offset from its NAKs with our skip set well away,
  // as the table's 6 cycles.
  localparam int NAK_TO_REPLAY = 6;
  localparam int TIMER_TO_REPLAY = 518;
  localparam int NO_PLACE = -100;

  longint timed_offset[longint];

  // Our marker reached the pins well away from the replay of this NAK
  function automatic bit nak_clear(int index);
    return nak_marker[index] < nak_out[index] - 24 || nak_marker[index] > nak_out[index];
  endfunction

  function automatic bit period_offset(longint period, output longint offset);
    bit found;
    found = 0;
    offset = 0;
    if (timed_offset.exists(period)) begin
      offset = timed_offset[period];
      return 1;
    end
    foreach (nak_word[i])
      if (nak_period[i] == period && nak_clear(i) &&
          (!found || nak_out[i] - nak_word[i] - NAK_TO_REPLAY < offset)) begin
        offset = nak_out[i] - nak_word[i] - NAK_TO_REPLAY;
        found = 1;
      end
    return found;
  endfunction

  // Cycles from the NAK leaving deskew to its first replayed flit in the output registers, and
  // from the NAK leaving deskew to our marker entering them, NO_PLACE for a marker well away
  function automatic bit nak_timing(int index, output int count, output int place);
    longint offset;
    count = -1;
    place = NO_PLACE;
    if (!period_offset(nak_period[index], offset))
      return 0;
    count = int'(nak_out[index] - nak_word[index] - offset);
    if (nak_marker[index] > nak_out[index] - 30 && nak_marker[index] < nak_out[index] + 30)
      place = int'(nak_marker[index] - nak_word[index] - offset);
    return 1;
  endfunction

  // Cycles that the table gives for our skip set at a place
  function automatic int table_cycles(int place);
    if (place >= 1 && place <= 2)
      return NAK_TO_REPLAY + place;
    if (place >= 3 && place <= 6)
      return 9;
    return NAK_TO_REPLAY;
  endfunction

  // NAKs from this index on belong to the lane rate being swept
  int sweep_first = '0;

  function automatic bit place_judged(int place);
    int count;
    int found;
    for (int i = sweep_first; i < nak_word.size(); i++)
      if (nak_timing(i, count, found) && found == place)
        return 1;
    return 0;
  endfunction

  // Have the partner NAK our next packet, hold the NAK as asked, and time the replay
  task automatic measure_nak(int delay, longint release_cycle);
    longint start;
    real latency;
    real lead;
    int position;
    string place;
    string source;
    nak_word_index = -1;
    replay_load_seen = 0;
    nak_timing_armed = 1;
    partner_nak_delay = delay;
    partner_nak_release_cycle = release_cycle;
    force_partner_nak = 1;

    start = cycle;
    while (!replay_load_seen && cycle - start <= 400)
      @(negedge bench_clk);
    nak_timing_armed = 0;
    partner_nak_delay = 0;
    partner_nak_release_cycle = 0;
    if (!replay_load_seen) begin
      fail("no replayed flit after a NAK");
      return;
    end
    latency = (replay_load_time - nak_pin_time) / core_period;
    lead = (nak_pin_time - partner_nak_release_time) / core_period;
    position = replay_cut_class;
    if (position >= 0)
      nak_position_shift = (position - int'(partner_nak_hold % 5) + 5) % 5;

    // Let the replay finish, then see where our nearest marker came
    wait_cycles(150);
    nak_period.push_back(partner_period(nak_word_index));
    nak_word.push_back(nak_word_index);
    nak_out.push_back(replay_load_cycle);
    nak_marker.push_back(last_tx_marker_cycle > replay_load_cycle - 200 ? last_tx_marker_cycle : NO_MARKER);
    place = position < 0 ? "no 5-flit packet" : position == 4 ? "a whole packet" : $sformatf("flit %0d", position);
    source = $sformatf("NAK held %0d cycles, at the pins %.2f cycles after its release", partner_nak_hold, lead);
    if (nak_marker[$] != NO_MARKER)
      place = $sformatf("%s, our marker %0d cycles after it", place, nak_marker[$] - replay_load_cycle);
    note($sformatf("%s, word %0d in partner skip period %0d, pins to first replayed flit %.2f cycles, cut after %s",
                   source, nak_word_index, nak_period[$], latency, place));
  endtask

  // Time one partner skip period by a NAK and by our replay timer. The NAK is sent early in the
  // period with our marker well away, then the partner stops acknowledging, so that its last ACK
  // that moved a number is in the same period. A period in which our skip set could stall the
  // timer's replay is passed over.
  task automatic time_period();
    longint period;
    longint start;
    longint ack_word;
    int replays;
    int firsts;
    for (int attempt = 0; attempt < 4; attempt++) begin
      start = cycle;
      while (!(partner_position() >= 20 + 60 * attempt && partner_position() < 320 + 60 * attempt &&
               cycles_to_marker() > 100 && cycles_to_marker() < 900) && cycle - start < 2200)
        @(negedge bench_clk);
      period = partner_period(u_partner.words_produced);
      measure_nak(0, 0);
      if (nak_period.size() == 0 || nak_period[$] != period || !nak_clear(nak_period.size() - 1)) begin
        note("NAK left its partner skip period or met our skip set, timing again");
        continue;
      end

      replays = replays_started_seen;
      firsts = replay_first_count;
      force_partner_silent_error = 1;
      start = cycle;
      while (replays_started_seen == replays && cycle - start < 1000)
        @(negedge bench_clk);
      if (replays_started_seen == replays) begin
        fail("our replay timer never replayed");
        return;
      end
      note($sformatf("our replay timer replays %0d cycles after the partner's last ACK",
                     cycle - partner_last_ack_cycle));
      if (cycle - partner_last_ack_cycle < 512 || cycle - partner_last_ack_cycle > 512 + 64)
        fail($sformatf("replay timer fired %0d cycles after the last ACK, expected 512 plus the path",
                       cycle - partner_last_ack_cycle));
      ack_word = partner_last_ack_word;
      while (replay_first_count == firsts && cycle - start < 1100)
        @(negedge bench_clk);
      wait_cycles(300);
      if (replay_first_count == firsts) begin
        fail("no replayed flit after our replay timer");
        return;
      end
      if (partner_period(ack_word) != period || !partner_last_ack_open ||
          (last_tx_marker_cycle <= replay_first_cycle && last_tx_marker_cycle >= replay_first_cycle - 24)) begin
        note("last ACK outside the period, nothing to replay, or our skip set near the timer's replay, timing again");
        continue;
      end
      timed_offset[period] = replay_first_cycle - ack_word - TIMER_TO_REPLAY;
      note($sformatf("partner skip period %0d timed by our replay timer: the NAK took %0d cycles from deskew",
                     period, nak_out[$] - nak_word[$] - timed_offset[period]));
      return;
    end
    fail("no partner skip period could be timed by our replay timer");
  endtask

  // Steer the partner's hold towards a cut position not yet seen
  task automatic position_nak();
    int position;
    position = -1;
    for (int place = 0; place < 5; place++)
      if (position < 0 && cut_position_hits[place] == 0)
        position = place;
    measure_nak(position < 0 ? $urandom_range(0, 4) : (position - nak_position_shift + 5) % 5, 0);
  endtask

  task automatic wait_marker_distance(int cycles);
    longint start;
    start = cycle;
    while (cycles_to_marker() != cycles && cycle - start <= 1100)
      @(negedge bench_clk);
    if (cycles_to_marker() != cycles)
      fail("our lanes lost their word count");
  endtask

  // Aim a NAK so that our marker enters the output registers a given number of cycles after the
  // NAK leaves deskew. A NAK in the same partner skip period with our skip set well away gives the
  // period's offset, and the partner holds the aimed NAK until the word that puts it in place.
  task automatic aim_nak(int place);
    longint marker;
    longint offset;
    longint target;
    wait_marker_distance(place + 400);
    position_nak();
    if (!nak_clear(nak_word.size() - 1))
      return;
    offset = nak_out[$] - nak_word[$] - NAK_TO_REPLAY;
    marker = last_tx_marker_cycle;
    while (marker < cycle)
      marker += 1024;
    target = marker - offset - place;
    if (partner_period(target) != nak_period[$] || target < u_partner.words_produced + 40) begin
      note($sformatf("word %0d for our marker %0d cycles after the NAK leaves deskew is out of reach", target, place));
      return;
    end
    measure_nak(0, target + u_partner.production_lag);
    wait_cycles(20);
    position_nak();
  endtask

  // Places of our skip set that can stall the path, from the NAK leaving deskew to the first replayed
  // flit in the output registers, with 2 cycles of margin before and 1 after
  localparam int SKIP_PLACE_LOW = -2;
  localparam int SKIP_PLACE_HIGH = 7;

  // Sweep NAKs until our skip set has been at every place in the window and, where asked, a replay
  // has cut after each flit of a 5-flit packet, or until the cycle budget runs out
  task automatic sweep_naks(bit all_cuts, int budget);
    longint start;
    int skip;
    int position;
    string missing;
    start = cycle;

    // Take one NAK at each partner hold first, to find the front end and how the cut moves
    for (int delay = 0; delay < (all_cuts ? 5 : 2); delay++) begin
      wait_cycles($urandom_range(20, 60));
      measure_nak(delay, 0);
    end

    forever begin
      skip = NO_PLACE;
      for (int place = SKIP_PLACE_LOW; place <= SKIP_PLACE_HIGH; place++)
        if (skip == NO_PLACE && !place_judged(place))
          skip = place;
      position = -1;
      for (int place = 0; place < 5; place++)
        if (all_cuts && position < 0 && cut_position_hits[place] == 0)
          position = place;
      if (skip == NO_PLACE && position < 0)
        break;

      if (cycle - start > budget) begin
        missing = "";
        for (int place = 0; place < 5; place++)
          if (all_cuts && cut_position_hits[place] == 0)
            missing = {missing, place == 4 ? ", cut after a whole packet" : $sformatf(", cut after flit %0d", place)};
        for (int place = SKIP_PLACE_LOW; place <= SKIP_PLACE_HIGH; place++)
          if (!place_judged(place))
            missing = {missing, $sformatf(", our marker %0d cycles after the NAK leaves deskew", place)};
        fail($sformatf("NAK sweep ran out of its %0d cycles, missing: %s", budget,
                       missing.substr(2, missing.len() - 1)));
        return;
      end

      if (skip != NO_PLACE)
        aim_nak(skip);
      else begin
        wait_cycles($urandom_range(20, 60));
        position_nak();
      end
    end

    note($sformatf("NAK sweep done in %0d cycles, cut after header %0d, payload 1 %0d, 2 %0d, 3 %0d, packet %0d",
                   cycle - start, cut_position_hits[0], cut_position_hits[1], cut_position_hits[2],
                   cut_position_hits[3], cut_position_hits[4]));
  endtask

  // Hold every NAK from the first given one on to the table, and return the largest count
  function automatic int judge_nak_timing(int first, string rate);
    int count;
    int place;
    int worst;
    int judged;
    int timed;
    int place_worst[int];
    worst = -1;
    judged = 0;
    timed = 0;
    for (int i = first; i < nak_word.size(); i++) begin
      if (!nak_timing(i, count, place)) begin
        note($sformatf("NAK in partner skip period %0d not judged, no offset for its period", nak_period[i]));
        continue;
      end
      judged++;
      if (timed_offset.exists(nak_period[i]))
        timed++;
      if (count > worst)
        worst = count;
      if (!place_worst.exists(place) || count > place_worst[place])
        place_worst[place] = count;
      if (count != table_cycles(place)) begin
        string source;
        string skip;
        source = "its NAKs";
        if (timed_offset.exists(nak_period[i]))
          source = "the replay timer";
        skip = "our skip set well away";
        if (place != NO_PLACE)
          skip = $sformatf("our marker %0d cycles after", place);
        source = $sformatf("NAK in partner skip period %0d, timed by %s,", nak_period[i], source);
        fail($sformatf("%s takes %0d cycles from deskew to the first replayed flit with %s, table %0d", source, count,
                       skip, table_cycles(place)));
      end
    end
    for (int place = SKIP_PLACE_LOW; place <= SKIP_PLACE_HIGH; place++)
      note($sformatf("%s: our marker %0d cycles after the NAK leaves deskew: %0d cycles to the first replayed flit",
                     rate, place, place_worst.exists(place) ? place_worst[place] : -1));
    note($sformatf("%s: %0d of %0d NAKs judged, %0d against the replay timer", rate, judged,
                   nak_word.size() - first, timed));
    if (judged == 0)
      fail($sformatf("%s: no NAK was judged", rate));
    if (timed == 0)
      fail($sformatf("%s: no NAK was judged against the replay timer", rate));
    return worst;
  endfunction

  // Hold the partner's NAK back while our block keeps sending, so that many flits of both VCs wait
  // for replay, until a replay cuts a VC0 packet after its first payload flit
  task automatic cut_vc0_after_payload();
    int naks;
    int replays;
    longint start;
    for (int attempt = 0; attempt < 16; attempt++) begin
      naks = observed_block_naks;
      replays = replays_started_seen;
      force_partner_silent_error = 1;
      wait_cycles(40 + attempt);
      inject_late_nak = 1;
      start = cycle;
      while (replays_started_seen == replays && cycle - start < 300)
        wait_cycles(1);
      wait_cycles(200);
      if (replays_started_seen != replays + 1 || observed_block_naks != naks) begin
        fail($sformatf("late NAK: %0d replays and %0d NAKs from our block, expected one replay and no NAK",
                       replays_started_seen - replays, observed_block_naks - naks));
        return;
      end
      note($sformatf("late NAK cut VC%0d at position %0d, %0d VC0 and %0d VC1 flits replayed", replay_cut_vc_seen,
                     replay_cut_position, replay_vc_flits[0], replay_vc_flits[1]));
      if (replay_cut_vc_seen == 0 && replay_cut_position == 1 && replay_vc_flits[1] >= 20)
        return;
    end
    fail("no late NAK cut a VC0 packet after its first payload flit");
  endtask

  task automatic expect_naks(int previous, int added, string what);
    if (observed_block_naks != previous + added)
      fail($sformatf("%s: %0d NAKs from our block, expected %0d", what, observed_block_naks - previous, added));
  endtask

  task automatic test_errors();
    int naks;
    int replays;
    int first;
    int worst;
    int rate_worst;
    real ppm[3] = '{0.0, 300.0, -300.0};
    watchdog_cycles = 70000;

    // Start at the core frequency, then repeat the NAK timing at both lane rate limits
    configure_lanes(0.0, 0, 0, 0, 0);
    lane_phase = '{0.0, 0.1, 0.2, 0.3};
    traffic_pattern = 1;
    traffic_enable = 1;
    bring_up();
    set_reissue_timeout(600);
    wait_ready(2200);
    wait_cycles(300);

    note("LCRC error");
    naks = observed_block_naks;
    inject_lcrc_error = 1;
    wait_cycles(400);
    expect_naks(naks, 1, "LCRC error");

    note("control CRC error");
    naks = observed_block_naks;
    inject_control_error = 1;
    wait_cycles(400);
    expect_naks(naks, 1, "control CRC error");

    note("corrupted length");
    naks = observed_block_naks;
    inject_length_error = 1;
    wait_cycles(600);
    expect_naks(naks, 1, "corrupted length");

    note("invalid flit type");
    naks = observed_block_naks;
    inject_bad_type = 1;
    wait_cycles(400);
    expect_naks(naks, 1, "invalid type");

    note("ECRC-only error");
    naks = observed_block_naks;
    inject_ecrc_error = 1;
    wait_cycles(400);
    expect_naks(naks, 0, "ECRC-only error");

    note("lost NAK from our block, partner replay timer");
    naks = observed_block_naks;
    ignore_next_block_nak = 1;
    inject_lcrc_error = 1;
    wait_cycles(1000);
    expect_naks(naks, 1, "lost NAK");

    worst = -1;
    foreach (ppm[rate]) begin
      string label;
      label = $sformatf("%.0f ppm", ppm[rate]);
      if (rate != 0) begin
        configure_lanes(ppm[rate], 0, 0, 0, 0);
        wait_cycles(300);
      end
      first = nak_word.size();
      sweep_first = first;

      note($sformatf("%s: lost NAK from the partner, our replay timer against a NAK", label));
      time_period();

      if (rate == 0) begin
        note($sformatf("%s: NAK sweep across skip sets and packet positions", label));
        sweep_naks(1, 20000);
      end else begin
        note($sformatf("%s: NAK sweep across skip sets", label));
        sweep_naks(0, 16000);
      end

      // With one VC idle the replay's first VC can be the empty one
      if (rate == 0) begin
        note("NAKs with traffic on VC1 only, then on VC0 only");
        traffic_vc_enable = '{0, 1};
        wait_cycles(200);
        for (int i = 0; i < 3; i++)
          measure_nak(0, 0);
        traffic_vc_enable = '{1, 0};
        wait_cycles(200);
        for (int i = 0; i < 4; i++)
          measure_nak(0, 0);
        traffic_vc_enable = '{1, 1};

        note("late NAK cuts a VC0 packet after its first payload flit while VC1 waits for replay");
        cut_vc0_after_payload();
      end

      rate_worst = judge_nak_timing(first, label);
      if (rate_worst > worst)
        worst = rate_worst;
    end
    $display("FIGURE nak_to_replay_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("NAK to first replayed flit takes %0d cycles, bound 10", worst));

    drain(3000);
    check_counters_observed();
  endtask

  // Deadlines beyond 32768 cycles. The scanner reaches a due tag within one 256-cycle visit, and a
  // reissue then needs REISSUE_FLIGHT more to reach the lanes.
  localparam int LONG_TIMEOUT = 33000;
  localparam int SCAN_VISIT = 256;
  localparam int TIMEOUT_PATH = 16;
  bit long_deadline_done = '0;

  // Time the reissue of a read and the timeout of a write against their deadlines
  task automatic watch_deadlines(int read_tag, int write_tag, int timeout, string what);
    longint read_deadline;
    longint write_deadline;
    longint reissue_cycle;
    longint timeout_cycle;
    longint last;
    read_deadline = tags[read_tag].accept_cycle + timeout;
    write_deadline = tags[write_tag].accept_cycle + timeout;
    reissue_cycle = -1;
    timeout_cycle = -1;
    last = (read_deadline > write_deadline ? read_deadline : write_deadline) + SCAN_VISIT + REISSUE_FLIGHT + 8;
    while ((reissue_cycle < 0 || timeout_cycle < 0) && cycle <= last) begin
      @(negedge bench_clk);
      if (reissue_cycle < 0 && tags[read_tag].reissues != 0)
        reissue_cycle = cycle;
      if (timeout_cycle < 0 && !tags[write_tag].outstanding)
        timeout_cycle = cycle;
    end

    if (reissue_cycle < 0)
      fail($sformatf("read tag %0d not reissued %0d cycles after its deadline %0d (%s)", read_tag,
                     cycle - read_deadline, read_deadline, what));
    else begin
      note($sformatf("read tag %0d reissued %0d cycles after acceptance, %0d after its deadline", read_tag,
                     reissue_cycle - tags[read_tag].accept_cycle, reissue_cycle - read_deadline));
      if (reissue_cycle > read_deadline + SCAN_VISIT + REISSUE_FLIGHT + 8)
        fail($sformatf("read tag %0d reissued %0d cycles after its deadline, later than one scanner visit (%s)",
                       read_tag, reissue_cycle - read_deadline, what));
    end
    if (timeout_cycle < 0)
      fail($sformatf("write tag %0d not timed out %0d cycles after its deadline %0d (%s)", write_tag,
                     cycle - write_deadline, write_deadline, what));
    else begin
      note($sformatf("write tag %0d timed out %0d cycles after acceptance, %0d after its deadline", write_tag,
                     timeout_cycle - tags[write_tag].accept_cycle, timeout_cycle - write_deadline));
      if (timeout_cycle > write_deadline + SCAN_VISIT + TIMEOUT_PATH)
        fail($sformatf("write tag %0d timed out %0d cycles after its deadline, later than one scanner visit (%s)",
                       write_tag, timeout_cycle - write_deadline, what));
    end
  endtask

  // Timeouts held back by the response port for longer than the 17-bit deadline compare spans. The
  // response FIFO and the timeout register fill, so the scanner drops its later results, and once
  // the port opens every tag must time out within a few scanner visits.
  localparam int HELD_TIMEOUTS = 12;
  localparam int HELD_TIMEOUT_TAG = 100;
  localparam int HELD_PORT_CYCLES = 70000;
  localparam int HELD_VISITS = 4;

  task automatic held_timeouts();
    longint start;
    longint opened;
    int waiting;
    note($sformatf("%0d writes without completions, REISSUE_TIMEOUT 200, rsp_ready low for %0d cycles", HELD_TIMEOUTS,
                   HELD_PORT_CYCLES));
    set_retry_limit(0);
    set_reissue_timeout(200);
    wait_cycles(200);
    for (int i = 0; i < HELD_TIMEOUTS; i++) begin
      drop_completion_count[HELD_TIMEOUT_TAG + i] = 1;
      request(KIND_WRITE, i[0], HELD_TIMEOUT_TAG + i);
    end
    while (directed_requests.size() != 0 || !tags[HELD_TIMEOUT_TAG + HELD_TIMEOUTS - 1].outstanding)
      wait_cycles(1);
    rsp_ready_pattern = 2;
    start = cycle;
    while (cycle - start < HELD_PORT_CYCLES) begin
      wait_cycles(10000);
      note($sformatf("rsp_ready low for %0d cycles", cycle - start));
    end

    rsp_ready_pattern = 0;
    opened = cycle;
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int i = 0; i < HELD_TIMEOUTS; i++)
        waiting += tags[HELD_TIMEOUT_TAG + i].outstanding;
    end while (waiting != 0 && cycle - opened < HELD_VISITS * SCAN_VISIT + TIMEOUT_PATH);
    if (waiting != 0) begin
      for (int i = 0; i < HELD_TIMEOUTS; i++)
        if (tags[HELD_TIMEOUT_TAG + i].outstanding)
          fail($sformatf("write tag %0d not timed out %0d cycles after rsp_ready rose, %0d cycles past its deadline",
                         HELD_TIMEOUT_TAG + i, cycle - opened, cycle - tags[HELD_TIMEOUT_TAG + i].deadline));
    end else
      note($sformatf("all %0d timeouts delivered %0d cycles after rsp_ready rose", HELD_TIMEOUTS, cycle - opened));
    set_retry_limit(2);
    set_reissue_timeout(1024);
  endtask

  // End-to-end retry
  task automatic test_retry();
    int reissues;
    int probe_timeouts[2] = '{40000, 65535};
    longint start;
    watchdog_cycles = 44000 + HELD_PORT_CYCLES + 2000;
    configure_lanes(-300.0, 1, 0, 1, 1);
    lane_phase = '{0.5, 0.1, 0.3, 0.9};
    traffic_enable = 0;
    bring_up();
    wait_ready(2200);

    // Wait after each write so that the bench's deadlines use the new value alone
    note($sformatf("REISSUE_TIMEOUT %0d: a read reissued and a write timed out at their deadlines", LONG_TIMEOUT));
    set_reissue_timeout(LONG_TIMEOUT);
    wait_cycles(200);
    drop_completion_count[80] = 1;
    request(KIND_READ, 0, 80);
    drop_completion_count[81] = 1;
    request(KIND_WRITE, 1, 81);
    while (directed_requests.size() != 0 || !tags[81].outstanding)
      wait_cycles(1);
    fork
      begin
        watch_deadlines(80, 81, LONG_TIMEOUT, "deadline above 32,768");
        long_deadline_done = 1;
      end
    join_none

    note("REISSUE_TIMEOUT 40000 and 65535: no reissue or timeout before a late completion");
    foreach (probe_timeouts[i]) begin
      set_reissue_timeout(probe_timeouts[i]);
      wait_cycles(200);
      completion_delay_tag[82 + 2 * i] = 600;
      request(KIND_READ, 0, 82 + 2 * i);
      completion_delay_tag[83 + 2 * i] = 600;
      request(KIND_WRITE, 1, 83 + 2 * i);
    end
    start = cycle;
    while (directed_requests.size() != 0 || tags[82].outstanding || tags[83].outstanding || tags[84].outstanding ||
           tags[85].outstanding) begin
      wait_cycles(1);
      if (cycle - start > 1500) begin
        fail("tags 82 to 85 not resolved within 1,500 cycles");
        break;
      end
    end
    set_reissue_timeout(300);

    note("lost completion: reissue");
    drop_completion_count[10] = 1;
    request(KIND_READ, 0, 10);
    wait_tag_done(10, 1000);
    if (tags[10].reissues != 1)
      fail($sformatf("tag 10 reissued %0d times, expected once", tags[10].reissues));

    note("late duplicate completion");
    duplicate_completion[11] = 80;
    request(KIND_READ, 1, 11);
    wait_tag_done(11, 600);
    wait_cycles(200);

    note("original completion later than its reissue");
    completion_delay_tag[12] = 450;
    request(KIND_READ, 1, 12);
    wait_tag_done(12, 1200);
    wait_cycles(400);

    note("write times out");
    drop_completion_count[20] = 1;
    request(KIND_WRITE, 0, 20);
    wait_tag_done(20, 1000);

    note("read past RETRY_LIMIT 1");
    set_retry_limit(1);
    drop_completion_count[30] = 2;
    request(KIND_READ, 1, 30);
    wait_tag_done(30, 1600);

    note("read past RETRY_LIMIT 2");
    set_retry_limit(2);
    drop_completion_count[31] = 3;
    request(KIND_READ, 0, 31);
    wait_tag_done(31, 2000);

    note("completion with error status");
    error_status_completion[40] = 1;
    request(KIND_READ, 0, 40);
    wait_tag_done(40, 400);

    note($sformatf("waiting for the deadlines of tags 80 and 81 at REISSUE_TIMEOUT %0d", LONG_TIMEOUT));
    wait (long_deadline_done);
    start = cycle;
    while (tags[80].outstanding && cycle - start < 400)
      wait_cycles(1);
    if (tags[80].outstanding)
      fail("the reissue of tag 80 brings no completion");

    note("reuse of tags whose old deadline has passed");
    read_completion_length = 0;
    for (int tag = 0; tag < 256; tag++)
      request(KIND_READ, tag[0], tag);
    drain(2000);
    wait_cycles(350);
    reissues = observed_reissues;
    for (int tag = 255; tag >= 0; tag--)
      request(KIND_READ, tag[1], tag);
    drain(2000);
    wait_cycles(350);
    for (int i = 0; i < 256; i++)
      request(KIND_READ, i[0], (i * 97 + 13) % 256);
    drain(2000);
    if (observed_reissues != reissues)
      fail($sformatf("%0d reissues of reused tags whose completions were on time", observed_reissues - reissues));

    held_timeouts();
    check_counters_observed();
  endtask

  // Resets of each domain
  task automatic abandon_ahb_at(int hclk_edges, bit write);
    logic [31:0] value;
    bit error;
    int waits;

    // An abandoned write of RETRY_LIMIT may or may not land
    if (write)
      retry_limit_uncertain = 1;
    fork
      ahb_access(write, {24'h0, write ? REG_RETRY_LIMIT : REG_REISSUE_TIMEOUT}, 32'd3, 3'd2, value, error, waits);
      begin
        repeat (hclk_edges) @(posedge hclk);
        #0.3;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
      end
    join
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic first_ahb_after_hreset();
    logic [31:0] value;
    bit error;
    int waits;
    // Drive the address phase so that the first rising edge after hresetn rises takes it
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {24'h0, REG_ID};
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    #0.1;
    while (!hreadyout) begin
      @(negedge hclk);
      #0.1;
    end
    if (hresp || hrdata !== 32'h4153_4C01)
      fail($sformatf("first AHB read after hresetn: %08h, hresp %b", hrdata, hresp));
    @(posedge hclk);
  endtask

  task automatic hreset_during_handshake();
    logic [31:0] value;
    for (int edges = 0; edges < 7; edges++) begin
      abandon_ahb_at(edges, edges[0]);
      first_ahb_after_hreset();
      expect_reg(REG_REISSUE_TIMEOUT, 32'd777, "REISSUE_TIMEOUT after hresetn");
      reg_read(REG_RETRY_LIMIT, value);
      if (value != 2 && value != 3)
        fail($sformatf("RETRY_LIMIT reads %0d after an abandoned write", value));
      expect_reg(REG_SCRATCH, 32'h0, "SCRATCH after hresetn");
      reg_write(REG_RETRY_LIMIT, 2);
      reg_write(REG_SCRATCH, 32'h5A5A_0000 + edges);
    end
  endtask

  task automatic core_reset_during_handshake();
    logic [31:0] value;
    bit error;
    int waits;
    for (int edges = 0; edges < 8; edges++) begin
      fork
        ahb_access(0, {24'h0, REG_REISSUE_TIMEOUT}, 32'd0, 3'd2, value, error, waits);
        begin
          repeat (edges + 1) @(negedge bench_clk);
          core_reset(16);
        end
      join
      if (!error && value != 32'd777 && value != 32'd1024)
        fail($sformatf("REISSUE_TIMEOUT read %0d across a core reset", value));

      // Give the bus side time to see the core domain out of reset
      repeat (8) @(posedge hclk);
      reg_write(REG_REISSUE_TIMEOUT, 777);
    end
  endtask

  // Read REISSUE_TIMEOUT while core_rst_n is asserted at a delay after the read's address phase,
  // in 200 ps steps from 0 to 11.8 ns and on until the reset comes after the read has taken its
  // data. The read must end with ERROR or with a value that the register held.
  task automatic core_reset_phase_sweep();
    logic [31:0] value;
    bit error;
    int waits;
    int steps;
    int errors;
    int held;
    int others;
    errors = 0;
    held = 0;
    others = 0;
    steps = 0;
    for (int step = 0; step < 100; step++) begin
      fork
        ahb_access(0, {24'h0, REG_REISSUE_TIMEOUT}, 32'd0, 3'd2, value, error, waits);
        begin
          @(posedge hclk iff (hsel && htrans == 2'b10 && hreadyout));
          #(0.2 * step);
          assert_core_reset(16);
        end
      join
      steps++;
      if (error)
        errors++;
      else if (value == 32'd777 || value == 32'd1024)
        held++;
      else begin
        others++;
        fail($sformatf("REISSUE_TIMEOUT read OKAY with %08h, core_rst_n asserted %.1f ns after the address phase",
                       value, 0.2 * step));
      end

      // Give the bus side time to see the core domain out of reset
      repeat (8) @(posedge hclk);
      reg_write(REG_REISSUE_TIMEOUT, 777);
      if (step >= 59 && !error && value == 32'd777)
        break;
    end
    note($sformatf("core_rst_n at %0d phases up to %.1f ns: %0d ERROR, %0d OKAY with a held value, %0d OKAY with another",
                   steps, 0.2 * (steps - 1), errors, held, others));
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    fork
      core_reset(16);
      begin
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        ahb_access(0, {24'h0, REG_REISSUE_TIMEOUT}, 32'd0, 3'd2, value, error, waits);
      end
    join
    if (!error && value != 32'd1024)
      fail($sformatf("REISSUE_TIMEOUT reads %0d in the first access after core reset", value));
    note($sformatf("first core-register access after core reset: %s", error ? "ERROR" : "OKAY"));
  endtask

  task automatic lane_loss(int lane, bit clock_stopped);
    int naks;
    longint accepted;
    naks = observed_block_naks;
    note($sformatf("rx_locked[%0d] low for 16 cycles, rx_clk %s", lane, clock_stopped ? "stopped" : "running"));
    relaxed = 1;
    if (clock_stopped)
      lane_clock_run[lane] = 0;
    rx_locked[lane] = 1'b0;
    wait_cycles(16);
    lane_clock_run[lane] = 1;
    rx_locked[lane] = 1'b1;
    accepted = delivered_completions;
    wait_cycles(2600);

    // Judge strictly again once neither end has started a replay for a while
    while (cycle - last_replay_cycle < 800)
      wait_cycles(50);
    relaxed = 0;
    if (observed_block_naks == naks)
      fail("no NAK from our block after a lane loss");
    if (delivered_completions == accepted)
      fail("no completion delivered after a lane loss");
  endtask

  // Corrupt the marker of one lane once, which a locked lane rides out, then twice in a row, which
  // drops its lock. The marker that would confirm the next one found is corrupted as well, so the
  // search starts over and the lane locks on the two markers after that.
  task automatic marker_misses(int lane);
    int naks;
    longint start;
    naks = observed_block_naks;
    note($sformatf("one corrupted marker on lane %0d", lane));
    marker_corrupt[lane] = 8'b0000_0001;
    wait_cycles(1500);
    if (observed_block_naks != naks || marker_corrupt[lane] != 0)
      fail($sformatf("one corrupted marker on lane %0d: %0d NAKs", lane, observed_block_naks - naks));

    note($sformatf("two corrupted markers in a row on lane %0d, then a corrupted confirming marker", lane));
    relaxed = 1;
    marker_corrupt[lane] = 8'b0000_1011;
    start = cycle;
    while (observed_block_naks == naks && cycle - start < 8000)
      wait_cycles(10);
    if (observed_block_naks == naks)
      fail($sformatf("no NAK after lane %0d lost its marker lock", lane));
    else
      note($sformatf("NAK %0d cycles after the first corrupted marker", cycle - start));
    wait_cycles(600);
    while (cycle - last_replay_cycle < 800)
      wait_cycles(50);
    relaxed = 0;
  endtask

  // The partner restarts while completions wait behind rsp_ready held low, so that the output side has
  // stopped inside a packet whose last flits are still in the receive RAM. The new session's packets
  // take the same sequence numbers. Every packet delivered afterwards must be whole and as the
  // partner sent it, and every tag must end with its completion or a timeout.
  task automatic restart_with_response_held_case(bit reads_only);
    int pattern;
    int held;
    pattern = traffic_pattern;
    note($sformatf("partner restarts twice while rsp_ready is held low, %s at 0.2 flits per cycle",
                   reads_only ? "reads" : "random requests"));
    drain(3000);

    // Bring the link up again with rsp_ready low
    rsp_ready_pattern = 2;
    relaxed = 1;
    inject_partner_restart = 1;
    wait_cycles(20);
    wait_link(1000, "partner restart");

    // Offer requests and let completions pile up
    traffic_pattern = reads_only ? 4 : 3;
    request_gap = 4;
    completion_delay = 5;
    completion_jitter = 5;
    traffic_enable = 1;
    held = $urandom_range(150, 250);
    wait_cycles(held);
    note($sformatf("%0d requests accepted, %0d completions waiting in the partner", requests_accepted,
                   u_partner.completions_waiting()));

    // Restart the link with the old session's packets still held
    inject_partner_restart = 1;
    wait_cycles(20);
    wait_link(1000, "second partner restart");
    wait_cycles(300);
    relaxed = 0;
    note("rsp_ready high again");
    rsp_ready_pattern = 0;
    drain(4000);
    request_gap = 0;
    completion_delay = 0;
    completion_jitter = 0;
    rsp_ready_pattern = 3;
    traffic_pattern = pattern;
  endtask

  task automatic test_resets();
    int restarts;
    watchdog_cycles = 40000;
    configure_lanes(300.0, 0, 1, 1, 0);
    lane_phase = '{0.2, 0.4, 0.0, 0.7};
    traffic_pattern = 3;
    tag_limit = 96;
    rsp_ready_pattern = 3;

    note("random start, then every reset together at its minimum length");
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_locked = 4'($urandom());
    block_reset_pending = 1;
    relaxed = 1;
    wait_cycles($urandom_range(50, 300));
    fork
      begin
        #0.2;
        core_rst_n = 1'b0;
        rx_locked = 4'h0;
        u_partner.flush_after_block_restart();
        wait_cycles(16);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        rx_locked = 4'hF;
        block_reset_pending = 0;
      end
      begin
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
        first_ahb_after_hreset();
      end
    join
    relaxed = 0;
    traffic_enable = 1;
    wait_link(6000, "all resets");
    set_reissue_timeout(500);
    wait_ready(2200);
    wait_cycles(800);

    note("core reset alone in mid-traffic");
    restarts = partner_restarts;
    core_reset(16);
    wait_link(6000, "core reset");
    if (partner_restarts != restarts + 1)
      fail($sformatf("partner restarted %0d times after our core reset, expected once", partner_restarts - restarts));
    set_reissue_timeout(500);
    wait_ready(2200);
    wait_cycles(600);

    lane_loss(1, 0);
    lane_loss(2, 1);
    marker_misses(1);

    note("hresetn alone during core-register handshakes");
    reg_write(REG_REISSUE_TIMEOUT, 777);
    note_reissue_timeout(777);
    hreset_during_handshake();

    note("core reset during core-register handshakes");
    core_reset_during_handshake();

    note("core reset at swept phases after a core-register read");
    core_reset_phase_sweep();
    first_access_after_core_reset();
    wait_link(6000, "core resets");
    set_reissue_timeout(500);
    wait_ready(2200);
    wait_cycles(800);
    drain(3000);

    restart_with_response_held_case(1);
    restart_with_response_held_case(0);
  endtask

  // AHB registers
  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    ahb_access(write, address, 32'hDEAD_BEEF, size, value, error, waits);
    if (!error)
      fail($sformatf("%s: no ERROR response", what));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    bit error;
    int waits;
    int events;
    longint start;
    watchdog_cycles = 16000;
    configure_lanes(-300.0, 0, 0, 1, 1);
    traffic_pattern = 3;
    tag_limit = 96;
    traffic_enable = 1;
    bring_up();

    note("identifier, scratch and wait states");
    ahb_access(0, 32'h0000_0000, '0, 3'd2, value, error, waits);
    if (error || value !== 32'h4153_4C01 || waits != 0)
      fail($sformatf("ID reads %08h with %0d wait states, error %b", value, waits, error));
    ahb_access(0, 32'hFFFF_FF00, '0, 3'd2, value, error, waits);
    if (error || value !== 32'h4153_4C01)
      fail($sformatf("ID at FFFFFF00 reads %08h", value));
    expect_reg(REG_SCRATCH, 32'h0, "SCRATCH reset");
    for (int i = 0; i < 3; i++) begin
      logic [31:0] pattern;
      pattern = i == 0 ? 32'hA5A5_5A5A : i == 1 ? 32'hFFFF_FFFF : 32'h0000_0001;
      ahb_access(1, 32'h0000_0104, pattern, 3'd2, value, error, waits);
      if (error || waits != 0)
        fail("SCRATCH write with an error or a wait state");
      expect_reg(REG_SCRATCH, pattern, "SCRATCH");
    end
    ahb_access(1, 32'h0000_0000, 32'h1234_5678, 3'd2, value, error, waits);
    expect_reg(REG_ID, 32'h4153_4C01, "ID after a write");
    ahb_access(0, {24'h0, REG_STATUS}, '0, 3'd2, value, error, waits);
    if (error || value !== 32'h3F)
      fail($sformatf("STATUS reads %08h, expected 0000003F", value));
    if (waits == 0 || waits > 40)
      fail($sformatf("core register read took %0d wait states", waits));
    note($sformatf("core register read with %0d wait states", waits));

    note("control registers");
    expect_reg(REG_REISSUE_TIMEOUT, 32'd1024, "REISSUE_TIMEOUT reset");
    expect_reg(REG_RETRY_LIMIT, 32'd2, "RETRY_LIMIT reset");
    reg_write(REG_REISSUE_TIMEOUT, 32'hABCD_1234);
    expect_reg(REG_REISSUE_TIMEOUT, 32'h0000_1234, "REISSUE_TIMEOUT");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFD);
    expect_reg(REG_RETRY_LIMIT, 32'h1, "RETRY_LIMIT");
    set_retry_limit(2);
    set_reissue_timeout(300);
    check_counters(0, 0, 0, 0, 0, 0);

    note("counter events");
    inject_lcrc_error = 1;
    wait_cycles(300);
    force_partner_nak = 1;
    wait_cycles(300);
    force_partner_nak = 1;
    wait_cycles(300);
    inject_ecrc_error = 1;
    wait_cycles(100);
    inject_ecrc_error = 1;
    wait_cycles(100);
    traffic_enable = 0;
    wait_cycles(300);
    duplicate_completion[200] = 40;
    request(KIND_READ, 1, 200);
    drop_completion_count[201] = 1;
    request(KIND_READ, 0, 201);
    drain(2500);
    check_counters_observed();

    note("clear on write");
    for (int i = 0; i < 6; i++) begin
      reg_write(8'h14 + 8'(4 * i), 32'hFFFF_FFFF);
      expect_reg(8'h14 + 8'(4 * i), 32'h0, "counter after clear");
    end

    note("clear against a stream of ECRC errors");
    ecrc_bad_every = 1;
    read_completion_length = 0;
    traffic_pattern = 2;
    traffic_enable = 1;
    wait_cycles(200);
    events = expected_ecrc_drops;
    start = cycle;
    reg_write(REG_ECRC_ERRORS, 0);
    wait_cycles(300);
    traffic_enable = 0;
    ecrc_bad_every = 0;
    wait_cycles(200);
    reg_read(REG_ECRC_ERRORS, value);
    note($sformatf("ECRC_ERRORS %0d after a clear under load", value));
    if (value == 0 || value > 300)
      fail($sformatf("ECRC_ERRORS %0d after a clear under load, expected the errors since the clear", value));
    drain(2500);
    reg_write(REG_ECRC_ERRORS, 0);

    note("ERROR responses");
    expect_error(0, 32'h0000_0000, 3'd0, "byte read of ID");
    expect_error(1, 32'h0000_0004, 3'd1, "halfword write of SCRATCH");
    expect_reg(REG_SCRATCH, 32'h0000_0001, "SCRATCH after a bad-size write");
    expect_error(0, {24'h0, REG_STATUS}, 3'd0, "byte read of STATUS");
    expect_error(1, {24'h0, REG_REISSUE_TIMEOUT}, 3'd3, "doubleword write of REISSUE_TIMEOUT");
    expect_reg(REG_REISSUE_TIMEOUT, 32'd300, "REISSUE_TIMEOUT after a bad-size write");
    expect_error(0, 32'h0000_002C, 3'd2, "unmapped 2C");
    expect_error(1, 32'h0000_0080, 3'd2, "unmapped 80");
    expect_error(0, 32'h0000_00FC, 3'd2, "unmapped FC");

    note("core registers during core reset");
    fork
      core_reset(120);
      begin
        wait (core_rst_n == 1'b0);
        repeat (3) @(posedge hclk);
        expect_error(0, {24'h0, REG_STATUS}, 3'd2, "STATUS during core reset");
        expect_error(1, {24'h0, REG_REISSUE_TIMEOUT}, 3'd2, "REISSUE_TIMEOUT write during core reset");
        expect_reg(REG_ID, 32'h4153_4C01, "ID during core reset");
        expect_reg(REG_SCRATCH, 32'h0000_0001, "SCRATCH during core reset");
      end
    join
    wait_cycles(10);
    expect_reg(REG_REISSUE_TIMEOUT, 32'd1024, "REISSUE_TIMEOUT after core reset");
    expect_reg(REG_LCRC_ERRORS, 32'd0, "LCRC_ERRORS after core reset");
  endtask

  // VC1 flits that the port took must leave while VC0 waits for credit
  localparam int VC1_LATENCY_LIMIT = 40;
  bit vc1_watch = '0;
  bit vc1_late_seen = '0;
  longint vc1_wait_max = '0;
  bit vc1_port_wait_seen = '0;
  string vc1_watch_case;

  // REISSUE_TIMEOUT for the VC1 requests that fall due while VC0 has no credit
  localparam int VC1_DUE_TIMEOUT = 300;

  always @(negedge bench_clk)
    if (vc1_watch && expected_requests[1].size() != 0) begin
      longint age;
      age = cycle - expected_requests[1][0].accept_cycle;
      if (age > vc1_wait_max)
        vc1_wait_max = age;
      if (age > VC1_LATENCY_LIMIT && !vc1_late_seen) begin
        vc1_late_seen = 1;
        fail($sformatf("VC1 flit taken at cycle %0d not sent %0d cycles later, behind VC0 without credit (%s)",
                       expected_requests[1][0].accept_cycle, age, vc1_watch_case));
      end
    end

  // Hold VC0's freed count, send exactly the flits of credit left, then fill VC0's staging with a
  // write and three reads that stay there
  task automatic fill_vc0();
    longint start;
    int room;
    hold_credit[0] = 1;
    start = cycle;
    while (partner_advertised_freed[0] != u_partner.freed_count[0] && cycle - start < 400)
      wait_cycles(1);
    wait_cycles(40);
    room = int'(16'(partner_advertised_freed[0] + 16'd512 - u_partner.block_sent[0]));
    note($sformatf("VC0 credit held with %0d flits left", room));
    while (room >= 5) begin
      request(KIND_WRITE, 0, -1);
      room -= 5;
    end
    while (room > 0) begin
      request(KIND_READ, 0, -1);
      room--;
    end
    request(KIND_WRITE, 0, -1);
    for (int i = 0; i < 3; i++)
      request(KIND_READ, 0, -1);
    start = cycle;
    while (directed_requests.size() != 0 && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);
    note($sformatf("VC0 credit used up and its staging full after %0d cycles", cycle - start));
  endtask

  task automatic release_vc0(string what);
    vc1_watch = 0;
    note($sformatf("%s: longest wait of a VC1 flit taken by the port %0d cycles", what, vc1_wait_max));
    hold_credit[0] = 0;
  endtask

  // Staging order of the head registers. Eight VC1 reads wait in staging for credit and leave back to
  // back once the partner frees nine flits. A ninth VC1 read, with a VC0 write right behind it, is taken
  // at a swept offset from that ACK, so that at one offset it waits for the room that opens as the VC0
  // header arrives. Taken first, it must enter staging first and fill the slot after the eighth read.
  // A read that enters staging at once reaches the lanes 10 cycles after it was taken.
  localparam int STAGED_READS = 8;
  localparam int STAGED_READ_SLOT = 11;
  localparam int STAGED_FIRST_OFFSET = 6;
  localparam int STAGED_LAST_OFFSET = 24;

  task automatic wait_vc1_staged(int count);
    longint start;
    start = cycle;
    while ((directed_requests.size() != 0 || expected_requests[1].size() != count ||
            u_partner.block_sent[1] != 16'(partner_advertised_freed[1] + 16'd512)) && cycle - start < 2000)
      wait_cycles(1);
    if (cycle - start >= 2000)
      fail($sformatf("VC1 staging does not settle with %0d flits and no credit (%0d waiting, sent %0d, freed %0d)",
                     count, expected_requests[1].size(), u_partner.block_sent[1], partner_advertised_freed[1]));
  endtask

  // Take one ninth read at an offset from the credit, and return 0 once a case has failed
  task automatic staged_read_at(int offset, output bit passed);
    longint start;
    longint credit_cycle;
    longint accepted;
    longint sent;
    longint burst;
    int tag;
    passed = 0;

    // Let the partner's completions through, then keep its stream quiet
    repeat (STAGED_READS)
      request(KIND_READ, 1, -1);
    wait_vc1_staged(STAGED_READS);
    completions_enabled = 1;
    wait_cycles(100);
    completions_enabled = 0;
    wait_cycles(60);

    block_idle_cycles.delete();
    credit_cycle = cycle;
    credit_release[1] = STAGED_READS + 1;
    wait_cycles(offset);
    tag = u_transaction.free_tags[0];
    request(KIND_READ, 1, tag);
    request(KIND_WRITE, 0, -1);
    start = cycle;
    while (request_sent_cycle[tag] <= credit_cycle && cycle - start < 300)
      wait_cycles(1);
    accepted = tags[tag].accept_cycle;
    sent = request_sent_cycle[tag];
    if (sent <= credit_cycle) begin
      fail($sformatf("VC1 read tag %0d taken at cycle %0d not sent within 300 cycles", tag, accepted));
      return;
    end

    // Judge the slots from the first staged read on
    burst = sent;
    foreach (request_sent_cycle[other])
      if (request_sent_cycle[other] > credit_cycle && request_sent_cycle[other] < burst)
        burst = request_sent_cycle[other];
    foreach (block_idle_cycles[i])
      if (block_idle_cycles[i] > burst && block_idle_cycles[i] >= accepted + STAGED_READ_SLOT &&
          block_idle_cycles[i] < sent) begin
        fail($sformatf("IDLE flit %0d cycles after VC1 read tag %0d was taken and the read %0d cycles after it: %s",
                       block_idle_cycles[i] - accepted, tag, sent - accepted,
                       "it entered staging after the VC0 write taken behind it"));
        return;
      end
    passed = 1;
  endtask

  // Use up VC1 credit, the last of it with reads, and leave VC1 staging empty
  task automatic use_up_vc1_credit(output bit done);
    longint start;
    int left;
    done = 0;
    hold_credit[1] = 1;
    start = cycle;
    while (partner_advertised_freed[1] != u_partner.freed_count[1] && cycle - start < 400)
      wait_cycles(1);
    start = cycle;
    forever begin
      left = int'(16'(partner_advertised_freed[1] + 16'd512 - u_partner.block_sent[1])) - expected_requests[1].size();
      if (left < 40 || cycle - start > 3000)
        break;
      if (directed_requests.size() < 2)
        request(KIND_WRITE, 1, -1);
      wait_cycles(1);
    end
    start = cycle;
    while ((directed_requests.size() != 0 || expected_requests[1].size() != 0) && cycle - start < 1000)
      wait_cycles(1);
    if (left >= 40 || expected_requests[1].size() != 0) begin
      fail($sformatf("VC1 credit not used up after the partner held it, %0d flits of credit left", left));
      hold_credit[1] = 0;
      return;
    end
    left = int'(16'(partner_advertised_freed[1] + 16'd512 - u_partner.block_sent[1]));
    repeat (left)
      request(KIND_READ, 1, -1);
    wait_vc1_staged(0);
    done = 1;
  endtask

  task automatic staged_reads_drain();
    bit done;
    bit passed;

    // The sweep runs twice, to move our skip sets against it
    use_up_vc1_credit(done);
    if (!done)
      return;

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = STAGED_FIRST_OFFSET; offset <= STAGED_LAST_OFFSET; offset++) begin
        staged_read_at(offset, passed);
        if (!passed)
          break;
      end
      if (!passed)
        break;
      note($sformatf("pass %0d: the ninth VC1 read followed the staged reads at offsets %0d to %0d", pass,
                     STAGED_FIRST_OFFSET, STAGED_LAST_OFFSET));
    end
    hold_credit[1] = 0;
    completions_enabled = 1;
  endtask

  // Head-of-line block at the skid register. Without VC1 credit nothing leaves VC1 staging, so the VC1
  // flits that the port takes fill its 8 staging slots, then its head register, then the skid.
  localparam int STAGING_FLITS = 8;
  localparam int SKID_FILL = STAGING_FLITS + 2;
  localparam int SKID_HOLD = 200;
  localparam int SKID_PACKETS = 8;
  bit skid_watch = '0;
  bit skid_early_seen = '0;
  longint skid_taken_start[2];

  // Judge each cycle in which the port keeps an offered flit waiting. A flit taken in the cycle before
  // is in the skid already, so the counts of the flits taken so far are compared with SKID_FILL as
  // they are. VC0 flits leave, so its count is an upper bound.
  always @(posedge bench_clk)
    if (skid_watch && !skid_early_seen && u_transaction.req_valid && !u_transaction.request_transfer) begin
      longint taken[2];
      for (int vc = 0; vc < 2; vc++)
        taken[vc] = vc_flits_accepted[vc] - skid_taken_start[vc];
      if (taken[0] < SKID_FILL && taken[1] < SKID_FILL) begin
        skid_early_seen = 1;
        fail($sformatf("req_ready low with %0d VC1 and %0d VC0 flits taken and no VC1 credit, %s (%0d flits of one VC)",
                       taken[1], taken[0], "before the skid can hold a flit", SKID_FILL));
      end
    end

  task automatic skid_block_case();
    bit done;
    logic [1:0] packet_kind[SKID_PACKETS];
    bit packet_vc[SKID_PACKETS];
    int packet_tag[SKID_PACKETS];
    longint taken[2];
    longint expected[2];
    longint offer_cycle;
    longint release_cycle;
    longint start;
    logic [15:0] vc1_sent;
    logic [15:0] vc1_flits;
    int last_vc1;

    note("VC1 without credit fills staging, head register and skid, VC0 passes until the skid is taken");
    use_up_vc1_credit(done);
    if (!done)
      return;

    // Offer a VC1 write and four VC1 reads for staging and the head register, a VC0 write that must
    // pass them, a VC1 read for the skid, and a VC0 write that waits behind it
    packet_kind = '{KIND_WRITE, KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_WRITE, KIND_READ, KIND_WRITE};
    packet_vc = '{1, 1, 1, 1, 1, 0, 1, 0};
    vc1_flits = '0;
    for (int i = 0; i < SKID_PACKETS; i++) begin
      packet_tag[i] = int'(u_transaction.free_tags[i]);
      if (packet_vc[i])
        vc1_flits += packet_kind[i] == KIND_WRITE ? 16'd5 : 16'd1;
    end

    // Count the flits that the port must take, up to the VC1 flit that fills the skid
    expected = '{0, 0};
    for (int i = 0; i < SKID_PACKETS; i++)
      for (int flit = 0; flit < (packet_kind[i] == KIND_WRITE ? 5 : 1); flit++)
        if (expected[1] < SKID_FILL)
          expected[packet_vc[i]]++;
    note($sformatf("port must take %0d VC1 and %0d VC0 flits back to back, then hold req_ready low", expected[1],
                   expected[0]));
    offer_cycle = cycle;
    skid_taken_start = vc_flits_accepted;
    skid_early_seen = 0;
    skid_watch = 1;
    for (int i = 0; i < SKID_PACKETS; i++)
      request(packet_kind[i], packet_vc[i], packet_tag[i]);

    // Hold VC1 credit and count what the port took
    wait_cycles(SKID_HOLD);
    for (int v = 0; v < 2; v++)
      taken[v] = vc_flits_accepted[v] - skid_taken_start[v];
    note($sformatf("port took %0d VC1 and %0d VC0 flits in %0d cycles without VC1 credit", taken[1], taken[0],
                   SKID_HOLD));
    if (taken[1] != expected[1] || taken[0] != expected[0])
      fail($sformatf("port took %0d VC1 and %0d VC0 flits before req_ready stayed low, expected %0d and %0d",
                     taken[1], taken[0], expected[1], expected[0]));
    if (req_ready !== 1'b0)
      fail("req_ready high with the skid holding a VC1 flit and no VC1 credit");
    if (request_sent_cycle[packet_tag[5]] <= offer_cycle)
      fail($sformatf("VC0 write tag %0d not sent while VC1 waits for credit", packet_tag[5]));
    if (u_partner.block_sent[1] != 16'(partner_advertised_freed[1] + 16'd512))
      fail("VC1 flits sent without credit");
    skid_watch = 0;

    // Return VC1 credit and wait for every flit on the link
    release_cycle = cycle;
    vc1_sent = u_partner.block_sent[1];
    hold_credit[1] = 0;
    start = cycle;
    while ((directed_requests.size() != 0 || u_transaction.packet_queue.size() != 0 ||
            expected_requests[0].size() != 0 || expected_requests[1].size() != 0) && cycle - start < 1000)
      wait_cycles(1);
    if (cycle - start >= 1000) begin
      fail($sformatf("%0d VC1 and %0d VC0 flits not sent 1,000 cycles after VC1 credit returned",
                     expected_requests[1].size(), expected_requests[0].size()));
      return;
    end
    note($sformatf("every flit sent %0d cycles after VC1 credit returned", cycle - release_cycle));

    // Check the order of the headers on each VC and the VC1 flit count
    last_vc1 = -1;
    for (int i = 0; i < SKID_PACKETS; i++) begin
      if (request_sent_cycle[packet_tag[i]] <= offer_cycle)
        fail($sformatf("tag %0d taken at the port but never sent", packet_tag[i]));
      if (packet_vc[i] && last_vc1 >= 0 &&
          request_sent_cycle[packet_tag[i]] <= request_sent_cycle[packet_tag[last_vc1]])
        fail($sformatf("VC1 tag %0d sent at cycle %0d, not after tag %0d taken before it", packet_tag[i],
                       request_sent_cycle[packet_tag[i]], packet_tag[last_vc1]));
      if (packet_vc[i])
        last_vc1 = i;
    end
    if (request_sent_cycle[packet_tag[7]] <= request_sent_cycle[packet_tag[5]])
      fail($sformatf("VC0 tag %0d sent ahead of tag %0d", packet_tag[7], packet_tag[5]));
    if (u_partner.block_sent[1] - vc1_sent != vc1_flits)
      fail($sformatf("%0d VC1 flits sent after VC1 credit returned, expected %0d", u_partner.block_sent[1] - vc1_sent,
                     vc1_flits));
  endtask

  // Credit and back-pressure
  task automatic test_credit();
    longint start_cycle;
    longint start_vc0;
    longint start_vc1;
    longint start_nonidle;
    longint start_skip;
    longint start_requests;
    longint start_waits;
    longint window;
    real vc1_rate;
    real nonidle_rate;
    real request_rate;
    int vc1_read_tag;
    int vc1_write_tag;
    watchdog_cycles = 36000;
    configure_lanes(300.0, 2, 0, 1, 0);
    lane_phase = '{0.1, 0.5, 0.8, 0.3};
    traffic_pattern = 1;
    traffic_enable = 1;
    check_freed_against_delivered = 1;
    bring_up();
    wait_ready(2200);
    wait_cycles(300);

    note("VC0 credit withheld while VC1 flows");
    hold_credit[0] = 1;
    credit_fill_mode = 1;

    // Start the window once VC0 has used up the credit it had
    start_cycle = cycle;
    while (u_transaction.vc0_credit_left() && cycle - start_cycle < 4000)
      wait_cycles(1);
    note($sformatf("VC0 credit used up %0d cycles after it was withheld", cycle - start_cycle));
    wait_cycles(100);
    start_cycle = cycle;
    start_vc0 = vc_first_sends[0];
    start_vc1 = vc_first_sends[1];
    start_nonidle = block_flits_nonidle;
    start_skip = block_skip_cycles;
    wait_cycles(1200);
    window = cycle - start_cycle - (block_skip_cycles - start_skip);
    vc1_rate = 100.0 * real'(vc_first_sends[1] - start_vc1) / real'(window);
    nonidle_rate = 100.0 * real'(block_flits_nonidle - start_nonidle) / real'(window);
    note($sformatf("VC0 credit withheld: VC0 %0d flits, VC1 %.1f%%, non-idle %.1f%%", vc_first_sends[0] - start_vc0,
                   vc1_rate, nonidle_rate));
    if (vc_first_sends[0] != start_vc0)
      fail("VC0 flits sent without credit");
    if (vc1_rate < 85.0 || nonidle_rate < 99.0)
      fail("VC1 held back by VC0's missing credit");
    hold_credit[0] = 0;
    credit_fill_mode = 0;
    wait_cycles(600);
    if (vc_first_sends[0] == start_vc0)
      fail("VC0 does not resume after its credit returns");

    note("header-only reads at one per cycle on VC0");
    read_completion_length = 0;
    traffic_pattern = 2;
    wait_cycles(400);
    start_cycle = cycle;
    start_nonidle = block_flits_nonidle;
    start_skip = block_skip_cycles;
    start_requests = requests_accepted;
    start_waits = u_transaction.request_waits;
    wait_cycles(2000);
    window = cycle - start_cycle - (block_skip_cycles - start_skip);
    nonidle_rate = 100.0 * real'(block_flits_nonidle - start_nonidle) / real'(window);
    request_rate = 100.0 * real'(requests_accepted - start_requests) / real'(window);
    note($sformatf("header-only reads: %.1f%% of cycles accept a request, %.1f%% carry a flit", request_rate,
                   nonidle_rate));
    $display("FIGURE header_only_request_pct %.2f", request_rate);
    note($sformatf("%0d cycles with req_valid high and req_ready low", u_transaction.request_waits - start_waits));
    if (nonidle_rate < 99.0 || request_rate < 90.0)
      fail("header-only requests do not reach one flit per cycle");

    note("response back-pressure");
    check_freed_against_delivered = 0;
    read_completion_length = 4;
    traffic_pattern = 4;
    rsp_ready_pattern = 1;
    wait_cycles(1000);
    rsp_ready_pattern = 2;
    wait_cycles(400);
    rsp_ready_pattern = 0;
    wait_cycles(500);
    drain(5000);

    // The reissue of a VC0 read falls due while VC0 has no credit and full staging
    note("VC0 reissue due without credit while VC1 reads flow");
    set_reissue_timeout(1500);
    drop_completion_count[90] = 1;
    request(KIND_READ, 0, 90);
    while (directed_requests.size() != 0)
      wait_cycles(1);
    set_reissue_timeout(4000);
    fill_vc0();
    vc1_port_wait_seen = 0;
    vc1_watch_case = "reissue due on VC0";
    vc1_late_seen = 0;
    vc1_wait_max = 0;
    vc1_watch = 1;
    while (cycle < tags[90].accept_cycle + 1500 + SCAN_VISIT + 200) begin
      request(KIND_READ, 1, -1);
      wait_cycles(25);
      if (directed_requests.size() != 0 && !vc1_port_wait_seen) begin
        vc1_port_wait_seen = 1;
        fail("VC1 read not taken by the port within 25 cycles while VC0 waits for credit");
      end
    end

    // Let a VC1 read and a VC1 write fall due behind the VC0 reissue that waits for room
    note("VC1 read reissued and VC1 write timed out while the VC0 reissue waits for credit");
    while (directed_requests.size() != 0)
      wait_cycles(1);
    vc1_read_tag = u_transaction.free_tags[$];
    vc1_write_tag = u_transaction.free_tags[$ - 1];
    set_reissue_timeout(VC1_DUE_TIMEOUT);
    drop_completion_count[vc1_read_tag] = 1;
    request(KIND_READ, 1, vc1_read_tag);
    drop_completion_count[vc1_write_tag] = 1;
    request(KIND_WRITE, 1, vc1_write_tag);
    while (directed_requests.size() != 0 || !tags[vc1_write_tag].outstanding)
      wait_cycles(1);
    set_reissue_timeout(4000);
    watch_deadlines(vc1_read_tag, vc1_write_tag, VC1_DUE_TIMEOUT, "VC0 reissue waiting for credit");

    // Judge the answer to the VC1 reissue while VC0 still has no credit
    if (tags[vc1_read_tag].reissues != 0) begin
      start_cycle = cycle;
      while (tags[vc1_read_tag].outstanding && cycle - start_cycle < 400)
        wait_cycles(1);
      if (tags[vc1_read_tag].outstanding)
        fail($sformatf("the reissue of VC1 tag %0d brings no completion while VC0 waits for credit", vc1_read_tag));
      else
        note($sformatf("VC1 tag %0d completed %0d cycles after its acceptance", vc1_read_tag,
                       cycle - tags[vc1_read_tag].accept_cycle));
    end
    release_vc0("reissue due on VC0");
    drain(3000);
    if (tags[90].reissues != 1)
      fail($sformatf("tag 90 reissued %0d times, expected once", tags[90].reissues));

    // A VC0 read waits at the port, and a VC1 read follows at once
    note("VC0 read waits without credit, VC1 read follows");
    fill_vc0();
    vc1_watch_case = "VC0 read waiting";
    vc1_late_seen = 0;
    vc1_wait_max = 0;
    vc1_watch = 1;
    request(KIND_READ, 0, -1);
    request(KIND_READ, 1, -1);
    wait_cycles(400);
    release_vc0("VC0 read waiting");
    drain(3000);

    note("VC1 reads staged without credit leave back to back, a VC1 read and a VC0 write taken at swept offsets");
    staged_reads_drain();
    drain(3000);
    skid_block_case();
    drain(3000);
    set_reissue_timeout(1024);
    check_counters_observed();
  endtask

  // Deskew at the rated skew: the early lane runs at +300 ppm and the late lane at -300 ppm until
  // they are the rated skew apart, then the other way round. Each sweep drops a word in one lane
  // and adds one in the other near the same skip set.
  task automatic test_deskew();
    real fast;
    real slow;
    int sweep_cycles;
    watchdog_cycles = 36000;
    configure_lanes(0.0, 0, 0, 0, 0);
    lane_phase = '{0.3, 0.3, 0.3, 0.3};
    traffic_pattern = 3;
    tag_limit = 96;
    traffic_enable = 1;
    bring_up();
    wait_ready(2200);

    fast = core_period * (1.0 - 300.0e-6);
    slow = core_period * (1.0 + 300.0e-6);
    sweep_cycles = int'(real'(RATED_SKEW) / 600.0e-6);
    for (int sweep = 0; sweep < 8; sweep++) begin
      lane_period[0] = sweep[0] ? slow : fast;
      lane_period[3] = sweep[0] ? fast : slow;
      wait_cycles(sweep_cycles);
      note($sformatf("sweep %0d: lane 0 %s lane 3 by %0d words, %0d requests, %0d completions", sweep,
                     sweep[0] ? "level with" : "ahead of", RATED_SKEW, requests_accepted, delivered_completions));
      lane_period = '{core_period, core_period, core_period, core_period};
      wait_cycles(300);
    end
    drain(4000);
    check_counters_observed();
    if (observed_block_naks != 0 || replays_started_seen != 0)
      fail("NAK or replay while the lanes move within the rated skew");
  endtask

  // Link initialization
  // Tag taken after a cycle and its header seen on the lanes
  function automatic bit sent_since(int tag, longint since);
    return tags[tag].accept_cycle > since && tags[tag].seen_on_link;
  endfunction

  // Restart the link while a write with four payload flits is taken with gaps, so that at least two
  // of its flits cross the port after the restart. Its header went with staging, so none of its flits may
  // reach the lanes and its deadline ends it. The write and the read behind it must leave whole and
  // at once, and complete normally.
  task automatic restart_cuts_write(bit vc, int gap);
    localparam int CUT_TAG = 40;
    localparam int NEXT_WRITE_TAG = 41;
    localparam int NEXT_READ_TAG = 42;
    int restarts;
    int timeouts;
    longint flits_before;
    longint flits_seen;
    int flits_after;
    bit restart_seen;
    longint start;

    // Queue the cut write and the two requests behind it
    restarts = block_restarts;
    timeouts = delivered_timeouts;
    flits_before = vc_flits_accepted[vc];
    request_gap = gap;
    request(KIND_WRITE, vc, CUT_TAG);
    request(KIND_WRITE, vc, NEXT_WRITE_TAG);
    request(KIND_READ, vc, NEXT_READ_TAG);

    // Restart the link once the write's header is taken
    start = cycle;
    while (vc_flits_accepted[vc] == flits_before && cycle - start < 200)
      @(negedge bench_clk);
    if (vc_flits_accepted[vc] == flits_before) begin
      fail($sformatf("VC%0d write with tag %0d not taken", vc, CUT_TAG));
      request_gap = 0;
      return;
    end
    relaxed = 1;
    inject_partner_restart = 1;

    // Count the write's flits taken after our INIT reached the pins
    flits_after = 0;
    while (vc_flits_accepted[vc] < flits_before + 5 && cycle - start < 400) begin
      restart_seen = block_restarts != restarts;
      flits_seen = vc_flits_accepted[vc];
      @(negedge bench_clk);
      if (restart_seen)
        flits_after += int'(vc_flits_accepted[vc] - flits_seen);
    end
    note($sformatf("restart cut the VC%0d write with %0d of its flits still to be taken", vc, flits_after));
    if (flits_after < 2)
      fail($sformatf("restart came with %0d flits of the VC%0d write left to take, expected at least 2", flits_after, vc));

    wait_link(1000, "partner restart");
    relaxed = 0;
    request_gap = 0;

    // Check that the requests behind the cut write reach the lanes
    while (!(sent_since(NEXT_WRITE_TAG, start) && sent_since(NEXT_READ_TAG, start)) && cycle - start < 300)
      @(negedge bench_clk);
    if (!sent_since(NEXT_WRITE_TAG, start) || !sent_since(NEXT_READ_TAG, start))
      fail($sformatf("VC%0d requests behind the cut write not on the lanes %0d cycles after it: write %0d, read %0d",
                     vc, cycle - start, sent_since(NEXT_WRITE_TAG, start), sent_since(NEXT_READ_TAG, start)));

    // Check that only the cut write times out
    while ((tags[CUT_TAG].outstanding || tags[NEXT_WRITE_TAG].outstanding || tags[NEXT_READ_TAG].outstanding) &&
           cycle - start < 4000)
      @(negedge bench_clk);
    if (tags[CUT_TAG].seen_on_link)
      fail($sformatf("VC%0d write with tag %0d reached the lanes although the restart cut it", vc, CUT_TAG));
    if (delivered_timeouts != timeouts + 1)
      fail($sformatf("%0d timeout completions after the VC%0d cut write, expected 1 for the cut write alone",
                     delivered_timeouts - timeouts, vc));
    if (block_restarts != restarts + 1)
      fail($sformatf("our block restarted %0d times for one partner restart", block_restarts - restarts));
  endtask

  task automatic test_init();
    int block_before;
    int partner_before;
    int periods;
    watchdog_cycles = 25000;
    configure_lanes(-300.0, 0, 1, 0, 1);
    lane_phase = '{0.6, 0.2, 0.9, 0.4};
    traffic_pattern = 3;
    tag_limit = 96;
    traffic_enable = 1;
    bring_up();
    set_reissue_timeout(400);
    wait_ready(2200);
    wait_cycles(500);

    note("partner restarts while our block is active");
    block_before = block_restarts;
    partner_before = partner_restarts;
    relaxed = 1;
    inject_partner_restart = 1;
    wait_cycles(20);
    wait_link(1000, "partner restart");
    wait_cycles(300);
    relaxed = 0;
    if (block_restarts != block_before + 1 || partner_restarts != partner_before + 1)
      fail($sformatf("partner restart: our block restarted %0d times, the partner %0d times",
                     block_restarts - block_before, partner_restarts - partner_before));

    note("partner restart with trailing INITs");
    block_before = block_restarts;
    inject_trailing_inits = 8;
    relaxed = 1;
    inject_partner_restart = 1;
    wait_cycles(20);
    wait_link(1000, "partner restart");
    wait_cycles(300);
    relaxed = 0;
    inject_trailing_inits = 0;
    if (block_restarts != block_before + 1)
      fail($sformatf("trailing INITs: our block restarted %0d times", block_restarts - block_before));

    note("our block resets while the partner is active");
    block_before = block_restarts;
    partner_before = partner_restarts;
    core_reset(16);
    wait_link(6000, "core reset");
    set_reissue_timeout(400);
    if (partner_restarts != partner_before + 1 || block_restarts != block_before)
      fail($sformatf("core reset: partner restarted %0d times, our block %0d times",
                     partner_restarts - partner_before, block_restarts - block_before));
    wait_ready(2200);
    wait_cycles(400);

    note("partner hears our block late: our block waits in INIT with seen set");
    block_before = block_restarts;
    relaxed = 1;
    partner_deaf = 1;
    inject_partner_restart = 1;
    wait_cycles(600);
    inject_control_error = 1;
    wait_cycles(1500);
    if (block_last_init_cycle < cycle - 10)
      fail("our block stopped sending INIT while the partner had not seen it");
    partner_deaf = 0;
    wait_link(1000, "the partner heard our block");
    wait_cycles(300);
    relaxed = 0;
    if (block_restarts != block_before + 1)
      fail($sformatf("late partner: our block restarted %0d times", block_restarts - block_before));

    note("no endless restart");
    periods = block_init_periods;
    partner_before = partner_restarts;
    wait_cycles(2000);
    if (block_init_periods != periods || partner_restarts != partner_before)
      fail("the link restarts again without a cause");
    drain(3000);

    note("partner restarts while a write is taken on the request port");
    restart_cuts_write(1, 8);
    restart_cuts_write(0, 8);
    drain(3000);
  endtask

  // Test mode with core_clk, rx_clk and hclk running. Every domain must then take scan_clk alone:
  // with scan_clk stopped the block holds its state, and each scan_clk pulse moves it on by exactly
  // one cycle, after which the link carries on as if the pulses were core cycles. The pulses are
  // given with scan_en low, so that every flop takes its functional input in the RTL and in the
  // stitched netlist alike. The partner holds its lane words, or steps them with scan_clk.
  localparam real SCAN_PERIOD = 10.0;

  function automatic logic [131:0] watched_outputs();
    return {tx_data3, tx_data2, tx_data1, tx_data0, req_ready, rsp_valid, hreadyout, hresp};
  endfunction

  task automatic shift_pause(int length_ns, int pulses);
    logic [131:0] frozen;
    real last_rise;
    bit pulsing;
    @(negedge bench_clk);
    phy_hold = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    frozen = watched_outputs();
    note($sformatf("shift mode for %0d ns, scan_clk stopped, core_clk, rx_clk and hclk running", length_ns));

    // Watch the outputs while the other clocks run
    repeat (length_ns * 4) begin
      #0.25;
      if (watched_outputs() != frozen) begin
        fail("an output changed in shift mode with scan_clk stopped");
        break;
      end
    end

    // Pulse scan_clk, and let the outputs move only just after its rising edges
    if (pulses > 0) begin
      note($sformatf("%0d scan_clk pulses with scan_en low", pulses));
      scan_en = 1'b0;
      phy_scan_step = 1;
      pulsing = 1;
      last_rise = $realtime;
      frozen = watched_outputs();
      fork
        begin
          repeat (pulses) begin
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b1;
            last_rise = $realtime;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
          end
          pulsing = 0;
        end
        begin
          while (pulsing) begin
            #0.25;
            if (watched_outputs() != frozen) begin
              if ($realtime - last_rise > 0.3) begin
                fail($sformatf("an output changed %.2f ns after a scan_clk edge in test mode", $realtime - last_rise));
                break;
              end
              frozen = watched_outputs();
            end
          end
        end
      join
      phy_scan_step = 0;
      scan_en = 1'b1;
      #(SCAN_PERIOD / 2.0);
    end

    // Leave test mode with every clock low, so that no domain sees an extra edge
    lane_clock_run = '{0, 0, 0, 0};
    #1.5;
    @(negedge hclk);
    if (core_clk)
      @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    phy_hold = 0;
    lane_clock_run = '{1, 1, 1, 1};
  endtask

  task automatic test_shift();
    int pulses[3] = '{64, 1100, 7};
    watchdog_cycles = 9000;
    configure_lanes(300.0, 0, 1, 0, 1);
    lane_phase = '{0.7, 0.1, 0.45, 0.25};
    traffic_pattern = 3;
    tag_limit = 96;
    traffic_enable = 1;
    bring_up();
    wait_ready(2200);
    wait_cycles(400);
    for (int pause = 0; pause < 3; pause++) begin
      shift_pause(150 + 100 * pause, pulses[pause]);
      wait_cycles(500);
      note($sformatf("%0d requests accepted, %0d completions delivered", requests_accepted, delivered_completions));
    end
    drain(3000);
    check_counters_observed();
    if (observed_block_naks != 0 || replays_started_seen != 0)
      fail("NAK or replay across test mode");
  endtask

  // Framing after errors that can hide a packet boundary

  task automatic clear_lcrc_errors();
    reg_write(REG_LCRC_ERRORS, 32'h0);
  endtask

  task automatic expect_lcrc_errors(int expected, string what);
    logic [31:0] value;
    reg_read(REG_LCRC_ERRORS, value);
    if (value != expected)
      fail($sformatf("%s: LCRC_ERRORS %0d, expected %0d", what, value, expected));
    else
      note($sformatf("LCRC_ERRORS = %0d", value));
  endtask

  // Hold the partner's completions until every partner flit is acknowledged and two wait to be sent,
  // and as many with and without payload as asked
  task automatic quiet_partner(int with_payload = 0, int without_payload = 0);
    longint start;
    completions_enabled = 0;
    watched_tags.delete();
    start = cycle;
    while ((u_partner.unacked(0) != 0 || u_partner.unacked(1) != 0 || u_partner.completions_waiting() < 2 ||
            u_partner.data_completions_waiting() < with_payload ||
            u_partner.completions_waiting() - u_partner.data_completions_waiting() < without_payload) &&
           cycle - start < 1000)
      @(negedge bench_clk);
    if (cycle - start >= 1000)
      fail("partner flits still unacknowledged, or no completions waiting, 1,000 cycles after the partner paused");
  endtask

  task automatic wait_partner_sent(string what);
    longint start;
    start = cycle;
    while ((partner_script.size() != 0 || forge_image >= 0 || flip_bit >= 0 || inject_sequence_error) &&
           cycle - start < 2000)
      @(negedge bench_clk);
    if (cycle - start >= 2000)
      fail($sformatf("%s: the partner did not send its flits", what));
  endtask

  // Every watched completion must reach the response port in time
  task automatic expect_watched_delivered(int limit, string what);
    bit waiting;
    forever begin
      waiting = 0;
      foreach (watched_tags[i])
        if (tags[watched_tags[i]].outstanding)
          waiting = 1;
      if (!waiting || cycle - watched_sent_cycle > limit)
        break;
      @(negedge bench_clk);
    end
    foreach (watched_tags[i])
      if (tags[watched_tags[i]].outstanding)
        fail($sformatf("%s: completion tag %0d not delivered within %0d cycles of its packet", what, watched_tags[i],
                       limit));
    if (!waiting)
      note($sformatf("%0d completions delivered", watched_tags.size()));
    watched_tags.delete();
  endtask

  // Bring both ends back into step after a failed case, so that the next case starts clean
  task automatic restart_if_failed(int failures_before);
    if (failures == failures_before)
      return;
    note("case failed, the partner restarts the link");
    relaxed = 1;
    ignore_next_block_nak = 0;
    hold_credit = '{0, 0};
    completions_enabled = 1;
    inject_partner_restart = 1;
    wait_cycles(20);
    wait_link(1000, "partner restart");
    wait_cycles(600);
    relaxed = 0;
  endtask

  // Watch for a restart or a replay that the partner did not cause. The watch ends at the first failure,
  // so that one fault gives few messages. A NAK image read with framing in doubt may start a replay from
  // the acknowledged numbers, which the partner checks, so a replay can be allowed.
  task automatic watch_case(int count, int failures_before, string what, bit replay_allowed = 0);
    int periods;
    int replays;
    periods = block_init_periods;
    replays = replays_started_seen;
    older_replay = replay_allowed;
    repeat (count) begin
      @(negedge bench_clk);
      if (block_init_periods != periods)
        fail($sformatf("%s: our block restarted its link although the partner did not", what));
      if (replays_started_seen != replays && !replay_allowed)
        fail($sformatf("%s: our block replayed although the partner sent no NAK", what));
      periods = block_init_periods;
      replays = replays_started_seen;
      if (failures != failures_before) begin
        relaxed = 1;
        break;
      end
    end
    older_replay = 0;
  endtask

  // The partner sends no ACK for a while after a forged NAK, so that a replay from our block starts at the
  // numbers of the partner's last ACK
  localparam int FORGED_NAK_SILENCE = 100;

  // A control flit image as the first payload flit of a completion whose header is hit by one bit error
  task automatic forged_payload_case(int image, bit nak, int bit_index, string what);
    int failures_before;
    failures_before = failures;
    note(what);
    watched_tags.delete();
    clear_lcrc_errors();
    forge_image = image;
    forge_nak = nak;
    forge_ack_silence = nak ? FORGED_NAK_SILENCE : 0;
    flip_flit = 0;
    flip_bit = bit_index;
    watch_case(300, failures_before, what, nak);
    forge_ack_silence = 0;
    if (forge_image >= 0)
      fail($sformatf("%s: the partner did not send the completion", what));
    if (failures == failures_before) begin
      expect_watched_delivered(400, what);
      expect_lcrc_errors(1, what);
    end
    restart_if_failed(failures_before);
  endtask

  // One bit error in read data puts framing in doubt, our NAK is answered late, and the next packet
  // passes its LCRC and makes framing certain in the error state. The read data of the packet after it
  // then holds a REPLAY_START image as flit 0 and another control flit image as flit 1.
  localparam int LATE_NAK_ANSWER = 400;

  task automatic replay_image_case(int image, bit nak, int seq_extra, int freed_extra, string what,
                                   int third_image = -1);
    int failures_before;
    failures_before = failures;
    note(what);
    quiet_partner(3);
    nak_answer_delay = LATE_NAK_ANSWER;
    inject_lcrc_error = 1;
    forge_skip = 2;
    forge_image = TYPE_REPLAY_START;
    forge_second_image = image;
    forge_third_image = third_image;
    forge_nak = nak;
    forge_seq_extra = seq_extra;
    forge_freed_extra = freed_extra;
    forge_ack_silence = FORGED_NAK_SILENCE;
    partner_script = '{STEP_DATA_PACKET, STEP_DATA_PACKET, STEP_DATA_PACKET};
    completions_enabled = 1;
    watch_case(LATE_NAK_ANSWER + 100, failures_before, what, nak);
    if (forge_image >= 0 || partner_script.size() != 0)
      fail($sformatf("%s: the partner did not send its three completions", what));
    if (failures == failures_before)
      expect_watched_delivered(LATE_NAK_ANSWER + 300, what);
    forge_image = -1;
    forge_second_image = -1;
    forge_third_image = -1;
    forge_skip = 0;
    forge_seq_extra = 0;
    forge_freed_extra = 0;
    forge_ack_silence = 0;
    nak_answer_delay = 0;
    restart_if_failed(failures_before);
  endtask

  // One bit error in read data puts framing in doubt, and the partner's NAK follows the packet at once.
  // Its numbers are those of the partner's last ACK, which our block took, so our replay starts there.
  // An ACK that the partner sends after its NAK arrives too late to move that start. A NAK with framing
  // certain takes at most 18 cycles from our pins to the first replayed flit at our pins, and this one
  // must not take longer.
  localparam int DOUBT_NAK_ANSWER = 300;
  localparam real NAK_PIN_LIMIT = 18.0;

  task automatic doubt_nak_case();
    int failures_before;
    longint start;
    real latency;
    failures_before = failures;
    note("read data with one bit error, our NAK answered 300 cycles late, the partner's NAK right behind the packet");
    quiet_partner(1);
    nak_answer_delay = DOUBT_NAK_ANSWER;
    inject_lcrc_error = 1;
    nak_word_index = -1;
    replay_load_seen = 0;
    nak_timing_armed = 1;
    replay_from_nak = 1;
    partner_script = '{STEP_DATA_PACKET, STEP_NAK};
    completions_enabled = 1;
    start = cycle;
    while (!replay_load_seen && cycle - start < 1000)
      @(negedge bench_clk);
    nak_timing_armed = 0;
    if (!replay_load_seen)
      fail("NAK with framing in doubt: no replayed flit from our block within 1,000 cycles");
    else begin
      latency = (replay_load_time - nak_pin_time) / core_period;
      note($sformatf("NAK with framing in doubt: first replayed flit %.2f cycles after the NAK at our pins", latency));
      if (latency > NAK_PIN_LIMIT)
        fail($sformatf("NAK with framing in doubt: first replayed flit %.2f cycles after the NAK at our pins, limit %.0f",
                       latency, NAK_PIN_LIMIT));
    end
    if (failures == failures_before)
      expect_watched_delivered(DOUBT_NAK_ANSWER + 300, "NAK with framing in doubt");
    nak_answer_delay = 0;
    replay_from_nak = 0;
    restart_if_failed(failures_before);
  endtask

  // Use up VC0's credit and leave a write waiting in its staging. The transaction layer sends on VC1
  // alone, so that a VC0 flit never waits at the request port and read completions keep coming.
  task automatic starve_vc0();
    longint start;
    int waiting;
    traffic_vc_enable = '{0, 1};
    hold_credit[0] = 0;

    // Wait for every VC0 tag, because a VC0 read reissued after a link restart would take credit that
    // the fill counts on
    start = cycle;
    do begin
      wait_cycles(10);
      waiting = 0;
      for (int tag = 0; tag < 256; tag++)
        waiting += tags[tag].outstanding && tags[tag].vc == 0;
    end while (waiting != 0 && cycle - start < 3000);
    fill_vc0();
  endtask

  // A header-only packet image with a good LCRC and an ACK image 400 flits of credit ahead as read data,
  // while VC0 writes wait for credit. The packet image carries our block's expected number on the VC of the
  // completion that carries it, or on the other VC, plus seq_extra. It follows either a header whose type is
  // read as 9, which leaves our block in its error state, or a REPLAY_START image after a bit error, which
  // cuts that completion, so that the image is held inside the check of the cut until the check passes.
  localparam int IMAGE_AFTER_TYPE = 0;
  localparam int IMAGE_AFTER_REPLAY_START = 1;
  localparam int PACKET_IMAGE_OFFSET = 100;

  task automatic packet_image_case(int place, int seq_extra, bit other_vc = 0);
    int failures_before;
    string number;
    string where;
    string what;
    number = other_vc ? "the other VC's expected number" : "the expected number";
    if (seq_extra != 0)
      number = $sformatf("%s plus %0d", number, seq_extra);
    where = place == IMAGE_AFTER_TYPE ? "of a header whose type is read as 9" : "after a REPLAY_START image";
    what = $sformatf("VC0 short of credit, a packet image with %s and an ACK 400 flits of credit ahead as read data %s",
                     number, where);
    starve_vc0();
    forge_packet_seq_extra = seq_extra;
    forge_packet_other_vc = other_vc;
    if (place == IMAGE_AFTER_REPLAY_START) begin
      replay_image_case(TYPE_HEADER, 0, 0, 400, what, TYPE_ACK);
      forge_packet_seq_extra = 0;
      forge_packet_other_vc = 0;
      return;
    end

    // Flip the type of the header that carries the images
    failures_before = failures;
    note(what);
    quiet_partner(1);
    clear_lcrc_errors();
    forge_image = TYPE_HEADER;
    forge_second_image = TYPE_ACK;
    forge_freed_extra = 400;
    forge_ack_silence = 300;
    flip_flit = 0;
    flip_bit = 124;
    partner_script = '{STEP_DATA_PACKET};
    completions_enabled = 1;
    watch_case(400, failures_before, what);
    if (forge_image >= 0 || partner_script.size() != 0)
      fail($sformatf("%s: the partner did not send the completion", what));

    // Clear the images
    forge_image = -1;
    forge_second_image = -1;
    forge_freed_extra = 0;
    forge_ack_silence = 0;
    forge_packet_seq_extra = 0;
    forge_packet_other_vc = 0;
    flip_bit = -1;
    if (failures == failures_before) begin
      expect_watched_delivered(800, what);
      expect_lcrc_errors(1, what);
    end
    restart_if_failed(failures_before);
  endtask

  // The partner's replay cuts a read completion after its header while our block is in its error state
  // with framing certain, after a header-only completion with a wrong sequence number. That completion is
  // replayed first and ends inside the check of the cut, two flits into the run, so it is held. The read
  // completion ends seven flits into the run and is taken, and the next completion of the held one's VC
  // takes it, so the lost first NAK is the only one. Discarded without a NAK, the held completion would
  // wait for the partner's replay timer, past the delivery limit.
  task automatic short_replay_cut_case();
    int failures_before;
    int naks;
    string what;
    what = "replay cutting a read completion, a header-only completion replayed first";
    failures_before = failures;
    note("header-only completion with a wrong sequence number, a read completion at once, the partner's replay cuts it after its header, NAK lost");
    quiet_partner(1, 1);
    clear_lcrc_errors();
    naks = observed_block_naks;
    ignore_next_block_nak = 1;
    inject_sequence_error = 1;
    partner_script = '{STEP_SHORT_PACKET, STEP_DATA_PACKET, STEP_REPLAY};
    wait_partner_sent(what);
    completions_enabled = 1;
    expect_watched_delivered(300, what);
    ignore_next_block_nak = 0;
    expect_lcrc_errors(1, what);
    expect_naks(naks, 1, what);
    restart_if_failed(failures_before);
  endtask

  // The same cut, with the read completion's last payload flit chosen so that its LCRC equals the LCRC of
  // its header and a REPLAY_START alone. The check must run to the third flit after the REPLAY_START and
  // fail there, so the header-only completion is held inside it and taken as above. A check decided at
  // the REPLAY_START would pass and put our block back in its error state before that completion, which
  // would then be discarded without a NAK and wait the 512 cycles of the partner's replay timer.
  localparam int FULL_CHECK_DELIVERY = 100;

  task automatic full_check_case();
    int failures_before;
    int naks;
    longint sent;
    string what;
    what = "replay cutting a read completion whose LCRC also fits its header and a REPLAY_START";
    failures_before = failures;
    note("header-only completion with a wrong sequence number, a read completion whose LCRC also fits its header and a REPLAY_START, the partner's replay cuts it after its header, NAK lost");
    quiet_partner(1, 1);
    clear_lcrc_errors();
    naks = observed_block_naks;
    ignore_next_block_nak = 1;
    inject_sequence_error = 1;
    forge_cut_lcrc = 1;
    partner_script = '{STEP_SHORT_PACKET, STEP_DATA_PACKET, STEP_REPLAY};
    wait_partner_sent(what);
    if (forge_cut_lcrc) begin
      fail($sformatf("%s: the partner sent no completion with its LCRC closed on a REPLAY_START", what));
      forge_cut_lcrc = 0;
    end
    completions_enabled = 1;

    // Time the delivery from the read completion's header
    sent = watched_sent_cycle;
    expect_watched_delivered(FULL_CHECK_DELIVERY, what);
    if (failures == failures_before)
      note($sformatf("delivered %0d cycles after the read completion's header", cycle - sent));
    ignore_next_block_nak = 0;
    expect_lcrc_errors(1, what);
    expect_naks(naks, 1, what);
    restart_if_failed(failures_before);
  endtask

  // A REPLAY_START image that the check of the cut finds to be payload. A read completion with a wrong
  // sequence number leaves our block in its error state with framing certain, and our NAK is answered
  // late. The next read completion carries a REPLAY_START image, an ACK image 400 flits of credit ahead
  // and a header-only packet image with the expected number as its three payload flits. It runs after
  // the packet image cases, while VC0 writes still wait for credit. These reads have three payload flits,
  // so that the check ends at the packet image and no random data is parsed inside it. The ACK image is
  // ignored in doubt. The packet image ends three flits into the run, at the last flit of the check, and
  // is held. The pass puts our block back in its error state, which discards the image and requests no
  // NAK of its own, so the first NAK is the only one. The partner answers it 400 cycles late, and that
  // replay delivers both completions. A check that failed would leave the image held until the next
  // completion of its VC, whose number does not follow the image's, and that error would bring a second
  // NAK. The image may also carry the other VC's expected number, with the same counts.
  task automatic passed_check_case(bit other_vc);
    int failures_before;
    int naks;
    int credit;
    longint start;
    string number;
    string what;
    number = other_vc ? "the other VC's expected number" : "the expected number";
    what = $sformatf("REPLAY_START image that passes the check after a sequence error, packet image with %s", number);
    failures_before = failures;

    // Send the reads answered with four payload flits first
    read_completion_length = 3;
    start = cycle;
    while (u_partner.data_completions_other(3) != 0 && cycle - start < 2000)
      wait_cycles(10);
    if (u_partner.data_completions_other(3) != 0)
      fail($sformatf("%s: read completions of four payload flits still wait after 2,000 cycles", what));
    note($sformatf("a read with a wrong sequence number, then REPLAY_START, an ACK 400 flits of credit ahead and a packet image with %s as read data",
                   number));
    quiet_partner(2);
    credit = int'(16'(partner_advertised_freed[0] + 16'd512 - u_partner.block_sent[0]));
    note($sformatf("VC0 credit for %0d flits, %0d VC0 flits waiting at our block", credit,
                   expected_requests[0].size()));
    if (credit >= 5 || expected_requests[0].size() == 0)
      fail($sformatf("%s: no VC0 write waits for credit", what));

    // Send the sequence error and the images
    clear_lcrc_errors();
    naks = observed_block_naks;
    nak_answer_delay = LATE_NAK_ANSWER;
    inject_sequence_error = 1;
    forge_skip = 1;
    forge_image = TYPE_REPLAY_START;
    forge_second_image = TYPE_ACK;
    forge_third_image = TYPE_HEADER;
    forge_packet_other_vc = other_vc;
    forge_freed_extra = 400;
    forge_ack_silence = 300;
    partner_script = '{STEP_DATA_PACKET, STEP_DATA_PACKET};
    completions_enabled = 1;
    watch_case(LATE_NAK_ANSWER + 100, failures_before, what);
    if (forge_image >= 0 || partner_script.size() != 0)
      fail($sformatf("%s: the partner did not send its two completions", what));

    // Clear the images
    forge_image = -1;
    forge_second_image = -1;
    forge_third_image = -1;
    forge_packet_other_vc = 0;
    forge_skip = 0;
    forge_freed_extra = 0;
    forge_ack_silence = 0;
    nak_answer_delay = 0;
    if (failures == failures_before) begin
      expect_watched_delivered(LATE_NAK_ANSWER + 300, what);
      expect_lcrc_errors(1, what);
      expect_naks(naks, 1, what);
    end
    read_completion_length = 4;
    restart_if_failed(failures_before);
  endtask

  // Our replay timer cuts a VC1 write after its header. The write's data is a REPLAY_START flit, so the
  // partner, outside its error state, takes the REPLAY_START as that data and holds the write whole. The
  // partner's NAK 50 cycles later then acknowledges one flit more than our block has sent on VC1.
  localparam int CUT_SILENCE = 600;
  localparam int CUT_NAK_DELAY = 50;
  localparam int CUT_ATTEMPTS = 10;
  localparam int CUT_ACK_LEAD = 20;
  localparam int CUT_PROGRESS_CYCLES = 1200;
  localparam int CUT_PROGRESS_FLITS = 200;

  task automatic timer_cut_case();
    int failures_before;
    int periods;
    int replays;
    longint port_flits;
    longint partner_flits;
    longint nak_flits;
    longint start;
    int pattern;
    int shift;
    int distance;
    bit cut;
    failures_before = failures;
    note("VC1 writes with a REPLAY_START as data, no ACK for 600 cycles, our replay timer cuts a write after its header");
    drain(3000);

    // VC1 writes at 0.4 flits per cycle
    pattern = traffic_pattern;
    traffic_pattern = 6;
    packet_gap = 3;
    replay_start_in_payload = 1;
    port_flits = vc_flits_accepted[1];
    partner_flits = u_partner.block_accepted[1];
    periods = block_init_periods;
    traffic_enable = 1;
    wait_cycles(300);

    // Place the partner's last ACK at an offset from a header of ours. After a try that missed, move it
    // earlier by the distance from our last header to the REPLAY_START, less the one cycle wanted, because
    // our packets repeat every 5 cycles and the timer's replay keeps its place among them.
    cut = 0;
    shift = 0;
    for (int attempt = 0; attempt < CUT_ATTEMPTS && !cut && failures == failures_before; attempt++) begin
      start = cycle;
      while (!(u_partner.rx_remaining == 1 && u_partner.rx_index == 1) && cycle - start < 100)
        wait_cycles(1);
      replays = replays_started_seen;
      u_partner.ack_hold_until = cycle + CUT_ACK_LEAD + shift;
      silence_after_ack = CUT_SILENCE;
      start = cycle;
      while (replays_started_seen == replays && cycle - start < CUT_SILENCE + 100)
        wait_cycles(1);
      if (replays_started_seen == replays) begin
        fail($sformatf("no replay from our block %0d cycles into the partner's ACK silence", cycle - start));
        break;
      end
      cut = replay_cut_vc_seen == 1 && replay_cut_position == 0;
      distance = int'(u_partner.block_replay_start_cycle - u_partner.block_header_cycle);
      note($sformatf("try %0d: our replay timer %s", attempt,
                     cut ? "cut a VC1 write after its header" : replay_cut_position < 0 ?
                     $sformatf("replayed between packets, %0d cycles after our last header", distance) :
                     $sformatf("cut VC%0d after flit %0d", replay_cut_vc_seen, replay_cut_position)));

      // End the silence and let the replay finish before the next try
      if (!cut) begin
        shift = ((shift - distance + 1) % 5 + 5) % 5;
        u_partner.ack_hold_until = cycle;
        wait_cycles(400);
      end
    end
    if (!cut && failures == failures_before)
      fail($sformatf("no replay of our timer cut a VC1 write after its header in %0d tries", CUT_ATTEMPTS));

    // Send the NAK with the partner's own numbers while our replay runs
    if (cut) begin
      wait_cycles(CUT_NAK_DELAY);
      nak_floor_watch = 1;
      force_partner_nak = 1;
      start = cycle;
      while (u_partner.nak_sent_cycle < start && cycle - start < 100)
        wait_cycles(1);
      if (u_partner.nak_sent_cycle < start)
        fail("the partner did not send its NAK");
      else
        note($sformatf("partner: NAK (VC0 %0d, VC1 %0d) %0d cycles after the cut", u_partner.nak_sent_seq[0],
                       u_partner.nak_sent_seq[1], cycle - start + CUT_NAK_DELAY));
    end

    // Check that the partner's numbers move on and that only the NAK's replay follows
    if (cut && failures == failures_before) begin
      replays = replays_started_seen;
      nak_flits = u_partner.block_accepted[1];
      start = cycle;
      while (cycle - start < CUT_PROGRESS_CYCLES && failures == failures_before) begin
        wait_cycles(1);
        if (block_init_periods != periods)
          fail("our block restarted its link although the partner did not");

        // Count every REPLAY_START, because the cut write's data sent again on its own looks the same
        if (replays_started_seen - replays > 1)
          fail($sformatf("our block started %0d replays after the partner's NAK, expected one (%s)",
                         replays_started_seen - replays,
                         "a REPLAY_START on its own can be the cut write's data sent again"));
      end
      note($sformatf("%0d VC1 flits accepted by the partner and %0d replays in %0d cycles after its NAK",
                     u_partner.block_accepted[1] - nak_flits, replays_started_seen - replays, cycle - start));
      if (failures == failures_before && u_partner.block_accepted[1] - nak_flits < CUT_PROGRESS_FLITS)
        fail($sformatf("the partner accepted %0d VC1 flits in %0d cycles after its NAK, expected at least %0d",
                       u_partner.block_accepted[1] - nak_flits, cycle - start, CUT_PROGRESS_FLITS));
    end
    traffic_enable = 0;
    nak_floor_watch = 0;
    restart_if_failed(failures_before);

    // Check that every write reached the partner exactly once. The partner keeps reading REPLAY_START as
    // data until the last write has left, because it would take that data for a cut.
    drain(3000);
    if (failures == failures_before) begin
      note($sformatf("%0d VC1 flits taken at the request port, %0d accepted by the partner",
                     vc_flits_accepted[1] - port_flits, u_partner.block_accepted[1] - partner_flits));
      if (vc_flits_accepted[1] - port_flits != u_partner.block_accepted[1] - partner_flits)
        fail($sformatf("%0d VC1 flits taken at the request port, but %0d accepted by the partner",
                       vc_flits_accepted[1] - port_flits, u_partner.block_accepted[1] - partner_flits));
    end
    packet_gap = 0;
    replay_start_in_payload = 0;
    traffic_pattern = pattern;
  endtask

  // Raw flits for the cases below. Their packets are never accepted, so any tag will do.
  localparam logic [7:0] RAW_TAG = 8'd255;

  function automatic logic [127:0] raw_idle(bit bad_crc);
    logic [127:0] flit;
    flit = control_flit(TYPE_IDLE, 0, 0, 0, 0, 0, 0);
    if (bad_crc)
      flit[33] = ~flit[33];
    return flit;
  endfunction

  function automatic packet_t raw_packet(bit vc, int length, logic [8:0] seq);
    packet_t packet;
    packet = '0;
    packet[0][127:124] = TYPE_HEADER;
    packet[0][123] = vc;
    packet[0][122:120] = 3'(length);
    packet[0][119:111] = seq;
    packet[0][39:20] = 20'($urandom());
    packet[0][17:16] = KIND_COMPLETION;
    packet[0][7:0] = RAW_TAG;
    for (int i = 1; i <= length; i++)
      packet[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
    return packet;
  endfunction

  function automatic void queue_raw_packet(packet_t packet, int length);
    for (int i = 0; i <= length; i++)
      partner_raw_flits.push_back(packet[i]);
  endfunction

  task automatic wait_raw_sent(string what);
    longint start;
    start = cycle;
    while (partner_raw_flits.size() != 0 && cycle - start < 500)
      @(negedge bench_clk);
    if (partner_raw_flits.size() != 0)
      fail($sformatf("%s: the partner did not send its flits", what));
  endtask

  // The partner holds its answer to our NAKs this long, so that its REPLAY_START comes after the
  // raw flits of a case
  localparam int RAW_NAK_ANSWER = 150;

  // A header-only packet with a wrong number (error, NAK), then a VC0 packet whose payload is a random
  // flit, a REPLAY_START image and the image of a header of length 2. The image cuts the packet and the
  // check passes at the header image, so our block is back in its error state inside the image's packet.
  // A good REPLAY_START, right behind or after some IDLE flits, ends that packet and the error state, and
  // the bad control flit twelve IDLE flits later is a new error with its own NAK.
  task automatic replay_start_after_passed_check_case(int idles);
    int failures_before;
    int naks;
    packet_t packet;
    string what;
    what = "REPLAY_START right behind a cut whose check passed";
    if (idles != 0)
      what = $sformatf("REPLAY_START %0d IDLE flits behind a cut whose check passed", idles);
    failures_before = failures;
    note(what);
    quiet_partner();
    clear_lcrc_errors();
    naks = observed_block_naks;
    nak_answer_delay = RAW_NAK_ANSWER;

    // Build the flits
    packet = seal_packet(raw_packet(0, 0, u_partner.sent_count[0][8:0] + 9'd100), 0);
    queue_raw_packet(packet, 0);
    packet = raw_packet(0, 3, u_partner.sent_count[0][8:0]);
    packet[2] = REPLAY_START_FLIT;
    packet[3] = raw_packet(0, 2, u_partner.sent_count[0][8:0] + 9'd4)[0];
    packet = seal_packet(packet, 3);
    queue_raw_packet(packet, 3);
    repeat (idles)
      partner_raw_flits.push_back(raw_idle(0));
    partner_raw_flits.push_back(REPLAY_START_FLIT);
    repeat (12)
      partner_raw_flits.push_back(raw_idle(0));
    partner_raw_flits.push_back(raw_idle(1));

    watch_case(RAW_NAK_ANSWER + 100, failures_before, what, 0);
    wait_raw_sent(what);
    nak_answer_delay = 0;
    completions_enabled = 1;
    if (failures == failures_before) begin
      expect_naks(naks, 2, what);
      expect_lcrc_errors(2, what);
    end
    restart_if_failed(failures_before);
  endtask

  // A bad control flit (error, NAK), eight IDLE flits that make framing certain again, and the header
  // of a VC0 packet of length 4 that the partner cuts with a REPLAY_START hit by one bit error. The
  // replay's first packet, a VC1 read completion that our block already holds, carries a REPLAY_START
  // image and an INIT image with seen clear as its last two payload flits. That data must not restart
  // our block, and the partner's real replay must still bring the link back.
  task automatic init_image_after_failed_check_case();
    int failures_before;
    packet_t packet;
    logic [127:0] flit;
    string what;
    what = "INIT image in read data behind a REPLAY_START with a bad control CRC that cut a packet";
    failures_before = failures;
    note(what);
    quiet_partner();
    nak_answer_delay = RAW_NAK_ANSWER;

    // Build the flits
    partner_raw_flits.push_back(raw_idle(1));
    repeat (8)
      partner_raw_flits.push_back(raw_idle(0));
    packet = seal_packet(raw_packet(0, 4, u_partner.sent_count[0][8:0]), 4);
    partner_raw_flits.push_back(packet[0]);
    flit = REPLAY_START_FLIT;
    flit[70] = ~flit[70];
    partner_raw_flits.push_back(flit);
    packet = raw_packet(1, 3, u_partner.sent_count[1][8:0] - 9'd4);
    packet[2] = REPLAY_START_FLIT;
    packet[3] = control_flit(TYPE_INIT, 0, 0, 0, 0, 0, 0);
    packet = seal_packet(packet, 3);
    queue_raw_packet(packet, 3);

    watch_case(RAW_NAK_ANSWER + 100, failures_before, what, 0);
    wait_raw_sent(what);
    nak_answer_delay = 0;
    completions_enabled = 1;
    if (failures == failures_before)
      watch_case(300, failures_before, what, 1);
    restart_if_failed(failures_before);
  endtask

  // Random traffic with bit errors on the partner's flits and read data that holds REPLAY_START and INIT
  // images. No image may restart our block, and NAK and replay must recover every error.
  localparam int IMAGE_TRAFFIC_CYCLES = 4000;

  task automatic image_traffic_case();
    int failures_before;
    int periods;
    int naks;
    longint start;
    string what;
    what = "random traffic with bit errors and REPLAY_START and INIT images in read data";
    failures_before = failures;
    note(what);
    traffic_pattern = 3;
    read_completion_length = -1;
    traffic_enable = 1;
    periods = block_init_periods;
    naks = observed_block_naks;
    image_data_percent = 50;
    wire_error_per_mille = 4;
    replay_start_error_percent = 50;

    // A REPLAY_START image that cuts a read completion in our error state leaves framing in doubt, so
    // the partner's next ACK is ignored and our block can later replay from an older one
    older_replay = 1;
    start = cycle;
    while (cycle - start < IMAGE_TRAFFIC_CYCLES && block_init_periods == periods)
      wait_cycles(1);
    wire_error_per_mille = 0;
    image_data_percent = 0;
    replay_start_error_percent = 0;
    if (block_init_periods != periods)
      fail($sformatf("%s: our block restarted its link although the partner did not", what));
    else
      note($sformatf("%0d NAKs from our block, no restart", observed_block_naks - naks));
    restart_if_failed(failures_before);
    drain(3000);
    older_replay = 0;
    read_completion_length = 4;
  endtask

  // Run the raw flit cases with VC0 writes and VC1 reads, and check that every write taken at the
  // request port reached the partner exactly once
  task automatic raw_flit_cases();
    int failures_before;
    longint port_flits;
    longint partner_flits;
    failures_before = failures;
    traffic_pattern = 5;
    port_flits = vc_flits_accepted[0];
    partner_flits = u_partner.block_accepted[0];
    traffic_enable = 1;
    wait_cycles(300);
    replay_start_after_passed_check_case(2);
    replay_start_after_passed_check_case(1);
    replay_start_after_passed_check_case(0);
    init_image_after_failed_check_case();
    drain(3000);
    if (failures == failures_before) begin
      note($sformatf("%0d VC0 flits taken at the request port, %0d accepted by the partner",
                     vc_flits_accepted[0] - port_flits, u_partner.block_accepted[0] - partner_flits));
      if (vc_flits_accepted[0] - port_flits != u_partner.block_accepted[0] - partner_flits)
        fail($sformatf("%0d VC0 flits taken at the request port, but %0d accepted by the partner",
                       vc_flits_accepted[0] - port_flits, u_partner.block_accepted[0] - partner_flits));
    end
  endtask

  // Replays whose first packets end in framing doubt

  // Wait until no tag is outstanding, then send writes and reads with free tags and hold their completions at
  // the partner until all of them wait there and both ends have acknowledged every flit. The requests go in
  // the order VC0 writes, VC1 writes, VC0 reads, VC1 reads, bit i of ecrc_bad gives the completion of request
  // i a bad ECRC, and the tags come back in that order.
  task automatic collect_completions(int vc0_writes, int vc1_writes, int vc0_reads, int vc1_reads, int length,
                                     int ecrc_bad, output int chosen[$]);
    longint start;
    int count;
    start = cycle;
    while (u_transaction.outstanding_tags() != 0 && cycle - start < 3000)
      wait_cycles(1);
    if (u_transaction.outstanding_tags() != 0)
      fail($sformatf("%0d tags still outstanding before a replay case", u_transaction.outstanding_tags()));
    completions_enabled = 0;
    read_completion_length = length;

    // Send the requests
    count = vc0_writes + vc1_writes + vc0_reads + vc1_reads;
    chosen.delete();
    for (int i = 0; i < count; i++)
      chosen.push_back(int'(u_transaction.free_tags[i]));
    foreach (chosen[i]) begin
      ecrc_bad_completion[chosen[i]] = ecrc_bad[i];
      if (i < vc0_writes)
        request(KIND_WRITE, 0, chosen[i]);
      else if (i < vc0_writes + vc1_writes)
        request(KIND_WRITE, 1, chosen[i]);
      else if (i < vc0_writes + vc1_writes + vc0_reads)
        request(KIND_READ, 0, chosen[i]);
      else
        request(KIND_READ, 1, chosen[i]);
    end

    // Wait for the completions and the ACKs
    start = cycle;
    while ((u_partner.completions_waiting() < count || u_partner.unacked(0) != 0 || u_partner.unacked(1) != 0 ||
            u_partner.ack_changed() || !u_partner.all_freed()) && cycle - start < 1000)
      wait_cycles(1);
    if (cycle - start >= 1000)
      fail($sformatf("%0d of %0d completions at the partner, or flits unacknowledged, 1,000 cycles after the requests",
                     u_partner.completions_waiting(), count));
    wait_cycles(20);
  endtask

  function automatic bit listed(int tag, int list[$]);
    foreach (list[i])
      if (list[i] == tag)
        return 1;
    return 0;
  endfunction

  // Cycles from the errored packet's last flit leaving the partner to the partner taking our NAK. The lanes,
  // elastic buffers and deskew take 11, the two receive stages and the NAK request register 3, and the
  // transmit mux choice, its register, the stripe and the output registers 4, which is 18 at the bench's lane
  // phases. Our skip set can hold the NAK for 3 more.
  localparam int ERROR_NAK_LOOP = 21;

  // Cycles that one skip set of the partner adds to its stream
  localparam int PARTNER_SKIP = 3;

  // Delivery limit of a stream without a bit error, which only measures it
  localparam int CLEAN_LIMIT = 400;

  // Places of the bit error in a replay case
  localparam int ERROR_NONE = 0;
  localparam int ERROR_SHORT = 1;
  localparam int ERROR_DATA = 2;

  // Flits that a replay adds to the partner's stream: the REPLAY_START, the errored packet and every flit sent
  // after it until the partner took our NAK, which it answers delay cycles late or holds for up to hold
  // cycles to cut its packet in progress at a given place
  function automatic int replay_flits(int errored, int delay, int hold);
    return 1 + errored + ERROR_NAK_LOOP + delay + hold;
  endfunction

  // Run the partner's script of a replay case and wait for every completion that it sends. One header bit of
  // the first completion without payload (ERROR_SHORT) or with payload (ERROR_DATA) is flipped on the wire.
  // The partner answers our NAK delay cycles late or, with cut_after set, holds it to cut its packet in
  // progress after that many payload flits. The deadline counts from the first completion leaving the
  // partner, or with from_end set from the partner's last flit of the script. The completions of the tags in
  // dropped must not be delivered, every flit must be acknowledged, and no tag may be reissued or time out.
  // The case must bring errors_due NAKs and replays_due replays.
  task automatic run_replay_script(string what, int script[$], int error, int delay, int cut_after, int errors_due,
                                   int replays_due, longint allowed, bit from_end, int dropped[$], output longint span,
                                   output longint first_span);
    int failures_before;
    int naks;
    int replays;
    int reissues;
    int timeouts;
    int first_cut;
    bit waiting;
    longint first;
    longint deadline;
    longint last;
    string cut;
    string delivered;
    string start;
    failures_before = failures;
    clear_lcrc_errors();
    naks = observed_block_naks;
    replays = partner_replays;
    reissues = observed_reissues;
    timeouts = delivered_timeouts;

    // Start the script
    watched_tags.delete();
    nak_answer_delay = delay;
    nak_cut_after = cut_after;
    if (error == ERROR_DATA) begin
      flip_flit = 0;
      flip_bit = 4;
    end else if (error == ERROR_SHORT)
      flip_short_bit = 4;
    partner_script = script;
    first = cycle;
    while (watched_tags.size() == 0 && cycle - first < 100)
      wait_cycles(1);
    if (watched_tags.size() == 0)
      fail($sformatf("%s: the partner sent no completion", what));
    first = watched_sent_cycle;

    // Wait for the deliveries
    deadline = from_end ? -1 : first + allowed;
    last = -1;
    first_span = -1;
    first_cut = -2;
    forever begin
      if (deadline < 0 && partner_script.size() == 0 && u_partner.packet_rest.size() == 0 &&
          u_partner.replay_queue.size() == 0)
        deadline = cycle + allowed;
      if (deadline < 0 && cycle - first > CLEAN_LIMIT) begin
        fail($sformatf("%s: the partner still sends its script %0d cycles after the first completion", what,
                       CLEAN_LIMIT));
        deadline = cycle;
      end
      if (first_cut == -2 && partner_replays != replays)
        first_cut = partner_cut_payload;
      if (first_span < 0 && watched_tags.size() != 0 && !tags[watched_tags[0]].outstanding)
        first_span = cycle - first;
      waiting = partner_script.size() != 0;
      foreach (watched_tags[i])
        if (tags[watched_tags[i]].outstanding && !listed(watched_tags[i], dropped))
          waiting = 1;
      if (!waiting) begin
        last = cycle;
        break;
      end
      if (deadline >= 0 && cycle > deadline)
        break;
      @(negedge bench_clk);
    end
    span = last - first;

    // Wait for the dropped completions to be acknowledged too
    while ((u_partner.unacked(0) != 0 || u_partner.unacked(1) != 0) && cycle <= deadline)
      @(negedge bench_clk);
    if (u_partner.unacked(0) != 0 || u_partner.unacked(1) != 0)
      fail($sformatf("%s: partner flits not acknowledged by cycle %0d", what, deadline));

    // Report and judge
    cut = first_cut == -2 ? "no replay" : first_cut < 0 ? "the first replay between packets" :
          $sformatf("the first replay cutting after %0d payload flits", first_cut);
    delivered = last < 0 ? "not every completion delivered" :
                $sformatf("every completion delivered %0d cycles after the first left the partner", span);
    note($sformatf("%s: %0d NAKs, %0d replays, %s, %s", what, observed_block_naks - naks, partner_replays - replays, cut,
                   delivered));
    start = from_end ? "the partner's last flit" : "the first completion left the partner";
    foreach (watched_tags[i])
      if (listed(watched_tags[i], dropped)) begin
        if (!tags[watched_tags[i]].outstanding)
          fail($sformatf("%s: completion tag %0d with a bad ECRC delivered", what, watched_tags[i]));
      end else if (tags[watched_tags[i]].outstanding)
        fail($sformatf("%s: completion tag %0d not delivered by cycle %0d, %0d cycles after %s", what, watched_tags[i],
                       deadline, allowed, start));

    // Clear the knobs
    flip_short_bit = -1;
    flip_bit = -1;
    nak_answer_delay = 0;
    nak_cut_after = -1;
    partner_script.delete();
    completions_enabled = 1;

    expect_naks(naks, errors_due, what);
    if (partner_replays - replays != replays_due)
      fail($sformatf("%s: %0d replays from the partner, expected %0d", what, partner_replays - replays, replays_due));
    if (observed_reissues != reissues || delivered_timeouts != timeouts)
      fail($sformatf("%s: %0d reissues and %0d timeouts", what, observed_reissues - reissues,
                     delivered_timeouts - timeouts));
    expect_lcrc_errors(errors_due, what);
    restart_if_failed(failures_before);
  endtask

  // Cycles from the first completion of a stream leaving the partner to the last delivery without a bit error,
  // per payload length, and to the first delivery, which is the write completion's way to the response port
  longint clean_delivery[5] = '{default: 0};
  longint clean_first_delivery = '0;

  // Our block has one write and 16 reads outstanding on VC0, and the partner sends the write's completion,
  // one IDLE flit, then the 16 read completions back to back. Without an error this measures the stream. An
  // error costs one NAK round trip, so every completion must be delivered within the time without error,
  // the flits of one replay, and a partner skip set that the stream without error may not have had. The
  // stream leaves no IDLE or ACK flit between packets, so the pause rule adds no NAK, and the check of a
  // cut passes only by a chance match of the LCRC, so each error must bring exactly one NAK.
  task automatic held_replay_case(int length, int delay, int error, int cut_after = -1);
    int script[$];
    int chosen[$];
    int none[$];
    longint allowed;
    longint span;
    longint first_span;
    string place;
    string answer;
    place = error == ERROR_NONE ? "no error" : error == ERROR_SHORT ? "a header bit error in the write's" :
            "a header bit error in the first read's";
    answer = cut_after >= 0 ? $sformatf("NAK held for a cut after %0d payload flits", cut_after) :
             $sformatf("NAK answered %0d cycles late", delay);
    collect_completions(1, 0, 16, 0, length, 0, chosen);
    script = '{STEP_VC0_PACKET, STEP_IDLE};
    repeat (16)
      script.push_back(STEP_VC0_PACKET);
    allowed = clean_delivery[length] + replay_flits(error == ERROR_DATA ? length + 1 : 1, delay,
                                                    cut_after >= 0 ? length : 0) + PARTNER_SKIP;
    if (error == ERROR_NONE)
      allowed = CLEAN_LIMIT;
    run_replay_script($sformatf("16 read completions of %0d payload flits behind the write's, %s, %s", length, place, answer),
                      script, error, delay, cut_after, error != ERROR_NONE, error != ERROR_NONE, allowed, 0, none, span,
                      first_span);
    if (error == ERROR_NONE) begin
      clean_delivery[length] = span;
      clean_first_delivery = first_span;
    end
  endtask

  // The tail. The write completion on VC1 is the partner's last VC1 packet, and its header bit error is
  // followed by 8 read completions of 3 payload flits on VC0. The partner cuts the VC0 completion in progress
  // after its header when our NAK arrives, and its replay sends VC1 first, so the write completion ends two
  // flits after the REPLAY_START and is held while the VC0 completions are taken. Once the partner's flits
  // run out, the second IDLE or ACK flit in a row with framing certain is an error, and the replay for that
  // NAK starts between packets and brings the write completion with framing certain. It must be delivered
  // within those two flits, one more NAK round trip and its way to the response port behind at most one VC0
  // completion, far ahead of the partner's 512-cycle replay timer.
  task automatic held_tail_case(bit ecrc_bad);
    int script[$];
    int chosen[$];
    int dropped[$];
    longint allowed;
    longint span;
    longint first_span;
    string what;
    what = ecrc_bad ? "VC1 write completion with a bad ECRC and a header bit error ahead of 8 VC0 read completions, VC1 silent after it" :
           "VC1 write completion with a header bit error ahead of 8 VC0 read completions, VC1 silent after it";
    collect_completions(0, 1, 8, 0, 3, ecrc_bad, chosen);
    if (ecrc_bad)
      dropped.push_back(chosen[0]);
    script = '{STEP_VC1_PACKET, STEP_IDLE};
    repeat (8)
      script.push_back(STEP_VC0_PACKET);
    allowed = 2 + replay_flits(1, 0, 0) + clean_first_delivery + 4 + PARTNER_SKIP;
    run_replay_script(what, script, ERROR_SHORT, 0, 0, 2, 2, allowed, 1, dropped, span, first_span);
  endtask

  // Two VCs. The write completion on VC1 has the header bit error and is followed by one IDLE flit, the write
  // completion on VC0, 8 read completions on VC0 and 4 on VC1. The partner's replay cuts a VC0 read
  // completion after its header and sends VC1 first, so the VC1 write completion ends two flits after the
  // REPLAY_START and the VC0 one three. Both are held, the VC0 one is taken with the first VC0 read
  // completion and the VC1 one with the first VC1 read completion after the replay. The error costs one NAK
  // round trip over the same stream without it, held for up to 3 cycles to place the cut.
  task automatic held_two_vc_case();
    int script[$];
    int chosen[$];
    int none[$];
    longint allowed;
    longint span;
    longint first_span;
    longint clean;
    script = '{STEP_VC1_PACKET, STEP_IDLE, STEP_VC0_PACKET};
    repeat (8)
      script.push_back(STEP_VC0_PACKET);
    repeat (4)
      script.push_back(STEP_VC1_PACKET);
    collect_completions(1, 1, 8, 4, 3, 0, chosen);
    run_replay_script("write completions on VC1 and VC0 and read completions on both, no error", script, ERROR_NONE, 0,
                      -1, 0, 0, CLEAN_LIMIT, 0, none, clean, first_span);
    collect_completions(1, 1, 8, 4, 3, 0, chosen);
    allowed = clean + replay_flits(1, 0, 3) + PARTNER_SKIP;
    run_replay_script("write completions on VC1 and VC0 and read completions on both, a header bit error in the VC1 write's",
                      script, ERROR_SHORT, 0, 0, 1, 1, allowed, 0, none, span, first_span);
  endtask

  // ECRC errors in held packets. The write completion and the first read completion of one payload flit carry
  // a bad ECRC. After the cut both are held and the second read completion takes them, so ECRC_ERRORS counts
  // two at once and neither reaches the response port. In the tail the held write completion with a bad ECRC
  // is discarded at the pause and taken from the next replay, which counts it once. The deadlines of the
  // dropped tags then bring a reissue of the read and a timeout of each write. REISSUE_TIMEOUT is shortened
  // for these cases only, and still leaves every other completion delivered well before its deadline.
  localparam int HELD_ECRC_TIMEOUT = 400;

  task automatic held_ecrc_case();
    int failures_before;
    int script[$];
    int chosen[$];
    int dropped[$];
    int reissues;
    int timeouts;
    longint span;
    longint first_span;
    longint start;
    string what;
    what = "bad ECRC in held packets";
    failures_before = failures;
    set_reissue_timeout(HELD_ECRC_TIMEOUT);
    reissues = observed_reissues;
    timeouts = delivered_timeouts;

    // Take two at once
    reg_write(REG_ECRC_ERRORS, 32'h0);
    collect_completions(1, 0, 16, 0, 1, 32'b11, chosen);
    dropped = '{chosen[0], chosen[1]};
    script = '{STEP_VC0_PACKET, STEP_IDLE};
    repeat (16)
      script.push_back(STEP_VC0_PACKET);
    run_replay_script("write and first read completion with a bad ECRC, a header bit error in the write's", script,
                      ERROR_SHORT, 0, 0, 1, 1, clean_delivery[1] + replay_flits(1, 0, 1) + PARTNER_SKIP, 0, dropped,
                      span, first_span);
    expect_reg(REG_ECRC_ERRORS, 2, "ECRC_ERRORS");

    // Take one after the pause
    reg_write(REG_ECRC_ERRORS, 32'h0);
    held_tail_case(1);
    expect_reg(REG_ECRC_ERRORS, 1, "ECRC_ERRORS");

    // Let the deadlines end the dropped tags
    start = cycle;
    while (u_transaction.outstanding_tags() != 0 && cycle - start < 2000)
      wait_cycles(1);
    if (u_transaction.outstanding_tags() != 0)
      fail($sformatf("%s: %0d tags still outstanding 2,000 cycles after the cases", what, u_transaction.outstanding_tags()));
    if (observed_reissues - reissues != 1 || delivered_timeouts - timeouts != 2)
      fail($sformatf("%s: %0d reissues and %0d timeouts for the dropped completions, expected 1 and 2", what,
                     observed_reissues - reissues, delivered_timeouts - timeouts));
    else
      note("dropped completions ended by one reissue and two timeouts");
    set_reissue_timeout(1024);
    restart_if_failed(failures_before);
  endtask

  // Packet images held in doubt. The first VC1 read completion's header has its type read as 9 or its length
  // 4 read as 0, and its payload is a REPLAY_START image, a header-only packet image with our block's expected
  // number on VC1 or on VC0, an ACK image and an IDLE image. The bad header is an error, and the REPLAY_START
  // between packets ends the error state, so the packet image ends two flits into the run and is held. The
  // VC0 write completion behind the carrier ends five flits in, with framing certain. A VC0 image makes it
  // an error, because it repeats the image's number. Past a VC1 image it is taken, and the next VC1 read
  // completion is the error, because its number follows the lost carrier. Either error is the second NAK.
  // The partner answers the first NAK once the second has arrived, so that one replay brings every
  // completion, well within 200 cycles. The image must never reach the response port.
  localparam int IMAGE_NAK_ANSWER = 40;
  localparam int IMAGE_LIMIT = 200;

  task automatic held_image_case(int flipped, bit other_vc);
    int script[$];
    int chosen[$];
    int none[$];
    longint span;
    longint first_span;
    string header;
    string number;
    header = flipped == 122 ? "length 4 read as 0" : "type read as 9";
    number = other_vc ? "VC0's" : "VC1's";
    collect_completions(1, 0, 0, 4, 4, 0, chosen);
    forge_image = TYPE_REPLAY_START;
    forge_second_image = TYPE_HEADER;
    forge_third_image = TYPE_ACK;
    forge_fourth_image = TYPE_IDLE;
    forge_packet_other_vc = other_vc;
    flip_flit = 0;
    flip_bit = flipped;
    script = '{STEP_VC1_PACKET, STEP_VC0_PACKET, STEP_VC1_PACKET, STEP_VC1_PACKET, STEP_VC1_PACKET};
    run_replay_script($sformatf("VC1 read completion with its %s, a packet image with %s expected number behind a REPLAY_START image",
                                header, number), script, ERROR_NONE, IMAGE_NAK_ANSWER, -1, 2, 1, IMAGE_LIMIT, 0, none,
                      span, first_span);
    forge_image = -1;
    forge_second_image = -1;
    forge_third_image = -1;
    forge_fourth_image = -1;
    forge_packet_other_vc = 0;
  endtask

  // Run the replay cases at 0 ppm, with the run's lane skew
  task automatic held_replay_cases();
    traffic_enable = 0;
    drain(3000);
    configure_lanes(0.0, 1, 0, 1, 0);
    wait_cycles(100);

    // Measure each stream without an error
    for (int length = 1; length <= 4; length++)
      held_replay_case(length, 0, ERROR_NONE);

    // Cut a read completion after its header, the write completion replayed first
    held_replay_case(3, 0, ERROR_SHORT, 0);

    held_tail_case(0);
    held_two_vc_case();
    held_ecrc_case();
    for (int other_vc = 0; other_vc < 2; other_vc++) begin
      held_image_case(124, other_vc);
      held_image_case(122, other_vc);
    end

    // Sweep the cut through the stream
    for (int error = ERROR_SHORT; error <= ERROR_DATA; error++)
      for (int length = 1; length <= 4; length++)
        for (int delay = 0; delay < 8; delay++)
          held_replay_case(length, delay, error);
    configure_lanes(300.0, 1, 0, 1, 0);
    read_completion_length = 4;
  endtask

  task automatic test_framing();
    int failures_before;
    longint start;
    watchdog_cycles = 90000;
    configure_lanes(300.0, 1, 0, 1, 0);
    lane_phase = '{0.4, 0.8, 0.1, 0.6};
    traffic_pattern = 4;
    read_completion_length = 1;
    tag_limit = 64;
    traffic_enable = 1;
    bring_up();
    wait_ready(2200);
    wait_cycles(300);

    note("bad control flit, a header at once, REPLAY_START at its first payload flit, later a second bad control flit");
    failures_before = failures;
    quiet_partner();
    clear_lcrc_errors();
    partner_script = '{STEP_BAD_CONTROL, STEP_PACKET, STEP_REPLAY, STEP_BAD_CONTROL};
    wait_partner_sent("REPLAY_START after an error and a header");
    completions_enabled = 1;
    expect_watched_delivered(300, "REPLAY_START after an error and a header");
    wait_cycles(100);

    // The packet after the REPLAY_START ends three flits into the run and is held. The cut ended the error
    // state, so the second bad control flit discards it with a NAK of its own. The partner's replay for the
    // first NAK cuts a header in our error state, and its first packet is held and taken with the packet
    // behind it. The two errors are five flits apart and so are their NAKs, so the replay for the second
    // starts between those two packets and is taken with framing certain.
    expect_lcrc_errors(2, "REPLAY_START at the first payload flit after an error and a header, then a second error");
    restart_if_failed(failures_before);

    note("bad control flit, REPLAY_START, at once a one-flit packet with a REPLAY_START image as payload, NAK lost");
    failures_before = failures;
    quiet_partner();
    clear_lcrc_errors();
    ignore_next_block_nak = 1;
    forge_image = TYPE_REPLAY_START;
    partner_script = '{STEP_BAD_CONTROL, STEP_REPLAY, STEP_PACKET};
    wait_partner_sent("REPLAY_START image as payload after a REPLAY_START");
    completions_enabled = 1;
    expect_watched_delivered(300, "one-flit packet with a REPLAY_START image as payload, right after a REPLAY_START");
    ignore_next_block_nak = 0;

    // The packet ends three flits into the run and is held, with no NAK of its own. The next packet of its
    // VC ends with framing certain and takes it, so it is delivered although the first NAK is lost.
    expect_lcrc_errors(1, "REPLAY_START image as payload after a REPLAY_START");
    restart_if_failed(failures_before);

    note("sequence error at a packet's last flit, the next header at once, the partner's replay cuts it, NAK lost");
    failures_before = failures;
    quiet_partner();
    clear_lcrc_errors();
    ignore_next_block_nak = 1;
    inject_sequence_error = 1;
    partner_script = '{STEP_PACKET, STEP_PACKET, STEP_REPLAY};
    wait_partner_sent("replay cutting the header after a sequence error");
    completions_enabled = 1;
    expect_watched_delivered(300, "replay cutting the header after a sequence error, without the partner's replay timer");
    ignore_next_block_nak = 0;

    // The cut puts framing in doubt, so the first replayed packet ends three flits into the run and is held.
    // The next packet of its VC ends with framing certain and takes it, so the lost NAK needs no second one.
    expect_lcrc_errors(1, "replay cutting the header after a sequence error");
    restart_if_failed(failures_before);

    // Completions of four payload flits from here on
    read_completion_length = 4;
    traffic_pattern = 0;
    wait_cycles(300);
    short_replay_cut_case();
    full_check_case();
    forged_payload_case(TYPE_INIT, 0, 124, "INIT image as payload 1, header type 8 read as 9");
    forged_payload_case(TYPE_INIT, 0, 122, "INIT image as payload 1, header length 4 read as 0");
    forged_payload_case(TYPE_ACK, 1, 124, "NAK image as payload 1, header type 8 read as 9");

    note("VC0 writes wait for credit, ACK image 400 flits of credit ahead as payload 1, type read as 9, no ACK for 300 cycles");
    failures_before = failures;
    tag_limit = 128;
    traffic_vc_enable = '{1, 0};
    completion_delay = 300;
    hold_credit[0] = 1;
    start = cycle;
    while (16'(partner_advertised_freed[0] + 16'd512 - u_partner.block_sent[0]) >= 16'd5 && cycle - start < 4000)
      wait_cycles(1);
    note($sformatf("VC0 short of credit %0d cycles after the partner held it, freed %0d, sent %0d", cycle - start,
                   partner_advertised_freed[0], u_partner.block_sent[0]));
    wait_cycles(50);
    clear_lcrc_errors();
    forge_image = TYPE_ACK;
    forge_freed_extra = 400;
    forge_ack_silence = 300;
    flip_flit = 0;
    flip_bit = 124;
    watch_case(400, failures_before, "ACK image with credit ahead");
    if (forge_image >= 0)
      fail("ACK image with credit ahead: the partner did not send the completion");
    forge_freed_extra = 0;
    forge_ack_silence = 0;
    hold_credit[0] = 0;
    completion_delay = 0;
    traffic_vc_enable = '{1, 1};
    if (failures == failures_before) begin
      expect_watched_delivered(800, "ACK image with credit ahead");
      expect_lcrc_errors(1, "ACK image with credit ahead");
    end
    restart_if_failed(failures_before);

    // VC0 writes and VC1 reads from here on
    traffic_pattern = 5;
    wait_cycles(300);
    completion_delay = 300;
    hold_credit[0] = 1;
    start = cycle;
    while (16'(partner_advertised_freed[0] + 16'd512 - u_partner.block_sent[0]) >= 16'd5 && cycle - start < 4000)
      wait_cycles(1);
    wait_cycles(50);
    replay_image_case(TYPE_ACK, 0, 0, 400,
                      "VC0 short of credit, REPLAY_START and an ACK 400 flits of credit ahead as read data after a bit error");
    hold_credit[0] = 0;
    completion_delay = 0;
    wait_cycles(300);
    replay_image_case(TYPE_ACK, 1, 1, 0,
                      "REPLAY_START and a NAK at a VC0 payload flit as read data after a bit error");
    replay_image_case(TYPE_INIT, 0, 0, 0, "REPLAY_START and INIT with seen clear as read data after a bit error");
    doubt_nak_case();

    // VC0 writes wait for credit while VC1 carries the reads
    packet_image_case(IMAGE_AFTER_TYPE, 0);
    packet_image_case(IMAGE_AFTER_TYPE, PACKET_IMAGE_OFFSET);
    packet_image_case(IMAGE_AFTER_REPLAY_START, 0);
    packet_image_case(IMAGE_AFTER_REPLAY_START, PACKET_IMAGE_OFFSET);
    packet_image_case(IMAGE_AFTER_REPLAY_START, 0, 1);
    passed_check_case(0);
    starve_vc0();
    passed_check_case(1);
    traffic_vc_enable = '{1, 1};
    hold_credit[0] = 0;
    timer_cut_case();
    raw_flit_cases();
    image_traffic_case();
    held_replay_cases();

    drain(3000);
    start = cycle;
    while (!u_partner.all_freed() && cycle - start < 2000)
      wait_cycles(10);
    if (!u_partner.all_freed())
      fail("our block has not freed every flit that the partner sent");
    u_transaction.final_drain();
  endtask

  // Run one test

  longint watchdog_cycles = 60000;

  initial begin
    int seed;
    clear_tag_records();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("trace_tag=%d", trace_tag));
    if ($test$plusargs("stall_ready=1"))
      stall_ready = 1;
    $display("test %s, core_clk period %.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "lane_plus": test_lane(300.0);
      "lane_minus": test_lane(-300.0);
      "errors": test_errors();
      "retry": test_retry();
      "resets": test_resets();
      "regs": test_regs();
      "credit": test_credit();
      "init": test_init();
      "deskew": test_deskew();
      "shift": test_shift();
      "framing": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    if (u_transaction.response_gaps > 1)
      fail($sformatf("rsp_valid dropped inside a packet %0d times", u_transaction.response_gaps));
    note($sformatf("unchanged ACKs %0d to %0d cycles after the last ACK, %0d flit slots judged for a late refresh",
                   u_partner.refresh_spacing_min, u_partner.refresh_spacing_max, u_partner.refresh_slots_judged));
    note($sformatf("longest time from a partner flit to its ACK: %0d cycles", u_partner.ack_latency_max));
    $display("test %s ends at cycle %0d with %0d failures", test_name, cycle, failures);
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  always @(negedge bench_clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_test();
    end

endmodule
