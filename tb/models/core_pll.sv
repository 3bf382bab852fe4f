// Behavioural model of the core PLL.
// It measures the reference period at every rising edge of ref_clk and runs
// clk_out at fbdiv / refdiv times that frequency, 50% duty, half periods
// rounded to whole picoseconds. locked rises after 32 reference cycles with
// a steady, known configuration and hold_unlocked clear, and falls at once
// when the configuration changes or hold_unlocked is set.
module core_pll (
  input  logic       ref_clk,
  input  logic [7:0] cfg_fbdiv,
  input  logic [3:0] cfg_refdiv,
  output logic       clk_out,
  output logic       locked
);

  localparam int LOCK_CYCLES = 32;

  // Reference period
  realtime last_ref_edge;
  real     ref_period_ps;

  initial begin
    last_ref_edge = -1.0;
    ref_period_ps = 0.0;
  end

  always @(posedge ref_clk) begin
    if (last_ref_edge >= 0.0)
      ref_period_ps <= ($realtime - last_ref_edge) / 1ps;
    last_ref_edge <= $realtime;
  end

  // Lock detection
  logic [11:0] settled_config;
  bit          started;
  int          steady_cycles;

  initial begin
    started = 1'b0;
    steady_cycles = 0;
  end

  always @(posedge ref_clk) begin
    if (core_pll_model_pkg::hold_unlocked || $isunknown({cfg_fbdiv, cfg_refdiv}))
      steady_cycles <= 0;
    else if (!started || {cfg_fbdiv, cfg_refdiv} != settled_config)
      steady_cycles <= 1;
    else if (steady_cycles < LOCK_CYCLES)
      steady_cycles <= steady_cycles + 1;
    settled_config <= {cfg_fbdiv, cfg_refdiv};
    started <= 1'b1;
  end

  assign locked = started
               && steady_cycles == LOCK_CYCLES
               && !core_pll_model_pkg::hold_unlocked
               && {cfg_fbdiv, cfg_refdiv} === settled_config;

  // Output clock
  int fbdiv;
  int refdiv;
  int half_period_ps;

  // The output starts once a reference period has been measured. An
  // unknown configuration keeps the last known ratio, 27 / 2 at power-up.
  initial begin
    fbdiv = 27;
    refdiv = 2;
    clk_out = 1'b0;
    wait (ref_period_ps > 0.0);
    forever begin
      if (!$isunknown({cfg_fbdiv, cfg_refdiv})) begin
        fbdiv = (cfg_fbdiv == 8'd0) ? 1 : int'(cfg_fbdiv);
        refdiv = (cfg_refdiv == 4'd0) ? 1 : int'(cfg_refdiv);
      end
      half_period_ps = int'(ref_period_ps * refdiv / (2.0 * fbdiv));
      if (half_period_ps < 1)
        half_period_ps = 1;
      // verilator lint_off ZERODLY
      #(half_period_ps * 1ps);
      // verilator lint_on ZERODLY
      clk_out = !clk_out;
    end
  end

endmodule
