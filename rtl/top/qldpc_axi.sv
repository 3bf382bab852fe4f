// AXI4-Lite port: registers, aperture decode and the settings resend.
// Settings and aperture writes go into the load FIFO as words of kind,
// address and data. A write is answered once its word sits in a one-word
// posted register, which pushes it to the FIFO in a later cycle, and a write
// that cannot finish at once waits in the channel registers. Each time the
// FIFO opens, every setting is pushed again from the registers, followed by
// a marker, before aperture writes are taken.
module qldpc_axi
  import qldpc_pkg::*;
#(
  parameter int WORD_BITS = 48
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     pll_locked,
  input  logic                     core_rst,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  output logic [7:0]               pll_fbdiv,
  output logic [3:0]               pll_refdiv,

  output logic                     load_hold,
  output logic                     load_push,
  output logic [WORD_BITS-1:0]     load_word,
  input  logic                     load_open,
  input  logic                     load_full,
  input  logic                     load_pending
);

  localparam int WORD_ADDR_BITS = AXI_ADDR_BITS - 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Load word kinds
  localparam logic [1:0] KIND_SETTING = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_COLUMN_MAP = 2'd2;
  localparam logic [1:0] KIND_SLICE = 2'd3;

  // Register word addresses
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_CONTROL = 15'h0000;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_ITER_LIMIT = 15'h0001;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_COLUMNS = 15'h0002;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_STATUS = 15'h0003;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_PLL_CONFIG = 15'h0004;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_LAYER_ORDER = 15'h0020;

  localparam int RESEND_LAST = 3 + LAYERS;

  // Domain crossings and the load FIFO's hold
  logic lock_seen;
  logic core_rst_seen;

  qldpc_sync u_lock_sync (
    .clk (clk),
    .d   (pll_locked),
    .q   (lock_seen)
  );

  qldpc_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  assign load_hold = core_rst_seen || (!lock_seen && !test_mode);

  logic unused_byte_address;

  assign unused_byte_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Registers
  logic                control_enable;
  logic [7:0]          iter_limit;
  logic [8:0]          columns;
  logic [POS_BITS-1:0] layer_order [LAYERS];
  logic                settings_sent;
  logic                loads_open;

  assign loads_open = load_open && settings_sent && !load_hold;

  // Write channels
  // The ready outputs come from registers, so each channel keeps what it
  // took until the other half of the write has arrived and the write is done.
  logic                      address_take;
  logic                      data_take;
  logic                      address_held;
  logic                      data_held;
  logic                      address_waits;
  logic                      data_waits;
  logic [WORD_ADDR_BITS-1:0] held_address;
  logic [31:0]               held_data;
  logic [3:0]                held_strobe;
  logic                      write_active;
  logic [WORD_ADDR_BITS-1:0] write_address;
  logic [31:0]               write_data;
  logic [3:0]                write_strobe;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign write_active = (address_held || address_take) && (data_held || data_take);
  assign write_address = address_held ? held_address : s_axi_awaddr[AXI_ADDR_BITS-1:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;

  // Write decode
  logic                is_control;
  logic                is_iter_limit;
  logic                is_columns;
  logic                is_status;
  logic                is_pll_config;
  logic                is_layer_order;
  logic                is_column_map;
  logic                is_slice;
  logic                is_setting;
  logic [POS_BITS-1:0] write_position;

  assign is_control = write_address == ADDR_CONTROL;
  assign is_iter_limit = write_address == ADDR_ITER_LIMIT;
  assign is_columns = write_address == ADDR_COLUMNS;
  assign is_status = write_address == ADDR_STATUS;
  assign is_pll_config = write_address == ADDR_PLL_CONFIG;
  assign write_position = write_address[POS_BITS-1:0];
  assign is_layer_order = write_address[WORD_ADDR_BITS-1:POS_BITS] == ADDR_LAYER_ORDER[WORD_ADDR_BITS-1:POS_BITS]
                       && write_position < 5'(LAYERS);
  assign is_setting = is_control || is_iter_limit || is_columns || is_layer_order;

  // Column map: word addresses 0x400 to 0x57F
  assign is_column_map = write_address[WORD_ADDR_BITS-1:9] == 6'b000010
                      && write_address[8:0] < 9'(MAX_COLUMNS);

  // Slice apertures: bit 14 set, slice in bits 13:11, load address in 10:0.
  // Prior words 10 to 15 of a column and offsets above the edge count are
  // holes in the map.
  assign is_slice = write_address[14]
                 && write_address[13:11] < 3'(SLICES)
                 && (write_address[10] ? write_address[9:0] <= 10'd256
                                       : write_address[3:0] < 4'd10);

  // Layer order lookups, zero above position 23
  logic [POS_BITS-1:0] read_position;
  logic [POS_BITS-1:0] resend_position;
  logic [POS_BITS-1:0] write_layer;
  logic [POS_BITS-1:0] read_layer;
  logic [POS_BITS-1:0] resend_layer;

  always_comb begin
    write_layer = '0;
    read_layer = '0;
    resend_layer = '0;
    for (int p = 0; p < LAYERS; p++) begin
      write_layer |= layer_order[p] & {POS_BITS{write_position == POS_BITS'(p)}};
      read_layer |= layer_order[p] & {POS_BITS{read_position == POS_BITS'(p)}};
      resend_layer |= layer_order[p] & {POS_BITS{resend_position == POS_BITS'(p)}};
    end
  end

  // New register values, merged by strobe and clamped
  logic       new_enable;
  logic [7:0] new_iter_limit;
  logic [8:0] new_columns;
  logic [8:0] merged_columns;
  logic [4:0] new_layer;
  logic [7:0] new_fbdiv;
  logic [3:0] new_refdiv;

  assign new_enable = write_strobe[0] ? write_data[0] : control_enable;
  assign new_iter_limit = !write_strobe[0] ? iter_limit
                        : write_data[7:0] == 8'd0 ? 8'd1
                        : write_data[7:0];
  assign merged_columns = {write_strobe[1] ? write_data[8] : columns[8],
                           write_strobe[0] ? write_data[7:0] : columns[7:0]};
  assign new_columns = merged_columns == 9'd0 ? 9'd1
                     : merged_columns > 9'(MAX_COLUMNS) ? 9'(MAX_COLUMNS)
                     : merged_columns;
  assign new_layer = write_strobe[0] ? write_data[POS_BITS-1:0] : write_layer;
  assign new_fbdiv = write_strobe[0] ? write_data[7:0] : pll_fbdiv;
  assign new_refdiv = write_strobe[1] ? write_data[11:8] : pll_refdiv;

  logic [31:0] setting_value;

  always_comb begin
    setting_value = '0;
    if (is_control)
      setting_value[0] = new_enable;
    else if (is_iter_limit)
      setting_value[7:0] = new_iter_limit;
    else if (is_columns)
      setting_value[8:0] = new_columns;
    else
      setting_value[POS_BITS-1:0] = new_layer;
  end

  // Posted load word
  logic                 posted;
  logic [WORD_BITS-1:0] posted_word;
  logic                 posted_push;
  logic                 post_room;

  assign posted_push = posted && load_open && !load_full;
  assign post_room = !posted || posted_push;

  // Write outcome
  // A settings write waits while the resend runs, so the resend never
  // carries a value older than one already answered. While the FIFO is
  // closed the write only changes the register, and the next resend takes
  // the value along.
  logic       write_done;
  logic       write_post;
  logic       write_error;
  logic [1:0] response_count;
  logic       response_room;

  assign response_room = response_count != 2'd2;

  always_comb begin
    write_done = 1'b0;
    write_post = 1'b0;
    write_error = 1'b0;
    if (write_active && response_room) begin
      if (is_setting) begin
        if (loads_open) begin
          write_post = post_room;
          write_done = post_room;
        end else begin
          write_done = !load_open || load_hold;
        end
      end else if (is_column_map || is_slice) begin
        if (write_strobe != 4'hF || !loads_open) begin
          write_error = 1'b1;
          write_done = 1'b1;
        end else begin
          write_post = post_room;
          write_done = post_room;
        end
      end else begin
        write_error = !is_status && !is_pll_config;
        write_done = 1'b1;
      end
    end
  end

  assign address_waits = (address_held || address_take) && !write_done;
  assign data_waits = (data_held || data_take) && !write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= address_waits;
      data_held <= data_waits;
      s_axi_awready <= !address_waits;
      s_axi_wready <= !data_waits;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take)
      held_address <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // Write responses
  // A second entry behind bvalid lets a write finish while the previous
  // response still waits for bready.
  logic       response_take;
  logic [1:0] response;
  logic [1:0] spare_response;

  assign response_take = s_axi_bvalid && s_axi_bready;
  assign response = write_error ? SLVERR : OKAY;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_count <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      response_count <= response_count + 2'(write_done) - 2'(response_take);
      s_axi_bvalid <= response_count + 2'(write_done) - 2'(response_take) != 2'd0;
      if (response_take && response_count == 2'd2)
        s_axi_bresp <= spare_response;
      else if (write_done && (!s_axi_bvalid || response_take))
        s_axi_bresp <= response;
    end
    if (write_done && s_axi_bvalid && !response_take)
      spare_response <= response;
  end

  // Register updates
  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
      iter_limit <= 8'h14;
      columns <= 9'(MAX_COLUMNS);
      pll_fbdiv <= 8'h1B;
      pll_refdiv <= 4'h2;
      for (int p = 0; p < LAYERS; p++)
        layer_order[p] <= POS_BITS'(p);
    end else if (write_done && !write_error) begin
      if (is_control)
        control_enable <= new_enable;
      if (is_iter_limit)
        iter_limit <= new_iter_limit;
      if (is_columns)
        columns <= new_columns;
      if (is_pll_config) begin
        pll_fbdiv <= new_fbdiv;
        pll_refdiv <= new_refdiv;
      end
      if (is_layer_order)
        layer_order[write_position] <= new_layer;
    end
  end

  // Settings resend
  logic [4:0]           resend_index;
  logic                 resend_push;
  logic [WORD_BITS-1:0] resend_word;

  assign resend_push = load_open && !settings_sent && !load_full;
  assign resend_position = POS_BITS'(resend_index - 5'd3);

  always_ff @(posedge clk) begin
    if (rst || !load_open) begin
      resend_index <= '0;
      settings_sent <= 1'b0;
    end else if (resend_push) begin
      resend_index <= resend_index + 1'b1;
      settings_sent <= resend_index == 5'(RESEND_LAST);
    end
  end

  always_comb begin
    resend_word = '0;
    resend_word[WORD_BITS-1 -: 2] = KIND_SETTING;
    case (resend_index)
      5'd0: begin
        resend_word[45:32] = 14'(ADDR_CONTROL);
        resend_word[0] = control_enable;
      end
      5'd1: begin
        resend_word[45:32] = 14'(ADDR_ITER_LIMIT);
        resend_word[7:0] = iter_limit;
      end
      5'd2: begin
        resend_word[45:32] = 14'(ADDR_COLUMNS);
        resend_word[8:0] = columns;
      end
      5'(RESEND_LAST):
        resend_word[WORD_BITS-1 -: 2] = KIND_MARKER;
      default: begin
        resend_word[45:32] = 14'(ADDR_LAYER_ORDER) | 14'(resend_position);
        resend_word[POS_BITS-1:0] = resend_layer;
      end
    endcase
  end

  // Push to the load FIFO
  // A posted word that the FIFO has not taken when it closes was answered
  // before the reset, so it is dropped with the FIFO's contents.
  logic [1:0]           write_kind;
  logic [WORD_BITS-1:0] write_word;

  assign write_kind = is_setting ? KIND_SETTING
                    : is_column_map ? KIND_COLUMN_MAP
                    : KIND_SLICE;
  assign write_word = {write_kind, write_address[13:0], is_setting ? setting_value : write_data};

  always_ff @(posedge clk) begin
    if (rst || !load_open)
      posted <= 1'b0;
    else if (write_post)
      posted <= 1'b1;
    else if (posted_push)
      posted <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_post)
      posted_word <= write_word;
  end

  assign load_push = resend_push || posted_push;
  assign load_word = resend_push ? resend_word : posted_word;

  // Reads
  logic                      read_accept;
  logic [WORD_ADDR_BITS-1:0] read_address;
  logic [31:0]               read_value;
  logic                      read_error;

  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign read_address = s_axi_araddr[AXI_ADDR_BITS-1:2];
  assign read_position = read_address[POS_BITS-1:0];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_address == ADDR_CONTROL)
      read_value[0] = control_enable;
    else if (read_address == ADDR_ITER_LIMIT)
      read_value[7:0] = iter_limit;
    else if (read_address == ADDR_COLUMNS)
      read_value[8:0] = columns;
    else if (read_address == ADDR_STATUS)
      read_value[2:0] = {load_pending || posted, loads_open, lock_seen};
    else if (read_address == ADDR_PLL_CONFIG)
      read_value[11:0] = {pll_refdiv, pll_fbdiv};
    else if (read_address[WORD_ADDR_BITS-1:POS_BITS] == ADDR_LAYER_ORDER[WORD_ADDR_BITS-1:POS_BITS]
             && read_position < 5'(LAYERS))
      read_value[POS_BITS-1:0] = read_layer;
    else
      read_error = 1'b1;
  end

  // Read responses, with a second entry behind rvalid as for writes
  logic [1:0]  read_count;
  logic        read_take;
  logic [33:0] read_response;
  logic [33:0] spare_read;

  assign read_take = s_axi_rvalid && s_axi_rready;
  assign read_response = {read_error ? SLVERR : OKAY, read_value};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      read_count <= read_count + 2'(read_accept) - 2'(read_take);
      s_axi_arready <= read_count + 2'(read_accept) - 2'(read_take) != 2'd2;
      s_axi_rvalid <= read_count + 2'(read_accept) - 2'(read_take) != 2'd0;
      if (read_take && read_count == 2'd2)
        {s_axi_rresp, s_axi_rdata} <= spare_read;
      else if (read_accept && (!s_axi_rvalid || read_take))
        {s_axi_rresp, s_axi_rdata} <= read_response;
    end
    if (read_accept && s_axi_rvalid && !read_take)
      spare_read <= read_response;
  end

endmodule
