// Reset synchronizer: asynchronous active-low in, synchronous active-high out
module qldpc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [2:0] stage;

  // The raw reset enters the first flop directly and is inverted only after
  // the last one, so the chain stays a plain synchronizer.
  always_ff @(posedge clk)
    stage <= {stage[1:0], reset_n};

  assign reset = !stage[2];

endmodule
