// One lane of the centre: the rows' lifted records (C2) and their merge with
// the syndrome bit (C3)
module qldpc_spine_centre_lane
  import qldpc_pkg::*;
#(
  parameter int ROW_BITS = LMIN_BITS + 1
) (
  input  logic [2:0]           lift_clk,
  input  logic                 merge_clk,
  input  logic [ROW_BITS-1:0]  north_record,
  input  logic [ROW_BITS-1:0]  middle_record,
  input  logic [ROW_BITS-1:0]  south_record,
  input  logic                 syndrome,
  output logic [GMIN_BITS-1:0] result,
  output logic                 satisfied
);

  // Lift
  // The middle row's record is lifted too, although it is already here, so
  // that all three rows reach the centre merge in the same cycle.
  logic [ROW_BITS-1:0] north;
  logic [ROW_BITS-1:0] middle;
  logic [ROW_BITS-1:0] south;

  always_ff @(posedge lift_clk[0]) begin
    north <= north_record;
  end

  always_ff @(posedge lift_clk[1]) begin
    middle <= middle_record;
  end

  always_ff @(posedge lift_clk[2]) begin
    south <= south_record;
  end

  // Centre merge
  logic [MAG_BITS-1:0] north_min1;
  logic [MAG_BITS-1:0] middle_min1;
  logic [MAG_BITS-1:0] south_min1;

  assign north_min1 = north[4:0];
  assign middle_min1 = middle[4:0];
  assign south_min1 = south[4:0];

  // Pairwise compares
  // Rows are in slice order, so a tie goes to the earlier row.
  logic north_le_middle;
  logic north_le_south;
  logic middle_le_south;
  logic north_wins;
  logic middle_wins;

  assign north_le_middle = north_min1 <= middle_min1;
  assign north_le_south = north_min1 <= south_min1;
  assign middle_le_south = middle_min1 <= south_min1;
  assign north_wins = north_le_middle && north_le_south;
  assign middle_wins = !north_le_middle && middle_le_south;

  // Own min2 against the other rows' min1
  // These compares run beside the ones above, which keeps the min2 choice
  // down to one select instead of a compare behind the winner's mux.
  logic north_keeps_min2;
  logic middle_keeps_min2;
  logic south_keeps_min2;

  assign north_keeps_min2 = north[9:5] <= middle_min1 && north[9:5] <= south_min1;
  assign middle_keeps_min2 = middle[9:5] <= north_min1 && middle[9:5] <= south_min1;
  assign south_keeps_min2 = south[9:5] <= north_min1 && south[9:5] <= middle_min1;

  // Winner
  logic [MAG_BITS-1:0] winner_min1;
  logic [MAG_BITS-1:0] winner_min2;
  logic [5:0]          winner_rank;
  logic [2:0]          winner_slice;

  always_comb begin
    if (north_wins) begin
      winner_min1 = north_min1;
      winner_rank = north[15:10];
      winner_slice = {2'd0, north[16]};
      if (north_keeps_min2) begin
        winner_min2 = north[9:5];
      end else begin
        winner_min2 = middle_le_south ? middle_min1 : south_min1;
      end
    end else if (middle_wins) begin
      winner_min1 = middle_min1;
      winner_rank = middle[15:10];
      winner_slice = {2'd1, middle[16]};
      if (middle_keeps_min2) begin
        winner_min2 = middle[9:5];
      end else begin
        winner_min2 = north_le_south ? north_min1 : south_min1;
      end
    end else begin
      winner_min1 = south_min1;
      winner_rank = south[15:10];
      winner_slice = {2'd2, south[16]};
      if (south_keeps_min2) begin
        winner_min2 = south[9:5];
      end else begin
        winner_min2 = north_le_middle ? north_min1 : middle_min1;
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    result[4:0] <= winner_min1;
    result[9:5] <= winner_min2;
    result[15:10] <= winner_rank;
    result[18:16] <= winner_slice;
    result[19] <= north[17] ^ middle[17] ^ south[17] ^ syndrome;
    satisfied <= !(north[18] ^ middle[18] ^ south[18] ^ syndrome);
  end

endmodule
