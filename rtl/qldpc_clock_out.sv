// Forwarded core clock for an output port
module qldpc_clock_out (
  input  logic clk,
  output logic clk_out
);

  // A fixed buffer keeps the port apart from the core clock net, so the
  // netlist has no feed-through assign and the SDC has a pin for the
  // forwarded clock that does not depend on how the tree is built.
  BUFx4_ASAP7_75t_R u_buf (
    .A (clk),
    .Y (clk_out)
  );

endmodule
