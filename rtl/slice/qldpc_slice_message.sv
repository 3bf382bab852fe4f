// Update-side lanes, from the merged-result queue to the new posterior.
// A merged result is stored in one of three queue entries with its
// magnitudes already normalized and its slice field reduced to a flag that
// says whether this slice gave min1. The update then selects the magnitude per
// lane and forms R_new (U3), and P_new = sat8(Q + R_new) with the flip of the
// hard decision (U4).
module qldpc_slice_message
  import qldpc_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [2:0]                     slice_id,

  input  logic [2:0]                     result_write,
  input  logic [GMIN_BITS*LANES-1:0]     merged,

  input  logic [1:0]                     u1_entry,
  input  logic [RANK_BITS-1:0]           u1_rank,
  input  logic [1:0]                     u2_entry,
  input  logic [(POST_BITS+1)*LANES-1:0] variable,

  output logic [MSG_BITS*LANES-1:0]      message,
  output logic [POST_BITS*LANES-1:0]     posterior,
  output logic                           flip
);

  // Queue entry, a lane: sign 17, own min1 16, rank 15:10, magnitude 2 9:5, magnitude 1 4:0
  localparam int ENTRY_BITS = 2 + RANK_BITS + 2 * MAG_BITS;

  logic [ENTRY_BITS*LANES-1:0] compressed;
  logic [ENTRY_BITS*LANES-1:0] entry [3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compress
    logic [MAG_BITS-1:0]  min1;
    logic [MAG_BITS-1:0]  min2;
    logic [RANK_BITS-1:0] rank;
    logic [2:0]           owner;
    logic                 sign;

    assign {sign, owner, rank, min2, min1} = merged[lane*GMIN_BITS +: GMIN_BITS];

    assign compressed[lane*ENTRY_BITS +: ENTRY_BITS] =
      {sign, owner == slice_id, rank, min2 - (min2 >> 2), min1 - (min1 >> 2)};
  end

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic                        entry_clk;
    logic [ENTRY_BITS*LANES-1:0] value;

    qldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= compressed;

    assign entry[index] = value;
  end

  // Entries read at U1 and U2
  // Index 3 never occurs and reads entry 2, so no read passes the end.
  logic [ENTRY_BITS*LANES-1:0] u1_result;
  logic [ENTRY_BITS*LANES-1:0] u2_result;

  assign u1_result = u1_entry[1] ? entry[2] : u1_entry[0] ? entry[1] : entry[0];
  assign u2_result = u2_entry[1] ? entry[2] : u2_entry[0] ? entry[1] : entry[0];

  logic [LANES-1:0] u4_flip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Own-min1 flag, registered beside Q at U2
    logic                  u1_own;
    logic [RANK_BITS-1:0]  u1_min1_rank;
    logic                  u2_own_min1;

    assign u1_own       = u1_result[lane*ENTRY_BITS + 16];
    assign u1_min1_rank = u1_result[lane*ENTRY_BITS + 10 +: RANK_BITS];

    always_ff @(posedge clk)
      u2_own_min1 <= u1_own && u1_min1_rank == u1_rank;

    // U3: message select and R_new
    logic [2*MAG_BITS-1:0] u2_magnitudes;
    logic                  u2_sign;
    logic [POST_BITS-1:0]  q;
    logic                  hard_decision;
    logic [MAG_BITS-1:0]   magnitude;
    logic                  sign;
    logic [MSG_BITS-1:0]   r_new;

    assign u2_magnitudes      = u2_result[lane*ENTRY_BITS +: 2*MAG_BITS];
    assign u2_sign            = u2_result[lane*ENTRY_BITS + 17];
    assign {hard_decision, q} = variable[lane*(POST_BITS+1) +: POST_BITS+1];
    assign magnitude          = u2_own_min1 ? u2_magnitudes[9:5] : u2_magnitudes[4:0];
    assign sign               = u2_sign ^ q[POST_BITS-1];
    assign r_new              = sign ? -{1'b0, magnitude} : {1'b0, magnitude};

    logic [POST_BITS-1:0] u3_q;
    logic                 u3_hard_decision;

    always_ff @(posedge clk) begin
      message[lane*MSG_BITS +: MSG_BITS] <= r_new;
      u3_q             <= q;
      u3_hard_decision <= hard_decision;
    end

    // U4: P_new and flip
    logic [MSG_BITS-1:0]  u3_message;
    logic [POST_BITS:0]   sum;
    logic [POST_BITS-1:0] p_new;

    assign u3_message = message[lane*MSG_BITS +: MSG_BITS];
    assign sum = {u3_q[POST_BITS-1], u3_q}
                 + {{(POST_BITS+1-MSG_BITS){u3_message[MSG_BITS-1]}}, u3_message};

    always_comb begin
      if (sum[POST_BITS] != sum[POST_BITS-1])
        p_new = sum[POST_BITS] ? 8'h81 : 8'h7f;
      else if (sum[POST_BITS-1:0] == 8'h80)
        p_new = 8'h81;
      else
        p_new = sum[POST_BITS-1:0];
    end

    always_ff @(posedge clk) begin
      posterior[lane*POST_BITS +: POST_BITS] <= p_new;
      u4_flip[lane] <= p_new[POST_BITS-1] ^ u3_hard_decision;
    end
  end

  assign flip = |u4_flip;

endmodule
