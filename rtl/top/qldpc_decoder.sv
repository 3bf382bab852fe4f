// QLDPC syndrome decoder, top level
module qldpc_decoder
  import qldpc_pkg::*;
(
  input  logic                     ref_clk,
  input  logic                     axi_aclk,
  input  logic                     test_clk,
  input  logic                     rst_n,
  input  logic                     axi_aresetn,

  output logic                     synd_clk,
  input  logic                     synd_valid,
  output logic                     synd_ready,
  input  logic [63:0]              synd_data,
  input  logic                     synd_last,

  output logic                     corr_clk,
  output logic                     corr_valid,
  input  logic                     corr_ready,
  output logic [63:0]              corr_data,
  output logic                     corr_last,
  output logic                     corr_converged,
  output logic [7:0]               corr_iterations,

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

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int LOAD_WORD_BITS = 48;

  // Clocks and resets
  logic              pll_clk;
  logic              pll_locked;
  logic [7:0]        pll_fbdiv;
  logic [3:0]        pll_refdiv;
  logic              core_clk;
  logic              core_rst;
  logic [SLICES-1:0] slice_rst;
  logic              axi_rst;

  core_pll u_pll (
    .ref_clk    (ref_clk),
    .cfg_fbdiv  (pll_fbdiv),
    .cfg_refdiv (pll_refdiv),
    .clk_out    (pll_clk),
    .locked     (pll_locked)
  );

  qldpc_clocking u_clocking (
    .pll_clk     (pll_clk),
    .pll_locked  (pll_locked),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .core_clk    (core_clk),
    .synd_clk    (synd_clk),
    .corr_clk    (corr_clk),
    .core_rst    (core_rst),
    .slice_rst   (slice_rst),
    .axi_rst     (axi_rst)
  );

  // AXI registers and the load FIFO
  logic                      load_hold;
  logic                      load_push;
  logic [LOAD_WORD_BITS-1:0] load_word;
  logic                      load_open;
  logic                      load_full;
  logic                      load_pending;
  logic                      fifo_open;
  logic                      fifo_valid;
  logic [LOAD_WORD_BITS-1:0] fifo_word;
  logic                      fifo_take;

  qldpc_axi #(
    .WORD_BITS (LOAD_WORD_BITS)
  ) u_axi (
    .clk           (axi_aclk),
    .rst           (axi_rst),
    .test_mode     (test_mode),
    .pll_locked    (pll_locked),
    .core_rst      (core_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pll_fbdiv     (pll_fbdiv),
    .pll_refdiv    (pll_refdiv),
    .load_hold     (load_hold),
    .load_push     (load_push),
    .load_word     (load_word),
    .load_open     (load_open),
    .load_full     (load_full),
    .load_pending  (load_pending)
  );

  qldpc_load_fifo #(
    .WORD_BITS (LOAD_WORD_BITS)
  ) u_load_fifo (
    .scan_en    (scan_en),
    .wr_clk     (axi_aclk),
    .wr_rst     (axi_rst),
    .wr_hold    (load_hold),
    .wr_push    (load_push),
    .wr_word    (load_word),
    .wr_open    (load_open),
    .wr_full    (load_full),
    .wr_pending (load_pending),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_take    (fifo_take),
    .rd_open    (fifo_open),
    .rd_valid   (fifo_valid),
    .rd_word    (fifo_word)
  );

  // Load path
  logic                               cfg_valid;
  logic                               cfg_enable;
  logic [7:0]                         cfg_iter_limit;
  logic [8:0]                         cfg_columns;
  logic [LAYERS*POS_BITS-1:0]         cfg_layer_order;
  logic                               cmap_write;
  logic [CMAP_ADDR_BITS-1:0]          cmap_address;
  logic [2:0]                         cmap_data;
  logic                               mem_hold;
  logic                               ld_idle;
  logic [SLICES-1:0]                  ld_valid;
  logic [SLICES*LD_ADDR_BITS-1:0]     ld_addr;
  logic [SLICES*32-1:0]               ld_data;

  qldpc_load_path #(
    .WORD_BITS (LOAD_WORD_BITS)
  ) u_load_path (
    .clk             (core_clk),
    .rst             (core_rst),
    .fifo_open       (fifo_open),
    .fifo_valid      (fifo_valid),
    .fifo_word       (fifo_word),
    .fifo_take       (fifo_take),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_columns     (cfg_columns),
    .cfg_layer_order (cfg_layer_order),
    .cmap_write      (cmap_write),
    .cmap_address    (cmap_address),
    .cmap_data       (cmap_data),
    .mem_hold        (mem_hold),
    .ld_idle         (ld_idle),
    .ld_valid        (ld_valid),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data)
  );

  // Spine
  logic [SLICES-1:0]                  lmin_valid;
  logic [SLICES-1:0]                  lmin_ready;
  logic [SLICES*LANES*LMIN_BITS-1:0]  lmin_data;
  logic [SLICES*TAG_BITS-1:0]         lmin_tag;
  logic [SLICES-1:0]                  gmin_valid;
  logic [SLICES*LANES*GMIN_BITS-1:0]  gmin_data;
  logic [SLICES*TAG_BITS-1:0]         gmin_tag;
  logic [SLICES-1:0]                  ctl_start;
  logic [SLICES-1:0]                  ctl_stop;
  logic [SLICES-1:0]                  sts_iter_done;
  logic [SLICES-1:0]                  sts_flip;
  logic [SLICES-1:0]                  sts_stop_ack;
  logic [SLICES-1:0]                  hd_req;
  logic [SLICES*6-1:0]                hd_col;
  logic [SLICES-1:0]                  hd_valid;
  logic [SLICES*LANES-1:0]            hd_data;

  qldpc_spine u_spine (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .synd_valid      (synd_valid),
    .synd_ready      (synd_ready),
    .synd_data       (synd_data),
    .synd_last       (synd_last),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_data       (corr_data),
    .corr_last       (corr_last),
    .corr_converged  (corr_converged),
    .corr_iterations (corr_iterations),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_columns     (cfg_columns),
    .cfg_layer_order (cfg_layer_order),
    .cmap_write      (cmap_write),
    .cmap_address    (cmap_address),
    .cmap_data       (cmap_data),
    .mem_hold        (mem_hold),
    .ld_idle         (ld_idle),
    .lmin_valid      (lmin_valid),
    .lmin_ready      (lmin_ready),
    .lmin_data       (lmin_data),
    .lmin_tag        (lmin_tag),
    .gmin_valid      (gmin_valid),
    .gmin_data       (gmin_data),
    .gmin_tag        (gmin_tag),
    .ctl_start       (ctl_start),
    .ctl_stop        (ctl_stop),
    .sts_iter_done   (sts_iter_done),
    .sts_flip        (sts_flip),
    .sts_stop_ack    (sts_stop_ack),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .hd_valid        (hd_valid),
    .hd_data         (hd_data)
  );

  // Slices
  // Scan chains are stitched through the slices in the layout, so the RTL
  // ties the slice chain inputs low and leaves the top's chains open.
  logic [SLICES*SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  qldpc_slice u_slice0 (
    .clk           (core_clk),
    .rst           (slice_rst[0]),
    .slice_id      (3'd0),
    .lmin_valid    (lmin_valid[0]),
    .lmin_ready    (lmin_ready[0]),
    .lmin_data     (lmin_data[0*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[0*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[0]),
    .gmin_data     (gmin_data[0*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[0*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[0]),
    .ld_addr       (ld_addr[0*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[0*32 +: 32]),
    .ctl_start     (ctl_start[0]),
    .ctl_stop      (ctl_stop[0]),
    .sts_iter_done (sts_iter_done[0]),
    .sts_flip      (sts_flip[0]),
    .sts_stop_ack  (sts_stop_ack[0]),
    .hd_req        (hd_req[0]),
    .hd_col        (hd_col[0*6 +: 6]),
    .hd_valid      (hd_valid[0]),
    .hd_data       (hd_data[0*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  qldpc_slice u_slice1 (
    .clk           (core_clk),
    .rst           (slice_rst[1]),
    .slice_id      (3'd1),
    .lmin_valid    (lmin_valid[1]),
    .lmin_ready    (lmin_ready[1]),
    .lmin_data     (lmin_data[1*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[1*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[1]),
    .gmin_data     (gmin_data[1*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[1*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[1]),
    .ld_addr       (ld_addr[1*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[1*32 +: 32]),
    .ctl_start     (ctl_start[1]),
    .ctl_stop      (ctl_stop[1]),
    .sts_iter_done (sts_iter_done[1]),
    .sts_flip      (sts_flip[1]),
    .sts_stop_ack  (sts_stop_ack[1]),
    .hd_req        (hd_req[1]),
    .hd_col        (hd_col[1*6 +: 6]),
    .hd_valid      (hd_valid[1]),
    .hd_data       (hd_data[1*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  qldpc_slice u_slice2 (
    .clk           (core_clk),
    .rst           (slice_rst[2]),
    .slice_id      (3'd2),
    .lmin_valid    (lmin_valid[2]),
    .lmin_ready    (lmin_ready[2]),
    .lmin_data     (lmin_data[2*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[2*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[2]),
    .gmin_data     (gmin_data[2*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[2*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[2]),
    .ld_addr       (ld_addr[2*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[2*32 +: 32]),
    .ctl_start     (ctl_start[2]),
    .ctl_stop      (ctl_stop[2]),
    .sts_iter_done (sts_iter_done[2]),
    .sts_flip      (sts_flip[2]),
    .sts_stop_ack  (sts_stop_ack[2]),
    .hd_req        (hd_req[2]),
    .hd_col        (hd_col[2*6 +: 6]),
    .hd_valid      (hd_valid[2]),
    .hd_data       (hd_data[2*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  qldpc_slice u_slice3 (
    .clk           (core_clk),
    .rst           (slice_rst[3]),
    .slice_id      (3'd3),
    .lmin_valid    (lmin_valid[3]),
    .lmin_ready    (lmin_ready[3]),
    .lmin_data     (lmin_data[3*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[3*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[3]),
    .gmin_data     (gmin_data[3*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[3*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[3]),
    .ld_addr       (ld_addr[3*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[3*32 +: 32]),
    .ctl_start     (ctl_start[3]),
    .ctl_stop      (ctl_stop[3]),
    .sts_iter_done (sts_iter_done[3]),
    .sts_flip      (sts_flip[3]),
    .sts_stop_ack  (sts_stop_ack[3]),
    .hd_req        (hd_req[3]),
    .hd_col        (hd_col[3*6 +: 6]),
    .hd_valid      (hd_valid[3]),
    .hd_data       (hd_data[3*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  qldpc_slice u_slice4 (
    .clk           (core_clk),
    .rst           (slice_rst[4]),
    .slice_id      (3'd4),
    .lmin_valid    (lmin_valid[4]),
    .lmin_ready    (lmin_ready[4]),
    .lmin_data     (lmin_data[4*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[4*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[4]),
    .gmin_data     (gmin_data[4*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[4*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[4]),
    .ld_addr       (ld_addr[4*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[4*32 +: 32]),
    .ctl_start     (ctl_start[4]),
    .ctl_stop      (ctl_stop[4]),
    .sts_iter_done (sts_iter_done[4]),
    .sts_flip      (sts_flip[4]),
    .sts_stop_ack  (sts_stop_ack[4]),
    .hd_req        (hd_req[4]),
    .hd_col        (hd_col[4*6 +: 6]),
    .hd_valid      (hd_valid[4]),
    .hd_data       (hd_data[4*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  qldpc_slice u_slice5 (
    .clk           (core_clk),
    .rst           (slice_rst[5]),
    .slice_id      (3'd5),
    .lmin_valid    (lmin_valid[5]),
    .lmin_ready    (lmin_ready[5]),
    .lmin_data     (lmin_data[5*LANES*LMIN_BITS +: LANES*LMIN_BITS]),
    .lmin_tag      (lmin_tag[5*TAG_BITS +: TAG_BITS]),
    .gmin_valid    (gmin_valid[5]),
    .gmin_data     (gmin_data[5*LANES*GMIN_BITS +: LANES*GMIN_BITS]),
    .gmin_tag      (gmin_tag[5*TAG_BITS +: TAG_BITS]),
    .ld_valid      (ld_valid[5]),
    .ld_addr       (ld_addr[5*LD_ADDR_BITS +: LD_ADDR_BITS]),
    .ld_data       (ld_data[5*32 +: 32]),
    .ctl_start     (ctl_start[5]),
    .ctl_stop      (ctl_stop[5]),
    .sts_iter_done (sts_iter_done[5]),
    .sts_flip      (sts_flip[5]),
    .sts_stop_ack  (sts_stop_ack[5]),
    .hd_req        (hd_req[5]),
    .hd_col        (hd_col[5*6 +: 6]),
    .hd_valid      (hd_valid[5]),
    .hd_data       (hd_data[5*LANES +: LANES]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (slice_scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^{scan_in, slice_scan_out};

endmodule
