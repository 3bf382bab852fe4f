`timescale 1ns/1ps

// Top-level testbench of the QLDPC decoder
module qldpc_tb;

  import qldpc_pkg::LANES;

  // Register map
  localparam logic [16:0] A_CONTROL = 17'h00000;
  localparam logic [16:0] A_ITER_LIMIT = 17'h00004;
  localparam logic [16:0] A_COLUMNS = 17'h00008;
  localparam logic [16:0] A_STATUS = 17'h0000C;
  localparam logic [16:0] A_PLL_CONFIG = 17'h00010;
  localparam logic [16:0] A_LAYER_ORDER = 17'h00080;
  localparam logic [16:0] A_COLUMN_MAP = 17'h01000;
  localparam logic [16:0] A_SLICES = 17'h10000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] STATUS_LOCKED = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;
  localparam logic [31:0] STATUS_PENDING = 32'h4;

  // A design output is judged on a reset rule only once the reset input has
  // been low for this many edges, which covers the synchronizer, the
  // registered fan-out and the output register.
  localparam int RESET_SETTLE_EDGES = 8;

  localparam int LOAD_DEPTH = 16384;
  localparam int SYND_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 32768;
  localparam int WINDOW_DEPTH = 512;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;

  // Clocks and ports
  real ref_period_ns = 10.0;
  localparam real AXI_PERIOD_NS = 1.4815;

  logic ref_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic synd_clk;
  logic synd_valid = 1'b0;
  logic synd_ready;
  logic [63:0] synd_data = '0;
  logic synd_last = 1'b0;

  logic corr_clk;
  logic corr_valid;
  logic corr_ready = 1'b0;
  logic [63:0] corr_data;
  logic corr_last;
  logic corr_converged;
  logic [7:0] corr_iterations;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [16:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [16:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  qldpc_decoder dut (
    .ref_clk         (ref_clk),
    .axi_aclk        (axi_aclk),
    .test_clk        (test_clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .synd_clk        (synd_clk),
    .synd_valid      (synd_valid),
    .synd_ready      (synd_ready),
    .synd_data       (synd_data),
    .synd_last       (synd_last),
    .corr_clk        (corr_clk),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_data       (corr_data),
    .corr_last       (corr_last),
    .corr_converged  (corr_converged),
    .corr_iterations (corr_iterations),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // +period_ns is the first clock of the level under test: ref_clk at the
  // top, but the slice's core clock when the slice is tested here. A run of
  // the slice therefore names the reference period itself.
  initial begin
    if (!$value$plusargs("ref_period_ns=%f", ref_period_ns))
      void'($value$plusargs("period_ns=%f", ref_period_ns));
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial forever #(AXI_PERIOD_NS / 2.0) axi_aclk = ~axi_aclk;

  // Failures and random numbers
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (failures >= 5) $fatal(1, "BENCH FAIL stopping after %0d failures", failures);
  endfunction

  int unsigned rng_state = 32'h2545F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    return rand32() % limit;
  endfunction

  // Core cycle count and progress watchdog
  longint core_cycle = 0;
  always @(posedge synd_clk) core_cycle <= core_cycle + 1;

  longint axi_cycle = 0;
  always @(posedge axi_aclk) axi_cycle <= axi_cycle + 1;

  // Each iteration of a window's limit is allowed four iteration bounds (450
  // cycles at 64 lanes), because windows outside the bound can take about
  // twice the bound. The window's start and loads that hold it back get 4,000
  // cycles more.
  localparam int ITERATION_ALLOWANCE = 4 * 450 * 64 / LANES;
  localparam int FRAME_START_ALLOWANCE = 4000;

  realtime last_progress = 0.0;
  real patience_ns = 30000.0;
  real run_limit_ns = 2.0e6;
  string phase = "start-up";

  function automatic void progress();
    last_progress = $realtime;
  endfunction

  initial forever begin
    #1000.0;
    if ($realtime - last_progress > patience_ns)
      $fatal(1, "BENCH FAIL watchdog: no transfer for %0.0f ns in phase '%s' (frames pushed %0d, done %0d)",
             $realtime - last_progress, phase, frames_pushed, frames_done);
    if ($realtime > run_limit_ns)
      $fatal(1, "BENCH FAIL watchdog: run longer than %0.0f ns in phase '%s'", run_limit_ns, phase);
  end

  // Case data
  logic [63:0] load_mem [LOAD_DEPTH];
  logic [67:0] synd_mem [SYND_DEPTH];
  logic [75:0] expect_mem [EXPECT_DEPTH];
  logic [11:0] window_mem [WINDOW_DEPTH];

  string case_root = "tests/cases";
  string case_name = "";
  int load_count;
  int window_count;
  int window_limit [WINDOW_DEPTH];
  int window_synd_start [WINDOW_DEPTH];
  int window_synd_beats [WINDOW_DEPTH];
  int window_expect_start [WINDOW_DEPTH];
  int window_expect_beats [WINDOW_DEPTH];
  int setting_writes[$];
  int aperture_writes[$];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int beat;
    int max_limit;
    case_name = name;
    dir = {case_root, "/", name};
    foreach (load_mem[i]) load_mem[i] = '1;
    foreach (synd_mem[i]) synd_mem[i] = {4'hF, 64'h0};
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (window_mem[i]) window_mem[i] = '0;
    if (!file_exists({dir, "/load.hex"}) || !file_exists({dir, "/windows.hex"}) ||
        !file_exists({dir, "/synd.hex"}) || !file_exists({dir, "/expect.hex"}))
      $fatal(1, "BENCH FAIL case %s: missing files in %s", name, dir);
    $readmemh({dir, "/load.hex"}, load_mem);
    $readmemh({dir, "/windows.hex"}, window_mem);
    $readmemh({dir, "/synd.hex"}, synd_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);

    // Load writes
    load_count = 0;
    setting_writes.delete();
    aperture_writes.delete();
    while (load_count < LOAD_DEPTH && load_mem[load_count] !== '1) begin
      case (addr_kind(load_mem[load_count][48:32]))
        ADDR_REGISTER: setting_writes.push_back(load_count);
        ADDR_APERTURE: aperture_writes.push_back(load_count);
        default: fail($sformatf("case %s: load.hex line %0d writes address %h", name, load_count + 1,
                                load_mem[load_count][63:32]));
      endcase
      if (load_mem[load_count][63:49] != 0)
        fail($sformatf("case %s: load.hex address %h is wider than the port", name, load_mem[load_count][63:32]));
      load_count++;
    end
    if (load_count == LOAD_DEPTH) fail($sformatf("case %s: load.hex has no end", name));

    // Windows and their limits
    window_count = 0;
    max_limit = 1;
    while (window_count < WINDOW_DEPTH && window_mem[window_count] !== 12'h000) begin
      if (window_mem[window_count][11:8] != 4'h1 || window_mem[window_count][7:0] == 0)
        fail($sformatf("case %s: windows.hex line %0d reads %h", name, window_count + 1, window_mem[window_count]));
      window_limit[window_count] = window_mem[window_count][7:0];
      if (window_limit[window_count] > max_limit) max_limit = window_limit[window_count];
      window_count++;
    end

    // Syndrome frames
    beat = 0;
    for (int w = 0; w < window_count; w++) begin
      window_synd_start[w] = beat;
      while (synd_mem[beat][67:65] == 3'b000 && synd_mem[beat][64] == 1'b0) beat++;
      if (synd_mem[beat][67:65] != 3'b000) begin
        fail($sformatf("case %s: synd.hex ends before window %0d", name, w));
        break;
      end
      beat++;
      window_synd_beats[w] = beat - window_synd_start[w];
    end
    if (synd_mem[beat][67:64] != 4'hF) fail($sformatf("case %s: synd.hex holds more frames than windows", name));

    // Expected frames
    beat = 0;
    for (int w = 0; w < window_count; w++) begin
      window_expect_start[w] = beat;
      while (expect_mem[beat][67:66] == 2'b00 && expect_mem[beat][64] == 1'b0) beat++;
      if (expect_mem[beat][67:66] != 2'b00) begin
        fail($sformatf("case %s: expect.hex ends before window %0d", name, w));
        break;
      end
      beat++;
      window_expect_beats[w] = beat - window_expect_start[w];
    end
    if (expect_mem[beat] !== '1) fail($sformatf("case %s: expect.hex holds more frames than windows", name));

    // Room for the slowest window at about 0.75 ns a core cycle
    patience_ns = 30000.0 + max_limit * ITERATION_ALLOWANCE * 0.75;
    $display("case %s: %0d load writes (%0d settings), %0d windows, largest limit %0d",
             name, load_count, setting_writes.size(), window_count, max_limit);
  endtask

  // Address map
  typedef enum int {ADDR_REGISTER, ADDR_STATUS, ADDR_APERTURE, ADDR_UNLISTED} addr_kind_t;

  function automatic addr_kind_t addr_kind(logic [16:0] addr);
    int word;
    int offset;
    word = int'({addr[16:2], 2'b00});
    if (word == A_CONTROL || word == A_ITER_LIMIT || word == A_COLUMNS || word == A_PLL_CONFIG) return ADDR_REGISTER;
    if (word == A_STATUS) return ADDR_STATUS;
    if (word >= A_LAYER_ORDER && word < A_LAYER_ORDER + 4 * 24) return ADDR_REGISTER;
    if (word >= A_COLUMN_MAP && word < A_COLUMN_MAP + 4 * 384) return ADDR_APERTURE;
    if (word >= A_SLICES && word < A_SLICES + 6 * 'h2000) begin
      offset = (word - A_SLICES) % 'h2000;
      if (offset < 'h1000 && offset % 64 < 40) return ADDR_APERTURE;
      if (offset >= 'h1000 && offset <= 'h1400) return ADDR_APERTURE;
    end
    return ADDR_UNLISTED;
  endfunction

  // Register model
  logic [31:0] shadow_control;
  logic [31:0] shadow_iter_limit;
  logic [31:0] shadow_columns;
  logic [31:0] shadow_pll_config;
  logic [31:0] shadow_layer_order [24];

  function automatic void shadow_reset();
    shadow_control = 32'h0;
    shadow_iter_limit = 32'h14;
    shadow_columns = 32'h180;
    shadow_pll_config = 32'h21B;
    foreach (shadow_layer_order[p]) shadow_layer_order[p] = p;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  // Bytes are merged into the stored field first, and the 0-to-1 rule and
  // the COLUMNS clamp then apply to the merged field. Bits outside a field
  // read 0.
  function automatic void shadow_write(logic [16:0] addr, logic [31:0] data, logic [3:0] strb);
    int word;
    logic [31:0] value;
    word = int'({addr[16:2], 2'b00});
    case (word)
      A_CONTROL: shadow_control = merge(shadow_control, data, strb) & 32'h1;
      A_ITER_LIMIT: begin
        value = merge(shadow_iter_limit, data, strb) & 32'hFF;
        shadow_iter_limit = (value == 0) ? 32'h1 : value;
      end
      A_COLUMNS: begin
        value = merge(shadow_columns, data, strb) & 32'h1FF;
        shadow_columns = (value == 0) ? 32'h1 : (value > 384) ? 32'd384 : value;
      end
      A_PLL_CONFIG: shadow_pll_config = merge(shadow_pll_config, data, strb) & 32'hFFF;
      default: if (word >= A_LAYER_ORDER && word < A_LAYER_ORDER + 4 * 24)
        shadow_layer_order[(word - A_LAYER_ORDER) / 4] =
          merge(shadow_layer_order[(word - A_LAYER_ORDER) / 4], data, strb) & 32'h1F;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(logic [16:0] addr);
    int word;
    word = int'({addr[16:2], 2'b00});
    case (word)
      A_CONTROL: return shadow_control;
      A_ITER_LIMIT: return shadow_iter_limit;
      A_COLUMNS: return shadow_columns;
      A_PLL_CONFIG: return shadow_pll_config;
      default: return shadow_layer_order[(word - A_LAYER_ORDER) / 4];
    endcase
  endfunction

  // The bench drives every input on the falling edge of its clock and reads
  // the outputs SETTLE_NS later, once ready signals that depend on valid have
  // followed. The streams' clocks are forwarded copies of the core clock, so
  // sampling on their rising edge would race the design's own flip-flops.
  localparam real SETTLE_NS = 0.01;
  localparam real MONITOR_NS = 0.2;
  realtime axi_edge_time = -1.0;
  realtime synd_edge_time = -1.0;

  task automatic axi_tick();
    @(negedge axi_aclk);
    axi_edge_time = $realtime;
  endtask

  task automatic synd_tick();
    @(negedge synd_clk);
    synd_edge_time = $realtime;
  endtask

  task automatic axi_align();
    if (axi_edge_time < 0.0 || $realtime - axi_edge_time > 0.1) axi_tick();
  endtask

  task automatic synd_align();
    if (synd_edge_time < 0.0 || $realtime - synd_edge_time > 0.1) synd_tick();
  endtask

  // AXI master
  bit axi_stall = 0;
  longint aw_accept_cycle;
  longint ar_accept_cycle;
  longint b_taken_cycle;

  // Returns done = 0 when an AXI reset cut the transaction short.
  task automatic axi_write(input logic [16:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit ready;
    done = 0;
    resp = 2'bxx;
    axi_align();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    aw_done = 0;
    w_done = 0;
    while (!(aw_done && w_done)) begin
      #(SETTLE_NS);
      aw_take = !aw_done && s_axi_awready === 1'b1;
      w_take = !w_done && s_axi_wready === 1'b1;
      axi_tick();
      if (!axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_take) begin
        aw_done = 1;
        aw_accept_cycle = axi_cycle;
        s_axi_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    forever begin
      ready = !axi_stall || rand_below(4) != 0;
      s_axi_bready = ready;
      #(SETTLE_NS);
      if (s_axi_bvalid === 1'b1 && ready) break;
      axi_tick();
      if (!axi_aresetn) return;
    end
    b_taken_cycle = axi_cycle + 1;
    resp = s_axi_bresp;
    done = 1;
    progress();
  endtask

  task automatic axi_read(input logic [16:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    bit take;
    bit ready;
    done = 0;
    data = 'x;
    resp = 2'bxx;
    axi_align();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      #(SETTLE_NS);
      take = s_axi_arready === 1'b1;
      axi_tick();
      if (!axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (take) break;
    end
    ar_accept_cycle = axi_cycle;
    s_axi_arvalid = 1'b0;
    forever begin
      ready = !axi_stall || rand_below(4) != 0;
      s_axi_rready = ready;
      #(SETTLE_NS);
      if (s_axi_rvalid === 1'b1 && ready) break;
      axi_tick();
      if (!axi_aresetn) return;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    done = 1;
    progress();
  endtask

  // Two reads and three writes with rready (bready) held low, which the port
  // must all take before it stops, then their responses in order
  task automatic held_transfers();
    logic [16:0] read_address [2];
    logic [31:0] read_data [2];
    logic [1:0] read_resp [2];
    logic [16:0] write_address [3];
    logic [1:0] write_resp [3];
    bit take;
    bit w_take;
    bit aw_done;
    bit w_done;
    int count;
    read_address = '{A_ITER_LIMIT, 17'h00014};
    read_data = '{shadow_iter_limit, 32'h0};
    read_resp = '{OKAY, SLVERR};
    write_address = '{17'h00014, A_ITER_LIMIT, 17'h0007C};
    write_resp = '{SLVERR, OKAY, SLVERR};

    // The last response of an earlier transfer is taken at the next edge
    axi_tick();
    s_axi_rready = 1'b0;
    foreach (read_address[i]) begin
      s_axi_araddr = read_address[i];
      s_axi_arvalid = 1'b1;
      take = 0;
      for (int cycles = 0; cycles < 20 && !take; cycles++) begin
        #(SETTLE_NS);
        take = s_axi_arready === 1'b1;
        axi_tick();
      end
      if (!take) fail($sformatf("read %0d not taken with rready low", i));
    end
    s_axi_arvalid = 1'b0;
    repeat (4) axi_tick();
    #(SETTLE_NS);
    if (s_axi_arready !== 1'b0) fail("arready high with two read responses waiting");
    s_axi_rready = 1'b1;
    count = 0;
    for (int cycles = 0; count < 2 && cycles < 20; cycles++) begin
      #(SETTLE_NS);
      if (s_axi_rvalid === 1'b1) begin
        if (s_axi_rdata !== read_data[count] || s_axi_rresp !== read_resp[count])
          fail($sformatf("held read %0d: data %h response %b, expected %h %b", count, s_axi_rdata, s_axi_rresp,
                         read_data[count], read_resp[count]));
        count++;
      end
      axi_tick();
    end
    if (count != 2) fail($sformatf("%0d of two held read responses arrived", count));

    s_axi_bready = 1'b0;
    foreach (write_address[i]) begin
      s_axi_awaddr = write_address[i];
      s_axi_wdata = 32'h7;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      aw_done = 0;
      w_done = 0;
      count = 0;
      while (!(aw_done && w_done) && count < 40) begin
        #(SETTLE_NS);
        take = !aw_done && s_axi_awready === 1'b1;
        w_take = !w_done && s_axi_wready === 1'b1;
        axi_tick();
        if (take) begin
          aw_done = 1;
          s_axi_awvalid = 1'b0;
        end
        if (w_take) begin
          w_done = 1;
          s_axi_wvalid = 1'b0;
        end
        count++;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (!(aw_done && w_done)) fail($sformatf("write %0d not taken with bready low", i));
    end
    repeat (4) axi_tick();
    #(SETTLE_NS);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) fail("write port ready with three responses waiting");
    s_axi_bready = 1'b1;
    count = 0;
    for (int cycles = 0; count < 3 && cycles < 40; cycles++) begin
      #(SETTLE_NS);
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== write_resp[count])
          fail($sformatf("held write %0d: response %b, expected %b", count, s_axi_bresp, write_resp[count]));
        count++;
      end
      axi_tick();
    end
    if (count != 3) fail($sformatf("%0d of three held write responses arrived", count));
    shadow_write(A_ITER_LIMIT, 32'h7, 4'hF);
    progress();
  endtask

  // Register and aperture access with checks
  task automatic reg_write(input logic [16:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("register write %h cut by AXI reset", addr));
    else if (resp !== OKAY) fail($sformatf("register write %h: response %b, expected OKAY", addr, resp));
    else shadow_write(addr, data, strb);
  endtask

  typedef enum int {EXPECT_OKAY, EXPECT_SLVERR, EXPECT_EITHER} expect_resp_t;

  task automatic aperture_write(input logic [16:0] addr, input logic [31:0] data, input expect_resp_t want,
                                input logic [3:0] strb = 4'hF, output logic [1:0] resp);
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("write %h cut by AXI reset", addr));
    else if (want == EXPECT_OKAY && resp !== OKAY)
      fail($sformatf("write %h: response %b, expected OKAY", addr, resp));
    else if (want == EXPECT_SLVERR && resp !== SLVERR)
      fail($sformatf("write %h: response %b, expected SLVERR", addr, resp));
    else if (want == EXPECT_EITHER && resp !== OKAY && resp !== SLVERR)
      fail($sformatf("write %h: response %b", addr, resp));
  endtask

  task automatic reg_check(input logic [16:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read %h cut by AXI reset", addr));
    else if (resp !== OKAY || data !== want)
      fail($sformatf("read %h: data %h response %b, expected %h OKAY", addr, data, resp, want));
  endtask

  task automatic error_read_check(input logic [16:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read %h cut by AXI reset", addr));
    else if (resp !== SLVERR || data !== 0)
      fail($sformatf("read %h: data %h response %b, expected 0 SLVERR", addr, data, resp));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    bit done;
    axi_read(A_STATUS, status, resp, done);
    if (!done || resp !== OKAY) fail($sformatf("STATUS read: response %b", resp));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int max_reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if ((status & mask) === want) return;
      repeat (4) axi_tick();
    end
    fail($sformatf("STATUS %h after %0d reads while waiting for %s", status, max_reads, what));
  endtask

  task automatic check_settings();
    reg_check(A_CONTROL, shadow_control);
    reg_check(A_ITER_LIMIT, shadow_iter_limit);
    reg_check(A_COLUMNS, shadow_columns);
    reg_check(A_PLL_CONFIG, shadow_pll_config);
    for (int p = 0; p < 24; p++) reg_check(A_LAYER_ORDER + 4 * p, shadow_layer_order[p]);
  endtask

  // Settings back to their reset values, enable first
  task automatic clear_settings();
    reg_write(A_CONTROL, 0);
    reg_write(A_ITER_LIMIT, 32'h14);
    reg_write(A_COLUMNS, 32'h180);
    for (int p = 0; p < 24; p++) reg_write(A_LAYER_ORDER + 4 * p, p);
  endtask

  task automatic load_entry(input int index, input expect_resp_t want = EXPECT_OKAY);
    logic [16:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    addr = load_mem[index][48:32];
    data = load_mem[index][31:0];
    if (addr_kind(addr) == ADDR_REGISTER) reg_write(addr, data);
    else aperture_write(addr, data, want, 4'hF, resp);
  endtask

  task automatic load_all();
    phase = {"load of ", case_name};
    for (int i = 0; i < load_count; i++) load_entry(i);
  endtask

  task automatic load_settings();
    foreach (setting_writes[i]) load_entry(setting_writes[i]);
  endtask

  // The case's settings with another iteration limit, enable last
  task automatic restore_settings(input int limit);
    foreach (setting_writes[i])
      if (load_mem[setting_writes[i]][48:32] != A_CONTROL) load_entry(setting_writes[i]);
    reg_write(A_ITER_LIMIT, limit);
    foreach (setting_writes[i])
      if (load_mem[setting_writes[i]][48:32] == A_CONTROL) load_entry(setting_writes[i]);
  endtask

  // Correction sink
  typedef struct packed {
    int window;
    int expect_start;
    int length;
    bit check_data;
  } frame_t;

  frame_t frame_queue[$];
  int frames_pushed = 0;
  int frames_done = 0;
  int frame_beat = 0;
  int corr_beats_total = 0;
  int beats_compared = 0;
  int frames_compared = 0;
  longint frame_first_cycle = 0;
  logic [7:0] frame_iterations;
  logic frame_converged;

  typedef enum int {CORR_STEADY, CORR_RANDOM, CORR_BURSTS, CORR_NOISE} corr_mode_t;
  corr_mode_t corr_mode = CORR_STEADY;
  bit corr_hold = 0;
  int burst_left = 0;
  bit burst_ready = 1;

  function automatic void push_frame(int window, bit check_data, int length);
    frame_t frame;
    frame.window = window;
    frame.expect_start = (window >= 0) ? window_expect_start[window] : 0;
    frame.length = check_data ? window_expect_beats[window] : length;
    frame.check_data = check_data;
    frame_queue.push_back(frame);
    frames_pushed++;
  endfunction

  // Windows in flight and a partial frame are gone once a core reset ends
  function automatic void abandon_frames();
    frame_queue.delete();
    frame_beat = 0;
    frames_done = frames_pushed;
  endfunction

  function automatic void take_correction();
    frame_t frame;
    logic [75:0] want;
    corr_beats_total++;
    frame_quiet_cycles = 0;
    progress();
    if (frame_queue.size() == 0) begin
      fail($sformatf("correction beat with no window outstanding (data %h last %b)", corr_data, corr_last));
      return;
    end
    frame = frame_queue[0];
    if (frame_beat == 0) begin
      frame_first_cycle = core_cycle;
      frame_iterations = corr_iterations;
      frame_converged = corr_converged;
      if (corr_iterations == 0 || corr_iterations > window_limit_of(frame.window))
        fail($sformatf("window %0d: %0d iterations", frame.window, corr_iterations));
    end else if (corr_iterations !== frame_iterations || corr_converged !== frame_converged)
      fail($sformatf("window %0d beat %0d: iterations or converged changed within the frame", frame.window, frame_beat));
    if (corr_last !== (frame_beat == frame.length - 1))
      fail($sformatf("window %0d beat %0d: corr_last %b in a frame of %0d beats", frame.window, frame_beat,
                     corr_last, frame.length));
    if (frame.check_data) begin
      want = expect_mem[frame.expect_start + frame_beat];
      if (corr_data !== want[63:0] || corr_last !== want[64] || corr_converged !== want[65] ||
          corr_iterations !== want[75:68])
        fail($sformatf("%s window %0d beat %0d: got data %h last %b converged %b iterations %0d, expected %h %b %b %0d",
                       case_name, frame.window, frame_beat, corr_data, corr_last, corr_converged, corr_iterations,
                       want[63:0], want[64], want[65], want[75:68]));
    end
    if (frame.check_data) beats_compared++;
    frame_beat++;
    if (corr_last === 1'b1 || frame_beat == frame.length) begin
      void'(frame_queue.pop_front());
      frame_beat = 0;
      frames_done++;
      if (frame.check_data) frames_compared++;
    end
  endfunction

  function automatic int window_limit_of(int window);
    return (window >= 0) ? window_limit[window] : 255;
  endfunction

  // Frame watchdog in core cycles
  // Cycles count while a frame is awaited and the sink is ready, and every
  // correction beat starts the count again. A window that waits behind the
  // readout of the one before it is thus timed from that frame's last beat.
  int frame_quiet_cycles = 0;

  always @(posedge synd_clk) begin
    if (frame_queue.size() == 0) frame_quiet_cycles = 0;
    else if (corr_ready === 1'b1) begin
      frame_quiet_cycles++;
      if (frame_quiet_cycles > FRAME_START_ALLOWANCE + window_limit_of(frame_queue[0].window) * ITERATION_ALLOWANCE)
        $fatal(1, "BENCH FAIL watchdog: %s window %0d gave no correction beat for %0d core cycles (%0d beats of the frame taken)",
               case_name, frame_queue[0].window, frame_quiet_cycles, frame_beat);
    end
  end

  bit checks_on = 0;

  always @(negedge corr_clk) begin
    bit ready;
    case (corr_mode)
      CORR_STEADY: ready = 1;
      CORR_RANDOM: ready = rand_below(5) < 3;
      CORR_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? 30 + rand_below(150) : 300 + rand_below(400);
        end
        burst_left--;
        ready = burst_ready;
      end
      default: ready = rand_below(2);
    endcase
    if (corr_hold) ready = 0;
    corr_ready = ready;
    #(SETTLE_NS);
    if (checks_on && corr_valid === 1'b1 && ready) take_correction();
  end

  // Syndrome source
  bit synd_stall = 0;
  longint last_synd_cycle = 0;
  int synd_stall_seen = 0;

  // Only beats offered here are held until taken. The random phase changes
  // and withdraws its beats at will, and the monitor must not judge them.
  bit synd_offered = 0;

  task automatic send_beat(input logic [63:0] data, input bit last);
    bit taken;
    synd_align();
    if (synd_stall && rand_below(3) == 0) begin
      synd_valid = 1'b0;
      repeat (1 + rand_below(3)) synd_tick();
    end
    synd_valid = 1'b1;
    synd_data = data;
    synd_last = last;
    synd_offered = 1;
    forever begin
      #(SETTLE_NS);
      taken = synd_ready === 1'b1;
      if (!taken && corr_ready === 1'b0) synd_stall_seen++;
      synd_tick();
      if (taken) break;
    end
    last_synd_cycle = core_cycle;
    synd_valid = 1'b0;
    synd_last = 1'b0;
    synd_offered = 0;
    progress();
  endtask

  // Row r of a window, zero beyond its frame
  function automatic logic [63:0] synd_row(int window, int row);
    return (row < window_synd_beats[window]) ? synd_mem[window_synd_start[window] + row][63:0] : 64'h0;
  endfunction

  task automatic send_window(input int window);
    for (int b = 0; b < window_synd_beats[window]; b++)
      send_beat(synd_mem[window_synd_start[window] + b][63:0], b == window_synd_beats[window] - 1);
  endtask

  // ITER_LIMIT is written only when a window needs another value, and only
  // once the frames before it have left.
  task automatic use_limit(input int limit);
    if (shadow_iter_limit != limit) begin
      drain();
      reg_write(A_ITER_LIMIT, limit);
    end
  endtask

  task automatic drain();
    wait (frames_done == frames_pushed);
  endtask

  task automatic decode(input int window);
    use_limit(window_limit[window]);
    send_window(window);
    push_frame(window, 1, 0);
  endtask

  task automatic decode_all();
    phase = {"decode of ", case_name};
    for (int w = 0; w < window_count; w++) decode(w);
    drain();
  endtask

  // Decodes one window alone and returns its latency in core cycles
  task automatic timed_decode(input int window, output longint latency);
    use_limit(window_limit[window]);
    drain();
    send_window(window);
    push_frame(window, 1, 0);
    drain();
    latency = frame_first_cycle - last_synd_cycle;
  endtask

  function automatic int quickest_window();
    int best;
    best = 0;
    for (int w = 1; w < window_count; w++)
      if (expect_mem[window_expect_start[w]][75:68] < expect_mem[window_expect_start[best]][75:68]) best = w;
    return best;
  endfunction

  function automatic int slowest_window();
    int best;
    best = 0;
    for (int w = 1; w < window_count; w++)
      if (expect_mem[window_expect_start[w]][75:68] > expect_mem[window_expect_start[best]][75:68]) best = w;
    return best;
  endfunction

  // Protocol monitors
  // Inputs are captured on the rising edge, where they are steady, and
  // outputs shortly after the falling edge. After falling edge k a monitor
  // thus sees the inputs of rising edge k and the outputs before (prev) and
  // after it.
  bit monitors_on = 0;
  bit random_phase = 0;
  int core_low_edges = 0;
  int core_settle = 0;
  int axi_low_edges = 0;
  int axi_settle = 0;

  bit edge_core_reset;
  bit edge_core_scan;
  logic edge_synd_valid;
  bit edge_synd_offered;
  logic [64:0] edge_synd_beat;
  logic edge_corr_ready;

  // With scan_en high every flop shifts scan data instead of taking its reset,
  // and test_mode changes the core clock and the lock gating, so the reset
  // rules judge only edges taken with both low. Both inputs change on the AXI
  // clock, which can fall at the very instant of a core edge. The flops may
  // then have taken either value, so such an edge counts as a scan edge too.
  realtime scan_change_time = -1.0;
  realtime synd_rise_time = -1.0;

  always @(scan_en or test_mode) begin
    scan_change_time = $realtime;
    if (scan_change_time == synd_rise_time) edge_core_scan = 1;
  end

  always @(posedge synd_clk) begin
    synd_rise_time = $realtime;
    edge_core_reset = !rst_n || core_pll_model_pkg::hold_unlocked;
    edge_core_scan = scan_en !== 1'b0 || test_mode !== 1'b0 || scan_change_time == synd_rise_time;
    edge_synd_valid = synd_valid;
    edge_synd_offered = synd_offered;
    edge_synd_beat = {synd_last, synd_data};
  end

  always @(posedge corr_clk) edge_corr_ready = corr_ready;

  logic prev_synd_ready = 1'b0;
  logic [64:0] prev_edge_synd_beat;
  bit synd_waiting = 0;
  logic prev_corr_valid = 1'b0;
  logic [73:0] prev_corr_beat;

  always @(negedge synd_clk) begin
    #(MONITOR_NS);
    if (monitors_on) begin
      if (!edge_core_scan && core_low_edges >= RESET_SETTLE_EDGES && (synd_ready !== 1'b0 || corr_valid !== 1'b0))
        fail($sformatf("core in reset: synd_ready %b corr_valid %b", synd_ready, corr_valid));
      if (!edge_core_scan && !edge_core_reset && core_low_edges >= RESET_SETTLE_EDGES && synd_ready !== 1'b0)
        fail("synd_ready high in the first cycle after a core reset");
      if (synd_waiting && edge_synd_beat !== prev_edge_synd_beat)
        fail("syndrome beat changed while waiting for synd_ready");
      if (!random_phase && core_settle == 0 && !edge_core_reset && prev_corr_valid && edge_corr_ready === 1'b0 &&
          (corr_valid !== 1'b1 || {corr_last, corr_converged, corr_iterations, corr_data} !== prev_corr_beat))
        fail("correction beat changed or dropped while corr_ready was low");
    end
    core_low_edges = (edge_core_reset && !edge_core_scan) ? core_low_edges + 1 : 0;
    if (edge_core_reset) core_settle = 8;
    else if (core_settle > 0) core_settle--;
    synd_waiting = edge_synd_valid === 1'b1 && edge_synd_offered && prev_synd_ready !== 1'b1;
    prev_edge_synd_beat = edge_synd_beat;
    prev_synd_ready = synd_ready;
    prev_corr_valid = corr_valid;
    prev_corr_beat = {corr_last, corr_converged, corr_iterations, corr_data};
  end

  // The random phase ends at a falling edge, after the rising edge that took
  // its last inputs, so each edge is judged by the phase it was taken in.
  bit edge_random_phase;
  bit edge_axi_scan;
  logic edge_axi_aresetn;
  logic edge_awvalid;
  logic edge_wvalid;
  logic edge_bready;
  logic edge_arvalid;
  logic edge_rready;

  always @(posedge axi_aclk) begin
    edge_random_phase = random_phase;
    edge_axi_scan = scan_en !== 1'b0 || test_mode !== 1'b0;
    edge_axi_aresetn = axi_aresetn;
    edge_awvalid = s_axi_awvalid;
    edge_wvalid = s_axi_wvalid;
    edge_bready = s_axi_bready;
    edge_arvalid = s_axi_arvalid;
    edge_rready = s_axi_rready;
  end

  logic prev_awready = 1'b0;
  logic prev_wready = 1'b0;
  logic prev_arready = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_rvalid = 1'b0;
  logic [1:0] prev_bresp;
  logic [33:0] prev_r;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  always @(negedge axi_aclk) begin
    #(MONITOR_NS);
    if (monitors_on && !edge_axi_scan) begin
      if (axi_low_edges >= RESET_SETTLE_EDGES &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail($sformatf("AXI in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (edge_axi_aresetn && axi_low_edges >= RESET_SETTLE_EDGES &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail("AXI ready in the first cycle after an AXI reset");
    end
    if (monitors_on && !edge_random_phase) begin
      if (axi_settle == 0 && edge_axi_aresetn) begin
        if (prev_bvalid && !edge_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
          fail("write response changed or dropped while bready was low");
        if (prev_rvalid && !edge_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== prev_r))
          fail("read response changed or dropped while rready was low");
      end
      if (edge_axi_aresetn) begin
        if (edge_awvalid && prev_awready) aw_count++;
        if (edge_wvalid && prev_wready) w_count++;
        if (prev_bvalid && edge_bready) b_count++;
        if (edge_arvalid && prev_arready) ar_count++;
        if (prev_rvalid && edge_rready) r_count++;
        if (b_count > aw_count || b_count > w_count) begin
          fail("write response without a write");
          b_count = (aw_count < w_count) ? aw_count : w_count;
        end
        if (r_count > ar_count) begin
          fail("read response without a read");
          r_count = ar_count;
        end
      end
    end
    if (!edge_axi_aresetn) begin
      axi_low_edges = edge_axi_scan ? 0 : axi_low_edges + 1;
      axi_settle = 8;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      axi_low_edges = 0;
      if (axi_settle > 0) axi_settle--;
    end
    prev_awready = s_axi_awready;
    prev_wready = s_axi_wready;
    prev_arready = s_axi_arready;
    prev_bvalid = s_axi_bvalid;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_r = {s_axi_rresp, s_axi_rdata};
  end

  // Resets
  task automatic core_reset_pulse(input int cycles = CORE_RESET_CYCLES);
    synd_align();
    rst_n = 1'b0;
    repeat (cycles) synd_tick();
    rst_n = 1'b1;
    abandon_frames();
  endtask

  task automatic axi_reset_pulse(input int cycles = AXI_RESET_CYCLES);
    axi_align();
    axi_aresetn = 1'b0;
    repeat (cycles) axi_tick();
    axi_aresetn = 1'b1;
    shadow_reset();
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_LOCKED | STATUS_READY, STATUS_LOCKED | STATUS_READY, 400, "lock and core ready");
  endtask

  // The forwarded core clock must run at the reference times fbdiv / refdiv
  task automatic check_core_period();
    realtime first;
    real period;
    real want;
    int fbdiv;
    int refdiv;
    fbdiv = (shadow_pll_config[7:0] == 0) ? 1 : int'(shadow_pll_config[7:0]);
    refdiv = (shadow_pll_config[11:8] == 0) ? 1 : int'(shadow_pll_config[11:8]);
    want = ref_period_ns * refdiv / fbdiv;
    @(posedge synd_clk);
    first = $realtime;
    repeat (16) @(posedge synd_clk);
    period = ($realtime - first) / 16.0;
    if (period < 0.99 * want || period > 1.01 * want)
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns from PLL_CONFIG %h", period, want,
                     shadow_pll_config));
  endtask

  // Both resets from power-up, the core reset held 16 cycles after lock
  task automatic start_up();
    phase = "start-up";
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES + 4) axi_tick();
    axi_aresetn = 1'b1;
    shadow_reset();
    monitors_on = 1;
    repeat (4) axi_tick();
    wait_status(STATUS_LOCKED, STATUS_LOCKED, 2000, "PLL lock");
    synd_align();
    repeat (CORE_RESET_CYCLES) synd_tick();
    rst_n = 1'b1;
    wait_core_ready();
    check_core_period();
    checks_on = 1;
  endtask

  // Runs
  string test_name = "";

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    rng_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 1;
    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "BENCH FAIL no +test given");
    if (test_name == "never_lock") core_pll_model_pkg::hold_unlocked = 1;
    else core_pll_model_pkg::hold_unlocked = 0;
    shadow_reset();
    $display("test %s, seed %0d, ref_clk %0.3f ns, LANES %0d", test_name, seed, ref_period_ns, LANES);

    case (test_name)
      "workload": run_workload();
      "bound": run_bound();
      "basic": run_basic();
      "cases": run_cases();
      "unbalanced": run_unbalanced();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "lock_loss": run_lock_loss();
      "never_lock": run_never_lock();
      "cdc_resets": run_cdc_resets();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    synd_align();
    $display("%0d frames (%0d beats) compared with the model, %0d beats in all", frames_compared, beats_compared,
             corr_beats_total);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures != 0) $fatal(1, "BENCH FAIL %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end

  // One iteration timed from three windows at limits 1, 2 and 3, the longer
  // of the two differences, against the bound of 450 cycles at 64 lanes
  task automatic run_timed_case(input string name);
    longint latency [3];
    longint iteration_cycles;
    int bound;
    load_case(name);
    start_up();
    load_all();
    if (window_count < 4 || window_limit[0] != 1 || window_limit[1] != 2 || window_limit[2] != 3)
      fail($sformatf("case %s must begin with three windows at limits 1, 2 and 3", name));
    phase = "timed windows";
    for (int w = 0; w < 3; w++) timed_decode(w, latency[w]);
    iteration_cycles = latency[1] - latency[0];
    if (latency[2] - latency[1] > iteration_cycles) iteration_cycles = latency[2] - latency[1];
    phase = "sustained windows";
    for (int w = 3; w < window_count; w++) decode(w);
    drain();
    bound = 450 * 64 / LANES;
    $display("case %s: latencies %0d %0d %0d cycles", name, latency[0], latency[1], latency[2]);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE lanes %0d", LANES);
    if (iteration_cycles > bound)
      fail($sformatf("case %s: an iteration takes %0d cycles, above the bound of %0d", name, iteration_cycles,
                     bound));
  endtask

  task automatic run_workload();
    run_timed_case("full");
  endtask

  // The hardest window that the bound covers
  task automatic run_bound();
    run_timed_case("bound");
  endtask

  // Registers, error responses and STATUS, then case small with random stalls
  task automatic run_basic();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit done;
    bit read_done;
    longint start_cycle;
    int map_index;
    logic [16:0] unlisted [9];
    load_case("small");
    start_up();

    phase = "reset values";
    check_settings();
    wait_status('1, STATUS_LOCKED | STATUS_READY, 1, "STATUS after start-up");

    phase = "register writes";
    reg_write(A_COLUMNS, 32'h0000_0040, 4'b0010);
    reg_check(A_COLUMNS, 32'h80);
    reg_write(A_COLUMNS, 32'h0000_0023, 4'b0001);
    reg_check(A_COLUMNS, 32'h23);
    reg_write(A_COLUMNS, 32'h0000_0100, 4'b0010);
    reg_check(A_COLUMNS, 32'h123);
    reg_write(A_ITER_LIMIT, 32'hABCD_EF07, 4'b0000);
    reg_check(A_ITER_LIMIT, 32'h14);
    reg_write(A_ITER_LIMIT, 32'h0000_3300, 4'b1110);
    reg_check(A_ITER_LIMIT, 32'h14);
    reg_write(A_ITER_LIMIT, 32'h0000_0000);
    reg_check(A_ITER_LIMIT, 32'h1);
    reg_write(A_ITER_LIMIT, 32'h0000_00FF);
    reg_check(A_ITER_LIMIT, 32'hFF);
    reg_write(A_ITER_LIMIT | 17'h2, 32'h0000_0009);
    reg_check(A_ITER_LIMIT | 17'h1, 32'h9);
    reg_write(A_COLUMNS, 0);
    reg_check(A_COLUMNS, 32'h1);
    reg_write(A_COLUMNS, 385);
    reg_check(A_COLUMNS, 32'd384);
    reg_write(A_COLUMNS, 32'h1FF);
    reg_check(A_COLUMNS, 32'd384);
    reg_write(A_COLUMNS, 384);
    reg_check(A_COLUMNS, 32'd384);
    reg_write(A_COLUMNS, 1);
    reg_check(A_COLUMNS, 32'd1);
    reg_write(A_LAYER_ORDER + 4 * 5, 32'h1F1F_1F1F, 4'b0001);
    reg_check(A_LAYER_ORDER + 4 * 5, 32'h1F);
    reg_write(A_LAYER_ORDER + 4 * 23, 32'h0000_0117, 4'b0011);
    reg_check(A_LAYER_ORDER + 4 * 23, 32'h17);
    reg_write(A_CONTROL, 32'hFFFF_FFFE);
    reg_check(A_CONTROL, 32'h0);
    check_settings();

    // A read and a write of one register offered in the same cycle
    phase = "read beside a write";
    reg_write(A_ITER_LIMIT, 32'h5);
    fork
      axi_write(A_ITER_LIMIT, 32'h6, 4'hF, resp, done);
      axi_read(A_ITER_LIMIT, data, read_resp, read_done);
    join
    if (!done || resp !== OKAY || !read_done || read_resp !== OKAY) fail("read beside a write did not complete");
    else if (ar_accept_cycle <= aw_accept_cycle && data !== 32'h5)
      fail($sformatf("read accepted with or before a write of ITER_LIMIT returned %h, expected 5", data));
    else if (ar_accept_cycle > b_taken_cycle && data !== 32'h6)
      fail($sformatf("read accepted after a write of ITER_LIMIT returned %h, expected 6", data));
    shadow_write(A_ITER_LIMIT, 32'h6, 4'hF);
    reg_check(A_ITER_LIMIT, 32'h6);

    phase = "held responses";
    held_transfers();
    reg_check(A_ITER_LIMIT, 32'h7);

    // Unlisted writes bypass the load FIFO, so nothing may slow them down
    phase = "write every cycle";
    axi_align();
    start_cycle = axi_cycle;
    repeat (24) aperture_write(17'h00014, 32'h0, EXPECT_SLVERR, 4'hF, resp);
    if (axi_cycle - start_cycle > 24 + 8)
      fail($sformatf("24 writes with bready high took %0d cycles", axi_cycle - start_cycle));

    phase = "error responses";
    error_read_check(A_COLUMN_MAP);
    error_read_check(A_COLUMN_MAP + 4 * 383);
    error_read_check(A_SLICES + 17'h0024);
    error_read_check(A_SLICES + 17'h2000 * 5 + 17'h1400);
    unlisted = '{17'h00014, 17'h0007C, 17'h000E0, 17'h00FFC, 17'h01600, 17'h10028, 17'h11404, 17'h1C000, 17'h1FFFC};
    foreach (unlisted[i]) begin
      error_read_check(unlisted[i]);
      aperture_write(unlisted[i], rand32(), EXPECT_SLVERR, 4'hF, resp);
    end
    aperture_write(A_COLUMN_MAP, 32'h5, EXPECT_SLVERR, 4'b0111, resp);

    phase = "STATUS in core reset";
    synd_align();
    rst_n = 1'b0;
    repeat (60) synd_tick();
    wait_status(STATUS_LOCKED | STATUS_READY, STATUS_LOCKED, 1, "core not ready in reset");
    aperture_write(A_COLUMN_MAP, 32'h0, EXPECT_SLVERR, 4'hF, resp);
    reg_write(A_LAYER_ORDER, 32'h3);
    synd_align();
    rst_n = 1'b1;
    abandon_frames();
    wait_core_ready();
    check_settings();
    clear_settings();

    phase = "load with stalls";
    axi_stall = 1;
    synd_stall = 1;
    corr_mode = CORR_RANDOM;
    load_all();
    check_settings();

    // Partial strobes and unlisted addresses must not reach the memories.
    // Each of these would change the decode if it were applied.
    phase = "dropped writes";
    map_index = -1;
    foreach (aperture_writes[i])
      if (map_index < 0 && addr_kind(load_mem[aperture_writes[i]][48:32]) == ADDR_APERTURE &&
          load_mem[aperture_writes[i]][48:32] < A_SLICES)
        map_index = aperture_writes[i];
    if (map_index >= 0) begin
      aperture_write(load_mem[map_index][48:32], load_mem[map_index][31:0] ^ 32'h1, EXPECT_SLVERR, 4'b1110, resp);
      aperture_write(load_mem[map_index][48:32], load_mem[map_index][31:0] ^ 32'h3, EXPECT_SLVERR, 4'b0001, resp);
    end
    aperture_write(A_SLICES + 17'h0028, 32'hFFFF_FFFF, EXPECT_SLVERR, 4'hF, resp);
    aperture_write(A_SLICES + 17'h1404, 32'h0000_0000, EXPECT_SLVERR, 4'hF, resp);
    aperture_write(A_SLICES + 17'h2000 * 6 + 17'h1400, 32'h0000_0000, EXPECT_SLVERR, 4'hF, resp);

    decode_all();

    // A memory write waits behind a stalled readout, so it shows as pending
    phase = "STATUS pending";
    if (map_index >= 0 && window_count > 0) begin
      use_limit(window_limit[0]);
      corr_hold = 1;
      send_window(0);
      push_frame(0, 1, 0);
      wait (corr_valid === 1'b1);
      // Enough writes to fill the load FIFO, whose responses then wait
      fork
        for (int i = 0; i < 40 && i < aperture_writes.size(); i++) load_entry(aperture_writes[i]);
        begin
          repeat (100) axi_tick();
          wait_status(STATUS_PENDING, STATUS_PENDING, 1, "pending loads behind a stalled readout");
          corr_hold = 0;
        end
      join
      drain();
      wait_status(STATUS_PENDING, 0, 50, "the pending loads to drain");
    end
    axi_stall = 0;
    synd_stall = 0;
    corr_mode = CORR_STEADY;
    check_settings();
  endtask

  // Each case after a core reset and a reload
  task automatic run_cases();
    string names [10];
    names = '{"limit1", "flip", "clip", "recur", "empty", "ahead", "counts", "overtake", "heavy", "shuffle"};
    foreach (names[i]) begin
      load_case(names[i]);
      if (i == 0) start_up();
      else begin
        phase = {"core reset before ", names[i]};
        core_reset_pulse();
        wait_core_ready();
      end
      clear_settings();
      load_all();
      check_settings();
      decode_all();
    end
  endtask

  task automatic run_unbalanced();
    load_case("unbalanced");
    start_up();
    load_all();
    decode_all();
  endtask

  // rst_n alone during an iteration, a readout and a load
  task automatic run_core_reset();
    longint latency;
    longint reset_at;
    int slow;
    int next;
    int beats_before;
    int sent;
    int saw_slverr;
    int trigger;
    logic [1:0] resp;
    load_case("small");
    start_up();
    load_all();
    slow = slowest_window();
    next = (slow + 1) % window_count;

    phase = "core reset during an iteration";
    timed_decode(slow, latency);
    use_limit(window_limit[slow]);
    send_window(slow);
    beats_before = corr_beats_total;
    reset_at = last_synd_cycle + latency * 3 / 4;
    while (core_cycle < reset_at) synd_tick();
    if (corr_beats_total != beats_before) fail("core reset came after the readout had started");
    $display("core reset %0d cycles after the last syndrome beat of window %0d (latency %0d)",
             core_cycle - last_synd_cycle, slow, latency);
    core_reset_pulse();
    fork
      send_window(next);
      reg_write(A_ITER_LIMIT, window_limit[next]);
    join
    push_frame(next, 1, 0);
    drain();
    check_settings();

    phase = "core reset during a readout";
    use_limit(window_limit[slow]);
    send_window(slow);
    push_frame(slow, 1, 0);
    beats_before = corr_beats_total;
    wait (corr_beats_total >= beats_before + 3);
    corr_hold = 1;
    repeat (10) synd_tick();
    if (frames_done != frames_pushed - 1 || frame_beat == 0) fail("core reset did not meet a readout");
    core_reset_pulse();
    corr_hold = 0;
    decode(next);
    drain();

    // Memory words are rewritten with their own values, so lost writes do
    // no harm. Afterwards the rewrite starts again from the first aperture
    // write to avoid a prior row assembled from two halves.
    phase = "core reset during a load";
    sent = 0;
    saw_slverr = 0;
    trigger = (aperture_writes.size() < 50) ? aperture_writes.size() / 2 : 25;
    fork
      begin
        while (sent < 60 && sent < aperture_writes.size()) begin
          aperture_write(load_mem[aperture_writes[sent]][48:32], load_mem[aperture_writes[sent]][31:0],
                         (rst_n === 1'b1 && sent < trigger) ? EXPECT_OKAY : EXPECT_EITHER, 4'hF, resp);
          if (resp === SLVERR) saw_slverr++;
          sent++;
          if (saw_slverr > 0) break;
        end
      end
      begin
        wait (sent >= trigger);
        core_reset_pulse();
      end
    join
    if (saw_slverr == 0) fail("no aperture write got SLVERR during the core reset");
    wait_core_ready();
    for (int i = 0; i < sent; i++) load_entry(aperture_writes[i]);
    check_settings();
    decode_all();
  endtask

  // axi_aresetn alone during an iteration and a readout
  task automatic run_axi_reset();
    longint latency;
    longint reset_at;
    longint cycles_before;
    int slow;
    int other;
    int beats_before;
    logic [31:0] status;
    load_case("small");
    start_up();
    load_all();
    slow = slowest_window();
    other = (slow + 1) % window_count;

    phase = "AXI reset during an iteration";
    timed_decode(slow, latency);
    use_limit(window_limit[slow]);
    send_window(slow);
    push_frame(slow, 1, 0);
    beats_before = corr_beats_total;
    reset_at = last_synd_cycle + latency * 3 / 4;
    while (core_cycle < reset_at) synd_tick();
    if (corr_beats_total != beats_before) fail("AXI reset came after the readout had started");
    cycles_before = core_cycle;
    axi_reset_pulse();
    if (core_cycle - cycles_before < AXI_RESET_CYCLES) fail("core clock stopped during the AXI reset");

    // The configuration did not change, so the PLL must not relock
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[0]) fail("PLL unlocked after an AXI reset that kept its configuration");
    end
    drain();
    check_settings();

    // With enable back at 0 no window may start
    phase = "enable cleared by the AXI reset";
    send_window(other);
    beats_before = corr_beats_total;
    repeat (latency * 2 + 500) synd_tick();
    if (corr_beats_total != beats_before || corr_valid === 1'b1) fail("a window started with enable at 0");
    push_frame(other, 1, 0);
    restore_settings(window_limit[other]);
    drain();
    check_settings();

    phase = "AXI reset during a readout";
    use_limit(window_limit[slow]);
    send_window(slow);
    push_frame(slow, 1, 0);
    beats_before = corr_beats_total;
    wait (corr_beats_total >= beats_before + 3);
    corr_hold = 1;
    repeat (10) synd_tick();
    axi_reset_pulse();
    repeat (10) axi_tick();
    corr_hold = 0;
    drain();
    read_status(status);
    if (!status[0]) fail("PLL unlocked after the AXI reset");
    check_settings();
    restore_settings(window_limit[other]);
    check_settings();
    decode(other);
    drain();
  endtask

  // Random inputs, then both resets together at their minimum length
  task automatic random_inputs(input int cycles);
    random_phase = 1;
    checks_on = 0;
    corr_mode = CORR_NOISE;
    fork
      repeat (cycles) begin
        logic [16:0] addr;
        axi_tick();
        addr = rand32();
        // Keep the PLL configuration, so the core clock keeps its period
        if ({addr[16:2], 2'b00} == A_PLL_CONFIG) addr[2] = 1'b1;
        s_axi_awvalid = rand_below(2);
        s_axi_awaddr = addr;
        s_axi_wvalid = rand_below(2);
        s_axi_wdata = rand32();
        s_axi_wstrb = rand32();
        s_axi_bready = rand_below(2);
        s_axi_arvalid = rand_below(2);
        s_axi_araddr = rand32();
        s_axi_rready = rand_below(2);
        if (rand_below(8) == 0) axi_aresetn = !axi_aresetn;
        if (rand_below(8) == 0) rst_n = !rst_n;
        scan_en = rand_below(2);
        scan_in = rand32();
      end
      repeat (cycles * 2) begin
        synd_tick();
        synd_valid = rand_below(2);
        synd_data = {rand32(), rand32()};
        synd_last = rand_below(8) == 0;
      end
    join
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    synd_valid = 1'b0;
    synd_last = 1'b0;
    corr_mode = CORR_STEADY;
  endtask

  task automatic both_resets();
    axi_align();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        repeat (AXI_RESET_CYCLES) axi_tick();
        axi_aresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) synd_tick();
        rst_n = 1'b1;
      end
    join
    // A scan shift can leave any state behind, so the handshake monitors
    // resume only once both resets have been applied in functional mode.
    random_phase = 0;
    shadow_reset();
    abandon_frames();
  endtask

  task automatic run_both_resets();
    load_case("small");
    phase = "random start";
    random_inputs(400 + rand_below(400));
    monitors_on = 1;
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("both resets, round %0d", round);
      both_resets();
      wait_core_ready();
      check_settings();
      if (round < 2) begin
        phase = "random inputs between resets";
        random_inputs(50 + rand_below(300));
      end
    end
    checks_on = 1;
    load_all();
    check_settings();
    decode_all();
  endtask

  // Twenty drained aperture writes, a loss of lock, then twelve more
  task automatic run_lock_loss();
    int count;
    int tail;
    logic [1:0] resp;
    load_case("small");
    start_up();
    count = aperture_writes.size();
    if (count < 40) fail("case small has too few aperture writes for lock_loss");
    tail = count - 32;
    phase = "load before the lock loss";
    for (int i = 0; i < tail; i++) load_entry(aperture_writes[i]);
    wait_status(STATUS_PENDING, 0, 100, "the load to drain");
    core_reset_pulse();
    wait_core_ready();
    for (int i = tail; i < tail + 20; i++) load_entry(aperture_writes[i]);
    wait_status(STATUS_PENDING, 0, 100, "20 writes to drain");

    phase = "lock loss";
    core_pll_model_pkg::hold_unlocked = 1;
    wait_status(STATUS_LOCKED | STATUS_READY, 0, 100, "lock loss");
    reg_write(A_LAYER_ORDER, shadow_layer_order[0]);
    aperture_write(load_mem[aperture_writes[tail + 20]][48:32], load_mem[aperture_writes[tail + 20]][31:0],
                   EXPECT_SLVERR, 4'hF, resp);
    repeat (200) axi_tick();
    core_pll_model_pkg::hold_unlocked = 0;
    abandon_frames();
    wait_core_ready();

    phase = "load after the lock loss";
    for (int i = tail + 20; i < count; i++) load_entry(aperture_writes[i]);
    load_settings();
    check_settings();
    decode_all();
  endtask

  // The PLL held unlocked from power-up
  task automatic run_never_lock();
    logic [1:0] resp;
    realtime start;
    load_case("small");
    phase = "never locked";
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES + 4) axi_tick();
    axi_aresetn = 1'b1;
    monitors_on = 1;
    repeat (400) axi_tick();
    wait_status(STATUS_LOCKED | STATUS_READY, 0, 1, "no lock while held");
    if (aperture_writes.size() < 17) fail("case small has too few aperture writes for never_lock");
    for (int i = 0; i < 17 && i < aperture_writes.size(); i++) begin
      start = $realtime;
      aperture_write(load_mem[aperture_writes[i]][48:32], load_mem[aperture_writes[i]][31:0], EXPECT_SLVERR,
                     4'hF, resp);
      if ($realtime - start > 16 * AXI_PERIOD_NS) fail("aperture write in reset did not complete at once");
    end
    // Same 1.35 GHz from another divider pair, so the PLL relocks
    reg_write(A_PLL_CONFIG, 32'h436);
    reg_check(A_PLL_CONFIG, 32'h436);
    core_pll_model_pkg::hold_unlocked = 0;
    wait_status(STATUS_LOCKED, STATUS_LOCKED, 2000, "PLL lock after release");
    synd_align();
    repeat (CORE_RESET_CYCLES) synd_tick();
    rst_n = 1'b1;
    wait_core_ready();
    check_core_period();
    checks_on = 1;
    load_all();
    check_settings();
    decode_all();

    // An AXI reset restores the 27 / 2 configuration, which makes the PLL relock
    phase = "AXI reset after a configuration change";
    axi_reset_pulse();
    wait_status(STATUS_LOCKED, 0, 100, "the relock to start");
    wait_core_ready();
    check_settings();

  endtask

  // Each reset alone at successive cycles of an aperture write burst
  task automatic burst_with_reset(input bit core_side, input int offset);
    int sent;
    bit stop;
    logic [1:0] resp;
    bit done;
    logic [16:0] addr;
    sent = 0;
    stop = 0;
    axi_align();
    fork
      begin
        while (!stop && sent < aperture_writes.size()) begin
          addr = load_mem[aperture_writes[sent]][48:32];
          axi_write(addr, load_mem[aperture_writes[sent]][31:0], 4'hF, resp, done);
          if (done && resp !== OKAY && resp !== SLVERR) fail($sformatf("write %h: response %b", addr, resp));
          sent++;
        end
      end
      begin
        repeat (offset) axi_tick();
        if (core_side) begin
          rst_n = 1'b0;
          stop = 1;
          repeat (CORE_RESET_CYCLES) synd_tick();
          rst_n = 1'b1;
          abandon_frames();
        end else begin
          axi_aresetn = 1'b0;
          stop = 1;
          repeat (AXI_RESET_CYCLES) axi_tick();
          axi_aresetn = 1'b1;
          shadow_reset();
        end
      end
    join
  endtask

  task automatic run_cdc_resets();
    int quick;
    load_case("small");
    quick = quickest_window();
    start_up();
    load_all();
    wait_status(STATUS_PENDING, 0, 100, "the load to drain");
    for (int offset = 0; offset < 16; offset++) begin
      phase = $sformatf("core reset at burst cycle %0d", offset);
      burst_with_reset(1, offset);
      wait_core_ready();
      check_settings();
      phase = $sformatf("AXI reset at burst cycle %0d", offset);
      burst_with_reset(0, offset);
      wait_core_ready();
      check_settings();
      restore_settings(window_limit[quick]);
      check_settings();
      decode(quick);
      drain();
    end
    phase = "reload";
    core_reset_pulse();
    wait_core_ready();
    load_all();
    check_settings();
    decode_all();
  endtask

  // Back-to-back windows against long corr_ready stalls, then misframed windows
  task automatic run_stalls();
    int short_window;
    int source;
    bit zero_tail;
    load_case("small");
    start_up();
    load_all();

    // The windows of case small change their limit from one to the next,
    // so the quickest one is sent four times in a row to fill the buffer.
    // Memory words are rewritten with their own values meanwhile, so windows
    // also wait for loads.
    phase = "windows against stalls";
    corr_mode = CORR_BURSTS;
    source = quickest_window();
    for (int w = 0; w < window_count; w++)
      if (w == source) begin
        use_limit(window_limit[w]);
        fork
          repeat (4) decode(w);
          for (int i = 0; i < 200 && i < aperture_writes.size(); i++) load_entry(aperture_writes[i]);
        join
      end else decode(w);
    drain();
    corr_mode = CORR_STEADY;
    if (synd_stall_seen == 0) fail("synd_ready never fell while corr_ready was low");

    // A 20-beat frame is checked against case small's result for a window
    // whose rows from 20 on are zero. Without one the model would be needed,
    // so only the frame length and the windows after it would be checked.
    phase = "short frame";
    short_window = -1;
    for (int w = 0; w < window_count && short_window < 0; w++) begin
      zero_tail = 1;
      for (int r = 20; r < window_synd_beats[w]; r++)
        if (synd_mem[window_synd_start[w] + r][63:0] != 0) zero_tail = 0;
      if (zero_tail) short_window = w;
    end
    source = (short_window < 0) ? 0 : short_window;
    use_limit(window_limit[source]);
    for (int r = 0; r < 20; r++) send_beat(synd_row(source, r), r == 19);
    if (short_window < 0) begin
      push_frame(-1, 0, shadow_columns);
      $display("short frame: no window of case small has zero rows from 20 on, frame length checked only");
    end else push_frame(short_window, 1, 0);
    if (window_count > 1) decode(1);

    // Beats after the 24th are dropped, so a window sent with three more
    // beats of noise must decode as itself
    phase = "long frame";
    source = slowest_window();
    use_limit(window_limit[source]);
    for (int r = 0; r < 24; r++) send_beat(synd_row(source, r), 0);
    for (int r = 0; r < 3; r++) send_beat({rand32(), rand32()}, r == 2);
    push_frame(source, 1, 0);
    decode_all();
  endtask

endmodule
