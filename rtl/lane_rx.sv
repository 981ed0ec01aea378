// Lane receiver

module lane_rx #(
  parameter int LANE = 0
) (
  // lane clock domain
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [31:0] rx_data,

  // core clock domain
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_lane_reset,
  output logic        word_valid,
  output logic [1:0]  word_type,
  output logic [31:0] word,
  output logic        lane_up,
  output logic        marker_locked
);

  localparam logic [31:0] MARKER = 32'h4B1E_A5C3;
  localparam logic [30:0] SEED = (LANE == 0) ? 31'h1234_5678 :
                                 (LANE == 1) ? 31'h1335_5779 :
                                 (LANE == 2) ? 31'h1436_587A :
                                               31'h1537_597B;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_SKIP = 2'd2;
  localparam logic [1:0] TYPE_FIRST_SKIP = 2'd3;

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    LOCKED
  } lock_state_t;

  // Key for one word: bit i takes the i-th output of the PRBS31 generator
  function automatic logic [31:0] prbs_key(input logic [30:0] state);
    logic [30:0] lfsr;
    logic        key_bit;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      key_bit = lfsr[30] ^ lfsr[27];
      prbs_key[i] = key_bit;
      lfsr = {lfsr[29:0], key_bit};
    end
  endfunction

  // State after 32 steps: the last 31 key bits, newest in bit 0
  function automatic logic [30:0] prbs_next(input logic [31:0] key);
    for (int i = 0; i < 31; i++) begin
      prbs_next[i] = key[31-i];
    end
  endfunction

  // The core side takes its reset from core_lane_reset, which core_rst_n also asserts
  logic unused_core_reset;
  assign unused_core_reset = core_reset;

  logic [31:0] captured;
  logic [31:0] held_word;
  logic        marker_match;

  lock_state_t lock_state;
  logic [9:0]  position;
  logic        marker_slot;
  logic        first_skip_slot;
  logic        second_skip_slot;
  logic        marker_missed;
  logic        locked;
  logic        locked_synced;

  logic [30:0] descrambler;
  logic [31:0] key;
  logic        write_valid;
  logic [1:0]  write_type;
  logic [31:0] write_data;

  // Capture the pins, then compare against the marker
  always_ff @(posedge rx_clk) begin
    captured <= rx_data;
    held_word <= captured;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      marker_match <= 1'b0;
    end else begin
      marker_match <= captured == MARKER;
    end
  end

  // Count word positions; position 0 is the marker slot
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      position <= '0;
      marker_slot <= 1'b0;
      first_skip_slot <= 1'b0;
      second_skip_slot <= 1'b0;
    end else if ((lock_state == SEARCH) && marker_match) begin
      position <= 10'd1;
      marker_slot <= 1'b0;
      first_skip_slot <= 1'b1;
      second_skip_slot <= 1'b0;
    end else begin
      position <= position + 10'd1;
      marker_slot <= position == 10'd1023;
      first_skip_slot <= marker_slot;
      second_skip_slot <= first_skip_slot;
    end
  end

  // Find two markers 1024 words apart; two misses in a row drop the lock
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      lock_state <= SEARCH;
      marker_missed <= 1'b0;
    end else begin
      case (lock_state)
        SEARCH: begin
          marker_missed <= 1'b0;
          if (marker_match) begin
            lock_state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (marker_slot && marker_match) begin
            lock_state <= LOCKED;
          end else if (marker_slot) begin
            lock_state <= SEARCH;
          end
        end
        default: begin
          if (marker_slot) begin
            marker_missed <= ~marker_match;
            if (!marker_match && marker_missed) begin
              lock_state <= SEARCH;
            end
          end
        end
      endcase
    end
  end

  // Write every word of a locked lane, from the confirming marker on
  assign write_valid = ((lock_state == LOCKED) && !(marker_slot && !marker_match && marker_missed))
                     || ((lock_state == CONFIRM) && marker_slot && marker_match);

  always_comb begin
    if (marker_slot) begin
      write_type = TYPE_MARKER;
    end else if (first_skip_slot) begin
      write_type = TYPE_FIRST_SKIP;
    end else if (second_skip_slot) begin
      write_type = TYPE_SKIP;
    end else begin
      write_type = TYPE_DATA;
    end
  end

  // Descramble data words; reseed at the marker slot
  assign key = prbs_key(descrambler);
  assign write_data = (write_type == TYPE_DATA) ? held_word ^ key : held_word;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      descrambler <= SEED;
    end else if (marker_slot) begin
      descrambler <= SEED;
    end else if (!first_skip_slot && !second_skip_slot) begin
      descrambler <= prbs_next(key);
    end
  end

  // Report the lock to the core side
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      locked <= 1'b0;
    end else begin
      locked <= lock_state == LOCKED;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_locked_sync (
    .clk   (core_clk),
    .reset (core_lane_reset),
    .d     (locked),
    .q     (locked_synced)
  );

  elastic_buffer u_elastic_buffer (
    .write_clk    (rx_clk),
    .write_reset  (rx_reset),
    .write_valid  (write_valid),
    .write_type   (write_type),
    .write_data   (write_data),
    .read_clk     (core_clk),
    .read_reset   (core_lane_reset),
    .read_enable  (locked_synced),
    .read_started (lane_up),
    .read_valid   (word_valid),
    .read_type    (word_type),
    .read_data    (word)
  );

  assign marker_locked = locked_synced;

endmodule
