// Model of the kit's fakeram7_128x64 with the pins of its LEF
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // rd_out is unknown after a cycle without a read, writes included, so a
  // wrapper must not load it then.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (int row = 0; row < 128; row++)
          memory[row] <= 'x;
      end
    end

    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
