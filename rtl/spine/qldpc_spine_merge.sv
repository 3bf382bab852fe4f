// Merge network: row capture, row merge, centre merge and row broadcast.
// Each stage fires when all its inputs are live (valid and of the current
// epoch) and hold the same tag, and when the next stage is free or empties in
// the same cycle. A record from a slice is captured at most once, because the
// slice still shows it for two cycles after the acknowledgement. The datapath
// is built lane by lane so that lane k of every row lines up with the slice
// pins of lane k.
module qldpc_spine_merge
  import qldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              epoch,
  input  logic                              hold,
  input  logic                              clear,
  input  logic [LAYERS*POS_BITS-1:0]        layer_order,
  output logic                              layer_done,
  output logic                              layer_satisfied,

  input  logic [POS_BITS-1:0]               syndrome_rows,
  output logic [POS_BITS-1:0]               syndrome_index,
  input  logic [LANES-1:0]                  syndrome_row,

  input  logic [SLICES-1:0]                 lmin_valid,
  output logic [SLICES-1:0]                 lmin_ready,
  input  logic [SLICES*LANES*LMIN_BITS-1:0] lmin_data,
  input  logic [SLICES*TAG_BITS-1:0]        lmin_tag,
  output logic [SLICES-1:0]                 gmin_valid,
  output logic [SLICES*LANES*GMIN_BITS-1:0] gmin_data,
  output logic [SLICES*TAG_BITS-1:0]        gmin_tag
);

  localparam int ROWS = SLICES / 2;
  localparam int ROW_BITS = LMIN_BITS + 1;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int EPOCH = TAG_BITS - 1;

  // Row capture control
  logic [SLICES-1:0]   capture_valid;
  logic [SLICES-1:0]   capture_live;
  logic [SLICES-1:0]   capture_seen;
  logic [TAG_BITS-1:0] capture_tag [SLICES];
  logic [SLICES-1:0]   capture;
  logic [TAG_BITS-1:0] port_tag [SLICES];

  // Row merge control
  logic [ROWS-1:0]     row_valid;
  logic [ROWS-1:0]     row_live;
  logic [ROWS-1:0]     row_free;
  logic [ROWS-1:0]     row_fire;
  logic [TAG_BITS-1:0] row_tag [ROWS];

  // Centre merge and broadcast control
  logic                centre_valid;
  logic                centre_live;
  logic                centre_free;
  logic                centre_fire;
  logic [TAG_BITS-1:0] centre_tag;
  logic                broadcast_fire;
  logic [ROWS-1:0]     broadcast_valid;
  logic [TAG_BITS-1:0] broadcast_tag [ROWS];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      port_tag[slice] = lmin_tag[slice*TAG_BITS +: TAG_BITS];
      capture_live[slice] = capture_valid[slice] && capture_tag[slice][EPOCH] == epoch;
    end
    for (int row = 0; row < ROWS; row++) begin
      row_live[row] = row_valid[row] && row_tag[row][EPOCH] == epoch;
    end
    centre_live = centre_valid && centre_tag[EPOCH] == epoch;
  end

  // Stage handshakes, from the broadcast back to the capture
  always_comb begin
    broadcast_fire = centre_live && !hold && !clear;
    centre_free = !centre_live || broadcast_fire;
    centre_fire = &row_live && row_tag[0] == row_tag[1] && row_tag[1] == row_tag[2] && centre_free && !clear;
    for (int row = 0; row < ROWS; row++) begin
      row_free[row] = !row_live[row] || centre_fire;
      row_fire[row] = capture_live[2*row] && capture_live[2*row+1]
                      && capture_tag[2*row] == capture_tag[2*row+1]
                      && row_free[row] && !clear;
    end
    // A capture waits for an empty C1 register rather than one that empties
    // in the same cycle. That keeps the capture and lmin_ready beside their
    // slice instead of behind the centre's handshake, at the cost of a cycle
    // only for a slice that is already ahead of its row partner.
    for (int slice = 0; slice < SLICES; slice++) begin
      capture[slice] = lmin_valid[slice]
                       && port_tag[slice][EPOCH] == epoch
                       && !(capture_seen[slice] && port_tag[slice] == capture_tag[slice])
                       && !capture_live[slice]
                       && !clear;
    end
  end

  // Stage state
  // The capture tag stays after its record has moved on, so it doubles as
  // the last tag taken from that slice. A clear forgets it, because the next
  // window starts again at position 0 with the same epoch value.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      capture_valid <= '0;
      capture_seen <= '0;
      row_valid <= '0;
      centre_valid <= '0;
      broadcast_valid <= '0;
      lmin_ready <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (capture[slice]) begin
          capture_valid[slice] <= 1'b1;
          capture_seen[slice] <= 1'b1;
        end else if (row_fire[slice/2]) begin
          capture_valid[slice] <= 1'b0;
        end else begin
          capture_valid[slice] <= capture_live[slice];
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row_fire[row]) begin
          row_valid[row] <= 1'b1;
        end else if (centre_fire) begin
          row_valid[row] <= 1'b0;
        end else begin
          row_valid[row] <= row_live[row];
        end
      end
      if (centre_fire) begin
        centre_valid <= 1'b1;
      end else if (broadcast_fire) begin
        centre_valid <= 1'b0;
      end else begin
        centre_valid <= centre_live;
      end
      broadcast_valid <= {ROWS{broadcast_fire}};
      lmin_ready <= capture;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (capture[slice]) begin
        capture_tag[slice] <= port_tag[slice];
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row_fire[row]) begin
        row_tag[row] <= capture_tag[2*row];
      end
      if (broadcast_fire) begin
        broadcast_tag[row] <= centre_tag;
      end
    end
    if (centre_fire) begin
      centre_tag <= row_tag[0];
    end
  end

  // Syndrome row of the next centre merge
  // The row index is looked up when the middle row merges, a cycle ahead of
  // the centre merge, to keep the order lookup off the centre's path. Rows
  // that the frame did not bring and positions above 23 read as zero.
  logic [POS_BITS-1:0] middle_position;
  logic [POS_BITS-1:0] order_row;

  assign middle_position = capture_tag[2][POS_BITS-1:0];

  always_comb begin
    order_row = {POS_BITS{middle_position >= POS_BITS'(LAYERS)}};
    for (int p = 0; p < LAYERS; p++)
      order_row |= layer_order[p*POS_BITS +: POS_BITS] & {POS_BITS{middle_position == POS_BITS'(p)}};
  end

  always_ff @(posedge clk) begin
    if (row_fire[1]) begin
      syndrome_index <= order_row < syndrome_rows ? order_row : '1;
    end
  end

  // Lane datapath
  logic [ROW_BITS-1:0]  row_record [ROWS][LANES];
  logic [GMIN_BITS-1:0] result [LANES];
  logic [LANES-1:0]     lane_satisfied;
  logic [GMIN_BITS-1:0] row_gmin [ROWS][LANES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                centre_clk;
    logic [SLICES-1:0]   capture_clk;
    logic [ROWS-1:0]     merge_clk;
    logic [ROWS-1:0]     broadcast_clk;

    qldpc_clock_gate u_centre_gate (
      .clk         (clk),
      .enable      (centre_fire),
      .test_enable (scan_en),
      .gated_clk   (centre_clk)
    );

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_capture_gate
      qldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[slice]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[slice])
      );
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      qldpc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (row_fire[row]),
        .test_enable (scan_en),
        .gated_clk   (merge_clk[row])
      );

      qldpc_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (broadcast_fire),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk[row])
      );

      for (genvar offset = 0; offset < GROUP_LANES; offset++) begin : g_lane
        localparam int LANE = group * GROUP_LANES + offset;
        localparam int UPPER = (2 * row * LANES + LANE) * LMIN_BITS;
        localparam int LOWER = ((2 * row + 1) * LANES + LANE) * LMIN_BITS;

        qldpc_spine_row_lane u_lane (
          .capture_clk_upper (capture_clk[2*row]),
          .capture_clk_lower (capture_clk[2*row+1]),
          .merge_clk         (merge_clk[row]),
          .broadcast_clk     (broadcast_clk[row]),
          .lmin_upper        (lmin_data[UPPER +: LMIN_BITS]),
          .lmin_lower        (lmin_data[LOWER +: LMIN_BITS]),
          .row_record        (row_record[row][LANE]),
          .result            (result[LANE]),
          .gmin              (row_gmin[row][LANE])
        );
      end
    end

    for (genvar offset = 0; offset < GROUP_LANES; offset++) begin : g_centre
      localparam int LANE = group * GROUP_LANES + offset;

      qldpc_spine_centre_lane u_lane (
        .merge_clk (centre_clk),
        .north     (row_record[0][LANE]),
        .middle    (row_record[1][LANE]),
        .south     (row_record[2][LANE]),
        .syndrome  (syndrome_row[LANE]),
        .result    (result[LANE]),
        .satisfied (lane_satisfied[LANE])
      );
    end
  end

  // Layer events for the sequencer
  // The satisfied flag is reduced from the centre register in the broadcast
  // cycle, which keeps the 64-lane AND out of the centre merge.
  assign layer_done = broadcast_fire;
  assign layer_satisfied = &lane_satisfied;

  // Slice ports, both slices of a row driven from the row's register
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      gmin_valid[slice] = broadcast_valid[slice/2];
      gmin_tag[slice*TAG_BITS +: TAG_BITS] = broadcast_tag[slice/2];
      for (int lane = 0; lane < LANES; lane++) begin
        gmin_data[(slice*LANES+lane)*GMIN_BITS +: GMIN_BITS] = row_gmin[slice/2][lane];
      end
    end
  end

endmodule
