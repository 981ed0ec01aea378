// Lane deskew and destripe

module deskew #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [3:0]   lane_word_valid,
  input  logic [7:0]   lane_word_type,
  input  logic [127:0] lane_word,
  input  logic [3:0]   lane_up,
  output logic         flit_valid,
  output logic [127:0] flit,
  output logic         aligned
);

  // Give each lane one entry beyond DESKEW_DEPTH. At the rated skew an early
  // lane that drops a skip word while the late lane adds one has written
  // DESKEW_DEPTH + 1 words before the first flit can leave.
  localparam int ENTRIES = DESKEW_DEPTH + 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int FILL_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);
  localparam logic [FILL_WIDTH-1:0] ALMOST_FULL = FILL_WIDTH'(ENTRIES - 1);

  logic [3:0]   push;
  logic [3:0]   accept;
  logic [3:0]   pop;
  logic [3:0]   not_empty;
  logic [3:0]   full;
  logic [3:0]   overflow;
  logic [3:0]   flush;
  logic [3:0]   head_marker;
  logic [127:0] head_word;

  logic         all_ready;
  logic         all_markers;
  logic         any_marker;
  logic         alignment_lost;

  // Per-lane FIFOs
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0]              entry_word [ENTRIES];
    logic                     entry_marker [ENTRIES];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [FILL_WIDTH-1:0]    fill;
    logic                     grow;
    logic                     shrink;

    // Keep data and markers; skip words end here. While not aligned, data
    // is kept only behind a marker, so every head is a marker.
    assign push[lane] = lane_up[lane] & lane_word_valid[lane] & ~lane_word_type[2*lane+1]
                      & (aligned | not_empty[lane] | lane_word_type[2*lane]);

    // A write into a full FIFO that does not pop replaces its head. This only
    // happens beyond the rated skew, and the FIFO or the alignment is dropped.
    assign accept[lane] = push[lane] & (~full[lane] | pop[lane]);
    assign overflow[lane] = push[lane] & full[lane] & ~pop[lane];
    assign flush[lane] = alignment_lost | (~aligned & overflow[lane]);

    assign head_word[32*lane +: 32] = entry_word[read_pointer];
    assign head_marker[lane] = entry_marker[read_pointer];

    assign grow = accept[lane] & ~pop[lane];
    assign shrink = pop[lane] & ~accept[lane];

    // Store the incoming word
    always_ff @(posedge core_clk) begin
      if (push[lane]) begin
        entry_word[write_pointer] <= lane_word[32*lane +: 32];
        entry_marker[write_pointer] <= lane_word_type[2*lane];
      end
    end

    // Move the pointers; a lane that goes down empties its FIFO
    always_ff @(posedge core_clk) begin
      if (core_reset || !lane_up[lane] || flush[lane]) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
        not_empty[lane] <= 1'b0;
        full[lane] <= 1'b0;
      end else begin
        if (accept[lane]) begin
          write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
        end
        if (pop[lane]) begin
          read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        end
        if (grow) begin
          fill <= fill + 1'b1;
        end else if (shrink) begin
          fill <= fill - 1'b1;
        end
        not_empty[lane] <= grow | (not_empty[lane] & ~(shrink & (fill == FILL_WIDTH'(1))));
        full[lane] <= (grow & (fill == ALMOST_FULL)) | (full[lane] & ~shrink);
      end
    end
  end

  // Decide the release from the four heads
  assign all_ready = &not_empty;
  assign all_markers = all_ready & (&head_marker);
  assign any_marker = |(not_empty & head_marker);

  // Release all four heads together while aligned, or four markers to align
  assign pop = {4{aligned ? all_ready : all_markers}};

  // A lane going down, a mix of markers and data, or an overflow ends the
  // alignment and empties every FIFO
  assign alignment_lost = aligned & (~(&lane_up) | (all_ready & any_marker & ~all_markers) | (|overflow));

  // Track alignment
  always_ff @(posedge core_clk) begin
    if (core_reset || alignment_lost) begin
      aligned <= 1'b0;
    end else if (!aligned) begin
      aligned <= all_markers & (&lane_up);
    end
  end

  // Send four data heads as one flit
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= aligned & all_ready & ~any_marker;
    end
  end

  // Load the flit register in every cycle to keep the release off its enable
  always_ff @(posedge core_clk) begin
    flit <= head_word;
  end

endmodule
