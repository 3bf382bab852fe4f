// Model of the kit's fakeregfile_128x64 with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Last write, for a read at the same instant
  logic [63:0] overwritten;
  logic [6:0]  written_address;
  realtime     written_time;

  initial
    written_time = -1.0;

  // The read and write clocks can arrive in different delta cycles of one
  // time step, so a read that finds a write to its address at the same time
  // returns the word from before that write. rdata_out is unknown after a
  // cycle without a read, so a wrapper must not load it then.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (written_time == $realtime && written_address == raddr_in)
        rdata_out <= overwritten;
      else
        rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      overwritten <= memory[waddr_in];
      written_address <= waddr_in;
      written_time <= $realtime;
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 128; row++)
        memory[row] <= 'x;
    end
  end

endmodule
