// Core test clock mux
module qldpc_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  logic select_functional;

  // The kit has no MUX2 cell. Both clocks pass one non-inverting AO22 with
  // like arcs, and the select inverter stays off the clock path because
  // select_test is static in every mode.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk)
  );

endmodule
