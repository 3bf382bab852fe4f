`timescale 1ns/1ps

// Four-state reset check of the decoder's control outputs
module xcheck_tb;

  localparam real REF_PERIOD_NS = 10.0;
  localparam real AXI_PERIOD_NS = 1.4815;
  localparam real TEST_PERIOD_NS = 10.0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int LOCK_TIMEOUT_NS = 5000;

  // Clocks and ports
  logic ref_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic synd_clk;
  logic synd_ready;
  logic corr_clk;
  logic corr_valid;
  logic [63:0] corr_data;
  logic corr_last;
  logic corr_converged;
  logic [7:0] corr_iterations;

  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [24:0] scan_out;

  qldpc_decoder dut (
    .ref_clk         (ref_clk),
    .axi_aclk        (axi_aclk),
    .test_clk        (test_clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .synd_clk        (synd_clk),
    .synd_valid      (1'b0),
    .synd_ready      (synd_ready),
    .synd_data       (64'd0),
    .synd_last       (1'b0),
    .corr_clk        (corr_clk),
    .corr_valid      (corr_valid),
    .corr_ready      (1'b1),
    .corr_data       (corr_data),
    .corr_last       (corr_last),
    .corr_converged  (corr_converged),
    .corr_iterations (corr_iterations),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (17'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (17'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (25'd0),
    .scan_out        (scan_out)
  );

  always #(REF_PERIOD_NS / 2.0) ref_clk = !ref_clk;
  always #(AXI_PERIOD_NS / 2.0) axi_aclk = !axi_aclk;
  always #(TEST_PERIOD_NS / 2.0) test_clk = !test_clk;

  // Output checks
  // The AXI outputs are checked from the end of the AXI reset on, which
  // comes well before the core's.
  logic core_checking = 1'b0;
  logic axi_checking = 1'b0;
  int unknown_count = 0;

  bit reported [string];

  // Each output is reported once, at its first unknown value
  task automatic check_output(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("XCHECK FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge synd_clk) begin
    if (core_checking) begin
      check_output("synd_ready", synd_ready);
      check_output("corr_valid", corr_valid);
      check_output("corr_last", corr_last);
      check_output("corr_converged", corr_converged);
    end
  end

  always @(negedge axi_aclk) begin
    if (axi_checking) begin
      check_output("s_axi_awready", s_axi_awready);
      check_output("s_axi_wready", s_axi_wready);
      check_output("s_axi_bvalid", s_axi_bvalid);
      check_output("s_axi_arready", s_axi_arready);
      check_output("s_axi_rvalid", s_axi_rvalid);
    end
  end

  // Reset sequence
  // The PLL configuration comes from AXI registers, so the model can lock
  // only once the AXI reset has set them.
  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge axi_aclk);
    axi_aresetn <= 1'b1;
    axi_checking = 1'b1;

    fork
      wait (dut.u_pll.locked === 1'b1);
      begin
        #(LOCK_TIMEOUT_NS * 1ns);
        $fatal(1, "XCHECK FAIL the PLL did not lock within %0d ns", LOCK_TIMEOUT_NS);
      end
    join_any
    disable fork;

    repeat (CORE_RESET_CYCLES) @(posedge synd_clk);
    rst_n <= 1'b1;

    core_checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge synd_clk);
    @(negedge synd_clk);
    core_checking = 1'b0;
    axi_checking = 1'b0;

    if (unknown_count != 0)
      $fatal(1, "XCHECK FAIL %0d unknown control outputs", unknown_count);
    $display("XCHECK PASS %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
