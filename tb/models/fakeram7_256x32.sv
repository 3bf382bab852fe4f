// Model of the kit's fakeram7_256x32 with the pins of its LEF
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // rd_out is unknown after a cycle without a read, writes included, so a
  // wrapper must not load it then.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++)
          memory[row] <= 'x;
      end
    end

    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
