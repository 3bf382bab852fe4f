// Window sequencer: start, iteration count, convergence decision and stop.
// A window starts once the load path is quiet and runs until an iteration
// converges or the limit is reached. The first merged result of iteration
// t + 1 is held in the centre register until t is decided, which needs all
// 24 positions of t broadcast and every slice's end-of-iteration report.
// After a stop the slices acknowledge, the merge network is cleared and the
// readout runs with the load path still held.
module qldpc_spine_sequencer
  import qldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       cfg_valid,
  input  logic                       cfg_enable,
  input  logic [7:0]                 cfg_iter_limit,
  input  logic [8:0]                 cfg_columns,
  input  logic [LAYERS*POS_BITS-1:0] cfg_layer_order,
  output logic                       mem_hold,
  input  logic                       ld_idle,

  input  logic                       window_full,
  output logic                       window_release,

  output logic                       epoch,
  output logic                       hold,
  output logic                       clear,
  output logic [LAYERS*POS_BITS-1:0] layer_order,
  input  logic                       layer_done,
  input  logic                       layer_satisfied,

  output logic [SLICES-1:0]          ctl_start,
  output logic [SLICES-1:0]          ctl_stop,
  input  logic [SLICES-1:0]          sts_iter_done,
  input  logic [SLICES-1:0]          sts_flip,
  input  logic [SLICES-1:0]          sts_stop_ack,

  output logic                       readout_start,
  input  logic                       readout_done,
  output logic [8:0]                 columns,
  output logic                       converged,
  output logic [7:0]                 iterations
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT_LOAD,
    RUN,
    STOP,
    READ
  } state_t;

  state_t state;

  // Status port registers
  logic [SLICES-1:0] iter_done_q;
  logic [SLICES-1:0] flip_q;
  logic [SLICES-1:0] stop_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      iter_done_q <= '0;
      stop_ack_q <= '0;
    end else begin
      iter_done_q <= sts_iter_done;
      stop_ack_q <= sts_stop_ack;
    end
    flip_q <= sts_flip;
  end

  // Iteration state
  logic [7:0]          iter_limit;
  logic [7:0]          iteration;
  logic [POS_BITS-1:0] position;
  logic                all_satisfied;
  logic                any_flip;
  logic [SLICES-1:0]   slices_done;
  logic [SLICES-1:0]   slices_stopped;
  logic                decide;
  logic                iteration_converged;
  logic                last_iteration;
  logic                limit_reached;

  // A limit of 0 stops after one iteration, like a limit of 1.
  assign decide = state == RUN && hold && &slices_done;
  assign iteration_converged = all_satisfied && !any_flip;
  assign last_iteration = iteration_converged || limit_reached;

  // The limit compare is registered to keep it off the stop pulses, which
  // run to every slice. The count and the limit change only at a start or a
  // decision, and the next decision is always many cycles later.
  always_ff @(posedge clk) begin
    limit_reached <= {1'b0, iteration} + 9'd1 >= {1'b0, iter_limit};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      mem_hold <= 1'b0;
      epoch <= 1'b0;
      hold <= 1'b0;
      clear <= 1'b0;
      window_release <= 1'b0;
      readout_start <= 1'b0;
      ctl_start <= '0;
      ctl_stop <= '0;
    end else begin
      clear <= 1'b0;
      window_release <= 1'b0;
      readout_start <= 1'b0;
      ctl_start <= '0;
      ctl_stop <= '0;

      case (state)
        IDLE: begin
          if (window_full && cfg_valid && cfg_enable) begin
            mem_hold <= 1'b1;
            state <= HOLD;
          end
        end

        // The load path sees mem_hold a cycle after it rises, and a write it
        // issued in that cycle shows in ld_idle only a cycle later, so
        // ld_idle is first sampled two cycles after the rise.
        HOLD: begin
          state <= WAIT_LOAD;
        end

        WAIT_LOAD: begin
          if (ld_idle) begin
            ctl_start <= '1;
            epoch <= !epoch;
            hold <= 1'b0;
            state <= RUN;
          end
        end

        RUN: begin
          if (layer_done && position == POS_BITS'(LAYERS - 1)) begin
            hold <= 1'b1;
          end
          if (decide) begin
            if (last_iteration) begin
              epoch <= !epoch;
              ctl_stop <= '1;
              state <= STOP;
            end else begin
              hold <= 1'b0;
            end
          end
        end

        STOP: begin
          if (&slices_stopped) begin
            clear <= 1'b1;
            window_release <= 1'b1;
            readout_start <= 1'b1;
            state <= READ;
          end
        end

        READ: begin
          if (readout_done) begin
            mem_hold <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings of the window, latched at its start
  always_ff @(posedge clk) begin
    if (state == WAIT_LOAD && ld_idle) begin
      iter_limit <= cfg_iter_limit;
      columns <= cfg_columns > 9'(MAX_COLUMNS) ? 9'(MAX_COLUMNS) : cfg_columns;
      layer_order <= cfg_layer_order;
    end
  end

  // Positions, satisfied layers and slice reports of the current iteration
  always_ff @(posedge clk) begin
    if (state != RUN || decide) begin
      position <= '0;
      all_satisfied <= 1'b1;
      any_flip <= 1'b0;
      slices_done <= '0;
    end else begin
      if (layer_done) begin
        position <= position == POS_BITS'(LAYERS - 1) ? '0 : position + 1'b1;
        all_satisfied <= all_satisfied && layer_satisfied;
      end
      slices_done <= slices_done | iter_done_q;
      any_flip <= any_flip || |(iter_done_q & flip_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_LOAD) begin
      iteration <= '0;
    end else if (decide && !last_iteration) begin
      iteration <= iteration + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STOP) begin
      slices_stopped <= '0;
    end else begin
      slices_stopped <= slices_stopped | stop_ack_q;
    end
  end

  // Result of the window, kept through its readout
  always_ff @(posedge clk) begin
    if (decide && last_iteration) begin
      converged <= iteration_converged;
      iterations <= iteration + 1'b1;
    end
  end

endmodule
