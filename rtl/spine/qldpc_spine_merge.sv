// Merge network: row merge, lift to the centre, centre merge and row
// broadcast. Each stage fires when all its inputs are live (valid and of the
// current epoch) and hold the same tag, and when the next stage is free. The
// row merge takes both slices' records of a row in one cycle, beside the row,
// and the lift and the broadcast each spend a whole cycle on the row pitch,
// so that no merge shares a cycle with that wire. The datapath is built lane
// by lane so that lane k of every row lines up with the slice pins of lane k.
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

  // Row merge control (C1, beside the row)
  logic [TAG_BITS-1:0] port_tag [SLICES];
  logic [SLICES-1:0]   port_live;
  logic [ROWS-1:0]     row_capture;
  logic [ROWS-1:0]     row_valid;
  logic [ROWS-1:0]     row_live;
  logic [ROWS-1:0]     row_free;
  logic [ROWS-1:0]     row_seen;
  logic [TAG_BITS-1:0] row_tag [ROWS];
  logic [ROWS-1:0]     row_send;
  logic [ROWS-1:0]     row_credit;

  // Lift (C2), centre merge (C3) and broadcast (C4) control
  logic [ROWS-1:0]     lift_valid;
  logic [ROWS-1:0]     lift_live;
  logic [ROWS-1:0]     lift_release;
  logic [TAG_BITS-1:0] lift_tag [ROWS];
  logic                centre_valid;
  logic                centre_live;
  logic                centre_free;
  logic                centre_fire;
  logic [TAG_BITS-1:0] centre_tag;
  logic                broadcast_fire;
  logic [ROWS-1:0]     broadcast_valid;
  logic [TAG_BITS-1:0] broadcast_tag [ROWS];

  // A port record is live when it is of the current epoch and is not the one
  // that its row took last, which the slice still shows for two cycles after
  // the acknowledgement.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      port_tag[slice] = lmin_tag[slice*TAG_BITS +: TAG_BITS];
      port_live[slice] = lmin_valid[slice]
                         && port_tag[slice][EPOCH] == epoch
                         && !(row_seen[slice/2] && port_tag[slice] == row_tag[slice/2]);
    end
    for (int row = 0; row < ROWS; row++) begin
      row_live[row] = row_valid[row] && row_tag[row][EPOCH] == epoch;
      lift_live[row] = lift_valid[row] && lift_tag[row][EPOCH] == epoch;
    end
    centre_live = centre_valid && centre_tag[EPOCH] == epoch;
  end

  // Stage handshakes
  // The lift register sits a row pitch away from its row, so a row sends on
  // a credit instead of looking at the lift's state. The credit comes back
  // registered when the centre takes the lift's record or drops it as stale.
  // That keeps every control path down to one row pitch.
  always_comb begin
    broadcast_fire = centre_live && !hold && !clear;
    centre_free = !centre_live || broadcast_fire;
    centre_fire = &lift_live && lift_tag[0] == lift_tag[1] && lift_tag[1] == lift_tag[2] && centre_free && !clear;
    for (int row = 0; row < ROWS; row++) begin
      lift_release[row] = lift_valid[row] && (centre_fire || !lift_live[row]);
      row_send[row] = row_live[row] && row_credit[row] && !clear;
      row_free[row] = !row_live[row] || row_send[row];
      row_capture[row] = port_live[2*row] && port_live[2*row+1]
                         && port_tag[2*row] == port_tag[2*row+1]
                         && row_free[row] && !clear;
    end
  end

  // Stage state
  // The row tag stays after its record has moved on, so it doubles as the
  // last tag taken from the row's slices. A clear forgets it, because the
  // next window starts again at position 0 with the same epoch value.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      row_valid <= '0;
      row_seen <= '0;
      row_credit <= '1;
      lift_valid <= '0;
      centre_valid <= '0;
      broadcast_valid <= '0;
      lmin_ready <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (row_capture[row]) begin
          row_valid[row] <= 1'b1;
          row_seen[row] <= 1'b1;
        end else if (row_send[row]) begin
          row_valid[row] <= 1'b0;
        end else begin
          row_valid[row] <= row_live[row];
        end
        if (row_send[row]) begin
          row_credit[row] <= 1'b0;
        end else if (lift_release[row]) begin
          row_credit[row] <= 1'b1;
        end
        if (row_send[row]) begin
          lift_valid[row] <= 1'b1;
        end else if (lift_release[row]) begin
          lift_valid[row] <= 1'b0;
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
      for (int slice = 0; slice < SLICES; slice++) begin
        lmin_ready[slice] <= row_capture[slice/2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (row_capture[row]) begin
        row_tag[row] <= port_tag[2*row];
      end
      if (row_send[row]) begin
        lift_tag[row] <= row_tag[row];
      end
      if (broadcast_fire) begin
        broadcast_tag[row] <= centre_tag;
      end
    end
    if (centre_fire) begin
      centre_tag <= lift_tag[0];
    end
  end

  // Syndrome row of the next centre merge
  // The row index is looked up when the middle row's record is lifted, a
  // cycle ahead of the centre merge, to keep the order lookup off the
  // centre's path. Rows that the frame did not bring and positions above 23
  // read as zero.
  logic [POS_BITS-1:0] middle_position;
  logic [POS_BITS-1:0] order_row;

  assign middle_position = row_tag[1][POS_BITS-1:0];

  always_comb begin
    order_row = {POS_BITS{middle_position >= POS_BITS'(LAYERS)}};
    for (int p = 0; p < LAYERS; p++)
      order_row |= layer_order[p*POS_BITS +: POS_BITS] & {POS_BITS{middle_position == POS_BITS'(p)}};
  end

  always_ff @(posedge clk) begin
    if (row_send[1]) begin
      syndrome_index <= order_row < syndrome_rows ? order_row : '1;
    end
  end

  // Broadcast load
  // The broadcast registers take the centre's result in the cycle after the
  // centre merge, whatever the hold, because the result stays in place until
  // it has been broadcast. Each clock gate then has an enable register of its
  // own beside it. The broadcast decision itself comes from the sequencer and
  // reached the far rows' gates late, against a gate clocked early.
  logic [ROWS-1:0] broadcast_load [GROUPS];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst) begin
        broadcast_load[group] <= '0;
      end else begin
        broadcast_load[group] <= {ROWS{centre_fire}};
      end
    end
  end

  // Lane datapath
  logic [ROW_BITS-1:0]  row_record [ROWS][LANES];
  logic [GMIN_BITS-1:0] result [LANES];
  logic [LANES-1:0]     lane_satisfied;
  logic [GMIN_BITS-1:0] row_gmin [ROWS][LANES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic            centre_clk;
    logic [ROWS-1:0] merge_clk;
    logic [ROWS-1:0] lift_clk;
    logic [ROWS-1:0] broadcast_clk;

    qldpc_clock_gate u_centre_gate (
      .clk         (clk),
      .enable      (centre_fire),
      .test_enable (scan_en),
      .gated_clk   (centre_clk)
    );

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      qldpc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (row_capture[row]),
        .test_enable (scan_en),
        .gated_clk   (merge_clk[row])
      );

      qldpc_clock_gate u_lift_gate (
        .clk         (clk),
        .enable      (row_send[row]),
        .test_enable (scan_en),
        .gated_clk   (lift_clk[row])
      );

      qldpc_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (broadcast_load[group][row]),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk[row])
      );

      for (genvar offset = 0; offset < GROUP_LANES; offset++) begin : g_lane
        localparam int LANE = group * GROUP_LANES + offset;
        localparam int UPPER = (2 * row * LANES + LANE) * LMIN_BITS;
        localparam int LOWER = ((2 * row + 1) * LANES + LANE) * LMIN_BITS;

        qldpc_spine_row_lane u_lane (
          .merge_clk     (merge_clk[row]),
          .broadcast_clk (broadcast_clk[row]),
          .lmin_upper    (lmin_data[UPPER +: LMIN_BITS]),
          .lmin_lower    (lmin_data[LOWER +: LMIN_BITS]),
          .row_record    (row_record[row][LANE]),
          .result        (result[LANE]),
          .gmin          (row_gmin[row][LANE])
        );
      end
    end

    for (genvar offset = 0; offset < GROUP_LANES; offset++) begin : g_centre
      localparam int LANE = group * GROUP_LANES + offset;

      qldpc_spine_centre_lane u_lane (
        .lift_clk      (lift_clk),
        .merge_clk     (centre_clk),
        .north_record  (row_record[0][LANE]),
        .middle_record (row_record[1][LANE]),
        .south_record  (row_record[2][LANE]),
        .syndrome      (syndrome_row[LANE]),
        .result        (result[LANE]),
        .satisfied     (lane_satisfied[LANE])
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
