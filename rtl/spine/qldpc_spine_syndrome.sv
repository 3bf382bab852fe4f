// Syndrome buffer: two windows of 24 rows, filled from the syndrome stream.
// Every beat is first taken into an input register beside the pins, and the
// framing works on that register a cycle later. Beat r of a frame goes to
// row r, beats after the 24th are taken and dropped, and a frame that ends
// early leaves its missing rows to read as zero through the row count kept
// for each window. The decoder reads the oldest full window until the
// sequencer releases it.
module qldpc_spine_syndrome
  import qldpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                synd_valid,
  output logic                synd_ready,
  input  logic [BLOCK-1:0]    synd_data,
  input  logic                synd_last,

  output logic                window_full,
  input  logic                window_release,
  output logic [POS_BITS-1:0] window_rows,
  input  logic [POS_BITS-1:0] read_index,
  output logic [BLOCK-1:0]    read_row
);

  // Input register
  logic             beat_valid;
  logic             beat_last;
  logic [BLOCK-1:0] beat_data;
  logic             port_take;

  assign port_take = synd_valid && synd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_take;
    end
    beat_last <= synd_last;
    beat_data <= synd_data;
  end

  logic                take;
  logic                fill_window;
  logic                read_window;
  logic [POS_BITS-1:0] fill_row;
  logic [1:0]          full;
  logic [1:0]          full_next;
  logic                fill_window_next;
  logic [POS_BITS-1:0] rows [2];

  assign take = beat_valid;

  // Framing
  always_comb begin
    full_next = full;
    fill_window_next = fill_window;
    if (take && beat_last) begin
      full_next[fill_window] = 1'b1;
      fill_window_next = !fill_window;
    end
    if (window_release) begin
      full_next[read_window] = 1'b0;
    end
  end

  // Window state
  // Ready is decided for the beat after the one now entering the input
  // register. If that one ends its frame, it fills the window that is being
  // filled, and the next beat needs room in the other window. A release in
  // the same cycle is seen a cycle later, which only delays ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      fill_window <= 1'b0;
      read_window <= 1'b0;
      fill_row <= '0;
      synd_ready <= 1'b0;
    end else begin
      full <= full_next;
      fill_window <= fill_window_next;
      synd_ready <= port_take && synd_last ? !full_next[!fill_window_next]
                                           : !full_next[fill_window_next];
      if (window_release) begin
        read_window <= !read_window;
      end
      if (take) begin
        if (beat_last) begin
          fill_row <= '0;
        end else if (fill_row != POS_BITS'(LAYERS)) begin
          fill_row <= fill_row + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && beat_last) begin
      rows[fill_window] <= fill_row == POS_BITS'(LAYERS) ? fill_row : fill_row + 1'b1;
    end
  end

  // Row write, from the input register
  logic [BLOCK-1:0] buffer [2][LAYERS];

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      for (int row = 0; row < LAYERS; row++) begin
        if (take && fill_window == window[0] && fill_row == POS_BITS'(row)) begin
          buffer[window][row] <= beat_data;
        end
      end
    end
  end

  // Read side
  assign window_full = full[read_window];
  assign window_rows = rows[read_window];
  assign read_row = read_index < POS_BITS'(LAYERS) ? buffer[read_window][read_index] : '0;

endmodule
