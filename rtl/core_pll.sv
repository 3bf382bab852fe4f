// Core PLL, a black box placed as a hard macro
module core_pll (
  input  logic       ref_clk,
  input  logic [7:0] cfg_fbdiv,
  input  logic [3:0] cfg_refdiv,
  output logic       clk_out,
  output logic       locked
);
endmodule
