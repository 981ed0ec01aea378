// Lane elastic buffer

module elastic_buffer (
  // write side
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic [1:0]  write_type,
  input  logic [31:0] write_data,

  // read side
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic        read_started,
  output logic        read_valid,
  output logic [1:0]  read_type,
  output logic [31:0] read_data
);

  // Entry types; the first skip word of a set keeps its own code inside the buffer
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_SKIP = 2'd2;
  localparam logic [1:0] TYPE_FIRST_SKIP = 2'd3;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
    end
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic [31:0] entry_data [8];
  logic [1:0]  entry_type [8];

  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic [3:0]  write_occupancy;
  logic        write_drop;
  logic        write_advance;

  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_occupancy;
  logic [1:0]  head_type;
  logic        head_ready;
  logic        head_marker;
  logic        read_active;
  logic        read_start;
  logic        skip_added;
  logic        skip_add;
  logic        read_output;
  logic        read_discard;
  logic        read_advance;

  // Pass each Gray pointer to the other side
  sync_cell #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_cell #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Drop the first skip word of a set when the buffer runs full
  assign write_occupancy = write_pointer - gray_to_binary(read_gray_synced);
  assign write_drop = (write_type == TYPE_FIRST_SKIP) && (write_occupancy > 4'd5);
  assign write_advance = write_valid & ~write_drop;

  // Store the word at the write pointer; a dropped word is overwritten by the next one
  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      entry_data[write_pointer[2:0]] <= write_data;
    end
  end

  // Clear the types so that no stale marker survives a lane reset
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      for (int i = 0; i < 8; i++) begin
        entry_type[i] <= TYPE_DATA;
      end
    end else if (write_valid) begin
      entry_type[write_pointer[2:0]] <= write_type;
    end
  end

  // Advance the write pointer and its Gray copy
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_advance) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= binary_to_gray(write_pointer + 4'd1);
    end
  end

  // Look at the head entry
  assign read_occupancy = gray_to_binary(write_gray_synced) - read_pointer;
  assign head_type = entry_type[read_pointer[2:0]];
  assign head_ready = read_occupancy != 4'd0;
  assign head_marker = head_type == TYPE_MARKER;

  // Start on a marker with four words in hand; before that, discard all but a marker
  assign read_active = read_started & read_enable;
  assign read_start = read_enable & ~read_started & head_ready & head_marker & (read_occupancy >= 4'd4);
  assign read_discard = ~read_active & head_ready & ~head_marker;

  // Repeat the first skip word of a set when the buffer runs low
  assign skip_add = read_active & head_ready & (head_type == TYPE_FIRST_SKIP) & (read_occupancy < 4'd3) & ~skip_added;

  assign read_output = (read_active & head_ready) | read_start;
  assign read_advance = (read_output & ~skip_add) | read_discard;

  // Advance the read pointer and its Gray copy
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_advance) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= binary_to_gray(read_pointer + 4'd1);
    end
  end

  // Track the read state
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_started <= 1'b0;
      skip_added <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_started <= read_enable & (read_started | read_start);
      skip_added <= skip_add;
      read_valid <= read_output;
    end
  end

  // Register the head in every cycle; read_valid qualifies it and both skip codes leave as a skip
  always_ff @(posedge read_clk) begin
    read_data <= entry_data[read_pointer[2:0]];
    read_type <= (head_type == TYPE_FIRST_SKIP) ? TYPE_SKIP : head_type;
  end

endmodule
