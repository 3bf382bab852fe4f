// Read-side lanes, from the rotated posterior to the local-min record port.
// Each lane forms Q = sat8(P - R) and its magnitude (S8) and folds them into
// the open layer's min1, min2, min1 rank and sign parities (S9). A finished
// record goes to the port register (S10) when it is free, or else waits in a
// spare buffer, and the read side starts a layer only while at most one
// earlier record is short of the port register.
module qldpc_slice_minimum
  import qldpc_pkg::*;
(
  input  logic                           clk,
  input  logic                           flush,
  input  logic                           scan_en,
  input  logic                           epoch,

  input  logic                           item_valid,
  input  logic                           item_identity,
  input  logic                           item_first,
  input  logic                           item_last,
  input  logic [POS_BITS-1:0]            item_position,
  input  logic [RANK_BITS-1:0]           item_rank,
  input  logic [POST_BITS*LANES-1:0]     posterior,
  input  logic [MSG_BITS*LANES-1:0]      message,

  output logic [(POST_BITS+1)*LANES-1:0] variable,

  input  logic                           lmin_ready,
  output logic                           lmin_valid,
  output logic [LMIN_BITS*LANES-1:0]     lmin_data,
  output logic [TAG_BITS-1:0]            lmin_tag,
  output logic                           record_loaded
);

  localparam logic [MAG_BITS-1:0] MAG_MAX = '1;
  localparam logic [LMIN_BITS-1:0] IDENTITY = {2'b00, {RANK_BITS{1'b0}}, MAG_MAX, MAG_MAX};

  // S8 control
  logic                 s8_valid;
  logic                 s8_identity;
  logic                 s8_first;
  logic                 s8_last;
  logic [POS_BITS-1:0]  s8_position;
  logic [RANK_BITS-1:0] s8_rank;

  always_ff @(posedge clk) begin
    s8_valid    <= item_valid && !flush;
    s8_identity <= item_identity;
    s8_first    <= item_first;
    s8_last     <= item_last;
    s8_position <= item_position;
    s8_rank     <= item_rank;
  end

  // Accumulator clock
  logic accumulator_clk;

  qldpc_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (s8_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  logic [LMIN_BITS*LANES-1:0] accumulator;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // S8: Q and its magnitude
    logic [POST_BITS:0]   post_wide;
    logic [POST_BITS:0]   message_wide;
    logic [POST_BITS:0]   forward;
    logic [POST_BITS:0]   backward;
    logic [POST_BITS:0]   absolute;
    logic [POST_BITS-1:0] q;
    logic [MAG_BITS-1:0]  magnitude;

    assign post_wide    = {posterior[lane*POST_BITS + POST_BITS-1], posterior[lane*POST_BITS +: POST_BITS]};
    assign message_wide = {{(POST_BITS+1-MSG_BITS){message[lane*MSG_BITS + MSG_BITS-1]}},
                           message[lane*MSG_BITS +: MSG_BITS]};

    // Both differences are formed in parallel to keep the magnitude off the
    // end of a carry chain.
    assign forward  = post_wide - message_wide;
    assign backward = message_wide - post_wide;
    assign absolute = forward[POST_BITS] ? backward : forward;

    always_comb begin
      if (forward[POST_BITS] != forward[POST_BITS-1])
        q = forward[POST_BITS] ? 8'h81 : 8'h7f;
      else if (forward[POST_BITS-1:0] == 8'h80)
        q = 8'h81;
      else
        q = forward[POST_BITS-1:0];
    end

    assign magnitude = (absolute[POST_BITS:MAG_BITS] != '0) ? MAG_MAX : absolute[MAG_BITS-1:0];

    logic [MAG_BITS-1:0] s8_magnitude;

    always_ff @(posedge clk) begin
      variable[lane*(POST_BITS+1) +: POST_BITS+1] <= {post_wide[POST_BITS-1], q};
      s8_magnitude <= magnitude;
    end

    // S9: min tracking
    logic [LMIN_BITS-1:0] base;
    logic [LMIN_BITS-1:0] folded;
    logic                 q_sign;
    logic                 hard_decision;

    assign base          = s8_first ? IDENTITY : accumulator[lane*LMIN_BITS +: LMIN_BITS];
    assign q_sign        = variable[lane*(POST_BITS+1) + POST_BITS-1];
    assign hard_decision = variable[lane*(POST_BITS+1) + POST_BITS];

    always_comb begin
      folded = base;
      folded[16] = base[16] ^ q_sign;
      folded[17] = base[17] ^ hard_decision;
      if (s8_magnitude < base[4:0]) begin
        folded[4:0]   = s8_magnitude;
        folded[9:5]   = base[4:0];
        folded[15:10] = s8_rank;
      end else if (s8_magnitude < base[9:5]) begin
        folded[9:5] = s8_magnitude;
      end
      if (s8_identity)
        folded = IDENTITY;
    end

    always_ff @(posedge accumulator_clk)
      accumulator[lane*LMIN_BITS +: LMIN_BITS] <= folded;
  end

  // Record hand-off: accumulator, spare buffer, port register
  logic                accumulator_done;
  logic [POS_BITS-1:0] accumulator_position;
  logic                spare_valid;
  logic [POS_BITS-1:0] spare_position;
  logic                port_free;
  logic                port_from_spare;
  logic                port_from_accumulator;
  logic                spare_from_accumulator;

  assign port_free              = !lmin_valid || lmin_ready;
  assign port_from_spare        = port_free && spare_valid;
  assign port_from_accumulator  = port_free && !spare_valid && accumulator_done;
  assign spare_from_accumulator = accumulator_done && !port_from_accumulator
                                  && (!spare_valid || port_from_spare);
  assign record_loaded          = port_from_spare || port_from_accumulator;

  always_ff @(posedge clk) begin
    if (flush) begin
      accumulator_done <= 1'b0;
      spare_valid      <= 1'b0;
      lmin_valid       <= 1'b0;
    end else begin
      if (s8_valid)
        accumulator_done <= s8_last;
      else if (port_from_accumulator || spare_from_accumulator)
        accumulator_done <= 1'b0;

      if (spare_from_accumulator)
        spare_valid <= 1'b1;
      else if (port_from_spare)
        spare_valid <= 1'b0;

      if (record_loaded)
        lmin_valid <= 1'b1;
      else if (lmin_ready)
        lmin_valid <= 1'b0;
    end

    if (s8_valid)
      accumulator_position <= s8_position;
    if (spare_from_accumulator)
      spare_position <= accumulator_position;
    if (record_loaded)
      lmin_tag <= {epoch, port_from_spare ? spare_position : accumulator_position};
  end

  logic spare_clk;
  logic port_clk;
  logic [LMIN_BITS*LANES-1:0] spare;

  qldpc_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_from_accumulator),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  qldpc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (record_loaded),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge spare_clk)
    spare <= accumulator;

  always_ff @(posedge port_clk)
    lmin_data <= port_from_spare ? spare : accumulator;

endmodule
