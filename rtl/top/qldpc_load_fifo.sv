// Load FIFO from the AXI domain into the core domain.
// Sixteen words with Gray pointers, each bit through its own synchronizer.
// A reset of either side, or a loss of lock, empties it through a request and
// acknowledge handshake, and the write side opens again only after both
// pointers are back at zero.
module qldpc_load_fifo #(
  parameter int WORD_BITS = 48
) (
  input  logic                 scan_en,

  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_hold,
  input  logic                 wr_push,
  input  logic [WORD_BITS-1:0] wr_word,
  output logic                 wr_open,
  output logic                 wr_full,
  output logic                 wr_pending,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_take,
  output logic                 rd_open,
  output logic                 rd_valid,
  output logic [WORD_BITS-1:0] rd_word
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;

  // Handshake states of the write side:
  //   REQUEST  request high, waits for the acknowledge
  //   CLEAR    request still high, write pointer at zero for one cycle
  //   RELEASE  request low, waits for the acknowledge to fall
  //   OPEN     words are pushed; leaves on hold or when the core closes
  //   CLOSED   request low, waits for the hold to end
  // The read side acknowledges by following the request, holds its pointer
  // at zero while it sees the request, and reads only when request,
  // acknowledge and its own closed flag are all low. A core reset sets the
  // closed flag, and only a new request clears it.
  typedef enum logic [2:0] {
    CLOSED,
    REQUEST,
    CLEAR,
    RELEASE,
    OPEN
  } write_state_t;

  write_state_t                  write_state;
  logic                          request;
  logic                          request_seen;
  logic                          ack;
  logic                          ack_seen;
  logic                          rd_closed;
  logic                          closed_seen;
  logic                          write_enable;
  logic [PTR_BITS-1:0]           wr_bin;
  logic [PTR_BITS-1:0]           wr_bin_next;
  logic [PTR_BITS-1:0]           wr_gray;
  logic [PTR_BITS-1:0]           wr_gray_seen;
  logic [PTR_BITS-1:0]           rd_bin;
  logic [PTR_BITS-1:0]           rd_bin_next;
  logic [PTR_BITS-1:0]           rd_gray;
  logic [PTR_BITS-1:0]           rd_gray_seen;
  logic [DEPTH-1:0][WORD_BITS-1:0] entries;

  // Crossings
  qldpc_sync u_request_sync (
    .clk (rd_clk),
    .d   (request),
    .q   (request_seen)
  );

  qldpc_sync u_ack_sync (
    .clk (wr_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  qldpc_sync u_closed_sync (
    .clk (wr_clk),
    .d   (rd_closed),
    .q   (closed_seen)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_pointer_sync
    qldpc_sync u_wr_gray_sync (
      .clk (rd_clk),
      .d   (wr_gray[b]),
      .q   (wr_gray_seen[b])
    );

    qldpc_sync u_rd_gray_sync (
      .clk (wr_clk),
      .d   (rd_gray[b]),
      .q   (rd_gray_seen[b])
    );
  end

  // Write side handshake
  // A reset enters REQUEST with the request high, so a request that was
  // already high never falls before the write pointer has been cleared.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_state <= REQUEST;
      request <= 1'b1;
    end else begin
      case (write_state)
        CLOSED:
          if (!wr_hold) begin
            write_state <= REQUEST;
            request <= 1'b1;
          end
        REQUEST:
          if (ack_seen)
            write_state <= CLEAR;
        CLEAR: begin
          write_state <= RELEASE;
          request <= 1'b0;
        end
        RELEASE:
          if (!ack_seen) begin
            if (wr_hold || closed_seen)
              write_state <= CLOSED;
            else
              write_state <= OPEN;
          end
        default:
          if (wr_hold || closed_seen)
            write_state <= CLOSED;
      endcase
    end
  end

  assign wr_open = write_state == OPEN && !wr_rst;
  assign write_enable = wr_push && wr_open && !wr_full;

  // Write pointer
  // Neither pointer has a reset. Each is cleared only inside the handshake,
  // while the other side ignores it, so a reset never shows the other
  // domain a pointer that jumps by more than one Gray step.
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (write_state == REQUEST && ack_seen) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write_enable) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign wr_full = wr_gray == {~rd_gray_seen[PTR_BITS-1:PTR_BITS-2], rd_gray_seen[PTR_BITS-3:0]};
  assign wr_pending = wr_open && wr_gray != rd_gray_seen;

  // Storage, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WORD_BITS-1:0] entry;

    qldpc_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write_enable && wr_bin[PTR_BITS-2:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= wr_word;

    assign entries[i] = entry;
  end

  // Read side handshake
  always_ff @(posedge rd_clk)
    ack <= request_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_rst)
      rd_closed <= 1'b1;
    else if (request_seen)
      rd_closed <= 1'b0;
  end

  assign rd_open = !rd_closed && !request_seen && !ack;
  assign rd_valid = rd_open && rd_gray != wr_gray_seen;
  assign rd_word = entries[rd_bin[PTR_BITS-2:0]];

  // Read pointer
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (request_seen) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_take && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
