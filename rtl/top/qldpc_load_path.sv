// Load path: applies load FIFO words in the core domain.
// A word leaves the FIFO when it can be applied, which for a memory write
// means while mem_hold is low, and is applied from a word register in the
// next cycle, because the FIFO's read mux and the decode of a word don't fit
// in one cycle together. Settings go into the cfg registers, and the marker
// that ends a resend marks them valid. Column map writes go to the spine, and
// slice words down the registered load bus. A memory write that waits holds
// every word behind it in the FIFO.
module qldpc_load_path
  import qldpc_pkg::*;
#(
  parameter int WORD_BITS = 48
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 fifo_open,
  input  logic                                 fifo_valid,
  input  logic [WORD_BITS-1:0]                 fifo_word,
  output logic                                 fifo_take,

  output logic                                 cfg_valid,
  output logic                                 cfg_enable,
  output logic [7:0]                           cfg_iter_limit,
  output logic [8:0]                           cfg_columns,
  output logic [LAYERS*POS_BITS-1:0]           cfg_layer_order,

  output logic                                 cmap_write,
  output logic [CMAP_ADDR_BITS-1:0]            cmap_address,
  output logic [2:0]                           cmap_data,

  input  logic                                 mem_hold,
  output logic                                 ld_idle,
  output logic [SLICES-1:0]                    ld_valid,
  output logic [SLICES*LD_ADDR_BITS-1:0]       ld_addr,
  output logic [SLICES*32-1:0]                 ld_data
);

  localparam logic [1:0] KIND_SETTING = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_COLUMN_MAP = 2'd2;
  localparam logic [1:0] KIND_SLICE = 2'd3;

  // Issue, register stages of the bus and the slice's own input register
  localparam int IDLE_CYCLES = 4;

  // Word register
  // A memory write leaves the FIFO only while mem_hold is low, so that it
  // shows as pending in STATUS until it is applied. One that left in the
  // cycle in which mem_hold rose is applied a cycle later, still in time for
  // the sequencer's first look at ld_idle.
  logic                 word_valid;
  logic [WORD_BITS-1:0] word;
  logic                 word_take;

  assign fifo_take = !rst && fifo_valid && (!fifo_word[WORD_BITS-1] || !mem_hold);

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= fifo_take;
  end

  always_ff @(posedge clk) begin
    if (fifo_take)
      word <= fifo_word;
  end

  assign word_take = word_valid;

  // Word fields
  logic [1:0]  kind;
  logic [13:0] address;
  logic [31:0] data;
  logic        is_memory;

  assign kind = word[WORD_BITS-1 -: 2];
  assign address = word[45:32];
  assign data = word[31:0];
  assign is_memory = kind[1];

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_iter_limit <= 8'h14;
      cfg_columns <= 9'(MAX_COLUMNS);
      for (int p = 0; p < LAYERS; p++)
        cfg_layer_order[p*POS_BITS +: POS_BITS] <= POS_BITS'(p);
    end else if (word_take && kind == KIND_SETTING) begin
      if (address[5]) begin
        // One compare per entry: the Yosys reading used by the mutation
        // run wrote a multiplied part-select base wrongly.
        for (int p = 0; p < LAYERS; p++)
          if (address[4:0] == 5'(p))
            cfg_layer_order[p*POS_BITS +: POS_BITS] <= data[POS_BITS-1:0];
      end else begin
        case (address[1:0])
          2'd0: cfg_enable <= data[0];
          2'd1: cfg_iter_limit <= data[7:0];
          default: cfg_columns <= data[8:0];
        endcase
      end
    end
  end

  // The settings are valid from the marker until the FIFO is next emptied.
  always_ff @(posedge clk) begin
    if (rst || !fifo_open)
      cfg_valid <= 1'b0;
    else if (word_take && kind == KIND_MARKER)
      cfg_valid <= 1'b1;
  end

  // Column map writes
  always_ff @(posedge clk) begin
    if (rst)
      cmap_write <= 1'b0;
    else
      cmap_write <= word_take && kind == KIND_COLUMN_MAP;
  end

  always_ff @(posedge clk) begin
    if (word_take && kind == KIND_COLUMN_MAP) begin
      cmap_address <= address[CMAP_ADDR_BITS-1:0];
      cmap_data <= data[2:0];
    end
  end

  // Load bus issue
  logic [SLICES-1:0]       issue_valid;
  logic [LD_ADDR_BITS-1:0] issue_addr;
  logic [31:0]             issue_data;
  logic                    slice_write;

  assign slice_write = word_take && kind == KIND_SLICE;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst)
        issue_valid[s] <= 1'b0;
      else
        issue_valid[s] <= slice_write && address[13:11] == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_write) begin
      issue_addr <= address[LD_ADDR_BITS-1:0];
      issue_data <= data;
    end
  end

  // Port registers, one set beside each slice
  always_ff @(posedge clk) begin
    if (rst)
      ld_valid <= '0;
    else
      ld_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      ld_addr[s*LD_ADDR_BITS +: LD_ADDR_BITS] <= issue_addr;
      ld_data[s*32 +: 32] <= issue_data;
    end
  end

  // Idle once nothing has been issued for IDLE_CYCLES cycles
  logic [2:0] idle_count;

  always_ff @(posedge clk) begin
    if (rst)
      idle_count <= '0;
    else if (word_take && is_memory)
      idle_count <= 3'(IDLE_CYCLES);
    else if (idle_count != '0)
      idle_count <= idle_count - 1'b1;
  end

  assign ld_idle = idle_count == '0;

endmodule
