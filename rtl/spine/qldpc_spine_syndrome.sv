// Syndrome buffer: two windows of 24 rows, filled from the syndrome stream.
// Beat r of a frame goes to row r, beats after the 24th are taken and
// dropped, and a frame that ends early leaves its missing rows to read as
// zero through the row count kept for each window. The decoder reads the
// oldest full window until the sequencer releases it.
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

  logic                take;
  logic                fill_window;
  logic                read_window;
  logic [POS_BITS-1:0] fill_row;
  logic [1:0]          full;
  logic [1:0]          full_next;
  logic                fill_window_next;
  logic [POS_BITS-1:0] rows [2];

  assign take = synd_valid && synd_ready;

  // Framing
  always_comb begin
    full_next = full;
    fill_window_next = fill_window;
    if (take && synd_last) begin
      full_next[fill_window] = 1'b1;
      fill_window_next = !fill_window;
    end
    if (window_release) begin
      full_next[read_window] = 1'b0;
    end
  end

  // Window state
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
      synd_ready <= !full_next[fill_window_next];
      if (window_release) begin
        read_window <= !read_window;
      end
      if (take) begin
        if (synd_last) begin
          fill_row <= '0;
        end else if (fill_row != POS_BITS'(LAYERS)) begin
          fill_row <= fill_row + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && synd_last) begin
      rows[fill_window] <= fill_row == POS_BITS'(LAYERS) ? fill_row : fill_row + 1'b1;
    end
  end

  // Row write, one cycle after the beat is taken
  // The window is marked full when its last beat is taken, a cycle before
  // that beat is written. The sequencer needs at least three cycles to start
  // a window and far more before the first centre merge reads a row.
  logic                beat_valid;
  logic                beat_window;
  logic [POS_BITS-1:0] beat_row;
  logic [BLOCK-1:0]    beat_data;
  logic [BLOCK-1:0]    buffer [2][LAYERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take && fill_row != POS_BITS'(LAYERS);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_window <= fill_window;
      beat_row <= fill_row;
      beat_data <= synd_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      for (int row = 0; row < LAYERS; row++) begin
        if (beat_valid && beat_window == window[0] && beat_row == POS_BITS'(row)) begin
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
