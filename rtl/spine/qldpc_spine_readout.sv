// Readout: column map, hard-decision requests and the correction stream.
// Block columns are read in order through the column map, each from the
// next local column of its slice, and the answers are queued for the
// correction stream. A request is issued only while the queue has room for
// it and for every answer still in flight, so a stalled sink loses nothing.
// A column mapped to slice 6 or 7 gives a zero beat once no request is in
// flight, which keeps the beats in column order.
module qldpc_spine_readout
  import qldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      cmap_write,
  input  logic [CMAP_ADDR_BITS-1:0] cmap_address,
  input  logic [2:0]                cmap_data,

  input  logic                      start,
  output logic                      done,
  input  logic [8:0]                columns,
  input  logic                      converged,
  input  logic [7:0]                iterations,

  output logic [SLICES-1:0]         hd_req,
  output logic [SLICES*6-1:0]       hd_col,
  input  logic [SLICES-1:0]         hd_valid,
  input  logic [SLICES*LANES-1:0]   hd_data,

  output logic                      corr_valid,
  input  logic                      corr_ready,
  output logic [BLOCK-1:0]          corr_data,
  output logic                      corr_last,
  output logic                      corr_converged,
  output logic [7:0]                corr_iterations
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int ENTRY_BITS = BLOCK + 10;

  // Column map, kept through resets like the memories
  logic [2:0] column_map [MAX_COLUMNS];

  always_ff @(posedge clk) begin
    if (cmap_write && cmap_address < CMAP_ADDR_BITS'(MAX_COLUMNS)) begin
      column_map[cmap_address] <= cmap_data;
    end
  end

  // Map lookup, slice 7 past the last column
  function automatic logic [2:0] mapped_slice(input logic [8:0] column);
    mapped_slice = {3{column >= 9'(MAX_COLUMNS)}};
    for (int c = 0; c < MAX_COLUMNS; c++)
      mapped_slice |= column_map[c] & {3{column == 9'(c)}};
  endfunction

  // Column fetch
  logic       active;
  logic [8:0] next_column;
  logic [8:0] written;
  logic       fetch_valid;
  logic [2:0] fetch_slice;
  logic       fetch;
  logic       issue_request;
  logic       issue_zero;
  logic       write;
  logic       more_columns;

  assign fetch = active && more_columns && (!fetch_valid || issue_request || issue_zero);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      fetch_valid <= 1'b0;
    end else begin
      if (active && written == columns) begin
        active <= 1'b0;
      end
      if (fetch) begin
        fetch_valid <= 1'b1;
      end else if (issue_request || issue_zero) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  assign done = active && written == columns;

  always_ff @(posedge clk) begin
    if (start) begin
      next_column <= '0;
      more_columns <= columns != '0;
    end else if (fetch) begin
      next_column <= next_column + 1'b1;
      more_columns <= next_column + 9'd1 < columns;
    end
    if (fetch) begin
      fetch_slice <= mapped_slice(next_column);
    end
  end

  // Requests and credits
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] credits;
  logic                  room;
  logic                  pop;
  logic                  fetch_zero;
  logic [5:0]            local_column [SLICES];
  logic [SLICES-1:0]     answer_valid;
  logic [LANES-1:0]      answer_data [SLICES];
  logic                  answer;
  logic [LANES-1:0]      answer_beat;

  assign room = credits != '0;
  assign fetch_zero = fetch_slice >= 3'(SLICES);
  assign issue_request = fetch_valid && !fetch_zero && room;
  assign issue_zero = fetch_valid && fetch_zero && room && in_flight == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_req <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        hd_req[slice] <= issue_request && fetch_slice == 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (start) begin
        local_column[slice] <= '0;
      end else if (issue_request && fetch_slice == 3'(slice)) begin
        local_column[slice] <= local_column[slice] + 1'b1;
        hd_col[slice*6 +: 6] <= local_column[slice];
      end
    end
  end

  // Answer port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= hd_valid;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      answer_data[slice] <= hd_data[slice*LANES +: LANES];
    end
  end

  // Answers arrive in request order, at most one a cycle. One that is left
  // over from before a reset is dropped.
  always_comb begin
    answer = active && |answer_valid;
    answer_beat = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (answer_valid[slice]) begin
        answer_beat = answer_beat | answer_data[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_flight <= '0;
    end else if (issue_request && !answer) begin
      in_flight <= in_flight + 1'b1;
    end else if (answer && !issue_request) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // Credits count the queue entries that are neither stored nor in flight.
  // An entry is returned a cycle after its pop, which keeps corr_ready off
  // the counter and only ever undercounts the room.
  logic popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
      credits <= COUNT_BITS'(DEPTH);
    end else begin
      popped <= pop;
      if ((issue_request || issue_zero) && !popped) begin
        credits <= credits - 1'b1;
      end else if (popped && !(issue_request || issue_zero)) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // Correction queue
  logic [ENTRY_BITS-1:0]   queue [DEPTH];
  logic [COUNT_BITS-1:0]   write_pointer;
  logic [COUNT_BITS-1:0]   read_pointer;
  logic [ENTRY_BITS-1:0]   entry;

  assign write = answer || issue_zero;
  assign entry = {written + 1'b1 == columns, converged, iterations, answer_beat};

  always_ff @(posedge clk) begin
    if (start) begin
      written <= '0;
    end else if (write) begin
      written <= written + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      queue[write_pointer[POINTER_BITS-1:0]] <= entry;
    end
  end

  // Output stage beside the pins
  // The queue pops into the port register, or into a spare register while
  // the sink holds corr_ready low. The pop depends only on the spare being
  // empty, so corr_ready stays within the output stage and never reaches the
  // queue, whose pointers sit with the slices' answers in the middle of the
  // spine.
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] spare;
  logic [ENTRY_BITS-1:0] head;
  logic                  port_free;

  assign pop = read_pointer != write_pointer && !spare_valid;
  assign head = queue[read_pointer[POINTER_BITS-1:0]];
  assign port_free = !corr_valid || corr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      corr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (port_free) begin
        corr_valid <= pop || spare_valid;
        spare_valid <= 1'b0;
      end else if (pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      spare <= head;
    end
  end

  // Frame flags are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_last <= 1'b0;
      corr_converged <= 1'b0;
      corr_iterations <= '0;
    end else if (port_free && (pop || spare_valid)) begin
      {corr_last, corr_converged, corr_iterations} <= spare_valid ? spare[LANES +: 10] : head[LANES +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && (pop || spare_valid)) begin
      corr_data <= spare_valid ? spare[LANES-1:0] : head[LANES-1:0];
    end
  end

endmodule
