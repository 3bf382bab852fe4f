// One registered stage of the circulant rotation across the lanes
module qldpc_slice_rotate
  import qldpc_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int STEP = 1,
  parameter bit INVERSE = 1'b0
) (
  input  logic                   clk,
  input  logic [2:0]             amount,
  input  logic [WIDTH*LANES-1:0] data_in,
  output logic [WIDTH*LANES-1:0] data_out
);

  // Forward: output lane k takes input lane k + STEP * amount.
  // Inverse: output lane k takes input lane k - STEP * amount.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WIDTH-1:0] choice [8];

    for (genvar step = 0; step < 8; step++) begin : g_step
      localparam int SOURCE = INVERSE ? (lane + LANES - (STEP * step) % LANES) % LANES
                                      : (lane + STEP * step) % LANES;
      assign choice[step] = data_in[SOURCE*WIDTH +: WIDTH];
    end

    always_ff @(posedge clk)
      data_out[lane*WIDTH +: WIDTH] <= choice[amount];
  end

endmodule
