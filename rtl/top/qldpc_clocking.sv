// Core and AXI clocks and resets
module qldpc_clocking
  import qldpc_pkg::*;
(
  input  logic              pll_clk,
  input  logic              pll_locked,
  input  logic              test_clk,
  input  logic              test_mode,
  input  logic              rst_n,
  input  logic              axi_aclk,
  input  logic              axi_aresetn,

  output logic              core_clk,
  output logic              synd_clk,
  output logic              corr_clk,
  output logic              core_rst,
  output logic [SLICES-1:0] slice_rst,
  output logic              axi_rst
);

  logic core_reset_request;
  logic lock_seen;

  // Core clock and its forwarded copies
  qldpc_clock_mux u_core_clock_mux (
    .functional_clk (pll_clk),
    .test_clk       (test_clk),
    .select_test    (test_mode),
    .clk            (core_clk)
  );

  qldpc_clock_out u_synd_clock_out (
    .clk     (core_clk),
    .clk_out (synd_clk)
  );

  qldpc_clock_out u_corr_clock_out (
    .clk     (core_clk),
    .clk_out (corr_clk)
  );

  // Core reset
  qldpc_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .reset   (core_reset_request)
  );

  qldpc_sync u_lock_sync (
    .clk (core_clk),
    .d   (pll_locked),
    .q   (lock_seen)
  );

  // In test mode the PLL is bypassed, so its lock must not hold the core in
  // reset during capture.
  always_ff @(posedge core_clk)
    core_rst <= core_reset_request || (!lock_seen && !test_mode);

  // One register per slice, placed beside it
  always_ff @(posedge core_clk)
    slice_rst <= {SLICES{core_rst}};

  // AXI reset
  qldpc_reset_sync u_axi_reset_sync (
    .clk     (axi_aclk),
    .reset_n (axi_aresetn),
    .reset   (axi_rst)
  );

endmodule
