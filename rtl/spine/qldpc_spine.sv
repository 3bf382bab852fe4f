// Spine of the top level: syndrome buffer, sequencer, merge network and readout
module qldpc_spine
  import qldpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                synd_valid,
  output logic                                synd_ready,
  input  logic [63:0]                         synd_data,
  input  logic                                synd_last,

  output logic                                corr_valid,
  input  logic                                corr_ready,
  output logic [63:0]                         corr_data,
  output logic                                corr_last,
  output logic                                corr_converged,
  output logic [7:0]                          corr_iterations,

  input  logic                                cfg_valid,
  input  logic                                cfg_enable,
  input  logic [7:0]                          cfg_iter_limit,
  input  logic [8:0]                          cfg_columns,
  input  logic [LAYERS*POS_BITS-1:0]          cfg_layer_order,
  input  logic                                cmap_write,
  input  logic [CMAP_ADDR_BITS-1:0]           cmap_address,
  input  logic [2:0]                          cmap_data,
  output logic                                mem_hold,
  input  logic                                ld_idle,

  input  logic [SLICES-1:0]                   lmin_valid,
  output logic [SLICES-1:0]                   lmin_ready,
  input  logic [SLICES*LANES*LMIN_BITS-1:0]   lmin_data,
  input  logic [SLICES*TAG_BITS-1:0]          lmin_tag,
  output logic [SLICES-1:0]                   gmin_valid,
  output logic [SLICES*LANES*GMIN_BITS-1:0]   gmin_data,
  output logic [SLICES*TAG_BITS-1:0]          gmin_tag,
  output logic [SLICES-1:0]                   ctl_start,
  output logic [SLICES-1:0]                   ctl_stop,
  input  logic [SLICES-1:0]                   sts_iter_done,
  input  logic [SLICES-1:0]                   sts_flip,
  input  logic [SLICES-1:0]                   sts_stop_ack,
  output logic [SLICES-1:0]                   hd_req,
  output logic [SLICES*6-1:0]                 hd_col,
  input  logic [SLICES-1:0]                   hd_valid,
  input  logic [SLICES*LANES-1:0]             hd_data
);

  logic                       window_full;
  logic                       window_release;
  logic [POS_BITS-1:0]        window_rows;
  logic [POS_BITS-1:0]        syndrome_index;
  logic [LANES-1:0]           syndrome_row;
  logic                       epoch;
  logic                       hold;
  logic                       clear;
  logic [LAYERS*POS_BITS-1:0] layer_order;
  logic                       layer_done;
  logic                       layer_satisfied;
  logic                       readout_start;
  logic                       readout_done;
  logic [8:0]                 columns;
  logic                       converged;
  logic [7:0]                 iterations;

  qldpc_spine_syndrome u_syndrome (
    .clk            (clk),
    .rst            (rst),
    .synd_valid     (synd_valid),
    .synd_ready     (synd_ready),
    .synd_data      (synd_data),
    .synd_last      (synd_last),
    .window_full    (window_full),
    .window_release (window_release),
    .window_rows    (window_rows),
    .read_index     (syndrome_index),
    .read_row       (syndrome_row)
  );

  qldpc_spine_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_columns     (cfg_columns),
    .cfg_layer_order (cfg_layer_order),
    .mem_hold        (mem_hold),
    .ld_idle         (ld_idle),
    .window_full     (window_full),
    .window_release  (window_release),
    .epoch           (epoch),
    .hold            (hold),
    .clear           (clear),
    .layer_order     (layer_order),
    .layer_done      (layer_done),
    .layer_satisfied (layer_satisfied),
    .ctl_start       (ctl_start),
    .ctl_stop        (ctl_stop),
    .sts_iter_done   (sts_iter_done),
    .sts_flip        (sts_flip),
    .sts_stop_ack    (sts_stop_ack),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .columns         (columns),
    .converged       (converged),
    .iterations      (iterations)
  );

  qldpc_spine_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .hold            (hold),
    .clear           (clear),
    .layer_order     (layer_order),
    .layer_done      (layer_done),
    .layer_satisfied (layer_satisfied),
    .syndrome_rows   (window_rows),
    .syndrome_index  (syndrome_index),
    .syndrome_row    (syndrome_row),
    .lmin_valid      (lmin_valid),
    .lmin_ready      (lmin_ready),
    .lmin_data       (lmin_data),
    .lmin_tag        (lmin_tag),
    .gmin_valid      (gmin_valid),
    .gmin_data       (gmin_data),
    .gmin_tag        (gmin_tag)
  );

  qldpc_spine_readout u_readout (
    .clk             (clk),
    .rst             (rst),
    .cmap_write      (cmap_write),
    .cmap_address    (cmap_address),
    .cmap_data       (cmap_data),
    .start           (readout_start),
    .done            (readout_done),
    .columns         (columns),
    .converged       (converged),
    .iterations      (iterations),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .hd_valid        (hd_valid),
    .hd_data         (hd_data),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_data       (corr_data),
    .corr_last       (corr_last),
    .corr_converged  (corr_converged),
    .corr_iterations (corr_iterations)
  );

endmodule
