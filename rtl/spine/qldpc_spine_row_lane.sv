// One lane of one row: row merge (C1) and row broadcast (C4)
module qldpc_spine_row_lane
  import qldpc_pkg::*;
#(
  parameter int ROW_BITS = LMIN_BITS + 1
) (
  input  logic                 merge_clk,
  input  logic                 broadcast_clk,
  input  logic [LMIN_BITS-1:0] lmin_upper,
  input  logic [LMIN_BITS-1:0] lmin_lower,
  output logic [ROW_BITS-1:0]  row_record,
  input  logic [GMIN_BITS-1:0] result,
  output logic [GMIN_BITS-1:0] gmin
);

  // Row merge, straight from the slices' port registers
  // The upper slice has the lower slice number, so it keeps a tie. Each
  // min2 is compared with the other min1 beside the min1 compare, which keeps
  // min2 to a single select.
  logic                lower_wins;
  logic                upper_keeps_min2;
  logic                lower_keeps_min2;
  logic [MAG_BITS-1:0] merged_min2;

  assign lower_wins = lmin_lower[4:0] < lmin_upper[4:0];
  assign upper_keeps_min2 = lmin_upper[9:5] <= lmin_lower[4:0];
  assign lower_keeps_min2 = lmin_lower[9:5] <= lmin_upper[4:0];

  always_comb begin
    if (lower_wins) begin
      merged_min2 = lower_keeps_min2 ? lmin_lower[9:5] : lmin_upper[4:0];
    end else begin
      merged_min2 = upper_keeps_min2 ? lmin_upper[9:5] : lmin_lower[4:0];
    end
  end

  always_ff @(posedge merge_clk) begin
    row_record[4:0] <= lower_wins ? lmin_lower[4:0] : lmin_upper[4:0];
    row_record[9:5] <= merged_min2;
    row_record[15:10] <= lower_wins ? lmin_lower[15:10] : lmin_upper[15:10];
    row_record[16] <= lower_wins;
    row_record[17] <= lmin_upper[16] ^ lmin_lower[16];
    row_record[18] <= lmin_upper[17] ^ lmin_lower[17];
  end

  // Row broadcast
  always_ff @(posedge broadcast_clk) begin
    gmin <= result;
  end

endmodule
