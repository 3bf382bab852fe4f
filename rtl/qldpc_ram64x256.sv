// Single-port RAM, 64 words of 256 bits, read data registered two cycles after the address
module qldpc_ram64x256 (
  input  logic         clk,
  input  logic        test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         read_pending;
  logic         output_clk;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register
  always_ff @(posedge clk)
    read_pending <= enable && !write_enable;

  qldpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    read_data <= macro_data;

endmodule
